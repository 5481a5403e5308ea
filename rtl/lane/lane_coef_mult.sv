// Coefficient of up to 35 bits times an 18-bit operand on two DSPs (latency 4)
module lane_coef_mult #(
  parameter int COEF_W = 24
)(
  input  logic                     clk,
  input  logic signed [COEF_W-1:0] coef,
  input  logic signed [17:0]       operand,
  output logic signed [COEF_W+17:0] product
);

  logic signed [35:0] low_product;
  logic signed [35:0] high_product;

  // coef = high * 2^17 + low, with the low 17 bits taken as unsigned
  lane_mult low (
    .clk(clk),
    .a  ({1'b0, coef[16:0]}),
    .b  (operand),
    .p  (low_product)
  );

  lane_mult high (
    .clk(clk),
    .a  (18'(signed'(coef[COEF_W-1:17]))),
    .b  (operand),
    .p  (high_product)
  );

  // Only the part above bit 17 needs a carry chain
  logic signed [COEF_W:0] high_part;
  logic signed [18:0]     low_carry;
  logic signed [COEF_W:0] upper_sum;

  assign high_part = high_product[COEF_W:0];
  assign low_carry = low_product[35:17];
  assign upper_sum = high_part + (COEF_W+1)'(low_carry);

  always_ff @(posedge clk) begin
    product <= {upper_sum, low_product[16:0]};
  end

  // Sign copies
  logic unused_bits;

  assign unused_bits = ^high_product[35:COEF_W+1];

endmodule

// Local gain of a trapezoid term, gain + ((term * x + 32) >>> 6), with the
// product built in the fabric (latency 7). Rows term[k] * x are summed into a
// growing partial sum, two rows per stage, each row in one carry chain whose
// halves take the AND of the row in their LUT. Row 12 carries the sign of the
// term, so it adds ~x and a carry in, which is -x when term[12] is set. The
// coordinate of the entry comes from the caller's pipeline, one per stage.
module lane_trap_gain
  import lane_pkg::*;
(
  input  logic               clk,
  input  logic signed [12:0] term,
  input  logic signed [23:0] gain,
  input  logic signed [13:0] operand [6],
  output logic signed [24:0] local_gain
);

  // CCU2C LUTs over {d, c, b, a}: (a & b) ^ (c & d), a ^ (c & d), a ^ (~c & d)
  localparam logic [15:0] INIT_PAIR     = 16'h7888;
  localparam logic [15:0] INIT_ROW      = 16'h5AAA;
  localparam logic [15:0] INIT_NEGATIVE = 16'hA5AA;

  // partial[k] holds rows 0 to k in bits [k+14:0], row 12 in [26:0]
  logic [26:0] partial [13];
  logic [26:0] partial_q [6];

  // Rows 0 and 1
  logic [15:0] pair_a;
  logic [15:0] pair_b;
  logic [15:0] pair_c;
  logic [15:0] pair_d;
  logic [15:0] pair_sum;

  for (genvar j = 0; j < 16; j++) begin : g_pair
    assign pair_a[j] = operand[0][j < 13 ? j : 13];
    assign pair_b[j] = term[0];
    assign pair_c[j] = j == 0 ? 1'b0 : operand[0][j - 1 < 13 ? j - 1 : 13];
    assign pair_d[j] = term[1];
  end

  lane_carry_chain #(.WIDTH(16), .INIT(INIT_PAIR)) row_pair (
    .a(pair_a), .b(pair_b), .c(pair_c), .d(pair_d), .sum(pair_sum)
  );

  assign partial[0] = '0;
  assign partial[1] = 27'(pair_sum);

  // Rows 2 to 11, each added at bits [k+14:k]
  for (genvar k = 2; k < 12; k++) begin : g_row
    logic [k+13:0] earlier;
    logic [14:0] row_a;
    logic [14:0] row_c;
    logic [14:0] row_d;
    logic [14:0] row_sum;

    if (k % 2 == 1) begin : g_registered
      assign earlier = partial_q[(k - 3) / 2][k+13:0];
    end else begin : g_direct
      assign earlier = partial[k - 1][k+13:0];
    end

    for (genvar i = 0; i < 15; i++) begin : g_bit
      assign row_a[i] = earlier[i < 13 ? k + i : k + 13];
      assign row_c[i] = operand[(k - 1) / 2][i < 13 ? i : 13];
      assign row_d[i] = term[k];
    end

    lane_carry_chain #(.WIDTH(15), .INIT(INIT_ROW)) row_add (
      .a(row_a), .b('0), .c(row_c), .d(row_d), .sum(row_sum)
    );

    assign partial[k] = 27'({row_sum, earlier[k-1:0]});
  end

  // Row 12 subtracts x: ~x in the chain and a first half that only makes
  // the carry in
  logic [15:0] sign_a;
  logic [15:0] sign_c;
  logic [15:0] sign_d;
  logic [15:0] sign_sum;

  for (genvar i = 0; i < 16; i++) begin : g_sign
    if (i == 0) begin : g_carry
      assign sign_a[i] = term[12];
      assign sign_c[i] = 1'b0;
    end else begin : g_bit
      assign sign_a[i] = partial[11][11 + i < 25 ? 11 + i : 25];
      assign sign_c[i] = operand[5][i - 1 < 13 ? i - 1 : 13];
    end
    assign sign_d[i] = term[12];
  end

  lane_carry_chain #(.WIDTH(16), .INIT(INIT_NEGATIVE)) row_sign (
    .a(sign_a), .b('0), .c(sign_c), .d(sign_d), .sum(sign_sum)
  );

  assign partial[12] = {sign_sum[15:1], partial[11][11:0]};

  // A register after every second row
  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++)
      partial_q[s] <= partial[2*s + 2];
    local_gain <= add_term(gain, partial_q[5][26:5]);
  end

  // The chain sum of row 12 at bit 11 is always zero, and the bits below the
  // rounding bit never reach the gain
  logic unused_bits;

  assign unused_bits = ^{partial[0], sign_sum[0], partial_q[5][4:0]};

endmodule
