`timescale 1ns / 1ps

module pce_top_smoke_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [127:0] key_data = '0;
  logic [15:0]  key_tag = '0;
  logic         result_valid;
  logic [15:0]  result_tag;
  logic [12:0]  result_slot;
  logic         result_hit;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_hop = '0;
  logic [1:0]   ring_in_op = '0;
  logic [11:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [3:0]   ring_out_hop;
  logic [1:0]   ring_out_op;
  logic [11:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  int           errors = 0;
  int           cycle = 0;
  int           sent = 0;
  int           received = 0;
  int           bubbles = 0;
  int           accept_cycle [$];
  logic [15:0]  expect_tag [$];
  logic [13:0]  expect_result [$];

  pce_top dut (.*);

  // CLOCKS
  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // KEY AND RESULT CHECKS
  logic         bank7_leaf = 1'b0;

  function automatic logic [13:0] expected(input logic [127:0] key);
    logic [1:0] entry;
    entry = (key[31:24] == 8'h11) ? 2'd0 : 2'd1;
    if (key[5:0] == 6'd5 && bank7_leaf) begin
      return {1'b1, 3'd0, 8'd7, entry};
    end else if (bank7_leaf) begin
      return {1'b1, 3'd7, 8'd7, entry};
    end else begin
      return 14'd0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (key_valid && key_ready) begin
      accept_cycle.push_back(cycle);
      expect_tag.push_back(key_tag);
      expect_result.push_back(expected(key_data));
      sent++;
    end
    if (key_valid && !key_ready && core_rst_n) begin
      bubbles++;
    end
    if (result_valid) begin
      if (accept_cycle.size() == 0) begin
        $error("result with no key at cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle - accept_cycle[0] != 68) begin
          $error("latency %0d", cycle - accept_cycle[0]);
          errors++;
        end
        if (result_tag != expect_tag[0] || {result_hit, result_slot} != expect_result[0]) begin
          $error("result tag %h hit %b slot %0d, expected tag %h result %h", result_tag, result_hit, result_slot, expect_tag[0], expect_result[0]);
          errors++;
        end
        void'(accept_cycle.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_result.pop_front());
        received++;
      end
    end
  end

  task automatic stream_keys(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge core_clk);
      key_valid = 1'b1;
      key_data = {$urandom, $urandom, $urandom, $urandom};
      key_data[5:0] = (n % 3 == 0) ? 6'd5 : 6'd6;
      key_data[31:24] = $urandom_range(1) ? 8'h11 : 8'h06;
      key_tag = 16'($urandom);
      @(posedge core_clk);
      while (!key_ready) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    key_valid = 1'b0;
  endtask

  // RING ACCESS
  task automatic ring_frame(input logic [3:0] hop, input logic [1:0] op, input logic [11:0] address,
                            input logic [31:0] data, output logic [3:0] out_hop, output logic [1:0] out_op,
                            output logic [31:0] out_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_hop = hop;
    ring_in_op = op;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_hop = '0;
    ring_in_op = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    @(negedge ring_clk);
    if (!ring_out_valid || ring_out_addr != address) begin
      $error("frame to %h did not come back", address);
      errors++;
    end
    out_hop = ring_out_hop;
    out_op = ring_out_op;
    out_data = ring_out_data;
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    logic [3:0]  hop;
    logic [1:0]  op;
    logic [31:0] reply;
    ring_frame(4'd0, 2'd1, address, data, hop, op, reply);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    logic [3:0] hop;
    logic [1:0] op;
    ring_frame(4'd0, 2'd0, address, 32'd0, hop, op, data);
    if (op != 2'd2 || hop != 4'd0) begin
      $error("read of %h left as op %0d hop %0d", address, op, hop);
      errors++;
    end
  endtask

  task automatic command(input logic [1:0] op);
    logic [31:0] status;
    int          polls = 0;
    ring_write(12'h002, {30'd0, op});
    do begin
      ring_read(12'h001, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[3:0] != 4'b0010) begin
      $error("command %0d ended with status %b after %0d polls", op, status[3:0], polls);
      errors++;
    end
  endtask

  task automatic table_write(input logic [2:0] bank, input logic [3:0] macro, input logic [7:0] row,
                             input logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      ring_write(12'h004 + 12'(word), data[32 * word +: 32]);
    end
    ring_write(12'h003, {14'd0, 2'd0, 1'b0, bank, macro, row});
    command(2'd1);
  endtask

  task automatic table_check(input logic [2:0] bank, input logic [3:0] macro, input logic [7:0] row,
                             input logic [127:0] data);
    logic [31:0] word_data;
    for (int word = 0; word < 4; word++) begin
      ring_write(12'h003, {14'd0, 2'(word), 1'b0, bank, macro, row});
      command(2'd2);
      ring_read(12'h008, word_data);
      if (word_data != data[32 * word +: 32]) begin
        $error("bank %0d macro %0d row %0d word %0d read %h", bank, macro, row, word, word_data);
        errors++;
      end
    end
  endtask

  task automatic counts(input int keys, input int hits, input int depth);
    logic [31:0] value;
    command(2'd3);
    ring_read(12'h009, value);
    if (value != keys) begin
      $error("KEY_COUNT %0d, expected %0d", value, keys);
      errors++;
    end
    ring_read(12'h00A, value);
    if (value != hits) begin
      $error("HIT_COUNT %0d, expected %0d", value, hits);
      errors++;
    end
    ring_read(12'h00B, value);
    if (value != depth) begin
      $error("DEPTH_ERROR_COUNT %0d, expected %0d", value, depth);
      errors++;
    end
  endtask

  // SEQUENCE
  localparam logic [127:0] Leaf = 128'd1 << 125;
  localparam logic [127:0] Ones = '1;
  localparam logic [127:0] ProtocolLow = 128'h11 << 24;
  localparam logic [127:0] ProtocolHigh = ~(128'hEE << 24);

  initial begin
    logic [31:0] value;
    logic [3:0]  hop;
    logic [1:0]  op;

    repeat (30) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // frames
    ring_read(12'h000, value);
    if (value != 32'h5043_4531) begin
      $error("ID %h", value);
      errors++;
    end
    ring_frame(4'd3, 2'd0, 12'h000, 32'h1234, hop, op, value);
    if (hop != 4'd2 || op != 2'd0 || value != 32'h1234) begin
      $error("forwarded read hop %0d op %0d data %h", hop, op, value);
      errors++;
    end
    ring_frame(4'd0, 2'd2, 12'h000, 32'h55, hop, op, value);
    if (hop != 4'd0 || op != 2'd2 || value != 32'h55) begin
      $error("reply changed to hop %0d op %0d data %h", hop, op, value);
      errors++;
    end
    ring_write(12'h003, 32'hFFFF_FFFF);
    ring_read(12'h003, value);
    if (value != 32'h0003_7FFF) begin
      $error("TARGET %h", value);
      errors++;
    end
    ring_read(12'h00C, value);
    if (value != 32'd0) begin
      $error("unused address read %h", value);
      errors++;
    end

    // lookups through zero nodes all end at an inner node
    for (int macro = 0; macro < 2; macro++) begin
      table_write(3'd0, 4'(macro), 8'd5, '0);
      table_write(3'd0, 4'(macro), 8'd6, '0);
      for (int bank = 1; bank < 8; bank++) begin
        table_write(3'(bank), 4'(macro), 8'd7, '0);
      end
    end
    stream_keys(20);
    repeat (80) @(posedge core_clk);
    counts(20, 0, 20);

    // leaf for port 5 in bank 0, every other root reaches a leaf in bank 7
    // rule 0 takes protocol 17 only, rule 1 takes every key
    for (int macro = 2; macro < 10; macro++) begin
      table_write(3'd0, 4'(macro), 8'd7, '0);
      table_write(3'd7, 4'(macro), 8'd7, '0);
    end
    for (int bank = 0; bank < 8; bank += 7) begin
      table_write(3'(bank), 4'd2, 8'd7, ProtocolLow);
      table_write(3'(bank), 4'd3, 8'd7, ProtocolHigh);
      table_write(3'(bank), 4'd5, 8'd7, Ones);
    end
    table_write(3'd0, 4'd1, 8'd5, Leaf);
    table_write(3'd7, 4'd1, 8'd7, Leaf);
    bank7_leaf = 1'b1;
    table_check(3'd0, 4'd1, 8'd5, Leaf);
    table_check(3'd7, 4'd3, 8'd7, ProtocolHigh);

    // full-rate stream across a table write of unchanged contents
    fork
      stream_keys(300);
      begin
        repeat (100) @(posedge core_clk);
        table_write(3'd7, 4'd3, 8'd7, ProtocolHigh);
      end
    join
    repeat (80) @(posedge core_clk);
    if (bubbles != 1) begin
      $error("%0d bubbles seen, expected 1", bubbles);
      errors++;
    end
    if (received != sent) begin
      $error("%0d keys sent, %0d results", sent, received);
      errors++;
    end

    counts(320, 300, 20);

    $display("keys %0d results %0d errors %0d", sent, received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
