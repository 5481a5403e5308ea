// Per-lane output buffers read in dispatch order
//
// Each lane writes its words into its own dual-clock buffer in loop_clk, which
// keeps even and odd words in two chains so that a single lane can be read at
// the link rate. In dac_sclk the unit takes one lane number at a time from the
// dispatch-order queue and passes that lane's words on until the subfield's end
// marker, which is dropped, then moves straight to the next lane number. A turn
// that does not open with a SUBFIELD word, or a lane word of kind IDLE, is a
// protocol fault.
module reorder
  import fsc_pkg::*;
#(
  parameter int BUFFER_LOG2 = 11,
  parameter int CROSS_LOG2  = 4,
  parameter int ORDER_LOG2  = 5
) (
  input  logic                    loop_clk,
  input  logic                    loop_reset,
  input  logic                    job_start,

  input  logic [LANES-1:0]        word_valid,
  output logic [LANES-1:0]        word_ready,
  input  lane_word_t [LANES-1:0]  word,

  input  logic                    order_valid,
  output logic                    order_ready,
  input  logic [1:0]              order_lane,

  input  logic                    dac_sclk,
  input  logic                    dac_reset,

  output logic                    out_valid,
  input  logic                    out_ready,
  output dac_word_t               out_word,
  output logic                    out_poison,

  output logic                    fault_reorder
);

  localparam int        WORD_W     = $bits(lane_word_t);
  localparam dac_word_t BLANK_WORD = {DAC_BLANK, 62'd0};

  // Job start flush
  // A job start holds the loop side in reset for 8 cycles. The same reset,
  // and a loop_clk reset, reach the read side through a reset synchronizer,
  // so the turn state and head registers empty together with the buffers.
  logic [2:0] loop_flush_count;
  logic       loop_flush;
  logic       dac_flush;

  always_ff @(posedge loop_clk) begin
    if (loop_reset)                 loop_flush_count <= '0;
    else if (job_start)             loop_flush_count <= 3'd7;
    else if (loop_flush_count != 0) loop_flush_count <= loop_flush_count - 1'b1;
  end

  assign loop_flush = job_start || loop_flush_count != 0;

  reset_sync loop_reset_to_dac (
    .clk(dac_sclk), .arst(loop_reset || loop_flush), .reset(dac_flush)
  );

  // Lane buffers
  // A chain is a block RAM FIFO in loop_clk followed by a short distributed-RAM
  // crossing into dac_sclk. Keeping the block RAM read port in the slower domain
  // leaves its 4 ns clock-to-out off the dac_sclk paths, but limits a chain to
  // one word per loop_clk cycle, so each lane has two chains. A dac_sclk reset
  // empties the deep parts too, through loop_flush_all.
  logic loop_flush_all;

  reset_sync dac_reset_to_loop (
    .clk(loop_clk), .arst(loop_reset || loop_flush || dac_reset), .reset(loop_flush_all)
  );

  logic       [LANES-1:0] head_valid;
  logic       [LANES-1:0] head_last;
  logic       [LANES-1:0] head_ready;
  lane_word_t [LANES-1:0] head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              write_odd;
    logic              merge_odd;
    logic [1:0]        chain_ready;
    logic [1:0]        cross_valid;
    logic [1:0]        cross_ready;
    lane_word_t        cross_data [2];
    logic              merge_valid;

    for (genvar half = 0; half < 2; half++) begin : g_chain
      logic              deep_valid;
      logic              deep_ready;
      logic [WORD_W-1:0] deep_data;
      /* verilator lint_off UNUSEDSIGNAL */
      // Levels are not needed here, the handshakes carry the back-pressure
      logic [BUFFER_LOG2-1:0] deep_level;
      logic [CROSS_LOG2:0]    write_level;
      logic [CROSS_LOG2:0]    read_level;
      /* verilator lint_on UNUSEDSIGNAL */

      sync_fifo #(.WIDTH(WORD_W), .DEPTH_LOG2(BUFFER_LOG2 - 1)) deep (
        .clk(loop_clk), .reset(loop_flush_all),
        .wr_valid(word_valid[lane] && write_odd == 1'(half)), .wr_ready(chain_ready[half]),
        .wr_data(word[lane]),
        .rd_valid(deep_valid), .rd_ready(deep_ready), .rd_data(deep_data),
        .level(deep_level)
      );

      async_fifo #(.WIDTH(WORD_W), .DEPTH_LOG2(CROSS_LOG2)) crossing (
        .wr_clk(loop_clk), .wr_reset(loop_flush_all),
        .wr_valid(deep_valid), .wr_ready(deep_ready),
        .wr_data(deep_data), .wr_level(write_level),
        .rd_clk(dac_sclk), .rd_reset(dac_reset || dac_flush),
        .rd_valid(cross_valid[half]), .rd_ready(cross_ready[half]),
        .rd_data(cross_data[half]), .rd_level(read_level)
      );
    end

    // Split into even and odd words
    assign word_ready[lane] = chain_ready[write_odd];

    always_ff @(posedge loop_clk) begin
      if (loop_flush_all)                            write_odd <= 1'b0;
      else if (word_valid[lane] && word_ready[lane]) write_odd <= !write_odd;
    end

    // Merge in lane order
    // A two-entry head buffer takes the chains alternately. Each crossing gets
    // its own registered ready, so its fetch logic sees only flops and can sit
    // beside the crossing, and the free entry loads whenever there is room, so
    // no handshake reaches the entry enables.
    logic              merge_odd_next;
    logic [1:0]        pull;
    logic              room;
    logic              accept;
    logic              pop;
    logic              write_select;
    logic              read_select;
    logic              read_select_next;
    logic [1:0]        count;
    logic [1:0]        count_next;
    logic              out_valid_q;
    logic              last_q;
    lane_word_t        entry_0;
    lane_word_t        entry_1;
    lane_word_t        incoming;
    logic              end_0_next;
    logic              end_1_next;

    assign merge_valid      = cross_valid[merge_odd];
    assign accept           = merge_valid && pull[merge_odd];
    assign pop              = out_valid_q && head_ready[lane];
    assign merge_odd_next   = merge_odd ^ accept;
    assign count_next       = count + 2'(accept) - 2'(pop);
    assign read_select_next = read_select ^ pop;
    assign cross_ready      = pull;

    // End marker of the next head
    // last_q is the end marker of the word that the head will show in the next
    // cycle, taken from the same loads as the entries. The turn logic then
    // reads one flop per lane instead of the entry multiplexer.
    assign incoming   = cross_data[merge_odd];
    assign end_0_next = room && !write_select ? incoming.end_mark : entry_0.end_mark;
    assign end_1_next = room && write_select  ? incoming.end_mark : entry_1.end_mark;

    always_ff @(posedge dac_sclk) begin
      if (dac_flush || dac_reset) begin
        merge_odd    <= 1'b0;
        pull         <= '0;
        room         <= 1'b0;
        write_select <= 1'b0;
        read_select  <= 1'b0;
        count        <= '0;
        out_valid_q  <= 1'b0;
        last_q       <= 1'b0;
      end else begin
        merge_odd    <= merge_odd_next;
        pull[0]      <= count_next != 2'd2 && !merge_odd_next;
        pull[1]      <= count_next != 2'd2 && merge_odd_next;
        room         <= count_next != 2'd2;
        write_select <= write_select ^ accept;
        read_select  <= read_select_next;
        count        <= count_next;
        out_valid_q  <= count_next != 2'd0;
        last_q       <= count_next != 2'd0 && (read_select_next ? end_1_next : end_0_next);
      end
    end

    always_ff @(posedge dac_sclk) begin
      if (room && !write_select) entry_0 <= incoming;
      if (room && write_select)  entry_1 <= incoming;
    end

    assign head_valid[lane] = out_valid_q;
    assign head_last[lane]  = last_q;
    assign head[lane]       = read_select ? entry_1 : entry_0;
  end

  // Dispatch order
  logic       next_valid;
  logic       next_ready;
  logic [1:0] next_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ORDER_LOG2:0] order_write_level;
  logic [ORDER_LOG2:0] order_read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  logic       queue_valid;
  logic       queue_ready;
  logic [1:0] queue_lane;

  async_fifo #(.WIDTH(2), .DEPTH_LOG2(ORDER_LOG2)) order_queue (
    .wr_clk(loop_clk), .wr_reset(loop_flush_all),
    .wr_valid(order_valid), .wr_ready(order_ready),
    .wr_data(order_lane), .wr_level(order_write_level),
    .rd_clk(dac_sclk), .rd_reset(dac_reset || dac_flush),
    .rd_valid(queue_valid), .rd_ready(queue_ready),
    .rd_data(queue_lane), .rd_level(order_read_level)
  );

  // The queue's read side is placed with its block RAM, away from the turn
  // logic, so the next lane waits in a head buffer and the turn's end
  // reaches only the buffer's flags, never the queue's fetch.
  head_buffer #(.WIDTH(2)) order_head (
    .clk(dac_sclk), .reset(dac_reset || dac_flush),
    .in_valid(queue_valid), .in_ready(queue_ready), .in_data(queue_lane),
    .out_valid(next_valid), .out_ready(next_ready), .out_data(next_lane)
  );

  // Turns
  // turn_lane steers only the wide word multiplexer. The handshakes and the
  // end of a turn use turn_select, a one-hot copy that is zero between turns,
  // so the order queue's fetch does not wait for the multiplexer's select tree.
  logic             turn_active;
  logic             turn_first;
  logic [1:0]       turn_lane;
  logic [LANES-1:0] turn_select;
  logic             pass_valid;
  logic             pass_ready;
  lane_word_t       current;
  logic             at_end;
  logic             take;
  logic             turn_end;

  assign current    = head[turn_lane];
  assign at_end     = |(turn_select & head_last);
  assign take       = pass_ready && |(turn_select & head_valid);
  assign turn_end   = pass_ready && at_end;
  assign head_ready = pass_ready ? turn_select : '0;

  assign next_ready = !dac_flush && (!turn_active || turn_end);

  always_ff @(posedge dac_sclk) begin
    if (dac_reset || dac_flush) begin
      turn_active <= 1'b0;
      turn_first  <= 1'b0;
      turn_lane   <= '0;
      turn_select <= '0;
    end else if (next_ready) begin
      turn_active <= next_valid;
      turn_first  <= next_valid;
      turn_select <= next_valid ? LANES'(1) << next_lane : '0;
      if (next_valid) turn_lane <= next_lane;
    end else if (take) begin
      turn_first <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  logic turn_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge dac_sclk) begin
    turn_checked <= turn_checked || dac_reset;
    if (turn_checked && turn_select !== (turn_active ? LANES'(1) << turn_lane : LANES'(0)))
      $error("turn_select mismatch: turn_select is %b, turn_active %b, turn_lane %0d",
             turn_select, turn_active, turn_lane);
    for (int lane = 0; lane < LANES; lane++)
      if (turn_checked && head_last[lane] !== (head_valid[lane] && head[lane].end_mark))
        $error("head_last mismatch in lane %0d: head_last is %b, head_valid %b, end marker %b",
               lane, head_last[lane], head_valid[lane], head[lane].end_mark);
    if (turn_checked && take && at_end !== current.end_mark)
      $error("at_end mismatch: at_end is %b, end marker of lane %0d is %b", at_end, turn_lane, current.end_mark);
  end
`endif

  // Pass words on, end markers dropped
  // An IDLE-kind word is replaced by a BLANK word behind the output buffer,
  // so the wide lane multiplexer feeds the buffer entries with no second
  // multiplexer on its kind bits.
  logic      idle_kind;
  logic      bad_opening;
  logic      out_idle;
  dac_word_t out_raw;

  assign idle_kind   = current.word.kind == DAC_IDLE;
  assign bad_opening = turn_first && (at_end || current.word.kind != DAC_SUBFIELD);
  assign pass_valid  = take && !at_end;

  skid_buffer #(.WIDTH($bits(dac_word_t) + 2)) out_stage (
    .clk(dac_sclk), .reset(dac_reset || dac_flush),
    .in_valid(pass_valid), .in_ready(pass_ready), .in_data({idle_kind, current.poison, current.word}),
    .out_valid(out_valid), .out_ready(out_ready), .out_data({out_idle, out_poison, out_raw})
  );

  assign out_word = out_idle ? BLANK_WORD : out_raw;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset) fault_reorder <= 1'b0;
    else           fault_reorder <= take && (bad_opening || (idle_kind && !at_end));
  end

endmodule
