r22: release 1.4
================

Run r22 is the release run of 1.4: a fresh clone of commit 4fd8c28 beside the lock, built with ``make signoff``
(24 steps) on eight threads, then ``make handoff``, ``make views-compare`` of 1.4 against 1.3, every bad input, ``make
pair-flat`` and the pictures. It took 67 minutes, from 17:13 to 18:21.

.. code-block:: text

   SIGNOFF PASS cpr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults
   signoff: 24 passed, 0 failed

The 1.3 base is that of run r19 bit for bit (its synthesized netlist, final DEF and GDS have r19's sums), and the ECO's
DEF, GDS and netlist are those of the working build:

.. code-block:: text

   88d74ab1bd9dbb2f...  build/cpr_engine/synth/cpr_engine.v
   5689be593f35f81b...  build/pnr/cpr_engine/7_final.def
   9ac73a774935e88d...  build/pnr/cpr_engine/7_final.gds
   1f926d3d699ebd21...  build/eco/pnr/7_final.def
   f56de3781813413a...  build/eco/pnr/7_final.gds

ECO
---

.. code-block:: text

   eco: 16 spares used, frame register 1, pass1_rotate0 register 1, axi or5 1, axi nand2 2, axi nor2 1, axi inv 2,
        axi and5 1, axi or2 2, axi oa21 1, frame nand2 1, frame nor2 1, frame aoi21 1, frame oa21 1
   eco: route up to M6, 0 router violations
   eco: route up to M4, 0 router violations
   PASS  frozen       19 of 19 items passed, 224 s
        note: logic: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  goals        13 of 13 items passed, 0 s
   eco: worst setup slack through the new nets at SS 215.7 ps (eco_ctrl_local_n)
   eco: worst hold slack through the new nets at FF 51.2 ps (eco_keep)
   eco: longest new wire eco_clear_request, 59.3 um, 10.5 ps from driver pin to farthest load at SS
   masks: M2 (20/0) differs, 440 shapes, 1.2489 um2 of XOR
   masks: V1 (21/0) differs, 166 shapes, 0.0371 um2 of XOR
   masks: V2 (25/0) differs, 170 shapes, 0.0551 um2 of XOR
   masks: M3 (30/0) differs, 512 shapes, 3.7334 um2 of XOR
   masks: V3 (35/0) differs, 167 shapes, 0.0721 um2 of XOR
   masks: M4 (40/0) differs, 251 shapes, 7.3269 um2 of XOR
   masks: 6 layers differ

Every other layer of the GDS, M1, V0 and M5 to M9 with V4 to V8 among them, equals 1.3's.

Own checks on the ECO layout
----------------------------

.. code-block:: text

   CHECK synth-units PASS 16 of 18 units byte for byte the base's, the change only in cpr_axi cpr_frame
   equivalence of build/eco/equivalence/named/final.v: exit 0
   CHECK clock-check PASS core_clk insertion 206.4 to 244.2 ps (limit 350), skew 37.8 ps (limit 80)
   CHECK vt-check PASS SLVT 5788 of 108013 cells, 5.36% (limit 25%)
   CHECK views-check PASS worst difference SS 5.8 ps at m_axi_rvalid hold, TT 3.7 ps at m_axi_rvalid hold, FF 2.5 ps
   CHECK hold-paths PASS at FF, port paths keep 20 ps of hold
   CHECK handoff-sdc PASS 12228 slacks, worst difference 0.00 ps, func SS setup 26.8/26.8, hold 27.4/27.4 ps; ...
   CHECK flat-timing PASS worst slack between the copies: SS setup 296.1 ps, SS hold 251.4 ps, FF setup 623.9 ps,
         FF hold 115.5 ps; whole pair with its ports: SS setup 12.0 ps, SS hold 27.4 ps, FF setup 234.3 ps, FF hold 11.2 ps
   CHECK ir-split PASS VDD 0.295 + 0.926 = 1.221%, VSS 0.352 + 0.777 = 1.129% (limits 0.5 + 1.5, sum 2)

Hold by path class at FF on the ECO layout: inputs +33.4 ps, outputs +40.7 ps, SRAM inputs +19.6 ps (1.3: +33.6 ps and
+36.4 ps at the ports). The four-state and scan shift checks, the 1.4 bench at gate level (12 runs) and the locked 1.3
bench's expected misses (29 checks, no other) passed, and the proof's bad input (the 1.3 netlist) was found unequal.
Every bad input of the release run failed as it must.

Views of 1.4 against 1.3
------------------------

.. code-block:: text

   CHECK lef-compare PASS size, 513 pins and their order equal in 1.3 and 1.4
   CHECK views-compare PASS worst difference SS 79.3 ps at m_axi_rdata[1] setup (36 arcs over), TT 52.6 ps at
         m_axi_rdata[0] setup (22 arcs over), FF 36.8 ps at m_axi_rdata[0] setup (19 arcs over) (limit 1 ps)

The LEF's obstructions are equal too. Its file lists the pins in another order than 1.3's, because the ECO's database is
read from its DEF, so the two files are not byte for byte equal. The arcs over 1 ps at SS are all on the AXI path that
the change loads: the setup slack of ``m_axi_rdata[0]`` and ``[1]`` (through the new OR2 and OA21 in front of
``rdata_hold``) falls by up to 79.3 ps to 846.0 ps and their hold slack rises by up to 72.6 ps, ``s_axi_bvalid``
(whose register now drives the clear's OR5 too) gains 34.4 to 35.2 ps of hold, and a few arcs of ``m_axi_rresp``,
``s_axi_awvalid``, ``s_axi_rdata`` and ``s_axi_wdata`` move by 1.0 to 2.9 ps. No arc is timed in one release only.

Before and after
----------------

.. list-table:: 1.3 (run r19) against 1.4 (run r22), engine
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - setup at SS, hold at FF (ps)
     - +33.3, +10.7
     - +32.8, +10.7
   * - power at TT on the bench's workload (mW)
     - 72.97
     - 72.22 (the 1.4 workload also reads ``STATUS``)
   * - spares used
     - none
     - 16 of 1,678 (14 gates, 2 registers)
   * - cells placed; added, removed, moved, resized
     - 108,005
     - 108,005; 0, 0, 0, 0
   * - nets rerouted
     -
     - 38 (14 new, 8 routed anew, 16 extended)
   * - masks changed
     -
     - M2, M3, M4, V1, V2, V3
   * - wire length, vias
     - 495,317 um, 1,052,858
     - 495,859 um, 1,053,137
   * - core insertion, skew by our check (ps)
     - 206.4 to 243.7, 37.3
     - 206.4 to 244.2, 37.8
   * - skew by sign-off (ps)
     - 25.5
     - 26.0
   * - static drop in the engine
     - 0.36%
     - 0.35%
   * - DRC and router violations
     - 0, 0
     - 0, 0

The pair, built on the 1.4 views, is SIGNOFF OPEN on its eight 'tool:' slack items alone, with the figures of run r19
within 0.2 ps (output setup -193.5 ps at SS and -21.3 ps at TT, input hold -174.1, -133.3 and -113.6 ps at SS, TT and
FF); its coverage is 98.4% of lines and 97.4% of branches, and 29 of 30 mutants and 19 of 20 in control logic are
killed.

Not checked here: the metal-only change on silicon or on a DRC deck beyond the flow's; the reach of the remaining
spares on the 1.4 layout (``make spare-check-final`` measures the 1.3 layout, whose cells and places the ECO keeps).
