// Link state registers at 0x080 to 0x0FF
//
// Each link counts its events on its own clock in counters that only
// configuration sets, and the counts cross into sys_clk as Gray codes. The
// sys_clk side reads each count less a base that COUNTER_CLEAR and a sys_clk
// reset load, and holds 0xFFFFFFFF once that difference wraps. The stage age
// crosses from dac_sclk as a snapshot of the current age and of the largest
// age since the snapshot before, so no peak is lost between two snapshots.
// Flops without a reset start from their configuration value, given as an
// initial value.
/* verilator lint_off PROCASSINIT */
module link_status
  import fsc_pkg::*;
(
  input  logic                   sys_clk,
  input  logic                   sys_reset,

  // Shot link, shot_sclk
  input  logic                   shot_sclk,
  input  logic                   shot_reset,
  input  logic                   shot_locked,
  input  logic [LINK_EVENTS-1:0] shot_events,

  // Interferometer, ifm_sclk
  input  logic                   ifm_sclk,
  input  logic                   ifm_reset,
  input  logic                   ifm_aligned,
  input  logic                   ifm_flowing,
  input  logic [LINK_EVENTS-1:0] ifm_events,

  // DAC link and predictor, dac_sclk
  input  logic                   dac_sclk,
  input  logic                   dac_reset,
  input  logic                   dac_running,
  input  logic                   dac_training_start,
  input  logic [3:0]             beam_pattern,
  input  logic                   beam_request,
  input  logic                   beam_kill,
  input  logic [15:0]            stage_age,

  // Boot confirm state, sys_clk
  input  logic [4:0]             boot_status,

  // COUNTER_CLEAR in the capture window, sys_clk
  input  logic                   clear_write,
  input  logic [7:0]             clear_address,
  input  logic                   clear_data,

  // Register window, sys_clk
  input  logic                   reg_read,
  input  logic [6:2]             reg_address,
  output logic [31:0]            reg_rdata
);

  // Addresses
  localparam logic [7:0] A_BOOT_CONFIRM   = 8'h80;
  localparam logic [7:0] A_SHOT_STATE     = 8'h90;
  localparam logic [7:0] A_SHOT_TRAININGS = 8'h94;
  localparam logic [7:0] A_IFM_STATE      = 8'hB0;
  localparam logic [7:0] A_IFM_TRAININGS  = 8'hB4;
  localparam logic [7:0] A_DAC_STATE      = 8'hD0;
  localparam logic [7:0] A_DAC_TRAININGS  = 8'hD4;
  localparam logic [7:0] A_STAGE_AGE      = 8'hE0;
  localparam logic [7:0] A_STAGE_AGE_MAX  = 8'hE4;

  // COUNTER_CLEAR's offset in the capture window
  localparam logic [7:0] A_CLEAR = 8'h14;

  // Counts 0 to 4 are the shot link's, 5 to 9 the interferometer's, 10 the DAC link's
  localparam int COUNTS    = 2 * LINK_EVENTS + 1;
  localparam int DAC_COUNT = 2 * LINK_EVENTS;

  localparam logic [1:0] DOWN     = 2'd0;
  localparam logic [1:0] TRAINING = 2'd1;
  localparam logic [1:0] TRAINED  = 2'd2;

  // Gray decode in three steps of at most four inputs per bit
  // Each bit is first decoded within its nibble, then within its half word
  // from the parities of the nibbles above it, then across the halves.
  function automatic logic [31:0] decode_nibbles(input logic [31:0] gray);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = 1'b0;
      for (int j = i; j < (i / 4 + 1) * 4; j++) value[i] ^= gray[j];
    end
    return value;
  endfunction

  function automatic logic [31:0] decode_halves(input logic [31:0] nibbles);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = nibbles[i];
      for (int n = i / 4 + 1; n < (i / 16 + 1) * 4; n++) value[i] ^= nibbles[4 * n];
    end
    return value;
  endfunction

  function automatic logic [31:0] decode_words(input logic [31:0] halves);
    return {halves[31:16], halves[15:0] ^ {16{halves[16]}}};
  endfunction

  // Shot link counts, shot_sclk
  // Neither the event registers nor the counts take a reset. A link reset
  // must neither clear a count nor move its Gray code across the crossing.
  // The Gray code follows the count a cycle later and changes one bit at a
  // time, because the count steps by at most one.
  logic [LINK_EVENTS-1:0]       shot_event_q = '0;
  logic [LINK_EVENTS-1:0][31:0] shot_count   = '0;
  logic [LINK_EVENTS-1:0][31:0] shot_gray    = '0;
  logic                         shot_locked_q = 1'b0;

  always_ff @(posedge shot_sclk) begin
    shot_event_q  <= shot_events;
    shot_locked_q <= shot_locked;
    for (int k = 0; k < LINK_EVENTS; k++) begin
      if (shot_event_q[k]) shot_count[k] <= shot_count[k] + 1'b1;
      shot_gray[k] <= shot_count[k] ^ (shot_count[k] >> 1);
    end
  end

  // Interferometer counts, ifm_sclk
  logic [LINK_EVENTS-1:0]       ifm_event_q = '0;
  logic [LINK_EVENTS-1:0][31:0] ifm_count   = '0;
  logic [LINK_EVENTS-1:0][31:0] ifm_gray    = '0;
  logic                         ifm_aligned_q = 1'b0;

  always_ff @(posedge ifm_sclk) begin
    ifm_event_q   <= ifm_events;
    ifm_aligned_q <= ifm_aligned;
    for (int k = 0; k < LINK_EVENTS; k++) begin
      if (ifm_event_q[k]) ifm_count[k] <= ifm_count[k] + 1'b1;
      ifm_gray[k] <= ifm_count[k] ^ (ifm_count[k] >> 1);
    end
  end

  // DAC link count, dac_sclk
  logic        dac_event_q = 1'b0;
  logic [31:0] dac_count   = '0;
  logic [31:0] dac_gray    = '0;

  always_ff @(posedge dac_sclk) begin
    dac_event_q <= dac_training_start;
    if (dac_event_q) dac_count <= dac_count + 1'b1;
    dac_gray <= dac_count ^ (dac_count >> 1);
  end

`ifndef SYNTHESIS
  // Gray codes step by one bit
  logic [LINK_EVENTS-1:0][31:0] shot_gray_last = '0;
  logic [LINK_EVENTS-1:0][31:0] ifm_gray_last  = '0;
  logic [31:0]                  dac_gray_last  = '0;

  always @(posedge shot_sclk) begin
    shot_gray_last <= shot_gray;
    for (int k = 0; k < LINK_EVENTS; k++)
      if ($countones(shot_gray[k] ^ shot_gray_last[k]) > 1)
        $error("shot link count %0d: Gray code %h after %h", k, shot_gray[k], shot_gray_last[k]);
  end

  always @(posedge ifm_sclk) begin
    ifm_gray_last <= ifm_gray;
    for (int k = 0; k < LINK_EVENTS; k++)
      if ($countones(ifm_gray[k] ^ ifm_gray_last[k]) > 1)
        $error("interferometer count %0d: Gray code %h after %h", k, ifm_gray[k], ifm_gray_last[k]);
  end

  always @(posedge dac_sclk) begin
    dac_gray_last <= dac_gray;
    if ($countones(dac_gray ^ dac_gray_last) > 1)
      $error("DAC link count: Gray code %h after %h", dac_gray, dac_gray_last);
  end
`endif

  // COUNTER_CLEAR
  // The capture unit decodes the same write with the same timing, so both
  // sets of counters clear in the same cycle.
  logic       clear_strobe;
  logic [7:0] clear_offset;
  logic       clear_bit;
  logic       clear;

  always_ff @(posedge sys_clk) clear_strobe <= clear_write && !sys_reset;

  (* keep *) always_ff @(posedge sys_clk) begin
    if (clear_write) begin
      clear_offset <= clear_address;
      clear_bit    <= clear_data;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) clear <= 1'b0;
    else           clear <= clear_strobe && clear_offset == A_CLEAR && clear_bit;
  end

  // Counts into sys_clk
  // With more than four inputs per bit, synthesis shares the XOR of one bit
  // with the next and builds a chain through the whole byte, so the decode
  // takes three registers. Each count steps by a few at most per sys_clk
  // cycle, so the difference has wrapped exactly when its top bit falls,
  // and from then on it reads as 0xFFFFFFFF until the next clear.
  logic [COUNTS-1:0][31:0] gray_in;
  logic [31:0]             count_value [COUNTS];

  assign gray_in = {dac_gray, ifm_gray, shot_gray};

  for (genvar c = 0; c < COUNTS; c++) begin : g_count
    logic [31:0] gray_sync;
    logic [31:0] nibbles;
    logic [31:0] halves;
    logic [31:0] count_now;
    logic [31:0] base;
    logic [31:0] difference;
    logic        difference_top;
    logic        wrapped;
    logic        saturated;

    for (genvar i = 0; i < 32; i++) begin : g_count_sync
      sync_bit #(.STAGES(2)) sync_gray (
        .clk(sys_clk), .reset(1'b0), .d(gray_in[c][i]), .q(gray_sync[i])
      );
    end

    always_ff @(posedge sys_clk) begin
      nibbles    <= decode_nibbles(gray_sync);
      halves     <= decode_halves(nibbles);
      count_now  <= decode_words(halves);
    end

    assign difference = count_now - base;
    assign wrapped    = difference_top && !difference[31];

    always_ff @(posedge sys_clk) begin
      if (sys_reset || clear) begin
        base           <= count_now;
        difference_top <= 1'b0;
        saturated      <= 1'b0;
        count_value[c] <= '0;
      end else begin
        difference_top <= difference[31];
        saturated      <= saturated || wrapped;
        count_value[c] <= (saturated || wrapped) ? 32'hFFFF_FFFF : difference;
      end
    end
  end

  // Link state into sys_clk
  // A stopped link clock freezes its own registers, so a link reads down
  // from its domain reset, which its start-up asserts without the clock.
  logic shot_down;
  logic ifm_down;
  logic dac_down;
  logic shot_locked_sys;
  logic ifm_aligned_sys;
  logic ifm_flowing_sys;
  logic dac_running_sys;
  logic beam_request_sys;
  logic beam_kill_sys;
  logic [3:0] pattern_sync;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_shot_down (
    .clk(sys_clk), .reset(sys_reset), .d(shot_reset), .q(shot_down)
  );
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_ifm_down (
    .clk(sys_clk), .reset(sys_reset), .d(ifm_reset), .q(ifm_down)
  );
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_dac_down (
    .clk(sys_clk), .reset(sys_reset), .d(dac_reset), .q(dac_down)
  );

  sync_bit #(.STAGES(2)) sync_shot_locked (
    .clk(sys_clk), .reset(sys_reset), .d(shot_locked_q), .q(shot_locked_sys)
  );
  sync_bit #(.STAGES(2)) sync_ifm_aligned (
    .clk(sys_clk), .reset(sys_reset), .d(ifm_aligned_q), .q(ifm_aligned_sys)
  );
  sync_bit #(.STAGES(2)) sync_ifm_flowing (
    .clk(sys_clk), .reset(sys_reset), .d(ifm_flowing), .q(ifm_flowing_sys)
  );
  sync_bit #(.STAGES(2)) sync_dac_running (
    .clk(sys_clk), .reset(sys_reset), .d(dac_running), .q(dac_running_sys)
  );
  sync_bit #(.STAGES(2)) sync_beam_request (
    .clk(sys_clk), .reset(sys_reset), .d(beam_request), .q(beam_request_sys)
  );
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_beam_kill (
    .clk(sys_clk), .reset(sys_reset), .d(beam_kill), .q(beam_kill_sys)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pattern_sync
    sync_bit #(.STAGES(2)) sync_pattern (
      .clk(sys_clk), .reset(sys_reset), .d(beam_pattern[i]), .q(pattern_sync[i])
    );
  end

  // The pattern bits change together, so a value is taken only when two
  // samples agree, which filters the one sample caught mid-change.
  logic [3:0]  pattern_seen;
  logic [3:0]  pattern_sys;
  logic [31:0] shot_state;
  logic [31:0] ifm_state;
  logic [31:0] dac_state;

  always_ff @(posedge sys_clk) begin
    pattern_seen <= pattern_sync;
    if (sys_reset)                         pattern_sys <= '0;
    else if (pattern_sync == pattern_seen) pattern_sys <= pattern_sync;
  end

  always_ff @(posedge sys_clk) begin
    shot_state <= {30'h0, shot_down ? DOWN : shot_locked_sys ? TRAINED : TRAINING};
    ifm_state  <= {27'h0, ifm_aligned_sys && !ifm_down, 2'b00,
                   ifm_down ? DOWN : (ifm_aligned_sys && ifm_flowing_sys) ? TRAINED : TRAINING};
    dac_state  <= {22'h0, beam_kill_sys, beam_request_sys, pattern_sys, 2'b00,
                   dac_down ? DOWN : dac_running_sys ? TRAINED : TRAINING};
  end

  // Stage age snapshot, dac_sclk
  // A new snapshot is taken once sys_clk has returned the toggle of the one
  // before. None of these registers takes a reset, so neither a dac_sclk nor
  // a sys_clk reset can break the handshake.
  logic [15:0] age_in          = '1;
  logic [15:0] age_peak        = '0;
  logic [15:0] snapshot_age    = '1;
  logic [15:0] snapshot_peak   = '0;
  logic        snapshot_toggle = 1'b0;
  logic        taken_dac;
  logic        snapshot_last   = 1'b0;

  sync_bit #(.STAGES(2)) sync_snapshot_taken (
    .clk(dac_sclk), .reset(1'b0), .d(snapshot_last), .q(taken_dac)
  );

  always_ff @(posedge dac_sclk) begin
    age_in <= stage_age;
    if (snapshot_toggle == taken_dac) begin
      snapshot_age    <= age_in;
      snapshot_peak   <= (age_in > age_peak) ? age_in : age_peak;
      age_peak        <= '0;
      snapshot_toggle <= !snapshot_toggle;
    end else if (age_in > age_peak) begin
      age_peak <= age_in;
    end
  end

  // Stage age, sys_clk
  // The snapshot is still when its toggle arrives, so it is taken as it is.
  logic        snapshot_seen;
  logic        snapshot_loaded;
  logic        peak_compared;
  logic        peak_larger;
  logic [15:0] age_taken;
  logic [15:0] peak_taken;
  logic [15:0] age_max;

  sync_bit #(.STAGES(2)) sync_snapshot (
    .clk(sys_clk), .reset(1'b0), .d(snapshot_toggle), .q(snapshot_seen)
  );

  always_ff @(posedge sys_clk) begin
    snapshot_last   <= snapshot_seen;
    snapshot_loaded <= snapshot_seen != snapshot_last;
    if (snapshot_seen != snapshot_last) begin
      age_taken  <= snapshot_age;
      peak_taken <= snapshot_peak;
    end
  end

  // The compare is registered. A clear between the compare and the update
  // can only drop a peak from before the clear.
  always_ff @(posedge sys_clk) begin
    peak_compared <= snapshot_loaded;
    peak_larger   <= peak_taken > age_max;
    if (sys_reset || clear)                 age_max <= '0;
    else if (peak_compared && peak_larger)  age_max <= peak_taken;
  end

`ifndef SYNTHESIS
  // The maximum only falls on a clear or reset
  logic [15:0] age_max_last;
  logic        age_max_cleared;

  always @(posedge sys_clk) begin
    age_max_last    <= age_max;
    age_max_cleared <= sys_reset || clear;
    if (!age_max_cleared && !$isunknown(age_max_last) && age_max < age_max_last)
      $error("STAGE_AGE_MAX fell from %0d to %0d without a clear", age_max_last, age_max);
  end
`endif

  // Reads
  // The answer is in reg_rdata on the third cycle after the strobe. The
  // registers of each link are placed beside that link, so the multiplexer
  // is cut into a registered group per link, which reads zero for an address
  // outside it, and the answer register ORs the groups. Each group has its
  // own copy of the slot, loaded in every cycle, and only the answer register
  // waits for the strobe. With the strobe as their enable, the engine's
  // window decode ran across the die into the slot enables and missed
  // sys_clk.
  localparam int GROUPS = 4;

  localparam logic [4:0] SHOT_FIRST = A_SHOT_TRAININGS[6:2];
  localparam logic [4:0] IFM_FIRST  = A_IFM_TRAININGS[6:2];

  logic [GROUPS-1:0][4:0]  read_slot;
  logic [GROUPS-1:0][31:0] group_value;
  logic [31:0]             group_any;
  logic                    read_strobe;
  logic                    answer_strobe;

  for (genvar group = 0; group < GROUPS; group++) begin : g_slot
    (* keep *) always_ff @(posedge sys_clk) read_slot[group] <= reg_address;
  end

  // Boot confirm
  always_ff @(posedge sys_clk)
    group_value[0] <= (read_slot[0] == A_BOOT_CONFIRM[6:2]) ? {27'h0, boot_status} : '0;

  // Shot link
  always_ff @(posedge sys_clk) begin
    group_value[1] <= '0;
    if (read_slot[1] == A_SHOT_STATE[6:2]) group_value[1] <= shot_state;
    for (int k = 0; k < LINK_EVENTS; k++)
      if (read_slot[1] == SHOT_FIRST + 5'(k)) group_value[1] <= count_value[k];
  end

  // Interferometer
  always_ff @(posedge sys_clk) begin
    group_value[2] <= '0;
    if (read_slot[2] == A_IFM_STATE[6:2]) group_value[2] <= ifm_state;
    for (int k = 0; k < LINK_EVENTS; k++)
      if (read_slot[2] == IFM_FIRST + 5'(k)) group_value[2] <= count_value[LINK_EVENTS + k];
  end

  // DAC link and stage age
  always_ff @(posedge sys_clk) begin
    case (read_slot[3])
      A_DAC_STATE[6:2]:     group_value[3] <= dac_state;
      A_DAC_TRAININGS[6:2]: group_value[3] <= count_value[DAC_COUNT];
      A_STAGE_AGE[6:2]:     group_value[3] <= {13'h0, age_taken, 3'b000};
      A_STAGE_AGE_MAX[6:2]: group_value[3] <= {13'h0, age_max, 3'b000};
      default:              group_value[3] <= '0;
    endcase
  end

  always_comb begin
    group_any = '0;
    for (int group = 0; group < GROUPS; group++) group_any |= group_value[group];
  end

  always_ff @(posedge sys_clk) begin
    read_strobe   <= reg_read && !sys_reset;
    answer_strobe <= read_strobe && !sys_reset;
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset)          reg_rdata <= '0;
    else if (answer_strobe) reg_rdata <= group_any;
  end

endmodule
