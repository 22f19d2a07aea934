// ----------------------------------------------------------------------------
// tue_norm.sv : step normalizer partition
// ----------------------------------------------------------------------------

module tue_norm
  import tue_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [6:0]             in_k,
  input  logic [2*LANE_W-1:0]    in_x,
  input  logic [2*LANE_W-1:0]    in_err,
  input  logic [15:0]            in_mu,
  input  logic [TAG_W-1:0]       in_tag,
  output logic                   out_valid,
  output logic [6:0]             out_k,
  output logic [2*LANE_W-1:0]    out_x,
  output logic [2*LANE_W-1:0]    out_err,
  output logic [TAG_W-1:0]       out_tag,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [NORM_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [NORM_CHAINS-1:0] scan_out
);

  localparam int LANES = 2;
  localparam int POWER_W = SRAM_WIDTH / LANES;

  // Pipeline, indexed by the edge that loads it
  logic                   valid  [1:5];
  logic [TAG_W-1:0]       tag    [1:5];
  logic [6:0]             bin    [1:5];
  logic [2*LANE_W-1:0]    inputs [1:5];
  logic [2*LANE_W-1:0]    errors [1:5];
  logic [15:0]            mu     [1:4];

  logic [SRAM_WIDTH-1:0]  power_read;
  logic [SRAM_WIDTH-1:0]  power_old;
  logic [SRAM_WIDTH-1:0]  power_next;
  logic [SRAM_WIDTH-1:0]  power_new;
  logic [SRAM_WIDTH-1:0]  power_held;
  logic                   use_new;
  logic                   use_held;

  logic [7:0]             sweep_count;
  logic                   sweeping;

  logic [15:0]            step  [LANES];
  logic [4:0]             shift [LANES];

  // Control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 5; stage++) begin
        valid[stage] <= 1'b0;
        tag[stage]   <= '0;
      end
      out_valid <= 1'b0;
      out_tag   <= '0;
    end else begin
      valid[1] <= in_valid;
      tag[1]   <= in_tag;
      for (int stage = 2; stage <= 5; stage++) begin
        valid[stage] <= valid[stage-1];
        tag[stage]   <= tag[stage-1];
      end
      out_valid <= valid[5];
      out_tag   <= tag[5];
    end
  end

  // Data pipeline
  always_ff @(posedge clk) begin
    bin[1]    <= in_k;
    inputs[1] <= in_x;
    errors[1] <= in_err;
    mu[1]     <= in_mu;
    for (int stage = 2; stage <= 5; stage++) begin
      bin[stage]    <= bin[stage-1];
      inputs[stage] <= inputs[stage-1];
      errors[stage] <= errors[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      mu[stage] <= mu[stage-1];
    end
    out_k <= bin[5];
    out_x <= inputs[5];
  end

  // Clear sweep
  // Bit 7 of the count ends the sweep, so rows 0 to 127 are written once each
  // after the reset falls.
  assign sweeping = ~sweep_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  // Power memory
  tue_sram_128x64 u_sram (
    .clk        (clk),
    .read_en    (valid[1]),
    .read_addr  (bin[1]),
    .read_data  (power_read),
    .write_en   (sweeping | valid[4]),
    .write_addr (sweeping ? sweep_count[6:0] : bin[4]),
    .write_data (sweeping ? '0 : power_new),
    .write_mask ('1)
  );

  // Forwarding
  // A pair issued two cycles earlier still holds its row in the write-back
  // register, and one issued three cycles earlier writes its row in the same
  // cycle as this read, which returns the old data. Both rows are forwarded,
  // with the bins compared a cycle early to keep the compare off the read path.
  // The issue stage never sends one k in consecutive cycles, so the new sum
  // itself is never forwarded.
  always_ff @(posedge clk) begin
    use_new  <= valid[3] && (bin[3] == bin[1]);
    use_held <= valid[4] && (bin[4] == bin[1]);
  end

  always_ff @(posedge clk) begin
    if (use_new) begin
      power_old <= power_new;
    end else if (use_held) begin
      power_old <= power_held;
    end else begin
      power_old <= power_read;
    end
  end

  // Write-back
  always_ff @(posedge clk) begin
    power_new  <= power_next;
    power_held <= power_new;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tue_norm_power u_power (
      .clk       (clk),
      .inputs    (inputs[1][LANE_W*lane +: LANE_W]),
      .power_old (power_old[POWER_W*lane +: POWER_W]),
      .power_new (power_next[POWER_W*lane +: POWER_W])
    );

    tue_norm_step u_step (
      .clk       (clk),
      .power_old (power_old[POWER_W*lane +: POWER_W]),
      .mu        (mu[4]),
      .step      (step[lane]),
      .shift     (shift[lane])
    );

    tue_norm_scale u_scale (
      .clk       (clk),
      .errors    (errors[5][LANE_W*lane +: LANE_W]),
      .step      (step[lane]),
      .shift     (shift[lane]),
      .scaled    (out_err[LANE_W*lane +: LANE_W])
    );
  end

  // Scan chains
  assign scan_out = '0;

endmodule
