Release 1.0
===========

Release 1.0 hands ``cpr_engine`` to chip integration. Its figures come from run r09, a fresh clone of commit f8dee33
built with ``make signoff`` and ``make handoff``. The layout scripts and constraints are those of that commit, and the
RTL is frozen at commit aff38f9.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``
     - SIGNOFF PASS, 29 checks passed
     - none
   * - ``cpr_pair``
     - SIGNOFF OPEN, 28 checks passed
     - eight slack items on the pair's own ports, each a 'tool:' row in ``signoff/pending``

The pair's open items come from the sign-off command, not the design. At the pair every register sits inside a hardened
engine, and the command's mean-arrival procedure counts no macro's register, so it counts the pair's port budgets from
the ideal clock while the engine views carry about 240 ps of insertion. Flat timing of the whole pair with its ports
(``make flat-timing``) stands in and passes (setup +14.0 ps at SS, hold +11.9 ps at FF).

Hand-off files
--------------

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
-----------

* SRAM paths, power and drop rest on the kit's typical-only ``fakeram_32x46`` view, so those figures are estimates.
* The chip's own checks stay with the chip team: the 20 ps limit between the two clock pins, skew at the ports beyond
  the 20 ps that port hold allows for, the AXI tie-off at the top of a column, the reset net of ``axi_rst_n``, and the
  whole chip grid.
* The sign-off's RTL check leaves 2,471 of 43,050 compare points (the error unit's products) to random simulation.
* Three of the pair's mutant survivors (``cpr_demap`` line 40, ``cpr_line`` line 64, ``cpr_reset`` line 19) change no
  port by our reading but are not proved.
* The four-state netlist simulation models LVT and SLVT cells with the RVT cells' Verilog.
* The pair's port budgets are judged by our flat timing only, as above.
