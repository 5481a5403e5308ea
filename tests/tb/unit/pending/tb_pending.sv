// Pending-fragment manager with the SRAM controller and the ZBT model behind it
//
// Lanes and the dispatcher are modelled at the level of the queue protocol.
// Every forwarded piece carries a unique number in x and y, and the bench keeps
// the queue each piece belongs to, so every segment stream is compared with
// the exact list of pieces it must deliver. One scenario runs per simulation.
`timescale 1ns / 1ps

module tb_pending
  import fsc_pkg::*;
#(
  // Next-stripe ring limit of this build, small enough to overflow in a short run
  parameter int STRIPE_LIMIT = 64
);

  // Clocks and resets
  logic loop_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_rd_clk = 1'b0;
  logic sys_clk = 1'b0;
  always #5.333 loop_clk = !loop_clk;
  always #3.333 sram_clk = !sram_clk;
  initial begin
    #0.38;
    forever #3.333 sram_rd_clk = !sram_rd_clk;
  end
  always #4 sys_clk = !sys_clk;

  logic loop_reset = 1'b1;
  logic sram_reset = 1'b1;
  logic sys_reset = 1'b1;

  // Harness ports
  logic                        job_start = 1'b0;
  cfg_t                        cfg = '0;
  logic [LANES-1:0]            seg1_valid;
  logic [LANES-1:0]            seg1_ready;
  piece_t [LANES-1:0]          seg1_piece;
  logic [LANES-1:0]            seg1_last;
  logic [LANES-1:0]            seg1_empty;
  logic [LANES-1:0]            seg3_valid;
  logic [LANES-1:0]            seg3_ready;
  piece_t [LANES-1:0]          seg3_piece;
  logic [LANES-1:0]            seg3_last;
  logic [LANES-1:0]            seg3_empty;
  logic [LANES-1:0][1:0]       fwd_valid = '0;
  logic [LANES-1:0][1:0]       fwd_ready;
  piece_t [LANES-1:0][1:0]     fwd_piece = '0;
  logic [LANES-1:0][1:0][1:0]  fwd_queue = '0;
  logic [LANES-1:0][1:0][3:0]  fwd_column = '0;
  logic [LANES-1:0]            own_done;
  logic [LANES-1:0]            closed;
  logic                        seg1_req_valid = 1'b0;
  logic                        seg1_req_ready;
  logic [1:0]                  seg1_req_lane = '0;
  logic [15:0]                 seg1_req_stripe = '0;
  logic [15:0]                 seg1_req_row = '0;
  logic [3:0]                  seg1_req_column = '0;
  logic                        seg3_req_valid = 1'b0;
  logic                        seg3_req_ready;
  logic [1:0]                  seg3_req_dest_lane = '0;
  logic [1:0]                  seg3_req_source_lane = '0;
  logic                        closed_ack_valid;
  logic                        closed_ack_ready;
  logic                        closed_ack_bit = 1'b0;
  logic [1:0]                  closed_ack_lane;
  logic                        tbl_req_valid = 1'b0;
  logic                        tbl_req_ready;
  logic                        tbl_req_bank = 1'b0;
  logic [11:0]                 tbl_req_index = '0;
  logic                        tbl_rsp_valid;
  logic                        tbl_rsp_ready;
  logic [31:0]                 tbl_rsp_word;
  logic                        tbl_rsp_parity_error;
  logic                        tbl_rsp_last;
  logic [FAULT_BITS-1:0]       fault_pulse;
  logic [17:0]                 stripe_high_water;
  logic                        piece_req_valid;
  logic                        piece_req_ready;
  logic                        piece_req_write;
  logic [19:0]                 piece_req_addr;
  logic [31:0]                 piece_req_data;
  logic                        piece_rsp_valid;
  logic                        piece_rsp_perr;
  logic                        rogue_on = 1'b0;
  logic [35:0]                 rogue_data = '0;

  pending_harness #(.STRIPE_LIMIT(STRIPE_LIMIT)) harness (.*);

  // Reset and job start drivers
  // Scenarios set a request on a falling edge and a flop of the domain's clock
  // drives the signal, as on the board. A reset written by a scenario right at
  // a rising edge reached some flops of that edge in Verilator and not the
  // readies, which once looked like a port accepting in reset.
  logic loop_reset_request = 1'b1;
  logic sram_reset_request = 1'b1;
  logic sys_reset_request = 1'b1;
  logic job_start_request = 1'b0;
  always @(posedge loop_clk) loop_reset <= loop_reset_request;
  always @(posedge sram_clk) sram_reset <= sram_reset_request;
  always @(posedge sys_clk) sys_reset <= sys_reset_request;
  always @(posedge loop_clk) job_start <= job_start_request;

  // Cycles in which no manager port may accept a transfer: a loop reset or
  // job start and the clear cycle after it, and an SRAM reset once a two-flop
  // synchronizer has passed it (three loop_clk samples high)
  logic [2:0] sram_reset_samples = '0;
  logic       loop_reset_before = 1'b1;
  logic       job_start_before = 1'b0;
  always @(posedge loop_clk) begin
    sram_reset_samples <= {sram_reset_samples[1:0], sram_reset};
    loop_reset_before <= loop_reset;
    job_start_before <= job_start;
  end

  function automatic bit ports_closed();
    return loop_reset || loop_reset_before || job_start || job_start_before || &sram_reset_samples;
  endfunction

  // The dispatcher refuses table words while it is emptied
  int   table_ready_rate = 100;
  logic table_ready_bit = 1'b1;
  always @(posedge loop_clk) table_ready_bit <= $urandom_range(0, 99) < table_ready_rate;
  assign tbl_rsp_ready = table_ready_bit && !loop_reset && !job_start;

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  // Tally
  int passed = 0;
  int failed = 0;
  int failures_of_kind [string];
  string inject = "";
  bit    injected = 1'b0;
  string scenario = "random";

  function automatic void check(input bit condition, input string kind, input string detail = "");
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    if (!failures_of_kind.exists(kind)) failures_of_kind[kind] = 0;
    failures_of_kind[kind]++;
    if (failures_of_kind[kind] <= 6) $display("FAIL: %s: %s (%0t)", kind, detail, $realtime);
  endfunction

  function automatic bit fire(input string name);
    if (inject == name && !injected) begin
      injected = 1'b1;
      $display("planted fault %s at %0t", name, $realtime);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Memory map and on-chip depths of the manager's page
  // A direct piece goes on chip while its queue held at most DIRECT_ROOM
  // entries in the cycle before, so a stalled queue keeps D0 to D2044 on chip
  // and D2045 is the first to spill. Next-row rings and buffers are sized by
  // the column count.
  localparam int STRIPE_BASE = 131072;
  localparam int STRIPE_PIECES = 250000;
  localparam int ROW_BASE = 881072;
  localparam int SPILL_BASE = 974848;
  localparam int SPILL_WORDS = 18432;
  localparam int SPILL_PIECES = 6144;
  localparam int SRAM_WORDS = 1048576;
  localparam int DIRECT_ROOM = 2044;
  localparam int MARKER_BIT = 85;
  int columns = 2;

  function automatic int row_ring_pieces(input int column_count);
    if (column_count <= 2) return 15629;
    if (column_count <= 4) return 7814;
    if (column_count <= 8) return 3907;
    return 1953;
  endfunction

  function automatic int row_buffer_pieces(input int column_count);
    if (column_count <= 4) return 1024;
    if (column_count <= 8) return 512;
    return 256;
  endfunction

  // Pieces and queues
  localparam logic [1:0] QUEUE_DIRECT = 2'd0;
  localparam logic [1:0] QUEUE_ROW = 2'd1;
  localparam logic [1:0] QUEUE_STRIPE = 2'd2;

  function automatic int key(input int stripe, input int row, input int column);
    return (stripe << 20) | (row << 4) | column;
  endfunction

  int piece_number = 1;

  function automatic piece_t make_piece(input int stripe, input int row, input bit poison);
    piece_t piece;
    piece = '0;
    piece.x = piece_number[13:0];
    piece.y = piece_number[27:14];
    piece.w = 12'($urandom_range(1, 4095));
    piece.h = 12'($urandom_range(1, 4095));
    piece.row = 16'(row);
    piece.stripe = 16'(stripe);
    piece.poison = poison;
    piece_number++;
    return piece;
  endfunction

  function automatic string describe(input piece_t piece);
    string text;
    text = $sformatf("#%0d (stripe %0d row %0d", {piece.y, piece.x}, piece.stripe, piece.row);
    if (piece.poison) text = {text, ", poisoned"};
    return {text, ")"};
  endfunction

  // What each destination must receive, in order
  piece_t stripe_expect [int][$];
  piece_t row_expect [int][$];
  piece_t direct_expect [int][$];

  // Forwarding ports
  typedef struct {
    piece_t     piece;
    logic [1:0] queue;
    logic [3:0] column;
    int         source;
    int         destination;
    int         lane;
  } forward_t;

  forward_t fwd_todo [LANES][2][$];
  forward_t fwd_current [LANES][2];
  int       fwd_gap = 30;
  int       fwd_accepted = 0;

  // Every accepted piece by number, for the SRAM side
  forward_t sent [int];

  // Top pieces of each column accepted and not yet delivered, and their peak in this job
  int top_live [16];
  int top_live_peak [16];

  // Columns whose top piece was accepted in the same cycle as another column's
  bit top_met [16];

  function automatic int number_of(input piece_t piece);
    return int'({piece.y, piece.x});
  endfunction

  function automatic void piece_accepted(input forward_t item);
    fwd_accepted++;
    sent[number_of(item.piece)] = item;
    case (item.queue)
      QUEUE_DIRECT: direct_expect[item.destination].push_back(item.piece);
      QUEUE_ROW: begin
        if (trace) $display("%0t top piece #%0d of column %0d accepted, %0d live before it", $realtime,
                            number_of(item.piece), item.column, top_live[item.column]);
        row_expect[item.destination].push_back(item.piece);
        top_live[item.column]++;
        if (top_live[item.column] > top_live_peak[item.column]) top_live_peak[item.column] = top_live[item.column];
      end
      default: stripe_expect[item.destination].push_back(item.piece);
    endcase
  endfunction

  always @(posedge loop_clk) begin
    int top_columns [$];
    top_columns.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < 2; port++) begin
        bit taken;
        taken = fwd_valid[lane][port] && fwd_ready[lane][port];
        if (taken && fwd_current[lane][port].queue == QUEUE_ROW) top_columns.push_back(fwd_current[lane][port].column);
        if (taken) begin
          piece_accepted(fwd_current[lane][port]);
          fwd_valid[lane][port] <= 1'b0;
        end
        if ((!fwd_valid[lane][port] || taken) && fwd_todo[lane][port].size() != 0 &&
            $urandom_range(0, 99) >= fwd_gap) begin
          forward_t item;
          item = fwd_todo[lane][port].pop_front();
          fwd_current[lane][port] = item;
          fwd_valid[lane][port] <= 1'b1;
          fwd_piece[lane][port] <= item.piece;
          fwd_queue[lane][port] <= item.queue;
          fwd_column[lane][port] <= item.column;
        end
      end
    end
    if (top_columns.size() > 1) foreach (top_columns[i]) top_met[top_columns[i]] = 1'b1;
  end

  function automatic bit forwards_idle(input int lane);
    return fwd_todo[lane][0].size() == 0 && fwd_todo[lane][1].size() == 0 && fwd_valid[lane] == 2'b00;
  endfunction

  // Segment streams
  // After the manager is emptied, every piece delivered must be numbered from
  // fresh_from on, and a stream may come only after a request made since.
  int     fresh_from = 0;
  bit     stream_asked [LANES][2];
  piece_t segment_got [LANES][2][$];
  int     segment_ends [LANES][2];
  bit     segment_open [LANES][2];
  int     ready_rate = 80;
  int     segment_budget [LANES][2];
  initial foreach (segment_budget[i, j]) segment_budget[i][j] = -1;
  logic   seg1_ready_bits [LANES];
  logic   seg3_ready_bits [LANES];
  realtime first_shown [LANES][2];
  realtime last_shown [LANES][2];

  always @(posedge loop_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int segment = 0; segment < 2; segment++) begin
        bit     valid;
        bit     ready;
        bit     last;
        bit     empty;
        piece_t piece;
        valid = segment == 0 ? seg1_valid[lane] : seg3_valid[lane];
        ready = segment == 0 ? seg1_ready[lane] : seg3_ready[lane];
        last = segment == 0 ? seg1_last[lane] : seg3_last[lane];
        empty = segment == 0 ? seg1_empty[lane] : seg3_empty[lane];
        piece = segment == 0 ? seg1_piece[lane] : seg3_piece[lane];
        if (valid && segment_open[lane][segment] && first_shown[lane][segment] < 0)
          first_shown[lane][segment] = $realtime;
        if (valid && last && segment_open[lane][segment] && last_shown[lane][segment] < 0)
          last_shown[lane][segment] = $realtime;

        // A stream is presented only after its request, or for column 0's segment 3 after segment 1's
        if (valid && !ports_closed()) begin
          bit asked;
          asked = stream_asked[lane][segment];
          if (inject == "old_stream" && fresh_from != 0 && fire("old_stream")) asked = 1'b0;
          check(asked, "old stream",
                $sformatf("lane %0d segment-%0d stream presented without a request", lane, segment * 2 + 1));
        end
        // The last piece carries last, and only a segment without pieces has an empty beat
        if (valid && ready) begin
          check(segment_open[lane][segment], "segment stream",
                $sformatf("lane %0d got a segment-%0d beat it did not ask for", lane, segment * 2 + 1));
          if (last && !empty && segment_got[lane][segment].size() != 0 && inject == "last_beat" && fire("last_beat"))
            empty = 1'b1;
          if (!empty && inject == "queue_order" && fire("queue_order")) piece.w = ~piece.w;
          if (!empty && inject == "old_piece" && fresh_from != 0 && fire("old_piece"))
            {piece.y, piece.x} = 28'(fresh_from - 1);
          if (empty) begin
            check(last, "last beat", $sformatf("lane %0d segment-%0d beat with empty but not last", lane,
                                               segment * 2 + 1));
            check(segment_got[lane][segment].size() == 0, "last beat",
                  $sformatf("lane %0d segment-%0d empty beat after %0d pieces", lane, segment * 2 + 1,
                            segment_got[lane][segment].size()));
          end else begin
            check(number_of(piece) >= fresh_from, "old piece",
                  $sformatf("lane %0d segment-%0d delivered %s from before the manager was emptied", lane,
                            segment * 2 + 1, describe(piece)));
            segment_got[lane][segment].push_back(piece);
            if (segment_budget[lane][segment] > 0) segment_budget[lane][segment]--;
            if (sent.exists(number_of(piece)) && sent[number_of(piece)].queue == QUEUE_ROW)
              top_live[sent[number_of(piece)].column]--;
          end
          if (last) begin
            segment_ends[lane][segment]++;
            segment_open[lane][segment] = 1'b0;
            stream_asked[lane][segment] = 1'b0;
          end
        end
      end
      seg1_ready_bits[lane] <= segment_open[lane][0] && $urandom_range(0, 99) < ready_rate;
      seg3_ready_bits[lane] <= segment_open[lane][1] && $urandom_range(0, 99) < ready_rate;
    end
  end

  // Lanes refuse beats while they are emptied
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready
    assign seg1_ready[lane] = seg1_ready_bits[lane] && segment_open[lane][0] && segment_budget[lane][0] != 0 &&
                              !loop_reset && !job_start;
    assign seg3_ready[lane] = seg3_ready_bits[lane] && segment_open[lane][1] && segment_budget[lane][1] != 0 &&
                              !loop_reset && !job_start;
  end

  // Segment taken and compared with what the queues must hold
  // Concurrent calls of one automatic task share its locals once they wait (seen
  // in Verilator 5.046), so the state of a waiting task is kept per lane.
  int     take_ends [LANES][2];
  int     take_limit [LANES][2];
  piece_t lane_expected [LANES][$];
  string  lane_name [LANES];
  int     lane_acks_before [LANES];

  task automatic take_segment(input int lane, input int segment, input int destination);
    take_ends[lane][segment] = segment_ends[lane][segment];
    if (trace) $display("%0t open %s segment %0d, %0d expected", $realtime, lane_name[lane], segment * 2 + 1,
                        lane_expected[lane].size());
    segment_got[lane][segment].delete();
    first_shown[lane][segment] = -1;
    last_shown[lane][segment] = -1;
    segment_open[lane][segment] = 1'b1;
    take_limit[lane][segment] = 0;
    while (segment_ends[lane][segment] == take_ends[lane][segment] && take_limit[lane][segment] < 400000) begin
      @(posedge loop_clk);
      take_limit[lane][segment]++;
    end
    if (segment_ends[lane][segment] == take_ends[lane][segment]) begin
      check(1'b0, "segment stream", $sformatf("%s segment %0d: no last beat", lane_name[lane], segment * 2 + 1));
      segment_open[lane][segment] = 1'b0;
      return;
    end
    // Direct pieces are all written once the left neighbor has raised own_done
    if (segment == 1) begin
      lane_expected[lane].delete();
      if (direct_expect.exists(destination)) lane_expected[lane] = direct_expect[destination];
    end
    compare_pieces(segment_got[lane][segment], lane_expected[lane],
                   $sformatf("%s segment %0d", lane_name[lane], segment * 2 + 1));
  endtask

  function automatic void compare_pieces(input piece_t got [$], input piece_t expected [$], input string name);
    int shown;
    shown = 0;
    if (got.size() != expected.size())
      check(1'b0, "queue order", $sformatf("%s: %0d pieces, expected %0d", name, got.size(), expected.size()));
    for (int i = 0; i < got.size() || i < expected.size(); i++) begin
      if (i >= got.size() || i >= expected.size() || got[i] !== expected[i]) begin
        if (shown < 3)
          $display("  %s piece %0d: got %s, expected %s", name, i, i < got.size() ? describe(got[i]) : "none",
                   i < expected.size() ? describe(expected[i]) : "none");
        shown++;
      end
    end
    check(shown == 0, "queue order", $sformatf("%s: %0d pieces differ", name, shown));
  endfunction

  // Lane pulses
  logic own_done_bits [LANES];
  logic closed_bits [LANES];
  initial foreach (own_done_bits[i]) begin
    own_done_bits[i] = 1'b0;
    closed_bits[i] = 1'b0;
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pulse
    assign own_done[lane] = own_done_bits[lane];
    assign closed[lane] = closed_bits[lane];
  end

  task automatic pulse_own_done(input int lane);
    @(posedge loop_clk);
    own_done_bits[lane] <= 1'b1;
    @(posedge loop_clk);
    own_done_bits[lane] <= 1'b0;
  endtask

  int closes [LANES];

  task automatic pulse_closed(input int lane);
    @(posedge loop_clk);
    closed_bits[lane] <= 1'b1;
    closes[lane]++;
    @(posedge loop_clk);
    closed_bits[lane] <= 1'b0;
  endtask

  // Table entries in the SRAM model
  // Twelve entries in both banks, with a flipped data bit in the first word of
  // one and the last word of another, and a flipped parity bit in a third
  localparam int TABLE_ENTRIES = 12;
  int          table_index [TABLE_ENTRIES] = '{0, 4095, 7, 1000, 2048, 3, 511, 512, 4094, 77, 1234, 3333};
  logic [35:0] table_stored [int];

  function automatic int table_address(input int bank, input int index, input int word);
    return bank * 65536 + index * 16 + word;
  endfunction

  function automatic logic [35:0] table_word(input int bank, input int index, input int word);
    int address;
    address = table_address(bank, index, word);
    return table_stored.exists(address) ? table_stored[address] : 36'h0;
  endfunction

  task automatic table_flip(input int bank, input int entry, input int word, input int bit_index);
    int address;
    address = table_address(bank, table_index[entry], word);
    harness.board.part.flip_bit(address, bit_index);
    table_stored[address] = harness.board.part.peek(address);
  endtask

  task automatic preload_tables();
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        for (int word = 0; word < 16; word++) begin
          int          address;
          logic [31:0] data;
          address = table_address(bank, table_index[entry], word);
          data = {1'(bank), 12'(table_index[entry]), 4'(word), 15'($urandom)};
          harness.board.part.memory[address] = {byte_parity(data), data};
          harness.board.part.written[address] = 1'b1;
          table_stored[address] = {byte_parity(data), data};
        end
      end
    end
    table_flip(0, 1, 0, 9);
    table_flip(1, 2, 15, 30);
    table_flip(0, 5, 6, 33);
  endtask

  // Table fetches and the words each must return
  typedef struct {
    logic [31:0] word;
    bit          parity_error;
    bit          last;
  } table_beat_t;

  table_beat_t table_expect [$];
  bit          table_traffic = 1'b0;
  int          table_rate = 5;
  int          table_next = 0;
  int          table_fetches = 0;
  int          table_parity_words = 0;
  int          table_clean_words = 0;

  // Cycles in which the ports had to refuse a transfer that was offered
  int closed_offers = 0;

  // Dispatcher requests
  typedef struct {
    int lane;
    int stripe;
    int row;
    int column;
  } seg1_request_t;

  typedef struct {
    int dest;
    int source;
  } seg3_request_t;

  typedef struct {
    int bank;
    int index;
  } table_request_t;

  seg1_request_t  seg1_todo [$];
  seg3_request_t  seg3_todo [$];
  table_request_t table_todo [$];
  int             acks [LANES];
  int             ack_rate = 70;
  int             closes_seen [LANES];
  int             closed_cycle [LANES];
  int             loop_cycle = 0;

  always @(posedge loop_clk) begin
    if (seg1_req_valid && seg1_req_ready) begin
      stream_asked[seg1_req_lane][0] = 1'b1;
      if (seg1_req_column == 0) stream_asked[seg1_req_lane][1] = 1'b1;
      seg1_req_valid <= 1'b0;
    end
    if ((!seg1_req_valid || seg1_req_ready) && seg1_todo.size() != 0) begin
      seg1_request_t request;
      request = seg1_todo.pop_front();
      seg1_req_valid <= 1'b1;
      seg1_req_lane <= 2'(request.lane);
      seg1_req_stripe <= 16'(request.stripe);
      seg1_req_row <= 16'(request.row);
      seg1_req_column <= 4'(request.column);
    end

    if (seg3_req_valid && seg3_req_ready) begin
      stream_asked[seg3_req_dest_lane][1] = 1'b1;
      seg3_req_valid <= 1'b0;
    end
    if ((!seg3_req_valid || seg3_req_ready) && seg3_todo.size() != 0) begin
      seg3_request_t request;
      request = seg3_todo.pop_front();
      seg3_req_valid <= 1'b1;
      seg3_req_dest_lane <= 2'(request.dest);
      seg3_req_source_lane <= 2'(request.source);
    end

    if (tbl_req_valid && tbl_req_ready) begin
      int owed;
      owed = table_expect.size();
      if (inject == "one_fetch" && owed == 0 && table_fetches > 4 && fire("one_fetch")) owed = 1;
      check(owed == 0, "one fetch", $sformatf("table request taken with %0d words of the last one owed", owed));
      for (int word = 0; word < 16; word++) begin
        logic [35:0] stored;
        stored = table_word(int'(tbl_req_bank), int'(tbl_req_index), word);
        table_expect.push_back('{stored[31:0], stored[35:32] != byte_parity(stored[31:0]), word == 15});
      end
      table_fetches++;
      tbl_req_valid <= 1'b0;
    end
    if (table_traffic && table_todo.size() == 0 && !tbl_req_valid && $urandom_range(0, 99) < table_rate) begin
      table_todo.push_back('{table_next / TABLE_ENTRIES % 2, table_index[table_next % TABLE_ENTRIES]});
      table_next++;
    end
    if ((!tbl_req_valid || tbl_req_ready) && table_todo.size() != 0) begin
      table_request_t request;
      request = table_todo.pop_front();
      tbl_req_valid <= 1'b1;
      tbl_req_bank <= request.bank[0];
      tbl_req_index <= 12'(request.index);
    end

    // An acknowledgement is shown from the cycle after closed until it is taken,
    // and lanes that close together are acknowledged lowest lane first
    if (ports_closed()) begin
      closes_seen = acks;
    end else begin
      bit valid;
      int owed;
      owed = -1;
      for (int lane = LANES - 1; lane >= 0; lane--) if (closes_seen[lane] > acks[lane]) owed = lane;
      valid = closed_ack_valid;
      if (owed >= 0 && inject == "ack_timing" && fire("ack_timing")) valid = 1'b0;
      check(valid || owed < 0, "ack timing",
            $sformatf("lane %0d closed %0d cycles ago and closed_ack_valid is low", owed,
                      owed < 0 ? 0 : loop_cycle - closed_cycle[owed]));
      if (valid && closes_seen[closed_ack_lane] > acks[closed_ack_lane]) begin
        int shown;
        int lowest;
        shown = int'(closed_ack_lane);
        if (inject == "ack_order") begin
          for (int lane = LANES - 1; lane > shown; lane--) begin
            if (closes_seen[lane] > acks[lane] && closed_cycle[lane] == closed_cycle[shown] && fire("ack_order"))
              shown = lane;
          end
        end
        lowest = shown;
        for (int lane = LANES - 1; lane >= 0; lane--)
          if (closes_seen[lane] > acks[lane] && closed_cycle[lane] == closed_cycle[shown]) lowest = lane;
        check(lowest == shown, "ack order",
              $sformatf("lane %0d acknowledged before lane %0d, which closed in the same cycle", shown, lowest));
      end
    end
    if (closed_ack_valid && closed_ack_ready) begin
      check(acks[closed_ack_lane] < closes[closed_ack_lane] && !(inject == "closed_ack" && fire("closed_ack")),
            "closed_ack",
            $sformatf("lane %0d acknowledged without a close", closed_ack_lane));
      acks[closed_ack_lane]++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (closed[lane] && !ports_closed()) begin
        closes_seen[lane]++;
        closed_cycle[lane] = loop_cycle;
      end
    end
    loop_cycle++;
    closed_ack_bit <= $urandom_range(0, 99) < ack_rate;
  end

  // The dispatcher refuses acknowledgements while it is emptied
  assign closed_ack_ready = closed_ack_bit && !loop_reset && !job_start;

  // No manager port accepts while the manager is in reset or being cleared
  always @(posedge loop_clk) begin
    logic [LANES-1:0][1:0] fwd_taken;
    fwd_taken = fwd_valid & fwd_ready;
    if (inject == "port_in_reset" && ports_closed() && fwd_valid != '0 && fire("port_in_reset")) fwd_taken = fwd_valid;
    if (ports_closed()) begin
      check(fwd_taken == '0, "port in reset", "forwarded piece accepted while the manager is in reset or cleared");
      check(!(seg1_req_valid && seg1_req_ready), "port in reset",
            "seg1_req accepted while the manager is in reset or cleared");
      check(!(seg3_req_valid && seg3_req_ready), "port in reset",
            "seg3_req accepted while the manager is in reset or cleared");
      check(!(tbl_req_valid && tbl_req_ready), "port in reset",
            "tbl_req accepted while the manager is in reset or cleared");
      if (fwd_valid != '0 || seg1_req_valid || seg3_req_valid || tbl_req_valid) closed_offers++;
    end
  end

  // Table responses, each word against the entry in the SRAM model. Words owed
  // when the manager is emptied are dropped, so the expectation goes too.
  always @(posedge loop_clk) begin
    if (tbl_rsp_valid && tbl_rsp_ready) begin
      table_beat_t beat;
      beat = '{tbl_rsp_word, tbl_rsp_parity_error, tbl_rsp_last};
      if (inject == "table_data" && fire("table_data")) beat.word[5] = !beat.word[5];
      if (inject == "table_parity" && beat.parity_error && fire("table_parity")) beat.parity_error = 1'b0;
      if (inject == "table_last" && beat.last && fire("table_last")) beat.last = 1'b0;
      if (inject == "table_order" && table_fetches > 4 && table_expect.size() > 8 && fire("table_order"))
        void'(table_expect.pop_front());
      if (table_expect.size() == 0) begin
        check(1'b0, "table order", $sformatf("table word %h with no fetch owing it", beat.word));
      end else begin
        table_beat_t expected;
        expected = table_expect.pop_front();
        check(beat.word == expected.word, "table data",
              $sformatf("table word %h, expected %h", beat.word, expected.word));
        check(beat.parity_error == expected.parity_error, "table parity",
              $sformatf("table word %h with parity error flag %b, expected %b", beat.word, beat.parity_error,
                        expected.parity_error));
        check(beat.last == expected.last, "table last",
              $sformatf("table word %h with last %b, expected %b", beat.word, beat.last, expected.last));
        if (expected.parity_error) table_parity_words++;
        else table_clean_words++;
      end
    end
    if (loop_reset || job_start || &sram_reset_samples) table_expect.delete();
  end

  task automatic table_drain(input string name);
    int waited;
    table_traffic = 1'b0;
    table_ready_rate = 100;
    waited = 0;
    while ((table_todo.size() != 0 || tbl_req_valid || table_expect.size() != 0) && waited < 20000) begin
      @(posedge loop_clk);
      waited++;
    end
    check(waited < 20000, "table order", $sformatf("%s: table fetch not answered in full", name));
  endtask

  // Faults, sampled in loop_clk
  int fault_count [FAULT_BITS];
  always @(posedge loop_clk) begin
    for (int i = 0; i < FAULT_BITS; i++) if (fault_pulse[i]) fault_count[i]++;
    if (inject == "fault_pulse" && $realtime > 5us && fire("fault_pulse")) fault_count[F_ROW_TAG]++;
  end

  // Every job ends with its fault pulses and the next-row bypass checked
  task automatic expect_faults(input int parity, input int row_tag, input int ring, input int queue, input string name);
    expect_bypass(name);
    check(fault_count[F_PIECE_PARITY] == parity, "fault pulses",
          $sformatf("%s: F_PIECE_PARITY pulsed %0d times, expected %0d", name, fault_count[F_PIECE_PARITY], parity));
    check(fault_count[F_ROW_TAG] == row_tag, "fault pulses",
          $sformatf("%s: F_ROW_TAG pulsed %0d times, expected %0d", name, fault_count[F_ROW_TAG], row_tag));
    check(fault_count[F_RING_OVERFLOW] == ring, "fault pulses",
          $sformatf("%s: F_RING_OVERFLOW pulsed %0d times, expected %0d", name, fault_count[F_RING_OVERFLOW], ring));
    check(fault_count[F_QUEUE_OVERFLOW] == queue, "fault pulses",
          $sformatf("%s: F_QUEUE_OVERFLOW pulsed %0d times, expected %0d", name, fault_count[F_QUEUE_OVERFLOW], queue));
    for (int i = 0; i < FAULT_BITS; i++) begin
      if (i != F_PIECE_PARITY && i != F_ROW_TAG && i != F_RING_OVERFLOW && i != F_QUEUE_OVERFLOW)
        check(fault_count[i] == 0, "fault pulses", $sformatf("%s: fault bit %0d pulsed", name, i));
    end
  endtask

  // SRAM side
  // Every piece write must lie in the ring of its queue, carry the piece as
  // forwarded and take the next slot of that ring. Writes of pieces from before
  // a job start or reset can still land after it, so they are checked for
  // their ring only, and the first later write of a ring must be at slot 0.
  // The documents do not say where the rings restart after an SRAM reset, so
  // there the first later write sets the slot.
  localparam int RING_STRIPE = 16;
  localparam int RING_SPILL = 17;

  logic [95:0] slot_bits [int];
  logic [2:0]  slot_words [int];
  int          ring_next [int];
  int          ring_fresh_from = 0;
  bit          ring_any_slot = 1'b0;
  bit          ring_written [int];
  int          row_ring_writes [16];
  int          row_ring_first [16];
  int          spill_writes [LANES];
  int          spill_first_number [LANES];
  bit          spilled [int];

  function automatic int ring_size(input int ring);
    if (ring == RING_STRIPE) return STRIPE_PIECES;
    if (ring >= RING_SPILL) return SPILL_PIECES;
    return row_ring_pieces(columns);
  endfunction

  function automatic int ring_of(input forward_t item);
    if (item.queue == QUEUE_ROW) return int'(item.column);
    if (item.queue == QUEUE_STRIPE) return RING_STRIPE;
    return RING_SPILL + item.lane;
  endfunction

  function automatic string ring_name(input int ring);
    if (ring == RING_STRIPE) return "next-stripe ring";
    if (ring >= RING_SPILL) return $sformatf("spill ring %0d", ring - RING_SPILL);
    return $sformatf("next-row ring %0d", ring);
  endfunction

  function automatic void clear_rings(input bit any_slot);
    ring_next.delete();
    ring_fresh_from = piece_number;
    ring_any_slot = any_slot;
    foreach (row_ring_writes[i]) row_ring_writes[i] = 0;
  endfunction

  // Spill pieces carry only the shape and poison in the documents, ring pieces all 96 bits
  function automatic void ring_piece(input int ring, input int slot, input logic [95:0] bits);
    int          number;
    bit          marker;
    bit          fresh;
    logic [95:0] care;
    number = int'(bits[27:0]);
    marker = bits[MARKER_BIT];
    care = ring >= RING_SPILL ? {11'h7ff, 1'b1, 32'h0, 52'hfffffffffffff} : '1;
    if (marker) begin
      check(ring >= RING_SPILL, "ring write", $sformatf("marker written to the %s", ring_name(ring)));
    end else begin
      bit       known;
      forward_t item;
      known = sent.exists(number);
      if (known) item = sent[number];
      check(known && (bits & care) === (96'(item.piece) & care) && ring == ring_of(item), "ring write",
            $sformatf("%s slot %0d holds #%0d, %s", ring_name(ring), slot, number,
                      !known ? "never forwarded" : ring != ring_of(item) ? {"forwarded to the ", ring_name(ring_of(item))} :
                      "with other contents"));
      check(!ring_written.exists(number), "ring write", $sformatf("#%0d written to the SRAM twice", number));
      ring_written[number] = 1'b1;
      if (ring < RING_STRIPE) begin
        if (row_ring_writes[ring] == 0) row_ring_first[ring] = number;
        row_ring_writes[ring]++;
      end
      if (ring >= RING_SPILL) begin
        if (spill_writes[ring - RING_SPILL] == 0) spill_first_number[ring - RING_SPILL] = number;
        spill_writes[ring - RING_SPILL]++;
        spilled[number] = 1'b1;
      end
    end
    if (trace) $display("%0t %s slot %0d: %s", $realtime, ring_name(ring), slot,
                        marker ? "marker" : $sformatf("#%0d", number));

    fresh = marker ? ring_next.exists(ring) : number >= ring_fresh_from;
    if (!fresh) return;
    if (inject == "ring_write" && fire("ring_write")) slot = slot + 1;
    if (!ring_next.exists(ring)) ring_next[ring] = ring_any_slot ? slot : 0;
    check(slot == ring_next[ring], "ring write",
          $sformatf("%s: %s written to slot %0d, expected slot %0d", ring_name(ring),
                    marker ? "marker" : $sformatf("#%0d", number), slot, ring_next[ring]));
    ring_next[ring] = (slot + 1) % ring_size(ring);
  endfunction

  always @(posedge sram_clk) begin
    if (piece_req_valid && piece_req_ready && piece_req_write) begin
      int address;
      int ring;
      int first;
      address = int'(piece_req_addr);
      if (inject == "memory_map" && fire("memory_map")) address = 100;
      ring = -1;
      first = 0;
      if (address >= STRIPE_BASE && address < ROW_BASE) begin
        ring = RING_STRIPE;
        first = STRIPE_BASE;
      end else if (address >= ROW_BASE && address < SPILL_BASE) begin
        int stride;
        stride = 3 * row_ring_pieces(columns);
        if ((address - ROW_BASE) / stride < columns) begin
          ring = (address - ROW_BASE) / stride;
          first = ROW_BASE + ring * stride;
        end
      end else if (address >= SPILL_BASE && address < SRAM_WORDS) begin
        ring = RING_SPILL + (address - SPILL_BASE) / SPILL_WORDS;
        first = SPILL_BASE + (ring - RING_SPILL) * SPILL_WORDS;
      end
      check(ring >= 0, "memory map", $sformatf("piece write to %0d, outside the rings of %0d columns", address,
                                               columns));
      if (ring >= 0) begin
        int          slot;
        int          start;
        int          word;
        logic [95:0] bits;
        logic [2:0]  words;
        slot = (address - first) / 3;
        word = (address - first) % 3;
        start = first + 3 * slot;
        bits = slot_bits.exists(start) ? slot_bits[start] : '0;
        words = slot_words.exists(start) ? slot_words[start] : '0;
        bits[32 * word +: 32] = piece_req_data;
        words[word] = 1'b1;
        if (words == 3'b111) begin
          ring_piece(ring, slot, bits);
          slot_bits.delete(start);
          slot_words.delete(start);
        end else begin
          slot_bits[start] = bits;
          slot_words[start] = words;
        end
      end
    end
  end

  int refill_wait;
  int spill_reads [LANES];
  always @(posedge sram_clk) begin
    if (piece_req_valid && piece_req_ready && !piece_req_write && piece_req_addr >= 20'(SPILL_BASE))
      spill_reads[(int'(piece_req_addr) - SPILL_BASE) / SPILL_WORDS]++;
    if (trace && piece_req_valid && piece_req_ready && !piece_req_write && piece_req_addr >= 20'(SPILL_BASE))
      $display("%0t spill read address %0d", $realtime, piece_req_addr);
  end

  // Next-row pieces go through the SRAM only when their column's buffer is
  // nearly full, so in a job whose columns never came that close none may.
  // The margin covers the port register and the pieces being counted. The
  // manager's page allows one top piece per cycle on the direct path without
  // saying whether per bank or in all, so unless +bypass=strict is given a
  // column whose top piece met another column's in one cycle is left out.
  localparam int BYPASS_MARGIN = 4;
  bit bypass_strict = 1'b0;

  function automatic void expect_bypass(input string name);
    for (int column = 0; column < columns; column++) begin
      int writes;
      writes = row_ring_writes[column];
      if (top_live_peak[column] < row_buffer_pieces(columns) - BYPASS_MARGIN && (bypass_strict || !top_met[column])) begin
        if (inject == "bypass" && fire("bypass")) writes++;
        check(writes == 0, "bypass",
              $sformatf("%s: %0d pieces from #%0d on went to next-row ring %0d with at most %0d of its pieces live",
                        name, writes, row_ring_first[column], column, top_live_peak[column]));
      end
    end
  endfunction

  // Job model: subfields on lanes under the dispatcher's dependency rules
  int rows_of [int];
  int stripes = 2;
  bit acked [int];
  bit own_done_of [int];
  int lane_of [int];
  bit lane_busy [LANES];
  int subfields_open = 0;
  int right_max = 4;
  int top_max = 3;
  int poison_rate = 5;

  function automatic bit right_hard(input int stripe, input int row, input int column);
    if (column < columns - 1) return 1'b1;
    return stripe + 1 < stripes && row < rows_of[stripe + 1];
  endfunction

  // Stripe pieces stay below the reduced ring limit: at most two stripes of up
  // to three rows hold them at once
  function automatic int right_limit(input int column);
    if (column == columns - 1 && right_max > STRIPE_LIMIT / 6) return STRIPE_LIMIT / 6;
    return right_max;
  endfunction

  function automatic bit seg1_ready_to_start(input int stripe, input int row, input int column);
    if (row > 0 && !acked.exists(key(stripe, row - 1, column))) return 1'b0;
    if (row == 0 && stripe > 0 && !acked.exists(key(stripe - 1, rows_of[stripe - 1] - 1, column))) return 1'b0;
    if (column == 0 && stripe > 0 && row < rows_of[stripe - 1] && !acked.exists(key(stripe - 1, row, columns - 1)))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic forward(input int lane, input int stripe, input int row, input int column, input int port,
                         input int count);
    for (int i = 0; i < count; i++) begin
      forward_t item;
      if (port == 1) begin
        item = '{make_piece(stripe, row + 1, $urandom_range(0, 99) < poison_rate), QUEUE_ROW, 4'(column),
                 key(stripe, row, column), key(stripe, row + 1, column), lane};
      end else if (column < columns - 1) begin
        item = '{make_piece(stripe, row, $urandom_range(0, 99) < poison_rate), QUEUE_DIRECT, 4'(column),
                 key(stripe, row, column), key(stripe, row, column + 1), lane};
      end else begin
        item = '{make_piece(stripe + 1, row, $urandom_range(0, 99) < poison_rate), QUEUE_STRIPE, 4'(column),
                 key(stripe, row, column), key(stripe + 1, row, 0), lane};
      end
      fwd_todo[lane][port].push_back(item);
    end
  endtask

  task automatic wait_forwards(input int lane);
    while (!forwards_idle(lane)) @(posedge loop_clk);
    @(posedge loop_clk);
  endtask

  task automatic expected_seg1(input int stripe, input int row, input int column, output piece_t expected [$]);
    expected.delete();
    if (column == 0 && stripe_expect.exists(key(stripe, row, 0))) expected = stripe_expect[key(stripe, row, 0)];
    if (row_expect.exists(key(stripe, row, column))) expected = {expected, row_expect[key(stripe, row, column)]};
  endtask

  // The seg3 request goes out as soon as the left neighbor is done with its own shots
  task automatic request_segment3(input int lane, input int stripe, input int row, input int column);
    while (!own_done_of.exists(key(stripe, row, column - 1))) @(posedge loop_clk);
    seg3_todo.push_back('{lane, lane_of[key(stripe, row, column - 1)]});
  endtask

  task automatic spawn_subfield(input int lane, input int stripe, input int row, input int column);
    fork
      run_subfield(lane, stripe, row, column);
    join_none
    if (column > 0) begin
      fork
        request_segment3(lane, stripe, row, column);
      join_none
    end
  endtask

  task automatic run_subfield(input int lane, input int stripe, input int row, input int column);
    lane_name[lane] = $sformatf("(%0d,%0d,%0d) on lane %0d", stripe, row, column, lane);

    // Segment 1 once every feeder has its acknowledgement
    while (!seg1_ready_to_start(stripe, row, column)) @(posedge loop_clk);
    seg1_todo.push_back('{lane, stripe, row, column});
    expected_seg1(stripe, row, column, lane_expected[lane]);
    take_segment(lane, 0, key(stripe, row, column));

    // Own shots, some of whose parts go right or up
    forward(lane, stripe, row, column, 0, right_hard(stripe, row, column) ? $urandom_range(0, right_limit(column)) : 0);
    forward(lane, stripe, row, column, 1, row < rows_of[stripe] - 1 ? $urandom_range(0, top_max) : 0);
    wait_forwards(lane);
    pulse_own_done(lane);
    own_done_of[key(stripe, row, column)] = 1'b1;

    // Segment 3, whose pieces may still go up
    take_segment(lane, 1, key(stripe, row, column));
    if (row < rows_of[stripe] - 1) forward(lane, stripe, row, column, 1, $urandom_range(0, 1));
    wait_forwards(lane);

    lane_acks_before[lane] = acks[lane];
    pulse_closed(lane);
    while (acks[lane] == lane_acks_before[lane]) @(posedge loop_clk);
    acked[key(stripe, row, column)] = 1'b1;
    lane_busy[lane] = 1'b0;
    subfields_open--;
  endtask

  task automatic clear_job_model();
    stripe_expect.delete();
    row_expect.delete();
    direct_expect.delete();
    acked.delete();
    own_done_of.delete();
    lane_of.delete();
    foreach (top_live[i]) begin
      top_live[i] = 0;
      top_live_peak[i] = 0;
      top_met[i] = 1'b0;
    end
    clear_rings(1'b0);
  endtask

  task automatic run_job(input int lanes_used);
    int stripe_rows;
    cfg.columns = 5'(columns);
    for (int stripe = 0; stripe < stripes; stripe++) begin
      for (int row = 0; row < rows_of[stripe]; row++) begin
        for (int column = 0; column < columns; column++) begin
          int lane;
          lane = -1;
          while (lane < 0) begin
            for (int i = lanes_used - 1; i >= 0; i--) if (!lane_busy[i]) lane = i;
            if (lane < 0) @(posedge loop_clk);
          end
          lane_busy[lane] = 1'b1;
          lane_of[key(stripe, row, column)] = lane;
          subfields_open++;
          spawn_subfield(lane, stripe, row, column);
          @(posedge loop_clk);
        end
      end
    end
    while (subfields_open != 0) @(posedge loop_clk);
  endtask

  task automatic pulse_job_start();
    @(negedge loop_clk);
    job_start_request = 1'b1;
    @(negedge loop_clk);
    job_start_request = 1'b0;
  endtask

  task automatic start_job();
    pulse_job_start();
    repeat (20) @(posedge loop_clk);
    clear_job_model();
    foreach (fault_count[i]) fault_count[i] = 0;
  endtask

  task automatic random_geometry();
    columns = $urandom_range(2, 4);
    stripes = $urandom_range(2, 3);
    for (int stripe = 0; stripe < stripes; stripe++) rows_of[stripe] = $urandom_range(1, 3);
  endtask

  // Scenarios

  task automatic scenario_random();
    table_traffic = 1'b1;
    table_ready_rate = 70;
    for (int job = 0; job < 6; job++) begin
      start_job();
      random_geometry();
      right_max = job % 3 == 2 ? 40 : 4;
      $display("job %0d: %0d columns, %0d stripes", job, columns, stripes);
      run_job(LANES);
      expect_faults(0, 0, 0, 0, $sformatf("job %0d", job));
    end
    table_drain("random");
    expect_table_words("random");
  endtask

  // The parity flag was seen both ways, so its check was not idle
  task automatic expect_table_words(input string name);
    int parity_words;
    parity_words = table_parity_words;
    if (inject == "table_coverage" && fire("table_coverage")) parity_words = 0;
    check(parity_words > 0 && table_clean_words > 0, "table coverage",
          $sformatf("%s: %0d fetches, %0d words with a parity error and %0d without", name, table_fetches,
                    parity_words, table_clean_words));
    $display("%s: %0d table fetches, %0d words with a parity error, %0d without", name, table_fetches,
             table_parity_words, table_clean_words);
  endtask

  // Directed sequences

  task automatic segment1(input int lane, input int stripe, input int row, input int column);
    lane_name[lane] = $sformatf("(%0d,%0d,%0d) on lane %0d", stripe, row, column, lane);
    lane_of[key(stripe, row, column)] = lane;
    seg1_todo.push_back('{lane, stripe, row, column});
    expected_seg1(stripe, row, column, lane_expected[lane]);
    take_segment(lane, 0, key(stripe, row, column));
  endtask

  task automatic own_done_of_lane(input int lane, input int stripe, input int row, input int column);
    wait_forwards(lane);
    pulse_own_done(lane);
    own_done_of[key(stripe, row, column)] = 1'b1;
  endtask

  task automatic close_lane(input int lane, input int stripe, input int row, input int column);
    wait_forwards(lane);
    lane_acks_before[lane] = acks[lane];
    pulse_closed(lane);
    while (acks[lane] == lane_acks_before[lane]) @(posedge loop_clk);
    acked[key(stripe, row, column)] = 1'b1;
  endtask

  // Left neighbor's seg3_req, or the empty last beat of column 0
  task automatic segment3(input int lane, input int stripe, input int row, input int column);
    lane_name[lane] = $sformatf("(%0d,%0d,%0d) on lane %0d", stripe, row, column, lane);
    if (column > 0) seg3_todo.push_back('{lane, lane_of[key(stripe, row, column - 1)]});
    take_segment(lane, 1, key(stripe, row, column));
  endtask

  int first_piece;

  int refill_reads_before;
  bit refill_go = 1'b0;

  initial forever begin
    wait (refill_go);
    refill_go = 1'b0;
    send_during_refill();
  end

  // Segment 3 taken in the background, one process per lane
  bit background_go [LANES];
  int background_at [LANES][3];
  for (genvar lane = 0; lane < LANES; lane++) begin : g_background
    initial forever begin
      wait (background_go[lane]);
      background_go[lane] = 1'b0;
      segment3(lane, background_at[lane][0], background_at[lane][1], background_at[lane][2]);
    end
  end

  task automatic segment3_background(input int lane, input int stripe, input int row, input int column);
    background_at[lane] = '{stripe, row, column};
    background_go[lane] = 1'b1;
  endtask

  task automatic send_during_refill();
    refill_reads_before = spill_reads[0];
    while (spill_reads[0] == refill_reads_before) @(posedge sram_clk);
    forward(0, 0, 1, 0, 0, 1);
    if (trace) $display("%0t piece from (0,1,0) is #%0d", $realtime, piece_number - 1);
    own_done_of_lane(0, 0, 1, 0);
    refill_wait = 0;
    while (!spilled.exists(piece_number - 1) && refill_wait < 300) begin
      @(posedge loop_clk);
      refill_wait++;
    end
    check(spilled.exists(piece_number - 1) && !(inject == "spill_refill" && fire("spill_refill")), "spill refill",
          "the piece from (0,1,0) went on chip while a refill was in flight");
    segment_budget[1][1] = -1;
  endtask

  // Right neighbor stalled: D0 to D2047 from (0,0,0), then one piece from (0,1,0) while a spilled piece is refilled
  task automatic scenario_spill_refill();
    start_job();
    columns = 2;
    stripes = 1;
    rows_of[0] = 2;
    cfg.columns = 5'd2;
    fwd_gap = 0;
    ready_rate = 100;
    poison_rate = 0;
    segment1(0, 0, 0, 0);
    segment1(1, 0, 0, 1);
    first_piece = piece_number;
    forward(0, 0, 0, 0, 0, DIRECT_ROOM + 4);
    own_done_of_lane(0, 0, 0, 0);
    segment3(0, 0, 0, 0);
    close_lane(0, 0, 0, 0);
    refill_wait = 0;
    while (spill_writes[0] < 3 && refill_wait < 300) begin
      @(posedge loop_clk);
      refill_wait++;
    end
    check(spill_writes[0] >= 1, "spill", $sformatf("no right piece spilled with %0d waiting", DIRECT_ROOM + 4));
    check(spill_first_number[0] == first_piece + DIRECT_ROOM + 1 && !(inject == "spill_point" && fire("spill_point")),
          "spill", $sformatf("first spilled piece is D%0d, expected D%0d", spill_first_number[0] - first_piece,
                             DIRECT_ROOM + 1));
    segment1(0, 0, 1, 0);

    // The neighbor takes D0 and D1, which starts the refill of the oldest spilled piece
    segment_budget[1][1] = 2;
    refill_go = 1'b1;
    segment3(1, 0, 0, 1);
    while (segment_budget[1][1] != -1) @(posedge loop_clk);
    close_lane(1, 0, 0, 1);
    segment3(0, 0, 1, 0);
    close_lane(0, 0, 1, 0);
    segment1(1, 0, 1, 1);
    segment3(1, 0, 1, 1);
    close_lane(1, 0, 1, 1);
    expect_faults(0, 0, 0, 0, "spill refill");
  endtask

  int generation_ends;

  // Two-row column 0 whose top pieces wait for their reader; the right column stays empty.
  // A wrong row tag is planted in the second piece, which stays on chip. For a
  // parity error the run overfills the column's buffer, so that its tail goes
  // to next-row ring 0, and the first piece in the ring gets a flipped parity bit.
  int parity_wait;

  task automatic top_pieces_then(input string name, input bit plant_parity, input bit plant_tag,
                                 input int ring_pieces = 0);
    int          count;
    int          bad;
    int          number;
    logic [31:0] word;
    piece_t      run [$];
    start_job();
    columns = 2;
    stripes = 1;
    rows_of[0] = 2;
    cfg.columns = 5'd2;
    poison_rate = 0;
    fwd_gap = 0;
    count = plant_parity ? row_buffer_pieces(2) + 8 : ring_pieces > 0 ? row_buffer_pieces(2) + ring_pieces : 3;
    if (ring_pieces > 0) begin
      table_traffic = 1'b1;
      table_rate = 30;
      table_ready_rate = 100;
    end
    segment1(0, 0, 0, 0);
    forward(0, 0, 0, 0, 1, count);
    if (plant_tag) fwd_todo[0][1][1].piece.row = 16'd2;
    own_done_of_lane(0, 0, 0, 0);
    segment3(0, 0, 0, 0);
    close_lane(0, 0, 0, 0);
    segment1(1, 0, 0, 1);
    own_done_of_lane(1, 0, 0, 1);
    segment3(1, 0, 0, 1);
    close_lane(1, 0, 0, 1);

    bad = 1;
    if (plant_parity) begin
      parity_wait = 0;
      while (!ring_next.exists(0) && parity_wait < 20000) begin
        @(posedge sram_clk);
        parity_wait++;
      end
      repeat (20) @(posedge sram_clk);
      check(ring_next.exists(0), "setup", $sformatf("no piece of %0d went to next-row ring 0", count));
      number = int'(harness.board.part.peek(ROW_BASE)) & 28'hfffffff;
      bad = -1;
      run = row_expect[key(0, 1, 0)];
      foreach (run[i]) if (number_of(run[i]) == number) bad = i;
      check(bad >= 0, "setup", $sformatf("next-row ring 0 slot 0 holds #%0d, which is not in the run", number));
      if (bad < 0) bad = 0;
      word = harness.board.part.peek(ROW_BASE + 1);
      check(word == 32'(row_expect[key(0, 1, 0)][bad] >> 32), "setup", "slot 0 of next-row ring 0 not in the array");
      harness.board.part.flip_bit(ROW_BASE + 1, 32);
      $display("%s: %0d pieces, %0d in next-row ring 0, parity bit flipped in D%0d", name, count,
               row_ring_writes[0], bad);
    end
    if (plant_parity || plant_tag) begin
      row_expect[key(0, 1, 0)][bad].poison = 1'b1;
      row_expect[key(0, 1, 0)][bad].row = 16'd1;
    end

    segment1(0, 0, 1, 0);
    own_done_of_lane(0, 0, 1, 0);
    segment3(0, 0, 1, 0);
    close_lane(0, 0, 1, 0);
    segment1(1, 0, 1, 1);
    own_done_of_lane(1, 0, 1, 1);
    segment3(1, 0, 1, 1);
    close_lane(1, 0, 1, 1);
    repeat (20) @(posedge loop_clk);
    expect_faults(plant_parity, plant_tag, 0, 0, name);
    if (ring_pieces > 0) begin
      table_drain(name);
      check(row_ring_writes[0] >= ring_pieces, "setup",
            $sformatf("%0d pieces went to next-row ring 0, expected at least %0d", row_ring_writes[0], ring_pieces));
      check(column_repeats > 0, "setup", "no next-row column was written in two consecutive cycles");
      $display("%s: %0d pieces, %0d in next-row ring 0, %0d writes of a column in the cycle after its last",
               name, count, row_ring_writes[0], column_repeats);
    end
  endtask

  // A column's bank write address is registered a cycle ahead, so a fault in
  // it shows only on a second write in the very next cycle. The manager asks
  // for a column's ring pieces every other cycle at most, but table fetches
  // hold the SRAM, and the ring reads queued behind them come back 20 ns apart,
  // now and then in consecutive loop_clk cycles.
  int          column_repeats = 0;
  logic [15:0] column_written_before = '0;

  always @(negedge loop_clk) begin
    logic [15:0] written;
    written = harness.manager.row_answer_hot | harness.manager.direct_hot;
    if ((written & column_written_before) != 0) column_repeats++;
    column_written_before <= written;
  end

  // Two readers of direct queue 0 in turn
  task automatic scenario_direct_generation();
    start_job();
    columns = 2;
    stripes = 2;
    rows_of[0] = 2;
    rows_of[1] = 2;
    cfg.columns = 5'd2;
    poison_rate = 0;
    segment1(0, 0, 0, 0);
    segment1(1, 0, 0, 1);
    own_done_of_lane(0, 0, 0, 0);
    segment3(0, 0, 0, 0);
    close_lane(0, 0, 0, 0);
    own_done_of_lane(1, 0, 0, 1);
    segment3(1, 0, 0, 1);
    close_lane(1, 0, 0, 1);

    segment1(0, 0, 1, 0);
    segment1(2, 0, 1, 1);
    forward(0, 0, 1, 0, 0, 1);
    if (trace) $display("%0t piece from (0,1,0) is #%0d", $realtime, piece_number - 1);
    own_done_of_lane(0, 0, 1, 0);
    segment3(0, 0, 1, 0);
    close_lane(0, 0, 1, 0);

    // Lane 2 holds its segment 3 while queue 0 gets a second reader
    segment_budget[2][1] = 0;
    generation_ends = segment_ends[2][1] + segment_ends[1][1];
    segment3_background(2, 0, 1, 1);
    segment1(0, 1, 0, 0);
    segment1(1, 1, 0, 1);
    forward(0, 1, 0, 0, 0, 1);
    own_done_of_lane(0, 1, 0, 0);
    segment3_background(1, 1, 0, 1);
    repeat (200) @(posedge loop_clk);
    segment_budget[2][1] = -1;
    while (segment_ends[2][1] + segment_ends[1][1] < generation_ends + 2) @(posedge loop_clk);

    // The second reader starts only after the first has been shown its last piece
    begin
      realtime second;
      second = first_shown[1][1];
      if (inject == "generation_order" && fire("generation_order")) second = last_shown[2][1];
      check(last_shown[2][1] >= 0 && second > last_shown[2][1], "generation order",
            $sformatf("lane 1 was shown a segment-3 beat at %0t, lane 2 its last piece at %0t", second,
                      last_shown[2][1]));
    end
    repeat (4) @(posedge loop_clk);
    expect_faults(0, 0, 0, 0, "direct generation");
  endtask

  // One row of four columns whose lanes all close in the same cycle
  task automatic scenario_close_together();
    start_job();
    columns = 4;
    stripes = 1;
    rows_of[0] = 1;
    cfg.columns = 5'd4;
    poison_rate = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      segment1(lane, 0, 0, lane);
      forward(lane, 0, 0, lane, 0, lane < LANES - 1 ? 2 : 0);
      own_done_of_lane(lane, 0, 0, lane);
    end
    for (int lane = 0; lane < LANES; lane++) segment3(lane, 0, 0, lane);

    for (int lane = 0; lane < LANES; lane++) lane_acks_before[lane] = acks[lane];
    @(posedge loop_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      closed_bits[lane] <= 1'b1;
      closes[lane]++;
    end
    @(posedge loop_clk);
    for (int lane = 0; lane < LANES; lane++) closed_bits[lane] <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      while (acks[lane] == lane_acks_before[lane]) @(posedge loop_clk);
      acked[key(0, 0, lane)] = 1'b1;
    end
    repeat (8) @(posedge loop_clk);
    expect_faults(0, 0, 0, 0, "close together");
  endtask

  // Lanes and dispatcher emptied, as a loop reset or job start empties them
  task automatic empty_lanes();
    foreach (fwd_todo[lane, port]) fwd_todo[lane][port].delete();
    fwd_valid <= '0;
    seg1_todo.delete();
    seg3_todo.delete();
    table_todo.delete();
    seg1_req_valid <= 1'b0;
    seg3_req_valid <= 1'b0;
    tbl_req_valid <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int segment = 0; segment < 2; segment++) begin
        segment_open[lane][segment] = 1'b0;
        segment_budget[lane][segment] = -1;
        stream_asked[lane][segment] = 1'b0;
      end
      own_done_bits[lane] <= 1'b0;
      closed_bits[lane] <= 1'b0;
      lane_busy[lane] = 1'b0;
      closes[lane] = acks[lane];
    end
    subfields_open = 0;
  endtask

  // Every kind of queue holds pieces, two streams are open and a table fetch is owed
  int fill_wait;

  task automatic fill_queues();
    columns = 2;
    stripes = 2;
    rows_of[0] = 2;
    rows_of[1] = 2;
    cfg.columns = 5'd2;
    poison_rate = 0;
    fwd_gap = 0;
    ready_rate = 100;
    table_traffic = 1'b1;
    table_ready_rate = 2;
    fork
      begin
        segment1(0, 0, 0, 0);
        forward(0, 0, 0, 0, 0, DIRECT_ROOM + 12);
        forward(0, 0, 0, 0, 1, 3);
        own_done_of_lane(0, 0, 0, 0);
        segment3(0, 0, 0, 0);
        close_lane(0, 0, 0, 0);
        segment_budget[0][0] = 1;
        segment1(0, 0, 1, 0);
      end
      begin
        segment1(1, 0, 0, 1);
        forward(1, 0, 0, 1, 0, STRIPE_LIMIT / 2);
        forward(1, 0, 0, 1, 1, 20);
        while (!own_done_of.exists(key(0, 0, 0))) @(posedge loop_clk);
        own_done_of_lane(1, 0, 0, 1);
        segment_budget[1][1] = 3;
        segment3(1, 0, 0, 1);
      end
    join_none
    fill_wait = 0;
    while (!(spill_writes[0] > 0 && segment_got[0][0].size() == 1 && segment_got[1][1].size() == 3 &&
             table_expect.size() != 0) && fill_wait < 40000) begin
      @(posedge loop_clk);
      fill_wait++;
    end
    check(fill_wait < 40000, "setup", "the queues were not filled");

    // Lane 1 keeps its top port busy through what follows
    forward(1, 0, 0, 1, 1, 200);
    repeat (8) @(posedge loop_clk);
  endtask

  // Manager emptied in mid-traffic by a job start, a loop reset or an SRAM reset,
  // then a new job whose first requests stand at the ports as the reset ends
  bit job_done;
  bit first_access_watch = 1'b0;

  always @(posedge loop_clk) begin
    if (first_access_watch && (!loop_reset && loop_reset_before || !sram_reset_samples[0] && sram_reset_samples[1])) begin
      check(seg1_req_valid && tbl_req_valid, "setup", "no request stood at the ports in the first cycle after the reset");
      first_access_watch = 1'b0;
    end
  end

  task automatic scenario_interrupt(input string how);
    int offers_before;
    int high_water;
    start_job();
    fill_queues();
    offers_before = closed_offers;

    case (how)
      "job_start": begin
        pulse_job_start();
        repeat (2) @(negedge loop_clk);
      end
      "loop_reset": begin
        @(negedge loop_clk);
        loop_reset_request = 1'b1;
        repeat (12) @(negedge loop_clk);
      end
      default: begin
        @(negedge sram_clk);
        sram_reset_request = 1'b1;
        repeat (24) @(negedge sram_clk);
        @(negedge loop_clk);
      end
    endcase
    check(closed_offers > offers_before, "setup", "no transfer was offered while the ports had to refuse it");

    disable fork;
    empty_lanes();
    clear_job_model();
    if (how == "sram_reset") clear_rings(1'b1);
    fresh_from = piece_number;
    if (how != "sram_reset") begin
      repeat (2) @(negedge loop_clk);
      high_water = stripe_high_water;
      if (inject == "high_water" && fire("high_water")) high_water++;
      check(high_water == 0, "ring high water",
            $sformatf("reads %0d after the %s", high_water, how == "job_start" ? "job start" : "loop reset"));
    end

    random_geometry();
    right_max = 4;
    fwd_gap = 30;
    ready_rate = 80;
    poison_rate = 5;
    table_ready_rate = 70;
    job_done = 1'b0;
    fork
      begin
        run_job(LANES);
        job_done = 1'b1;
      end
    join_none
    table_todo.push_back('{1, table_index[2]});
    @(negedge loop_clk);
    first_access_watch = how != "job_start";
    @(negedge loop_clk);
    if (how == "loop_reset") loop_reset_request = 1'b0;
    if (how == "sram_reset") sram_reset_request = 1'b0;
    $display("%s: new job of %0d columns and %0d stripes from piece #%0d", how, columns, stripes, fresh_from);

    wait (job_done);
    table_drain(how);
    expect_faults(0, 0, 0, 0, how);
  endtask

  // Answers that cross after a loop reset
  // Each count starts once its FIFO's side reset, or the loop reset, has been
  // seen, so an answer that crossed just before the reset is not counted. Every
  // answer that crosses after it must belong to a read or fetch made since.
  bit stale_watch = 1'b0;
  bit stale_trace = 1'b0;
  initial stale_trace = $test$plusargs("stale_trace");
  bit stale_piece_armed = 1'b0;
  bit stale_table_armed = 1'b0;
  bit stale_loop_armed = 1'b0;
  int stale_piece_writes = 0;
  int stale_piece_reads = 0;
  int stale_table_writes = 0;
  int stale_table_fetches = 0;

  always @(posedge sram_clk) begin
    if (stale_piece_armed && harness.manager.response_fifo.write) stale_piece_writes++;
    if (stale_table_armed && harness.manager.table_response_fifo.write) stale_table_writes++;
    if (stale_trace && stale_piece_armed && harness.manager.response_fifo.write)
      $display("%0t piece answer #%0d written into the response FIFO", $realtime,
               int'(harness.manager.sram_response[27:0]));
    if (stale_trace && stale_table_armed && harness.manager.table_response_fifo.write)
      $display("%0t table word %h written into the table response FIFO", $realtime, harness.fetch_rsp_data);
    stale_piece_armed <= stale_watch && (stale_piece_armed || harness.manager.response_fifo.wr_side_reset);
    stale_table_armed <= stale_watch && (stale_table_armed || harness.manager.table_response_fifo.wr_side_reset);
  end

  always @(posedge loop_clk) begin
    if (stale_loop_armed && harness.manager.tag_wr_valid) stale_piece_reads++;
    if (stale_loop_armed && tbl_req_valid && tbl_req_ready) stale_table_fetches++;
    if (stale_trace && stale_loop_armed && harness.manager.tag_wr_valid)
      $display("%0t read tagged %h", $realtime, harness.manager.request_tag);
    if (stale_trace && stale_loop_armed && harness.manager.response_take)
      $display("%0t answer #%0d taken with tag %h", $realtime, int'(harness.manager.response_data[27:0]),
               harness.manager.tag_rd_data);
    if (stale_trace && stale_watch && (loop_reset != loop_reset_before || job_start))
      $display("%0t loop_reset %b, job_start %b, table words due %0d, reads out %0d", $realtime, loop_reset,
               job_start, harness.manager.table_due, harness.manager.reads_out);
    stale_loop_armed <= stale_watch && (stale_loop_armed || loop_reset);
  end

  int reads_seen = 0;
  int fetches_seen = 0;
  always @(posedge loop_clk) begin
    if (harness.manager.tag_wr_valid) reads_seen++;
    if (tbl_req_valid && tbl_req_ready) fetches_seen++;
  end

  // Loop reset alone, placed a given number of cycles after a piece read or a
  // table fetch is accepted, then the host's job start and a new job. The
  // delay sweeps the read from the manager's request register to its answer
  // being taken.
  task automatic scenario_stale_window();
    string trigger;
    int    delay;
    int    length;
    int    wanted;
    int    waited;
    int    reads_out;
    int    table_due;
    trigger = "piece";
    delay = 0;
    length = 3;
    void'($value$plusargs("trigger=%s", trigger));
    void'($value$plusargs("reset_delay=%d", delay));
    void'($value$plusargs("reset_cycles=%d", length));

    // Next-stripe read-ahead and table fetches
    start_job();
    columns = 2;
    stripes = 2;
    rows_of[0] = 3;
    rows_of[1] = 3;
    right_max = 40;
    fwd_gap = 0;
    ready_rate = 60;
    poison_rate = 0;
    table_traffic = 1'b1;
    table_rate = 40;
    table_ready_rate = 100;
    fork
      run_job(LANES);
    join_none

    wanted = trigger == "table" ? fetches_seen + 3 : reads_seen + 6;
    waited = 0;
    while ((trigger == "table" ? fetches_seen : reads_seen) < wanted && waited < 40000) begin
      @(posedge loop_clk);
      waited++;
    end
    check(waited < 40000, "setup", $sformatf("no %s read to place the reset after", trigger));
    repeat (delay) @(posedge loop_clk);

    // Loop reset alone, the bench's lanes emptied once it is high
    @(negedge loop_clk);
    loop_reset_request = 1'b1;
    stale_watch = 1'b1;
    reads_out = harness.manager.reads_out;
    table_due = harness.manager.table_due;
    check(trigger == "table" ? table_due != 0 : reads_out != 0, "setup",
          $sformatf("nothing of the %s trigger in flight %0d cycles after it", trigger, delay));
    @(negedge loop_clk);
    disable fork;
    empty_lanes();
    clear_job_model();
    fresh_from = piece_number;
    table_traffic = 1'b0;
    repeat (length - 1) @(negedge loop_clk);
    loop_reset_request = 1'b0;

    // The host's job start, well after the reset
    repeat (60) @(negedge loop_clk);
    start_job();
    random_geometry();
    right_max = 4;
    fwd_gap = 30;
    ready_rate = 80;
    table_traffic = 1'b1;
    table_rate = 5;
    table_ready_rate = 70;
    $display("stale window: reset of %0d cycles placed %0d cycles after a %s read, %0d reads out and %0d table words due",
             length, delay, trigger, reads_out, table_due);
    run_job(LANES);
    table_drain("stale window");
    repeat (40) @(posedge loop_clk);
    stale_watch = 1'b0;

    if (inject == "stale_answer" && fire("stale_answer")) stale_piece_writes++;
    $display("stale window: %0d piece answers crossed for %0d reads since the reset, %0d table words for %0d fetches",
             stale_piece_writes, stale_piece_reads, stale_table_writes, stale_table_fetches);
    check(stale_piece_writes == stale_piece_reads, "stale answer",
          $sformatf("%0d piece answers crossed after the loop reset for %0d reads made since", stale_piece_writes,
                    stale_piece_reads));
    check(stale_table_writes == 16 * stale_table_fetches, "stale answer",
          $sformatf("%0d table words crossed after the loop reset for %0d fetches made since", stale_table_writes,
                    stale_table_fetches));
    expect_faults(0, 0, 0, 0, "stale window");
  endtask

  // Next-stripe ring filled to the limit and past it while its reader waits
  task automatic scenario_ring_limit();
    int counts [3];
    int limit;
    limit = STRIPE_LIMIT;
    counts = '{STRIPE_LIMIT, STRIPE_LIMIT + 3, STRIPE_LIMIT / 2 + 5};
    foreach (counts[job]) begin
      int count;
      int kept;
      int high_water;
      if (job == 1 && inject == "ring_limit" && fire("ring_limit")) limit++;
      count = counts[job];
      kept = count < limit ? count : limit;
      start_job();
      check(stripe_high_water == 0, "ring high water", $sformatf("reads %0d after a job start", stripe_high_water));
      columns = 2;
      stripes = 2;
      rows_of[0] = 1;
      rows_of[1] = 1;
      cfg.columns = 5'd2;
      poison_rate = 0;
      fwd_gap = 0;
      ready_rate = 100;
      segment1(0, 0, 0, 0);
      own_done_of_lane(0, 0, 0, 0);
      segment3(0, 0, 0, 0);
      close_lane(0, 0, 0, 0);
      segment1(1, 0, 0, 1);
      forward(1, 0, 0, 1, 0, count);
      wait_forwards(1);

      // Pieces past the limit are dropped, each with one F_RING_OVERFLOW pulse
      while (stripe_expect[key(1, 0, 0)].size() > kept) void'(stripe_expect[key(1, 0, 0)].pop_back());
      own_done_of_lane(1, 0, 0, 1);
      segment3(1, 0, 0, 1);
      close_lane(1, 0, 0, 1);
      repeat (8) @(posedge loop_clk);
      high_water = stripe_high_water;
      check(fault_count[F_RING_OVERFLOW] == count - kept, "ring overflow",
            $sformatf("%0d pieces into a ring of %0d: F_RING_OVERFLOW pulsed %0d times, expected %0d", count,
                      STRIPE_LIMIT, fault_count[F_RING_OVERFLOW], count - kept));
      check(high_water == kept, "ring high water",
            $sformatf("%0d pieces into a ring of %0d: high-water mark %0d, expected %0d", count, STRIPE_LIMIT,
                      high_water, kept));

      // The next stripe reads exactly the pieces kept, and the mark stays
      segment1(0, 1, 0, 0);
      own_done_of_lane(0, 1, 0, 0);
      segment3(0, 1, 0, 0);
      close_lane(0, 1, 0, 0);
      segment1(1, 1, 0, 1);
      own_done_of_lane(1, 1, 0, 1);
      segment3(1, 1, 0, 1);
      close_lane(1, 1, 0, 1);
      repeat (8) @(posedge loop_clk);
      check(stripe_high_water == high_water, "ring high water",
            $sformatf("high-water mark fell from %0d to %0d as the ring drained", high_water, stripe_high_water));
      expect_faults(0, 0, count - kept, 0, $sformatf("ring job %0d", job));
      $display("ring job %0d: %0d pieces, %0d kept, %0d F_RING_OVERFLOW pulses, high-water mark %0d", job, count,
               kept, fault_count[F_RING_OVERFLOW], high_water);
    end
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("inject=%s", inject));
    bypass_strict = $test$plusargs("bypass=strict");
    cfg.pitch = 12'd1024;
    cfg.margin = 8'd16;
    cfg.columns = 5'd2;
    cfg.table_count = 13'd4096;
    repeat (8) @(negedge sys_clk);
    sys_reset_request = 1'b0;
    repeat (4) @(negedge sram_clk);
    sram_reset_request = 1'b0;
    repeat (4) @(negedge loop_clk);
    loop_reset_request = 1'b0;
    repeat (40) @(posedge loop_clk);
    preload_tables();

    case (scenario)
      "random": scenario_random();
      "spill_refill": scenario_spill_refill();
      "direct_generation": scenario_direct_generation();
      "parity_poison": top_pieces_then("parity poison", 1'b1, 1'b0);
      "row_tag": top_pieces_then("row tag", 1'b0, 1'b1);
      "row_refill": top_pieces_then("row refill", 1'b0, 1'b0, 96);
      "job_flush": scenario_interrupt("job_start");
      "loop_reset": scenario_interrupt("loop_reset");
      "sram_reset": scenario_interrupt("sram_reset");
      "ring_limit": scenario_ring_limit();
      "stale_window": scenario_stale_window();
      "close_together": scenario_close_together();
      default: check(1'b0, "scenario", {"unknown scenario ", scenario});
    endcase
    finish_run();
  end

  // Time limit
  initial begin
    int limit_us;
    limit_us = 20000;
    if ($value$plusargs("timeout_us=%d", limit_us)) $display("planted fault: time limit of %0d us", limit_us);
    #(limit_us * 1us);
    check(1'b0, "time-out", $sformatf("scenario %s did not finish", scenario));
    finish_run();
  end

  task automatic finish_run();
    check(harness.board.part.contentions == 0 && harness.board.part.illegal_controls == 0 &&
          harness.board.part.unknown_write_data == 0, "model counters",
          $sformatf("SRAM model: %0d contentions, %0d illegal controls, %0d unknown write data",
                    harness.board.part.contentions, harness.board.part.illegal_controls,
                    harness.board.part.unknown_write_data));
    check(inject == "" || injected, "planted fault", $sformatf("fault %s was never planted", inject));
    foreach (failures_of_kind[kind]) $display("failures of kind %s: %0d", kind, failures_of_kind[kind]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_pending failed");
    $finish;
  endtask

endmodule
