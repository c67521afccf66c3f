ECO stages
==========

This folder holds the changes that are made on a released layout rather than by a new build.

Release 1.4
-----------

Release 1.4 is the 1.3 layout with the ``STRAY`` status flag and register map revision 2, made in metal alone on the
spare cells of 1.3. The 1.3 sources stay as they are. ``rtl.patch``, ``bench.patch`` and ``pair_bench.patch`` are
applied to a copy under ``build/eco/source`` (``source.mk``), and ``eco.mk`` resynthesizes the patched RTL by unit, runs
the ECO stage on the 1.3 final database, finishes the layout with the flow's final stage and signs it off as
``cpr_engine_eco``.

The stage is ``stray_eco.tcl``:

* It finds the decodes that the change reads in the start netlist (``taps.py`` with ``stray_taps.txt``): random
  register states pick candidate nets, and each is proved over every state of its cone's support before it is used.
* It places each gate of the change on the nearest free spare of its kind in its unit's region, and each register on a
  spare register of the ungated core clock, lifts only the tie connections it needs and rewires the three read-data
  registers. ``eco_spares.tsv`` lists the cells chosen and ``eco_registers.tsv`` the RTL register of each spare
  register.
* It routes the touched nets in a copy of the layout in which every other net is held as special wiring
  (``route_held.tcl``), splices their wiring back (``splice_nets.py``) and checks the result (``finish.tcl``). Nets that
  gained a pin and whose wires climb above M4 go first, with the router's top layer at theirs, so their old wires stay;
  the rest are routed on M2 to M4.

``report.tcl`` gives the new paths and wires at each corner (``make eco-report``), and ``mask_diff.py`` the masks of the
GDS that differ from 1.3 (``make eco-masks``). The bench's bad inputs and the locked 1.3 bench's expected misses are in
``cases.mk``, the tap proof's bad input in ``taps.mk``.

Release 1.2
-----------

``line_eco.tcl`` and ``picture.py`` are the LINE register change of release 1.2 (commit 744d455, run r16), which
placed new cells on the 1.1 layout. They are kept as the record of that release and are not built any more: release
1.3 holds LINE in its RTL.
