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

Figures are from the whole sign-off run `signoff-1` on layout `layout-12` (RTL of commit
`fe5ea13`, flow of commit `a13b83c`) and from the project's own checks on the same layout.
Runs and their records are in [runs/](runs/).

| Target | Limit | Measured | Where from | Status |
|---|---|---|---|---|
| Clock period at SS, 0.63 V, 100 C | 888 ps | setup slack +20.0 ps (SS), hold +1.6 ps (FF), both modes | signoff-1, slack | met |
| Skew over flops and SRAM clock pins | 80 ps | 39.9 ps at SS (38.8 TT, 39.4 FF) | own clock report | met |
| Insertion delay | 350 ps | 272.9 ps at SS | own clock report | met |
| Hold buffers | under 10% of cell area | 6.17% (9,493 buffers) | own cell shares | met |
| SLVT cells | 28% at most | 8.42% | own cell shares | met |
| Static IR drop per rail | 3% | 2.09% (VSS), 1.11% (VDD) | signoff-1, ir | met (macro power assumed) |
| Write and read throughput | 72 GB/s each | 72.07 GB/s each | bench, test=workload | met |
| DFI read data to host return | 10 cycles | 8 cycles | bench, test=workload | met |
| Tracker match against every in-flight line | one cycle | one cycle by design | RTL, request_queue | met |
| Idle standard-cell power | 15% of full load | not measured | own idle power check | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 17 scan_en pins over slew at SS, worst 0.343 ns of 0.32 | signoff-1, electrical | open |
| Gate-level bench on both netlists | every run passes | 5 of 12 runs pass on each | signoff-1, gatesim | open |
| Routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS pass | signoff-1 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off mutants after signoff-1 | met |
| Coverage | 90% of lines and branches | 98.7% and 98.4% | signoff-1, coverage | met |

## Status

The design is **not signed off**. The last whole run of the sign-off command ended
SIGNOFF FAIL only on pending rows that no longer failed; with those removed its open items are
the ones in [signoff/pending](signoff/pending):

- The `scan_en` buffer tree misses the slew limit on 17 pins at SS. The flow's timer holds
  `scan_en` by case analysis and does not see this tree, so the tree stage repairs it with the
  case lifted and a slew margin, which the next layout raises from 20% to 40%.
- The testbench fails on the synthesized and the final netlist in seven of its twelve runs
  (reads return uncorrectable status), from every start, while every RTL run passes and the
  rtl and equiv checks prove the netlists equal to the RTL. The cause is open.
- runs/signoff.csv has not been recorded by a whole run yet.
- The idle-to-full-load power ratio has not been measured: the gate-level bench build for it
  stopped on a simulator internal error in the bench source then being edited.

Closed: the full RTL and its testbench (twelve runs pass in the simulator, coverage 98.7%
of lines, mutants over the bars), the reference model and the Murphi models of conversion
ordering, placement at 888 ps on the designed floorplan, the clock tree, routing, the GDS,
static IR drop, DRC and LVS, scan (32 chains flushed), and the hand-off views.

The RTL is frozen at commit `fe5ea13` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), with the
outline that 52% utilisation gave: a die of 236.52 by 118.26 um (27,971 um2). The design has
about 58,000 cells against the estimate of 50,000; the specification says why.

The project's documents are in [doc/](doc/): the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the design
review (`doc/design_review.rst`).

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
