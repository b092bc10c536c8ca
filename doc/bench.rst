Lampeter-L2P testbench notes
============================

The testbench drives the block at its ports alone and checks every response and ``seg_out`` packet against its own
reading of the interface specification. The implementation plan lists its twelve runs in section Verification plan.
The same twelve runs check both blocks. These notes say what some phases cover, what they leave out, and why.

Bank count
----------

Each block has its own bench top, which sets the bank count as a constant and instantiates the block as ``dut``
without overriding a parameter. Both include one bench body, ``tb/l2p_tb_bench.svh``, which sizes its tables from
that constant.

.. list-table::
   :header-rows: 1

   * - Bench top
     - Block
     - ``NUM_BANKS``
   * - ``l2p_tb``
     - ``l2p``
     - 8
   * - ``l2p_b4_tb``
     - ``l2p_b4``
     - 4

- Every sync point ends with a drain packet that reads IDENTITY, and the bench expects 0x4C325010 plus its own bank
  count. A scratch bench top with the bank count 4 around ``l2p`` failed on that read at the first sync point of
  each run that we tried (workload, config and fills).
- With ``+trace`` the bench prints ``T 0 BANKS N`` ahead of the transfers. The cross check of the reference model
  (``tb/reference/cross_check.py``) takes the bank count from that line and refuses a trace without it.
- Phases name map banks 0 to 7. At four banks a bank number folds onto bank number modulo 4, loops over map banks
  stop at the last bank that exists, and random slots are drawn over 2,048 entries. At eight banks, traces of the
  twelve runs before and after the bench took a bank count were equal, transfer for transfer, up to the phases below
  that are new in ``+test=fills``, ``+test=counts`` and ``+test=reset``.
- The workload's bar follows the bank count: 1,800 commits per 1,000 cycles at eight banks and 1,200 at four.

Reference model
---------------

``make cross_check`` (``LEVEL=l2p`` or ``l2p_b4``) runs the twelve runs of the level in the simulator with
``+trace`` and replays each log in ``tb/reference/cross_check.py``, which prints ``CROSS-CHECK PASS`` or each
mismatch. A run counts as passed only when the simulator exits 0 and the log holds ``BENCH PASS``, so an RTL
assertion that fails in four states fails the check. The case ``tests/cases/cross_check_failing_assertion.sv`` prints
``BENCH PASS`` beside an assertion that fails on every edge, and the check fails unless that case is graded as failed.
A second bad case is a copy of the RTL whose BUCKET_SHIFT refusal reads the population alone, made by the script in
its output folder. Its ``+test=config`` must exit non-zero with the count bank's assertion on the shift failing.
A third copy has count banks that report a pending bucket change for every operation in R and W, loads of zero
included. Its ``+test=config`` must exit non-zero with a write refused against a load of zero.
It also feeds the model the traces below and fails unless each passes or is refused as the table says. CI runs it at
both bank counts, and ``make eco_cross_check`` runs the patched copy's script. By hand the script takes one log,
``python3 tb/reference/cross_check.py LOG``. The traces in ``tests/cases`` are small inputs of its own. The scripts
``tests/cases/cross_check_four_banks.py`` and ``tests/cases/cross_check_shift_race.py`` write the four-bank traces
and the two race traces.

.. list-table::
   :header-rows: 1

   * - Trace
     - Banks
     - Cross check
   * - ``cross_check_good``
     - 8
     - passes
   * - ``cross_check_relocation_corrupt``
     - 8
     - fails on a relocation that answers with the wrong previous address
   * - ``cross_check_four_banks``
     - 4
     - passes, with a request and a fill to absent banks and a miss-log beat of units 1 and 5 of one bank
   * - ``cross_check_four_banks_absent_bank_served``
     - 4
     - fails on a write to map bank 5 that answers done
   * - ``cross_check_four_banks_identity_eight``
     - 4
     - fails on an IDENTITY read of 0x4C325018
   * - ``cross_check_shift_race``
     - 8
     - passes, with a BUCKET_SHIFT write that goes ahead of a COUNT_LOAD sent one edge after it, and one that goes
       behind a load sent one edge before it
   * - ``cross_check_shift_race_two_buckets``
     - 8
     - fails on a superblock left in bucket 31 after a second load moved it to bucket 5

A drain packet and a COUNT_LOAD meet when neither has completed before the other was sent. The model then tries the
packet after the load and ahead of it, in that order, and keeps the first that gives the packet's answer. Ahead of
the load it takes the superblock back to its value and bucket before the load, performs the packet, and loads the
count again under the shift that then stands. It does not follow commits of the same interval on that superblock,
which no bench run sends.

Power-up reset
--------------

Every run starts with ``rst_n`` low from time zero, as at power-up. In ``+test=reset`` the first reset lasts the
minimum of four edges, whatever state the registers start in (unknown in four states, random in the netlist runs of
sign-off), and the other ports carry random valids, readies and data from edge 2 on. The RTL assertions are off while
the internal reset is not a known 0, and it only falls to 0 once every register with a reset has taken it, so no
assertion sees the start state. The resets in traffic and the reset before the line index pass have the same length.

- The bench sets the inputs at each falling clock edge. It skips the clock's step from unknown to 0 at time zero,
  which one simulator takes as a fall and another does not, so that every simulator drives the same inputs at every
  edge. Edge 1 sees the inputs of time zero, ``rst_n`` low and the other ports idle, and counts as the first edge of
  the reset that the run asks for at its start.
- The run fails unless the bench's own record of the reset names edges 1 to 4. A scratch copy that held the first
  reset for five edges failed on that check.
- The run exits 0 with no assertion failure in the four-state simulator and in sign-off's bench at both bank counts.

Bucket shift write against a count load
---------------------------------------

The last phase of ``+test=config`` sends a BUCKET_SHIFT write at each offset from six edges before a COUNT_LOAD to eight
after it, as the transfers on the ports count them, with each offset checked. Four sweeps of 15 offsets make 60 races.
The specification leaves their order free, so each outcome must be that of one of the two orders. The phase follows a
sync point and a reset of eight edges inside the run, in which the bench's model and readies go back to their values at
the start of a run, so the races start from shift 17, population 0 and nothing in flight. The sign-off bench takes at
most twelve runs, so the races are a phase of an existing run.

.. list-table::
   :header-rows: 1

   * - Shift
     - Written
     - Load
     - Load first
     - Write first
   * - 17
     - 0
     - 1,000,000 from zero
     - refused, shift 17, bucket 7
     - accepted with data 17, shift 0, bucket 31
   * - 17
     - 3
     - 65,536 from zero
     - refused, shift 17, bucket 0
     - accepted with data 17, shift 3, bucket 31
   * - 17
     - 0
     - zero from zero
     - accepted with data 17, shift 0, no bucket
     - accepted with data 17, shift 0, no bucket
   * - 5
     - 0
     - zero from 300 (bucket 9)
     - accepted with data 5, shift 0, no bucket
     - refused, shift 5, no bucket

- After each race the bench reads BUCKET_SHIFT, BUCKET_POPULATION and the word of the superblock in the buckets of the
  counts before and after the load under both shifts. When both counts are zero it reads bucket 0, where a zero count
  filed by mistake would land under any shift. A second load to 5 follows, and reads of the same buckets and those of
  5 under both shifts must find the superblock in the bucket of 5 alone. A load to zero and a write of the old shift
  end the offset.
- A scratch copy of the count bank that filed a superblock loaded from zero to zero in bucket 0 passed the earlier
  phases of ``+test=config`` and failed the first race of the sweep of loads of zero, with the superblock read in
  bucket 0.
- Each offset uses its own superblock (645 to 704), so a superblock left in a bucket spoils no later offset, and the
  bench checks only that superblock's bit in each word.
- The bench judges these answers itself and leaves them out of the checks at the next sync point, which would take
  the load first.

To see the phase fail, we ran ``+test=config`` in the four-state simulator on scratch copies of the RTL whose
refusal reads BUCKET_POPULATION alone. At both bank counts, a write one or two edges after the load is accepted with
data 17 while the load files its superblock under shift 17 (bucket 7 at shift 0, bucket 0 at shift 3), and at shift 0
the second load leaves the superblock in buckets 7 and 5. The other 56 races give one of the two orders.

We also ran it on the RTL before the count banks left loads of zero and zero deltas out of their pending bucket
changes. Its banks reported a pending change for every count operation in their R or W stage. At both bank counts a
write one or two edges after a load of zero on a superblock at zero is refused and shift 17 stays, although the
population is zero in both orders. The other 58 races give one of the two orders.

.. list-table::
   :header-rows: 1

   * - Refusal in the scratch copy
     - Outcome of ``+test=config``
   * - the population alone, as in the RTL before the count banks reported pending bucket changes
     - 4 of 60 races fail, 6 bench errors, exit 1
   * - the population alone, with the count banks' ``bucket_change_pending`` still built
     - the same 6 bench errors, and the count bank assertion that the shift holds after a pending bucket change
       fails once in each failing race, exit 1
   * - the population and a pending change for every count operation in R or W, as in the RTL before loads of zero
       and zero deltas were left out
     - 2 of 60 races fail, 2 bench errors, exit 1

Four-bank phases
----------------

Some phases add checks that matter at four banks. Those on absent map banks have nothing to do at eight.

- Absent map banks. ``+test=config`` sends every map opcode of each lane to an entry of each of banks 4 to 7, between
  a write and a relocation of the same entry in the bank that its number folds onto. ``+test=fills`` sends a map fill
  and a write-back request to an absent slot between a fill and a write-back request of the folded slot. The random
  traffic of ``+test=random``, ``+test=backpressure`` and ``+test=reset`` mixes in such requests and fills, and
  ``+test=latency`` times one request per lane to each absent bank.
- Two lines on one index bit. ``+test=fills`` fills lines L and L + 4, which share a bank at four banks and differ
  in the top bit of their index. Both stay cached, both are flushed and written back under their own line address, a
  fill of another tag at the index of L + 4 evicts that line alone, and misses on both lines behind a held
  ``seg_out`` must share a miss-log beat at four banks. At eight banks the two lines lie in two banks.
- Count file words. ``+test=counts`` loads the first and last sixteen superblocks, which share the lowest and highest
  words of the count files two to a word, reads them back and loads them to zero. ``+test=reset`` loads a count in
  the last words of the count files before each reset in traffic and reads it after the sweep.
- Half coverage. A bank number that folds also flips the half, so the six passes of ``+test=half_stream`` reach six
  halves at four banks, as at eight.
- Fills behind a held ``seg_out``. ``+test=fills`` streams sixteen map fills and their write-back requests while
  ``seg_out`` is held low, so the fill port must stop before the queue of their answers overflows. This phase runs at
  both bank counts.

To see these checks fail, we ran the four-bank bench on scratch copies of the RTL, each with one fault.

.. list-table::
   :header-rows: 1

   * - Fault in the scratch copy
     - Runs that failed
   * - bitmap split of bank [1:0], bit [7:2], line [14:8]
     - all twelve
   * - top line index bit held at zero
     - all twelve
   * - map requests to absent banks not rejected
     - config, latency, backpressure, reset, both random runs
   * - map fills to absent banks written to the folded bank
     - fills, backpressure, reset, both random runs
   * - count file sweep cut to its first 64 words
     - reset
   * - count reads with the lowest word bit cleared
     - every run but latency and half_stream

Bad parity in the write buffer
------------------------------

Only a map fill can store an entry with bad parity (interface specification, section Map entries), so the run
``+test=compare`` corrupts entries that way and never by a deposit on a macro array or a buffer register. Sign-off
does not accept a bench that reaches inside the design, and the netlist runs keep none of the RTL's names.

- A fill with bad parity and a lane request on the same unmapped entry enter at offsets from three edges before the
  fill to eight after it. The request that X1 grants two cycles behind the fill reads the macro while the fill's write
  waits in the write buffer, so its answer rests on the parity flag stored with the buffered word.
- A host stream of entry reads on two other entries of a half keeps the macro port busy, so a fill with bad parity
  stays in the write buffer for a few cycles. A relocation-lane request on the entry, sent three edges behind the
  fill, takes the buffered word. The fill is the half's only buffered write, so four rounds take the four buffer
  places, in both halves of every map bank.
- A request placed behind its fill answers parity error with data zero, and one placed ahead of it sees the unmapped
  entry. An ENTRY_WRITEBACK of each entry afterwards returns the fill's word with its bad parity, and the count reads
  and bitmap replay at the next sync point find no operation posted.

These fills go in while requests to their entry are in flight, which firmware never does. The bench places each one
in the serial order that the answers show, as in the fill-port stream of ``+test=same_entry``.

To see the phase fail, we held the parity flag of one buffer place at "ok" in a scratch copy of the map bank, for
each of the 64 places in turn. The compare run failed in all 64 cases.

Mutant survivors
----------------

Sign-off draws its mutants from the RTL as each level elaborates it, so the two levels get different draws. The first
runs of mutants on the bench for both levels left the survivors below. The outcomes are those of the runs on the bench
as it stands, which added the count word pairs and the fills behind a held ``seg_out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - ``l2p``
     - count file write mask bit 0 stuck at one in count bank 2
     - caught by the count file words of ``+test=counts``, whose two counts in a word differ in bit 0
   * - ``l2p``
     - bitmap bank 7 grant pointer loaded on every cycle, without a grant too
     - survives, see below
   * - ``l2p_b4``
     - entry event credit taken as free while a fill grant is on its way
     - caught by the fills behind a held ``seg_out``, where answers are lost
   * - ``l2p_b4``
     - count file write clock inverted in count bank 3
     - survives, by our reading equivalent at the ports, see below
   * - ``l2p_b4``
     - write buffer head place not excluded from the hits of B0 while it drains, map bank 1 half 1
     - survives, by our reading equivalent at the ports, see below
   * - ``l2p_b4``
     - X1 pipeline occupancy bits not cleared by reset
     - survives, by our reading equivalent at the ports, see below
   * - ``l2p_b4``
     - bitmap bank 3 reservation set by any LINE_RESERVE packet type at its input, started or not
     - caught by the cancel of a reservation by a miss in every bitmap bank in ``+test=fills``, where the fill after
       the miss is installed instead of refused

We checked each outcome with the mutant switched on in a scratch build of the bench against sign-off's mutated RTL.

- Bitmap grant pointer. With no grant the pointer goes to map bank 1 instead of staying. Only the order in which the
  map banks' operations reach bitmap bank 7 changes, and the specification leaves that order free, so no check of
  the specification can tell. Starvation of a map bank is bounded, because its full queue stops X1 and the other
  queues then drain.
- Count file write clock. A write lands half a cycle early, so a read of the same word at the write's edge sees the
  new word. Such a read is always of the superblock just written, whose count the bank forwards from its own stage,
  or of the other count in the word, which the masked write leaves as it was.
- Write buffer head. The hit that the mutant adds exists only in a cycle that drains, which is a cycle without a macro
  read. The request in B0 then either follows the request ahead, and takes its word from B1 with the buffer hits
  masked, or is a map fill, which writes its own word and uses no forwarded value.
- Pipeline occupancy. The five bits shift towards X2 on every cycle, so they are zero within five cycles of any
  reset without being cleared. No drain packet reaches X1 until the sweep ends, 256 cycles later.

Count register file read enable
-------------------------------

A mutant that holds a count bank's register-file read enable at one is equivalent at the ports. The read data is used
only in the cycle after a query, a count load or a popped queue entry, each of which raises the read enable anyway, so
the mutant changes only reads whose data no stage takes.

Page move between map banks
---------------------------

The page move phase of ``+test=fills`` holds map bank 1 behind a full bitmap bank 5 with ``seg_out`` low. The +1 of
unit A leaves no packet of its own, so a probe shows that it still waits. Unit B of the same superblock, mapped from map
bank 0 before the hold, is trimmed after the write-back request has been taken. Its -1 takes the superblock to zero
and posts FREE_SUPERBLOCK only while A's +1 has not been applied, and the phase fails without that event.

The probe shows that the +1 still waited after the write-back request was taken, before ENTRY_WRITEBACK left
``seg_out``. It does not show that the +1 still waits when firmware acts on ENTRY_WRITEBACK, since ``seg_out`` must
run for that packet to leave, and the held map bank then drains as well.

We moved the trim behind the set of A in a scratch copy of the bench, so that A's +1 was applied first. The fills run
then failed on the missing FREE_SUPERBLOCK.

Latency lines
-------------

Besides its worst figure, ``+test=latency`` prints one line for each map bank and lane over its map requests,
``LATENCY bank=B lane=host min=N max=M`` or ``lane=relocation``. Rejected requests count only in the worst figure.
At four banks it prints the lines of banks 0 to 3, and its requests to banks 4 to 7 answer rejected, so they count in
the worst figure alone. The netlist check of ``make netlist_checks`` reads these lines from the run on the routed
netlist, compares them with its own port monitor, and fails when a line is missing, unparsed or over the limit of 8
cycles. A scratch bench that
printed one line over the limit and one cut short made that check fail.
