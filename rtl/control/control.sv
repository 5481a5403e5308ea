// Control unit: Ethernet register access, fault supervision, clock watchdog,
// PHY management and configuration flash updates
module control
  import fsc_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC        = 48'h02_46_53_43_00_01,
  parameter logic [31:0] BOARD_IP         = 32'hC0_A8_01_32,
  parameter logic [15:0] UDP_PORT         = 16'd7301,
  parameter int          PHY_RESET_CYCLES = 1 << 21,
  parameter int          TXC_DELAY_TAPS   = 80,
  parameter int          RX_DELAY_TAPS    = 28,
  parameter int          MDC_DIVIDER      = 52
) (
  // Clocks and resets
  input  logic                  sys_clk,
  input  logic                  sys_reset,
  // second copy, for the flash updater beside the configuration pins
  input  logic                  flash_reset,
  input  logic                  osc_clk,
  input  logic                  osc_reset,
  input  logic                  dac_sclk,
  input  logic                  dac_reset,
  input  logic                  pll_locked,

  // Fault sources
  input  logic                  shot_sclk,
  input  logic [FAULT_BITS-1:0] shot_fault_pulse,
  input  logic [FAULT_BITS-1:0] ifm_fault_pulse,
  input  logic                  loop_clk,
  input  logic                  loop_reset,
  input  logic [FAULT_BITS-1:0] loop_fault_pulse,
  input  logic                  sram_clk,
  input  logic                  sram_reset,
  input  logic [FAULT_BITS-1:0] sram_fault_pulse,
  input  logic [FAULT_BITS-1:0] dac_fault_pulse,

  // Blanking
  output logic                  fault_latched,
  output logic                  beam_kill,

  // Configuration and commands, sys_clk
  output cfg_t                  cfg,
  output logic                  job_start,
  output logic                  beam_request,
  output logic                  tbl_switch_valid,
  output logic                  tbl_switch_bank,
  output logic [15:0]           tbl_switch_stripe,

  // SRAM host port, sys_clk
  output logic                  tblw_valid,
  input  logic                  tblw_ready,
  output logic [19:0]           tblw_addr,
  output logic [31:0]           tblw_data,
  output logic                  tblr_valid,
  input  logic                  tblr_ready,
  output logic [19:0]           tblr_addr,
  input  logic                  tblr_rsp_valid,
  input  logic [31:0]           tblr_rsp_data,
  input  logic                  tblr_rsp_perr,

  // Ring high-water mark from the manager, Gray-coded
  input  logic [17:0]           ring_high_water_gray,

  // Capture unit
  output logic                  capture_write,
  output logic                  capture_read,
  output logic [7:0]            capture_address,
  output logic [31:0]           capture_wdata,
  input  logic [31:0]           capture_rdata,
  output logic [FAULT_BITS-1:0] fault_event,

  // Link state unit
  output logic                  link_read,
  output logic [6:2]            link_address,
  input  logic [31:0]           link_rdata,

  // RGMII and PHY pads
  input  logic                  rgmii_rxc,
  input  logic [3:0]            rgmii_rxd,
  input  logic                  rgmii_rx_ctl,
  output logic                  rgmii_txc,
  output logic [3:0]            rgmii_txd,
  output logic                  rgmii_tx_ctl,
  output logic                  phy_reset_n,
  output logic                  mdc,
  output logic                  mdio_out,
  output logic                  mdio_oe,
  input  logic                  mdio_in,
  input  logic                  phy_int_n,

  // Configuration flash pads
  output logic                  flash_cs_n,
  output logic                  flash_mosi,
  input  logic                  flash_miso,
  output logic                  reconfig_n
);

  import control_pkg::*;

  // PHY reset
  localparam int PHY_COUNT_W = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_COUNT_W-1:0] phy_count;
  logic                   phy_in_reset;
  logic                   phy_reset_request;

  always_ff @(posedge sys_clk) begin
    if (sys_reset || phy_reset_request) phy_count <= PHY_RESET_CYCLES[PHY_COUNT_W-1:0];
    else if (phy_count != 0)            phy_count <= phy_count - 1'b1;
  end

  assign phy_in_reset = (phy_count != 0);

  always_ff @(posedge sys_clk) phy_reset_n <= !phy_in_reset;

  // RGMII receive domain
  logic rgmii_rx_clk;
  logic rgmii_rx_reset;
  logic rgmii_rx_arst;

  assign rgmii_rx_clk  = rgmii_rxc;
  assign rgmii_rx_arst = sys_reset | phy_in_reset;

  reset_sync rgmii_reset_sync (.clk(rgmii_rx_clk), .arst(rgmii_rx_arst), .reset(rgmii_rx_reset));

  logic        rx_push_valid;
  logic        rx_push_ready;
  logic [9:0]  rx_push_data;
  logic [11:0] rx_push_level;
  logic        rx_frame_dropped;
  logic        rx_fifo_valid;
  logic        rx_fifo_ready;
  logic [9:0]  rx_fifo_data;
  logic        rx_pop_valid;
  logic        rx_pop_ready;
  logic [9:0]  rx_pop_data;
  logic [11:0] rx_pop_level_unused;

  rgmii_rx #(.FIFO_DEPTH_LOG2(11), .RX_DELAY_TAPS(RX_DELAY_TAPS)) receiver (
    .rgmii_rx_clk, .rgmii_rx_reset, .rgmii_rxd, .rgmii_rx_ctl,
    .frame_valid(rx_push_valid), .frame_ready(rx_push_ready), .frame_data(rx_push_data),
    .frame_level(rx_push_level), .frame_dropped(rx_frame_dropped)
  );

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(11), .LEVEL_STAGE(1'b1)) rx_fifo (
    .wr_clk(rgmii_rx_clk), .wr_reset(rgmii_rx_reset), .wr_valid(rx_push_valid),
    .wr_ready(rx_push_ready), .wr_data(rx_push_data), .wr_level(rx_push_level),
    .rd_clk(sys_clk), .rd_reset(sys_reset), .rd_valid(rx_fifo_valid), .rd_ready(rx_fifo_ready),
    .rd_data(rx_fifo_data), .rd_level(rx_pop_level_unused)
  );

  // The FIFO's block RAM is by the RGMII pins and the engine by the SRAM host
  // port at the other edge. This buffer stays by the RAM, and the engine takes
  // the bytes through a head buffer of its own, so each long net runs from a
  // flop.
  skid_buffer #(.WIDTH(10)) rx_stage (
    .clk(sys_clk), .reset(sys_reset),
    .in_valid(rx_fifo_valid), .in_ready(rx_fifo_ready), .in_data(rx_fifo_data),
    .out_valid(rx_pop_valid), .out_ready(rx_pop_ready), .out_data(rx_pop_data)
  );

  logic dropped_sys;

  pulse_sync drop_sync (
    .src_clk(rgmii_rx_clk), .src_reset(rgmii_rx_reset), .src_pulse(rx_frame_dropped),
    .dst_clk(sys_clk), .dst_reset(sys_reset), .dst_pulse(dropped_sys)
  );

  // Engine reset copy
  // The engine is placed at the bottom edge with the host port it drives, so
  // it takes its own register of the unit reset. It leaves reset a cycle
  // after the rest of the unit, while rx_stage still holds its valid low.
  logic engine_reset;

  (* keep *) always_ff @(posedge sys_clk) engine_reset <= sys_reset;

`ifndef SYNTHESIS
  always @(posedge sys_clk) begin
    if (engine_reset && rx_pop_valid) $error("receive byte offered to the engine in reset");
  end
`endif

  // Protocol engine and transmit
  logic        tx_push_valid;
  logic [8:0]  tx_push_data;
  logic [11:0] tx_level;
  logic        tx_popped;
  logic        tx_room;
  logic [11:0] tx_fifo_level;
  logic        tx_fifo_ready;
  logic        tx_open;
  logic        tx_frame_queued;
  logic        tx_pop_valid;
  logic        tx_pop_ready;
  logic [8:0]  tx_pop_data;
  logic        bus_write;
  logic        bus_read;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic        request_done;
  logic        frame_rejected;

  udp_engine #(.BOARD_MAC(BOARD_MAC), .BOARD_IP(BOARD_IP), .UDP_PORT(UDP_PORT)) engine (
    .sys_clk, .sys_reset(engine_reset),
    .rx_valid(rx_pop_valid), .rx_ready(rx_pop_ready), .rx_data(rx_pop_data),
    .tx_valid(tx_push_valid), .tx_ready(tx_open), .tx_data(tx_push_data),
    .tx_room, .tx_frame_queued,
    .bus_write, .bus_read, .bus_address, .bus_wdata, .bus_rdata,
    .tblw_valid, .tblw_ready, .tblw_addr, .tblw_data,
    .tblr_valid, .tblr_ready, .tblr_addr, .tblr_rsp_valid, .tblr_rsp_data, .tblr_rsp_perr,
    .request_done, .frame_rejected
  );

  sync_fifo #(.WIDTH(9), .DEPTH_LOG2(11)) tx_fifo (
    .clk(sys_clk), .reset(sys_reset),
    .wr_valid(tx_push_valid), .wr_ready(tx_fifo_ready), .wr_data(tx_push_data),
    .rd_valid(tx_pop_valid), .rd_ready(tx_pop_ready), .rd_data(tx_pop_data),
    .level(tx_fifo_level)
  );

  // Reply FIFO fill
  // We count the fill here because the FIFO's own level and ready come
  // through two carry chains in series. The engine queues a reply only when
  // the whole of it fits, so every push is accepted and the count is exact.
  // The pop is counted a cycle late, so the count can only read high. tx_open
  // is a guard a cycle late, with room for the pushes in flight. tx_room
  // tells the engine that a reply of the largest size fits, and it is at
  // most two cycles old when the engine reads it, four cycles after its
  // last push at the earliest.
  localparam logic [11:0] REPLY_ROOM = 12'd2048 - 12'd1100;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      tx_level  <= '0;
      tx_popped <= 1'b0;
      tx_open   <= 1'b0;
      tx_room   <= 1'b0;
    end else begin
      tx_popped <= tx_pop_valid && tx_pop_ready;
      tx_level  <= tx_level + {11'h0, tx_push_valid} - {11'h0, tx_popped};
      tx_open   <= (tx_level <= 12'd2044);
      tx_room   <= (tx_level <= REPLY_ROOM);
    end
  end

`ifndef SYNTHESIS
  // The count must read the FIFO's own level plus the pop it has yet to see,
  // and every reply must start with room for the largest one. The second
  // check holds only if tx_room is current when the engine reads it.
  logic reply_first_byte;

  always @(posedge sys_clk) begin
    if (sys_reset || tx_push_valid) reply_first_byte <= sys_reset || tx_push_data[8];
    if (!sys_reset && tx_push_valid && !tx_fifo_ready) $error("reply byte pushed into a full FIFO");
    if (!sys_reset && tx_level != tx_fifo_level + {11'h0, tx_popped})
      $error("reply fill count %0d, FIFO level %0d with %0d pop uncounted", tx_level, tx_fifo_level, tx_popped);
    if (!sys_reset && tx_push_valid && reply_first_byte && tx_fifo_level > REPLY_ROOM)
      $error("reply started with %0d bytes in the FIFO, room is kept for %0d", tx_fifo_level, 12'd2048 - REPLY_ROOM);
  end
`endif

  rgmii_tx #(.TXC_DELAY_TAPS(TXC_DELAY_TAPS)) transmitter (
    .sys_clk, .sys_reset,
    .byte_valid(tx_pop_valid), .byte_ready(tx_pop_ready), .byte_data(tx_pop_data),
    .frame_queued(tx_frame_queued),
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc
  );

  // Supervisor and watchdog
  logic [FAULT_BITS-1:0] fault;
  logic [FAULT_BITS-1:0] fault_first;
  logic                  flushed;
  logic                  clear_all;
  logic                  clear_write;
  logic [FAULT_BITS-1:0] clear_mask;
  logic                  clock_bad;

  watchdog clock_watchdog (
    .osc_clk, .osc_reset, .sys_clk, .dac_sclk, .pll_locked,
    .beam_kill(clock_bad)
  );

  assign beam_kill = clock_bad;

  supervisor fault_supervisor (
    .sys_clk, .sys_reset,
    .shot_sclk, .shot_fault_pulse, .ifm_fault_pulse,
    .loop_clk, .loop_fault_pulse, .sram_clk, .sram_fault_pulse,
    .dac_sclk, .dac_fault_pulse,
    .loop_reset, .sram_reset, .dac_reset, .clock_fault(clock_bad),
    .job_start, .clear_all, .clear_write, .clear_mask,
    .fault, .fault_first, .flushed, .fault_event
  );

  // Faulted while dac_sclk is in reset, so the apply stage blanks from its
  // first cycle out of reset.
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) fault_to_dac (
    .clk(dac_sclk), .reset(dac_reset), .d(fault != '0), .q(fault_latched)
  );

  // Ring high-water mark
  logic [17:0] ring_gray_sync;
  logic [17:0] ring_gray_seen;
  logic [17:0] ring_high_water;
  logic [31:0] ring_binary;
  logic        ring_binary_unused;

  for (genvar i = 0; i < 18; i++) begin : g_ring_sync
    sync_bit #(.STAGES(2)) sync_ring (
      .clk(sys_clk), .reset(sys_reset), .d(ring_high_water_gray[i]), .q(ring_gray_sync[i])
    );
  end

  assign ring_binary        = gray_to_binary({14'h0, ring_gray_sync});
  assign ring_binary_unused = ^ring_binary[31:18];

  // A value is taken only when two samples agree, which filters the one
  // sample that can be caught mid-change when the manager resets the mark.
  always_ff @(posedge sys_clk) begin
    ring_gray_seen <= ring_gray_sync;
    if (sys_reset)                           ring_high_water <= '0;
    else if (ring_gray_sync == ring_gray_seen) ring_high_water <= ring_binary[17:0];
  end

  // Registers and flash updater
  logic        pll_locked_sync;
  logic        flash_command_write;
  logic [31:0] flash_command;
  logic [23:0] flash_address;
  logic        flash_buffer_write;
  logic [5:0]  flash_buffer_address;
  logic [31:0] flash_buffer_rdata;
  logic        flash_busy;
  logic        flash_refused;
  logic        flash_verify_error;
  logic        flash_timed_out;
  logic        flash_done;
  logic        flash_verified;
  logic [23:0] flash_jedec_id;
  logic        mdio_start;
  logic        mdio_write;
  logic [4:0]  mdio_phy_address;
  logic [4:0]  mdio_register_address;
  logic [15:0] mdio_write_data;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        mdio_no_response;
  logic        phy_int_sync_n;

  sync_bit #(.STAGES(2)) sync_pll_locked (
    .clk(sys_clk), .reset(sys_reset), .d(pll_locked), .q(pll_locked_sync)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_phy_int (
    .clk(sys_clk), .reset(sys_reset), .d(phy_int_n), .q(phy_int_sync_n)
  );

  control_registers registers (
    .sys_clk, .sys_reset,
    .bus_write, .bus_read, .bus_address, .bus_wdata, .bus_rdata,
    .fault, .fault_first, .flushed, .job_start, .clear_all, .clear_write, .clear_mask,
    .cfg, .beam_request, .phy_reset_request, .tbl_switch_valid, .tbl_switch_bank,
    .tbl_switch_stripe,
    .ring_high_water, .pll_locked(pll_locked_sync), .phy_in_reset, .request_done,
    .frame_rejected, .frame_dropped(dropped_sys),
    .flash_command_write, .flash_command, .flash_address, .flash_buffer_write,
    .flash_buffer_address, .flash_buffer_rdata, .flash_busy, .flash_refused,
    .flash_verify_error, .flash_timed_out, .flash_done, .flash_verified, .flash_jedec_id,
    .mdio_start, .mdio_write, .mdio_phy_address, .mdio_register_address, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .mdio_no_response, .phy_interrupt(!phy_int_sync_n),
    .capture_write, .capture_read, .capture_address, .capture_wdata, .capture_rdata,
    .link_read, .link_address, .link_rdata
  );

  flash_updater updater (
    .sys_clk, .sys_reset(flash_reset),
    .command_write(flash_command_write), .command(flash_command), .flash_address,
    .buffer_write(flash_buffer_write), .buffer_address(flash_buffer_address),
    .buffer_wdata(bus_wdata), .buffer_rdata(flash_buffer_rdata),
    .busy(flash_busy), .refused(flash_refused), .verify_error(flash_verify_error),
    .timed_out(flash_timed_out), .done(flash_done), .verified(flash_verified),
    .jedec_id(flash_jedec_id), .flash_cs_n, .flash_mosi, .flash_miso, .reconfig_n
  );

  // PHY management
  mdio_master #(.DIVIDER(MDC_DIVIDER)) management (
    .sys_clk, .sys_reset,
    .start(mdio_start), .write(mdio_write), .phy_address(mdio_phy_address),
    .register_address(mdio_register_address), .write_data(mdio_write_data),
    .busy(mdio_busy), .read_data(mdio_read_data), .no_response(mdio_no_response),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

endmodule
