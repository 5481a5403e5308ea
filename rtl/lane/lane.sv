// One transform-and-clip lane. A sequencer walks the open subfield through
// its SUBFIELD word, segment 1, its own shots and segment 3, feeding one entry
// per cycle into a datapath that never stalls. Every entry reserves a slot in
// each of the three output FIFOs before it is issued, so backpressure only
// ever holds the sequencer. own_done and closed wait until the pipeline and
// the relevant FIFOs have drained. The input FIFO takes one or two own shots
// a cycle from the dispatcher and gives the sequencer one.
module lane
  import fsc_pkg::*;
  import lane_pkg::*;
(
  input  logic                  loop_clk,
  input  logic                  loop_reset,
  input  logic                  job_start,
  input  cfg_t                  cfg,

  // Dispatcher
  input  logic                  ctx_valid,
  output logic                  ctx_ready,
  input  sf_ctx_t               ctx,
  input  logic                  entry_valid,
  input  logic [1:0]            entry_count,
  output logic                  entry_ready,
  input  lane_entry_t [1:0]     entry,
  output logic                  lane_idle,

  // Pending-fragment manager
  input  logic                  seg1_valid,
  output logic                  seg1_ready,
  input  piece_t                seg1_piece,
  input  logic                  seg1_last,
  input  logic                  seg1_empty,
  input  logic                  seg3_valid,
  output logic                  seg3_ready,
  input  piece_t                seg3_piece,
  input  logic                  seg3_last,
  input  logic                  seg3_empty,
  output logic [1:0]            fwd_valid,
  input  logic [1:0]            fwd_ready,
  output piece_t [1:0]          fwd_piece,
  output logic [1:0][1:0]       fwd_queue,
  output logic [1:0][3:0]       fwd_column,
  output logic                  own_done,
  output logic                  closed,

  // Reorder
  output logic                  word_valid,
  input  logic                  word_ready,
  output lane_word_t            word,

  output logic [FAULT_BITS-1:0] fault_pulse
);

  localparam int INPUT_DEPTH_LOG2  = 10;
  localparam int OUTPUT_DEPTH_LOG2 = 9;
  localparam int OUTPUT_DEPTH      = 1 << OUTPUT_DEPTH_LOG2;

  logic flush;

  assign flush = loop_reset || job_start;

  // Context queue: slot 0 is the open subfield, slot 1 the waiting one
  sf_ctx_t     slot [2];
  logic  [1:0] slot_valid;
  logic        release_slot;

  assign ctx_ready = !slot_valid[1] && !flush;
  assign lane_idle = !slot_valid[0] && !slot_valid[1];

  always_ff @(posedge loop_clk) begin
    if (release_slot) begin
      slot[0] <= slot_valid[1] ? slot[1] : ctx;
      slot[1] <= ctx;
    end else if (!slot_valid[0]) begin
      slot[0] <= ctx;
    end else if (!slot_valid[1]) begin
      slot[1] <= ctx;
    end

    if (flush) begin
      slot_valid <= 2'b00;
    end else if (release_slot) begin
      slot_valid[0] <= slot_valid[1] || ctx_valid;
      slot_valid[1] <= 1'b0;
    end else if (ctx_valid && ctx_ready) begin
      if (!slot_valid[0]) slot_valid[0] <= 1'b1;
      else                slot_valid[1] <= 1'b1;
    end
  end

  sf_ctx_t open_ctx;

  assign open_ctx = slot[0];

  // Input FIFO. Entry p is kept in bank p[0] at row p/2, so the two entries
  // of a beat always land in different banks. entry_ready is a register that
  // promises room for two.
  localparam int INPUT_DEPTH = 1 << INPUT_DEPTH_LOG2;
  localparam int BANK_DEPTH  = INPUT_DEPTH / 2;

  fifo_entry_t [1:0]            entry_packed;
  fifo_entry_t                  bank0 [BANK_DEPTH];
  fifo_entry_t                  bank1 [BANK_DEPTH];
  fifo_entry_t                  bank0_q;
  fifo_entry_t                  bank1_q;
  logic [INPUT_DEPTH_LOG2-2:0]  bank0_write_row;
  logic [INPUT_DEPTH_LOG2-2:0]  bank1_write_row;
  logic                         write_odd;
  logic [INPUT_DEPTH_LOG2-1:0]  read_pointer;
  logic [INPUT_DEPTH_LOG2:0]    input_level;
  logic                         input_nonempty;
  logic                         entry_room;
  logic                         landing_valid;
  logic                         landing_pair;
  fifo_entry_t [1:0]            landing;
  logic                         stage_bank;
  logic                         stage_valid;
  fifo_entry_t                  head;
  logic                         head_valid;
  logic                         head_ready;

  for (genvar i = 0; i < 2; i++) begin : g_pack
    assign entry_packed[i] = {entry[i].end_mark, entry[i].shot.rtype, entry[i].shot.shape,
                              entry[i].shot.x, entry[i].shot.y, entry[i].shot.w, entry[i].shot.h};
  end

  assign entry_ready = entry_room && !flush;

  // A taken beat waits one cycle in the landing register, so the
  // dispatcher's entry registers, placed far from the lane, drive only
  // flip-flops here and never the bank enables or the level adder.
  always_ff @(posedge loop_clk) begin
    landing_valid <= entry_valid && entry_ready;
    landing_pair  <= entry_count == 2'd2;
    landing       <= entry_packed;
  end

  logic write;
  logic write_pair;
  logic write_bank0;
  logic write_bank1;
  logic fetch;
  logic head_load;

  assign write       = landing_valid;
  assign write_pair  = landing_pair;
  assign write_bank0 = write && (!write_odd || write_pair);
  assign write_bank1 = write && (write_odd || write_pair);
  assign head_load   = stage_valid && (!head_valid || head_ready);
  assign fetch       = input_nonempty && (!stage_valid || head_load);

  always_ff @(posedge loop_clk) begin
    if (write_bank0) bank0[bank0_write_row] <= write_odd ? landing[1] : landing[0];
    if (write_bank1) bank1[bank1_write_row] <= write_odd ? landing[0] : landing[1];
  end

  always_ff @(posedge loop_clk) begin
    if (fetch && !read_pointer[0]) bank0_q <= bank0[read_pointer[INPUT_DEPTH_LOG2-1:1]];
    if (fetch && read_pointer[0])  bank1_q <= bank1[read_pointer[INPUT_DEPTH_LOG2-1:1]];
  end

  // The head is copied out of the block RAM into flip-flops, because the end
  // marker bit steers the sequencer and the RAM's clock-to-output time left
  // too little of the cycle for that.
  always_ff @(posedge loop_clk) begin
    if (head_load) head <= stage_bank ? bank1_q : bank0_q;
  end

  logic [INPUT_DEPTH_LOG2:0] level_next;

  assign level_next = input_level + (INPUT_DEPTH_LOG2 + 1)'(write) + (INPUT_DEPTH_LOG2 + 1)'(write && write_pair)
                    - (INPUT_DEPTH_LOG2 + 1)'(fetch);

  // Room for the beat in the landing register and one more beat of two, so
  // the next level must stay at or below INPUT_DEPTH - 4. The level changes
  // by step - 1 (step 0 to 3), and the compare is made on the registered
  // level for each step, which keeps the level adder out of the room path.
  logic [1:0] step;
  logic [3:0] room_after_step;

  assign step = 2'd1 + 2'(write) + 2'(write && write_pair) - 2'(fetch);

  always_comb begin
    for (int k = 0; k < 4; k++)
      room_after_step[k] = input_level <= (INPUT_DEPTH_LOG2 + 1)'(INPUT_DEPTH - 3 - k);
  end

  always_ff @(posedge loop_clk) begin
    if (write_bank0) bank0_write_row <= bank0_write_row + 1'b1;
    if (write_bank1) bank1_write_row <= bank1_write_row + 1'b1;
    if (write && !write_pair) write_odd <= !write_odd;
    input_level    <= level_next;
    // From the registered level, so the fetch decision stays off the adder
    input_nonempty <= write || input_level > (INPUT_DEPTH_LOG2 + 1)'(1) ||
                      (input_level == (INPUT_DEPTH_LOG2 + 1)'(1) && !fetch);
    entry_room     <= room_after_step[step];

    if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      stage_bank   <= read_pointer[0];
    end
    stage_valid <= fetch || (stage_valid && !head_load);
    head_valid  <= head_load || (head_valid && !head_ready);

    if (flush) begin
      bank0_write_row <= '0;
      bank1_write_row <= '0;
      write_odd       <= 1'b0;
      read_pointer    <= '0;
      input_level     <= '0;
      input_nonempty  <= 1'b0;
      entry_room      <= 1'b1;
      stage_valid     <= 1'b0;
      head_valid      <= 1'b0;
    end
  end

  // Input FIFO overflow
`ifndef SYNTHESIS
  always @(posedge loop_clk)
    if (!flush && level_next > (INPUT_DEPTH_LOG2 + 1)'(INPUT_DEPTH))
      $error("lane input FIFO overflow, %0d entries", level_next);
`endif

  // Sequencer
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_HEADER,
    STATE_SEGMENT1,
    STATE_OWN,
    STATE_OWN_DRAIN,
    STATE_SEGMENT3,
    STATE_END,
    STATE_CLOSE_DRAIN
  } state_t;

  state_t state;
  logic   room;
  logic   own_drained;
  logic   all_drained;

  assign seg1_ready = state == STATE_SEGMENT1 && room && !flush;
  // The head is not a port, and a take during a flush is undone with it
  assign head_ready = state == STATE_OWN && room;
  // Segment 3 opens the cycle after own_done, as the lane sequence states
  assign seg3_ready = state == STATE_SEGMENT3 && !own_done && room && !flush;

  logic take_seg1;
  logic take_head;
  logic take_seg3;

  assign take_seg1 = seg1_valid && seg1_ready;
  assign take_head = head_valid && head_ready;
  assign take_seg3 = seg3_valid && seg3_ready;

  always_ff @(posedge loop_clk) begin
    own_done     <= 1'b0;
    closed       <= 1'b0;
    release_slot <= 1'b0;

    case (state)
      STATE_IDLE:        if (slot_valid[0] && !release_slot) state <= STATE_SETUP;
      STATE_SETUP:       state <= STATE_HEADER;
      STATE_HEADER:      if (room) state <= STATE_SEGMENT1;
      STATE_SEGMENT1:    if (take_seg1 && seg1_last) state <= STATE_OWN;
      STATE_OWN:         if (take_head && head.end_mark) state <= STATE_OWN_DRAIN;
      STATE_OWN_DRAIN:   if (own_drained) begin
                           own_done <= 1'b1;
                           state    <= STATE_SEGMENT3;
                         end
      STATE_SEGMENT3:    if (take_seg3 && seg3_last) state <= STATE_END;
      STATE_END:         if (room) state <= STATE_CLOSE_DRAIN;
      STATE_CLOSE_DRAIN: if (all_drained) begin
                           closed       <= 1'b1;
                           release_slot <= 1'b1;
                           state        <= STATE_IDLE;
                         end
      default:           state <= STATE_IDLE;
    endcase

    if (flush) begin
      state        <= STATE_IDLE;
      own_done     <= 1'b0;
      closed       <= 1'b0;
      release_slot <= 1'b0;
    end
  end

  // Shot format check, made on the head so that only its result is in the
  // issue register
  logic signed [13:0] pitch_signed;
  logic signed [13:0] size_limit;
  logic               head_format_ok;

  always_ff @(posedge loop_clk) begin
    pitch_signed <= {2'b00, cfg.pitch};
    size_limit   <= {2'b00, cfg.pitch} - {5'd0, cfg.margin, 1'b0};
  end

  assign head_format_ok = head.rtype == REC_SHOT && head.shape == 4'd0
                       && head.x >= 0 && head.x < pitch_signed
                       && head.y >= 0 && head.y < pitch_signed
                       && head.w != 0 && 14'(signed'({1'b0, head.w})) < size_limit
                       && head.h != 0 && 14'(signed'({1'b0, head.h})) < size_limit;

  // Issue stage
  typedef struct packed {
    logic               valid;
    token_t             token;
    logic               own_shot;
    logic               poison;
    logic               format_ok;
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic [11:0]        w;
    logic [11:0]        h;
  } issue_t;

  issue_t issue;

  always_ff @(posedge loop_clk) begin
    issue.valid     <= 1'b0;
    issue.token     <= TOKEN_PIECE;
    issue.own_shot  <= 1'b0;
    issue.poison    <= open_ctx.poison;
    issue.format_ok <= head_format_ok;
    issue.x         <= head.x;
    issue.y         <= head.y;
    issue.w         <= head.w;
    issue.h         <= head.h;

    case (state)
      STATE_HEADER: begin
        issue.valid <= room;
        issue.token <= TOKEN_HEADER;
      end
      STATE_SEGMENT1: begin
        issue.valid  <= take_seg1 && !(seg1_last && seg1_empty);
        issue.poison <= open_ctx.poison || seg1_piece.poison;
        issue.x      <= seg1_piece.x;
        issue.y      <= seg1_piece.y;
        issue.w      <= seg1_piece.w;
        issue.h      <= seg1_piece.h;
      end
      STATE_OWN: begin
        issue.valid    <= take_head && !head.end_mark;
        issue.own_shot <= 1'b1;
      end
      STATE_SEGMENT3: begin
        issue.valid  <= take_seg3 && !(seg3_last && seg3_empty);
        issue.poison <= open_ctx.poison || seg3_piece.poison;
        issue.x      <= seg3_piece.x;
        issue.y      <= seg3_piece.y;
        issue.w      <= seg3_piece.w;
        issue.h      <= seg3_piece.h;
      end
      STATE_END: begin
        issue.valid <= room;
        issue.token <= TOKEN_END;
      end
      default: ;
    endcase

    if (flush) issue.valid <= 1'b0;
  end

  logic shot_dropped;

  assign shot_dropped = issue.valid && issue.own_shot && !issue.format_ok;

  // Datapath
  logic       right_valid;
  fwd_entry_t right_piece;
  logic       top_valid;
  fwd_entry_t top_piece;
  logic       out_valid;
  token_t     out_token;
  logic       out_stay;
  logic       out_poison;
  logic       out_tile_fault;
  dac_word_t  out_word;

  lane_datapath datapath (
    .clk           (loop_clk),
    .reset         (flush),
    .coef          (open_ctx.coef),
    .pitch         (cfg.pitch),
    .margin        (cfg.margin),
    .hard_right    (open_ctx.hard_right),
    .hard_top      (open_ctx.hard_top),
    .in_valid      (issue.valid && !shot_dropped),
    .in_token      (issue.token),
    .in_poison     (issue.poison),
    .in_x          (issue.x),
    .in_y          (issue.y),
    .in_w          (issue.w),
    .in_h          (issue.h),
    .right_valid   (right_valid),
    .right_piece   (right_piece),
    .top_valid     (top_valid),
    .top_piece     (top_piece),
    .out_valid     (out_valid),
    .out_token     (out_token),
    .out_stay      (out_stay),
    .out_poison    (out_poison),
    .out_tile_fault(out_tile_fault),
    .out_word      (out_word)
  );

  // Word assembly
  dac_word_t  header_word;
  lane_word_t result;
  logic       result_valid;

  always_comb begin
    header_word.kind = DAC_SUBFIELD;
    header_word.x    = open_ctx.coef.fx;
    header_word.y    = open_ctx.coef.fy;
    header_word.w    = {open_ctx.column, open_ctx.stripe[5:0], open_ctx.row[15:13]};
    header_word.h    = open_ctx.row[12:0];
  end

  always_comb begin
    result_valid = out_valid && (out_token != TOKEN_PIECE || out_stay);
    case (out_token)
      TOKEN_HEADER: result = {1'b0, open_ctx.poison, header_word};
      TOKEN_END:    result = {1'b1, open_ctx.poison, 64'd0};
      default:      result = {1'b0, out_poison, out_word};
    endcase
  end

  // Output FIFOs
  logic [OUTPUT_DEPTH_LOG2:0] word_level;
  logic [OUTPUT_DEPTH_LOG2:0] right_level;
  logic [OUTPUT_DEPTH_LOG2:0] top_level;
  logic                       word_space;
  logic                       right_space;
  logic                       top_space;
  logic                       word_head_valid;
  logic [1:0]                 fwd_head_valid;
  fwd_entry_t                 right_head;
  fwd_entry_t                 top_head;

  // Nothing moves on an output port while the lane is flushed
  assign word_valid = word_head_valid && !flush;
  assign fwd_valid  = fwd_head_valid & {2{!flush}};

  sync_fifo #(
    .WIDTH     ($bits(lane_word_t)),
    .DEPTH_LOG2(OUTPUT_DEPTH_LOG2)
  ) word_fifo (
    .clk     (loop_clk),
    .reset   (flush),
    .wr_valid(result_valid),
    .wr_ready(word_space),
    .wr_data (result),
    .rd_valid(word_head_valid),
    .rd_ready(word_ready && !flush),
    .rd_data (word),
    .level   (word_level)
  );

  sync_fifo #(
    .WIDTH     ($bits(fwd_entry_t)),
    .DEPTH_LOG2(OUTPUT_DEPTH_LOG2)
  ) right_fifo (
    .clk     (loop_clk),
    .reset   (flush),
    .wr_valid(right_valid),
    .wr_ready(right_space),
    .wr_data (right_piece),
    .rd_valid(fwd_head_valid[0]),
    .rd_ready(fwd_ready[0] && !flush),
    .rd_data (right_head),
    .level   (right_level)
  );

  sync_fifo #(
    .WIDTH     ($bits(fwd_entry_t)),
    .DEPTH_LOG2(OUTPUT_DEPTH_LOG2)
  ) top_fifo (
    .clk     (loop_clk),
    .reset   (flush),
    .wr_valid(top_valid),
    .wr_ready(top_space),
    .wr_data (top_piece),
    .rd_valid(fwd_head_valid[1]),
    .rd_ready(fwd_ready[1] && !flush),
    .rd_data (top_head),
    .level   (top_level)
  );

  // Destination fields of the forwarded pieces
  logic [15:0] next_stripe;
  logic [15:0] next_row;

  always_ff @(posedge loop_clk) begin
    next_stripe <= open_ctx.stripe + 16'd1;
    next_row    <= open_ctx.row + 16'd1;
  end

  always_comb begin
    fwd_piece[0].reserved = '0;
    fwd_piece[0].poison   = right_head.poison;
    fwd_piece[0].stripe   = open_ctx.last_column ? next_stripe : open_ctx.stripe;
    fwd_piece[0].row      = open_ctx.row;
    fwd_piece[0].h        = right_head.h;
    fwd_piece[0].w        = right_head.w;
    fwd_piece[0].y        = right_head.y;
    fwd_piece[0].x        = right_head.x;

    fwd_piece[1].reserved = '0;
    fwd_piece[1].poison   = top_head.poison;
    fwd_piece[1].stripe   = open_ctx.stripe;
    fwd_piece[1].row      = next_row;
    fwd_piece[1].h        = top_head.h;
    fwd_piece[1].w        = top_head.w;
    fwd_piece[1].y        = top_head.y;
    fwd_piece[1].x        = top_head.x;

    fwd_queue[0]  = open_ctx.last_column ? 2'd2 : 2'd0;
    fwd_queue[1]  = 2'd1;
    fwd_column[0] = open_ctx.column;
    fwd_column[1] = open_ctx.column;
  end

  // Reservation. The pipeline holds at most 21 entries and each may still
  // write one slot in every FIFO, so an entry is issued only while every FIFO
  // has more than RESERVE free slots. Occupancy is counted here from the
  // handshakes rather than taken from the FIFO level, which is a long carry
  // path.
  localparam int RESERVE = 32;
  localparam logic [OUTPUT_DEPTH_LOG2:0] ROOM_LIMIT = (OUTPUT_DEPTH_LOG2 + 1)'(OUTPUT_DEPTH - RESERVE);

  logic [OUTPUT_DEPTH_LOG2:0] word_count;
  logic [OUTPUT_DEPTH_LOG2:0] right_count;
  logic [OUTPUT_DEPTH_LOG2:0] top_count;
  logic [5:0]                 in_flight;
  logic                       issued;

  assign issued = issue.valid && !shot_dropped;

  always_ff @(posedge loop_clk) begin
    word_count  <= word_count + (OUTPUT_DEPTH_LOG2 + 1)'(result_valid)
                 - (OUTPUT_DEPTH_LOG2 + 1)'(word_head_valid && word_ready);
    right_count <= right_count + (OUTPUT_DEPTH_LOG2 + 1)'(right_valid)
                 - (OUTPUT_DEPTH_LOG2 + 1)'(fwd_head_valid[0] && fwd_ready[0]);
    top_count   <= top_count + (OUTPUT_DEPTH_LOG2 + 1)'(top_valid)
                 - (OUTPUT_DEPTH_LOG2 + 1)'(fwd_head_valid[1] && fwd_ready[1]);
    in_flight   <= in_flight + 6'(issued) - 6'(out_valid);
    room        <= word_count <= ROOM_LIMIT && right_count <= ROOM_LIMIT
                && top_count <= ROOM_LIMIT;
    if (flush) begin
      word_count  <= '0;
      right_count <= '0;
      top_count   <= '0;
      in_flight   <= '0;
      room        <= 1'b0;
    end
  end

  // Drain conditions. An entry taken in this cycle is not yet visible in the
  // issue stage, so taking anything clears both flags.
  logic pipeline_empty;
  logic taking;

  assign taking = take_seg1 || take_head || take_seg3
               || ((state == STATE_HEADER || state == STATE_END) && room);
  assign pipeline_empty = in_flight == 0 && !issue.valid && !taking;

  always_ff @(posedge loop_clk) begin
    own_drained <= pipeline_empty && right_count == 0 && top_count == 0;
    all_drained <= pipeline_empty && right_count == 0 && top_count == 0 && word_count == 0;
  end

  // Fields the lane has no use for. The write-side ready of an output FIFO is
  // never needed because the reservation keeps every write clear of a full one.
  logic unused_fields;

  assign unused_fields = ^{cfg.columns, cfg.table_count, cfg.defl_min, cfg.defl_max,
                           open_ctx.table_index, seg1_piece.reserved, seg1_piece.row,
                           seg1_piece.stripe, seg3_piece.reserved, seg3_piece.row,
                           seg3_piece.stripe, word_level, right_level,
                           top_level, word_space, right_space, top_space};

  // Faults
  always_ff @(posedge loop_clk) begin
    fault_pulse                <= '0;
    fault_pulse[F_SHOT_FORMAT] <= shot_dropped;
    fault_pulse[F_TILE]        <= out_tile_fault;
    if (flush) fault_pulse <= '0;
  end

endmodule
