r39: release 1.8
================

Run r39 is the release run of 1.8: a fresh clone of commit cf8217b, built with ``make signoff`` (eight threads), ``make
handoff`` and ``make power-workload``, then hold buffers by cause and the pictures, from 19:43 to 21:49 UTC, and the
one step that commit 717e03d changes, run again in the same clone at 717e03d. It ran beside run r37 (``make
signoff-released``) and two CI runs on the same machine, so its times are longer than alone: ``make signoff`` ran its
24 steps in 68 minutes, ``make handoff`` in 1 and ``make power-workload`` in 56.

.. code-block:: text

   SIGNOFF PASS cpr_engine_compact_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_throughput_gbd=4.5045 bench_latency_cycles=110 synth_cells=90489 die_area_um2=25496 core_area_um2=24106 cell_area_um2=13318 wire_length_um=4.6176e+05 power_mw=71.443 period_ns=0.88889 setup_slack_ns=0.026924 hold_slack_ns=0.011935 timed_endpoints=42252
   SIGNOFF OPEN cpr_pair_compact_1125 (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults
   figures: bench_throughput_gbd=9.009 ... die_area_um2=57332 ... power_mw=143.31 period_ns=0.88889 setup_slack_ns=-0.21576 hold_slack_ns=-0.14563
   released-check: releases 1.3, 1.4 and 1.5 rebuilt bit for bit
   released-check: release 1.6 rebuilt bit for bit
   released-check: release 1.7 rebuilt bit for bit
   failed steps: compact-flat-joint-bad
   signoff: 23 passed, 1 failed

The failed step was a bad input that could not run: it builds the 1.6 engine and its pair, and the pair stopped on
"build/pnr/cpr_engine_compact/views/cpr_engine.lef is missing", since a fresh clone has no 1.6 views at that step.
Commit 717e03d builds them first; in the same clone at 717e03d the step failed its input as it must (the 1.6 pair at
-2.8 ps of setup at SS with joint inputs) and passed. No design, flow or sign-off input differs between the two
commits, so 717e03d is the release commit. The record checks of both levels passed against
the rows written at 95ef12c (engine) and 54f2334 (pair, run r38), whose files this run rebuilt.

.. list-table:: Own checks on the 1.8 layout
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and utilization
     - 16 of 16; starting utilization 56.25%, placed 56.92%, outline 195.912 by 130.140 um
   * - LEF against 1.7
     - equal byte for byte (the check lets only the macro's name differ, and it is ``cpr_engine`` in both); the bad
       input with a moved pin fails
   * - Liberty arcs against 1.7
     - every arc timed in both; 1,955, 1,941 and 1,868 of 2,032 move by more than 1 ps at SS, TT and FF (the most
       -121.9 ps, at the setup arc of ``m_axi_araddr[13]`` at SS)
   * - clock insertion and skew (``core_clk`` at SS)
     - 201.7 to 232.5 ps, skew 30.8 ps; SRAM clock pins 206.7 to 212.7 ps; mean insertion 210.5 ps (``axi_clk``
       223.2 ps)
   * - SLVT share
     - 16.29% (15,583 of 95,660 cells)
   * - scan order
     - every link between leaves at least -17.5 ps at FF; three bad inputs fail
   * - spare reach
     - 34 of 34 units, the least 92.8%
   * - hold at the ports, by class
     - every port path keeps 20 ps beyond its budget at SS and FF
   * - IR split
     - VDD 0.326 + 0.994%, VSS 0.354 + 0.796%
   * - views against flat timing
     - 2.2, 2.0 and 1.8 ps at SS, TT and FF
   * - hand-off SDC; manifests
     - 12,228 slacks, 0.00 ps; the 1.8 and 1.7 folders each list 14 files and pass
   * - pair, flat with its ports; with joint inputs; in the pair's own flow session (``make compact-pair-flat``,
       run after the release run in the same clone)
     - +20.1 ps at SS, +12.1 ps at FF; +19.8 ps, +12.1 ps; +19.8 ps setup at SS (hold +30.0 ps), +154.5 ps at TT
       (+19.0 ps), +225.4 ps at FF (+12.1 ps)
   * - engine under 16 instance names, joint inputs
     - +17.0 ps at worst (``u_copy3``); the 1.6 layout fails at -13.4 ps
   * - lead paths from lane 0's configuration
     - at least +28.3 ps at SS and +31.5 ps at FF
   * - four-state reset, scan shift, equivalence
     - pass; 8 chains, 1,544 shift cycles; EQUIVALENT for the synthesized and the final netlist
   * - synthesis by unit, unit comparison, proofs and gaps
     - pass

.. list-table:: Hold buffers by cause (``make area-hold-causes``)
   :header-rows: 1

   * - Cause
     - 1.7 (run r35)
     - 1.8
   * - SRAM pin
     - 50
     - 47
   * - scan link between two leaves
     - 11
     - 10
   * - scan link in one leaf
     - 126
     - 343
   * - port input, port output
     - 523, 0
     - 636, 95
   * - register to register
     - 288
     - 246
   * - all (area)
     - 998 (81.9 um2)
     - 1,377 (109.1 um2)

The rise is on the scan links inside one leaf (343 against 126) and on the ports (731 against 523); 16.3% of the
cells are SLVT against 8.2% in 1.7, but the buffers were counted by cause only, and no class was traced further.

Power on the locked workload (``make power-workload``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Core period (ns)
     - Power (mW)
     - Symbol rate (GBd)
     - Energy per symbol (pJ)
   * - 1.3
     - 0.941
     - 72.967
     - 3.9383
     - 18.527
   * - 1.4
     - 0.941
     - 72.969
     - 3.9383
     - 18.528
   * - 1.5 (the 1125 MHz grade)
     - 0.889
     - 77.587
     - 4.1687
     - 18.612
   * - 1.6
     - 0.941
     - 67.300
     - 3.9383
     - 17.088
   * - 1.7
     - 0.941
     - 67.230
     - 3.9383
     - 17.071
   * - 1.8
     - 0.888
     - 72.168
     - 4.1734
     - 17.293

Every run carries the same workload of 4,420 core cycles and 16,384 symbols; the symbol rate is the symbols over the
simulated time, so power equals energy per symbol times the rate. 1.8's 17.293 pJ is within the bound of 18.61 pJ,
and the step passed. Each run is the sign-off's power check alone, on the bench's clock of its release (888 ps for
1.8, 889 ps for the 1.5 grade).

Release 1.8 netlist, DEF, GDS and final netlist (the netlist is 1.7's):

.. code-block:: text

   2c71ccd8a850ea7999a70ad1bded0daa097301cc7ac9e2d6105de3b1d8d099d2  build/compact17/synth/cpr_engine.v
   f32f4f603638bf0641a2146d50d7fdeef59f404e46111fe48fb240ec4b4e5700  build/pnr/cpr_engine_compact_1125/7_final.def
   6885d177bd4366755640d2d4c203820e179680f4038e64ea573b26b3ee75e138  build/pnr/cpr_engine_compact_1125/7_final.gds
   16b18100715fec65fe05cd3e257b0c7d0872e2dc6762eaf34a6b76ed65743185  build/pnr/cpr_engine_compact_1125/7_final.v

The DEF and GDS equal those of run r38's working build.

CI (``.ci/run`` with an empty environment) on fresh clones: 50 of 50 steps passed at cf8217b (29 min 36 s) and at
717e03d (26 min 59 s), each beside this run and run r37.

Not checked
-----------

The sign-offs of 1.3 to 1.5 and 1.7 are not part of this run; they ran once, in run r37. The moves of the Liberty arcs
against 1.7 were read as the report gives them and not traced port by port.
