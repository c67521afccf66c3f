r05: first complete sign-off of the engine
==========================================

The engine was built from the RTL of commit aff38f9 (synthesis of 17:06, 98,744 cells) through every stage to GDS in
1 min 28 s on eight threads, and the sign-off command ran every check on it (about 25 minutes).

.. code-block:: text

   setup_slack_func_SS_ns 0.033913      hold_slack_func_FF_ns 0.008726
   clock_latency_ns 0.245               clock_skew_ns 0.0225          clock_slew_ps 38.18
   utilisation_pct 57.90                router_violations 0           drc_violations 0
   power_mw 83.14 (macros 35.99)        ir_drop_pct 1.812
   lines_percent 97.7   branches_percent 96.8   mutants_percent 90.0   control_mutants_percent 100.0
   SIGNOFF FAIL

Every check passed but two:

* ``ir``: 1.81% of static drop on VDD against the engine's share of 0.5%. The worst points are the SRAM supply pins
  (12.7 mV at ``g_bank[3].u_bank_b``), then the cells next to the cluster (6 mV). The macros draw about 4.5 mW each, and
  their current reaches the M7 pins through the narrow M5 macro straps (0.12 um at 2.16 um) and M6 straps at 5.4 um.
* ``record``: ``runs/signoff.csv`` did not exist yet.

Three mutants survived, all in the first pass's weight and decision logic of ``cpr_demap``. The bars (26 of 30 and
14 of 20) are met, and the survivors get better tests.

Next
----

* Widen the macro straps and the M7 straps and halve their pitch, then judge the drop with ``--only power,ir``.
* Record the figures once the drop is met.
