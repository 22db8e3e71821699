`timescale 1ns/1ps

module pce_fourstate_tb;

  localparam real RESET_NS = 20.0;
  localparam int IDLE_CYCLES = 300;
  localparam int KEYS = 24;

  localparam logic [1:0] FRAME_READ = 2'd0;
  localparam logic [1:0] FRAME_WRITE = 2'd1;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_COMMAND = 12'h002;
  localparam logic [11:0] ADDR_TARGET = 12'h003;
  localparam logic [11:0] ADDR_STAGE0 = 12'h004;
  localparam logic [11:0] ADDR_READ_DATA = 12'h008;
  localparam logic [11:0] ADDR_KEY_COUNT = 12'h009;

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

  pce_top dut (.*);

  // CLOCKS
  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.1;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // UNKNOWN CHECKS
  bit checking = 0;
  int unknowns = 0;
  int results = 0;
  int wrong_results = 0;

  task automatic unknown(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("%t: %s is %h", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      unknown("key_ready", key_ready);
      unknown("result_valid", result_valid);
      unknown("scan_out", scan_out);
      if (result_valid === 1'b1) begin
        unknown("result_tag", result_tag);
        unknown("result_slot", result_slot);
        unknown("result_hit", result_hit);
        results++;
        // Every key reaches the one loaded leaf, whose entry 0 takes any key
        if (result_hit !== 1'b1 || result_slot !== 13'd28)
          wrong_results++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      unknown("ring_out_valid", ring_out_valid);
      unknown("ring_out_hop", ring_out_hop);
      unknown("ring_out_op", ring_out_op);
      unknown("ring_out_addr", ring_out_addr);
      unknown("ring_out_data", ring_out_data);
      unknown("scan_out", scan_out);
    end
  end

  // RING ACCESS
  task automatic ring_access(input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] reply);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_hop = 4'd0;
    ring_in_op = op;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_addr !== addr) begin
      $display("%t: no reply to the frame for address %h", $realtime, addr);
      $display("FOURSTATE FAIL");
      $finish;
    end
    reply = ring_out_data;
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] reply;
    ring_access(FRAME_WRITE, addr, data, reply);
  endtask

  task automatic ring_read(input logic [11:0] addr, output logic [31:0] value);
    ring_access(FRAME_READ, addr, 32'd0, value);
  endtask

  // TABLE COMMANDS
  task automatic command(input logic [1:0] op, input logic [2:0] bank, input logic [3:0] macro, input logic [7:0] row,
                         input logic [1:0] word);
    logic [31:0] status;
    ring_write(ADDR_TARGET, {14'd0, word, 1'b0, bank, macro, row});
    ring_write(ADDR_COMMAND, {30'd0, op});
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDR_STATUS, status);
      if (status[0] === 1'b0)
        break;
    end
    if (status[3:0] !== 4'b0010) begin
      $display("%t: command %0d to macro %0d row %0d ends with status %b", $realtime, op, macro, row, status[3:0]);
      $display("FOURSTATE FAIL");
      $finish;
    end
  endtask

  task automatic table_write(input logic [3:0] macro, input logic [7:0] row, input logic [127:0] data);
    for (int word = 0; word < 4; word++)
      ring_write(ADDR_STAGE0 + 12'(word), data[32*word +: 32]);
    command(2'd1, 3'd0, macro, row, 2'd0);
  endtask

  // STIMULUS
  initial begin
    logic [31:0] value;

    // Both resets at the minimum length with the clocks running from time zero
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    ring_read(ADDR_ID, value);
    if (value !== 32'h5043_4531)
      $display("%t: ID reads %h", $realtime, value);

    // Root 0 of bank 0 is a leaf whose seven splits all go right (threshold 0), so every key with ingress port 0
    // reaches bucket 7. Rule r there spans the whole key space.
    table_write(4'd0, 8'd0, 128'd0);
    table_write(4'd1, 8'd0, 128'd1 << 125);
    for (int rule = 0; rule < 4; rule++) begin
      table_write(4'(2 + 2 * rule), 8'd7, '0);
      table_write(4'(3 + 2 * rule), 8'd7, '1);
    end

    command(2'd2, 3'd0, 4'd1, 8'd0, 2'd3);
    ring_read(ADDR_READ_DATA, value);
    if (value !== 32'h2000_0000) begin
      $display("%t: table read returns %h", $realtime, value);
      wrong_results++;
    end

    // Keys, back to back and then spaced
    @(negedge core_clk);
    for (int key = 0; key < KEYS; key++) begin
      key_valid = 1'b1;
      key_data = {$urandom, $urandom, $urandom, $urandom} & ~128'h3F;
      key_tag = 16'(key + 1);
      while (key_ready !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
      if (key >= KEYS / 2) begin
        key_valid = 1'b0;
        repeat (key % 3) @(negedge core_clk);
      end
    end
    key_valid = 1'b0;
    repeat (100) @(posedge core_clk);

    command(2'd3, 3'd0, 4'd0, 8'd0, 2'd0);
    ring_read(ADDR_KEY_COUNT, value);
    if (value !== KEYS) begin
      $display("%t: KEY_COUNT reads %h", $realtime, value);
      wrong_results++;
    end

    repeat (100) @(posedge core_clk);
    checking = 0;

    $display("unknown samples %0d, results %0d of %0d keys, wrong %0d", unknowns, results, KEYS, wrong_results);
    if (unknowns == 0 && results == KEYS && wrong_results == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE FAIL time-out");
    $finish;
  end

endmodule
