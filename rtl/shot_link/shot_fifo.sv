// Shot FIFO from shot_sclk into loop_clk, with packet commit and a two-record read port.
//
// Records are written at a private pointer, and only a commit moves them
// into view. The pointer sent to loop_clk follows the commit one step per
// cycle and the read pointer is sent back in pairs, so neither Gray code ever
// changes in more than one bit at a time. A reset of either side, or a job
// start, is a flush handshake in which the write side clears its published
// pointer only while the read side is flushing, so no pointer jump is ever
// seen. The two oldest records are offered from a four-slot buffer that a
// small prefetch queue refills.
module shot_fifo
  import fsc_pkg::*;
#(
  parameter int DEPTH_LOG2 = 10
) (
  input  logic        shot_sclk,
  input  logic        shot_reset,
  input  logic        wr_valid,
  input  logic [79:0] wr_data,
  input  logic        wr_commit,
  input  logic        wr_abort,
  output logic        wr_ready,
  output logic        wr_flush,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic        loop_clk,
  input  logic        loop_reset,
  input  logic        job_start,
  output logic [1:0]  shot_avail,
  output logic [1:0][79:0] shot_head,
  input  logic [1:0]  shot_take
);

  localparam int PTR_W = DEPTH_LOG2 + 1;
  localparam int PAIR_W = DEPTH_LOG2;
  localparam int BANK_DEPTH = 1 << (DEPTH_LOG2 - 1);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PAIR_W-1:0] pair_to_gray(input logic [PAIR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PAIR_W-1:0] pair_from_gray(input logic [PAIR_W-1:0] gray);
    logic [PAIR_W-1:0] value;
    value[PAIR_W-1] = gray[PAIR_W-1];
    for (int i = PAIR_W - 2; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Even records in bank 0, odd records in bank 1
  logic [79:0] bank0 [BANK_DEPTH];
  logic [79:0] bank1 [BANK_DEPTH];

  // Crossings
  logic loop_reset_in_shot;
  logic rd_flush;
  logic rd_flush_in_shot;
  logic wr_flush_in_loop;
  logic job_flush;
  logic job_flush_in_shot;
  logic job_flush_ack;
  logic job_flush_ack_in_loop;
  logic [PTR_W-1:0] published_gray;
  logic [PTR_W-1:0] published_gray_in_loop;
  logic [PAIR_W-1:0] read_pair_gray;
  logic [PAIR_W-1:0] read_pair_gray_in_shot;

  // Write-side reset copy, kept apart from the other copies of the unit
  logic write_reset;
  (* keep *) always_ff @(posedge shot_sclk) write_reset <= shot_reset;

  // The flush flags reset to zero, so a side never takes the other side's
  // flush as seen before it has really crossed
  sync_bit #(.STAGES(2), .RESET_VALUE(1)) loop_reset_sync (
    .clk(shot_sclk), .reset(write_reset), .d(loop_reset), .q(loop_reset_in_shot));

  sync_bit #(.STAGES(2), .RESET_VALUE(0)) rd_flush_sync (
    .clk(shot_sclk), .reset(write_reset), .d(rd_flush), .q(rd_flush_in_shot));

  sync_bit #(.STAGES(2), .RESET_VALUE(0)) wr_flush_sync (
    .clk(loop_clk), .reset(loop_reset), .d(wr_flush), .q(wr_flush_in_loop));

  sync_bit #(.STAGES(2), .RESET_VALUE(0)) job_flush_sync (
    .clk(shot_sclk), .reset(write_reset), .d(job_flush), .q(job_flush_in_shot));

  sync_bit #(.STAGES(2), .RESET_VALUE(0)) job_flush_ack_sync (
    .clk(loop_clk), .reset(loop_reset), .d(job_flush_ack), .q(job_flush_ack_in_loop));

  for (genvar i = 0; i < PTR_W; i++) begin : g_published_sync
    sync_bit #(.STAGES(2), .RESET_VALUE(0)) bit_sync (
      .clk(loop_clk), .reset(loop_reset), .d(published_gray[i]), .q(published_gray_in_loop[i]));
  end

  for (genvar i = 0; i < PAIR_W; i++) begin : g_read_sync
    sync_bit #(.STAGES(2), .RESET_VALUE(0)) bit_sync (
      .clk(shot_sclk), .reset(write_reset), .d(read_pair_gray[i]), .q(read_pair_gray_in_shot[i]));
  end

  // Write side
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [PTR_W-1:0] published_ptr;
  logic [PTR_W-1:0] read_ptr_in_shot;
  logic [2:0]       flush_count;
  logic             flush_request;

  // The flush request is a register of its own, so neither reset reaches the
  // pointer enables through a long net. It rises in the same cycle as the
  // write-side reset copy.
  always_ff @(posedge shot_sclk) flush_request <= shot_reset || loop_reset_in_shot || job_flush_in_shot;

  // A job start is acknowledged only once the write side is flushing. It
  // then stays flushing until at least eight cycles after the request falls.
  always_ff @(posedge shot_sclk) begin
    if (write_reset) job_flush_ack <= 1'b0;
    else             job_flush_ack <= job_flush_in_shot && wr_flush;
  end

  assign wr_level = wr_ptr - read_ptr_in_shot;

  // Ready is registered and keeps two entries spare, so one stale cycle at one write per cycle is safe
  logic almost_full;
  always_ff @(posedge shot_sclk) begin
    read_ptr_in_shot <= {pair_from_gray(read_pair_gray_in_shot), 1'b0};
    almost_full <= wr_level >= PTR_W'((1 << DEPTH_LOG2) - 2);
  end

  assign wr_ready = !wr_flush && !almost_full;

  always_ff @(posedge shot_sclk) begin
    if (wr_valid && wr_ready) begin
      if (wr_ptr[0]) bank1[wr_ptr[DEPTH_LOG2-1:1]] <= wr_data;
      else bank0[wr_ptr[DEPTH_LOG2-1:1]] <= wr_data;
    end
  end

  always_ff @(posedge shot_sclk) begin
    if (flush_request) begin
      wr_flush <= 1'b1;
      flush_count <= '0;
      wr_ptr <= '0;
      commit_ptr <= '0;
      if (rd_flush_in_shot) published_ptr <= '0;
    end else if (wr_flush) begin
      // Leave only after the read side has flushed and both pointers have settled at zero
      if (rd_flush_in_shot) published_ptr <= '0;
      if (rd_flush_in_shot && published_ptr == '0 && read_ptr_in_shot == '0) begin
        flush_count <= flush_count + 3'd1;
        if (flush_count == 3'd7) wr_flush <= 1'b0;
      end else flush_count <= '0;
    end else begin
      if (wr_abort) wr_ptr <= commit_ptr;
      else if (wr_valid && wr_ready) wr_ptr <= wr_ptr + PTR_W'(1);

      if (wr_commit) commit_ptr <= wr_ptr;

      if (published_ptr != commit_ptr) published_ptr <= published_ptr + PTR_W'(1);
    end
  end

  always_ff @(posedge shot_sclk) published_gray <= to_gray(published_ptr);

  // Read side. Records move from the block RAM through a held output stage
  // and a two-deep queue per bank into the output buffer. Reads and refills
  // are issued from registered occupancy alone, so a take never reaches a RAM
  // address or a data enable.
  logic [PTR_W-1:0]      committed;
  logic [PTR_W-1:0]      fetch_ptr;
  logic [PTR_W-1:0]      fetch_next;
  logic [PTR_W-1:0]      fetch_avail;
  logic [1:0][DEPTH_LOG2-2:0] bank_row;
  logic [1:0]            bank_read;
  logic [79:0]           bank0_q;
  logic [79:0]           bank1_q;
  logic [1:0][79:0]      bank_q;
  logic [1:0]            stage_valid;
  logic [1:0]            stage_move;
  logic [1:0][79:0]      queue_front;
  logic [1:0][79:0]      queue_back;
  logic [1:0][1:0]       queue_count;
  logic [1:0]            queue_pop;
  logic [1:0]            head_valid;
  logic [PTR_W-1:0]      rd_ptr;
  logic                  flush_seen;

  always_ff @(posedge loop_clk) committed <= from_gray(published_gray_in_loop);

  // RAM reads
  logic [1:0] bank_free;
  logic       read_first;
  logic       read_second;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stage_move[b] = stage_valid[b] && queue_count[b] != 2'd2;
      bank_free[b]  = !stage_valid[b] || stage_move[b];
    end
    read_first  = !rd_flush && fetch_avail != '0 && (fetch_ptr[0] ? bank_free[1] : bank_free[0]);
    read_second = read_first && fetch_avail != PTR_W'(1) && (fetch_ptr[0] ? bank_free[0] : bank_free[1]);
    bank_read[0] = fetch_ptr[0] ? read_second : read_first;
    bank_read[1] = fetch_ptr[0] ? read_first : read_second;
    fetch_next = fetch_ptr + PTR_W'(read_first) + PTR_W'(read_second);
  end

  always_ff @(posedge loop_clk) begin
    if (bank_read[0]) bank0_q <= bank0[bank_row[0]];
    if (bank_read[1]) bank1_q <= bank1[bank_row[1]];
  end

  assign bank_q = {bank1_q, bank0_q};

  // Per-bank queues, two deep
  for (genvar b = 0; b < 2; b++) begin : g_queue
    always_ff @(posedge loop_clk) begin
      if (queue_pop[b] || queue_count[b] == '0)
        queue_front[b] <= queue_count[b][1] ? queue_back[b] : bank_q[b];
      if (stage_move[b]) queue_back[b] <= bank_q[b];
    end
  end

  always_ff @(posedge loop_clk) begin
    fetch_ptr   <= fetch_next;
    fetch_avail <= committed - fetch_next;
    for (int b = 0; b < 2; b++) begin
      if (bank_read[b]) bank_row[b] <= bank_row[b] + 1'b1;
      stage_valid[b] <= bank_read[b] || (stage_valid[b] && !stage_move[b]);
    end
    if (rd_flush) begin
      fetch_ptr   <= '0;
      fetch_avail <= '0;
      bank_row    <= '0;
      stage_valid <= '0;
    end
  end

  // Output buffer. Four slots, where record n sits in slot n mod 4, so a slot
  // always fills from the queue of its own bank. The refill is planned from
  // the registered fill level alone, as if nothing were taken this cycle, and
  // a take only moves the read pointer and the level. This keeps the
  // dispatcher's take decision off the queue and slot enables.
  logic [1:0]       take;
  logic [1:0]       ready_behind;
  logic [1:0]       refill;
  logic [2:0]       fill;
  logic [2:0]       fill_next;
  logic [1:0]       write_slot;
  logic [3:0][79:0] slot;
  logic [3:0]       slot_load;

  assign shot_avail = head_valid;
  assign take       = shot_take & head_valid;

  // Offered records. The record types steer the dispatcher's decision, so
  // their muxes get a copy of the read slot of their own and stay off the
  // 160-load select of the data bits.
  (* keep *) logic [1:0] type_slot;
  logic [1:0][79:0] data_word;
  logic [1:0][79:0] type_word;

  always_comb begin
    data_word[0] = slot[rd_ptr[1:0]];
    data_word[1] = slot[rd_ptr[1:0] + 2'd1];
    type_word[0] = slot[type_slot];
    type_word[1] = slot[type_slot + 2'd1];
    shot_head[0] = {type_word[0][79:76], data_word[0][75:0]};
    shot_head[1] = {type_word[1][79:76], data_word[1][75:0]};
  end

  // Refill plan
  always_comb begin
    ready_behind = queue_count[write_slot[0]] == '0 ? 2'd0
                 : queue_count[!write_slot[0]] == '0 ? 2'd1 : 2'd2;
    case (fill)
      3'd0, 3'd1, 3'd2: refill = ready_behind;
      3'd3:             refill = ready_behind != '0 ? 2'd1 : 2'd0;
      default:          refill = 2'd0;
    endcase
    queue_pop[0] = write_slot[0] ? refill == 2'd2 : refill != 2'd0;
    queue_pop[1] = write_slot[0] ? refill != 2'd0 : refill == 2'd2;
    for (int k = 0; k < 4; k++)
      slot_load[k] = (refill != 2'd0 && 2'(k) == write_slot)
                  || (refill == 2'd2 && 2'(k) == write_slot + 2'd1);
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    always_ff @(posedge loop_clk)
      if (slot_load[k]) slot[k] <= queue_front[k % 2];
  end

  // Read side of the buffer
  assign fill_next = fill + 3'(refill) - 3'(take[0]) - 3'(take[1]);

  always_ff @(posedge loop_clk) begin
    fill       <= fill_next;
    head_valid <= {fill_next >= 3'd2, fill_next != '0};
    write_slot <= write_slot + refill;
    rd_ptr     <= rd_ptr + PTR_W'(take[0]) + PTR_W'(take[1]);
    type_slot  <= type_slot + 2'(take[0]) + 2'(take[1]);

    for (int b = 0; b < 2; b++)
      queue_count[b] <= queue_count[b] - 2'(queue_pop[b]) + 2'(stage_move[b]);

    // Cleared in the same edge that starts a flush, so nothing is offered while it lasts
    if (rd_flush || loop_reset || job_start || wr_flush_in_loop) begin
      fill        <= '0;
      head_valid  <= '0;
      write_slot  <= '0;
      rd_ptr      <= '0;
      type_slot   <= '0;
      queue_count <= '0;
    end
  end

  // A job start holds its request until the write side acknowledges it.
  // wr_flush_in_loop can still show an older flush until then, so it counts
  // as seen only after the request is down and its acknowledge has fallen,
  // which is at least eight shot_sclk cycles before the write side may leave.
  always_ff @(posedge loop_clk) begin
    if (loop_reset) begin
      rd_flush <= 1'b1;
      flush_seen <= 1'b0;
      job_flush <= 1'b0;
    end else if (job_start) begin
      rd_flush <= 1'b1;
      flush_seen <= 1'b0;
      job_flush <= 1'b1;
    end else if (job_flush) begin
      if (job_flush_ack_in_loop) job_flush <= 1'b0;
    end else if (rd_flush) begin
      if (wr_flush_in_loop && !job_flush_ack_in_loop) flush_seen <= 1'b1;
      if (flush_seen && !wr_flush_in_loop && committed == '0) rd_flush <= 1'b0;
    end else if (wr_flush_in_loop) begin
      rd_flush <= 1'b1;
      flush_seen <= 1'b1;
    end
  end

  // Only whole pairs are reported back, which is never more than one step per cycle
  always_ff @(posedge loop_clk) read_pair_gray <= pair_to_gray(rd_ptr[PTR_W-1:1]);

endmodule
