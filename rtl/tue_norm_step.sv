// ----------------------------------------------------------------------------
// tue_norm_step.sv : reciprocal of the smoothed power and step
// ----------------------------------------------------------------------------

module tue_norm_step (
  input  logic        clk,
  input  logic [31:0] power_old,
  input  logic [15:0] mu,
  output logic [15:0] step,
  output logic [4:0]  shift
);

  localparam logic [63:0][15:0] RECIPROCAL = reciprocal_table();

  logic [31:0] offset;
  logic [4:0]  zeros;
  logic [31:0] normalized;
  logic [14:0] reciprocal;
  logic [4:0]  zeros_held;
  logic [31:0] product;

  // Leading zeros
  // The offset of 1.0 keeps the top 18 bits nonzero, so the count stops at 17.
  assign offset = power_old + 32'd16384;

  always_comb begin
    zeros = 5'd17;
    for (int position = 14; position < 32; position++) begin
      if (offset[position]) begin
        zeros = 5'(31 - position);
      end
    end
  end

  // Reciprocal
  assign normalized = offset << zeros;

  // Every entry lies from 33026 to 65535, so its top bit is always 1 and is not
  // stored.
  always_ff @(posedge clk) begin
    reciprocal <= RECIPROCAL[6'(normalized >> 25)][14:0];
    zeros_held <= zeros;
  end

  // Step
  assign product = mu * {1'b1, reciprocal};

  always_ff @(posedge clk) begin
    step  <= 16'(product >> 16);
    shift <= 5'd17 - zeros_held;
  end

  // Table of floor((2^22 - 1) / (64 + index))
  function automatic logic [63:0][15:0] reciprocal_table();
    for (int index = 0; index < 64; index++) begin
      reciprocal_table[index] = 16'((2 ** 22 - 1) / (64 + index));
    end
  endfunction

endmodule
