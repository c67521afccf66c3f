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

Release 1.4 is the 1.3 layout with a metal-only change (the ``STRAY`` flag), and its hand-off goes to
``build/handoff/cpr_engine_eco`` under the same file names. Its LEF keeps the size, pins, pin order and obstructions
of 1.3, and only 36 port arcs at SS move by more than 1 ps, all on the AXI chain: ``m_axi_rdata[0]`` and ``[1]`` lose
up to 79.3 ps of setup slack (846.0 ps are left) and ``s_axi_bvalid`` gains about 35 ps of hold (run r22, release
note). The figures below are those of 1.3 (run r19); those of 1.4 are in run r22. Firmware tells the revisions apart by ``ID`` (0x43505202 in 1.4).

Release 1.3 is a full rebuild, and its views are written by the same scripts from the 1.3 final layout
(``build/pnr/cpr_engine``). The LEF keeps the size (208.386 by 139.050 um), the 513 pins, their order and the
obstructions of release 1.2, so a chip floorplan made for 1.2 stands (``make views-compare``, run r19). The port
timing does not stand, because synthesis and layout placed the logic behind every port anew. ``make views-compare``
times the 1.2 and 1.3 timing views alone, a session a corner, and lists the port arcs that differ by more than 1 ps:
1977 of the 2032 arcs at SS, 1962 at TT and 1902 at FF. The chip's timing must therefore be run again on the 1.3 views.

The table gives the port groups whose arcs moved by more than 100 ps at SS. A positive change is slack that 1.3
gained. Every other group moved by less than 100 ps, and the largest change is 93.1 ps at TT and 60.3 ps at FF, both on
the setup arc of ``m_axi_rdata[29]``.

.. list-table:: Port arcs of 1.3 against 1.2 at SS, run r19
   :header-rows: 1

   * - Ports
     - Setup change (ps)
     - Hold change (ps)
   * - ``m_axi_rdata``
     - +12.7 to +145.5
     - -102.1 to -11.2
   * - ``m_axi_wdata``
     - -88.0 to +139.1
     - -128.8 to +78.0
   * - ``ts_out_time``
     - -77.0 to +126.7
     - -113.1 to +74.7
   * - ``llr_data``
     - -65.8 to +118.1
     - -108.2 to +60.3
   * - ``s_axi_arready``
     - +88.1 to +103.3
     - -30.2 to -26.0

Every AXI port keeps over 200 ps of setup slack in the view at SS (the least, 235.7 ps, at ``m_axi_rready``), against
its budget of 941 ps.

The timing views are written from the sign-off SDC without its ``set_driving_cell`` lines, so that no arc counts the
clock port's driver. Every figure on a path through an SRAM is an estimate, because the SRAM has a typical view only.

The flow's SDC counts port budgets from the mean clock arrival at the registers, through a procedure of the sign-off
command. The hand-off SDC is written from the final layout with those delays already resolved, so it reads alone. The
register nearest the mean differs between corners, and its clock path sets the reconvergence credit on every port path,
so each corner has its own file. ``make handoff`` times the hand-off netlist and parasitics with both SDCs in every mode
and corner and fails unless every port slack agrees within 1 ps. The clock-tree stage uses the same procedure. Both
SDCs are compared in our timer, and the sign-off's own timer may pick another reference register.

Speed grades
------------

From release 1.5 the engine comes in two speed grades that share one footprint. The 136 GBd grade runs ``core_clk`` at
941 ps (release 1.4, ``build/handoff/cpr_engine_eco``). The 144 GBd grade, ``cpr_engine_1125``, runs it at 888.889 ps
and ``axi_clk`` at 1777.778 ps, and its views go to ``build/handoff/cpr_engine_1125`` under the same file names. Both
grades have the function of release 1.4 cycle for cycle, the macro name ``cpr_engine``, and a LEF with the same size,
513 pins, pin positions, pin order and obstructions (``make views-compare``, run r26). Either grade therefore takes the
same place in a column, and a chip floorplan made for one stands for the other.

The grades cannot be told apart in operation: ``ID`` reads 0x43505202 in both, and every register, LLR and latency is
the same. A chip takes one grade's hand-off folder, and its timing must be run on that grade's views and SDC. The
views of the two grades must not be mixed in one chip, because their arcs differ.

.. list-table:: What differs at the ports
   :header-rows: 1

   * - Figure
     - 136 GBd (1.4, run r22)
     - 144 GBd (1.5, run r26)
   * - ``core_clk``, ``axi_clk`` periods
     - 941, 1882 ps
     - 888.889, 1777.778 ps
   * - External delays: west in, east out, north-south, AXI
     - 376, 471, 329, 941 ps
     - 355.2, 445.0, 310.8, 888.9 ps
   * - Mean clock insertion at SS: ``core_clk``, ``axi_clk``
     - 224.7, 236.5 ps (run r19)
     - 228.6, 240.3 ps
   * - Power at TT on the locked bench's workload (run r24)
     - 72.97 mW
     - 77.59 mW
   * - Liberty arcs that differ by more than 1 ps
     - \-
     - 1981 of 2032 at SS, 1937 at TT, 1912 at FF

The 144 GBd grade is synthesized and placed anew, so the logic behind every port lies elsewhere and almost every arc
moves. The release note gives the port groups. The chip's clock tree must be balanced against the grade's own
insertion, and every port of the grade meets its scaled budget with margin. Timed with the 136 GBd budgets left as they
were, every port group of the 144 GBd grade still meets setup at SS (``make grade-ports-absolute``).

Compact outline
---------------

Release 1.6 adds ``cpr_engine_compact``, the 136 GBd engine in a smaller outline: the function of release 1.4 cycle
for cycle (``ID`` 0x43505202, latency 110), the same macro name ``cpr_engine``, clocks, modes, port budgets and pin
order, on a die of 195.912 by 130.140 um (25,496 um2, 12.0% less than 208.386 by 139.050 um). Its views go to
``build/handoff/cpr_engine_compact`` under the same file names (``make handoff``).

.. list-table:: What changes for the chip
   :header-rows: 1

   * - Figure
     - 1.3 and 1.4 outline
     - Compact outline (1.6)
   * - Die (um)
     - 208.386 by 139.050
     - 195.912 by 130.140
   * - Pins
     - 513, west 79, east 130, south 153, north 151
     - the same pins, edges, order, layers and shapes, at positions that follow the new edges
   * - North-south partners
     - at the same x
     - at the same x (151 pairs), so compact engines abut in a column as before
   * - Mean clock insertion at SS: ``core_clk``, ``axi_clk``
     - 224.7, 236.5 ps (run r19)
     - 218.6, 224.1 ps (TT 158.4, 160.6; FF 126.6, 124.3)
   * - Power at TT on the locked bench's workload
     - 72.97 mW (1.4, run r24)
     - 67.3 mW
   * - Liberty arcs that differ from 1.4's by more than 1 ps
     - \-
     - 1,995 of 2,032 at SS, 1,979 at TT, 1,942 at FF

A column takes engines of one outline: the compact engine is 12.474 um narrower and 8.910 um shorter, so its pins do
not meet those of a 1.3-outline engine. The chip tells the outlines apart by the LEF's ``SIZE`` (195.912 BY 130.140
against 208.386 BY 139.050) and by the hand-off folder it takes; the register map cannot tell them apart, since ``ID``
and every register are those of 1.4. Timing must run on the compact engine's own views and SDC, because the logic
behind every port was synthesized and placed anew (the views comparison reports the arcs' moves by port group). The
pair of two compact engines (``cpr_pair_compact``) is closed on these views like the 1.3 pair.

Release 1.7
-----------

Release 1.7 is the compact engine with a new tree, scan order and routed repair, on the 1.6 netlist. A chip floorplan
made for 1.6 stands: the LEF is 1.6's byte for byte (``make compact-views-compare``), so the outline, the 513 pins, their
positions, layers and shapes and the pin order are unchanged, and the register map is 1.4's. The GDS, netlist, SPEF,
Liberty views at SS, TT and FF and the SDC of every mode and corner are written again under
``build/handoff/cpr_engine_compact`` and replace those of 1.6.

.. list-table::
   :header-rows: 1

   * -
     - 1.6 (run r29)
     - 1.7 (run r35)
   * - Mean clock insertion at SS: ``core_clk``, ``axi_clk``
     - 218.6, 224.1 ps
     - 218.8, 224.0 ps (TT 158.6, 160.5; FF 126.8, 124.3)
   * - Insertion and skew of ``core_clk`` at SS, registers and SRAM clock pins
     - 209.3 to 243.9 ps, 34.6 ps
     - 194.0 to 246.1 ps, 52.1 ps (the eight SRAM clock pins earliest)
   * - Liberty arcs that differ from 1.6's by more than 1 ps (SS, TT, FF)
     - \-
     - 1,839, 1,763 and 1,679 of 2,032 (most 109.1 ps, at ``scan_out[6]`` setup, since the chains were ordered again)
   * - Power at TT on the locked bench's workload
     - 67.30 mW
     - 67.23 mW

The SRAM clock pins now lead the registers, by design, so the SRAM inputs keep their hold without buffers. The skew
that the specification defines counts them. A chip that balances its own tree against the engine's clock pins uses
the insertion above, which the timing views carry in their arcs.

Release 1.8
-----------

Release 1.8 is the compact engine of release 1.7 at the 144 GBd grade, ``cpr_engine_compact_1125``: ``core_clk`` at
888.889 ps and ``axi_clk`` at 1777.778 ps with the port budgets of the 1.5 grade, in the 1.7 outline with the 1.7 pins.
A 144 GBd chip that took the 1.5 grade in the 208.386 by 139.050 um outline can now take the compact footprint of the
136 GBd chip. ``make handoff`` writes its views to ``build/handoff/cpr_engine_compact_1125`` under the same file names,
and those of release 1.7 to ``build/handoff/cpr_engine_compact``.

* The LEF is 1.7's byte for byte (``make compact-views-compare``): macro ``cpr_engine``, 195.912 by 130.140 um, the 513
  pins with their edges, order, layers, shapes and positions, and the obstructions. A chip floorplan made for 1.6 or
  1.7 stands, and columns of either clock abut alike.
* The register map is 1.4's and ``ID`` reads 0x43505202, so neither the LEF nor the registers tell 1.7 from 1.8. Every
  hand-off folder carries a ``MANIFEST`` that names its level, release and commit and the SHA-256 of each view, and
  ``make handoff`` fails unless each view matches it. The chip must take the folder of its own clock and check the
  manifest's level: ``cpr_engine_compact_1125`` for 144 GBd, ``cpr_engine_compact`` for 136 GBd.
* Timing must run on the 1.8 views and SDC, never on 1.7's scaled: the 1.8 layout was placed, clocked and repaired anew
  on the same netlist, so the logic behind every port moved.

.. list-table:: What the chip sees, 1.7 against 1.8
   :header-rows: 1

   * - Figure
     - 1.7 (run r35)
     - 1.8 (run r39)
   * - ``core_clk``, ``axi_clk`` periods
     - 941, 1882 ps
     - 888.889, 1777.778 ps
   * - External delays: west in, east out, north-south, AXI
     - 376, 471, 329, 941 ps
     - 355.2, 445.0, 310.8, 888.9 ps
   * - Mean clock insertion at SS: ``core_clk``, ``axi_clk``
     - 218.8, 224.0 ps (TT 158.6, 160.5; FF 126.8, 124.3)
     - 210.5, 223.2 ps (TT 156.7, 160.0; FF 127.2, 124.0)
   * - Insertion and skew of ``core_clk`` at SS, registers and SRAM clock pins
     - 194.0 to 246.1 ps, 52.1 ps
     - 201.7 to 232.5 ps, 30.8 ps
   * - Liberty arcs that differ from 1.7's by more than 1 ps (SS, TT, FF)
     - \-
     - 1,955, 1,941 and 1,868 of 2,032 (the most, -121.9 ps, at the setup arc of ``m_axi_araddr[13]`` at SS)
   * - Power at TT on the locked bench's workload; energy per symbol
     - 67.23 mW; 17.07 pJ at 3.938 GBd
     - 72.17 mW; 17.29 pJ at 4.173 GBd
   * - Each SRAM's power; drop limit in the chip grid
     - 1.5 mW; 1.5%
     - 1.59 mW; 1.5%

The eight SRAM clock pins arrive at 206.7 to 212.7 ps at SS, inside the registers' range, where in 1.7 they led it.
The pair of two 1.8 engines, ``cpr_pair_compact_1125``, closes on these views: its north-south links keep +247.1 ps of
setup at SS and +115.4 ps of hold at FF on the views alone (run r38), and flat timing of the whole pair with its ports
reads +20.1 ps of setup at SS and +12.1 ps of hold at FF, and +19.8 ps and +12.1 ps with joint inputs (run r39). The
views of 1.7 and 1.8 must not be mixed in one chip.

Release 1.9
-----------

Release 1.9 hands both chips the compact engine with the AXI arbitration mended: ``cpr_engine_compact`` at 1062.5 MHz
for the 136 GBd chip and ``cpr_engine_compact_1125`` at 1125 MHz for the 144 GBd chip. ``make handoff`` writes their
views to ``build/handoff/cpr_engine_compact`` and ``build/handoff/cpr_engine_compact_1125``, and each ``MANIFEST``
names release 1.9. The views of releases 1.3 to 1.8 come from ``make handoff-released``, built at the release commit
of 1.8.

* Firmware sees one change. A configuration write, or ``CLEAR_STRAY``, that waits for a busy engine is no longer
  overtaken by reads that become valid after it, so a master that polls status cannot hold another master's writes
  off. A read and a write offered together go in the order in which they first became valid, the write first on a tie
  (interface specification, section "AXI4-Lite"). ``ID`` still reads 0x43505202, so only the manifest tells 1.9 from
  1.7 and 1.8.
* The LEFs equal those of 1.7 and 1.8 byte for byte (``make released-lef-check``): a chip floorplan made for either
  stands.
* Both layouts are new, so every Liberty view, the netlist, SPEF and SDC must be taken from the 1.9 folders and never
  mixed with those of 1.7 or 1.8.

.. list-table:: What the chip sees, 1.9 against the releases it replaces
   :header-rows: 1

   * - Figure
     - 1.7 (run r35)
     - 1.9 at 1062.5 MHz
     - 1.8 (run r39)
     - 1.9 at 1125 MHz
   * - Mean clock insertion at SS: ``core_clk``, ``axi_clk``
     - 218.8, 224.0 ps
     - 218.6, 222.6 ps (TT 159.3, 159.5; FF 127.1, 123.5)
     - 210.5, 223.2 ps
     - 219.9, 222.1 ps (TT 163.8, 159.4; FF 133.6, 123.7)
   * - Insertion and skew of ``core_clk`` at SS, registers and SRAM clock pins
     - 194.0 to 246.1 ps, 52.1 ps
     - 186.3 to 247.8 ps, 61.5 ps
     - 201.7 to 232.5 ps, 30.8 ps
     - 191.1 to 237.6 ps, 46.5 ps
   * - Power at TT on the locked bench's workload; energy per symbol
     - 67.23 mW; 17.07 pJ
     - 67.60 mW; 17.17 pJ at 3.938 GBd
     - 72.17 mW; 17.29 pJ
     - 72.95 mW; 17.48 pJ at 4.173 GBd
   * - Pair: links between the copies on the views, setup at SS and hold at FF
     - \-
     - +311.5, +108.3 ps
     - +247.1, +115.4 ps
     - +228.2, +118.2 ps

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
* Port budgets count from the mean clock arrival at the engine's registers (226.9 ps after the pin for ``core_clk`` and
  236.8 ps for ``axi_clk`` at SS in the sign-off of run r19). The timing views carry that insertion in their arcs.
* Each SRAM is clocked through a clock gate of its own inside the engine, and part of the pass and configuration
  registers through others. The gates are open in reset and in ``shift``, and none of them shows at the pins.

The chip's clock tree must balance its own registers against the engine's insertion. The table gives the mean arrival
from each clock pin to every register and SRAM clock pin of that clock, on the final layout of run r19. Each sink counts
midway between its early and late arrival, so the 5% OCV derate cancels. The figures come from ``make clock-check``.

.. list-table:: Mean clock insertion (ps), run r19
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 224.7
     - 167.4
     - 136.4
   * - ``axi_clk``
     - 236.5
     - 169.4
     - 131.2

Power
-----

* The engine's supply pins are its M7 straps. M8 and M9 are left to the chip grid.
* The drop limit of 2% per rail is shared: 0.5% inside the engine from its M7 pins and 1.5% in the chip grid.
* Each engine draws 72.97 mW on the sign-off workload at TT (run r19), of which the eight SRAMs take 29.11 mW (39.9%).
  Release 1.0 drew 83.3 mW (run r09).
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

``cpr_pair`` stacks two engines as in a column (run r19), built on the LEF, timing views and GDS of the engine of the
same run. Copy 1 sits directly on copy 0, and all 151 nets between the copies meet pin to pin. The die is 225.666 by
286.740 um, with 713 port buffers along its edges, one clock root with a leaf for each copy, and the chip grid on M8 and
M9 fed at bumps.

.. image:: cpr_pair_layout.png
   :width: 480
   :alt: routed cpr_pair, copy 1 abutted on copy 0

Routed ``cpr_pair`` of run r19, copy 0 to the south and copy 1 abutted on its north edge, drawn by ``make
pair-picture``.

``cpr_pair_1125`` (run r26) is the same pair built by the same flow on the 144 GBd grade's views and GDS
(``make grade-pair-gds``, drawn in ``cpr_pair_1125_layout.png`` by ``make grade-pair-picture``). Its links between the
copies keep +208.3 ps of setup at SS and +102.7 ps of hold at FF on the views, and its flat timing +21.6 ps and
+11.9 ps for the whole pair with its ports. The drop of its chip grid is 0.98% (VDD) at 154.0 mW for the two engines.

North-south links
~~~~~~~~~~~~~~~~~

Every path between the copies (timestamp, sync strobe and forwarded AXI in both directions) closes on the engine views
alone. The pair flow's final stage (``make pair-final``) times them on the views, and ``make pair-flat`` times them flat
on the engines' netlists and parasitics, one corner a session. ``make flat-timing`` gives the same flat figures at SS
and FF. The pair's tree brings the four clock pins of the two copies within 1.7 ps of each other at SS and 1.2 ps at FF
(``make pair-cts``, run r19).

.. list-table:: Worst slack between the copies (ps), run r19
   :header-rows: 1

   * - Corner
     - Setup, views
     - Hold, views
     - Setup, flat
     - Hold, flat
   * - SS
     - 295.6
     - 251.2
     - 296.1
     - 251.2
   * - TT
     - 505.4
     - 164.8
     - 505.8
     - 165.0
   * - FF
     - 623.7
     - 115.4
     - 623.9
     - 115.4

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` compares the slack of every port arc of the engine (2032 at each corner) on its timing view and on
its flat netlist with parasitics. Port delays count from the clock pins on both sides, because the view has no
registers to take a mean over. The limit is 10 ps at each corner.

.. list-table:: Views against flat timing, run r19
   :header-rows: 1

   * - Corner
     - Worst difference (ps)
     - Port arc
   * - SS
     - 5.8
     - ``m_axi_rvalid`` hold
   * - TT
     - 3.7
     - ``m_axi_rvalid`` hold
   * - FF
     - 2.5
     - ``m_axi_rvalid`` hold

Flat timing of the pair
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times the whole pair with its ports, each copy read as its netlist with its own parasitics, so the
port budgets count from the engines' port registers. It runs one session for each mode, from the pair's functional and
shift SDC, each at SS, TT and FF. The pair's sign-off counts the budgets from the ideal clock at the pair's pins, since
the engines' registers sit inside hardened blocks, and leaves those rows open. Flat timing stands in for them; before
release 1.9 it timed functional mode at SS and FF only. The worst setup endpoint lies in a second-pass demapper of copy 1 and the worst hold endpoint on a scan
connection in the fitter of copy 0, neither on a link or a port.

The layout's repair stages keep 60 ps of setup on every input port for the pair's port buffers and the skew between
its copies, because the first 1.3 layout kept 30.9 ps on ``sym_valid`` inside the engine and missed flat timing of the
pair by 19.1 ps (run r18). The margin is our own figure.

.. list-table:: Flat timing of the whole pair, run r19
   :header-rows: 1

   * - Check
     - Corner
     - Worst slack (ps)
   * - setup
     - SS
     - 12.0
   * - hold
     - FF
     - 11.2

IR drop at the bumps
~~~~~~~~~~~~~~~~~~~~

``make ir-split`` adds the engine's worst static drop from its M7 pins to the chip grid's worst drop from the bumps at
the pair, both from the sign-offs of run r19, with each engine at its typical power on the sign-off workload.

.. list-table:: Static IR drop (% of the supply)
   :header-rows: 1

   * - Rail
     - Engine (limit 0.5)
     - Chip grid at the pair (limit 1.5)
     - Sum (limit 2)
   * - VDD
     - 0.299
     - 0.931
     - 1.230
   * - VSS
     - 0.357
     - 0.780
     - 1.137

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
  other end (``make hold-paths``, run r19: inputs +33.6 ps, outputs +36.4 ps). More skew than that must be repaired at
  the chip. The 20 ps is our own figure, equal to the limit between the two clock pins, and buffers pad the input ports
  for it. Hold inside the engine is thinner: +10.7 ps at FF at sign-off in 1.3 and 1.4, on scan connections that share
  a leaf of the engine's tree.
* The engine's views and the sign-off time every input of a gate one by one. The layout tool's timer, at its default,
  slows a gate whose inputs it takes to switch together: every gate with two inputs on one net (13,827 in the compact
  engine, most of them AO32x1 from synthesis), with which the engine was closed in the flow, and some gates whose
  distinct inputs carry nearly one signal, which it picks by the engine's instance path (run r33). A chip timed in that
  tool at its default therefore reads a different figure for each copy of the engine. On release 1.6 the same netlist
  and parasitics read between -14.5 and +17.5 ps of setup at SS over 16 instance names. Release 1.7 repairs every gate
  of the second kind found from the logic (``joint_input_derate``), and every name tried reads at least +13.3 ps.
  A miss on such a gate, whose inputs are separate nets that can arrive hundreds of picoseconds apart, is not a
  physical fault. Timers without the adjustment read the one-by-one figures. Hold and the FF corner are not affected.
  Read the same way, the 1.4 pair reads +12.0 ps and the 144 GBd grade's pair -7.3 ps at SS; neither was changed.
* The top engine of every column has its north master inputs tied off, and ``axi_rst_n`` is one net for a column and
  its host, as the column rules give. Both are chip nets outside the engine. The pair's testbench applies the tie-off.
* The west and east ports are timed against their budgets only, because the pair has no equalizer or FEC beside it.
  The launching and capturing registers of those columns must be clocked against the engine's insertion above.
* The whole chip grid, with its own bumps and 64 engines, stays within the 1.5% left to it. The pair holds only two
  engines, each with its own bumps.
* A chip sign-off that counts port budgets from a mean register arrival can leave the engines' registers out, as the
  pair's sign-off did. Such budgets must then be timed flat, as ``make flat-timing`` does for the pair.
