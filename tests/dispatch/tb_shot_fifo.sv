// Read side of the shot FIFO as the dispatcher sees it: order, content and the drain rate
`timescale 1ns / 1ps

module tb_shot_fifo;
  import fsc_pkg::*;

  logic shot_sclk = 1'b0;
  logic loop_clk  = 1'b0;
  always #4 shot_sclk = !shot_sclk;
  always #5.333 loop_clk = !loop_clk;

  logic             shot_reset = 1'b1;
  logic             loop_reset = 1'b1;
  logic             job_start  = 1'b0;
  logic             wr_valid   = 1'b0;
  logic [79:0]      wr_data    = '0;
  logic             wr_commit  = 1'b0;
  logic             wr_abort   = 1'b0;
  logic             wr_ready;
  logic             wr_flush;
  logic [10:0]      wr_level;
  logic [1:0]       shot_avail;
  logic [1:0][79:0] shot_head;
  logic [1:0]       shot_take;

  shot_fifo dut (.*);

  int written  = 0;
  int expected = 0;
  int taken    = 0;
  int errors   = 0;
  int cycle    = 0;
  int first    = -1;
  int last     = -1;
  int mode     = 0;
  int late     = 0;
  bit cut      = 1'b0;
  bit flushed  = 1'b0;

  realtime start_time = 0;
  realtime flush_end = 0;

  always @(posedge shot_sclk) if (cut && wr_flush) flushed <= 1'b1;
  always @(negedge dut.rd_flush) if (cut) flush_end = $realtime;

  always @(posedge loop_clk) cycle <= cycle + 1;

  // Takes are decided on the falling edge against the heads of this cycle.
  // Mode 1 takes everything offered, mode 2 takes at random.
  always @(negedge loop_clk) begin
    logic [1:0] take;
    take = 2'b00;
    if (mode == 1) take = shot_avail;
    if (mode == 2 && shot_avail[0] && $urandom_range(2) != 0)
      take = shot_avail[1] && $urandom_range(1) != 0 ? 2'b11 : 2'b01;
    if (cut && take != 2'b00) late++;
    for (int i = 0; i < 2; i++) begin
      if (take[i]) begin
        if (shot_head[i] !== 80'(expected)) begin
          if (errors < 5) $display("FAIL: record %0d is %0d", expected, shot_head[i]);
          errors++;
        end
        expected++;
        taken++;
        if (first < 0) first = cycle;
        last = cycle;
      end
    end
    shot_take = take;
  end

  task automatic write_packet(input int count);
    for (int i = 0; i < count; i++) begin
      wr_valid <= 1'b1;
      wr_data  <= 80'(written);
      written++;
      @(posedge shot_sclk);
      while (!wr_ready) @(posedge shot_sclk);
    end
    wr_valid  <= 1'b0;
    wr_commit <= 1'b1;
    @(posedge shot_sclk);
    wr_commit <= 1'b0;
  endtask

  real rate;

  initial begin
    shot_take = 2'b00;
    repeat (10) @(posedge shot_sclk);
    shot_reset <= 1'b0;
    loop_reset <= 1'b0;
    repeat (100) @(posedge shot_sclk);

    // A full packet backlog, then a drain that takes everything offered
    @(posedge shot_sclk);
    write_packet(1000);
    repeat (1500) @(posedge shot_sclk);
    mode = 1;
    repeat (800) @(posedge loop_clk);
    rate = real'(taken) / real'(last - first + 1);
    $display("drain: %0d records in %0d cycles, %0.3f per cycle", taken, last - first + 1, rate);
    if (taken != 1000 || rate < 1.99) begin
      $display("FAIL: drain below two records per cycle");
      errors++;
    end

    // Packets of random length against random takes
    mode = 2;
    for (int k = 0; k < 40; k++) write_packet($urandom_range(64, 1));
    repeat (4000) @(posedge loop_clk);
    if (taken != written || shot_avail != 2'b00) begin
      $display("FAIL: %0d of %0d records taken", taken, written);
      errors++;
    end

    // Job start with committed records waiting and a packet half written.
    // Nothing written before it may be offered afterwards.
    mode = 0;
    for (int k = 0; k < 6; k++) write_packet(50);
    repeat (200) @(posedge shot_sclk);
    fork
      begin
        for (int i = 0; i < 30; i++) begin
          wr_valid <= 1'b1;
          wr_data  <= 80'(written);
          written++;
          @(posedge shot_sclk);
        end
        wr_valid <= 1'b0;
      end
      begin
        repeat (10) @(posedge shot_sclk);
        @(posedge loop_clk) job_start <= 1'b1;
        start_time = $realtime;
        @(posedge loop_clk) job_start <= 1'b0;
        cut = 1'b1;
        mode = 1;
      end
    join
    wr_abort <= 1'b1;
    @(posedge shot_sclk);
    wr_abort <= 1'b0;
    repeat (100) @(posedge loop_clk);
    if (!flushed || wr_flush) begin
      $display("FAIL: write side flush after the job start %0s", flushed ? "not finished" : "not seen");
      errors++;
    end
    if (late != 0 || shot_avail != 2'b00) begin
      $display("FAIL: %0d takes of the cut records after the job start", late);
      errors++;
    end
    cut = 1'b0;

    // The specification allows 0.5 us from the write, of which the job
    // start's way into loop_clk takes up to 70 ns
    $display("job start flush: %0.1f ns", flush_end - start_time);
    if (flush_end <= start_time || flush_end - start_time > 400.0) begin
      $display("FAIL: the job start flush took %0.1f ns", flush_end - start_time);
      errors++;
    end

    // The next packet after the flush is read from the start
    expected = written;
    write_packet(20);
    repeat (200) @(posedge loop_clk);
    if (expected != written) begin
      $display("FAIL: %0d of 20 records after the job start taken", 20 - (written - expected));
      errors++;
    end

    $display("%0d records, %0d errors", written, errors);
    if (errors == 0) $display("PASS tb_shot_fifo");
    else $display("FAIL tb_shot_fifo");
    $finish;
  end

endmodule
