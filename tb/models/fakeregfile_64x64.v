// Behavioural model of the fakeregfile_64x64 macro for simulation.

module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             wclk;

  reg [63:0] mem [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // Reading the row that is written at the same edge returns the old contents
  // here, which the macro does not promise.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
