r23: the 144 GBd grade's gap and its closure
============================================

Run r23 measures how far the 1062.5 MHz layout is from 1125 MHz, and closes the grade by two ways carried through the
whole flow, on the working build at commit 7750613 (the grade's configuration) with eight threads a layout run. The
failing endpoints are grouped by start and end unit with ``flow/scripts/gap.tcl`` (``make grade-gap``).

Gap
---

The 1.4 final layout, on its own extracted wires, under the grade's SDC:

.. code-block:: text

   gap: setup at SS on 7_final: 548 endpoints under 0 ps in 18 classes, WNS -25.3 ps, TNS -5424.0 ps
   gap: hold at FF on 7_final: 0 endpoints under 0 ps in 0 classes, WNS 11.2 ps, TNS 0.0 ps

The worst classes are inside the first-pass rotators (85 endpoints, -25.3 ps), the error units (38, -24.5), the
second-pass rotators (80, -22.4), both demappers (87 and 76, -22.0 and -21.2), the fitter (43, -19.9), the pilot unit
(39, -17.4) and the accumulators (21, -13.8). Ten classes run between neighbouring units, from -12.3 ps (schedule to
the second-pass demappers) to -3.4 ps (schedule to the first line generator), with start and end at most 21 um apart.
No port path fails, and no class crosses the macro channel. The flow's own timing of the 1.4 layout at 941 ps reads
+26.8 ps, so the 52.3 ps shorter period accounts for the miss.

The 1.4 netlist placed anew under the grade's SDC (``make grade-place GRADE_NETLIST=build/eco/synth/cpr_engine.v``),
behind the placement's trial tree:

.. code-block:: text

   timing: setup at SS with ideal clocks, WNS 11.6 ps, TNS 0.0 ps
   clock: trial tree insertion of core_clk from 202.2 to 262.9 ps
   timing: setup at SS behind the trial tree, WNS -16.2 ps, TNS -96.3 ps
   gap: setup at SS on 3_place: 27 endpoints under 0 ps in 7 classes, WNS -16.2 ps, TNS -96.3 ps

Here the worst class runs from the second-pass rotator into its demapper (8 endpoints, -16.2 ps), then inside the
first-pass demapper (6, -15.3).

Closure
-------

Way A synthesizes the patched sources by unit against the grade's SDC (``make grade-synth``), and lays them out with the
1.3 settings. Way B lays out the 1.4 netlist, synthesized for 941 ps, at the grade's period, and leaves the cell choice
to the layout's repair.

.. code-block:: text

   A: [FLOW-040] 101121 cells, 14247 of them registers, area 14326.9; the clock of 889 ps is missed by 6 ps
      (R 66.9%, L 20.3%, SL 12.8% of the synthesized cells; the 1.4 netlist: 99142 cells, area 14177.0)
   A: floorplan: utilization 56.45% (cells 14871.0, macros 544.8, taps 104.7 um2)
   A: timing: setup at SS behind the trial tree, WNS -22.7 ps, TNS -615.8 ps
   A: timing: setup at SS behind the tree, WNS 22.9 ps, TNS 0.0 ps
   A: timing: hold behind the tree, WNS 9.6 ps, TNS 0.0 ps
   A: route: global route overflow 0
   A: timing: setup after repair at global route, WNS 13.1 ps, TNS 0.0 ps
   A: timing: setup at SS on extracted wires, WNS 20.5 ps, TNS 0.0 ps
   A: timing: hold on extracted wires, WNS 12.0 ps, TNS 0.0 ps
   A: final: 0 router violations
   B: timing: setup at SS behind the tree, WNS 9.6 ps, TNS 0.0 ps
   B: timing: setup after repair at global route, WNS 18.1 ps, TNS 0.0 ps
   B: timing: setup at SS on extracted wires, WNS 20.2 ps, TNS 0.0 ps
   B: timing: hold on extracted wires, WNS 6.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Final layout
     - A, synthesis at 1125 MHz
     - B, the 1.4 netlist
   * - Setup at SS, flow's timing (ps)
     - +20.5
     - +20.2
   * - Hold at FF (ps)
     - +12.0
     - +6.1
   * - SLVT / LVT share
     - 6.27% / 25.07%
     - 8.37% / 23.54%
   * - Cells without taps and fill
     - 111,140
     - 110,250
   * - Utilization without fill
     - 59.69%
     - 59.63%
   * - Layout run, eight threads
     - 1 min 32 s
     - 1 min 30 s

Both reach the period. B gets there by swapping cells to SLVT after placement, and its hold repair then leaves 6.1 ps
of the 10 ps margin. A starts from LVT cells in the critical cones, needs fewer SLVT cells and keeps the hold margin,
so the grade takes A. No other attempt was needed, and no RTL was changed.

On A's final layout the classes of the gap keep +20.5 ps (first-pass rotators) and more at SS. 1238 endpoints keep less
than 65 ps (``make grade-gap GAP_STAGE=7_final GAP_SLACK_MAX=65``), of which 43 start in control logic: the schedule's
configuration into the demappers and line generators (33, from +29.4 ps) and the framer into the pilot unit (10, from
+31.2 ps). None starts in the AXI unit.

Ports at the 1062.5 MHz budgets
-------------------------------

``make grade-ports-absolute`` times A's final layout with the external delays of the 1062.5 MHz engine left unscaled:

.. code-block:: text

   gap: port from sym_*, worst setup slack 80.4 ps
   gap: port from ts_in_*, worst setup slack 267.1 ps
   gap: port from s_axi_*, worst setup slack 316.4 ps
   gap: port to llr_*, worst setup slack 114.3 ps
   gap: port to ts_out_*, worst setup slack 139.2 ps

Not run here: the sign-off, the pair and the own checks of the grade, which are in run r25.
