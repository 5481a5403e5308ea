// Start-up sequence of one 4:1 geared interface
//
// The edge clock is stopped, then the divider and every IDDRX2F or ODDRX2F
// on the edge clock are reset and released, and the edge clock is started
// again, so that the divider and the DDR cells begin on the same edge clock
// cycle. The sequence runs on the free oscillator clock and stays in reset
// with the clock stopped while hold is asserted. With WATCH_CYCLES above
// zero it also watches its own divided clock: it restarts when that clock
// has been quiet for WATCH_CYCLES, probes until it is back, and then runs
// once more with the clock present before it reports ready.
module gddr_sync #(
  parameter int STEP_CYCLES  = 16,
  parameter int WATCH_CYCLES = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic clock_seen,
  output logic stop,
  output logic div_reset,
  output logic ddr_reset,
  output logic ready
);

  localparam bit WATCH = WATCH_CYCLES > 0;
  localparam int COUNT_W = $clog2((WATCH && WATCH_CYCLES > STEP_CYCLES ? WATCH_CYCLES : STEP_CYCLES) + 1);
  localparam logic [COUNT_W-1:0] LAST = COUNT_W'(STEP_CYCLES - 1);
  localparam logic [COUNT_W-1:0] QUIET = COUNT_W'(WATCH ? WATCH_CYCLES - 1 : 0);

  // One-hot state
  // Each step has a flip-flop of its own, and the clock, divider and cell
  // controls are loaded with them, so every control is a flop that changes
  // with the state and no decode of the state lies in front of a control.
  // The next value of each flop is a function of a few flops, which keeps
  // the sequence to two or three LUTs in an oscillator cycle.
  // Configuration loads these initial values, so the clock is stopped and
  // the cells are out of reset until the first step has passed.
  /* verilator lint_off PROCASSINIT */
  logic               stopping   = 1'b1;
  logic               holding    = 1'b0;
  logic               releasing  = 1'b0;
  logic               starting   = 1'b0;
  logic               checking   = 1'b0;
  logic               running    = 1'b0;
  logic               stop_q     = 1'b1;
  logic               divider_q  = 1'b0;
  logic               ddr_reset_q = 1'b0;
  logic [COUNT_W-1:0] count      = '0;
  logic               clock_back = 1'b0;
  logic               at_last    = LAST == 0;
  logic               at_quiet   = QUIET == 0;
  /* verilator lint_on PROCASSINIT */

  logic               restart;
  logic               quiet_stop;
  logic               check_stop;
  logic               hold_next;
  logic               run_next;
  logic               count_clear;
  logic               hold_sync;

  sync_bit #(.RESET_VALUE(1'b1)) sync_hold (
    .clk(clk), .reset(reset), .d(hold), .q(hold_sync)
  );

  // Local copy of the oscillator reset
  // The copy enters the sequence a cycle late, which changes nothing,
  // because hold_sync is set by the same reset from the next cycle on and
  // holds the sequence two cycles beyond its release. It is kept, or
  // synthesis merges the copies of the three start-ups into one.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) reset_q <= reset;

  assign restart = reset_q || hold_sync;

  // Ways back to STOP_CLOCK
  // A probe that sees the clock for the first time runs the sequence once
  // more, and a quiet clock in CHECK_CLOCK or RUNNING restarts it.
  assign check_stop = checking && (clock_seen ? !clock_back : at_quiet);
  assign quiet_stop = WATCH && running && !clock_seen && at_quiet;

  // Sequence
  // A restart in a clocked step goes to STOP_CLOCK, and in a stopped step to
  // HOLD_DIVIDER once STOP_CLOCK has lasted its step.
  assign hold_next = restart ? holding || releasing || (stopping && at_last)
                   : (stopping && at_last) || (holding && !at_last);
  assign run_next  = !restart && ((!WATCH && starting && at_last) || (checking && clock_seen && clock_back)
                                  || (running && !quiet_stop));

  always_ff @(posedge clk) begin
    if (restart) begin
      stopping   <= !(stopping || holding || releasing) || (stopping && !at_last);
      releasing  <= 1'b0;
      starting   <= 1'b0;
      checking   <= 1'b0;
      clock_back <= 1'b0;
    end else begin
      stopping   <= (stopping && !at_last) || check_stop || quiet_stop;
      releasing  <= (holding && at_last) || (releasing && !at_last);
      starting   <= (releasing && at_last) || (starting && !at_last);
      checking   <= WATCH && ((starting && at_last) || (checking && !clock_seen && !at_quiet));
      if (checking && (clock_seen || at_quiet)) clock_back <= clock_seen;
      else if (quiet_stop)                      clock_back <= 1'b0;
    end
  end

  // Clock, divider and cell controls
  // Each is loaded with the state, so it changes with it. The clock is
  // stopped from STOP_CLOCK to RELEASE_DIVIDER, and the divider and cells
  // are reset exactly in HOLD_DIVIDER, a step after the clock has stopped
  // and a step before it starts again. The HOLD_DIVIDER flop is kept apart
  // from the resets loaded with it, so that it stays with the sequence while
  // they go toward their cells. ready is the RUNNING flop itself: a copy
  // that drove only the far reset synchronizer would be placed anywhere on
  // the way there, and its load path from the sequence would cross the die.
  (* keep *) always_ff @(posedge clk) holding <= hold_next;

  always_ff @(posedge clk) running <= run_next;

  (* keep *) always_ff @(posedge clk) begin
    stop_q      <= restart || stopping || holding || (releasing && !at_last) || check_stop || quiet_stop;
    divider_q   <= hold_next;
    ddr_reset_q <= hold_next;
  end

  // Step count
  // A step ends, or a watched state starts its count again, on the same
  // terms as the sequence above. The compares are registered from the count
  // they follow, so the sequence reads two flops instead of two compares.
  // count_next is either zero or count + 1, so each flag equals its compare
  // in every cycle, which the simulation check below tests.
  assign count_clear = restart ? !stopping || at_last
                     : (!(checking || running) && at_last) || (checking && (clock_seen || at_quiet))
                       || (running && (!WATCH || clock_seen || at_quiet));

  always_ff @(posedge clk) begin
    count    <= count_clear ? '0 : count + 1'b1;
    at_last  <= count_clear ? LAST == 0 : count == LAST - 1'b1;
    at_quiet <= count_clear ? QUIET == 0 : count == QUIET - 1'b1;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (at_last != (count == LAST) || at_quiet != (count == QUIET))
      $error("gddr_sync step flags %b %b at count %0d", at_last, at_quiet, count);

  always @(posedge clk)
    if (3'(stopping) + 3'(holding) + 3'(releasing) + 3'(starting) + 3'(checking) + 3'(running) != 3'd1)
      $error("gddr_sync state %b is not one-hot",
             {stopping, holding, releasing, starting, checking, running});
`endif

  assign stop      = stop_q;
  assign div_reset = divider_q;
  assign ddr_reset = ddr_reset_q;
  assign ready     = running;

endmodule
