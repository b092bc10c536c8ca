-- SETTINGS

const
  -- protocol fixes, each false restores the earlier protocol
  FIX_REUSE_COUNT_READ : true;
  FIX_MAP_FILL_DONE : true;
  FIX_ONE_OUTBOUND_FIFO : true;
  FIX_LINE_RESERVATION : true;

  -- A page written back from one map bank is filled into the other only
  -- after a drain packet sent after its write-back has answered, because the
  -- old bank may still hold operations of the page's earlier commits.
  FIX_DRAIN_BEFORE_MOVE : true;

  -- size cuts, one of the three is false in each run
  WITH_UNIT_B : true;
  WITH_LINE_FILLS : true;
  WITH_WRITEBACKS : true;

  OP_QUEUE_DEPTH : 1;
  BITMAP_FIFO_DEPTH : 2;

-- TYPES

type
  -- A and B lie in superblock S, A is the bitmap unit under check, C stands
  -- for any unit outside S and for the unmapped value
  unit_type : enum { UNIT_A, UNIT_B, UNIT_C };
  page_id : scalarset(2);
  slot_id : scalarset(2);
  bit_value : 0..1;

  bitmap_op : enum { OP_SET, OP_CLEAR };
  count_delta : -1..1;
  merged_delta : -2..2;
  count_value : 0..3;
  bucket_type : enum { NO_BUCKET, BUCKET_LOW, BUCKET_HIGH };

  -- the line of A and another line of the same index
  line_type : enum { NO_LINE, LINE_A, LINE_OTHER };

  op_index : 0..OP_QUEUE_DEPTH-1;
  op_count : 0..OP_QUEUE_DEPTH;
  bitmap_queue_type : record
    used : op_count;
    op : array [op_index] of bitmap_op;
  end;
  count_queue_type : record
    used : op_count;
    delta : array [op_index] of count_delta;
  end;

  bitmap_kind : enum { RECORD_SET, RECORD_CLEAR, LINE_WRITEBACK, RESERVE_ACK,
                       LINE_FILL_DONE, LINE_FILL_REFUSED };
  bitmap_packet : record
    kind : bitmap_kind;
    line : line_type;
    data : bit_value;
  end;
  fifo_index : 0..BITMAP_FIFO_DEPTH-1;
  fifo_count : 0..BITMAP_FIFO_DEPTH;
  bitmap_fifo : record
    used : fifo_count;
    packet : array [fifo_index] of bitmap_packet;
  end;

  move_type : record
    valid : boolean;
    source : bucket_type;
    target : bucket_type;
  end;

  fill_kind : enum { NO_FILL_PACKET, MAP_FILL, WRITEBACK_REQUEST };
  fill_port_type : record
    kind : fill_kind;
    slot : slot_id;
    page : page_id;
    value : unit_type;
  end;

  host_kind : enum { HOST_IDLE, HOST_WRITE, COUNT_READ };
  host_type : record
    kind : host_kind;
    slot : slot_id;
    page : page_id;
    new_unit : unit_type;
  end;

  relocation_type : record
    valid : boolean;
    slot : slot_id;
    page : page_id;
    old_unit : unit_type;
  end;

  slot_phase : enum { SLOT_EMPTY, SLOT_LIVE, SLOT_WRITING_BACK, SLOT_FILLING };
  firmware_slot_type : record
    phase : slot_phase;
    page : page_id;
  end;

  settle_type : enum { SETTLED, NEEDS_DRAIN, DRAINING };

  superblock_phase : enum { SB_OPEN, SB_FREE_SEEN, SB_READ_SENT };

  line_phase : enum { LINE_IDLE, LINE_RESERVING, LINE_FILL_SENT };
  line_in_kind : enum { NO_LINE_PACKET, LINE_RESERVE, LINE_FILL };
  line_in_type : record
    kind : line_in_kind;
    line : line_type;
    data : bit_value;
  end;

-- STATE

var
  -- map banks, slot s lies in map bank s
  entry : array [slot_id] of unit_type;
  owner : array [slot_id] of page_id;
  bitmap_queue : array [slot_id] of bitmap_queue_type;
  count_queue : array [slot_id] of count_queue_type;

  -- requesters at X1
  host : host_type;
  relocation : relocation_type;
  fill_port : fill_port_type;

  -- bitmap bank of A
  tag : line_type;
  dirty : boolean;
  cached_bit : bit_value;
  reservation : line_type;
  outbound : bitmap_fifo;
  writeback_queue : bitmap_fifo;
  line_in : line_in_type;

  -- count bank and victim unit of S
  merge_valid : boolean;
  merge : merged_delta;
  count : count_value;
  move : move_type;
  member : bucket_type;
  free_event : boolean;

  -- firmware
  slot_state : array [slot_id] of firmware_slot_type;
  dram_entry : array [page_id] of unit_type;
  home : array [page_id] of slot_id;
  settle : array [page_id] of settle_type;
  dram_bit : bit_value;
  line_state : line_phase;
  line_target : line_type;
  a_free : boolean;
  b_free : boolean;
  superblock : superblock_phase;
  free_again : boolean;

-- HELPERS

function in_s(u : unit_type) : boolean;
begin
  return u = UNIT_A | u = UNIT_B;
end;

function bucket_of(c : count_value) : bucket_type;
begin
  if c = 0 then
    return NO_BUCKET;
  elsif c = 1 then
    return BUCKET_LOW;
  else
    return BUCKET_HIGH;
  end;
end;

procedure push_bitmap(var f : bitmap_fifo; k : bitmap_kind; l : line_type; d : bit_value);
begin
  assert f.used < BITMAP_FIFO_DEPTH "bitmap fifo overflow";
  f.packet[f.used].kind := k;
  f.packet[f.used].line := l;
  if k = LINE_WRITEBACK then
    f.packet[f.used].data := d;
  else
    undefine f.packet[f.used].data;
  end;
  f.used := f.used + 1;
end;

procedure pop_bitmap(var f : bitmap_fifo);
begin
  for i : fifo_index do
    if i + 1 < f.used then
      f.packet[i] := f.packet[i + 1];
    end;
  end;
  f.used := f.used - 1;
  undefine f.packet[f.used];
end;

-- records and acknowledgements share one fifo with write-backs unless the fix is off
function record_fifo_room(n : fifo_count) : boolean;
begin
  return outbound.used + n <= BITMAP_FIFO_DEPTH;
end;

function other_fifo_room(n : fifo_count) : boolean;
begin
  if FIX_ONE_OUTBOUND_FIFO then
    return outbound.used + n <= BITMAP_FIFO_DEPTH;
  else
    return writeback_queue.used + n <= BITMAP_FIFO_DEPTH;
  end;
end;

procedure push_other(k : bitmap_kind; l : line_type; d : bit_value);
begin
  if FIX_ONE_OUTBOUND_FIFO then
    push_bitmap(outbound, k, l, d);
  else
    push_bitmap(writeback_queue, k, l, d);
  end;
end;

function queues_have_room(s : slot_id) : boolean;
begin
  return bitmap_queue[s].used < OP_QUEUE_DEPTH & count_queue[s].used < OP_QUEUE_DEPTH;
end;

-- operations of one commit, in the map bank's order
procedure post_ops(s : slot_id; old_unit : unit_type; new_unit : unit_type);
var
  d : count_delta;
begin
  if old_unit = UNIT_A then
    bitmap_queue[s].op[bitmap_queue[s].used] := OP_CLEAR;
    bitmap_queue[s].used := bitmap_queue[s].used + 1;
  end;
  if new_unit = UNIT_A then
    bitmap_queue[s].op[bitmap_queue[s].used] := OP_SET;
    bitmap_queue[s].used := bitmap_queue[s].used + 1;
  end;
  d := 0;
  if in_s(new_unit) & !in_s(old_unit) then
    d := 1;
  elsif in_s(old_unit) & !in_s(new_unit) then
    d := -1;
  end;
  if d != 0 then
    count_queue[s].delta[count_queue[s].used] := d;
    count_queue[s].used := count_queue[s].used + 1;
  end;
end;

function update_queues_empty() : boolean;
begin
  for s : slot_id do
    if bitmap_queue[s].used > 0 | count_queue[s].used > 0 then
      return false;
    end;
  end;
  return !merge_valid & !move.valid;
end;

function drain_pending() : boolean;
begin
  return host.kind = COUNT_READ;
end;

function page_resident(p : page_id) : boolean;
begin
  for s : slot_id do
    if slot_state[s].phase != SLOT_EMPTY then
      if slot_state[s].page = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function released(s : slot_id) : boolean;
begin
  return slot_state[s].phase = SLOT_LIVE;
end;

function outstanding_on(s : slot_id) : boolean;
begin
  if host.kind = HOST_WRITE then
    if host.slot = s then
      return true;
    end;
  end;
  if relocation.valid then
    if relocation.slot = s then
      return true;
    end;
  end;
  return false;
end;

-- every place a page's entry can be, counted once
function holders_of(u : unit_type) : 0..6;
var
  n : 0..6;
begin
  n := 0;
  for s : slot_id do
    if !isundefined(owner[s]) then
      if entry[s] = u then
        n := n + 1;
      end;
    end;
  end;
  for p : page_id do
    if !isundefined(dram_entry[p]) then
      if dram_entry[p] = u then
        n := n + 1;
      end;
    end;
  end;
  if fill_port.kind = MAP_FILL then
    if fill_port.value = u then
      n := n + 1;
    end;
  end;
  return n;
end;

function s_units_mapped() : 0..6;
begin
  return holders_of(UNIT_A) + holders_of(UNIT_B);
end;

function superblock_closed() : boolean;
begin
  if a_free | b_free then
    return false;
  end;
  if host.kind = HOST_WRITE then
    if in_s(host.new_unit) then
      return false;
    end;
  end;
  return true;
end;

procedure erase_superblock();
begin
  assert s_units_mapped() = 0 "superblock reused while one of its units is mapped";
  a_free := true;
  b_free := WITH_UNIT_B;
  superblock := SB_OPEN;
  free_again := false;
end;

function quiet() : boolean;
begin
  return update_queues_empty() & host.kind = HOST_IDLE & !relocation.valid &
         fill_port.kind = NO_FILL_PACKET & outbound.used = 0 &
         writeback_queue.used = 0 & line_in.kind = NO_LINE_PACKET & !free_event;
end;

-- START

-- without line fills the line of A is either cached and clean or absent for good
ruleset start_line : line_type do
  startstate
  begin
    for s : slot_id do
      entry[s] := UNIT_C;
      undefine owner[s];
      bitmap_queue[s].used := 0;
      undefine bitmap_queue[s].op;
      count_queue[s].used := 0;
      undefine count_queue[s].delta;
      slot_state[s].phase := SLOT_EMPTY;
      undefine slot_state[s].page;
    end;
    for p : page_id do
      dram_entry[p] := UNIT_C;
      undefine home[p];
      settle[p] := SETTLED;
    end;
    host.kind := HOST_IDLE;
    undefine host.slot;
    undefine host.page;
    undefine host.new_unit;
    relocation.valid := false;
    undefine relocation.slot;
    undefine relocation.page;
    undefine relocation.old_unit;
    fill_port.kind := NO_FILL_PACKET;
    undefine fill_port.slot;
    undefine fill_port.page;
    undefine fill_port.value;
    if start_line = LINE_A & !WITH_LINE_FILLS then
      tag := LINE_A;
      cached_bit := 0;
    else
      tag := LINE_OTHER;
      undefine cached_bit;
    end;
    dirty := false;
    reservation := NO_LINE;
    outbound.used := 0;
    undefine outbound.packet;
    writeback_queue.used := 0;
    undefine writeback_queue.packet;
    line_in.kind := NO_LINE_PACKET;
    undefine line_in.line;
    undefine line_in.data;
    merge_valid := false;
    undefine merge;
    count := 0;
    move.valid := false;
    undefine move.source;
    undefine move.target;
    member := NO_BUCKET;
    free_event := false;
    dram_bit := 0;
    line_state := LINE_IDLE;
    undefine line_target;
    a_free := true;
    b_free := WITH_UNIT_B;
    superblock := SB_OPEN;
    free_again := false;
  end;
end;

-- HOST LANE

ruleset s : slot_id; u : unit_type do
  rule "host write issued"
    host.kind = HOST_IDLE & released(s) &
    (u != UNIT_A | a_free) & (u != UNIT_B | b_free)
  ==>
  begin
    host.kind := HOST_WRITE;
    host.slot := s;
    host.page := slot_state[s].page;
    host.new_unit := u;
    if u = UNIT_A then a_free := false; end;
    if u = UNIT_B then b_free := false; end;
  end;
end;

rule "host request granted"
  host.kind = HOST_WRITE & queues_have_room(host.slot)
==>
var
  old_unit : unit_type;
begin
  assert !isundefined(owner[host.slot]) & owner[host.slot] = host.page
    "request takes effect on an entry that its page does not own";
  old_unit := entry[host.slot];
  entry[host.slot] := host.new_unit;
  post_ops(host.slot, old_unit, host.new_unit);
  host.kind := HOST_IDLE;
  undefine host.slot;
  undefine host.page;
  undefine host.new_unit;
end;

-- RELOCATION LANE

-- the relocation engine moves a unit of S, as it last read it, to a unit outside S
ruleset s : slot_id do
  rule "relocation issued"
    !relocation.valid & released(s) & !isundefined(owner[s]) & in_s(entry[s])
  ==>
  begin
    relocation.valid := true;
    relocation.slot := s;
    relocation.page := slot_state[s].page;
    relocation.old_unit := entry[s];
  end;
end;

rule "relocation granted"
  relocation.valid & !drain_pending() & queues_have_room(relocation.slot)
==>
begin
  assert !isundefined(owner[relocation.slot]) & owner[relocation.slot] = relocation.page
    "request takes effect on an entry that its page does not own";
  if entry[relocation.slot] = relocation.old_unit then
    entry[relocation.slot] := UNIT_C;
    post_ops(relocation.slot, relocation.old_unit, UNIT_C);
  end;
  relocation.valid := false;
  undefine relocation.slot;
  undefine relocation.page;
  undefine relocation.old_unit;
end;

-- FILL PORT

rule "map fill granted"
  fill_port.kind = MAP_FILL & !drain_pending()
==>
begin
  assert isundefined(owner[fill_port.slot]) "map fill lands on a slot that a page still owns";
  entry[fill_port.slot] := fill_port.value;
  owner[fill_port.slot] := fill_port.page;

  -- MAP_FILL_DONE, taken by firmware at once
  if FIX_MAP_FILL_DONE then
    assert slot_state[fill_port.slot].phase = SLOT_FILLING "unexpected MAP_FILL_DONE";
    slot_state[fill_port.slot].phase := SLOT_LIVE;
  end;
  fill_port.kind := NO_FILL_PACKET;
  undefine fill_port.slot;
  undefine fill_port.page;
  undefine fill_port.value;
end;

rule "entry write-back granted"
  fill_port.kind = WRITEBACK_REQUEST & !drain_pending()
==>
var
  s : slot_id;
  p : page_id;
begin
  s := fill_port.slot;
  assert !isundefined(owner[s]) "write-back of a slot that holds no page";

  -- MAP_WRITEBACK, taken by firmware at once
  assert slot_state[s].phase = SLOT_WRITING_BACK "unexpected map entry write-back";
  p := slot_state[s].page;
  dram_entry[p] := entry[s];
  if FIX_DRAIN_BEFORE_MOVE then
    home[p] := s;
    settle[p] := NEEDS_DRAIN;
  end;
  slot_state[s].phase := SLOT_EMPTY;
  undefine slot_state[s].page;
  undefine owner[s];
  fill_port.kind := NO_FILL_PACKET;
  undefine fill_port.slot;
  undefine fill_port.page;
  undefine fill_port.value;
end;

-- DRAIN PACKET

rule "count read answered"
  host.kind = COUNT_READ & update_queues_empty()
==>
begin
  for p : page_id do
    if settle[p] = DRAINING then
      settle[p] := SETTLED;
    end;
  end;
  if superblock = SB_READ_SENT then
    if count = 0 then
      erase_superblock();
    elsif free_again then
      superblock := SB_FREE_SEEN;
      free_again := false;
    else
      superblock := SB_OPEN;
    end;
  end;
  host.kind := HOST_IDLE;
  undefine host.slot;
  undefine host.page;
  undefine host.new_unit;
end;

-- BITMAP BANK

ruleset s : slot_id do
  rule "bitmap operation"
    bitmap_queue[s].used > 0 & (tag = LINE_A | record_fifo_room(1))
  ==>
  var
    op : bitmap_op;
  begin
    op := bitmap_queue[s].op[0];
    for i : op_index do
      if i + 1 < bitmap_queue[s].used then
        bitmap_queue[s].op[i] := bitmap_queue[s].op[i + 1];
      end;
    end;
    bitmap_queue[s].used := bitmap_queue[s].used - 1;
    undefine bitmap_queue[s].op[bitmap_queue[s].used];

    if tag = LINE_A then
      cached_bit := (op = OP_SET) ? 1 : 0;
      dirty := true;
    else
      push_bitmap(outbound, (op = OP_SET) ? RECORD_SET : RECORD_CLEAR, LINE_A, 0);
      if reservation = LINE_A then
        reservation := NO_LINE;
      end;
    end;
  end;
end;

rule "line reserve taken"
  line_in.kind = LINE_RESERVE & record_fifo_room(1)
==>
begin
  reservation := line_in.line;
  push_bitmap(outbound, RESERVE_ACK, line_in.line, 0);
  line_in.kind := NO_LINE_PACKET;
  undefine line_in.line;
  undefine line_in.data;
end;

rule "line fill taken"
  line_in.kind = LINE_FILL & other_fifo_room(2)
==>
var
  install : boolean;
begin
  if FIX_LINE_RESERVATION then
    install := reservation = line_in.line & tag != line_in.line;
  else
    install := true;
  end;
  if install then
    if tag = LINE_A & dirty & line_in.line != LINE_A then
      push_other(LINE_WRITEBACK, LINE_A, cached_bit);
    end;
    tag := line_in.line;
    dirty := false;
    if line_in.line = LINE_A then
      cached_bit := line_in.data;
    else
      undefine cached_bit;
    end;
    if reservation = line_in.line then
      reservation := NO_LINE;
    end;
    push_other(LINE_FILL_DONE, line_in.line, 0);
  else
    push_other(LINE_FILL_REFUSED, line_in.line, 0);
  end;
  line_in.kind := NO_LINE_PACKET;
  undefine line_in.line;
  undefine line_in.data;
end;

-- COUNT BANK AND VICTIM UNIT

ruleset s : slot_id do
  rule "count operation merged"
    count_queue[s].used > 0
  ==>
  begin
    if merge_valid then
      merge := merge + count_queue[s].delta[0];
    else
      merge_valid := true;
      merge := count_queue[s].delta[0];
    end;
    for i : op_index do
      if i + 1 < count_queue[s].used then
        count_queue[s].delta[i] := count_queue[s].delta[i + 1];
      end;
    end;
    count_queue[s].used := count_queue[s].used - 1;
    undefine count_queue[s].delta[count_queue[s].used];
  end;
end;

rule "count read-modify-write"
  merge_valid & !move.valid & !free_event
==>
var
  next : -2..5;
  old_bucket : bucket_type;
  new_bucket : bucket_type;
begin
  next := count + merge;
  assert next >= 0 "superblock count below zero";
  assert next <= 2 "superblock count above its units";
  old_bucket := bucket_of(count);
  new_bucket := bucket_of(next);
  if old_bucket != new_bucket then
    move.valid := true;
    move.source := old_bucket;
    move.target := new_bucket;
  end;
  if count != 0 & next = 0 then
    free_event := true;
  end;
  count := next;
  merge_valid := false;
  undefine merge;
end;

rule "bucket move"
  move.valid
==>
begin
  assert member = move.source "bucket move finds the superblock elsewhere";
  member := move.target;
  move.valid := false;
  undefine move.source;
  undefine move.target;
end;

-- FIRMWARE, SEGMENT STREAM OUT

procedure firmware_bitmap_packet(k : bitmap_kind; l : line_type; d : bit_value);
begin
  switch k
  case RECORD_SET:
    dram_bit := 1;
  case RECORD_CLEAR:
    dram_bit := 0;
  case LINE_WRITEBACK:
    dram_bit := d;
  case RESERVE_ACK:
    assert line_state = LINE_RESERVING & line_target = l "unexpected RESERVE_ACK";
    -- the line is read from DRAM once every earlier record has been applied
    line_in.kind := LINE_FILL;
    line_in.line := l;
    if l = LINE_A then
      line_in.data := dram_bit;
    else
      undefine line_in.data;
    end;
    line_state := LINE_FILL_SENT;
  case LINE_FILL_DONE, LINE_FILL_REFUSED:
    assert line_state = LINE_FILL_SENT & line_target = l "unexpected line fill answer";
    line_state := LINE_IDLE;
    undefine line_target;
  end;
end;

rule "firmware takes bitmap packet"
  outbound.used > 0
==>
var
  k : bitmap_kind;
  l : line_type;
  d : bit_value;
begin
  k := outbound.packet[0].kind;
  l := outbound.packet[0].line;
  if k = LINE_WRITEBACK then
    d := outbound.packet[0].data;
  else
    d := 0;
  end;
  pop_bitmap(outbound);
  firmware_bitmap_packet(k, l, d);
end;

rule "firmware takes write-back queue packet"
  writeback_queue.used > 0
==>
var
  k : bitmap_kind;
  l : line_type;
  d : bit_value;
begin
  k := writeback_queue.packet[0].kind;
  l := writeback_queue.packet[0].line;
  if k = LINE_WRITEBACK then
    d := writeback_queue.packet[0].data;
  else
    d := 0;
  end;
  pop_bitmap(writeback_queue);
  firmware_bitmap_packet(k, l, d);
end;

rule "firmware takes free event"
  free_event
==>
begin
  free_event := false;
  if superblock = SB_READ_SENT then
    free_again := true;
  else
    superblock := SB_FREE_SEEN;
  end;
end;

-- FIRMWARE, MAP RESIDENCY

-- the write-back request goes out once every request sent to the slot has answered
ruleset s : slot_id do
  rule "firmware requests write-back"
    WITH_WRITEBACKS & slot_state[s].phase = SLOT_LIVE & !outstanding_on(s) &
    fill_port.kind = NO_FILL_PACKET
  ==>
  begin
    slot_state[s].phase := SLOT_WRITING_BACK;
    fill_port.kind := WRITEBACK_REQUEST;
    fill_port.slot := s;
    undefine fill_port.page;
    undefine fill_port.value;
  end;
end;

ruleset s : slot_id; p : page_id do
  rule "firmware sends map fill"
    slot_state[s].phase = SLOT_EMPTY & !page_resident(p) &
    fill_port.kind = NO_FILL_PACKET &
    (!FIX_DRAIN_BEFORE_MOVE | settle[p] = SETTLED | home[p] = s)
  ==>
  begin
    fill_port.kind := MAP_FILL;
    fill_port.slot := s;
    fill_port.page := p;
    fill_port.value := dram_entry[p];
    undefine dram_entry[p];
    slot_state[s].phase := SLOT_FILLING;
    slot_state[s].page := p;
  end;
end;

-- without the completion the slot counts as live once the fill is sent
ruleset s : slot_id do
  rule "firmware releases filled slot without completion"
    !FIX_MAP_FILL_DONE & slot_state[s].phase = SLOT_FILLING
  ==>
  begin
    slot_state[s].phase := SLOT_LIVE;
  end;
end;

-- FIRMWARE, DRAIN AND SUPERBLOCK REUSE

rule "firmware sends count read"
  host.kind = HOST_IDLE &
  ((FIX_REUSE_COUNT_READ & superblock = SB_FREE_SEEN & superblock_closed()) |
   (FIX_DRAIN_BEFORE_MOVE & exists p : page_id do settle[p] = NEEDS_DRAIN end))
==>
begin
  if superblock = SB_FREE_SEEN & superblock_closed() then
    superblock := SB_READ_SENT;
  end;
  for p : page_id do
    if settle[p] = NEEDS_DRAIN then
      settle[p] := DRAINING;
    end;
  end;
  host.kind := COUNT_READ;
  undefine host.slot;
  undefine host.page;
  undefine host.new_unit;
end;

rule "firmware reuses superblock on free event"
  !FIX_REUSE_COUNT_READ & superblock = SB_FREE_SEEN & superblock_closed()
==>
begin
  erase_superblock();
end;

-- FIRMWARE, BITMAP LINE FILLS

ruleset l : line_type do
  rule "firmware reserves line"
    WITH_LINE_FILLS & FIX_LINE_RESERVATION & l != NO_LINE & line_state = LINE_IDLE &
    line_in.kind = NO_LINE_PACKET
  ==>
  begin
    line_state := LINE_RESERVING;
    line_target := l;
    line_in.kind := LINE_RESERVE;
    line_in.line := l;
    undefine line_in.data;
  end;
end;

ruleset l : line_type do
  rule "firmware reads line and sends fill"
    WITH_LINE_FILLS & !FIX_LINE_RESERVATION & l != NO_LINE & line_state = LINE_IDLE &
    line_in.kind = NO_LINE_PACKET
  ==>
  begin
    line_state := LINE_FILL_SENT;
    line_target := l;
    line_in.kind := LINE_FILL;
    line_in.line := l;
    if l = LINE_A then
      line_in.data := dram_bit;
    else
      undefine line_in.data;
    end;
  end;
end;

-- PROPERTIES

invariant "one slot per page"
  forall s : slot_id do
    forall t : slot_id do
      (s != t & !isundefined(owner[s]) & !isundefined(owner[t])) -> owner[s] != owner[t]
    end
  end;

invariant "a unit of S is mapped at most once"
  holders_of(UNIT_A) <= 1 & holders_of(UNIT_B) <= 1;

invariant "bitmap equals the valid units"
  quiet() ->
    (((tag = LINE_A) ? cached_bit : dram_bit) = ((holders_of(UNIT_A) = 1) ? 1 : 0));

invariant "count equals the mapped units"
  quiet() -> count = s_units_mapped();

invariant "bucket membership equals non-zero count"
  quiet() -> member = bucket_of(count);

liveness "queues drain"
  quiet();
