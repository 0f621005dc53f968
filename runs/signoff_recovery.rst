Release 1.3 sign-off: the recording run of the hold recovery
============================================================

``signoff-14`` is ``signoff run signoff/gostyn_ecc_recovery.toml --record -j 8`` on commit
``06fec25`` and layout ``recovery-7`` (``make recovery-final`` with the settings of
``26e7d36``; its DEF is byte-identical to ``recovery-4``'s, built with 4 threads). It took
29 minutes and wrote 1.3's figures to ``runs/signoff.csv`` under ``gostyn_ecc-recovery``.
``signoff-13``, the same run without ``--record`` on commit ``26e7d36``, had ended with the
same 29 checks passing and only the record failing, for want of a row.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 182 s
   PASS  frozen       2 of 2 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  bench        16 of 16 items passed, 675 s
   PASS  power        4 of 4 items passed, 823 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  clocks       16 of 16 items passed, 1735 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gostyn_ecc-recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of ``signoff-14``
   :header-rows: 1

   * - Figure
     - Value
   * - Period (goal at most 0.800 ns)
     - 0.800 ns
   * - Setup at SS, hold at FF
     - +21.0 ps, +5.2 ps
   * - Mean clock latency, skew, port skew (at most 40 ps)
     - 240.8 ps, 39.1 ps, 21.5 ps
   * - Write and read throughput (goals at least 79.92 GB/s)
     - 80.00 GB/s each
   * - DFI read data to host return
     - 8 cycles
   * - Cell area (goal below 1.2's 13,162.0 um\ :sup:`2`)
     - 12,615.3 um\ :sup:`2`
   * - Power at TT on the workload (goal below 1.2's 133.61 mW), of which macros
     - 131.65 mW, 99.18 mW
   * - Static IR drop, VSS and VDD
     - 2.23% and 1.38%
   * - Wire length
     - 603,088 um

The frozen check keeps 1.2's pins and outline (0 changes each). Against 1.2's routed DEF it
counts 5,270 cells added, 9,921 removed, 13,027 resized and 60,111 moved, and 84,580 nets
routed again: the placement is 1.2's at the start of the tree stage, and the new tree, its
repair and the legalization after it move most cells by a few sites.

The own checks of 1.3 (``make recovery-signoff-own`` on the same layout) pass but one. The
clock report gives skew 65.4 ps and insertion 271.0 ps at SS, with the mean 4.1 ps (SS) and
3.1 ps (FF) before 1.1's. The hold recovery check gives 4,570 hold buffers, 323.9
um\ :sup:`2` against 435.6 allowed, 12,615.3 um\ :sup:`2` of standard cells, and 40.702 mW at
full load against 41.994 mW allowed, with the hold buffers drawing 0.804 mW in place of
3.119. ``input_hold`` fails and is listed as open: the DFI inputs keep +8.2 ps at FF against
10 ps (host +12.4, ring +11.3, scan +15.7 ps). The scan flush of all 32 chains in the new
order, the four-state check, the idle power (3.69%), the idle gate check, the probe bench,
the worst paths in both modes and the abstract against 1.2's pass.

Not run yet: the release run of 1.3, and a clean-checkout ``make signoff`` with 1.3 in it.
