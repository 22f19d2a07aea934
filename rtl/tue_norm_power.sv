// ----------------------------------------------------------------------------
// tue_norm_power.sv : bin power and its smoothing
// ----------------------------------------------------------------------------

module tue_norm_power
  import tue_pkg::*;
(
  input  logic              clk,
  input  logic [LANE_W-1:0] inputs,
  input  logic [31:0]       power_old,
  output logic [31:0]       power_new
);

  logic [15:0] mode_power [MODES];
  logic [17:0] instant;

  // Mode powers
  always_ff @(posedge clk) begin
    for (int mode = 0; mode < MODES; mode++) begin
      mode_power[mode] <= squared_magnitude(inputs[16*mode +: 16]);
    end
  end

  // Instantaneous power
  always_ff @(posedge clk) begin
    instant <= 18'(mode_power[0]) + 18'(mode_power[1]) + 18'(mode_power[2]) + 18'(mode_power[3]);
  end

  // Smoothed power
  assign power_new = power_old - (power_old >> 4) + {4'd0, instant, 10'd0};

  // The sum reaches 32768 only for -128-128j, which still fits 16 unsigned
  // bits.
  function automatic logic [15:0] squared_magnitude(input logic [15:0] sample);
    logic signed [7:0]  in_phase;
    logic signed [7:0]  quadrature;
    logic signed [15:0] in_phase_square;
    logic signed [15:0] quadrature_square;
    in_phase          = sample[7:0];
    quadrature        = sample[15:8];
    in_phase_square   = in_phase * in_phase;
    quadrature_square = quadrature * quadrature;
    return unsigned'(in_phase_square) + unsigned'(quadrature_square);
  endfunction

endmodule
