r03: trial placement of the full engine
=======================================

The first placement of the full netlist (synthesis of the RTL at 16:39, before the second round of path fixes) ran
floorplan, grid and placement in about 35 s on four threads.

.. code-block:: text

   floorplan: die 205.416 x 136.890 um, core 201.096 x 132.570 um
   floorplan: utilization 56.04%
   timing: setup at SS with ideal clocks, WNS 4.3 ps, TNS 0.0 ps
   clock: trial tree insertion of core_clk from 202 to 256 ps
   timing: setup at SS behind the trial tree, WNS -11.5 ps, TNS -145 ps
   band north: density 57.7%   band south: density 56.5%   channel: 54.4%

Findings
--------

* Placed timing at SS is within 12 ps of the period with scan flops, clock gates, OCV and uncertainty in, inside the 47 ps
  allowed at this stage.
* The trial tree (LVT buffers, clock wires on M5) gives 202 to 256 ps of insertion, well under the 350 ps limit, so the
  plan's fix for design review B1 holds at this size.
* Fencing the units into their bands made WNS -579 ps against -111 ps unfenced on an earlier netlist, because the
  pipelines of the two passes share the line generators and the slot registers with the fitter. The bands are therefore
  reported and not enforced. Their densities (about 57% each) show that design review O5's fault does not appear.
* A trial global route had no overflow. The tightest spot (92%) is at the east column's pin edge.

The placement stage now repairs setup once before detailed placement. On the earlier netlist that took WNS from
-111 to -73 ps.
