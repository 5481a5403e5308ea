// Loop-level testbench: dispatcher, four lanes, manager, SRAM and reorder-apply
//
// We skip the serial links. A model of the shot FIFO takes the reference
// model's record stream at a set link rate and offers it two records wide to
// the dispatcher, and the words are taken at the apply stage's tx port at the
// link's 15 words in 16 cycles and compared with expected.hex. Rates are
// measured over the middle of the job, between 10% and 90% of its shots.
`timescale 1ps/1ps
module tb_loop;
  import fsc_pkg::*;

  // Clocks
  localparam real LOOP_HZ = 93.75e6;
  localparam real SRAM_HZ = 150.0e6;
  localparam real DAC_HZ  = 125.0e6;
  localparam real SYS_HZ  = 125.0e6;

  logic loop_clk = 1'b0, sram_clk = 1'b0, sram_rd_clk = 1'b0, dac_sclk = 1'b0, sys_clk = 1'b0;

  // Edges are placed at the rounded multiples of the exact half period, so
  // every clock keeps its exact mean frequency at 1 ps resolution.
  task automatic run_clock(ref logic clk, input real hz, input real offset_ps);
    real half_ps = 0.5e12 / hz;
    longint edges = 0;
    #(longint'(offset_ps));
    forever begin
      longint next_ps = longint'(offset_ps + half_ps * real'(edges + 1));
      #(next_ps - longint'($realtime));
      clk = ~clk;
      edges++;
    end
  endtask

  // SRAM board timing. The read-capture clock is sram_clk shifted by 0.38 ns.
  // The SRAM clock is forwarded half a period after the address and data
  // launch, and every signal reaches the part after the I/O cell's clock to
  // output and the trace (3.75 + 0.6 ns, the middle of the assumed range),
  // and read data comes back after another 0.6 ns of trace.
  int sram_rd_delay_ps = 380;
  int sram_out_delay_ps = 4350;
  int sram_in_delay_ps = 600;
  logic sram_clk_pin = 1'b0;

  initial begin
    void'($value$plusargs("sram_rd_delay_ps=%d", sram_rd_delay_ps));
    void'($value$plusargs("sram_out_delay_ps=%d", sram_out_delay_ps));
    void'($value$plusargs("sram_in_delay_ps=%d", sram_in_delay_ps));
    fork
      run_clock(loop_clk, LOOP_HZ, 0.0);
      run_clock(sram_clk, SRAM_HZ, 1000.0);
      run_clock(sram_rd_clk, SRAM_HZ, 1000.0 + real'(sram_rd_delay_ps));
      run_clock(sram_clk_pin, SRAM_HZ, 1000.0 + 0.5e12 / SRAM_HZ + real'(sram_out_delay_ps));
      run_clock(dac_sclk, DAC_HZ, 1700.0);
      run_clock(sys_clk, SYS_HZ, 2300.0);
    join_none
  end

  // Resets
  logic loop_reset = 1'b1, sram_reset = 1'b1, sram_rd_reset = 1'b1, dac_reset = 1'b1, sys_reset = 1'b1;

  // Configuration, set once before the resets end
  cfg_t cfg;
  int pitch = 1024, margin = 16, columns = 4, table_count = 4096;
  int defl_min = -131072, defl_max = 131071;

  assign cfg = '{pitch: 12'(pitch), margin: 8'(margin), columns: 5'(columns),
                 table_count: 13'(table_count), defl_min: 18'(defl_min), defl_max: 18'(defl_max)};

  // Checks and the verdict
  int errors = 0;
  bit final_checks = 1'b0;
  string case_name = "case";

  // Only the first 20 errors of a run are printed, but every end-of-run check is
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20 || final_checks) $display("%t tb_loop: ERROR %s", $realtime, message);
  endfunction

  // Shot FIFO and its source
  logic [1:0]       shot_avail;
  logic [1:0][79:0] shot_head;
  logic [1:0]       shot_take;

  localparam int FIFO_DEPTH   = 1024;
  localparam int HOLD_ON      = 768;
  localparam int HOLD_OFF     = 640;

  logic [79:0] stream [$];
  logic [79:0] fifo_visible [$];
  int          fifo_unchecked = 0;
  int          stream_next = 0;
  real         link_records_per_cycle = 100.0e6 / LOOP_HZ;
  real         credit = 0.0;
  bit          in_packet = 1'b0;
  bit          hold = 1'b0;
  bit          source_on = 1'b0;

  int total_shots = 0;
  int total_records = 0;

  task automatic read_stream(input string path, output bit ok);
    int fd;
    string line;
    logic [79:0] record;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 20) continue;
      if ($sscanf(line, "%h", record) != 1) begin
        fail($sformatf("unparsed line in shots.hex: %s", line));
        $fclose(fd);
        return;
      end
      if (record[79:76] == REC_IDLE) continue;
      stream.push_back(record);
      if (record[79:76] == REC_SHOT) total_shots++;
    end
    $fclose(fd);
    total_records = stream.size();
    ok = total_shots > 0;
    if (!ok) fail("shots.hex holds no shots");
  endtask

  // Counters in loop_clk
  longint loop_cycles = 0;
  longint shots_taken = 0;
  longint records_taken = 0;
  longint subfields_taken = 0;
  longint hold_cycles = 0;
  longint stall_cycles = 0;
  longint stall_shot_cycles = 0;
  longint lane_passes [LANES];
  longint lane_open [LANES];

  always @(posedge loop_clk) begin
    int count;

    if (!loop_reset) begin
      loop_cycles++;

      // Records taken by the dispatcher
      count = shot_take == 2'b11 ? 2 : shot_take == 2'b01 ? 1 : 0;
      if (shot_take == 2'b10) fail("shot_take 10 is not a thermometer code");
      if (count > fifo_visible.size() || (count == 2 && !shot_avail[1]) || (count >= 1 && !shot_avail[0]))
        fail($sformatf("shot_take %b beyond shot_avail %b", shot_take, shot_avail));
      for (int k = 0; k < count && fifo_visible.size() > 0; k++) begin
        logic [79:0] record;
        record = fifo_visible.pop_front();
        records_taken++;
        if (record[79:76] == REC_SHOT) shots_taken++;
        if (record[79:76] == REC_SUBFIELD) subfields_taken++;
      end
      if (shot_avail[0] && count == 0) begin
        stall_cycles++;
        if (shot_head[0][79:76] == REC_SHOT) stall_shot_cycles++;
      end

      // Link slots. PACKET and CRC records use a slot but are not stored,
      // and a packet becomes visible only when its CRC record has arrived.
      if (hold && fifo_visible.size() + fifo_unchecked < HOLD_OFF) hold = 1'b0;
      else if (fifo_visible.size() + fifo_unchecked >= HOLD_ON) hold = 1'b1;
      if (source_on && stream_next < stream.size()) begin
        if (hold && !in_packet) begin
          credit = 0.0;
          hold_cycles++;
        end else begin
          credit += link_records_per_cycle;
          while (credit >= 1.0 && stream_next < stream.size() && !(hold && !in_packet)) begin
            logic [79:0] record;
            record = stream[stream_next];
            stream_next++;
            credit -= 1.0;
            case (record[79:76])
              REC_PACKET: in_packet = 1'b1;
              REC_CRC: begin
                for (int k = stream_next - 1 - fifo_unchecked; k < stream_next - 1; k++)
                  fifo_visible.push_back(stream[k]);
                fifo_unchecked = 0;
                in_packet = 1'b0;
              end
              default: fifo_unchecked++;
            endcase
          end
          if (credit > 2.0) credit = 2.0;
        end
      end
      if (fifo_visible.size() + fifo_unchecked > FIFO_DEPTH) fail("shot FIFO overflow");

      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_idle[lane]) lane_open[lane]++;
        if (seg1_valid[lane] && seg1_ready[lane] && !seg1_empty[lane]) lane_passes[lane]++;
        if (seg3_valid[lane] && seg3_ready[lane] && !seg3_empty[lane]) lane_passes[lane]++;
        if (entry_valid[lane] && entry_ready[lane])
          for (int k = 0; k < 2; k++)
            if (k < int'(entry_count[lane]) && !entry[lane][k].end_mark) lane_passes[lane]++;
      end
    end

    shot_avail[0] <= fifo_visible.size() >= 1;
    shot_avail[1] <= fifo_visible.size() >= 2;
    shot_head[0]  <= fifo_visible.size() >= 1 ? fifo_visible[0] : '0;
    shot_head[1]  <= fifo_visible.size() >= 2 ? fifo_visible[1] : '0;
  end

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
  logic [FAULT_BITS-1:0] dispatch_fault;

  dispatcher dispatch_unit (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset),
    .cfg(cfg),
    .job_start(1'b0),
    .tbl_switch_valid(1'b0),
    .tbl_switch_bank(1'b0),
    .tbl_switch_stripe('0),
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
  logic [LANES-1:0]        seg1_valid, seg1_ready, seg1_last, seg1_empty;
  piece_t [LANES-1:0]      seg1_piece;
  logic [LANES-1:0]        seg3_valid, seg3_ready, seg3_last, seg3_empty;
  piece_t [LANES-1:0]      seg3_piece;
  logic [LANES-1:0][1:0]   fwd_valid, fwd_ready;
  piece_t [LANES-1:0][1:0] fwd_piece;
  logic [LANES-1:0][1:0][1:0] fwd_queue;
  logic [LANES-1:0][1:0][3:0] fwd_column;
  logic [LANES-1:0]        word_valid, word_ready;
  lane_word_t [LANES-1:0]  word;
  logic [FAULT_BITS-1:0]   lane_fault [LANES];

  for (genvar i = 0; i < LANES; i++) begin : lanes
    lane lane_i (
      .loop_clk(loop_clk),
      .loop_reset(loop_reset),
      .job_start(1'b0),
      .cfg(cfg),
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

  // SRAM model, always present so that the tables have one home
  logic [19:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n;

  zbt_sram sram (
    .clk(sram_clk_pin), .ce_n(sram_ce_n), .cke_n(sram_cke_n), .we_n(sram_we_n),
    .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq)
  );

  logic [FAULT_BITS-1:0] pending_fault, sram_fault;
  int manager_errors;
  int table_fetches;

`ifdef LOOP_IDEAL_MANAGER
  ideal_manager manager (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx(ctx),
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
    .tbl_rsp_last(tbl_rsp_last)
  );

  assign pending_fault  = '0;
  assign sram_fault     = '0;
  assign manager_errors = manager.errors;
  assign table_fetches  = manager.table_fetches;

  // The SRAM pins stay idle
  assign sram_ce_n    = 1'b1;
  assign sram_cke_n   = 1'b0;
  assign sram_we_n    = 1'b1;
  assign sram_adv_ld  = 1'b0;
  assign sram_oe_n    = 1'b1;
  assign sram_addr    = '0;

  localparam string MANAGER_NAME = "ideal";
`else
  logic        piece_req_valid, piece_req_ready, piece_req_write, piece_write_busy;
  logic [19:0] piece_req_addr;
  logic [31:0] piece_req_data;
  logic        piece_rsp_valid, piece_rsp_perr;
  logic [31:0] piece_rsp_data;
  logic        fetch_req_valid, fetch_req_ready;
  logic [19:0] fetch_req_addr;
  logic        fetch_rsp_valid, fetch_rsp_perr;
  logic [31:0] fetch_rsp_data;
  logic        tblr_rsp_valid, tblr_rsp_perr, tblw_ready, tblr_ready;
  logic [31:0] tblr_rsp_data;
  logic [17:0] stripe_high_water;

  pending manager (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset),
    .sram_clk(sram_clk),
    .sram_reset(sram_reset),
    .job_start(1'b0),
    .seg1_loop_reset(loop_reset),
    .seg1_job_start(1'b0),
    .cfg(cfg),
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
    .fault_pulse(pending_fault),
    .stripe_high_water(stripe_high_water),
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
    .fetch_rsp_perr(fetch_rsp_perr)
  );

  zbt_ctrl sram_controller (
    .sram_clk(sram_clk),
    .sram_reset(sram_reset),
    .pad_reset(sram_reset),
    .sram_rd_clk(sram_rd_clk),
    .sys_clk(sys_clk),
    .sys_reset(sys_reset),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data(fetch_rsp_data),
    .fetch_rsp_perr(fetch_rsp_perr),
    .piece_req_valid(piece_req_valid),
    .piece_req_ready(piece_req_ready),
    .piece_req_write(piece_req_write),
    .piece_req_addr(piece_req_addr),
    .piece_req_data(piece_req_data),
    .piece_rsp_valid(piece_rsp_valid),
    .piece_rsp_data(piece_rsp_data),
    .piece_rsp_perr(piece_rsp_perr),
    .piece_write_busy(piece_write_busy),
    .tblw_valid(1'b0),
    .tblw_ready(tblw_ready),
    .tblw_addr(20'h0),
    .tblw_data(32'h0),
    .tblr_valid(1'b0),
    .tblr_ready(tblr_ready),
    .tblr_addr(20'h0),
    .tblr_rsp_valid(tblr_rsp_valid),
    .tblr_rsp_data(tblr_rsp_data),
    .tblr_rsp_perr(tblr_rsp_perr),
    .sram_a(sram_a_fpga),
    .sram_dq_o(sram_dq_o_fpga),
    .sram_dq_oe(sram_dq_oe_fpga),
    .sram_dq_i(sram_dq_i_fpga),
    .sram_ce_n(sram_ce_fpga),
    .sram_cke_n(sram_cke_fpga),
    .sram_we_n(sram_we_fpga),
    .sram_adv_ld(sram_adv_fpga),
    .sram_oe_n(sram_oe_fpga)
  );

  // Board delays, see the clocks above
  logic [19:0] sram_a_fpga;
  logic        sram_ce_fpga, sram_cke_fpga, sram_we_fpga, sram_adv_fpga, sram_oe_fpga;
  logic [35:0] sram_dq_o_fpga, sram_dq_oe_fpga, sram_dq_i_fpga;
  logic [35:0] sram_dq_o, sram_dq_oe;
  logic [35:0] sram_dq_in;

  always @(sram_a_fpga, sram_ce_fpga, sram_cke_fpga, sram_we_fpga, sram_adv_fpga, sram_oe_fpga,
           sram_dq_o_fpga, sram_dq_oe_fpga) begin
    sram_addr   <= #(sram_out_delay_ps * 1ps) sram_a_fpga;
    sram_ce_n   <= #(sram_out_delay_ps * 1ps) sram_ce_fpga;
    sram_cke_n  <= #(sram_out_delay_ps * 1ps) sram_cke_fpga;
    sram_we_n   <= #(sram_out_delay_ps * 1ps) sram_we_fpga;
    sram_adv_ld <= #(sram_out_delay_ps * 1ps) sram_adv_fpga;
    sram_oe_n   <= #(sram_out_delay_ps * 1ps) sram_oe_fpga;
    sram_dq_o   <= #(sram_out_delay_ps * 1ps) sram_dq_o_fpga;
    sram_dq_oe  <= #(sram_out_delay_ps * 1ps) sram_dq_oe_fpga;
  end

  always @(sram_dq) sram_dq_in <= #(sram_in_delay_ps * 1ps) sram_dq;
  assign sram_dq_i_fpga = sram_dq_in;

  for (genvar i = 0; i < 36; i++) begin : sram_pins
    assign sram_dq[i] = sram_dq_oe[i] ? sram_dq_o[i] : 1'bz;
  end

  // Table fetches seen at the dispatcher
  int fetch_count = 0;
  always @(posedge loop_clk) if (tbl_req_valid && tbl_req_ready) fetch_count++;
  assign manager_errors = 0;
  assign table_fetches  = fetch_count;

  localparam string MANAGER_NAME = "pending";
`endif

  // Reorder and apply
  logic        stage_valid = 1'b0;
  logic signed [19:0] stage_sx = '0, stage_sy = '0;
  logic signed [31:0] stage_yaw = '0;
  logic [15:0] stage_age = 16'd30;
  logic        fault_latched = 1'b1;
  logic        tx_valid, tx_ready = 1'b0, tx_ready_next;
  logic [63:0] tx_word;
  logic [FAULT_BITS-1:0] apply_fault;

  reorder_apply apply (
    .loop_clk(loop_clk),
    .loop_reset(loop_reset),
    .dac_sclk(dac_sclk),
    .dac_reset(dac_reset),
    .job_start(1'b0),
    .cfg(cfg),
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

  // Stationary stage from the first interferometer frame
  task automatic read_stage(input string path, output bit ok);
    int fd;
    string line;
    logic [127:0] frame;
    logic signed [31:0] ex, ey;
    logic signed [23:0] eyaw;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line = "";
    void'($fgets(line, fd));
    $fclose(fd);
    if ($sscanf(line, "%h", frame) != 1 || frame[127:120] != IFM_SYNC) begin
      fail($sformatf("unparsed first line of ifm.hex: %s", line));
      return;
    end
    ex = frame[111:80];
    ey = frame[79:48];
    eyaw = frame[47:24];
    stage_sx = 20'((ex + 32'sd128) >>> 8);
    stage_sy = 20'((ey + 32'sd128) >>> 8);
    stage_yaw = 32'(eyaw);
    ok = 1'b1;
  endtask

  // Faults
  // Any fault pulse latches, as the supervisor would, and reaches the apply
  // stage a few dac_sclk cycles later.
  logic loop_fault_seen = 1'b0, dac_fault_seen = 1'b0;
  logic [2:0] fault_sync = '0;
  bit   faults_armed = 1'b0;
  logic [FAULT_BITS-1:0] loop_fault_bits = '0, sram_fault_bits = '0, dac_fault_bits = '0;
  logic [FAULT_BITS-1:0] fault_bits_seen;

  assign fault_bits_seen = loop_fault_bits | sram_fault_bits | dac_fault_bits;

  always @(posedge loop_clk) begin
    logic [FAULT_BITS-1:0] pulses;
    pulses = dispatch_fault | pending_fault;
    for (int lane = 0; lane < LANES; lane++) pulses |= lane_fault[lane];
    if (!loop_reset && pulses != 0) begin
      loop_fault_seen <= 1'b1;
      loop_fault_bits <= loop_fault_bits | pulses;
    end
  end

  always @(posedge sram_clk) if (!sram_reset && sram_fault != 0) sram_fault_bits <= sram_fault_bits | sram_fault;

  always @(posedge dac_sclk) begin
    if (faults_armed && apply_fault != 0) begin
      dac_fault_seen <= 1'b1;
      dac_fault_bits <= dac_fault_bits | apply_fault;
    end
    fault_sync <= {fault_sync[1:0], loop_fault_seen | dac_fault_seen | (sram_fault != 0)};
    if (faults_armed && fault_sync[2]) fault_latched <= 1'b1;
  end

  // Expected words
  logic [63:0] expected [$];
  int first_marker = -1;

  task automatic read_expected(input string path, output bit ok);
    int fd, bit_index, word_index;
    logic [63:0] value;
    string line;
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2) continue;
      if (line.substr(0, 0) == "#") begin
        if ($sscanf(line, "# fault %d at %d", bit_index, word_index) == 2) begin
          if (first_marker < 0) first_marker = word_index;
        end else begin
          fail($sformatf("unparsed line in expected.hex: %s", line));
          $fclose(fd);
          return;
        end
      end else if ($sscanf(line, "%h", value) == 1) begin
        expected.push_back(value);
      end else begin
        fail($sformatf("unparsed line in expected.hex: %s", line));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    ok = expected.size() > 0;
    if (!ok) fail("expected.hex holds no words");
  endtask

  // Output port: 15 words in every 16 dac_sclk cycles
  longint dac_cycles = 0;
  longint words_received = 0;
  int     dump_file = 0;
  longint mismatches = 0;
  bit     blank_seen = 1'b0;
  int     frame_slot = 0;

  function automatic bit is_data(input logic [63:0] value);
    return value[63:62] == DAC_SHOT || value[63:62] == DAC_SUBFIELD;
  endfunction

  // The comparison rule of the reference model: exact without markers; with
  // markers, matching or BLANK before the first marker, BLANK from it on,
  // and no SHOT or SUBFIELD word after the first BLANK.
  function automatic void check_word(input longint index, input logic [63:0] value);
    logic [63:0] blank = {DAC_BLANK, 62'h0};
    if (index >= expected.size()) begin
      if (first_marker < 0) fail($sformatf("word %0d is %h, beyond the %0d expected", index, value, expected.size()));
      else if (value != blank && is_data(value)) fail($sformatf("word %0d is %h after the fault, not BLANK", index, value));
      return;
    end
    if (first_marker < 0) begin
      if (value !== expected[index]) begin
        mismatches++;
        fail($sformatf("word %0d is %h, expected %h", index, value, expected[index]));
      end
    end else if (index >= first_marker || blank_seen) begin
      if (is_data(value)) begin
        mismatches++;
        fail($sformatf("word %0d is %h, BLANK expected after the fault", index, value));
      end
    end else if (value !== expected[index] && value !== blank) begin
      mismatches++;
      fail($sformatf("word %0d is %h, expected %h or BLANK", index, value, expected[index]));
    end
    if (value === blank) blank_seen = 1'b1;
  endfunction

  // The apply stage takes the ready a cycle early, as the link gives it
  logic tx_ready_early = 1'b0;

  assign tx_ready_next = tx_ready_early && !dac_reset;

  always @(posedge dac_sclk) begin
    if (!dac_reset) begin
      dac_cycles++;
      if (tx_valid && tx_ready && faults_armed) begin
        if (dump_file != 0) $fdisplay(dump_file, "%h", tx_word);
        check_word(words_received, tx_word);
        words_received++;
      end
      frame_slot = (frame_slot + 1) % 16;
    end
    tx_ready       <= tx_ready_next;
    tx_ready_early <= faults_armed && (frame_slot + 1) % 16 != 15;
  end

  // Measurement window
  longint window_shot_low, window_shot_high;
  longint window_word_low, window_word_high;
  longint mark_loop_cycle [2], mark_shots [2], mark_records [2], mark_hold [2], mark_stall [2], mark_stall_shot [2];
  longint mark_passes [2][LANES], mark_open [2][LANES];
  longint mark_sram_reads [2], mark_sram_writes [2], mark_fetches [2];
  realtime mark_loop_time [2];
  longint mark_dac_cycle [2], mark_words [2];
  bit     marked [2] = '{1'b0, 1'b0};
  bit     word_marked [2] = '{1'b0, 1'b0};

  always @(posedge loop_clk) begin
    for (int k = 0; k < 2; k++)
      if (!marked[k] && shots_taken >= (k == 0 ? window_shot_low : window_shot_high) && source_on) begin
        marked[k] = 1'b1;
        mark_loop_cycle[k] = loop_cycles;
        mark_loop_time[k] = $realtime;
        mark_shots[k] = shots_taken;
        mark_records[k] = records_taken;
        mark_hold[k] = hold_cycles;
        mark_stall[k] = stall_cycles;
        mark_stall_shot[k] = stall_shot_cycles;
        mark_sram_reads[k] = sram.reads;
        mark_sram_writes[k] = sram.writes;
        mark_fetches[k] = table_fetches;
        for (int lane = 0; lane < LANES; lane++) begin
          mark_passes[k][lane] = lane_passes[lane];
          mark_open[k][lane] = lane_open[lane];
        end
      end
  end

  always @(posedge dac_sclk) begin
    for (int k = 0; k < 2; k++)
      if (!word_marked[k] && words_received >= (k == 0 ? window_word_low : window_word_high) && faults_armed) begin
        word_marked[k] = 1'b1;
        mark_dac_cycle[k] = dac_cycles;
        mark_words[k] = words_received;
      end
  end

  task automatic report_rates();
    real loop_seconds, dac_seconds, shots_rate, records_rate, words_rate, sram_rate, fetch_rate;
    string lanes_text = "", open_text = "";
    if (!marked[1] || !word_marked[1]) begin
      fail("the measurement window was never closed");
      return;
    end
    loop_seconds = real'(mark_loop_cycle[1] - mark_loop_cycle[0]) / LOOP_HZ;
    dac_seconds = real'(mark_dac_cycle[1] - mark_dac_cycle[0]) / DAC_HZ;
    if (loop_seconds <= 0.0 || dac_seconds <= 0.0) begin
      fail("the measurement window is empty");
      return;
    end
    shots_rate = real'(mark_shots[1] - mark_shots[0]) / loop_seconds;
    records_rate = real'(mark_records[1] - mark_records[0]) / loop_seconds;
    words_rate = real'(mark_words[1] - mark_words[0]) / dac_seconds;
    sram_rate = real'((mark_sram_reads[1] - mark_sram_reads[0]) + (mark_sram_writes[1] - mark_sram_writes[0]))
                / ((mark_loop_time[1] - mark_loop_time[0]) * 1.0e-12);
    fetch_rate = real'(mark_fetches[1] - mark_fetches[0]) / loop_seconds;
    for (int lane = 0; lane < LANES; lane++) begin
      real passes = real'(mark_passes[1][lane] - mark_passes[0][lane]) / real'(mark_loop_cycle[1] - mark_loop_cycle[0]);
      real open = real'(mark_open[1][lane] - mark_open[0][lane]) / real'(mark_loop_cycle[1] - mark_loop_cycle[0]);
      if (lane != 0) begin
        lanes_text = {lanes_text, ","};
        open_text = {open_text, ","};
      end
      lanes_text = {lanes_text, $sformatf("%0.3f", passes)};
      open_text = {open_text, $sformatf("%0.3f", open)};
    end
    $display("tb_loop RATE manager=%s shots=%0d subfields=%0d window_shots=%0d window_us=%.2f",
             MANAGER_NAME, total_shots, subfields_taken, mark_shots[1] - mark_shots[0], loop_seconds * 1.0e6);
    $display("tb_loop RATE shots_per_s=%.4e records_per_s=%.4e words_per_s=%.4e", shots_rate, records_rate, words_rate);
    $display("tb_loop RATE lane_passes_per_cycle=%s lane_open=%s", lanes_text, open_text);
    $display("tb_loop RATE sram_accesses_per_s=%.4e table_fetches_per_s=%.4e", sram_rate, fetch_rate);
    $display("tb_loop RATE hold_fraction=%.4f stall_fraction=%.4f stall_shot_fraction=%.4f hold_total_us=%.2f",
             real'(mark_hold[1] - mark_hold[0]) / real'(mark_loop_cycle[1] - mark_loop_cycle[0]),
             real'(mark_stall[1] - mark_stall[0]) / real'(mark_loop_cycle[1] - mark_loop_cycle[0]),
             real'(mark_stall_shot[1] - mark_stall_shot[0]) / real'(mark_loop_cycle[1] - mark_loop_cycle[0]),
             real'(hold_cycles) / LOOP_HZ * 1.0e6);
  endtask

  // Run
  initial begin
    string case_dir, dump_path;
    bit ok = 1'b1;
    longint idle_limit = 200000;
    longint last_progress_shots = -1, last_progress_words = -1;
    longint idle_cycles = 0;
    real link_mrps = 100.0;
    int drain_cycles = 4000;

    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $display("tb_loop: FAIL, no +case_dir");
      $finish;
    end
    void'($value$plusargs("case_name=%s", case_name));
    void'($value$plusargs("pitch=%d", pitch));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("columns=%d", columns));
    void'($value$plusargs("table_count=%d", table_count));
    void'($value$plusargs("defl_min=%d", defl_min));
    void'($value$plusargs("defl_max=%d", defl_max));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    if ($value$plusargs("dump=%s", dump_path)) dump_file = $fopen(dump_path, "w");
    if ($value$plusargs("link_mrps=%f", link_mrps)) link_records_per_cycle = link_mrps * 1.0e6 / LOOP_HZ;

    if (ok) read_stream({case_dir, "/shots.hex"}, ok);
    if (ok) read_expected({case_dir, "/expected.hex"}, ok);
    if (ok) read_stage({case_dir, "/ifm.hex"}, ok);
`ifdef LOOP_IDEAL_MANAGER
    if (ok) manager.load_tables({case_dir, "/tables.hex"}, ok);
`else
    if (ok) sram.load({case_dir, "/tables.hex"}, ok);
`endif
    if (!ok) begin
      $display("tb_loop %s: FAIL, inputs could not be read", case_name);
      $finish;
    end
    window_shot_low = total_shots / 10;
    window_shot_high = total_shots - total_shots / 10;
    window_word_low = expected.size() / 10;
    window_word_high = expected.size() - expected.size() / 10;
    $display("tb_loop %s: %0d records, %0d shots, %0d words expected, link %.2f M records/s, %s manager",
             case_name, total_records, total_shots, expected.size(), link_records_per_cycle * LOOP_HZ * 1.0e-6,
             MANAGER_NAME);

    // Resets end in turn, then the latched fault of the reset is cleared
    #200ns;
    sys_reset = 1'b0;
    sram_reset = 1'b0;
    sram_rd_reset = 1'b0;
    #100ns;
    @(posedge loop_clk) loop_reset <= 1'b0;
    @(posedge dac_sclk) dac_reset <= 1'b0;
    stage_valid = 1'b1;
    repeat (64) @(posedge dac_sclk);
    fault_latched <= 1'b0;
    repeat (16) @(posedge dac_sclk);
    faults_armed = 1'b1;
    @(posedge loop_clk) source_on = 1'b1;

    // Until every expected word is out, or nothing moves for too long
    forever begin
      @(posedge loop_clk);
      if (words_received >= expected.size() && stream_next >= stream.size()) break;
      if (shots_taken == last_progress_shots && words_received == last_progress_words) idle_cycles++;
      else idle_cycles = 0;
      last_progress_shots = shots_taken;
      last_progress_words = words_received;
      if (idle_cycles >= idle_limit) begin
        final_checks = 1'b1;
        fail($sformatf("no progress for %0d cycles: %0d of %0d shots taken, %0d of %0d words, lanes idle %b",
                       idle_limit, shots_taken, total_shots, words_received, expected.size(), lane_idle));
        $display("tb_loop: shot_avail %b, order_valid %b ready %b, ctx_valid %b ready %b, entry_valid %b ready %b, word_valid %b ready %b",
                 shot_avail, order_valid, order_ready, ctx_valid, ctx_ready, entry_valid, entry_ready, word_valid, word_ready);
        $display("tb_loop: seg1_req %b%b, seg3_req %b%b, closed_ack %b%b, tbl_req %b%b, tbl_rsp %b%b, seg1 %b/%b, seg3 %b/%b",
                 seg1_req_valid, seg1_req_ready, seg3_req_valid, seg3_req_ready, closed_ack_valid, closed_ack_ready,
                 tbl_req_valid, tbl_req_ready, tbl_rsp_valid, tbl_rsp_ready, seg1_valid, seg1_ready, seg3_valid, seg3_ready);
        break;
      end
    end

    // Extra words would show up within the drain
    repeat (drain_cycles) @(posedge loop_clk);
    final_checks = 1'b1;

    if (fifo_visible.size() != 0 || fifo_unchecked != 0) fail($sformatf("%0d records left in the shot FIFO", fifo_visible.size() + fifo_unchecked));
    if (shots_taken != total_shots) fail($sformatf("%0d shots taken, %0d sent", shots_taken, total_shots));
    if (first_marker < 0 && words_received != expected.size())
      fail($sformatf("%0d words received, %0d expected", words_received, expected.size()));
    if (first_marker < 0 && fault_bits_seen != 0) fail($sformatf("fault pulses %h with none expected", fault_bits_seen));
    if (manager_errors != 0) fail($sformatf("%0d manager protocol errors", manager_errors));
`ifdef LOOP_IDEAL_MANAGER
    if (manager.pieces_left() != 0) fail($sformatf("%0d pieces never read from the queues", manager.pieces_left()));
`endif
    if (sram.contentions != 0 || sram.illegal_controls != 0 || sram.unknown_write_data != 0)
      fail($sformatf("SRAM bus: %0d contentions, %0d illegal controls, %0d unknown write data",
                     sram.contentions, sram.illegal_controls, sram.unknown_write_data));

    $display("tb_loop %s: SRAM %0d reads, %0d writes, %0d reads of unwritten words, %0d table fetches",
             case_name, sram.reads, sram.writes, sram.uninitialized_reads, table_fetches);
    if (first_marker < 0) report_rates();
    $display("tb_loop %s: %0d words received, %0d mismatches, %0d shots taken, fault bits %h, sim time %.3f us",
             case_name, words_received, mismatches, shots_taken, fault_bits_seen, $realtime / 1.0e6);
    if (dump_file != 0) $fclose(dump_file);
    if (errors == 0) $display("tb_loop %s: PASS", case_name);
    else $display("tb_loop %s: FAIL, %0d errors", case_name, errors);
    $finish;
  end

endmodule
