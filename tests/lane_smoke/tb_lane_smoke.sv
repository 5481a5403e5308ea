// Directed smoke test of one lane: drives a stimulus file and logs every port beat
`timescale 1ns / 1ps

module tb_lane_smoke;
  import fsc_pkg::*;

  localparam int MAX_SUBFIELDS = 64;
  localparam int MAX_PIECES    = 8192;

  logic loop_clk = 1'b0;
  logic loop_reset = 1'b1;
  logic job_start = 1'b0;
  cfg_t cfg;

  always #5 loop_clk = !loop_clk;

  // Stimulus tables
  int          subfield_count;
  int          ready_percent;
  sf_ctx_t     contexts [MAX_SUBFIELDS];
  int          seg1_first [MAX_SUBFIELDS + 1];
  int          seg3_first [MAX_SUBFIELDS + 1];
  piece_t      seg1_table [MAX_PIECES];
  piece_t      seg3_table [MAX_PIECES];
  lane_entry_t entry_table [MAX_PIECES];
  int          entry_total;

  initial begin
    int file;
    int pitch;
    int margin;
    int count;
    int values [20];
    int seg1_total;
    int seg3_total;
    string stimulus;
    sf_ctx_t subfield;
    piece_t piece;
    lane_entry_t shot_entry;

    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus");
    file = $fopen(stimulus, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus);
    void'($fscanf(file, "%d %d %d %d", pitch, margin, subfield_count, ready_percent));
    cfg = '0;
    cfg.pitch  = 12'(pitch);
    cfg.margin = 8'(margin);
    seg1_total  = 0;
    seg3_total  = 0;
    entry_total = 0;
    for (int k = 0; k < subfield_count; k++) begin
      for (int i = 0; i < 20; i++) void'($fscanf(file, "%d", values[i]));
      subfield                 = '0;
      subfield.stripe          = 16'(values[0]);
      subfield.row             = 16'(values[1]);
      subfield.column          = 4'(values[2]);
      subfield.hard_right      = 1'(values[3]);
      subfield.hard_top        = 1'(values[4]);
      subfield.last_column     = 1'(values[5]);
      subfield.poison          = 1'(values[6]);
      subfield.coef.gxx        = 24'(values[7]);
      subfield.coef.gxy        = 24'(values[8]);
      subfield.coef.gyx        = 24'(values[9]);
      subfield.coef.gyy        = 24'(values[10]);
      subfield.coef.ox         = 24'(values[11]);
      subfield.coef.oy         = 24'(values[12]);
      subfield.coef.rgxx       = 24'(values[13]);
      subfield.coef.rgyy       = 24'(values[14]);
      subfield.coef.fx         = 18'(values[15]);
      subfield.coef.fy         = 18'(values[16]);
      subfield.table_index     = 12'(values[17]);
      subfield.coef.txy        = values[18];
      subfield.coef.tyx        = values[19];
      if (int'(subfield.coef.txy) != values[18] || int'(subfield.coef.tyx) != values[19])
        $fatal(1, "terms %0d and %0d do not fit coef_t", values[18], values[19]);
      contexts[k]             = subfield;

      seg1_first[k] = seg1_total;
      void'($fscanf(file, "%d", count));
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j < 5; j++) void'($fscanf(file, "%d", values[j]));
        piece        = '0;
        piece.x      = 14'(values[0]);
        piece.y      = 14'(values[1]);
        piece.w      = 12'(values[2]);
        piece.h      = 12'(values[3]);
        piece.poison = 1'(values[4]);
        seg1_table[seg1_total] = piece;
        seg1_total++;
      end

      void'($fscanf(file, "%d", count));
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j < 6; j++) void'($fscanf(file, "%d", values[j]));
        shot_entry            = '0;
        shot_entry.shot.rtype = 4'(values[0]);
        shot_entry.shot.shape = 4'(values[1]);
        shot_entry.shot.x     = 14'(values[2]);
        shot_entry.shot.y     = 14'(values[3]);
        shot_entry.shot.w     = 12'(values[4]);
        shot_entry.shot.h     = 12'(values[5]);
        entry_table[entry_total] = shot_entry;
        entry_total++;
      end
      shot_entry          = '0;
      shot_entry.end_mark = 1'b1;
      entry_table[entry_total] = shot_entry;
      entry_total++;

      seg3_first[k] = seg3_total;
      void'($fscanf(file, "%d", count));
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j < 5; j++) void'($fscanf(file, "%d", values[j]));
        piece        = '0;
        piece.x      = 14'(values[0]);
        piece.y      = 14'(values[1]);
        piece.w      = 12'(values[2]);
        piece.h      = 12'(values[3]);
        piece.poison = 1'(values[4]);
        seg3_table[seg3_total] = piece;
        seg3_total++;
      end
    end
    seg1_first[subfield_count] = seg1_total;
    seg3_first[subfield_count] = seg3_total;
    $fclose(file);
  end

  // Device under test
  logic                  ctx_valid;
  logic                  ctx_ready;
  sf_ctx_t               ctx;
  logic                  entry_valid;
  logic [1:0]            entry_count;
  logic                  entry_ready;
  lane_entry_t [1:0]     entry;
  logic                  lane_idle;
  logic                  seg1_valid;
  logic                  seg1_ready;
  piece_t                seg1_piece;
  logic                  seg1_last;
  logic                  seg1_empty;
  logic                  seg3_valid;
  logic                  seg3_ready;
  piece_t                seg3_piece;
  logic                  seg3_last;
  logic                  seg3_empty;
  logic [1:0]            fwd_valid;
  logic [1:0]            fwd_ready;
  piece_t [1:0]          fwd_piece;
  logic [1:0][1:0]       fwd_queue;
  logic [1:0][3:0]       fwd_column;
  logic                  own_done;
  logic                  closed;
  logic                  word_valid;
  logic                  word_ready;
  lane_word_t            word;
  logic [FAULT_BITS-1:0] fault_pulse;

  lane dut (.*);

  // Drivers
  int ctx_index;
  int entry_index;
  int seg1_index;
  int seg3_index;
  int closed_count;
  int own_count;
  int cycle;

  logic seg1_beat_empty;
  logic seg3_beat_empty;
  logic seg1_allowed;
  logic seg3_allowed;

  assign ctx_valid = !loop_reset && ctx_index < subfield_count;
  assign ctx       = contexts[ctx_index < subfield_count ? ctx_index : 0];
  // Beats of one or two entries, chosen at random
  logic entry_pair;

  assign entry_count = entry_pair && entry_index + 1 < entry_total ? 2'd2 : 2'd1;
  assign entry[0]    = entry_table[entry_index < entry_total ? entry_index : 0];
  assign entry[1]    = entry_table[entry_index + 1 < entry_total ? entry_index + 1 : 0];

  // Segment 1 of the open subfield, then segment 3 once own_done has been seen
  assign seg1_allowed = closed_count < subfield_count;
  assign seg1_beat_empty = seg1_first[closed_count] == seg1_first[closed_count + 1];
  assign seg1_piece = seg1_table[seg1_index];
  assign seg1_last  = seg1_beat_empty || seg1_index == seg1_first[closed_count + 1] - 1;
  assign seg1_empty = seg1_beat_empty;

  assign seg3_allowed = closed_count < subfield_count && own_count > closed_count;
  assign seg3_beat_empty = seg3_first[closed_count] == seg3_first[closed_count + 1];
  assign seg3_piece = seg3_table[seg3_index];
  assign seg3_last  = seg3_beat_empty || seg3_index == seg3_first[closed_count + 1] - 1;
  assign seg3_empty = seg3_beat_empty;

  logic seg1_sent;
  logic seg3_sent;
  logic entry_gap;
  logic seg_gap;

  always_ff @(posedge loop_clk) begin
    entry_gap  <= ($urandom % 100) < 20;
    entry_pair <= ($urandom % 100) < 60;
    seg_gap    <= ($urandom % 100) < 20;
    word_ready <= ($urandom % 100) < ready_percent;
    fwd_ready  <= {($urandom % 100) < ready_percent, ($urandom % 100) < ready_percent};
  end

  assign entry_valid = !loop_reset && entry_index < entry_total && !entry_gap;
  assign seg1_valid  = !loop_reset && seg1_allowed && !seg1_sent && !seg_gap;
  assign seg3_valid  = !loop_reset && seg3_allowed && !seg3_sent && !seg_gap;

  integer log_file;
  int     peak_words;
  int     peak_input;

  // Deepest word and input FIFOs seen, to show that backpressure reached the
  // sequencer and the dispatcher side
  always @(posedge loop_clk) begin
    if (loop_reset) begin
      peak_words <= 0;
      peak_input <= 0;
    end else begin
      if (int'(dut.word_count) > peak_words) peak_words <= int'(dut.word_count);
      if (int'(dut.input_level) > peak_input) peak_input <= int'(dut.input_level);
    end
  end

  initial begin
    string log_name;
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    log_file = $fopen(log_name, "w");
  end

  always @(posedge loop_clk) begin
    cycle <= cycle + 1;
    if (loop_reset) begin
      ctx_index    <= 0;
      entry_index  <= 0;
      seg1_index   <= 0;
      seg3_index   <= 0;
      closed_count <= 0;
      own_count    <= 0;
      seg1_sent    <= 1'b0;
      seg3_sent    <= 1'b0;
      cycle        <= 0;
    end else begin
      if (ctx_valid && ctx_ready) ctx_index <= ctx_index + 1;
      if (entry_valid && entry_ready) entry_index <= entry_index + int'(entry_count);
      if (seg1_valid && seg1_ready) begin
        if (!seg1_beat_empty) seg1_index <= seg1_index + 1;
        if (seg1_last) seg1_sent <= 1'b1;
      end
      if (seg3_valid && seg3_ready) begin
        if (!seg3_beat_empty) seg3_index <= seg3_index + 1;
        if (seg3_last) seg3_sent <= 1'b1;
      end
      if (own_done) begin
        own_count <= own_count + 1;
        $fdisplay(log_file, "O %0d", own_count);
      end
      if (closed) begin
        closed_count <= closed_count + 1;
        seg1_sent    <= 1'b0;
        seg3_sent    <= 1'b0;
        $fdisplay(log_file, "X %0d", closed_count);
      end
      if (word_valid && word_ready)
        $fdisplay(log_file, "W %0d %0d %h", word.end_mark, word.poison, word.word);
      for (int k = 0; k < 2; k++) begin
        if (fwd_valid[k] && fwd_ready[k])
          $fdisplay(log_file, "%s %0d %0d %0d %0d %0d %0d %0d %0d %0d", k == 0 ? "R" : "T",
                    fwd_piece[k].x, fwd_piece[k].y, fwd_piece[k].w, fwd_piece[k].h,
                    fwd_piece[k].row, fwd_piece[k].stripe, fwd_piece[k].poison,
                    fwd_queue[k], fwd_column[k]);
      end
      for (int k = 0; k < FAULT_BITS; k++) begin
        if (fault_pulse[k]) $fdisplay(log_file, "F %0d", k);
      end
    end
  end

  // Cycle-stamped handshakes for latency checks, with +trace
  logic trace;

  initial trace = $test$plusargs("trace");

  always @(posedge loop_clk) begin
    if (trace && !loop_reset) begin
      if (ctx_valid && ctx_ready)     $display("%0d ctx", cycle);
      if (entry_valid && entry_ready)
        $display("%0d entry count=%0d end=%0d", cycle, entry_count, entry[entry_count - 1].end_mark);
      if (seg1_valid && seg1_ready)   $display("%0d seg1 last=%0d empty=%0d", cycle, seg1_last, seg1_empty);
      if (seg3_valid && seg3_ready)   $display("%0d seg3 last=%0d empty=%0d", cycle, seg3_last, seg3_empty);
      if (word_valid && word_ready)   $display("%0d word end=%0d kind=%0d", cycle, word.end_mark, word.word.kind);
      if (fwd_valid[0] && fwd_ready[0]) $display("%0d right", cycle);
      if (fwd_valid[1] && fwd_ready[1]) $display("%0d top", cycle);
      if (own_done) $display("%0d own_done", cycle);
      if (closed)   $display("%0d closed", cycle);
    end
  end

  // Run until every subfield has closed and the lane is idle
  initial begin
    int limit;
    repeat (4) @(posedge loop_clk);
    loop_reset <= 1'b0;
    limit = 20000 + 200 * entry_total;
    while (!(closed_count == subfield_count && lane_idle) && cycle < limit)
      @(posedge loop_clk);
    repeat (4) @(posedge loop_clk);
    $fdisplay(log_file, "E %0d %0d %0d %0d", closed_count, cycle, peak_words, peak_input);
    $fclose(log_file);
    $finish;
  end

endmodule
