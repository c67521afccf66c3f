r35: release 1.7
================

Run r35 is the release run of 1.7: a fresh clone of commit e58ab3f beside the lock, built with ``make signoff`` (eight
threads), ``make handoff`` and ``make power-workload``, then every bad input of the new checks, the pair's own flat
session, hold buffers by cause on both compact layouts and the pictures, from 08:12 to 09:47. ``make signoff`` ran its
24 steps in 54 minutes.

.. code-block:: text

   SIGNOFF PASS cpr_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=90489 die_area_um2=25496 ... cell_area_um2=13235 ... power_mw=66.558 ... setup_slack_ns=0.034661 hold_slack_ns=0.011988 ...
   SIGNOFF OPEN cpr_pair_compact (not signed off): 28 passed; open: slack; ...
   released-check: releases 1.3, 1.4 and 1.5 rebuilt bit for bit
   released-check: release 1.6 rebuilt bit for bit
   failed steps: compact-flat-joint-bad
   signoff: 23 passed, 1 failed

The failed step was a bad input that could not run: it needs the 1.6 pair, whose engine GDS a fresh clone builds only
later, at ``released-check``, so it stopped on "build/pnr/cpr_engine_compact/7_final.gds is missing". Commit 80540ba
builds that GDS first; in the same clone at 80540ba the step failed its input as it must (the 1.6 pair at -2.8 ps of
setup at SS with joint inputs) and passed. No design, flow or sign-off input differs between the two commits, so 80540ba
is the release commit. The record check of the engine passed against the rows written in run r34 at d84523c, whose
files this run rebuilt.

.. list-table:: Own checks on the 1.7 layout
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew (``core_clk`` at SS)
     - 194.0 to 246.1 ps, skew 52.1 ps of 80; mean insertion 218.8 ps
   * - SLVT share
     - 8.24% (7,817 of 94,890 cells)
   * - views against flat timing
     - 7.2, 6.3 and 4.3 ps at SS, TT and FF
   * - LEF against 1.6
     - equal byte for byte; 1,839, 1,763 and 1,679 of 2,032 arcs move by more than 1 ps (most 109.1 ps at
       ``scan_out[6]``)
   * - pair, flat with its ports, inputs one by one
     - setup +25.5 ps at SS, hold +12.5 ps at FF
   * - pair, flat with joint inputs; the pair's own session
     - +20.9 ps at SS; +20.9 ps SS, +12.5 ps FF hold
   * - engine under 16 instance names, joint inputs
     - +13.3 ps at worst (``u_copy3``); the 1.6 layout -13.4 ps
   * - scan order
     - every link between leaves at least -18 ps at FF, both bad inputs fail
   * - IR split
     - VDD 0.289 + 0.931%, VSS 0.330 + 0.747%
   * - hand-off SDC
     - 12,228 slacks, 0.00 ps
   * - spare reach
     - every unit at least 93.9%

.. list-table:: Hold buffers by cause (``make area-hold-causes``)
   :header-rows: 1

   * - Cause
     - 1.6
     - 1.7
   * - SRAM pin
     - 170
     - 50
   * - scan link between two leaves
     - 75
     - 11
   * - scan link in one leaf
     - 115
     - 126
   * - port input, port output
     - 506, 77
     - 523, 0
   * - register to register
     - 294
     - 288
   * - all (area)
     - 1,237 (100.9 um2)
     - 998 (81.9 um2)

Power on the locked workload (``make power-workload``): 1.3 72.967 mW and 18.527 pJ a symbol, 1.4 72.969 and 18.528,
the grade 77.587 and 18.612, 1.6 67.300 and 17.088, 1.7 67.230 and 17.071.

Release 1.7 netlist, DEF, GDS and final netlist:

.. code-block:: text

   2c71ccd8a850ea7999a70ad1bded0daa097301cc7ac9e2d6105de3b1d8d099d2  build/compact17/synth/cpr_engine.v
   099d8ac120bb115dd11a66c72a4b274aa9feb5911a61ee0c4a8a573573ca841a  build/pnr/cpr_engine_compact17/7_final.def
   9cc6c62ebf2f267841d959ff561c54e81058145b13b0ce68dc784ec57c262a05  build/pnr/cpr_engine_compact17/7_final.gds
   4bd24e902d49cecea8003eded37550ea7e2d87520e2306676d6164f0e5eb2cd7  build/pnr/cpr_engine_compact17/7_final.v

Not checked
-----------

``make signoff-released`` (the sign-offs of 1.3 to 1.5) was not run; their files and those of 1.6 equal their release
runs' sums. The pair's TT and the views' TT arcs were read but not compared with 1.6 beyond the table of moves.
