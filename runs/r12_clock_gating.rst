r12: SRAM and configuration clock gates
=======================================

The power report of the 1.0 layout (run r10) put 22.9 mW into the eight SRAM clock pins, each charged on every edge
while chip enable is high in only 69.5% of the workload's cycles, and about 3 mW into demapper registers that hold block
constants but are clocked in 93% of cycles. Release 1.1 gates both at their cause (RTL of commit d0ec862): each SRAM
wrapper passes only the edges that access its macro, and each demapper clocks its configuration, cost steps and shift
decode only in the three cycles that carry word 0's configuration through its stages. Run r12 built that RTL to GDS
with the flow of commit 4faca36 and ran the full sign-off of both levels (``--record``), ``make clock-check``,
``make vt-check``, ``make views-check``, ``make hold-paths``, ``make flat-timing`` and ``make power-by-unit``.

Flow
----

The first layout hung each SRAM gate where the 1.0 flow had hung a copy of the nearest leaf buffer, just outside the
macro's pin edge. Two things went wrong at once:

.. code-block:: text

   clock: core_clk at SS, insertion 223.7 to 323.5 ps, skew 99.7 ps
   clock: SRAM clock pins at SS, 275.2 to 323.5 ps
   FLOW ERROR: global route overflows by 4, see build/pnr/cpr_engine/reports/congestion.rpt

The gate (RVT ``ICGx4`` driving the 25 fF clock pin) took 72 ps where the leaf buffer took about 36, so every SRAM was
clocked 30 to 60 ps after the registers around it. The overflow sat on the gcells at the macros' pin edges, where the
gate's four pins joined the read and write nets. The clock-tree stage now sets the SRAM gates to LVT ``ICGx4``, times
each gate on the branch one, two and three levels above the nearest leaf and keeps the level that brings the clock pin
nearest the mean register arrival, and places the gate 3 um into the channel. The next layout routed with no overflow
and no router violation in 90 s on eight threads.

.. code-block:: text

   clock: g_bank\[3\].u_bank_b.u_macro through g_bank\[3\].u_bank_b.u_gate.u_icg from clknet_leaf_3_core_clk,
     251.3 ps against a mean register arrival of 249.2 ps
   route: global route overflow 0
   CHECK clock-check PASS core_clk insertion 217.8 to 262.4 ps (limit 350), skew 44.6 ps (limit 80)

The floorplan used to size the die from the netlist's area, which would have moved the outline frozen at RTL freeze.
It now takes the die as a setting (208.386 by 139.050 um), and the starting utilization follows from the netlist:
56.03% against 55.95% in release 1.0.

Results
-------

.. code-block:: text

   SIGNOFF PASS cpr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_mw=73.273 macro_power_mw=29.114 sequential_power_mw=20.108 clock_power_mw=6.0793
   combinational_power_mw=17.971 leakage_power_mw=1.111
   setup_slack_ns=0.032536 hold_slack_ns=0.012163 clock_skew_ns=0.029453 ir_drop_pct=0.31329
   mutants_percent=100 control_mutants_percent=100 lines_percent=97.697 branches_percent=96.798

.. list-table:: Release 1.0 (run r10) against 1.1 (run r12), engine sign-off and own checks
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - power at TT on the workload (mW)
     - 83.31
     - 73.27
   * - SRAMs, with 1.5 mW counted for each (mW)
     - 36.00
     - 29.11
   * - registers (mW)
     - 22.57
     - 20.11
   * - clock tree and gates (mW)
     - 6.80
     - 6.08
   * - logic (mW)
     - 17.95
     - 17.97
   * - leakage (mW)
     - 1.15
     - 1.11
   * - setup at SS, hold at FF (ps)
     - +36.3, +11.0
     - +32.5, +12.2
   * - core insertion, skew (``make clock-check``, ps)
     - 230.9 to 264.6, 33.7
     - 217.8 to 262.4, 44.6
   * - synthesized cells, registers
     - 98,744, 14,138
     - 99,086, 14,150
   * - starting and routed utilization
     - 55.95%, 58.0%
     - 56.03%, 58.67%
   * - SLVT share (``make vt-check``)
     - 10.30%
     - 5.33%
   * - static drop in the engine
     - 0.35%
     - 0.31%

The saving, 10.0 mW, is what the specification's power budget estimated (9.7 mW). The SRAMs now draw 2.0 mW each
instead of 2.87, and are clocked in 69.8% of cycles. The demappers fell from 7.28 and 6.81 mW to 5.93 and 5.41, and
their cost-step registers are clocked in 9% of cycles. The 16 new gates and the shorter branches behind them took 0.7
mW off the clock tree. ``make power-by-unit`` on the run's sign-off report gives the table by unit, and its sums agree
with the report's figures within 0.01 mW.

Own checks on this layout: ``make views-check`` PASS (worst 0.9 ps at SS, 0.7 at TT, 0.5 at FF), ``make hold-paths``
PASS (inputs +35.6 ps at FF, at least 20), ``make vt-check`` PASS. The SRAM gates sit on the register tree, so the
earliest core_clk sink is now an SRAM (217.8 ps) and the skew rose from 33.7 to 44.6 ps, inside the limit of 80.

The pair
--------

The pair was rebuilt on the new engine views and GDS and signed off with ``--record``. It stays SIGNOFF OPEN on the
eight slack items of its own ports that ``signoff/pending`` lists, all still for the stated cause (the sign-off's
mean-arrival procedure finds no register at a level whose registers all sit in hardened blocks). Their figures moved
with the new views: output setup -232.4 ps at SS and -38.2 at TT, input hold -167.3, -131.7 and -114.7 ps at SS, TT
and FF. ``make flat-timing`` stands in and passes: setup +23.8 ps at SS and hold +12.7 ps at FF over the whole pair
with its ports, and between the copies setup +295.2 ps at SS and hold +120.1 ps at FF. ``make ir-split`` passes with
VDD 0.298% in the engine and 0.933% in the chip grid (1.231% of 2%), and the pair draws 146.95 mW, two engines and its
port buffers.

The pair's mutant draw, with the engine bench of the two-copy top alone, caught 29 of 30 and 17 of 20 in control logic.
Its survivors are 4 (``cpr_sched`` line 59, proved equivalent in release 1.0), 91 (``cpr_demap`` line 43, the reset
of the second-pass lane-3 ``valid``, line 40 before this release), 102 (``cpr_line`` line 64) and 111 (``cpr_demap``
line 42, ``out_valid`` of the first-pass lane-0 demapper stuck at 1). The clock-gating bench of run r11 answers them.
This draw put ``cpr_reset`` line 19 on the AXI reset pipeline (mutant 17, ``in_reset`` stuck at 1), which the sign-off
proved equivalent and replaced, since the main bench never shows the gates.

Not checked
-----------

* Power at SS and FF, and glitch power, which the workload's zero-delay activity leaves out.
* Every SRAM figure rests on its typical-only view, so the SRAM power and the whole saving are estimates.
* The workload keeps one configuration, so the configuration gates' saving is the best case. A configuration that
  changes with every block adds no edges, because the gates open for word 0 of every block anyway.
