// Self-checking top-level testbench: the real pins of fsc_top against the reference model
//
// The case directory holds the files fsc_model wrote for one case, plus the
// case itself. Registers are set over the register bus (backdoor or RGMII),
// the tables are preloaded into the SRAM model, and the DAC words coming out
// of the pins are compared with expected.hex. Events such as domain resets,
// clock stops and stalls are taken from "#tb" lines of the case.
`timescale 1ps/1ps

// Internal nets the testbench reaches into
`define TB_CONTROL   dut.control_unit
`define TB_SYS_CLK   dut.sys_clk
`define TB_FAULTS    dut.control_unit.fault
`define TB_LATCHED   dut.fault_latched
`define TB_LOCKED    dut.shot_link_locked
`define TB_PLL_LOCK  dut.pll_lock
`define TB_DAC_STARTUP_HOLD dut.clock_reset.dac_gearing.hold
`define TB_IFM_DELIVERED    dut.ifm_receiver.core.frame_valid

// Nets below the top level, which the netlist keeps only under their
// flattened names
`ifdef TB_NETLIST
`define TB_SRAM_DQ_ENABLE   (~dut.\sram_controller.pad_dq_float )
`define TB_SRAM_FETCH_VALID (dut.\sram_controller.fetch_req_valid )
`define TB_SRAM_PIECE_VALID (dut.\sram_controller.piece_req_valid )
`define TB_BUS_WRITE        (dut.\control_unit.bus_write )
`define TB_BUS_ADDRESS      (dut.\control_unit.bus_address )
`define TB_BEAM_ENABLE_BIT  (dut.\control_unit.registers.beam_enable )
`define TB_FLASH_SCLK       (dut.\control_unit.updater.spi_clock .cclk)
`else
`define TB_SRAM_DQ_ENABLE   dut.sram_dq_enable
`define TB_SRAM_FETCH_VALID dut.sram_controller.fetch_req_valid
`define TB_SRAM_PIECE_VALID dut.sram_controller.piece_req_valid
`define TB_BUS_WRITE        dut.control_unit.bus_write
`define TB_BUS_ADDRESS      dut.control_unit.bus_address
`define TB_BEAM_ENABLE_BIT  dut.control_unit.registers.beam_enable
`define TB_FLASH_SCLK       dut.control_unit.updater.spi_clock.cclk
`endif

// The four-state run has no forces and no network host, because Icarus
// cannot force a variable that a port drives and stops on the host's queues.
// It only checks the outputs after reset.
`ifdef TB_FOUR_STATE
`define TB_FORCE(target, value) fail("no force in this build");
`define TB_RELEASE(target) ;
`elsif TB_NETLIST
`define TB_FORCE(target, value) fail("no force in the netlist build");
`define TB_RELEASE(target) ;
`else
`define TB_FORCE(target, value) force target = value;
`define TB_RELEASE(target) release target;
`endif

// The netlist build (TB_NETLIST) runs a netlist synthesized with the
// settings below. Its flattened nets keep the top level's names only as
// aliases, which can be read but not forced, so registers go over RGMII and
// the unit trace is left out.
`ifdef TB_FOUR_STATE
`define TB_NO_TRACE
`elsif TB_NETLIST
`define TB_NO_TRACE
`endif

module tb_top #(
  // Next-stripe ring limit of the build, reduced for the ring limit cases
  parameter int STRIPE_LIMIT = 250000,
  // Boot confirm time-out of the build in osc_clk cycles (846 us at 155
  // MHz), four times the latest confirm of the CI cases over the network
  parameter longint BOOT_TIMEOUT_CYCLES = 64'd131_072
);
  import fsc_pkg::*;

  // Register addresses
  localparam logic [15:0] R_ID           = 16'h000;
  localparam logic [15:0] R_VERSION      = 16'h004;
  localparam logic [15:0] R_BOOT_CONFIRM = 16'h080;
  localparam logic [15:0] R_CONTROL      = 16'h008;
  localparam logic [15:0] R_FAULT        = 16'h010;
  localparam logic [15:0] R_PITCH        = 16'h018;
  localparam logic [15:0] R_MARGIN       = 16'h01C;
  localparam logic [15:0] R_COLUMNS      = 16'h020;
  localparam logic [15:0] R_TABLE_COUNT  = 16'h024;
  localparam logic [15:0] R_DEFL_MIN     = 16'h028;
  localparam logic [15:0] R_DEFL_MAX     = 16'h02C;
  localparam logic [15:0] R_TABLE_SWITCH = 16'h030;
  localparam logic [15:0] R_RING_HIGH_WATER = 16'h034;
  localparam logic [15:0] R_FAULT_FIRST  = 16'h014;
  localparam logic [15:0] R_FAULT_COUNT0 = 16'h140;

  // Bounds
  // The fault latch has no documented bound to the first blanked word yet, so
  // we allow 1 us from the event at the pins.
  localparam realtime LATCH_BOUND   = 1us;
  localparam realtime WATCHDOG_BOUND = 168ns;
  localparam realtime AGE_LIMIT     = 2us;

  // Pins
  logic        ref_clk;
  logic        shot_clk;
  logic [15:0] shot_data;
  logic        shot_hold;
  logic        ifm_clk;
  logic [3:0]  ifm_data;
  logic        dac_clk;
  logic [14:0] dac_data;
  logic        beam_enable;
  logic [19:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        sram_clk, sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n;
  logic        rgmii_rxc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        mdc;
  wire         mdio;
  logic        phy_reset_n;
  wire         phy_int_n;
  logic        reconfig_n;
  logic        flash_cs_n, flash_mosi;
  logic        flash_miso;
  logic [3:0]  status_led;
  logic        board_reset_n = 1'b0;

  pullup (mdio);

  // Board models
  ref_clock         reference (.clk(ref_clk));
  shot_link_sender  shot_sender (.shot_clk, .shot_data, .shot_hold);
  ifm_sender        interferometer (.ifm_clk, .ifm_data);
  dac_link_receiver dac_receiver (.dac_clk, .dac_data);
  beam_monitor      beam (.beam_enable);
  serializer_restart_monitor restart (.dac_clk, .dac_data, .beam_enable, .dac_reset(dut.dac_reset),
                                      .dac_sclk(dut.dac_sclk));
`ifndef TB_FOUR_STATE
  rgmii_host        host (.rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl);
`else
  assign rgmii_rxc = 1'b0;
  assign rgmii_rxd = '0;
  assign rgmii_rx_ctl = 1'b0;
`endif

  // SRAM board timing
  // Every SRAM pin leaves from an I/O register, so the address, control,
  // write data and forwarded clock reach the part 4.35 ns after their launch
  // (3.75 ns clock to output, the middle of the assumed range, and 0.6 ns of
  // trace). Read data takes another 0.6 ns back to the pins.
  localparam real SRAM_OUT_DELAY_PS = 4350.0;
  localparam real SRAM_IN_DELAY_PS  = 600.0;

  logic        board_sram_clk, board_ce_n, board_cke_n, board_we_n, board_adv_ld, board_oe_n;
  logic [19:0] board_addr;
  logic [35:0] board_dq_out, board_dq_enable;
  wire  [35:0] board_dq;
  logic [35:0] read_back;
  logic        read_back_driven;
  logic        sram_driving;

  transport_delay #(.WIDTH(1), .DELAY_PS(SRAM_OUT_DELAY_PS)) sram_clock_trace (
    .d(sram_clk), .q(board_sram_clk)
  );

  transport_delay #(.WIDTH(25), .DELAY_PS(SRAM_OUT_DELAY_PS)) sram_control_traces (
    .d({sram_addr, sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n}),
    .q({board_addr, board_ce_n, board_cke_n, board_we_n, board_adv_ld, board_oe_n})
  );

  transport_delay #(.WIDTH(72), .DELAY_PS(SRAM_OUT_DELAY_PS)) sram_write_traces (
    .d({dut.sram_dq_out, `TB_SRAM_DQ_ENABLE}), .q({board_dq_out, board_dq_enable})
  );

  for (genvar i = 0; i < 36; i++) begin : board_pins
    assign board_dq[i] = board_dq_enable[i] === 1'b1 ? board_dq_out[i] : 1'bz;
  end

  assign sram_driving = sram.drive_on && board_oe_n === 1'b0;

  transport_delay #(.WIDTH(37), .DELAY_PS(SRAM_IN_DELAY_PS)) sram_read_traces (
    .d({sram_driving, board_dq}), .q({read_back_driven, read_back})
  );

  // The FPGA drives its own pads at once in simulation, while on the board
  // its write data leaves a clock-to-output later. Read data at supply
  // strength wins at the pads, so a write right behind a read still lets the
  // capture see the read word, as it would on the board. Real contention is
  // counted by the SRAM model on its side of the traces.
  assign (supply1, supply0) sram_dq = read_back_driven === 1'b1 ? read_back : 36'bz;

  zbt_sram sram (
    .clk(board_sram_clk), .ce_n(board_ce_n), .cke_n(board_cke_n), .we_n(board_we_n),
    .adv_ld(board_adv_ld), .oe_n(board_oe_n), .addr(board_addr), .dq(board_dq)
  );

  // Shorter link training and PHY reset
`ifdef TB_PRODUCTION
  // The netlist that the release packs, with the production values
  fsc_top dut (.*);
`elsif TB_NETLIST
  // Synthesized with the same four values (TB_NETLIST_PARAMETERS)
  fsc_top dut (.*);
`else
  fsc_top #(
    .SHOT_OBSERVE_BEATS(4), .DAC_TRAIN_FRAMES(64), .PHY_RESET_CYCLES(256),
    .BOOT_TIMEOUT_CYCLES(BOOT_TIMEOUT_CYCLES), .STRIPE_LIMIT(STRIPE_LIMIT)
  ) dut (.*);
`endif

  // Handshake trace between the units, with +trace
  bit trace_on = 1'b0;

  initial trace_on = $test$plusargs("trace");

  initial begin
    #1;
    if (trace_on) forever begin
      #(10us);
      $display("%t running, %0d words", $realtime, dac_receiver.words.size());
    end
  end

  // Icarus cannot index the packed lane arrays from here, so the trace is
  // built for Verilator only.
`ifndef TB_NO_TRACE
  always @(posedge dut.loop_clk) if (trace_on) begin
    if (dut.loop_reset) $display("%t loop reset", $realtime);
    if (dut.job_start_loop) $display("%t job start, cfg %h in sys_clk, %h in loop_clk", $realtime, dut.cfg, dut.cfg_loop);
    if (dut.loop_switch_valid) $display("%t table switch bank %0d stripe %0d", $realtime,
                                        dut.switch_loop[STRIPE_W], dut.switch_loop[STRIPE_W-1:0]);
    if (dut.shot_take != 0) $display("%t shot take %b types %h %h", $realtime, dut.shot_take,
                                     dut.shot_head[0][79:76], dut.shot_head[1][79:76]);
    if (dut.order_valid && dut.order_ready) $display("%t order lane %0d", $realtime, dut.order_lane);
    if (dut.tbl_req_valid && dut.tbl_req_ready) $display("%t tbl_req bank %0d index %0d", $realtime,
                                                         dut.tbl_req_bank, dut.tbl_req_index);
    if (dut.tbl_rsp_valid && dut.tbl_rsp_ready) $display("%t tbl_rsp %h perr %b last %b", $realtime,
                                                         dut.tbl_rsp_word, dut.tbl_rsp_parity_error, dut.tbl_rsp_last);
    if (dut.seg1_req_valid && dut.seg1_req_ready) $display("%t seg1_req lane %0d stripe %0d row %0d column %0d",
        $realtime, dut.seg1_req_lane, dut.seg1_req_stripe, dut.seg1_req_row, dut.seg1_req_column);
    if (dut.seg3_req_valid && dut.seg3_req_ready) $display("%t seg3_req dest %0d source %0d", $realtime,
        dut.seg3_req_dest_lane, dut.seg3_req_source_lane);
    if (dut.closed_ack_valid && dut.closed_ack_ready) $display("%t closed_ack lane %0d", $realtime, dut.closed_ack_lane);
    if (dut.loop_fault != 0) $display("%t loop fault %h", $realtime, dut.loop_fault);
    for (int i = 0; i < LANES; i++) begin
      if (dut.ctx_valid[i] && dut.ctx_ready[i]) $display("%t lane %0d ctx stripe %0d row %0d column %0d poison %b",
          $realtime, i, dut.ctx[i].stripe, dut.ctx[i].row, dut.ctx[i].column, dut.ctx[i].poison);
      if (dut.entry_valid[i] && dut.entry_ready[i]) $display("%t lane %0d entry count %0d end %b%b", $realtime, i,
          dut.entry_count[i], dut.entry[i][0].end_mark, dut.entry[i][1].end_mark);
      if (dut.seg1_valid[i] && dut.seg1_ready[i]) $display("%t lane %0d seg1 last %b empty %b", $realtime, i,
          dut.seg1_last[i], dut.seg1_empty[i]);
      if (dut.seg3_valid[i] && dut.seg3_ready[i]) $display("%t lane %0d seg3 last %b empty %b", $realtime, i,
          dut.seg3_last[i], dut.seg3_empty[i]);
      for (int k = 0; k < 2; k++)
        if (dut.fwd_valid[i][k] && dut.fwd_ready[i][k]) $display("%t lane %0d fwd %0d queue %0d", $realtime, i, k,
            dut.fwd_queue[i][k]);
      if (dut.own_done[i]) $display("%t lane %0d own_done", $realtime, i);
      if (dut.closed[i]) $display("%t lane %0d closed", $realtime, i);
      if (dut.word_valid[i] && dut.word_ready[i]) $display("%t lane %0d word %h end %b poison %b", $realtime, i,
          dut.word[i].word, dut.word[i].end_mark, dut.word[i].poison);
    end
  end

  always @(posedge dut.sys_clk) if (trace_on) begin
    if (`TB_CONTROL.bus_write) $display("%t bus write %h %h reset %b pitch %0d tc %0d", $realtime, `TB_CONTROL.bus_address,
        `TB_CONTROL.bus_wdata, `TB_CONTROL.sys_reset, `TB_CONTROL.registers.cfg.pitch, `TB_CONTROL.registers.cfg.table_count);
    if (`TB_CONTROL.registers.write_pending) $display("%t write pending slot %0d data %h", $realtime,
        `TB_CONTROL.registers.write_slot, `TB_CONTROL.registers.write_data);
  end

  always @(posedge board_sram_clk) if (trace_on && board_cke_n === 1'b0 && board_ce_n === 1'b0)
    $display("%t sram %s %05h dq %h", $realtime, board_we_n ? "read" : "write", board_addr, board_dq);

  always @(posedge dut.sram_core_clk) if (trace_on && dut.sram_controller.response_valid)
    $display("%t sram response client %0d data %h perr %b", $realtime, dut.sram_controller.response_client,
             dut.sram_controller.response_data, dut.sram_controller.response_perr);


  always @(`TB_CONTROL.registers.requests or `TB_CONTROL.registers.rejects) if (trace_on)
    $display("%t network requests %0d rejects %0d", $realtime, `TB_CONTROL.registers.requests, `TB_CONTROL.registers.rejects);
  always @(`TB_CONTROL.rgmii_rx_reset or `TB_CONTROL.phy_in_reset) if (trace_on)
    $display("%t rgmii rx reset %b phy reset %b", $realtime, `TB_CONTROL.rgmii_rx_reset, `TB_CONTROL.phy_in_reset);
  always @(posedge `TB_CONTROL.rgmii_rx_clk) if (trace_on && `TB_CONTROL.rx_push_valid)
    $display("%t rgmii byte %h ready %b", $realtime, `TB_CONTROL.rx_push_data, `TB_CONTROL.rx_push_ready);
  always @(posedge `TB_CONTROL.rgmii_rx_clk) if (trace_on && `TB_CONTROL.receiver.rx_dv)
    $display("%t rgmii rx byte %h state %0d", $realtime, `TB_CONTROL.receiver.rx_byte, `TB_CONTROL.receiver.state);
  always @(posedge rgmii_tx_ctl) if (trace_on) $display("%t rgmii transmit", $realtime);
  always @(posedge rgmii_rx_ctl) if (trace_on) $display("%t rgmii receive", $realtime);

  always @(posedge dut.dac_sclk) if (trace_on) begin
    if (dut.tx_valid && dut.tx_ready) $display("%t tx %h", $realtime, dut.tx_word);
    if (dut.apply_fault != 0) $display("%t apply fault %h", $realtime, dut.apply_fault);
  end
`endif

  // Run state
  string   case_path;
  string   case_dir;
  string   case_name;
  int      errors = 0;
  int      checks = 0;
  bit      xcheck_only = 1'b0;
`ifdef TB_NETLIST
  bit      use_network = 1'b1;
`else
  bit      use_network = 1'b0;
`endif
  realtime timeout = 3ms;

  // Boot confirm cases (#tb boot MODE), with osc_clk edges counted from configuration
  string   boot_mode = "";
  longint  osc_edges = 0;
  realtime osc_first_edge = 0;
  realtime osc_last_edge = 0;
  bit      reconfig_fell = 1'b0;
  bit      reconfig_released = 1'b0;
  longint  reconfig_fall_edge = 0;
  realtime reconfig_fall_at = 0;
  longint  boot_confirm_edge = 0;
  longint  sys_reset_edge = 0;
  int      loop_job_starts = 0;

`ifdef TB_PRODUCTION
  // PHY reset of the production netlist
  // The RGMII receiver stays in reset for 2^21 sys_clk cycles (16.8 ms), so
  // the host waits for phy_reset_n before it polls, and the case's time-out
  // starts when the reset has run its nominal length.
  localparam longint  PHY_RESET_CYCLES = 64'd1 << 21;
  localparam realtime PHY_RESET_TIME   = PHY_RESET_CYCLES * 8ns;
  longint  phy_reset_counted = 0;

  always @(posedge `TB_SYS_CLK)
    if (dut.sys_reset === 1'b0 && phy_reset_n !== 1'b1) phy_reset_counted++;

  // Progress through the long start-up
  initial forever begin
    #(1ms);
    $display("%t running, %0d words", $realtime, dac_receiver.words.size());
    $fflush;
  end
`endif

  logic [63:0] expected [$];
  int          first_marker = -1;
  int          marker_bits [$];
  int          marker_words [$];
  int          pass_start = 0;
  realtime     pass_started_at = 0;

  // Events at the pins that latch a fault, and when the latch must have acted
  realtime injected_at = 0;
  realtime injected_bound = LATCH_BOUND;
  bit      injected = 1'b0;
  int      injected_bit = -1;
  realtime latch_seen_at = 0;
  bit      latch_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%t ERROR %s", $realtime, message);
  endtask

  // Close and reassign (close_reassign N). A lane closes (s, r-1, c) and its
  // next context is (s, r+1, c') while (s, r, c'), which feeds it, is open in
  // another lane. Each such sequence is counted with its gaps in loop_clk
  // cycles, and every segment-1 start that the manager makes (seg1_take) must
  // come after the closed_ack of the subfield below it.
  int      reassign_wanted = -1;
  int      reassign_seen = 0;
  longint  reassign_context_gap = -1;
  longint  reassign_start_gap = -1;
  int      seg1_starts_checked = 0;

`ifndef TB_NO_TRACE
  localparam int PLACE_W = STRIPE_W + ROW_W + COL_W;

  logic [STRIPE_W-1:0] lane_stripe [LANES];
  logic [ROW_W-1:0]    lane_row [LANES];
  logic [COL_W-1:0]    lane_column [LANES];
  bit                  lane_open [LANES];
  bit                  lane_after_close [LANES];
  logic [ROW_W-1:0]    lane_closed_row [LANES];
  logic [COL_W-1:0]    lane_closed_column [LANES];
  longint              lane_closed_cycle [LANES];
  bit                  lane_watched [LANES];
  longint              loop_cycle = 0;
  bit                  acked [logic [PLACE_W-1:0]];

  always @(posedge dut.loop_clk) if (reassign_wanted >= 0) begin
    loop_cycle++;
    if (dut.loop_reset || dut.job_start_loop) begin
      for (int i = 0; i < LANES; i++) begin
        lane_open[i] = 1'b0;
        lane_after_close[i] = 1'b0;
        lane_watched[i] = 1'b0;
      end
      acked.delete();
    end else begin
      for (int i = 0; i < LANES; i++)
        if (dut.closed[i]) begin
          lane_open[i] = 1'b0;
          lane_after_close[i] = 1'b1;
          lane_closed_row[i] = lane_row[i];
          lane_closed_column[i] = lane_column[i];
          lane_closed_cycle[i] = loop_cycle;
        end

      if (dut.closed_ack_valid && dut.closed_ack_ready)
        acked[{lane_stripe[dut.closed_ack_lane], lane_row[dut.closed_ack_lane], lane_column[dut.closed_ack_lane]}] = 1'b1;

      // Segment-1 starts against the acknowledged subfields below
      if (dut.manager.seg1_take) begin
        seg1_starts_checked++;
        if (dut.manager.req1_row != 0
            && !acked.exists({dut.manager.req1_stripe, dut.manager.req1_row - 1'b1, dut.manager.req1_column}))
          fail($sformatf("segment 1 of (%0d, %0d, %0d) started before the closed_ack of the subfield below",
                         dut.manager.req1_stripe, dut.manager.req1_row, dut.manager.req1_column));
        if (lane_watched[dut.manager.req1_lane]) begin
          lane_watched[dut.manager.req1_lane] = 1'b0;
          if (reassign_start_gap < 0 || loop_cycle - lane_closed_cycle[dut.manager.req1_lane] < reassign_start_gap)
            reassign_start_gap = loop_cycle - lane_closed_cycle[dut.manager.req1_lane];
        end
      end

      for (int i = 0; i < LANES; i++)
        if (dut.ctx_valid[i] && dut.ctx_ready[i]) begin
          if (lane_after_close[i] && dut.ctx[i].stripe == lane_stripe[i] && dut.ctx[i].row == lane_closed_row[i] + 2) begin
            int middle_lane;
            middle_lane = -1;
            for (int j = 0; j < LANES; j++)
              if (j != i && lane_open[j] && lane_stripe[j] == dut.ctx[i].stripe && lane_row[j] == lane_closed_row[i] + 1
                  && lane_column[j] == dut.ctx[i].column)
                middle_lane = j;
            if (middle_lane >= 0) begin
              reassign_seen++;
              lane_watched[i] = 1'b1;
              if (reassign_context_gap < 0 || loop_cycle - lane_closed_cycle[i] < reassign_context_gap)
                reassign_context_gap = loop_cycle - lane_closed_cycle[i];
              if (reassign_seen <= 8)
                $display("%t close_reassign: lane %0d closed (%0d, %0d, %0d), %0d cycles later given (%0d, %0d, %0d), lane %0d holds (%0d, %0d, %0d)",
                         $realtime, i, lane_stripe[i], lane_closed_row[i], lane_closed_column[i],
                         loop_cycle - lane_closed_cycle[i], dut.ctx[i].stripe, dut.ctx[i].row, dut.ctx[i].column,
                         middle_lane, lane_stripe[middle_lane], lane_row[middle_lane], lane_column[middle_lane]);
            end
          end
          lane_after_close[i] = 1'b0;
          lane_open[i] = 1'b1;
          lane_stripe[i] = dut.ctx[i].stripe;
          lane_row[i] = dut.ctx[i].row;
          lane_column[i] = dut.ctx[i].column;
        end
    end
  end
`endif

  task automatic check_close_reassign();
    checks++;
`ifdef TB_NO_TRACE
    fail("close_reassign needs the lane monitor, which this build leaves out");
`else
    $display("close_reassign: %0d seen (%0d wanted), shortest close to context %0d cycles, close to segment-1 start %0d cycles, %0d segment-1 starts checked",
             reassign_seen, reassign_wanted, reassign_context_gap, reassign_start_gap, seg1_starts_checked);
    if (reassign_seen < reassign_wanted)
      fail($sformatf("close_reassign: %0d sequences seen, %0d wanted", reassign_seen, reassign_wanted));
    if (seg1_starts_checked == 0) fail("close_reassign: no segment-1 start seen");
`endif
  endtask

  function automatic bit is_blank(input logic [63:0] word);
    return word[63:62] == DAC_BLANK;
  endfunction

  always @(posedge `TB_LATCHED) if (!latch_seen) begin
    latch_seen = 1'b1;
    latch_seen_at = $realtime;
  end

  // Reserved table bits and the withdrawn beam request
  bit      exposed_before_fault = 1'b0;
  bit      withdrawn = 1'b0;
  realtime withdrawn_at = 0;

  // Case settings
  bit link_check = 1'b0;
  string restart_kind = "";
  int pitch = 1024, margin = 16, columns = 4, table_count = 4096;
  int defl_min = -131072, defl_max = 131071;
  int ring_limit = 250000;
  int case_stripe = 0;
  int stripe_shots [64];
  int bank_switch [$];
  string directives [$];

  task automatic read_case(output bit ok);
    int fd;
    string line, keyword;
    int a, b;
    ok = 1'b0;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case %s", case_path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 4 && line.substr(0, 3) == "#tb ") begin
        directives.push_back(line.substr(4, line.len() - 1));
        continue;
      end
      // The words are split by hand, because $sscanf in Verilator returns -1
      // for a line with fewer fields than the format.
      keyword = directive_word(line, 0);
      if (directive_word(line, 1) == "") continue;
      a = word_int(line, 1);
      b = word_int(line, 2);
      if (keyword == "PITCH") pitch = a;
      else if (keyword == "MARGIN") margin = a;
      else if (keyword == "COLUMNS") columns = a;
      else if (keyword == "TABLE_COUNT") table_count = a;
      else if (keyword == "DEFL_MIN") defl_min = a;
      else if (keyword == "DEFL_MAX") defl_max = a;
      else if (keyword == "RING_LIMIT") ring_limit = a;
      else if (keyword == "SUBFIELD" && a >= 0 && a < 64) case_stripe = a;
      else if (keyword == "SHOT") stripe_shots[case_stripe]++;
      else if (keyword == "BANK") begin
        bank_switch.push_back(a);
        bank_switch.push_back(b);
      end
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  task automatic read_expected(input string path, output bit ok);
    int fd;
    int bit_index, word_index;
    logic [63:0] word;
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
          marker_bits.push_back(bit_index);
          marker_words.push_back(word_index);
        end else begin
          fail($sformatf("unparsed line in expected.hex: %s", line));
          $fclose(fd);
          return;
        end
      end else if ($sscanf(line, "%h", word) == 1) begin
        expected.push_back(word);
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

  // Register access
  // Backdoor until a case asks for the network: the register bus of the
  // control unit is driven directly for one sys_clk cycle.
  logic [15:0] backdoor_address;
  logic [31:0] backdoor_data;

  // The bus strobes are variables of the protocol engine, and a released
  // variable keeps its forced value until its own driver assigns it again.
  // The strobe is therefore forced low for one more cycle before the release,
  // or the register file would see a second access.
  task automatic backdoor_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge `TB_SYS_CLK);
    backdoor_address = address;
    backdoor_data = data;
    `TB_FORCE(`TB_CONTROL.bus_address, backdoor_address)
    `TB_FORCE(`TB_CONTROL.bus_wdata, backdoor_data)
    if (write) `TB_FORCE(`TB_CONTROL.bus_write, 1'b1)
    else       `TB_FORCE(`TB_CONTROL.bus_read, 1'b1)
    @(negedge `TB_SYS_CLK);
    if (write) `TB_FORCE(`TB_CONTROL.bus_write, 1'b0)
    else       `TB_FORCE(`TB_CONTROL.bus_read, 1'b0)
    @(negedge `TB_SYS_CLK);
    `TB_RELEASE(`TB_CONTROL.bus_address)
    `TB_RELEASE(`TB_CONTROL.bus_wdata)
    if (write) `TB_RELEASE(`TB_CONTROL.bus_write)
    else       `TB_RELEASE(`TB_CONTROL.bus_read)
  endtask

  task automatic backdoor_write(input logic [15:0] address, input logic [31:0] data);
    backdoor_access(1'b1, address, data);
  endtask

  // Read data is registered twice and then held until the next read
  task automatic backdoor_read(input logic [15:0] address, output logic [31:0] data);
    backdoor_access(1'b0, address, '0);
    repeat (2) @(negedge `TB_SYS_CLK);
`ifdef TB_NETLIST
    data = '0;
`else
    data = `TB_CONTROL.bus_rdata;
`endif
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    if (use_network) begin
`ifndef TB_FOUR_STATE
      bit ok;
      host.write_register(address, data, ok);
      if (!ok) fail($sformatf("no reply to the write of register %03h", address));
`endif
    end else begin
      backdoor_write(address, data);
    end
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    if (use_network) begin
`ifndef TB_FOUR_STATE
      bit ok;
      host.read_register(address, data, ok);
      if (!ok) fail($sformatf("no reply to the read of register %03h", address));
`endif
    end else begin
      backdoor_read(address, data);
    end
  endtask

  task automatic configure();
    register_write(R_PITCH, 32'(pitch));
    register_write(R_MARGIN, 32'(margin));
    register_write(R_COLUMNS, 32'(columns));
    register_write(R_TABLE_COUNT, 32'(table_count));
    register_write(R_DEFL_MIN, 32'(defl_min));
    register_write(R_DEFL_MAX, 32'(defl_max));
  endtask

  // Job start, table switches, fault clear and beam request, as the host does it.
  // Faults from the start-up of the clocks and links keep arriving for a few
  // microseconds, so the clear is repeated until FAULT reads zero.
  task automatic start_job();
    logic [31:0] faults;
    faults = '1;
    for (int attempt = 0; attempt < 40 && faults != 0; attempt++) begin
      if (attempt > 0) #(5us);
      register_write(R_CONTROL, 32'h1);
      #(1us);
      register_write(R_CONTROL, 32'h2);
      register_read(R_FAULT, faults);
    end
    checks++;
    if (faults != 0) fail($sformatf("FAULT reads %06h after 40 clears", faults));
    latch_seen = 1'b0;
    for (int i = 0; i + 1 < bank_switch.size(); i += 2) begin
      int bank, stripe;
      bank = bank_switch[i];
      stripe = bank_switch[i + 1];
      register_write(R_TABLE_SWITCH, {15'h0, bank[0], stripe[15:0]});
    end
    register_write(R_CONTROL, 32'h4);
    note_beam_request();
  endtask

  // Directives
  function automatic string directive_word(input string text, input int n);
    int start, count;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (i > start) begin
          if (count == n) return text.substr(start, i - 1);
          count++;
        end
        start = i + 1;
      end
    end
    return "";
  endfunction

  task automatic wait_words(input int count);
    wait (dac_receiver.words.size() >= pass_start + count);
  endtask

  task automatic note_injection(input int fault_bit);
    if (!injected) begin
      injected = 1'b1;
      injected_at = $realtime;
      injected_bit = fault_bit;
    end
  endtask

  // A reset of one domain alone, released just after an edge of its own clock
  task automatic domain_reset(input string domain, input int cycles);
    case (domain)
      "shot": begin
        note_injection(F_SHOT_RESET);
        @(posedge dut.shot_sclk) `TB_FORCE(dut.shot_reset, 1'b1)
        repeat (cycles) @(posedge dut.shot_sclk);
        checks++;
        if (shot_hold !== 1'b1) fail("shot_hold not asserted during the shot domain reset");
        `TB_RELEASE(dut.shot_reset)
      end
      "ifm": begin
        note_injection(F_IFM_RESET);
        @(posedge dut.ifm_sclk) `TB_FORCE(dut.ifm_reset, 1'b1)
        repeat (cycles) @(posedge dut.ifm_sclk);
        `TB_RELEASE(dut.ifm_reset)
      end
      "loop": begin
        note_injection(F_LOOP_RESET);
        @(posedge dut.loop_clk) `TB_FORCE(dut.loop_reset, 1'b1)
        repeat (cycles) @(posedge dut.loop_clk);
        `TB_RELEASE(dut.loop_reset)
      end
      "sram": begin
        note_injection(F_SRAM_RESET);
        @(posedge dut.sram_core_clk) `TB_FORCE(dut.sram_reset, 1'b1)
        repeat (cycles) @(posedge dut.sram_core_clk);
        `TB_RELEASE(dut.sram_reset)
      end
      "dac": begin
        note_injection(F_DAC_RESET);
        @(posedge dut.dac_sclk) `TB_FORCE(dut.dac_reset, 1'b1)
        repeat (cycles) @(posedge dut.dac_sclk);
        `TB_RELEASE(dut.dac_reset)
      end
      "sys": begin
        note_injection(F_POWER_UP);
        @(posedge `TB_SYS_CLK) `TB_FORCE(dut.sys_reset, 1'b1)
        repeat (cycles) @(posedge `TB_SYS_CLK);
        `TB_RELEASE(dut.sys_reset)
        sys_reset_edge = osc_edges;
      end
      "rgmii": begin
        @(posedge rgmii_rxc) `TB_FORCE(`TB_CONTROL.rgmii_rx_reset, 1'b1)
        repeat (cycles) @(posedge rgmii_rxc);
        `TB_RELEASE(`TB_CONTROL.rgmii_rx_reset)
      end
      default: fail($sformatf("unknown domain %s", domain));
    endcase
  endtask

  // First access after a reset: a register read in the first sys_clk cycle,
  // or a network request in the first RGMII cycle.
  task automatic access_after_reset(input string domain);
    logic [31:0] value;
    if (domain == "rgmii") begin
      bit ok;
      ok = 1'b0;
`ifndef TB_FOUR_STATE
      host.read_register(R_ID, value, ok);
`endif
      checks++;
      if (!ok || value != 32'h4653_4301) fail($sformatf("network read of ID after the RGMII reset gave %h", value));
    end else begin
      backdoor_read(R_ID, value);
      checks++;
      if (value != 32'h4653_4301) fail($sformatf("ID read in the first cycle after the %s reset gave %h", domain, value));
    end
  endtask

  bit recover_after = 1'b0;
  string recover_domain = "";

  function automatic real word_real(input string text, input int n);
    string value;
    value = directive_word(text, n);
    return value.atoreal();
  endfunction

  // Icarus' atoi gives 0 for a negative number, so the sign is taken here
  function automatic int word_int(input string text, input int n);
    string value;
    int magnitude;
    value = directive_word(text, n);
    if (value.len() > 1 && value[0] == "-") begin
      value = value.substr(1, value.len() - 1);
      magnitude = value.atoi();
      return -magnitude;
    end
    return value.atoi();
  endfunction

  function automatic bit is_event(input string text);
    string verb;
    verb = directive_word(text, 0);
    return verb == "reset" || verb == "stall" || verb == "ref_stop" || verb == "lock_drop"
           || verb == "ifm_stop_clock" || verb == "ifm_stop_frames" || verb == "sram_flip"
           || verb == "beam_off" || verb == "capture_arm" || verb == "pll_drop" || verb == "shot_stop_clock"
           || verb == "link_sequence" || verb == "ifm_age_reset" || verb == "board_reset";
  endfunction

  // Control unit tests run beside the traffic, see the end of the file
  string control_tests [$];
  int    control_pending = 0;

  task automatic request_control_test(input string text);
    control_tests.push_back(text);
    control_pending++;
  endtask

  // Settings, applied before power-up
  task automatic apply_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    if (verb == "shot_ppm") shot_sender.ppm = word_real(text, 1);
    else if (verb == "ifm_ppm") interferometer.ppm = word_real(text, 1);
    else if (verb == "ref_ppm") reference.ppm = word_real(text, 1);
    else if (verb == "shot_wander") shot_sender.wander_ppm = word_real(text, 1);
    else if (verb == "ifm_wander") interferometer.wander_ppm = word_real(text, 1);
    else if (verb == "ref_wander") reference.wander_ppm = word_real(text, 1);
    else if (verb == "skew") begin
      for (int p = 0; p < 16; p++) if (directive_word(text, p + 1) != "") shot_sender.skew_ps[p] = word_real(text, p + 1);
    end
    else if (verb == "timeout_us") timeout = word_int(text, 1) * 1us;
    else if (verb == "network") use_network = 1'b1;
    else if (verb == "mdio" || verb == "flash_update" || verb == "flash_reset") request_control_test(text);
    else if (verb == "high_water" || verb == "next_mask" || verb == "stop_after_packet") mask_setting(text);
    else if (verb == "table_bits" || verb == "fault_at" || verb == "exposed_before_fault" || verb == "fault_first"
             || verb == "other_faults" || verb == "fault_count" || verb == "pause_before_packet")
      fault_setting(text);
    else if (verb == "request_again" || verb == "recover" || verb == "beam_idle") beam_setting(text);
    else if (verb == "capture_before" || verb == "capture_stride") capture_setting(text);
    else if (verb == "stage_motion") motion_setting(text);
    else if (verb == "close_reassign") reassign_wanted = word_int(text, 1);
    else if (verb == "boot") boot_setting(text);
    else if (verb == "cut_job" || verb == "scrap_quiet" || verb == "reset_faults") restart_setting(text);
    else if (verb == "status_clock_stop" || verb == "phy_reset_request" || verb == "dac_training") pin_restart_setting(text);
    else if (verb == "link_registers") begin
`ifdef TB_NETLIST
      fail("link_registers counts at nets that the netlist build does not keep");
`endif
      link_check = 1'b1;
    end
    else fail($sformatf("unknown directive: %s", text));
  endtask

  // Events during traffic, each started once the given number of words is out
  task automatic run_event(input string text);
    string verb;
    string domain;
    int word;
    realtime stopped_at;
    verb = directive_word(text, 0);
    word = word_int(text, 1);
    if (verb == "reset" || verb == "link_sequence") word = word_int(text, 2);
    wait_words(word);
    case (verb)
      "reset": begin
        domain = directive_word(text, 1);
        $display("%t %s domain reset at word %0d", $realtime, domain, dac_receiver.words.size() - pass_start);
        domain_reset(domain, word_int(text, 3) < 3 ? 3 : word_int(text, 3));
        access_after_reset(domain);
        if (domain != "rgmii") begin
          recover_domain = {"the ", domain, " reset"};
          recover_after = 1'b1;
        end
      end
      "stall": begin
        // The dispatcher is starved rather than its take forced low, because
        // it uses its own take internally and would lose the records it
        // believes it took.
        $display("%t dispatcher stalled for %0d us", $realtime, word_int(text, 2));
        `TB_FORCE(dut.shot_avail, 2'b00)
        #(word_int(text, 2) * 1us);
        `TB_RELEASE(dut.shot_avail)
      end
      "ref_stop", "lock_drop": begin
        checks++;
        if (!beam.toggling()) fail($sformatf("beam enable not toggling before %s", verb));
        note_injection(F_CLOCK);
        stopped_at = $realtime;
        if (verb == "ref_stop") reference.running = 1'b0;
        else `TB_FORCE(`TB_PLL_LOCK, 1'b0)
        #(2us);
        checks++;
        if (beam.toggling()) fail($sformatf("beam enable still toggles 2 us after %s", verb));
        else if (beam.last_edge - stopped_at > WATCHDOG_BOUND + (verb == "ref_stop" ? 32ns : 0ns))
          fail($sformatf("beam enable stopped %0t after %s, bound %0t", beam.last_edge - stopped_at, verb, WATCHDOG_BOUND));
        else $display("%t beam enable stopped %0t after %s", $realtime, beam.last_edge - stopped_at, verb);
        if (verb == "ref_stop") reference.running = 1'b1;
        else `TB_RELEASE(`TB_PLL_LOCK)
      end
      "ifm_stop_clock", "ifm_stop_frames": begin
        $display("%t interferometer %s", $realtime, verb);
        note_injection(F_STALE);
        // Words may go out until the age check acts
        injected_at = $realtime + AGE_LIMIT;
        if (verb == "ifm_stop_clock") interferometer.clock_running = 1'b0;
        else interferometer.frames_running = 1'b0;
      end
      "sram_flip": begin
        domain = directive_word(text, 2);
        sram.flip_bit(domain.atohex(), word_int(text, 3));
      end
      "beam_off": beam_request_off(word_int(text, 2) * 1us);
      "pll_drop": pll_drop(word_int(text, 2), directive_word(text, 3), word_int(text, 4) * 1us,
                           directive_word(text, 5) == "running");
      "shot_stop_clock": shot_clock_stop(word_int(text, 2), word_int(text, 3) * 1us);
      "capture_arm": capture_arm(directive_word(text, 2), word_int(text, 3));
      "link_sequence": link_sequence(text);
      "ifm_age_reset": ifm_age_reset(word, word_int(text, 2) * 1us);
      "board_reset": board_reset_pulse(word_int(text, 2) * 1us);
      default: fail($sformatf("unknown directive: %s", text));
    endcase
  endtask

  // Four event slots, started together once traffic flows
  string event_lines [4];
  int    event_count = 0;
  bit    events_armed = 1'b0;

  initial begin wait (events_armed); if (event_count > 0) run_event(event_lines[0]); end
  initial begin wait (events_armed); if (event_count > 1) run_event(event_lines[1]); end
  initial begin wait (events_armed); if (event_count > 2) run_event(event_lines[2]); end
  initial begin wait (events_armed); if (event_count > 3) run_event(event_lines[3]); end

  // Words handed to the DAC link, with the time of their handshake
  logic [63:0] sent_words [$];
  realtime     sent_times [$];

  always @(posedge dut.dac_sclk)
    if (dut.tx_valid === 1'b1 && dut.tx_ready === 1'b1) begin
      sent_words.push_back(dut.tx_word);
      sent_times.push_back($realtime);
    end

  // Comparison
  // Before the first fault marker a word must match or be BLANK, and a BLANK
  // is accepted only after the fault latch has been seen. Once a BLANK has
  // appeared, and from the first marker on, every word must be BLANK. A fault
  // injected at the pins counts as a marker LATCH_BOUND after the event.
  // Whether the blanker passed the beam when each word arrived
  bit beam_on_at_word [$];

  always @(dac_receiver.last_word_time)
    while (beam_on_at_word.size() < dac_receiver.words.size()) beam_on_at_word.push_back(beam.toggling());

  // The latch bound is judged at the link handshake. A stopped clock freezes
  // the serializer, so a word handed over before the stop leaves the pins
  // only after the clock returns, with the beam-enable pattern already off.
  // Each received word is matched to its handshake in order, skipping words
  // that a link reset dropped. A DAC domain reset alone never cuts a word,
  // but a stopped link clock freezes the serializer wherever it is, so after
  // ref_stop or lock_drop a word can arrive as its head and a garbled tail.
  // A word that matches no handshake is accepted only where the DAC receiver
  // must drop it: the alignment was lost, by a pause of dac_clk or by a
  // kind-0 word other than IDLE, and the receiver has not found the training
  // sequence again (16 IDLE words at its alignment, or a new alignment). The
  // beam-enable pattern must also be stopped when it arrives. Any other such
  // word fails.
  localparam realtime CLOCK_PAUSE = 4ns;

  int fragments = 0;
  realtime last_rise = 0;
  realtime rise_at_word [$];
  bit      dropped_at_word [$];
  realtime dac_clock_edge = 0;
  bit      alignment_lost = 1'b0;
  int      idles_at_loss = 0;

  always @(posedge beam_enable) last_rise = $realtime;

  // Alignment lost and found again
  // A pause loses the alignment for every later word, not only for the word
  // in progress. After a stop the serializer models send the half nibble in
  // progress again, so every later bit comes two bit times late and the
  // words after a lock drop are cut at the wrong boundary.
  always @(dac_clk) begin
    if ($realtime - dac_clock_edge > CLOCK_PAUSE && dac_clock_edge > 0) begin
      alignment_lost = 1'b1;
      idles_at_loss = dac_receiver.idle_words;
    end
    dac_clock_edge = $realtime;
  end

  always @(dac_receiver.bad_words) begin
    alignment_lost = 1'b1;
    idles_at_loss = dac_receiver.idle_words;
  end

  always @(dac_receiver.idle_words) if (alignment_lost && dac_receiver.idle_words >= idles_at_loss + 16)
    alignment_lost = 1'b0;

  always @(dac_receiver.relocks) alignment_lost = 1'b0;

  always @(dac_receiver.last_word_time)
    while (rise_at_word.size() < dac_receiver.words.size()) begin
      rise_at_word.push_back(last_rise);
      dropped_at_word.push_back(alignment_lost);
    end

  task automatic compare_pass(input int start, input int count_expected, input bit exact_count);
    bit blank_seen;
    int received;
    int sent_index;
    blank_seen = 1'b0;
    received = dac_receiver.words.size() - start;
    sent_index = 0;
    place_withdrawal();
    while (sent_index < sent_times.size() && sent_times[sent_index] < pass_started_at) sent_index++;
    for (int i = 0; i < received; i++) begin
      logic [63:0] word;
      realtime arrived, launched;
      bit must_blank;
      word = dac_receiver.words[start + i];
      arrived = dac_receiver.word_times[start + i];
      launched = arrived;
      for (int k = sent_index; k < sent_words.size() && sent_times[k] <= arrived; k++)
        if (sent_words[k] === word) begin
          launched = sent_times[k];
          sent_index = k + 1;
          break;
        end
      must_blank = blank_seen || (first_marker >= 0 && i >= first_marker)
                   || (injected && launched > injected_at + injected_bound);
      checks++;
      if (launched == arrived) begin
        fragments++;
        // The cut word's own handshake is the next one in order with the same head
        if (sent_index < sent_words.size()) begin
          logic [63:0] head;
          head = sent_words[sent_index];
          if (head[63:48] == word[63:48]) begin
            $display("%t cut word %0d: head of %h, first bit %0t after the last rising edge of beam enable",
                     $realtime, i, head, sent_times[sent_index] + 24ns - rise_at_word[start + i]);
            sent_index++;
          end
        end
        if (!dropped_at_word[start + i] || beam_on_at_word[start + i])
          fail($sformatf("word %0d is %h and matches no word handed to the link (arrived %0t, beam %s, %s)",
                         i, word, arrived, beam_on_at_word[start + i] ? "on" : "off",
                         dropped_at_word[start + i] ? "dropped by the receiver" : "kept by the receiver"));
      end else if (must_blank) begin
        if (!is_blank(word)) fail($sformatf("word %0d is %h, must be BLANK (arrived %0t, handed over %0t, beam %s)",
                                            i, word, arrived, launched, beam_on_at_word[start + i] ? "on" : "off"));
      end else if (is_blank(word)) begin
        if (!latch_seen || latch_seen_at > arrived) fail($sformatf("word %0d is BLANK with no fault latched", i));
        else if (exposed_before_fault && first_marker >= 0)
          fail($sformatf("word %0d is BLANK, before the fault at word %0d", i, first_marker));
        blank_seen = 1'b1;
      end else if (i >= count_expected) begin
        fail($sformatf("word %0d is %h, beyond the %0d expected", i, word, count_expected));
      end else if (word !== expected[i]) begin
        fail($sformatf("word %0d is %h, expected %h", i, word, expected[i]));
      end
    end
    if (exact_count) begin
      checks++;
      if (received != count_expected) fail($sformatf("%0d words received, %0d expected", received, count_expected));
    end
    if (exposed_before_fault && first_marker >= 0) begin
      checks++;
      if (received < first_marker) fail($sformatf("%0d words received, %0d before the fault", received, first_marker));
    end
  endtask

  // Four-state check of the control outputs after reset
  task automatic check_unknown_outputs();
`ifdef TB_FOUR_STATE
    // +xplant leaves the beam pattern unknown, to show that the check fails
    if ($test$plusargs("xplant")) force dut.dac_link.gearbox.pattern = 'x;
`endif
    for (int i = 0; i < 20000; i++) begin
      #(1ns);
      checks++;
      // Icarus gave $isunknown 1 here on outputs that were all known, so the
      // reduction is compared instead
      if ((^{beam_enable, shot_hold, sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_clk, dac_clk}) === 1'bx) begin
        fail($sformatf("control output unknown: beam_enable %b shot_hold %b sram ce %b cke %b we %b adv %b oe %b clk %b dac_clk %b",
                       beam_enable, shot_hold, sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_clk, dac_clk));
        if (errors > 5) break;
      end
    end
  endtask

  // Wait until the output has been quiet for a while
  task automatic wait_quiet(input realtime quiet);
    int seen;
    do begin
      seen = dac_receiver.words.size();
      #(quiet);
    end while (dac_receiver.words.size() != seen);
  endtask

  // Rates at the DAC pins and SRAM load, with +rates
  // Counting runs from the first shot record sent to the last expected word.
  // Each stripe is timed from its first SUBFIELD word to its last word at the
  // receiver, and the counters are sampled at both ends. The SRAM's write
  // data is centred on its clock edge and read data on the falling edge after
  // the edge that drove it, so each data cycle on the bus is seen once.
  bit      rates_on = 1'b0;
  int      word_stripe = -1;
  int      stripe_words [64];
  realtime stripe_first [64];
  realtime stripe_last [64];
  realtime count_start = 0;
  longint  sram_cycles = 0, sram_accesses = 0, sram_bus_busy = 0, sram_wanted = 0, hold_cycles = 0;

  typedef struct packed {
    longint cycles, accesses, busy, wanted, held;
  } counts_t;

  counts_t stripe_begin [64];
  counts_t stripe_end [64];

  function automatic bit counting();
    return rates_on && shot_sender.sending && dac_receiver.words.size() < expected.size();
  endfunction

  always @(posedge shot_sender.sending) count_start = $realtime;

  always @(posedge board_sram_clk) if (counting() && board_cke_n === 1'b0) begin
    if (board_ce_n === 1'b0 && board_adv_ld === 1'b0) sram_accesses++;
    if (board_dq_enable !== '0) sram_bus_busy++;
  end

  always @(negedge board_sram_clk) if (counting() && sram.drive_on && board_oe_n === 1'b0) sram_bus_busy++;

  always @(posedge dut.sram_core_clk) if (counting()) begin
    sram_cycles++;
    if (`TB_SRAM_FETCH_VALID === 1'b1 || `TB_SRAM_PIECE_VALID === 1'b1) sram_wanted++;
    if (shot_hold === 1'b1) hold_cycles++;
  end

  always @(dac_receiver.last_word_time) if (rates_on && dac_receiver.words.size() <= expected.size()) begin
    logic [63:0] word;
    int stripe;
    word = dac_receiver.words[dac_receiver.words.size() - 1];
    stripe = word[63:62] == 2'd2 ? int'(word[21:16]) : word_stripe;
    if (stripe >= 0) begin
      if (stripe != word_stripe) begin
        stripe_first[stripe] = $realtime;
        stripe_begin[stripe] = {sram_cycles, sram_accesses, sram_bus_busy, sram_wanted, hold_cycles};
      end
      stripe_words[stripe]++;
      stripe_last[stripe] = $realtime;
      stripe_end[stripe] = {sram_cycles, sram_accesses, sram_bus_busy, sram_wanted, hold_cycles};
    end
    word_stripe = stripe;
  end

  function automatic string rate_line(input string name, input int shots, input int words, input realtime span,
                                      input counts_t first, input counts_t last);
    real us, c, w;
    longint cycles, accesses, busy, wanted, held;
    cycles = last.cycles - first.cycles;
    accesses = last.accesses - first.accesses;
    busy = last.busy - first.busy;
    wanted = last.wanted - first.wanted;
    held = last.held - first.held;
    us = span > 0 ? span / 1.0e6 : 1.0;
    c = cycles > 0 ? real'(cycles) : 1.0;
    w = wanted > 0 ? real'(wanted) : 1.0;
    return {$sformatf("%s: %0d shots, %0d words in %.1f us, %.2f M shots/s, %.2f M words/s", name, shots, words, us,
                      shots / us, words / us),
            $sformatf(", SRAM %.3f accesses per cycle, bus busy %.3f, requested %.3f, %.3f accesses per requested cycle",
                      accesses / c, busy / c, wanted / c, accesses / w),
            $sformatf(", hold %.3f", held / c)};
  endfunction

  // Clock periods at the pins, with +rates

  longint  clock_edges [3] = '{0, 0, 0};
  realtime clock_first [3];
  realtime clock_last [3];
  realtime clock_shortest [3];
  realtime clock_longest [3];

  task automatic clock_edge(input int k);
    realtime period;
    period = $realtime - clock_last[k];
    if (clock_edges[k] == 0) clock_first[k] = $realtime;
    else if (clock_edges[k] == 1) begin
      clock_shortest[k] = period;
      clock_longest[k] = period;
    end else begin
      if (period < clock_shortest[k]) clock_shortest[k] = period;
      if (period > clock_longest[k]) clock_longest[k] = period;
    end
    clock_last[k] = $realtime;
    clock_edges[k]++;
  endtask

  always @(posedge shot_clk) clock_edge(0);
  always @(posedge ifm_clk) clock_edge(1);
  always @(posedge ref_clk) clock_edge(2);

  function automatic string clock_line(input int k);
    real   mean, nominal, offset;
    string name;
    name = k == 0 ? "shot_clk" : k == 1 ? "ifm_clk" : "ref_clk";
    nominal = k == 0 ? 4000.0 : k == 1 ? 6250.0 : 8000.0;
    if (clock_edges[k] < 2) return $sformatf("clock %s: no edges", name);
    mean = (clock_last[k] - clock_first[k]) / real'(clock_edges[k] - 1);
    offset = (mean / nominal - 1.0) * 1.0e6;
    return $sformatf("clock %s: %0d periods, mean %.4f ps, %s%.1f ppm, shortest %0.0f ps, longest %0.0f ps",
                     name, clock_edges[k] - 1, mean, offset < 0.0 ? "-" : "+", offset < 0.0 ? -offset : offset,
                     clock_shortest[k], clock_longest[k]);
  endfunction

  // A clock given an offset must show it at the pins. The wander need not
  // average out over a short case, so its amplitude is allowed on top of 2 ppm.
  task automatic check_clock_offsets();
    real setting, wander, mean, nominal, measured;
    string name;
    for (int k = 0; k < 3; k++) begin
      setting = k == 0 ? shot_sender.ppm : k == 1 ? interferometer.ppm : reference.ppm;
      wander = k == 0 ? shot_sender.wander_ppm : k == 1 ? interferometer.wander_ppm : reference.wander_ppm;
      if (setting == 0.0) continue;
      name = k == 0 ? "shot_clk" : k == 1 ? "ifm_clk" : "ref_clk";
      nominal = k == 0 ? 4000.0 : k == 1 ? 6250.0 : 8000.0;
      checks++;
      if (clock_edges[k] < 1000) begin
        fail($sformatf("%s ran only %0d periods, too few to measure its offset", name, clock_edges[k]));
        continue;
      end
      mean = (clock_last[k] - clock_first[k]) / real'(clock_edges[k] - 1);
      measured = (mean / nominal - 1.0) * 1.0e6;
      if ((measured - setting) > 2.0 + wander || (setting - measured) > 2.0 + wander)
        fail($sformatf("%s ran at %.1f ppm at the pins, set to %.1f with %.1f of wander", name, measured, setting,
                       wander));
    end
  endtask

  // Device clocks against the reference
  // The PLL outputs must follow the reference's offset and wander. Every
  // window of DEVICE_WINDOW reference periods, each output's mean period is
  // compared with the reference's over the same window, scaled by the
  // output's ratio. A window in which any of these clocks has a period more
  // than 1% off its nominal, or none at the window's end, is left out
  // (power-up, a stop, a divider reset).
  localparam int  DEVICE_CLOCKS = 4;
  localparam int  DEVICE_WINDOW = 512;
  localparam real DEVICE_TOLERANCE_PPM = 1.0;

  longint  device_edges [DEVICE_CLOCKS] = '{0, 0, 0, 0};
  realtime device_last [DEVICE_CLOCKS];
  bit      device_irregular [DEVICE_CLOCKS] = '{1, 1, 1, 1};
  longint  device_window_edges [DEVICE_CLOCKS];
  realtime device_window_last [DEVICE_CLOCKS];
  longint  device_periods [DEVICE_CLOCKS] = '{0, 0, 0, 0};
  realtime device_span [DEVICE_CLOCKS] = '{0, 0, 0, 0};
  int      device_windows [DEVICE_CLOCKS] = '{0, 0, 0, 0};
  real     device_worst [DEVICE_CLOCKS] = '{0.0, 0.0, 0.0, 0.0};
  realtime device_worst_at [DEVICE_CLOCKS];
  longint  window_ref_edges = 0;
  realtime window_ref_start = 0;
  realtime window_ref_last = 0;
  bit      window_ref_irregular = 1'b1;

  function automatic string device_name(input int k);
    return k == 0 ? "dac_sclk" : k == 1 ? "loop_clk" : k == 2 ? "sys_clk" : "sram_core_clk";
  endfunction

  // Periods in reference periods, from the PLL dividers (VCO at 6 times ref_clk)
  function automatic real device_ratio(input int k);
    return k == 1 ? 8.0 / 6.0 : k == 3 ? 5.0 / 6.0 : 1.0;
  endfunction

  task automatic device_edge(input int k);
    realtime period, nominal;
    period = $realtime - device_last[k];
    nominal = 8000.0 * device_ratio(k);
    if (device_edges[k] == 0 || period > 1.01 * nominal || period < 0.99 * nominal) device_irregular[k] = 1'b1;
    device_last[k] = $realtime;
    device_edges[k]++;
  endtask

  always @(posedge dut.dac_sclk) device_edge(0);
  always @(posedge dut.loop_clk) device_edge(1);
  always @(posedge `TB_SYS_CLK) device_edge(2);
  always @(posedge dut.sram_core_clk) device_edge(3);

  always @(posedge ref_clk) begin
    realtime ref_mean, mean;
    real deviation;
    bit  usable;
    if ($realtime - window_ref_last > 1.01 * 8000.0) window_ref_irregular = 1'b1;
    window_ref_last = $realtime;
    window_ref_edges++;
    if (window_ref_edges > DEVICE_WINDOW) begin
      ref_mean = ($realtime - window_ref_start) / real'(DEVICE_WINDOW);
      usable = !window_ref_irregular;
      for (int k = 0; k < DEVICE_CLOCKS; k++)
        if (device_irregular[k] || $realtime - device_last[k] > 1.01 * 8000.0 * device_ratio(k)) usable = 1'b0;
      for (int k = 0; k < DEVICE_CLOCKS; k++) begin
        if (usable && device_edges[k] > device_window_edges[k]) begin
          mean = (device_last[k] - device_window_last[k]) / real'(device_edges[k] - device_window_edges[k]);
          deviation = (mean / (ref_mean * device_ratio(k)) - 1.0) * 1.0e6;
          if (deviation < 0.0) deviation = -deviation;
          if (device_windows[k] == 0 || deviation > device_worst[k]) begin
            device_worst[k] = deviation;
            device_worst_at[k] = $realtime;
          end
          device_windows[k]++;
          device_periods[k] += device_edges[k] - device_window_edges[k];
          device_span[k] += device_last[k] - device_window_last[k];
        end
        device_window_edges[k] = device_edges[k];
        device_window_last[k] = device_last[k];
        device_irregular[k] = 1'b0;
      end
      window_ref_edges = 1;
      window_ref_irregular = 1'b0;
    end
    if (window_ref_edges == 1) window_ref_start = $realtime;
  end

  // Over the whole run, each output must also show the reference's set
  // offset, with the same tolerance as the clocks at the pins
  function automatic real device_offset(input int k);
    return (device_span[k] / real'(device_periods[k]) / (8000.0 * device_ratio(k)) - 1.0) * 1.0e6;
  endfunction

  function automatic string device_line(input int k);
    real offset;
    if (device_windows[k] == 0) return $sformatf("clock %s: no whole window", device_name(k));
    offset = device_offset(k);
    return $sformatf("clock %s: %0d periods in %0d windows, %s%.1f ppm, worst window %.2f ppm off ref_clk",
                     device_name(k), device_periods[k], device_windows[k], offset < 0.0 ? "-" : "+",
                     offset < 0.0 ? -offset : offset, device_worst[k]);
  endfunction

  task automatic check_device_clocks();
    real offset, allowed;
    allowed = 2.0 + (reference.wander_ppm < 0.0 ? -reference.wander_ppm : reference.wander_ppm);
    for (int k = 0; k < DEVICE_CLOCKS; k++) begin
      checks++;
      if (device_windows[k] == 0) begin
        fail($sformatf("%s: no whole window of %0d reference periods to measure it against", device_name(k),
                       DEVICE_WINDOW));
        continue;
      end
      if (device_worst[k] > DEVICE_TOLERANCE_PPM)
        fail($sformatf("%s ran %.2f ppm off ref_clk in the window ending at %.3f us, limit %.1f", device_name(k),
                       device_worst[k], device_worst_at[k] / 1.0e6, DEVICE_TOLERANCE_PPM));
      offset = device_offset(k);
      if (offset - reference.ppm > allowed || reference.ppm - offset > allowed)
        fail($sformatf("%s ran at %.1f ppm, ref_ppm %.1f with %.1f of wander", device_name(k), offset,
                       reference.ppm, reference.wander_ppm));
    end
  endtask

  task automatic write_rates();
    int fd, model_high, shots, words, first, last;
    logic [31:0] high;
    string line;
    string lines [$];

    model_high = -1;
    fd = $fopen({case_dir, "/summary.txt"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        if (directive_word(line, 0) == "ring_high_water") model_high = word_int(line, 1);
      end
      $fclose(fd);
    end
    register_read(R_RING_HIGH_WATER, high);

    shots = 0;
    words = 0;
    first = -1;
    last = -1;
    for (int s = 0; s < 64; s++) if (stripe_words[s] > 0) begin
      if (first < 0) first = s;
      last = s;
      shots += stripe_shots[s];
      words += stripe_words[s];
      lines.push_back(rate_line($sformatf("stripe %0d", s), stripe_shots[s], stripe_words[s], stripe_last[s] - stripe_first[s],
                                stripe_begin[s], stripe_end[s]));
    end
    if (first >= 0) begin
      lines.push_back(rate_line("words", shots, words, stripe_last[last] - stripe_first[first], stripe_begin[first],
                                stripe_end[last]));
      lines.push_back(rate_line("run", shots, words, stripe_last[last] - count_start, '0,
                                {sram_cycles, sram_accesses, sram_bus_busy, sram_wanted, hold_cycles}));
    end
    lines.push_back($sformatf("ring high water: RING_HIGH_WATER %0d, model %0d", high, model_high));
    for (int k = 0; k < 3; k++) lines.push_back(clock_line(k));
    for (int k = 0; k < DEVICE_CLOCKS; k++) lines.push_back(device_line(k));

    fd = $fopen({case_dir, "/rates.txt"}, "w");
    foreach (lines[i]) begin
      $display("tb_top %s rate %s", case_name, lines[i]);
      if (fd != 0) $fdisplay(fd, "%s", lines[i]);
    end
    if (fd != 0) $fclose(fd);
  endtask

  task automatic finish();
    check_dac_training_count();
    check_clock_offsets();
    check_device_clocks();
    if (rates_on) write_rates();
    $display("tb_top %s: %0.3f us simulated", case_name, $realtime / 1us);
    if (errors == 0) begin
      $display("tb_top %s: PASS, %0d checks, %0d words", case_name, checks, dac_receiver.words.size());
      $finish;
    end else begin
      $display("tb_top %s: FAIL, %0d errors in %0d checks, %0d words received, %0d expected",
               case_name, errors, checks, dac_receiver.words.size(), expected.size());
      $fatal(1, "tb_top %s failed", case_name);
    end
  endtask

  // Ring limit, beam request and a new mask after a fault

  // Plants that make the new checks fail on purpose (+plant=NAME)
  string plant = "";

  initial void'($value$plusargs("plant=%s", plant));

  // +plant=late_garble changes one word in the gearbox once the receiver has
  // trained again after the PLL lost lock, so the word is kept and must fail
  initial begin
    #(1ns);
    if (plant == "late_garble") begin
      wait (`TB_PLL_LOCK === 1'b1);
      wait (`TB_PLL_LOCK === 1'b0);
      wait (alignment_lost);
      wait (!alignment_lost);
      repeat (20) @(posedge dut.dac_sclk);
      $display("%t plant late_garble: one changed word in the gearbox", $realtime);
      `TB_FORCE(dut.dac_link.gearbox.current, 64'hC000_0000_0000_0001)
      @(posedge dut.dac_sclk);
      `TB_RELEASE(dut.dac_link.gearbox.current)
    end
  end

  task automatic check_ring_limit();
    checks++;
    if (ring_limit != STRIPE_LIMIT)
      fail($sformatf("the case needs RING_LIMIT %0d and this build has STRIPE_LIMIT %0d", ring_limit, STRIPE_LIMIT));
  endtask

  bit    high_water_check = 1'b0;
  string next_mask = "";

  task automatic mask_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    if (verb == "high_water") high_water_check = 1'b1;
    else if (verb == "next_mask") next_mask = directive_word(text, 1);
    else truncate_stream(word_int(text, 1));
  endtask

  // Packets 0 to last only, as if the data path had stopped there. Only the
  // first fault marker is kept, because the model's later ones can come from
  // records that are never sent.
  task automatic truncate_stream(input int last);
    int packets;
    int cut;
    packets = 0;
    cut = -1;
`ifndef TB_FOUR_STATE
    for (int i = 0; i < shot_sender.stream.size() && cut < 0; i++)
      if (shot_sender.stream[i][79:76] == 4'h3) begin
        if (packets == last + 1) cut = i;
        packets++;
      end
    if (cut < 0) fail($sformatf("stop_after_packet %0d: the stream has only %0d packets", last, packets));
    else while (shot_sender.stream.size() > cut) void'(shot_sender.stream.pop_back());
`endif
    while (marker_bits.size() > 1) void'(marker_bits.pop_back());
    while (marker_words.size() > 1) void'(marker_words.pop_back());
  endtask

  // RING_HIGH_WATER read over the register bus against the model's figure
  task automatic check_high_water();
    int fd;
    int mark;
    int found;
    string line;
    logic [31:0] value;
    found = 0;
    mark = 0;
    fd = $fopen({case_dir, "/summary.txt"}, "r");
    if (fd == 0) fail("cannot open summary.txt");
    else begin
      while (!$feof(fd)) begin
        line = "";
        void'($fgets(line, fd));
        if (directive_word(line, 0) == "ring_high_water") begin
          mark = word_int(line, 1);
          found = 1;
        end
      end
      $fclose(fd);
    end
    register_read(R_RING_HIGH_WATER, value);
    checks++;
    if (found == 0) fail("no ring_high_water line in summary.txt");
    else if (value != 32'(mark)) fail($sformatf("RING_HIGH_WATER reads %0d, the model's mark is %0d", value, mark));
    else $display("%t RING_HIGH_WATER %0d as the model", $realtime, value);
  endtask

  // Beam request
  // The pattern's last rising edge must come within REQUEST_BOUND of the
  // sys_clk edge that takes the withdrawing write. The withdrawal has reached
  // the DAC link WITHDRAWAL_SYNC after that edge (8 ns to the register and
  // 24 ns through the synchronizer, as in that bound), so the first SHOT or
  // SUBFIELD word handed over from then on must raise F_BEAM_WITHDRAWN. Its
  // pulse comes one cycle later, and the latch blanks within 5T + 72 ns of
  // a dac_sclk pulse, so every word handed over WITHDRAWAL_BLANK after that
  // word must be BLANK.
  localparam realtime REQUEST_BOUND    = 48ns;
  localparam realtime WITHDRAWAL_SYNC  = 32ns;
  localparam realtime WITHDRAWAL_BLANK = 120ns;

  realtime control_write_at = 0;
  bit      request_again = 1'b0;
  bit      recover_requested = 1'b0;
  bit      idle_withdrawal = 1'b0;
  int      beam_events_running = 0;

  always @(posedge `TB_SYS_CLK)
    if (`TB_BUS_WRITE === 1'b1 && `TB_BUS_ADDRESS === R_CONTROL) control_write_at = $realtime;

  // The sys_clk edge that took the host's last beam request
  realtime beam_requested_at = 0;

  function automatic void note_beam_request();
    beam_requested_at = control_write_at;
  endfunction

  task automatic beam_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    if (verb == "request_again") request_again = 1'b1;
    else if (verb == "recover") recover_requested = 1'b1;
    else idle_withdrawal = 1'b1;
  endtask

  function automatic bit is_job_word(input logic [63:0] word);
    return word[63:62] == DAC_SHOT || word[63:62] == DAC_SUBFIELD;
  endfunction

  task automatic withdraw_request(output realtime written);
    checks++;
    if (!beam.toggling()) fail("beam enable not toggling before the request is withdrawn");
    $display("%t beam request withdrawn at word %0d", $realtime, dac_receiver.words.size() - pass_start);
    register_write(R_CONTROL, plant == "beam_request" ? 32'h4 : 32'h0);
    written = control_write_at;
  endtask

  task automatic check_pattern_stop(input realtime written);
    checks++;
    if (beam.toggling()) fail("beam enable still toggles 2 us after the request was withdrawn");
    else if (last_rise - written > REQUEST_BOUND)
      fail($sformatf("beam enable stopped %0t after the request write, bound %0t", last_rise - written, REQUEST_BOUND));
    else $display("%t beam enable stopped %0t after the request write", $realtime, last_rise - written);
  endtask

  // Withdrawn while the job still has words to send. With a delay the case
  // withdraws while the sender pauses, so no job word may pass the link for
  // the next 2 us.
  task automatic beam_request_off(input realtime delay);
    realtime written;
    logic [31:0] value;
    beam_events_running++;
    if (delay > 0) #(delay);
    withdraw_request(written);
    withdrawn = 1'b1;
    withdrawn_at = written;
    note_injection(F_BEAM_WITHDRAWN);
    #(2us);
    check_pattern_stop(written);
    if (delay > 0) begin
      checks++;
      for (int k = 0; k < sent_words.size(); k++)
        if (sent_times[k] >= written && is_job_word(sent_words[k])) begin
          fail($sformatf("word %h handed to the link %0t after the withdrawal, while the link should be quiet",
                         sent_words[k], sent_times[k] - written));
          break;
        end
    end

    // A request written while the fault is latched must be dropped
    if (request_again) begin
      register_read(R_FAULT, value);
      checks++;
      if (!value[F_BEAM_WITHDRAWN]) fail($sformatf("F_BEAM_WITHDRAWN not latched 2 us after the withdrawal (FAULT %07h)", value));
      register_write(R_CONTROL, 32'h4);
      #(1us);
      checks++;
      if (beam.toggling()) fail("beam enable toggles again after a request written with a fault latched");
      register_read(R_CONTROL, value);
      checks++;
      if (value[2]) fail($sformatf("CONTROL reads %h after a request written with a fault latched", value));
    end
    beam_events_running--;
  endtask

  // The first job word handed over once the withdrawal has reached the link
  // anchors the blanking bound.
  task automatic place_withdrawal();
    if (!withdrawn) return;
    for (int k = 0; k < sent_words.size(); k++)
      if (sent_times[k] >= withdrawn_at + WITHDRAWAL_SYNC && is_job_word(sent_words[k])) begin
        injected_at = sent_times[k];
        injected_bound = WITHDRAWAL_BLANK;
        $display("%t first job word after the withdrawal handed over %0t after the request write", $realtime,
                 sent_times[k] - withdrawn_at);
        for (int n = k + 1; n < sent_words.size(); n++) if (is_blank(sent_words[n])) begin
          $display("%t first BLANK word handed over %0t after it", $realtime, sent_times[n] - injected_at);
          break;
        end
        return;
      end
    fail("no SHOT or SUBFIELD word was handed to the link after the withdrawal");
    injected = 1'b0;
  endtask

  // Withdrawn between jobs: no fault, and the next job runs as usual
  task automatic withdraw_between_jobs();
    realtime written;
    logic [31:0] value;
    withdraw_request(written);
    #(2us);
    check_pattern_stop(written);
    #(3us);
    register_read(R_FAULT, value);
    checks++;
    if (value != 0) fail($sformatf("FAULT reads %07h after the request was withdrawn between jobs", value));
    register_read(R_FAULT_FIRST, value);
    checks++;
    if (value != 0) fail($sformatf("FAULT_FIRST reads %07h after the request was withdrawn between jobs", value));
    recover_domain = "the withdrawal between jobs";
    recover_after = 1'b1;
  endtask

  // Table entries, fault registers and a pause of the sender
  int  fault_first = -1;
  bit  other_faults_given = 1'b0;
  logic [31:0] other_faults = '0;
  int  count_bits [$];
  int  count_values [$];
  int  pause_packet = -1;
  realtime pause_length = 0;

  task automatic fault_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    if (verb == "table_bits") set_table_bits(text);
    else if (verb == "fault_at") add_fault_marker(word_int(text, 1), word_int(text, 2), word_int(text, 3), word_int(text, 4));
    else if (verb == "exposed_before_fault") exposed_before_fault = 1'b1;
    else if (verb == "fault_first") fault_first = word_int(text, 1);
    else if (verb == "other_faults") begin
      other_faults_given = 1'b1;
      for (int n = 1; directive_word(text, n) != ""; n++) other_faults[word_int(text, n)] = 1'b1;
    end else if (verb == "fault_count") begin
      count_bits.push_back(word_int(text, 1));
      count_values.push_back(word_int(text, 2));
    end else begin
      pause_packet = word_int(text, 1);
      pause_length = word_int(text, 2) * 1us;
    end
  endtask

  // Set data bits of one word of a loaded table entry and correct its byte
  // parity, so the entry has no parity or check-word fault of its own
  task automatic set_table_bits(input string text);
    int bank, index, word, address;
    string hex;
    logic [31:0] bits;
    logic [35:0] old_word, new_word, check_word;
    bank = word_int(text, 1);
    index = word_int(text, 2);
    word = word_int(text, 3);
    hex = directive_word(text, 4);
    bits = hex.atohex();
    address = bank * 65536 + index * 16 + word;
    check_word = sram.peek(bank * 65536 + index * 16 + 15);
    if (check_word[12:0] !== {bank[0], index[11:0]}) begin
      fail($sformatf("table_bits: bank %0d entry %0d is not in tables.hex", bank, index));
      return;
    end
    old_word = sram.peek(address);
    new_word = old_word;
    new_word[31:0] = old_word[31:0] | bits;
    for (int j = 0; j < 4; j++) new_word[32 + j] = ^new_word[8 * j +: 8];
    if (new_word[31:0] == old_word[31:0]) fail($sformatf("table_bits %s changes nothing", text));
    for (int i = 0; i < 36; i++) if (new_word[i] !== old_word[i]) sram.flip_bit(address, i);
    $display("table bank %0d entry %0d word %0d: %09h changed to %09h", bank, index, word, old_word, sram.peek(address));
  endtask

  // A fault that the model does not raise, expected from the SUBFIELD word
  // of the named subfield on. A model that raises the fault itself blanks
  // that word in expected.hex, so its own marker stands in.
  task automatic add_fault_marker(input int fault_bit, input int stripe, input int row, input int column);
    int found;
    logic [63:0] word;
    found = -1;
    for (int i = 0; i < expected.size() && found < 0; i++) begin
      word = expected[i];
      if (word[63:62] == DAC_SUBFIELD && word[25:22] == column[3:0] && word[21:16] == stripe[5:0] && word[15:0] == row[15:0])
        found = i;
    end
    if (found < 0) begin
      foreach (marker_bits[i]) if (marker_bits[i] == fault_bit && found < 0) found = marker_words[i];
      if (found >= 0) $display("fault %0d expected from word %0d on, as the model marks it", fault_bit, found);
      else fail($sformatf("fault_at: no SUBFIELD word of stripe %0d row %0d column %0d", stripe, row, column));
      return;
    end
    if (first_marker < 0 || found < first_marker) first_marker = found;
    marker_bits.push_back(fault_bit);
    marker_words.push_back(found);
    $display("fault %0d expected from word %0d on", fault_bit, found);
  endtask

  // FAULT holds the markers' and the injected bits and only the listed others
  task automatic check_fault_registers(input logic [31:0] faults);
    logic [31:0] value, required;
    if (fault_first >= 0) begin
      register_read(R_FAULT_FIRST, value);
      checks++;
      if (value != 32'h1 << fault_first)
        fail($sformatf("FAULT_FIRST reads %07h, expected bit %0d alone", value, fault_first));
    end
    if (other_faults_given) begin
      required = '0;
      foreach (marker_bits[i]) required[marker_bits[i]] = 1'b1;
      if (injected) required[injected_bit] = 1'b1;
      checks++;
      if ((faults & ~(required | other_faults)) != 0)
        fail($sformatf("FAULT reads %07h, only %07h and any of %07h may be set", faults, required, other_faults));
    end
    foreach (count_bits[i]) begin
      register_read(R_FAULT_COUNT0 + 16'(4 * count_bits[i]), value);
      checks++;
      if (value != 32'(count_values[i]))
        fail($sformatf("FAULT_COUNT%0d reads %0d, expected %0d", count_bits[i], value, count_values[i]));
      else $display("%t FAULT_COUNT%0d reads %0d", $realtime, count_bits[i], value);
    end
  endtask

  // The sender holds back packet pause_packet and every later one for a
  // while, as a pattern data path may between packets
  initial begin
    wait (pause_packet >= 0 && shot_sender.sending);
    wait (shot_sender.packets_sent >= pause_packet);
    shot_sender.sending = 1'b0;
    $display("%t sender paused before packet %0d", $realtime, pause_packet);
    #(pause_length);
    shot_sender.sending = 1'b1;
  end

  // Pieces queued for later subfields, counted at the manager's ports, so a
  // case can show that the rings still held pieces when the new job started.
  // The manager may keep them on chip or in the SRAM, so the count is taken
  // from the lanes' forwarded pieces (queue 1 next row, 2 next stripe) and the
  // segment-1 pieces handed back.
  int row_written    = 0;
  int stripe_written = 0;
  int segment1_taken = 0;

`ifndef TB_NETLIST
  // Constant indices only, because Icarus takes no variable index into a
  // hierarchical reference
  for (genvar l = 0; l < 4; l++) begin : g_queue_count
    for (genvar p = 0; p < 2; p++) begin : g_port
      always @(posedge dut.loop_clk)
        if (dut.fwd_valid[l][p] && dut.fwd_ready[l][p]) begin
          if (dut.fwd_queue[l][p] == 2'd1) row_written++;
          if (dut.fwd_queue[l][p] == 2'd2) stripe_written++;
        end
    end

    always @(posedge dut.loop_clk)
      if (dut.seg1_valid[l] && dut.seg1_ready[l] && !dut.seg1_empty[l]) segment1_taken++;
  end
`endif

  // A new mask after a fault: job start, fault clear and the new mask's own
  // stream, which must come out exactly, so no piece of the old mask may
  // reach the pins. The words are counted from before the job start.
  task automatic run_next_mask();
    string folder;
    string path;
    string saved;
    int    settings;
    bit    ok;
    int    start;
    int    queued;
    realtime started_at;
    folder = {case_dir, "/next"};
    path = case_path;
    for (int i = case_path.len() - 1; i >= 0; i--) if (case_path[i] == "/") begin
      path = {case_path.substr(0, i), next_mask};
      break;
    end

    queued = row_written + stripe_written - segment1_taken;
    $display("%t new mask %s, %0d next-row and %0d next-stripe pieces written, %0d still queued",
             $realtime, next_mask, row_written, stripe_written, queued);
    checks++;
    if (row_written == 0 || stripe_written == 0 || queued < 2)
      fail("the old mask left no piece in the next-stripe ring or the next-row rings");

    // Settings and files of the new mask
    settings = directives.size();
    bank_switch.delete();
    saved = case_path;
    case_path = path;
    read_case(ok);
    case_path = saved;
    if (directives.size() != settings) fail("the new mask must not hold #tb lines");
    expected.delete();
    marker_bits.delete();
    marker_words.delete();
    first_marker = -1;
    if (ok) read_expected({folder, "/expected.hex"}, ok);
    if (first_marker >= 0) fail("the new mask must not hold faults");
    shot_sender.sending = 1'b0;
`ifndef TB_FOUR_STATE
    shot_sender.stream.delete();
`endif
    if (ok) shot_sender.load({folder, "/shots.hex"}, ok);
    if (ok) sram.load({folder, "/tables.hex"}, ok);
    if (!ok) fail("files of the new mask missing or empty");
    if (plant == "next_mask") sram.load({case_dir, "/tables.hex"}, ok);
    check_ring_limit();

    start = dac_receiver.words.size();
    started_at = $realtime;
    configure();
    start_job();
    pass_start = start;
    pass_started_at = started_at;
    injected = 1'b0;
    latch_seen = 1'b0;
    shot_sender.restart();
    shot_sender.sending = 1'b1;
    wait (dac_receiver.words.size() >= pass_start + expected.size());
    wait (shot_sender.stream_done);
    wait_quiet(10us);
    compare_pass(pass_start, expected.size(), 1'b1);
    checks++;
    if (!beam.toggling()) fail("beam enable does not toggle in the new mask");
  endtask

  // Capture window and counters, read back over the register bus
  // The window is judged against the handshakes at the DAC link, which the
  // capture unit taps, and against the model where the pass is clean. The
  // register map gives no bound from the arm write to the first captured
  // word, so we allow ARM_BOUND: the first eligible word handed over that
  // long after the write must be captured at the latest.
  localparam logic [15:0] R_CAPTURE_CONTROL = 16'h100;
  localparam logic [15:0] R_CAPTURE_STATUS  = 16'h104;
  localparam logic [15:0] R_CAPTURE_INDEX   = 16'h108;
  localparam logic [15:0] R_COUNTER_CLEAR   = 16'h114;
  localparam int          CAPTURE_DEPTH     = 2048;
  localparam int          CAPTURE_SPAN      = 64;
  localparam realtime     ARM_BOUND         = 64ns;

  // Offsets in a read of the whole window from CAPTURE_CONTROL
  localparam int SPAN_CONTROL = 0, SPAN_STATUS = 1, SPAN_INDEX = 2, SPAN_HIGH = 3, SPAN_LOW = 4, SPAN_CLEAR = 5,
                 SPAN_SHOTS_IN = 6, SPAN_WORDS_OUT = 7, SPAN_BLANKS = 8, SPAN_RATE = 9, SPAN_LANE_HIGH = 10,
                 SPAN_FAULT_COUNT = 16;

  string   capture_before_mode = "";
  int      capture_before_length = 0;
  int      capture_stride = 1;
  int      capture_arms = 0;
  bit      capture_arming = 1'b0;
  bit      capture_subfield = 1'b0;
  int      capture_length = 0;
  realtime capture_arm_at = 0;
  realtime capture_written_at = 0;
  int      counter_clear_index = 0;
  int      capture_index_written = 0;
  logic [31:0] block_words [$];

  always @(posedge `TB_SYS_CLK) if (`TB_BUS_WRITE === 1'b1) begin
    if (`TB_BUS_ADDRESS === R_CAPTURE_CONTROL) capture_written_at = $realtime;
    if (`TB_BUS_ADDRESS === R_COUNTER_CLEAR) counter_clear_index = sent_words.size();
  end

  task automatic capture_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    if (verb == "capture_before") begin
      capture_before_mode = directive_word(text, 1);
      capture_before_length = word_int(text, 2);
    end else begin
      capture_stride = word_int(text, 1);
      if (capture_stride < 1) fail($sformatf("capture_stride must be 1 or more: %s", text));
    end
  endtask

  // Consecutive registers in one READ request, or one backdoor read each
  task automatic register_read_block(input logic [15:0] address, input int count);
    block_words.delete();
    if (use_network) begin
`ifndef TB_FOUR_STATE
      bit ok;
      host.request_data.delete();
      host.transact(8'h01, {16'h0, address}, count, ok);
      if (!ok || host.reply_words.size() != count + 4)
        fail($sformatf("READ of %0d registers from %03h: no good reply (%0d reply words)", count, address,
                       host.reply_words.size()));
      else for (int i = 0; i < count; i++) block_words.push_back(host.reply_words[3 + i]);
`endif
    end else begin
      for (int i = 0; i < count; i++) begin
        logic [31:0] value;
        backdoor_read(address + 16'(4 * i), value);
        block_words.push_back(value);
      end
    end
    while (block_words.size() < count) block_words.push_back('x);
  endtask

  function automatic logic [31:0] capture_control_value(input bit subfield, input int length, input bit arm);
    return {5'h0, 11'(length - 1), 14'h0, subfield, arm};
  endfunction

  task automatic capture_arm(input string mode, input int length);
    int handed;
    wait (!capture_arming);
    capture_arming = 1'b1;
    if (mode != "now" && mode != "subfield") fail($sformatf("capture mode %s, not now or subfield", mode));
    if (length < 1 || length > CAPTURE_DEPTH) fail($sformatf("capture length %0d outside 1 to %0d", length, CAPTURE_DEPTH));
    register_write(R_CAPTURE_CONTROL, capture_control_value(mode == "subfield", length, 1'b1));
    capture_arm_at = capture_written_at;
    capture_subfield = mode == "subfield";
    capture_length = length;
    capture_arms++;
    handed = 0;
    while (handed < sent_times.size() && sent_times[handed] <= capture_arm_at) handed++;
    $display("%t capture armed (%s, %0d words) by the write at %0t, after %0d words handed over", $realtime, mode,
             length, capture_arm_at, handed);
    capture_arming = 1'b0;
  endtask

  function automatic int blank_handshakes(input int first);
    int count;
    count = 0;
    for (int k = first; k < sent_words.size(); k++) if (is_blank(sent_words[k])) count++;
    return count;
  endfunction

  // The fixed part of a read from CAPTURE_CONTROL: a clear reads zero,
  // SHOTS_IN and the lane high-water marks read zero as built, the gap
  // before FAULT_COUNT0 and every address past FAULT_COUNT25 are unmapped,
  // and the word counts follow the handshakes since the last clear. The link
  // must be quiet, because the counts reach sys_clk a few cycles late.
  task automatic check_span(input string when, input int words);
    int since;
    since = sent_words.size() - counter_clear_index;
    check(block_words[SPAN_CLEAR] === 32'h0, $sformatf("%s: COUNTER_CLEAR reads %h", when, block_words[SPAN_CLEAR]));
    check(block_words[SPAN_SHOTS_IN] === 32'h0, $sformatf("%s: SHOTS_IN reads %h", when, block_words[SPAN_SHOTS_IN]));
    check(block_words[SPAN_WORDS_OUT] === 32'(since),
          $sformatf("%s: WORDS_OUT reads %0d, %0d words handed to the link since the clear", when,
                    block_words[SPAN_WORDS_OUT], since));
    check(block_words[SPAN_BLANKS] === 32'(blank_handshakes(counter_clear_index)),
          $sformatf("%s: BLANKS reads %0d, %0d BLANK words handed to the link since the clear", when,
                    block_words[SPAN_BLANKS], blank_handshakes(counter_clear_index)));
    if (sent_words.size() == 0)
      check(block_words[SPAN_RATE] === 32'h0, $sformatf("%s: OUTPUT_RATE reads %0d before any word", when,
                                                        block_words[SPAN_RATE]));
    for (int i = SPAN_LANE_HIGH; i < SPAN_FAULT_COUNT; i++)
      check(block_words[i] === 32'h0, $sformatf("%s: register %03h reads %h", when, R_CAPTURE_CONTROL + 4 * i,
                                                block_words[i]));
    for (int i = SPAN_FAULT_COUNT + FAULT_BITS; i < words; i++)
      check(block_words[i] === 32'h0, $sformatf("%s: unmapped register %03h reads %h", when,
                                                R_CAPTURE_CONTROL + 4 * i, block_words[i]));
  endtask

  // Before the sender starts: the window as the reset left it, a counter
  // clear, the arm, and the armed window before any word has come
  task automatic capture_before_traffic();
    logic [31:0] want, status;
    $display("%t capture before traffic: %s, %0d words", $realtime, capture_before_mode, capture_before_length);
    register_read_block(R_CAPTURE_CONTROL, CAPTURE_SPAN);
    check(block_words[SPAN_CONTROL] === 32'h07FF_0000,
          $sformatf("unarmed: CAPTURE_CONTROL reads %h, reset value 07ff0000", block_words[SPAN_CONTROL]));
    check(block_words[SPAN_STATUS] === 32'h0,
          $sformatf("unarmed: CAPTURE_STATUS reads %h, neither armed nor done", block_words[SPAN_STATUS]));
    check(block_words[SPAN_INDEX] === 32'h0, $sformatf("unarmed: CAPTURE_INDEX reads %h", block_words[SPAN_INDEX]));
    check_span("unarmed", SPAN_FAULT_COUNT);

    register_write(R_COUNTER_CLEAR, 32'h1);
    capture_arm(capture_before_mode, capture_before_length);
    #(2us);
    register_read_block(R_CAPTURE_CONTROL, CAPTURE_SPAN);
    want = capture_control_value(capture_subfield, capture_length, 1'b0);
    check(block_words[SPAN_CONTROL] === want,
          $sformatf("armed: CAPTURE_CONTROL reads %h, written mode and length give %h", block_words[SPAN_CONTROL], want));
    status = block_words[SPAN_STATUS];
    check(status[1:0] === 2'b01, $sformatf("armed, no word yet: CAPTURE_STATUS reads %h, armed and not done", status));
    check_span("armed", CAPTURE_SPAN);
    for (int i = 0; i < FAULT_BITS; i++)
      check(block_words[SPAN_FAULT_COUNT + i] === 32'h0,
            $sformatf("FAULT_COUNT%0d reads %0d right after the counter clear", i, block_words[SPAN_FAULT_COUNT + i]));
  endtask

  // One window word, with INDEX, HIGH and LOW in one request
  task automatic read_capture_slot(input int index, output logic [63:0] word);
    register_write(R_CAPTURE_INDEX, 32'(index));
    capture_index_written = index;
    register_read_block(R_CAPTURE_INDEX, 3);
    check(block_words[0] === 32'(index), $sformatf("CAPTURE_INDEX reads %h after %0d was written", block_words[0], index));
    word = {block_words[1], block_words[2]};
  endtask

  function automatic bit capture_eligible(input int k);
    logic [63:0] word;
    word = sent_words[k];
    return sent_times[k] > capture_arm_at && (!capture_subfield || word[63:62] == DAC_SUBFIELD);
  endfunction

  // After the first pass: the window against the handshakes from its first
  // word on, the model's words where the pass is clean, and the counters
  task automatic check_capture();
    logic [31:0] status, want;
    logic [63:0] word;
    int start, stored, offset, last_candidate, checked;
    bit done;

    if (!use_network) fail("the capture checks read the window over RGMII and need #tb network");
    register_read_block(R_CAPTURE_STATUS, 1);
    status = block_words[0];

    // First word: the earliest eligible handshake after the write whose word
    // is in slot 0, and no later than the first one ARM_BOUND after it
    read_capture_slot(0, word);
    start = -1;
    last_candidate = -1;
    for (int k = 0; k < sent_words.size() && start < 0; k++) if (capture_eligible(k)) begin
      last_candidate = k;
      if (sent_words[k] === word) start = k;
      else if (sent_times[k] >= capture_arm_at + ARM_BOUND) break;
    end
    checks++;
    if (start < 0) begin
      if (last_candidate < 0) fail($sformatf("capture slot 0 is %h, and no eligible word was handed over after the arm", word));
      else fail($sformatf("capture slot 0 is %h, not an eligible word handed over within %0t of the arm (first %h)", word,
                          ARM_BOUND, sent_words[last_candidate]));
      return;
    end
    offset = 0;
    while (offset < sent_times.size() && sent_times[offset] < pass_started_at) offset++;
    done = sent_words.size() - start >= capture_length;
    stored = done ? capture_length : sent_words.size() - start;
    $display("%t capture window starts at handshake %0d, %0d after the arm write, %0d of %0d words", $realtime,
             start, sent_times[start] - capture_arm_at, stored, capture_length);
    if (done)
      check(status === {4'h0, 12'(capture_length), 14'h0, 2'b10},
            $sformatf("CAPTURE_STATUS reads %h, a done window of %0d words gives %h", status, capture_length,
                      {4'h0, 12'(capture_length), 14'h0, 2'b10}));
    else
      check(status[1:0] === 2'b01, $sformatf("CAPTURE_STATUS reads %h with %0d of %0d words handed over", status,
                                             stored, capture_length));

    // Slots: the first and last eight and every capture_stride-th
    checked = 0;
    for (int i = 0; i < stored; i++) begin
      if (!(i < 8 || i >= stored - 8 || i % capture_stride == 0)) continue;
      if (i > 0) read_capture_slot(i, word);
      checked++;
      check(word === sent_words[start + i],
            $sformatf("capture slot %0d is %h, handshake %0d handed over %h", i, word, start + i, sent_words[start + i]));
      if (start + i - offset < expected.size() && !is_blank(word) && (first_marker < 0 || start + i - offset < first_marker)
          && !injected)
        check(word === expected[start + i - offset],
              $sformatf("capture slot %0d is %h, the model's word %0d is %h", i, word, start + i - offset,
                        expected[start + i - offset]));
    end

    // The whole window in one request
    register_read_block(R_CAPTURE_CONTROL, CAPTURE_SPAN);
    want = capture_control_value(capture_subfield, capture_length, 1'b0);
    check(block_words[SPAN_CONTROL] === want,
          $sformatf("CAPTURE_CONTROL reads %h, written mode and length give %h", block_words[SPAN_CONTROL], want));
    check(block_words[SPAN_STATUS] === status, $sformatf("CAPTURE_STATUS reads %h in the block and %h alone",
                                                          block_words[SPAN_STATUS], status));
    check(block_words[SPAN_INDEX] === 32'(capture_index_written),
          $sformatf("CAPTURE_INDEX reads %h in the block, %0d was written", block_words[SPAN_INDEX], capture_index_written));
    check({block_words[SPAN_HIGH], block_words[SPAN_LOW]} === word,
          $sformatf("CAPTURE_HIGH and LOW read %h%h in the block, the slot alone %h", block_words[SPAN_HIGH],
                    block_words[SPAN_LOW], word));
    check_span("after the pass", CAPTURE_SPAN);
    for (int i = 0; i < FAULT_BITS; i++) begin
      int count_index;
      count_index = -1;
      foreach (count_bits[n]) if (count_bits[n] == i) count_index = n;
      if (count_index >= 0)
        check(block_words[SPAN_FAULT_COUNT + i] === 32'(count_values[count_index]),
              $sformatf("FAULT_COUNT%0d reads %0d in the block, expected %0d", i, block_words[SPAN_FAULT_COUNT + i],
                        count_values[count_index]));
      else if (capture_before_mode != "" && first_marker < 0 && !injected)
        check(block_words[SPAN_FAULT_COUNT + i] === 32'h0,
              $sformatf("FAULT_COUNT%0d reads %0d after a clean pass", i, block_words[SPAN_FAULT_COUNT + i]));
    end
    $display("%t capture window read back over RGMII: %0d of %0d slots, WORDS_OUT %0d, BLANKS %0d", $realtime,
             checked, stored, block_words[SPAN_WORDS_OUT], block_words[SPAN_BLANKS]);
  endtask

  // PLL_LR loses lock, timed to a bit of a DAC beat (#tb pll_drop WORD BIT CYCLE HOLD_US [running])
  // The lock of the PLL model itself is dropped, so every output stops at the
  // end of its period and no dac_sclk edge comes between the loss and the
  // stop, as when the reference fails. With running only the lock pin is
  // forced low, the outputs run on and the DAC start-up stops dac_eclk. BIT
  // (0 to 3) is the bit of the beat at the pins in which lock drops. CYCLE
  // is the frame cycle of that beat, chosen where a SHOT or SUBFIELD word was
  // taken for it, or idle for a link that has handed over no word for 40
  // cycles (a stall). Lock returns after HOLD_US, and the host recovers and
  // runs the case again.
  localparam int IDLE_CYCLES = 40;

  task automatic pll_drop(input int bit_slot, input string cycle_text, input realtime hold, input bit running);
    int cycle, word_slot, quiet;
    realtime dropped_at;
    beam_events_running++;
    checks++;
    if (bit_slot < 0 || bit_slot > 3 || hold < 1us) begin
      fail($sformatf("pll_drop needs a bit of 0 to 3 and a hold of 1 us or more, not %0d and %0t", bit_slot, hold));
      beam_events_running--;
      return;
    end
    if (!beam.toggling()) fail("beam enable not toggling before the PLL drop");
`ifndef TB_NETLIST
    if (cycle_text == "idle") begin
      quiet = 0;
      while (quiet < IDLE_CYCLES) begin
        @(posedge dut.dac_sclk);
        quiet = (dut.tx_valid === 1'b1 && dut.tx_ready === 1'b1) ? 0 : quiet + 1;
      end
    end else begin
      cycle = cycle_text.atoi();
      if (cycle < 0 || cycle > 15) fail($sformatf("pll_drop frame cycle %s, not 0 to 15 or idle", cycle_text));
      word_slot = cycle > 14 ? 14 : cycle;
      do @(posedge dut.dac_sclk);
      while (!(dut.tx_valid === 1'b1 && dut.tx_ready === 1'b1 && is_job_word(dut.tx_word)
               && dut.dac_link.gearbox.slot == 4'(word_slot)));
      // The word's first bit leaves 32 ns after its handshake cycle began
      repeat (3 + cycle - word_slot) @(posedge dut.dac_sclk);
    end
`endif
    #(bit_slot * 2ns + 1ns);
    note_injection(F_CLOCK);
    restart.arm();
    dropped_at = $realtime;
    $display("%t PLL drop in bit %0d of frame cycle %s, at word %0d, outputs %s", $realtime, bit_slot, cycle_text,
             dac_receiver.words.size() - pass_start, running ? "running" : "stopped");
    if (running) `TB_FORCE(`TB_PLL_LOCK, 1'b0)
    else `TB_FORCE(dut.clock_reset.clocks.pll_lr.locked, 1'b0)
    #(hold);
    checks++;
    if (beam.toggling()) fail("beam enable still toggles with PLL_LR out of lock");
    else if (beam.last_edge - dropped_at > WATCHDOG_BOUND)
      fail($sformatf("beam enable stopped %0t after the PLL drop, bound %0t", beam.last_edge - dropped_at, WATCHDOG_BOUND));
    if (running) `TB_RELEASE(`TB_PLL_LOCK)
    else `TB_RELEASE(dut.clock_reset.clocks.pll_lr.locked)
    recover_domain = "the PLL drop";
    recover_after = 1'b1;
    beam_events_running--;
  endtask

  // Beam enable and the data pairs between the stop and the host's new
  // request, judged once the request is written
  task automatic check_serializer_restart();
    int rises;
    checks++;
    if (!restart.stopped) begin
      fail("dac_clk never paused after the PLL drop");
      return;
    end
    $display("%t last dac_clk edge %0.1f ns after the PLL drop, in bit %0d of its beat; dac_clk ran again %0.1f ns later",
             $realtime, (restart.stop_at - restart.armed_at) / 1ns, restart.bits_at_stop() - 1,
             (restart.restart_at - restart.stop_at) / 1ns);
    rises = restart.rises_between(restart.stop_at, beam_requested_at);
    checks++;
    if (rises != 0)
      fail($sformatf("beam_enable_p rose %0d times after dac_clk stopped at %0t and before the host asked for the beam at %0t, first at %0t",
                     rises, restart.stop_at, beam_requested_at, restart.first_rise_after(restart.stop_at)));
    else $display("%t no rising edge on beam_enable_p from the stop to the beam request, %0t later", $realtime,
                  beam_requested_at - restart.stop_at);
    checks++;
    if (restart.data_errors != 0)
      fail($sformatf("data pairs carried %04h at %0t after dac_clk restarted at %0t with the DAC domain in reset, %0d nonzero samples: not zeros after the restart",
                     restart.first_data_error, restart.first_data_error_at, restart.restart_at, restart.data_errors));
    else if (restart.zero_samples < 8)
      fail($sformatf("only %0d bit times seen between the restart and the end of the DAC reset", restart.zero_samples));
    else $display("%t data pairs held zeros for %0d bit times from the restart to the end of the DAC reset", $realtime,
                  restart.zero_samples);
  endtask

  // The shot link's forwarded clock stops in mid-job (#tb shot_stop_clock WORD PACKET US)
  // The clock stops inside packet PACKET and runs again after US, while the
  // interferometer runs on. Every sample that it sends from the stop until
  // 2 us after the link has locked again must reach the predictor, and no
  // interferometer or stage-age fault may latch. The stop resets the shot
  // domain, so the receiver must train again and F_SHOT_RESET must latch
  // first, which blanks the rest of the job. The lost records can raise
  // further loop faults, and the host then runs the case again.
  localparam realtime SAMPLE_PERIOD = 100ns;
  localparam realtime SHOT_RELOCK_LIMIT = 500us;

  bit      ifm_watch = 1'b0;
  realtime ifm_last_sample = 0;
  realtime ifm_longest_gap = 0;
  int      ifm_watched_samples = 0;
  int      ifm_oldest_age = 0;
  bit      ifm_link_dropped = 1'b0;
  bit      shot_lock_lost = 1'b0;

  always @(negedge `TB_LOCKED) if (ifm_watch) shot_lock_lost = 1'b1;

`ifndef TB_NETLIST
  always @(posedge dut.dac_sclk) begin
    if (dut.sample_valid === 1'b1) begin
      if (ifm_watch) begin
        ifm_watched_samples++;
        if ($realtime - ifm_last_sample > ifm_longest_gap) ifm_longest_gap = $realtime - ifm_last_sample;
      end
      ifm_last_sample = $realtime;
    end
    if (ifm_watch && int'(dut.stage_age) > ifm_oldest_age) ifm_oldest_age = int'(dut.stage_age);
    if (ifm_watch && dut.ifm_link_up !== 1'b1) ifm_link_dropped = 1'b1;
  end
`endif

  task automatic shot_clock_stop(input int packet, input realtime length);
    int frames_before, frames;
    realtime stopped_at, restarted_at, locked_at;
    logic [31:0] faults;
    beam_events_running++;
    wait (shot_sender.packets_sent >= packet);
    wait (shot_sender.in_packet);
    ifm_watch = 1'b1;
    ifm_longest_gap = 0;
    ifm_watched_samples = 0;
    ifm_oldest_age = 0;
    frames_before = interferometer.frames_sent;
    $display("%t shot link clock stops for %0t in packet %0d, at word %0d", $realtime, length, shot_sender.packets_sent,
             dac_receiver.words.size() - pass_start);
    shot_sender.clock_running = 1'b0;
    stopped_at = $realtime;
    #(length);
    shot_sender.clock_running = 1'b1;
    restarted_at = $realtime;

    // Lock again, after a new training if the receiver lost it
    #(1us);
    while (`TB_LOCKED !== 1'b1 && $realtime - restarted_at < SHOT_RELOCK_LIMIT) #(1us);
    locked_at = $realtime;
    checks++;
    if (`TB_LOCKED !== 1'b1) fail($sformatf("shot link not locked %0t after its clock ran again", SHOT_RELOCK_LIMIT));
    else $display("%t shot link locked %0t after its clock ran again, %s", $realtime, locked_at - restarted_at,
                  shot_lock_lost ? "after a new training" : "without losing lock");
    checks++;
    if (!shot_lock_lost) fail("the shot link kept its lock across the stop of its clock and did not train again");
    #(2us);
    ifm_watch = 1'b0;
    frames = interferometer.frames_sent - frames_before;

    // Interferometer samples at the predictor
    checks++;
    if (ifm_longest_gap > 1.5 * SAMPLE_PERIOD || ifm_watched_samples < frames - 1 || ifm_link_dropped)
      fail($sformatf("interferometer samples lost around the shot clock stop: %0d at the predictor for %0d frames sent, longest gap %0t, link_up %s",
                     ifm_watched_samples, frames, ifm_longest_gap, ifm_link_dropped ? "fell" : "held"));
    else $display("%t %0d interferometer samples at the predictor for %0d frames sent, longest gap %0t, stage_age at most %0d",
                  $realtime, ifm_watched_samples, frames, ifm_longest_gap, ifm_oldest_age);

    // Faults: the shot link's reset fault, and no interferometer or age fault
    register_read(R_FAULT, faults);
    checks++;
    if (faults[F_IFM_LINK] || faults[F_IFM_RESET] || faults[F_STALE])
      fail($sformatf("FAULT reads %07h after the shot clock stop: an interferometer or stage-age fault latched", faults));
    checks++;
    if (!faults[F_SHOT_RESET])
      fail($sformatf("FAULT reads %07h after the shot clock stop: F_SHOT_RESET not latched, so the shot domain was not reset",
                     faults));

    // The job is scrapped from the latch on
    if (faults != 0) begin
      $display("%t FAULT reads %07h after the shot clock stop, the host runs the case again", $realtime, faults);
      injected = 1'b1;
      injected_at = latch_seen ? latch_seen_at : $realtime;
      injected_bound = LATCH_BOUND;
      injected_bit = F_SHOT_RESET;
      fault_first = F_SHOT_RESET;
      recover_domain = "the shot clock stop";
      recover_after = 1'b1;
    end
    beam_events_running--;
  endtask

  // Link state registers (#tb link_registers, #tb link_sequence, #tb ifm_age_reset)
  // The host clears the counters once the links are up and reads 0x090 to
  // 0x0E4 in one READ after every step and after the last pass. Each count
  // must equal what the testbench caused since the clear: a training for
  // every restart and every slip, and the errors it sent. Packets are the
  // PACKET records that the sender sent, which it sends only while the link
  // is locked. Samples are those written into the predictor's crossing,
  // counted between the bus strobes of the clear and of the read, and may
  // differ by one from the register because of the crossing's latency.
  localparam logic [15:0] R_LINK_FIRST = 16'h090;
  localparam int          LINK_SPAN    = 22;
  localparam int L_SHOT_STATE = 0, L_SHOT_TRAININGS = 1, L_SHOT_CRC = 2, L_SHOT_FRAME = 3, L_SHOT_ALIGN = 4,
                 L_SHOT_PACKETS = 5, L_IFM_STATE = 8, L_IFM_TRAININGS = 9, L_IFM_CRC = 10, L_IFM_FRAME = 11,
                 L_IFM_ALIGN = 12, L_IFM_SAMPLES = 13, L_DAC_STATE = 16, L_DAC_TRAININGS = 17, L_STAGE_AGE = 20,
                 L_STAGE_AGE_MAX = 21;
  localparam logic [1:0]  LINK_DOWN = 2'd0, LINK_TRAINING = 2'd1, LINK_TRAINED = 2'd2;
  localparam realtime     LINK_TRAIN_LIMIT = 600us;
  localparam realtime     LINK_POLL = 2us;
  // Format errors that a one-UI slip of the shot link gives before the lock
  // drops: the four bad records that drop it, and up to two behind them in
  // the parser's pipeline
  localparam int          SLIP_FORMAT_LOW = 4, SLIP_FORMAT_HIGH = 6;
  // Frames that an interferometer slip makes bad before the hunt, none with
  // its sync byte
  localparam int          SLIP_BAD_FRAMES = 4;
  // A DAC restart leaves the predictor without a sample, so its age reads
  // full scale (65,535 dac_sclk cycles) until the first one arrives.
  localparam int          AGE_FULL_SCALE = 65535 * 8;
  // A normal stage term is about 550 ns old at the pins. The register may
  // exceed the time since the newest sample reached the predictor by the
  // frame and capture delays and one sample period.
  localparam realtime     AGE_SLACK = 1us;

  string   link_names [3] = '{"shot", "ifm", "dac"};

  // Expected counts since the last clear, as low and high bounds
  int      expect_low [LINK_SPAN];
  int      expect_high [LINK_SPAN];
  int      packets_at_clear = 0;
  longint  samples_seen = 0;
  longint  samples_delivered = 0;
  longint  samples_at_clear = 0;
  longint  samples_at_read = 0;
  realtime last_sample_at = 0;
  realtime longest_gap = 0;
  realtime age_at_read = 0;
  realtime age_read_at = 0;
  int      link_steps = 0;
  bit      dac_restarted = 1'b0;

`ifndef TB_NETLIST
  always @(posedge dut.ifm_sclk) if (`TB_IFM_DELIVERED === 1'b1) samples_delivered++;

  always @(posedge dut.dac_sclk) if (dut.sample_valid === 1'b1) begin
    samples_seen++;
    if (last_sample_at > 0 && $realtime - last_sample_at > longest_gap) longest_gap = $realtime - last_sample_at;
    last_sample_at = $realtime;
  end

  always @(posedge `TB_SYS_CLK) begin
    if (`TB_BUS_WRITE === 1'b1 && `TB_BUS_ADDRESS === R_COUNTER_CLEAR && `TB_CONTROL.bus_wdata[0] === 1'b1) begin
      samples_at_clear = samples_delivered;
      longest_gap = $realtime - last_sample_at;
    end
    if (`TB_CONTROL.bus_read === 1'b1 && `TB_BUS_ADDRESS === R_LINK_FIRST + 16'(4 * L_IFM_SAMPLES))
      samples_at_read = samples_delivered;
    if (`TB_CONTROL.bus_read === 1'b1 && `TB_BUS_ADDRESS === R_LINK_FIRST + 16'(4 * L_STAGE_AGE)) begin
      age_read_at = $realtime;
      age_at_read = $realtime - last_sample_at;
    end
  end
`endif

  function automatic void expect_count(input int slot, input int low, input int high);
    expect_low[slot] = low;
    expect_high[slot] = high;
  endfunction

  function automatic void add_count(input int slot, input int low, input int high);
    expect_low[slot] += low;
    expect_high[slot] += high;
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < LINK_SPAN; i++) expect_count(i, 0, 0);
    packets_at_clear = shot_sender.packet_records;
    dac_restarted = 1'b0;
  endfunction

  task automatic link_read_block();
    if (!use_network) fail("the link state registers are read over RGMII and need #tb network");
    register_read_block(R_LINK_FIRST, LINK_SPAN);
  endtask

  task automatic write_counter_clear();
    register_write(R_COUNTER_CLEAR, 32'h1);
    clear_counts();
  endtask

  function automatic string link_slot_name(input int slot);
    case (slot)
      L_SHOT_STATE: return "SHOT_STATE";
      L_SHOT_TRAININGS: return "SHOT_TRAININGS";
      L_SHOT_CRC: return "SHOT_CRC_ERRORS";
      L_SHOT_FRAME: return "SHOT_FRAME_ERRORS";
      L_SHOT_ALIGN: return "SHOT_ALIGN_ERRORS";
      L_SHOT_PACKETS: return "SHOT_PACKETS";
      L_IFM_STATE: return "IFM_STATE";
      L_IFM_TRAININGS: return "IFM_TRAININGS";
      L_IFM_CRC: return "IFM_CRC_ERRORS";
      L_IFM_FRAME: return "IFM_FRAME_ERRORS";
      L_IFM_ALIGN: return "IFM_ALIGN_ERRORS";
      L_IFM_SAMPLES: return "IFM_SAMPLES";
      L_DAC_STATE: return "DAC_STATE";
      L_DAC_TRAININGS: return "DAC_TRAININGS";
      L_STAGE_AGE: return "STAGE_AGE";
      L_STAGE_AGE_MAX: return "STAGE_AGE_MAX";
      default: return $sformatf("unmapped %03h", R_LINK_FIRST + 4 * slot);
    endcase
  endfunction

  // The block against the testbench's counts, with every link trained
  task automatic check_link_block(input string when);
    logic [31:0] value;
    int low, high;
    link_read_block();
    for (int slot = 0; slot < LINK_SPAN; slot++) begin
      value = block_words[slot];
      case (slot)
        L_SHOT_STATE:
          check(value === 32'(LINK_TRAINED), $sformatf("%s: SHOT_STATE reads %h, trained is 2", when, value));
        L_IFM_STATE:
          check(value === 32'h12, $sformatf("%s: IFM_STATE reads %h, trained and aligned is 12", when, value));
        L_DAC_STATE: begin
          check(value[1:0] === LINK_TRAINED && value[31:10] === '0,
                $sformatf("%s: DAC_STATE reads %h, trained is 2 in [1:0]", when, value));
`ifndef TB_NETLIST
          check(value[8] === `TB_CONTROL.beam_request && value[9] === 1'b0,
                $sformatf("%s: DAC_STATE reads %h with the beam request %b and no beam kill", when, value,
                          `TB_CONTROL.beam_request));
`endif
          check((value[7:4] != 4'h0) === beam.toggling(),
                $sformatf("%s: DAC_STATE pattern %b while beam enable %s", when, value[7:4],
                          beam.toggling() ? "toggles" : "is still"));
        end
        L_SHOT_PACKETS: begin
          low = shot_sender.packet_records - packets_at_clear;
          check(value === 32'(low), $sformatf("%s: SHOT_PACKETS reads %0d, the sender sent %0d PACKET records", when,
                                              value, low));
        end
        L_IFM_SAMPLES: begin
          low = int'(samples_at_read - samples_at_clear);
          check(int'(value) >= low - 1 && int'(value) <= low + 1,
                $sformatf("%s: IFM_SAMPLES reads %0d, %0d samples entered the predictor's crossing", when, value,
                          low));
        end
        L_STAGE_AGE:
          check(value < 32'd2000 && real'(value) * 1ns >= age_at_read - 16ns && real'(value) * 1ns <= age_at_read + AGE_SLACK,
                $sformatf("%s: STAGE_AGE reads %0d ns, %0.0f ns after the newest sample reached the predictor", when,
                          value, age_at_read / 1ns));
        L_STAGE_AGE_MAX:
          if (dac_restarted)
            check(value === 32'(AGE_FULL_SCALE),
                  $sformatf("%s: STAGE_AGE_MAX reads %0d ns after a DAC restart, full scale is %0d", when, value,
                            AGE_FULL_SCALE));
          else
            check(value >= block_words[L_STAGE_AGE] && real'(value) * 1ns >= longest_gap - 16ns
                  && real'(value) * 1ns <= longest_gap + AGE_SLACK,
                  $sformatf("%s: STAGE_AGE_MAX reads %0d ns, STAGE_AGE %0d, longest gap between samples since the clear %0.0f ns",
                            when, value, block_words[L_STAGE_AGE], longest_gap / 1ns));
        default: begin
          low = expect_low[slot];
          high = expect_high[slot];
          check(int'(value) >= low && int'(value) <= high,
                low == high ? $sformatf("%s: %s reads %0d, the testbench counts %0d", when, link_slot_name(slot), value, low)
                            : $sformatf("%s: %s reads %0d, the testbench counts %0d to %0d", when, link_slot_name(slot),
                                        value, low, high));
        end
      endcase
    end
    $display("%t link registers %s: shot %0d %0d %0d %0d %0d %0d, ifm %h %0d %0d %0d %0d %0d, dac %h %0d, age %0d max %0d",
             $realtime, when, block_words[0], block_words[1], block_words[2], block_words[3], block_words[4],
             block_words[5], block_words[8], block_words[9], block_words[10], block_words[11], block_words[12],
             block_words[13], block_words[16], block_words[17], block_words[20], block_words[21]);
  endtask

  function automatic int state_slot(input int link);
    return link == 0 ? L_SHOT_STATE : link == 1 ? L_IFM_STATE : L_DAC_STATE;
  endfunction

  task automatic read_link_state(input int link, output logic [31:0] value);
    register_read(R_LINK_FIRST + 16'(4 * state_slot(link)), value);
  endtask

  // Polled until trained, noting whether training was seen on the way
  task automatic wait_link_trained(input int link, input string when);
    logic [31:0] value;
    realtime started;
    bit training_seen;
    started = $realtime;
    training_seen = 1'b0;
    read_link_state(link, value);
    while (value[1:0] !== LINK_TRAINED && $realtime - started < LINK_TRAIN_LIMIT) begin
      if (value[1:0] === LINK_TRAINING) training_seen = 1'b1;
      #(LINK_POLL);
      read_link_state(link, value);
    end
    check(value[1:0] === LINK_TRAINED, $sformatf("%s: %s state reads %h %0t later, not trained", when,
                                                 link_names[link], value, LINK_TRAIN_LIMIT));
    if (link == 1) check(value[4] === 1'b1, $sformatf("%s: IFM_STATE reads %h, trained without word alignment", when,
                                                      value));
    $display("%t %s link trained %0t after %s%s", $realtime, link_names[link], $realtime - started, when,
             training_seen ? ", training seen on the way" : "");
  endtask

  // Every count of one link reads zero right after a clear
  task automatic check_cleared(input int link, input string when);
    int first, last;
    logic [31:0] state;
    link_read_block();
    first = link == 0 ? L_SHOT_TRAININGS : link == 1 ? L_IFM_TRAININGS : L_DAC_TRAININGS;
    last = link == 0 ? L_SHOT_PACKETS : link == 1 ? L_IFM_ALIGN : L_DAC_TRAININGS;
    for (int slot = first; slot <= last; slot++)
      check(block_words[slot] === 32'h0, $sformatf("%s: %s reads %0d right after COUNTER_CLEAR", when,
                                                   link_slot_name(slot), block_words[slot]));
    state = block_words[state_slot(link)];
    check(state[1:0] === LINK_DOWN, $sformatf("%s: %s state reads %h with the link stopped", when, link_names[link],
                                              state));
  endtask

  function automatic int link_index(input string name);
    foreach (link_names[i]) if (link_names[i] == name) return i;
    return -1;
  endfunction

  // Stop and restart of one link's clock, with a clear while it is stopped if asked
  task automatic link_restart(input int link, input realtime hold, input bit clear);
    logic [31:0] value;
    bit was_sending;
    string when;
    when = $sformatf("%s restart %0d", link_names[link], link_steps);
    if (clear) when = {when, " with a clear"};
    note_injection(link == 0 ? F_SHOT_RESET : link == 1 ? F_IFM_LINK : F_CLOCK);
    was_sending = shot_sender.sending;
    case (link)
      0: begin
        shot_sender.sending = 1'b0;
        wait (!shot_sender.in_packet);
        #(1us);
        shot_sender.clock_running = 1'b0;
      end
      1: begin
        interferometer.pause_next = 1'b1;
        wait (!interferometer.clock_running);
      end
      default: `TB_FORCE(`TB_DAC_STARTUP_HOLD, 1'b1)
    endcase
    $display("%t %s: clock stopped at word %0d", $realtime, when, dac_receiver.words.size() - pass_start);
    #(hold / 2);
    read_link_state(link, value);
    check(value[1:0] === LINK_DOWN && (link != 1 || value[4] === 1'b0),
          $sformatf("%s: %s state reads %h with the clock stopped, down is 0", when, link_names[link], value));
    if (clear) begin
      write_counter_clear();
      check_cleared(link, when);
    end
    #(hold / 2);
    case (link)
      0: shot_sender.clock_running = 1'b1;
      1: interferometer.clock_running = 1'b1;
      default: begin
        `TB_RELEASE(`TB_DAC_STARTUP_HOLD)
        dac_restarted = 1'b1;
      end
    endcase
    add_count(link == 0 ? L_SHOT_TRAININGS : link == 1 ? L_IFM_TRAININGS : L_DAC_TRAININGS, 1, 1);
    wait_link_trained(link, when);
    shot_sender.sending = was_sending;
    #(5us);
    check_link_block(when);
  endtask

  // One error sent on a link that is up
  task automatic link_error(input int link, input string kind);
    string when;
    realtime started;
    int sent_before;
    bit was_sending;
    when = $sformatf("%s %s error %0d", link_names[link], kind, link_steps);
    started = $realtime;
    was_sending = shot_sender.sending;
    if (link == 0 && kind == "crc") begin
      note_injection(F_SHOT_CRC);
      sent_before = shot_sender.crc_faults;
      shot_sender.crc_fault_next = 1'b1;
      while (shot_sender.crc_faults == sent_before && $realtime - started < 200us) #(100ns);
      check(shot_sender.crc_faults > sent_before, $sformatf("%s: no packet was sent within 200 us", when));
      add_count(L_SHOT_CRC, 1, 1);
    end else if (link == 0 && kind == "frame") begin
      note_injection(F_SHOT_SEQUENCE);
      sent_before = shot_sender.sequence_gaps;
      shot_sender.sequence_gap_next = 1'b1;
      while (shot_sender.sequence_gaps == sent_before && $realtime - started < 200us) #(100ns);
      check(shot_sender.sequence_gaps > sent_before, $sformatf("%s: no packet was sent within 200 us", when));
      add_count(L_SHOT_FRAME, 1, 1);
    end else if (link == 0 && kind == "align") begin
      note_injection(F_SHOT_FORMAT);
      shot_sender.sending = 1'b0;
      wait (!shot_sender.in_packet);
      #(1us);
      shot_sender.slip_next = 1'b1;
      wait (shot_sender.slips > 0 && !shot_sender.slip_next);
      add_count(L_SHOT_ALIGN, 1, 1);
      add_count(L_SHOT_TRAININGS, 1, 1);
      add_count(L_SHOT_FRAME, SLIP_FORMAT_LOW, SLIP_FORMAT_HIGH);
      #(1us);
      wait_link_trained(0, when);
    end else if (link == 1 && kind == "crc") begin
      // The frame after a bad one is dropped for its sequence gap
      interferometer.crc_fault_next = 1'b1;
      wait (!interferometer.crc_fault_next);
      add_count(L_IFM_CRC, 1, 1);
      add_count(L_IFM_FRAME, 1, 1);
    end else if (link == 1 && kind == "frame") begin
      interferometer.sync_fault_next = 1'b1;
      wait (!interferometer.sync_fault_next);
      add_count(L_IFM_FRAME, 2, 2);
    end else if (link == 1 && kind == "align") begin
      note_injection(F_IFM_LINK);
      interferometer.slip_next = 1'b1;
      wait (!interferometer.slip_next);
      add_count(L_IFM_ALIGN, 1, 1);
      add_count(L_IFM_TRAININGS, 1, 1);
      add_count(L_IFM_FRAME, SLIP_BAD_FRAMES, SLIP_BAD_FRAMES);
      #(1us);
      wait_link_trained(1, when);
    end else begin
      fail($sformatf("link_sequence: no %s error on the %s link", kind, link_names[link]));
      return;
    end
    $display("%t %s sent at word %0d", $realtime, when, dac_receiver.words.size() - pass_start);

    // The sender keeps the rest of its stream for the steps after this one
    if (link == 0) begin
      shot_sender.sending = 1'b0;
      wait (!shot_sender.in_packet);
    end
    #(5us);
    check_link_block(when);
    shot_sender.sending = was_sending;
  endtask

  // The DAC domain held in reset with dac_sclk running. Only a loss of PLL
  // lock stops dac_sclk in the design, and it resets sys_clk as well, so a
  // DAC restart above forces the start-up's hold to keep sys_clk alive.
  task automatic dac_domain_reset(input realtime hold);
    logic [31:0] value;
    string when;
    when = $sformatf("dac reset %0d", link_steps);
    note_injection(F_DAC_RESET);
    @(posedge dut.dac_sclk) `TB_FORCE(dut.dac_reset, 1'b1)
    $display("%t %s: domain reset at word %0d", $realtime, when, dac_receiver.words.size() - pass_start);
    #(hold / 2);
    read_link_state(2, value);
    check(value[1:0] === LINK_DOWN && value[9:8] === 2'b10,
          $sformatf("%s: DAC_STATE reads %h in the reset, down with beam kill set and no request is 200", when, value));
    #(hold / 2);
    @(posedge dut.dac_sclk) `TB_RELEASE(dut.dac_reset)
    dac_restarted = 1'b1;
    add_count(L_DAC_TRAININGS, 1, 1);
    wait_link_trained(2, when);
    #(5us);
    check_link_block(when);
  endtask

  // #tb link_sequence LINK WORD HOLD_US STEP... with steps restart,
  // restart_clear, reset (DAC only), crc, frame and align, run one after
  // another
  task automatic link_sequence(input string text);
    int link;
    realtime hold;
    string step;
    beam_events_running++;
    link = link_index(directive_word(text, 1));
    hold = word_int(text, 3) * 1us;
    if (link < 0 || hold < 2us) fail($sformatf("link_sequence needs shot, ifm or dac and a hold of 2 us or more: %s", text));
    else if (!link_check) fail("link_sequence needs #tb link_registers");
    else for (int n = 4; directive_word(text, n) != ""; n++) begin
      step = directive_word(text, n);
      link_steps++;
      if (step == "restart" || step == "restart_clear") link_restart(link, hold, step == "restart_clear");
      else if (step == "reset" && link == 2) dac_domain_reset(hold);
      else link_error(link, step);
    end
    recover_domain = {"the ", link_names[link], " link sequence"};
    recover_after = 1'b1;
    beam_events_running--;
  endtask

  // Counters cleared once the links are up, before any shot is sent
  task automatic link_registers_at_start();
    write_counter_clear();
    #(2us);
    check_link_block("after the first clear");
  endtask

  // Interferometer reset alone in mid-stripe (#tb ifm_age_reset WORD US)
  // The ifm domain is held in reset for US. The host reads STAGE_AGE while
  // it lasts: once the newest sample at the predictor is older than the
  // limit, the age must read past 2,000 ns, and it never falls. Once samples
  // flow again the age reads fresh and STAGE_AGE_MAX holds the largest age
  // read. The first word at the DAC receiver after the limit must be BLANK.
  realtime age_limit_at = 0;

  task automatic ifm_age_reset(input int word, input realtime length);
    logic [31:0] value, previous, largest;
    realtime started, sample_before;
    int reads;
    beam_events_running++;
    if (!use_network) fail("ifm_age_reset reads STAGE_AGE over RGMII and needs #tb network");
    note_injection(F_IFM_RESET);
    sample_before = last_sample_at;
    age_limit_at = sample_before + AGE_LIMIT;
    $display("%t interferometer reset alone for %0t at word %0d, newest sample %0.0f ns old", $realtime, length,
             dac_receiver.words.size() - pass_start, ($realtime - sample_before) / 1ns);
    @(posedge dut.ifm_sclk) `TB_FORCE(dut.ifm_reset, 1'b1)
    started = $realtime;
    previous = 0;
    largest = 0;
    reads = 0;
    while ($realtime - started < length - 4us) begin
      register_read(R_LINK_FIRST + 16'(4 * L_STAGE_AGE), value);
      reads++;
      check(value >= previous, $sformatf("STAGE_AGE reads %0d ns after %0d, it must not fall while the link is in reset",
                                         value, previous));
      if (age_read_at - sample_before > AGE_LIMIT + 200ns)
        check(value > 32'd2000, $sformatf("STAGE_AGE reads %0d ns, %0.0f ns after the last sample before the reset",
                                          value, (age_read_at - sample_before) / 1ns));
      previous = value;
      if (value > largest) largest = value;
      #(1us);
    end
    check(largest > 32'd2000, $sformatf("STAGE_AGE read at most %0d ns in %0d reads during a reset of %0t", largest,
                                        reads, length));
    read_link_state(1, value);
    check(value[1:0] === LINK_DOWN, $sformatf("IFM_STATE reads %h with the ifm domain in reset", value));
    while ($realtime - started < length) #(8ns);
    @(posedge dut.ifm_sclk) `TB_RELEASE(dut.ifm_reset)
    add_count(L_IFM_TRAININGS, 1, 1);
    #(1us);
    wait_link_trained(1, "the interferometer reset");
    #(5us);
    register_read(R_LINK_FIRST + 16'(4 * L_STAGE_AGE), value);
    check(value < 32'd2000, $sformatf("STAGE_AGE reads %0d ns after the link returned", value));
    register_read(R_LINK_FIRST + 16'(4 * L_STAGE_AGE_MAX), value);
    check(value >= largest && value >= 32'd2000,
          $sformatf("STAGE_AGE_MAX reads %0d ns after the link returned, STAGE_AGE read up to %0d", value, largest));
    $display("%t STAGE_AGE read up to %0d ns in %0d reads during the reset, STAGE_AGE_MAX %0d after it", $realtime,
             largest, reads, value);
    recover_domain = "the interferometer reset";
    recover_after = 1'b1;
    beam_events_running--;
  endtask

  // The first word that reaches the DAC receiver past the age limit
  task automatic check_age_limit_word();
    int first;
    first = -1;
    for (int i = 0; i < dac_receiver.word_times.size() && first < 0; i++)
      if (dac_receiver.word_times[i] > age_limit_at) first = i;
    check(first >= 0, "no word reached the DAC receiver after the age limit");
    if (first >= 0) begin
      check(is_blank(dac_receiver.words[first]), $sformatf("word %0d, the first past the age limit, is %h, not BLANK",
                                                           first - pass_start, dac_receiver.words[first]));
      $display("%t first word past the age limit: %h, %0.0f ns after it", $realtime, dac_receiver.words[first],
               (dac_receiver.word_times[first] - age_limit_at) / 1ns);
    end
  endtask

  // Moving stage (#tb stage_motion X Y YAW)
  // The interferometer sends a stage error that moves along a fixed path, so
  // the term changes from word to word and the model's stationary words do
  // not hold at the pins. The case must have no STAGE line, which makes the
  // model's words those before the term. Every word that the apply stage
  // takes must then equal the model's word, the word at the pins must be that
  // word moved by the term taken with it, and the term must be the prediction
  // of Record formats and arithmetic from two consecutive samples sent, the
  // older one ending at the pins less than 2 us before the word arrives.
  // The path is a slow swing and a sixteen times faster ripple, both periodic
  // over the 4,096 frames that the sender replays, so the loop has no step.
  // X and Y are amplitudes in grid units and YAW in 2^-32 rad.
  localparam int MOTION_FRAMES = 4096;

  bit          motion_on = 1'b0;
  longint      motion_ex [MOTION_FRAMES];
  longint      motion_ey [MOTION_FRAMES];
  longint      motion_yaw [MOTION_FRAMES];
  realtime     frame_ends [$];
  logic [63:0] take_words [$];
  longint      take_sx [$];
  longint      take_sy [$];
  longint      take_yaw [$];
  realtime     take_times [$];

  function automatic logic [127:0] ifm_frame(input int number, input longint ex, input longint ey,
                                             input longint yaw);
    logic [127:0] frame;
    logic [15:0]  crc;
    frame = {IFM_SYNC, 8'(number), 32'(ex), 32'(ey), 24'(yaw), 8'h01, 16'h0};
    crc = 16'hFFFF;
    for (int i = 127; i >= 16; i--) begin
      logic feedback;
      feedback = frame[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return {frame[127:16], crc};
  endfunction

  // +plant=motion_late sends every sample 25 frames late and +plant=motion_offset
  // one grid unit off in x, while the checks expect the path itself
  task automatic motion_setting(input string text);
    real x, y, yaw;
    int lag;
    longint offset;
    logic [127:0] first;
`ifdef TB_NETLIST
    fail("stage_motion needs the apply stage's ports, which the netlist build does not keep");
`endif
    x = word_real(text, 1);
    y = word_real(text, 2);
    yaw = word_real(text, 3);
    first = interferometer.frames.size() > 0 ? interferometer.frames[0] : '1;
    checks++;
    if (first[111:24] != '0) fail("stage_motion needs a case without a STAGE line");
    for (int j = 0; j < MOTION_FRAMES; j++) begin
      real phase;
      phase = 2.0 * 3.14159265358979 * j / MOTION_FRAMES;
      motion_ex[j]  = longint'(256.0 * x * (0.8 * $sin(phase) + 0.2 * $sin(16.0 * phase + 1.0)));
      motion_ey[j]  = longint'(256.0 * y * (0.8 * $sin(phase + 2.0) + 0.2 * $sin(16.0 * phase + 3.0)));
      motion_yaw[j] = longint'(yaw * (0.8 * $sin(2.0 * phase + 0.5) + 0.2 * $sin(32.0 * phase)));
    end
    lag = plant == "motion_late" ? 25 : 0;
    offset = plant == "motion_offset" ? 256 : 0;
    if (lag != 0 || offset != 0) $display("plant %s: the interferometer sends another path", plant);
    interferometer.frames.delete();
    for (int j = 0; j < MOTION_FRAMES; j++) begin
      int k;
      k = (j + MOTION_FRAMES - lag) % MOTION_FRAMES;
      interferometer.frames.push_back(ifm_frame(j, motion_ex[k] + offset, motion_ey[k], motion_yaw[k]));
    end
    motion_on = 1'b1;
  endtask

  always @(interferometer.frames_sent) if (motion_on) frame_ends.push_back($realtime);

`ifndef TB_NETLIST
  always @(posedge dut.dac_sclk)
    if (motion_on && dut.apply.apply.take === 1'b1 && dut.apply.apply.in_word.kind != DAC_IDLE) begin
      take_words.push_back(dut.apply.apply.in_word);
      take_sx.push_back(longint'(dut.apply.apply.stage_sx));
      take_sy.push_back(longint'(dut.apply.apply.stage_sy));
      take_yaw.push_back(longint'(dut.apply.apply.stage_yaw));
      take_times.push_back($realtime);
    end
`endif

  // Whether take k's term is sample j's prediction for some d
  function automatic bit predicted(input int j, input int k);
    longint ex, ey, yaw, step_x, step_y, step_yaw;
    ex = motion_ex[j % MOTION_FRAMES];
    ey = motion_ey[j % MOTION_FRAMES];
    yaw = motion_yaw[j % MOTION_FRAMES];
    step_x = ex - motion_ex[(j - 1) % MOTION_FRAMES];
    step_y = ey - motion_ey[(j - 1) % MOTION_FRAMES];
    step_yaw = yaw - motion_yaw[(j - 1) % MOTION_FRAMES];
    for (longint d = 0; d <= 255; d++) begin
      longint scale;
      scale = d * 5243;
      if (((ex + ((step_x * scale) >>> 16) + 128) >>> 8) == take_sx[k]
          && ((ey + ((step_y * scale) >>> 16) + 128) >>> 8) == take_sy[k]
          && yaw + ((step_yaw * scale) >>> 16) == take_yaw[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] moved(input logic [63:0] word, input int k);
    dac_word_t value;
    longint x, y, rx, ry;
    value = word;
    if (value.kind != DAC_SHOT && value.kind != DAC_SUBFIELD) return word;
    x = longint'(value.x);
    y = longint'(value.y);
    rx = (take_yaw[k] * y + (64'sd1 <<< 31)) >>> 32;
    ry = (take_yaw[k] * x + (64'sd1 <<< 31)) >>> 32;
    value.x = 18'(x + take_sx[k] - rx);
    value.y = 18'(y + take_sy[k] + ry);
    return value;
  endfunction

  // Before the first pass is compared, expected.hex is moved word by word
  task automatic motion_check();
    int      newest;
    int      count;
    longint  low_sx, high_sx, low_sy, high_sy, low_yaw, high_yaw;
    realtime youngest, oldest;
    newest = 0;
    count = 0;
    youngest = AGE_LIMIT;
    oldest = 0;
    for (int k = 0; k < take_words.size() && k < expected.size(); k++) begin
      realtime arrived;
      bit found;
      checks++;
      if (take_words[k] !== expected[k]) begin
        fail($sformatf("word %0d is %h before the stage term, expected %h", k, take_words[k], expected[k]));
        continue;
      end
      if (k >= dac_receiver.words.size()) break;
      arrived = dac_receiver.word_times[k];
      while (newest + 1 < frame_ends.size() && frame_ends[newest + 1] <= take_times[k]) newest++;
      found = 1'b0;
      checks++;
      for (int j = newest; j >= 1 && frame_ends[j - 1] > arrived - AGE_LIMIT && !found; j--)
        if (predicted(j, k)) begin
          found = 1'b1;
          if (arrived - frame_ends[j - 1] < youngest) youngest = arrived - frame_ends[j - 1];
          if (arrived - frame_ends[j - 1] > oldest) oldest = arrived - frame_ends[j - 1];
        end
      if (!found) fail($sformatf("word %0d took the term sx %0d, sy %0d, yaw %0d, which no pair of samples less than %0.0f ns old predicts",
                                 k, take_sx[k], take_sy[k], take_yaw[k], AGE_LIMIT / 1ns));
      if (count == 0 || take_sx[k] < low_sx) low_sx = take_sx[k];
      if (count == 0 || take_sx[k] > high_sx) high_sx = take_sx[k];
      if (count == 0 || take_sy[k] < low_sy) low_sy = take_sy[k];
      if (count == 0 || take_sy[k] > high_sy) high_sy = take_sy[k];
      if (count == 0 || take_yaw[k] < low_yaw) low_yaw = take_yaw[k];
      if (count == 0 || take_yaw[k] > high_yaw) high_yaw = take_yaw[k];
      count++;
      expected[k] = moved(expected[k], k);
    end
    // A path that does not move would leave the terms of the stationary check
    checks++;
    if (count == 0 || high_sx - low_sx < 2 || high_sy - low_sy < 2 || high_yaw == low_yaw)
      fail($sformatf("the stage did not move: %0d terms, sx %0d to %0d, sy %0d to %0d, yaw %0d to %0d",
                     count, low_sx, high_sx, low_sy, high_sy, low_yaw, high_yaw));
    $display("tb_top %s: stage motion, %0d words moved, sx %0d to %0d, sy %0d to %0d, yaw %0d to %0d, older sample %0.0f to %0.0f ns old at the receiver",
             case_name, count, low_sx, high_sx, low_sy, high_sy, low_yaw, high_yaw, youngest / 1ns, oldest / 1ns);
  endtask

  initial begin
    bit ok;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("case_dir=%s", case_dir)) begin
      $display("tb_top: FAIL, +case and +case_dir are required");
      $fatal(1, "tb_top: no case");
    end
    case_name = case_path;
    for (int i = case_path.len() - 1; i >= 0; i--) if (case_path[i] == "/") begin
      case_name = case_path.substr(i + 1, case_path.len() - 1);
      break;
    end
    xcheck_only = $test$plusargs("xcheck");
    rates_on = $test$plusargs("rates");

    // Inputs
    read_case(ok);
    if (ok) read_expected({case_dir, "/expected.hex"}, ok);
    if (ok) shot_sender.load({case_dir, "/shots.hex"}, ok);
    if (!ok) fail("shots.hex missing or empty");
    if (ok) interferometer.load({case_dir, "/ifm.hex"}, ok);
    if (!ok) fail("ifm.hex missing or empty");
    if (ok) sram.load({case_dir, "/tables.hex"}, ok);
    if (!ok) fail("tables.hex missing or empty");
    if (errors != 0) finish();

    foreach (directives[i]) begin
      if (!is_event(directives[i])) apply_setting(directives[i]);
      else if (event_count < 4) begin
        event_lines[event_count] = directives[i];
        event_count++;
      end else fail("more than four events in one case");
    end
    check_ring_limit();

`ifdef TB_PRODUCTION
    timeout += PHY_RESET_TIME;
`endif
    fork
      begin
        #(timeout);
        fail($sformatf("time-out after %0t, %0d of %0d words received", timeout,
                       dac_receiver.words.size() - pass_start, expected.size()));
        compare_pass(pass_start, expected.size(), 1'b0);
        finish();
      end
    join_none

    // Power-up
    #(1us);
    board_reset_n = 1'b1;

    if (xcheck_only) begin
      wait (dut.sys_reset === 1'b0 && dut.dac_reset === 1'b0);
      check_unknown_outputs();
      finish();
    end

    wait (dut.sys_reset === 1'b0 && dut.loop_reset === 1'b0 && dut.dac_reset === 1'b0);
`ifdef TB_PRODUCTION
    // Only a netlist with the production PHY reset may pass this build
    wait (phy_reset_n === 1'b1);
    checks++;
    $display("%t PHY reset released after %0d sys_clk cycles", $realtime, phy_reset_counted);
    if (phy_reset_counted < PHY_RESET_CYCLES || phy_reset_counted > PHY_RESET_CYCLES + 4)
      fail($sformatf("the PHY reset lasted %0d sys_clk cycles, not %0d", phy_reset_counted, PHY_RESET_CYCLES));
`endif
`ifndef TB_FOUR_STATE
    if (use_network) host.wait_link();
`endif
    register_read(R_ID, value);
    checks++;
    if (value != 32'h4653_4301) fail($sformatf("ID reads %h", value));

    if (boot_mode == "silent") silent_host();
    if (boot_mode == "key_before_version" || boot_mode == "key_before_read") boot_key_order();
    else begin
      confirm_boot();
      boot_confirm_edge = osc_edges;
    end
    configure();
    start_job();

    wait (`TB_LOCKED === 1'b1 && dac_receiver.locked);
`ifdef TB_NETLIST
    $display("%t shot link locked", $realtime);
`else
    $display("%t shot link locked, %0d training starts", $realtime, dut.link_state.shot_count[LINK_TRAINING]);
`endif
    if (capture_before_mode != "") capture_before_traffic();
    if (link_check) link_registers_at_start();
    restart_checks_before_traffic();
    if (restart_kind != "") begin
      run_restart_case();
      finish();
    end
    shot_sender.sending = 1'b1;

    events_armed = 1'b1;

    // First pass
    if (first_marker < 0 && !injected) begin
      wait (dac_receiver.words.size() >= expected.size() || injected || recover_after);
    end
    wait (control_pending == 0);
    wait (shot_sender.stream_done);
    wait_quiet(20us);
    wait (beam_events_running == 0);
    if (motion_on) motion_check();
    compare_pass(0, expected.size(), first_marker < 0 && !injected);
    if (age_limit_at > 0) check_age_limit_word();

    // Faults must be latched, and the beam must stop, after a marker or an injected fault
    if (first_marker >= 0 || injected) begin
      register_read(R_FAULT, value);
      foreach (marker_bits[i]) begin
        checks++;
        if (!value[marker_bits[i]]) fail($sformatf("fault bit %0d not latched (FAULT %06h)", marker_bits[i], value));
      end
      if (injected) begin
        checks++;
        if (!value[injected_bit]) fail($sformatf("fault bit %0d not latched (FAULT %06h)", injected_bit, value));
      end
      checks++;
      if (beam.toggling()) fail("beam enable still toggles with a fault latched");
      check_fault_registers(value);
    end else begin
      checks++;
      if (!beam.toggling()) fail("beam enable does not toggle at the end of a clean run");
    end

    if (capture_arms > 0) check_capture();

    if (idle_withdrawal) withdraw_between_jobs();
    if (recover_requested) begin
      recover_domain = "the withdrawn beam request";
      recover_after = 1'b1;
    end

    if (high_water_check) check_high_water();
    if (reassign_wanted >= 0) check_close_reassign();
    if (next_mask != "") run_next_mask();

    // Second pass after a domain reset: recover as the host does and run the case again
    if (motion_on && (recover_after || next_mask != "")) fail("stage_motion checks one pass only");
    if (recover_after) begin
      $display("%t recovery after %s", $realtime, recover_domain);
      wait (`TB_LOCKED === 1'b1 && dac_receiver.locked);
      // A sys_clk reset returns the registers to their reset values, so the
      // host writes the configuration again before the job start.
      configure();
      start_job();
      wait_quiet(10us);
      pass_start = dac_receiver.words.size();
      pass_started_at = $realtime;
      injected = 1'b0;
      injected_bound = LATCH_BOUND;
      withdrawn = 1'b0;
      first_marker = -1;
      latch_seen = 1'b0;
      shot_sender.restart();
      wait (dac_receiver.words.size() >= pass_start + expected.size());
      wait (shot_sender.stream_done);
      wait_quiet(10us);
      compare_pass(pass_start, expected.size(), 1'b1);
      checks++;
      if (!beam.toggling()) fail("beam enable does not toggle after the recovery");
      if (restart.armed) check_serializer_restart();
    end

    if (link_check) check_link_block("after the last pass");

    checks++;
    if (sram.contentions != 0 || sram.illegal_controls != 0 || sram.unknown_write_data != 0)
      fail($sformatf("SRAM bus: %0d contentions, %0d illegal controls, %0d unknown write words",
                     sram.contentions, sram.illegal_controls, sram.unknown_write_data));
    checks++;
    if (shot_sender.records_in_hold > 128 * (shot_sender.hold_edges + 1))
      fail($sformatf("sender sent %0d records under hold", shot_sender.records_in_hold));
    $display("tb_top %s: %0d records sent, %0d under hold, %0d hold edges, %0d SRAM reads, %0d writes, %0d link fragments",
             case_name, shot_sender.records_sent, shot_sender.records_in_hold, shot_sender.hold_edges,
             sram.reads, sram.writes, fragments);
    if (boot_mode == "confirm") boot_watch();
    finish();
  end

  // PHY management and configuration flash
  // Each test of the control unit named by a directive runs once the host
  // setup has written the beam request, beside the lock wait and the
  // traffic. The first pass is compared only after all of them are done.
  localparam logic [15:0] R_FLASH_ADDRESS = 16'h040;
  localparam logic [15:0] R_FLASH_COMMAND = 16'h044;
  localparam logic [15:0] R_FLASH_STATUS  = 16'h048;
  localparam logic [15:0] R_FLASH_ID      = 16'h04C;
  localparam logic [15:0] R_MDIO_COMMAND  = 16'h050;
  localparam logic [15:0] R_MDIO_STATUS   = 16'h054;
  localparam logic [15:0] R_FLASH_BUFFER  = 16'h200;

  localparam logic [3:0] FLASH_READ_ID = 1, FLASH_ERASE = 2, FLASH_PROGRAM = 3, FLASH_READ_PAGE = 4,
                         FLASH_VERIFY = 5, FLASH_RECONFIGURE = 6;
  localparam logic [15:0] RECONFIGURE_KEY = 16'hB007;

  localparam int PHY_ADDRESS = 1;
  localparam int PHY_BMSR = 1, PHY_ID1 = 2, PHY_ID2 = 3, PHY_VENDOR = 16, PHY_INT_ENABLE = 18, PHY_INT_STATUS = 19;

  wire flash_sclk;

  assign flash_sclk = `TB_FLASH_SCLK;

  mdio_phy  phy (.mdc, .mdio, .reset_n(phy_reset_n), .int_n(phy_int_n));
  spi_flash flash (.cs_n(flash_cs_n), .sclk(flash_sclk), .mosi(flash_mosi), .miso(flash_miso));

  // Both ends must never drive MDIO together
  int mdio_contentions = 0;

  always @(posedge `TB_SYS_CLK) if (dut.mdio_oe === 1'b1 && phy.driving) mdio_contentions++;

  // reconfig_n may fall only after the host has seen every page verify
  bit reconfigure_allowed = 1'b0;
  bit reconfigure_seen = 1'b0;

  always @(negedge reconfig_n) if (board_reset_n) begin
    reconfigure_seen = 1'b1;
    checks++;
    if (!reconfigure_allowed && boot_mode != "silent")
      fail($sformatf("reconfig_n asserted at osc_clk edge %0d without a good verify of the update", osc_edges));
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // One MDIO frame, waited for
  task automatic mdio_frame(input bit write, input int phy_address, input int register_address,
                            input logic [15:0] data, output logic [31:0] status);
    register_write(R_MDIO_COMMAND, {1'b1, 4'h0, write, phy_address[4:0], register_address[4:0], data});
    #(20us);
    register_read(R_MDIO_STATUS, status);
    while (status[16]) begin
      #(1us);
      register_read(R_MDIO_STATUS, status);
    end
  endtask

  task automatic mdio_test();
    logic [31:0] status;
    logic [31:0] command;
    int reads_before;

    register_read(R_MDIO_STATUS, status);
    check(status[18:16] == 3'b000, $sformatf("MDIO_STATUS %h at the start", status));

    // Identity and status of the strapped PHY
    mdio_frame(1'b0, PHY_ADDRESS, PHY_ID1, 16'h0, status);
    check(status[17:0] == {2'b00, phy.ID1}, $sformatf("PHYID1 read gave MDIO_STATUS %h", status));
    mdio_frame(1'b0, PHY_ADDRESS, PHY_ID2, 16'h0, status);
    check(status[17:0] == {2'b00, phy.ID2}, $sformatf("PHYID2 read gave MDIO_STATUS %h", status));
    mdio_frame(1'b0, PHY_ADDRESS, PHY_BMSR, 16'h0, status);
    check(status[17:0] == {2'b00, 16'h796D}, $sformatf("BMSR read gave MDIO_STATUS %h", status));

    // Write and read back
    mdio_frame(1'b1, PHY_ADDRESS, PHY_VENDOR, 16'hA5C3, status);
    check(phy.registers[PHY_VENDOR] == 16'hA5C3, $sformatf("vendor register holds %h", phy.registers[PHY_VENDOR]));
    register_read(R_MDIO_COMMAND, command);
    check(command == {5'h0, 1'b1, 5'(PHY_ADDRESS), 5'(PHY_VENDOR), 16'hA5C3},
          $sformatf("MDIO_COMMAND reads %h after the write", command));
    mdio_frame(1'b0, PHY_ADDRESS, PHY_VENDOR, 16'h0, status);
    check(status[17:0] == {2'b00, 16'hA5C3}, $sformatf("vendor register read back as MDIO_STATUS %h", status));

    // No PHY at another address
    mdio_frame(1'b0, 7, PHY_ID1, 16'h0, status);
    check(status[17:0] == {2'b10, 16'hFFFF}, $sformatf("read at PHY address 7 gave MDIO_STATUS %h", status));

    // A command written while a frame runs is dropped
    reads_before = phy.reads;
    register_write(R_MDIO_COMMAND, {1'b1, 4'h0, 1'b0, 5'(PHY_ADDRESS), 5'(PHY_ID2), 16'h0});
    mdio_frame(1'b0, PHY_ADDRESS, PHY_BMSR, 16'h0, status);
    check(status[17:0] == {2'b00, phy.ID2} && phy.reads == reads_before + 1,
          $sformatf("second command while busy: MDIO_STATUS %h, %0d PHY reads", status, phy.reads - reads_before));

    // The interrupt bit follows phy_int_n, which the PHY releases when its
    // interrupt status is read
    mdio_frame(1'b1, PHY_ADDRESS, PHY_INT_ENABLE, 16'h0004, status);
    phy.raise_interrupt(16'h0004);
    #(200ns);
    register_read(R_MDIO_STATUS, status);
    check(phy_int_n === 1'b0 && status[18], $sformatf("phy_int_n %b, MDIO_STATUS %h with the interrupt raised", phy_int_n, status));
    mdio_frame(1'b0, PHY_ADDRESS, PHY_INT_STATUS, 16'h0, status);
    check(status[15:0] == 16'h0004, $sformatf("interrupt status read as %h", status[15:0]));
    #(200ns);
    register_read(R_MDIO_STATUS, status);
    check(phy_int_n === 1'b1 && !status[18], $sformatf("phy_int_n %b, MDIO_STATUS %h after the read", phy_int_n, status));

    check(phy.errors == 0, $sformatf("%0d MDIO timing or frame errors at the PHY", phy.errors));
    check(mdio_contentions == 0, $sformatf("MDIO driven by both ends in %0d cycles", mdio_contentions));
    check(phy.frames_for_others == 1, $sformatf("%0d frames for other addresses", phy.frames_for_others));
    $display("%t MDIO test done, %0d reads and %0d writes at the PHY", $realtime, phy.reads, phy.writes);
  endtask

  // Flash commands through the registers
  function automatic logic [31:0] image_word(input int page, input int index);
    return 32'h9E37_79B9 * (page * 64 + index + 1);
  endfunction

  task automatic fill_buffer(input int page, input int bad_word);
    for (int i = 0; i < 64; i++)
      register_write(R_FLASH_BUFFER + 16'(4 * i), image_word(page, i) ^ (i == bad_word ? 32'h0000_0100 : 32'h0));
  endtask

  task automatic flash_command(input logic [3:0] command, input logic [23:0] address, output logic [31:0] status);
    register_write(R_FLASH_ADDRESS, {8'h0, address});
    register_write(R_FLASH_COMMAND, {(command == FLASH_RECONFIGURE ? RECONFIGURE_KEY : 16'h0), 12'h0, command});
    register_read(R_FLASH_STATUS, status);
    while (status[0] && command != FLASH_RECONFIGURE) begin
      #(1us);
      register_read(R_FLASH_STATUS, status);
    end
  endtask

  // Boot confirm
  // The host reads VERSION and one flash page and then writes the key,
  // after every configuration and before its first job start.
  task automatic confirm_boot();
    logic [31:0] status;
    realtime started;
    started = $realtime;
    if (use_network) begin
`ifndef TB_FOUR_STATE
      bit ok;
      host.confirm_boot(ok);
      if (!ok) fail("the host's boot confirm got no reply or a failed flash READ");
`endif
    end else begin
      register_read(R_VERSION, status);
      flash_command(FLASH_READ_PAGE, 24'h0, status);
      check(status[4] && !status[0], $sformatf("flash READ for the boot confirm: FLASH_STATUS %02h", status[5:0]));
      register_write(R_BOOT_CONFIRM, 32'hC0DE_0000);
    end
`ifndef TB_NETLIST
    repeat (8) @(posedge `TB_SYS_CLK);
    check(`TB_CONTROL.boot_status == 5'b01101,
          $sformatf("BOOT_CONFIRM bits %05b after the confirm", `TB_CONTROL.boot_status));
`endif
    $display("%t boot confirmed in %0t", $realtime, $realtime - started);
  endtask

  // Status bits: [0] busy, [1] refused, [2] verify error, [3] time-out, [4] done, [5] verified
  task automatic expect_status(input logic [31:0] status, input logic [5:0] bits, input string what);
    check(status[5:0] == bits, $sformatf("%s: FLASH_STATUS %02h, expected %02h", what, status[5:0], bits));
  endtask

  task automatic compare_buffer(input int page, input bit golden, input int flash_address, input string what);
    logic [31:0] word, want;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      register_read(R_FLASH_BUFFER + 16'(4 * i), word);
      want = golden ? {flash.initial_byte(flash_address + 4 * i), flash.initial_byte(flash_address + 4 * i + 1),
                       flash.initial_byte(flash_address + 4 * i + 2), flash.initial_byte(flash_address + 4 * i + 3)}
                    : image_word(page, i);
      if (word != want) mismatches++;
    end
    check(mismatches == 0, $sformatf("%s: %0d of 64 buffer words differ", what, mismatches));
  endtask

  task automatic flash_model_checks();
    check(flash.golden_intact() && flash.golden_commands == 0,
          $sformatf("golden slot touched, %0d erase or program commands in refused ranges", flash.golden_commands));
    check(flash.errors == 0, $sformatf("%0d SPI timing or protocol errors at the flash", flash.errors));
  endtask

  // Refused erases and programs leave the chip select high
  task automatic golden_refusals();
    int refused_addresses [4] = '{32'h40_0000, 32'h7F_FF00, 32'hC0_0000, 32'hFF_FF00};
    logic [31:0] status;
    int selects;
    selects = flash.selects;
    foreach (refused_addresses[i]) begin
      flash_command(FLASH_ERASE, refused_addresses[i][23:0], status);
      expect_status(status, 6'b000010, $sformatf("erase at %06h", refused_addresses[i]));
      flash_command(FLASH_PROGRAM, refused_addresses[i][23:0], status);
      expect_status(status, 6'b000010, $sformatf("program at %06h", refused_addresses[i]));
    end
    check(flash.selects == selects, $sformatf("%0d chip selects during refused commands", flash.selects - selects));
  endtask

  // Update image of one or more pages at the start of the update slot, page k at k * 256
  task automatic flash_update_test(input int page_count);
    logic [31:0] status;
    logic [31:0] value;
    int last;

    last = (page_count < 1 ? 1 : page_count) - 1;

    flash_command(FLASH_READ_ID, 24'h0, status);
    register_read(R_FLASH_ID, value);
    check(value == 32'h00EF_4018, $sformatf("FLASH_ID %h", value));

    flash_command(FLASH_RECONFIGURE, 24'h0, status);
    expect_status(status, 6'b000010, "reconfiguration before any verify");

    // Erase, program with read-back, read the last page back over the bus
    flash_command(FLASH_ERASE, 24'h00_0000, status);
    expect_status(status, 6'b010000, "erase of the first update sector");
    for (int k = 0; k <= last; k++) begin
      fill_buffer(k, -1);
      flash_command(FLASH_PROGRAM, 24'(k * 256), status);
      expect_status(status, 6'b010000, $sformatf("program at %06h", k * 256));
    end
    flash_command(FLASH_READ_PAGE, 24'(last * 256), status);
    expect_status(status, 6'b010000, "read of the last page");
    compare_buffer(last, 1'b0, last * 256, "update page read back");

    // Reconfiguration waits for a passing verify
    flash_command(FLASH_RECONFIGURE, 24'h0, status);
    expect_status(status, 6'b000010, "reconfiguration after program, before verify");
    fill_buffer(0, 5);
    flash_command(FLASH_VERIFY, 24'h00_0000, status);
    expect_status(status, 6'b010100, "verify against a buffer with one bad word");
    flash_command(FLASH_RECONFIGURE, 24'h0, status);
    expect_status(status, 6'b000010, "reconfiguration after a failed verify");

    for (int k = 0; k <= last; k++) begin
      fill_buffer(k, -1);
      flash_command(FLASH_VERIFY, 24'(k * 256), status);
      expect_status(status, 6'b110000, $sformatf("verify at %06h", k * 256));
    end
    for (int i = 0; i < 256; i++) begin
      logic [31:0] word;
      word = image_word(0, i / 4);
      if (flash.read_byte(i) != word[31 - 8 * (i % 4) -: 8]) begin
        fail($sformatf("flash byte %06h differs from the image", i));
        break;
      end
    end
    flash_model_checks();

    // The request is held for 2^17 sys_clk cycles, longer than we watch
    reconfigure_allowed = 1'b1;
    flash_command(FLASH_RECONFIGURE, 24'h0, status);
    check(status[0], $sformatf("FLASH_STATUS %02h after the reconfiguration request", status[5:0]));
    #(10us);
    check(reconfigure_seen && reconfig_n === 1'b0, $sformatf("reconfig_n %b 10 us after the request", reconfig_n));
    $display("%t flash update test done, %0d erases and %0d programs at the flash", $realtime, flash.erases, flash.programs);
  endtask

  // A sys_clk reset in the middle of a page program
  task automatic flash_reset_test();
    logic [31:0] status;
    logic [31:0] value;

    golden_refusals();

    flash_command(FLASH_ERASE, 24'h01_0000, status);
    expect_status(status, 6'b010000, "erase of an update sector");
    fill_buffer(2, -1);
    register_write(R_FLASH_ADDRESS, 32'h0001_0000);
    register_write(R_FLASH_COMMAND, {28'h0, FLASH_PROGRAM});
    wait (flash.cs_n === 1'b0 && flash.opcode == 8'h02 && flash.byte_count >= 104);
    $display("%t sys domain reset in the middle of a page program", $realtime);
    domain_reset("sys", 3);
    access_after_reset("sys");
    recover_domain = "the sys reset";
    recover_after = 1'b1;

    check(flash_cs_n === 1'b1 && flash.aborted == 1, $sformatf("flash_cs_n %b, %0d aborted programs", flash_cs_n, flash.aborted));
    register_read(R_FLASH_STATUS, status);
    expect_status(status, 6'b000000, "after the reset");
    flash_command(FLASH_READ_ID, 24'h0, status);
    register_read(R_FLASH_ID, value);
    check(status[4] && value == 32'h00EF_4018, $sformatf("first command after the reset: FLASH_ID %h", value));
    flash_command(FLASH_RECONFIGURE, 24'h0, status);
    expect_status(status, 6'b000010, "reconfiguration after the interrupted update");

    flash_command(FLASH_READ_PAGE, 24'h40_0000, status);
    expect_status(status, 6'b010000, "read of the first golden page");
    compare_buffer(0, 1'b1, 32'h40_0000, "golden page read back");
    flash_model_checks();
    $display("%t flash reset test done", $realtime);
  endtask

  initial begin
    wait (`TB_BEAM_ENABLE_BIT === 1'b1);
    foreach (control_tests[i]) begin
      $display("%t control test %s", $realtime, control_tests[i]);
      case (directive_word(control_tests[i], 0))
        "mdio":         mdio_test();
        "flash_update": flash_update_test(word_int(control_tests[i], 1));
        "flash_reset":  flash_reset_test();
        default:        fail($sformatf("unknown control test %s", control_tests[i]));
      endcase
      control_pending--;
    end
  end


  // Boot confirm and its time-out (#tb boot MODE)
  // silent: the host configures, starts a job and asks for the beam, but
  // never confirms. No job may run, and reconfig_n must fall with the
  // osc_clk edge that ends the time-out or within BOOT_WINDOW edges after
  // it, and stay low.
  // confirm: the usual confirm, after which reconfig_n must stay high until
  // BOOT_WATCH edges past the time-out, counted from configuration, from the
  // confirm and from every sys_clk reset.
  // key_before_version, key_before_read: a key written before each condition
  // of the confirm, a wrong key and a key in the wrong half are refused, and
  // a job start in between is not taken, before the host confirms and runs
  // its job.
  localparam logic [15:0] R_STATUS    = 16'h00C;
  localparam logic [31:0] BOOT_KEY    = 32'hC0DE_0000;
  localparam longint      BOOT_WINDOW = 3;
  localparam longint      BOOT_WATCH  = 8192;

`ifndef TB_NETLIST
  always @(posedge dut.osc_clk) begin
    if (osc_edges == 0) osc_first_edge = $realtime;
    osc_last_edge = $realtime;
    osc_edges++;
  end

  always @(posedge dut.loop_clk) if (dut.job_start_loop === 1'b1) loop_job_starts++;
`endif

  always @(negedge reconfig_n) if (!reconfig_fell) begin
    reconfig_fell = 1'b1;
    reconfig_fall_edge = osc_edges;
    reconfig_fall_at = $realtime;
  end

  always @(posedge reconfig_n) if (reconfig_fell) reconfig_released = 1'b1;

  task automatic boot_setting(input string text);
    boot_mode = directive_word(text, 1);
`ifdef TB_NETLIST
    fail("the boot cases count osc_clk edges, which the netlist build does not keep");
`endif
    if (boot_mode != "silent" && boot_mode != "confirm" && boot_mode != "key_before_version"
        && boot_mode != "key_before_read")
      fail($sformatf("unknown boot mode: %s", text));
  endtask

  // BOOT_CONFIRM[4:0] as the host reads it, a microsecond after the last write
  task automatic expect_boot(input logic [4:0] bits, input string when);
    logic [31:0] value;
    #(1us);
    register_read(R_BOOT_CONFIRM, value);
    check(value[4:0] === bits, $sformatf("%s: BOOT_CONFIRM reads %02h, expected %02h", when, value[4:0], bits));
  endtask

  // Job starts and fault clears as the host's start-up sends them, none of
  // which may be taken
  task automatic unconfirmed_job_start(input string when, input int attempts);
    logic [31:0] status, faults;
    bit started;
    started = 1'b0;
    faults = '1;
    for (int attempt = 0; attempt < attempts && faults[F_POWER_UP]; attempt++) begin
      if (attempt > 0) #(5us);
      register_write(R_CONTROL, 32'h1);
      #(1us);
      register_read(R_STATUS, status);
      if (status[1]) started = 1'b1;
      register_write(R_CONTROL, 32'h2);
      register_read(R_FAULT, faults);
    end
    check(!started, $sformatf("%s: STATUS showed a job start taken before the confirm", when));
    check(faults[F_POWER_UP], $sformatf("%s: FAULT reads %07h, a fault clear taken before the confirm", when, faults));
    check(loop_job_starts == 0, $sformatf("%s: %0d job starts reached the loop before the confirm", when,
                                          loop_job_starts));
  endtask

  task automatic silent_host();
    realtime period, earliest, latest;
    configure();
    expect_boot(5'b00000, "silent host, before the time-out");
    unconfirmed_job_start("silent host", 40);
    register_write(R_CONTROL, 32'h4);
    shot_sender.sending = 1'b1;

    wait (reconfig_fell || osc_edges > BOOT_TIMEOUT_CYCLES + BOOT_WINDOW);
    period = (osc_last_edge - osc_first_edge) / real'(osc_edges - 1);
    earliest = osc_first_edge + (BOOT_TIMEOUT_CYCLES - 1) * period;
    latest = osc_first_edge + (BOOT_TIMEOUT_CYCLES + BOOT_WINDOW - 1) * period;
    checks++;
    if (!reconfig_fell)
      fail($sformatf("reconfig_n not asserted by osc_clk edge %0d (%0.3f us), the time-out is %0d cycles of %0.1f ps",
                     BOOT_TIMEOUT_CYCLES + BOOT_WINDOW, latest / 1us, BOOT_TIMEOUT_CYCLES, period));
    else if (reconfig_fall_edge < BOOT_TIMEOUT_CYCLES || reconfig_fall_at < earliest)
      fail($sformatf("reconfig_n asserted at osc_clk edge %0d (%0.3f us), before the time-out of %0d cycles (%0.3f us)",
                     reconfig_fall_edge, reconfig_fall_at / 1us, BOOT_TIMEOUT_CYCLES, earliest / 1us));
    else if (reconfig_fall_edge > BOOT_TIMEOUT_CYCLES + BOOT_WINDOW || reconfig_fall_at > latest)
      fail($sformatf("reconfig_n asserted at osc_clk edge %0d (%0.3f us), after the window that ends at edge %0d (%0.3f us)",
                     reconfig_fall_edge, reconfig_fall_at / 1us, BOOT_TIMEOUT_CYCLES + BOOT_WINDOW, latest / 1us));
    else $display("%t reconfig_n asserted at osc_clk edge %0d, time-out %0d cycles of %0.1f ps", $realtime,
                  reconfig_fall_edge, BOOT_TIMEOUT_CYCLES, period);

    #(10us);
    check(reconfig_n === 1'b0 && !reconfig_released, $sformatf("reconfig_n %b 10 us after the time-out, released %b",
                                                                 reconfig_n, reconfig_released));
    expect_boot(5'b10000, "silent host, after the time-out");
    check(last_rise == 0, $sformatf("beam enable rose at %0.3f us with no job started", last_rise / 1us));
    checks++;
    for (int i = 0; i < dac_receiver.words.size(); i++)
      if (is_job_word(dac_receiver.words[i])) begin
        fail($sformatf("word %0d is %h, a job word with no job started", i, dac_receiver.words[i]));
        break;
      end
    check(loop_job_starts == 0, $sformatf("%0d job starts reached the loop with no confirm", loop_job_starts));
    finish();
  endtask

  // The key before each condition, a wrong key, the key in [15:0], then the key
  task automatic boot_key_order();
    logic [31:0] value, status;
    if (boot_mode == "key_before_version") begin
      flash_command(FLASH_READ_PAGE, 24'h0, status);
      check(status[4] && !status[0], $sformatf("flash READ: FLASH_STATUS %02h", status[5:0]));
      register_write(R_BOOT_CONFIRM, BOOT_KEY);
      expect_boot(5'b01010, "key after a flash READ, before any VERSION read");
      unconfirmed_job_start("after the key refused for VERSION", 1);
      register_read(R_VERSION, value);
    end else begin
      register_read(R_VERSION, value);
      flash_command(FLASH_READ_ID, 24'h0, status);
      check(status[4] && !status[0], $sformatf("READ_ID: FLASH_STATUS %02h", status[5:0]));
      register_write(R_BOOT_CONFIRM, BOOT_KEY);
      expect_boot(5'b00110, "key after VERSION and READ_ID, before any flash READ");
      unconfirmed_job_start("after the key refused for the flash READ", 1);
      flash_command(FLASH_READ_PAGE, 24'h40_0000, status);
      check(status[4] && !status[0], $sformatf("flash READ of the golden slot: FLASH_STATUS %02h", status[5:0]));
    end
    register_write(R_BOOT_CONFIRM, 32'hC0DF_0000);
    expect_boot(5'b01110, "key C0DF");
    register_write(R_BOOT_CONFIRM, 32'h0000_C0DE);
    expect_boot(5'b01110, "key C0DE in [15:0]");
    unconfirmed_job_start("after the wrong keys", 1);
    register_write(R_BOOT_CONFIRM, BOOT_KEY);
    boot_confirm_edge = osc_edges;
    expect_boot(5'b01101, "key after VERSION and a flash READ");
  endtask

  // Through the time-out and past it
  task automatic boot_watch();
    longint last_start;
    last_start = boot_confirm_edge > sys_reset_edge ? boot_confirm_edge : sys_reset_edge;
    $display("%t watching reconfig_n to osc_clk edge %0d", $realtime, last_start + BOOT_TIMEOUT_CYCLES + BOOT_WINDOW + BOOT_WATCH);
    wait (osc_edges >= last_start + BOOT_TIMEOUT_CYCLES + BOOT_WINDOW + BOOT_WATCH);
    check(!reconfig_fell, $sformatf("reconfig_n asserted at osc_clk edge %0d by a confirmed image", reconfig_fall_edge));
    expect_boot(5'b01101, "confirmed, past the time-out");
    $display("%t reconfig_n high through osc_clk edge %0d, confirm at edge %0d, last sys_clk reset at edge %0d",
             $realtime, osc_edges, boot_confirm_edge, sys_reset_edge);
  endtask

  // ---------------------------------------------------------------------------
  // Job start and reset fault cases (#tb cut_job, #tb scrap_quiet, #tb reset_faults)
  // ---------------------------------------------------------------------------
  // Words already in the apply pipeline may still leave, blanked, after a job
  // start. They are out well within JOB_START_DRAIN, so any later word but
  // IDLE belongs to the scrapped job. JOB_START_QUIET is longer than the loop
  // needs to work through a whole cut job.
  localparam realtime JOB_START_DRAIN = 1us;
  localparam realtime JOB_START_QUIET = 20us;

  real     cut_times [$];
  realtime scrap_quiet = 0;
  int      reset_repeats = 0;

  // ==========================================================================
  // Restarts seen at the pins: status_led across clock stops, a PHY reset
  // from CONTROL[3], and the first DAC training frames after a DAC reset
  // (#tb status_clock_stop, #tb phy_reset_request N, #tb dac_training N,
  // #tb board_reset WORD US)
  // ==========================================================================

  bit status_stop_check = 1'b0;
  int phy_requests = 0;
  int dac_training_wanted = 0;

  task automatic restart_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    restart_kind = verb;
    if (verb == "cut_job") begin
      for (int n = 1; directive_word(text, n) != ""; n++) cut_times.push_back(word_real(text, n));
      if (cut_times.size() == 0) fail("cut_job needs one or more cut times in us");
    end else if (verb == "scrap_quiet") begin
      scrap_quiet = word_int(text, 1) * 1us;
      if (next_mask == "") fail("scrap_quiet needs #tb next_mask, written before it, for the new job");
    end else begin
      restart_kind = {verb, " ", directive_word(text, 1)};
      reset_repeats = word_int(text, 2);
      if (directive_word(text, 1) != "ref_stop" && directive_word(text, 1) != "board_reset"
          && directive_word(text, 1) != "ref_ifm_stop" || reset_repeats < 1)
        fail($sformatf("reset_faults takes ref_stop, ref_ifm_stop or board_reset and a repeat count: %s", text));
    end
  endtask

  function automatic string fault_names(input logic [31:0] faults);
    string names [26] = '{"SHOT_CRC", "SHOT_SEQUENCE", "SHOT_FORMAT", "SHOT_RESET", "IFM_LINK", "IFM_RESET",
                          "HEADER", "TABLE_RANGE", "TABLE_PARITY", "TABLE_CHECK", "TILE", "PIECE_PARITY",
                          "RING_OVERFLOW", "ROW_TAG", "QUEUE_OVERFLOW", "STALE", "RANGE", "LOOP_RESET",
                          "SRAM_RESET", "DAC_RESET", "POWER_UP", "CLOCK", "POISON", "REORDER",
                          "TABLE_RESERVED", "BEAM_WITHDRAWN"};
    string text;
    text = "";
    for (int i = 0; i < 26; i++)
      if (faults[i]) begin
        if (text != "") text = {text, "|"};
        text = {text, names[i]};
      end
    if (text == "") text = "none";
    return text;
  endfunction

  // Job start, one clear and the reads that must show it taken. The clear
  // follows 1 us later, as in start_job, because words that the job start
  // pushes out of the apply pipeline are blanked only by the latched fault.
  task automatic job_start_and_clear(input string when, output realtime started_at);
    logic [31:0] status, faults;
    register_write(R_CONTROL, 32'h1);
    started_at = control_write_at;
    #(1us);
    register_write(R_CONTROL, 32'h2);
    register_read(R_STATUS, status);
    register_read(R_FAULT, faults);
    $display("%t %s: STATUS %02h, FAULT %07h (%s) after the job start and one clear", $realtime, when,
             status[5:0], faults, fault_names(faults));
    check(status[1] === 1'b1, $sformatf("%s: STATUS reads %02h after the job start and clear, [1] clear, so the clear was refused",
                                        when, status[5:0]));
    check(faults == 0, $sformatf("%s: FAULT reads %07h (%s) after the first clear following the job start",
                                 when, faults, fault_names(faults)));
  endtask

  // Nothing of the scrapped job may reach the link, and no fault may latch,
  // while the loop stays idle after the job start
  task automatic check_after_job_start(input string when, input realtime started_at);
    logic [31:0] faults;
    int later;
    #(JOB_START_QUIET);
    later = 0;
    for (int k = 0; k < sent_words.size(); k++) begin
      logic [63:0] word;
      word = sent_words[k];
      if (sent_times[k] > started_at + JOB_START_DRAIN && word[63:62] != DAC_IDLE) begin
        if (later == 0)
          fail($sformatf("%s: word %h of the scrapped job handed to the link %0t after the job start",
                         when, word, sent_times[k] - started_at));
        later++;
      end
    end
    if (later > 0) $display("%t %s: %0d words handed to the link after the job start", $realtime, when, later);
    register_read(R_FAULT, faults);
    check(faults == 0, $sformatf("%s: FAULT reads %07h (%s) %0t after the job start and clear",
                                 when, faults, fault_names(faults), JOB_START_QUIET));
  endtask

  // Recover as the host must when the clear was refused, so a later step
  // still starts from a clean latch
  task automatic recover_if_faulted();
    logic [31:0] faults;
    register_read(R_FAULT, faults);
    if (faults != 0) begin
      $display("%t FAULT %07h, clearing until it reads zero before the next job", $realtime, faults);
      start_job();
      register_write(R_CONTROL, 32'h0);
    end
  endtask

  // One job from its first record, compared word for word with the model
  task automatic run_whole_job(input string when);
    logic [31:0] faults;
    register_write(R_CONTROL, 32'h4);
    note_beam_request();
    #(2us);
    check(beam.toggling(), $sformatf("%s: beam enable does not toggle after the beam request", when));
    pass_start = dac_receiver.words.size();
    pass_started_at = $realtime;
    injected = 1'b0;
    injected_bound = LATCH_BOUND;
    withdrawn = 1'b0;
    first_marker = -1;
    latch_seen = 1'b0;
    shot_sender.restart();
    shot_sender.sending = 1'b1;
    wait (dac_receiver.words.size() >= pass_start + expected.size());
    wait (shot_sender.stream_done);
    wait_quiet(10us);
    compare_pass(pass_start, expected.size(), 1'b1);
    register_read(R_FAULT, faults);
    check(faults == 0, $sformatf("%s: FAULT reads %07h (%s) after the new job", when, faults, fault_names(faults)));
    check(beam.toggling(), $sformatf("%s: beam enable does not toggle at the end of the new job", when));
    $display("%t %s: new job of %0d words exposed as the model", $realtime, when, expected.size());
  endtask

  // The job is cut CUT us after its first packet has been sent: the host
  // withdraws the beam request, the sender finishes its packet and then
  // idles. With the sender idle the host starts a job and clears once. The
  // same job is then sent again and must come out whole.
  task automatic cut_job_pass(input real cut_us);
    string when;
    realtime written, started_at;
    logic [31:0] faults;
    int packets, handed;
    when = $sformatf("cut at %0.1f us", cut_us);

    // Every job begins with a job start, which the beam request would refuse
    register_write(R_CONTROL, 32'h0);
    start_job();
    #(2us);

    pass_start = dac_receiver.words.size();
    pass_started_at = $realtime;
    injected = 1'b0;
    injected_bound = LATCH_BOUND;
    withdrawn = 1'b0;
    first_marker = -1;
    latch_seen = 1'b0;
    packets = shot_sender.packets_sent;
    shot_sender.restart();
    shot_sender.sending = 1'b1;
    wait (shot_sender.packets_sent > packets);
    #(cut_us * 1us);
    withdraw_request(written);
    withdrawn = 1'b1;
    withdrawn_at = written;
    note_injection(F_BEAM_WITHDRAWN);
    shot_sender.sending = 1'b0;
    wait (!shot_sender.in_packet);
    #(2us);
    check_pattern_stop(written);
    register_read(R_FAULT, faults);
    check(faults[F_BEAM_WITHDRAWN] === 1'b1, $sformatf("%s: F_BEAM_WITHDRAWN not latched before the job start (FAULT %07h)",
                                                       when, faults));

    // The loop must still hold work of the job when it is scrapped
    handed = 0;
    for (int k = 0; k < sent_words.size(); k++) if (sent_times[k] >= pass_started_at && is_job_word(sent_words[k])) handed++;
    $display("%t %s: %0d packets sent, %0d of %0d job words handed to the link, FAULT %07h (%s)", $realtime,
             when, shot_sender.packets_sent - packets, handed, expected.size(), faults, fault_names(faults));
    check(handed < expected.size(), $sformatf("%s: the whole job had left before the job start", when));

    job_start_and_clear(when, started_at);
    check_after_job_start(when, started_at);
    compare_pass(pass_start, expected.size(), 1'b0);
    recover_if_faulted();
    run_whole_job(when);
  endtask

  // A job with a header out of order stalls the loop. After SCRAP_QUIET of
  // quiet the host starts a job and clears once, and the next mask must come
  // out whole.
  task automatic scrap_quiet_pass();
    string when;
    realtime started_at;
    logic [31:0] faults;
    bit ok;
    when = "header fault";
    pass_start = dac_receiver.words.size();
    pass_started_at = $realtime;
    shot_sender.sending = 1'b1;
    wait (shot_sender.stream_done);
    #(scrap_quiet);
    register_read(R_FAULT, faults);
    $display("%t %s: FAULT %07h (%s), %0d words, %0t after the last packet", $realtime, when, faults,
             fault_names(faults), dac_receiver.words.size() - pass_start, scrap_quiet);
    check(faults[F_HEADER] === 1'b1, $sformatf("%s: F_HEADER not latched (FAULT %07h)", when, faults));
    compare_pass(pass_start, expected.size(), 1'b0);
    shot_sender.sending = 1'b0;

    job_start_and_clear(when, started_at);
    check_after_job_start(when, started_at);
    recover_if_faulted();

    // The next mask, as run_next_mask loads it
    expected.delete();
    marker_bits.delete();
    marker_words.delete();
    first_marker = -1;
    read_expected({case_dir, "/next/expected.hex"}, ok);
    if (first_marker >= 0) fail("the new mask must not hold faults");
`ifndef TB_FOUR_STATE
    shot_sender.stream.delete();
`endif
    if (ok) shot_sender.load({case_dir, "/next/shots.hex"}, ok);
    if (ok) sram.load({case_dir, "/next/tables.hex"}, ok);
    if (!ok) fail("files of the new mask missing or empty");
    else run_whole_job({when, ", new mask"});
  endtask

  // FAULT cleared, then a loss of PLL lock or a board reset. Once every
  // domain is out of reset, FAULT must hold each fault that the event latches.
  // ref_clk stops for 2 to 20 us. board_reset_n is low for 1 us, and from
  // one repeat to the next its edges move by RESET_PHASE_STEP against a
  // loop_clk edge that meets a sys_clk edge, so that the repeats cover the
  // 32 ns in which the two clocks line up again.
  localparam int RESET_PHASE_STEP_PS = 4000;

  // In ref_ifm_stop, ifm_clk stops 1 us into the loss of lock and runs again
  // 3 us later, so the interferometer domain is reset and released while
  // dac_sclk is stopped. ref_clk returns 3 to 8 us after ifm_clk.
  localparam realtime IFM_STOP_AFTER = 1us;
  localparam realtime IFM_STOP_LENGTH = 3us;
  localparam realtime PIN_WAIT_LIMIT = 500us;

  realtime sys_edge_at = 0;
  longint  dac_sclk_edges = 0;

  always @(posedge `TB_SYS_CLK) sys_edge_at = $realtime;
  always @(posedge dut.dac_sclk) dac_sclk_edges++;

  // Pins that the host watches across a loss of lock
  int pin_falls [3] = '{0, 0, 0};

  always @(negedge status_led[0]) pin_falls[0]++;
  always @(negedge phy_reset_n) pin_falls[1]++;
  always @(negedge status_led[2]) pin_falls[2]++;

  function automatic logic pin_level(input int pin);
    return pin == 0 ? status_led[0] : pin == 1 ? phy_reset_n : status_led[2];
  endfunction

  // The pins are sys_clk registers and keep their last level while ref_clk is
  // stopped, so a pin counts as back only once it has fallen and risen again.
  task automatic wait_pin_restart(input int pin, input int falls_before, input string when, input realtime since);
    string names [3] = '{"status_led[0]", "phy_reset_n", "status_led[2]"};
    while (!(pin_falls[pin] > falls_before && pin_level(pin) === 1'b1) && $realtime - since < PIN_WAIT_LIMIT) #(100ns);
    check(pin_falls[pin] > falls_before && pin_level(pin) === 1'b1,
          $sformatf("%s: %s %s %0t after ref_clk ran again", when, names[pin],
                    pin_falls[pin] > falls_before ? "not high again" : "never fell", PIN_WAIT_LIMIT));
  endtask

  // The loop_clk edge of the three in 32 ns that lies closest after a sys_clk edge
  task automatic wait_aligned_edge();
    realtime lag [3];
    int best;
    for (int i = 0; i < 3; i++) begin
      @(posedge dut.loop_clk);
      #(1ps);
      lag[i] = $realtime - 1ps - sys_edge_at;
    end
    best = 0;
    for (int i = 1; i < 3; i++) if (lag[i] < lag[best]) best = i;
    repeat (best + 1) @(posedge dut.loop_clk);
  endtask

  task automatic reset_fault_pass(input string kind, input int repeat_index);
    string when;
    logic [31:0] faults, required, count_before, count_after;
    realtime hold, phase, released, ifm_back;
    longint edges_at_stop;
    int falls_before [3];
    required = '0;
    required[F_LOOP_RESET] = 1'b1;
    required[F_SRAM_RESET] = 1'b1;
    required[F_DAC_RESET] = 1'b1;
    required[F_POWER_UP] = 1'b1;
    register_read(R_FAULT, faults);
    check(faults == 0, $sformatf("FAULT reads %07h before the %s", faults, kind));
    check(beam.toggling(), $sformatf("beam enable not toggling before the %s", kind));

    // All three links up, and the F_IFM_RESET count from zero
    // The loss of lock resets sys_clk, which zeroes every fault count, so the
    // count is cleared here as well to make the two reads comparable.
    if (kind == "ref_ifm_stop") begin
      released = $realtime;
      while (status_led[2:0] !== 3'b111 && $realtime - released < PIN_WAIT_LIMIT) #(100ns);
      check(status_led[2:0] === 3'b111, $sformatf("status_led reads %b before the %s, links not all up", status_led, kind));
      register_write(R_COUNTER_CLEAR, 32'h1);
      register_read(R_FAULT_COUNT0 + 16'(4 * F_IFM_RESET), count_before);
    end

    wait_aligned_edge();
    phase = ((repeat_index * RESET_PHASE_STEP_PS) % 32000) * 1ps;
    #(phase);
    if (kind == "ref_stop") begin
      // A loss of lock trips the watchdog
      required[F_CLOCK] = 1'b1;
      hold = reset_repeats > 1 ? 2us + repeat_index * 18us / (reset_repeats - 1) : 2us;
      when = $sformatf("ref_clk stop %0d of %0d, %0.1f us", repeat_index + 1, reset_repeats, hold / 1us);
      reference.running = 1'b0;
      #(hold);
      reference.running = 1'b1;
    end else if (kind == "ref_ifm_stop") begin
      required[F_CLOCK] = 1'b1;
      required[F_IFM_RESET] = 1'b1;
      hold = reset_repeats > 1 ? 3us + repeat_index * 5us / (reset_repeats - 1) : 3us;
      when = $sformatf("ifm_clk stop inside ref_clk stop %0d of %0d, ref_clk back %0.2f us after ifm_clk", repeat_index + 1,
                       reset_repeats, hold / 1us);
      foreach (pin_falls[pin]) falls_before[pin] = pin_falls[pin];
      reference.running = 1'b0;
      #(IFM_STOP_AFTER);
      edges_at_stop = dac_sclk_edges;
      interferometer.clock_running = 1'b0;
      #(IFM_STOP_LENGTH);
      check(dut.ifm_reset === 1'b1, $sformatf("%s: interferometer domain not in reset %0.1f us after ifm_clk stopped", when,
                                              IFM_STOP_LENGTH / 1us));
      interferometer.clock_running = 1'b1;
      ifm_back = $realtime;
      #(hold);
      check(dut.ifm_reset === 1'b0, $sformatf("%s: interferometer domain still in reset %0.2f us after ifm_clk ran again",
                                              when, hold / 1us));
      check(dac_sclk_edges == edges_at_stop,
            $sformatf("%s: %0d dac_sclk edges while ref_clk was stopped, so the domain reset was not inside the loss of lock",
                      when, dac_sclk_edges - edges_at_stop));
      reference.running = 1'b1;
    end else begin
      // A board reset resets the link domains as well
      required[F_SHOT_RESET] = 1'b1;
      required[F_IFM_RESET] = 1'b1;
      when = $sformatf("board reset %0d of %0d, %0.1f ns after an aligned loop_clk edge", repeat_index + 1,
                       reset_repeats, phase / 1ns);
      board_reset_n = 1'b0;
      #(1us);
      board_reset_n = 1'b1;
    end

    // Every domain out of reset
    released = $realtime;
    if (kind == "ref_ifm_stop") begin
      // As the host sees it: lock, the PHY reset, then the interferometer link
      for (int pin = 0; pin < 3; pin++) wait_pin_restart(pin, falls_before[pin], when, released);
      $display("%t %s: locked, PHY out of reset and interferometer link up %0t after ref_clk ran again (%0t after ifm_clk)",
               $realtime, when, $realtime - released, $realtime - ifm_back);
    end else begin
      wait (`TB_PLL_LOCK === 1'b1);
      wait (dut.sys_reset === 1'b0 && dut.loop_reset === 1'b0 && dut.sram_reset === 1'b0 && dut.dac_reset === 1'b0
            && dut.shot_reset === 1'b0 && dut.ifm_reset === 1'b0);
      $display("%t %s: every domain out of reset %0t after the event", $realtime, when, $realtime - released);
    end
    #(2us);
    register_read(R_FAULT, faults);
    $display("%t %s: FAULT %07h (%s)", $realtime, when, faults, fault_names(faults));
    check((faults & required) == required,
          $sformatf("%s: FAULT reads %07h (%s), missing %s", when, faults, fault_names(faults),
                    fault_names(required & ~faults)));
    if (kind == "ref_ifm_stop") begin
      register_read(R_FAULT_COUNT0 + 16'(4 * F_IFM_RESET), count_after);
      $display("%t %s: FAULT_COUNT%0d reads %0d, %0d before", $realtime, when, F_IFM_RESET, count_after, count_before);
      check(count_after > count_before, $sformatf("%s: FAULT_COUNT%0d reads %0d, %0d before, F_IFM_RESET not counted",
                                                  when, F_IFM_RESET, count_after, count_before));
    end

    // Recovery as after any reset, with the beam back on once the DAC link has trained
    configure();
    clear_until_zero(when);
    register_write(R_CONTROL, 32'h4);
    released = $realtime;
    for (int step = 0; step < 1000 && !beam.toggling(); step++) #(100ns);
    check(beam.toggling(), $sformatf("%s: beam enable does not toggle 100 us after the beam request", when));
    $display("%t %s: beam enable toggles %0t after the request", $realtime, when, $realtime - released);
  endtask

  // Job start and clear until FAULT reads zero, as start_job does, with the
  // time it took
  task automatic clear_until_zero(input string when);
    logic [31:0] faults;
    realtime started;
    int attempt;
    started = $realtime;
    faults = '1;
    for (attempt = 0; attempt < 100 && faults != 0; attempt++) begin
      if (attempt > 0) #(2us);
      register_write(R_CONTROL, 32'h1);
      register_write(R_CONTROL, 32'h2);
      register_read(R_FAULT, faults);
      if (faults != 0 && attempt % 10 == 0) $display("%t %s: FAULT %07h (%s) at clear %0d", $realtime, when, faults,
                                                     fault_names(faults), attempt + 1);
    end
    check(faults == 0, $sformatf("%s: FAULT reads %07h after %0d clears", when, faults, attempt));
    $display("%t %s: FAULT zero after %0d clears, %0t", $realtime, when, attempt, $realtime - started);
  endtask

  task automatic run_restart_case();
    if (restart_kind == "cut_job") foreach (cut_times[i]) cut_job_pass(cut_times[i]);
    else if (restart_kind == "scrap_quiet") scrap_quiet_pass();
    else begin
      for (int k = 0; k < reset_repeats; k++) reset_fault_pass(directive_word(restart_kind, 1), k);
      wait (`TB_LOCKED === 1'b1);
      run_whole_job("after the resets");
    end
    checks++;
    if (sram.contentions != 0 || sram.illegal_controls != 0 || sram.unknown_write_data != 0)
      fail($sformatf("SRAM bus: %0d contentions, %0d illegal controls, %0d unknown write words",
                     sram.contentions, sram.illegal_controls, sram.unknown_write_data));
  endtask

  task automatic pin_restart_setting(input string text);
    string verb;
    verb = directive_word(text, 0);
    if (verb == "status_clock_stop") status_stop_check = 1'b1;
    else if (verb == "phy_reset_request") phy_requests = word_int(text, 1);
    else dac_training_wanted = word_int(text, 1);
  endtask

  // Checks before the sender starts, each leaving the job started again
  task automatic restart_checks_before_traffic();
    if (status_stop_check) status_clock_stop();
    if (phy_requests > 0) phy_reset_requests();
  endtask

  // status_led across a stop of each link clock
  // The shot clock stops with the shot link trained. After STATUS_WAIT the
  // shot domain is in reset, SHOT_STATE reads down and status_led[1] must be
  // low, while [0] stays high and [3] shows any latched fault. The same is
  // done for the interferometer clock and status_led[2]. Both bits must come
  // back once their link has trained again.
  localparam realtime STATUS_WAIT = 5us;
  localparam realtime STATUS_RELOCK_LIMIT = 500us;

  task automatic status_expect(input int led, input bit level, input string when);
    logic [31:0] faults;
    register_read(R_FAULT, faults);
    #(100ns);
    check(status_led[led] === level, $sformatf("%s: status_led reads %b, bit %0d must be %0d", when, status_led, led, level));
    check(status_led[0] === 1'b1, $sformatf("%s: status_led reads %b with PLL_LR locked", when, status_led));
    if (faults != 0)
      check(status_led[3] === 1'b1, $sformatf("%s: status_led reads %b with FAULT %07h latched", when, status_led, faults));
  endtask

  int status_shot_drops = 0;

  always @(negedge `TB_LOCKED) status_shot_drops++;

  task automatic status_clock_stop();
    logic [31:0] value;
    realtime restarted;
    int drops;
`ifdef TB_NETLIST
    fail("status_clock_stop watches nets that the netlist build does not keep");
`else
    wait (`TB_LOCKED === 1'b1 && dut.ifm_link_up === 1'b1);
    #(1us);
    check(status_led === 4'b0111, $sformatf("status_led reads %b with both links trained and no fault, not 0111", status_led));

    // Shot link
    drops = status_shot_drops;
    shot_sender.clock_running = 1'b0;
    $display("%t status: shot_clk stopped, status_led %b", $realtime, status_led);
    #(STATUS_WAIT);
    read_link_state(0, value);
    check(value[1:0] === LINK_DOWN, $sformatf("SHOT_STATE reads %h %0.1f us after shot_clk stopped, not down", value,
                                              STATUS_WAIT / 1us));
    status_expect(1, 1'b0, $sformatf("%0.1f us after shot_clk stopped (SHOT_STATE %h)", STATUS_WAIT / 1us, value));
    shot_sender.clock_running = 1'b1;
    restarted = $realtime;
    while ((status_shot_drops == drops || `TB_LOCKED !== 1'b1) && $realtime - restarted < STATUS_RELOCK_LIMIT) #(1us);
    #(1us);
    check(status_shot_drops > drops && `TB_LOCKED === 1'b1,
          $sformatf("shot link not trained again %0.1f us after shot_clk ran again", STATUS_RELOCK_LIMIT / 1us));
    status_expect(1, 1'b1, "shot link trained again");

    // Interferometer
    interferometer.pause_next = 1'b1;
    wait (!interferometer.clock_running);
    $display("%t status: ifm_clk stopped, status_led %b", $realtime, status_led);
    #(STATUS_WAIT);
    read_link_state(1, value);
    check(value[1:0] === LINK_DOWN, $sformatf("IFM_STATE reads %h %0.1f us after ifm_clk stopped, not down", value,
                                              STATUS_WAIT / 1us));
    status_expect(2, 1'b0, $sformatf("%0.1f us after ifm_clk stopped (IFM_STATE %h)", STATUS_WAIT / 1us, value));
    interferometer.clock_running = 1'b1;
    restarted = $realtime;
    while (dut.ifm_link_up !== 1'b1 && $realtime - restarted < STATUS_RELOCK_LIMIT) #(1us);
    #(1us);
    check(dut.ifm_link_up === 1'b1, $sformatf("interferometer link not up %0.1f us after ifm_clk ran again",
                                              STATUS_RELOCK_LIMIT / 1us));
    status_expect(2, 1'b1, "interferometer link up again");

    // The faults of both stops cleared, and the job started again
    start_job();
    #(1us);
    check(status_led === 4'b0111, $sformatf("status_led reads %b after the faults were cleared, not 0111", status_led));
    $display("%t status: both clock stops done, status_led %b", $realtime, status_led);
`endif
  endtask

  // PHY reset from the host (#tb phy_reset_request N, over the network)
  // The host writes CONTROL = 0x8 once, without a retry, and then CONTROL =
  // 0x0. A PHY in reset passes no frame, so the second write reaches the
  // pins only if phy_reset_n is high by then. phy_reset_n must fall, stay
  // low for at least the PHY reset length of the build and rise again
  // within twice that length, and the host must then read ID and VERSION
  // and write CONTROL. This is done N times, and the job is started again.
  longint phy_request_cycles = 0;

`ifndef TB_NETLIST
`ifndef TB_PRODUCTION
  initial phy_request_cycles = dut.PHY_RESET_CYCLES;
`endif
`endif
  localparam realtime PHY_FALL_LIMIT = 20us;
  localparam realtime PHY_WAIT_LIMIT = 200us;

  longint phy_low_cycles = 0;

  always @(posedge `TB_SYS_CLK) if (dut.sys_reset === 1'b0 && phy_reset_n === 1'b0) phy_low_cycles++;

  // One WRITE request on the pins, without waiting for its reply
  task automatic phy_send_write(input logic [15:0] address, input logic [31:0] data);
`ifndef TB_FOUR_STATE
    logic [31:0] payload [$];
    host.sequence_number++;
    payload.push_back(host.sequence_number);
    payload.push_back({8'h02, 8'h00, 16'd1});
    payload.push_back({16'h0, address});
    payload.push_back(data);
    host.send_request(payload);
`endif
  endtask

  task automatic phy_reset_requests();
`ifndef TB_FOUR_STATE
    logic [31:0] value;
    bit ok;
    realtime sent;
    if (!use_network || phy_request_cycles == 0) begin
      fail("phy_reset_request needs #tb network and the RTL build");
      return;
    end
    for (int request = 1; request <= phy_requests; request++) begin
      phy_send_write(R_CONTROL, 32'h8);
      sent = $realtime;
      wait (phy_reset_n === 1'b0 || $realtime - sent > PHY_FALL_LIMIT);
      check(phy_reset_n === 1'b0, $sformatf("request %0d: phy_reset_n still high %0.1f us after WRITE CONTROL = 0x8",
                                            request, PHY_FALL_LIMIT / 1us));
      phy_low_cycles = 0;
      if (phy_reset_n === 1'b1) phy_send_write(R_CONTROL, 32'h0);
      else $display("%t phy reset request %0d: phy_reset_n low, the PHY drops WRITE CONTROL = 0x0", $realtime, request);
      sent = $realtime;
      while (phy_reset_n !== 1'b1 && $realtime - sent < PHY_WAIT_LIMIT) #(100ns);
      if (phy_reset_n !== 1'b1) begin
        fail($sformatf("request %0d: phy_reset_n still low %0.1f us after WRITE CONTROL = 0x8 (%0d sys_clk cycles, the reset of the build is %0d), the PHY reset does not end",
                       request, PHY_WAIT_LIMIT / 1us, phy_low_cycles, phy_request_cycles));
        host.read_register(R_VERSION, value, ok);
        check(ok, $sformatf("request %0d: no reply to a read of VERSION with phy_reset_n low", request));
        finish();
      end
      $display("%t phy reset request %0d: phy_reset_n low for %0d sys_clk cycles", $realtime, request, phy_low_cycles);
      check(phy_low_cycles >= phy_request_cycles && phy_low_cycles <= 2 * phy_request_cycles,
            $sformatf("request %0d: phy_reset_n low for %0d sys_clk cycles, not %0d to %0d", request, phy_low_cycles,
                      phy_request_cycles, 2 * phy_request_cycles));

      // The board answers again
      #(1us);
      host.read_register(R_ID, value, ok);
      check(ok && value == 32'h4653_4301, $sformatf("request %0d: read of ID after the PHY reset gave %s %h", request,
                                                   ok ? "" : "no reply,", value));
      host.read_register(R_VERSION, value, ok);
      check(ok, $sformatf("request %0d: no reply to a read of VERSION after the PHY reset", request));
      host.write_register(R_CONTROL, 32'h0, ok);
      check(ok, $sformatf("request %0d: no reply to WRITE CONTROL = 0x0 after the PHY reset", request));
      check(phy_reset_n === 1'b1, $sformatf("request %0d: phy_reset_n low again after WRITE CONTROL = 0x0", request));
      $display("%t phy reset request %0d: ID and VERSION read, CONTROL written, VERSION %h", $realtime, request, value);
    end
    start_job();
`endif
  endtask

  // First DAC training frames at the pins after every DAC reset
  // (#tb dac_training N, with N DAC resets in the case, power-up included)
  // From the release of dac_reset, the pairs must be low until the first
  // training cycle. The first UI with any pair high starts cycle 0 (pair 1
  // sends IDLE nibble 1, 0xB, whose first bit is 1), and from there each
  // beat of 4 UIs is compared for two frames: pair q carries nibble
  // (q - k) mod 16 of the IDLE word in cycle k, nibble 0 being bits 63:60.
  localparam logic [63:0] TRAIN_IDLE = {2'd0, DAC_IDLE_PATTERN};
  localparam int TRAIN_START_LIMIT = 64;
  localparam int TRAIN_CYCLES = 32;

  int dac_trainings_checked = 0;

  function automatic logic [3:0] train_nibble(input int pair, input int cycle);
    int n;
    n = ((pair - cycle) % 16 + 16) % 16;
    return TRAIN_IDLE[63 - 4 * n -: 4];
  endfunction

  // Training cycle whose pattern a beat carries, or -1
  // Pair q's beat is beat[4q+3:4q], first UI on top
  function automatic int train_cycle_of(input logic [59:0] beat);
    for (int k = 0; k < 16; k++) begin
      bit same;
      same = 1'b1;
      for (int q = 0; q < 15; q++) if (beat[4 * q +: 4] !== train_nibble(q, k)) same = 1'b0;
      if (same) return k;
    end
    return -1;
  endfunction

  // UIs since the release, kept outside the task because a queue local to
  // an automatic task crashes Icarus
  logic [14:0] train_ui [$];

  task automatic check_dac_training();
    logic [59:0] beat;
    logic [14:0] sample;
    realtime     released;
    int          start, first_bad, seen;
    string       cycles;
    released = $realtime;
    start = -1;
    train_ui.delete();
    while (start < 0 && train_ui.size() < 4 * TRAIN_START_LIMIT) begin
      @(dac_clk);
      #(1ns);
      if (dut.dac_reset !== 1'b0) return;
      train_ui.push_back(dac_data);
      if (dac_data !== 15'h0) start = train_ui.size() - 1;
    end
    dac_trainings_checked++;
    checks++;
    if (start < 0) begin
      fail($sformatf("DAC training after the reset released at %0.3f us: no pair left zero within %0d cycles",
                     released / 1us, TRAIN_START_LIMIT));
      return;
    end
    checks++;
    if ($isunknown(train_ui[start])) fail($sformatf("DAC pairs unknown after the reset released at %0.3f us", released / 1us));
    while (train_ui.size() < start + 4 * TRAIN_CYCLES) begin
      @(dac_clk);
      #(1ns);
      if (dut.dac_reset !== 1'b0) break;
      train_ui.push_back(dac_data);
    end

    // Cycle by cycle against the training pattern
    first_bad = -1;
    cycles = "";
    for (int c = 0; c < TRAIN_CYCLES; c++) begin
      for (int b = 0; b < 4; b++) begin
        sample = 'x;
        if (start + 4 * c + b < train_ui.size()) sample = train_ui[start + 4 * c + b];
        for (int q = 0; q < 15; q++) beat[4 * q + 3 - b] = sample[q];
      end
      seen = train_cycle_of(beat);
      if (c < 18 && seen < 0) cycles = {cycles, " ?"};
      else if (c < 18) cycles = {cycles, $sformatf(" %0d", seen)};
      checks++;
      if (seen != c % 16 && first_bad < 0) first_bad = c;
    end
    if (first_bad >= 0)
      fail($sformatf("DAC training after the reset released at %0.3f us: cycle %0d of frame %0d is not training cycle %0d, the cycles at the pins from the first are%s",
                     released / 1us, first_bad % 16, first_bad / 16, first_bad % 16, cycles));
    else $display("%t DAC training after the reset released at %0.3f us: frames 0 and 1 as specified, first cycle %0d UI after the release",
                  $realtime, released / 1us, start);
  endtask

  always @(negedge dut.dac_reset) if (dac_training_wanted > 0) check_dac_training();

  task automatic check_dac_training_count();
    if (dac_training_wanted > 0) begin
      checks++;
      if (dac_trainings_checked != dac_training_wanted)
        fail($sformatf("%0d DAC resets checked, the case has %0d", dac_trainings_checked, dac_training_wanted));
    end
  endtask

  // board_reset_n low for US once WORD words are out
  task automatic board_reset_pulse(input realtime length);
    note_injection(F_POWER_UP);
    $display("%t board_reset_n low for %0.1f us at word %0d", $realtime, length / 1us, dac_receiver.words.size() - pass_start);
    board_reset_n = 1'b0;
    #(length);
    board_reset_n = 1'b1;
    recover_domain = "the board reset";
    recover_after = 1'b1;
  endtask

endmodule
