// Interferometer receiver: 4 LVDS pairs at 320 Mb/s into the dac_sclk sample stream
module ifm_rx
  import fsc_pkg::*;
#(
  parameter int LINK_TIMEOUT = 64,
  parameter int CLOCK_TIMEOUT = 16
) (
  input  logic        ifm_eclk,
  input  logic        ifm_sclk,
  // Also the asynchronous set of the reset catch on dac_sclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ifm_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ddr_reset,
  input  logic [3:0]  ifm_data_pad,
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

  logic [15:0] rx_bits;
  logic [3:0]  data_delayed;

  // 4:1 gearbox per pair, Q0 is the earliest bit
  // The sender centres its clock on the data, and ifm_eclk reaches the
  // gearboxes through the ECLKSYNCB about 1 ns after the clock pin. A fixed
  // DELAYG of 42 taps on each data pair moves the data by the same amount,
  // so the sampling point stays in the middle of the bit. The gearboxes
  // take the interferometer start-up's reset, like its divider.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(42)) data_delay (
      .A(ifm_data_pad[p]), .Z(data_delayed[p])
    );

    IDDRX2F gearbox (
      .D(data_delayed[p]), .SCLK(ifm_sclk), .ECLK(ifm_eclk), .RST(ddr_reset), .ALIGNWD(1'b0),
      .Q0(rx_bits[4 * p]), .Q1(rx_bits[4 * p + 1]), .Q2(rx_bits[4 * p + 2]), .Q3(rx_bits[4 * p + 3]));
  end

  ifm_rx_core #(
    .LINK_TIMEOUT(LINK_TIMEOUT),
    .CLOCK_TIMEOUT(CLOCK_TIMEOUT)
  ) core (
    .ifm_sclk, .ifm_reset, .rx_bits, .ifm_aligned, .ifm_flowing, .link_events,
    .dac_sclk, .dac_reset, .sample_valid, .sample_ex, .sample_ey, .sample_eyaw,
    .link_up, .frame_error, .fault_pulse
  );

endmodule
