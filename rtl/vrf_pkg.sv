package vrf_pkg;

  // register file size, set from the first synthesis
  localparam int ENTRIES = 80;

  localparam int SLICES = 8;
  localparam int ADDR_W = 7;
  localparam int ELEM_W = 40;
  localparam int TAG_W = 8;

  // execute kinds
  localparam logic [2:0] KIND_PERM = 3'd0;
  localparam logic [2:0] KIND_SLL = 3'd1;
  localparam logic [2:0] KIND_SRL = 3'd2;
  localparam logic [2:0] KIND_SRA = 3'd3;
  localparam logic [2:0] KIND_ROL = 3'd4;
  localparam logic [2:0] KIND_ROR = 3'd5;

  // operation bus fields
  localparam int OP_EX_VALID = 0;
  localparam int OP_EX_KIND = 1;
  localparam int OP_EX_VS1 = 4;
  localparam int OP_EX_VS2 = 11;
  localparam int OP_EX_VD = 18;
  localparam int OP_EX_AMT_SRC = 25;
  localparam int OP_EX_IMM = 26;
  localparam int OP_EX_TAG = 31;
  localparam int OP_LD_OP = 39;
  localparam int OP_LD_VD = 40;
  localparam int OP_ST_OP = 47;
  localparam int OP_ST_VS = 48;
  localparam int OP_ST_TAG = 55;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_INJ_WB = 8'h01;
  localparam logic [7:0] REG_INJ_SA = 8'h02;
  localparam logic [7:0] REG_INJ_IX = 8'h03;
  localparam logic [7:0] REG_INJ_ST = 8'h04;
  localparam logic [7:0] REG_ERR_FIRST = 8'h08;
  localparam logic [7:0] REG_ERR_TAGS = 8'h09;
  localparam logic [7:0] REG_CNT_EX_RETRY = 8'h10;
  localparam logic [7:0] REG_CNT_ST_RETRY = 8'h11;
  localparam logic [7:0] REG_CNT_WB = 8'h12;
  localparam logic [7:0] REG_CNT_SA = 8'h13;
  localparam logic [7:0] REG_CNT_IX = 8'h14;

  localparam logic [15:0] ID_CODE = 16'h5652;
  localparam logic [7:0] ID_VERSION = 8'h01;

endpackage
