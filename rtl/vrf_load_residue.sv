module vrf_load_residue (
  input  logic [31:0] data,
  output logic [7:0]  residues
);

  import vrf_residue_pkg::*;

  always_comb begin
    for (int i = 0; i < 4; i++)
      residues[2*i +: 2] = byte_residue(data[8*i +: 8]);
  end

endmodule
