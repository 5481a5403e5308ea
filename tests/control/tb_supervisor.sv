// Supervisor latch, clear rules and domain resets, and the clock watchdog
`timescale 1ns/1ps
module tb_supervisor;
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

  // Clocks
  logic sys_clk = 0, shot_sclk = 0, loop_clk = 0, sram_clk = 0, dac_sclk = 0, osc_clk = 0;
  bit   sys_run = 1, dac_run = 1;

  always #4.0    if (sys_run) sys_clk = ~sys_clk;
  always #4.0    shot_sclk = ~shot_sclk;
  always #5.333  loop_clk = ~loop_clk;
  always #3.333  sram_clk = ~sram_clk;
  always #4.1    if (dac_run) dac_sclk = ~dac_sclk;
  always #3.226  osc_clk = ~osc_clk;

  logic sys_reset = 1, osc_reset = 1, loop_reset = 0, sram_reset = 0, dac_reset = 0;
  logic pll_locked = 0;

  logic [FAULT_BITS-1:0] shot_pulse = '0, ifm_pulse = '0, loop_pulse = '0, sram_pulse = '0, dac_pulse = '0;
  logic job_start = 0, clear_all = 0, clear_write = 0;
  logic [FAULT_BITS-1:0] clear_mask = '0;
  logic [FAULT_BITS-1:0] fault, fault_first, fault_event;
  logic flushed, beam_kill;

  supervisor dut (
    .sys_clk, .sys_reset,
    .shot_sclk, .shot_fault_pulse(shot_pulse), .ifm_fault_pulse(ifm_pulse),
    .loop_clk, .loop_fault_pulse(loop_pulse), .sram_clk, .sram_fault_pulse(sram_pulse),
    .dac_sclk, .dac_fault_pulse(dac_pulse),
    .loop_reset, .sram_reset, .dac_reset, .clock_fault(beam_kill),
    .job_start, .clear_all, .clear_write, .clear_mask,
    .fault, .fault_first, .flushed, .fault_event
  );

  watchdog clock_watchdog (
    .osc_clk, .osc_reset, .sys_clk, .dac_sclk, .pll_locked, .beam_kill
  );

  // Fault event counts seen at the counter port
  int events [FAULT_BITS];
  always @(posedge sys_clk) for (int i = 0; i < FAULT_BITS; i++) if (fault_event[i]) events[i]++;

  task automatic sys_cycles(input int n);
    repeat (n) @(posedge sys_clk);
  endtask

  task automatic host_job_start();
    @(posedge sys_clk) job_start <= 1;
    @(posedge sys_clk) job_start <= 0;
  endtask

  task automatic host_clear_all();
    @(posedge sys_clk) clear_all <= 1;
    @(posedge sys_clk) clear_all <= 0;
    sys_cycles(2);
  endtask

  task automatic pulse_shot(input int bit_index);
    @(posedge shot_sclk) shot_pulse[bit_index] <= 1;
    @(posedge shot_sclk) shot_pulse[bit_index] <= 0;
  endtask

  task automatic pulse_ifm(input int bit_index);
    @(posedge dac_sclk) ifm_pulse[bit_index] <= 1;
    @(posedge dac_sclk) ifm_pulse[bit_index] <= 0;
  endtask

  task automatic pulse_loop(input int bit_index);
    @(posedge loop_clk) loop_pulse[bit_index] <= 1;
    @(posedge loop_clk) loop_pulse[bit_index] <= 0;
  endtask

  task automatic pulse_sram(input int bit_index);
    @(posedge sram_clk) sram_pulse[bit_index] <= 1;
    @(posedge sram_clk) sram_pulse[bit_index] <= 0;
  endtask

  task automatic pulse_dac(input int bit_index);
    @(posedge dac_sclk) dac_pulse[bit_index] <= 1;
    @(posedge dac_sclk) dac_pulse[bit_index] <= 0;
  endtask

  task automatic recover();
    host_job_start();
    host_clear_all();
  endtask

  real stop_time;
  real kill_time;
  real bound;
  real osc_period = 6.452;

  initial begin
    // Power-up
    sys_cycles(1);
    check(fault[F_POWER_UP], "latch holds F_POWER_UP from configuration");
    repeat (4) @(posedge osc_clk);
    osc_reset = 0;
    pll_locked = 1;
    sys_cycles(10);
    sys_reset = 0;
    sys_cycles(4);
    check(fault[F_POWER_UP] && !flushed, "F_POWER_UP latched after the power-up reset");
    check(fault_first == (FAULT_BITS'(1) << F_POWER_UP) || fault_first == (FAULT_BITS'(1) << F_CLOCK),
          "FAULT_FIRST names a power-up fault");

    // Wait for the watchdog hold after its own reset, then clear
    wait (!beam_kill);
    sys_cycles(10);
    host_clear_all();
    check(fault != '0, "clear refused before a job start");
    recover();
    check(fault == '0, "clear accepted after a job start");
    check(fault_first == '0, "FAULT_FIRST cleared with the latch");

    // Pulse faults from every domain
    pulse_shot(F_SHOT_CRC);
    sys_cycles(6);
    check(fault == (FAULT_BITS'(1) << F_SHOT_CRC), "shot_sclk fault latched");
    check(fault_first == (FAULT_BITS'(1) << F_SHOT_CRC), "FAULT_FIRST is the shot fault");
    check(!flushed, "a new fault requires a new job start");
    pulse_loop(F_TILE);
    sys_cycles(6);
    check(fault[F_TILE] && fault_first == (FAULT_BITS'(1) << F_SHOT_CRC),
          "second fault latched, FAULT_FIRST kept");
    host_clear_all();
    check(fault[F_TILE] && fault[F_SHOT_CRC], "clear refused after a new fault");
    recover();
    check(fault == '0, "cleared after job start");

    pulse_ifm(F_IFM_LINK);
    pulse_sram(F_PIECE_PARITY);
    pulse_dac(F_STALE);
    sys_cycles(8);
    check(fault[F_IFM_LINK] && fault[F_PIECE_PARITY] && fault[F_STALE],
          "ifm, sram and dac faults latched");
    recover();

    // Pulses closer together than the hold merge but are never lost
    @(posedge sram_clk) sram_pulse[F_ROW_TAG] <= 1;
    repeat (3) @(posedge sram_clk);
    sram_pulse[F_ROW_TAG] <= 0;
    sys_cycles(8);
    check(fault[F_ROW_TAG], "burst of sram_clk pulses latched");
    check(events[F_ROW_TAG] >= 1, "burst counted at least once");
    recover();

    // Clear with a single bit, write one to clear
    pulse_loop(F_HEADER);
    pulse_loop(F_TABLE_RANGE);
    sys_cycles(10);
    check(fault[F_HEADER] && fault[F_TABLE_RANGE], "merged loop_clk faults both latched");
    host_job_start();
    @(posedge sys_clk) begin clear_write <= 1; clear_mask <= FAULT_BITS'(1) << F_HEADER; end
    @(posedge sys_clk) clear_write <= 0;
    sys_cycles(2);
    check(!fault[F_HEADER] && fault[F_TABLE_RANGE], "write one clears only its bit");
    host_clear_all();

    // A fault that arrives while a clear is being written stays latched
    host_job_start();
    @(posedge sys_clk) clear_all <= 1;
    pulse_dac(F_RANGE);
    sys_cycles(8);
    @(posedge sys_clk) clear_all <= 0;
    sys_cycles(2);
    check(fault[F_RANGE], "fault during a held clear stays latched");
    recover();

    // The same cycle exactly: job start, clear and fault together
    @(posedge sys_clk) begin job_start <= 1; end
    @(posedge sys_clk) begin job_start <= 0; end
    wait (dut.shot_event == '0);
    @(posedge shot_sclk) shot_pulse[F_SHOT_FORMAT] <= 1;
    @(posedge shot_sclk) shot_pulse[F_SHOT_FORMAT] <= 0;
    while (!dut.cross_shot.sys_event[F_SHOT_FORMAT]) @(negedge sys_clk);
    clear_all = 1;
    @(posedge sys_clk) #0.1 clear_all = 0;
    sys_cycles(2);
    check(fault[F_SHOT_FORMAT], "fault in the cycle of an accepted clear stays latched");
    recover();

    // sys_clk reset keeps latched faults and adds F_POWER_UP
    pulse_loop(F_TILE);
    sys_cycles(6);
    @(posedge sys_clk) sys_reset <= 1;
    sys_cycles(5);
    @(posedge sys_clk) sys_reset <= 0;
    @(posedge sys_clk);
    check(fault[F_TILE] && fault[F_POWER_UP], "sys_clk reset keeps faults and adds F_POWER_UP");
    check(!flushed, "sys_clk reset requires a job start");
    recover();
    check(fault == '0, "cleared after sys_clk reset and job start");

    // Each domain reset alone, in traffic, and a fault in its first cycle after
    @(posedge loop_clk) loop_reset <= 1;
    repeat (3) @(posedge loop_clk);
    @(posedge loop_clk) begin loop_reset <= 0; loop_pulse[F_QUEUE_OVERFLOW] <= 1; end
    @(posedge loop_clk) loop_pulse[F_QUEUE_OVERFLOW] <= 0;
    sys_cycles(8);
    check(fault[F_LOOP_RESET], "loop_clk reset latches F_LOOP_RESET");
    check(fault[F_QUEUE_OVERFLOW], "fault in the first loop_clk cycle after reset latched");
    recover();

    @(posedge sram_clk) sram_reset <= 1;
    repeat (3) @(posedge sram_clk);
    @(posedge sram_clk) begin sram_reset <= 0; sram_pulse[F_PIECE_PARITY] <= 1; end
    @(posedge sram_clk) sram_pulse[F_PIECE_PARITY] <= 0;
    sys_cycles(8);
    check(fault[F_SRAM_RESET] && fault[F_PIECE_PARITY], "sram_clk reset latches F_SRAM_RESET");
    recover();

    @(posedge dac_sclk) dac_reset <= 1;
    host_job_start();
    host_clear_all();
    check(fault[F_DAC_RESET], "clear refused while dac_sclk is in reset");
    @(posedge dac_sclk) dac_reset <= 0;
    sys_cycles(6);
    check(fault[F_DAC_RESET], "F_DAC_RESET stays latched after the reset ends");
    recover();
    check(fault == '0, "cleared after the DAC reset");

    // Loop, SRAM and DAC resets that end inside a longer sys_clk reset, as
    // after a loss of lock or a board reset, latch and count once
    for (int i = 0; i < FAULT_BITS; i++) events[i] = 0;
    @(posedge sys_clk) begin
      sys_reset <= 1;
      loop_reset <= 1;
      sram_reset <= 1;
      dac_reset <= 1;
    end
    repeat (4) @(posedge sram_clk);
    sram_reset <= 0;
    repeat (4) @(posedge loop_clk);
    loop_reset <= 0;
    repeat (4) @(posedge dac_sclk);
    dac_reset <= 0;
    sys_cycles(6);
    @(posedge sys_clk) sys_reset <= 0;
    sys_cycles(4);
    check(fault[F_LOOP_RESET] && fault[F_SRAM_RESET] && fault[F_DAC_RESET] && fault[F_POWER_UP],
          "domain resets ending inside a sys_clk reset latch");
    check(events[F_LOOP_RESET] == 1 && events[F_SRAM_RESET] == 1 && events[F_DAC_RESET] == 1
          && events[F_POWER_UP] == 1, "domain resets inside a sys_clk reset count once, after it");
    recover();
    check(fault == '0, "cleared after the long sys_clk reset");

    // Watchdog: sys_clk stops
    sys_cycles(4);
    @(posedge sys_clk);
    sys_run = 0;
    stop_time = $realtime;
    wait (beam_kill);
    kill_time = $realtime;
    bound = 20 * osc_period + 16.0;
    $display("sys_clk stop to beam_kill: %0.1f ns (bound %0.1f ns)", kill_time - stop_time, bound);
    check(kill_time - stop_time <= bound, "beam_kill within the bound after sys_clk stops");
    #200 sys_run = 1;
    sys_cycles(10);
    check(fault[F_CLOCK], "F_CLOCK latched once sys_clk returns");
    wait (!beam_kill);
    sys_cycles(4);
    recover();
    check(fault == '0, "cleared after the clock returned");

    // Watchdog: dac_sclk stops
    @(posedge dac_sclk);
    dac_run = 0;
    stop_time = $realtime;
    wait (beam_kill);
    kill_time = $realtime;
    $display("dac_sclk stop to beam_kill: %0.1f ns (bound %0.1f ns)", kill_time - stop_time, bound);
    check(kill_time - stop_time <= bound, "beam_kill within the bound after dac_sclk stops");
    sys_cycles(10);
    check(fault[F_CLOCK], "F_CLOCK latched while dac_sclk is stopped");
    dac_run = 1;
    wait (!beam_kill);
    sys_cycles(4);
    sys_cycles(4);
    recover();

    // Watchdog: PLL lock lost
    @(posedge osc_clk) pll_locked = 0;
    stop_time = $realtime;
    wait (beam_kill);
    kill_time = $realtime;
    check(kill_time - stop_time <= 4 * osc_period, "beam_kill within 4 osc_clk cycles of lock loss");
    #100 pll_locked = 1;
    sys_cycles(10);
    check(fault[F_CLOCK], "F_CLOCK latched after lock loss");
    wait (!beam_kill);
    sys_cycles(4);
    recover();
    check(fault == '0, "cleared at the end");

    // No false detection while clocks run
    sys_cycles(2000);
    check(!beam_kill && fault == '0, "no watchdog trip with running clocks");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
