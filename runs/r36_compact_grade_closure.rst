r36: the compact engine at 1125 MHz, gap and closure
===================================================

Run r36 lays out the netlist of release 1.7 at the 144 GBd grade (``constraints/cpr_engine_1125_func.sdc``,
``core_clk`` 888.889 ps) on the 1.7 floorplan and settings, finds the gap by path class, and closes it. It ran on the
working checkout from commit a4d425b on, eight threads a layout run, and each layout was judged by the flow's timing and
the own checks of release 1.7. The synthesized netlist is 1.7's byte for byte (90,497 cells, 10,301 registers, 63.4% RVT,
26.4% LVT, 10.1% SLVT), so the starting utilization stays 56.25% and every layout starts from the same floorplan.

Gap
---

The first placement, behind the placement's trial tree, under the grade's constraints (``make compact-gap``):

.. code-block:: text

   timing: setup at SS with ideal clocks, WNS 7.5 ps, TNS 0.0 ps
   clock: trial tree insertion of core_clk from 201.5 to 255.2 ps
   timing: setup at SS behind the trial tree, WNS -15.5 ps, TNS -674.4 ps
   gap: setup at SS on 3_place: 157 endpoints under 0 ps in 16 classes, WNS -15.5 ps, TNS -674.4 ps
   gap: hold at FF on 3_place: 211 endpoints under 0 ps in 23 classes, WNS -73.8 ps, TNS -4449.2 ps

.. list-table:: Setup at SS by class, first placement
   :header-rows: 1

   * - Start unit
     - End unit
     - Endpoints
     - Worst (ps)
   * - second-pass rotator
     - itself
     - 16
     - -15.5
   * - second-pass demapper
     - itself
     - 22
     - -14.5
   * - first-pass demapper
     - itself
     - 36
     - -11.8
   * - error unit
     - accumulator
     - 9
     - -11.1
   * - second-pass rotator
     - second-pass demapper
     - 7
     - -10.8
   * - fitter
     - itself
     - 27
     - -8.4
   * - accumulator
     - itself
     - 5
     - -8.3
   * - nine more classes
     - 
     - 35
     - -7.3 to -2.6

Every class lies inside a unit or between neighbours. No port path fails: the tightest, from ``sym_*``, keeps
+131.2 ps, and ``llr_*`` +167.7 ps. Hold at FF before the tree is not a gap: it is repaired once the tree is built, and
the classes are the AXI unit's configuration into the schedule (65 endpoints) and the input ports.

Closure
-------

The gap is the one that release 1.5 closed on the 1.3 layout, about 18 ps, and the cheapest lever closes it: cell
choice by the layout's repair at the grade's period, with the 1.7 tree, scan order, joint-input repair and routed repair
as they are. The first full layout (attempt 1) met timing but failed two own checks of release 1.7. Each was traced to
its cause and fixed by a setting of the grade (``compact/grade_1125.tcl``), and each fix was judged on a whole layout,
since a change of the tree stage moves everything after it.

.. list-table:: Layouts of the grade, flow's timing at the final stage
   :header-rows: 1

   * - Attempt
     - Setting
     - Setup SS, hold FF (ps)
     - Scan links under -18 ps at FF
     - Framer spare reach
   * - 1
     - the 1.7 settings
     - +20.1, +12.1
     - 5, worst -33.3
     - 88.4%
   * - 2
     - runs of up to 20 leaves in the scan order
     - +23.7, +12.1
     - 1, worst -18.3
     - 88.5%
   * - 3
     - and spare sets placed for a 92% share
     - +20.0, +12.1
     - 1, worst -18.0
     - 88.6%
   * - 4
     - and the flow's scan target at -16 ps, sets for 95%
     - global route overflow of 1
     - worst -16.2 at the tree
     - not reached
   * - 5
     - runs of 20, sets for 95%
     - +21.8, +12.0
     - 0, worst -17.5
     - 91.8%, a spare register in LVT
   * - 6 (chosen)
     - and the spare registers held after the tree
     - +20.1, +12.1
     - 0, worst -17.5
     - 92.8%, every spare RVT

The sign-off's slack of attempt 1 (``--only slack,electrical,clocks``) read +24.2 ps at SS and +12.0 ps at FF, and its
whole sign-off passed every check but the record, at 71.51 mW on the bench. Its clock check read 73.9 ps of skew
(181.6 to 255.6 ps), since the SRAM gates of banks 2 and 3 took nets 43.5 ps ahead of the median register. Attempt 6
reads 30.8 ps (201.7 to 232.5 ps).

* Scan order. At 888.889 ps the chains hold runs of up to ten late leaves, most of them under the pilot unit's gate,
  that can only follow each other or open the chain, and the moves of 1.7 (runs of up to ten leaves) left five links
  below the limit. Runs of up to 20 leaves left one, at -18.3 ps, from an ungated leaf into the pilot's leaf 8, which
  the order cannot lift, since chain 5 also opens with its late ungated leaves. With the sets of attempt 5 the
  placement gave the chains other leaves, and no link is below the limit.
* Spare reach. The framer runs from the symbol registers along the west edge (3 um from it, 39 to 80 um high) to the
  cluster at 64 um, and its set may not stand in the cluster. Placed for the 90% share, the set stood at 22.4, 46.5 um
  and left the north end of the symbol registers 46 to 48 um away (45.8 um for 90% of the framer's cells by OR2). Placed
  for 95%, it reaches both ends: the framer keeps 91.8%, and 92.8% in the chosen layout, the least of the 34 units.
* Spare registers. Setup repair behind the tree swapped ``spare_fit_1_register``, which hangs from a late leaf, to
  LVT for its scan link. The spare registers join the tree without dont_touch, which the tree builder refuses, so the
  grade now holds them from the tree stage on (``spare_registers_kept``).
* Attempt 4 asked the scan order for -16 ps and overflowed global route by one track after repair, as the first scan
  order of release 1.7 did (run r34). It was dropped.

The repair behind the tree is not stable at this period. It reads from -75.8 to +26.2 ps over these attempts, since
the repair does not reach for a miss over 4% of the period (35.6 ps) at higher prices or in the tree. The repair at
global route closes every attempt (+9.6 to +20.5 ps) before detailed routing, with no overflow but attempt 4's, and
the routed repair keeps the 20 ps of ``eco_setup_margin``.

The chosen layout was built again in the release folders by ``make compact-gds`` and its DEF equals the trial's byte
for byte.

Not done
--------

Synthesis at the grade's period, the lever that release 1.5 took, was not tried: the range of starting utilization
leaves about 60 um\ :sup:`2`, and the layout's repair closed the gap with hold at FF at +12.1 ps. The reason that the
pilot leaves arrive late at FF in this tree was not traced.
