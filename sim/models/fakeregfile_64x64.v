// Model of the fakeregfile_64x64 macro.
module fakeregfile_64x64 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire [63:0] wdata_in
);

  two_port_regfile #(.WIDTH(64), .DEPTH(64), .ADDRESS_WIDTH(6)) u_array (
    .rclk(rclk),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(rdata_out),
    .wclk(wclk),
    .wen_in(wen_in),
    .waddr_in(waddr_in),
    .wmask_in(wmask_in),
    .wdata_in(wdata_in)
  );

endmodule
