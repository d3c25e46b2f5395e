module vrf_shift_unit (
  input  logic        clk,
  input  logic        left,
  input  logic        rotate,
  input  logic        arithmetic,
  input  logic [4:0]  amount,
  input  logic [39:0] source,
  output logic [39:0] result
);

  import vrf_residue_pkg::*;

  logic fill_bit;

  assign fill_bit = arithmetic & source[31];

  // data: one right funnel shift, mirrored for left shifts
  logic [31:0] mirrored_source;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic [31:0] shifted;

  always_comb begin
    for (int i = 0; i < 32; i++)
      mirrored_source[i] = source[31 - i];
  end

  assign low_word = left ? mirrored_source : source[31:0];
  assign high_word = rotate ? low_word : {32{fill_bit}};
  assign shifted = 32'({high_word, low_word} >> amount);

  // residue prediction
  logic [2:0] bit_shift;
  logic [1:0] byte_shift;
  logic [7:0] crossing_mask;

  assign bit_shift = amount[2:0];
  assign byte_shift = amount[4:3];

  // bits leaving a byte upwards count 2^(r-8) times their masked value, which
  // is the same factor 2^r mod 3 that scales the whole sum at the end
  assign crossing_mask = left ? ~(8'hff >> bit_shift) : ~(8'hff << bit_shift);

  // per byte: crossing bits and what stays behind
  logic [1:0] crossing [4];
  logic [1:0] staying [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      crossing[k] = byte_residue(source[8*k +: 8] & crossing_mask);
      staying[k] = residue_subtract(source[32 + 2*k +: 2], crossing[k]);
    end
  end

  // stage S1
  logic [31:0] shifted_s1;
  logic [1:0] crossing_s1 [4];
  logic [1:0] staying_s1 [4];
  logic fill_bit_s1;
  logic [1:0] byte_shift_s1;
  logic left_s1;
  logic rotate_s1;
  logic odd_s1;

  always_ff @(posedge clk) begin
    shifted_s1 <= shifted;
    crossing_s1 <= crossing;
    staying_s1 <= staying;
    fill_bit_s1 <= fill_bit;
    byte_shift_s1 <= byte_shift;
    left_s1 <= left;
    rotate_s1 <= rotate;
    odd_s1 <= bit_shift[0];
  end

  logic [31:0] mirrored_shifted;

  always_comb begin
    for (int i = 0; i < 32; i++)
      mirrored_shifted[i] = shifted_s1[31 - i];
  end

  // the fill byte is 0x00 or 0xff with residue 0, and its low r bits have
  // residue 1 for an odd r and 0 for an even one
  logic [1:0] fill_crossing;
  logic [1:0] fill_staying;

  assign fill_crossing = {1'b0, fill_bit_s1 & odd_s1};
  assign fill_staying = residue_negate(fill_crossing);

  // left shifts take the bytes in mirrored order, so both directions read upwards
  logic [1:0] ordered_crossing [8];
  logic [1:0] ordered_staying [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ordered_crossing[k] = left_s1 ? crossing_s1[3 - k] : crossing_s1[k];
      ordered_staying[k] = left_s1 ? staying_s1[3 - k] : staying_s1[k];
    end
    for (int k = 4; k < 8; k++) begin
      ordered_crossing[k] = rotate_s1 ? ordered_crossing[k - 4] : fill_crossing;
      ordered_staying[k] = rotate_s1 ? ordered_staying[k - 4] : fill_staying;
    end
  end

  // the sum is scaled by 2^r mod 3, which is 2 for an odd r
  logic [1:0] ordered_prediction [4];
  logic [7:0] prediction;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ordered_prediction[i] = residue_add(ordered_staying[i + int'(byte_shift_s1)], ordered_crossing[i + int'(byte_shift_s1) + 1]);
      if (odd_s1)
        ordered_prediction[i] = residue_negate(ordered_prediction[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      prediction[2*i +: 2] = left_s1 ? ordered_prediction[3 - i] : ordered_prediction[i];
  end

  assign result = {prediction, left_s1 ? mirrored_shifted : shifted_s1};

endmodule
