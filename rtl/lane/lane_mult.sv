// Signed 18x18 multiply with input, pipeline and output registers (latency 3)
module lane_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

`ifdef SYNTHESIS
  // Instantiated directly because synth_ecp5 does not pack registers into the
  // DSP. Every register sits in the MULT18X18D, so the fabric sees only
  // register-to-register paths.
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_PIPELINE_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED"),
    .RESETMODE("SYNC")
  ) dsp (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]),
    .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]),
    .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]),
    .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]),
    .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0),
    .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0),
    .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]), .P6(p[6]),
    .P7(p[7]), .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]), .P12(p[12]), .P13(p[13]),
    .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]), .P18(p[18]), .P19(p[19]),
    .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]), .P24(p[24]), .P25(p[25]),
    .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]), .P30(p[30]), .P31(p[31]),
    .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
  );
`else
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic signed [35:0] product_q;

  always_ff @(posedge clk) begin
    a_q       <= a;
    b_q       <= b;
    product_q <= a_q * b_q;
    p         <= product_q;
  end
`endif

endmodule

`ifdef SYNTHESIS
// The ECP5 carry cell. The Yosys cell library that synthesis reads ahead of
// the RTL declares the DSP but not this cell, so it is declared here as a
// black box for synth_ecp5 and nextpnr to take as it is.
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
)(
  input  CIN,
  input  A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule
`endif

// Carry chain of CCU2C halves. Half i adds g(a, b) and h(c, d), where the
// half's LUT over {d, c, b, a} holds g ^ h: INIT below half SPLIT, INIT_UPPER
// from there on. The carry generate of a half is its LUT with c = d = 0, so
// h(0, 0) must be 0 for the sum to be right. A half with every input low
// stops the carry, so several sums can share one chain. We instantiate the
// chain because synth_ecp5 puts every gate in front of an adder into a LUT of
// its own, which would double the cost of a product array. The chain starts
// with no carry in.
module lane_carry_chain #(
  parameter int          WIDTH      = 2,
  parameter logic [15:0] INIT       = 16'h0000,
  parameter int          SPLIT      = WIDTH,
  parameter logic [15:0] INIT_UPPER = INIT
)(
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum
);

  localparam int CELLS = (WIDTH + 1) / 2;

  // Odd widths get a spare half with every input low
  logic [2*CELLS-1:0] a_pad;
  logic [2*CELLS-1:0] b_pad;
  logic [2*CELLS-1:0] c_pad;
  logic [2*CELLS-1:0] d_pad;
  logic [2*CELLS-1:0] sum_pad;

  assign a_pad = (2*CELLS)'(a);
  assign b_pad = (2*CELLS)'(b);
  assign c_pad = (2*CELLS)'(c);
  assign d_pad = (2*CELLS)'(d);
  assign sum   = sum_pad[WIDTH-1:0];

  logic unused_pad;

  assign unused_pad = ^{1'b0, sum_pad[2*CELLS-1:WIDTH-1]};

`ifdef SYNTHESIS
  logic [CELLS:0] carry;

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(
      .INIT0    (2*i < SPLIT ? INIT : INIT_UPPER),
      .INIT1    (2*i + 1 < SPLIT ? INIT : INIT_UPPER),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) carry_cell (
      .CIN (carry[i]),
      .A0  (a_pad[2*i]),   .B0(b_pad[2*i]),   .C0(c_pad[2*i]),   .D0(d_pad[2*i]),
      .A1  (a_pad[2*i+1]), .B1(b_pad[2*i+1]), .C1(c_pad[2*i+1]), .D1(d_pad[2*i+1]),
      .S0  (sum_pad[2*i]),
      .S1  (sum_pad[2*i+1]),
      .COUT(carry[i+1])
    );
  end

  logic unused_carry;

  assign unused_carry = carry[CELLS];
`else
  // Same propagate, generate and sum as the CCU2C, one half at a time
  logic [2*CELLS:0] carry;

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 2*CELLS; i++) begin : g_half
    localparam logic [15:0] HALF_INIT = i < SPLIT ? INIT : INIT_UPPER;

    logic propagate;

    assign propagate    = HALF_INIT[{d_pad[i], c_pad[i], b_pad[i], a_pad[i]}];
    assign sum_pad[i]   = propagate ^ carry[i];
    assign carry[i + 1] = propagate ? carry[i] : HALF_INIT[{2'b00, b_pad[i], a_pad[i]}];
  end

  logic unused_carry;

  assign unused_carry = carry[2*CELLS];
`endif

endmodule
