r27: the area baseline of release 1.4
=====================================

Run r27 measures where the area of the 1062.5 MHz engine lies before any change for release 1.6, on the released 1.4
layout (``build/eco/pnr/7_final``), its synthesized netlist and its patched RTL, at commit 66bb6c7. The tables come from
``make -f Makefile -f scripts/area.mk area-baseline``, which writes them under ``build/baseline16``. Nothing was
synthesized or laid out.

Area by unit and kind
---------------------

``scripts/cells_by_unit.py --kinds`` splits each unit's placed area into kinds of cell. The clock tree, hold buffers
and repair buffers carry no unit in their names and stand in a row of their own. Spares go to the unit whose region
their set serves. Taps, fill and decaps are counted apart, as before. The 1.3 layout (``AREA_RESULTS=build/pnr/cpr_engine``)
gives the same figures, since the ECO moved no cell.

.. list-table:: Cell area by unit and kind (um2)
   :header-rows: 1

   * - Unit
     - Cells
     - Scan registers
     - Logic
     - Clock gates
     - Clock tree
     - Hold buffers
     - Repair and port buffers
     - Spares
     - SRAMs
     - Total (um2)
   * - first-pass demappers (4)
     - 19,672
     - 1,107.6
     - 1,819.0
     - 2.4
     -
     -
     -
     - 26.0
     -
     - 2,955.0
   * - second-pass demappers (4)
     - 18,971
     - 1,024.0
     - 1,794.2
     - 2.8
     -
     -
     -
     - 26.0
     -
     - 2,846.9
   * - ``cpr_fit``
     - 16,674
     - 652.1
     - 1,721.9
     -
     -
     -
     -
     - 22.5
     -
     - 2,396.5
   * - first-pass rotators (4)
     - 9,913
     - 426.7
     - 993.7
     -
     -
     -
     -
     - 13.7
     -
     - 1,434.1
   * - second-pass rotators (4)
     - 9,870
     - 427.8
     - 992.6
     -
     -
     -
     -
     - 13.7
     -
     - 1,434.1
   * - ``cpr_error`` (4)
     - 6,885
     - 323.4
     - 674.1
     -
     -
     -
     -
     - 13.7
     -
     - 1,011.3
   * - ``cpr_accum``
     - 4,569
     - 229.4
     - 446.0
     -
     -
     -
     -
     - 6.5
     -
     - 681.9
   * - ``cpr_pilot``
     - 3,759
     - 186.0
     - 358.1
     -
     -
     -
     -
     - 6.5
     -
     - 550.6
   * - ``cpr_line`` (2)
     - 4,120
     - 273.3
     - 347.1
     -
     -
     -
     -
     - 6.9
     -
     - 627.3
   * - ``cpr_sched``
     - 1,985
     - 214.5
     - 116.0
     -
     -
     -
     -
     - 3.4
     -
     - 333.9
   * - ``cpr_axi``
     - 1,220
     - 110.8
     - 84.8
     -
     -
     -
     -
     - 3.4
     -
     - 199.0
   * - ``cpr_bank_read``
     - 695
     - 48.8
     - 55.4
     -
     -
     -
     -
     - 3.4
     -
     - 107.7
   * - ``cpr_llr_out``
     - 775
     - 89.7
     - 35.9
     -
     -
     -
     -
     - 3.4
     -
     - 129.0
   * - ``cpr_frame``
     - 551
     - 62.0
     - 28.3
     -
     -
     -
     -
     - 3.4
     -
     - 93.7
   * - ``cpr_ts``
     - 294
     - 35.4
     - 12.4
     -
     -
     -
     -
     - 3.4
     -
     - 51.2
   * - ``cpr_reset``, ``cpr_clock_gate``
     - 12
     - 1.6
     - 0.2
     - 1.9
     -
     -
     -
     -
     -
     - 3.7
   * - ``cpr_sram_32x46`` wrappers (8)
     - 144
     -
     - 6.3
     - 2.4
     -
     -
     -
     -
     - 544.8
     - 553.5
   * - top level
     - 19
     -
     - 1.6
     -
     -
     -
     -
     -
     -
     - 1.6
   * - between units
     - 7,885
     -
     -
     -
     - 93.5
     - 234.3
     - 320.6
     -
     -
     - 648.3
   * - total
     - 108,013
     - 5,213.2
     - 9,487.8
     - 9.5
     - 93.5
     - 234.3
     - 320.6
     - 155.9
     - 544.8
     - 16,059.6

The scan registers take a third of the cell area (5,213 of 15,515 um2), the demappers, fitter and rotators 77% of the
logic. Hold, repair and tree buffers are 648 um2.

Registers by cut
----------------

``scripts/registers_by_cut.py`` groups the 14,247 registers of the synthesized netlist by unit instance and RTL name,
and ``scripts/register_cuts.tsv`` names the pipeline cut of each group as read in the RTL. A register of a listed unit
that has no cut stops the table. The area counts the scan flop (``SDFHx1_ASAP7_75t_R``, 0.3645 um2 from the cell LEF)
and the ``INVx1`` (0.0437 um2) that synthesis puts on the flop's QN output where the true value is needed. Most groups
have one on every bit. The configuration cuts of the demappers run on the gated configuration clock.

.. list-table:: Demapper registers by cut (four lanes a pass)
   :header-rows: 1

   * - Cut
     - First pass, bits a lane
     - Second pass, bits a lane
     - Area of all eight (um2)
   * - 0 configuration held
     - 45
     - 45
     - 145.4
   * - 1 configuration
     - 113
     - 113
     - 369.0
   * - 1 scaled distance
     - 52
     - 34
     - 141.8
   * - 2 configuration
     - 113
     - 113
     - 346.8
   * - 2 metric order and sign
     - 56
     - 40
     - 146.4
   * - 2 multiples
     - 152
     - 152
     - 456.3
   * - 3 bit metrics and decision
     - 146
     - 126
     - 401.1
   * - 3 configuration
     - 40
     - 36
     - 110.8
   * - 4 output
     - 30
     - 30
     - 98.2
   * - flags
     - 12
     - 12
     - 36.1
   * - total
     - 759
     - 701
     - 2251.9

.. list-table:: Rotator registers by cut (eight lanes)
   :header-rows: 1

   * - Cut
     - Bits a lane
     - Area of all eight (um2)
   * - 1 sine table and signs
     - 64
     - 208.4
   * - 2 product terms
     - 82
     - 244.8
   * - 3 complex sums and gain copies
     - 56
     - 182.4
   * - 4 gain products
     - 56
     - 165.0
   * - 5 rounded and saturated output
     - 18
     - 60.8
   * - flags
     - 15
     - 44.8
   * - total
     - 291
     - 906.2

.. list-table:: Registers by cut of the other large units
   :header-rows: 1

   * - Unit
     - Cut
     - Bits (a copy)
     - Area of all copies (um2)
   * - ``cpr_error`` (4)
     - 1 cross and dot products
     - 87 (4 lanes)
     - 140.2
   * - 
     - 2 scaling products in halves
     - 90 (4 lanes)
     - 134.7
   * - 
     - 3 rounded errors
     - 30 (4 lanes)
     - 49.0
   * - 
     - configuration and word count
     - 19
     - 7.8
   * - 
     - flags
     - 9 (4 lanes)
     - 14.7
   * - ``cpr_fit``
     - capture
     - 256
     - 104.5
   * - 
     - differences
     - 213
     - 86.5
   * - 
     - multiplier operands
     - 122
     - 49.8
   * - 
     - normalization
     - 214
     - 86.5
   * - 
     - product trees in carry-save form
     - 208
     - 82.7
   * - 
     - reciprocal digits
     - 39
     - 16.0
   * - 
     - reciprocal products in carry-save form
     - 560
     - 228.4
   * - 
     - refined and output line
     - 110
     - 44.9
   * - 
     - shift and saturation
     - 40
     - 16.3
   * - 
     - schedule
     - 15
     - 6.0
   * - ``cpr_accum``
     - 1 weighted errors
     - 173
     - 69.5
   * - 
     - 2 lane sums of the word
     - 124
     - 48.6
   * - 
     - 3 word terms
     - 139
     - 53.3
   * - 
     - 4 block sums
     - 170
     - 69.5
   * - 
     - flags and word count
     - 15
     - 6.1
   * - ``cpr_pilot``
     - 1 to 5 vectoring iterations
     - 183
     - 71.1
   * - 
     - 6 phase step and gain
     - 26
     - 10.7
   * - 
     - 7 slope products
     - 135
     - 52.8
   * - 
     - 7 unwrap and sums
     - 79
     - 31.8
   * - 
     - 8 line
     - 71
     - 29.0
   * - 
     - control
     - 12
     - 4.7
   * - ``cpr_sched``
     - completed blocks
     - 32
     - 13.1
   * - 
     - line of each slot
     - 216
     - 88.2
   * - 
     - read tags
     - 16
     - 6.5
   * - 
     - slot timers and macro controls
     - 64
     - 26.1
   * - 
     - configuration of each slot
     - 260
     - 106.5
   * - ``cpr_line`` (2)
     - accumulators
     - 160
     - 129.2
   * - 
     - line capture
     - 122
     - 99.0
   * - 
     - rounded outputs
     - 80
     - 65.4
   * - 
     - flags
     - 12
     - 10.2

Per-lane copies stand out. The demappers hold 311 (first pass) and 307 (second pass) configuration bits in each lane,
the same values in all four lanes of a pass. The stage-2 multiples are 152 bits a lane where the scaled distance they
come from is 32. The fitter keeps 768 bits in carry-save form.

Setup and hold by class
-----------------------

``make grade-gap`` (``flow/scripts/gap.tcl``) times the 1.4 final database on its extracted wires under
``constraints/cpr_engine_func.sdc``, setup at SS and hold at FF. We checked that each variable takes effect: the
command line overrides ``GRADE_SDC``, and the log and table header name ``cpr_engine_func.sdc``, the 7_final database
and its SPEF. ``GAP_PATHS`` goes through the environment (28,722 endpoints read, above the default 20,000). The grade's
settings file only places spare sets, which the timing session never reads, so ``scripts/area_settings.tcl`` replaces
it to hold the session to four threads. The read with ``GAP_SLACK_MAX=200`` gave:

.. code-block:: text

   gap: setup at SS on 7_final: 4297 endpoints under 200 ps in 31 classes, WNS 26.8 ps, TNS 0.0 ps
   gap: hold at FF on 7_final: 28721 endpoints under 200 ps in 203 classes, WNS 11.2 ps, TNS 0.0 ps

A class whose worst path keeps more than 200 ps does not show in that read, so ``area-gap`` reads to 2000 ps
(213 setup classes, 204 hold classes, WNS +26.8 and +11.2 ps as in run r23). Endpoints count in the class of their worst
setup path. Classes between units under 100 ps are all listed:

.. list-table:: Worst slack by class at 941 ps on the 1.4 layout
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - first-pass rotators
     - same
     - 1,841
     - 26.8
     - 11.8
   * - error units
     - same
     - 1,263
     - 27.7
     - 12.4
   * - second-pass rotators
     - same
     - 1,861
     - 29.7
     - 11.7
   * - second-pass demappers
     - same
     - 4,616
     - 30.1
     - 11.4
   * - first-pass demappers
     - same
     - 4,924
     - 31.0
     - 11.2
   * - fitter
     - same
     - 2,930
     - 32.2
     - 11.2
   * - pilot
     - same
     - 890
     - 34.7
     - 13.4
   * - accumulator
     - same
     - 913
     - 38.3
     - 11.5
   * - schedule
     - second-pass demappers
     - 259
     - 39.8
     - 15.1
   * - second line generator
     - same
     - 561
     - 40.2
     - 12.5
   * - error units
     - accumulator
     - 216
     - 40.7
     - 19.4
   * - accumulator
     - fitter
     - 443
     - 42.1
     - 12.7
   * - first-pass rotators
     - first-pass demappers
     - 477
     - 42.4
     - 13.4
   * - framer
     - pilot
     - 61
     - 43.0
     - 32.0
   * - second-pass rotators
     - second-pass demappers
     - 355
     - 45.3
     - 12.4
   * - first-pass demappers
     - error units
     - 344
     - 45.7
     - 13.2
   * - first line generator
     - same
     - 514
     - 47.2
     - 13.2
   * - schedule
     - line generators
     - 163, 144
     - 48.7, 53.6
     - 20.2, 18.2
   * - schedule
     - first-pass demappers, error units
     - 237, 40
     - 54.9, 80.0
     - 20.1, 23.6
   * - line generators
     - rotators of their pass
     - 215, 210
     - 90.6, 103.7
     - 20.1, 21.8
   * - schedule
     - same
     - 641
     - 103.7
     - 12.6
   * - bank read
     - same
     - 213
     - 160.3
     - 17.0
   * - framer
     - same
     - 201
     - 234.4
     - 11.4
   * - ``cpr_ts``, ``cpr_llr_out``, ``cpr_axi``
     - same
     - 38, 157, 300
     - 689.2, 706.5, 1637.1
     - over 11

The datapath units are tight at 941 ps: every class inside a rotator, demapper, error unit, fitter, pilot or
accumulator keeps 27 to 38 ps, and the classes between neighbours 40 to 55 ps. They cannot give logic area to
synthesis without moving registers first, and a lever that adds logic to their stages costs slack there. Slack is
kept inside the schedule (103.7 ps), bank read, framer, ``cpr_ts``, ``cpr_llr_out`` and ``cpr_axi``, and from the line
generators into the rotators (over 90 ps). These units are candidates for synthesis for area, but together they hold
only 915 um2, of which 333 um2 is logic. Every class keeps 11.2 ps or more of hold.

Hold buffers by cause
---------------------

``scripts/hold_buffers_by_cause.py`` follows each ``hold<N>`` and ``port_pad<N>`` buffer back through buffers and
inverters to its launching pin and forward to its capturing pins. A scan link counts as one leaf when the launching
and capturing flops hang on the same clock net.

.. list-table:: Hold buffers by cause on the 1.4 layout
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Example
   * - scan link, one leaf
     - 50
     - 3.6
     - ``u_fit.operand_y[23]$_DFFE_PP_/QN -> hold7842 -> u_fit.gain0_held[21]$_DFFE_PP_/SI``
   * - scan link, two leaves
     - 2,224
     - 171.9
     - ``u_fit.slope_held[5]$_DFFE_PP_/QN -> hold6450 -> u_sched.fit_line[51]$_DFFE_PP_/SI``
   * - port input
     - 546
     - 41.9
     - ``PIN/ts_in_time[25] -> hold6426 -> u_ts.ts_out_time[25]$_DFF_P_/D``
   * - port output
     - 0
     - 0.0
     -
   * - register to register
     - 212
     - 16.1
     - ``u_sched._629240571329_/Y -> hold6420 -> u_sched.captured_config[55]$_DFF_P_/D``
   * - SRAM pin
     - 9
     - 0.7
     - ``u_sched.bank_address[9]$_DFF_P_/QN -> hold7034 -> g_bank[1].u_bank_a.u_macro/addr_in[4]``
   * - scan link and register
     - 1
     - 0.1
     - ``g_pass1[1].u_pass1_demap.g_weight.y_1[0][8]$_DFF_P_/QN -> hold9263 -> g_pass1[1].u_pass1_demap.cost_step_1[3][3]$_DFF_P_/SI``
   * - total
     - 3,042
     - 234.3
     -

Three quarters of the hold buffers sit on scan links, and only 50 of those share a leaf. The rest join flops on
different leaves, which the scan order (stitched by location after the first placement) can avoid by keeping each
link inside one leaf or between leaves of equal insertion. The 546 port buffers pad the input ports for the 20 ps skew
allowance and stay.

Starting utilization
--------------------

The floorplan check counts the floorplan stage's cells (the scan-swapped netlist, macros and taps) and the spare cells
over the extent of the rows. For the 1.3 floorplan, which 1.4 keeps:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - scan registers
     - 5,193.2
   * - logic of the synthesized netlist
     - 9,525.4
   * - SRAM macros
     - 544.8
   * - taps
     - 104.7
   * - spare cells
     - 155.9
   * - counted area
     - 15,524.1
   * - core, 204.066 by 134.730 um
     - 27,493.8
   * - starting utilization
     - 56.46%

The largest die of at most 26,078 um2 with the core 2.16 um inside each edge, on whole 0.054 um sites and 0.270 um rows,
and width over height in 1.49 to 1.51, is 197.910 by 131.760 um (26,076.6 um2, ratio 1.502). Its core is 3,585 sites by
472 rows, 193.590 by 127.440 um (24,671.1 um2). At 56.0% to 56.5% that allows a counted area of 13,815.8 to 13,939.2
um2, so the counted area must fall by 1,585 to 1,708 um2 (10.2% to 11.0%). Taps follow the core and shrink by about
11 um2, so the cells must give 1,574 to 1,697 um2. Hold, repair and tree buffers are added after the floorplan and are
not counted, so they do not size the die.

Levers
------

``scripts/area_levers.py`` computes the register figures from the register groups (``build/baseline16/levers.tsv``).
A register that goes takes its measured area (its flop and the inverters found on its output). A register that
replaces it is counted at 0.4082 um2, a flop with an inverter. A shared copy keeps one lane of four.

.. list-table:: Area each lever can give, from the 1.4 figures
   :header-rows: 1

   * - Lever
     - Register bits removed
     - Registers (um2)
     - Other (um2)
     - Estimated as
   * - a. demapper configuration once a pass
     - 1,854
     - 729.0
     - 239.7
     - 311 and 307 bits a lane, three lanes of four in each pass; six configuration gates (2.4 um2) and the logic that
       feeds only these registers (the fan-in cone of their D pins with every cell that also drives other logic taken
       out, 39 to 41 um2 a lane)
   * - b. rotator cuts moved
     - 864
     - 313.2
     - 0
     - 202 bits a lane at stages 2 to 5 today, 94 after (sums 36 and the gain 10 at stage 2, rounded products 22,
       saturated values 18, output delay 18); same adders and multipliers
   * - c. demapper multiples formed in stage 3
     - 960
     - 351.8
     - 0
     - 152 bits a lane to 32; the three adders move to stage 3
   * - d. flag pipelines once a pass
     - 189
     - 71.6
     - 0
     - valid, first and last pipelines and output flags of eight rotators, eight demappers and four error units,
       three lanes of four
   * - e. fitter carries resolved
     - 384
     - 155.0
     - not estimated
     - ``product_carry`` (104) and ``partial_carry`` (280) go; each resolved sum adds a carry-propagate adder (two of
       52 bits, four of 70 bits) less one row of full adders
   * - f. hold buffers at their cause
     - none
     - 0
     - up to 192.3
     - scan links (2,274, 175.5 um2), register to register, SRAM pins and one buffer on both (222, 16.9 um2); placed area only, not counted
       in the starting utilization

Levers a to e give 1,860 um2 of counted area against the 1,574 to 1,697 um2 needed, so about 160 to 290 um2 of margin
before the adders of lever e and the wider stage logic of b and c are counted. Lever a alone gives 969 um2. Levers b
and c move adders into the stages of the tightest classes (rotators +26.8 ps, demappers +30.1 ps), so their slack must
be judged at synthesis before they are kept. Lever f frees placed area and hold margin but not die area.

Not checked
-----------

* The logic of levers b, c and e is not estimated beyond the note in the table. A trial synthesis of each changed unit
  decides it.
* The configuration cone of lever a is taken from the synthesized netlist before placement, so buffers that repair
  added on these nets are not in it.
* Sharing the configuration and the flags across four lanes raises their fan-out fourfold, and the repair buffers that
  this may need are not counted.
* The hold table classes a buffer by the pins it ends on. It does not say how many buffers a new scan order would
  leave.
