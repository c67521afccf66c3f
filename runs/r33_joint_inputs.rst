r33: joint inputs in the layout tool's flat session
===================================================

``make compact-pair-flat`` read the compact pair of release 1.6 at -2.8 ps of setup at SS inside a first-pass demapper
of copy 1, while the engine alone keeps +17.5 ps by the flow's timing and +31.7 ps at sign-off. The layout tool's timer
(``set_joint_inputs``, on by default) times inputs of a gate that it takes to carry one signal as switching together.
Run r33 traces the difference on the 1.6 layout and its pair (``build/pnr/cpr_engine_compact``, ``build/pair_compact``),
measures the released pairs, and tries a fix in the eco stage, in folders of its own on four threads.

The gates and the mechanism
---------------------------

The failing path runs from ``near_less_2[0][3]`` to ``magnitude_3[0][0][18]`` in ``u_copy1/g_pass1[3].u_pass1_demap``
through three chained AO21x1 gates. In the pair their A2 and B arcs take 9.4 and 11.2 ps more than in the engine alone,
and ``report_dcalc`` says so ("Inputs that switch together: delay 11.06"); alone they take 0.12 and 0.0007 ps more.
Their A2 and B are distinct nets that carry nearly one signal (they differ on about one of 65,536 random patterns), and
they are not simultaneous: A2 arrives by 622 ps and B at 1,008 ps. The path reads +32.9 ps one by one and -2.8 ps with
joint inputs.

The engine alone is adjusted as well. With the tool's default, 29.5 thousand instances are slower, and the flow's final
figure of +17.5 ps is that reading (+20.4 ps one by one); the database and the flat netlist give the same set. So the
engine has always been closed with joint inputs in the flow's timing. What the pair adds is a set of gates that changes
with the engine's instance name: wrapping the same netlist and SPEF in a top with one instance, and changing only its
name, gave the AO21 adjustment under ``u``, ``u_copy1``, ``x_copy1`` and ``ucopy1`` and not under ``uu``, ``copy1`` or
``u_copy1_ab``. Renaming the gate or its nets changed nothing, and the results repeat at one and four threads. The
wrapper under ``u_copy1`` reproduces the pair's -2.8 ps at the same endpoint, so the pair's top, clocks and parasitics
play no part. About 20 to 30 gates a copy differ from the engine alone, nearly all AO21, AOI21 or OAI21 in demapper
chains, and 46 of the 54 seen have inputs that carry nearly one signal. Over 16 instance names the 1.6 engine reads
from -14.5 to +17.5 ps at SS with joint inputs. Hold and the FF corner are not affected.

Gates with two inputs on one net
--------------------------------

Synthesis maps some functions to a cell with two inputs on one net (AO32x1 with A2 and A3 together, and so on). The
tool times every one of them as switching together in every session, the engine's own flow included.

.. list-table:: Logic gates with two inputs on one net (spare cells left out), final netlists
   :header-rows: 1

   * -
     - compact 1.6
     - 1.4
     - 144 GBd grade
   * - gates
     - 13,827
     - 17,538
     - 17,677
   * - AO32x1 (within 40 ps of the worst at SS)
     - 8,165 (1,020)
     - 8,045 (709)
     - 8,369 (907)
   * - OA332x1
     - 1,731 (274)
     - 4,895 (641)
     - 4,780 (921)
   * - AO332x1
     - 1,659 (256)
     - 2,360 (476)
     - 2,287 (488)
   * - all within 40 ps of the worst
     - 1,969
     - 2,254
     - 2,915
   * - distinct nets that carry one signal
     - 452
     - 313
     - 359

Remapping each to the cell of its function (AO32 with A2 and A3 together is AO22, and so on) covers 10,086 gates,
checked by truth table, but the smaller function's cells are larger (AO22x1 0.131 um2 against AO32x1 0.117 um2), so it
adds 204 um2. Done in synthesis it would raise the starting utilization from 56.25% to about 57.1%, above the 56.5%
that the release keeps, and synthesis has no option for it. A netlist trial without further repair still lost 5.8 ps to
joint inputs in the engine alone, since the gates of distinct nets stay. The other tied patterns (A1 with B1 and the
like, 3,741 gates) have no cell of their own. Those gates are timed as they switch by the engine's own closure already,
so they stay.

Fix
---

A list of gates seen slower under the pair's two names fixed the pair (+3.9 ps) but not other names (``u_copy3`` stayed
at -13.4 ps), and the union over ten names left three other names at -14.5 ps. What holds for any name is a list from
the logic alone: with ``joint_input_derate`` set (commit bcb79b9), the eco stage writes the routed netlist, finds by
random patterns (seeded) every gate whose distinct inputs carry one signal, derates those gates by the setting for one
setup repair and restores the constraints' derate before the usual routed repairs. The 1.7 settings take 1.45, the
constraints' 1.05 times 1.38, the largest slowdown seen on such an arc (11.2 ps on a 29.2 ps AO21 arc).

.. code-block:: text

   timing: setup with 452 gates of inputs of one signal derated by 1.45, WNS -66.0 ps
   timing: setup after repair of the derated gates, WNS -0.2 ps
   timing: setup after routed repair 1, WNS 17.5 ps

.. list-table:: 1.6 eco and final stages rerun with the setting, four threads
   :header-rows: 1

   * - Reading at SS
     - 1.6
     - with the repair
   * - pair, setup with joint inputs
     - -2.8 ps
     - +17.5 ps
   * - pair, setup one by one
     - +20.4 ps
     - +20.4 ps
   * - pair, hold at SS; setup and hold at FF
     - +28.6; +254.0, +12.5 ps
     - +28.0; +254.0, +12.5 ps
   * - worst of 16 instance names, joint inputs
     - -14.5 ps
     - +3.4 ps (12 of 16 at +17.5 ps)
   * - SLVT share
     - 8.03%
     - 8.14%

The repair is mostly swaps to SLVT with a few upsizes and buffers, and the cell area stays 13,896 um2. The equivalence
tool proved the trial's final netlist equal to the RTL. ``make compact-flat-joint`` (flat timing of the pair with joint
inputs) passes on the trial and fails on the 1.6 layout at -2.8 ps, as it must. With the setting unset, the eco and
final stages rerun at eight threads gave the 1.6 DEFs, SPEF and netlist byte for byte.

Released pairs
--------------

Read the same way, without changing them: the 1.4 pair reads +12.0 ps at SS with joint inputs and +26.8 ps one by one
(the engine alone +26.8 ps both ways), and +12.0 to +20.4 ps over five instance names; the 144 GBd grade's pair -7.3
and +21.6 ps (the engine alone +21.6 ps), and -7.3 to +9.3 ps over five names. Hold and FF are unchanged.

Not checked
-----------

The tool's rule for "one signal" is not documented; the picture above comes from these experiments. The search is a
heuristic: 8 of the 54 name-dependent gates seen have independent inputs and fall outside it, off the failing paths in
every name tried. Names beyond the 16 were not tried.
