// Two-stage reset pipeline, the clearing sweep after reset and the release of the ports.
module l2p_reset_ctrl
  import l2p_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_reset,    // first stage
  output logic       reset,         // second stage, the internal reset
  output logic       sweep_active,
  output logic [7:0] sweep_index,
  output logic       ports_open
);

  logic sweep_last;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    port_reset <= ~rst_n;
    reset <= port_reset;
  end

  // SWEEP
  // The sweep starts in the first cycle after reset, runs SWEEP_CYCLES rows and then opens the ports.
  assign sweep_last = sweep_index == 8'(SWEEP_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
      ports_open <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_last) begin
        sweep_active <= 1'b0;
        ports_open <= 1'b1;
      end
    end else if (!ports_open) begin
      sweep_active <= 1'b1;
    end
  end

endmodule
