// Board reference oscillator with drift and a stop control
`timescale 1ps/1ps
module ref_clock #(
  parameter real PERIOD_PS = 8000.0
) (
  output logic clk
);

  real ppm              = 0.0;
  real wander_ppm       = 0.0;
  real wander_period_ps = 50.0e6;
  bit  running          = 1'b1;

  // Each edge goes out at its exact time rounded to the picosecond, and the
  // exact time runs on in fractions, so small offsets keep their mean
  realtime edge_time;

  initial begin
    clk = 1'b0;
    #(1ps);
    edge_time = $realtime;
    forever begin
      real half;
      half = PERIOD_PS / 2.0 * (1.0 + (ppm + wander_ppm *
             $sin(2.0 * 3.14159265358979 * edge_time / wander_period_ps)) * 1.0e-6);
      if (running) clk = ~clk;
      else clk = 1'b0;
      edge_time += half;
      #((edge_time - $realtime) * 1ps);
    end
  end

endmodule
