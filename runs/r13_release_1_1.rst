r13: release run of 1.1
=======================

A fresh clone of commit 0a2761d ran ``make signoff``, then ``make handoff``, ``make layout-picture pair-picture
cells-by-unit``, ``make pair-flat`` and the bad inputs (``make metrics-bad proofs-bad handoff-sdc-bad
power-by-unit-bad``). It took 61 minutes in all, with four threads for the sign-off, beside a CI run of the same
commit, which passed (``ci: 14 passed, 0 failed`` in 12 min 41 s). The sign-off ran without ``--record``, so its
figures were judged against those that run r12 recorded.

The engine's synthesized netlist, final DEF, GDS, netlist, parasitics, timing views, LEF, layout picture and table of
cells by unit came out bit for bit as in run r12, and so did the pair's DEF. The pair's GDS differs in its bytes only.

Sign-off
--------

.. code-block:: text

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   power_mw=73.273 setup_slack_ns=0.032536 hold_slack_ns=0.012163 synth_cells=99086 die_area_um2=28976
   lines 98.674 %, branches 97.783 % (97.7 and 96.8 by the design's own bench alone)
   mutants: all 100.0 %, control 100.0 %

   OPEN  slack        28 of 36 items passed
   SIGNOFF OPEN cpr_pair (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt,
   goals, faults
   lines 98.395 %, branches 97.414 %
   mutants: all 96.667 % (29 of 30), control 95.0 % (19 of 20); 93.3 % and 85.0 % by the design's own bench alone
   survivor 4 (all): rtl/cpr_sched.sv:59, survivor 102 (control): rtl/cpr_line.sv:64

The clone stood in a folder with no lock folder beside it, so both levels counted ``lock`` as not applicable. Another
clone of the same commit, placed beside the lock, passed ``signoff lock`` and ``--only lock`` at both levels (3 of 3
items each). The pair's eight open items are the rows of ``signoff/pending`` with the figures of run r12, still for the
stated cause. Its two survivors are those of release 1.0 that the clock-gating bench cannot reach: ``cpr_sched`` line
59, which ``make proofs`` proves equivalent, and ``cpr_line`` line 64.

Own checks
----------

.. code-block:: text

   CHECK clock-check PASS core_clk insertion 217.8 to 262.4 ps (limit 350), skew 44.6 ps (limit 80)
   CHECK vt-check PASS SLVT 5742 of 107692 cells, 5.33% (limit 25%)
   CHECK flat-timing PASS worst slack between the copies: SS setup 295.2 ps, SS hold 261.7 ps, FF setup 620.5 ps,
     FF hold 120.1 ps; whole pair with its ports: SS setup 23.8 ps, SS hold 29.8 ps, FF setup 239.0 ps, FF hold 12.7 ps
   CHECK views-check PASS worst difference SS 0.9 ps at ts_out_time[31] setup, TT 0.7 ps at ts_out_time[9] setup,
     FF 0.5 ps at ts_out_time[10] setup (limit 10 ps)
   CHECK ir-split PASS VDD 0.298 + 0.933 = 1.231%, VSS 0.313 + 0.781 = 1.095% (limits 0.5 + 1.5, sum 2)
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   power by unit: 107692 with power by unit, total 73.273 mW against power_mw 73.273 mW
   signoff: 7 passed, 0 failed

``make pair-flat`` gave the links between the copies at TT: setup +506.5 ps and hold +170.5 ps.

Bad inputs
----------

Every bad input failed its check but one. ``hold-paths-bad`` lowers the minimum delay of ``s_axi_wdata[8]`` to show
that the check fails under its 20 ps bound. On this layout that port keeps 48 ps of hold at FF, and 25 ps less left
23.0 ps, so the check passed the bad input:

.. code-block:: text

   hold: inputs at FF, worst 23.0 ps (at least 20), s_axi_wdata[8] to u_axi.request_wdata[8]$_DFFE_PP_/D
   CHECK hold-paths-bad FAIL hold-paths did not fail as expected on tests/cases/metrics_port_hold_short

The case now lowers the delay by 60 ps. On the same layout (the working tree's, bit for bit this one) the port then
reads -12.0 ps and ``make hold-paths-bad`` passes:

.. code-block:: text

   CHECK hold-paths FAIL at FF, under the bound: inputs, inside_axi_clk
   CHECK hold-paths-bad PASS hold-paths failed on tests/cases/metrics_port_hold_short

The run stopped at that failure, so ``proofs-bad``, ``handoff-sdc-bad`` and ``power-by-unit-bad`` ran afterwards in the
same clone, and each failed its check as it must.

Not checked
-----------

* Power at SS and FF, glitch power, and any SRAM figure beyond its typical-only view.
* The clock-gating bench with ``scan_en`` high, and the AXI cases that it never offers (its record lists them).
