// ----------------------------------------------------------------------------
// tue_bank_tap.sv : gradient, forwarding and write-back of one tap
// ----------------------------------------------------------------------------

module tue_bank_tap (
  input  logic        clk,
  input  logic [15:0] error,
  input  logic [15:0] sample,
  input  logic [31:0] memory_word,
  input  logic [31:0] write_word,
  input  logic        select_write,
  input  logic        select_recent,
  input  logic        select_older,
  input  logic        select_memory,
  input  logic        forward,
  input  logic        leak,
  input  logic [3:0]  shift,
  output logic [31:0] result,
  output logic [23:0] rounded
);

  logic signed [7:0]  error_i;
  logic signed [7:0]  error_q;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [14:0] product_ii;
  logic signed [14:0] product_qq;
  logic signed [14:0] product_qi;
  logic signed [14:0] product_iq;
  logic signed [15:0] gradient [2];
  logic        [31:0] fetched;
  logic        [31:0] retired;
  logic signed [15:0] updated [2];

  assign error_i  = error[7:0];
  assign error_q  = error[15:8];
  assign sample_i = sample[7:0];
  assign sample_q = sample[15:8];

  // Real products
  // The scaled error never reaches -128, so every product fits 15 bits.
  always_ff @(posedge clk) begin
    product_ii <= error_i * sample_i;
    product_qq <= error_q * sample_q;
    product_qi <= error_q * sample_i;
    product_iq <= error_i * sample_q;
  end

  // Conjugate product
  always_ff @(posedge clk) begin
    gradient[0] <= product_ii + product_qq;
    gradient[1] <= product_qi - product_iq;
  end

  // Tap read register
  always_ff @(posedge clk) begin
    fetched <= ({32{select_memory}} & memory_word)
             | ({32{select_write}}  & write_word)
             | ({32{select_recent}} & result)
             | ({32{select_older}}  & retired);
    retired <= result;
  end

  // Read-modify-write loop
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] word;
    logic signed [15:0] leaked;
    logic signed [16:0] total;
    logic        [12:0] nearest;

    assign word   = forward ? updated[part] : fetched[16*part +: 16];
    assign leaked = leak ? word >>> shift : 16'sd0;
    assign total  = word + gradient[part] - leaked;

    always_ff @(posedge clk) begin
      if (total[16] != total[15])
        updated[part] <= {total[16], {15{~total[16]}}};
      else
        updated[part] <= total[15:0];
    end

    // Output rounding
    // Only a tap of 32760 or more overflows here, and it is held at 2047.
    assign nearest = {updated[part][15], updated[part][15:4]} + 13'(updated[part][3]);

    assign rounded[12*part +: 12] = (nearest[12:11] == 2'b01) ? 12'h7ff : nearest[11:0];
  end

  assign result = {updated[1], updated[0]};

endmodule
