module vrf_slice
  import vrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rd0_en,
  input  logic [6:0]  rd0_addr,
  input  logic        rd1_en,
  input  logic [6:0]  rd1_addr,
  input  logic        rd2_en,
  input  logic [6:0]  rd2_addr,

  input  logic        ex_valid,
  input  logic [2:0]  ex_kind,
  input  logic        ex_amt_src,
  input  logic [4:0]  ex_imm,
  input  logic [6:0]  ex_vd,

  input  logic        inj_wb,
  input  logic [1:0]  inj_wb_byte,
  input  logic        inj_sa,
  input  logic        inj_st,
  input  logic [1:0]  inj_st_byte,

  input  logic [39:0] xbar_data,
  output logic [39:0] rd0_data,
  output logic [39:0] rd1_data,
  output logic        chk_wb,
  output logic        chk_sa,
  output logic        chk_st,

  input  logic        ld_we,
  input  logic [6:0]  ld_vd,
  input  logic [31:0] ld_data,
  output logic [31:0] st_data,

  input  logic        scan_en,
  // chains are stitched after placement, so the scan pins have no logic here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  assign scan_out = '0;

  // stage D: pin registers
  // rst_d is the second register of the core reset distribution, and it
  // clears the valid bits and holds off both write ports
  logic rst_d;

  always_ff @(posedge clk)
    rst_d <= rst;

  // valid bits of every stage
  logic rd0_en_d;
  logic rd1_en_d;
  logic rd2_en_d;
  logic ex_valid_d;
  logic ld_we_d;
  logic st_valid_r;
  logic ex_valid_r;
  logic ex_valid_x1;
  logic ex_valid_x2;
  logic ex_valid_t;

  always_ff @(posedge clk) begin
    if (rst_d) begin
      rd0_en_d <= 1'b0;
      rd1_en_d <= 1'b0;
      rd2_en_d <= 1'b0;
      ex_valid_d <= 1'b0;
      ld_we_d <= 1'b0;
      st_valid_r <= 1'b0;
      ex_valid_r <= 1'b0;
      ex_valid_x1 <= 1'b0;
      ex_valid_x2 <= 1'b0;
      ex_valid_t <= 1'b0;
    end else begin
      rd0_en_d <= rd0_en;
      rd1_en_d <= rd1_en;
      rd2_en_d <= rd2_en;
      ex_valid_d <= ex_valid;
      ld_we_d <= ld_we;
      st_valid_r <= rd2_en_d;
      ex_valid_r <= ex_valid_d;
      ex_valid_x1 <= ex_valid_r;
      ex_valid_x2 <= ex_valid_x1;
      ex_valid_t <= ex_valid_x2;
    end
  end

  logic rd0_d_clk;
  logic rd1_d_clk;
  logic rd2_d_clk;
  logic ex_d_clk;
  logic ld_d_clk;

  vrf_clock_gate u_rd0_d_gate (.clk(clk), .en(rd0_en), .test_en(scan_en), .gclk(rd0_d_clk));
  vrf_clock_gate u_rd1_d_gate (.clk(clk), .en(rd1_en), .test_en(scan_en), .gclk(rd1_d_clk));
  vrf_clock_gate u_rd2_d_gate (.clk(clk), .en(rd2_en), .test_en(scan_en), .gclk(rd2_d_clk));
  vrf_clock_gate u_ex_d_gate (.clk(clk), .en(ex_valid), .test_en(scan_en), .gclk(ex_d_clk));
  vrf_clock_gate u_ld_d_gate (.clk(clk), .en(ld_we), .test_en(scan_en), .gclk(ld_d_clk));

  logic [6:0] rd0_addr_d;
  logic [6:0] rd1_addr_d;
  logic [6:0] rd2_addr_d;
  logic inj_st_d;
  logic [1:0] inj_st_byte_d;

  always_ff @(posedge rd0_d_clk)
    rd0_addr_d <= rd0_addr;

  always_ff @(posedge rd1_d_clk)
    rd1_addr_d <= rd1_addr;

  always_ff @(posedge rd2_d_clk) begin
    rd2_addr_d <= rd2_addr;
    inj_st_d <= inj_st;
    inj_st_byte_d <= inj_st_byte;
  end

  logic [2:0] kind_d;
  logic amt_src_d;
  logic [4:0] imm_d;
  logic [6:0] vd_d;
  logic inj_wb_d;
  logic [1:0] inj_wb_byte_d;
  logic inj_sa_d;

  always_ff @(posedge ex_d_clk) begin
    kind_d <= ex_kind;
    amt_src_d <= ex_amt_src;
    imm_d <= ex_imm;
    vd_d <= ex_vd;
    inj_wb_d <= inj_wb;
    inj_wb_byte_d <= inj_wb_byte;
    inj_sa_d <= inj_sa;
  end

  logic [6:0] ld_vd_d;
  logic [31:0] ld_data_d;

  always_ff @(posedge ld_d_clk) begin
    ld_vd_d <= ld_vd;
    ld_data_d <= ld_data;
  end

  // register file
  logic [7:0] ld_residues;
  logic [39:0] r0_read;
  logic [39:0] r1_read;
  logic [39:0] r2_read;
  logic [6:0] vd_t;
  logic [39:0] written;

  vrf_load_residue u_load_residue (
    .data     (ld_data_d),
    .residues (ld_residues)
  );

  vrf_regfile u_regfile (
    .clk     (clk),
    .test_en (scan_en),
    .r0_addr (rd0_addr_d),
    .r0_data (r0_read),
    .r1_addr (rd1_addr_d),
    .r1_data (r1_read),
    .r2_addr (rd2_addr_d),
    .r2_data (r2_read),
    .w0_en   (ld_we_d & ~rst_d),
    .w0_addr (ld_vd_d),
    .w0_data ({ld_residues, ld_data_d}),
    .w1_en   (ex_valid_t & ~rst_d),
    .w1_addr (vd_t),
    .w1_data (written)
  );

  // stage R: read registers
  logic rd0_r_clk;
  logic rd1_r_clk;
  logic rd2_r_clk;

  vrf_clock_gate u_rd0_r_gate (.clk(clk), .en(rd0_en_d), .test_en(scan_en), .gclk(rd0_r_clk));
  vrf_clock_gate u_rd1_r_gate (.clk(clk), .en(rd1_en_d), .test_en(scan_en), .gclk(rd1_r_clk));
  vrf_clock_gate u_rd2_r_gate (.clk(clk), .en(rd2_en_d), .test_en(scan_en), .gclk(rd2_r_clk));

  always_ff @(posedge rd0_r_clk)
    rd0_data <= r0_read;

  always_ff @(posedge rd1_r_clk)
    rd1_data <= r1_read;

  logic [31:0] store_flip;
  logic [7:0] st_residues;

  always_comb begin
    store_flip = '0;
    for (int i = 0; i < 4; i++)
      store_flip[8*i] = inj_st_d && inj_st_byte_d == 2'(i);
  end

  always_ff @(posedge rd2_r_clk) begin
    st_data <= r2_read[31:0] ^ store_flip;
    st_residues <= r2_read[39:32];
  end

  // stage R: execute control
  logic ex_r_clk;

  vrf_clock_gate u_ex_r_gate (.clk(clk), .en(ex_valid_d), .test_en(scan_en), .gclk(ex_r_clk));

  logic shift_r;
  logic left_r;
  logic rotate_r;
  logic arithmetic_r;
  logic amt_src_r;
  logic [4:0] amount_r;
  logic [6:0] vd_r;
  logic inj_wb_r;
  logic [1:0] inj_wb_byte_r;
  logic inj_sa_r;

  always_ff @(posedge ex_r_clk) begin
    shift_r <= kind_d != KIND_PERM;
    left_r <= kind_d == KIND_SLL || kind_d == KIND_ROL;
    rotate_r <= kind_d == KIND_ROL || kind_d == KIND_ROR;
    arithmetic_r <= kind_d == KIND_SRA;
    amt_src_r <= amt_src_d;
    vd_r <= vd_d;
    inj_wb_r <= inj_wb_d;
    inj_wb_byte_r <= inj_wb_byte_d;
    inj_sa_r <= inj_sa_d;
  end

  // the amount is chosen and injected into a register of its own beside
  // rd1_data, which keeps both steps off the shift unit's path
  always_ff @(posedge ex_r_clk)
    amount_r <= amt_src_d ? r1_read[4:0] ^ {4'd0, inj_sa_d} : imm_d;

  // store check
  logic store_error;

  vrf_store_check u_store_check (
    .data     (st_data),
    .residues (st_residues),
    .error    (store_error)
  );

  always_ff @(posedge clk) begin
    if (rst_d)
      chk_st <= 1'b0;
    else
      chk_st <= st_valid_r & store_error;
  end

  // stage S1: shift and amount check
  logic s1_clk;

  vrf_clock_gate u_s1_gate (.clk(clk), .en(ex_valid_r & shift_r), .test_en(scan_en), .gclk(s1_clk));

  logic [7:0] amount_byte;
  logic [39:0] shift_s1;
  logic amount_mismatch;

  assign amount_byte = rd1_data[7:0] ^ {7'd0, inj_sa_r};

  vrf_shift_unit u_shift_unit (
    .clk        (s1_clk),
    .left       (left_r),
    .rotate     (rotate_r),
    .arithmetic (arithmetic_r),
    .amount     (amount_r),
    .source     (rd0_data),
    .result     (shift_s1)
  );

  vrf_amount_check u_amount_check (
    .amount_byte (amount_byte),
    .residue     (rd1_data[33:32]),
    .error       (amount_mismatch)
  );

  logic amount_error_s1;

  always_ff @(posedge s1_clk)
    amount_error_s1 <= amt_src_r & amount_mismatch;

  // stages X1, X2 and T: execute control
  logic ex_x1_clk;
  logic ex_x2_clk;
  logic ex_t_clk;

  vrf_clock_gate u_ex_x1_gate (.clk(clk), .en(ex_valid_r), .test_en(scan_en), .gclk(ex_x1_clk));
  vrf_clock_gate u_ex_x2_gate (.clk(clk), .en(ex_valid_x1), .test_en(scan_en), .gclk(ex_x2_clk));
  vrf_clock_gate u_ex_t_gate (.clk(clk), .en(ex_valid_x2), .test_en(scan_en), .gclk(ex_t_clk));

  logic shift_x1;
  logic [6:0] vd_x1;
  logic inj_wb_x1;
  logic [1:0] inj_wb_byte_x1;
  logic shift_x2;
  logic [6:0] vd_x2;
  logic inj_wb_x2;
  logic [1:0] inj_wb_byte_x2;
  logic shift_t;
  logic inj_wb_t;
  logic [1:0] inj_wb_byte_t;

  always_ff @(posedge ex_x1_clk) begin
    shift_x1 <= shift_r;
    vd_x1 <= vd_r;
    inj_wb_x1 <= inj_wb_r;
    inj_wb_byte_x1 <= inj_wb_byte_r;
  end

  always_ff @(posedge ex_x2_clk) begin
    shift_x2 <= shift_x1;
    vd_x2 <= vd_x1;
    inj_wb_x2 <= inj_wb_x1;
    inj_wb_byte_x2 <= inj_wb_byte_x1;
  end

  always_ff @(posedge ex_t_clk) begin
    shift_t <= shift_x2;
    vd_t <= vd_x2;
    inj_wb_t <= inj_wb_x2;
    inj_wb_byte_t <= inj_wb_byte_x2;
  end

  // stages S2 and S3: shift delay
  logic s2_clk;
  logic s3_clk;

  vrf_clock_gate u_s2_gate (.clk(clk), .en(ex_valid_x1 & shift_x1), .test_en(scan_en), .gclk(s2_clk));
  vrf_clock_gate u_s3_gate (.clk(clk), .en(ex_valid_x2 & shift_x2), .test_en(scan_en), .gclk(s3_clk));

  logic [39:0] shift_s2;
  logic amount_error_s2;
  logic [39:0] shift_s3;
  logic amount_error_s3;

  always_ff @(posedge s2_clk) begin
    shift_s2 <= shift_s1;
    amount_error_s2 <= amount_error_s1;
  end

  always_ff @(posedge s3_clk) begin
    shift_s3 <= shift_s2;
    amount_error_s3 <= amount_error_s2;
  end

  // stage T: permute result
  logic xbar_t_clk;
  logic [39:0] xbar_t;

  vrf_clock_gate u_xbar_t_gate (.clk(clk), .en(ex_valid_x2 & ~shift_x2), .test_en(scan_en), .gclk(xbar_t_clk));

  always_ff @(posedge xbar_t_clk)
    xbar_t <= xbar_data;

  // stage W: writeback and its checks
  logic [31:0] writeback_flip;
  logic writeback_error;

  always_comb begin
    writeback_flip = '0;
    for (int i = 0; i < 4; i++)
      writeback_flip[8*i] = inj_wb_t && inj_wb_byte_t == 2'(i);
  end

  assign written = (shift_t ? shift_s3 : xbar_t) ^ {8'd0, writeback_flip};

  vrf_wb_check u_wb_check (
    .element (written),
    .error   (writeback_error)
  );

  always_ff @(posedge clk) begin
    if (rst_d) begin
      chk_wb <= 1'b0;
      chk_sa <= 1'b0;
    end else begin
      chk_wb <= ex_valid_t & writeback_error;
      chk_sa <= ex_valid_t & shift_t & amount_error_s3;
    end
  end

endmodule
