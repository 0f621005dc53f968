Signed-off ECO
==============

``signoff-6`` is ``make eco-signoff-run SIGNOFF_ARGS=--record`` on commit ``03a0c0c``, the
whole sign-off run of the ECO configuration (``signoff/gostyn_ecc_eco.toml``) on layout
``eco-3``. The configuration takes the same locked limits and bumps as 1.0. Its design
description is the patched copy's (``build/eco/design.json``): the patched RTL and the
bench with the ECO's patch, which adds cases E and F to ``test=convert``. ``files.synth`` is
the synthesis of the patched RTL, so equiv compares the ECO netlist with the resynthesized
patched RTL, and rtl compares it with the patched RTL. Its frozen start is the routed DEF
of 1.0, and placement, clock tree, pins and outline are kept. It took 64 minutes on 8 cores
with other jobs on the machine, and wrote its figures to ``runs/signoff.csv`` under
``gostyn_ecc-eco``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 559 s
   PASS  electrical   13 of 13 items passed, 880 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  bench        16 of 16 items passed, 1066 s
   PASS  coverage     3 of 3 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 2092 s
   PASS  rtl          7 of 7 items passed, 2148 s
   PASS  gatesim      24 of 24 items passed, 2184 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  clocks       16 of 16 items passed, 3799 s
   PASS  sdc          21 of 21 items passed, 3802 s
   SIGNOFF PASS gostyn_ecc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in the kept parts, and gave 4 cells added, 0 removed, 0
resized, 0 moved and 9 nets routed again. equiv proved all 1,307 outputs and 18,391
registers' next states equal to the resynthesized netlist. The rtl check proved 18,198 of
18,391 next states against the patched RTL, and 193 of its 59,074 compare points (the
register block's counters ``u_csr_block.counter`` and others) rest on 20,000 random cycles,
as in 1.0. Mutants 19, 25 and 105 survive, as in 1.0, and none of them
lies in the request queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``signoff-5``)
     - 1.1 (``signoff-6``)
   * - Setup slack at SS
     - +21.9 ps
     - +21.9 ps
   * - Hold slack at FF
     - +2.3 ps
     - +2.4 ps
   * - Clock skew / latency
     - 33.3 / 245.3 ps
     - 33.3 / 245.3 ps
   * - Port skew about the mean arrival
     - 17.8 ps
     - 17.8 ps
   * - IR drop VSS / VDD
     - 2.07% / 1.19%
     - 2.07% / 1.19%
   * - Workload power (macros)
     - 123.9 mW (93.6 mW)
     - 123.8 mW (93.6 mW)
   * - Standard-cell area
     - 12,826.5 um2
     - 12,826.8 um2
   * - Wire length
     - 598,409 um
     - 598,536 um
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Lines and branches covered
     - 99.2%, 98.9%
     - 99.2%, 98.9%

The workload's power changed little, because the engine's branch is busy under load
either way. Its saving is in the idle window, which the own idle power check measures.

The own checks ran on the same layout and its hand-off SPEF (``make eco-signoff-checks``),
with the ECO's two own targets, the idle ratio at most 4.5% and the idle gate check of the
probe bench on the patched RTL:

.. code-block:: text

   SCAN FLUSH PASS
   fourstate: PASS (reset 40 ns, log build/eco/bench/fourstate/reset_40ns.log)
   CLOCK REPORT PASS (ss, skew 31.6 ps, insertion 266.1 ps)
   Hold buffers (share of area)           9713      811.6    6.33%     <10%  PASS
   SLVT cells (share of cells)            8066              10.42%      28%  PASS
   IDLE POWER PASS ratio_pct=3.77 limit_pct=4.5 idle_mW=1.435 full_mW=38.101
   probe: convert gate open 0 of 1241 idle cycles

Release run
-----------

``release-2`` is ``signoff run --release`` on the ECO configuration (``make eco-signoff-run
SIGNOFF_ARGS=--release``) on commit ``0bd9e1d``, after the recording run and on the same
layout. It applies the release bars, under which nothing may be open, and compares the main
figures with those just recorded. It took 57 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 2428 s
   PASS  clocks       16 of 16 items passed, 3359 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gostyn_ecc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
