module vrf_store_path
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic d_st_valid,
  input  logic [SLICES-1:0][31:0] lane_st_data,

  output logic r_st_valid,
  output logic st_valid,
  output logic [32*SLICES-1:0] st_data
);

  logic store_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_st_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      r_st_valid <= d_st_valid;
      st_valid <= r_st_valid;
    end
  end

  // st_data must hold while st_valid is low, also at the edges in reset
  assign store_load = r_st_valid & ~rst;

  // east store registers, one group per slice lane
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    logic store_gclk;
    logic [31:0] data;

    vrf_clock_gate u_gate_store (
      .clk,
      .en(store_load),
      .test_en(scan_en),
      .gclk(store_gclk)
    );

    always_ff @(posedge store_gclk) begin
      data <= lane_st_data[k];
    end

    assign st_data[32*k +: 32] = data;
  end

endmodule
