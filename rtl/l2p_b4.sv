// Four-bank derivative of the map-update engine.
module l2p_b4 (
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
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  l2p #(
    .NUM_BANKS(4)
  ) u_l2p (
    .clk(clk),
    .rst_n(rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .rel_req_valid(rel_req_valid),
    .rel_req_ready(rel_req_ready),
    .rel_req_data(rel_req_data),
    .rel_rsp_valid(rel_rsp_valid),
    .rel_rsp_ready(rel_rsp_ready),
    .rel_rsp_data(rel_rsp_data),
    .seg_in_tvalid(seg_in_tvalid),
    .seg_in_tready(seg_in_tready),
    .seg_in_tdata(seg_in_tdata),
    .seg_in_tlast(seg_in_tlast),
    .seg_out_tvalid(seg_out_tvalid),
    .seg_out_tready(seg_out_tready),
    .seg_out_tdata(seg_out_tdata),
    .seg_out_tlast(seg_out_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
