// DAC link framing, gearbox and beam-enable pattern
//
// A frame is 16 dac_sclk cycles of 15 pairs by 4 bits, which holds exactly 15
// words, so word k of a frame is taken in cycle k and cycle 15 takes none.
// Seen as a stream of 4-bit nibbles, one per pair and cycle in pair order,
// word k fills nibbles 16k to 16k+15, so the gearbox only has to pick a
// 15-nibble window out of the previous and the current word. After reset the
// link sends IDLE words only for a training period. The beam-enable pattern
// runs only while the link runs with the beam requested and no fault or
// kill, and a job word taken without the request raises F_BEAM_WITHDRAWN.
// The registers that feed the serializers are cleared by the start-up's DDR
// reset, so nothing held on a stopped clock leaves when the clock returns.
module dac_link_gearbox
  import fsc_pkg::*;
#(
  parameter int TRAIN_FRAMES = 1024
) (
  input  logic        dac_sclk,
  input  logic        domain_reset,
  input  logic        ddr_reset,

  input  logic        tx_valid,
  output logic        tx_ready,
  output logic        tx_ready_next,
  input  logic [63:0] tx_word,

  input  logic        fault_latched,
  input  logic        beam_kill,
  input  logic        beam_request,

  output logic [59:0] beat,
  output logic [3:0]  pattern,
  output logic        fault_withdrawn,

  // Link state
  output logic        link_running,
  output logic        training_start,
  output logic        request_seen,
  output logic        kill_seen
);

  localparam int          PAIRS     = 15;
  localparam logic [63:0] IDLE_WORD = {DAC_IDLE, DAC_IDLE_PATTERN};
  localparam int          TRAIN_W   = $clog2(TRAIN_FRAMES + 1);

  // Restart hold
  // When the PLL outputs stop at once, the DDR reset comes and goes before
  // the registered domain reset copy has seen a dac_sclk edge. The hold keeps
  // the gearbox in reset from the DDR reset until that copy arrives, so the
  // first edges after the restart load nothing from before the stop.
  logic restart_hold;
  logic dac_reset;

  always_ff @(posedge ddr_reset or posedge dac_sclk) begin
    if (ddr_reset)         restart_hold <= 1'b1;
    else if (domain_reset) restart_hold <= 1'b0;
  end

  assign dac_reset = domain_reset || restart_hold;

  // Frame slot and training
  logic [3:0]         slot;
  logic [TRAIN_W-1:0] train_left;
  logic               running;
  logic               ready_early;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset) begin
      slot        <= '0;
      train_left  <= TRAIN_W'(TRAIN_FRAMES);
      running     <= 1'b0;
      tx_ready    <= 1'b0;
      ready_early <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
      if (slot == 4'd15 && train_left != 0) train_left <= train_left - 1'b1;
      if (slot == 4'd15 && train_left == 1) running <= 1'b1;
      // Both readies are registered, tx_ready for the slot that follows and
      // the early copy for the slot after it
      tx_ready <= (running || (slot == 4'd15 && train_left == 1)) && slot != 4'd14;
      ready_early <= (running || ((slot == 4'd15 || slot == 4'd14) && train_left == 1)) && slot != 4'd13;
    end
  end

  // Training starts in the first cycle out of reset
  logic reset_last;

  always_ff @(posedge dac_sclk) begin
    reset_last     <= dac_reset;
    training_start <= reset_last && !dac_reset;
  end

  assign link_running = running;

  // Early ready
  // The apply stage registers its stage enable from this. A reset in this
  // cycle clears tx_ready in the next one, which no register can know a
  // cycle ahead, so the reset is the one term taken here.
  assign tx_ready_next = ready_early && !dac_reset;

`ifndef SYNTHESIS
  logic ready_predicted;
  /* verilator lint_off PROCASSINIT */
  logic ready_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge dac_sclk) begin
    ready_predicted <= tx_ready_next;
    ready_checked   <= ready_checked || dac_reset;
    if (ready_checked && tx_ready !== ready_predicted)
      $error("tx_ready_next mismatch: tx_ready is %b, a cycle earlier tx_ready_next was %b",
             tx_ready, ready_predicted);
  end
`endif

  // Gearbox
  // Pair q of window k carries nibble q - k of the current word when q >= k,
  // and nibble 16 - k + q of the previous word otherwise (nibbles counted
  // from the most significant end). Both are nibble q of the word rotated
  // right by k nibbles. The previous word's rotation is the current word's
  // from the cycle before, turned by one more nibble.
  logic [63:0] current;
  logic [3:0]  window;
  logic [63:0] turned;
  logic [63:0] turned_last;
  logic [63:0] turned_previous;

  // current holds the word taken in the slot that window names. In reset no
  // slot runs, so it holds zeros, not an IDLE word. The first beat after the
  // reset is then zeros, and training cycle 0 follows once.
  always_ff @(posedge dac_sclk) begin
    if (dac_reset) current <= '0;
    else           current <= (tx_valid && tx_ready) ? tx_word : IDLE_WORD;
  end

  // Cleared with the beat, so the first beats after a restart carry no tail
  // of the word that the stop cut
  always_ff @(posedge dac_sclk or posedge ddr_reset) begin
    if (ddr_reset)      window <= '0;
    else if (dac_reset) window <= '0;
    else                window <= slot;
  end

  logic [63:0] turned_1;
  logic [63:0] turned_2;
  logic [63:0] turned_4;

  assign turned_1 = window[0] ? {current[3:0],   current[63:4]}   : current;
  assign turned_2 = window[1] ? {turned_1[7:0],  turned_1[63:8]}  : turned_1;
  assign turned_4 = window[2] ? {turned_2[15:0], turned_2[63:16]} : turned_2;
  assign turned   = window[3] ? {turned_4[31:0], turned_4[63:32]} : turned_4;

  assign turned_previous = {turned_last[3:0], turned_last[63:4]};

  // A reset still sends the tail of the word whose head left in the cycle
  // before, so a reset never cuts a word. The pairs where the next word
  // would start go low at once, the others one cycle later.
  always_ff @(posedge dac_sclk) begin
    if (dac_reset) turned_last <= IDLE_WORD;
    else           turned_last <= turned;
  end

  // Beat register
  // The DDR reset clears it asynchronously. That reset is asserted while the
  // edge clock is stopped and released before it starts, so no recovery or
  // removal check applies to it.
  always_ff @(posedge dac_sclk or posedge ddr_reset) begin
    if (ddr_reset) begin
      beat <= '0;
    end else if (dac_reset) begin
      for (int q = 0; q < PAIRS; q++) begin
        beat[4*q +: 4] <= (q < int'(window)) ? turned_previous[63 - 4*q -: 4] : 4'b0000;
      end
    end else begin
      for (int q = 0; q < PAIRS; q++) begin
        beat[4*q +: 4] <= (q < int'(window)) ? turned_previous[63 - 4*q -: 4]
                                             : turned[63 - 4*q -: 4];
      end
    end
  end

  // Beam enable
  // The watchdog's kill and the host's request come from different domains,
  // so each has its own synchronizer and they meet only here.
  logic kill;
  logic request;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) kill_sync (
    .clk(dac_sclk), .reset(dac_reset), .d(beam_kill), .q(kill)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) request_sync (
    .clk(dac_sclk), .reset(dac_reset), .d(beam_request), .q(request)
  );

  assign request_seen = request;
  assign kill_seen    = kill;

  // Cleared by the DDR reset like the beat, with the same reasoning
  always_ff @(posedge dac_sclk or posedge ddr_reset) begin
    if (ddr_reset)                                                   pattern <= 4'b0000;
    else if (dac_reset || !running || fault_latched || kill || !request) pattern <= 4'b0000;
    else                                                             pattern <= 4'b1100;
  end

  // Withdrawn beam request
  // A job word taken without the request means lost shots. The word still
  // leaves as it is, since the pattern has stopped, and the latched fault
  // blanks the words after it. A fault withdraws the request as well, and
  // the two synchronizers can resolve up to two cycles apart, so the pulse
  // waits two cycles and is dropped if fault_latched has risen by then.
  logic job_word;
  logic withdrawn_1;
  logic withdrawn_2;

  assign job_word = tx_word[63:62] == DAC_SHOT || tx_word[63:62] == DAC_SUBFIELD;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset) begin
      withdrawn_1     <= 1'b0;
      withdrawn_2     <= 1'b0;
      fault_withdrawn <= 1'b0;
    end else begin
      withdrawn_1     <= tx_valid && tx_ready && job_word && !request;
      withdrawn_2     <= withdrawn_1;
      fault_withdrawn <= withdrawn_2 && !fault_latched;
    end
  end

endmodule
