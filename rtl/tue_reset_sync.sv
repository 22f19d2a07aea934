// ----------------------------------------------------------------------------
// tue_reset_sync.sv : reset synchronizer, both edges synchronous
// ----------------------------------------------------------------------------

module tue_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_first
);

  logic reset_async;
  logic [1:0] capture_stage;
  logic [1:0] hold_stage;

  // Scan mode blocks the pin so that a shift cannot reset the chains.
  assign reset_async = ~rst_n & ~scan_mode;

  // Asynchronous set, synchronous release
  always_ff @(posedge clk or posedge reset_async) begin
    if (reset_async) begin
      capture_stage <= 2'b11;
    end else begin
      capture_stage <= {capture_stage[0], 1'b0};
    end
  end

  // The two plain stages also make the assertion synchronous, so a reset that
  // falls close to an edge cannot hang a bus handshake halfway.
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], capture_stage[1]};
  end

  assign rst = hold_stage[1];

  // The first plain stage is high from the first edge at which the pin was
  // low, one edge before rst, for outputs that must fall at once.
  assign rst_first = hold_stage[0];

endmodule
