// Power-up and per-domain synchronous resets
//
// A short counter on the oscillator clock holds every domain in reset after
// configuration, because the reset synchronizers themselves start released.
// Each domain reset is asserted at once by its sources and released on the
// third edge of its own clock. A loss of PLL lock resets every domain that
// runs from the PLL, and a geared domain stays in reset until its clock
// start-up sequence is done. The RGMII receive domain is reset inside the
// control unit, together with the PHY. The osc_clk logic takes its resets
// from holds of its own (osc_hold), not from this block.
module fsc_resets (
  input  logic osc_clk,
  input  logic board_reset_n,
  input  logic pll_lock,

  input  logic loop_clk,
  input  logic sram_clk,
  input  logic dac_sclk,
  input  logic sys_clk,
  input  logic shot_sclk,
  input  logic ifm_sclk,

  // Gearing start-up done, in osc_clk
  input  logic dac_ready,
  input  logic shot_ready,
  input  logic ifm_ready,

  output logic loop_reset,
  output logic sram_reset,
  output logic dac_reset,
  output logic sys_reset,
  output logic shot_reset,
  output logic ifm_reset
);

  // Power-up hold
  logic power_started;
  logic board_hold;

  osc_hold power (.osc_clk, .board_reset_n, .started(power_started), .board_hold);

  // Also flopped by a simulation check of the DAC start-up
  /* verilator lint_off SYNCASYNCNET */
  logic pll_hold;
  /* verilator lint_on SYNCASYNCNET */

  assign pll_hold = power_started && (board_hold || !pll_lock);

  // PLL domains
  reset_sync loop_sync (.clk(loop_clk), .arst(pll_hold), .reset(loop_reset));

  reset_sync sram_sync (.clk(sram_clk), .arst(pll_hold), .reset(sram_reset));

  reset_sync dac_sync (.clk(dac_sclk), .arst(pll_hold || (power_started && !dac_ready)), .reset(dac_reset));

  reset_sync sys_sync (.clk(sys_clk), .arst(pll_hold), .reset(sys_reset));

  // Forwarded-clock domains
  reset_sync shot_sync (.clk(shot_sclk), .arst(board_hold || (power_started && !shot_ready)), .reset(shot_reset));

  reset_sync ifm_sync (.clk(ifm_sclk), .arst(board_hold || (power_started && !ifm_ready)), .reset(ifm_reset));

endmodule
