`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SHIFT_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // idle functional inputs, resets inactive
`ifdef SHIFT_TOP
  logic clk_reg;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [63:0] op_bus = '0;
  logic ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic st_valid;
  logic [255:0] st_data;
  logic retry_req;
  logic [7:0] retry_tag;
  logic retry_st_req;
  logic [7:0] retry_st_tag;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // the tester drives both clocks in phase
  assign clk_reg = clk;

  vrf_top dut (.*);
`else
  logic rst = 1'b0;
  logic ex_amt_src = 1'b0;
  logic ex_valid = 1'b0;
  logic inj_sa = 1'b0;
  logic inj_st = 1'b0;
  logic inj_wb = 1'b0;
  logic ld_we = 1'b0;
  logic rd0_en = 1'b0;
  logic rd1_en = 1'b0;
  logic rd2_en = 1'b0;
  logic [4:0] ex_imm = '0;
  logic [2:0] ex_kind = '0;
  logic [6:0] ex_vd = '0;
  logic [1:0] inj_st_byte = '0;
  logic [1:0] inj_wb_byte = '0;
  logic [31:0] ld_data = '0;
  logic [6:0] ld_vd = '0;
  logic [6:0] rd0_addr = '0;
  logic [6:0] rd1_addr = '0;
  logic [6:0] rd2_addr = '0;
  logic [39:0] xbar_data = '0;
  logic chk_sa;
  logic chk_st;
  logic chk_wb;
  logic [39:0] rd0_data;
  logic [39:0] rd1_data;
  logic [31:0] st_data;

  vrf_slice dut (.*);
`endif

  // 100 MHz shift clock
  always #5 clk = ~clk;

  int expected_length[CHAINS];
  bit expected_polarity[CHAINS];
  bit [15:0] lfsr[CHAINS];
  bit sent[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];

  // Each chain gets its own sequence, so a crossed or shortened chain
  // cannot match by accident.
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  initial begin
    int chains;
    int cycles;
    int longest;
    int failures;
    int checked;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("FAIL scan shift: +chains missing or not %0d", CHAINS);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("polarity%0d=%%d", chain), polarity)) begin
        $display("FAIL scan shift: no expected length or polarity for chain %0d", chain);
        $fatal(1);
      end
      expected_polarity[chain] = polarity[0];
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35);
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    // sample every scan_out, then drive the next bit, at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
    end

    // Every flop starts unknown, so the cycle at which scan_out turns known
    // is the chain's length.
    failures = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit polarity;
      int mismatches;
      length = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          length = cycle;
          break;
        end
      end
      if (length < 0) begin
        $display("chain %0d: scan_out never known in %0d cycles", chain, cycles);
        failures++;
        continue;
      end
      polarity = seen[chain][length] ^ sent[chain][0];

      mismatches = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ polarity)) begin
          if (mismatches < 3)
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, seen[chain][cycle],
                     sent[chain][cycle - length] ^ polarity);
          mismatches++;
        end
      end
      checked += cycles - length;
      $display("chain %0d: length %0d (netlist %0d), %s (netlist %s), %0d bits checked, %0d mismatches",
               chain, length, expected_length[chain], polarity ? "inverted" : "true",
               expected_polarity[chain] ? "inverted" : "true", cycles - length, mismatches);
      if (length != expected_length[chain] || polarity != expected_polarity[chain] || mismatches > 0)
        failures++;
    end

    if (failures > 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d cycles, %0d bits checked", CHAINS, cycles, checked);
    $finish;
  end

endmodule
