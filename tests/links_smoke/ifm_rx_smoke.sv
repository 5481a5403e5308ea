// Interferometer receiver smoke test
`timescale 1ps/1ps
module ifm_rx_smoke;
  import fsc_pkg::*;

  localparam int UI_PS = 3125;
  // A slightly slow dac_sclk lets the crossing phase sweep over the frames
  localparam int DAC_HALF_PS = 4003;

  logic fwd_clk = 1'b0;
  logic fwd_enable = 1'b1;
  logic dac_sclk = 1'b0;
  logic ifm_eclk;
  logic ifm_sclk;
  logic ifm_arst = 1'b1;
  logic dac_arst = 1'b1;
  logic ifm_reset;
  logic dac_reset;

  always #(UI_PS) fwd_clk = !fwd_clk;
  always #(DAC_HALF_PS) dac_sclk = !dac_sclk;

  // Sampling edges sit in the middle of the bits
  logic fwd_delayed;
  assign #(UI_PS / 2) fwd_delayed = fwd_clk & fwd_enable;

  ECLKSYNCB edge_sync (.ECLKI(fwd_delayed), .STOP(1'b0), .ECLKO(ifm_eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(ifm_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(ifm_sclk));

  reset_sync ifm_rs (.clk(ifm_sclk), .arst(ifm_arst), .reset(ifm_reset));
  reset_sync dac_rs (.clk(dac_sclk), .arst(dac_arst), .reset(dac_reset));

  logic [3:0]  pad = '0;
  logic        ifm_aligned;
  logic        ifm_flowing;
  logic [LINK_EVENTS-1:0] link_events;
  logic        sample_valid;
  logic signed [31:0] sample_ex;
  logic signed [31:0] sample_ey;
  logic signed [23:0] sample_eyaw;
  logic        link_up;
  logic        frame_error;
  logic [FAULT_BITS-1:0] fault_pulse;

  ifm_rx dut (
    .ifm_eclk, .ifm_sclk, .ifm_reset, .ddr_reset(1'b0), .ifm_data_pad(pad), .ifm_aligned, .ifm_flowing, .link_events,
    .dac_sclk, .dac_reset, .sample_valid, .sample_ex, .sample_ey, .sample_eyaw,
    .link_up, .frame_error, .fault_pulse
  );

  function automatic logic [15:0] crc16(input logic [111:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      if (crc[15] ^ data[i]) crc = (crc << 1) ^ 16'h1021;
      else crc = crc << 1;
    end
    return crc;
  endfunction

  // Sender
  logic [7:0]  sequence_number = 8'd0;
  logic [87:0] expected [$];
  realtime     frame_end [$];
  bit          sending = 1'b0;
  bit          corrupt_next = 1'b0;
  bit          invalid_next = 1'b0;
  bit          deliverable_next = 1'b1;

  task automatic send_frame();
    logic [127:0] frame;
    logic [31:0] ex;
    logic [31:0] ey;
    logic [23:0] eyaw;
    bit deliver;
    ex = $urandom;
    ey = $urandom;
    eyaw = 24'($urandom);
    frame[127:16] = {IFM_SYNC, sequence_number, ex, ey, eyaw, 7'h0, !invalid_next};
    frame[15:0] = crc16(frame[127:16]);
    if (corrupt_next) frame[70] = !frame[70];
    deliver = deliverable_next && !corrupt_next && !invalid_next;
    corrupt_next = 1'b0;
    invalid_next = 1'b0;
    deliverable_next = 1'b1;
    sequence_number = sequence_number + 8'd1;
    for (int k = 0; k < 32; k++) begin
      pad = frame[124 - 4 * k +: 4];
      #(UI_PS);
    end
    if (deliver) begin
      expected.push_back({ex, ey, eyaw});
      frame_end.push_back($realtime);
    end
  endtask

  initial begin
    forever begin
      if (sending) send_frame();
      else begin
        pad = 4'($urandom);
        #(UI_PS);
      end
    end
  end

  // Checker
  int errors = 0;
  int samples = 0;
  int frame_errors = 0;
  int link_faults = 0;
  int reset_faults = 0;
  real latency_min = 1.0e9;
  real latency_max = 0.0;
  bit  measure = 1'b0;

  int event_count [LINK_EVENTS] = '{0, 0, 0, 0, 0};

  always @(posedge ifm_sclk) begin
    for (int k = 0; k < LINK_EVENTS; k++) if (link_events[k] === 1'b1) event_count[k]++;
  end

  always @(posedge dac_sclk) begin
    if (frame_error) frame_errors++;
    if (fault_pulse[F_IFM_LINK]) link_faults++;
    if (fault_pulse[F_IFM_RESET]) reset_faults++;
    if (sample_valid) begin
      logic [87:0] want;
      real latency;
      if (expected.size() == 0) begin
        $display("ERROR %0t: sample with nothing expected", $time);
        errors++;
      end else begin
        // Frames lost to a reset or link loss are skipped, never reordered
        while (expected.size() > 1 && expected[0] !== {sample_ex, sample_ey, sample_eyaw}) begin
          void'(expected.pop_front());
          void'(frame_end.pop_front());
        end
        want = expected.pop_front();
        latency = ($realtime - frame_end.pop_front()) / (2.0 * DAC_HALF_PS);
        if (want !== {sample_ex, sample_ey, sample_eyaw}) begin
          $display("ERROR %0t: sample %h, expected %h", $time, {sample_ex, sample_ey, sample_eyaw}, want);
          errors++;
        end else if (measure) begin
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        samples++;
      end
    end
  end

  task automatic expect_equal(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("ERROR: %s is %0d, expected %0d", what, seen, wanted);
      errors++;
    end else $display("ok: %s = %0d", what, seen);
  endtask

  initial begin
    int count_before;
    #40000;
    ifm_arst = 1'b0;
    dac_arst = 1'b0;
    #20000;
    sending = 1'b1;

    wait (link_up);
    $display("ok: link up at %0t ps", $time);
    measure = 1'b1;
    count_before = samples;
    repeat (1600) @(posedge ifm_sclk);
    // 1600 cycles hold 200 frame periods, one of which may be cut at either end
    expect_equal("samples in 1600 ifm_sclk cycles, within one of 200",
                 int'(samples - count_before >= 199 && samples - count_before <= 200), 1);

    // A bad CRC drops that frame, and the next one for its sequence gap
    @(negedge ifm_sclk);
    corrupt_next = 1'b1;
    wait (!corrupt_next);
    deliverable_next = 1'b0;
    wait (deliverable_next);
    invalid_next = 1'b1;
    wait (!invalid_next);
    repeat (40) @(posedge ifm_sclk);
    expect_equal("frame errors", frame_errors, 3);
    expect_equal("CRC error events", event_count[LINK_CRC], 1);
    expect_equal("framing events (sequence gap, valid bit clear)", event_count[LINK_FRAMING], 2);
    expect_equal("alignment losses while frames keep coming", event_count[LINK_ALIGN], 0);
    expect_equal("data flowing while aligned", int'(ifm_aligned && ifm_flowing), 1);
    expect_equal("link faults while frames keep coming", link_faults, 0);
    measure = 1'b0;

    // Forwarded clock stops
    fwd_enable = 1'b0;
    repeat (100) @(posedge dac_sclk);
    expect_equal("link up after the clock stopped", int'(link_up), 0);
    expect_equal("F_IFM_LINK pulses", link_faults, 1);
    fwd_enable = 1'b1;
    count_before = event_count[LINK_TRAINING];
    ifm_arst = 1'b1;
    #30000;
    ifm_arst = 1'b0;
    wait (link_up);
    expect_equal("alignment searches after the reset, at least one",
                 int'(event_count[LINK_TRAINING] > count_before), 1);
    $display("ok: link up again at %0t ps", $time);

    // Interferometer domain reset alone in mid-traffic
    begin
      int resets_before;
      int links_before;
      resets_before = reset_faults;
      links_before = link_faults;
      repeat (50) @(posedge ifm_sclk);
      ifm_arst = 1'b1;
      repeat (3) @(posedge dac_sclk);
      if (sample_valid) begin
        $display("ERROR: sample during the interferometer reset");
        errors++;
      end
      ifm_arst = 1'b0;
      repeat (20) @(posedge dac_sclk);
      expect_equal("F_IFM_RESET pulses", reset_faults - resets_before, 1);
      wait (link_up);
      count_before = samples;
      repeat (200) @(posedge ifm_sclk);
      $display("ok: %0d samples after the reset, link faults %0d", samples - count_before, link_faults - links_before);
    end

    // DAC domain reset alone: no sample in the first cycle after it
    dac_arst = 1'b1;
    repeat (3) @(posedge dac_sclk);
    dac_arst = 1'b0;
    @(negedge dac_reset);
    @(posedge dac_sclk);
    if (sample_valid) begin
      $display("ERROR: sample in the first cycle after a dac_sclk reset");
      errors++;
    end
    wait (link_up);
    repeat (100) @(posedge ifm_sclk);

    // Both domains reset, the interferometer leaving first, as after a
    // board reset: F_IFM_RESET still pulses once, after the DAC reset
    begin
      int resets_before;
      resets_before = reset_faults;
      dac_arst = 1'b1;
      ifm_arst = 1'b1;
      repeat (10) @(posedge dac_sclk);
      ifm_arst = 1'b0;
      @(negedge ifm_reset);
      repeat (20) @(posedge dac_sclk);
      expect_equal("F_IFM_RESET during the DAC reset", reset_faults - resets_before, 0);
      dac_arst = 1'b0;
      repeat (20) @(posedge dac_sclk);
      expect_equal("F_IFM_RESET after the DAC reset", reset_faults - resets_before, 1);
      wait (link_up);
      repeat (100) @(posedge ifm_sclk);
    end

    $display("latency from the last bit at the pins to sample_valid: %0.2f to %0.2f dac_sclk cycles",
             latency_min, latency_max);
    $display("%0d samples, %0d frame errors, %0d errors", samples, frame_errors, errors);
    if (errors != 0) $fatal(1, "ifm_rx smoke test failed");
    $display("PASS ifm_rx_smoke");
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "ifm_rx smoke test timed out");
  end

endmodule
