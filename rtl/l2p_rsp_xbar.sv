// Center register X2: responses on their way back to the lanes, commits and entry events to the update path.
module l2p_rsp_xbar
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int HALVES = 2 * NUM_BANKS,
  localparam int HALF_BITS = $clog2(HALVES)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // X1 TAGS
  input  logic        host_tag_valid,
  input  logic        host_tag_rejected,
  input  logic [5:0]  host_tag_id,
  input  logic [HALF_BITS-1:0] host_tag_half,
  input  logic        rel_tag_valid,
  input  logic        rel_tag_rejected,
  input  logic [5:0]  rel_tag_id,
  input  logic [HALF_BITS-1:0] rel_tag_half,
  input  logic        fill_tag_valid,
  input  logic        fill_tag_write,
  input  logic [11:0] fill_tag_slot,
  input  logic        fill_tag_bankless,

  // B1 RESULTS OF THE HALVES
  input  logic [HALVES-1:0][1:0]  result_status,
  input  logic [HALVES-1:0][33:0] result_before,  // entry word before the request, parity included
  input  logic [HALVES-1:0][31:0] result_after,
  input  logic [HALVES-1:0]       result_commit,
  input  logic [HALVES-1:0]       result_refund,  // write, trim or relocation that did not commit

  // DRAIN RESPONSE
  input  logic        drain_response_valid,
  input  logic [39:0] drain_response_data,

  // TO THE LANES
  output logic        host_response_valid,
  output logic [39:0] host_response_data,
  output logic        rel_response_valid,
  output logic [39:0] rel_response_data,

  // TO THE UPDATE PATH AND X1
  output logic [HALVES-1:0]       commit_valid,
  output logic [HALVES-1:0][31:0] commit_previous,
  output logic [HALVES-1:0][31:0] commit_next,
  output logic [HALVES-1:0]       commit_refund,
  output logic        entry_event_valid,
  output logic        entry_event_writeback,
  output logic [11:0] entry_event_slot,
  output logic [33:0] entry_event_word
);

  localparam int LANES = 2;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int DELAY = 3;                 // B0, macro and B1 stages between X1 and X2

  // TAG DELAY
  // Requests never stall after X1, so the tags wait here for the fixed time that the halves take.
  logic [DELAY-1:0][LANES-1:0] tag_valid;
  logic [LANES-1:0]     tag_rejected [DELAY];
  logic [5:0]           tag_id [DELAY][LANES];
  logic [HALF_BITS-1:0] tag_half [DELAY][LANES];
  logic [DELAY-1:0]     fill_valid;
  logic                 fill_write [DELAY];
  logic [11:0]          fill_slot [DELAY];
  logic                 fill_bankless [DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      fill_valid <= '0;
    end else begin
      tag_valid[0] <= {rel_tag_valid, host_tag_valid};
      fill_valid[0] <= fill_tag_valid;
      for (int stage = 1; stage < DELAY; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        fill_valid[stage] <= fill_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_rejected[0] <= {rel_tag_rejected, host_tag_rejected};
    tag_id[0][0] <= host_tag_id;
    tag_id[0][1] <= rel_tag_id;
    tag_half[0][0] <= host_tag_half;
    tag_half[0][1] <= rel_tag_half;
    fill_write[0] <= fill_tag_write;
    fill_slot[0] <= fill_tag_slot;
    fill_bankless[0] <= fill_tag_bankless;
    for (int stage = 1; stage < DELAY; stage++) begin
      tag_rejected[stage] <= tag_rejected[stage-1];
      tag_id[stage] <= tag_id[stage-1];
      tag_half[stage] <= tag_half[stage-1];
      fill_write[stage] <= fill_write[stage-1];
      fill_slot[stage] <= fill_slot[stage-1];
      fill_bankless[stage] <= fill_bankless[stage-1];
    end
  end

  // LANE RESPONSES
  logic [LANES-1:0] response_valid_next;
  logic [39:0]      response_data_next [LANES];
  logic [LANES-1:0] response_clk;
  logic             response_valid [LANES];
  logic [39:0]      response_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [HALF_BITS-1:0] half;
    logic                 rejected;
    logic [1:0]           status;
    logic [31:0]          data;
    logic                 drain;

    assign half = tag_half[DELAY-1][lane];
    assign rejected = tag_rejected[DELAY-1][lane];
    assign status = rejected ? STATUS_REJECTED : result_status[half];
    assign data = (rejected | (result_status[half] == STATUS_PARITY_ERROR)) ? '0 : result_before[half][31:0];

    // The drain packet answers only once the pipeline is empty, so it never meets a host response here.
    if (lane == 0) begin : g_host
      assign drain = drain_response_valid;
    end else begin : g_relocation
      assign drain = 1'b0;
    end

    assign response_valid_next[lane] = tag_valid[DELAY-1][lane] | drain;
    assign response_data_next[lane] = drain ? drain_response_data : {tag_id[DELAY-1][lane], status, data};

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(response_valid_next[lane]),
      .test_enable(test_enable),
      .gated_clk(response_clk[lane])
    );

    logic [39:0] word;

    always_ff @(posedge response_clk[lane]) begin
      word <= response_data_next[lane];
    end

    assign response_data[lane] = word;

    always_ff @(posedge clk) begin
      if (reset)
        response_valid[lane] <= 1'b0;
      else
        response_valid[lane] <= response_valid_next[lane];
    end
  end

  assign host_response_valid = response_valid[0];
  assign host_response_data = response_data[0];
  assign rel_response_valid = response_valid[1];
  assign rel_response_data = response_data[1];

  // COMMITS
  logic [HALVES-1:0] commit_clk;

  for (genvar h = 0; h < HALVES; h++) begin : g_commit
    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(result_commit[h]),
      .test_enable(test_enable),
      .gated_clk(commit_clk[h])
    );

    logic [31:0] previous;
    logic [31:0] next;

    always_ff @(posedge commit_clk[h]) begin
      previous <= result_before[h][31:0];
      next <= result_after[h];
    end

    assign commit_previous[h] = previous;
    assign commit_next[h] = next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= '0;
      commit_refund <= '0;
    end else begin
      commit_valid <= result_commit;
      commit_refund <= result_refund;
    end
  end

  // ENTRY EVENTS
  logic [HALF_BITS-1:0] event_half;
  logic                 event_clk;

  assign event_half = {fill_slot[DELAY-1][9+BANK_BITS-1:9], fill_slot[DELAY-1][0]};

  l2p_clock_gate u_event_gate (
    .clk(clk),
    .enable(fill_valid[DELAY-1]),
    .test_enable(test_enable),
    .gated_clk(event_clk)
  );

  // A map fill reports its slot only, so its word is zero.
  always_ff @(posedge event_clk) begin
    entry_event_writeback <= ~fill_write[DELAY-1];
    entry_event_slot <= fill_slot[DELAY-1];
    if (fill_write[DELAY-1] | fill_bankless[DELAY-1])
      entry_event_word <= '0;
    else
      entry_event_word <= result_before[event_half];
  end

  always_ff @(posedge clk) begin
    if (reset)
      entry_event_valid <= 1'b0;
    else
      entry_event_valid <= fill_valid[DELAY-1];
  end

  // CHECKS
  drain_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !drain_response_valid || !tag_valid[DELAY-1][0]);
  commit_or_refund: assert property (@(posedge clk) disable iff (reset !== 1'b0) (result_commit & result_refund) == '0);

endmodule
