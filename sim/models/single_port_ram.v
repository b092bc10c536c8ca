// Behavioural single-port SRAM: read returns the old word, output unknown when idle.
module single_port_ram #(
  parameter WIDTH = 64,
  parameter DEPTH = 256,
  parameter ADDRESS_WIDTH = 8
) (
  input  wire                     clk,
  input  wire                     ce_in,
  input  wire                     we_in,
  input  wire [ADDRESS_WIDTH-1:0] addr_in,
  input  wire [WIDTH-1:0]         wd_in,
  output reg  [WIDTH-1:0]         rd_out
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {WIDTH{1'bx}};
    end
  end

endmodule
