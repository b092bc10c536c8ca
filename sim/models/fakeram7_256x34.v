// Model of the fakeram7_256x34 macro.
module fakeram7_256x34 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output wire [33:0] rd_out
);

  single_port_ram #(.WIDTH(34), .DEPTH(256), .ADDRESS_WIDTH(8)) u_array (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
