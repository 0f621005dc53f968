Whole sign-off from a clean checkout
====================================

``signoff-2`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``9b173ef``: synthesis, placement, the clock tree, routing, the GDS, the hand-off views and
the bump check were rebuilt from committed files alone, then the whole sign-off run
(34 minutes on 8 cores) and the own checks. The layout came out the same as ``layout-12``
(same slack, skew, cell count and wire length), as the flow repeats exactly at a fixed
thread count. The run recorded its figures in ``runs/signoff.csv``.

The bench now returns zero for a line that was never written without touching the adapter
model's store. Before that, ``signoff-1`` had failed seven bench runs on both netlists:
reading the store in a conditional expression inserted a default entry, zero from a zero
start but random or all ones from the gate-level runs' starts, so unwritten lines read back
as garbage and decoded uncorrectable. The netlists were never at fault (the rtl and equiv
checks had passed).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   FAIL  gatesim      24 of 26 items passed
           fail pending/synth/*: nothing fails under the pending row gostyn_ecc:gatesim:synth/*: remove the row
           fail pending/final/*: nothing fails under the pending row gostyn_ecc:gatesim:final/*: remove the row
   PASS  mutants      2 of 2 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 17 pins over; worst u_encoder.out_data[570]$_DFFE_PP_/SE 0.3426 ns (at most 0.32)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row gostyn_ecc:record: remove the row
   SIGNOFF FAIL gostyn_ecc (not signed off): 26 passed; failed: gatesim, record; open: electrical

The run read the pending list of its own commit, which still carried the gate-level and
record rows; every gate-level run passed (both netlists, three random starts and all ones)
and the record was written, so both failures are those stale rows alone. They were removed
in the next commit, with which the same results give SIGNOFF OPEN with the ``scan_en`` slew
as the only open item. Coverage rose to 99.2% of lines and 98.9% of branches with the
stricter bench; every other figure equals ``signoff-1``.

Releases 1.0 and 1.1 from a clean checkout of ``287fbfa``
=========================================================

A clean-checkout ``make signoff`` of ``fbf642f`` signed off 1.0 but ended the ECO's run
with SIGNOFF FAIL (26 passed; gatesim, size, equiv and record failed), because nothing on
the ECO's sign-off path synthesized the patched copy that its configuration names as
``files.synth``. ``287fbfa`` makes the ECO's sign-off targets depend on that synthesis,
beside its layout and design description, and moves the modes into each release's own
configuration.

``signoff-7`` and ``signoff-8`` are ``make signoff`` (8 jobs) in a fresh clone of ``287fbfa``
with no locked copies beside it, so sign-off's lock check had nothing to compare and was not
applicable. The 1.0 layout was rebuilt from committed files, then the ECO stage on it and the
patched copy's synthesis, and each sign-off run was followed by its own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
   * - ``signoff-7``
     - ``signoff/gostyn_ecc.toml``
     - SIGNOFF PASS, 28 passed
     - +21.9 ps
     - +2.3 ps
     - 123.88 mW
   * - ``signoff-8``
     - ``signoff/gostyn_ecc_eco.toml``
     - SIGNOFF PASS, 29 passed
     - +21.9 ps
     - +2.4 ps
     - 123.78 mW

.. code-block:: text

   SIGNOFF PASS gostyn_ecc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check passed on both: scan flush, four-state, clock report, cell shares and idle
power (5.90% on 1.0, 3.77% on 1.1), and on 1.1 the idle gate check. ``make signoff`` exited 0
after 5 hours 24 minutes on a machine shared with other runs. The record check of each run
found its figures within 2% of ``runs/signoff.csv``, and the figures equal those of
``signoff-5`` and ``signoff-6``.

Release 1.2 from a clean clone of ``89ce739`` (``release-4``)
=============================================================

A fresh clone of ``89ce739``, beside the locked copies, with an empty build folder, ran
``make signoff GRADE_SIGNOFF_ARGS=--release``. The layouts and views of 1.0, the ECO and the
grade, with the grade's beside the other two, and every bench binary were built in 21
minutes. 1.0's synthesized netlist is byte-identical to release 1.0's (sha256 ``8ad168a0…``),
and the grade's release run finds every figure of the grade within the record of its
recording run ``signoff-9``. The make was then stopped before its own checks, and the parts
that followed ran by hand in the same clone, in this order:

- ``make grade-signoff-run GRADE_SIGNOFF_ARGS=--release``: the release run ``release-4`` on
  ``signoff/gostyn_ecc_grade.toml``, 58 minutes, peak 11.6 GB resident in the run's own
  process.
- ``make -j 3 signoff-own-all``: the own checks of the three releases side by side, 27
  minutes, every one passing.
- ``make signoff-summary``, ``make eco-signoff-summary``, ``make grade-signoff-summary``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 250 s
   PASS  slack        36 of 36 items passed, 301 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=133.61 period_ns=0.8 setup_slack_ns=0.020926 hold_slack_ns=0.002683 timed_endpoints=83376 ...
   SIGNOFF PASS gostyn_ecc-grade: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's summary (``build/grade/signoff_logs/summary.txt``):

.. code-block:: text

   scan_flush     PASS
   fourstate      PASS
   clock_report   PASS     (SS: skew 34.1 ps, insertion 276.2 ps, mean 249.3 ps; FF mean 158.5 ps)
   cell_shares    PASS     (hold buffers 6.62%, SLVT 9.65%)
   idle_power     PASS     (3.47%, 1.510 of 43.554 mW)
   idle_gates     PASS
   grade_probe    PASS
   worst_paths    PASS
   abstract       PASS     (outline and signal pins equal 1.1's)
   signoff        SIGNOFF PASS gostyn_ecc-grade: 30 passed

The grade's mean register arrival is 4.6 ps (SS) and 2.9 ps (FF) over 1.1's, within the 5 ps
window.

The own checks of 1.0 and 1.1 in the same clone all passed with the figures of ``signoff-7``
and ``signoff-8`` (skew 31.6 ps, insertion 266.1 ps, mean 244.7 / 186.8 / 155.6 ps, hold
buffers 6.33%, SLVT 10.42%, idle 5.90% on 1.0 and 3.77% on 1.1). Their summaries fail, as
they must, because no sign-off run of 1.0 or 1.1 was made in this clone: a whole run takes
about 70 minutes each, and the two did not fit the time left. So ``make signoff`` has still
not been seen to end with SIGNOFF PASS on all three releases in one clean checkout; 1.0 and
1.1 were signed off from a clean checkout by ``signoff-7`` and ``signoff-8`` above (commit
``287fbfa``), and the only changes since to what their runs read are the make rules of
``make signoff`` itself and the grade's files.

An earlier release run of the grade on the tree of ``2cacdff`` (``release-3``) also ended
SIGNOFF PASS, but its report was lost with the machine it ran on; it is not the release.

All three releases from one clean clone of ``4df0691``
======================================================

``signoff-10``, ``signoff-11`` and ``signoff-12`` are one plain ``make signoff`` (8 jobs a
sign-off run) in a fresh clone of ``4df0691`` beside the locked copies, with an empty build
folder, on a machine with nothing else running. The make ran every step in its own order:
the three layouts and their views with the bench binaries beside them, the own checks of the
three releases side by side, then the three whole sign-off runs one at a time, then the three
summaries. It exited 0 after 2 hours 4 minutes (``/usr/bin/time -v``: 2:03:32 wall clock,
peak resident set 13.1 GB in one process).

The rebuilt layouts are those of the releases: 1.0's synthesized netlist has sha256
``8ad168a0…`` as before, and the DEFs of the ECO (``c189dc10…``) and of the grade
(``8251b9b6…``) equal those of the clone of ``89ce739``.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - Time
   * - ``signoff-10``
     - ``signoff/gostyn_ecc.toml``
     - SIGNOFF PASS, 29 passed, lock 3 of 3
     - +21.9 ps
     - +2.3 ps
     - 123.88 mW
     - 32 min
   * - ``signoff-11``
     - ``signoff/gostyn_ecc_eco.toml``
     - SIGNOFF PASS, 30 passed, lock 2 of 2, frozen 4 of 4
     - +21.9 ps
     - +2.4 ps
     - 123.78 mW
     - 35 min
   * - ``signoff-12``
     - ``signoff/gostyn_ecc_grade.toml``
     - SIGNOFF PASS, 30 passed, lock 2 of 2, frozen 2 of 2, goals 7 of 7
     - +20.9 ps
     - +2.7 ps
     - 133.61 mW
     - 30 min

.. code-block:: text

   SIGNOFF PASS gostyn_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-grade: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's record check found its figures within bounds of ``runs/signoff.csv`` (22 of 22),
and the figures equal those of ``signoff-7``, ``signoff-8`` and ``signoff-9``. Every own
check passed, with the figures of the earlier clones:

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0
     - 1.1
     - 1.2 grade
   * - Scan flush, four-state
     - PASS
     - PASS
     - PASS
   * - Clock report at SS
     - skew 31.6 ps, insertion 266.1 ps
     - skew 31.6 ps, insertion 266.1 ps
     - skew 34.1 ps, insertion 276.2 ps, mean within 5 ps of 1.1's
   * - Hold buffers, SLVT
     - 6.33%, 10.42%
     - 6.33%, 10.42%
     - 6.62%, 9.65%
   * - Idle power
     - 5.90% (limit 15%)
     - 3.77% (ECO target 4.5%)
     - 3.47% at 800 ps (limit 15%)
   * - Idle gate check
     - not part of 1.0's checks
     - PASS
     - PASS
   * - Probe bench, worst paths, abstract
     - not part of 1.0's checks
     - not part of 1.1's checks
     - PASS (worst setup +19.1 ps func, +465.9 ps shift; hold +5.2 ps)

The summaries (``build/signoff_logs/summary.txt`` and those under ``build/eco/`` and
``build/grade/``) each end with their release's SIGNOFF PASS line. The three sign-off runs
took 30 to 35 minutes each here, against 58 to 79 minutes for the earlier runs in this
record and in the grade's.

All four releases from one clean clone of ``53e303f``
=====================================================

``signoff-16`` to ``signoff-19`` are one plain ``make signoff`` (8 jobs a sign-off run) in a
fresh clone of ``53e303f`` beside the locked copies, with an empty build folder, on a machine
with nothing else running. The make ran every step in its own order: the four layouts and
their views with the bench binaries beside them (25 minutes), the own checks of the four
releases side by side (26 minutes), then the four whole sign-off runs one at a time, then the
four summaries. It exited 0 after 3 hours 12 minutes (``/usr/bin/time -v``: 3:11:55 wall clock, peak resident set 13.5 GB in
one process).

The rebuilt layouts are those of the releases: 1.0's synthesized netlist has sha256
``8ad168a0…`` and its DEF ``5d233038…``, and the DEFs of the ECO (``c189dc10…``), the grade
(``8251b9b6…``) and 1.3 (``11147892…``, the DEF of ``recovery-10``) equal those of the
releases.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - Time
   * - ``signoff-16``
     - ``signoff/gostyn_ecc.toml``
     - SIGNOFF PASS, 29 passed, lock 3 of 3
     - +21.9 ps
     - +2.3 ps
     - 123.88 mW
     - 38 min
   * - ``signoff-17``
     - ``signoff/gostyn_ecc_eco.toml``
     - SIGNOFF PASS, 30 passed, lock 2 of 2, frozen 4 of 4
     - +21.9 ps
     - +2.4 ps
     - 123.78 mW
     - 34 min
   * - ``signoff-18``
     - ``signoff/gostyn_ecc_grade.toml``
     - SIGNOFF PASS, 30 passed, lock 2 of 2, frozen 2 of 2, goals 7 of 7
     - +20.9 ps
     - +2.7 ps
     - 133.61 mW
     - 37 min
   * - ``signoff-19``
     - ``signoff/gostyn_ecc_recovery.toml``
     - SIGNOFF PASS, 30 passed, lock 2 of 2, frozen 2 of 2, goals 9 of 9
     - +18.1 ps
     - +3.8 ps
     - 131.62 mW
     - 31 min

.. code-block:: text

   SIGNOFF PASS gostyn_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff-19``'s report (``build/recovery/signoff_logs/signoff.log``), excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 198 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 1861 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=12632 ... power_mw=131.62 period_ns=0.8 setup_slack_ns=0.018123 hold_slack_ns=0.003817 ...

Each run's record check found its figures within bounds of ``runs/signoff.csv`` (22 of 22),
and the figures equal those of ``signoff-10`` to ``signoff-12`` and ``signoff-15``. Every own
check of the four passed, with the figures of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0
     - 1.1
     - 1.2 grade
     - 1.3
   * - Scan flush, four-state
     - PASS
     - PASS
     - PASS
     - PASS
   * - Clock report at SS
     - skew 31.6 ps, insertion 266.1 ps
     - skew 31.6 ps, insertion 266.1 ps
     - skew 34.1 ps, insertion 276.2 ps, mean within 5 ps of 1.1's
     - skew 66.7 ps, insertion 271.8 ps, mean within 5 ps of 1.1's
   * - Hold buffers, SLVT
     - 6.33%, 10.42%
     - 6.33%, 10.42%
     - 6.62%, 9.65%
     - 2.71%, 10.88%
   * - Idle power
     - 5.90% (limit 15%)
     - 3.77% (ECO target 4.5%)
     - 3.47% at 800 ps (limit 15%)
     - 3.66% at 800 ps (limit 15%)
   * - Idle gate check
     - not part of 1.0's checks
     - PASS
     - PASS
     - PASS
   * - Probe bench, worst paths, abstract
     - not part of 1.0's checks
     - not part of 1.1's checks
     - PASS
     - PASS (worst hold +6.6 ps at FF in the own report)
   * - Hold-buffer table against 1.2's, input hold by port group
     - not part of 1.0's checks
     - not part of 1.1's checks
     - not part of 1.2's checks
     - PASS (342.4 um2 against 435.6; 40.667 mW against 41.994; inputs at FF: host 14.4,
       DFI 11.1, ring 11.6, scan 13.8 ps against 10 ps)

The summaries (``build/signoff_logs/summary.txt`` and those under ``build/eco/``,
``build/grade/`` and ``build/recovery/``) each end with their release's SIGNOFF PASS line.

All five releases from one clean clone of ``90e933c``
=====================================================

``signoff-21`` to ``signoff-24`` and ``release-6`` are one ``make signoff SIGNOFF_LANES=2
SIGNOFF_LANE_JOBS=6 HOLD_SIGNOFF_ARGS=--release`` in a fresh clone of ``90e933c`` beside the
locked copies, with an empty build folder. It started at 09:15:30. The five layouts and their
views, with the bench binaries beside them, took about 35 minutes, and the own checks of the
five releases side by side took about 33 more. The sign-off runs then went two at a time at
6 jobs each: 1.0 and then 1.2 beside 1.1, 1.3 and 1.4. The clone's make ran beside a local CI
run for its first 25 minutes and beside the project's own equivalence job and short timing
sessions in another tree, so its times are not those of an idle machine. The two lanes
together peaked at 32.9 GB resident (sampled every 20 s over the make's process tree).

The rebuilt layouts are those of the releases: 1.0's synthesized netlist ``8ad168a0…`` and
DEF ``5d233038…``, the ECO's DEF ``c189dc10…``, the grade's ``8251b9b6…``, 1.3's ``11147892…``
and 1.4's ``62eae953…`` (the DEF of ``history-3``).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - Time
   * - ``signoff-21``
     - ``signoff/gostyn_ecc.toml``
     - SIGNOFF PASS, 29 passed, lock 3 of 3, record 22 of 22
     - +21.9 ps
     - +2.3 ps
     - 123.88 mW
     - 31 min
   * - ``signoff-22``
     - ``signoff/gostyn_ecc_eco.toml``
     - SIGNOFF PASS, 30 passed, frozen 4 of 4, record 22 of 22
     - +21.9 ps
     - +2.4 ps
     - 123.78 mW
     - 31 min
   * - ``signoff-23``
     - ``signoff/gostyn_ecc_grade.toml``
     - SIGNOFF PASS, 30 passed, frozen 2 of 2, goals 7 of 7, record 22 of 22
     - +20.9 ps
     - +2.7 ps
     - 133.61 mW
     - 27 min
   * - ``signoff-24``
     - ``signoff/gostyn_ecc_recovery.toml``
     - SIGNOFF PASS, 30 passed, frozen 2 of 2, goals 9 of 9, record 22 of 22
     - +18.1 ps
     - +3.8 ps
     - 131.62 mW
     - 32 min
   * - ``release-6``
     - ``signoff/gostyn_ecc_history_hold.toml --release``
     - SIGNOFF PASS, 30 passed, lock 2 of 2, frozen 3 of 3, goals 7 of 7, record 22 of 22
     - +18.1 ps
     - +4.6 ps
     - 131.62 mW
     - 28 min

.. code-block:: text

   SIGNOFF PASS gostyn_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gostyn_ecc-history-hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The make exited 0 after 2 hours 40 minutes (``/usr/bin/time -v``: 2:40:04 wall clock, peak
resident set 11.8 GB in one process), against 3 hours 12 minutes for four releases one run at
a time. ``release-6`` is 1.4's release run: it ran with ``--release`` and found its figures
within the record of ``signoff-20``, with nothing open. Each summary ends with its release's
SIGNOFF PASS line and every own check passing.

Every own check of the five releases passed (``build/*/signoff_logs/own_results.txt`` in the
clone). 1.4's figures equal those of its run on the working tree: skew 66.7 ps and insertion
271.8 ps at SS, mean register arrival 241.7, 184.3 and 153.4 ps at SS, TT and FF, hold buffers
342.4 um\ :sup:`2` (2.71%), SLVT 10.88%, idle power 3.66% (1.490 of 40.669 mW), input hold at
FF of 15.1 ps (host), 11.8 ps (DFI), 11.6 ps (ring) and 14.5 ps (scan), and the four-state
check passing on the RTL and on the routed netlist.

CI on clean clones
==================

``bash .ci/run`` on a clean clone of ``4df0691`` passed in 14.6 minutes. On a clean clone of
``1d60ea2``, the commit of 1.3's release run, it passed locally with 19 passed and the one
listed miss (the idle gate check on 1.0).

On a clean clone of ``90e933c``, with no HOME set, ``bash .ci/run`` passed with 23 passed, 0
failed and the one listed miss, in about 22 minutes while the clean-checkout make of the same
commit built its layouts beside it. CI now adds 1.4's bench through sign-off
(``--only lock,design,bench``), its four-state check, and 1.3's bench on 1.4's RTL (the last
took 689 s there, most of it the simulator's build).
