// Interferometer frame alignment and checks.
//
// While hunting we take the first sync byte at any of the four symbol
// offsets as a frame start and gather eight beats with a running CRC-16. Two
// good frames in a row align the link and four bad ones in a row lose it.
// Aligned frames with a good sync and CRC, the next sequence number and the
// valid bit set are delivered, and every other aligned frame is an error.
module ifm_rx_frame
  import fsc_pkg::*;
(
  input  logic        ifm_sclk,
  input  logic        ifm_reset,
  input  logic [15:0] rx_bits,

  output logic        frame_valid,
  output logic [31:0] frame_ex,
  output logic [31:0] frame_ey,
  output logic [23:0] frame_eyaw,
  output logic        frame_error,
  output logic        aligned,

  output logic        search_start,
  output logic        crc_event,
  output logic        framing_event,
  output logic        alignment_lost,
  output logic        flowing
);

  localparam logic [15:0] CRC_POLY = 16'h1021;

  function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [15:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0);
    end
    return crc;
  endfunction

  // Symbols in time order, the first one in the top nibble
  logic [15:0] beat;
  logic [15:0] beat_previous;
  logic [31:0] window;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 4; p++) beat[15 - 4 * i - 3 + p] = rx_bits[4 * p + i];
    end
  end

  assign window = {beat_previous, beat};

  // Sync search
  // Three of the four offsets find the sync byte in the previous beat alone,
  // and the fourth needs its top nibble, so those compares are registered
  // with the beat. Only a 4-bit compare then sits behind the input cells.
  logic [3:0] sync_at;
  logic [2:0] sync_previous;
  logic       sync_high_previous;

  always_ff @(posedge ifm_sclk) begin
    beat_previous      <= beat;
    sync_previous[0]   <= beat[15:8] == IFM_SYNC;
    sync_previous[1]   <= beat[11:4] == IFM_SYNC;
    sync_previous[2]   <= beat[7:0] == IFM_SYNC;
    sync_high_previous <= beat[3:0] == IFM_SYNC[7:4];
  end

  assign sync_at = {sync_high_previous && beat[15:12] == IFM_SYNC[3:0], sync_previous};

  typedef enum logic [1:0] {F_HUNT, F_TRIAL, F_ALIGNED} align_t;

  align_t       state;
  logic [1:0]   offset;
  logic [2:0]   phase;
  logic [15:0]  crc;
  logic [111:0] frame;
  logic [1:0]   run;
  logic [7:0]   expected_sequence;
  logic         sequence_known;

  logic [15:0]  aligned_beat;
  logic [1:0]   hunt_offset;
  logic         frame_end;
  logic         sync_good;
  logic         crc_good;
  logic         frame_good;

  assign aligned_beat = window[31 - 4 * offset -: 16];
  assign frame_end = (state != F_HUNT) && phase == 3'd7;
  assign sync_good = frame[111:104] == IFM_SYNC;
  assign crc_good = aligned_beat == crc;
  assign frame_good = sync_good && crc_good;

  always_comb begin
    hunt_offset = 2'd0;
    for (int o = 3; o >= 0; o--) if (sync_at[o]) hunt_offset = 2'(o);
  end

  // Alignment state
  always_ff @(posedge ifm_sclk) begin
    if (ifm_reset) state <= F_HUNT;
    else if (state == F_HUNT) begin
      if (|sync_at) state <= F_TRIAL;
    end else if (frame_end) begin
      if (state == F_TRIAL) begin
        if (!frame_good) state <= F_HUNT;
        else if (run == 2'd1) state <= F_ALIGNED;
      end else if (!frame_good && run == 2'd3) state <= F_HUNT;
    end
  end

  // Frame gathering
  // Every register here is loaded when the hunt leaves F_HUNT and none is
  // read before that, so they take no reset and the domain reset net stays
  // off their enables. The frame shifts in seven beats before it is read, so
  // the first beat needs no zero fill, which would have become a
  // synchronous reset shared with the strobes at the crossing.
  always_ff @(posedge ifm_sclk) begin
    if (state == F_HUNT) begin
      if (|sync_at) begin
        offset <= hunt_offset;
        phase <= 3'd1;
        crc <= crc_step(16'hFFFF, window[31 - 4 * hunt_offset -: 16]);
        frame <= {frame[95:0], window[31 - 4 * hunt_offset -: 16]};
        run <= '0;
      end
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd0) crc <= crc_step(16'hFFFF, aligned_beat);
      else crc <= crc_step(crc, aligned_beat);
      if (phase != 3'd7) frame <= {frame[95:0], aligned_beat};

      if (frame_end) begin
        if (state == F_TRIAL) begin
          if (frame_good) run <= (run == 2'd1) ? 2'd0 : run + 2'd1;
        end else begin
          if (frame_good) run <= '0;
          else if (run != 2'd3) run <= run + 2'd1;
        end
      end
    end
  end

  // Frame checks, one cycle after the CRC beat
  logic deliver;
  logic reject;
  logic [7:0] frame_sequence;
  logic       frame_valid_bit;

  assign frame_sequence = frame[103:96];
  assign frame_valid_bit = frame[0];

  always_comb begin
    deliver = 1'b0;
    reject = 1'b0;
    if (state == F_ALIGNED && frame_end) begin
      if (frame_good && frame_valid_bit && (!sequence_known || frame_sequence == expected_sequence))
        deliver = 1'b1;
      else reject = 1'b1;
    end
  end

  always_ff @(posedge ifm_sclk) begin
    if (ifm_reset) begin
      expected_sequence <= '0;
      sequence_known <= 1'b0;
    end else if (frame_end && frame_good) begin
      expected_sequence <= frame_sequence + 8'd1;
      sequence_known <= 1'b1;
    end
  end

  // No reset on the two strobes
  // With the reset in them, synthesis made the reset part of their LSR
  // LUT, which the placer pulled toward the domain reset's source, far from
  // the framer. Neither can act in a reset: the crossing's write side is
  // already in reset in the first cycle, and the error synchronizer ignores
  // a pulse while ifm_reset is high, which covers the one strobe left over
  // from before the reset whenever the reset lasts two cycles or more.
  always_ff @(posedge ifm_sclk) begin
    frame_valid <= deliver;
    frame_error <= reject;
  end

  always_ff @(posedge ifm_sclk) begin
    frame_ex <= frame[95:64];
    frame_ey <= frame[63:32];
    frame_eyaw <= frame[31:8];
  end

  assign aligned = (state == F_ALIGNED);

  // Link events
  // Every entry into F_HUNT starts a search, the first cycle after a reset
  // included. A rejected frame counts as a CRC error when only its CRC is
  // wrong and as a framing error otherwise, so each reject counts once. The
  // checks are registered first, because the CRC compare already runs from
  // the input cells through the offset mux.
  logic hunting;
  logic aligned_end;
  logic last_chance;
  logic sync_checked_good;
  logic crc_checked_good;
  logic rejected;

  always_ff @(posedge ifm_sclk) begin
    if (ifm_reset) hunting <= 1'b0;
    else           hunting <= state == F_HUNT;
    search_start <= !ifm_reset && state == F_HUNT && !hunting;
  end

  always_ff @(posedge ifm_sclk) begin
    aligned_end       <= state == F_ALIGNED && frame_end;
    last_chance       <= run == 2'd3;
    sync_checked_good <= sync_good;
    crc_checked_good  <= crc_good;
    rejected          <= reject;

    crc_event      <= aligned_end && sync_checked_good && !crc_checked_good;
    framing_event  <= rejected && !(sync_checked_good && !crc_checked_good);
    alignment_lost <= aligned_end && !(sync_checked_good && crc_checked_good) && last_chance;

    if (state != F_ALIGNED) flowing <= 1'b0;
    else if (frame_valid)   flowing <= 1'b1;
  end

`ifndef SYNTHESIS
  // Registered sync compares against the window, from the second cycle
  /* verilator lint_off PROCASSINIT */
  logic sync_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] sync_window;

  for (genvar o = 0; o < 4; o++) begin : g_sync_check
    assign sync_window[o] = window[31 - 4 * o -: 8] == IFM_SYNC;
  end

  always @(posedge ifm_sclk) begin
    sync_checked <= 1'b1;
    if (sync_checked && !$isunknown(window) && sync_at !== sync_window)
      $error("sync flags %b, window %h gives %b", sync_at, window, sync_window);
  end
`endif

endmodule
