r37: sign-off of the released builds
====================================

Run r37 is ``make signoff-released`` in a fresh clone of commit 54f2334 (eight threads), from 18:50 to 22:16 UTC: the
sign-offs and own checks of releases 1.3, 1.4 and 1.5 and, new in release 1.8, of release 1.7 (its 16 targets with
``COMPACT_RELEASE=1.7``), with the released builds' checks that left CI. It ran once, before the release run r39 and
beside it, so its 3 hours 26 minutes are longer than alone. No design, flow or sign-off input of the released builds
differs between 54f2334 and the release commit of 1.8, and run r39 rebuilt every released netlist, DEF and GDS bit for
bit.

.. code-block:: text

   failed steps: eco-spare-check
   signoff-released: 64 passed, 1 failed

The failed step is the listed miss of release 1.4 (run r24): on the 1.4 layout the framer ``u_frame`` has no spare
register on ``core_clk`` within 45 um of 90% of its cells.

.. code-block:: text

   CHECK spare-reach FAIL 33 of 34 units have the yardstick within 45 um of 90% of their cells (least 70.9%), 1662 spare cells of 154.0 um2; 1 units short of reach (u_frame)

Its bad input (``eco-spare-check-bad``) passed.

.. list-table:: Sign-offs
   :header-rows: 1

   * - Level (release)
     - Verdict
     - Setup at SS, hold at FF (ps); power (mW)
   * - ``cpr_engine`` (1.3)
     - SIGNOFF PASS, 29 passed
     - +33.3, +10.7; 72.967
   * - ``cpr_engine_eco`` (1.4)
     - SIGNOFF PASS, 30 passed
     - +32.8, +10.7; 72.224
   * - ``cpr_pair`` (on 1.4)
     - SIGNOFF OPEN, 28 passed; open: slack ('tool:' rows)
     - -193.5, -174.1; 144.85
   * - ``cpr_engine_1125`` (1.5)
     - SIGNOFF PASS, 29 passed
     - +30.8, +11.3; 76.787
   * - ``cpr_pair_1125`` (1.5)
     - SIGNOFF OPEN, 28 passed; open: slack ('tool:' rows)
     - -200.3, -160.8; 154.0
   * - ``cpr_engine_compact`` (1.7)
     - SIGNOFF PASS, 29 passed
     - +34.7, +12.0; 66.558
   * - ``cpr_pair_compact`` (1.7)
     - SIGNOFF OPEN, 28 passed; open: slack ('tool:' rows)
     - -163.8, -145.2; 133.53

Each figure equals the one recorded for its level in ``runs/signoff.csv``, and the record check of each passed. The
pairs are open on their 'tool:' rows alone, for the cause stated in ``signoff/pending``; flat timing of each whole pair
with its ports stands in and passed: two 1.3 engines (``make metrics``) +26.8 ps at SS and +11.2 ps at FF, the 1.5
pair +21.6 and +11.9 ps, the 1.7 pair +25.5 and +12.5 ps (+20.9 ps at SS with joint inputs).

Own checks of release 1.7 on its rebuilt layout, as in run r35:

.. code-block:: text

   CHECK clock-check PASS core_clk insertion 194.0 to 246.1 ps (limit 350), skew 52.1 ps (limit 80) over 10036 register and SRAM clock pins
   CHECK vt-check PASS SLVT 7817 of 94890 cells, 8.24% (limit 25%)
   CHECK views-check PASS worst difference SS 7.2 ps at scan_in[6] setup, TT 6.3 ps at scan_in[6] setup, FF 4.3 ps at scan_in[6] setup (limit 10 ps)
   CHECK spare-reach PASS 34 of 34 units have the yardstick within 45 um of 90% of their cells (least 93.9%), 1678 spare cells of 155.9 um2
   CHECK joint-names PASS worst setup at SS with joint inputs 13.3 ps under u_copy3, over 16 instance names
   CHECK ir-split PASS VDD 0.289 + 0.931 = 1.221%, VSS 0.330 + 0.747 = 1.077% (limits 0.5 + 1.5, sum 2)
   CHECK handoff-manifest PASS build/handoff/cpr_engine_compact: 14 files as listed, level cpr_engine_compact, release 1.7, commit 54f2334, tracked changes no
   scan order: hold gap of the links between leaves, SS mean -9.9, worst -50.3 ps; FF mean -5.0, worst -17.9 ps; 36 crossings between the root's branches, 28 needed
   scan shift: PASSED, 8 chains, 1544 shift cycles
   eqcheck: EQUIVALENT (exit 0) for the synthesized and the final netlist

The four-state reset, lead paths, floorplan check, power by unit and hand-off SDC (12,228 slacks, 0.00 ps) of 1.7
passed too, and so did every own check of 1.3, 1.4 and 1.5 but the spare check above. Each hand-off folder written here
(1.4's, 1.5's and 1.7's) carries a manifest that passed.

The sign-off of release 1.6 is not part of this target: its files are rebuilt and compared by ``make released-check``,
and its sign-off stands from run r29.
