// The manager with answers timed as zbt_ctrl gives them, for the response FIFO's room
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
      assert (wr_ready);
      assert (wr_gray != {~rd_gray_stable[AW:AW-1], rd_gray_stable[AW-2:0]});
    end
endmodule

bind pending_answer_room.manager.response_fifo answer_room_check answer_room (.*);
