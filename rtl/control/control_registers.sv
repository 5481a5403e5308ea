// Register file of the control unit
module control_registers
  import fsc_pkg::*;
(
  input  logic                  sys_clk,
  input  logic                  sys_reset,

  // Register bus
  input  logic                  bus_write,
  input  logic                  bus_read,
  input  logic [15:0]           bus_address,
  input  logic [31:0]           bus_wdata,
  output logic [31:0]           bus_rdata,

  // Supervisor
  input  logic [FAULT_BITS-1:0] fault,
  input  logic [FAULT_BITS-1:0] fault_first,
  input  logic                  flushed,
  output logic                  job_start,
  output logic                  clear_all,
  output logic                  clear_write,
  output logic [FAULT_BITS-1:0] clear_mask,

  // Configuration and events
  output cfg_t                  cfg,
  output logic                  beam_request,
  output logic                  phy_reset_request,
  output logic                  tbl_switch_valid,
  output logic                  tbl_switch_bank,
  output logic [15:0]           tbl_switch_stripe,

  // Status
  input  logic [17:0]           ring_high_water,
  input  logic                  pll_locked,
  input  logic                  phy_in_reset,
  input  logic                  request_done,
  input  logic                  frame_rejected,
  input  logic                  frame_dropped,

  // Flash updater
  output logic                  flash_command_write,
  output logic [31:0]           flash_command,
  output logic [23:0]           flash_address,
  output logic                  flash_buffer_write,
  output logic [5:0]            flash_buffer_address,
  input  logic [31:0]           flash_buffer_rdata,
  input  logic                  flash_busy,
  input  logic                  flash_refused,
  input  logic                  flash_verify_error,
  input  logic                  flash_timed_out,
  input  logic                  flash_done,
  input  logic                  flash_verified,
  input  logic [23:0]           flash_jedec_id,

  // Boot confirm
  input  logic                  job_start_allowed,

  // MDIO master and PHY interrupt
  output logic                  mdio_start,
  output logic                  mdio_write,
  output logic [4:0]            mdio_phy_address,
  output logic [4:0]            mdio_register_address,
  output logic [15:0]           mdio_write_data,
  input  logic                  mdio_busy,
  input  logic [15:0]           mdio_read_data,
  input  logic                  mdio_no_response,
  input  logic                  phy_interrupt,

  // Capture unit window
  output logic                  capture_write,
  output logic                  capture_read,
  output logic [7:0]            capture_address,
  output logic [31:0]           capture_wdata,
  input  logic [31:0]           capture_rdata,

  // Link state window
  output logic                  link_read,
  output logic [6:2]            link_address,
  input  logic [31:0]           link_rdata
);

  localparam logic [31:0] ID_VALUE      = 32'h4653_4301;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0003;

  // Addresses
  localparam logic [15:0] A_ID              = 16'h000;
  localparam logic [15:0] A_VERSION         = 16'h004;
  localparam logic [15:0] A_CONTROL         = 16'h008;
  localparam logic [15:0] A_STATUS          = 16'h00C;
  localparam logic [15:0] A_FAULT           = 16'h010;
  localparam logic [15:0] A_FAULT_FIRST     = 16'h014;
  localparam logic [15:0] A_PITCH           = 16'h018;
  localparam logic [15:0] A_MARGIN          = 16'h01C;
  localparam logic [15:0] A_COLUMNS         = 16'h020;
  localparam logic [15:0] A_TABLE_COUNT     = 16'h024;
  localparam logic [15:0] A_DEFL_MIN        = 16'h028;
  localparam logic [15:0] A_DEFL_MAX        = 16'h02C;
  localparam logic [15:0] A_TABLE_SWITCH    = 16'h030;
  localparam logic [15:0] A_RING_HIGH_WATER = 16'h034;
  localparam logic [15:0] A_NET_REQUESTS    = 16'h038;
  localparam logic [15:0] A_NET_REJECTS     = 16'h03C;
  localparam logic [15:0] A_FLASH_ADDRESS   = 16'h040;
  localparam logic [15:0] A_FLASH_COMMAND   = 16'h044;
  localparam logic [15:0] A_FLASH_STATUS    = 16'h048;
  localparam logic [15:0] A_FLASH_ID        = 16'h04C;
  localparam logic [15:0] A_MDIO_COMMAND    = 16'h050;
  localparam logic [15:0] A_MDIO_STATUS     = 16'h054;

  logic capture_range;
  logic buffer_range;
  logic link_range;

  assign capture_range = (bus_address[15:8] == 8'h01);
  assign buffer_range  = (bus_address[15:8] == 8'h02);
  assign link_range    = (bus_address[15:7] == 9'h001);

  // Writes
  logic        beam_enable;
  logic [31:0] requests;
  logic [31:0] rejects;
  logic        tbl_switch_bank_q;
  logic [15:0] tbl_switch_stripe_q;

  // Write decode
  // The address compare is registered, so a write takes effect one cycle
  // after its strobe.
  logic        write_pending;
  logic [4:0]  write_slot;
  logic [31:0] write_data;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) write_pending <= 1'b0;
    else           write_pending <= bus_write && bus_address[15:7] == '0 && bus_address[1:0] == 2'b00;
    write_slot <= bus_address[6:2];
    write_data <= bus_wdata;
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      job_start           <= 1'b0;
      clear_all           <= 1'b0;
      clear_write         <= 1'b0;
      clear_mask          <= '0;
      beam_enable         <= 1'b0;
      phy_reset_request   <= 1'b0;
      cfg.pitch           <= 12'd1024;
      cfg.margin          <= 8'd16;
      cfg.columns         <= 5'd2;
      cfg.table_count     <= '0;
      cfg.defl_min        <= 18'sh2_0000;
      cfg.defl_max        <= 18'sh1_FFFF;
      tbl_switch_valid    <= 1'b0;
      tbl_switch_bank_q   <= 1'b0;
      tbl_switch_stripe_q <= '0;
      flash_command_write <= 1'b0;
      flash_command       <= '0;
      flash_address       <= '0;
      mdio_start          <= 1'b0;
      mdio_write          <= 1'b0;
      mdio_phy_address    <= '0;
      mdio_register_address <= '0;
      mdio_write_data     <= '0;
      requests            <= '0;
      rejects             <= '0;
    end else begin
      job_start           <= 1'b0;
      clear_all           <= 1'b0;
      clear_write         <= 1'b0;
      tbl_switch_valid    <= 1'b0;
      flash_command_write <= 1'b0;
      mdio_start          <= 1'b0;
      phy_reset_request   <= 1'b0;

      // A new fault withdraws the beam request, and so does a job start
      if (fault != '0 || job_start) beam_enable <= 1'b0;

      if (write_pending) begin
        case (write_slot)
          A_CONTROL[6:2]: begin
            // A job start empties the loop, so it is refused while the beam
            // may be on, and before the host has confirmed the image
            job_start         <= write_data[0] && !beam_request && job_start_allowed;
            clear_all         <= write_data[1];
            beam_enable       <= write_data[2] && !write_data[0];
            // The PHY reset is a single start, never a level, because the
            // host's only way to end a level would run through the PHY it holds
            phy_reset_request <= write_data[3];
          end
          A_FAULT[6:2]: begin
            clear_write <= 1'b1;
            clear_mask  <= write_data[FAULT_BITS-1:0];
          end
          A_PITCH[6:2]:       cfg.pitch       <= write_data[11:0];
          A_MARGIN[6:2]:      cfg.margin      <= write_data[7:0];
          A_COLUMNS[6:2]:     cfg.columns     <= write_data[4:0];
          A_TABLE_COUNT[6:2]: cfg.table_count <= write_data[12:0];
          A_DEFL_MIN[6:2]:    cfg.defl_min    <= write_data[17:0];
          A_DEFL_MAX[6:2]:    cfg.defl_max    <= write_data[17:0];
          A_TABLE_SWITCH[6:2]: begin
            tbl_switch_valid    <= 1'b1;
            tbl_switch_bank_q   <= write_data[16];
            tbl_switch_stripe_q <= write_data[15:0];
          end
          A_FLASH_ADDRESS[6:2]: flash_address <= write_data[23:0];
          A_FLASH_COMMAND[6:2]: begin
            flash_command_write <= 1'b1;
            flash_command       <= write_data;
          end
          // The whole write is dropped while a frame runs, so the fields
          // always read as the frame in flight.
          A_MDIO_COMMAND[6:2]: if (!mdio_busy && !mdio_start) begin
            mdio_start            <= write_data[31];
            mdio_write            <= write_data[26];
            mdio_phy_address      <= write_data[25:21];
            mdio_register_address <= write_data[20:16];
            mdio_write_data       <= write_data[15:0];
          end
          default: ;
        endcase
      end

      requests <= requests + request_done;
      rejects  <= rejects + {31'h0, frame_rejected | frame_dropped};
    end
  end

  assign beam_request      = beam_enable && fault == '0;
  assign tbl_switch_bank   = tbl_switch_bank_q;
  assign tbl_switch_stripe = tbl_switch_stripe_q;

  // Window ports
  assign flash_buffer_write   = bus_write && buffer_range;
  assign flash_buffer_address = bus_address[7:2];
  assign capture_write        = bus_write && capture_range;
  assign capture_read         = bus_read && capture_range;
  assign capture_address      = bus_address[7:0];
  assign capture_wdata        = bus_wdata;
  assign link_read            = bus_read && link_range;
  assign link_address         = bus_address[6:2];

  // Reads
  // Read data is ready three cycles after the strobe. The first cycle
  // registers the decoded address, the second the register mux and a copy
  // of the page buffer word, the third the choice of source. The page
  // buffer's block RAM output is never used in the cycle it leaves the RAM.
  // The capture unit registers its own address and has its answer ready on
  // the second cycle, so it is taken on the third like the others. The link
  // state unit answers from a register of its own on the third cycle, so
  // bus_rdata passes it on without a register.
  logic [3:0][31:0] read_value;
  logic [31:0] read_q;
  logic [1:0]  source_q;
  logic        link_q;
  logic        link_pending;
  logic        link_ready;
  logic [31:0] read_answer;
  logic [31:0] buffer_q;
  logic [5:0]  status_q;
  logic [3:0][4:0] read_slot;
  logic        read_mapped;
  logic        read_pending;

  // Status bits are sampled a cycle early to keep the fault OR off the mux
  always_ff @(posedge sys_clk) begin
    status_q <= {flash_busy, phy_in_reset, pll_locked, beam_request, flushed, fault != '0};
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      read_pending <= 1'b0;
      read_mapped  <= 1'b0;
      source_q     <= '0;
      link_q       <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      read_pending <= bus_read;
      if (bus_read) begin
        read_mapped <= bus_address[15:7] == '0 && bus_address[1:0] == 2'b00;
        source_q    <= capture_range ? 2'd1 : buffer_range ? 2'd2 : 2'd0;
        link_q      <= link_range;
      end
      // The link window is chosen only from the cycle in which its answer is
      // ready, so every other cycle reads as in release 2.1 and the proof
      // against the retimed register file still holds
      link_pending <= !bus_read && (read_pending ? link_q : link_pending);
    end
  end

  // Each byte of the mux has its own copy of the slot register, because one
  // copy fanned out over the whole mux and its routing set the sys_clk limit
  for (genvar part = 0; part < 4; part++) begin : g_read
    (* keep *) always_ff @(posedge sys_clk) begin
      if (sys_reset)     read_slot[part] <= '0;
      else if (bus_read) read_slot[part] <= bus_address[6:2];
    end

    always_comb begin
      read_value[part] = '0;
      case (read_slot[part])
        A_ID[6:2]:              read_value[part] = ID_VALUE;
        A_VERSION[6:2]:         read_value[part] = VERSION_VALUE;
        A_CONTROL[6:2]:         read_value[part] = {29'h0, beam_enable, 2'b00};
        A_STATUS[6:2]:          read_value[part] = {26'h0, status_q};
        A_FAULT[6:2]:           read_value[part] = {{(32-FAULT_BITS){1'b0}}, fault};
        A_FAULT_FIRST[6:2]:     read_value[part] = {{(32-FAULT_BITS){1'b0}}, fault_first};
        A_PITCH[6:2]:           read_value[part] = {20'h0, cfg.pitch};
        A_MARGIN[6:2]:          read_value[part] = {24'h0, cfg.margin};
        A_COLUMNS[6:2]:         read_value[part] = {27'h0, cfg.columns};
        A_TABLE_COUNT[6:2]:     read_value[part] = {19'h0, cfg.table_count};
        A_DEFL_MIN[6:2]:        read_value[part] = {{14{cfg.defl_min[17]}}, cfg.defl_min};
        A_DEFL_MAX[6:2]:        read_value[part] = {{14{cfg.defl_max[17]}}, cfg.defl_max};
        A_TABLE_SWITCH[6:2]:    read_value[part] = {15'h0, tbl_switch_bank_q, tbl_switch_stripe_q};
        A_RING_HIGH_WATER[6:2]: read_value[part] = {14'h0, ring_high_water};
        A_NET_REQUESTS[6:2]:    read_value[part] = requests;
        A_NET_REJECTS[6:2]:     read_value[part] = rejects;
        A_FLASH_ADDRESS[6:2]:   read_value[part] = {8'h0, flash_address};
        A_FLASH_COMMAND[6:2]:   read_value[part] = flash_command;
        A_FLASH_STATUS[6:2]:    read_value[part] = {26'h0, flash_verified, flash_done, flash_timed_out,
                                              flash_verify_error, flash_refused, flash_busy};
        A_FLASH_ID[6:2]:        read_value[part] = {8'h0, flash_jedec_id};
        A_MDIO_COMMAND[6:2]:    read_value[part] = {5'h0, mdio_write, mdio_phy_address, mdio_register_address,
                                              mdio_write_data};
        A_MDIO_STATUS[6:2]:     read_value[part] = {13'h0, phy_interrupt, mdio_no_response, mdio_busy,
                                              mdio_read_data};
        default:                read_value[part] = '0;
      endcase
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset)         read_q <= '0;
    else if (read_pending)
      read_q <= read_mapped ? {read_value[3][31:24], read_value[2][23:16], read_value[1][15:8], read_value[0][7:0]} : '0;
  end

  always_ff @(posedge sys_clk) begin
    buffer_q <= flash_buffer_rdata;
    // source_q is zero for every link read. The term spares the proof an
    // invariant between the two registers.
    link_ready <= link_pending && source_q == 2'd0;
    case (source_q)
      2'd1:    read_answer <= capture_rdata;
      2'd2:    read_answer <= buffer_q;
      default: read_answer <= read_q;
    endcase
  end

  assign bus_rdata = link_ready ? link_rdata : read_answer;

`ifndef SYNTHESIS
  // Capture answer in time
  // bus_rdata takes the capture answer at the end of the second cycle after
  // the strobe and the engine samples it in the third. An answer that still
  // changes after that point came too late for the engine's read wait.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  capture_read_age = '0;
  logic        capture_answered = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] capture_answer;

  always @(posedge sys_clk) begin
    capture_read_age <= {capture_read_age[0], capture_read};
    if (sys_reset || capture_read) capture_answered <= 1'b0;
    else if (capture_read_age[1]) capture_answered <= 1'b1;
    if (capture_read_age[1]) capture_answer <= capture_rdata;
    if (capture_answered && !capture_read_age[1] && capture_rdata !== capture_answer)
      $error("capture answer changed after the engine's sample: %h, sampled %h", capture_rdata, capture_answer);
  end

  // Capture write in place
  // The capture unit decodes a write a cycle late, so the next access to it
  // must come at least two cycles after the write strobe.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] capture_write_age = '0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge sys_clk) begin
    capture_write_age <= {capture_write_age[0], capture_write && !sys_reset};
    if (|capture_write_age && (capture_write || capture_read))
      $error("capture access %0d cycles after a capture write", capture_write_age[0] ? 1 : 2);
  end
`endif

endmodule
