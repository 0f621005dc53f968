Release 1.2 bench at 800 ps
===========================

Release 1.2 runs the function of 1.1 at an 800 ps core clock. Sign-off's bench runs the
twelve runs of the design description in Verilator, with ``+period_ns`` of the first clock
added last, so we ran them at 0.800 on a copy of the 1.1 sources (``rtl/`` and ``tb/`` with
``eco/*.patch`` applied in order), with the bench's own build rules and the copy's design
description. The probe bench ran beside them at both periods, the mode race was traced step
by step, and mutant 19 was tried on the same copy.

``bench-800-1`` started on commit ``287fbfa`` and every other run on ``22ba5af``, while
``held-800-1`` and ``mutant19-800-2`` finished after ``3b4483c``. None of the commits in
between touches the RTL, the bench, ``eco/`` or the bench's make rules. The grade's copy was
made from ``eco/*.patch`` and ``grade/tb_race.patch``, and its RTL and bench are identical to
those of the grade's own copy in ``build/grade/source`` as made on ``22ba5af``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Period
     - Runs
     - Result
   * - ``bench-800-1``
     - 1.1 copy
     - 0.800
     - the 12 runs of the design description
     - 12 of 12 pass, 23.0 s together
   * - ``probe-800-1``
     - 1.1 copy
     - 0.800
     - the 4 probe runs as held
     - 4 of 4 pass
   * - ``probe-888-1``
     - 1.1 copy
     - 0.888
     - the 4 probe runs as held
     - 4 of 4 pass
   * - ``race-800-1``
     - grade copy
     - 0.800
     - ``make grade-probe``: the 4 probe runs, race steps of 112 ring cycles
     - 4 of 4 pass
   * - ``race-888-1``, ``race-800-2``
     - grade copy
     - 0.888, 0.800
     - the 4 probe runs with the default step of 111
     - 4 of 4 pass, output equal to ``probe-888-1`` and ``probe-800-1``
   * - ``race-888-2``
     - grade copy
     - 0.888
     - ``test=mode_race`` with steps of 112 and of 110 ring cycles
     - both fail, as they must (offsets skipped)
   * - ``held-800-1``
     - grade copy
     - 0.800
     - ``make grade-bench-held``
     - 12 of 12 pass, 17.2 s together, output equal to ``bench-800-1``
   * - ``mutant19-888-1``, ``mutant19-800-1``
     - 1.1 copy with mutant 19
     - 0.888, 0.800
     - the 12 runs and the 4 probe runs
     - 12 of 12 pass, probe ``test=workload`` fails
   * - ``mutant19-800-2``
     - grade copy with mutant 19
     - 0.800
     - ``make grade-probe`` and ``make grade-probe-two-state``
     - probe ``test=workload`` fails in both

The commands, from the project root, with the copy's design description (``B`` is
``build/grade_bench``):

.. code-block:: text

   make bench DESIGN_JSON=$B/design_1_1.json BENCH_DIR=$B/bench-800 BENCH_PERIOD_NS=0.800
   make bench-probe DESIGN_JSON=$B/design_1_1.json BENCH_DIR=$B/bench-800 BENCH_PERIOD_NS=0.800
   make grade-probe GRADE_DIR=$B/grade
   make grade-bench-held GRADE_DIR=$B/grade

Every run at 800 ps passed. The workload run measures one line a cycle each way, which is
80 GB/s at this period:

.. code-block:: text

   test=workload    pass    1419 ms  FIGURE idle_start_ns 5690 FIGURE idle_end_ns 6679
     FIGURE load_start_ns 11698 FIGURE load_end_ns 14898 FIGURE write_gbps 80.00
     FIGURE read_gbps 80.00 FIGURE read_latency_cycles 8

.. list-table:: Workload figures
   :header-rows: 1

   * - Figure
     - ``probe-888-1`` (0.888)
     - ``bench-800-1`` (0.800)
   * - Write and read throughput
     - 72.07 GB/s each
     - 80.00 GB/s each
   * - DFI read data to host return
     - 8 cycles
     - 8 cycles
   * - Idle window
     - 6,312 to 7,414 ns
     - 5,690 to 6,679 ns
   * - Unit gates open in the idle window
     - register gate 358 of 1,241 cycles, every other gate 0
     - register gate 356 of 1,237 cycles, every other gate 0

The mode race
-------------

Each step of ``test=mode_race`` starts a conversion with a CONVERT write on a multiple of 111
ring cycles, sends a REGION_MODE write 12 ring cycles later, and lengthens the adapter's round
trip by one core cycle. A diagnostic top wrapped around the probe bench, kept outside the
project and run in two states, printed the time of the ring edge that samples each CONVERT
write and the core cycles of the two table writes. The phase below is the time from the
core's last rising edge to that ring edge.

.. list-table::
   :header-rows: 1

   * - Period, step
     - Ring cycles a step
     - Phase of the ring edge
     - Neighbour offsets seen
     - Own region taken up to, refused from
   * - 0.888, 111
     - 222 (1,250 core cycles)
     - 764 ps in all 82 steps
     - -16 to 24, each once
     - round trip 34, 35
   * - 0.800, 111
     - 222 (1,387.5 core cycles)
     - 200 and 600 ps, step by step in turn
     - -8 to 32, each once
     - round trip 42, 43
   * - 0.800, 112
     - 224 (1,400 core cycles)
     - 0 ps in all 82 steps
     - -8 to 32, each once
     - round trip 42, 43

The offsets are the ring's table write less the engine's end-of-region write, in core
cycles, over the 41 neighbour steps. The probe's check needs every offset from -8 to 8, and
the Verilator runs printed the same ranges and boundaries as the trace. At 888 ps a step
takes two alignment periods and the phase never moves. At 800 ps with the default of 111
the phase takes two values, but no offset is skipped, because the REGION_MODE write follows
the CONVERT write by 12 ring cycles, exactly 75 core cycles, so both writes cross at the
same phase and reach the core the same number of cycles apart. Both phases stay 200 ps from
a core edge. The alignment matters at 888 ps, where 12 ring cycles are 67.6 core cycles, and
``race-888-2`` shows it: with steps of 112 or 110 ring cycles at 888 ps the probe fails.

.. code-block:: text

   BENCH FAIL mode_race cycle 104560: mode race: offsets -8 to 8 not all met (seen 10111011101110111)
   BENCH FAIL mode_race cycle 102702: mode race: offsets -8 to 8 not all met (seen 11011101110111111)

What moves at 800 ps is the crossing itself. Counted from the CONVERT write, the ring's
table write lands about 7.4 core cycles later than at 888 ps, so the neighbour offsets shift by 8 and the write to the converting
region is taken up to round trip 42 instead of 34. The round trips of 19 to 59 still span
the end of the conversion, with 24 taken and 17 refused (16 and 25 at 888 ps). The probe's
offset -8 is now met only at the last step (round trip 59), so the window has no margin on
that side.

``grade/tb_race.patch`` reads ``+race_align_ring_cycles`` in the bench, with 111 as the
default, and the grade's probe run passes 112, so every step is exactly 700 core cycles
and the ring edge meets the core clock at one phase. Every alignment of a whole number of
core cycles at 800 ps is a multiple of 4 ring cycles, and because the bench's ring clock
starts 1.7 ns into the run, each of them puts the ring edge on a core rising edge. Which of
the two edges a simulator takes first decides that crossing, but both writes of a step cross
in the same way, so the offsets and the boundary cannot change with it. They equal those of
the default step in both simulators.

With the default step the grade's bench prints the same lines as the 1.1 bench, run for run:
the probe runs at both periods and the twelve runs at 800 ps. The only differences in the
logs are the simulator's own closing lines (source path and wall time).

Mutant 19
---------

Mutant 19 makes ``encoder_stage_busy`` load 1 on every advance of the encoder, in place of
``stored_valid``. The flag only enables the issue unit's clock gate, so after the first
advance the gate stays open. The twelve runs of the design description see no difference at
the ports and pass with it. The probe bench's idle gate check in ``test=workload`` catches it
on the 1.1 copy at both periods and on the grade copy:

.. code-block:: text

   probe: convert gate open 0 of 1241 idle cycles
   probe: issue gate open 1241 of 1241 idle cycles
   BENCH FAIL workload cycle 21770: issue unit gate open 1241 of 1241 cycles with the unit idle

.. list-table::
   :header-rows: 1

   * - Run
     - Design runs
     - Probe ``test=workload``
   * - ``mutant19-888-1``
     - 12 of 12 pass
     - fails, issue gate open 1,241 of 1,241 idle cycles
   * - ``mutant19-800-1``
     - 12 of 12 pass
     - fails, issue gate open 1,237 of 1,237 idle cycles
   * - ``mutant19-800-2`` (grade copy)
     - not run
     - fails, issue gate open 1,237 of 1,237 idle cycles

On 1.0 the check fails without the mutant as well, on the conversion engine's gate (its
listed miss), so there mutant 19 shows only beside that failure. On 1.1 the engine's gate is
closed (0 of 1,241 cycles) and the issue gate is the only failure. The ECO's change to the
match register plays no part, because mutant 19 lies on the issue unit's enable. It stays a
survivor of sign-off's mutant check, since a run of the design description may not reach
inside the design to see a unit gate.

Not run
-------

Nothing here ran on a netlist, and the probe runs at 800 ps ran in Verilator and in two
states, not in four. The diagnostic top that printed the phases is not part of the project.
The grade's copy carries no RTL change of its own yet, so
these results hold for the grade only while ``grade/`` has no RTL patch. The grade's race run
was not tried with its offsets centred on the window. That would take a longer first round
trip than the held 19 cycles.
