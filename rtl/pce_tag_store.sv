// Tag store at the east end of the spine, one row per slot.
module pce_tag_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        spine_key_valid,
  input  logic [5:0]  spine_slot,
  input  logic [15:0] spine_tag,

  input  logic [5:0]  read_address,
  output logic [15:0] read_tag
);

  logic        east_valid;
  logic [5:0]  east_slot;
  logic [15:0] east_tag;
  logic [63:0][15:0] rows;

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

  // READ
  assign read_tag = rows[read_address];

endmodule
