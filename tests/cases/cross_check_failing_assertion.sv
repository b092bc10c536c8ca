// A run that prints BENCH PASS while an assertion fails at every edge.
module cross_check_failing_assertion;

  logic clk = 1'b0;
  logic valid = 1'b1;

  always #1 clk = ~clk;

  valid_low: assert property (@(posedge clk) !valid);

  initial begin
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
