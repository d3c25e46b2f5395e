module vrf_amount_check (
  input  logic [7:0] amount_byte,
  input  logic [1:0] residue,
  output logic       error
);

  import vrf_residue_pkg::*;

  assign error = byte_residue(amount_byte) != residue;

endmodule
