module vrf_wb_check (
  input  logic [39:0] element,
  output logic        error
);

  import vrf_residue_pkg::*;

  logic [3:0] byte_error;

  // a forwarded code 3 never matches a recomputed residue
  always_comb begin
    for (int i = 0; i < 4; i++)
      byte_error[i] = byte_residue(element[8*i +: 8]) != element[32 + 2*i +: 2];
  end

  assign error = |byte_error;

endmodule
