Runs
====

One row for each run that decided something. Slack is in ps at SS (setup) and at FF (hold). Each record names the
commit of its RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - -424
     -
     -
     -
     -
     - 14,284 (cells)
     - ``r01_first_synthesis.rst``
   * - r02
     - synthesis
     - -163
     -
     -
     -
     -
     - 13,949 (cells)
     - ``r01_first_synthesis.rst``
   * - r03
     - placement
     - +4.3 (ideal clocks), -11.5 (trial tree)
     - 0, -145
     -
     - 0 (trial route)
     -
     - 28,120 die
     - ``r03_trial_placement.rst``
   * - r04
     - GDS
     - +30.3
     - 0
     - +11.8
     - 0
     - 0
     - 28,120 die
     - ``r04_first_route.rst``
   * - r05
     - sign-off
     - +33.9
     - 0
     - +8.7
     - 0
     - 0
     - 28,976 die
     - ``r05_first_signoff.rst``
   * - r06
     - sign-off
     - +35.4
     - 0
     - +11.5
     - 0
     - 0
     - 28,976 die
     - ``r06_grid_for_drop.rst``
   * - r07
     - sign-off of the pair
     - -189 (ports, views), +13.5 (flat)
     -
     - -219 (ports, views), +12.0 (flat)
     - 0
     - 0
     - 64,708 die
     - ``r07_pair.rst``
   * - r08
     - sign-off of both levels
     - +36.3; pair -190.5 (ports, views), +14.0 (flat)
     - 0
     - +11.0; pair -169.6 (ports, views), +11.9 (flat)
     - 0
     - 0
     - 28,976 die
     - ``r08_port_hold.rst``
   * - r09
     - release, fresh clone, both levels
     - +36.3; pair as r08
     - 0
     - +11.0; pair as r08
     - 0
     - 0
     - 28,976 die
     - ``r09_release.rst``
   * - r10
     - sign-off power report of the 1.0 layout, read again (no new layout)
     -
     -
     -
     -
     -
     -
     - ``r10_power_baseline.rst``
   * - r11
     - RTL checks (design, bench, coverage, mutants) with the clock gate bench, both levels
     -
     -
     -
     -
     -
     -
     - ``r11_gate_bench.rst``
   * - r12
     - sign-off of both levels with the SRAM and configuration gates
     - +32.5; pair -232.4 (ports, views), +23.8 (flat)
     - 0
     - +12.2; pair -167.3 (ports, views), +12.7 (flat)
     - 0
     - 0
     - 28,976 die
     - ``r12_clock_gating.rst``
   * - r13
     - release 1.1, fresh clone, both levels
     - +32.5; pair as r12
     - 0
     - +12.2; pair as r12
     - 0
     - 0
     - 28,976 die
     - ``r13_release_1_1.rst``
   * - r14
     - ECO of the LINE register on the 1.1 layout, sign-off of the ECO
     - +32.5
     - 0
     - +12.2
     - 0
     - 0
     - 28,976 die, 72 cells added
     - ``r14_line_eco.rst``
   * - r15
     - ECO's final configuration, pair on the ECO's views
     - +32.5; pair as r12
     - 0
     - +12.2; pair as r12
     - 0
     - 0
     - 28,976 die
     - ``r15_pair_on_eco.rst``
   * - r16
     - release 1.2, fresh clone, base, ECO and pair
     - +32.5; pair as r15
     - 0
     - +12.2; pair as r15
     - 0
     - 0
     - 28,976 die, 72 cells added
     - ``r16_release_1_2.rst``
   * - r17
     - placement, synthesis by unit against flat
     - -11.3 by unit, -12.6 flat (trial tree)
     - -45.5, -79.4
     -
     - 0 (trial route)
     -
     - 14,174.7 and 14,171.9 (cells)
     - ``r17_synthesis_by_unit.rst``
   * - r18
     - GDS and sign-off, trial layouts of the 1.3 base
     - +32.6 (before the input margin)
     - 0
     - +11.0
     - 3, 1, then 0
     - 0
     - 28,976 die, 1,678 spare cells
     - ``r18_base_1_3.rst``
   * - r19
     - release 1.3, fresh clone, both levels
     - +33.3; pair -193.3 (flat +12.0)
     - 0
     - +10.7; pair -174.1 (flat +11.2)
     - 0
     - 0
     - 28,976 die, 1,678 spare cells
     - ``r19_release_1_3.rst``
   * - r20
     - ECO on the 1.3 layout, trials of its route
     - +26.8 (flow, final stage); new paths +215.7
     - 0
     - +11.2 (flow); new paths +51.2
     - 0
     - 0 router violations
     - 28,976 die, 16 spares used, no cell added
     - ``r20_stray_eco.rst``
   * - r21
     - sign-off of the ECO, working build
     - +32.8
     - 0
     - +10.7
     - 0
     - 0
     - 28,976 die, 0 cells added, removed, moved or resized
     - ``r21_eco_signoff.rst``
   * - r22
     - release 1.4, fresh clone, the 1.3 base, the ECO and the pair
     - +32.8 (1.3 base +33.3); pair -193.5 (flat +12.0)
     - 0
     - +10.7; pair -174.1 (flat +11.2)
     - 0
     - 0
     - 28,976 die, 16 spares used, 0 cells added
     - ``r22_release_1_4.rst``
   * - r23
     - gap of the 144 GBd grade by path class, and its closure two ways (1.4 netlist repaired, resynthesis at 1125 MHz)
     - 1.4 layout at 888.9 ps -25.3; grade +20.5 (flow's timing)
     - -5424.0 (1.4 layout); 0
     - +12.0 (flow's timing)
     - 0
     - 0
     - 28,976 die, 6.27% SLVT
     - ``r23_speed_grade_gap.rst``
   * - r24
     - release 1.4 read as built: spares left (``u_frame`` short of a register), picture, power of 1.3, 1.4 and the
       1125 MHz grade on one workload
     - not timed
     -
     - not timed
     -
     -
     - 16 spares used, 1,662 left; 72.967, 72.969 and 77.587 mW
     - ``r24_release_1_4_findings.rst``
   * - r25
     - sign-off of the 144 GBd grade and its pair, working build; spare position, ``scan_en`` slews, flat timing
     - +30.8; pair -200.3 (flat +21.6)
     - 0
     - +11.3; pair -160.8 (flat +11.9)
     - 0
     - 0
     - 28,976 die, 76.79 mW, 6.33% SLVT
     - ``r25_speed_grade_signoff.rst``
   * - r26
     - release 1.5, fresh clone: 1.3 base, 1.4 ECO and pair, the 144 GBd grade and its pair
     - +30.8 (1.4 +32.8, 1.3 +33.3); pair -200.3 (flat +21.6)
     - 0
     - +11.3; pair -160.8 (flat +11.9)
     - 0
     - 0
     - 28,976 die, 76.79 mW, 6.33% SLVT
     - ``r26_release_1_5.rst``
   * - r27
     - area baseline of the 1.4 layout for release 1.6: area by unit and kind, registers by cut, slack by class, hold
       buffers by cause, lever estimates
     - +26.8
     - 0
     - +11.2
     - 0
     - 0
     - 15,515 cells, 15,524 counted; 1,574 to 1,697 to remove
     - ``r27_area_baseline.rst``
   * - r28
     - compact engine: RTL changes at synthesis, die from the netlist, cluster and spares for the smaller core, scan
       chains by clock leaf, first sign-off and own checks
     - +31.7 (flow +17.5)
     - 0
     - +11.9
     - 0
     - 0
     - 25,496 die, 13,560 counted, 10,301 registers, 66.63 mW
     - ``r28_compact_engine.rst``
   * - r29
     - release run of 1.6 from a fresh clone of d9a6da6: compact engine PASS, its pair OPEN on 'tool:' rows, released
       engines rebuilt bit for bit, power on one workload
     - +31.7
     - 0
     - +11.9
     - 0
     - 0
     - 25,496 die, 67.30 mW and 17.09 pJ a symbol on the locked workload
     - ``r29_release_1_6.rst``
   * - r30
     - the three skews of the 1.6 tree traced to their sinks, arrivals and parasitics; one definition in the
       specification
     - +31.7
     - 0
     - +11.9
     - 0
     - 0
     - 1.6 layout, skew 34.6 by the definition
     - ``r30_clock_skew_readings.rst``
   * - r31
     - hold buffers at the SRAM inputs: the SRAM gates' nets and the write registers' placement; gates chosen for the
       hold of their inputs
     - flow +22.1 (trial)
     - 0
     - flow +12.5 (trial)
     - 0
     - 0
     - SRAM hold buffers 170 to 57 (trial from the 1.6 placement)
     - ``r31_sram_input_hold.rst``
   * - r32
     - scan links between leaves: the clock derate on the path two leaves do not share; chains ordered by hold gap at
       SS and FF
     - flow +18.0 (trial)
     - 0
     - flow +12.2 (trial)
     - 0
     - 0
     - hold buffers between two leaves 75 to 9 (trial)
     - ``r32_scan_links.rst``
   * - r33
     - joint inputs: the layout tool's timer picks gates of distinct nets by instance name; those gates repaired under a
       derate
     - flow +17.5 (trial)
     - 0
     - flow +12.5 (trial)
     - 0
     - 0
     - pair with joint inputs -2.8 to +17.5 (trial)
     - ``r33_joint_inputs.rst``
   * - r34
     - closure of 1.7 with the sign-off's timing, make signoff on the working checkout (21 of 22), the scan order and
       the joint-input repair fixed after it
     - +33.3, then +34.7 (trial)
     - 0
     - +12.1, then +12.0
     - 0
     - 0
     - 25,496 die, the 1.6 outline
     - ``r34_compact_closure.rst``
   * - r35
     - release run of 1.7 from a fresh clone: compact engine PASS, its pair OPEN on 'tool:' rows, releases 1.3 to 1.6
       rebuilt bit for bit, power on one workload
     - +34.7
     - 0
     - +12.0
     - 0
     - 0
     - 25,496 die, 67.23 mW and 17.07 pJ a symbol on the locked workload
     - ``r35_release_1_7.rst``
   * - r36
     - the 1.7 netlist at 888.889 ps: gap by class at the first placement, six layouts, three settings of the grade
     - -15.5 at placement; +20.1 (flow, chosen); sign-off +26.9
     - -674.4 at placement, then 0
     - +12.1 (flow); sign-off +11.9
     - 0 (1 in attempt 4)
     - 0
     - 25,496 die, the 1.7 outline; SLVT 16.3%
     - ``r36_compact_grade_closure.rst``
   * - r37
     - ``make signoff-released``: the sign-offs and own checks of releases 1.3 to 1.5 and 1.7, 64 of 65 steps (the
       1.4 spare check fails, the listed miss); engines PASS, pairs OPEN on 'tool:' rows
     - +33.3, +32.8, +30.8, +34.7 (1.3, 1.4, 1.5, 1.7)
     - 0
     - +10.7, +10.7, +11.3, +12.0
     -
     - as released
     - ``r37_signoff_released.rst``
   * - r38
     - the pair of the 1.8 engine: layout, flat timing, the 'tool:' rows tried again, record
     - pair flat +20.1, joint +19.8; sign-off -215.8 ('tool:')
     - 0 (flat)
     - pair flat +12.1
     - 0
     - 0
     - 57,332 die (pair)
     - ``r38_compact_grade_pair.rst``
   * - r39
     - release run of 1.8 from a fresh clone: engine PASS, pair OPEN on 'tool:' rows, releases 1.3 to 1.7 rebuilt bit
       for bit, power on the locked workload
     - +26.9
     - 0
     - +11.9
     - 0
     - 0
     - 25,496 die, 72.17 mW and 17.29 pJ a symbol on the locked workload
     - ``r39_release_1_8.rst``
   * - r40
     - the netlist with the new arbitration laid out at 1125 and 1062.5 MHz and closed by cause (strap pairs at the
       SRAMs' row ends, spare registers at their groups' reach point, M6 reserve of 20%); both engines SIGNOFF PASS,
       pairs open on 'tool:' rows; records
     - +29.4 (1125 MHz), +30.3 (1062.5 MHz)
     - 0
     - +11.8, +12.0
     - 0
     - 0
     - 25,496 die each
     - ``r40_arbitration_layouts.rst``
   * - r41
     - release run of 1.9 from a fresh clone: both levels and their pairs, releases 1.3 to 1.8 rebuilt bit for bit
       from the release commit of 1.8, power on the locked workload
     - +29.4 (1125 MHz), +30.3 (1062.5 MHz)
     - 0
     - +11.8, +12.0
     - 0
     - 0
     - 25,496 die each
     - ``r41_release_1_9.rst``
