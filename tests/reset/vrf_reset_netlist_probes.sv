`timescale 1ns/1ps

// The flattened netlist keeps the synchronizer stages as flops named after
// their RTL path. Every second stage, column flop and synchronizer source
// drives QN, so the probes take its inverse.
module vrf_reset_netlist_probes;

  vrf_reset_sync_probe u_port_reset_sync (
    .clk(vrf_reset_tb.clk_reg),
    .rst_n(vrf_reset_tb.rst_reg_n),
    .scan_mode(vrf_reset_tb.scan_mode),
    .rst_sync_n(~vrf_reset_tb.dut.\u_regport.u_port_reset_sync.stage2$_DFF_P_ .QN)
  );

  vrf_reset_sync_probe u_handshake_reset_sync (
    .clk(vrf_reset_tb.clk),
    .rst_n(vrf_reset_tb.rst_reg_n),
    .scan_mode(vrf_reset_tb.scan_mode),
    .rst_sync_n(~vrf_reset_tb.dut.\u_regport.u_handshake_reset_sync.stage2$_DFF_P_ .QN)
  );

  vrf_reset_sync_probe u_core_reset_sync (
    .clk(vrf_reset_tb.clk),
    .rst_n(vrf_reset_tb.rst_n),
    .scan_mode(vrf_reset_tb.scan_mode),
    .rst_sync_n(~vrf_reset_tb.dut.\u_reset_dist.u_reset_sync.stage2$_DFF_P_ .QN)
  );

  // each synchronizer's d is the register that feeds its first stage
  vrf_sync2_probe u_ack_sync (
    .clk(vrf_reset_tb.clk_reg),
    .reset_n(vrf_reset_tb.rst_reg_n),
    .scan_mode(vrf_reset_tb.scan_mode),
    .d(~vrf_reset_tb.dut.\u_regport.acknowledge$_SDFF_PP0_ .QN),
    .q(~vrf_reset_tb.dut.\u_regport.u_ack_sync.stage2$_SDFF_PP0_ .QN)
  );

  vrf_sync2_probe u_req_sync (
    .clk(vrf_reset_tb.clk),
    .reset_n(vrf_reset_tb.rst_reg_n),
    .scan_mode(vrf_reset_tb.scan_mode),
    .d(~vrf_reset_tb.dut.\u_regport.port_request$_SDFF_PP0_ .QN),
    .q(~vrf_reset_tb.dut.\u_regport.u_req_sync.stage2$_SDFF_PP0_ .QN)
  );

  vrf_reset_dist_probe u_reset_dist (
    .scan_mode(vrf_reset_tb.scan_mode),
    .column_rst(~{vrf_reset_tb.dut.\u_reset_dist.column_rst[3]$_DFF_P_ .QN,
                  vrf_reset_tb.dut.\u_reset_dist.column_rst[2]$_DFF_P_ .QN,
                  vrf_reset_tb.dut.\u_reset_dist.column_rst[1]$_DFF_P_ .QN,
                  vrf_reset_tb.dut.\u_reset_dist.column_rst[0]$_DFF_P_ .QN})
  );

endmodule

bind vrf_reset_tb vrf_reset_netlist_probes u_netlist_probes ();
