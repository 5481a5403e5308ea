// Shot link receiver logic behind the I/O cells
module shot_link_core
  import fsc_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_BEATS = 64,
  parameter int CHECK_RECORDS = 64,
  parameter int FIFO_DEPTH_LOG2 = 10,
  parameter int HOLD_ON = 768,
  parameter int HOLD_OFF = 640
) (
  input  logic        shot_sclk,
  input  logic        shot_reset,
  input  logic [63:0] rx_bits,
  output logic [15:0] delay_loadn,
  output logic [15:0] delay_move,
  output logic        hold,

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

  // Reset copies
  // The aligner and the parser each take their own register of the domain
  // reset, so each reset net stays inside its block. The FIFO registers its
  // own copy together with the loop-side flush request. The keep must be on
  // each register process, or synthesis merges the copies into one.
  logic align_reset;
  logic parse_reset;
  logic hold_reset;

  (* keep *) always_ff @(posedge shot_sclk) align_reset <= shot_reset;
  (* keep *) always_ff @(posedge shot_sclk) parse_reset <= shot_reset;
  (* keep *) always_ff @(posedge shot_sclk) hold_reset <= shot_reset;

  logic        relock;
  logic        rec_valid;
  logic [79:0] rec;

  shot_link_align #(
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .OBSERVE_BEATS(OBSERVE_BEATS),
    .CHECK_RECORDS(CHECK_RECORDS)
  ) align (
    .shot_sclk, .shot_reset(align_reset), .rx_bits, .delay_loadn, .delay_move,
    .relock, .locked(link_locked), .rec_valid, .rec,
    .training_start(link_events[LINK_TRAINING]), .lock_lost(link_events[LINK_ALIGN])
  );

  logic        framing_event;
  logic        format_event;
  logic        fifo_valid;
  logic [79:0] fifo_data;
  logic        fifo_commit;
  logic        fifo_abort;
  logic        fifo_ready;
  logic        fifo_flush;
  logic [FIFO_DEPTH_LOG2:0] fifo_level;

  shot_link_parse parse (
    .shot_sclk, .shot_reset(parse_reset), .locked(link_locked), .rec_valid, .rec, .relock,
    .fifo_valid, .fifo_data, .fifo_commit, .fifo_abort, .fifo_ready, .fifo_flush,
    .crc_event(link_events[LINK_CRC]), .framing_event, .format_event,
    .packet_event(link_events[LINK_DATA]), .fault_pulse
  );

  assign link_events[LINK_FRAMING] = framing_event || format_event;

  shot_fifo #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
    .shot_sclk, .shot_reset,
    .wr_valid(fifo_valid), .wr_data(fifo_data), .wr_commit(fifo_commit), .wr_abort(fifo_abort),
    .wr_ready(fifo_ready), .wr_flush(fifo_flush), .wr_level(fifo_level),
    .loop_clk, .loop_reset, .job_start, .shot_avail, .shot_head, .shot_take
  );

  // Hold, with hysteresis on the FIFO level
  logic level_high;
  always_ff @(posedge shot_sclk) begin
    if (hold_reset) level_high <= 1'b1;
    else if (fifo_level >= (FIFO_DEPTH_LOG2 + 1)'(HOLD_ON)) level_high <= 1'b1;
    else if (fifo_level < (FIFO_DEPTH_LOG2 + 1)'(HOLD_OFF)) level_high <= 1'b0;
  end

  // The domain reset bypasses the flop so hold rises in the same cycle as the
  // reset, a cycle before the copies reach the blocks
  logic hold_q;
  always_ff @(posedge shot_sclk) hold_q <= hold_reset || fifo_flush || !link_locked || level_high;
  assign hold = hold_q || shot_reset || hold_reset;

endmodule
