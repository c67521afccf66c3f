Releases
========

Release 1.9
-----------

Release 1.9 mends the AXI arbitration of the compact engine for both chips: ``cpr_engine_compact`` at 1062.5 MHz for
the 136 GBd chip and ``cpr_engine_compact_1125`` at 1125 MHz for the 144 GBd chip, each with its pair. A waiting
configuration write (or ``CLEAR_STRAY``) is no longer held off by reads that become valid after it: a read and a write
now go in the order in which they first became valid, and the write goes first on a tie (interface specification,
section "AXI4-Lite"). The outline, pins, LEF, register map and every other function stay those of releases 1.7 and
1.8. The figures come from run r41, a fresh clone of commit 6c06380, the release commit of 1.9, built with ``make
signoff``, ``make handoff`` and ``make power-workload``; the layouts were closed in run r40.

Releases 1.3 to 1.8 keep the old rule. Each stays reproducible at its release commit, and ``make released-check``
rebuilds all six from the release commit of 1.8 (commit 717e03d) and compares their netlists, DEFs and GDS with the
sums of their release runs.

.. list-table:: The arbitration fault by release
   :header-rows: 1

   * - Releases
     - Levels
     - A read and a write offered together
   * - 1.0 to 1.8
     - every engine and pair level
     - the write goes first only if both first became valid in the same cycle, so a waiting write is overtaken by every
       read that becomes valid after it, without bound
   * - 1.9
     - ``cpr_engine_compact``, ``cpr_engine_compact_1125`` and their pairs
     - the one that first became valid earlier goes first, and the write on a tie

What changed
~~~~~~~~~~~~

* The AXI unit: one register that says whether the waiting read came first, in place of the one that said whether both
  had come together (``compact/rtl/cpr_axi.sv``, and ``rtl/cpr_axi.sv`` from which the 1.4 unit is patched). The
  locked benches' ``axi`` test, which failed on the old rule at both levels, passes. A unit bench of the order
  (``make axi-order``, in CI with its bad input, the old rule) checks directed cases and two million cycles of random
  traffic with AXI reset pulses. The design review adds rows S68 (the fault) and S69 (a request offered before the
  domain runs counts from the first cycle in which it runs, as the interface now states).
* Both levels are laid out again from one netlist synthesized at 941 ps (90,528 cells, 10,301 registers), with the
  settings of 1.7 and 1.8 and three changes that the new layouts called for (run r40): an M5 strap pair just outside the
  halo on each side of both SRAM columns, since a clock buffer at a rail's end beside bank 3 read 0.56% of drop on VSS;
  each spare register at the reach point of all the cells of its sets, since one demapper's register reached 88.6% of
  its cells; and a 20% routing reserve on M6, as on M4, since the horizontal routes across the SRAM column left three
  M6 edges over bank 0 one track over the 25% reserve.
* The pairs are timed flat in shift mode as well as in functional mode, at SS, TT and FF, with the worst paths from the
  pair's inputs and to its outputs (``make compact-flat-timing``), so that a stand-in covers every slack row of the
  pairs.
* ``make signoff`` signs off both levels and their pairs with every own check, rebuilds releases 1.3 to 1.8 from the
  release commit of 1.8 and compares them with the sums of their release runs, and checks that the LEFs of 1.9 equal
  those of 1.8 and 1.7 byte for byte (``make released-lef-check``). ``make signoff-released`` and ``make
  handoff-released`` run in that released tree. The bad input of flat timing with joint inputs reads the pair of
  release 1.6 as released there.
* ``make power-workload`` measures both 1.9 levels on the locked workload.
* CI's spare check on the base placement (the 1.3 settings on this checkout's RTL) lists ``u_llr_out`` as a miss
  (89.6% of its cells within 45 um of its set, release 1.3's placement 98.9%) and fails on any other shortfall. The
  locked bench's expected failures on the 1.4 unit were written again for the bench as now locked: 58 more ID reads
  in its ``axi`` test, of the two kinds that release 1.4 changes.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (run r41)
     - Open items
   * - ``cpr_engine_compact_1125`` (1.9)
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_engine_compact`` (1.9)
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_pair_compact_1125`` on the 1.9 views
     - SIGNOFF OPEN, 28 checks passed
     - the eight slack items of the pair's own ports, 'tool:' rows (output setup -202.9 ps at SS, input hold -153.8 ps
       at SS), each with the flat timing of its mode and corner as stand-in
   * - ``cpr_pair_compact`` on the 1.9 views
     - SIGNOFF OPEN, 28 checks passed
     - eight slack items, 'tool:' rows (output setup -186.4 ps at SS and -2.5 ps at TT, input hold -144.3 ps at SS);
       release 1.7's pair missed seven, and output setup at TT is new, of the same cause
   * - releases 1.3 to 1.8
     - rebuilt bit for bit from the release commit of 1.8 (run r41); sign-offs of 1.3 to 1.5 and 1.7 in run r37
     - the spare check on the 1.4 layout fails (the framer at 70.9%), a listed miss since run r24

``make signoff`` ran 41 steps in run r41 (two step lists side by side, then the released builds): 40 passed. The
failed step is the bad input of the joint-input check under 16 names (``compact-joint-names-bad``), which could not
run in the fresh clone, since it reads this checkout's 1.6-settings engine layout and no earlier step builds it there
(``build/pnr/cpr_engine_compact/7_final.v`` missing). In the working build of run r40 the same step ran and failed its
input as it must (-6.9 ps under ``u_copy3``). It stays a listed miss of the release run. The record checks of all four
levels passed against the rows written in run r40. CI ran 52 of 52 steps at commit 41439c5 (55 minutes beside the
release run).

Own checks on the 1.9 layouts (run r41):

.. list-table::
   :header-rows: 1

   * - Check
     - 1125 MHz
     - 1062.5 MHz
   * - floorplan and utilization; LEF
     - 16 of 16, starting 56.25%; equal to 1.8's byte for byte
     - 16 of 16, starting 56.25%; equal to 1.7's byte for byte
   * - clock insertion and skew (``core_clk`` at SS)
     - 191.1 to 237.6 ps, 46.5 ps
     - 186.3 to 247.8 ps, 61.5 ps
   * - SLVT share
     - 12.64%
     - 8.22%
   * - spare reach, least unit
     - 98.3%
     - 94.3%
   * - drop of the engine, VDD and VSS (sign-off)
     - 0.322%, 0.322%
     - 0.358%, 0.279%
   * - views against flat timing (SS, TT, FF)
     - 0.9, 0.7, 0.5 ps
     - 2.7, 2.7, 2.8 ps
   * - pair flat, functional mode: setup at SS, hold at FF
     - +22.1, +12.1 ps
     - +21.2, +12.2 ps
   * - pair flat, shift mode: hold at SS, TT and FF
     - +27.4, +17.3, +12.1 ps
     - +29.3, +19.1, +12.2 ps
   * - pair flat with joint inputs, setup at SS
     - +21.4 ps
     - +21.0 ps
   * - engine under 16 instance names, joint inputs
     - +18.4 ps at worst (u_copy3)
     - +21.0 ps at worst (u_copy0)
   * - four-state reset, scan shift, equivalence, scan order, lead paths, hold by class, IR split, hand-off SDC
     - pass
     - pass

Comparison with release 1.8 and 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 (run r35)
     - 1.9 at 1062.5 MHz
     - 1.8 (run r39)
     - 1.9 at 1125 MHz
   * - Setup at SS, hold at FF (sign-off)
     - +34.7, +12.0 ps
     - +30.3, +12.0 ps
     - +26.9, +11.9 ps
     - +29.4, +11.8 ps
   * - Power on the bench; energy per symbol on the locked workload
     - 66.56 mW; 17.07 pJ
     - 66.93 mW; 17.165 pJ
     - 71.44 mW; 17.29 pJ
     - 72.21 mW; 17.479 pJ
   * - Cell area
     - 13,234.7 um2
     - 13,275.9 um2
     - 13,318.5 um2
     - 13,431.4 um2
   * - Pair flat one by one; with joint inputs
     - +25.5; +20.9 ps
     - +21.2; +21.0 ps
     - +20.1; +19.8 ps
     - +22.1; +21.4 ps

Not checked in 1.9
~~~~~~~~~~~~~~~~~~

* ``make signoff-released`` did not run for this release; the sign-offs of 1.3 to 1.5 and 1.7 are those of run r37.
  The released files were rebuilt and compared bit for bit in run r41.
* The earlier levels' flows on this checkout (1.3 to 1.6 settings) build the new RTL, grid and spares; CI runs their
  quick syntheses, placements and bad inputs, and none of them was laid out to GDS or signed off.
* The rise of the clock skew at 1062.5 MHz and the lower SLVT share at 1125 MHz were read from the checks and not
  traced.

Known weaknesses
~~~~~~~~~~~~~~~~

* Both layouts stand close to the limit of global routing over bank 0's A macro: the M6 edges beside its pin edge read
  97% to 100% of what detailed routing can fill, and a small change of placement (the spare fix) pushed it over the 25%
  reserve once.
* Hold at FF stays thin, at about +12 ps at sign-off on both levels.
* ``ID`` reads 0x43505202 in 1.6 to 1.9, so firmware cannot tell the mended arbitration from the register map; only
  the hand-off manifest names the release.
* No pair is signed off: each pair's slack items of its own ports are 'tool:' rows.

Release 1.8
-----------

Release 1.8 gives the 144 GBd product the compact engine: ``cpr_engine_compact_1125`` is the netlist of release 1.7 laid
out at 1125 MHz (``core_clk`` 888.889 ps, ``axi_clk`` 1777.778 ps) under the clocks and port budgets of the 1.5 grade, in
the 1.7 outline with the 1.7 pins, and ``cpr_pair_compact_1125`` abuts two of them. A 144 GBd chip saves the 12% of
engine area that the 136 GBd chip saved in release 1.6, 64 times. Releases 1.3 (commit 094aa37), 1.4 (commit 4fd8c28),
1.5 (commit 3b3f16e), 1.6 (commit d9a6da6) and 1.7 (commit 80540ba) rebuild bit for bit from the release commit of 1.8. The
figures come from run r39, a fresh clone of commit 717e03d, the release commit of 1.8, built with ``make signoff``,
``make handoff`` and ``make power-workload``; the sign-offs of the released builds come from run r37.

What changed
~~~~~~~~~~~~

* New levels ``cpr_engine_compact_1125`` and ``cpr_pair_compact_1125`` with their locked limits, sign-off
  configurations and designs, with the clock, mode, port and prefix names of the compact levels. The bench runs at
  888 ps (AXI 1776 ps), the nearest period of its 1 ps grid not slower than 888.889 ps, and reads 4.5045 GBd; timing
  stays at 888.889 ps.
* No RTL and no synthesis changed: the 1.7 netlist is laid out under the grade's constraints (``make compact-final``
  with ``COMPACT_RELEASE=1.8``, the default), so the starting utilization stays 56.25%. The first placement missed by
  15.5 ps at SS behind the trial tree in 16 classes inside and between datapath units, no port path among them, and the
  layout's repair closed every class by cell choice (run r36).
* Three settings of the grade (``compact/grade_1125.tcl``), each from an own check that the first layout failed (run
  r36): scan-order runs of up to 20 leaves (five links under -18 ps of hold gap at FF), spare sets placed for a 95%
  share (the framer's set reached 88.4% within 45 um), and the spare registers held from the tree stage on (setup repair
  had swapped one to LVT). The flow reads each as a setting with 1.7's default, and releases 1.3 to 1.7 rebuild bit for
  bit.
* Every hand-off folder carries a manifest of its level, release, commit and the SHA-256 of each view, checked as its
  last step (``handoff-manifest-bad`` in CI), since 1.6, 1.7 and 1.8 share a macro name and a LEF. ``make handoff``
  writes the 1.7 and 1.8 folders.
* ``make power-workload`` gives 1.8 beside 1.7 and the 1.5 grade, with each run's symbol rate, and fails if 1.8's
  energy per symbol is above 1.5's 18.61 pJ (``power-workload-energy-bad`` in CI).
* ``make signoff`` signs off the 1.8 levels with every own check and rebuilds releases 1.3 to 1.7
  (``make released-check``, 1.7 against the sums of run r35). 1.7's sign-off and own checks joined
  ``make signoff-released``, which ran once, as run r37.
* The design review's section "Compact engine at 144 GBd, release 1.8" has the plan's five findings (S63 to S67), each
  with its run.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine_compact_1125`` (1.8)
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_pair_compact_1125`` on the 1.8 views
     - SIGNOFF OPEN, 28 checks passed, the level check on the engine's PASS among them
     - the eight slack items of the pair's own ports, each a 'tool:' row failing for the cause stated for the other
       pairs (output setup -215.8 ps at SS, input hold -145.6 ps at SS)
   * - releases 1.3 to 1.5 and 1.7 (run r37)
     - engines SIGNOFF PASS, pairs SIGNOFF OPEN on their 'tool:' slack rows (``make signoff-released``, 64 of 65
       steps)
     - the spare check on the 1.4 layout fails (the framer at 70.9%), a listed miss since run r24

``make signoff`` ran its 24 steps in 68 minutes, beside run r37 on the same machine. All passed but the bad input of
the pair's flat timing with joint inputs, which could not run in a fresh clone for the missing 1.6 LEF; commit 717e03d
builds the 1.6 views first, and in the same clone the step then failed its input (the 1.6 pair at -2.8 ps) and passed.
Every own check of 1.7 passed on the 1.8 layout. The rows of both 1.8 levels in ``runs/signoff.csv`` were written
through ``make record``, the engine's at 95ef12c and the pair's at 54f2334 (run r38), on the files that run r39
rebuilt, and the record check of each level passed against them.

``make ci`` has 50 steps (about 30 minutes): those of 1.7, whose compact steps now build the 1.8 engine through
placement, with the bad inputs of the hand-off manifest and of the energy bound.

Own checks on the 1.8 layout (run r39):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and utilization
     - 16 of 16; starting utilization 56.25% (55.60% without the spare cells), placed 56.92%
   * - LEF and Liberty arcs against 1.7
     - LEF equal byte for byte; 1,955, 1,941 and 1,868 of 2,032 arcs move by more than 1 ps at SS, TT and FF (the
       most, -121.9 ps, at the setup arc of ``m_axi_araddr[13]`` at SS), every arc timed in both
   * - clock insertion and skew (``core_clk`` at SS)
     - 201.7 to 232.5 ps, 30.8 ps
   * - SLVT share
     - 16.29% (15,583 of 95,660 cells)
   * - scan order
     - every link between leaves at least -17.5 ps at FF (limit -18 ps), no crossing between the root's branches;
       its three bad inputs fail
   * - spare reach
     - 34 of 34 units, the least 92.8% (the framer), 1,678 spare cells
   * - hold by path class at FF; hold buffers by cause
     - every port path keeps 20 ps beyond its budget at SS and FF (inputs +35.3, outputs +48.0 ps at FF by the
       flow); 1,377 buffers, 109.1 um2 (run r39 gives them by cause)
   * - IR split
     - VDD 0.326 + 0.994 = 1.320%, VSS 0.354 + 0.796 = 1.150% (limits 0.5 + 1.5)
   * - views against flat timing
     - 2.2, 2.0, 1.8 ps
   * - hand-off SDC
     - 12,228 slacks, worst difference 0.00 ps; the manifests of the 1.8 and 1.7 folders pass
   * - pair, flat with its ports, inputs one by one; with joint inputs in the layout tool's session
     - +20.1 ps setup at SS and +12.1 ps hold at FF; +19.8 ps and +12.1 ps with joint inputs, and the same in the
       pair's own flow session (``make compact-pair-flat``)
   * - engine under 16 instance names, joint inputs
     - +17.0 ps at worst (``u_copy3``); the 1.6 layout under ``u_copy3`` reads -13.4 ps and fails
   * - four-state reset, scan shift, equivalence of the synthesized and final netlists
     - pass; 8 chains through 1,544 shift cycles; EQUIVALENT for the synthesized and the final netlist

Comparison with releases 1.7 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5, 144 GBd grade (run r26)
     - 1.7, compact at 136 GBd (run r35)
     - 1.8, compact at 144 GBd (run r39)
   * - Die; cells synthesized
     - 28,976 um2; 101,113
     - 25,496 um2; 90,489
     - 25,496 um2; 90,489 (1.7's netlist)
   * - ``core_clk``
     - 888.889 ps
     - 941 ps
     - 888.889 ps
   * - Setup at SS, hold at FF (sign-off)
     - +30.8, +11.3 ps
     - +34.7, +12.0 ps
     - +26.9, +11.9 ps
   * - Power on its bench; on the locked workload, with the workload's symbol rate
     - 76.79 mW; 77.59 mW, 18.61 pJ
     - 66.56 mW; 67.23 mW, 17.07 pJ at 3.938 GBd
     - 71.44 mW; 72.17 mW, 17.29 pJ at 4.173 GBd
   * - SLVT share
     - 6.33%
     - 8.24%
     - 16.29%
   * - Insertion and skew of ``core_clk`` at SS
     - 220.1 to 251.6 ps, 31.5 ps (its own check)
     - 194.0 to 246.1 ps, 52.1 ps
     - 201.7 to 232.5 ps, 30.8 ps
   * - Hold buffers
     - not counted by cause
     - 998, 81.9 um2
     - 1,377, 109.1 um2 (SRAM pins 47, links between two leaves 10)
   * - Pair flat one by one; with joint inputs
     - +21.6 ps; -7.3 ps
     - +25.5 ps; +20.9 ps
     - +20.1 ps; +19.8 ps
   * - Views against flat timing (SS, TT, FF)
     - 1.0, 0.6, 0.5 ps
     - 7.2, 6.3, 4.3 ps
     - 2.2, 2.0, 1.8 ps

Not checked in 1.8
~~~~~~~~~~~~~~~~~~

* Synthesis at the grade's period was not tried: the utilization range leaves about 60 um2, and the layout's repair
  closed every class.
* The reason why the pilot unit's leaves arrive late at FF in this tree, which forces the longer scan-order runs, was
  not traced.
* The repair behind the tree reads from -75.8 to +26.2 ps over the six layouts of run r36; only the repair at global
  route closes each. Which layouts the repair behind the tree could close with other prices was not studied.
* The pair was built on the chosen engine layout only, and names beyond the 16 of the joint-input check were not tried.
* The items of 1.7 not checked (the joint-input search's reach, the unit proofs' framing assumption, the clock gates'
  skew) stand for 1.8.

Known weaknesses
~~~~~~~~~~~~~~~~

* Faster cells cost hold and power: SLVT is 16.3% of cells against 8.2% in 1.7, hold buffers rose from 998 to
  1,377, and the engine draws 4.94 mW more than 1.7 on the locked workload at the higher rate (0.22 pJ a symbol
  more), though 1.32 pJ a symbol less than the 1.5 grade.
* The framer's spare reach is the least of the 34 units (92.8% within 45 um) and rests on the set placed for a 95% share.
* Hold at FF is +11.9 ps at sign-off, about as thin as in 1.7 (+12.0 ps); the flow's worst hold path (+12.1 ps) ends on
  a scan input of an error unit's register.
* Releases 1.7 and 1.8 share the macro name and the LEF; only the hand-off folder and its manifest tell them apart.
* No pair is signed off: the eight slack items of each pair are 'tool:' rows. Flat timing in functional mode at SS and
  FF stood in for the functional items at those corners, and nothing for the shift-mode and TT items.

Release 1.7
-----------

Release 1.7 is the compact engine of release 1.6 made ready for tape-out: the same level (``cpr_engine_compact``),
limits, RTL, netlist, outline and LEF, with a new clock tree, scan order and routed repair, each answering a question
that release 1.6 left open. Its pair ``cpr_pair_compact`` abuts two 1.7 engines. Release 1.6 (commit d9a6da6) rebuilds
bit for bit from the release commit of 1.7 (``make COMPACT_RELEASE=1.6 compact-gds``), as do releases 1.3 (commit 094aa37), 1.4
(commit 4fd8c28) and 1.5 (commit 3b3f16e). The figures come from run r35, a fresh clone of commit 80540ba, the
release commit of 1.7, built with ``make signoff``, ``make handoff`` and ``make power-workload``.

What changed
~~~~~~~~~~~~

* The die is fixed at the 1.6 outline (``compact/tapeout.tcl``, read after ``compact/settings.tcl``); synthesis gives the
  1.6 netlist byte for byte and the starting utilization stays 56.25%.
* Each SRAM gate also tries the branches of the registers that launch into its SRAM and takes the net that leaves the
  most hold on the SRAM's inputs within 40 ps of the mean register arrival (``sram_gate_hold_window``, run r31).
* The scan chains are ordered by the hold gap of each link between leaves at SS and FF (``scan_order_hold_gap``, run
  r32), and the scan-order check holds those gaps and the crossings between the root's branches.
* The eco stage finds the gates whose distinct inputs carry one signal and derates them by 1.45 for a setup repair of
  their own (``joint_input_derate``, run r33), and the routed repairs keep 20 ps of setup by the flow's timing
  (``eco_setup_margin``).
* The specification defines insertion and skew once (registers, gated registers and SRAM clock pins, midway arrival on
  extracted wires, SS, functional mode), and the clock check and the stage summaries say how their other readings
  differ (run r30).
* New own checks: the pair's flat timing with joint inputs (``make compact-flat-joint``) and the engine under 16
  instance names (``make compact-joint-names``), each with a bad input on the 1.6 layout; the LEF against 1.6's byte for
  byte; synthesis by unit with every case written against the compact text; the unit proofs from power-up, through a
  reset in the first block's first cycles and under the pass gate (``make unit-gaps``). The views comparison reports
  the arcs' moves in a table and says PASS only for what it holds.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine_compact`` (1.7)
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_pair_compact`` on the 1.7 views
     - SIGNOFF OPEN, 28 checks passed
     - the seven slack items of the pair's own ports, each a 'tool:' row, failing for the stated cause (output setup
       -163.8 ps at SS, input hold -145.2 ps at SS)
   * - ``cpr_engine`` (1.3), ``cpr_engine_eco`` (1.4), ``cpr_engine_1125`` (1.5), ``cpr_engine_compact`` (1.6)
     - not run in r35; their netlists, DEFs and GDS rebuilt bit for bit (``make released-check``)
     - as in runs r26 and r29

``make signoff`` ran 24 steps in 54 minutes. All passed but the bad input of the pair's flat timing with joint inputs,
which could not run in a fresh clone for a missing 1.6 GDS; commit 80540ba builds it first, and the step then failed its
input and passed (run r35). Every own check of 1.6 passed on the new layout, with the checks new in 1.7. The rows of
both compact levels in ``runs/signoff.csv`` were written through ``make record`` in run r34 (the engine's at d84523c,
the pair's at 307cac7), on the files that run r35 rebuilt, and its record check passed against them.

``make ci`` has 48 steps (about 24 minutes): 1.6's plus the proofs from power-up and their bad inputs. ``make signoff``
adds the pair's flat timing with joint inputs, the engine under 16 instance names, the LEF against 1.6 and the rebuild of
1.6. ``make COMPACT_RELEASE=1.6 compact-gds`` rebuilds release 1.6.

Questions of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

* Flat timing of the pair in the layout tool's session (-2.8 ps at SS in 1.6). The layout tool's timer slows gates
  whose inputs it takes to switch together, in the engine alone as well as in the pair: every gate with two inputs on
  one net (13,827, from synthesis), which the engine's flow always timed that way, and some gates whose distinct inputs
  carry nearly one signal, which it picks by the engine's instance name. The pair's copy names picked three AO21 gates
  in a first-pass demapper that the engine's own name did not (run r33). Remapping the gates of one net would cost
  about 204 um2 and the utilization range, and leaves the second kind, so the engine's closure now times the second
  kind: the eco stage finds them from the logic and repairs them under a derate of 1.45. The pair reads +20.9 ps at SS
  with joint inputs and +25.5 ps one by one, and the engine under 16 names at least +13.3 ps. The 1.4 pair
  reads +12.0 ps and the grade's pair -7.3 ps with joint inputs; neither was changed.
* One skew for one tree (70.5, 34.6 and 32.7 ps in 1.6). The 70.5 ps is the stage summaries' window from the earliest
  early arrival to the latest late arrival, both derated, over every clock pin; the 34.6 ps is the midway arrival over
  registers and SRAM clock pins; the 32.7 ps is the sign-off's, over registers alone (run r30). No pair of sinks joined
  by a path is 70.5 ps apart. The specification now defines insertion and skew once, and every report says how it
  differs. Release 1.7 reads 194.0 to 246.1 ps and 52.1 ps, the SRAM clock pins earliest by that definition.
* Hold buffers at the SRAM inputs (170 in 1.6 against 9 in 1.4). The raised cluster put the SRAM gates of banks 0 to 2
  on a net that parts from the write registers' branch at the root, and the write registers moved nearer the SRAM pins
  (run r31). The gates now take the net that leaves the most hold on the SRAM inputs within 40 ps of the mean register
  arrival: 50 hold buffers at SRAM pins in 1.7 against 170, with setup into and out of the SRAMs kept (+525.3 and +460.3 ps in the trial of run r31).
* Scan links between leaves (44 launching before they capture at SS in 1.6). The corners rank leaves apart because the
  LVT tree buffers and SLVT gates slow by about twice from FF to SS while the wires do not, and the 44 held only on
  placement estimates; what hold sees is the early launch against the late capture with the shared path's pessimism
  given back (run r32). The chains are now ordered by that gap at SS and FF: 11 hold buffers on links between two leaves against 75, every such link at least -18 ps at FF. The order cannot make every link launch before it captures at every corner, since the corners rank the leaves apart.
* Synthesis by unit ran only its AXI case on the compact RTL. Every case now has a counterpart written against the
  compact text, and the two-unit bad input fails on it.
* The unit proofs left out the outputs before the first block start, a first block cut by a reset in its first two
  cycles, and the pass gate. ``make unit-gaps`` proves, from a free power-up state with reset free after its first
  cycle and the units clocked through a pass gate with a free enable, that the valid, first, last and busy flags of
  the compact and 1.4 units agree from the reset edge, that no word leaves either before the unit proofs take over,
  and that the demappers' configuration gates open only with the pass gate. Three bad inputs fail it.
* ``make compact-views-compare`` printed PASS beside 1,995 arcs over its 1 ps limit. The moves of the arcs are now a
  report (``arcs.tsv``), and PASS says only that both releases time the same arcs; for 1.7 the LEF must also equal
  1.6's byte for byte. The 1.4 and 1.5 comparisons printed the same kind of PASS (36 and 1,981 arcs over) and keep
  their verdicts under the new wording.

Comparison with release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (run r29)
     - 1.7 (run r35)
   * - Die, cells synthesized, registers
     - 25,496 um2, 90,489, 10,301
     - the same
   * - Setup at SS, hold at FF (sign-off)
     - +31.7, +11.9 ps
     - +34.7, +12.0 ps
   * - Flow's setup and hold, final
     - +17.5, +12.5 ps
     - +20.9, +12.5 ps
   * - Power on its bench's workload; on the locked workload
     - 66.63 mW; 67.30 mW, 17.088 pJ
     - 66.56 mW; 67.23 mW, 17.071 pJ
   * - Insertion and skew of ``core_clk`` at SS (definition)
     - 209.3 to 243.9 ps, 34.6 ps
     - 194.0 to 246.1 ps, 52.1 ps
   * - SLVT share
     - 8.03%
     - 8.24%
   * - Hold buffers (SRAM pins, links between two leaves)
     - 1,237, 100.9 um2 (170, 75)
     - 998, 81.9 um2 (50, 11)
   * - Pair flat, one by one; with joint inputs
     - +20.4 ps; -2.8 ps
     - +25.5 ps; +20.9 ps
   * - Engine under 16 instance names, joint inputs
     - -14.5 ps at worst
     - +13.3 ps at worst
   * - Views against flat timing
     - 5.7, 3.7, 3.1 ps
     - 7.2, 6.3, 4.3 ps
   * - Drop in the engine, chip grid (VDD)
     - 0.39%, 0.932%
     - 0.29%, 0.931%

Not checked in 1.7
~~~~~~~~~~~~~~~~~~

* The sign-offs of 1.3 to 1.6 were not run again; their files equal their release runs'.
* The joint-input search is a heuristic on random patterns: 8 of the 54 name-dependent gates seen in run r33 have
  independent inputs and fall outside it, and names beyond the 16 were not tried. The tool's rule is not documented.
* The unit proofs from power-up compare flags, not the data between words before the other proofs take over (neither
  design resets its data registers); that the engine ignores that data was read in the RTL, not proved. Their framing
  assumption comes from the schedule and is not proved on the whole engine.
* The skew definition leaves the clock gates out (they lead their registers by design) and relies on the sign-off's
  gating checks for them. The timing views' clock tree values were not traced to sink arrivals.

Known weaknesses
~~~~~~~~~~~~~~~~

* The SRAM clock pins lead the registers by 17 to 52 ps, by design, which raises the skew by the definition from 34.6 to
  52.1 ps of the 80 ps; 50 SRAM hold buffers remain, mostly on the west column's write data, where the write registers
  sit a few microns from the pins. Moving them was not tried.
* 126 hold buffers remain on scan links inside one leaf, mostly from SDFHx4 launches, and 523 on the input ports for
  the 20 ps port skew allowance.
* The 20 ps kept by the routed repair and the derate of 1.45 are the project's own figures, from this one layout.
* Releases 1.6 and 1.7 share the level ``cpr_engine_compact`` and the hand-off folder; the chip tells them apart by the
  hand-off's netlist and views, not by the LEF, which is the same.
* The known weaknesses of 1.6 that these answers do not touch stand (the raised cluster, the copies in ``compact/rtl``,
  the rotator's rounding, the equivalence tool's refusal of the unit comparison).

Release 1.6
-----------

Release 1.6 is the 136 GBd engine in a smaller outline, ``cpr_engine_compact``: the function of release 1.4 cycle for
cycle at 1062.5 MHz (latency 110 for every symbol, register map revision 2, bit-exact LLRs), with 10,301 registers in
place of 14,247 and a die of 195.912 by 130.140 um, 12.0% less than the 1.3 outline, sized from the netlist at the same
56.25% starting utilization and 3:2. Its pair ``cpr_pair_compact`` abuts two compact engines on their own views.
Releases 1.3 (commit 094aa37), 1.4 (commit 4fd8c28) and 1.5 (commit 3b3f16e) stay as released and rebuild bit for bit
from the release commit of 1.6; release 1.2 is commit 744d455, release 1.1 commit 25fa7bf and release 1.0 commit bef48fc. The
figures come from run r29, a fresh clone of commit d9a6da6, the release commit of 1.6, built with ``make signoff``,
``make handoff`` and ``make power-workload``.

What changed
~~~~~~~~~~~~

* RTL for area (``compact/rtl``, full copies of each unit that differs from ``rtl/``; the 1.4 ``cpr_axi``,
  ``cpr_frame`` and ``cpr_engine`` among them). Lane 0 of each demapper pass holds the block configuration and derives
  the cost steps and shift decode for the four lanes, which the other lanes held and derived alike (1,854 bits). The
  demappers register the 16-bit distance in stage 2 and form its multiples in stage 3 (960 bits). The rotators take the
  complex sums in stage 2, round the gain product in stage 3 and saturate in stage 4, with an output stage 5 (864
  bits). The error units take each scaling product whole, with its rounding, in stage 2 (272 bits). Every unit keeps
  its number of stages, so no symbol moves by a cycle, and the engine keeps 15 of its 21 clock gates (the
  configuration gates of lanes 1 to 3 went with their registers).
* Synthesis by unit at high effort for the compact engine alone (2.6% less area, every register kept).
* The die is sized from the netlist: the floorplan stage counts the scan-swapped netlist, SRAMs, taps and the spare
  plan's cells and takes the outline nearest 56.25% at 1.49 to 1.51, and the floorplan check holds utilization, aspect
  and the die area of the goal. The SRAM cluster sits 49.68 um above the core's south edge, the west strip is 25.92 um
  and a spare set serves 2,300 cells, for spare reach in the smaller core (run r28).
* The scan chains are ordered again by clock leaf once the tree is built (compact configuration only): hold buffers
  fall from 3,042 to 1,237.
* The compact pair's sign-off reads the bumps of its own outline (``signoff/cpr_pair_compact_power.toml``, written by
  ``make compact-pair-power``).
* New own checks: the reworked units against their 1.4 text (``make unit-compare``, ``make unit-proofs``), the paths
  from lane 0's configuration (``make compact-lead-paths``), the scan order link by link (``make compact-scan-order``),
  the LEF on a new outline (``make compact-views-compare``) and the rebuild of the released engines
  (``make released-check``). Each is seen to fail on a bad input.
* ``make signoff`` builds and signs off release 1.6 alone, and ``make signoff-released`` the released builds (below).
  The README is short again, names release commits only, and points here for the weaknesses.
* The plan was reviewed by one reviewer with the requirements and the plan alone: rows S43 to S62 of the design
  review, twelve faults or gaps of the plan, each fixed with the check that covers it, and eight case groups that held.

The compact engine's picture is ``doc/cpr_engine_compact_layout.png`` (``make compact-picture``) and its pair's
``doc/cpr_pair_compact_layout.png`` (``make compact-pair-picture``), from the release layout.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine_compact`` (1.6)
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_pair_compact`` on the 1.6 views
     - SIGNOFF OPEN, 28 checks passed, the level check on the engine's PASS among them
     - the seven slack items of the pair's own ports, each a 'tool:' row
   * - ``cpr_engine`` (1.3), ``cpr_engine_eco`` (1.4), ``cpr_engine_1125`` (1.5) and their pairs
     - not run in r29; their netlists, DEFs and GDS rebuilt bit for bit (``make released-check``), so the verdicts of
       run r26 stand
     - as in run r26

``make signoff`` ran its 19 steps in 43 minutes, all passing: the two sign-offs and, on the compact layout, the
floorplan check, synthesis by unit, our proof of the synthesized and final netlists, four-state reset, scan shift and
scan order, spare reach, clock insertion and skew, SLVT share, views against flat timing, hold by path class, the paths
from lane 0's configuration, the views against 1.4's, the pair's flat timing and IR split, power by unit, the hand-off
SDC, the unit bench and unit proofs against 1.4, and the rebuild of the released engines. The compact engine is signed
off at its own limits: 941 ps, the port budgets of 1.4, power under 75.0 mW, throughput 4.2508 GBd, latency 110, a die
of 25,496 um2 (at most 26,078) at 1.5054 (1.49 to 1.51).

``cpr_pair_compact`` is open on its seven 'tool:' slack rows alone (output setup at SS, input hold at every corner in
both modes; output setup at TT, open in the other pairs, passes here). They fail for the stated cause: every register
of a pair sits inside a hardened engine, and the sign-off's mean-arrival procedure counts no macro's register, so the
pair's port budgets count from the ideal clock while the engine views carry about 220 ps of the engines' insertion.
Flat timing of the whole pair with its ports in functional mode at SS and FF (``make compact-flat-timing``) stands in
for the functional items at those corners and passes, as do views against flat timing, the north-south links on the
views and the IR split. Nothing stood in for the shift-mode and TT items.

The rows of the compact levels in ``runs/signoff.csv`` were written through ``make record`` by run r28, those of the
engine at commit 798fb86 and those of the pair at commit 8e893d1, on the design files of this release. Run r29 measured
the same figures, and its record check passed against those rows.

Test and sign-off targets
~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (46 steps, about 21 minutes) runs the sign-off command's lock, design, bench, coverage and mutant checks on
the compact engine and the lock, design, bench and coverage checks on its pair, the compact engine's synthesis by unit
with its bad input, its placement with the floorplan check and its three bad inputs, the equivalence proof of the
placed netlist, the early sign-off, and the unit bench and unit proofs with their bad inputs. Of the released builds it
keeps the bench cases' check, the ``LINE`` and clock-gate bad inputs, the 1.3 synthesis, synthesis by unit, placement,
floorplan, spare, four-state and scan checks with their bad inputs, the 1.4 bench in the simulator with its bad inputs,
its resynthesis by unit and placement with the tap proof's bad input, the grade's synthesis with its synthesis-by-unit
bad input, and the bad inputs of the power comparison, the record and the rebuild check. The 1.3, 1.4 and 1.5 benches
with their mutants, their placed proofs and their early sign-offs moved to ``make signoff-released``.

``make signoff`` (19 steps, 43 minutes in run r29) builds the compact engine to GDS and its pair, runs the full sign-off of
``cpr_engine_compact`` and ``cpr_pair_compact``, and on the compact layout the floorplan check, synthesis by unit, our
proof of the synthesized and final netlists, four-state, scan shift and scan order, spare reach, clock insertion and
skew, SLVT share, views against flat timing, hold by path class, the paths from lane 0's configuration, the views
against 1.4's, the pair's flat timing and IR split, power by unit, the hand-off SDC, the unit bench and proofs, and the
rebuild of releases 1.3, 1.4 and 1.5 against the sums of run r26.

``make signoff-released`` runs the 39 steps of the 1.5 release's ``make signoff`` (about two hours) and the ten checks
of the released builds that left CI; ``make handoff-released`` writes the hand-off views of 1.3, 1.4 and the grade. ``make handoff`` writes the compact
engine's views into ``build/handoff/cpr_engine_compact``. ``make power-workload`` gives 1.3, 1.4, the grade and the
compact engine on one workload.

Comparison with release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (run r22; power on one workload r24)
     - 1.6 compact engine (run r29)
   * - Die
     - 208.386 by 139.050 um, 28,976.1 um2
     - 195.912 by 130.140 um, 25,496.0 um2 (-12.0%)
   * - Starting utilization (counted area)
     - 56.46% (15,524.1 um2)
     - 56.25% (13,559.6 um2)
   * - Cells synthesized, placed
     - 99,134, 108,005
     - 90,489, 95,229
   * - Registers
     - 14,245 and two spares taken by the change
     - 10,301
   * - Cell area placed
     - 15,515 um2
     - 13,259 um2
   * - Setup at SS, hold at FF (sign-off)
     - +32.8 ps, +10.7 ps
     - +31.7 ps, +11.9 ps
   * - Power on the design's bench workload
     - 72.22 mW
     - 66.63 mW
   * - Power and energy per symbol on the locked workload
     - 72.969 mW, 18.528 pJ
     - 67.300 mW, 17.088 pJ (-7.8%)
   * - Hold buffers
     - 3,042, 234.3 um2
     - 1,237, 100.9 um2
   * - Clock skew (sign-off), SLVT share
     - 26.0 ps, 5.4%
     - 32.7 ps, 8.0%
   * - Drop in the engine, in the chip grid at the pair (VDD)
     - 0.35%, 0.926%
     - 0.39%, 0.932%
   * - Flat timing of the pair, whole pair with its ports
     - +26.8 ps setup at SS, +11.2 ps hold at FF
     - +20.4 ps, +12.5 ps

The LEF of the compact engine keeps the 513 pins of 1.4 on the same edges, in the same order, with the same layers and
shapes, on its own outline (``make compact-views-compare``); 1,995 of 2,032 arcs at SS move by more than 1 ps, the
most by 121.9 ps at ``s_axi_rdata[31]`` setup, since the logic behind every port is new. The integration notes say
what that means for the chip.

Not checked in 1.6
~~~~~~~~~~~~~~~~~~

* The released builds' sign-offs and own checks were not run in r29 (``make signoff-released``); their netlists, DEFs and
  GDS were rebuilt and equal those of run r26, and nothing that their sign-offs read changed but the shared flow
  scripts, which give the same files.
* The synthesis-by-unit check runs only its AXI case on the compact RTL: the other cases' patches are written against
  the 1.4 text of the demapper and the engine.
* The unit proofs do not cover the outputs before the first block start after power-up, a first block cut by a reset in
  its first two cycles, or the pass clock gate (the unit bench gates it). The error units are proved one word deep and
  carried on by a step proof.
* The equivalence tool could not compare the compact units with their 1.4 text (``tools/unit_equivalence.log``), so
  those proofs run on the open tools.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand at release 1.6 for the compact engine. Those of the released builds are listed under release 1.5.

* The raised SRAM cluster, chosen for spare reach, costs about 10 ps of setup against the centred one by the flow's
  timing (run r28). The first-pass rotators are the tightest class (+17.5 ps by the flow's timing against +26.8 ps in
  1.4), at the two-product sum of their stage 2.
* 44 scan links between leaves still launch before they capture at SS (the worst by 19.3 ps), since the slow and fast
  corners rank some leaves in opposite orders; hold at SS keeps +28.4 ps.
* The SRAM pins take 170 hold buffers where 1.4 had 9; that was not examined.
* The three 1.4 units that the compact engine shares with 1.4 (``cpr_axi``, ``cpr_frame``, ``cpr_engine``) are held
  in ``compact/rtl`` as full copies, so a change to the 1.4 function must be made in both places.
* The pair's own flat session, whose timer counts the inputs of a gate that carry one signal as switching together,
  reads the whole compact pair at -2.8 ps of setup at SS inside a first-pass demapper's stage 3 (run r29); timed as
  the sign-off times it, with inputs one by one, the pair keeps +20.4 ps. How much of that effect a chip's timer sees
  is not known, as for the 144 GBd grade's pair.
* The flow's own clock report gives ``core_clk`` 70.5 ps of skew at SS, against 34.6 ps by ``make compact-clock-check``
  and 32.7 ps by the sign-off; the difference was not followed up.
* The rotator rounds with the sign taken from its factors; the unit proofs show it equal to 1.4, but a later change to
  the product's width must keep that relation.

Release 1.5
-----------

Release 1.5 is the 144 GBd speed grade of the engine, ``cpr_engine_1125``: ``core_clk`` at 1125 MHz (888.889 ps) and
``axi_clk`` at 562.5 MHz, with the function of release 1.4 cycle for cycle, in the 1.3 outline with the same pins and
pin order. It is a new layout, synthesized by unit from the patched 1.4 sources against the grade's own constraints and
laid out by the same flow scripts, and it is signed off with its own pair and hand-off views. Releases 1.3 (commit
094aa37) and 1.4 (commit 4fd8c28) stay as released and still build bit for bit; release 1.2 is commit 744d455, release
1.1 commit 25fa7bf and release 1.0 commit bef48fc. The figures come from run r26, a fresh clone of commit
3b3f16e, the release commit of 1.5, built with ``make signoff`` and ``make handoff``.

What changed
~~~~~~~~~~~~

* The grade's constraints (``constraints/cpr_engine_1125_func.sdc``, ``cpr_pair_1125_func.sdc``) give both periods to
  the fraction of a picosecond and every port budget as the 1062.5 MHz one scaled by 888.889/941. The shift mode is
  that of 1.3.
* ``grade/grade.mk`` synthesizes the patched sources by unit against those constraints and runs the layout stages into
  ``build/pnr/cpr_engine_1125`` with ``grade/settings_1125.tcl`` read after the flow's settings. The only setting it
  changes is the position of the spare sets, which go to the point that has 90% of their cells nearest, out of the
  macro cluster (the AXI unit's register on ``axi_clk`` at its median reached 83.9% of its cells, run r25).
* The flow's routed repair stage now checks and repairs the ``scan_en`` tree's slews with ``scan_en`` left free, since
  both modes hold it constant and the timer gave it no slew (run r25). Release 1.3's build is unchanged bit for bit.
* The pair's flat timing times inputs of a gate one by one, as the sign-off does (``tools/flat_timing.tcl``, run r25).
* No RTL changed. The 1.4 layout missed 1125 MHz by 25.3 ps in 18 path classes (run r23), all inside or between
  neighbouring units, and the grade's synthesis by unit closed every class by cell choice, with 6.3% SLVT and the hold
  margin kept.
* The design review of the plan (rows S26 to S42) found ten faults or gaps of its text, each fixed with the run that
  measures it.
* The findings of the 1.4 review are closed: the layout picture of 1.4 shows its 16 spares
  (``doc/cpr_engine_eco_layout.png``, ``make eco-picture``), the power of 1.3, 1.4 and the grade is given on one
  workload (``make power-workload``, run r24), and the spare check runs on the 1.4 layout (``make eco-spare-check``,
  which fails, below).

The grade's layout picture, ``doc/cpr_engine_1125_layout.png`` (``make grade-picture``), and its pair's,
``doc/cpr_pair_1125_layout.png`` (``make grade-pair-picture``), are drawn from the release layout. Those of 1.3 are
``doc/cpr_engine_layout.png`` (``make layout-picture``) and ``doc/cpr_pair_layout.png``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine_1125`` (1.5)
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_pair_1125`` on the 1.5 views
     - SIGNOFF OPEN, 28 checks passed, the level check on the engine's PASS among them
     - the eight slack items of the pair's own ports, each a 'tool:' row
   * - ``cpr_engine_eco`` (1.4), ``cpr_engine`` (1.3 base), ``cpr_pair`` on the 1.4 views
     - as in run r22: PASS, PASS and OPEN on the same eight 'tool:' rows
     - as in run r22

``make signoff`` ran its 39 steps: every own check passed on the grade's layout and its pair, and on the 1.3 and 1.4
layouts as in run r22, but the spare check on the 1.4 layout, which fails for the framer's register (run r24). On the
grade's layout these are synthesis by unit, four-state reset, scan shift through every chain, spare reach on the final
layout, clock insertion and skew, SLVT share, hold by path class, views against flat timing, the hand-off SDC, and our
proof of the synthesized and final netlists against the patched RTL. The grade is signed off at its own limits:
888.889 ps, the scaled port budgets, power under 79.4 mW, throughput 4.4994 GBd and the 1.3 outline.

``cpr_pair_1125`` is open on its eight 'tool:' slack rows alone, which were tried again and fail for the stated cause.
Every register of a pair sits inside a hardened engine, and the sign-off's mean-arrival procedure counts no macro's
register, so the pair's port budgets count from the ideal clock while the engine views carry about 230 ps of the
engines' insertion. Flat timing of the whole pair with its ports in functional mode at SS and FF (``make
grade-flat-timing``) stands in for the functional items at those corners and passes, as do views against flat timing,
the north-south links on the views and the IR split. Nothing stood in for the shift-mode and TT items.

The rows of the grade in ``runs/signoff.csv`` were written by run r25 through ``make record``: those of
``cpr_engine_1125`` at commit 524b913 and those of ``cpr_pair_1125`` at commit ba01fab, on the design files of this
release. Run r26 measured the same figures to the last recorded digit, and its record check passed against those rows
(16 of 16 items at each level), so it did not renew them and the rows keep the commits of the run that wrote them.

Test and sign-off targets
~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (41 steps) runs the sign-off command's lock, design, bench, coverage and mutant checks on the engine, the
check that the bench cases are as the model writes them, the bench's ``LINE`` bad inputs, the clock-gating bench's scan
bad input, the pair's lock, design, bench and coverage checks, synthesis of both levels with the check that a change of
one unit leaves the others as they were, the engine's flow through placement, the equivalence check of the placed
netlist against the RTL, the early sign-off of both levels, the floorplan check, the spare reach check, the four-state
reset check, the scan shift simulation, and the power table's and the record's bad inputs. For release 1.4 it applies
the patches and runs the 1.4 bench on the patched RTL (in the sign-off's bench check and in the simulator), its bad
inputs (the 1.3 RTL, the placed 1.3 netlist and seven mutants of the patch), the locked 1.3 bench's expected misses on
the patched RTL, the resynthesis by unit with its check, the ECO's netlist change on CI's own placed database with its
proof against the patched RTL and that proof's bad input, and the tap proof's bad input. For release 1.5 it runs the
1.4 bench at the grade's clock, the grade's synthesis by unit with its bad input, its placement and its early
sign-off, and the bad input of the power comparison on one workload. The sign-off's coverage and mutant checks include
the clock-gating bench of each level (``tests/``). The proofs of the grade's netlists, its route and every check on its
routed layout run in ``make signoff``.

``make signoff`` (39 steps) builds the 1.3 engine to GDS, the 1.4 ECO on it and the pair on the ECO's views, runs the
full sign-off of ``cpr_engine``, ``cpr_engine_eco`` and ``cpr_pair``, and our own checks:

* on the 1.3 layout, synthesis by unit, spare reach on the final layout, four-state and scan shift on the placed and the
  final netlist, clock insertion and skew, SLVT share, views against flat timing, hold by path class, mutant proofs and
  power by unit,
* on the ECO layout, the resynthesis by unit, our equivalence proof and its bad input, four-state and scan shift, clock
  insertion and skew, SLVT share, views against flat timing, hold by path class, power by unit, the hand-off SDC, the
  1.4 bench at gate level, the locked 1.3 bench's expected misses, the new paths (``make eco-report``), the masks that
  differ from 1.3 (``make eco-masks``) and the spare check on the 1.4 layout,
* on the pair, flat timing and the IR split.

It then builds the 144 GBd grade (``grade/grade.mk``) to GDS and its pair, runs the full sign-off of
``cpr_engine_1125`` and ``cpr_pair_1125``, and on the grade's layout synthesis by unit, our proof of the synthesized
and final netlists, four-state, scan shift, spare reach, clock insertion and skew, SLVT share, views against flat
timing, hold by path class, the pair's flat timing and IR split, power by unit, the hand-off SDC and the timing at the
1062.5 MHz port budgets.

``make handoff`` writes the hand-off views of 1.3 (``build/handoff/cpr_engine``), 1.4 (``build/handoff/cpr_engine_eco``)
and the grade (``build/handoff/cpr_engine_1125``). ``make views-compare VIEWS_REFERENCE=FOLDER`` compares the views
with those of an earlier release, and run r26 compared the grade's (``VIEWS_DIR=build/pnr/cpr_engine_1125/views``) with
1.4's. ``make power-workload`` gives 1.3, 1.4 and the grade on one workload, and ``make grade-gap`` times a database
under the grade's SDC and groups its paths by start and end unit.

Comparison with release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.4 against the 144 GBd grade, engine
   :header-rows: 1

   * - Figure
     - 1.4 (run r22)
     - 1.5 (run r26)
   * - period of ``core_clk`` (ps)
     - 941
     - 888.889
   * - setup at SS, hold at FF (ps)
     - +32.8, +10.7
     - +30.8, +11.3
   * - worst setup by class at SS, flow's timing (ps)
     - +26.8, first-pass rotators
     - +21.6, first-pass rotators; +23.5 second-pass rotators, +25.3 and +25.7 the demappers
   * - hold by class at FF: inputs, outputs, inside ``core_clk`` (ps)
     - +33.4, +40.7, +10.7
     - +33.9, +38.5, +11.3
   * - power at TT (mW), energy per symbol (pJ)
     - 72.22 on the 1.4 bench; 72.97 and 18.53 on the locked workload (run r24)
     - 76.79 on the 1.4 bench; 77.59 and 18.61 on the locked workload (run r24)
   * - SLVT share
     - 5.36%
     - 6.33%
   * - cells synthesized, placed
     - 99,134 (the patched RTL), 108,005
     - 101,113, 111,080
   * - utilization, starting and routed
     - 56.46%, 58.79%
     - 56.45%, 59.68%
   * - core insertion, skew by our check (ps)
     - 206.4 to 244.2, 37.8
     - 220.1 to 251.6, 31.5
   * - skew by sign-off (ps)
     - 26.0
     - 32.3
   * - static drop in the engine, in the chip grid
     - 0.35%, 0.926%
     - 0.43%, 0.98% (VDD; VSS 0.82%)
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - layout run, eight threads
     - 2 minutes for 1.3, under 1 for the ECO
     - about 2 minutes

The LEF of the grade equals 1.4's in size, the 513 pins, their positions, their order and the obstructions (``make
views-compare``); its file lists the pins in another order. The Liberty views differ in almost every port arc, 1981 of
2032 at SS by more than 1 ps, because synthesis and placement built the logic behind every port anew and the clock
insertion at the port registers moved. Timed against the same constraints, the groups that moved most at SS are:

.. list-table::
   :header-rows: 1

   * - Port group
     - Change of setup slack at SS (ps)
     - Cause
   * - ``ts_out_time``
     - -116.4 to +148.3
     - the timestamp path is placed anew, and each bit's register and wire to the north pins moved
   * - ``sym_data``, ``sym_start``, ``sym_valid``
     - -118.1 to -10.2
     - the logic behind the west pins is placed anew, and the repair needs only the scaled budget with its 60 ps
       margin; every ``sym_*`` input keeps +56.6 ps even at the 1.4 budget
   * - ``scan_in``, ``core_rst_n``
     - -95.2 to -11.3, -91.0 to -79.3
     - the chains and the reset pipeline are stitched and placed anew
   * - ``llr_data``, ``m_axi_*`` and ``s_axi_*`` data
     - about -75 to +90
     - output and AXI registers placed anew; every output keeps over 100 ps at the 1.4 budget
   * - every other group
     - under 60
     - the same causes

No arc is timed in one release and not the other. The chip team's floorplan and pins stay valid for either grade; its
timing must be run on the views of the grade that it uses. The grades cannot be told apart by their registers (``ID``
reads 0x43505202 in both), only by the hand-off that the chip takes.

Not checked in 1.5
~~~~~~~~~~~~~~~~~~

* The adjustment for inputs that switch together, which the layout tool applies only inside the pair, is in no
  sign-off figure; with it the grade's pair reads -7.3 ps inside an engine (run r25). The integration notes give what
  it means for the chip.
* The spare check on the 1.4 layout fails for the framer's register (run r24): the ``STRAY`` change took it, and the
  nearest one left lies beyond 45 um of 29% of the framer's cells. The check stays a failing step of ``make signoff``,
  since 1.4 is released and its spares cannot move. A second change there must take a register from further away or
  build it from gates.
* The grade's power and energy per symbol carry the SRAMs' fixed 1.5 mW each, which does not scale with the clock.
* Everything listed as not checked for release 1.4 and earlier still holds, but for the 1.4 power on another workload
  than 1.3's, which run r24 measures on one workload.

Known weaknesses
~~~~~~~~~~~~~~~~

These stand at release 1.5 for both grades. Those that the chip team must allow for are in the integration notes.

The 144 GBd grade:

* The grade's drop inside the engine is 0.43% against 0.5%, at 76.79 mW.
* The grade keeps about 20 ps less setup slack than 1.4 at its own period inside the datapath units, and 1230 endpoints
  keep under 65 ps at SS, which a spare gate on 45 um of wire would eat. 26 of them start in the schedule and the
  framer (the specification, section "Speed grade at 144 GBd").
* The spare sets of the grade are placed for reach, those of 1.3 at their regions' median points, so a change takes
  other spares in each grade and is made once for each.
* The grade's spare check passes at exactly 90% in the second-pass rotator of lane 0.

The 1.4 change and the spares:

* The ECO stage finds the nets it taps by simulating random register states and then proves each candidate over every
  state of its cone's support, up to 20 variables. A function with a wider support cannot be tapped and would have to
  be built from spares. The proofs of the whole change are the sign-off's equivalence and RTL checks and our own
  ``make eco-equivalence``, which needs the spare registers renamed to their RTL names in a copy of the netlist.
* M1 is not in the frozen list, although its mask is unchanged: the sign-off counts each of the 29 new VIA12 as a
  change of M1, while their M1 enclosures lie inside the cells' pins.
* The ``STRAY`` change took two registers on ``core_clk`` for one flag, since the AXI clock is half the core clock and
  the clear must act at one core edge. The framer's region has one, so the second came from the first-pass rotator of
  lane 0, whose region has no spare register left. The AXI set has no NAND2, INV, AND5, OR5 or OA21 left, and the
  framer's set no AOI21 or OA21 (the specification, section "First metal-only change").
* The 1.4 bench holds ``STRAY`` through 32 complete blocks in the workload run and 6 in the gaps run, and sees the flag
  only at its reads. The pair bench judges the flag only loosely and has no model of ``CLEAR_STRAY``. The bench has 12
  runs, the sign-off's most, so a new case must go into an existing run.
* About half of a changed unit is drawn anew by its resynthesis (699 of 1,270 cells kept for the one-line change of
  ``cpr_axi``), so the netlist change of a metal-only ECO must be made by hand on the base netlist and proved against
  the resynthesis.
* The spare plan has limits that a change must respect (the specification, subsection "Spare cells"): one spare
  register in each region (three in the fitter) and only one on ``axi_clk``, two XOR2 per lane copy, and spare
  registers on the ungated clock, so a register behind a clock gate rebuilds its enable from spare gates. A spare gate
  at 45 um costs about 50 ps at SS.

The engine, its flow and its checks:

* The sign-off's RTL check cannot pair the first flags of lanes 1 to 3 of the second-pass demapper, because each lane
  keeps its own flag pipelines that the RTL reader joins. They are listed under ``[[retimed]]`` and proved by ``make
  equivalence``. 112 registers of the final netlist have no partner in the RTL for the same reason, and 2,515 of
  43,148 compare points rest on 20,000 random cycles.
* Global routing keeps 20% of M4 for the detailed router in place of 25%, after three placements left one M4 track
  over in one gcell of the fitter (run r18).
* The fit slot has no spare cycle: the fitter registers the refined line at the end of cycle 95, and the second pass
  takes it at the end of cycle 96, as the schedule requires.
* The tree builder resizes the clock gates that it balances, to LVT or SLVT, and leaves some at the wrapper's RVT
  ``ICGx4``. Insertion and skew are still inside their limits.
* The engine bench reads ``LINE`` only where the bus has room, so some blocks go unchecked (9 of 46 in ``config``, 1 of
  22 in ``axi_reset``, a few in ``gaps``, ``core_reset`` and ``line``), and the pair bench cannot see the exact edge at
  which ``LINE`` changes.
* Two mutants survive at the pair, neither of which changes a port by our reading: ``cpr_sched`` line 59, which ``make
  proofs`` proves equivalent, and ``cpr_line`` line 64, equivalent only through the schedule's exact timing (its proof,
  ``make proof-line``, ends undecided).
* The clock-gating bench counts in the sign-off's coverage and mutant checks only, since its bench check runs the
  design's own bench. It reads each gate through a probe bound into the gating cell.
* The power figure is at TT only, on a workload that keeps one configuration and leaves glitch power out. The 33 spare
  registers run on the ungated clock and are counted in it.
* Every figure on an SRAM path, and the SRAMs' share of power and drop, is an estimate, because the SRAM has a typical
  view only.
* The four-state netlist simulation models LVT and SLVT cells with the RVT cells' Verilog.

Release 1.4
-----------

Release 1.4 adds the ``STRAY`` status flag, so that upstream framing faults no longer go unseen, and register map
revision 2. It is made in metal alone on the 1.3 layout (commit 094aa37), as it would be on a taped-out macro: every
cell, fill included, stands where it stood, and only M2 to M4 and V1 to V3 differ. Its figures come from run r22, a
fresh clone of commit 4fd8c28 built with ``make signoff`` and ``make handoff``, which builds and signs off the 1.3 base
and the ECO on it.

What changed
~~~~~~~~~~~~

* ``STATUS`` bit 2 ``STRAY`` is set by every valid word dropped because no block is in progress and ``sym_start`` is
  low, and held until ``CTRL`` bit 1 ``CLEAR_STRAY`` is written or the core domain is reset; it reads 0 while the core
  domain does not run. ``ID`` reads 0x43505202. The interface specification, section "Release 1.4", gives the core edge
  at which a clear acts and the rule for a read at the flag's change.
* The RTL change is ``eco/rtl.patch``, with the benches' patches beside it, applied by make to a copy. ``rtl/``,
  ``model/``, ``tb/`` and the flow are those of 1.3, and the 1.3 layout still builds bit for bit.
* The ECO stage, ``eco/stray_eco.tcl``, finds the decodes it reads by query and proves each, places the change on 16
  spare cells chosen by query (14 gates, and two spare registers for the flag and the clear's first-edge register),
  lifts only the ties it needs, rewires the three read-data registers and routes only the 38 touched nets, with every
  other net held as it was. The two spare registers keep their clock, scan connections and places; the flag's reset is
  built from spare gates.
* The patched RTL is resynthesized by unit for the sign-off's equivalence check, and every unit but ``cpr_axi`` and
  ``cpr_frame`` is the 1.3 netlist byte for byte.

The LLRs, every other register, latency (110 cycles), throughput, ports, pin order and outline are those of release
1.3.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine_eco`` (1.4)
     - SIGNOFF PASS, 30 checks passed, the lock, the record and the frozen check among them
     - none
   * - ``cpr_engine`` (the 1.3 base)
     - SIGNOFF PASS, 29 checks passed
     - none
   * - ``cpr_pair`` on the 1.4 views
     - SIGNOFF OPEN, 28 checks passed, the level check on the engine's PASS among them
     - the eight slack items of the pair's own ports, as in every release, each a 'tool:' row

Every own check of ``make signoff`` passed on both layouts (24 steps), with our proof of the ECO netlist against the
patched RTL among them. The ECO's goals hold: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` are 0, and power is 72.22 mW against 75.0.

Comparison with release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.3 against 1.4, engine
   :header-rows: 1

   * - Figure
     - 1.3 (run r19)
     - 1.4 (run r22)
   * - setup at SS, hold at FF (ps)
     - +33.3, +10.7
     - +32.8, +10.7
   * - power at TT on the bench's workload (mW)
     - 72.97
     - 72.22, on the 1.4 workload, which also reads ``STATUS``
   * - spares used
     - none
     - 16 of 1,678
   * - cells placed; added, removed, moved, resized
     - 108,005
     - 108,005; 0, 0, 0, 0
   * - nets rerouted
     -
     - 38
   * - masks changed
     -
     - M2 to M4, V1 to V3
   * - core insertion, skew by our check (ps)
     - 206.4 to 243.7, 37.3
     - 206.4 to 244.2, 37.8
   * - skew by sign-off (ps)
     - 25.5
     - 26.0
   * - static drop in the engine
     - 0.36%
     - 0.35%
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - pair flat timing, setup at SS and hold at FF (ps)
     - +12.0, +11.2
     - +12.0, +11.2

The LEF keeps the size, the 513 pins, their order and the obstructions of release 1.3 (``make views-compare``). Its
file lists the pins in another order, so it is not byte for byte 1.3's. In the Liberty views, 36 port arcs at SS (22
at TT, 19 at FF) move by more than 1 ps, all on the AXI path that the change loads: ``m_axi_rdata[0]`` and ``[1]``
pass one more gate to ``rdata_hold`` and lose up to 79.3 ps of setup slack (846.0 ps are left), ``s_axi_bvalid``
gains about 35 ps of hold, and a few arcs of ``m_axi_rresp``, ``s_axi_awvalid``, ``s_axi_rdata`` and ``s_axi_wdata``
move by 1.0 to 2.9 ps. No arc is timed in one release and not the other. The chip team's floorplan and pins stay
valid; its timing of the AXI chain should be run again on the 1.4 views.

Software reads ``ID`` to tell the revisions apart: 0x43505201 for releases 1.0 to 1.3, 0x43505202 for 1.4.

Not checked in 1.4
~~~~~~~~~~~~~~~~~~

* The reach of the spares left is not measured on the 1.4 layout; the regions that the change touched lose what the
  specification's "First metal-only change" lists.
* The 1.4 bench sees ``STRAY`` only at its reads, and the pair bench judges it loosely and writes no ``CLEAR_STRAY``.
* The 1.4 power figure is on a longer workload than 1.3's and is not a like-for-like comparison.
* Everything listed as not checked for release 1.3 and earlier still holds.

Release 1.3
-----------

Release 1.3 is a base revision of the engine for metal-only changes, at the outline, pins, pin order and targets of
release 1.2. Its figures come from run r19, a fresh clone of commit 094aa37 built with ``make signoff`` and ``make
handoff``.

What changed
~~~~~~~~~~~~

* The ``LINE`` register of release 1.2 is in the RTL, the model and the benches, and the ECO's patches and stage left
  the build. The function is that of release 1.2.
* The engine is synthesized unit by unit, each unit with its ports kept and the times at its ports written beside the
  netlist. A later resynthesis that reads those times builds every unchanged unit byte for byte as before (run r17,
  ``make synth-units-check``), so a change's netlist can be proved against the base outside the changed unit. This
  cost 0.9% more cells against flat synthesis, and no area.
* The layout carries 1,678 spare cells (155.9 um2): 47 sets of 33 RVT gates, mostly OR2 and NOR2, with their tie cells,
  in 31 unit regions, and 33 spare scan registers on the ungated clocks, stitched into the chains and balanced by the
  tree. Every unit has the cells of the ``LINE`` change, by kind, within 45 um of at least 90% of its cells. The
  specification's "Spare cells" subsection gives the plan and its limits.
* The flow holds the channel between the macro columns to half density during global placement, keeps 20% of M4
  for the detailed router in place of 25%, and repairs the input ports with 60 ps of setup in hand for the pair's port
  buffers (run r18).
* The grid stage counts only its own failed vias, the pair's GDS is written without time stamps, and the clock-gating
  bench checks that every gate opens in shift.

The LLRs, counters, registers, latency (110 cycles), throughput, ports, pin order and outline are those of release
1.2.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``
     - SIGNOFF PASS, 29 checks passed, the lock and the record among them
     - none
   * - ``cpr_pair``
     - SIGNOFF OPEN, 28 checks passed, the level check on the engine's PASS among them
     - the eight slack items of the pair's own ports, as in every release, each a 'tool:' row

Every own check of ``make signoff`` passed on the 1.3 layout. Flat timing of the whole pair with its ports in
functional mode stands in for the pair's functional slack items at SS and FF and passes (setup +12.0 ps at SS, hold
+11.2 ps at FF). Nothing stood in for the shift-mode and TT items. The hand-off SDC matched the flow's within 0.00 ps over 12,228 port slacks.

Comparison with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.2 against 1.3, engine
   :header-rows: 1

   * - Figure
     - 1.2 (run r16)
     - 1.3 (run r19)
   * - setup at SS, hold at FF (ps)
     - +32.5, +12.2
     - +33.3, +10.7
   * - power at TT on the workload (mW)
     - 73.30
     - 72.97
   * - cells synthesized, registers
     - 98,051 (the patched RTL), 14,151
     - 99,138, 14,245
   * - cells placed, of them spare
     - 107,764, none
     - 108,005, 1,678 (33 registers, 1,551 gates, 94 ties)
   * - cell area, wire length
     - 15,487.4 um2, 501,681 um
     - 15,514.8 um2, 495,317 um
   * - starting and routed utilization
     - 56.03% (1.1 base), 58.69%
     - 56.46% with spares (55.90% without), 58.79%
   * - core insertion, skew by our check (ps)
     - 217.9 to 264.0, 46.1
     - 206.4 to 243.7, 37.3
   * - skew by sign-off (ps)
     - 31.3
     - 25.5
   * - static drop in the engine
     - 0.31%
     - 0.36%
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - pair flat timing, setup at SS and hold at FF (ps)
     - +23.5, +12.7
     - +12.0, +11.2

The LEF keeps the size, pins and pin order of release 1.2 (``make views-compare``: size, 513 pins and their order
equal; its obstructions are equal too). The Liberty port arcs all move, since the rebuild places and repairs every
port's logic anew: at SS, 1,977 of 2,032 port arcs differ by more than 1 ps, from -128.8 ps (``m_axi_wdata`` hold) to
+145.5 ps (``m_axi_rdata`` setup). The forwarding master's read data inputs move most: their setup slack rises by 12.7
to 145.5 ps and their hold slack falls by 11.2 to 102.1 ps. No arc is timed in one release and not the other. The least setup slack of an AXI port in the
1.3 view at SS is 235.7 ps (``m_axi_rready``), against 205 ps in 1.2. The chip team's floorplan and the pin
positions therefore stay valid, and its timing must be run again on the 1.3 views.

Not checked in 1.3
~~~~~~~~~~~~~~~~~~

* No metal-only change had been made on the spares yet. Release 1.4 is the first (above).
* The spare registers' clock power is counted in the sign-off's power, not measured apart.
* Everything listed as not checked for releases 1.2, 1.1 and 1.0 below still holds, but the 1.2 items that concern
  its ECO.

Release 1.2
-----------

Release 1.2 adds one read-only register, ``LINE`` at offset 0x050, from which firmware follows each engine's carrier.
The engine was released at 1.1, so the register is added by an ECO on the 1.1 layout, as it would be after sign-off of
a real macro. Its figures come from run r16, a fresh clone of commit 7116832 built with ``make signoff`` and
``make handoff``.

What changed
~~~~~~~~~~~~

* ``LINE`` reads the fitter's own output registers, which hold the refined line from the edge that ends a block's cycle
  95 until the next fit, and one new register, ``line_loaded``, makes it read 0 after a core reset until the first line.
  The AXI read multiplexer takes them as core-to-AXI paths of one ``core_clk`` period, as it takes the counters.
* The RTL change is ``eco/rtl.patch``, with the model's and the benches' changes beside it in ``eco/``. ``make`` applies
  them to a copy, so ``rtl/``, ``flow/``, ``constraints/`` and the scripts that build the 1.1 database are as in 1.1, and
  the 1.1 database is still built bit for bit.
* The ECO stage, ``eco/line_eco.tcl``, adds 72 cells in free sites of the 1.1 final database with every 1.1 cell locked,
  puts ``line_loaded`` on scan chain 2 and on the fitter's clock leaf, and routes only the nets that it touches. No 1.1
  cell is moved, removed or resized (the picture ``doc/cpr_engine_eco_layout.png`` of commit 744d455 marks the new cells).
* The 1.1 base holds no spare cells, so a metal-only change is not possible on it.

The LLRs, counters, every other register, latency (110 cycles), throughput, ports, pin order, outline and LEF are those
of release 1.1. The AXI read path's port arcs in the Liberty views differ (below).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``, the 1.1 base
     - SIGNOFF PASS, 29 checks passed, the lock and the record against release 1.1's figures among them
     - none
   * - ``cpr_engine_eco``, release 1.2
     - SIGNOFF OPEN, 29 checks passed, the frozen check (logic included) and the goals (72 cells added, none moved or
       removed, power) among them
     - the register comparison with the resynthesized RTL, which leaves 7 arithmetic registers undecided, a 'tool:' row
       in ``signoff/pending``
   * - ``cpr_pair``
     - SIGNOFF OPEN, 27 checks passed
     - the eight slack items of the pair's own ports, as in releases 1.0 and 1.1, each a 'tool:' row, and the level
       check, which follows the ECO's verdict

The ECO's open item stands in ``signoff/pending`` with the frozen check in its place: that check holds the logic of
every register but the 35 that the change gives new logic to the 1.1 final layout, so the 7 undecided registers keep
the logic that the 1.1 sign-off proved. The RTL check against the patched RTL passes. Flat timing of the whole pair
with its ports in functional mode stands in for the pair's functional slack items at SS and FF and passes (setup
+23.5 ps at SS, hold +12.7 ps at FF). Nothing stood in for the shift-mode and TT items. Every own
check of ``make signoff`` passed on the ECO's database, and the hand-off SDC matched the flow's within 0.00 ps over
12,228 port slacks. The 1.1 base came out of ``make signoff`` bit for bit as in release 1.1 (synthesized netlist, final
DEF, GDS, netlist, parasitics and views).

Comparison with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.1 against 1.2, engine
   :header-rows: 1

   * - Figure
     - 1.1 (run r13)
     - 1.2 (run r16)
   * - setup at SS, hold at FF (ps)
     - +32.5, +12.2
     - +32.5, +12.2
   * - power at TT on the workload (mW)
     - 73.27
     - 73.30
   * - core insertion, skew by our check (ps)
     - 217.8 to 262.4, 44.6
     - 217.9 to 264.0, 46.1
   * - placed cells, registers
     - 107,692, 14,150
     - 107,764, 14,151
   * - cell area, wire length
     - 15,480.7 um2, 499,998 um
     - 15,487.4 um2, 501,681 um
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - static drop in the engine, VSS
     - 0.31%
     - 0.31%
   * - pair flat timing, setup at SS and hold at FF (ps)
     - +23.8, +12.7
     - +23.5, +12.7

The ECO's record, with the cells added, the nets rerouted and the frozen check's lines, is run r14.

The LEF is byte for byte that of release 1.1. ``make views-compare`` times the 1.1 and 1.2 timing views alone and lists
the port arcs that differ by more than 1 ps. At SS, ``m_axi_rdata`` loses 28 to 42 ps of setup slack and ``m_axi_rresp``
up to 38 ps, through the gates that join ``LINE`` to the read registers. The ready outputs ``s_axi_arready``,
``s_axi_awready``, ``s_axi_wready`` and ``m_axi_rready`` lose 10 to 12 ps, from the buffers that take the state register
to the decode, and every other arc moves by less than 9 ps. The least setup slack of an AXI port in the 1.2 view is
205 ps, against a budget of 941 ps.

Not checked in 1.2
~~~~~~~~~~~~~~~~~~

* The comparison of the ECO's netlist with the resynthesized RTL leaves 7 arithmetic registers undecided; the frozen
  check, which holds their logic to the 1.1 layout's, stands in (``signoff/pending``).
* The pair bench reads ``LINE`` but does not see the exact edge at which it changes, which the engine bench checks.
* Everything listed as not checked for releases 1.1 and 1.0 below still holds.

Release 1.1
-----------

Release 1.1 recovers the engine's power at the same function, ports, timing and outline, and hands off the same set of
files. Its figures come from run r13, a fresh clone of commit 0a2761d built with ``make signoff`` and
``make handoff``.

What changed
~~~~~~~~~~~~

* Each SRAM is clocked through a gate of its own in its wrapper, open only in cycles whose closing edge writes or reads
  the bank. The clock pin of the kit's SRAM view draws power on every edge, enabled or not.
* Each demapper clocks its block configuration, and the cost steps and shift decode formed from it, through a gate of
  its own that is open for the three cycles that carry word 0's configuration through its stages.
* The clock-tree stage hangs each SRAM gate on the register tree at the level that brings the SRAM's clock pin nearest
  the mean register arrival, and the floorplan takes the outline frozen at RTL freeze as a setting.
* A clock-gating bench at both levels checks every gate's enable against the specification's schedule in every cycle.
  The sign-off now holds the engine's power to 75.0 mW as a goal.

The LLRs, counters, registers, latency (110 cycles), throughput, ports, pin order and outline are those of release 1.0.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``
     - SIGNOFF PASS, 28 checks passed, the record and the goals (outline, throughput, latency, power) among them
     - none
   * - ``cpr_pair``
     - SIGNOFF OPEN, 27 checks passed
     - the eight slack items of the pair's own ports, as in release 1.0, each a 'tool:' row in ``signoff/pending``

Both runs counted ``lock`` as not applicable, because the clone stood where no lock folder lay beside it. The lock
comparison of the same commit passed on its own (``signoff lock`` and ``--only lock`` at both levels). Flat timing of
the whole pair with its ports in functional mode stands in for the pair's functional open items at SS and FF and passes
(setup +23.8 ps at SS, hold +12.7 ps at FF). Nothing stood in for the shift-mode and TT items. Every own check of ``make signoff`` passed, and the hand-off SDC matched the flow's within 0.00 ps over 12,228
port slacks. Every bad input failed its check but one: the case of hold by path class lowered a port's minimum delay by
25 ps, which left 23 ps of hold on this layout, so the check passed it. The case now lowers it by 60 ps, and the check
fails on it (run r13's record). The engine's synthesized netlist, final DEF, GDS, netlist, parasitics, views and
picture, and the pair's DEF, are bit for bit those of run r12.

.. list-table:: Release 1.0 against 1.1, engine
   :header-rows: 1

   * - Figure
     - 1.0 (run r09)
     - 1.1 (run r13)
   * - power at TT on the workload (mW)
     - 83.31
     - 73.27
   * - SRAMs, registers, clock tree, logic (mW)
     - 36.00, 22.57, 6.80, 17.95
     - 29.11, 20.11, 6.08, 17.97
   * - setup at SS, hold at FF (ps)
     - +36.3, +11.0
     - +32.5, +12.2
   * - core insertion, skew (ps)
     - 230.9 to 264.6, 33.7
     - 217.8 to 262.4, 44.6
   * - clock gates
     - 5
     - 21
   * - synthesized cells, registers
     - 98,744, 14,138
     - 99,086, 14,150
   * - starting utilization
     - 55.95%
     - 56.03%
   * - SLVT share
     - 10.3%
     - 5.3%
   * - static drop in the engine, VSS
     - 0.35%
     - 0.31%
   * - pair flat timing, setup at SS and hold at FF (ps)
     - +14.0, +11.9
     - +23.8, +12.7

Not checked in 1.1
~~~~~~~~~~~~~~~~~~

* Power at SS and FF, and glitch power, which the workload's zero-delay activity leaves out. The SRAM power, and so the
  saving, rests on the SRAM's typical-only view and is an estimate.
* The workload keeps one configuration. The configuration gates open for word 0 of every block whatever it holds, so a
  changing configuration adds no edges, but that was reasoned and not measured.
* Everything listed as not checked for release 1.0 below still holds.

Release 1.0
-----------

Release 1.0 (commit bef48fc) hands ``cpr_engine`` to chip integration. Its figures come from run r09, a fresh clone of
commit f8dee33 built with ``make signoff`` and ``make handoff``. The layout scripts and constraints are those of that
commit, and the RTL is frozen at commit aff38f9.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Open items
   * - ``cpr_engine``
     - SIGNOFF PASS, 28 checks passed (``record`` not applicable, since the run wrote the record)
     - none
   * - ``cpr_pair``
     - SIGNOFF OPEN, 27 checks passed (``record`` as for the engine)
     - eight slack items on the pair's own ports, each a 'tool:' row in ``signoff/pending``

The pair's open items come from the sign-off command, not the design. At the pair every register sits inside a hardened
engine, and the command's mean-arrival procedure counts no macro's register, so it counts the pair's port budgets from
the ideal clock while the engine views carry about 240 ps of insertion. Flat timing of the whole pair with its ports
in functional mode (``make flat-timing``) stands in for the functional items at SS and FF and passes (setup +14.0 ps at
SS, hold +11.9 ps at FF). Nothing stood in for the shift-mode and TT items.

Hand-off files
~~~~~~~~~~~~~~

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
~~~~~~~~~~~

* SRAM paths, power and drop rest on the kit's typical-only ``fakeram_32x46`` view, so those figures are estimates.
* The chip's own checks stay with the chip team: the 20 ps limit between the two clock pins, skew at the ports beyond
  the 20 ps that port hold allows for, the AXI tie-off at the top of a column, the reset net of ``axi_rst_n``, and the
  whole chip grid.
* The sign-off's RTL check leaves 2,471 of 43,050 compare points (the error unit's products) to random simulation.
* Three of the pair's mutant survivors (``cpr_demap`` line 40, ``cpr_line`` line 64, ``cpr_reset`` line 19) change no
  port by our reading but are not proved.
* The four-state netlist simulation models LVT and SLVT cells with the RVT cells' Verilog.
* The pair's port budgets are judged by our flat timing only, as above.
