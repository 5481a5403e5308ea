// Loopback check of the top-level testbench models against the link units
`timescale 1ps/1ps
module tb_models;
  import fsc_pkg::*;

  string case_dir;
  int    errors = 0;
  int    checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $realtime, message);
  endtask

  // Clocks
  logic loop_clk = 1'b0;
  logic dac_eclk = 1'b0;
  logic dac_sclk;
  logic sram_clk = 1'b0;

  always #(5333ps) loop_clk = ~loop_clk;
  always #(2000ps) dac_eclk = ~dac_eclk;
  always #(3333ps) sram_clk = ~sram_clk;

  logic dac_div_reset = 1'b1;
  CLKDIVF #(.DIV("2.0")) dac_divider (.CLKI(dac_eclk), .RST(dac_div_reset), .ALIGNWD(1'b0), .CDIVX(dac_sclk));

  // Shot link: sender into the receiver unit
  logic        shot_clk;
  logic [15:0] shot_data;
  logic        shot_hold;
  logic        shot_sclk;
  logic        shot_reset = 1'b1;
  logic        loop_reset = 1'b1;
  logic        shot_div_reset = 1'b1;
  logic [1:0]  shot_avail;
  logic [1:0][79:0] shot_head;
  logic [1:0]  shot_take;
  logic        link_locked;
  logic [LINK_EVENTS-1:0] shot_events;
  int          training_starts = 0;
  logic [FAULT_BITS-1:0] shot_fault;

  shot_link_sender sender (.shot_clk, .shot_data, .shot_hold);

  CLKDIVF #(.DIV("2.0")) shot_divider (.CLKI(shot_clk), .RST(shot_div_reset), .ALIGNWD(1'b0), .CDIVX(shot_sclk));

  shot_link_rx #(.OBSERVE_BEATS(4)) shot_receiver (
    .shot_eclk(shot_clk), .shot_sclk, .shot_reset, .ddr_reset(shot_div_reset), .shot_data_pad(shot_data), .hold_pad(shot_hold),
    .loop_clk, .loop_reset, .job_start(1'b0), .shot_avail, .shot_head, .shot_take,
    .link_locked, .link_events(shot_events), .fault_pulse(shot_fault)
  );

  always @(posedge shot_sclk) if (shot_events[LINK_TRAINING] === 1'b1) training_starts++;

  // Expected data records: every SHOT and SUBFIELD record of a packet whose CRC checks
  logic [79:0] expected_records [$];
  int          records_seen = 0;
  bit          take_pause = 1'b0;

  function automatic logic [31:0] crc_record(input logic [31:0] crc_in, input logic [79:0] data);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 79; i >= 0; i--) crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  task automatic expected_from_stream();
    logic [79:0] packet [$];
    logic [31:0] crc;
    foreach (sender.stream[i]) begin
      logic [79:0] record;
      record = sender.stream[i];
      if (record[79:76] == REC_PACKET) begin
        packet.delete();
        crc = crc_record(32'hFFFF_FFFF, record);
      end else if (record[79:76] == REC_CRC) begin
        if (~crc == record[75:44]) foreach (packet[k]) expected_records.push_back(packet[k]);
      end else begin
        packet.push_back(record);
        crc = crc_record(crc, record);
      end
    end
  endtask

  always @(posedge shot_sclk) if (!shot_reset && (shot_fault & ~(24'(1) << F_SHOT_RESET)) != '0)
    fail($sformatf("shot link fault %06h", shot_fault));

  always_comb begin
    shot_take = 2'b00;
    if (!take_pause && shot_avail[0]) shot_take = shot_avail[1] ? 2'b11 : 2'b01;
  end

  always @(posedge loop_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (shot_take[i]) begin
        checks++;
        if (records_seen >= expected_records.size()) fail($sformatf("extra shot record %h", shot_head[i]));
        else if (shot_head[i] !== expected_records[records_seen])
          fail($sformatf("shot record %0d is %h, expected %h", records_seen, shot_head[i], expected_records[records_seen]));
        records_seen++;
      end
    end
  end

  // Interferometer: sender into the receiver unit
  logic       ifm_clk;
  logic [3:0] ifm_data;
  logic       ifm_sclk;
  logic       ifm_reset = 1'b1;
  logic       ifm_div_reset = 1'b1;
  logic       ifm_aligned;
  logic       dac_reset = 1'b1;
  logic       sample_valid;
  logic signed [31:0] sample_ex, sample_ey;
  logic signed [23:0] sample_eyaw;
  logic       ifm_link_up;
  logic       ifm_frame_error;
  logic [FAULT_BITS-1:0] ifm_fault;
  int         samples = 0;

  ifm_sender ifm (.ifm_clk, .ifm_data);

  CLKDIVF #(.DIV("2.0")) ifm_divider (.CLKI(ifm_clk), .RST(ifm_div_reset), .ALIGNWD(1'b0), .CDIVX(ifm_sclk));

  ifm_rx ifm_receiver (
    .ifm_eclk(ifm_clk), .ifm_sclk, .ifm_reset, .ddr_reset(ifm_div_reset), .ifm_data_pad(ifm_data), .ifm_aligned,
    .dac_sclk, .dac_reset, .sample_valid, .sample_ex, .sample_ey, .sample_eyaw,
    .link_up(ifm_link_up), .frame_error(ifm_frame_error), .fault_pulse(ifm_fault)
  );

  always @(posedge dac_sclk) begin
    if (sample_valid) begin
      logic [127:0] frame;
      frame = ifm.frames[0];
      samples++;
      checks++;
      if (sample_ex !== frame[111:80] || sample_ey !== frame[79:48] || sample_eyaw !== frame[47:24])
        fail($sformatf("sample %h %h %h differs from ifm.hex", sample_ex, sample_ey, sample_eyaw));
    end
  end

  // DAC link: transmitter unit into the receiver model
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [63:0] tx_word = '0;
  logic [14:0] dac_data;
  logic        dac_clk;
  logic        beam_enable;
  logic        fault_latched = 1'b0;
  logic        beam_kill = 1'b0;
  logic        beam_request = 1'b1;
  logic [63:0] dac_expected [$];
  int          dac_sent = 0;

  dac_link_tx #(.TRAIN_FRAMES(32)) dac_transmitter (
    .dac_sclk, .dac_eclk, .dac_reset, .ddr_reset(dac_div_reset), .tx_valid, .tx_ready, .tx_word,
    .fault_latched, .beam_kill, .beam_request, .dac_data_p(dac_data), .dac_clk_p(dac_clk), .beam_enable_p(beam_enable)
  );

  dac_link_receiver dac_receiver (.dac_clk, .dac_data);
  beam_monitor beam (.beam_enable);

  always @(posedge dac_sclk) begin
    if (tx_valid && tx_ready) dac_sent++;
    tx_valid <= !dac_reset && dac_sent < dac_expected.size();
    if (dac_sent < dac_expected.size()) tx_word <= dac_expected[dac_sent];
  end

  // SRAM model driven by a simple pipelined master
  logic [19:0] sram_addr = '0;
  wire  [35:0] sram_dq;
  logic        sram_ce_n = 1'b1, sram_cke_n = 1'b0, sram_we_n = 1'b1, sram_adv_ld = 1'b0, sram_oe_n = 1'b0;
  logic [35:0] master_data = '0;
  logic        master_drive = 1'b0;
  int          drive_count = 0;

  assign sram_dq = master_drive ? master_data : 36'bz;

  zbt_sram sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .cke_n(sram_cke_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld),
    .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq)
  );

  task automatic sram_cycle(input bit enable, input bit write, input int address, input logic [35:0] data);
    @(posedge sram_clk);
    #(500ps);
    sram_ce_n = !enable;
    sram_we_n = !write;
    sram_adv_ld = 1'b0;
    sram_addr = 20'(address);
    fork
      begin
        automatic bit w = enable && write;
        automatic logic [35:0] d = data;
        // Data goes out in the cycle before the second edge
        @(posedge sram_clk);
        @(posedge sram_clk);
        #(500ps);
        if (w) begin
          master_data = d;
          master_drive = 1'b1;
          drive_count++;
          @(posedge sram_clk);
          #(500ps);
          drive_count--;
          if (drive_count == 0) master_drive = 1'b0;
        end
      end
    join_none
  endtask

  task automatic sram_check();
    logic [35:0] seen [4];
    for (int i = 0; i < 4; i++) sram_cycle(1'b1, 1'b1, 100 + i, {4'h5, 32'hC0DE_0000 + i});
    sram_cycle(1'b0, 1'b0, 0, '0);
    sram_cycle(1'b0, 1'b0, 0, '0);
    @(posedge sram_clk);
    #(500ps) master_drive = 1'b0;
    sram.flip_bit(102, 3);
    for (int i = 0; i < 4; i++) begin
      sram_cycle(1'b1, 1'b0, 100 + i, '0);
      fork
        begin
          automatic int k = i;
          repeat (3) @(posedge sram_clk);
          seen[k] = sram_dq;
        end
      join_none
    end
    sram_cycle(1'b0, 1'b0, 0, '0);
    sram_cycle(1'b0, 1'b0, 0, '0);
    sram_cycle(1'b0, 1'b0, 0, '0);
    for (int i = 0; i < 4; i++) begin
      logic [35:0] want;
      want = {4'h5, 32'hC0DE_0000 + i};
      if (i == 2) want[3] = ~want[3];
      checks++;
      if (seen[i] !== want) fail($sformatf("sram word %0d read %h, expected %h", i, seen[i], want));
    end
    checks++;
    if (sram.contentions != 0 || sram.illegal_controls != 0) fail("sram model flagged a legal sequence");

    // A master that drives during a read data cycle, and a burst with nothing open
    sram_cycle(1'b1, 1'b0, 100, '0);
    @(posedge sram_clk);
    @(posedge sram_clk);
    #(500ps);
    master_data = ~sram.peek(100);
    master_drive = 1'b1;
    @(posedge sram_clk);
    #(500ps) master_drive = 1'b0;
    @(posedge sram_clk);
    #(500ps);
    sram_ce_n = 1'b1;
    sram_adv_ld = 1'b0;
    @(posedge sram_clk);
    #(500ps) sram_adv_ld = 1'b1;
    @(posedge sram_clk);
    #(500ps) sram_adv_ld = 1'b0;
    repeat (3) @(posedge sram_clk);
    checks++;
    if (sram.contentions == 0) fail("sram model missed bus contention");
    checks++;
    if (sram.illegal_controls == 0) fail("sram model missed a burst continue without a burst");
  endtask

  // Expected DAC words from expected.hex
  task automatic load_expected(input string path, output bit ok);
    int fd;
    logic [63:0] word;
    string line;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 16 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h", word) == 1) dac_expected.push_back(word);
    end
    $fclose(fd);
    ok = dac_expected.size() > 0;
  endtask

  initial begin
    bit ok;
    real skew;
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $display("tb_models: FAIL no +case_dir");
      $finish;
    end

    sender.load({case_dir, "/shots.hex"}, ok);
    if (!ok) fail("shots.hex not loaded");
    ifm.load({case_dir, "/ifm.hex"}, ok);
    if (!ok) fail("ifm.hex not loaded");
    load_expected({case_dir, "/expected.hex"}, ok);
    if (!ok) fail("expected.hex not loaded");
    expected_from_stream();

    // Drift and skew
    sender.ppm = 100.0;
    sender.wander_ppm = 30.0;
    sender.wander_period_ps = 20.0e6;
    for (int p = 0; p < 16; p++) begin
      skew = 150.0 * (p % 5);
      sender.skew_ps[p] = skew;
    end
    ifm.ppm = -100.0;

    #(200ns);
    shot_div_reset = 1'b0;
    ifm_div_reset = 1'b0;
    dac_div_reset = 1'b0;
    #(100ns);
    shot_reset = 1'b0;
    ifm_reset = 1'b0;
    loop_reset = 1'b0;
    dac_reset = 1'b0;

    sram_check();

    fork
      begin
        wait (link_locked);
        $display("%t shot link locked after %0d training starts", $realtime, training_starts);
        sender.sending = 1'b1;
        // Hold the FIFO reader back once, so hold has to stop the sender
        #(2us) take_pause = 1'b1;
        #(20us) take_pause = 1'b0;
        wait (0);
      end
      begin
        #(1000us);
        fail("time-out");
      end
      begin
        wait (records_seen >= expected_records.size() && sender.stream_done
              && dac_sent >= dac_expected.size() && dac_receiver.words.size() >= dac_expected.size()
              && samples > 4);
        #(1us);
      end
    join_any

    checks++;
    if (records_seen != expected_records.size())
      fail($sformatf("%0d of %0d shot records received", records_seen, expected_records.size()));
    checks++;
    if (!ifm_link_up || samples < 5) fail($sformatf("interferometer link down, %0d samples", samples));
    checks++;
    if (dac_receiver.words.size() != dac_expected.size())
      fail($sformatf("%0d of %0d DAC words received", dac_receiver.words.size(), dac_expected.size()));
    foreach (dac_expected[i]) begin
      if (i < dac_receiver.words.size()) begin
        checks++;
        if (dac_receiver.words[i] !== dac_expected[i])
          fail($sformatf("DAC word %0d is %h, expected %h", i, dac_receiver.words[i], dac_expected[i]));
      end
    end
    checks++;
    if (!beam.toggling()) fail("beam enable not toggling");
    checks++;
    if (sender.records_in_hold > 300) fail($sformatf("sender sent %0d records under hold", sender.records_in_hold));

    $display("tb_models: lock %b, %0d training starts", link_locked, training_starts);
    $display("tb_models: %0d shot records, %0d samples, %0d DAC words, %0d records under hold",
             records_seen, samples, dac_receiver.words.size(), sender.records_in_hold);
    if (errors == 0) begin
      $display("tb_models: PASS %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "tb_models: FAIL %0d errors in %0d checks", errors, checks);
    end
  end

endmodule
