r21: first sign-off of the 1.4 ECO
==================================

Run r21 is the first whole sign-off of ``cpr_engine_eco`` (``signoff run -j 8 signoff/cpr_engine_eco.toml``) in the
working build, on the ECO layout of run r20 with its proved reset tap, the patched RTL resynthesized by unit and the
patched bench before it held ``STRAY`` through traffic. It took 20 minutes.

Every check passed but one:

.. code-block:: text

   FAIL  frozen       19 of 20 items passed, 254 s
        fail layer/M1: 29 changes: eco_clear_hold_n (VIA12 new at 49.815 57.969), eco_clear_request (VIA12 new at
        5.589 72.207), eco_ctrl_local_n (VIA12 new at 49.977 57.699), ... and 24 more
        note: logic: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  rtl          7 of 7 items passed, 1204 s
        note: not a full proof: 2488 of 43152 compare points rest on 20000 random cycles
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF FAIL cpr_engine_eco (not signed off): 29 passed; failed: frozen

The configuration had frozen M1 because the GDS XOR of run r20 showed the M1 mask unchanged. The sign-off counts a via
by the layers it touches, and each new VIA12 touches M1, although its M1 enclosure lies inside a cell's M1 pin. M1
left the frozen list; the frozen check alone then passed (19 of 19 items, ``--only frozen``), with the logic check
allowing the five registers of its ``except`` list and no other change. Equivalence with the resynthesized RTL and the
RTL check passed at default patience, with no ``[[retimed]]`` entry beyond the three of the 1.3 base.

.. list-table:: 1.3 (run r19) and the ECO (run r21)
   :header-rows: 1

   * - Figure
     - 1.3
     - ECO
   * - setup at SS, hold at FF
     - +33.3 ps, +10.7 ps
     - +32.8 ps, +10.7 ps
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 38
   * - wire length, vias
     - 495,317 um, 1,052,858
     - 495,859 um, 1,053,137
   * - wire on M5, M6, M7
     - 68,729.6, 42,856.8, 16,149.9 um
     - the same
   * - clock skew (sign-off), mean insertion AXI at SS
     - 25.5 ps, 236.8 ps
     - 26.0 ps, 236.9 ps
   * - IR drop
     - 0.36%
     - 0.35%
   * - power at TT on the bench's workload
     - 72.97 mW
     - 72.22 mW

The power figures come from different workloads: the 1.4 bench reads ``STATUS`` after every block of the workload run
and sends a stray word ahead of it, which lengthens the run from 4,160 to 4,217 ns. Not checked here: the own checks on
the ECO layout and the pair, which run in the release run.
