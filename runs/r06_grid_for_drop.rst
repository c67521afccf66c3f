r06: a grid that meets the engine's share of the drop
=====================================================

Sign-off of r05 failed only the static drop: 1.81% on VDD and 1.72% on VSS against the engine's share of 0.5%. The
average drop was 0.98 mV, so the misses were local to the SRAMs.

.. code-block:: text

   drop/VDD 1.81 % (12.7 mV) at g_bank[3].u_bank_b.u_macro
   drop/VSS 1.72 % (12.0 mV) at g_bank[0].u_bank_b.u_macro

Cause
-----

The sign-off puts each SRAM's power (about 4.5 mW with its 1.5 mW allowance) on one node of its supply pin. That current
climbs a single via stack: from the M4 bar onto a 0.12 um M5 macro strap through one or two V4 cuts, two V5 cuts, up to
1.8 um of M6 to the nearest M7 strap, and a six-cut V6.

Fix
---

A first trial widened the macro straps to 0.312 um and halved the M7 pitch to 5.4 um, which halved the drop (0.90%).
The largest terms were then V5, V6 and the M6 run to M7. The grid in the flow now has M6 and M7 straps at 2.7 um and
0.6 um macro straps with ten-cut V4 and V5 arrays. Routing did not change (no overflow, tightest spot 101% at the east
column's pin edge, no violation).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - trial
     - r06
   * - Drop on VDD
     - 1.81%
     - 0.90%
     - 0.33%
   * - Drop on VSS
     - 1.72%
     - 0.92%
     - 0.35%
   * - Setup WNS at SS (ps)
     - +33.9
     - +24.9
     - +35.3
   * - Hold WNS at FF (ps)
     - +8.7
     - +9.0
     - +11.5
   * - M7 supply pin shapes
     - 57
     - 
     - 225 a net

The ECO stage was also rewritten in the layout tool's OpenROAD commands alone (incremental global route, repair of
design, setup and hold, detailed placement and route, extraction). One round takes hold from -11.2 to +12.0 ps.
Sign-off of the result fails only its record of figures, which the next run writes.
