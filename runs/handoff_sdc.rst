Hand-off constraints
====================

The hand-off SDCs had been listed as dropping the exceptions given with ``-through`` or
``-to``. On ``layout-14`` they did not: both modes kept all six path exceptions and the case
analysis. The writer splits each command over continued lines, so a search line by line for
``-to`` had missed them.

The new check (``make handoff-sdc-check``) reads each hand-off SDC on the routed netlist with
its SPEF, SS for setup and FF for hold, beside the block's own SDC of that mode, and compares
the worst slacks, the constrained endpoints and the exceptions as applied. It found a real
fault in ``shift``: the layout tool had chosen a register behind a clock gate as the reference
pin of every port delay, and with ``scan_en`` held at 1 the sign-off timer sees no clock at
that pin. The old shift SDC therefore timed 161 endpoints against 227 with the block's own,
and one setup slack was 2,179 ps off. In ``func`` the old reference pin lay 1.7 ps off at SS.

The hand-off SDCs are now written from the routed DEF with SS, TT and FF loaded together, so
one reference pin serves every corner, one command a line, and the rule fails if the written
file has fewer exceptions than the mode's SDC.

.. list-table::
   :header-rows: 1

   * - Figure (``layout-14``)
     - Block SDC
     - Hand-off SDC
   * - Worst setup, func at SS
     - 16.37 ps
     - 16.37 ps
   * - Worst hold, func at FF
     - 5.70 ps
     - 5.70 ps
   * - Worst setup, shift at SS
     - 563.97 ps
     - 563.97 ps
   * - Worst hold, shift at FF
     - 15.80 ps
     - 15.80 ps
   * - Constrained endpoints, shift at SS
     - 227
     - 227 (161 before the fix)

Port paths still differ by up to 2.2 ps at SS and 0.8 ps at FF, because one reference pin
serves all three corners. The self-test (``make handoff-sdc-check-selftest``) removes the
bound from ``clk`` to ``ring_clk`` and fails as it should: worst setup 16.37 against
-518.83 ps, and 6 exceptions against 5.

These slacks come from the project's own timing session on the flow's extraction; sign-off's
slack check on the same layout gave +21.9 ps setup at SS and +2.3 ps hold at FF on its own
extraction.
