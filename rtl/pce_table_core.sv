// Core side of the table command handshake.
module pce_table_core (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            request,          // ring_clk domain
  input  logic [1:0]      descriptor_op,    // ring_clk domain, held while request is up
  input  logic [16:0]     descriptor_target,
  input  logic [127:0]    descriptor_data,
  output logic            ack,

  output logic            bubble_request,
  input  logic            bubble_taken,
  input  logic [2:0]      bubble_lane,
  output logic            command_write,
  output logic [127:0]    command_data,
  output logic [7:0]      command_issue,
  output logic [2:0]      command_op,
  output logic [17:0]     command_arg,
  input  logic [7:0][31:0] lane_reply_arg,

  input  logic [31:0]     key_count,
  input  logic [31:0]     hit_count,
  input  logic [31:0]     depth_count,
  output logic [31:0]     hold_read_data,
  output logic [31:0]     hold_key_count,
  output logic [31:0]     hold_hit_count,
  output logic [31:0]     hold_depth_count
);

  localparam logic [1:0] CommandWrite = 2'd1;
  localparam logic [1:0] CommandRead = 2'd2;
  localparam logic [1:0] CommandSnapshot = 2'd3;

  typedef enum logic [2:0] {
    WaitLow,
    Idle,
    Start,
    Run,
    Acknowledge
  } state_t;

  state_t       state;
  logic         request_sync;
  logic         request_seen_low;
  logic [6:0]   timer;
  logic [2:0]   command_lane;
  logic         finish;

  logic         copy_load;
  logic         copy_clk;
  logic [1:0]   copy_op;
  logic [7:0]   copy_row;
  logic [3:0]   copy_macro;
  logic [2:0]   copy_bank;
  logic [1:0]   copy_word;
  logic [127:0] copy_data;

  logic         read_load;
  logic         read_clk;
  logic         count_load;
  logic         count_clk;

  // REQUEST SYNCHRONISER
  pce_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // DESCRIPTOR COPY
  assign copy_load = (state == Idle) & request_sync;

  pce_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_op <= descriptor_op;
    copy_row <= descriptor_target[7:0];
    copy_macro <= descriptor_target[11:8];
    copy_bank <= descriptor_target[14:12];
    copy_word <= descriptor_target[16:15];
    copy_data <= descriptor_data;
  end

  // COMMAND STATE
  // A row command finishes when its reply sits in the lane, ten edges after the bubble
  // plus eight for every bank ahead of the target.
  assign finish = ((state == Start) & (copy_op == CommandSnapshot)) | ((state == Run) & (timer == 7'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WaitLow;
      ack <= 1'b0;
    end else begin
      case (state)
        WaitLow: begin
          if (!request_sync) begin
            state <= Idle;
          end
        end
        Idle: begin
          if (request_sync) begin
            state <= Start;
          end
        end
        Start: begin
          if (copy_op != CommandSnapshot) begin
            state <= Run;
          end
        end
        Acknowledge: begin
          if (!request_sync) begin
            state <= Idle;
            ack <= 1'b0;
          end
        end
        default: begin
        end
      endcase
      if (finish) begin
        if (request_sync && !request_seen_low) begin
          state <= Acknowledge;
          ack <= 1'b1;
        end else begin
          state <= Idle;
        end
      end
    end
  end

  // A request that drops at any point belongs to an old command, so no ack is given for it
  always_ff @(posedge clk) begin
    if (copy_load) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == Start) begin
      timer <= {1'b0, copy_bank, 3'd0} + 7'd10;
    end else if (state == Run) begin
      timer <= timer - 7'd1;
    end
  end

  // BUBBLE AND ISSUE
  assign bubble_request = (state == Start) & (copy_op != CommandSnapshot);
  assign command_write = copy_op == CommandWrite;
  assign command_data = copy_data;

  always_ff @(posedge clk) begin
    if (bubble_taken) begin
      command_lane <= bubble_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_issue <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        command_issue[lane] <= (state == Run) & (timer == 7'd9) & (command_lane == 3'(lane));
      end
    end
  end

  always_comb begin
    if (copy_op == CommandRead) begin
      command_op = 3'd4;
      command_arg = {4'd0, copy_word, copy_macro, copy_row};
    end else begin
      command_op = 3'd3;
      command_arg = {6'd0, copy_macro, copy_row};
    end
  end

  // HOLDING REGISTERS
  assign read_load = (state == Run) & (timer == 7'd0);

  pce_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hold_read_data <= lane_reply_arg[command_lane];
  end

  assign count_load = (state == Start) & (copy_op == CommandSnapshot);

  pce_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    hold_key_count <= key_count;
    hold_hit_count <= hit_count;
    hold_depth_count <= depth_count;
  end

endmodule
