Release 1.2 sign-off: the recording run of the grade
====================================================

``signoff-9`` is ``signoff run signoff/gostyn_ecc_grade.toml --record -j 8`` on commit
``58dbcbc`` and layout ``grade-8`` (``make grade-final``; a clean clone of ``58dbcbc`` rebuilt
its DEF and netlist byte for byte). It took 79 minutes, the constraint audit most of it, and
wrote the grade's figures to ``runs/signoff.csv`` under ``gostyn_ecc-grade``.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 562 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  slack        36 of 36 items passed, 850 s
   PASS  bench        16 of 16 items passed, 1118 s
   PASS  power        4 of 4 items passed, 2338 s
   PASS  ir           2 of 2 items passed, 2761 s
   PASS  gatesim      24 of 24 items passed, 2791 s
   PASS  mutants      2 of 2 items passed, 2997 s
   PASS  clocks       16 of 16 items passed, 4750 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gostyn_ecc-grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of ``signoff-9``
   :header-rows: 1

   * - Figure
     - Value
   * - Period (goal at most 0.800 ns)
     - 0.800 ns
   * - Setup at SS, hold at FF
     - +20.9 ps, +2.7 ps
   * - Mean clock latency, skew, port skew
     - 249.3 ps, 36.8 ps, 22.8 ps
   * - Write and read throughput (goals at least 79.92 GB/s)
     - 80.00 GB/s each
   * - DFI read data to host return
     - 8 cycles
   * - Power at TT on the workload, of which macros
     - 133.61 mW, 99.18 mW
   * - Static IR drop, worst rail
     - 2.26% (15.8 mV, VSS); VDD 1.18%
   * - Placed cells, cell area, wire length
     - 80,558, 13,162 um2, 604,189 um

The frozen check compares the grade with 1.1's routed DEF and keeps only its pins and
outline. Sign-off reports the grade's other differences from 1.1 as figures (18,611 cells
added, 15,474 removed, 37,200 resized and 61,865 moved), as a new layout must have.

Macro power at 1.25 GHz
-----------------------

Sign-off adds the specification's 2 mW to each of the 20 macros' Liberty figure, in the
power and in the IR analysis alike. That 2 mW is a figure at 1.125 GHz. Scaled to 1.25 GHz
it is 2.22 mW, 4.4 mW more over the 20 macros, which puts the analysed power at 138.0 mW in
place of 133.6 mW (+3.3%). This was not analysed. As an estimate scaled from ``signoff-9``'s
drop and power, the drop grows with the power to about 2.33% on VSS and 1.22% on VDD. Were
the whole drop to grow as fast as the macros' power (+4.4%), it would be 2.36% and 1.23%, a
bound that still leaves the 3% limit.

The grade's own checks (``make grade-signoff-checks`` on the same layout, before the run)
all passed: scan flush of the 32 chains, four-state, the clock report (skew 34.1 ps and
insertion 276.2 ps at SS; mean register arrival 249.3, 190.2 and 158.5 ps against 1.1's
244.7, 186.8 and 155.6), hold buffers 6.62% and SLVT 9.65%, idle power 3.47% at 800 ps, the
idle gate check, the probe bench with the race aligned to 112 ring cycles, the worst paths
in both modes (``paths-5``) and the abstract against 1.1's. Their summary read no verdict
from this run, since they finished while it was still going.

Release 1.2 is cut by the release run ``release-4`` (SIGNOFF PASS, 30 passed, record 22 of 22 within this run's figures), from a clean clone of ``89ce739``; see ``runs/signoff_clean_checkout.rst``.
