Design review
=============

Before any design work, the plan was worked through concrete cases with nothing but the requirements and the plan in
hand. The cases covered area and pin counts against the floorplan, timing budgets across the ports and corners, the
clock and power plans, and the design's own hazards. Each row below is a case that failed as first planned, with the
fix now in the plan and the run that covers it. The second table keeps the later review of the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A ready input sampled into a flip-flop reaches its output register a cycle late, so each beat shows twice or
       valid falls every other cycle. That caps a lane at half a response per cycle (1.0 commits per cycle against
       1.8) and ``seg_out`` at 0.5 beats against the miss log's 0.6, and AXI4-Stream does not allow TVALID to fall
       before its handshake.
     - high
     - ``host_rsp_ready``, ``rel_rsp_ready`` and ``seg_out_tready`` drive the output register's load enable and the
       queue pop through one mux level. Request ready comes from a flip-flop, with a 2-entry skid buffer behind it.
     - ``+test=backpressure``, ``+test=workload``, and ``func`` setup on the ready paths in every timing run
   * - DR2
     - Five back-to-back requests to one single-port half overflow the 2-entry write buffer, because X1 sees it full
       too late, and a write is lost about once in 200 cycles of random traffic. A stream of commits to one entry
       reads every cycle, so its writes never drain and the lane stalls within four cycles.
     - high
     - X1 counts each half's requests from grant, a request that matches B0, the macro stage, B1 or the write buffer
       takes the forwarded value without a read, and buffered writes to one entry merge. The credit count and buffer
       depth were set again by SR5.
     - map half model, ``+test=same_entry``, ``+test=half_stream``
   * - DR3
     - With both open superblocks in one count bank, that bank receives 1.8 increments and 0.225 decrements per cycle,
       and a grant of two ahead of merging caps the block at 1.78 commits per cycle. After about 2,300 cycles the map
       would hold only the lanes' own units, so the workload would stop exercising the case.
     - high
     - Each count bank is granted up to four operations a cycle and merges them into an 8-entry coalescing queue. The
       workload fills every entry with a random address first and puts both open superblocks in one count bank.
     - ``+test=workload``, ``+test=counts``
   * - DR4
     - A single bitmap queue per map bank blocks at its head, giving 1.76 commits per cycle at 8 banks and about 1.2
       at 4.
     - medium
     - One queue for each destination bank at each map bank, for bitmap and count operations alike, with order kept
       per unit and per superblock.
     - ``+test=workload``, at 4 banks too if ``NUM_BANKS`` is set to 4
   * - DR5
     - The unmapped value 0xFFFFFFFF lies in superblock 1023. Every first write after the sweep would decrement that
       count from zero into bucket 31, and every trim would increment it. A reference model written from the same
       sentence would agree with the RTL.
     - medium
     - An unmapped old or new address posts neither its bitmap nor its count operation, and unit 0xFFFFFFFF is
       reserved.
     - ``+test=counts``, reading the count and buckets of superblock 1023 after first writes and trims
   * - DR6
     - After the sweep every bucket is empty although count 0 maps to bucket 0. A count load of 50,000 then stays in
       bucket 0, posts no move and leaves its superblock in no bucket, and a superblock that decays to zero stays in
       bucket 0 and is offered as a victim while it is being rewritten.
     - high
     - A superblock is in a bucket only while its count is not zero. Leaving zero adds it, reaching zero removes it
       and posts the free event, and a count load moves it by the same rule.
     - ``+test=counts``, ``+test=fills`` for count loads, and the message model's property that bucket membership
       equals the nonzero counts
   * - DR7
     - A count or bucket read waits for the update queues to empty, which never happens while the relocation lane
       commits every cycle, so a host read waits out a whole garbage-collection burst.
     - medium
     - A drain packet stops X1 from granting both lanes and the fill port until the queues drain and the packet
       answers.
     - ``+test=config``, a bucket read during a relocation burst with its latency printed
   * - DR8
     - With two reset stages, ready is still high at the edge where the internal reset takes hold, so a request is
       taken in reset and never answered. The bucket shift register sits behind a clock gate that is closed in reset,
       so it never takes its reset value and stays unknown in a four-state run.
     - medium
     - The ready outputs are cleared from the first reset stage, and requests taken at the two edges before the
       internal reset are discarded without a response, as the interface specification states. The clock gates are
       open while the internal reset is asserted.
     - ``+test=reset``, and the four-state reset simulation from a random start
   * - DR9
     - Each of the 3,724 macro inputs has a 50 ps hold check at every corner and is about 30 ps short at FF with zero
       skew. That means 11,000 to 18,600 hold buffers, 13 to 23% more cells and up to 2.2 points of utilization, with
       no budget, and the 6 um channels, which get no taps, have no room for them.
     - medium
     - The macros are clocked about 30 ps ahead of their registers, five delay cells are budgeted for each macro input
       at the register end, and the narrow channels carry routing only, under a placement blockage.
     - hold at FF in the first routed run, with the hold cell count in the run table
   * - DR10
     - The south band's 24 macros put 48 mW into 191 x 63 um. Scaled from a measured case, bumps at a 40 um pitch
       modeled as single source points give about 4.3% drop, and about 2.1% with their pad footprints, against 2%.
     - medium
     - Bumps are modeled by their pad footprints, the south band's M8 and M9 straps are sized from a 1.5% budget, and
       the floorplan is rebalanced if the early analysis shows more.
     - early static IR at placement with estimated power, then the sign-off IR check
   * - DR11
     - The outline was sized from the Liberty macro area (about 14,010 um2) instead of the LEF footprint, which made
       the side 221 um instead of 223. The unit table summed to 85,000 cells. The relocation port was said to leave
       320 ps inside the block, where uncertainty leaves 292.
     - low
     - The figures are corrected in the plan.
     - floorplan stage, where the script computes the outline from the synthesized area

The second review worked the revised plan through firmware's use of the block: superblock reuse, completions of
fills and loads, the order of outbound packets, line fills, the map half credits and the bucket shift. Severity is
high where data is lost and medium for stalls or stale state.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - Two commits on one superblock race from different map banks, its count passes through zero and posts a free
       event, and after a drain the count is not zero again. Firmware that reuses the superblock after the event and
       any drain packet erases valid units.
     - high
     - Firmware reuses a superblock only after its free event and then a count read of that superblock, sent after
       the event, that returns zero. The count read is a drain packet, so it sees every commit accepted before it.
       This changes the specification only.
     - ``make model`` (``reuse_on_free_event``). ``+test=counts``, phase ``reuse_race``, holds map bank 1's queue so
       that a trim in bank 0 posts the free event while the +1 of a write in bank 1 still waits. The count read
       sent after the event returns 1, and the superblock is reused only after a second event and a zero read.
   * - SR2
     - A map fill or count load gives no sign of when it has taken effect. A commit that reaches the slot ahead of its
       fill is then overwritten by the fill, and a count change applied ahead of a load is lost in the same way.
     - high
     - A map fill posts MAP_FILL_DONE with the slot and a count load posts COUNT_LOAD_DONE with the superblock on
       ``seg_out`` once each has taken effect. Firmware releases the slot or superblock only after it.
     - ``make model`` (``fill_without_done``), repeated by ``+test=fills``, which sends a map fill, waits for its
       MAP_FILL_DONE and then writes and relocates the slot, whose previous address must be the filled one
   * - SR3
     - Miss records and line write-backs leave a bitmap bank by separate paths, so a record for a line can reach
       firmware ahead of the write-back of that line's evicted copy. The write-back then overwrites the change the
       record carried in the DRAM copy.
     - high
     - Each bitmap bank keeps its miss records, line write-backs and other outbound packets in one FIFO in the order
       they arose, through to ``seg_out``. A miss-log beat packs up to three records from the head of one bank's FIFO
       and goes out partly filled rather than wait behind a later write-back.
     - ``make model`` (``split_outbound_fifo``). ``+test=fills``, phase ``record_behind_writeback``, evicts a dirty
       line with a fill and then misses a clear on it. The write-back leaves ``seg_out`` before the record, and the
       DRAM copy applied in order holds the clear. The same run checks a record ahead of a later write-back.
   * - SR4
     - Firmware reads a bitmap line from DRAM while miss records for that line are still on their way, and the fill
       installs the line without them. Later operations hit the stale line, and its write-back overwrites the
       records' changes.
     - high
     - A line fill needs a reservation. LINE_RESERVE is answered by RESERVE_ACK through the bank's FIFO behind every
       earlier record. A bank holds one reservation and a new one replaces it, and an operation that misses on the
       reserved line cancels it. LINE_FILL is installed only while its reservation is held and the line is not
       cached, and is otherwise refused with LINE_FILL_REFUSED for firmware to retry. An installed fill answers
       LINE_FILL_DONE after the write-back of a dirty victim line.
     - ``make model`` (``fill_without_reservation``), repeated by ``+test=fills``, where a miss on the reserved line
       between RESERVE_ACK and LINE_FILL gets the fill refused and the retry installs it. The same run covers
       refusal without a reservation, a replaced reservation, a cached line and dirty eviction.
   * - SR5
     - Four credits per half do not cover the loop from grant to the returned credit once the return register is
       counted, so a stream of commits to one entry, which needs no macro reads, still stalls for credits.
     - medium
     - X1 allows six requests per half from grant until the credit comes back, one return register included, and the
       write buffer has four entries.
     - ``make model`` (``map_half``, ``half_credit_4``, ``half_credit_5``, ``half_buffer_3``). ``+test=same_entry``
       repeats the credit counterexamples with 200 commits on one entry from one lane at one per cycle and request
       ready checked high, and phase ``fill_port_stream`` adds the fill port to the stream as the model's trace does.
       ``+test=half_stream`` repeats the buffer counterexample with 32 distinct entries back to back on one half.
   * - SR6
     - A write of the bucket shift while superblocks are in buckets leaves them filed under the old shift. The next
       change of such a count looks for it in the bucket given by the new shift, so the superblock stays in a stale
       bucket and can be offered as a victim.
     - medium
     - A write of the shift is accepted only while no superblock is in any bucket, by the victim unit's population
       count, and is otherwise rejected with the shift unchanged. Firmware sets the shift after reset, before
       traffic. A rebuild of all buckets from the 1,024 counts was not taken, since it needs a full count scan and a
       victim clear for a setting that firmware fixes at start.
     - ``+test=config``, the bucket shift rule

The third table keeps the review of the changes made after the protocol models and the first full bench runs. The
rules came from the models' counterexamples and from choices made while the models were written, and the boundary
changes between the front and the update path from bench runs that failed. Severity follows the second table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR1
     - A request that skips its read on a match in the macro stage, B1 or the write buffer loses data. Entry A is
       granted at edge 1, the half is idle at edge 2 and A is granted again at edge 3, so the second request skips.
       The port is then free at edge 5 and the first write goes straight to the macro, so at the second request's B1
       the value is in neither B1 nor the write buffer, and its previous address is stale.
     - high
     - A request skips its read only behind a request on the same entry in B0. Every other request reads and takes
       B1's result, else the buffered write, else the macro data.
     - ``make model`` (``map_half``, ``half_skip_on_any_match``), repeated by ``+test=half_stream``, where both lanes
       send back-to-back requests on four entries of one half, so that an entry recurs two grants later
   * - TR2
     - A full write buffer that takes B1's write only in the cycle after its oldest entry drains overflows at four
       entries as well, once reads hold the port for back-to-back distinct entries.
     - high
     - A write goes straight to the macro only when the port is free and the buffer empty, a full buffer takes the
       write in the cycle its oldest entry drains, and a cycle without a read drains the oldest entry.
     - ``make model`` (``map_half``, with its full-buffer cover), ``+test=half_stream``
   * - TR3
     - Firmware hands out a unit of superblock S to a host write. The write waits at X1 behind a count read of S,
       which answers zero, and firmware erases S. The write then commits a unit of the erased superblock.
     - high
     - The specification adds that a superblock is reused only once closed: none of its units is handed out any
       more and every request with a new address in it has answered before the count read is sent.
     - ``make model`` (the three clean message runs, which check that S is never erased with a unit mapped).
       ``+test=counts`` keeps the rule when it reuses superblock 63.
   * - TR4
     - A count read answers once the update queues are empty, but FREE_SUPERBLOCK events and bitmap packets may still
       wait for ``seg_out``. A count read of S answers zero, firmware reuses S, and the late FREE_SUPERBLOCK of S then
       reads as a second free, so S is erased while it holds new units.
     - high
     - The specification states what a drain packet waits for and that it does not wait for ``seg_out``. Only a
       count read sent after the event counts, and an event that arrives while a count read is outstanding is kept
       and followed by another count read.
     - ``make model`` (clean message runs). ``+test=counts`` and the random runs hold every FREE_SUPERBLOCK to the
       count changes between drains.
   * - TR5
     - Firmware sends ENTRY_WRITEBACK_REQUEST for a slot while a write to it still waits in a lane. X1 grants the
       write-back first, so the ENTRY_WRITEBACK misses the write, and the write's new address is lost once firmware
       keeps the page from the ENTRY_WRITEBACK and hands the slot to another page.
     - high
     - The specification adds that the write-back request is sent only after every request to the slot has
       answered, and no request follows it until the slot is filled again.
     - ``make model`` (clean message runs, ownership of a map entry). ``+test=fills`` checks ENTRY_WRITEBACK against
       grant order among writes to the same entry.
   * - TR6
     - A page is written back from map bank 1 while the +1 and the set of its last commit still wait in bank 1's
       queues, filled into a slot of map bank 0 and written there. Bank 0's -1 reaches the count bank first and the
       count goes below zero, and in the same way a clear can overtake its set and leave the unit valid.
     - high
     - The specification adds that a page moves to another map bank only after a count read, sent after its
       ENTRY_WRITEBACK arrived, has answered. It may return to its own bank at once.
     - ``make model`` (``move_without_drain``). ``+test=fills``, phase ``page_move``, writes a page back from map
       bank 1 while its bitmap set still waits, and fills it into bank 0 after the count read. The run does not show
       that the +1 itself still waited in bank 1.
   * - TR7
     - With the entry event credit returned when an event leaves ``seg_out``, four credits hold the map fill port to
       four fills for each trip through the map pipeline and ``seg_out``. The workload run's 4,096 map fills did not
       finish within 6,000 cycles.
     - medium
     - The update path buffers 8 entry events and returns a credit as its event lands, from the front's event
       register through a few gates, while fewer than four buffered events have had an early return. X1 spends the
       credit in the cycle it returns.
     - ``+test=workload``, ``+test=fills`` (a burst of 16 map fills and 16 write-back requests answered in grant
       order), placed setup of the credit path in every timing run
   * - TR8
     - A commit whose two bitmap or two count operations go to one bank took two cycles at the head of its map bank,
       since each slot held one operation. With both lanes taking turns on one entry, every commit is such a pair, and
       the same-entry run saw request ready fall and 100 responses of each lane take about 510 cycles instead of 200.
     - medium
     - Count slots hold two operations, each map bank shares one spare bitmap place behind its eight bitmap slots,
       and X1 spends a returned commit credit in the cycle it returns, which takes that loop from 7 to 6 cycles.
     - ``+test=same_entry`` (both lanes taking turns, superblocks 30 and 38 in one count bank), ``+test=workload``
   * - TR9
     - Sign-off counts each macro's workload power from its Liberty and adds the specification's 2 mW on top, so the
       south band's 24 macros draw about 170 mW, not 48. On the routed R9 layout the drop was 2.75% on VDD and 2.36%
       on VSS at the count register files, against 2%, while the early analysis had read 1.48%.
     - high
     - M7 straps at 5.4 um instead of 10.8, M8 straps at 5 um instead of 10 and M9 straps 2.2 um wide. The early
       analysis counts each macro at the timer's power plus 2 mW and scales the cells to the workload's share.
     - sign-off ``ir`` on the routed layout (R11), ``make ir`` at placement
   * - TR10
     - Stacked macros that abut leave the lowest pin of the upper macro 48 nm from the lower macro's M4 obstruction,
       which the rules treat as wide metal and keep 72 nm away. R8 ended with 8 router markers at those seams.
     - medium
     - Stacked macros on the map columns and the tag stacks stand 96 nm apart.
     - ``make check_routed`` (``router_drc``), sign-off ``routing`` and ``drc`` (R11)

Checked and found sound: the request and response field widths, the bitmap, count and victim address splits and their
coverage of all 1,024 superblocks at 8 and at 4 banks, forwarding at distances one to three, both lanes on one entry
in one cycle, a host write followed by a stale relocation, the 7-cycle latency of every bank and the 8-entry response
credit loop, the band widths and depths against the macro LEFs, the pin windows on all four edges, the far-bank path
as two hops, the macro read path timing, the scan ports and the synchronous reset behind the scan mux, the 256-cycle
sweep, and freedom from deadlock among ``seg_out`` backpressure, a response ready held low on one lane and full
queues.

The third review worked the four-bank derivative ``l2p_b4`` through the shared RTL, the line geometry, the bench and
the floorplan. Its fixes are in the plan's section on the derivative and in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - At ``NUM_BANKS`` 4 the RTL built 4 map banks but still 8 bitmap and 8 count banks with 64x64 files (34 macros,
       about 11,400 um2), chose count banks by superblock[2:0], and ``l2p_update`` fed an 8-bit commit bus into the
       16-bit port of ``l2p_upd_xbar``. The simulator only warned on the width mismatch.
     - high
     - Every unit that fixed eight banks takes its widths from ``NUM_BANKS``. ``l2p_rf_count`` holds the 128x64 file
       at four banks. A width mismatch at elaboration is an error at both bank counts.
     - ``scripts/lint.sh`` on both elaborations, and ``make check LEVEL=l2p_b4``, which finds exactly 22 macros of
       the planned types
   * - DR13
     - The RTL files are shared, so the edits for four banks rebuild ``l2p`` from changed RTL. Its netlist, register
       names, views, record and mutant draw could move, and the released GDS would no longer match the RTL.
     - high
     - The eight-bank elaboration comes out unchanged, and ``l2p`` is signed off again.
     - synthesis of ``l2p`` compared byte for byte with R14's, ``make equivalence`` of R14's routed netlist against
       the edited RTL, and the whole ``l2p`` sign-off with its record compared and its mutants drawn again
   * - DR14
     - A bitmap split of bank [1:0], bit [7:2] and line [14:8] names lines with bits 7:2 zero at a stride of 4, so
       fill, flush, write-back and miss-log packets and the DRAM bitmap would change meaning between the blocks.
     - high
     - A line keeps its geometry. Bit [8:3], bank [1:0], index {[2], [14:9]} and tag [31:15] at four banks. Only the
       bank of a unit and of a superblock depend on ``NUM_BANKS``.
     - ``+test=fills`` at four banks, with units of one bitmap bank that differ in bit 2 through fills, flushes and
       miss-log packing, and ``tb/reference/cross_check.py`` on the traces of all twelve runs at both sizes
   * - DR15
     - The bench instantiated ``l2p`` and may not override parameters, so a four-bank configuration reusing it would
       test the eight-bank default. Tests fixed at eight banks expect DONE where banks 4 to 7 answer rejected, and
       slots over eight banks cap the rate near 1.0.
     - high
     - An ``l2p_b4`` top and a bench top that instantiates it. Bench and model take the bank count from one place,
       draw slots over the banks that exist, and check that requests and fills to banks 4 to 7 are rejected.
     - the twelve bench runs at both sizes on the RTL and both netlists, the workload's rate at four banks, and the
       rejection of requests and fills to banks 4 to 7 in ``+test=config``, ``+test=fills`` and ``+test=latency``
   * - DR16
     - On a 178 um core the eight-bank band depths (42 um north, 67 um south) leave a center of about 66 x 135 um,
       which the cells would fill to about 112%, against 67 to 73% in ``l2p``.
     - medium
     - The four-bank ring is derived from its own area. The free width of both bands opens to placement, the south
       slices may lie side by side, and the placeable density stays near that of ``l2p``.
     - the floorplan stage's placeable density, and density and overflow at the derivative's first placement and
       global route

Checked and found sound for the derivative: the identity register's bank count, the rejection of requests and fills
to banks at or above ``NUM_BANKS``, 22 macros and 8,097 um2 from the LEF sizes, the cell estimate of about 57,600 by
scaling R11's units, the 128x64 file's read access against the 64x64 file's, the 256-cycle sweep over 128 count
words, the unchanged 7-cycle pipeline, 0.6 bitmap operations per bank per cycle at 1.2 commits per cycle and at most
1.875 commits per cycle on the map side, the victim bit order, the macro power list, and the clock, port budgets,
uncertainty, layers, latency and rate goal of the locked limits.

The fourth review worked release 1.3 through: spare cells in a new base of ``l2p`` and the first change in metal
alone. Its fixes are in the plan's section on spare cells and in the change's patch in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR17
     - With the change edited into the RTL, bench and model, the checkout no longer describes the base: its own RTL
       and bench checks fail on the new identity, and a clone without the base's commit cannot rebuild it.
     - high
     - The base's RTL, bench, model and scripts stay as they are. The change is a patch in ``eco/`` that make applies
       to a copy under ``build/``, with a sign-off configuration of its own. ``l2p_b4`` stays at D1.
     - R16's whole sign-off from the checkout with the patch in it (record "R16, l2p with spare cells"), the patched
       copy's bench, coverage and mutants under ``eco/l2p_eco.toml``, and D1 rebuilt byte for byte
   * - DR18
     - Making 0x03 known changes the decode that gates every lane grant, both pops and the fill ready. The fan-in
       cones of every register so changed would take about all of the die's spare gates.
     - high
     - The patch is cut at the first nets where the patched synthesis differs from the base, found by matching
       their functions, and sized on R15 before R16 was laid out.
     - the patch of R17: 41 synthesized gates, 123 spare gates against the center's 104 of each two-input kind
       (record "R17, MAP_ERRORS in metal alone")
   * - DR19
     - X1 gates every configuration write by the shift's refusal alone, and BUCKET_SHIFT loads on every accepted
       write, so a clear of MAP_ERRORS with full buckets is refused and one with empty buckets overwrites the shift.
     - high
     - A write of 0x03 is accepted whatever the population and changes nothing else. BUCKET_SHIFT, and its clock
       gate's enable, change only on an accepted write of 0x01.
     - the patched bench's ``+test=config`` (a clear with a superblock in a bucket, BUCKET_SHIFT read back after
       writes of 1 and 0) and its planted faults ``shift_allowed_alone`` and ``shift_on_every_write``
   * - DR20
     - A set taken at the lane's output or the port lands after the drain packet samples, so with the relocation
       response held a parity error granted one cycle before a read is missed. A set from the bank's status also
       fires on a map fill and on an entry write-back request.
     - high
     - The bit is set from X2's lane responses, a map request not rejected with status parity error, no later than
       the edge at which the response leaves X2.
     - the patched bench's ``+test=compare`` (the race with ``rel_rsp_ready`` held low, bad-parity fills and
       write-back requests) and its planted faults ``set_at_lane_output`` and ``set_from_bank_status``; a set one
       cycle late is not caught by the bench and rests on the equivalence of R17 with the patched RTL
   * - DR21
     - A detailed route on the routed database also moves neighbouring nets and clock trunks, and a change may add
       no cell, so a trunk moved by a few picoseconds at FF breaks hold far from the change.
     - high
     - Only the changed nets are routed, among every other net held as special wiring, and the rest of the DEF is
       kept byte for byte.
     - sign-off's ``frozen`` check on R17 (9 of 9, 223 nets rerouted, the changed nets), the unchanged-wiring
       comparison of ``make eco_route``, and hold at FF on R17's changed paths (+23.3 ps)
