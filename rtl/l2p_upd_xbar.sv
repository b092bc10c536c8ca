// Update crossbar: commit landing, per-destination operation queues and bank grants.
module l2p_upd_xbar
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BITMAP_CREDITS = 3,
  parameter int COUNT_CREDITS = 4,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int UNIT_BITS = 32 - BANK_BITS,
  localparam int SUPERBLOCK_BITS = 10 - BANK_BITS,
  localparam int COUNT_PLACES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // COMMITS FROM THE MAP HALVES
  input  logic [2*NUM_BANKS-1:0]       commit_valid,
  input  logic [2*NUM_BANKS-1:0][31:0] commit_previous,
  input  logic [2*NUM_BANKS-1:0][31:0] commit_next,
  output logic [NUM_BANKS-1:0][1:0]    commit_credit,

  // BITMAP BANKS
  output logic [NUM_BANKS-1:0]                bitmap_valid,
  output logic [NUM_BANKS-1:0]                bitmap_set,
  output logic [NUM_BANKS-1:0][UNIT_BITS-1:0] bitmap_address,    // unit above the bank bits, in bank order
  input  logic [NUM_BANKS-1:0]                bitmap_taken,

  // COUNT BANKS
  output logic [NUM_BANKS-1:0]                           count_valid,
  output logic [NUM_BANKS-1:0][3:0]                      count_pair_valid,
  output logic [NUM_BANKS-1:0][3:0][SUPERBLOCK_BITS-1:0] count_pair_superblock,    // above the bank bits
  output logic [NUM_BANKS-1:0][3:0][3:0]                 count_pair_delta,
  input  logic [NUM_BANKS-1:0]                           count_taken,

  output logic idle
);

  // OPERATION SLOTS, ONE PER MAP BANK AND DESTINATION
  // A count slot holds two operations, so that a commit's decrement and increment to one bank leave the head
  // together. A bitmap slot holds one, with one spare place per map bank behind them. The count grants serve eight
  // map bank places, of which those above NUM_BANKS stay empty.
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]                         slot_valid;                      // [map bank][bitmap bank], head operation
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]                         slot_set;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0][UNIT_BITS-1:0]          slot_address;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]                         slot_grant;                      // [bitmap bank][map bank]
  logic [COUNT_PLACES-1:0][NUM_BANKS-1:0]                      count_slot_valid;                // [map bank][count bank], head operation
  logic [COUNT_PLACES-1:0][NUM_BANKS-1:0]                      count_slot_up;
  logic [COUNT_PLACES-1:0][NUM_BANKS-1:0][SUPERBLOCK_BITS-1:0] count_slot_superblock;
  logic [COUNT_PLACES-1:0][NUM_BANKS-1:0]                      count_slot_second_valid;
  logic [COUNT_PLACES-1:0][NUM_BANKS-1:0]                      count_slot_second_up;
  logic [COUNT_PLACES-1:0][NUM_BANKS-1:0][SUPERBLOCK_BITS-1:0] count_slot_second_superblock;
  logic [NUM_BANKS-1:0][COUNT_PLACES-1:0]                      count_slot_grant;                // [count bank][map bank], head taken
  logic [NUM_BANKS-1:0][COUNT_PLACES-1:0]                      count_slot_both;                 // [count bank][map bank], second taken as well
  logic [NUM_BANKS-1:0]                                        map_idle;

  // ROUND ROBIN OVER THE MAP BANKS
  // The first request at or after the pointer, else the first of all.
  function automatic logic [NUM_BANKS-1:0] lowest(input logic [NUM_BANKS-1:0] request);
    logic [NUM_BANKS-1:0] grant;
    logic                 seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      grant[i] = request[i] & !seen;
      seen = seen | request[i];
    end
    return grant;
  endfunction

  function automatic logic [NUM_BANKS-1:0] round_robin(input logic [NUM_BANKS-1:0] request, input logic [BANK_BITS-1:0] pointer);
    logic [NUM_BANKS-1:0] upper;
    upper = request & ({NUM_BANKS{1'b1}} << pointer);
    return (upper != '0) ? lowest(upper) : lowest(request);
  endfunction

  // Operations of a commit: clear, set, decrement, increment, and whether the two bitmap and the two count
  // operations share a bank.
  function automatic logic [5:0] commit_operations(input logic [31:0] previous, input logic [31:0] next);
    logic previous_mapped;
    logic next_mapped;
    logic same_superblock;
    previous_mapped = previous != UNMAPPED;
    next_mapped = next != UNMAPPED;
    same_superblock = previous[31:22] == next[31:22];
    return {previous_mapped, next_mapped, previous_mapped & !(next_mapped & same_superblock), next_mapped & !(previous_mapped & same_superblock), previous[BANK_BITS-1:0] == next[BANK_BITS-1:0], previous[22 +: BANK_BITS] == next[22 +: BANK_BITS]};
  endfunction

  function automatic logic [BANK_BITS-1:0] encode(input logic [NUM_BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (onehot[i]) begin
        index = index | BANK_BITS'(i);
      end
    end
    return index;
  endfunction

  // BANK ORDER
  // A bitmap bank reads a unit as its tag, line index and bit within the line, from the top. Address bits between
  // the bank bits and bit 3 are rotated to the top of the line index, so that a line holds 64 units 8 apart at any
  // bank count. At eight banks the unit stays as it is.
  function automatic logic [UNIT_BITS-1:0] bank_order(input logic [UNIT_BITS-1:0] unit);    // address above the bank bits
    logic [12:0] low;
    low = 13'({unit[12:0], unit[12:0]} >> (3 - BANK_BITS));
    return {unit[UNIT_BITS-1:13], low};
  endfunction

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_map

    // ARRIVAL ORDER, HALF 0 FIRST
    logic        first_valid;
    logic        second_valid;
    logic [63:0] first_commit;
    logic [63:0] second_commit;

    assign first_valid = commit_valid[2*m] | commit_valid[2*m+1];
    assign second_valid = commit_valid[2*m] & commit_valid[2*m+1];
    assign first_commit = commit_valid[2*m] ? {commit_previous[2*m], commit_next[2*m]} : {commit_previous[2*m+1], commit_next[2*m+1]};
    assign second_commit = {commit_previous[2*m+1], commit_next[2*m+1]};

    // LANDING QUEUE
    // Every arriving commit is written here, even one that goes straight to the head, so that the write side never
    // waits for the head's late retire decision. The head then skips the entry.
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  queue_count;
    logic [63:0] even_bus;
    logic [63:0] odd_bus;
    logic [7:0]  entry_write;
    logic [63:0] landing [COMMIT_CREDITS];
    logic [2:0]  second_pointer;

    assign even_bus = write_pointer[0] ? second_commit : first_commit;
    assign odd_bus = write_pointer[0] ? first_commit : second_commit;
    assign second_pointer = write_pointer + 3'd1;

    for (genvar e = 0; e < COMMIT_CREDITS; e++) begin : g_entry
      logic        entry_clock;
      logic [63:0] entry_q;

      assign entry_write[e] = (first_valid & (write_pointer == 3'(e))) | (second_valid & (second_pointer == 3'(e)));

      l2p_clock_gate u_gate (
        .clk(clk),
        .enable(entry_write[e] | reset),
        .test_enable(test_enable),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= (e % 2 == 0) ? even_bus : odd_bus;
      end

      assign landing[e] = entry_q;
    end

    // HEAD COMMIT
    logic                 head_valid;
    logic [UNIT_BITS-1:0] head_previous;        // previous address in bank order
    logic [UNIT_BITS-1:0] head_next;            // next address in bank order
    logic [NUM_BANKS-1:0] clear_bank;           // one-hot destinations, zero once sent
    logic [NUM_BANKS-1:0] set_bank;
    logic [NUM_BANKS-1:0] decrement_bank;
    logic [NUM_BANKS-1:0] increment_bank;
    logic                 same_bitmap_bank;
    logic                 same_count_bank;
    logic                 head_load;
    logic                 retire;
    logic [63:0]          head_source;
    logic [31:0]          source_previous;
    logic [31:0]          source_next;
    logic [5:0]           source_operations;
    logic [5:0]           first_operations;
    logic [5:0]           queued_operations;

    // Each half's commit is decoded before the arrival-order multiplexers, to keep the decode off the input path.
    assign first_operations = commit_valid[2*m] ? commit_operations(commit_previous[2*m], commit_next[2*m]) : commit_operations(commit_previous[2*m+1], commit_next[2*m+1]);
    assign queued_operations = commit_operations(landing[read_pointer][63:32], landing[read_pointer][31:0]);
    assign head_source = (queue_count == 4'd0) ? first_commit : landing[read_pointer];
    assign source_operations = (queue_count == 4'd0) ? first_operations : queued_operations;
    assign source_previous = head_source[63:32];
    assign source_next = head_source[31:0];
    assign head_load = (!head_valid | retire) & ((queue_count != 4'd0) | first_valid);

    // SENDING THE HEAD'S OPERATIONS
    // An operation goes when its slot, or for the bitmap the spare place, has room after this cycle's grant. The
    // second of two operations to one bank goes in the same cycle as the first when there is room for both, and
    // never ahead of it.
    logic [NUM_BANKS-1:0] bitmap_low_free;
    logic                 spare_valid;
    logic [BANK_BITS-1:0] spare_bank;
    logic [UNIT_BITS:0]   spare_q;
    logic [NUM_BANKS-1:0] spare_shift;
    logic                 spare_free;
    logic                 clear_to_low;
    logic                 clear_to_spare;
    logic                 set_to_low;
    logic                 set_to_spare;
    logic [NUM_BANKS-1:0] count_room_one;
    logic [NUM_BANKS-1:0] count_room_two;
    logic                 clear_go;
    logic                 set_go;
    logic                 decrement_go;
    logic                 increment_go;
    logic                 clear_left;
    logic                 set_left;
    logic                 decrement_left;
    logic                 increment_left;

    for (genvar j = 0; j < NUM_BANKS; j++) begin : g_room
      assign spare_shift[j] = spare_valid & (spare_bank == BANK_BITS'(j)) & slot_grant[j][m];
      assign bitmap_low_free[j] = !slot_valid[m][j] | (slot_grant[j][m] & !(spare_valid & (spare_bank == BANK_BITS'(j))));
      assign count_room_one[j] = !count_slot_second_valid[m][j] | count_slot_grant[j][m];
      assign count_room_two[j] = !count_slot_valid[m][j] | (!count_slot_second_valid[m][j] & count_slot_grant[j][m]) | count_slot_both[j][m];
    end

    // BITMAP SPARE PLACE
    // One spare place per map bank holds an operation waiting behind the one in its bank's slot, such as the set of
    // a commit whose clear went to the same bank in the same cycle. It moves into the slot when the slot is granted.
    assign spare_free = !spare_valid | (|spare_shift);
    assign clear_to_low = |(clear_bank & bitmap_low_free);
    assign clear_to_spare = |clear_bank & !clear_to_low & spare_free;
    assign set_to_low = |(set_bank & bitmap_low_free) & !(same_bitmap_bank & |clear_bank);
    assign set_to_spare = (same_bitmap_bank & |clear_bank) ? (|set_bank & clear_to_low & spare_free) : (|set_bank & !set_to_low & !clear_to_spare & spare_free);
    assign clear_go = clear_to_low | clear_to_spare;
    assign set_go = set_to_low | set_to_spare;
    assign decrement_go = |(decrement_bank & count_room_one);
    assign increment_go = (same_count_bank & |decrement_bank) ? |(increment_bank & count_room_two) : |(increment_bank & count_room_one);
    assign clear_left = |clear_bank & !clear_go;
    assign set_left = |set_bank & !set_go;
    assign decrement_left = |decrement_bank & !decrement_go;
    assign increment_left = |increment_bank & !increment_go;
    assign retire = head_valid & !clear_left & !set_left & !decrement_left & !increment_left;

    // LANDING POINTERS
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count <= '0;
      end else begin
        write_pointer <= write_pointer + 3'(first_valid) + 3'(second_valid);
        read_pointer <= read_pointer + 3'(head_load);
        queue_count <= queue_count + 4'(first_valid) + 4'(second_valid) - 4'(head_load);
      end
    end

    // HEAD REGISTER
    logic head_clock;

    l2p_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load | reset),
      .test_enable(test_enable),
      .gated_clk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_previous <= bank_order(source_previous[31:BANK_BITS]);
      head_next <= bank_order(source_next[31:BANK_BITS]);
      same_bitmap_bank <= source_operations[1];
      same_count_bank <= source_operations[0];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid <= 1'b0;
        clear_bank <= '0;
        set_bank <= '0;
        decrement_bank <= '0;
        increment_bank <= '0;
      end else if (head_load) begin
        head_valid <= 1'b1;
        clear_bank <= source_operations[5] ? NUM_BANKS'(1) << source_previous[BANK_BITS-1:0] : '0;
        set_bank <= source_operations[4] ? NUM_BANKS'(1) << source_next[BANK_BITS-1:0] : '0;
        decrement_bank <= source_operations[3] ? NUM_BANKS'(1) << source_previous[22 +: BANK_BITS] : '0;
        increment_bank <= source_operations[2] ? NUM_BANKS'(1) << source_next[22 +: BANK_BITS] : '0;
      end else begin
        head_valid <= head_valid & !retire;
        clear_bank <= clear_go ? '0 : clear_bank;
        set_bank <= set_go ? '0 : set_bank;
        decrement_bank <= decrement_go ? '0 : decrement_bank;
        increment_bank <= increment_go ? '0 : increment_bank;
      end
    end

    // COMMIT CREDITS
    // The head register is a ninth place, so the credit of a commit that finds the landing empty goes back at once
    // and the others go back as the head retires. At most one credit is held per commit beyond the first.
    logic credit_return;
    logic credit_q;

    assign credit_return = !head_valid ? first_valid : (retire & ((queue_count != 4'd0) | first_valid));

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= credit_return;
      end
    end

    assign commit_credit[m] = {1'b0, credit_q};

    // OPERATION SLOTS
    // A count slot has two places, place 0 the older. A grant takes place 0 and moves place 1 down, or takes both;
    // new operations fill the first free places, the decrement ahead of the increment.
    for (genvar j = 0; j < NUM_BANKS; j++) begin : g_slot
      logic                     bitmap_clear_in;
      logic                     bitmap_set_in;
      logic                     bitmap_valid_q;
      logic [UNIT_BITS:0]       bitmap_q;
      logic                     bitmap_clock;
      logic                     count_decrement_in;
      logic                     count_increment_in;
      logic [1:0]               count_valid_q;
      logic [1:0]               count_kept;
      logic                     count_load_low;
      logic                     count_load_high;
      logic                     count_shift;
      logic [SUPERBLOCK_BITS:0] count_first_in;
      logic [SUPERBLOCK_BITS:0] count_low_q;
      logic [SUPERBLOCK_BITS:0] count_high_q;
      logic                     count_low_clock;
      logic                     count_high_clock;

      // BITMAP SLOT
      assign bitmap_clear_in = clear_to_low & clear_bank[j];
      assign bitmap_set_in = set_to_low & set_bank[j];

      always_ff @(posedge clk) begin
        if (reset) begin
          bitmap_valid_q <= 1'b0;
        end else begin
          bitmap_valid_q <= bitmap_clear_in | bitmap_set_in | spare_shift[j] | (bitmap_valid_q & !slot_grant[j][m]);
        end
      end

      l2p_clock_gate u_bitmap_gate (
        .clk(clk),
        .enable(bitmap_clear_in | bitmap_set_in | spare_shift[j] | reset),
        .test_enable(test_enable),
        .gated_clk(bitmap_clock)
      );

      always_ff @(posedge bitmap_clock) begin
        bitmap_q <= spare_shift[j] ? spare_q : (bitmap_clear_in ? {1'b0, head_previous} : {1'b1, head_next});
      end

      // COUNT SLOT
      assign count_decrement_in = decrement_go & decrement_bank[j];
      assign count_increment_in = increment_go & increment_bank[j];
      assign count_shift = count_slot_grant[j][m] & !count_slot_both[j][m] & count_valid_q[1];
      assign count_kept = count_slot_both[j][m] ? 2'b00 : (count_slot_grant[j][m] ? {1'b0, count_valid_q[1]} : count_valid_q);
      assign count_first_in = count_decrement_in ? {1'b0, head_previous[UNIT_BITS-1:22]} : {1'b1, head_next[UNIT_BITS-1:22]};
      assign count_load_low = count_shift | (!count_kept[0] & (count_decrement_in | count_increment_in));
      assign count_load_high = (count_kept[0] & (count_decrement_in | count_increment_in)) | (count_decrement_in & count_increment_in);

      always_ff @(posedge clk) begin
        if (reset) begin
          count_valid_q <= '0;
        end else begin
          count_valid_q[0] <= count_kept[0] | count_decrement_in | count_increment_in;
          count_valid_q[1] <= count_kept[1] | (count_kept[0] & (count_decrement_in | count_increment_in)) | (count_decrement_in & count_increment_in);
        end
      end

      l2p_clock_gate u_count_low_gate (
        .clk(clk),
        .enable(count_load_low | reset),
        .test_enable(test_enable),
        .gated_clk(count_low_clock)
      );

      always_ff @(posedge count_low_clock) begin
        count_low_q <= count_kept[0] ? count_high_q : count_first_in;
      end

      l2p_clock_gate u_count_high_gate (
        .clk(clk),
        .enable(count_load_high | reset),
        .test_enable(test_enable),
        .gated_clk(count_high_clock)
      );

      always_ff @(posedge count_high_clock) begin
        count_high_q <= count_kept[0] ? count_first_in : {1'b1, head_next[UNIT_BITS-1:22]};
      end

      assign slot_valid[m][j] = bitmap_valid_q;
      assign slot_set[m][j] = bitmap_q[UNIT_BITS];
      assign slot_address[m][j] = bitmap_q[UNIT_BITS-1:0];
      assign count_slot_valid[m][j] = count_valid_q[0];
      assign count_slot_up[m][j] = count_low_q[SUPERBLOCK_BITS];
      assign count_slot_superblock[m][j] = count_low_q[SUPERBLOCK_BITS-1:0];
      assign count_slot_second_valid[m][j] = count_valid_q[1];
      assign count_slot_second_up[m][j] = count_high_q[SUPERBLOCK_BITS];
      assign count_slot_second_superblock[m][j] = count_high_q[SUPERBLOCK_BITS-1:0];
    end

    logic spare_clock;

    always_ff @(posedge clk) begin
      if (reset) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= clear_to_spare | set_to_spare | (spare_valid & !(|spare_shift));
      end
    end

    l2p_clock_gate u_spare_gate (
      .clk(clk),
      .enable(clear_to_spare | set_to_spare | reset),
      .test_enable(test_enable),
      .gated_clk(spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      spare_bank <= clear_to_spare ? encode(clear_bank) : encode(set_bank);
      spare_q <= clear_to_spare ? {1'b0, head_previous} : {1'b1, head_next};
    end

    assign map_idle[m] = !head_valid & !(|slot_valid[m]) & !spare_valid & !(|count_slot_valid[m]);

    // The front holds at most COMMIT_CREDITS commits of this bank beyond those held here.
    assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_count <= 4'(COMMIT_CREDITS));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid || (queue_count == 4'd0));
  end

  for (genvar m = NUM_BANKS; m < COUNT_PLACES; m++) begin : g_absent
    assign count_slot_valid[m] = '0;
    assign count_slot_up[m] = '0;
    assign count_slot_superblock[m] = '0;
    assign count_slot_second_valid[m] = '0;
    assign count_slot_second_up[m] = '0;
    assign count_slot_second_superblock[m] = '0;
  end

  // BITMAP GRANTS
  // Each bitmap bank takes one operation a cycle from the slot that the round robin picks, while it has credit for
  // its input queue.
  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_bitmap_grant
    logic [NUM_BANKS-1:0] request;
    logic [BANK_BITS-1:0] pointer;
    logic [1:0]           credit;
    logic                 any_grant;
    logic                 center_clock;
    logic                 grant_set;
    logic [UNIT_BITS-1:0] grant_address;
    logic                 valid_q;
    logic                 set_q;
    logic [UNIT_BITS-1:0] address_q;

    for (genvar m = 0; m < NUM_BANKS; m++) begin : g_request
      assign request[m] = slot_valid[m][j];
    end

    assign slot_grant[j] = (credit != 2'd0) ? round_robin(request, pointer) : '0;
    assign any_grant = |slot_grant[j];

    always_comb begin
      grant_set = 1'b0;
      grant_address = '0;
      for (int m = 0; m < NUM_BANKS; m++) begin
        grant_set = grant_set | (slot_grant[j][m] & slot_set[m][j]);
        grant_address = grant_address | ({UNIT_BITS{slot_grant[j][m]}} & slot_address[m][j]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer <= '0;
        credit <= 2'(BITMAP_CREDITS);
        valid_q <= 1'b0;
      end else begin
        pointer <= any_grant ? encode(slot_grant[j]) + BANK_BITS'(1) : pointer;
        credit <= credit - 2'(any_grant) + 2'(bitmap_taken[j]);
        valid_q <= any_grant;
      end
    end

    l2p_clock_gate u_center_gate (
      .clk(clk),
      .enable(any_grant | reset),
      .test_enable(test_enable),
      .gated_clk(center_clock)
    );

    always_ff @(posedge center_clock) begin
      set_q <= grant_set;
      address_q <= grant_address;
    end

    assign bitmap_valid[j] = valid_q;
    assign bitmap_set[j] = set_q;
    assign bitmap_address[j] = address_q;
  end

  // COUNT GRANTS
  // A count bank takes up to four operations a cycle, port k choosing between map banks k and k + 4, or taking map
  // bank k alone at four banks. A port whose
  // chosen slot holds two operations places the second on its partner port k ^ 1 when neither map bank of the
  // partner asks, so that a commit's decrement and increment to one bank go in one cycle. Operations of the group on
  // one superblock are merged into one pair before the group is registered.
  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_count_grant
    logic [2:0]                      credit;
    logic                            group_open;
    logic [3:0]                      prefer_high;
    logic [3:0]                      take_low;
    logic [3:0]                      take_high;
    logic [3:0]                      port_request;
    logic [3:0]                      chosen_second;
    logic [3:0]                      chosen_second_up;
    logic [3:0][SUPERBLOCK_BITS-1:0] chosen_second_superblock;
    logic [3:0]                      lend;
    logic [3:0]                      port_valid;
    logic [3:0]                      port_up;
    logic [3:0][SUPERBLOCK_BITS-1:0] port_superblock;
    logic [3:0]                      pair_valid;
    logic [3:0][3:0]                 pair_delta;
    logic                            any_port;
    logic                            center_clock;
    logic                            valid_q;
    logic [3:0]                      pair_valid_q;
    logic [3:0][SUPERBLOCK_BITS-1:0] superblock_q;
    logic [3:0][3:0]                 delta_q;

    assign group_open = credit != 3'd0;

    for (genvar k = 0; k < 4; k++) begin : g_port
      logic low_request;
      logic high_request;

      assign low_request = count_slot_valid[k][j];
      assign high_request = count_slot_valid[k+4][j];
      assign port_request[k] = low_request | high_request;
      assign take_high[k] = group_open & high_request & (!low_request | prefer_high[k]);
      assign take_low[k] = group_open & low_request & !take_high[k];
      assign chosen_second[k] = take_high[k] ? count_slot_second_valid[k+4][j] : (take_low[k] & count_slot_second_valid[k][j]);
      assign chosen_second_up[k] = take_high[k] ? count_slot_second_up[k+4][j] : count_slot_second_up[k][j];
      assign chosen_second_superblock[k] = take_high[k] ? count_slot_second_superblock[k+4][j] : count_slot_second_superblock[k][j];
    end

    for (genvar k = 0; k < 4; k++) begin : g_place
      localparam int PARTNER = k ^ 1;

      assign lend[k] = chosen_second[k] & !port_request[PARTNER];
      assign count_slot_grant[j][k] = take_low[k];
      assign count_slot_grant[j][k+4] = take_high[k];
      assign count_slot_both[j][k] = take_low[k] & lend[k];
      assign count_slot_both[j][k+4] = take_high[k] & lend[k];
      assign port_valid[k] = take_low[k] | take_high[k] | lend[PARTNER];
      assign port_up[k] = take_high[k] ? count_slot_up[k+4][j] : (take_low[k] ? count_slot_up[k][j] : chosen_second_up[PARTNER]);
      assign port_superblock[k] = take_high[k] ? count_slot_superblock[k+4][j] : (take_low[k] ? count_slot_superblock[k][j] : chosen_second_superblock[PARTNER]);
    end

    assign any_port = |port_valid;

    // MERGE WITHIN THE GROUP
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        logic earlier;
        logic [3:0] sum;
        earlier = 1'b0;
        for (int i = 0; i < k; i++) begin
          earlier = earlier | (port_valid[i] & (port_superblock[i] == port_superblock[k]));
        end
        sum = '0;
        for (int i = k; i < 4; i++) begin
          if (port_valid[i] && (port_superblock[i] == port_superblock[k])) begin
            sum = port_up[i] ? sum + 4'd1 : sum - 4'd1;
          end
        end
        pair_delta[k] = sum;
        pair_valid[k] = port_valid[k] & !earlier & (sum != 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit <= 3'(COUNT_CREDITS);
        prefer_high <= '0;
        valid_q <= 1'b0;
        pair_valid_q <= '0;
      end else begin
        credit <= credit - 3'(any_port) + 3'(count_taken[j]);
        prefer_high <= (prefer_high & ~take_high) | take_low;
        valid_q <= any_port;
        pair_valid_q <= pair_valid;
      end
    end

    l2p_clock_gate u_center_gate (
      .clk(clk),
      .enable(any_port | reset),
      .test_enable(test_enable),
      .gated_clk(center_clock)
    );

    always_ff @(posedge center_clock) begin
      superblock_q <= port_superblock;
      delta_q <= pair_delta;
    end

    assign count_valid[j] = valid_q;
    assign count_pair_valid[j] = pair_valid_q;
    assign count_pair_superblock[j] = superblock_q;
    assign count_pair_delta[j] = delta_q;
  end

  // IDLE
  assign idle = &map_idle & !(|bitmap_valid) & !(|count_valid);

  // CHECKS
  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) g_bitmap_grant[j].credit <= 2'(BITMAP_CREDITS));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) g_count_grant[j].credit <= 3'(COUNT_CREDITS));
  end

endmodule
