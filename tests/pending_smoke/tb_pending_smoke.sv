// Smoke test of the pending-fragment manager with the SRAM controller and a ZBT model
`timescale 1ps/1ps
module tb_pending_smoke;
  import fsc_pkg::*;

  localparam real LOOP_HZ = 93.75e6;
  localparam real SRAM_HZ = 150.0e6;
  localparam real SYS_HZ  = 125.0e6;

  logic loop_clk = 1'b0, sram_clk = 1'b0, sram_rd_clk = 1'b0, sram_clk_pin = 1'b0, sys_clk = 1'b0;

  task automatic run_clock(ref logic clk, input real hz, input real offset_ps);
    real half_ps = 0.5e12 / hz;
    longint edges = 0;
    #(longint'(offset_ps));
    forever begin
      longint next_ps = longint'(offset_ps + half_ps * real'(edges + 1));
      #(next_ps - longint'($realtime));
      clk = ~clk;
      edges++;
    end
  endtask

  // Board timing as in the loop testbench: capture clock 0.38 ns late, SRAM
  // clock forwarded half a period after launch, 4.35 ns out and 0.6 ns back
  int sram_out_delay_ps = 4350;
  int sram_in_delay_ps  = 600;

  initial begin
    fork
      run_clock(loop_clk, LOOP_HZ, 0.0);
      run_clock(sram_clk, SRAM_HZ, 1000.0);
      run_clock(sram_rd_clk, SRAM_HZ, 1380.0);
      run_clock(sram_clk_pin, SRAM_HZ, 1000.0 + 0.5e12 / SRAM_HZ + 4350.0);
      run_clock(sys_clk, SYS_HZ, 2300.0);
    join_none
  end

  logic loop_reset = 1'b1, sram_reset = 1'b1, sys_reset = 1'b1;
  logic pad_reset;
  assign pad_reset = sram_reset;
  logic job_start = 1'b0;
  logic seg1_loop_reset;
  logic seg1_job_start;

  assign seg1_loop_reset = loop_reset;
  assign seg1_job_start  = job_start;
  cfg_t cfg;
  assign cfg = '{pitch: 12'd1024, margin: 8'd16, columns: 5'd2, table_count: 13'd4096,
                 defl_min: -18'sd131072, defl_max: 18'sd131071};

  // Manager ports
  logic [LANES-1:0] seg1_valid, seg1_ready, seg1_last, seg1_empty;
  logic [LANES-1:0] seg3_valid, seg3_ready, seg3_last, seg3_empty;
  piece_t [LANES-1:0] seg1_piece, seg3_piece;
  logic [LANES-1:0][1:0] fwd_valid, fwd_ready;
  piece_t [LANES-1:0][1:0] fwd_piece;
  logic [LANES-1:0][1:0][1:0] fwd_queue;
  logic [LANES-1:0][1:0][3:0] fwd_column;
  logic [LANES-1:0] own_done = '0, closed = '0;
  logic seg1_req_valid = 1'b0, seg1_req_ready;
  logic [1:0] seg1_req_lane;
  logic [15:0] seg1_req_stripe, seg1_req_row;
  logic [3:0] seg1_req_column;
  logic seg3_req_valid = 1'b0, seg3_req_ready;
  logic [1:0] seg3_req_dest_lane, seg3_req_source_lane;
  logic closed_ack_valid, closed_ack_ready = 1'b1;
  logic [1:0] closed_ack_lane;
  logic tbl_req_valid = 1'b0, tbl_req_ready, tbl_req_bank = 1'b0;
  logic [11:0] tbl_req_index = '0;
  logic tbl_rsp_valid, tbl_rsp_ready = 1'b1, tbl_rsp_parity_error, tbl_rsp_last;
  logic [31:0] tbl_rsp_word;
  logic [FAULT_BITS-1:0] fault_pulse;
  logic [17:0] stripe_high_water;

  logic piece_req_valid, piece_req_ready, piece_req_write, piece_write_busy;
  logic [19:0] piece_req_addr;
  logic [31:0] piece_req_data;
  logic piece_rsp_valid, piece_rsp_perr;
  logic [31:0] piece_rsp_data;
  logic fetch_req_valid, fetch_req_ready, fetch_rsp_valid, fetch_rsp_perr;
  logic [19:0] fetch_req_addr;
  logic [31:0] fetch_rsp_data;
  logic tblw_valid = 1'b0, tblw_ready, tblr_valid = 1'b0, tblr_ready;
  logic [19:0] tblw_addr = '0, tblr_addr = '0;
  logic [31:0] tblw_data = '0;
  logic tblr_rsp_valid, tblr_rsp_perr;
  logic [31:0] tblr_rsp_data;

  logic [19:0] sram_a;
  logic [35:0] sram_dq_o, sram_dq_oe, sram_dq_i;
  logic sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n;

  pending manager (.*);

  zbt_ctrl controller (.*);

  // Board and SRAM
  logic [19:0] pin_a;
  logic pin_ce_n, pin_cke_n, pin_we_n, pin_adv_ld, pin_oe_n;
  logic [35:0] pin_dq_o, pin_dq_oe, pin_dq_in;
  wire  [35:0] pin_dq;

  always @(sram_a, sram_ce_n, sram_cke_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_dq_o, sram_dq_oe) begin
    pin_a      <= #(sram_out_delay_ps * 1ps) sram_a;
    pin_ce_n   <= #(sram_out_delay_ps * 1ps) sram_ce_n;
    pin_cke_n  <= #(sram_out_delay_ps * 1ps) sram_cke_n;
    pin_we_n   <= #(sram_out_delay_ps * 1ps) sram_we_n;
    pin_adv_ld <= #(sram_out_delay_ps * 1ps) sram_adv_ld;
    pin_oe_n   <= #(sram_out_delay_ps * 1ps) sram_oe_n;
    pin_dq_o   <= #(sram_out_delay_ps * 1ps) sram_dq_o;
    pin_dq_oe  <= #(sram_out_delay_ps * 1ps) sram_dq_oe;
  end

  always @(pin_dq) pin_dq_in <= #(sram_in_delay_ps * 1ps) pin_dq;
  assign sram_dq_i = pin_dq_in;

  for (genvar i = 0; i < 36; i++) begin : g_pins
    assign pin_dq[i] = pin_dq_oe[i] ? pin_dq_o[i] : 1'bz;
  end

  zbt_sram sram (
    .clk(sram_clk_pin), .ce_n(pin_ce_n), .cke_n(pin_cke_n), .we_n(pin_we_n),
    .adv_ld(pin_adv_ld), .oe_n(pin_oe_n), .addr(pin_a), .dq(pin_dq)
  );

  // ---------------------------------------------------------------------------
  // Checks

  int errors = 0;
  int cycle = 0;
  always @(posedge loop_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%0d FAIL %s", cycle, message);
  endtask

  // Faults, counted per bit
  int fault_count [FAULT_BITS];
  initial for (int k = 0; k < FAULT_BITS; k++) fault_count[k] = 0;
  always @(posedge loop_clk) begin
    for (int k = 0; k < FAULT_BITS; k++) if (fault_pulse[k]) fault_count[k]++;
  end

  function automatic logic [52:0] shape(input piece_t p);
    return {p.poison, p[51:0]};
  endfunction

  // Expected segment streams, one queue per lane and segment
  logic [52:0] expect1 [LANES][$];
  logic [52:0] expect3 [LANES][$];
  int last1 [LANES];
  int last3 [LANES];
  int last1_pieces [LANES];
  int last3_pieces [LANES];
  int first1_cycle [LANES];
  int end1_cycle [LANES];
  initial for (int l = 0; l < LANES; l++) begin
    last1[l] = 0; last3[l] = 0; first1_cycle[l] = -1; end1_cycle[l] = 0;
    last1_pieces[l] = 0; last3_pieces[l] = 0;
  end

  always @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      // The last beat carries the last piece, or is empty when the segment has none
      if (seg1_valid[l] && seg1_ready[l]) begin
        if (seg1_empty[l] && !seg1_last[l]) fail($sformatf("lane %0d segment 1 empty beat without last", l));
        if (!seg1_empty[l]) begin
          if (expect1[l].size() == 0) begin
            fail($sformatf("lane %0d unexpected segment 1 piece %h", l, shape(seg1_piece[l])));
          end else begin
            logic [52:0] want;
            want = expect1[l].pop_front();
            if (first1_cycle[l] < 0) first1_cycle[l] = cycle;
            if (shape(seg1_piece[l]) != want)
              fail($sformatf("lane %0d segment 1 piece %h, expected %h", l, shape(seg1_piece[l]), want));
          end
        end
        if (seg1_last[l]) begin
          if (seg1_empty[l] && last1_pieces[l] != 0) fail($sformatf("lane %0d segment 1 empty last beat after pieces", l));
          if (expect1[l].size() != 0)
            fail($sformatf("lane %0d segment 1 ended with %0d pieces missing", l, expect1[l].size()));
          last1[l]++;
          last1_pieces[l] = 0;
          end1_cycle[l] = cycle;
        end else begin
          last1_pieces[l]++;
        end
      end
      if (seg3_valid[l] && seg3_ready[l]) begin
        if (seg3_empty[l] && !seg3_last[l]) fail($sformatf("lane %0d segment 3 empty beat without last", l));
        if (!seg3_empty[l]) begin
          if (expect3[l].size() == 0) begin
            fail($sformatf("lane %0d unexpected segment 3 piece %h", l, shape(seg3_piece[l])));
          end else begin
            logic [52:0] want;
            want = expect3[l].pop_front();
            if (shape(seg3_piece[l]) != want)
              fail($sformatf("lane %0d segment 3 piece %h, expected %h", l, shape(seg3_piece[l]), want));
          end
        end
        if (seg3_last[l]) begin
          if (seg3_empty[l] && last3_pieces[l] != 0) fail($sformatf("lane %0d segment 3 empty last beat after pieces", l));
          if (expect3[l].size() != 0)
            fail($sformatf("lane %0d segment 3 ended with %0d pieces missing", l, expect3[l].size()));
          last3[l]++;
          last3_pieces[l] = 0;
        end else begin
          last3_pieces[l]++;
        end
      end
    end
  end

  // Acknowledgements
  int acks [LANES];
  initial for (int l = 0; l < LANES; l++) acks[l] = 0;
  always @(posedge loop_clk) if (closed_ack_valid && closed_ack_ready) acks[closed_ack_lane]++;

  // Segment readiness: always, or randomly
  bit random_ready = 1'b0;
  always @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      seg1_ready[l] <= !random_ready || ($urandom_range(3) != 0);
      seg3_ready[l] <= !random_ready || ($urandom_range(3) != 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane forward ports, fed from queues

  typedef struct packed {
    piece_t     piece;
    logic [1:0] queue;
    logic [3:0] column;
  } forward_t;

  forward_t forward_queue [LANES][2][$];
  int       forward_taken [LANES][2];
  initial for (int l = 0; l < LANES; l++) begin
    forward_taken[l][0] = 0; forward_taken[l][1] = 0;
  end

  initial begin
    fwd_valid = '0; fwd_piece = '0; fwd_queue = '0; fwd_column = '0;
  end

  always @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 2; p++) begin
        logic busy;
        busy = fwd_valid[l][p] && !fwd_ready[l][p];
        if (fwd_valid[l][p] && fwd_ready[l][p]) forward_taken[l][p]++;
        if (!busy) begin
          if (forward_queue[l][p].size() != 0 && (!random_ready || $urandom_range(1) == 0)) begin
            forward_t next;
            next = forward_queue[l][p].pop_front();
            fwd_valid[l][p]  <= 1'b1;
            fwd_piece[l][p]  <= next.piece;
            fwd_queue[l][p]  <= next.queue;
            fwd_column[l][p] <= next.column;
          end else begin
            fwd_valid[l][p] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenario steps

  int next_id = 1;

  // Handshakes, counted with the values before each edge, and the cycles of
  // the last few events for the latency figures
  int seg1_req_count = 0, seg3_req_count = 0, tbl_req_count = 0;
  int seg1_req_cycle = 0, seg3_req_cycle = 0, closed_cycle = 0, ack_cycle = 0, forward_cycle = 0;
  int seg1_beat_cycle = 0, seg3_beat_cycle = 0, table_req_cycle = 0, table_word_cycle = 0;
  always @(posedge loop_clk) begin
    if (seg1_req_valid && seg1_req_ready) seg1_req_cycle = cycle;
    if (seg3_req_valid && seg3_req_ready) seg3_req_cycle = cycle;
    if (|closed) closed_cycle = cycle;
    if (closed_ack_valid && closed_ack_ready) ack_cycle = cycle;
    if (fwd_valid[0][0] && fwd_ready[0][0]) forward_cycle = cycle;
    if (|(seg1_valid & ~seg1_empty)) seg1_beat_cycle = cycle;
    if (|(seg3_valid & ~seg3_empty)) seg3_beat_cycle = cycle;
    if (tbl_req_valid && tbl_req_ready) table_req_cycle = cycle;
    if (tbl_rsp_valid && table_word_cycle < table_req_cycle) table_word_cycle = cycle;

    if (seg1_req_valid && seg1_req_ready) seg1_req_count++;
    if (seg3_req_valid && seg3_req_ready) seg3_req_count++;
    if (tbl_req_valid && tbl_req_ready) tbl_req_count++;
  end
  logic [52:0] scratch [$];

  function automatic piece_t make_piece(input int stripe, input int row);
    piece_t p;
    p = '0;
    p.x = 14'(next_id);
    p.y = 14'(next_id >> 14);
    p.w = 12'(next_id * 7);
    p.h = 12'(next_id * 13);
    p.row = 16'(row);
    p.stripe = 16'(stripe);
    next_id++;
    return p;
  endfunction

  task automatic clocks(input int n);
    repeat (n) @(posedge loop_clk);
  endtask

  // What a step waits for: 1 segment-1 last beats, 3 segment-3 last beats, 0 acknowledgements
  function automatic int progress(input int what, input int lane);
    if (what == 1) return last1[lane];
    if (what == 3) return last3[lane];
    return acks[lane];
  endfunction

  task automatic wait_for(input int what, input int lane, input int value, input string name);
    int start;
    start = cycle;
    while (progress(what, lane) < value) begin
      @(posedge loop_clk);
      if (cycle - start > 200000) begin
        fail($sformatf("timeout waiting for %s", name));
        $display("0 passed, 1 failed");
        $finish;
      end
    end
  endtask

  task automatic request_seg1(input int lane, input int stripe, input int row, input int column);
    int target;
    @(negedge loop_clk);
    seg1_req_valid  = 1'b1;
    seg1_req_lane   = 2'(lane);
    seg1_req_stripe = 16'(stripe);
    seg1_req_row    = 16'(row);
    seg1_req_column = 4'(column);
    target = seg1_req_count + 1;
    do @(negedge loop_clk); while (seg1_req_count < target);
    seg1_req_valid = 1'b0;
  endtask

  task automatic request_seg3(input int dest, input int source);
    int target;
    @(negedge loop_clk);
    seg3_req_valid       = 1'b1;
    seg3_req_dest_lane   = 2'(dest);
    seg3_req_source_lane = 2'(source);
    target = seg3_req_count + 1;
    do @(negedge loop_clk); while (seg3_req_count < target);
    seg3_req_valid = 1'b0;
  endtask

  // Forward count pieces from lane on port (0 right, 1 top) and expect them at reader
  task automatic forward(input int lane, input int port, input int queue, input int column,
                         input int stripe, input int row, input int count,
                         input int sink, input int sink_lane);
    for (int k = 0; k < count; k++) begin
      forward_t item;
      item.piece  = make_piece(stripe, row);
      item.queue  = 2'(queue);
      item.column = 4'(column);
      forward_queue[lane][port].push_back(item);
      if (sink == 1) expect1[sink_lane].push_back(shape(item.piece));
      else if (sink == 3) expect3[sink_lane].push_back(shape(item.piece));
      else scratch.push_back(shape(item.piece));
    end
  endtask

  task automatic drain_forward(input int lane);
    while (forward_queue[lane][0].size() != 0 || forward_queue[lane][1].size() != 0 ||
           fwd_valid[lane] != 0)
      @(posedge loop_clk);
  endtask

  task automatic pulse_own_done(input int lane);
    drain_forward(lane);
    @(negedge loop_clk);
    own_done[lane] = 1'b1;
    @(negedge loop_clk);
    own_done[lane] = 1'b0;
  endtask

  task automatic pulse_closed(input int lane);
    drain_forward(lane);
    @(negedge loop_clk);
    closed[lane] = 1'b1;
    @(negedge loop_clk);
    closed[lane] = 1'b0;
  endtask

  // One subfield on a lane: segment 1, own pieces, segment 3, close and acknowledgement
  // Column 0 gets its empty segment-3 beat right after own_done, before its seg3_req
  task automatic finish_subfield(input int lane, input int column, input int source, input bit seg3);
    int done3;
    wait_for(1, lane, last1[lane] + 1, $sformatf("segment 1 of lane %0d", lane));
    done3 = last3[lane];
    pulse_own_done(lane);
    if (seg3) request_seg3(lane, source);
    wait_for(3, lane, done3 + 1, $sformatf("segment 3 of lane %0d", lane));
    pulse_closed(lane);
    wait_for(0, lane, acks[lane] + 1, $sformatf("closed_ack of lane %0d", lane));
  endtask

  // The manager's own count of each direct queue must match the FIFO. It
  // counts the entries taken from the head queue a cycle late.
  always @(posedge loop_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!loop_reset && manager.chip_total[l] !=
          manager.chip_level[l] + 12'(manager.head_count[l]) + 12'(manager.head_pop_late[l]))
        fail($sformatf("lane %0d direct queue count %0d, FIFO holds %0d", l, manager.chip_total[l],
                       manager.chip_level[l] + 12'(manager.head_count[l]) + 12'(manager.head_pop_late[l])));
    end
  end

  // Trace of the manager's lane states, with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge loop_clk) begin
    if (trace && cycle % 50 == 0)
      $display("%0d states %0d %0d %0d %0d clear %b req %b/%b fwd %b/%b reads %0d spill %0d chip %0d",
               cycle, manager.state[0], manager.state[1], manager.state[2], manager.state[3],
               manager.clear, seg1_req_valid, seg1_req_ready, fwd_valid, fwd_ready,
               manager.reads_out, manager.spill_count[0], manager.chip_level[0]);
  end

  // ---------------------------------------------------------------------------
  // Scenarios

  int rate_pieces = 0;
  int rate_cycles = 0;

  initial begin
    int faults_before;

    #100000;
    loop_reset = 1'b0;
    sram_reset = 1'b0;
    sys_reset  = 1'b0;
    clocks(40);

    // 1. Direct queue past its 2,048 on-chip places, so it spills and refills,
    // top pieces into ring 0, and next-stripe pieces from the last column.
    $display("%0d scenario 1: spill, refill, rings", cycle);
    request_seg1(0, 0, 0, 0);
    forward(0, 0, 0, 0, 0, 0, 2300, 3, 1);
    forward(0, 1, 1, 0, 0, 1, 40, 1, 2);
    wait_for(1, 0, 1, "segment 1 of (0,0,0)");
    pulse_own_done(0);
    wait_for(3, 0, 1, "segment 3 of (0,0,0)");
    pulse_closed(0);
    wait_for(0, 0, 1, "closed_ack of (0,0,0)");

    request_seg1(1, 0, 0, 1);
    forward(1, 0, 2, 1, 1, 0, 30, 1, 3);
    finish_subfield(1, 1, 0, 1'b1);

    request_seg1(2, 0, 1, 0);
    finish_subfield(2, 0, 0, 1'b1);
    request_seg1(3, 1, 0, 0);
    finish_subfield(3, 0, 0, 1'b1);
    if (fault_pulse != 0 || fault_count[F_QUEUE_OVERFLOW] != 0) fail("fault in scenario 1");

    // 2. Two readers of one direct queue, the later one asking first
    $display("%0d scenario 2: two readers of one direct queue", cycle);
    random_ready = 1'b1;
    request_seg1(0, 1, 1, 0);
    forward(0, 0, 0, 0, 1, 1, 5, 3, 1);
    wait_for(1, 0, last1[0] + 1, "segment 1 of (1,1,0)");
    pulse_own_done(0);
    wait_for(3, 0, last3[0] + 1, "segment 3 of (1,1,0)");
    pulse_closed(0);
    wait_for(0, 0, acks[0] + 1, "closed_ack of (1,1,0)");
    request_seg1(0, 1, 2, 0);
    forward(0, 0, 0, 0, 1, 2, 4, 3, 2);
    wait_for(1, 0, last1[0] + 1, "segment 1 of (1,2,0)");
    pulse_own_done(0);
    wait_for(3, 0, last3[0] + 1, "segment 3 of (1,2,0)");
    pulse_closed(0);
    wait_for(0, 0, acks[0] + 1, "closed_ack of (1,2,0)");
    // (1,2,1) on lane 2 asks first and must wait for (1,1,1) on lane 1
    request_seg1(2, 1, 2, 1);
    wait_for(1, 2, last1[2] + 1, "segment 1 of (1,2,1)");
    pulse_own_done(2);
    request_seg3(2, 0);
    clocks(200);
    if (last3[2] != 1 || expect3[2].size() != 4) fail("second reader took the first reader's pieces");
    request_seg1(1, 1, 1, 1);
    wait_for(1, 1, last1[1] + 1, "segment 1 of (1,1,1)");
    pulse_own_done(1);
    request_seg3(1, 0);
    wait_for(3, 1, last3[1] + 1, "segment 3 of (1,1,1)");
    wait_for(3, 2, last3[2] + 1, "segment 3 of (1,2,1)");
    pulse_closed(1);
    pulse_closed(2);
    wait_for(0, 2, acks[2] + 1, "closed_ack of (1,2,1)");
    random_ready = 1'b0;

    // 3. Parity error on a piece in the spill ring: delivered poisoned, one
    // F_PIECE_PARITY. Next-row pieces are read ahead as soon as they are
    // written, so a spilled direct piece is the one that waits in the SRAM.
    $display("%0d scenario 3: parity poison", cycle);
    faults_before = fault_count[F_PIECE_PARITY];
    begin
      int spill_word;
      int spilled;
      int done3;
      spill_word = 974848 + int'(manager.spill_write[0]);
      request_seg1(0, 2, 0, 0);
      forward(0, 0, 0, 0, 2, 0, 2100, 3, 1);
      wait_for(1, 0, last1[0] + 1, "segment 1 of (2,0,0)");
      done3 = last3[0];
      pulse_own_done(0);
      clocks(50);
      // find the spilled piece by its first word, then flip bit 37 of it
      spilled = -1;
      foreach (expect3[1][k]) if (expect3[1][k][31:0] == sram.peek(spill_word)[31:0]) spilled = k;
      if (spilled < 0) begin
        fail("no spilled piece found for the parity scenario");
      end else begin
        sram.flip_bit(spill_word + 1, 5);
        expect3[1][spilled] = expect3[1][spilled] ^ (53'(1) << 37) | (53'(1) << 52);
      end
      wait_for(3, 0, done3 + 1, "segment 3 of (2,0,0)");
      pulse_closed(0);
      wait_for(0, 0, acks[0] + 1, "closed_ack of (2,0,0)");
      request_seg1(1, 2, 0, 1);
      finish_subfield(1, 1, 0, 1'b1);
    end
    if (fault_count[F_PIECE_PARITY] != faults_before + 1) fail("F_PIECE_PARITY not pulsed once");
    fault_count[F_PIECE_PARITY] = 0;

    // 4. Segment-1 streaming rate from a long next-row run
    $display("%0d scenario 4: segment-1 rate", cycle);
    request_seg1(0, 3, 0, 0);
    forward(0, 1, 1, 0, 3, 1, 400, 1, 1);
    finish_subfield(0, 0, 0, 1'b1);
    first1_cycle[1] = -1;
    request_seg1(1, 3, 1, 0);
    wait_for(1, 1, last1[1] + 1, "segment 1 of (3,1,0)");
    rate_pieces = 400;
    rate_cycles = end1_cycle[1] - first1_cycle[1];
    $display("segment 1: %0d pieces in %0d loop_clk cycles, %.3f pieces per cycle",
             rate_pieces, rate_cycles, real'(rate_pieces) / real'(rate_cycles));
    pulse_own_done(1);
    wait_for(3, 1, last3[1] + 1, "segment 3 of (3,1,0)");
    pulse_closed(1);
    wait_for(0, 1, acks[1] + 1, "closed_ack of (3,1,0)");

    // A run longer than the column's 1,024-piece buffer, so that its tail
    // goes through the SRAM ring and is read ahead as the head streams out.
    // Its reader writes the next run at once, while the tail is still in the
    // ring, and those pieces must queue behind it (tests/cases/proto_top_bypass_order.txt).
    request_seg1(2, 3, 2, 0);
    forward(2, 1, 1, 0, 3, 3, 1500, 1, 3);
    finish_subfield(2, 0, 0, 1'b1);
    request_seg1(3, 3, 3, 0);
    forward(3, 1, 1, 0, 3, 4, 20, 1, 0);
    finish_subfield(3, 0, 0, 1'b1);
    request_seg1(0, 3, 4, 0);
    finish_subfield(0, 0, 0, 1'b1);

    $display("stripe high-water mark %0d", stripe_high_water);
    if (stripe_high_water == 0 || stripe_high_water > 18'd30) fail("stripe high-water mark");

    // 5. Job start in mid-traffic with a table fetch waiting for the dispatcher
    $display("%0d scenario 5: job start", cycle);
    tbl_rsp_ready <= 1'b0;
    @(negedge loop_clk);
    tbl_req_index = 12'd5;
    tbl_req_valid = 1'b1;
    do @(negedge loop_clk); while (tbl_req_count < 1);
    tbl_req_valid = 1'b0;
    request_seg1(2, 4, 0, 0);
    scratch.delete();
    forward(2, 1, 1, 0, 4, 1, 50, 0, 0);
    forward(2, 0, 0, 0, 4, 0, 600, 0, 0);
    clocks(300);
    if (!tbl_rsp_valid) fail("table fetch not answered before the job start");
    @(negedge loop_clk);
    job_start = 1'b1;
    @(negedge loop_clk);
    job_start = 1'b0;
    forward_queue[2][0].delete();
    forward_queue[2][1].delete();
    fwd_valid[2] <= '0;
    tbl_rsp_ready <= 1'b1;
    clocks(400);
    if (tbl_rsp_valid) fail("table words of a fetch accepted before the job start");
    for (int l = 0; l < LANES; l++) begin
      expect1[l].delete();
      expect3[l].delete();
    end

    // after the job start every queue is empty
    $display("%0d queues after the job start", cycle);
    request_seg1(2, 0, 1, 0);
    finish_subfield(2, 0, 0, 1'b1);

    // a table fetch after the job start is answered in full
    $display("%0d table fetch after the job start", cycle);
    begin
      int words;
      words = 0;
      @(negedge loop_clk);
      tbl_req_index = 12'd6;
      table_word_cycle = 0;
      tbl_req_valid = 1'b1;
      do @(negedge loop_clk); while (tbl_req_count < 2);
      tbl_req_valid = 1'b0;
      while (words < 16) begin
        @(posedge loop_clk);
        if (cycle > 200000) begin
          fail("table fetch after the job start not answered");
          break;
        end
        if (tbl_rsp_valid && tbl_rsp_ready) begin
          words++;
          if (tbl_rsp_last != (words == 16)) fail("table last flag");
        end
      end
    end

    $display("table fetch: first word %0d cycles after tbl_req", table_word_cycle - table_req_cycle);

    // 6. Latencies on an idle manager
    $display("%0d scenario 6: latencies", cycle);
    request_seg1(3, 0, 0, 0);
    wait_for(1, 3, last1[3] + 1, "segment 1 of (0,0,0)");
    $display("seg1_req to the empty last beat, row 0: %0d cycles", end1_cycle[3] - seg1_req_cycle);
    pulse_own_done(3);
    wait_for(3, 3, last3[3] + 1, "segment 3 of (0,0,0)");
    pulse_closed(3);
    wait_for(0, 3, acks[3] + 1, "closed_ack of (0,0,0)");
    request_seg1(1, 0, 2, 1);
    wait_for(1, 1, last1[1] + 1, "segment 1 of (0,2,1)");
    $display("seg1_req to the empty last beat, row above 0: %0d cycles", end1_cycle[1] - seg1_req_cycle);
    request_seg1(0, 0, 2, 0);
    wait_for(1, 0, last1[0] + 1, "segment 1 of (0,2,0)");
    forward(0, 0, 0, 0, 0, 2, 1, 3, 1);
    forward(0, 1, 1, 0, 0, 3, 1, 1, 2);
    pulse_own_done(0);
    wait_for(3, 0, last3[0] + 1, "segment 3 of (0,2,0)");
    clocks(20);
    begin
      int done3;
      done3 = last3[1];
      request_seg3(1, 0);
      while (seg3_beat_cycle <= seg3_req_cycle) @(posedge loop_clk);
      $display("seg3_req to the first direct piece: %0d cycles", seg3_beat_cycle - seg3_req_cycle);
      wait_for(3, 1, done3 + 1, "segment 3 of (0,2,1)");
    end
    pulse_closed(0);
    wait_for(0, 0, acks[0] + 1, "closed_ack of (0,2,0)");
    $display("closed to closed_ack: %0d cycles", ack_cycle - closed_cycle);
    pulse_own_done(1);
    pulse_closed(1);
    wait_for(0, 1, acks[1] + 1, "closed_ack of (0,2,1)");
    begin
      int done1;
      int done3;
      done1 = last1[2];
      request_seg1(2, 0, 3, 0);
      while (seg1_beat_cycle <= seg1_req_cycle) @(posedge loop_clk);
      $display("seg1_req to the first next-row piece: %0d cycles", seg1_beat_cycle - seg1_req_cycle);
      wait_for(1, 2, done1 + 1, "segment 1 of (0,3,0)");
      done3 = last3[2];
      pulse_own_done(2);
      wait_for(3, 2, done3 + 1, "segment 3 of (0,3,0)");
      pulse_closed(2);
      wait_for(0, 2, acks[2] + 1, "closed_ack of (0,3,0)");
    end

    clocks(100);
    if (fault_count[F_ROW_TAG] != 0 || fault_count[F_QUEUE_OVERFLOW] != 0 ||
        fault_count[F_RING_OVERFLOW] != 0 || fault_count[F_PIECE_PARITY] != 0)
      fail("unexpected fault pulses");

    $display("pending smoke: %0d errors", errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #200000000000;
    $display("pending smoke: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
