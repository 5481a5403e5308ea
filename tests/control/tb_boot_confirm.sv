// Boot confirm: the key's conditions, the time-out, a dead sys_clk and the updater's request
`timescale 1ns/1ps
module tb_boot_confirm;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s (time %0t)", name, $time);
    end
  endtask

  localparam longint TIMEOUT = 1000;

  // Clocks
  // Each unit starts from its configuration values at time 0. The silent
  // unit's sys_clk never runs.
  logic osc_clk = 0, sys_clk = 0, dead_sys_clk = 0;

  always #3.226 osc_clk = ~osc_clk;
  always #4.0   sys_clk = ~sys_clk;

  longint osc_edges = 0;
  always @(posedge osc_clk) osc_edges <= osc_edges + 1;

  // Units: 0 confirms in time, 1 stays silent with sys_clk running, 2 stays
  // silent with sys_clk dead, 3 sends its key after the time-out, 4 sees
  // the updater's request before the time-out
  localparam int UNITS = 5;

  logic        sys_reset [UNITS];
  logic        bus_write [UNITS];
  logic        bus_read [UNITS];
  logic [15:0] bus_address [UNITS];
  logic [31:0] bus_wdata [UNITS];
  logic        page_read [UNITS];
  logic        reconfigure [UNITS];
  wire         confirmed [UNITS];
  wire  [4:0]  status [UNITS];
  wire         reconfig_n [UNITS];
  longint      fell_at [UNITS];
  longint      rose_at [UNITS];

  initial begin
    for (int i = 0; i < UNITS; i++) begin
      sys_reset[i] = 0;
      bus_write[i] = 0;
      bus_read[i] = 0;
      bus_address[i] = '0;
      bus_wdata[i] = '0;
      page_read[i] = 0;
      reconfigure[i] = 0;
      fell_at[i] = -1;
      rose_at[i] = -1;
    end
  end

`define BOOT_UNIT(n, clock) \
  boot_confirm #(.TIMEOUT_CYCLES(TIMEOUT)) dut``n ( \
    .sys_clk(clock), .sys_reset(sys_reset[n]), .osc_clk, \
    .bus_write(bus_write[n]), .bus_read(bus_read[n]), .bus_address(bus_address[n]), \
    .bus_key(bus_wdata[n][31:16]), .flash_page_read(page_read[n]), .flash_reconfigure(reconfigure[n]), \
    .confirmed(confirmed[n]), .status(status[n]), .reconfig_n(reconfig_n[n]) \
  );

  `BOOT_UNIT(0, sys_clk)
  `BOOT_UNIT(1, sys_clk)
  `BOOT_UNIT(2, dead_sys_clk)
  `BOOT_UNIT(3, sys_clk)
  `BOOT_UNIT(4, sys_clk)

  // Pin edges, as osc_clk edge numbers from configuration
  always @(posedge osc_clk) begin
    #0.1;
    for (int i = 0; i < UNITS; i++) begin
      if (reconfig_n[i] === 1'b0 && fell_at[i] < 0) fell_at[i] = osc_edges;
      if (reconfig_n[i] === 1'b1 && fell_at[i] >= 0 && rose_at[i] < 0) rose_at[i] = osc_edges;
    end
  end

  // Host access, one sys_clk cycle per strobe
  task automatic bus(input int u, input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge sys_clk) begin
      bus_write[u] <= write;
      bus_read[u] <= !write;
      bus_address[u] <= address;
      bus_wdata[u] <= data;
    end
    @(posedge sys_clk) begin
      bus_write[u] <= 0;
      bus_read[u] <= 0;
    end
    repeat (4) @(posedge sys_clk);
  endtask

  task automatic flash_read_done(input int u);
    @(posedge sys_clk) page_read[u] <= 1;
    @(posedge sys_clk) page_read[u] <= 0;
    repeat (2) @(posedge sys_clk);
  endtask

  localparam logic [15:0] VERSION = 16'h004, BOOT_CONFIRM = 16'h080, FLASH_STATUS = 16'h048;
  localparam logic [31:0] KEY = 32'hC0DE_0000;

  function automatic logic [4:0] bits(input bit timed_out, page, version, refused, done);
    return {timed_out, page, version, refused, done};
  endfunction

  // Unit 0: every refusal, then the confirm, a sys_clk reset and the
  // updater's request after it
  initial begin
    repeat (10) @(posedge sys_clk);
    check(status[0] == 5'b0 && !confirmed[0] && reconfig_n[0], "all clear after configuration");

    bus(0, 1, BOOT_CONFIRM, KEY);
    check(status[0] == bits(0, 0, 0, 1, 0), "key before any read refused");

    bus(0, 0, FLASH_STATUS, '0);
    bus(0, 0, VERSION + 16'h100, '0);
    check(!status[0][2], "reads of other addresses are no VERSION read");
    bus(0, 0, VERSION, '0);
    check(status[0] == bits(0, 0, 1, 1, 0), "VERSION read seen");

    bus(0, 1, BOOT_CONFIRM, KEY);
    check(status[0] == bits(0, 0, 1, 1, 0) && !confirmed[0], "key before a flash READ refused");

    bus(0, 1, BOOT_CONFIRM + 16'h100, KEY);
    check(status[0] == bits(0, 0, 1, 1, 0) && !confirmed[0], "key at another address ignored");

    flash_read_done(0);
    check(status[0] == bits(0, 1, 1, 1, 0), "flash READ seen");

    bus(0, 1, BOOT_CONFIRM, 32'hC0DF_0000);
    check(status[0] == bits(0, 1, 1, 1, 0) && !confirmed[0], "wrong key refused");

    bus(0, 1, BOOT_CONFIRM, KEY | 32'h0000_FFFF);
    repeat (6) @(posedge sys_clk);
    check(status[0] == bits(0, 1, 1, 0, 1) && confirmed[0], "key taken after both reads");

    @(posedge sys_clk) sys_reset[0] <= 1;
    repeat (4) @(posedge sys_clk);
    check(!confirmed[0], "confirm reads low while sys_clk is in reset");
    @(posedge sys_clk) sys_reset[0] <= 0;
    repeat (4) @(posedge sys_clk);
    check(status[0] == bits(0, 1, 1, 0, 1) && confirmed[0], "confirm kept through a sys_clk reset");

    bus(0, 1, BOOT_CONFIRM, 32'h0);
    check(status[0][1] && confirmed[0], "a later bad write is refused and the confirm stays");

    wait (osc_edges > 2 * TIMEOUT);
    check(fell_at[0] < 0, "confirmed unit never requests a reconfiguration");

    @(posedge sys_clk) reconfigure[0] <= 1;
    repeat (50) @(posedge sys_clk);
    check(!reconfig_n[0], "the updater's request reaches the pin after the confirm");
    @(posedge sys_clk) reconfigure[0] <= 0;
    repeat (10) @(posedge sys_clk);
    check(reconfig_n[0], "the updater's request ends");
  end

  // Unit 3: both reads done, the key only after the time-out
  initial begin
    repeat (20) @(posedge sys_clk);
    bus(3, 0, VERSION, '0);
    flash_read_done(3);
    wait (osc_edges > TIMEOUT + 10);
    bus(3, 1, BOOT_CONFIRM, KEY);
    repeat (6) @(posedge sys_clk);
    check(status[3] == bits(1, 1, 1, 1, 0) && !confirmed[3], "key after the time-out refused");
  end

  // Unit 4: the updater's request before the time-out
  initial begin
    repeat (20) @(posedge sys_clk);
    @(posedge sys_clk) reconfigure[4] <= 1;
    repeat (40) @(posedge sys_clk);
    @(posedge sys_clk) reconfigure[4] <= 0;
    repeat (10) @(posedge sys_clk);
    check(fell_at[4] > 0 && rose_at[4] > fell_at[4] && reconfig_n[4], "the updater's request pulses the pin");
  end

  // Time-out on every silent unit
  initial begin
    wait (osc_edges == TIMEOUT - 5);
    #1;
    check(reconfig_n[1] && reconfig_n[2], "no request before the time-out");
    check(!status[1][4], "time-out bit clear before the time-out");

    wait (osc_edges > 3 * TIMEOUT);
    for (int i = 1; i <= 3; i++) begin
      check(fell_at[i] == TIMEOUT + 1, $sformatf("unit %0d: reconfig_n falls at osc_clk edge %0d, expected %0d",
                                                i, fell_at[i], TIMEOUT + 1));
      check(rose_at[i] < 0 && !reconfig_n[i], $sformatf("unit %0d: reconfig_n held low", i));
    end
    check(status[1] == bits(1, 0, 0, 0, 0) && !confirmed[1], "time-out bit read in sys_clk");
    check(fell_at[4] > 0 && rose_at[4] > 0 && !reconfig_n[4], "the time-out follows the updater's request");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
