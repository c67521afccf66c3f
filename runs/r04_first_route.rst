r04: first clock tree, route and GDS of the engine
==================================================

The placed design of r03 went through the clock tree, global and detailed routing, the ECO stage and the final stage
in a few minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Utilization
   * - clock tree, before repair
     - -16.2
     - -51.3
     -
     -
     -
   * - clock tree, after repair
     - +30.3
     - +9.9
     -
     -
     - 57.82%
   * - global route
     - +20.5
     - +0.9
     - 0
     -
     -
   * - after extraction
     - +30.3
     - -3.1
     -
     - 0
     -
   * - ECO stage
     - +30.3
     - +11.8
     -
     - 0
     - 58.21%

Clock tree
----------

* The tree uses LVT buffers (BUFx12f, BUFx8, BUFx4f) with clock wires estimated on M5 and a skew bound of 40 ps.
* The SRAM clock pins are cut from the clock before the tree is built and hang on the register tree afterwards, each
  behind a copy of its nearest leaf buffer, so the macros are not clocked ahead of the flops.
* ``axi_clk`` gets six small buffers at its root to meet ``core_clk``'s mean register arrival (237.4 ps against 240.9 ps).

Insertion at SS is 193 to 266 ps for ``core_clk`` (SRAM pins 222 to 266 ps) and 213 to 256 ps for ``axi_clk``.

The hold misses after extraction (-3.1 ps) were mended in the ECO stage on the routed database, which is a script of its
own.
