Design review
=============

The plan was reviewed against the requirements alone, before design work started, by reading it through concrete cases:
ordinary operation, limits and mode changes, and budgets. A second reading added four cases (R1 to R4), the clock gating
of release 1.1 four more (G1 to G4), the ``LINE`` register of release 1.2 five more (L1 to L5 of its table), the base of
release 1.3 sixteen more (S1 to S16), the ``STRAY`` change of release 1.4 nine more (S17 to S25), the 144 GBd grade
seventeen more (S26 to S42), and the area recovery of release 1.6 twenty more (S43 to S62). Every fault below
was shown with a failing case, and the plan was changed for each. The last column names the
bench run (``+test=NAME`` of the engine testbench), the flow run or the script that covers it. The results of each run
are in the run records.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Pass clock gates closed outside the read slot freeze a lone block's first pass at cycle 65 with 14 words inside,
       and the second pass holds words 22 to 31 until the next block.
     - high
     - A pass's gate is open while its slot is active or any stage holds a valid word. Accumulators and fitter stay
       enabled until the refined line is written.
     - ``gaps`` (single blocks with gaps of 100 to 300 cycles, bit-exact, constant latency)
   * - O2
     - Block k+4 overwrites the bank's configuration at its start while words 28 to 31 of block k are still ahead of
       the demapper.
     - medium
     - The capture moves into the bank register when the write slot ends. Each pass loads it together with word 0,
       and every pipeline stage uses the configuration of the word it holds.
     - ``config`` (configuration changes on every block of a back-to-back stretch)
   * - O3
     - A hop count past the top of a column is forwarded out of the top engine, nothing answers, and the column's AXI
       hangs.
     - medium
     - The top engine's north master inputs are tied to ready, ``bvalid`` and ``rvalid`` high with DECERR. The
       integration notes state the tie-off.
     - ``axi`` (hop counts past the top return DECERR, then a good access); ``axi`` of the two-copy bench (hops 2, 3, 17, 40 and 63)
   * - O4
     - Fewer than four lanes cannot meet 128 cycles, since four rotating banks give three block periods plus the
       second pass.
     - medium
     - LANES is 4. A cell count off the estimate corrects the planned size, not the lane count.
     - trial synthesis cell count in the run table, ``workload`` latency figure
   * - O5
     - An even north-south split east of the cluster puts 75% local density in the north half.
     - medium
     - Bands sized by their cells (about 60% of the height to the first pass, accumulators and fitter). AXI below the
       cluster.
     - trial placement band densities in the run table

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An engine reset alone while a forwarded read is outstanding takes the late response from above as the answer to
       its next read, because AXI4-Lite carries no IDs.
     - high
     - ``axi_rst_n`` is one net for a column and the host's master. The bench resets its model of the engine above
       together with the engine.
     - ``axi_reset`` (reset in mid-transfer, accesses at hop 0 and hop 1 right after)
   * - L2
     - A configuration register behind a gate enabled only by its write strobe keeps its value through
       ``axi_rst_n`` and stays unknown from a four-state start.
     - high
     - Every clock gate is enabled while its domain is in reset. Slot state, valid and start flags use ungated clocks.
     - ``axi_reset`` (every configuration register reads its reset value); ``make fourstate`` (each domain's reset alone and both, from unknown values)
   * - L3
     - With a two-stage reset pipeline a write offered in the first cycle after ``axi_rst_n`` rises is answered and
       then lost, and a ``sym_start`` in that cycle reaches a framer still in reset.
     - medium
     - Every accept, ready and response valid follows both stages of the reset pipeline. The specification gives the
       first accepting cycle.
     - ``core_reset`` and ``axi_reset`` (an access in the last refused cycle and in the first accepting cycle)
   * - L4
     - A one-cycle snapshot strobe launched on a core edge that coincides with an AXI edge is gone before the next AXI
       edge.
     - medium
     - The snapshot is taken in the core domain and AXI reads the held values.
     - ``sync`` of both benches (strobes in both core phases, both copies' snapshots)
   * - L5
     - A settings update spread over two registers always straddles a block start when forwarded over seven hops.
     - medium
     - Staging registers and a commit bit. Blocks capture only the active set.
     - ``config`` (two-part update across block starts with one commit)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An RVT tree with gated branches gives 393 to 437 ps of insertion against the 350 ps limit.
     - high
     - LVT tree buffers and clock gates at branch roots of x4 or larger, clock wires estimated on M5.
     - insertion estimate of r03 (202 to 256 ps); ``make clock-check`` on the routed engine (211 to 248 ps, skew 36.7 ps)
   * - B2
     - Sizing the outline before scan swap puts placement at 61% instead of 56%.
     - high
     - Utilization counts the scan-swapped netlist with macros and taps, and the outline is sized from its measured area.
     - floorplan check in CI on the placed scan netlist
   * - B3
     - An even IR split gives the engine margin it does not need and starves the chip grid.
     - medium
     - 0.5% inside the engine from its M7 pins and 1.5% for the chip grid, with feed points under each bump.
     - sign-off ``ir`` at both levels and ``make ir-split``
   * - B4
     - The timing views count the clock port's driving cell into every arc (about 25 ps), breaking the 10 ps match
       with the flat netlist.
     - medium
     - Each corner's view is written in a session of its own from the sign-off SDC without ``set_driving_cell``.
     - ``make views-check`` at SS, TT and FF

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The chip delivers ``axi_clk`` 30 ps after ``core_clk``. A core-to-AXI path signed off at zero hold slack fails by
       22 ps, and chip sign-off from the Liberty views cannot see it.
     - medium
     - The two clock pins must arrive within 20 ps of each other. The SDC adds 20 ps to the setup and hold uncertainty
       of every path between the clocks, and the integration notes hand the limit to the chip team as a clock-tree check.
     - sign-off ``slack`` with the inter-clock uncertainty in both modes
   * - R2
     - An AXI reset between cycles 1 and 32 of a block leaves two readings: keep the capture, or take the reset values at
       the end of the write slot. The pilot unit and the passes could then use different priors.
     - medium
     - A block keeps the capture taken at its start. Only a block whose start falls while the active set holds its reset
       values takes them.
     - ``axi_reset`` (a block whose write slot spans the reset, and one starting during it)
   * - R3
     - With ready following only the last reset stage, a one-cycle ``axi_rst_n`` pulse lets the engine accept a write in
       the cycle before its logic is reset, and the write is forgotten with no response.
     - medium
     - Ready, accept and response valid are held low while either stage of the reset pipeline is low.
     - ``axi_reset`` (one-cycle pulse, host valid at the first legal cycle)
   * - R4
     - A read waiting while the engine is busy can be overtaken by every later write, and the returned value depends on
       how arrival is read.
     - low
     - The request that first became valid earlier goes first, and the write when both did in the same cycle. A read
       already waiting is served before the next write (row S68 gives the same bound for writes).
     - ``axi`` (a read waiting under continuous writes)

Clock gating of release 1.1
---------------------------

Release 1.1 clocks each SRAM through its own gate and each demapper's block configuration through another. That change
was read the same way, against the requirements and the changed specification alone, from all three sides. No case
broke the gating itself. Back-to-back blocks with a new configuration in each, lone blocks, aborts, commits at cycle 0,
each reset alone, scan shift and the enables' setup and hold came out clean, and a comparison of the gated demapper with
the one before over 6,021 random blocks with random core resets found no difference in its outputs. The four faults
below are in the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan gives no power budget, so nobody reading it can tell whether the gates reach 75.0 mW. It also still
       assumes 2 W/mm\ :sup:`2` for the drop split, where release 1.0 drew 2.9.
     - medium
     - The specification gives the power budget with the baseline, each gate's estimated saving and the margin, all
       marked as estimates, and the drop split against the measured power.
     - sign-off ``power`` and ``make power-by-unit`` on the gated layout
   * - G2
     - A one-cycle reset pulse is sampled low at one edge only, so the rule "from the second edge sampled low" names no
       cycle, while the gates must be open in cycle r + 2 for the synchronous reset to act.
     - low
     - The rule counts from the reset pin's low cycles: pin low in r0 to r opens the gates in r0 + 2 to r + 2.
     - gate bench, core and AXI reset runs
   * - G3
     - The reasons beside the gate windows count stages and read windows one cycle off from the figures, so a bench
       written from them would be off by one.
     - low
     - Every window counts the cycles whose closing edge the unit needs, and the reasons say so.
     - gate bench
   * - G4
     - The plan calls every gate LVT at x4 or larger, but the wrapper instantiates RVT x4 and the tree builder resizes
       the gates that it balances.
     - low
     - The specification states the sizes that the tree builder leaves, and the flow sets the SRAM gates to LVT x4.
     - ``make clock-check`` (insertion and skew to every flop and SRAM)

LINE register of release 1.2
----------------------------

The ``LINE`` register was read against the requirements and the change alone (the interface rows and rules, the
specification's section, the integration notes and the RTL change). Resets of each domain in mid-block and as one-cycle
pulses, aborts, ``fit_phase_en`` low, a singular fit, a read at the edge of a change, the decode against the counters'
range, the bit packing, the gate schedule of ``line_loaded`` and the core-to-AXI timing came out clean. The five faults
below are in the documents and the plan of the change.

The register was estimated at 72 cells: ``line_loaded`` as a scan flop with one gate for its next state, five gates of
read decode, four buffers that keep the decode's load off the AXI state register, one gate at ``rresp_hold[1]``, 28
gates that select the line's bits and 32 gates at the ``rdata_hold`` inputs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The integration notes said that a read of 0 means that no line is present. A fitted line with slope 0 and
       ``theta0`` below 0x00400 also reads 0, and once the oscillator is steered a slope of 0 is the normal state.
     - medium
     - The notes take ``LINE`` as valid once ``BLOCKS`` is not 0, since the core reset clears both and a block's line is
       registered before its last LLR word leaves.
     - ``line`` (reads 0 in the first cycle after a core reset, then the first line); ``make bench-bad`` (a
       ``line_loaded`` kept through a core reset fails ``core_reset``)
   * - L2
     - The notes gave the slope's range as 17.0 GHz either way. The pilot unit unwraps each 32-symbol pilot step within
       half a turn, so a true 3.0 GHz offset reads as about -1.25 GHz and firmware would steer the wrong way.
     - medium
     - The notes give 2.125 GHz as the unambiguous range, the 4.25 GHz period of the wrap, and the need for a coarse
       offset from elsewhere.
     - ``limits`` (a phase that turns more than once per block), ``LINE`` checked against the model
   * - L3
     - The notes called the intercept the carrier phase at symbol 0, but the field is ``theta0`` rounded down while the
       second pass rounds to nearest, so ``theta0`` = 0x007FF reads 1 where 2 was applied.
     - low
     - The notes define the field as floor(``theta0`` / 2\ :sup:`10`) and give the bias of half a step.
     - every run of the engine bench (bits 19 to 10 of ``theta0`` against the model)
   * - L4
     - The plan did not say how ``line_loaded`` gets scan. Added after stitching, it would be a plain or unstitched flop,
       and the scan shift check walks only the chains that it is given.
     - low
     - ``line_loaded`` is a register of the RTL, so it is swapped for a scan flop and stitched by location with every
       other ``core_clk`` flop, and the chains that the scan shift check walks include it.
     - ``make scan-shift`` on the placed netlist and its chain file
   * - L5
     - The notes told firmware that 0x050 was unmapped in release 1.1. A probe of 0x050 during a core reset answers
       SLVERR from a release 1.2 engine too, so firmware would take it for release 1.1.
     - low
     - The notes say that a probe is valid only while ``STATUS`` bit 0 is 1.
     - ``line`` (reads and a write of ``LINE`` during a core reset)

Base of release 1.3
-------------------

Release 1.3 is the base on which release 1.4 is to be made as a metal-only change. It was read for that purpose: the
spare cells against the layout, the synthesis by unit against resynthesis of a changed unit, and the ``LINE`` register
folded into the RTL. The placements read were those of the spare script with 31 and with 33 registers, and three
resynthesis runs were made with the base's unit borders. Kind F marks a fault and L a limit of the plan, which is
written down where no fix is needed before the release.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Finding
     - Kind
     - Fix or reason
     - Covered by
   * - S1
     - The committed spares failed their own check at ``u_fit``, with the yardstick within 45 um of 82.9% of its cells
       and the nearest register up to 65.3 um away. The specification's counts of registers and cells were wrong.
     - F, fixed
     - One spare register for every three sets of a region, 33 registers in all, and the figures corrected. With the
       mix of S4 the spares are 1,678 cells in 155.9 um\ :sup:`2`.
     - ``make spare-check`` (the fitter's register within 25.5 um of 90% of its cells), ``make spare-check-bad``
   * - S2
     - The spare check was not part of CI, because its make include and its CI step were not committed.
     - F, fixed
     - Both are committed.
     - ``make -n ci`` in a fresh clone lists ``spare-check`` and ``spare-check-bad``
   * - S3
     - An edit of the spare script left a stale placement, because the place stage's stamp did not hash it.
     - F, fixed
     - The stamp lists the spare script.
     - ``make -n place`` after an edit of the spare script lists the place stage, and ``spare-check`` in CI measures
       the new placement
   * - S4
     - The check counted NAND2, AND2, NOR2 and OR2 as one class, but every register drives QN alone, so an OR2 cannot
       stand in for a NAND2 without two spare inverters. By exact kind ``LINE`` needed six sets of the old mix (six OR2
       and six NOR2 in each), not three, and 17 of the 34 units fell short of reach at 45.3 to 64.1 um.
     - F, fixed
     - The check counts the yardstick by exact kind (32 OR2, 28 NOR2, three AND5, two OR5, five inverters or buffers,
       an AOI21, an OA21 and a register), at 45 um for 90% of each unit's cells. A set now holds 11 OR2, 10 NOR2 and 2
       NAND2 in place of 4 NAND2, 6 NOR2, 4 AND2 and 6 OR2, so three sets cover the yardstick. All 34 units meet it,
       the least with 92.2% of its cells within reach (``u_axi``, 41.9 um for 90%). The spares take 155.9
       um\ :sup:`2` of a budget of 200 um\ :sup:`2`.
     - ``make spare-check``; ``make spare-check-bad`` (with every spare OR2 left out, ``u_axi`` must fail short of OR2
       while its NOR2 and NAND2 stay in reach. Leaving out the AXI set's OR2 alone no longer fails, because the
       neighbouring sets give it OR2 within 38.8 um of 90% of its cells.)
   * - S5
     - Register reach took any spare register, so ``u_axi`` counted ``core_clk`` registers that an ``axi_clk`` change
       cannot use.
     - F, fixed
     - Only registers on the unit's own clock count, as the spare regions of the flow settings give it. The one
       ``axi_clk`` register lies within 41.9 um of 90% of ``u_axi``'s cells, so no register was added.
     - ``make spare-check``; ``make spare-check-bad`` (without the ``axi_clk`` register, ``u_axi`` must fail short of
       it)
   * - S6
     - ``LINE`` made again in metal alone works on the 1.3 layout. The fitter's ungated spare register is 18.5 um from
       ``line_loaded``, one AOI21 gives both its hold and its reset, and the register is already on ``scan_en`` and in
       a chain.
     - L
     - None needed before the release.
     - Not covered before release 1.4: the trial ECO of the next change
   * - S7
     - A new 32-bit status register cannot be added as storage, since a region holds one spare register. A read of 32
       existing registers can be added.
     - L
     - The limit is written in the specification (one register a region, three in the fitter, one in the AXI domain).
     - the specification's limits of the spares
   * - S8
     - A fix inside one lane's demapper, needed in all four copies, is capped by the XOR2. Six XOR2 lie 43.8 to 63.9 um
       from 90% of a copy's cells, and neighbouring copies share them.
     - L
     - The limit is written in the specification.
     - the specification's limits of the spares
   * - S9
     - A fitter register that needs a synchronous reset works for distance and reset, but the spare is on the ungated
       clock while the fitter runs on ``u_gate_fit``'s, which is 34.4 to 81.3 um from the fitter's registers.
     - L
     - The enable must be rebuilt from fitter logic nearby, as the specification states.
     - Not covered before release 1.4: the trial ECO of the next change
   * - S10
     - An inverter on a clock gate's enable is within reach (2.5 to 25.2 um), but an inverter and 23 um of wire cost
       about 50 ps at SS, and the enable's slack on the routed base is not known.
     - L
     - The limit is written in the specification.
     - the specification's limits of the spares, with the enable slack of every clock gate in run r18
   * - S11
     - Synthesis by unit keeps every other unit byte for byte, but about half of the changed unit is drawn afresh
       (692 of 1,262 cells of ``cpr_axi`` kept for one new register word).
     - L
     - The ECO edits the base netlist and equivalence proves it against the resynthesis.
     - ``make synth-units-check``, which prints the changed unit's share of unchanged cells
   * - S12
     - A change of a unit's port list resynthesizes cleanly, with the other units kept.
     - L
     - None needed.
     - ``make synth-units-check`` on ``synth_units_port`` (a new input port of ``cpr_axi``)
   * - S13
     - A change in one parameter variant of a unit resynthesizes cleanly, but the check accepted every demapper variant
       as changed and so could not show it.
     - L
     - The case names the one variant that may change.
     - ``make synth-units-check`` on ``synth_units_demap_llr`` (the second-pass demapper alone, judged with
       ``--changed-unit cpr_demap__1a97d48f``)
   * - S14
     - The unit borders that a resynthesis reads are a build product, read only by a later run of the same synthesis
       version.
     - L
     - Release 1.4 rebuilds the 1.3 synthesis at its commit with that version.
     - run r18, which records the synthesized netlist's sha256 and the synthesis version
   * - S15
     - Reach was measured on the placement, but the base of a metal-only change is the final layout, and the spare
       register is legalized again after the clock tree.
     - L
     - The same check runs on the final DEF.
     - ``make spare-check-final`` in ``make signoff``
   * - S16
     - The ``LINE`` fold: the RTL, the model, the specification and the register row agree. No fault was found.
     - \-
     - None needed.
     - the bench's ``line`` run, ``test_model.py`` and ``make bench-bad``

STRAY flag of release 1.4
-------------------------

Release 1.4 was read against its definition (the interface specification, section "Release 1.4"), the RTL patch, the
ECO stage and the routed ECO netlist. For this reading a directed bench of the patched framer, AXI unit and reset
pipelines ran on 2:1 clocks with aligned rising edges, every net that the new gates read was traced back to registers
and ports and compared with its intended function over all values of its support, and every new net was timed at SS
and FF. No fault was found in the RTL patch. The four faults (S17 to S20) lie in the ECO stage, its checks and a
working note, and rows S21 to S25 are the case groups that passed, each with the test that now covers it. In these
rows a ``CTRL`` write is accepted at AXI edge E, and core cycle c starts at E.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Finding
     - Kind
     - Fix or reason
     - Covered by
   * - S17
     - In trial 4 of run r20 the flag's reset came from ``u_sched._188224541008_``, which the tap search had matched to
       core reset stage 2 on 4,096 random register states. That net is stage 2 held low while word 31 of a block is
       written to bank 2, so the netlist cleared ``STRAY`` at word 31 of every block written to bank 2, and in steady
       traffic the flag lasted at most four blocks. The one state that tells the nets apart has a probability of
       2\ :sup:`-11` in a random vector, and no check then held the flag across four blocks.
     - F, fixed
     - The tap search proves each candidate over every state of the registers and inputs that its cone and its
       function read (at most 20), and drops what random states alone matched, two candidates of stage 2 among them.
       The flag's reset is now a buffered copy of stage 2.
     - ``make eco-taps-bad`` (the proof rejects the net of ``eco_tap_false_reset``); ``workload`` and ``gaps`` of the
       1.4 bench, which hold ``STRAY`` through 32 and 6 complete blocks and reject the mutant
       ``stray_cleared_by_bank_two`` (``make eco-bench-bad-mutants``), as ``stray_resets`` also does; ``make
       eco-bench-gate``
   * - S18
     - Our equivalence proof of the ECO netlist against the patched RTL ended without an answer, on the netlist with
       the fault of S17 and on a copy with its fix alike, with 145 registers of the RTL unpaired and its suspects in
       ``u_llr_out``, far from the change. Such a run fails the build, but it cannot tell a correct ECO from a faulty
       one, so it would not have found S17.
     - F, fixed
     - The proof pairs registers by name, and the two spare registers had none. A copy of the ECO netlist now takes
       the RTL names of the spare registers (``spare_frame_0_register`` as ``u_frame.stray``,
       ``spare_pass1_rotate0_0_register`` as ``u_frame.clear_taken``, from the table that the ECO writes), and the
       stages of the patched RTL's synthesis guide the search. The final and the placed edit's netlists prove
       EQUIVALENT in about 80 s each, and the 1.3 netlist is found unequal with the same recipe.
     - ``make eco-equivalence`` (final netlist, in ``make signoff``), ``make eco-equivalence-place`` (CI),
       ``make eco-equivalence-bad`` and ``eco-equivalence-bad-placed``; sign-off ``equiv`` of run r21
   * - S19
     - The read-grant tap first chosen, ``u_axi._480741624878_``, equals the read grant only where the core domain
       runs or the word is not a counter or ``LINE`` (offsets 0x040 to 0x050). It was right inside the AND5 and the
       NAND2, whose ``STATUS`` and ``ID`` decodes exclude those words, but wrong for any other use.
     - F, fixed
     - The tap proof drops it, and the change reads ``u_axi._499110581007_``, which equals the read grant over its
       four state bits.
     - the tap proof of the ECO stage (run r20); ``make eco-bench-gate``
   * - S20
     - The change's working definition placed ``u_frame.clear_taken`` on ``spare_bank_read_0_register``. The ECO used
       ``spare_pass1_rotate0_0_register``, the nearest free register on ``core_clk`` to its gates, because the
       framer's region has one spare register and the flag takes it. The design is not affected.
     - F, fixed
     - The specification and run r20 name the register used.
     - the ECO stage's list of spares used (run r20)
   * - S21
     - A clear against the 2:1 clocks acts as the interface specification states. A stray word on the pins in
       c - 3 or c - 2 is cleared, one in c - 1 leaves the flag set, and one from c on sets it after the clear. The
       clear acts once over a response held 12 AXI cycles, a second clear acts, ``COMMIT`` and ``CLEAR_STRAY`` act in
       one write, and a write without ``wstrb[0]``, a write to ``DEMAP`` or ``STATUS`` and a forwarded ``CTRL`` write
       leave the flag.
     - \-
     - None needed.
     - ``stray`` of the 1.4 bench on the RTL and the ECO netlist (words in c - 3 to c + 1, ``bready`` on time and 5
       cycles late); the mutants ``stray_clear_every_edge``, ``stray_clear_without_strobe`` and
       ``stray_clear_forwarded``, which it rejects
   * - S22
     - A core reset clears the flag, and ``STATUS`` bit 2 reads 0 whenever the core domain does not run, also while
       stage 1 is low and stage 2 still high. The first words after a core reset are dropped or taken as strays as the
       interface specification states, and a ``CLEAR_STRAY`` during a core reset answers OKAY and leaves no late
       clear. An AXI reset alone keeps the flag, also when it cuts the response of a clear. From power-up no unknown
       value reaches the flag, although ``clear_taken`` has no reset.
     - \-
     - None needed.
     - ``stray_resets`` of the 1.4 bench on the RTL and on the ECO netlist from unknown values (AXI resets in traffic,
       core resets in both phases of ``axi_clk`` with stray words in the last taken, every dropped and the first taken
       cycle); the mutant ``stray_not_gated``, which it rejects
   * - S23
     - A ``STATUS`` read at the AXI edge at which ``STRAY`` rises returns the old value, as a counter read does, and a
       read in the AXI cycle in which it rises between AXI edges returns the new one. A read cannot meet a clear, since
       one transaction is served at a time and the clear acts between AXI edges.
     - \-
     - None needed.
     - ``stray`` of the 1.4 bench (reads at both points) on the RTL and the ECO netlist
   * - S24
     - The gates map the RTL. The clear request, the stray word, ``STATUS`` bit 2 and ``ID`` bits 0 and 1 each match
       it over the whole support of their cones, with the unused inputs of the AXI set's OA21 and OR5 on its tie-low
       net. Both spare registers are clocked from leaves of the ungated ``core_clk`` tree, with SE on ``scan_en`` and
       SI in chain 3.
     - \-
     - None needed.
     - ``make eco-bench-gate`` (every run of the 1.4 bench on the ECO netlist); ``make eco-locked-bench`` (the 1.3
       bench fails exactly the 29 checks of ``stray_locked_bench``); the mutant ``stray_in_block``, which ``workload``
       rejects; sign-off ``equiv`` of run r21
   * - S25
     - The new paths cross between the clocks both ways and meet setup at SS and hold at FF with the inter-clock
       uncertainty. The worst slacks through the new nets are +215.7 ps of setup (the clear, AXI to core) and +51.2 ps
       of hold (the flag's hold and clear term). No clock net was touched, and the flow's setup and hold on the final
       database are within 0.4 ps of release 1.3's.
     - \-
     - None needed.
     - run r20; sign-off ``slack`` of run r21

144 GBd grade
-------------

The plan of the 1125 MHz grade (specification, section "Speed grade at 144 GBd") was read against the requirements
alone, by working its budgets, margins and schedule through with numbers. Ten rows are faults or gaps of the plan's
text, each fixed there with the run that now measures it, and seven case groups were found sound. For S29 the reading
proposed an output margin, which the measured output slack makes unnecessary. No row needs the layout or the RTL
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Finding
     - Kind
     - Fix or reason
     - Covered by
   * - S26
     - The plan scaled the port budgets by the period with no source for the rule. If the paths outside the engine do
       not shrink, the engine keeps 20.8 ps (west inputs), 26.0 ps (east outputs), 18.2 ps (north-south) and 52.1 ps
       (AXI) less than the plan gives.
     - F, fixed
     - The plan cites the grade's limits, in which the chip team gives the scaled budgets, and the grade is also timed
       with the 1062.5 MHz delays left as they were: every port group meets setup at SS, the tightest ``sym_*`` with
       +56.6 ps.
     - ``make grade-ports-absolute`` (runs r23 and r25); sign-off ``sdc`` and ``slack``
   * - S27
     - The scaling ratio 888.889/941 is not the exact 1062.5/1125, and the shift row left out the 28 ps of
       uncertainty that every other row subtracts.
     - F, fixed
     - The plan says the rounded ratio puts ``llr_*`` and AXI 0.1 ps on the safe side, as the limits give, and the
       shift row reads 2972 of 5000 ps.
     - sign-off ``sdc`` (every delay against the limits)
   * - S28
     - At the pair, a west input keeps 505.7 ps less the 60 ps repair margin, but the plan gave no measured figure for
       the grade's pair.
     - F, fixed
     - The pair's flat timing is run on the grade's layouts and its worst input path is given in run r25.
     - ``make grade-flat-timing``
   * - S29
     - Outputs take no margin for the pair's output buffer and wire, and ``llr_*`` keeps 26.3 ps less than at 941 ps.
     - \-
     - None needed. Every output is registered next to its pin, and the grade's outputs keep over 100 ps of setup at SS
       even at the 1062.5 MHz budgets. The pair's flat timing runs through its output buffers.
     - ``make grade-ports-absolute``; ``make grade-flat-timing``
   * - S30
     - The timestamp hop from the south engine's ``ts_out`` register to the north engine's ``ts_in`` register must fit
       888.9 ps less uncertainty and the 20 ps pin allowance; the engine budgets alone do not prove it.
     - \-
     - None needed. Both ends are registered, so the two insertions cancel within the allowance.
     - the pair flow's link report on the grade's views; ``make grade-flat-timing``
   * - S31
     - The plan did not name the grade's hand-off views, nor that its pair closes on them.
     - F, fixed
     - The plan names the views, which are written by the same scripts, and the pair ``cpr_pair_1125``.
     - ``make grade-handoff``, ``make grade-views-check`` (in ``grade-metrics``), sign-off of ``cpr_pair_1125``
   * - S32
     - Every count of the schedule is in cycles (latency 110, four bank slots, the fit slot, the pilot line eight
       cycles after the last pilot), and cell choice, repair and the tree move no register.
     - \-
     - None needed. Synthesis keeps every register (``set_register_policy keep``) and does no retiming.
     - the 1.4 bench at 889 ps (sign-off ``bench``, latency 110 for every symbol); ``make grade-equivalence``
   * - S33
     - The plan did not say where the 1.4 function comes from; synthesized from ``rtl/`` the grade would be 1.3.
     - F, fixed
     - The plan says the grade is synthesized from the patched sources that make builds from ``eco/``.
     - ``make grade-equivalence`` (against the patched RTL); sign-off ``equiv``, ``rtl`` and ``bench``
   * - S34
     - Throughput at four symbols a cycle is 4.5 GBd, but on the bench's 1 ps grid the clock runs at 889 ps, and a
       separately rounded AXI clock would drift against it.
     - \-
     - None needed. The limits' goal is 4.499 GBd for the grid, and the bench toggles ``axi_clk`` on every
       ``core_clk`` rising edge, so the clocks cannot drift.
     - sign-off ``goals`` (``bench_throughput_gbd`` 4.4994)
   * - S35
     - Faster cells shorten minimum delays, so hold at FF could fall below the 10 ps margin.
     - \-
     - None needed. The grade keeps its hold margin at FF, which is why its synthesis, not the layout's repair, picks
       the faster cells (run r23).
     - sign-off ``slack``; ``make grade-hold-paths`` (in ``grade-metrics``); ``make grade-flat-timing``
   * - S36
     - The plan gave no estimate of the drop at the higher power. Scaled from release 1.4, 79.4 mW gives about 0.39%
       in the engine and 1.35% on the chip grid, and the chip grid reaches 1.5% at about 88 mW an engine.
     - F, fixed
     - The plan gives the estimate and the ceiling.
     - sign-off ``ir`` of both levels; ``make grade-ir-split``
   * - S37
     - SLVT share against 25% of cells.
     - \-
     - None needed.
     - ``make grade-vt-check`` (in ``grade-metrics``)
   * - S38
     - The plan's 60 ps threshold for a spare on a path left out the 15 ps kept until extraction, and it said that
       control logic lies far from the tight paths, which its own table contradicted for the schedule and framer.
     - F, fixed
     - The threshold is 65 ps, and the plan lists the 26 endpoints of control logic under it on the release layout
       (schedule 17, framer 9) and notes that the AXI unit has none.
     - ``make grade-gap GAP_STAGE=7_final GAP_SLACK_MAX=65`` (runs r23 and r25)
   * - S39
     - "Either grade takes the same metal-only changes" does not follow, since the grade is synthesized and placed
       anew and its names, positions and tracks are its own.
     - F, fixed
     - The plan says a change takes the same kind of spares in both grades but is scripted and signed off once for
       each.
     - the sign-off configuration of each release
   * - S40
     - Insertion (350 ps) and skew (80 ps) are absolute and now a larger share of the period.
     - \-
     - None needed. They are inside the measured slack, and the tree is measured again on the grade's layout.
     - ``make grade-clock-check`` (in ``grade-metrics``); sign-off ``clocks``
   * - S41
     - 33.3 ps less 52.3 ps gives -19.0 ps, but the gap measured -25.3 ps, and the plan did not say why.
     - F, fixed
     - The plan gives the flow's own timing of the 1.4 layout at 941 ps (+26.8 ps, 6.5 ps under the sign-off's),
       which accounts for the measured gap.
     - run r23
   * - S42
     - The plan gave neither the grade's area nor its starting utilization against 56%.
     - F, fixed
     - The plan gives both (101,121 cells synthesized, 56.45%).
     - the floorplan stage's report (run r23)

Area recovery of release 1.6
----------------------------

The area plan of ``cpr_engine_compact`` (specification, section "Area recovery at 1062.5 MHz") was read against the
requirements and that section alone, by working its stages, block boundaries, outline and budgets through with numbers.
The outline arithmetic checks, and no case moves a symbol by a cycle. Twelve rows are faults or gaps of the plan (S43
to S54), five of them medium, and eight case groups held (S55 to S62). For S43 to S54 the fix column gives the change
made to the plan, and the last column the check or run that covers it (runs r28 and r29). Figures marked r27 are
the plan's baseline run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S43
     - At the 197.910 by 131.760 um die, 56.5% leaves 13,144.6 um\ :sup:`2` for cells (13,939.2 less SRAMs 544.8,
       taps 94.0 and spares 155.9), so 1,574 um\ :sup:`2` must leave the 14,718.6 of r27. Synthesis removed 1,666.7
       (14,177.0 to 12,510.3), a margin of 93 um\ :sup:`2` only if synthesis area carries over one to one, and the plan
       does not relate its synthesis baseline of 14,177.0 to the 14,718.6 that the floorplan counted for the same
       function. The smallest change gives 125, so a change that fails timing at placement loses the 26,078
       um\ :sup:`2` limit, and the plan has no fallback.
     - medium
     - The plan gives the floorplan stage's count of the compact netlist (13,559.6 um\ :sup:`2` with SRAMs, taps and
       spares; the cells give 1,951.8 against r27, since the scan swap counts too), the die it selects (25,496.0
       um\ :sup:`2`) and the margin (582 um\ :sup:`2`), and says that every change is kept and a change that misses
       timing is reworked inside its unit.
     - floorplan stage of ``make compact-floorplan`` (r28); ``make compact-floorplan-check``
   * - S44
     - "The smallest 3:2 die whose utilization lies in 56.0% to 56.5%, aiming at the middle" names two dies: the
       smallest sits at 56.5%, the middle one at 56.25% with a core about 110 um\ :sup:`2` larger. The floorplan check
       holds utilization and aspect but not the die area, so a netlist larger than planned gives a die above 26,078
       um\ :sup:`2` that only sign-off reports.
     - low
     - One rule, as recommended: the die nearest 56.25% at 1.49 to 1.51. The floorplan check fails on a die above
       26,078 um\ :sup:`2`, a utilization outside 56.0% to 56.5% or an aspect outside 1.49 to 1.51, and three bad
       inputs fail it (a die limit of 25,000 um\ :sup:`2` among them).
     - ``make compact-floorplan-check`` and ``compact-floorplan-check-bad``
   * - S45
     - The plan judges each change by "the estimate's slack", but its table gives none. The demapper's stage 3 now forms
       3d, 5d and 7d (19-bit carry-propagate sums) ahead of the metrics and their minimum trees, in the class that kept
       +30.1 and +31.0 ps in r27. The rotator's stage 3 now rounds the gain product, and the error unit's stage 2 takes
       whole products with their rounding, where adding saturation already missed by 31 ps.
     - medium
     - The plan gives the estimate of each synthesis step and each reworked class's slack at 941 ps on the compact
       layout against r27 (first-pass rotators +17.5 against +26.8 ps by the flow's timing, the rest within 6 ps of
       1.4), and the sign-off's +31.7 ps. A stage that misses is reworked within its stage count.
     - r28 (synthesis table, ``make area-gap`` on the compact layout); sign-off ``slack`` of ``cpr_engine_compact``
   * - S46
     - Lanes 1 to 3 read lane 0's held scale, cost steps and shift decode. The path is single-cycle: word 0 and its
       configuration enter a stage at the same edge, and with blocks back to back block k's word 31 is one stage ahead,
       so no multicycle exception applies. The held scale is an operand of stage 1's product t = ns y, in the tightest
       class. The plan gives neither the order of a pass's lanes in its band nor the distance from lane 0 to the
       farthest lane, and the path runs from lane 0's configuration gate to the pass gate, two tree branches.
     - medium
     - The paths from lane 0's configuration into every lane are reported at SS and FF on the final layout; lane 0
       was not placed between lanes 1 and 2, since the worst path keeps +33.2 ps of setup with the farthest lane 55 um
       away. The second copy of the held bits stays the fallback.
     - ``make compact-lead-paths`` (the 1.4 layout, with no such path, fails it); sign-off ``slack``
   * - S47
     - The equivalence check proves the netlists against the compact RTL, not the compact RTL against 1.4, so the 1.4
       function rests on the bench alone. The bench compares every LLR it produces, but only for the values its
       workload reaches: rotator products with a zero gain, rounding ties of negative products, saturating error
       products and configuration changes with words 29 to 31 in stages 2 to 4 may never occur in it.
     - medium
     - Each reworked unit is compared with its 1.4 text: a side-by-side unit bench with random blocks and corner
       values, a whole pass of demappers against four 1.4 lanes, and a bounded proof of the feed-forward rotator and
       error unit. The bench's ``config`` run changes scale, priors and both shifts on every block.
     - ``make unit-compare`` and ``unit-compare-bad``; ``make unit-proofs``; ``config``
   * - S48
     - Reordering the scan chains by clock leaf after the tree is built is a new step of the layout scripts that the
       1.3 base and the 144 GBd grade share. Run in every configuration, it changes their chains and hold buffers, and
       their databases no longer rebuild bit for bit.
     - medium
     - Done as recommended: ``scan_order_by_leaf`` is set by ``compact/settings.tcl`` alone.
     - ``make released-check`` (1.3, 1.4 and 1.5 against the sums of their release run), in ``make signoff``
   * - S49
     - The chains are checked at global placement, before the reorder, so the final chains (balance, one domain a
       chain, ``scan_out`` from a flop) are checked nowhere. A chain still crosses leaves once for each leaf it visits,
       and each crossing can need hold buffers, but the plan gives neither the count it expects nor a hold target
       against 1.4 at FF.
     - low
     - The scan shift and a new link-by-link order check run on the final netlist with the tree stage's chain file;
       hold at FF must stay at least +10 ps inside the engine (1.4: +11.5 ps at sign-off). Hold buffers fell from 3,042
       to 1,237 (r28).
     - ``make compact-scan-shift``, ``compact-scan-order`` (with its bad input); sign-off ``slack`` at FF
   * - S50
     - The gate table of the specification names a configuration gate in every demapper lane
       (``g_pass1[l].u_pass1_demap.u_gate_config``), and the plan keeps clock gating, but lanes 1 to 3 no longer hold
       configuration registers. Whether their gates go is not said, and the gate bench and the four-state simulation
       bind to the table.
     - low
     - Done: 15 gates in place of 21, the compact gate table in the specification and in the gate bench's schedule
       for the compact engine; the 1.4 schedule fails on the compact RTL.
     - the sign-off's extra bench (gate bench) of both compact levels; ``make compact-fourstate``
   * - S51
     - The plan says nothing of power. The throughput stays at 4.25 GBd, so energy per symbol not above 1.4's means
       power on the locked workload not above 1.4's measured figure, which the plan does not state next to the 75.0 mW
       limit.
     - low
     - The plan gives 1.4's figure on the locked workload (72.969 mW, r24) as the second limit, and the compact engine
       is measured on the same run.
     - ``make power-workload``; sign-off ``power`` of ``cpr_engine_compact``
   * - S52
     - The same power on a die 10% smaller raises the density by 11.1%. Scaled from the grade's estimate (1.35% at
       79.4 mW), 75.0 mW gives 1.28% on the chip grid if its drop follows the engine's current and 1.42% if it follows
       density, 0.37% to 0.41% inside the engine, and the 1.5% ceiling falls to about 79 mW. The plan gives no estimate
       and does not say whether the pair's bumps, one over each macro cluster, follow the new outline.
     - low
     - The plan gives the estimate; the pair's bumps are placed by its own flow on its outline.
     - sign-off ``ir`` of both compact levels; ``make compact-ir-split``
   * - S53
     - The plan names neither the compact engine's hand-off views nor ``cpr_pair_compact``, where the north-south paths
       must close on the models and model port timing must match the flat netlist within 10 ps at each corner.
     - low
     - Done: the plan names the views and ``cpr_pair_compact``.
     - ``make compact-handoff``, ``compact-metrics`` (views check), ``compact-flat-timing``; sign-off of
       ``cpr_pair_compact``
   * - S54
     - The change table's counts do not add up. The error unit row gives 26 and 85 bits a lane, 444 in four units, but
       expects 344, and synthesis removed 268. The demapper row gives 311 bits in six lanes, 1,866, but expects
       1,854. A wrong change and a wrong count then look the same at synthesis.
     - low
     - The table gives removed and added bits: the demappers 1,854 (311 a first-pass follower lane, 307 a second-pass
       one, whose decode has 16 select bits, so the reviewed product of 311 by six was not the count), the error units
       272 with 43 new bits a lane, of which synthesis counts 268.
     - synthesis by unit (r28 table); ``make compact-synth-units``
   * - S55
     - Latency and fit slot. The rotator keeps 5 stages, the demapper 4 and the error unit 3, so word 31 still leaves
       the error units in cycle 78, the sums close at 82 and the refined line is registered at the end of cycle 95.
       Latency stays 110 for every symbol, and the pass gate windows are unchanged. The last synthesis row keeps all
       10,301 registers, so high effort retimes nothing.
     - none
     - none
     - sign-off ``bench`` (latency 110 for every symbol); the ``limits`` run at full-scale weights
   * - S56
     - Block boundaries. Back to back with a new scale, priors and shift, block k+1's word 0 enters stage 1 with its
       configuration at one edge while words 29 to 31 of block k use lane 0's stage 2 and 3 copies, which still hold
       block k. The lanes move in lockstep, so lane 0's register of a stage holds the configuration of every lane's word
       there. In a gap lane 0's gate is closed and holds what the other lanes read. After a core reset or scan shift the
       first block's word 0 loads lane 0 again.
     - none
     - none
     - ``config``, ``gaps``, the bench's core reset runs, ``make scan-shift``
   * - S57
     - Rounding from the factors' signs. A zero product with one negative factor takes 2\ :sup:`s-1` - 1 in place of
       2\ :sup:`s-1` and still rounds to zero, and a negative tie still rounds away from zero, so the rule gives the
       same bits.
     - none
     - none
     - sign-off ``bench``; the unit comparison of S47
   * - S58
     - SRAM cluster, channel and bank timing. The eight macros, the channel and its cells are unchanged, so the routing
       demand between the columns and the SRAM path lengths stay as in 1.4. The cluster takes 2.2% of the smaller core
       against 2.0%, and cell density outside it is 55.3% to 55.5% against 55.6%. The pass pipelines that cross it run
       to bands 5% shorter.
     - none
     - none
     - global route overflow at the compact level; sign-off ``slack`` (SRAM paths as estimates); floorplan check
       (keep-outs, macro orientation)
   * - S59
     - Pins on shorter edges. About 120 LLR pins on an east edge of at most 131.76 um keep over 1 um each, many
       routing tracks, and the west edge holds about 66. North and south partners move by the same rule, so the pair
       still abuts. The column pitch of the chip changes with the height and reaches the chip team with the LEF.
     - none
     - none
     - floorplan check in CI (pin sides); the compact pair's link report
   * - S60
     - Spare reach. Demapper lanes 1 to 3 fall from about 4,850 cells to about 4,000 and keep two sets at one set for
       every 2,400 cells, so 47 sets remain, one per about 525 um\ :sup:`2` of core against 585. ``cpr_axi``, the
       farthest unit (92.2%), spans a height 5% shorter.
     - none
     - none
     - ``make spare-check`` and ``make spare-check-final`` at the compact level
   * - S61
     - Starting utilization. 197.910 by 131.760 um is 26,076.6 um\ :sup:`2` at 1.502, and its core of 3,585 sites by 472
       rows is 24,671.1 um\ :sup:`2`, which holds 13,815.8 to 13,939.2 at 56.0% to 56.5%. Taps fall from 104.7 to 94.0,
       so about 1,575 must come from the cells, as the plan says. The start is at most 0.04 point above 1.4's 56.46%, so
       the area comes from the cells.
     - none
     - none
     - floorplan check in CI; the floorplan stage's report
   * - S62
     - Lane 0's configuration in scan and hold. Its registers sit in the chains like any other, and every path from them
       into lanes 1 to 3 runs through a product or the metric sums before a register, so none is short enough to need
       hold buffers.
     - none
     - none
     - sign-off ``slack`` at FF; ``make scan-shift``

Compact engine at 144 GBd, release 1.8
---------------------------------------

The plan of ``cpr_engine_compact_1125`` (specification, section "Compact engine at 144 GBd (release 1.8)") was read
against the requirements and the whole plan for its budgets. Five rows were reported, all minor. Four changed the plan
or the limits, and one (S63) was not a fault. The last column gives the check or run that covers each row (runs r36 to
r39).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S63
     - Energy per symbol at the wrong symbol rate. Release 1.5's power divided by a full stream's rate seemed to put
       18.61 pJ above the 79.4 mW cap. The locked workload is not a full stream: 77.59 mW over 18.61 pJ is 4.169 GBd
       for 1.5, and 67.23 mW over 17.071 pJ is 3.938 GBd for 1.7, the same workload at each release's clock
       (3.938 x 1125 / 1062.5 = 4.170). Both figures are per symbol of that workload and compare directly.
     - none
     - No change. The comparison gives the workload's symbol rate beside each energy, and checks that power equals
       energy times rate.
     - ``make power-workload`` (bound of 18.61 pJ on 1.8), ``power-workload-energy-bad``
   * - S64
     - The bench reads 4.4994 GBd, under the product's 4.5 GBd. The bench's clock has a 1 ps grid, so 888.889 ps runs
       as 889 ps.
     - minor
     - The bench runs at 888 ps (AXI 1776 ps), the nearest grid period not slower than the grade's, and the goal is
       at least 4.5 GBd. Timing stays at 888.889 ps.
     - sign-off ``bench`` and ``goals`` of ``cpr_engine_compact_1125`` (4.5045 GBd)
   * - S65
     - Each SRAM counted at 1.5 mW at a faster clock. Three of the four banks are accessed every cycle of a full
       stream, and their power scales with the clock: 1.5 x 1125 / 1062.5 = 1.588 mW.
     - minor
     - The limits count 1.59 mW a macro for this grade.
     - sign-off ``power`` and ``ir`` of both 1.8 levels
   * - S66
     - Retiming cannot add registers on a fixed outline. 1.7 counts 56.25%, and the 56.5% ceiling leaves about
       60 um\ :sup:`2`, some 165 scan registers, so a stage moved to a wider cut in the eight demappers
       (8 x 44 = 352 registers) leaves the range.
     - minor
     - The plan says that a retimed stage moves registers and does not add them. Release 1.8 retimes nothing and lays
       out the 1.7 netlist.
     - ``make compact-floorplan-check`` on the grade (56.25%)
   * - S67
     - ``make signoff`` no longer signs off release 1.7, so a change to a script that 1.7 shares could move its layout
       unseen.
     - minor
     - ``make signoff`` rebuilds the released netlists, DEFs and GDS, 1.7's among them, and fails unless each equals
       its release run's; the sign-off of 1.7 joins ``make signoff-released``.
     - ``make released-check`` in the release run; ``make signoff-released`` (run r37)

Arbitration of release 1.9
--------------------------

The rule of row R4 protected a waiting read but set no bound for a waiting write. The failing case below came from the
engine's bench, whose ``axi`` test judges arbitration by first valid. Release 1.9 mends the AXI unit at the cause and
lays out the compact engine again at both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S68
     - A write waiting for a busy engine is overtaken by every read that becomes valid after it. At hop 0 the host
       reads ``STATUS`` one request at a time and raises a write of ``DEMAP`` in cycle 13, while read B is served.
       At the next decision, in cycle 15, read C is new and wins, and so do reads D and E. The write is accepted in
       cycle 25, when the reads stop. Under an endless stream of reads it is never accepted, and its master hangs.
     - high
     - The request that first became valid earlier goes first, and the write when both did in the same cycle. A write
       first becomes valid in the first cycle in which ``awvalid`` and ``wvalid`` are both high. The unit keeps one
       register that says whether the waiting read came first.
     - ``axi`` of the engine bench (a write waiting longer than a later read, and behind back-to-back reads, one at a
       time and pipelined) and of the pair bench, at both levels of release 1.9
   * - S69
     - After an AXI reset with the pin low in cycle r, a read offered from r + 2 and a write from r + 3 are both seen
       first in r + 3, since the domain runs from r + 3, and the write is accepted first. Read from the pins, the read
       became valid first.
     - low
     - No change to the unit, since a request offered in r + 2 is not seen (section "Resets" of the interface). The
       rule counts a request offered before the domain runs from the first cycle in which it runs.
     - ``make axi-order`` (both reset cases, and random AXI reset pulses)

