// Subfield dispatcher
//
// Records are read from the shot FIFO up to two a cycle. A SUBFIELD header is
// given the lowest idle lane and handed to the fetch engine, which builds the
// lane's context while the shots go straight into the lane's input FIFO, two
// in a beat when both head records are shots. The header is checked against
// the expected order in the cycle after it is taken, from registers. The
// tracker then releases segment 1 and segment 3 of every open subfield as its
// dependencies close, and the END record closes the job's final subfield.
module dispatcher
  import fsc_pkg::*;
(
  input  logic                        loop_clk,
  input  logic                        loop_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only columns and table_count matter here
  input  cfg_t                        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        job_start,

  input  logic                        tbl_switch_valid,
  input  logic                        tbl_switch_bank,
  input  logic [STRIPE_W-1:0]         tbl_switch_stripe,

  // Shot FIFO
  input  logic [1:0]                  shot_avail,
  input  logic [1:0][79:0]            shot_head,
  output logic [1:0]                  shot_take,

  // Lanes
  output logic [LANES-1:0]            ctx_valid,
  input  logic [LANES-1:0]            ctx_ready,
  output sf_ctx_t [LANES-1:0]         ctx,
  output logic [LANES-1:0]            entry_valid,
  output logic [LANES-1:0][1:0]       entry_count,
  input  logic [LANES-1:0]            entry_ready,
  output lane_entry_t [LANES-1:0][1:0] entry,
  input  logic [LANES-1:0]            lane_idle,
  input  logic [LANES-1:0]            own_done,

  // Manager
  output logic                        seg1_req_valid,
  input  logic                        seg1_req_ready,
  output logic [1:0]                  seg1_req_lane,
  output logic [STRIPE_W-1:0]         seg1_req_stripe,
  output logic [ROW_W-1:0]            seg1_req_row,
  output logic [COL_W-1:0]            seg1_req_column,

  output logic                        seg3_req_valid,
  input  logic                        seg3_req_ready,
  output logic [1:0]                  seg3_req_dest_lane,
  output logic [1:0]                  seg3_req_source_lane,

  input  logic                        closed_ack_valid,
  output logic                        closed_ack_ready,
  input  logic [1:0]                  closed_ack_lane,

  output logic                        tbl_req_valid,
  input  logic                        tbl_req_ready,
  output logic                        tbl_req_bank,
  output logic [TINDEX_W-1:0]         tbl_req_index,

  input  logic                        tbl_rsp_valid,
  output logic                        tbl_rsp_ready,
  input  logic [31:0]                 tbl_rsp_word,
  input  logic                        tbl_rsp_parity_error,
  input  logic                        tbl_rsp_last,

  // Reorder
  output logic                        order_valid,
  input  logic                        order_ready,
  output logic [1:0]                  order_lane,

  output logic [FAULT_BITS-1:0]       fault_pulse
);

  typedef enum logic [1:0] {
    JOB_FIRST, JOB_RUN, JOB_TRAILER, JOB_DONE
  } phase_t;

  phase_t        phase_q;

  // Record decode
  logic [3:0]    type0;
  logic [3:0]    type1;
  /* verilator lint_off UNUSEDSIGNAL */
  // The type was decoded already and the reserved bits are ignored
  subfield_rec_t header;
  subfield_rec_t header_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          shot0, header0, other0, shot1, header1;

  assign type0   = shot_head[0][79:76];
  assign type1   = shot_head[1][79:76];
  assign shot0   = shot_avail[0] && type0 == REC_SHOT;
  assign header0 = shot_avail[0] && (type0 == REC_SUBFIELD
                                      || (type0 == REC_END && phase_q == JOB_TRAILER));
  assign other0  = shot_avail[0] && !shot0 && !header0;
  assign shot1   = shot_avail[1] && type1 == REC_SHOT;
  assign header1 = shot_avail[1] && type1 == REC_SUBFIELD;
  assign header  = type0 == REC_SHOT ? shot_head[1] : shot_head[0];

  // Parser state
  logic             cur_open_q;
  logic [1:0]       cur_lane_q;
  logic [LANES-1:0] end_owed_q;

  logic [STRIPE_W-1:0] exp_stripe_q;
  logic [ROW_W-1:0]    exp_row_q;
  logic [COL_W-1:0]    exp_column_q;
  logic [STRIPE_W-1:0] prev_stripe_q;
  logic [ROW_W-1:0]    prev_row_q;
  logic [ROW_W-1:0]    prev_next_rows_q;
  logic                prev_last_row_q;
  logic                prev_last_stripe_q;
  logic [ROW_W-1:0]    announced_q;
  logic                announced_valid_q;

  logic                cur_bank_q;
  logic                pend_valid_q;
  logic                pend_bank_q;
  logic [STRIPE_W-1:0] pend_stripe_q;
  logic                dispatch_pend_valid_q;
  logic                dispatch_pend_bank_q;
  logic [STRIPE_W-1:0] dispatch_pend_stripe_q;
  logic                dispatch_switch_q;

  logic             job_valid_q;
  logic [1:0]       job_lane_q;
  sf_ctx_t          job_ctx_q;
  logic             job_bank_q;
  logic             job_fetch_q;
  logic             setup_q;
  sf_ctx_t          job_ctx;
  logic             job_bank;
  logic             job_fetch;

  logic             order_valid_q;
  logic             handoff_busy_q;
  logic [1:0]       order_lane_q;

  logic [LANES-1:0]      entry_valid_q;
  logic [LANES-1:0]      entry_pair_q;
  logic [LANES-1:0]      entry_end_q;
  logic [1:0][79:0]      entry_shot_q [LANES];
  logic [LANES-1:0]      skid_valid_q;
  logic [LANES-1:0]      skid_pair_q;
  logic [LANES-1:0]      skid_end_q;
  logic [1:0][79:0]      skid_shot_q [LANES];
  logic [LANES-1:0]      lane_idle_q;

  logic [LANES-1:0] slot_open;
  logic             job_ready;

  logic             fetch_ctx_valid;
  logic [1:0]       fetch_ctx_lane;
  sf_ctx_t          fetch_ctx;
  logic             parity_fault;
  logic             check_fault;
  logic             reserved_fault;
  logic [LANES-1:0] ctx_taken;

  // Lane choice. A beat goes into a lane's entry register, or into the skid
  // register behind it while the lane is not taking, so a lane has room
  // whenever its skid register is empty. The lanes sit far from here, and
  // this keeps their entry_ready and lane_idle out of the record decision.
  logic [LANES-1:0] room;
  logic [LANES-1:0] lane_free;
  logic             free_any;
  logic [1:0]       free_lane;
  always_comb begin
    room      = ~skid_valid_q;
    lane_free = ~slot_open & lane_idle_q & ~end_owed_q;
    free_any  = |lane_free;
    free_lane = '0;
    for (int k = LANES - 1; k >= 0; k--)
      if (lane_free[k])
        free_lane = 2'(k);
  end

  logic can_dispatch;
  logic header_go;
  // The order register must already be empty, which keeps the reorder
  // unit's FIFO flags out of the shot FIFO's take. handoff_busy_q is
  // job_valid_q || order_valid_q kept in a register of its own, so that the
  // order register can sit by the reorder unit and the job register by the
  // manager while this decision stays local.
  assign can_dispatch = free_any && !handoff_busy_q;
  assign header_go    = phase_q == JOB_TRAILER || can_dispatch;

  // Record moves
  logic push_shot;
  logic push_pair;
  logic take_header;
  logic drop_record;
  always_comb begin
    push_shot   = 1'b0;
    push_pair   = 1'b0;
    take_header = 1'b0;
    drop_record = 1'b0;
    shot_take   = 2'b00;
    if (!loop_reset && !job_start) begin
      if (shot0) begin
        if (!cur_open_q) begin
          drop_record = 1'b1;
          shot_take   = 2'b01;
        end else if (room[cur_lane_q]) begin
          push_shot = 1'b1;
          shot_take = 2'b01;
          if (shot1) begin
            push_pair = 1'b1;
            shot_take = 2'b11;
          end else if (header1 && header_go) begin
            take_header = 1'b1;
            shot_take   = 2'b11;
          end
        end
      end else if (header0) begin
        if (header_go) begin
          take_header = 1'b1;
          shot_take   = 2'b01;
        end
      end else if (other0 && !setup_q) begin
        // An END right behind the job's last header waits a cycle, until
        // phase_q has moved to JOB_TRAILER
        drop_record = 1'b1;
        shot_take   = 2'b01;
      end
    end
  end

  logic dispatch;
  assign dispatch = take_header && phase_q != JOB_TRAILER;

  // Beats into the lanes: shots of the open subfield, end markers of closed
  // ones. A lane that is owed an end marker is never the open subfield's
  // lane, so the beat's contents follow from end_owed_q alone and only the
  // valid bits wait for the record decision.
  logic [LANES-1:0] beat_push;
  logic [LANES-1:0] beat_pair;
  logic [LANES-1:0] beat_end;
  logic [1:0][79:0] beat_shot [LANES];
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat_push[k] = (push_shot && cur_lane_q == 2'(k)) || (end_owed_q[k] && room[k]);
      beat_pair[k] = push_pair && !end_owed_q[k];
      beat_end[k]  = end_owed_q[k];
      beat_shot[k] = end_owed_q[k] ? '0 : shot_head;
    end
  end

  // Header checks, in the cycle after dispatch. Everything they compare
  // against is still the state from before the dispatch, and the successor
  // state is written at the end of this cycle, because the job and order
  // registers hold off the next dispatch for one more cycle. The testbench
  // asserts that no dispatch comes while setup_q is high.
  logic [COL_W:0]  last_col_index;
  logic            last_column;
  logic            order_bad;
  logic            column_bad;
  logic            stripe_bad;
  logic            row_bad;
  logic            count_bad;
  logic            next_bad;
  logic            header_bad;
  logic            range_bad;
  logic            hard_right;
  logic [COL_W:0]  last_col_early;
  logic [COL_W:0]  last_col_q;
  logic [12:0]     table_count_q;
  logic            last_column_q;

  // Local copy of the quasi-static configuration, because the loop's shared
  // copy is placed too far away for the header checks below. The last column
  // passes a second register, so that last_col_early holds in the dispatch
  // cycle the value that last_col_q has in the check cycle.
  always_ff @(posedge loop_clk) begin
    last_col_early <= cfg.columns - 5'd1;
    last_col_q     <= last_col_early;
    table_count_q  <= cfg.table_count;
  end

  // Last-column compare, made in the dispatch cycle from the incoming
  // header. Made from header_q in the check cycle, it ran from the header
  // register across the die to the tracker and the fetch and missed
  // loop_clk.
  always_ff @(posedge loop_clk)
    if (dispatch) last_column_q <= {1'b0, header.column} == last_col_early;

  always_comb begin
    last_col_index = last_col_q;
    last_column    = last_column_q;
    column_bad     = {1'b0, header_q.column} > last_col_index;
    order_bad      = header_q.stripe != exp_stripe_q || header_q.row != exp_row_q
                     || header_q.column != exp_column_q;
    stripe_bad     = phase_q == JOB_RUN && header_q.stripe == prev_stripe_q
                     && (header_q.next_rows != prev_next_rows_q
                         || header_q.last_stripe != prev_last_stripe_q);
    row_bad        = phase_q == JOB_RUN && header_q.stripe == prev_stripe_q
                     && header_q.row == prev_row_q && header_q.last_row != prev_last_row_q;
    count_bad      = announced_valid_q
                     && (header_q.row >= announced_q
                         || header_q.last_row != ({1'b0, header_q.row} + 17'd1 == {1'b0, announced_q}));
    next_bad       = header_q.last_stripe != (header_q.next_rows == '0);
    header_bad     = phase_q == JOB_DONE || column_bad || order_bad || stripe_bad
                     || row_bad || count_bad || next_bad;
    range_bad      = {1'b0, header_q.table_index} >= table_count_q;
    hard_right     = {1'b0, header_q.column} < last_col_index
                     || (last_column && !header_q.last_stripe && header_q.row < header_q.next_rows);
  end

  // Bank of the dispatched subfield, from the pending switch as it stood in
  // the dispatch cycle. A switch in that same cycle is already in pend_*_q
  // and must survive the promotion.
  logic promote;
  logic header_bank;
  assign promote     = dispatch_pend_valid_q && header_q.stripe >= dispatch_pend_stripe_q;
  assign header_bank = promote ? dispatch_pend_bank_q : cur_bank_q;

  // The fetch engine can take the job in the cycle after dispatch, before
  // the check results are in the job register
  always_comb begin
    job_ctx   = job_ctx_q;
    job_bank  = job_bank_q;
    job_fetch = job_fetch_q;
    if (setup_q) begin
      job_ctx.hard_right  = hard_right;
      job_ctx.last_column = last_column;
      job_ctx.poison      = header_bad || range_bad;
      job_bank            = header_bank;
      job_fetch           = !range_bad;
    end
  end

  always_ff @(posedge loop_clk) begin
    fault_pulse <= '0;
    setup_q     <= dispatch;

    if (job_valid_q && job_ready)
      job_valid_q <= 1'b0;
    if (order_valid_q && order_ready)
      order_valid_q <= 1'b0;
    handoff_busy_q <= !loop_reset && !job_start &&
                      (dispatch || (job_valid_q && !job_ready) || (order_valid_q && !order_ready));

    // Lane input registers
    lane_idle_q <= lane_idle;
    for (int k = 0; k < LANES; k++) begin
      if (!skid_valid_q[k]) begin
        skid_pair_q[k] <= beat_pair[k];
        skid_end_q[k]  <= beat_end[k];
        skid_shot_q[k] <= beat_shot[k];
      end
      if (!entry_valid_q[k] || entry_ready[k]) begin
        entry_valid_q[k] <= skid_valid_q[k] || beat_push[k];
        entry_pair_q[k]  <= skid_valid_q[k] ? skid_pair_q[k] : beat_pair[k];
        entry_end_q[k]   <= skid_valid_q[k] ? skid_end_q[k]  : beat_end[k];
        entry_shot_q[k]  <= skid_valid_q[k] ? skid_shot_q[k] : beat_shot[k];
        skid_valid_q[k]  <= 1'b0;
      end else if (beat_push[k]) begin
        skid_valid_q[k] <= 1'b1;
      end
      if (beat_end[k] && beat_push[k])
        end_owed_q[k] <= 1'b0;
    end

    fault_pulse[F_TABLE_PARITY]   <= parity_fault;
    fault_pulse[F_TABLE_CHECK]    <= check_fault;
    fault_pulse[F_TABLE_RESERVED] <= reserved_fault;
    if (drop_record)
      fault_pulse[F_HEADER] <= 1'b1;

    if (take_header && cur_open_q) begin
      end_owed_q[cur_lane_q] <= 1'b1;
      cur_open_q             <= 1'b0;
    end

    if (take_header && phase_q == JOB_TRAILER) begin
      phase_q <= JOB_DONE;
      if (type0 != REC_END)
        fault_pulse[F_HEADER] <= 1'b1;
    end

    if (dispatch) begin
      cur_open_q    <= 1'b1;
      cur_lane_q    <= free_lane;
      order_valid_q <= 1'b1;
      order_lane_q  <= free_lane;

      header_q               <= header;
      dispatch_pend_valid_q  <= pend_valid_q;
      dispatch_pend_bank_q   <= pend_bank_q;
      dispatch_pend_stripe_q <= pend_stripe_q;
      dispatch_switch_q      <= tbl_switch_valid;

      job_valid_q           <= 1'b1;
      job_lane_q            <= free_lane;
      job_ctx_q             <= '0;
      job_ctx_q.stripe      <= header.stripe;
      job_ctx_q.row         <= header.row;
      job_ctx_q.column      <= header.column;
      job_ctx_q.table_index <= header.table_index;
      job_ctx_q.hard_top    <= !header.last_row;
    end

    // Check results
    if (setup_q) begin
      job_bank_q             <= header_bank;
      job_fetch_q            <= !range_bad;
      job_ctx_q.hard_right   <= hard_right;
      job_ctx_q.last_column  <= last_column;
      job_ctx_q.poison       <= header_bad || range_bad;

      if (header_bad)
        fault_pulse[F_HEADER] <= 1'b1;
      fault_pulse[F_TABLE_RANGE] <= range_bad;

      if (promote) begin
        cur_bank_q <= dispatch_pend_bank_q;
        if (!dispatch_switch_q)
          pend_valid_q <= 1'b0;
      end

      // Successor of this header
      prev_stripe_q      <= header_q.stripe;
      prev_row_q         <= header_q.row;
      prev_next_rows_q   <= header_q.next_rows;
      prev_last_row_q    <= header_q.last_row;
      prev_last_stripe_q <= header_q.last_stripe;
      phase_q            <= JOB_RUN;
      if (!last_column) begin
        exp_stripe_q <= header_q.stripe;
        exp_row_q    <= header_q.row;
        exp_column_q <= header_q.column + 1'b1;
      end else if (!header_q.last_row) begin
        exp_stripe_q <= header_q.stripe;
        exp_row_q    <= header_q.row + 1'b1;
        exp_column_q <= '0;
      end else if (!header_q.last_stripe) begin
        exp_stripe_q      <= header_q.stripe + 1'b1;
        exp_row_q         <= '0;
        exp_column_q      <= '0;
        announced_q       <= header_q.next_rows;
        announced_valid_q <= 1'b1;
      end else begin
        phase_q <= JOB_TRAILER;
      end
    end

    // A switch in the same cycle as a promotion becomes the new pending one
    if (tbl_switch_valid) begin
      pend_valid_q  <= 1'b1;
      pend_bank_q   <= tbl_switch_bank;
      pend_stripe_q <= tbl_switch_stripe;
    end

    if (loop_reset || job_start) begin
      phase_q           <= JOB_FIRST;
      cur_open_q        <= 1'b0;
      end_owed_q        <= '0;
      entry_valid_q     <= '0;
      skid_valid_q      <= '0;
      job_valid_q       <= 1'b0;
      setup_q           <= 1'b0;
      order_valid_q     <= 1'b0;
      exp_stripe_q      <= '0;
      exp_row_q         <= '0;
      exp_column_q      <= '0;
      announced_valid_q <= 1'b0;
    end
    if (loop_reset) begin
      cur_bank_q   <= 1'b0;
      pend_valid_q <= 1'b0;
      fault_pulse  <= '0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge loop_clk)
    if (handoff_busy_q != (job_valid_q || order_valid_q))
      $error("handoff_busy_q differs from job_valid_q || order_valid_q");

  // Early last-column compare against the header it stands for
  always @(posedge loop_clk)
    if (setup_q && last_column_q !== ({1'b0, header_q.column} == last_col_q))
      $error("last_column_q is %b for column %0d of %0d", last_column_q, header_q.column, last_col_q + 1);
`endif

  dispatch_fetch fetch (
    .loop_clk,
    .loop_reset,
    .job_start,
    .job_valid            (job_valid_q),
    .job_ready,
    .job_lane             (job_lane_q),
    .job_ctx,
    .job_bank,
    .job_fetch,
    .switch_valid         (tbl_switch_valid),
    .switch_bank          (tbl_switch_bank),
    .ctx_valid            (fetch_ctx_valid),
    .ctx_ready            (ctx_ready[fetch_ctx_lane]),
    .ctx_lane             (fetch_ctx_lane),
    .ctx                  (fetch_ctx),
    .tbl_req_valid,
    .tbl_req_ready,
    .tbl_req_bank,
    .tbl_req_index,
    .tbl_rsp_valid,
    .tbl_rsp_ready,
    .tbl_rsp_word,
    .tbl_rsp_parity_error,
    .tbl_rsp_last,
    .parity_fault         (parity_fault),
    .check_fault          (check_fault),
    .reserved_fault       (reserved_fault)
  );

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      ctx_valid[k]   = fetch_ctx_valid && fetch_ctx_lane == 2'(k);
      ctx[k]         = fetch_ctx;
      ctx_taken[k]   = ctx_valid[k] && ctx_ready[k];
      entry_valid[k] = entry_valid_q[k];
      entry_count[k] = entry_pair_q[k] ? 2'd2 : 2'd1;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_entry
    assign entry[k] = {{1'b0, entry_shot_q[k][1]}, {entry_end_q[k], entry_shot_q[k][0]}};
  end

  assign order_valid = order_valid_q;
  assign order_lane  = order_lane_q;

  // The slot opens one cycle after dispatch, together with its setup, so the
  // tracker's age matrix loads from registers. The next dispatch comes two
  // cycles after the last at the earliest, because the job and order
  // registers are full in between, and by then the slot is open.
  dispatch_tracker tracker (
    .loop_clk,
    .loop_reset,
    .job_start,
    .alloc_valid       (setup_q),
    .alloc_lane        (job_lane_q),
    .setup_valid       (setup_q),
    .setup_lane        (job_lane_q),
    .setup_stripe      (job_ctx_q.stripe),
    .setup_row         (job_ctx_q.row),
    .setup_column      (job_ctx_q.column),
    .setup_last_column (last_column),
    .ctx_taken,
    .own_done,
    .closed_ack_valid,
    .closed_ack_ready,
    .closed_ack_lane,
    .slot_open,
    .seg1_req_valid,
    .seg1_req_ready,
    .seg1_req_lane,
    .seg1_req_stripe,
    .seg1_req_row,
    .seg1_req_column,
    .seg3_req_valid,
    .seg3_req_ready,
    .seg3_req_dest_lane,
    .seg3_req_source_lane
  );

endmodule
