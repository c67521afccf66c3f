r25: sign-off of the 144 GBd grade and its pair
===============================================

Run r25 signs off the grade's layout of run r23 and its pair on the working build, with the own checks on both. Three
findings on the way each changed the flow, and each is recorded below with the run that showed it. The figures of the
release are those of run r26.

First sign-off
--------------

The first layout of run r23 (spare sets at their regions' median points) passed every sign-off check but the record,
which has no row before the first recorded run:

.. code-block:: text

   SIGNOFF FAIL cpr_engine_1125 (not signed off): 28 passed; failed: record
   figures: power_mw=76.741 setup_slack_ns=0.030618 hold_slack_ns=0.011165 bench_throughput_gbd=4.4994

The own spare check on the same layout failed:

.. code-block:: text

   spare reach: u_axi (axi_clk): 1185 cells, the yardstick within 45 um of 83.9% of them, 90% within 59.0 um, ...
                register on axi_clk 59.0: FAIL, short of register on axi_clk
   spare reach: u_llr_out (core_clk): 738 cells, the yardstick within 45 um of 89.8% of them, ... FAIL, short of NOR2
   CHECK spare-reach FAIL 32 of 34 units have the yardstick within 45 um of 90% of their cells (least 83.9%)

In the grade's placement the AXI unit lies east of the cluster at about y = 82 um, with 6% of its cells at the south
AXI pins and 11% above y = 100 um toward the north ones. In 1.3 its median lay at y = 58 um and the same rule passed
at 90.8%. Its one register on ``axi_clk`` sits at the median, 60 um from a tenth of the unit. A point that has 90% of
the cells within 43.3 um exists, but the nearest one lies in the macro channel, and a set placed there in a trial
overflowed global routing by one track beside the east column's pins. ``spare_set_position reach`` now places each
set at the point with 90% of its strip's cells nearest, outside the cluster and its channel unless the strip's median
lies there. The 1.3 build keeps the median and is unchanged bit for bit.

.. code-block:: text

   spare reach: u_axi (axi_clk): 1186 cells, the yardstick within 45 um of 92.6% of them, 90% within 43.5 um, ... PASS
   spare reach: u_llr_out (core_clk): 738 cells, the yardstick within 45 um of 95.9% of them, 90% within 44.0 um, ... PASS
   CHECK spare-reach PASS 34 of 34 units have the yardstick within 45 um of 90% of their cells (least 90.0%)

The second pass of the sign-off on that layout then failed on slews:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst rebuffer295/A 0.3817 ns (at most 0.32)
   fail slew/shift/SS: 29 pins over; worst rebuffer295/A 0.3817 ns (at most 0.32)

The 29 pins are the loads of one ``INVx2`` in the ``scan_en`` buffer tree. Both modes hold ``scan_en`` constant, so the
flow's timer gave that tree no slew and the routed repair saw nothing, while the sign-off measures it. The routed
repair stage now counts and repairs limits with ``scan_en`` left free, and holds it again for timing. The grade needs
one routed round (``eco: 29 slew, capacitance or fanout violations on extracted wires``, then 0), its setup and hold
stay at +21.6 and +11.9 ps by the flow's timing, and the 1.3 build is unchanged bit for bit.

Sign-off of the grade
---------------------

.. code-block:: text

   SIGNOFF PASS cpr_engine_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=76.787 setup_slack_ns=0.030822 hold_slack_ns=0.011298 bench_throughput_gbd=4.4994
            bench_latency_cycles=110 synth_cells=1.0111e+05 ir_drop_pct=0.434 clock_skew_ns=0.0323
   record: 14 rows of cpr_engine_1125 at release 1.5, commit 524b913

The RTL check notes that 2,494 of 43,154 compare points rest on 20,000 random cycles, as in 1.3. Our proof of the
synthesized and final netlists against the patched RTL is complete:

.. code-block:: text

   equivalence of build/g1125/synth/cpr_engine.v: exit 0
   equivalence of build/pnr/cpr_engine_1125/7_final.v: exit 0

Own checks
----------

.. code-block:: text

   fourstate: build/pnr/cpr_engine_1125/7_final.v passed
   scan shift: PASSED, 8 chains, 2108 shift cycles
   CHECK synth-units PASS 17 of 18 units byte for byte the base's, the change only in cpr_axi
   CHECK synth-units PASS 17 of 18 units byte for byte the base's, the change only in cpr_demap__1a97d48f
   grade-synth-units-bad: the check failed on the change of two units, as it must
   CHECK clock-check PASS core_clk insertion 220.1 to 251.6 ps (limit 350), skew 31.5 ps (limit 80)
   CHECK vt-check PASS SLVT 7027 of 111088 cells, 6.33% (limit 25%)
   CHECK views-check PASS worst difference SS 1.0 ps, TT 0.6 ps, FF 0.5 ps (limit 10 ps)
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps

With the 1062.5 MHz port budgets left unscaled (``make grade-ports-absolute``) every port group still meets setup at
SS: ``sym_*`` +56.6 ps, ``ts_in_*`` +190.2 ps, ``llr_*`` +126.1 ps, ``ts_out_*`` +154.5 ps, AXI at least +325.0 ps. On
the release layout 1230 endpoints keep less than 65 ps at SS, 26 of them in control logic (schedule 17 from +44.3 ps,
framer 9 from +33.3 ps) and none in the AXI unit.

Flat timing of the pair
-----------------------

The first flat timing of ``cpr_pair_1125`` failed inside an engine:

.. code-block:: text

   flat: SS setup of the whole pair, worst -7.3 ps at u_copy1/g_pass1[1].u_pass1_demap.magnitude_3[1][0][19]$_DFF_P_/D
   CHECK flat-timing FAIL ... whole pair with its ports: SS setup -7.3 ps, SS hold 30.1 ps, FF setup 220.7 ps, FF hold 11.9 ps

The same path in the engine alone, on the same netlist and parasitics, keeps +34.5 ps. Gate by gate the delays agree
up to an ``AO32`` in the first-pass demapper's adder, which takes 32.2 ps alone and 46.5 ps in the pair, with the same
input slew and load. The delay calculator adds 13.6 ps there for inputs that switch together, and does so on every
such gate when the engine is read inside the pair, never when it is read alone (from the database or from the netlist,
flat or hierarchical). The sign-off's timer has no such adjustment. The flat check now times inputs one by one, as the
engine was closed and signed off (``tools/flat_timing.tcl``). Release 1.4's +12.0 ps came with the same adjustment.

.. code-block:: text

   CHECK flat-timing PASS worst slack between the copies: SS setup 209.0 ps, SS hold 237.4 ps, FF setup 556.1 ps,
         FF hold 102.7 ps; whole pair with its ports: SS setup 21.6 ps, SS hold 30.1 ps, FF setup 220.7 ps, FF hold 11.9 ps
   CHECK flat-timing-bad PASS flat-timing failed on tests/cases/metrics_pair_clock_skew
   links: setup between the copies at SS, worst slack 208.3 ps
   links: hold between the copies at FF, worst slack 102.7 ps

Sign-off of the pair
--------------------

``make record RECORD_CONFIG=signoff/cpr_pair_1125.toml`` on the grade's views:

.. code-block:: text

   SIGNOFF OPEN cpr_pair_1125 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
         goals, faults, record
   output setup -200.3 ps SS, -34.3 ps TT; input hold -160.8 ps SS, -132.3 ps TT, -118.5 ps FF, in both modes
   CHECK ir-split PASS VDD 0.408 + 0.983 = 1.390%, VSS 0.434 + 0.824 = 1.257% (limits 0.5 + 1.5, sum 2)

The eight slack items fail for the cause of the 'tool:' rows of every earlier pair, and are listed so.

Tried and dropped
-----------------

A setup margin of 35 ps in place of 15 ps at the clock-tree repair, to leave room for the adjustment above, made the
repair stop short: setup after the tree read -11.7 ps and +9.8 ps at the final layout, against +23.0 and +21.6 ps.

Not checked here
----------------

The joint-input adjustment is not in any sign-off figure; how much
of it a real chip sees is not known here.
