// Lane against per-piece results of the reference model, with random stalls on every output
//
// Sections of subfields are read from the vector file. Each stream (words,
// right pieces, top pieces) is compared on its own in order, and own_done and
// closed are checked against what had been accepted when they came.
`timescale 1ns / 1ps

module tb_lane;
  import fsc_pkg::*;

  int passed = 0;
  int failed = 0;

  // Only the first few failures of each kind are printed
  int failures_of_kind [string];

  function automatic string kind_of(input string name);
    string kind;
    kind = "";
    for (int i = 0; i < name.len() && i < 24; i++) kind = {kind, name[i]};
    return kind;
  endfunction

  function automatic void check(input bit condition, input string name);
    string kind;
    if (condition) begin
      passed++;
    end else begin
      failed++;
      kind = kind_of(name);
      if (!failures_of_kind.exists(kind)) failures_of_kind[kind] = 0;
      failures_of_kind[kind]++;
      if (failures_of_kind[kind] <= 4) $display("FAIL: %s (cycle %0d, section %0d)", name, cycle, section_index);
    end
  endfunction

  // Clock and device under test
  logic loop_clk = 1'b0;
  always #5 loop_clk = !loop_clk;

  logic                  loop_reset = 1'b1;
  logic                  job_start  = 1'b0;
  cfg_t                  cfg        = '0;
  logic                  ctx_valid  = 1'b0;
  logic                  ctx_ready;
  sf_ctx_t               ctx        = '0;
  logic                  entry_valid = 1'b0;
  logic                  entry_ready;
  lane_entry_t           entry      = '0;
  logic                  lane_idle;
  logic                  seg1_valid = 1'b0;
  logic                  seg1_ready;
  piece_t                seg1_piece = '0;
  logic                  seg1_last  = 1'b0;
  logic                  seg1_empty = 1'b0;
  logic                  seg3_valid = 1'b0;
  logic                  seg3_ready;
  piece_t                seg3_piece = '0;
  logic                  seg3_last  = 1'b0;
  logic                  seg3_empty = 1'b0;
  logic [1:0]            fwd_valid;
  logic [1:0]            fwd_ready  = 2'b00;
  piece_t [1:0]          fwd_piece;
  logic [1:0][1:0]       fwd_queue;
  logic [1:0][3:0]       fwd_column;
  logic                  own_done;
  logic                  closed;
  logic                  word_valid;
  logic                  word_ready = 1'b0;
  lane_word_t            word;
  logic [FAULT_BITS-1:0] fault_pulse;

  lane dut (.*, .entry_count(2'd1), .entry({lane_entry_t'('0), entry}));

  // Vectors
  typedef struct {
    int pitch;
    int margin;
    int calm;
    int abort_at;
    int first;
    int count;
    string name;
  } section_t;

  typedef struct {
    sf_ctx_t ctx;
    int seg1_first, seg1_count;
    int entry_first, entry_count;
    int seg3_first, seg3_count;
    int word_first, word_count;
    int right_first, right12, right3;
    int top_first, top12, top3;
    int format_faults, tile_faults;
  } subfield_t;

  typedef struct packed {
    piece_t     piece;
    logic [1:0] queue;
    logic [3:0] column;
  } forward_t;

  section_t    sections [$];
  subfield_t   subfields [$];
  piece_t      pieces [$];
  lane_entry_t entries [$];
  lane_word_t  words [$];
  forward_t    rights [$];
  forward_t    tops [$];

  task automatic read_vectors(input string path);
    int        file;
    string     keyword;
    section_t  section;
    subfield_t sf;
    logic [279:0] ctx_bits;
    int           txy_value, tyx_value;
    logic [95:0]  piece_bits;
    logic [80:0]  entry_bits;
    logic [65:0]  word_bits;
    int queue_value, column_value;
    int count;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "END") break;
      if (keyword != "SECTION") $fatal(1, "unexpected %s in %s", keyword, path);
      void'($fscanf(file, "%d %d %d %d %d %s", section.pitch, section.margin, section.calm,
                    section.abort_at, section.count, section.name));
      section.first = subfields.size();
      sections.push_back(section);
      for (int k = 0; k < section.count; k++) begin
        void'($fscanf(file, "%s", keyword));
        count = $fscanf(file, "%h %d %d %d %d %d %d %d %d %d %d %d %d", ctx_bits, txy_value, tyx_value,
                        sf.seg1_count, sf.entry_count, sf.seg3_count, sf.word_count, sf.right12, sf.top12,
                        sf.right3, sf.top3, sf.format_faults, sf.tile_faults);
        if (count != 13 || keyword != "SUBFIELD") $fatal(1, "bad SUBFIELD line in %s", path);

        // The terms go in by name and must read back, so a narrower field is never silently cut
        sf.ctx = '0;
        {sf.ctx.stripe, sf.ctx.row, sf.ctx.column, sf.ctx.table_index, sf.ctx.hard_right, sf.ctx.hard_top,
         sf.ctx.last_column, sf.ctx.poison, sf.ctx.coef.gxx, sf.ctx.coef.gxy, sf.ctx.coef.gyx, sf.ctx.coef.gyy,
         sf.ctx.coef.ox, sf.ctx.coef.oy, sf.ctx.coef.rgxx, sf.ctx.coef.rgyy, sf.ctx.coef.fx, sf.ctx.coef.fy} = ctx_bits;
        sf.ctx.coef.txy = txy_value;
        sf.ctx.coef.tyx = tyx_value;
        if (int'(sf.ctx.coef.txy) != txy_value || int'(sf.ctx.coef.tyx) != tyx_value)
          $fatal(1, "terms %0d and %0d do not fit coef_t in %s", txy_value, tyx_value, path);
        sf.seg1_first = pieces.size();
        for (int i = 0; i < sf.seg1_count; i++) begin
          void'($fscanf(file, "%s %h", keyword, piece_bits));
          pieces.push_back(piece_bits);
        end
        sf.entry_first = entries.size();
        for (int i = 0; i < sf.entry_count; i++) begin
          void'($fscanf(file, "%s %h", keyword, entry_bits));
          entries.push_back(entry_bits);
        end
        sf.seg3_first = pieces.size();
        for (int i = 0; i < sf.seg3_count; i++) begin
          void'($fscanf(file, "%s %h", keyword, piece_bits));
          pieces.push_back(piece_bits);
        end
        sf.word_first = words.size();
        for (int i = 0; i < sf.word_count; i++) begin
          void'($fscanf(file, "%s %h", keyword, word_bits));
          words.push_back(word_bits);
        end
        sf.right_first = rights.size();
        for (int i = 0; i < sf.right12 + sf.right3; i++) begin
          void'($fscanf(file, "%s %h %d %d", keyword, piece_bits, queue_value, column_value));
          rights.push_back({piece_bits, 2'(queue_value), 4'(column_value)});
        end
        sf.top_first = tops.size();
        for (int i = 0; i < sf.top12 + sf.top3; i++) begin
          void'($fscanf(file, "%s %h %d %d", keyword, piece_bits, queue_value, column_value));
          tops.push_back({piece_bits, 2'(queue_value), 4'(column_value)});
        end
        subfields.push_back(sf);
      end
    end
    $fclose(file);
  endtask

  // Section state, set by the scenario between sections
  int  section_index = 0;
  int  first_subfield;
  int  end_subfield;
  int  calm = 0;
  bit  active = 1'b0;
  int  cycle = 0;

  // Progress within the section, counted in subfields from first_subfield
  int ctx_sent;
  int entry_next;
  int entry_end;
  int seg1_subfield, seg1_position;
  bit seg1_trailing;
  int seg3_subfield, seg3_position;
  bit seg3_trailing;
  int word_next, right_next, top_next;
  int own_done_count, closed_count;
  int seg3_taken;
  int words_done [int];
  int rights_done [int];
  int tops_done [int];
  int last_output [int];
  int format_pulses, tile_pulses;
  int context_taken_cycle;
  bit first_context_pending;

  // Ready and presence chances, and long stalls to fill the output FIFOs
  int ready_percent [3];
  int stall_left [3];
  int valid_percent = 80;

  // Context driver
  task automatic context_step();
    if (ctx_valid && ctx_ready) begin
      ctx_sent++;
      if (first_context_pending) begin
        first_context_pending = 1'b0;
        context_taken_cycle = cycle;
      end
    end
    if (!ctx_valid || ctx_ready) begin
      if (active && first_subfield + ctx_sent < end_subfield && $urandom_range(99) < valid_percent) begin
        ctx_valid <= 1'b1;
        ctx       <= subfields[first_subfield + ctx_sent].ctx;
      end else begin
        ctx_valid <= 1'b0;
      end
    end
  endtask

  // Own shots and end markers
  task automatic entry_step();
    if (entry_valid && entry_ready) entry_next++;
    if (!entry_valid || entry_ready) begin
      if (active && entry_next < entry_end && $urandom_range(99) < valid_percent) begin
        entry_valid <= 1'b1;
        entry       <= entries[entry_next];
      end else begin
        entry_valid <= 1'b0;
      end
    end
  endtask

  // Segment streams: each piece in turn, the last one flagged or followed by an empty last beat
  function automatic void segment_beat(input int subfield, input int position, input bit trailing,
                                       input bit third, output piece_t piece, output logic last,
                                       output logic empty);
    int first;
    int count;
    first = third ? subfields[subfield].seg3_first : subfields[subfield].seg1_first;
    count = third ? subfields[subfield].seg3_count : subfields[subfield].seg1_count;
    piece = '0;
    if (position < count) begin
      piece = pieces[first + position];
      last  = (position == count - 1) && !trailing;
      empty = 1'b0;
    end else begin
      piece = piece_t'({$urandom(), $urandom(), $urandom()});
      last  = 1'b1;
      empty = 1'b1;
    end
  endfunction

  task automatic seg1_step();
    piece_t piece;
    logic   last;
    logic   empty;
    if (seg1_valid && seg1_ready) begin
      check(seg1_subfield == first_subfield + closed_count, "seg1 beat taken for a subfield that is not open");
      last_output[seg1_subfield] = cycle;
      if (calm != 0 && seg1_position == 0)
        check(cycle - context_taken_cycle == 4,
              $sformatf("segment 1 piece taken %0d cycles after the context, not 4", cycle - context_taken_cycle));
      if (seg1_last) begin
        seg1_subfield++;
        seg1_position = 0;
        seg1_trailing = ($urandom_range(3) == 0);
      end else begin
        seg1_position++;
      end
    end
    if (!seg1_valid || seg1_ready) begin
      if (active && seg1_subfield < end_subfield && $urandom_range(99) < valid_percent) begin
        segment_beat(seg1_subfield, seg1_position, seg1_trailing, 1'b0, piece, last, empty);
        seg1_valid <= 1'b1;
        seg1_piece <= piece;
        seg1_last  <= last;
        seg1_empty <= empty;
      end else begin
        seg1_valid <= 1'b0;
      end
    end
  endtask

  task automatic seg3_step();
    piece_t piece;
    logic   last;
    logic   empty;
    if (seg3_valid && seg3_ready) begin
      check(seg3_subfield == first_subfield + closed_count, "seg3 beat taken for a subfield that is not open");
      check(own_done_count == closed_count + 1, "seg3 beat taken before own_done");
      seg3_taken++;
      last_output[seg3_subfield] = cycle;
      if (calm == 1 && seg3_position == 0)
        check(cycle - context_taken_cycle == 30,
              $sformatf("segment 3 piece taken %0d cycles after the context, not 30", cycle - context_taken_cycle));
      if (seg3_last) begin
        seg3_subfield++;
        seg3_position = 0;
        seg3_trailing = ($urandom_range(3) == 0);
      end else begin
        seg3_position++;
      end
    end
    if (!seg3_valid || seg3_ready) begin
      if (active && seg3_subfield < end_subfield && $urandom_range(99) < valid_percent) begin
        segment_beat(seg3_subfield, seg3_position, seg3_trailing, 1'b1, piece, last, empty);
        seg3_valid <= 1'b1;
        seg3_piece <= piece;
        seg3_last  <= last;
        seg3_empty <= empty;
      end else begin
        seg3_valid <= 1'b0;
      end
    end
  endtask

  // Output readies
  task automatic ready_step();
    logic [2:0] ready;
    for (int i = 0; i < 3; i++) begin
      if (stall_left[i] > 0) begin
        stall_left[i]--;
        ready[i] = 1'b0;
      end else begin
        if (calm == 0 && $urandom_range(2999) == 0) stall_left[i] = $urandom_range(600, 900);
        ready[i] = $urandom_range(99) < ready_percent[i];
      end
    end
    word_ready <= ready[0];
    fwd_ready  <= ready[2:1];
  endtask

  // Subfield that an output of the given stream position belongs to
  function automatic int owner(input int position, input int which);
    for (int k = first_subfield; k < end_subfield; k++) begin
      int first;
      int count;
      first = which == 0 ? subfields[k].word_first : which == 1 ? subfields[k].right_first : subfields[k].top_first;
      count = which == 0 ? subfields[k].word_count :
              which == 1 ? subfields[k].right12 + subfields[k].right3 : subfields[k].top12 + subfields[k].top3;
      if (position >= first && position < first + count) return k;
    end
    return -1;
  endfunction

  // Output monitors
  task automatic output_step();
    if (word_valid && word_ready) begin
      int k;
      k = owner(word_next, 0);
      if (!active || k < 0) begin
        check(1'b0, $sformatf("word %h beyond the expected stream", word));
      end else begin
        check(word == words[word_next],
              $sformatf("word %0d of subfield %0d: %h, expected %h", word_next - subfields[k].word_first, k,
                        word, words[word_next]));
        if (calm == 1) begin
          int offset;
          offset = word_next - subfields[k].word_first;
          check(cycle - context_taken_cycle == (offset < 3 ? 26 + offset : 50 + offset),
                $sformatf("word %0d accepted %0d cycles after the context", offset, cycle - context_taken_cycle));
        end
        words_done[k]++;
        last_output[k] = cycle;
        word_next++;
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (fwd_valid[i] && fwd_ready[i]) begin
        forward_t seen;
        forward_t expected;
        int       k;
        int       position;
        position = i == 0 ? right_next : top_next;
        seen = {fwd_piece[i], fwd_queue[i], fwd_column[i]};
        k = owner(position, i + 1);
        if (!active || k < 0) begin
          check(1'b0, $sformatf("%s piece %h beyond the expected stream", i == 0 ? "right" : "top", seen));
        end else begin
          expected = i == 0 ? rights[position] : tops[position];
          check(seen == expected,
                $sformatf("%s piece %0d of subfield %0d: %h, expected %h", i == 0 ? "right" : "top",
                          position - (i == 0 ? subfields[k].right_first : subfields[k].top_first), k,
                          seen, expected));
          if (calm == 1)
            check(cycle - context_taken_cycle == (i == 0 ? 20 : 46),
                  $sformatf("%s piece accepted %0d cycles after the context", i == 0 ? "right" : "top",
                            cycle - context_taken_cycle));
          if (i == 0) begin
            rights_done[k]++;
            right_next++;
          end else begin
            tops_done[k]++;
            top_next++;
          end
          last_output[k] = cycle;
        end
      end
    end
  endtask

  // Sum of a count over the subfields before k, plus k's own part
  function automatic int forwards_before(input int k, input bit right);
    int total;
    total = 0;
    for (int j = first_subfield; j < k; j++)
      total += right ? subfields[j].right12 + subfields[j].right3 : subfields[j].top12 + subfields[j].top3;
    return total;
  endfunction

  // own_done, closed and the sequencing rules
  task automatic sequence_step();
    int k;
    k = first_subfield + closed_count;

    if (own_done) begin
      check(active && own_done_count == closed_count && k < end_subfield,
            "own_done without an open subfield in segment 2");
      if (active && k < end_subfield) begin
        check(seg1_subfield > k, "own_done before segment 1 was taken");
        check(right_next - subfields[first_subfield].right_first == forwards_before(k, 1) + subfields[k].right12 &&
              top_next - subfields[first_subfield].top_first == forwards_before(k, 0) + subfields[k].top12,
              $sformatf("own_done of subfield %0d with %0d right and %0d top pieces accepted, expected %0d and %0d",
                        k, rights_done[k], tops_done[k], subfields[k].right12, subfields[k].top12));
        check(seg3_subfield == k && seg3_position == 0, "own_done after a segment 3 beat");
        if (calm == 1)
          check(cycle - context_taken_cycle == 29,
                $sformatf("own_done %0d cycles after the context, not 29", cycle - context_taken_cycle));
      end
      own_done_count++;
    end

    if (closed) begin
      check(active && own_done_count == closed_count + 1 && k < end_subfield, "closed without own_done");
      if (active && k < end_subfield) begin
        check(words_done[k] == subfields[k].word_count && rights_done[k] == subfields[k].right12 + subfields[k].right3 &&
              tops_done[k] == subfields[k].top12 + subfields[k].top3 && seg3_subfield > k,
              $sformatf("closed of subfield %0d before all its results were accepted", k));
        check(cycle - last_output[k] <= 8,
              $sformatf("closed of subfield %0d came %0d cycles after its last result", k, cycle - last_output[k]));
        if (calm == 1)
          check(cycle - context_taken_cycle == 57,
                $sformatf("closed %0d cycles after the context, not 57", cycle - context_taken_cycle));
      end
      closed_count++;
    end

    check(ctx_sent - closed_count <= 2, "more than two contexts held");
    if (lane_idle && active) check(ctx_sent == closed_count, "lane_idle with a context held");

    // Faults
    if (fault_pulse[F_SHOT_FORMAT]) format_pulses++;
    if (fault_pulse[F_TILE]) tile_pulses++;
    check((fault_pulse & ~((1 << F_SHOT_FORMAT) | (1 << F_TILE))) == '0, "fault pulse on an unused bit");
  endtask

  // Readiness only in the open subfield's own step, judged before this edge's handshakes
  task automatic readiness_step();
    int k;
    k = first_subfield + closed_count;
    if (active && seg1_ready)
      check(ctx_sent > closed_count && own_done_count == closed_count && seg1_subfield == k,
            "seg1_ready outside segment 1");
    if (active && seg3_ready)
      check(own_done_count == closed_count + 1 && seg3_subfield == k, "seg3_ready outside segment 3");
  endtask

  // Handshakes first, then the pulses that depend on them
  always @(posedge loop_clk) begin
    readiness_step();
    seg1_step();
    seg3_step();
    output_step();
    sequence_step();
    context_step();
    entry_step();
    ready_step();
    cycle <= cycle + 1;
  end

  // Flush rules: nothing is offered or accepted in the cycle of the pulse
  task automatic check_flush_cycle(input string what);
    check(!ctx_ready && !entry_ready && !seg1_ready && !seg3_ready && !word_valid && fwd_valid == 2'b00,
          $sformatf("a port is active in the cycle of %s", what));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge loop_clk);
    #0.3;
  endtask

  // Start a section: counters, configuration and the traffic settings
  task automatic start_section(input int index);
    section_t s;
    s = sections[index];
    section_index  = index;
    first_subfield = s.first;
    end_subfield   = s.first + s.count;
    calm           = s.calm;
    ctx_sent       = 0;
    entry_next     = subfields[s.first].entry_first;
    entry_end      = subfields[end_subfield - 1].entry_first + subfields[end_subfield - 1].entry_count;
    seg1_subfield  = s.first;
    seg1_position  = 0;
    seg1_trailing  = 1'b0;
    seg3_subfield  = s.first;
    seg3_position  = 0;
    seg3_trailing  = 1'b0;
    word_next      = subfields[s.first].word_first;
    right_next     = subfields[s.first].right_first;
    top_next       = subfields[s.first].top_first;
    own_done_count = 0;
    closed_count   = 0;
    seg3_taken     = 0;
    format_pulses  = 0;
    tile_pulses    = 0;
    words_done.delete();
    rights_done.delete();
    tops_done.delete();
    last_output.delete();
    for (int k = s.first; k < end_subfield; k++) begin
      words_done[k]  = 0;
      rights_done[k] = 0;
      tops_done[k]   = 0;
      last_output[k] = 0;
    end
    first_context_pending = 1'b1;
    cfg.pitch  = 12'(s.pitch);
    cfg.margin = 8'(s.margin);
    if (calm != 0) begin
      valid_percent = 100;
      ready_percent = '{100, 100, 100};
      stall_left    = '{(calm == 2) ? 1000 : 0, 0, 0};
    end else begin
      case (index % 4)
        0: ready_percent = '{90, 90, 90};
        1: ready_percent = '{40, 70, 20};
        2: ready_percent = '{15, 50, 50};
        default: ready_percent = '{70, 10, 90};
      endcase
      valid_percent = (index % 3 == 0) ? 95 : 60;
    end
    active = 1'b1;
  endtask

  // Wait for every result of the section, then compare the fault counts
  task automatic finish_section();
    int waited;
    int expected_format;
    int expected_tile;
    waited = 0;
    while (waited < 200000 && !(closed_count == end_subfield - first_subfield &&
           word_next == subfields[end_subfield - 1].word_first + subfields[end_subfield - 1].word_count)) begin
      cycles(1);
      waited++;
    end
    check(waited < 200000, $sformatf("section %0d (%0s) did not finish: %0d of %0d closed", section_index,
                                      sections[section_index].name, closed_count, end_subfield - first_subfield));
    cycles(4);
    expected_format = 0;
    expected_tile   = 0;
    for (int k = first_subfield; k < end_subfield; k++) begin
      expected_format += subfields[k].format_faults;
      expected_tile   += subfields[k].tile_faults;
    end
    check(format_pulses == expected_format,
          $sformatf("%0d F_SHOT_FORMAT pulses, expected %0d", format_pulses, expected_format));
    check(tile_pulses == expected_tile, $sformatf("%0d F_TILE pulses, expected %0d", tile_pulses, expected_tile));
    check(right_next == subfields[end_subfield - 1].right_first + subfields[end_subfield - 1].right12 +
                        subfields[end_subfield - 1].right3 &&
          top_next == subfields[end_subfield - 1].top_first + subfields[end_subfield - 1].top12 +
                      subfields[end_subfield - 1].top3, "forwarded pieces missing at the end of the section");
    check(lane_idle, "lane not idle after its last subfield closed");
    check(!word_valid && fwd_valid == 2'b00, "output offered after the last subfield closed");
    active = 1'b0;
  endtask

  // Abort a section in mid-subfield with loop_reset or job_start, then go on at once
  task automatic abort_section(input bit use_reset, input int next_index);
    int target;
    target = sections[section_index].first + sections[section_index].abort_at;
    while (ctx_sent <= target - first_subfield) cycles(1);
    cycles($urandom_range(3, 80));
    if (use_reset) loop_reset = 1'b1;
    else           job_start  = 1'b1;
    @(posedge loop_clk);
    check_flush_cycle(use_reset ? "loop_reset" : "job_start");
    #0.3;
    loop_reset = 1'b0;
    job_start  = 1'b0;
    active     = 1'b0;
    seg1_valid = 1'b0;
    seg3_valid = 1'b0;

    // The next section's first context goes out in the first cycle after the pulse
    start_section(next_index);
    ctx_valid   = 1'b1;
    ctx         = subfields[first_subfield].ctx;
    entry_valid = 1'b1;
    entry       = entries[entry_next];
    @(posedge loop_clk);
    check(ctx_ready, "context not taken in the first cycle after the flush");
    check(entry_ready, "entry not taken in the first cycle after the flush");
    #0.3;
  endtask

  initial begin
    string path;
    int    index;
    int    aborts;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    read_vectors(path);
    $display("%0d sections, %0d subfields, %0d words, %0d right and %0d top pieces", sections.size(),
             subfields.size(), words.size(), rights.size(), tops.size());

    cycles(5);
    loop_reset = 1'b0;
    cycles(2);

    index  = 0;
    aborts = 0;
    while (index < sections.size()) begin
      if (sections[index].abort_at >= 0 && index + 1 < sections.size()) begin
        start_section(index);
        abort_section(aborts % 2 == 0, index + 1);
        aborts++;
        index++;
        finish_section();
      end else begin
        if (index > 0) begin
          // Configuration changes only between jobs
          job_start = 1'b1;
          @(posedge loop_clk);
          check_flush_cycle("job_start");
          #0.3 job_start = 1'b0;
        end
        start_section(index);
        finish_section();
      end
      index++;
    end

    // The word FIFO must not hold up own_done
    start_section(0);
    calm = 2;
    stall_left = '{1000, 0, 0};
    ready_percent = '{100, 100, 100};
    begin
      int waited;
      waited = 0;
      while (own_done_count == 0 && waited < 200) begin
        cycles(1);
        waited++;
      end
      check(own_done_count == 1 && !word_ready, "own_done waits for the word FIFO");
    end
    stall_left = '{0, 0, 0};
    finish_section();

    foreach (failures_of_kind[kind]) $display("failures of kind '%0s...': %0d", kind, failures_of_kind[kind]);
    $display("%0d passed, %0d failed", passed, failed);
`ifndef TB_COVERAGE
    if (failed != 0 || passed == 0) $fatal(1, "lane testbench failed");
`endif
    $finish;
  end

endmodule
