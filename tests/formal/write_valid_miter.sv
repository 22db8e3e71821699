module write_valid_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_tag
);

  // DESIGN AS WRITTEN
  // The ring stays in reset. The script cuts the ring side of the table control, so the core side sees a request
  // and a descriptor that may change at any step.
  pce_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .key_valid      (key_valid),
    .key_ready      (),
    .key_data       (key_data),
    .key_tag        (key_tag),
    .result_valid   (),
    .result_tag     (),
    .result_slot    (),
    .result_hit     (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_hop    (4'd0),
    .ring_in_op     (2'd0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_hop   (),
    .ring_out_op    (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (19'd0),
    .scan_out       ()
  );

  // The ring side loads the descriptor only at a go, and a go needs a nonzero op. The core copies the descriptor only
  // after a request, so an op of zero is never seen there.
  always_comb begin
    assume (dut.descriptor_op != 2'd0);
  end

  // MUTATED INTAKE
  // The mutated copy takes exactly the inputs of dut.u_intake, so its outputs are those that the mutant's intake
  // would give while everything else in the two designs agrees.
  logic         key_ready_m;
  logic         bubble_taken_m;
  logic         key_event_m;
  logic         spine_key_valid_m;
  logic         spine_write_valid_m;
  logic [5:0]   spine_slot_m;
  logic [127:0] spine_data_m;
  logic [15:0]  spine_tag_m;

  pce_intake_mutant u_intake_m (
    .clk               (core_clk),
    .reset             (dut.core_reset_q),
    .sync_reset        (dut.core_sync_reset),
    .scan_en           (1'b0),
    .key_valid         (key_valid),
    .key_ready         (key_ready_m),
    .key_data          (key_data),
    .key_tag           (key_tag),
    .intake_slot       (dut.intake_slot),
    .bubble_request    (dut.bubble_request),
    .command_write     (dut.command_write),
    .command_data      (dut.command_data),
    .bubble_taken      (bubble_taken_m),
    .key_event         (key_event_m),
    .spine_key_valid   (spine_key_valid_m),
    .spine_write_valid (spine_write_valid_m),
    .spine_slot        (spine_slot_m),
    .spine_data        (spine_data_m),
    .spine_tag         (spine_tag_m)
  );

  // INTAKE OUTPUTS
  // Every reader of the spine but the key stores qualifies it with spine_key_valid, and the key stores write only
  // with spine_write_valid.
  always_comb begin
    assert (key_ready_m == dut.key_ready);
    assert (bubble_taken_m == dut.bubble_taken);
    assert (key_event_m == dut.key_event);
    assert (spine_key_valid_m == dut.spine_key_valid);
    if (dut.spine_key_valid) begin
      assert (dut.spine_write_valid);
      assert (spine_tag_m == dut.spine_tag);
    end
    if (dut.spine_write_valid) begin
      assert (spine_write_valid_m);
      assert (spine_slot_m == dut.spine_slot);
      assert (spine_data_m == dut.spine_data);
    end
  end

  // KEY STORES
  write_valid_ghost u_ghost0 (
    .clk(core_clk), .reset(dut.u_bank0.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank0.broadcast_valid_t1), .slot_t1(dut.u_bank0.broadcast_slot_t1),
    .read_t1(dut.u_bank0.key_read_t1), .read_slot_t1(dut.u_bank0.slot_t1), .op_t2(dut.u_bank0.op_t2)
  );
  write_valid_ghost u_ghost1 (
    .clk(core_clk), .reset(dut.u_bank1.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank1.broadcast_valid_t1), .slot_t1(dut.u_bank1.broadcast_slot_t1),
    .read_t1(dut.u_bank1.key_read_t1), .read_slot_t1(dut.u_bank1.slot_t1), .op_t2(dut.u_bank1.op_t2)
  );
  write_valid_ghost u_ghost2 (
    .clk(core_clk), .reset(dut.u_bank2.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank2.broadcast_valid_t1), .slot_t1(dut.u_bank2.broadcast_slot_t1),
    .read_t1(dut.u_bank2.key_read_t1), .read_slot_t1(dut.u_bank2.slot_t1), .op_t2(dut.u_bank2.op_t2)
  );
  write_valid_ghost u_ghost3 (
    .clk(core_clk), .reset(dut.u_bank3.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank3.broadcast_valid_t1), .slot_t1(dut.u_bank3.broadcast_slot_t1),
    .read_t1(dut.u_bank3.key_read_t1), .read_slot_t1(dut.u_bank3.slot_t1), .op_t2(dut.u_bank3.op_t2)
  );
  write_valid_ghost u_ghost4 (
    .clk(core_clk), .reset(dut.u_bank4.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank4.broadcast_valid_t1), .slot_t1(dut.u_bank4.broadcast_slot_t1),
    .read_t1(dut.u_bank4.key_read_t1), .read_slot_t1(dut.u_bank4.slot_t1), .op_t2(dut.u_bank4.op_t2)
  );
  write_valid_ghost u_ghost5 (
    .clk(core_clk), .reset(dut.u_bank5.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank5.broadcast_valid_t1), .slot_t1(dut.u_bank5.broadcast_slot_t1),
    .read_t1(dut.u_bank5.key_read_t1), .read_slot_t1(dut.u_bank5.slot_t1), .op_t2(dut.u_bank5.op_t2)
  );
  write_valid_ghost u_ghost6 (
    .clk(core_clk), .reset(dut.u_bank6.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank6.broadcast_valid_t1), .slot_t1(dut.u_bank6.broadcast_slot_t1),
    .read_t1(dut.u_bank6.key_read_t1), .read_slot_t1(dut.u_bank6.slot_t1), .op_t2(dut.u_bank6.op_t2)
  );
  write_valid_ghost u_ghost7 (
    .clk(core_clk), .reset(dut.u_bank7.reset), .mutant_valid(spine_write_valid_m), .mutant_slot(spine_slot_m),
    .valid_t1(dut.u_bank7.broadcast_valid_t1), .slot_t1(dut.u_bank7.broadcast_slot_t1),
    .read_t1(dut.u_bank7.key_read_t1), .read_slot_t1(dut.u_bank7.slot_t1), .op_t2(dut.u_bank7.op_t2)
  );

endmodule

// One bank's key store in the mutant against the design as written. A row is stale when the mutant's last write to it
// had no write of the same row and data in the design as written. A node or write visit must never use a stale row.
module write_valid_ghost (
  input  logic       clk,
  input  logic       reset,         // the bank's own reset register
  input  logic       mutant_valid,  // the mutant's broadcast, at the bank port
  input  logic [5:0] mutant_slot,
  input  logic       valid_t1,      // the bank's key store write port as written
  input  logic [5:0] slot_t1,
  input  logic       read_t1,       // the bank's key store read port
  input  logic [5:0] read_slot_t1,
  input  logic [2:0] op_t2
);

  // MUTANT PORT REGISTERS
  // As the bank's own broadcast_valid_t1 and broadcast_slot_t1
  logic        mutant_valid_t1 = 1'b0;
  logic [5:0]  mutant_slot_t1 = 6'd0;
  logic [63:0] stale = 64'd0;
  logic        read_stale = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      mutant_valid_t1 <= 1'b0;
    end else begin
      mutant_valid_t1 <= mutant_valid;
    end
    mutant_slot_t1 <= mutant_slot;
    read_stale <= read_t1 && stale[read_slot_t1];
    if (mutant_valid_t1) begin
      stale[mutant_slot_t1] <= !(valid_t1 && (slot_t1 == mutant_slot_t1));
    end
  end

  // A visit that a core reset stops at t2 still reads at t1, so the check is on the word that t2 uses. The word read
  // at one edge is used only at the next, because every t2 node or write visit had its own read.
  always_comb begin
    if (valid_t1) assert (mutant_valid_t1 && (mutant_slot_t1 == slot_t1));
    if ((op_t2 == 3'd1) || (op_t2 == 3'd3)) assert (!read_stale);
  end

endmodule
