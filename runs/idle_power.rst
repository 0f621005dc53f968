Idle standard-cell power
========================

The idle power check (``make idle-power``) measures the standard cells' power in two windows
of one gate-level workload run on the routed netlist of ``layout-14``, with its extracted
parasitics at TT, the corner that sign-off's power check uses. The idle window is the
workload test's quiet stretch with the ring running and no host traffic (6,312 to 7,414 ns);
the full-load window is its streaming stretch (12,985 to 16,537 ns). Macros are left out
(2.58 mW idle, 60.2 mW at full load).

The traced gate-level build in Verilator stopped on internal errors, first in its localize
pass at the fork in the bench's reset task and then, with that pass turned off, after its
timing pass. The activity now comes from the project's four-state simulator with the bench
unchanged; tools/README.rst names the build. Its SAIF escapes ``$`` and ``.`` in instance
names, which left 38% of pins unannotated until the check took the escapes out.

.. code-block:: text

   IDLE POWER PASS ratio_pct=5.90 limit_pct=15 idle_mW=2.246 full_mW=38.102

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle (mW)
     - Share of idle
     - Full load (mW)
   * - Leakage, every cell
     - 159,722
     - 0.213
     - 9.5%
     - 0.183
   * - Root clock tree above the unit gates
     - 69
     - 0.954
     - 42.5%
     - 0.954
   * - Clock gates on the root clock
     - 168
     - 0.129
     - 5.8%
     - 0.660
   * - Registers on the root clock
     - 13
     - 0.019
     - 0.8%
     - 0.024
   * - Ring domain (``ring_clk``)
     - 562
     - 0.052
     - 2.3%
     - 0.043
   * - Rest (gated branches and logic)
     - 158,910
     - 0.879
     - 39.1%
     - 36.238
   * - Standard cells
     -
     - 2.246
     - 100%
     - 38.102

With sign-off's own TT extraction of the same layout the ratio is 5.96% (2.240 of 37.606 mW);
the kit's extraction rules hold one corner, so the two agree closely. On the placed netlist
without a clock tree it was 7.46%.

The conversion engine's unit gate stays open through the whole idle window, and its branch
(886 registers) takes 0.813 mW, 36% of the idle power. The request queue loads the tracker
match whenever its head is free, that is on every empty cycle, and the pending match keeps
the engine's gate enabled. Loading the match only when a new head arrives would take idle
power to about 3.8% by estimate. The ratio meets its limit without it, so the RTL was left
as frozen, and the open gate is listed as a weakness.

The check was seen to fail, with IDLE POWER FAIL and exit 1, on each of these inputs: an
empty window, a window the workload log does not print, a missing workload log, a simulator
that writes no SAIF, a SAIF from time zero that does not match its window, and a power
report that cannot be parsed. The 99% annotation floor was tried later with a SAIF whose
instances match no cell (below).

Annotation floor
----------------

Each power session stops when less than 99% of the netlist's pins get activity from the SAIF.
The self-test (``make own-checks-selftest``) now has a fifth case for this floor. The check's
``--self-test-rename-instances`` option appends ``_renamed`` to every cell instance in both
windows' SAIF before power is read, so only the design's own ports still match. The case
counts as caught only when the check stops with the floor's message, and not on any other
failure.

We ran the self-test and the normal check on the routed netlist of release 1.0, rebuilt by
``make handoff``, with the hand-off SPEF and the workload log of a Verilator run of
``test=workload`` (idle window 6,312 to 7,414 ns, full load 12,985 to 16,537 ns). The renamed
SAIF was stopped in both power sessions:

.. code-block:: text

   activity on 2676 pins, 292541 without (0.91% annotated)
   IDLE POWER FAIL: only 0.91% of pins have activity from .../selftest/idle_power/idle.saif
   IDLE POWER FAIL: power analysis of the idle window failed: only 0.91% of pins have activity from .../selftest/idle_power/idle.saif (see .../selftest/idle_power/idle_power.log)
   idle-power: renamed instances caught
   5 of 5 bad inputs caught

.. list-table::
   :header-rows: 1

   * - Run
     - Pins with activity
     - Pins without
     - Annotated
     - Result
   * - ``make idle-power``
     - 295,217
     - 0
     - 100.00%
     - IDLE POWER PASS ratio_pct=5.90 limit_pct=15 idle_mW=2.246 full_mW=38.102
   * - Self-test, instances renamed
     - 2,676
     - 292,541
     - 0.91%
     - IDLE POWER FAIL at the annotation floor

The figures are the same in the idle and the full-load window. The normal check took 4.9
minutes and the whole self-test 14.2 minutes, of which the renamed case took 3 minutes.
