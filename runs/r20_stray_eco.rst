r20: the STRAY ECO on the 1.3 layout, from the first route to the release stage
===============================================================================

Run r20 collects the trials that decided the ECO stage of release 1.4 (``eco/stray_eco.tcl``). Each started from the
1.3 final database of run r19 (its DEF, GDS and netlist bit for bit those of the release), ran the edit, the route of
the touched nets and the flow's final stage in a folder of its own on eight threads, and took under a minute to the
final database. The masks were compared with ``eco/mask_diff.py`` (an XOR of every GDS layer against 1.3).

The edit
--------

The change needs 14 gates and two registers. The gates read seven decodes and reset stages of the 1.3 netlist, which
the edit finds by simulating the start netlist (``eco/taps.py``), and the QN of six 1.3 registers. Each gate goes to the
nearest free spare of its kind in its unit's region (``cpr_axi`` or ``cpr_frame``), and each register to the spare of
its region on the ungated core clock, or the nearest one on that clock if the region's own is taken. Every trial chose
the same cells:

.. code-block:: text

   eco: 16 spares used, frame register 1, pass1_rotate0 register 1, axi or5 1, axi nand2 2, axi nor2 1, axi inv 2,
        axi and5 1, axi or2 2, axi oa21 1, frame nand2 1, frame nor2 1, frame aoi21 1, frame oa21 1
   eco: 14 new nets, 8 nets routed anew, 16 nets extended
   eco: longest new connection 58.8 um between cell centres

Routing the touched nets
------------------------

The router moves neighbouring wires and clock trunks when it routes a few nets in place, so every other net is held:
in a copy of the edited layout read from its DEF, each untouched net becomes special wiring, the touched nets are
routed, and their wiring is spliced back into the edited DEF. A net that lost a pin (the three old read-data nets and
the tie nets) is routed anew; one that only gained a pin keeps its wire and gets a branch.

.. list-table::
   :header-rows: 1

   * - Trial
     - Router layers
     - Masks that differ from 1.3
     - Cause
   * - 1
     - M2 to M7
     - M2 to M7, V1 to V6 (12)
     - branches of the framer's register outputs, about 35 um long, climbed to M7
   * - 2
     - guides on M2 to M4, router to M6
     - M2 to M6, V1 to V5
     - the router does not keep to the guides' layers
   * - 3
     - M2 to M4
     - M2 to M6, V1 to V5 (10)
     - the status and ID decodes had wires on M5 and M6 in 1.3, so the router routed them anew below M5
   * - 4
     - extended nets with wires above M4 first, router top at theirs; then the rest on M2 to M4
     - M2 to M4, V1 to V3 (6)
     -

In trial 4 the two decodes kept every old wire and gained a branch of M2 and M3 (about 2 um) to the AXI spare set.
Routing them before the other nets matters: routed after, with the rest held, the status decode's branch left three
end-of-line spacing faults against the new wire of the reset stage on the neighbouring AND5 pin. In the GDS, M1, V0 and
every layer from V4 up are those of 1.3. The sign-off configuration freezes V4 to V8 and M5 to M9; it cannot freeze M1,
because the sign-off counts each new VIA12 as a change of M1 (29 of them in run r21), although their M1 enclosures lie
inside the cells' M1 pins and leave the M1 mask unchanged.

A false tap
-----------

The design review of the change (row S17) found that in trial 4 the STRAY register's reset came from
``u_sched._188224541008_``, which the search had matched to reset stage 2 on 4,096 random register states. It is stage
2 held low while word 31 of a block is written to bank 2, so the flag was cleared every fourth block. The search now
proves each candidate over every state of the registers and inputs that its cone and the function read (at most 20),
and drops what random states alone matched: two candidates of reset stage 2 and two of the read grant. The reset then
comes from ``net2656``, a buffered copy of reset stage 2 that the proof accepts (37 of the 39 candidates are), and the
read grant from ``u_axi._499110581007_``, whose wire reaches M6, so three extended nets go to the first routing pass. ``make eco-taps-bad`` shows the proof rejecting the false net.

Result
------

With the proved taps (``make eco``, ``make eco-final`` and ``make eco-report`` at commit 4fd8c28):

.. code-block:: text

   eco: route up to M6, 0 router violations
   eco: route up to M4, 0 router violations
   timing: setup at SS on extracted wires, WNS 26.8 ps, TNS 0.0 ps
   timing: hold on extracted wires, WNS 11.2 ps, TNS 0.0 ps
   eco: worst setup slack through the new nets at SS 215.7 ps (eco_ctrl_local_n)
   eco: worst hold slack through the new nets at FF 51.2 ps (eco_keep)
   eco: longest new wire eco_clear_request, 59.3 um, 10.5 ps from driver pin to farthest load at SS

The flow's own figures on the final database are those of 1.3 within 0.4 ps (setup 27.2 ps, hold 11.2 ps in run r19's
final stage). Not checked here: the sign-off of the result, which is run r21.
