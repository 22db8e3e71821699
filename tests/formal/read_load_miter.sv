module read_load_miter (
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         ring_toggle,

  input  logic         go,
  input  logic [1:0]   go_op,
  input  logic [3:1]   status_clear,
  input  logic [127:0] stage,
  input  logic [16:0]  target,

  input  logic         bubble_taken,
  input  logic [2:0]   bubble_lane,
  input  logic [7:0][31:0] lane_reply_arg,
  input  logic [31:0]  key_count,
  input  logic [31:0]  hit_count,
  input  logic [31:0]  depth_count
);

  // CLOCKS
  // One step is half a core period. A ring half period is four to six steps, so the ring period is four to six core
  // periods at any phase, which covers 200 MHz against 1 GHz with drift either way.
  (* gclk *) logic step;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [2:0] ring_steps = 3'd0;

  always_ff @(posedge step) begin
    core_clk <= !core_clk;
    if (ring_toggle) begin
      ring_clk <= !ring_clk;
      ring_steps <= 3'd1;
    end else if (ring_steps != 3'd7) begin
      ring_steps <= ring_steps + 3'd1;
    end
  end

  always_comb begin
    if (ring_toggle) assume (ring_steps >= 3'd4);
    if (ring_steps >= 3'd6) assume (ring_toggle);
  end

  // RESET PINS
  // Both pins start low and change at any step, and a pin that falls stays low for at least 20 ns (40 steps).
  logic [5:0] core_low_steps = 6'd0;
  logic [5:0] ring_low_steps = 6'd0;
  logic       core_pin = 1'b0;
  logic       ring_pin = 1'b0;

  always_ff @(posedge step) begin
    core_pin <= core_rst_n;
    ring_pin <= ring_rst_n;
    core_low_steps <= core_rst_n ? 6'd0 : (core_low_steps == 6'd63 ? 6'd63 : core_low_steps + 6'd1);
    ring_low_steps <= ring_rst_n ? 6'd0 : (ring_low_steps == 6'd63 ? 6'd63 : ring_low_steps + 6'd1);
  end

  always_comb begin
    if (!core_pin && core_rst_n) assume (core_low_steps >= 6'd40);
    if (!ring_pin && ring_rst_n) assume (ring_low_steps >= 6'd40);
  end

  // RESET SYNCHRONISERS AS IN PCE_TOP
  logic core_sync_reset;
  logic core_reset_q;
  logic ring_reset;

  pce_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .reset(core_sync_reset));

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_sync_reset;
  end

  pce_reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n(ring_rst_n), .reset(ring_reset));

  // DESIGN AS WRITTEN
  logic             request_a;
  logic [1:0]       descriptor_op_a;
  logic [16:0]      descriptor_target_a;
  logic [127:0]     descriptor_data_a;
  logic             ack_a;
  logic             bubble_request_a;
  logic             command_write_a;
  logic [127:0]     command_data_a;
  logic [7:0]       command_issue_a;
  logic [2:0]       command_op_a;
  logic [17:0]      command_arg_a;
  logic [31:0]      hold_read_data_a;
  logic [31:0]      hold_key_count_a;
  logic [31:0]      hold_hit_count_a;
  logic [31:0]      hold_depth_count_a;
  logic [3:0]       status_a;
  logic [31:0]      read_data_a;
  logic [31:0]      key_count_a;
  logic [31:0]      hit_count_a;
  logic [31:0]      depth_count_a;

  pce_table_core u_core_a (
    .clk(core_clk), .reset(core_reset_q), .scan_en(1'b0),
    .request(request_a), .descriptor_op(descriptor_op_a), .descriptor_target(descriptor_target_a),
    .descriptor_data(descriptor_data_a), .ack(ack_a),
    .bubble_request(bubble_request_a), .bubble_taken(bubble_taken), .bubble_lane(bubble_lane),
    .command_write(command_write_a), .command_data(command_data_a), .command_issue(command_issue_a),
    .command_op(command_op_a), .command_arg(command_arg_a), .lane_reply_arg(lane_reply_arg),
    .key_count(key_count), .hit_count(hit_count), .depth_count(depth_count),
    .hold_read_data(hold_read_data_a), .hold_key_count(hold_key_count_a), .hold_hit_count(hold_hit_count_a),
    .hold_depth_count(hold_depth_count_a)
  );

  pce_table_ring u_ring_a (
    .clk(ring_clk), .reset(ring_reset), .scan_en(1'b0),
    .go(go), .go_op(go_op), .status_clear(status_clear), .stage(stage), .target(target),
    .request(request_a), .descriptor_op(descriptor_op_a), .descriptor_target(descriptor_target_a),
    .descriptor_data(descriptor_data_a), .ack(ack_a), .core_reset_state(core_reset_q),
    .hold_read_data(hold_read_data_a), .hold_key_count(hold_key_count_a), .hold_hit_count(hold_hit_count_a),
    .hold_depth_count(hold_depth_count_a),
    .status(status_a), .read_data(read_data_a), .key_count(key_count_a), .hit_count(hit_count_a),
    .depth_count(depth_count_a)
  );

  // MUTATED COPY
  // Both copies share every input, and every output that leaves the pair must agree at every step
  logic             request_b;
  logic [1:0]       descriptor_op_b;
  logic [16:0]      descriptor_target_b;
  logic [127:0]     descriptor_data_b;
  logic             ack_b;
  logic             bubble_request_b;
  logic             command_write_b;
  logic [127:0]     command_data_b;
  logic [7:0]       command_issue_b;
  logic [2:0]       command_op_b;
  logic [17:0]      command_arg_b;
  logic [31:0]      hold_read_data_b;
  logic [31:0]      hold_key_count_b;
  logic [31:0]      hold_hit_count_b;
  logic [31:0]      hold_depth_count_b;
  logic [3:0]       status_b;
  logic [31:0]      read_data_b;
  logic [31:0]      key_count_b;
  logic [31:0]      hit_count_b;
  logic [31:0]      depth_count_b;

  pce_table_core_mutant u_core_b (
    .clk(core_clk), .reset(core_reset_q), .scan_en(1'b0),
    .request(request_b), .descriptor_op(descriptor_op_b), .descriptor_target(descriptor_target_b),
    .descriptor_data(descriptor_data_b), .ack(ack_b),
    .bubble_request(bubble_request_b), .bubble_taken(bubble_taken), .bubble_lane(bubble_lane),
    .command_write(command_write_b), .command_data(command_data_b), .command_issue(command_issue_b),
    .command_op(command_op_b), .command_arg(command_arg_b), .lane_reply_arg(lane_reply_arg),
    .key_count(key_count), .hit_count(hit_count), .depth_count(depth_count),
    .hold_read_data(hold_read_data_b), .hold_key_count(hold_key_count_b), .hold_hit_count(hold_hit_count_b),
    .hold_depth_count(hold_depth_count_b)
  );

  pce_table_ring u_ring_b (
    .clk(ring_clk), .reset(ring_reset), .scan_en(1'b0),
    .go(go), .go_op(go_op), .status_clear(status_clear), .stage(stage), .target(target),
    .request(request_b), .descriptor_op(descriptor_op_b), .descriptor_target(descriptor_target_b),
    .descriptor_data(descriptor_data_b), .ack(ack_b), .core_reset_state(core_reset_q),
    .hold_read_data(hold_read_data_b), .hold_key_count(hold_key_count_b), .hold_hit_count(hold_hit_count_b),
    .hold_depth_count(hold_depth_count_b),
    .status(status_b), .read_data(read_data_b), .key_count(key_count_b), .hit_count(hit_count_b),
    .depth_count(depth_count_b)
  );

  // OUTPUTS OF THE PAIR
  // hold_read_data itself is left out: pce_top reads it only through the ring side's READ_DATA register.
  always_comb begin
    assert (status_a == status_b);
    assert (read_data_a == read_data_b);
    assert (key_count_a == key_count_b);
    assert (hit_count_a == hit_count_b);
    assert (depth_count_a == depth_count_b);
    assert (bubble_request_a == bubble_request_b);
    assert (command_write_a == command_write_b);
    assert (command_data_a == command_data_b);
    assert (command_issue_a == command_issue_b);
    assert (command_op_a == command_op_b);
    assert (command_arg_a == command_arg_b);
  end

endmodule
