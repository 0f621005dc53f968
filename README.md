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
macros and about 58,000 cells (estimated at 50,000) on a die of 236.52 by 118.26 um fixed with
the RTL ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Releases 1.0 and 1.1 run at 888 ps
(1.125 GHz) at the slow corner, and 1.2, 1.3 and 1.4 at 800 ps (1.25 GHz) in the same slot.
1.3 is a hold recovery of 1.2, and 1.4 adds a firmware control bit (CONTROL[1]
`history_hold`) to 1.3 in metal alone. [doc/release.rst](doc/release.rst) describes each
release.

![Placed and routed gostyn_ecc, release 1.4](doc/images/gostyn_ecc_history_hold_layout.png)

The picture is 1.4's routed layout `history-3` (`make history-hold-layout-picture`). It is
1.3's with seven spare cells connected in metal.

## Targets and results

The figures are those of release 1.4, layout `history-3` built by `make history-hold-final`
on the work tree committed as `377eede`, from its recording run `signoff-20` and the project's
own checks ("own"). The clean-checkout release run `release-6` of `90e933c` gave the same
figures.
Every release's figures are in [doc/release.rst](doc/release.rst), section Targets and
results by release.

| Target | Limit | 1.4 | Status |
|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 800 ps (1.0 and 1.1: 888 ps) | setup +18.1 ps (SS), hold +4.6 ps (FF) | met |
| Skew over flops and SRAM clock pins | 80 ps | 66.7 ps (own, SS), sign-off 43.3 ps | met |
| Insertion delay | 350 ps | 271.8 ps at SS | met |
| Mean register arrival | within 5 ps of 1.1's | 241.7 / 184.3 / 153.4 ps (SS/TT/FF), 3.0 / 2.5 / 2.2 ps early | met |
| Hold buffers | under 10% of cell area | 2.71% (4,799 buffers) | met |
| SLVT cells | 28% at most | 10.88% | met |
| Idle standard-cell power | 15% of full load | 3.66% (1.490 of 40.669 mW) | met |
| Static IR drop per rail | 3% | 2.23% (VSS), 1.38% (VDD) | met (macro power assumed) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | met |
| Outline and pins | those of 1.3 | frozen against 1.3, LEF byte-identical | met |
| Write and read throughput | 80 GB/s each | 80.00 GB/s each | met |
| DFI read data to host return | 10 cycles | 8 cycles | met |
| Tracker match against every in-flight line | one cycle | one cycle at 800 ps | met |
| Gate-level bench on both netlists | every run passes | 12 of 12 from every start (24 of 24) | met |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | 99.2% and 98.9% | met |
| Scan | every chain shifts | 32 chains flushed | met |
| Convert unit gate in idle (1.1's own target) | closed | closed | met |
| Hold-buffer area (1.3's own target) | 435.6 um2, half of 1.2's | 342.4 um2 | met |
| Standard-cell area (1.3's own target) | below 1.2's 13,162.0 um2 | 12,631.6 um2 | met |
| Full-load cell power at TT (1.3's own target) | 41.994 mW | 40.669 mW | met |
| Sign-off power on the workload (1.3's own target) | below 1.2's 133.61 mW | 131.62 mW | met |
| Input hold at FF by port group (1.3's own target) | 10 ps | host 15.1, DFI 11.8, ring 11.6, scan 14.5 ps | met |
| Metal only (1.4's own target) | 1.3's base layers, no cell added, moved or resized | frozen 3 of 3: 0 added, 0 moved, 0 resized, 16 freed ties | met |
| Worst hold at FF (1.4's own target) | no worse than 1.3's +3.8 ps | +4.6 ps | met |
| CONTROL[1] history_hold (1.4's function) | the patched bench on RTL and both netlists | 12 of 12, and 1.3's bench 12 of 12 on 1.4's RTL | met |

## Status

All five releases are signed off, and nothing in their sign-off is open. One `make signoff
SIGNOFF_LANES=2 HOLD_SIGNOFF_ARGS=--release` in a fresh clone of `90e933c` rebuilt the five
layouts byte for byte, passed every own check and signed off all five in 2 hours 40 minutes,
its last run being 1.4's release run `release-6`
([runs/signoff_clean_checkout.rst](runs/signoff_clean_checkout.rst)). Figures on this page
come from that commit's runs; later commits change documents only.

| Release | Layout | Built from | Recording run | Release run | Clean checkout |
|---|---|---|---|---|---|
| 1.4 | `history-3` | `377eede` | `signoff-20` | `release-6`, clean clone of `90e933c` | `release-6` |
| 1.3 | `recovery-10` | `944fe10` | `signoff-15` | `release-5` on `1d60ea2` | `signoff-24` |
| 1.2 | `grade-8` | `58dbcbc` | `signoff-9` | `release-4`, clean clone of `89ce739` | `signoff-23` |
| 1.1 | `eco-3` | `2e09ede` | `signoff-6` | `release-2` | `signoff-22` |
| 1.0 | `layout-14` | `a5b105f` | `signoff-4` | `release-1` | `signoff-21` |

### Known weaknesses

The release note gives each in full (sections Known weaknesses of 1.4 and Release 1.3, Known
weaknesses).

- Mutants 19, 25 and 105 survive sign-off's mutant check and are answered outside it (idle gate check, `make mutant-proofs`).
- The probe bench reaches inside the design, so sign-off's bench, coverage and gate-level checks do not run it.
- The order-point model's cases E and F are in the ECO's bench only and caught their faults only in diagnostic runs.
- During a conversion the host scoreboard masks status bit 3, so a wrongly decoded format shows only as bad data.
- In reduced mode, poison plus a single device error decodes as correctable for 9 of 65,535 error classes a device.
- The hand-off SDCs use one reference pin for all corners (up to 2.2 ps off at SS).
- Sign-off's constraint audit takes about an hour of each whole run, with its time-outs tripled.
- The mean register arrival is near the edge of its 5 ps window (+4.6 ps on the grade, -3.0 ps on 1.3).
- The D1 line sums lose about 60 ps to the tree, as their DFI launch registers are among its latest sinks.
- 1.3's 123 SLVT input-port leaf drivers (ICGx5, BUFx12f) are recoverable, since their 0.3 ps of clock did not make the D1 class meet ([runs/recovery.rst](runs/recovery.rst), section What the input-leaf sizing bought).
- The hold margin at FF is small (+2.3 to +4.6 ps), and no top has timed the block flat.
- Sign-off's port reference can switch to another register of the same mean arrival, which moved 1.3's worst port path by 0.4 ps on 1.4 until a spare buffer was added there.
- 1.3's macro clock offset and macro hold buffers rest on the kit's placeholder SRAM models.
- 1.3 uses RVT delay cells that the platform bars, whose pin access only this layout's checks show.
- The mode race at 800 ps with the default step reaches the probe's offset -8 only at its last round trip.
- The project's own equivalence job does not decide 1.4 (three tries, each INCONCLUSIVE), where it proves 1.3 in a minute; sign-off's equivalence passes ([runs/history_hold.rst](runs/history_hold.rst), section Sign-off).
- The bench sees the bit's effect only from the ports: not the exact edge, not held lines in reduced regions, on a saturated word or against a HISTORY_COUNT clear.
- 1.0's stage signatures do not count `flow/route.mk` as a floorplan input.
- The grade's IR drop at a macro power scaled to 1.25 GHz is an estimate.
- On 1.0 the conversion engine's unit gate stays open in idle, the listed miss that CI expects.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs (function checks, benches of 1.0, 1.1, 1.2 and 1.4, mutant proofs, and the flow of 1.0 and the grade through global placement with its checks) |
| `make bench`, `bench-random-start`, `bench-probe` | Every bench run, from random starts too, and the probe bench |
| `make fourstate`, `mutant-proofs`, `model-check` | The four-state reset check, the mutant proofs, the reference model's proofs |
| `make model` | The Murphi models of conversion ordering (rumur, about eight minutes, not in CI) |
| `make synth`, `place`, `route`, `gds`, `handoff`, `handoff-sdc-check` | The 1.0 flow stage by stage and its hand-off views |
| `make eco`, `eco-source`, `eco-bench`, `eco-probe`, `eco-gds`, `eco-handoff`, `eco-equivalence` | 1.1's patched copy, benches, ECO stage and views |
| `make grade-source`, `grade-synth`, `grade-place`, `grade-gds`, `grade-final`, `grade-handoff` | 1.2's copy at 800 ps and its flow, in `build/grade/` |
| `make grade-bench-held`, `grade-probe`, `grade-spare-trial`, `grade-spare-trial-signoff` | 1.2's held and probe benches, the spare-cell trial and its sign-off |
| `make recovery-cts`, `recovery-grt`, `recovery-route`, `recovery-final`, `recovery-handoff`, `recovery-equivalence` | 1.3's stages from the grade's placement, in `build/recovery/` |
| `make history-hold-source`, `history-hold-bench`, `history-hold-bench-held`, `history-hold-fourstate`, `history-hold-synth` | 1.4's patched copy, its bench, 1.3's bench on it, its four-state check and synthesis, in `build/history_hold/` |
| `make history-hold-final`, `history-hold-handoff`, `history-hold-through-paths`, `history-hold-net-lengths`, `history-hold-equivalence` | 1.4's metal-only stage, views, touched paths and nets, and the equivalence job |
| `make grade-signoff-run`, `grade-signoff-checks`, `recovery-signoff-run`, `history-hold-signoff-run`, `history-hold-signoff-checks` | A release's whole sign-off run and its own checks |
| `make own-checks`, `own-checks-selftest`, `worst-paths`, `hold-power`, `grade-hold-power`, `input-hold` | Own checks of 1.0 and their self-test, worst paths, hold-buffer power, input hold |
| `make clock-report-doc RUN=NAME` (also `eco-`, `grade-`, `recovery-`, `history-hold-`), `eco-layout-picture`, `grade-layout-picture`, `recovery-layout-picture`, `history-hold-layout-picture` | The clock reports in doc/ and the layout pictures |
| `make signoff` | Everything from a clean checkout, then the five sign-off runs one at a time, or two at a time with `SIGNOFF_LANES=2`. `GRADE_SIGNOFF_ARGS=--release`, `RECOVERY_SIGNOFF_ARGS=--release` or `HOLD_SIGNOFF_ARGS=--release` makes a release run |

The project needs the installed sign-off command `signoff`. Only its SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, their versions and which
step each runs are in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts and the
ASAP7 platform are used where they are installed, and nothing from them is copied here.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0, frozen) |
| `eco/`, `grade/`, `history_hold/` | Patches of the ECO, the grade and 1.4, applied to a copy in that order |
| `macros/`, `tests/models/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/`, `model/`, `formal/` | Testbench and probe bench, reference and Murphi models, mutant proofs |
| `tests/cases/` | Vectors from `model/gen_vectors.py` and the mutant patches |
| `constraints/` | One SDC per mode and the layout's constraints, the grade's and 1.3's in subfolders |
| `flow/` | Layout, ECO and hand-off scripts, with the grade's, 1.3's and 1.4's in subfolders |
| `scripts/` | The project's own checks and report generators |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, clock reports, design review, release note |
| `runs/` | The run table and the records of runs that decided something |
