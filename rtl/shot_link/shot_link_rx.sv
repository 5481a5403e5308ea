// Shot link receiver: 16 LVDS pairs at 500 Mb/s into the two-record shot FIFO
module shot_link_rx
  import fsc_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_BEATS = 64,
  parameter int CHECK_RECORDS = 64
) (
  input  logic        shot_eclk,
  input  logic        shot_sclk,
  input  logic        shot_reset,
  input  logic        ddr_reset,
  input  logic [15:0] shot_data_pad,
  output logic        hold_pad,

  input  logic        loop_clk,
  input  logic        loop_reset,
  input  logic        job_start,
  output logic [1:0]  shot_avail,
  output logic [1:0][79:0] shot_head,
  input  logic [1:0]  shot_take,

  output logic        link_locked,
  output logic [LINK_EVENTS-1:0] link_events,
  output logic [FAULT_BITS-1:0] fault_pulse
);

  logic [63:0] rx_bits;
  logic [15:0] delay_loadn;
  logic [15:0] delay_move;

  // Deskew delay and 4:1 gearbox per pair, Q0 is the earliest bit
  // The gearboxes take the shot link start-up's reset, not the domain reset,
  // so they are reset only while shot_eclk is stopped.
  for (genvar p = 0; p < 16; p++) begin : g_pair
    logic delayed;
    // Training only counts up from tap 0 and never reaches the end of the line
    /* verilator lint_off UNUSEDSIGNAL */
    logic at_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(shot_data_pad[p]), .LOADN(delay_loadn[p]), .MOVE(delay_move[p]), .DIRECTION(1'b0),
      .Z(delayed), .CFLAG(at_limit));

    IDDRX2F gearbox (
      .D(delayed), .SCLK(shot_sclk), .ECLK(shot_eclk), .RST(ddr_reset), .ALIGNWD(1'b0),
      .Q0(rx_bits[4 * p]), .Q1(rx_bits[4 * p + 1]), .Q2(rx_bits[4 * p + 2]), .Q3(rx_bits[4 * p + 3]));
  end

  shot_link_core #(
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .OBSERVE_BEATS(OBSERVE_BEATS),
    .CHECK_RECORDS(CHECK_RECORDS)
  ) core (
    .shot_sclk, .shot_reset, .rx_bits, .delay_loadn, .delay_move, .hold(hold_pad),
    .loop_clk, .loop_reset, .job_start, .shot_avail, .shot_head, .shot_take,
    .link_locked, .link_events, .fault_pulse
  );

endmodule
