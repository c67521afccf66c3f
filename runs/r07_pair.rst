r07: the two-copy top on the signed-off engine
==============================================

The pair was built on the engine of r06 (its LEF, its three timing views and its GDS) in about 40 s on three threads:
copy 1 directly on copy 0, 713 port buffers in a ring, one clock root with a leaf for each copy, and the chip grid on M8
and M9 fed at bumps.

.. code-block:: text

   floorplan: die 225.666 x 286.740 um, copies at (8.640, 4.320) and (8.640, 143.370)
   abutment: 151 of 151 nets between the copies meet pin to pin
   route: global route overflow 0, 0 router violations after detailed route
   links: setup between the copies at SS, worst slack 345.78 ps
   links: hold between the copies at FF, worst slack 99.6 ps
   flat: whole pair at SS, setup WNS 13.5 ps, hold WNS 28.9 ps
   flat: whole pair at FF, setup WNS 250.0 ps, hold WNS 12.0 ps

The first sign-off of the pair passed every check but two: ``size``, because the configuration gave no planned size,
and ``slack``, on the pair's own ports only.

.. code-block:: text

   fail output_setup/func/SS: -0.18948 ns, u_copy0/llr_start to c0_llr_start; 293 of 411 endpoints miss
   fail hold/func/SS: -0.21912 ns, s_axi_arvalid to u_copy0/s_axi_arvalid; 296 of 454 endpoints miss
   fail hold/func/FF: -0.13442 ns, s_axi_wdata[8] to u_copy0/s_axi_wdata[8]; 303 of 454 endpoints miss

Diagnosis
---------

The port budgets count from the mean clock arrival at the port registers. At the pair those registers sit inside the
engines, which are hardened blocks, and the sign-off's mean-arrival procedure leaves hardened blocks out, so the pair's
budgets count from the ideal clock at its pins. The engine views carry the engines' own insertion of about 250 ps in
every arc, so outputs look about 250 ps late and inputs about 250 ps early. Flat timing of the whole pair, with the
same SDC and the engines' netlists and parasitics, finds the registers and passes every budget at every corner.

The pair has no registers of its own by design (only port buffers), so nothing in the pair can move the reference. The
slack items stand in ``signoff/pending`` as a 'tool:' row with these figures, and ``make flat-timing`` stands in for them: it fails on any negative slack of the whole pair, ports included.
Timing repair was taken out of the pair flow, because it only added 975 hold buffers on the inputs against a miss that
flat timing does not show.

Other results
-------------

* The planned size is set to the two engine instances, since the pair has no logic of its own.
* The static drop of the chip grid at the bumps is within the pair's 1.5%, with each engine counted at its own 83.25 mW.
* DRC and LVS of the merged GDS pass, and the level check finds the engine's passing run on the same GDS and RTL.
* Three mutants survived in copy 1 (in ``cpr_lzd``, ``cpr_sched`` and ``cpr_error``), because copy 1 never played the
  limits, weights and core-reset cases. The bars are met, and the survivors get better tests.
