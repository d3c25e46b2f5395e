module vrf_regport (
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_rst,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // access in clk
  output logic access,
  output logic access_we,
  output logic [7:0] access_addr,
  output logic [9:0] access_wdata,
  input  logic [31:0] read_data
);

  logic port_rst_n;
  logic port_rst;
  logic port_request;
  logic port_gclk;
  logic acknowledge_sync;
  logic rdata_load;
  logic rdata_gclk;

  logic handshake_rst_n;
  logic handshake_rst;
  logic request_sync;
  logic acknowledge;
  logic hold_gclk;
  logic [31:0] read_hold;

  // clk_reg side

  vrf_reset_sync u_port_reset_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .scan_mode,
    .rst_sync_n(port_rst_n)
  );

  assign port_rst = ~port_rst_n;

  always_ff @(posedge clk_reg) begin
    if (port_rst)
      port_request <= 1'b0;
    else
      port_request <= reg_req;
  end

  // transfer fields held while the request is open, no register field lies above bit 9
  vrf_clock_gate u_gate_port (
    .clk(clk_reg),
    .en(~port_request),
    .test_en(scan_en),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    access_we <= reg_we;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata[9:0];
  end

  vrf_sync2 u_ack_sync (
    .clk(clk_reg),
    .clear(port_rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (port_rst)
      reg_ack <= 1'b0;
    else
      reg_ack <= acknowledge_sync;
  end

  // read data crosses at the edge where the synchronized acknowledge rises
  assign rdata_load = acknowledge_sync & ~reg_ack;

  vrf_clock_gate u_gate_rdata (
    .clk(clk_reg),
    .en(port_rst | rdata_load),
    .test_en(scan_en),
    .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (port_rst)
      reg_rdata <= '0;
    else
      reg_rdata <= read_hold;
  end

  // clk side, reset by rst_reg_n alone
  vrf_reset_sync u_handshake_reset_sync (
    .clk,
    .rst_n(rst_reg_n),
    .scan_mode,
    .rst_sync_n(handshake_rst_n)
  );

  assign handshake_rst = ~handshake_rst_n;

  vrf_sync2 u_req_sync (
    .clk,
    .clear(handshake_rst),
    .d(port_request),
    .q(request_sync)
  );

  // The core reset holds back a new access only, so an access that has
  // been acknowledged always completes its handshake.
  assign access = request_sync & ~acknowledge & ~core_rst & ~handshake_rst;

  always_ff @(posedge clk) begin
    if (handshake_rst)
      acknowledge <= 1'b0;
    else
      acknowledge <= access | (acknowledge & request_sync);
  end

  vrf_clock_gate u_gate_hold (
    .clk,
    .en(handshake_rst | access),
    .test_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (handshake_rst | access_we)
      read_hold <= '0;
    else
      read_hold <= read_data;
  end

endmodule
