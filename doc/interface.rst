Kleve-CPR interface
===================

This is what is seen at the ports and registers of ``cpr_engine``, with enough detail to verify the engine from it.
Cycle numbers count ``core_clk`` cycles. "The pins in cycle t" means the values that the edge ending cycle t samples,
or that the edge starting cycle t launches.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - AXI clock, 1882 ps, rising edges on every other ``core_clk`` edge
   * - ``core_rst_n``
     - in
     - 1
     - core
     - west
     - core domain reset, active low, synchronous
   * - ``axi_rst_n``
     - in
     - 1
     - axi
     - west
     - AXI domain reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - east
     - scan chain outputs, each driven by a flop
   * - ``sym_valid``
     - in
     - 1
     - core
     - west
     - word valid
   * - ``sym_start``
     - in
     - 1
     - core
     - west
     - word 0 of a block
   * - ``sym_data``
     - in
     - 64
     - core
     - west
     - four symbols, lane l in bits 16l+15 to 16l (I in the low byte, Q in the high byte, signed)
   * - ``llr_valid``
     - out
     - 1
     - core
     - east
     - LLR word valid
   * - ``llr_start``
     - out
     - 1
     - core
     - east
     - LLRs of word 0 of a block
   * - ``llr_data``
     - out
     - 120
     - core
     - east
     - 24 LLRs, 5-bit signed: LLR j of lane l in bits 30l+5j+4 to 30l+5j
   * - ``ts_in_time``, ``ts_in_sync``
     - in
     - 32, 1
     - core
     - south
     - block timestamp and sync strobe from the engine below
   * - ``ts_out_time``, ``ts_out_sync``
     - out
     - 32, 1
     - core
     - north
     - the same, registered once, to the engine above
   * - ``s_axi_*``
     - 
     - 
     - axi
     - south
     - AXI4-Lite slave, 18-bit address, 32-bit data, no PROT signals
   * - ``m_axi_*``
     - 
     - 
     - axi
     - north
     - AXI4-Lite master toward the engine above, the mirror of ``s_axi_*``

Inside a lane's 30 bits, LLRs 0 to 2 belong to the I dimension and 3 to 5 to the Q dimension, each in the order of the
Gray label bits b0, b1, b2 of the 8-PAM (label i xor (i >> 1) on level 2i - 7). A positive LLR favours a 0 bit.

Every north pin lies at the same x offset, width and layer as its south partner (``m_axi_awaddr[3]`` over
``s_axi_awaddr[3]``, ``ts_out_time[7]`` over ``ts_in_time[7]``), so engines stack into a column.

Symbol stream
-------------

A word on the pins with ``sym_valid`` high is taken into the input port register when the core domain runs (see Resets).
A word with ``sym_start`` high is word 0 of a block, and words 1 to 31 must follow in consecutive cycles with
``sym_valid`` high and ``sym_start`` low. ``sym_start`` is ignored in a cycle with ``sym_valid`` low. There is no
backpressure.

* The LLRs of a word taken from the pins in cycle t appear on ``llr_*`` in cycle t + 111 (110 cycles from the input port
  register to the output port register), the same for every word.
* ``llr_start`` is high with the LLRs of word 0. ``llr_start`` and ``llr_data`` are 0 whenever ``llr_valid`` is low.
* If ``sym_valid`` is low, or ``sym_start`` is high, where word k (1 to 31) of a block is expected, the block is aborted.
  None of its LLRs appear, and ``ABORTS`` counts one at the edge that ends the aborted block's cycle k. A word with
  ``sym_start`` high that aborts a block starts the next one.
* A valid word with no block in progress and no ``sym_start`` is dropped without a count.
* ``BLOCKS`` counts one for each completed block at the edge that ends the block's cycle 141, when its last LLR word
  leaves the output port register.

Timestamp
---------

``ts_out_time`` and ``ts_out_sync`` are ``ts_in_time`` and ``ts_in_sync`` delayed by one ``core_clk`` cycle, in every
cycle and in every reset state, so a column keeps its timing while one engine is held in reset. They are unknown until
the first clock edge.

In a cycle in which the registered ``ts_out_sync`` is high and the core domain runs, ``SNAP_TIME`` takes the registered
``ts_out_time`` and ``SNAP_BLOCKS`` takes ``BLOCKS``. A strobe while the core domain is in reset is ignored. To read a
consistent pair, read ``SNAP_TIME`` again after ``SNAP_BLOCKS``, and read both again if it changed.

AXI4-Lite
---------

Address bits 17 to 12 hold a hop count and bits 11 to 0 the register offset (word aligned, bits 1 and 0 ignored).

* A write is accepted only with ``awvalid`` and ``wvalid`` both high, and ``awready`` and ``wready`` are asserted
  together for one cycle.
* One transaction is in flight per engine. From an accept until its response handshake completes, no other request is
  accepted, and a request is seen only from the cycle after that handshake.
* The engine sees a request in one cycle and asserts its ready in the next, because the AXI budgets leave no time for a
  path from a valid input to a ready output.
* When a read and a write are both offered, the one that first became valid earlier goes first, and the write when both
  did in the same cycle. A write first becomes valid in the first cycle in which ``awvalid`` and ``wvalid`` are both
  high, and a request offered before the AXI domain runs first becomes valid in the first cycle in which it runs (see
  Resets). So neither kind is overtaken by later requests of the other.
* Hop 0 is served by the engine. The response valid rises in the cycle after the accept.
* Hop h above 0 is forwarded on ``m_axi_*`` with hop h - 1 and address bits 11 to 0 unchanged. The request appears on
  ``m_axi_*`` in the cycle after the accept, and the response (data and ``resp`` unchanged) appears on ``s_axi_*`` in
  the cycle after the handshake on ``m_axi_*``.
* ``m_axi_awaddr``, ``m_axi_wdata``, ``m_axi_wstrb`` and ``m_axi_araddr`` hold the last forwarded request (0 after an AXI
  reset). ``m_axi_bready`` is high from the cycle after the last of the forwarded write's address and data handshakes,
  and ``m_axi_rready`` from the cycle after the read's address handshake, each until its response handshake and low
  otherwise.
* ``s_axi_bresp`` is 0 while ``s_axi_bvalid`` is low. ``s_axi_rresp`` and ``s_axi_rdata`` are 0 while ``s_axi_rvalid`` is
  low.

Responses are OKAY (0), SLVERR (2) and DECERR (3). The top engine of a column has its north master inputs tied as in the
integration notes, so that a hop count past the top of the column ends with DECERR.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - RO
     - AXI
     - 0x43505201
   * - 0x004
     - ``CTRL``
     - WO
     - AXI
     - bit 0 ``COMMIT``: writing 1 with ``wstrb[0]`` set copies the staging set into the active set. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - AXI
     - bit 0 stage 2 of the core reset pipeline, bit 1 AXI domain runs (1 when readable)
   * - 0x010
     - ``DEMAP``
     - RW
     - AXI
     - staging: bits 7 to 0 ``scale`` (16), bits 11 to 8 ``llr_shift`` (6), bits 20 to 16 ``rel_shift`` (6)
   * - 0x014
     - ``PRIOR``
     - RW
     - AXI
     - staging: ``prior1``, ``prior3``, ``prior5``, ``prior7`` in bytes 0 to 3, each an unsigned level cost (all 0)
   * - 0x018
     - ``PILOT``
     - RW
     - AXI
     - staging: bits 5 to 0 ``pilot_weight`` (16), bits 15 to 8 ``pilot_pattern`` (0), bit 16 ``fit_phase_en`` (1),
       bit 17 ``fit_gain_en`` (1)
   * - 0x020
     - ``DEMAP_ACT``
     - RO
     - AXI
     - active set, layout of ``DEMAP``
   * - 0x024
     - ``PRIOR_ACT``
     - RO
     - AXI
     - active set, layout of ``PRIOR``
   * - 0x028
     - ``PILOT_ACT``
     - RO
     - AXI
     - active set, layout of ``PILOT``
   * - 0x040
     - ``BLOCKS``
     - RO
     - core
     - completed blocks, wraps at 2\ :sup:`32`
   * - 0x044
     - ``ABORTS``
     - RO
     - core
     - aborted blocks
   * - 0x048
     - ``SNAP_TIME``
     - RO
     - core
     - ``ts_in_time`` that arrived with the latest sync strobe
   * - 0x04C
     - ``SNAP_BLOCKS``
     - RO
     - core
     - ``BLOCKS`` at that strobe
   * - 0x050
     - ``LINE``
     - RO
     - core
     - refined line of the latest block: bits 9 to 0 ``theta0`` bits 19 to 10 (2\ :sup:`-10` turn), bits 31 to 10
       ``slope`` (2\ :sup:`-20` turn per symbol) sign-extended from 18 bits (0)

Reset values are in brackets. Unused bits read 0, and ``wstrb`` selects the bytes written in RW registers.

* A write to a RO register, and any access to an unmapped offset, answers SLVERR (a read with ``rdata`` 0) and changes
  nothing.
* When the core domain does not run in the core cycle that ends at the accept edge, a read of a core-domain register
  answers SLVERR, with ``rdata`` 0.
* A write and a read of one register offered in the same cycle: the write is served first and the read returns the new
  value.
* A counter read at the AXI edge at which it increments returns the old value, and so does a ``LINE`` read at the AXI
  edge at which ``LINE`` changes.
* A block captures the active set as registered before the edge that ends its cycle 0. A ``COMMIT`` that completes at
  that same edge is seen first by the next block.
* A block keeps its capture for both passes, whatever is committed later.

``LINE`` holds the refined line with which the second pass of the latest block derotates. It changes at the edge that
ends the block's cycle 95, at which the fitter registers that line, so it shows the new line from cycle 96 on. Both
fields come from that one edge, so a single read is always consistent. A block aborted before its fit leaves ``LINE``
as it was, since a written block always goes on to its fit and second pass. With ``fit_phase_en`` low the refined line
is the pilot line, and ``LINE`` shows the pilot line. ``LINE`` reads 0 after a core reset until the first refined line
is registered.

Resets
------

Each domain has a two-flop reset pipeline on its own clock. Stage 1 samples the pin and stage 2 samples stage 1. The
domain's logic is reset by stage 2. The domain runs when both stages are high. If the pin is low in cycle r and high from
cycle r + 1, the domain runs from cycle r + 3. A word on the ``sym_*`` pins in cycle r + 2 is dropped and one in cycle r + 3
is taken. An AXI request offered in AXI cycle r + 2 is not seen, one offered in r + 3 is seen, and its ready is asserted in
r + 4. A one-cycle pulse on the pin holds the domain out of service for two of its cycles.

Core domain alone (``core_rst_n``):

* Words on the pins in a cycle in which the domain does not run are dropped.
* Every block whose word 0 was on the pins in cycle r or earlier is forgotten. LLR words due in cycle r + 2 or later do
  not appear, and a block in its write slot is dropped without an abort count. ``llr_valid`` is low while stage 2 is
  low.
* Bank rotation restarts, and ``BLOCKS``, ``ABORTS``, ``SNAP_TIME``, ``SNAP_BLOCKS`` and ``LINE`` return to 0.
* The configuration stays readable and writable. Core-domain registers answer SLVERR.
* The timestamp pass-through goes on.

AXI domain alone (``axi_rst_n``):

* No port accepts a request, and no request or response valid is high, while either stage is low. A response pending
  at the reset is never presented.
* The staging and active sets return to their reset values. A block whose cycle 0 falls while the active set holds the
  reset values captures them. A block already started keeps its capture.
* ``axi_rst_n`` is one net for every engine of a column and for the host's master, because AXI4-Lite has no IDs and a
  link's two ends must share a reset.
* The core domain goes on with its blocks.

Integration
-----------

* The top engine of a column ties its north master inputs: ``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``,
  ``m_axi_bvalid`` and ``m_axi_rvalid`` to 1, ``m_axi_bresp`` and ``m_axi_rresp`` to 3 (DECERR), ``m_axi_rdata`` to 0.
* ``core_clk`` and ``axi_clk`` must reach the engine's pins within 20 ps of each other. This is a mandatory check of the
  chip's clock tree, because the engine's Liberty views describe port timing only and cannot show paths between the two
  clocks inside the engine.
* In ``shift`` both clock pins carry the scan clock and ``scan_en`` is high.

Release 1.4
-----------

Release 1.4 adds the ``STRAY`` status flag and revision 2 of the register map, as a metal-only change of the 1.3
layout. Ports, the LLR output and every register not listed here are as in release 1.3, which the sections above
describe.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Release 1.3
     - Release 1.4
   * - 0x000
     - ``ID``
     - RO
     - 0x43505201
     - 0x43505202
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``COMMIT``. Reads 0.
     - bit 0 ``COMMIT``, bit 1 ``CLEAR_STRAY``: writing 1 with ``wstrb[0]`` set clears ``STRAY``. Both bits act in one
       write, each on its own. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 core domain reset stage 2, bit 1 AXI domain runs (1 when readable)
     - bits 0 and 1 as in 1.3, bit 2 ``STRAY`` (core domain, 0): a stray word was dropped since the last clear or core
       reset

Stray words
~~~~~~~~~~~

A stray word is a word on the ``sym_*`` pins with ``sym_valid`` high and ``sym_start`` low, taken while the core
domain runs, for which no block is in progress. This is the case after word 31 of a block, after an abort, and when
no block has started since the core reset. The words of a block that follow a cycle with ``sym_valid`` low are
therefore strays. Stray words are dropped without a count, as in 1.3. A word dropped because the core domain does not
run is not a stray, and a word with ``sym_start`` high never is.

A stray word on the pins in cycle t is in the input port register in cycle t + 1 and sets ``STRAY`` at the edge that
ends that cycle, so the flag reads 1 from cycle t + 2 on. It holds until a clear or a core reset.

Clearing the flag
~~~~~~~~~~~~~~~~~

Let a ``CTRL`` write with bit 1 and ``wstrb[0]`` set be accepted at AXI edge E, and let core cycle c start at E. The
clear acts at the edge that ends cycle c, in the middle of the first AXI cycle of the response. It acts at that edge
only, however long the response waits for ``bready``. A stray word in the port register in cycle c sets the flag at
that same edge, and the set wins, so no stray word is lost.

=============================== ======================== ============================
Stray word on the pins in cycle In the port register     ``STRAY`` after the clear
=============================== ======================== ============================
c - 2 or earlier                c - 1 or earlier         0
c - 1                           c                        1
c or later                      c + 1 or later           1, set after the clear
=============================== ======================== ============================

The response is OKAY, as for any ``CTRL`` write. A ``CTRL`` write forwarded to an engine above clears only that
engine's flag.

Reading the flag
~~~~~~~~~~~~~~~~

A ``STATUS`` read takes ``STRAY`` as registered before the AXI edge that ends the read's grant cycle. A read at the
AXI edge at which the flag changes returns the old value, as for the counters. The flag changes at an AXI edge when
its stray word was on the pins in a cycle that starts at an AXI edge.

Resets
~~~~~~

* A core reset clears ``STRAY`` at the first edge with reset stage 2 low. ``STRAY`` reads 0 whenever the core domain
  does not run (stage 1 or stage 2 low), which includes the cycle before that edge.
* A ``CLEAR_STRAY`` write while the core domain is in reset answers OKAY and leaves the flag at 0.
* An AXI reset alone leaves the flag as it is. A clear accepted before the AXI reset has acted one core cycle after
  its accept, although its response is never presented.

Release 1.5
-----------

Release 1.5 is the 144 GBd speed grade, with ``core_clk`` at 888.889 ps and ``axi_clk`` at 1777.778 ps from the same
source. Its ports, pin order, registers, register map revision 2 (``ID`` 0x43505202), ``STRAY`` behaviour, latency
and every cycle relation above are those of release 1.4, so nothing in this document depends on the grade. Software
cannot tell the grades apart. The port budgets of the grade are in the specification, section "Speed grade at 144
GBd".

Release 1.6
-----------

Release 1.6 is the 136 GBd engine in a smaller outline, ``cpr_engine_compact``. Its ports, port budgets, pin order,
registers, register map revision 2 (``ID`` 0x43505202), ``STRAY`` behaviour, latency and every cycle relation above are
those of release 1.4, so nothing in this document depends on the outline, and software cannot tell it from 1.4. Only
the pin positions follow the new edges; the integration notes give them.

Release 1.7
-----------

Release 1.7 is the compact engine of release 1.6 with a new clock tree, scan order and routing. Its ports, pins and
their positions, port budgets, registers, register map revision 2, latency and every cycle relation are those of
release 1.6, so nothing in this document changes.
