// Behavioral model of the ECP5 DELAYG fixed delay line
`timescale 1ps/1ps
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output reg Z
);
  localparam integer TAP_PS = 25;

  // Edges are queued as in the DELAYF model, so none is lost in Verilator
  reg     values [$];
  time    due [$];
  event   queued;

  initial Z = 1'b0;

  always @(A) begin
    values.push_back(A);
    due.push_back($time + DEL_VALUE * TAP_PS);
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
