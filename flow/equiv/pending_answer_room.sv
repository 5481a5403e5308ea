// The manager with answers timed as zbt_ctrl gives them, for the response FIFO's room

// The answer room (group 4) rests on three groups of lemmas. A run proves
// group PROPERTY_STEP with the groups below it assumed, so no group is
// assumed where it is proven. A bounded check (PROPERTY_BOUNDED) looks at
// group 4 alone.
`ifndef PROPERTY_STEP
`define PROPERTY_STEP 4
`endif
`ifdef PROPERTY_BOUNDED
`define HOLDS(group, expression) if ((group) == 4) assert (expression);
`else
`define HOLDS(group, expression) \
  if (`PROPERTY_STEP == (group)) assert (expression); \
  else if (`PROPERTY_STEP > (group)) assume (expression);
`endif

module pending_answer_room
  import fsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        loop_reset,
  input  logic                        sram_reset,
  input  logic                        job_start,
  input  cfg_t                        cfg,
  input  logic [LANES-1:0]            seg1_ready,
  input  logic [LANES-1:0]            seg3_ready,
  input  logic [LANES-1:0][1:0]       fwd_valid,
  input  piece_t [LANES-1:0][1:0]     fwd_piece,
  input  logic [LANES-1:0][1:0][1:0]  fwd_queue,
  input  logic [LANES-1:0][1:0][3:0]  fwd_column,
  input  logic [LANES-1:0]            own_done,
  input  logic [LANES-1:0]            closed,
  input  logic                        seg1_req_valid,
  input  logic [1:0]                  seg1_req_lane,
  input  logic [15:0]                 seg1_req_stripe,
  input  logic [15:0]                 seg1_req_row,
  input  logic [3:0]                  seg1_req_column,
  input  logic                        seg3_req_valid,
  input  logic [1:0]                  seg3_req_dest_lane,
  input  logic [1:0]                  seg3_req_source_lane,
  input  logic                        closed_ack_ready,
  input  logic                        tbl_req_valid,
  input  logic                        tbl_req_bank,
  input  logic [11:0]                 tbl_req_index,
  input  logic                        tbl_rsp_ready,
  input  logic                        piece_grant_open,
  input  logic [31:0]                 piece_rsp_data,
  input  logic                        piece_rsp_perr,
  input  logic                        piece_write_busy,
  input  logic                        fetch_req_ready,
  input  logic                        fetch_rsp_valid,
  input  logic [31:0]                 fetch_rsp_data,
  input  logic                        fetch_rsp_perr
);

  logic       piece_req_valid;
  logic       piece_req_ready;
  logic       piece_req_write;
  logic       piece_rsp_valid;
  logic [6:0] answer_due;

  // zbt_ctrl grants a piece word in any cycle outside its reset, and answers
  // a read seven sram_clk cycles after its grant; its reset drops every
  // answer in flight
  assign piece_req_ready = piece_grant_open && !sram_reset;
  assign piece_rsp_valid = answer_due[6];

  always_ff @(posedge clk) begin
    if (sram_reset) answer_due <= '0;
    else answer_due <= {answer_due[5:0], piece_req_valid && piece_req_ready && !piece_req_write};
  end

  pending manager (
    .loop_clk(clk), .loop_reset, .sram_clk(clk), .sram_reset,
    .job_start, .seg1_loop_reset(loop_reset), .seg1_job_start(job_start), .cfg,
    .seg1_valid(), .seg1_ready, .seg1_piece(), .seg1_last(), .seg1_empty(),
    .seg3_valid(), .seg3_ready, .seg3_piece(), .seg3_last(), .seg3_empty(),
    .fwd_valid, .fwd_ready(), .fwd_piece, .fwd_queue, .fwd_column, .own_done, .closed,
    .seg1_req_valid, .seg1_req_ready(), .seg1_req_lane, .seg1_req_stripe, .seg1_req_row,
    .seg1_req_column,
    .seg3_req_valid, .seg3_req_ready(), .seg3_req_dest_lane, .seg3_req_source_lane,
    .closed_ack_valid(), .closed_ack_ready, .closed_ack_lane(),
    .tbl_req_valid, .tbl_req_ready(), .tbl_req_bank, .tbl_req_index,
    .tbl_rsp_valid(), .tbl_rsp_ready, .tbl_rsp_word(), .tbl_rsp_parity_error(), .tbl_rsp_last(),
    .fault_pulse(), .stripe_high_water(),
    .piece_req_valid, .piece_req_ready, .piece_req_write, .piece_req_addr(), .piece_req_data(),
    .piece_rsp_valid, .piece_rsp_data, .piece_rsp_perr, .piece_write_busy,
    .fetch_req_valid(), .fetch_req_ready, .fetch_req_addr(),
    .fetch_rsp_valid, .fetch_rsp_data, .fetch_rsp_perr
  );

  // Reads in flight and the answers they owe, counted in SRAM words. A piece
  // that is not a write is read by the SRAM side, so the count takes it as a
  // read whatever its kind.
  localparam logic [1:0] WRITE = 2'd0;

  // The first-cycle flag needs its initial value, because without one yosys
  // folds a flop that only loads a constant into that constant
  logic       started = 1'b0;
  logic [4:0] request_stored;
  logic [4:0] response_stored;
  logic [5:0] request_reads;
  logic [7:0] words_owed;
  logic [7:0] answer_words;
  logic [5:0] response_held;
  logic [5:0] reads_counted;
  logic [5:0] reads_chosen;
  logic [5:0] reads_matched;

  always_ff @(posedge clk) started <= 1'b1;

  // Entries of the request FIFO that hold a request, set by the write and
  // cleared by the fetch
  logic [15:0] request_live = '0;
  logic [3:0]  request_place [16];

  always_comb
    for (int i = 0; i < 16; i++) request_place[i] = 4'(i) - manager.request_fifo.rd_binary[3:0];

  always_ff @(posedge clk) begin
    if (manager.request_fifo.wr_side_reset) request_live <= '0;
    else request_live <= (request_live & ~(16'(manager.request_fifo.fetch) << manager.request_fifo.rd_binary[3:0])) |
                         (16'(manager.request_fifo.write) << manager.request_fifo.wr_binary[3:0]);
  end

  always_comb begin
    request_stored = manager.request_fifo.wr_binary - manager.request_fifo.rd_binary;
    request_reads = 6'(manager.request_fifo.rd_valid && manager.sram_request.kind != WRITE);
    for (int i = 0; i < 16; i++)
      if (request_live[i] && manager.request_fifo.memory[i][107:106] != WRITE)
        request_reads = request_reads + 6'd1;

    words_owed = 8'(3 * request_reads);
    if (manager.next_valid && manager.next_request.kind != WRITE) words_owed = words_owed + 8'd3;
    if (manager.word_valid && !manager.word_write) words_owed = words_owed + 8'(3 - manager.word_index);
    if (manager.word_buffer.out_valid && !manager.word_buffer.out_data[52]) words_owed = words_owed + 8'd1;
    if (manager.word_buffer.spare_valid && !manager.word_buffer.spare_data[52]) words_owed = words_owed + 8'd1;
    for (int i = 0; i < 7; i++) words_owed = words_owed + 8'(answer_due[i]);

    // Pointer differences are taken in their own five bits first, because
    // a cast to six keeps the borrow
    response_stored = manager.response_fifo.wr_binary - manager.response_fifo.rd_binary;
    response_held = 6'(response_stored) + 6'(manager.response_fifo.rd_valid);
    answer_words = words_owed + 8'(manager.assembly_index) +
                   8'(3 * (response_held + 6'(manager.sram_response_valid)));

    reads_counted = 6'(manager.reads_out);
    reads_chosen = reads_counted +
                   6'(|manager.sel_refill || |manager.sel_row || manager.sel_stripe) +
                   6'(manager.stage_valid && manager.stage_tagged) +
                   6'(manager.request_valid && manager.request_tagged);
    reads_matched = response_held < reads_counted ? response_held : reads_counted;
  end

  function automatic logic [4:0] full(input logic [4:0] gray);
    return {~gray[4:3], gray[2:0]};
  endfunction

  logic [2:0] crossing_reset;
  assign crossing_reset = manager.response_fifo.wr_reset_sync.stages;

  // Group 1: resets, word and answer counters, choice and kinds
  always_comb begin
    `HOLDS(1, manager.response_fifo.rd_reset_sync.stages == crossing_reset)
    `HOLDS(1, manager.request_fifo.wr_reset_sync.stages == crossing_reset)
    `HOLDS(1, manager.request_fifo.rd_reset_sync.stages == crossing_reset)
    for (int i = 0; i < 16; i++)
      `HOLDS(1, request_live[i] == ({1'b0, request_place[i]} < request_stored))
    `HOLDS(1, !manager.sram_reset_sync.stages[0] || crossing_reset == 3'b111)
    `HOLDS(1, !manager.sram_reset_sync.stages[1] || crossing_reset[2:1] == 2'b11)
    `HOLDS(1, !manager.lost || (crossing_reset[2] && manager.clear))

    `HOLDS(1, manager.word_index != 2'd3)
    `HOLDS(1, manager.word_third == (manager.word_index == 2'd2))
    `HOLDS(1, manager.assembly_index != 2'd3)
    `HOLDS(1, !manager.sram_response_valid || manager.assembly_index == 2'd0)

    `HOLDS(1, !((|manager.sel_right || |manager.sel_top) &&
                (|manager.sel_refill || |manager.sel_row || manager.sel_stripe)))
    `HOLDS(1, !manager.stage_valid || (manager.stage_kind != WRITE) == manager.stage_tagged)
    `HOLDS(1, !manager.request_valid || (manager.request.kind != WRITE) == manager.request_tagged)

    // The full flag holds its zero initial value for the first cycle
    `HOLDS(1, started || (!manager.sram_response_valid && manager.response_fifo.wr_binary == 0 &&
                          manager.response_fifo.rd_binary == 0 &&
                          manager.response_fifo.g_ready_stage.rd_gray_late == 0))
    `HOLDS(1, !started || manager.response_fifo.g_ready_stage.not_full ==
                          (manager.response_fifo.wr_gray != full(manager.response_fifo.g_ready_stage.rd_gray_late)))
  end

  // Group 2: read credits and tags
  always_comb begin
    `HOLDS(2, reads_counted == 6'(manager.tag_level) + 6'(manager.drop_count))
    `HOLDS(2, 5'(manager.tag_fifo.write_pointer - manager.tag_fifo.read_pointer) <= 5'd16)
    `HOLDS(2, reads_chosen <= 6'd16)
    `HOLDS(2, !manager.read_credit || reads_chosen <= 6'd15)
  end

  // Group 3: answers owed against reads counted. A loop reset alone leaves
  // the SRAM side running, and its answers then come back with no read
  // counted. The SRAM side holds at most 20 words of them (next request 3,
  // word registers 3, head buffer 2, SRAM 7, assembly 2, answer register 3).
  always_comb begin
    `HOLDS(3, answer_words <= 8'(3 * reads_counted) + 8'd20)
  end

  // Group 4: answers that have a tag or a drop waiting leave within a few
  // cycles, so only the 6 answers of a loop reset alone can stay longer
  always_comb begin
    `HOLDS(4, reads_matched <= 6'd2)
  end

endmodule

// An answer is never written while the FIFO looks full, under the flag of
// this FIFO or under the compare with the synchronizer's second stage that
// the flag replaced
module answer_room_check #(
  parameter int AW = 4
) (
  input logic        wr_clk,
  input logic        wr_valid,
  input logic        wr_ready,
  input logic        wr_side_reset,
  input logic [AW:0] wr_gray,
  input logic [AW:0] rd_gray_stable
);
  always_comb
    if (wr_valid && !wr_side_reset) begin
      `HOLDS(4, wr_ready)
      `HOLDS(4, wr_gray != {~rd_gray_stable[AW:AW-1], rd_gray_stable[AW-2:0]})
    end
endmodule

// Pointers of a crossing FIFO on one clock. Each copy of the other side's
// pointer lags it by at most a step per stage and never passes it.
module crossing_check #(
  parameter int AW = 4
) (
  input logic        any_reset,
  input logic [2:0]  reset_stages,
  input logic        wr_side_reset,
  input logic        rd_side_reset,
  input logic [AW:0] wr_binary,
  input logic [AW:0] wr_gray,
  input logic [AW:0] wr_gray_meta,
  input logic [AW:0] wr_gray_stable,
  input logic [AW:0] rd_binary,
  input logic [AW:0] rd_gray,
  input logic [AW:0] rd_gray_meta,
  input logic [AW:0] rd_gray_stable,
  input logic [AW:0] rd_gray_sync,
  input logic        rd_valid
);
  function automatic logic [AW:0] binary(input logic [AW:0] gray);
    logic [AW:0] result;
    result[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) result[i] = result[i+1] ^ gray[i];
    return result;
  endfunction

  logic [AW:0] stored;
  logic [AW:0] write_meta;
  logic [AW:0] write_stable;
  logic [AW:0] read_meta;
  logic [AW:0] read_stable;
  logic [AW:0] read_sync;

  always_comb begin
    stored       = wr_binary - rd_binary;
    write_meta   = binary(wr_gray_meta) - rd_binary;
    write_stable = binary(wr_gray_stable) - rd_binary;
    read_meta    = wr_binary - binary(rd_gray_meta);
    read_stable  = wr_binary - binary(rd_gray_stable);
    read_sync    = wr_binary - binary(rd_gray_sync);

    // Both sides leave reset together, with every pointer at zero. The
    // stages read all ones while the asynchronous reset is asserted.
    `HOLDS(1, wr_side_reset == rd_side_reset)
    `HOLDS(1, reset_stages inside {3'b000, 3'b100, 3'b110, 3'b111})
    `HOLDS(1, reset_stages == 3'b000 || any_reset ||
              (wr_binary == 0 && rd_binary == 0 && wr_gray_meta == 0 && wr_gray_stable == 0 &&
               rd_gray_meta == 0 && rd_gray_stable == 0 && rd_gray_sync == 0 && !rd_valid))

    `HOLDS(1, wr_gray == (wr_binary ^ (wr_binary >> 1)))
    `HOLDS(1, rd_gray == (rd_binary ^ (rd_binary >> 1)))
    `HOLDS(1, write_stable <= write_meta && write_meta <= stored)
    `HOLDS(1, (AW+1)'(stored - write_meta) <= 1 && (AW+1)'(write_meta - write_stable) <= 1)
    `HOLDS(1, stored <= read_meta && read_meta <= read_stable && read_stable <= read_sync)
    `HOLDS(1, read_sync <= (AW+1)'(1 << AW))
    `HOLDS(1, (AW+1)'(read_meta - stored) <= 1 && (AW+1)'(read_stable - read_meta) <= 1 &&
              (AW+1)'(read_sync - read_stable) <= 1)
  end
endmodule

bind pending_answer_room.manager.response_fifo answer_room_check answer_room (.*);
bind pending_answer_room.manager.response_fifo crossing_check response_crossing (.*, .reset_stages(wr_reset_sync.stages));
bind pending_answer_room.manager.request_fifo crossing_check request_crossing (.*, .reset_stages(wr_reset_sync.stages));
