Signed-off run
==============

``signoff-4`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``a5b105f``. Synthesis, the flow, the hand-off views and the bump check were rebuilt from
committed files alone. The routed DEF and netlist came out byte for byte the same as
``layout-14``, since synthesis gives the same netlist after the assertion change and the
flow repeats exactly at 8 threads. The sign-off command then ran every check in 82 minutes
on 8 cores and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 754 s
   PASS  electrical   13 of 13 items passed, 869 s
   PASS  slack        36 of 36 items passed, 880 s
   PASS  equiv        6 of 6 items passed, 1027 s
   PASS  bench        16 of 16 items passed, 1130 s
   PASS  coverage     3 of 3 items passed, 1825 s
   PASS  ir           2 of 2 items passed, 2389 s
   PASS  gatesim      24 of 24 items passed, 2695 s
   PASS  drc          3 of 3 items passed, 2788 s
   PASS  mutants      2 of 2 items passed, 3008 s
   PASS  clocks       16 of 16 items passed, 4890 s
   PASS  sdc          21 of 21 items passed, 4896 s
   SIGNOFF PASS gostyn_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items not applicable are: no frozen region, no antenna rules in the kit, no committed
views to rebuild, no hardened sub-block, no fault list, and the record written rather than
compared in a recording run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-2`` (``layout-12``)
     - ``signoff-4`` (``layout-14``)
   * - Setup slack at SS
     - +20.0 ps
     - +21.9 ps
   * - Hold slack at FF
     - +1.6 ps
     - +2.3 ps
   * - Slew misses
     - 17 (``scan_en`` tree)
     - 0
   * - Clock skew / latency
     - 39.4 / 244 ps
     - 33.3 / 245.3 ps
   * - Port skew about the mean arrival
     - 22 ps
     - 17.8 ps
   * - IR drop VSS / VDD
     - 2.09% / 1.11%
     - 2.07% / 1.19%
   * - Workload power (macros)
     - 125.2 mW
     - 123.9 mW (93.6 mW)
   * - Standard-cell area
     - 13,047 um2
     - 12,826 um2
   * - Wire length
     - 633,310 um
     - 598,409 um

The constraint audit behind the clocks, sdc, constrained and exceptions checks walks every
one of 2,673 ports in each mode, and took 62 minutes (func) and 67 minutes (shift) here. In ``signoff-3``, on the same
layout with other jobs on the machine, it reached the default 60-minute time-out, so the
configuration now triples every time-out.

The own checks ran in the same ``make signoff`` on the same layout and its hand-off SPEF:

.. code-block:: text

   SCAN FLUSH PASS
   fourstate: PASS (reset 40 ns, log build/bench/fourstate/reset_40ns.log)
   CLOCK REPORT PASS (ss, skew 31.6 ps, insertion 266.1 ps)
   Hold buffers (share of area)           9713      811.6    6.33%     <10%  PASS
   SLVT cells (share of cells)            8065              10.42%      28%  PASS
   IDLE POWER PASS ratio_pct=5.90 limit_pct=15 idle_mW=2.246 full_mW=38.102

   Check          Result
   scan_flush     PASS
   fourstate      PASS
   clock_report   PASS
   cell_shares    PASS
   idle_power     PASS
   signoff        SIGNOFF PASS gostyn_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run
-----------

``release-1`` is ``signoff run --release`` on the same checkout, after the recording run, so
that it compares its figures with the record. It applies the release bars and fails any
open item:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gostyn_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 on this tree
------------------------

``signoff-5`` is ``make signoff-run`` on commit ``c9525eb``, after the 1.0 layout was rebuilt
from that tree by ``make handoff``. The tree holds the assertion qualification of ``c6abffb``
and the ECO's files, and none of them changes 1.0's netlist or layout: the routed DEF and
netlist came out byte for byte the same as ``layout-14``. The run was not recorded, so its
record check compared every main figure with those of ``signoff-4`` and found them within
bounds. It took 72 minutes on 8 cores with other jobs on the machine.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 569 s
   PASS  slack        36 of 36 items passed, 868 s
   PASS  bench        16 of 16 items passed, 1742 s
   PASS  gatesim      24 of 24 items passed, 2172 s
   PASS  mutants      2 of 2 items passed, 2454 s
   PASS  rtl          7 of 7 items passed, 2596 s
   PASS  clocks       16 of 16 items passed, 4281 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gostyn_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of ``signoff-4``: setup +21.9 ps at SS, hold +2.3 ps at FF, clock skew
33.3 ps, IR drop 2.07% (VSS) and 1.19% (VDD), 123.9 mW at TT. The own checks ran after it
(``make signoff-checks``) on the same layout and its rebuilt hand-off SPEF, all passing, with
the figures above. The workload run for their power windows reused a Verilator build of the
same bench and RTL.
