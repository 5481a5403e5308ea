// Shot link receiver smoke test
`timescale 1ps/1ps
module shot_link_smoke;
  import fsc_pkg::*;

  localparam int UI_PS = 2000;
  localparam int LOOP_HALF_PS = 5333;

  // Clocks and resets
  logic fwd_clk = 1'b0;
  logic loop_clk = 1'b0;
  logic shot_eclk;
  logic shot_sclk;
  logic shot_arst = 1'b1;
  logic loop_arst = 1'b1;
  logic shot_reset;
  logic loop_reset;

  // The receiver's edge clock lags the sender's bit clock by an arbitrary phase
  always #(UI_PS) fwd_clk = !fwd_clk;
  always #(LOOP_HALF_PS) loop_clk = !loop_clk;

  logic fwd_delayed;
  assign #(730) fwd_delayed = fwd_clk;

  ECLKSYNCB edge_sync (.ECLKI(fwd_delayed), .STOP(1'b0), .ECLKO(shot_eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(shot_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(shot_sclk));

  reset_sync shot_rs (.clk(shot_sclk), .arst(shot_arst), .reset(shot_reset));
  reset_sync loop_rs (.clk(loop_clk), .arst(loop_arst), .reset(loop_reset));

  // Device under test
  logic [15:0] line;
  logic [15:0] pad;
  logic        hold_pad;
  logic [1:0]  shot_avail;
  logic [1:0][79:0] shot_head;
  logic [1:0]  shot_take;
  logic        link_locked;
  logic [LINK_EVENTS-1:0] link_events;
  logic [FAULT_BITS-1:0] fault_pulse;

  // Board skew per pair, one pair more than half a UI late
  for (genvar p = 0; p < 16; p++) begin : g_skew
    localparam int SKEW_PS = (p == 9) ? 1300 : (p * 37) % 260;
    assign #(SKEW_PS) pad[p] = line[p];
  end

  shot_link_rx #(.SETTLE_CYCLES(2), .OBSERVE_BEATS(5), .CHECK_RECORDS(16)) dut (
    .shot_eclk, .shot_sclk, .shot_reset, .ddr_reset(1'b0), .shot_data_pad(pad), .hold_pad,
    .loop_clk, .loop_reset, .job_start(1'b0), .shot_avail, .shot_head, .shot_take,
    .link_locked, .link_events, .fault_pulse
  );

  // Reference CRC, bit-serial
  function automatic logic [31:0] crc_bits(input logic [31:0] crc_in, input logic [79:0] data, input int width);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = width - 1; i >= 0; i--) begin
      if (crc[31] ^ data[i]) crc = (crc << 1) ^ 32'h04C1_1DB7;
      else crc = crc << 1;
    end
    return crc;
  endfunction

  // Sender
  localparam logic [79:0] IDLE_RECORD = {REC_IDLE, IDLE_PATTERN};

  logic [79:0] send_queue [$];
  logic        hold_seen = 1'b1;
  int          next_id = 1;
  logic [15:0] next_sequence = 16'd0;
  int          bad_records = 0;
  localparam int MAX_ID = 32768;
  logic [79:0] record_of [MAX_ID];
  bit          good_id [MAX_ID];

  always @(posedge fwd_clk) hold_seen <= hold_pad;

  task automatic send_record(input logic [79:0] record);
    for (int k = 0; k < 5; k++) begin
      logic [15:0] word;
      word = record[64 - 16 * k +: 16];
      for (int p = 0; p < 16; p++) line[p] = word[(p - 2 * k + 16) % 16];
      #(UI_PS);
    end
  endtask

  function automatic logic [79:0] data_record(input int id);
    logic [79:0] record;
    if (id % 7 == 3) begin
      record = {REC_SUBFIELD, 12'($urandom), 4'($urandom), 16'(id), 16'(id >> 16), 28'($urandom) & 28'hFFF_FC00};
    end else begin
      record = {REC_SHOT, 4'h0, 14'(id), 14'(id >> 14), 12'($urandom), 12'($urandom), 20'h0};
    end
    return record;
  endfunction

  function automatic int record_id(input logic [79:0] record);
    if (record[79:76] == REC_SUBFIELD) return int'({record[43:28], record[59:44]});
    return int'({record[57:44], record[71:58]});
  endfunction

  // Queue one packet. corrupt flips a bit of the first data record after the CRC is taken.
  task automatic queue_packet(input int count, input bit corrupt, input bit skip_sequence);
    logic [79:0] header;
    logic [31:0] crc;
    logic [79:0] records [$];
    if (skip_sequence) next_sequence = next_sequence + 16'd1;
    header = {REC_PACKET, next_sequence, 8'(count), 52'h0};
    next_sequence = next_sequence + 16'd1;
    crc = crc_bits(32'hFFFF_FFFF, header, 80);
    for (int i = 0; i < count; i++) begin
      logic [79:0] record;
      record = data_record(next_id);
      record_of[next_id] = record;
      good_id[next_id] = !corrupt;
      next_id++;
      crc = crc_bits(crc, record, 80);
      records.push_back(record);
    end
    if (corrupt) begin
      logic [79:0] first;
      first = records[0];
      first[40] = !first[40];
      records[0] = first;
      bad_records += count;
    end
    send_queue.push_back(header);
    foreach (records[i]) send_queue.push_back(records[i]);
    send_queue.push_back({REC_CRC, ~crc, 44'h0});
  endtask

  // The sender finishes the packet in progress, then idles while hold is seen
  initial begin
    line = '0;
    forever begin
      logic [79:0] head;
      head = (send_queue.size() != 0) ? send_queue[0] : IDLE_RECORD;
      if (send_queue.size() != 0 && (!hold_seen || head[79:76] != REC_PACKET)) begin
        send_record(send_queue.pop_front());
      end else begin
        send_record(IDLE_RECORD);
      end
    end
  end

  // Loop side consumer and checker
  int   received = 0;
  int   last_id = 0;
  int   errors = 0;
  bit   stall = 1'b0;
  bit   first_cycle_check = 1'b0;
  int   fault_count [FAULT_BITS];

  int   event_count [LINK_EVENTS];

  always @(posedge shot_sclk) begin
    for (int b = 0; b < FAULT_BITS; b++) if (fault_pulse[b]) fault_count[b]++;
    for (int k = 0; k < LINK_EVENTS; k++) if (link_events[k] === 1'b1) event_count[k]++;
    if (fault_pulse != '0) $display("%0t: fault pulse %b", $time, fault_pulse);
  end

  // Decide on the falling edge so the take meets the heads it was checked against
  always @(negedge loop_clk) begin
    logic [1:0] take;
    take = 2'b00;
    if (!stall && shot_avail[0] && ($urandom % 4 != 0)) take = (shot_avail[1] && $urandom % 2) ? 2'b11 : 2'b01;
    for (int i = 0; i < 2; i++) begin
      if (take[i]) begin
        int id;
        id = record_id(shot_head[i]);
        if (id <= 0 || id >= next_id || record_of[id] !== shot_head[i]) begin
          $display("ERROR %0t: record %h matches nothing that was sent", $time, shot_head[i]);
          errors++;
        end else if (!good_id[id]) begin
          $display("ERROR %0t: record %0d of a bad packet came out", $time, id);
          errors++;
        end else if (id <= last_id) begin
          $display("ERROR %0t: record %0d after %0d, order lost", $time, id, last_id);
          errors++;
        end
        last_id = id;
        received++;
      end
    end
    shot_take = take;
  end

  // Nothing may be offered in the first loop cycle after a reset of either side
  always @(posedge loop_clk) begin
    if (first_cycle_check && shot_avail != 2'b00) begin
      $display("ERROR %0t: data offered in the first cycle after a reset", $time);
      errors++;
    end
  end

  task automatic expect_equal(input string what, input int seen, input int expected);
    if (seen != expected) begin
      $display("ERROR: %s is %0d, expected %0d", what, seen, expected);
      errors++;
    end else $display("ok: %s = %0d", what, seen);
    $fflush;
  endtask

  // Everything sent has left the FIFO once the consumer has seen nothing for a while
  task automatic wait_drained();
    int seen;
    while (send_queue.size() != 0) @(posedge loop_clk);
    do begin
      seen = received;
      repeat (400) @(posedge loop_clk);
    end while (seen != received || shot_avail != 2'b00);
  endtask

  task automatic traffic(input int packets);
    for (int i = 0; i < packets; i++) begin
      queue_packet(1 + $urandom % 64, 1'b0, 1'b0);
      if ($urandom % 3 == 0) send_queue.push_back(IDLE_RECORD);
    end
  endtask

  // Reset assertions and hold while the shot domain is in reset
  always @(posedge shot_sclk) begin
    if (shot_reset && !hold_pad && $time > 100000) begin
      $display("ERROR %0t: hold low during shot reset", $time);
      errors++;
    end
  end

  int expected_received;

  initial begin
    shot_take = '0;
    foreach (fault_count[b]) fault_count[b] = 0;
    foreach (event_count[k]) event_count[k] = 0;

    // CRC-32 check value of "123456789"
    begin
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 9; i++) crc = crc_bits(crc, 80'(8'h31 + i), 8);
      expect_equal("CRC-32 check value ok", int'(~crc == 32'hFC89_1918), 1);
    end

    #50000;
    shot_arst = 1'b0;
    loop_arst = 1'b0;

    wait (link_locked);
    $display("ok: locked at %0t ps after %0d training starts", $time, event_count[LINK_TRAINING]);
    wait (!hold_pad);

    // Clean traffic
    begin
      int packets_before;
      packets_before = event_count[LINK_DATA];
      traffic(40);
      wait_drained();
      expect_equal("PACKET record events in clean traffic", event_count[LINK_DATA] - packets_before, 40);
    end
    expected_received = next_id - 1;
    expect_equal("records after clean traffic", received, expected_received);
    expect_equal("error events in clean traffic",
                 event_count[LINK_CRC] + event_count[LINK_FRAMING] + event_count[LINK_ALIGN], 0);

    // CRC error in the first record, unknown type, sequence gap
    queue_packet(20, 1'b1, 1'b0);
    queue_packet(10, 1'b0, 1'b0);
    send_queue.push_back({4'h9, 76'h0});
    queue_packet(10, 1'b0, 1'b0);
    queue_packet(10, 1'b0, 1'b1);
    traffic(5);
    wait_drained();
    expect_equal("F_SHOT_CRC pulses", fault_count[F_SHOT_CRC], 1);
    expect_equal("F_SHOT_FORMAT pulses", fault_count[F_SHOT_FORMAT], 1);
    expect_equal("F_SHOT_SEQUENCE pulses", fault_count[F_SHOT_SEQUENCE], 1);
    expect_equal("CRC error events", event_count[LINK_CRC], 1);
    expect_equal("framing events (format and sequence)", event_count[LINK_FRAMING], 2);
    expected_received = next_id - 1 - bad_records;
    expect_equal("records after error cases", received, expected_received);

    // Consumer stalls until hold throttles the sender, then drains with nothing lost
    stall = 1'b1;
    traffic(60);
    wait (hold_pad);
    repeat (3000) @(posedge loop_clk);
    stall = 1'b0;
    wait_drained();
    expected_received = next_id - 1 - bad_records;
    expect_equal("records after a hold", received, expected_received);

    // Loop domain reset alone in mid-traffic
    traffic(30);
    repeat (300) @(posedge loop_clk);
    loop_arst = 1'b1;
    repeat (2) @(posedge loop_clk);
    loop_arst = 1'b0;
    @(negedge loop_reset);
    first_cycle_check = 1'b1;
    @(posedge loop_clk);
    #1 first_cycle_check = 1'b0;
    wait_drained();
    traffic(10);
    wait_drained();

    // Shot domain reset alone in mid-traffic
    begin
      int reset_faults;
      int trainings;
      reset_faults = fault_count[F_SHOT_RESET];
      trainings = event_count[LINK_TRAINING];
      traffic(30);
      repeat (300) @(posedge loop_clk);
      shot_arst = 1'b1;
      repeat (4) @(posedge shot_sclk);
      shot_arst = 1'b0;
      @(negedge shot_reset);
      repeat (4) @(posedge shot_sclk);
      expect_equal("F_SHOT_RESET pulses", fault_count[F_SHOT_RESET] - reset_faults, 1);
      expect_equal("training start after the reset", event_count[LINK_TRAINING] - trainings, 1);
      wait (link_locked);
      wait_drained();
      traffic(10);
      wait_drained();
    end

    // The last ten packets after the resets must all arrive
    begin
      int count_before;
      count_before = received;
      traffic(10);
      wait_drained();
      $display("ok: %0d records in the last ten packets", received - count_before);
    end
    expect_equal("records of the last packets are all there", last_id, next_id - 1);

    $display("%0d records received, events %0d %0d %0d %0d %0d, %0d errors", received,
             event_count[LINK_TRAINING], event_count[LINK_CRC], event_count[LINK_FRAMING],
             event_count[LINK_ALIGN], event_count[LINK_DATA], errors);
    if (errors != 0) $fatal(1, "shot link smoke test failed");
    $display("PASS shot_link_smoke");
    $finish;
  end

  initial begin
    #20_000_000_000;
    $fatal(1, "shot link smoke test timed out");
  end

endmodule
