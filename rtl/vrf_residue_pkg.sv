package vrf_residue_pkg;

  // code 3 is taken as 0 because 3 mod 3 is 0
  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd6)
      return 2'(sum - 3'd6);
    else if (sum >= 3'd3)
      return 2'(sum - 3'd3);
    else
      return sum[1:0];
  endfunction

  function automatic logic [1:0] residue_negate(input logic [1:0] a);
    return {a[0] & ~a[1], a[1] & ~a[0]};
  endfunction

  function automatic logic [1:0] residue_subtract(input logic [1:0] a, input logic [1:0] b);
    return residue_add(a, residue_negate(b));
  endfunction

  // 4 is 1 mod 3, so the byte residue is the sum of its base-4 digits
  function automatic logic [1:0] byte_residue(input logic [7:0] value);
    logic [1:0] low;
    logic [1:0] high;
    low = residue_add(value[1:0], value[3:2]);
    high = residue_add(value[5:4], value[7:6]);
    return residue_add(low, high);
  endfunction

endpackage
