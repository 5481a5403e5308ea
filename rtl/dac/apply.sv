// Late stage-error add and blanking
//
// Each word taken from the reorder unit is moved by the stage terms on the
// predictor's ports in the cycle it is taken, range-checked, and held for the
// link. The whole pipeline stalls on tx_ready, and every stage ages its word
// by one cycle per clock, so the stale check at the output sees the true age
// of the older sample however long the word waited. Any fault raised here
// blanks every later word until fault_latched comes back from the control
// unit, which covers the round trip through the latch.
module apply
  import fsc_pkg::*;
#(
  // Age of sample n-1 at the link handshake, in cycles, from which a word is
  // blanked. It is derived in Reorder, stage-error apply and DAC link,
  // section Stale limit.
  parameter int AGE_LIMIT = 236
) (
  input  logic               dac_sclk,
  input  logic               dac_reset,

  input  logic signed [17:0] defl_min,
  input  logic signed [17:0] defl_max,
  input  logic               fault_latched,
  input  logic               hold_request,

  input  logic               in_valid,
  output logic               in_ready,
  input  dac_word_t          in_word,
  input  logic               in_poison,

  input  logic               stage_valid,
  input  logic signed [19:0] stage_sx,
  input  logic signed [19:0] stage_sy,
  input  logic signed [31:0] stage_yaw,
  input  logic [15:0]        stage_age,

  output logic               tx_valid,
  input  logic               tx_ready,
  input  logic               tx_ready_next,
  output logic [63:0]        tx_word,

  output logic               fault_range,
  output logic               fault_poison,
  output logic               fault_stale
);

  localparam logic [15:0] SOON_FROM  = 16'(AGE_LIMIT - 2);
  localparam logic [15:0] EARLY_FROM = 16'(AGE_LIMIT - 3);
  localparam logic [63:0] BLANK_WORD = {DAC_BLANK, 62'd0};

  function automatic logic [15:0] older(input logic [15:0] age);
    return (age == 16'hFFFF) ? age : age + 1'b1;
  endfunction

  // Stage enable
  // advance is the registered value of !tx_valid || tx_ready, loaded a cycle
  // ahead from the link's early ready. It enables every stage, and the age
  // chain is placed beside the predictor far from the link, so a ready from
  // the link through a LUT into those enables did not fit in a cycle.
  logic advance;
  logic take;
  logic valid_7;
  logic valid_6;
  logic valid_7_next;

  assign valid_7_next = !dac_reset && (advance ? valid_6 : valid_7);

  always_ff @(posedge dac_sclk) advance <= !valid_7_next || tx_ready_next;

  assign in_ready = advance && !dac_reset;
  assign take     = in_valid && in_ready;

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  logic advance_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge dac_sclk) begin
    advance_checked <= advance_checked || dac_reset;
    if (advance_checked && advance !== (!tx_valid || tx_ready))
      $error("advance mismatch: advance is %b, tx_valid %b, tx_ready %b", advance, tx_valid, tx_ready);
  end
`endif

  // Stage 1: capture word and terms
  // The terms come from the predictor at the far side of the device, so they
  // are registered here with no logic in front.
  logic               valid_1;
  dac_word_t          word_1;
  logic               poison_1;
  logic               stage_ok_1;
  logic signed [14:0] yaw_high_1;
  logic [16:0]        yaw_low_1;
  logic signed [19:0] sx_1;
  logic signed [19:0] sy_1;
  logic [15:0]        age_1;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_1 <= 1'b0;
    else if (advance) valid_1 <= take;

    if (advance) begin
      word_1     <= in_word;
      poison_1   <= in_poison;
      stage_ok_1 <= stage_valid;
      yaw_high_1 <= stage_yaw[31:17];
      yaw_low_1  <= stage_yaw[16:0];
      sx_1       <= stage_sx;
      sy_1       <= stage_sy;
      age_1      <= older(stage_age);
    end else begin
      age_1      <= older(age_1);
    end
  end

  // Stage 2: multiplier operands
  // The operands of the yaw products are the input registers of the
  // multipliers, and the products of stage 3 their output registers.
  logic               valid_2;
  logic [1:0]         kind_2;
  logic [25:0]        size_2;
  logic               poison_2;
  logic               stage_ok_2;
  logic signed [20:0] base_x_2;
  logic signed [20:0] base_y_2;
  logic [15:0]        age_2;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_2 <= 1'b0;
    else if (advance) valid_2 <= valid_1;

    if (advance) begin
      kind_2           <= word_1.kind;
      size_2           <= {word_1.w, word_1.h};
      poison_2         <= poison_1;
      stage_ok_2       <= stage_ok_1;
      base_x_2         <= 21'(word_1.x) + 21'(sx_1);
      base_y_2         <= 21'(word_1.y) + 21'(sy_1);
      age_2            <= older(age_1);
    end else begin
      age_2            <= older(age_2);
    end
  end

  // Stage 3: yaw products
  logic               valid_3;
  logic [1:0]         kind_3;
  logic [25:0]        size_3;
  logic               poison_3;
  logic               stage_ok_3;
  /* verilator lint_off UNUSEDSIGNAL */
  // A product of the 15-bit high part fits in 33 bits
  logic signed [35:0] rx_high_3;
  logic signed [35:0] ry_high_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [35:0] rx_low_3;
  logic signed [35:0] ry_low_3;
  logic signed [20:0] base_x_3;
  logic signed [20:0] base_y_3;
  logic [15:0]        age_3;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_3 <= 1'b0;
    else if (advance) valid_3 <= valid_2;

    if (advance) begin
      kind_3     <= kind_2;
      size_3     <= size_2;
      poison_3   <= poison_2;
      stage_ok_3 <= stage_ok_2;
      base_x_3   <= base_x_2;
      base_y_3   <= base_y_2;
      age_3      <= older(age_2);
    end else begin
      age_3      <= older(age_3);
    end
  end

  dac_mult rx_high (
    .clk(dac_sclk), .enable(advance), .a(18'(yaw_high_1)), .b(word_1.y), .p(rx_high_3)
  );

  dac_mult rx_low (
    .clk(dac_sclk), .enable(advance), .a($signed({1'b0, yaw_low_1})), .b(word_1.y), .p(rx_low_3)
  );

  dac_mult ry_high (
    .clk(dac_sclk), .enable(advance), .a(18'(yaw_high_1)), .b(word_1.x), .p(ry_high_3)
  );

  dac_mult ry_low (
    .clk(dac_sclk), .enable(advance), .a($signed({1'b0, yaw_low_1})), .b(word_1.x), .p(ry_low_3)
  );

  // Stage 4: rounded rotation terms
  // The low product's bits below 17 never carry into bit 32, so
  // (qyaw * v + 2^31) >>> 32 equals (high + (low >>> 17) + 2^14) >>> 15.
  logic               valid_4;
  logic [1:0]         kind_4;
  logic [25:0]        size_4;
  logic               poison_4;
  logic               stage_ok_4;
  logic signed [18:0] rx_4;
  logic signed [18:0] ry_4;
  logic signed [17:0] base_x_4;
  logic signed [17:0] base_y_4;
  logic signed [21:0] room_min_x_4;
  logic signed [21:0] room_max_x_4;
  logic signed [21:0] room_min_y_4;
  logic signed [21:0] room_max_y_4;
  logic [15:0]        age_4;
  logic signed [33:0] rx_sum;
  logic signed [33:0] ry_sum;
  logic signed [21:0] limit_low;
  logic signed [21:0] limit_high;

  assign rx_sum = 34'(rx_high_3) + 34'(rx_low_3 >>> 17) + 34'sd16384;
  assign ry_sum = 34'(ry_high_3) + 34'(ry_low_3 >>> 17) + 34'sd16384;

  assign limit_low  = 22'(defl_min);
  assign limit_high = 22'(defl_max);

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_4 <= 1'b0;
    else if (advance) valid_4 <= valid_3;

    if (advance) begin
      kind_4     <= kind_3;
      size_4     <= size_3;
      poison_4   <= poison_3;
      stage_ok_4 <= stage_ok_3;
      rx_4       <= 19'(rx_sum >>> 15);
      ry_4       <= 19'(ry_sum >>> 15);
      base_x_4   <= 18'(base_x_3);
      base_y_4   <= 18'(base_y_3);
      age_4      <= older(age_3);
      // Room to the deflector limits before the rotation term
      room_min_x_4 <= 22'(base_x_3) - limit_low;
      room_max_x_4 <= limit_high - 22'(base_x_3);
      room_min_y_4 <= 22'(base_y_3) - limit_low;
      room_max_y_4 <= limit_high - 22'(base_y_3);
    end else begin
      age_4      <= older(age_4);
    end
  end

  // Stage 5: sums with guard bits and range compares
  // Each compare is the sign of the room left after the rotation term, so it
  // runs from stage 4 flops beside the sums. Compared on out_x_5 in stage 6,
  // the chains were placed far from those flops and missed the cycle.
  logic               valid_5;
  logic [1:0]         kind_5;
  logic [25:0]        size_5;
  logic               poison_5;
  logic               stage_ok_5;
  logic signed [17:0] out_x_5;
  logic signed [17:0] out_y_5;
  logic [3:0]         outside_5;
  logic [15:0]        age_5;
  logic               early_5;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the signs are used
  logic signed [22:0] over_min_x;
  logic signed [22:0] under_max_x;
  logic signed [22:0] over_min_y;
  logic signed [22:0] under_max_y;
  /* verilator lint_on UNUSEDSIGNAL */

  assign over_min_x  = 23'(room_min_x_4) - 23'(rx_4);
  assign under_max_x = 23'(room_max_x_4) + 23'(rx_4);
  assign over_min_y  = 23'(room_min_y_4) + 23'(ry_4);
  assign under_max_y = 23'(room_max_y_4) - 23'(ry_4);

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_5 <= 1'b0;
    else if (advance) valid_5 <= valid_4;

    if (advance) begin
      kind_5     <= kind_4;
      size_5     <= size_4;
      poison_5   <= poison_4;
      stage_ok_5 <= stage_ok_4;
      out_x_5    <= base_x_4 - 18'(rx_4);
      out_y_5    <= base_y_4 + 18'(ry_4);
      outside_5  <= {over_min_x[22], under_max_x[22],
                     over_min_y[22], under_max_y[22]};
      age_5      <= older(age_4);
      early_5    <= age_4 >= EARLY_FROM;
    end else begin
      age_5      <= older(age_5);
      early_5    <= age_5 >= EARLY_FROM;
    end
  end

  // Stage 6: range flags
  // The four compares are registered apart and combined in stage 7.
  logic [63:0]        word_6;
  logic               data_6;
  logic               poison_6;
  logic               stage_ok_6;
  logic [3:0]         outside_6;
  logic [15:0]        age_6;
  logic               early_6;
  logic               soon_6;

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_6 <= 1'b0;
    else if (advance) valid_6 <= valid_5;

    if (advance) begin
      word_6     <= {kind_5, out_x_5, out_y_5, size_5};
      data_6     <= kind_5 == DAC_SHOT || kind_5 == DAC_SUBFIELD;
      poison_6   <= poison_5;
      stage_ok_6 <= stage_ok_5;
      outside_6  <= outside_5;
      age_6      <= older(age_5);
      early_6    <= age_5 >= EARLY_FROM;
    end else begin
      age_6      <= older(age_6);
      early_6    <= age_6 >= EARLY_FROM;
    end
  end

  // Stage 7: blanking into the output register
  // The port is driven straight from flops, so the blanking decision is made
  // on the values the flags will have in the next cycle, which gives the same
  // words as deciding at the handshake. Both outcomes, the word of stage 6
  // moving up and the word of stage 7 staying, are prepared apart, and only
  // the final choice waits for advance. When stage 6 moves up, a valid word
  // in stage 7 is leaving in this cycle, so its fault sets the hold.
  // soon_k says that the word of stage k is stale one cycle later, and
  // early_k that soon_k will be set one cycle later. The soon flags are
  // loaded from the early flags with no compare in front.
  logic [63:0] word_7;
  logic [63:0] out_word_7;
  logic        data_7;
  logic        poison_7;
  logic        stage_ok_7;
  logic        range_bad_7;
  logic        stale_7;
  logic [15:0] age_7;
  logic        early_7;
  logic        soon_7;
  logic        fault_seen;
  logic        hold;
  logic        handshake;
  logic        word_fault;
  logic        range_bad_6;
  logic        hold_moving;
  logic        hold_staying;
  logic        blank_moving;
  logic        blank_staying;
  // Kept apart, see below
  (* keep *) logic other_moving;
  (* keep *) logic other_staying;
  logic        range_bad_6_blank;
  logic        range_bad_7_blank;
  logic        soon_6_blank;
  logic        soon_7_blank;
  logic        stale_7_blank;

  // Stale flags of stages 6 and 7
  // Kept, so that synthesis does not merge them with their blanking copies
  (* keep *) always_ff @(posedge dac_sclk) begin
    if (advance) begin
      soon_6  <= early_5;
      soon_7  <= early_6;
      stale_7 <= soon_6;
    end else begin
      soon_6  <= early_6;
      soon_7  <= early_7;
      stale_7 <= soon_7;
    end
  end

  // Blanking copies
  // The range and age flags are placed with the range compares and the age
  // chain beside the predictor, about 70 rows from the output register, and
  // the wire from there through the blanking gates missed dac_sclk. These
  // kept copies load exactly as the flags they copy and feed only the
  // blanking and the hold, so they are placed beside the output register and
  // the long wire ends in a flop. Every word is blanked in the same cycle.
  (* keep *) always_ff @(posedge dac_sclk) begin
    if (advance) begin
      range_bad_6_blank <= |outside_5;
      range_bad_7_blank <= range_bad_6_blank;
      soon_6_blank      <= early_5;
      soon_7_blank      <= early_6;
      stale_7_blank     <= soon_6_blank;
    end else begin
      soon_6_blank      <= early_6;
      soon_7_blank      <= early_7;
      stale_7_blank     <= soon_7_blank;
    end
  end

  assign handshake   = valid_7 && tx_ready;
  assign word_fault  = (data_7 && (range_bad_7_blank || stale_7_blank || !stage_ok_7)) || poison_7;
  assign range_bad_6 = |outside_6;

  always_comb begin
    if (dac_reset)       hold_staying = 1'b1;
    else if (fault_seen) hold_staying = 1'b0;
    else                 hold_staying = hold || hold_request;

    if (dac_reset)       hold_moving = 1'b1;
    else if (fault_seen) hold_moving = 1'b0;
    else                 hold_moving = hold || hold_request || (valid_7 && word_fault);

    // The age flags enter one gate before the output multiplexers
    other_moving  = (data_6 && (range_bad_6_blank || !stage_ok_6)) || poison_6 ||
                    !data_6 || fault_latched || hold_moving;
    other_staying = (data_7 && (range_bad_7_blank || !stage_ok_7)) || poison_7 ||
                    !data_7 || fault_latched || hold_staying;
    blank_moving  = other_moving || (data_6 && soon_6_blank);
    blank_staying = other_staying || (data_7 && soon_7_blank);
  end

  always_ff @(posedge dac_sclk) begin
    if (dac_reset)    valid_7 <= 1'b0;
    else if (advance) valid_7 <= valid_6;

    if (advance) begin
      word_7      <= word_6;
      data_7      <= data_6;
      poison_7    <= poison_6;
      stage_ok_7  <= stage_ok_6;
      range_bad_7 <= range_bad_6;
      age_7       <= older(age_6);
      early_7     <= age_6 >= EARLY_FROM;
      hold        <= hold_moving;
      out_word_7  <= blank_moving ? BLANK_WORD : word_6;
    end else begin
      age_7       <= older(age_7);
      early_7     <= age_7 >= EARLY_FROM;
      hold        <= hold_staying;
      out_word_7  <= blank_staying ? BLANK_WORD : word_7;
    end

    fault_seen <= fault_latched;
  end

  assign tx_valid = valid_7;
  assign tx_word  = out_word_7;

`ifndef SYNTHESIS
  // Soon flags against the ages they stand for, and the blanking copies
  // against the flags, from the second cycle
  /* verilator lint_off PROCASSINIT */
  logic soon_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge dac_sclk) begin
    soon_checked <= 1'b1;
    if (soon_checked && !$isunknown({age_6, age_7, early_6, early_7, soon_6, soon_7}) &&
        (soon_6 !== (age_6 > SOON_FROM) || soon_7 !== (age_7 > SOON_FROM) ||
         early_6 !== (age_6 >= SOON_FROM) || early_7 !== (age_7 >= SOON_FROM)))
      $error("soon flags disagree with the ages: age_6 %0d soon_6 %b early_6 %b, age_7 %0d soon_7 %b early_7 %b",
             age_6, soon_6, early_6, age_7, soon_7, early_7);
    if (soon_checked && !$isunknown({soon_6, soon_7, stale_7, range_bad_6, range_bad_7}) &&
        {soon_6_blank, soon_7_blank, stale_7_blank, range_bad_6_blank, range_bad_7_blank} !==
        {soon_6, soon_7, stale_7, range_bad_6, range_bad_7})
      $error("blanking copies %b differ from the flags %b",
             {soon_6_blank, soon_7_blank, stale_7_blank, range_bad_6_blank, range_bad_7_blank},
             {soon_6, soon_7, stale_7, range_bad_6, range_bad_7});
  end
`endif

  always_ff @(posedge dac_sclk) begin
    if (dac_reset) begin
      fault_range  <= 1'b0;
      fault_poison <= 1'b0;
      fault_stale  <= 1'b0;
    end else begin
      fault_range  <= handshake && data_7 && stage_ok_7 && range_bad_7;
      fault_poison <= handshake && poison_7;
      fault_stale  <= handshake && data_7 && (stale_7 || !stage_ok_7);
    end
  end

endmodule
