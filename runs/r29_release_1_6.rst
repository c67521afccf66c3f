r29: release run of 1.6
=======================

Run r29 builds release 1.6 from a fresh clone of commit d9a6da6 beside the lock, with ``make signoff`` (eight
threads), ``make handoff``, ``make power-workload``, the bad inputs of the new checks, the pair's flat sessions, the
area tables and the pictures, in 71 minutes. Its compact netlist, DEF and GDS are byte for byte those of run r28's
working build, and the released engines' files equal those of run r26.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cpr_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_throughput_gbd=4.2508 bench_latency_cycles=110 synth_cells=90489 die_area_um2=25496
            cell_area_um2=13259 power_mw=66.626 setup_slack_ns=0.031678 hold_slack_ns=0.011944 die_aspect=1.5054
   SIGNOFF OPEN cpr_pair_compact (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt,
            goals, faults
   signoff: 19 passed, 0 failed

The engine's RTL check leaves 1,791 of 31,330 compare points on 20,000 random cycles (the error units' cross
products among them); our proofs of the synthesized and final netlists are complete. The pair is open on its seven
'tool:' slack rows alone: output setup at SS -161.5 ps and input hold at SS -152.2 ps, TT -117.0 ps and FF -100.0 ps
in both modes, for the stated cause.

``make signoff`` took 43 minutes: the engine's sign-off 17.8, the pair's 15.0, the unit proofs 3.9, the comparison of
the views with 1.4's 2.3 (it builds the 1.3 and 1.4 views), the rebuild of the released engines 1.7.

Own checks
----------

.. code-block:: text

   floorplan check: 16 of 16 checks passed
   CHECK synth-units PASS 19 of 20 units byte for byte the base's, the change only in cpr_axi
   equivalence of build/compact/synth/cpr_engine.v and build/pnr/cpr_engine_compact/7_final.v: exit 0
   fourstate: build/pnr/cpr_engine_compact/7_final.v passed
   scan shift: PASSED, 8 chains, 1544 shift cycles
   CHECK spare-reach PASS 34 of 34 units have the yardstick within 45 um of 90% of their cells (least 93.9%)
   CHECK clock-check PASS core_clk insertion 209.3 to 243.9 ps (limit 350), skew 34.6 ps (limit 80)
   CHECK vt-check PASS SLVT 7651 of 95237 cells, 8.03% (limit 25%)
   CHECK views-check PASS worst difference SS 5.7 ps, TT 3.7 ps, FF 3.1 ps (limit 10 ps)
   CHECK hold-paths PASS at SS and FF, port paths keep 20 ps of hold
   lead paths: every lane meets timing from lane 0's configuration at SS and at FF
   CHECK lef-compare PASS 513 pins, their edges, order, layers and shapes equal in 1.4 and 1.6, on an outline of
         195.912 x 130.14 um against 208.386 x 139.05
   CHECK views-compare PASS worst difference SS 121.9 ps at s_axi_rdata[31] setup (1995 arcs over), TT 77.2 ps
         (1979 arcs over), FF 55.9 ps (1942 arcs over) (limit 1 ps)
   CHECK flat-timing PASS worst slack between the copies: SS setup 312.5 ps, SS hold 240.1 ps, FF setup 620.9 ps,
         FF hold 115.0 ps; whole pair with its ports: SS setup 20.4 ps, SS hold 28.6 ps, FF setup 254.0 ps, FF hold
         12.5 ps
   CHECK ir-split PASS VDD 0.391 + 0.932 = 1.323%, VSS 0.332 + 0.748 = 1.080% (limits 0.5 + 1.5, sum 2)
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   unit compare: PASS, 5000000 cycles, 39 of 39 corner classes hit, no mismatch
   unit proofs: nine proofs, each proved
   released-check: releases 1.3, 1.4 and 1.5 rebuilt bit for bit

Power on one workload
---------------------

``make power-workload`` ran the power check of 1.3, 1.4, the 144 GBd grade and the compact engine on the workload run of
the locked bench (4,420 core cycles, 16,384 symbols):

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Energy (nJ)
     - Energy per symbol (pJ)
   * - 1.3
     - 72.967
     - 303.6
     - 18.527
   * - 1.4
     - 72.969
     - 303.6
     - 18.528
   * - 144 GBd grade (1.5)
     - 77.587
     - 304.9
     - 18.612
   * - compact engine (1.6)
     - 67.300
     - 280.0
     - 17.088

The compact engine takes 7.8% less power and energy per symbol than 1.4 on the same workload, most of it in the lanes
(first-pass demappers 4.857 mW against 5.737, rotators 4.235 and 4.205 against 5.189 and 5.090, error units 3.306
against 3.856). The figures of 1.3, 1.4 and the grade equal those of run r24.

Bad inputs
----------

Each new check failed on its bad input: the compact floorplan check on routing on M8, a utilization range above the
die's and a die limit of 25,000 um2; synthesis by unit on a change of two units (``cpr_ts`` differs); the lead-path
report on the 1.4 layout (no path from lane 0's configuration); the unit bench and the unit proofs on the follower
that reads the wrong cost step (a mismatch in cycle 49, a counterexample); the rebuild check on a wrong sum; the LEF
comparison on ``axi_clk`` moved past ``axi_rst_n``; the scan order check on two flops exchanged; the pair's flat timing
on the compact pair with copy 1's clocks held back. The bad inputs of the power comparison, the hand-off SDC and power
by unit failed as before.

``make metrics-bad`` stopped at its flat-timing part: that bad input reads the 1.3 pair, which ``make signoff`` no
longer builds, so it reported a missing input and failed, as a check that cannot run must. Its compact counterpart
(the flat-timing bad input pointed at the compact pair) failed as it must. The 1.3 pair is built by
``make signoff-released``.

The pair's own flat session (``make compact-pair-flat``), whose timer counts inputs of a gate that carry one signal as
switching together, reads the whole pair at -2.8 ps of setup at SS, on a path inside a first-pass demapper of copy 1
(``near_less_2`` to ``magnitude_3``, stage 3). Flat timing with inputs timed one by one, as the sign-off times them
(``make compact-flat-timing``), reads +20.4 ps, and the engine's sign-off +31.7 ps. The same effect read -7.3 ps in
the 144 GBd grade's pair (run r25).

Not checked
-----------

The released builds' sign-offs (``make signoff-released``) were not run; their files equal run r26's. The 1.4 spare
check, which fails, is a step of ``make signoff-released`` and was not run either.
