r08: port hold against the chip's clock skew
============================================

The engine of r06 met hold at FF by +11.5 ps, and its input ports by little more. At the chip, the skew between this
engine's clock pins and those of the block that launches into it comes straight off the hold slack of the port paths,
because the engine's own tree balances only its own registers. We read the worst hold path of each class on the r06
layout with ``make hold-paths`` (its final netlist and parasitics, SS and FF, one corner a session).

.. code-block:: text

   hold: inputs at FF, worst 16.5 ps (at least 20), s_axi_wdata[8] to u_axi.request_wdata[8]$_DFFE_PP_/D
   hold: core_to_axi at FF, worst 27.7 ps (at least 0), u_ts.snap_blocks[20]$_DFFE_PP_/QN to u_axi.rdata_hold[20]$_DFFE_PP_/D
   hold: scan_stitching at FF, worst 12.0 ps (at least 0), g_pass1[1].u_pass1_demap.distance_1[0][0]$_DFF_P_/QN to ...cost_step_2[2][8]$_DFF_P_/SI
   CHECK hold-paths FAIL at FF, under the bound: inputs

Where the hold paths are
------------------------

* The worst hold paths of the engine, and of flat timing of the pair, are scan stitching inside the demappers and
  rotators (QN of one flop to SI of the next). Their launch and capture flops share a leaf of the engine's own tree, so
  the chip's skew cannot reach them, and we left them as they are.
* The input ports were the next worst: 108 endpoints under 30 ps at FF, from the AXI slave inputs, ``ts_in_*``,
  ``sym_data`` and ``scan_in``. Their launching register is in another block, so they take the chip's skew in full.
* Paths between ``core_clk`` and ``axi_clk`` already carry the 20 ps limit between the two clock pins in their hold
  uncertainty (28 ps), and their slack of +23.5 to +27.7 ps comes on top of it.
* SRAM inputs (+19.1 ps) and the outputs (+37.1 ps) are clocked by the engine's tree on both ends or keep more than the
  skew allowance.

Fix
---

Hold repair behind the tree, at global route and in the routed ECO now runs with every minimum port delay lowered by
20 ps, the same figure as the limit between the two clock pins, and the resolved delays are put back after it. The ECO
repairs whenever hold is under the full 10 ps margin, where it used to wait for half of it.

The first build padded the input paths at their register pins. In the frame, the ``sym_data`` registers take
``sym_valid`` as their enable through the same AO32 gate, so the four buffers at each D pin also slowed the enable by
about 165 ps at SS. The engine still met setup, but flat timing of the pair, where a port buffer of the pair comes in
front, missed by 9.4 ps at ``u_copy1/u_frame.port_data[22]``. Input ports that miss the allowance and keep 150 ps of
setup are now padded first on the net after their input buffer, ahead of any logic (544 buffers of ``BUFx2``), and the
usual repair takes the rest.

Results
-------

``make hold-paths`` at FF, worst hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - r06
     - r08
   * - input ports (at least 20)
     - 16.5
     - 36.5
   * - output ports (at least 20)
     - 37.1
     - 41.7
   * - ``core_clk`` to ``axi_clk``
     - 27.7
     - 25.2
   * - ``axi_clk`` to ``core_clk``
     - 23.5
     - 23.9
   * - SRAM inputs
     - 19.1
     - 18.2
   * - scan stitching, inside ``core_clk``
     - 12.0
     - 11.9
   * - inside ``axi_clk``
     - 15.8
     - 16.1

The layout of r08 comes from commit 4f8bebf (RTL of aff38f9). The engine signs off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 761 s
   PASS  goals        8 of 8 items passed, 0 s
   setup_slack_func_SS_ns 0.036268   hold_slack_func_FF_ns 0.011024   power_mw 83.31   ir_drop_pct 0.352
   utilisation_pct 58.02   die_area_um2 28976.07 (208.386 x 139.050 um)
   SIGNOFF PASS cpr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pair was built again on the new views. Flat timing of the whole pair passes (``make flat-timing``):

.. code-block:: text

   flat: SS setup of the whole pair, worst 14.0 ps at u_copy1/g_pass2[3].u_pass2_demap.magnitude_3[0][0][16]$_DFF_P_/D
   flat: FF hold of the whole pair, worst 11.9 ps at u_copy0/g_pass2[1].u_pass2_demap.distance_1[0][4]$_DFF_P_/SI
   CHECK flat-timing PASS worst slack between the copies: SS setup 281.2 ps, SS hold 255.0 ps, FF setup 611.7 ps,
   FF hold 117.9 ps; whole pair with its ports: SS setup 14.0 ps, SS hold 29.1 ps, FF setup 246.7 ps, FF hold 11.9 ps

The pair's sign-off is SIGNOFF OPEN on the slack items that count port budgets from the ideal clock (see the next
section), with every other check passed but ``record``, whose hold figure moved from -0.219 to -0.170 ns.

The pair's slack items
----------------------

The pair has no register of its own: every register sits inside an engine, which the pair reads as a hardened block
through its timing view. The sign-off's mean-arrival procedure counts no macro's register as a sink of the tree, so at
the pair it finds none and gives the clock alone, as it does before a tree. The pair's port budgets then count from the
ideal clock at its pins, while every arc of the engine views carries the engines' own insertion of about 240 ps, so
outputs look that much late and inputs that much early. Eight of the 36 slack items fail for this cause, all of them
on the pair's own ports:

.. code-block:: text

   fail output_setup/func/SS: -0.19054 ns, u_copy0/llr_start to c0_llr_start; 293 of 411 endpoints miss
   fail output_setup/func/TT: -0.01805 ns, u_copy1/scan_out[7] to c1_scan_out[7]; 2 of 411 endpoints miss
   fail hold/func/SS, hold/shift/SS: -0.16958 ns, s_axi_bready to u_copy0/s_axi_bready; 296 of 454 endpoints miss
   fail hold/func/TT, hold/shift/TT: -0.13457 ns, s_axi_bready to u_copy0/s_axi_bready; 303 of 454 endpoints miss
   fail hold/func/FF, hold/shift/FF: -0.11552 ns, ts_in_time[4] to u_copy0/ts_in_time[4]; 303 of 454 endpoints miss

``signoff/pending`` lists exactly these eight items, each with its figure. With those rows, ``signoff run --only
slack -v`` gives OPEN with the other 28 items passed: setup at every corner in both modes (+280.3 ps at SS, between the
copies), output setup at FF and in shift mode, output hold (+238.9 ps at FF), pulse width and minimum period. The paths
between the copies lie inside the failing hold items too. The pair flow times them on the same views and SDC, and they
pass at every corner (hold +255.0 ps at SS, +169.7 ps at TT and +117.9 ps at FF, and +117.9 ps flat at FF). ``make
flat-timing`` stands in for the eight items.

Not checked
-----------

* The 20 ps skew allowance at the ports is our choice, equal to the limit between the two clock pins. The chip's real
  skew between neighbouring engines is the chip team's to check (see the integration notes).
* Paths between the two clocks keep no allowance beyond the 20 ps already in their uncertainty.
