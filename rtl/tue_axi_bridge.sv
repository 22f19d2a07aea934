// ----------------------------------------------------------------------------
// tue_axi_bridge.sv : AXI4-Lite slave to register bus
// ----------------------------------------------------------------------------

module tue_axi_bridge (
  input  logic        aclk,
  input  logic        rst,
  input  logic        rst_first,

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
  logic        arready_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        read_held_q;
  logic        poisoned_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        pending_q;
  logic        request_toggle_q;
  logic        request_write_q;
  logic        response_seen_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        error_q;
  logic [31:0] rdata_q;

  logic        awready;
  logic        wready;
  logic        arready;
  logic        idle;
  logic        open_address;
  logic        open_data;
  logic        open_read;
  logic [15:2] address_next;
  logic        write_complete;
  logic        poisoned;
  logic        launch_write;
  logic        refuse_write;
  logic        launch;
  logic        response_arrived;
  logic        write_response;
  logic        read_response;

  // Ready pulses
  // A ready rises for one cycle only in answer to a VALID seen at the last
  // edge, so every ready is a register and no input reaches an output. A read
  // address is offered only when no write address or data was up at that
  // edge, which puts a waiting write first and never offers both directions.
  assign write_complete = address_held_q & data_held_q;
  assign idle           = core_ready & ~tap_active & ~pending_q & ~bvalid_q & ~rvalid_q
                        & ~read_held_q & ~arready_q & ~write_complete;
  assign open_address   = idle & ~address_held_q & ~awready_q;
  assign open_data      = idle & ~data_held_q & ~wready_q;
  assign open_read      = idle & ~address_held_q & ~data_held_q & ~awready_q & ~wready_q;

  always_ff @(posedge aclk) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= s_axi_awvalid & open_address;
      wready_q  <= s_axi_wvalid & open_data;
      arready_q <= s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid & open_read;
    end
  end

  assign awready = awready_q & ~rst;
  assign wready  = wready_q & ~rst;
  assign arready = arready_q & ~rst;

  // Handshakes taken
  // VALID is sampled again under the pulse instead of being assumed, because
  // a master may drop it when aresetn falls, before the bridge's reset acts.
  always_ff @(posedge aclk) begin
    if (rst) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      read_held_q    <= 1'b0;
    end else begin
      address_held_q <= awready ? s_axi_awvalid : address_held_q & ~write_complete;
      data_held_q    <= wready ? s_axi_wvalid : data_held_q & ~write_complete;
      read_held_q    <= arready & s_axi_arvalid;
    end
  end

  // Port registers
  // The two address readys never pulse together, so either address reaches
  // the register through one AND-OR level.
  assign address_next = ({14{awready}} & s_axi_awaddr[15:2])
                      | ({14{arready}} & s_axi_araddr[15:2])
                      | ({14{~awready & ~arready}} & address_q);

  always_ff @(posedge aclk) begin
    address_q <= address_next;
    if (wready) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // Launch or refuse
  // A write part held while the core enters reset is answered with SLVERR
  // once complete, without reaching the core.
  assign poisoned     = poisoned_q | ((address_held_q | data_held_q) & ~core_ready);
  assign launch_write = write_complete & ~poisoned;
  assign refuse_write = write_complete & poisoned;
  assign launch       = launch_write | read_held_q;

  always_ff @(posedge aclk) begin
    if (rst) begin
      poisoned_q <= 1'b0;
    end else begin
      poisoned_q <= poisoned & ~write_complete;
    end
  end

  always_ff @(posedge aclk) begin
    if (launch) begin
      request_write_q <= launch_write;
    end
  end

  // Request and response toggles
  assign response_arrived = pending_q & (response_toggle ^ response_seen_q);

  always_ff @(posedge aclk) begin
    if (rst) begin
      request_toggle_q <= 1'b0;
      response_seen_q  <= 1'b0;
      pending_q        <= 1'b0;
    end else begin
      request_toggle_q <= request_toggle_q ^ launch;
      response_seen_q  <= response_toggle;
      pending_q        <= launch | (pending_q & ~response_arrived);
    end
  end

  assign request_toggle  = request_toggle_q;
  assign request_write   = request_write_q;
  assign request_address = address_q;
  assign request_wdata   = wdata_q;
  assign request_wstrb   = wstrb_q;

  // Response channels
  assign write_response = refuse_write | (response_arrived & request_write_q);
  assign read_response  = response_arrived & ~request_write_q;

  always_ff @(posedge aclk) begin
    if (rst) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= bvalid_q ? ~s_axi_bready : write_response;
      rvalid_q <= rvalid_q ? ~s_axi_rready : read_response;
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

  // Port outputs
  // Both VALIDs also fall with the synchronizer's first stage, so that they
  // are low at every edge after one at which aresetn was low, the first edge
  // after its rise included, while rst clears the response registers.
  assign s_axi_awready = awready;
  assign s_axi_wready  = wready;
  assign s_axi_arready = arready;
  assign s_axi_bvalid  = bvalid_q & ~rst & ~rst_first;
  assign s_axi_rvalid  = rvalid_q & ~rst & ~rst_first;
  assign s_axi_bresp   = {error_q, 1'b0};
  assign s_axi_rresp   = {error_q, 1'b0};
  assign s_axi_rdata   = rdata_q;

endmodule
