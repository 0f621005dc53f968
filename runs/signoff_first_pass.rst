First whole sign-off run
========================

``signoff-1`` is the first whole run of the sign-off command on the routed design, in both
modes (``func`` and ``shift``) at SS, TT and FF with extracted parasitics. The layout is
``layout-12``: the RTL of commit ``fe5ea13`` (the freeze) through synthesis, placement, the
clock tree, routing and the GDS merge with the flow of commit ``a13b83c``. The bench it ran
was that commit's plus the handshake sweep then being added to ``test=ring_reset``. The run
took 36 minutes on 8 cores, most of it in the clocks check's search of port paths, which
reports no common period between ``clk`` and ``ring_clk`` for every crossing.

Verdict and open items
----------------------

Every check passed or had nothing to judge except four, which are the open rows of the
pending list:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_encoder.out_data[570]$_DFFE_PP_/SE 0.3426 ns (at most 0.32)
   OPEN  mutants      0 of 1 items passed
         error run: with no mutant on, run test=ring_reset ... does not pass on the RTL as Yosys reads it:
         core reset at step 102 of the sweep: write acknowledged 21.1 ns after the reset began,
         but MARK_THRESHOLD reads 00000100
   OPEN  gatesim      10 of 24 items passed
         fail synth/test=errors: fails from seed1, seed2, seed3, ones: ... read of 00200000: status 02, expected 01
   OPEN  record       runs/signoff.csv has no row for gostyn_ecc

The remaining failures of the run were pending rows under which nothing failed any longer;
they were removed.

.. list-table:: Figures of ``signoff-1``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +20.0 / +144.7 / +186.6 ps
   * - Hold slack, SS / TT / FF (func)
     - +18.1 / +11.7 / +1.6 ps
   * - Setup slack, SS (shift)
     - +547.8 ps
   * - Clock skew / latency (sign-off's measure)
     - 39.4 ps / 244.4 ps
   * - Port skew
     - 22.2 ps
   * - Router violations, DRC violations
     - 0, 0 (64,210 markers in 14 rules that stock blocks break too)
   * - LVS
     - pass (metal and vias traced to cell pins; ASAP7 has no LVS deck)
   * - Power at TT on the workload
     - 125.2 mW (macros 93.6 mW, clock 11.6 mW, leakage 2.8 mW)
   * - Static IR drop
     - 2.09% (14.6 mV, VSS), VDD 1.11% (7.7 mV), limit 3%
   * - Cells, registers, utilisation
     - 77,087 placed (57,093 logic), 18,349 registers, 66.7%
   * - Coverage
     - 98.7% of lines, 98.4% of branches
   * - Bench figures
     - 72.07 GB/s write and read, read latency 8 cycles

The drop compares with the hand calculation of the specification (12.6 mV worst, 9.1 mV with
the bump columns placed as here): VDD came in below it and VSS 1.9 mV above the column
estimate, inside the 8.4 mV left for hot spots. Power is an estimate where the macros are
concerned, since their power is the 2 mW each that the specification assumes.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush, 32 chains
     - pass (585 or 586 flops on chains 0 to 30, 182 on the ring chain)
   * - Four-state reset check
     - pass
   * - Skew and insertion at SS (TT, FF)
     - 39.9 ps and 272.9 ps (38.8 / 212.2, 39.4 / 180.3), limits 80 and 350 ps
   * - Hold-buffer share of cell area
     - 6.17% (9,493 buffers, 805 um2), limit under 10%
   * - SLVT share of cells
     - 8.42%, limit 28%
   * - Idle to full-load power
     - not measured: the gate-level bench build of the netlist stopped on a simulator
       internal error in the bench source then being edited

Causes and next steps
---------------------

The slew misses are all on the ``scan_en`` buffer tree. Both modes hold ``scan_en`` by case
analysis, so the flow's own timer sees no slew on it; the tree stage repairs it with the case
lifted and a 20% margin on the placement estimate, and the extraction read 7% over the limit
on 17 pins. The margin goes to 40% in the next layout.

The gate-level failures are reads that come back uncorrectable on both netlists from every
start, while the RTL runs pass. The equiv check proves the final netlist equal to the
synthesized one, and the rtl check proves it equal to the RTL at all but 194 of 59,074
compare points (registers of the counters in the register block), which rest on 20,000
random cycles, so the netlists compute the RTL's functions. The difference is in how the netlist simulates; it is open.

The mutant baseline failure comes from the new handshake sweep: on the RTL as synthesis reads
it, one step of the sweep sees a write acknowledged and then lost to the core reset. The plain
RTL run passes the same sweep. It is open.
