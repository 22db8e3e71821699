// Top level of the classification engine around the eight bank partitions.
module pce_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_tag,

  output logic         result_valid,
  output logic [15:0]  result_tag,
  output logic [12:0]  result_slot,
  output logic         result_hit,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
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

  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  logic             core_sync_reset;
  logic             core_reset_q;
  logic             ring_reset;

  logic [5:0]       issue_count;
  logic [5:0]       intake_slot;

  logic             key_event;
  logic             bubble_taken;
  logic             spine_key_valid;
  logic             spine_write_valid;
  logic [5:0]       spine_slot;
  logic [127:0]     spine_data;
  logic [15:0]      spine_tag;

  logic [7:0][26:0] lane_visit;
  logic [7:0][33:0] lane_return;
  logic [7:0][33:0] lane_reply;
  logic [7:0][31:0] lane_reply_arg;
  logic [7:0][16:0] lane_result;
  logic [7:0][26:0] bank_visit;
  logic [7:0][33:0] bank_reply;

  logic [15:0]      read_tag;
  logic             hit_event;
  logic             depth_event;
  logic [31:0]      key_count;
  logic [31:0]      hit_count;
  logic [31:0]      depth_count;

  logic             bubble_request;
  logic             command_write;
  logic [127:0]     command_data;
  logic [7:0]       command_issue;
  logic [2:0]       command_op;
  logic [17:0]      command_arg;
  logic             request;
  logic             ack;
  logic [1:0]       descriptor_op;
  logic [16:0]      descriptor_target;
  logic [127:0]     descriptor_data;
  logic [31:0]      hold_read_data;
  logic [31:0]      hold_key_count;
  logic [31:0]      hold_hit_count;
  logic [31:0]      hold_depth_count;

  logic             go;
  logic [1:0]       go_op;
  logic [3:1]       status_clear;
  logic [127:0]     stage;
  logic [16:0]      target;
  logic [3:0]       status;
  logic [31:0]      ring_read_data;
  logic [31:0]      ring_key_count;
  logic [31:0]      ring_hit_count;
  logic [31:0]      ring_depth_count;

  // RESETS
  pce_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_sync_reset)
  );

  // One more stage to carry the core reset across the die
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_sync_reset;
  end

  pce_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // SCHEDULE
  pce_schedule u_schedule (
    .clk         (core_clk),
    .reset       (core_reset_q),
    .issue_count (issue_count),
    .intake_slot (intake_slot)
  );

  // INTAKE AND BROADCAST
  pce_intake u_intake (
    .clk               (core_clk),
    .reset             (core_reset_q),
    .sync_reset        (core_sync_reset),
    .scan_en           (scan_en),
    .key_valid         (key_valid),
    .key_ready         (key_ready),
    .key_data          (key_data),
    .key_tag           (key_tag),
    .intake_slot       (intake_slot),
    .bubble_request    (bubble_request),
    .command_write     (command_write),
    .command_data      (command_data),
    .bubble_taken      (bubble_taken),
    .key_event         (key_event),
    .spine_key_valid   (spine_key_valid),
    .spine_write_valid (spine_write_valid),
    .spine_slot        (spine_slot),
    .spine_data        (spine_data),
    .spine_tag         (spine_tag)
  );

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    pce_lane #(.LANE(lane)) u_lane (
      .clk           (core_clk),
      .reset         (core_reset_q),
      .issue_count   (issue_count),
      .start_valid   (spine_key_valid),
      .start_node    (spine_data[5:0]),
      .command_issue (command_issue[lane]),
      .command_op    (command_op),
      .command_arg   (command_arg),
      .return_op     (lane_return[lane][33:32]),
      .return_arg    (lane_return[lane][31:0]),
      .issue_op      (lane_visit[lane][26:24]),
      .issue_slot    (lane_visit[lane][23:18]),
      .issue_arg     (lane_visit[lane][17:0]),
      .reply_op      (lane_reply[lane][33:32]),
      .reply_arg     (lane_reply[lane][31:0])
    );

    assign lane_reply_arg[lane] = lane_reply[lane][31:0];
    assign lane_result[lane] = {lane_reply[lane][33:32], lane_reply[lane][14:0]};
  end

  // CROSSBAR
  pce_crossbar_out u_crossbar_out (
    .clk         (core_clk),
    .issue_epoch (issue_count[5:3]),
    .lane_visit  (lane_visit),
    .bank_visit  (bank_visit)
  );

  pce_crossbar_return u_crossbar_return (
    .clk         (core_clk),
    .issue_count (issue_count),
    .bank_reply  (bank_reply),
    .lane_reply  (lane_return)
  );

  // BANKS
  pce_bank u_bank0 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[0][26:24]),
    .visit_slot      (bank_visit[0][23:18]),
    .visit_arg       (bank_visit[0][17:0]),
    .reply_op        (bank_reply[0][33:32]),
    .reply_arg       (bank_reply[0][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  pce_bank u_bank1 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[1][26:24]),
    .visit_slot      (bank_visit[1][23:18]),
    .visit_arg       (bank_visit[1][17:0]),
    .reply_op        (bank_reply[1][33:32]),
    .reply_arg       (bank_reply[1][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  pce_bank u_bank2 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[2][26:24]),
    .visit_slot      (bank_visit[2][23:18]),
    .visit_arg       (bank_visit[2][17:0]),
    .reply_op        (bank_reply[2][33:32]),
    .reply_arg       (bank_reply[2][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  pce_bank u_bank3 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[3][26:24]),
    .visit_slot      (bank_visit[3][23:18]),
    .visit_arg       (bank_visit[3][17:0]),
    .reply_op        (bank_reply[3][33:32]),
    .reply_arg       (bank_reply[3][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  pce_bank u_bank4 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[4][26:24]),
    .visit_slot      (bank_visit[4][23:18]),
    .visit_arg       (bank_visit[4][17:0]),
    .reply_op        (bank_reply[4][33:32]),
    .reply_arg       (bank_reply[4][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  pce_bank u_bank5 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[5][26:24]),
    .visit_slot      (bank_visit[5][23:18]),
    .visit_arg       (bank_visit[5][17:0]),
    .reply_op        (bank_reply[5][33:32]),
    .reply_arg       (bank_reply[5][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  pce_bank u_bank6 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[6][26:24]),
    .visit_slot      (bank_visit[6][23:18]),
    .visit_arg       (bank_visit[6][17:0]),
    .reply_op        (bank_reply[6][33:32]),
    .reply_arg       (bank_reply[6][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  pce_bank u_bank7 (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .broadcast_valid (spine_write_valid),
    .broadcast_slot  (spine_slot),
    .broadcast_data  (spine_data),
    .visit_op        (bank_visit[7][26:24]),
    .visit_slot      (bank_visit[7][23:18]),
    .visit_arg       (bank_visit[7][17:0]),
    .reply_op        (bank_reply[7][33:32]),
    .reply_arg       (bank_reply[7][31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  assign scan_out[18:16] = 3'd0;

  // RESULTS
  pce_tag_store u_tag_store (
    .clk             (core_clk),
    .reset           (core_reset_q),
    .scan_en         (scan_en),
    .spine_key_valid (spine_key_valid),
    .spine_slot      (spine_slot),
    .spine_tag       (spine_tag),
    .read_tag        (read_tag)
  );

  pce_formatter u_formatter (
    .clk          (core_clk),
    .reset        (core_reset_q),
    .issue_epoch  (issue_count[5:3]),
    .lane_result  (lane_result),
    .read_tag     (read_tag),
    .hit_event    (hit_event),
    .depth_event  (depth_event),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_slot  (result_slot),
    .result_hit   (result_hit)
  );

  pce_counters u_counters (
    .clk         (core_clk),
    .reset       (core_reset_q),
    .key_event   (key_event),
    .hit_event   (hit_event),
    .depth_event (depth_event),
    .key_count   (key_count),
    .hit_count   (hit_count),
    .depth_count (depth_count)
  );

  // TABLE COMMANDS
  pce_table_core u_table_core (
    .clk               (core_clk),
    .reset             (core_reset_q),
    .scan_en           (scan_en),
    .request           (request),
    .descriptor_op     (descriptor_op),
    .descriptor_target (descriptor_target),
    .descriptor_data   (descriptor_data),
    .ack               (ack),
    .bubble_request    (bubble_request),
    .bubble_taken      (bubble_taken),
    .bubble_lane       (intake_slot[5:3]),
    .command_write     (command_write),
    .command_data      (command_data),
    .command_issue     (command_issue),
    .command_op        (command_op),
    .command_arg       (command_arg),
    .lane_reply_arg    (lane_reply_arg),
    .key_count         (key_count),
    .hit_count         (hit_count),
    .depth_count       (depth_count),
    .hold_read_data    (hold_read_data),
    .hold_key_count    (hold_key_count),
    .hold_hit_count    (hold_hit_count),
    .hold_depth_count  (hold_depth_count)
  );

  pce_table_ring u_table_ring (
    .clk               (ring_clk),
    .reset             (ring_reset),
    .scan_en           (scan_en),
    .go                (go),
    .go_op             (go_op),
    .status_clear      (status_clear),
    .stage             (stage),
    .target            (target),
    .request           (request),
    .descriptor_op     (descriptor_op),
    .descriptor_target (descriptor_target),
    .descriptor_data   (descriptor_data),
    .ack               (ack),
    .core_reset_state  (core_reset_q),
    .hold_read_data    (hold_read_data),
    .hold_key_count    (hold_key_count),
    .hold_hit_count    (hold_hit_count),
    .hold_depth_count  (hold_depth_count),
    .status            (status),
    .read_data         (ring_read_data),
    .key_count         (ring_key_count),
    .hit_count         (ring_hit_count),
    .depth_count       (ring_depth_count)
  );

  // RING
  pce_ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_op     (ring_in_op),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_op    (ring_out_op),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .go             (go),
    .go_op          (go_op),
    .status_clear   (status_clear),
    .stage          (stage),
    .target         (target),
    .status         (status),
    .read_data      (ring_read_data),
    .key_count      (ring_key_count),
    .hit_count      (ring_hit_count),
    .depth_count    (ring_depth_count)
  );

endmodule
