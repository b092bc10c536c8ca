// Model of the fakeram7_128x64 macro.
module fakeram7_128x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  single_port_ram #(.WIDTH(64), .DEPTH(128), .ADDRESS_WIDTH(7)) u_array (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
