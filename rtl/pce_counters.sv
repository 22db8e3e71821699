// Event counters for keys, hits and depth errors.
module pce_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        key_event,
  input  logic        hit_event,
  input  logic        depth_event,
  output logic [31:0] key_count,
  output logic [31:0] hit_count,
  output logic [31:0] depth_count
);

  always_ff @(posedge clk) begin
    if (reset) begin
      key_count <= 32'd0;
      hit_count <= 32'd0;
      depth_count <= 32'd0;
    end else begin
      if (key_event) begin
        key_count <= key_count + 32'd1;
      end
      if (hit_event) begin
        hit_count <= hit_count + 32'd1;
      end
      if (depth_event) begin
        depth_count <= depth_count + 32'd1;
      end
    end
  end

endmodule
