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

  logic [ENTRIES-1:0] w0_hit;
  logic [ENTRIES-1:0] w1_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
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
  // Each port is a tree over groups of four entries, with the entry in the
  // group and the group both decoded straight from the address, ahead of the
  // data. Group values past the last group select nothing, so addresses at or
  // above ENTRIES read 0. Groups of two, eight and sixteen all placed slower
  // than groups of four (run record Read select tree).
  localparam int PORTS = 3;
  localparam int GROUP = 4;
  localparam int LOW_W = $clog2(GROUP);
  localparam int HIGH_W = ADDR_W - LOW_W;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  logic [ADDR_W-1:0] read_addr [PORTS];
  logic [ELEM_W-1:0] read_data [PORTS];

  assign read_addr[0] = r0_addr;
  assign read_addr[1] = r1_addr;
  assign read_addr[2] = r2_addr;

  for (genvar p = 0; p < PORTS; p++) begin : g_read
    logic [GROUP-1:0] low_select;
    logic [GROUPS-1:0] group_select;
    logic [ELEM_W-1:0] group_data [GROUPS];

    always_comb begin
      for (int i = 0; i < GROUP; i++)
        low_select[i] = read_addr[p][LOW_W-1:0] == LOW_W'(i);
      for (int g = 0; g < GROUPS; g++)
        group_select[g] = read_addr[p][ADDR_W-1:LOW_W] == HIGH_W'(g);
    end

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_data[g] = '0;
        for (int i = 0; i < GROUP; i++)
          if (g * GROUP + i < ENTRIES)
            group_data[g] |= {ELEM_W{low_select[i]}} & entry[g * GROUP + i];
      end
      read_data[p] = '0;
      for (int g = 0; g < GROUPS; g++)
        read_data[p] |= {ELEM_W{group_select[g]}} & group_data[g];
    end
  end

  assign r0_data = read_data[0];
  assign r1_data = read_data[1];
  assign r2_data = read_data[2];

endmodule
