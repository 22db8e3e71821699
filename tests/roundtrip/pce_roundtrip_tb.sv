`timescale 1ns/1ps

module pce_roundtrip_tb;

  localparam int LATENCY = 68;
  localparam int HISTORY = 128;
  localparam int KEYS = 2000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_TARGET = 12'h003;
  localparam logic [11:0] ADDR_STAGE0 = 12'h004;

  // DEVICE UNDER TEST
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [127:0] key_data = '0;
  logic [15:0] key_tag = '0;
  logic result_valid;
  logic [15:0] result_tag;
  logic [12:0] result_slot;
  logic result_hit;
  logic ring_in_valid = 1'b0;
  logic [3:0] ring_in_hop = '0;
  logic [1:0] ring_in_op = '0;
  logic [11:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [3:0] ring_out_hop;
  logic [1:0] ring_out_op;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [18:0] scan_out;

  pce_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .key_valid(key_valid), .key_ready(key_ready), .key_data(key_data), .key_tag(key_tag),
    .result_valid(result_valid), .result_tag(result_tag), .result_slot(result_slot), .result_hit(result_hit),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_hop(ring_in_hop), .ring_in_op(ring_in_op), .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_hop(ring_out_hop), .ring_out_op(ring_out_op), .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in(19'h0), .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  initial begin
    #2.19;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // PROBES
  logic [2:0] issue_op [8];
  logic [5:0] issue_slot [8];
  logic [17:0] issue_arg [8];
  logic [1:0] lane_reply_op [8];
  logic [31:0] lane_reply_arg [8];
  logic [2:0] visit_op [8];
  logic [5:0] visit_slot [8];
  logic [17:0] visit_arg [8];
  logic [1:0] bank_reply_op [8];
  logic [31:0] bank_reply_arg [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_probe
    assign issue_op[lane] = dut.g_lane[lane].u_lane.issue_op;
    assign issue_slot[lane] = dut.g_lane[lane].u_lane.issue_slot;
    assign issue_arg[lane] = dut.g_lane[lane].u_lane.issue_arg;
    assign lane_reply_op[lane] = dut.g_lane[lane].u_lane.reply_op;
    assign lane_reply_arg[lane] = dut.g_lane[lane].u_lane.reply_arg;
  end

  assign visit_op = '{dut.u_bank0.visit_op, dut.u_bank1.visit_op, dut.u_bank2.visit_op, dut.u_bank3.visit_op,
                      dut.u_bank4.visit_op, dut.u_bank5.visit_op, dut.u_bank6.visit_op, dut.u_bank7.visit_op};
  assign visit_slot = '{dut.u_bank0.visit_slot, dut.u_bank1.visit_slot, dut.u_bank2.visit_slot, dut.u_bank3.visit_slot,
                        dut.u_bank4.visit_slot, dut.u_bank5.visit_slot, dut.u_bank6.visit_slot, dut.u_bank7.visit_slot};
  assign visit_arg = '{dut.u_bank0.visit_arg, dut.u_bank1.visit_arg, dut.u_bank2.visit_arg, dut.u_bank3.visit_arg,
                       dut.u_bank4.visit_arg, dut.u_bank5.visit_arg, dut.u_bank6.visit_arg, dut.u_bank7.visit_arg};
  assign bank_reply_op = '{dut.u_bank0.reply_op, dut.u_bank1.reply_op, dut.u_bank2.reply_op, dut.u_bank3.reply_op,
                           dut.u_bank4.reply_op, dut.u_bank5.reply_op, dut.u_bank6.reply_op, dut.u_bank7.reply_op};
  assign bank_reply_arg = '{dut.u_bank0.reply_arg, dut.u_bank1.reply_arg, dut.u_bank2.reply_arg, dut.u_bank3.reply_arg,
                            dut.u_bank4.reply_arg, dut.u_bank5.reply_arg, dut.u_bank6.reply_arg, dut.u_bank7.reply_arg};

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) $display("%0t ERROR %s", $realtime, message);
  endtask

  // HAND-MADE TABLE
  // Bank b splits on the top three bits of field b (bank 7 on DSCP). Root r < 7 owns node group r in every bank, and
  // consecutive banks use node numbers 0 to 55 and 64 to 119 in turn, so a lane never sees one reply value twice
  // within a round trip. Root 7 is a leaf in bank 0 and passes through banks 1 to 7.
  localparam int WIDTH [8] = '{32, 32, 16, 16, 8, 6, 12, 6};
  localparam int FIELD_LSB [8] = '{96, 64, 48, 32, 24, 18, 6, 0};

  function automatic int split_field(input int bank);
    return bank == 7 ? 5 : bank;
  endfunction

  function automatic logic [255:0] node_word(input int bank, input int base, input bit leaf);
    logic [255:0] word = '0;
    int field = split_field(bank);
    logic [31:0] unit = 32'(64'd1 << (WIDTH[field] - 3));
    logic [31:0] threshold [7];
    threshold[0] = 4 * unit;
    threshold[1] = 2 * unit;
    threshold[2] = 6 * unit;
    for (int j = 0; j < 4; j++) threshold[3 + j] = 32'(2 * j + 1) * unit;
    for (int k = 0; k < 7; k++) begin
      word[35*k +: 32] = threshold[k];
      word[35*k + 32 +: 3] = 3'(field);
    end
    word[252:245] = 8'(base);
    word[253] = leaf;
    return word;
  endfunction

  function automatic int path_of(input int bank, input logic [127:0] key);
    int field = split_field(bank);
    logic [31:0] value = 32'((key >> FIELD_LSB[field]) & ((128'd1 << WIDTH[field]) - 1));
    return int'(value >> (WIDTH[field] - 3));
  endfunction

  function automatic int group_base(input int bank, input int group);
    return 64 * (bank % 2) + 8 * group;
  endfunction

  // MODEL OF ONE LOOKUP
  typedef struct {
    logic [2:0] visit_op [8];
    logic [17:0] visit_arg [8];
    logic [1:0] reply_op [8];
    logic [31:0] reply_arg [8];
    logic [12:0] slot;
  } walk_t;

  function automatic walk_t walk(input logic [127:0] key);
    walk_t w;
    int root = int'(key[5:0]);
    int bucket;
    if (root == 7) begin
      bucket = 56 + path_of(0, key);
      w.slot = 13'(bucket << 2);
      for (int b = 0; b < 8; b++) begin
        w.visit_op[b] = (b == 0) ? 3'd1 : 3'd2;
        w.visit_arg[b] = (b == 0) ? 18'd7 : 18'({1'b1, w.slot});
        w.reply_op[b] = 2'd2;
        w.reply_arg[b] = (b == 0) ? 32'({2'b11, w.slot}) : 32'({1'b1, w.slot});
      end
    end else begin
      int node = root;
      for (int b = 0; b < 8; b++) begin
        w.visit_op[b] = 3'd1;
        w.visit_arg[b] = 18'(node);
        if (b < 7) begin
          node = group_base(b + 1, root) + path_of(b, key);
          w.reply_op[b] = 2'd1;
          w.reply_arg[b] = 32'(node);
        end else begin
          bucket = 8 * root + path_of(7, key);
          w.reply_op[b] = 2'd2;
          w.reply_arg[b] = 32'({2'b11, 13'(bucket << 2)});
          w.slot = 13'((7 << 10) | (bucket << 2));
        end
      end
    end
    return w;
  endfunction

  // RING ACCESS
  typedef struct packed {
    logic [3:0] hop;
    logic [1:0] op;
    logic [11:0] addr;
    logic [31:0] data;
  } frame_t;

  frame_t send_frames [$];
  frame_t replies [$];

  always @(posedge ring_clk) begin : ring_driver
    frame_t next;
    if (ring_out_valid === 1'b1) replies.push_back({ring_out_hop, ring_out_op, ring_out_addr, ring_out_data});
    if (send_frames.size() > 0) begin
      next = send_frames.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_hop <= next.hop;
      ring_in_op <= next.op;
      ring_in_addr <= next.addr;
      ring_in_data <= next.data;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  bit command_open = 0;

  task automatic finish_command();
    frame_t reply;
    bit busy = 1;
    int n = 0;
    if (!command_open) return;
    while (busy) begin
      send_frames.push_back({4'd0, 2'd0, ADDR_STATUS, 32'h0});
      do begin
        while (replies.size() == 0) @(posedge ring_clk);
        reply = replies.pop_front();
      end while (reply.addr != ADDR_STATUS || reply.op != 2'd2);
      busy = reply.data[0];
      n = n + 1;
      if (n > 200) begin
        fail("table command never finished");
        busy = 0;
      end
    end
    if (reply.data !== 32'h2) fail($sformatf("table command ended with STATUS %h", reply.data));
    command_open = 0;
  endtask

  task automatic table_write(input int bank, input int macro, input int row, input logic [127:0] data);
    for (int w = 0; w < 4; w++) send_frames.push_back({4'd0, 2'd1, ADDR_STAGE0 + 12'(w), data[32*w +: 32]});
    send_frames.push_back({4'd0, 2'd1, ADDR_TARGET, {17'h0, 3'(bank), 4'(macro), 8'(row)}});
    finish_command();
    send_frames.push_back({4'd0, 2'd1, ADDR_COMMAND, 32'd1});
    command_open = 1;
  endtask

  task automatic write_node(input int bank, input int node, input int base, input bit leaf);
    logic [255:0] word = node_word(bank, base, leaf);
    table_write(bank, 0, node, word[127:0]);
    table_write(bank, 1, node, word[255:128]);
  endtask

  task automatic write_match_all(input int bank, input int bucket);
    table_write(bank, 2, bucket, 128'h0);
    table_write(bank, 3, bucket, {128{1'b1}});
  endtask

  task automatic load_table();
    for (int root = 0; root < 7; root++) write_node(0, root, group_base(1, root), 0);
    write_node(0, 7, 56, 1);
    for (int p = 0; p < 8; p++) write_match_all(0, 56 + p);
    for (int b = 1; b < 7; b++) begin
      for (int g = 0; g < 7; g++) begin
        for (int q = 0; q < 8; q++) write_node(b, group_base(b, g) + q, group_base(b + 1, g), 0);
      end
    end
    for (int g = 0; g < 7; g++) begin
      for (int q = 0; q < 8; q++) write_node(7, group_base(7, g) + q, 8 * g, 1);
      for (int p = 0; p < 8; p++) write_match_all(7, 8 * g + p);
    end
    finish_command();
  endtask

  // KEYS
  // The root follows the acceptance edge, so the eight slots of a lane always hold eight different roots.
  longint edge_count = 0;
  bit streaming = 0;
  int keys_left = 0;
  longint stream_start = -1;
  bit accepted [HISTORY];
  logic [127:0] accepted_key [HISTORY];
  walk_t accepted_walk [HISTORY];

  // CHECKS
  bit calibrated = 0;
  int offset = 0;
  logic [2:0] seen_visit_op [8][HISTORY];
  logic [31:0] seen_bank_reply_arg [8][HISTORY];
  logic [1:0] seen_bank_reply_op [8][HISTORY];
  int round_trip_min [8];
  int round_trip_max [8];
  int round_trips [8];
  int slot_visits [64];
  int results_checked = 0;

  typedef struct {
    longint issued;
    int bank;
    logic [1:0] op;
    logic [31:0] arg;
  } outstanding_t;

  outstanding_t outstanding [8][$];

  function automatic int ring_index(input longint edge_number);
    return int'(((edge_number % HISTORY) + HISTORY) % HISTORY);
  endfunction

  function automatic int epoch_of(input longint issue_edge);
    return int'((((issue_edge + offset) % 64) + 64) % 64) / 8;
  endfunction

  task automatic check_issue(input longint m);
    int e = epoch_of(m);
    for (int lane = 0; lane < 8; lane++) begin
      int bank = (e - lane + 8) % 8;
      longint a = m - 2 - 8 * bank;
      logic [2:0] want_op = 3'd0;
      logic [17:0] want_arg = 18'd0;
      int want_slot = int'((((a + 2 + offset) % 64) + 64) % 64);
      if (visit_op[bank] !== issue_op[lane] || visit_slot[bank] !== issue_slot[lane] || visit_arg[bank] !== issue_arg[lane]) begin
        fail($sformatf("issue edge %0d: bank %0d port holds %0d/%0d/%h, lane %0d issued %0d/%0d/%h", m, bank,
          visit_op[bank], visit_slot[bank], visit_arg[bank], lane, issue_op[lane], issue_slot[lane], issue_arg[lane]));
      end
      if (a >= stream_start) begin
        if (accepted[ring_index(a)]) begin
          want_op = accepted_walk[ring_index(a)].visit_op[bank];
          want_arg = accepted_walk[ring_index(a)].visit_arg[bank];
        end
        if (issue_op[lane] !== want_op || issue_arg[lane] !== want_arg) begin
          fail($sformatf("issue edge %0d: lane %0d to bank %0d issued op %0d arg %h, expected op %0d arg %h", m, lane, bank,
            issue_op[lane], issue_arg[lane], want_op, want_arg));
        end
        if (want_op != 3'd0) begin
          if (issue_slot[lane] !== 6'(want_slot) || want_slot / 8 != lane) begin
            fail($sformatf("issue edge %0d: lane %0d to bank %0d issued slot %0d, expected %0d", m, lane, bank, issue_slot[lane], want_slot));
          end
          slot_visits[want_slot] = slot_visits[want_slot] + 1;
          outstanding[lane].push_back('{m, bank, accepted_walk[ring_index(a)].reply_op[bank], accepted_walk[ring_index(a)].reply_arg[bank]});
        end
      end
    end
  endtask

  task automatic check_replies(input longint n);
    // bank output register, six edges after the bank took the visit
    for (int bank = 0; bank < 8; bank++) begin
      longint a = n - 7 - 2 - 8 * bank;
      logic [1:0] want_op = 2'd0;
      logic [31:0] want_arg = 32'd0;
      if (a >= stream_start) begin
        if (accepted[ring_index(a)]) begin
          want_op = accepted_walk[ring_index(a)].reply_op[bank];
          want_arg = accepted_walk[ring_index(a)].reply_arg[bank];
        end
        if (bank_reply_op[bank] !== want_op || bank_reply_arg[bank] !== want_arg) begin
          fail($sformatf("edge %0d: bank %0d replies op %0d arg %h, expected op %0d arg %h", n, bank, bank_reply_op[bank], bank_reply_arg[bank], want_op, want_arg));
        end
      end
    end

    // return mux, with the epoch of the issue edge
    for (int lane = 0; lane < 8; lane++) begin
      int bank = (epoch_of(n - 8) - lane + 8) % 8;
      int k = ring_index(n - 1);
      if (lane_reply_op[lane] !== seen_bank_reply_op[bank][k] || lane_reply_arg[lane] !== seen_bank_reply_arg[bank][k]) begin
        fail($sformatf("edge %0d: lane %0d reply %0d/%h, bank %0d had %0d/%h", n, lane, lane_reply_op[lane], lane_reply_arg[lane], bank,
          seen_bank_reply_op[bank][k], seen_bank_reply_arg[bank][k]));
      end
    end

    // measured round trip: the first edge at which the lane holds the visit's reply
    for (int lane = 0; lane < 8; lane++) begin
      for (int j = 0; j < outstanding[lane].size(); j++) begin
        outstanding_t o = outstanding[lane][j];
        if (n > o.issued && lane_reply_op[lane] === o.op && lane_reply_arg[lane] === o.arg) begin
          int trip = int'(n - o.issued);
          if (trip < round_trip_min[o.bank]) round_trip_min[o.bank] = trip;
          if (trip > round_trip_max[o.bank]) round_trip_max[o.bank] = trip;
          round_trips[o.bank] = round_trips[o.bank] + 1;
          if (trip != 8) fail($sformatf("lane %0d: visit to bank %0d issued at edge %0d returned after %0d cycles", lane, o.bank, o.issued, trip));
          outstanding[lane].delete(j);
          j = j - 1;
        end else if (n - o.issued > 16) begin
          fail($sformatf("lane %0d: visit to bank %0d issued at edge %0d never returned", lane, o.bank, o.issued));
          outstanding[lane].delete(j);
          j = j - 1;
        end
      end
    end
  endtask

  task automatic check_result(input longint n);
    longint a = n - LATENCY;
    if (a < stream_start) return;
    if (accepted[ring_index(a)]) begin
      results_checked = results_checked + 1;
      if (result_valid !== 1'b1 || result_tag !== 16'(a) || result_hit !== 1'b1 || result_slot !== accepted_walk[ring_index(a)].slot) begin
        fail($sformatf("edge %0d: result %b tag %h hit %b slot %h, expected tag %h slot %h", n, result_valid, result_tag, result_hit, result_slot,
          16'(a), accepted_walk[ring_index(a)].slot));
      end
    end else if (result_valid !== 1'b0) begin
      fail($sformatf("edge %0d: result with no key", n));
    end
  endtask

  always @(posedge core_clk) begin : core_side
    logic [127:0] key;
    edge_count = edge_count + 1;

    // visit of the first key fixes the slot numbering
    if (streaming && !calibrated && stream_start >= 0 && edge_count == stream_start + 3) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (issue_op[lane] == 3'd1) begin
          offset = int'((((issue_slot[lane] - stream_start - 2) % 64) + 64) % 64);
          calibrated = 1;
          $display("first key accepted at edge %0d issued to bank 0 by lane %0d in slot %0d", stream_start, lane, issue_slot[lane]);
          if (epoch_of(stream_start + 2) != lane) fail("the first key was issued by a lane that does not own its slot");
        end
      end
      if (!calibrated) fail("the first key was not issued two edges after acceptance");
    end
    if (calibrated) begin
      check_issue(edge_count - 1);
      check_replies(edge_count);
      check_result(edge_count);
    end
    for (int bank = 0; bank < 8; bank++) begin
      seen_bank_reply_op[bank][ring_index(edge_count)] = bank_reply_op[bank];
      seen_bank_reply_arg[bank][ring_index(edge_count)] = bank_reply_arg[bank];
    end

    // acceptance
    accepted[ring_index(edge_count)] = 0;
    if (key_valid === 1'b1 && key_ready === 1'b1) begin
      if (stream_start < 0) stream_start = edge_count;
      accepted[ring_index(edge_count)] = 1;
      accepted_key[ring_index(edge_count)] = key_data;
      accepted_walk[ring_index(edge_count)] = walk(key_data);
      if (key_tag !== 16'(edge_count)) fail("key accepted at an unexpected edge");
    end else if (streaming && key_ready !== 1'b1) begin
      fail("key_ready low while streaming");
    end

    // next key
    if (streaming && keys_left > 0 && (stream_start < 0 || $urandom_range(99) >= 15)) begin
      key = {$urandom, $urandom, $urandom, $urandom};
      key[5:0] = 6'((edge_count + 1) % 8);
      key_valid <= 1'b1;
      key_data <= key;
      key_tag <= 16'(edge_count + 1);
      keys_left = keys_left - 1;
    end else begin
      key_valid <= 1'b0;
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int b = 0; b < 8; b++) begin
      round_trip_min[b] = 1000;
      round_trip_max[b] = 0;
      round_trips[b] = 0;
    end
    for (int s = 0; s < 64; s++) slot_visits[s] = 0;
    for (int i = 0; i < HISTORY; i++) accepted[i] = 0;
    fork
      begin
        #1000000;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #41.3;
    core_rst_n = 1'b1;
    #12.4;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    load_table();
    repeat (40) @(posedge core_clk);
    keys_left = KEYS;
    streaming = 1;
    while (keys_left > 0) @(posedge core_clk);
    repeat (LATENCY + 10) @(posedge core_clk);
    streaming = 0;
    for (int lane = 0; lane < 8; lane++) if (outstanding[lane].size() > 0) fail($sformatf("lane %0d: visits left without a reply", lane));

    for (int b = 0; b < 8; b++) begin
      $display("bank %0d: %0d visits, round trip %0d to %0d cycles", b, round_trips[b], round_trip_min[b], round_trip_max[b]);
      if (round_trips[b] == 0) fail($sformatf("no visit to bank %0d was measured", b));
    end
    foreach (slot_visits[s]) if (slot_visits[s] == 0) fail($sformatf("no visit in slot %0d", s));
    $display("visits in slots 0, 6, 7 and 8: %0d %0d %0d %0d", slot_visits[0], slot_visits[6], slot_visits[7], slot_visits[8]);
    $display("results checked %0d, errors %0d", results_checked, errors);
    if (results_checked == 0) fail("no result was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
