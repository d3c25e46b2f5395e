// register file of release 1.1 (commit fe5cd76), whose read ports are flat AND-OR selects over the whole address
module vrf_regfile
  import vrf_pkg::*;
(
  input  logic                clk,
  input  logic                test_en,

  input  logic [ADDR_W-1:0]   r0_addr,
  output logic [ELEM_W-1:0]   r0_data,
  input  logic [ADDR_W-1:0]   r1_addr,
  output logic [ELEM_W-1:0]   r1_data,
  input  logic [ADDR_W-1:0]   r2_addr,
  output logic [ELEM_W-1:0]   r2_data,

  input  logic                w0_en,
  input  logic [ADDR_W-1:0]   w0_addr,
  input  logic [ELEM_W-1:0]   w0_data,
  input  logic                w1_en,
  input  logic [ADDR_W-1:0]   w1_addr,
  input  logic [ELEM_W-1:0]   w1_data
);

  // addresses at or above ENTRIES select nothing, so those reads give 0
  logic [ENTRIES-1:0] r0_select;
  logic [ENTRIES-1:0] r1_select;
  logic [ENTRIES-1:0] r2_select;
  logic [ENTRIES-1:0] w0_hit;
  logic [ENTRIES-1:0] w1_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      r0_select[e] = r0_addr == ADDR_W'(e);
      r1_select[e] = r1_addr == ADDR_W'(e);
      r2_select[e] = r2_addr == ADDR_W'(e);
      w0_hit[e] = w0_en && w0_addr == ADDR_W'(e);
      w1_hit[e] = w1_en && w1_addr == ADDR_W'(e);
    end
  end

  // entries
  logic [ELEM_W-1:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [ELEM_W-1:0] data;
    logic [ELEM_W-1:0] write_data;

    vrf_clock_gate u_gate (
      .clk     (clk),
      .en      (w0_hit[e] | w1_hit[e]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    // At one edge the load on W0 is always the younger operation (accepted
    // four cycles after the execute that writes W1), so W0 is written.
    // The select is built from this entry's own hits, so the D pins of an
    // entry that is not written stay at 0 instead of following W1 data.
    assign write_data = ({ELEM_W{w0_hit[e]}} & w0_data)
                      | ({ELEM_W{w1_hit[e] & ~w0_hit[e]}} & w1_data);

    always_ff @(posedge entry_clk)
      data <= write_data;

    assign entry[e] = data;
  end

  // read ports
  always_comb begin
    r0_data = '0;
    r1_data = '0;
    r2_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      r0_data |= {ELEM_W{r0_select[e]}} & entry[e];
      r1_data |= {ELEM_W{r1_select[e]}} & entry[e];
      r2_data |= {ELEM_W{r2_select[e]}} & entry[e];
    end
  end

endmodule
