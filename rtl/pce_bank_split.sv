// Seven split decisions of a node and the child they select.

module pce_bank_split (
  input  logic         clk,
  input  logic [255:0] node_word,  // node store read data, valid after t3
  input  logic [127:0] key,        // key register of t3
  output logic [7:0]   child,      // base + path from the t4 registers
  output logic         leaf
);

  // FIELD SELECT
  // Every field is zero-extended to 32 bits so that one comparator width
  // serves all eight codes.
  function automatic logic [31:0] select_field(input logic [127:0] key_word, input logic [2:0] code);
    logic [31:0] field;
    case (code)
      3'd0: field = key_word[127:96];
      3'd1: field = key_word[95:64];
      3'd2: field = {16'b0, key_word[63:48]};
      3'd3: field = {16'b0, key_word[47:32]};
      3'd4: field = {24'b0, key_word[31:24]};
      3'd5: field = {26'b0, key_word[23:18]};
      3'd6: field = {20'b0, key_word[17:6]};
      default: field = {26'b0, key_word[5:0]};
    endcase
    return field;
  endfunction

  // SPLIT COMPARES
  logic [6:0] decision;

  for (genvar k = 0; k < 7; k++) begin : g_split
    logic [31:0] threshold;
    logic [2:0]  code;
    logic [31:0] field;

    assign threshold = node_word[35*k +: 32];
    assign code = node_word[35*k+32 +: 3];
    assign field = select_field(key, code);
    assign decision[k] = field >= threshold;
  end

  // T4 REGISTERS
  logic [6:0] decision_t4;
  logic [7:0] base_t4;
  logic       leaf_t4;

  always_ff @(posedge clk) begin
    decision_t4 <= decision;
    base_t4 <= node_word[252:245];
    leaf_t4 <= node_word[253];
  end

  // PATH AND CHILD
  logic       right0;
  logic       right1;
  logic       right2;
  logic [3:0] level2_decision;

  assign right0 = decision_t4[0];
  assign right1 = right0 ? decision_t4[2] : decision_t4[1];
  assign level2_decision = decision_t4[6:3];
  assign right2 = level2_decision[{right0, right1}];

  assign child = base_t4 + {5'b0, right0, right1, right2};
  assign leaf = leaf_t4;

endmodule
