module vrf_regbank
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // access from the register port
  input  logic access,
  input  logic access_we,
  input  logic [7:0] access_addr,
  input  logic [9:0] access_wdata,
  output logic [31:0] read_data,

  // injection registers
  input  logic take_wb,
  input  logic take_sa,
  input  logic take_ix,
  input  logic take_st,
  output logic [SLICES-1:0] inj_wb_mask,
  output logic [1:0] inj_wb_byte,
  output logic [SLICES-1:0] inj_sa_mask,
  output logic inj_ix_armed,
  output logic [4:0] inj_ix_byte,
  output logic [SLICES-1:0] inj_st_mask,
  output logic [1:0] inj_st_byte,

  // record and counters of the collector
  input  logic [31:0] err_first,
  input  logic [15:0] err_tags,
  input  logic [4:0][15:0] count,
  output logic record_clear,
  output logic [4:0] count_clear
);

  logic write;
  logic write_wb;
  logic write_sa;
  logic write_ix;
  logic write_st;

  assign write = access & access_we;
  assign write_wb = write & (access_addr == REG_INJ_WB);
  assign write_sa = write & (access_addr == REG_INJ_SA);
  assign write_ix = write & (access_addr == REG_INJ_IX);
  assign write_st = write & (access_addr == REG_INJ_ST);

  assign record_clear = write & (access_addr == REG_ERR_FIRST);
  assign count_clear[0] = write & (access_addr == REG_CNT_EX_RETRY);
  assign count_clear[1] = write & (access_addr == REG_CNT_ST_RETRY);
  assign count_clear[2] = write & (access_addr == REG_CNT_WB);
  assign count_clear[3] = write & (access_addr == REG_CNT_SA);
  assign count_clear[4] = write & (access_addr == REG_CNT_IX);

  // Each injection register clears when an operation takes it, but a
  // register write at the same edge wins.
  logic wb_gclk;
  logic sa_gclk;
  logic ix_gclk;
  logic st_gclk;

  vrf_clock_gate u_gate_inj_wb (
    .clk,
    .en(rst | write_wb | take_wb),
    .test_en(scan_en),
    .gclk(wb_gclk)
  );

  always_ff @(posedge wb_gclk) begin
    if (rst | ~write_wb) begin
      inj_wb_mask <= '0;
      inj_wb_byte <= '0;
    end else begin
      inj_wb_mask <= access_wdata[7:0];
      inj_wb_byte <= access_wdata[9:8];
    end
  end

  vrf_clock_gate u_gate_inj_sa (
    .clk,
    .en(rst | write_sa | take_sa),
    .test_en(scan_en),
    .gclk(sa_gclk)
  );

  always_ff @(posedge sa_gclk) begin
    if (rst | ~write_sa)
      inj_sa_mask <= '0;
    else
      inj_sa_mask <= access_wdata[7:0];
  end

  vrf_clock_gate u_gate_inj_ix (
    .clk,
    .en(rst | write_ix | take_ix),
    .test_en(scan_en),
    .gclk(ix_gclk)
  );

  always_ff @(posedge ix_gclk) begin
    if (rst | ~write_ix) begin
      inj_ix_armed <= 1'b0;
      inj_ix_byte <= '0;
    end else begin
      inj_ix_armed <= access_wdata[8];
      inj_ix_byte <= access_wdata[4:0];
    end
  end

  vrf_clock_gate u_gate_inj_st (
    .clk,
    .en(rst | write_st | take_st),
    .test_en(scan_en),
    .gclk(st_gclk)
  );

  always_ff @(posedge st_gclk) begin
    if (rst | ~write_st) begin
      inj_st_mask <= '0;
      inj_st_byte <= '0;
    end else begin
      inj_st_mask <= access_wdata[7:0];
      inj_st_byte <= access_wdata[9:8];
    end
  end

  // read data
  always_comb begin
    case (access_addr)
      REG_ID: read_data = {ID_CODE, ID_VERSION, 8'(ENTRIES)};
      REG_INJ_WB: read_data = {22'd0, inj_wb_byte, inj_wb_mask};
      REG_INJ_SA: read_data = {24'd0, inj_sa_mask};
      REG_INJ_IX: read_data = {23'd0, inj_ix_armed, 3'd0, inj_ix_byte};
      REG_INJ_ST: read_data = {22'd0, inj_st_byte, inj_st_mask};
      REG_ERR_FIRST: read_data = err_first;
      REG_ERR_TAGS: read_data = {16'd0, err_tags};
      REG_CNT_EX_RETRY: read_data = {16'd0, count[0]};
      REG_CNT_ST_RETRY: read_data = {16'd0, count[1]};
      REG_CNT_WB: read_data = {16'd0, count[2]};
      REG_CNT_SA: read_data = {16'd0, count[3]};
      REG_CNT_IX: read_data = {16'd0, count[4]};
      default: read_data = '0;
    endcase
  end

endmodule
