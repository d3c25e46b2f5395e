module vrf_collector
  import vrf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // execute checks
  input  logic d_ex_valid,
  input  logic [TAG_W-1:0] d_ex_tag,
  input  logic [SLICES-1:0] ix_error,
  input  logic [SLICES-1:0] chk_wb,
  input  logic [SLICES-1:0] chk_sa,

  // store checks
  input  logic d_st_valid,
  input  logic r_st_valid,
  input  logic x1_st_valid,
  input  logic [TAG_W-1:0] d_st_tag,
  input  logic [SLICES-1:0] chk_st,

  output logic retry_req,
  output logic [TAG_W-1:0] retry_tag,
  output logic retry_st_req,
  output logic [TAG_W-1:0] retry_st_tag,

  // record and counters, counters in register map order from CNT_EX_RETRY
  input  logic record_clear,
  input  logic [4:0] count_clear,
  output logic [31:0] err_first,
  output logic [15:0] err_tags,
  output logic [4:0][15:0] count
);

  // execute valid track, stages D to W
  logic [5:0] ex_valid;

  assign ex_valid[0] = d_ex_valid;

  always_ff @(posedge clk) begin
    if (rst)
      ex_valid[5:1] <= '0;
    else
      ex_valid[5:1] <= ex_valid[4:0];
  end

  // execute tag track, stages D to C
  logic [TAG_W-1:0] ex_tag [7];

  assign ex_tag[0] = d_ex_tag;

  for (genvar s = 1; s < 7; s++) begin : gen_ex_tag
    logic tag_gclk;
    logic [TAG_W-1:0] tag;

    vrf_clock_gate u_gate_tag (
      .clk,
      .en(ex_valid[s-1]),
      .test_en(scan_en),
      .gclk(tag_gclk)
    );

    always_ff @(posedge tag_gclk) begin
      tag <= ex_tag[s-1];
    end

    assign ex_tag[s] = tag;
  end

  // check results, stages T to C
  logic t_ix;
  logic w_ix;
  logic c_ix;
  logic [SLICES-1:0] c_wb;
  logic [SLICES-1:0] c_sa;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_ix <= 1'b0;
      w_ix <= 1'b0;
      c_ix <= 1'b0;
      c_wb <= '0;
      c_sa <= '0;
    end else begin
      t_ix <= |ix_error;
      w_ix <= t_ix;
      c_ix <= w_ix;
      c_wb <= chk_wb;
      c_sa <= chk_sa;
    end
  end

  // store tag track, stages D to edge 4
  logic [TAG_W-1:0] r_st_tag;
  logic [TAG_W-1:0] x1_st_tag;
  logic [TAG_W-1:0] s_st_tag;
  logic [SLICES-1:0] s_st;
  logic r_st_gclk;
  logic x1_st_gclk;
  logic s_st_gclk;

  vrf_clock_gate u_gate_r_st (
    .clk,
    .en(d_st_valid),
    .test_en(scan_en),
    .gclk(r_st_gclk)
  );

  always_ff @(posedge r_st_gclk) begin
    r_st_tag <= d_st_tag;
  end

  vrf_clock_gate u_gate_x1_st (
    .clk,
    .en(r_st_valid),
    .test_en(scan_en),
    .gclk(x1_st_gclk)
  );

  always_ff @(posedge x1_st_gclk) begin
    x1_st_tag <= r_st_tag;
  end

  vrf_clock_gate u_gate_s_st (
    .clk,
    .en(x1_st_valid),
    .test_en(scan_en),
    .gclk(s_st_gclk)
  );

  always_ff @(posedge s_st_gclk) begin
    s_st_tag <= x1_st_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s_st <= '0;
    else
      s_st <= chk_st;
  end

  // retry requests
  logic ex_fail;
  logic st_fail;
  logic [TAG_W-1:0] ex_fail_tag;
  logic [TAG_W-1:0] st_fail_tag;

  assign ex_fail = (|c_wb) | (|c_sa) | c_ix;
  assign st_fail = |s_st;
  assign ex_fail_tag = ex_fail ? ex_tag[6] : '0;
  assign st_fail_tag = st_fail ? s_st_tag : '0;

  // the tags must read 0 whenever their request is low, so they are reset
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_req <= 1'b0;
      retry_tag <= '0;
      retry_st_req <= 1'b0;
      retry_st_tag <= '0;
    end else begin
      retry_req <= ex_fail;
      retry_tag <= ex_fail_tag;
      retry_st_req <= st_fail;
      retry_st_tag <= st_fail_tag;
    end
  end

  // first-error record
  logic record_valid;
  logic record_ix;
  logic [SLICES-1:0] record_st;
  logic [SLICES-1:0] record_sa;
  logic [SLICES-1:0] record_wb;
  logic [TAG_W-1:0] record_st_tag;
  logic [TAG_W-1:0] record_ex_tag;
  logic record_load;
  logic record_gclk;

  assign record_load = (ex_fail | st_fail) & ~record_valid;

  vrf_clock_gate u_gate_record (
    .clk,
    .en(rst | record_clear | record_load),
    .test_en(scan_en),
    .gclk(record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    if (rst | record_clear) begin
      record_valid <= 1'b0;
      record_ix <= 1'b0;
      record_st <= '0;
      record_sa <= '0;
      record_wb <= '0;
      record_st_tag <= '0;
      record_ex_tag <= '0;
    end else begin
      record_valid <= 1'b1;
      record_ix <= c_ix;
      record_st <= s_st;
      record_sa <= c_sa;
      record_wb <= c_wb;
      record_st_tag <= st_fail_tag;
      record_ex_tag <= ex_fail_tag;
    end
  end

  assign err_first = {record_valid, 6'd0, record_ix, record_st, record_sa, record_wb};
  assign err_tags = {record_st_tag, record_ex_tag};

  // saturating counters
  logic [4:0] count_event;

  assign count_event[0] = ex_fail;
  assign count_event[1] = st_fail;
  assign count_event[2] = |c_wb;
  assign count_event[3] = |c_sa;
  assign count_event[4] = c_ix;

  for (genvar i = 0; i < 5; i++) begin : gen_count
    logic count_gclk;
    logic [15:0] value;

    vrf_clock_gate u_gate_count (
      .clk,
      .en(rst | count_clear[i] | count_event[i]),
      .test_en(scan_en),
      .gclk(count_gclk)
    );

    always_ff @(posedge count_gclk) begin
      if (rst | count_clear[i])
        value <= '0;
      else if (value != 16'hffff)
        value <= value + 16'd1;
    end

    assign count[i] = value;
  end

endmodule
