module vrf_store_check (
  input  logic [31:0] data,
  input  logic [7:0]  residues,
  output logic        error
);

  import vrf_residue_pkg::*;

  logic [3:0] byte_error;

  // a stored code 3 never matches a recomputed residue
  always_comb begin
    for (int i = 0; i < 4; i++)
      byte_error[i] = byte_residue(data[8*i +: 8]) != residues[2*i +: 2];
  end

  assign error = |byte_error;

endmodule
