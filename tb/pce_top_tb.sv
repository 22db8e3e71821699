`timescale 1ns/1ps

module pce_top_tb;

  // SPECIFICATION CONSTANTS
  localparam int LATENCY = 68;
  localparam logic [31:0] ID_VALUE = 32'h5043_4531;
  localparam logic [31:0] TARGET_MASK = 32'h0003_7FFF;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_TARGET = 12'h003;
  localparam logic [11:0] ADDR_STAGE0 = 12'h004;
  localparam logic [11:0] ADDR_READ_DATA = 12'h008;
  localparam logic [11:0] ADDR_KEY_COUNT = 12'h009;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_DEPTH_COUNT = 12'h00B;
  localparam logic [1:0] FRAME_READ = 2'd0;
  localparam logic [1:0] FRAME_WRITE = 2'd1;
  localparam logic [1:0] FRAME_REPLY = 2'd2;
  localparam logic [1:0] FRAME_OTHER = 2'd3;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;
  localparam logic [31:0] OVERRUN = 32'h8;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam int MAX_ROWS = 2048;
  localparam int MAX_KEYS = 4096;

  // DEVICE UNDER TEST
  logic core_clk;
  logic core_rst_n;
  logic key_valid;
  logic key_ready;
  logic [127:0] key_data;
  logic [15:0] key_tag;
  logic result_valid;
  logic [15:0] result_tag;
  logic [12:0] result_slot;
  logic result_hit;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [3:0] ring_in_hop;
  logic [1:0] ring_in_op;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [3:0] ring_out_hop;
  logic [1:0] ring_out_op;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  pce_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_slot(result_slot),
    .result_hit(result_hit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_hop(ring_in_hop),
    .ring_in_op(ring_in_op),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_hop(ring_out_hop),
    .ring_out_op(ring_out_op),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  real period_ns = 1.0;
  real ring_phase_ns = 1.3;
  int seed = 1;
  string test_name = "";
  string case_root = "tests/cases";
  int errors = 0;
  bit finished = 0;

  // ERRORS AND END OF RUN
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) $display("%0t ERROR %s", $realtime, message);
    if (errors == 200) finish_run();
  endtask

  task automatic note(input string message);
    $display("%0t %s", $realtime, message);
  endtask

  // CASE FILES
  logic [147:0] table_words [MAX_ROWS];
  logic [147:0] update_words [MAX_ROWS];
  logic [147:0] key_words [MAX_KEYS];
  logic [19:0] expect_words [MAX_KEYS];
  logic [19:0] expect_update_words [MAX_KEYS];
  int table_rows = 0;
  int update_rows = 0;
  int key_count = 0;

  function automatic int wide_entries(ref logic [147:0] words [MAX_ROWS]);
    for (int i = 0; i < MAX_ROWS; i++) begin
      if (words[i][147:144] == 4'hF) return i;
      if (words[i][147:144] != 4'h0) return -1;
    end
    return -1;
  endfunction

  task automatic read_table_file(input string path, ref logic [147:0] words [MAX_ROWS], output int rows);
    for (int i = 0; i < MAX_ROWS; i++) words[i] = '0;
    $readmemh(path, words);
    rows = wide_entries(words);
    if (rows < 0) fail($sformatf("%s has no end line or a bad marker", path));
  endtask

  task automatic load_case(input string name, input bit with_update);
    string folder = {case_root, "/", name, "/"};
    int expect_rows;
    read_table_file({folder, "table.hex"}, table_words, table_rows);
    for (int i = 0; i < MAX_KEYS; i++) key_words[i] = '0;
    for (int i = 0; i < MAX_KEYS; i++) expect_words[i] = '0;
    $readmemh({folder, "keys.hex"}, key_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    key_count = -1;
    for (int i = 0; i < MAX_KEYS; i++) begin
      if (key_words[i][147:144] == 4'hF) begin
        key_count = i;
        break;
      end
      if (key_words[i][147:144] != 4'h0) break;
    end
    expect_rows = -1;
    for (int i = 0; i < MAX_KEYS; i++) begin
      if (expect_words[i][19:16] == 4'hF) begin
        expect_rows = i;
        break;
      end
      if (expect_words[i][19:15] != 5'h0) break;
    end
    if (key_count <= 0) fail({folder, "keys.hex is missing, empty or malformed"});
    if (expect_rows != key_count) fail({folder, "expect.hex does not match keys.hex"});
    if (with_update) begin
      read_table_file({folder, "update.hex"}, update_words, update_rows);
      for (int i = 0; i < MAX_KEYS; i++) expect_update_words[i] = '0;
      $readmemh({folder, "expect_update.hex"}, expect_update_words);
      expect_rows = -1;
      for (int i = 0; i < MAX_KEYS; i++) begin
        if (expect_update_words[i][19:16] == 4'hF) begin
          expect_rows = i;
          break;
        end
        if (expect_update_words[i][19:15] != 5'h0) break;
      end
      if (expect_rows != key_count) fail({folder, "expect_update.hex does not match keys.hex"});
      if (update_rows <= 0) fail({folder, "update.hex holds no row"});
    end
    if (key_count < 0) key_count = 0;
    if (table_rows < 0) table_rows = 0;
    note($sformatf("case %s: %0d rows, %0d keys, %0d update rows", name, table_rows, key_count, update_rows));
    if (errors > 0) finish_run();
  endtask

  // CLOCK EDGE ARITHMETIC
  // Reset pins must never change on an edge of either clock, or the first edge after the change is undefined.
  function automatic real clear_of_edges(input real time_ns);
    real t = time_ns;
    for (int k = 0; k < 200; k++) begin
      real core_phase = t - period_ns / 2.0;
      real ring_phase = t - ring_phase_ns;
      core_phase = core_phase - period_ns * $floor(core_phase / period_ns);
      ring_phase = ring_phase - RING_PERIOD_NS * $floor(ring_phase / RING_PERIOD_NS);
      if (core_phase > 0.05 && core_phase < period_ns - 0.05 && ring_phase > 0.05 && ring_phase < RING_PERIOD_NS - 0.05) return t;
      t = t + 0.031;
    end
    return t;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.01);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(0.01);
  endtask

  // RESET PINS
  real last_core_rise_ns = 0.0;
  real last_ring_rise_ns = 0.0;

  task automatic pulse_resets(input bit core, input bit ring, input real length_ns);
    real fall_ns = clear_of_edges($realtime + 0.02);
    real rise_ns;
    wait_until(fall_ns);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    rise_ns = clear_of_edges(fall_ns + length_ns);
    wait_until(rise_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    if (core) last_core_rise_ns = rise_ns;
    if (ring) last_ring_rise_ns = rise_ns;
  endtask

  // KEY SOURCE AND RESULT CHECK
  typedef struct {
    longint accepted;
    int index;
    logic [15:0] tag;
    logic hit;
    logic [12:0] slot;
    logic depth;
    bit either;
    int version;
    logic other_hit;
    logic [12:0] other_slot;
  } pending_t;

  pending_t pending [$];
  int source_list [$];
  int source_remaining = 0;
  int source_next = 0;
  int source_gap_percent = 0;
  bit source_sequence_tags = 0;
  logic [15:0] sequence_tag = 16'h0;
  int offered_index = 0;
  logic [15:0] offered_tag = 16'h0;

  longint core_edge = 0;
  longint core_fall = 1;  // both pins are low from time zero, which counts as a fall before edge 1
  longint core_rise = -1000;
  logic core_pin = 1'b0;
  bit core_window = 1'b0;
  bit check_ready_at_fall = 1'b0;
  longint last_bubble = -10;
  int bubbles = 0;
  int accepted_total = 0;
  int accepted_since_reset = 0;
  int hits_since_reset = 0;
  int depths_since_reset = 0;
  int results_checked = 0;
  int changed_results = 0;
  int latency_min = 1000000;
  int latency_max = 0;

  bit version_active = 0;
  int version_base = 0;
  int version_rows = 0;

  bit measure_stream = 0;
  longint stream_first = -1;
  longint stream_last = -1;
  int stream_keys = 0;
  real stream_first_ns = 0.0;
  real stream_last_ns = 0.0;

  function automatic pending_t expected_for(input int index, input logic [15:0] tag);
    pending_t p;
    int version = 0;
    logic [19:0] word;
    p.accepted = core_edge;
    p.index = index;
    p.tag = tag;
    p.either = 0;
    if (version_active) begin
      if (bubbles - version_base >= version_rows) version = 1;
      else if (bubbles != version_base) version = 2;
    end
    word = (version == 1) ? expect_update_words[index] : expect_words[index];
    p.hit = word[13];
    p.slot = word[12:0];
    p.depth = word[14];
    p.other_hit = expect_update_words[index][13];
    p.other_slot = expect_update_words[index][12:0];
    if (version == 2) p.either = 1;
    p.version = version;
    return p;
  endfunction

  task automatic check_key_ready();
    if (key_ready !== 1'b0 && key_ready !== 1'b1) begin
      fail("key_ready is unknown");
    end else if (core_window) begin
      if (key_ready !== 1'b0) fail($sformatf("key_ready high at edge E%0d of the core reset", core_edge - core_fall + 1));
    end else begin
      if (core_rise > core_fall && core_edge == core_rise + 4 && key_ready !== 1'b1) fail("key_ready not high at E5 after core_rst_n rises");
      if (check_ready_at_fall && core_edge <= core_fall + 1 && core_edge >= core_fall && key_ready !== 1'b1) fail("key_ready low at E1 or E2 after core_rst_n falls");
      if (key_ready === 1'b0) begin
        if (last_bubble == core_edge - 1) fail("key_ready low for two cycles in a row outside reset");
        bubbles = bubbles + 1;
        last_bubble = core_edge;
      end
    end
  endtask

  task automatic check_result();
    pending_t p;
    int latency;
    logic want_hit;
    logic [12:0] want_slot;
    if (core_edge == core_fall + 3 && pending.size() > 0 && result_valid !== 1'b1) begin
      if (pending[0].accepted + LATENCY == core_edge) void'(pending.pop_front());
    end
    if (core_edge == core_fall + 4) pending.delete();
    if (result_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("result (tag %h) with no key outstanding", result_tag));
      end else begin
        p = pending.pop_front();
        latency = int'(core_edge - p.accepted);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        results_checked = results_checked + 1;
        if (latency != LATENCY) fail($sformatf("key %0d accepted at edge %0d: result after %0d cycles", p.index, p.accepted, latency));
        want_hit = p.hit;
        want_slot = p.slot;
        if (p.either && result_hit === p.other_hit && result_slot === p.other_slot) begin
          want_hit = p.other_hit;
          want_slot = p.other_slot;
        end
        if (result_tag !== p.tag) fail($sformatf("key %0d accepted at edge %0d: tag %h, expected %h", p.index, p.accepted, result_tag, p.tag));
        if (result_hit !== want_hit || result_slot !== want_slot) begin
          fail($sformatf("key %0d accepted at edge %0d: hit %b slot %h, expected hit %b slot %h", p.index, p.accepted, result_hit, result_slot, want_hit, want_slot));
        end
        if (result_hit === 1'b1) hits_since_reset = hits_since_reset + 1;
        if (p.depth) depths_since_reset = depths_since_reset + 1;
        if (version_active && p.version == 1) begin
          if (expect_words[p.index][13:0] != expect_update_words[p.index][13:0]) changed_results = changed_results + 1;
        end
      end
    end else if (result_valid !== 1'b0) begin
      fail("result_valid is unknown");
    end else if (pending.size() > 0) begin
      if (core_edge - pending[0].accepted == LATENCY) fail($sformatf("no result for key %0d accepted at edge %0d", pending[0].index, pending[0].accepted));
      if (core_edge - pending[0].accepted > LATENCY + 8) void'(pending.pop_front());
    end
  endtask

  task automatic accept_key();
    if (key_valid === 1'b1 && key_ready === 1'b1) begin
      pending.push_back(expected_for(offered_index, offered_tag));
      accepted_total = accepted_total + 1;
      accepted_since_reset = accepted_since_reset + 1;
      if (measure_stream) begin
        if (stream_first < 0) begin
          stream_first = core_edge;
          stream_first_ns = $realtime;
        end
        stream_last = core_edge;
        stream_last_ns = $realtime;
        stream_keys = stream_keys + 1;
      end
    end
  endtask

  task automatic drive_key();
    bit holding = (key_valid === 1'b1 && key_ready !== 1'b1);
    int index = -1;
    if (holding) return;
    if (source_list.size() > 0) begin
      index = source_list.pop_front();
    end else if (source_remaining > 0 && $urandom_range(99) >= source_gap_percent) begin
      index = source_next;
      source_next = (source_next + 1) % key_count;
      source_remaining = source_remaining - 1;
    end
    if (index >= 0) begin
      offered_index = index;
      offered_tag = source_sequence_tags ? sequence_tag : key_words[index][143:128];
      sequence_tag <= sequence_tag + 16'd1;
      key_valid <= 1'b1;
      key_data <= key_words[index][127:0];
      key_tag <= source_sequence_tags ? sequence_tag : key_words[index][143:128];
    end else begin
      key_valid <= 1'b0;
      key_data <= {$urandom, $urandom, $urandom, $urandom};
      key_tag <= 16'($urandom);
    end
  endtask

  always @(posedge core_clk) begin : core_monitor
    core_edge = core_edge + 1;
    if (core_rst_n !== core_pin) begin
      core_pin = core_rst_n;
      if (core_rst_n === 1'b0) core_fall = core_edge;
      if (core_rst_n === 1'b1) begin
        core_rise = core_edge;
        accepted_since_reset = 0;
        hits_since_reset = 0;
        depths_since_reset = 0;
      end
    end
    core_window = core_edge >= core_fall + 2 && (core_rise < core_fall || core_edge <= core_rise + 3);
    if (core_edge >= 2) check_key_ready();
    if (core_edge >= 5) check_result();
    if (core_edge >= 2) accept_key();
    drive_key();
  end

  task automatic offer_keys(input int count, input int gap_percent);
    source_gap_percent = gap_percent;
    source_remaining = count;
  endtask

  task automatic wait_keys_done(input int limit_cycles);
    int n = 0;
    while (source_list.size() > 0 || source_remaining > 0 || key_valid === 1'b1 || pending.size() > 0) begin
      @(posedge core_clk);
      n = n + 1;
      if (n > limit_cycles) begin
        fail("keys did not drain");
        source_list.delete();
        source_remaining = 0;
        break;
      end
    end
    #(0.01);
  endtask

  // RING DRIVER AND FRAME CHECK
  typedef struct packed {
    logic [3:0] hop;
    logic [1:0] op;
    logic [11:0] addr;
    logic [31:0] data;
  } frame_t;

  frame_t send_frames [$];
  int send_ids [$];
  int next_id = 1;
  int driven_id = 0;
  bit background = 0;
  int background_idle_percent = 30;

  bit history_valid [8];
  bit history_taken [8];
  frame_t history_frame [8];
  int history_id [8];

  logic [31:0] reply_value [int];
  int reply_state [int];
  longint frame_edge [int];

  longint ring_edge = 0;
  longint ring_fall = 1;
  longint ring_rise = -1000;
  logic ring_pin = 1'b0;
  bit model_cleared = 0;
  int frames_checked = 0;

  logic [31:0] model_target = '0;
  logic [31:0] model_stage [4];

  function automatic bit volatile_register(input logic [11:0] addr);
    return addr == ADDR_STATUS || addr == ADDR_READ_DATA || addr == ADDR_KEY_COUNT || addr == ADDR_HIT_COUNT || addr == ADDR_DEPTH_COUNT;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_TARGET: return model_target;
      12'h004, 12'h005, 12'h006, 12'h007: return model_stage[addr[1:0]];
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == ADDR_TARGET) model_target = data & TARGET_MASK;
    if (addr >= 12'h004 && addr <= 12'h007) model_stage[addr[1:0]] = data;
  endtask

  task automatic check_ring_output();
    int k = int'((ring_edge - 2) % 8);
    frame_t f;
    frame_t want;
    if (!model_cleared && ring_edge - 2 >= ring_fall + 1) begin
      model_cleared = 1;
      model_target = '0;
      for (int i = 0; i < 4; i++) model_stage[i] = '0;
    end
    if (history_valid[k] && history_taken[k]) begin
      f = history_frame[k];
      want = f;
      if (f.op == FRAME_READ || f.op == FRAME_WRITE) begin
        if (f.hop != 4'd0) begin
          want.hop = f.hop - 4'd1;
        end else begin
          want.op = FRAME_REPLY;
          if (f.op == FRAME_READ) want.data = model_read(f.addr);
          else model_write(f.addr, f.data);
        end
      end
      if (f.op == FRAME_READ && f.hop == 4'd0 && volatile_register(f.addr)) want.data = ring_out_data;
      if (ring_out_valid !== 1'b1 || {ring_out_hop, ring_out_op, ring_out_addr, ring_out_data} !== want) begin
        fail($sformatf("ring edge %0d: frame %h/%0d/%h/%h in, %b %h/%0d/%h/%h out, expected %h/%0d/%h/%h", ring_edge,
          f.hop, f.op, f.addr, f.data, ring_out_valid, ring_out_hop, ring_out_op, ring_out_addr, ring_out_data,
          want.hop, want.op, want.addr, want.data));
      end
      if (f.op == FRAME_READ && f.hop == 4'd0 && f.addr == ADDR_STATUS && ring_out_data[31:4] !== 28'h0) fail("STATUS reads ones above bit 3");
      if (history_id[k] > 0) begin
        reply_value[history_id[k]] = ring_out_data;
        reply_state[history_id[k]] = 1;
      end
      frames_checked = frames_checked + 1;
    end else begin
      if (ring_out_valid !== 1'b0 || ring_out_hop !== 4'd0 || ring_out_op !== 2'd0 || ring_out_addr !== 12'd0 || ring_out_data !== 32'd0) begin
        fail($sformatf("ring edge %0d: ring_out not idle and zero (valid %b)", ring_edge, ring_out_valid));
      end
      if (history_valid[k] && history_id[k] > 0) reply_state[history_id[k]] = 2;
    end
  endtask

  function automatic frame_t background_frame();
    frame_t f;
    logic [11:0] stable [8] = '{ADDR_ID, ADDR_TARGET, 12'h004, 12'h005, 12'h006, 12'h007, ADDR_COMMAND, 12'h00C};
    logic [11:0] moving [5] = '{ADDR_STATUS, ADDR_READ_DATA, ADDR_KEY_COUNT, ADDR_HIT_COUNT, ADDR_DEPTH_COUNT};
    f.hop = 4'($urandom_range(1, 15));
    f.op = 2'($urandom_range(0, 1));
    f.addr = 12'($urandom);
    f.data = $urandom;
    case ($urandom_range(0, 6))
      0, 1: ;
      2: f.op = FRAME_REPLY;
      3: f.op = FRAME_OTHER;
      4: begin
        f.hop = 4'd0;
        f.op = FRAME_READ;
        f.addr = stable[$urandom_range(0, 7)];
        if (f.addr == 12'h00C) f.addr = 12'($urandom_range(12, 4095));
      end
      5: begin
        f.hop = 4'd0;
        f.op = FRAME_READ;
        f.addr = moving[$urandom_range(0, 4)];
      end
      default: begin
        f.hop = 4'd0;
        f.op = FRAME_WRITE;
        f.addr = 12'($urandom_range(12, 4095));
      end
    endcase
    if (f.op == FRAME_REPLY || f.op == FRAME_OTHER) f.hop = 4'($urandom);
    return f;
  endfunction

  task automatic drive_frame();
    frame_t f;
    if (send_frames.size() > 0) begin
      f = send_frames.pop_front();
      driven_id = send_ids.pop_front();
      ring_in_valid <= 1'b1;
    end else if (background && $urandom_range(99) >= background_idle_percent) begin
      f = background_frame();
      driven_id = 0;
      ring_in_valid <= 1'b1;
    end else begin
      f = {$urandom, $urandom};
      driven_id = 0;
      ring_in_valid <= 1'b0;
    end
    ring_in_hop <= f.hop;
    ring_in_op <= f.op;
    ring_in_addr <= f.addr;
    ring_in_data <= f.data;
  endtask

  always @(posedge ring_clk) begin : ring_monitor
    int k;
    ring_edge = ring_edge + 1;
    if (ring_rst_n !== ring_pin) begin
      ring_pin = ring_rst_n;
      if (ring_rst_n === 1'b0) begin
        ring_fall = ring_edge;
        model_cleared = 0;
      end
      if (ring_rst_n === 1'b1) ring_rise = ring_edge;
    end
    k = int'(ring_edge % 8);
    history_valid[k] = ring_in_valid === 1'b1;
    history_frame[k] = {ring_in_hop, ring_in_op, ring_in_addr, ring_in_data};
    history_id[k] = ring_in_valid === 1'b1 ? driven_id : 0;
    history_taken[k] = !(ring_edge >= ring_fall + 1 && (ring_rise < ring_fall || ring_edge <= ring_rise + 1));
    if (history_id[k] > 0) frame_edge[history_id[k]] = ring_edge;
    if (ring_edge >= 4) check_ring_output();
    drive_frame();
  end

  // REGISTER ACCESS
  task automatic post_frame(input logic [3:0] hop, input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data, output int id);
    id = next_id;
    next_id = next_id + 1;
    send_frames.push_back({hop, op, addr, data});
    send_ids.push_back(id);
  endtask

  task automatic post_untracked(input logic [3:0] hop, input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data);
    send_frames.push_back({hop, op, addr, data});
    send_ids.push_back(0);
  endtask

  task automatic wait_reply(input int id, output logic [31:0] data, output bit dropped);
    int n = 0;
    while (!reply_state.exists(id)) begin
      @(posedge ring_clk);
      #(0.01);
      n = n + 1;
      if (n > 4000) begin
        fail("ring reply never came");
        finish_run();
      end
    end
    dropped = reply_state[id] == 2;
    data = dropped ? 32'h0 : reply_value[id];
    reply_state.delete(id);
    if (reply_value.exists(id)) reply_value.delete(id);
    if (frame_edge.exists(id)) frame_edge.delete(id);
  endtask

  task automatic post_write(input logic [11:0] addr, input logic [31:0] data);
    post_untracked(4'd0, FRAME_WRITE, addr, data);
  endtask

  // A frame dropped by a ring reset is sent again, as software would after a time-out.
  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    int id;
    bit dropped = 1;
    for (int attempt = 0; attempt < 20 && dropped; attempt++) begin
      post_frame(4'd0, FRAME_READ, addr, 32'h0, id);
      wait_reply(id, data, dropped);
    end
    if (dropped) fail("register read dropped twenty times");
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    int id;
    logic [31:0] echo;
    bit dropped;
    post_frame(4'd0, FRAME_WRITE, addr, data, id);
    wait_reply(id, echo, dropped);
    if (dropped) fail("register write dropped");
  endtask

  // TABLE COMMANDS
  logic [127:0] image [int];
  bit command_open = 0;
  int polls_limit = 300;

  function automatic int row_key(input int bank, input int macro, input int row);
    return bank * 4096 + macro * 256 + row;
  endfunction

  function automatic logic [31:0] target_word(input int bank, input int macro, input int row, input int word);
    return {14'h0, 2'(word), 1'b0, 3'(bank), 4'(macro), 8'(row)};
  endfunction

  task automatic poll_idle(output logic [31:0] status);
    for (int n = 0; n < polls_limit; n++) begin
      read_register(ADDR_STATUS, status);
      if (status[0] == 1'b0) return;
    end
    fail("command still busy after every poll");
    finish_run();
  endtask

  task automatic finish_command();
    logic [31:0] status;
    if (!command_open) return;
    poll_idle(status);
    command_open = 0;
    if (status !== DONE) fail($sformatf("command ended with STATUS %h, expected done only", status));
  endtask

  task automatic stage_row(input int bank, input int macro, input int row, input logic [127:0] data);
    for (int w = 0; w < 4; w++) post_write(ADDR_STAGE0 + 12'(w), data[32*w +: 32]);
    post_write(ADDR_TARGET, target_word(bank, macro, row, 0));
  endtask

  task automatic table_write(input int bank, input int macro, input int row, input logic [127:0] data);
    stage_row(bank, macro, row, data);
    finish_command();
    post_write(ADDR_COMMAND, 32'd1);
    command_open = 1;
    if (macro < 10) image[row_key(bank, macro, row)] = data;
  endtask

  task automatic table_read(input int bank, input int macro, input int row, input int word, output logic [31:0] data);
    post_write(ADDR_TARGET, target_word(bank, macro, row, word));
    finish_command();
    post_write(ADDR_COMMAND, 32'd2);
    command_open = 1;
    finish_command();
    read_register(ADDR_READ_DATA, data);
  endtask

  task automatic snapshot(output logic [31:0] keys, output logic [31:0] hits, output logic [31:0] depths);
    finish_command();
    post_write(ADDR_COMMAND, 32'd3);
    command_open = 1;
    finish_command();
    read_register(ADDR_KEY_COUNT, keys);
    read_register(ADDR_HIT_COUNT, hits);
    read_register(ADDR_DEPTH_COUNT, depths);
  endtask

  task automatic check_counters(input string label);
    logic [31:0] keys, hits, depths;
    snapshot(keys, hits, depths);
    if (keys !== 32'(accepted_since_reset) || hits !== 32'(hits_since_reset) || depths !== 32'(depths_since_reset)) begin
      fail($sformatf("%s: snapshot %0d keys %0d hits %0d depth errors, expected %0d %0d %0d", label, keys, hits, depths,
        accepted_since_reset, hits_since_reset, depths_since_reset));
    end else begin
      note($sformatf("%s: snapshot %0d keys %0d hits %0d depth errors", label, keys, hits, depths));
    end
  endtask

  task automatic load_rows(input bit from_update);
    int rows = from_update ? update_rows : table_rows;
    int start = bubbles;
    logic [147:0] w;
    for (int i = 0; i < rows; i++) begin
      w = from_update ? update_words[i] : table_words[i];
      table_write(int'(w[143:140]), int'(w[139:136]), int'(w[135:128]), w[127:0]);
    end
    finish_command();
    if (!version_active && bubbles - start != rows) fail($sformatf("%0d bubbles for %0d table writes", bubbles - start, rows));
  endtask

  task automatic check_row(input int bank, input int macro, input int row, input logic [127:0] want, input int first_word, input int words);
    logic [31:0] got;
    for (int n = 0; n < words; n++) begin
      int w = (first_word + n) % 4;
      table_read(bank, macro, row, w, got);
      if (got !== want[32*w +: 32]) fail($sformatf("bank %0d macro %0d row %0d word %0d reads %h, expected %h", bank, macro, row, w, got, want[32*w +: 32]));
    end
  endtask

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Scratch rows are rule rows of bank 7 that the image never writes, so no lookup can reach them.
  function automatic int free_row(input int skip);
    int found = 0;
    for (int macro = 2; macro < 10; macro++) begin
      for (int row = 255; row >= 0; row--) begin
        if (!image.exists(row_key(7, macro, row))) begin
          if (found == skip) return row_key(7, macro, row);
          found = found + 1;
        end
      end
    end
    return -1;
  endfunction

  // START AND RUNS
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    key_tag = '0;
    ring_in_valid = 1'b0;
    ring_in_hop = '0;
    ring_in_op = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 8; i++) begin
      history_valid[i] = 0;
      history_taken[i] = 0;
      history_frame[i] = '0;
      history_id[i] = 0;
    end
    for (int i = 0; i < 4; i++) model_stage[i] = '0;
    wait_until(clear_of_edges(43.0));
    core_rst_n = 1'b1;
    last_core_rise_ns = $realtime;
    wait_until(clear_of_edges(61.0));
    ring_rst_n = 1'b1;
    last_ring_rise_ns = $realtime;
    wait_ring(4);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (results_checked > 0) begin
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
    $display("results checked %0d, frames checked %0d, errors %0d", results_checked, frames_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_figures_required();
    if (results_checked == 0) fail("this run checked no result");
  endtask

  // WORKLOAD
  bit reset_over = 0;

  task automatic run_workload();
    int total;
    int first_bank0 = -1;
    int first_bank7 = -1;
    int rate;
    load_case("base", 0);
    load_rows(0);
    total = ((3000 + key_count - 1) / key_count) * key_count;
    source_sequence_tags = 1;
    measure_stream = 1;
    offer_keys(total, 0);
    wait_keys_done(total + 2000);
    measure_stream = 0;
    rate = stream_keys * 1000 / int'(stream_last - stream_first + 1);
    $display("FIGURE keys_per_kcycle %0d", rate);
    $display("FIGURE stream_start_ns %0d", int'(stream_first_ns));
    $display("FIGURE stream_end_ns %0d", int'(stream_last_ns));
    if (stream_keys != total || rate != 1000) fail($sformatf("%0d keys over %0d cycles", stream_keys, stream_last - stream_first + 1));
    check_counters("after the stream");

    // leaves in bank 0 and bank 7, from the first edge after a core reset
    for (int i = 0; i < key_count; i++) begin
      if (expect_words[i][13] && expect_words[i][12:10] == 3'd0 && first_bank0 < 0) first_bank0 = i;
      if (expect_words[i][13] && expect_words[i][12:10] == 3'd7 && first_bank7 < 0) first_bank7 = i;
    end
    if (first_bank0 < 0 || first_bank7 < 0) fail("base case has no key with a leaf in bank 0 or no key with a leaf in bank 7");
    if (first_bank0 < 0) first_bank0 = 0;
    if (first_bank7 < 0) first_bank7 = 0;
    source_sequence_tags = 0;
    reset_over = 0;
    fork
      begin
        pulse_resets(1, 0, RESET_NS);
        reset_over = 1;
      end
    join_none
    wait_core(8);
    stream_first = -1;
    measure_stream = 1;
    source_list.push_back(first_bank0);
    source_list.push_back(first_bank7);
    repeat (6) source_list.push_back(-1);
    source_list.push_back(first_bank0);
    source_list.push_back(first_bank7);
    for (int i = 0; i < 130; i++) source_list.push_back((i % 3 == 2) ? (i * 7) % key_count : ((i % 3 == 0) ? first_bank0 : first_bank7));
    while (!reset_over) wait_core(1);
    wait_keys_done(3000);
    measure_stream = 0;
    if (stream_first != core_rise + 4) fail($sformatf("first key after the core reset accepted at edge E%0d, expected E5", stream_first - core_rise + 1));
    check_counters("after the directed keys");
  endtask

  // READS UNDER A FULL-RATE STREAM
  // Every lane reply register changes on every edge here, so a read word taken one edge early or late is wrong.
  task automatic reads_under_stream();
    int bank_order [8] = '{7, 0, 4, 1, 6, 2, 5, 3};
    int first_row [8];
    int last_row [8];
    int start = bubbles;
    int accepted = accepted_total;
    int commands = 0;
    int scratch = free_row(0);

    table_write(7, (scratch / 256) % 16, scratch % 256, random_row());
    commands = commands + 1;
    for (int b = 0; b < 8; b++) begin
      first_row[b] = -1;
      last_row[b] = -1;
    end
    foreach (image[key]) begin
      if (first_row[key / 4096] < 0) first_row[key / 4096] = key;
      last_row[key / 4096] = key;
    end

    foreach (bank_order[n]) begin
      int bank = bank_order[n];
      if (first_row[bank] < 0) fail($sformatf("no row of bank %0d to read under the stream", bank));
      else begin
        check_row(bank, (first_row[bank] / 256) % 16, first_row[bank] % 256, image[first_row[bank]], n, 1);
        check_row(bank, (last_row[bank] / 256) % 16, last_row[bank] % 256, image[last_row[bank]], n + 2, 1);
        commands = commands + 2;
      end
    end
    if (bubbles - start != commands) fail($sformatf("%0d bubbles for %0d table commands under the stream", bubbles - start, commands));
    if (accepted_total - accepted < 1000) fail($sformatf("only %0d keys accepted during the reads under the stream", accepted_total - accepted));
    note($sformatf("%0d table reads under the stream, %0d keys accepted meanwhile", commands - 1, accepted_total - accepted));
  endtask

  // UPDATE IN MID-TRAFFIC
  task automatic run_update();
    load_case("update", 1);
    load_rows(0);
    source_sequence_tags = 1;
    offer_keys(1000000, 0);
    wait_core(300);
    version_base = bubbles;
    version_rows = update_rows;
    version_active = 1;
    load_rows(1);
    if (bubbles - version_base != update_rows) fail($sformatf("%0d bubbles for %0d update rows", bubbles - version_base, update_rows));
    reads_under_stream();
    wait_core(400);
    source_remaining = 0;
    wait_keys_done(3000);
    if (changed_results == 0) fail("no key after the update changed its result");
    note($sformatf("%0d results changed by the update", changed_results));
    version_active = 0;
  endtask

  // READ BACK FROM AN UNKNOWN START
  task automatic run_readback();
    logic [31:0] got;
    int checked = 0;
    int start;
    load_case("update", 0);
    load_rows(0);
    start = bubbles;
    foreach (image[key]) begin
      check_row(key / 4096, (key / 256) % 16, key % 256, image[key], 0, 4);
      checked = checked + 1;
    end
    if (bubbles - start != 4 * checked) fail($sformatf("%0d bubbles for %0d table reads", bubbles - start, 4 * checked));
    note($sformatf("%0d rows read back", checked));

    // macros beyond the rule store
    table_write(2, 10, 7, random_row());
    finish_command();
    table_write(2, 15, 7, random_row());
    finish_command();
    for (int w = 0; w < 4; w++) begin
      table_read(2, 10, 7, w, got);
      if (got !== 32'h0) fail("a read of macro 10 did not return zero");
      table_read(2, 15, 7, w, got);
      if (got !== 32'h0) fail("a read of macro 15 did not return zero");
    end
    foreach (image[key]) begin
      if (key / 4096 == 2) check_row(2, (key / 256) % 16, key % 256, image[key], 0, 4);
    end

    offer_keys(key_count, 20);
    wait_keys_done(key_count * 3 + 2000);
  endtask

  // DEPTH ERRORS
  task automatic run_depth();
    int depth_keys = 0;
    load_case("depth", 0);
    load_rows(0);
    for (int i = 0; i < key_count; i++) if (expect_words[i][14]) depth_keys = depth_keys + 1;
    if (depth_keys == 0) fail("depth case has no key that ends at an inner node");
    offer_keys(2 * key_count, 10);
    wait_keys_done(key_count * 4 + 2000);
    if (depths_since_reset != 2 * depth_keys) fail("depth errors delivered do not match the case");
    check_counters("depth case");
  endtask

  // EVERY MACRO OF EVERY BANK UNDER A FULL-RATE STREAM
  // Rows outside the image are rows that no key of the case reads, so writing them leaves every result as expected.
  function automatic int free_macro_row(input int bank, input int macro, input int step);
    int row = (37 * bank + 11 * macro + 5 * step) % 256;
    for (int n = 0; n < 256; n++) begin
      if (!image.exists(row_key(bank, macro, row))) return row;
      row = (row + 1) % 256;
    end
    return -1;
  endfunction

  task automatic run_tables();
    int bank_order [8] = '{3, 6, 0, 5, 2, 7, 4, 1};
    int rows [8][16];
    logic [127:0] written [8][16];
    logic [127:0] want;
    int start;
    int accepted;
    int commands = 0;
    int kept [8][10];

    load_case("base", 0);
    load_rows(0);
    for (int bank = 0; bank < 8; bank++) begin
      for (int macro = 0; macro < 10; macro++) kept[bank][macro] = -1;
    end
    foreach (image[key]) kept[key / 4096][(key / 256) % 16] = key % 256;

    source_sequence_tags = 1;
    offer_keys(100000000, 0);
    wait_core(150);
    start = bubbles;
    accepted = accepted_total;

    // one free row of each macro, macros 10 to 15 included
    foreach (bank_order[n]) begin
      int bank = bank_order[n];
      for (int macro = 0; macro < 16; macro++) begin
        rows[bank][macro] = free_macro_row(bank, macro, n);
        if (rows[bank][macro] < 0) fail($sformatf("bank %0d macro %0d has no free row", bank, macro));
        written[bank][macro] = random_row();
        table_write(bank, macro, rows[bank][macro], written[bank][macro]);
        commands = commands + 1;
      end
    end
    finish_command();

    // every word back, in another bank order, and a loaded row of each macro
    foreach (bank_order[n]) begin
      int bank = bank_order[(n + 3) % 8];
      for (int macro = 0; macro < 16; macro++) begin
        want = (macro < 10) ? written[bank][macro] : 128'h0;
        check_row(bank, macro, rows[bank][macro], want, macro, 4);
        commands = commands + 4;
        if (macro < 10 && kept[bank][macro] >= 0) begin
          check_row(bank, macro, kept[bank][macro], image[row_key(bank, macro, kept[bank][macro])], n + macro, 1);
          commands = commands + 1;
        end
      end
    end

    if (bubbles - start != commands) fail($sformatf("%0d bubbles for %0d table commands under the stream", bubbles - start, commands));
    note($sformatf("%0d table commands over every macro of every bank, %0d keys accepted meanwhile", commands, accepted_total - accepted));
    source_remaining = 0;
    wait_keys_done(3000);
    check_counters("after the table commands");
  endtask

  // KEY COUNTER PAST BIT 20
  // Over a million cycles, so this run is not one of the sign-off runs (tests/long/run.sh).
  task automatic run_long_count();
    int total = (1 << 20) + 3000;
    load_case("base", 0);
    load_rows(0);
    source_sequence_tags = 1;
    offer_keys(total, 0);
    wait_keys_done(total + 4000);
    if (accepted_since_reset != total) fail($sformatf("%0d keys accepted, expected %0d", accepted_since_reset, total));
    check_counters("after 2^20 keys");
  endtask

  // RING REGISTERS, FRAMES AND COMMANDS
  task automatic run_ring();
    logic [31:0] got;
    logic [31:0] status;
    logic [127:0] row_a;
    logic [127:0] row_b;
    logic [127:0] row_c;
    int id;
    int start;

    // reset values
    read_register(ADDR_STATUS, got);
    if (got !== 32'h0) fail("STATUS not zero after reset");
    read_register(ADDR_READ_DATA, got);
    if (got !== 32'h0) fail("READ_DATA not zero after reset");
    read_register(ADDR_KEY_COUNT, got);
    if (got !== 32'h0) fail("KEY_COUNT not zero after reset");
    read_register(ADDR_HIT_COUNT, got);
    if (got !== 32'h0) fail("HIT_COUNT not zero after reset");
    read_register(ADDR_DEPTH_COUNT, got);
    if (got !== 32'h0) fail("DEPTH_ERROR_COUNT not zero after reset");
    read_register(ADDR_ID, got);
    read_register(ADDR_TARGET, got);

    // plain registers and unused addresses
    write_register(ADDR_TARGET, 32'hFFFF_FFFF);
    read_register(ADDR_TARGET, got);
    for (int w = 0; w < 4; w++) write_register(ADDR_STAGE0 + 12'(w), $urandom);
    for (int w = 0; w < 4; w++) read_register(ADDR_STAGE0 + 12'(w), got);
    for (int i = 0; i < 24; i++) begin
      logic [11:0] unused = (i < 12) ? 12'h00C + 12'(i) : (12'h100 << (i % 4)) | 12'(i % 12);
      write_register(unused, $urandom);
      read_register(unused, got);
      read_register(ADDR_TARGET, got);
      read_register(ADDR_ID, got);
    end
    write_register(ADDR_ID, 32'h0);
    read_register(ADDR_ID, got);
    write_register(ADDR_READ_DATA, 32'hFFFF_FFFF);
    write_register(ADDR_KEY_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_HIT_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_DEPTH_COUNT, 32'hFFFF_FFFF);
    for (int a = 8; a < 12; a++) begin
      read_register(12'(a), got);
      if (got !== 32'h0) fail($sformatf("read-only register %h took a write", a));
    end
    read_register(ADDR_COMMAND, got);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS, got);
    if (got !== 32'h0) fail("STATUS changed by a write while idle");

    // forwarded frames, replies and the unused op, back to back
    for (int hop = 0; hop < 16; hop++) begin
      for (int op = 0; op < 4; op++) begin
        if (hop != 0 || op >= 2) post_untracked(4'(hop), 2'(op), 12'($urandom), $urandom);
      end
    end
    background = 1;
    background_idle_percent = 0;
    wait_ring(200);
    background_idle_percent = 30;
    wait_ring(100);
    background = 0;

    // a go of op 0 does nothing
    start = bubbles;
    write_register(ADDR_COMMAND, 32'h0);
    read_register(ADDR_STATUS, got);
    if (got !== 32'h0) fail("COMMAND op 0 changed STATUS");
    wait_ring(20);
    if (bubbles != start) fail("COMMAND op 0 took a bubble");

    // table write, busy seen by the next frame, read back
    row_a = random_row();
    row_b = random_row();
    row_c = random_row();
    stage_row(7, 2, 201, row_a);
    post_write(ADDR_COMMAND, 32'd1);
    read_register(ADDR_STATUS, got);
    if (got !== BUSY) fail($sformatf("STATUS %h in the frame after a go, expected busy", got));
    poll_idle(status);
    if (status !== DONE) fail($sformatf("table write ended with STATUS %h", status));
    image[row_key(7, 2, 201)] = row_a;
    check_row(7, 2, 201, row_a, 0, 4);
    if (bubbles - start != 5) fail($sformatf("%0d bubbles for one table write and four reads", bubbles - start));
    write_register(ADDR_STATUS, DONE);
    read_register(ADDR_STATUS, got);
    if (got !== 32'h0) fail("done not cleared by a write of one");

    // two go frames one ring cycle apart, and a go while busy with new staging
    table_write(7, 3, 202, row_c);
    finish_command();
    stage_row(7, 2, 202, row_b);
    post_write(ADDR_COMMAND, 32'd1);
    post_write(ADDR_COMMAND, 32'd1);
    stage_row(7, 3, 202, random_row());
    post_write(ADDR_COMMAND, 32'd2);
    poll_idle(status);
    if (status !== (DONE | OVERRUN)) fail($sformatf("STATUS %h after a go while busy, expected done and overrun", status));
    image[row_key(7, 2, 202)] = row_b;
    write_register(ADDR_STATUS, OVERRUN);
    read_register(ADDR_STATUS, got);
    if (got !== DONE) fail($sformatf("STATUS %h after clearing overrun", got));
    write_register(ADDR_STATUS, ABORTED);
    read_register(ADDR_STATUS, got);
    if (got !== DONE) fail("writing aborted cleared another bit");
    check_row(7, 2, 202, row_b, 0, 4);
    check_row(7, 3, 202, row_c, 0, 4);

    // a bank 7 read with frames on every ring cycle behind it
    post_write(ADDR_TARGET, target_word(7, 2, 202, 2));
    post_write(ADDR_COMMAND, 32'd2);
    background = 1;
    background_idle_percent = 0;
    wait_ring(40);
    background = 0;
    poll_idle(status);
    if (status !== DONE) fail($sformatf("bank 7 read under traffic ended with STATUS %h", status));
    read_register(ADDR_READ_DATA, got);
    if (got !== row_b[95:64]) fail("bank 7 read under traffic returned the wrong word");

    // snapshot with no keys
    start = bubbles;
    check_counters("idle snapshot");
    if (bubbles != start) fail("a snapshot took a bubble");
  endtask

  // RESETS
  int scratch_a;
  int scratch_b;
  int canary;

  task automatic key_traffic_on(input int gap_percent);
    source_sequence_tags = 1;
    offer_keys(100000000, gap_percent);
  endtask

  task automatic key_traffic_off();
    source_remaining = 0;
    wait_keys_done(4000);
  endtask

  task automatic prepare_reset_case();
    load_case("update", 0);
    load_rows(0);
    scratch_a = free_row(0);
    scratch_b = free_row(1);
    canary = row_key(0, 0, 0);
    if (scratch_a < 0 || scratch_b < 0) fail("no free rule row in bank 7 for the reset tests");
    if (!image.exists(canary)) fail("the case does not write bank 0 node 0");
    table_write(7, (scratch_a / 256) % 16, scratch_a % 256, random_row());
    table_write(7, (scratch_b / 256) % 16, scratch_b % 256, random_row());
    finish_command();
  endtask

  // Returns 1 when every word read is the new row, 0 when every word is the old one.
  task automatic row_old_or_new(input int key, input logic [127:0] old_row, input logic [127:0] new_row, input int first_word, output bit is_new);
    logic [31:0] got;
    int new_words = 0;
    for (int n = 0; n < 2; n++) begin
      int w = (first_word + 2 * n) % 4;
      table_read(key / 4096, (key / 256) % 16, key % 256, w, got);
      if (got === new_row[32*w +: 32]) new_words = new_words + 1;
      else if (got !== old_row[32*w +: 32]) fail($sformatf("row %h word %0d reads %h, neither old %h nor new %h", key, w, got, old_row[32*w +: 32], new_row[32*w +: 32]));
    end
    if (new_words == 1) fail($sformatf("row %h holds part of the old and part of the new contents", key));
    is_new = new_words == 2;
  endtask

  // One table command A on a bank 7 row with a reset started offset_ns after the go frame is taken, then command B.
  task automatic command_under_reset(input bit core, input bit ring, input bit is_read, input real offset_ns, input int step);
    logic [127:0] old_row = image[scratch_a];
    logic [127:0] new_row = random_row();
    logic [127:0] row_b = random_row();
    logic [31:0] read_before;
    logic [31:0] status;
    logic [31:0] got;
    int word = step % 4;
    int go_id;
    real go_ns;
    bit is_new;
    string label = $sformatf("%s%s reset %.1f ns after a table %s go", core ? "core" : "", ring ? (core ? " and ring" : "ring") : "", offset_ns, is_read ? "read" : "write");

    finish_command();
    read_register(ADDR_READ_DATA, read_before);
    if (is_read) post_write(ADDR_TARGET, target_word(7, (scratch_a / 256) % 16, scratch_a % 256, word));
    else stage_row(7, (scratch_a / 256) % 16, scratch_a % 256, new_row);
    post_frame(4'd0, FRAME_WRITE, ADDR_COMMAND, is_read ? 32'd2 : 32'd1, go_id);
    do begin
      @(posedge ring_clk);
      #(0.01);
    end while (!frame_edge.exists(go_id));
    go_ns = $realtime - 0.01;
    frame_edge.delete(go_id);
    wait_until(go_ns + offset_ns);
    pulse_resets(core, ring, RESET_NS);
    poll_idle(status);

    if (ring) begin
      if (status !== 32'h0) fail($sformatf("%s: STATUS %h, expected zero", label, status));
      read_register(ADDR_READ_DATA, got);
      if (got !== 32'h0) fail($sformatf("%s: READ_DATA %h after a ring reset", label, got));
    end else begin
      if (status !== DONE && status !== ABORTED) fail($sformatf("%s: STATUS %h, expected done or aborted", label, status));
      read_register(ADDR_READ_DATA, got);
      if (is_read && status === DONE && got !== old_row[32*word +: 32]) fail($sformatf("%s: done with READ_DATA %h, expected %h", label, got, old_row[32*word +: 32]));
      if ((!is_read || status !== DONE) && got !== read_before) fail($sformatf("%s: READ_DATA changed to %h without a completed read", label, got));
    end

    if (!is_read) begin
      row_old_or_new(scratch_a, old_row, new_row, step, is_new);
      if (!ring && status === DONE && !is_new) fail($sformatf("%s: done but the row keeps its old contents", label));
      image[scratch_a] = is_new ? new_row : old_row;
    end
    if (ring) check_row(0, 0, 0, image[canary], step, 1);

    // command B queued behind the reset
    table_write(7, (scratch_b / 256) % 16, scratch_b % 256, row_b);
    finish_command();
    check_row(7, (scratch_b / 256) % 16, scratch_b % 256, row_b, step + 1, 1);
  endtask

  // Command B goes out in the first ring cycle that the ring port accepts after the reset, without polling, so a late
  // acknowledge of A would complete it. B must then be done with its own row, or refused with overrun alone.
  task automatic command_then_early_go(input bit is_read, input real offset_ns, input int step);
    logic [127:0] old_row = image[scratch_a];
    logic [127:0] new_row = random_row();
    logic [127:0] old_b = image[scratch_b];
    logic [127:0] row_b = random_row();
    logic [31:0] status;
    int go_id;
    real go_ns;
    bit is_new;
    string label = $sformatf("ring reset %.1f ns after a table %s go, early go after it", offset_ns, is_read ? "read" : "write");

    finish_command();
    if (is_read) post_write(ADDR_TARGET, target_word(7, (scratch_a / 256) % 16, scratch_a % 256, step % 4));
    else stage_row(7, (scratch_a / 256) % 16, scratch_a % 256, new_row);
    post_frame(4'd0, FRAME_WRITE, ADDR_COMMAND, is_read ? 32'd2 : 32'd1, go_id);
    do begin
      @(posedge ring_clk);
      #(0.01);
    end while (!frame_edge.exists(go_id));
    go_ns = $realtime - 0.01;
    frame_edge.delete(go_id);
    wait_until(go_ns + offset_ns);
    pulse_resets(0, 1, RESET_NS);
    wait_ring(2);
    stage_row(7, (scratch_b / 256) % 16, scratch_b % 256, row_b);
    post_write(ADDR_COMMAND, 32'd1);
    poll_idle(status);
    if (status === DONE) begin
      image[scratch_b] = row_b;
    end else if (status !== OVERRUN) begin
      fail($sformatf("%s: STATUS %h, expected done or overrun", label, status));
    end
    check_row(7, (scratch_b / 256) % 16, scratch_b % 256, image[scratch_b], step, 4);
    if (!is_read) begin
      row_old_or_new(scratch_a, old_row, new_row, step + 1, is_new);
      image[scratch_a] = is_new ? new_row : old_row;
    end
    check_row(0, 0, 0, image[canary], step, 1);
  endtask

  // Go-to-done time of a bank 7 command, from STATUS reads on every ring cycle.
  task automatic measure_command(input bit is_read, output int cycles);
    int go_id;
    int ids [40];
    logic [31:0] got;
    bit dropped;
    longint go_edge;
    cycles = -1;
    finish_command();
    if (is_read) post_write(ADDR_TARGET, target_word(7, (scratch_a / 256) % 16, scratch_a % 256, 1));
    else stage_row(7, (scratch_a / 256) % 16, scratch_a % 256, image[scratch_a]);
    post_frame(4'd0, FRAME_WRITE, ADDR_COMMAND, is_read ? 32'd2 : 32'd1, go_id);
    for (int i = 0; i < 40; i++) post_frame(4'd0, FRAME_READ, ADDR_STATUS, 32'h0, ids[i]);
    for (int i = 0; i < 40; i++) begin
      wait_reply(ids[i], got, dropped);
      if (i == 0 && got !== BUSY) fail($sformatf("STATUS %h in the frame after a go", got));
      if (cycles < 0 && got[0] == 1'b0) begin
        cycles = i + 1;
        if (got !== DONE) fail($sformatf("command ended with STATUS %h", got));
      end
    end
    frame_edge.delete(go_id);
    if (cycles < 0) fail("bank 7 command took more than forty ring cycles");
    note($sformatf("bank 7 table %s: done seen %0d ring cycles after the go", is_read ? "read" : "write", cycles));
    if (cycles < 0) cycles = 20;
  endtask

  task automatic check_tables_kept();
    int n = 0;
    foreach (image[key]) begin
      if (n % 16 == 0) check_row(key / 4096, (key / 256) % 16, key % 256, image[key], n / 16, 1);
      n = n + 1;
    end
  endtask

  task automatic run_core_reset();
    int cycles_write;
    int cycles_read;
    logic [31:0] got;
    logic [31:0] status;
    int go_id;

    prepare_reset_case();
    measure_command(0, cycles_write);
    measure_command(1, cycles_read);

    // mid-traffic, from a random start
    background = 1;
    background_idle_percent = 20;
    key_traffic_on(10);
    wait_core($urandom_range(70, 400));
    check_ready_at_fall = 1;
    pulse_resets(1, 0, RESET_NS);
    wait_core(20);
    check_ready_at_fall = 0;
    wait_core(150);
    key_traffic_off();
    check_counters("after a core reset in mid-traffic");

    // every ring cycle of a command, with keys running
    key_traffic_on(50);
    for (int k = 0; k <= cycles_write + 1; k++) command_under_reset(1, 0, 0, 5.0 * k + 0.1 + 4.8 * ($urandom_range(0, 999) / 1000.0), k);
    for (int k = 0; k <= cycles_read + 1; k++) command_under_reset(1, 0, 1, 5.0 * k + 0.1 + 4.8 * ($urandom_range(0, 999) / 1000.0), k);

    // around the acknowledge of a read, in steps of one core period
    for (int t = (cycles_read - 4) * 5; t <= (cycles_read + 1) * 5; t++) command_under_reset(1, 0, 1, real'(t) + 0.3, t);
    key_traffic_off();

    // a go while the ring side sees the core in reset keeps done and adds aborted
    finish_command();
    stage_row(7, (scratch_a / 256) % 16, scratch_a % 256, random_row());
    fork
      pulse_resets(1, 0, 80.0);
      begin
        #(45.0);
        post_frame(4'd0, FRAME_WRITE, ADDR_COMMAND, 32'd1, go_id);
        read_register(ADDR_STATUS, status);
        if (status !== (DONE | ABORTED)) fail($sformatf("STATUS %h after a go during a core reset, expected done and aborted", status));
      end
    join
    wait_ring(4);
    check_row(7, (scratch_a / 256) % 16, scratch_a % 256, image[scratch_a], 0, 4);

    background = 0;
    check_tables_kept();
    key_traffic_on(0);
    wait_core(300);
    key_traffic_off();
    check_counters("after the core reset runs");
  endtask

  task automatic run_ring_reset();
    int cycles_write;
    int cycles_read;

    prepare_reset_case();
    measure_command(0, cycles_write);
    measure_command(1, cycles_read);

    // mid-traffic, from a random start
    background = 1;
    background_idle_percent = 0;
    key_traffic_on(10);
    wait_ring($urandom_range(5, 40));
    pulse_resets(0, 1, RESET_NS);
    wait_ring(10);

    // every ring cycle of a command
    for (int k = 0; k <= cycles_write + 1; k++) command_under_reset(0, 1, 0, 5.0 * k + 0.1 + 4.8 * ($urandom_range(0, 999) / 1000.0), k);
    for (int k = 0; k <= cycles_read + 1; k++) command_under_reset(0, 1, 1, 5.0 * k + 0.1 + 4.8 * ($urandom_range(0, 999) / 1000.0), k);
    for (int k = 0; k <= cycles_read + 1; k++) command_then_early_go(k % 2 == 0, 5.0 * k + 0.1 + 4.8 * ($urandom_range(0, 999) / 1000.0), k);
    key_traffic_off();
    background = 0;
    check_tables_kept();
    check_counters("after the ring reset runs");
  endtask

  task automatic run_both_resets();
    int cycles_write;
    prepare_reset_case();
    measure_command(0, cycles_write);
    background = 1;
    background_idle_percent = 0;
    key_traffic_on(15);
    for (int n = 0; n < 6; n++) begin
      wait_core($urandom_range(70, 300));
      pulse_resets(1, 1, RESET_NS);
      wait_core(100);
    end
    for (int k = 0; k <= cycles_write + 1; k += 2) command_under_reset(1, 1, k % 4 == 2, 5.0 * k + 0.1 + 4.8 * ($urandom_range(0, 999) / 1000.0), k);
    key_traffic_off();
    background = 0;
    check_tables_kept();
    check_counters("after both resets");
  endtask

  // MAIN
  real watchdog_ns = 400000.0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "long_count") watchdog_ns = 1300000.0;
    void'($urandom(seed));
    ring_phase_ns = 1.3 + 0.37 * (seed % 9);
    core_clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = 1'b1;
        #(period_ns / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none
    start_up();
    note($sformatf("test %s, seed %0d, core period %.3f ns, ring phase %.2f ns", test_name, seed, period_ns, ring_phase_ns));
    case (test_name)
      "workload": run_workload();
      "update": run_update();
      "readback": run_readback();
      "depth": run_depth();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "tables": run_tables();
      "long_count": run_long_count();
      default: fail({"unknown test ", test_name});
    endcase
    if (test_name != "ring") check_figures_required();
    wait_core(100);
    finish_run();
  end

endmodule
