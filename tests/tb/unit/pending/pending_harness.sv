// Manager, SRAM controller and SRAM model wired as on the board
//
// Only this file names the manager's ports, so a port change is made here.
// The host side of the controller stays idle.
`timescale 1ns / 1ps

module pending_harness
  import fsc_pkg::*;
#(
  parameter int STRIPE_LIMIT = 250000
)
(
  input  logic                        loop_clk,
  input  logic                        loop_reset,
  input  logic                        sram_clk,
  input  logic                        sram_rd_clk,
  input  logic                        sram_reset,
  input  logic                        sys_clk,
  input  logic                        sys_reset,

  input  logic                        job_start,
  input  cfg_t                        cfg,

  output logic [LANES-1:0]            seg1_valid,
  input  logic [LANES-1:0]            seg1_ready,
  output piece_t [LANES-1:0]          seg1_piece,
  output logic [LANES-1:0]            seg1_last,
  output logic [LANES-1:0]            seg1_empty,
  output logic [LANES-1:0]            seg3_valid,
  input  logic [LANES-1:0]            seg3_ready,
  output piece_t [LANES-1:0]          seg3_piece,
  output logic [LANES-1:0]            seg3_last,
  output logic [LANES-1:0]            seg3_empty,
  input  logic [LANES-1:0][1:0]       fwd_valid,
  output logic [LANES-1:0][1:0]       fwd_ready,
  input  piece_t [LANES-1:0][1:0]     fwd_piece,
  input  logic [LANES-1:0][1:0][1:0]  fwd_queue,
  input  logic [LANES-1:0][1:0][3:0]  fwd_column,
  input  logic [LANES-1:0]            own_done,
  input  logic [LANES-1:0]            closed,

  input  logic                        seg1_req_valid,
  output logic                        seg1_req_ready,
  input  logic [1:0]                  seg1_req_lane,
  input  logic [15:0]                 seg1_req_stripe,
  input  logic [15:0]                 seg1_req_row,
  input  logic [3:0]                  seg1_req_column,
  input  logic                        seg3_req_valid,
  output logic                        seg3_req_ready,
  input  logic [1:0]                  seg3_req_dest_lane,
  input  logic [1:0]                  seg3_req_source_lane,
  output logic                        closed_ack_valid,
  input  logic                        closed_ack_ready,
  output logic [1:0]                  closed_ack_lane,
  input  logic                        tbl_req_valid,
  output logic                        tbl_req_ready,
  input  logic                        tbl_req_bank,
  input  logic [11:0]                 tbl_req_index,
  output logic                        tbl_rsp_valid,
  input  logic                        tbl_rsp_ready,
  output logic [31:0]                 tbl_rsp_word,
  output logic                        tbl_rsp_parity_error,
  output logic                        tbl_rsp_last,

  output logic [FAULT_BITS-1:0]       fault_pulse,
  output logic [17:0]                 stripe_high_water,

  // Piece client as the controller sees it
  output logic                        piece_req_valid,
  output logic                        piece_req_ready,
  output logic                        piece_req_write,
  output logic [19:0]                 piece_req_addr,
  output logic [31:0]                 piece_req_data,
  output logic                        piece_rsp_valid,
  output logic                        piece_rsp_perr,

  input  logic                        rogue_on,
  input  logic [35:0]                 rogue_data
);

  logic        piece_write_busy;
  logic [31:0] piece_rsp_data;
  logic        fetch_req_valid;
  logic        fetch_req_ready;
  logic [19:0] fetch_req_addr;
  logic        fetch_rsp_valid;
  logic [31:0] fetch_rsp_data;
  logic        fetch_rsp_perr;

  logic seg1_loop_reset;
  logic seg1_job_start;

  assign seg1_loop_reset = loop_reset;
  assign seg1_job_start  = job_start;

  pending #(.STRIPE_LIMIT(STRIPE_LIMIT)) manager (.*);

  logic        tblr_rsp_valid;
  logic [31:0] tblr_rsp_data;
  logic        tblr_rsp_perr;
  logic        tblw_ready;
  logic        tblr_ready;
  logic [19:0] sram_a;
  logic [35:0] sram_dq_o;
  logic [35:0] sram_dq_oe;
  logic [35:0] sram_dq_i;
  logic        sram_ce_n;
  logic        sram_cke_n;
  logic        sram_we_n;
  logic        sram_adv_ld;
  logic        sram_oe_n;

  zbt_ctrl controller (
    .sram_clk, .sram_reset, .pad_reset(sram_reset), .sram_rd_clk, .sys_clk, .sys_reset,
    .fetch_req_valid, .fetch_req_ready, .fetch_req_addr, .fetch_rsp_valid, .fetch_rsp_data, .fetch_rsp_perr,
    .piece_req_valid, .piece_req_ready, .piece_req_write, .piece_req_addr, .piece_req_data,
    .piece_rsp_valid, .piece_rsp_data, .piece_rsp_perr, .piece_write_busy,
    .tblw_valid(1'b0), .tblw_ready, .tblw_addr(20'h0), .tblw_data(32'h0),
    .tblr_valid(1'b0), .tblr_ready, .tblr_addr(20'h0), .tblr_rsp_valid, .tblr_rsp_data, .tblr_rsp_perr,
    .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_cke_n, .sram_we_n, .sram_adv_ld, .sram_oe_n
  );

  sram_board board (
    .sram_clk, .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_cke_n,
    .sram_we_n, .sram_adv_ld, .sram_oe_n, .rogue_on, .rogue_data
  );

endmodule
