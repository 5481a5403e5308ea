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
// growing partial sum, each row in a run of carry chain halves whose LUTs
// also take the AND of the row. The two rows of a stage share one chain,
// with a half that stops the carry between them. Row 12 carries the sign of
// the term, so it adds ~x and a carry in, which is -x when term[12] is set.
// The coordinate of the entry comes from the caller's pipeline, one per stage.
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

  // Rows 0 to k, k = 2s + 2, sit in bits [k+14:0] of partial_q[s], and all
  // 13 rows in [26:0] of partial_q[5]
  logic [26:0] partial_q [6];

  for (genvar s = 0; s < 6; s++) begin : g_stage
    localparam int FIRST  = 2*s + 1;
    localparam int SECOND = 2*s + 2;
    localparam int FIRST_W = s == 0 ? 16 : 15;
    localparam int BASE    = FIRST_W + 1;

    logic [26:0] earlier;
    logic [26:0] middle;
    logic [31:0] chain_a;
    logic [31:0] chain_b;
    logic [31:0] chain_c;
    logic [31:0] chain_d;
    logic [31:0] chain_sum;

    if (s == 0) begin : g_first
      assign earlier = '0;
    end else begin : g_next
      assign earlier = partial_q[s - 1];
    end

    // Row FIRST, with row 0 in the same halves in stage 0
    for (genvar i = 0; i < FIRST_W; i++) begin : g_first_row
      if (s == 0) begin : g_pair
        assign chain_a[i] = operand[0][i < 13 ? i : 13];
        assign chain_b[i] = term[0];
        assign chain_c[i] = i == 0 ? 1'b0 : operand[0][i - 1 < 13 ? i - 1 : 13];
      end else begin : g_row
        assign chain_a[i] = earlier[i < 13 ? FIRST + i : FIRST + 13];
        assign chain_b[i] = 1'b0;
        assign chain_c[i] = operand[s][i < 13 ? i : 13];
      end
      assign chain_d[i] = term[FIRST];
    end

    // The half between the rows stops the carry, or in the last stage makes
    // the carry in of row 12
    assign chain_a[FIRST_W] = s == 5 ? term[12] : 1'b0;
    assign chain_b[FIRST_W] = 1'b0;
    assign chain_c[FIRST_W] = 1'b0;
    assign chain_d[FIRST_W] = s == 5 ? term[12] : 1'b0;

    if (s == 0) begin : g_middle_pair
      assign middle = 27'(chain_sum[15:0]);
    end else begin : g_middle_row
      assign middle = 27'({chain_sum[14:0], earlier[FIRST-1:0]});
    end

    // Row SECOND
    for (genvar i = 0; i < 15; i++) begin : g_second_row
      assign chain_a[BASE + i] = middle[i < 13 ? SECOND + i : SECOND + 13];
      assign chain_b[BASE + i] = 1'b0;
      assign chain_c[BASE + i] = operand[s][i < 13 ? i : 13];
      assign chain_d[BASE + i] = term[SECOND];
    end

    if (BASE + 15 < 32) begin : g_spare
      assign chain_a[31] = 1'b0;
      assign chain_b[31] = 1'b0;
      assign chain_c[31] = 1'b0;
      assign chain_d[31] = 1'b0;
    end

    lane_carry_chain #(
      .WIDTH     (32),
      .INIT      (s == 0 ? INIT_PAIR : INIT_ROW),
      .SPLIT     (s == 0 ? 16 : s == 5 ? 15 : 32),
      .INIT_UPPER(s == 5 ? INIT_NEGATIVE : INIT_ROW)
    ) rows (
      .a(chain_a), .b(chain_b), .c(chain_c), .d(chain_d), .sum(chain_sum)
    );

    always_ff @(posedge clk) begin
      partial_q[s] <= 27'({chain_sum[BASE+14:BASE], middle[SECOND-1:0]});
    end

    // Spare and stopping halves, and bits above the partial sum
    logic unused_bits;

    assign unused_bits = ^{chain_sum[FIRST_W], chain_sum[31], earlier, middle};
  end

  always_ff @(posedge clk) begin
    local_gain <= add_term(gain, partial_q[5][26:5]);
  end

  // Bits below the rounding bit never reach the gain
  logic unused_bits;

  assign unused_bits = ^partial_q[5][4:0];

endmodule
