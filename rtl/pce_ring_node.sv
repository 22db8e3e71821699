// Register ring node with hop-count addressing and the ring-side registers.
module pce_ring_node (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [3:0]   ring_in_hop,
  input  logic [1:0]   ring_in_op,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [3:0]   ring_out_hop,
  output logic [1:0]   ring_out_op,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  output logic         go,
  output logic [1:0]   go_op,
  output logic [3:1]   status_clear,
  output logic [127:0] stage,
  output logic [16:0]  target,              // {word, bank, macro, row}

  input  logic [3:0]   status,
  input  logic [31:0]  read_data,
  input  logic [31:0]  key_count,
  input  logic [31:0]  hit_count,
  input  logic [31:0]  depth_count
);

  localparam logic [1:0] FrameRead = 2'd0;
  localparam logic [1:0] FrameWrite = 2'd1;
  localparam logic [1:0] FrameReply = 2'd2;

  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressStatus = 12'h001;
  localparam logic [11:0] AddressCommand = 12'h002;
  localparam logic [11:0] AddressTarget = 12'h003;
  localparam logic [11:0] AddressStage0 = 12'h004;
  localparam logic [11:0] AddressStage1 = 12'h005;
  localparam logic [11:0] AddressStage2 = 12'h006;
  localparam logic [11:0] AddressStage3 = 12'h007;
  localparam logic [11:0] AddressReadData = 12'h008;
  localparam logic [11:0] AddressKeyCount = 12'h009;
  localparam logic [11:0] AddressHitCount = 12'h00A;
  localparam logic [11:0] AddressDepthCount = 12'h00B;

  localparam logic [31:0] EngineId = 32'h5043_4531;

  logic        in_valid;
  logic [3:0]  in_hop;
  logic [1:0]  in_op;
  logic [11:0] in_addr;
  logic [31:0] in_data;

  logic        request;
  logic        claimed;
  logic        write;
  logic [31:0] register_value;
  logic [3:0]  next_hop;
  logic [1:0]  next_op;
  logic [31:0] next_data;

  logic [3:0][31:0] stage_word;
  logic [16:0] target_q;
  logic        target_load;
  logic        target_clk;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_hop <= ring_in_hop;
    in_op <= ring_in_op;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // CLAIM
  assign request = (in_op == FrameRead) | (in_op == FrameWrite);
  assign claimed = in_valid & request & (in_hop == 4'd0);
  assign write = claimed & (in_op == FrameWrite);

  always_comb begin
    case (in_addr)
      AddressId:         register_value = EngineId;
      AddressStatus:     register_value = {28'd0, status};
      AddressTarget:     register_value = {14'd0, target_q[16:15], 1'b0, target_q[14:0]};
      AddressStage0:     register_value = stage_word[0];
      AddressStage1:     register_value = stage_word[1];
      AddressStage2:     register_value = stage_word[2];
      AddressStage3:     register_value = stage_word[3];
      AddressReadData:   register_value = read_data;
      AddressKeyCount:   register_value = key_count;
      AddressHitCount:   register_value = hit_count;
      AddressDepthCount: register_value = depth_count;
      default:           register_value = 32'd0;
    endcase
  end

  always_comb begin
    next_hop = in_hop;
    next_op = in_op;
    next_data = in_data;
    if (claimed) begin
      next_op = FrameReply;
      if (in_op == FrameRead) begin
        next_data = register_value;
      end
    end else if (request) begin
      next_hop = in_hop - 4'd1;
    end
  end

  // OUTPUT REGISTER
  // Fields are cleared with valid because the ring carries zeros between frames
  always_ff @(posedge clk) begin
    if (reset || !in_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_hop <= 4'd0;
      ring_out_op <= 2'd0;
      ring_out_addr <= 12'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_hop <= next_hop;
      ring_out_op <= next_op;
      ring_out_addr <= in_addr;
      ring_out_data <= next_data;
    end
  end

  // COMMAND AND STATUS WRITES
  assign go = write & (in_addr == AddressCommand) & (in_data[1:0] != 2'd0);
  assign go_op = in_data[1:0];
  assign status_clear = (write & (in_addr == AddressStatus)) ? in_data[3:1] : 3'd0;

  // TARGET
  assign target_load = reset | (write & (in_addr == AddressTarget));

  pce_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (target_load),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (reset) begin
      target_q <= 17'd0;
    end else begin
      target_q <= {in_data[17:16], in_data[14:0]};
    end
  end

  assign target = target_q;

  // STAGING
  assign stage = stage_word;

  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic stage_load;
    logic stage_clk;

    assign stage_load = reset | (write & (in_addr == AddressStage0 + 12'(word)));

    pce_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [31:0] stage_q;

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        stage_q <= 32'd0;
      end else begin
        stage_q <= in_data;
      end
    end

    assign stage_word[word] = stage_q;
  end

endmodule
