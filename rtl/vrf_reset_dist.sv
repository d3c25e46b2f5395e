module vrf_reset_dist
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic [SLICES/2-1:0] column_rst,
  output logic core_rst
);

  logic rst_sync_n;
  logic core_rst_first;

  vrf_reset_sync u_reset_sync (
    .clk,
    .rst_n,
    .scan_mode,
    .rst_sync_n
  );

  // The slice registers its rst pin once more, so the top's own flops take
  // two registers here and both levels leave reset at the same edge.
  always_ff @(posedge clk) begin
    column_rst <= {(SLICES / 2){~rst_sync_n}};
    core_rst_first <= ~rst_sync_n;
    core_rst <= core_rst_first;
  end

endmodule
