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

The block is one flat level, `gostyn_ecc`, in ASAP7, with 18 two-port and 2 single-port SRAM
macros and about 61,000 cells (estimated at 50,000) on a die of 236.52 by 118.26 um fixed
with the RTL ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Release 1.5 runs at 800 ps
(1.25 GHz) at the slow corner and drops into the slot of releases 1.2 to 1.4 with the same
outline and pins. It is a new layout of the RTL in `rtl/`, which holds 1.4's function with
four faults mended and the read buffer's macro write registers restored.
[doc/release.rst](doc/release.rst) describes each release.

![Placed and routed gostyn_ecc, release 1.5](doc/images/gostyn_ecc_layout.png)

The picture is 1.5's routed layout `mend-5` (`make recovery-layout-picture`).

## Targets and results

The figures are those of release 1.5 from `signoff-27`, one `make signoff` in a fresh clone
of `eadd3dc`: its sign-off run and the project's own checks ("own"). Its layout is the same
as `mend-5` (routed DEF SHA-256 `be436df0…`), and every sign-off figure equals that of the
recording run `signoff-26`. `80afc63` adds a part to the bench's ring run, and the release
run `release-8` on it gave the same figures; later commits change only documents and run
records.

| Target | Limit | 1.5 | Status |
|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 800 ps | setup +24.1 ps (SS), hold +6.3 ps (FF) | met |
| Skew over flops and SRAM clock pins | 80 ps | 72.9 ps (own, SS); sign-off's port skew 23.6 ps | met |
| Insertion delay | 350 ps | 276.2 ps at SS (own) | met |
| Mean register arrival | within 5 ps of 1.1's 244.7 (SS) and 155.6 ps (FF) | 242.5 / 184.3 / 152.9 ps (own, SS/TT/FF), 2.2 and 2.7 ps early | met |
| Hold buffers | under 10% of cell area | 3.54% (7,212 buffers, 486.6 um2) | met |
| SLVT cells | 28% at most | 14.46% | met |
| Idle standard-cell power | 15% of full load | 3.61% (1.600 of 44.312 mW) | met |
| Static IR drop per rail | 3% | 2.27% (VSS), 1.18% (VDD) | met (macro power assumed) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | met |
| Outline and pins | those of 1.4 | frozen 2 of 2 against 1.4's routed DEF; abstract's outline and signal pins equal (own) | met |
| Write and read throughput | 80 GB/s each | 80.00 GB/s each | met |
| DFI read data to host return | 10 cycles | 8 cycles | met |
| Every macro's inputs and read data registered beside it | physical requirement 3 | the read buffer's nine wrappers register their write side again, with a forward path | met |
| Tracker match against every in-flight line | one cycle | one cycle at 800 ps | met |
| Idle-host conversion rate | about 0.23 lines a cycle at a 51-cycle round trip, 0.25 below about 45 | 0.2254 at 51, 0.2500 at 30, 20 and 10 | met |
| Engine share under a full host read load with DFI back-pressure | a place in every 8 cycles | 16 lines in 251, 284 and 255 cycles at ready 5 in 7, 1 in 2 and 3 in 4 | met |
| Gate-level bench on both netlists | every run passes | 12 of 12 from every start (24 of 24) | met |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.9% | met |
| Scan | every chain shifts | 32 chains flushed (own) | met |
| Input hold at FF by port group (own) | 10 ps | host 20.1, DFI 23.8, ring 12.7, scan 17.1 ps | met |
| Equivalence of the routed netlist with the RTL (own) | proved | EQUIVALENT | met |
| Standard-cell area and power (figures) | none | 13,754 um2; 134.32 mW on the workload at TT | - |

## Status

Release 1.5 is signed off. `signoff-27` is `make signoff` in a fresh clone of `eadd3dc`: it
rebuilt the front end, the back end, the GDS, the hand-off views, the bump check and 1.4's
reference from committed files alone, ran the eleven own checks (scan flush, four-state on
the RTL and on the routed netlist, clock report, cell shares, idle power, idle gates, the
probe runs, worst paths, abstract against 1.4's, input hold), all PASS, and the whole
sign-off run, which ended SIGNOFF PASS gostyn_ecc-1.5 with 29 passed and lock, antenna,
rebuilt, levels and faults not applicable; `make` exited 0 after 2 hours 14 minutes. Its
record check found all 47 recorded figures equal to those of the recording run `signoff-26`.
The lock check has nothing to compare in a clone placed away from the locked copies;
`signoff lock` in the work tree ends LOCK PASS. The frozen check found 1.4's pins and outline
unchanged. The project's own equivalence job (`make recovery-equivalence`, not part of
`make signoff`), run in the same clone afterwards, proves the routed netlist EQUIVALENT to
the RTL. The clock report of this layout is [doc/clock_report.rst](doc/clock_report.rst).
The run is recorded in
[runs/release_1_5.rst](runs/release_1_5.rst), section Sign-off from a clean checkout.

The release run `release-7` (`make signoff RECOVERY_SIGNOFF_ARGS=--release` in a fresh clone
of `4933f20` beside the locked copies) rebuilt the same layout, passed every own check and
ended SIGNOFF PASS gostyn_ecc-1.5 with 30 passed, lock and record (47 of 47) among them.

The bench's ring run now goes on with a part that streams host reads and writes to two
regions of one table word while the ring reads and rewrites the modes of another word that
holds the opposite modes in the same fields (specification, section Registers: host lookups
take a bubble in a ring table access's cycle). It passes on the RTL and fails on a copy
whose sequencer does not take the port for a ring access ([runs/release_1_5.rst](runs/release_1_5.rst), section
Ring table accesses against host lookups). The release run `release-8` (the same command in
a fresh clone of `80afc63`, which adds the part) rebuilt the same layout, passed every own
check and ended SIGNOFF PASS gostyn_ecc-1.5 with 30 passed, lock, bench, coverage (99.19%
and 98.91%), mutants (28 of 30, 20 of 20), gate-level (24 of 24) and record (47 of 47) among
them.

Open: nothing on the pending list. Sign-off's mutant check leaves survivors 19 and 25, as in
earlier releases, which the idle gate check and `make mutant-proofs` answer.

Releases 1.0 to 1.4 were built and signed off from commit `89f0d7e`, where their patches
(`eco/`, `grade/`, `history_hold/`) and their ECO and metal-only stages (`mk/eco.mk`,
`mk/history_hold.mk`, `flow/eco.tcl`, `flow/history_hold/`, `flow/grade/spare_trial.tcl`)
still run. They stay in the tree for reference, outside the build and CI. The build here
rebuilds 1.4 from that commit only as the reference of 1.5's drop-in checks
(`make reference`).

### Known weaknesses

The release note gives each in full (section Release 1.5, Known weaknesses).

- Sign-off's bench takes twelve runs at most, so each of the four tests of the faults mended in 1.5 runs at the end of the existing run of its area (`convert`, `forced`, `backpressure`, `ring_reset`), and so does the part that meets ring table accesses with host lookups (`ring`); a failure there shows as that run's failure.
- The ring lookups part meets the ring's table accesses with host lookups on one pair of table words, at one region shift and one seed, and shows a lookup let through only where the ring's word holds another mode in the host region's field. Which other runs meet ring table accesses with host lookups was not traced.
- The conversion-rate test's floors (0.21 lines a cycle at a 51-cycle round trip, 0.24 at 20) lie 8% and 4% under the specification's figures, so a smaller loss of rate passes it.
- Mutants 19 and 25 survive sign-off's mutant check and are answered outside it (idle gate check, `make mutant-proofs`).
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

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs (sign-off's function checks, random starts, probe and idle-gate runs, four-state check, mutant proofs, and the front end through placement with its checks and equivalence) |
| `make bench`, `bench-random-start`, `bench-probe` | Every bench run of `design.json` at 888 ps, from random starts too, and the probe bench |
| `make grade-source`, `grade-bench-held`, `grade-probe` | The copy at 800 ps in `build/grade/`, its bench runs and its probe bench |
| `make fourstate`, `mutant-proofs`, `model-check` | The four-state reset check, the mutant proofs, the reference model's proofs |
| `make model` | The Murphi models of conversion ordering (rumur, about eight minutes, not in CI) |
| `make grade-synth`, `grade-place`, `grade-early`, `grade-equivalence` | Synthesis and the front end at 800 ps (floorplan, spare islands, placement) in `build/grade/`, its early sign-off and its equivalence |
| `make recovery-cts`, `recovery-grt`, `recovery-route`, `recovery-final` | The back end from that placement (tree with arrival by sink class, scan order, repair, routing, root size, GDS) in `build/recovery/` |
| `make recovery-handoff`, `recovery-equivalence`, `recovery-layout-picture`, `recovery-clock-report-doc RUN=NAME` | Hand-off views, the routed netlist's equivalence, the picture and the clock report |
| `make reference` | 1.4's layout and abstract, rebuilt from `89f0d7e`, for the frozen and abstract checks |
| `make recovery-signoff-run`, `recovery-signoff-own`, `recovery-signoff-summary` | The whole sign-off run, the own checks and their summary |
| `make signoff` | Everything from a clean checkout: layout, views, reference, own checks and one sign-off run (`RECOVERY_SIGNOFF_ARGS=--release` makes it the release run) |

The names `grade` and `recovery` are those of the releases that introduced the front end's
and the back end's settings.

The project needs the installed sign-off command `signoff`. Only its SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, their versions and which
step each runs are in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts and the
ASAP7 platform are used where they are installed, and nothing from them is copied here.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/`, `tests/models/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `model/`, `formal/` | Testbench and probe bench, reference and Murphi models, mutant proofs |
| `tests/cases/` | Vectors from `model/gen_vectors.py` and the mutant patches |
| `constraints/` | One SDC per mode and the layout's constraints (`grade/` at 800 ps, `recovery/` for the back end) |
| `flow/` | Layout and hand-off scripts, with the front end's and back end's settings in `grade/` and `recovery/` |
| `scripts/` | The project's own checks and report generators |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, release note, and the clock report of 1.5's layout (`doc/clock_report.rst`, run `signoff-27`); `clock_report_grade.rst`, `clock_report_recovery.rst` and `clock_report_history_hold.rst` are those of 1.2, 1.3 and 1.4 |
| `runs/` | The run table and the records of runs that decided something |
| `eco/`, `grade/`, `history_hold/` | Patches of 1.1, 1.2 and 1.4, folded into `rtl/` and `tb/`; outside the build |
