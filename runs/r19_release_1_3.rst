r19: release 1.3
================

Run r19 is the release run of 1.3: a fresh clone of commit 094aa37, placed beside the lock folder, ran ``make
signoff``, ``make handoff``, ``make views-compare`` against the views of release 1.2 (run r16), the bad inputs (``make
views-compare-bad metrics-bad proofs-bad handoff-sdc-bad power-by-unit-bad synth-units-check-bad spare-check-bad``),
``make gate-enables``, ``make pair-flat`` and the pictures and cells by unit, in 40 minutes on eight threads. The
engine's synthesized netlist, final DEF, GDS and views came out bit for bit as in the working build that the trials
of run r18 ended on. An earlier attempt of the same run, at commit f6e749a, stopped on two faults that the commits
after it fixed: the hand-off SDC carried the repair stages' input margin (its bad input found no 376 ps line to edit),
and the pair's record still held release 1.2's slack figures.

.. code-block:: text

   88d74ab1bd9dbb2ff8a1d800e6d6a8dc95284dc46192dfdb7f44f4a39aeaf6ed  build/cpr_engine/synth/cpr_engine.v
   dce57960ae2b28b1b06e1bf9483ffc396d8b126712cd581a5634e9d2fbde6cc2  build/cpr_engine/synth/cpr_engine_units.v
   f60ed70d1e6632095d20bc1d87bdd8d20314f1d454cb1a1cdb25002085bdb4da  build/cpr_engine/synth/borders.txt
   gatesyn 0.19.0 source=058d8684d804 build=rules

A later change's resynthesis reads ``borders.txt`` of this synthesis, which the same tool version rebuilds from
commit 094aa37 to these sums.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cpr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_mw=72.967 setup_slack_ns=0.03333 hold_slack_ns=0.010675 synth_cells=99138 cell_area_um2=15515
   SIGNOFF OPEN cpr_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals,
     faults
   signoff: 11 passed, 0 failed

The lock passed at both levels. The engine's coverage is 98.7% of lines and 97.8% of branches, its mutants 30 of 30
and 20 of 20, its static drop 0.36% and its clock skew by the sign-off 25.5 ps. The pair's open items are its eight
'tool:' slack rows, tried again and failing for the stated cause (output setup -193.3 ps at SS, input hold -174.1 ps
at SS); its coverage is 98.4% and 97.4%, its mutants 29 of 30 and 19 of 20, with the survivors of earlier releases
(``cpr_sched`` line 59, ``cpr_line`` line 64).

Own checks
----------

.. code-block:: text

   CHECK synth-units PASS 17 of 18 units byte for byte the base's, the change only in cpr_axi (twice) and in
     cpr_demap__1a97d48f
   CHECK spare-reach PASS 34 of 34 units have the yardstick within 45 um of 90% of their cells (least 90.8%), 1678
     spare cells of 155.9 um2   (final layout)
   fourstate: RTL, build/cpr_engine/synth/cpr_engine.v and build/pnr/cpr_engine/7_final.v passed
   scan shift: PASSED, 8 chains, 2107 shift cycles   (placed and final netlists)
   CHECK clock-check PASS core_clk insertion 206.4 to 243.7 ps (limit 350), skew 37.3 ps (limit 80)
   CHECK vt-check PASS SLVT 5788 of 108013 cells, 5.36% (limit 25%)
   CHECK flat-timing PASS worst slack between the copies: SS setup 296.1 ps, SS hold 251.2 ps, FF setup 623.9 ps,
     FF hold 115.4 ps; whole pair with its ports: SS setup 12.0 ps, SS hold 27.4 ps, FF setup 234.4 ps, FF hold 11.2 ps
   CHECK views-check PASS worst difference SS 5.8 ps at m_axi_rvalid hold, TT 3.7 ps, FF 2.5 ps (limit 10 ps)
   CHECK ir-split PASS VDD 0.299 + 0.931 = 1.230%, VSS 0.357 + 0.780 = 1.137% (limits 0.5 + 1.5, sum 2)
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   power by unit: 108013 with power by unit, total 72.967 mW against power_mw 72.967 mW
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   CHECK lef-compare PASS size, 513 pins and their order equal in 1.2 and 1.3
   CHECK views-compare PASS worst difference SS 145.5 ps at m_axi_rdata[29] setup (1977 arcs over), TT 93.1 ps,
     FF 60.3 ps (limit 1 ps)
   gates: 21 clock gates, worst enable setup slack 153.1 ps at SS, 0 under 60 ps

The mutant proofs passed. ``make pair-flat`` gave the links between the copies at TT: setup +505.8 ps and hold +165.0
ps (+505.4 ps and +164.8 ps on the views, in the pair's final stage). The starting utilization with the spares,
56.46%, is ``make floorplan-check``'s figure (CI and the working build); the floorplan stage prints 55.90% without them. Every bad input failed its check as it must (views and LEF comparison, clock, SLVT, flat timing, views, IR split,
hold by path class, proofs, hand-off SDC, power by unit, synthesis by unit, and the three spare inputs).

Release 1.2 against 1.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run r16)
     - 1.3 (run r19)
   * - setup at SS, hold at FF (ps)
     - +32.5, +12.2
     - +33.3, +10.7
   * - power at TT on the workload (mW)
     - 73.296
     - 72.967
   * - cells synthesized, registers
     - 98,051 (the patched RTL), 14,151
     - 99,138, 14,245
   * - cells placed
     - 107,764
     - 108,005
   * - spare cells
     - none
     - 1,678 (33 registers, 1,551 gates, 94 ties), 155.9 um2
   * - starting utilization, routed
     - 56.03% (1.1 base), 58.69%
     - 56.46% with spares (55.90% without), 58.79%
   * - core insertion, skew by our check (ps)
     - 217.9 to 264.0, 46.1
     - 206.4 to 243.7, 37.3
   * - skew by sign-off (ps)
     - 31.3
     - 25.5
   * - static drop in the engine, in the chip grid at the pair
     - 0.31%, 0.933%
     - 0.36%, 0.931%
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - pair flat timing, setup at SS and hold at FF (ps)
     - +23.5, +12.7
     - +12.0, +11.2

Not checked
-----------

* The CI run of the release commit's tree is separate (``.ci/run`` in a fresh clone, 21 steps passed in 13 minutes).
* No metal-only change was made on the spares; release 1.4 will be the first.
* Everything listed as not checked in runs r13, r16 and r18.
