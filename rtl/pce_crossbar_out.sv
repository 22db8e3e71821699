// Outbound crossbar from the lane issue registers to the bank visit ports.
module pce_crossbar_out (
  input  logic            clk,
  input  logic [2:0]      issue_epoch,
  input  logic [7:0][26:0] lane_visit,  // {op, slot, arg} of each lane
  output logic [7:0][26:0] bank_visit
);

  logic [7:0][2:0] select;

  // Bank b takes lane (e - b) mod 8 in the cycle after issue edge i, with e the epoch of i
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      select[b] <= issue_epoch - 3'(b);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_visit[b] = lane_visit[select[b]];
    end
  end

endmodule
