=====================
Gostyn-ECC interface
=====================

``gostyn_ecc`` sits between the channel's transaction queue on the north edge and the
DFI 5.0 data adapter on the south edge. It encodes each 64-byte host write into a
640-bit DRAM line, decodes and corrects each 640-bit read line, keeps the protection
mode of every region, converts regions between modes while traffic runs, and counts
corrected errors per DRAM device. Firmware reaches it over the register ring on the
west edge. How the block works inside is described in the specification.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 0.888 ns
     - Every core register and all twenty macros
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - The ring node only
   * - shift
     - ``clk`` and ``ring_clk``
     - 10 ns on both pins
     - The scan chains, in mode ``shift``

The block has two modes. In ``func`` the ``scan_en`` pin is low. In ``shift`` it is high,
both clock pins run at 10 ns with no fixed phase between them, every clock gate is open
and every macro write is held off.

Ports
=====

Budgets are the external delays that the neighbour may use, given as maximum and
minimum. They count from the mean clock arrival at the block's own registers, so a
neighbour launches and captures at that same clock latency (see the integration notes,
section Clock latency reference). Every input is timed with a ``BUFx2_ASAP7_75t_R``
driver and every output with a 4 fF load. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 10 40 18

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - Core clock, pin at the middle of the north edge
     -
   * - ``host_req_valid``
     - in
     - 1
     - ``clk``
     - A request is presented
     - 355 ps / 0
   * - ``host_req_ready``
     - out
     - 1
     - ``clk``
     - The block takes a request in this cycle. Driven from a register.
     - 355 ps / 0
   * - ``host_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, 0 for a read
     - 355 ps / 0
   * - ``host_req_addr``
     - in
     - 32
     - ``clk``
     - Line address. Rank in [31:29], subchannel in [0].
     - 355 ps / 0
   * - ``host_req_tag``
     - in
     - 8
     - ``clk``
     - Read tag, returned with the response. Ignored on writes.
     - 355 ps / 0
   * - ``host_req_wdata``
     - in
     - 512
     - ``clk``
     - Write data, line byte k in bits [8k+7:8k]
     - 355 ps / 0
   * - ``host_req_wmeta``
     - in
     - 48
     - ``clk``
     - Write metadata, six bytes. Stored only in reduced regions.
     - 355 ps / 0
   * - ``host_rsp_valid``
     - out
     - 1
     - ``clk``
     - A read response is presented
     - 355 ps / 0
   * - ``host_rsp_ready``
     - in
     - 1
     - ``clk``
     - The host takes the response in this cycle
     - 355 ps / 0
   * - ``host_rsp_tag``
     - out
     - 8
     - ``clk``
     - Tag of the read being answered
     - 355 ps / 0
   * - ``host_rsp_rdata``
     - out
     - 512
     - ``clk``
     - Read data
     - 355 ps / 0
   * - ``host_rsp_rmeta``
     - out
     - 48
     - ``clk``
     - Read metadata (zero from strong regions)
     - 355 ps / 0
   * - ``host_rsp_status``
     - out
     - 8
     - ``clk``
     - Status byte, see Status byte below
     - 355 ps / 0
   * - ``dfi_req_valid``
     - out
     - 1
     - ``clk``
     - A DRAM request is presented
     - 440 ps / 0
   * - ``dfi_req_ready``
     - in
     - 1
     - ``clk``
     - The adapter takes the request in this cycle
     - 440 ps / 0
   * - ``dfi_req_write``
     - out
     - 1
     - ``clk``
     - 1 for a write, 0 for a read
     - 440 ps / 0
   * - ``dfi_req_addr``
     - out
     - 32
     - ``clk``
     - Line address, in the host's format
     - 440 ps / 0
   * - ``dfi_req_tag``
     - out
     - 6
     - ``clk``
     - Read slot for a read, 0 for a write
     - 440 ps / 0
   * - ``dfi_req_wdata``
     - out
     - 640
     - ``clk``
     - Encoded line for a write, 0 for a read
     - 440 ps / 0
   * - ``dfi_rd_valid``
     - in
     - 1
     - ``clk``
     - Read data is presented. It cannot be stalled.
     - 440 ps / 0
   * - ``dfi_rd_tag``
     - in
     - 6
     - ``clk``
     - Slot of the read being returned
     - 440 ps / 0
   * - ``dfi_rd_data``
     - in
     - 640
     - ``clk``
     - Encoded line as read from DRAM
     - 440 ps / 0
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A packet is presented on ``ring_in_data``
     - 2.25 ns / 0
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - Ring packet from the previous node
     - 2.25 ns / 0
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A packet is presented on ``ring_out_data``
     - 2.25 ns / 0
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - Ring packet to the next node
     - 2.25 ns / 0
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
     - none
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
     - none
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, see Scan
     - held by the mode
   * - ``scan_in``
     - in
     - 32
     - see text
     - Chain inputs. Chain 31 is clocked by ``ring_clk``, chains 0 to 30 by ``clk``.
     - 2.25 ns / 0 in ``shift``
   * - ``scan_out``
     - out
     - 32
     - see text
     - Chain outputs, same clocks as ``scan_in``
     - 2.25 ns / 0 in ``shift``

In mode ``func`` the scan pins are timed with the host budget on their chain's clock.
The RTL ties ``scan_out`` low, and the chains are stitched in the layout.

Host interface
==============

Requests
--------

A request is taken at a rising edge of ``clk`` where ``host_req_valid`` and
``host_req_ready`` are both high. ``host_req_ready`` comes straight from a register and
never depends on ``host_req_valid`` in the same cycle. The host may raise, drop or change
a request in any cycle, and the block never relies on a request being held while ready
is low. The port takes at most one request a cycle, read or write.

Writes are posted and get no response. Every read gets exactly one response, carrying
the request's tag unchanged. The block does not look at the tag, so the host may reuse
tags as it likes, but responses need not come back in request order (see Read latency).

Requests to one line take effect in the order they were taken at the port. A read
taken after a write to the same line returns the written data, and a read taken before
it returns the old data. Two writes to one line leave the later one.

``host_req_ready`` is low from the fourth ``clk`` edge after ``rst_n`` falls until the
host port opens (see Resets). It also falls when firmware clears CONTROL.host_enable,
when the write buffer has no free entry or when the order point cannot take more work.
Because ready is registered, a request presented in the cycle after ready was high is
still taken, into a one-line skid.

Address range
-------------

A region is 2\ :sup:`s` lines, where s is ``CONTROL.region_shift`` (20 after reset,
1 to 20). A line's region is {addr[31:29], addr[s+8:s]}, so region bits [11:9] are its
rank, and table word k holds regions 16k to 16k+15. A request is out of range when any
address bit from s+9 up to 28 is set. With s = 20 no bit qualifies, so every address is
in range. With s = 4, bits [28:13] must be zero, so lines 0x0000 and 0x2000 can never
alias into the same region.

An out-of-range read is answered with status 0x04, zero data and zero metadata, and it
makes no DFI access. It is counted in ``COUNT_ADDRESS_ERRORS``. An out-of-range write is
dropped and counted in ``COUNT_DROPPED_WRITES``.

Responses
---------

A response is presented with ``host_rsp_valid`` high and held unchanged until a rising
edge where ``host_rsp_ready`` is also high. The host may hold ``host_rsp_ready`` low for
any time. No response is ever dropped, and a held-up response eventually stops the
request port, because the read slots run out.

.. list-table:: Status byte (``host_rsp_status``)
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Name
     - Meaning
   * - [0]
     - corrected
     - One device was corrected. Data and metadata are the corrected values.
   * - [1]
     - uncorrectable
     - The line could not be corrected. Data are the raw devices 0 to 7, and metadata
       the raw metadata bytes (zero from strong regions).
   * - [2]
     - address error
     - The address was out of range. Data and metadata are zero, and every other bit
       is zero (status 0x04).
   * - [3]
     - reduced
     - The line was decoded in the reduced format
   * - [7:4]
     - device
     - The corrected device, 0 to 9, when [0] is set. Otherwise zero.

A clean read from a strong region has status 0x00. A read from a reduced region whose
device 4 was corrected has status 0x49. A device 8 or 9 correction leaves the data as it
was and still sets [0] with the device number, and in reduced mode a device 9 correction
can change the metadata. A line that was written poisoned reads back with status [1]
set, unless a later device error hides the poison (the specification, section Poison,
gives how often).

The poison offset is added to the device 8 and device 9 symbols of every codeword, so
in a reduced region it also lands on the device 9 symbols of codewords 0 to 5, which hold
the metadata. The raw ``host_rsp_rmeta`` of a poisoned reduced line is therefore the written
metadata with alpha\ :sup:`k` added to byte k, that is, XOR 0x201008040201 over the 48
bits. For example, an uncorrectable strong line that a conversion to reduced writes
poisoned carries zero metadata, and it reads back with status 0x0A and
``host_rsp_rmeta`` = 0x201008040201.

Strong regions do not store metadata, so ``host_rsp_rmeta`` is zero from them and
``host_req_wmeta`` is discarded on writes to them. Reduced regions return the six
metadata bytes written with the line, ``host_req_wmeta[8k+7:8k]`` coming back in
``host_rsp_rmeta[8k+7:8k]``. A line that was never written returns whatever its DRAM
content decodes to.

Read latency
------------

Read data presented on ``dfi_rd_*`` in cycle 0 is presented on ``host_rsp_*`` in cycle 8
when the return path is free. This is the block's share of the ten-cycle limit from DFI
read data to host return. Responses leave in the order their read data arrived on the
DFI, one a cycle. An address-error response takes its place when its request passes the
order point.

.. list-table:: A read through the block, adapter round trip R cycles
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - 0
     - ``host_req_valid`` = 1, ``host_req_ready`` = 1, ``host_req_write`` = 0, tag 0x2A.
       The read is taken.
   * - about 11
     - ``dfi_req_valid`` = 1 with ``dfi_req_tag`` = slot (say 5). The depth of the request
       path is not part of this interface, so a testbench must not depend on it.
   * - 11 + R
     - ``dfi_rd_valid`` = 1, ``dfi_rd_tag`` = 5
   * - 19 + R
     - ``host_rsp_valid`` = 1, ``host_rsp_tag`` = 0x2A
   * - 20 + R
     - ``host_rsp_ready`` was low in cycle 19 + R, so the response is still presented.
       It is taken at the end of this cycle, where ready is high.

The block sustains one request a cycle. A stream of writes and a stream of reads each
reach one line a cycle (72 GB/s at 888 ps), with an adapter that is always ready and a
read round trip of up to 51 cycles. The workload run of the testbench prints
``FIGURE write_gbps``, ``FIGURE read_gbps`` and ``FIGURE read_latency_cycles``.

DFI interface
=============

Requests
--------

A DRAM request is taken at a rising edge where ``dfi_req_valid`` and ``dfi_req_ready``
are both high. Once ``dfi_req_valid`` is high, the request and its data stay unchanged
until they are taken. The adapter may hold ``dfi_req_ready`` low for any time. The block
samples it into a register, so a one-line skid behind the output registers catches the
line that was already on its way.

``dfi_req_addr`` is the host's line address, unchanged. A conversion line has the address
{rank, zeros, region bits, line index}. Writes carry ``dfi_req_tag`` = 0 and reads carry
``dfi_req_wdata`` = 0. Reads and writes leave in the order the order point took them.

Read data
---------

Read data is taken in every cycle where ``dfi_rd_valid`` is high. There is no ready. Each
read request must be answered exactly once with its own tag, in any order. Read data
whose tag is not a slot waiting for DFI data is dropped and counted in
``COUNT_DROPPED_READ_DATA``. During a core reset read data is discarded without being
counted.

Adapter requirements
--------------------

The adapter must execute requests to one address in the order they were issued. While
any read is outstanding, it must never let RESET_QUIET_CYCLES (1,024) cycles of ``clk``
pass without a read return. The first rule gives the host its ordering and keeps a
conversion correct, and the second lets the block know when reads issued before a core
reset can no longer arrive (see Resets). The 1,024 cycles cover the adapter's worst read
return across an all-bank refresh.

.. list-table:: Example of adapter backpressure
   :header-rows: 1
   :widths: 10 14 14 62

   * - Cycle
     - ``dfi_req_valid``
     - ``dfi_req_ready``
     - Event
   * - 0
     - 1
     - 1
     - Write to line A taken
   * - 1
     - 1
     - 0
     - Read of line B presented, not taken
   * - 2
     - 1
     - 0
     - Read of B held unchanged. The next line waits in the skid.
   * - 3
     - 1
     - 1
     - Read of B taken
   * - 4
     - 1
     - 1
     - The line from the skid is taken

Register ring
=============

Packets
-------

.. list-table:: Ring packet (48 bits)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [47:45]
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write response, 4 error
       response. Kinds 5 to 7 are passed on unchanged.
   * - [44:40]
     - hop
     - Number of nodes a request still has to pass
   * - [39:32]
     - address
     - Register address
   * - [31:0]
     - data
     - Write data, read data, or zero

``ring_in_valid`` qualifies ``ring_in_data``, at most one packet a ``ring_clk`` cycle. The
node takes a request (kind 0 or 1) whose hop count is zero. A request with a non-zero
hop count is passed on with the count lowered by one, and every other packet is passed
on unchanged. The node registers packets on the way in and on the way out, so a passed
packet leaves two ``ring_clk`` cycles after it arrived.

The node answers every request that it takes with one response of hop 0, with the
request's address:

* kind 2 with the register's value, for a read;
* kind 3 with zero data, for a write;
* kind 4 with zero data, when the core is in reset, when a core reset comes during the
  access, or when the node still has an access open. The access has not taken effect, or
  the reset has undone it.

A request that meets the end of a core reset is held for up to two ``ring_clk`` cycles,
while the node's view of the reset catches up with the core, and is then served. The
first access after a core reset therefore gets a normal response, and only a request
during the reset itself gets an error response. A write response means that the write
was done and that no core reset overlapped the access, with one exception. The node sees
a core reset through a two-flop synchronizer on ``ring_clk``, so a reset that begins less
than 25 ns (five ``ring_clk`` cycles) before the response leaves can still meet a write
response. The write was done, and the reset then clears the register as it clears every
register. Firmware that sees a core reset (STATUS[0] low, or any error response) must
take every register as back at its reset value.

The ring master must keep at most one request outstanding on the whole ring, so a
response never meets another packet. The node sends its response only after its
handshake with the core has closed, so it is ready for the next request by the time the
response leaves. The master retries any access that gets an error response. More than
one request on the ring is outside this interface. A request that reaches the node before
its open access has been answered gets an error response, and a packet for another node
that meets a response is passed on first, with the response one cycle later.

Writes of REGION_SELECT, REGION_MODE and HISTORY_COUNT, and of CONVERT with [31] set,
wait for their unit, and every other access is answered on ``ring_out`` nine ``ring_clk``
cycles after the request was presented on ``ring_in`` (a passed packet takes two). A
STATUS read that follows a write that waited sees its result. During the sweeps after a
core reset the wait can be up to 256 core cycles longer.

For example, to write 0x00001401 to CONTROL (address 0x01) in the third node from the
master, the master sends 0x2201_0000_1401 (kind 1, hop 2). The first node sends on
0x2101_0000_1401, the second 0x2001_0000_1401, and the third takes it and answers with
0x6001_0000_0000 (kind 3). A read of STATUS in the first node is 0x0002_0000_0000, and
its answer could be 0x4002_0000_000F.

Registers
=========

Registers are 32 bits wide at 8-bit word addresses. Addresses not listed read 0 and
ignore writes, with a normal response. Writes to read-only fields are ignored. Every
register is reset by a core reset, and a ring reset changes none of them.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 8 10 16 10 30

   * - Addr
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - [31:0]
     - id
     - 0x47454343
     - Reads "GECC"
   * - 0x01
     - CONTROL
     - RW
     - [0]
     - host_enable
     - 0
     - Firmware's permission to open the host port. Writing 0 closes the host port
       again after the requests already taken, and writing 1 reopens it.
   * -
     -
     - RW
     - [1]
     - history_hold
     - 0
     - From 1.4 on. While 1, corrected lines are not counted in the failure history.
       Releases 1.0 to 1.3 read 0 and ignore writes.
   * -
     -
     - RW
     - [12:8]
     - region_shift
     - 20
     - Lines per region as a power of two. A write outside 1 to 20 is clamped to the
       nearer end.
   * - 0x02
     - STATUS
     - RO
     - [0]
     - table_swept
     - 0
     - Every region has been set to strong after reset
   * -
     -
     - RO
     - [1]
     - history_swept
     - 0
     - Every history word has been cleared after reset
   * -
     -
     - RO
     - [2]
     - quiet_done
     - 0
     - Set once 1,024 cycles have passed without ``dfi_rd_valid`` after a core reset,
       and kept until the next one
   * -
     -
     - RO
     - [3]
     - host_open
     - 0
     - The host port is open
   * -
     -
     - RO
     - [4]
     - convert_busy
     - 0
     - A conversion is running
   * -
     -
     - RO
     - [5]
     - mode_write_refused
     - 0
     - The last REGION_MODE write was refused
   * -
     -
     - RO
     - [6]
     - convert_refused
     - 0
     - The last conversion start was refused
   * - 0x04
     - CONVERT
     - RW
     - [11:0]
     - region
     - 0
     - Write: region to convert. Read: region being or last converted.
   * -
     -
     - RW
     - [12]
     - target
     - 0
     - 0 strong, 1 reduced
   * -
     -
     - RO
     - [30]
     - refused
     - 0
     - Same as STATUS[6]
   * -
     -
     - RW
     - [31]
     - start / busy
     - 0
     - Write 1 to start a conversion, 0 to do nothing. Reads 1 while one runs.
   * - 0x05
     - CONVERT_POINTER
     - RO
     - [20:0]
     - pointer
     - 0
     - Next line index the engine will read
   * - 0x06
     - ENGINE_SHARE
     - RW
     - [7:0]
     - M
     - 8
     - The engine gets at least one order-point place in every M cycles it asks
   * -
     -
     - RW
     - [15:8]
     - N
     - 2
     - The engine gets at most one order-point place in every N cycles
   * - 0x08
     - REGION_SELECT
     - RW
     - [11:0]
     - region
     - 0
     - Region for REGION_MODE. A write starts a table read.
   * - 0x09
     - REGION_MODE
     - RW
     - [1:0]
     - mode
     - 0
     - Read: mode of the selected region. Write [0]: new mode, 0 strong, 1 reduced. A
       write leaves [31] as it is and, if taken, the field shows the new mode.
   * -
     -
     - RO
     - [31]
     - valid
     - 0
     - The mode field holds the selected region's mode
   * - 0x0A
     - HISTORY_SELECT
     - RW
     - [7:0]
     - device
     - 0
     - Device word {subchannel, rank[2:0], device[3:0]}. A write starts a history read.
   * - 0x0B
     - HISTORY_COUNT
     - RO, W
     - [15:0]
     - count
     - 0
     - Corrected lines on the selected device, saturating at 0xFFFF, as the history
       read the word after the last HISTORY_SELECT write or clear, with the events then
       pending added. A write of any value clears the word.
   * -
     -
     - RO
     - [16]
     - overflow
     - 0
     - An increment met a count of 0xFFFF (sticky)
   * -
     -
     - RO
     - [17]
     - marked
     - 0
     - The count has reached MARK_THRESHOLD
   * -
     -
     - RO
     - [31]
     - valid
     - 0
     - The fields hold the selected word
   * - 0x0C
     - MARK_THRESHOLD
     - RW
     - [15:0]
     - threshold
     - 0x0100
     - Count at which a device is marked
   * - 0x0D
     - FORCED_RANKS
     - RO
     - [15:0]
     - forced
     - 0
     - Bit 8s + r is set while a device of subchannel s, rank r is marked
   * - 0x10
     - COUNT_CORRECTED
     - RO, W
     - [31:0]
     - count
     - 0
     - Lines corrected, host and engine reads
   * - 0x11
     - COUNT_UNCORRECTABLE
     - RO, W
     - [31:0]
     - count
     - 0
     - Lines found uncorrectable, host and engine reads
   * - 0x12
     - COUNT_DROPPED_WRITES
     - RO, W
     - [31:0]
     - count
     - 0
     - Out-of-range host writes
   * - 0x13
     - COUNT_DROPPED_READ_DATA
     - RO, W
     - [31:0]
     - count
     - 0
     - DFI read data for a slot that was not waiting
   * - 0x14
     - COUNT_PARITY_ERRORS
     - RO, W
     - [31:0]
     - count
     - 0
     - Write-buffer parity errors, each written poisoned
   * - 0x15
     - COUNT_ADDRESS_ERRORS
     - RO, W
     - [31:0]
     - count
     - 0
     - Out-of-range host reads

The counters saturate at 0xFFFFFFFF. A write of any value clears one. An event in the
same core cycle as the clear is not counted.

Region modes
------------

A region's mode is read by writing its number to REGION_SELECT and then reading
REGION_MODE until [31] is set. Mode codes 2 and 3 are never written. The value read is
the table's, so the region being converted reads as its source mode until the
conversion ends.

A write of REGION_MODE sets the selected region's mode. The table word holds sixteen
regions, and the write changes only that region's two bits, in hardware. The write is
refused, with STATUS[5] set and nothing changed, when the region is the one being
converted, or when the new mode is reduced and the region's rank is forced in either
subchannel. The write's response comes after the table has done it, so STATUS read
next tells whether it was taken. A REGION_MODE write rewrites no data. It is meant for
regions that carry no traffic, typically between a core reset and host_enable, to
give back the modes of regions whose contents were kept.

Firmware waits for [31] of REGION_MODE before it accesses REGION_SELECT or REGION_MODE
again, and it waits for STATUS[0] after a core reset before it uses them at all.

Failure history
---------------

Every corrected line adds one to the word of its device, whether a host or an engine
read found it. Events pass through sixteen coalescing entries, one per subchannel and
rank, before they reach the memory, and none is ever dropped. HISTORY_COUNT shows the
word as the history read it after the last HISTORY_SELECT write (or HISTORY_COUNT clear),
with the events then pending added, so it includes every event counted before that read.
The value holds until the next select or clear. Firmware writes HISTORY_SELECT again for
a newer count. For example, if HISTORY_COUNT reads 0x80000000 after a HISTORY_SELECT,
five corrected lines on that device leave it at 0x80000000, and a new HISTORY_SELECT
shows 0x80000005. The mark, and FORCED_RANKS with it, change only when the pending
events reach the memory, which is within 1,000 core cycles after the last corrected
line.

A device is marked when its count, as written to the memory, reaches MARK_THRESHOLD. A
marked device forces its subchannel and rank (FORCED_RANKS). The engine then converts
every reduced region of that rank to strong, one at a time, and requests to make any
region of it reduced are refused. A write of HISTORY_COUNT clears the selected word,
including its mark, and the rank stays forced only while another of its devices is
marked. An event for the device that meets a clear may be counted before the clear or
after it.

The history word of a device is read like a region's mode, through HISTORY_SELECT and
the valid bit of HISTORY_COUNT. Words of devices 10 to 15 exist but never count.

From 1.4 on, firmware can hold the history with CONTROL[1] (``history_hold``), for example
around a memory test that makes corrected errors on purpose. While the bit is 1, corrected
lines are still counted in COUNT_CORRECTED and corrected on the way to the host, but they
add nothing to any history word, so no device is marked by them. Events counted before
the bit was set still reach the memory, and reads, clears and marks work as before. A
write of CONTROL and a corrected line meet on the history's counts in a fixed order: a
line that the decoder presents in the cycle in which the write executes, or earlier, is
judged by the old value, and a line presented after it by the new one. Once the write's
response has come back, every corrected line whose read data arrives after that is
judged by the new value. A core reset clears the bit and a ring reset does not. A write
of CONTROL sets all three fields, so firmware that sets the bit writes host_enable and
region_shift again with their current values.

Conversion
----------

A write of CONVERT with [31] set starts converting the region in [11:0] to the mode in
[12]. The start is refused, with STATUS[6] and CONVERT[30] set, when a conversion is
already running (including one that the engine started for a forced rank), when the
target is reduced and the region's rank is forced in either subchannel, or while the host
port is closed (STATUS[3] = 0), as it is after a core reset until it opens. A start for a
region that is already in the target mode is taken and rewrites the region in that mode.

The engine reads the region's lines from index 0 to 2\ :sup:`s` - 1, decodes each in the
source format and writes it back in the target format. A line that is uncorrectable in
the source is written back poisoned. The conversion ends when every line has been
written back, and the table then holds the target mode. From then until the next start,
CONVERT_POINTER reads 2\ :sup:`s` for the current region_shift s, even if region_shift
has been changed since.

Host traffic goes on throughout, and the host sees no difference in data or ordering.
Firmware keeps N no greater than M in ENGINE_SHARE. With the reset values the engine
gets at least one place in eight cycles and never two in a row.

Firmware must not change region_shift while a conversion runs or the host port is
open, because it changes which lines belong to each region.

Resets
======

Each reset input is asynchronous, active low, and enters its own domain through a
synchronizer. A pulse must last at least 20 ns, four ``ring_clk`` periods, on either
input. A shorter core reset can be missed by the ring side of the handshake, which then
waits for an acknowledge that never comes, and only a ring reset frees the node.

Core reset alone
----------------

The reset reaches the registers through the two-flop synchronizer. From the fourth rising
edge of ``clk`` after ``rst_n`` falls until two cycles after it rises:

* ``host_req_ready``, ``host_rsp_valid`` and ``dfi_req_valid`` are low;
* DFI read data is discarded;
* every register returns to its reset value, and the control queue, the tracker, the
  slots and the write buffer are emptied;
* reads in flight are lost and get no response.

At the first three edges the ports can still make transfers, and what they bring into the
block is lost with the rest of the traffic in flight. The ring node answers requests to
this node with error responses during the reset (see Packets).

After the reset, the block sweeps every region to strong and clears every history word
(256 words each, in parallel). The sweeps end 256 core cycles after the reset ends. The
host port opens, with STATUS[3] set and ``host_req_ready`` high, only when all of the
following hold:

* both sweeps are done (STATUS[0] and STATUS[1]);
* 1,024 cycles have passed with no ``dfi_rd_valid``, counted from the end of the reset
  and restarted by every ``dfi_rd_valid`` (STATUS[2]);
* firmware has written CONTROL.host_enable = 1.

Read data that arrives during that time has no waiting slot, so it is dropped and
counted in ``COUNT_DROPPED_READ_DATA``. The quiet time is what keeps a read issued before
the reset from landing in a slot that a new read has taken. The block issues no DFI
request of any kind, engine requests included, before the sweeps and the quiet time are
done. The ring works as soon as the core is out of reset.

Region modes are not kept across a core reset. Firmware that keeps memory contents must
write back the mode of every reduced region before it sets host_enable. A region whose
conversion a core reset cut holds lines of both formats. Firmware gives it back as
reduced, since a strong line is also a valid reduced line, and starts the conversion to
its target again once the host port is open. Lines that were strong then carry their
check symbols as metadata.

Ring reset alone
----------------

While ``ring_rst_n`` is low, and for the synchronizer's two ``ring_clk`` cycles after it
rises, ``ring_out_valid`` is low and packets arriving at the node are lost. A request in
the next ring cycle is taken. Core traffic runs on, and no register changes.

An access that was open in the handshake is either done in the core or not started, and
gets no response, so the master must reissue it. Until the core has dropped its
acknowledge for that access, the node answers requests with an error response. An access
that was still waiting for a unit ends in the core without an acknowledge, and the next
request gets the response of its own access.

Scan
====

``scan_en`` is a static mode pin. In mode ``func`` it is held low, and in mode ``shift``
high, with both clocks at the shift rate. It may change only while both clocks are
stopped or running at the shift rate, and it must be stable for one shift period
(10 ns) before the next clock edge. There is no at-speed capture. When leaving
``shift`` for functional operation, both resets must then be pulsed, because the
registers hold shifted data. The first edge after ``scan_en`` falls may write one word
of shifted data into each macro. That is harmless because the reset sweeps the table
and the history, and the buffers hold nothing valid until they are written.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Host read and host write to one line
     - They take effect in the order they were taken at the port. A read taken after
       the write returns the written data, and one taken before returns the old data.
   * - Two host reads of one line
     - Both return the same data. Their responses leave in the order in which the
       adapter returns their read data.
   * - Host read of a line that the engine has read but not yet written back
     - Decoded in the source format, since the DRAM still holds the source line. Data
       is the line's current content.
   * - Host write to a line that the engine has read but not yet written back
     - Encoded in the target format. The engine's write-back of that line is dropped,
       so the host's data stays.
   * - Host read or write of a line of the converting region that the engine has not
       reached, or has finished
     - Source format before the engine reads the line, target format after its
       write-back.
   * - Engine write-back against a host write
     - Whichever reaches the order point first is written first. A host write ahead of
       the write-back makes it be dropped, and a host write behind it overwrites it.
       Either way the host's data is what remains.
   * - Host request waiting at the order point while the engine reads or writes back
       its line
     - Handled in the format that the line has in DRAM when the request is taken, not
       when it arrived. In release 1.1 the tracker loads the request's line into its
       match register in the cycle the request becomes the head of the order point's
       places, and compares that line with its live entries in every cycle while the
       request waits. An engine read or write-back in the meantime is therefore seen.
       Release 1.0 loaded the match register in every cycle with a free head, even with
       no request arriving. The outcome was the same, but the conversion engine's clock
       gate then stayed open in idle.
   * - Conversion start against lookups in flight
     - The engine's override applies at the order point, so a request looked up before
       the start is still handled in the right format.
   * - Conversion end against lookups in flight
     - The override holds until every lookup that read the table before the
       end-of-region write has passed the order point. No request sees a mix.
   * - Ring access against a core reset
     - During the reset the node answers with an error response. An access open when the
       reset starts, or answered by the core but not yet closed, is answered with an
       error, and whatever it did is undone by the reset. A request that meets the end
       of the reset is held for up to two ``ring_clk`` cycles and served, so the first
       access after the reset gets a normal response.
   * - Forced rank against a running conversion
     - The running conversion finishes, whatever its target. If it left a reduced region
       in the forced rank, the engine then converts that region back to strong.
   * - Ring REGION_MODE write against the end of a conversion
     - A write to the converting region is refused until the conversion has ended,
       including its table write. A write to another region of the same table word is
       serialized with the end-of-region write, and both changes are kept. Their order is
       free.
   * - Ring conversion start against a forced-rank conversion
     - Whichever reaches the engine first runs. The other start is refused if it came
       from the ring, and the forced-rank conversion waits if it came second.
   * - History clear against an event of the same device
     - The order is free. The event is counted before the clear (and cleared) or after
       it.
   * - Counter clear against an event
     - An event in the clearing cycle is not counted.
   * - DFI read data against a core reset
     - Discarded during the reset, dropped and counted after it.
