// Lampeter-L2P map-update engine.
module l2p
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // HOST LANE, WEST
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [95:0]  host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [39:0]  host_rsp_data,

  // RELOCATION LANE, EAST
  input  logic         rel_req_valid,
  output logic         rel_req_ready,
  input  logic [95:0]  rel_req_data,
  output logic         rel_rsp_valid,
  input  logic         rel_rsp_ready,
  output logic [39:0]  rel_rsp_data,

  // SEGMENT STREAMS, NORTH
  input  logic         seg_in_tvalid,
  output logic         seg_in_tready,
  input  logic [127:0] seg_in_tdata,
  input  logic         seg_in_tlast,
  output logic         seg_out_tvalid,
  input  logic         seg_out_tready,
  output logic [127:0] seg_out_tdata,
  output logic         seg_out_tlast,

  // SCAN, SOUTH
  input  logic         scan_en,
  // The chains are stitched after synthesis, so scan_in has no load in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  localparam int HALVES = 2 * NUM_BANKS;
  localparam int HALF_BITS = $clog2(HALVES);

  // A line of the bitmap is 64 units 8 apart, so the bitmap banks take at most address bits 2:0. At fewer than four
  // banks a count bank would need more than the 256 counts of the kit's largest two-port register file.
  if ((NUM_BANKS != 4) && (NUM_BANKS != 8)) begin : g_bank_count_check
    $error("l2p: NUM_BANKS must be 4 or 8");
  end

  // RESET AND SWEEP
  logic       port_reset;
  logic       reset;
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       ports_open;

  l2p_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .port_reset(port_reset),
    .reset(reset),
    .sweep_active(sweep_active),
    .sweep_index(sweep_index),
    .ports_open(ports_open)
  );

  // SCAN
  logic test_enable;

  assign test_enable = scan_en;
  assign scan_out = '0;

  // REQUEST LANES
  logic        host_head_valid;
  logic [95:0] host_head_data;
  logic        host_pop;
  logic        host_response_valid;
  logic [39:0] host_response_data;
  logic        host_credit_return;
  logic        rel_head_valid;
  logic [95:0] rel_head_data;
  logic        rel_pop;
  logic        rel_response_valid;
  logic [39:0] rel_response_data;
  logic        rel_credit_return;

  l2p_lane u_host_lane (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .ports_open(ports_open),
    .test_enable(test_enable),
    .req_valid(host_req_valid),
    .req_ready(host_req_ready),
    .req_data(host_req_data),
    .head_valid(host_head_valid),
    .head_data(host_head_data),
    .head_pop(host_pop),
    .rsp_valid(host_rsp_valid),
    .rsp_ready(host_rsp_ready),
    .rsp_data(host_rsp_data),
    .response_valid(host_response_valid),
    .response_data(host_response_data),
    .credit_return(host_credit_return)
  );

  l2p_lane u_rel_lane (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .ports_open(ports_open),
    .test_enable(test_enable),
    .req_valid(rel_req_valid),
    .req_ready(rel_req_ready),
    .req_data(rel_req_data),
    .head_valid(rel_head_valid),
    .head_data(rel_head_data),
    .head_pop(rel_pop),
    .rsp_valid(rel_rsp_valid),
    .rsp_ready(rel_rsp_ready),
    .rsp_data(rel_rsp_data),
    .response_valid(rel_response_valid),
    .response_data(rel_response_data),
    .credit_return(rel_credit_return)
  );

  // CONFIGURATION
  logic [1:0]  config_register;
  logic        config_write;
  logic [4:0]  config_value;
  logic [31:0] config_read_data;
  logic        shift_write_allowed;
  logic [10:0] bucket_population;
  logic        bucket_change_pending;
  logic [4:0]  bucket_shift;

  l2p_cfg #(
    .NUM_BANKS(NUM_BANKS)
  ) u_cfg (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .config_register(config_register),
    .config_write(config_write),
    .config_value(config_value),
    .config_read_data(config_read_data),
    .shift_write_allowed(shift_write_allowed),
    .bucket_population(bucket_population),
    .bucket_change_pending(bucket_change_pending),
    .bucket_shift(bucket_shift)
  );

  // X1
  logic                       fill_valid;
  logic                       fill_ready;
  logic                       fill_write;
  logic [11:0]                fill_slot;
  logic [33:0]                fill_word;
  logic                       entry_event_credit;
  logic [HALVES-1:0]          grant_host;
  logic [HALVES-1:0]          grant_rel;
  logic [HALVES-1:0]          grant_fill;
  logic [1:0]                 host_kind;
  logic [7:0]                 host_entry;
  logic [31:0]                host_old;
  logic [31:0]                host_new;
  logic [1:0]                 rel_kind;
  logic [7:0]                 rel_entry;
  logic [31:0]                rel_old;
  logic [31:0]                rel_new;
  logic                       fill_x1_write;
  logic [7:0]                 fill_x1_entry;
  logic [33:0]                fill_x1_word;
  logic                       host_tag_valid;
  logic                       host_tag_rejected;
  logic [5:0]                 host_tag_id;
  logic [HALF_BITS-1:0]       host_tag_half;
  logic                       rel_tag_valid;
  logic                       rel_tag_rejected;
  logic [5:0]                 rel_tag_id;
  logic [HALF_BITS-1:0]       rel_tag_half;
  logic                       fill_tag_valid;
  logic [11:0]                fill_tag_slot;
  logic                       fill_tag_bankless;
  logic [HALVES-1:0][1:0]     half_credit_return;
  logic [NUM_BANKS-1:0][1:0]  commit_credit;
  logic [HALVES-1:0]          commit_refund;
  logic                       update_idle;
  logic                       query_valid;
  logic                       query_bucket;
  logic [9:0]                 query_index;
  logic                       query_done;
  logic [31:0]                query_data;
  logic                       drain_response_valid;
  logic [39:0]                drain_response_data;

  l2p_req_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_req_xbar (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .host_head_valid(host_head_valid),
    .host_head_data(host_head_data),
    .host_pop(host_pop),
    .rel_head_valid(rel_head_valid),
    .rel_head_data(rel_head_data),
    .rel_pop(rel_pop),
    .host_credit_return(host_credit_return),
    .rel_credit_return(rel_credit_return),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_write(fill_write),
    .fill_slot(fill_slot),
    .fill_word(fill_word),
    .entry_event_credit(entry_event_credit),
    .grant_host(grant_host),
    .grant_rel(grant_rel),
    .grant_fill(grant_fill),
    .host_kind(host_kind),
    .host_entry(host_entry),
    .host_old(host_old),
    .host_new(host_new),
    .rel_kind(rel_kind),
    .rel_entry(rel_entry),
    .rel_old(rel_old),
    .rel_new(rel_new),
    .fill_x1_write(fill_x1_write),
    .fill_x1_entry(fill_x1_entry),
    .fill_x1_word(fill_x1_word),
    .host_tag_valid(host_tag_valid),
    .host_tag_rejected(host_tag_rejected),
    .host_tag_id(host_tag_id),
    .host_tag_half(host_tag_half),
    .rel_tag_valid(rel_tag_valid),
    .rel_tag_rejected(rel_tag_rejected),
    .rel_tag_id(rel_tag_id),
    .rel_tag_half(rel_tag_half),
    .fill_tag_valid(fill_tag_valid),
    .fill_tag_slot(fill_tag_slot),
    .fill_tag_bankless(fill_tag_bankless),
    .half_credit_return(half_credit_return),
    .commit_credit(commit_credit),
    .commit_refund(commit_refund),
    .update_idle(update_idle),
    .query_valid(query_valid),
    .query_bucket(query_bucket),
    .query_index(query_index),
    .query_done(query_done),
    .query_data(query_data),
    .config_register(config_register),
    .config_write(config_write),
    .config_value(config_value),
    .config_read_data(config_read_data),
    .shift_write_allowed(shift_write_allowed),
    .drain_response_valid(drain_response_valid),
    .drain_response_data(drain_response_data)
  );

  // MAP BANKS
  logic [HALVES-1:0][1:0]  result_status;
  logic [HALVES-1:0][33:0] result_before;
  logic [HALVES-1:0][31:0] result_after;
  logic [HALVES-1:0]       result_commit;
  logic [HALVES-1:0]       result_refund;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_map_bank
    l2p_map_bank u_map_bank (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .sweep_active(sweep_active),
      .sweep_index(sweep_index),
      .grant_host(grant_host[2*i+1:2*i]),
      .grant_rel(grant_rel[2*i+1:2*i]),
      .grant_fill(grant_fill[2*i+1:2*i]),
      .host_kind(host_kind),
      .host_entry(host_entry),
      .host_old(host_old),
      .host_new(host_new),
      .rel_kind(rel_kind),
      .rel_entry(rel_entry),
      .rel_old(rel_old),
      .rel_new(rel_new),
      .fill_write(fill_x1_write),
      .fill_entry(fill_x1_entry),
      .fill_word(fill_x1_word),
      .result_status(result_status[2*i+1:2*i]),
      .result_before(result_before[2*i+1:2*i]),
      .result_after(result_after[2*i+1:2*i]),
      .result_commit(result_commit[2*i+1:2*i]),
      .result_refund(result_refund[2*i+1:2*i]),
      .credit_return(half_credit_return[2*i+1:2*i])
    );
  end

  // X2
  logic [HALVES-1:0]       commit_valid;
  logic [HALVES-1:0][31:0] commit_previous;
  logic [HALVES-1:0][31:0] commit_next;
  logic                    entry_event_valid;
  logic                    entry_event_writeback;
  logic [11:0]             entry_event_slot;
  logic [33:0]             entry_event_word;

  l2p_rsp_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_rsp_xbar (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .host_tag_valid(host_tag_valid),
    .host_tag_rejected(host_tag_rejected),
    .host_tag_id(host_tag_id),
    .host_tag_half(host_tag_half),
    .rel_tag_valid(rel_tag_valid),
    .rel_tag_rejected(rel_tag_rejected),
    .rel_tag_id(rel_tag_id),
    .rel_tag_half(rel_tag_half),
    .fill_tag_valid(fill_tag_valid),
    .fill_tag_write(fill_x1_write),
    .fill_tag_slot(fill_tag_slot),
    .fill_tag_bankless(fill_tag_bankless),
    .result_status(result_status),
    .result_before(result_before),
    .result_after(result_after),
    .result_commit(result_commit),
    .result_refund(result_refund),
    .drain_response_valid(drain_response_valid),
    .drain_response_data(drain_response_data),
    .host_response_valid(host_response_valid),
    .host_response_data(host_response_data),
    .rel_response_valid(rel_response_valid),
    .rel_response_data(rel_response_data),
    .commit_valid(commit_valid),
    .commit_previous(commit_previous),
    .commit_next(commit_next),
    .commit_refund(commit_refund),
    .entry_event_valid(entry_event_valid),
    .entry_event_writeback(entry_event_writeback),
    .entry_event_slot(entry_event_slot),
    .entry_event_word(entry_event_word)
  );

  // UPDATE PATH
  l2p_update #(
    .NUM_BANKS(NUM_BANKS)
  ) u_update (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .ports_open(ports_open),
    .sweep_active(sweep_active),
    .sweep_index(sweep_index),
    .test_enable(test_enable),
    .seg_in_tvalid(seg_in_tvalid),
    .seg_in_tready(seg_in_tready),
    .seg_in_tdata(seg_in_tdata),
    .seg_in_tlast(seg_in_tlast),
    .seg_out_tvalid(seg_out_tvalid),
    .seg_out_tready(seg_out_tready),
    .seg_out_tdata(seg_out_tdata),
    .seg_out_tlast(seg_out_tlast),
    .commit_valid(commit_valid),
    .commit_previous(commit_previous),
    .commit_next(commit_next),
    .commit_credit(commit_credit),
    .update_idle(update_idle),
    .query_valid(query_valid),
    .query_bucket(query_bucket),
    .query_index(query_index),
    .query_done(query_done),
    .query_data(query_data),
    .bucket_shift(bucket_shift),
    .bucket_population(bucket_population),
    .bucket_change_pending(bucket_change_pending),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_write(fill_write),
    .fill_slot(fill_slot),
    .fill_word(fill_word),
    .entry_event_valid(entry_event_valid),
    .entry_event_writeback(entry_event_writeback),
    .entry_event_slot(entry_event_slot),
    .entry_event_word(entry_event_word),
    .entry_event_credit(entry_event_credit)
  );

endmodule
