// Link state unit: counts, clears with stopped link clocks, saturation, states and stage age
`timescale 1ns/1ps
module tb_link_status;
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
  // The link clocks run off the sys_clk period, and each can be stopped.
  logic sys_clk = 0;
  logic shot_sclk = 0;
  logic ifm_sclk = 0;
  logic dac_sclk = 0;
  bit   shot_running = 1;
  bit   ifm_running = 1;

  always #4 sys_clk = ~sys_clk;
  always #3.99 if (shot_running) shot_sclk = ~shot_sclk;
  always #6.25 if (ifm_running) ifm_sclk = ~ifm_sclk;
  always #4.01 dac_sclk = ~dac_sclk;

  // Device under test
  logic                   sys_reset = 1;
  logic                   shot_reset = 1;
  logic                   ifm_reset = 1;
  logic                   dac_reset = 1;
  logic                   shot_locked = 0;
  logic                   ifm_aligned = 0;
  logic                   ifm_flowing = 0;
  logic                   dac_running = 0;
  logic                   dac_training_start = 0;
  logic [3:0]             beam_pattern = '0;
  logic                   beam_request = 0;
  logic                   beam_kill = 1;
  logic [15:0]            stage_age = 16'hFFFF;
  logic [4:0]             boot_status = 5'b10101;
  logic [LINK_EVENTS-1:0] shot_events = '0;
  logic [LINK_EVENTS-1:0] ifm_events = '0;
  logic                   clear_write = 0;
  logic [7:0]             clear_address = '0;
  logic                   clear_data = 0;
  logic                   reg_read = 0;
  logic [6:2]             reg_address = '0;
  logic [31:0]            reg_rdata;

  link_status dut (
    .sys_clk, .sys_reset,
    .shot_sclk, .shot_reset, .shot_locked, .shot_events,
    .ifm_sclk, .ifm_reset, .ifm_aligned, .ifm_flowing, .ifm_events,
    .dac_sclk, .dac_reset, .dac_running, .dac_training_start, .beam_pattern, .beam_request,
    .beam_kill, .stage_age,
    .boot_status,
    .clear_write, .clear_address, .clear_data,
    .reg_read, .reg_address, .reg_rdata
  );

  // Register access as the engine makes it
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge sys_clk) begin
      reg_read <= 1;
      reg_address <= address[6:2];
    end
    @(posedge sys_clk) reg_read <= 0;
    @(posedge sys_clk);
    @(posedge sys_clk);
    @(posedge sys_clk);
    value = reg_rdata;
  endtask

  task automatic counter_clear();
    @(posedge sys_clk) begin
      clear_write <= 1;
      clear_address <= 8'h14;
      clear_data <= 1;
    end
    @(posedge sys_clk) clear_write <= 0;
    @(posedge sys_clk);
  endtask

  // Event sources, counted as the unit samples them
  bit generate_events = 0;
  logic [LINK_EVENTS-1:0] shot_manual = '0;
  int shot_expected [LINK_EVENTS];
  int ifm_expected [LINK_EVENTS];
  int dac_expected = 0;

  always @(posedge shot_sclk) begin
    for (int k = 0; k < LINK_EVENTS; k++) if (shot_events[k]) shot_expected[k]++;
    shot_events <= generate_events ? LINK_EVENTS'($urandom) & LINK_EVENTS'($urandom) : shot_manual;
  end

  always @(posedge ifm_sclk) begin
    for (int k = 0; k < LINK_EVENTS; k++) if (ifm_events[k]) ifm_expected[k]++;
    ifm_events <= generate_events ? LINK_EVENTS'($urandom) : '0;
  end

  always @(posedge dac_sclk) begin
    if (dac_training_start) dac_expected++;
    dac_training_start <= generate_events && ($urandom % 5 == 0);
  end

  task automatic forget_events();
    foreach (shot_expected[k]) shot_expected[k] = 0;
    foreach (ifm_expected[k]) ifm_expected[k] = 0;
    dac_expected = 0;
  endtask

  task automatic check_counts(input string when);
    logic [31:0] value;
    for (int k = 0; k < LINK_EVENTS; k++) begin
      read_register(8'h94 + 8'(4 * k), value);
      check(value == 32'(shot_expected[k]), $sformatf("%s: shot count %0d reads %0d, expected %0d",
            when, k, value, shot_expected[k]));
      read_register(8'hB4 + 8'(4 * k), value);
      check(value == 32'(ifm_expected[k]), $sformatf("%s: interferometer count %0d reads %0d, expected %0d",
            when, k, value, ifm_expected[k]));
    end
    read_register(8'hD4, value);
    check(value == 32'(dac_expected), $sformatf("%s: DAC trainings read %0d, expected %0d",
          when, value, dac_expected));
  endtask

  task automatic traffic(input int cycles);
    generate_events = 1;
    repeat (cycles) @(posedge sys_clk);
    generate_events = 0;
    repeat (20) @(posedge sys_clk);
  endtask

  // Stage age: a sawtooth of young ages with a spike when asked, or a ramp
  bit   spike = 0;
  int   sawtooth = 2;
  bit   age_running = 0;
  bit   age_ramp = 0;

  always @(posedge dac_sclk) begin
    if (age_running) begin
      sawtooth = (sawtooth == 70) ? 2 : sawtooth + 1;
      stage_age <= spike ? 16'd1000 : 16'(sawtooth);
    end else if (age_ramp) begin
      stage_age <= stage_age + 1'b1;
    end
  end

  // Snapshot period and lag, measured on the ramp
  int  snapshots = 0;
  int  lag_least = 1000;
  int  lag_most = 0;
  bit  toggle_last = 0;

  always @(posedge dac_sclk) begin
    toggle_last <= dut.snapshot_toggle;
    if (age_ramp && toggle_last != dut.snapshot_toggle) snapshots++;
  end

  always @(posedge sys_clk) begin
    if (age_ramp && stage_age > 16'd100) begin
      int lag;
      lag = int'(stage_age) - int'(dut.age_taken);
      if (lag < lag_least) lag_least = lag;
      if (lag > lag_most) lag_most = lag;
    end
  end

  logic [31:0] value;

  initial begin
    forget_events();
    repeat (10) @(posedge sys_clk);
    sys_reset = 0;
    repeat (5) @(posedge sys_clk);

    // States in reset, training and trained
    read_register(8'h90, value);
    check(value == 0, "shot link down in reset");
    read_register(8'hD0, value);
    check(value == 32'h200, "DAC link down in reset, kill set, request clear");
    shot_reset = 0;
    ifm_reset = 0;
    dac_reset = 0;
    repeat (5) @(posedge sys_clk);
    read_register(8'h90, value);
    check(value == 1, "shot link training");
    read_register(8'hB0, value);
    check(value == 1, "interferometer training");
    shot_locked = 1;
    ifm_aligned = 1;
    dac_running = 1;
    beam_pattern = 4'b1100;
    beam_request = 1;
    beam_kill = 0;
    repeat (6) @(posedge sys_clk);
    read_register(8'h90, value);
    check(value == 2, "shot link trained");
    read_register(8'hB0, value);
    check(value == 32'h11, "interferometer aligned without samples");
    ifm_flowing = 1;
    repeat (6) @(posedge sys_clk);
    read_register(8'hB0, value);
    check(value == 32'h12, "interferometer trained");
    read_register(8'hD0, value);
    check(value == 32'h1C2, "DAC link trained, pattern 1100, request set");

    // A stopped clock reads down once its domain reset arrives
    shot_running = 0;
    shot_reset = 1;
    repeat (5) @(posedge sys_clk);
    read_register(8'h90, value);
    check(value == 0, "shot link down with its clock stopped");
    shot_reset = 0;
    shot_running = 1;

    // Boot status and the unmapped addresses
    read_register(8'h80, value);
    check(value == 32'h15, "BOOT_CONFIRM shows boot_status");
    for (int address = 'h84; address < 'h100; address += 4) begin
      bit mapped;
      mapped = (address >= 'h90 && address <= 'hA4) || (address >= 'hB0 && address <= 'hC4)
               || address == 'hD0 || address == 'hD4 || address == 'hE0 || address == 'hE4;
      if (!mapped) begin
        read_register(8'(address), value);
        check(value == 0, $sformatf("unmapped 0x%03h reads zero", address));
      end
    end

    // Counts from the sys_clk reset on
    traffic(3000);
    check_counts("after traffic");

    // A clear with the shot and interferometer clocks stopped
    shot_running = 0;
    ifm_running = 0;
    counter_clear();
    forget_events();
    check_counts("clear with the link clocks stopped");
    shot_running = 1;
    ifm_running = 1;
    traffic(2000);
    check_counts("traffic after the clear");

    // Saturation: the packet count is moved 16 below the wrap of its difference
    counter_clear();
    forget_events();
    repeat (10) @(posedge sys_clk);
    @(negedge shot_sclk) begin
      logic [31:0] moved;
      moved = dut.shot_count[LINK_DATA] - 32'd16;
      dut.shot_count[LINK_DATA] = moved;
      dut.shot_gray[LINK_DATA] = moved ^ (moved >> 1);
      dut.shot_gray_last[LINK_DATA] = moved ^ (moved >> 1);
    end
    repeat (20) @(posedge sys_clk);
    read_register(8'hA4, value);
    check(value == 32'hFFFF_FFF0, $sformatf("packet count 16 below the wrap reads %h", value));
    begin
      int events;
      events = 0;
      while (events < 15) begin
        @(negedge shot_sclk) shot_manual = LINK_EVENTS'(1) << LINK_DATA;
        events++;
      end
      @(negedge shot_sclk) shot_manual = '0;
    end
    repeat (20) @(posedge sys_clk);
    read_register(8'hA4, value);
    check(value == 32'hFFFF_FFFF, $sformatf("packet count at the wrap reads %h", value));
    repeat (40) @(negedge shot_sclk) shot_manual = LINK_EVENTS'(1) << LINK_DATA;
    @(negedge shot_sclk) shot_manual = '0;
    repeat (20) @(posedge sys_clk);
    read_register(8'hA4, value);
    check(value == 32'hFFFF_FFFF, $sformatf("packet count past the wrap holds %h", value));
    counter_clear();
    read_register(8'hA4, value);
    check(value == 0, "a clear ends the saturation");

    // Stage age: a one-cycle spike is held in the maximum until a clear
    age_running = 1;
    repeat (200) @(posedge sys_clk);
    counter_clear();
    repeat (50) @(posedge sys_clk);
    read_register(8'hE0, value);
    check(value >= 16 && value <= 560, $sformatf("stage age %0d ns within the sawtooth", value));
    @(posedge dac_sclk) spike <= 1;
    @(posedge dac_sclk) spike <= 0;
    repeat (200) @(posedge sys_clk);
    read_register(8'hE4, value);
    check(value == 8000, $sformatf("STAGE_AGE_MAX %0d ns holds the spike", value));
    counter_clear();
    read_register(8'hE4, value);
    check(value <= 560, $sformatf("STAGE_AGE_MAX %0d ns after the clear", value));
    repeat (200) @(posedge sys_clk);
    read_register(8'hE4, value);
    check(value == 560, $sformatf("STAGE_AGE_MAX %0d ns is the sawtooth's top", value));
    age_running = 0;

    // Snapshot period and lag behind the predictor's age
    stage_age <= '0;
    age_ramp = 1;
    repeat (2500) @(posedge dac_sclk);
    age_ramp = 0;
    $display("stage age: %0d snapshots in 2,500 dac_sclk cycles, lag %0d to %0d cycles",
             snapshots, lag_least, lag_most);
    check(snapshots >= 2500 / 6, "a snapshot every six dac_sclk cycles or sooner");
    check(lag_least >= 2 && lag_most <= 10, "STAGE_AGE within 2 to 10 cycles of the predictor's age");

    stage_age <= 16'hFFFF;
    repeat (100) @(posedge sys_clk);
    read_register(8'hE0, value);
    check(value == 32'h7FFF8, $sformatf("stage age at full scale reads %0d ns", value));

    // A sys_clk reset loads the bases and clears the maximum
    traffic(500);
    sys_reset = 1;
    repeat (4) @(posedge sys_clk);
    sys_reset = 0;
    forget_events();
    repeat (5) @(posedge sys_clk);
    check_counts("after a sys_clk reset");
    read_register(8'hE4, value);
    check(value == 32'h7FFF8 || value == 0, "STAGE_AGE_MAX restarts after a sys_clk reset");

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
