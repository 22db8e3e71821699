// Return crossbar from the bank reply ports to the lane reply registers.
module pce_crossbar_return (
  input  logic            clk,
  input  logic [5:0]      issue_count,
  input  logic [7:0][33:0] bank_reply,  // {op, arg} of each bank
  output logic [7:0][33:0] lane_reply
);

  logic [2:0]      visit_epoch;
  logic [7:0][2:0] select;

  // The select loaded at edge i+6 serves the visits issued at edge i
  assign visit_epoch = 3'((issue_count - 6'd6) >> 3);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      select[lane] <= visit_epoch - 3'(lane);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_reply[lane] = bank_reply[select[lane]];
    end
  end

endmodule
