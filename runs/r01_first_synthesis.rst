r01: first synthesis of the full engine
========================================

The first synthesis of the complete RTL (all units at full size, four lanes) gave 101,522 cells, 13,083 registers and
14,284 um2 of cell area. The planned size of about 52,000 cells was off by a factor of two. The layout estimate of
synthesis missed 941 ps by 318 ps, and report_checks showed a worst slack of -424 ps.

.. code-block:: text

   Endpoint g_pass1[0].u_pass1_demap/weight[1]$_DFF_P_/D, slack -424.3277
   Startpoint g_pass1[0].u_pass1_demap/rel_shift_3[0]$_DFF_P_/CLK, rising edge of core_clk

Cells by unit at r01, against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - first-pass demappers (4)
     - 20,459
     - 4,800
   * - second-pass demappers (4)
     - 20,149
     - 4,800
   * - ``cpr_fit``
     - 18,697
     - 5,000
   * - first-pass rotators (4)
     - 9,796
     - 8,000
   * - second-pass rotators (4)
     - 9,796
     - 8,000
   * - ``cpr_error`` (4)
     - 5,991
     - 6,000
   * - ``cpr_accum``
     - 4,039
     - 3,000
   * - ``cpr_pilot``
     - 3,545
     - 3,000
   * - ``cpr_line`` (2)
     - 3,470
     - 1,500
   * - ``cpr_sched``
     - 1,463
     - 1,500
   * - top level
     - 1,330
     -
   * - ``cpr_axi``
     - 1,030
     - 3,500
   * - ``cpr_bank_read``
     - 534
     - 1,000
   * - ``cpr_llr_out``
     - 497
     - 700
   * - ``cpr_frame``
     - 494
     - 800
   * - ``cpr_ts``
     - 186
     - 400

Cause
-----

* Each pass instantiated the whole demapper, and the kept registers held the logic that the other pass needs: about
  20,000 cells for each pass's four demappers.
* The first-pass weight was formed in one stage from the three margins: a minimum, a variable shift by ``rel_shift``
  and a clamp at 15.
* The fitter formed the reciprocal and the scaled numerators in one stage.

Fix
---

* ``cpr_demap`` takes a parameter for the pass, so the first pass builds only the decision and weight and the second
  only the LLRs.
* The weight compares the margin against per-block thresholds instead of shifting it.
* The fitter shares one multiplier over its cycles, runs the divide at radix 4, and keeps the products in carry-save
  form (latency 14, so the refined line is ready in cycle 96 with no spare cycle).

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells
     - 101,522
     - 97,285
   * - Registers
     - 13,083
     - 13,532
   * - Layout estimate against 941 ps
     - 318 ps short
     - 90 ps short
   * - Worst slack, report_checks (ps)
     - -424
     - -163

The planned size is corrected in the specification to about 100,000 cells, as the plan's rule for an off estimate
says, with no cut in function. Four lanes stay, because the latency limit rules out fewer.
