r18: the 1.3 base, from trial layouts to the release configuration
===================================================================

Run r18 collects the trial layouts that decided the 1.3 base: the netlist synthesized by unit (run r17) with the
``LINE`` register in its RTL, laid out by the 1.2 flow at the same outline, pins and grid, then with spare cells. Each
trial ran the flow to the stage named, in a build folder of its own, on eight threads (under two minutes to GDS).

Global route in the channel
---------------------------

The first trial, without spares, overflowed global routing by 3 at the east macro column's pin edge (41 to 43 um,
65 to 70 um), on nets of ``cpr_axi`` crossing the column between its macros. Placement had filled the channel between
the columns to 64% and drawn 495 AXI cells into it (323 in release 1.1), since by unit the AXI unit keeps its own
border logic. A partial placement blockage of 50% over the channel during global placement took the channel to 33%
and removed that overflow. It is removed after global placement, because a blockage that is both partial and soft
(the first form, since taps stand under it) stopped the sign-off's DEF reader (DEFPARS-6543) on the final DEF.

The next placements, with and without spares, left one M4 track over in one gcell of the fitter, (55.9, 121 um),
beside an M5 strap column whose via stacks take M4 tracks. More rounds of the global router (200 in place of 50) did
not move it, and routability-driven global placement gave the same placement. With 20% of M4 held back for detailed
routing in place of 25% (M4 carried 32% of its capacity), global routing ended with no overflow, and detailed
routing with no violations.

Spare cells
-----------

The first spare plan put 30 gates in a set, 6 OR2, 6 NOR2, 4 AND2 and 4 NAND2 among them, and counted the four
two-input kinds as one class of the ``LINE`` yardstick. The review of 1.3 (S4 in the design review) showed that a
register drives QN alone, so the change needs its 32 OR2 and 28 NOR2 by kind: six sets. Counted so, 17 of 34 units
fell short of the 45 um reach. A set now holds 11 OR2, 10 NOR2 and 2 NAND2, and no AND2:

.. list-table::
   :header-rows: 1

   * - Spare plan
     - Cells
     - Area (um2)
     - Starting utilization
     - Units within reach, by kind
   * - first (47 sets, 33 registers)
     - 1,537
     - 143.6
     - 56.42%
     - 17 of 34
   * - release (47 sets, 33 registers)
     - 1,678
     - 155.9
     - 56.46%
     - 34 of 34, least 92.2% of a unit's cells (``cpr_axi``)

Pair flat timing
----------------

The first full layout with the release spares met the engine's own budgets, but flat timing of the pair with its
ports missed setup at SS by 19.1 ps, from ``c1_sym_valid`` to ``u_frame.port_data[42]``:

.. code-block:: text

    376.0  684.6 v input external delay
     42.1  728.9 v port_c1_sym_valid409/Y (BUFx4_ASAP7_75t_R)
     ...
           -19.1   slack (VIOLATED)

The pair's port buffer takes 42 ps and the skew between the copies 7 ps, from a path that kept 30.9 ps inside the
engine (108.9 ps in release 1.1, where the same path had two hold buffers in place of four and faster trunk buffers).
The repair stages now read every input budget 60 ps shorter (``input_setup_margin``, which the constraints add to each
input delay and which sign-off, the views and the final stage leave at 0). The engine's worst input path then kept
62.5 ps, and the pair's flat timing passed with 12.0 ps of setup at SS.

Sign-off of the layout before the input margin
----------------------------------------------

The engine's sign-off on that first full layout passed every check but the RTL comparison (28 passed):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
        fail registers: 3 of 15035 registers' next states differ from the RTL: g_pass2[1].u_pass2_demap.first,
        g_pass2[2].u_pass2_demap.first, g_pass2[3].u_pass2_demap.first
        note: 112 registers of the final netlist have no partner: g_pass1[1].u_error.first[1], ...
   power_mw=73.101 setup_slack_ns=0.032595 hold_slack_ns=0.011049

By unit, every lane keeps its own valid, first and last pipelines, which the RTL reader joins across the lanes. The
three flags compare through those unpaired inputs. ``make equivalence`` proves the synthesized and the placed netlist
against the RTL with registers unpaired, so the three are listed under ``[[retimed]]`` with that reason, and the RTL
check then passed 7 of 7 items (``--only rtl``).

Clock gate enables
------------------

``make gate-enables`` on the release layout reports the setup slack at each clock gate's enable at SS, which a
metal-only change there would spend: 21 gates, worst 103.0 ps (``u_gate_pass1``), none under 60 ps (on the layout
before the input margin; the release run r19 repeats it).

Not checked
-----------

* The trials were not signed off; run r19 signs off the release configuration.
