// Out-of-context timing harness: predictor, reorder, apply and gearbox
//
// The serializers are left out because nextpnr places an ODDRX2F only next to
// a real pad, which an out-of-context run does not have.
module dac_ooc_top
  import fsc_pkg::*;
(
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
  input  logic                   ddr_reset,
  input  cfg_t                   cfg,
  input  logic                   fault_latched,
  input  logic                   beam_kill,
  input  logic                   beam_request,
  input  logic                   sample_valid,
  input  logic signed [31:0]     sample_ex,
  input  logic signed [31:0]     sample_ey,
  input  logic signed [23:0]     sample_eyaw,

  output logic [59:0]            beat,
  output logic [3:0]             pattern,
  output logic [FAULT_BITS-1:0]  fault_pulse
);

  logic               stage_valid;
  logic signed [19:0] stage_sx;
  logic signed [19:0] stage_sy;
  logic signed [31:0] stage_yaw;
  logic [15:0]        stage_age;

  ifm_predict predict (
    .dac_sclk, .dac_reset,
    .sample_valid, .sample_ex, .sample_ey, .sample_eyaw,
    .stage_valid, .stage_sx, .stage_sy, .stage_yaw, .stage_age
  );

  logic                  tx_valid;
  logic                  tx_ready;
  logic                  tx_ready_next;
  logic [63:0]           tx_word;
  logic [FAULT_BITS-1:0] path_fault;
  logic                  fault_withdrawn;

  reorder_apply path (
    .loop_clk, .loop_reset, .job_start,
    .word_valid, .word_ready, .word,
    .order_valid, .order_ready, .order_lane,
    .dac_sclk, .dac_reset, .cfg, .fault_latched,
    .stage_valid, .stage_sx, .stage_sy, .stage_yaw, .stage_age,
    .tx_valid, .tx_ready, .tx_ready_next, .tx_word,
    .fault_pulse(path_fault)
  );

  dac_link_gearbox gearbox (
    .dac_sclk, .domain_reset(dac_reset), .ddr_reset,
    .tx_valid, .tx_ready, .tx_ready_next, .tx_word,
    .fault_latched, .beam_kill, .beam_request,
    .beat, .pattern, .fault_withdrawn,
    // The link state unit is not part of this build
    /* verilator lint_off PINCONNECTEMPTY */
    .link_running(), .training_start(), .request_seen(), .kill_seen()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_comb begin
    fault_pulse                   = path_fault;
    fault_pulse[F_BEAM_WITHDRAWN] = fault_withdrawn;
  end

endmodule
