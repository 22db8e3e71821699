// Result formatter that turns the bank 7 reply of each slot into a result.
module pce_formatter (
  input  logic            clk,
  input  logic            reset,
  input  logic [2:0]      issue_epoch,
  input  logic [7:0][16:0] lane_result,  // {op, arg[14:0]} of each lane reply register
  input  logic [15:0]     read_tag,

  output logic            hit_event,
  output logic            depth_event,

  output logic            result_valid,
  output logic [15:0]     result_tag,
  output logic [12:0]     result_slot,
  output logic            result_hit
);

  localparam logic [1:0] ReplyNode = 2'd1;
  localparam logic [1:0] ReplyResult = 2'd2;

  logic [16:0] last_result;
  logic [1:0]  last_op;
  logic [14:0] last_arg;
  logic        found;
  logic [12:0] found_slot;
  logic        format_valid;
  logic        format_hit;
  logic        format_depth;
  logic [12:0] format_slot;
  logic [15:0] format_tag;

  // BANK 7 REPLY
  // The lane that issues bank 0 at the next edge holds the bank 7 reply of the same slot
  assign last_result = lane_result[issue_epoch];
  assign last_op = last_result[16:15];
  assign last_arg = last_result[14:0];

  assign found = (last_op == ReplyResult) & last_arg[13];

  always_comb begin
    found_slot = last_arg[12:0];
    if (last_arg[14]) begin
      found_slot[12:10] = 3'd7;
    end
    if (!found) begin
      found_slot = 13'd0;
    end
  end

  // FORMATTER REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= (last_op == ReplyResult) | (last_op == ReplyNode);
    end
  end

  always_ff @(posedge clk) begin
    format_hit <= found;
    format_depth <= last_op == ReplyNode;
    format_slot <= found_slot;
    format_tag <= read_tag;
  end

  assign hit_event = format_valid & format_hit;
  assign depth_event = format_valid & format_depth;

  // RESULT PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= format_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= format_tag;
    result_slot <= format_slot;
    result_hit <= format_hit;
  end

endmodule
