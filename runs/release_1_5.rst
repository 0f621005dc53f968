Release 1.5 layout: four RTL faults mended and the read buffer's write registers restored
==========================================================================================

Releases 1.0 and 1.4 were simulated from their ports against the interface and the
specification, and four faults were found in the RTL that every release shared (design
review, rows F1 to F4). The read buffer also drove its nine macros' write side straight
from the decoder's output registers, against the requirement that every macro's inputs are
registered beside it (F5). Because the change reaches far beyond the spare cells, 1.5 is a
new layout from synthesis, with the 800 ps front end (synthesis, floorplan, spare islands,
placement) and 1.3's back end (tree with arrival by sink class, scan order, repair,
routing, root size). 1.4's RTL and bench patches were first folded into ``rtl/`` and
``tb/`` (``3b18fba``), so the RTL before the mends is 1.4's.

The faults and their tests
--------------------------

Each test was written from the interface and the specification alone, not from the RTL. The runs below are Verilator at 0.800 ns, with each test run alone
(``+test=NAME``). In the design description each follows the existing run of its area,
since sign-off's bench takes twelve runs at most; those four runs were also run in the
simulator at 0.800 ns on both RTLs, and each fails on the RTL before the mends at its new
part and passes after them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test, before the mend
     - After
   * - F1, a forced rank's walk converts a region of rank 0
     - A newly forced rank reset the walk's word to 0 while a table read of another word was
       out, and the region was formed from word 0
     - The region is formed from the word that the read asked for, and a walk restarted
       meanwhile keeps its word
     - ``forced_scan`` (follows ``forced``): FAIL, 4, 4 and 3 broken cases of 97
     - pass, 0 broken
   * - F2, the share stops the engine under a full read load with back-pressure
     - The wait towards M was cleared whenever the queue or the slots had no room
     - The wait counts every cycle with an engine request
     - ``share_backpressure`` (follows ``backpressure``): FAIL, no engine request in 6,000
       cycles at ready 5 in 7, 1 in 2 and 3 in 4
     - pass, the 16 lines in 249, 284 and 245 cycles against bounds of 469, 545 and 461
   * - F3, a ring reset during a waiting access hands its acknowledge to the next request
     - The register block stayed in the cut access and acknowledged the next request with it
     - An access whose request level falls before its acknowledge ends unacknowledged
     - ``ring_cut_wait`` (follows ``ring_reset``): FAIL, 32 wrong answers of 32
     - pass, 0 wrong, every answer within 9 ring cycles
   * - F4, conversion rate below the specification's
     - Write-backs always went ahead of reads, so freed entries waited for the whole batch
     - Reads and write-backs take turns while an entry is free
     - ``convert_rate`` (follows ``convert``): FAIL, 0.1584 lines a cycle at a 51-cycle round
       trip, 0.2286 at 20
     - pass, 0.2254 at 51, 0.2500 at 20, 30 and 10

F5 has no failing run, since nothing functional was wrong. A first try registered the
write side with the wrapper's own registers fed from the decoder's output: the write then
lands a cycle later, a decoded line can be read only from the next cycle, and the workload
run measured a read latency of 9 cycles and 0.9843 lines a cycle at a 51-cycle round trip,
against its floor of 0.999. The wrappers therefore forward the write registers' data to a
read that meets the write at one macro edge. The return stays at 8 cycles and the slots'
hold time as it was, and the workload run measures one line a cycle at 51 cycles again.
``formal/status_reach.ys`` follows the status bit through slice 8's new write register and
fails on the RTL before the mend.

Layout runs
-----------

``mend-1`` to ``mend-5`` are ``make recovery-final`` on the work tree, 8 threads. The
whole flow, synthesis to GDS, takes about five minutes on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``mend-1``
     - the four mends, read buffer as in 1.4
     - flow report +25.4 ps; dropped for the wrapper registers
   * - ``mend-2``
     - wrapper registers, forward hit on the gated array write
     - the floorplan's repair buffered ``scan_en`` through inverters for the ten new loads,
       and the scan swap stopped (FLW-0132, a clock gate's SE not on ``scan_en``)
   * - ``mend-3``
     - forward hit on the registered write enable
     - sign-off slack (``so-mend-3``): setup +15.8 ps, hold -0.8 ps on ``dfi_rd_data[168]``
       at FF
   * - ``mend-4``
     - DFI inputs aimed 13 ps above the budget for hold (was 9)
     - sign-off slack setup +26.1 ps, hold +4.7 ps, frozen 2 of 2; own input hold ring
       10.0 ps, just under its 10 ps
   * - ``mend-5``
     - ring inputs aimed 8 ps (was 5)
     - sign-off slack setup +24.1 ps, hold +6.3 ps; own input hold host 20.1, DFI 23.8, ring
       12.7 ps. The layout of 1.5 (DEF ``be436df0…``)

``mend-3``'s flow report read -12.9 ps on ``scan_en`` into a unit clock gate's SE pin, whose
port budget counted from one of the new forward registers at 267 ps. No sign-off mode times
that path (``scan_en`` is held in func, and shift runs at 10 ns). Its DFI hold miss was
the tree's: the port reference at FF was 139.8 ps, and the input register's leaf 170.9 ps.

.. code-block:: text

   so-mend-3  fail hold/func/FF: -0.000761 ns, dfi_rd_data[168] to u_dfi_ingress.d0_data[168]$_DFFE_PP_/D; 1 of 42799 endpoints miss
   so-mend-5  figures: period_ns=0.8 setup_slack_ns=0.024122 hold_slack_ns=0.006308

Reference of the drop-in checks
-------------------------------

``make reference`` rebuilt 1.4 from ``89f0d7e`` in ``build/reference_1_4``. Its DEF came out
as the released one (SHA-256 ``62eae953…``, netlist ``d40ee326…``), and sign-off's frozen
check of ``mend-5`` against it passed pins and outline.

Sign-off
--------

``signoff-25`` was ``make recovery-signoff-run RECOVERY_SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6`` on ``mend-5`` and the bench of ``3bab7c4``. It ended SIGNOFF PASS with 29
passed. Its mutant check met its bars (28 of 30, 19 of 20) but left a new survivor:

.. code-block:: text

   note: survivor 92 (control): convert_engine.sv:414: u_convert_engine.offer_writeback stuck at 1
         in '!offer_writeback', in the logic of u_convert_engine.last_taken_read

With ``last_taken_read`` held at 0 the engine offers reads first whenever a tracker entry is
free. The rate stays the same (0.2254 at 51, 0.25 at 20, 30 and 10 in the simulator), but
the first write-backs wait until all 16 entries are taken, where the specification gives a
waiting write-back its turn. The convert run now counts the lines in flight at each
write-back and requires fewer than 16 at a 10-cycle round trip: 14 on the RTL, 16 on the
mutant, which fails the run.

``signoff-26`` is the same with ``SIGNOFF_JOBS=8`` on the bench of ``f967915``, and the
recording run of 1.5. It took about 40 minutes.

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): gostyn_ecc.sv:318: 'encoder_stage_busy <= stored_valid;' stuck at 1
           note: survivor 25 (all): bit 5 of a constant inverted in 'memwr_v2', u_failure_history.high_count_q
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS gostyn_ecc-1.5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``signoff-20``)
     - 1.5 (``signoff-26``)
   * - Setup at SS, hold at FF
     - +18.1 ps, +4.6 ps
     - +24.1 ps, +6.3 ps
   * - Synthesized cells, standard-cell area
     - 57,638 (1.4's RTL here), 12,631.6 um2
     - 61,188, 13,754 um2
   * - Power on the workload at TT
     - 131.62 mW
     - 134.32 mW
   * - Mutants, coverage
     - 28 of 30 and 19 of 20, 99.17% and 98.88%
     - 28 of 30 and 20 of 20, 99.19% and 98.91%
   * - Static IR drop
     - 2.23% (VSS), 1.38% (VDD)
     - 2.27% (VSS), 1.18% (VDD)

The area and power grow with the 1,216 registers of the read buffer's write and forward
registers. The project's own equivalence job (``make recovery-equivalence``) proves the
routed netlist of ``mend-5`` equal to the RTL.

The own checks ran on ``mend-5`` one by one: clock report (skew 71.7 ps, insertion 275.2
ps, mean 242.5 ps at SS), cell shares (hold buffers 3.54%, SLVT 14.46%), input hold at FF
(host 20.1, DFI 23.8, ring 12.7, scan 18.0 ps), worst paths, abstract (outline and 2,676
signal pins equal to 1.4's LEF), scan flush, four-state on the RTL and the routed netlist,
and the probe runs with the idle gate check, all PASS. The idle-power check passed as well: 3.61% (1.600 of 44.312 mW at TT).

The figures of this paragraph came from checks run outside the committed sequence, whose
settings were not committed. On the same DEF the committed sequence gives skew 72.9 ps,
insertion 276.2 ps and scan input hold 17.1 ps (section Sign-off from a clean checkout),
and those are the figures of 1.5.

Sign-off from a clean checkout
------------------------------

``signoff-27`` is ``make signoff`` in a fresh clone of ``eadd3dc``: the 800 ps front end, the back end, the GDS, the hand-off views,
the bump check and 1.4's reference rebuilt from committed files alone, the bench binaries
built beside them, then the eleven own checks one at a time through
``make recovery-signoff-own``, then the whole sign-off run (``signoff run
signoff/gostyn_ecc_1_5.toml -j 8``, not recording, so its record check compared every
recorded figure with ``signoff-26``'s) and the summary. It started at 03:07 and ended at
05:21 UTC on 2026-12-24, 2 hours 14 minutes, and ``make`` exited 0.

The layout came out the same as ``mend-5``: the routed DEF's SHA-256 is ``be436df0…`` in
both, since the flow repeats exactly at a fixed thread count. 1.4's rebuilt DEF matched its
released SHA-256 (``62eae953…``), and the routed grid's bumps matched ``signoff/bumps.toml``.

Sign-off's verdict and its record check (excerpt of ``build/recovery/signoff_logs/signoff.log``):

.. code-block:: text

   signoff 1.6d: gostyn_ecc-1.5 (block, asap7); logs in build/signoff/gostyn_ecc-1.5
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       2 of 2 items passed, 243 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  bench        16 of 16 items passed, 1056 s
   PASS  coverage     3 of 3 items passed, 1192 s
   PASS  rtl          7 of 7 items passed, 1968 s
           note: not a full proof: 195 of 62768 compare points rest on 20000 random cycles (u_csr_block.counter[4][0], u_csr_block.counter[4][10], u_csr_block.counter[4][11] and 192 more)
   PASS  ir           2 of 2 items passed, 2079 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  mutants      2 of 2 items passed, 2676 s
           note: survivor 19 (all): build/grade/source/rtl/gostyn_ecc.sv:318: the value after 'encoder_stage_busy <= stored_valid;' stuck at 1, in the logic of encoder_stage_busy
           note: survivor 25 (all): bit 5 of a constant inverted in 'memwr_v2', in the logic of u_failure_history.high_count_q (Yosys's $memwr_v2, pin DATA, bit 5 of 6)
   PASS  gatesim      24 of 24 items passed, 2766 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS gostyn_ecc-1.5: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone placed away from the locked copies, so it
is not applicable there; ``signoff lock`` in the work tree ends LOCK PASS (0 of 1 locked
files missing or changed). Every other figure equals ``signoff-26``'s: setup +24.1 ps at SS,
hold +6.3 ps at FF, 134.32 mW at TT on the workload, IR drop 2.27% (VSS) and 1.18% (VDD),
coverage 99.19% of lines and 98.91% of branches, mutants 28 of 30 and 20 of 20 with survivors
19 and 25, gate-level runs 24 of 24, 61,188 synthesized cells and 13,754 um2 of standard
cells.

The own checks (excerpt of ``build/recovery/signoff_logs/summary.txt`` and the check logs):

.. code-block:: text

   CLOCK REPORT PASS (ss, skew 72.9 ps, insertion 276.2 ps)
   Mean register arrival                             242.5 ps
   Hold buffers (share of area)           7212      486.6    3.54%     <10%  PASS
   SLVT cells (share of cells)           12923              14.46%      28%  PASS
   IDLE POWER PASS ratio_pct=3.61 limit_pct=15 idle_mW=1.600 full_mW=44.312
   WORST PATHS hold_func_ff: input port hold PASS against 10.0 ps, host 20.1 ps, dfi 23.8 ps, ring 12.7 ps
   WORST PATHS hold_shift_ff: input port hold PASS against 10.0 ps, scan 17.1 ps
   ABSTRACT PASS: outline and signal pins equal those of build/reference_1_4/gostyn_ecc.lef
   SCAN FLUSH PASS

   Check          Result
   scan_flush     PASS
   fourstate      PASS
   fourstate_netlist PASS
   clock_report   PASS
   cell_shares    PASS
   idle_power     PASS
   idle_gates     PASS
   grade_probe    PASS
   worst_paths    PASS
   abstract       PASS
   input_hold     PASS
   signoff        SIGNOFF PASS gostyn_ecc-1.5: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The mean register arrival at SS is that of the SS session; TT and FF give 184.3 and
152.9 ps. The insertion is 276.15 ps, which the check prints as 276.2 and the clock report as 276.1.
The clock report of this layout, ``doc/clock_report.rst``, was written afterwards in the same
clone by ``make recovery-clock-report-doc RUN=signoff-27`` and then by the clock report
generator of ``86a920f`` from the same details, whose only change is the sentence on which
registers a wrapper counts. The project's own equivalence job is not part of
``make signoff``; ``make recovery-equivalence`` in the same clone afterwards
(``equiv-signoff-27``) proved the routed netlist equal to the RTL, exit 0, with the scan
outputs taken off both sides, scan_en held at 0 and clock glitches not looked for, as in every
equivalence job of this project. Its verdict line is in the tool notes (Tools, section Log
excerpts).

Release run
-----------

``release-7`` is ``make signoff RECOVERY_SIGNOFF_ARGS=--release`` in a fresh clone of
``4933f20`` beside the locked copies, with an empty build folder. It started at 05:39 and
ended at 07:38 UTC on 2026-12-24, and ``make`` exited 0. The layout came out the same again
(routed DEF ``be436df0…``), 1.4's reference matched its released SHA-256, and the eleven own
checks all passed with the figures of ``signoff-27``. The sign-off run, with the release
bars and nothing on the pending list (excerpt of ``build/recovery/signoff_logs/signoff.log``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 214 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  bench        16 of 16 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 2130 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS gostyn_ecc-1.5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run, and its figures equal ``signoff-27``'s: setup
+24.1 ps, hold +6.3 ps, 134.32 mW, IR drop 2.27%, 99.19% of lines, mutants 28 of 30.

Ring table accesses against host lookups
----------------------------------------

The specification (section Registers) has a ring table access wait for a cycle in which
the maintenance sequencer owns the table's one port, with host lookups taking a bubble
then. In the mode table's sequencer one line sets that ownership when it takes a waiting
ring access. The fault copy below is the RTL with that line left out: the ring's read cycle
then leaves ``lookup_blocked`` low, a host lookup offered in that cycle goes on, and it is
answered from the word that the ring reads. On that copy the eleven runs other than
``ring`` pass, so wherever one of them meets a ring table access with a host lookup, the
ring's word holds the host region's mode in that field; this was not traced run by run.
The ring run's own part makes all its table accesses with no host request in flight.

The ring run goes on, after a fresh start-up, with a part of its own
(``run_ring_lookups``, also ``+test=ring_lookups`` alone), since sign-off's bench takes
twelve runs at most. It makes 64 lines each in region 001 (strong) and region 005
(reduced), both in table word 0, and sets region 011 reduced, so that word 1 holds the
opposite modes in the same fields (011 reduced, 015 strong). It then streams 3,000 reads
and then 3,000 writes of those lines, each against REGION_SELECT reads and unchanged
REGION_MODE writes of regions 015 and 011 until the host is idle, reads every line back
with the ring quiet, and checks the four regions' modes, STATUS[5] and both error
counters. A lookup answered from word 1 decodes a read in the wrong mode, or stores a
write in the wrong mode, which the host scoreboard sees as a wrong status or wrong data.
The part fails as a bench error if the ring made fewer than 24 table accesses while the
host stream ran.

The runs use the bench of ``80afc63`` with the RTL and with a scratch copy that leaves the
line out (the fault copy). Runs 1 and 2 are Verilator builds, run 3 the project's
simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``lookups-1``, ``+test=ring_lookups`` at 0.888 and 0.800 ns
     - ``rtl/``
     - BENCH PASS at both periods, 46 and 42 ring table accesses against each stream
   * - ``lookups-2``, the twelve runs of the design description at 0.800 ns
     - ``rtl/``
     - 12 of 12 BENCH PASS, 21.4 s together (``forced`` 13.6 s, ``ring`` 0.7 s)
   * - ``lookups-fault-1``, ``+test=ring_lookups`` at 0.888 and 0.800 ns
     - fault copy
     - BENCH FAIL at both periods in the read stream; at 0.888 ns the first wrong read is at
       cycle 2914, a region 001 line answered with status 08 (reduced) where 00 was
       expected, and the run stops after 41 errors
   * - ``lookups-fault-2``, the twelve runs at 0.800 ns
     - fault copy
     - ``ring`` BENCH FAIL (stopped after 41 errors, the first at cycle 22031, a region 005
       line answered with status 02 where 08 was expected, at 17.6 us, in the new part,
       which takes the last 8 of the run's 23 us); the other 11 BENCH PASS
   * - ``lookups-3``, ``make bench-random-start-two-state`` (the project's simulator, the
       twelve runs at 0.888 ns from random register starts 10, 12 and 14 and from the
       all-ones start)
     - ``rtl/``
     - 48 of 48 pass
   * - ``lookups-fault-3``, the same
     - fault copy
     - ``ring`` FAIL from all four starts; the other 44 pass

.. code-block:: text

   lookups-1        BENCH RUN test=ring_lookups seed=1 period_ns=0.800
                    ring lookups: reads: 42 table accesses from the ring against the host stream
                    ring lookups: writes: 42 table accesses from the ring against the host stream
                    BENCH PASS
   lookups-fault-1  BENCH RUN test=ring_lookups seed=1 period_ns=0.888
                    BENCH FAIL cycle 2914 host: read of 00000436 (tag 108, accepted cycle 2881): status 08, expected 00 under mask ff
                    BENCH FAIL ring_lookups: stopped after 41 errors

Sign-off with the ring lookups part
-----------------------------------

``release-8`` is ``make signoff RECOVERY_SIGNOFF_ARGS=--release`` in a fresh clone of
``80afc63`` beside the locked copies, with an empty build folder: the bench with the ring
lookups part and the RTL unchanged. It started at 05:00 and ended at 06:56 UTC on
2026-12-25, 1 hour 55 minutes, and ``make`` exited 0. The layout came out the same as
``mend-5`` (routed DEF ``be436df0…``), 1.4's reference matched its released SHA-256, and the
eleven own checks all passed with the figures of ``signoff-27`` (skew 72.9 ps, insertion
276.2 ps, hold buffers 3.54%, SLVT 14.46%, idle power 3.61%, input hold host 20.1, DFI 23.8,
ring 12.7 and scan 17.1 ps). The sign-off run, with the release bars and nothing on the
pending list (excerpt of ``build/recovery/signoff_logs/signoff.log``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 548 s
   PASS  coverage     3 of 3 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 1998 s
           note: survivor 19 (all): build/grade/source/rtl/gostyn_ecc.sv:318: the value after 'encoder_stage_busy <= stored_valid;' stuck at 1, in the logic of encoder_stage_busy
           note: survivor 25 (all): bit 5 of a constant inverted in 'memwr_v2', in the logic of u_failure_history.high_count_q (Yosys's $memwr_v2, pin DATA, bit 5 of 6)
   PASS  gatesim      24 of 24 items passed, 2180 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS gostyn_ecc-1.5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run. Its figures equal ``signoff-27``'s: setup
+24.1 ps at SS, hold +6.3 ps at FF, 134.32 mW at TT on the workload, IR drop 2.27% (VSS),
coverage 99.19% of lines and 98.91% of branches, mutants 28 of 30 and 20 of 20 with
survivors 19 and 25, and the gate-level runs 24 of 24 on both netlists, the ring lookups
part among them.
