=============================
Gostyn-ECC integration notes
=============================

``gostyn_ecc`` is one flat block for one DDR5 channel. It faces the channel's transaction
queue on its north edge, the DFI 5.0 data adapter next to the PHY on its south edge, and
the register ring, resets and scan on its west edge. The clock pin is at the middle of the
north edge. Every port, register and handshake is specified in the interface document.

Ports and placement
===================

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Edge
     - Neighbour
     - Ports
   * - North
     - Transaction queue
     - ``clk``, ``host_req_*`` and ``host_rsp_*``. Data bits of device k lie above bit
       slice k, and the control pins around the clock pin.
   * - South
     - DFI data adapter
     - ``dfi_req_*`` and ``dfi_rd_*``. Bits of device k lie below slice k, and the control
       pins below the middle.
   * - West
     - Ring, reset and test
     - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``

The outline and pin order come from the block's own floorplan (see the specification,
section Floorplan and clocking), so the neighbours should order their bits the same way
to keep the 640-bit and 512-bit buses straight. Signals use M1 to M7 inside the block,
and M8 and M9 carry power only.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Ports
     - Budget
     - What the neighbour must meet
   * - ``host_*``
     - 355 ps
     - Inputs arrive at the pins at most 355 ps after the clock edge, and outputs are
       needed at most 355 ps before the next edge, both edges taken at the block's mean
       register clock arrival. The cycle is 888 ps with 27 ps of setup uncertainty.
   * - ``dfi_*``
     - 440 ps
     - The same, with 440 ps
   * - ``ring_*``
     - 2.25 ns
     - The same on ``ring_clk`` (5 ns)
   * - ``scan_*``
     - 2.25 ns
     - In shift, on the chain's clock (10 ns)

Minimum delays are zero on every port, and the block is timed with a ``BUFx2_ASAP7_75t_R``
driving each input and 4 fF on each output. ``rst_n`` and ``ring_rst_n`` are asynchronous.
``scan_en`` is a static mode pin.

Clock latency reference
=======================

Port budgets count from the mean clock arrival at the block's registers, not from the
clock pin. The transaction queue and the adapter must clock the registers on these paths
at that same latency, so that their share and ours add up to the cycle at every corner.
The mean arrival at each corner is taken from the routed database and given in the
specification, section Port budgets and the clock reference. Until the block has been
routed those figures are not known, and the chip's clock plan should leave room for an
insertion of up to 350 ps, the block's limit.

The block keeps every register on a port path within 30 ps of that mean at every corner,
so a neighbour can treat the block's port registers as clocked at one time.

DFI adapter requirements
========================

The adapter must:

* execute requests to one address in the order they were issued;
* answer every read exactly once with the tag it was issued with, in any order;
* never let 1,024 ``clk`` cycles pass without a read return while any read is
  outstanding;
* present read data on ``dfi_rd_*`` as soon as it has it, since that path has no ready.

For full throughput the adapter's read round trip, from ``dfi_req`` to ``dfi_rd_valid``,
must stay within 51 cycles. The channel's peak rate of 51.2 GB/s is kept up to a round
trip of 77 cycles. The adapter need not know about block resets. After a core reset of
the block it simply finishes its outstanding reads, whose data the block drops and counts.

Register ring
=============

The node takes requests whose hop count is zero and passes the others on with the count
lowered by one, two ``ring_clk`` cycles later. The ring master addresses the block by
the number of nodes in front of it. The master must keep at most one request outstanding
on the whole ring, and must reissue an access whose response was lost to a ring reset.
An error response (kind 4) means the access did not take effect, or a core reset undid
it, and the master simply retries it. The block gives one while its core is in reset and
when a core reset comes during the access. A response to a register access takes about
nine ``ring_clk`` cycles from the request, and the node is ready for the next request by
the time its response leaves.

Power
=====

The block draws about 90 mW at TT, 0.7 V, with 40 mW of it in the twenty macros. It is fed
from bumps 16 um wide at a 50 um pitch for each rail, VDD and VSS interleaved, in one row
over each macro band. The grid and the IR figures assume the bump rows at y = 89.6 and
27.0 um of the block, VDD columns at x = 15 + 50k um and VSS columns at x = 40 + 50k um.
Other positions along the rows keep the drop within the limit (the specification,
section Power grid and IR drop), but the chip's bump map should be checked against
these positions. The block is flat and uses the whole 3% static drop limit itself, so
package and bump drop must be budgeted above it.

Reset sequence
==============

Both resets are asynchronous, active low, and each pulse must last at least 20 ns with
its clock running. Either can be applied alone.

* A core reset (``rst_n``) closes the host and DFI ports, loses every read in flight
  (the transaction queue must treat them as lost), sets every region to strong and
  clears the history. Requests on the ring get error responses meanwhile.
* A ring reset (``ring_rst_n``) stops the ring output and loses packets at the node.
  Core traffic runs on.

At power-up both are applied together. A shorter pulse on ``rst_n`` can leave the ring
node waiting for a handshake that never finishes, and then only a ring reset frees it.

Firmware start-up
=================

After a core reset the host port opens only when both sweeps, the read-quiet time and
firmware's host_enable are all done. A start-up looks like this:

#. Release both resets, with both clocks running.
#. Read ID (0x00) until it answers 0x47454343 with a read response. Error responses mean
   the core is still in reset.
#. Read STATUS (0x02) until bits [0] and [1] are set. The sweeps take about 256 core
   cycles.
#. Write MARK_THRESHOLD (0x0C) and ENGINE_SHARE (0x06) if the defaults (256, and M = 8,
   N = 2) do not suit.
#. If memory contents were kept across the reset, give back every reduced region. For
   each, write its number to REGION_SELECT (0x08), write 1 to REGION_MODE (0x09), and
   check that STATUS[5] is clear.
#. Write CONTROL (0x01) with host_enable = 1 and the region size, for example 0x00001401
   for host_enable with region_shift 20.
#. Read STATUS until bit [3] is set. The port opens no earlier than 1,024 cycles after the
   reset, and later if the adapter is still returning reads from before it.

A conversion is started through CONVERT (0x04) and followed through STATUS[4] and
CONVERT_POINTER (0x05). Region modes must not be set by REGION_MODE for regions that hold
data in another format, and region_shift must not change while the port is open or a
conversion runs.

Test
====

Scan has 32 chains. Chain 31 holds the ring domain's flops and is clocked by ``ring_clk``,
and chains 0 to 30 hold the core's and are clocked by ``clk``. Both clocks shift at 10 ns
with ``scan_en`` high, which also opens every clock gate and holds off every macro write.
``scan_en`` may change only with both clocks stopped or at the shift rate, and must be
stable 10 ns before the next edge. There is no at-speed capture. Both resets are pulsed
before functional use after any scan operation.
