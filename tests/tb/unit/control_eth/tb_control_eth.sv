// Ethernet register path of the control unit, driven by an RGMII host
`timescale 1ns / 1ps

module tb_control_eth;
  import fsc_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef logic [31:0] words_t[$];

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

  logic sys_reset = 1'b1, osc_reset = 1'b1, dac_reset = 1'b0, loop_reset = 1'b0, sram_reset = 1'b0;
  logic pll_locked = 1'b1;

  // Device under test
  localparam logic [47:0] BOARD_MAC = 48'h02_46_53_43_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0_A8_01_32;
  localparam logic [15:0] BOARD_PORT = 16'd7301;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_99;
  localparam logic [31:0] HOST_IP   = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam int PHY_RESET_CYCLES = 16;

  logic                  fault_latched, beam_kill;
  cfg_t                  cfg;
  logic                  job_start, beam_request;
  logic                  tbl_switch_valid, tbl_switch_bank;
  logic [15:0]           tbl_switch_stripe;
  logic                  tblw_valid, tblw_ready = 1'b0;
  logic [19:0]           tblw_addr;
  logic [31:0]           tblw_data;
  logic                  tblr_valid, tblr_ready = 1'b0;
  logic [19:0]           tblr_addr;
  logic                  tblr_rsp_valid = 1'b0;
  logic [31:0]           tblr_rsp_data = '0;
  logic                  tblr_rsp_perr = 1'b0;
  logic                  capture_write, capture_read;
  logic [7:0]            capture_address;
  logic [31:0]           capture_wdata;
  logic [FAULT_BITS-1:0] fault_event;
  logic                  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]            rgmii_rxd, rgmii_txd;
  logic                  phy_reset_n, flash_cs_n, flash_mosi, reconfig_n;

  control #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .sys_clk, .sys_reset, .flash_reset(sys_reset), .osc_clk, .osc_reset, .dac_sclk, .dac_reset, .pll_locked,
    .shot_sclk, .shot_fault_pulse('0), .ifm_fault_pulse('0),
    .loop_clk, .loop_reset, .loop_fault_pulse('0), .sram_clk, .sram_reset, .sram_fault_pulse('0),
    .dac_fault_pulse('0), .fault_latched, .beam_kill, .cfg, .job_start, .beam_request,
    .tbl_switch_valid, .tbl_switch_bank, .tbl_switch_stripe,
    .tblw_valid, .tblw_ready, .tblw_addr, .tblw_data,
    .tblr_valid, .tblr_ready, .tblr_addr, .tblr_rsp_valid, .tblr_rsp_data, .tblr_rsp_perr,
    .ring_high_water_gray(18'h0_0003),
    .capture_write, .capture_read, .capture_address, .capture_wdata, .capture_rdata(32'h0),
    .fault_event,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .phy_reset_n,
    .boot_status(), .flash_cs_n, .flash_mosi, .flash_miso(1'b0), .reconfig_n
  );

  rgmii_host host (.*);

  // SRAM host port: random stalls, read data a few cycles later in request order
  logic [19:0] table_writes_addr [$];
  logic [31:0] table_writes_data [$];
  logic [19:0] reads_pending [$];
  logic [19:0] parity_error_address = 20'hF_FFFF;
  int          job_starts = 0;
  int          switches   = 0;

  function automatic logic [31:0] sram_data(input logic [19:0] address);
    return {address[11:0], ~address[19:0]} ^ 32'h5A5A_0000;
  endfunction

  always @(posedge sys_clk) begin
    if (tblw_valid && tblw_ready) begin
      table_writes_addr.push_back(tblw_addr);
      table_writes_data.push_back(tblw_data);
    end
    if (tblr_valid && tblr_ready) reads_pending.push_back(tblr_addr);
    tblw_ready <= ($urandom_range(99) < 60);
    tblr_ready <= ($urandom_range(99) < 60);
    if (reads_pending.size() != 0 && $urandom_range(99) < 50) begin
      logic [19:0] address;
      address = reads_pending.pop_front();
      tblr_rsp_valid <= 1'b1;
      tblr_rsp_data  <= sram_data(address);
      tblr_rsp_perr  <= (address == parity_error_address);
    end else begin
      tblr_rsp_valid <= 1'b0;
    end
    if (job_start) job_starts++;
    if (tbl_switch_valid) switches++;
  end

  // Frame building
  function automatic void put16(inout bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(inout bytes_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(inout bytes_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i + 1 < header.size(); i += 2) sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic bytes_t udp_frame(input words_t payload, input logic [47:0] destination = BOARD_MAC,
                                       input bit fragment = 1'b0);
    bytes_t frame;
    bytes_t header;
    logic [15:0] checksum;
    put48(frame, destination);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    header.push_back(8'h45);
    header.push_back(8'h00);
    put16(header, 16'(20 + 8 + 4 * payload.size()));
    put16(header, 16'h1234);
    put16(header, fragment ? 16'h2000 : 16'h4000);
    header.push_back(8'd64);
    header.push_back(8'd17);
    put16(header, 16'h0000);
    put32(header, HOST_IP);
    put32(header, BOARD_IP);
    checksum = ip_checksum(header);
    header[10] = checksum[15:8];
    header[11] = checksum[7:0];
    foreach (header[i]) frame.push_back(header[i]);
    put16(frame, HOST_PORT);
    put16(frame, BOARD_PORT);
    put16(frame, 16'(8 + 4 * payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) put32(frame, payload[i]);
    return frame;
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target_ip);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    return frame;
  endfunction

  function automatic logic [47:0] get48(input bytes_t frame, input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3], frame[at + 4], frame[at + 5]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t frame, input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
  endfunction

  function automatic logic [15:0] get16(input bytes_t frame, input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  // Wait for the next board frame; false after the time-out
  task automatic next_frame(output bytes_t frame, output bit got, input int timeout_ns = 40000);
    int waited;
    waited = 0;
    got = 1'b0;
    while (host.received.size() == 0 && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    if (host.received.size() == 0) return;
    frame = host.received.pop_front();
    check(host.received_fcs_ok.pop_front(), "reply FCS");
    check(host.received_preamble_ok.pop_front(), "reply preamble and SFD");
    check(frame.size() >= 60, $sformatf("reply of %0d bytes, shorter than the minimum frame", frame.size()));
    got = 1'b1;
  endtask

  // One UDP request and its reply payload
  int requests_answered = 0;

  task automatic transact(input words_t request, output words_t reply, output bit got, input string what,
                          input bit send = 1'b1);
    bytes_t frame;
    bytes_t header;
    int     length;
    if (send) host.send_frame(udp_frame(request));
    next_frame(frame, got);
    check(got, $sformatf("%s: no reply", what));
    reply.delete();
    if (!got) return;
    requests_answered++;
    check(get48(frame, 0) == HOST_MAC && get48(frame, 6) == BOARD_MAC && get16(frame, 12) == 16'h0800,
          $sformatf("%s: reply Ethernet header", what));
    header = frame[14:33];
    check(frame[14] == 8'h45 && frame[23] == 8'd17 && ip_checksum(header) == 16'h0000,
          $sformatf("%s: reply IPv4 header or checksum", what));
    check(get32(frame, 26) == BOARD_IP && get32(frame, 30) == HOST_IP, $sformatf("%s: reply IP addresses", what));
    check(get16(frame, 34) == BOARD_PORT && get16(frame, 36) == HOST_PORT, $sformatf("%s: reply UDP ports", what));
    length = get16(frame, 38);
    check(length >= 8 && 34 + length <= frame.size() && get16(frame, 16) == 20 + length,
          $sformatf("%s: reply UDP length %0d", what, length));
    for (int at = 42; at + 3 < 34 + length && at + 3 < frame.size(); at += 4) reply.push_back(get32(frame, at));
  endtask

  // Request words with the opcode and count, and the expected echo in the reply
  function automatic words_t request_words(input logic [31:0] number, input logic [7:0] opcode,
                                           input int count, input logic [31:0] address, input words_t data);
    words_t words;
    words.push_back(number);
    words.push_back({opcode, 8'h00, 16'(count)});
    words.push_back(address);
    foreach (data[i]) words.push_back(data[i]);
    return words;
  endfunction

  task automatic register_access(input logic [31:0] number, input logic [7:0] opcode, input int count,
                                 input logic [31:0] address, input words_t data, input logic [31:0] status,
                                 output words_t result, input string what, input bit send = 1'b1);
    words_t reply;
    bit     got;
    int     data_words;
    transact(request_words(number, opcode, count, address, data), reply, got, what, send);
    result.delete();
    if (!got) return;
    data_words = (status == 0 && (opcode == 8'h01 || opcode == 8'h04)) || status == 32'h0300_0000 ? count : 0;
    check(reply.size() == 4 + data_words,
          $sformatf("%s: reply of %0d words, expected %0d", what, reply.size(), 4 + data_words));
    if (reply.size() < 4) return;
    check(reply[0] == number && reply[1] == {opcode | 8'h80, 8'h00, 16'(count)} && reply[2] == address,
          $sformatf("%s: reply echo %h %h %h", what, reply[0], reply[1], reply[2]));
    check(reply[reply.size() - 1] == status,
          $sformatf("%s: status %h, expected %h", what, reply[reply.size() - 1], status));
    for (int i = 3; i < reply.size() - 1; i++) result.push_back(reply[i]);
  endtask

  // Reply FIFO peak, and the first received byte offered to the engine after a sys_clk reset
  int tx_level_peak = 0;
  int cycles_after_reset = 0;
  int first_byte_cycle = -1;

  always @(posedge sys_clk) begin
    if (int'(dut.tx_fifo_level) > tx_level_peak) tx_level_peak = int'(dut.tx_fifo_level);
    if (sys_reset) begin
      cycles_after_reset <= 0;
      first_byte_cycle   <= -1;
    end else begin
      cycles_after_reset <= cycles_after_reset + 1;
      if (dut.rx_pop_valid && first_byte_cycle < 0) first_byte_cycle <= cycles_after_reset;
    end
  end

  task automatic sys_cycles(input int count);
    repeat (count) @(posedge sys_clk);
    #0.3;
  endtask

  initial begin
    words_t result;
    words_t data;
    words_t reply;
    bytes_t frame;
    bit     got;
    int     starts_before;
    int     rejects_before;
    logic [31:0] number;

    sys_cycles(10);
    sys_reset = 1'b0;
    osc_reset = 1'b0;
    wait (phy_reset_n === 1'b1);
    sys_cycles(50);
    number = 32'h1000;

    // ARP
    host.send_frame(arp_request(BOARD_IP));
    next_frame(frame, got);
    check(got, "ARP: no reply");
    if (got) begin
      check(get48(frame, 0) == HOST_MAC && get48(frame, 6) == BOARD_MAC && get16(frame, 12) == 16'h0806,
            "ARP: reply Ethernet header");
      check(get16(frame, 14) == 16'h0001 && get16(frame, 16) == 16'h0800 && get16(frame, 20) == 16'h0002,
            "ARP: reply operation");
      check(get48(frame, 22) == BOARD_MAC && get32(frame, 28) == BOARD_IP, "ARP: sender addresses");
      check(get48(frame, 32) == HOST_MAC && get32(frame, 38) == HOST_IP, "ARP: target addresses");
    end
    host.send_frame(arp_request(32'hC0_A8_01_33));
    next_frame(frame, got, 10000);
    check(!got, "ARP for another address answered");

    // Identification
    data.delete();
    register_access(number++, 8'h01, 2, 32'h000, data, 32'h0, result, "READ ID");
    check(result.size() == 2 && result[0] == 32'h4653_4301 && result[1] == 32'h0002_0003,
          "READ ID: values");

    // Boot confirm
    // The READ above covers VERSION. MISO is held low, so the flash reads as
    // idle and its page as zeros.
    data = '{32'h0, 32'h4};
    register_access(number++, 8'h02, 2, 32'h040, data, 32'h0, result, "WRITE flash READ");
    data.delete();
    result = '{32'h1};
    for (int poll = 0; poll < 100 && result.size() == 1 && result[0][0]; poll++) begin
      sys_cycles(200);
      register_access(number++, 8'h01, 1, 32'h048, data, 32'h0, result, "READ FLASH_STATUS");
    end
    data = '{32'hC0DE_0000};
    register_access(number++, 8'h02, 1, 32'h080, data, 32'h0, result, "WRITE BOOT_CONFIRM");
    sys_cycles(8);
    check(dut.boot_status == 5'b01101, $sformatf("boot confirm: BOOT_CONFIRM bits %05b", dut.boot_status));

    // Reset values of the configuration registers
    register_access(number++, 8'h01, 6, 32'h018, data, 32'h0, result, "READ configuration");
    check(result.size() == 6 && result[0] == 1024 && result[1] == 16 && result[2] == 2 && result[3] == 0 &&
          result[4] == 32'hFFFE_0000 && result[5] == 32'h0001_FFFF,
          $sformatf("READ configuration: reset values %p", result));

    // Block write and its effect on cfg
    data = '{32'd2000, 32'd20, 32'd5, 32'd300};
    register_access(number++, 8'h02, 4, 32'h018, data, 32'h0, result, "WRITE configuration");
    sys_cycles(2);
    check(cfg.pitch == 2000 && cfg.margin == 20 && cfg.columns == 5 && cfg.table_count == 300,
          $sformatf("WRITE configuration: cfg %0d %0d %0d %0d", cfg.pitch, cfg.margin, cfg.columns, cfg.table_count));
    data.delete();
    register_access(number++, 8'h01, 4, 32'h018, data, 32'h0, result, "READ configuration back");
    check(result.size() == 4 && result[0] == 2000 && result[1] == 20 && result[2] == 5 && result[3] == 300,
          "READ configuration back: values");

    // Table switch event
    data = '{32'h0001_0007};
    register_access(number++, 8'h02, 1, 32'h030, data, 32'h0, result, "WRITE TABLE_SWITCH");
    sys_cycles(2);
    check(switches == 1 && tbl_switch_bank == 1'b1 && tbl_switch_stripe == 16'd7,
          $sformatf("TABLE_SWITCH: %0d pulses, bank %0d, stripe %0d", switches, tbl_switch_bank, tbl_switch_stripe));
    data.delete();
    register_access(number++, 8'h01, 1, 32'h030, data, 32'h0, result, "READ TABLE_SWITCH");
    check(result.size() == 1 && result[0] == 32'h0001_0007, "READ TABLE_SWITCH: last write");

    // A retried write with the same number number is answered but not executed
    starts_before = job_starts;
    data = '{32'h1};
    register_access(32'h7777, 8'h02, 1, 32'h008, data, 32'h0, result, "WRITE job start");
    sys_cycles(2);
    check(job_starts == starts_before + 1, "job start: one pulse");
    register_access(32'h7777, 8'h02, 1, 32'h008, data, 32'h0001_0000, result, "WRITE job start repeated");
    sys_cycles(2);
    check(job_starts == starts_before + 1, "job start repeated: executed again");
    data.delete();
    register_access(32'h7777, 8'h01, 1, 32'h000, data, 32'h0, result, "READ with a repeated sequence number");
    check(result.size() == 1 && result[0] == 32'h4653_4301, "READ with a repeated sequence number: value");
    data = '{32'h1};
    register_access(32'h7778, 8'h02, 1, 32'h008, data, 32'h0, result, "WRITE job start, new number");
    sys_cycles(2);
    check(job_starts == starts_before + 2, "job start with a new sequence number: one more pulse");

    // Table write, every word on the SRAM host port in order
    data.delete();
    for (int i = 0; i < 37; i++) data.push_back($urandom());
    table_writes_addr.delete();
    table_writes_data.delete();
    register_access(number++, 8'h03, 37, 32'h1_0020, data, 32'h0, result, "TABLE_WRITE");
    check(table_writes_addr.size() == 37, $sformatf("TABLE_WRITE: %0d words written", table_writes_addr.size()));
    foreach (table_writes_addr[i])
      check(i < 37 && table_writes_addr[i] == 20'h1_0020 + i && table_writes_data[i] == data[i],
            $sformatf("TABLE_WRITE: word %0d at %h = %h", i, table_writes_addr[i], table_writes_data[i]));

    // Table read, then one with a parity error
    data.delete();
    register_access(number++, 8'h04, 20, 32'h0_4000, data, 32'h0, result, "TABLE_READ");
    foreach (result[i])
      check(result[i] == sram_data(20'h0_4000 + i), $sformatf("TABLE_READ: word %0d = %h", i, result[i]));
    parity_error_address = 20'h0_4105;
    register_access(number++, 8'h04, 8, 32'h0_4100, data, 32'h0300_0000, result, "TABLE_READ parity");
    parity_error_address = 20'hF_FFFF;

    // Bad requests
    register_access(number++, 8'h07, 1, 32'h000, data, 32'h0100_0000, result, "unknown opcode");
    register_access(number++, 8'h01, 0, 32'h000, data, 32'h0200_0000, result, "count 0");
    register_access(number++, 8'h01, 257, 32'h000, data, 32'h0200_0000, result, "count 257");
    data = '{32'd1500};
    register_access(number++, 8'h02, 3, 32'h018, data, 32'h0200_0000, result, "short payload");
    sys_cycles(2);
    check(cfg.pitch == 2000, "short payload: executed");
    data.delete();
    register_access(number++, 8'h01, 2, 32'h0F0, data, 32'h0, result, "READ unmapped");
    check(result.size() == 2 && result[0] == 0 && result[1] == 0, "READ unmapped: not zero");

    // Dropped frames: bad FCS, another MAC address, a fragment
    data.delete();
    register_access(number++, 8'h01, 1, 32'h03C, data, 32'h0, result, "READ NET_REJECTS");
    rejects_before = result.size() == 1 ? result[0] : -1;
    data = '{32'd3000};
    host.send_frame(udp_frame(request_words(number++, 8'h02, 1, 32'h018, data)), 1'b1);
    next_frame(frame, got, 20000);
    check(!got, "bad FCS: answered");
    host.send_frame(udp_frame(request_words(number++, 8'h02, 1, 32'h018, data), 48'h02_46_53_43_00_02));
    next_frame(frame, got, 20000);
    check(!got, "other MAC address: answered");
    host.send_frame(udp_frame(request_words(number++, 8'h02, 1, 32'h018, data), BOARD_MAC, 1'b1));
    next_frame(frame, got, 20000);
    check(!got, "fragment: answered");
    sys_cycles(2);
    check(cfg.pitch == 2000, "dropped frame: executed");
    data.delete();
    register_access(number++, 8'h01, 2, 32'h038, data, 32'h0, result, "READ NET_REQUESTS and NET_REJECTS");
    check(result.size() == 2 && result[1] == rejects_before + 3,
          $sformatf("NET_REJECTS %0d, expected %0d", result.size() == 2 ? result[1] : -1, rejects_before + 3));
    check(result.size() == 2 && result[0] == requests_answered - 1,
          $sformatf("NET_REQUESTS %0d, expected %0d", result.size() == 2 ? result[0] : -1, requests_answered - 1));

    // A sys_clk reset in mid-frame loses that request only, and the first request after it works
    fork
      begin
        #300;
        sys_reset = 1'b1;
        sys_cycles(4);
        sys_reset = 1'b0;
      end
    join_none
    host.send_frame(udp_frame(request_words(number++, 8'h02, 1, 32'h018, data)));
    wait (phy_reset_n === 1'b1);
    next_frame(frame, got, 2000);
    check(!got, "request cut by a reset: answered");
    data.delete();
    register_access(number++, 8'h01, 1, 32'h018, data, 32'h0, result, "READ after reset");
    check(result.size() == 1 && result[0] == 1024, "READ after reset: PITCH not back to its reset value");

    // A request whose first byte reaches the engine right after a sys_clk reset
    // The receiver leaves reset PHY_RESET_CYCLES after the rest of the unit,
    // so with this bench's short PHY reset a frame whose preamble meets the
    // receiver's reset release is offered to the engine well inside 64 cycles.
    sys_cycles(20);
    sys_reset = 1'b1;
    sys_cycles(4);
    sys_reset = 1'b0;
    $display("sys_clk reset released at %0t, a request follows", $realtime);
    sys_cycles(PHY_RESET_CYCLES - 2);
    register_access(number++, 8'h01, 1, 32'h018, data, 32'h0, result, "READ as the receiver leaves reset");
    check(result.size() == 1 && result[0] == 1024, "READ as the receiver leaves reset: PITCH");
    check(first_byte_cycle >= 0 && first_byte_cycle < 64,
          $sformatf("first byte offered to the engine %0d cycles after the reset, expected fewer than 64",
                    first_byte_cycle));
    $display("first byte after the reset offered to the engine in cycle %0d after it", first_byte_cycle);

    // Reply FIFO filled behind a stopped transmitter
    // On the wire the engine never outruns the transmitter, so the FIFO fills
    // only if the transmitter stops, which its held frame start stands in for.
    // READs of 104, 104, 256 and 1 words follow. The first two replies (474
    // bytes each) leave 947 bytes in the FIFO, one under the 948 at which
    // tx_room is still set, because the transmitter's input register holds
    // one byte. The third (1,082) takes the FIFO to 2,029 of its 2,048, and
    // the fourth must wait until the transmitter runs again.
    begin
      int counts [4];
      int waited;
      counts = '{104, 104, 256, 1};
      $display("reply FIFO peak with the transmitter running: %0d bytes", tx_level_peak);
      tx_level_peak = 0;
      force dut.transmitter.frame_start = 1'b0;
      data.delete();
      for (int i = 0; i < 4; i++) host.send_frame(udp_frame(request_words(number + i, 8'h01, counts[i], 32'h000, data)));
      waited = 0;
      while (dut.tx_fifo_level != 12'd2029 && waited < 20000) begin
        sys_cycles(1);
        waited++;
      end
      sys_cycles(2000);
      check(tx_level_peak == 2029 && dut.tx_fifo_level == 12'd2029,
            $sformatf("stopped transmitter: reply FIFO at %0d bytes, peak %0d, expected 2029", dut.tx_fifo_level,
                      tx_level_peak));
      check(host.received.size() == 0, "stopped transmitter: a frame was sent");
      $display("stopped transmitter: reply FIFO peak %0d bytes", tx_level_peak);
      release dut.transmitter.frame_start;
      for (int i = 0; i < 4; i++) begin
        register_access(number++, 8'h01, counts[i], 32'h000, data, 32'h0, result,
                        $sformatf("reply %0d behind the stopped transmitter", i), 1'b0);
        check(result.size() == counts[i] && result[0] == 32'h4653_4301,
              $sformatf("reply %0d behind the stopped transmitter: ID", i));
      end
    end

    sys_cycles(100);
    check(host.received.size() == 0, "frames left over");
    check(host.tx_errors == 0, "transmit error code on TX_CTL");
    $display("%0d passed, %0d failed", passed, failed);
`ifndef TB_COVERAGE
    if (failed != 0 || passed == 0) $fatal(1, "control Ethernet testbench failed");
`endif
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
