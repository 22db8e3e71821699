`timescale 1ns/1ps

module pce_scan_flush_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERN = 64;
  localparam int TAIL = 8;
  localparam int MAX_CYCLES = 20000;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

`ifdef TOP_LEVEL
  wire        key_ready;
  wire        result_valid;
  wire [15:0] result_tag;
  wire [12:0] result_slot;
  wire        result_hit;
  wire        ring_out_valid;
  wire [3:0]  ring_out_hop;
  wire [1:0]  ring_out_op;
  wire [11:0] ring_out_addr;
  wire [31:0] ring_out_data;

  pce_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .key_valid      (1'b0),
    .key_ready      (key_ready),
    .key_data       (128'd0),
    .key_tag        (16'd0),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_slot    (result_slot),
    .result_hit     (result_hit),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_hop    (4'd0),
    .ring_in_op     (2'd0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_op    (ring_out_op),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wire [1:0]  reply_op;
  wire [31:0] reply_arg;

  pce_bank dut (
    .core_clk        (clk),
    .core_reset      (1'b0),
    .broadcast_valid (1'b0),
    .broadcast_slot  (6'd0),
    .broadcast_data  (128'd0),
    .visit_op        (3'd0),
    .visit_slot      (6'd0),
    .visit_arg       (18'd0),
    .reply_op        (reply_op),
    .reply_arg       (reply_arg),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Shift clock at 100 MHz, both clocks in phase
  always #5 clk = ~clk;

  logic [PATTERN-1:0] pattern;
  logic               seen [CHAINS][MAX_CYCLES];
  int                 length [CHAINS];
  bit                 inverted [CHAINS];
  int                 flops;
  int                 limit;

  // A chain of n flops shows the bit shifted in before edge c at scan_out before edge c + n. Each SDFH drives the
  // next SI from QN, so the bit arrives inverted n times.
  function automatic bit emerged(input int chain, input int delay, input bit invert);
    for (int i = 0; i < PATTERN + TAIL; i++) begin
      if (seen[chain][i + delay] !== ((i < PATTERN ? pattern[i] : 1'b0) ^ invert))
        return 0;
    end
    return 1;
  endfunction

  initial begin
    int found;
    int total;
    int errors;
    int seed = 7;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("no scan flop count given");
      $display("SCAN FAIL");
      $finish;
    end
    limit = flops + PATTERN + TAIL + 1;
    if (limit > MAX_CYCLES) begin
      $display("%0d scan flops exceed the bench's %0d cycles", flops, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    pattern[31:0] = {8{4'b1100}};
    pattern[63:32] = $urandom(seed);
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;

    // SHIFT AND WATCH
    found = 0;
    for (int cycle = 0; cycle < limit && found < CHAINS; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][cycle] = scan_out[k];
        scan_in[k] = cycle < PATTERN ? pattern[cycle] : 1'b0;
        if (length[k] == 0 && cycle >= PATTERN + TAIL) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (length[k] == 0 && emerged(k, cycle - PATTERN - TAIL + 1, invert)) begin
              length[k] = cycle - PATTERN - TAIL + 1;
              inverted[k] = invert;
              found++;
            end
          end
        end
      end
    end

    // CHAINS AGAINST THE FLOP COUNT
    total = 0;
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("chain %0d: the pattern never emerged at scan_out[%0d]", k, k);
        errors++;
      end else if (inverted[k] != length[k] % 2) begin
        $display("chain %0d: %0d flops, but the output is %s", k, length[k], inverted[k] ? "inverted" : "true");
        errors++;
      end else begin
        $display("chain %0d: %0d flops, output %s", k, length[k], inverted[k] ? "inverted" : "true");
      end
      total += length[k];
    end
    $display("%0d flops on %0d chains, %0d scan flops in the netlist", total, CHAINS, flops);
    if (total != flops)
      errors++;
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
