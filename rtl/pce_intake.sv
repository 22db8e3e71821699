// Key intake with the table command bubble and the mid-spine broadcast register.
module pce_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         sync_reset,        // second synchroniser stage, ahead of reset
  input  logic         scan_en,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_tag,

  input  logic [5:0]   intake_slot,
  input  logic         bubble_request,
  input  logic         command_write,
  input  logic [127:0] command_data,
  output logic         bubble_taken,
  output logic         key_event,         // one edge after the key is taken

  output logic         spine_key_valid,
  output logic         spine_write_valid,
  output logic [5:0]   spine_slot,
  output logic [127:0] spine_data,
  output logic [15:0]  spine_tag
);

  logic         key_ready_q;
  logic         key_accepted;
  logic         bubble_q;
  logic         intake_key_valid;
  logic         intake_write_valid;
  logic [5:0]   intake_slot_q;
  logic [127:0] intake_data;
  logic [15:0]  intake_tag;
  logic         intake_load;
  logic         spine_load;
  logic         spine_clk;

  // READY AND BUBBLE
  always_ff @(posedge clk) begin
    if (reset) begin
      key_ready_q <= 1'b0;
      bubble_q <= 1'b0;
    end else begin
      key_ready_q <= ~bubble_request;
      bubble_q <= bubble_request;
    end
  end

  // Mask with the synchroniser output so that key_ready drops two edges after the pin
  assign key_ready = key_ready_q & ~sync_reset;
  assign key_accepted = key_valid & key_ready;
  assign bubble_taken = bubble_q;

  // INTAKE REGISTER
  assign intake_load = key_accepted | (bubble_q & command_write);

  // The key counter counts from the intake register, so that its carry chain does not follow the key pins in
  // the same cycle.
  assign key_event = intake_key_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_key_valid <= 1'b0;
      intake_write_valid <= 1'b0;
    end else begin
      intake_key_valid <= key_accepted;
      intake_write_valid <= intake_load;
    end
  end

  // The intake register loads at every edge. Only the mid-spine register reads it, and only at the edge after a
  // load (spine_load), when it still holds what that load took. A clock gate here took its enable from the key
  // pins, 450 ps after the clock, and missed its setup by 118 ps (run 013).
  always_ff @(posedge clk) begin
    intake_slot_q <= intake_slot;
    intake_tag <= key_tag;
    if (bubble_q) begin
      intake_data <= command_data;
    end else begin
      intake_data <= key_data;
    end
  end

  // MID-SPINE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      spine_key_valid <= 1'b0;
      spine_write_valid <= 1'b0;
    end else begin
      spine_key_valid <= intake_key_valid;
      spine_write_valid <= intake_write_valid;
    end
  end

  assign spine_load = intake_write_valid;

  pce_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (spine_load),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_slot <= intake_slot_q;
    spine_data <= intake_data;
    spine_tag <= intake_tag;
  end

endmodule
