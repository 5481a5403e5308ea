// Clock and lock watchdog on the on-chip oscillator
//
// sys_clk and dac_sclk each run a free two-bit counter whose upper bit is
// sampled in osc_clk. When that bit has not changed for SILENT_LIMIT
// oscillator cycles, or pll_locked falls, beam_kill is asserted and stays
// asserted for HOLD_CYCLES after the last bad sample, long enough for the
// fault latch and its crossing into dac_sclk to catch up once the clocks
// return.
// Flops without a reset start from their configuration value, given as an
// initial value.
/* verilator lint_off PROCASSINIT */
module watchdog #(
  parameter int SILENT_LIMIT = 16,
  parameter int HOLD_CYCLES  = 1023
) (
  input  logic osc_clk,
  input  logic osc_reset,
  input  logic sys_clk,
  input  logic dac_sclk,
  input  logic pll_locked,

  output logic beam_kill
);

  // Heartbeats
  // No reset, so a domain held in reset still shows that its clock runs.
  logic [1:0] sys_beat = '0;
  logic [1:0] dac_beat = '0;

  always_ff @(posedge sys_clk)  sys_beat <= sys_beat + 1'b1;
  always_ff @(posedge dac_sclk) dac_beat <= dac_beat + 1'b1;

  // Local reset copy
  // Kept, so the clears of the silence counters and the hold stay on a net
  // inside the watchdog wherever the reset synchronizer is placed. The
  // watchdog takes osc_reset one cycle later.
  (* keep *) logic reset_local = 1'b1;

  always_ff @(posedge osc_clk) reset_local <= osc_reset;

  // Sampling in osc_clk
  logic sys_beat_sync;
  logic dac_beat_sync;
  logic locked_sync;

  sync_bit #(.STAGES(2)) sync_sys_beat (
    .clk(osc_clk), .reset(reset_local), .d(sys_beat[1]), .q(sys_beat_sync)
  );
  sync_bit #(.STAGES(2)) sync_dac_beat (
    .clk(osc_clk), .reset(reset_local), .d(dac_beat[1]), .q(dac_beat_sync)
  );
  sync_bit #(.STAGES(2)) sync_locked (
    .clk(osc_clk), .reset(reset_local), .d(pll_locked), .q(locked_sync)
  );

  localparam int SILENT_W = $clog2(SILENT_LIMIT + 1);
  localparam int HOLD_W   = $clog2(HOLD_CYCLES + 1);

  logic                sys_beat_seen;
  logic                dac_beat_seen;
  logic [SILENT_W-1:0] sys_silent;
  logic [SILENT_W-1:0] dac_silent;
  logic [HOLD_W-1:0]   hold;
  logic                sys_stopped;
  logic                dac_stopped;
  logic                lock_lost;
  logic                bad;

  assign sys_stopped = (sys_silent == SILENT_LIMIT[SILENT_W-1:0]);
  assign dac_stopped = (dac_silent == SILENT_LIMIT[SILENT_W-1:0]);
  assign lock_lost   = !locked_sync;
  assign bad         = sys_stopped || dac_stopped || lock_lost;

  always_ff @(posedge osc_clk) begin
    if (reset_local) begin
      sys_beat_seen <= 1'b0;
      dac_beat_seen <= 1'b0;
      sys_silent    <= '0;
      dac_silent    <= '0;
      hold          <= HOLD_CYCLES[HOLD_W-1:0];
      beam_kill     <= 1'b1;
    end else begin
      sys_beat_seen <= sys_beat_sync;
      dac_beat_seen <= dac_beat_sync;

      if (sys_beat_sync != sys_beat_seen) sys_silent <= '0;
      else if (!sys_stopped)              sys_silent <= sys_silent + 1'b1;

      if (dac_beat_sync != dac_beat_seen) dac_silent <= '0;
      else if (!dac_stopped)              dac_silent <= dac_silent + 1'b1;

      if (bad)            hold <= HOLD_CYCLES[HOLD_W-1:0];
      else if (hold != 0) hold <= hold - 1'b1;

      beam_kill <= bad || hold != 0;
    end
  end

endmodule
