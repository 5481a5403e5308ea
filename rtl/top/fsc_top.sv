// Field stitching corrector top level
//
// The top level holds the clock and reset network, carries configuration
// and job events from the register bus into each domain, and connects the
// units. The shot and interferometer links enter on bank 7, the DAC link
// leaves on bank 3, the SRAM sits on banks 4 and 6 and Ethernet on the top
// banks, as in the pin plan.
module fsc_top
  import fsc_pkg::*;
#(
  // Link training and PHY reset lengths, shortened only in simulation
  parameter int SHOT_OBSERVE_BEATS = 64,
  parameter int DAC_TRAIN_FRAMES   = 1024,
  parameter int PHY_RESET_CYCLES   = 1 << 21,
  // Boot confirm time-out in osc_clk cycles, shortened only in simulation
  parameter longint BOOT_TIMEOUT_CYCLES = 64'd106_800_000_000,
  // Next-stripe ring limit in pieces, reduced only in simulation
  parameter int STRIPE_LIMIT       = 250000
) (
  // Reference clock
  input  logic        ref_clk,

  // Shot link
  input  logic        shot_clk,
  input  logic [15:0] shot_data,
  output logic        shot_hold,

  // Interferometer
  input  logic        ifm_clk,
  input  logic [3:0]  ifm_data,

  // DAC link
  output logic        dac_clk,
  output logic [14:0] dac_data,
  output logic        beam_enable,

  // SRAM
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_cke_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  // Boot and configuration flash
  output logic        reconfig_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // Board
  output logic [3:0]  status_led,
  input  logic        board_reset_n
);

  // Clocks and resets
  logic dac_eclk, dac_sclk;
  logic loop_clk, sys_clk, sram_core_clk;
  logic shot_eclk, shot_sclk;
  logic ifm_eclk, ifm_sclk;
  logic osc_clk;
  logic pll_lock;
  logic osc_reset, loop_reset, sram_reset, dac_reset, sys_reset;
  logic shot_reset, ifm_reset;
  logic dac_ddr_reset, shot_ddr_reset, ifm_ddr_reset;

  fsc_clocking clock_reset (
    .ref_clk(ref_clk),
    .shot_clk(shot_clk),
    .ifm_clk(ifm_clk),
    .board_reset_n(board_reset_n),
    .dac_eclk(dac_eclk),
    .dac_sclk(dac_sclk),
    .loop_clk(loop_clk),
    .sys_clk(sys_clk),
    .sram_clk(sram_core_clk),
    .shot_eclk(shot_eclk),
    .shot_sclk(shot_sclk),
    .ifm_eclk(ifm_eclk),
    .ifm_sclk(ifm_sclk),
    .osc_clk(osc_clk),
    .pll_lock(pll_lock),
    .osc_reset(osc_reset),
    .loop_reset(loop_reset),
    .sram_reset(sram_reset),
    .dac_reset(dac_reset),
    .sys_reset(sys_reset),
    .shot_reset(shot_reset),
    .ifm_reset(ifm_reset),
    .dac_ddr_reset(dac_ddr_reset),
    .shot_ddr_reset(shot_ddr_reset),
    .ifm_ddr_reset(ifm_ddr_reset)
  );

  // Reset copies, one per unit
  logic [9:0] loop_reset_unit;
  logic [5:0] dac_reset_unit;
  logic [4:0] sys_reset_unit;
  logic [3:0] sram_reset_unit;

  reset_fanout #(.COPIES(10)) loop_reset_copies (
    .clk(loop_clk), .reset(loop_reset), .copies(loop_reset_unit)
  );

  reset_fanout #(.COPIES(6)) dac_reset_copies (
    .clk(dac_sclk), .reset(dac_reset), .copies(dac_reset_unit)
  );

  reset_fanout #(.COPIES(5)) sys_reset_copies (
    .clk(sys_clk), .reset(sys_reset), .copies(sys_reset_unit)
  );

  reset_fanout #(.COPIES(4)) sram_reset_copies (
    .clk(sram_core_clk), .reset(sram_reset), .copies(sram_reset_unit)
  );

  // Register bus outputs, in sys_clk
  cfg_t                 cfg;
  logic                 job_start;
  logic                 tbl_switch_valid;
  logic                 tbl_switch_bank;
  logic [STRIPE_W-1:0]  tbl_switch_stripe;

  // Configuration into each domain
  cfg_t cfg_loop, cfg_dac;

  cfg_sync #(.WIDTH($bits(cfg_t))) cfg_to_loop (
    .src_clk(sys_clk), .src_reset(sys_reset), .src_data(cfg),
    .dst_clk(loop_clk), .dst_reset(loop_reset), .dst_data(cfg_loop)
  );

  cfg_sync #(.WIDTH($bits(cfg_t))) cfg_to_dac (
    .src_clk(sys_clk), .src_reset(sys_reset), .src_data(cfg),
    .dst_clk(dac_sclk), .dst_reset(dac_reset), .dst_data(cfg_dac)
  );

  // Job start into the loop domain
  // Registered copies go beside the dispatcher, the lanes, the manager, the
  // reorder unit and the shot FIFO's read side, because the pulse gates every
  // unit's ready outputs, and the loop reset that gates the pulse stays out
  // of their flush paths. The dispatcher and the shot FIFO must take their
  // copies in the same cycle, so no record is taken after the job start.
  logic       job_start_loop;
  logic [8:0] job_start_unit;

  pulse_sync job_start_to_loop (
    .src_clk(sys_clk), .src_reset(sys_reset), .src_pulse(job_start),
    .dst_clk(loop_clk), .dst_reset(loop_reset), .dst_pulse(job_start_loop)
  );

  reset_fanout #(.COPIES(9)) job_start_copies (
    .clk(loop_clk), .reset(job_start_loop), .copies(job_start_unit)
  );

  // Table switch into the loop domain
  // The bank and stripe travel with a toggle bit in one cfg_sync word, so
  // the loop side sees the event and its fields in the same cycle. After a
  // reset of the loop domain alone the last switch arrives once more, which
  // gives the reset dispatcher back its bank rule.
  logic                 switch_toggle;
  logic                 switch_seen;
  logic [STRIPE_W+1:0]  switch_source, switch_loop;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      switch_toggle <= 1'b0;
      switch_source <= '0;
    end else if (tbl_switch_valid) begin
      switch_toggle <= ~switch_toggle;
      switch_source <= {~switch_toggle, tbl_switch_bank, tbl_switch_stripe};
    end
  end

  cfg_sync #(.WIDTH(STRIPE_W + 2)) switch_to_loop (
    .src_clk(sys_clk), .src_reset(sys_reset), .src_data(switch_source),
    .dst_clk(loop_clk), .dst_reset(loop_reset), .dst_data(switch_loop)
  );

  always_ff @(posedge loop_clk) begin
    if (loop_reset) switch_seen <= 1'b0;
    else            switch_seen <= switch_loop[STRIPE_W+1];
  end

  logic loop_switch_valid;
  assign loop_switch_valid = switch_loop[STRIPE_W+1] != switch_seen;

  // Faults by domain
  logic [FAULT_BITS-1:0] shot_fault, ifm_fault, dispatch_fault, pending_fault;
  logic [FAULT_BITS-1:0] apply_fault, link_fault, dac_fault;
  logic [FAULT_BITS-1:0] lane_fault [LANES];
  logic [FAULT_BITS-1:0] loop_fault;
  logic                  fault_latched;

  always_comb begin
    loop_fault = dispatch_fault | pending_fault;
    for (int i = 0; i < LANES; i++) loop_fault |= lane_fault[i];
  end

  // Shot link receiver
  logic [1:0]       shot_avail;
  logic [1:0][79:0] shot_head;
  logic [1:0]       shot_take;

  logic                   shot_link_locked;
  logic [LINK_EVENTS-1:0] shot_link_events;

  shot_link_rx #(.OBSERVE_BEATS(SHOT_OBSERVE_BEATS)) shot_link (
    .shot_eclk(shot_eclk),
    .shot_sclk(shot_sclk),
    .shot_reset(shot_reset),
    .ddr_reset(shot_ddr_reset),
    .shot_data_pad(shot_data),
    .hold_pad(shot_hold),
    .loop_clk(loop_clk),
    .loop_reset(loop_reset_unit[0]),
    .job_start(job_start_unit[8]),
    .shot_avail(shot_avail),
    .shot_head(shot_head),
    .shot_take(shot_take),
    .link_locked(shot_link_locked),
    .link_events(shot_link_events),
    .fault_pulse(shot_fault)
  );

`ifndef SYNTHESIS
  // The shot FIFO is empty from the edge that resets the dispatcher
  logic dispatch_job_start_q;

  always_ff @(posedge loop_clk) dispatch_job_start_q <= job_start_unit[0];

  always @(posedge loop_clk)
    if (dispatch_job_start_q && shot_avail != 2'b00) $error("shot FIFO offers a record after a job start");
`endif

  // Interferometer receiver and predictor
  logic               sample_valid;
  logic signed [31:0] sample_ex, sample_ey;
  logic signed [23:0] sample_eyaw;
  logic               ifm_link_up;
  logic               stage_valid;
  logic signed [19:0] stage_sx, stage_sy;
  logic signed [31:0] stage_yaw;
  logic [15:0]        stage_age;
  logic               ifm_aligned;
  logic               ifm_flowing;
  logic [LINK_EVENTS-1:0] ifm_link_events;

  ifm_rx ifm_receiver (
    .ifm_eclk(ifm_eclk),
    .ifm_sclk(ifm_sclk),
    .ifm_reset(ifm_reset),
    .ddr_reset(ifm_ddr_reset),
    .ifm_data_pad(ifm_data),
    .ifm_aligned(ifm_aligned),
    .ifm_flowing(ifm_flowing),
    .link_events(ifm_link_events),
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset_unit[0]),
    .sample_valid(sample_valid),
    .sample_ex(sample_ex),
    .sample_ey(sample_ey),
    .sample_eyaw(sample_eyaw),
    .link_up(ifm_link_up),
    // The framer's reject pulse that no register reads
    /* verilator lint_off PINCONNECTEMPTY */
    .frame_error(),
    /* verilator lint_on PINCONNECTEMPTY */
    .fault_pulse(ifm_fault)
  );

  ifm_predict predictor (
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset_unit[1]),
    .sample_valid(sample_valid),
    .sample_ex(sample_ex),
    .sample_ey(sample_ey),
    .sample_eyaw(sample_eyaw),
    .stage_valid(stage_valid),
    .stage_sx(stage_sx),
    .stage_sy(stage_sy),
    .stage_yaw(stage_yaw),
    .stage_age(stage_age)
  );

  // Dispatcher
  logic [LANES-1:0]         ctx_valid, ctx_ready;
  sf_ctx_t [LANES-1:0]      ctx;
  logic [LANES-1:0]         entry_valid, entry_ready;
  logic [LANES-1:0][1:0]    entry_count;
  lane_entry_t [LANES-1:0][1:0] entry;
  logic [LANES-1:0]         lane_idle, own_done, closed;

  logic                 seg1_req_valid, seg1_req_ready;
  logic [1:0]           seg1_req_lane;
  logic [STRIPE_W-1:0]  seg1_req_stripe;
  logic [ROW_W-1:0]     seg1_req_row;
  logic [COL_W-1:0]     seg1_req_column;
  logic                 seg3_req_valid, seg3_req_ready;
  logic [1:0]           seg3_req_dest_lane, seg3_req_source_lane;
  logic                 closed_ack_valid, closed_ack_ready;
  logic [1:0]           closed_ack_lane;
  logic                 tbl_req_valid, tbl_req_ready, tbl_req_bank;
  logic [TINDEX_W-1:0]  tbl_req_index;
  logic                 tbl_rsp_valid, tbl_rsp_ready;
  logic [31:0]          tbl_rsp_word;
  logic                 tbl_rsp_parity_error, tbl_rsp_last;
  logic                 order_valid, order_ready;
  logic [1:0]           order_lane;

  dispatcher dispatch_unit (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset_unit[1]),
    .cfg(cfg_loop),
    .job_start(job_start_unit[0]),
    .tbl_switch_valid(loop_switch_valid),
    .tbl_switch_bank(switch_loop[STRIPE_W]),
    .tbl_switch_stripe(switch_loop[STRIPE_W-1:0]),
    .shot_avail(shot_avail),
    .shot_head(shot_head),
    .shot_take(shot_take),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx(ctx),
    .entry_valid(entry_valid),
    .entry_count(entry_count),
    .entry_ready(entry_ready),
    .entry(entry),
    .lane_idle(lane_idle),
    .own_done(own_done),
    .seg1_req_valid(seg1_req_valid),
    .seg1_req_ready(seg1_req_ready),
    .seg1_req_lane(seg1_req_lane),
    .seg1_req_stripe(seg1_req_stripe),
    .seg1_req_row(seg1_req_row),
    .seg1_req_column(seg1_req_column),
    .seg3_req_valid(seg3_req_valid),
    .seg3_req_ready(seg3_req_ready),
    .seg3_req_dest_lane(seg3_req_dest_lane),
    .seg3_req_source_lane(seg3_req_source_lane),
    .closed_ack_valid(closed_ack_valid),
    .closed_ack_ready(closed_ack_ready),
    .closed_ack_lane(closed_ack_lane),
    .tbl_req_valid(tbl_req_valid),
    .tbl_req_ready(tbl_req_ready),
    .tbl_req_bank(tbl_req_bank),
    .tbl_req_index(tbl_req_index),
    .tbl_rsp_valid(tbl_rsp_valid),
    .tbl_rsp_ready(tbl_rsp_ready),
    .tbl_rsp_word(tbl_rsp_word),
    .tbl_rsp_parity_error(tbl_rsp_parity_error),
    .tbl_rsp_last(tbl_rsp_last),
    .order_valid(order_valid),
    .order_ready(order_ready),
    .order_lane(order_lane),
    .fault_pulse(dispatch_fault)
  );

  // Lanes
  logic [LANES-1:0]       seg1_valid, seg1_ready, seg1_last, seg1_empty;
  piece_t [LANES-1:0]     seg1_piece;
  logic [LANES-1:0]       seg3_valid, seg3_ready, seg3_last, seg3_empty;
  piece_t [LANES-1:0]     seg3_piece;
  logic [LANES-1:0][1:0]  fwd_valid, fwd_ready;
  piece_t [LANES-1:0][1:0] fwd_piece;
  logic [LANES-1:0][1:0][1:0] fwd_queue;
  logic [LANES-1:0][1:0][3:0] fwd_column;
  logic [LANES-1:0]       word_valid, word_ready;
  lane_word_t [LANES-1:0] word;

  for (genvar i = 0; i < LANES; i++) begin : lanes
    lane lane_i (
      .loop_clk(loop_clk),
      .loop_reset(loop_reset_unit[2 + i]),
      .job_start(job_start_unit[1 + i]),
      .cfg(cfg_loop),
      .ctx_valid(ctx_valid[i]),
      .ctx_ready(ctx_ready[i]),
      .ctx(ctx[i]),
      .entry_valid(entry_valid[i]),
      .entry_count(entry_count[i]),
      .entry_ready(entry_ready[i]),
      .entry(entry[i]),
      .lane_idle(lane_idle[i]),
      .seg1_valid(seg1_valid[i]),
      .seg1_ready(seg1_ready[i]),
      .seg1_piece(seg1_piece[i]),
      .seg1_last(seg1_last[i]),
      .seg1_empty(seg1_empty[i]),
      .seg3_valid(seg3_valid[i]),
      .seg3_ready(seg3_ready[i]),
      .seg3_piece(seg3_piece[i]),
      .seg3_last(seg3_last[i]),
      .seg3_empty(seg3_empty[i]),
      .fwd_valid(fwd_valid[i]),
      .fwd_ready(fwd_ready[i]),
      .fwd_piece(fwd_piece[i]),
      .fwd_queue(fwd_queue[i]),
      .fwd_column(fwd_column[i]),
      .own_done(own_done[i]),
      .closed(closed[i]),
      .word_valid(word_valid[i]),
      .word_ready(word_ready[i]),
      .word(word[i]),
      .fault_pulse(lane_fault[i])
    );
  end

  // Pending-fragment manager and SRAM controller
  logic        piece_req_valid, piece_req_ready, piece_req_write;
  logic [19:0] piece_req_addr;
  logic [31:0] piece_req_data;
  logic        piece_rsp_valid, piece_rsp_perr;
  logic [31:0] piece_rsp_data;
  logic        fetch_req_valid, fetch_req_ready;
  logic [19:0] fetch_req_addr;
  logic        fetch_rsp_valid, fetch_rsp_perr;
  logic [31:0] fetch_rsp_data;

  logic        tblw_valid, tblw_ready;
  logic [19:0] tblw_addr;
  logic [31:0] tblw_data;
  logic        tblr_valid, tblr_ready;
  logic [19:0] tblr_addr;
  logic        tblr_rsp_valid, tblr_rsp_perr;
  logic [31:0] tblr_rsp_data;
  logic        piece_write_busy;
  logic [17:0] stripe_high_water;

  pending #(
    .STRIPE_LIMIT(STRIPE_LIMIT)
  ) manager (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset_unit[6]),
    .sram_clk(sram_core_clk),
    .sram_reset(sram_reset_unit[0]),
    .job_start(job_start_unit[5]),
    .seg1_loop_reset(loop_reset_unit[9]),
    .seg1_job_start(job_start_unit[7]),
    .cfg(cfg_loop),
    .seg1_valid(seg1_valid),
    .seg1_ready(seg1_ready),
    .seg1_piece(seg1_piece),
    .seg1_last(seg1_last),
    .seg1_empty(seg1_empty),
    .seg3_valid(seg3_valid),
    .seg3_ready(seg3_ready),
    .seg3_piece(seg3_piece),
    .seg3_last(seg3_last),
    .seg3_empty(seg3_empty),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_piece(fwd_piece),
    .fwd_queue(fwd_queue),
    .fwd_column(fwd_column),
    .own_done(own_done),
    .closed(closed),
    .seg1_req_valid(seg1_req_valid),
    .seg1_req_ready(seg1_req_ready),
    .seg1_req_lane(seg1_req_lane),
    .seg1_req_stripe(seg1_req_stripe),
    .seg1_req_row(seg1_req_row),
    .seg1_req_column(seg1_req_column),
    .seg3_req_valid(seg3_req_valid),
    .seg3_req_ready(seg3_req_ready),
    .seg3_req_dest_lane(seg3_req_dest_lane),
    .seg3_req_source_lane(seg3_req_source_lane),
    .closed_ack_valid(closed_ack_valid),
    .closed_ack_ready(closed_ack_ready),
    .closed_ack_lane(closed_ack_lane),
    .tbl_req_valid(tbl_req_valid),
    .tbl_req_ready(tbl_req_ready),
    .tbl_req_bank(tbl_req_bank),
    .tbl_req_index(tbl_req_index),
    .tbl_rsp_valid(tbl_rsp_valid),
    .tbl_rsp_ready(tbl_rsp_ready),
    .tbl_rsp_word(tbl_rsp_word),
    .tbl_rsp_parity_error(tbl_rsp_parity_error),
    .tbl_rsp_last(tbl_rsp_last),
    .piece_req_valid(piece_req_valid),
    .piece_req_ready(piece_req_ready),
    .piece_req_write(piece_req_write),
    .piece_req_addr(piece_req_addr),
    .piece_req_data(piece_req_data),
    .piece_rsp_valid(piece_rsp_valid),
    .piece_rsp_data(piece_rsp_data),
    .piece_rsp_perr(piece_rsp_perr),
    .piece_write_busy(piece_write_busy),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data(fetch_rsp_data),
    .fetch_rsp_perr(fetch_rsp_perr),
    .stripe_high_water(stripe_high_water),
    .fault_pulse(pending_fault)
  );

  // The high-water mark leaves loop_clk Gray-coded from a register, so the
  // control unit can take it bit by bit.
  logic [17:0] ring_high_water_gray;

  always_ff @(posedge loop_clk) begin
    if (loop_reset_unit[6]) ring_high_water_gray <= '0;
    else                    ring_high_water_gray <= stripe_high_water ^ (stripe_high_water >> 1);
  end

  // SRAM pins
  // The data pins are BB cells, because nextpnr puts an inverter LUT in
  // front of the pad's T input of an inferred tristate, and the tristate
  // flop of the controller can then not be packed into the I/O cell.
  logic [35:0] sram_dq_out, sram_dq_enable, sram_dq_in;

  for (genvar i = 0; i < 36; i++) begin : dq
    BB pad (.I(sram_dq_out[i]), .T(!sram_dq_enable[i]), .O(sram_dq_in[i]), .B(sram_dq[i]));
  end

  // The SRAM clock leaves through an output DDR cell, so it has the same
  // I/O-cell launch as the registered address and control pins. D0 low and
  // D1 high make it rise in the middle of each cycle, half a period after
  // the address and control launch, as the SRAM budget assumes.
  ODDRX1F sram_clock_out (
    .D0(1'b0), .D1(1'b1), .SCLK(sram_core_clk), .RST(1'b0), .Q(sram_clk)
  );

  zbt_ctrl sram_controller (
    .sram_clk(sram_core_clk),
    .sram_reset(sram_reset_unit[1]),
    .pad_reset(sram_reset_unit[3]),
    .sram_rd_clk(1'b0),
    .sys_clk(sys_clk),
    .sys_reset(sys_reset_unit[0]),
    .piece_req_valid(piece_req_valid),
    .piece_req_ready(piece_req_ready),
    .piece_req_write(piece_req_write),
    .piece_req_addr(piece_req_addr),
    .piece_req_data(piece_req_data),
    .piece_rsp_valid(piece_rsp_valid),
    .piece_rsp_data(piece_rsp_data),
    .piece_rsp_perr(piece_rsp_perr),
    .piece_write_busy(piece_write_busy),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data(fetch_rsp_data),
    .fetch_rsp_perr(fetch_rsp_perr),
    .tblw_valid(tblw_valid),
    .tblw_ready(tblw_ready),
    .tblw_addr(tblw_addr),
    .tblw_data(tblw_data),
    .tblr_valid(tblr_valid),
    .tblr_ready(tblr_ready),
    .tblr_addr(tblr_addr),
    .tblr_rsp_valid(tblr_rsp_valid),
    .tblr_rsp_data(tblr_rsp_data),
    .tblr_rsp_perr(tblr_rsp_perr),
    .sram_a(sram_addr),
    .sram_dq_o(sram_dq_out),
    .sram_dq_oe(sram_dq_enable),
    .sram_dq_i(sram_dq_in),
    .sram_ce_n(sram_ce_n),
    .sram_cke_n(sram_cke_n),
    .sram_we_n(sram_we_n),
    .sram_adv_ld(sram_adv_ld),
    .sram_oe_n(sram_oe_n)
  );

  // Reorder, stage-error apply and DAC link
  logic        tx_valid, tx_ready, tx_ready_next;
  logic [63:0] tx_word;
  logic        beam_kill;
  logic        beam_request;
  logic        dac_link_running;
  logic        dac_training_start;
  logic [3:0]  beam_pattern;
  logic        beam_request_dac;
  logic        beam_kill_dac;

  reorder_apply apply (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset_unit[7]),
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset_unit[2]),
    .job_start(job_start_unit[6]),
    .cfg(cfg_dac),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word(word),
    .order_valid(order_valid),
    .order_ready(order_ready),
    .order_lane(order_lane),
    .stage_valid(stage_valid),
    .stage_sx(stage_sx),
    .stage_sy(stage_sy),
    .stage_yaw(stage_yaw),
    .stage_age(stage_age),
    .fault_latched(fault_latched),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_ready_next(tx_ready_next),
    .tx_word(tx_word),
    .fault_pulse(apply_fault)
  );

  dac_link_tx #(.TRAIN_FRAMES(DAC_TRAIN_FRAMES)) dac_link (
    .dac_sclk(dac_sclk),
    .dac_eclk(dac_eclk),
    .dac_reset(dac_reset_unit[3]),
    .ddr_reset(dac_ddr_reset),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_ready_next(tx_ready_next),
    .tx_word(tx_word),
    .fault_latched(fault_latched),
    // The host's beam request gates the pattern as the watchdog does, so
    // the beam is off whenever the request is withdrawn
    .beam_kill(beam_kill),
    .beam_request(beam_request),
    .dac_data_p(dac_data),
    .dac_clk_p(dac_clk),
    .beam_enable_p(beam_enable),
    .fault_pulse(link_fault),
    .link_running(dac_link_running),
    .training_start(dac_training_start),
    .beam_pattern(beam_pattern),
    .beam_request_seen(beam_request_dac),
    .beam_kill_seen(beam_kill_dac)
  );

  assign dac_fault = apply_fault | link_fault;

  // Capture and counters
  // No unit drives the shot and lane-level counts yet, so they read as zero.
  logic [31:0]              shots_in_gray;
  logic [LANES-1:0][11:0]   lane_level_gray;

  assign shots_in_gray   = '0;
  assign lane_level_gray = '0;

  // The capture unit only watches the DAC stream, so it sees a registered
  // copy one cycle late and the apply stage keeps its own timing.
  logic        tap_valid, tap_ready;
  logic [63:0] tap_word;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset_unit[4]) begin
      tap_valid <= 1'b0;
      tap_ready <= 1'b0;
    end else begin
      tap_valid <= tx_valid;
      tap_ready <= tx_ready;
    end
    tap_word <= tx_word;
  end

  logic                  capture_write, capture_read;
  logic [7:0]            capture_address;
  logic [31:0]           capture_wdata, capture_rdata;
  logic [FAULT_BITS-1:0] fault_event;

  capture capture_unit (
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset_unit[4]),
    .sys_clk(sys_clk),
    .sys_reset(sys_reset_unit[1]),
    .tx_valid(tap_valid),
    .tx_ready(tap_ready),
    .tx_word(tap_word),
    .shots_in_gray(shots_in_gray),
    .lane_level_gray(lane_level_gray),
    .fault_event(fault_event),
    .reg_write(capture_write),
    .reg_read(capture_read),
    .reg_address(capture_address),
    .reg_wdata(capture_wdata),
    .reg_rdata(capture_rdata)
  );

  // Link state registers
  logic        link_read;
  logic [6:2]  link_address;
  logic [31:0] link_rdata;
  logic [4:0]  boot_status;

  link_status link_state (
    .sys_clk(sys_clk),
    .sys_reset(sys_reset_unit[4]),
    .shot_sclk(shot_sclk),
    .shot_reset(shot_reset),
    .shot_locked(shot_link_locked),
    .shot_events(shot_link_events),
    .ifm_sclk(ifm_sclk),
    .ifm_reset(ifm_reset),
    .ifm_aligned(ifm_aligned),
    .ifm_flowing(ifm_flowing),
    .ifm_events(ifm_link_events),
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset),
    .dac_running(dac_link_running),
    .dac_training_start(dac_training_start),
    .beam_pattern(beam_pattern),
    .beam_request(beam_request_dac),
    .beam_kill(beam_kill_dac),
    .stage_age(stage_age),
    .boot_status(boot_status),
    .clear_write(capture_write),
    .clear_address(capture_address),
    .clear_data(capture_wdata[0]),
    .reg_read(link_read),
    .reg_address(link_address),
    .reg_rdata(link_rdata)
  );

  // Control: Ethernet, register bus, PHY management, flash updater and supervisor
  logic mdio_out, mdio_oe, mdio_in;

  control #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .BOOT_TIMEOUT_CYCLES(BOOT_TIMEOUT_CYCLES)) control_unit (
    .sys_clk(sys_clk),
    .sys_reset(sys_reset_unit[2]),
    .flash_reset(sys_reset_unit[3]),
    .osc_clk(osc_clk),
    .osc_reset(osc_reset),
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset_unit[5]),
    .pll_locked(pll_lock),
    .shot_sclk(shot_sclk),
    .shot_fault_pulse(shot_fault),
    .ifm_fault_pulse(ifm_fault),
    .loop_clk(loop_clk),
    .loop_reset(loop_reset_unit[8]),
    .loop_fault_pulse(loop_fault),
    .sram_clk(sram_core_clk),
    .sram_reset(sram_reset_unit[2]),
    // The SRAM controller reports parity in band and the manager raises its
    // faults in loop_clk, so no fault starts in sram_clk.
    .sram_fault_pulse('0),
    .dac_fault_pulse(dac_fault),
    .fault_latched(fault_latched),
    .beam_kill(beam_kill),
    .cfg(cfg),
    .job_start(job_start),
    .beam_request(beam_request),
    .tbl_switch_valid(tbl_switch_valid),
    .tbl_switch_bank(tbl_switch_bank),
    .tbl_switch_stripe(tbl_switch_stripe),
    .tblw_valid(tblw_valid),
    .tblw_ready(tblw_ready),
    .tblw_addr(tblw_addr),
    .tblw_data(tblw_data),
    .tblr_valid(tblr_valid),
    .tblr_ready(tblr_ready),
    .tblr_addr(tblr_addr),
    .tblr_rsp_valid(tblr_rsp_valid),
    .tblr_rsp_data(tblr_rsp_data),
    .tblr_rsp_perr(tblr_rsp_perr),
    .ring_high_water_gray(ring_high_water_gray),
    .capture_write(capture_write),
    .capture_read(capture_read),
    .capture_address(capture_address),
    .capture_wdata(capture_wdata),
    .capture_rdata(capture_rdata),
    .fault_event(fault_event),
    .boot_status(boot_status),
    .link_read(link_read),
    .link_address(link_address),
    .link_rdata(link_rdata),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .phy_reset_n(phy_reset_n),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .phy_int_n(phy_int_n),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso),
    .reconfig_n(reconfig_n)
  );

  // PHY management
  // MDIO is a tristate pin with the board's pull-up holding it high while
  // neither end drives.
  assign mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  // Board status
  // The shot link's lock and the interferometer's link_up are registers of
  // clocks that can stop, which freezes them, so each is gated with its
  // domain reset, whose assertion does not wait for the clock.
  logic [3:0] status_sync;
  logic       shot_down_sync;
  logic       dac_down_sync;

  sync_bit status_pll (.clk(sys_clk), .reset(sys_reset), .d(pll_lock), .q(status_sync[0]));
  sync_bit status_shot (.clk(sys_clk), .reset(sys_reset), .d(shot_link_locked), .q(status_sync[1]));
  sync_bit status_ifm (.clk(sys_clk), .reset(sys_reset), .d(ifm_link_up), .q(status_sync[2]));
  sync_bit status_fault (.clk(sys_clk), .reset(sys_reset), .d(fault_latched), .q(status_sync[3]));
  sync_bit #(.RESET_VALUE(1'b1)) status_shot_down (.clk(sys_clk), .reset(sys_reset), .d(shot_reset), .q(shot_down_sync));
  sync_bit #(.RESET_VALUE(1'b1)) status_dac_down (.clk(sys_clk), .reset(sys_reset), .d(dac_reset), .q(dac_down_sync));

  always_ff @(posedge sys_clk) begin
    if (sys_reset) status_led <= 4'b1000;
    else           status_led <= {status_sync[3], status_sync[2] && !dac_down_sync,
                                  status_sync[1] && !shot_down_sync, status_sync[0]};
  end

endmodule
