===================
Gostyn-ECC releases
===================

Gostyn-ECC is the x4 chipkill codec for one DDR5 channel, one flat level (``gostyn_ecc``) in
ASAP7. Release 1.0 is the design at 888 ps, 1.1 is a functional ECO on its routed database,
1.2 is a grade of 1.1 at 800 ps in the same slot, 1.3 is a hold recovery of 1.2 that drops
into 1.2's slot, and 1.4 adds a firmware control bit to 1.3 in metal alone. Release 1.5 is
a new layout of 1.4's function with four RTL faults mended and the read buffer's macro write
registers restored, in the same slot. Releases 1.0 to 1.4 were built and signed off from
commit ``89f0d7e``, where one ``make signoff`` in a fresh clone of ``90e933c`` had rebuilt
the five layouts and signed off all five (``signoff-21`` to ``signoff-24`` and
``release-6``, ``runs/signoff_clean_checkout.rst``). The build of this tree makes 1.5 only.

Release 1.5
===========

Release 1.5 is built from ``rtl/``, which holds 1.4's function (the patches of 1.1 and 1.4
folded in) with four faults mended (design review, rows F1 to F4): a forced rank's engine
no longer converts a region of rank 0, the engine's share holds under a full host read load
with DFI back-pressure, a ring reset during an access that waits for a unit no longer hands
that access's acknowledge to the next request, and an idle-host conversion reaches the
specification's rate. The read buffer's nine macros are registered beside them again (F5),
with a forward path that keeps the return at eight cycles. Each fault has a testbench case
that fails on the RTL before the mend and passes after it (``runs/release_1_5.rst``).

1.5 is a new layout from synthesis (``mend-5``): the grade's front end (``mk/grade.mk``,
synthesis, floorplan, spare islands and placement at 800 ps) and 1.3's back end
(``mk/recovery.mk``, tree with arrival by sink class, scan order, repair, routing and root
size), built by ``make recovery-final`` on the work tree committed as ``7d293d1``. Its
sign-off configuration is ``signoff/gostyn_ecc_1_5.toml``, whose ``[frozen]`` start is 1.4's
routed DEF, rebuilt from ``89f0d7e`` by ``make reference`` and checked against 1.4's released
SHA-256, with pins and outline kept. The integration notes, section Release 1.5, say what
changes for an integrator.

The recording run ``signoff-25`` (``signoff run signoff/gostyn_ecc_1_5.toml --record -j 6``
on ``mend-5`` and the bench of ``3bab7c4``) ended SIGNOFF PASS with 29 passed, but its mutant
check left a new survivor, 92, which the convert run now catches (``runs/release_1_5.rst``).
The recording run ``signoff-26`` (the same with ``-j 8``, on the bench of ``f967915``) ended
SIGNOFF PASS gostyn_ecc-1.5 with 29 passed and antenna, rebuilt, levels, faults and record
not applicable: setup +24.1 ps at SS and hold +6.3 ps at FF at 800 ps, 134.32 mW at TT on
the workload, frozen pins and outline unchanged against 1.4, bench, coverage (99.2% of
lines, 98.9% of branches), mutants (28 of 30, 20 of 20) and the gate-level runs on both
netlists passing, and the goals on period and throughput met.

1.5 is signed off by ``signoff-27``, one ``make signoff`` in a fresh clone of ``eadd3dc``.
It rebuilt the layout from committed files alone, the same as ``mend-5`` (routed DEF
SHA-256 ``be436df0…``), with its views and 1.4's reference, and ran the eleven own checks,
all PASS, and the whole sign-off run, which ended SIGNOFF PASS gostyn_ecc-1.5 with 29
passed; its record check found all 47 recorded figures equal to ``signoff-26``'s, and
``make`` exited 0. The project's own equivalence job proves the routed netlist EQUIVALENT.
The clock report of this layout (per-macro insertion, skew, hold-buffer share and the
idle-to-full power ratio) is ``doc/clock_report.rst``, written from ``signoff-27``. The run
and its excerpts are in ``runs/release_1_5.rst``, section Sign-off from a clean checkout.
Release 1.5 is cut by the release run ``release-7``: ``make signoff
RECOVERY_SIGNOFF_ARGS=--release`` in a fresh clone of ``4933f20``, which rebuilt the same
layout, passed every own check and ended SIGNOFF PASS gostyn_ecc-1.5 with 30 passed, lock
and record (47 of 47 against ``signoff-26``) among them.

The bench's ring run goes on with a part that meets the ring's table accesses with host
lookups (specification, section Registers): host reads and writes stream to regions 001
(strong) and 005 (reduced) of table word 0 while the ring reads and rewrites the modes of
regions 015 and 011 of word 1, which holds the opposite modes in the same fields. It passes
on the RTL and fails on a copy whose sequencer does not take the port for a ring access
(``runs/release_1_5.rst``, section Ring table accesses against host lookups). The release
run ``release-8``, the same command in a fresh clone of ``80afc63``, which adds the part,
rebuilt the same layout, passed every own check and ended SIGNOFF PASS gostyn_ecc-1.5 with
30 passed and every figure equal to ``signoff-27``'s.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.5 (``mend-5``, ``signoff-27``)
     - Status
   * - Clock period at SS
     - 800 ps
     - setup +24.1 ps (SS), hold +6.3 ps (FF)
     - met
   * - Skew, insertion
     - 80 ps, 350 ps
     - 72.9 ps and 276.2 ps (own, SS; clock report)
     - met
   * - Mean register arrival
     - within 5 ps of 1.1's
     - 242.5 / 184.3 / 152.9 ps (own, SS/TT/FF)
     - met
   * - Hold buffers, SLVT cells
     - under 10% of area, 28% at most
     - 3.54% (7,212 buffers), 14.46%
     - met
   * - Idle standard-cell power
     - 15% of full load
     - 3.61% (1.600 of 44.312 mW)
     - met
   * - Static IR drop
     - 3% a rail
     - 2.27% (VSS), 1.18% (VDD)
     - met
   * - Outline and pins
     - 1.4's
     - frozen 2 of 2, abstract equal (own)
     - met
   * - Throughput, read return
     - 80 GB/s each, 10 cycles
     - 80.00 GB/s each, 8 cycles
     - met
   * - Macro inputs and read data registered beside each macro
     - physical requirement 3
     - every macro, the read buffer's again
     - met
   * - Conversion rate, idle host
     - about 0.23 at 51 cycles, 0.25 below 45
     - 0.2254 at 51, 0.2500 at 30, 20 and 10
     - met
   * - Mutants, coverage
     - 26 of 30 and 14 of 20, 90%
     - 28 of 30, 20 of 20; 99.2% and 98.9%
     - met
   * - Input hold at FF by port group (own)
     - 10 ps
     - host 20.1, DFI 23.8, ring 12.7, scan 17.1 ps
     - met
   * - Equivalence of the routed netlist (own)
     - proved
     - EQUIVALENT
     - met

Known weaknesses
----------------

- Sign-off's bench takes twelve runs at most, so each of the four tests of the faults mended in 1.5 runs at the end of the existing run of its area (``convert``, ``forced``, ``backpressure``, ``ring_reset``), and so does the part that meets ring table accesses with host lookups (``ring``); a failure there shows as that run's failure.
- The ring lookups part meets the ring's table accesses with host lookups on one pair of table words, at one region shift and one seed, and shows a lookup let through only where the ring's word holds another mode in the host region's field. Which other runs meet ring table accesses with host lookups was not traced.
- The conversion-rate test's floors (0.21 lines a cycle at a 51-cycle round trip, 0.24 at 20) lie 8% and 4% under the specification's figures, so a smaller loss of rate passes it.
- Mutants 19 and 25 survive sign-off's mutant check and are answered outside it (idle gate check, ``make mutant-proofs``).
- The probe bench reaches inside the design, so sign-off's bench, coverage and gate-level checks do not run it.
- The order-point model's cases E and F caught their faults only in diagnostic runs.
- During a conversion the host scoreboard masks status bit 3, so a wrongly decoded format shows only as bad data.
- In reduced mode, poison plus a single device error decodes as correctable for 9 of 65,535 error classes a device.
- The bench sees CONTROL.history_hold only from the ports: not the exact edge, not held lines in reduced regions, on a saturated word or against a HISTORY_COUNT clear.
- The hand-off SDCs use one reference pin for all corners (up to 2.2 ps off at SS).
- The hold margin at FF is small (+6.3 ps at sign-off), and no top has timed the block flat.
- Sign-off's port reference can switch to another register of the same mean arrival, which moves the worst port path by a few tenths of a ps.
- The skew over flops and SRAM clock pins is 72.9 ps (own, SS) of the 80 ps limit; the read buffer's forward registers, behind their own clock gates, are the latest sinks.
- The macro clock offset and macro hold buffers rest on the kit's placeholder SRAM models, and the IR drop at a macro power scaled to 1.25 GHz is an estimate.
- Hold repair uses RVT delay cells that the platform bars, whose pin access only this layout's checks show.
- The mode race at 800 ps with the default step reaches the probe's offset -8 only at its last round trip.
- The input-port leaf drivers are sized to SLVT ICGx5 and BUFx12f as in 1.3, which 1.3's review found recoverable.
- The forced-rank case sweeps the mark's delay around the windows that this RTL's timing gives (d of 121 to 124 cycles for rank 4 and 153 to 156 for rank 5 at a 12-cycle round trip), with ranks 4 to 7, subchannel 0 and a few fields only. A design with other timing could meet the fault outside the swept range.
- The share case's bound is about twice what 1.5 takes, it times the engine at the DFI port, and it checks neither the at-most-one-in-N side nor the host's rate.
- The ring cut case never needs the error-and-retry path on 1.5, does not check that the cut HISTORY_COUNT clear took effect, and tries only a MARK_THRESHOLD write and an ID read.
- The rate case measures the middle 192 of 256 write-backs of a conversion to reduced only, and its 30- and 10-cycle rates have no floor.


Targets and results of 1.0 to 1.4
=================================

The figures of 1.0 and 1.1 come from their clean-checkout runs ``signoff-7`` and
``signoff-8``, those of 1.2 from its recording run ``signoff-9`` and those of 1.3 from its
recording run ``signoff-15`` and those of 1.4 from its recording run ``signoff-20``, each
with the release's own checks ("own" in the table). The
own checks of 1.0 and 1.1 were run in this tree on the rebuilt layouts, and their figures
equal those of ``signoff-4``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 (``signoff-7``)
     - 1.1 (``signoff-8``)
     - 1.2 (``signoff-9``, released by ``release-4``)
     - 1.3 (``signoff-15``, released by ``release-5``)
     - 1.4 (``signoff-20``, released by ``release-6``)
     - Status
   * - Clock period at SS, 0.63 V, 100 C
     - 888 ps (1.2 to 1.4: 800 ps)
     - setup +21.9 ps (SS), hold +2.3 ps (FF)
     - setup +21.9 ps (SS), hold +2.4 ps (FF)
     - setup +20.9 ps (SS), hold +2.7 ps (FF) at 800 ps
     - setup +18.1 ps (SS), hold +3.8 ps (FF) at 800 ps
     - setup +18.1 ps (SS), hold +4.6 ps (FF) at 800 ps
     - met
   * - Skew over flops and SRAM clock pins
     - 80 ps
     - 31.6 ps (own, SS), sign-off 33.3 ps
     - 31.6 ps (own, SS), sign-off 33.3 ps
     - 34.1 ps (own, SS), sign-off 36.8 ps
     - 66.7 ps (own, SS), sign-off 43.4 ps
     - 66.7 ps (own, SS), sign-off 43.3 ps
     - met
   * - Insertion delay
     - 350 ps
     - 266.1 ps at SS
     - 266.1 ps at SS
     - 276.2 ps at SS
     - 271.8 ps at SS
     - 271.8 ps at SS
     - met
   * - Mean register arrival (1.2 and 1.3: within 5 ps of 1.1's)
     - port budgets' reference
     - 244.7 / 186.8 / 155.6 ps (SS/TT/FF)
     - the same
     - 249.3 / 190.2 / 158.5 ps (+4.6 / +3.4 / +2.9)
     - 241.7 / 184.3 / 153.4 ps (-3.0 / -2.5 / -2.2)
     - 241.7 / 184.3 / 153.4 ps (-3.0 / -2.5 / -2.2)
     - met
   * - Hold buffers
     - under 10% of cell area
     - 6.33% (9,713 buffers)
     - 6.33% (9,713 buffers)
     - 6.62% (10,168 buffers)
     - 2.71% (4,799 buffers)
     - 2.71% (4,799 buffers)
     - met
   * - SLVT cells
     - 28% at most
     - 10.42%
     - 10.42%
     - 9.65%
     - 10.88%
     - 10.88%
     - met
   * - Idle standard-cell power
     - 15% of full load
     - 5.90% (2.246 of 38.102 mW, TT)
     - 3.77% (1.435 of 38.101 mW), ECO target 4.5%
     - 3.47% (1.510 of 43.554 mW, at 800 ps)
     - 3.66% (1.490 of 40.667 mW, at 800 ps)
     - 3.66% (1.490 of 40.669 mW)
     - met
   * - Static IR drop per rail
     - 3%
     - 2.07% (VSS), 1.19% (VDD)
     - 2.07% (VSS), 1.19% (VDD)
     - 2.26% (VSS), 1.18% (VDD), about 2.33% at 2.22 mW a macro (estimate)
     - 2.23% (VSS), 1.38% (VDD), macro power as for 1.2
     - 2.23% (VSS), 1.38% (VDD), macro power as for 1.2
     - met (macro power assumed)
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - no miss
     - no miss
     - no miss
     - no miss
     - no miss
     - met
   * - Outline and pins
     - 27,971 um2 at most (1.2 and 1.3: the release before)
     - 236.52 x 118.26 um
     - unchanged (frozen)
     - pins and outline frozen against 1.1, abstract equal to 1.1's
     - pins and outline frozen against 1.2, abstract equal to 1.2's
     - frozen against 1.3 (base layers too), LEF byte-identical
     - met
   * - Write and read throughput
     - 72 GB/s each (1.2 and 1.3: 80)
     - 72.07 GB/s each
     - 72.07 GB/s each
     - 80.00 GB/s each
     - 80.00 GB/s each
     - 80.00 GB/s each
     - met
   * - DFI read data to host return
     - 10 cycles
     - 8 cycles
     - 8 cycles
     - 8 cycles
     - 8 cycles
     - 8 cycles
     - met
   * - Tracker match against every in-flight line
     - one cycle
     - one cycle, timed at 888 ps
     - one cycle, timed at 888 ps
     - one cycle, timed at 800 ps
     - one cycle, timed at 800 ps
     - one cycle, timed at 800 ps
     - met
   * - Gate-level bench on both netlists
     - every run passes
     - 12 of 12 from every start
     - 12 of 12 from every start
     - 12 of 12 from every start
     - 12 of 12 from every start
     - 12 of 12 from every start
     - met
   * - Routing, DRC, LVS
     - clean
     - 0 router and 0 DRC violations, LVS pass
     - 0 router and 0 DRC violations, LVS pass
     - 0 router and 0 DRC violations, LVS pass
     - 0 router and 0 DRC violations, LVS pass
     - 0 router and 0 DRC violations, LVS pass
     - met
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - met
   * - Coverage
     - 90% of lines and branches
     - 99.2% and 98.9%
     - 99.2% and 98.9%
     - 99.2% and 98.9%
     - 99.2% and 98.9%
     - 99.2% and 98.9%
     - met
   * - Scan
     - every chain shifts
     - 32 chains flushed
     - 32 chains flushed
     - 32 chains flushed
     - 32 chains flushed
     - 32 chains flushed
     - met
   * - Convert unit gate in idle (1.1's own target)
     - closed
     - open 1,241 of 1,241 idle cycles (listed miss)
     - closed, 0 of 1,241
     - closed
     - closed
     - closed
     - met in 1.1, 1.2 and 1.3
   * - Hold-buffer area (1.3's own target)
     - half of 1.2's, 435.6 um2
     -
     -
     - 871.2 um2 (10,168 buffers)
     - 342.4 um2 (4,799 buffers)
     - 342.4 um2 (4,799 buffers)
     - met
   * - Standard-cell area (1.3's own target)
     - below 1.2's 13,162.0 um2
     - 12,826.5 um2
     - 12,826.8 um2
     - 13,162.0 um2
     - 12,631.6 um2
     - 12,631.6 um2
     - met
   * - Full-load standard-cell power at TT (1.3's own target)
     - 1.2's less half of its hold buffers' 3.119 mW: 41.994 mW
     - 38.102 mW
     - 38.101 mW
     - 43.554 mW
     - 40.667 mW
     - 40.669 mW
     - met
   * - Sign-off power on the workload (1.3's own target)
     - below 1.2's 133.61 mW
     - 123.88 mW
     - 123.78 mW
     - 133.61 mW
     - 131.62 mW
     - 131.62 mW
     - met
   * - Hold at FF from each input port group, own report (1.3's own target)
     - 10 ps
     -
     -
     - host 11.8, DFI 5.2, ring 5.2, scan 8.8 ps
     - host 14.4, DFI 11.1, ring 11.6, scan 13.8 ps
     - host 15.1, DFI 11.8, ring 11.6, scan 14.5 ps
     - met

Release 1.4
===========

Release 1.4 is release 1.3 with one firmware control bit, CONTROL[1] ``history_hold``, made
in metal alone on 1.3's routed database (specification, section History hold). While the bit
is 1, corrected lines reach COUNT_CORRECTED and the host as before, but add nothing to the
failure history, so a memory test that makes corrected errors on purpose marks no device.
The RTL and bench changes are patches in ``history_hold/``, applied to a copy after ``eco/``
and ``grade/``, so the copy is 1.3's with the bit, and 1.3's bench runs unchanged on it. The
layout stage ``flow/history_hold/eco.tcl`` connects seven spare cells on 1.3's routed and
filled database and routes only the nets it touched (``make history-hold-final``, in
``build/history_hold/``). No cell is added, removed, resized or moved. It drops into 1.3's
slot with the same outline, pins, abstract, port budgets and SDCs, and what changes for an
integrator is in the integration notes, section Release 1.4. Its sign-off configuration is
``signoff/gostyn_ecc_history_hold.toml``, whose ``[frozen]`` start is 1.3's routed DEF with
base layers, pins and outline kept.

Its layout is ``history-3``, built by ``make history-hold-final`` on the work tree that was
then committed as ``377eede`` (``runs/history_hold.rst``), and ``make
history-hold-layout-picture`` draws it as ``doc/images/gostyn_ecc_history_hold_layout.png``.
The recording run ``signoff-20`` (``signoff run signoff/gostyn_ecc_history_hold.toml
--record -j 8`` on the same work tree and layout) ended SIGNOFF PASS with 29 passed and the rest not
applicable: setup +18.1 ps at SS and hold +4.6 ps at FF at 800 ps, 131.62 mW at TT, the
frozen check's base layers, pins and outline unchanged with 0 cells added, moved or resized
and 16 removed (the freed ties), bench, coverage, mutants and the gate-level runs on both
netlists passing, and the goals on period and throughput met. It took 32 minutes and peaked
at 20.2 GB in its process tree.

Release 1.4 is cut by the release run ``release-6``: ``signoff run --release`` on
``signoff/gostyn_ecc_history_hold.toml`` as the last part of one ``make signoff
SIGNOFF_LANES=2 SIGNOFF_LANE_JOBS=6 HOLD_SIGNOFF_ARGS=--release`` in a fresh clone of
``90e933c``. It ended SIGNOFF PASS gostyn_ecc-history-hold with 30 passed (lock, frozen, goals
and record passed, the record 22 of 22 within the figures of ``signoff-20``). Nothing is open
in release 1.4's sign-off. The same make rebuilt all five layouts byte for byte (1.4's DEF
equal to ``history-3``'s), passed every own check of the five, and ended SIGNOFF PASS on 1.0
(``signoff-21``), 1.1 (``signoff-22``), 1.2 (``signoff-23``) and 1.3 (``signoff-24``) as well,
running the sign-off runs two at a time. It exited 0 after 2 hours 40 minutes
(``runs/signoff_clean_checkout.rst``).

Closed in release 1.4:

- CONTROL[1] ``history_hold`` in metal alone through the spare cells, the first functional
  fix that uses them, with its register on a ``register_clock`` leaf, its reset and hold term,
  its read-back and the history's event gate (``history-3``, ``signoff-20``).
- The block's worst hold at FF at 1.3's or better (+4.6 ps against +3.8 ps), which needed one
  more spare buffer on the input ``dfi_rd_data[572]`` once sign-off's port reference had moved
  (``runs/history_hold.rst``, section Hold at FF).
- The four-state check made able to see the bit, on the RTL and on the routed netlist, each
  shown to fail on a copy whose bit has no reset.
- What the 1.3 input-leaf sizing bought, compared from the reports that remain
  (``runs/recovery.rst``, section What the input-leaf sizing bought).
- A clean-checkout ``make signoff`` of all five releases in one run, two sign-off runs at a
  time (2 hours 40 minutes, every own check passing, peak 32.9 GB over the two lanes).

Known weaknesses of 1.4
-----------------------

1.3's weaknesses below hold for 1.4, except that a functional fix has now gone through the
spare cells and that the block's hold at FF is +4.6 ps. These come with 1.4:

- The project's own equivalence job (``make history-hold-equivalence``) does not decide 1.4:
  it ended INCONCLUSIVE with the hints of either synthesis and with three times the search
  budget (3,636 s), while the same job proves 1.3 in a minute. Sign-off's equivalence with the patched copy's synthesis passes, and the netlists of
  1.3 and 1.4 differ in exactly the connections that the stage made.
- The bench cannot see from the ports the exact edge at which the bit changes. It proves one
  clean cut between lines that arrive 8 cycles before the write is sent and lines that arrive
  after its response, and a load one cycle early or late shows only through the stale
  request after a core reset.
- Held lines are tested in strong regions alone. Held lines in reduced regions, engine reads
  while held, a held line on a saturated word and a held line that meets a HISTORY_COUNT
  clear are not tested.
- That counts were still pending when the bit was set is inferred from the drain rate (one
  word every 4 cycles over 80 words), not seen.
- Sign-off reads the block's hold at FF against a port reference that a 0.01 ps move of the
  mean arrival can switch to another register, which moved 1.3's worst port path by 0.4 ps.
  A later metal fix can move it again.

Release 1.3
===========

Release 1.3 is a hold recovery of release 1.2. Its function, synthesis and spare islands are
1.2's, it starts from 1.2's placed database, and it drops into 1.2's slot with the same outline, pins, abstract and
port budgets. From the grade's placed database it builds its own clock tree, with each SRAM's
clock gate one level up the tree, re-orders the scan chains on that tree, repairs hold once
on global routes with the RVT delay cells allowed, and routes (``make recovery-final``, with
the settings in ``flow/recovery/`` and the layout constraints in ``constraints/recovery/``).
The hold buffers fall from 10,168 cells and 871.2 um\ :sup:`2` to 4,799 cells and
342.4 um\ :sup:`2`. The runs that decided it are in ``runs/recovery.rst``, and what changes
for an integrator is in the integration notes, section Release 1.3. It builds in
``build/recovery/`` with its own sign-off configuration, ``signoff/gostyn_ecc_recovery.toml``,
whose ``[frozen]`` start is 1.2's routed DEF with pins and outline kept. Nothing ahead of
global placement changes, so CI's grade flow (synthesis, placement, floorplan check and early
checks) covers 1.3's start as well.

Its layout is ``recovery-10``, built by ``make recovery-final`` from commit ``944fe10``, and
``make recovery-layout-picture`` draws it as ``doc/images/gostyn_ecc_recovery_layout.png``. The
recording run ``signoff-15`` (``signoff run signoff/gostyn_ecc_recovery.toml --record``)
ended SIGNOFF PASS with 29 passed and the rest not applicable: setup +18.1 ps at SS and hold
+3.8 ps at FF at 800 ps, 131.62 mW at TT, the pins and outline of 1.2 kept (frozen check),
static IR drop 2.23%, and the goals on period, throughput, cell area and power met
(``runs/signoff_recovery.rst``). Every own check of 1.3 passes, among them the hold-buffer
area (342.4 um\ :sup:`2` against 435.6, half of 1.2's), the full-load standard-cell power
(40.667 mW against 41.994), the mean register arrival (3.0 ps at SS and 2.2 ps at FF before
1.1's), skew of 66.7 ps with every designed offset in it, and at least 11.1 ps of hold at FF
from every input port group against 10 ps.

Release 1.3 is cut by the release run ``release-5``: ``signoff run --release`` on
``signoff/gostyn_ecc_recovery.toml``, on commit ``1d60ea2`` in the working checkout with the
layout and views of ``944fe10`` in the build folder, ended SIGNOFF PASS gostyn_ecc-recovery
(30 passed; lock, frozen, goals and record passed, the record 22 of 22 within the figures of
``signoff-15``).
Nothing is open in release 1.3's sign-off. A plain ``make signoff`` in a fresh clone of
commit ``53e303f`` rebuilt the four layouts (1.3's DEF byte-identical to ``recovery-10``'s)
and ended SIGNOFF PASS on 1.0 (``signoff-16``), 1.1 (``signoff-17``), 1.2 (``signoff-18``)
and 1.3 (``signoff-19``) in one run, with every own check passing and the same figures. It
exited 0 after 3 hours 12 minutes (``runs/signoff_clean_checkout.rst``).

Closed in release 1.3:

- The hold recovery itself (``recovery-10``, ``signoff-15``): each SRAM's clock gate one tree
  level early, the scan chains re-ordered on the built tree, the input-port leaves sized up,
  hold repaired once on global routes with the RVT delay cells and aimed higher at the
  inputs, and no delay buffer ahead of the root. Hold buffers fall from 10,168
  (871.2 um\ :sup:`2`) to 4,799 (342.4 um\ :sup:`2`), full-load standard-cell power from 43.554
  to 40.667 mW and sign-off power from 133.61 to 131.62 mW. The block's worst hold at FF rises
  from +2.7 to +3.8 ps and the inputs' from +5.2 to at least +11.1 ps (``runs/recovery.rst``).
- What 1.2's hold buffers draw, by class (3.119 mW at full load, ``make grade-hold-power``),
  the hold-buffer table of 1.3 beside 1.2's (``hold_recovery``), the input port hold by
  group (``input_hold``) and an endpoint slack histogram in the worst-path report.
- The spare trial's 2 removed cells, which are the two freed ties, as the frozen check's own
  netlists show (``so-spare-2``).
- A clean-checkout ``make signoff`` of all four releases in one run (``signoff-16`` to
  ``signoff-19``, 3 hours 12 minutes, every own check passing).

Known weaknesses
----------------

These weaknesses were found by runs, probes or reasoning and are not closed. They hold for
1.3, and most of them for the earlier releases too.

- Mutants 19, 25 and 105 survive sign-off's mutant check, the same three on 1.0, 1.1, the
  grade and 1.3. The probe bench's idle gate check catches 19 on all three copies, and
  ``make mutant-proofs`` proves 25 and 105 equal to the design at every port. These stand
  outside sign-off, because its bench may not reach inside the design.
- The probe bench's runs (``test=parity``, ``test=mode_race``, ``test=ring_breach`` and the idle
  gate check) reach inside the design and stand outside ``design.json``, so sign-off's bench,
  coverage and gate-level checks do not run them. The testbench is held, so this stays.
- The order-point model's cases E and F are in the ECO's bench only, since the released
  testbench is held. They were seen to catch their faults in diagnostic runs of a copy of the
  bench in the four-state simulator, not in the shipped test, where the conversion test's
  streaming part already catches the fault of case E. Case E caught its fault at only 3 of
  its 21 offsets with seed 1.
- During a conversion the host scoreboard masks status bit 3, so a read decoded in the wrong
  format shows only as wrong or uncorrectable data, not by its format bit. The testbench is
  held, so this stays.
- In reduced mode, poison plus a single device error decodes as correctable for 9 of 65,535
  error classes a device, as the specification states.
- The hand-off SDCs resolve the port budgets to one reference pin for all three corners, so
  port paths read up to 2.2 ps (SS) and 0.8 ps (FF) off the block's own SDC.
- Sign-off's constraint audit (behind the clocks, sdc, constrained and exceptions checks)
  walks every port and takes about an hour of each whole run, and the time-outs are tripled.
- The mean register arrival sits near the edge of its 5 ps window. It is 4.6 ps over 1.1's at
  SS on the grade, with x16f the largest root size on offer, and 3.0 ps under it on 1.3, where
  the root is already the smallest size and the grade's delay buffer is gone.
- The decoder's D1 line sums, the worst setup class of the grade and of 1.3, lose about
  60 ps to the tree because the DFI input registers that launch them are among the tree's
  latest sinks. The same late clock is what the DFI inputs' hold must cover. Three ways of
  clocking the input registers early failed, and the DFI inputs' 10 ps of hold needed the
  repair aimed 9 ps higher there, which broke that class's setup once (``recovery-8``) and
  passed with the input leaves sized up (``recovery-10``).
- The 123 leaf drivers that clock only input-port registers, sized to SLVT ICGx5 and
  BUFx12f in 1.3, are recoverable. They moved those registers 0.3 ps earlier at the tree
  stage, while the D1 class's setup differs by 19.8 ps between ``so-recovery-8`` and
  ``so-recovery-10``, so the repair's other path and not their clock made that class meet
  (``runs/recovery.rst``, section What the input-leaf sizing bought).
- The block's hold margin at FF is small (+2.3 ps on 1.0, +2.4 ps on 1.1, +2.7 ps on the
  grade, +3.8 ps on 1.3), and a top that times the block flat, with its own tree and
  parasitics, can read hold inside a block a few picoseconds worse than the block's own
  sign-off does. No top has timed this block flat, so whether that margin covers the
  difference is not known.
- 1.3's macro clock offset and its remaining macro hold buffers rest on the kit's placeholder
  SRAM models (50 ps hold, 218 ps clock-to-output, typical only). A real macro moves both.
- 1.3 uses the RVT delay cells that the platform bars. They passed the router and sign-off's
  DRC and LVS on this layout, which is the only evidence of their pin access here.
- The mode race at 800 ps with the default step reaches the probe's offset -8 only at its
  last round trip, so that side of the window has no margin.
- No functional fix has yet gone through the spare cells. A trial that keeps the function
  (``spare-1``, an island's two inverters put in series into one register's output net, in
  metal alone) passed sign-off's frozen, equivalence, timing, DRC and LVS checks against the
  routed grade (``so-spare-1``, ``runs/spare_trial.rst``), but no spare flop or clock gate has
  been used, and its net lay 20 um from its island.
- 1.0's stage signatures do not count ``flow/route.mk`` as a floorplan input, although the
  floorplan's repair reads its margins. 1.0's margins have never changed, so its layout is
  not affected, and the grade's signature counts the file.
- The grade's figures of IR drop at a macro power scaled to 1.25 GHz are an estimate scaled
  from sign-off's drop and power, not an analysis.

Release 1.2
===========

Release 1.2 is a grade of release 1.1 at an 800 ps core clock (1.25 GHz) at SS. It has
1.1's function, the 1.0 RTL with ``eco/rtl.patch``, and it drops into 1.1's slot: the same
outline, pins and port budgets in absolute time, and 1.1's mean register arrival within
5 ps at SS and FF. The layout is new from synthesis on (``make grade-final``), with the
constraints in ``constraints/grade/``, the settings in ``flow/grade/`` and 720 spare cells
for metal-only fixes. It builds in ``build/grade/`` with its own sign-off configuration,
``signoff/gostyn_ecc_grade.toml``, whose ``[frozen]`` start is 1.1's routed DEF with pins and
outline kept. It closed by layout alone, with no RTL change and no added stage. The runs that
decided it are in ``runs/grade_layout.rst`` and ``runs/grade_bench.rst``.

Its layout is ``grade-8``, built by ``make grade-final`` from commit ``58dbcbc``, and a clean
clone of that commit rebuilt its DEF and netlist byte for byte. ``make grade-layout-picture``
draws it as ``doc/images/gostyn_ecc_grade_layout.png``. The recording run
``signoff-9`` ended SIGNOFF PASS (29 passed, the rest not applicable) at 800 ps with every own
check passing, 1.1's pins and outline kept (frozen check) and the period and throughput goals
met (``runs/signoff_grade.rst``).

Release 1.2 is cut by the release run ``release-4``: ``signoff run --release`` on
``signoff/gostyn_ecc_grade.toml``, made by ``make signoff GRADE_SIGNOFF_ARGS=--release`` in a
clean clone of commit ``89ce739`` with the layouts rebuilt from committed files, ended
SIGNOFF PASS gostyn_ecc-grade (30 passed; lock, frozen, goals and record passed, the record
22 of 22 within the figures of the recording run ``signoff-9``). The figures: setup
+20.9 ps at SS and hold +2.7 ps at FF at 800 ps, 80.00 GB/s each way, the pins and outline
of 1.1, static IR drop 2.26% (about 2.33% with the macro power scaled to 1.25 GHz, an
estimate), 133.61 mW at TT. Every own check of the three releases passed in the same clone,
among them the grade's mean register arrival, 4.6 ps (SS) and 2.9 ps (FF) over 1.1's
against a window of 5 ps (``runs/signoff_clean_checkout.rst``). Nothing is open in release
1.2's sign-off.

A later plain ``make signoff`` in a fresh clone of ``4df0691`` rebuilt the same three layouts
(1.0's netlist and the DEFs of the ECO and the grade byte-identical to the released ones) and
ended SIGNOFF PASS on 1.0 (``signoff-10``), 1.1 (``signoff-11``) and 1.2 (``signoff-12``) in one
run of 2 hours 4 minutes, with every own check passing and the same figures. The clean clone
of ``53e303f`` signed 1.2 off again as ``signoff-18``.

Closed with release 1.2: a clean-checkout ``make signoff`` of 1.0, 1.1 and the grade in one
run (``signoff-10`` to ``signoff-12``), the first change through the grade's spare cells
(``spare-1``), the grade's layout at 800 ps with its spare cells, its mean arrival held to
1.1's and every own check of it, the held bench at 800 ps, mutant 19 caught on every copy by
the idle gate check, and the worst-path report in mode ``shift``.

Release 1.1
===========

Release 1.1 is a functional ECO on the routed database of release 1.0. The tracker's copy
of the order point's line now loads only when the request queue's head register takes a
request, so an idle queue leaves the conversion engine's clock gate closed. In 1.0 it
loaded on every cycle with a free head. Nothing changes at the ports or in the registers,
and a firmware or testbench that ran on 1.0 runs unchanged.

The change is ``eco/rtl.patch`` on the frozen RTL, and ``make eco-gds`` applies it to
``layout-14`` as the stage ``flow/eco_match_load.tcl``: four cells are added beside the
match register and the engine gate's OR, nine nets are routed again, and no start cell is
moved, resized or removed. The 1.0 layout has no spare cells, so the change is not
metal-only and needs new base layers. The RTL, scripts and database of 1.0 are unchanged
and still built by ``make``, and the record of 1.0 is below. The ECO is made as a block owner
makes one after tape-out freeze. The RTL change and a test change are patches in ``eco/``
that make applies to a copy, and the ECO stage locks every start cell (integration notes,
section Release 1.1).
The ECO layout is ``eco-3``, drawn by ``make eco-layout-picture`` as
``doc/images/gostyn_ecc_layout.png``, and the record of its runs is
``runs/eco_match_load.rst``.

Release 1.1 is layout ``eco-3``, made by the ECO stage of commit ``2e09ede`` and signed off
on commit ``03a0c0c``. Its figures come from ``signoff-6``, the whole sign-off run of the ECO
configuration (``signoff/gostyn_ecc_eco.toml``) recorded with ``make eco-signoff-run
SIGNOFF_ARGS=--record``, and from the ECO's own checks. The release run ``release-2``,
``signoff run --release`` on the ECO configuration after the recording run, ended SIGNOFF PASS with
the release bars applied and nothing open (30 passed, the record within bounds), so this is
release 1.1.

A clean-checkout ``make signoff`` of ``fbf642f`` signed off 1.0 but failed the ECO's run,
because nothing on its sign-off path synthesized the patched copy that its configuration
reads. The ECO's sign-off targets now depend on everything that configuration names. A clean
checkout of ``287fbfa`` then signed 1.1 off again as ``signoff-8`` (29 passed), with figures
equal to those of ``signoff-6``, and the clean clones of ``4df0691`` and ``53e303f`` as
``signoff-11`` and ``signoff-17`` (``runs/signoff_clean_checkout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Target
     - Limit
     - 1.0 (``signoff-5``)
     - 1.1 (``signoff-6``)
   * - Clock period at SS
     - 888 ps
     - setup +21.9 ps (SS), hold +2.3 ps (FF)
     - setup +21.9 ps (SS), hold +2.4 ps (FF)
   * - Skew, flops and SRAM clock pins
     - 80 ps
     - 31.6 ps at SS (own clock report)
     - 31.6 ps at SS (own clock report)
   * - Insertion delay
     - 350 ps
     - 266.1 ps at SS
     - 266.1 ps at SS
   * - Hold buffers
     - under 10% of cell area
     - 6.33%
     - 6.33%
   * - SLVT cells
     - 28%
     - 10.42%
     - 10.42%
   * - Idle standard-cell power
     - 15% of full load (1.1's own target 4.5%)
     - 5.90%
     - 3.77%
   * - Static IR drop
     - 3% a rail
     - 2.07% VSS, 1.19% VDD
     - 2.07% VSS, 1.19% VDD
   * - Throughput, write and read
     - 72 GB/s each
     - 72.07 GB/s each
     - 72.07 GB/s each
   * - Read latency, DFI to host
     - 10 cycles
     - 8 cycles
     - 8 cycles
   * - Outline
     - 27,971 um2
     - 27,971 um2
     - unchanged (frozen)
   * - Convert unit gate in idle (1.1's own target)
     - closed
     - open 1,241 of 1,241 cycles
     - closed, 0 of 1,241

Routing and DRC are clean, LVS passes, the ECO netlist is proved equal to the
resynthesized patched RTL (equiv) and to the patched RTL (rtl), the gate-level bench
passes on both netlists from every start, coverage is 99.2% of lines and 98.9% of branches,
and 28 of 30 and 19 of 20 mutants are caught, with the same three survivors as 1.0. The
workload power is 123.8 mW at TT.

The ECO's own targets are met: the idle ratio is 3.77% against the 4.5% it set itself,
and the probe bench's idle gate check passes on the patched RTL (convert gate open 0 of
1,241 idle cycles). Sign-off's frozen check finds the placement, the clock tree, the pins
and the outline of 1.0 unchanged (4 cells added, 0 removed, resized or moved, 9 nets routed
again).

Closed in release 1.1: the conversion engine's clock gate open in idle, the four-state
runs of ``test=convert``, ``test=poison`` and ``test=ring`` (the assertion
``one_slot_one_entry`` now compares slots only on a valid move), and the idle power
check's annotation floor, now seen to fail on a SAIF whose instances match no cell, and the
Murphi models of conversion ordering with the match register under both load rules.

Release 1.0
===========

Release 1.0 is ``gostyn_ecc`` at commit ``a5b105f``, on layout ``layout-14``. ``signoff-5``
signed it off again on the tree of release 1.1, with the 1.0 layout rebuilt byte for byte. Its figures come
from ``signoff-4``, the whole sign-off run that ``make signoff SIGNOFF_ARGS=--record`` made on a
clean checkout of commit ``a5b105f``, and from the project's own checks in that run. Later
commits change only documents, run records and CI.

A clean checkout of ``287fbfa`` signed 1.0 off again as ``signoff-7`` (28 passed, the lock
check not applicable without the locked copies beside the clone), with figures equal to
those of ``signoff-5``. The clean clones of ``4df0691`` and ``53e303f`` signed it off as
``signoff-10`` and ``signoff-16`` (29 passed, lock 3 of 3).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, logic frozen at ``fe5ea13``
     - ``rtl/``
   * - Testbench, probe bench, reference model and vectors
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints, one SDC per mode and the layout's own
     - ``constraints/``
   * - Flow from the netlist to GDS, ECO stage and hand-off scripts
     - ``flow/``, ``mk/``, ``tools/``
   * - Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC per mode
     - built by ``make handoff`` into ``build/handoff/`` (not committed)
   * - Specification, interface, integration notes, clock report, design review
     - ``doc/``
   * - Sign-off configuration and locked limits
     - ``signoff/``

Results
-------

The design is signed off: ``signoff-4`` ended SIGNOFF PASS with 28 checks passed and the
rest not applicable, and every own check passed in the same run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Target
     - Limit
     - Measured
     - From
   * - Clock period at SS
     - 888 ps
     - setup +21.9 ps (SS), hold +2.3 ps (FF)
     - ``signoff-4``
   * - Skew, flops and SRAM clock pins
     - 80 ps
     - 31.6 ps at SS
     - own clock report
   * - Insertion delay
     - 350 ps
     - 266.1 ps at SS
     - own clock report
   * - Hold buffers
     - under 10% of cell area
     - 6.33%
     - own cell shares
   * - SLVT cells
     - 28%
     - 10.42%
     - own cell shares
   * - Idle standard-cell power
     - 15% of full load
     - 5.90%
     - own idle power
   * - Static IR drop
     - 3% a rail
     - 2.07% VSS, 1.19% VDD
     - ``signoff-4``
   * - Throughput, write and read
     - 72 GB/s each
     - 72.07 GB/s each
     - ``test=workload``
   * - Read latency, DFI to host
     - 10 cycles
     - 8 cycles
     - ``test=workload``
   * - Outline
     - 27,971 um2
     - 27,971 um2
     - ``signoff-4``

Routing and DRC are clean, LVS and equivalence pass, the gate-level bench passes on both
netlists from every start, coverage is 99.2% of lines and 98.9% of branches, and 28 of 30
and 19 of 20 mutants are caught. The workload power is 123.9 mW at TT, of which 93.6 mW is
the macros' placeholder figure with the specification's 2 mW a macro added.

Closed and open
---------------

Closed in this release: the full RTL and its testbench, coverage and mutants over their
bars, the reference model, placement and routing at 888 ps on the designed floorplan, the
clock tree, the GDS, power and static IR drop, DRC and LVS, scan, equivalence, the hand-off
views, the
``scan_en`` tree's slew (layout constraints with ``scan_en`` free), the idle power
measurement, the RTL assertions from a random start, the write-buffer
parity path, the race of a ring mode write with the end-of-region table write, requests to
a busy ring node, and the hand-off SDCs checked against the block's own in both modes.

The release run ``release-1``, ``signoff run --release`` on the same checkout and layout
after the recording run, also ended SIGNOFF PASS, with the release bars applied and nothing
open. No target is open in this release.

Known weaknesses
----------------

These were the weaknesses of release 1.0 that runs, probes and reasoning found. Those that
still hold are listed under Release 1.3, Known weaknesses.

- The conversion engine's clock gate stays open in idle, a listed miss of the probe bench's
  idle gate check (closed in 1.1).
- Mutants 19, 25 and 105 survive sign-off's check and are answered outside it, by a bench
  check and two proofs.
- The probe bench stands outside sign-off.
- One assertion compares an unknown value in four-state runs (closed in 1.1).
- Poison plus one device error in reduced mode decodes as correctable for 9 of 65,535 error
  classes a device.
- The hand-off SDCs use one reference pin for all corners.
