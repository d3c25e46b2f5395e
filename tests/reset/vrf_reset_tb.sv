`timescale 1ns/1ps

// Reset probes. The RTL run binds them to the synchronizer and distribution
// modules, and the netlist run connects them to the flops that synthesis
// keeps for those modules (vrf_reset_netlist_probes.sv).
module vrf_reset_sync_probe (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic rst_sync_n
);

  realtime last_rise = 0;
  realtime last_input_change = -1;
  logic sampled = 1'bx;
  logic expected = 1'bx;
  bit sampled_open = 0;
  bit expected_open = 0;

  initial
    vrf_reset_tb.probes++;

  // rst_n as the first stage takes it, and as the second stage passes it on
  always @(posedge clk) begin
    last_rise = $realtime;
    expected = sampled;
    expected_open = sampled_open;
    sampled = rst_n;
    sampled_open = last_input_change == $realtime;
  end

  // An input change at the very time of an edge may be taken either side of
  // it, so the output that follows from that edge is left unchecked.
  always @(rst_n) begin
    last_input_change = $realtime;
    if ($realtime == last_rise)
      sampled_open = 1;
  end

  // the setting at time 0 is power-on, not a change
  always @(rst_sync_n)
    if (scan_mode === 1'b0 && $realtime > 0) begin
      vrf_reset_tb.sync_changes++;
      reset_sync_at_clock_edge: assert ($realtime == last_rise)
        else vrf_reset_tb.fail($sformatf("%m: rst_sync_n went to %b %0.3f ns after a rising edge of its clock",
                                         rst_sync_n, $realtime - last_rise));
    end

  always @(negedge clk)
    if (scan_mode === 1'b0 && !$isunknown(expected) && !expected_open) begin
      vrf_reset_tb.sync_samples++;
      reset_sync_two_stages: assert (rst_sync_n === expected)
        else vrf_reset_tb.fail($sformatf("%m: rst_sync_n %b, but rst_n was %b two rising edges before",
                                         rst_sync_n, expected));
    end

endmodule

module vrf_reset_dist_probe #(
  parameter int COLUMNS = 4
) (
  input logic scan_mode,
  input logic [COLUMNS-1:0] column_rst
);

  initial
    vrf_reset_tb.probes++;

  always @(column_rst)
    if (scan_mode === 1'b0 && $realtime > 0)
      column_reset_equal: assert (column_rst === {COLUMNS{column_rst[0]}})
        else vrf_reset_tb.fail($sformatf("%m: column_rst %b", column_rst));

endmodule

// Probe of a request or acknowledge synchronizer (vrf_sync2). Its clear
// comes from the reset synchronizer of its own clock, so when that samples
// the reset pin low at edge n, both stages are cleared at n+2 and q reads 0
// after edges n+2 and n+3.
module vrf_sync2_probe (
  input logic clk,
  input logic reset_n,
  input logic scan_mode,
  input logic d,
  input logic q
);

  realtime last_rise = 0;
  realtime last_reset_change = -1;
  realtime last_input_change = -1;
  logic [3:0] reset_sampled = 'x;
  bit [3:0] reset_open = '1;
  logic [1:0] input_sampled = 'x;
  bit [1:0] input_open = '1;
  int changes = 0;
  int reset_samples = 0;
  int transfer_samples = 0;
  int ones = 0;

  initial
    vrf_reset_tb.sync2_probes++;

  // samples at the last rising edges, newest in bit 0
  always @(posedge clk) begin
    last_rise = $realtime;
    reset_sampled = {reset_sampled[2:0], reset_n};
    reset_open = {reset_open[2:0], last_reset_change == $realtime};
    input_sampled = {input_sampled[0], d};
    input_open = {input_open[0], last_input_change == $realtime};
  end

  always @(reset_n) begin
    last_reset_change = $realtime;
    if ($realtime == last_rise)
      reset_open[0] = 1;
  end

  always @(d) begin
    last_input_change = $realtime;
    if ($realtime == last_rise)
      input_open[0] = 1;
  end

  always @(q)
    if (scan_mode === 1'b0 && $realtime > 0) begin
      changes++;
      vrf_reset_tb.sync2_changes++;
      sync2_at_clock_edge: assert ($realtime == last_rise)
        else vrf_reset_tb.fail($sformatf("%m: q went to %b %0.3f ns after a rising edge of its clock",
                                         q, $realtime - last_rise));
    end

  // Unknown d does not excuse q in reset, which catches a stage that has
  // lost its clear and still holds the unknown start.
  always @(negedge clk)
    if (scan_mode === 1'b0) begin
      if (reset_sampled[2] === 1'b0 && !reset_open[2] || reset_sampled[3] === 1'b0 && !reset_open[3]) begin
        reset_samples++;
        vrf_reset_tb.sync2_samples++;
        sync2_reset_value: assert (q === 1'b0)
          else vrf_reset_tb.fail($sformatf("%m: q %b, but the reset pin was low three or four rising edges before",
                                           q));
      end else if (reset_sampled[3:2] === 2'b11 && reset_open[3:2] == 2'b00 && !$isunknown(input_sampled[1])
                   && !input_open[1]) begin
        transfer_samples++;
        vrf_reset_tb.sync2_samples++;
        ones += input_sampled[1];
        sync2_two_stages: assert (q === input_sampled[1])
          else vrf_reset_tb.fail($sformatf("%m: q %b, but d was %b two rising edges before", q,
                                           input_sampled[1]));
      end
    end

  always @(vrf_reset_tb.closing) begin
    $display("%m: %0d output changes, %0d samples in reset, %0d samples out of reset, %0d of them with d at 1",
             changes, reset_samples, transfer_samples, ones);
    if (changes == 0 || reset_samples == 0 || ones == 0)
      vrf_reset_tb.fail($sformatf("%m: %0d output changes, %0d samples in reset and %0d samples of d at 1",
                                  changes, reset_samples, ones));
  end

endmodule

// Register file contents are not reset, so every register that an
// operation reads here is loaded first.
module vrf_reset_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] op_bus = 'x;
  logic ld_valid = 1'bx;
  logic [255:0] ld_data = 'x;
  logic st_valid;
  logic [255:0] st_data;
  logic retry_req;
  logic [7:0] retry_tag;
  logic retry_st_req;
  logic [7:0] retry_st_tag;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  vrf_top dut (.*);

  bind vrf_reset_sync vrf_reset_sync_probe u_probe (.clk, .rst_n, .scan_mode, .rst_sync_n);
  bind vrf_reset_dist vrf_reset_dist_probe u_probe (.scan_mode, .column_rst);
  bind vrf_sync2 vrf_sync2_probe u_probe (.clk, .reset_n(vrf_reset_tb.rst_reg_n), .scan_mode(vrf_reset_tb.scan_mode),
                                         .d, .q);

  // plusargs in ps, read where each is used
  function automatic int plusarg_ps(input string name, input int default_value);
    int value;
    if (!$value$plusargs({name, "=%d"}, value))
      value = default_value;
    return value;
  endfunction

  // 1.2 GHz core clock, which may start late, and the register clock on its own phase
  initial begin
    #(plusarg_ps("core_clock_delay", 0) / 1000.0);
    forever begin
      #0.416 clk = 1'b1;
      #0.417 clk = 1'b0;
    end
  end

  initial begin
    realtime half_period;
    half_period = plusarg_ps("reg_period", 10000) / 2000.0;
    #3.1;
    forever #half_period clk_reg = ~clk_reg;
  end

  int failures = 0;
  int probes = 0;
  int sync_changes = 0;
  int sync_samples = 0;
  int sync2_probes = 0;
  int sync2_instances = 0;
  int sync2_changes = 0;
  int sync2_samples = 0;
  event closing;
  int core_samples = 0;
  int port_samples = 0;
  bit core_checked = 0;
  bit port_checked = 0;
  int stores_seen = 0;
  bit [255:0] store_expected;
  bit port_cleared = 0;
  int cleared_samples = 0;
  bit core_clock_started = 0;
  int reg_edges_before_clk = 0;
  int abandoned = 0;
  int abandoned_phases[4] = '{default: 0};

  task automatic fail(input string message);
    if (failures < 10)
      $display("error at %0.3f ns: %s", $realtime, message);
    failures++;
  endtask

  // control outputs at every core edge once the core reset has acted
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({st_valid, retry_req, retry_tag, retry_st_req, retry_st_tag}))
        fail($sformatf("st_valid %b retry_req %b retry_tag %h retry_st_req %b retry_st_tag %h",
                       st_valid, retry_req, retry_tag, retry_st_req, retry_st_tag));
      if (st_valid === 1'b1) begin
        stores_seen++;
        if (st_data !== store_expected)
          fail($sformatf("st_data %h, expected %h", st_data, store_expected));
      end
      if (retry_req === 1'b1 || retry_st_req === 1'b1)
        fail("retry requested with no injection armed");
    end
  end

  // register port outputs at every register edge once its reset has acted
  always @(negedge clk_reg) begin
    if (port_checked) begin
      port_samples++;
      if ($isunknown({reg_ack, reg_rdata}))
        fail($sformatf("reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
    if (port_cleared) begin
      cleared_samples++;
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        fail($sformatf("reg_ack %b reg_rdata %h after a register port reset, before a new request", reg_ack,
                       reg_rdata));
    end
  end

  // reg_ack and reg_rdata read 0 from the third clk_reg edge after the fall
  // of rst_reg_n until the master raises reg_req again
  always @(negedge rst_reg_n) begin
    port_cleared = 0;
    repeat (3) @(posedge clk_reg);
    port_cleared = reg_req === 1'b0;
  end

  always @(posedge reg_req)
    port_cleared = 0;

  // clk_reg edges before the first clk edge
  always @(posedge clk)
    core_clock_started = 1;

  always @(posedge clk_reg)
    if (!core_clock_started)
      reg_edges_before_clk++;

  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] data,
                          output bit [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack held after address %h", address));
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic check_read(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] expected);
    bit [31:0] data;
    transfer(1'b0, address, '0, data);
    if ((data & mask) !== expected)
      fail($sformatf("register %h read %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  // A read of INJ_WB, which holds 0, abandoned by rst_reg_n the given number
  // of clk edges after reg_req rises. The master follows the handshake until
  // the reset falls, lowers reg_req with it, and reads ID as soon as the
  // reset ends, so a leftover acknowledge would return the wrong data.
  task automatic abandoned_transfer(input int cycles, input int reg_period, input bit core_too);
    fork
      begin
        bit [31:0] ignored;
        transfer(1'b0, 8'h01, '0, ignored);
        forever @(posedge clk_reg);
      end
      begin
        @(posedge reg_req);
        repeat (cycles) @(posedge clk);
        #($urandom_range(832, 1) / 1000.0);
      end
    join_any
    disable fork;
    abandoned++;
    abandoned_phases[{reg_req, reg_ack}]++;
    reg_req = 1'b0;
    reg_addr = '0;
    rst_reg_n = 1'b0;
    if (core_too)
      rst_n = 1'b0;
    fork
      if (core_too)
        #(($urandom_range(832, 0) + 1666) / 1000.0) rst_n = 1'b1;
      #(($urandom_range(reg_period - 1, 0) + 2 * reg_period) / 1000.0) rst_reg_n = 1'b1;
    join
    check_read(8'h00, 32'hffff_ff00, 32'h5652_0100);
  endtask

  // one operation word for one core cycle
  task automatic issue(input bit [63:0] word, input bit load_valid, input bit [255:0] load_data);
    @(negedge clk);
    op_bus = word;
    ld_valid = load_valid;
    ld_data = load_data;
    @(negedge clk);
    op_bus = '0;
    ld_valid = 1'b0;
    ld_data = '0;
  endtask

  function automatic bit [63:0] load_word(input bit [6:0] register);
    bit [63:0] word = '0;
    word[39] = 1'b1;
    word[46:40] = register;
    return word;
  endfunction

  function automatic bit [63:0] permute_word(input bit [6:0] source, input bit [6:0] index,
                                             input bit [6:0] destination, input bit [7:0] tag);
    bit [63:0] word = '0;
    word[0] = 1'b1;
    word[10:4] = source;
    word[17:11] = index;
    word[24:18] = destination;
    word[38:31] = tag;
    return word;
  endfunction

  function automatic bit [63:0] store_word(input bit [6:0] register, input bit [7:0] tag);
    bit [63:0] word = '0;
    word[47] = 1'b1;
    word[54:48] = register;
    word[62:55] = tag;
    return word;
  endfunction

  initial begin
    bit [255:0] data;
    bit [255:0] index;
    int core_clock_delay;
    int reg_period;
    int transfers;

    core_clock_delay = plusarg_ps("core_clock_delay", 0);
    reg_period = plusarg_ps("reg_period", 10000);
    transfers = plusarg_ps("abandoned_transfers", 0);

    // Both resets fall 100 ps after time 0, before the first edge of either
    // clock. rst_n is low for two clk periods, from before E1 to between E2
    // and E3, and the control outputs are defined from E5 on. The operation
    // inputs stay unknown until then, because idle inputs would clear every
    // pipeline valid bit by E4 and hide a flop that has lost its reset.
    // rst_reg_n is low for two clk_reg periods, and reg_ack and reg_rdata
    // are defined from the third clk_reg edge after it falls. A late core
    // clock moves both releases, because each reset must stay low for its
    // minimum length after clk starts.
    #0.1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #((core_clock_delay + 1666) / 1000.0) rst_n = 1'b1;
      #((core_clock_delay + 2 * reg_period) / 1000.0) rst_reg_n = 1'b1;
      begin
        repeat (3) @(posedge clk_reg);
        port_checked = 1;
      end
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        $display("after E4: st_valid %b retry_req %b retry_st_req %b", st_valid, retry_req, retry_st_req);
        @(posedge clk);
        core_checked = 1;
        @(negedge clk);
        op_bus = '0;
        ld_valid = 1'b0;
        ld_data = '0;
      end
    join
    $display("clk starts after %0d clk_reg edges, clk_reg period %0d ps", reg_edges_before_clk, reg_period);

    repeat (IDLE_CYCLES) @(posedge clk);

    // register port
    check_read(8'h00, 32'hffff_ff00, 32'h5652_0100);
    check_read(8'h01, 32'hffff_ffff, 32'h0);
    write_register(8'h01, 32'h0000_02a5);
    check_read(8'h01, 32'hffff_ffff, 32'h0000_02a5);
    write_register(8'h01, 32'h0);
    check_read(8'h01, 32'hffff_ffff, 32'h0);
    write_register(8'h04, 32'h0000_01c3);
    check_read(8'h04, 32'hffff_ffff, 32'h0000_01c3);
    write_register(8'h04, 32'h0);
    check_read(8'h08, 32'hffff_ffff, 32'h0);
    check_read(8'h10, 32'hffff_ffff, 32'h0);

    // load two registers, permute them into a third and store it
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      data[8 * byte_index +: 8] = 8'(37 * byte_index + 11);
      index[8 * byte_index +: 8] = 8'(31 - byte_index);
    end
    for (int byte_index = 0; byte_index < 32; byte_index++)
      store_expected[8 * byte_index +: 8] = data[8 * (31 - byte_index) +: 8];
    issue(load_word(7'd5), 1'b1, data);
    issue(load_word(7'd6), 1'b1, index);
    repeat (2) @(posedge clk);
    issue(permute_word(7'd5, 7'd6, 7'd7, 8'h3c), 1'b0, '0);
    repeat (8) @(posedge clk);
    issue(store_word(7'd7, 8'h5a), 1'b0, '0);
    repeat (20) @(posedge clk);
    if (stores_seen != 1)
      fail($sformatf("%0d stores seen, expected 1", stores_seen));

    // rst_n alone, rst_reg_n alone and both, each at its minimum length and
    // up to one period more, from random points of its clock's period
    for (int pulse = 0; pulse < 12; pulse++) begin
      fork
        if (pulse % 3 != 1) begin
          @(posedge clk);
          #($urandom_range(832, 1) / 1000.0);
          rst_n = 1'b0;
          #(($urandom_range(832, 0) + 1666) / 1000.0);
          rst_n = 1'b1;
        end
        if (pulse % 3 != 0) begin
          @(posedge clk_reg);
          #($urandom_range(reg_period - 1, 1) / 1000.0);
          rst_reg_n = 1'b0;
          #(($urandom_range(reg_period - 1, 0) + 2 * reg_period) / 1000.0);
          rst_reg_n = 1'b1;
        end
      join
      repeat (40 * reg_period / 10000) @(posedge clk);
    end

    // rst_reg_n falls in the middle of a read, one clk cycle later each time
    // and at a random point of that cycle, so that it meets every step of
    // the handshake. Every third time rst_n falls with it.
    for (int transfer_index = 0; transfer_index < transfers; transfer_index++)
      abandoned_transfer(transfer_index * reg_period / 10000, reg_period, transfer_index % 3 == 2);
    if (transfers > 0) begin
      $display("%0d transfers abandoned: %0d with reg_req high and reg_ack low, %0d with both high, %0d with reg_req low and reg_ack high, %0d with both low",
               abandoned, abandoned_phases[2], abandoned_phases[3], abandoned_phases[1], abandoned_phases[0]);
      if (abandoned != transfers || abandoned_phases[1] == 0 || abandoned_phases[2] == 0 || abandoned_phases[3] == 0)
        fail($sformatf("%0d of %0d transfers abandoned, and not at every step of the handshake", abandoned,
                       transfers));
    end
    check_read(8'h00, 32'hffff_ff00, 32'h5652_0100);
    issue(store_word(7'd7, 8'h5b), 1'b0, '0);
    repeat (20) @(posedge clk);
    if (stores_seen != 2)
      fail($sformatf("%0d stores seen after the reset pulses, expected 2", stores_seen));
    // three synchronizers and the distribution
    if (probes != 4 || sync_changes == 0 || sync_samples == 0)
      fail($sformatf("%0d reset probes bound, expected 4, with %0d synchronizer output changes and %0d samples",
                     probes, sync_changes, sync_samples));

    // one request or acknowledge probe for every vrf_sync2 of the design
    -> closing;
    #1;
    if (!$value$plusargs("sync2_instances=%d", sync2_instances) || sync2_instances <= 0)
      fail("no count of vrf_sync2 instances given (+sync2_instances)");
    else if (sync2_probes != sync2_instances || sync2_changes == 0 || sync2_samples == 0)
      fail($sformatf("%0d vrf_sync2 probes bound for %0d instances, with %0d output changes and %0d samples",
                     sync2_probes, sync2_instances, sync2_changes, sync2_samples));

    if (failures > 0 || core_samples == 0 || port_samples == 0) begin
      $display("FAIL reset: %0d errors in %0d core and %0d register port samples", failures, core_samples,
               port_samples);
      $fatal(1);
    end
    $display("PASS reset: control outputs known at %0d core and %0d register port edges, %0d synchronizer output changes and %0d samples checked, %0d vrf_sync2 output changes and %0d samples checked, %0d register port edges cleared after a reset",
             core_samples, port_samples, sync_changes, sync_samples, sync2_changes, sync2_samples, cleared_samples);
    $finish;
  end

endmodule
