`timescale 1ns/1ps

module pce_ring_chain_tb;

  localparam logic [31:0] ID_VALUE = 32'h5043_4531;
  localparam logic [31:0] TARGET_MASK = 32'h0003_7FFF;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_TARGET = 12'h003;
  localparam logic [11:0] ADDR_STAGE0 = 12'h004;
  localparam logic [11:0] ADDR_READ_DATA = 12'h008;
  localparam logic [1:0] FRAME_READ = 2'd0;
  localparam logic [1:0] FRAME_WRITE = 2'd1;
  localparam logic [1:0] FRAME_REPLY = 2'd2;

  // TWO ENGINES ON ONE RING
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] key_ready;
  logic [1:0] result_valid;
  logic [15:0] result_tag [2];
  logic [12:0] result_slot [2];
  logic [1:0] result_hit;
  logic [18:0] scan_out [2];

  logic in_valid = 1'b0;
  logic [3:0] in_hop = '0;
  logic [1:0] in_op = '0;
  logic [11:0] in_addr = '0;
  logic [31:0] in_data = '0;
  logic mid_valid;
  logic [3:0] mid_hop;
  logic [1:0] mid_op;
  logic [11:0] mid_addr;
  logic [31:0] mid_data;
  logic out_valid;
  logic [3:0] out_hop;
  logic [1:0] out_op;
  logic [11:0] out_addr;
  logic [31:0] out_data;

  pce_top engine_a (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .key_valid(1'b0), .key_ready(key_ready[0]), .key_data(128'h0), .key_tag(16'h0),
    .result_valid(result_valid[0]), .result_tag(result_tag[0]), .result_slot(result_slot[0]), .result_hit(result_hit[0]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(in_valid), .ring_in_hop(in_hop), .ring_in_op(in_op), .ring_in_addr(in_addr), .ring_in_data(in_data),
    .ring_out_valid(mid_valid), .ring_out_hop(mid_hop), .ring_out_op(mid_op), .ring_out_addr(mid_addr), .ring_out_data(mid_data),
    .scan_en(1'b0), .scan_in(19'h0), .scan_out(scan_out[0])
  );

  pce_top engine_b (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .key_valid(1'b0), .key_ready(key_ready[1]), .key_data(128'h0), .key_tag(16'h0),
    .result_valid(result_valid[1]), .result_tag(result_tag[1]), .result_slot(result_slot[1]), .result_hit(result_hit[1]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(mid_valid), .ring_in_hop(mid_hop), .ring_in_op(mid_op), .ring_in_addr(mid_addr), .ring_in_data(mid_data),
    .ring_out_valid(out_valid), .ring_out_hop(out_hop), .ring_out_op(out_op), .ring_out_addr(out_addr), .ring_out_data(out_data),
    .scan_en(1'b0), .scan_in(19'h0), .scan_out(scan_out[1])
  );

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // FRAME CHECK
  // Each engine keeps its own TARGET and STAGE copy. A frame enters engine A and leaves engine B four ring cycles later.
  typedef struct packed {
    logic valid;
    logic [3:0] hop;
    logic [1:0] op;
    logic [11:0] addr;
    logic [31:0] data;
  } frame_t;

  logic [31:0] target [2];
  logic [31:0] stage [2][4];
  frame_t sent [$];
  frame_t replies [$];
  bit volatile_data [$];
  int frames_checked = 0;
  bit checking = 0;

  function automatic frame_t pass_node(input int node, input frame_t f, output bit is_volatile);
    frame_t g = f;
    is_volatile = 0;
    if (f.valid && f.op <= FRAME_WRITE) begin
      if (f.hop != 4'd0) begin
        g.hop = f.hop - 4'd1;
      end else begin
        g.op = FRAME_REPLY;
        if (f.op == FRAME_WRITE) begin
          if (f.addr == ADDR_TARGET) target[node] = f.data & TARGET_MASK;
          if (f.addr >= 12'h004 && f.addr <= 12'h007) stage[node][f.addr[1:0]] = f.data;
        end else begin
          case (f.addr)
            12'h000: g.data = ID_VALUE;
            ADDR_TARGET: g.data = target[node];
            12'h004, 12'h005, 12'h006, 12'h007: g.data = stage[node][f.addr[1:0]];
            12'h001, 12'h008, 12'h009, 12'h00A, 12'h00B: is_volatile = 1;
            default: g.data = 32'h0;
          endcase
        end
      end
    end
    return g;
  endfunction

  frame_t pipe_a [4];
  frame_t pipe_b [4];

  always @(posedge ring_clk) begin : chain_monitor
    frame_t want;
    frame_t seen_mid;
    frame_t seen_out;
    bit volatile_a;
    bit volatile_b;
    frame_t next;
    seen_mid = {mid_valid, mid_hop, mid_op, mid_addr, mid_data};
    seen_out = {out_valid, out_hop, out_op, out_addr, out_data};
    if (checking) begin
      want = pass_node(0, pipe_a[1], volatile_a);
      if (volatile_a) want.data = seen_mid.data;
      if (!want.valid) want = '0;
      if (seen_mid !== want) fail($sformatf("engine A out %h, expected %h", seen_mid, want));
      want = pass_node(1, pipe_b[1], volatile_b);
      if (volatile_b) want.data = seen_out.data;
      if (!want.valid) want = '0;
      if (seen_out !== want) fail($sformatf("engine B out %h, expected %h", seen_out, want));
      if (seen_out.valid) begin
        replies.push_back(seen_out);
        frames_checked = frames_checked + 1;
      end
    end
    pipe_a[1] = pipe_a[0];
    pipe_a[0] = {in_valid, in_hop, in_op, in_addr, in_data};
    pipe_b[1] = pipe_b[0];
    pipe_b[0] = seen_mid;
    if (sent.size() > 0) begin
      next = sent.pop_front();
      in_valid <= 1'b1;
      in_hop <= next.hop;
      in_op <= next.op;
      in_addr <= next.addr;
      in_data <= next.data;
    end else begin
      in_valid <= 1'b0;
      in_hop <= 4'($urandom);
      in_op <= 2'($urandom);
      in_addr <= 12'($urandom);
      in_data <= $urandom;
    end
  end

  task automatic frame(input logic [3:0] hop, input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data, output frame_t reply);
    int n = 0;
    replies.delete();
    sent.push_back({1'b1, hop, op, addr, data});
    while (replies.size() == 0) begin
      @(posedge ring_clk);
      #0.01;
      n = n + 1;
      if (n > 20) begin
        fail("frame never left engine B");
        reply = '0;
        return;
      end
    end
    reply = replies.pop_front();
  endtask

  task automatic expect_reply(input logic [3:0] hop, input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] want_hop, input logic [1:0] want_op, input logic [31:0] want_data, input string label);
    frame_t reply;
    frame(hop, op, addr, data, reply);
    if (reply.hop !== want_hop || reply.op !== want_op || reply.addr !== addr || reply.data !== want_data) begin
      fail($sformatf("%s: left B as hop %0d op %0d addr %h data %h, expected hop %0d op %0d data %h", label, reply.hop, reply.op, reply.addr, reply.data, want_hop, want_op, want_data));
    end
  endtask

  task automatic poll(input logic [3:0] hop, output logic [31:0] status);
    frame_t reply;
    for (int n = 0; n < 200; n++) begin
      frame(hop, FRAME_READ, ADDR_STATUS, 32'h0, reply);
      status = reply.data;
      if (!status[0]) return;
    end
    fail("command never finished");
  endtask

  initial begin
    frame_t reply;
    logic [31:0] status;
    logic [127:0] row = {$urandom, $urandom, $urandom, $urandom};
    logic [11:0] addresses [12] = '{12'h000, ADDR_TARGET, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009, 12'h00A, 12'h00B, 12'h00C, 12'hFFF};
    $timeformat(-9, 2, " ns", 0);
    for (int i = 0; i < 4; i++) begin
      pipe_a[i] = '0;
      pipe_b[i] = '0;
    end
    for (int node = 0; node < 2; node++) begin
      target[node] = '0;
      for (int w = 0; w < 4; w++) stage[node][w] = '0;
    end
    fork
      begin
        #200000;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #53.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    checking = 1;

    // reads and writes by hop count
    expect_reply(4'd0, FRAME_READ, 12'h000, 32'h0, 4'd0, FRAME_REPLY, ID_VALUE, "ID read at hop 0");
    expect_reply(4'd1, FRAME_READ, 12'h000, 32'h0, 4'd0, FRAME_REPLY, ID_VALUE, "ID read at hop 1");
    expect_reply(4'd0, FRAME_WRITE, ADDR_TARGET, 32'h0000_1234, 4'd0, FRAME_REPLY, 32'h0000_1234, "TARGET write at hop 0");
    expect_reply(4'd1, FRAME_WRITE, ADDR_TARGET, 32'h0002_2345, 4'd0, FRAME_REPLY, 32'h0002_2345, "TARGET write at hop 1");
    expect_reply(4'd0, FRAME_READ, ADDR_TARGET, 32'h0, 4'd0, FRAME_REPLY, 32'h0000_1234, "TARGET read at hop 0");
    expect_reply(4'd1, FRAME_READ, ADDR_TARGET, 32'h0, 4'd0, FRAME_REPLY, 32'h0002_2345, "TARGET read at hop 1");
    for (int hop = 2; hop < 16; hop++) begin
      expect_reply(4'(hop), FRAME_READ, 12'h000, 32'h0, 4'(hop - 2), FRAME_READ, 32'h0, "read passing both engines");
      expect_reply(4'(hop), FRAME_WRITE, ADDR_TARGET, 32'h0000_7777, 4'(hop - 2), FRAME_WRITE, 32'h0000_7777, "write passing both engines");
    end
    for (int hop = 0; hop < 16; hop++) begin
      expect_reply(4'(hop), FRAME_REPLY, ADDR_TARGET, 32'hDEAD_BEEF, 4'(hop), FRAME_REPLY, 32'hDEAD_BEEF, "reply frame");
      expect_reply(4'(hop), 2'd3, ADDR_TARGET, 32'hBEEF_DEAD, 4'(hop), 2'd3, 32'hBEEF_DEAD, "op 3 frame");
    end
    expect_reply(4'd0, FRAME_READ, ADDR_TARGET, 32'h0, 4'd0, FRAME_REPLY, 32'h0000_1234, "TARGET of A after the passing frames");
    expect_reply(4'd1, FRAME_READ, ADDR_TARGET, 32'h0, 4'd0, FRAME_REPLY, 32'h0002_2345, "TARGET of B after the passing frames");

    // back-to-back frames to both engines
    for (int n = 0; n < 200; n++) sent.push_back({1'b1, 4'($urandom_range(0, 3)), 2'($urandom), addresses[$urandom_range(0, 11)], $urandom});
    repeat (210) @(posedge ring_clk);
    #0.01;

    // a table write and read in engine B only
    for (int w = 0; w < 4; w++) expect_reply(4'd1, FRAME_WRITE, ADDR_STAGE0 + 12'(w), row[32*w +: 32], 4'd0, FRAME_REPLY, row[32*w +: 32], "STAGE write in B");
    expect_reply(4'd1, FRAME_WRITE, ADDR_TARGET, 32'h0000_7205, 4'd0, FRAME_REPLY, 32'h0000_7205, "TARGET write in B");
    expect_reply(4'd1, FRAME_WRITE, ADDR_COMMAND, 32'h1, 4'd0, FRAME_REPLY, 32'h1, "COMMAND write in B");
    poll(4'd1, status);
    if (status !== 32'h2) fail($sformatf("engine B STATUS %h after a table write", status));
    frame(4'd0, FRAME_READ, ADDR_STATUS, 32'h0, reply);
    if (reply.data !== 32'h0) fail("engine A STATUS changed by a command to B");
    expect_reply(4'd1, FRAME_WRITE, ADDR_TARGET, 32'h0002_7205, 4'd0, FRAME_REPLY, 32'h0002_7205, "TARGET write in B");
    expect_reply(4'd1, FRAME_WRITE, ADDR_COMMAND, 32'h2, 4'd0, FRAME_REPLY, 32'h2, "COMMAND write in B");
    poll(4'd1, status);
    if (status !== 32'h2) fail($sformatf("engine B STATUS %h after a table read", status));
    frame(4'd1, FRAME_READ, ADDR_READ_DATA, 32'h0, reply);
    if (reply.data !== row[95:64]) fail($sformatf("engine B READ_DATA %h, expected %h", reply.data, row[95:64]));
    frame(4'd0, FRAME_READ, ADDR_READ_DATA, 32'h0, reply);
    if (reply.data !== 32'h0) fail("engine A READ_DATA changed by a command to B");

    $display("frames checked %0d, errors %0d", frames_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
