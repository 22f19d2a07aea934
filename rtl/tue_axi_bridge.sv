// ----------------------------------------------------------------------------
// tue_axi_bridge.sv : AXI4-Lite slave to register bus
// ----------------------------------------------------------------------------

module tue_axi_bridge (
  input  logic        aclk,
  input  logic        rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_ready,
  input  logic        tap_active,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic        awready_q;
  logic        wready_q;
  logic        read_open_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        poisoned_q;
  logic        pending_q;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        response_seen_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        read_ready;
  logic        address_held;
  logic        data_held;
  logic        write_complete;
  logic        poisoned;
  logic        launch_write;
  logic        refuse_write;
  logic        launch;
  logic        response_arrived;
  logic        pending_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        write_started;
  logic        accept;

  // Handshakes
  // The read address is taken only while no write valid is up, so a waiting
  // write goes first and a read never joins a write in one edge.
  assign read_ready   = read_open_q & ~s_axi_awvalid & ~s_axi_wvalid;
  assign aw_handshake = s_axi_awvalid & awready_q;
  assign w_handshake  = s_axi_wvalid & wready_q;
  assign ar_handshake = s_axi_arvalid & read_ready;

  // Write assembly
  // A write part held while the core enters reset is answered with SLVERR
  // once complete, without reaching the core.
  assign address_held   = address_held_q | aw_handshake;
  assign data_held      = data_held_q | w_handshake;
  assign write_complete = address_held & data_held;
  assign poisoned       = poisoned_q | ((address_held | data_held) & ~core_ready);
  assign launch_write   = write_complete & ~poisoned;
  assign refuse_write   = write_complete & poisoned;
  assign launch         = launch_write | ar_handshake;
  assign write_started  = (address_held | data_held) & ~write_complete;

  always_ff @(posedge aclk) begin
    if (rst) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      poisoned_q     <= 1'b0;
    end else begin
      address_held_q <= address_held & ~write_complete;
      data_held_q    <= data_held & ~write_complete;
      poisoned_q     <= poisoned & ~write_complete;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_handshake) begin
      address_q <= s_axi_awaddr[15:2];
    end else if (ar_handshake) begin
      address_q <= s_axi_araddr[15:2];
    end
    if (w_handshake) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
    if (launch) begin
      request_write_q <= launch_write;
    end
  end

  // Request and response toggles
  assign response_arrived = pending_q & (response_toggle ^ response_seen_q);
  assign pending_next     = launch | (pending_q & ~response_arrived);

  always_ff @(posedge aclk) begin
    if (rst) begin
      request_toggle_q <= 1'b0;
      response_seen_q  <= 1'b0;
      pending_q        <= 1'b0;
    end else begin
      request_toggle_q <= request_toggle_q ^ launch;
      response_seen_q  <= response_toggle;
      pending_q        <= pending_next;
    end
  end

  assign request_toggle  = request_toggle_q;
  assign request_write   = request_write_q;
  assign request_address = address_q;
  assign request_wdata   = wdata_q;
  assign request_wstrb   = wstrb_q;

  // Response channels
  assign bvalid_next = (bvalid_q & ~s_axi_bready) | refuse_write | (response_arrived & request_write_q);
  assign rvalid_next = (rvalid_q & ~s_axi_rready) | (response_arrived & ~request_write_q);

  always_ff @(posedge aclk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (refuse_write | response_arrived) begin
      error_q <= refuse_write | response_error;
    end
    if (response_arrived) begin
      rdata_q <= response_rdata;
    end
  end

  // Ready outputs
  assign accept = core_ready & ~tap_active & ~pending_next & ~bvalid_next & ~rvalid_next;

  always_ff @(posedge aclk) begin
    if (rst) begin
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      read_open_q <= 1'b0;
    end else begin
      awready_q   <= accept & ~(address_held & ~write_complete);
      wready_q    <= accept & ~(data_held & ~write_complete);
      read_open_q <= accept & ~write_started;
    end
  end

  // Port outputs
  assign s_axi_awready = awready_q & ~rst;
  assign s_axi_wready  = wready_q & ~rst;
  assign s_axi_arready = read_ready & ~rst;
  assign s_axi_bvalid  = bvalid_q & ~rst;
  assign s_axi_rvalid  = rvalid_q & ~rst;
  assign s_axi_bresp   = {error_q, 1'b0};
  assign s_axi_rresp   = {error_q, 1'b0};
  assign s_axi_rdata   = rdata_q;

endmodule
