// Tag store at the east end of the spine, one row per slot.
module pce_tag_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        spine_key_valid,
  input  logic [5:0]  spine_slot,
  input  logic [15:0] spine_tag,

  output logic [15:0] read_tag       // tag of the slot whose visits are issued at the next edge
);

  logic        east_valid;
  logic [5:0]  east_slot;
  logic [15:0] east_tag;
  logic [63:0][15:0] rows;
  logic [5:0]  read_count;

  // EAST TAG REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= spine_key_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_slot <= spine_slot;
    east_tag <= spine_tag;
  end

  // ROWS
  for (genvar row = 0; row < 64; row++) begin : g_row
    logic row_write;
    logic row_clk;

    assign row_write = east_valid & (east_slot == 6'(row));

    pce_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_write),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [15:0] row_tag;

    always_ff @(posedge row_clk) begin
      row_tag <= east_tag;
    end

    assign rows[row] = row_tag;
  end

  // READ COUNTER
  // A copy of the schedule's issue counter, reset and counted alike, so that it holds the same slot at every
  // edge. Read from the schedule in the west, the counter's wires crossed the die to the 64 row multiplexers and
  // missed setup into the formatter's tag register by 93 ps (run 013).
  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= 6'd0;
    end else begin
      read_count <= read_count + 6'd1;
    end
  end

  // READ
  assign read_tag = rows[read_count];

endmodule
