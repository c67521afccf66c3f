r24: release 1.4, spares left, picture and power on one workload
=================================================================

Run r24 reads the layouts of release 1.4 as they stand and builds nothing: the 1.3 final DEF (``5689be593f35f81b...``)
and the ECO's (``1f926d3d699ebd21...``) are those of run r22, and the 1125 MHz grade's layout is the one signed off for
release 1.5 in the working build, whose sign-off passed (``3a6c4fe20b5fa899...``). The checks are those of commits 492fa3b, 2eb16b1 and 274d5cd. Three findings of
release 1.4 are mended: the layout picture still showed the 1.2 change, the spare check had never seen the spares that
the change used, and the 1.4 power figure was on another workload than 1.3's.

Picture of the change
---------------------

``make eco-picture`` draws ``doc/cpr_engine_eco_layout.png`` from the two final DEFs and the ECO's list of spares. It
marks the 16 spares by group, draws the wires that the ECO added (the segments of the 38 touched nets that the 1.3 DEF
lacks), shows the 1,662 spares left faintly and magnifies the change below the engine.

.. code-block:: text

   picture: 16 spares used (axi 10, frame 5, pass1_rotate0 1), 1662 left, 399 new wire segments of 571.5 um on 38
            nets, 760 by 1180 pixels, doc/cpr_engine_eco_layout.png

Spares left on the 1.4 layout
-----------------------------

``make eco-spare-check`` runs the final spare check on the ECO's DEF with the spares of ``eco_spares.tsv`` counted as
used. The list must name exactly the spares whose data inputs have left their tie cells, and it does. The check fails:
the change took the framer's spare register and that of the lane-0 first-pass rotator, and ``u_frame`` now has no spare
register on ``core_clk`` within 45 um of 90% of its cells.

.. code-block:: text

   spare reach: 16 spares used by build/eco/pnr/reports/eco_spares.tsv, the same 16 that have an input off their ties
   spare reach: u_frame (core_clk): 515 cells, the yardstick within 45 um of 70.9% of them, 90% within 48.8 um, by kind
                OR2 42.1, NOR2 41.9, AND5 41.0, OR5 30.6, INV or BUF 27.3, AOI21 25.1, OA21 26.1, register on core_clk
                48.8: FAIL, short of register on core_clk
   CHECK spare-reach FAIL 33 of 34 units have the yardstick within 45 um of 90% of their cells (least 70.9%), 1662
         spare cells of 154.0 um2; 1 units short of reach (u_frame)

.. list-table:: Units whose reach moved, 90% of their cells within (um)
   :header-rows: 1

   * - Unit
     - Kind that moved most
     - 1.3
     - 1.4
     - Cells within 45 um, 1.3 and 1.4
   * - ``u_frame``
     - register on ``core_clk``
     - 23.3
     - 48.8
     - 99.4%, 70.9% (FAIL)
   * - ``g_pass1[0].u_pass1_rotate``
     - register on ``core_clk``
     - 20.7
     - 40.4
     - 100%, 99.8%
   * - ``u_line1``
     - AND5
     - 30.5
     - 38.9
     - 100%, 100%
   * - ``u_axi``
     - AND5, OA21
     - 37.2, 25.2
     - 38.6, 26.8
     - 90.8%, 90.8%

Ten other units lose a few microns in some kind and all keep 100%. ``u_axi`` stays at 90.8%, held there by its
register on ``axi_clk`` at 45.0 um, which the change did not take. The spares left by kind are AND5 46, AOI21 46, BUF
94, INV 92, NAND2 91, NOR2 468, OA21 45, OAI21 47, OR2 515, OR5 46, XOR2 47, ties 94, registers 30 on ``core_clk`` and
1 on ``axi_clk``. On the 1.3 layout ``make spare-check-final``'s command gives the same lines before and after the
change of ``scripts/spare_reach.py`` (PASS, 34 of 34, least 90.8%), and so does ``make spare-check``'s on the placed
layout (least 91.6%) with the three bad inputs of ``make spare-check-bad``.

We keep the check as it is. A second metal-only change that needs a register on ``core_clk`` in the framer must take
one from further away (48.8 um covers 90% of its cells), or build it from the remaining gates. ``make
eco-spare-check-bad`` shows the check fail on two bad inputs: a list without the rotator's register (``1 spares with an
input off their ties are not listed``) and a case that marks the AXI spare register used too (``u_axi`` short of a
register on ``axi_clk``).

Power on one workload
---------------------

The sign-off's power check takes its activity from one run of the design's bench on the final netlist, the run named
*workload*, at the signed-off period, and refuses the run if it fails (``error run: the workload test=workload fails on
the final netlist``). The 1.4 bench's workload sends a stray word and reads ``STATUS`` after each block until it has
seen ``STRAY`` held through 32 blocks. On the 1.3 RTL it never sees the flag, so it reads ``STATUS`` after all 128
blocks: 272 AXI transactions against 223, and the run ends 30 core cycles sooner. That run would not be the same
workload even if the power check took it.

We therefore take the locked bench's workload for all three, the one that the 1.3 sign-off and the 75.0 mW target were
measured on. On the 1.4 RTL it sends the same stimulus, cycle for cycle, and fails only its read of ``ID``
(``expected 43505201, seen 43505202``). 1.4 and the grade run a copy of the locked bench that expects 0x43505202 and is
equal in every other line (``signoff/cpr_engine_power_eco.toml``, ``signoff/cpr_engine_power_1125.toml``), and 1.3 runs
its own sign-off configuration. ``make power-workload`` runs the three power checks one at a time and writes the table.
It refuses runs whose logs show another workload, and ``make power-workload-bad`` shows that on a case with other AXI
reads.

.. code-block:: text

   scenario workload: 4300 stimulus cycles, 4096 LLR words, 128 block starts, 0 aborts
   sustained stretch: 4096 words in 4096 core cycles
   AXI: 138 local and 0 forwarded transactions, 0 cycles of requests refused in reset, 0 cancelled by reset
   SIGNOFF clock core_clk 4420 cycles in each of the three runs

.. list-table:: The three layouts on one workload
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - 1125 MHz grade
   * - core clock of the run
     - 941 ps
     - 941 ps
     - 889 ps
   * - run length
     - 4,160.2 ns
     - 4,160.2 ns
     - 3,930.3 ns
   * - power on the locked bench's workload
     - 72.967 mW
     - 72.969 mW
     - 77.587 mW
   * - energy over the run
     - 303.55 nJ
     - 303.56 nJ
     - 304.94 nJ
   * - energy per symbol carried
     - 18.527 pJ
     - 18.528 pJ
     - 18.612 pJ
   * - power in the sign-off's own run, as recorded before
     - 72.97 mW (locked bench)
     - 72.22 mW (1.4 bench)
     - 76.79 mW (1.4 bench)

.. list-table:: Power by unit on the locked bench's workload at TT (mW)
   :header-rows: 1

   * - Unit
     - 1.3
     - 1.4
     - 1125 MHz grade
   * - first-pass demappers (4)
     - 5.737
     - 5.737
     - 6.356
   * - second-pass demappers (4)
     - 5.237
     - 5.237
     - 5.786
   * - ``cpr_fit``
     - 2.902
     - 2.902
     - 3.064
   * - first-pass rotators (4)
     - 5.189
     - 5.189
     - 5.620
   * - second-pass rotators (4)
     - 5.090
     - 5.090
     - 5.517
   * - ``cpr_error`` (4)
     - 3.856
     - 3.856
     - 4.121
   * - ``cpr_accum``
     - 2.627
     - 2.627
     - 2.801
   * - ``cpr_pilot``
     - 0.917
     - 0.917
     - 0.985
   * - ``cpr_line`` (2)
     - 1.370
     - 1.370
     - 1.456
   * - ``cpr_sched``
     - 0.833
     - 0.833
     - 0.877
   * - ``cpr_axi``
     - 0.119
     - 0.119
     - 0.128
   * - ``cpr_bank_read``
     - 0.490
     - 0.490
     - 0.528
   * - ``cpr_llr_out``
     - 0.620
     - 0.620
     - 0.659
   * - ``cpr_frame``
     - 0.650
     - 0.651
     - 0.661
   * - ``cpr_ts``
     - 0.203
     - 0.203
     - 0.183
   * - ``cpr_reset``, ``cpr_clock_gate``
     - 0.022
     - 0.022
     - 0.036
   * - ``cpr_sram_32x46`` wrappers (8)
     - 0.089
     - 0.089
     - 0.094
   * - top level
     - 0.003
     - 0.003
     - 0.004
   * - spare cells
     - 0.042
     - 0.042
     - 0.045
   * - clock tree
     - 6.090
     - 6.091
     - 6.459
   * - hold buffers
     - 0.518
     - 0.518
     - 0.901
   * - timing repair and port buffers
     - 1.252
     - 1.252
     - 1.261
   * - SRAM macros (8)
     - 29.108
     - 29.108
     - 30.045
   * - total
     - 72.967
     - 72.969
     - 77.587

Energy per symbol is the sign-off's ``workload_energy_nj`` over the whole run (4,420 core cycles, reset and drain
included) divided by the 16,384 symbols carried (4,096 LLR words of four symbols). At a full stream the same power
gives 17.17 (1.3 and 1.4) and 17.24 (the grade) pJ per symbol slot (power over four symbols a cycle).

1.4 on the 1.3 workload is 72.969 mW, 0.002 mW over 1.3, so the 0.75 mW between the recorded 72.97 and 72.22 mW was the
workload's. The 1.4 bench's run is 60 core cycles longer (4,480), and those cycles are nearly idle (about 1 nJ more
energy in all), so its mean power is lower.

The grade takes 77.587 mW, under its 79.4 mW goal, and 0.46% more energy per symbol than 1.4. At the same energy it
would take 77.26 mW. Beyond the ratio of the clocks it spends about 1.0 mW more in its logic, mostly in the demappers
(+0.52 mW), the hold buffers (+0.35 mW) and the rotators (+0.25 mW), while the fixed 12 mW of the SRAMs, which does not
scale with the clock, hides 0.71 mW of it. On the 1.4 bench's workload, which its own sign-off runs, the grade takes
76.79 mW, lower for the same reason as 1.4's 72.22 mW.

Not checked
-----------

* The power figures are at TT without glitches, and each SRAM carries the sign-off's fixed 1.5 mW beside its Liberty
  power at either clock, so about 12 mW of each figure does not scale with the clock and the energy per symbol of the
  grade is an estimate.
* The locked workload sends no stray word, so the ``STRAY`` logic of 1.4 and the grade is idle in it.
* The bench's clock has a resolution of 1 ps, so the grade's workload runs at 889 ps (1124.9 MHz), within the power
  check's 1%.
* ``make spare-check-final`` and ``make spare-check-bad`` were not run through make, because the content
  stamps in this checkout would make both rerun synthesis and the 1.3 layout. Their commands were run on the files as
  they stand.
* The picture draws wires as segments of their DEF paths without vias or patches.
