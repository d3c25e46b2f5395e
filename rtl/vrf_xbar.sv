module vrf_xbar
  import vrf_pkg::*;
  import vrf_residue_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic d_perm,
  input  logic d_ix_inject,
  input  logic [4:0] d_ix_byte,

  input  logic [SLICES-1:0][ELEM_W-1:0] rd0_data,
  input  logic [SLICES-1:0][ELEM_W-1:0] rd1_data,

  output logic [SLICES-1:0][ELEM_W-1:0] xbar_data,
  output logic [SLICES-1:0] ix_error
);

  localparam int BYTES = 4 * SLICES;

  // permute control, stages R and X1
  logic r_perm;
  logic x1_perm;
  logic r_ix_inject;
  logic [4:0] r_ix_byte;
  logic x1_ix_inject;
  logic [4:0] x1_ix_byte;
  logic r_gclk;
  logic x1_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_perm <= 1'b0;
      x1_perm <= 1'b0;
    end else begin
      r_perm <= d_perm;
      x1_perm <= r_perm;
    end
  end

  vrf_clock_gate u_gate_r (
    .clk,
    .en(d_perm),
    .test_en(scan_en),
    .gclk(r_gclk)
  );

  always_ff @(posedge r_gclk) begin
    r_ix_inject <= d_ix_inject;
    r_ix_byte <= d_ix_byte;
  end

  vrf_clock_gate u_gate_x1 (
    .clk,
    .en(r_perm),
    .test_en(scan_en),
    .gclk(x1_gclk)
  );

  always_ff @(posedge x1_gclk) begin
    x1_ix_inject <= r_ix_inject;
    x1_ix_byte <= r_ix_byte;
  end

  // source bytes broadcast along the spine
  logic [7:0] source_byte [BYTES];
  logic [1:0] source_residue [BYTES];

  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    logic capture_gclk;
    logic result_gclk;
    logic [ELEM_W-1:0] x1_source;
    logic [ELEM_W-1:0] x1_index;
    logic [ELEM_W-1:0] next_result;
    logic [ELEM_W-1:0] result;
    logic [3:0] byte_error;
    logic index_error;

    // stage X1 capture beside slice k
    vrf_clock_gate u_gate_capture (
      .clk,
      .en(r_perm),
      .test_en(scan_en),
      .gclk(capture_gclk)
    );

    always_ff @(posedge capture_gclk) begin
      x1_source <= rd0_data[k];
      x1_index <= rd1_data[k];
    end

    for (genvar i = 0; i < 4; i++) begin : gen_source
      assign source_byte[4*k+i] = x1_source[8*i +: 8];
      assign source_residue[4*k+i] = x1_source[32+2*i +: 2];
    end

    // stage X2 select and index check for result bytes 4k to 4k+3
    for (genvar i = 0; i < 4; i++) begin : gen_byte
      logic flip;
      logic [7:0] index;
      logic [1:0] index_residue;
      logic [BYTES-1:0] select;
      logic [7:0] data;
      logic [1:0] data_residue;

      assign flip = x1_ix_inject & (x1_ix_byte == 5'(4 * k + i));
      assign index = x1_index[8*i +: 8] ^ {7'd0, flip};
      assign index_residue = x1_index[32+2*i +: 2];
      assign byte_error[i] = (index_residue == 2'd3) | (byte_residue(index) != index_residue);

      for (genvar n = 0; n < BYTES; n++) begin : gen_select
        assign select[n] = ~index[7] & (index[4:0] == 5'(n));
      end

      // The index is local and early while the source bytes arrive late
      // from the broadcast, so the select is and-or rather than a mux tree.
      always_comb begin
        data = 8'd0;
        data_residue = 2'd0;
        for (int n = 0; n < BYTES; n++) begin
          data = data | ({8{select[n]}} & source_byte[n]);
          data_residue = data_residue | ({2{select[n]}} & source_residue[n]);
        end
      end

      assign next_result[8*i +: 8] = data;
      assign next_result[32+2*i +: 2] = data_residue;
    end

    // stage X2 result beside slice k
    vrf_clock_gate u_gate_result (
      .clk,
      .en(x1_perm),
      .test_en(scan_en),
      .gclk(result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      result <= next_result;
    end

    always_ff @(posedge clk) begin
      if (rst)
        index_error <= 1'b0;
      else
        index_error <= x1_perm & (|byte_error);
    end

    assign xbar_data[k] = result;
    assign ix_error[k] = index_error;
  end

endmodule
