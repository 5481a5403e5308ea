// Boot confirm and the reconfiguration request
//
// An update that loads but cannot be reached must give way to the golden
// image by itself. A timer on osc_clk runs from configuration and, unless the
// host has written the confirm key, requests a reconfiguration when it
// expires and holds the request. The key is taken only after a VERSION read
// and a completed flash READ, and no job start is accepted before it. The
// confirm, the flags behind it and the timer have no reset, so neither a
// sys_clk reset nor a dead PLL clears the confirm or stops the timer.
/* verilator lint_off PROCASSINIT */
module boot_confirm #(
  parameter longint TIMEOUT_CYCLES = 64'd106_800_000_000
) (
  input  logic        sys_clk,
  input  logic        sys_reset,
  input  logic        osc_clk,

  // Register bus
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_address,
  input  logic [15:0] bus_key,

  // Flash updater, sys_clk
  input  logic        flash_page_read,
  input  logic        flash_reconfigure,

  output logic        confirmed,
  output logic [4:0]  status,
  output logic        reconfig_n
);

  localparam logic [15:0] A_VERSION      = 16'h004;
  localparam logic [15:0] A_BOOT_CONFIRM = 16'h080;
  localparam logic [15:0] CONFIRM_KEY    = 16'hC0DE;

  // Bus decode
  logic key_write;
  logic key_match;
  logic version_read;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      key_write    <= 1'b0;
      version_read <= 1'b0;
    end else begin
      key_write    <= bus_write && bus_address == A_BOOT_CONFIRM;
      version_read <= bus_read && bus_address == A_VERSION;
    end
    key_match <= bus_key == CONFIRM_KEY;
  end

  // Host progress since configuration
  logic version_seen    = 1'b0;
  logic page_read_seen  = 1'b0;
  logic refused         = 1'b0;
  logic confirm_request = 1'b0;
  logic timed_out_sys;
  logic key_taken;

  assign key_taken = key_match && version_seen && page_read_seen && !timed_out_sys;

  always_ff @(posedge sys_clk) begin
    if (version_read)    version_seen   <= 1'b1;
    if (flash_page_read) page_read_seen <= 1'b1;
    if (key_write) begin
      refused <= !key_taken;
      if (key_taken) confirm_request <= 1'b1;
    end
  end

  // Into osc_clk
  logic confirm_osc;
  logic reconfigure_osc;

  sync_bit #(.STAGES(2)) sync_confirm (
    .clk(osc_clk), .reset(1'b0), .d(confirm_request), .q(confirm_osc)
  );

  sync_bit #(.STAGES(2)) sync_reconfigure (
    .clk(osc_clk), .reset(1'b0), .d(flash_reconfigure), .q(reconfigure_osc)
  );

  // Timer
  // The compare is taken a cycle ahead, so the expiry is one flop behind a
  // flop and the counter's carry chain ends in its own register.
  localparam int COUNT_W = $clog2(TIMEOUT_CYCLES);
  localparam logic [COUNT_W-1:0] NEXT_TO_LAST = COUNT_W'(TIMEOUT_CYCLES - 2);

  logic [COUNT_W-1:0] elapsed        = '0;
  logic               at_last        = 1'b0;
  logic               confirmed_osc  = 1'b0;
  logic               timed_out      = 1'b0;
  logic               reconfig_hold  = 1'b0;

  always_ff @(posedge osc_clk) begin
    if (!confirmed_osc && !timed_out) begin
      elapsed <= elapsed + 1'b1;
      at_last <= elapsed == NEXT_TO_LAST;
      if (confirm_osc)  confirmed_osc <= 1'b1;
      else if (at_last) timed_out     <= 1'b1;
    end
  end

  // Reconfiguration request
  // Both requests meet in one osc_clk flop, so the pin never glitches and the
  // time-out still reaches it with sys_clk stopped.
  always_ff @(posedge osc_clk) reconfig_hold <= timed_out || reconfigure_osc;

  assign reconfig_n = !reconfig_hold;

  // Back into sys_clk
  sync_bit #(.STAGES(2)) sync_confirmed (
    .clk(sys_clk), .reset(sys_reset), .d(confirmed_osc), .q(confirmed)
  );

  sync_bit #(.STAGES(2)) sync_timed_out (
    .clk(sys_clk), .reset(sys_reset), .d(timed_out), .q(timed_out_sys)
  );

  assign status = {timed_out_sys, page_read_seen, version_seen, refused, confirmed};

`ifndef SYNTHESIS
  // Expiry against an edge count of its own
  longint osc_edges = 0;

  always @(posedge osc_clk) begin
    osc_edges <= osc_edges + 1;
    if (confirmed_osc && timed_out) $error("boot confirmed and timed out together");
    if (timed_out && !reconfig_hold && !reconfigure_osc && osc_edges != TIMEOUT_CYCLES)
      $error("boot time-out after %0d osc_clk cycles, not %0d", osc_edges, TIMEOUT_CYCLES);
  end
`endif

endmodule
/* verilator lint_on PROCASSINIT */
