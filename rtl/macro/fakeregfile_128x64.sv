// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : simulation model of the 128x64 register file macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write port with bit mask
  // A read of the row written in the same cycle returns the old data, because
  // both ports sample on the rising edge and use nonblocking assignments.
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
