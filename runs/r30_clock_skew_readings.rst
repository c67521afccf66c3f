r30: three skews of one tree
============================

Release 1.6 gave three skews for the ``core_clk`` tree of the compact engine: 70.5 ps in the layout stages' ``clock:``
lines, 34.6 ps by ``make compact-clock-check`` and 32.7 ps by the sign-off. Run r30 traces each figure to the sinks,
arrivals and parasitics behind it, on the 1.6 layout (``build/pnr/cpr_engine_compact``, run r28's files, equal to run
r29's) at commit e1192db. Each figure was reproduced in a session of the layout tool of its own. Nothing was laid out
again.

What each figure counts
-----------------------

The 70.5 ps comes from the stage summaries of the eco and final stages (``clock_figures`` in
``flow/scripts/common.tcl``). It takes the latest late arrival at one clock pin against the earliest early arrival at
another, both derated by the constraints' 5% OCV, with no reconvergence credit, over every clock pin, at SS in the
functional mode on the final layout's extracted parasitics. The two ends are not joined by any timed path:

.. code-block:: text

   193.8  network latency g_bank[2].u_bank_b.u_macro/clk          (early)
   264.3  network latency u_sched.bank_address[2]$_DFF_P_/CLK     (late)

The window is 34.6 ps of midway skew, 15.5 ps of early derate at the SRAM pin and 20.4 ps of late derate at the
register. The same session with SS alone, or with SS and FF loaded, reads the same pins and figures, so no corner is
mixed in. The tree stage's 75.1 ps is the same measure on estimated wires.

The tree stage also writes ``reports/cts_skew.rpt``, whose figure is 208.2 ps. That report takes launch and capture
pins joined by a timed path, adds the 28 ps setup uncertainty and takes off 11.3 ps of reconvergence credit. Its worst
pair is the clock gating check from ``u_sched.slot_busy[0]`` (281.4 ps) into the clock pin of ``u_gate_pass2`` (89.9
ps), a gate at a branch root, which passes with +144.1 ps.

``make compact-clock-check`` counts the clock pins of every register, registers behind a gate at their own pins, and
the eight SRAMs (10,036 pins). Each arrival is taken midway between early and late, so the derates cancel. It reads
209.3 ps (the SRAM clock pin of ``g_bank[2].u_bank_b``) to 243.9 ps (``u_sched.bank_address[2]``), a skew of 34.6 ps.

The sign-off's ``clock_skew_ns`` counts registers alone (10,028 pins), with the same midway arrival on its own
extraction: 210.4 ps (``u_sched.pass2_config[47]``) to 243.1 ps (``u_sched.bank_address[2]``), 32.7 ps. Read in our
session on its parasitics it gives 32.65 ps, and on the flow's 32.8 ps. The 1.9 ps against our check is 1.8 ps for the
SRAM pin and about 0.1 ps of extraction. Its ``clock_latency_ns`` of 225.5 ps is the largest mean arrival of a clock,
not an insertion.

.. list-table:: Skew of ``core_clk`` at SS on the 1.6 layout
   :header-rows: 1

   * - Report
     - Sinks
     - Arrival
     - Figure
   * - stage summaries (``clock:``)
     - every clock pin
     - early against late, derated, no credit
     - 70.5 ps
   * - ``cts_skew.rpt``
     - pins joined by a timed path, gating checks included
     - late launch against early capture, with uncertainty, less credit
     - 208.2 ps
   * - ``make compact-clock-check``
     - registers and SRAM clock pins
     - midway
     - 34.6 ps
   * - sign-off ``clock_skew_ns``
     - registers
     - midway, its own extraction
     - 32.7 ps

Answer
------

No pair of sinks that a path joins is 70.5 ps apart. ``bank_address[2]`` drives the address of the bank 0 SRAMs
(setup +557.8 ps) and one scan input, and against the SRAM clock pins it feeds it is 25.9 ps late. The tree needs no
change for this figure. The specification now defines insertion and skew once (section "Clocks and resets", "Clock
insertion and skew"): midway arrival on the final layout's extracted parasitics, registers, gated registers and SRAM
clock pins counted, clock gates reported beside the skew and left out of it, SS in the functional mode. The clock gates
lead their registers by design (84.4 to 155.5 ps) and are timed by the gating checks.

The clock check names what it counts and prints the other readings beside its verdict (commit 0311609):

.. code-block:: text

   clock: core_clk at the 10028 registers alone, 211.0 to 243.9 ps, skew 32.8 ps, as sign-off counts without the SRAM clock pins
   clock: core_clk early arrival 193.8 ps at g_bank[2].u_bank_b.u_macro/clk, late arrival 264.3 ps at u_sched.bank_address[2]$_DFF_P_/CLK, a window of 70.5 ps with both derates, as the layout stages report
   clock: core_clk at the 14 clock gates, 84.4 to 155.5 ps, not counted as sinks
   CHECK clock-check PASS core_clk insertion 209.3 to 243.9 ps (limit 350), skew 34.6 ps (limit 80) over 10036 register and SRAM clock pins

Its bad input (one SRAM clock pin moved onto the clock port's net) still fails at 248.7 ps, while the registers alone
stay at 36.0 ps, so a count without the SRAM pins would not see that fault. The stage summaries now call their figure
an early-to-late window with derates, print the definition's figure beside it, and the tree stage labels
``cts_skew.rpt``. These lines are written after each stage's database, and the tree and final stages were seen to give
the same databases, DEFs and netlists with and without them.

Not checked
-----------

The timing views' clock tree path values (``core_clk`` at SS, 170.9 and 217.8 ps at zero input slew) were not traced to
sink arrivals. Skew over every pair of sinks joined by a path was not computed; the global skew bounds it.
