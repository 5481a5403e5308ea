// Corrected-shot capture window and counters
//
// A register write arms a window that copies the DAC words the link accepts
// into block RAM, either at once or from the next SUBFIELD word, and the
// host reads the window back word by word. The counters take free-running
// Gray counts from their own domains, synchronize them bit by bit into
// sys_clk and subtract a baseline that a clear moves, so no counter is ever
// reset across a clock crossing.
// Flops without a reset start from their configuration value, given as an
// initial value.
/* verilator lint_off PROCASSINIT */
module capture
  import fsc_pkg::*;
#(
  parameter int DEPTH_LOG2    = 11,
  parameter int RATE_WINDOW   = 125_000
) (
  input  logic                        dac_sclk,
  input  logic                        dac_reset,
  input  logic                        sys_clk,
  input  logic                        sys_reset,

  // DAC link stream, dac_sclk
  input  logic                        tx_valid,
  input  logic                        tx_ready,
  input  logic [63:0]                 tx_word,

  // Gray-coded counts from other units, any domain
  input  logic [31:0]                 shots_in_gray,
  input  logic [LANES-1:0][11:0]      lane_level_gray,

  // Fault events from the supervisor, sys_clk
  input  logic [FAULT_BITS-1:0]       fault_event,

  // Register window, sys_clk
  input  logic                        reg_write,
  input  logic                        reg_read,
  input  logic [7:0]                  reg_address,
  input  logic [31:0]                 reg_wdata,
  output logic [31:0]                 reg_rdata
);

  import control_pkg::gray_to_binary;

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Offsets in the window
  localparam logic [7:0] A_CONTROL    = 8'h00;
  localparam logic [7:0] A_STATUS     = 8'h04;
  localparam logic [7:0] A_INDEX      = 8'h08;
  localparam logic [7:0] A_DATA_HIGH  = 8'h0C;
  localparam logic [7:0] A_DATA_LOW   = 8'h10;
  localparam logic [7:0] A_CLEAR      = 8'h14;
  localparam logic [7:0] A_SHOTS_IN   = 8'h18;
  localparam logic [7:0] A_WORDS_OUT  = 8'h1C;
  localparam logic [7:0] A_BLANKS     = 8'h20;
  localparam logic [7:0] A_RATE       = 8'h24;
  localparam logic [7:0] A_LANE_HIGH  = 8'h28;
  localparam logic [7:0] A_FAULT_BASE = 8'h40;

  // Window control, sys_clk
  logic                  arm;
  logic                  trigger_subfield;
  logic [DEPTH_LOG2-1:0] length_minus_one;
  logic [DEPTH_LOG2-1:0] read_index;
  logic                  clear;
  logic                  wdata_unused;

  // Writes
  // The strobe, address and data are registered before the decode, for the
  // same reason as the read side. The engine leaves at least two cycles
  // between a write and the next access, which control_registers asserts.
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge sys_clk) write_strobe <= reg_write && !sys_reset;

  (* keep *) always_ff @(posedge sys_clk) begin
    if (reg_write) begin
      write_address <= reg_address;
      write_data    <= reg_wdata;
    end
  end

  assign wdata_unused = ^{write_data[31:16 + DEPTH_LOG2], write_data[15:2]};

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      arm              <= 1'b0;
      trigger_subfield <= 1'b0;
      length_minus_one <= '1;
      read_index       <= '0;
      clear            <= 1'b0;
    end else begin
      arm   <= 1'b0;
      clear <= 1'b0;
      if (write_strobe && write_address == A_CONTROL) begin
        arm              <= write_data[0];
        trigger_subfield <= write_data[1];
        length_minus_one <= write_data[16 +: DEPTH_LOG2];
      end
      if (write_strobe && write_address == A_INDEX) read_index <= write_data[DEPTH_LOG2-1:0];
      if (write_strobe && write_address == A_CLEAR) clear <= write_data[0];
    end
  end

  // Window, dac_sclk
  // Mode and length are static by the time the arm pulse has crossed,
  // because they are written in the same cycle that launches it.
  typedef enum logic [1:0] {IDLE, WAIT_TRIGGER, RUN} window_state_t;

  window_state_t         window_state;
  logic                  arm_dac;
  logic [DEPTH_LOG2:0]   captured;
  logic                  window_done;
  logic                  accepted;
  logic                  store;
  logic [63:0]           window_ram [DEPTH];
  logic [63:0]           window_q;

  pulse_sync arm_sync (
    .src_clk(sys_clk), .src_reset(sys_reset), .src_pulse(arm),
    .dst_clk(dac_sclk), .dst_reset(dac_reset), .dst_pulse(arm_dac)
  );

  assign accepted = tx_valid && tx_ready;
  assign store    = accepted && (window_state == RUN ||
                                 (window_state == WAIT_TRIGGER && tx_word[63:62] == DAC_SUBFIELD));

  always_ff @(posedge dac_sclk) begin
    if (dac_reset) begin
      window_state <= IDLE;
      captured     <= '0;
      window_done  <= 1'b0;
    end else begin
      if (arm_dac) begin
        if (trigger_subfield) window_state <= WAIT_TRIGGER;
        else                  window_state <= RUN;
        captured     <= '0;
        window_done  <= 1'b0;
      end else if (store) begin
        captured     <= captured + 1'b1;
        window_state <= RUN;
        if (captured[DEPTH_LOG2-1:0] == length_minus_one) begin
          window_state <= IDLE;
          window_done  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge dac_sclk) begin
    if (store && !arm_dac) window_ram[captured[DEPTH_LOG2-1:0]] <= tx_word;
  end

  // The second register is the block RAM output register, because the
  // array's own clock-to-output alone takes about half a sys_clk cycle.
  logic [63:0] window_read;

  always_ff @(posedge sys_clk) begin
    window_read <= window_ram[read_index];
    window_q    <= window_read;
  end

  logic window_busy_sys;
  logic window_done_sys;

  sync_bit #(.STAGES(2)) sync_busy (
    .clk(sys_clk), .reset(sys_reset), .d(window_state != IDLE), .q(window_busy_sys)
  );
  sync_bit #(.STAGES(2)) sync_done (
    .clk(sys_clk), .reset(sys_reset), .d(window_done), .q(window_done_sys)
  );

  // Output counts, dac_sclk
  // Free-running and never reset, so a dac_sclk reset cannot make the count
  // jump across the crossing.
  logic [31:0] words_binary = '0;
  logic [31:0] blanks_binary = '0;
  logic [31:0] words_gray = '0;
  logic [31:0] blanks_gray = '0;
  logic        is_blank;

  assign is_blank = (tx_word[63:62] == DAC_BLANK);

  always_ff @(posedge dac_sclk) begin
    if (accepted) begin
      words_binary <= words_binary + 1'b1;
      words_gray   <= (words_binary + 1'b1) ^ ((words_binary + 1'b1) >> 1);
    end
    if (accepted && is_blank) begin
      blanks_binary <= blanks_binary + 1'b1;
      blanks_gray   <= (blanks_binary + 1'b1) ^ ((blanks_binary + 1'b1) >> 1);
    end
  end

  // Crossings into sys_clk
  localparam int GRAY_BITS = 96 + LANES * 12;

  logic [GRAY_BITS-1:0] gray_in;
  logic [GRAY_BITS-1:0] gray_sync;

  assign gray_in = {lane_level_gray, blanks_gray, words_gray, shots_in_gray};

  for (genvar i = 0; i < GRAY_BITS; i++) begin : g_gray_sync
    sync_bit #(.STAGES(2)) sync_gray (
      .clk(sys_clk), .reset(1'b0), .d(gray_in[i]), .q(gray_sync[i])
    );
  end

  // Running counters, sys_clk
  // A clear moves the baseline to the previous sample, so an increment that
  // arrives in the cycle of the clear is kept.
  logic [31:0] shots_now;
  logic [31:0] words_now;
  logic [31:0] blanks_now;
  logic [31:0] shots_count;
  logic [31:0] words_count;
  logic [31:0] blanks_count;
  logic [31:0] shots_seen;
  logic [31:0] words_seen;
  logic [31:0] blanks_seen;
  logic [31:0] shots_base;
  logic [31:0] words_base;
  logic [31:0] blanks_base;
  logic [31:0] rate_start;
  logic [31:0] rate;
  logic [16:0] rate_count;

  always_ff @(posedge sys_clk) begin
    shots_now    <= gray_to_binary(gray_sync[31:0]);
    words_now    <= gray_to_binary(gray_sync[63:32]);
    blanks_now   <= gray_to_binary(gray_sync[95:64]);
    shots_count  <= shots_seen - shots_base;
    words_count  <= words_seen - words_base;
    blanks_count <= blanks_seen - blanks_base;
    shots_seen  <= shots_now;
    words_seen  <= words_now;
    blanks_seen <= blanks_now;
    if (sys_reset || clear) begin
      shots_base  <= sys_reset ? shots_now  : shots_seen;
      words_base  <= sys_reset ? words_now  : words_seen;
      blanks_base <= sys_reset ? blanks_now : blanks_seen;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      rate_count <= '0;
      rate_start <= words_now;
      rate       <= '0;
    end else if (rate_count == RATE_WINDOW[16:0] - 1'b1) begin
      rate_count <= '0;
      rate_start <= words_now;
      rate       <= words_now - rate_start;
    end else begin
      rate_count <= rate_count + 1'b1;
    end
  end

  // Lane high-water marks
  logic [LANES-1:0][11:0] lane_seen;
  logic [LANES-1:0][11:0] lane_high;
  logic [LANES-1:0][11:0] lane_level;
  logic [LANES-1:0][19:0] lane_unused;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge sys_clk) begin
      {lane_unused[lane], lane_level[lane]} <= gray_to_binary({20'h0, gray_sync[96 + lane * 12 +: 12]});
    end

    // Two equal samples in a row are needed, which filters the one sample
    // that can be caught mid-change when a FIFO level jumps on reset.
    always_ff @(posedge sys_clk) begin
      lane_seen[lane] <= lane_level[lane];
      if (sys_reset || clear) begin
        lane_high[lane] <= '0;
      end else if (lane_level[lane] == lane_seen[lane] && lane_level[lane] > lane_high[lane]) begin
        lane_high[lane] <= lane_level[lane];
      end
    end
  end

  // Fault counts, saturating
  logic [FAULT_BITS-1:0][15:0] fault_count;

  for (genvar bit_index = 0; bit_index < FAULT_BITS; bit_index++) begin : g_fault_count
    always_ff @(posedge sys_clk) begin
      if (sys_reset)
        fault_count[bit_index] <= '0;
      else if (clear)
        fault_count[bit_index] <= {15'h0, fault_event[bit_index]};
      else if (fault_event[bit_index] && fault_count[bit_index] != 16'hFFFF)
        fault_count[bit_index] <= fault_count[bit_index] + 1'b1;
    end
  end

  // Reads
  // The address and strobe are registered before the read mux, because they
  // come from the protocol engine at the far side of the die. The answer is
  // in reg_rdata on the second cycle after the strobe. The address register
  // loads only on a read strobe, and it is kept, so synthesis cannot merge it
  // with the register file's copy of the bus address. Each byte of the answer
  // has its own copy of the address register, because one copy fanned out
  // over the whole mux and its routing set the sys_clk limit.
  logic [3:0][31:0] read_value;
  logic [3:0][7:0]  read_address;
  logic             read_strobe;
  logic [3:0][7:0]  fault_offset;
  logic [3:0][7:0]  lane_offset;

  for (genvar part = 0; part < 4; part++) begin : g_read
    (* keep *) always_ff @(posedge sys_clk) begin
      if (reg_read) read_address[part] <= reg_address;
    end

    assign fault_offset[part] = read_address[part] - A_FAULT_BASE;
    assign lane_offset[part]  = read_address[part] - A_LANE_HIGH;

    always_comb begin
      read_value[part] = '0;
      case (read_address[part])
        A_CONTROL:   read_value[part] = {4'h0, {(12-DEPTH_LOG2){1'b0}}, length_minus_one,
                                         14'h0, trigger_subfield, 1'b0};
        A_STATUS:    read_value[part] = {4'h0, {(11-DEPTH_LOG2){1'b0}}, captured,
                                         14'h0, window_done_sys, window_busy_sys};
        A_INDEX:     read_value[part] = {{(32-DEPTH_LOG2){1'b0}}, read_index};
        A_DATA_HIGH: read_value[part] = window_q[63:32];
        A_DATA_LOW:  read_value[part] = window_q[31:0];
        A_SHOTS_IN:  read_value[part] = shots_count;
        A_WORDS_OUT: read_value[part] = words_count;
        A_BLANKS:    read_value[part] = blanks_count;
        A_RATE:      read_value[part] = rate;
        default: begin
          if (read_address[part] >= A_LANE_HIGH && lane_offset[part] < 8'(LANES * 4))
            read_value[part] = {20'h0, lane_high[lane_offset[part][3:2]]};
          else if (read_address[part] >= A_FAULT_BASE && fault_offset[part] < 8'(FAULT_BITS * 4))
            read_value[part] = {16'h0, fault_count[fault_offset[part][6:2]]};
        end
      endcase
    end
  end

  always_ff @(posedge sys_clk) read_strobe <= reg_read && !sys_reset;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) reg_rdata <= '0;
    else if (read_strobe)
      reg_rdata <= {read_value[3][31:24], read_value[2][23:16], read_value[1][15:8], read_value[0][7:0]};
  end

endmodule
