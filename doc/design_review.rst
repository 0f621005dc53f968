=========================
Gostyn-ECC design review
=========================

The plan was reviewed against the requirements before any design work, by reviewers who
had no part in it and worked concrete cases through it. Every finding below came with a
failing case and was fixed in the plan, or kept with a reason. No requirement was eased.
The second set of rows (S1 to S6) are the cases that a second review left open, settled
in the specification, section Second review.

Each row names the testbench run (by its ``test=`` plusarg) or the run record that covers
it. None of these runs had been made when this table was written, and their results go
into the run records.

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
     - ``test=convert`` with the host idle and with streaming host writes, every
       converted line read back, and the order-point models (``make model``)
   * - R2
     - Moved lines carried the read buffer's status bits into the write buffer's parity
       field, so every converted line failed parity and was written poisoned.
     - medium
     - The move enters through the host write port and its parity generator.
     - ``test=convert``: converted lines decode clean and COUNT_PARITY_ERRORS stays 0
   * - R3
     - The read path is 8 cycles port to port, not 7, and a slot is held about 13
       cycles longer than the adapter's round trip.
     - medium
     - Stated as 8 cycles, leaving two wire stages to the limit of 10. 64 slots keep
       full rate to a 51-cycle round trip and the channel's peak to 77.
     - ``test=workload`` (FIGURE read_latency_cycles, and one line a cycle with a
       51-cycle round trip)
   * - R4
     - Host reads every cycle with ``dfi_req_ready`` high 71% of the time: host-first
       stops the conversion pointer for ever, and equal turns drop the host to 0.24
       lines a cycle.
     - medium
     - Programmable engine share at the order point, at least one place in M and at
       most one in N.
     - ``test=backpressure``: a conversion under a 71% ready pattern completes, with
       host throughput measured against the share
   * - R5
     - With region_shift 4, lines 0x0000 and 0x2000 fall in region 0, so a converted
       region leaves lines in the old format and reads are misdecoded.
     - medium
     - A region is 2\ :sup:`s` lines and address bits s+9 to 28 must be zero. An
       out-of-range read returns an address error, a write is dropped and counted.
     - ``test=range``: out-of-range reads and writes, and a small region converted with
       its neighbours read back
   * - R6
     - Read A (tag 0) is held 330 cycles by a refresh, a core reset comes at cycle 10,
       read B takes tag 0 at 270, and A's data returns at 340 as B's with clean status.
     - high
     - Data for a slot that is not waiting is dropped and counted, and the host port
       stays closed for a read-quiet time of 1,024 cycles after a core reset.
     - ``test=core_reset`` with the adapter model returning pre-reset reads late, and an
       access in the first cycle after the port opens
   * - R7
     - After a reset with no traffic the mode table's unit gate stays shut, so its
       sweep never starts, and from a random start the tracker's valid bits stay
       unknown.
     - high
     - Every unit gate is enabled while its domain's synchronized reset is asserted.
     - The four-state reset simulation (no control output unknown after reset), and
       ``test=core_reset`` on the netlist from a random start
   * - R8
     - With beat-major bit order a stuck DQ gives reduced mode's rare pattern for 63 of
       65,535 patterns, about one line in 1,040, and a marked rank's conversion then
       writes those lines poisoned.
     - high
     - DQ-major order in each device, so a DQ fault touches two codewords and never
       gives the rare pattern. Erasure decoding was not adopted. Random device errors
       still give the rare pattern at about 2\ :sup:`-16`, flagged, as the requirements
       allow.
     - The reference model's sweep of every single-DQ fault in both modes, and
       ``test=errors`` with a stuck DQ in each device
   * - R9
     - A dead device at the channel's peak gives 0.71 increments a cycle against 0.5
       read-modify-writes a cycle on a single-port macro, and back-to-back events on one
       device read the count before the last write lands.
     - medium
     - Coalescing ahead of the macro, saturating counts and a sticky overflow flag.
     - ``test=errors`` with a dead device at full read rate, counts checked against the
       corrected lines, then ``test=forced`` for saturation, the flag and the mark
   * - R10
     - The ideal RVT chain from the mid-north pin to a south corner is about 380 ps at
       SS, over the 350 ps insertion limit.
     - high
     - LVT clock buffers and gates (SLVT where needed), clock wires on M5 and above,
       insertion and skew measured at SS.
     - The skew and insertion script on every routed run, in its run record
   * - R11
     - One feed point per bump on a 50 um grid drops about 5.7% at 90 mW on
       0.0265 mm\ :sup:`2`, and a macro band alone reaches 5.6 W/mm\ :sup:`2`.
     - high
     - Bumps modelled by points across their 16 um footprint, a bump row over each macro
       band, straps sized by hand calculation first.
     - The sign-off IR check on the first full pass, against the specification's hand
       calculation
   * - R12
     - Eighteen macros in one row need about 244 um with their wrapper columns, on a
       230 um die, before the control column.
     - medium
     - Each slice stacks its write-buffer and read-buffer macros, 75 um of macro width
       in all.
     - The floorplan check in CI and the first placement run
   * - R13
     - A macro clocked early against its hold margin needs data delay that grows about
       2.1 times at SS and breaks the 80 ps skew on its own. The plan also counted
       2,600 macro inputs where 1,488 are used.
     - medium
     - SRAM clock pins balanced with their wrapper registers, two to three hold buffers
       on each used input.
     - The hold-buffer share script on every routed run
   * - R14
     - The engine and tracker budget of 3.5k cells covered only the tracker entries, so
       sizing TRACKER_DEPTH to it would land near 23.
     - medium
     - Budget of 4.5k, and TRACKER_DEPTH set at the first synthesis to come nearest
       50,000 cells.
     - The per-unit cell count of the first synthesis, in its run record
   * - R15
     - The mode table's read data fed the order point without a register beside the
       macro, against the wrapper rule.
     - medium
     - Read data registered at H3, order point at H4.
     - RTL structure and the placed timing of the lookup path, in the run record
   * - S1
     - The port opens by itself about 1,030 cycles after a core reset with every region
       strong. Firmware that kept memory has not yet given back its reduced regions, so
       the first reads of those lines decode in the wrong format.
     - high
     - The port also waits for CONTROL.host_enable, reset 0, which firmware sets once
       the modes are back.
     - ``test=core_reset``: the port stays closed until host_enable, then an access in
       its first open cycle
   * - S2
     - Forty reads to different rows of one bank are outstanding when the core is
       reset. At a row cycle of about 48 ns they take 1.9 us, but a quiet time counted
       once from the reset ends after 0.9 us, a new read takes slot 5, and the old
       read with tag 5 lands in it with clean status.
     - high
     - The count restarts at every ``dfi_rd_valid``, and the adapter must never leave
       1,024 cycles without a return while reads are outstanding.
     - ``test=core_reset`` with the adapter model spacing late pre-reset returns just
       under 1,024 cycles apart
   * - S3
     - Firmware reads a table word to change region 5 and sees region 4 reduced. A
       device of that rank is then marked and the engine converts region 4 to strong.
       Firmware writes its whole word back and region 4 reads as reduced again, so its
       strong lines return check symbols as metadata with good status.
     - high
     - A ring write sets one region, merged into its word in hardware and serialized with
       the engine. It is refused for the converting region and for reduced in a forced
       rank.
     - ``test=ring`` for merging and refusal, and ``test=convert`` with ring writes to the
       converting region's word as the region ends
   * - S4
     - Counted from the ``clk`` pin, a DFI output has 421 ps after uncertainty, and
       the far south registers need up to 350 ps of insertion plus about 82 ps of
       clock-to-output. The 1,251 host and DFI inputs would also need hold delay equal
       to the insertion, about ten buffers each.
     - medium
     - Port budgets count from the mean clock arrival at the block's registers, and the
       neighbours clock at that latency.
     - Sign-off timing of the port budgets on the routed run, and the measured arrival
       per corner in the specification
   * - S5
     - Devices A and B in different ranks have failed and reads alternate between
       them every cycle. One coalescing register with a four-cycle update is free
       again whenever an A arrives, so B is never counted, never marked, and its rank
       stays reduced.
     - medium
     - Sixteen coalescing entries, one per subchannel and rank, with a pending count for
       each device.
     - ``test=errors`` with failing devices in two ranks at full read rate, counts checked
   * - S6
     - A pipelining ring master sends a second request to the node while its four-phase
       handshake is still running, or the node's response meets another node's response
       passing through, and one packet is lost with no flow control to stop it.
     - medium
     - The ring master keeps at most one request outstanding, stated as an interface
       rule. A request to a busy node under that rule gets an error response.
     - ``test=ring`` with a master that keeps one request outstanding
