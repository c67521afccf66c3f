r17: synthesis by unit against flat synthesis
=============================================

Release 1.2's ECO had to be compared with a resynthesis of the changed RTL, and a flat resynthesis built the operators
of untouched units anew (76 operators differed when only ``cpr_axi`` changed), which left 7 registers undecided. For
release 1.3 each unit (each module that the engine's top instantiates) keeps its ports and is synthesized on its own,
with content-derived names for made-up nets and cells. The times at the units' ports are written with the netlist
(``borders.txt``), and a later resynthesis that reads them builds every unchanged unit exactly as before. Modules
below a unit (the ROMs and the leading-zero counter) are flattened into it.

Both runs synthesized the folded RTL of commit 1fe27db with the same libraries, constraints, derate and effort, and
differ only in the hierarchy setting. Both were placed by the unchanged 1.1 flow (floorplan, grid, placement with its
trial clock tree), without spare cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat
     - By unit
   * - Cells after synthesis
     - 98,267
     - 99,146 (+0.9%)
   * - Registers
     - 14,151
     - 14,245 (+94)
   * - Cell area after synthesis (um2)
     - 14,171.9
     - 14,174.7 (+0.02%)
   * - Synthesis's estimate of the layout's worst slack at core_clk
     - -54 ps
     - -21 ps
   * - Starting utilization (floorplan check)
     - 55.86%
     - 55.90%
   * - Placed utilization
     - 56.98%
     - 56.93%
   * - Placed setup WNS at SS, ideal clocks
     - +6.7 ps
     - +13.2 ps
   * - Placed setup WNS and TNS at SS behind the trial tree
     - -12.6 ps, -79.4 ps
     - -11.3 ps, -45.5 ps

The 94 extra registers are equal registers in different units, which flat synthesis joins and the units keep apart.
The cost in area is nil, and placed timing is slightly better by unit, so the synthesis by unit was adopted.

``make synth-units-check`` then resynthesized the base RTL with its own port times, which gave the base netlist byte
for byte, and a copy with a one-line change of ``cpr_axi`` (``LINE`` moved to word 0x015,
``tests/cases/synth_units_axi``), with this result:

.. code-block:: text

   unit cpr_ts: byte for byte the base's
   top cpr_engine: differs, 0 lines other than by their order
   CHECK synth-units PASS 17 of 18 units byte for byte the base's, the change only in cpr_axi

The top module's wire declarations came out in another order. ``make synth-units-check-bad`` changes ``cpr_ts`` as well
and fails on it. Synthesis takes about 10 seconds at four threads, so both targets run in CI.

The review of release 1.3 added two cases, a new input port of ``cpr_axi`` and a change in the second-pass variant of
the demapper alone, and asked how much of the changed unit stays. The check now prints that share (``make
synth-units-check``, on the RTL of commit 1fe27db):

.. code-block:: text

   synth-units: synth_units_axi, a change of cpr_axi
   unit cpr_axi: differs, 699 of 1270 cells as in the base (of 1262 there)
   synth-units: synth_units_port, a change of cpr_axi
   unit cpr_axi: differs, 692 of 1262 cells as in the base (of 1262 there)
   synth-units: synth_units_demap_llr, a change of cpr_demap__1a97d48f
   unit cpr_demap__1a97d48f: differs, 2277 of 4786 cells as in the base (of 4687 there)

Every other unit, the first-pass variant of the demapper included, stayed byte for byte in all three cases. About
half of the changed unit is drawn anew, so the netlist change of a metal-only ECO cannot be the resynthesized unit
itself. It must be made by hand on the base netlist, within the changed registers' cones, and proved against the
resynthesis by the sign-off's register comparison, which then meets the base everywhere outside the changed unit.
