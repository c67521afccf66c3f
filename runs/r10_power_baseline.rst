r10: power baseline of release 1.0
==================================

Release 1.1 is to lower the engine's power, and this run records where the power of release 1.0 goes. It built no new
layout and ran neither the sign-off nor a simulation. ``make power-by-unit POWER_SIGNOFF_DIR=build/baseline_1.0`` read
the sign-off power report of the 1.0 layout again, with the script of commit 6d3ccfe. That layout is the one of
runs r08 and r09 (RTL of commit aff38f9), and the report's inputs name its final DEF with sha256 3c91368775715c84. The
report gives the power at TT on the testbench's workload run, with the activity of that run and the parasitics of the
final layout, one row for each leaf instance. Its pin activity was copied beside the report before the run, because the
next sign-off run empties the folder that holds it.

Every figure below comes from that report, read again by ``make power-by-unit`` in run r10. The script sums each kind
and fails unless the sums agree with the report's own figures within 0.01 mW, and they do.

Power report
------------

.. code-block:: text

   power: annotated  100 % (at least 95), of 452916 pins
   power: total      83.31 mW on the run test=workload, mode func, corner TT
   power_mw 83.314  internal_power_mw 52.265  switching_power_mw 17.898  leakage_power_mw 1.151
   macro_power_mw 35.999  sequential_power_mw 22.569  clock_power_mw 6.801  combinational_power_mw 17.945
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR
   drop are estimates

   power by unit: 509805 instances read, 105945 with power by unit, 403860 physical-only, total 83.314 mW against
   power_mw 83.314 mW

Power by kind
-------------

Registers are the scan flip-flops (the design has no latch). The clock tree is the 359 buffers named ``clkbuf_*``,
``sram_clock_*`` and ``axi_clock_delay_*`` and the five clock gates. We traced the final netlist back from every
register, gate and macro clock pin to the two clock ports, and found exactly these 364 instances on the way. Logic is
every other cell with power. The 403,860 taps and fill cells have no power and are left out.

.. list-table:: Power by kind in run r10
   :header-rows: 1

   * - Kind
     - Instances
     - Internal and switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
     - Sign-off figure (mW)
   * - SRAM
     - 8
     - 34.97
     - 1.03
     - 36.00
     - 43.2
     - 36.00 (``macro_power_mw``)
   * - registers
     - 14,138
     - 22.56
     - 0.01
     - 22.57
     - 27.1
     - 22.57 (``sequential_power_mw``)
   * - clock tree
     - 364
     - 6.80
     - 0.00
     - 6.80
     - 8.2
     - 6.80 (``clock_power_mw``)
   * - logic
     - 91,435
     - 17.84
     - 0.11
     - 17.95
     - 21.5
     - 17.95 (``combinational_power_mw``)
   * - total
     - 105,945
     - 82.16
     - 1.15
     - 83.31
     - 100.0
     - 83.31 (``power_mw``)

The SRAM row adds the 1.5 mW that the sign-off counts for each macro on top of its Liberty power (12.00 mW for the
eight ``fakeram_32x46``), as ``macro_power_mw`` does.

Power by unit
-------------

Units are those of the table of cells by unit, and the SRAM macros have a row of their own. Every instance with power
matched a unit.

.. list-table:: Power by unit in run r10
   :header-rows: 1

   * - Unit
     - SRAM (mW)
     - Registers (mW)
     - Clock tree (mW)
     - Logic (mW)
     - Leakage (mW)
     - Total (mW)
   * - first-pass demappers (4)
     -
     - 4.59
     -
     - 2.67
     - 0.02
     - 7.28
   * - second-pass demappers (4)
     -
     - 4.12
     -
     - 2.67
     - 0.02
     - 6.81
   * - ``cpr_fit``
     -
     - 2.13
     -
     - 0.71
     - 0.01
     - 2.85
   * - first-pass rotators (4)
     -
     - 2.45
     -
     - 2.68
     - 0.01
     - 5.15
   * - second-pass rotators (4)
     -
     - 2.42
     -
     - 2.63
     - 0.01
     - 5.06
   * - ``cpr_error`` (4)
     -
     - 1.79
     -
     - 2.04
     - 0.01
     - 3.83
   * - ``cpr_accum``
     -
     - 1.28
     -
     - 1.33
     - 0.01
     - 2.61
   * - ``cpr_pilot``
     -
     - 0.63
     -
     - 0.28
     - 0.00
     - 0.91
   * - ``cpr_line`` (2)
     -
     - 1.04
     -
     - 0.32
     - 0.01
     - 1.37
   * - ``cpr_sched``
     -
     - 0.72
     -
     - 0.03
     - 0.00
     - 0.74
   * - ``cpr_axi``
     -
     - 0.11
     -
     - 0.00
     - 0.00
     - 0.11
   * - ``cpr_bank_read``
     -
     - 0.29
     -
     - 0.12
     - 0.00
     - 0.41
   * - ``cpr_llr_out``
     -
     - 0.50
     -
     - 0.05
     - 0.00
     - 0.55
   * - ``cpr_frame``
     -
     - 0.34
     -
     - 0.03
     - 0.00
     - 0.37
   * - ``cpr_ts``
     -
     - 0.16
     -
     - 0.00
     - 0.00
     - 0.16
   * - ``cpr_reset``, ``cpr_clock_gate``
     -
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.02
   * - ``cpr_sram_32x46`` wrappers (8)
     -
     -
     -
     - 0.00
     - 0.00
     - 0.00
   * - top level
     -
     -
     -
     - 0.41
     - 0.00
     - 0.41
   * - clock tree
     -
     -
     - 6.78
     -
     - 0.00
     - 6.78
   * - hold buffers
     -
     -
     -
     - 0.74
     - 0.00
     - 0.74
   * - timing repair and port buffers
     -
     -
     -
     - 1.14
     - 0.01
     - 1.15
   * - SRAM macros (8)
     - 34.97
     -
     -
     -
     - 1.03
     - 36.00
   * - total
     - 34.97
     - 22.56
     - 6.80
     - 17.84
     - 1.15
     - 83.31

The demappers take 14.09 mW and the rotators 10.21 mW, 29% of the total between them. Registers take more power than
logic in every unit except the rotators, the error units and the accumulator, where they take slightly less.

Where the power goes
--------------------

The eight SRAM macros take 36.00 mW, 43% of the total. Of this, 12.00 mW is the counted power and 1.03 mW leakage.
Almost all of the remaining 22.97 mW is the macros' clock pins. The macro's Liberty view charges 1.345 pJ for every edge
of its clock pin, which is 2.86 mW at 1062.5 MHz and all but 0.4 uW of each macro's internal power, while the switching
power of all eight macros together is 0.09 mW. The clock pin is charged in every cycle, with or without an access. In
the workload each macro's chip enable is high in 69.5% of cycles, so about 7.0 mW (30.5% of 22.87 mW) goes to clock
edges that access nothing.

The 14,138 registers take 22.57 mW, 27% of the total, about 1.6 uW each. With the pin activity given, the script also
sums the registers by name across their bits and lanes, with their output toggles. The 117 groups whose outputs toggle
in under 1% of cycles hold 3,744 registers and take 4.25 mW, yet are clocked in 89% of cycles on average. The demappers
hold 3.22 mW of it: ``cost_step_1`` and ``cost_step_2`` (1,728 registers, 2.07 mW), ``prior_held``, ``scale_held``,
``shift_held``, ``shift_1``, ``shift_2``, ``select_3``, ``above_3`` and the compare registers ``near_equal_2`` and
``far_less_2``. Most of them are copies of the configuration or values computed from it (the cost steps, priors, scale
and shifts), and the workload keeps one configuration through its 128 blocks. They sit behind the pass clock gates,
whose enable is high in 93% of cycles. The configuration slots of ``cpr_sched`` (``captured_config``, ``pass1_config``,
``fit_config`` and ``pass2_config``, 220 registers, 0.28 mW) are clocked in every cycle. The configuration registers of
``cpr_axi`` (priors, scale, shifts and pilot fields) sit behind their own clock gate and are clocked in 0.3% of cycles,
so they cost almost nothing.

.. list-table:: Register groups whose outputs toggle in under 1% of cycles, run r10
   :header-rows: 1

   * - Register group
     - Registers
     - Power (mW)
     - Clocked (% of cycles)
     - Output toggles (% of cycles)
   * - ``g_pass1[*].u_pass1_demap.cost_step_1``
     - 432
     - 0.52
     - 93.3
     - 0.00
   * - ``g_pass1[*].u_pass1_demap.cost_step_2``
     - 432
     - 0.52
     - 93.3
     - 0.00
   * - ``g_pass2[*].u_pass2_demap.cost_step_1``
     - 432
     - 0.52
     - 93.3
     - 0.00
   * - ``g_pass2[*].u_pass2_demap.cost_step_2``
     - 432
     - 0.52
     - 93.3
     - 0.00
   * - ``g_pass1[*].u_pass1_demap.prior_held``
     - 128
     - 0.15
     - 93.3
     - 0.00
   * - ``g_pass2[*].u_pass2_demap.prior_held``
     - 128
     - 0.15
     - 93.3
     - 0.00
   * - ``g_pass1[*].u_pass1_demap.g_weight.select_3``
     - 80
     - 0.10
     - 93.3
     - 0.00
   * - ``g_pass1[*].u_pass1_demap.g_weight.above_3``
     - 80
     - 0.10
     - 93.3
     - 0.03
   * - ``g_pass2[*].u_pass2_demap.g_llr.above_3``
     - 80
     - 0.10
     - 93.3
     - 0.03
   * - ``u_fit.overflow_mask``
     - 75
     - 0.09
     - 93.4
     - 0.02
   * - ``u_fit.round_phase``
     - 70
     - 0.09
     - 93.4
     - 0.04
   * - ``u_sched.pass1_config``
     - 65
     - 0.08
     - 100.0
     - 0.00
   * - all 117 such groups
     - 3,744
     - 4.25
     - 88.7
     - 0.06

Cycles are those of ``core_clk`` (2.1254e9 edges a second in the workload). A group's power includes its leakage, and
its clocked and toggle rates are means over its registers.

The clock tree takes 6.80 mW (8%) and the logic 17.95 mW (22%). Leakage is 1.15 mW, of which the macros hold 1.03 mW.

As measured, the tables point at two amounts of power spent without a change of state: about 7.0 mW in SRAM clock
edges without an access, and 4.25 mW in registers clocked in most cycles whose outputs hardly change, three quarters
of it in the demappers.

Not checked
-----------

* Power at SS and FF. The sign-off reports TT only.
* Glitch power. The activity comes from a simulation without cell delays.
* The SRAM's share rests on its typical-only Liberty view and on the counted 1.5 mW, so it is an estimate.
* Other workloads. The workload holds one configuration, so registers that follow the configuration show no toggles.
  Workloads that reconfigure every few blocks were not measured.
* The split of a register's internal power between its clock pin and its data pins. The report gives one figure for
  each instance.
* The trace of the clock tree in the final netlist was a check by hand and is not committed. The script finds the tree
  by instance and cell names.
* ``make power-by-unit-bad`` ran and passed, so a short row stops the script. Its other failures (a missing file or
  figure, a non-numeric field, an instance outside every unit, a sum off the report) were tried on copies of that case
  outside this run.
