// ----------------------------------------------------------------------------
// tue_regs.sv : register block and tap access control
// ----------------------------------------------------------------------------

module tue_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_rst,
  input  logic        core_ready,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [15:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        response_toggle,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        tap_active,

  output logic        enable,
  output logic [15:0] mu,
  output logic [3:0]  leak_shift,
  output logic [1:0]  leak_interval,
  input  logic [3:0]  update,
  input  logic        lane_error,
  input  logic        pair_error,

  output logic        tap_request,
  input  logic        tap_issue,
  input  logic        tap_done,
  input  logic [31:0] tap_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h5455_4501;

  logic        request_seen_q;
  logic        response_toggle_q;
  logic        response_error_q;
  logic [31:0] response_rdata_q;
  logic        tap_request_q;
  logic        tap_waiting_q;
  logic        enable_q;
  logic [15:0] mu_q;
  logic [3:0]  leak_shift_q;
  logic [1:0]  leak_interval_q;
  logic [1:0]  status_error_q;

  logic        new_request;
  logic        outstanding;
  logic        ctrl_hit;
  logic        mu_hit;
  logic        leak_hit;
  logic        status_hit;
  logic        id_hit;
  logic        register_hit;
  logic        tap_window;
  logic        register_access;
  logic        register_write;
  logic        tap_start;
  logic        tap_answer;
  logic        respond_now;
  logic        respond_tap;
  logic [1:0]  status_clear;
  logic [31:0] read_value;

  // Register bus handshake
  // The bus side is reset by the bridge's reset alone. A core reset must
  // still answer the access that the bridge holds, with SLVERR.
  assign new_request = (request_toggle ^ request_seen_q) & ~bus_rst;
  assign outstanding = request_seen_q ^ response_toggle_q;

  // Address decode
  assign ctrl_hit     = request_address == 14'h0000;
  assign mu_hit       = request_address == 14'h0001;
  assign leak_hit     = request_address == 14'h0002;
  assign status_hit   = request_address == 14'h0003;
  assign id_hit       = request_address == 14'h0004;
  assign register_hit = ctrl_hit | mu_hit | leak_hit | status_hit | id_hit;
  assign tap_window   = request_address[15:14] == 2'b01;

  assign register_access = new_request & core_ready & register_hit;
  assign register_write  = register_access & request_write;
  assign tap_start       = new_request & core_ready & tap_window & (~request_write | (&request_wstrb));
  assign tap_answer      = outstanding & tap_done & core_ready;
  assign respond_now     = new_request & ~tap_start;
  assign respond_tap     = outstanding & (tap_done | ~core_ready);

  always_ff @(posedge clk) begin
    if (bus_rst) begin
      request_seen_q    <= 1'b0;
      response_toggle_q <= 1'b0;
    end else begin
      request_seen_q    <= request_seen_q ^ new_request;
      response_toggle_q <= response_toggle_q ^ (respond_now | respond_tap);
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (respond_now | respond_tap) begin
      response_error_q <= ~register_access & ~tap_answer;
      response_rdata_q <= ({32{register_access}} & read_value) | ({32{tap_answer}} & tap_rdata);
    end
  end

  assign response_toggle = response_toggle_q;
  assign response_error  = response_error_q;
  assign response_rdata  = response_rdata_q;

  // Tap access state
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_request_q <= 1'b0;
      tap_waiting_q <= 1'b0;
    end else begin
      tap_request_q <= tap_start | (tap_request_q & ~tap_issue);
      tap_waiting_q <= (tap_request_q & tap_issue) | (tap_waiting_q & ~tap_done);
    end
  end

  assign tap_request = tap_request_q;
  assign tap_active  = tap_request_q | tap_waiting_q;

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      mu_q         <= 16'h2000;
      leak_shift_q    <= 4'd0;
      leak_interval_q <= 2'd0;
    end else begin
      if (register_write & ctrl_hit & request_wstrb[0]) begin
        enable_q <= request_wdata[0];
      end
      if (register_write & mu_hit & request_wstrb[0]) begin
        mu_q[7:0] <= request_wdata[7:0];
      end
      if (register_write & mu_hit & request_wstrb[1]) begin
        mu_q[15:8] <= request_wdata[15:8];
      end
      if (register_write & leak_hit & request_wstrb[0]) begin
        leak_shift_q    <= request_wdata[3:0];
        leak_interval_q <= request_wdata[5:4];
      end
    end
  end

  assign enable        = enable_q;
  assign mu            = mu_q;
  assign leak_shift    = leak_shift_q;
  assign leak_interval = leak_interval_q;

  // Status error bits
  // A new error wins over a clear in the same cycle.
  assign status_clear = {2{register_write & status_hit & request_wstrb[0]}} & request_wdata[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      status_error_q <= 2'b00;
    end else begin
      status_error_q <= (status_error_q & ~status_clear) | {pair_error, lane_error};
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (ctrl_hit) begin
      read_value[0] = enable_q;
    end
    if (mu_hit) begin
      read_value[15:0] = mu_q;
    end
    if (leak_hit) begin
      read_value[5:0] = {leak_interval_q, leak_shift_q};
    end
    if (status_hit) begin
      read_value[7:0] = {update, 2'b00, status_error_q};
    end
    if (id_hit) begin
      read_value = IDENTIFIER;
    end
  end

endmodule
