// Pending-fragment manager: per-destination queues between the lanes, on chip and in the SRAM
//
// Every forwarded piece lands in a port register first. Right pieces go from
// there into the source lane's on-chip direct queue, or to its spill ring when
// that queue is full, and an own_done marker closes each subfield's part of the
// queue. Top pieces and the last column's right pieces go to rings in the SRAM,
// and both rings are read back ahead of their readers into on-chip buffers, so
// that segment 1 streams at one piece per cycle. One SRAM operation per cycle
// is chosen from registered requests, updates the counters a cycle later and
// the ring tables two cycles later, and enters the SRAM request FIFO in choice
// order.
module pending
  import fsc_pkg::*;
#(
  // Live pieces allowed in the next-stripe ring
  parameter int STRIPE_LIMIT = 250000
)
(
  input  logic                   loop_clk,
  input  logic                   loop_reset,
  input  logic                   sram_clk,
  input  logic                   sram_reset,

  input  logic                   job_start,
  // Copies of loop_reset and job_start for the segment-1 request ready alone
  input  logic                   seg1_loop_reset,
  input  logic                   seg1_job_start,
  // only cfg.columns is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                   cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lanes
  output logic [LANES-1:0]       seg1_valid,
  input  logic [LANES-1:0]       seg1_ready,
  output piece_t [LANES-1:0]     seg1_piece,
  output logic [LANES-1:0]       seg1_last,
  output logic [LANES-1:0]       seg1_empty,
  output logic [LANES-1:0]       seg3_valid,
  input  logic [LANES-1:0]       seg3_ready,
  output piece_t [LANES-1:0]     seg3_piece,
  output logic [LANES-1:0]       seg3_last,
  output logic [LANES-1:0]       seg3_empty,
  input  logic [LANES-1:0][1:0]  fwd_valid,
  output logic [LANES-1:0][1:0]  fwd_ready,
  input  piece_t [LANES-1:0][1:0] fwd_piece,
  input  logic [LANES-1:0][1:0][1:0] fwd_queue,
  input  logic [LANES-1:0][1:0][3:0] fwd_column,
  input  logic [LANES-1:0]       own_done,
  input  logic [LANES-1:0]       closed,

  // Dispatcher
  input  logic                   seg1_req_valid,
  output logic                   seg1_req_ready,
  input  logic [1:0]             seg1_req_lane,
  input  logic [15:0]            seg1_req_stripe,
  input  logic [15:0]            seg1_req_row,
  input  logic [3:0]             seg1_req_column,
  input  logic                   seg3_req_valid,
  output logic                   seg3_req_ready,
  input  logic [1:0]             seg3_req_dest_lane,
  input  logic [1:0]             seg3_req_source_lane,
  output logic                   closed_ack_valid,
  input  logic                   closed_ack_ready,
  output logic [1:0]             closed_ack_lane,
  input  logic                   tbl_req_valid,
  output logic                   tbl_req_ready,
  input  logic                   tbl_req_bank,
  input  logic [11:0]            tbl_req_index,
  output logic                   tbl_rsp_valid,
  input  logic                   tbl_rsp_ready,
  output logic [31:0]            tbl_rsp_word,
  output logic                   tbl_rsp_parity_error,
  output logic                   tbl_rsp_last,

  // Status
  output logic [FAULT_BITS-1:0]  fault_pulse,
  output logic [17:0]            stripe_high_water,

  // SRAM controller clients (sram_clk)
  output logic                   piece_req_valid,
  input  logic                   piece_req_ready,
  output logic                   piece_req_write,
  output logic [19:0]            piece_req_addr,
  output logic [31:0]            piece_req_data,
  input  logic                   piece_rsp_valid,
  input  logic [31:0]            piece_rsp_data,
  input  logic                   piece_rsp_perr,
  // closed_ack does not wait for the SRAM, so the write flag is left open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   piece_write_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   fetch_req_valid,
  input  logic                   fetch_req_ready,
  output logic [19:0]            fetch_req_addr,
  input  logic                   fetch_rsp_valid,
  input  logic [31:0]            fetch_rsp_data,
  input  logic                   fetch_rsp_perr
);

  // Memory map, in words. The region after the next-stripe ring holds the
  // next-row rings, shared out by the column count, and one spill ring per lane.
  localparam logic [19:0] STRIPE_BASE  = 20'd131072;
  localparam int          STRIPE_WORDS = 750000;
  localparam logic [19:0] ROW_BASE     = 20'd881072;
  localparam logic [19:0] SPILL_BASE   = 20'd974848;
  localparam int          SPILL_WORDS  = 18432;
  localparam int          SPILL_PIECES = 6144;

  // On-chip sizes, in pieces
  localparam int CHIP_LOG2    = 11;
  localparam int BANK_LOG2    = 10;
  localparam int AHEAD_LOG2   = 10;
  localparam int GEN_LOG2     = 2;
  localparam int CHIP_ROOM    = (1 << CHIP_LOG2) - 4;
  localparam int AHEAD_ROOM   = (1 << AHEAD_LOG2) - 4;
  localparam int READ_CREDITS = 11;
  localparam int BANKS        = 4;

  // SRAM requests
  localparam logic [1:0] REQ_WRITE = 2'd0;
  localparam logic [1:0] REQ_READ  = 2'd1;

  // Where a read answer goes
  localparam logic [1:0] TAG_REFILL = 2'd0;
  localparam logic [1:0] TAG_ROW    = 2'd1;
  localparam logic [1:0] TAG_STRIPE = 2'd2;

  localparam int MARKER_BIT = 85;

  typedef enum logic [3:0] {
    S_IDLE, S_STRIPE, S_ROW, S_LAST1, S_WAIT3, S_DIRECT, S_DONE
  } stream_state_t;

  // Direct queue entry; a marker ends one subfield's part of the queue
  typedef struct packed {
    logic               marker;
    logic               poison;
    logic [51:0]        shape;
  } direct_entry_t;

  // Ring piece on chip, with its destination tag for the check at the reader
  typedef struct packed {
    logic               poison;
    logic [31:0]        tag;
    logic [51:0]        shape;
  } ring_entry_t;

  // Next-stripe entry; first marks the first piece of a destination row
  typedef struct packed {
    logic               first;
    ring_entry_t        piece;
  } ahead_entry_t;

  // Bits 95:86 of a piece in the SRAM are always zero and are not carried
  typedef struct packed {
    logic [1:0]  kind;
    logic [19:0] addr;
    logic [85:0] data;
  } request_t;

  // An SRAM domain reset empties both crossing FIFOs, so the loop side forgets
  // its queues and the reads in flight as well. The state is cleared from a
  // registered copy of the reset and job start, to keep them off the long
  // paths, and the ports refuse transfers in both cycles. The synchronized
  // SRAM reset reaches the ports only through that copy, a cycle late, as if
  // its synchronizer had one more stage, because it starts the request paths.
  // The readies take their own copy, kept active low so that synthesis cannot
  // merge it with clear, whose net reaches every queue.
  logic sram_in_reset;
  logic lost;
  logic clear;
  logic ports_open;
  logic hold;

  sync_bit #(.RESET_VALUE(1'b1)) sram_reset_sync (
    .clk(loop_clk), .reset(loop_reset), .d(sram_reset), .q(sram_in_reset)
  );

  always_ff @(posedge loop_clk) begin
    lost  <= loop_reset || sram_in_reset;
    clear <= loop_reset || sram_in_reset || job_start;
    ports_open <= !(loop_reset || sram_in_reset || job_start);
  end

  assign hold = !ports_open || loop_reset || job_start;

  // ---------------------------------------------------------------------------
  // Dispatcher requests wait in head buffers of their own, so that neither
  // the request's fields nor its ready reach logic on the far side of the die
  // in the same cycle. Nothing is taken in while the manager holds its ports.

  logic        req1_valid;
  logic        req1_ready;
  logic        req1_in_ready;
  logic [1:0]  req1_lane;
  logic [3:0]  req1_lane_hot;
  logic [15:0] req1_stripe;
  logic [15:0] req1_row;
  logic [3:0]  req1_column;
  logic        req3_valid;
  logic        req3_ready;
  logic        req3_in_ready;
  logic [1:0]  req3_dest_lane;
  logic [3:0]  req3_dest_hot;
  logic [1:0]  req3_source_lane;

  head_buffer #(.WIDTH(42)) seg1_req_buffer (
    .clk      (loop_clk),
    .reset    (clear),
    .in_valid (seg1_req_valid && !hold),
    .in_ready (req1_in_ready),
    .in_data  ({4'(1) << seg1_req_lane, seg1_req_lane, seg1_req_stripe, seg1_req_row, seg1_req_column}),
    .out_valid(req1_valid),
    .out_ready(req1_ready),
    .out_data ({req1_lane_hot, req1_lane, req1_stripe, req1_row, req1_column})
  );

  head_buffer #(.WIDTH(8)) seg3_req_buffer (
    .clk      (loop_clk),
    .reset    (clear),
    .in_valid (seg3_req_valid && !hold),
    .in_ready (req3_in_ready),
    .in_data  ({4'(1) << seg3_req_dest_lane, seg3_req_dest_lane, seg3_req_source_lane}),
    .out_valid(req3_valid),
    .out_ready(req3_ready),
    .out_data ({req3_dest_hot, req3_dest_lane, req3_source_lane})
  );

  assign seg1_req_ready = req1_in_ready && !hold;
  assign seg3_req_ready = req3_in_ready && !hold;

  // ---------------------------------------------------------------------------
  // Column count: ring size per column and on-chip buffer per column, both
  // chosen from the next power of two at or above the column count

  logic [1:0]  column_class;
  logic [13:0] ring_pieces;
  logic [13:0] ring_last_piece;
  logic [15:0] ring_before_last;     // first word of the ring's last piece but one
  logic [10:0] buffer_room;

  localparam int PIECES_2  = 15629;
  localparam int PIECES_4  = 7814;
  localparam int PIECES_8  = 3907;
  localparam int PIECES_16 = 1953;

  logic [1:0] class_next;
  always_comb begin
    if (cfg.columns <= 5'd2) class_next = 2'd0;
    else if (cfg.columns <= 5'd4) class_next = 2'd1;
    else if (cfg.columns <= 5'd8) class_next = 2'd2;
    else class_next = 2'd3;
  end

  always_ff @(posedge loop_clk) begin
    column_class <= class_next;
    case (column_class)
      2'd0:    begin ring_pieces <= 14'(PIECES_2); ring_before_last <= 16'(3 * PIECES_2 - 6); end
      2'd1:    begin ring_pieces <= 14'(PIECES_4); ring_before_last <= 16'(3 * PIECES_4 - 6); end
      2'd2:    begin ring_pieces <= 14'(PIECES_8); ring_before_last <= 16'(3 * PIECES_8 - 6); end
      default: begin ring_pieces <= 14'(PIECES_16); ring_before_last <= 16'(3 * PIECES_16 - 6); end
    endcase
    ring_last_piece <= ring_pieces - 14'd1;
    case (column_class)
      2'd2:    buffer_room <= 11'((1 << (BANK_LOG2 - 1)) - 4);
      2'd3:    buffer_room <= 11'((1 << (BANK_LOG2 - 2)) - 4);
      default: buffer_room <= 11'((1 << BANK_LOG2) - 4);
    endcase
  end

  // Column c keeps its buffer in bank c[1:0]; above four columns the bank is
  // split between the columns that share it.
  function automatic logic [BANK_LOG2-1:0] bank_address(input logic [1:0] size_class, input logic [1:0] region,
                                                        input logic [BANK_LOG2-1:0] offset);
    case (size_class)
      2'd2:    return {region[0], offset[BANK_LOG2-2:0]};
      2'd3:    return {region, offset[BANK_LOG2-3:0]};
      default: return offset;
    endcase
  endfunction

  // Head queues are rings of three slots
  function automatic logic [1:0] slot_step(input logic [1:0] slot, input logic [1:0] count);
    logic [2:0] next;
    next = {1'b0, slot} + {1'b0, count};
    return next >= 3'd3 ? 2'(next - 3'd3) : next[1:0];
  endfunction

  function automatic logic [3:0] next_reader_column(input logic [3:0] column);
    if (5'(column) + 5'd4 < cfg.columns) return column + 4'd4;
    return {2'b00, column[1:0]};
  endfunction

  function automatic logic [BANK_LOG2-1:0] buffer_step(input logic [1:0] size_class, input logic [BANK_LOG2-1:0] offset);
    logic [BANK_LOG2-1:0] next;
    next = offset + 1'b1;
    case (size_class)
      2'd2:    next[BANK_LOG2-1] = 1'b0;
      2'd3:    next[BANK_LOG2-1:BANK_LOG2-2] = 2'b00;
      default: ;
    endcase
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-lane subfield state

  stream_state_t    state      [LANES];
  logic [15:0]      sf_stripe  [LANES];
  logic [15:0]      sf_row     [LANES];
  logic [3:0]       sf_column  [LANES];
  logic [3:0]       lane_bank_hot [LANES];    // bank of the column, one-hot
  logic [35:0]      sf_left    [LANES];      // tag of the left neighbor
  logic [LANES-1:0] sf_last_column;
  logic [LANES-1:0] sf_first_column;
  logic [LANES-1:0] has_req3;
  logic [LANES-1:0] lane_idle;     // state is S_IDLE
  logic [1:0]       source     [LANES];
  logic [LANES-1:0] source_hot [LANES];
  logic [13:0]      up_count   [LANES];
  logic [13:0]      row_left   [LANES];

  // ---------------------------------------------------------------------------
  // Port registers
  // fwd_ready comes straight from the full flags, so a port takes a piece at
  // most every second cycle on the chip path and every third through the SRAM.

  logic [LANES-1:0] right_full;
  logic [LANES-1:0] right_stripe;
  logic [LANES-1:0] right_marker;
  piece_t           right_data   [LANES];
  logic [LANES-1:0] top_full;
  piece_t           top_data     [LANES];
  logic [3:0]       top_column   [LANES];
  logic [15:0]      top_column_hot [LANES];
  logic [LANES-1:0] marker_pending;

  logic [LANES-1:0] right_take;
  logic [LANES-1:0] top_take;
  logic [LANES-1:0] right_release;
  logic [LANES-1:0] top_release;

  piece_t           right_in      [LANES];
  piece_t           top_in        [LANES];
  logic [LANES-1:0] right_in_stripe;
  logic [3:0]       top_in_column [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_ports
    assign right_in[l]        = fwd_piece[l][0];
    assign top_in[l]          = fwd_piece[l][1];
    assign right_in_stripe[l] = fwd_queue[l][0] != 2'd0;
    assign top_in_column[l]   = fwd_column[l][1];
    assign fwd_ready[l]  = {!hold && !top_full[l], !hold && !right_full[l] && !marker_pending[l]};
    assign right_take[l] = fwd_valid[l][0] && fwd_ready[l][0];
    assign top_take[l]   = fwd_valid[l][1] && fwd_ready[l][1];
  end

  // ---------------------------------------------------------------------------
  // Queue state

  // Direct queues
  logic [12:0]      spill_count    [LANES];
  logic [LANES-1:0] spill_empty;
  logic [LANES-1:0] spill_full;
  logic [14:0]      spill_write    [LANES];
  logic [14:0]      spill_read     [LANES];
  logic [CHIP_LOG2:0] refill_inflight [LANES];
  logic [CHIP_LOG2:0] chip_total [LANES];       // entries in the FIFO and its head queue
  logic [CHIP_LOG2:0] chip_reserved [LANES];    // the same plus refills in flight
  logic [LANES-1:0] refill_idle;
  logic [LANES-1:0] refill_room;

  // Next-stripe ring. The live count runs from the write to the reader's take
  // and holds the limit; the ring count only covers pieces not yet read ahead.
  logic [17:0]      stripe_live;
  logic [17:0]      stripe_count;
  logic             stripe_full;
  logic             stripe_empty;
  logic [19:0]      stripe_write;
  logic [19:0]      stripe_read;
  logic [5:0]       stripe_inflight;
  logic             ahead_room;
  logic [AHEAD_LOG2:0] ahead_fill;      // read-ahead reads issued and not yet taken
  logic             stripe_rest_empty;

  // Next-row rings and their on-chip buffers, per column
  logic [13:0]      ring_count     [16];     // written, not yet read ahead
  logic [15:0]      ring_ready;
  logic [15:0]      ring_full;
  logic [10:0]      buffer_stored  [16];     // in the bank, not yet fetched into its head queue
  logic [4:0]       row_inflight   [16];     // ring reads in flight
  logic [10:0]      buffer_reserved [16];    // the same plus reads in flight
  logic [15:0]      buffer_has_room;
  logic [15:0]      buffer_settled;          // no read of the ring in flight
  logic [BANK_LOG2-1:0] buffer_write [16];
  logic [BANK_LOG2-1:0] write_place  [16];      // bank address of buffer_write
  logic [BANK_LOG2-1:0] buffer_read  [16];

  // Runs
  logic [LANES-1:0] run_pending;
  logic [3:0]       run_pending_column [LANES];
  logic [31:0]      run_pending_tag    [LANES];
  logic [13:0]      run_pending_pieces [LANES];
  logic             run_push;

  // Reads in flight
  logic [4:0]       reads_out;
  logic [4:0]       drop_count;
  logic             read_credit;
  logic             request_room;

  // ---------------------------------------------------------------------------
  // Direct queues: chip FIFO, then a three-entry head queue in flip-flops,
  // because the EBR's output is too late in the cycle for the stream logic and
  // the stream must see the entry behind the head to mark the last piece.

  logic [LANES-1:0] chip_wr_valid;
  direct_entry_t    chip_wr_data [LANES];
  logic [LANES-1:0] chip_fifo_write;
  direct_entry_t    chip_fifo_data [LANES];
  logic [LANES-1:0] chip_out_valid;
  logic [LANES-1:0] chip_out_ready;
  direct_entry_t    chip_out_data [LANES];
  // the chip FIFO's own level is left open, the manager keeps its own counts
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHIP_LOG2:0] chip_level [LANES];
  logic [LANES-1:0] chip_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  direct_entry_t    head_entry [LANES][3];
  logic [1:0]       head_write_slot [LANES];
  logic [1:0]       head_read_slot  [LANES];
  logic [1:0]       head_count [LANES];
  logic [1:0]       head_pop   [LANES];
  logic [LANES-1:0] head_taken;
  logic [1:0]       head_pop_late [LANES];

  // The stream decides from registered flags of each head queue, worked out
  // from the counts and markers that the queue will hold in the next cycle
  logic [LANES-1:0] head_ready;      // a piece with its successor, or a marker
  logic [LANES-1:0] head_marker;     // the head is a marker
  logic [LANES-1:0] head_marker2;    // the entry behind the head is a marker

  // Generations in flip-flops, kept as a ring so that a pop moves a pointer,
  // and matched in the cycle after their push
  logic [LANES-1:0] gen_wr_valid;
  logic [LANES-1:0] gen_wr_ready;
  logic [LANES-1:0] gen_rd_ready;
  logic [35:0]      gen_tag   [LANES][1 << GEN_LOG2];
  logic [GEN_LOG2-1:0] gen_write [LANES];
  logic [GEN_LOG2-1:0] gen_read  [LANES];
  logic [GEN_LOG2:0] gen_count [LANES];
  logic [LANES-1:0] gen_held;        // a generation is left after the last pop
  logic [35:0]      gen_head  [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_fifo
    sync_fifo #(.WIDTH($bits(direct_entry_t)), .DEPTH_LOG2(CHIP_LOG2)) chip_fifo (
      .clk(loop_clk), .reset(clear),
      .wr_valid(chip_fifo_write[l]), .wr_ready(chip_wr_ready[l]), .wr_data(chip_fifo_data[l]),
      .rd_valid(chip_out_valid[l]), .rd_ready(chip_out_ready[l]), .rd_data(chip_out_data[l]),
      .level(chip_level[l])
    );

    // The head queue takes an entry whenever it held at most two in the
    // cycle before, so its ready does not depend on this cycle's stream. It is
    // a ring of three slots, so that a take moves a pointer, not the entries.
    assign chip_out_ready[l] = head_count[l] != 2'd3;

    // The EBR's output comes late in the cycle, so the incoming marker enters
    // each flag in its last LUT only. Before that, the flags are worked out
    // for a take and for no take side by side and this cycle's take picks one,
    // so that a take and the next head's flags do not follow each other. The
    // kept wires stop synthesis from merging the steps.
    logic       head_push;
    logic       incoming;
    logic [1:0] pop_size;
    logic [1:0] count_after [2];
    logic [1:0] read_after  [2];
    logic [1:0] first_new;         // the next head is the entry pushed now
    logic [1:0] second_new;
    logic [1:0] first_kept;        // marker of a kept entry that becomes the head
    logic [1:0] second_kept;
    logic [1:0] ready_kept;        // a take is possible whatever arrives
    logic [1:0] ready_new;         // possible if the arriving entry is a marker

    assign head_push = chip_out_valid[l] && chip_out_ready[l];
    assign incoming  = chip_out_data[l][53];
    assign pop_size  = (head_marker[l] || !head_marker2[l]) ? 2'd1 : 2'd2;

    for (genvar t = 0; t < 2; t++) begin : g_after
      assign count_after[t] = head_count[l] - (t == 1 ? pop_size : 2'd0) + 2'(head_push);
      assign read_after[t]  = slot_step(head_read_slot[l], t == 1 ? pop_size : 2'd0);
      assign first_new[t]   = head_push && head_write_slot[l] == read_after[t];
      assign second_new[t]  = head_push && head_write_slot[l] == slot_step(read_after[t], 2'd1);
      assign first_kept[t]  = head_entry[l][read_after[t]][53];
      assign second_kept[t] = head_entry[l][slot_step(read_after[t], 2'd1)][53];
      assign ready_kept[t]  = count_after[t] >= 2'd2 ||
                              (count_after[t] == 2'd1 && !first_new[t] && first_kept[t]);
      assign ready_new[t]   = count_after[t] == 2'd1 && first_new[t];
    end

    // Flags for either value of the incoming marker, after the take
    (* keep *) logic first_from_push;
    (* keep *) logic first_kept_now;
    (* keep *) logic second_from_push;
    (* keep *) logic second_kept_now;
    (* keep *) logic ready_if_marker;
    (* keep *) logic ready_if_piece;

    assign first_from_push  = first_new[head_taken[l]];
    assign first_kept_now   = first_kept[head_taken[l]];
    assign second_from_push = second_new[head_taken[l]];
    assign second_kept_now  = second_kept[head_taken[l]];
    assign ready_if_marker  = ready_kept[head_taken[l]] || ready_new[head_taken[l]];
    assign ready_if_piece   = ready_kept[head_taken[l]];

    always_ff @(posedge loop_clk) begin
      if (head_push) head_entry[l][head_write_slot[l]] <= chip_out_data[l];
      head_marker[l]  <= first_from_push ? incoming : first_kept_now;
      head_marker2[l] <= second_from_push ? incoming : second_kept_now;
      if (clear) begin
        head_count[l]      <= '0;
        head_write_slot[l] <= '0;
        head_read_slot[l]  <= '0;
        head_ready[l]      <= 1'b0;
        head_pop_late[l]   <= '0;
      end else begin
        head_count[l] <= count_after[head_taken[l]];
        if (head_push) head_write_slot[l] <= slot_step(head_write_slot[l], 2'd1);
        head_read_slot[l] <= read_after[head_taken[l]];
        head_ready[l]     <= incoming ? ready_if_marker : ready_if_piece;
        head_pop_late[l]  <= head_pop[l];
      end
    end

    // Tags of the subfields whose markers are in the direct queue, oldest
    // first. A pop reaches the read pointer and the count a cycle late, which
    // keeps the take off their enables. The head and the level below already
    // include the late pop, so they are those of the queue after the take.
    logic                gen_popped;
    logic [GEN_LOG2:0]   gen_level;

    assign gen_level         = gen_count[l] - (GEN_LOG2+1)'(gen_popped);
    assign gen_wr_ready[l]   = gen_level != (GEN_LOG2+1)'(1 << GEN_LOG2);
    assign gen_held[l]       = gen_level != 0;

    // The head tag is a register of its own, loaded with the tag that the
    // head will hold in the next cycle, so the comparators start from a flop.
    // Both candidates are picked before the pop, which only selects between
    // them.
    logic                push;
    logic [GEN_LOG2-1:0] head_index;
    logic [35:0]         head_stays;
    logic [35:0]         head_moves;

    assign push       = gen_wr_valid[l] && gen_wr_ready[l];
    assign head_index = gen_read[l] + GEN_LOG2'(gen_popped);
    assign head_stays = push && gen_write[l] == head_index ? {sf_stripe[l], sf_row[l], sf_column[l]} :
                        gen_tag[l][head_index];
    assign head_moves = push && gen_write[l] == head_index + 1'b1 ? {sf_stripe[l], sf_row[l], sf_column[l]} :
                        gen_tag[l][head_index + 1'b1];

    always_ff @(posedge loop_clk) begin
      if (clear) gen_head[l] <= gen_tag[l][0];
      else gen_head[l] <= gen_rd_ready[l] ? head_moves : head_stays;
    end

`ifndef SYNTHESIS
    logic head_checked;
    always_ff @(posedge loop_clk) head_checked <= 1'b1;
    always @(posedge loop_clk)
      if (head_checked && gen_head[l] != gen_tag[l][gen_read[l] + GEN_LOG2'(gen_popped)])
        $error("generation head of lane %0d out of step with its tags", l);
`endif

    always_ff @(posedge loop_clk) begin
      if (push) gen_tag[l][gen_write[l]] <= {sf_stripe[l], sf_row[l], sf_column[l]};
      if (clear) begin
        gen_count[l] <= '0;
        gen_write[l] <= '0;
        gen_read[l]  <= '0;
        gen_popped   <= 1'b0;
      end else begin
        gen_count[l] <= gen_count[l] - (GEN_LOG2+1)'(gen_popped) + (GEN_LOG2+1)'(push);
        if (push) gen_write[l] <= gen_write[l] + 1'b1;
        if (gen_popped) gen_read[l] <= gen_read[l] + 1'b1;
        gen_popped <= gen_rd_ready[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next-stripe read-ahead: a FIFO in EBR, then a three-entry head queue

  logic         ahead_wr_valid;
  ahead_entry_t ahead_wr_data;
  logic         ahead_out_valid;
  logic         ahead_out_ready;
  ahead_entry_t ahead_out_data;
  logic [AHEAD_LOG2:0] ahead_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         ahead_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH($bits(ahead_entry_t)), .DEPTH_LOG2(AHEAD_LOG2)) ahead_fifo (
    .clk(loop_clk), .reset(clear),
    .wr_valid(ahead_wr_valid), .wr_ready(ahead_wr_ready), .wr_data(ahead_wr_data),
    .rd_valid(ahead_out_valid), .rd_ready(ahead_out_ready), .rd_data(ahead_out_data),
    .level(ahead_level)
  );

  logic [85:0]  ahead_slot [3];     // first, poison, tag, shape
  logic [85:0]  ahead_head [2];     // the head and the entry behind it
  logic [1:0]   ahead_count;
  logic [1:0]   ahead_write_slot;
  logic [1:0]   ahead_read_slot;
  logic         ahead_pop;
  logic [31:0]  ahead_reader_tag;
  logic [2:0]   ahead_slot_equal;
  logic [2:0]   ahead_slot_older;
  logic [2:0]   ahead_slot_compared;
  logic         stripe_start;

  // Every slot is compared with the reader's tag into a register, and the
  // head's result is picked from those. A slot written in the cycle before
  // has no result yet, and its reader waits a cycle. A new reader's tag is
  // compared from the request, so that its first piece is not delayed.
  function automatic logic [85:0] ahead_pick(input logic [1:0] slot);
    case (slot)
      2'd0:    return ahead_slot[0];
      2'd1:    return ahead_slot[1];
      default: return ahead_slot[2];
    endcase
  endfunction

  assign ahead_out_ready = ahead_count != 2'd3;
  assign ahead_head[0]   = ahead_pick(ahead_read_slot);
  assign ahead_head[1]   = ahead_pick(slot_step(ahead_read_slot, 2'd1));

  always_ff @(posedge loop_clk) begin
    logic [31:0] request_tag;
    request_tag = {req1_stripe, req1_row};
    for (int s = 0; s < 3; s++) begin
      logic [31:0] tag;
      tag = ahead_slot[s][83:52];
      ahead_slot_compared[s] <= !clear && !(ahead_out_valid && ahead_out_ready && ahead_write_slot == 2'(s));
      ahead_slot_equal[s]    <= stripe_start ? tag == request_tag : tag == ahead_reader_tag;
      ahead_slot_older[s]    <= stripe_start ? tag < request_tag : tag < ahead_reader_tag;
    end
  end

  always_ff @(posedge loop_clk) begin
    logic push;
    push = ahead_out_valid && ahead_out_ready;
    for (int s = 0; s < 3; s++) if (push && ahead_write_slot == 2'(s)) ahead_slot[s] <= ahead_out_data;
    if (clear) begin
      ahead_count      <= '0;
      ahead_write_slot <= '0;
      ahead_read_slot  <= '0;
    end else begin
      ahead_count <= ahead_count - 2'(ahead_pop) + 2'(push);
      if (push) ahead_write_slot <= slot_step(ahead_write_slot, 2'd1);
      ahead_read_slot <= slot_step(ahead_read_slot, 2'(ahead_pop));
    end
  end

  // ---------------------------------------------------------------------------
  // Next-row buffers: one EBR bank per column modulo four, each with a
  // three-entry head queue for its current column

  logic [3:0]           bank_column [BANKS];
  logic [BANKS-1:0]     bank_switch;
  logic [3:0]           bank_switch_column [BANKS];
  logic [3:0]           bank_next   [BANKS];
  logic [BANKS-1:0]     bank_busy;
  logic [BANK_LOG2-1:0] bank_fetch  [BANKS];
  logic [BANKS-1:0]     bank_inflight;
  logic [BANKS-1:0]     bank_issue;
  ring_entry_t          bank_data   [BANKS];
  ring_entry_t          bank_head   [BANKS][3];
  logic [1:0]           bank_write_slot [BANKS];
  logic [1:0]           bank_read_slot  [BANKS];
  logic [1:0]           bank_count  [BANKS];
  logic [BANKS-1:0]     bank_pop;
  logic [BANKS-1:0]     bank_nonempty;
  logic [BANKS-1:0]     streamed_late;
  logic [3:0]           streamed_column [BANKS];

  logic [15:0]          slot_tag_equal [BANKS][3];   // per pair of tag bits, kept slot against reader
  logic [15:0]          data_tag_equal [BANKS];      // the same for the bank's output
  logic [2:0]           slot_fresh [BANKS];          // loaded from the bank's output in the cycle before
  logic [84:0]          bank_first  [BANKS];
  logic [31:0]          bank_reader_tag [BANKS];
  logic [BANKS-1:0]     bank_first_bad;      // the head's tag is not the reader's
  logic [BANKS-1:0]     switch_want;
  logic [3:0]           switch_column [BANKS];
  logic [BANKS-1:0]     bank_claim;
  logic [BANKS-1:0]     bank_started;        // claimed by a request in the cycle before
  logic [BANKS-1:0]     bank_held;           // busy, or claimed in the cycle before
  logic [3:0]           start_next;
  logic [15:0]          buffer_any;          // the column has pieces in its bank
  logic                 row_answer;
  logic                 next_row_answer;
  logic                 ahead_pop_late;
  logic [3:0]           row_answer_column;
  logic [15:0]          row_answer_hot;
  ring_entry_t          row_answer_data;
  logic [LANES-1:0]     top_direct;
  logic [LANES-1:0]     top_direct_ok;
  logic                 direct_valid;
  logic [3:0]           direct_column;
  logic [15:0]          direct_hot;
  ring_entry_t          direct_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // A read and a write never meet on one address, because a read only
    // fetches pieces already written and the room flag never lets the writes
    // wrap onto them. Synthesis is told so, which keeps its read-first bypass
    // off the bank's output, and the assertion below checks it.
    (* no_rw_check *)
    ring_entry_t          memory [1 << BANK_LOG2];
    ring_entry_t          read_data;
    logic                 write_enable;
    logic [BANK_LOG2-1:0] write_address;
    ring_entry_t          write_data;
    logic [1:0]           kept;

    // One write port: an answer and a direct piece never meet in one bank.
    // The address is gathered from the bank's own columns with the one-hot
    // column of either writer, which is zero when it does not write.
    always_comb begin
      logic [BANK_LOG2-1:0] answer_place;
      logic [BANK_LOG2-1:0] direct_place;
      answer_place = '0;
      direct_place = '0;
      for (int k = 0; k < 4; k++) begin
        if (row_answer_hot[4*k + b]) answer_place = answer_place | write_place[4*k + b];
        if (direct_hot[4*k + b]) direct_place = direct_place | write_place[4*k + b];
      end
      write_enable  = 1'b0;
      write_address = direct_place;
      write_data    = direct_data;
      if (row_answer && row_answer_column[1:0] == 2'(b)) begin
        write_enable  = 1'b1;
        write_address = answer_place;
        write_data    = row_answer_data;
      end else if (direct_valid && direct_column[1:0] == 2'(b)) begin
        write_enable  = 1'b1;
      end
    end

`ifndef SYNTHESIS
    always @(posedge loop_clk)
      if (write_enable &&
          write_address != (row_answer && row_answer_column[1:0] == 2'(b) ?
                            bank_address(column_class, row_answer_column[3:2], buffer_write[row_answer_column]) :
                            bank_address(column_class, direct_column[3:2], buffer_write[direct_column])))
        $error("next-row bank %0d written at a stale address", b);
`endif

    logic [BANK_LOG2-1:0] read_address;
    assign read_address = bank_address(column_class, bank_column[b][3:2], bank_fetch[b]);

    always_ff @(posedge loop_clk) begin
      if (write_enable) memory[write_address] <= write_data;
      if (bank_issue[b]) read_data <= memory[read_address];
    end

`ifndef SYNTHESIS
    always @(posedge loop_clk)
      if (write_enable && bank_issue[b] && write_address == read_address)
        $error("next-row bank %0d read and written at address %0d in one cycle", b, read_address);
`endif

    assign bank_data[b] = read_data;

    // A read is issued while the queue and the read in flight leave a place
    // free, and only for pieces that have been answered.
    // A clear empties the bank in the same cycle, so it need not stop the read.
    assign bank_issue[b] = !bank_switch[b] && buffer_any[{bank_column[b][3:2], 2'(b)}] &&
                           (bank_count[b] <= 2'd1 || (bank_count[b] == 2'd2 && !bank_inflight[b]));
    assign kept = bank_count[b] - 2'(bank_pop[b]);
    assign bank_nonempty[b] = bank_count[b] != 0;

    logic [2:0] slot_bad;
    for (genvar s = 0; s < 3; s++) begin : g_slot_compare
      assign slot_bad[s] = slot_fresh[b][s] ? !(&data_tag_equal[b]) : !(&slot_tag_equal[b][s]);
    end

    always_comb begin
      case (bank_read_slot[b])
        2'd0:    begin bank_first[b] = bank_head[b][0]; bank_first_bad[b] = slot_bad[0]; end
        2'd1:    begin bank_first[b] = bank_head[b][1]; bank_first_bad[b] = slot_bad[1]; end
        default: begin bank_first[b] = bank_head[b][2]; bank_first_bad[b] = slot_bad[2]; end
      endcase
    end

    // The head queue is a ring of three slots, so that a take moves a pointer
    // and not the entries
    always_ff @(posedge loop_clk) begin
      for (int s = 0; s < 3; s++)
        if (bank_inflight[b] && bank_write_slot[b] == 2'(s)) bank_head[b][s] <= bank_data[b];

      if (clear || bank_switch[b]) begin
        bank_count[b]      <= '0;
        bank_inflight[b]   <= 1'b0;
        bank_write_slot[b] <= '0;
        bank_read_slot[b]  <= '0;
      end else begin
        bank_count[b]    <= kept + 2'(bank_inflight[b]);
        bank_inflight[b] <= bank_issue[b];
        if (bank_inflight[b]) bank_write_slot[b] <= slot_step(bank_write_slot[b], 2'd1);
        bank_read_slot[b] <= slot_step(bank_read_slot[b], 2'(bank_pop[b]));
      end

      if (clear) begin
        bank_column[b] <= 4'(b);
        bank_fetch[b]  <= '0;
      end else if (bank_switch[b]) begin
        bank_column[b] <= bank_switch_column[b];
        bank_fetch[b]  <= buffer_read[bank_switch_column[b]];
      end else if (bank_issue[b]) begin
        bank_fetch[b] <= buffer_step(column_class, bank_fetch[b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Room flags, a cycle old, with margin for the operations chosen since

  always_ff @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      refill_room[l] <= chip_reserved[l] <= (CHIP_LOG2+1)'(CHIP_ROOM);
    end
    ahead_room  <= ahead_fill <= (AHEAD_LOG2+1)'(AHEAD_ROOM);
    read_credit <= reads_out <= 5'(READ_CREDITS);
    // Nothing of the next-stripe ring is left behind the head queue
    stripe_rest_empty <= !(|(right_full & right_stripe)) && ahead_level == 0 && stripe_count == 0 &&
                         stripe_inflight == 0;
  end

  // ---------------------------------------------------------------------------
  // Choice: one operation per cycle, from registered requests only.
  // An operation's counters change a cycle after its choice, so the choice
  // skips the target of the operation chosen in the cycle before.

  logic [LANES-1:0] sel_right;
  logic [LANES-1:0] sel_top;
  logic [LANES-1:0] sel_refill;
  logic [15:0]      sel_row;
  logic             sel_stripe;

  logic [2*LANES-1:0] write_want;
  logic [LANES-1:0]   chip_ok;        // registered from the flags of the next cycle
  logic [LANES-1:0]   refill_want;
  logic [15:0]        row_want;
  logic               stripe_want;
  logic [2*LANES-1:0] write_mask;
  logic               write_turn;     // the slot belongs to the writes in this cycle

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic right_chosen;
      logic top_chosen;
      right_chosen = sel_right[l];
      top_chosen   = sel_top[l];

      chip_wr_valid[l] = 1'b0;
      chip_wr_data[l]  = '0;
      right_release[l] = 1'b0;
      if (right_full[l] && !right_stripe[l] && chip_ok[l] && !right_chosen) begin
        chip_wr_valid[l] = 1'b1;
        chip_wr_data[l]  = {right_marker[l], right_data[l][84], right_data[l][51:0]};
        right_release[l] = 1'b1;
      end

      write_want[2*l]   = right_full[l] && (right_stripe[l] || !chip_ok[l]) && !right_chosen;
      write_want[2*l+1] = top_full[l] && !top_chosen && !top_direct_ok[l];

      refill_want[l] = !spill_empty[l] && refill_room[l] && !sel_refill[l];
    end
    for (int c = 0; c < 16; c++) begin
      row_want[c] = ring_ready[c] && buffer_has_room[c] && !sel_row[c];
    end
    stripe_want = !stripe_empty && ahead_room && !sel_stripe;
  end

  // Every grant is one-hot, found with prefix ORs, so that the choice goes
  // into the one-hot selection registers without an encoder in between.
  function automatic logic [15:0] below(input logic [15:0] request);
    logic [15:0] result;
    for (int k = 0; k < 16; k++) result[k] = |(request & ((16'(1) << k) - 16'(1)));
    return result;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] grant);
    logic [3:0] result;
    result = '0;
    for (int k = 0; k < 16; k++) if (grant[k]) result = result | 4'(k);
    return result;
  endfunction

  logic               write_chosen;
  logic               write_any;
  logic               read_any;
  logic               refill_any;
  logic               row_any;
  logic [2*LANES-1:0] write_grant;
  logic [2*LANES-1:0] write_above;
  logic [LANES-1:0]   refill_grant;
  logic [15:0]        row_grant;

  always_comb begin
    logic [2*LANES-1:0] masked;
    logic [2*LANES-1:0] masked_below;
    logic [2*LANES-1:0] want_below;

    // writes round robin over the eight ports: the lowest wanting port above
    // the last grant, else the lowest of all
    masked       = write_want & write_mask;
    masked_below = (2*LANES)'(below(16'(masked)));
    want_below   = (2*LANES)'(below(16'(write_want)));
    write_any    = |write_want;
    if (|masked) begin
      write_grant = masked & ~masked_below;
      write_above = masked_below;
    end else begin
      write_grant = write_want & ~want_below;
      write_above = want_below;
    end

    // reads in fixed priority: refill, next-row read-ahead, next-stripe read-ahead
    refill_any   = |refill_want;
    row_any      = |row_want;
    refill_grant = refill_want & ~LANES'(below(16'(refill_want)));
    row_grant    = row_want & ~below(row_want);
    read_any     = (refill_any || row_any || stripe_want) && read_credit;

    write_chosen = write_any && write_turn;
  end

  // The slot's side is decided a cycle ahead, so that neither side's grant
  // waits for the other side's want. When both want, the side that waited
  // gets the next cycle. When one side wants, it gets the next cycle, which
  // leaves the slot empty for a cycle when the wanting side changes.
  always_ff @(posedge loop_clk) begin
    logic write_open;
    logic read_open;
    write_open = !clear && request_room && write_turn;
    read_open  = !clear && request_room && read_credit && !write_turn;
    if (clear) begin
      write_mask <= '1;
      write_turn <= 1'b1;
    end else begin
      if (write_any && read_any) begin
        if (request_room) write_turn <= !write_turn;
      end else if (write_any) begin
        write_turn <= 1'b1;
      end else if (read_any) begin
        write_turn <= 1'b0;
      end
      if (request_room && write_chosen) write_mask <= write_above;
    end
    for (int l = 0; l < LANES; l++) begin
      sel_right[l]  <= write_open && write_grant[2*l];
      sel_top[l]    <= write_open && write_grant[2*l+1];
      sel_refill[l] <= read_open && refill_grant[l];
    end
    sel_row    <= read_open && !refill_any ? row_grant : '0;
    sel_stripe <= read_open && !refill_any && !row_any && stripe_want;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: take the piece, update counters and the spill and stripe rings

  // Ring bases as constant tables, so that no adder follows the lane or column
  function automatic logic [19:0] spill_base(input logic [1:0] lane);
    logic [19:0] base;
    base = SPILL_BASE;
    for (int k = 0; k < LANES; k++) if (lane == 2'(k)) base = SPILL_BASE + 20'(SPILL_WORDS * k);
    return base;
  endfunction

  // Next-row ring bases for the column count, kept in registers
  logic [19:0] ring_base [16];
  logic [19:0] top_base  [LANES];    // ring base of the piece in each top port register

  for (genvar c = 0; c < 16; c++) begin : g_ring_base
    localparam logic [19:0] BASE0 = ROW_BASE + 20'(3 * PIECES_2 * c);
    localparam logic [19:0] BASE1 = ROW_BASE + 20'(3 * PIECES_4 * c);
    localparam logic [19:0] BASE2 = ROW_BASE + 20'(3 * PIECES_8 * c);
    localparam logic [19:0] BASE3 = ROW_BASE + 20'(3 * PIECES_16 * c);
    always_ff @(posedge loop_clk) begin
      case (column_class)
        2'd0:    ring_base[c] <= BASE0;
        2'd1:    ring_base[c] <= BASE1;
        2'd2:    ring_base[c] <= BASE2;
        default: ring_base[c] <= BASE3;
      endcase
    end
  end

  logic        stage_valid;
  logic        stage_row;          // offset comes from the row ring table
  logic        stage_row_write;
  logic [1:0]  stage_kind;
  logic [5:0]  stage_tag;
  logic        stage_tagged;
  logic [3:0]  stage_column;
  logic [19:0] stage_base;
  logic [19:0] stage_offset;
  logic [85:0] stage_data;
  logic        stage_write_used;   // the column's offsets have been written since the clear
  logic        stage_read_used;
  logic [15:0] row_write_used;
  logic [15:0] row_read_used;

  // The used bits are looked up here, with the operation in stage 3 passed
  // around them, so that stage 3 starts from the table read alone.
  logic [15:0] stage_column_hot;

  always_ff @(posedge loop_clk) begin
    logic [15:0] column;
    column = sel_row;
    for (int l = 0; l < LANES; l++) if (sel_top[l]) column = column | top_column_hot[l];
    stage_column_hot <= column;
    stage_write_used <= |(row_write_used & column) || (stage_row_write && |(stage_column_hot & column));
    stage_read_used  <= |(row_read_used & column) ||
                        (stage_valid && stage_row && stage_kind == REQ_READ && |(stage_column_hot & column));
  end

  // The chosen operation is gathered from the one-hot selection registers
  // with ORs, because at most one of them is set.
  logic [15:0] top_hot;            // column of the chosen top piece
  logic        top_ring_full;
  logic        right_stripe_chosen;
  logic        right_spill_chosen;

  always_comb begin
    top_hot = '0;
    for (int l = 0; l < LANES; l++) if (sel_top[l]) top_hot = top_hot | top_column_hot[l];
    top_ring_full       = |(ring_full & top_hot);
    right_stripe_chosen = |(sel_right & right_stripe);
    right_spill_chosen  = |(sel_right & ~right_stripe);
  end

  always_ff @(posedge loop_clk) begin
    logic        spill_ok;
    logic [3:0]  column;
    logic [19:0] base;
    logic [19:0] offset;
    logic [85:0] data;
    logic [1:0]  refill_lane;

    spill_ok    = |(sel_right & ~right_stripe & ~spill_full);
    column      = index_of(sel_row);
    refill_lane = 2'(index_of(16'(sel_refill)));
    base        = right_stripe_chosen || sel_stripe ? STRIPE_BASE : '0;
    offset      = right_stripe_chosen ? stripe_write : sel_stripe ? stripe_read : '0;
    data        = '0;
    for (int l = 0; l < LANES; l++) begin
      if ((sel_right[l] && !right_stripe[l]) || sel_refill[l]) base = base | spill_base(2'(l));
      if (sel_top[l]) begin
        base   = base | top_base[l];
        column = column | top_column[l];
        data   = data | {1'b0, top_data[l][84:0]};
      end
      if (sel_right[l]) data = data | {right_marker[l], right_data[l][84:0]};
      if (sel_right[l] && !right_stripe[l]) offset = offset | 20'(spill_write[l]);
      if (sel_refill[l]) offset = offset | 20'(spill_read[l]);
    end
    for (int c = 0; c < 16; c++) if (sel_row[c]) base = base | ring_base[c];

    stage_valid     <= !clear && ((right_stripe_chosen && !stripe_full) || spill_ok ||
                                  (|sel_top && !top_ring_full) || |sel_refill || |sel_row || sel_stripe);
    stage_row       <= |sel_top || |sel_row;
    stage_row_write <= !clear && |sel_top && !top_ring_full;
    stage_kind      <= |sel_right || |sel_top ? REQ_WRITE : REQ_READ;
    stage_tagged    <= |sel_refill || |sel_row || sel_stripe;
    stage_tag       <= {|sel_row ? TAG_ROW : sel_stripe ? TAG_STRIPE : TAG_REFILL,
                        |sel_row ? index_of(sel_row) : {2'b00, refill_lane}};
    stage_column    <= column;
    stage_base      <= base;
    stage_offset    <= offset;
    stage_data      <= data;
  end

  // A top piece goes straight into its column's buffer while the column's
  // ring is empty and no read of it is in flight, so that small runs never
  // pass through the SRAM. One piece per cycle, lowest lane first, and never
  // against an answer for the same bank. The column's flags are looked up
  // into a register per port first; they are a cycle old, which is safe
  // because a port takes its next piece two cycles after the last one left.
  // Whether the next cycle's answer goes to the port's bank is folded into a
  // second flag per port, from the tag leaving its FIFO (below).
  logic [LANES-1:0] answer_meets_top_next;
  logic [LANES-1:0] top_direct_free;    // top_direct_ok and no answer for the same bank

  always_ff @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic held_ok;
      logic new_ok;
      held_ok = !ring_ready[top_column[l]] && buffer_settled[top_column[l]] && buffer_has_room[top_column[l]];
      new_ok  = !ring_ready[top_in_column[l]] && buffer_settled[top_in_column[l]] &&
                buffer_has_room[top_in_column[l]];
      top_direct_ok[l] <= top_full[l] ? held_ok : new_ok;
      top_direct_free[l] <= (top_full[l] ? held_ok : new_ok) && !answer_meets_top_next[l];
    end
  end

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      top_direct[l] = 1'b0;
      if (!taken && top_full[l] && !sel_top[l] && top_direct_free[l]) begin
        top_direct[l] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  // Releases of the port registers
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      top_release[l] = sel_top[l] || top_direct[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: next-row ring offsets in distributed RAM, one read-modify-write
  // per cycle. Fullness is counted in stage 2, so the offsets need no lap bit.

  // Each offset is stored with a flag that it is the ring's last piece. The
  // flag is worked out beside the adder from the offset before the step, so
  // that the step after the table read selects on a stored bit and never
  // compares the offset it has just read.
  logic [16:0] row_write_table [16];
  logic [16:0] row_read_table  [16];
  logic [16:0] row_write_now;        // last-piece flag and offset
  logic [16:0] row_read_now;

  function automatic logic [16:0] row_step(input logic [16:0] entry, input logic [15:0] before_last);
    return entry[16] ? '0 : {entry[15:0] == before_last, entry[15:0] + 16'd3};
  endfunction

  assign row_write_now = stage_write_used ? row_write_table[stage_column] : '0;
  assign row_read_now  = stage_read_used ? row_read_table[stage_column] : '0;

  always_ff @(posedge loop_clk) begin
    if (stage_row_write)
      row_write_table[stage_column] <= row_step(row_write_now, ring_before_last);
    if (stage_valid && stage_row && stage_kind == REQ_READ)
      row_read_table[stage_column] <= row_step(row_read_now, ring_before_last);
  end

  always_ff @(posedge loop_clk) begin
    if (clear) begin
      row_write_used <= '0;
      row_read_used  <= '0;
    end else begin
      if (stage_row_write) row_write_used[stage_column] <= 1'b1;
      if (stage_valid && stage_row && stage_kind == REQ_READ) row_read_used[stage_column] <= 1'b1;
    end
  end

  logic        request_valid;
  logic        request_tagged;
  logic [5:0]  request_tag;
  request_t    request;

  always_ff @(posedge loop_clk) begin
    logic [19:0] offset;
    offset = stage_offset;
    if (stage_row) offset = 20'(stage_kind == REQ_WRITE ? row_write_now[15:0] : row_read_now[15:0]);

    request_valid  <= !clear && stage_valid;
    request_tagged <= stage_tagged;
    request_tag    <= stage_tag;
    request.kind   <= stage_kind;
    request.addr   <= stage_base + offset;
    request.data   <= stage_data;
  end

  // ---------------------------------------------------------------------------
  // Crossing into sram_clk

  logic       request_write;
  logic       tag_wr_valid;
  logic       tag_rd_valid;
  logic       tag_rd_ready;
  logic [5:0] tag_rd_data;

  assign request_write = request_valid && !clear;
  assign tag_wr_valid  = request_write && request_tagged;

  // The read credits bound the tag, request and response FIFOs
  /* verilator lint_off UNUSEDSIGNAL */
  logic       tag_wr_ready;
  logic [4:0] tag_level;
  logic       request_wr_ready;
  logic [4:0] request_wr_level;
  logic [4:0] request_rd_level;
  logic       response_wr_ready;
  logic [4:0] response_wr_level;
  logic [4:0] response_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH(6), .DEPTH_LOG2(4)) tag_fifo (
    .clk(loop_clk), .reset(clear),
    .wr_valid(tag_wr_valid), .wr_ready(tag_wr_ready), .wr_data(request_tag),
    .rd_valid(tag_rd_valid), .rd_ready(tag_rd_ready), .rd_data(tag_rd_data),
    .level(tag_level)
  );

  always_ff @(posedge loop_clk) request_room <= !clear && request_wr_level <= 5'd11;

  logic     sram_request_valid;
  logic     sram_request_take;
  request_t sram_request;

  async_fifo #(.WIDTH($bits(request_t)), .DEPTH_LOG2(4)) request_fifo (
    .wr_clk(loop_clk), .wr_reset(loop_reset),
    .wr_valid(request_write), .wr_ready(request_wr_ready), .wr_data(request),
    .wr_level(request_wr_level),
    .rd_clk(sram_clk), .rd_reset(sram_reset),
    .rd_valid(sram_request_valid), .rd_ready(sram_request_take), .rd_data(sram_request),
    .rd_level(request_rd_level)
  );

  logic        sram_response_valid;
  logic [86:0] sram_response;
  logic        response_valid;
  logic        response_take;
  logic [86:0] response_data;

  async_fifo #(.WIDTH(87), .DEPTH_LOG2(4), .READY_STAGE(1'b1)) response_fifo (
    .wr_clk(sram_clk), .wr_reset(sram_reset),
    .wr_valid(sram_response_valid), .wr_ready(response_wr_ready), .wr_data(sram_response),
    .wr_level(response_wr_level),
    .rd_clk(loop_clk), .rd_reset(loop_reset),
    .rd_valid(response_valid), .rd_ready(response_take), .rd_data(response_data),
    .rd_level(response_rd_level)
  );

  // ---------------------------------------------------------------------------
  // Responses, routed by their tags one cycle after they leave the FIFO

  logic        dropping;
  logic        answer_valid;
  logic [1:0]  answer_kind;
  logic [3:0]  answer_index;
  logic [86:0] answer;
  logic [31:0] answer_tag;
  logic        answer_poison;

  assign dropping      = drop_count != 0;
  assign response_take = response_valid && (dropping || tag_rd_valid);
  assign tag_rd_ready  = response_valid && !dropping && tag_rd_valid;


  always_ff @(posedge loop_clk) begin
    answer_valid <= !clear && tag_rd_ready;
    answer_kind  <= tag_rd_data[5:4];
    answer_index <= tag_rd_data[3:0];
    answer       <= response_data;
  end

  assign answer_tag    = answer[83:52];
  assign answer_poison = answer[86] || answer[84];

  // Next-row pieces go into their column's bank with their tag, which the
  // reader checks. A next-stripe piece whose tag differs from the one before
  // it starts a new destination row.
  // Next-row answers wait one more cycle, so that the direct path can check
  // the bank against a register.
  assign next_row_answer = answer_valid && answer_kind == TAG_ROW;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] bank;
      bank = top_full[l] ? top_column[l][1:0] : top_in_column[l][1:0];
      answer_meets_top_next[l] = !clear && tag_rd_ready && tag_rd_data[5:4] == TAG_ROW &&
                                 tag_rd_data[1:0] == bank;
    end
  end

  always_ff @(posedge loop_clk) begin
    row_answer        <= !clear && next_row_answer;
    row_answer_column <= answer_index;
    row_answer_hot    <= !clear && next_row_answer ? 16'(1) << answer_index : '0;
    row_answer_data   <= {answer_poison, answer_tag, answer[51:0]};
  end

  // The direct piece is written a cycle after its choice, together with the
  // answer that the choice was checked against. Its data is gathered in the
  // write cycle from the lane's port register, which still holds the piece
  // because an emptied register loads only at the end of that cycle. This
  // keeps the choice off the 85 data flops.
  logic [LANES-1:0] direct_lane;

  always_ff @(posedge loop_clk) begin
    logic [3:0]  column;
    logic [15:0] column_hot;
    column     = '0;
    column_hot = '0;
    // top_direct is one-hot
    for (int l = 0; l < LANES; l++) begin
      if (top_direct[l]) begin
        column     = column | top_column[l];
        column_hot = column_hot | top_column_hot[l];
      end
    end
    direct_valid  <= !clear && |top_direct;
    direct_lane   <= top_direct;
    direct_column <= column;
    direct_hot    <= clear ? '0 : column_hot;
  end

  always_comb begin
    direct_data = '0;
    for (int l = 0; l < LANES; l++) if (direct_lane[l]) direct_data = direct_data | top_data[l][84:0];
  end

  logic        stripe_seen;
  logic [31:0] stripe_last_tag;

  always_ff @(posedge loop_clk) begin
    if (clear) stripe_seen <= 1'b0;
    else if (ahead_wr_valid) stripe_seen <= 1'b1;
    if (ahead_wr_valid) stripe_last_tag <= answer_tag;
  end

  assign ahead_wr_valid = answer_valid && answer_kind == TAG_STRIPE;
  assign ahead_wr_data  = {!stripe_seen || answer_tag != stripe_last_tag, answer_poison, answer_tag, answer[51:0]};

  // Refills reach the chip FIFO only while its chip path is closed. The
  // answer's lane is decoded with the answer register, which keeps the
  // decoder off the enables of the lane's EBRs.
  logic [LANES-1:0] refill_answer;
  always_ff @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      refill_answer[l] <= !clear && tag_rd_ready && tag_rd_data[5:4] == TAG_REFILL &&
                          tag_rd_data[1:0] == 2'(l);
    end
  end

  // The chip FIFO write port is shared by the chip path and refills
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      chip_fifo_write[l] = chip_wr_valid[l] || refill_answer[l];
      chip_fifo_data[l]  = refill_answer[l] ?
                           {answer[MARKER_BIT], answer_poison, answer[51:0]} : chip_wr_data[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge closed in the next cycle. Every later read of the subfield's
  // pieces is chosen after their writes, or waits for them on chip, so no
  // write has to reach the SRAM first.

  logic [LANES-1:0] ack_pending;

  always_ff @(posedge loop_clk) begin
    logic [LANES-1:0] pending_now;
    pending_now = ack_pending | closed;
    if (clear) begin
      ack_pending      <= '0;
      closed_ack_valid <= 1'b0;
      closed_ack_lane  <= '0;
    end else begin
      if (!closed_ack_valid || closed_ack_ready) begin
        closed_ack_valid <= |pending_now;
        for (int l = LANES - 1; l >= 0; l--) begin
          if (pending_now[l]) closed_ack_lane <= 2'(l);
        end
        pending_now = pending_now & (pending_now - 1'b1);
      end
      ack_pending <= pending_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment outputs. Each stream is put into a two-entry head buffer,
  // whose head register is the port, and a lane's ready ends in that buffer.
  // The choices below see only the buffer's registered room.

  logic [LANES-1:0]  seg3_put;
  logic [LANES-1:0]  seg1_next_last;
  logic [LANES-1:0]  seg1_next_empty;
  logic [52:0]       seg1_next     [LANES];
  logic [LANES-1:0]  seg3_next_last;
  logic [LANES-1:0]  seg3_next_empty;
  logic [52:0]       seg3_next     [LANES];
  logic [LANES-1:0]  load1;
  logic [LANES-1:0]  seg1_load;
  logic [LANES-1:0]  load3;

  for (genvar l = 0; l < LANES; l++) begin : g_outputs
    logic [52:0] seg1_body;
    logic [52:0] seg3_body;

    head_buffer #(.WIDTH(55)) seg1_buffer (
      .clk      (loop_clk),
      .reset    (clear),
      .in_valid (seg1_load[l]),
      .in_ready (load1[l]),
      .in_data  ({seg1_next_empty[l], seg1_next_last[l], seg1_next[l]}),
      .out_valid(seg1_valid[l]),
      .out_ready(seg1_ready[l]),
      .out_data ({seg1_empty[l], seg1_last[l], seg1_body})
    );

    head_buffer #(.WIDTH(55)) seg3_buffer (
      .clk      (loop_clk),
      .reset    (clear),
      .in_valid (seg3_put[l]),
      .in_ready (load3[l]),
      .in_data  ({seg3_next_empty[l], seg3_next_last[l], seg3_next[l]}),
      .out_valid(seg3_valid[l]),
      .out_ready(seg3_ready[l]),
      .out_data ({seg3_empty[l], seg3_last[l], seg3_body})
    );

    assign seg1_piece[l] = {11'd0, seg1_body[52], sf_stripe[l], sf_row[l], seg1_body[51:0]};
    assign seg3_piece[l] = {11'd0, seg3_body[52], sf_stripe[l], sf_row[l], seg3_body[51:0]};
  end

  // Next-row runs: per column a FIFO of two (tag, pieces) in distributed RAM,
  // one table per place of the FIFO, so that the request's column addresses
  // both at once and the column's head bit only picks between them
  logic [45:0] run_first  [16];
  logic [45:0] run_second [16];
  logic [15:0] run_head;
  logic [15:0] run_tail;
  logic [1:0]  run_count [16];
  logic [15:0] run_any;          // the column has a run
  logic        seg1_open;        // ports open and no run waits to be queued


  // Run pushes go through a register: the lowest lane with a run is picked,
  // and the run is written a cycle later.
  logic        run_pick;
  logic [1:0]  run_pick_lane;
  logic [3:0]  run_push_column;
  logic [45:0] run_push_entry;

  always_comb begin
    run_pick      = 1'b0;
    run_pick_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (run_pending[l]) begin
        run_pick      = 1'b1;
        run_pick_lane = 2'(l);
      end
    end
  end

  // Worked out a cycle ahead from the runs that closed lanes leave; a clear
  // empties them all. The port terms of hold are folded in here, so that the
  // request's ready has a register of its own beside the request logic.
  always_ff @(posedge loop_clk) begin
    logic [LANES-1:0] waiting;
    for (int l = 0; l < LANES; l++)
      waiting[l] = (closed[l] && up_count[l] != 0) || (run_pending[l] && !(run_pick && run_pick_lane == 2'(l)));
    seg1_open <= !(loop_reset || sram_in_reset || job_start) && (clear || (!(|waiting) && !run_pick));
  end

  always_ff @(posedge loop_clk) begin
    run_push        <= !clear && run_pick;
    run_push_column <= run_pending_column[run_pick_lane];
    run_push_entry  <= {run_pending_tag[run_pick_lane], run_pending_pieces[run_pick_lane]};
  end

  always_ff @(posedge loop_clk) begin
    if (run_push && run_count[run_push_column] != 2'd2) begin
      if (run_tail[run_push_column]) run_second[run_push_column] <= run_push_entry;
      else run_first[run_push_column] <= run_push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Segment 1 requests. The column's oldest run gives the number of next-row
  // pieces at once; its tag is compared a cycle later, and every piece's own
  // tag is compared as it is streamed.

  logic        seg1_take;
  logic [45:0] seg1_run;
  logic        seg1_has_run;
  logic        seg1_stripe_part;
  logic        run_check;
  logic [31:0] run_check_tag;
  logic [31:0] run_check_reader;

  // The current-cycle terms come from copies of their own, so their
  // registers can sit beside this logic rather than with the manager's
  // wide reset and job-start nets.
  assign req1_ready       = seg1_open && !seg1_loop_reset && !seg1_job_start && |(lane_idle & req1_lane_hot);
  assign seg1_take        = req1_valid && req1_ready;
  assign seg1_run         = run_head[req1_column] ? run_second[req1_column] : run_first[req1_column];
  assign seg1_has_run     = run_any[req1_column];
  assign seg1_stripe_part = req1_column == 0 && req1_stripe != 0;
  assign stripe_start     = seg1_take && seg1_stripe_part;

  always_ff @(posedge loop_clk) begin
    run_check        <= !clear && seg1_take && seg1_has_run;
    run_check_tag    <= seg1_run[45:14];
    run_check_reader <= {req1_stripe, req1_row};
  end

  // Next-stripe part: one reader at a time, deciding on the head queue. The
  // head's last piece of a row is known from the first flag of the entry
  // behind it, or from an empty ring once nothing is left behind the head.
  // Only the reader is in S_STRIPE, because a column-0 subfield starts its
  // segment 1 only after the one below it has closed.
  logic [LANES-1:0] stripe_lanes;
  logic        ahead_reading;
  logic        ahead_match;
  logic        ahead_compared;
  logic        ahead_older;
  logic        ahead_known;
  logic        ahead_is_last;
  logic        ahead_take;
  logic        ahead_drop;
  logic        ahead_end;

  assign ahead_compared = ahead_count != 0 && ahead_slot_compared[ahead_read_slot];
  assign ahead_match   = ahead_compared && ahead_slot_equal[ahead_read_slot];
  assign ahead_older   = ahead_compared && ahead_slot_older[ahead_read_slot];
  assign ahead_known   = ahead_count >= 2'd2 || stripe_rest_empty;
  assign ahead_is_last = ahead_count >= 2'd2 ? ahead_head[1][85] : 1'b1;
  always_comb
    for (int l = 0; l < LANES; l++) stripe_lanes[l] = state[l] == S_STRIPE;

  assign ahead_reading = |stripe_lanes;
  assign ahead_take    = |(stripe_lanes & load1) && ahead_match && ahead_known;
  assign ahead_drop    = ahead_reading && ahead_older;
  assign ahead_end     = ahead_reading &&
                         ((ahead_take && ahead_is_last) ||
                          (ahead_count != 0 ? ahead_compared && !ahead_match && !ahead_older : stripe_rest_empty));
  assign ahead_pop     = ahead_take || ahead_drop;

  // Next-row part: the bank of the column streams to at most one lane
  logic [LANES-1:0] row_bank_mine;
  logic [LANES-1:0] row_bank_ready;
  logic [LANES-1:0] row_take;

  for (genvar l = 0; l < LANES; l++) begin : g_row_read
    // a claimed bank holds its reader's column and never switches
    assign row_bank_ready[l] = row_bank_mine[l] && |(lane_bank_hot[l] & bank_nonempty);
    assign row_take[l]       = state[l] == S_ROW && row_bank_ready[l] && load1[l];
    assign seg1_load[l]      = row_take[l] || (stripe_lanes[l] && ahead_take) ||
                               (state[l] == S_LAST1 && load1[l]);
  end

  // A lane with a next-row part claims its column's bank in the request
  // cycle when the bank is free and already holds the column.
  logic [1:0] start_bank;
  logic       start_bank_free;
  assign start_bank      = req1_column[1:0];
  assign start_bank_free = !bank_held[start_bank] && bank_column[start_bank][3:2] == req1_column[3:2] &&
                           !bank_switch[start_bank];

  // Claims: in the request cycle, or later by a lane that waits in its
  // next-row part for its bank
  logic             start_claim;
  logic [LANES-1:0] late_claim;
  logic [3:0]       late_next [LANES];   // the column that reads a lane's bank after it

  always_ff @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++)
      late_next[l] <= next_reader_column(seg1_take && req1_lane_hot[l] ? req1_column : sf_column[l]);
  end

  assign start_claim = seg1_take && seg1_has_run && start_bank_free;

  // A claim in the request cycle marks the bank as held through its own
  // register and sets bank_busy a cycle later, which keeps the request off
  // the bank's busy flag and its next reader.
  assign bank_held = bank_busy | bank_started;

  always_ff @(posedge loop_clk) begin
    for (int b = 0; b < BANKS; b++) bank_started[b] <= !clear && start_claim && start_bank == 2'(b);
    start_next <= next_reader_column(req1_column);
  end

  // Each lane also keeps its own copy of its hold on the bank, so that its
  // takes do not look up the bank's reader through its column.
  always_ff @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (clear) row_bank_mine[l] <= 1'b0;
      else if ((start_claim && req1_lane_hot[l]) || late_claim[l]) row_bank_mine[l] <= 1'b1;
      else if (row_take[l] && row_left[l] == 14'd1) row_bank_mine[l] <= 1'b0;
    end
  end

  // At most one claim per bank, because one column has one reader at a
  // time, so the claim's values are gathered with ORs. A free bank loads its
  // reader's tag in every cycle and keeps it from the cycle of the claim on,
  // so the claim does not enable it. The request's tag is picked whenever the
  // request names the bank's column, taken or not, and a late claim of that
  // bank waits in such a cycle. Both would name the same column, so this
  // never happens in a legal sequence, and it keeps the request off the late
  // claim.
  logic [31:0]      claim_tag  [BANKS];
  logic [BANKS-1:0] late_claimed;
  logic [3:0]       late_claim_next [BANKS];
  logic [BANKS-1:0] requested;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      requested[b]  = req1_valid && start_bank == 2'(b) && bank_column[b][3:2] == req1_column[3:2];
      late_claimed[b]    = 1'b0;
      late_claim_next[b] = '0;
      claim_tag[b]  = requested[b] ? {req1_stripe, req1_row} : '0;
    end
    late_claim = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic open;
      open = !bank_held[b] && !bank_switch[b] && !requested[b];
      for (int l = 0; l < LANES; l++) begin
        if (lane_bank_hot[l][b] && state[l] == S_ROW && open && bank_column[b][3:2] == sf_column[l][3:2]) begin
          late_claim[l]      = 1'b1;
          late_claimed[b]    = 1'b1;
          late_claim_next[b] = late_claim_next[b] | late_next[l];
          claim_tag[b]       = claim_tag[b] | {sf_stripe[l], sf_row[l]};
        end
      end
    end
    for (int b = 0; b < BANKS; b++) bank_claim[b] = late_claimed[b] || (start_claim && start_bank == 2'(b));
  end

  // The slot tags are compared with the reader's tag a pair of bits at a
  // time into registers, against the tag that the reader will hold in the
  // next cycle, so that a take reduces registered equalities instead of
  // comparing 32 bits. The bank's output is compared in the cycle before it
  // loads a slot, and a slot loaded in the cycle before uses that result,
  // which keeps the slow output of the EBR one LUT from its flip-flops. A free
  // bank takes its reader's tag from the claim, as in the updates below.
  for (genvar b = 0; b < BANKS; b++) begin : g_slot_tag
    logic [31:0] reader_next;
    assign reader_next = !clear && !bank_held[b] ? claim_tag[b] : bank_reader_tag[b];

    always_ff @(posedge loop_clk)
      for (int k = 0; k < 16; k++) data_tag_equal[b][k] <= bank_data[b][52 + 2*k +: 2] == reader_next[2*k +: 2];

    for (genvar s = 0; s < 3; s++) begin : g_slot
      always_ff @(posedge loop_clk) begin
        slot_fresh[b][s] <= bank_inflight[b] && bank_write_slot[b] == 2'(s);
        for (int k = 0; k < 16; k++)
          slot_tag_equal[b][s][k] <= bank_head[b][s][52 + 2*k +: 2] == reader_next[2*k +: 2];
      end
    end
  end

`ifndef SYNTHESIS
  logic slot_tag_checked;
  always_ff @(posedge loop_clk) slot_tag_checked <= 1'b1;
  always @(posedge loop_clk)
    if (slot_tag_checked)
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < 3; s++)
          if ((slot_fresh[b][s] ? &data_tag_equal[b] : &slot_tag_equal[b][s]) !=
              (bank_head[b][s][83:52] == bank_reader_tag[b]))
            $error("bank %0d slot %0d tag equality out of step with its slot and reader", b, s);
`endif

  always_comb begin
    bank_pop = '0;
    for (int l = 0; l < LANES; l++) if (row_take[l]) bank_pop = bank_pop | lane_bank_hot[l];
  end

  // Takes reach the counters a cycle late, to keep the request paths short
  always_ff @(posedge loop_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      streamed_late[b]   <= !clear && bank_pop[b];
      streamed_column[b] <= bank_column[b];
    end
    ahead_pop_late <= !clear && ahead_pop;
  end

  // ---------------------------------------------------------------------------
  // Generation match for segment 3: the oldest tag of the source queue must
  // be the destination's left neighbor. Each lane has its own comparator.

  // Every lane's tag is compared with the oldest tag of every queue in each
  // cycle, so that a waiting lane starts in the cycle after its seg3_req or
  // its neighbor's generation arrives. A match is a cycle old after the lane's
  // own tag changes, which is safe because a lane reaches S_WAIT3 two cycles
  // after its seg1_req at the earliest.
  logic [LANES-1:0] queue_busy;
  logic [LANES-1:0] gen_match [LANES];
  logic [LANES-1:0] start3;

  always_ff @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++)
      for (int q = 0; q < LANES; q++)
        gen_match[l][q] <= !clear && !sf_first_column[l] && gen_held[q] && gen_head[q] == sf_left[l];
  end

  // Readers of the direct queues, per lane and queue. A take ANDs only
  // registers: the queue that the lane streams (S_DIRECT), or for a lane in
  // S_WAIT3 outside the first column, the queue that its seg3_req names
  // while no other lane streams it, with the generation match. The masks and
  // the S_WAIT3 flag are registered from the next values of the state and
  // the request. The flag stays a register of its own, because its next
  // value waits for the segment-1 takes.
  logic [LANES-1:0] streaming    [LANES];
  logic [LANES-1:0] request_open [LANES];
  logic [LANES-1:0] wait3;
  logic [LANES-1:0] reading      [LANES];  // the lane may take from the queue in this cycle

  // Two lanes never match one queue, because its oldest tag names one destination
  for (genvar l = 0; l < LANES; l++) begin : g_start3
    assign start3[l]  = wait3[l] && |(request_open[l] & gen_match[l]);
    assign reading[l] = streaming[l] | (wait3[l] ? request_open[l] & gen_match[l] : '0);
  end

  // Direct queue reads: each queue has at most one reader. The head is the
  // last piece when the entry behind it is the marker, and both leave together.
  logic [LANES-1:0] direct_take;
  logic [LANES-1:0] direct_last;
  logic [LANES-1:0] direct_empty;

  logic [53:0]      head_first  [LANES];

  for (genvar q = 0; q < LANES; q++) begin : g_heads
    assign head_first[q] = head_entry[q][head_read_slot[q]];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_direct
    assign direct_empty[l] = |(head_marker & source_hot[l]);
    assign direct_last[l]  = |((head_marker | head_marker2) & source_hot[l]);
    assign direct_take[l]  = load3[l] && |(reading[l] & head_ready);
  end

  // A queue is taken when its reader has room, seen from the queue's side,
  // so the take is not gathered from the lanes' takes. The size of a pop
  // comes from the queue's own flags.
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      logic room;
      room = 1'b0;
      for (int l = 0; l < LANES; l++) room = room || (reading[l][q] && load3[l]);
      head_taken[q]   = head_ready[q] && room;
      head_pop[q]     = !head_taken[q] ? 2'd0 : (head_marker[q] || !head_marker2[q]) ? 2'd1 : 2'd2;
      gen_rd_ready[q] = head_taken[q] && (head_marker[q] || head_marker2[q]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream state of each lane

  stream_state_t state_next [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_state
    logic seg1_start;
    logic stripe_done;

    assign seg1_start  = seg1_take && req1_lane_hot[l];
    assign stripe_done = ahead_end && stripe_lanes[l];

    always_comb begin
      state_next[l] = state[l];
      if (clear || closed[l]) begin
        state_next[l] = S_IDLE;
      end else begin
        case (state[l])
          S_IDLE:
            if (seg1_start) begin
              if (seg1_stripe_part) state_next[l] = S_STRIPE;
              else if (!seg1_has_run) state_next[l] = S_LAST1;
              else state_next[l] = S_ROW;
            end
          S_STRIPE:
            if (stripe_done) begin
              if (row_left[l] != 0) state_next[l] = S_ROW;
              else if (ahead_take) state_next[l] = S_WAIT3;
              else state_next[l] = S_LAST1;
            end
          S_ROW:
            if (row_take[l] && row_left[l] == 14'd1) state_next[l] = S_WAIT3;
          S_LAST1:
            if (load1[l]) state_next[l] = S_WAIT3;
          S_WAIT3:
            if (sf_first_column[l]) begin
              if (own_done[l] && load3[l]) state_next[l] = S_DONE;
            end else if (start3[l]) begin
              if (direct_take[l] && direct_last[l]) state_next[l] = S_DONE;
              else state_next[l] = S_DIRECT;
            end
          S_DIRECT:
            if (direct_take[l] && direct_last[l]) state_next[l] = S_DONE;
          default: ;
        endcase
      end
    end

    always_ff @(posedge loop_clk) begin
      if (clear || closed[l]) lane_idle[l] <= 1'b1;
      else if (seg1_start) lane_idle[l] <= 1'b0;
      state[l] <= state_next[l];
    end

    // The next-stripe part leads to S_WAIT3 only in the first column
    always_ff @(posedge loop_clk)
      wait3[l] <= !clear && !closed[l] && !sf_first_column[l] &&
                  ((state[l] == S_WAIT3 && !start3[l]) || (state[l] == S_LAST1 && load1[l]) ||
                   (row_take[l] && row_left[l] == 14'd1));
  end

  // Segment-3 requests and the reader masks. A queue is busy while a lane
  // streams it, and its reader ends with the take that pops the marker, the
  // queue's generation pop, whether it streamed or had just started.
  // request_open takes queue_busy of this cycle, a cycle old when it is
  // used. A start can only follow a generation match, which lags the
  // generation pop by a cycle as well, and no lane matches the generation
  // that another lane has just started on, so this costs no cycle and
  // admits no second reader. The assertion below holds the starts and takes
  // to the registers that they stand for.
  assign req3_ready = !hold && !has_req3[req3_dest_lane];

`ifndef SYNTHESIS
  always @(posedge loop_clk)
    if (req3_valid && req3_dest_hot != 4'(1) << req3_dest_lane)
      $error("segment-3 request's one-hot lane out of step with its lane");
`endif

  always_ff @(posedge loop_clk) begin
    logic [LANES-1:0] request_next;
    logic [LANES-1:0] source_next [LANES];

    for (int q = 0; q < LANES; q++) begin
      logic started;
      started = 1'b0;
      for (int l = 0; l < LANES; l++) started = started || (wait3[l] && request_open[l][q] && gen_match[l][q]);
      queue_busy[q] <= !clear && !gen_rd_ready[q] && (queue_busy[q] || started);
    end

    // A lane that already has a request refuses the next one, so the take
    // for lane l is the request naming l while l has none, with hold.
    for (int l = 0; l < LANES; l++) begin
      logic taken;
      taken           = req3_valid && req3_dest_hot[l] && !hold && !has_req3[l];
      request_next[l] = !(clear || closed[l]) && (has_req3[l] || taken);
      source_next[l]  = taken ? LANES'(1) << req3_source_lane : source_hot[l];
      if (taken) source[l] <= req3_source_lane;

      has_req3[l]     <= request_next[l];
      source_hot[l]   <= source_next[l];
      request_open[l] <= request_next[l] ? source_next[l] & ~queue_busy : '0;
      streaming[l]    <= clear || closed[l] ? '0 : reading[l] & ~gen_rd_ready;
    end
  end

`ifndef SYNTHESIS
  always @(posedge loop_clk)
    if (!clear)
      for (int l = 0; l < LANES; l++) begin
        logic start;
        start = has_req3[l] && state[l] == S_WAIT3 && |(gen_match[l] & source_hot[l] & ~queue_busy);
        if (start3[l] != start ||
            direct_take[l] != ((state[l] == S_DIRECT || start) && load3[l] && |(head_ready & source_hot[l])))
          $error("segment-3 start or take of lane %0d out of step with its state", l);
      end
`endif

  // Bank claims: a lane in its next-row part holds its column's bank, and
  // moves the bank to its column first when the bank holds another one. Above
  // four columns a free bank moves ahead to the column that will read it next,
  // the column four to the right, so that its head is loaded in time.
  // The move is decided a cycle ahead. It is not made in the cycle after a
  // claim or another move, because the bank's column was still changing when
  // it was decided.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      switch_want[b]   = !bank_held[b] && bank_column[b] != bank_next[b];
      switch_column[b] = bank_next[b];
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      logic [1:0] bank;
      bank = sf_column[l][1:0];
      if (state[l] == S_ROW && !bank_held[bank]) begin
        switch_want[bank]   = bank_column[bank] != sf_column[l];
        switch_column[bank] = sf_column[l];
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_switch[b]        <= !clear && switch_want[b] && !bank_switch[b] && !bank_claim[b];
      bank_switch_column[b] <= switch_column[b];
    end
  end

  // The segment-1 register loads by state alone, and the takes only enable
  // it. The piece itself loads whenever the output is free, taken or not,
  // so that the take stays off its wide enable; it is stale only while
  // seg1_valid is low.

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] bank;
      bank = sf_column[l][1:0];
      case (state[l])
        S_STRIPE: begin
          seg1_next_last[l]  = ahead_is_last && row_left[l] == 0;
          seg1_next_empty[l] = 1'b0;
          seg1_next[l]       = {ahead_head[0][84], ahead_head[0][51:0]};
        end
        S_ROW: begin
          seg1_next_last[l]  = row_left[l] == 14'd1;
          seg1_next_empty[l] = 1'b0;
          seg1_next[l]       = {bank_first[bank][84] || bank_first_bad[bank], bank_first[bank][51:0]};
        end
        default: begin
          seg1_next_last[l]  = 1'b1;
          seg1_next_empty[l] = 1'b1;
          seg1_next[l]       = '0;
        end
      endcase
    end
  end

  // Segment 3: the closing marker of a first column, or a direct queue
  // piece. The beat is picked by the column, not by the take, because a
  // first column never takes from a queue.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      seg3_put[l] = direct_take[l] ||
                    (state[l] == S_WAIT3 && sf_first_column[l] && own_done[l] && load3[l]);
      if (!sf_first_column[l]) begin
        seg3_next_last[l]  = direct_last[l];
        seg3_next_empty[l] = direct_empty[l];
        seg3_next[l]       = direct_empty[l] ? '0 : head_first[source[l]][52:0];
      end else begin
        seg3_next_last[l]  = 1'b1;
        seg3_next_empty[l] = 1'b1;
        seg3_next[l]       = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring steps

  function automatic logic [14:0] spill_step(input logic [14:0] offset);
    return (offset == 15'(SPILL_WORDS - 3)) ? '0 : offset + 15'd3;
  endfunction

  function automatic logic [19:0] stripe_step(input logic [19:0] offset);
    return (offset == 20'(STRIPE_WORDS - 3)) ? '0 : offset + 20'd3;
  endfunction

  // Each column's write address in its bank, registered from the pointer and
  // column count of the next cycle
  always_ff @(posedge loop_clk) begin
    for (int c = 0; c < 16; c++) begin
      logic [BANK_LOG2-1:0] offset;
      offset = buffer_write[c];
      if (clear) offset = '0;
      else if (row_answer_hot[c] || direct_hot[c]) offset = buffer_step(column_class, buffer_write[c]);
      write_place[c] <= bank_address(class_next, 2'(c / BANKS), offset);
    end
  end

  // ---------------------------------------------------------------------------
  // Counter steps. Each step is looked up from its one-bit causes first, so
  // that a count passes one adder only instead of a chain.

  function automatic logic [2:0] count_step(input logic up, input logic up_too, input logic down);
    case ({up, up_too, down})
      3'b000, 3'b101, 3'b011: return 3'd0;
      3'b100, 3'b010:         return 3'd1;
      3'b110:                 return 3'd2;
      3'b111:                 return 3'd1;
      default:                return 3'b111;
    endcase
  endfunction

  // The same for a head queue that pops one or two entries
  function automatic logic [2:0] pop_step(input logic up, input logic up_too, input logic [1:0] down);
    case ({up, up_too, down})
      4'b0000, 4'b1001, 4'b0101, 4'b1110: return 3'd0;
      4'b1000, 4'b0100, 4'b1101:          return 3'd1;
      4'b1100:                            return 3'd2;
      4'b0001, 4'b1010, 4'b0110:          return 3'b111;
      4'b0010:                            return 3'b110;
      default:                            return 3'b000;
    endcase
  endfunction

  // A bank that moves away returns its head queue and the read in flight to
  // the column's count; it never fetches in that cycle.
  function automatic logic [3:0] stored_step(input logic added, input logic fetched, input logic returned,
                                             input logic [1:0] queued, input logic inflight);
    if (!returned) return {{3{fetched && !added}}, added ^ fetched};
    case ({queued, inflight, added})
      4'b0000:                   return 4'd0;
      4'b0001, 4'b0010, 4'b0100: return 4'd1;
      4'b0011, 4'b0101, 4'b0110,
      4'b1000:                   return 4'd2;
      4'b0111, 4'b1001, 4'b1010,
      4'b1100:                   return 4'd3;
      4'b1011, 4'b1101, 4'b1110: return 4'd4;
      default:                   return 4'd5;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // State updates

  // Fault events, one flag per cause, gathered into the pulse a cycle later
  localparam int E_STRIPE_FULL  = 0;
  localparam int E_SPILL_FULL   = 1;
  localparam int E_PARITY       = 2;
  localparam int E_ROW_TAG      = 3;
  localparam int E_AHEAD_OLDER  = 4;
  localparam int E_ROW_FULL     = 5;
  localparam int E_RUN_ORPHAN   = 6;
  localparam int E_RUN_FULL     = 7;
  localparam int E_GEN_FULL     = 8;
  localparam int E_RUN_PENDING  = 9;
  localparam int EVENTS         = 10;

  logic [EVENTS-1:0] events;
  logic [LANES-1:0]  row_tag_bad;

  always_ff @(posedge loop_clk) begin
    fault_pulse <= '0;
    fault_pulse[F_RING_OVERFLOW]  <= events[E_STRIPE_FULL];
    fault_pulse[F_PIECE_PARITY]   <= events[E_PARITY];
    fault_pulse[F_ROW_TAG]        <= events[E_ROW_TAG] || events[E_AHEAD_OLDER] || events[E_RUN_ORPHAN];
    fault_pulse[F_QUEUE_OVERFLOW] <= events[E_SPILL_FULL] || events[E_ROW_FULL] || events[E_RUN_FULL] ||
                                     events[E_GEN_FULL] || events[E_RUN_PENDING];
  end

  always_ff @(posedge loop_clk) begin : update
    logic [EVENTS-1:0] event_next;
    event_next = '0;

    if (clear) begin
      for (int l = 0; l < LANES; l++) begin
        up_count[l]        <= '0;
        right_full[l]      <= 1'b0;
        top_full[l]        <= 1'b0;
        marker_pending[l]  <= 1'b0;
        spill_count[l]     <= '0;
        spill_empty[l]     <= 1'b1;
        spill_full[l]      <= 1'b0;
        spill_write[l]     <= '0;
        spill_read[l]      <= '0;
        refill_inflight[l] <= '0;
        refill_idle[l]     <= 1'b1;
        chip_ok[l]         <= chip_total[l] <= (CHIP_LOG2+1)'(CHIP_ROOM);
        chip_total[l]      <= '0;
        chip_reserved[l]   <= '0;
        run_pending[l]     <= 1'b0;
        row_tag_bad[l]     <= 1'b0;
      end
      for (int c = 0; c < 16; c++) begin
        run_count[c]       <= '0;
        run_any[c]         <= 1'b0;
        ring_count[c]      <= '0;
        buffer_stored[c]   <= '0;
        buffer_any[c]      <= 1'b0;
        row_inflight[c]    <= '0;
        buffer_reserved[c] <= '0;
        buffer_write[c]    <= '0;
        buffer_read[c]     <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_busy[b] <= 1'b0;
        bank_next[b] <= 4'(b);
      end
      ring_ready        <= '0;
      ring_full         <= '0;
      buffer_has_room   <= '1;
      buffer_settled    <= '1;
      run_head          <= '0;
      run_tail          <= '0;
      stripe_count      <= '0;
      stripe_live       <= '0;
      stripe_full       <= 1'b0;
      stripe_empty      <= 1'b1;
      stripe_write      <= '0;
      stripe_read       <= '0;
      stripe_inflight   <= '0;
      ahead_fill        <= '0;
      stripe_high_water <= '0;
      if (lost) begin
        reads_out  <= '0;
        drop_count <= '0;
      end else begin
        // answers to reads issued before a job start are thrown away
        reads_out  <= reads_out - 5'(response_take);
        drop_count <= reads_out - 5'(response_take);
      end
    end else begin
      reads_out <= reads_out + 5'($signed(count_step(tag_wr_valid, 1'b0, response_take)));
      if (response_take && dropping) drop_count <= drop_count - 5'd1;

      // port registers; an empty register loads its input and flags in every
      // cycle, so that the take only sets the full flag
      for (int l = 0; l < LANES; l++) begin
        if (!right_full[l]) begin
          right_data[l]   <= marker_pending[l] ? '0 : right_in[l];
          right_stripe[l] <= !marker_pending[l] && right_in_stripe[l];
          right_marker[l] <= marker_pending[l];
        end
        if (right_take[l]) begin
          right_full[l] <= 1'b1;
        end else if (!right_full[l] && marker_pending[l]) begin
          right_full[l]     <= 1'b1;
          marker_pending[l] <= 1'b0;
        end else if (right_release[l] || sel_right[l]) begin
          right_full[l] <= 1'b0;
        end

        if (!top_full[l]) begin
          top_data[l]       <= top_in[l];
          top_column[l]     <= top_in_column[l];
          top_column_hot[l] <= 16'(1) << top_in_column[l];
          top_base[l]       <= ring_base[top_in_column[l]];
        end
        if (top_take[l]) begin
          top_full[l] <= 1'b1;
          up_count[l] <= up_count[l] + 14'd1;
        end else if (top_release[l]) begin
          top_full[l] <= 1'b0;
        end
      end

      // stage-2 counters
      if (right_stripe_chosen) begin
        if (stripe_full) event_next[E_STRIPE_FULL] = 1'b1;
        else stripe_write <= stripe_step(stripe_write);
      end
      if (sel_stripe) stripe_read <= stripe_step(stripe_read);
      if (right_spill_chosen && |(sel_right & spill_full)) event_next[E_SPILL_FULL] = 1'b1;
      if (|sel_top && top_ring_full) event_next[E_ROW_FULL] = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (sel_right[l] && !right_stripe[l] && !spill_full[l]) spill_write[l] <= spill_step(spill_write[l]);
        if (sel_refill[l]) spill_read[l] <= spill_step(spill_read[l]);
      end

      // direct queue counts
      for (int l = 0; l < LANES; l++) begin
        logic spilled;
        logic refilled;
        logic empty_next;
        logic idle_next;
        logic [12:0] count;
        logic [CHIP_LOG2:0] inflight;
        spilled  = sel_right[l] && !right_stripe[l] && !spill_full[l];
        refilled = sel_refill[l];
        count = spill_count[l] + 13'($signed(count_step(spilled, 1'b0, refilled)));
        spill_count[l] <= count;
        // the flags follow from the count before the step, to keep the adder out of their path
        empty_next = spill_empty[l];
        if (spilled && !refilled) begin
          empty_next     = 1'b0;
          spill_full[l]  <= spill_count[l] == 13'(SPILL_PIECES - 1);
        end else if (refilled && !spilled) begin
          empty_next     = spill_count[l] == 13'd1;
          spill_full[l]  <= 1'b0;
        end
        spill_empty[l] <= empty_next;
        inflight = refill_inflight[l] + (CHIP_LOG2+1)'($signed(count_step(refilled, 1'b0, refill_answer[l])));
        refill_inflight[l] <= inflight;
        idle_next = refill_idle[l];
        if (refilled && !refill_answer[l]) idle_next = 1'b0;
        else if (refill_answer[l] && !refilled) idle_next = refill_inflight[l] == (CHIP_LOG2+1)'(1);
        refill_idle[l] <= idle_next;
        chip_ok[l]     <= empty_next && idle_next && chip_total[l] <= (CHIP_LOG2+1)'(CHIP_ROOM);
        chip_total[l]      <= chip_total[l] +
                              (CHIP_LOG2+1)'($signed(pop_step(chip_fifo_write[l], 1'b0, head_pop_late[l])));
        chip_reserved[l]   <= chip_reserved[l] +
                              (CHIP_LOG2+1)'($signed(pop_step(chip_wr_valid[l], refilled, head_pop_late[l])));
      end

      // next-row rings and buffers, per column. A piece streamed out is
      // counted a cycle late, which only keeps the room flag conservative.
      for (int c = 0; c < 16; c++) begin
        logic written;
        logic read;
        logic from_ring;
        logic direct;
        logic fetched;
        logic returned;
        logic streamed;
        logic [13:0] ring_next;
        logic [10:0] reserved_next;
        logic [4:0]  inflight_next;
        written   = 1'b0;
        for (int l = 0; l < LANES; l++) written = written || (sel_top[l] && top_column_hot[l][c]);
        written   = written && !ring_full[c];
        read      = sel_row[c];
        from_ring = row_answer_hot[c];
        direct    = direct_hot[c];
        fetched   = bank_issue[c % BANKS] && bank_column[c % BANKS][3:2] == 2'(c / BANKS);
        returned  = bank_switch[c % BANKS] && bank_column[c % BANKS][3:2] == 2'(c / BANKS);
        streamed  = streamed_late[c % BANKS] && streamed_column[c % BANKS][3:2] == 2'(c / BANKS);
        ring_next     = ring_count[c] + 14'($signed(count_step(written, 1'b0, read)));
        reserved_next = buffer_reserved[c] + 11'($signed(count_step(read, direct, streamed)));
        inflight_next = row_inflight[c] + 5'($signed(count_step(read, 1'b0, from_ring)));
        ring_count[c]      <= ring_next;
        if (written && !read) begin
          ring_ready[c] <= 1'b1;
          ring_full[c]  <= ring_count[c] == ring_last_piece;
        end else if (read && !written) begin
          ring_ready[c] <= ring_count[c] != 14'd1;
          ring_full[c]  <= 1'b0;
        end
        row_inflight[c]    <= inflight_next;
        buffer_settled[c]  <= inflight_next == 0;
        buffer_reserved[c] <= reserved_next;
        buffer_has_room[c] <= reserved_next <= buffer_room;
        buffer_stored[c] <= buffer_stored[c] +
                            11'($signed(stored_step(from_ring || direct, fetched, returned,
                                                    bank_count[c % BANKS], bank_inflight[c % BANKS])));
        // a fetch and a return never meet, because a bank does not fetch while it moves
        if (returned)
          buffer_any[c] <= buffer_any[c] || from_ring || direct || bank_count[c % BANKS] != 0 ||
                           bank_inflight[c % BANKS];
        else if (from_ring || direct)
          buffer_any[c] <= buffer_any[c] || !fetched;
        else if (fetched)
          buffer_any[c] <= buffer_stored[c] != 11'd1;
        if (from_ring || direct) buffer_write[c] <= buffer_step(column_class, buffer_write[c]);
        if (streamed) buffer_read[c] <= buffer_step(column_class, buffer_read[c]);
      end

      // next-stripe ring counts and high-water mark
      begin
        logic        written;
        logic        issued;
        logic [17:0] count;
        logic [17:0] live;
        written = |(sel_right & right_stripe) && !stripe_full;
        issued  = sel_stripe;
        count   = stripe_count + 18'($signed(count_step(written, 1'b0, issued)));
        live    = stripe_live + 18'($signed(count_step(written, 1'b0, ahead_pop_late)));
        stripe_count <= count;
        stripe_live  <= live;
        // the flags follow from the counts before the step
        if (written && !issued) stripe_empty <= 1'b0;
        else if (issued && !written) stripe_empty <= stripe_count == 18'd1;
        if (written && !ahead_pop_late) stripe_full <= stripe_live == 18'(STRIPE_LIMIT - 1);
        else if (ahead_pop_late && !written) stripe_full <= 1'b0;
        stripe_inflight <= stripe_inflight + 6'($signed(count_step(issued, 1'b0, ahead_wr_valid)));
        ahead_fill      <= ahead_fill + (AHEAD_LOG2+1)'($signed(count_step(issued, 1'b0, ahead_pop)));
        if (stripe_live > stripe_high_water) stripe_high_water <= stripe_live;
      end

      // faults on pieces read back
      if (answer_valid && answer[86]) event_next[E_PARITY] = 1'b1;
      if (ahead_drop) event_next[E_AHEAD_OLDER] = 1'b1;
      if (run_check && run_check_tag != run_check_reader) event_next[E_RUN_ORPHAN] = 1'b1;
      if (|row_tag_bad) event_next[E_ROW_TAG] = 1'b1;

      // dispatcher requests
      if (seg1_take) begin
        sf_stripe[req1_lane]       <= req1_stripe;
        sf_row[req1_lane]          <= req1_row;
        sf_column[req1_lane]       <= req1_column;
        lane_bank_hot[req1_lane]   <= 4'(1) << req1_column[1:0];
        sf_left[req1_lane]         <= {req1_stripe, req1_row, req1_column - 4'd1};
        sf_last_column[req1_lane]  <= 5'(req1_column) == cfg.columns - 5'd1;
        sf_first_column[req1_lane] <= req1_column == 0;
        row_left[req1_lane]        <= seg1_has_run ? seg1_run[13:0] : '0;
        if (seg1_stripe_part) begin
          ahead_reader_tag <= {req1_stripe, req1_row};
        end
      end

      // next-stripe part

      // run FIFOs: one push and one pop per cycle
      for (int c = 0; c < 16; c++) begin
        logic pushed;
        logic popped;
        pushed = run_push && run_push_column == 4'(c) && run_count[c] != 2'd2;
        popped = seg1_take && seg1_has_run && req1_column == 4'(c);
        run_count[c] <= run_count[c] + 2'(pushed) - 2'(popped);
        if (pushed) run_any[c] <= 1'b1;
        else if (popped) run_any[c] <= run_count[c] != 2'd1;
        if (pushed) run_tail[c] <= !run_tail[c];
        if (popped) run_head[c] <= !run_head[c];
      end
      if (run_push && run_count[run_push_column] == 2'd2) event_next[E_RUN_FULL] = 1'b1;

      // bank claims, in the request cycle or later; a claimed bank is
      // released by its reader's last piece
      for (int b = 0; b < BANKS; b++) begin
        if (bank_started[b]) begin
          bank_busy[b] <= 1'b1;
          bank_next[b] <= start_next;
        end
        if (late_claimed[b]) begin
          bank_busy[b] <= 1'b1;
          bank_next[b] <= late_claim_next[b];
        end
        if (!bank_held[b]) begin
          bank_reader_tag[b] <= claim_tag[b];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < BANKS; b++)
          if (row_take[l] && row_left[l] == 14'd1 && lane_bank_hot[l][b]) bank_busy[b] <= 1'b0;
      end

      // per-lane streams
      for (int l = 0; l < LANES; l++) begin
        logic [1:0]  bank;
        bank = sf_column[l][1:0];
        row_tag_bad[l] <= 1'b0;

        if (row_take[l]) begin
          row_tag_bad[l] <= bank_first_bad[bank];
          row_left[l]    <= row_left[l] - 14'd1;
        end

        // own_done: close the lane's generation with a marker
        if (own_done[l]) begin
          if (!sf_last_column[l]) begin
            if (gen_wr_ready[l]) marker_pending[l] <= 1'b1;
            else event_next[E_GEN_FULL] = 1'b1;
          end
        end

        // closed: queue a next-row run if the subfield wrote one
        if (closed[l]) begin
          up_count[l] <= '0;
          if (up_count[l] != 0) begin
            if (run_pending[l]) event_next[E_RUN_PENDING] = 1'b1;
            run_pending[l]        <= 1'b1;
            run_pending_column[l] <= sf_column[l];
            run_pending_tag[l]    <= {sf_stripe[l], sf_row[l] + 16'd1};
            run_pending_pieces[l] <= up_count[l];
          end
        end
        if (run_pick && run_pick_lane == 2'(l) && !(closed[l] && up_count[l] != 0))
          run_pending[l] <= 1'b0;
      end
    end

    events <= event_next;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gen_wr_valid[l] = !clear && own_done[l] && !sf_last_column[l];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM side: whole pieces to words and back
  // The next request waits in its own register, so the controller's grant
  // never reaches the crossing FIFO's read pointer.

  logic        next_valid;
  request_t    next_request;
  logic        word_valid;
  logic        word_write;
  logic [19:0] word_addr;
  logic [31:0] word_data;
  logic [63:0] word_rest;
  logic [1:0]  word_index;
  logic        word_third;         // word_index is 2
  logic        word_done;
  logic        next_piece;
  logic [1:0]  assembly_index;
  logic [63:0] assembly;
  logic        assembly_perr;

  logic        word_room;

  assign sram_request_take = !next_valid;
  assign word_done   = word_valid && word_room && word_third;
  assign next_piece  = next_valid && (!word_valid || word_done);

  // The words reach the controller through a head buffer, so that its grant
  // ends in the buffer's head and the word registers' wide enable sees only
  // the buffer's registered room
  head_buffer #(.WIDTH(53)) word_buffer (
    .clk      (sram_clk),
    .reset    (sram_reset),
    .in_valid (word_valid),
    .in_ready (word_room),
    .in_data  ({word_write, word_addr, word_data}),
    .out_valid(piece_req_valid),
    .out_ready(piece_req_ready),
    .out_data ({piece_req_write, piece_req_addr, piece_req_data})
  );

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      next_valid      <= 1'b0;
      word_valid      <= 1'b0;
      word_index      <= '0;
      word_third      <= 1'b0;
      assembly_index  <= '0;
      assembly_perr   <= 1'b0;
    end else begin
      if (sram_request_take) next_valid <= sram_request_valid;
      else if (next_piece) next_valid <= 1'b0;

      if (next_piece) begin
        word_valid <= 1'b1;
        word_index <= '0;
        word_third <= 1'b0;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end else if (word_valid && word_room) begin
        word_index <= word_index + 2'd1;
        word_third <= word_index == 2'd1;
      end

      if (piece_rsp_valid) begin
        assembly_index <= (assembly_index == 2'd2) ? 2'd0 : assembly_index + 2'd1;
        assembly_perr  <= (assembly_index == 2'd2) ? 1'b0 : assembly_perr || piece_rsp_perr;
      end
    end

    if (sram_request_take && sram_request_valid) next_request <= sram_request;
    if (next_piece) begin
      word_write <= next_request.kind == REQ_WRITE;
      word_addr  <= next_request.addr;
      word_data  <= next_request.data[31:0];
      word_rest  <= {10'd0, next_request.data[85:32]};
    end else if (word_valid && word_room) begin
      word_addr <= word_addr + 20'd1;
      word_data <= word_rest[31:0];
      word_rest <= {32'd0, word_rest[63:32]};
    end
    if (piece_rsp_valid && assembly_index != 2'd2) assembly[32*assembly_index +: 32] <= piece_rsp_data;
  end

`ifndef SYNTHESIS
  always @(posedge sram_clk)
    if (!sram_reset && word_third != (word_index == 2'd2))
      $error("third-word flag out of step with the word index");
`endif

  // Answers are registered before the crossing FIFO's write port
  always_ff @(posedge sram_clk) begin
    if (sram_reset) sram_response_valid <= 1'b0;
    else sram_response_valid <= piece_rsp_valid && assembly_index == 2'd2;
    sram_response <= {assembly_perr || piece_rsp_perr, piece_rsp_data[21:0], assembly};
  end

  // ---------------------------------------------------------------------------
  // Table fetches: 16 word reads per entry, answered in word order. One fetch
  // runs at a time, and only when the response FIFO has room for all its words.

  logic        table_req_valid;
  logic        table_req_take;
  logic [12:0] table_req;
  logic [12:0] table_held;
  logic        table_active;
  logic [3:0]  table_word;
  logic [4:0]  table_words_out;
  logic [3:0]  table_returned;
  logic        table_room;

  /* verilator lint_off UNUSEDSIGNAL */
  logic       table_req_wr_ready;
  logic [4:0] table_req_wr_level;
  logic [4:0] table_req_rd_level;
  logic       table_rsp_wr_ready;
  logic [4:0] table_rsp_wr_level;
  logic [4:0] table_rsp_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // A fetch is taken only when no word is owed, so the 16-word response FIFO
  // always has room and the SRAM side needs no level check.
  logic table_credit;
  assign tbl_req_ready = !hold && table_credit && table_req_wr_ready;

  async_fifo #(.WIDTH(13), .DEPTH_LOG2(4)) table_request_fifo (
    .wr_clk(loop_clk), .wr_reset(loop_reset),
    .wr_valid(tbl_req_valid && tbl_req_ready), .wr_ready(table_req_wr_ready),
    .wr_data({tbl_req_bank, tbl_req_index}),
    .wr_level(table_req_wr_level),
    .rd_clk(sram_clk), .rd_reset(sram_reset),
    .rd_valid(table_req_valid), .rd_ready(table_req_take), .rd_data(table_req),
    .rd_level(table_req_rd_level)
  );

  assign table_req_take  = table_req_valid && table_room;
  assign fetch_req_valid = table_active;
  assign fetch_req_addr  = {3'd0, table_held[12], table_held[11:0], table_word};

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      table_active    <= 1'b0;
      table_room      <= 1'b0;
      table_word      <= '0;
      table_words_out <= '0;
      table_returned  <= '0;
    end else begin
      table_room <= !table_active && !table_req_take && table_words_out == 0;
      if (table_req_take) table_active <= 1'b1;
      if (fetch_req_valid && fetch_req_ready) begin
        table_word <= table_word + 4'd1;
        if (table_word == 4'd15) table_active <= 1'b0;
      end
      table_words_out <= table_words_out + 5'(fetch_req_valid && fetch_req_ready) - 5'(fetch_rsp_valid);
      if (fetch_rsp_valid) table_returned <= table_returned + 4'd1;
    end
    if (table_req_take) table_held <= table_req;
  end

  logic        table_rsp_valid;
  logic        table_rsp_take;
  logic [33:0] table_rsp;

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) table_response_fifo (
    .wr_clk(sram_clk), .wr_reset(sram_reset),
    .wr_valid(fetch_rsp_valid), .wr_ready(table_rsp_wr_ready),
    .wr_data({table_returned == 4'd15, fetch_rsp_perr, fetch_rsp_data}),
    .wr_level(table_rsp_wr_level),
    .rd_clk(loop_clk), .rd_reset(loop_reset),
    .rd_valid(table_rsp_valid), .rd_ready(table_rsp_take), .rd_data(table_rsp),
    .rd_level(table_rsp_rd_level)
  );

  // Table words of fetches accepted before a job start are dropped
  logic [8:0] table_due;
  logic [8:0] table_drop;
  logic       table_dropping;

  assign table_dropping       = table_drop != 0;
  assign table_rsp_take       = table_rsp_valid && (tbl_rsp_ready || table_dropping);
  assign tbl_rsp_valid        = table_rsp_valid && !table_dropping;
  assign tbl_rsp_word         = table_rsp[31:0];
  assign tbl_rsp_parity_error = table_rsp[32];
  assign tbl_rsp_last         = table_rsp[33];

  always_ff @(posedge loop_clk) begin
    logic [8:0] due;
    due = table_due + (tbl_req_valid && tbl_req_ready ? 9'd16 : 9'd0) - 9'(table_rsp_take);
    if (lost) begin
      table_due    <= '0;
      table_drop   <= '0;
      table_credit <= 1'b0;
    end else begin
      table_due    <= due;
      table_credit <= !(tbl_req_valid && tbl_req_ready) &&
                      (table_due == 0 || (table_due == 9'd1 && table_rsp_take));
      if (job_start) table_drop <= table_due - 9'(table_rsp_take);
      else if (table_rsp_take && table_dropping) table_drop <= table_drop - 9'd1;
    end
  end

`ifndef SYNTHESIS
  // Segment-1 copies against the manager's own reset and job start
  always @(posedge loop_clk) begin
    if (!$isunknown({loop_reset, job_start}) &&
        (seg1_loop_reset !== loop_reset || seg1_job_start !== job_start))
      $error("segment-1 copies differ: loop_reset %b/%b, job_start %b/%b",
             loop_reset, seg1_loop_reset, job_start, seg1_job_start);
  end
`endif

endmodule
