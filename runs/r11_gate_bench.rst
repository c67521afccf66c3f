r11: clock gate bench
=====================

Release 1.1 gives every one of the 21 clock gates of an engine the cycles in which it must be open (specification,
section "Clocks and resets", subsection "Clock gates"). Run r11 adds a bench that holds each gate to that schedule in
every cycle, at both levels, and runs the sign-off's RTL checks with it. The RTL is that of commit d0ec862, the same as
in run r12.

The bench
---------

``tests/cpr_gate_tb.sv`` drives the engine and ``tests/cpr_pair_gate_tb.sv`` both copies of the pair. A model of one
engine, ``tests/cpr_gate_schedule.sv``, works from the pins alone: which block sits in which bank, the windows of the
gate table, the reset windows from its own copy of the two-flop reset pipelines, and the grant cycle of every write from
the interface's AXI rules. It compares each core gate with the model in every core cycle and the configuration gate in
every AXI cycle, from the first cycle after the reset pin is sampled, and names the gate, the cycle and both states on
a mismatch. At the engine the bench's register file answers the north port and shares ``axi_rst_n`` with the engine. At
the pair the north inputs are tied as the integration notes say, and a write with hop 1 must open copy 1's configuration
gate two cycles after copy 0 grants it.

Each level has five runs:

* ``gate_traffic``, back-to-back blocks, a drain, a shorter run and a lone block,
* ``gate_gaps``, lone blocks with 85 to 273 idle cycles between them, aborts by ``sym_valid`` falling (words 1, 10,
  17 and 31) and by a new start (words 1, 5, 8 and 31), stray words and starts without ``sym_valid``,
* ``gate_axi``, writes with hop 0, 1 and 2 (one with no byte strobe, and some whose data comes after the address),
  reads, and a write and a read offered together,
* ``gate_core_reset``, core resets of one, five and two cycles in back-to-back traffic, a start in the last refused and
  in the first accepted cycle, and configuration writes granted while the core domain is in reset,
* ``gate_axi_reset``, an AXI reset of three cycles right after a forwarded write, with a write offered in the last
  refused cycle, and one of one cycle with a write in the first accepted cycle, while blocks run.

At the pair one copy streams the traffic pattern while the other streams the gaps pattern, and both swap in the second
run. The five runs take 0.46 s together at the engine and 1.14 s at the pair on the mutant check's netlist, and 0.59 s
and 1.16 s with coverage. Outside the sign-off the four-state simulator ran all ten runs on the unchanged RTL, and they
passed.

Reading the gates
-----------------

The sign-off's design and bench checks do not read an extra bench. Their items list only the runs of the design's own
bench (nine at the engine, seven at the pair), and the extra bench's files are not among their inputs, so they accept
any form of access. The mutant check decides. It builds every bench on a flattened netlist of the mutated design, in
which ``cpr_clock_gate`` and its net ``open`` no longer exist. A first version that read ``dut.u_gate_pilot.open``
passed design, bench and coverage on a copy of the engine's configuration, but did not build on the mutated netlist of
this run:

.. code-block:: text

   %Error: build/gate_bench/try/hier_tb.sv:61:15: Can't find definition of 'u_gate_pilot' in dotted scope/variable:
   'dut.u_gate_pilot'

A ``bind`` into ``cpr_clock_gate`` built, but bound nothing there and read every gate as closed. The bench therefore
binds a small probe into the gating cell ``ICGx4_ASAP7_75t_R``, which the RTL and the flattened netlist both keep under
the same instance path (``dut.u_gate_pilot.u_icg``). The probe publishes the cell's ``ENA``, which is the wrapper's
``open``, keyed by its path, and the model fails the run if any of the 21 gates has no probe.

Mutated copies
--------------

Copies of ``rtl/`` under ``build/gate_bench/mutants`` carry one change each, in one instance only: the second-pass
lane-3 demapper, or the core or AXI reset pipeline, of the engine and of copy 1 at the pair. Verilator built each bench
in two states as the sign-off builds benches, and every run started from all ones. The copy with only the selecting
parameters added passed all runs at both levels.

.. list-table:: Runs that fail on each mutated copy, at the engine and at the pair alike
   :header-rows: 1

   * - Change
     - Failing runs
   * - ``cpr_demap``, reset condition of ``valid`` inverted (mutant 91's change)
     - ``gate_core_reset``
   * - ``cpr_demap``, ``valid`` reset to all ones
     - all five
   * - ``cpr_reset`` line 19, core ``in_reset`` inverted, stuck at 1 or stuck at 0
     - all five
   * - ``cpr_reset`` line 19, AXI ``in_reset`` inverted or stuck at 1
     - all five

The inverted condition shows only after a reset of at most four cycles that meets a word in the second pass, so
``gate_core_reset`` catches it after its one-cycle and two-cycle resets and not after the five-cycle one:

.. code-block:: text

   MISMATCH cpr_pair_gate_tb.dut.u_copy1.u_gate_pass2: core cycle 303, no block since reset, expected closed, seen open
   MISMATCH cpr_pair_gate_tb.dut.u_copy1.u_gate_pass2: core cycle 1011, no block since reset, expected closed, seen open

These copies are the bench's own bad input, and it was seen to fail on each.

Sign-off
--------

The checks ran with the bench listed as an ``[[extra_bench]]`` of each configuration:

.. code-block:: text

   signoff run -j 4 signoff/cpr_engine.toml --only design,bench --out build/signoff/gate_design
   signoff run -j 4 signoff/cpr_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/gate_engine
   signoff run -j 4 signoff/cpr_pair.toml --only design,bench,coverage,mutants --out build/signoff/gate_pair

The engine took 4 min 33 s and the pair 10 min 17 s. Every check passed (SIGNOFF PARTIAL for the checks left out).

.. code-block:: text

   cpr_engine  pass lines: 98.674 % (at least 90), 1414 of 1433 covered
               pass branches: 97.783 % (at least 90), 794 of 812 covered
               pass all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
               pass control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)
   cpr_pair    pass lines: 98.395 % (at least 90), 1410 of 1433 covered
               pass branches: 97.414 % (at least 90), 791 of 812 covered
               pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
               pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table:: Without the gate bench (run r12) and with it (run r11)
   :header-rows: 1

   * - Figure
     - r12
     - r11
   * - engine lines, branches
     - 97.697%, 96.798%
     - 98.674%, 97.783%
   * - engine mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - pair lines, branches
     - 97.697%, 96.798%
     - 98.395%, 97.414%
   * - pair mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 19 of 20

At the pair the gate bench caught three mutants that the pair's own bench lets through:

* 91, ``cpr_demap`` line 43 (line 40 before this release), the reset condition of ``valid`` in
  ``u_copy1.g_pass2[3].u_pass2_demap`` inverted, by ``gate_core_reset``,
* 111, ``cpr_demap`` line 42, ``out_valid`` of ``u_copy1.g_pass1[0].u_pass1_demap`` stuck at 1, by ``gate_axi``,
* 17, ``cpr_reset`` line 19, ``u_copy1.u_axi_reset.in_reset`` stuck at 1, by ``gate_axi``. The sign-off of run r12
  proved it equivalent, because it changes no output, and drew another in its place.

Two survivors are left, both at the pair: 4 (``cpr_sched`` line 59, bank 2's slot timer loads when idle), proved
equivalent in release 1.0 by ``make proof-sched`` and ``make proof-bank``, and 102 (``cpr_line`` line 64, the first-pass
gain slope reloads in every cycle), which the schedule hides with no cycle to spare. The engine's own bench catches
every mutant of the engine's draw, so the engine's figures do not move.

We found no cycle in which a gate's enable differs from the specification's table in these runs.

Not checked
-----------

* The sign-off's bench check runs only the design's own bench, so the gate bench runs in the coverage and mutant checks
  alone. The gate-level simulation check was not run.
* ``scan_en`` stays low, so the rule that every gate is open while it is high is not checked. The probe reads ``ENA``,
  and ``SE`` is a separate pin of the cell.
* A write queued behind a read, a request offered in the cycle right after a response, and ``wvalid`` before
  ``awvalid`` are not offered, so the configuration gate is not checked for their grant cycles.
