// Reset synchronizer giving a synchronous active-high reset.

module pce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Both stages sample the pin on the clock because the scan flops of the
  // library have no asynchronous reset, so a clock must run during reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset = !second_stage;

endmodule
