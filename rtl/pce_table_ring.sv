// Ring side of the table command handshake, with status and result registers.
module pce_table_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         go,
  input  logic [1:0]   go_op,
  input  logic [3:1]   status_clear,
  input  logic [127:0] stage,
  input  logic [16:0]  target,

  output logic         request,
  output logic [1:0]   descriptor_op,
  output logic [16:0]  descriptor_target,
  output logic [127:0] descriptor_data,
  input  logic         ack,               // core_clk domain
  input  logic         core_reset_state,  // core_clk domain

  input  logic [31:0]  hold_read_data,    // core_clk domain, held while ack is up
  input  logic [31:0]  hold_key_count,
  input  logic [31:0]  hold_hit_count,
  input  logic [31:0]  hold_depth_count,

  output logic [3:0]   status,
  output logic [31:0]  read_data,
  output logic [31:0]  key_count,
  output logic [31:0]  hit_count,
  output logic [31:0]  depth_count
);

  localparam logic [1:0] CommandRead = 2'd2;
  localparam logic [1:0] CommandSnapshot = 2'd3;

  logic ack_sync;
  logic core_in_reset;
  logic busy;
  logic start;
  logic complete;
  logic abort;
  logic done;
  logic aborted;
  logic overrun;
  logic descriptor_clk;
  logic read_load;
  logic read_clk;
  logic count_load;
  logic count_clk;

  // SYNCHRONISERS
  pce_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  pce_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_state),
    .q   (core_in_reset)
  );

  // HANDSHAKE
  assign busy = request | ack_sync;
  assign start = go & ~busy & ~core_in_reset;
  assign complete = request & ack_sync;
  assign abort = request & ~ack_sync & core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete || abort) begin
      request <= 1'b0;
    end
  end

  // DESCRIPTOR
  pce_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_op <= go_op;
    descriptor_target <= target;
    descriptor_data <= stage;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      aborted <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (status_clear[1] || start) begin
        done <= 1'b0;
      end
      if (complete) begin
        done <= 1'b1;
      end
      if (status_clear[2] || start) begin
        aborted <= 1'b0;
      end
      if (abort || (go && !busy && core_in_reset)) begin
        aborted <= 1'b1;
      end
      if (status_clear[3]) begin
        overrun <= 1'b0;
      end
      if (go && busy) begin
        overrun <= 1'b1;
      end
    end
  end

  assign status = {overrun, aborted, done, busy};

  // RESULT REGISTERS
  assign read_load = reset | (complete & (descriptor_op == CommandRead));

  pce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_data <= 32'd0;
    end else begin
      read_data <= hold_read_data;
    end
  end

  assign count_load = reset | (complete & (descriptor_op == CommandSnapshot));

  pce_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      key_count <= 32'd0;
      hit_count <= 32'd0;
      depth_count <= 32'd0;
    end else begin
      key_count <= hold_key_count;
      hit_count <= hold_hit_count;
      depth_count <= hold_depth_count;
    end
  end

endmodule
