// Superblock counts, two-port register file of 64 or 128 words holding two 32-bit counts each.
module l2p_rf_count #(
  parameter int WORDS = 64,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_mask,
  input  logic [63:0]             write_data
);

  if (WORDS == 64) begin : g_64_words
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wmask_in(write_mask),
      .wdata_in(write_data)
    );
  end else begin : g_128_words
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wmask_in(write_mask),
      .wdata_in(write_data)
    );
  end

endmodule
