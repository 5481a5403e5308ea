// Dispatcher fetch of an earlier commit and of this one, on the same inputs
module dispatch_fetch_pair
  import fsc_pkg::*;
(
  input  logic                loop_clk,
  input  logic                loop_reset,
  input  logic                job_start,
  input  logic                job_valid,
  input  logic [1:0]          job_lane,
  input  sf_ctx_t             job_ctx,
  input  logic                job_bank,
  input  logic                job_fetch,
  input  logic                switch_valid,
  input  logic                switch_bank,
  input  logic                ctx_ready,
  input  logic                tbl_req_ready,
  input  logic                tbl_rsp_valid,
  input  logic [31:0]         tbl_rsp_word,
  input  logic                tbl_rsp_parity_error,
  input  logic                tbl_rsp_last
);

  // Four sets instead of 256, so that the cache maps to a few flops
  localparam int SET_W = 2;

  typedef struct packed {
    logic                job_ready;
    logic                ctx_valid;
    logic [1:0]          ctx_lane;
    sf_ctx_t             ctx;
    logic                tbl_req_valid;
    logic                tbl_req_bank;
    logic [TINDEX_W-1:0] tbl_req_index;
    logic                tbl_rsp_ready;
    logic                parity_fault;
    logic                check_fault;
    logic                reserved_fault;
  } outputs_t;

  outputs_t gold;
  outputs_t gate;

  dispatch_fetch_gold #(.SET_W(SET_W)) gold_fetch (
    .loop_clk, .loop_reset, .job_start,
    .job_valid, .job_ready(gold.job_ready), .job_lane, .job_ctx, .job_bank, .job_fetch,
    .switch_valid, .switch_bank,
    .ctx_valid(gold.ctx_valid), .ctx_ready, .ctx_lane(gold.ctx_lane), .ctx(gold.ctx),
    .tbl_req_valid(gold.tbl_req_valid), .tbl_req_ready, .tbl_req_bank(gold.tbl_req_bank),
    .tbl_req_index(gold.tbl_req_index),
    .tbl_rsp_valid, .tbl_rsp_ready(gold.tbl_rsp_ready), .tbl_rsp_word, .tbl_rsp_parity_error, .tbl_rsp_last,
    .parity_fault(gold.parity_fault), .check_fault(gold.check_fault), .reserved_fault(gold.reserved_fault)
  );

  dispatch_fetch #(.SET_W(SET_W)) gate_fetch (
    .loop_clk, .loop_reset, .job_start,
    .job_valid, .job_ready(gate.job_ready), .job_lane, .job_ctx, .job_bank, .job_fetch,
    .switch_valid, .switch_bank,
    .ctx_valid(gate.ctx_valid), .ctx_ready, .ctx_lane(gate.ctx_lane), .ctx(gate.ctx),
    .tbl_req_valid(gate.tbl_req_valid), .tbl_req_ready, .tbl_req_bank(gate.tbl_req_bank),
    .tbl_req_index(gate.tbl_req_index),
    .tbl_rsp_valid, .tbl_rsp_ready(gate.tbl_rsp_ready), .tbl_rsp_word, .tbl_rsp_parity_error, .tbl_rsp_last,
    .parity_fault(gate.parity_fault), .check_fault(gate.check_fault), .reserved_fault(gate.reserved_fault)
  );

  always_comb assert (gold == gate);

endmodule
