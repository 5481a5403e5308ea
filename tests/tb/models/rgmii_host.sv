// Host model on the RGMII pins: UDP register requests out, replies back
`timescale 1ps/1ps
module rgmii_host #(
  parameter logic [47:0] BOARD_MAC = 48'h02_46_53_43_00_01,
  parameter logic [31:0] BOARD_IP  = 32'hC0_A8_01_32,
  parameter logic [15:0] UDP_PORT  = 16'd7301,
  parameter logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_0A,
  parameter logic [31:0] HOST_IP   = 32'hC0_A8_01_0A,
  parameter realtime     REPLY_TIMEOUT = 100us
) (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);

  int requests = 0;
  int replies  = 0;
  int bad_fcs  = 0;
  logic [31:0] sequence_number = 32'h100;

  // PHY receive clock, with data centred on it (RX delay in the PHY)
  initial begin
    rgmii_rxc = 1'b0;
    forever #(4ns) rgmii_rxc = ~rgmii_rxc;
  end

  initial begin
    rgmii_rxd = '0;
    rgmii_rx_ctl = 1'b0;
  end

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  // Frame out
  task automatic send_frame(input logic [7:0] content [$]);
    logic [31:0] crc;
    logic [7:0]  bytes [$];
    crc = 32'hFFFF_FFFF;
    while (content.size() < 60) content.push_back(8'h00);
    foreach (content[i]) crc = crc32_byte(crc, content[i]);
    crc = ~crc;
    for (int i = 0; i < 7; i++) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    foreach (content[i]) bytes.push_back(content[i]);
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8 * i +: 8]);

    // With the PHY's RX delay each nibble is centred on its clock edge, so
    // the low nibble changes a quarter period before the rising edge and the
    // high nibble a quarter period before the falling edge.
    @(negedge rgmii_rxc);
    foreach (bytes[i]) begin
      logic [7:0] value;
      value = bytes[i];
      #(2ns);
      rgmii_rxd = value[3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #(2ns);
      rgmii_rxd = value[7:4];
      @(negedge rgmii_rxc);
    end
    #(2ns);
    rgmii_rxd = '0;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  logic [7:0] frame [$];

  function automatic void push_word(input logic [31:0] word);
    for (int i = 3; i >= 0; i--) frame.push_back(word[8 * i +: 8]);
  endfunction

  function automatic void push_half(input logic [15:0] half);
    frame.push_back(half[15:8]);
    frame.push_back(half[7:0]);
  endfunction

  task automatic send_request(input logic [31:0] payload [$]);
    logic [31:0] sum;
    int udp_length, ip_length;
    frame.delete();
    udp_length = 8 + 4 * payload.size();
    ip_length = 20 + udp_length;

    for (int i = 5; i >= 0; i--) frame.push_back(BOARD_MAC[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8 * i +: 8]);
    push_half(16'h0800);

    // IPv4 header, checksum filled in below
    push_half(16'h4500);
    push_half(16'(ip_length));
    push_half(16'h0000);
    push_half(16'h4000);
    push_half(16'h4011);
    push_half(16'h0000);
    push_word(HOST_IP);
    push_word(BOARD_IP);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];

    push_half(16'd5000);
    push_half(UDP_PORT);
    push_half(16'(udp_length));
    push_half(16'h0000);
    foreach (payload[i]) push_word(payload[i]);

    requests++;
    send_frame(frame);
  endtask

  // Frames back from the board
  logic [7:0] reply_bytes [$];
  logic [31:0] reply_words [$];
  event        reply_event;

  logic [3:0] low_nibble;
  bit         low_valid = 1'b0;
  logic [7:0] collected [$];

  always @(posedge rgmii_txc) begin
    #(1ns);
    low_nibble = rgmii_txd;
    low_valid = rgmii_tx_ctl;
    if (!rgmii_tx_ctl && collected.size() > 0) begin
      take_frame(collected);
      collected.delete();
    end
  end

  always @(negedge rgmii_txc) begin
    #(1ns);
    if (low_valid) collected.push_back({rgmii_txd, low_nibble});
  end

  task automatic take_frame(input logic [7:0] bytes [$]);
    int start;
    logic [31:0] crc;
    start = -1;
    for (int i = 0; i < bytes.size() && i < 8; i++) if (bytes[i] == 8'hD5) begin
      start = i + 1;
      break;
    end
    if (start < 0 || bytes.size() < start + 64) return;
    crc = 32'hFFFF_FFFF;
    for (int i = start; i < bytes.size(); i++) crc = crc32_byte(crc, bytes[i]);
    if (crc != 32'hDEBB_20E3) begin
      bad_fcs++;
      return;
    end
    // Only UDP replies from our port
    if ({bytes[start + 12], bytes[start + 13]} != 16'h0800 || bytes[start + 23] != 8'h11) return;
    begin
      int udp_length, payload_start;
      payload_start = start + 42;
      udp_length = {bytes[start + 38], bytes[start + 39]};
      reply_words.delete();
      for (int i = 0; i + 4 <= udp_length - 8; i += 4)
        reply_words.push_back({bytes[payload_start + i], bytes[payload_start + i + 1],
                               bytes[payload_start + i + 2], bytes[payload_start + i + 3]});
      replies++;
      -> reply_event;
    end
  endtask

  // One request with retries; the reply must echo the sequence number.
  // Request data comes from request_data, the reply stays in reply_words.
  logic [31:0] request_data [$];

  task automatic transact(input logic [7:0] opcode, input logic [31:0] address, input int count, output bit ok);
    logic [31:0] payload [$];
    logic [31:0] echo, header, status;
    ok = 1'b0;
    sequence_number++;
    payload.push_back(sequence_number);
    payload.push_back({opcode, 8'h00, 16'(count)});
    payload.push_back(address);
    foreach (request_data[i]) payload.push_back(request_data[i]);
    for (int attempt = 0; attempt < 3 && !ok; attempt++) begin
      bit answered;
      answered = 1'b0;
      send_request(payload);
      fork
        begin
          @(reply_event);
          answered = 1'b1;
        end
        #(REPLY_TIMEOUT);
      join_any
      disable fork;
      if (answered && reply_words.size() >= 4) begin
        echo = reply_words[0];
        header = reply_words[1];
        status = reply_words[reply_words.size() - 1];
        ok = echo == sequence_number && header[31:24] == (opcode | 8'h80) && status[31:24] == 8'h00;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output bit ok);
    request_data.delete();
    request_data.push_back(value);
    transact(8'h02, {16'h0, address}, 1, ok);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit ok);
    request_data.delete();
    transact(8'h01, {16'h0, address}, 1, ok);
    if (reply_words.size() < 5) ok = 1'b0;
    value = ok ? reply_words[3] : 32'h0;
  endtask

  // Boot confirm after every configuration: VERSION, a flash READ of the
  // page at 0 and then the key, before any job start
  task automatic confirm_boot(output bit ok);
    logic [31:0] value;
    bit step;
    read_register(16'h004, value, ok);
    write_register(16'h040, 32'h0, step);
    ok &= step;
    write_register(16'h044, 32'h4, step);
    ok &= step;
    value = 32'h1;
    for (int i = 0; i < 100 && step && value[0]; i++) begin
      #(2us);
      read_register(16'h048, value, step);
    end
    ok &= step && value[4] && !value[0];
    write_register(16'h080, 32'hC0DE_0000, step);
    ok &= step;
  endtask

  // The board answers once its PHY reset is over; poll the ID register
  task automatic wait_link();
    logic [31:0] value;
    bit ok;
    ok = 1'b0;
    for (int i = 0; i < 20 && !ok; i++) read_register(16'h000, value, ok);
  endtask

endmodule
