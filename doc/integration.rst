Integration notes
=================

These notes are for the chip team that places 64 engines in abutted columns. The engine's function, ports and registers
are given in the specification and the interface specification.

Hand-off views
--------------

``make handoff`` writes the views of the engine into ``build/handoff/cpr_engine/``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - ``cpr_engine.gds``
     - layout with the SRAMs as black boxes of the kit's ``fakeram_32x46``
   * - ``cpr_engine.lef``
     - abstract with pins, obstructions and the M7 supply pins
   * - ``cpr_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one written per corner in a session of its own
   * - ``cpr_engine.v``
     - final netlist
   * - ``cpr_engine.spef``
     - parasitics of the final layout
   * - ``cpr_engine_func.sdc``, ``cpr_engine_shift.sdc``
     - constraints of both modes
   * - ``cpr_engine_pins.csv``
     - pin order: name, direction, edge, layer and offset along the edge

The timing views are written from the sign-off SDC without its ``set_driving_cell`` lines, so that no arc counts the
clock port's driver. Every figure on a path through an SRAM is an estimate, because the SRAM has a typical view only.

Column rules
------------

* Engines stack north on south with no channel. Every north pin lies at the same x offset, width and layer as its south
  partner, so the pins meet by abutment.
* AXI reaches the engines of a column through the engine below. Address bits 17 to 12 hold the hop count.
* The top engine of a column ties its north master inputs: ``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``,
  ``m_axi_bvalid`` and ``m_axi_rvalid`` to 1, ``m_axi_bresp`` and ``m_axi_rresp`` to 3 (DECERR), ``m_axi_rdata`` to 0.
  A hop count past the top of the column then ends with DECERR instead of a hang.
* ``axi_rst_n`` is one net for every engine of a column and for the host's AXI master, because AXI4-Lite has no IDs and
  both ends of a link must share a reset.
* The timestamp and sync strobe pass each engine through one register, so engine k of a column sees them k cycles late.

Clocks
------

* ``core_clk`` (941 ps) and ``axi_clk`` (1882 ps) come from one source, with every rising edge of ``axi_clk`` on a rising
  edge of ``core_clk``.
* The two clock pins of an engine must arrive within 20 ps of each other. This is a mandatory check of the chip's clock
  tree. The engine's constraints add the 20 ps to the uncertainty of every path between the two clocks, and the timing
  views, which describe port timing only, cannot show those paths.
* Port budgets count from the mean clock arrival at the engine's port registers (about 250 ps after the clock pin at SS).
  The timing views carry that insertion in their arcs.

Power
-----

* The engine's supply pins are its M7 straps. M8 and M9 are left to the chip grid.
* The drop limit of 2% per rail is shared: 0.5% inside the engine from its M7 pins and 1.5% in the chip grid.
* Each engine draws about 83 mW on the sign-off workload at TT (run r05), of which the eight SRAMs take about 36 mW.
* The chip grid of ``cpr_pair`` is fed at bumps on M9. For each engine, VDD bumps sit at
  (34.71 + 50i, 70.40 + 46.35j) um from the engine's origin, over the SRAM cluster in the first column, and VSS bumps are
  offset from them by (25, 23.175) um.

Scan
----

Eight chains per engine, seven on ``core_clk`` and one on ``axi_clk``, each starting at ``scan_in[i]`` and ending at
``scan_out[i]`` on a flop. The scan flops drive QN only, so a chain of odd length inverts. In ``shift`` both clock pins
carry the 200 MHz scan clock and ``scan_en`` is high.
