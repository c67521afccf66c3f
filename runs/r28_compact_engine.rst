r28: the compact engine, from its RTL to its first sign-off
===========================================================

Run r28 builds release 1.6's ``cpr_engine_compact`` on the working build: the RTL changes for area, each judged at
synthesis by unit, the die sized from the netlist, the cluster and spare placement chosen for the smaller core, the
scan chains ordered by clock leaf, and the first sign-off with the own checks. The RTL of the run is that of commit
bf0bf76 with the synthesis setting of d7c2e1f; the layout scripts are those of 798fb86. The baseline figures are run
r27's. The release figures are those of run r29.

RTL changes at synthesis
------------------------

Each change was synthesized by unit against the 1062.5 MHz constraints (about 10 s at medium effort) and run through
every test of the locked 1.2 bench with its 1.4 patch (12 runs, all passing, in about 1 s each) before the next.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Area (um2)
     - Estimate against 941 ps
   * - 1.4 sources (r27)
     - 14,247
     - 14,177.0
     - missed by 21 ps (2.2%)
   * - demappers' configuration once a pass, rotator's sums in stage 2
     - 11,529
     - 13,153.3
     - missed by 15 ps, worst in the accumulator
   * - demappers' multiples formed in stage 3
     - 10,569
     - 12,965.9
     - missed by 14 ps
   * - error units: products whole in stage 2, saturated in stage 2 (dropped)
     - 10,225
     - 12,826.2
     - missed by 31 ps in the error unit's gain product
   * - error units: products whole in stage 2, saturated in stage 3 (kept)
     - 10,301
     - 12,841.0
     - missed by 20 ps in the error unit's gain product
   * - high synthesis effort (kept)
     - 10,301
     - 12,510.3
     - missed by 18 ps

The 1.4 netlist also missed the estimate by 21 ps and closed in layout, so a miss of 18 to 20 ps was taken to the
floorplan. Saturating the error products in stage 2 saved 76 more registers but put the compare behind the 29-bit
gain product, so it was dropped. High effort keeps every register under the project's register policy and gave 2.6%
less area; the released engines keep the medium effort (their netlists are unchanged byte for byte). The demappers'
configuration change removed 1,854 bits (311 in each first-pass follower lane, 307 in each second-pass one, whose
shift decode has 16 select bits), the rotators 864 (108 a lane), the multiples 960 (120 a lane) and the error units
272 by the RTL (68 a lane), of which synthesis counts 268.

Outline
-------

The floorplan stage sizes the die from the scan-swapped netlist, the SRAMs, the taps of each trial outline and the
spare cells of the spare plan, and takes the outline nearest 56.25% at 3:2:

.. code-block:: text

   scan swap: 10301 flops
   floorplan: trial 1, die 195.426 x 129.600 um, taps 91.8 um2
   floorplan: trial 2, die 195.912 x 130.140 um, taps 92.1 um2
   floorplan: sized from the netlist with 1678 spare cells of 155.9 um2 in 31 regions
   floorplan: die 195.912 x 130.140 um, core 191.592 x 125.820 um
   floorplan: utilization 55.60% (cells 12766.8, macros 544.8, taps 92.1 um2)
   floorplan: starting utilization 56.25% with the spare cells

The die is 25,496.0 um2 (12.0% below 28,976, and 582 um2 below the goal of 26,078), 1.5054 wide over tall. The
counted area is 13,559.6 um2 against 15,524.1 for 1.4: the cells give 1,951.8 um2, the taps 12.6.

With the 1.3 settings the compact placement failed spare reach on the pilot unit and on the second-pass rotators of
lanes 0 and 1 (68% to 72% of their cells within 45 um). Thirteen placements of the compact and 1.4 netlists compared
the cluster's height, the west strip and the spare rate. Raising the cluster to 49.68 um above the core's south edge
lets the rotators sit north and east of it and the fitter take the south-west corner; a west strip of 25.92 um holds
the pilot unit within 38 um of the west edge; and a spare rate of 2,300 cells a set keeps the 47 sets of 1.3 (at
2,400 the smaller units gave 45 and the pilot lost its second set). The raised cluster costs about 10 ps of setup by
the flow's timing against the centred one (+14.8 against +24.8 ps before the scan reorder) and was kept for the spare
plan. The channel between the columns stays 14.04 um at half density and routes with no overflow.

Scan chains by clock leaf
-------------------------

On the 1.4 layout 2,224 of the 3,042 hold buffers sit on scan links between two clock-tree leaves. In the compact
configuration the tree stage now orders each chain again once the tree is built: a leaf's flops are consecutive, and
leaves follow each other so that every link launches no earlier than it captures at FF. On the 1.3 netlist in a
scratch layout this cut the hold buffers from 3,042 to 1,220, kept hold at +11.7 ps at FF and setup at +26.2 ps at SS,
and shortened the scan wire from 45,604 to 34,766 um; with the switch off the 1.3 and 1.5 databases are unchanged
byte for byte. The first compact run stopped on it:

.. code-block:: text

   FLOW ERROR: an odd number of inverters lies before net3826

Timing repair at placement had replaced ``scan_in[6]``'s port buffer by an inverter pair, so the first instance on the
port net was an inverter and the walk back from the chain's first flop stopped one inverter short. The walk now ends
on the port net itself and restitches onto the net that fed the first flop. On the compact layout:

.. code-block:: text

   scan: chain 0 on core_clk, 1432 flops, links between leaves 514 to 46, scan wire 5115 to 3579 um
   scan: 44 links between leaves launch before they capture at SS, the worst by 19.3 ps
   scan: 0 links between leaves launch before they capture at FF, the worst by 0.0 ps
   hold buffers by cause: 1237 buffers, 100.9 um2, scan link, one leaf 115, scan link, two leaves 75, port input 506,
   port output 77, register to register 294, SRAM pin 170, scan link and register 0

The hold buffers fall from 3,042 (234.3 um2) to 1,237 (100.9 um2). The SRAM pins take 170 where 1.4 had 9; that rise
was not examined.

Layout
------

.. code-block:: text

   timing: setup at SS behind the trial tree, WNS -8.0 ps, TNS -145.6 ps
   timing: setup at SS behind the tree, WNS 22.5 ps, TNS 0.0 ps
   route: global route overflow 0
   timing: setup at SS on extracted wires, WNS 17.5 ps, TNS 0.0 ps
   timing: hold on extracted wires, WNS 12.5 ps, TNS 0.0 ps
   final: 0 router violations
   final: utilization 57.65% without fill

The whole flow, from synthesis to the views, takes about a minute on eight threads. Rerun after a setting that no
stage reads, it gave the same netlist, DEF and GDS byte for byte.

First sign-off
--------------

.. code-block:: text

   SIGNOFF FAIL cpr_engine_compact (not signed off): 27 passed; failed: rtl, record
   error run: [[retimed]] registers: 'g_pass2[1].u_pass2_demap.first' matches no register of the RTL
   figures: bench_throughput_gbd=4.2508 bench_latency_cycles=110 synth_cells=90489 die_area_um2=25496
            power_mw=66.626 setup_slack_ns=0.031678 hold_slack_ns=0.011944 die_aspect=1.5054

The configuration still carried the 1.4 entry for the second-pass demappers' duplicate first flags, which lanes 1 to 3
no longer keep. Without it the RTL check passes (7 of 7 items, 1,791 of 31,330 compare points on random cycles),
and the record needs the first recorded run. Coverage is that of 1.4 (lines 98.67%, branches 97.80%; 97.7% and 96.8%
by the design's own bench alone), and every mutant is caught (30 of 30 and 20 of 20). The drop is 0.39% inside the
engine, the sign-off's clock skew 32.7 ps, its worst clock slew 35.1 ps.

Own checks
----------

.. code-block:: text

   floorplan check: 16 of 16 checks passed (three bad inputs fail it)
   CHECK spare-reach PASS 34 of 34 units have the yardstick within 45 um of 90% of their cells (least 93.9%)
   scan shift: PASSED, 8 chains, 1544 shift cycles
   CHECK clock-check PASS core_clk insertion 209.3 to 243.9 ps (limit 350), skew 34.6 ps (limit 80)
   CHECK vt-check PASS SLVT 7651 of 95237 cells, 8.03% (limit 25%)
   CHECK views-check PASS worst difference SS 5.7 ps at s_axi_awvalid hold, TT 3.7 ps, FF 3.1 ps (limit 10 ps)
   CHECK hold-paths PASS at SS and FF, port paths keep 20 ps of hold
   CHECK synth-units PASS 19 of 20 units byte for byte the base's, the change only in cpr_axi
   equivalence of build/compact/synth/cpr_engine.v and build/pnr/cpr_engine_compact/7_final.v: exit 0
   lead paths: pass 2, lane 0 to lane 3 at SS: worst setup slack 33.2 ps, lane centres 55 um apart
   lead paths: pass 1, lane 0 to lane 1 at FF: worst hold slack 42.4 ps

Synthesis by unit runs only its AXI case on the compact RTL, since the other cases' patches are written against the
1.4 text of ``cpr_demap`` and ``cpr_engine``. Flat timing of the pair on the first compact views keeps +20.4 ps of
setup at SS and +12.5 ps of hold at FF over the whole pair with its ports.

Not checked in this run: the power on the locked workload (run r29), the pair's sign-off, and the comparison of the
reworked units with their 1.4 text beyond the chip bench.
