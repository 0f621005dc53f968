=============================
Gostyn-ECC integration notes
=============================

``gostyn_ecc`` is one flat block for one DDR5 channel. It faces the channel's transaction
queue on its north edge, the DFI 5.0 data adapter next to the PHY on its south edge, and
the register ring, resets and scan on its west edge. The die is 236.52 by 118.26 um with
the core 1.08 um inside it, and the clock pin is at the middle of the north edge. Every
port, register and handshake is specified in the interface document.

Each measured figure below names the run that gave it. Runs are listed in ``runs/``.
``layout-14`` is the routed layout of release 1.0, and ``signoff-4`` is the whole sign-off
run that signed it off. Release 1.1 is a functional ECO on that layout (``eco-3``), and the
section Release 1.1 below says what it changes for integration. Figures of 1.0 hold for
1.1 where that section gives no other. Release 1.2 is a faster grade of 1.1 in the same
slot, and its section says what changes. Release 1.3 is a new clock tree and hold repair
of 1.2 in the same slot, with fewer hold buffers. Release 1.4 adds a firmware control bit
to 1.3 in metal alone. Release 1.5 is a new layout of 1.4's function with four faults
mended, in the same slot, and its section comes first.

Release 1.5
===========

Release 1.5 is a new layout (``mend-5``) of the RTL in ``rtl/``: 1.4's function with four
faults mended (design review, rows F1 to F4) and the read buffer's macros registered beside
them again (F5). It is built from synthesis with the grade's front end and 1.3's back end
settings, so its cells, clock tree and routing are new. It drops into the slot of 1.2 to
1.4. Sign-off's frozen check against 1.4's routed DEF finds the pins and outline unchanged,
and the abstract check finds the LEF's outline and every signal pin equal to 1.4's.

What an integrator changes between 1.4 and 1.5:

* Nothing at the pins, and no budget in the SDC. The hand-off views are built by ``make
  recovery-handoff`` into ``build/recovery/handoff/``, with the same files and names, from
  the new layout. Re-time the top with them, since every arc is new.
* The mean register arrival is within 5 ps of 1.1's, as for 1.2 to 1.4 (241.7 / 184.1 / 153.2 ps at SS, TT and FF in ``signoff-26``, against 1.1's 244.7 / 186.8 / 155.6 ps), so the
  neighbours' port registers keep their clocking.
* Read data presented at the DFI port still reaches the host port in 8 cycles, and 64
  slots still carry one read a cycle at a 51-cycle adapter round trip.
* Firmware sees the mended behaviour: a forced rank's engine converts only that rank's
  reduced regions; a conversion keeps its share under a full host read load with DFI
  back-pressure; after a ring reset during an access that waits for a unit, the next
  request gets its own response; and an idle-host conversion runs at about 0.23 lines a
  cycle at a 51-cycle round trip.

Release 1.1
===========

Release 1.1 changes when the in-flight tracker loads the order point's line, so that the
conversion engine's clock gate closes while the block idles. The ports, their timing
budgets, the registers and the behaviour seen at the ports are those of 1.0, and the pin
shapes, the outline, the power grid and the clock tree are unchanged. Only the idle power
is lower: 3.77% of full load in place of 5.90% (own idle power check on ``eco-3``).

The change was made on the routed 1.0 database. The 1.0 layout holds no spare cells, so
it could not be made in metal alone: four standard cells were added (an AND4, an inverter
and two AND2s) in room that six filler and decap cells gave up, and nine nets were routed
again. Every other cell stays where it was. The GDS of 1.1 therefore
differs from that of 1.0 in the base layers at those four places as well as in the metal
of the nine nets. A chip that has taped out 1.0 takes 1.1 with new base-layer masks.

The hand-off views of 1.1 are built by ``make eco-handoff`` into ``build/eco/handoff/``, with
the same files and names as those of 1.0 below.

Release 1.2
===========

Release 1.2 is a grade of 1.1 at an 800 ps core clock (1.25 GHz) at SS, 0.63 V, 100 C. Its
function is 1.1's, and it drops into the same slot: the outline, the pin shapes, layers and
names, and the port budgets in absolute time (host 355 ps, DFI 440 ps, ring 2.25 ns) are
those of 1.1. The abstract check compares the grade's LEF with 1.1's and finds the outline
and all 2,676 signal pins equal, and sign-off's frozen check finds the DEF's pins and outline
unchanged from 1.1's routed layout.

The grade is a new layout from synthesis on, so its GDS differs from 1.1's in every layer.
What an integrator changes between 1.1 and 1.2:

* Nothing at the pins.
* The core clock's period in the block's constraints: 800 ps in place of 888 ps. The hand-off
  views of the grade are built by ``make grade-handoff`` into ``build/grade/handoff/``, with
  the same files and names as those of 1.0 below.
* The macro power. The specification's 2 mW a macro is a figure at 1.125 GHz. Scaled to
  1.25 GHz it is 2.22 mW. Sign-off analyses 2 mW, and on it the grade drops 2.26% on VSS
  and 1.18% on VDD (``signoff-9``); with 2.22 mW the drop is about 2.33% and 1.22%, an
  estimate scaled from that run's drop and power, not an analysis.

The neighbours keep clocking their port registers at the block's mean register arrival, and
the grade holds 1.1's within 5 ps at SS and FF (section Clock latency reference), so a chip
balanced to 1.1 needs no change to its clock tree.

The cycle counts of the interface stay, so the times that follow from them shrink by 800 to
888. The adapter's promise of a read return within 1,024 cycles becomes 819 ns, and one line
a cycle each way (80 GB/s) needs an adapter round trip of at most 51 cycles, 40.8 ns. The
read path is still 8 cycles from DFI to host, 6.4 ns.

The grade carries 720 spare cells in 40 islands, so that a later functional fix to it can be
made in metal alone (see the specification, section Spare cells).

Release 1.4
===========

Release 1.4 is 1.3 with one more control bit, CONTROL[1] ``history_hold``, made in metal
alone on 1.3's routed database through the spare cells (``history-3``). Firmware sets the
bit around a memory test that makes corrected errors on purpose, so that those errors reach
no history word and mark no device (interface document, section Failure history). Releases
1.0 to 1.3 read the bit as 0 and ignore writes to it, so firmware that never sets it sees
1.3's behaviour. The same change gives the DFI input ``dfi_rd_data[572]`` one spare buffer,
so that the block's worst hold at FF stays at 1.3's or better.

Sign-off's frozen check against 1.3's routed DEF finds the base layers unchanged (the same
cells in the same places, fill too), and the pins and outline unchanged. It counts no cell
added, moved or resized. The cells it counts as removed are the tie cells of the spare
inputs that were used, which stay placed with no connection. The masks that change are the
routing layers M2 to M7 and their vias, on the nets listed in the run record Release 1.4
layout: history hold through the spare cells.

What an integrator changes between 1.3 and 1.4:

* Nothing at the pins, and no budget in the SDC. The hand-off views are built by ``make
  history-hold-handoff`` into ``build/history_hold/handoff/``, with the same files and names.
  The LEF is byte-identical to 1.3's, and the hand-off SDCs equal 1.3's line for line but for
  the date in their header.
* The timing views are written again from 1.4's extraction. The arcs of ``dfi_rd_data[572]``
  now carry the spare buffer that the change put on that input, so its setup requirement
  grows and its hold requirement falls by that buffer's delay, and the port still meets its
  budget. The router moved one clock leaf net near that buffer (``clknet_leaf_21_clk``), which
  moves the arrival at the two clock gates it feeds by 0.2 ps at most at SS.
* Nothing in the neighbours' clocking. The clock tree's cells and sinks are 1.3's, and the
  mean register arrival and skew are 1.3's to 0.1 ps (section Clock latency reference).
* Firmware that uses the bit writes CONTROL with host_enable and region_shift at their
  current values, since a write sets all three fields.

Release 1.3
===========

Release 1.3 is 1.2's function, synthesis and placement with a new clock tree, scan order,
hold repair and routing (``recovery-10``). It drops into 1.2's slot: the outline, the pins
and the port budgets are 1.2's, the abstract check finds its LEF equal to
1.2's, and sign-off's frozen check finds the DEF's pins and outline unchanged from 1.2's
routed layout. The placement starts from 1.2's, but the new tree, its repair and the
legalization after it move most cells by a few sites (sign-off's frozen check counts 61,596
moved, 15,330 resized, 3,805 added and 8,333 removed against 1.2), so the GDS differs from
1.2's in every layer.

What an integrator changes between 1.2 and 1.3:

* Nothing at the pins, and no budget in the SDC. The hand-off views are built by ``make
  recovery-handoff`` into ``build/recovery/handoff/``, with the same files and names. Their
  SDCs name 1.3's own register at the mean arrival as each budget's reference pin
  (``u_request_queue.u_backlog.storage[59][22]`` for ``clk``), as every layout's do.
* Nothing in the neighbours' clocking. 1.3's mean register arrival is 241.7 ps at SS and
  153.4 ps at FF, 3.0 and 2.2 ps before 1.1's (section Clock latency reference), inside the
  same 5 ps as 1.2's, which stood 4.6 and 2.9 ps after it. A chip balanced to 1.2 sees the
  block's registers 7.6 ps (SS) and 5.1 ps (FF) earlier, which gives its hold into the
  block that much more and takes it from its setup.

The block now offers at least 10 ps of hold at FF at every input port group, in its own
worst-path report with the hand-off SPEF: 14.4 ps at the host inputs, 11.1 ps at the DFI
inputs, 11.6 ps at the ring inputs and 13.8 ps at the scan inputs, where 1.2 offered 11.8,
5.2, 5.2 and 8.8 ps. A top that times the block flat reads hold a few picoseconds worse than
the block alone, and the port paths first, so this margin is there for that.

Each SRAM clock is taken one tree level early, 10 to 37 ps at SS before the mean, which
removes most hold buffers at the macro inputs. That offset and those buffers rest on the
kit's placeholder macro models: 50 ps of hold on every input and 218 ps of clock-to-output,
typical only and timed with a 10% derate. A real macro's figures move both, and the macro
class of the clock report must be measured again with its models.

Pins
====

The die is cut into vertical bit slices, which from west to east are slices 0 to 3,
slice 8, the control column, slice 9 and slices 4 to 7 (see the specification, section
Floorplan and clocking). Each data slice is 20.52 um wide and the control column 29.16 um.
The pins of a slice lie within its own x range, so a neighbour that orders its bits the
same way keeps the 512-bit and 640-bit buses straight. On the north and south edges the
pins are M5 shapes of 0.024 by 0.192 um on the 0.048 um track grid. On the west edge they
are M4 shapes of 0.192 by 0.024 um. Within a group the two buses alternate, for example
``host_req_wdata[0]``, ``host_rsp_rdata[0]``, ``host_req_wdata[1]`` and so on, at a
step of three tracks.

.. list-table:: Pin map of ``layout-14`` (um from the die's lower left corner)
   :header-rows: 1
   :widths: 10 8 42 22 18

   * - Edge
     - Layer
     - Pins
     - Position
     - Count
   * - North
     - M5
     - ``host_req_wdata[64k+63:64k]`` and ``host_rsp_rdata[64k+63:64k]`` over slice k,
       k = 0 to 7
     - x = 2.17 to 20.46 for slice 0, and 20.52 k um further for slices 1 to 3
       (154.48 to 172.76 for slice 4)
     - 128 a slice
   * - North
     - M5
     - ``host_req_wmeta`` and ``host_rsp_rmeta`` over slice 8
     - x = 84.30 to 102.54
     - 96
   * - North
     - M5
     - ``clk``
     - x = 118.28
     - 1
   * - North
     - M5
     - Other ``host_*`` pins, half on each side of ``clk``
     - x = 104.46 to 132.25
     - 61
   * - South
     - M5
     - ``dfi_req_wdata[64k+63:64k]`` and ``dfi_rd_data[64k+63:64k]`` under slice k,
       k = 0 to 9
     - Same columns as the north edge, device 8 at x = 84.25 to 102.54 and device 9
       at 133.93 to 152.22
     - 128 a device
   * - South
     - M5
     - Other ``dfi_*`` pins, under the control column
     - x = 104.70 to 131.77
     - 48
   * - West
     - M4
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in_*``, ``ring_out_*``
     - y = 59.87 to 117.47
     - 101
   * - West
     - M4
     - ``scan_en``, then ``scan_in`` and ``scan_out`` alternating
     - y = 1.88 to 57.18
     - 65

Signals use M1 to M7 inside the block, and M8 and M9 carry power only. The placement is
made by the floorplan scripts from the slice plan, so it does not change between layouts
as long as the outline and the slice widths stay.

Clock latency reference
=======================

Port budgets count from the mean clock arrival at the block's registers, not from the
clock pin. The transaction queue and the adapter must launch and capture the port
registers on their side at that same latency, so that their share of each port path and
ours add up to the cycle at every corner. The mean below is the one that the constraints
take (the SDC helper ``at_mean_arrival``), measured on the routed layout with extracted
parasitics and without the 5% derates, whose early and late halves cancel in the mean. The
hand-off SDCs name the register nearest that mean at all three corners as the
``-reference_pin`` of every port delay. The clock report gives the same figures with the
registers of each interface.

.. list-table:: Mean clock arrival at the registers, ``layout-14``
   :header-rows: 1
   :widths: 28 18 18 36

   * - Corner
     - ``clk``
     - ``ring_clk``
     - Port registers about the ``clk`` mean
   * - SS, 0.63 V, 100 C
     - 244.7 ps
     - 101.0 ps
     - -17.1 to +13.7 ps
   * - TT, 0.7 V, 25 C
     - 186.8 ps
     - 74.7 ps
     - -12.2 to +15.0 ps
   * - FF, 0.77 V, 0 C
     - 155.6 ps
     - 60.4 ps
     - -9.4 to +16.3 ps

The grade (release 1.2) keeps these means within 5 ps at SS and FF, so the neighbours'
clocking stays as it is. Its clock report checks them against the figures above.

.. list-table:: Mean ``clk`` arrival at the registers of the grade, ``grade-8``
   :header-rows: 1
   :widths: 28 18 18 36

   * - Corner
     - Grade
     - 1.1
     - Difference
   * - SS, 0.63 V, 100 C
     - 249.3 ps
     - 244.7 ps
     - +4.6 ps
   * - TT, 0.7 V, 25 C
     - 190.2 ps
     - 186.8 ps
     - +3.4 ps
   * - FF, 0.77 V, 0 C
     - 158.5 ps
     - 155.6 ps
     - +2.9 ps

The budgets then mean this for a neighbour, with the clock edge taken at our ``clk`` pin
and L the mean arrival of the corner:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Ports
     - Budget
     - What the neighbour must meet
   * - ``host_*`` inputs
     - 355 ps / 0
     - Data from registers clocked at L reaches our pin between L and L + 355 ps
   * - ``host_*`` outputs
     - 355 ps / 0
     - The path from our pin to the transaction queue's registers, clocked at L one
       cycle later, takes at most 355 ps including their setup, and covers their hold
       time on its own
   * - ``dfi_*``
     - 440 ps / 0
     - The same towards the adapter, with 440 ps
   * - ``ring_*``
     - 2.25 ns / 0
     - The same on ``ring_clk`` (5 ns), counted from the ``ring_clk`` mean
   * - ``scan_*``
     - 2.25 ns / 0
     - In mode ``shift``, on the chain's clock (10 ns). In mode ``func`` the scan pins
       take the host budget.

For example, at SS a host input must be at our pin no later than
244.7 + 355 = 599.7 ps after the ``clk`` edge at our pin. The cycle is 888 ps
with 27 ps of setup and 8 ps of hold uncertainty. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driving it and every output with 4 fF. ``rst_n`` and ``ring_rst_n``
are asynchronous and ``scan_en`` is a static mode pin, so none of the three has a budget.

The block's own sign-off meets hold at FF with +2.3 ps (1.0), +2.4 ps (1.1) and +2.7 ps
(1.2), the worst on a ``dfi_rd_data`` input, whose capture register sits at the late end of
the tree. A top that times the block flat, with its own clock tree and parasitics, can read
hold inside a block a few picoseconds worse than the block alone. That margin has not been
checked in any top, so the top's own timing of those registers decides it.

Power
=====

The block has two supply pins, ``VDD`` and ``VSS``. In the abstract both are vertical M9
straps 1.6 um wide at a pitch of 5.4 um for each net, the VSS straps 2.7 um west of the
VDD straps, over the whole height of the core. The grid below them is the M8 mesh, M6 and
M5 straps and the M1 and M2 rails (see the specification, section Power grid and IR drop).

The IR figures assume bumps 16 um wide at a 50 um pitch for each rail, in one row over
each macro band. The model the sign-off drop analysis reads is written from the routed
DEF by ``scripts/bump_sources.py`` into ``signoff/bumps.toml``, and the flow checks that
the two agree (``make bumps-check``).

.. list-table:: Bump model of the IR analysis
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Bump centres, x (um)
     - Feed points
   * - ``VDD``
     - 15, 65, 115, 165 and 215
     - Every M9 strap of the net within 8 um of the centre, at the row and 6 um above
       and below it
   * - ``VSS``
     - 40, 90, 140 and 190
     - The same
   * - Both
     - Rows at y = 26.96 and 91.76 um, the centres of the two macro bands
     -

The chip's bump map should be checked against these positions. Other positions along
the rows keep the drop within the limit in the hand calculation of the specification,
but only these were analysed.

The specification's limit is 3% of 0.7 V (21 mV) for each rail, measured from the bump
footprints down to the cells. The block is flat, so that whole share is its own, and the
chip's package, bumps and any grid above the block's M9 are not in it. The chip must
budget their drop on top of the block's. In ``signoff-4`` the block dropped 14.5 mV (2.07%)
on VSS and 8.3 mV (1.19%) on VDD, so it used about two thirds of its share.

The same run gave 123.9 mW at TT on the workload bench. Of that, 93.6 mW is the macros':
the figure of their Liberty, which is a placeholder model, plus the specification's 2 mW
for each, which sign-off adds to every macro in both the power and the IR analysis (in
``signoff-8`` the smallest macro draws 0.16 mW by its Liberty and 2.16 mW in all). The macro
power is therefore an estimate in both figures.

Resets
======

Each clock domain has its own asynchronous, active-low reset. Each enters its domain
through a two-flop synchronizer, so the reset is released on that domain's clock. Every
flop resets synchronously behind it. A pulse must last at least 20 ns with its clock
running, and either reset can be applied alone. At power-up both are applied together.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Domain
     - Effect, until two cycles of its clock after release
   * - ``rst_n``
     - ``clk``
     - From the fourth ``clk`` edge after ``rst_n`` falls, the host and DFI ports are
       closed (``host_req_ready``, ``host_rsp_valid`` and ``dfi_req_valid`` low), DFI
       read data is discarded, reads in flight are lost without a response, every region
       returns to strong and the history is cleared. At the first three edges the ports
       can still make transfers, and what they bring in is lost. The ring node answers
       requests with error responses.
   * - ``ring_rst_n``
     - ``ring_clk``
     - While ``ring_rst_n`` is low, ``ring_out_valid`` is low and packets arriving at the
       node are lost. Core traffic runs on and no register changes. An access open at the
       time gets no response and must be reissued.

The transaction queue must treat every read outstanding at a core reset as lost. A pulse
on ``rst_n`` shorter than 20 ns can leave the ring node waiting for a handshake that never
finishes, and then only a ring reset frees it.

Firmware start-up
=================

After a core reset the host port opens only when the table and history sweeps, the
read-quiet time and firmware's ``host_enable`` are all done. A start-up looks like this:

#. Release both resets, with both clocks running.
#. Read ID (0x00) until it answers 0x47454343 with a read response. Error responses mean
   the core is still in reset.
#. Read STATUS (0x02) until bits [0] and [1] are set. The sweeps end 256 core cycles
   after the reset ends.
#. Write MARK_THRESHOLD (0x0C) and ENGINE_SHARE (0x06) if the defaults (256, and M = 8,
   N = 2) do not suit.
#. If memory contents were kept across the reset, give back every reduced region, and as
   reduced any region whose conversion the reset cut. For each, write its number to
   REGION_SELECT (0x08), write 1 to REGION_MODE (0x09), and check that STATUS[5] is
   clear.
#. Write CONTROL (0x01) with host_enable = 1 and the region size, for example 0x00001401
   for host_enable with region_shift 20.
#. Read STATUS until bit [3] is set. The port opens no earlier than 1,024 cycles after the
   reset, and later if the adapter is still returning reads from before it.

A conversion is started through CONVERT (0x04) and followed through STATUS[4] and
CONVERT_POINTER (0x05). A conversion that a core reset cut is started again to its target
once the port is open (interface document, section Core reset alone). Region modes must
not be set by REGION_MODE for regions that hold data in another format, except for the
cut region given back as reduced, and region_shift must not change while the port is
open or a conversion runs.

DFI adapter requirements
========================

The adapter must:

* execute requests to one address in the order they were issued;
* answer every read exactly once with the tag it was issued with, in any order;
* never let 1,024 ``clk`` cycles pass without a read return while any read is
  outstanding;
* present read data on ``dfi_rd_*`` as soon as it has it, since that path has no ready.

The 1,024 cycles are the block's read-quiet time after a core reset (RESET_QUIET_CYCLES).
The block counts that long without a read return before it opens the host port again, so
a longer gap could let a read from before the reset land in a slot that a new read has
taken. For full throughput the adapter's read round trip, from ``dfi_req`` to
``dfi_rd_valid``, must stay within 51 cycles, and the channel's peak of 51.2 GB/s is kept
up to a round trip of 77 cycles. The adapter need not know about block resets. After a
core reset it simply finishes its outstanding reads, whose data the block drops and
counts.

Register ring
=============

The node takes requests whose hop count is zero and passes the others on with the count
lowered by one, two ``ring_clk`` cycles later. The ring master addresses the block by the
number of nodes in front of it. The master must keep at most one request outstanding on
the whole ring, so that a response never meets another packet, and must reissue an access
whose response was lost to a ring reset. An error response (kind 4) means the access did
not take effect, or a core reset undid it, and the master simply retries it. A response to
a register access takes nine ``ring_clk`` cycles from the request, and longer for the
writes that wait for a unit (interface document, section Packets). The node is ready for
the next request by the time its response leaves.

Test
====

Scan has 32 chains, with the flops swapped and stitched during layout. Chain 31 holds the
ring domain's flops and is clocked by ``ring_clk``. Chains 0 to 30 hold the core's flops
and are clocked by ``clk``, so no chain crosses a clock. The synchronizers' first stages
are in no chain. ``scan_in[k]`` and ``scan_out[k]`` are the ends of chain k.

.. list-table:: Chains of ``layout-14``
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 30
     - ``clk``
     - 585 or 586 flops
   * - 31
     - ``ring_clk``
     - 182 flops

``scan_en`` is held by the tester for the whole of each mode, low in ``func`` and high in
``shift``, and the constraints of each mode hold it by case analysis. In ``shift`` both
clocks run at 10 ns with no fixed phase between them, every clock gate is open and every
macro write is held off. ``scan_en`` may change only with both clocks stopped or at the
shift rate, and must be stable 10 ns before the next edge. There is no at-speed capture.
Both resets are pulsed before functional use after any scan operation.

Macro models and estimates
==========================

The twenty SRAM macros (eighteen ``fakeregfile_64x64`` and two ``fakeram7_256x32``) come
with one typical Liberty view, used at every corner, and the project's own simulation
models. Their timing is therefore derated by 10% either way in place of the 5% of every
other cell, and their power is taken as 2 mW each. The following figures rest on these
models and are estimates:

* setup and hold at the macro pins, the read paths out of the macros, and the hold
  buffers sized for them;
* the macros' share of the block's power, and through it the IR drop.

The clock figures, the port budgets and the standard-cell power do not depend on them.
Neither do the port arcs of the hand-off timing views, because every macro's inputs and
read data are registered beside it, so no port path passes through a macro.

Hand-off views
==============

``make handoff`` builds every view from the routed database and writes it to
``build/handoff/``. The platform's extraction rules hold one RC model, so one SPEF serves
every corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/handoff/``
     - Contents
   * - ``gostyn_ecc.gds``
     - Layout, merged with the cells' and macros' GDS
   * - ``gostyn_ecc.v``
     - Routed netlist, with the scan chains
   * - ``gostyn_ecc.lef``
     - Abstract with pins, the M9 supply straps and blockages on M1 to M9
   * - ``gostyn_ecc.spef``
     - Extracted parasitics of the routed layout
   * - ``gostyn_ecc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing view of mode ``func`` at each corner, each written in a session that has
       only that corner's libraries loaded
   * - ``gostyn_ecc_func.sdc``, ``gostyn_ecc_shift.sdc``
     - Constraints of each mode with every port delay resolved to its reference register
       at SS, and every exception of the block's own constraints

The timing views are written from the functional SDC without its ``set_driving_cell``
lines, because the model would otherwise count the port driver into every arc. The top
sets its own drivers. ``make handoff-sdc-check`` reads each hand-off SDC and the block's
own constraints of the same mode on the routed netlist and SPEF, one session a corner
(SS for setup, FF for hold), and compares the worst slack, the constrained endpoints and
every exception as applied. ``make handoff-sdc-check-selftest`` runs it on a copy of the
functional SDC with one exception taken out, which it must fail.
