r32: scan links between leaves at every corner
==============================================

Release 1.6 orders each scan chain by clock leaf after the tree is built, and reported 44 links between leaves that
launch before they capture at SS (the worst by 19.3 ps), none at FF. Run r32 finds why the corners rank leaves apart,
what hold sees on those links, and tries a new order from the 1.6 placement on four threads, in folders of its own.
The 1.6 run at four threads gave the released ``4_cts`` and ``7_final`` DEFs byte for byte, so the trials compare with
it directly.

Why the corners differ
----------------------

The worst link, in chain 2 from ``clkbuf_leaf_4`` under the second-pass gate to ``clkbuf_leaf_51``, launches 19.3 ps
before it captures at SS and 0.2 ps after at FF. From FF to SS the wires scale by 1.0, the LVT tree buffers by 1.9 to
2.2 and the SLVT clock gate by 1.69. The gated leaf's path has 13 ps more wire and 14 ps less cell delay than the other,
so the two land within 0.8 ps at FF and 18.9 ps apart at SS. Of the 44 links, 21 (and 8 of the 9 worst) run from a leaf
behind an SLVT gate to an ungated leaf on LVT buffers. Over the 261 leaves, how far a leaf's SS arrival strays from a
fit on its FF arrival correlates at -0.62 with its share of wire delay.

The order ranked leaves by their FF arrival on placement estimates, with SS only to break ties. After routing every
leaf arrives 17.8 ps earlier at SS and 10.7 ps at FF on average, with 2.5 and 1.6 ps of spread, while the order relied
on gaps under 1 ps. On extracted wires the 1.6 layout has 136 links launching before they capture at SS and 121 at FF:
the 44 held before routing only.

What hold sees
--------------

Hold compares the launch's early arrival with the capture's late one, and gives back only the pessimism of the clock
path that the two share. Links between leaves whose paths part at the root lose 14.3 ps of that at FF, and 37% of them
took hold buffers (48 of 75); links that share four tree stages lose 4.2 ps, and 4% were buffered. The difference of
late arrivals, which the order used, shows no relation to buffering (15 to 20% in every bin). SS never binds: every scan
link keeps at least 28.6 ps of hold at SS after routing. Within one leaf the buffers come mostly from SDFHx4 launches
(28 of 50 links from x4 to x1 were buffered), not from the order.

An order by late arrival at both corners cut the early links at SS on the tree stage from 44 to 20 (the worst still
19.3 ps, forced by ``clkbuf_leaf_51`` in chain 2). After routing it changed nothing: 136 and 126 early links, 63
buffers between leaves, 1,242 in all. It was dropped.

Order by hold gap
-----------------

With ``scan_order_hold_gap`` set (commit 728c4b0), each chain is ordered by the hold gap of every link (early launch
less late capture plus the shared pessimism) at every corner. Leaves are picked greedily, then single leaves move
wherever that gains more than 0.5 ps; SS counts a quarter of FF, and each picosecond below -18 ps at FF counts ten
times. Exit flops, chain membership, domains, balance and ``scan_out`` stay. The stage writes ``4_cts.clocks`` with each
leaf's clock path and each flop's arrivals at both corners, and the scan-order check (commit dccb651) holds every link
between leaves to a gap of at least -18 ps at FF (28 ps of typical link hold at zero gap, less the 10 ps repair margin)
and each chain to at most twice the crossings between the root's branches that its leaves force. A capture made 100 ps
late and a chain alternating between two branches both fail it (``scan-order-gap-bad``, ``scan-order-branch-bad``);
the 1.6 order fails the crossing rule (chain 0 crosses 12 times where 2 are needed).

.. list-table:: From the 1.6 placement
   :header-rows: 1

   * -
     - 1.6 order
     - hold-gap order
   * - links between leaves early at SS and FF, tree stage (worst)
     - 44 (-19.3 ps), 0
     - 88 (-20.9 ps), 66 (-6.1 ps)
   * - hold gap at FF, tree stage: mean, worst, below -10 ps
     - -8.4, -17.1 ps, 138
     - -5.0, -18.0 ps, 34
   * - crossings between the root's branches (28 needed)
     - 130
     - 35
   * - scan wire
     - 28,829 um
     - 29,824 um
   * - links between leaves early at SS and FF, extracted wires
     - 136 (-14.1 ps), 121 (-4.5 ps)
     - 114 (-17.4 ps), 92 (-7.0 ps)
   * - flow's setup at SS and hold at FF, final
     - +17.5, +12.5 ps
     - +18.0, +12.2 ps
   * - worst scan link hold at SS
     - +28.6 ps
     - +30.1 ps
   * - hold buffers: scan link in one leaf, between two leaves
     - 115, 75
     - 130, 9
   * - hold buffers: port input, port output, register to register, SRAM pin
     - 506, 77, 294, 170
     - 532, 21, 271, 167
   * - hold buffers in all
     - 1,237 (100.9 um2)
     - 1,130 (90.8 um2)

The order does not make every link launch before it captures at every corner, and cannot: the corners' own ranking
differs, and hold is set by the early-against-late gap with derates, not by the ranking. What it holds is the gap that
hold sees, at both corners, and the links between two leaves drop from 75 buffered to 9. The other classes move by 10
to 25 between runs; the port outputs (every one on ``llr_data``) fell from 77 to 21 in both hold-gap runs, which was not
traced. The flow's hold moved from +12.5 to +12.2 ps; in both runs its worst path is a scan link inside one leaf that
routed repair padded to just above the margin.

With the setting unset, the 1.6 tree stage rerun once at eight threads gave the same ``4_cts`` database, DEF and chains.
Releases 1.3 to 1.5 do not order by leaf and never read the script.

Not checked
-----------

The new order was run on four threads only in this run; the sign-off's reading is in the closure run. The -18 ps limit
comes from this one layout's links.
