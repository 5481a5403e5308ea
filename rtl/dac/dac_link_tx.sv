// DAC link transmitter: gearbox and I/O serializers
module dac_link_tx
  import fsc_pkg::*;
#(
  parameter int TRAIN_FRAMES = 1024
) (
  input  logic        dac_sclk,
  input  logic        dac_eclk,
  input  logic        dac_reset,
  input  logic        ddr_reset,

  input  logic        tx_valid,
  output logic        tx_ready,
  output logic        tx_ready_next,
  input  logic [63:0] tx_word,

  input  logic        fault_latched,
  input  logic        beam_kill,
  input  logic        beam_request,

  output logic [14:0] dac_data_p,
  output logic        dac_clk_p,
  output logic        beam_enable_p,

  output logic [FAULT_BITS-1:0] fault_pulse,

  // Link state, dac_sclk
  output logic        link_running,
  output logic        training_start,
  output logic [3:0]  beam_pattern,
  output logic        beam_request_seen,
  output logic        beam_kill_seen
);

  logic [59:0] beat;
  logic [3:0]  pattern;
  logic        fault_withdrawn;

  dac_link_gearbox #(.TRAIN_FRAMES(TRAIN_FRAMES)) gearbox (
    .dac_sclk, .domain_reset(dac_reset), .ddr_reset,
    .tx_valid, .tx_ready, .tx_ready_next, .tx_word,
    .fault_latched, .beam_kill, .beam_request,
    .beat, .pattern, .fault_withdrawn,
    .link_running, .training_start, .request_seen(beam_request_seen), .kill_seen(beam_kill_seen)
  );

  assign beam_pattern = pattern;

  always_comb begin
    fault_pulse                   = '0;
    fault_pulse[F_BEAM_WITHDRAWN] = fault_withdrawn;
  end

  // Serializers, D0 leaves first
  // Every cell on dac_eclk, the beam-enable cell in bank 2 included, takes
  // the DAC start-up's reset, which holds them low while the clock is stopped.
  for (genvar q = 0; q < 15; q++) begin : g_pair
    ODDRX2F serializer (
      .SCLK(dac_sclk), .ECLK(dac_eclk), .RST(ddr_reset),
      .D0(beat[4*q+3]), .D1(beat[4*q+2]), .D2(beat[4*q+1]), .D3(beat[4*q]),
      .Q(dac_data_p[q])
    );
  end

  ODDRX2F clock_forward (
    .SCLK(dac_sclk), .ECLK(dac_eclk), .RST(ddr_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(dac_clk_p)
  );

  ODDRX2F beam_serializer (
    .SCLK(dac_sclk), .ECLK(dac_eclk), .RST(ddr_reset),
    .D0(pattern[3]), .D1(pattern[2]), .D2(pattern[1]), .D3(pattern[0]),
    .Q(beam_enable_p)
  );

endmodule
