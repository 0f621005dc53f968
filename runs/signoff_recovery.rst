Release 1.3 sign-off: the recording run of the hold recovery
============================================================

``signoff-15`` is ``signoff run signoff/gostyn_ecc_recovery.toml --record -j 8`` on commit
``944fe10`` and layout ``recovery-10`` (``make recovery-final``, byte-identical to the run
that chose its settings). It took 31 minutes and wrote 1.3's figures to
``runs/signoff.csv`` under ``gostyn_ecc-recovery``.

Two runs came before it on ``recovery-7``, the layout that missed the DFI inputs' hold.
``signoff-13`` (commit ``26e7d36``, without ``--record``) passed 29 checks and failed only the
record, for want of a row, and ``signoff-14`` (commit ``06fec25``, ``--record``) ended SIGNOFF
PASS with 29 passed: setup +21.0 ps, hold +5.2 ps, 131.65 mW. Its rows were replaced by
``signoff-15``'s.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 140 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  bench        16 of 16 items passed, 825 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  power        4 of 4 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1188 s
   PASS  clocks       16 of 16 items passed, 1808 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gostyn_ecc-recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of ``signoff-15``
   :header-rows: 1

   * - Figure
     - Value
   * - Period (goal at most 0.800 ns)
     - 0.800 ns
   * - Setup at SS, hold at FF
     - +18.1 ps, +3.8 ps
   * - Mean clock latency, skew, port skew (at most 40 ps)
     - 241.3 ps, 43.4 ps, 24.6 ps
   * - Write and read throughput (goals at least 79.92 GB/s)
     - 80.00 GB/s each
   * - DFI read data to host return
     - 8 cycles
   * - Cell area (goal below 1.2's 13,162.0 um\ :sup:`2`)
     - 12,631.6 um\ :sup:`2`
   * - Power at TT on the workload (goal below 1.2's 133.61 mW), of which macros
     - 131.62 mW, 99.18 mW
   * - Static IR drop, VSS and VDD
     - 2.23% and 1.38%
   * - Wire length
     - 605,349 um

The frozen check keeps 1.2's pins and outline (0 changes each). Against 1.2's routed DEF it
counts 3,805 cells added, 8,333 removed, 15,330 resized and 61,596 moved, and 83,601 nets
routed again: the placement is 1.2's at the start of the tree stage, and the new tree, its
repair and the legalization after it move most cells by a few sites.

Every own check of 1.3 passes (``make recovery-signoff-own`` on the same layout). The clock
report gives skew 66.7 ps and insertion 271.8 ps at SS, with the mean 3.0 ps (SS) and
2.2 ps (FF) before 1.1's. The hold recovery check gives 4,799 hold buffers, 342.4
um\ :sup:`2` against 435.6 allowed, 12,631.6 um\ :sup:`2` of standard cells, and 40.667 mW at
full load against 41.994 mW allowed, with the hold buffers drawing 0.863 mW in place of
3.119. ``input_hold`` gives host +14.4, DFI +11.1, ring +11.6 and scan +13.8 ps at FF against
10 ps. The scan flush of all 32 chains in the new order, the four-state check, the idle
power (3.66%), the idle gate check, the probe bench, the worst paths in both modes and the
abstract against 1.2's pass too.

The release run
---------------

``release-5`` is ``signoff run signoff/gostyn_ecc_recovery.toml --release -j 8`` on commit
``1d60ea2``, with the layout and views of ``944fe10`` in the build folder and nothing in
``signoff/pending``. It took 30 minutes.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 144 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 1792 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gostyn_ecc-recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

A clean-checkout ``make signoff`` with 1.3 in it followed: in a fresh clone of ``53e303f``,
``signoff-19`` on the rebuilt 1.3 layout (DEF byte-identical to ``recovery-10``'s) ended
SIGNOFF PASS gostyn_ecc-recovery, 30 passed, record 22 of 22, with the figures of
``signoff-15`` and every own check passing, after ``signoff-16`` to ``signoff-18`` had signed
off 1.0 to 1.2 in the same make (``runs/signoff_clean_checkout.rst``).
