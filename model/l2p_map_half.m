-- SETTINGS

const
  NUM_REQUESTERS : 3;
  WRITE_BUFFER_DEPTH : 4;
  CREDIT_LIMIT : 6;

  -- Skipping the read on a match in the macro stage, B1 or the write buffer
  -- frees the port for the very write that the request needed, so a read is
  -- skipped only behind a request on the same entry in B0.
  SKIP_BEHIND_B0_ONLY : true;

-- TYPES

type
  -- Entry DATA carries a value, OTHER can repeat but carries none, and a FRESH
  -- entry matches nothing else in flight. By symmetry one valued entry
  -- stands for all of them.
  target_kind : enum { DATA, OTHER, FRESH };

  requester_id : 0..NUM_REQUESTERS-1;
  bit_value : 0..1;
  holder_count : 0..15;
  return_count : 0..2;
  buffer_index : 0..WRITE_BUFFER_DEPTH-1;
  buffer_count : 0..WRITE_BUFFER_DEPTH;

  request_type : record
    valid : boolean;
    target : target_kind;
  end;

  stage_type : record
    valid : boolean;
    target : target_kind;
    skip : boolean;
    data : bit_value;
    writes : boolean;
  end;

  buffer_entry_type : record
    target : target_kind;
    data : bit_value;
  end;

-- STATE

var
  request : array [requester_id] of request_type;
  last_grant : requester_id;

  x1 : stage_type;
  b0 : stage_type;
  macro_stage : stage_type;
  b1 : stage_type;

  write_buffer : array [buffer_index] of buffer_entry_type;
  buffer_used : buffer_count;

  macro_data : bit_value;
  returned : array [target_kind] of return_count;

  -- latest value of DATA in grant order, kept at B1
  reference : bit_value;

-- HELPERS

function same_entry(a : target_kind; b : target_kind) : boolean;
begin
  return a = b & a != FRESH;
end;

function buffer_slot(t : target_kind) : 0..WRITE_BUFFER_DEPTH;
begin
  for i : buffer_index do
    if i < buffer_used then
      if same_entry(write_buffer[i].target, t) then
        return i;
      end;
    end;
  end;
  return WRITE_BUFFER_DEPTH;
end;

procedure clear_stage(var s : stage_type);
begin
  s.valid := false;
  undefine s.target;
  undefine s.skip;
  undefine s.data;
  undefine s.writes;
end;

procedure clear_buffer_entry(var b : buffer_entry_type);
begin
  undefine b.target;
  undefine b.data;
end;

-- credits held from grant until they leave the return register
function credits_held() : holder_count;
var
  n : holder_count;
begin
  n := buffer_used;
  if x1.valid then n := n + 1; end;
  if b0.valid then n := n + 1; end;
  if macro_stage.valid then n := n + 1; end;
  if b1.valid then n := n + 1; end;
  for k : target_kind do
    n := n + returned[k];
  end;
  return n;
end;

-- every credit holder is on entry t
function stream_on(t : target_kind) : boolean;
begin
  if t = FRESH then
    return false;
  end;
  if x1.valid & x1.target != t then return false; end;
  if b0.valid & b0.target != t then return false; end;
  if macro_stage.valid & macro_stage.target != t then return false; end;
  if b1.valid & b1.target != t then return false; end;
  for i : buffer_index do
    if i < buffer_used then
      if write_buffer[i].target != t then
        return false;
      end;
    end;
  end;
  for k : target_kind do
    if k != t & returned[k] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- START

startstate
begin
  for r : requester_id do
    request[r].valid := false;
    undefine request[r].target;
  end;
  last_grant := NUM_REQUESTERS - 1;
  clear_stage(x1);
  clear_stage(b0);
  clear_stage(macro_stage);
  clear_stage(b1);
  for i : buffer_index do
    clear_buffer_entry(write_buffer[i]);
  end;
  buffer_used := 0;
  macro_data := 0;
  reference := 0;
  for k : target_kind do
    returned[k] := 0;
  end;
end;

-- REQUESTERS

-- host lane 0, relocation lane 1, fill port 2
ruleset r : requester_id; t : target_kind do
  rule "present request"
    !request[r].valid
  ==>
  begin
    request[r].valid := true;
    request[r].target := t;
  end;
end;

-- CLOCK EDGE

-- request reaching B1: 0 no write, 1 writes 0, 2 writes 1 (DATA only)
ruleset outcome : 0..2 do
  rule "clock edge"
    (macro_stage.valid | outcome = 0) &
    (!macro_stage.valid | macro_stage.target = DATA | outcome < 2)
  ==>
  var
    held : holder_count;
    read_now : boolean;
    read_data : bit_value;
    forward : bit_value;
    found : boolean;
    slot : 0..WRITE_BUFFER_DEPTH;
    written : boolean;
    winner : requester_id;
    candidate : requester_id;
    have_winner : boolean;
    skip : boolean;
    next_x1 : stage_type;
    next_b0 : stage_type;
    next_macro : stage_type;
    next_b1 : stage_type;
  begin
    held := credits_held();
    undefine read_data;
    undefine forward;

    -- macro port, read launched from B0
    read_now := b0.valid & !b0.skip;
    if read_now & b0.target = DATA then
      read_data := macro_data;
    end;

    -- B1, forwarding and commit
    clear_stage(next_b1);
    if macro_stage.valid then
      next_b1.valid := true;
      next_b1.target := macro_stage.target;
      next_b1.writes := (outcome != 0);
      if macro_stage.target = DATA then
        found := false;
        if b1.valid & b1.target = DATA then
          forward := b1.data;
          found := true;
        else
          slot := buffer_slot(DATA);
          if slot < WRITE_BUFFER_DEPTH then
            forward := write_buffer[slot].data;
            found := true;
          elsif !macro_stage.skip then
            forward := macro_stage.data;
            found := true;
          end;
        end;
        assert found "skipped read has no forwarding source";
        assert forward = reference "request sees a stale entry";
        if outcome = 0 then
          next_b1.data := forward;
        else
          next_b1.data := outcome - 1;
          reference := outcome - 1;
        end;
      end;
    end;

    -- skip decision for the request entering B0
    skip := false;
    if x1.valid then
      if b0.valid & same_entry(b0.target, x1.target) then
        skip := true;
      end;
      if !SKIP_BEHIND_B0_ONLY then
        if macro_stage.valid & same_entry(macro_stage.target, x1.target) then
          skip := true;
        end;
        if b1.valid & same_entry(b1.target, x1.target) then
          skip := true;
        end;
        if buffer_slot(x1.target) < WRITE_BUFFER_DEPTH then
          skip := true;
        end;
      end;
    end;

    -- X1 grant, round robin, credit check
    for r : requester_id do
      if request[r].valid & stream_on(request[r].target) then
        assert held + 1 <= CREDIT_LIMIT "credit rule refuses a same-entry stream";
      end;
    end;
    have_winner := false;
    undefine winner;
    for k : 1..NUM_REQUESTERS do
      candidate := (last_grant + k) % NUM_REQUESTERS;
      if !have_winner & request[candidate].valid then
        winner := candidate;
        have_winner := true;
      end;
    end;
    clear_stage(next_x1);
    if have_winner & held + 1 <= CREDIT_LIMIT then
      next_x1.valid := true;
      next_x1.target := request[winner].target;
      request[winner].valid := false;
      undefine request[winner].target;
      last_grant := winner;
    end;

    -- return register reloads every edge
    for k : target_kind do
      returned[k] := 0;
    end;

    -- free port, oldest buffered write first
    written := false;
    if !read_now & buffer_used > 0 then
      if write_buffer[0].target = DATA then
        macro_data := write_buffer[0].data;
      end;
      returned[write_buffer[0].target] := returned[write_buffer[0].target] + 1;
      for i : buffer_index do
        if i + 1 < buffer_used then
          write_buffer[i] := write_buffer[i + 1];
        end;
      end;
      buffer_used := buffer_used - 1;
      clear_buffer_entry(write_buffer[buffer_used]);
      written := true;
    end;

    -- write launched from B1, direct, merged or buffered
    if b1.valid then
      if !b1.writes then
        returned[b1.target] := returned[b1.target] + 1;
      elsif !read_now & !written then
        if b1.target = DATA then
          macro_data := b1.data;
        end;
        returned[b1.target] := returned[b1.target] + 1;
      else
        slot := buffer_slot(b1.target);
        if slot < WRITE_BUFFER_DEPTH then
          -- the merged write is done and gives its credit back
          if b1.target = DATA then
            write_buffer[slot].data := b1.data;
          end;
          returned[b1.target] := returned[b1.target] + 1;
        else
          assert buffer_used < WRITE_BUFFER_DEPTH "write buffer overflow, write lost";
          write_buffer[buffer_used].target := b1.target;
          if b1.target = DATA then
            write_buffer[buffer_used].data := b1.data;
          end;
          buffer_used := buffer_used + 1;
        end;
      end;
    end;

    -- pipeline advance
    next_macro := b0;
    if read_now & b0.target = DATA then
      next_macro.data := read_data;
    end;
    next_b0 := x1;
    if x1.valid then
      next_b0.skip := skip;
    end;
    b1 := next_b1;
    macro_stage := next_macro;
    b0 := next_b0;
    x1 := next_x1;
  end;
end;

-- PROPERTIES

invariant "no write lost"
  (b1.valid & b1.target = DATA)
    ? b1.data = reference
    : (buffer_slot(DATA) < WRITE_BUFFER_DEPTH
         ? write_buffer[buffer_slot(DATA)].data = reference
         : macro_data = reference);

invariant "one buffer entry per entry"
  forall i : buffer_index do
    forall j : buffer_index do
      (i < j & j < buffer_used) -> !same_entry(write_buffer[i].target, write_buffer[j].target)
    end
  end;

invariant "credits bounded"
  credits_held() <= CREDIT_LIMIT;

cover "write buffer full"
  buffer_used = WRITE_BUFFER_DEPTH;

cover "same-entry stream at the credit limit"
  exists r : requester_id do
    request[r].valid & stream_on(request[r].target) & credits_held() + 1 = CREDIT_LIMIT
  end;
