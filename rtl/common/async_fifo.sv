// Dual-clock FIFO with Gray pointers and a shared reset
//
// A reset on either side empties both sides. Each side builds its own
// reset from both domain resets, asserted at once and released on its own
// clock, so the read side stays empty until the write side has left reset
// and no pointer from the previous lap can reach the other side.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  // Levels from a registered binary copy of the other side's pointer, one
  // cycle older, for a side whose level path would not meet its clock
  parameter bit LEVEL_STAGE = 1'b0,
  // Write side's full flag from a register, for a write port whose enable
  // would not meet its clock. The read pointer then passes a third stage, so
  // the flag and wr_level see it a cycle later.
  parameter bit READY_STAGE = 1'b0
) (
  input  logic                wr_clk,
  input  logic                wr_reset,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic                rd_clk,
  input  logic                rd_reset,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic [DEPTH_LOG2:0] rd_level
);

  localparam int AW = DEPTH_LOG2;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Side resets
  logic wr_side_reset;
  logic rd_side_reset;
  logic any_reset;

  assign any_reset = wr_reset | rd_reset;

  reset_sync wr_reset_sync (.clk(wr_clk), .arst(any_reset), .reset(wr_side_reset));
  reset_sync rd_reset_sync (.clk(rd_clk), .arst(any_reset), .reset(rd_side_reset));

  logic [WIDTH-1:0] memory [1 << AW];

  // Pointers
  logic [AW:0] wr_binary;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_sync;
  logic        write;
  logic [AW:0] rd_binary;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_sync;
  logic        fetch;

  // Write side

  (* async_reg = "true" *) logic [AW:0] rd_gray_meta;
  (* async_reg = "true" *) logic [AW:0] rd_gray_stable;

  assign write = wr_valid && wr_ready;

  if (READY_STAGE) begin : g_ready_stage
    // Worked out from the pointers of the next cycle, for a write and for
    // none, so the write only picks between the two. The synchronizer's
    // second stage is the next value of the third, so no logic sits between
    // its two async_reg stages.
    logic        not_full;
    logic [AW:0] gray_written;
    logic [AW:0] rd_gray_late;

    assign rd_gray_sync = rd_gray_late;
    assign gray_written = to_gray(wr_binary + 1'b1);
    assign wr_ready     = !wr_side_reset && not_full;

    always_ff @(posedge wr_clk) begin
      if (wr_side_reset) begin
        rd_gray_late <= '0;
        not_full     <= 1'b1;
      end else begin
        rd_gray_late <= rd_gray_stable;
        if (write) not_full <= gray_written != {~rd_gray_stable[AW:AW-1], rd_gray_stable[AW-2:0]};
        else not_full <= wr_gray != {~rd_gray_stable[AW:AW-1], rd_gray_stable[AW-2:0]};
      end
    end

`ifndef SYNTHESIS
    // The flag holds its power-up value until the first edge
    logic checked;
    always_ff @(posedge wr_clk) checked <= 1'b1;
    always @(posedge wr_clk)
      if (checked && !wr_side_reset && not_full != (wr_gray != {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]}))
        $error("registered full flag out of step with the pointers");
`endif
  end else begin : g_ready
    assign rd_gray_sync = rd_gray_stable;
    assign wr_ready = !wr_side_reset &&
                      (wr_gray != {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});
  end

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_binary[AW-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_side_reset) begin
      wr_binary      <= '0;
      wr_gray        <= '0;
      rd_gray_meta   <= '0;
      rd_gray_stable <= '0;
    end else begin
      if (write) begin
        wr_binary <= wr_binary + 1'b1;
        wr_gray   <= to_gray(wr_binary + 1'b1);
      end
      rd_gray_meta   <= rd_gray;
      rd_gray_stable <= rd_gray_meta;
    end
  end

  logic [AW:0] rd_binary_sync;

  if (LEVEL_STAGE) begin : g_write_level_stage
    always_ff @(posedge wr_clk) begin
      if (wr_side_reset) rd_binary_sync <= '0;
      else               rd_binary_sync <= from_gray(rd_gray_sync);
    end
  end else begin : g_write_level
    assign rd_binary_sync = from_gray(rd_gray_sync);
  end

  assign wr_level = wr_binary - rd_binary_sync;

  // Read side

  (* async_reg = "true" *) logic [AW:0] wr_gray_meta;
  (* async_reg = "true" *) logic [AW:0] wr_gray_stable;

  assign wr_gray_sync = wr_gray_stable;
  assign fetch = (rd_gray != wr_gray_sync) && (!rd_valid || rd_ready) && !rd_side_reset;

  // The output register reloads whenever it is free, valid or not, so that
  // its wide enable does not wait for the Gray compare. While rd_valid is low
  // it may hold a stale or unwritten entry.
  always_ff @(posedge rd_clk) begin
    if (!rd_valid || rd_ready) rd_data <= memory[rd_binary[AW-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_side_reset) begin
      rd_binary      <= '0;
      rd_gray        <= '0;
      rd_valid       <= 1'b0;
      wr_gray_meta   <= '0;
      wr_gray_stable <= '0;
    end else begin
      if (fetch) begin
        rd_binary <= rd_binary + 1'b1;
        rd_gray   <= to_gray(rd_binary + 1'b1);
        rd_valid  <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
      wr_gray_meta   <= wr_gray;
      wr_gray_stable <= wr_gray_meta;
    end
  end

  logic [AW:0] wr_binary_sync;

  if (LEVEL_STAGE) begin : g_read_level_stage
    always_ff @(posedge rd_clk) begin
      if (rd_side_reset) wr_binary_sync <= '0;
      else               wr_binary_sync <= from_gray(wr_gray_sync);
    end
  end else begin : g_read_level
    assign wr_binary_sync = from_gray(wr_gray_sync);
  end

  assign rd_level = wr_binary_sync - rd_binary + {{AW{1'b0}}, rd_valid};

endmodule
