// Shot link training, per-pair deskew and record alignment.
//
// The pairs are trained one at a time on their IDLE slices: we sweep the
// pair's DELAYF over its 128 taps and load the centre of the widest run of
// taps on which one rotation of the slice is seen. The rotations then set a
// delay of 0 to 4 UI per pair so that all pairs agree on the record boundary,
// and a five-beat gearbox cuts 80-bit records out of the 64-bit beats. The
// link locks after CHECK_RECORDS IDLE records in a row.
module shot_link_align
  import fsc_pkg::*;
#(
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_BEATS = 64,
  parameter int CHECK_RECORDS = 64,
  parameter int MIN_EYE_TAPS  = 8
) (
  input  logic        shot_sclk,
  input  logic        shot_reset,

  input  logic [63:0] rx_bits,
  output logic [15:0] delay_loadn,
  output logic [15:0] delay_move,

  input  logic        relock,
  output logic        locked,
  output logic        rec_valid,
  output logic [79:0] rec,
  output logic        training_start,
  output logic        lock_lost
);

  localparam int TAPS = 128;
  localparam logic [79:0] IDLE_RECORD = {REC_IDLE, IDLE_PATTERN};

  // Bit k is what pair p carries in UI k of an IDLE record
  function automatic logic [4:0] pair_pattern(input int p);
    logic [4:0] pattern;
    for (int k = 0; k < 5; k++) pattern[k] = IDLE_RECORD[64 - 16 * k + ((p - 2 * k + 16) % 16)];
    return pattern;
  endfunction

  // Residues modulo 5 as a table, which maps to far less logic than a divider
  function automatic logic [95:0] mod5_table();
    logic [95:0] table_bits;
    for (int i = 0; i < 32; i++) table_bits[3 * i +: 3] = 3'(i % 5);
    return table_bits;
  endfunction

  localparam logic [95:0] MOD5 = mod5_table();

  function automatic logic [2:0] mod5(input logic [4:0] value);
    return MOD5[3 * value +: 3];
  endfunction

  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_OBSERVE, S_SCORE, S_MOVE, S_CLOSE, S_CHOOSE,
    S_RELOAD, S_STEP, S_STEP_WAIT, S_NEXT, S_PHASE, S_CHECK, S_LOCKED
  } state_t;

  // IDLE slices of all pairs, pair p in bits [5p+4:5p]
  function automatic logic [79:0] all_patterns();
    logic [79:0] patterns;
    for (int p = 0; p < 16; p++) patterns[5 * p +: 5] = pair_pattern(p);
    return patterns;
  endfunction

  localparam logic [79:0] PATTERNS = all_patterns();

  state_t      state;
  logic [3:0]  pair;
  logic [7:0]  tap;
  logic [7:0]  wait_count;
  logic [6:0]  check_count;
  logic        move_pulse;
  logic        load_pulse;

  // Free-running beat counter, modulo 5
  logic [2:0] beat;
  always_ff @(posedge shot_sclk) begin
    if (shot_reset || beat == 3'd4) beat <= 3'd0;
    else beat <= beat + 3'd1;
  end

  // Rotation search on the pair being trained
  logic [4:0] pattern;
  logic [3:0] bits;
  logic [4:0] match;
  logic [4:0] alive;
  logic [4:0] survive;
  logic [2:0] beat_times4;
  logic       valid;
  logic [2:0] rotation;

  // The pair select gets its own register stage
  always_ff @(posedge shot_sclk) begin
    pattern <= PATTERNS[5 * pair +: 5];
    bits <= rx_bits[4 * pair +: 4];
    beat_times4 <= mod5(5'(4 * beat));
  end

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      logic [3:0] slice;
      for (int i = 0; i < 4; i++) slice[i] = pattern[(m + i) % 5];
      match[m] = (bits == slice);
    end
  end

  // Rotation s survives a beat when the bits match the slice at UI (4*beat - s) mod 5
  always_comb begin
    for (int s = 0; s < 5; s++) survive[s] = match[mod5(5'(beat_times4) + 5'(5 - s))];
  end

  always_comb begin
    valid = 1'b0;
    rotation = 3'd0;
    for (int s = 0; s < 5; s++) begin
      if (alive == 5'(1 << s)) begin
        valid = 1'b1;
        rotation = 3'(s);
      end
    end
  end

  // Widest run of taps with one rotation
  logic       run_active;
  logic       run_continues;
  logic [7:0] run_start;
  logic [2:0] run_rotation;
  logic [8:0] run_length;
  logic [8:0] eye_length;
  logic [7:0] eye_centre;
  logic [2:0] eye_rotation;

  logic       run_longer;

  // The run length and its compare are registered. Tap and run start hold
  // still for at least a cycle before every S_SCORE, so the registers are
  // current when the score reads them.
  always_ff @(posedge shot_sclk) begin
    run_length <= {1'b0, tap} - {1'b0, run_start};
    run_longer <= {1'b0, tap} - {1'b0, run_start} > eye_length;
  end

  assign run_continues = run_active && valid && rotation == run_rotation;

  always_ff @(posedge shot_sclk) begin
    if (shot_reset || state == S_LOAD || state == S_NEXT) begin
      alive <= '1;
      run_active <= 1'b0;
      run_start <= '0;
      run_rotation <= '0;
      eye_length <= '0;
      eye_centre <= '0;
      eye_rotation <= '0;
    end else begin
      case (state)
        S_SETTLE: alive <= '1;
        S_OBSERVE: alive <= alive & survive;
        // Nothing is observed past the last tap, which closes the open run
        S_MOVE: if (tap == 8'(TAPS - 1)) alive <= '0;
        S_SCORE: begin
          if (run_active && !run_continues && run_longer) begin
            eye_length <= run_length;
            eye_centre <= run_start + run_length[8:1];
            eye_rotation <= run_rotation;
          end
          if (!run_continues) begin
            run_active <= valid;
            run_start <= tap;
            run_rotation <= rotation;
          end
        end
        default: ;
      endcase
    end
  end

  // Common record phase: the last occupied rotation before two free ones
  logic [15:0][2:0] pair_rotation;
  logic [4:0]       rotation_seen;
  logic [2:0]       target_rotation;
  logic             target_found;

  // Registered, so S_PHASE waits a cycle for it
  always_ff @(posedge shot_sclk) begin
    rotation_seen <= '0;
    for (int p = 0; p < 16; p++) rotation_seen[pair_rotation[p]] <= 1'b1;
  end

  always_ff @(posedge shot_sclk) begin
    target_found <= 1'b0;
    target_rotation <= 3'd0;
    for (int c = 0; c < 5; c++) begin
      if (rotation_seen[c] && !rotation_seen[(c + 1) % 5] && !rotation_seen[(c + 2) % 5]) begin
        target_found <= 1'b1;
        target_rotation <= 3'(c);
      end
    end
  end

  logic [15:0][2:0] pair_delay;
  logic [2:0]       align_rotation;
  logic [2:0]       gear_phase;
  logic [79:0]      gear_record;
  logic             gear_valid;
  logic             check_valid;
  logic             check_idle;

  // Training sequence
  always_ff @(posedge shot_sclk) begin
    if (shot_reset) begin
      state <= S_LOAD;
      pair <= '0;
      tap <= '0;
      wait_count <= '0;
      check_count <= '0;
      move_pulse <= 1'b0;
      load_pulse <= 1'b1;
      align_rotation <= '0;
      pair_delay <= '0;
      pair_rotation <= '0;
    end else begin
      move_pulse <= 1'b0;
      load_pulse <= 1'b0;
      case (state)
        // Every line back to tap 0
        S_LOAD: begin
          load_pulse <= 1'b1;
          pair <= '0;
          tap <= '0;
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'd3) begin
            wait_count <= '0;
            state <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'(SETTLE_CYCLES - 1)) begin
            wait_count <= '0;
            state <= S_OBSERVE;
          end
        end

        S_OBSERVE: begin
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'(OBSERVE_BEATS - 1)) begin
            wait_count <= '0;
            state <= S_SCORE;
          end
        end

        // The pass at tap 128 only closes the last run
        S_SCORE: begin
          if (tap == 8'(TAPS)) state <= S_CHOOSE;
          else state <= S_MOVE;
        end

        S_MOVE: begin
          tap <= tap + 8'd1;
          if (tap == 8'(TAPS - 1)) state <= S_CLOSE;
          else begin
            move_pulse <= 1'b1;
            state <= S_SETTLE;
          end
        end

        // One cycle for the registered run length at tap 128
        S_CLOSE: state <= S_SCORE;

        S_CHOOSE: begin
          tap <= '0;
          if (eye_length >= 9'(MIN_EYE_TAPS)) state <= S_RELOAD;
          else begin
            state <= S_LOAD;
          end
        end

        S_RELOAD: begin
          load_pulse <= 1'b1;
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'd3) begin
            wait_count <= '0;
            state <= S_STEP;
          end
        end

        S_STEP: begin
          if (tap == eye_centre) state <= S_NEXT;
          else begin
            move_pulse <= 1'b1;
            state <= S_STEP_WAIT;
          end
        end

        S_STEP_WAIT: begin
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'd1) begin
            wait_count <= '0;
            tap <= tap + 8'd1;
            state <= S_STEP;
          end
        end

        S_NEXT: begin
          pair_rotation[pair] <= eye_rotation;
          tap <= '0;
          pair <= pair + 4'd1;
          if (pair == 4'd15) state <= S_PHASE;
          else state <= S_SETTLE;
        end

        // The target is two registers behind the last pair's rotation
        S_PHASE: begin
          check_count <= '0;
          wait_count <= wait_count + 8'd1;
          if (wait_count == 8'd2) begin
            wait_count <= '0;
            if (target_found) begin
              align_rotation <= target_rotation;
              for (int p = 0; p < 16; p++) pair_delay[p] <= mod5(5'd5 + 5'(target_rotation) - 5'(pair_rotation[p]));
              state <= S_CHECK;
            end else begin
              state <= S_LOAD;
            end
          end
        end

        // Skip a few beats while the delay and gearbox pipes refill
        S_CHECK: begin
          if (wait_count != 8'd10) wait_count <= wait_count + 8'd1;
          else if (check_valid) begin
            if (check_idle) begin
              if (check_count == 7'(CHECK_RECORDS - 1)) state <= S_LOCKED;
              check_count <= check_count + 7'd1;
            end else begin
              state <= S_LOAD;
            end
          end
        end

        S_LOCKED: if (relock) state <= S_LOAD;

        default: state <= S_LOAD;
      endcase
    end
  end

  // Only the pair being trained moves, and every line loads at the start
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      delay_move[p] = move_pulse && pair == 4'(p);
      delay_loadn[p] = !(load_pulse && (state == S_LOAD || pair == 4'(p)));
    end
  end

  // Per-pair UI delay, taken from the current and previous beat
  logic [63:0]      rx_previous;
  logic [63:0]      delayed_next;
  logic [3:0][15:0] delayed_ui;

  always_ff @(posedge shot_sclk) rx_previous <= rx_bits;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [7:0] window;
      logic [3:0] shifted;
      window = {rx_bits[4 * p +: 4], rx_previous[4 * p +: 4]};
      shifted = window[3'd4 - pair_delay[p] +: 4];
      for (int i = 0; i < 4; i++) delayed_next[16 * i + p] = shifted[i];
    end
  end

  always_ff @(posedge shot_sclk) begin
    delayed_ui <= delayed_next;
    gear_phase <= mod5(5'(beat) + 5'(align_rotation));
  end

  // Five-beat gearbox: a record ends in gear phases 1 to 4
  logic [3:0][15:0] gear_previous;

  always_ff @(posedge shot_sclk) gear_previous <= delayed_ui;


  logic [127:0] gear_window;
  assign gear_window = {delayed_ui, gear_previous};

  always_comb begin
    logic [2:0] slot;
    logic [15:0] ui_word;
    gear_record = '0;
    for (int k = 0; k < 5; k++) begin
      slot = gear_phase + 3'd7 + 3'(k);
      ui_word = gear_window[16 * slot +: 16];
      for (int j = 0; j < 16; j++) gear_record[64 - 16 * k + j] = ui_word[(j + 2 * k) % 16];
    end
  end


  always_ff @(posedge shot_sclk) begin
    if (shot_reset) begin
      gear_valid <= 1'b0;
      rec_valid <= 1'b0;
      rec <= '0;
    end else begin
      gear_valid <= gear_phase != 3'd0;
      rec_valid <= (state == S_LOCKED) && gear_phase != 3'd0;
      rec <= gear_record;
    end
  end

  // The IDLE compare gets its own register stage
  always_ff @(posedge shot_sclk) begin
    check_valid <= gear_valid && !shot_reset;
    check_idle <= rec == IDLE_RECORD;
  end

  assign locked = (state == S_LOCKED);

  // Link events
  // Every entry into S_LOAD starts a training, the first cycle after a
  // reset included, and a relock of a locked link is a loss of lock.
  logic loading;

  always_ff @(posedge shot_sclk) begin
    if (shot_reset) loading <= 1'b0;
    else            loading <= state == S_LOAD;
    training_start <= !shot_reset && state == S_LOAD && !loading;
    lock_lost      <= !shot_reset && state == S_LOCKED && relock;
  end

endmodule
