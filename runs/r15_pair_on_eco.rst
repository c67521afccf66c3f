r15: the ECO's final configuration and the pair on its views
============================================================

Run r15 signed off the ECO's layout of run r14 again with the final configuration (the frozen table with the logic
item, four times the patience, the 'tool:' row of the register comparison), rebuilt ``cpr_pair`` on the ECO's views,
patched RTL and patched pair bench, and signed it off. Own checks ran on the ECO's database from the working tree.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 239 s
           note: logic: frozen.except allows 35 changes
   PASS  rtl          7 of 7 items passed, 1580 s
   SIGNOFF OPEN cpr_engine_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels,
     faults

   OPEN  levels       0 of 1 items passed, 0 s
           fail cpr_engine: build/signoff/cpr_engine_eco/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN cpr_pair (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt,
     goals, faults

The pair's level check found the ECO's run through the report that its ``[[macro]]`` names, since the ECO's run is
named ``cpr_engine_eco`` and not ``cpr_engine``, and it follows the ECO's verdict. A first pair run started while the
ECO's sign-off was still running found no report and failed its power and drop checks for that reason alone; it was
stopped and run again.

The eight 'tool:' rows still fail for their stated cause, by about a picosecond more or less than in run r12:

.. list-table:: The pair's open slack items, run r12 (1.1) against run r15 (ECO)
   :header-rows: 1

   * - Item
     - r12 (ps)
     - r15 (ps)
   * - output setup, func, SS and TT
     - -232.4, -38.2
     - -232.6, -38.4
   * - hold, func and shift, SS, TT and FF
     - -167.3, -131.7, -114.7
     - -166.3, -132.4, -114.8

.. code-block:: text

   fourstate: build/eco/pnr/7_final.v passed
   scan shift: PASSED, 8 chains, 2090 shift cycles
   CHECK clock-check PASS core_clk insertion 217.9 to 264.0 ps (limit 350), skew 46.1 ps (limit 80)
   CHECK vt-check PASS SLVT 5742 of 107764 cells, 5.33% (limit 25%)
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   CHECK flat-timing PASS ... whole pair with its ports: SS setup 23.5 ps, SS hold 29.8 ps, FF setup 239.0 ps, FF hold 12.7 ps
   CHECK views-check PASS worst difference SS 0.9 ps at ts_out_time[31] setup, TT 0.7 ps, FF 0.5 ps (limit 10 ps)
   CHECK ir-split PASS VDD 0.298 + 0.933 = 1.231%, VSS 0.313 + 0.781 = 1.095% (limits 0.5 + 1.5, sum 2)
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   power by unit: total 73.296 mW against power_mw 73.296 mW

Power by unit first failed on the ECO's database, as it must, with 71 instances in no unit (the ``eco_line_*``
gates). They now have a row of their own, which reads 0.00 mW on the workload.
