Lampeter-L2P implementation plan
================================

Lampeter-L2P is the logical-to-physical map-update engine of the SSD controller. Host writes, trims and
garbage-collection relocations arrive on two request lanes with their map slot already resolved. The block commits
each of them to a cache of the map held in eight map banks, and keeps three derived structures in step with every
commit: the unit valid bitmap, cached in eight bitmap banks with a miss log, the valid counts of all 1,024
superblocks in eight count banks, and 32 victim buckets that sort superblocks by count.

The block is one flat ASAP7 level, ``l2p``, with one clock ``clk``, 42 SRAM macros and about 82,000 cells as
planned. It has no hardened partition, so flat timing across a hierarchy has nothing to judge, and the static IR
limit is not shared out between levels. The ports, packet encodings, registers, reset behaviour and ordering rules
are given in the Lampeter-L2P interface specification and are not repeated here.

Figures marked (estimate) rest on the typical-only SRAM models. Where a figure depends on a run that has not been
made yet, we say so, and the measured value goes into the run table in runs/.

Design and sizing parameter
---------------------------

``NUM_BANKS`` sets the number of map, bitmap and count banks together, and it is 8. Bitmap and count banks are
selected by address bits, so only powers of two are built. If trial synthesis lands far from the planned cell count,
we set ``NUM_BANKS`` to 4, the lowest that the requirements accept, with 1.2 commits per cycle sustained. The count
banks then use 128x64 register files, so that they still cover every superblock. The first full synthesis (run R3)
gave 100,408 cells, 22% over the plan, with the bitmap and count banks at two to three times their share. We kept
``NUM_BANKS`` at 8, because sign-off fits about 110,000 cells on this machine. The RTL that passes every bench run
(run R6) synthesizes close to that capacity, as the unit table below shows.

The storage sizes follow from the address splits:

- Map: 8 banks of 512 entries, 4,096 in all. An entry is a 32-bit physical address with two parity bits, so a bank is
  two 256x34 macros, one for each half, selected by the entry's low bit.
- Bitmap: each bank caches 128 lines of 64 units, direct mapped, so one 128x64 data file and one 128x64 tag macro.
- Counts: each count bank holds 1,024 / 8 = 128 counts of 32 bits, two to each 64-bit word of its 64x64 file. At
  4 banks a bank holds 256 counts in a 128x64 file.
- Buckets: 32 buckets of 1,024 membership bits make 32,768 bits, which is two 256x64 macros (buckets 0 to 15 in the
  first, 16 to 31 in the second).

Units and cell budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
     - Cells (planned)
     - Cells (R11)
     - Cells (``l2p_b4``, trial)
   * - request lanes, host and relocation
     - ``l2p_lane`` x2
     -
     - 5,000
     - 2,247
     - 2,240
   * - request crossbar and center register
     - ``l2p_req_xbar``
     -
     - 5,000
     - 1,114
     - 859
   * - map banks
     - ``l2p_map_bank`` x8
     - two 256x34 each
     - 26,000
     - 20,824
     - 10,592
   * - response crossbar and center register
     - ``l2p_rsp_xbar``
     -
     - 3,000
     - 3,033
     - 1,700
   * - update crossbar and per-destination queues
     - ``l2p_upd_xbar``
     -
     - 18,000
     - 28,092
     - 10,880
   * - bitmap banks
     - ``l2p_bitmap_bank`` x8
     - 128x64 tag, 128x64 two-port data
     - 10,000
     - 19,719
     - 9,660
   * - count banks
     - ``l2p_count_bank`` x8
     - 64x64 two-port
     - 8,000
     - 21,391
     - 10,926
   * - victim buckets
     - ``l2p_victim``
     - two 256x64
     - 2,000
     - 1,735
     - 1,635
   * - segment streams in and out
     - ``l2p_seg_in``, ``l2p_seg_out``
     -
     - 4,000
     - 5,420
     - 3,977
   * - configuration, reset and sweep
     - ``l2p_cfg``, ``l2p_reset_ctrl``
     -
     - 1,000
     - 53
     - 53
   * - top level and update path outside the units
     - ``l2p``, ``l2p_update``
     -
     -
     - 3,760
     - 2,234
   * - total
     -
     -
     - 82,000
     - 107,388
     - 54,756

Every column counts cells before scan insertion, the clock tree and hold repair. The R11 column is the
synthesized netlist of run R11, which is R6's, with each macro counted as one cell as synthesis counts it. Synthesis
flattens the design but keeps each instance's hierarchical path in its name, and ``scripts/unit_cells.py`` counts
the instances by that path. Its counts equal synthesis's own unit report. Where the planned and R11 columns differ
by more than a third:

- The lanes and X1 came out far below the plan. Each lane is a skid buffer, an 8-entry response queue and the port
  registers, 565 flip-flops in the host lane. X1 holds 424 flip-flops of center registers and credit counters and
  690 cells of decode, arbitration and credit logic.
- The update crossbar measured 22,808 cells in run R3. Count slots of two operations and a spare bitmap place for
  each map bank, which run R6 added so that every bench run passes, brought it to its present size. Its landing
  queues and slots hold 1,042 flip-flops for each map bank.
- A bitmap bank holds 631 flip-flops, of which the valid and dirty bits of its 128 lines take 256, each with a
  128-way read and write selection, and its outbound FIFO 204.
- A count bank takes a group of up to four operations a cycle (design review item DR3) and matches each against
  the eight entries of its coalescing queue, with an adder on every entry, beside the count and bucket arithmetic.
  Count bank 0 has 480 flip-flops and 2,193 other cells.
- ``seg_out`` (4,601 cells) arbitrates over the eight bitmap bank queues, the count events and the entry events,
  holds the entry event buffer and stages each 128-bit beat in three registers, 803 flip-flops in all.
- ``l2p_cfg`` holds only the 5-bit bucket shift register, and ``l2p_reset_ctrl`` 12 flip-flops for the two reset
  stages, the 8-bit sweep index and two flags.

The last column is the trial synthesis of the four-bank derivative ``l2p_b4`` (``make synth LEVEL=l2p_b4``),
counted by the same units below its ``u_l2p`` instance. It has four map, bitmap and count banks, and each count bank
holds a 128x64 file. Its 54,756 cells lie 4% under the estimate of about 57,000, which scaled R11's units, so the
estimate stands:

- The banks halve. The map banks measure 10,592 cells against half of R11's 20,824, the bitmap banks 9,660
  against 9,860, and the count banks 10,926 against 10,696, with one more index bit for their 128-word files.
- The update crossbar falls to 10,880 cells, 39% of R11's, since it joins half the map banks to half the bitmap and
  count banks.
- The response crossbar (1,700) and ``seg_out`` (3,194 of the 3,977 segment cells) serve half the banks.
- The lanes, the victim unit and the configuration stay at R11's size.

The top level and the update path's own logic outside its units had no line in the plan. Every macro and the
clock gate sit behind a wrapper. The footprints below are the LEF sizes.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - LEF size (um)
     - Footprint (um2)
   * - ``l2p_sram_map``
     - fakeram7_256x34
     - 16
     - 8.93 x 42.0
     - 6,001
   * - ``l2p_sram_tag``
     - fakeram7_128x64
     - 8
     - 16.72 x 21.6
     - 2,889
   * - ``l2p_rf_bitmap``
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - 2,247
   * - ``l2p_rf_count``
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 1,873
   * - ``l2p_sram_victim``
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 1,404
   * - all macros
     -
     - 42
     -
     - 14,414

``l2p_clock_gate`` wraps ICGx1. The map bank is the hardest unit and is written first, then the count bank.

Map bank pipeline
-----------------

Each map bank has two halves, one for each macro. Each half takes one request per cycle into its own
read-modify-write pipeline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - lane input
     - request captured in the port register
   * - 1
     - center, X1
     - decode, credit check, lane arbitration for the half
   * - 2
     - bank input, B0
     - request at the bank, macro read launched
   * - 3
     - macro
     - macro clocked, read data valid about 240 ps later
   * - 4
     - bank result, B1
     - forwarding, 32-bit compare, select, parity check, commit decision
   * - 5
     - center, X2
     - response on its way back, write launched from B1
   * - 6
     - lane output
     - ``rsp_valid`` from the port flip-flop

The requester samples the response at edge 7, so the uncontended latency is 7 cycles against the specification's
limit of 8, for every bank from either lane. The latency bench run measures 7 cycles on the RTL. The specification
asks for the figure from netlist simulation, and the routed netlists of R15 and D1 give 7 cycles for every bank
from either lane (``make netlist_checks``).

After X1 the pipeline never stalls, so responses come back in order with no arbitration on the return path. X1 grants
a request only when its credits allow it: the lane's 8-entry response queue, the half's credits and the bank's
operation queues. When both lanes pick one half in the same cycle, X1 grants them in round-robin order. Map fills and
entry write-back requests from ``seg_in`` enter X1 as a third requester. A drain packet stops X1 from granting either
lane and the fill port until the update queues are empty and the packet has answered.

X1 also holds the credits of two loops into the update path:

- Commit credits. Each map bank has ``COMMIT_CREDITS`` (8), and X1 takes one at grant for every write, trim and
  relocation to that bank. The update path's landing queue for the bank holds eight commits and its head register is
  a ninth place, so a commit that finds the landing empty returns its credit in the next cycle and the others return
  as the head retires, at most one a cycle. A granted request that did not commit is refunded from X2.
- Entry event credits. X1 takes one of ``ENTRY_EVENT_CREDITS`` (4) at every fill port grant. The update path keeps the
  events in an 8-entry buffer, four places beyond the credits. It returns a credit in the cycle that an event lands
  while fewer than four buffered events have had their credit returned early, and otherwise when an event leaves.
  The credit leaves combinationally from the front's event register through a few gates, so the loop does not wait
  for ``seg_out``. Returned at the pop instead, four credits held the fill port to four fills for each trip through
  the map pipeline and ``seg_out``, and the 4,096 map fills ahead of the workload window did not finish in 6,000
  cycles.
- X1 spends a commit or event credit in the cycle that it returns, which takes both loops from 7 to 6 cycles. Half
  credits are not spent early, which is the timing that the map half model checks.

The B1 cycle carries forwarding, the compare and the select. We budget it as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - macro clock to read data, 218 in the typical Liberty with the 10% derate of a typical-only view (estimate)
     - 240
   * - wire to B1
     - 30
   * - forwarding mux
     - 30
   * - 32-bit compare
     - 100
   * - select
     - 30
   * - 5% derate on the wire and logic
     - 10
   * - setup of the B1 flip-flop
     - 30
   * - setup uncertainty
     - 27
   * - total, of the 909 ps cycle
     - about 500

The macro clock runs about 30 ps ahead of the registers (see Hold), which adds to the B1 margin. B1 is not reported
on its own. Placed at SS with ideal clocks, run R6 meets setup by 32.0 ps over the whole block. The 20 worst paths of
its report all lie in the update path, so every B1 path has more than 43.3 ps of slack (estimate, through macro pins,
before clock tree and routing).

A half's macro has one port. Commits to one entry must never stall, so the half keeps its port free for writes:

- A request skips its macro read only when the request in B0 is on the same entry, and takes B1's result in the next
  cycle. The map half model showed that a skip on a match in the macro stage, B1 or the write buffer loses data. The
  earlier write goes straight to the macro in the cycle that the skipped read leaves free, and the value is then in
  neither B1 nor the buffer. Every other request reads, and B1 takes the previous B1 result of the same entry, else
  the buffered write of the entry, else the macro data.
- A write from B1 goes straight to the macro when the port is free and the write buffer is empty. Otherwise it merges
  with the buffered write of the same entry or takes one of the 4 buffer entries, and a full buffer takes it in the
  cycle that its oldest entry drains. A cycle without a read drains the oldest entry.
- X1 allows six requests in flight for each half, counted from grant until the credit comes back through its return
  register. A credit comes back when its write is done (direct, merged or drained), or after B1 for a request
  without a write. Six covers that whole loop, so a stream on one entry, which skips its reads, runs at one per
  cycle while every request that holds a credit of the half is on that entry. Four or five stall such a stream, and
  three buffer entries overflow.

A stream of distinct entries on one half needs a read and a write for each request, so it is held by the credits to
about one request every two cycles. Random traffic puts about 1.93 / 16 = 0.12 requests per cycle on a half, far
below that.

Update path
-----------

Each map bank keeps one queue for each bitmap bank and one for each count bank, so that a busy bank holds up only
its own operations. Order matters only per unit and per superblock, and each unit and superblock has one destination.
The update crossbar registers the operations in the center and grants each bitmap bank one operation per cycle and
each count bank up to four. A commit whose old or new address is unmapped posts neither the bitmap nor the count
operation of that address.

- Commits land in their map bank's landing queue, half 0 ahead of half 1 in one cycle, and the head commit sends
  its four operations into per-destination slots.
- A count slot holds two operations, so that a commit whose decrement and increment go to one count bank leaves the
  head in one cycle. A count bank port whose slot holds two lends the second to its partner port when that port has
  no request.
- A bitmap slot holds one operation, and each map bank shares one spare place behind its eight bitmap slots. The
  spare takes an operation whose slot is full, such as the set of a commit whose clear went to the same bank in the
  same cycle, and moves into that slot when the slot is granted. A later operation to that bank waits behind it.
- With one place per slot, a commit whose two bitmap or two count operations shared a bank took two cycles at the
  head. In the same-entry run with both lanes taking turns every commit is such a pair, and request ready fell.

Bitmap bank:

- The bank reads its tag macro, compares, and writes the data file under a one-bit mask. The data file's read port
  is kept for line write-backs.
- Miss records, line write-backs, RESERVE_ACK, LINE_FILL_DONE, LINE_FILL_REFUSED and FLUSH_DONE go into one FIFO for
  the bank in the order in which they arise, and stay in that order through to ``seg_out``. A miss-log beat packs up
  to three records from the head of one bank's FIFO, and goes out partly filled rather than wait behind a later
  packet of that bank.
- The bank holds one line reservation. LINE_RESERVE replaces it, a miss on the reserved line cancels it, and a
  LINE_FILL is installed only while it is held and the line is not cached. A dirty victim line is written back before
  LINE_FILL_DONE.
- A full FIFO stops the bank, and the backpressure reaches the lanes through the X1 credits.

Count bank:

- An 8-entry coalescing queue of (superblock, delta) pairs merges operations on one superblock as they enter, so that
  the increments of both lanes' open superblocks merge even when both lie in one count bank.
- The bank runs a read-modify-write with forwarding on its two-port file, one superblock per cycle, and detects zero
  and bucket changes on the merged delta.
- A COUNT_LOAD follows the same bucket rule from the old value to the loaded one, and answers COUNT_LOAD_DONE once it
  has taken effect.

Victim unit:

- Bucket moves queue into the victim unit, which updates the two single-port bucket macros by read-modify-write with
  forwarding.
- It keeps the count of superblocks held in buckets (BUCKET_POPULATION), so that a write of the bucket shift can be
  refused while any bucket is occupied.

A map fill answers MAP_FILL_DONE from the map bank once the entry is written.

Throughput
----------

The sustained rate is set by where the two lanes meet and by the load on each destination bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - map side at 8 banks
     - 1.93 commits per cycle
     - the lanes meet on one half in one cycle of 16, with the credit rule above
   * - map side at 4 banks
     - 1.79 commits per cycle
     - one cycle of 8
   * - each bitmap bank at 1.8 commits per cycle
     - 0.45 operations per cycle
     - two operations a commit, 3.6 per cycle over 8 banks
   * - each bitmap bank at 4 banks and 1.2 commits per cycle
     - 0.6 operations per cycle
     - 2.4 per cycle over 4 banks
   * - one shared bitmap queue per map bank, depth 8
     - 1.76 commits per cycle
     - head-of-line blocking, the reason for per-destination queues
   * - count bank holding both open superblocks
     - about 2.0 operations per cycle
     - 1.8 increments and 0.225 decrements, within its grant of four, merged to about one read-modify-write a cycle
   * - miss log when every clear misses
     - 0.6 beats per cycle
     - 1.8 records at three a beat

A beat carries records of one bank only, and each bank posts about 0.225 records per cycle. At light load beats leave
partly filled, so ``seg_out`` is busier than 0.6 beats per cycle. Records wait only while ``seg_out`` is busy, and a
waiting bank fills its beat, so the log keeps up as long as ``seg_out`` carries 1.8 records per cycle, against a
capacity of three.

The workload run drives both lanes every cycle with random slots over all banks. Every entry is first filled with a
random mapped address, so the old addresses of the measured window are random and their clears mostly miss. Each lane
writes new units in sequence into its own open superblock, whose bitmap lines are filled beforehand, and both open
superblocks lie in one count bank. Responses and ``seg_out`` are always ready. The workload bench run measures 1,943
commits per 1,000 cycles on the RTL, and the routed netlist of R15 1,930 (``make netlist_checks``).

Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk``
     - 909 ps
     - 27 ps
     - 8 ps
   * - ``shift``
     - ``clk``
     - 5 ns
     - 27 ps
     - 8 ps

There is one clock, entering at the south edge. Sign-off adds 5% OCV derates on cells and nets.

- ``rst_n`` goes through a two-stage pipeline and then fans out as a synchronous reset, so every flip-flop can be an
  ordinary scan flip-flop. The ready outputs are cleared from the first stage, one edge ahead of the internal reset.
- ``l2p_clock_gate`` is forced open while the internal reset is asserted, so gated register groups take their reset
  values. Its test enable is ``scan_en``.
- After reset, the sweep walks every macro address once. The deepest macros have 256 words, so it takes 256 cycles.
- Scan is inserted after synthesis. Flip-flops are swapped for SDFH cells after the floorplan and stitched by location
  into 24 chains after global placement, with lengths within 10% of each other. The scan ports stand in the RTL with
  their outputs tied low until stitching. Run R6 stitched 29,174 flip-flops into chains of 1,215 or 1,216.
- ``scan_en`` has its own buffer tree, and is held low in ``func`` by case analysis.

Floorplan
---------

The core is square and sized at 57% utilization, counting macros. The floorplan script computes it from the
synthesized area, with each flip-flop at the size of its scan twin. We planned about 13,900 um2 of cells, about
0.17 um2 a cell:

- core area (13,900 + 14,414) / 0.57 = 49,670 um2,
- side 223 um, and
- macros 29% of the core.

The synthesized netlist of run R6 measures 18,714 um2, the same 0.17 um2 a cell on 31% more cells than planned,
which gives a core of 241.11 um a side. The outline is fixed at RTL freeze. The band sizes below are derived at the
planned 223 um. At the measured size the bands keep their depths and gain width, and the Lampeter-L2P floorplan
note derives them as built.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 966b946, the last that changed ``rtl/``. The routed runs R7 to R11 and the
whole sign-off run on R11, which passed, asked for no RTL change. From now on an RTL change needs a reason from a
report, a review or a failing test. The outline is frozen with it.

The changes since the freeze are listed below. The first two change no synthesized netlist. Those for the
four-bank derivative rename the eight count macros of ``l2p`` and change nothing else in its netlist, as the row of
``l2p_rf_count`` says, so ``l2p`` is laid out again from the edited RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The 24 assertions of ``l2p_bitmap_bank``, ``l2p_count_bank``, ``l2p_upd_xbar``, ``l2p_update``,
       ``l2p_victim``, ``l2p_seg_in`` and ``l2p_seg_out`` are disabled while ``reset`` is not a known 0
       (``disable iff (reset !== 1'b0)``), as those of the request and response crossbars, the lanes and the map
       banks already were.
     - In the four-state simulator every bench run printed ``BENCH PASS`` and still exited with status 1. The run
       ``+test=latency`` reported 106 lines ``concurrent assertion failed`` at the first clock edge (455 ps), where
       the internal reset is still unknown and ``disable iff (reset)`` does not hold the checks off. After the change
       eleven of the twelve runs exit 0 with no assertion message.
   * - Comments in ``l2p_lane``, ``l2p_seg_in`` and ``l2p_seg_out`` that explained reading the port inputs only in
       clocked blocks by the simulator's late update of ports driven from a class task are removed. The code stays
       as it is.
     - The testbench now applies its inputs from module code at the falling edge, so that explanation no longer
       holds.
   * - ``l2p_upd_xbar`` takes ``NUM_BANKS``. Its commit, bitmap and count ports, operation slots, round robins and
       bank selects have one place for each bank. Count port k takes map banks k and k + 4 at eight banks and map
       bank k alone at four. A unit goes to its bitmap bank as tag, line index and bit within the line, with the
       address bits between the bank bits and bit 3 on top of the line index.
     - Lint of the four-bank elaboration of the released RTL stopped on four width errors at the ``l2p_upd_xbar``
       instance in ``l2p_update``. At ``NUM_BANKS`` 4, ``l2p_update`` fed an 8-bit commit bus into the 16-bit port
       of ``l2p_upd_xbar``, which still chose bitmap banks by address bits 2:0 and count banks by superblock bits 2:0
       (DR12).
   * - ``l2p_update`` builds ``NUM_BANKS`` bitmap banks and count banks in ``g_bitmap_bank`` and ``g_count_bank``,
       and passes ``NUM_BANKS`` to every unit of the update path. A count query goes to the count bank of its
       superblock.
     - At ``NUM_BANKS`` 4 both loops still built eight banks, 34 macros in all against the 22 of the plan, and a
       count query went to the bank of superblock bits 2:0 (DR12).
   * - ``l2p_bitmap_bank`` holds a tag of 16 bits at eight banks and of 17 bits (address bits 31:15) at four, where
       the line index is address bit 2 above address bits 14:9. Its operation, line and outbound entry widths follow.
     - With 16-bit tags, address bit 2 had no place at four banks. A split of bank 1:0, bit 7:2 and line 14:8 would
       have changed the meaning of every line packet and of the bitmap in DRAM (DR14).
   * - ``l2p_count_bank`` indexes its counts by the superblock bits above the bank bits, 7 at eight banks and 8 at
       four, over a file of 64 or 128 words of two counts.
     - A count bank holds 256 counts at four banks, and its 7-bit index and 64-word file covered 128 (DR12).
   * - ``l2p_rf_count`` takes ``WORDS`` and holds ``fakeregfile_64x64`` at 64 words and ``fakeregfile_128x64`` at
       128, each in its own generate block (``g_64_words``, ``g_128_words``).
     - It always held the 64x64 file (DR12). A macro chosen by a parameter sits in a generate block, whose name
       enters the instance name. Synthesis of ``l2p`` from the edited RTL (``make synth``) gives R14's netlist with
       the eight count macros renamed from ``u_counts.u_macro`` to ``u_counts.g_64_words.u_macro``, and no other
       difference. Its register record, cells by unit and area are byte-identical to R14's. R14's routed netlist
       is proven equivalent to the edited RTL by the equivalence check of ``make equivalence``, with 42 macros
       compared at their pins.
   * - ``l2p_seg_in`` sends line packets to the bitmap bank of their line address and count loads to the count bank
       of their superblock, each by the low bits that ``NUM_BANKS`` needs. A line goes to its bank as tag above line
       index.
     - It dispatched by bits 2:0 and passed on line address bits 31:9 only, which drop address bit 2 at four banks
       (DR14).
   * - ``l2p_seg_out`` rebuilds the unit of a miss-log record and the address of a line from the bank's order and
       the bank number, and the superblock of FREE_SUPERBLOCK and COUNT_LOAD_DONE from the bits above the bank bits.
       Its round robins have ``NUM_BANKS`` + 2 and ``NUM_BANKS`` places.
     - It appended a 3-bit bank number to records, lines and superblocks, and served eight bitmap and eight count
       banks (DR12, DR14).
   * - ``l2p_victim`` takes bucket moves from ``NUM_BANKS`` count banks, with the superblock bits above the bank
       bits.
     - It took moves from eight count banks with 7-bit superblocks (DR12).
   * - ``l2p`` stops elaboration unless ``NUM_BANKS`` is 4 or 8.
     - Bitmap banks can take address bits 2:0 at most, and below four banks a count bank would need more counts than
       the kit's largest two-port register file holds.
   * - ``l2p_b4`` is a new top. It holds one ``l2p`` at ``NUM_BANKS`` 4 and has the ports of ``l2p``.
     - The four-bank derivative is a level of its own (DR15).
   * - Each ``l2p_count_bank`` reports ``bucket_change_pending`` while a bucket move is in its E stage or waits in
       its move queue, or while an operation in its R or W stage can take a count from zero into a bucket, that is
       a COUNT_LOAD of a value other than zero or a delta other than zero. ``l2p_update`` ORs the banks' terms, and
       ``l2p_cfg`` refuses a BUCKET_SHIFT write while the OR is high or BUCKET_POPULATION is not zero. The count
       bank asserts that the shift never changes in the cycle after it reported a pending change, and that an
       operation in W that takes a count from zero into a bucket was reported.
     - The refusal read the population alone, and a drain packet does not wait for ``seg_in``. A write that met a
       COUNT_LOAD could so be accepted after the load had taken its bucket from the old shift and before the victim
       unit counted it, which left the superblock in the old shift's bucket. An operation on a count that is not
       zero needs no term of its own, since the population stays above zero until the victim unit takes its move.
       A load of zero on a count of zero takes no bucket, and holding the write back for it refused a write that
       either order accepts.

The RTL of both levels is frozen again at commit 440922b, which made the last change above. The outlines stay
those of the first freezes. The flow settings hold each core as rows and sites, 893 of 4,465 at ``l2p`` and 654 of
3,270 at ``l2p_b4``, so a netlist that grows with an RTL change no longer resizes it, and each level's locked
limits hold its die area as a goal.

Every bench run starts with ``rst_n`` low from time zero, as at power-up, and all twelve exit 0 in the four-state
simulator with no assertion failure at both bank counts.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 245.43
     - 245.43
     - 60,235.9
   * - core
     - 241.11
     - 241.11
     - 58,134.0

The macros form a ring around the crossbar. Every macro has its signal pins on its left edge on M4 and obstructs M1
to M4, so M5 to M7 pass over it. Each macro faces a channel or the center: west-column macros are mirrored (MY),
east-column macros are not, and the bands stand in face-to-face pairs, one mirrored and one not, with 6 um channels
between their pin edges. No macro is rotated by 90 degrees.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Macros
     - Size
   * - west column
     - map banks 0 and 1, two macros above and two below the host pin window
     - 4
     - about 15 um deep, full height
   * - east column
     - map banks 6 and 7 around the relocation pin window
     - 4
     - about 15 um deep, full height
   * - north band
     - map banks 2 to 5 and both victim macros, the segment pin window in the middle
     - 10
     - 42 um deep
   * - south band
     - 8 update slices, each a bitmap data file over a count file, with the tag macros stacked in pairs beside them,
       and the clock, reset and scan pins between two slices
     - 24
     - about 63 um deep
   * - center
     - lanes, crossbars, center registers and queues
     -
     - about 180 x 115 um

The band sizes come from the LEF sizes:

- Columns: an 8.93 um macro and its 6 um channel make about 15 um. Four macros of 42 um fill 168 um of the 223, which
  leaves 55 um for the pin window between the two pairs.
- Bands lie between the columns, 223 - 2 x 16 = 191 um wide, with about 1 um of clearance beside each column.
- North band: four map pairs of 2 x 8.93 + 6 = 23.9 um and the victim pair of 2 x 16.72 + 6 = 39.4 um take
  134.9 um, and with the segment window and the gaps between pairs the band needs about 175 um of the 191.
- South band: a slice is 33.6 + 28.0 = 61.6 um tall, hence the 63 um depth. Four pairs of slices at
  2 x 8.36 + 6 = 22.7 um and two pairs of tag stacks at 2 x 16.72 + 6 = 39.4 um take about 170 um of the 191.
- Center: 223 - 42 - 63 = 118 um tall before margins.

If every standard cell sat in the center, its density would be 13,900 / 20,700 = 67% before hold repair. Cells also
fill the gaps in the bands, but the center is where congestion shows first. The south pin window and the pockets
above the tag stacks stay empty under placement blockages, since the slices beside them face away and logic there
would reach its pins across the macros on M6.

Rows shorter than 14 um beside a macro get no tap cells, and a cell there could not meet the tap distance. Every such
channel (the 6 um pin channels and the strips beside the column macros) therefore carries routing only, under a
placement blockage. The B0 and B1 registers and any hold delays sit at the mouth of the channel, in the center.

Pins are placed at a 0.144 um pitch, three tracks of M4 on the west and east edges and of M5 on the north and south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Window
   * - west
     - host request (98) and response (42)
     - 140
     - 20.2 um, in the 55 um between the map macro pairs
   * - east
     - relocation request (98) and response (42)
     - 140
     - 20.2 um, in the 55 um between the map macro pairs
   * - north
     - ``seg_in`` (131) and ``seg_out`` (131)
     - 262
     - 37.7 um, in the middle of the band
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 51
     - 7.3 um, between two slices
   * - all
     -
     - 593
     -

The relocation input and output flip-flops sit within a few microns of their pins. The center registers X1 and X2
split every path between a lane and a far bank into two hops. The farthest case is from the host pins to a corner
macro of the east column, about 208 um across the core and about 95 um up the column, so about 305 um. Each half's X1
and X2 registers are placed between the lanes and that half's bank, so that no hop exceeds about 155 um. The
relocation lane to the west column is the mirror case. The update crossbar registers its operations in the center, so
a map bank also reaches a bitmap or count bank in two hops. Placed with ideal clocks, these hops meet setup in run
R6, whose worst paths lie inside the count banks and the update crossbar. They have not been timed after clock tree
or routing.

Four-bank derivative
~~~~~~~~~~~~~~~~~~~~

``l2p_b4`` takes its outline from its own trial synthesis by the rule of ``l2p``: a square core at 57% utilization,
counting the macros' LEF footprints and each flip-flop at the size of its scan twin. The same floorplan script
serves both levels and finds the macros by master and by their place below ``u_l2p``.

- Cells take 9,669.3 um2 and the 22 macros 8,096.7 um2, so the core is (9,669.3 + 8,096.7) / 0.57 = 31,168 um2, a
  side of 176.55 um, rounded up to 654 rows of 0.27 um.
- The die adds the margin of 2.16 um on each side.

.. list-table::
   :header-rows: 1

   * - Outline of ``l2p_b4``
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 180.90
     - 180.90
     - 32,724.8
   * - core
     - 176.58
     - 176.58
     - 31,180.5

The ring keeps the order of ``l2p``, and every macro faces a channel or the open area as there.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
     - Macros
     - Size
   * - west column
     - map bank 0, one half below and one above the host pin window
     - 2
     - 14.93 um deep, window 92.39 um
   * - east column
     - map bank 3 around the relocation pin window
     - 2
     - as the west
   * - north band
     - map banks 1 and 2 as face-to-face pairs at its ends, the victim pair in the middle and a segment window on
       each side of it
     - 6
     - 42 um deep, windows 29.78 um
   * - south band
     - four update slices, each a bitmap data file over a count file, in face-to-face pairs at both ends, and
       beside each pair a stack of two tag macros that faces the open middle
     - 12
     - 67.2 um deep, middle 67.84 um
   * - center
     - lanes, crossbars, center registers and queues
     -
     - 146.72 x 67.38 um, open to the south band's middle and to the windows

With the eight-bank band depths and a closed south window the cells would have the center alone and fill it to
about 112% (design review item DR16). The four-bank ring therefore opens the free width of both bands to
placement:

- The count file is a 128x64 register file, as tall as the data file, so a slice is 2 x 33.6 = 67.2 um tall and
  the band holds one group of four slices. Its slice pairs of 22.72 um stand at the ends of the band, and its two tag
  stacks of 16.72 um face each other across the 67.84 um between them.
- That middle carries the clock, reset and scan pins at its foot and is open to placement up to the top of the
  tag stacks, which face into it, so the clock root can stand near its pin.
- Above the tag stacks the middle lies between two slices that face away from it, as the pockets of ``l2p`` do,
  and a hard blockage up to the top of the band keeps it empty. The first global route of ``l2p_b4``, without it,
  overflowed four gcell edges by one track at the pin edges of slices 1 and 2, where logic of the data files
  reached their pins across the slices on M6.
- We keep the slices stacked. Each slice pair then sends 840 wires up its channel, as the pairs of ``l2p`` (836)
  do, and the middle beside the tag stacks stays open. Side by side, eight register files and the tag stacks
  would fill all but about 22 um of the band's width.
- The segment windows and the column windows hold rows as in ``l2p``, and 23 narrow channels are blocked.

The floorplan report gives the placeable density, the cells with their scan twins over the rows that are left after
taps, channels and pockets. It counts every row, those in the bands and windows too, so it reads lower than the 67%
of the center alone above.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with scan twins (um2)
     - Placeable rows (um2)
     - Placeable density
   * - ``l2p``
     - 18,713.5
     - 34,077.2
     - 54.9%
   * - ``l2p_b4``
     - 9,669.3
     - 16,395.8
     - 59.0%

The pin windows hold the pins of ``l2p``: 140 pins in 20.2 um on each side edge, 132 and 130 pins of the segment
streams in the two north windows, and 51 in the south middle. The farthest lane-to-bank case is from the host pins
to a corner half of bank 3, about 168 um across the core and 67 um along the column, so about 235 um, which X1 and
X2 split into two hops. The Lampeter-L2P floorplan note gives the placed figures of ``l2p_b4``.

Routing capacity
----------------

The global router takes a share of each layer's tracks off its capacity as a reserve for detailed routing. The
platform takes a quarter on every layer. We keep that on the horizontal layers M2, M4 and M6. The vertical layers
are set by the south band, where each slice pair sends the pins of its two register files up to the center.

- A slice pair holds a data and a count register file on each side of its channel, 210 and 208 signal pins, so
  836 wires leave the pair at the top of the band.
- They leave within the pair's 22.72 um. M3 runs only in the 6 um channel, since the macros block M1 to M4, and
  M5 and M7 run over the macros too.
- Raw tracks in that width are 166 on M3 (0.036 um pitch), 473 on M5 (0.048 um) and 355 on M7 (0.064 um). The M5
  straps of the macro grid and the core grid take about 55 of M5, and the M7 straps, two of 0.544 um every 5.4 um,
  about 80 of M7, which leaves about 860.
- The 836 wires need 97% of those, so M5 and M7 keep all their tracks, and M3 can give up at most 23 of its 166,
  a seventh. We take a tenth on M3.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Placer
     - Router
   * - M2, M4
     - horizontal
     - 0.25
     - 0.22
   * - M6
     - horizontal
     - 0.25
     - 0.10
   * - M3
     - vertical
     - 0.10
     - 0.10
   * - M5, M7
     - vertical
     - 0
     - 0

The placer swells cells where its estimate of the global routes crowds them. The router keeps a little less on the
horizontal layers, since a quarter left gcell edges in the core one track over with free tracks beside them. Over
the south band's macros M6 is the only horizontal layer, and at ``l2p`` the read data of bitmap banks 0 to 3 cross
the slices there on their way to ``seg_out``. With no cell pins to reach under it, M6 keeps a tenth. At 0.22 the
global route left gcell edges one track over on M6 above a bitmap bank's data file at both levels, above bank 3 at
``l2p`` and above bank 1 by its pin edge at ``l2p_b4``.

``l2p_b4`` keeps these reserves. Each of its slice pairs holds four 128x64 register files of 210 signal pins, 840
wires in the same 22.72 um. Its pocket above the tag stacks is blocked (section Four-bank derivative above).

Port budgets
------------

Every output comes straight from a flip-flop and every input goes straight into one. The three ready inputs are the
exception, because a registered ready would halve every outbound stream. Each drives the load enable of its output
register and the pop of the queue behind it through one mux level. The request readies and ``seg_in_tready`` come
from flip-flops, so each of those inputs ends in a 2-entry skid buffer.

The time left inside is the cycle less the outside delay and the setup uncertainty. The 5% derate and the capturing
flip-flop's setup still come out of it. Budgets count from the mean clock arrival at the port registers, so the
clock latency does not come out of them.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Outside in / out (ps)
     - Inside in / out (ps)
     - Logic allowed inside
   * - relocation request and response
     - east
     - 590 / 590
     - 909 - 590 - 27 = 292 / 292
     - port flip-flops within a few microns of the pins, and ``rel_rsp_ready`` through one mux level
   * - host request and response
     - west
     - 365 / 410
     - 517 / 472
     - port flip-flops only, the margin covers the wire to the lane, and ``host_rsp_ready`` through one mux level
   * - segment streams
     - north
     - 455 / 455
     - 427 / 427
     - port flip-flops only, and ``seg_out_tready`` through one mux level
   * - ``rst_n``
     - south
     - none in the specification's limits
     -
     - straight into the first reset stage
   * - scan
     - south
     - ``shift`` mode only
     -
     - ``scan_in`` straight into the first flip-flop of its chain, ``scan_out`` from the last

The constraints give the reason for each budget beside it.

Hold
----

Every macro input has a 50 ps hold check at every corner, since the SRAM Liberty is typical-only. With zero skew,
register-to-macro paths at FF are about 30 ps short of it (estimate).

- We clock the macros about 30 ps ahead of the registers around them. That gives the macro inputs 30 ps of hold and
  takes 30 ps of setup from the paths into the macros, which have about 300 ps to spare (estimate).
- We still budget up to five delay cells for each macro input, placed at the register end and never in a channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Inputs each, without clocks
     - Inputs
   * - fakeram7_256x34
     - 16
     - 44 (34 data, 8 address, write and chip enable)
     - 704
   * - fakeram7_128x64
     - 8
     - 73 (64 data, 7 address, write and chip enable)
     - 584
   * - fakeregfile_128x64
     - 8
     - 144 (64 data, 64 mask, 7 read and 7 write address, read and write enable)
     - 1,152
   * - fakeregfile_64x64
     - 8
     - 142 (64 data, 64 mask, 6 read and 6 write address, read and write enable)
     - 1,136
   * - fakeram_256x64
     - 2
     - 74 (64 data, 8 address, write and chip enable)
     - 148
   * - all
     - 42
     -
     - 3,724

The budget is 5 x 3,724 = 18,620 delay cells at most. At 0.058 um2 for HB1xp67, the smallest delay cell, that is
about 1,090 um2, 2.2 points of utilization.

``l2p_b4`` has 8 map macros, 4 tag macros, 8 register files of 128x64 (4 data and 4 count) and the 2 victim macros,
1,944 inputs in all. Its budget is 9,720 delay cells, about 564 um2.

Macro clock lead
~~~~~~~~~~~~~~~~

The lead that the macros need differs by corner, and by more than the tree can give. We read it off the
clock-tree stage, before any repair (``cts_macro_lead.rpt`` and ``cts_macro_paths.rpt``, estimates). R12's tree had
the macros 17.4 ps ahead of the registers at SS and 11.9 ps at FF after its lead buffers, and R13's 20.3 ps and
13.1 ps with none. In R14 the register tree's mean at SS came 6.8 ps later and the macro tree's 13.2 ps later,
on the same macro tree settings, a shift we did not trace further. The macros lead by 14.0 ps at SS and 8.7 ps at
FF, again with no lead buffer.

.. list-table::
   :header-rows: 1

   * - Macro paths before repair
     - R12 worst slack
     - R13 worst slack
     - R14 worst slack
     - R14 lead that would meet it unrepaired
   * - setup into the macros at SS
     - -31.1 ps
     - +7.0 ps
     - +7.0 ps, a count register file's write data
     - at most 21.0 ps at SS
   * - hold into the macros at FF
     - -22.3 ps
     - -15.8 ps
     - -17.9 ps, a map macro's write data
     - 26.6 ps or more at FF

The macro tree's delay scales from FF to SS by about 1.5 against the register tree, so 26.6 ps at FF is about
40 ps at SS, 19 ps more than setup into the macros allows. No lead meets both corners without repair, and the
plan's 30 ps stays the compromise. The clock-tree stage adds buffers ahead of the macro root only while the lead
at SS is above 28 ps, because the lead on the extracted layout comes out about 10 ps above the stage's estimate.
R14 stays below that bound, and its lead grew from 14.0 ps at the stage to 29.6 ps on the extracted layout
(``make netlist_checks``). Its hold cells at the macro inputs grew from R13's 309 to 635. The hold cells at
the macro inputs are the price of that choice.

One buffer ahead of the macro root is a step of about 27 ps, while the lead after the tree moves by up to 25 ps
between placements, so a bound on one side alone can leave too little lead or too much. The stage therefore tries
eight cells ahead of the macro root, from the delay cells HB2xp67 and HB1xp67 to SLVT buffers, and keeps the one
whose lead at SS comes nearest 20 ps. The lead grew by 9 to 16 ps from the stage to the extracted layout in R14,
D1, R18, D2, R19 and D3, so 20 ps at the stage gives about the plan's 30 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell ahead of the macro root
     - Lead at SS, stage
     - Lead at SS, extracted
   * - a first R18, outline grown with the netlist
     - BUFx2
     - 3.5 ps
     - 14.1 ps
   * - the same, nearest 20 ps among SLVT buffers
     - BUFx12f SLVT
     - 16.6 ps
     - 30.2 ps
   * - a first D2, frozen outline
     - BUFx2
     - 27.6 ps
     - 42.8 ps
   * - R18
     - BUFx2
     - 24.7 ps
     - 35.6 ps
   * - D2
     - HB1xp67
     - 14.2 ps
     - 27.4 ps
   * - R19
     - BUFx2
     - 21.5 ps
     - 31.7 ps
   * - D3
     - HB1xp67
     - 18.1 ps
     - 28.0 ps

``l2p_b4`` keeps the settings of R14. Its register tree has half the sinks, and the first layout of ``l2p_b4`` had
the registers' mean insertion at SS at 217.5 ps at the clock-tree stage, against 254.8 ps in R14. The macros led by
25.9 ps at SS and 10.4 ps at FF there, with no lead buffer, and by 34.8 ps on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Macro paths before repair, ``l2p_b4``
     - Worst slack
     - Lead that would meet it unrepaired
   * - setup into the macros at SS
     - +47.4 ps, a bitmap data file's write data
     - at most 73.3 ps at SS
   * - hold into the macros at FF
     - -12.0 ps, a map macro's write data
     - 22.4 ps or more at FF

By the factor of 1.5 above, 22.4 ps at FF is about 34 ps at SS, within what setup allows, so at four banks one lead
could meet both corners without repair (estimate). We kept the plan's 30 ps and the stage's bound at both levels.
The derivative's macro inputs took 258 hold cells at 108 endpoints.

Hold cells
~~~~~~~~~~

``make hold_cells`` classifies each hold cell by the stage that added it and by the endpoint it serves, tracing
forward through buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - R11
     - R12
     - R13
     - R14
     - ``l2p_b4``, first layout
   * - scan input of a flip-flop
     - 12,053
     - 2,615
     - 445
     - 618
     - 303
   * - data input of a flip-flop
     - 1,783
     - 3,656
     - 881
     - 1,410
     - 941
   * - SRAM or register-file input
     - 516
     - 1,795
     - 309
     - 635
     - 258
   * - gate input, other
     - 290
     - 617
     - 160
     - 229
     - 130
   * - all
     - 14,642
     - 8,683
     - 1,795
     - 2,892
     - 1,632

- In R11 most hold cells served scan hops between two branches of the clock tree, often behind different clock
  gates, where the clock-to-output delay alone could not cover the skew at FF. The chains were stitched by
  location before the tree existed. The clock-tree stage now stitches each chain again by clock leaf, leaves in
  bins of 4 ps of FF arrival from late to early and nearest first within a bin. Hops between leaves fell from
  19,033 to 3,666 and the chains grew from 43.7 to 67.5 mm of wire (R12).
- In R12 the data inputs of flip-flops were the largest class. Their cells paid for the 5% derates on the part of
  the tree that launch and capture do not share. Registers behind different clock gates shared only the top of a
  tree of 9 to 11 levels, and the gates sat about 130 ps above their registers. R13 shortens both. SLVT clock
  buffers, and the gates with up to 24 registers driving them directly as the tree's leaves, took the tree to
  7 or 8 levels and the registers' mean insertion at SS from 336.7 to 262.8 ps on the extracted layout.
- The repair also padded ends that already met its 5 ps margin. In R12 1,134 of the 1,891 flip-flop endpoints
  that the clock-tree stage padded had 5 ps or more before it, and global route added 2,623 cells where it found
  29 ends that missed hold. The flip-flop paths with cells ended at a median of 24.0 ps of hold slack at FF. Both
  repairs now give cells only to ends that miss the margin. In R13 the 345 flip-flop endpoints with cells end at a
  median of 14.6 ps (10.5 to 18.8 ps from the 10th to the 90th percentile). The rest is the step of one delay
  cell, about 10 ps at FF, and the slower edge that a cell gives its flip-flop's hold check.
- R14 gives some of these cells back for clock power. With LVT leaves and a skew bound of 30 ps the data-input
  class rose from 881 to 1,410 and the padded flip-flop endpoints from 345 to 587, at a median of 15.9 ps (12.9 to
  19.9 ps, ``make hold_padding``). We did not separate the share of the leaves from that of the bound. The macro
  inputs rose with the smaller lead at the clock-tree stage. The repair on the routed database gives cells only to
  ends that miss its margin too, since in R14's first build it padded 1,594 ends where 2 missed.
- Flow timing now has the modes of sign-off, func at SS and FF and shift at FF. The SI pins of the scan
  flip-flops carry a hold check in func too, since the cell's check has no condition on SE, so leaving scan_en
  free had added no hold work of its own.
- The first layout of ``l2p_b4``, on R14's settings, padded 374 flip-flop data inputs at a median of 12.4 ps
  (9.1 to 19.4 ps) and 297 scan inputs at 15.4 ps (``make hold_padding``).


Power grid and IR
-----------------

- M1 and M2 rails follow the rows, M5 and M6 straps run over the core, and an M8 and M9 mesh sits on top. M5 straps
  run over each macro's M4 supply pins.
- Signals stay on M1 to M7, and M8 and M9 carry power only.
- Bumps sit at a 40 um pitch for each rail. Each is modeled by source points spread over its 16 um pad on the M9
  straps, because a single point overstates the drop near it.
- Static drop is judged at the workload's power. Each macro counts its own Liberty power at the workload plus the
  specification's 2 mW, and the cells count their power from the workload activity. It must stay within the
  specification's 2% on each rail.

The south band holds 24 macros in 191 x 63 um, with about eight bump sites of each rail above it. We first sized
its grid from 2 mW a macro, 48 mW in all. Counted as sign-off counts them, the band's macros draw about 170 mW
(estimate, typical-only models), and the routed R9 layout dropped 2.75% on VDD. M7 straps at 5.4 um, M8 straps
at 5 um and M9 straps 2.2 um wide serve it now.

The early analysis at placement (``make ir``) counts the macros as sign-off does. It scales the timer's cell power
by 0.13, about the ratio of the cells' power in the workload on R9's layout to the timer's estimate on R9's
placement. On R11 it reads above sign-off by a different amount on each rail (estimates, typical-only models):

.. list-table::
   :header-rows: 1

   * - Rail
     - Early, R11 placement
     - Sign-off, R11 routed
     - Offset (points)
   * - VDD
     - 2.14%
     - 1.58%
     - +0.56
   * - VSS
     - 1.62%
     - 1.52%
     - +0.10

The stage stays a warning. It prints a line when the south band passes its budget of 1.5%, and that line fails no
build, because:

- the cell scale is fitted to one workload on one layout, and the offset differs by rail, so no one margin turns
  the early figure into the sign-off figure,
- the stage runs on the placed design, before the clock tree, the hold cells and routing, without the workload's own
  instance powers,
- on R11 the south band reads over 1.5%, while sign-off passes the 2% limit on the same design, so a failing stage
  would stop a design that signs off, and
- the limit is judged by sign-off on the routed layout with the workload's powers.

Vt
--

LVT is the main flavor. SLVT is used only where timing repair needs it and stays under the specification's 25% of
cells. The SLVT share of each routed netlist is recorded in the run table.

Verification plan
-----------------

The specification and a Python reference model come before the RTL. Two Murphi models check ordering before the map
bank RTL is written:

- a message model, with both lanes, fills and write-backs on one entry and its units, and operations on one unit or
  superblock from two map banks, including the property that bucket membership equals the nonzero counts, and
- a model of one map bank half, cycle by cycle, with its write buffer, forwarding and credits, checking that no write
  is lost and that a stream of commits to one entry never stalls.

``make model`` runs them outside CI. A phase of a bench run repeats each counterexample, and the design review
names the run and phase for each one. A model that runs past five minutes is cut down, and the protocol models' notes say what it
leaves out.

The self-checking testbench is written from the specification by an author other than the RTL's and compares every
response and ``seg_out`` packet with the reference model. The macro simulation models are our own, written from the
LEF pins, because the kit's register-file models do not match their LEF. The testbench runs on the RTL and on the
netlists, with these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - sustained rate, printing ``FIGURE sustained_commits_per_kcycle`` (only this run), and the activity for power
   * - ``+test=latency``
     - uncontended latency of every bank from both lanes, printing ``FIGURE uncontended_latency_cycles`` (only this
       run), taken from netlist simulation
   * - ``+test=same_entry``
     - 200 back-to-back commits to one entry from each lane and from both with request ready high throughout, and both
       lanes on one entry in one cycle
   * - ``+test=half_stream``
     - distinct entries back to back on one half, nothing lost, responses in order
   * - ``+test=compare``
     - relocation compare failures, a host write followed by a stale relocation, parity errors through fills with bad
       parity
   * - ``+test=backpressure``
     - random ``rsp_ready`` and ``seg_out_tready`` patterns and miss-log backpressure, no beat lost or repeated
   * - ``+test=fills``
     - map fills and their completions, entry write-backs, line reserve, fill, refusal and flush, a reservation
       cancelled by a miss in every bitmap bank, dirty eviction, count loads
   * - ``+test=counts``
     - count and bucket boundaries, merged deltas across bucket boundaries and zero, free events, superblock 1023,
       first writes after reset, trims
   * - ``+test=config``
     - configuration registers, the bucket shift rule, a bucket read during a relocation burst with its latency
       printed, rejected requests, then after a reset a BUCKET_SHIFT write at every offset from six edges before a
       COUNT_LOAD to eight after it, with shifts 0 and 3, a load of zero on a superblock at zero, and a load that takes
       a superblock out of its bucket, each outcome that of one of the two orders, and a second load that would show a
       superblock in two buckets
   * - ``+test=reset``
     - the power-up reset at its minimum of four edges from an unknown state, with random inputs on the other ports,
       resets of four edges in mid-traffic, an access in the first cycle after the sweep, and a reset that drops a
       cached line at every index
   * - ``+test=random +seed=1``
     - random mixed traffic against the reference model
   * - ``+test=random +seed=2``
     - the same with another seed

Mutants run from the first landing whose testbench passes, and a surviving mutant gets a better test. Coverage is
collected from RTL freeze on. Beside the testbench we run:

- a scan shift simulation through every chain,
- a four-state simulation from reset in which no control output is unknown after reset,
- an equivalence check of the last routed netlist against the RTL, and
- a check in CI that holds the placed design and the flow settings to the floorplan and scan targets (utilization,
  keep-outs, pin sides, macro orientation, chains, routing layers).

We run no flat timing script across a hierarchy, because the design is one flat level and such a check has nothing
to judge.
