module vrf_top
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [63:0] op_bus,
  input  logic ld_valid,
  input  logic [255:0] ld_data,
  output logic st_valid,
  output logic [255:0] st_data,

  output logic retry_req,
  output logic [7:0] retry_tag,
  output logic retry_st_req,
  output logic [7:0] retry_st_tag,

  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic [SLICES/2-1:0] column_rst;
  logic core_rst;

  logic rd0_en;
  logic [ADDR_W-1:0] rd0_addr;
  logic rd1_en;
  logic [ADDR_W-1:0] rd1_addr;
  logic rd2_en;
  logic [ADDR_W-1:0] rd2_addr;
  logic ex_valid;
  logic [2:0] ex_kind;
  logic ex_amt_src;
  logic [4:0] ex_imm;
  logic [ADDR_W-1:0] ex_vd;
  logic [SLICES-1:0] inj_wb;
  logic [SLICES-1:0] inj_sa;
  logic [SLICES-1:0] inj_st;
  logic ld_we;
  logic [ADDR_W-1:0] ld_vd;
  logic [32*SLICES-1:0] lane_ld_data;
  logic [SLICES-1:0][31:0] lane_st_data;

  logic [SLICES-1:0][ELEM_W-1:0] rd0_data;
  logic [SLICES-1:0][ELEM_W-1:0] rd1_data;
  logic [SLICES-1:0][ELEM_W-1:0] xbar_data;
  logic [SLICES-1:0] chk_wb;
  logic [SLICES-1:0] chk_sa;
  logic [SLICES-1:0] chk_st;

  logic d_ex_valid;
  logic d_perm;
  logic [TAG_W-1:0] d_ex_tag;
  logic d_ix_inject;
  logic [4:0] d_ix_byte;
  logic d_st_valid;
  logic [TAG_W-1:0] d_st_tag;
  logic r_st_valid;
  logic [SLICES-1:0] ix_error;

  logic [SLICES-1:0] inj_wb_mask;
  logic [1:0] inj_wb_byte;
  logic [SLICES-1:0] inj_sa_mask;
  logic inj_ix_armed;
  logic [4:0] inj_ix_byte;
  logic [SLICES-1:0] inj_st_mask;
  logic [1:0] inj_st_byte;
  logic take_wb;
  logic take_sa;
  logic take_ix;
  logic take_st;

  logic access;
  logic access_we;
  logic [7:0] access_addr;
  logic [9:0] access_wdata;
  logic [31:0] read_data;
  logic record_clear;
  logic [4:0] count_clear;
  logic [31:0] err_first;
  logic [15:0] err_tags;
  logic [4:0][15:0] count;

  // top chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

  vrf_reset_dist u_reset_dist (
    .clk,
    .rst_n,
    .scan_mode,
    .column_rst,
    .core_rst
  );

  vrf_decode u_decode (
    .clk,
    .rst(core_rst),
    .scan_en,
    .op_bus,
    .ld_valid,
    .ld_data,
    .inj_wb_mask,
    .inj_sa_mask,
    .inj_ix_armed,
    .inj_ix_byte,
    .inj_st_mask,
    .take_wb,
    .take_sa,
    .take_ix,
    .take_st,
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb,
    .inj_sa,
    .inj_st,
    .ld_we,
    .ld_vd,
    .lane_ld_data,
    .d_ex_valid,
    .d_perm,
    .d_ex_tag,
    .d_ix_inject,
    .d_ix_byte,
    .d_st_valid,
    .d_st_tag
  );

  // slices 0 to 3 form the south row and 4 to 7 the north row, west to east
  vrf_slice u_slice_0 (
    .clk,
    .rst(column_rst[0]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[0]),
    .inj_wb_byte,
    .inj_sa(inj_sa[0]),
    .inj_st(inj_st[0]),
    .inj_st_byte,
    .xbar_data(xbar_data[0]),
    .rd0_data(rd0_data[0]),
    .rd1_data(rd1_data[0]),
    .chk_wb(chk_wb[0]),
    .chk_sa(chk_sa[0]),
    .chk_st(chk_st[0]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[31:0]),
    .st_data(lane_st_data[0]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  vrf_slice u_slice_1 (
    .clk,
    .rst(column_rst[1]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[1]),
    .inj_wb_byte,
    .inj_sa(inj_sa[1]),
    .inj_st(inj_st[1]),
    .inj_st_byte,
    .xbar_data(xbar_data[1]),
    .rd0_data(rd0_data[1]),
    .rd1_data(rd1_data[1]),
    .chk_wb(chk_wb[1]),
    .chk_sa(chk_sa[1]),
    .chk_st(chk_st[1]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[63:32]),
    .st_data(lane_st_data[1]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  vrf_slice u_slice_2 (
    .clk,
    .rst(column_rst[2]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[2]),
    .inj_wb_byte,
    .inj_sa(inj_sa[2]),
    .inj_st(inj_st[2]),
    .inj_st_byte,
    .xbar_data(xbar_data[2]),
    .rd0_data(rd0_data[2]),
    .rd1_data(rd1_data[2]),
    .chk_wb(chk_wb[2]),
    .chk_sa(chk_sa[2]),
    .chk_st(chk_st[2]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[95:64]),
    .st_data(lane_st_data[2]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  vrf_slice u_slice_3 (
    .clk,
    .rst(column_rst[3]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[3]),
    .inj_wb_byte,
    .inj_sa(inj_sa[3]),
    .inj_st(inj_st[3]),
    .inj_st_byte,
    .xbar_data(xbar_data[3]),
    .rd0_data(rd0_data[3]),
    .rd1_data(rd1_data[3]),
    .chk_wb(chk_wb[3]),
    .chk_sa(chk_sa[3]),
    .chk_st(chk_st[3]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[127:96]),
    .st_data(lane_st_data[3]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  vrf_slice u_slice_4 (
    .clk,
    .rst(column_rst[0]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[4]),
    .inj_wb_byte,
    .inj_sa(inj_sa[4]),
    .inj_st(inj_st[4]),
    .inj_st_byte,
    .xbar_data(xbar_data[4]),
    .rd0_data(rd0_data[4]),
    .rd1_data(rd1_data[4]),
    .chk_wb(chk_wb[4]),
    .chk_sa(chk_sa[4]),
    .chk_st(chk_st[4]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[159:128]),
    .st_data(lane_st_data[4]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  vrf_slice u_slice_5 (
    .clk,
    .rst(column_rst[1]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[5]),
    .inj_wb_byte,
    .inj_sa(inj_sa[5]),
    .inj_st(inj_st[5]),
    .inj_st_byte,
    .xbar_data(xbar_data[5]),
    .rd0_data(rd0_data[5]),
    .rd1_data(rd1_data[5]),
    .chk_wb(chk_wb[5]),
    .chk_sa(chk_sa[5]),
    .chk_st(chk_st[5]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[191:160]),
    .st_data(lane_st_data[5]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  vrf_slice u_slice_6 (
    .clk,
    .rst(column_rst[2]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[6]),
    .inj_wb_byte,
    .inj_sa(inj_sa[6]),
    .inj_st(inj_st[6]),
    .inj_st_byte,
    .xbar_data(xbar_data[6]),
    .rd0_data(rd0_data[6]),
    .rd1_data(rd1_data[6]),
    .chk_wb(chk_wb[6]),
    .chk_sa(chk_sa[6]),
    .chk_st(chk_st[6]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[223:192]),
    .st_data(lane_st_data[6]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  vrf_slice u_slice_7 (
    .clk,
    .rst(column_rst[3]),
    .rd0_en,
    .rd0_addr,
    .rd1_en,
    .rd1_addr,
    .rd2_en,
    .rd2_addr,
    .ex_valid,
    .ex_kind,
    .ex_amt_src,
    .ex_imm,
    .ex_vd,
    .inj_wb(inj_wb[7]),
    .inj_wb_byte,
    .inj_sa(inj_sa[7]),
    .inj_st(inj_st[7]),
    .inj_st_byte,
    .xbar_data(xbar_data[7]),
    .rd0_data(rd0_data[7]),
    .rd1_data(rd1_data[7]),
    .chk_wb(chk_wb[7]),
    .chk_sa(chk_sa[7]),
    .chk_st(chk_st[7]),
    .ld_we,
    .ld_vd,
    .ld_data(lane_ld_data[255:224]),
    .st_data(lane_st_data[7]),
    .scan_en,
    .scan_mode,
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  vrf_xbar u_xbar (
    .clk,
    .rst(core_rst),
    .scan_en,
    .d_perm,
    .d_ix_inject,
    .d_ix_byte,
    .rd0_data,
    .rd1_data,
    .xbar_data,
    .ix_error
  );

  vrf_store_path u_store_path (
    .clk,
    .rst(core_rst),
    .scan_en,
    .d_st_valid,
    .lane_st_data,
    .r_st_valid,
    .st_valid,
    .st_data
  );

  vrf_collector u_collector (
    .clk,
    .rst(core_rst),
    .scan_en,
    .d_ex_valid,
    .d_ex_tag,
    .ix_error,
    .chk_wb,
    .chk_sa,
    .d_st_valid,
    .r_st_valid,
    .x1_st_valid(st_valid),
    .d_st_tag,
    .chk_st,
    .retry_req,
    .retry_tag,
    .retry_st_req,
    .retry_st_tag,
    .record_clear,
    .count_clear,
    .err_first,
    .err_tags,
    .count
  );

  vrf_regport u_regport (
    .clk,
    .clk_reg,
    .rst_reg_n,
    .scan_mode,
    .scan_en,
    .core_rst,
    .reg_req,
    .reg_we,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .access,
    .access_we,
    .access_addr,
    .access_wdata,
    .read_data
  );

  vrf_regbank u_regbank (
    .clk,
    .rst(core_rst),
    .scan_en,
    .access,
    .access_we,
    .access_addr,
    .access_wdata,
    .read_data,
    .take_wb,
    .take_sa,
    .take_ix,
    .take_st,
    .inj_wb_mask,
    .inj_wb_byte,
    .inj_sa_mask,
    .inj_ix_armed,
    .inj_ix_byte,
    .inj_st_mask,
    .inj_st_byte,
    .err_first,
    .err_tags,
    .count,
    .record_clear,
    .count_clear
  );

endmodule
