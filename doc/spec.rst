Kleve-CPR specification
=======================

Kleve-CPR is the pilot-aided carrier phase and gain tracker of a 1.2T coherent DSP. One engine, ``cpr_engine``, takes
one polarization's stream of 128-symbol PS-64QAM blocks at four symbols per cycle, estimates a phase and gain line for
each block in two passes, and sends six 5-bit LLRs per symbol to the FEC. The chip arrays 64 engines in abutted columns.
The engine is hardened as an ASAP7 macro at 1062.5 MHz, and ``cpr_pair`` (two engines abutted north to south, with no
logic of its own but port buffers) proves the abutment.

The ports, registers and the outcome of every request are given in the interface specification. This document gives
the function, the arithmetic, the schedule, the clocks, the floorplan and the budgets.

Function
--------

A pilot unit fits an initial phase and gain line to the four QPSK pilots of a block. The first pass reads the block
back from its bank, derotates it with that line, demaps it against the shaped constellation with programmable priors,
and weights each symbol's phase and gain error by its max-log reliability. A weighted least-squares fitter merges these
errors with the pilots into a refined line. The second pass reads the block again, derotates it with the refined line
and sends the LLRs.

* Symbol n of a block (0 to 127) sits in word n/4, lane n mod 4.
* Pilots are lane 0 of words 0, 8, 16 and 24 (symbols 0, 32, 64, 96).
* Phases are fractions of a turn. The rotator takes 10 bits. Pilot angles and errors use 2\ :sup:`-16` turn, lines
  2\ :sup:`-20` turn.
* Samples are 8-bit signed I and Q. PAM level k (odd, -7 to 7) sits at 16k, in the input and after derotation.

Arithmetic
----------

The reference model (``model/cpr_model.py``) implements this section exactly, and the LLRs are bit-exact against it.
``rnd(v, s)`` is v / 2\ :sup:`s` rounded to nearest with ties away from zero. ``satN`` clamps to the N-bit two's
complement range. A right shift of a signed value floors.

Pilot unit
~~~~~~~~~~

Pilot p carries the QPSK point of quadrant q = ``pilot_pattern[2p+1:2p]`` at level 5: (+5, +5), (-5, +5), (-5, -5),
(+5, -5) for q = 0 to 3.

#. The modulation is removed by a rotation of -90q degrees: (xI, xQ), (xQ, -xI), (-xI, -xQ), (-xQ, xI) for q = 0 to 3,
   giving a 9-bit vector v.
#. A vectoring CORDIC measures v. If vI < 0 it starts from (-vI, -vQ) with z = 32768, else from (vI, vQ) with z = 0.
   Both components are shifted left by 6. Iterations i = 0 to 11 add ``Y >> i`` to X and subtract ``X >> i`` from Y when
   Y >= 0 (z += A[i]), and do the opposite when Y < 0 (z -= A[i]), with A = 8192, 4836, 2555, 1297, 651, 326, 163,
   81, 41, 20, 10, 5. The angle is phi = (z - 8192) mod 65536 and the magnitude is mag = X.
#. The gain of the pilot (Q2.8) is 1023 when mag < 1024. Otherwise, with e = floor(log2(mag)) and m = mag >> (e - 5),
   it is min(1023, RT[m - 32] >> (e - 10)), where RT[j] = round(3052497 / (32 (32 + j))). The constant is
   256 x 80 sqrt(2) x 64 x K, with K the CORDIC gain of 12 iterations.
#. Angles are unwrapped: u0 = phi0, and u\ :sub:`p` = u\ :sub:`p-1` + d, where d is phi\ :sub:`p` - u\ :sub:`p-1`
   taken modulo 65536 as a signed 16-bit number.
#. Phase line: X = -3u0 - u1 + u2 + 3u3, slope s = sat18(rnd(3277 X, 16)) in 2\ :sup:`-20` turn per symbol, and
   intercept theta0 = (4 (u0 + u1 + u2 + u3) - 48 s) mod 2\ :sup:`20`.
#. Gain line: Xg = -3c0 - c1 + c2 + 3c3, slope Gs = sat16(rnd(52429 Xg, 16)) in 2\ :sup:`-16` per symbol, and intercept
   G0 = 64 (c0 + c1 + c2 + c3) - 48 Gs, clamped to 0 to 262143 (Q2.16).

The constants 3277 and 52429 are 1/20 and 0.8 in 16-bit fixed point. For four pilots 32 symbols apart the least-squares
slope is (-3u0 - u1 + u2 + 3u3) / 320, and the intercept follows from the mean at symbol 48.

Line generator
~~~~~~~~~~~~~~

For symbol n the phase is theta(n) = (theta0 + n s) mod 2\ :sup:`20`, and the rotator gets
((theta(n) + 512) >> 10) mod 1024. The gain is G(n) = G0 + n Gs, and the rotator gets rnd(G(n), 8) clamped to 0 to 1023
(256 is unity).

Rotator
~~~~~~~

S[k] = round(511 sin(2 pi k / 1024)) for k = 0 to 256 (a quarter-wave table). With quadrant q = phase[9:8] and
k = phase[7:0], (sin, cos) is (S[k], S[256-k]), (S[256-k], -S[k]), (-S[k], -S[256-k]) or (-S[256-k], S[k]) for q = 0
to 3. Then pI = xI cos + xQ sin, pQ = xQ cos - xI sin, and y = sat9(rnd(p x gain, 17)) in each dimension.

Demapper
~~~~~~~~

Each dimension is an 8-PAM with Gray labels g\ :sub:`i` = i xor (i >> 1) on level L = 2i - 7. With noise scale ns and
level costs pr[1], pr[3], pr[5], pr[7] (the priors), t = ns y, C\ :sub:`k` = 8 ns k\ :sup:`2` + 64 pr[k] and the metric
of level L is m = C\ :sub:`|L|` - L t. This is the squared distance scaled by ns/32, less the term common to all
levels, plus the prior's cost.

* Raw LLR of bit j (0 to 2): the smallest metric with bit j of the label at 1, less the smallest with it at 0.
  A positive LLR favours 0.
* Output LLR: sat(rnd(raw, ``llr_shift``), -15, 15).
* Decision: the level of smallest metric, the lowest index on a tie.
* Margin: the smallest magnitude of the raw LLRs of the dimension. The symbol's reliability is the smaller margin of I and Q, and its
  weight is min(15, reliability >> ``rel_shift``).

Error unit
~~~~~~~~~~

At a pilot position the decision is the pilot's point and the weight is ``pilot_weight``. With decision (kI, kQ),
q = kI\ :sup:`2` + kQ\ :sup:`2`, cross = yQ kI - yI kQ and dot = yI kI + yQ kQ:

* phase error e\ :sub:`p` = sat12(rnd(cross RP[q], 4)) in 2\ :sup:`-16` turn, RP[q] = round(2\ :sup:`20` / (32 pi q)),
* gain error e\ :sub:`g` = sat12(rnd(dot RG[q], 8) - 4096) in 2\ :sup:`-12`, RG[q] = round(2\ :sup:`16` / q).

The saturation at 12 bits (about 11 degrees, or a gain error of one half) limits the pull of a wrong decision.

Accumulator and fitter
~~~~~~~~~~~~~~~~~~~~~~

Over the 128 symbols of a block the accumulator forms S\ :sub:`w` = sum w, S\ :sub:`wn` = sum wn,
S\ :sub:`wnn` = sum wn\ :sup:`2`, P0 = sum w e\ :sub:`p`, P1 = sum wn e\ :sub:`p`, G0s = sum w e\ :sub:`g` and
G1s = sum wn e\ :sub:`g`. The fitter solves the weighted normal equations by Cramer's rule:

* D = S\ :sub:`w` S\ :sub:`wnn` - S\ :sub:`wn`\ :sup:`2`, which is below 2\ :sup:`40`.
* Na = S\ :sub:`wnn` P0 - S\ :sub:`wn` P1, Nb = S\ :sub:`w` P1 - S\ :sub:`wn` P0, and Nag, Nbg alike from G0s and G1s.
* When D is 0 there is no correction. Otherwise lz is the count of leading zeros of D in 40 bits,
  d16 = (D << lz) >> 24, and R = floor(2\ :sup:`31` / d16), a truncating divide.
* a = sat20(rnd(Na R, 51 - lz)), b = sat18(rnd(Nb R, 51 - lz)), ag = sat21(rnd(Nag R, 47 - lz)),
  bg = sat18(rnd(Nbg R, 47 - lz)), all in 2\ :sup:`-20` units.

With ``fit_phase_en`` the refined phase line is theta0 + a (mod 2\ :sup:`20`) and sat18(s + b). With ``fit_gain_en`` the
refined gain line is G0 - rnd(G0 ag, 20) (clamped to 0 to 262143) and sat16(Gs - rnd(G0 bg, 20)), because a measured gain
error of epsilon calls for a gain of c (1 - epsilon). Without the enables the initial line is kept.

Schedule
--------

Cycle 0 is the cycle in which word 0 of a block is in the input port register. A block is 32 words, so blocks can
arrive every 32 cycles.

.. list-table::
   :header-rows: 1

   * - Cycles
     - The block's bank
     - Shared hardware
   * - 0 to 31
     - words in the input port register
     - pilot unit takes words 0, 8, 16 and 24
   * - 1 to 32
     - written, one word a cycle
     - initial line and configuration into the first-pass slot registers at the end of cycle 32
   * - 33 to 64
     - first-pass reads
     - first pass derotates, demaps and weights
   * - 65 to 96
     - idle
     - first pass drains, accumulators close, fitter solves, refined line written (and shown in ``LINE``) at the end
       of cycle 95
   * - 97 to 128
     - second-pass reads
     - second pass derotates and demaps
   * - 110 to 141
     - 
     - LLRs of words 0 to 31 in the output port register

Four banks rotate through these slots, one block in each slot when blocks arrive back to back. The single-port banks fix
the slot edges, and the latency is the same for every symbol: 110 cycles from the input port register to the output port
register, against the limit of 128.

Fit slot
~~~~~~~~

Word 31 is in the first-pass read register in cycle 66. The derotation, demapping, error and accumulation of that word,
then the whole fit, must end by cycle 96, which leaves 30 cycles for the first-pass depth P1 (from the read register to
the closed sums) and the fit depth F together. The pipeline uses all of them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Depth (cycles)
     - Word 31 leaves in cycle
   * - rotator
     - 5
     - 71
   * - demapper
     - 4
     - 75
   * - error unit
     - 3
     - 78
   * - accumulator, sums closed
     - 4
     - 82
   * - fitter, refined line valid
     - 14
     - 96

So P1 = 16 and F = 14. The fitter registers the refined line at the edge that ends cycle 95, which is also the edge at
which ``LINE`` changes, and the second pass's slot register takes it at the edge that ends cycle 96, with no cycle to
spare. The fit has a fixed depth, so its worst case is its only case. The limits run of the bench fits blocks whose
weights are all at full scale and checks their LLRs.

Pilot line
~~~~~~~~~~

Pilot 3 is in the port register in cycle 24 and the initial line is needed at the end of cycle 32. The pilot unit runs the
CORDIC of earlier pilots while later ones arrive, so only pilot 3's angle, magnitude, reciprocal and the closed-form sums
fall in those eight cycles.

Gaps and aborts
~~~~~~~~~~~~~~~

Blocks may arrive with gaps. A block is aborted when ``sym_valid`` falls or ``sym_start`` rises before its word 31. An
aborted block frees its bank, the next block takes that same bank, and the abort is counted. A pass's clock gate is open
while its slot is active or any stage holds a valid word, so a lone block drains through both passes.

A valid word with ``sym_start`` low that arrives with no block in progress is a stray word. This is the case after word
31 of a block, for the remaining words of an aborted block, and before the first block after a core reset. Release 1.3
drops stray words without a count. Release 1.4 drops them too, and each one sets the ``STRAY`` flag (see Stray flag).
A word dropped because the core domain does not run is not a stray.

Configuration
~~~~~~~~~~~~~

Software writes the staging registers and then sets the commit bit, which copies the whole staging set into the active
set at once. A block captures the active set in its cycle 0, the pilot unit works from that capture, and the capture
moves into the first-pass slot register at the end of cycle 32. Blocks start at least 32 cycles apart, so the lines and
the configuration follow the block through three slot registers (loaded at cycles 32 and 64, with the refined line, and
at cycle 96) instead of a copy for each bank. Each pass loads the configuration together with word 0, and every stage
uses the configuration of the word it holds, so both passes of a block use the same priors even when the next block's
words follow directly.

Memories
--------

Bank b is the macro pair A\ :sub:`b` (lanes 0 and 1) and B\ :sub:`b` (lanes 2 and 3), each a ``fakeram_32x46`` behind
``cpr_sram_32x46``. Word w of a bank holds word w of its block, one symbol in 16 bits ({Q, I}), with bits 45 to 32 written
as zero and never read. Chip enable is low in every cycle without an access and while ``scan_en`` is high. The simulation
model is the project's own (``sim/fakeram_32x46.v``), because the kit's model ORs a write into the old word.

The macro Liberty is a typical view only, so it takes a 10% derate, and every figure on an SRAM path is an estimate.
Its pins are all on its west edge on M4, and its inputs need 50 ps of hold.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``cpr_frame``
     - input port registers, block framing, abort, write packing, pilot tap, and in release 1.4 the ``STRAY`` flag
   * - ``cpr_pilot``
     - pilot demodulation, CORDIC angle and magnitude, unwrap, closed-form initial line
   * - ``cpr_sched``
     - bank rotation, slot timers, addresses, slot registers for lines and configuration
   * - ``cpr_sram_32x46``
     - wrapper of one ``fakeram_32x46`` (8 instances)
   * - ``cpr_bank_read``
     - read muxes and read registers for both passes
   * - ``cpr_line``
     - phase and gain of each lane for each cycle (one per pass)
   * - ``cpr_rotate``
     - quarter-wave sine table, complex multiply, gain scaling (8 instances)
   * - ``cpr_demap``
     - max-log 8-PAM metrics with priors, decisions, reliability, LLRs (8 instances)
   * - ``cpr_error``
     - phase and gain error against the decision, weighted by reliability (4 instances)
   * - ``cpr_accum``
     - weighted sums of the block, pilots merged with their own weight
   * - ``cpr_fit``
     - normal equations, ``cpr_lzd`` normalization, truncating divide, refined line and the flag that one is loaded
   * - ``cpr_llr_out``
     - LLR output port registers
   * - ``cpr_axi``
     - AXI4-Lite slave, forwarding master, staging and active register sets, status and ``LINE``
   * - ``cpr_ts``
     - timestamp pass-through register, snapshot of status counters and timestamp
   * - ``cpr_reset``, ``cpr_clock_gate``
     - reset pipeline of each domain, clock gate wrapper

Line register
-------------

The read-only ``LINE`` register lets firmware follow each engine's carrier. It reads the fitter's own output registers,
``line_theta0`` bits 19 to 10 and all 18 bits of ``line_slope``, which take the refined line at the edge that ends
cycle 95 and hold it until the next block's fit, so the line needs no copy. ``line_loaded`` in ``cpr_fit`` is cleared
by the core reset and set at that same edge, and ``LINE`` reads 0 while it is low. It is clocked by ``u_gate_fit``,
which is open at that edge and in reset, so it needs no gate window of its own. The AXI read multiplexer takes the 28
bits and ``line_loaded`` over core-to-AXI paths of one ``core_clk`` period, as it takes the counters, and the sign
extension of ``slope`` is wiring.

Stray flag
----------

Release 1.4 shows upstream framing faults to software. Its register map is revision 2, which differs from that of
release 1.3 in three places and leaves every other register, the ports and the LLR output as they were.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.3
     - Release 1.4
   * - ``ID`` (0x000)
     - 0x43505201
     - 0x43505202
   * - ``CTRL`` (0x004) bit 1
     - no function
     - ``CLEAR_STRAY``: writing 1 with ``wstrb[0]`` clears ``STRAY``, independently of ``COMMIT`` in the same write
   * - ``STATUS`` (0x008) bit 2
     - reads 0
     - ``STRAY``: set by every stray word, held until a clear or a core reset, and read as 0 while the core domain
       does not run

The flag is a register of ``cpr_frame`` on ``core_clk``, reset by stage 2 of the core reset pipeline. A word in the
input port register sets it when it is valid, has no start and finds no block in progress. ``cpr_axi`` raises the clear
request from its held request registers while the response to a local ``CTRL`` write with bit 1 and ``wstrb[0]`` is
pending. Because ``axi_clk`` runs at half the rate of ``core_clk``, that request is high over at least two core edges,
so a second register (``clear_taken``) holds the request of the previous core edge, and the clear acts at the first
edge alone. A stray word in the port register at that edge sets the flag again, so no stray word is lost. The flag
reaches the AXI read multiplexer over a core-to-AXI path of one ``core_clk`` period, as the counters do. The cycles of a
clear, a read and each reset are given in the interface specification, section "Release 1.4".

Clocks and resets
-----------------

``core_clk`` has a period of 941 ps (1062.5 MHz rounded down to whole picoseconds). ``axi_clk`` comes from the same source
at half the rate, with its rising edges on every other ``core_clk`` edge. Every path between them is timed, so there is
no synchronizer. A signal from the core domain to the AXI domain is a level, and one from AXI to core is taken once. The
two clock pins must arrive within 20 ps of each other, and the constraints add that skew to the uncertainty of every
path between the clocks. In the ``shift`` mode both clock pins carry the 200 MHz scan clock.

Each domain has a two-flop reset pipeline. The domain's logic is reset synchronously by the second stage, and every
accept, ready and response valid is held low while either stage is low. A reset of one domain acts on that domain alone,
as the interface specification describes.

``core_clk`` drives one tree to every flop and SRAM, with at most 350 ps of insertion and 80 ps of skew at SS. The tree
buffers are LVT, the gates sit at branch roots, and clock wires are estimated on M5. The tree builder sizes each gate
that it balances, which leaves them LVT or SLVT from x3 to x8 with one at the wrapper's RVT x4, and the SRAM gates are
set to LVT x4.
Each SRAM is clocked through a gate of its own beside its clock pin, and that gate hangs on the register tree at the
level that brings the pin nearest the mean register arrival. In release 1.7 the candidates also include the branches
of the registers that launch into the SRAM, and the gate takes the net that leaves the most hold on the SRAM's inputs
at FF among those within 40 ps of the mean register arrival at SS. ``axi_clk`` has its own small tree, balanced to
``core_clk``.

Scan is mux-D (``SDFH``), swapped in before the outline is sized and stitched by location after global placement into
eight chains. Every chain stays in one clock domain, chains are balanced, and ``scan_out`` is driven by a flop. The
compact engine orders each chain again by clock leaf once the tree is built. Release 1.7 orders the leaves of a chain
by the hold gap of each link between leaves (the early launch against the late capture, with the clock path they
share given back) at SS and FF, and no such link may have a gap below -18 ps at FF.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion of a sink is the arrival of the rising ``core_clk`` edge at its clock pin, measured from the clock port
through the built tree on the extracted parasitics of the final layout. Each arrival is taken midway between its early
and late value, so the 5% OCV derates of the constraints cancel. The skew of a clock is the latest insertion minus the
earliest, over all of its sinks, whether or not a timed path joins them. The limits hold at SS in the functional mode:

* insertion at most 350 ps at every sink,
* skew at most 80 ps.

The sinks are the clock pins of:

* every register clocked by ``core_clk``, scan flops included,
* every register behind a clock gate, counted at its own pin through the gate,
* the eight SRAMs.

A clock gate is a cell of the tree and not a sink. Its clock pin sits at a branch root and leads the registers that it
feeds by the gate and the branch below it, so the gates are reported beside the skew and left out of it. The timing of
a gate's enable is a clock gating check, judged with every other path at sign-off. The gates pass the clock in both
modes, so the shift mode gives the same arrivals. TT and FF and the ``axi_clk`` tree are reported by the same rule,
without a limit.

Release 1.6 reads 209.3 to 243.9 ps of insertion and 34.6 ps of skew at SS over 10,036 sinks, which leaves 45.4 ps
of the skew limit. The earliest sink is the SRAM clock pin of ``g_bank[2].u_bank_b``, and the latest is
``u_sched.bank_address[2]``. No timed path joins these two. The 14 clock gates of ``core_clk`` are reached at 84.4 to
155.5 ps.

Reports of skew
^^^^^^^^^^^^^^^

Every report of the project that gives a skew either uses the definition above or counts something else, as the table
shows. The figures are those of the 1.6 layout at SS.

.. list-table::
   :header-rows: 1
   :widths: 18 24 26 12 20

   * - Report
     - Counts
     - Arrival and wires
     - Figure
     - Difference from the definition
   * - Clock check (``make compact-clock-check``)
     - registers and SRAM clock pins of each clock
     - midway, on the final layout's extracted parasitics, one corner a session
     - 209.3 to 243.9 ps, skew 34.6 ps
     - none, this is the definition
   * - Layout stage summaries, ``clock:`` lines
     - every clock pin of the clock
     - early at one pin against late at another, both derated, no CRPR; estimated wires at the tree stage,
       extracted wires after routing
     - 193.8 to 264.3 ps, 70.5 ps after routing (75.1 ps at the tree stage)
     - adds the derate spread of both end pins (35.9 ps here), so it reads about twice the OCV window wide
   * - Tree stage skew report (``cts_skew.rpt``)
     - launch and capture pins that a timed path joins, clock gate enables included
     - late launch against early capture, plus the setup uncertainty, less CRPR, on estimated wires
     - 208.2 ps, from ``u_sched.slot_busy[0]`` to the clock pin of ``u_gate_pass2``
     - its worst pair is a gating check at a branch root, not a pair of sinks
   * - Sign-off, clock skew figure
     - registers of each clock, without SRAM clock pins and clock gates
     - midway, on the sign-off's own extraction of the final layout
     - 210.4 to 243.1 ps, skew 32.7 ps
     - leaves out the SRAM clock pins, and its own extraction moves each arrival by up to 2.2 ps
   * - Sign-off, port skew items
     - registers on port paths
     - midway, against the mean register arrival
     - 24.2 ps (limit 47.05 ps, 5% of the period)
     - a port budget limit, not the skew of the tree
   * - Pair tree stage
     - the clock pins of both copies, both clocks
     - late arrival, on estimated wires of the pair
     - 12.2 ps
     - the skew of the pair's own tree between the copies
   * - Pair flat timing (``make compact-flat-timing``)
     - paths between the copies
     - each path with CRPR, on both copies' extracted parasitics
     - slack only
     - skew enters the slack of each link and is not reported on its own
   * - Timing views
     - the clock tree path at each clock pin of the engine
     - the model's minimum and maximum clock tree path, written without the clock port's driver
     - ``core_clk`` at SS, 170.9 and 217.8 ps at zero input slew
     - insertion seen from the pin for the chip's tree, no skew figure

Clock gates
~~~~~~~~~~~

Every clock gate is an ``ICGx4`` behind ``cpr_clock_gate``, with ``SE`` tied to ``scan_en`` and the enable forced during
reset. A gate is open in a cycle when it passes the rising edge that ends that cycle. Every gate of a domain is open
in each cycle in which the second stage of that domain's reset pipeline is low: when the reset pin is low in cycles r0
to r, that is cycles r0 + 2 to r + 2, so a one-cycle pulse in cycle r opens the gates in cycle r + 2 alone. Every gate
is also open while ``scan_en`` is high. Otherwise a gate is open exactly in the cycles that the table gives, and closed
in all others. Every window counts the cycles whose closing edge the unit needs.

The cycles count from cycle 0 of a block (word 0 in the input port register) that runs through both passes. The windows
of successive blocks add up, so with blocks back to back the pass gates stay open. The SRAM gates of bank b follow the
blocks written into bank b. The first block after a core reset takes bank 0, each written block moves the next one to
the following bank, and an aborted block leaves its bank to the next block.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers or macro behind it
     - Open in cycles
   * - ``u_gate_pilot``
     - ``core_clk``
     - pilot unit
     - every cycle in which the input port register holds a word, and 0 to 32 of every block
   * - ``u_gate_pass1``
     - ``core_clk``
     - first-pass line generator, rotators, demappers and error units
     - 32 to 78 (from the cycle before the first read until the edge that moves word 31 out of the error units)
   * - ``u_gate_fit``
     - ``core_clk``
     - accumulators and fitter
     - 45 to 96 (from the edge that moves word 0 through the error units until the edge after the one that writes the
       refined line, which clears its valid flag)
   * - ``u_gate_pass2``
     - ``core_clk``
     - second-pass line generator, rotators and demappers
     - 96 to 139 (from the cycle before the first read until the edge that moves word 31 out of the demappers)
   * - ``g_bank[b].u_bank_a.u_gate``, ``g_bank[b].u_bank_b.u_gate``
     - ``core_clk``
     - SRAM A\ :sub:`b` or B\ :sub:`b`
     - 1 to 64 and 97 to 128 of the block in bank b, the cycles whose closing edge writes or reads the bank
   * - ``g_pass1[l].u_pass1_demap.u_gate_config``
     - ``core_clk``
     - the demapper's block configuration and the cost steps and shift decode formed from it
     - 40 to 42, whose closing edges carry word 0's configuration into the demapper's stages 1 to 3
   * - ``g_pass2[l].u_pass2_demap.u_gate_config``
     - ``core_clk``
     - as in the first pass
     - 104 to 106
   * - ``u_gate_config``
     - ``axi_clk``
     - staging and active configuration sets
     - each AXI cycle in which ``awready`` and ``wready`` are high for a write with hop count 0

A block aborted at word w (``sym_valid`` low or ``sym_start`` high in its cycle w) opens the pilot gate in cycles 0 to
w and the gates of its bank in cycles 1 to w, and no other gate. A core reset forgets every block in flight, so from the
first cycle in which the domain runs again every core gate stays closed until new words arrive.

Cells are RVT by default, LVT on critical paths and SLVT on at most 25% of cells. Timing closes at SS, 0.63 V, 100 C with
5% OCV and 28 ps setup and 8 ps hold uncertainty, and hold at FF as well.

Port budgets
------------

The budgets count from the mean clock arrival at the port registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left inside the engine (ps)
   * - ``sym_*``, other west inputs
     - 376 input
     - 537 to the first register, after 28 ps of uncertainty
   * - ``llr_*``, ``scan_out``
     - 471 output
     - 442 from the last register
   * - ``ts_in_*`` and ``ts_out_*``
     - 329 each way
     - 584 each way, with one register midway between the south and north edges
   * - ``s_axi_*``, ``m_axi_*``
     - 941 each way
     - 913 of the 1882 ps AXI period, with registers at both edges
   * - every port in ``shift``
     - 2000 each way
     - 3000 of 5000

Floorplan
---------

The outline is 3:2, wide by tall. Starting utilization is 56%, counted on the netlist after its flops are swapped for
scan flops, with macros and taps. The first estimate, about 52,000 cells of 0.115 um\ :sup:`2` and 545 um\ :sup:`2` of
SRAM, gave a core of about 11,650 um\ :sup:`2`, or 132 by 88 um.

Trial synthesis at four lanes gave about 97,000 cells and 13,600 registers (runs r01 and r02), twice the estimate. The
demappers (eight instances, about 36,000 cells together), the rotators (about 18,000) and the fitter (about 15,000) take
most of it, and none of their function can be cut. The planned size is therefore corrected to about 100,000 cells, and the
outline is sized from the measured area:

* cell area with SRAMs about 13,900 um\ :sup:`2`, plus about 1,000 um\ :sup:`2` for the scan swap (0.073 um\ :sup:`2`
  for each of about 13,600 flops) and the taps,
* a core of about 26,660 um\ :sup:`2` at 56%, or 201.1 by 132.6 um, inside a die of 205.4 by 136.9 um with a 2.16 um margin.

The outline is fixed at RTL freeze, at 208.386 by 139.050 um. The floorplan takes it as given, and the starting
utilization follows from the netlist: 55.95% in release 1.0, 56.03% in release 1.1 (run r13), and 55.90% in release
1.3, or 56.46% with the spare cells (run r19, at the floorplan stage).

* The eight macros (6.08 by 11.2 um) form one cluster at the west-center in two columns of four. The columns face each
  other across a 12 to 16 um channel, the west column mirrored so that all pins face the channel. The channel holds the
  write data, bank addresses and both passes' read registers. Global placement holds the channel to 50% density,
  because with synthesis by unit it drew the AXI unit's logic into the channel, and those cells crowded the east
  column's pins until global routing overflowed there (run r18). The limit is lifted once global placement is done.
* The input registers, framing and pilot unit lie west of the cluster, next to the ``sym_`` pins.
* East of the cluster the core is split into two bands sized by their cells. The first pass, accumulators and fitter
  take the north band, about 60% of the height. The second pass takes the south band and runs east to the ``llr_`` pins,
  with its line generator next to the fitter.
* AXI and the register file lie below the cluster, under the AXI pins in the west part of the south edge. The
  forwarding path rises beside the cluster to the matching north pins.
* The timestamp register sits midway between ``ts_in_`` and ``ts_out_``.
* Every north pin lies at the same x offset, width and layer as its south partner.

Signals route on M1 to M7. The block grid uses M1 rails, M5 and M6 straps over the cells, M5 straps over each macro to its
M4 supply pins, and M7 straps that are the block's supply pins. M8 and M9 are left to the chip grid.

Cells by unit
~~~~~~~~~~~~~

The table gives the final layout's cells and cell area by unit (``make cells-by-unit``, run r19) against the first
estimate and the corrected size above. The corrected figures for the eight demappers and the eight rotators are split
evenly between the passes. Spare cells, clock, hold and repair buffers have no unit and stand in rows of their own. The
hold buffers include 448 that pad the input ports against the chip's clock skew. Fill, decap and tap cells are left
out.

.. list-table:: Cells by unit, run r19
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Planned cells
     - Corrected cells
   * - first-pass demappers (4)
     - 19,388
     - 2,929.0
     - 4,800
     - 18,000
   * - second-pass demappers (4)
     - 18,687
     - 2,821.0
     - 4,800
     - 18,000
   * - ``cpr_fit``
     - 16,426
     - 2,374.0
     - 5,000
     - 15,000
   * - first-pass rotators (4)
     - 9,769
     - 1,420.4
     - 8,000
     - 9,000
   * - second-pass rotators (4)
     - 9,726
     - 1,420.4
     - 8,000
     - 9,000
   * - ``cpr_error`` (4)
     - 6,741
     - 997.6
     - 6,000
     -
   * - ``cpr_accum``
     - 4,498
     - 675.4
     - 3,000
     -
   * - ``cpr_pilot``
     - 3,688
     - 544.1
     - 3,000
     -
   * - ``cpr_line`` (2)
     - 4,048
     - 620.5
     - 1,500
     -
   * - ``cpr_sched``
     - 1,949
     - 330.4
     - 1,500
     -
   * - ``cpr_axi``
     - 1,184
     - 195.6
     - 3,500
     -
   * - ``cpr_bank_read``
     - 659
     - 104.3
     - 1,000
     -
   * - ``cpr_llr_out``
     - 739
     - 125.6
     - 700
     -
   * - ``cpr_frame``
     - 515
     - 90.3
     - 800
     -
   * - ``cpr_ts``
     - 258
     - 47.8
     - 400
     -
   * - ``cpr_reset``, ``cpr_clock_gate``
     - 12
     - 3.7
     - 300
     -
   * - ``cpr_sram_32x46`` wrappers (8)
     - 136
     - 8.7
     -
     -
   * - top level
     - 19
     - 1.6
     -
     -
   * - spare cells
     - 1,678
     - 155.9
     -
     -
   * - clock tree
     - 388
     - 93.5
     -
     -
   * - hold buffers
     - 3,042
     - 234.3
     -
     -
   * - timing repair and port buffers
     - 4,455
     - 320.6
     -
     -
   * - SRAM macros (8)
     - 8
     - 544.8
     -
     -
   * - other
     - 0
     - 0.0
     -
     -
   * - total
     - 108,013
     - 16,059.6
     - 52,300
     - 100,000

Spare cells
~~~~~~~~~~~

From release 1.3 the layout carries spare cells, so that the next change can be made in metal alone, with the base
layers and every cell, fill included, left where they are. Placement adds them after global placement. They serve no
function, so they stay out of the synthesized cell count and out of the unit rows of the table above.

The yardstick is the ``LINE`` change of release 1.2 (run r14): one scan register and 71 gates on the AXI read path.
By class it took one register, 60 two-input gates (32 OR2 and 28 NOR2), four buffers and seven gates of three inputs or
more (AOI21, OA21, two AND5, OR5, NAND3 and OR3). We expect three kinds of change in this block:

* a register or status bit read over AXI, as ``LINE``, which takes two-input gates for each data bit, a decode of three
  to five inputs and a register,
* a fix of control logic in the schedule, framing or AXI units, such as a next-state or enable term, which takes
  AOI21 or OAI21 gates, a few two-input gates and perhaps a register,
* a fix of arithmetic in a replicated unit (rounding, sign or saturation on a few bits), which takes XOR and
  two-input gates and an inverter, and is needed in every copy of that unit.

Every register drives QN alone, so a change mostly combines complements with NOR2 and joins an existing net with OR2, as
``LINE`` did. The set below is therefore made mostly of OR2 and NOR2, close to the yardstick's 32 to 28, with two NAND2
and no AND2. A gate of one kind cannot stand in for another without spare inverters at its pins, so the yardstick is
counted by exact kind: 32 OR2, 28 NOR2, three AND5, two OR5, five inverters or buffers, one AOI21, one OA21 and one
register. The NAND3 of ``LINE`` is built from an AND5 and an inverter and its OR3 from an OR5, which gives the third
AND5, the second OR5 and the fifth inverter.

.. list-table:: Spare set
   :header-rows: 1

   * - Cell (RVT)
     - In each set
     - Inputs tied
   * - ``OR2x2``
     - 11
     - low
   * - ``NOR2x1``
     - 10
     - low
   * - ``NAND2x1``
     - 2
     - high
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - low
   * - ``AOI21x1``
     - 1
     - A1 and A2 high, B low
   * - ``OAI21x1``, ``OA21x2``
     - 1 each
     - A1 and A2 low, B high
   * - ``AND5x1``
     - 1
     - high
   * - ``OR5x1``, ``XOR2x2``
     - 1 each
     - low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
   * - ``SDFHx1``
     - 1 in every third set of a region, at least 1
     - D low

A set holds 33 gates and two tie cells in 3.06 um\ :sup:`2`. Three sets cover the yardstick, because its 32 OR2 come
eleven to a set, its 28 NOR2 ten to a set and its three AND5 one to a set. Every input is tied to the value at which it
has no effect on the output, high on an AND term and low on an OR term. A change can then use a gate with fewer inputs
by lifting only the inputs that it needs, and both tie cells stay at hand for any input that a change must hold. The
gates, tie cells and tie nets are kept from repair and resizing.

Each unit instance is a region, found by the names of its placed cells. A lane's copy of a rotator, demapper or error
unit is a region of its own, because a fix of that unit is needed in every copy. A region gets one set for every 2,400
of its cells, at least one. A region with several sets is cut into strips of equal cell count across its longer side,
with each set at the median point of its strip, and detailed placement legalizes the cells.

.. list-table:: Spare sets by region
   :header-rows: 1

   * - Region
     - Regions
     - Cells in each
     - Sets in each
     - Registers in each
     - Register clock
   * - first-pass and second-pass demapper, each lane
     - 8
     - about 4,700 to 4,900
     - 2
     - 1
     - ``core_clk``
   * - first-pass and second-pass rotator, each lane
     - 8
     - about 2,450
     - 1
     - 1
     - ``core_clk``
   * - error unit, each lane
     - 4
     - about 1,700
     - 1
     - 1
     - ``core_clk``
   * - ``cpr_fit``
     - 1
     - 16,460
     - 7
     - 3
     - ``core_clk``
   * - ``cpr_accum``, ``cpr_pilot``
     - 2
     - 4,500 and 3,690
     - 2
     - 1
     - ``core_clk``
   * - ``cpr_line`` (2), ``cpr_sched``
     - 3
     - about 2,000
     - 1
     - 1
     - ``core_clk``
   * - ``cpr_bank_read``, ``cpr_llr_out``, ``cpr_frame``, ``cpr_ts``
     - 4
     - 250 to 740
     - 1
     - 1
     - ``core_clk``
   * - ``cpr_axi``
     - 1
     - 1,200
     - 1
     - 1
     - ``axi_clk``
   * - total
     - 31
     -
     - 47
     - 33
     -

That is 1,678 cells (33 registers, 1,551 gates and 94 tie cells) in 155.9 um\ :sup:`2`, within the budget of 200
um\ :sup:`2`. The starting utilization counts them, and rises from 55.90% to 56.46%. The budget is set by the floorplan
check, which holds the starting utilization to 56% within one point. Spares of 200 um\ :sup:`2` would bring it to about
56.6%, well inside that window.

The spare register is an ``SDFHx1`` whose CLK joins the ungated clock net of its region's domain before the clock tree
is built, so that the tree balances it as a leaf. A metal-only change cannot add a leaf buffer or a clock gate, and a
CLK pin moved by metal onto a leaf net would load that leaf unbalanced. An ungated register serves any function: an
enable becomes a hold term in its D logic (AOI21 or OAI21 of the set), and a synchronous reset needs no gate to be open.
SE is on ``scan_en`` and SI is left open, so the stitch puts the register into a chain by location and scan covers it
like any other. D is tied low. There is no reset pin, as on every scan flop here, so a change that needs a reset takes
it from the QN of the second stage of the domain's reset pipeline, which is high during reset. A register that loads its
next state takes a spare NOR2 of that QN and the complement of the next state. A register that is set and then holds
(next state ``a | q``) takes the set's AOI21, with the complements of ``a`` and ``q`` on A1 and A2 (``q`` from its own
QN) and the reset on B, so that one gate gives both hold and reset. A region gets one register for every three sets, at
least one, in the middle set of each group of three. The yardstick takes one register, and every register is a clock
sink that toggles in every cycle, so the count is kept low. Only the fitter, whose seven sets span about 76 um, gets
more than one. The register carries no dont_touch, because the tree builder refuses a sink that has one.

Reach is measured per unit instance (``make spare-check`` on the placed DEF, ``make spare-check-final`` on the final
one). For each cell of the unit, the spares within 45 um (Manhattan, centre to centre) must cover the yardstick kind by
kind, and that must hold for at least 90% of the unit's cells. Only a spare register on the unit's own clock counts, as
the spare regions of the flow settings give it: ``axi_clk`` for ``cpr_axi``, the AXI reset pipeline and the
configuration gate, and ``core_clk`` for every other unit. The final layout is the base of a metal-only change, and the
spare register is legalized again after the clock tree is built, so reach is measured there as well.

The budget sets the distance. 47 sets on the 27,494 um\ :sup:`2` core give one set per 585 um\ :sup:`2`, so three
sets fill about 1,750 um\ :sup:`2`, a radius of 30 um at best. Sets sit at the units and thin out toward the core edge.
On the placement of release 1.3 all 34 units meet the rule. The table gives, for each kind, the distance within which
90% of a unit's cells have the yardstick's count of it, from the nearest unit to the farthest.

.. list-table:: Reach on the placement of release 1.3
   :header-rows: 1

   * - Kind
     - 90% of the cells within (um)
     - Farthest unit
   * - OR2
     - 27.5 to 42.2
     - ``cpr_frame``
   * - NOR2
     - 26.9 to 42.3
     - ``cpr_frame``
   * - AND5
     - 25.8 to 41.8
     - second-pass rotator, lane 2
   * - OR5
     - 20.7 to 35.3
     - second-pass rotator, lane 0
   * - inverter or buffer
     - 19.8 to 35.4
     - second-pass rotator, lane 0
   * - AOI21
     - 9.5 to 31.3
     - SRAM wrappers
   * - OA21
     - 8.3 to 31.2
     - SRAM wrappers
   * - register on ``core_clk``
     - 14.2 to 40.3
     - core reset and clock gates
   * - register on ``axi_clk``
     - 30.9 to 41.9
     - ``cpr_axi``
   * - whole yardstick
     - 27.5 to 42.3
     - ``cpr_frame``

The tightest units are ``cpr_axi``, with the yardstick within 45 um of 92.2% of its cells and its register the
farthest kind, the second-pass rotators of lanes 2 and 0 (96.4% and 97.7%), the first-pass demapper of lane 0 (97.1%)
and ``cpr_frame`` (98.3%). Every other unit has at least 98.6% of its cells within reach.

45 um is short against the 941 ps period. On M2 to M4 it adds about 8 fF and 6 ps of wire delay, which costs an x2
output (``OR2x2``, ``BUFx2``) about 25 ps more at SS, under 3% of the period, and an x1 ``NAND2`` or ``NOR2`` about 50
ps. A change of the yardstick's size has two spare gates on its data path, as ``LINE`` had, and takes most of them
nearer. Smaller changes take their cells from the nearest one or two sets.

Release 1.4 bears out the wire part of this estimate. Its longest new wire, 59.3 um, has 10.5 ps from the driver pin
to the farthest load at SS, against the 6 ps estimated for 45 um. Its driver is an x1 ``NOR2``, and the run record
does not give how much that load slows the gate, so the 50 ps figure was not measured. The whole path through the wire
keeps 215.7 ps of setup slack, so reach did not limit that change.

The spares limit what a change can be:

* At most one register can be added in a region, three in the fitter, and one in the AXI domain. A new 32-bit status
  register therefore cannot be added as storage, while a read of 32 existing registers can. Such a read takes 32 OR2,
  32 NOR2 and a decode, within 43.1 um of 90% of the cells of ``cpr_axi`` (62.9 um at most).

  Correction after release 1.4: one register a region is not enough for a core-domain flag that the AXI domain
  clears. The clear request is held over at least two core edges, since ``axi_clk`` runs at half the rate, so the flag
  needs a second register that takes the request's first edge. Release 1.4 took that register from a neighbouring
  region, 12 um away, and a change of this kind must do the same.
* A fix of one lane's demapper is needed in all four copies of its pass, and the XOR2 cap it. Each copy's own two sets
  hold two XOR2 and two AOI21 (an AOI21 and a NOR2 make an XOR), and neighbouring copies draw on the same sets. Three
  XOR2 lie within 31.8 to 38.5 um of 90% of a copy's cells and six within 43.8 to 63.9 um. A fix with one XOR for each
  LLR (six in a copy, 24 in a pass) is beyond the eight XOR2 of a pass's own sets.
* The fitter runs on the gated clock of ``u_gate_fit``, but its spare registers are on the ungated ``core_clk``. A
  register added to the fitter must therefore hold its value with the gate's enable as a term of its D logic. The gate
  is 34.4, 58.8 and 81.3 um from the three fitter registers, so the enable is rebuilt from fitter logic nearby. The
  unit's ``rst_n`` port is at hand for a synchronous reset.
* The clock gates and reset pipelines are no spare region of their own. The nearest spare inverter is 2.5 um from the
  first-pass gate, 8.0 um from the configuration gate, 15.7 um from the second-pass gate, 22.5 um from the fitter's and
  25.2 um from the pilot unit's. An inverter and 23 um of wire cost about 50 ps at SS, and an enable is timed against
  the early clock at its gate, so an enable can be changed only where the routed base leaves that slack. The run record
  of release 1.3 gives the setup slack at every clock gate's enable pin.

First metal-only change
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 (run r20) wires the ``STRAY`` flag from the spares of the 1.3 layout. It uses 16 spares, 14 gates and two
registers, and moves no cell. The edit makes 14 new nets, routes 8 nets anew and extends 16. In the GDS, M1, V0 and
every layer from V4 up are those of 1.3.

.. list-table:: Spares used by release 1.4
   :header-rows: 1

   * - Region
     - Gates
     - Registers
     - Used for
   * - ``cpr_axi``
     - 10: 2 OR2, 1 NOR2, 2 NAND2, 2 INV, 1 AND5, 1 OR5, 1 OA21
     - none
     - clear request, ``STATUS`` bit 2, ``ID`` bits 0 and 1
   * - ``cpr_frame``
     - 4: 1 NAND2, 1 NOR2, 1 AOI21, 1 OA21
     - 1 (``spare_frame_0_register``)
     - stray word, hold and clear, set and reset, the flag
   * - first-pass rotator, lane 0
     - none
     - 1 (``spare_pass1_rotate0_0_register``)
     - ``clear_taken``
   * - total
     - 14
     - 2
     -

The longest new wire is the clear request, 59.3 um from the NOR2 of the AXI set to the framer's AOI21 and the borrowed
register, with 10.5 ps from the driver pin to the farthest load at SS. The worst slacks through the new nets are
+215.7 ps of setup at SS (the AXI-to-core path of the clear) and +51.2 ps of hold at FF (the flag's hold and clear term). The flow's
setup and hold on the final database are within 0.4 ps of release 1.3's.

Each region that the change touched has one set. What is left of it:

.. list-table:: Spares left after release 1.4
   :header-rows: 1

   * - Kind
     - In a set
     - ``cpr_axi``
     - ``cpr_frame``
     - first-pass rotator, lane 0
   * - OR2
     - 11
     - 9
     - 11
     - 11
   * - NOR2
     - 10
     - 9
     - 9
     - 10
   * - NAND2
     - 2
     - 0
     - 1
     - 2
   * - INV
     - 2
     - 0
     - 2
     - 2
   * - BUF
     - 2
     - 2
     - 2
     - 2
   * - AOI21
     - 1
     - 1
     - 0
     - 1
   * - OAI21
     - 1
     - 1
     - 1
     - 1
   * - OA21
     - 1
     - 0
     - 0
     - 1
   * - AND5
     - 1
     - 0
     - 1
     - 1
   * - OR5
     - 1
     - 0
     - 1
     - 1
   * - XOR2
     - 1
     - 1
     - 1
     - 1
   * - register
     - 1
     - 1 (``axi_clk``)
     - 0
     - 0

The plan predicted the gates but not the registers:

* Each unit's own set held what its part of the change needed. The AXI set gave 10 gates, among them both NAND2, both
  inverters and its one AND5, OR5 and OA21, and the framer's set gave 4. No gate came from another set.
* The change needs two ``core_clk`` registers in the framer's domain, the flag and the register that takes the clear
  request's first edge. The yardstick and the plan give one a region, so the second came from the region of the
  neighbouring first-pass rotator of lane 0, 12 um from the framer's register. The limit above is corrected for it.
* The reach rule is per unit, and says nothing of a change that spans two units. The clear request crosses 59 um from
  the AXI set to the framer's set, beyond the 45 um of the rule, and still keeps the setup slack given above.
* The plan takes a reset from the QN of reset stage 2 on the AOI21's B input. The flag has a clear besides its set and
  hold, so the AOI21 gives hold and clear (``stray & ~clear``), and the OA21 gives set and reset, with a buffered copy
  of reset stage 2 in true polarity on its B input. The first tap chosen for that input was false (design review,
  row S17).

Power and IR drop
-----------------

The static drop limit of 2% per rail is shared between the levels, because their drops add: 0.5% inside the engine from
its M7 pins and 1.5% for the chip grid at ``cpr_pair``. Each SRAM is counted at 1.5 mW. The plan expected 2 W/mm\ :sup:`2`,
at which the engine's own grid drops about 0.3% and the chip grid, fed at bump positions along the M9 straps with a bump
over the macro cluster, about 1.5%. Release 1.0 measured 83.3 mW at TT, 2.9 W/mm\ :sup:`2` on the 28,976 um\ :sup:`2`
die, and its drops were 0.35% and 1.0% (run r08), so the split holds with the measured power.

Power budget
~~~~~~~~~~~~

The chip arrays 64 engines, so the engine's power on the sign-off workload at TT is held to 75.0 mW from release 1.1,
10% below the 83.3 mW of release 1.0 (run r10). The two gates of release 1.1 act where that report puts the waste. The
savings below were estimated from it before the change, and every figure rests on the SRAM's typical-only view, so all
of them are estimates.

.. list-table::
   :header-rows: 1

   * - Change
     - Power of release 1.0 that it acts on
     - Estimated saving (mW)
   * - SRAM clock gates
     - 22.9 mW in the eight SRAM clock pins, with chip enable high in 69.5% of the workload's cycles
     - 7.0
   * - demapper configuration gates
     - 3.0 mW in registers that hold block constants, clocked in 93% of cycles where 3 in 32 would do
     - 2.7
   * - total
     - 83.3 mW
     - 9.7, for about 73.6 mW and 1.4 mW of margin

The gates themselves and the shorter clock branches behind them move the result by a few tenths of a milliwatt either
way. The measured figure of each release is in the README.

Speed grade at 144 GBd
----------------------

The 144 GBd product takes the same engine at a shorter period. ``cpr_engine_1125`` runs ``core_clk`` at 1125 MHz
(888.889 ps) and ``axi_clk`` at 562.5 MHz from the same source, with the function of release 1.4 cycle for cycle, the
1.3 outline, pins, pin order, layers, SRAMs and spare plan, and synthesis by unit. Either grade therefore takes the same
place in the chip's columns. The scan clock stays at 200 MHz. The grade is synthesized from the patched sources of
release 1.4, which make builds from ``eco/``, and laid out by a second configuration of the same flow scripts
(``grade/``). The 1.3 base and the 1.4 ECO are left as released. The grade ships the same hand-off views as the other
releases (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and the pin order), and its pair
``cpr_pair_1125`` is closed on those views.

The grade is synthesized and placed anew, so its instance names, positions and free tracks are its own. A later
metal-only change takes the same kind of spares in both grades, but it is scripted, made and signed off once for each
grade.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The chip team budgets ports as shares of the period, and its limits for the grade give every external delay as the
1062.5 MHz one scaled by 888.889/941 and rounded up to 0.1 ps. This is 0.1 ps above the exact ratio 1062.5/1125 on
``llr_*`` and AXI, on the safe side. For the case where the paths outside the engine do not shrink, the grade's final
layout was also timed with the 1062.5 MHz delays left as they were (``make grade-ports-absolute``, run r25). Every
port group still meets setup at SS, the tightest ``sym_*`` with +56.6 ps and ``llr_*`` with +126.1 ps. The SDC gives both periods to the fraction of a picosecond. Uncertainty (28 ps
setup, 8 ps hold, 48 and 28 ps between the clocks), insertion (350 ps), skew (80 ps), the SLVT share (25%) and the drop
split (0.5% and 1.5%) are absolute and unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1062.5 MHz (ps)
     - 1125 MHz (ps)
     - Left inside the engine at 1125 MHz (ps)
   * - ``sym_*``, other west inputs
     - 376 input
     - 355.2 input
     - 505.7 to the first register
   * - ``llr_*``, ``scan_out``
     - 471 output
     - 445.0 output
     - 415.9 from the last register
   * - ``ts_in_*`` and ``ts_out_*``
     - 329 each way
     - 310.8 each way
     - 550.1 each way
   * - ``s_axi_*``, ``m_axi_*``
     - 941 each way
     - 888.9 each way
     - 860.9 of the 1777.8 ps AXI period
   * - every port in ``shift``
     - 2000 each way
     - 2000 each way
     - 2972 of 5000, after 28 ps of uncertainty

Power may rise with the clock at the same energy per symbol, so the goal is 75.0 mW times 1125/1062.5, or 79.4 mW at TT
on the workload. The drop follows the power. Release 1.4 read 0.35% inside the engine and 1.22% on the chip grid at
about 72 mW, so 79.4 mW would give about 0.39% and 1.35%, against 0.5% and 1.5%. The chip grid reaches its share at
about 88 mW an engine.

Gap
~~~

The 1.3 layout keeps +33.3 ps of setup at 941 ps (run r19), so about 19 ps must come out of its worst paths before any
margin. The flow's own timing of the extracted 1.4 layout reads 6.5 ps less than the sign-off (+26.8 ps at 941 ps), and
52.3 ps less period leaves -25.5 ps, so the gap is nearer 26 ps. Run r23 measured it two ways, with the failing endpoints grouped by start and end unit
(``flow/scripts/gap.tcl``, lanes of a unit taken together).

* The 1.4 final layout timed under the grade's SDC, on its own extracted wires, misses setup at SS by 25.3 ps on 548
  endpoints in 18 classes. Hold at FF keeps +11.2 ps, since hold does not depend on the period.
* The 1.4 netlist placed anew under the grade's SDC, behind the placement's trial tree, misses by 16.2 ps on 27
  endpoints in 7 classes, the worst from the second-pass rotator into its demapper.

.. list-table:: Setup at SS of the 1.4 final layout under the 1125 MHz constraints (run r23)
   :header-rows: 1

   * - Start unit
     - End unit
     - Endpoints
     - Worst (ps)
     - Where (um, start to end)
   * - first-pass rotator
     - same
     - 85
     - -25.3
     - 51,51 to 58,53, east of the cluster
   * - error unit
     - same
     - 38
     - -24.5
     - 137,96 to 137,100, north band
   * - second-pass rotator
     - same
     - 80
     - -22.4
     - 54,26 to 62,26, south band
   * - second-pass demapper
     - same
     - 87
     - -22.0
     - 165,37 to 172,37, south band
   * - first-pass demapper
     - same
     - 76
     - -21.2
     - 141,67 to 148,68, north band
   * - fitter
     - same
     - 43
     - -19.9
     - 76,121 to 64,121, north band
   * - pilot unit
     - same
     - 39
     - -17.4
     - 13,113 to 18,113, west of the cluster
   * - accumulators
     - same
     - 21
     - -13.8
     - 123,106 to 123,118, north band
   * - ten classes between units
     - 
     - 79
     - -12.3 to -3.4
     - schedule to demappers and line generators, error to accumulators, accumulators to fitter, rotator to
       demapper, framing to pilot unit, 4 to 21 um apart

Every class is register to register inside one unit or between neighbours. The start and end of each lie within
21 um of each other, no class crosses the macro channel or runs along the cluster, and no port path fails. The cause
is therefore the depth of logic at the cells that synthesis chose for 941 ps, and not placement, the floorplan or the
clock tree.

Closure
~~~~~~~

Every class is closed by cell choice. The grade's synthesis by unit runs against the grade's own constraints, so it
maps the critical cones of each unit to faster cells, and the layout's repair stages then work at the shorter period.
The floorplan, bands, channel limit, clock tree and the settings of the flow are those of 1.3. No RTL is changed, so no
cycle moves: the bank rotation fixes the latency at 110, the fit slot has no spare cycle, and the pilot line must be
ready eight cycles after the last pilot.

Two ways were carried through the whole flow and compared at the final layout (run r23).

.. list-table::
   :header-rows: 1

   * - At the final layout
     - 1.4 netlist, repair at 1125 MHz
     - Synthesis at 1125 MHz (chosen)
   * - Setup at SS, flow's timing (ps)
     - +20.2
     - +20.5
   * - Hold at FF (ps)
     - +6.1
     - +12.0
   * - SLVT share
     - 8.37%
     - 6.27%
   * - LVT share
     - 23.5%
     - 25.1%
   * - Cells (without taps and fill)
     - 110,250
     - 111,140

The layout's repair alone reaches the period, but it does so by swapping to SLVT cells after placement, and its hold
repair then keeps only 6.1 ps of the 10 ps margin at FF. Synthesis at the grade's period puts LVT cells into the
critical cones from the start, so fewer SLVT cells are needed and hold keeps its margin. The grade is therefore
synthesized against its own constraints. No attempt beyond these two was needed.

The spare check then failed on that layout, for a cause that has nothing to do with the period. The AXI unit lies
between its south and north pin groups, so its one spare register on ``axi_clk``, at the unit's median point, reached
only 83.9% of its cells within 45 um. The grade therefore places each spare set at the point that has 90% of its
strip's cells nearest, outside the macro cluster and its channel (``spare_set_position reach``). The release layout
(run r25) keeps +21.6 ps of setup at SS and +11.9 ps of hold at FF by the flow's own timing, with 6.32% SLVT.

After closure the classes of the table above keep +21.6 ps (first-pass rotators) and more at SS. The grade's netlist is 2% larger than 1.4's
(101,121 cells synthesized, against 99,134), and its starting utilization is 56.45% against the 56% target (1.3: 56.46%
with the spare cells).

Margins
~~~~~~~

Every margin of the flow is absolute, so each is kept as at 1062.5 MHz.

* 15 ps of setup at SS until the wires are extracted, the difference between the estimate and the extracted wires.
* 10 ps of hold at FF inside the engine, since flat timing at the pair reads a block's hold 4 to 6 ps worse.
* 20 ps of chip clock skew that port paths absorb at FF, the allowance between the clock pins of neighbouring engines.
* 60 ps of setup at SS on input ports in the repair stages, for the pair's port buffer and wire ahead of each engine
  input. The pair's buffers and wires do not scale with the period. Outputs take no such margin, because every output
  is registered next to its pin and keeps over 100 ps at SS. The flat timing of ``cpr_pair_1125`` through its port
  buffers shows both.
* 150 ps of setup that a port keeps before it is padded for hold, about five pad buffers at SS.
* The M4 reserve (a global-route adjustment of 0.20) is a share of routing tracks and does not depend on the period.
  The grade's global route has no overflow.

Spare cells at the shorter period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan, its sets and its reach rule are those of 1.3, and the grade's spare check runs on its final layout. A
spare gate with 45 um of wire costs about 50 ps at SS, 5.6% of the 888.9 ps period against 5.3% of 941 ps. With the
15 ps that the flow keeps until the wires are extracted, a change through a spare on a path with less than 65 ps of
setup needs a nearer spare or another path. The release layout has 1230 such endpoints at SS (run r25), nearly all
inside the datapath units. The control logic has 26 of them: the schedule's configuration into the demappers and line
generators (17, the worst +44.3 ps) and the framer into the pilot unit (9, +33.3 ps). The AXI unit and the status
logic, where releases 1.2 and 1.4 made their changes, have none (release 1.4's new paths kept 215.7 ps at 941 ps).


Area recovery at 1062.5 MHz
---------------------------

The chip arrays 64 engines, so each square micron of the engine counts 64 times on the die. Release 1.6,
``cpr_engine_compact``, keeps the function of release 1.4 cycle for cycle (latency 110 for every symbol, register map
revision 2, bit-exact LLRs), its clocks, modes, port names and budgets, layers, SRAMs, spare plan, scan and clock
gating, and recovers cell area. The die is then sized again from the smaller netlist at the same 56% starting
utilization and 3:2 aspect, so that the area comes from the cells and not from a denser start. The sources of the
compact engine are ``rtl/`` with the units that differ held whole in ``compact/rtl`` (the 1.4 ``cpr_axi``,
``cpr_frame`` and ``cpr_engine``, and the reworked ``cpr_demap``, ``cpr_rotate`` and ``cpr_error``). It is laid out by
a third configuration of the same flow scripts (``compact/``), beside the 1.3 build and the 144 GBd grade.

Baseline
~~~~~~~~

Run r27 measured the released 1.4 layout. Its floorplan counts 15,524.1 um2 (scan registers 5,193.2, logic 9,525.4,
SRAMs 544.8, taps 104.7, spares 155.9) over a core of 27,493.8 um2, or 56.46%. The largest die that the goal allows at
3:2 is 197.910 by 131.760 um (26,076.6 um2), whose core of 3,585 sites by 472 rows holds 13,815.8 to 13,939.2 um2 at
56.0% to 56.5%. So 1,585 to 1,708 um2 must leave the counted area, about 1,575 um2 of it from the cells since the taps
shrink with the core. Hold, repair and clock-tree buffers come after the floorplan and do not size the die.

The 14,247 scan registers are a third of the cell area. Most sit in the lanes: the eight demappers hold 5,840 of them,
the eight rotators 2,328 and the four error units 900. The datapath units are also the tightest timing classes at
941 ps (r27: first-pass rotators +26.8 ps, error units +27.7, second-pass demappers +30.1, first-pass demappers
+31.0), while the units that keep over 90 ps of slack (AXI, LLR output, timestamp, framer, bank read, schedule) hold
only 915 um2, so synthesis for area where a class keeps slack gives little.

Changes
~~~~~~~

Each change keeps its unit's number of stages, so no symbol moves by a cycle and the fit slot is untouched. Every
change is judged at synthesis by unit (register count, area and the estimate's slack) and then at placement.

.. list-table::
   :header-rows: 1

   * - Change
     - Figure that calls for it (r27)
     - Expected (um2)
     - Synthesis by unit
   * - Demappers: lane 0 of each pass holds the block configuration and derives the six cost steps and the shift
       decode for all four lanes
     - 311 configuration bits a lane (held scale, priors and shift 45, two copies of the cost steps 216, shift 10,
       decode 40), equal in the four lanes of a pass, since all see word 0 in the same cycle
     - 969 (1,854 bits: 311 in each follower lane of the first pass and 307 in the second, whose decode has 16
       select bits; and the logic that feeds only them)
     - with the rotator below, 11,529 registers (was 14,247), 13,153.3 um2 (was 14,177.0)
   * - Rotators: the two complex sums taken in stage 2, the gain product rounded in stage 3, saturation in stage 4 and
       an output stage 5
     - 202 bits a lane in stages 2 to 4 (four 18-bit products, two sums with two copies of the gain, two 28-bit gain
       products)
     - 313 (864 bits)
     - (above)
   * - Demappers: stage 2 registers the 16-bit scaled distance, and stage 3 forms its multiples beside the decision
     - 152 bits a lane for d, 3d, 5d and 7d at 19 bits, constant top bits included
     - 352 (960 bits)
     - 10,569 registers, 12,965.9 um2
   * - Error units: one copy of the cross and dot products, each scaling product taken whole with its rounding in
       stage 2, saturation in stage 3
     - 26 duplicate bits and 85 bits of half products a lane, for which 43 bits of rounded products come in
     - 111 (272 bits)
     - 10,301 registers, 12,841.0 um2
   * - Synthesis at high effort for the compact engine
     - 9,525 um2 of logic
     - 2.5% of the logic
     - 10,301 registers, 12,510.3 um2

The demappers' configuration registers change in three cycles of a block alone (their gated clock), but a lane that
reads lane 0's copy times it as a full-cycle path, so its fan-out to the other lanes is repaired like any other net.
The rounding of the rotator and error unit is unchanged: the sign of a product is taken from its factors, which gives
the same bit as the product's own sign, so the constant joins the product's tree. Saturating the error unit's products
in stage 2 as well was tried and dropped, since the estimate then missed the clock by 31 ps in the gain product.

Levers not taken. Sharing the valid, first and last flags across the lanes gives 72 um2 for new ports on three units.
The fitter's 768 carry-save bits belong to its shared multiplier and its digit-serial scaling, whose carries are
resolved in one later step. Resolving them earlier puts a carry-propagate adder of 52 or 70 bits into every step of the
fit slot, whose paths are among the tightest (+32.2 ps in r27) and which has no spare cycle. Hold buffers,
2,224 of them on scan links between two tree leaves (172 um2 on the 1.4 layout), do not size the die; they are removed
at their cause in the layout, where the scan chains are ordered again by clock leaf once the tree is built.

The reworked stages sit in the tightest classes, so each class was timed again on the compact layout, by the flow's
own timing of the extracted wires at SS, which reads 6 to 14 ps under the sign-off's:

.. list-table::
   :header-rows: 1

   * - Class (start and end in the same unit)
     - 1.4 layout, r27 (ps)
     - Compact layout, r28 (ps)
     - Worst path on the compact layout
   * - first-pass rotators
     - +26.8
     - +17.5
     - ``sine_1`` to ``product_q_2``, the two-product sum of stage 2
   * - first-pass demappers
     - +31.0
     - +25.7
     - ``near_less_2`` to ``magnitude_3``, stage 3 with its multiples
   * - error units
     - +27.7
     - +26.3
     - ``phase_scale_1`` to ``phase_shifted_2``, the whole product of stage 2
   * - second-pass rotators
     - +29.7
     - +28.4
     - ``cosine_1`` to ``product_i_2``
   * - second-pass demappers
     - +30.1
     - +29.1
     - ``distance_2`` to ``magnitude_3``

The sign-off keeps +31.7 ps at SS on the compact layout, its worst path in a first-pass rotator's stage 2.

Every change is kept, since together they leave a margin of a few hundred square microns to the goal. A change whose
stage misses timing is reworked inside its unit's stage count rather than dropped.

Clock gates. Lanes 1 to 3 of each pass keep no configuration registers, so their configuration gates go: the compact
engine has 15 gating cells in place of 21, and its gate table names one configuration gate a pass, in lane 0
(``g_pass1[0].u_pass1_demap.g_lead.u_gate_config`` and its second-pass twin). The gate bench runs on that table
(``tests/cpr_gate_schedule_compact.sv``), and the 1.4 table fails on the compact RTL for the six missing gates.

Lane 0's configuration. Lanes 1 to 3 read lane 0's held scale, cost steps and shift decode on full-cycle paths: with
blocks back to back, word 0 of a block and its configuration enter a stage at the same edge while the previous block's
last words are one stage ahead, so no multicycle exception applies. The lanes of a pass are placed side by side, and
the paths from lane 0's configuration to every lane are reported at SS and FF on the final layout
(``make compact-lead-paths``). Should one miss, a second copy of the 45 held bits in a far lane costs about 33 um2
for both passes.

Verification of the changes. The locked 1.2 testbench with its 1.4 patch judges every run of both levels; coverage and
mutants must reach at least those of 1.4; an equivalence check proves the synthesized, placed and final netlists
against the compact RTL. Every change is a rearrangement of registers inside one unit, so the bench's bit-exact
comparison of every LLR, decision and line register sees any difference of value or cycle, but only for the values
that its workload reaches. Each reworked unit is therefore also compared with its 1.4 text on its own: a side-by-side
unit bench drives both with random blocks, configurations and data weighted to the corners (zero gain, ties on
negative products, saturated products, a configuration change with the previous block's last words still in the
pipeline, resets), and a bounded proof covers the feed-forward rotator and error unit for every input sequence.

Outline
~~~~~~~

The die follows from the netlist. The floorplan stage counts the scan-swapped netlist with SRAMs and taps, adds the
spare cells of the spare plan, and takes the die on whole sites and rows, with width over height in 1.49 to 1.51, whose
starting utilization is nearest 56.25%. The floorplan check fails on a utilization outside 56.0% to 56.5%, an aspect
outside 1.49 to 1.51, or a die above 26,078 um2. Pins keep their edges, groups and order, at positions that follow
the new edges; the SRAM cluster, its channels, the bands and the grid are placed again by query for the smaller core,
and spare sets are placed for reach as in the 144 GBd grade.

On the compact netlist (run r28) the floorplan counts 13,559.6 um2 (cells 12,766.8, SRAMs 544.8, taps 92.1, spares
155.9) over a core of 191.592 by 125.820 um, 56.25%, in a die of 195.912 by 130.140 um: 25,496.0 um2, 582 um2 below
the goal, at 1.5054. The cells give 1,951.8 um2 against r27's count.

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.3
     - Compact
     - Reason
   * - Die (um)
     - 208.386 by 139.050, fixed
     - from the netlist
     - 56.25% and 3:2
   * - Cluster above the core's south edge
     - centred
     - 49.68 um
     - centred in the shorter core, the cluster left the second-pass rotators of lanes 0 and 1 in the south-west corner,
       short of spare reach (68% and 72% of their cells within 45 um)
   * - West strip
     - 19.44 um
     - 25.92 um
     - in 19.44 um the pilot unit ran 50 um along the west edge, beyond its spare sets; in 25.92 um it keeps within
       38 um
   * - Spare rate
     - 2,400 cells a set
     - 2,300 cells a set
     - the smaller units would get 45 sets, and the pilot unit would lose its second one; 2,300 keeps the 47 sets
       and 1,678 cells of 1.3
   * - Channel between the columns
     - 14.04 um at half density
     - the same
     - it carries both columns' pins and the bank read registers, which the compact RTL does not shrink
   * - Scan chains
     - stitched by location after global placement
     - ordered again by clock leaf after the tree
     - most scan links ran between two leaves and took hold buffers (2,224 of 3,042 on the 1.4 layout)

Pins keep the pitches of 1.3. On the compact die the symbol group spans 26 um at mid-height of the west edge, the LLR
group 3.2 to 38.0 um up the east edge with the scan outputs above it, and the AXI and timestamp groups 27.0 to 55.1 um
and 120.1 to 127.8 um along the south and north edges, each north pin at its south partner's x.

Power and drop. The throughput and the workload are unchanged, so energy per symbol not above 1.4's is power on the
locked workload not above 1.4's figure on it (72.969 mW, run r24), beside the goal of 75.0 mW. The grid keeps the 1.3
straps. The same current over a core 12% smaller would raise 1.4's 0.35% to about 0.41% inside the engine, and the
chip grid's share from 1.22% to between 1.28% (following the current) and 1.42% (following the density), under the
0.5% and 1.5% limits. The pair's bumps are placed by query on its own outline, as before.

Hand-off and pair. The compact engine ships the views of the other releases, written by the same scripts: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and corner and the pin order (``make handoff``). Its pair,
``cpr_pair_compact``, abuts two compact engines north-south on those views and is closed by the pair's own flow, its
flat timing, the views against flat timing, the north-south links on the views and the drop split.

Tape-out readiness (release 1.7)
--------------------------------

Release 1.7 is the compact engine of release 1.6 with its tree, scan order and routed repair reworked, so that the
questions a chip's integration review asks of 1.6 have answers at their cause. The level, limits, function, RTL,
netlist, outline and pins are those of 1.6: synthesis gives the 1.6 netlist byte for byte, the die is fixed at 195.912
by 130.140 um (``compact/tapeout.tcl``, read after ``compact/settings.tcl``), the starting utilization stays 56.25%
under the same check, and the LEF must equal 1.6's byte for byte. Only the placement below the pins, the tree, the
routing and the timing views change. Setup at SS and hold at FF at sign-off are to be at least 1.6's (+31.7 and
+11.9 ps), power on the locked workload not above 1.6's 17.09 pJ a symbol, and no uncertainty, derate or budget is
eased.

Joint inputs. The layout tool's timer slows a gate whose inputs it takes to switch together: every gate with two
inputs on one net (13,827 in the 1.6 netlist, most of them AO32x1 from synthesis), and some gates whose distinct
inputs carry nearly one signal, which it picks by the engine's instance name (run r33). The first kind is timed that
way in the engine's own flow already. Remapping them to the cells of their function would add about 204 um2 and raise
the starting utilization to about 57.1%, so they stay. The second kind is why the pair, and a chip, read paths that
the engine alone does not: the 1.6 pair reads -2.8 ps at SS in the layout tool's session, and 16 instance names read
from -14.5 to +17.5 ps. Release 1.7 finds those gates from the logic alone, by random patterns on the routed netlist,
and its eco stage derates them by 1.45 (the constraints' 1.05 times 1.38, the largest slowdown seen on such an arc)
for one setup repair, then puts the constraints' derate back. The pair's flat timing must then be non-negative at SS
and FF both with joint inputs (``make compact-flat-joint`` and the pair's own session, ``make compact-pair-flat``) and
one by one as the sign-off reads it (``make compact-flat-timing``).

SRAM inputs. In 1.6 the SRAM gates of banks 0 to 2 took nets that part from the write registers' branch at the root,
which cost the write data about 12 ps of hold at FF (run r31), and the write registers moved nearer the SRAM pins. Each
SRAM gate now also tries the branches of the registers that launch into it, and takes the net that leaves the most
hold on its inputs at FF among those within 40 ps of the mean register arrival at SS. The SRAM clock pins then lead the
registers, and the skew by the definition above, which counts them, rises from 34.6 ps to about 53 ps of the 80 ps.

Scan links. A link between two leaves loses the clock pessimism of the path the leaves do not share (14.3 ps at FF
for leaves that part at the root), which the 1.6 order by leaf arrival did not see (run r32). Release 1.7 orders each
chain by the hold gap of its links at SS and FF, and the scan-order check holds every link between leaves to -18 ps at
FF and each chain to twice the crossings between the root's branches that its leaves force.

Setup in hand. With the new tree the first-pass rotators' stage 2, the tightest class, read +28.2 ps at sign-off in a
trial, 3.5 ps under 1.6. The routed repair therefore keeps 20 ps of setup by the flow's timing (``eco_setup_margin``),
which reads about 12 ps below the sign-off on those paths; the released builds keep repairing to zero.

.. list-table::
   :header-rows: 1

   * - Setting (``compact/tapeout.tcl``)
     - 1.6
     - 1.7
   * - Die (um)
     - from the netlist, 195.912 by 130.140
     - 195.912 by 130.140, fixed
   * - ``scan_order_hold_gap``
     - leaves by arrival at FF
     - leaves by hold gap at SS and FF
   * - ``sram_gate_hold_window``
     - gate net nearest the mean register arrival
     - most hold on the SRAM inputs within 40 ps of it
   * - ``joint_input_derate``
     - none
     - 1.45 for one setup repair
   * - ``eco_setup_margin``
     - 0 ps
     - 20 ps

Release 1.6 stays buildable from the files of releases 1.7 and 1.8: at either release commit, ``make
COMPACT_RELEASE=1.6 compact-gds`` rebuilds it in its own folders, and ``make released-check`` compares its netlists,
DEF and GDS with the sums of its release run.

Compact engine at 144 GBd (release 1.8)
---------------------------------------

Release 1.8 gives the 144 GBd product the compact engine of release 1.7 at 1125 MHz, in the 1.7 outline with the 1.7
pins, so that both products' chips take one engine footprint and the 144 GBd die saves 12% of the engine area 64 times,
as the 136 GBd die did in release 1.6. The levels are ``cpr_engine_compact_1125`` and ``cpr_pair_compact_1125``, with
the clock, mode, port and prefix names of the compact levels and the clocks and port budgets of the 1.5 grade
(section "Speed grade at 144 GBd"). The function is release 1.4's, cycle for cycle, judged by the locked bench.

.. list-table::
   :header-rows: 1

   * - Limit
     - 1.7 (``cpr_engine_compact``)
     - 1.8 (``cpr_engine_compact_1125``)
   * - ``core_clk``, ``axi_clk`` (ps)
     - 941, 1882
     - 888.889, 1777.778
   * - Port budgets, west in, east out, north-south, AXI (ps)
     - 376, 471, 329, 941
     - 355.2, 445.0, 310.8, 888.9
   * - Bench clock (ps), throughput at a full stream
     - 941, at least 4.25 GBd
     - 888, at least 4.5 GBd (4.5045)
   * - Each SRAM's power
     - 1.5 mW
     - 1.59 mW
   * - Power at TT on the bench
     - 75.0 mW
     - 79.4 mW
   * - Outline
     - 195.912 by 130.140 um
     - the same

The bench's clock runs on a 1 ps grid, where 888.889 ps would round to 889 ps and read 4.4994 GBd, so the bench runs at
888 ps (AXI 1776 ps), the nearest grid period not slower than the grade's. Timing uses 888.889 ps. Each SRAM's 1.5 mW
at 1062.5 MHz scales with the clock, since three of the four banks are accessed every cycle of a full stream. Uncertainty,
insertion, skew, the SLVT share and the drop split are absolute and unchanged.

Outline, pins and netlist. The die is 1.7's, and the LEF may differ from 1.7's only in the macro's name. The macro keeps
the name ``cpr_engine``, so the LEF equals 1.7's byte for byte, and the hand-off manifest tells the releases apart. The
range of starting utilization (56.0% to 56.5%) leaves about 60 um\ :sup:`2` over 1.7's 56.25%, some 165 scan registers,
so a retimed stage could only move registers. Release 1.8 lays out the 1.7 netlist itself: synthesis stays at 941 ps,
and the grade takes its speed from the layout.

Closure. The first placement misses by 15.5 ps at SS behind the trial tree, in 16 classes inside the datapath units
and between neighbours, with no port path among them (run r36). The layout's repair closes every class by cell choice,
and the 1.7 tree, scan order by hold gap, joint-input repair with its 1.45 derate and routed repair that keeps 20 ps
stand as they are. Three settings of the grade (``compact/grade_1125.tcl``) answer two own checks that the first layout
failed:

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.7
     - 1.8
     - Reason (run r36)
   * - ``scan_segment_leaves``
     - 10
     - 20
     - five scan links under -18 ps of hold gap at FF, from runs of late leaves under the pilot's gate
   * - ``spare_reach_share``
     - 0.90
     - 0.95
     - the framer's set left its north symbol registers out of reach (88.4% within 45 um)
   * - ``spare_registers_kept``
     - no
     - yes
     - setup repair swapped a spare register to LVT

Hold at FF and power are what faster cells eat. The repair takes SLVT to 16.3% of cells (1.7: 8.2%) and keeps hold at
FF at +11.9 ps at sign-off, so the grade needs no synthesis of its own, which release 1.5 took because its layout
repair kept only 6.1 ps of hold.

Arbitration of release 1.9
--------------------------

Release 1.9 hands both products the compact engine with the arbitration rule of the interface specification (section
"AXI4-Lite"): a read and a write go in the order in which they first became valid, and the write goes first on a tie,
so that neither a stream of reads nor one of writes can hold the other kind off. The rule before it let every read that
became valid later overtake a waiting write. The AXI unit keeps one register that says whether its waiting read came
first, where it kept one that said whether both had come together. No other function changes, and the function is
release 1.4's otherwise, cycle for cycle.

Both current levels carry the change, from one netlist synthesized at 941 ps as before: ``cpr_engine_compact`` at
1062.5 MHz, laid out with the settings of release 1.7 (``COMPACT_RELEASE=1.7``), and ``cpr_engine_compact_1125`` at
1125 MHz, with those of release 1.8 (the default). Limits, outline, pins and layout settings are those releases', with
the three changes below, which the new layouts called for.
The base and 1.4 units in ``rtl/`` carry the same change, so every flow of this checkout builds it. Releases 1.3 to 1.8
keep the old rule and are rebuilt from the release commit of 1.8.

Power grid. Rows stop at each SRAM's halo, and the nearest core M5 strap can stand most of its 5.4 um pitch away, so
the rails' ends beside the SRAM columns hang from one side. On the first 1062.5 MHz layout of the new netlist a clock
leaf buffer at such an end read 0.56% of drop on VSS, over the engine's 0.5% share. One more M5 strap pair now stands
0.2 um outside the halo on each side of both SRAM columns (four pairs), placed by query on the macros, at both grades.

Spare registers. A region's sets are taken in groups, and each group has one spare register. The register now stands
at the reach point of all the cells of its group's sets, where it stood among the gates of the group's middle set and
reached only that set's share of the unit (a second-pass demapper with two sets: 88.6% of its cells within 45 um).

Routing reserve. Horizontal routes across the SRAM column run on M6 alone over the macros, beside their pin edges, and
one to three M6 edges over bank 0 came a track over the 25% reserve. M6 keeps 20%, as M4 does. Both layouts then
route globally with no overflow.

Each pair is also timed flat in shift mode, from the pair's shift SDC, and at TT as well as SS and FF, so that flat
timing covers every mode and corner of the pair's own slack items (``make compact-flat-timing``).

Verification
------------

The testbench is written from this specification and the interface specification. It checks every LLR and status bit
against the reference model's cases, and asserts the constant latency. Its workload run streams back-to-back blocks,
prints the throughput and latency figures, and gives the activity for power.
