// Configuration registers read and written by drain packets.
module l2p_cfg
  import l2p_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // DRAIN PACKET ACCESS
  input  logic [1:0]  config_register,     // register number, already checked as known
  input  logic        config_write,        // accepted BUCKET_SHIFT write
  input  logic [4:0]  config_value,
  output logic [31:0] config_read_data,    // value before the request
  output logic        shift_write_allowed,

  // UPDATE PATH
  input  logic [10:0] bucket_population,
  input  logic        bucket_change_pending,
  output logic [4:0]  bucket_shift
);

  localparam logic [31:0] IDENTITY = {IDENTITY_PREFIX, IDENTITY_VERSION, 4'(NUM_BANKS)};

  logic shift_clk;

  // BUCKET SHIFT
  l2p_clock_gate u_shift_gate (
    .clk(clk),
    .enable(config_write | reset),
    .test_enable(test_enable),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset)
      bucket_shift <= RESET_BUCKET_SHIFT;
    else
      bucket_shift <= config_value;
  end

  // Buckets filled with the old shift would go stale, so the shift changes only while no superblock is in one and
  // no count operation holds a bucket taken with the old shift. The victim unit counts a move in the population at
  // the edge where it takes it, while the bank still counts it as pending.
  assign shift_write_allowed = (bucket_population == '0) & !bucket_change_pending;

  // READ MUX
  always_comb begin
    case (config_register)
      REG_IDENTITY[1:0]:
        config_read_data = IDENTITY;
      REG_BUCKET_SHIFT[1:0]:
        config_read_data = {27'd0, bucket_shift};
      default:
        config_read_data = {21'd0, bucket_population};
    endcase
  end

endmodule
