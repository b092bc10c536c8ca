// Victim buckets: membership bitmaps of the 32 buckets, updated from the count banks' bucket moves.
module l2p_victim #(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int SUPERBLOCK_BITS = 10 - BANK_BITS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  // BUCKET MOVES FROM THE COUNT BANKS
  input  logic [NUM_BANKS-1:0]                      move_valid,
  input  logic [NUM_BANKS-1:0][SUPERBLOCK_BITS-1:0] move_superblock,    // above the bank bits
  input  logic [NUM_BANKS-1:0]                      move_remove,
  input  logic [NUM_BANKS-1:0][4:0]                 move_from,
  input  logic [NUM_BANKS-1:0]                      move_add,
  input  logic [NUM_BANKS-1:0][4:0]                 move_to,
  output logic [NUM_BANKS-1:0]                      move_pop,

  // BUCKET QUERY
  input  logic        query_valid,
  input  logic [9:0]  query_index,           // bucket and word of 32 superblocks
  output logic        result_valid,
  output logic [31:0] result_word,

  output logic [10:0] population,
  output logic        idle
);

  // MOVE SELECTION
  // A count bank sees its pop one cycle late, so a bank just picked is skipped in the next cycle.
  logic [BANK_BITS-1:0] pointer;
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] choice;
  logic                 take;
  logic                 move_held;
  logic                 move_complete;

  assign eligible = move_valid & ~move_pop;

  // The first eligible bank at or after the pointer, else the first of all.
  always_comb begin
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] candidates;
    logic                 seen;
    upper = eligible & ({NUM_BANKS{1'b1}} << pointer);
    candidates = (upper != '0) ? upper : eligible;
    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      choice[b] = candidates[b] & !seen;
      seen = seen | candidates[b];
    end
  end

  assign take = (|eligible) & (!move_held | move_complete);

  // MOVE REGISTER
  logic [9:0]                 held_superblock;
  logic [4:0]                 held_from;
  logic [4:0]                 held_to;
  logic                       joins;
  logic                       leaves;
  logic                       remove_pending;
  logic                       add_pending;
  logic [SUPERBLOCK_BITS-1:0] chosen_superblock;
  logic                       chosen_remove;
  logic [4:0]                 chosen_from;
  logic                       chosen_add;
  logic [4:0]                 chosen_to;
  logic [BANK_BITS-1:0]       chosen_bank;
  logic                       move_clock;

  always_comb begin
    chosen_superblock = '0;
    chosen_remove = 1'b0;
    chosen_from = '0;
    chosen_add = 1'b0;
    chosen_to = '0;
    chosen_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen_superblock = chosen_superblock | ({SUPERBLOCK_BITS{choice[b]}} & move_superblock[b]);
      chosen_remove = chosen_remove | (choice[b] & move_remove[b]);
      chosen_from = chosen_from | ({5{choice[b]}} & move_from[b]);
      chosen_add = chosen_add | (choice[b] & move_add[b]);
      chosen_to = chosen_to | ({5{choice[b]}} & move_to[b]);
      chosen_bank = chosen_bank | ({BANK_BITS{choice[b]}} & BANK_BITS'(b));
    end
  end

  l2p_clock_gate u_move_gate (
    .clk(clk),
    .enable(take | reset),
    .test_enable(test_enable),
    .gated_clk(move_clock)
  );

  always_ff @(posedge move_clock) begin
    held_superblock <= {chosen_superblock, chosen_bank};
    held_from <= chosen_from;
    held_to <= chosen_to;
  end

  // DISPATCH TO THE TWO MACROS
  // Buckets 0 to 15 live in the low macro and 16 to 31 in the high one. When both changes of a move go to one macro,
  // the removal goes first.
  logic [1:0]       change_full;
  logic [1:0]       change_push;
  logic [1:0][14:0] change_entry;
  logic             remove_go;
  logic             add_go;

  assign remove_go = remove_pending & !change_full[held_from[4]];
  assign add_go = add_pending & !change_full[held_to[4]] & !(remove_pending & (held_from[4] == held_to[4]));
  assign move_complete = move_held & (!remove_pending | remove_go) & (!add_pending | add_go);

  for (genvar h = 0; h < 2; h++) begin : g_dispatch
    assign change_push[h] = (remove_go & (held_from[4] == 1'(h))) | (add_go & (held_to[4] == 1'(h)));
    assign change_entry[h] = (remove_go & (held_from[4] == 1'(h))) ? {held_from[3:0], held_superblock[9:6], held_superblock[5:0], 1'b0} : {held_to[3:0], held_superblock[9:6], held_superblock[5:0], 1'b1};
  end

  assign joins = take & chosen_add & !chosen_remove;
  assign leaves = take & chosen_remove & !chosen_add;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      move_pop <= '0;
      move_held <= 1'b0;
      remove_pending <= 1'b0;
      add_pending <= 1'b0;
      population <= '0;
    end else begin
      pointer <= take ? chosen_bank + BANK_BITS'(1) : pointer;
      move_pop <= take ? choice : '0;
      move_held <= take | (move_held & !move_complete);
      remove_pending <= take ? chosen_remove : (remove_pending & !remove_go);
      add_pending <= take ? chosen_add : (add_pending & !add_go);
      population <= population + 11'(joins) - 11'(leaves);
    end
  end

  // QUERY
  logic             query_pending;
  logic [9:0]       query_held;
  logic [1:0]       query_issue;
  logic [1:0]       query_capture;
  logic [1:0][63:0] macro_read;

  always_ff @(posedge clk) begin
    if (query_valid) begin
      query_held <= query_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      query_pending <= 1'b0;
      query_capture <= '0;
    end else begin
      query_pending <= query_valid | (query_pending & !(|query_issue));
      query_capture <= query_issue;
    end
  end

  // Bit i of the answer is superblock 32 x word + i, the half of the 64-bit row that word bit 0 selects. The word is
  // registered in the center, straight from the macro.
  assign result_valid = |query_capture;
  assign result_word = query_held[0] ? macro_read[query_capture[1]][63:32] : macro_read[query_capture[1]][31:0];

  // MACRO ENGINES
  // Each change is a read in one cycle and a write in the next. A change to the row written last takes the word kept
  // from that write and is written at once, without a read.
  logic [1:0]       engine_idle;
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_address;
  logic [1:0][63:0] macro_data;

  for (genvar h = 0; h < 2; h++) begin : g_engine
    logic        write_phase;
    logic        forward_valid;
    logic [7:0]  forward_row;
    logic [63:0] forward_word;
    logic        fifo_read_pointer;
    logic        fifo_write_pointer;
    logic [1:0]  fifo_count;
    logic [14:0] fifo [2];
    logic [14:0] head;
    logic [7:0]  head_row;
    logic [5:0]  head_bit;
    logic        head_set;
    logic        forward_hit;
    logic        issue_read;
    logic        write_forwarded;
    logic        write_read;
    logic        pop;
    logic [63:0] base_word;
    logic [63:0] new_word;
    logic        forward_clock;

    // CHANGE QUEUE
    for (genvar e = 0; e < 2; e++) begin : g_fifo
      logic        entry_clock;
      logic [14:0] entry_q;

      l2p_clock_gate u_gate (
        .clk(clk),
        .enable((change_push[h] & (fifo_write_pointer == 1'(e))) | reset),
        .test_enable(test_enable),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= change_entry[h];
      end

      assign fifo[e] = entry_q;
    end

    assign change_full[h] = fifo_count == 2'd2;
    assign head = fifo[fifo_read_pointer];
    assign head_row = head[14:7];
    assign head_bit = head[6:1];
    assign head_set = head[0];

    // PORT SCHEDULE
    assign forward_hit = forward_valid & (forward_row == head_row);
    assign query_issue[h] = !sweep_active & !write_phase & query_pending & (query_held[9] == 1'(h));
    assign write_read = !sweep_active & write_phase;
    assign write_forwarded = !sweep_active & !write_phase & !query_issue[h] & (fifo_count != 2'd0) & forward_hit;
    assign issue_read = !sweep_active & !write_phase & !query_issue[h] & (fifo_count != 2'd0) & !forward_hit;
    assign pop = write_read | write_forwarded;

    assign base_word = write_phase ? macro_read[h] : forward_word;
    assign new_word = head_set ? (base_word | (64'(1) << head_bit)) : (base_word & ~(64'(1) << head_bit));

    assign macro_enable[h] = sweep_active | query_issue[h] | write_read | write_forwarded | issue_read;
    assign macro_write[h] = sweep_active | write_read | write_forwarded;
    assign macro_address[h] = sweep_active ? sweep_index : (query_issue[h] ? {query_held[8:5], query_held[4:1]} : head_row);
    assign macro_data[h] = sweep_active ? 64'd0 : new_word;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_phase <= 1'b0;
        forward_valid <= 1'b0;
        fifo_read_pointer <= 1'b0;
        fifo_write_pointer <= 1'b0;
        fifo_count <= '0;
      end else begin
        write_phase <= issue_read;
        forward_valid <= !sweep_active & (forward_valid | pop);
        fifo_read_pointer <= fifo_read_pointer ^ pop;
        fifo_write_pointer <= fifo_write_pointer ^ change_push[h];
        fifo_count <= fifo_count + 2'(change_push[h]) - 2'(pop);
      end
    end

    l2p_clock_gate u_forward_gate (
      .clk(clk),
      .enable(pop | reset),
      .test_enable(test_enable),
      .gated_clk(forward_clock)
    );

    always_ff @(posedge forward_clock) begin
      forward_row <= head_row;
      forward_word <= new_word;
    end

    assign engine_idle[h] = !write_phase & (fifo_count == 2'd0);
  end

  // BUCKET MACROS
  l2p_sram_victim u_low (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(macro_data[0]),
    .read_data(macro_read[0])
  );

  l2p_sram_victim u_high (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(macro_data[1]),
    .read_data(macro_read[1])
  );

  // IDLE
  assign idle = !move_held & (&engine_idle);

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(sweep_active && move_held));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && chosen_add && chosen_remove && (chosen_from == chosen_to)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) population <= 11'd1024);

endmodule
