// Clocks, domain resets and the start-up of the geared interfaces
//
// This block holds everything that exists before any unit runs: the PLLs,
// edge clocks and oscillator, the power-up hold, one reset synchronizer per
// domain and a gearing sequencer per 4:1 interface. Domains fed by PLL_LR
// leave reset together once it locks, and each geared domain also waits for
// its gearing sequence. Each sequencer resets only the DDR cells and the
// divider on its own edge clock, and the two link sequencers also restart
// when their forwarded clock stops.
module fsc_clocking (
  input  logic ref_clk,
  input  logic shot_clk,
  input  logic ifm_clk,
  input  logic board_reset_n,

  output logic dac_eclk,
  output logic dac_sclk,
  output logic loop_clk,
  output logic sys_clk,
  output logic sram_clk,
  output logic shot_eclk,
  output logic shot_sclk,
  output logic ifm_eclk,
  output logic ifm_sclk,
  output logic osc_clk,
  output logic pll_lock,

  output logic osc_reset,
  output logic loop_reset,
  output logic sram_reset,
  output logic dac_reset,
  output logic sys_reset,
  output logic shot_reset,
  output logic ifm_reset,

  // DDR cell resets, one per edge clock
  output logic dac_ddr_reset,
  output logic shot_ddr_reset,
  output logic ifm_ddr_reset
);

  // Clocks
  logic dac_stop, dac_div_reset, dac_ready;
  logic shot_stop, shot_div_reset, shot_ready;
  logic ifm_stop, ifm_div_reset, ifm_ready;

  fsc_clocks clocks (
    .ref_clk(ref_clk),
    .shot_clk(shot_clk),
    .ifm_clk(ifm_clk),
    .dac_stop(dac_stop),
    .dac_div_reset(dac_div_reset),
    .shot_stop(shot_stop),
    .shot_div_reset(shot_div_reset),
    .ifm_stop(ifm_stop),
    .ifm_div_reset(ifm_div_reset),
    .dac_eclk(dac_eclk),
    .dac_sclk(dac_sclk),
    .loop_clk(loop_clk),
    .sys_clk(sys_clk),
    .sram_clk(sram_clk),
    .shot_eclk(shot_eclk),
    .shot_sclk(shot_sclk),
    .ifm_eclk(ifm_eclk),
    .ifm_sclk(ifm_sclk),
    .osc_clk(osc_clk),
    .pll_lock(pll_lock)
  );

  // Domain resets
  fsc_resets resets (
    .osc_clk(osc_clk),
    .board_reset_n(board_reset_n),
    .pll_lock(pll_lock),
    .loop_clk(loop_clk),
    .sram_clk(sram_clk),
    .dac_sclk(dac_sclk),
    .sys_clk(sys_clk),
    .shot_sclk(shot_sclk),
    .ifm_sclk(ifm_sclk),
    .dac_ready(dac_ready),
    .shot_ready(shot_ready),
    .ifm_ready(ifm_ready),
    .loop_reset(loop_reset),
    .sram_reset(sram_reset),
    .dac_reset(dac_reset),
    .sys_reset(sys_reset),
    .shot_reset(shot_reset),
    .ifm_reset(ifm_reset)
  );

  // Oscillator resets
  // The start-ups sit beside their clock cells at opposite edges of the die,
  // and an osc_clk path across it takes longer than the fastest
  // oscillator's period. Each start-up and the control unit's watchdog
  // therefore have a power-up hold and reset synchronizer of their own, and
  // no osc_clk path runs between them. The board reset reaches each hold
  // from its pin.
  /* verilator lint_off SYNCASYNCNET */
  logic dac_board_hold, shot_board_hold, ifm_board_hold, control_board_hold;
  /* verilator lint_on SYNCASYNCNET */
  logic dac_osc_reset, shot_osc_reset, ifm_osc_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  osc_hold dac_power (.osc_clk, .board_reset_n, .started(), .board_hold(dac_board_hold));
  osc_hold shot_power (.osc_clk, .board_reset_n, .started(), .board_hold(shot_board_hold));
  osc_hold ifm_power (.osc_clk, .board_reset_n, .started(), .board_hold(ifm_board_hold));
  osc_hold control_power (.osc_clk, .board_reset_n, .started(), .board_hold(control_board_hold));
  /* verilator lint_on PINCONNECTEMPTY */

  reset_sync dac_osc_sync (.clk(osc_clk), .arst(dac_board_hold), .reset(dac_osc_reset));

  reset_sync shot_osc_sync (.clk(osc_clk), .arst(shot_board_hold), .reset(shot_osc_reset));

  reset_sync ifm_osc_sync (.clk(osc_clk), .arst(ifm_board_hold), .reset(ifm_osc_reset));

  reset_sync control_osc_sync (.clk(osc_clk), .arst(control_board_hold), .reset(osc_reset));

  // Link clock activity
  // The link start-ups watch their own divided clocks, since the forwarded
  // clocks come from the far end and can stop and return at any time.
  localparam int LINK_WATCH_CYCLES = 64;

  logic shot_clock_seen, ifm_clock_seen;

  clock_activity shot_activity (
    .sclk(shot_sclk), .osc_clk(osc_clk), .osc_reset(shot_osc_reset), .seen(shot_clock_seen)
  );

  clock_activity ifm_activity (
    .sclk(ifm_sclk), .osc_clk(osc_clk), .osc_reset(ifm_osc_reset), .seen(ifm_clock_seen)
  );

  // Gearing start-up
  // The DAC start-up synchronizes the lock alone. The LUT of pll_hold also
  // drives the PLL domains' reset synchronizers and took the first
  // synchronizer flop into its slice on the far side of the die. The board
  // hold still reaches the start-up through its oscillator reset, which sets
  // hold_sync from the second oscillator cycle on, so hold_sync is unchanged.
  gddr_sync dac_gearing (
    .clk(osc_clk), .reset(dac_osc_reset), .hold(!pll_lock), .clock_seen(1'b0),
    .stop(dac_stop), .div_reset(dac_div_reset), .ddr_reset(dac_ddr_reset), .ready(dac_ready)
  );

  gddr_sync #(.WATCH_CYCLES(LINK_WATCH_CYCLES)) shot_gearing (
    .clk(osc_clk), .reset(shot_osc_reset), .hold(shot_board_hold), .clock_seen(shot_clock_seen),
    .stop(shot_stop), .div_reset(shot_div_reset), .ddr_reset(shot_ddr_reset), .ready(shot_ready)
  );

  gddr_sync #(.WATCH_CYCLES(LINK_WATCH_CYCLES)) ifm_gearing (
    .clk(osc_clk), .reset(ifm_osc_reset), .hold(ifm_board_hold), .clock_seen(ifm_clock_seen),
    .stop(ifm_stop), .div_reset(ifm_div_reset), .ddr_reset(ifm_ddr_reset), .ready(ifm_ready)
  );

`ifndef SYNTHESIS
  // DAC start-up hold against a synchronizer of pll_hold
  // The start-up's own hold stands in for the lock in the reference, because
  // it equals !pll_lock in the design and the testbench forces it to restart
  // the DAC link alone.
  logic [1:0] hold_reference;

  always_ff @(posedge osc_clk)
    if (dac_osc_reset) hold_reference <= 2'b11;
    else           hold_reference <= {hold_reference[0],
                                      resets.power_started && (resets.board_hold || dac_gearing.hold)};

  always @(posedge osc_clk)
    if (!$isunknown({hold_reference[1], dac_gearing.hold_sync})
        && hold_reference[1] != dac_gearing.hold_sync)
      $error("DAC start-up hold is %b, a synchronizer of pll_hold gives %b",
             dac_gearing.hold_sync, hold_reference[1]);

  // Every group's hold against the domain resets' own
  always @(posedge osc_clk)
    if ({dac_board_hold, shot_board_hold, ifm_board_hold, control_board_hold} != {4{resets.board_hold}})
      $error("oscillator holds %b differ from the domain resets' hold %b",
             {dac_board_hold, shot_board_hold, ifm_board_hold, control_board_hold}, resets.board_hold);
`endif

endmodule
