// Gearing start-up of an earlier commit and of this one, on the same inputs
module gddr_sync_pair (
  input  logic       clk,
  input  logic [1:0] reset,
  input  logic [1:0] hold,
  input  logic [1:0] clock_seen
);

  // Unwatched (DAC link) and watched (input links) forms, with the
  // production step and watch lengths
  localparam int STEP_CYCLES = 16;
  localparam int WATCH_CYCLES [2] = '{0, 64};

  for (genvar g = 0; g < 2; g++) begin : g_form
    logic [3:0] gold;
    logic [3:0] gate;

    gddr_sync_gold #(.STEP_CYCLES(STEP_CYCLES), .WATCH_CYCLES(WATCH_CYCLES[g])) gold_sync (
      .clk, .reset(reset[g]), .hold(hold[g]), .clock_seen(clock_seen[g]),
      .stop(gold[0]), .div_reset(gold[1]), .ddr_reset(gold[2]), .ready(gold[3])
    );

    gddr_sync #(.STEP_CYCLES(STEP_CYCLES), .WATCH_CYCLES(WATCH_CYCLES[g])) gate_sync (
      .clk, .reset(reset[g]), .hold(hold[g]), .clock_seen(clock_seen[g]),
      .stop(gate[0]), .div_reset(gate[1]), .ddr_reset(gate[2]), .ready(gate[3])
    );

    always_comb assert (gold == gate);
  end

endmodule
