// Bank partition of the classification engine.

module pce_bank #(
  parameter int RULES_PER_LEAF = 4
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         broadcast_valid,
  input  logic [5:0]   broadcast_slot,
  input  logic [127:0] broadcast_data,
  input  logic [2:0]   visit_op,
  input  logic [5:0]   visit_slot,
  input  logic [17:0]  visit_arg,
  output logic [1:0]   reply_op,
  output logic [31:0]  reply_arg,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_NODE = 3'd1;
  localparam logic [2:0] OP_PASS = 3'd2;
  localparam logic [2:0] OP_WRITE = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;

  localparam logic [1:0] REPLY_IDLE = 2'd0;
  localparam logic [1:0] REPLY_NODE = 2'd1;
  localparam logic [1:0] REPLY_RESULT = 2'd2;
  localparam logic [1:0] REPLY_TABLE = 2'd3;

  localparam int RULE_MACROS = 2 * RULES_PER_LEAF;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // PORT REGISTERS (T1)
  logic         reset;
  logic         broadcast_valid_t1;
  logic [5:0]   broadcast_slot_t1;
  logic [127:0] broadcast_data_t1;
  logic [2:0]   op_t1;
  logic [5:0]   slot_t1;
  logic [13:0]  arg_t1;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
    broadcast_slot_t1 <= broadcast_slot;
    broadcast_data_t1 <= broadcast_data;
    slot_t1 <= visit_slot;
    arg_t1 <= visit_arg[13:0];
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      broadcast_valid_t1 <= 1'b0;
      op_t1 <= OP_IDLE;
    end else begin
      broadcast_valid_t1 <= broadcast_valid;
      op_t1 <= visit_op;
    end
  end

  // KEY STORE
  // Written one edge after the broadcast registers, read at t2. Only node and
  // write visits use the key.
  logic         key_read_t1;
  logic [127:0] key_store_data;

  assign key_read_t1 = (op_t1 == OP_NODE) || (op_t1 == OP_WRITE);

  for (genvar half = 0; half < 2; half++) begin : g_key_store
    pce_regfile_64x64 u_key_store (
      .clk           (core_clk),
      .write_enable  (broadcast_valid_t1),
      .write_address (broadcast_slot_t1),
      .write_data    (broadcast_data_t1[64*half +: 64]),
      .read_enable   (key_read_t1),
      .read_address  (slot_t1),
      .read_data     (key_store_data[64*half +: 64])
    );
  end

  // VISIT STAGE T2
  logic [2:0]  op_t2;
  logic [13:0] arg_t2;

  always_ff @(posedge core_clk) begin
    if (reset)
      op_t2 <= OP_IDLE;
    else if (op_t1 > OP_READ)
      op_t2 <= OP_IDLE;
    else
      op_t2 <= op_t1;
  end

  always_ff @(posedge core_clk) begin
    arg_t2 <= arg_t1;
  end

  // NODE STORE
  // A table write takes its row straight from the key store output, which
  // leaves the t2 to t3 path with the key store access time plus the macro
  // setup and no logic between them.
  logic         table_t2;
  logic [255:0] node_word;

  assign table_t2 = (op_t2 == OP_WRITE) || (op_t2 == OP_READ);

  for (genvar half = 0; half < 2; half++) begin : g_node_store
    logic selected;

    assign selected = table_t2 && (arg_t2[11:8] == 4'(half));

    pce_sram_256x128 u_node_store (
      .clk          (core_clk),
      .chip_enable  ((op_t2 == OP_NODE) || selected),
      .write_enable ((op_t2 == OP_WRITE) && selected),
      .address      (arg_t2[7:0]),
      .write_data   (key_store_data),
      .read_data    (node_word[128*half +: 128])
    );
  end

  // VISIT STAGE T3
  logic [2:0]   op_t3;
  logic [13:0]  arg_t3;
  logic         key_load_t3;
  logic         key_clock_t3;
  logic [127:0] key_t3;

  always_ff @(posedge core_clk) begin
    if (reset)
      op_t3 <= OP_IDLE;
    else
      op_t3 <= op_t2;
  end

  always_ff @(posedge core_clk) begin
    arg_t3 <= arg_t2;
  end

  assign key_load_t3 = (op_t2 == OP_NODE) || (op_t2 == OP_WRITE);

  pce_clock_gate u_key_gate_t3 (
    .clk       (core_clk),
    .enable    (key_load_t3),
    .scan_en   (scan_en),
    .gated_clk (key_clock_t3)
  );

  always_ff @(posedge key_clock_t3) begin
    key_t3 <= key_store_data;
  end

  // SPLIT LOGIC (T4)
  logic [7:0] child;
  logic       leaf_t4;

  pce_bank_split u_split (
    .clk       (core_clk),
    .node_word (node_word),
    .key       (key_t3),
    .child     (child),
    .leaf      (leaf_t4)
  );

  // VISIT STAGE T4
  logic [2:0]   op_t4;
  logic [13:0]  arg_t4;
  logic [31:0]  node_read_word_t4;
  logic         key_load_t4;
  logic         key_clock_t4;
  logic [127:0] key_t4;
  logic [127:0] node_read_row;

  always_ff @(posedge core_clk) begin
    if (reset)
      op_t4 <= OP_IDLE;
    else
      op_t4 <= op_t3;
  end

  // The node macros are read again by the next visit, so a table read word is
  // taken here and carried to the reply.
  assign node_read_row = arg_t3[8] ? node_word[255:128] : node_word[127:0];

  always_ff @(posedge core_clk) begin
    arg_t4 <= arg_t3;
    node_read_word_t4 <= node_read_row[32*arg_t3[13:12] +: 32];
  end

  assign key_load_t4 = (op_t3 == OP_NODE) || (op_t3 == OP_WRITE);

  pce_clock_gate u_key_gate_t4 (
    .clk       (core_clk),
    .enable    (key_load_t4),
    .scan_en   (scan_en),
    .gated_clk (key_clock_t4)
  );

  always_ff @(posedge key_clock_t4) begin
    key_t4 <= key_t3;
  end

  // RULE STORE
  logic                                   bucket_read_t4;
  logic                                   table_t4;
  logic [7:0]                             rule_address;
  logic [RULE_MACROS-1:0][127:0]          rule_row;
  logic [RULES_PER_LEAF-1:0][127:0]       rule_low;
  logic [RULES_PER_LEAF-1:0][127:0]       rule_high;

  assign bucket_read_t4 = (op_t4 == OP_NODE) && leaf_t4;
  assign table_t4 = (op_t4 == OP_WRITE) || (op_t4 == OP_READ);
  assign rule_address = table_t4 ? arg_t4[7:0] : child;

  for (genvar m = 0; m < RULE_MACROS; m++) begin : g_rule_store
    logic selected;

    assign selected = table_t4 && (arg_t4[11:8] == 4'(m + 2));

    pce_sram_256x128 u_rule_store (
      .clk          (core_clk),
      .chip_enable  (bucket_read_t4 || selected),
      .write_enable ((op_t4 == OP_WRITE) && selected),
      .address      (rule_address),
      .write_data   (key_t4),
      .read_data    (rule_row[m])
    );
  end

  for (genvar r = 0; r < RULES_PER_LEAF; r++) begin : g_rule_bounds
    assign rule_low[r] = rule_row[2*r];
    assign rule_high[r] = rule_row[2*r+1];
  end

  // VISIT STAGE T5
  logic [2:0]   op_t5;
  logic [13:0]  arg_t5;
  logic [7:0]   child_t5;
  logic         leaf_t5;
  logic [31:0]  node_read_word_t5;
  logic [RULES_PER_LEAF-1:0][127:0] key_t5;

  always_ff @(posedge core_clk) begin
    if (reset)
      op_t5 <= OP_IDLE;
    else
      op_t5 <= op_t4;
  end

  always_ff @(posedge core_clk) begin
    arg_t5 <= arg_t4;
    child_t5 <= child;
    leaf_t5 <= leaf_t4;
    node_read_word_t5 <= node_read_word_t4;
  end

  // Each rule channel (the two macros of one entry) takes its own copy of
  // the key behind its own clock gate, so that the copy sits beside the
  // channel and no key bit spans the rule row on its way to the comparators.
  for (genvar r = 0; r < RULES_PER_LEAF; r++) begin : g_key_t5
    logic key_clock;

    pce_clock_gate u_key_gate (
      .clk       (core_clk),
      .enable    (bucket_read_t4),
      .scan_en   (scan_en),
      .gated_clk (key_clock)
    );

    logic [127:0] key;

    always_ff @(posedge key_clock) begin
      key <= key_t4;
    end

    assign key_t5[r] = key;
  end

  // RULE MATCH
  logic       hit;
  logic [1:0] entry;

  pce_bank_match #(
    .RULES_PER_LEAF (RULES_PER_LEAF)
  ) u_match (
    .low   (rule_low),
    .high  (rule_high),
    .key   (key_t5),
    .hit   (hit),
    .entry (entry)
  );

  // TABLE READ WORD
  logic [3:0]                   macro_t5;
  logic [RULE_MACROS-1:0][31:0] rule_word;
  logic [31:0]                  read_word;

  assign macro_t5 = arg_t5[11:8];

  // Each rule channel has its own copy of the word select, for the same
  // reason as the key copies. A copy loads only on reads of its own two
  // macros, which also keeps synthesis from merging the copies.
  for (genvar r = 0; r < RULES_PER_LEAF; r++) begin : g_word_t5
    logic [1:0] word;

    always_ff @(posedge core_clk) begin
      if ((op_t4 == OP_READ) && (arg_t4[11:9] == 3'(r + 1)))
        word <= arg_t4[13:12];
    end

    assign rule_word[2*r] = rule_row[2*r][32*word +: 32];
    assign rule_word[2*r+1] = rule_row[2*r+1][32*word +: 32];
  end

  always_comb begin
    read_word = '0;
    if (macro_t5 < 4'd2)
      read_word = node_read_word_t5;
    for (int m = 0; m < RULE_MACROS; m++) begin
      if (macro_t5 == 4'(m + 2))
        read_word = rule_word[m];
    end
  end

  // REPLY (T6)
  logic [1:0]  reply_op_next;
  logic [31:0] reply_arg_next;

  always_comb begin
    reply_op_next = REPLY_IDLE;
    reply_arg_next = '0;
    case (op_t5)
      OP_NODE: begin
        if (leaf_t5) begin
          reply_op_next = REPLY_RESULT;
          reply_arg_next[14] = 1'b1;
          reply_arg_next[13] = hit;
          if (hit)
            reply_arg_next[9:0] = {child_t5, entry};
        end else begin
          reply_op_next = REPLY_NODE;
          reply_arg_next[7:0] = child_t5;
        end
      end
      OP_PASS: begin
        reply_op_next = REPLY_RESULT;
        reply_arg_next[13:0] = arg_t5;
      end
      OP_WRITE: begin
        reply_op_next = REPLY_TABLE;
      end
      OP_READ: begin
        reply_op_next = REPLY_TABLE;
        reply_arg_next = read_word;
      end
      default: begin
        reply_op_next = REPLY_IDLE;
      end
    endcase
  end

  // The reply takes its reset from op_t5, one edge later than the stages
  // before it, so that an op and its argument always leave together.
  always_ff @(posedge core_clk) begin
    reply_op <= reply_op_next;
    reply_arg <= reply_arg_next;
  end

endmodule
