`timescale 1ns/1ps

module l2p_b4_tb;
  import l2p_tb_pkg::*;

  // Map, bitmap and count banks of the level under test
  localparam int NUM_BANKS = 4;

  `include "l2p_tb_bench.svh"

  l2p_b4 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .rel_req_valid  (rel_req_valid),
    .rel_req_ready  (rel_req_ready),
    .rel_req_data   (rel_req_data),
    .rel_rsp_valid  (rel_rsp_valid),
    .rel_rsp_ready  (rel_rsp_ready),
    .rel_rsp_data   (rel_rsp_data),
    .seg_in_tvalid  (seg_in_tvalid),
    .seg_in_tready  (seg_in_tready),
    .seg_in_tdata   (seg_in_tdata),
    .seg_in_tlast   (seg_in_tlast),
    .seg_out_tvalid (seg_out_tvalid),
    .seg_out_tready (seg_out_tready),
    .seg_out_tdata  (seg_out_tdata),
    .seg_out_tlast  (seg_out_tlast),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
