// ----------------------------------------------------------------------------
// tue_top.sv : tap-update engine top level
// ----------------------------------------------------------------------------

module tue_top
  import tue_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            cap_valid,
  output logic [1:0]            cap_ready,
  input  logic [15:0]           cap_bin,
  input  logic [2*LANE_W-1:0]   cap_x,
  input  logic [2*LANE_W-1:0]   cap_err,

  output logic [1:0]            tap_valid,
  output logic [15:0]           tap_bin,
  output logic [2*BIN_OUT_W-1:0] tap_data,

  input  logic                  aclk,
  input  logic                  aresetn,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [15:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_W-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_W-1:0]     scan_out
);

  // Ports open on the 132nd edge after the release. The partitions' reset
  // falls one edge after the top's, so their 128-row sweep is over by then.
  // The count ends two short because the ready outputs are registers too.
  localparam int SWEEP_CYCLES = 132;

  logic                  core_reset;
  logic                  bus_reset;
  logic                  bus_reset_first;
  logic                  partition_reset_q;
  logic [7:0]            sweep_count_q;
  logic                  sweep_done_q;
  logic                  core_ready;

  logic                  enable;
  logic [15:0]           mu;
  logic [3:0]            leak_shift;
  logic [1:0]            leak_interval;
  logic [3:0]            update;
  logic                  lane_error;
  logic                  pair_error;
  logic                  tap_request;
  logic                  tap_issue;
  logic                  tap_active;

  logic                  request_toggle;
  logic                  request_write;
  logic [15:2]           request_address;
  logic [31:0]           request_wdata;
  logic [3:0]            request_wstrb;
  logic                  response_toggle;
  logic                  response_error;
  logic [31:0]           response_rdata;

  logic                  in_valid;
  logic [6:0]            in_k;
  logic [2*LANE_W-1:0]   in_x;
  logic [2*LANE_W-1:0]   in_err;
  logic [15:0]           in_mu;
  logic [TAG_W-1:0]      in_tag;
  logic                  out_valid;
  logic [6:0]            out_k;
  logic [2*LANE_W-1:0]   out_x;
  logic [2*LANE_W-1:0]   out_err;
  logic [TAG_W-1:0]      out_tag;

  logic [FWD_W-1:0]      fwd_west;
  logic [FWD_W-1:0]      fwd_east;
  logic [FWD_W-1:0]      fwd_bank1_out;
  logic [FWD_W-1:0]      fwd_bank2_out;
  logic [RET_W-1:0]      ret_bank0;
  logic [RET_W-1:0]      ret_bank1;
  logic [RET_W-1:0]      ret_bank2;
  logic [RET_W-1:0]      ret_bank3;
  logic [RET_W-1:0]      pass_bank1;
  logic [RET_W-1:0]      pass_bank2;

  logic                  done_west;
  logic                  done_east;
  logic [31:0]           rdata_west;
  logic [31:0]           rdata_east;

  // Reset synchronizers
  tue_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset),
    // verilator lint_off PINCONNECTEMPTY
    .rst_first ()
    // verilator lint_on PINCONNECTEMPTY
  );

  tue_reset_sync u_bus_reset_sync (
    .clk       (aclk),
    .rst_n     (aresetn),
    .scan_mode (scan_mode),
    .rst       (bus_reset),
    .rst_first (bus_reset_first)
  );

  // Partition reset and clear sweep
  always_ff @(posedge clk) begin
    partition_reset_q <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_count_q <= '0;
      sweep_done_q  <= 1'b0;
    end else if (~sweep_done_q) begin
      sweep_count_q <= sweep_count_q + 8'd1;
      sweep_done_q  <= sweep_count_q == 8'(SWEEP_CYCLES - 2);
    end
  end

  assign core_ready = sweep_done_q & ~core_reset;

  // Capture and issue
  tue_capture u_capture (
    .clk           (clk),
    .rst           (core_reset),
    .core_ready    (core_ready),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_bin       (cap_bin),
    .cap_x         (cap_x),
    .cap_err       (cap_err),
    .enable        (enable),
    .mu            (mu),
    .leak_shift    (leak_shift),
    .leak_interval (leak_interval),
    .update        (update),
    .lane_error    (lane_error),
    .pair_error    (pair_error),
    .tap_request   (tap_request),
    .tap_bank      (request_address[13:12]),
    .tap_issue     (tap_issue),
    .norm_valid    (in_valid),
    .norm_k        (in_k),
    .norm_x        (in_x),
    .norm_err      (in_err),
    .norm_mu       (in_mu),
    .norm_tag      (in_tag)
  );

  // Step normalizer
  tue_norm u_norm (
    .clk       (clk),
    .rst       (partition_reset_q),
    .in_valid  (in_valid),
    .in_k      (in_k),
    .in_x      (in_x),
    .in_err    (in_err),
    .in_mu     (in_mu),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_k     (out_k),
    .out_x     (out_x),
    .out_err   (out_err),
    .out_tag   (out_tag),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  // West crossbar half, lane 0
  tue_xbar #(
    .LANE (1'b0)
  ) u_xbar_w (
    .clk          (clk),
    .rst          (core_reset),
    .norm_valid   (out_valid),
    .norm_k       (out_k),
    .norm_x       (out_x[0 +: LANE_W]),
    .norm_err     (out_err[0 +: LANE_W]),
    .norm_tag     (out_tag),
    .access_write (request_write),
    .access_bin   (request_address[11:6]),
    .access_tap   (request_address[5:2]),
    .access_data  (request_wdata),
    .fwd_out      (fwd_west),
    .inner_ret    (ret_bank1),
    .outer_ret    (pass_bank1),
    .out_valid    (tap_valid[0]),
    .out_bin      (tap_bin[7:0]),
    .out_data     (tap_data[0 +: BIN_OUT_W]),
    .access_done  (done_west),
    .access_rdata (rdata_west)
  );

  // East crossbar half, lane 1
  tue_xbar #(
    .LANE (1'b1)
  ) u_xbar_e (
    .clk          (clk),
    .rst          (core_reset),
    .norm_valid   (out_valid),
    .norm_k       (out_k),
    .norm_x       (out_x[LANE_W +: LANE_W]),
    .norm_err     (out_err[LANE_W +: LANE_W]),
    .norm_tag     (out_tag),
    .access_write (request_write),
    .access_bin   (request_address[11:6]),
    .access_tap   (request_address[5:2]),
    .access_data  (request_wdata),
    .fwd_out      (fwd_east),
    .inner_ret    (ret_bank2),
    .outer_ret    (pass_bank2),
    .out_valid    (tap_valid[1]),
    .out_bin      (tap_bin[15:8]),
    .out_data     (tap_data[BIN_OUT_W +: BIN_OUT_W]),
    .access_done  (done_east),
    .access_rdata (rdata_east)
  );

  // West banks, outer bank 0 fed through bank 1
  // verilator lint_off PINCONNECTEMPTY
  tue_bank u_bank0 (
    .clk       (clk),
    .rst       (partition_reset_q),
    .fwd_in    (fwd_bank1_out),
    .fwd_out   (),
    .pass_in   ({RET_W{1'b0}}),
    .pass_out  (),
    .ret_out   (ret_bank0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  // verilator lint_on PINCONNECTEMPTY

  tue_bank u_bank1 (
    .clk       (clk),
    .rst       (partition_reset_q),
    .fwd_in    (fwd_west),
    .fwd_out   (fwd_bank1_out),
    .pass_in   (ret_bank0),
    .pass_out  (pass_bank1),
    .ret_out   (ret_bank1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  // East banks, outer bank 3 fed through bank 2
  tue_bank u_bank2 (
    .clk       (clk),
    .rst       (partition_reset_q),
    .fwd_in    (fwd_east),
    .fwd_out   (fwd_bank2_out),
    .pass_in   (ret_bank3),
    .pass_out  (pass_bank2),
    .ret_out   (ret_bank2),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  // verilator lint_off PINCONNECTEMPTY
  tue_bank u_bank3 (
    .clk       (clk),
    .rst       (partition_reset_q),
    .fwd_in    (fwd_bank2_out),
    .fwd_out   (),
    .pass_in   ({RET_W{1'b0}}),
    .pass_out  (),
    .ret_out   (ret_bank3),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );
  // verilator lint_on PINCONNECTEMPTY

  // Register block
  tue_regs u_regs (
    .clk             (clk),
    .rst             (core_reset),
    .bus_rst         (bus_reset),
    .core_ready      (core_ready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata[15:0]),
    .request_wstrb   (request_wstrb),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .tap_active      (tap_active),
    .enable          (enable),
    .mu              (mu),
    .leak_shift      (leak_shift),
    .leak_interval   (leak_interval),
    .update          (update),
    .lane_error      (lane_error),
    .pair_error      (pair_error),
    .tap_request     (tap_request),
    .tap_issue       (tap_issue),
    .tap_done        (done_west | done_east),
    .tap_rdata       (done_west ? rdata_west : rdata_east)
  );

  // AXI4-Lite bridge
  tue_axi_bridge u_bridge (
    .aclk            (aclk),
    .rst             (bus_reset),
    .rst_first       (bus_reset_first),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_ready      (core_ready),
    .tap_active      (tap_active),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // Own scan chains, tied off until stitching
  assign scan_out[SCAN_W-1:16+NORM_CHAINS] = '0;

endmodule
