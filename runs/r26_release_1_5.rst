r26: release 1.5
================

Run r26 is the release run of 1.5: a fresh clone of commit 3b3f16e beside the lock, built with ``make signoff`` (39
steps) on eight threads, then ``make handoff``, ``make views-compare`` of the grade against 1.4, every bad input, the
grade's gap at 65 ps, the pairs' flat sessions and the pictures. It took 119 minutes, from 21:13 to 23:13. A CI run
(``.ci/run`` with an empty environment) on a fresh clone of commit 68e908c, which differs from 3b3f16e in documents
alone, ran beside it and passed 41 of 41 steps in 24 min 49 s.

.. code-block:: text

   SIGNOFF PASS cpr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_pair (not signed off): 28 passed; open: slack
   SIGNOFF PASS cpr_engine_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_pair_1125 (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults
   failed steps: eco-spare-check
   signoff: 38 passed, 1 failed

The one failed step is the spare check on the 1.4 layout, which fails for the framer's spare register as run r24 found;
1.4 is released and stays so. Both pairs are open on their eight 'tool:' slack rows alone.

The 1.3 base and the 1.4 ECO are those of run r22 bit for bit, and the grade is that of the working build of run r25:

.. code-block:: text

   88d74ab1bd9dbb2f...  build/cpr_engine/synth/cpr_engine.v
   5689be593f35f81b...  build/pnr/cpr_engine/7_final.def
   9ac73a774935e88d...  build/pnr/cpr_engine/7_final.gds
   1f926d3d699ebd21...  build/eco/pnr/7_final.def
   f56de3781813413a...  build/eco/pnr/7_final.gds
   d8050fbacda55308...  build/g1125/synth/cpr_engine.v
   3a6c4fe20b5fa899...  build/pnr/cpr_engine_1125/7_final.def
   8de70896aca84309...  build/pnr/cpr_engine_1125/7_final.gds
   6e23b92e4d588a65...  build/pair_1125/6_final.gds

The grade
---------

.. code-block:: text

   figures: bench_throughput_gbd=4.4994 bench_latency_cycles=110 synth_cells=1.0111e+05 power_mw=76.787
            period_ns=0.88889 setup_slack_ns=0.030822 hold_slack_ns=0.011298
   ir_drop_pct=0.434 clock_skew_ns=0.0323 lines 98.7% branches 97.8% mutants 100% and 100%
   CHECK clock-check PASS core_clk insertion 220.1 to 251.6 ps (limit 350), skew 31.5 ps (limit 80)
   CHECK vt-check PASS SLVT 7027 of 111088 cells, 6.33% (limit 25%)
   CHECK views-check PASS worst difference SS 1.0 ps, TT 0.6 ps, FF 0.5 ps (limit 10 ps)
   CHECK spare-reach PASS 34 of 34 units have the yardstick within 45 um of 90% of their cells (least 90.0%)
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   equivalence of build/g1125/synth/cpr_engine.v: exit 0
   equivalence of build/pnr/cpr_engine_1125/7_final.v: exit 0
   gap: setup at SS on 7_final: 1230 endpoints under 65 ps in 21 classes, WNS 21.6 ps, TNS 0.0 ps

The pairs
---------

.. code-block:: text

   cpr_pair_1125: output setup -200.3 ps SS, -34.3 ps TT; input hold -160.8 ps SS, -132.3 ps TT, -118.5 ps FF
                  (both modes), each a 'tool:' row; coverage 98.4% and 97.4%, mutants 29 of 30 and 19 of 20
   CHECK flat-timing PASS (grade) between the copies: SS setup 209.0 ps, FF hold 102.7 ps; whole pair: SS setup
         21.6 ps, FF hold 11.9 ps
   CHECK flat-timing PASS (1.4) between the copies: SS setup 296.1 ps, FF hold 115.5 ps; whole pair: SS setup
         26.8 ps, FF hold 11.2 ps
   ir: VDD engine 0.408% (limit 0.5), pair 0.983% (limit 1.5), sum 1.390% (limit 2)
   ir: VSS engine 0.434% (limit 0.5), pair 0.824% (limit 1.5), sum 1.257% (limit 2)

The pair of 1.4 now reads +26.8 ps of setup for the whole pair, where run r22 read +12.0 ps: flat timing times the
inputs of a gate one by one since run r25.

Views against 1.4
-----------------

.. code-block:: text

   CHECK lef-compare PASS size, 513 pins and their order equal in 1.4 and 1.5
   CHECK views-compare PASS worst difference SS 148.3 ps at ts_out_time[22] setup (1981 arcs over), TT 92.1 ps
         (1937 arcs over), FF 60.1 ps (1912 arcs over) (limit 1 ps)

Every bad input failed its check. The grade's picture was drawn again from the release layout; the one committed
before the run showed the layout ahead of the routed repair of ``scan_en``.

Not run here: ``make power-workload`` (run r24, about 25 minutes, on the same layouts). The record was not renewed,
and this run wrote no row: the rows of ``cpr_engine_1125`` and ``cpr_pair_1125`` were written by run r25's ``make
record`` at commits 524b913 and ba01fab, on the same design files, and keep those commits. This run measured the same
figures, and the record check passed against those rows (16 of 16 items at each level).
