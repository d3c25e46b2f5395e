module vrf_decode
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [63:0] op_bus,
  input  logic ld_valid,
  input  logic [32*SLICES-1:0] ld_data,

  // injection registers
  input  logic [SLICES-1:0] inj_wb_mask,
  input  logic [SLICES-1:0] inj_sa_mask,
  input  logic inj_ix_armed,
  input  logic [4:0] inj_ix_byte,
  input  logic [SLICES-1:0] inj_st_mask,
  output logic take_wb,
  output logic take_sa,
  output logic take_ix,
  output logic take_st,

  // slice distribution
  output logic rd0_en,
  output logic [ADDR_W-1:0] rd0_addr,
  output logic rd1_en,
  output logic [ADDR_W-1:0] rd1_addr,
  output logic rd2_en,
  output logic [ADDR_W-1:0] rd2_addr,
  output logic ex_valid,
  output logic [2:0] ex_kind,
  output logic ex_amt_src,
  output logic [4:0] ex_imm,
  output logic [ADDR_W-1:0] ex_vd,
  output logic [SLICES-1:0] inj_wb,
  output logic [SLICES-1:0] inj_sa,
  output logic [SLICES-1:0] inj_st,
  output logic ld_we,
  output logic [ADDR_W-1:0] ld_vd,
  output logic [32*SLICES-1:0] lane_ld_data,

  // stage D of the top
  output logic d_ex_valid,
  output logic d_perm,
  output logic [TAG_W-1:0] d_ex_tag,
  output logic d_ix_inject,
  output logic [4:0] d_ix_byte,
  output logic d_st_valid,
  output logic [TAG_W-1:0] d_st_tag
);

  logic [2:0] kind;
  logic ex_go;
  logic shift_go;
  logic rd1_go;
  logic ld_go;
  logic st_go;

  // The enables are decoded ahead of the west registers, so the long
  // distribution wires to the slices leave the registers without logic.
  assign kind = op_bus[OP_EX_KIND +: 3];
  assign ex_go = op_bus[OP_EX_VALID] & ~(kind[2] & kind[1]);
  assign shift_go = ex_go & (kind != KIND_PERM);
  assign rd1_go = ex_go & ((kind == KIND_PERM) | op_bus[OP_EX_AMT_SRC]);
  assign ld_go = op_bus[OP_LD_OP] & ld_valid;
  assign st_go = op_bus[OP_ST_OP];

  // stage A valids
  logic a_ex_go;
  logic a_shift_go;
  logic a_rd1_go;
  logic a_ld_go;
  logic a_st_go;
  logic a_perm_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_ex_go <= 1'b0;
      a_shift_go <= 1'b0;
      a_rd1_go <= 1'b0;
      a_ld_go <= 1'b0;
      a_st_go <= 1'b0;
    end else begin
      a_ex_go <= ex_go;
      a_shift_go <= shift_go;
      a_rd1_go <= rd1_go;
      a_ld_go <= ld_go;
      a_st_go <= st_go;
    end
  end

  assign a_perm_go = a_ex_go & ~a_shift_go;

  // stage A execute fields
  logic a_ex_gclk;
  logic [TAG_W-1:0] a_ex_tag;

  vrf_clock_gate u_gate_a_ex (
    .clk,
    .en(ex_go),
    .test_en(scan_en),
    .gclk(a_ex_gclk)
  );

  always_ff @(posedge a_ex_gclk) begin
    ex_kind <= kind;
    rd0_addr <= op_bus[OP_EX_VS1 +: ADDR_W];
    rd1_addr <= op_bus[OP_EX_VS2 +: ADDR_W];
    ex_vd <= op_bus[OP_EX_VD +: ADDR_W];
    ex_amt_src <= op_bus[OP_EX_AMT_SRC];
    ex_imm <= op_bus[OP_EX_IMM +: 5];
    a_ex_tag <= op_bus[OP_EX_TAG +: TAG_W];
  end

  // stage A load fields
  logic a_ld_gclk;

  vrf_clock_gate u_gate_a_ld (
    .clk,
    .en(ld_go),
    .test_en(scan_en),
    .gclk(a_ld_gclk)
  );

  always_ff @(posedge a_ld_gclk) begin
    ld_vd <= op_bus[OP_LD_VD +: ADDR_W];
    lane_ld_data <= ld_data;
  end

  // stage A store fields
  logic a_st_gclk;
  logic [TAG_W-1:0] a_st_tag;

  vrf_clock_gate u_gate_a_st (
    .clk,
    .en(st_go),
    .test_en(scan_en),
    .gclk(a_st_gclk)
  );

  always_ff @(posedge a_st_gclk) begin
    rd2_addr <= op_bus[OP_ST_VS +: ADDR_W];
    a_st_tag <= op_bus[OP_ST_TAG +: TAG_W];
  end

  // slice enables
  assign rd0_en = a_ex_go;
  assign ex_valid = a_ex_go;
  assign rd1_en = a_rd1_go;
  assign rd2_en = a_st_go;
  assign ld_we = a_ld_go;

  // injections taken at edge 1
  assign inj_wb = inj_wb_mask & {SLICES{a_ex_go}};
  assign inj_sa = inj_sa_mask & {SLICES{a_shift_go}};
  assign inj_st = inj_st_mask & {SLICES{a_st_go}};
  assign take_wb = a_ex_go & (|inj_wb_mask);
  assign take_sa = a_shift_go & (|inj_sa_mask);
  assign take_ix = a_perm_go & inj_ix_armed;
  assign take_st = a_st_go & (|inj_st_mask);

  // stage D valids
  always_ff @(posedge clk) begin
    if (rst) begin
      d_ex_valid <= 1'b0;
      d_perm <= 1'b0;
      d_st_valid <= 1'b0;
    end else begin
      d_ex_valid <= a_ex_go;
      d_perm <= a_perm_go;
      d_st_valid <= a_st_go;
    end
  end

  // stage D execute tag and index injection
  logic d_ex_gclk;

  vrf_clock_gate u_gate_d_ex (
    .clk,
    .en(a_ex_go),
    .test_en(scan_en),
    .gclk(d_ex_gclk)
  );

  always_ff @(posedge d_ex_gclk) begin
    d_ex_tag <= a_ex_tag;
    d_ix_inject <= take_ix;
    d_ix_byte <= inj_ix_byte;
  end

  // stage D store tag
  logic d_st_gclk;

  vrf_clock_gate u_gate_d_st (
    .clk,
    .en(a_st_go),
    .test_en(scan_en),
    .gclk(d_st_gclk)
  );

  always_ff @(posedge d_st_gclk) begin
    d_st_tag <= a_st_tag;
  end

endmodule
