// ----------------------------------------------------------------------------
// tue_norm_scale.sv : error scaling with rounding and saturation
// ----------------------------------------------------------------------------

module tue_norm_scale
  import tue_pkg::*;
(
  input  logic              clk,
  input  logic [LANE_W-1:0] errors,
  input  logic [15:0]       step,
  input  logic [4:0]        shift,
  output logic [LANE_W-1:0] scaled
);

  logic signed [24:0] rounding;

  // Rounding, half up
  assign rounding = (shift == 5'd0) ? 25'sd0 : 25'sd1 <<< (shift - 5'd1);

  // Scaled errors
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2 * MODES; part++) begin
      scaled[8*part +: 8] <= scale(errors[8*part +: 8]);
    end
  end

  // Symmetric saturation to 127, because -128 would overflow the tap product.
  function automatic logic [7:0] scale(input logic signed [7:0] component);
    logic signed [16:0] factor;
    logic signed [24:0] product;
    logic signed [24:0] rounded;
    factor  = {1'b0, step};
    product = component * factor;
    rounded = (product + rounding) >>> shift;
    if (rounded > 25'sd127) begin
      return 8'sd127;
    end else if (rounded < -25'sd127) begin
      return -8'sd127;
    end else begin
      return rounded[7:0];
    end
  endfunction

endmodule
