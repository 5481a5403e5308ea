// Directed testbench of the dispatcher
`timescale 1ns / 1ps

module tb_dispatcher;
  import fsc_pkg::*;

  localparam int MAX_SF   = 256;
  localparam int MAX_REC  = 16384;
  localparam int MAX_LBUF = 2048;

  logic clk = 1'b0;
  always #4 clk = !clk;

  // DUT ports
  logic                    loop_reset;
  cfg_t                    cfg;
  logic                    job_start;
  logic                    tbl_switch_valid;
  logic                    tbl_switch_bank;
  logic [15:0]             tbl_switch_stripe;
  logic [1:0]              shot_avail;
  logic [1:0][79:0]        shot_head;
  logic [1:0]              shot_take;
  logic [LANES-1:0]        ctx_valid;
  logic [LANES-1:0]        ctx_ready;
  sf_ctx_t [LANES-1:0]     ctx;
  logic [LANES-1:0]        entry_valid;
  logic [LANES-1:0][1:0]   entry_count;
  logic [LANES-1:0]        entry_ready;
  lane_entry_t [LANES-1:0][1:0] entry;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        own_done;
  logic                    seg1_req_valid;
  logic                    seg1_req_ready;
  logic [1:0]              seg1_req_lane;
  logic [15:0]             seg1_req_stripe;
  logic [15:0]             seg1_req_row;
  logic [3:0]              seg1_req_column;
  logic                    seg3_req_valid;
  logic                    seg3_req_ready;
  logic [1:0]              seg3_req_dest_lane;
  logic [1:0]              seg3_req_source_lane;
  logic                    closed_ack_valid;
  logic                    closed_ack_ready;
  logic [1:0]              closed_ack_lane;
  logic                    tbl_req_valid;
  logic                    tbl_req_ready;
  logic                    tbl_req_bank;
  logic [11:0]             tbl_req_index;
  logic                    tbl_rsp_valid;
  logic                    tbl_rsp_ready;
  logic [31:0]             tbl_rsp_word;
  logic                    tbl_rsp_parity_error;
  logic                    tbl_rsp_last;
  logic                    order_valid;
  logic                    order_ready;
  logic [1:0]              order_lane;
  logic [FAULT_BITS-1:0]   fault_pulse;

  dispatcher dut (.loop_clk(clk), .*);

  // Icarus cannot index a lane and an entry of the beat together
  lane_entry_t entry_first [LANES];
  lane_entry_t entry_second [LANES];
  lane_entry_t beat_first;
  lane_entry_t beat_second;
  for (genvar g = 0; g < LANES; g++) begin : g_beat
    assign entry_first[g]  = entry[g][0];
    assign entry_second[g] = entry[g][1];
  end

  // Scenario state
  integer errors;
  integer passed;
  integer failed;
  integer seed;
  string  scenario;

  integer columns;
  integer stripes;
  integer rows [16];

  integer sf_count;
  integer sf_stripe   [MAX_SF];
  integer sf_row      [MAX_SF];
  integer sf_col      [MAX_SF];
  integer sf_index    [MAX_SF];
  integer sf_shots    [MAX_SF];
  integer sf_first    [MAX_SF];
  integer sf_bank     [MAX_SF];
  integer sf_poison   [MAX_SF];
  integer sf_skipcheck[MAX_SF];
  integer sf_lane     [MAX_SF];
  integer sf_ordered  [MAX_SF];
  integer sf_ctx      [MAX_SF];
  integer sf_seg1     [MAX_SF];
  integer sf_own      [MAX_SF];
  integer sf_seg3     [MAX_SF];
  integer sf_closed   [MAX_SF];
  integer sf_entries  [MAX_SF];
  integer sf_hdr_rec  [MAX_SF];

  logic [79:0] rec [MAX_REC];
  integer      rec_count;
  integer      rec_read;
  integer      rec_ready;
  integer      switch_at_rec;
  integer      switch_bank_next;
  integer      switch_stripe_next;
  integer      switch_version_bank;
  integer      shot_rec_of_sf [MAX_SF];

  integer order_count;
  integer order_sf [MAX_SF];
  logic   order_noted;

  // Lane models
  integer l_state [LANES];
  integer l_sf    [LANES];
  integer l_timer [LANES];
  logic [80:0] l_buf [LANES][MAX_LBUF];
  integer l_wp    [LANES];
  integer l_rp    [LANES];
  integer l_seg1  [LANES];
  integer l_seg3  [LANES];
  integer l_pos   [LANES];

  localparam int L_IDLE = 0, L_SEG1 = 1, L_OWN = 2, L_OWNDONE = 3, L_SEG3 = 4, L_CLOSE = 5,
                 L_ACK = 6;

  // Manager model
  integer ack_due  [LANES];
  integer fetches;
  integer fetch_count [2][4096];
  integer version [2];
  integer bad_parity_index;
  integer bad_check_index;
  integer rsp_hold;
  integer rsp_state;
  integer rsp_beat;
  integer rsp_wait;
  integer rsp_bank;
  integer rsp_index;
  integer rsp_bad_parity;
  integer rsp_bad_check;
  integer fault_count [FAULT_BITS];
  integer cycle;
  integer ready_rate;
  integer fast;
  integer first_take;
  integer last_take;
  integer shots_taken;
  integer pair_beats;
  integer rate_from;

  // Table contents
  function automatic logic [31:0] table_word(input integer bank, input integer index,
                                             input integer ver, input integer k);
    logic [31:0] mix;
    mix = 32'(index) * 32'd2654435761 ^ 32'(k) * 32'd40503 ^ 32'(bank) * 32'd9176
          ^ 32'(ver) * 32'd31337;
    mix = mix ^ (mix >> 13);
    if (k == 15)
      return {19'd0, bank[0], index[11:0]};
    if (k >= 10)
      return 32'd0;
    if (k == 8 || k == 9)
      return {{14{mix[17]}}, mix[17:0]};
    return {{8{mix[23]}}, mix[23:0]};
  endfunction

  function automatic logic [23:0] coef_field(input sf_ctx_t c, input integer k);
    case (k)
      0: return c.coef.gxx;
      1: return c.coef.gxy;
      2: return c.coef.gyx;
      3: return c.coef.gyy;
      4: return c.coef.ox;
      5: return c.coef.oy;
      6: return c.coef.rgxx;
      7: return c.coef.rgyy;
      8: return 24'(c.coef.fx);
      9: return 24'(c.coef.fy);
      10: return c.coef.txy;
      default: return c.coef.tyx;
    endcase
  endfunction

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 10)
      $display("  error [%s] cycle %0d: %s", scenario, cycle, what);
  endtask

  function automatic integer find_sf(input integer s, input integer r, input integer c);
    for (int i = 0; i < sf_count; i++)
      if (sf_stripe[i] == s && sf_row[i] == r && sf_col[i] == c && !sf_skipcheck[i])
        return i;
    return -1;
  endfunction

  // Job building
  function automatic logic [79:0] header_rec(input integer s, input integer r, input integer c,
                                              input integer index, input integer last_row,
                                              input integer last_stripe, input integer next_rows);
    return {REC_SUBFIELD, index[11:0], c[3:0], r[15:0], s[15:0], last_row[0], last_stripe[0],
            next_rows[15:0], 10'd0};
  endfunction

  task automatic add_subfield(input integer s, input integer r, input integer c,
                              input integer index, input integer shots, input integer bank);
    integer i;
    integer next_rows;
    i = sf_count;
    next_rows = (s + 1 < stripes) ? rows[s + 1] : 0;
    sf_stripe[i]    = s;
    sf_row[i]       = r;
    sf_col[i]       = c;
    sf_index[i]     = index;
    sf_shots[i]     = shots;
    sf_bank[i]      = bank;
    sf_poison[i]    = 0;
    sf_skipcheck[i] = 0;
    sf_hdr_rec[i]   = rec_count;
    rec[rec_count]  = header_rec(s, r, c, index, r == rows[s] - 1, s == stripes - 1, next_rows);
    rec_count = rec_count + 1;
    sf_first[i] = rec_count;
    for (int k = 0; k < shots; k++) begin
      rec[rec_count] = {REC_SHOT, 4'd0, 14'(i), 14'(k), 12'(k + 1), 12'(i + 1), 20'd0};
      rec_count = rec_count + 1;
    end
    sf_count = sf_count + 1;
    if (sf_count >= MAX_SF || rec_count >= MAX_REC - 2)
      $fatal(1, "job does not fit the testbench arrays");
  endtask

  task automatic clear_job;
    sf_count = 0;
    rec_count = 0;
    rec_read = 0;
    rec_ready = 0;
    order_count = 0;
    switch_at_rec = -1;
    for (int i = 0; i < MAX_SF; i++) begin
      sf_lane[i] = -1;
      sf_ordered[i] = 0;
      sf_ctx[i] = 0;
      sf_seg1[i] = 0;
      sf_own[i] = 0;
      sf_seg3[i] = 0;
      sf_closed[i] = 0;
      sf_entries[i] = 0;
    end
    for (int k = 0; k < FAULT_BITS; k++)
      fault_count[k] = 0;
  endtask

  // Regular job: index pattern from a base, shot counts random
  task automatic build_job(input integer index_base, input integer index_mod,
                           input integer bank_from_stripe, input integer bank_after,
                           input integer max_shots);
    for (int s = 0; s < stripes; s++)
      for (int r = 0; r < rows[s]; r++)
        for (int c = 0; c < columns; c++)
          add_subfield(s, r, c, index_base + (r * columns + c) % index_mod,
                       $urandom_range(max_shots, 0),
                       (bank_from_stripe >= 0 && s >= bank_from_stripe) ? bank_after : 0);
    rec[rec_count] = {REC_END, 76'd0};
    rec_count = rec_count + 1;
  endtask

  // Shot FIFO model
  always_comb begin
    shot_avail = 2'b00;
    shot_head[0] = rec[rec_read];
    shot_head[1] = rec[rec_read + 1];
    if (rec_read < rec_ready)
      shot_avail = (rec_read + 1 < rec_ready) ? 2'b11 : 2'b01;
  end

  // Lane inputs
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ctx_ready[l] = l_state[l] == L_IDLE;
      lane_idle[l] = (l_state[l] == L_IDLE && (l_sf[l] < 0 || !sf_ctx[l_sf[l]]))
                     || l_state[l] == L_ACK;
    end
  end

  // Check the segment 1 rule at the moment of the request
  task automatic check_seg1(input integer lane, input integer s, input integer r, input integer c);
    integer i;
    integer below;
    integer left_stripe;
    i = l_sf[lane];
    if (i < 0) begin
      fail($sformatf("seg1_req for lane %0d with no subfield", lane));
      return;
    end
    if (sf_stripe[i] != s || sf_row[i] != r || sf_col[i] != c)
      fail($sformatf("seg1_req fields %0d/%0d/%0d do not match lane %0d", s, r, c, lane));
    if (!sf_ctx[i])
      fail("seg1_req before the lane took its context");
    if (sf_seg1[i])
      fail("second seg1_req for one subfield");
    sf_seg1[i] = 1;
    if (sf_skipcheck[i])
      return;
    if (r > 0) begin
      below = find_sf(s, r - 1, c);
      if (below >= 0 && !sf_closed[below])
        fail($sformatf("seg1 of %0d/%0d/%0d before the subfield below closed", s, r, c));
    end
    if (c == 0 && s > 0) begin
      left_stripe = find_sf(s - 1, r, columns - 1);
      if (left_stripe >= 0 && !sf_closed[left_stripe])
        fail($sformatf("seg1 of %0d/%0d/0 before the previous stripe closed that row", s, r));
    end
    // The next-stripe ring is written in stripe order
    if (r == 0 && s > 0) begin
      for (int k = 0; k < sf_count; k++)
        if (sf_stripe[k] == s - 1 && sf_col[k] == c && !sf_closed[k])
          fail($sformatf("seg1 of %0d/0/%0d before the previous stripe's column closed", s, c));
    end
  endtask

  task automatic check_seg3(input integer dest, input integer source);
    integer i;
    integer left;
    i = l_sf[dest];
    if (i < 0) begin
      fail("seg3_req for an empty lane");
      return;
    end
    if (!sf_seg1[i])
      fail("seg3_req before seg1_req");
    if (sf_seg3[i])
      fail("second seg3_req for one subfield");
    sf_seg3[i] = 1;
    if (sf_skipcheck[i])
      return;
    if (sf_col[i] == 0) begin
      fail("seg3_req for a column-0 subfield");
    end else begin
      left = find_sf(sf_stripe[i], sf_row[i], sf_col[i] - 1);
      if (left >= 0) begin
        if (!sf_own[left])
          fail($sformatf("seg3 of %0d/%0d/%0d before its left neighbor's own_done",
                         sf_stripe[i], sf_row[i], sf_col[i]));
        if (sf_lane[left] != source)
          fail($sformatf("seg3 source lane %0d, left neighbor ran on %0d", source, sf_lane[left]));
      end
    end
  endtask

  // Context check
  task automatic check_ctx(input integer lane, input sf_ctx_t c);
    integer i;
    integer last_col;
    integer bad_word;
    logic [31:0] w;
    logic hard_right;
    i = l_sf[lane];
    if (i < 0) begin
      fail($sformatf("context on lane %0d that no order named", lane));
      return;
    end
    if (c.stripe != 16'(sf_stripe[i]) || c.row != 16'(sf_row[i]) || c.column != 4'(sf_col[i])
        || c.table_index != 12'(sf_index[i]))
      fail($sformatf("context on lane %0d names %0d/%0d/%0d, expected %0d/%0d/%0d", lane,
                     c.stripe, c.row, c.column, sf_stripe[i], sf_row[i], sf_col[i]));
    if (sf_ctx[i])
      fail("second context for one subfield");
    sf_ctx[i] = 1;
    last_col = sf_col[i] == columns - 1;
    hard_right = !last_col || (sf_stripe[i] < stripes - 1 && sf_row[i] < rows[sf_stripe[i] + 1]);
    if (c.hard_right != hard_right || c.hard_top != (sf_row[i] != rows[sf_stripe[i]] - 1)
        || c.last_column != last_col[0])
      fail($sformatf("edge flags of %0d/%0d/%0d", sf_stripe[i], sf_row[i], sf_col[i]));
    if (c.poison != sf_poison[i][0])
      fail($sformatf("poison %0d on %0d/%0d/%0d, expected %0d", c.poison, sf_stripe[i],
                     sf_row[i], sf_col[i], sf_poison[i]));
    bad_word = -1;
    if (!c.poison)
      for (int k = 11; k >= 0; k--) begin
        w = table_word(sf_bank[i], sf_index[i], version[sf_bank[i]], k);
        if ((k == 8 || k == 9) ? coef_field(c, k) != {{6{w[17]}}, w[17:0]}
                               : coef_field(c, k) != w[23:0])
          bad_word = k;
      end
    if (bad_word >= 0)
      fail($sformatf("word %0d of %0d/%0d/%0d is not bank %0d version %0d", bad_word,
                     sf_stripe[i], sf_row[i], sf_col[i], sf_bank[i], version[sf_bank[i]]));
  endtask

  // Entry check at the lane's input FIFO
  task automatic check_entry(input integer lane, input lane_entry_t e);
    if (l_wp[lane] - l_rp[lane] >= MAX_LBUF)
      fail("lane buffer overflow in the testbench");
    l_buf[lane][l_wp[lane] % MAX_LBUF] = e;
    l_wp[lane] = l_wp[lane] + 1;
  endtask

  // One lane pops its own shots and checks them against its subfield
  task automatic lane_pop(input integer lane);
    lane_entry_t e;
    integer i;
    integer n;
    e = l_buf[lane][l_rp[lane] % MAX_LBUF];
    l_rp[lane] = l_rp[lane] + 1;
    i = l_sf[lane];
    n = l_pos[lane];
    if (e.end_mark) begin
      if (n != sf_shots[i] && !sf_skipcheck[i])
        fail($sformatf("end marker after %0d of %0d shots on lane %0d", n, sf_shots[i], lane));
      l_state[lane] = L_OWNDONE;
      l_timer[lane] = fast ? 0 : $urandom_range(6, 0);
    end else begin
      if (n >= sf_shots[i] || e.shot != rec[sf_first[i] + n])
        fail($sformatf("shot %0d of subfield %0d wrong on lane %0d", n, i, lane));
      l_pos[lane] = n + 1;
    end
  endtask

  // The header checks and the successor state they write take the cycle
  // after a dispatch, so no dispatch may come in that cycle
  always @(posedge clk)
    if (!loop_reset && dut.setup_q && dut.dispatch)
      fail("dispatch in the cycle after a dispatch, while its header is still being checked");

  // Per-cycle models
  always @(posedge clk) begin
    cycle = cycle + 1;
    own_done <= '0;

    if (loop_reset || job_start) begin
      for (int l = 0; l < LANES; l++) begin
        l_state[l] = L_IDLE;
        l_sf[l] = -1;
        l_wp[l] = 0;
        l_rp[l] = 0;
        ack_due[l] = -1;
      end
      closed_ack_valid <= 1'b0;
      tbl_rsp_valid    <= 1'b0;
      rsp_state = 0;
      order_noted = 1'b0;
    end else begin
      // Faults
      for (int k = 0; k < FAULT_BITS; k++)
        if (fault_pulse[k])
          fault_count[k] = fault_count[k] + 1;

      // Order stream names the lane of the next subfield
      if (order_valid && !order_noted) begin
        if (order_count >= sf_count) begin
          fail("order beyond the last subfield");
        end else begin
          if (l_sf[order_lane] >= 0 || l_state[order_lane] != L_IDLE)
            fail($sformatf("subfield %0d given to busy lane %0d", order_count, order_lane));
          sf_lane[order_count] = order_lane;
          l_sf[order_lane] = order_count;
          l_pos[order_lane] = 0;
          l_seg1[order_lane] = 0;
          l_seg3[order_lane] = 0;
          order_count = order_count + 1;
        end
        order_noted = 1'b1;
      end
      if (order_valid && order_ready)
        order_noted = 1'b0;

      // Contexts and entries
      for (int l = 0; l < LANES; l++) begin
        if (ctx_valid[l] && ctx_ready[l])
          check_ctx(l, ctx[l]);
        if (entry_valid[l] && entry_ready[l]) begin
          if (entry_count[l] != 2'd1 && entry_count[l] != 2'd2)
            fail($sformatf("entry_count %0d on lane %0d", entry_count[l], l));
          beat_first  = entry_first[l];
          beat_second = entry_second[l];
          if (entry_count[l] == 2'd2 && (beat_first.end_mark || beat_second.end_mark))
            fail("end marker in a two-entry beat");
          check_entry(l, beat_first);
          if (entry_count[l] == 2'd2) begin
            check_entry(l, beat_second);
            pair_beats = pair_beats + 1;
          end
        end
      end

      // Manager requests
      if (seg1_req_valid && seg1_req_ready) begin
        check_seg1(seg1_req_lane, seg1_req_stripe, seg1_req_row, seg1_req_column);
        l_seg1[seg1_req_lane] = 1;
      end
      if (seg3_req_valid && seg3_req_ready) begin
        check_seg3(seg3_req_dest_lane, seg3_req_source_lane);
        l_seg3[seg3_req_dest_lane] = 1;
      end

      // Closed acks
      if (closed_ack_valid && closed_ack_ready) begin
        if (l_state[closed_ack_lane] != L_ACK)
          fail("closed_ack for a lane that has not closed");
        sf_closed[l_sf[closed_ack_lane]] = 1;
        l_sf[closed_ack_lane] = -1;
        l_state[closed_ack_lane] = L_IDLE;
        closed_ack_valid <= 1'b0;
      end else if (!closed_ack_valid) begin
        for (int l = 0; l < LANES; l++)
          if (ack_due[l] >= 0 && ack_due[l] <= cycle && !closed_ack_valid) begin
            closed_ack_valid <= 1'b1;
            closed_ack_lane  <= 2'(l);
            ack_due[l] = -1;
            break;
          end
      end

      // Lane sequences
      for (int l = 0; l < LANES; l++) begin
        case (l_state[l])
          L_IDLE:
            if (l_sf[l] >= 0 && sf_ctx[l_sf[l]]) begin
              l_state[l] = L_SEG1;
              l_timer[l] = fast ? 0 : $urandom_range(8, 0);
            end
          L_SEG1:
            if (l_seg1[l]) begin
              if (l_timer[l] > 0)
                l_timer[l] = l_timer[l] - 1;
              else
                l_state[l] = L_OWN;
            end
          L_OWN:
            if (l_rp[l] < l_wp[l] && (fast || $urandom_range(3, 0) != 0))
              lane_pop(l);
          L_OWNDONE:
            if (l_timer[l] > 0) begin
              l_timer[l] = l_timer[l] - 1;
            end else begin
              own_done[l] <= 1'b1;
              sf_own[l_sf[l]] = 1;
              l_state[l] = L_SEG3;
              // The manager answers a column-0 segment 3 without a request
              if (sf_col[l_sf[l]] == 0) begin
                l_seg3[l] = 1;
                sf_seg3[l_sf[l]] = 1;
              end
              l_timer[l] = fast ? 0 : $urandom_range(30, 0);
            end
          L_SEG3:
            if (l_seg3[l]) begin
              if (l_timer[l] > 0)
                l_timer[l] = l_timer[l] - 1;
              else begin
                l_state[l] = L_CLOSE;
                l_timer[l] = fast ? 0 : $urandom_range(10, 1);
              end
            end
          L_CLOSE:
            if (l_timer[l] > 0) begin
              l_timer[l] = l_timer[l] - 1;
            end else begin
              ack_due[l] = cycle + (fast ? 1 : $urandom_range(12, 1));
              l_state[l] = L_ACK;
            end
          default: ;
        endcase
      end

      // Table responses, one beat per cycle at most
      if (tbl_rsp_valid && !tbl_rsp_ready)
        fail("table response refused");
      tbl_rsp_valid <= 1'b0;
      case (rsp_state)
        1:
          if (rsp_wait > 0) begin
            rsp_wait = rsp_wait - 1;
          end else if (rsp_hold == 0) begin
            rsp_state = 2;
            rsp_beat = 0;
          end
        2:
          if ($urandom_range(3, 0) != 0) begin
            tbl_rsp_valid        <= 1'b1;
            tbl_rsp_word         <= table_word(rsp_bank, rsp_index, version[rsp_bank], rsp_beat)
                                    ^ ((rsp_bad_check && rsp_beat == 15) ? 32'h0000_0800 : 32'd0);
            tbl_rsp_parity_error <= rsp_bad_parity && rsp_beat == 4;
            tbl_rsp_last         <= rsp_beat == 15;
            rsp_beat = rsp_beat + 1;
            if (rsp_beat == 16)
              rsp_state = 0;
          end
        default: ;
      endcase
      if (tbl_req_valid && tbl_req_ready) begin
        if (rsp_state != 0)
          fail("second table request while one is open");
        fetches = fetches + 1;
        fetch_count[tbl_req_bank][tbl_req_index] = fetch_count[tbl_req_bank][tbl_req_index] + 1;
        rsp_bank = tbl_req_bank;
        rsp_index = tbl_req_index;
        rsp_bad_parity = tbl_req_index == 12'(bad_parity_index)
                         && fetch_count[tbl_req_bank][tbl_req_index] == 1;
        rsp_bad_check = tbl_req_index == 12'(bad_check_index)
                        && fetch_count[tbl_req_bank][tbl_req_index] == 1;
        rsp_state = 1;
        rsp_wait = $urandom_range(25, 4);
      end

      // Records become visible in bursts
      if (fast)
        rec_ready = rec_count;
      for (int i = 0; i < 2; i++)
        if (shot_take[i] && rec[rec_read + i][79:76] == REC_SHOT && rec_read + i >= rate_from) begin
          if (first_take < 0)
            first_take = cycle;
          last_take = cycle;
          shots_taken = shots_taken + 1;
        end
      if (rec_ready < rec_count && $urandom_range(3, 0) != 0)
        rec_ready = rec_ready + $urandom_range(3, 1);
      if (rec_ready > rec_count)
        rec_ready = rec_count;
      rec_read = rec_read + (shot_take == 2'b11 ? 2 : shot_take == 2'b01 ? 1 : 0);
      if ((shot_take[0] && !shot_avail[0]) || (shot_take[1] && !shot_avail[1]) || shot_take == 2'b10)
        fail("shot_take beyond shot_avail");
    end

    // Random readiness
    for (int l = 0; l < LANES; l++)
      entry_ready[l] <= l_wp[l] - l_rp[l] < 1000 && (fast || $urandom_range(7, 0) != 0);
    seg1_req_ready <= fast || $urandom_range(99, 0) < ready_rate;
    seg3_req_ready <= fast || $urandom_range(99, 0) < ready_rate;
    tbl_req_ready  <= fast || $urandom_range(3, 0) != 0;
    order_ready    <= fast || $urandom_range(99, 0) < ready_rate;

    // Bank switch at a chosen record
    tbl_switch_valid <= 1'b0;
    if (switch_at_rec >= 0 && rec_read >= switch_at_rec) begin
      if (switch_version_bank >= 0)
        version[switch_version_bank] = version[switch_version_bank] + 1;
      tbl_switch_valid  <= 1'b1;
      tbl_switch_bank   <= switch_bank_next[0];
      tbl_switch_stripe <= 16'(switch_stripe_next);
      switch_at_rec = -1;
    end
  end

  // Scenario control
  task automatic reset_dut;
    loop_reset = 1'b1;
    repeat (4) @(posedge clk);
    loop_reset <= 1'b0;
    @(posedge clk);
  endtask

  task automatic pulse_job_start;
    job_start <= 1'b1;
    @(posedge clk);
    job_start <= 1'b0;
    clear_job;
    @(posedge clk);
  endtask

  // A job that makes no progress for 5,000 cycles is reported as unfinished
  // at once, rather than at its cycle limit
  task automatic run_job(input integer limit);
    integer t;
    integer open;
    integer progress;
    integer last_progress;
    integer idle;
    t = 0;
    idle = 0;
    last_progress = -1;
    rec_ready = 0;
    while (t < limit) begin
      @(posedge clk);
      t = t + 1;
      open = 0;
      for (int i = 0; i < sf_count; i++)
        if (!sf_closed[i])
          open = open + 1;
      progress = rec_read + order_count + sf_count - open;
      if (progress != last_progress) begin
        last_progress = progress;
        idle = 0;
      end else begin
        idle = idle + 1;
        if (idle >= 5000)
          t = limit;
      end
      if (open == 0 && rec_read >= rec_count && order_count == sf_count)
        break;
    end
    if (t >= limit) begin
      open = 0;
      for (int i = 0; i < sf_count; i++)
        if (!sf_closed[i] && open < 3) begin
          fail($sformatf("subfield %0d (%0d/%0d/%0d) never closed: ctx %0d seg1 %0d own %0d seg3 %0d",
                         i, sf_stripe[i], sf_row[i], sf_col[i], sf_ctx[i], sf_seg1[i],
                         sf_own[i], sf_seg3[i]));
          open = open + 1;
        end
      fail("job did not finish");
    end
    repeat (20) @(posedge clk);
    for (int i = 0; i < sf_count; i++)
      if (!sf_ctx[i] || !sf_seg1[i] || !sf_seg3[i])
        fail($sformatf("subfield %0d missed a step", i));
  endtask

  task automatic expect_faults(input integer header, input integer range,
                               input integer parity, input integer check);
    if (fault_count[F_HEADER] != header || fault_count[F_TABLE_RANGE] != range
        || fault_count[F_TABLE_PARITY] != parity || fault_count[F_TABLE_CHECK] != check)
      fail($sformatf("faults header %0d range %0d parity %0d check %0d, expected %0d %0d %0d %0d",
                     fault_count[F_HEADER], fault_count[F_TABLE_RANGE],
                     fault_count[F_TABLE_PARITY], fault_count[F_TABLE_CHECK],
                     header, range, parity, check));
  endtask

  task automatic begin_scenario(input string name, input integer cols);
    scenario = name;
    errors = 0;
    columns = cols;
    cfg.columns = 5'(cols);
    cfg.table_count = 13'd4096;
    bad_parity_index = -1;
    bad_check_index = -1;
    rsp_hold = 0;
    fast = 0;
    first_take = -1;
    last_take = -1;
    shots_taken = 0;
    pair_beats = 0;
    rate_from = 0;
    ready_rate = 85;
    switch_version_bank = -1;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 4096; i++)
        fetch_count[b][i] = 0;
    fetches = 0;
    clear_job;
    reset_dut;
    pulse_job_start;
  endtask

  task automatic end_scenario;
    if (errors == 0) begin
      passed = passed + 1;
      $display("PASS %s", scenario);
    end else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", scenario, errors);
      if ($test$plusargs("first_failure")) begin
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
      end
    end
  endtask

  integer n;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    cycle = 0;
    loop_reset = 1'b1;
    job_start = 1'b0;
    cfg = '0;
    version[0] = 0;
    version[1] = 0;
    closed_ack_valid = 1'b0;
    tbl_rsp_valid = 1'b0;
    tbl_switch_valid = 1'b0;
    clear_job;

    // Two columns: column 0 closes early and the next row waits on column 1
    for (int pass = 0; pass < 3; pass++) begin
      begin_scenario($sformatf("two columns, pass %0d", pass), 2);
      stripes = 3;
      rows[0] = 3; rows[1] = 4; rows[2] = 2;
      build_job(0, 5, -1, 0, pass == 1 ? 3 : 20);
      run_job(60000);
      expect_faults(0, 0, 0, 0);
      end_scenario;
    end

    // Three and sixteen columns with stripes of different lengths
    begin_scenario("three columns, stripes of 2, 5, 1 and 3 rows", 3);
    stripes = 4;
    rows[0] = 2; rows[1] = 5; rows[2] = 1; rows[3] = 3;
    build_job(40, 7, -1, 0, 12);
    run_job(80000);
    expect_faults(0, 0, 0, 0);
    end_scenario;

    begin_scenario("sixteen columns, slow manager", 16);
    ready_rate = 30;
    stripes = 2;
    rows[0] = 2; rows[1] = 1;
    build_job(300, 16, -1, 0, 6);
    run_job(80000);
    expect_faults(0, 0, 0, 0);
    end_scenario;

    // Cache hits: one fetch per distinct entry
    begin_scenario("cache hits on repeated entries", 4);
    stripes = 3;
    rows[0] = 4; rows[1] = 4; rows[2] = 4;
    build_job(10, 6, -1, 0, 4);
    run_job(80000);
    expect_faults(0, 0, 0, 0);
    if (fetches != 6)
      fail($sformatf("%0d table fetches for 6 distinct entries", fetches));
    end_scenario;

    // Bank switches with the prefetch across the stripe boundary. Stripes 0
    // and 1 read bank 0, stripes 2 and 3 read bank 1 on other sets, and
    // stripe 4 reads bank 0 again after the host has rewritten it, so a
    // cached bank 0 entry would show old words.
    begin_scenario("bank switch and invalidation", 2);
    stripes = 5;
    for (int s = 0; s < 5; s++)
      rows[s] = 2;
    for (int s = 0; s < stripes; s++)
      for (int r = 0; r < rows[s]; r++)
        for (int c = 0; c < columns; c++)
          add_subfield(s, r, c, (s == 2 || s == 3) ? 600 + r * 2 + c : 20 + r * 2 + c,
                       $urandom_range(6, 0), (s == 2 || s == 3) ? 1 : 0);
    rec[rec_count] = {REC_END, 76'd0};
    rec_count = rec_count + 1;
    version[1] = version[1] + 1;
    switch_bank_next = 1;
    switch_stripe_next = 2;
    switch_version_bank = -1;
    switch_at_rec = sf_hdr_rec[3];
    n = sf_hdr_rec[find_sf(3, 0, 0)];
    rec_ready = 0;
    begin : switch_run
      integer t;
      integer second;
      second = 0;
      t = 0;
      while (t < 100000) begin
        @(posedge clk);
        t = t + 1;
        if (!second && switch_at_rec < 0 && rec_read >= n) begin
          // Bank 0 is inactive now: rewrite it and name stripe 4
          switch_version_bank = 0;
          switch_bank_next = 0;
          switch_stripe_next = 4;
          switch_at_rec = n;
          second = 1;
        end
        if (second && switch_at_rec < 0 && order_count == sf_count && rec_read >= rec_count) begin
          n = 0;
          for (int i = 0; i < sf_count; i++)
            if (!sf_closed[i])
              n = n + 1;
          if (n == 0)
            break;
        end
      end
      if (t >= 100000)
        fail("job did not finish");
    end
    repeat (20) @(posedge clk);
    expect_faults(0, 0, 0, 0);
    if (fetches != 12)
      fail($sformatf("%0d table fetches, expected 4 + 4 + 4", fetches));
    end_scenario;

    // Parity and check word errors are reported, poison the subfield and
    // leave nothing in the cache
    begin_scenario("table parity and check errors", 2);
    bad_parity_index = 70;
    bad_check_index = 71;
    stripes = 1;
    rows[0] = 3;
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 2; c++) begin
        add_subfield(0, r, c, 70 + c, $urandom_range(5, 1), 0);
        sf_poison[sf_count - 1] = r == 0;
      end
    rec[rec_count] = {REC_END, 76'd0};
    rec_count = rec_count + 1;
    run_job(40000);
    expect_faults(0, 0, 1, 1);
    if (fetch_count[0][70] != 2 || fetch_count[0][71] != 2)
      fail($sformatf("bad entries fetched %0d and %0d times, expected 2 and 2",
                     fetch_count[0][70], fetch_count[0][71]));
    end_scenario;

    // Format faults: range, order and a shot before the first header
    begin_scenario("header faults", 2);
    cfg.table_count = 13'd100;
    stripes = 1;
    rows[0] = 3;
    rec[0] = {REC_SHOT, 4'd0, 14'd5, 14'd5, 12'd1, 12'd1, 20'd0};
    rec_count = 1;
    add_subfield(0, 0, 0, 5, 3, 0);
    add_subfield(0, 0, 1, 150, 3, 0);
    sf_poison[1] = 1;
    add_subfield(0, 1, 1, 6, 3, 0);
    sf_poison[2] = 1;
    sf_skipcheck[2] = 1;
    add_subfield(0, 2, 0, 7, 3, 0);
    add_subfield(0, 2, 1, 8, 3, 0);
    rec[rec_count] = {REC_END, 76'd0};
    rec_count = rec_count + 1;
    run_job(40000);
    expect_faults(2, 1, 0, 0);
    if (fetch_count[0][150] != 0)
      fail("out of range entry was fetched");
    end_scenario;

    // A header with the wrong stripe number
    begin_scenario("wrong stripe number", 2);
    stripes = 2;
    rows[0] = 1; rows[1] = 1; rows[3] = 1;
    add_subfield(0, 0, 0, 1, 2, 0);
    add_subfield(0, 0, 1, 2, 2, 0);
    add_subfield(1, 0, 0, 3, 2, 0);
    add_subfield(1, 0, 1, 4, 2, 0);
    rec[sf_hdr_rec[3]][43:28] = 16'd3;
    sf_stripe[3] = 3;
    sf_poison[3] = 1;
    sf_skipcheck[3] = 1;
    rec[rec_count] = {REC_END, 76'd0};
    rec_count = rec_count + 1;
    run_job(40000);
    expect_faults(1, 0, 0, 0);
    end_scenario;

    // A switch that names the bank of a fetch in flight poisons it
    begin_scenario("switch against a fetch in flight", 2);
    stripes = 1;
    rows[0] = 1;
    add_subfield(0, 0, 0, 90, 3, 0);
    sf_poison[0] = 1;
    add_subfield(0, 0, 1, 91, 3, 0);
    rec[rec_count] = {REC_END, 76'd0};
    rec_count = rec_count + 1;
    rsp_hold = 1;
    fork
      run_job(40000);
      begin
        wait (tbl_req_valid && tbl_req_ready);
        repeat (3) @(posedge clk);
        switch_bank_next = 0;
        switch_stripe_next = 1000;
        switch_at_rec = 0;
        repeat (3) @(posedge clk);
        rsp_hold = 0;
      end
    join
    expect_faults(0, 0, 0, 1);
    end_scenario;

    // Input rate with ready lanes and cached entries, measured from the ninth
    // subfield on. Shots move two per cycle, and a subfield costs about one
    // cycle more than its shot pairs.
    for (int size = 0; size < 3; size++) begin
      integer shots;
      real    rate;
      shots = size == 0 ? 8 : size == 1 ? 40 : 200;
      begin_scenario($sformatf("input rate, %0d shots per subfield", shots), 4);
      fast = 1;
      stripes = 2;
      rows[0] = 6; rows[1] = 6;
      for (int s = 0; s < stripes; s++)
        for (int r = 0; r < rows[s]; r++)
          for (int c = 0; c < columns; c++)
            add_subfield(s, r, c, 30 + c, shots, 0);
      rec[rec_count] = {REC_END, 76'd0};
      rec_count = rec_count + 1;
      rate_from = sf_first[8];
      run_job(80000);
      expect_faults(0, 0, 0, 0);
      rate = real'(shots_taken) / real'(last_take - first_take + 1);
      $display("  %0d shots in %0d cycles, %0.3f shots per cycle", shots_taken,
               last_take - first_take + 1, rate);
      if (shots_taken != shots * (sf_count - 8))
        fail("shot count");
      if (shots >= 40 && rate < 1.9)
        fail("input rate below 1.9 shots per cycle");
      if (shots < 40 && rate < 1.3)
        fail("input rate below 1.3 shots per cycle");
      end_scenario;
    end

    // job_start in mid-traffic, then a whole job
    begin_scenario("job_start in mid-traffic", 3);
    stripes = 3;
    rows[0] = 3; rows[1] = 3; rows[2] = 3;
    build_job(0, 9, -1, 0, 20);
    rec_ready = 0;
    repeat (300) @(posedge clk);
    n = 0;
    for (int i = 0; i < sf_count; i++)
      if (sf_lane[i] >= 0 && !sf_closed[i])
        n = n + 1;
    if (n == 0)
      fail("no subfield open when job_start came");
    pulse_job_start;
    stripes = 2;
    rows[0] = 2; rows[1] = 3;
    build_job(200, 4, -1, 0, 10);
    run_job(60000);
    expect_faults(0, 0, 0, 0);
    end_scenario;

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #200ms;
    $display("testbench time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
