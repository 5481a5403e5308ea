// Field stitching corrector record formats and shared types
package fsc_pkg;

  // Sizes
  localparam int LANES        = 4;
  localparam int COORD_W      = 14;
  localparam int SIZE_W       = 12;
  localparam int ROW_W        = 16;
  localparam int STRIPE_W     = 16;
  localparam int COL_W        = 4;
  localparam int TINDEX_W     = 12;
  localparam int COEF_W       = 24;
  localparam int FIELD_W      = 18;
  localparam int DAC_SIZE_W   = 13;
  localparam int PITCH_W      = 12;
  localparam int MARGIN_W     = 8;
  localparam int SRAM_ADDR_W  = 20;
  localparam int SRAM_DATA_W  = 36;

  // Shot link record types
  localparam logic [3:0] REC_IDLE     = 4'h0;
  localparam logic [3:0] REC_SHOT     = 4'h1;
  localparam logic [3:0] REC_SUBFIELD = 4'h2;
  localparam logic [3:0] REC_PACKET   = 4'h3;
  localparam logic [3:0] REC_CRC      = 4'h4;
  localparam logic [3:0] REC_END      = 4'h5;

  localparam logic [75:0] IDLE_PATTERN = 76'h5A5_A5C3_3CA5_0FF0_96E1;

  // DAC word kinds
  localparam logic [1:0] DAC_IDLE     = 2'd0;
  localparam logic [1:0] DAC_SHOT     = 2'd1;
  localparam logic [1:0] DAC_SUBFIELD = 2'd2;
  localparam logic [1:0] DAC_BLANK    = 2'd3;

  localparam logic [61:0] DAC_IDLE_PATTERN = 62'h2B5C_C3A5_96E1_0FF0;

  localparam logic [7:0] IFM_SYNC = 8'hD5;

  typedef struct packed {
    logic [3:0]         rtype;
    logic [3:0]         shape;
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic [11:0]        w;
    logic [11:0]        h;
    logic [19:0]        reserved;
  } shot_rec_t;

  typedef struct packed {
    logic [3:0]  rtype;
    logic [11:0] table_index;
    logic [3:0]  column;
    logic [15:0] row;
    logic [15:0] stripe;
    logic        last_row;
    logic        last_stripe;
    logic [15:0] next_rows;
    logic [9:0]  reserved;
  } subfield_rec_t;

  // One table entry after the fetch, parity already checked
  typedef struct packed {
    logic signed [23:0] gxx;
    logic signed [23:0] gxy;
    logic signed [23:0] gyx;
    logic signed [23:0] gyy;
    logic signed [23:0] ox;
    logic signed [23:0] oy;
    logic signed [23:0] rgxx;
    logic signed [23:0] rgyy;
    logic signed [17:0] fx;
    logic signed [17:0] fy;
    logic signed [12:0] txy;
    logic signed [12:0] tyx;
  } coef_t;

  typedef struct packed {
    logic [10:0]        reserved;
    logic               poison;
    logic [15:0]        stripe;
    logic [15:0]        row;
    logic [11:0]        h;
    logic [11:0]        w;
    logic signed [13:0] y;
    logic signed [13:0] x;
  } piece_t;

  typedef struct packed {
    logic [1:0]         kind;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [12:0]        w;
    logic [12:0]        h;
  } dac_word_t;

  // Subfield context handed from the dispatcher to a lane
  typedef struct packed {
    logic [15:0] stripe;
    logic [15:0] row;
    logic [3:0]  column;
    logic [11:0] table_index;
    logic        hard_right;
    logic        hard_top;
    logic        last_column;
    logic        poison;
    coef_t       coef;
  } sf_ctx_t;

  // Lane input FIFO entry: own shots of a subfield, closed by an end marker
  typedef struct packed {
    logic      end_mark;
    shot_rec_t shot;
  } lane_entry_t;

  // Word from a lane to the reorder buffers
  typedef struct packed {
    logic      end_mark;
    logic      poison;
    dac_word_t word;
  } lane_word_t;

  // Quasi-static configuration from the register bus
  typedef struct packed {
    logic [11:0] pitch;
    logic [7:0]  margin;
    logic [4:0]  columns;
    logic [12:0] table_count;
    logic signed [17:0] defl_min;
    logic signed [17:0] defl_max;
  } cfg_t;

  // Fault bits, in the FAULT register and on every unit's fault_pulse
  localparam int FAULT_BITS         = 26;
  localparam int F_SHOT_CRC         = 0;   // packet CRC record mismatch
  localparam int F_SHOT_SEQUENCE    = 1;   // packet sequence gap or bad framing
  localparam int F_SHOT_FORMAT      = 2;   // unknown record type, shape or size
  localparam int F_SHOT_RESET       = 3;   // shot link domain reset
  localparam int F_IFM_LINK         = 4;   // interferometer frame lost or bad
  localparam int F_IFM_RESET        = 5;   // interferometer domain reset
  localparam int F_HEADER           = 6;   // subfield out of order or malformed
  localparam int F_TABLE_RANGE      = 7;   // table index beyond TABLE_COUNT
  localparam int F_TABLE_PARITY     = 8;   // parity error on a table word
  localparam int F_TABLE_CHECK      = 9;   // table check word mismatch
  localparam int F_TILE             = 10;  // corrected piece outside its tile
  localparam int F_PIECE_PARITY     = 11;  // parity error on a pending piece
  localparam int F_RING_OVERFLOW    = 12;  // next-stripe ring over its limit
  localparam int F_ROW_TAG          = 13;  // ring entry with the wrong row tag
  localparam int F_QUEUE_OVERFLOW   = 14;  // next-row ring or spill overflow
  localparam int F_STALE            = 15;  // stage sample too old
  localparam int F_RANGE            = 16;  // deflector sum out of range
  localparam int F_LOOP_RESET       = 17;  // loop_clk domain reset
  localparam int F_SRAM_RESET       = 18;  // sram_clk domain reset
  localparam int F_DAC_RESET        = 19;  // dac_sclk domain reset
  localparam int F_POWER_UP         = 20;  // power-up or sys_clk reset
  localparam int F_CLOCK            = 21;  // clock or PLL lock lost
  localparam int F_POISON           = 22;  // poisoned word reached the apply stage
  localparam int F_REORDER          = 23;  // reorder protocol or buffer fault
  localparam int F_TABLE_RESERVED   = 24;  // nonzero reserved bit in a table entry
  localparam int F_BEAM_WITHDRAWN   = 25;  // job word sent with the beam request withdrawn

  // Link events, one pulse each on a link's own clock, counted for the
  // link state registers in the order of their addresses
  localparam int LINK_EVENTS   = 5;
  localparam int LINK_TRAINING = 0;  // training or alignment search started
  localparam int LINK_CRC      = 1;  // CRC mismatch
  localparam int LINK_FRAMING  = 2;  // framing, sequence or format error
  localparam int LINK_ALIGN    = 3;  // lock or alignment lost by a trained link
  localparam int LINK_DATA     = 4;  // PACKET record or delivered sample

  function automatic logic [3:0] byte_parity(input logic [31:0] data);
    for (int i = 0; i < 4; i++) byte_parity[i] = ^data[8*i +: 8];
  endfunction

endpackage
