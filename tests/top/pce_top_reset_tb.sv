`timescale 1ns / 1ps

module pce_top_reset_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         key_valid = 1'b1;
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

  pce_top dut (.*);

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  task automatic expect_bit(input logic value, input logic wanted, input string what);
    if (value !== wanted) begin
      $error("%s is %b", what, value);
      errors++;
    end
  endtask

  // Sample a port just after edge n of its clock, counted from a pin change
  task automatic after_core_edge(input int n);
    repeat (n) @(posedge core_clk);
    #0.1;
  endtask

  // Present a frame at ring edge n after the pin change and report whether it left
  task automatic frame_at(input int n, output logic left);
    repeat (n - 1) @(posedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_addr = 12'h7F0;
    ring_in_hop = 4'd1;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #0.1;
    left = ring_out_valid & (ring_out_addr == 12'h7F0);
  endtask

  initial begin
    logic left;

    repeat (40) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // core release
    after_core_edge(3);
    expect_bit(key_ready, 1'b0, "key_ready after E3 of the core release");
    after_core_edge(1);
    expect_bit(key_ready, 1'b1, "key_ready after E4 of the core release");

    // results keep flowing until the core reset reaches the formatter
    repeat (100) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    after_core_edge(1);
    expect_bit(key_ready, 1'b1, "key_ready after E1 of the core reset");
    after_core_edge(1);
    expect_bit(key_ready, 1'b0, "key_ready after E2 of the core reset");
    after_core_edge(2);
    for (int n = 0; n < 100; n++) begin
      expect_bit(result_valid, 1'b0, "result_valid after E4 of the core reset");
      expect_bit(key_ready, 1'b0, "key_ready in core reset");
      after_core_edge(1);
    end
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    #0.3;
    expect_bit(result_valid, 1'b1, "result_valid with keys streaming");

    // ring reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    frame_at(1, left);
    expect_bit(left, 1'b1, "frame at E1 of the ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    frame_at(2, left);
    expect_bit(left, 1'b0, "frame at E2 of the ring reset");
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    frame_at(2, left);
    expect_bit(left, 1'b0, "frame at E2 of the ring release");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    frame_at(3, left);
    expect_bit(left, 1'b1, "frame at E3 of the ring release");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
