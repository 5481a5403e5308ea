// Flash updater: golden-region refusal, erase, program with read-back, reconfiguration after verify
`timescale 1ns/1ps
module tb_flash;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s (time %0t)", name, $time);
    end
  endtask

  logic sys_clk = 0;
  always #4 sys_clk = ~sys_clk;

  logic        sys_reset = 1;
  logic        command_write = 0;
  logic [31:0] command = '0;
  logic [23:0] flash_address = '0;
  logic        buffer_write = 0;
  logic [5:0]  buffer_address = '0;
  logic [31:0] buffer_wdata = '0;
  logic [31:0] buffer_rdata;
  logic        busy, refused, verify_error, timed_out, done, verified;
  logic [23:0] jedec_id;
  logic        flash_cs_n, flash_mosi, flash_miso, reconfig_n;
  logic        page_read, reconfigure;
  int          page_reads = 0;

  flash_updater dut (
    .sys_clk, .sys_reset, .command_write, .command, .flash_address,
    .buffer_write, .buffer_address, .buffer_wdata, .buffer_rdata,
    .busy, .refused, .verify_error, .timed_out, .done, .verified, .jedec_id,
    .page_read, .reconfigure, .flash_cs_n, .flash_mosi, .flash_miso
  );

  // The pin as the control unit drives it, apart from the boot time-out
  assign reconfig_n = !reconfigure;

  always @(posedge sys_clk) if (page_read) page_reads++;

  flash_model flash (.cs_n(flash_cs_n), .sclk(dut.sclk), .mosi(flash_mosi), .miso(flash_miso));

  localparam logic [3:0] READ_ID = 1, ERASE = 2, PROGRAM = 3, READ_PAGE = 4, VERIFY = 5, RECONFIGURE = 6;

  task automatic issue(input logic [31:0] word, input logic [23:0] at);
    @(posedge sys_clk) begin command_write <= 1; command <= word; flash_address <= at; end
    @(posedge sys_clk) command_write <= 0;
    @(posedge sys_clk);
    while (busy) @(posedge sys_clk);
  endtask

  task automatic fill_buffer(input int seed);
    for (int i = 0; i < 64; i++) begin
      @(posedge sys_clk) begin
        buffer_write   <= 1;
        buffer_address <= i[5:0];
        buffer_wdata   <= 32'h1357_9BDF * (i + 1) + seed;
      end
    end
    @(posedge sys_clk) buffer_write <= 0;
  endtask

  function automatic logic [7:0] pattern_byte(input int seed, input int index);
    logic [31:0] word;
    word = 32'h1357_9BDF * (index / 4 + 1) + seed;
    return word[31 - 8 * (index % 4) -: 8];
  endfunction

  function automatic bit page_matches(input int base, input int seed);
    for (int i = 0; i < 256; i++)
      if (flash.read_byte(base + i) != pattern_byte(seed, i)) return 0;
    return 1;
  endfunction

  int selects_before;
  int writes_before;
  int low_cycles;

  // Addresses of the golden region edges and the protected top quarter
  int protected_pages [6] = '{32'h40_0000, 32'h4F_FF00, 32'h7F_FF00, 32'hC0_0000, 32'hFF_0000, 32'hFF_FF00};
  int open_pages [4]      = '{32'h00_0000, 32'h3F_FF00, 32'h80_0000, 32'hBF_FF00};

  initial begin
    repeat (5) @(posedge sys_clk);
    sys_reset <= 0;

    // An access in the first cycle after reset
    @(posedge sys_clk) begin command_write <= 1; command <= READ_ID; end
    @(posedge sys_clk) command_write <= 0;
    @(posedge sys_clk);
    while (busy) @(posedge sys_clk);
    check(done && jedec_id == 24'hEF_4018, "JEDEC ID read in the first cycle after reset");

    // Golden region refusals
    fill_buffer(1);
    foreach (protected_pages[i]) begin
      flash.write_byte(protected_pages[i], 8'h5A);
      selects_before = flash.selects;
      writes_before  = flash.programs + flash.erases;
      issue({28'h0, PROGRAM}, protected_pages[i][23:0]);
      check(refused && !done, $sformatf("program at %06x refused", protected_pages[i]));
      issue({28'h0, ERASE}, protected_pages[i][23:0]);
      check(refused && !done, $sformatf("erase at %06x refused", protected_pages[i]));
      check(flash.selects == selects_before, $sformatf("no chip select at %06x", protected_pages[i]));
      check(flash.programs + flash.erases == writes_before && flash.read_byte(protected_pages[i]) == 8'h5A,
            $sformatf("flash unchanged at %06x", protected_pages[i]));
    end

    // Erase and program the update slots, with read-back
    foreach (open_pages[i]) begin
      flash.write_byte(open_pages[i] + 5, 8'h00);
      issue({28'h0, ERASE}, open_pages[i][23:0]);
      check(done && !refused && !timed_out, $sformatf("erase at %06x done", open_pages[i]));
      check(flash.read_byte(open_pages[i] + 5) == 8'hFF, $sformatf("sector of %06x erased", open_pages[i]));
      fill_buffer(i);
      issue({28'h0, PROGRAM}, open_pages[i][23:0]);
      check(done && !refused && !verify_error, $sformatf("program at %06x verified", open_pages[i]));
      check(page_matches(open_pages[i], i), $sformatf("flash holds the page at %06x", open_pages[i]));
    end

    // Read-back catches a bad byte
    issue({28'h0, ERASE}, 24'h01_0000);
    flash.corrupt_address = 32'h01_0042;
    fill_buffer(7);
    issue({28'h0, PROGRAM}, 24'h01_0000);
    check(done && verify_error, "program read-back flags a corrupted byte");
    flash.corrupt_address = -1;

    // Verify and read a page
    fill_buffer(1);
    issue({28'h0, VERIFY}, 24'h3F_FF00);
    check(done && !verify_error && verified, "verify passes on the matching page and arms");
    fill_buffer(3);
    issue({28'h0, VERIFY}, 24'h3F_FF00);
    check(done && verify_error && !verified, "verify fails on a different page and disarms");
    fill_buffer(0);
    check(page_reads == 0, "no page read reported before the first READ_PAGE");
    issue({28'h0, READ_PAGE}, 24'h3F_FF00);
    check(done, "read page done");
    check(page_reads == 1, $sformatf("one page read reported, %0d seen", page_reads));
    for (int i = 0; i < 64; i++) begin
      @(posedge sys_clk) buffer_address <= i[5:0];
      @(posedge sys_clk);
      @(negedge sys_clk);
      if (buffer_rdata != 32'h1357_9BDF * (i + 1) + 1) begin
        check(0, $sformatf("read page word %0d", i));
        break;
      end
      if (i == 63) check(1, "read page fills the buffer");
    end

    // Unknown command
    issue(32'h0000_000F, 24'h0);
    check(refused, "unknown command refused");

    // Reset in the middle of a program, then a command in the first cycle after
    issue({28'h0, ERASE}, 24'h02_0000);
    fill_buffer(4);
    @(posedge sys_clk) begin command_write <= 1; command <= PROGRAM; flash_address <= 24'h02_0000; end
    @(posedge sys_clk) command_write <= 0;
    repeat (600) @(posedge sys_clk);
    @(posedge sys_clk) sys_reset <= 1;
    repeat (3) @(posedge sys_clk);
    check(flash_cs_n && !busy && reconfig_n, "reset releases the flash and idles the updater");
    @(posedge sys_clk) sys_reset <= 0;
    @(posedge sys_clk) begin command_write <= 1; command <= READ_ID; end
    @(posedge sys_clk) command_write <= 0;
    @(posedge sys_clk);
    while (busy) @(posedge sys_clk);
    check(done && jedec_id == 24'hEF_4018, "command in the first cycle after a mid-program reset");

    // Reconfiguration request, only after a passing verify
    issue({16'hB007, 12'h0, RECONFIGURE}, 24'h0);
    check(refused && reconfig_n && !verified, "reconfiguration without a verify since the reset refused");
    fill_buffer(1);
    issue({28'h0, VERIFY}, 24'h3F_FF00);
    check(done && verified, "passing verify arms the reconfiguration");
    issue({16'h1234, 12'h0, RECONFIGURE}, 24'h0);
    check(refused && reconfig_n, "reconfiguration without the key refused");
    low_cycles = 0;
    fork
      issue({16'hB007, 12'h0, RECONFIGURE}, 24'h0);
      while (busy || low_cycles == 0) begin
        @(posedge sys_clk);
        if (!reconfig_n) low_cycles++;
      end
    join
    check(done && reconfig_n && low_cycles >= 100_000, $sformatf("reconfig_n pulsed low for %0d cycles", low_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
