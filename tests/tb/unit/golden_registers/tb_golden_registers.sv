// The release 2.1 control unit answering at 0x080 to 0x0FC, where release 2.2 adds its registers, over RGMII
`timescale 1ns / 1ps

module tb_golden_registers;
  import fsc_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s (time %0t)", name, $realtime);
    end
  endfunction

  // Clocks
  logic sys_clk = 1'b0, osc_clk = 1'b0, dac_sclk = 1'b0;
  logic shot_sclk = 1'b0, loop_clk = 1'b0, sram_clk = 1'b0;

  always #4.0   sys_clk   = !sys_clk;
  always #3.226 osc_clk   = !osc_clk;
  always #4.1   dac_sclk  = !dac_sclk;
  always #4.0   shot_sclk = !shot_sclk;
  always #5.333 loop_clk  = !loop_clk;
  always #3.333 sram_clk  = !sram_clk;

  logic sys_reset = 1'b1, osc_reset = 1'b1;

  // Device under test, ports as at the release 2.1 commit
  logic                  fault_latched, beam_kill;
  cfg_t                  cfg;
  logic                  job_start, beam_request;
  logic                  tbl_switch_valid, tbl_switch_bank;
  logic [15:0]           tbl_switch_stripe;
  logic                  tblw_valid, tblr_valid;
  logic [19:0]           tblw_addr, tblr_addr;
  logic [31:0]           tblw_data;
  logic                  capture_write, capture_read;
  logic [7:0]            capture_address;
  logic [31:0]           capture_wdata;
  logic [31:0]           capture_rdata = '0;
  logic [FAULT_BITS-1:0] fault_event;
  logic                  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]            rgmii_rxd, rgmii_txd;
  logic                  phy_reset_n, mdc, mdio_out, mdio_oe;
  logic                  flash_cs_n, flash_mosi, reconfig_n;

  control #(.PHY_RESET_CYCLES(16)) dut (
    .sys_clk, .sys_reset, .flash_reset(sys_reset), .osc_clk, .osc_reset, .dac_sclk, .dac_reset(1'b0),
    .pll_locked(1'b1), .shot_sclk, .shot_fault_pulse('0), .ifm_fault_pulse('0), .loop_clk, .loop_reset(1'b0),
    .loop_fault_pulse('0), .sram_clk, .sram_reset(1'b0), .sram_fault_pulse('0), .dac_fault_pulse('0),
    .fault_latched, .beam_kill, .cfg, .job_start, .beam_request,
    .tbl_switch_valid, .tbl_switch_bank, .tbl_switch_stripe,
    .tblw_valid, .tblw_ready(1'b1), .tblw_addr, .tblw_data,
    .tblr_valid, .tblr_ready(1'b1), .tblr_addr, .tblr_rsp_valid(1'b0), .tblr_rsp_data('0), .tblr_rsp_perr(1'b0),
    .ring_high_water_gray(18'h0_0D2E),
    .capture_write, .capture_read, .capture_address, .capture_wdata, .capture_rdata, .fault_event,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .phy_reset_n,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .phy_int_n(1'b1),
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .reconfig_n
  );

  rgmii_host host (.*);

  // The capture unit answers with its own address, so an aliased read shows
  always @(posedge sys_clk) if (capture_read) capture_rdata <= 32'hCA97_0000 | 32'(capture_address);

  // Strobes leaving the control unit
  int capture_writes = 0, capture_reads = 0, job_starts = 0, switches = 0, table_accesses = 0;
  int flash_selects = 0, mdc_edges = 0, reconfigure_requests = 0;

  always @(posedge sys_clk) begin
    if (capture_write) capture_writes++;
    if (capture_read) capture_reads++;
    if (job_start) job_starts++;
    if (tbl_switch_valid) switches++;
    if (tblw_valid || tblr_valid) table_accesses++;
  end

  always @(negedge flash_cs_n) flash_selects++;
  always @(posedge mdc) mdc_edges++;
  always @(negedge reconfig_n) reconfigure_requests++;

  // Release 2.1 registers below 0x080, and the flash page buffer
  localparam logic [15:0] R_VERSION      = 16'h004;
  localparam logic [15:0] R_NET_REQUESTS = 16'h038;
  localparam logic [15:0] NEW_FIRST      = 16'h080;
  localparam logic [15:0] NEW_LAST       = 16'h0FC;
  localparam int          NEW_COUNT      = (NEW_LAST - NEW_FIRST) / 4 + 1;
  localparam logic [15:0] BUFFER         = 16'h200;

  logic [31:0] low_before [32];
  logic [31:0] low_after [32];
  logic [31:0] buffer_before [64];
  logic [31:0] buffer_after [64];
  int          requests_before, requests_after;

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    host.read_register(address, value, ok);
    check(ok, $sformatf("READ of %03h answered with status OK", address));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    bit ok;
    host.write_register(address, value, ok);
    check(ok, $sformatf("WRITE of %08h to %03h answered with status OK", value, address));
  endtask

  task automatic snapshot(output logic [31:0] low [32], output logic [31:0] buffer [64], output int requests);
    for (int i = 0; i < 32; i++) read(16'(4 * i), low[i]);
    requests = host.requests;
    for (int i = 0; i < 64; i++) read(BUFFER + 16'(4 * i), buffer[i]);
  endtask

  task automatic block(input logic [7:0] opcode, input logic [31:0] fill);
    bit ok;
    host.request_data.delete();
    if (opcode == 8'h02) for (int i = 0; i < NEW_COUNT; i++) host.request_data.push_back(fill);
    host.transact(opcode, {16'h0, NEW_FIRST}, NEW_COUNT, ok);
    check(ok, $sformatf("%s of %0d words from %03h answered with status OK", opcode == 8'h02 ? "WRITE" : "READ",
                        NEW_COUNT, NEW_FIRST));
    if (opcode == 8'h01) begin
      check(host.reply_words.size() == NEW_COUNT + 4,
            $sformatf("block READ reply has %0d words, %0d expected", host.reply_words.size(), NEW_COUNT + 4));
      for (int i = 0; i < NEW_COUNT && 3 + i < host.reply_words.size(); i++)
        check(host.reply_words[3 + i] === 32'h0,
              $sformatf("block READ: %03h reads %h, not zero", NEW_FIRST + 4 * i, host.reply_words[3 + i]));
    end
  endtask

  initial begin
    logic [31:0] value;
    int strobes_before [8];
    int strobes_after [8];

    repeat (20) @(posedge sys_clk);
    osc_reset = 1'b0;
    sys_reset = 1'b0;
    host.wait_link();

    read(R_VERSION, value);
    check(value == 32'h0002_0001, $sformatf("VERSION reads %h, release 2.1 is 00020001", value));

    // Every writable release 2.1 register away from its reset value
    write(16'h018, 32'h0000_07A3);
    write(16'h01C, 32'h0000_002B);
    write(16'h020, 32'h0000_000B);
    write(16'h024, 32'h0000_0ABC);
    write(16'h028, 32'hFFFF_CFC7);
    write(16'h02C, 32'h0000_D431);
    write(16'h030, 32'h0001_0042);
    write(16'h040, 32'h0012_3456);
    write(16'h050, 32'h04EF_BEEF);
    for (int i = 0; i < 64; i++) write(BUFFER + 16'(4 * i), 32'h6A09_E667 ^ (32'h0101_0101 * i));
    repeat (8) @(posedge sys_clk);

    snapshot(low_before, buffer_before, requests_before);
    strobes_before = '{capture_writes, capture_reads, job_starts, switches, table_accesses, flash_selects,
                       mdc_edges, reconfigure_requests};

    // Every address from 0x080 to 0x0FC, one at a time and as one block
    for (logic [15:0] address = NEW_FIRST; address <= NEW_LAST; address += 4) begin
      read(address, value);
      check(value === 32'h0, $sformatf("%03h reads %h before any write, not zero", address, value));
      write(address, 32'hFFFF_FFFF);
      write(address, 32'hC0DE_0000 | 32'(address));
      read(address, value);
      check(value === 32'h0, $sformatf("%03h reads %h after two writes, not zero", address, value));
    end
    block(8'h01, 32'h0);
    block(8'h02, 32'hC0DE_FFFF);
    block(8'h01, 32'h0);
    repeat (8) @(posedge sys_clk);

    strobes_after = '{capture_writes, capture_reads, job_starts, switches, table_accesses, flash_selects,
                      mdc_edges, reconfigure_requests};
    snapshot(low_after, buffer_after, requests_after);

    // Nothing of release 2.1 moved, apart from the request count itself
    for (int i = 0; i < 32; i++) begin
      if (16'(4 * i) == R_NET_REQUESTS)
        check(low_after[i] - low_before[i] == 32'(requests_after - requests_before),
              $sformatf("NET_REQUESTS rose by %0d over %0d requests", low_after[i] - low_before[i],
                        requests_after - requests_before));
      else
        check(low_after[i] === low_before[i],
              $sformatf("register %03h read %h before the accesses and %h after", 4 * i, low_before[i], low_after[i]));
    end
    for (int i = 0; i < 64; i++)
      check(buffer_after[i] === buffer_before[i],
            $sformatf("FLASH_BUFFER word %0d read %h before and %h after", i, buffer_before[i], buffer_after[i]));
    for (int i = 0; i < 8; i++)
      check(strobes_after[i] == strobes_before[i],
            $sformatf("%s went from %0d to %0d during the accesses",
                      i == 0 ? "capture writes" : i == 1 ? "capture reads" : i == 2 ? "job starts" :
                      i == 3 ? "table switches" : i == 4 ? "SRAM table accesses" : i == 5 ? "flash selects" :
                      i == 6 ? "MDC edges" : "reconfiguration requests", strobes_before[i], strobes_after[i]));
    check(reconfig_n === 1'b1, "reconfig_n stays high");

    // The snapshot itself must see the values written above
    check(low_before[6] == 32'h0000_07A3 && low_before[10] == 32'hFFFF_CFC7 && low_before[12] == 32'h0001_0042
          && buffer_before[63] == (32'h6A09_E667 ^ 32'h3F3F_3F3F),
          $sformatf("release 2.1 registers read back as written: PITCH %h, DEFL_MIN %h, TABLE_SWITCH %h, buffer word 63 %h",
                    low_before[6], low_before[10], low_before[12], buffer_before[63]));

    $display("%0d addresses from %03h to %03h, %0d requests", NEW_COUNT, NEW_FIRST, NEW_LAST, host.requests);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
