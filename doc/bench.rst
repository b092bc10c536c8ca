Lampeter-L2P testbench notes
============================

The testbench ``l2p_tb`` drives the block at its ports alone and checks every response and ``seg_out`` packet
against its own reading of the interface specification. The implementation plan lists its twelve runs in section
Verification plan. These notes say what some phases cover, what they leave out, and why.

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
The netlist check of ``make netlist_checks`` reads the 16 lines from the run on the routed netlist, compares them with
its own port monitor, and fails when a line is missing, unparsed or over the limit of 8 cycles. A scratch bench that
printed one line over the limit and one cut short made that check fail.
