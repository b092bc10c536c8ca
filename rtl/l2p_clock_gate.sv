// Integrated clock gate for one register group.
module l2p_clock_gate (
  input  logic clk,
  // The cell's model latches the enable while the clock is low, so Verilator sees a net that is both flopped and
  // latched wherever the enable also feeds a flip-flop.
  // verilator lint_off SYNCASYNCNET
  input  logic enable,
  // verilator lint_on SYNCASYNCNET
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
