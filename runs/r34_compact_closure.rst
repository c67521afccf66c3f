r34: closure of release 1.7
===========================

Run r34 puts the answers of runs r31 to r33 together on the compact engine at eight threads, judges each step with the
sign-off's timing (``signoff run signoff/cpr_engine_compact.toml --only slack,electrical``), and ends with ``make
signoff`` on the working checkout at commit d7198f9. The die is fixed at the 1.6 outline; synthesis gives the 1.6
netlist byte for byte, so every layout below starts from the same netlist and floorplan. Before any setting, the 1.7
targets gave the 1.6 netlist, DEF and GDS byte for byte, and ``make COMPACT_RELEASE=1.6 compact-gds`` after each change
of the flow scripts gave the sums of run r29.

Steps
-----

.. list-table:: Compact engine, eight threads
   :header-rows: 1

   * - Layout
     - flow's setup, hold (ps)
     - sign-off setup at SS, hold at FF (ps)
     - skew by the definition (ps)
   * - 1.6 (run r29)
     - +17.5, +12.5
     - +31.7, +11.9
     - 34.6
   * - scan order by hold gap
     - +18.0, +12.2
     - not run
     - 35.1
   * - and SRAM gates within 40 ps
     - +15.9, +12.4
     - +28.2, +12.1
     - 52.9
   * - and the joint-input repair
     - +15.9, +12.4
     - +28.2, +12.1
     - 52.9
   * - and 20 ps kept by the routed repair
     - +23.4, +12.4
     - +33.3, +12.1
     - 52.9

The SRAM gates moved the worst class, the first-pass rotators' stage 2 (``sine_1`` to ``product_i_2``), by 3.5 ps at
sign-off through its repair and routing rather than its clocks. The routed repair then kept 20 ps in hand by the flow's
timing, which reads about 12 ps below the sign-off on those paths, and the sign-off read +33.3 ps. The joint-input
repair alone found 462 gates, derated them to -62.2 ps and repaired them to 0.0 ps; it did not move the sign-off's
worst path. With inputs one by one the pair's flat timing read +17.6 ps at SS and with joint inputs +15.9 ps (the
pair's own session the same), and +12.4 ps of hold at FF.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS cpr_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=66.56 period_ns=0.941 setup_slack_ns=0.033307 hold_slack_ns=0.012058 ...
   SIGNOFF OPEN cpr_pair_compact (not signed off): 28 passed; open: slack; ...
   scan order: FAIL chain 4 position 1337: u_line2.theta_sum[0][14]$_DFFE_PP_ to u_bank_read.pass2_data[44]$_DFFE_PP_ has a hold gap of -19.7 ps at FF, below -18 ps
   released-check: releases 1.3, 1.4 and 1.5 rebuilt bit for bit
   released-check: release 1.6 rebuilt bit for bit
   signoff: 21 passed, 1 failed

The 22 steps took 45 minutes. Every check passed but the scan order. The clock check read 193.3 to 246.2 ps and 52.9 ps
of skew (the eight SRAM clock pins 193.3 to 208.1 ps), the SLVT share 8.15%, the views 7.9, 6.7 and 4.5 ps from flat
timing, the LEF equal to 1.6's byte for byte, the pair's flat timing with joint inputs non-negative, and its bad input
(the 1.6 pair at -2.8 ps) failed as it must. The record check passed against the 1.6 rows of ``runs/signoff.csv``.

Two faults came out of it, and each was fixed at its cause:

* Scan order. The bank read registers hang from leaves directly under the root that arrive late at FF (155 ps against
  about 150 ps elsewhere), so a link into them from any other leaf has a gap near -20 ps, and only another of those
  leaves, or the chain's start, can precede them. The order moved single leaves and could not move the run as a whole,
  so chain 4 kept one link at -19.7 ps. The order now also moves runs of up to ten leaves, and only where that takes a
  link above the limit at no greater cost. In a trial chains 4 and 5 each moved their run to the start, the other six
  chains kept their order, and the worst link read -17.9 ps.
* Joint inputs under other names. ``make compact-joint-names``, written in this run, reads the engine under 16 instance
  names with joint inputs. The layout of this run read -0.2 ps under ``u_copy3``, since the joint-input repair only
  repaired to zero under its derate. It now repairs to the setup that the release keeps in hand (20 ps), and the trial
  read +13.3 ps at worst over the 16 names, against -13.4 ps on the 1.6 layout.

A first try at the scan order gave every link below the limit a thousand times its weight and let any run of leaves
move: it met the limit but reordered every chain, and global routing overflowed by one track at one cell edge in a
first-pass demapper, so the route stage stopped. It was dropped for the rule above.

Records
-------

With both fixes committed (d84523c), ``make record`` wrote the sign-off rows of both compact levels for release 1.7:

.. code-block:: text

   SIGNOFF PASS cpr_engine_compact: 28 passed; ... record
   figures: ... cell_area_um2=13235 ... power_mw=66.558 ... setup_slack_ns=0.034661 hold_slack_ns=0.011988 ...
   record: 15 rows of cpr_engine_compact at release 1.7, commit d84523c; 84 rows kept as they were
   SIGNOFF OPEN cpr_pair_compact (not signed off): 27 passed; open: slack; ... record
   record: 14 rows of cpr_pair_compact at release 1.7, commit 307cac7; 85 rows kept as they were

The pair is open on its seven 'tool:' slack items alone, which fail for the stated cause (output setup -163.8 ps at
SS, input hold -145.2, -115.8 and -99.5 ps at SS, TT and FF), and its flat timing with its ports passes (+25.5 ps of
setup at SS, +12.5 ps of hold at FF). The pending rows carry these figures.

Not checked
-----------

The trial layouts with both fixes were judged by their sign-off slack and own checks in a separate checkout; the full
sign-off of the release layout is run r35.
