// Four-bank buses into an update crossbar left at its default of eight banks.
module lint_narrow_port (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic [7:0]            commit_valid,
  input  logic [7:0][31:0]      commit_previous,
  input  logic [7:0][31:0]      commit_next,
  output logic [3:0][1:0]       commit_credit,
  output logic [3:0]            bitmap_valid,
  output logic [3:0]            bitmap_set,
  output logic [3:0][29:0]      bitmap_address,
  input  logic [3:0]            bitmap_taken,
  output logic [3:0]            count_valid,
  output logic [3:0][3:0]       count_pair_valid,
  output logic [3:0][3:0][7:0]  count_pair_superblock,
  output logic [3:0][3:0][3:0]  count_pair_delta,
  input  logic [3:0]            count_taken,
  output logic                  idle
);

  l2p_upd_xbar u_upd_xbar (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .commit_valid(commit_valid),
    .commit_previous(commit_previous),
    .commit_next(commit_next),
    .commit_credit(commit_credit),
    .bitmap_valid(bitmap_valid),
    .bitmap_set(bitmap_set),
    .bitmap_address(bitmap_address),
    .bitmap_taken(bitmap_taken),
    .count_valid(count_valid),
    .count_pair_valid(count_pair_valid),
    .count_pair_superblock(count_pair_superblock),
    .count_pair_delta(count_pair_delta),
    .count_taken(count_taken),
    .idle(idle)
  );

endmodule
