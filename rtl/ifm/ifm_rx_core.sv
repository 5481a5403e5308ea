// Interferometer receiver logic behind the I/O cells
module ifm_rx_core
  import fsc_pkg::*;
#(
  parameter int LINK_TIMEOUT = 64,
  parameter int CLOCK_TIMEOUT = 16
) (
  input  logic        ifm_sclk,
  input  logic        ifm_reset,
  input  logic [15:0] rx_bits,
  output logic        ifm_aligned,
  output logic        ifm_flowing,
  output logic [LINK_EVENTS-1:0] link_events,

  input  logic        dac_sclk,
  input  logic        dac_reset,
  output logic        sample_valid,
  output logic signed [31:0] sample_ex,
  output logic signed [31:0] sample_ey,
  output logic signed [23:0] sample_eyaw,
  output logic        link_up,
  output logic        frame_error,
  output logic [FAULT_BITS-1:0] fault_pulse
);

  logic        frame_valid;
  logic [31:0] frame_ex;
  logic [31:0] frame_ey;
  logic [23:0] frame_eyaw;
  logic        frame_reject;

  ifm_rx_frame framer (
    .ifm_sclk, .ifm_reset, .rx_bits,
    .frame_valid, .frame_ex, .frame_ey, .frame_eyaw,
    .frame_error(frame_reject), .aligned(ifm_aligned),
    .search_start(link_events[LINK_TRAINING]), .crc_event(link_events[LINK_CRC]),
    .framing_event(link_events[LINK_FRAMING]), .alignment_lost(link_events[LINK_ALIGN]),
    .flowing(ifm_flowing)
  );

  assign link_events[LINK_DATA] = frame_valid;

  // Crossing into dac_sclk, always read at once
  logic        rd_valid;
  logic [87:0] rd_data;
  // A sample offered while the crossing is in reset is dropped, and the levels are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic        wr_ready;
  logic [4:0]  wr_level;
  logic [4:0]  rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(88), .DEPTH_LOG2(4)) crossing (
    .wr_clk(ifm_sclk), .wr_reset(ifm_reset), .wr_valid(frame_valid), .wr_ready,
    .wr_data({frame_ex, frame_ey, frame_eyaw}), .wr_level,
    .rd_clk(dac_sclk), .rd_reset(dac_reset), .rd_valid, .rd_ready(1'b1),
    .rd_data, .rd_level
  );

  assign sample_valid = rd_valid;
  assign {sample_ex, sample_ey, sample_eyaw} = rd_data;

  pulse_sync error_sync (
    .src_clk(ifm_sclk), .src_reset(ifm_reset), .src_pulse(frame_reject),
    .dst_clk(dac_sclk), .dst_reset(dac_reset), .dst_pulse(frame_error));

  // Clock monitor: a toggle in ifm_sclk must keep reaching dac_sclk
  logic ifm_toggle;
  logic toggle_in_dac;
  logic toggle_last;
  logic ifm_reset_in_dac;

  always_ff @(posedge ifm_sclk) ifm_toggle <= ifm_reset ? 1'b0 : !ifm_toggle;

  sync_bit #(.STAGES(2), .RESET_VALUE(0)) toggle_sync (
    .clk(dac_sclk), .reset(dac_reset), .d(ifm_toggle), .q(toggle_in_dac));

  // The interferometer reset sets a catch register asynchronously, which is
  // released on the third dac_sclk edge after the reset ends, and the catch
  // is then synchronized as usual. A loss of lock or the DAC start-up can
  // stop dac_sclk for the whole of an interferometer reset, and a plain
  // synchronizer would never see it. Neither takes the DAC reset, because a
  // board reset resets both domains and the interferometer can leave its
  // reset first. A rise seen during a DAC reset is reported when it ends.
  // The flops start from their configuration values, and the edge register
  // waits until the synchronizer has filled, so the power-up reset is seen
  // as a rise too.
  logic ifm_reset_caught;

  reset_sync reset_catch (.clk(dac_sclk), .arst(ifm_reset), .reset(ifm_reset_caught));

  sync_bit #(.STAGES(2), .RESET_VALUE(0)) reset_sync_in_dac (
    .clk(dac_sclk), .reset(1'b0), .d(ifm_reset_caught), .q(ifm_reset_in_dac));

  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_settle = '0;
  logic       reset_last = 1'b0;
  logic       reset_owed = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       reset_rise;

  assign reset_rise = reset_settle == 2'd3 && ifm_reset_in_dac && !reset_last;

  always_ff @(posedge dac_sclk) begin
    if (reset_settle != 2'd3) reset_settle <= reset_settle + 1'b1;
    else                      reset_last <= ifm_reset_in_dac;
    if (dac_reset) reset_owed <= reset_owed || reset_rise;
    else           reset_owed <= 1'b0;
  end

  localparam int CLOCK_W = $clog2(CLOCK_TIMEOUT + 1);
  localparam int LINK_W = $clog2(LINK_TIMEOUT + 1);

  logic [CLOCK_W-1:0] clock_quiet;
  logic [LINK_W-1:0]  sample_quiet;
  logic               clock_lost;
  logic               sample_lost;

  assign clock_lost = clock_quiet == CLOCK_W'(CLOCK_TIMEOUT);
  assign sample_lost = sample_quiet == LINK_W'(LINK_TIMEOUT);

  always_ff @(posedge dac_sclk) begin
    if (dac_reset) begin
      toggle_last <= 1'b0;
      clock_quiet <= '0;
      sample_quiet <= LINK_W'(LINK_TIMEOUT);
      link_up <= 1'b0;
      fault_pulse <= '0;
    end else begin
      toggle_last <= toggle_in_dac;

      if (toggle_in_dac != toggle_last) clock_quiet <= '0;
      else if (!clock_lost) clock_quiet <= clock_quiet + CLOCK_W'(1);

      if (sample_valid) sample_quiet <= '0;
      else if (!sample_lost) sample_quiet <= sample_quiet + LINK_W'(1);

      if (clock_lost || sample_lost || ifm_reset_in_dac) link_up <= 1'b0;
      else if (sample_valid) link_up <= 1'b1;

      fault_pulse <= '0;
      fault_pulse[F_IFM_LINK] <= link_up && (clock_lost || sample_lost || ifm_reset_in_dac);
      fault_pulse[F_IFM_RESET] <= reset_rise || reset_owed;
    end
  end

endmodule
