r31: hold buffers at the SRAM inputs
====================================

The compact engine of release 1.6 put 170 hold buffers on paths into the SRAM inputs, where release 1.4 had 9. Run r31
finds the cause on the 1.6 and 1.4 layouts (``build/pnr/cpr_engine_compact``, ``build/pnr/cpr_engine``,
``build/eco/pnr``) and tries a fix in the tree stage from the 1.6 placement, in a folder of its own, on four threads.
Hold buffers are classed by ``scripts/hold_buffers_by_cause.py``.

Cause
-----

None of the buffers is on a scan path or comes from the SRAM's own requirement, which is 50 ps of hold at every corner
in both releases (the SRAM has one typical view). They sit on functional paths: ``u_frame.write_data`` into ``wd_in``
(155), ``u_sched.bank_address`` into ``addr_in`` (14) and a bank write into ``we_in`` (1). They build up over the stages,
53 after the tree, 130 after routing and 170 after the eco stage, because the paths start the tree stage with little
hold in hand.

The tree stage hangs each SRAM's gate on the register tree at the net that brings the SRAM clock pin nearest the mean
register arrival at SS. In 1.4 that net was the write registers' own branch. In 1.6 the raised cluster put banks 0 to 2
on a net that leaves the write registers' branch at the root buffer, so the path from the write registers to the SRAM
pins lost most of its reconvergence credit. The write registers also moved next to the west column's pins, which
shortened the data path.

.. list-table:: Worst write-data hold into bank 0a at FF, before repair, on placement estimates
   :header-rows: 1

   * -
     - 1.4
     - 1.6
   * - net of the SRAM gate
     - ``clknet_leaf_2``, the write registers' branch
     - ``clknet_3_3_0``, apart from their branch at the root
   * - reconvergence credit
     - 12.1 ps
     - 5.3 ps
   * - SRAM clock (late) less launch clock (early)
     - +3.9 ps
     - +9.2 ps
   * - data path, register to ``wd_in``
     - 77.2 ps (wire 19.9 ps)
     - 66.8 ps (wire 7.6 ps)
   * - write registers, x
     - 2.9 to 8.6 um
     - 3.2 to 23.8 um, beside the west column at 28.08 um
   * - hold slack
     - +27.0 ps
     - +5.0 ps

About 12 of the 22 ps lost are the clock, and 10 ps the shorter data path. Per SRAM the buffers were 58, 55, 44, 51,
48, 38, 41 and 39 in 1.6 against 4, 4, 3, 2, 0, 0, 2 and 2 in 1.4.

Fix
---

With ``sram_gate_hold_window`` set (commit 39a1940), each SRAM gate's candidate nets also include the branches of the
leaves that clock its launching registers, which are found by walking back from the SRAM's inputs through buffers and
inverters. Each candidate is timed, and the one that leaves the most hold at FF on the SRAM's inputs wins among those
that put the SRAM clock pin within the window of the mean register arrival at SS. Unset, the stage makes the same calls
as before. No uncertainty, margin or derate changes.

.. list-table:: From the 1.6 placement, four threads
   :header-rows: 1

   * -
     - 1.6
     - window 40 ps
     - 1.7 scan order
     - 1.7 scan order, window 40 ps
   * - SRAM hold buffers: tree, global route, final
     - 53, 130, 170
     - 11, 29, 57
     - 51, 132, 167
     - 16, 33, 53
   * - their area, final
     - 13.1 um2
     - 4.2 um2
     - 12.7 um2
     - 3.9 um2
   * - all hold buffers, final
     - 1,237 (100.9 um2)
     - 1,036 (85.4 um2)
     - 1,130 (90.8 um2)
     - 994 (81.2 um2)
   * - setup into the SRAMs at SS, final
     - +514.4 ps
     - +525.3 ps
     -
     -
   * - setup out of the SRAMs at SS, final
     - +429.5 ps
     - +460.3 ps
     -
     -
   * - flow's setup and hold, final
     - +17.5, +12.5 ps
     - +22.1, +12.5 ps
     - +18.0, +12.2 ps
     - +15.9, +12.4 ps
   * - skew by the definition, registers and SRAM pins
     - 34.6 ps
     - 52.5 ps
     - 35.1 ps
     - 52.9 ps

A window of 20 ps left 158 SRAM buffers, and 30 ps left 87 with 59.7 ps of skew. More levels of candidates changed
nothing. The window costs skew, since the SRAM clock pins now lead the earliest register (193.5 to 208.2 ps against
211.3 ps); the skew limit counts the SRAM pins, and 52.9 ps keeps 27 ps of the 80 ps. The setup of the worst class (the
first-pass rotators' stage 2) moved by repair and routing, not by its clocks, which differ by less than 1 ps between
the runs.

The 1.6 tree stage rerun with the setting unset at eight threads gave the same ``4_cts`` database, DEF and chains, and
the 1.3 and 1.5 tree stages the same DEFs.

Left
----

The buffers that remain are mostly on ``wd_in`` of the west column (bank 0a 31, 2a 19, 3a 18, 1a 13), where the write
registers sit within a few microns of the pins. Keeping the write registers off the edge of the west strip is a change of
placement that was not tried. The stage's guard that stops on an SRAM with no hold path into its inputs was never seen
to fire.
