// ----------------------------------------------------------------------------
// tue_capture.sv : capture register, lane checks and issue
// ----------------------------------------------------------------------------

module tue_capture
  import tue_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_ready,

  input  logic [1:0]            cap_valid,
  output logic [1:0]            cap_ready,
  input  logic [15:0]           cap_bin,
  input  logic [2*LANE_W-1:0]   cap_x,
  input  logic [2*LANE_W-1:0]   cap_err,

  input  logic                  enable,
  input  logic [15:0]           mu,
  input  logic [3:0]            leak_shift,
  input  logic [1:0]            leak_interval,
  output logic [3:0]            update,
  output logic                  lane_error,
  output logic                  pair_error,

  input  logic                  tap_request,
  input  logic [1:0]            tap_bank,
  output logic                  tap_issue,

  output logic                  norm_valid,
  output logic [6:0]            norm_k,
  output logic [2*LANE_W-1:0]   norm_x,
  output logic [2*LANE_W-1:0]   norm_err,
  output logic [15:0]           norm_mu,
  output logic [TAG_W-1:0]      norm_tag
);

  logic                  ready_q;
  logic [1:0]            lane_valid_q;
  logic [15:0]           bin_q;
  logic [2*LANE_W-1:0]   x_q;
  logic [2*LANE_W-1:0]   err_q;

  logic                  wait_valid_q;
  logic [6:0]            wait_k_q;
  logic [2*LANE_W-1:0]   wait_x_q;
  logic [2*LANE_W-1:0]   wait_err_q;

  logic                  pair_last_q;
  logic                  k6_last_q;

  logic [6:0]            update_q;
  logic [15:0]           mu_q;
  logic [3:0]            shift_q;
  logic                  leak_q;

  logic                  both_lanes;
  logic                  lanes_ordered;
  logic                  same_k;
  logic                  capture_good;
  logic                  candidate_valid;
  logic [6:0]            candidate_k;
  logic                  blocked;
  logic                  pair_issue;
  logic                  bank_busy;
  logic                  wait_load;
  logic                  first_pair;
  logic [15:0]           mu_fresh;
  logic [3:0]            shift_fresh;
  logic [2:0]            interval_bits;
  logic                  leak_fresh;
  logic [3:0]            shift_now;
  logic                  leak_now;
  logic                  accept_now;
  logic                  will_block;
  logic                  slot_needed;

  // Cycles that a tap access may wait for a slot before capture holds off
  localparam int TAP_WAIT_LIMIT = 8;

  logic [3:0]            tap_wait_q;
  logic                  tap_starved;

  // Capture register
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= cap_valid & {2{ready_q}};
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= cap_bin;
    x_q   <= cap_x;
    err_q <= cap_err;
  end

  // Lane rules
  assign both_lanes    = &lane_valid_q;
  assign lanes_ordered = ~bin_q[7] & bin_q[15];
  assign same_k        = bin_q[6:0] == bin_q[14:8];
  assign capture_good  = both_lanes & lanes_ordered & same_k;
  assign lane_error    = (^lane_valid_q) | (both_lanes & ~lanes_ordered);
  assign pair_error    = both_lanes & lanes_ordered & ~same_k;

  // Oldest pair and bank rule
  assign candidate_valid = wait_valid_q | capture_good;
  assign candidate_k     = wait_valid_q ? wait_k_q : bin_q[6:0];
  assign blocked         = pair_last_q & (k6_last_q == candidate_k[6]);
  assign pair_issue      = candidate_valid & ~blocked;

  // Tap access slot
  assign bank_busy = pair_last_q & (k6_last_q == tap_bank[0]);
  assign tap_issue = tap_request & ~pair_issue & ~bank_busy;

  // A pending access counts the cycles that it has waited. A stream whose
  // pairs all use the access's bank column never leaves it a free cycle, so
  // once it has waited TAP_WAIT_LIMIT cycles the capture stage stops taking
  // pairs until the access has issued.
  assign tap_starved = tap_request & (tap_wait_q == 4'(TAP_WAIT_LIMIT));

  always_ff @(posedge clk) begin
    if (rst | ~tap_request | tap_issue) begin
      tap_wait_q <= '0;
    end else if (~tap_starved) begin
      tap_wait_q <= tap_wait_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_last_q <= 1'b0;
    end else begin
      pair_last_q <= pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    k6_last_q <= candidate_k[6];
  end

  // Wait entry
  assign wait_load = capture_good & ~pair_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid_q <= 1'b0;
    end else begin
      wait_valid_q <= wait_load;
    end
  end

  // The ready rule lets a waiting pair leave in the next cycle, with no new
  // pair behind it

  always_ff @(posedge clk) begin
    if (wait_load) begin
      wait_k_q   <= bin_q[6:0];
      wait_x_q   <= x_q;
      wait_err_q <= err_q;
    end
  end

  // Update counter and sampled settings
  assign first_pair  = candidate_k == 7'd0;
  assign mu_fresh    = enable ? mu : 16'd0;
  assign shift_fresh = enable ? leak_shift : 4'd0;

  // An update leaks when the low 4 + INTERVAL bits of its count are zero,
  // that is when they are all ones before the count steps.
  always_comb begin
    case (leak_interval)
      2'd0:    interval_bits = 3'b000;
      2'd1:    interval_bits = 3'b001;
      2'd2:    interval_bits = 3'b011;
      default: interval_bits = 3'b111;
    endcase
  end

  assign leak_fresh = (&update_q[3:0]) & (&(update_q[6:4] | ~interval_bits)) & (shift_fresh != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_q <= 7'd127;
      mu_q     <= '0;
      shift_q  <= '0;
      leak_q   <= 1'b0;
    end else if (pair_issue & first_pair) begin
      update_q <= update_q + 7'd1;
      mu_q     <= mu_fresh;
      shift_q  <= shift_fresh;
      leak_q   <= leak_fresh;
    end
  end

  assign update = update_q[3:0];

  // Normalizer inputs
  assign shift_now  = first_pair ? shift_fresh : shift_q;
  assign leak_now   = first_pair ? leak_fresh : leak_q;
  assign norm_valid = pair_issue;
  assign norm_k     = candidate_k;
  assign norm_x     = wait_valid_q ? wait_x_q : x_q;
  assign norm_err   = wait_valid_q ? wait_err_q : err_q;
  assign norm_mu    = first_pair ? mu_fresh : mu_q;
  assign norm_tag   = {shift_now, leak_now, tap_bank, tap_issue};

  // Ready for the next edge
  // Ready drops for one cycle after accepting a pair that must wait, so
  // that no pair is taken in behind it. An access slot is opened the same
  // way after a pair of the other half, so that the pair left out is the one
  // that would have used the target bank. A starved access holds ready low
  // until the edge at which it issues, so that the pairs in flight drain and
  // leave its bank column free within three cycles.
  assign accept_now  = |(cap_valid & {2{ready_q}});
  assign will_block  = pair_issue & (cap_bin[6] == candidate_k[6]);
  assign slot_needed = tap_request & ~tap_issue & (cap_bin[6] != tap_bank[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready & ~(accept_now & (will_block | slot_needed)) & ~(tap_starved & ~tap_issue);
    end
  end

  assign cap_ready = {2{ready_q & ~rst}};

endmodule
