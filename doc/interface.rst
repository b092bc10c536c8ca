Lampeter-L2P interface specification
====================================

Lampeter-L2P keeps a cache of the logical-to-physical map of an SSD in map banks of 512 entries, eight in the block
``l2p`` and four in its derivative ``l2p_b4``. Host writes, trims and garbage-collection relocations arrive with their
map slot already resolved. Each commit replaces an entry and keeps three structures in step with the map: the valid
bitmap of physical units, the valid count of each of the 1,024 superblocks, and 32 victim buckets that sort
superblocks by count. Residency of map entries and bitmap lines is managed by firmware through the segment streams.

This document gives what is seen at the ports of both blocks. It is the reference for the testbench and the reference
model. The implementation plan (floorplan, budgets, clocking) is a separate document.

Bank count
----------

``NUM_BANKS`` sets the number of map banks, bitmap banks and count banks together. It is 8 in ``l2p`` and 4 in
``l2p_b4``. The two blocks have the same ports, packet formats, latency and reset, and firmware reads the bank count
from the IDENTITY register. Besides the number of banks and entries, the bank count changes only where a unit or a
superblock is held: the bank of each, and the line index and tag of a unit. A line holds the same 64 units in both
blocks, so a line address in a packet, and the bitmap that firmware keeps in DRAM, mean the same in both.

In the table, A is a unit address and S a superblock (A[31:22]).

.. list-table::
   :header-rows: 1

   * - Item
     - ``l2p``
     - ``l2p_b4``
   * - IDENTITY register
     - 0x4C325018
     - 0x4C325014
   * - map banks that serve requests and fills
     - 0 to 7
     - 0 to 3
   * - map entries
     - 4,096
     - 2,048
   * - bitmap bank of unit A
     - A[2:0]
     - A[1:0]
   * - line index within its bank
     - A[15:9]
     - {A[2], A[14:9]}
   * - tag
     - A[31:16]
     - A[31:15]
   * - bit within the line
     - A[8:3]
     - A[8:3]
   * - cached lines
     - 8 x 128 = 1,024
     - 4 x 128 = 512
   * - count bank of superblock S
     - S[2:0]
     - S[1:0]
   * - counts held by each count bank
     - 128
     - 256
   * - sustained commit rate of the random-address workload
     - at least 1.8 per cycle
     - at least 1.2 per cycle
   * - peak commit rate
     - 2 per cycle, one from each lane, while each bitmap bank receives at most one operation a cycle
     - 2 per cycle, one from each lane, while each bitmap bank receives at most one operation a cycle

A slot whose map bank field (slot bits 11:9) is ``NUM_BANKS`` or above names no entry. Map requests to it are rejected
(see Requests), and map fills and write-back requests to it change nothing (see Inbound). The workload of the
sustained rate is described in the implementation plan, section Throughput.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. A transfer on a valid/ready pair happens at an edge where
both are high. Once valid is high it stays high, with its data unchanged, until the transfer. Ready may change at any
time.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock, 909 ps in functional mode, 5 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``host_req_valid``, ``host_req_ready``, ``host_req_data``
     - in, out, in
     - 1, 1, 96
     - west
     - host request lane
   * - ``host_rsp_valid``, ``host_rsp_ready``, ``host_rsp_data``
     - out, in, out
     - 1, 1, 40
     - west
     - host response lane
   * - ``rel_req_valid``, ``rel_req_ready``, ``rel_req_data``
     - in, out, in
     - 1, 1, 96
     - east
     - relocation request lane
   * - ``rel_rsp_valid``, ``rel_rsp_ready``, ``rel_rsp_data``
     - out, in, out
     - 1, 1, 40
     - east
     - relocation response lane
   * - ``seg_in_tvalid``, ``seg_in_tready``, ``seg_in_tdata``, ``seg_in_tlast``
     - in, out, in, in
     - 1, 1, 128, 1
     - north
     - segment stream from the DRAM-side DMA
   * - ``seg_out_tvalid``, ``seg_out_tready``, ``seg_out_tdata``, ``seg_out_tlast``
     - out, in, out, out
     - 1, 1, 128, 1
     - north
     - segment stream to the DRAM-side DMA
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - south
     - scan shift; ``scan_out`` is low until the chains are stitched

Every output comes from a flip-flop. The request readies and ``seg_in_tready`` are registered, so each of these inputs
ends in a two-entry buffer. While the block is idle, the request readies and ``seg_in_tready`` are high.
``host_rsp_ready``, ``rel_rsp_ready`` and ``seg_out_tready`` act in the same cycle, so a response lane or ``seg_out``
can transfer on every edge. ``scan_en`` is held low in functional mode.

Requests
--------

Both lanes take 96-bit requests in one format.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - opcode
     - 95:92
     - operation, see below
   * - id
     - 91:86
     - returned in the response
   * - slot
     - 85:74
     - map bank (85:83) and entry (82:74)
   * - flags
     - 73:64
     - reserved, must be zero
   * - old address
     - 63:32
     - expected entry of a relocation, or a register number
   * - new address
     - 31:0
     - new physical unit, or the operand of a read

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Lanes
     - Effect
   * - 0
     - write
     - both
     - entry := new address
   * - 1
     - trim
     - both
     - entry := unmapped (all ones); new address is ignored
   * - 2
     - relocate
     - both
     - entry := new address if entry = old address, else no change
   * - 3
     - read entry
     - host
     - returns the entry
   * - 4
     - read count
     - host
     - returns the count of superblock new address [9:0]
   * - 5
     - read bucket
     - host
     - returns 32 membership bits of bucket new address [9:5], word new address [4:0]
   * - 6
     - configuration read
     - host
     - returns register old address [7:0] (bits 31:8 ignored)
   * - 7
     - configuration write
     - host
     - register old address [7:0] (bits 31:8 ignored) := new address, returns its previous value
   * - 8 to 15
     - reserved
     - none
     - rejected

A request is rejected, and changes nothing, when its opcode is reserved, its flags are not zero, it is a map request
(opcodes 0 to 3) whose map bank is ``NUM_BANKS`` or above (banks 4 to 7 of ``l2p_b4``), a read or configuration opcode
arrives on the relocation lane, a configuration register number is unknown, a configuration write names a read-only
register, or a bucket shift write is refused (see Configuration registers). Fields that an opcode does not use are
ignored.

Responses
---------

Each lane answers every request it accepted with one 40-bit response, in the order of its requests.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - id
     - 39:34
     - the request's id
   * - status
     - 33:32
     - 0 done, 1 compare failed, 2 parity error, 3 rejected
   * - data
     - 31:0
     - see below

.. list-table::
   :header-rows: 1

   * - Request
     - Status
     - Data
   * - write, trim, relocate that commits
     - done
     - the entry's previous address
   * - relocate whose entry differs from the old address
     - compare failed
     - the entry's current address
   * - any map request whose entry fails parity
     - parity error
     - zero
   * - read entry
     - done
     - the entry
   * - read count
     - done
     - the 32-bit count
   * - read bucket
     - done
     - bit i is superblock 32 x word + i
   * - configuration read or write
     - done
     - the register value before the request
   * - rejected
     - rejected
     - zero

Latency
~~~~~~~

A map request (opcodes 0 to 3, and a rejected request) transferred at edge 0 is answered with ``rsp_valid`` high after
edge 6, so the requester samples the response at edge 7. This holds for every map bank from either lane when nothing
contends: the response lane is ready at every edge (the lane's own earlier responses do not delay a request), the
other lane does not address the same half, the half has a free credit (see Map halves), and no drain packet is
waiting. Contention only delays a response and never reorders a lane. Drain packets (opcodes 4 to 7) wait for the
update queues and take longer. A configuration request rejected for its register number is answered as a map request.
A refused BUCKET_SHIFT write is a drain packet.

Map entries
-----------

Each of the ``NUM_BANKS`` map banks holds 512 entries of 34 bits: a 32-bit physical address and two parity bits.
Parity bit 0 (entry bit 32) is the XOR of address bits 15:0 and parity bit 1 (entry bit 33) the XOR of bits 31:16. The
unmapped value is ``0xFFFFFFFF``, whose parity bits are both zero.

* A write, trim or successful relocation is a commit. Its response carries the previous address.
* An entry whose parity fails is never changed by a map request. Map requests to it answer parity error and post
  nothing. Only a map fill can store bad parity, since the block computes parity for every value that it writes.
* A relocation whose old address differs from the entry answers compare failed and posts nothing.
* A relocation whose old address is unmapped succeeds only on an unmapped entry.
* Requests to one entry take effect in grant order, whatever the lane, without a stall. A request sees the result of
  every request granted before it.
* When both lanes address one entry in the same cycle, one goes first (round robin, otherwise free). The responses
  show one serial order: the second request sees the first one's result, so its previous address is the first one's
  new address.

Map halves
~~~~~~~~~~

Each map bank has two halves, one for each macro, and the entry's low bit (slot bit 74) selects the half. A half
takes one request per cycle into a read-modify-write pipeline around its single-port macro: grant at X1, the macro
read launched at B0, the macro stage, and forwarding, compare and commit at B1. The order rules above rest on these
rules of a half:

* X1 holds at most six requests of each half, counted from grant until the credit comes back through the half's
  return register. A stream of requests on one entry, from one lane, from both or with the fill port, is granted on
  every cycle while every request that holds a credit of the half is on that entry.
* A request skips its macro read only when the request granted to the half one cycle earlier is on the same entry,
  and then takes that request's result. A map fill never reads.
* Every other request reads the macro and takes the newest copy of its entry: the result in B1 if B1 holds the same
  entry, else the buffered write of the entry, else the macro data. A skip behind a request two or more grants
  ahead is not allowed, because that request's write may reach the macro in the cycle the skipped read would have
  used, and the value is then in neither B1 nor the write buffer.
* A write from B1 goes straight to the macro only when the port is free and the write buffer is empty. Otherwise it
  merges with the buffered write of the same entry or takes one of four buffer entries. A cycle without a read
  writes the oldest buffered write, and a full buffer takes the new write in the cycle that its oldest entry drains.
* Requests on distinct entries of one half need a read and a write each, so a back-to-back stream of them is slowed
  by the credits. Its responses are delayed, never reordered or lost.

Operations of a commit
----------------------

A commit that replaces previous address P with new address N posts these operations, in this order:

1. clear the valid bit of unit P, unless P is unmapped,
2. set the valid bit of unit N, unless N is unmapped,
3. decrement the count of superblock P [31:22], and
4. increment the count of superblock N [31:22],

where 3 and 4 are both skipped when P and N are both mapped and lie in one superblock, and each is skipped when its
address is unmapped. P = N is allowed; the clear then precedes the set. Unit ``0xFFFFFFFF`` is reserved, so
superblock 1023 holds one unit fewer than the others.

The operations of one map bank reach each bitmap bank and each count bank in commit order. Between map banks the
order is free. Bitmaps, counts and buckets are exact once every operation has been applied, which a drain packet
waits for. Each bitmap bank takes one operation per cycle. Commits whose operations arrive faster wait at X1, a stream
on one entry included.

Valid bitmap
------------

The bitmap is cached in ``NUM_BANKS`` banks of 128 lines, direct mapped. A line holds 64 valid bits, those of the 64
units that differ only in address bits 8:3. Section Bank count splits a unit address into bank, line index, tag and
bit. At four banks, address bit 2 is the top bit of the line index, so units A and A + 4 lie in one bank on two lines.

A line is named in packets by its line address: any unit address of the line with bits 8:3 zero. Bits 8:3 of a line
address are ignored on input and are zero on output.

* An operation on a unit whose line is cached (valid, tag equal) sets or clears its bit and marks the line dirty.
* An operation whose line is not cached becomes a miss-log record (the unit address and set or clear) on ``seg_out``
  and does not wait for a fill. Firmware applies records to its DRAM copy in ``seg_out`` order.
* A full miss log or write-back queue stops its bitmap bank, and the backpressure reaches the lanes. Nothing is ever
  dropped.

Line fills need a reservation, so that a record cannot be lost between the DRAM read and the fill:

1. Firmware sends LINE_RESERVE for the line. The bank holds one reservation, for one line address (tag and index).
   A new LINE_RESERVE replaces the old reservation, which then ends without an answer.
2. The bank answers RESERVE_ACK behind every record that it posted earlier. Firmware applies those records and then
   reads the line from DRAM.
3. An operation that misses on the reserved line cancels the reservation and is logged as usual. A miss on another
   line, a hit and LINE_FLUSH leave the reservation in place.
4. LINE_FILL installs the line only if the reservation is still held, is for the same line address, and the line is
   not cached. It then replaces the line at that index. If that line was dirty it is written back first
   (LINE_WRITEBACK), and the fill answers LINE_FILL_DONE. Otherwise the fill changes nothing and answers
   LINE_FILL_REFUSED, and firmware starts again from step 1. Every LINE_FILL ends the bank's reservation, installed
   or refused, whatever its line.

LINE_FLUSH writes a cached dirty line back (LINE_WRITEBACK) and marks it clean, and then answers FLUSH_DONE. A clean or
absent line answers FLUSH_DONE alone. The line stays cached.

Each bitmap bank sends its records, write-backs and answers to ``seg_out`` in the order in which they arose. A
miss-log beat packs up to three records from one bank, and is sent partly filled rather than held behind a later
packet of that bank.

Superblock counts
-----------------

Each superblock has a 32-bit count, held in one count bank (see Bank count). Increments and decrements are modulo
2\ :sup:`32`. Operations on one superblock may be merged into one change before they are applied. COUNT_LOAD from
``seg_in`` sets a count. Under the firmware rules of this document no count goes below zero, so a count that wraps
shows a broken rule.

Victim buckets
--------------

The bucket of a count is the count shifted right by the bucket shift (17 after reset), limited to 31. A superblock is
in exactly one bucket while its count is not zero, and in none while it is zero.

* A count that leaves zero adds the superblock to the bucket of its new value.
* A count that changes bucket moves the superblock.
* A count that reaches zero removes the superblock and posts FREE_SUPERBLOCK.
* A count load follows the same rules from the old value to the loaded one.

Counts are compared before and after each merged change, so a count that passes through zero within one merged change
posts no event. Because the order between map banks is free, a count may pass through zero and post FREE_SUPERBLOCK
while commits on its superblock are still on their way. Firmware therefore reuses (erases) a superblock only when
all of these hold, in this order:

1. The superblock is closed. Firmware hands out none of its units any more, and every request whose new address lies
   in it has answered. A request still waiting at X1 behind the read count below would otherwise commit after the
   erase.
2. A FREE_SUPERBLOCK of it has arrived, before or after the close.
3. A read count of the superblock, sent after both, has returned zero.

A read count sent before the event does not qualify, even when it answers zero, because the event may leave
``seg_out`` after that answer (see Drain packets). An event that arrives while a read count of its superblock is
outstanding is kept, and a new read count follows it.

Drain packets
-------------

Read count, read bucket and the configuration requests are drain packets. When one reaches the head of the host lane,
the block stops taking requests from both lanes and map fills from ``seg_in``, waits until every operation of every
commit granted earlier has been applied, performs the packet and answers it. The packet so sees every commit of the
host lane before it and every commit of the relocation lane whose response left the block before the packet arrived.
Relocation requests that arrive meanwhile wait, and order between them and the packet is free.

The wait covers the map banks' operation queues, the input queues and pipelines of the bitmap and count banks, the
count banks' coalescing queues and the victim unit's move queue. It does not cover ``seg_out``. Miss-log records,
line write-backs and FREE_SUPERBLOCK events that arose before the answer may still leave ``seg_out`` after it, which
changes no result because firmware applies ``seg_out`` in order. Packets from ``seg_in`` are not waited for, and
firmware orders them against a drain packet by their completions.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - IDENTITY
     - read
     - 0x4C32501N
     - "L2P", version 1, N = ``NUM_BANKS`` in bits 3:0
   * - 0x01
     - BUCKET_SHIFT
     - read, write
     - 17
     - bits 4:0, the bucket shift; bits 31:5 read zero and are ignored on write
   * - 0x02
     - BUCKET_POPULATION
     - read
     - 0
     - number of superblocks that are in a bucket

A write of BUCKET_SHIFT is accepted only while BUCKET_POPULATION is zero. Otherwise it is rejected and the shift is
unchanged, since buckets computed with the old shift would go stale. Firmware sets the shift after reset, before
traffic. A COUNT_LOAD that meets a BUCKET_SHIFT write takes effect wholly before or wholly after it.

Segment streams
---------------

Every beat is a whole packet. ``seg_out_tlast`` is high on every beat and ``seg_in_tlast`` is ignored. The type is in
``tdata[127:124]``. Bits that a type does not use are zero on output and ignored on input.

Inbound
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
     - Effect
   * - 1
     - MAP_FILL
     - slot [123:112], entry [33:0]
     - writes the 34-bit entry as given, parity included; posts no operation; answers MAP_FILL_DONE
   * - 2
     - ENTRY_WRITEBACK_REQUEST
     - slot [123:112]
     - answers ENTRY_WRITEBACK with the entry
   * - 3
     - LINE_RESERVE
     - line address [95:64]
     - reserves the line; answers RESERVE_ACK
   * - 4
     - LINE_FILL
     - line address [95:64], bits [63:0]
     - installs the line (bit i is the unit with address [8:3] = i) or refuses it
   * - 5
     - LINE_FLUSH
     - line address [95:64]
     - writes the line back if dirty; answers FLUSH_DONE
   * - 6
     - COUNT_LOAD
     - superblock [105:96], count [31:0]
     - sets the count; answers COUNT_LOAD_DONE
   * - other
     - none
     -
     - taken and discarded

Packets for the bitmap and count banks take effect in ``seg_in`` order, and so do map fills and entry write-back
requests among themselves.

Map fills and entry write-back requests enter the map pipeline beside the lanes and take effect in grant order with
the lane requests on that entry. One whose slot names a map bank at or above ``NUM_BANKS`` changes no entry and still
answers in grant order: MAP_FILL_DONE, or ENTRY_WRITEBACK with the entry field zero. Between ``seg_in`` and a lane the
grant order is free, so firmware keeps these rules for a slot and the logical page that it holds:

* Firmware releases a slot only after MAP_FILL_DONE, and sends no fill to a slot while requests to it may be in
  flight.
* Firmware sends ENTRY_WRITEBACK_REQUEST for a slot only after every request that it sent to that slot has answered,
  and sends no request to the slot after it until the slot is filled again. The ENTRY_WRITEBACK then holds exactly the
  requests that answered before it.
* A page written back from one map bank is filled into a slot of another map bank only after a read count, of any
  superblock and sent after the ENTRY_WRITEBACK arrived, has answered. The operations of the page's last commits may
  still wait in the old bank's queues, and the new bank's operations on the same units and superblocks would
  otherwise overtake them, which can clear a bit before its set or take a count below zero. A page may go back into a
  slot of its own map bank at once, since one bank's operations keep their order.

A map fill changes no bitmap, count or bucket. Firmware releases a superblock after a COUNT_LOAD only once
COUNT_LOAD_DONE has arrived. A COUNT_LOAD is not ordered with the queued operations of commits that have answered.
Firmware that needs it after them sends it only once a read count, sent after those commits answered, has answered.

Outbound
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 1
     - MISS_LOG
     - record count 1 to 3 [123:122]; record k in bits [33k+32:33k], bit 32 of a record set (1) or clear (0), bits
       31:0 the unit; record 0 is the oldest; unused records are zero
   * - 2
     - LINE_WRITEBACK
     - line address [95:64], bits [63:0]
   * - 3
     - ENTRY_WRITEBACK
     - slot [123:112], entry [33:0]
   * - 4
     - FREE_SUPERBLOCK
     - superblock [105:96]
   * - 5
     - MAP_FILL_DONE
     - slot [123:112]
   * - 6
     - COUNT_LOAD_DONE
     - superblock [105:96]
   * - 7
     - RESERVE_ACK
     - line address [95:64]
   * - 8
     - LINE_FILL_DONE
     - line address [95:64]
   * - 9
     - LINE_FILL_REFUSED
     - line address [95:64]
   * - 10
     - FLUSH_DONE
     - line address [95:64]

Order on ``seg_out``:

* Packets of one bitmap bank (types 1, 2, 7, 8, 9, 10) leave in the order in which they arose.
* MAP_FILL_DONE and ENTRY_WRITEBACK leave in the grant order of their requests.
* A count load's FREE_SUPERBLOCK, if any, leaves before its COUNT_LOAD_DONE.
* Between these groups the order is free.

Reset
-----

``rst_n`` is sampled at every rising edge and acts through a two-stage pipeline. If ``rst_n`` is low at edge n:

* every ready and valid output is low after edge n+1,
* transfers at edges n and n+1 are discarded without a response, and so is every request still in the block,
* ``rst_n`` must stay low for at least four edges (n to n+3), which clears every pipeline and handshake.

After the last low edge the block clears every map entry (to unmapped), bitmap line (none is cached), count and
bucket in a sweep of 256 cycles. The configuration registers return to their reset values. The request readies and
``seg_in_tready`` rise within 264 edges of the first edge at which ``rst_n`` is high, and a request at the first edge
where ready is high is served like any other. Ready and valid outputs are low during reset and the sweep, and the data
outputs are then free.

Scan
----

In scan shift (``scan_en`` high, 5 ns clock) chain k runs from ``scan_in[k]`` to ``scan_out[k]``, for k = 0 to 23.
The chains are stitched after synthesis. The function of the block is not defined while ``scan_en`` is high.
