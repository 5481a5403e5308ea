// Out-of-context timing harness: every unit on osc_clk, wired as in fsc_clocking and control
//
// The clock primitives and DDR cells are left out, so the start-ups' stop,
// divider and cell resets end at ports here. The pre-pack script places the
// start-ups at the edges where those cells are.
module osc_ooc_top (
  input  logic        osc_clk,
  input  logic        loop_clk,
  input  logic        sram_clk,
  input  logic        dac_sclk,
  input  logic        sys_clk,
  input  logic        shot_sclk,
  input  logic        ifm_sclk,
  input  logic        board_reset_n,
  input  logic        pll_lock,

  // Domain resets
  output logic        loop_reset,
  output logic        sram_reset,
  output logic        dac_reset,
  output logic        sys_reset,
  output logic        shot_reset,
  output logic        ifm_reset,

  // Start-up controls, as they leave for the clock primitives and cells
  output logic [2:0]  stop,
  output logic [2:0]  div_reset,
  output logic [2:0]  ddr_reset,

  // Boot confirm on the register bus
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [15:0] bus_address,
  input  logic [15:0] bus_key,
  input  logic        flash_page_read,
  input  logic        flash_reconfigure,
  output logic        confirmed,
  output logic [4:0]  boot_status,
  output logic        reconfig_n,

  output logic        beam_kill
);

  // Domain resets
  logic dac_ready, shot_ready, ifm_ready;

  fsc_resets resets (
    .osc_clk, .board_reset_n, .pll_lock,
    .loop_clk, .sram_clk, .dac_sclk, .sys_clk, .shot_sclk, .ifm_sclk,
    .dac_ready, .shot_ready, .ifm_ready,
    .loop_reset, .sram_reset, .dac_reset, .sys_reset, .shot_reset, .ifm_reset
  );

  // Oscillator resets
  logic dac_board_hold, shot_board_hold, ifm_board_hold, control_board_hold;
  logic dac_osc_reset, shot_osc_reset, ifm_osc_reset, osc_reset;

  osc_hold dac_power (.osc_clk, .board_reset_n, .started(), .board_hold(dac_board_hold));
  osc_hold shot_power (.osc_clk, .board_reset_n, .started(), .board_hold(shot_board_hold));
  osc_hold ifm_power (.osc_clk, .board_reset_n, .started(), .board_hold(ifm_board_hold));
  osc_hold control_power (.osc_clk, .board_reset_n, .started(), .board_hold(control_board_hold));

  reset_sync dac_osc_sync (.clk(osc_clk), .arst(dac_board_hold), .reset(dac_osc_reset));
  reset_sync shot_osc_sync (.clk(osc_clk), .arst(shot_board_hold), .reset(shot_osc_reset));
  reset_sync ifm_osc_sync (.clk(osc_clk), .arst(ifm_board_hold), .reset(ifm_osc_reset));
  reset_sync control_osc_sync (.clk(osc_clk), .arst(control_board_hold), .reset(osc_reset));

  // Link clock activity
  logic shot_clock_seen, ifm_clock_seen;

  clock_activity shot_activity (
    .sclk(shot_sclk), .osc_clk, .osc_reset(shot_osc_reset), .seen(shot_clock_seen)
  );

  clock_activity ifm_activity (
    .sclk(ifm_sclk), .osc_clk, .osc_reset(ifm_osc_reset), .seen(ifm_clock_seen)
  );

  // Gearing start-ups
  gddr_sync dac_gearing (
    .clk(osc_clk), .reset(dac_osc_reset), .hold(!pll_lock), .clock_seen(1'b0),
    .stop(stop[0]), .div_reset(div_reset[0]), .ddr_reset(ddr_reset[0]), .ready(dac_ready)
  );

  gddr_sync #(.WATCH_CYCLES(64)) shot_gearing (
    .clk(osc_clk), .reset(shot_osc_reset), .hold(shot_board_hold), .clock_seen(shot_clock_seen),
    .stop(stop[1]), .div_reset(div_reset[1]), .ddr_reset(ddr_reset[1]), .ready(shot_ready)
  );

  gddr_sync #(.WATCH_CYCLES(64)) ifm_gearing (
    .clk(osc_clk), .reset(ifm_osc_reset), .hold(ifm_board_hold), .clock_seen(ifm_clock_seen),
    .stop(stop[2]), .div_reset(div_reset[2]), .ddr_reset(ddr_reset[2]), .ready(ifm_ready)
  );

  // Watchdog and boot confirm of the control unit
  watchdog clock_watchdog (
    .osc_clk, .osc_reset, .sys_clk, .dac_sclk, .pll_locked(pll_lock), .beam_kill
  );

  boot_confirm boot (
    .sys_clk, .sys_reset, .osc_clk,
    .bus_write, .bus_read, .bus_address, .bus_key,
    .flash_page_read, .flash_reconfigure,
    .confirmed, .status(boot_status), .reconfig_n
  );

endmodule
