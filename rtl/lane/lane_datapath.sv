// Transform and cut of one piece per cycle, with no stall anywhere inside.
// Both cut positions are computed from the piece as it arrives, while the
// local gains GX and GY of the trapezoid terms are formed alongside and reach
// the gain products at stage 11. The cuts fix the width and height that stay,
// and a second pair of products gives the far edges of the DAC word. Right and
// top pieces leave at stage 12 and the word at stage 19, so the caller must
// reserve room for every entry before it issues one.
module lane_datapath
  import fsc_pkg::*;
  import lane_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Subfield constants, held from two cycles before the first entry
  input  coef_t              coef,
  input  logic [11:0]        pitch,
  input  logic [7:0]         margin,
  input  logic               hard_right,
  input  logic               hard_top,

  input  logic               in_valid,
  input  token_t             in_token,
  input  logic               in_poison,
  input  logic signed [13:0] in_x,
  input  logic signed [13:0] in_y,
  input  logic [11:0]        in_w,
  input  logic [11:0]        in_h,

  output logic               right_valid,
  output fwd_entry_t         right_piece,
  output logic               top_valid,
  output fwd_entry_t         top_piece,

  output logic               out_valid,
  output token_t             out_token,
  output logic               out_stay,
  output logic               out_poison,
  output logic               out_tile_fault,
  output dac_word_t          out_word
);

  // Subfield constants
  logic signed [24:0] right_base;
  logic signed [24:0] top_base;
  logic signed [39:0] x_offset;
  logic signed [39:0] y_offset;
  logic signed [13:0] pitch_signed;
  logic signed [19:0] low_limit;
  logic signed [19:0] high_limit;

  // The offsets carry the 2^21 rounding term of R(), so X0 and X1 are plain
  // shifts further down. The bases are (L << 22) - (ox << 14) without their
  // 14 zero low bits.
  always_ff @(posedge clk) begin
    right_base   <= 25'(signed'({1'b0, pitch, 8'd0})) - 25'(coef.ox);
    top_base     <= 25'(signed'({1'b0, pitch, 8'd0})) - 25'(coef.oy);
    x_offset     <= 40'(signed'({coef.ox, 14'd0})) + 40'sd2097152;
    y_offset     <= 40'(signed'({coef.oy, 14'd0})) + 40'sd2097152;
    pitch_signed <= {2'b00, pitch};
    low_limit    <= -20'(signed'({1'b0, margin}));
    high_limit   <= 20'(signed'({1'b0, pitch})) + 20'(signed'({1'b0, margin}));
  end

  // Entry fields through the cut stages
  typedef struct packed {
    token_t             token;
    logic               poison;
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic [11:0]        w;
    logic [11:0]        h;
    logic signed [14:0] x_end;
    logic signed [14:0] y_end;
  } front_t;

  localparam int CUT_STAGE = 12;

  logic   [CUT_STAGE-1:0] front_valid;
  front_t [CUT_STAGE-1:0] front;
  front_t                 arriving;

  always_comb begin
    arriving.token  = in_token;
    arriving.poison = in_poison;
    arriving.x      = in_x;
    arriving.y      = in_y;
    arriving.w      = in_w;
    arriving.h      = in_h;
    arriving.x_end  = 15'(in_x) + 15'(signed'({1'b0, in_w}));
    arriving.y_end  = 15'(in_y) + 15'(signed'({1'b0, in_h}));
  end

  always_ff @(posedge clk) begin
    front       <= {front[CUT_STAGE-2:0], arriving};
    front_valid <= {front_valid[CUT_STAGE-2:0], in_valid};
    if (reset) front_valid <= '0;
  end

  // Stage 0 to 4: products that do not depend on the trapezoid terms
  logic signed [17:0] x_operand;
  logic signed [17:0] y_operand;
  logic signed [41:0] gxy_y;
  logic signed [41:0] gyx_x;

  assign x_operand = 18'(front[0].x);
  assign y_operand = 18'(front[0].y);

  lane_coef_mult mult_gxy_y (.clk(clk), .coef(coef.gxy), .operand(y_operand), .product(gxy_y));
  lane_coef_mult mult_gyx_x (.clk(clk), .coef(coef.gyx), .operand(x_operand), .product(gyx_x));

  // Stage 4 to 11: local gains. txy*y is taken on a DSP, tyx*x in the fabric.
  logic signed [35:0] txy_y;
  logic signed [24:0] gain_x;
  logic signed [24:0] gain_y;
  logic signed [13:0] trap_operand [6];

  for (genvar s = 0; s < 6; s++) begin : g_trap_operand
    assign trap_operand[s] = front[4 + s].x;
  end

  lane_mult mult_txy_y (.clk(clk), .a(18'(coef.txy)), .b(18'(front[7].y)), .p(txy_y));

  always_ff @(posedge clk) begin
    gain_x <= add_term(coef.gxx, txy_y[26:5]);
  end

  lane_trap_gain trap_y (
    .clk       (clk),
    .term      (coef.tyx),
    .gain      (coef.gyy),
    .operand   (trap_operand),
    .local_gain(gain_y)
  );

  // Stage 11 to 15: gain products
  logic signed [42:0] gxx_x;
  logic signed [42:0] gyy_y;

  lane_coef_mult #(.COEF_W(25)) mult_gxx_x (
    .clk(clk), .coef(gain_x), .operand(18'(front[11].x)), .product(gxx_x)
  );

  lane_coef_mult #(.COEF_W(25)) mult_gyy_y (
    .clk(clk), .coef(gain_y), .operand(18'(front[11].y)), .product(gyy_y)
  );

  // Stage 5: linear parts with the offsets and rounding term, cut numerators
  logic signed [39:0] px_linear;
  logic signed [39:0] py_linear;
  logic [24:0]        nx_full;
  logic [24:0]        ny_full;

  // Below bit 14 the numerators only borrow, whenever the product has a low
  // bit set, so the borrow goes in as the low bit of a 25-bit subtraction.
  // nx_full and ny_full hold bits [38:14] of NX and NY before the shift.

  always_ff @(posedge clk) begin
    px_linear <= 40'(gxy_y) + x_offset;
    py_linear <= 40'(gyx_x) + y_offset;
    nx_full   <= 25'(({right_base, 1'b0} - {gxy_y[38:14], |gxy_y[13:0]}) >> 1);
    ny_full   <= 25'(({top_base, 1'b0} - {gyx_x[38:14], |gyx_x[13:0]}) >> 1);
  end

  // Linear parts held until the gain products arrive
  localparam int LINEAR_DELAY = 10;

  logic signed [39:0] px_delay [LINEAR_DELAY];
  logic signed [39:0] py_delay [LINEAR_DELAY];

  always_ff @(posedge clk) begin
    px_delay[0] <= px_linear;
    py_delay[0] <= py_linear;
    for (int i = 1; i < LINEAR_DELAY; i++) begin
      px_delay[i] <= px_delay[i-1];
      py_delay[i] <= py_delay[i-1];
    end
  end

  // Stage 16: corrected origin, rounding term included
  logic signed [39:0] px_round;
  logic signed [39:0] py_round;

  always_ff @(posedge clk) begin
    px_round <= px_delay[LINEAR_DELAY-1] + 40'(gxx_x);
    py_round <= py_delay[LINEAR_DELAY-1] + 40'(gyy_y);
  end

  // Stage 5 to 10: cut positions
  logic signed [19:0] x_cut;
  logic signed [19:0] y_cut;

  lane_cut_mult cut_x (
    .clk       (clk),
    .numerator (nx_full[24:4]),
    .reciprocal(coef.rgxx),
    .cut       (x_cut)
  );

  lane_cut_mult cut_y (
    .clk       (clk),
    .numerator (ny_full[24:4]),
    .reciprocal(coef.rgyy),
    .cut       (y_cut)
  );

  // Stage 11: compare the cuts with the piece and form every candidate edge
  logic               right_whole;
  logic               right_inside;
  logic               top_whole;
  logic               top_inside;
  logic [11:0]        cut_width;
  logic [11:0]        cut_height;
  logic signed [13:0] right_x;
  logic signed [13:0] right_cut_x;
  logic [11:0]        right_cut_width;
  logic signed [13:0] top_y;
  logic signed [13:0] top_cut_y;
  logic [11:0]        top_cut_height;

  // One subtraction gives both the compare and the width that stays
  logic signed [20:0] x_cut_offset;
  logic signed [20:0] y_cut_offset;

  assign x_cut_offset = 21'(x_cut) - 21'(front[10].x);
  assign y_cut_offset = 21'(y_cut) - 21'(front[10].y);

  always_ff @(posedge clk) begin
    right_whole     <= x_cut_offset[20] || x_cut_offset == '0;
    right_inside    <= x_cut < 20'(front[10].x_end);
    top_whole       <= y_cut_offset[20] || y_cut_offset == '0;
    top_inside      <= y_cut < 20'(front[10].y_end);
    cut_width       <= 12'(x_cut_offset);
    cut_height      <= 12'(y_cut_offset);
    right_x         <= front[10].x - pitch_signed;
    right_cut_x     <= 14'(x_cut) - pitch_signed;
    right_cut_width <= 12'(20'(front[10].x_end) - x_cut);
    top_y           <= front[10].y - pitch_signed;
    top_cut_y       <= 14'(y_cut) - pitch_signed;
    top_cut_height  <= 12'(20'(front[10].y_end) - y_cut);
  end

  // Stage 12: decide what stays and what goes
  logic        go_right_whole;
  logic        go_right_split;
  logic        keeps_part;
  logic        go_top_whole;
  logic        go_top_split;
  logic [11:0] stay_width;
  logic        is_piece;

  assign is_piece       = front_valid[11] && front[11].token == TOKEN_PIECE;
  assign go_right_whole = hard_right && right_whole;
  assign go_right_split = hard_right && !right_whole && right_inside;
  assign keeps_part     = !go_right_whole;
  assign go_top_whole   = hard_top && keeps_part && top_whole;
  assign go_top_split   = hard_top && keeps_part && !top_whole && top_inside;
  assign stay_width     = go_right_split ? cut_width : front[11].w;

  logic [11:0] width_12;
  logic [11:0] height_12;

  typedef struct packed {
    token_t token;
    logic   poison;
    logic   stay;
  } back_t;

  localparam int LAST_STAGE = 19;

  logic  [LAST_STAGE:CUT_STAGE] back_valid;
  back_t [LAST_STAGE:CUT_STAGE] back;
  back_t                        leaving;

  always_comb begin
    leaving.token  = front[11].token;
    leaving.poison = front[11].poison;
    leaving.stay   = keeps_part && !go_top_whole;
  end

  always_ff @(posedge clk) begin
    right_valid        <= is_piece && (go_right_whole || go_right_split);
    right_piece.poison <= front[11].poison;
    right_piece.x      <= go_right_split ? right_cut_x : right_x;
    right_piece.y      <= front[11].y;
    right_piece.w      <= go_right_split ? right_cut_width : front[11].w;
    right_piece.h      <= front[11].h;

    top_valid          <= is_piece && (go_top_whole || go_top_split);
    top_piece.poison   <= front[11].poison;
    top_piece.x        <= front[11].x;
    top_piece.y        <= go_top_split ? top_cut_y : top_y;
    top_piece.w        <= stay_width;
    top_piece.h        <= go_top_split ? top_cut_height : front[11].h;

    width_12           <= stay_width;
    height_12          <= go_top_split ? cut_height : front[11].h;

    back       <= {back[LAST_STAGE-1:CUT_STAGE], leaving};
    back_valid <= {back_valid[LAST_STAGE-1:CUT_STAGE], front_valid[11]};

    if (reset) begin
      right_valid <= 1'b0;
      top_valid   <= 1'b0;
      back_valid  <= '0;
    end
  end

  // Stage 12 to 16: size products with the local gains of the piece
  logic signed [24:0] gain_x_12;
  logic signed [24:0] gain_y_12;
  logic signed [42:0] gxx_w;
  logic signed [42:0] gyy_h;

  always_ff @(posedge clk) begin
    gain_x_12 <= gain_x;
    gain_y_12 <= gain_y;
  end

  lane_coef_mult #(.COEF_W(25)) mult_gxx_w (
    .clk    (clk),
    .coef   (gain_x_12),
    .operand({6'd0, width_12}),
    .product(gxx_w)
  );

  lane_coef_mult #(.COEF_W(25)) mult_gyy_h (
    .clk    (clk),
    .coef   (gain_y_12),
    .operand({6'd0, height_12}),
    .product(gyy_h)
  );

  // Stage 17: far edges
  logic signed [39:0] px_far;
  logic signed [39:0] py_far;
  logic signed [17:0] x_near;
  logic signed [17:0] y_near;

  always_ff @(posedge clk) begin
    px_far <= px_round + 40'(gxx_w);
    py_far <= py_round + 40'(gyy_h);
    x_near <= px_round[39:22];
    y_near <= py_round[39:22];
  end

  // Stage 18: word fields and tile bounds
  logic signed [17:0] x_far;
  logic signed [17:0] y_far;
  logic signed [18:0] word_x;
  logic signed [18:0] word_y;
  logic signed [18:0] word_w;
  logic signed [18:0] word_h;
  logic               near_inside;
  logic               far_inside;

  assign x_far = px_far[39:22];
  assign y_far = py_far[39:22];

  always_ff @(posedge clk) begin
    word_x      <= 19'(coef.fx) + 19'(x_near);
    word_y      <= 19'(coef.fy) + 19'(y_near);
    word_w      <= 19'(x_far) - 19'(x_near);
    word_h      <= 19'(y_far) - 19'(y_near);
    near_inside <= 20'(x_near) >= low_limit && 20'(y_near) >= low_limit;
    far_inside  <= 20'(x_far) <= high_limit && 20'(y_far) <= high_limit;
  end

  // Stage 19: tile check and word
  logic tile_ok;

  assign tile_ok = near_inside && far_inside
                && word_w >= 0 && word_w < 19'sd8192
                && word_h >= 0 && word_h < 19'sd8192
                && word_x[18] == word_x[17] && word_y[18] == word_y[17];

  always_ff @(posedge clk) begin
    out_word.kind  <= DAC_SHOT;
    out_word.x     <= word_x[17:0];
    out_word.y     <= word_y[17:0];
    out_word.w     <= word_w[12:0];
    out_word.h     <= word_h[12:0];
    out_poison     <= back[LAST_STAGE-1].poison || !tile_ok;
    out_tile_fault <= back_valid[LAST_STAGE-1] && back[LAST_STAGE-1].token == TOKEN_PIECE
                   && back[LAST_STAGE-1].stay && !tile_ok;
    if (reset) out_tile_fault <= 1'b0;
  end

  // Sign copies and bits below the rounding point
  logic unused_bits;

  assign unused_bits = ^{gxx_x[42:40], gxy_y[41:40], gyx_x[41:40], gyy_y[42:40], gxx_w[42:40],
                         gyy_h[42:40], txy_y[35:27], txy_y[4:0], nx_full[3:0], ny_full[3:0],
                         px_far[21:0], py_far[21:0]};

  assign out_valid = back_valid[LAST_STAGE];
  assign out_token = back[LAST_STAGE].token;
  assign out_stay  = back[LAST_STAGE].stay;

endmodule
