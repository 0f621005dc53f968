# Gostyn-ECC

Gostyn-ECC is the x4 chipkill codec for one DDR5 channel. It sits between the channel's
transaction queue and the DFI 5.0 data adapter, encodes every 64-byte write line into a
640-bit DRAM line over ten x4 devices, and decodes and corrects every read line. Each region
of the channel is kept in one of two modes: strong, with two check symbols per codeword, and
reduced, with one check symbol per codeword, two shared locator symbols and 48 bits of
metadata per line. Both correct any single device. A conversion engine rewrites a region
between the modes while traffic runs, and a failure history counts corrected errors per
device and forces a rank with a marked device into strong mode. Firmware reaches the block
over the register ring.

The block is one flat level, `gostyn_ecc`, in ASAP7 at 888 ps (1.125 GHz) at the slow
corner, with 18 two-port and 2 single-port SRAM macros and about 58,000 cells. Release 1.1
is a functional ECO on the routed database of release 1.0: the in-flight tracker now loads
the order point's line only when the request queue's head takes a request, so the
conversion engine's clock gate closes while the block idles. Release 1.2 is a grade of 1.1 at
800 ps (1.25 GHz) in the same slot: the same function, pins, outline and port budgets, a new
layout from synthesis on, and 720 spare cells for metal-only fixes. Release 1.3 keeps 1.2's
function, synthesis and placement and rebuilds the clock tree, scan order and hold repair:
its hold buffers take 342.4 um2 in place of 871.2 um2, and it drops into 1.2's slot.

![Placed and routed gostyn_ecc, release 1.3](doc/images/gostyn_ecc_recovery_layout.png)

The picture is made by `make recovery-layout-picture` from the routed 1.3 layout
`recovery-10`. The grade's `grade-8` is in
[doc/images/gostyn_ecc_grade_layout.png](doc/images/gostyn_ecc_grade_layout.png)
(`make grade-layout-picture`) and the 1.1 layout `eco-3` in
[doc/images/gostyn_ecc_layout.png](doc/images/gostyn_ecc_layout.png) (`make eco-layout-picture`).

## Targets and results

Release 1.0 is commit `a5b105f` on `layout-14`, and release 1.1 is the ECO layout `eco-3`
(commit `2e09ede`), cut by the release run `release-2`. Both were signed off again from a
clean checkout of `287fbfa` by `make signoff`: `signoff-7` (1.0) and `signoff-8` (1.1), with
the layouts rebuilt from committed files ([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)).
The 1.25 GHz grade is layout `grade-8`, built by `make grade-final` from commit `58dbcbc`
(a clean clone rebuilt its DEF and netlist byte for byte) and signed off by its recording
run `signoff-9` with every own check passing ([runs/signoff_grade.rst](runs/signoff_grade.rst)).
Release 1.2 is cut by the release run `release-4` from a clean clone of `89ce739`
([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)). One plain `make signoff`
in a fresh clone of `4df0691` then signed off all three in turn: `signoff-10` (1.0),
`signoff-11` (1.1) and `signoff-12` (1.2), with the same figures as in the table.
Release 1.3 is layout `recovery-10`, built by `make recovery-final` from commit `944fe10`,
signed off by its recording run `signoff-15` with every own check passing, and cut by the
release run `release-5` ([runs/signoff_recovery.rst](runs/signoff_recovery.rst)). One plain
`make signoff` in a fresh clone of `53e303f` then signed off all four in turn: `signoff-16`
(1.0), `signoff-17` (1.1), `signoff-18` (1.2) and `signoff-19` (1.3), with the same figures
as in the table ([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)).
The runs and their records are in [runs/](runs/), the grade's in
[runs/grade_layout.rst](runs/grade_layout.rst) and [runs/grade_bench.rst](runs/grade_bench.rst),
and 1.3's in [runs/recovery.rst](runs/recovery.rst).

| Target | Limit | 1.0 (`signoff-7`) | 1.1 (`signoff-8`) | 1.2 grade (`signoff-9`, released by `release-4`) | 1.3 (`signoff-15`, released by `release-5`) | Status |
|---|---|---|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 888 ps (1.2: 800 ps) | setup +21.9 ps (SS), hold +2.3 ps (FF) | setup +21.9 ps (SS), hold +2.4 ps (FF) | setup +20.9 ps (SS), hold +2.7 ps (FF) at 800 ps | setup +18.1 ps (SS), hold +3.8 ps (FF) at 800 ps | met |
| Skew over flops and SRAM clock pins | 80 ps | 31.6 ps (own, SS); sign-off 33.3 ps | 31.6 ps (own, SS); sign-off 33.3 ps | 34.1 ps (own, SS); sign-off 36.8 ps | 66.7 ps (own, SS); sign-off 43.4 ps | met |
| Insertion delay | 350 ps | 266.1 ps at SS | 266.1 ps at SS | 276.2 ps at SS | 271.8 ps at SS | met |
| Mean register arrival (1.2: within 5 ps of 1.1's) | port budgets' reference | 244.7 / 186.8 / 155.6 ps (SS/TT/FF) | the same | 249.3 / 190.2 / 158.5 ps (+4.6 / +3.4 / +2.9) | 241.7 / 184.3 / 153.4 ps (-3.0 / -2.5 / -2.2) | met |
| Hold buffers | under 10% of cell area | 6.33% (9,713 buffers) | 6.33% (9,713 buffers) | 6.62% (10,168 buffers) | 2.71% (4,799 buffers) | met |
| SLVT cells | 28% at most | 10.42% | 10.42% | 9.65% | 10.88% | met |
| Idle standard-cell power | 15% of full load | 5.90% (2.246 of 38.102 mW, TT) | 3.77% (1.435 of 38.101 mW), ECO target 4.5% | 3.47% (1.510 of 43.554 mW, at 800 ps) | 3.66% (1.490 of 40.667 mW, at 800 ps) | met |
| Static IR drop per rail | 3% | 2.07% (VSS), 1.19% (VDD) | 2.07% (VSS), 1.19% (VDD) | 2.26% (VSS), 1.18% (VDD); about 2.33% at 2.22 mW a macro (estimate) | 2.23% (VSS), 1.38% (VDD); macro power as for 1.2 | met (macro power assumed) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss | no miss | no miss | met |
| Outline and pins | 27,971 um2 at most; 1.2: 1.1's | 236.52 x 118.26 um | unchanged (frozen) | pins and outline frozen against 1.1; abstract equal to 1.1's | pins and outline frozen against 1.2; abstract equal to 1.2's | met |
| Write and read throughput | 72 GB/s each (1.2: 80) | 72.07 GB/s each | 72.07 GB/s each | 80.00 GB/s each | 80.00 GB/s each | met |
| DFI read data to host return | 10 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | met |
| Tracker match against every in-flight line | one cycle | one cycle, timed at 888 ps | one cycle, timed at 888 ps | one cycle, timed at 800 ps | one cycle, timed at 800 ps | met |
| Gate-level bench on both netlists | every run passes | 12 of 12 from every start | 12 of 12 from every start | 12 of 12 from every start | 12 of 12 from every start | met |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | 0 router and 0 DRC violations, LVS pass | 0 router and 0 DRC violations, LVS pass | 0 router and 0 DRC violations, LVS pass | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.9% | 99.2% and 98.9% | 99.2% and 98.9% | 99.2% and 98.9% | met |
| Scan | every chain shifts | 32 chains flushed | 32 chains flushed | 32 chains flushed | 32 chains flushed | met |
| Convert unit gate in idle (1.1's own target) | closed | open 1,241 of 1,241 idle cycles (listed miss) | closed, 0 of 1,241 | closed | closed | met in 1.1 and 1.2 |
| Hold-buffer area (1.3's own target) | half of 1.2's, 435.6 um2 | | | 871.2 um2 (10,168 buffers) | 342.4 um2 (4,799 buffers) | met |
| Standard-cell area (1.3's own target) | below 1.2's 13,162.0 um2 | 12,826.5 um2 | 12,826.8 um2 | 13,162.0 um2 | 12,631.6 um2 | met |
| Full-load standard-cell power at TT (1.3's own target) | 1.2's less half of its hold buffers' 3.119 mW: 41.994 mW | 38.102 mW | 38.101 mW | 43.554 mW | 40.667 mW | met |
| Sign-off power on the workload (1.3's own target) | below 1.2's 133.61 mW | 123.88 mW | 123.78 mW | 133.61 mW | 131.62 mW | met |
| Hold at FF from each input port group, own report (1.3's own target) | 10 ps | | | host 11.8, DFI 5.2, ring 5.2, scan 8.8 ps | host 14.4, DFI 11.1, ring 11.6, scan 13.8 ps | met |

The 1.0 and 1.1 figures of the own checks come from this tree's runs on the rebuilt layouts,
and equal those of `signoff-4`. The ECO's frozen check finds the placement, clock tree, pins
and outline of 1.0 unchanged: 4 cells added, none removed, resized or moved, 9 nets routed
again. The grade's frozen check finds the pins and outline of 1.1 unchanged.

## Status

Releases 1.0 and 1.1 are **signed off**, now also from a clean checkout. `make signoff` in
a fresh clone of `287fbfa` rebuilt both layouts and ended SIGNOFF PASS on 1.0 (`signoff-7`,
28 passed, the lock check not applicable without the locked copies beside the clone) and on
1.1 (`signoff-8`, 29 passed), with every own check of both passing and figures equal to
those of `signoff-5` and `signoff-6` ([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)).
A clean checkout of `fbf642f` had failed the ECO's run, because nothing on its sign-off path
synthesized the patched copy that its configuration reads; the ECO's sign-off targets now
depend on everything that configuration names. Release 1.1 is cut by `release-2`, and
[doc/release.rst](doc/release.rst) says what each release contains.

Release 1.2, the 1.25 GHz grade, is **signed off and released**. Its recording run
`signoff-9` on `grade-8` ended SIGNOFF PASS (29 passed, the rest not applicable) at 800 ps,
with setup +20.9 ps at SS and hold +2.7 ps at FF, 1.1's pins and outline kept (frozen
check) and the period and throughput goals met. `make signoff GRADE_SIGNOFF_ARGS=--release`
in a clean clone of `89ce739` rebuilt the three layouts and made the release run `release-4`:
SIGNOFF PASS gostyn_ecc-grade, 30 passed, record 22 of 22 within `signoff-9`'s figures. Every
own check of the three releases passed in that clone, among them the grade's mean register
arrival within 5 ps of 1.1's (4.6 ps at SS, 2.9 ps at FF).

Releases 1.0 to 1.2 are signed off by one clean-checkout `make signoff`. In a fresh clone of
`4df0691` beside the locked copies it rebuilt the three layouts (1.0's netlist and the ECO's
and grade's DEFs byte-identical to the released ones), ran every own check of the three,
then the three whole sign-off runs one at a time, and exited 0 after 2 hours 4 minutes:
SIGNOFF PASS gostyn_ecc (`signoff-10`, 29 passed, lock 3 of 3), gostyn_ecc-eco (`signoff-11`,
30 passed) and gostyn_ecc-grade (`signoff-12`, 30 passed), each with its record within
bounds and every own check passing
([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)). CI on a clean clone of
`4df0691` passed in 14.6 minutes.

Release 1.3 is **signed off by its recording run**. `signoff-15`, the recording run on
`recovery-10`, ended SIGNOFF PASS (29 passed, the rest not applicable): setup +18.1 ps at SS
and hold +3.8 ps at FF at 800 ps, 131.62 mW, 1.2's pins and outline kept (frozen check), and
the goals on period, throughput, cell area and power met. Every own check passes: the hold
buffers take 342.4 um2 against the 435.6 um2 allowed (half of 1.2's), full-load
standard-cell power is 40.667 mW against 41.994 mW, every input port group keeps at least
11.1 ps of hold at FF, the mean register arrival is 3.0 ps (SS) and 2.2 ps (FF) before 1.1's,
and skew is 66.7 ps with every designed offset in it. Release 1.3 is **released** by the
release run `release-5` (`signoff run --release` on commit `1d60ea2`, in this checkout):
SIGNOFF PASS gostyn_ecc-recovery, 30 passed, record 22 of 22 within `signoff-15`'s figures,
nothing open. CI on a clean clone of `1d60ea2` passed locally (19 passed, the one listed
miss).

All four releases are signed off by one clean-checkout `make signoff`. In a fresh clone of
`53e303f` beside the locked copies, with an empty build folder and nothing else running, it
rebuilt the four layouts (1.0's netlist and DEF and the DEFs of the ECO, the grade and 1.3
byte-identical to the released ones), ran every own check of the four, then the four whole
sign-off runs one at a time, and exited 0 after 3 hours 12 minutes: SIGNOFF PASS gostyn_ecc
(`signoff-16`, 29 passed, lock 3 of 3), gostyn_ecc-eco (`signoff-17`, 30 passed),
gostyn_ecc-grade (`signoff-18`, 30 passed) and gostyn_ecc-recovery (`signoff-19`, 30
passed), each with its record 22 of 22 within bounds and every own check passing
([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)).

1.3 takes the grade's placed database and builds in `build/recovery/` with its own settings
(`flow/recovery/`), layout constraints (`constraints/recovery/`) and sign-off configuration
(`signoff/gostyn_ecc_recovery.toml`, whose `[frozen]` start is 1.2's routed DEF with pins and
outline kept). Nothing ahead of global placement changes, so CI's grade flow (synthesis,
placement, floorplan check and early checks) covers 1.3's start as well.

The ECO is made as a block owner makes one after tape-out freeze. The frozen RTL and scripts
are unchanged, so `make` still rebuilds the 1.0 database. The RTL change and a test change
are patches in [eco/](eco/) that make applies to a copy, and the layout change is the stage
`flow/eco_match_load.tcl` on the routed 1.0 database, with every start cell locked. The 1.0
layout has no spare cells, so the ECO adds cells and is not metal-only
([doc/integration.rst](doc/integration.rst)).

The grade is a new layout of the same patched RTL from synthesis on, in `build/grade/`, with
its own constraints at 800 ps (`constraints/grade/`), settings (`flow/grade/`) and sign-off
configuration (`signoff/gostyn_ecc_grade.toml`, whose `[frozen]` start is 1.1's routed DEF
with pins and outline kept). It closed by layout alone: no RTL change, no added stage.

Closed in this round:

- Release 1.3 (`recovery-10`, `signoff-15`): each SRAM's clock gate one tree level early,
  the scan chains re-ordered on the built tree, the input-port leaves sized up, hold
  repaired once on global routes with the RVT delay cells and aimed higher at the inputs,
  and no delay buffer ahead of the root. Hold buffers fall from 10,168 (871.2 um2) to 4,799
  (342.4 um2), full-load standard-cell power from 43.554 to 40.667 mW, sign-off power from
  133.61 to 131.62 mW, the block's worst hold at FF rises from +2.7 to +3.8 ps and the
  inputs' from +5.2 to at least +11.1 ps ([runs/recovery.rst](runs/recovery.rst)).
- What 1.2's hold buffers draw, by class (3.119 mW at full load, `make grade-hold-power`),
  the hold-buffer table of 1.3 beside 1.2's (`hold_recovery`), the input port hold by
  group (`input_hold`) and an endpoint slack histogram in the worst-path report.
- The spare trial's 2 removed cells are the two freed ties, as the frozen check's own
  netlists show (`so-spare-2`).
- A clean-checkout `make signoff` of all four releases in one run (`signoff-16` to
  `signoff-19`, 3 hours 12 minutes, every own check passing).

Open in this round: nothing. The weaknesses below stay listed.

Known weaknesses, found by runs, probes or reasoning and not yet closed:

- Mutants 19, 25 and 105 survive sign-off's mutant check, the same three on 1.0, 1.1, the
  grade and 1.3. The probe bench's idle gate check catches 19 on all three copies, and
  `make mutant-proofs` proves 25 and 105 equal to the design at every port. These stand
  outside sign-off, because its bench may not reach inside the design.
- The probe bench's runs (`test=parity`, `test=mode_race`, `test=ring_breach` and the idle
  gate check) reach inside the design and stand outside `design.json`, so sign-off's bench,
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
  walks every port and takes about an hour of each whole run; the time-outs are tripled.
- The mean register arrival sits near the edge of its 5 ps window: 4.6 ps over 1.1's at SS
  on the grade, with x16f the largest root size on offer, and 3.0 ps under it on 1.3, where
  the root is already the smallest size and the grade's delay buffer is gone.
- The decoder's D1 line sums, the worst setup class of the grade and of 1.3, lose about
  60 ps to the tree because the DFI input registers that launch them are among the tree's
  latest sinks. The same late clock is what the DFI inputs' hold must cover. Three ways of
  clocking the input registers early failed, and the DFI inputs' 10 ps of hold needed the
  repair aimed 9 ps higher there, which broke that class's setup once (`recovery-8`) and
  passed with the input leaves sized up (`recovery-10`); which of the two made the
  difference is not separated ([runs/recovery.rst](runs/recovery.rst)).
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
  (`spare-1`: an island's two inverters put in series into one register's output net, in
  metal alone) passed sign-off's frozen, equivalence, timing, DRC and LVS checks against the
  routed grade (`so-spare-1`, [runs/spare_trial.rst](runs/spare_trial.rst)), but no spare
  flop or clock gate has been used, and its net lay 20 um from its island.
- 1.0's stage signatures do not count `flow/route.mk` as a floorplan input, although the
  floorplan's repair reads its margins. 1.0's margins have never changed, so its layout is
  not affected; the grade's signature counts the file.
- The grade's figures of IR drop at a macro power scaled to 1.25 GHz are an estimate scaled
  from sign-off's drop and power, not an analysis.

Closed before: a clean-checkout `make signoff` of 1.0, 1.1 and the grade in one run
(`signoff-10` to `signoff-12`), the first change through the grade's spare cells
(`spare-1`), the grade's layout at 800 ps with its spare cells, its mean arrival held to
1.1's and every own check of it, the held bench at 800 ps, mutant 19 caught on every copy by
the idle gate check, the worst-path report in mode `shift`, the full RTL and its testbench, coverage and mutants over their bars, the
write-buffer parity path, the mode race with the end-of-region table write, requests to a
busy ring node, the reference model and the Murphi models of conversion ordering (with
the match register under both load rules), placement and routing at 888 ps on the designed
floorplan, the clock tree, the `scan_en` tree's slew, the GDS, power and static IR drop, DRC
and LVS, scan, equivalence, the hand-off views with their SDCs checked against the block's,
and release 1.1's ECO.

The outline is fixed with the RTL ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)): a die of
236.52 by 118.26 um (27,971 um2, the locked goal). The design has about 58,000 cells
against the estimate of 50,000; the specification says why.

The documents are in [doc/](doc/): the specification, the interface, the integration notes,
the clock reports of 1.1, of the grade and of 1.3, the design review and the release note.

## Using the repository

| Command | What it does |
|---|---|---|
| `bash .ci/run` | The test command, in four groups side by side: lock, design, bench, coverage and mutants through the sign-off command; random starts, the probe bench with its listed miss on 1.0, the ECO's patched copy with its sign-off bench and the idle gate check that must pass there, and the grade's sign-off bench at 800 ps; the mutant proofs; synthesis, placement, the floorplan check, equivalence of the placed netlist and the early constraint checks, and the grade's synthesis, placement, floorplan check and early checks |
| `make bench` | Every bench run in the simulator |
| `make bench-random-start` | Every bench run from three random starts and from all ones, in both simulators |
| `make bench-probe` | The probe bench: parity error, mode race, ring breach and the idle gate check |
| `make mutant-proofs` | The proofs that mutants 25 and 105 change nothing at the ports |
| `make fourstate` | The four-state reset check |
| `make model-check` | The reference model's proofs and a check of the committed vectors |
| `make model` | The Murphi models of conversion ordering, under both match-load rules (needs rumur; about eight minutes; not in CI) |
| `make synth`, `make place`, `make route`, `make gds` | The 1.0 flow, stage by stage, each stage redone when its inputs change |
| `make eco` | One repair round on the routed 1.0 database (repair on extracted parasitics, incremental route) |
| `make eco-source`, `make eco-bench`, `make eco-probe` | The ECO's patched copy, and the bench and probe bench on it |
| `make eco-gds`, `make eco-handoff` | The ECO stage on the routed 1.0 database, its GDS, and its hand-off views in `build/eco/handoff/` |
| `make eco-equivalence` | The ECO netlist proved equal to the patched RTL |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC per mode, in `build/handoff/` |
| `make handoff-sdc-check` | Each hand-off SDC against the block's own, on the routed netlist |
| `make own-checks`, `make own-checks-selftest` | Clock report, hold-buffer and SLVT shares, idle power and scan flush, and each seen to fail on a bad input |
| `make worst-paths` | The worst setup and hold paths of a routed layout (`PATHS_DEF`, `PATHS_SPEF`) |
| `make clock-report-doc RUN=NAME`, `make eco-clock-report-doc RUN=NAME` | Writes doc/clock_report.rst from the routed 1.0 or ECO layout |
| `make grade-source`, `make grade-synth`, `make grade-place`, `make grade-gds` | The grade's patched copy at 800 ps, its synthesis and its flow, stage by stage, in `build/grade/` |
| `make grade-final`, `make grade-handoff` | The root-size stage on the routed grade, its GDS in `build/grade/final/`, and its hand-off views in `build/grade/handoff/` |
| `make grade-bench-held`, `make grade-probe` | The twelve bench runs at 800 ps, and the probe bench with the mode race aligned to 112 ring cycles |
| `make grade-spare-trial`, `make grade-spare-trial-signoff` | The spare-cell trial on the routed grade (an inverter pair from one island, in metal alone), and sign-off's logic, timing, layout and deck checks on it against the routed grade |
| `make grade-signoff-run`, `make grade-signoff-checks` | The grade's whole sign-off run, and its own checks (those of the ECO, the probe bench, the worst paths in both modes and the abstract against 1.1's) |
| `make grade-layout-picture`, `make grade-clock-report-doc RUN=NAME` | The grade's layout picture, and doc/clock_report_grade.rst |
| `make recovery-cts`, `make recovery-grt`, `make recovery-route`, `make recovery-final` | 1.3's stages from the grade's placed database, each redone when its inputs change: the tree with the macro gates one level up, the scan re-order and setup repair; global route with hold repair; detailed route; the root stage, extraction and GDS in `build/recovery/final/` |
| `make recovery-handoff`, `make recovery-equivalence` | 1.3's hand-off views in `build/recovery/handoff/`, and its routed netlist proved equal to the grade's RTL |
| `make recovery-signoff-run`, `make recovery-signoff-checks` | 1.3's whole sign-off run, and its own checks (the grade's, the hold-buffer table with cell area and power against 1.2's, and hold by input port group) |
| `make recovery-layout-picture`, `make recovery-clock-report-doc RUN=NAME` | 1.3's layout picture, and doc/clock_report_recovery.rst |
| `make hold-power`, `make grade-hold-power`, `make input-hold` | Power of the hold buffers by class in the idle power check's windows; hold at FF from each input port group against 10 ps |
| `make signoff` | Everything from a clean checkout: the layouts and views of 1.0 and the ECO, with the grade's and then 1.3's beside them (and the bench binaries), then the own checks of the four side by side, then the four sign-off runs one at a time with nothing beside them, then each release's summary of its own checks and its run; `GRADE_SIGNOFF_ARGS=--release` or `RECOVERY_SIGNOFF_ARGS=--release` makes the grade's or 1.3's run its release run; about 3 hours 12 minutes for the four releases (`signoff-16` to `signoff-19`) |

The project needs the installed sign-off command `signoff`; only its SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts
and the ASAP7 platform are used where they are installed, and nothing from them is copied
here.

| Folder | Contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0, frozen) |
| `eco/` | The ECO's patches to the RTL and the bench, applied to a copy |
| `grade/` | The grade's patch to the bench (the race run's step), applied to a copy after the ECO's |
| `macros/`, `tests/models/` | Simulation models of the two SRAM macros and of the clock-gate cell |
| `tb/` | The self-checking top-level testbench and the probe bench |
| `model/` | The reference model, its proofs and the Murphi models |
| `formal/` | The mutant proofs |
| `tests/cases/` | Vectors written by `model/gen_vectors.py`, and the mutant patches |
| `constraints/` | One SDC per mode (`func`, `shift`) and the layout's constraints with `scan_en` free; the grade's at 800 ps in `constraints/grade/`, and 1.3's layout constraints in `constraints/recovery/` |
| `flow/` | Floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO and hand-off scripts; the grade's settings and stages in `flow/grade/`, 1.3's in `flow/recovery/` |
| `scripts/` | The project's own checks and report generators |
| `signoff/` | The sign-off configurations of 1.0, the ECO, the grade and 1.3, the common settings, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes, clock report, design review, release note |
| `runs/` | The run table and the records of runs that decided something |
