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

The picture is made by `make layout-picture` from the routed database of layout `layout-12`.

## Targets and results

Figures are from the whole sign-off run `signoff-2`, made by `make signoff` on a clean
checkout of commit `9b173ef` (RTL frozen at `fe5ea13`), on layout `layout-12`, and from the
project's own checks on the same layout. The runs and their records are in [runs/](runs/).

| Target | Limit | Measured | Where from | Status |
|---|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 888 ps | setup slack +20.0 ps (SS), hold +1.6 ps (FF), both modes | signoff-2, slack | met |
| Skew over flops and SRAM clock pins | 80 ps | 39.9 ps at SS (38.8 TT, 39.4 FF) | own clock report | met |
| Insertion delay | 350 ps | 272.9 ps at SS | own clock report | met |
| Hold buffers | under 10% of cell area | 6.17% (9,493 buffers) | own cell shares | met |
| SLVT cells | 28% at most | 8.42% | own cell shares | met |
| Static IR drop per rail | 3% | 2.09% (VSS), 1.11% (VDD) | signoff-2, ir | met (macro power assumed) |
| Write and read throughput | 72 GB/s each | 72.07 GB/s each | bench, test=workload | met |
| DFI read data to host return | 10 cycles | 8 cycles | bench, test=workload | met |
| Tracker match against every in-flight line | one cycle | one cycle: all 16 entries compared in one order-point stage, timed at 888 ps | RTL and signoff-2, slack | met |
| Idle standard-cell power | 15% of full load | not measured | own idle power check | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 17 scan_en pins over slew at SS, worst 0.343 ns of 0.32 | signoff-2, electrical | open |
| Gate-level bench on both netlists | every run passes | 12 of 12 from every start | signoff-2, gatesim | met |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | signoff-2 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff-2, mutants | met |
| Coverage | 90% of lines and branches | 99.2% and 98.9% | signoff-2, coverage | met |

## Status

The design is **not signed off**. With the pending list of the current commit, the results
of `signoff-2` give SIGNOFF OPEN, and the open items are those in
[signoff/pending](signoff/pending):

- The `scan_en` buffer tree misses the slew limit on 17 pins at SS in both modes (worst
  0.343 ns against 0.32 ns). Both modes hold `scan_en` by case analysis, so the flow's timer
  sees no slew on the tree, and the repair after global routing rebuffers it blind. Raising
  the tree stage's margin did not help (`layout-13`); the fix belongs in the ECO stage on the
  routed database and is the next work.
- The idle-to-full-load power ratio is not measured. The check's gate-level build of the
  bench with activity tracing stops on a simulator internal error at a fork in the bench;
  the bench itself builds and passes, and prints the idle and full-load windows.
`signoff-2` itself ended SIGNOFF FAIL only because it read the pending list of its own
commit, whose gate-level and record rows no longer failed; they were removed right after.

Known weaknesses, found by runs, probes or reasoning and not yet closed:

- The RTL's assertions fire at time zero when the RTL is started from random or all-ones
  state, because the reset synchronizer can start at 0. Sign-off's gate-level runs carry
  no assertions and pass; plain RTL runs start from zero.
- Three mutants survive (19, 25, 105). Each changes only a clock-gate enable, a value that
  the init sweep blocks, or a status bit loaded when nothing reads it; that they are
  unobservable at the ports is argued, not proved.
- A write-buffer parity error cannot be caused from the ports, so that poison path is not
  exercised by the bench.
- No run makes a ring mode write race the engine's end-of-region table write itself, and no
  run sends a request to a busy ring node against the one-outstanding-request rule.
- In reduced mode, poison plus a single device error decodes as correctable for 9 of 65,535
  error classes a device, as the specification states.
- The hand-off timing views drop the SDC's exceptions given with -through or -to (the
  bounds between clk and ring_clk), so those arcs are tighter than the block.
- Sign-off's clocks check takes about 30 minutes, most of it reporting that clk and
  ring_clk have no common period.

Closed: the full RTL and its testbench (twelve runs pass in the simulator and on both
netlists from every start), coverage and mutants over their bars, the reference model and
the Murphi models of conversion ordering, placement at 888 ps on the designed floorplan,
the clock tree, routing, the GDS, power and static IR drop, DRC and LVS, scan (32 chains
flushed), equivalence, and the hand-off views.

The RTL is frozen at commit `fe5ea13` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), with the
outline that 52% utilisation gave: a die of 236.52 by 118.26 um (27,971 um2). The design
has about 58,000 cells against the estimate of 50,000; the specification says why.

The documents are in [doc/](doc/): the specification, the interface, the integration notes
and the design review.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: lock, design, bench, coverage and mutants through the sign-off command, synthesis, placement, the floorplan check, equivalence of the placed netlist and the early constraint checks |
| `make bench` | Every bench run in the simulator |
| `make fourstate` | The four-state reset check |
| `make model-check` | The reference model's proofs and a check of the committed vectors |
| `make model` | The two Murphi models of conversion ordering (needs rumur; not in CI) |
| `make synth`, `make place`, `make route`, `make gds` | The flow, stage by stage, each stage redone when its inputs change |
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
| `tb/` | The self-checking top-level testbench |
| `model/` | The reference model, its proofs and the Murphi models |
| `tests/cases/` | Vectors written by `model/gen_vectors.py` |
| `constraints/` | One SDC per mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The run table and the records of runs that decided something |
