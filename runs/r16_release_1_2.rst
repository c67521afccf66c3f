r16: release 1.2
================

Run r16 is the release run of 1.2: a fresh clone of commit 7116832, placed beside the lock folder, ran ``make signoff``,
``make handoff``, ``make views-compare``, the bad inputs (``make views-compare-bad metrics-bad proofs-bad
handoff-sdc-bad power-by-unit-bad``), ``make pair-flat`` and the pictures and cells by unit, in 65 minutes on eight
threads. The 1.1 base came out bit for bit as in release 1.1 (synthesized netlist, final DEF, GDS, netlist,
parasitics, views, LEF and chain file), and the ECO's outputs and hand-off views bit for bit as in runs r14 and r15.
The pictures and the pair's DEF are unchanged; the pair's GDS differs in its bytes only, as in run r13.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cpr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_engine_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels,
     faults
   SIGNOFF OPEN cpr_pair (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt,
     goals, faults
   signoff: 8 passed, 0 failed

The lock passed at all three levels. The ECO's open item is the register comparison's 'tool:' row, the pair's are its
eight 'tool:' slack rows and the level check, which follows the ECO's verdict. The ECO's frozen check and figures:

.. code-block:: text

   ports pass 0 changes
   pins pass 0 changes
   pin_order pass 0 changes
   outline pass 0 changes
   placement pass 0 changes
   clock_tree pass 0 changes
   logic pass 0 changes
   listed pass 0 frozen.except names that match no change
   cells_added=72 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=183
   power_mw=73.296 setup_slack_ns=0.032536 hold_slack_ns=0.012163 clock_skew_ns=0.031308 ir_drop_pct=0.31329
   mutants_percent=100 control_mutants_percent=100 lines_percent=98.679 branches_percent=97.797

Own checks
----------

.. code-block:: text

   fourstate: build/eco/pnr/7_final.v passed
   scan shift: PASSED, 8 chains, 2090 shift cycles
   CHECK clock-check PASS core_clk insertion 217.9 to 264.0 ps (limit 350), skew 46.1 ps (limit 80)
   CHECK vt-check PASS SLVT 5742 of 107764 cells, 5.33% (limit 25%)
   CHECK flat-timing PASS worst slack between the copies: SS setup 295.2 ps, SS hold 262.3 ps, FF setup 620.5 ps,
     FF hold 120.4 ps; whole pair with its ports: SS setup 23.5 ps, SS hold 29.8 ps, FF setup 239.0 ps, FF hold 12.7 ps
   CHECK views-check PASS worst difference SS 0.9 ps at ts_out_time[31] setup, TT 0.7 ps, FF 0.5 ps (limit 10 ps)
   CHECK ir-split PASS VDD 0.298 + 0.933 = 1.231%, VSS 0.313 + 0.781 = 1.095% (limits 0.5 + 1.5, sum 2)
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   power by unit: 107764 with power by unit, total 73.296 mW against power_mw 73.296 mW
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps
   views: the LEF of 1.2 equals the LEF of 1.1
   CHECK views-compare PASS worst difference SS 42.2 ps at m_axi_rdata[14] setup (245 arcs over), TT 27.0 ps,
     FF 19.2 ps (limit 1 ps)

The mutant proofs passed. ``make pair-flat`` gave the links between the copies at TT: setup +506.5 ps and hold +170.9
ps. Every bad input failed its check as it must (clock, SLVT, flat timing, views, IR split, hold by path class, proofs,
hand-off SDC, power by unit and the views comparison).

Compared with release 1.1, the port arcs that differ by more than 1 ps at SS are listed by ``make views-compare``:

.. code-block:: text

   views: SS m_axi_rdata setup: 64 arcs differ by -42.2 to -27.5 ps
   views: SS m_axi_rresp setup: 2 arcs differ by -37.5 to -30.9 ps
   views: SS m_axi_rready setup: 2 arcs differ by -12.1 to -10.2 ps
   views: SS s_axi_arready setup: 2 arcs differ by -11.8 to -9.8 ps
   views: SS s_axi_awready setup: 2 arcs differ by -10.8 to -9.8 ps
   views: SS s_axi_wready setup: 2 arcs differ by -10.8 to -9.8 ps

Their hold arcs gain about as much, and every other arc moves by less than 9 ps.

Not checked
-----------

* The CI run of the release commit is separate (``.ci/run`` in a fresh clone, 18 steps passed).
* Everything listed as not checked in runs r13 and r14.
