// Count bank: coalescing queue and read-modify-write of its superblock counts, with bucket changes and free events.
module l2p_count_bank
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int GROUP_DEPTH = 4,
  localparam int SUPERBLOCK_BITS = 10 - $clog2(NUM_BANKS),
  localparam int WORD_BITS = SUPERBLOCK_BITS - 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 sweep_active,
  input  logic [WORD_BITS-1:0] sweep_word,
  input  logic [4:0]           bucket_shift,

  // OPERATION GROUPS FROM THE CENTER
  input  logic                            group_valid,
  input  logic [3:0]                      pair_valid,
  input  logic [3:0][SUPERBLOCK_BITS-1:0] pair_superblock,    // above the bank bits
  input  logic [3:0][3:0]                 pair_delta,
  output logic                            group_taken,

  // COUNT LOAD FROM SEG_IN
  input  logic                       load_valid,
  input  logic [SUPERBLOCK_BITS-1:0] load_superblock,
  input  logic [31:0]                load_count,
  output logic                       load_done,

  // COUNT QUERY
  input  logic                       query_valid,
  input  logic [SUPERBLOCK_BITS-1:0] query_superblock,
  output logic                       result_valid,
  output logic [31:0]                result_count,

  // BUCKET MOVES TO THE VICTIM UNIT
  output logic                       move_valid,
  output logic [SUPERBLOCK_BITS-1:0] move_superblock,
  output logic                       move_remove,
  output logic [4:0]                 move_from,
  output logic                       move_add,
  output logic [4:0]                 move_to,
  input  logic                       move_pop,
  output logic                       bucket_change_pending,

  // EVENTS TO SEG_OUT
  output logic                       event_valid,
  output logic [SUPERBLOCK_BITS-1:0] event_superblock,
  output logic                       event_free,
  output logic                       event_done,
  input  logic [1:0]                 event_pop,           // bit 0 pops the head, bit 1 clears its free flag

  output logic idle
);

  localparam int ENTRIES = 8;
  localparam int MOVE_DEPTH = 3;
  localparam int EVENT_DEPTH = 3;
  localparam int QUEUE_SLOTS = 4;
  localparam int GROUP_BITS = 4 + 4 * SUPERBLOCK_BITS + 16;
  localparam int MOVE_BITS = SUPERBLOCK_BITS + 12;
  localparam int EVENT_BITS = SUPERBLOCK_BITS + 2;

  // Bucket of a count: bits shift + 4 to shift of the count, or 31 when any bit above them is set. The mask marks
  // those higher bits, so that the shifter needs only its five low outputs.
  function automatic logic [4:0] bucket_of(input logic [31:0] count, input logic [4:0] shift, input logic [31:0] above);
    return ((count & above) != 32'd0) ? 5'd31 : 5'(count >> shift);
  endfunction

  function automatic logic [1:0] ring_next(input logic [1:0] pointer, input int depth);
    return (pointer == 2'(depth - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // GROUP QUEUE
  // A shift register, so that the oldest group sits in entry 0 and reaches the merge logic without a multiplexer.
  logic [2:0]            group_count;
  logic [GROUP_BITS-1:0] group_queue [GROUP_DEPTH];
  logic                  group_accept;

  for (genvar e = 0; e < GROUP_DEPTH; e++) begin : g_group
    logic                  entry_clock;
    logic                  take_new;
    logic [GROUP_BITS-1:0] entry_q;
    logic [GROUP_BITS-1:0] shifted;

    if (e == GROUP_DEPTH - 1) begin : g_last
      assign shifted = '0;
    end else begin : g_inner
      assign shifted = group_queue[e + 1];
    end

    assign take_new = group_valid & (group_count - 3'(group_accept) == 3'(e));

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(group_accept | take_new | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= take_new ? {pair_valid, pair_superblock, pair_delta} : shifted;
    end

    assign group_queue[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + 3'(group_valid) - 3'(group_accept);
    end
  end

  // The credit goes back in the cycle the group leaves the queue. A group granted at the center then reaches here
  // and returns its credit within three cycles, so GROUP_DEPTH credits keep one group a cycle flowing.
  assign group_taken = group_accept;

  // COALESCING QUEUE
  // At most one entry per superblock. A pair that matches an entry adds to its delta; the others take free entries
  // in order. A group is taken only when there are as many free entries as it has pairs and no delta is near its
  // limit, both decided from registered state, which keeps the merge logic off the acceptance path. An entry popped
  // in this cycle keeps a delta merged into it in the same cycle, since the count pipeline takes the delta it had.
  logic [3:0]                      head_valid;
  logic [3:0][SUPERBLOCK_BITS-1:0] head_superblock;
  logic [3:0][3:0]                 head_delta;
  logic [ENTRIES-1:0]              entry_valid;
  logic [SUPERBLOCK_BITS-1:0]      entry_superblock [ENTRIES];
  logic [7:0]                      entry_delta [ENTRIES];
  logic [ENTRIES-1:0]              entry_popped;
  logic [3:0][ENTRIES-1:0]         pair_match;
  logic [3:0][ENTRIES-1:0]         pair_free;
  logic [3:0]                      pair_matched;
  logic [3:0]                      free_count;
  logic [2:0]                      pair_count;
  logic                            saturated;

  assign {head_valid, head_superblock, head_delta} = group_queue[0];

  always_comb begin
    logic [1:0] pair_rank;
    logic [3:0] free_rank;
    free_count = '0;
    pair_count = '0;
    saturated = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + 4'(!entry_valid[e]);
      saturated = saturated | (entry_valid[e] & (entry_delta[e][7] != entry_delta[e][6]));
    end
    pair_rank = '0;
    for (int k = 0; k < 4; k++) begin
      free_rank = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pair_match[k][e] = head_valid[k] & entry_valid[e] & (entry_superblock[e] == head_superblock[k]);
        pair_free[k][e] = head_valid[k] & !entry_valid[e] & (free_rank == 4'(pair_rank));
        free_rank = free_rank + 4'(!entry_valid[e]);
      end
      pair_matched[k] = |pair_match[k];
      pair_rank = pair_rank + 2'(head_valid[k]);
      pair_count = pair_count + 3'(head_valid[k]);
    end
  end

  assign group_accept = (group_count != 3'd0) & (free_count >= 4'(pair_count)) & !saturated;

  // A valid entry can only be matched and a free one only assigned, so the two cases are built apart and the adder
  // sees only the short match path.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                       touched;
    logic                       assigned;
    logic [3:0]                 matched_delta;
    logic [3:0]                 assigned_delta;
    logic [SUPERBLOCK_BITS-1:0] assigned_superblock;
    logic                       entry_clock;
    logic                       valid_q;
    logic [SUPERBLOCK_BITS-1:0] superblock_q;
    logic [7:0]                 delta_q;
    logic [7:0]                 kept_sum;
    logic [7:0]                 merged;

    always_comb begin
      logic hit;
      logic taken;
      hit = 1'b0;
      taken = 1'b0;
      matched_delta = '0;
      assigned_delta = '0;
      assigned_superblock = '0;
      for (int k = 0; k < 4; k++) begin
        hit = hit | pair_match[k][e];
        taken = taken | (pair_free[k][e] & !pair_matched[k]);
        matched_delta = matched_delta | ({4{pair_match[k][e]}} & head_delta[k]);
        assigned_delta = assigned_delta | ({4{pair_free[k][e] & !pair_matched[k]}} & head_delta[k]);
        assigned_superblock = assigned_superblock | ({SUPERBLOCK_BITS{pair_free[k][e]}} & head_superblock[k]);
      end
      touched = group_accept & (hit | taken);
      assigned = group_accept & taken;
    end

    // The late acceptance and pop decisions select only after the adder.
    assign kept_sum = delta_q + {{4{matched_delta[3]}}, matched_delta};
    always_comb begin
      if (!valid_q) begin
        merged = {{4{assigned_delta[3]}}, assigned_delta};
      end else if (entry_popped[e]) begin
        merged = group_accept ? {{4{matched_delta[3]}}, matched_delta} : 8'd0;
      end else begin
        merged = group_accept ? kept_sum : delta_q;
      end
    end

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(touched | entry_popped[e] | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= touched | (valid_q & !entry_popped[e]);
      end
    end

    always_ff @(posedge entry_clock) begin
      superblock_q <= assigned ? assigned_superblock : superblock_q;
      delta_q <= merged;
    end

    assign entry_valid[e] = valid_q;
    assign entry_superblock[e] = superblock_q;
    assign entry_delta[e] = delta_q;
  end

  // PIPELINE STAGES
  logic                       r_valid;
  logic                       r_query;
  logic                       r_load;
  logic                       r_load_nonzero;
  logic                       r_adds;
  logic                       r_forward;
  logic [SUPERBLOCK_BITS-1:0] r_superblock;
  logic [7:0]                 r_delta;
  logic                       w_valid;
  logic                       w_load;
  logic                       w_adds;
  logic [SUPERBLOCK_BITS-1:0] w_superblock;
  logic [31:0]                w_count;
  logic                       w_old_zero;
  logic [4:0]                 w_old_bucket;

  // POP SELECTION
  // A query goes first, then a count load, then the coalescing queue in round-robin order. Every operation that may
  // post a bucket move or an event holds a place in both output queues from its pop on.
  logic [2:0]                 pop_pointer;
  logic                       query_pending;
  logic [SUPERBLOCK_BITS-1:0] query_held;
  logic                       load_seen;
  logic                       load_pending;
  logic                       query_go;
  logic                       load_go;
  logic                       entry_go;
  logic                       reservation_ok;
  logic [1:0]                 move_count;
  logic [1:0]                 event_count;
  logic                       push_move;
  logic                       push_event;
  logic [2:0]                 in_flight;
  logic [ENTRIES-1:0]         pop_choice;
  logic [SUPERBLOCK_BITS-1:0] pop_superblock;
  logic [7:0]                 pop_delta;
  logic [SUPERBLOCK_BITS-1:0] select_superblock;

  function automatic logic [2:0] encode_pointer(input logic [ENTRIES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = 3'(i + 1);
      end
    end
    return index;
  endfunction

  // The first valid entry at or after the pointer, else the first of all.
  always_comb begin
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] candidates;
    logic               seen;
    upper = entry_valid & (8'hFF << pop_pointer);
    candidates = (upper != '0) ? upper : entry_valid;
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pop_choice[e] = candidates[e] & !seen;
      seen = seen | candidates[e];
    end
  end

  assign load_pending = load_valid & !load_seen;
  assign in_flight = 3'(r_valid & !r_query) + 3'(w_valid);
  assign reservation_ok = ((3'(move_count) + 3'(push_move) + in_flight) < 3'(MOVE_DEPTH)) & ((3'(event_count) + 3'(push_event) + in_flight) < 3'(EVENT_DEPTH));
  assign query_go = query_pending;
  assign load_go = !query_go & load_pending & reservation_ok;
  assign entry_go = !query_go & !load_go & (|entry_valid) & reservation_ok;
  assign entry_popped = entry_go ? pop_choice : '0;

  always_comb begin
    pop_superblock = '0;
    pop_delta = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pop_superblock = pop_superblock | ({SUPERBLOCK_BITS{pop_choice[e]}} & entry_superblock[e]);
      pop_delta = pop_delta | ({8{pop_choice[e]}} & entry_delta[e]);
    end
  end

  assign select_superblock = query_go ? query_held : (load_go ? load_superblock : pop_superblock);

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_pointer <= '0;
      query_pending <= 1'b0;
      load_seen <= 1'b0;
      load_done <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      pop_pointer <= entry_go ? encode_pointer(pop_choice) : pop_pointer;
      query_pending <= query_valid | (query_pending & !query_go);
      load_seen <= (load_seen & !load_done) | load_go;
      load_done <= r_valid & r_load;
      r_valid <= query_go | load_go | entry_go;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      query_held <= query_superblock;
    end
  end

  // Only the operation just ahead writes at the edge where this one reads, so one forwarding source suffices.
  always_ff @(posedge clk) begin
    r_query <= query_go;
    r_load <= load_go;
    r_load_nonzero <= load_count != 32'd0;
    r_superblock <= select_superblock;
    r_delta <= pop_delta;
    r_forward <= r_valid & !r_query & (r_superblock == select_superblock);
  end

  // COUNT REGISTER FILE
  logic [63:0] read_data;
  logic [31:0] old_count;
  logic [31:0] new_count;
  logic        write_enable;

  // Only a load of a value other than zero, or a delta other than zero, can take a count from zero into a bucket.
  assign r_adds = r_load ? r_load_nonzero : (r_delta != 8'd0);

  assign old_count = r_forward ? w_count : (r_superblock[0] ? read_data[63:32] : read_data[31:0]);
  // The delta is small: the low byte is added while the upper bits are incremented and decremented in parallel,
  // and the carry and the sign then choose.
  logic [8:0]  low_sum;
  logic [23:0] high_up;
  logic [23:0] high_down;
  logic [23:0] high;

  assign low_sum = {1'b0, old_count[7:0]} + {1'b0, r_delta};
  assign high_up = old_count[31:8] + 24'd1;
  assign high_down = old_count[31:8] - 24'd1;
  assign high = (low_sum[8] == r_delta[7]) ? old_count[31:8] : (low_sum[8] ? high_up : high_down);
  assign new_count = r_load ? load_count : {high, low_sum[7:0]};
  assign write_enable = sweep_active | (r_valid & !r_query);

  l2p_rf_count #(
    .WORDS(2 ** WORD_BITS)
  ) u_counts (
    .clk(clk),
    .read_enable(query_go | load_go | entry_go),
    .read_address(select_superblock[WORD_BITS:1]),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(sweep_active ? sweep_word : r_superblock[WORD_BITS:1]),
    .write_mask(sweep_active ? '1 : (r_superblock[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF})),
    .write_data(sweep_active ? '0 : {new_count, new_count})
  );

  // W STAGE, BUCKET AND ZERO DECISIONS
  // The shift is copied next to the bank. A shift write is refused while bucket_change_pending is high, so an
  // operation never takes its two buckets under different shifts.
  logic        w_clock;
  logic        new_zero;
  logic [4:0]  new_bucket;
  logic        move_needed;
  logic        event_needed;
  logic        free_needed;
  logic [4:0]  shift;
  logic [31:0] above_bucket;

  always_ff @(posedge clk) begin
    shift <= bucket_shift;
  end

  assign above_bucket = {32{1'b1}} << (6'(shift) + 6'd5);

  l2p_clock_gate u_w_gate (
    .clk(clk),
    .enable((r_valid & !r_query) | reset),
    .test_enable(test_enable),
    .gated_clk(w_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= r_valid & !r_query;
    end
  end

  always_ff @(posedge w_clock) begin
    w_load <= r_load;
    w_adds <= r_adds;
    w_superblock <= r_superblock;
    w_count <= new_count;
    w_old_zero <= old_count == 32'd0;
    w_old_bucket <= bucket_of(old_count, shift, above_bucket);
  end

  assign new_zero = w_count == 32'd0;
  assign new_bucket = bucket_of(w_count, shift, above_bucket);
  assign free_needed = !w_old_zero & new_zero;
  assign move_needed = w_valid & ((w_old_zero != new_zero) | (!w_old_zero & !new_zero & (w_old_bucket != new_bucket)));
  assign event_needed = w_valid & (free_needed | w_load);

  // E STAGE
  // The decisions are registered before they reach the queues' write enables.
  logic                       free_event;
  logic                       e_load;
  logic [SUPERBLOCK_BITS-1:0] e_superblock;
  logic                       e_remove;
  logic [4:0]                 e_from;
  logic                       e_add;
  logic [4:0]                 e_to;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_move <= 1'b0;
      push_event <= 1'b0;
    end else begin
      push_move <= move_needed;
      push_event <= event_needed;
    end
  end

  // Loaded on every cycle: the decision that would enable it comes too late for a clock gate.
  always_ff @(posedge clk) begin
    free_event <= free_needed;
    e_load <= w_load;
    e_superblock <= w_superblock;
    e_remove <= !w_old_zero;
    e_from <= w_old_bucket;
    e_add <= !new_zero;
    e_to <= new_bucket;
  end

  // QUERY RESULT
  // Registered in the center, straight from the forwarding multiplexer.
  assign result_valid = r_valid & r_query;
  assign result_count = old_count;

  // MOVE QUEUE
  logic [1:0]           move_write_pointer;
  logic [1:0]           move_read_pointer;
  logic [MOVE_BITS-1:0] move_queue [QUEUE_SLOTS];
  logic [MOVE_BITS-1:0] move_head;
  logic                 move_summary;

  for (genvar e = 0; e < MOVE_DEPTH; e++) begin : g_move
    logic                 entry_clock;
    logic [MOVE_BITS-1:0] entry_q;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable((push_move & (move_write_pointer == 2'(e))) | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {e_superblock, e_remove, e_from, e_add, e_to};
    end

    assign move_queue[e] = entry_q;
  end

  // Places past the depth read as zero, so that no pointer value selects outside the array.
  for (genvar e = MOVE_DEPTH; e < QUEUE_SLOTS; e++) begin : g_move_spare
    assign move_queue[e] = '0;
  end

  assign move_head = move_queue[move_read_pointer];
  assign {move_superblock, move_remove, move_from, move_add, move_to} = move_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      move_write_pointer <= '0;
      move_read_pointer <= '0;
      move_count <= '0;
      move_summary <= 1'b0;
    end else begin
      move_write_pointer <= push_move ? ring_next(move_write_pointer, MOVE_DEPTH) : move_write_pointer;
      move_read_pointer <= move_pop ? ring_next(move_read_pointer, MOVE_DEPTH) : move_read_pointer;
      move_count <= move_count + 2'(push_move) - 2'(move_pop);
      move_summary <= (move_count - 2'(move_pop)) != 2'd0;
    end
  end

  assign move_valid = move_summary;

  // EVENT QUEUE
  // A count load that frees its superblock posts one entry with both flags. seg_out sends FREE_SUPERBLOCK first and
  // clears the free flag, then COUNT_LOAD_DONE.
  logic [1:0]            event_write_pointer;
  logic [1:0]            event_read_pointer;
  logic [EVENT_BITS-1:0] event_queue [QUEUE_SLOTS];
  logic                  event_summary;
  logic                  event_strip;
  logic                  event_advance;

  assign event_advance = event_pop[0];
  assign event_strip = event_pop[1];

  for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_event
    logic                  entry_clock;
    logic                  write;
    logic                  strip;
    logic [EVENT_BITS-1:0] entry_q;

    assign write = push_event & (event_write_pointer == 2'(e));
    assign strip = event_strip & (event_read_pointer == 2'(e));

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(write | strip | reset),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= strip ? {entry_q[EVENT_BITS-1:2], 1'b0, entry_q[0]} : {e_superblock, free_event, e_load};
    end

    assign event_queue[e] = entry_q;
  end

  for (genvar e = EVENT_DEPTH; e < QUEUE_SLOTS; e++) begin : g_event_spare
    assign event_queue[e] = '0;
  end

  assign {event_superblock, event_free, event_done} = event_queue[event_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write_pointer <= '0;
      event_read_pointer <= '0;
      event_count <= '0;
      event_summary <= 1'b0;
    end else begin
      event_write_pointer <= push_event ? ring_next(event_write_pointer, EVENT_DEPTH) : event_write_pointer;
      event_read_pointer <= event_advance ? ring_next(event_read_pointer, EVENT_DEPTH) : event_read_pointer;
      event_count <= event_count + 2'(push_event) - 2'(event_advance);
      event_summary <= (event_count - 2'(event_advance)) != 2'd0;
    end
  end

  assign event_valid = event_summary;

  // BUCKET CHANGES PENDING
  // An operation in R, W or E, or a move not yet taken by the victim unit, has its bucket from the shift in force.
  // A load still at the input has not, and follows a new shift. An operation on a count that is not zero leaves the
  // population above zero until its move is taken, which refuses the write already, so R and W count only
  // operations that can take a count from zero into a bucket.
  assign bucket_change_pending = (r_valid & !r_query & r_adds) | (w_valid & w_adds) | push_move | (move_count != 2'd0);

  // IDLE
  assign idle = (group_count == 3'd0) & !(|entry_valid) & !(r_valid & !r_query) & !w_valid & !push_move & (move_count == 2'd0);

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(group_valid && (group_count == 3'(GROUP_DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push_move && (move_count == 2'(MOVE_DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push_event && (event_count == 2'(EVENT_DEPTH))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(sweep_active && (r_valid || w_valid || group_valid)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(event_strip && event_advance));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (bucket_shift == shift) || !$past(bucket_change_pending));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(w_valid && w_old_zero && !new_zero && !w_adds));

endmodule
