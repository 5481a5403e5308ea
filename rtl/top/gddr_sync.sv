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

  typedef enum logic [2:0] {
    STOP_CLOCK,
    HOLD_DIVIDER,
    RELEASE_DIVIDER,
    START_CLOCK,
    CHECK_CLOCK,
    RUNNING
  } state_t;

  localparam bit WATCH = WATCH_CYCLES > 0;
  localparam int COUNT_W = $clog2((WATCH && WATCH_CYCLES > STEP_CYCLES ? WATCH_CYCLES : STEP_CYCLES) + 1);
  localparam logic [COUNT_W-1:0] LAST = COUNT_W'(STEP_CYCLES - 1);
  localparam logic [COUNT_W-1:0] QUIET = COUNT_W'(WATCH ? WATCH_CYCLES - 1 : 0);

  // Configuration loads these initial values, so the clock is stopped and
  // the cells are out of reset until the first step has passed.
  /* verilator lint_off PROCASSINIT */
  state_t             state      = STOP_CLOCK;
  logic [COUNT_W-1:0] count      = '0;
  logic               clock_back = 1'b0;
  logic               stop_q     = 1'b1;
  logic               divider_q  = 1'b0;
  logic               ready_q    = 1'b0;
  logic               at_last    = LAST == 0;
  logic               at_quiet   = QUIET == 0;
  /* verilator lint_on PROCASSINIT */

  state_t             state_next;
  logic               count_clear;
  logic [COUNT_W-1:0] count_next;
  logic               clock_back_next;
  logic               hold_sync;
  logic               stopped;
  logic               stopped_next;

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

  assign stopped      = state == STOP_CLOCK || state == HOLD_DIVIDER || state == RELEASE_DIVIDER;
  assign stopped_next = state_next == STOP_CLOCK || state_next == HOLD_DIVIDER
                        || state_next == RELEASE_DIVIDER;

  // Sequence
  // clock_back records that the clock was seen after a sequence that may
  // have run without it, so the next sequence is the one that counts.
  always_comb begin
    state_next      = state;
    count_clear     = 1'b0;
    clock_back_next = clock_back;

    if (reset_q || hold_sync) begin
      clock_back_next = 1'b0;
      if (!stopped) begin
        state_next = STOP_CLOCK;
        count_clear = 1'b1;
      end else if (state != STOP_CLOCK || at_last) begin
        state_next = HOLD_DIVIDER;
        count_clear = 1'b1;
      end
    end else begin
      case (state)
        STOP_CLOCK, HOLD_DIVIDER, RELEASE_DIVIDER, START_CLOCK: begin
          if (at_last) begin
            count_clear = 1'b1;
            case (state)
              STOP_CLOCK:      state_next = HOLD_DIVIDER;
              HOLD_DIVIDER:    state_next = RELEASE_DIVIDER;
              RELEASE_DIVIDER: state_next = START_CLOCK;
              default:         state_next = WATCH ? CHECK_CLOCK : RUNNING;
            endcase
          end
        end

        CHECK_CLOCK: begin
          if (clock_seen) begin
            count_clear     = 1'b1;
            clock_back_next = 1'b1;
            if (clock_back) state_next = RUNNING;
            else            state_next = STOP_CLOCK;
          end else if (at_quiet) begin
            count_clear     = 1'b1;
            clock_back_next = 1'b0;
            state_next      = STOP_CLOCK;
          end
        end

        default: begin
          if (!WATCH || clock_seen) begin
            count_clear = 1'b1;
          end else if (at_quiet) begin
            count_clear     = 1'b1;
            clock_back_next = 1'b0;
            state_next      = STOP_CLOCK;
          end
        end
      endcase
    end
  end

  assign count_next = count_clear ? '0 : count + 1'b1;

  // Step ends
  // The compares are registered from the count they follow, so the
  // sequence reads two flops instead of two 7-bit compares. count_next is
  // either zero or count + 1, so each flag equals its compare in every
  // cycle, which the simulation check below tests.
  always_ff @(posedge clk) begin
    state      <= state_next;
    count      <= count_next;
    clock_back <= clock_back_next;
    at_last    <= count_clear ? LAST == 0 : count == LAST - 1'b1;
    at_quiet   <= count_clear ? QUIET == 0 : count == QUIET - 1'b1;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (at_last != (count == LAST) || at_quiet != (count == QUIET))
      $error("gddr_sync step flags %b %b at count %0d", at_last, at_quiet, count);
`endif

  // Clock, divider and cell controls
  // Registered from state_next, so each follows the state in the same cycle
  // and never glitches. A decode of the binary state can pass through a
  // stopped code or HOLD_DIVIDER when two bits change at once (START_CLOCK to
  // CHECK_CLOCK or RUNNING), and every one of these acts asynchronously,
  // ready through the domain's reset synchronizer. Both resets are high
  // exactly in HOLD_DIVIDER, a step after the clock has stopped and a step
  // before it starts again.
  always_ff @(posedge clk) begin
    stop_q    <= stopped_next;
    divider_q <= state_next == HOLD_DIVIDER;
    ddr_reset <= state_next == HOLD_DIVIDER;
    ready_q   <= state_next == RUNNING;
  end

  assign stop      = stop_q;
  assign div_reset = divider_q;
  assign ready     = ready_q;

endmodule
