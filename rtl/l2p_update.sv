// Update path: op queues, bitmap, count and victim banks, and the segment streams.
module l2p_update
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic reset,                  // internal synchronous reset, second stage
  input  logic port_reset,             // first reset stage, clears port valids and readies
  input  logic ports_open,             // reset and sweep done
  input  logic sweep_active,
  input  logic [7:0] sweep_index,
  input  logic test_enable,

  // SEGMENT STREAMS
  input  logic         seg_in_tvalid,
  output logic         seg_in_tready,
  input  logic [127:0] seg_in_tdata,
  input  logic         seg_in_tlast,
  output logic         seg_out_tvalid,
  input  logic         seg_out_tready,
  output logic [127:0] seg_out_tdata,
  output logic         seg_out_tlast,

  // COMMITS FROM THE MAP HALVES
  input  logic [2*NUM_BANKS-1:0]       commit_valid,
  input  logic [2*NUM_BANKS-1:0][31:0] commit_previous,
  input  logic [2*NUM_BANKS-1:0][31:0] commit_next,
  output logic [NUM_BANKS-1:0][1:0]    commit_credit,
  output logic                         update_idle,

  // DRAIN PACKET QUERIES
  input  logic        query_valid,
  input  logic        query_bucket,      // 0 count read, 1 bucket read
  input  logic [9:0]  query_index,
  output logic        query_done,
  output logic [31:0] query_data,

  // CONFIGURATION
  input  logic [4:0]  bucket_shift,
  output logic [10:0] bucket_population,
  output logic        bucket_change_pending,

  // MAP FILL PORT TO X1
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic        fill_write,        // 1 map fill, 0 entry write-back request
  output logic [11:0] fill_slot,
  output logic [33:0] fill_word,

  // ENTRY EVENTS FROM THE MAP HALVES
  input  logic        entry_event_valid,
  input  logic        entry_event_writeback,   // 1 entry write-back, 0 map fill done
  input  logic [11:0] entry_event_slot,
  input  logic [33:0] entry_event_word,
  output logic        entry_event_credit
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int UNIT_BITS = 32 - BANK_BITS;          // unit address above the bank bits
  localparam int LINE_BITS = UNIT_BITS - 6;           // the same without the bit within the line
  localparam int ENTRY_BITS = UNIT_BITS + 5;          // outbound entry of a bitmap bank
  localparam int SUPERBLOCK_BITS = 10 - BANK_BITS;    // superblock above the bank bits
  localparam int BITMAP_QUEUE_DEPTH = 3;
  localparam int BITMAP_FIFO_DEPTH = 6;
  localparam int COUNT_GROUP_DEPTH = 3;

  // Every beat is a whole packet.
  logic unused_tlast;

  assign unused_tlast = seg_in_tlast;

  // UPDATE CROSSBAR
  logic [NUM_BANKS-1:0]                           bitmap_op_valid;
  logic [NUM_BANKS-1:0]                           bitmap_op_set;
  logic [NUM_BANKS-1:0][UNIT_BITS-1:0]            bitmap_op_address;
  logic [NUM_BANKS-1:0]                           bitmap_op_taken;
  logic [NUM_BANKS-1:0]                           count_group_valid;
  logic [NUM_BANKS-1:0][3:0]                      count_pair_valid;
  logic [NUM_BANKS-1:0][3:0][SUPERBLOCK_BITS-1:0] count_pair_superblock;
  logic [NUM_BANKS-1:0][3:0][3:0]                 count_pair_delta;
  logic [NUM_BANKS-1:0]                           count_group_taken;
  logic                                           crossbar_idle;

  l2p_upd_xbar #(
    .NUM_BANKS(NUM_BANKS),
    .BITMAP_CREDITS(BITMAP_QUEUE_DEPTH),
    .COUNT_CREDITS(COUNT_GROUP_DEPTH)
  ) u_upd_xbar (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .commit_valid(commit_valid),
    .commit_previous(commit_previous),
    .commit_next(commit_next),
    .commit_credit(commit_credit),
    .bitmap_valid(bitmap_op_valid),
    .bitmap_set(bitmap_op_set),
    .bitmap_address(bitmap_op_address),
    .bitmap_taken(bitmap_op_taken),
    .count_valid(count_group_valid),
    .count_pair_valid(count_pair_valid),
    .count_pair_superblock(count_pair_superblock),
    .count_pair_delta(count_pair_delta),
    .count_taken(count_group_taken),
    .idle(crossbar_idle)
  );

  // SEGMENT STREAM IN
  logic [NUM_BANKS-1:0]       bitmap_packet_valid;
  logic [NUM_BANKS-1:0]       count_packet_valid;
  logic [3:0]                 packet_type;
  logic [LINE_BITS-1:0]       packet_line;
  logic [SUPERBLOCK_BITS-1:0] packet_superblock;
  logic [63:0]                packet_data;
  logic [NUM_BANKS-1:0]       bitmap_packet_done;
  logic [NUM_BANKS-1:0]       count_packet_done;

  l2p_seg_in #(
    .NUM_BANKS(NUM_BANKS)
  ) u_seg_in (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .ports_open(ports_open),
    .test_enable(test_enable),
    .seg_in_tvalid(seg_in_tvalid),
    .seg_in_tready(seg_in_tready),
    .seg_in_tdata(seg_in_tdata),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_write(fill_write),
    .fill_slot(fill_slot),
    .fill_word(fill_word),
    .bitmap_packet_valid(bitmap_packet_valid),
    .count_packet_valid(count_packet_valid),
    .packet_type(packet_type),
    .packet_line(packet_line),
    .packet_superblock(packet_superblock),
    .packet_data(packet_data),
    .bitmap_done(bitmap_packet_done),
    .count_done(count_packet_done)
  );

  // BITMAP BANKS
  logic [NUM_BANKS-1:0]                      bitmap_out_valid;
  logic [NUM_BANKS-1:0][1:0]                 bitmap_out_records;
  logic [NUM_BANKS-1:0]                      bitmap_out_complete;
  logic [NUM_BANKS-1:0][2:0][ENTRY_BITS-1:0] bitmap_out_entry;
  logic [NUM_BANKS-1:0][63:0]                bitmap_out_writeback;
  logic [NUM_BANKS-1:0][1:0]                 bitmap_out_pop;
  logic [NUM_BANKS-1:0]                      bitmap_idle;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bitmap_bank
    l2p_bitmap_bank #(
      .NUM_BANKS(NUM_BANKS),
      .OP_DEPTH(BITMAP_QUEUE_DEPTH),
      .FIFO_DEPTH(BITMAP_FIFO_DEPTH)
    ) u_bitmap_bank (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .sweep_active(sweep_active),
      .sweep_line(sweep_index[6:0]),
      .op_valid(bitmap_op_valid[i]),
      .op_set(bitmap_op_set[i]),
      .op_address(bitmap_op_address[i]),
      .op_taken(bitmap_op_taken[i]),
      .line_valid(bitmap_packet_valid[i]),
      .line_type(packet_type),
      .line_address(packet_line),
      .line_bits(packet_data),
      .line_done(bitmap_packet_done[i]),
      .out_valid(bitmap_out_valid[i]),
      .out_records(bitmap_out_records[i]),
      .out_complete(bitmap_out_complete[i]),
      .out_entry(bitmap_out_entry[i]),
      .out_writeback(bitmap_out_writeback[i]),
      .out_pop(bitmap_out_pop[i]),
      .idle(bitmap_idle[i])
    );
  end

  // COUNT BANKS
  logic [NUM_BANKS-1:0]                      count_query_valid;
  logic [NUM_BANKS-1:0]                      count_result_valid;
  logic [NUM_BANKS-1:0][31:0]                count_result;
  logic [NUM_BANKS-1:0]                      move_valid;
  logic [NUM_BANKS-1:0][SUPERBLOCK_BITS-1:0] move_superblock;
  logic [NUM_BANKS-1:0]                      move_remove;
  logic [NUM_BANKS-1:0][4:0]                 move_from;
  logic [NUM_BANKS-1:0]                      move_add;
  logic [NUM_BANKS-1:0][4:0]                 move_to;
  logic [NUM_BANKS-1:0]                      move_pop;
  logic [NUM_BANKS-1:0]                      event_valid;
  logic [NUM_BANKS-1:0][SUPERBLOCK_BITS-1:0] event_superblock;
  logic [NUM_BANKS-1:0]                      event_free;
  logic [NUM_BANKS-1:0]                      event_done;
  logic [NUM_BANKS-1:0][1:0]                 event_pop;
  logic [NUM_BANKS-1:0]                      count_idle;
  logic [NUM_BANKS-1:0]                      count_change_pending;
  logic                                      query_held;
  logic                                      query_held_bucket;
  logic [9:0]                                query_held_index;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_count_bank
    assign count_query_valid[i] = query_held & !query_held_bucket & (query_held_index[BANK_BITS-1:0] == BANK_BITS'(i));

    l2p_count_bank #(
      .NUM_BANKS(NUM_BANKS),
      .GROUP_DEPTH(COUNT_GROUP_DEPTH)
    ) u_count_bank (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .sweep_active(sweep_active),
      .sweep_word(sweep_index[SUPERBLOCK_BITS-2:0]),
      .bucket_shift(bucket_shift),
      .group_valid(count_group_valid[i]),
      .pair_valid(count_pair_valid[i]),
      .pair_superblock(count_pair_superblock[i]),
      .pair_delta(count_pair_delta[i]),
      .group_taken(count_group_taken[i]),
      .load_valid(count_packet_valid[i]),
      .load_superblock(packet_superblock),
      .load_count(packet_data[31:0]),
      .load_done(count_packet_done[i]),
      .query_valid(count_query_valid[i]),
      .query_superblock(query_held_index[9:BANK_BITS]),
      .result_valid(count_result_valid[i]),
      .result_count(count_result[i]),
      .move_valid(move_valid[i]),
      .move_superblock(move_superblock[i]),
      .move_remove(move_remove[i]),
      .move_from(move_from[i]),
      .move_add(move_add[i]),
      .move_to(move_to[i]),
      .move_pop(move_pop[i]),
      .bucket_change_pending(count_change_pending[i]),
      .event_valid(event_valid[i]),
      .event_superblock(event_superblock[i]),
      .event_free(event_free[i]),
      .event_done(event_done[i]),
      .event_pop(event_pop[i]),
      .idle(count_idle[i])
    );
  end

  // VICTIM BUCKETS
  assign bucket_change_pending = |count_change_pending;

  logic        victim_result_valid;
  logic [31:0] victim_result;
  logic        victim_idle;

  l2p_victim #(
    .NUM_BANKS(NUM_BANKS)
  ) u_victim (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .sweep_active(sweep_active),
    .sweep_index(sweep_index),
    .move_valid(move_valid),
    .move_superblock(move_superblock),
    .move_remove(move_remove),
    .move_from(move_from),
    .move_add(move_add),
    .move_to(move_to),
    .move_pop(move_pop),
    .query_valid(query_held & query_held_bucket),
    .query_index(query_held_index),
    .result_valid(victim_result_valid),
    .result_word(victim_result),
    .population(bucket_population),
    .idle(victim_idle)
  );

  // SEGMENT STREAM OUT
  l2p_seg_out #(
    .NUM_BANKS(NUM_BANKS)
  ) u_seg_out (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .test_enable(test_enable),
    .seg_out_tvalid(seg_out_tvalid),
    .seg_out_tready(seg_out_tready),
    .seg_out_tdata(seg_out_tdata),
    .seg_out_tlast(seg_out_tlast),
    .bitmap_valid(bitmap_out_valid),
    .bitmap_records(bitmap_out_records),
    .bitmap_complete(bitmap_out_complete),
    .bitmap_entry(bitmap_out_entry),
    .bitmap_writeback(bitmap_out_writeback),
    .bitmap_pop(bitmap_out_pop),
    .event_valid(event_valid),
    .event_superblock(event_superblock),
    .event_free(event_free),
    .event_done(event_done),
    .event_pop(event_pop),
    .entry_event_valid(entry_event_valid),
    .entry_event_writeback(entry_event_writeback),
    .entry_event_slot(entry_event_slot),
    .entry_event_word(entry_event_word),
    .entry_event_credit(entry_event_credit)
  );

  // QUERIES
  // The query is registered in the center, then at the bank; the answer comes back from the bank's forwarding
  // multiplexer or the bucket macro and is registered here.
  logic        answer_valid;
  logic [31:0] answer;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_held <= 1'b0;
    end else begin
      query_held <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      query_held_bucket <= query_bucket;
      query_held_index <= query_index;
    end
  end

  always_comb begin
    answer_valid = victim_result_valid;
    answer = victim_result_valid ? victim_result : 32'd0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      answer_valid = answer_valid | count_result_valid[i];
      answer = answer | (count_result_valid[i] ? count_result[i] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      query_done <= 1'b0;
    end else begin
      query_done <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      query_data <= answer;
    end
  end

  // IDLE
  // The units' idle terms are taken together in one cycle and registered; the commits of that cycle and the next
  // are then excluded explicitly.
  logic units_idle;
  logic commit_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      units_idle <= 1'b0;
      commit_seen <= 1'b0;
      update_idle <= 1'b0;
    end else begin
      units_idle <= crossbar_idle & (&bitmap_idle) & (&count_idle) & victim_idle;
      commit_seen <= |commit_valid;
      update_idle <= units_idle & !(|commit_valid) & !commit_seen;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (({count_result_valid, victim_result_valid} & ({count_result_valid, victim_result_valid} - (NUM_BANKS + 1)'(1))) == '0));

endmodule
