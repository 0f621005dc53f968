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
found its figures within 2% of ``runs/signoff.csv``.
