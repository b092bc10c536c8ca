module l2p(clk, rst_n);
  input clk;
  input rst_n;
  wire reset_q;
  DFFHQNx1_ASAP7_75t_L \u_reset_ctrl.stage_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .QN(reset_q)
  );
  DFFHQNx1_ASAP7_75t_L \u_debug.probe_q$_DFF_P_  (
    .CLK(clk),
    .D(reset_q),
    .QN()
  );
endmodule
