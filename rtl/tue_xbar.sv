// ----------------------------------------------------------------------------
// tue_xbar.sv : crossbar half for one lane and two banks
// ----------------------------------------------------------------------------

module tue_xbar
  import tue_pkg::*;
#(
  parameter bit LANE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  norm_valid,
  input  logic [6:0]            norm_k,
  input  logic [LANE_W-1:0]     norm_x,
  input  logic [LANE_W-1:0]     norm_err,
  input  logic [TAG_W-1:0]      norm_tag,

  input  logic                  access_write,
  input  logic [5:0]            access_bin,
  input  logic [3:0]            access_tap,
  input  logic [31:0]           access_data,

  output logic [FWD_W-1:0]      fwd_out,
  input  logic [RET_W-1:0]      inner_ret,
  input  logic [RET_W-1:0]      outer_ret,

  output logic                  out_valid,
  output logic [7:0]            out_bin,
  output logic [BIN_OUT_W-1:0]  out_data,
  output logic                  access_done,
  output logic [31:0]           access_rdata
);

  // The inner bank of the west side holds bin[6] = 1, of the east side 0.
  localparam bit INNER = ~LANE;

  logic                   slot;
  logic                   slot_inner;
  logic [1:0]             access_op;
  logic                   update_inner;
  logic [FWD_W-1:0]       fwd_q;
  logic [RET_W-1:0]       inner_q;
  logic [RET_W-1:0]       outer_q;
  logic [HALF_OUT_W-1:0]  hold_q;
  logic                   out_valid_q;
  logic [6:0]             out_bin_q;
  logic                   inner_half0;
  logic                   inner_half1;
  logic                   outer_half1;
  logic                   inner_access;
  logic                   outer_access;

  // Forward register
  assign slot         = norm_tag[TAG_SLOT] & (norm_tag[TAG_BANK+1] == LANE);
  assign slot_inner   = norm_tag[TAG_BANK] == INNER;
  assign update_inner = norm_k[6] == INNER;
  assign access_op    = access_write ? OP_WRITE : OP_READ;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_q[FWD_NEAR] <= 1'b0;
      fwd_q[FWD_FAR]  <= 1'b0;
    end else begin
      fwd_q[FWD_NEAR] <= (norm_valid & update_inner) | (slot & slot_inner);
      fwd_q[FWD_FAR]  <= (norm_valid & ~update_inner) | (slot & ~slot_inner);
    end
  end

  always_ff @(posedge clk) begin
    fwd_q[FWD_OP +: 2]             <= norm_tag[TAG_SLOT] ? access_op : OP_UPDATE;
    fwd_q[FWD_BIN +: 6]            <= norm_tag[TAG_SLOT] ? access_bin : norm_k[5:0];
    fwd_q[FWD_LEAK]                <= norm_tag[TAG_LEAK];
    fwd_q[FWD_M +: 4]              <= norm_tag[TAG_M +: 4];
    fwd_q[FWD_X +: 4]              <= norm_tag[TAG_SLOT] ? access_tap : norm_x[3:0];
    fwd_q[FWD_X+4 +: LANE_W-4]     <= norm_x[LANE_W-1:4];
    fwd_q[FWD_ERR +: 32]           <= norm_tag[TAG_SLOT] ? access_data : norm_err[31:0];
    fwd_q[FWD_ERR+32 +: LANE_W-32] <= norm_err[LANE_W-1:32];
  end

  assign fwd_out = fwd_q;

  // Return registers
  always_ff @(posedge clk) begin
    if (rst) begin
      inner_q[RET_VALID] <= 1'b0;
      outer_q[RET_VALID] <= 1'b0;
    end else begin
      inner_q[RET_VALID] <= inner_ret[RET_VALID];
      outer_q[RET_VALID] <= outer_ret[RET_VALID];
    end
  end

  always_ff @(posedge clk) begin
    inner_q[RET_W-1:1] <= inner_ret[RET_W-1:1];
    outer_q[RET_W-1:1] <= outer_ret[RET_W-1:1];
  end

  assign inner_half0  = inner_q[RET_VALID] & (inner_q[RET_OP +: 2] == RET_HALF0);
  assign inner_half1  = inner_q[RET_VALID] & (inner_q[RET_OP +: 2] == RET_HALF1);
  assign outer_half1  = outer_q[RET_VALID] & (outer_q[RET_OP +: 2] == RET_HALF1);
  assign inner_access = inner_q[RET_VALID] & inner_q[RET_OP+1];
  assign outer_access = outer_q[RET_VALID] & outer_q[RET_OP+1];

  // Half assembly
  // Only one bank of a side can return a given half in a cycle, because at
  // most one pair issues per cycle.

  always_ff @(posedge clk) begin
    hold_q <= inner_half0 ? inner_q[RET_DATA +: HALF_OUT_W] : outer_q[RET_DATA +: HALF_OUT_W];
  end

  // Tap output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= inner_half1 | outer_half1;
    end
  end

  always_ff @(posedge clk) begin
    out_bin_q[6]   <= inner_half1 ? INNER : ~INNER;
    out_bin_q[5:0] <= inner_half1 ? inner_q[RET_BIN +: 6] : outer_q[RET_BIN +: 6];
    out_data       <= {inner_half1 ? inner_q[RET_DATA +: HALF_OUT_W] : outer_q[RET_DATA +: HALF_OUT_W], hold_q};
  end

  assign out_valid = out_valid_q & ~rst;
  assign out_bin   = {LANE, out_bin_q};

  // Access results
  assign access_done  = inner_access | outer_access;
  assign access_rdata = inner_access ? inner_q[RET_DATA +: 32] : outer_q[RET_DATA +: 32];

endmodule
