r14: LINE register as an ECO on the 1.1 layout
==============================================

Release 1.2 adds the read-only ``LINE`` register (offset 0x050). The engine had been released at 1.1 (commit 25fa7bf,
run r13), so the change was made on the 1.1 final database: ``eco/line_eco.tcl`` adds the cells, places them in free
sites with every 1.1 cell locked, routes only the nets that it touches, and hands the result to the 1.1 final stage,
GDS merge and view scripts, which run unchanged on ``build/eco/pnr``. The RTL change is ``eco/rtl.patch``, at the
register boundaries of the netlist change: ``u_fit.line_loaded`` is the one new register, and only ``rdata_hold`` and
``rresp_hold[1]`` in ``cpr_axi`` get new next-state functions. Run r14 is the ECO's sign-off with ``--record``
(``signoff/cpr_engine_eco.toml``) and the own checks on its database.

The netlist change
------------------

The 1.1 netlist has no spare cells, so the ECO places new ones. Each register drives QN alone, so the decode is built on
the complements:

* ``line_loaded``: an SDFH scan flop on the fitter's gated clock leaf, with an AOI21 for its next state (cleared by
  reset stage 2, set with ``step[13]``), stitched into scan chain 2 in front of ``line_slope[17]``.
* Read decode: two AND5, an OR5 and a NAND3 for state GRANT_READ, word 0x014 and a running core, and an OR3 with
  ``line_loaded`` for the data select. Four buffers at the state register carry its bits to the decode.
* An OA21 clears ``rresp_hold[1]`` for a read of ``LINE`` while the core runs.
* 28 NOR2 select the line's bits, and 32 OR2 join them to the ``rdata_hold`` inputs. The old read multiplexer gives 0
  for word 0x014, so an OR is enough.

That is 72 cells against the review's estimate of 72 (goal at most 144).

First layout and its cause
--------------------------

The first layout (68 cells, no buffers at the state register, each new cell at the mean of its nets) kept the timing of
1.1 and routed clean, but ``make views-compare``, which times the 1.1 and 1.2 views alone and lists the port arcs that
differ, showed the chip team's timing moved:

.. code-block:: text

   views: SS s_axi_arready setup: 2 arcs differ by -53.5 to -43.7 ps
   views: SS m_axi_rready setup: 2 arcs differ by -51.2 to -42.1 ps
   views: SS m_axi_rdata setup: 64 arcs differ by -76.1 to -29.3 ps

The decode's wires loaded the AXI state register, which drives the ready outputs, and the placer had put each OR
between its nets, so the forwarded read data crossed a detour. Four buffers placed at the state register and the OR and
OA gates placed at their registers brought these to:

.. code-block:: text

   views: SS s_axi_arready setup: 2 arcs differ by -11.8 to -9.8 ps
   views: SS m_axi_rready setup: 2 arcs differ by -12.1 to -10.2 ps
   views: SS m_axi_rdata setup: 64 arcs differ by -42.2 to -27.5 ps

The OR on the read data is part of the change, so ``m_axi_rdata`` and ``m_axi_rresp`` keep it. Every other arc moved
by less than 9 ps, and the LEF is the same as 1.1's, byte for byte.

The stage times the paths through the new cells after extraction and runs a repair round only for a setup miss, a
broken limit or hold under the flow's margin. None was needed:

.. code-block:: text

   eco: 72 cells added
   eco: 152 nets to route
   eco: 0 router violations
   timing: through the new cells on extracted wires, setup 214.9 ps at SS, hold 44.4 ps at FF
   eco: timing met, no repair round 1

The comparison with the resynthesized RTL
-----------------------------------------

The sign-off compares the ECO's netlist with the patched RTL synthesized afresh, register by register. Synthesized
afresh, the patched RTL got other adder and multiplier structures than the 1.1 netlist that the ECO edits, and 88
arithmetic registers stayed undecided. ``make eco-synth`` now synthesizes the 1.1 RTL again to write how its operators
were built (which must, and does, give the 1.1 netlist byte for byte) and builds the patched RTL with them. 411 of 502
operators followed, and 60 registers stayed undecided, 7 at four and at sixteen times the patience:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 864 s
           error registers: 7 of 14159 registers' next states are undecided: g_pass2[0].u_pass2_demap.distance_1[1][9],
           g_pass2[3].u_pass2_demap.distance_1[1][8], g_pass2[3].u_pass2_demap.distance_1[1][9],
           u_accum.term_weight_nn_3[14], u_accum.term_weight_nn_3[15] and 2 more

None of these is in the ECO's cones. The frozen table therefore also keeps the logic of every register of the 1.1 final
layout but the 35 that the change gives new logic (``rdata_hold``, ``rresp_hold[1]``, ``line_loaded``, and
``line_slope[17]``, whose scan input is now ``line_loaded``), and that check passes. The item stands in
``signoff/pending`` as a 'tool:' row. eqcheck on the ECO's netlist against the patched RTL ended inconclusive within its
1800 s budget, both with the 1.1 synthesis's stages and with the patched one's, so no own proof stands beside it.

The specification's edge
------------------------

The bench written from the specification failed its ``line`` and ``weights`` runs: a read at the AXI edge that ends a
block's cycle 95 already saw the new line, where the interface had said cycle 96. The fitter's output registers load at
the end of cycle 95, and the second pass's slot register takes the line at the end of cycle 96. The specification had
given cycle 96 for the fitter too. The interface, the schedule, the fit slot and the gate table now give cycle 95, the
model and the bench follow them, and the RTL is as in 1.1.

Results
-------

.. code-block:: text

   SIGNOFF FAIL cpr_engine_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels,
     faults, record
   cells_added=72 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=183
   power_mw=73.296 setup_slack_ns=0.032536 hold_slack_ns=0.012163 clock_skew_ns=0.031308 ir_drop_pct=0.31329
   mutants_percent=100 control_mutants_percent=100 lines_percent=98.679 branches_percent=97.797
   PASS  rtl          7 of 7 items passed, 2031 s
           note: not a full proof: 1344 of 43097 compare points rest on 20000 random cycles

The frozen check of this run kept ports, pins, pin order, outline, placement and the clock tree (7 of 7, with
``line_loaded`` the one new clock sink). The logic item was added afterwards and passed on the same layout (8 of 8,
``--only frozen``).

.. list-table:: 1.1 (run r13) against the ECO (run r14), engine sign-off
   :header-rows: 1

   * - Figure
     - 1.1
     - ECO
   * - setup at SS, hold at FF (ps)
     - +32.5, +12.2
     - +32.5, +12.2
   * - power at TT on the workload (mW)
     - 73.27
     - 73.30
   * - cell area, wire length
     - 15,480.7 um2, 499,998 um
     - 15,487.4 um2, 501,681 um
   * - timed endpoints
     - 56,986
     - 56,990
   * - clock skew by the sign-off (ps)
     - 29.5
     - 31.3
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - static drop in the engine
     - 0.31%
     - 0.31%

The bench of the ECO is the locked bench with ``eco/bench.patch``: every run checks ``LINE`` against the model after
each block where the bus has room, and the ``line`` run covers reads after each reset, at and after the change edge,
during a core reset, a write, aborts, ``fit_phase_en`` low and both signs of the slope. The locked bench, unpatched,
fails on the patched RTL in exactly the two checks of its probe of 0x050 (``make eco-locked-bench``).

Not checked
-----------

* The pair bench does not see the exact edge at which ``LINE`` changes, which is left to the engine bench.
* The new paths are timed, not simulated with delays.
