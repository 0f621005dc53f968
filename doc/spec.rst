=========================
Gostyn-ECC specification
=========================

Gostyn-ECC is the chipkill codec for one DDR5 channel of a 12-channel server processor.
It sits between the channel's transaction queue (north) and the DFI 5.0 data adapter
(south), in ASAP7 at 1.125 GHz (888 ps at SS, 0.63 V, 100 C). Every 64-byte line on one
of the channel's two 40-bit subchannels is spread over ten x4 DRAM devices, and the block
keeps each region of memory in one of two protection modes:

* strong mode, eight Reed-Solomon codewords over GF(2\ :sup:`8`) with two check symbols
  each, which corrects any single device;
* reduced mode, one check symbol per codeword plus two shared locator symbols, which
  also corrects a single device (except for a rare pattern that it flags) and frees 48
  bits per line for host metadata.

The block encodes writes, decodes and corrects reads, converts regions between the modes
while traffic runs, and counts corrected errors per device so that a failing device
forces its rank back to strong. Firmware reaches it over the register ring (west). It is
one flat level, ``gostyn_ecc``, of about 58,000 cells and 20 SRAM macros.

Ports and registers are specified in the interface document, and what the chip must
provide around the block is in the integration notes.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Unit
     - Module
     - Function
   * - Host ingress
     - ``host_ingress``
     - Request input registers and skid, range check, region lookup pipeline
   * - Region-mode table
     - ``mode_table``
     - 4,096 regions at 2 bits in one 256x32 macro, sweep, ring access
   * - Order point
     - ``request_queue``
     - Picks host request, engine read or engine write-back, tracker match, format
       decision, 64-entry control queue, write-buffer free list
   * - Write buffer
     - ``write_buffer``
     - 64 lines of 576 bits in nine two-port macros
   * - Encoder
     - ``encoder``
     - Both modes and poison, two stages
   * - DFI egress
     - ``dfi_egress``
     - Request output registers with a one-line skid
   * - DFI ingress
     - ``dfi_ingress``
     - Read-data input registers, slot lookup
   * - Decoder
     - ``decoder`` (``decoder_syndrome``, ``decoder_locate``, ``decoder_correct``)
     - One stage each
   * - Read-return buffer
     - ``read_buffer``
     - 64 slots of 576 bits in nine two-port macros, slot table, return order
   * - Host egress
     - ``host_egress``
     - Return output registers with a one-line skid
   * - Conversion engine
     - ``convert_engine``, ``inflight_tracker``
     - Walks one region, tracks up to TRACKER_DEPTH (16) lines in flight
   * - Failure history
     - ``failure_history``
     - Saturating counts per device in one 256x32 macro behind coalescing entries
   * - Registers
     - ``csr_block``
     - Core-domain registers and the core half of the ring handshake
   * - Ring node
     - ``ring_node``
     - Ring-domain node and the ring half of the handshake

Every SRAM, clock gate and synchronizer sits behind a wrapper: ``sram_2p_64x64``
(``fakeregfile_64x64``), ``sram_1p_256x32`` (``fakeram7_256x32``), ``clock_gate`` (the kit's
ICG), ``sync_cell`` and ``reset_sync``. Each macro wrapper registers address, data and
enables beside the array and registers the read data beside it as well. Its macro clock
is gated by an ICG whose test enable is ``scan_en``, and its write enable is forced low
while ``scan_en`` is high. A request in cycle n is in the wrapper registers after edge n+1,
reaches the macro at edge n+2 and has its read data registered at edge n+3. The write
mask is tied to all ones. In the read buffer a line may be read in the cycle in which its
write is asked. The read and the write then meet at one macro edge, so its wrappers
forward the write registers' data to that read, and the return stays at eight cycles. The kit's regfile model has the wrong ports and its RAM model
ORs writes together, so we model both macros ourselves (reads return the old data when a
read and a write meet on one address, and the output holds when not reading).

Line format
===========

A line is ten x4 devices of 64 bits. Device i holds line bytes 8i to 8i+7, and codeword j
(0 to 7) takes byte j of every device. Symbol c(j,i) is therefore bits [64i+8j+7:64i+8j]
of both the host data and the DRAM line. Devices 0 to 7 carry the host data unchanged,
and only devices 8 and 9 are computed.

Inside a device the bit order is DQ-major: bit 64i+16q+t is DQ q at beat t. Symbol j of a
device is DQ j/2 (rounded down) over beats 8(j mod 2) to 8(j mod 2)+7. For example, bit
235 of the line is device 3, DQ 2, beat 11. It sits in symbol c(5,3), the line's byte 29,
as bit 3 of that byte. DQ 2 of device 3 fills exactly symbols c(4,3) and c(5,3).

We chose this order because a stuck or noisy DQ then touches two symbols, in two
different codewords, of one device. In reduced mode such an error can never give the
rare pattern (see below), whereas a beat-major order gave it for 63 of the 65,535
patterns of a DQ fault.

Codes
=====

The field is GF(2\ :sup:`8`) with the polynomial x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` +
x\ :sup:`2` + 1 (0x11D) and alpha = 0x02. The powers that appear below are:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - alpha\ :sup:`i`
     - 01
     - 02
     - 04
     - 08
     - 10
     - 20
     - 40
     - 80
     - 1D
     - 3A

For codeword j the two syndromes are S0(j) = sum over i of c(j,i) and S1(j) = sum over i
of alpha\ :sup:`i` c(j,i). Both are shared by the two modes, so the decoder computes them
once (stage D1). The reduced mode's line sums, defined below, are formed from them in the
same stage and registered, so that stage D2 only compares.

Strong mode
-----------

Devices 8 and 9 hold two check symbols per codeword, chosen so that S0(j) and S1(j) are
both zero. With A = sum of the eight data symbols and B = sum of alpha\ :sup:`i` times
them, c9 = (B + alpha\ :sup:`8` A) / (alpha\ :sup:`8` + alpha\ :sup:`9`) and c8 = A + c9.

A codeword with S0 non-zero and S1 = alpha\ :sup:`p` S0 for some p from 0 to 9 has one
error, of value S0, in device p. The line is corrected when every codeword with a
non-zero syndrome points at the same device. Any other pattern is uncorrectable, which
includes a codeword with S0 = 0 and S1 non-zero. Metadata is not stored, and reads return
zero metadata.

Example. We write the 64-byte text "Gostyn-ECC keeps one DDR5 channel safe from a
failing x4 device." as a line, so device 0 holds "Gostyn-E" and device 7 holds
" device.". Codeword 0 takes the first byte of each device:

.. list-table::
   :header-rows: 1

   * - Device
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - c(0,i)
     - 47
     - 43
     - 20
     - 35
     - 6C
     - 72
     - 69
     - 20
     - B0
     - F6

Here A = 46 and B = 0E, so c9 = (0E + 5D) / 27 = 53 / 27 = F6 and c8 = 46 + F6 = B0. If
device 6 returns 69 + 5A = 33 in this codeword, the decoder sees S0 = 5A and S1 = 03.
The ten candidates alpha\ :sup:`p` S0 are 5A, B4, 75, EA, C9, 8F, 03, 06, 0C, 18, and only
p = 6 matches, so the value 5A is removed from device 6. Had another codeword of the same
line pointed at device 2, the line would be uncorrectable.

Reduced mode
------------

Device 8 holds one check symbol per codeword, making every S0(j) zero. Device 9 holds the
six metadata bytes in codewords 0 to 5 (metadata byte k is c(k,9)) and two locator
symbols in codewords 6 and 7. The ten check symbols are solved together, so that every
S0(j) is zero and both T0 = sum of S1(j) and T1 = sum of beta\ :sup:`j` S1(j) are zero,
with beta = alpha.

A single-device error at p with values e(j) gives S0(j) = e(j), T0 = alpha\ :sup:`p` E0
and T1 = alpha\ :sup:`p` E1, where E0 = sum of S0(j) and E1 = sum of beta\ :sup:`j` S0(j).
The decoder finds p from whichever of E0 and E1 is non-zero, requires p to satisfy both
equations, and then removes S0(j) from symbol j of device p. A line with all S0 zero and
T0 = T1 = 0 is clean. It is uncorrectable when no p from 0 to 9 fits, or when E0 = E1 = 0
while some S0 or T is non-zero. That last case is the rare pattern.

Example. The same text, with metadata bytes 01 to 06, encodes as:

.. list-table::
   :header-rows: 1

   * - Codeword j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Device 8
     - 47
     - 26
     - 4F
     - 4F
     - 51
     - 21
     - 0A
     - 69
   * - Device 9
     - 01
     - 02
     - 03
     - 04
     - 05
     - 06
     - 26
     - 75

Now DQ 1 of device 4 goes bad and flips the two symbols it carries, codeword 2 by 96 and
codeword 3 by 0F. Then S0 = (00, 00, 96, 0F, 00, 00, 00, 00), E0 = 99, E1 = 1A, T0 = 65
and T1 = BD. The candidates alpha\ :sup:`p` E0 are 99, 2F, 5E, BC, 65, ... and
alpha\ :sup:`p` E1 are 1A, 34, 68, D0, BD, ..., so p = 4 fits both, and device 4 is
corrected.

For a DQ fault, E0 = e(2q) + e(2q+1) and E1 = beta\ :sup:`2q` e(2q) + beta\ :sup:`2q+1`
e(2q+1). Both are zero only when both errors are zero, so a DQ fault never gives the rare
pattern. A whole-device error can. For example, device 3 off by F5, 01 and F4 in
codewords 0, 1 and 2 gives E0 = E1 = 0 and is flagged uncorrectable. About one random
device error in 65,536 does this.

Poison
------

A line that cannot be written correctly is written poisoned. That happens when the
engine meets an uncorrectable line, and when the write buffer's parity check fails.
After encoding, c\ :sub:`j` = alpha\ :sup:`j` (01, 02, 04, ... 80 for j = 0 to 7) is added
into both the device 8 and the device 9 symbol of codeword j.

Every S0(j) stays zero, because the pattern is added twice. S1(j) becomes
c\ :sub:`j` (alpha\ :sup:`8` + alpha\ :sup:`9`) = 27 c\ :sub:`j`, which is 27, 4E, 9C, 25,
4A, 94, 35, 6A for the eight codewords. The pattern is added to a valid line, so these are
the syndromes of every poisoned line, whatever its data.

* Strong mode sees S0 = 0 with S1 non-zero in every codeword, which is uncorrectable.
* Reduced mode sees E0 = E1 = 0 while T0 = 27 x FF = 51 and T1 = 27 x E2 = 85 are
  non-zero, which is the rare pattern and uncorrectable.

On its own, a poisoned line can never be taken for a correctable one in either mode,
so it always comes back with status [1]. In a reduced region the offset also lands on the
device 9 symbols of codewords 0 to 5, which hold the metadata. The raw metadata of a
poisoned reduced line is therefore the written metadata with alpha\ :sup:`k` added to
byte k (01, 02, 04, 08, 10, 20).

Poison with a device error. A poisoned line that then meets a device error carries
three devices' worth of error, and its outcome depends on the mode. The reference model's
proofs count the cases exactly:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Added error
     - Strong
     - Reduced
   * - Any single-DQ fault (2,621,400 over the 40 DQs)
     - always uncorrectable
     - 360 decode as corrected (9 a DQ)
   * - Any device error
     - 9 of the 2\ :sup:`64` - 1 error values a device decode as corrected
     - 9 of the 65,535 (E0, E1) classes a device decode as corrected, about
       1.4 x 10\ :sup:`-4` of random device errors

In strong mode a codeword that the error leaves alone still shows S0 = 0 with S1
non-zero, so the error must hit all eight codewords, each with one exact value. One of
the nine values on device 8 is the poison offset itself, which leaves a clean device 9
error and the original data. In reduced mode only the two locator sums decide. The error
adds its own E0 and E1, and for each device 9 of the (E0, E1) classes satisfy both locator
equations at some device, so about one device error in 7,300 on a poisoned reduced line
is reported as corrected, with that device's data changed.

We accept this. It needs a poisoned line and a new device failure together, and it stays
at the level of the code's ordinary miscorrection rate for errors beyond one device. Once
the failing device is marked its rank is converted to strong, where only the nine exact
values remain. The poison run of the testbench (``test=poison``) checks poison alone in
both modes, and poison with one device 8 error against the testbench's own decoder. The
parity run (``test=parity``) flips one stored bit in a write-buffer macro and checks the
poisoned DFI write and the read back.

Ordering and conversion
=======================

The order point
---------------

The order point (stage H4) is the one place where ordering is decided. Each cycle it
takes one of three requests: the host request at the head of the lookup pipeline, the
engine's read of its next line, or an engine write-back. Everything it takes goes into the
control queue in that order, and the issue pipeline sends it to the adapter in the same
order. The adapter must execute requests to one address in issue order, so the order
point's order is the order in which requests reach DRAM.

One region converts at a time, from its source mode to its target. The engine's registers
(region, source, target, pointer) override the table for that region at the order point.
A line L of the converting region is in the target format when L is below the pointer and
not in the tracker, or when its tracker entry is superseded. Otherwise it is in the source
format.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Request
     - Action at the order point
   * - Engine read
     - Allocate a tracker entry for L = pointer, advance the pointer, decode in the source
       format
   * - Host read
     - Decode in the format above
   * - Host write
     - Encode in the format above. If L is in the tracker, encode in the target and mark
       the entry superseded.
   * - Engine write-back
     - Superseded: free the tracker entry, the slot and the write-buffer entry, and write
       nothing. Otherwise encode in the target (poisoned if the read was uncorrectable),
       then free the tracker entry and the slot.

What the host sees is simple. Every request is handled in the format that DRAM actually
holds for that line at that point in the order, and the engine never overwrites a host
write. If the host write is taken first, the write-back is superseded and dropped. If the
write-back is taken first, the host write lands after it. A host read of a line that the
engine holds returns the line as DRAM has it, in the source format.

Host requests wait at H4 in six places (the head register and five behind it), and only
the head is offered to the order point. The tracker match compares the head's line with
every entry in one cycle. The tracker keeps its own copy of that line in a match register
placed among the entries. In release 1.1 the register is loaded only in a cycle in which
the head register takes a request, from the waiting places or straight from H3, so while
the head holds a request the register holds its line. The match stays current while a
head waits, because every entry compares the registered line with its live valid, line
and superseded bits in every cycle. An engine read or write-back of that line while the
head waits is therefore seen at the pick. For example, a host read of line 0 that waits
one cycle at the head while the engine reads line 0 finds the new entry and is decoded in
the source format. Release 1.0 loaded the register in every cycle with a free head, even
with no request arriving. The formats were the same, but a load is tracker work that
enables the conversion engine's unit clock gate, so that gate stayed open in idle.

An engine write-back is offered to the order point only after its line is in the write
buffer. The engine first reads its slot back through the read buffer's read port, and
then enters the line through the host's write port and parity generator, taking one host
bubble. The issue side reads a write-buffer entry two cycles after its write at the
earliest, so it can never read an entry before its data lands.

This ordering is model-checked in two Murphi models (``make model``), one at the level of
messages and one of the order-point pipeline cycle by cycle. The pipeline model checks the
match register under the rules of both releases. Each file states what it leaves out.

Conversion
----------

Firmware starts a conversion through CONVERT. The engine reads lines 0 to 2\ :sup:`s` - 1
of the region, each read taking a tracker entry and a read slot. When a line has landed
and been decoded in the source format, the engine moves it into the write buffer and
offers its write-back, encoded in the target. The region ends when the pointer has
reached 2\ :sup:`s` and the tracker is empty. The table is then written with the target
mode, and the override holds until every lookup that read the table before that write has
passed the order point. From then on CONVERT_POINTER reads 2\ :sup:`s` for the current
region_shift s, even if region_shift is changed afterwards, because the engine keeps
only the fact that the region is done.

A start is refused while the host port is closed (STATUS[3] = 0), as it is after a core
reset until the sweeps, the read-quiet time and host_enable are done. Otherwise an engine
read could leave during the quiet time and take a slot that stale read data from before
the reset can still reach.

While a region converts, the engine gets at least one order-point place in every M cycles
in which it has a request waiting, and at most one in every N (ENGINE_SHARE). The M cycles
count whether or not the control queue and the read slots have room at the time, and the
engine's request wins the first cycle in which they have. Without a
share, a host reading every cycle against an adapter that is ready 71% of the time would
stop the pointer for ever, while equal turns would drop the host to 0.24 lines a cycle. A
converted line costs two DFI transfers, a read and a write. With the reset values (M = 8,
N = 2) and an idle host, the share lets the engine take every second place, which is a
line in four cycles (0.25 lines a cycle). Under full host load it still converts a line
every 16 cycles.

The engine offers a read and a waiting write-back in turn while a tracker entry is free,
and a write-back alone once the tracker is full, so an entry freed by a write-back is taken
again at the next place.

The tracker sets the other limit. A line holds its tracker entry for the read round trip,
about 13 cycles inside the block, the move and the write-back's place, roughly 70 cycles
with a 51-cycle adapter round trip. TRACKER_DEPTH is 16, so 16 lines in flight over
70 cycles give about 0.23 lines a cycle. At that round trip the tracker, not the share,
limits an idle-host conversion, and a region of 2\ :sup:`20` lines takes about
4.6 million cycles (4.1 ms). With a round trip below about 45 cycles the share limits
instead, at 4.2 million cycles (3.7 ms). The depth was chosen at the first synthesis (see
Cells below).

Forced ranks. When a device is marked, its subchannel and rank are forced. The engine
then converts every reduced region of that rank to strong, one region at a time, with the
same share. Requests to make a region of that rank reduced, by CONVERT or REGION_MODE, are
refused. A region belongs to a forced rank when either subchannel of its rank is forced,
because a region holds both subchannels' lines.

To find them the engine walks the mode table one word a cycle, whenever a rank becomes
forced and after every conversion, and reads only the words of forced ranks. A word that
holds a reduced region starts that region's conversion, and the region number is formed
from the word that the read asked for. A rank forced while such a read is out starts the
walk again from word 0 once the read has been answered, so a found region always belongs
to the word it was found in.

A conversion to reduced may already be running in the rank when the device is marked.
We let it finish and then convert the region back, rather than stopping it, because
stopping would leave a region that is half in each format with no table state to say so.
The region is in reduced mode for one conversion time longer, and reduced mode still
corrects the marked device on every line except the rare pattern, which is flagged. So
no data is lost in that window.

Ring mode writes against the end of a region. REGION_MODE writes and the engine's
end-of-region write both go through the mode table's one port, and the table serializes
them. Each is a read-modify-write of one 32-bit word that changes only its own region's
two bits, so a ring write to a neighbour in the same word and the engine's write both
survive, in either order. A ring write to the converting region itself is refused until
the conversion has ended, its table write included. Without that refusal the ring could
set a mode that the engine then overwrites, or that no line in DRAM matches. The mode race
run (``test=mode_race``) starts the ring write at every core cycle across the engine's
end-of-region write.

Flow control and credits
========================

Every ready in the block is registered. A stage behind a skid stalls on the registered
ready, and the one-line skid catches the line that was launched in the cycle before the
ready fell. That keeps ready off every long path and means no input port reaches an
output port without a register. There are three such skids: at host ingress (behind
``host_req_ready``), at DFI egress (behind ``dfi_req_ready``) and at host egress (behind
``host_rsp_ready``).

Inside the block two pools are handed out as credits:

* Read slots (64). Every host or engine read takes a slot at the order point, and the
  slot number becomes its DFI tag, so DFI read data always has a place to land. A host
  slot is released in the cycle its line is read from the buffer macros (D5), and the
  order point can hand it out again in that same cycle, since the line, its tag and its
  status have all left the slot by then. An engine slot is released at its write-back.
  The engine may hold at most TRACKER_DEPTH slots.
* Write-buffer entries (64). A host write or an engine move takes an entry at H1 from the
  free list. An issued write's entry is returned only once its macro read at I1 has
  happened, that is, in a cycle where the issue pipeline advances (the DFI egress skid is
  empty). A superseded write-back returns its entry at once. While back-pressure on
  ``dfi_req_ready`` holds the issue pipeline, the read waits and the entry stays taken,
  so a new write can never overwrite an entry that is still to be read. During a
  conversion the last free entry is kept for the engine's moves, so host writes cannot
  starve the engine.

A host slot is held for the adapter's round trip plus 13 cycles inside the block. 64
slots therefore keep one line a cycle up to an adapter round trip of 64 - 13 = 51 cycles,
and the channel's peak of 0.71 lines a cycle (51.2 of 72 GB/s) up to 64 / 0.71 - 13 = 77
cycles. The workload run of the testbench measures 1.0000 lines a cycle at a 51-cycle
round trip. Releasing the slot at D5 rather than when the response leaves matters here,
because holding it through the return registers would cost five more cycles and drop
the full-rate limit to 46. When slots or entries run out, the order point stops taking
requests of that kind, the lookup pipeline fills and ``host_req_ready`` falls. Nothing is
dropped, and DFI read data never waits.

Pipeline
========

.. list-table:: Write direction and issue
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - H0
     - Host input registers, skid and registered ready, on the ungated root clock
   * - H1
     - Mode-table address register, write parity, write-buffer wrapper registers (entry
       from the free list)
   * - H2
     - Mode-table macro read, write-buffer macro write
   * - H3
     - Mode-table read data registered beside the macro
   * - H4
     - Order point: pick, tracker match, format, slot, control-queue write
   * - I0
     - Control-queue head, write-buffer read address
   * - I1
     - Write-buffer macro read
   * - I2
     - Wrapper output register, parity check
   * - I3, I4
     - Encoder stages
   * - out
     - ``dfi_req_*`` output registers

Reads go down the same issue pipeline without data, so the adapter sees requests in
order-point order.

.. list-table:: Read direction
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - D0
     - ``dfi_rd_*`` input registers, slot lookup
   * - D1
     - Syndromes (XOR trees), and the line sums E0, E1, T0 and T1 from them
   * - D2
     - Locate: S1 against alpha\ :sup:`p` S0 for ten constants in each codeword, and the
       registered T0 and T1 against alpha\ :sup:`p` E0 and alpha\ :sup:`p` E1, with no
       division
   * - D3
     - Correct, into the decoder's output registers
   * - D4
     - Read-buffer wrapper write registers, return logic loads the read address
   * - D5
     - Read-buffer macro write and read, the write forwarded to a read of its slot
   * - D6
     - Wrapper output register
   * - D7
     - ``host_rsp_*`` output registers

Read data presented at the DFI port in cycle 0 is presented at the host port in cycle 8,
against the limit of 10, so at most two wire stages can be added in total.

Resets
======

Every flop resets synchronously, because the kit's scan flops have no asynchronous reset.
``rst_n`` and ``ring_rst_n`` are asynchronous and each enters its own domain through
``reset_sync``. Every unit clock gate is enabled while its domain's synchronized reset is
asserted, so the reset reaches flops behind closed gates. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone. The host and DFI ports close (``host_req_ready`` and ``dfi_req_valid``
low), DFI read data is discarded, every region returns to strong and the history is
cleared. The ring node answers requests with error responses meanwhile. After the reset
the host port stays closed until four conditions hold:

#. The mode-table sweep is done.
#. The history sweep is done.
#. RESET_QUIET_CYCLES (1,024) cycles have passed without ``dfi_rd_valid``. The count
   starts when the reset ends and restarts at every ``dfi_rd_valid``.
#. Firmware has written CONTROL.host_enable = 1.

The quiet time is there because the adapter does not see our reset. A read issued just
before the reset may be held by an all-bank refresh and return hundreds of cycles later.
If a new read had taken the same slot by then, the old data would come back as the new
read's, with clean status. With the restart at every return and the adapter's promise
never to leave 1,024 cycles without a return while reads are outstanding, a full quiet
count proves that nothing from before the reset is still on its way. Read data that
arrives during the count finds no waiting slot and is dropped and counted. No DFI
request of any kind, engine reads included, is issued before the sweeps and the count
are done.

host_enable is firmware's part. Region modes are not kept across a core reset, so firmware
that keeps memory contents must write back every reduced region's mode before traffic,
and host_enable tells the block that it has. Its reset value is 0. The start-up sequence
is in the integration notes.

Ring reset alone. The ring output stops (``ring_out_valid`` low) and core traffic runs on.
The ring domain stays in reset for its synchronizer's two ``ring_clk`` cycles after
``ring_rst_n`` rises, and a request in the next cycle is taken.

The handshake. Register accesses cross between the domains on a four-phase handshake
with held data. The ring side raises a request level, the core does the access and raises
an acknowledge, the ring side takes the response and drops its request, and the core then
drops its acknowledge. Each side waits for the other's idle level before it starts again,
so a reset of either domain alone leaves it clean:

* After a core reset the core side waits to see the request level low before it takes a
  new one, so it never repeats an access from before the reset.
* When the ring side sees the core in reset (through a synchronizer) while its request is
  open and not yet acknowledged, it drops the request and answers with an error
  response.
* The ring side's two-flop view of the core reset lags the core by up to two
  ``ring_clk`` cycles. A request that arrives while that view still shows the reset is
  held for up to two ring cycles. If the view clears, the request is served, so the first
  access after a core reset gets a normal response. If it does not, the core is really in
  reset and the request gets an error response.
* The response leaves only after the handshake has closed, that is, once the acknowledge
  has fallen again. A core reset seen between the acknowledge and its fall turns the
  response into an error response. A write response therefore means that the write was
  done and that no core reset undid it during the access.
* After a ring reset the ring side waits to see the acknowledge low before it starts
  again. An access in flight may have been done in the core, but it gets no response.
  The core ends an access whose request level falls before it has been acknowledged,
  one that waits for a unit included, without an acknowledge, so that the next request
  is never answered with it.

This needs the ring side to see a core reset at all. A core reset shorter than one
``ring_clk`` period can fall between two ring edges, and then the ring side would wait for
an acknowledge while the core waits for the request to fall. So every reset pulse must
last at least 20 ns, four ``ring_clk`` periods, which a two-flop synchronizer on a 5 ns
clock always sees. The reset runs (``test=core_reset`` and ``test=ring_reset``) pulse each
reset in mid-traffic and with a ring access open, the core reset once at the 20 ns
minimum, and make an access in the first cycle after the reset ends.

Registers
=========

Firmware sees 32-bit registers at 8-bit word addresses, listed in the interface document.
The ring's register address has 8 bits, which gives 256 words. The mode table alone is
256 words (4,096 regions at 2 bits) and the history 160 used words, so neither can be
mapped directly next to the control registers. Both are reached indirectly instead. A
write of REGION_SELECT or HISTORY_SELECT starts a read of that word, and REGION_MODE or
HISTORY_COUNT shows it once its valid bit is set. A write of REGION_MODE changes one
region's two bits in hardware, and a write of HISTORY_COUNT clears one device's word. The
valid bit is needed because both memories are single-port and shared with traffic, so an
access may wait for the port for a few cycles. Table access waits for a cycle in which the
maintenance sequencer owns the port, and host lookups take a bubble then.

Failure history
===============

A dead device at the channel's peak gives 0.71 corrected lines a cycle, while a
read-modify-write of the single-port macro takes four cycles, and back-to-back events
on one device would read the count before the previous write lands. So events first
collect in 16 coalescing entries, one per subchannel and rank. Each entry keeps a 6-bit
pending count for every one of its ten devices, 160 counts in all, and an event adds one
to its count in the cycle it arrives. No event waits or is lost.

The drain does one read-modify-write of the macro every four cycles and always takes the
device with the largest pending count. That count is found exactly, by a comparison tree
cut into three registered steps: the largest of devices 0 to 3, 4 to 7 and 8 to 9 in each
entry, then the largest of each pair of entries, then the largest of the eight pairs. The
pick is therefore three cycles old when the drain starts, so the drain reads the count
again at that point and adds all of it, including events that arrived meanwhile, to the
word.

The pending counts must never wrap. When n counts are drained largest first and p events
arrive per drain, no count exceeds p(1 + H(n-1)) when it is picked, where H(m) = 1 + 1/2
+ ... + 1/m. Here n = 160, and p = 8 in the worst case, because a ring read of a history
word can hold the macro for four cycles between two drains. That gives 53, and the three
cycles from pick to drain add 3, so no pending count passes 56, under the 63 that six bits
hold. The assertion ``pending_count_overflow`` checks this in simulation.

Counts in the macro saturate at 0xFFFF and set a sticky overflow flag. A device whose
count reaches MARK_THRESHOLD is marked when its count is written, and forces its rank. The
history read that a HISTORY_SELECT write or a HISTORY_COUNT clear starts adds the count
still pending for that device to the stored one, so HISTORY_COUNT includes every event
counted before that read, drained or not.

Scan and test
=============

Scan has 32 chains. The ring domain's flops form chain 31 and the core's are balanced over
chains 0 to 30, so no chain crosses a clock. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement. Synchronizer first stages are
left out of the chains, and no chain ends on one. ``scan_en`` gets its own buffer tree.

``scan_en`` is static in both modes, set by case analysis, so it has no functional timing
of its own. Leaving shift is where care is needed. ``scan_en`` fans out to every scan flop,
every ICG test enable and every macro write enable, and its tree is slower than a core
cycle, so it may change only with both clocks stopped or at the shift rate, and it must be
stable for one shift period (10 ns) before the next edge. There is no at-speed capture.
After shift the registers hold scan data, so both resets are pulsed before functional use.
The first edge after ``scan_en`` falls can let one shifted write enable through to each
macro. We allow that, because the sweeps rewrite the table and the history and the
buffers hold nothing valid until they are written.

Floorplan and clocking
======================

Both data paths run north to south, so the die is cut into vertical bit slices. From west
to east the columns are slices 0 to 3, slice 8, the control column, slice 9 and slices 4
to 7. Slice k (0 to 8) stacks write-buffer macro k in the upper band and read-buffer macro
k in the lower band, both R0, at the east side of the column with their pins facing the
slice's logic on the west. Host bits [64k+63:64k] have their pins above slice k and device
k's DFI bits below it. Host writes enter the upper band from the north and DFI reads enter
the lower band from the south, so each buffer's write side is near its source. The
engine's move from read buffer to write buffer stays inside the slice column. Slice 9
carries device 9's DFI bits and no macro. Slice 8 carries device 8 and, on the north
edge, the metadata pins.

The control column sits under the clock pin and holds the order point, tracker, engine,
registers, the mode table (north half) and the failure history (south half). Slices 8 and
9, which carry the check devices, sit beside it, so the encoder's and decoder's
reduction trees reach at most half the die. Ring, reset and scan pins are on the west
edge. Signals route on M1 to M7, and M8 and M9 carry power only.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 20 22 44

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``, mid north edge
     - 0.888 ns
     - All core flops and all 38 macro clock pins
   * - ``ring_clk``
     - ``ring_clk``, west
     - 5 ns, asynchronous
     - The ring node
   * - shift
     - both pins
     - 10 ns in mode ``shift``
     - The scan chains

One tree, from the mid-north pin, reaches every flop and all twenty macros. Its trunk runs
on M5 and above under a non-default rule, and its buffers and gates are LVT (SLVT only
where insertion needs it). Clock gating has three levels:

* one gate per unit in a cluster beside the root, enabled a cycle ahead by the unit's
  pending work, and held open by its synchronized reset and for one cycle after it;
* gates inferred on register enables;
* the read and write gates inside each macro wrapper.

The host unit's input, skid and ready registers (H0) are the exception. They run on the
ungated root clock with enables, so the host gate opens on a registered request and never
depends on ``host_req_valid``, which arrives late in the cycle from the port.

With no traffic and the ring running, only the root, the unit gates, the valid and enable
flops and the registers toggle. That is what keeps idle power within 15% of full load.

The SRAM clock pins hang on the register tree and are balanced with their wrapper
registers, not placed on a separate macro tree. A macro clocked early against its
registers would need its hold margin covered by data delay that grows about 2.1 times at
SS, which breaks the skew limit on its own.

Derived sizes and margins
=========================

Cells
-----

The plan estimated about 50,000 cells. Synthesis of the RTL as it now is, with
TRACKER_DEPTH at 16, gives 58,216 cells in the flat netlist. The count includes the 20
macros, the clock gates, and the inverter behind each flop that the kept register
polarity costs. The design is therefore about 58,000 cells against the estimate of
50,000, and we correct the estimate rather than pad or cut the design to meet the old
figure. The table compares the plan's estimate, taken with 16 tracker entries, with
synthesis by unit. For this count the units are kept as modules, which stops
optimization across their ports, so the total is 808 cells above the flat netlist's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Unit
     - Plan
     - Synthesis
     - Main contents
   * - Decoder
     - 11,000
     - 7,645
     - Syndrome trees and line sums, ten constant multipliers and compares per codeword,
       512-bit correction, three 640-bit stages
   * - Encoder
     - 8,000
     - 5,408
     - Check-symbol trees for both modes, two stages
   * - Order point and control queue
     - 7,000
     - 6,643
     - 64-entry queue, free list, format logic
   * - Read buffer and slot table
     - 5,500
     - 6,285
     - Wrappers, slot table, return queue
   * - Write buffer
     - 3,500
     - 3,340
     - Wrappers, parity check
   * - Engine and tracker
     - 2,800
     - 3,073
     - 16 tracker entries and the engine's queues (the plan had 4,500 at 32 entries)
   * - Host side
     - 3,500
     - 7,829
     - Ingress and egress registers and skids, parity generation
   * - DFI side
     - 3,000
     - 4,859
     - Egress and ingress registers and skid
   * - Mode table and history
     - 2,000
     - 11,606
     - Table wrapper and sweep (686), failure history (10,920)
   * - Ring and registers
     - 1,500
     - 2,127
     - Node, handshake, counters
   * - Top
     -
     - 209
     - Reset synchronizers, unit gates and their enables
   * - Total
     - 47,800
     - 59,024
     -

The difference comes mainly from two units. The failure history takes about 10,900 cells,
where the plan allowed 2,000 for it and the mode table together, because it keeps 160
per-device pending counts with their comparison tree and the staged drain that keeps the
counts bounded (see Failure history). The host side is about twice its estimate, because
its input and output registers and their skids hold four full lines, about 2,400 flops,
each with its inverter. The decoder and encoder came out below their estimates and make
up part of the difference.

TRACKER_DEPTH was set at the first synthesis, which built the flat netlist at depths 16,
32 and 48 and got 54,494, 56,401 and 59,028 cells. Every allowed depth lands above
50,000, and 16 comes nearest. An entry costs about 140 cells, 112 in the tracker and the
rest in the engine's queues, which are as deep as the tracker. The fixes for placed
timing that followed (the staged drain, the line sums at D1 and the host input registers
on the root clock) brought depth 16 to the 58,216 cells above. Hold buffers and the
clock tree come on top of these figures.

Outline
-------

The estimate is 8,500 um\ :sup:`2` of standard cells and 4,916 um\ :sup:`2` of macros
(eighteen ``fakeregfile_64x64`` at 8.36 x 28.0 um and two ``fakeram7_256x32`` at
8.36 x 42.0 um). At 52% utilization that needs 25,800 um\ :sup:`2` of core, and a 2:1
rectangle of that area is 227 by 114 um. On the row and site grid the core is
228.96 by 113.40 um (51.7%), inside a die of 231.12 by 115.56 um with 1.08 um on each
side. The outline is fixed at RTL freeze from the first synthesis' area.

The nine macro columns take 75 um of macro width. With a control column of 28.96 um each
of the ten slices is 20.0 um wide, which leaves about 10.6 um of logic west of each
macro. The macro bands start 10.8 um in from the north and south core edges, leaving rows
for the port registers outside them.

Pins. Each slice carries 128 data pins on the north edge and 128 on the south, which on
20 um of M5 tracks at 0.048 um is one pin in 3.25 tracks. Slice 8 carries the 96 metadata
pins on the north. The control column carries the clock, the other 61 host pins and the
48 DFI control pins. The west edge carries 166 ring, reset and scan pins on M4.

Power grid and IR drop
----------------------

The IR limit is 3% of the typical supply, 21 mV at 0.7 V, for each rail. The block is flat,
so the whole budget is its own. The load is about 90 mW at TT, 0.7 V (40 mW in the
macros at 2 mW each, 50 mW in the cells), so each rail carries 129 mA. Over the
25,964 um\ :sup:`2` core that is 3.5 W/mm\ :sup:`2`. The cells alone average
2.4 W/mm\ :sup:`2` (3.4 uA/um\ :sup:`2`), and a macro draws 8.5 W/mm\ :sup:`2`
(12.2 uA/um\ :sup:`2`) over its own area.

The block is fed from bumps 16 um wide at a 50 um pitch for each rail, VDD and VSS
interleaved 25 um apart, in one row over each macro band (y = 89.6 and 27.0 um). Each
bump is modelled by feed points across its footprint on the M9 straps. Along 231 um a
rail gets four or five bumps a row, 13 to 16 mA each.

.. list-table:: Resistances from the platform's RC data
   :header-rows: 1
   :widths: 18 22 30 30

   * - Layer
     - Minimum width
     - Per um at minimum width
     - Sheet resistance used
   * - M1
     - 0.018 um
     - 70.4 ohm (31.3 in the extraction rules)
     - 1.27 ohm/sq
   * - M2
     - 0.018 um
     - 46.2 ohm (29.7)
     - 0.83 ohm/sq
   * - M5
     - 0.024 um
     - 19.3 ohm
     - 0.46 ohm/sq
   * - M6
     - 0.032 um
     - 11.9 ohm
     - 0.38 ohm/sq
   * - M8
     - 0.040 um
     - 8.4 ohm (extraction rules only)
     - 0.40 ohm/sq
   * - M9
     - 0.040 um
     - 8.9 ohm (extraction rules only)
     - 0.40 ohm/sq

The technology LEF carries no resistance, so these come from the platform's layer RC
settings and its extraction rules, and we use the larger where they differ. The sign-off
IR check takes 0.40 ohm/sq for M8 and M9. Vias are 17.2 ohm a cut on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, and 6.3 on V8.

.. list-table:: Grid
   :header-rows: 1
   :widths: 16 16 28 40

   * - Layer
     - Width
     - Pitch for each net
     - Role
   * - M1, M2
     - 0.018 um
     - 0.54 um (rows)
     - Cell rails
   * - M5
     - 0.12 um
     - 5.4 um (1.08 over macros)
     - Vertical straps, and the macros' M4 supply pins
   * - M6
     - 0.288 um
     - 5.4 um
     - Horizontal straps, under the M8 straps of the same net
   * - M8
     - 1.6 um
     - 5.4 um
     - Horizontal mesh
   * - M9
     - 1.6 um
     - 5.4 um
     - Vertical mesh, bump feed

The top mesh sets the drop, so we sized it first. Its strap width is 1.6 um, below the
1.805 um at which a via needs two cuts and within the 2.0 um maximum. A strap that wide
needs 1.0 um of spacing, so the two nets' straps cannot come closer than 5.2 um for each
net. A bump footprint is 16 um wide, and with a pitch above 8 um an unlucky bump covers a
single strap of its net in each direction, which concentrates all its current in a few
um of metal. We take 5.4 um, the same as the M5 and M6 straps, which puts two or three
straps of each net under every bump and gives the mesh an effective sheet resistance of
0.40 x 5.4 / 1.6 = 1.35 ohm/sq.

Top mesh, hand calculation. An interior bump feeds a 50 by 57 um area, whose
equivalent circle has b = 30 um, from a footprint of radius a = 8 um. With a uniform load
the drop from the footprint's edge to the edge of its area is
I R (b\ :sup:`2` ln(b/a) - (b\ :sup:`2` - a\ :sup:`2`) / 2) / (2 pi (b\ :sup:`2` -
a\ :sup:`2`)) = 14.0 mA x 1.35 ohm x 0.147 = 2.8 mV. The worst bump is the last one of a
row that has only four. Its footprint edge can be 40.6 um from the die edge, and that
strip, fed from one side, drops J R L\ :sup:`2` / 2 = 5.0 uA/um\ :sup:`2` x 1.35 x
40.6\ :sup:`2` / 2 = 5.5 mV on top of the bump's own 2.8 mV, 8.3 mV in all.

Top mesh, lattice check. We also solved the mesh as a resistor lattice at the strap
crossings, with the load map of the floorplan above and every bump footprint held at the
rail voltage, for every bump offset in 2.5 um steps. A rail with five bumps a row drops
3.5 to 4.3 mV. A rail with four drops 6.9 to 10.4 mV, the worst being the offset that
leaves 48.6 um from the last bump to the die edge. At a 10.8 um pitch the same solve gave
up to 31 mV, 4.4%, which is why the pitch is 5.4.

The lower levels add, at the worst point of each:

.. list-table:: IR budget for one rail
   :header-rows: 1
   :widths: 36 44 20

   * - Part
     - Calculation
     - Drop
   * - M8/M9 mesh
     - Lattice, worst bump offset
     - 10.4 mV
   * - Stack M9 to M6
     - 0.36 mA under a macro through eight cuts on each of V6 and V7
     - 0.75 mV
   * - M5 and M6 straps
     - 5.1 uA/um\ :sup:`2` (cells at 1.5 times the average) over 5.4 um spans
     - 0.52 mV
   * - Vias M2 to M5
     - 14.8 uA through single cuts on V2, V3 and V4 (46.2 ohm)
     - 0.69 mV
   * - M1 and M2 rails
     - 2.75 uA/um over 5.4 um between straps, 27.9 ohm/um
     - 0.28 mV
   * - Total
     -
     - 12.6 mV (1.8%)

That leaves 8.4 mV of the 21 mV for hot spots that a uniform map does not show and for an
error in the 90 mW estimate. With the bump columns placed as we assume for sign-off, VDD at
x = 15 + 50k um and VSS at x = 40 + 50k um, the mesh drops 3.9 mV on VDD and 6.9 mV on VSS,
and the total is 9.1 mV (1.3%). The sign-off IR check runs on the first full pass and is
compared with these figures in the run record.

Hold
----

Hold is checked with 8 ps of uncertainty at every corner. The macros need 50 ps of hold
on every input at every corner, while a wrapper register's clock-to-output at FF is about
39 ps. With the macro clock balanced to its registers, each used input needs
50 + 8 - 39 = 19 ps of added delay at FF, two to three hold buffers.

The used macro inputs number 1,488: each two-port macro has 78 (64 data, 6 + 6 address,
2 enables) and each single-port macro 42 (32 data, 8 address, 2 enables), and the write
masks are tied. Two to three buffers on each take 220 to 330 um\ :sup:`2`. The limit for
hold buffers is 10% of the standard-cell area, about 850 um\ :sup:`2` at 8,500, so about
520 um\ :sup:`2` remain for the scan shift paths, the other main user, and the rest.

Skew and insertion
------------------

The limits are 80 ps of skew over all flops and SRAM clock pins together and 350 ps of
insertion, both measured at SS with extracted parasitics and reported at every corner.
The farthest sinks, in the south corners, are about 230 um of wire from the mid-north pin.
An ideal RVT chain over that distance is about 380 ps at SS, so the clock cells are LVT
and the trunk runs on M5 and above, where the wire has 19 ohm/um against the platform's
51 ohm/um estimate for clock nets.

Sign-off derates every cell and net by 5% early and late. Two sinks whose paths part at
the root differ by up to 10% of the insertion, about 30 ps at 300 ps, before any
imbalance. We therefore give the tree builder 50 ps of skew, which keeps the 80 ps limit
with that derate. Registers on port paths are kept within 30 ps of the mean arrival at
every corner, because the port budgets count from that mean.

Port budgets and the clock reference
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Consequence inside the block
   * - ``host_*``
     - 355 ps in and out
     - At most a buffer between pin and register, registers at the north edge
   * - ``dfi_*``
     - 440 ps in and out
     - Registers at the south edge
   * - ``ring_*``
     - 2.25 ns on 5 ns
     - Registers near the west edge

Port delays count from the mean clock arrival at the block's registers (sign-off's
``at_mean_arrival``). The neighbours therefore launch and capture at that latency: the
transaction queue and the adapter must clock their registers on these paths at the
block's mean register arrival, and the 355 ps and 440 ps are theirs beyond it. The figure
comes from the routed database at each corner.

.. list-table:: Mean ``clk`` arrival at the registers
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Mean arrival
     - Source
   * - SS, 0.63 V, 100 C
     - 244.7 ps
     - ``layout-14``, clock report
   * - TT, 0.7 V, 25 C
     - 186.8 ps
     - ``layout-14``, clock report
   * - FF, 0.77 V, 0 C
     - 155.6 ps
     - ``layout-14``, clock report

The 1.25 GHz grade
==================

Release 1.2 is a grade of release 1.1 at a core clock of 800 ps at SS, 0.63 V, 100 C. It has
1.1's function and fits 1.1's slot, and every other target of this specification applies to
it at its own clock: the same skew, insertion, hold-buffer, SLVT, idle power and IR drop
limits, one line a cycle each way (80 GB/s at 800 ps), DFI read data to host return within
10 cycles, and the one-cycle tracker match. The ring clock (200 MHz) and scan shift
(100 MHz) stay as they are.

The port budgets are kept in absolute time, because the neighbours do not get faster with
the block. At 800 ps the host ports keep 355 ps and the DFI ports 440 ps, so the block's own
share of a DFI port path falls from 421 ps to 333 ps after uncertainty. The one-cycle bounds
on the resets and on the ring handshake's data become 800 ps.

The pipeline tables above hold unchanged. The grade closed at 800 ps by layout alone, so no
stage was added or moved. A stage could only have gone ahead of the order point or after
D5, since 64 host slots carry one line a cycle only at the adapter's 51-cycle round trip
plus 13 cycles, and one more cycle between the order point and D5 drops the workload to
64/65 of a line a cycle.

The grade's layout differs from 1.0's in three ways besides its constraints. Repair aims
20 ps above the clock, because the decoder's syndrome paths (D0 into D1) read about 15 ps
better on global routes than once extracted. The layout constraints take ``scan_en`` into
the ring flops on ``ring_clk``, so that the one-cycle bound between the clocks no longer
falls on the ``scan_en`` tree. And the clock keeps 1.1's mean register arrival, as the next
section says.

Mean clock arrival of the grade
-------------------------------

The neighbours clock their port registers at the block's mean register arrival (section
Port budgets and the clock reference), so a grade that drops into 1.1's slot must keep
1.1's mean. Sign-off counts the budgets from whatever tree is built, so it cannot see a
change there, and the grade's clock report checks the mean against 1.1's 244.7 ps (SS) and
155.6 ps (FF) with a tolerance of 5 ps. The speed comes from below the common trunk, where
the reconvergence credit keeps it, and not from a shorter trunk.

The tree builder's own tree came out 11 ps (SS) and 6 ps (FF) earlier than 1.1's on the
first layout, and by an amount that follows the placement on later ones. One SLVT buffer
(BUFx2) therefore stands ahead of the tree's root, and once the layout is routed a stage
measures the mean on its extraction and gives the root buffer the size, of x8, x12 and
x16f, that brings the mean nearest 1.1's at both corners. A new size at the root moves
every register's clock alike, so no path between registers moves.

Spare cells
-----------

The grade carries 720 spare cells so that the next functional fix can be made in metal
alone. They stand in 40 islands of 18 cells. Every unit has at least one island and the
rest are shared by register count, so the request queue has seven, the read buffer and the
decoder four each, and a unit that spans the die, such as the host ingress, has an island
at each end and one in the middle. We split a unit's registers into equal groups along its
longer side and put each island on the group's register nearest the group's centre, clear
of the macros and their halos.

Every island holds the same cells, taken from the netlist's own mix. In RVT there are two
inverters, a buffer, two NAND2, two NOR2, an AND2, an AO32, an OA22, an OAI22 and two XOR2.
An inverter, an AO32 and an XOR2 also come in LVT, because a metal fix cannot change a
threshold and a fix on a critical path may need the faster cell. Each island also has one
SDFHx1 scan flop and one ICGx2 clock gate. Every gate input is tied low by a tie cell of its
own (1,680 ties in all), since the resizer leaves a tie that feeds several pins as it is,
and every output is open. Gates and ties are dont_touch, so repair neither resizes nor
removes them. The clock gate's clock is tied too, which keeps it out of the clock tree.

The spare flop is clocked by the unit clock of its neighbours, its D is tied low, and it
sits in a scan chain like any other flop. A flop with a tied clock failed either the timing
constraints (as a chain link) or the rule that every scan flop is in a chain, and the tree
builder stops on a dont_touch flop, so the spare flops are left free.

An ECO finds the cells by name, for example ``spare_decoder_1_xor2_r_13``. To use a gate it
clears the gate's dont_touch, moves its inputs from their ties to the new nets, connects its
output and routes only the nets it touched. A spare flop keeps its chain link on QN, so the
ECO adds loads to QN and moves D off its tie. Where the new register needs an enable, the
island's clock gate takes the unit clock on CLK and the enable on ENA, and drives the flop's
clock. The ties are dont_touch as well, and the database will not disconnect a pin of a
dont_touch cell, so the ECO clears a tie's dont_touch while it removes the tie's net, and
sets it again after; the tie cell stays in place, so the base layers do not change.

A trial of this path on the routed grade (``make grade-spare-trial``) put the ring node
island's two inverters in series into one register's output net, which keeps the function,
and routed the three touched nets again (the router also moved one pin access of a
neighbouring net). Sign-off's frozen check against the routed grade found the base layers,
clock tree, pins, outline and logic unchanged, and counted the two freed ties, which stay
placed without a connection, as removed cells, and equivalence,
timing, DRC and LVS passed (runs ``spare-1`` and ``so-spare-1``, in the run record Spare-cell
trial on the routed grade). Release 1.4 is the first functional fix through them, and uses one spare flop and six spare
gates (section History hold). No spare clock gate has yet been used.

Hold recovery (release 1.3)
===========================

Release 1.3 is 1.2 with a new clock tree, scan order, hold repair and routing. Its function,
synthesis and spare islands are 1.2's, and it starts from 1.2's placement (repair and
legalization after the new tree then move cells by a few sites). It fits the same slot with
the same pins and abstract, and every target of the grade holds. On top of them, the hold
buffers take at most half of 1.2's 871.2 um\ :sup:`2`, the standard-cell area and full-load
power fall below 1.2's, every input port group keeps at least 10 ps of hold at FF in the own
worst-path report, and the mean register arrival stays within 5 ps of 1.1's at SS and FF.

In 1.2 nothing shaped the clock arrival by sink class, and the hold buffers followed. Port
inputs took 4,454 (DFI read data 1,787 and host write data 1,520 of them at the tree stage),
macro inputs 2,512, scan inputs 1,959, and the rest 1,243. Output ports took none, because a
register's clock-to-output of about 39 ps at FF covers the neighbour's 8 ps of uncertainty.

Clock arrival by sink class
---------------------------

Each class has a window, as an offset from the mean register arrival, that removes its hold
need. Two bounds hold the windows in. All sinks together, flops and SRAM clock pins, must fit
in the 80 ps skew limit with every designed offset counted. And sign-off keeps every register
on a port path near the mean at every corner, within 5% of the period or 30 ps (its check
allows 40 ps at 800 ps), unless a listed offset stands for it. The windows keep to 30 ps.

.. list-table:: Arrival windows and what 1.3 built (ps from the mean register arrival)
   :header-rows: 1
   :widths: 20 30 16 16 18

   * - Class
     - Hold need at FF without an offset
     - Window
     - Built, SS
     - Built, FF
   * - Input-port registers
     - 8 (uncertainty) + the capture derate past the common trunk + the flop's hold, less
       the input driver and wire: about 25, two to three buffers a bit in 1.2
     - -30 to 0
     - as the tree: with the output registers, host -13 to +11, DFI -7 to +23
     - as the tree: host -7 to +8, DFI -10 to +19
   * - Output-port registers
     - none (clock-to-output 39 against 8)
     - 0 to +30
     - as the tree (above)
     - as the tree (above)
   * - SRAM clock pins
     - 50 + 8 - 39 = 19 against their input registers
     - -35 to -15
     - -37 to -10
     - -22 to -6
   * - Other registers
     - as balanced
     - the tree's spread
     - up to +30
     - up to +26

The input windows come from the neighbour, which changes the data at the mean, and the
output windows from the neighbour's hold, which is counted from the mean. An SRAM pin must
come before the registers that launch into it by what its 50 ps hold asks over their
clock-to-output. That offset is bounded by the macro's 50 ps input setup and by the setup of
its clock gate's enable at SS, each counted from the registers that actually launch there
(the read buffer's write inputs come from the decoder's registers on the decoder's unit
clock). The read data only gains from an earlier macro clock.

Each SRAM clock pin is the only load of its wrapper's clock gate, so the offset is taken
ahead of the gate: once the tree is built, a stage moves the gate's clock input one tree
level up, onto the input net of the clock buffer that drove it. That clocks each macro one
buffer stage early, 10 to 37 ps at SS, and delays no other sink. Two levels broke setup into
the macros by 51 ps at SS, so 1.3 keeps one.

The input-port registers stay about where the tree puts them. The tree builder's own skew on
them delayed the rest of the tree by 19 to 26 ps, which would lift the mean far past its
window, and moving their leaf drivers up the tree loaded the upper nets so much that they
arrived no earlier. The leaves that clock only input-port registers take the largest SLVT
gate or buffer, which moves them little (0.3 ps on average at the tree stage) but keeps the
paths that they launch in setup. Their hold comes from repair instead, aimed higher than
elsewhere (below).
The output-port registers need no offset, so they stay as built too. The windows of both
stay inside the 30 ps bound, and 1.3 lists no offset.

The built figures are ``recovery-10``'s clock report, which gives the port registers of an
interface together. The mean register arrival is 241.7 ps at SS and 153.4 ps at FF, 3.0 and
2.2 ps before 1.1's 244.7 and 155.6 ps. The earlier macro gates load the trunk, which lifted the mean about
2 ps over the grade's 4.6 ps excess at SS, so 1.3 leaves out the grade's delay buffer ahead
of the root. The root stage then sizes the root on the routed database as the grade's does.
Skew is 66.7 ps at SS against the limit of 80 ps, and insertion 271.8 ps against 350 ps.

Chain order
-----------

The chains are stitched by location after global placement, before the tree exists, so in
1.2 a flop's successor was as likely to be clocked later than it as earlier. Once the tree
is built, 1.3 re-orders each core chain within its band and at its length. A link whose
capture comes more than 5 ps after its launch at FF is changed by swapping a flop with one
of the next six of its chain, where that lowers the chain's excess arrival and adds at most
10 um of link. ``scan_in`` counts as a launch at the mean and ``scan_out`` as a capture at
it, so each chain's first flop comes from the early sinks and its last from those at or
after the mean. The ring chain (31) stays as it is. On ``recovery-10`` the stage made 423
swaps, the excess over all chains fell from 2,253 to 1,183 ps at FF, and the links grew from
26.9 mm to 28.6 mm. Each chain keeps its band, its length and its ports, so the chain table
of the integration notes holds. The scan flush traces all 32 chains in the new order from
1.3's netlist. The floorplan and scan check reads the placed database, which is the grade's,
so it does not see the new order.

Hold repair
-----------

The layout constraints of 1.3 set the minimum input delay of the host, ring and scan inputs
5 ps lower than sign-off's modes, so repair, which stops at its 5 ps margin, aims at 10 ps
there. Aimed so, the DFI inputs kept only 8.2 ps once extracted (``recovery-7``), so theirs
is 9 ps lower. Sign-off keeps the specification's budgets. The setup margin is the grade's
20 ps. Aimed that high without the larger input leaves, the decoder's D1 line sums, which
the DFI registers launch from the tree's late end, missed setup at sign-off
(``recovery-8``), and with them they met it (``recovery-10``). The leaves moved those
registers only 0.3 ps earlier, which does not account for the difference (run record Release
1.3 layout: hold recovery on the grade, section What the input-leaf sizing bought). On ``recovery-10`` the host inputs keep 14.4 ps at FF, the DFI
inputs 11.1 ps, the ring inputs 11.6 ps and the scan inputs 13.8 ps.

Hold is repaired once, on global routes. Repaired to 5 ps on the tree's estimates, about
1,800 ends read under 5 ps again on global routes, and each took a second, small delay cell.
The tree stage therefore repairs setup only.

The RVT delay cells HB1xp67 to HB4xp67 are allowed for hold repair. The platform bars every
cell with "xp" in its name, and 1.3 lifts the bar for these four alone. At FF they give 13 to
35 ps, about 1.2 to 1.8 times a BUFx2's delay for their area. They passed the router's
checks and sign-off's DRC and LVS on 1.3.

History hold (release 1.4)
==========================

Firmware runs a memory test at boot and during margining with DRAM settings that give
corrected errors on purpose. Those lines must not reach the failure history, or healthy
devices get marked and their ranks forced to strong mode. Release 1.4 adds one control bit
for this, CONTROL[1] ``history_hold``, and is otherwise 1.3. It is made in metal alone on
1.3's routed database, through the spare cells (section Spare cells), so it fits 1.3's slot
with the same pins, abstract, port budgets and constraints. Seven spare cells of four
islands are used, and 713 of the 720 stay for later fixes.

Behaviour
---------

While ``history_hold`` is 1, a corrected line adds to no pending count, so no device is
newly marked by it. COUNT_CORRECTED still counts every corrected line, and the data path,
the decode, the status returned to the host and every other register behave as in 1.3.
Counts that are already pending when the bit is set still drain to the macro, and history
reads, HISTORY_COUNT clears, MARK_THRESHOLD and FORCED_RANKS work as before. The history
read after a HISTORY_SELECT write or clear adds the pending count as before, and a held
line adds nothing to it. The bit is read-write, a core reset clears it and a ring reset
leaves it as it is. Releases 1.0 to 1.3 read it as 0 and ignore writes to it.

A CONTROL write executes in one core cycle, the EXECUTE state of the register block, and
the bit takes its new value at the clock edge that ends that cycle. That is the same edge
that raises the block's acknowledge to the ring node. A corrected line is judged by the
bit's value in the cycle in which the decoder presents it, which is also the cycle in which
COUNT_CORRECTED counts it. So a line presented in the write's execute cycle or earlier is
judged by the old value and a line presented in any later cycle by the new one. The write
and a corrected line in flight meet on the pending counts, and this order is fixed. The
write's response reaches the ring master only after the acknowledge has crossed into the
ring domain and back, many core cycles later than the decoder's pipeline is deep. Once
firmware has the response, every corrected line whose read data arrives on the DFI after
that is judged by the new value. Lines whose data arrived before the response may fall
either way, depending on the exact cycle.

Gate point
----------

The bit is applied where the history decodes corrected events into its 160 counts
(``event_counted`` in the RTL), which also feeds the ring read's added count and the
drain's work flag. The unit clock gate's ``pending`` term keeps the raw event, so a held
line still opens ``u_history_gate`` for its cycle and counts nowhere. That gate is a root
cluster gate whose clock arrives about 190 ps early, so its enable path has the least room
for a gate and a detour, and leaving it alone keeps 1.3's timing there. In the routed
netlist the decode is one AO32 output with 17 loads, and an AND2 of the failure history's
spare island ``spare_failure_history_2``, 7 um away, now stands between the AO32 and those
loads, with the register's QN on its other input.

Register and clocking
---------------------

The register is the spare SDFHx1 of the registers' island ``spare_csr_block_1``. The tree
clocks it from the same ``register_clock`` leaf as CONTROL.host_enable, and
``u_register_gate`` opens for every ring access, for a core reset and for the reset tail
(``wake``), so the flop is clocked in every cycle in which a CONTROL write executes and in
every reset cycle. A spare flop of a failure-history island was not a choice, because
``history_clock`` opens only for history work and a write of the bit with the block idle
would be acknowledged and lost.

The flop has no reset and only QN. CONTROL itself sits on no enable gate of its own: the
flops of host_enable and region_shift take their hold term and synchronous reset from logic
on the unit clock. The new bit does the same with two spare gates of the island, an OAI22
that gives the write's value or the held one, and an AND2 with the released core reset::

   next = core_released & (write_control ? request_data[1] : history_hold)

The island's clock gate could give the enable instead, with the flop's clock moved onto its
output. That would change the clock tree, put a gate delay between the leaf and the flop,
and need its own enable path at the leaf. The hold term leaves the tree and its clock report
as they are, and the new flop's own loop is the shortest new path at FF. A core reset sets
the next value to 0 in every reset cycle, so the bit is 0 and known at the end of reset. The
flop keeps its place and its link in scan chain 23, and its QN now also feeds the new gates.

For reads, the inverter and the AO32 of the other registers' island, ``spare_csr_block_0``,
OR a read of CONTROL with the bit into ``csr_rsp_data[1]``'s next value beside the AO332
that gives its other terms. Routed through ``spare_csr_block_1``'s AO32, 20 um further from
that AO332, the detour cost the path 146 ps and setup failed (run record Release 1.4 layout:
history hold through the spare cells, section What failed on the way).

Hold at FF
----------

No hold buffer can be added in metal, so the new paths meet hold with their wiring and
spare gates alone. The shortest is the flop's own loop, which keeps about 72 ps at FF. The
block's worst hold at FF must stay at 1.3's +3.8 ps or better. Sign-off counts the port
budgets from a register at the mean clock arrival, and with the new loads the mean moved by
0.01 ps at SS and a register clocked 0.4 ps earlier at FF took that place, so the input
``dfi_rd_data[572]``, 1.3's worst hold path, read +3.4 ps. That path's wire passes the DFI
ingress island, whose spare buffer now drives the path's flop after the input buffer. The
block's worst hold at FF is then +4.6 ps, on a path between registers.

Second review
=============

The second review left six cases open. They are settled as follows:

#. The host port waits for firmware's CONTROL.host_enable as well as for the sweeps and
   the quiet time, because only firmware knows whether the region modes have been given
   back.
#. The quiet count restarts at every ``dfi_rd_valid``, and the adapter's promise to never
   leave 1,024 cycles without a return while reads are outstanding is an interface
   requirement.
#. A REGION_MODE write sets one region, merged into its table word in hardware and
   serialized with the engine's table writes. It is refused for the converting region,
   and for reduced in a forced rank.
#. Port budgets count from the mean clock arrival at the block's registers.
#. The failure history has 16 coalescing entries, one per subchannel and rank.
#. The ring master keeps one request outstanding on the whole ring. The breach run
   (``test=ring_breach``) breaks the rule on purpose to check the node's refusal.
