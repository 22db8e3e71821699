// Issue counter that numbers the slots and epochs of the lane schedule.
module pce_schedule (
  input  logic       clk,
  input  logic       reset,
  output logic [5:0] issue_count,  // slot of the visits issued at the next edge
  output logic [5:0] intake_slot
);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= 6'd0;
    end else begin
      issue_count <= issue_count + 6'd1;
    end
  end

  // A key taken at the next edge is issued to bank 0 two edges later
  assign intake_slot = issue_count + 6'd2;

endmodule
