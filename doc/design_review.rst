=========================
Gostyn-ECC design review
=========================

The plan was reviewed against the requirements before any design work, by reviewers who
had no part in it and worked concrete cases through it. Every finding below came with a
failing case and was fixed in the plan, or kept with a reason. No requirement was eased.
The second set of rows (S1 to S6) are the cases that a second review left open, settled
in the specification, section Second review.

The last column names what covers each case: a testbench run by its ``test=`` plusarg,
a make target, or a run record kept with the runs. It says what covers the case, not that
the check passes. Results are in the run records and in the open items of the sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - With the control queue empty, a write-back picked at cycle t is read from its
       write-buffer entry at t+2, but the engine's move writes that entry only at t+5,
       so an old line goes to DRAM with valid check symbols.
     - high
     - The engine moves its line into the write buffer first and only then offers the
       write-back. A superseded write-back frees that entry too.
     - ``test=convert``: conversions with the host idle and under host traffic of 0 to
       99% writes on the region's lines, every line read back, and the directed cases of
       the ordering models (a host write behind each engine read, an adapter stall after
       the first write-back). The order-point models (``make model``).
   * - R2
     - Moved lines carried the read buffer's status bits into the write buffer's parity
       field, so every converted line failed parity and was written poisoned.
     - medium
     - The move enters through the host write port and its parity generator.
     - ``test=convert``: converted lines read back with the expected status and
       COUNT_UNCORRECTABLE stays 0. ``test=random`` and ``test=poison`` also check that
       COUNT_PARITY_ERRORS stays 0 after their conversions. ``test=parity`` in the probe
       bench (``make bench-probe``) flips one stored bit in a write-buffer macro, in data,
       metadata and parity, and the line must leave with the poison offset, read back
       uncorrectable and be counted.
   * - R3
     - The read path is 8 cycles port to port, not 7, and a slot is held about 13
       cycles longer than the adapter's round trip.
     - medium
     - Stated as 8 cycles, leaving two wire stages to the limit of 10. 64 slots keep
       full rate to a 51-cycle round trip and the channel's peak to 77.
     - ``test=workload``: FIGURE read_latency_cycles with one read in flight (limit
       10), and the read rate at a 51-cycle adapter round trip, which must be one line a
       cycle
   * - R4
     - Host reads every cycle with ``dfi_req_ready`` high 71% of the time: host-first
       stops the conversion pointer for ever, and equal turns drop the host to 0.24
       lines a cycle.
     - medium
     - Programmable engine share at the order point, at least one place in M and at
       most one in N.
     - ``test=convert``: with host reads every cycle and the adapter ready 71% of
       cycles, the conversion must finish and the host must keep 0.32 lines a cycle
   * - R5
     - With region_shift 4, lines 0x0000 and 0x2000 fall in region 0, so a converted
       region leaves lines in the old format and reads are misdecoded.
     - medium
     - A region is 2\ :sup:`s` lines and address bits s+9 to 28 must be zero. An
       out-of-range read returns an address error, a write is dropped and counted.
     - ``test=range``: every address bit from s+9 to 28 set alone, written and read
       beside the in-range line it would alias, at region_shift 4 and 1. ``test=convert``:
       a 16-line region converted at region_shift 4, its neighbours and aliased addresses
       read back
   * - R6
     - Read A (tag 0) is held 330 cycles by a refresh, a core reset comes at cycle 10,
       read B takes tag 0 at 270, and A's data returns at 340 as B's with clean status.
     - high
     - Data for a slot that is not waiting is dropped and counted, and the host port
       stays closed for a read-quiet time of 1,024 cycles after a core reset.
     - ``test=core_reset``: a core reset in mid-traffic while the adapter holds reads,
       returned from 400 cycles after the reset 60 cycles apart. The port must open 1,024
       to 1,088 cycles after the last return, take a waiting request in its first open
       cycle, and COUNT_DROPPED_READ_DATA must equal the stale returns.
   * - R7
     - After a reset with no traffic the mode table's unit gate stays shut, so its
       sweep never starts, and from a random start the tracker's valid bits stay
       unknown.
     - high
     - Every unit gate is enabled while its domain's synchronized reset is asserted.
     - ``make fourstate``: from an unknown start with no traffic, no control output may
       be unknown after reset, and the host port must open after host_enable, which needs
       both sweeps. The sign-off command's gate-level runs of every bench run on the
       synthesized and the final netlist, from three random starts and from all ones
       (runs ``signoff-2`` and ``signoff-4``). ``make bench-random-start``: every bench run on the RTL, with
       its assertions, from three random starts and from all ones in each simulator.
   * - R8
     - With beat-major bit order a stuck DQ gives reduced mode's rare pattern for 63 of
       65,535 patterns, about one line in 1,040, and a marked rank's conversion then
       writes those lines poisoned.
     - high
     - DQ-major order in each device, so a DQ fault touches two codewords and never
       gives the rare pattern. Erasure decoding was not adopted. Random device errors
       still give the rare pattern at about 2\ :sup:`-16`, flagged, as the requirements
       allow.
     - ``make model-check``: every single-DQ fault on every DQ in both modes.
       ``test=errors``: a stuck DQ in each device in both modes, with no uncorrectable
       line allowed
   * - R9
     - A dead device at the channel's peak gives 0.71 increments a cycle against 0.5
       read-modify-writes a cycle on a single-port macro, and back-to-back events on one
       device read the count before the last write lands.
     - medium
     - Coalescing ahead of the macro, saturating counts and a sticky overflow flag.
     - ``test=forced``: a dead device at full read rate, its count checked against the
       corrected lines, then 65,600 more reads to saturation, the sticky overflow flag and
       the mark
   * - R10
     - The ideal RVT chain from the mid-north pin to a south corner is about 380 ps at
       SS, over the 350 ps insertion limit.
     - high
     - LVT clock buffers and gates (SLVT where needed), clock wires on M5 and above,
       insertion and skew measured at SS.
     - ``make clock-report`` on the routed runs, in the run records Clock tree skew
       limit and trunk rule, and Clock skew after routing
   * - R11
     - One feed point per bump on a 50 um grid drops about 5.7% at 90 mW on
       0.0265 mm\ :sup:`2`, and a macro band alone reaches 5.6 W/mm\ :sup:`2`.
     - high
     - Bumps modelled by points across their 16 um footprint, a bump row over each macro
       band, straps sized by hand calculation first.
     - The sign-off IR check, not yet run. The router's own drop analysis in the run
       record First routed GDS does not use the bump model.
   * - R12
     - Eighteen macros in one row need about 244 um with their wrapper columns, on a
       230 um die, before the control column.
     - medium
     - Each slice stacks its write-buffer and read-buffer macros, 75 um of macro width
       in all.
     - ``make floorplan-check`` in CI, and the routed runs from the run record First
       routed GDS on
   * - R13
     - A macro clocked early against its hold margin needs data delay that grows about
       2.1 times at SS and breaks the 80 ps skew on its own. The plan also counted
       2,600 macro inputs where 1,488 are used.
     - medium
     - SRAM clock pins balanced with their wrapper registers, two to three hold buffers
       on each used input.
     - ``make cell-shares`` for the hold-buffer share and ``make clock-report`` for
       macro clock pins against their registers, in the run records Clock skew after
       routing, and Partial sign-off, port buffers and clock gate copies
   * - R14
     - The engine and tracker budget of 3.5k cells covered only the tracker entries, so
       sizing TRACKER_DEPTH to it would land near 23.
     - medium
     - Budget of 4.5k, and TRACKER_DEPTH set at the first synthesis to come nearest
       50,000 cells.
     - The run record First synthesis, sections Cells by unit and Tracker depth (every
       allowed depth lands above 50,000 cells, and 16 comes nearest), and the
       specification, section Cells
   * - R15
     - The mode table's read data fed the order point without a register beside the
       macro, against the wrapper rule.
     - medium
     - Read data registered at H3, order point at H4.
     - RTL structure only: the mode table's read data register beside its macro (H3).
       No run reports the lookup path on its own.
   * - S1
     - The port opens by itself about 1,030 cycles after a core reset with every region
       strong. Firmware that kept memory has not yet given back its reduced regions, so
       the first reads of those lines decode in the wrong format.
     - high
     - The port also waits for CONTROL.host_enable, reset 0, which firmware sets once
       the modes are back.
     - ``test=core_reset``: after an idle reset the port stays closed for 2,000 cycles
       without host_enable (STATUS reads 0x07), then opens on host_enable and takes a
       waiting request in its first open cycle
   * - S2
     - Forty reads to different rows of one bank are outstanding when the core is
       reset. At a row cycle of about 48 ns they take 1.9 us, but a quiet time counted
       once from the reset ends after 0.9 us, a new read takes slot 5, and the old
       read with tag 5 lands in it with clean status.
     - high
     - The count restarts at every ``dfi_rd_valid``, and the adapter must never leave
       1,024 cycles without a return while reads are outstanding.
     - ``test=core_reset``, as for R6: the quiet count must restart at every return,
       so the port opens only 1,024 cycles after the last late return
   * - S3
     - Firmware reads a table word to change region 5 and sees region 4 reduced. A
       device of that rank is then marked and the engine converts region 4 to strong.
       Firmware writes its whole word back and region 4 reads as reduced again, so its
       strong lines return check symbols as metadata with good status.
     - high
     - A ring write sets one region, merged into its word in hardware and serialized with
       the engine. It is refused for the converting region and for reduced in a forced
       rank.
     - ``test=ring``: mode writes to neighbours in one table word keep each other's
       bits, and during a conversion a write to the converting region is refused while one
       beside it in the same word is kept. ``test=forced``: a reduced mode write and a
       conversion to reduced refused in a forced rank. ``test=mode_race``: the ring write
       moved one core cycle a step from 16 cycles before to 24 after the engine's
       end-of-region table request, first to a neighbour in the same word, whose new mode
       and the converted region's target must both stay, then to the converting region
       itself, which must be refused up to the end of the conversion and taken after it.
       The probe bench checks that every offset from -8 to 8 cycles, where the two
       read-modify-writes can meet, was reached.
   * - S4
     - Counted from the ``clk`` pin, a DFI output has 421 ps after uncertainty, and
       the far south registers need up to 350 ps of insertion plus about 82 ps of
       clock-to-output. The 1,251 host and DFI inputs would also need hold delay equal
       to the insertion, about ten buffers each.
     - medium
     - Port budgets count from the mean clock arrival at the block's registers, and the
       neighbours clock at that latency.
     - Sign-off timing of every port on the routed database at SS, TT and FF in both
       modes (run ``signoff-4``, slack and clocks checks), with port registers within
       17.8 ps of the mean arrival. The mean arrival per corner (244.7, 186.8 and
       155.6 ps) is in the specification and the clock report.
   * - S5
     - Devices A and B in different ranks have failed and reads alternate between
       them every cycle. One coalescing register with a four-cycle update is free
       again whenever an A arrives, so B is never counted, never marked, and its rank
       stays reduced.
     - medium
     - Sixteen coalescing entries, one per subchannel and rank, with a pending count for
       each device.
     - ``test=forced``: two devices of one rank failing on alternate lines, with reads
       of a dead device in another rank interleaved, each count checked exactly and both
       devices marked
   * - S6
     - A pipelining ring master sends a second request to the node while its four-phase
       handshake is still running, or the node's response meets another node's response
       passing through, and one packet is lost with no flow control to stop it.
     - medium
     - The ring master keeps at most one request outstanding, stated as an interface
       rule. A request that nevertheless meets a busy node gets an error response.
     - ``test=ring``: every access made by a master that keeps one request
       outstanding, and packets for other nodes passed on in two ring cycles. The ring
       master's monitor, on in every run, fails a run that sends a request while a packet
       is outstanding. ``test=ring_breach`` breaks the rule 18 times on purpose: the
       monitor must count each breach, a request that reaches the node before its open
       access is answered must get an error response, and a packet for the next node
       must pass beside a response, with no packet lost.

Review of the 1.25 GHz grade
============================

The plan for release 1.2, a grade of 1.1 at 800 ps in the same slot, was reviewed against
the requirements before its layout, and five faults were fixed in it. The grade needed no
change to the architecture or the RTL, so no further review was due.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The ``[[mode]]`` tables stood in the sign-off settings that every release
       includes, and included files add up without overriding one another, so a grade
       that includes them is timed with 1.0's constraints at 888 ps and passes at a
       clock it does not meet.
     - high
     - The modes moved into each release's own configuration. The grade's names its own
       constraints at 800 ps, and its goal bounds ``period_ns`` at 0.800.
     - The grade's sign-off timing, whose constraints as read give the 800 ps clock, and
       the ``period_ns`` goal of its configuration
   * - G2
     - A read-path stage added between the order point and D5 holds each host slot one
       cycle longer. 64 slots carry one line a cycle only at the adapter's 51-cycle round
       trip plus 13 cycles, so the workload falls to 64/65 of a line a cycle and fails the
       bench, while the latency check still passes at 9 cycles.
     - high
     - A stage may be added only ahead of the order point or after D5, and between them
       only retiming within the existing stages is allowed. The grade closed with no RTL
       change.
     - ``test=workload`` at 800 ps: the read rate at a 51-cycle adapter round trip must
       be one line a cycle, and the throughput goals of the grade's configuration
   * - G3
     - The neighbours clock their port registers at the block's mean register arrival,
       and sign-off re-anchors the port budgets to whatever tree is built, so a grade
       whose tree is shorter or longer passes sign-off and breaks the drop-in at the
       neighbours.
     - high
     - The grade keeps 1.1's mean arrival within 5 ps at SS and FF, gaining speed below
       the common trunk. Its own tree came out 11 ps early at SS, and one buffer ahead of
       the root puts the mean back.
     - The grade's clock report, which misses when the mean is more than 5 ps from 1.1's
       244.7 ps (SS) or 155.6 ps (FF)
   * - G4
     - The mode race run steps every 111 ring cycles, exactly 625 core cycles at 888 ps.
       At 800 ps that is 693.75 cycles, so about a quarter of the phase offsets are
       skipped and the crossing moves toward the run's error that the round trips do not
       span the end of the conversion.
     - medium
     - The held bench runs at 800 ps as it is, and a bench patch applied to a copy adds
       a race run aligned to 112 ring cycles, 700 core cycles at 800 ps.
     - The probe bench's ``test=mode_race`` on the grade's copy (``make grade-probe``),
       with the offsets it covers recorded
   * - G5
     - A whole sign-off run takes about 36 GB of the machine's 47. Started beside a layout
       build, or beside another whole run, it can run out of memory.
     - medium
     - ``make signoff`` builds the three layouts and their views first, then runs the
       three sign-offs one at a time with nothing beside them. The run target refuses to
       start beside another whole run.
     - ``make signoff`` and its ``signoff-run`` guard

Review of the hold recovery
===========================

The plan for release 1.3, a new clock tree, scan order and hold repair on 1.2's placement
with 1.2's function in the same slot, was reviewed against the requirements and the block as
built before the work began. Five faults were fixed in it. Each row gives the failing case,
the fix and the run or test that covers it; the runs are those of the run record Release
1.3 layout: hold recovery on the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - The plan asks 10 ps of hold at FF on every input port, but hold repair stops at its
       5 ps margin. 1.2's DFI inputs ended at +5.2 ps in the own report and +2.7 ps at
       sign-off, so any input group that its clock arrival does not help stays near 5 ps.
     - high
     - The layout constraints of 1.3 set the minimum input delay of every data input 5 ps
       lower than sign-off's modes, so repair aims at 10 ps there. Sign-off keeps the
       specification's budgets, and the buffers that this costs count in the area target.
     - 1.3's own check ``input_hold``, the own worst-path report's table of hold by input
       port group at FF held to 10 ps. Aimed 5 ps higher the DFI group kept 8.2 ps
       (``recovery-7``), so its aim is 9 ps higher, and on ``recovery-10`` every group keeps
       11.1 ps or more
   * - H2
     - Re-ordering a chain strictly by falling clock arrival puts its latest flop right
       behind ``scan_in`` and its earliest ahead of ``scan_out``, against both port windows,
       and pulls the chain off its location loop into long links.
     - medium
     - The chains keep their location order. Only a link whose capture is clocked more than
       5 ps after its launch at FF is changed, by swapping a flop with one of the next six
       of its chain, for at most 10 um more wire. The ports count as a launch and a capture
       at the mean arrival, so each chain's first flop comes from the early sinks and its
       last from those at or after the mean.
     - The stage's report of each chain, the scan flush of all 32 chains on 1.3, and the
       scan group of the input port hold table
   * - H3
     - Making some sinks early by delaying the other 17,000 registers lifts the mean about
       20 ps past the 5 ps window, and the tree-stage estimate reads the mean 3.5 to 3.7 ps
       high, so a tree judged there can look inside the window and miss it once extracted.
     - high
     - Sinks move by climbing tree levels, which delays nothing else. The tree builder's own
       skew on the input registers lifted the mean 19 to 26 ps and was dropped. The mean is
       judged on the extraction, by the root stage and the clock report.
     - The clock report's mean against 1.1's 244.7 ps (SS) and 155.6 ps (FF), within 5 ps
   * - H4
     - A macro clock pin is the only load of its wrapper's clock gate, so its offset must be
       taken ahead of that gate. The offset is bounded by the macro's 50 ps input setup and
       by the gate's enable slack at SS, each counted from the registers that launch into
       that pin, and the read buffer's write inputs come from the decoder's registers on the
       decoder's unit clock, not from the wrapper's read-side registers.
     - high
     - Each gate's clock input climbs one tree level, about 25 ps at SS and 18 ps at FF
       before the mean. Two levels broke setup into the macros by 51 ps at SS and lifted
       the mean 18 ps, so 1.3 keeps one.
     - Sign-off's setup at SS, the worst-path report's worst setup at a macro input, and the
       clock report's macro table
   * - H5
     - Sign-off's clocks check keeps every register on a port path within 5% of the period
       or 30 ps of the mean at every corner, so a port window beyond that fails sign-off
       unless it stands as a listed ``[[timing.offset]]``.
     - medium
     - Every port window stays inside 30 ps of the mean. 1.3 moves no port register (the
       ways tried are in the run record), so no offset is listed.
     - Sign-off's clocks check on 1.3

Review of the history hold
==========================

The plan for release 1.4, the control bit CONTROL[1] ``history_hold`` made in metal alone on
1.3's routed database through the spare cells, was reviewed against the requirements and the
block as built before it was filed. Four faults were fixed in it. Each row gives the failing
case, the fix and the run or test that covers it; the runs are those of the run record
Release 1.4 layout: history hold through the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - An island's spare flop is clocked by its own unit's clock. A failure-history island's
       is ``history_clock``, whose gate opens only for history work, so a write of the bit
       with the block idle would be acknowledged and lost.
     - high
     - The register is the spare flop of a registers' island, ``spare_csr_block_1``, which
       the tree clocks from the same ``register_clock`` leaf as CONTROL.host_enable. That
       gate opens for every ring access and for a core reset.
     - The patched bench's idle case (the bit set and cleared with no traffic and no history
       access), on the RTL and on 1.4's routed netlist in sign-off's gate runs
   * - E2
     - A copy built from 1.0's RTL and bench with 1.4's patches alone lacks the grade's bench
       patch, so its mode race steps at 111 ring cycles, which is a whole number of core
       cycles only at 888 ps.
     - medium
     - 1.4's patches apply after ``eco/`` and ``grade/``, so the copy is 1.3's
       (``build/grade/source``) plus the bit. 1.3's bench runs unchanged on 1.4's RTL from a
       second copy without 1.4's bench patch.
     - ``make history-hold-bench-held`` and the probe runs of the own check grade_probe,
       with the race at 112 ring cycles
   * - E3
     - The four-state reset check never reads CONTROL, and with clean read data an unknown
       bit gates nothing, so a bit that reset leaves unknown passes it.
     - medium
     - 1.4's bench patch makes the check read CONTROL after reset and require bit 1 known and
       0, on the RTL and on 1.4's routed netlist.
     - The own check fourstate of 1.4, which fails on a copy whose bit has no reset
   * - E4
     - The review of 1.3 left open whether the 123 SLVT input-leaf cells helped the D1 line
       sums through their clock. A new leaf-sizing run to find out would repeat
       ``recovery-8``, which is 1.3's settings without the sizing.
     - low
     - Nothing new is run. The D1 path's launch clock arrival and data-path cell delays of
       ``so-recovery-8`` and ``so-recovery-10`` are compared from their reports.
     - The run record Release 1.3 layout: hold recovery on the grade, section on the input
       leaves

Faults found from the ports after 1.4
=====================================

Releases 1.0 and 1.4 were simulated from their ports against the interface and the
specification. Four faults in the RTL that every release shared, each reached with input
that the interface allows, and one eased physical requirement were mended in release 1.5.
Each fault has a testbench run that fails on the RTL before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - A rank newly forced while the forced-rank walk has a table read out resets the walk
       to word 0, and the region is then formed from word 0 and the field found in the
       word that was read, so a reduced region of rank 0 is converted to strong and its
       lines lose their metadata.
     - high
     - The region is formed from the word of the read that was answered, and a walk started
       again meanwhile keeps its word.
     - ``test=forced_scan``
   * - F2
     - The wait towards the share's M cycles was cleared in every cycle in which the control
       queue or the read slots had no room. A host reading every cycle against an adapter
       with back-pressure kept it under M, and the conversion stopped for as long as the
       host read.
     - high
     - The wait counts every cycle in which the engine has a request.
     - ``test=share_backpressure``
   * - F3
     - A ring reset during an access that waits for a unit leaves the core in that access.
       When the unit answers, the core's acknowledge answers the node's next request, which
       is then never done, while its response says it was.
     - medium
     - The core ends an access whose request level falls before its acknowledge, without an
       acknowledge.
     - ``test=ring_cut_wait``
   * - F4
     - A waiting write-back always went ahead of a read, so a tracker entry freed by a
       write-back was not used again until the whole batch had been written back, and an
       idle-host conversion ran at 0.158 lines a cycle at a 51-cycle round trip.
     - medium
     - While a tracker entry is free, reads and write-backs take turns.
     - ``test=convert_rate``
   * - F5
     - The read buffer's nine macros took write enable, address and data straight from the
       decoder's output registers, one enable and one slot register for all nine, against
       the requirement that every macro's inputs are registered beside it.
     - medium
     - Each wrapper registers its write side again. A read asked in the cycle of its line's
       write meets the write at one macro edge and takes the write registers' data, so the
       return stays at eight cycles and the slots' hold time is unchanged.
     - The workload run (read latency 8, one read a cycle at a 51-cycle round trip) and
       ``make mutant-proofs`` (status_reach)
