// Behavioural two-port register file: masked write, read of the same row returns the old word.
module two_port_regfile #(
  parameter WIDTH = 64,
  parameter DEPTH = 128,
  parameter ADDRESS_WIDTH = 7
) (
  input  wire                     rclk,
  input  wire                     ren_in,
  input  wire [ADDRESS_WIDTH-1:0] raddr_in,
  output reg  [WIDTH-1:0]         rdata_out,
  input  wire                     wclk,
  input  wire                     wen_in,
  input  wire [ADDRESS_WIDTH-1:0] waddr_in,
  input  wire [WIDTH-1:0]         wmask_in,
  input  wire [WIDTH-1:0]         wdata_in
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {WIDTH{1'bx}};
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
