// Reorder buffers and late stage-error add, up to the DAC link handshake
module reorder_apply
  import fsc_pkg::*;
#(
  parameter int AGE_LIMIT = 236
) (
  input  logic                   loop_clk,
  input  logic                   loop_reset,
  input  logic                   job_start,

  input  logic [LANES-1:0]       word_valid,
  output logic [LANES-1:0]       word_ready,
  input  lane_word_t [LANES-1:0] word,

  input  logic                   order_valid,
  output logic                   order_ready,
  input  logic [1:0]             order_lane,

  input  logic                   dac_sclk,
  input  logic                   dac_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the deflector limits are used in this domain
  input  cfg_t                   cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   fault_latched,

  input  logic                   stage_valid,
  input  logic signed [19:0]     stage_sx,
  input  logic signed [19:0]     stage_sy,
  input  logic signed [31:0]     stage_yaw,
  input  logic [15:0]            stage_age,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  input  logic                   tx_ready_next,
  output logic [63:0]            tx_word,

  output logic [FAULT_BITS-1:0]  fault_pulse
);

  logic      apply_valid;
  logic      apply_ready;
  dac_word_t apply_word;
  logic      apply_poison;
  logic      fault_reorder;

  reorder reorder (
    .loop_clk, .loop_reset, .job_start,
    .word_valid, .word_ready, .word,
    .order_valid, .order_ready, .order_lane,
    .dac_sclk, .dac_reset,
    .out_valid(apply_valid), .out_ready(apply_ready),
    .out_word(apply_word), .out_poison(apply_poison),
    .fault_reorder
  );

  // Reorder fault, registered once more
  // fault_reorder is placed with the reorder unit, across the die from the
  // apply stage whose hold it sets, so the hold takes a copy of its own a
  // cycle later. The pulse moves with it, which keeps every word from the
  // pulse on blanked. The bad word is still in the reorder unit's output
  // buffer at the first pulse and needs six more cycles to reach stage 7.
  logic hold_request;
  logic fault_reorder_pulse;

  // Kept apart, or synthesis merges the two
  (* keep *) always_ff @(posedge dac_sclk) hold_request <= fault_reorder;
  (* keep *) always_ff @(posedge dac_sclk) fault_reorder_pulse <= fault_reorder;

  logic fault_range;
  logic fault_poison;
  logic fault_stale;

  apply #(.AGE_LIMIT(AGE_LIMIT)) apply (
    .dac_sclk, .dac_reset,
    .defl_min(cfg.defl_min), .defl_max(cfg.defl_max),
    .fault_latched, .hold_request,
    .in_valid(apply_valid), .in_ready(apply_ready),
    .in_word(apply_word), .in_poison(apply_poison),
    .stage_valid, .stage_sx, .stage_sy, .stage_yaw, .stage_age,
    .tx_valid, .tx_ready, .tx_ready_next, .tx_word,
    .fault_range, .fault_poison, .fault_stale
  );

  // Words in flight are lost, so the end of a dac domain reset is a fault
  logic in_reset;
  logic fault_reset;

  always_ff @(posedge dac_sclk) begin
    in_reset    <= dac_reset;
    fault_reset <= in_reset && !dac_reset;
  end

  always_comb begin
    fault_pulse              = '0;
    fault_pulse[F_STALE]     = fault_stale;
    fault_pulse[F_RANGE]     = fault_range;
    fault_pulse[F_POISON]    = fault_poison;
    fault_pulse[F_REORDER]   = fault_reorder_pulse;
    fault_pulse[F_DAC_RESET] = fault_reset;
  end

endmodule
