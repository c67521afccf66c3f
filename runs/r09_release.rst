r09: closure and release run
============================

A fresh clone of commit f8dee33 ran ``make signoff`` (with ``--record`` given to the sign-off command), then
``make handoff``, ``make layout-picture pair-picture cells-by-unit`` and the bad inputs of the proofs and of hold by
path class. It took 67 minutes with four threads for the sign-off, beside a CI run. The synthesized netlist, the
engine's final DEF, GDS, netlist, parasitics, timing views and LEF, the two pictures and the table of cells by unit came
out bit for bit as in r08, so the figures of r08 and r09 are the same.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cpr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.036268 hold_slack_ns=0.011024 power_mw=83.314 die_area_um2=28976 synth_cells=98744
   lines 97.697 % (1400 of 1433), branches 96.798 % (786 of 812)
   mutants: all 30 of 30 caught, control 20 of 20 caught

   OPEN  slack        28 of 36 items passed
   SIGNOFF OPEN cpr_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals,
   faults, record
   lines 97.697 % (1400 of 1433), branches 96.798 % (786 of 812)
   mutants: all 28 of 30 caught (93.3 %), control 17 of 20 caught (85 %)

The engine's sign-off counted ``record`` as not applicable because it wrote ``runs/signoff.csv``. The pair's eight open
slack items are exactly the rows of ``signoff/pending`` (run r08), with the same figures. The sign-off's mean-arrival
procedure still counts no macro's register, so the rows stay.

Own checks
----------

.. code-block:: text

   CHECK clock-check PASS core_clk insertion 230.9 to 264.6 ps (limit 350), skew 33.7 ps (limit 80)
   CHECK vt-check PASS SLVT 10915 of 105945 cells, 10.30% (limit 25%)
   CHECK flat-timing PASS worst slack between the copies: SS setup 281.2 ps, SS hold 255.0 ps, FF setup 611.7 ps,
     FF hold 117.9 ps; whole pair with its ports: SS setup 14.0 ps, SS hold 29.1 ps, FF setup 246.7 ps, FF hold 11.9 ps
   CHECK views-check PASS worst difference SS 0.9 ps, TT 0.6 ps, FF 0.5 ps (limit 10 ps)
   CHECK ir-split PASS VDD 0.333 + 0.996 = 1.330%, VSS 0.352 + 0.821 = 1.173% (limits 0.5 + 1.5, sum 2)
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   proof sched: every output equal
   proof bank: every output equal
   proof error: every output equal
   signoff: 6 passed, 0 failed
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   proofs: the proof failed on the bad input, as it must
   CHECK hold-paths-bad PASS hold-paths failed on tests/cases/metrics_port_hold_short

The four-state reset check and the scan shift simulation passed within ``make signoff`` as well.

Mutant survivors of the pair
----------------------------

The pair's draw leaves the same five survivors as r07 and r08, all in copy 1. None changes a port by our reading of the
mutated netlist, so no bench run or case can catch them. Outside this run, each was built from the sign-off's mutated
netlist with the bench, and all seven runs passed with it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 4, ``cpr_sched`` line 59
     - bank 2's slot timer loads 32 when idle instead of holding
     - proved equivalent (``make proof-sched``, ``make proof-bank``): only bank 2's address changes, while the bank has
       no access, and the macro reads its address only with chip enable
   * - 32, ``cpr_error`` line 140
     - lane 0 reads the other copy of its cross product
     - proved equivalent from the third clock edge, inside the power-up reset (``make proof-error``)
   * - 91, ``cpr_demap`` line 40
     - the reset of the valid register in pass 2, lane 3, is inverted
     - not proved; that valid drives no output, and its busy is ORed with lane 0's, so only the pass-2 clock gate stays
       open a cycle or two longer after a short reset
   * - 102, ``cpr_line`` line 64
     - the first-pass gain slope reloads in every cycle
     - not proved; the slot register takes the next line at the end of cycle 64 and the last step reads it in cycle 65,
       so the schedule hides it with no cycle to spare (``make proof-line`` ends undecided after 60 s)
   * - 106, ``cpr_reset`` line 19
     - ``in_reset`` stuck at 1
     - not proved; it holds the four core clock gates open, which no output shows

The joint of the two proofs of mutant 4 rests on the bank address reaching only the eight macros, which the proofs do
not cover. Both proofs start the original and the mutant from the same arbitrary state. In trials outside this run the
equivalence tool proved mutant 32 at module level in 4 min 19 s, but ended undecided on mutant 4 (after 796 s) and on mutant 106 (at its
2400 s budget), so the proofs run in the open logic optimiser.

Not run
-------

* ``make proof-line`` is outside ``make proofs``, because it does not decide.
* The bad inputs of the other own checks ran in earlier runs, not in this one.
