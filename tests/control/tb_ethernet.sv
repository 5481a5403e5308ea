// Ethernet register path of the control unit, from RGMII pins to RGMII pins
`timescale 1ns/1ps
module tb_ethernet;
  import fsc_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s (time %0t)", name, $time);
    end
  endtask

  localparam logic [47:0] BOARD_MAC = 48'h02_46_53_43_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0_A8_01_32;
  localparam logic [15:0] UDP_PORT  = 16'd7301;
  localparam logic [47:0] HOST_MAC  = 48'h00_1B_21_0A_0B_0C;
  localparam logic [31:0] HOST_IP   = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_PORT = 16'd40001;

  // Clocks
  // The PHY clock runs slightly slow against sys_clk so the crossing drifts.
  logic sys_clk = 0, osc_clk = 0, dac_sclk = 0, rgmii_rxc = 0;
  logic shot_sclk = 0, loop_clk = 0, sram_clk = 0;

  always #4.0    sys_clk   = ~sys_clk;
  always #4.013  rgmii_rxc = ~rgmii_rxc;
  always #3.226  osc_clk   = ~osc_clk;
  always #4.1    dac_sclk  = ~dac_sclk;
  always #4.0    shot_sclk = ~shot_sclk;
  always #5.333  loop_clk  = ~loop_clk;
  always #3.333  sram_clk  = ~sram_clk;

  logic sys_reset = 1, osc_reset = 1;

  // Unit under test
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 0;
  logic        rgmii_txc, rgmii_tx_ctl, phy_reset_n;
  logic [3:0]  rgmii_txd;
  logic        fault_latched, beam_kill, job_start, beam_request;
  logic        tbl_switch_valid, tbl_switch_bank;
  logic [15:0] tbl_switch_stripe;
  cfg_t        cfg;
  logic        tblw_valid, tblr_valid;
  logic        tblw_ready = 0, tblr_ready = 0;
  logic [19:0] tblw_addr, tblr_addr;
  logic [31:0] tblw_data;
  logic        tblr_rsp_valid = 0, tblr_rsp_perr = 0;
  logic [31:0] tblr_rsp_data = '0;
  logic        capture_write, capture_read;
  logic [7:0]  capture_address;
  logic [31:0] capture_wdata;
  logic [31:0] capture_rdata = '0;
  logic        link_read;
  logic [6:2]  link_address;
  logic [31:0] link_rdata = '0;
  logic [FAULT_BITS-1:0] fault_event;
  logic        flash_cs_n, flash_mosi, reconfig_n;
  logic [4:0]  boot_status;

  control #(.PHY_RESET_CYCLES(200), .TXC_DELAY_TAPS(0)) dut (
    .sys_clk, .sys_reset, .flash_reset(sys_reset), .osc_clk, .osc_reset, .dac_sclk, .dac_reset(1'b0), .pll_locked(1'b1),
    .shot_sclk, .shot_fault_pulse('0), .ifm_fault_pulse('0),
    .loop_clk, .loop_reset(1'b0), .loop_fault_pulse('0),
    .sram_clk, .sram_reset(1'b0), .sram_fault_pulse('0), .dac_fault_pulse('0),
    .fault_latched, .beam_kill,
    .cfg, .job_start, .beam_request, .tbl_switch_valid, .tbl_switch_bank, .tbl_switch_stripe,
    .tblw_valid, .tblw_ready, .tblw_addr, .tblw_data,
    .tblr_valid, .tblr_ready, .tblr_addr, .tblr_rsp_valid, .tblr_rsp_data, .tblr_rsp_perr,
    .ring_high_water_gray(18'h0),
    .capture_write, .capture_read, .capture_address, .capture_wdata, .capture_rdata, .fault_event,
    .boot_status, .link_read, .link_address, .link_rdata,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .phy_reset_n,
    .mdc(), .mdio_out(), .mdio_oe(), .mdio_in(1'b1), .phy_int_n(1'b1),
    .flash_cs_n, .flash_mosi, .flash_miso(1'b0), .reconfig_n
  );

  // Capture window stand-in: reads return a pattern of the offset on the
  // second cycle after the strobe, as the capture unit does, and writes are
  // logged
  logic [7:0]  capture_last_address;
  logic [31:0] capture_last_wdata;
  logic        capture_read_q = 1'b0;
  logic [7:0]  capture_read_address;
  int          capture_writes = 0;

  always @(posedge sys_clk) begin
    capture_read_q <= capture_read;
    if (capture_read) capture_read_address <= capture_address;
    if (capture_read_q) capture_rdata <= {24'hCA_97E0, capture_read_address};
    if (capture_write) begin
      capture_writes++;
      capture_last_address <= capture_address;
      capture_last_wdata   <= capture_wdata;
    end
  end

  // Link state window stand-in, answering on the third cycle after the
  // strobe as the link state unit does
  logic [1:0] link_read_q = '0;
  logic [6:2] link_read_address;

  always @(posedge sys_clk) begin
    link_read_q <= {link_read_q[0], link_read};
    if (link_read) link_read_address <= link_address;
    if (link_read_q[1]) link_rdata <= {24'h114E57, 1'b1, link_read_address, 2'b00};
  end

  // SRAM host port stand-in
  // Ready comes in bursts and read data returns a few cycles after the
  // request, with a parity error on one marked address.
  logic [31:0] sram [logic [19:0]];
  logic [19:0] parity_address = 20'hF_FFFF;
  bit          sram_stalled = 0;
  int          ready_phase = 0;
  logic [19:0] pending_address [$];
  int          response_delay = 0;
  logic [19:0] response_address;

  always @(posedge sys_clk) begin
    ready_phase <= (ready_phase + 1) % 5;
    tblw_ready  <= !sram_stalled && ready_phase != 2;
    tblr_ready  <= !sram_stalled && ready_phase != 3;
    if (tblw_valid && tblw_ready) sram[tblw_addr] = tblw_data;
    if (tblr_valid && tblr_ready) pending_address.push_back(tblr_addr);
    tblr_rsp_valid <= 0;
    if (pending_address.size() != 0) begin
      if (response_delay == 3) begin
        response_address = pending_address.pop_front();
        tblr_rsp_valid <= 1;
        tblr_rsp_data  <= sram.exists(response_address) ? sram[response_address] : 32'h0;
        tblr_rsp_perr  <= (response_address == parity_address);
        response_delay <= 0;
      end else begin
        response_delay <= response_delay + 1;
      end
    end
  end

  // Event pulses
  int job_starts = 0;
  int switches = 0;

  always @(posedge sys_clk) begin
    if (job_start) job_starts++;
    if (tbl_switch_valid) switches++;
  end

  // Frame building
  typedef logic [7:0] byte_queue_t [$];

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc;
    for (int i = 0; i < 8; i++) value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] frame_crc(input byte_queue_t frame);
    logic [31:0] crc = '1;
    foreach (frame[i]) crc = crc32_step(crc, frame[i]);
    return ~crc;
  endfunction

  function automatic void put16(ref byte_queue_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte_queue_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref byte_queue_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  function automatic logic [15:0] ip_checksum(input byte_queue_t frame, input int start);
    logic [31:0] sum = 0;
    for (int i = start; i < start + 20; i += 2) sum += {frame[i], frame[i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Pads to 60 bytes and appends the FCS
  function automatic void finish_frame(ref byte_queue_t frame, input bit bad_fcs);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = frame_crc(frame) ^ (bad_fcs ? 32'h1 : 32'h0);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endfunction

  typedef struct packed {
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [15:0] dst_port;
    logic [15:0] fragment;
    logic [7:0]  version_length;
    logic        bad_ip_sum;
    logic        bad_fcs;
    logic [7:0]  payload_trim;
  } frame_options_t;

  function automatic frame_options_t normal_options();
    frame_options_t options;
    options.dst_mac      = BOARD_MAC;
    options.dst_ip       = BOARD_IP;
    options.dst_port     = UDP_PORT;
    options.fragment     = 16'h4000;
    options.version_length = 8'h45;
    options.bad_ip_sum   = 0;
    options.bad_fcs      = 0;
    options.payload_trim = 0;
    return options;
  endfunction

  function automatic byte_queue_t request_frame(input logic [31:0] sequence_number,
                                                input logic [7:0] opcode, input logic [15:0] count,
                                                input logic [31:0] address, input logic [31:0] data [$],
                                                input frame_options_t options);
    byte_queue_t frame;
    byte_queue_t payload;
    logic [15:0] sum;
    put32(payload, sequence_number);
    put32(payload, {opcode, 8'h00, count});
    put32(payload, address);
    foreach (data[i]) put32(payload, data[i]);
    repeat (options.payload_trim) void'(payload.pop_back());

    put48(frame, options.dst_mac);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    put16(frame, {options.version_length, 8'h00});
    put16(frame, 16'(4 * options.version_length[3:0] + 8 + payload.size()));
    put16(frame, 16'h1234);
    put16(frame, options.fragment);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, options.dst_ip);
    // One option word of end-of-list bytes, which adds nothing to the checksum
    if (options.version_length == 8'h46) put32(frame, 32'h0);
    sum = ip_checksum(frame, 14) ^ (options.bad_ip_sum ? 16'h0100 : 16'h0000);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    put16(frame, HOST_PORT);
    put16(frame, options.dst_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    finish_frame(frame, options.bad_fcs);
    return frame;
  endfunction

  function automatic byte_queue_t arp_frame(input logic [47:0] dst_mac, input logic [31:0] target_ip);
    byte_queue_t frame;
    put48(frame, dst_mac);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put32(frame, 32'h0001_0800);
    put32(frame, 32'h0604_0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    finish_frame(frame, 0);
    return frame;
  endfunction

  // RGMII receive pins
  // The PHY delays its receive clock, so each nibble is set up a quarter
  // period before the edge that samples it.
  task automatic send_frame(input byte_queue_t frame, input int gap_bytes = 12);
    byte_queue_t line;
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    foreach (line[i]) begin
      @(negedge rgmii_rxc) #2 begin rgmii_rxd <= line[i][3:0]; rgmii_rx_ctl <= 1; end
      @(posedge rgmii_rxc) #2 begin rgmii_rxd <= line[i][7:4]; rgmii_rx_ctl <= 1; end
    end
    @(negedge rgmii_rxc) #2 begin rgmii_rxd <= 4'h0; rgmii_rx_ctl <= 0; end
    repeat (gap_bytes) @(posedge rgmii_rxc);
  endtask

  // RGMII transmit pins
  byte_queue_t replies [$];
  int          tx_errors = 0;

  initial begin
    byte_queue_t line;
    logic [7:0]  value;
    logic        enable, error_bit;
    forever begin
      @(posedge sys_clk) #2 begin value[3:0] = rgmii_txd; enable = rgmii_tx_ctl; end
      @(negedge sys_clk) #2 begin value[7:4] = rgmii_txd; error_bit = rgmii_tx_ctl ^ enable; end
      if (enable) begin
        line.push_back(value);
        if (error_bit) tx_errors++;
      end else if (line.size() != 0) begin
        replies.push_back(line);
        line = {};
      end
    end
  end

  // Takes the next reply within a time limit and checks its framing
  task automatic take_reply(output byte_queue_t frame, output bit arrived, input int limit_cycles = 30_000);
    byte_queue_t line;
    logic [31:0] fcs;
    arrived = 0;
    frame = {};
    for (int i = 0; i < limit_cycles && replies.size() == 0; i++) @(posedge sys_clk);
    if (replies.size() == 0) return;
    arrived = 1;
    line = replies.pop_front();
    for (int i = 0; i < 7; i++) if (line[i] != 8'h55) arrived = 0;
    if (line[7] != 8'hD5) arrived = 0;
    for (int i = 8; i < line.size() - 4; i++) frame.push_back(line[i]);
    fcs = frame_crc(frame);
    for (int i = 0; i < 4; i++) if (line[line.size() - 4 + i] != fcs[8*i +: 8]) arrived = 0;
    check(arrived, "reply preamble, SFD and FCS");
    check(frame.size() >= 60, "reply padded to 60 bytes");
  endtask

  function automatic logic [31:0] get32(input byte_queue_t frame, input int at);
    return {frame[at], frame[at+1], frame[at+2], frame[at+3]};
  endfunction

  function automatic logic [15:0] get16(input byte_queue_t frame, input int at);
    return {frame[at], frame[at+1]};
  endfunction

  function automatic logic [47:0] get48(input byte_queue_t frame, input int at);
    return {get16(frame, at), get32(frame, at + 2)};
  endfunction

  // One request and its reply; data holds the reply's read words and status is the status word
  logic [31:0] reply_data [$];
  logic [31:0] reply_status;

  task automatic transact(input logic [31:0] sequence_number, input logic [7:0] opcode,
                          input logic [15:0] count, input logic [31:0] address,
                          input logic [31:0] data [$], input string name,
                          input frame_options_t options = normal_options(), input int limit_cycles = 30_000);
    byte_queue_t reply;
    bit          arrived;
    int          words;
    send_frame(request_frame(sequence_number, opcode, count, address, data, options));
    take_reply(reply, arrived, limit_cycles);
    reply_data = {};
    reply_status = 32'hDEAD_BEEF;
    check(arrived, {name, ": reply arrives"});
    if (!arrived) return;
    check(get48(reply, 0) == HOST_MAC && get48(reply, 6) == BOARD_MAC && get16(reply, 12) == 16'h0800,
          {name, ": Ethernet header"});
    check(get16(reply, 14) == 16'h4500 && reply[23] == 8'd17 && ip_checksum(reply, 14) == 16'h0,
          {name, ": IPv4 header and checksum"});
    check(get32(reply, 26) == BOARD_IP && get32(reply, 30) == HOST_IP, {name, ": IP addresses"});
    check(get16(reply, 34) == UDP_PORT && get16(reply, 36) == HOST_PORT && get16(reply, 40) == 16'h0,
          {name, ": UDP ports and zero checksum"});
    words = (get16(reply, 38) - 8) / 4;
    check(get16(reply, 16) == get16(reply, 38) + 20, {name, ": IP and UDP lengths agree"});
    check(words >= 4 && reply.size() >= 42 + 4 * words, {name, ": reply length"});
    if (words < 4 || reply.size() < 42 + 4 * words) return;
    check(get32(reply, 42) == sequence_number, {name, ": sequence echoed"});
    check(get32(reply, 46) == {opcode | 8'h80, 8'h00, count}, {name, ": opcode and count echoed"});
    check(get32(reply, 50) == address, {name, ": address echoed"});
    for (int i = 3; i < words - 1; i++) reply_data.push_back(get32(reply, 42 + 4 * i));
    reply_status = get32(reply, 42 + 4 * (words - 1));
  endtask

  task automatic expect_silence(input string name);
    byte_queue_t reply;
    bit          arrived;
    take_reply(reply, arrived, 3_000);
    check(!arrived, {name, ": no reply"});
  endtask

  localparam logic [7:0] READ = 8'h01, WRITE = 8'h02, TABLE_WRITE = 8'h03, TABLE_READ = 8'h04;

  logic [31:0] none [$];
  logic [31:0] words [$];
  logic [31:0] rejects_before;
  logic [31:0] requests_before;
  int          starts_before;

  initial begin
    repeat (5) @(posedge sys_clk);
    sys_reset <= 0;
    osc_reset <= 0;
    wait (phy_reset_n);
    repeat (20) @(posedge sys_clk);

    // ARP
    begin
      byte_queue_t reply;
      bit          arrived;
      send_frame(arp_frame(48'hFFFF_FFFF_FFFF, BOARD_IP));
      take_reply(reply, arrived);
      check(arrived, "ARP reply arrives");
      if (arrived) begin
        check(get48(reply, 0) == HOST_MAC && get48(reply, 6) == BOARD_MAC && get16(reply, 12) == 16'h0806,
              "ARP reply Ethernet header");
        check(get32(reply, 14) == 32'h0001_0800 && get32(reply, 18) == 32'h0604_0002, "ARP reply opcode");
        check(get48(reply, 22) == BOARD_MAC && get32(reply, 28) == BOARD_IP, "ARP reply sender");
        check(get48(reply, 32) == HOST_MAC && get32(reply, 38) == HOST_IP, "ARP reply target");
      end
      send_frame(arp_frame(48'hFFFF_FFFF_FFFF, BOARD_IP + 1));
      expect_silence("ARP for another address");
    end

    // Reads of fixed registers
    transact(32'h100, READ, 2, 32'h000, none, "read ID and VERSION");
    check(reply_data.size() == 2 && reply_data[0] == 32'h4653_4301 && reply_data[1] == 32'h0002_0003,
          "ID and VERSION values");
    check(reply_status == 32'h0, "read status OK");

    transact(32'h101, READ, 3, 32'h018, none, "read reset configuration");
    check(reply_data.size() == 3 && reply_data[0] == 1024 && reply_data[1] == 16 && reply_data[2] == 2,
          "PITCH, MARGIN and COLUMNS reset values");

    transact(32'h102, READ, 2, 32'h028, none, "read deflector limits");
    check(reply_data.size() == 2 && reply_data[0] == 32'hFFFE_0000 && reply_data[1] == 32'h0001_FFFF,
          "DEFL_MIN and DEFL_MAX sign-extended");

    transact(32'h103, READ, 3, 32'h058, none, "read unmapped");
    check(reply_data.size() == 3 && reply_data[0] == 0 && reply_data[1] == 0 && reply_data[2] == 0,
          "unmapped registers read zero");

    // Writes and read-back
    words = {32'd2000, 32'd20, 32'd7, 32'd4096};
    transact(32'h200, WRITE, 4, 32'h018, words, "write configuration");
    check(reply_data.size() == 0 && reply_status == 32'h0, "write status OK with no data words");
    check(cfg.pitch == 12'd2000 && cfg.margin == 8'd20 && cfg.columns == 5'd7 && cfg.table_count == 13'd4096,
          "configuration outputs follow the writes");
    transact(32'h201, READ, 4, 32'h018, none, "read configuration back");
    check(reply_data.size() == 4 && reply_data[0] == 2000 && reply_data[1] == 20 && reply_data[2] == 7 &&
          reply_data[3] == 4096, "configuration reads back");

    words = {32'hFFFF_0123};
    transact(32'h202, WRITE, 1, 32'h028, words, "write DEFL_MIN");
    transact(32'h203, READ, 1, 32'h028, none, "read DEFL_MIN");
    check(reply_data.size() == 1 && reply_data[0] == 32'hFFFF_0123,
          "DEFL_MIN keeps 18 bits, sign-extended");

    // Repeated write
    words = {32'd3000};
    transact(32'h300, WRITE, 1, 32'h018, words, "write PITCH 3000");
    words = {32'd1500};
    transact(32'h300, WRITE, 1, 32'h018, words, "repeated sequence number");
    check(reply_status == 32'h0001_0000, "repeat flag set, status OK");
    check(cfg.pitch == 12'd3000, "repeated write not executed");
    transact(32'h301, WRITE, 1, 32'h018, words, "new sequence number");
    check(reply_status == 32'h0 && cfg.pitch == 12'd1500, "write with a new sequence number executes");
    transact(32'h301, READ, 1, 32'h018, none, "read with the last sequence number");
    check(reply_status == 32'h0 && reply_data.size() == 1 && reply_data[0] == 1500, "reads always execute");

    // Boot confirm
    // The ID and VERSION read above counts. MISO is held low here, so the
    // flash reads as idle and its page as zeros.
    starts_before = job_starts;
    words = {32'h1};
    transact(32'h3F0, WRITE, 1, 32'h008, words, "job start before the confirm");
    repeat (4) @(posedge sys_clk);
    check(job_starts == starts_before, "job start ignored before the confirm");
    words = {32'hC0DE_0000};
    transact(32'h3F1, WRITE, 1, 32'h080, words, "key before a flash READ");
    repeat (4) @(posedge sys_clk);
    check(boot_status == 5'b00110, $sformatf("key before a flash READ refused, BOOT_CONFIRM %05b", boot_status));
    words = {32'h0, 32'h4};
    transact(32'h3F2, WRITE, 2, 32'h040, words, "flash READ at 0");
    for (int poll = 0; poll < 200 && !boot_status[3]; poll++) begin
      repeat (200) @(posedge sys_clk);
      transact(32'h3F3 + poll, READ, 1, 32'h048, none, "FLASH_STATUS");
    end
    check(boot_status == 5'b01110, $sformatf("flash READ completed, BOOT_CONFIRM %05b", boot_status));
    words = {32'hC0DE_0000};
    transact(32'h3C0, WRITE, 1, 32'h080, words, "confirm key");
    repeat (8) @(posedge sys_clk);
    check(boot_status == 5'b01101 && reconfig_n, $sformatf("key taken, BOOT_CONFIRM %05b", boot_status));

    // Events
    starts_before = job_starts;
    words = {32'h1};
    transact(32'h400, WRITE, 1, 32'h008, words, "job start");
    repeat (4) @(posedge sys_clk);
    check(job_starts == starts_before + 1, "job_start pulsed once");
    transact(32'h400, WRITE, 1, 32'h008, words, "job start retried");
    repeat (4) @(posedge sys_clk);
    check(job_starts == starts_before + 1 && reply_status == 32'h0001_0000, "retried job start not repeated");

    // Job start refused while the beam request is in force
    words = {32'h2};
    transact(32'h410, WRITE, 1, 32'h008, words, "fault clear");
    words = {32'h4};
    transact(32'h411, WRITE, 1, 32'h008, words, "beam request");
    repeat (4) @(posedge sys_clk);
    check(beam_request, "beam request in force after the clear");
    starts_before = job_starts;
    words = {32'h5};
    transact(32'h412, WRITE, 1, 32'h008, words, "job start with the beam requested");
    repeat (4) @(posedge sys_clk);
    check(job_starts == starts_before, "job start refused while the beam request is in force");
    words = {32'h0};
    transact(32'h413, WRITE, 1, 32'h008, words, "beam request withdrawn");
    words = {32'h1};
    transact(32'h414, WRITE, 1, 32'h008, words, "job start with the beam off");
    repeat (4) @(posedge sys_clk);
    check(job_starts == starts_before + 1, "job start accepted with the beam off");
    words = {32'h0001_0123};
    transact(32'h401, WRITE, 1, 32'h030, words, "table switch");
    check(switches == 1 && tbl_switch_bank == 1 && tbl_switch_stripe == 16'h0123, "table switch event");
    transact(32'h402, READ, 1, 32'h030, none, "read TABLE_SWITCH");
    check(reply_data.size() == 1 && reply_data[0] == 32'h0001_0123, "TABLE_SWITCH reads the last write");

    // Bad requests
    transact(32'h500, 8'h07, 1, 32'h000, none, "unknown opcode");
    check(reply_status == 32'h0100_0000 && reply_data.size() == 0, "status 1 for an unknown opcode");
    transact(32'h501, READ, 0, 32'h000, none, "count 0");
    check(reply_status == 32'h0200_0000 && reply_data.size() == 0, "status 2 for count 0");
    transact(32'h502, READ, 257, 32'h000, none, "count 257");
    check(reply_status == 32'h0200_0000 && reply_data.size() == 0, "status 2 for count 257");
    words = {32'd100, 32'd200};
    transact(32'h503, WRITE, 3, 32'h018, words, "short write payload");
    check(reply_status == 32'h0200_0000 && cfg.pitch == 12'd1500, "status 2 and no write for a short payload");

    // Dropped frames
    transact(32'h600, READ, 2, 32'h038, none, "read request and reject counters");
    requests_before = reply_data[0];
    rejects_before  = reply_data[1];
    begin
      frame_options_t options;
      options = normal_options();
      options.bad_fcs = 1;
      send_frame(request_frame(32'h601, READ, 1, 0, none, options));
      expect_silence("bad FCS");
      options = normal_options();
      options.bad_ip_sum = 1;
      send_frame(request_frame(32'h602, READ, 1, 0, none, options));
      expect_silence("bad IP header checksum");
      options = normal_options();
      options.dst_mac = 48'h02_46_53_43_00_02;
      send_frame(request_frame(32'h603, READ, 1, 0, none, options));
      expect_silence("another MAC address");
      options = normal_options();
      options.dst_ip = BOARD_IP + 1;
      send_frame(request_frame(32'h604, READ, 1, 0, none, options));
      expect_silence("another IP address");
      options = normal_options();
      options.dst_port = UDP_PORT + 1;
      send_frame(request_frame(32'h605, READ, 1, 0, none, options));
      expect_silence("another UDP port");
      options = normal_options();
      options.version_length = 8'h46;
      send_frame(request_frame(32'h609, READ, 1, 0, none, options));
      expect_silence("IP options");
      options = normal_options();
      options.fragment = 16'h2000;
      send_frame(request_frame(32'h606, READ, 1, 0, none, options));
      expect_silence("first fragment");
      options = normal_options();
      options.fragment = 16'h0010;
      send_frame(request_frame(32'h607, READ, 1, 0, none, options));
      expect_silence("later fragment");
    end
    transact(32'h608, READ, 2, 32'h038, none, "read counters again");
    check(reply_data.size() == 2 && reply_data[0] == requests_before + 1, "NET_REQUESTS counts answered requests");
    check(reply_data.size() == 2 && reply_data[1] == rejects_before + 8, "NET_REJECTS counts dropped frames");

    // Flash page buffer and capture window
    words = {32'h0102_0304, 32'hA5A5_5A5A, 32'hFFFF_0000, 32'h1357_9BDF};
    transact(32'h700, WRITE, 4, 32'h2F0, words, "write page buffer");
    transact(32'h701, READ, 4, 32'h2F0, none, "read page buffer");
    check(reply_data.size() == 4 && reply_data[0] == 32'h0102_0304 && reply_data[1] == 32'hA5A5_5A5A &&
          reply_data[2] == 32'hFFFF_0000 && reply_data[3] == 32'h1357_9BDF, "page buffer reads back");
    transact(32'h702, READ, 3, 32'h114, none, "read capture window");
    check(reply_data.size() == 3 && reply_data[0] == 32'hCA97_E014 && reply_data[1] == 32'hCA97_E018 &&
          reply_data[2] == 32'hCA97_E01C, "capture window reads come from the capture unit");
    transact(32'h704, READ, 4, 32'h078, none, "read across the link state window's start");
    check(reply_data.size() == 4 && reply_data[0] == 32'h0 && reply_data[1] == 32'h0 &&
          reply_data[2] == 32'h114E_5780 && reply_data[3] == 32'h114E_5784,
          "link state window reads come from the link state unit, 0x07C reads zero");
    transact(32'h705, READ, 2, 32'h0FC, none, "read across the link state window's end");
    check(reply_data.size() == 2 && reply_data[0] == 32'h114E_57FC && reply_data[1] == 32'hCA97_E000,
          "0x0FC from the link state unit, 0x100 from the capture unit");
    words = {32'h0003_0001};
    transact(32'h703, WRITE, 1, 32'h100, words, "write capture control");
    check(capture_writes == 1 && capture_last_address == 8'h00 && capture_last_wdata == 32'h0003_0001,
          "capture window write forwarded");

    // Long read, largest count
    transact(32'h800, READ, 256, 32'h000, none, "read 256 registers");
    check(reply_data.size() == 256 && reply_data[0] == 32'h4653_4301 && reply_data[6] == 1500 &&
          reply_data[255] == 0 && reply_status == 32'h0, "256-word read");

    // Tables
    words = {};
    for (int i = 0; i < 16; i++) words.push_back(32'h1000_0000 + 32'h0101_0101 * i);
    transact(32'h900, TABLE_WRITE, 16, 32'h1_2340, words, "table write");
    check(reply_status == 32'h0, "table write status OK");
    begin
      bit all_written;
      all_written = 1;
      for (int i = 0; i < 16; i++)
        if (!sram.exists(20'h1_2340 + i) || sram[20'h1_2340 + i] != words[i]) all_written = 0;
      check(all_written, "table words at their SRAM addresses");
    end
    transact(32'h901, TABLE_READ, 16, 32'h1_2340, none, "table read");
    check(reply_data == words && reply_status == 32'h0, "table words read back");
    parity_address = 20'h1_2345;
    transact(32'h902, TABLE_READ, 8, 32'h1_2340, none, "table read with a parity error");
    check(reply_status == 32'h0300_0000 && reply_data.size() == 8 && reply_data[7] == words[7],
          "status 3 for a parity error, every word still sent");
    parity_address = 20'hF_FFFF;

    // SRAM port that never answers
    sram_stalled = 1;
    transact(32'hA00, TABLE_READ, 2, 32'h0, none, "table read time-out", normal_options(), 200_000);
    check(reply_status == 32'h0400_0000 && reply_data.size() == 2, "status 4 after a table read time-out");
    transact(32'hA01, TABLE_WRITE, 2, 32'h0, {words[0], words[1]}, "table write time-out", normal_options(),
             200_000);
    check(reply_status == 32'h0400_0000 && reply_data.size() == 0, "status 4 after a table write time-out");
    sram_stalled = 0;
    transact(32'hA02, TABLE_READ, 1, 32'h1_2341, none, "table read after a time-out");
    check(reply_status == 32'h0 && reply_data.size() == 1 && reply_data[0] == words[1],
          "next table read unaffected");

    // Back-to-back requests at the smallest gap
    begin
      byte_queue_t reply;
      bit          arrived;
      send_frame(request_frame(32'hB00, READ, 1, 32'h000, none, normal_options()), 12);
      send_frame(request_frame(32'hB01, READ, 1, 32'h004, none, normal_options()), 12);
      send_frame(request_frame(32'hB02, READ, 1, 32'h018, none, normal_options()), 12);
      for (int i = 0; i < 3; i++) begin
        take_reply(reply, arrived);
        check(arrived && get32(reply, 42) == 32'hB00 + i, $sformatf("back-to-back reply %0d in order", i));
      end
    end

    check(tx_errors == 0, "no TX_ER on any reply");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
