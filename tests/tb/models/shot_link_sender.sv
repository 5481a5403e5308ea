// Shot link sender: 16 data pairs and a forwarded clock, driven from shots.hex
`timescale 1ps/1ps
module shot_link_sender #(
  parameter real UI_PS = 2000.0
) (
  output logic        shot_clk,
  output logic [15:0] shot_data,
  input  logic        shot_hold
);

  localparam logic [79:0] IDLE_RECORD = {4'h0, 76'h5A5_A5C3_3CA5_0FF0_96E1};
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;

  // Settings, written by the testbench before start
  real ppm              = 0.0;
  real wander_ppm       = 0.0;
  real wander_period_ps = 40.0e6;
  // Reals start at 0.0, so no initial block has to clear these and race the
  // testbench's settings
  real skew_ps [16];
  real clock_offset_ps  = UI_PS / 2.0;
  int  hold_latency_ui  = 20;
  bit  sending          = 1'b0;
  bit  clock_running    = 1'b1;

  // Status
  int  packets_sent     = 0;
  int  records_sent     = 0;
  int  records_in_hold  = 0;
  int  hold_edges       = 0;
  int  idle_records     = 0;
  int  packet_records   = 0;
  bit  stream_done      = 1'b0;
  bit  in_packet        = 1'b0;

  // Faults on request: a bad CRC record, a skipped sequence number, and one
  // extra UI before the next record, which moves every later record boundary
  bit  crc_fault_next    = 1'b0;
  bit  sequence_gap_next = 1'b0;
  bit  slip_next         = 1'b0;
  int  crc_faults        = 0;
  int  sequence_gaps     = 0;
  int  slips             = 0;

  logic [79:0] stream [$];
  int          stream_index = 0;
  logic [15:0] sequence_next = 16'h0;
  logic [15:0] sequence_delta = 16'h0;

  // Line mapping: pair p carries record bit 64 - 16k + ((p - 2k) mod 16) in UI k
  function automatic logic line_bit(input logic [79:0] record, input int ui, input int pair);
    return record[64 - 16 * ui + ((pair - 2 * ui + 16) % 16)];
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc_in, input logic [79:0] data);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 79; i >= 0; i--) crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? CRC_POLY : 32'h0);
    return crc;
  endfunction

  task automatic load(input string path, output bit ok);
    int fd;
    int count;
    logic [79:0] record;
    string line;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("shot_link_sender: cannot open %s", path);
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 20) continue;
      count = $sscanf(line, "%h", record);
      if (count != 1) begin
        $display("shot_link_sender: bad line in %s: %s", path, line);
        $fclose(fd);
        return;
      end
      stream.push_back(record);
    end
    $fclose(fd);
    ok = stream.size() > 0;
    if (!ok) $display("shot_link_sender: %s holds no records", path);
  endtask

  // Renumber a packet and patch its CRC record by the change, so an injected
  // CRC fault is kept.
  function automatic logic [79:0] renumber(input logic [79:0] record);
    logic [15:0] sequence_old;
    sequence_old = record[75:60];
    if (sequence_gap_next) begin
      sequence_gap_next = 1'b0;
      sequence_next = sequence_next + 16'd1;
      sequence_gaps++;
    end
    sequence_delta = sequence_old ^ sequence_next;
    record[75:60] = sequence_next;
    sequence_next = sequence_next + 16'd1;
    return record;
  endfunction

  function automatic logic [79:0] patch_crc(input logic [79:0] record, input int data_records);
    logic [31:0] change;
    change = crc_step(32'h0, {4'h0, sequence_delta, 60'h0});
    for (int i = 0; i < data_records; i++) change = crc_step(change, 80'h0);
    record[75:44] = record[75:44] ^ change;
    return record;
  endfunction

  // Send the whole stream again, with the sequence numbers running on
  task automatic restart();
    wait (!in_packet);
    stream_index = 0;
    stream_done = 1'b0;
  endtask

  always @(posedge shot_hold) hold_edges++;

  // Own drifting clock. Every edge goes out at its exact time rounded to the
  // picosecond, and the exact time runs on in fractions, so an offset of a
  // few ppm still moves the mean UI instead of rounding away.
  realtime ui_start = -1.0;

  function automatic real ui_length(input realtime now);
    real offset;
    offset = ppm + wander_ppm * $sin(2.0 * 3.14159265358979 * now / wander_period_ps);
    return UI_PS * (1.0 + offset * 1.0e-6);
  endfunction

  // Hold as seen by the sender, hold_latency_ui after the pin
  bit hold_history [$];
  bit hold_seen = 1'b1;

  initial shot_clk = 1'b0;

  // Board skew per pair. Every edge is queued with its due time, because
  // in our Verilator version an intra-assignment delay on one bit of a
  // vector has no effect.
  logic [15:0] line_data = '0;

  for (genvar p = 0; p < 16; p++) begin : g_skew
    logic    values [$];
    realtime due [$];
    event    queued;

    initial shot_data[p] = 1'b0;

    always @(line_data[p]) begin
      values.push_back(line_data[p]);
      due.push_back($realtime + skew_ps[p]);
      -> queued;
    end

    initial begin
      forever begin
        if (due.size() == 0) @(queued);
        else begin
          if (due[0] > $realtime) #((due[0] - $realtime) * 1ps);
          shot_data[p] = values.pop_front();
          void'(due.pop_front());
        end
      end
    end
  end

  int packet_left = 0;
  int packet_length = 0;

  task automatic send_record(input logic [79:0] record);
    if (slip_next) begin
      slip_next = 1'b0;
      slips++;
      send_ui(-1, record);
    end
    for (int ui = 0; ui < 5; ui++) send_ui(ui, record);
  endtask

  // UI -1 repeats the lines of the UI before
  task automatic send_ui(input int ui, input logic [79:0] record);
    real length;
    // A stopped clock freezes clock and data between two UIs
    if (!clock_running) begin
      wait (clock_running);
      ui_start = $realtime;
    end
    if (ui_start < 0.0) ui_start = $realtime;
    length = ui_length(ui_start);
    if (ui >= 0) for (int p = 0; p < 16; p++) line_data[p] = line_bit(record, ui, p);
    hold_history.push_back(shot_hold);
    while (hold_history.size() > hold_latency_ui) hold_seen = hold_history.pop_front();
    #((ui_start + clock_offset_ps - $realtime) * 1ps) shot_clk = ~shot_clk;
    ui_start += length;
    #((ui_start - $realtime) * 1ps);
  endtask

  // A packet in flight is always finished; hold only keeps the next one back
  initial begin
    #(1ps);
    forever begin
      logic [79:0] record;
      if (in_packet) begin
        record = stream[stream_index];
        stream_index++;
        packet_left--;
        if (record[79:76] == 4'h4) begin
          record = patch_crc(record, packet_length);
          if (crc_fault_next) begin
            crc_fault_next = 1'b0;
            crc_faults++;
            record[44] = !record[44];
          end
          in_packet = 1'b0;
          packets_sent++;
        end
        records_sent++;
      end else if (sending && !hold_seen && stream_index < stream.size()) begin
        record = renumber(stream[stream_index]);
        packet_length = int'(record[59:52]);
        packet_records++;
        stream_index++;
        in_packet = 1'b1;
        records_sent++;
      end else begin
        record = IDLE_RECORD;
        idle_records++;
      end
      if (record[79:76] != 4'h0 && shot_hold === 1'b1) records_in_hold++;
      stream_done = (stream_index >= stream.size()) && !in_packet;
      send_record(record);
    end
  end

endmodule
