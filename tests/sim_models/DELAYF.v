// Behavioral model of the ECP5 DELAYF input delay line
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);
  localparam integer TAP_PS = 25;
  localparam integer TAP_MAX = 127;

  integer tap = DEL_VALUE;

  // DIRECTION low lengthens the delay on each rising edge of MOVE
  always @(negedge LOADN) tap = DEL_VALUE;
  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < TAP_MAX) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAP_MAX);

  // Every edge is queued with its due time, because an intra-assignment
  // delay in Verilator takes A when the assignment fires and loses the bit
  // whenever the delay is longer than the UI. Z changes in the NBA region,
  // so an edge due on a clock edge is seen after it.
  reg     values [$];
  time    due [$];
  event   queued;

  initial Z = 1'b0;

  always @(A) begin
    values.push_back(A);
    due.push_back($time + tap * TAP_PS);
    -> queued;
  end

  always begin
    if (due.size() == 0) @(queued);
    else begin
      if (due[0] > $time) #(due[0] - $time);
      Z <= values.pop_front();
      void'(due.pop_front());
    end
  end
endmodule
