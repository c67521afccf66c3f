r38: the pair of the compact engine at 1125 MHz
===============================================

Run r38 builds ``cpr_pair_compact_1125``, two engines of release 1.8 abutted north on south, on the engine's views and
GDS of run r36's chosen layout, and signs it off. It ran on a working checkout at commit 54f2334 with the engine built
again from committed files (``make compact-gds compact-views compact-pair-gds compact-pair-power``, its final DEF
f32f4f60... and GDS 6885d177... by SHA-256), on seven threads for the sign-offs and three for the flat timing.

Engine and pair layout
----------------------

The engine's flow read +20.1 ps of setup at SS and +12.1 ps of hold at FF at its final stage, as in run r36, and its
sign-off (``make signoff-compact``) passed: SIGNOFF PASS, 29 checks, setup +26.9 ps at SS, hold +11.9 ps at FF,
71.443 mW on the bench, 4.5045 GBd and 110 cycles. The pair needs that run for its level check.

The pair's flow times its ports from the ideal clock, as the sign-off does (see below), and reads -215.7 ps of setup
and -145.2 ps of hold there; its links between the copies, which both ends time behind the engines' own trees, read:

.. code-block:: text

   links: setup between the copies at SS, worst slack 247.14 ps
   links: hold between the copies at SS, worst slack 244.09 ps
   links: setup between the copies at FF, worst slack 568.4 ps
   links: hold between the copies at FF, worst slack 115.38 ps
   final: 0 router violations
   ir: VDD worst drop 5.96 mV, 0.85% of 0.70 V, at 60 mW a copy
   ir: VSS worst drop 3.40 mV, 0.49% of 0.70 V, at 60 mW a copy

``signoff/cpr_pair_compact_1125_power.toml`` was written again from the bump plan and equals the committed file.

Flat timing
-----------

Both engines' final netlists and parasitics under their instance names, with the pair's ports against its budgets
counted from the engines' port registers (``make compact-flat-timing``, inputs one by one; ``make compact-flat-joint``,
the layout tool's own session with inputs of one signal switching together):

.. code-block:: text

   CHECK flat-timing PASS worst slack between the copies: SS setup 247.7 ps, SS hold 244.1 ps, FF setup 568.6 ps, FF hold 119.8 ps; whole pair with its ports: SS setup 20.1 ps, SS hold 30.0 ps, FF setup 223.0 ps, FF hold 12.1 ps
   CHECK flat-timing PASS worst slack between the copies: SS setup 247.7 ps, SS hold 244.1 ps, FF setup 568.6 ps, FF hold 115.4 ps; whole pair with its ports: SS setup 19.8 ps, SS hold 30.0 ps, FF setup 223.0 ps, FF hold 12.1 ps

The worst setup path one by one ends in ``u_copy0``'s second-pass rotator, and with joint inputs in its second-pass
demapper; hold at FF ends on a scan input of ``u_copy0``'s error unit. Every path of the pair's ports keeps more
than these.

Sign-off
--------

The slack check alone (``signoff run -j 4 signoff/cpr_pair_compact_1125.toml --only slack``) was run once more on this
machine, with signoff 1.6d, to try the 'tool:' rows again. It failed the same eight items with the same figures:

.. code-block:: text

   fail output_setup/func/SS: -0.21576 ns (at least 0), u_copy0/scan_out[1] to c0_scan_out[1]; 293 of 411 endpoints miss
   fail hold/func/SS: -0.14563 ns (at least 0), m_axi_awready to u_copy1/m_axi_awready; 303 of 454 endpoints miss
   fail output_setup/func/TT: -0.033229 ns (at least 0), u_copy0/scan_out[1] to c0_scan_out[1]; 6 of 411 endpoints miss
   fail hold/func/TT: -0.11319 ns, fail hold/func/FF: -0.099377 ns, and the same three in shift mode

The cause is the one stated for the other pairs: every register of the pair is inside one of its two hardened engines,
the sign-off's mean-arrival procedure counts no macro register as a sink of the tree, and so the pair's port budgets
count from the ideal clock at its pins, while every arc of the engine views carries the engines' insertion of about
210 ps. Output setup therefore reads about the insertion short, and input hold about the insertion long less the hold
margin; the 1.7 pair reads -163.8 ps and -145.2 ps in the same items. Flat timing of the whole pair, which counts
the budgets from the engines' port registers, passes (above). The eight items are the 'tool:' rows
``cpr_pair_compact_1125:slack:*`` of ``signoff/pending``, each with its own figure.

The record run (``make record RECORD_CONFIG=signoff/cpr_pair_compact_1125.toml``, in a clean clone of 54f2334 sharing
the build folder):

.. code-block:: text

   figures: bench_throughput_gbd=9.009 bench_latency_cycles=110 ... die_area_um2=57332 ... power_mw=143.31 period_ns=0.88889 setup_slack_ns=-0.21576 hold_slack_ns=-0.14563 timed_endpoints=1730
   SIGNOFF OPEN cpr_pair_compact_1125 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
   record: 14 rows of cpr_pair_compact_1125 at release 1.8, commit 54f2334; 113 rows kept as they were

Every check but the slack passed, the level check against the engine's run among them; the slack check passed 28 of its
36 items. The pair reads 9.009 GBd on its bench, twice the engine's 4.5045, and 143.31 mW.

Not done
--------

The pair was not built on any other engine layout than run r36's chosen one. The pair's IR split is taken in the
release run.
