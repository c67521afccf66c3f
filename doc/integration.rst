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
   * - ``cpr_engine_func_SS.sdc`` and the other five of ``func`` and ``shift`` at SS, TT and FF
     - constraints of each mode and corner, with every port delay counted from a named register's clock pin
   * - ``cpr_engine_pins.csv``
     - pin order: name, direction, edge, layer and offset along the edge

From release 1.2 the views are written from the ECO's database (``build/eco/pnr``), by the same scripts. The LEF is
byte for byte that of release 1.1. ``make views-compare`` times the 1.1 and 1.2 timing views alone, a session a corner,
and lists the port arcs that differ by more than 1 ps. At SS the forwarded read data ``m_axi_rdata`` loses 28 to 42 ps
of setup slack and ``m_axi_rresp`` up to 38 ps, through the gates that add ``LINE`` to the read registers, the ready
outputs ``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready`` and ``m_axi_rready`` 10 to 12 ps, from the buffers that
the decode adds at the state register, and every other arc less than 9 ps (run r14). Every AXI port keeps over 200 ps
of setup slack in the view at SS (the least, 205 ps, at ``s_axi_arready``), against its budget of 941 ps.

The timing views are written from the sign-off SDC without its ``set_driving_cell`` lines, so that no arc counts the
clock port's driver. Every figure on a path through an SRAM is an estimate, because the SRAM has a typical view only.

The flow's SDC counts port budgets from the mean clock arrival at the registers, through a procedure of the sign-off
command. The hand-off SDC is written from the final layout with those delays already resolved, so it reads alone. The
register nearest the mean differs between corners, and its clock path sets the reconvergence credit on every port path,
so each corner has its own file. ``make handoff`` times the hand-off netlist and parasitics with both SDCs in every mode
and corner and fails unless every port slack agrees within 1 ps.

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
* Port budgets count from the mean clock arrival at the engine's registers (238.6 ps after the pin for ``core_clk`` and
  234.9 ps for ``axi_clk`` at SS in the sign-off of run r13). The timing views carry that insertion in their arcs.
* Each SRAM is clocked through a clock gate of its own inside the engine, and part of the pass and configuration
  registers through others. The gates are open in reset and in ``shift``, and none of them shows at the pins.

The chip's clock tree must balance its own registers against the engine's insertion. The table gives the mean arrival
from each clock pin to every register and SRAM clock pin of that clock, on the final layout of run r13. Each sink counts
midway between its early and late arrival, so the 5% OCV derate cancels. The figures come from ``make clock-check``.

.. list-table:: Mean clock insertion (ps), run r13
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 238.1
     - 178.1
     - 144.9
   * - ``axi_clk``
     - 235.6
     - 169.7
     - 132.2

Power
-----

* The engine's supply pins are its M7 straps. M8 and M9 are left to the chip grid.
* The drop limit of 2% per rail is shared: 0.5% inside the engine from its M7 pins and 1.5% in the chip grid.
* Each engine draws 73.3 mW on the sign-off workload at TT (run r13), of which the eight SRAMs take 29.1 mW. Release
  1.0 drew 83.3 mW (run r09).
* The chip grid of ``cpr_pair`` is fed at bumps on M9. For each engine, VDD bumps sit at
  (34.71 + 50i, 70.40 + 46.35j) um from the engine's origin, over the SRAM cluster in the first column, and VSS bumps are
  offset from them by (25, 23.175) um.

Scan
----

Eight chains per engine, seven on ``core_clk`` and one on ``axi_clk``, each starting at ``scan_in[i]`` and ending at
``scan_out[i]`` on a flop. The scan flops drive QN only, so a chain of odd length inverts. In ``shift`` both clock pins
carry the 200 MHz scan clock and ``scan_en`` is high.

Two-copy evidence
-----------------

``cpr_pair`` stacks two engines as in a column (run r13), built on the LEF, timing views and GDS of the engine of the
same run. Copy 1 sits directly on copy 0, and all 151 nets between the copies meet pin to pin. The die is 225.666 by
286.740 um, with 713 port buffers along its edges, one clock root with a leaf for each copy, and the chip grid on M8 and
M9 fed at bumps.

.. image:: cpr_pair_layout.png
   :width: 480
   :alt: routed cpr_pair, copy 1 abutted on copy 0

Routed ``cpr_pair`` of run r13, copy 0 to the south and copy 1 abutted on its north edge.

North-south links
~~~~~~~~~~~~~~~~~

Every path between the copies (timestamp, sync strobe and forwarded AXI in both directions) closes on the engine views
alone. The pair flow's final stage (``make pair-final``) times them on the views, and ``make pair-flat`` times them flat
on the engines' netlists and parasitics, one corner a session. ``make flat-timing`` gives the same flat figures at SS
and FF. The pair's tree brings the four clock pins of the two copies within 2.0 ps of each other at SS and 1.3 ps at FF
(``make pair-cts``).

.. list-table:: Worst slack between the copies (ps), run r13
   :header-rows: 1

   * - Corner
     - Setup, views
     - Hold, views
     - Setup, flat
     - Hold, flat
   * - SS
     - 294.6
     - 261.8
     - 295.2
     - 261.7
   * - TT
     - 506.1
     - 170.3
     - 506.5
     - 170.5
   * - FF
     - 620.1
     - 120.1
     - 620.5
     - 120.1

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` compares the slack of every port arc of the engine (2032 at each corner) on its timing view and on
its flat netlist with parasitics. Port delays count from the clock pins on both sides, because the view has no
registers to take a mean over. The limit is 10 ps at each corner.

.. list-table:: Views against flat timing, run r13
   :header-rows: 1

   * - Corner
     - Worst difference (ps)
     - Port arc
   * - SS
     - 0.9
     - ``ts_out_time[31]`` setup
   * - TT
     - 0.7
     - ``ts_out_time[9]`` setup
   * - FF
     - 0.5
     - ``ts_out_time[10]`` setup

Flat timing of the pair
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the whole pair with its ports, each copy read as its netlist with its own parasitics, so the
port budgets count from the engines' port registers. The pair's sign-off counts them from the ideal clock at the pair's
pins, since the engines' registers sit inside hardened blocks, and leaves those rows open. Flat timing stands in for
them. The worst setup endpoint lies in a rotator of copy 1 and the worst hold endpoint on a scan connection in a
demapper of copy 0, neither on a link or a port.

.. list-table:: Flat timing of the whole pair, run r13
   :header-rows: 1

   * - Check
     - Corner
     - Worst slack (ps)
   * - setup
     - SS
     - 23.8
   * - hold
     - FF
     - 12.7

IR drop at the bumps
~~~~~~~~~~~~~~~~~~~~

``make ir-split`` adds the engine's worst static drop from its M7 pins to the chip grid's worst drop from the bumps at
the pair, both from the sign-offs of run r13, with each engine at its typical power on the sign-off workload.

.. list-table:: Static IR drop (% of the supply)
   :header-rows: 1

   * - Rail
     - Engine (limit 0.5)
     - Chip grid at the pair (limit 1.5)
     - Sum (limit 2)
   * - VDD
     - 0.298
     - 0.933
     - 1.231
   * - VSS
     - 0.313
     - 0.781
     - 1.095

Carrier line register
---------------------

From release 1.2, ``LINE`` (offset 0x050) gives the refined line of each engine's latest block. Firmware reads it with
one access, so intercept and slope always belong to one block. The slope field, sign-extended to 22 bits, counts
2\ :sup:`-20` turn per symbol, and the symbols of a block are consecutive symbols of one polarization at 136 GBd, so the
residual frequency offset is

    delta_f = slope x 136e9 / 2^20 Hz

about 129.7 kHz per step. A positive slope means that the carrier phase advances from symbol to symbol. The field spans
-17.0 to +17.0 GHz, but the pilots are 32 symbols apart and the pilot unit unwraps each pilot step within half a turn,
so an offset is measured without ambiguity only within 2.125 GHz either way. Outside that range the reading wraps with
a period of 4.25 GHz (a true 3.0 GHz reads as about -1.25 GHz), so the coarse offset must be brought within 2.125 GHz by
other means before firmware steers by ``LINE``.

The intercept field is floor(``theta0`` / 2\ :sup:`10`), the carrier phase at symbol 0 of the block modulo one turn. The
second pass rounds ``theta0`` to the nearest step, so the field can read one step below the phase that was applied, half
a step low on average.

The 32 engines of a polarization each see every 32nd block, so firmware can average the slope over the engines of a
polarization and over several reads to steer the local oscillator. ``LINE`` reads 0 after a core reset until an
engine's first block has been fitted, and a fitted line can read 0 as well (a slope within 65 kHz of zero and an
intercept below one step). Firmware therefore takes ``LINE`` as valid once ``BLOCKS`` is not 0, since the core reset
clears both and a block's line is registered before its last LLR word leaves. A probe for the register on an engine of
release 1.2 or later is only valid while ``STATUS`` bit 0 is 1, because every core-domain register answers SLVERR
during a core reset.

Left to the chip
----------------

The engine's own runs and the pair cannot show the following, so the chip team must check them on the chip.

* The two clock pins of every engine arrive within 20 ps of each other. The engine's constraints add the 20 ps to the
  uncertainty of every path between the two clocks, and the timing views, which describe port timing only, cannot show
  those paths.
* Skew between the clock pins of neighbouring engines in a column comes straight off the link slacks above, which were
  measured with both copies' pins nearly aligned. The least of them is hold at FF.
* Hold at the engine's ports is repaired with every minimum port delay lowered by 20 ps, so each port path keeps at
  least 20 ps of hold beyond its budget at FF for skew between the engine's clock pins and those of the block at the
  other end (``make hold-paths``, run r13: inputs +35.6 ps, outputs +38.7 ps). More skew than that must be repaired at
  the chip.
* The top engine of every column has its north master inputs tied off, and ``axi_rst_n`` is one net for a column and
  its host, as the column rules give. Both are chip nets outside the engine. The pair's testbench applies the tie-off.
* The west and east ports are timed against their budgets only, because the pair has no equalizer or FEC beside it.
  The launching and capturing registers of those columns must be clocked against the engine's insertion above.
* The whole chip grid, with its own bumps and 64 engines, stays within the 1.5% left to it. The pair holds only two
  engines, each with its own bumps.
* A chip sign-off that counts port budgets from a mean register arrival can leave the engines' registers out, as the
  pair's sign-off did. Such budgets must then be timed flat, as ``make flat-timing`` does for the pair.
