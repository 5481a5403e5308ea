// Two-entry output buffer with a registered ready and no added latency
//
// The head register is the output, and it loads straight from in_data
// whenever it frees, so a word takes no extra cycle on its way through. A
// word that finds the head still held waits in the spare entry, and in_ready
// is simply the spare entry being free. The consumer's ready therefore only
// reaches the head's enables and the two valid flags, never the producer.
module head_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             head_free;

  assign in_ready  = !spare_valid;
  assign head_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // Both entries load whenever they are free, valid or not
  always_ff @(posedge clk) begin
    if (head_free)    out_data   <= spare_valid ? spare_data : in_data;
    if (!spare_valid) spare_data <= in_data;
  end

endmodule
