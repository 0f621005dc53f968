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
corner, with 18 two-port and 2 single-port SRAM macros and about 58,000 cells.

![Placed and routed gostyn_ecc](doc/images/gostyn_ecc_layout.png)

The picture is made by `make layout-picture` from the routed database of layout `layout-14`.

## Targets and results

Figures are from the whole sign-off run `signoff-4`, made by `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit `a5b105f`, on layout `layout-14`, and from the project's own
checks in the same run. The RTL's logic is frozen at `fe5ea13`; the one later RTL change
holds the assertions until reset and leaves the netlist unchanged. The runs and their records
are in [runs/](runs/).

| Target | Limit | Measured | Where from | Status |
|---|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 888 ps | setup slack +21.9 ps (SS), hold +2.3 ps (FF), both modes | signoff-4, slack | met |
| Skew over flops and SRAM clock pins | 80 ps | 31.6 ps at SS (31.7 TT, 33.8 FF) on the tree alone; sign-off 33.3 ps | own clock report; signoff-4, clocks | met |
| Insertion delay | 350 ps | 266.1 ps at SS | own clock report | met |
| Hold buffers | under 10% of cell area | 6.33% (9,713 buffers) | own cell shares | met |
| SLVT cells | 28% at most | 10.42% | own cell shares | met |
| Idle standard-cell power | 15% of full load | 5.90% (2.246 of 38.102 mW, TT) | own idle power | met |
| Static IR drop per rail | 3% | 2.07% (VSS), 1.19% (VDD) | signoff-4, ir | met (macro power assumed) |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; worst slew 0.217 of 0.32 ns at SS | signoff-4, electrical | met |
| Outline | 27,971 um2 at most | 236.52 x 118.26 um, 27,971 um2 | signoff-4, goals | met |
| Write and read throughput | 72 GB/s each | 72.07 GB/s each | bench, test=workload | met |
| DFI read data to host return | 10 cycles | 8 cycles | bench, test=workload | met |
| Tracker match against every in-flight line | one cycle | one cycle: all 16 entries compared in one order-point stage, timed at 888 ps | RTL and signoff-4, slack | met |
| Gate-level bench on both netlists | every run passes | 12 of 12 from every start | signoff-4, gatesim | met |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | signoff-4 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff-4, mutants | met |
| Coverage | 90% of lines and branches | 99.2% and 98.9% | signoff-4, coverage | met |
| Scan | every chain shifts | 32 chains flushed | own scan flush | met |

## Status

The design is **signed off**: `signoff-4` ended SIGNOFF PASS (28 checks passed, the rest
not applicable), and every own check passed in the same run (scan flush, four-state, clock report, hold-buffer and SLVT shares, and idle power). The signed-off run and
its figures are recorded in [runs/signoff_pass.rst](runs/signoff_pass.rst) and
[runs/signoff.csv](runs/signoff.csv); [signoff/pending](signoff/pending) is empty.

The scan_en slew misses of the first full pass were closed at their cause: layout reads its
own constraints with `scan_en` free, so every repair sizes that tree
([runs/layout_scan_enable_slew.rst](runs/layout_scan_enable_slew.rst)). The idle power ratio
is measured with gate-level activity from the four-state simulator
([runs/idle_power.rst](runs/idle_power.rst)).

The release run `release-1` (`signoff run --release` on the same checkout and layout, after
the recording run) also ended SIGNOFF PASS, so this is release 1.0;
[doc/release.rst](doc/release.rst) says what it contains. Nothing in the targets is open.

Known weaknesses, found by runs, probes or reasoning and not yet closed:

- The conversion engine's unit clock gate never closes in idle: the request queue loads the
  tracker match whenever its head is free, and the pending match keeps the engine's gate
  enabled. The probe bench's idle gate check (`make bench-probe`, `test=workload`) fails on
  it, and CI runs it as a listed miss. The branch takes 36% of the idle power (0.81 mW);
  loading the match only when a new head arrives would bring the idle ratio from 5.9% to
  about 3.8% by estimate. The ratio meets its limit, so the RTL was not changed.
- Mutants 19, 25 and 105 survive sign-off's mutant check. The probe bench's idle gate check
  catches 19, and `make mutant-proofs` proves 25 and 105 equal to the design at every port
  (25 over the failure history's ports, 105 over the decoder stage with a check of the one
  reader of its status bit). These stand outside sign-off.
- The probe bench's runs (`test=parity`, `test=mode_race`, `test=ring_breach` and the idle
  gate check) reach inside the design and stand outside `design.json`, so sign-off's bench,
  coverage and gate-level checks do not run them.
- In four-state runs of `test=convert`, `test=poison` and `test=ring` in the simulator the
  assertion `one_slot_one_entry` fails: it compares a slot value that is unknown while no
  move is valid. Two-state and Verilator runs pass.
- In reduced mode, poison plus a single device error decodes as correctable for 9 of 65,535
  error classes a device, as the specification states.
- The hand-off SDCs resolve the port budgets to one reference pin for all three corners, so
  port paths read up to 2.2 ps (SS) and 0.8 ps (FF) off the block's own SDC.
- Sign-off's constraint audit (behind the clocks, sdc, constrained and exceptions checks)
  walks every port and took 62 and 67 minutes (func, shift) in `signoff-4`, most of a whole run; the time-outs are
  tripled for it.
- The 99% annotation floor of the idle power check has not been seen to fail on a bad input.

Closed: the full RTL and its testbench (twelve runs pass in the simulator and on both
netlists from every start, and every run passes from random and all-ones starts with the
assertions on), coverage and mutants over their bars, the write-buffer parity path
(`test=parity`), the race of a ring mode write with the end-of-region table write
(`test=mode_race`, no miss at any offset), requests to a busy ring node (`test=ring_breach`
with the ring monitor on in every run), the reference model and the Murphi models of
conversion ordering, placement and routing at 888 ps on the designed floorplan, the clock
tree, the `scan_en` tree's slew, the GDS, power and static IR drop, DRC and LVS, scan (32
chains flushed), equivalence, idle power, and the hand-off views with their SDCs checked
against the block's.

The outline is fixed with the RTL ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)): a die of
236.52 by 118.26 um (27,971 um2, the locked goal). The design has about 58,000 cells
against the estimate of 50,000; the specification says why.

The documents are in [doc/](doc/): the specification, the interface, the integration notes,
the clock report, the design review and the release note.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants through the sign-off command, random starts, the probe bench with its listed miss, the mutant proofs, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early constraint checks |
| `make bench` | Every bench run in the simulator |
| `make bench-random-start` | Every bench run from three random starts and from all ones, in both simulators |
| `make bench-probe` | The probe bench: parity error, mode race, ring breach and the idle gate check |
| `make mutant-proofs` | The proofs that mutants 25 and 105 change nothing at the ports |
| `make fourstate` | The four-state reset check |
| `make model-check` | The reference model's proofs and a check of the committed vectors |
| `make model` | The two Murphi models of conversion ordering (needs rumur; not in CI) |
| `make synth`, `make place`, `make route`, `make gds` | The flow, stage by stage, each stage redone when its inputs change |
| `make eco` | One ECO round on the routed database (repair on extracted parasitics, incremental route) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC per mode, in `build/handoff/` |
| `make handoff-sdc-check` | Each hand-off SDC against the block's own, on the routed netlist |
| `make own-checks` | Clock report, hold-buffer and SLVT shares, idle power and scan flush |
| `make clock-report-doc RUN=NAME` | Writes doc/clock_report.rst from the routed layout |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command and the own checks |

The project needs the installed sign-off command `signoff`; only its SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in [tools/README.rst](tools/README.rst). OpenROAD-flow-scripts
and the ASAP7 platform are used where they are installed, and nothing from them is copied
here.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/`, `tests/models/` | Simulation models of the two SRAM macros and of the clock-gate cell |
| `tb/` | The self-checking top-level testbench and the probe bench |
| `model/` | The reference model, its proofs and the Murphi models |
| `formal/` | The mutant proofs |
| `tests/cases/` | Vectors written by `model/gen_vectors.py`, and the mutant patches |
| `constraints/` | One SDC per mode (`func`, `shift`) and the layout's constraints with `scan_en` free |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | The project's own checks and report generators |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes, clock report, design review, release note |
| `runs/` | The run table and the records of runs that decided something |
