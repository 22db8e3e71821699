// Lookup lane that issues one visit a cycle and forms the next from the last reply.
module pce_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  issue_count,

  input  logic        start_valid,
  input  logic [5:0]  start_node,

  input  logic        command_issue,
  input  logic [2:0]  command_op,
  input  logic [17:0] command_arg,

  input  logic [1:0]  return_op,
  input  logic [31:0] return_arg,

  output logic [2:0]  issue_op,
  output logic [5:0]  issue_slot,
  output logic [17:0] issue_arg,
  output logic [1:0]  reply_op,
  output logic [31:0] reply_arg
);

  localparam logic [2:0] LaneIndex = 3'(LANE);

  localparam logic [2:0] VisitIdle = 3'd0;
  localparam logic [2:0] VisitNode = 3'd1;
  localparam logic [2:0] VisitPass = 3'd2;
  localparam logic [1:0] ReplyNode = 2'd1;
  localparam logic [1:0] ReplyResult = 2'd2;

  logic [2:0]  issue_epoch;
  logic        start_turn;
  logic [2:0]  reply_bank;
  logic        leaf_here;
  logic        hit;
  logic [2:0]  slot_bank;
  logic [2:0]  next_op;
  logic [17:0] next_arg;

  // SCHEDULE POSITION
  assign issue_epoch = issue_count[5:3];
  assign start_turn = issue_epoch == LaneIndex;
  assign reply_bank = issue_epoch - LaneIndex - 3'd1;

  // NEXT VISIT
  assign leaf_here = reply_arg[14];
  assign hit = reply_arg[13];

  // The bank leaves the bank bits zero on a leaf, so the lane fills them in here
  always_comb begin
    if (leaf_here) begin
      slot_bank = hit ? reply_bank : 3'd0;
    end else begin
      slot_bank = reply_arg[12:10];
    end
  end

  always_comb begin
    next_op = VisitIdle;
    next_arg = 18'd0;
    if (command_issue) begin
      next_op = command_op;
      next_arg = command_arg;
    end else if (start_turn) begin
      if (start_valid) begin
        next_op = VisitNode;
        next_arg = {12'd0, start_node};
      end
    end else if (reply_op == ReplyNode) begin
      next_op = VisitNode;
      next_arg = {10'd0, reply_arg[7:0]};
    end else if (reply_op == ReplyResult) begin
      next_op = VisitPass;
      next_arg = {4'd0, hit, slot_bank, reply_arg[9:0]};
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_op <= VisitIdle;
    end else begin
      issue_op <= next_op;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= {LaneIndex, issue_count[2:0]};
    issue_arg <= next_arg;
  end

  // REPLY REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_op <= 2'd0;
    end else begin
      reply_op <= return_op;
    end
  end

  always_ff @(posedge clk) begin
    reply_arg <= return_arg;
  end

endmodule
