Releases
========

Release 1.1
-----------

Release 1.1 recovers the engine's power at the same function, ports, timing and outline, and hands off the same set of
files. Its figures come from run r13, a fresh clone of commit 0a2761d built with ``make signoff`` and
``make handoff``.

What changed
~~~~~~~~~~~~

* Each SRAM is clocked through a gate of its own in its wrapper, open only in cycles whose closing edge writes or reads
  the bank. The clock pin of the kit's SRAM view draws power on every edge, enabled or not.
* Each demapper clocks its block configuration, and the cost steps and shift decode formed from it, through a gate of
  its own that is open for the three cycles that carry word 0's configuration through its stages.
* The clock-tree stage hangs each SRAM gate on the register tree at the level that brings the SRAM's clock pin nearest
  the mean register arrival, and the floorplan takes the outline frozen at RTL freeze as a setting.
* A clock-gating bench at both levels checks every gate's enable against the specification's schedule in every cycle.
  The sign-off now holds the engine's power to 75.0 mW as a goal.

The LLRs, counters, registers, latency (110 cycles), throughput, ports, pin order and outline are those of release 1.0.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``
     - SIGNOFF PASS, 28 checks passed, the record and the goals (outline, throughput, latency, power) among them
     - none
   * - ``cpr_pair``
     - SIGNOFF OPEN, 27 checks passed
     - the eight slack items of the pair's own ports, as in release 1.0, each a 'tool:' row in ``signoff/pending``

Both runs counted ``lock`` as not applicable, because the clone stood where no lock folder lay beside it. The lock
comparison of the same commit passed on its own (``signoff lock`` and ``--only lock`` at both levels). Flat timing of
the whole pair with its ports stands in for the pair's open items and passes (setup +23.8 ps at SS, hold +12.7 ps at
FF). Every own check of ``make signoff`` passed, and the hand-off SDC matched the flow's within 0.00 ps over 12,228
port slacks. Every bad input failed its check but one: the case of hold by path class lowered a port's minimum delay by
25 ps, which left 23 ps of hold on this layout, so the check passed it. The case now lowers it by 60 ps, and the check
fails on it (run r13's record). The engine's synthesized netlist, final DEF, GDS, netlist, parasitics, views and
picture, and the pair's DEF, are bit for bit those of run r12.

.. list-table:: Release 1.0 against 1.1, engine
   :header-rows: 1

   * - Figure
     - 1.0 (run r09)
     - 1.1 (run r13)
   * - power at TT on the workload (mW)
     - 83.31
     - 73.27
   * - SRAMs, registers, clock tree, logic (mW)
     - 36.00, 22.57, 6.80, 17.95
     - 29.11, 20.11, 6.08, 17.97
   * - setup at SS, hold at FF (ps)
     - +36.3, +11.0
     - +32.5, +12.2
   * - core insertion, skew (ps)
     - 230.9 to 264.6, 33.7
     - 217.8 to 262.4, 44.6
   * - clock gates
     - 5
     - 21
   * - synthesized cells, registers
     - 98,744, 14,138
     - 99,086, 14,150
   * - starting utilization
     - 55.95%
     - 56.03%
   * - SLVT share
     - 10.3%
     - 5.3%
   * - static drop in the engine, VSS
     - 0.35%
     - 0.31%
   * - pair flat timing, setup at SS and hold at FF (ps)
     - +14.0, +11.9
     - +23.8, +12.7

Not checked in 1.1
~~~~~~~~~~~~~~~~~~

* Power at SS and FF, and glitch power, which the workload's zero-delay activity leaves out. The SRAM power, and so the
  saving, rests on the SRAM's typical-only view and is an estimate.
* The workload keeps one configuration. The configuration gates open for word 0 of every block whatever it holds, so a
  changing configuration adds no edges, but that was reasoned and not measured.
* Everything listed as not checked for release 1.0 below still holds.

Release 1.0
-----------

Release 1.0 (commit bef48fc) hands ``cpr_engine`` to chip integration. Its figures come from run r09, a fresh clone of
commit f8dee33 built with ``make signoff`` and ``make handoff``. The layout scripts and constraints are those of that
commit, and the RTL is frozen at commit aff38f9.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``
     - SIGNOFF PASS, 28 checks passed (``record`` not applicable, since the run wrote the record)
     - none
   * - ``cpr_pair``
     - SIGNOFF OPEN, 27 checks passed (``record`` as for the engine)
     - eight slack items on the pair's own ports, each a 'tool:' row in ``signoff/pending``

The pair's open items come from the sign-off command, not the design. At the pair every register sits inside a hardened
engine, and the command's mean-arrival procedure counts no macro's register, so it counts the pair's port budgets from
the ideal clock while the engine views carry about 240 ps of insertion. Flat timing of the whole pair with its ports
(``make flat-timing``) stands in and passes (setup +14.0 ps at SS, hold +11.9 ps at FF).

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes them to ``build/handoff/cpr_engine/``. The integration notes describe each file and the rules of
a column.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cpr_engine.gds``
     - layout, SRAMs as black boxes of the kit's ``fakeram_32x46``
   * - ``cpr_engine.lef``
     - abstract with pins, obstructions and M7 supply pins
   * - ``cpr_engine_SS.lib``, ``cpr_engine_TT.lib``, ``cpr_engine_FF.lib``
     - timing views, one corner a session
   * - ``cpr_engine.v``, ``cpr_engine.spef``
     - final netlist and its parasitics
   * - ``cpr_engine_func_SS.sdc`` to ``cpr_engine_shift_FF.sdc`` (six files)
     - constraints of each mode and corner, with port delays resolved, checked against the flow's within 1 ps
   * - ``cpr_engine_pins.csv``
     - pin order

Not checked
~~~~~~~~~~~

* SRAM paths, power and drop rest on the kit's typical-only ``fakeram_32x46`` view, so those figures are estimates.
* The chip's own checks stay with the chip team: the 20 ps limit between the two clock pins, skew at the ports beyond
  the 20 ps that port hold allows for, the AXI tie-off at the top of a column, the reset net of ``axi_rst_n``, and the
  whole chip grid.
* The sign-off's RTL check leaves 2,471 of 43,050 compare points (the error unit's products) to random simulation.
* Three of the pair's mutant survivors (``cpr_demap`` line 40, ``cpr_line`` line 64, ``cpr_reset`` line 19) change no
  port by our reading but are not proved.
* The four-state netlist simulation models LVT and SLVT cells with the RVT cells' Verilog.
* The pair's port budgets are judged by our flat timing only, as above.
