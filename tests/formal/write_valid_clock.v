module write_valid_clock (
  input          core_rst_n,
  input          key_valid,
  input  [127:0] key_data,
  input  [15:0]  key_tag
);

  // One step is half a core period
  (* gclk *) wire step;
  reg core_clk = 1'b0;

  always @(posedge step) begin
    core_clk <= !core_clk;
  end

  // The pin starts low, and a low pin stays low for at least 20 ns (40 steps)
  reg       core_pin = 1'b0;
  reg [5:0] low_steps = 6'd0;

  always @(posedge step) begin
    core_pin <= core_rst_n;
    low_steps <= core_rst_n ? 6'd0 : (low_steps == 6'd63 ? 6'd63 : low_steps + 6'd1);
  end

  always @* begin
    if (!core_pin && core_rst_n) assume (low_steps >= 6'd40);
  end

  write_valid_miter u_miter (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_tag    (key_tag)
  );

endmodule
