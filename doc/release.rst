===================
Gostyn-ECC releases
===================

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
for an integrator is in the integration notes, section Release 1.3.

Its layout is ``recovery-10``, built by ``make recovery-final`` from commit ``944fe10``. The
recording run ``signoff-15`` (``signoff run signoff/gostyn_ecc_recovery.toml --record``)
ended SIGNOFF PASS with 29 passed: setup +18.1 ps at SS and hold +3.8 ps at FF at 800 ps,
131.62 mW at TT, the pins and outline of 1.2, static IR drop 2.23%, and the goals on period,
throughput, cell area and power met (``runs/signoff_recovery.rst``). Every own check of 1.3
passes, among them the hold-buffer area (342.4 um\ :sup:`2` against 435.6), the full-load
power (40.667 mW against 41.994), the mean register arrival (3.0 ps before 1.1's at SS) and
at least 10 ps of hold at FF from every input port group.

Release 1.3 is cut by the release run ``release-5``: ``signoff run --release`` on
``signoff/gostyn_ecc_recovery.toml``, on commit ``1d60ea2`` with the layout and views of
``944fe10`` in the build folder, ended SIGNOFF PASS gostyn_ecc-recovery (30 passed; lock,
frozen, goals and record passed, the record 22 of 22 within the figures of ``signoff-15``).
Nothing is open in release 1.3's sign-off. A plain ``make signoff`` in a fresh clone of
commit ``53e303f`` rebuilt the four layouts (1.3's DEF byte-identical to ``recovery-10``'s)
and ended SIGNOFF PASS on 1.0 (``signoff-16``), 1.1 (``signoff-17``), 1.2 (``signoff-18``)
and 1.3 (``signoff-19``) in one run, with every own check passing and the same figures
(``runs/signoff_clean_checkout.rst``).

Release 1.2
===========

Release 1.2 is a grade of release 1.1 at an 800 ps core clock (1.25 GHz) at SS. It has
1.1's function, the 1.0 RTL with ``eco/rtl.patch``, and it drops into 1.1's slot: the same
outline, pins and port budgets in absolute time, and 1.1's mean register arrival within
5 ps at SS and FF. The layout is new from synthesis on (``make grade-final``), with the
constraints in ``constraints/grade/``, the settings in ``flow/grade/`` and 720 spare cells
for metal-only fixes. The runs that decided it are in ``runs/grade_layout.rst`` and
``runs/grade_bench.rst``.

Release 1.2 is cut by the release run ``release-4``: ``signoff run --release`` on
``signoff/gostyn_ecc_grade.toml``, made by ``make signoff GRADE_SIGNOFF_ARGS=--release`` in a
clean clone of commit ``89ce739`` with the layouts rebuilt from committed files, ended
SIGNOFF PASS gostyn_ecc-grade (30 passed; lock, frozen, goals and record passed, the record
22 of 22 within the figures of the recording run ``signoff-9``). Its layout is ``grade-8``,
built by ``make grade-final``. The figures: setup +20.9 ps at SS and hold +2.7 ps at FF at
800 ps, 80.00 GB/s each way, the pins and outline of 1.1, static IR drop 2.26% (about 2.33%
with the macro power scaled to 1.25 GHz, an estimate), 133.61 mW at TT. Every own check of
the grade passed in the same clone (``runs/signoff_clean_checkout.rst``), and the record of
the grade is ``runs/signoff_grade.rst``. Nothing is open in release 1.2's sign-off.

A later plain ``make signoff`` in a fresh clone of ``4df0691`` rebuilt the same three layouts
and ended SIGNOFF PASS on 1.0 (``signoff-10``), 1.1 (``signoff-11``) and 1.2 (``signoff-12``)
in one run, with every own check passing and the same figures.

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
and still built by ``make``, and the record of 1.0 is below. The ECO layout is ``eco-3``, and the
record of its runs is ``runs/eco_match_load.rst``.

Release 1.1 is layout ``eco-3``, made by the ECO stage of commit ``2e09ede`` and signed off
on commit ``03a0c0c``. Its figures come from ``signoff-6``, the whole sign-off run of the ECO
configuration (``signoff/gostyn_ecc_eco.toml``) recorded with ``make eco-signoff-run
SIGNOFF_ARGS=--record``, and from the ECO's own checks. The release run ``release-2``,
``signoff run --release`` on the ECO configuration after the recording run, ended SIGNOFF PASS with
the release bars applied and nothing open (30 passed, the record within bounds), so this is
release 1.1.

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
check's annotation floor, now seen to fail on a SAIF whose instances match no cell.

Release 1.0
===========

Release 1.0 is ``gostyn_ecc`` at commit ``a5b105f``, on layout ``layout-14``. ``signoff-5``
signed it off again on the tree of release 1.1, with the 1.0 layout rebuilt byte for byte. Its figures come
from ``signoff-4``, the whole sign-off run that ``make signoff SIGNOFF_ARGS=--record`` made on a
clean checkout of commit ``a5b105f``, and from the project's own checks in that run. Later
commits change only documents, run records and CI.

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

Closed in this release: the ``scan_en`` tree's slew (layout constraints with ``scan_en``
free), the idle power measurement, the RTL assertions from a random start, the write-buffer
parity path, the race of a ring mode write with the end-of-region table write, requests to
a busy ring node, and the hand-off SDCs checked against the block's own in both modes.

The release run ``release-1``, ``signoff run --release`` on the same checkout and layout
after the recording run, also ended SIGNOFF PASS, with the release bars applied and nothing
open. No target is open in this release.

Known weaknesses
----------------

The README lists the weaknesses that runs, probes and reasoning found and that are not yet
closed. In short: the conversion engine's clock gate stays open in idle (a listed miss of the
probe bench's idle gate check); mutants 19, 25 and 105 survive sign-off's check and are
answered outside it (a bench check and two proofs); the probe bench stands outside sign-off;
one assertion compares an unknown value in four-state runs; poison plus one device error in
reduced mode decodes as correctable for 9 of 65,535 error classes a device; and the hand-off
SDCs use one reference pin for all corners.
