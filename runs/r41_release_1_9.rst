r41: release 1.9
================

Run r41 is the release run of 1.9: a fresh clone beside the lock, started at commit ebb9ff1 (synthesis and the first
layout stages) and continued in the same clone at commit 6c06380, which changes only how ``make signoff`` orders its
steps; every stage is keyed on the content of its inputs. It ran ``make THREADS=8 signoff`` from 08:45 to 10:32 UTC
beside a CI run and ``make power-workload`` on the working build, then ``make handoff``.

.. code-block:: text

   SIGNOFF PASS cpr_engine_compact_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_pair_compact_1125 (not signed off): 28 passed; open: slack
   SIGNOFF PASS cpr_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cpr_pair_compact (not signed off): 28 passed; open: slack
   released-check: releases 1.3, 1.4 and 1.5 rebuilt bit for bit; release 1.6, 1.7 and 1.8 rebuilt bit for bit
   CHECK released-lef PASS (1.9 at 1125 MHz equals 1.8's LEF, at 1062.5 MHz 1.7's)
   failed steps: compact-joint-names-bad
   signoff: 40 passed, 1 failed

The figures of both engines equal those of run r40 (setup +29.4 and +30.3 ps at SS, hold +11.8 and +12.0 ps at FF,
72.213 and 66.926 mW), and the final DEF, GDS and netlist of both levels equal run r40's by SHA-256. The failed step
could not run: it reads this checkout's 1.6-settings engine (``build/pnr/cpr_engine_compact/7_final.v``), which no
earlier step of a fresh clone builds; in run r40's working build it failed its input as it must (-6.9 ps). It is not
mended in this release.

Flat timing of the pairs (whole pair with its ports): 1125 MHz +22.1 ps setup at SS, +12.1 ps hold at FF, shift mode
hold +27.4, +17.3, +12.1 ps at SS, TT, FF, joint inputs +21.4 ps; 1062.5 MHz +21.2, +12.2 ps, shift +29.3, +19.1,
+12.2 ps, joint inputs +21.0 ps. Joint inputs under 16 names: +18.4 ps (``u_copy3``) and +21.0 ps (``u_copy0``). IR
split at 1125 MHz: VDD 0.322 + 0.999 = 1.321%, VSS 0.322 + 0.800 = 1.121%.

Power on the locked workload (``make power-workload``, working build of run r40):

.. code-block:: text

   1.9 at 1062.5 MHz: 67.602 mW, 3.9383 GBd, 17.165 pJ (bound 18.528)
   1.9 at 1125 MHz:   72.947 mW, 4.1734 GBd, 17.479 pJ (bound 18.61)

CI (``.ci/run``, empty environment, fresh clone of commit 41439c5): ci: 52 passed, 0 failed, 55 minutes beside this
run. Commits a35dcb0 and 41439c5 came after 6c06380; both layouts rebuilt at 41439c5 equal this run's bit for bit.
``make handoff`` was started after ``make signoff``; its result was not read before the release was written.
