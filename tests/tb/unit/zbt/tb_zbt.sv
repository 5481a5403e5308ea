// SRAM controller against the ZBT model, with a scoreboard of the SRAM contents
//
// Every access on the pins is matched to the client request it serves, by the
// documented two-cycle path for the fetch and piece ports and in request order
// for the host. A shadow copy of the array gives the word each read must
// return. A plusarg (+inject) plants a fault in the bench's own view
// of the controller or the board, to show that a given check can fail.
`timescale 1ns / 1ps

module tb_zbt;
  import fsc_pkg::*;

  // Clocks and resets
  logic sram_clk = 1'b0;
  logic sram_rd_clk = 1'b0;
  logic sys_clk = 1'b0;
  always #3.333 sram_clk = !sram_clk;
  always #4 sys_clk = !sys_clk;

  logic sram_reset = 1'b1;
  logic sys_reset = 1'b1;

  // Reset drivers
  // The phases ask for a reset and a flop of its own clock drives it, as the
  // synchronizer does on the board. Verilator let a reset written by the
  // phase process at a clock edge reach some flops of that edge and not the
  // combinational readies, which looked like a port accepting in reset.
  logic sram_reset_request = 1'b1;
  logic sys_reset_request = 1'b1;
  always @(posedge sram_clk) sram_reset <= sram_reset_request;

  logic pad_reset;
  assign pad_reset = sram_reset;
  always @(posedge sys_clk) sys_reset <= sys_reset_request;

  // Device under test
  logic        fetch_req_valid = 1'b0;
  logic        fetch_req_ready;
  logic [19:0] fetch_req_addr = '0;
  logic        fetch_rsp_valid;
  logic [31:0] fetch_rsp_data;
  logic        fetch_rsp_perr;
  logic        piece_req_valid = 1'b0;
  logic        piece_req_ready;
  logic        piece_req_write = 1'b0;
  logic [19:0] piece_req_addr = '0;
  logic [31:0] piece_req_data = '0;
  logic        piece_rsp_valid;
  logic [31:0] piece_rsp_data;
  logic        piece_rsp_perr;
  logic        piece_write_busy;
  logic        tblw_valid = 1'b0;
  logic        tblw_ready;
  logic [19:0] tblw_addr = '0;
  logic [31:0] tblw_data = '0;
  logic        tblr_valid = 1'b0;
  logic        tblr_ready;
  logic [19:0] tblr_addr = '0;
  logic        tblr_rsp_valid;
  logic [31:0] tblr_rsp_data;
  logic        tblr_rsp_perr;
  logic [19:0] sram_a;
  logic [35:0] sram_dq_o;
  logic [35:0] sram_dq_oe;
  logic [35:0] sram_dq_i;
  logic        sram_ce_n;
  logic        sram_cke_n;
  logic        sram_we_n;
  logic        sram_adv_ld;
  logic        sram_oe_n;

  zbt_ctrl dut (.*);

  // Planted faults
  string inject = "";
  int    inject_after = 3000;
  bit    injected = 1'b0;
  logic  rogue_on = 1'b0;
  logic  [35:0] rogue_data = '0;
  logic  adv_ld_to_board;

  initial begin
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("inject_after=%d", inject_after));
  end

  int unsigned cycle = 0;

  function automatic bit fire(input string name);
    if (inject == name && !injected && cycle >= inject_after) begin
      injected = 1'b1;
      $display("planted fault %s in cycle %0d", name, cycle);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  sram_board board (
    .sram_clk, .sram_a, .sram_dq_o, .sram_dq_oe, .sram_dq_i, .sram_ce_n, .sram_cke_n,
    .sram_we_n, .sram_adv_ld(adv_ld_to_board), .sram_oe_n, .rogue_on, .rogue_data
  );

  // Tally
  int passed = 0;
  int failed = 0;
  int failures_of_kind [string];

  function automatic void check(input bit condition, input string kind, input string detail = "");
    if (condition) begin
      passed++;
      return;
    end
    failed++;
    if (!failures_of_kind.exists(kind)) failures_of_kind[kind] = 0;
    failures_of_kind[kind]++;
    if (failures_of_kind[kind] <= 4) $display("FAIL: %s: %s (sram cycle %0d)", kind, detail, cycle);
  endfunction

  // Shadow of the array
  logic [35:0] shadow [int];
  bit          unknown [int];

  function automatic logic [35:0] with_parity(input logic [31:0] data);
    return {byte_parity(data), data};
  endfunction

  function automatic logic [35:0] shadow_word(input int address);
    return shadow.exists(address) ? shadow[address] : 36'h0;
  endfunction

  task automatic flip(input int address, input int bit_index);
    logic [35:0] word;
    board.part.flip_bit(address, bit_index);
    word = shadow_word(address);
    word[bit_index] = !word[bit_index];
    shadow[address] = word;
  endtask

  // Requests and expected responses
  typedef struct {
    bit          write;
    logic [19:0] addr;
    logic [31:0] data;
    int unsigned at;
  } request_t;

  typedef struct {
    int unsigned due;
    logic [35:0] word;
    bit          known;
    bit          stale;
  } response_t;

  request_t  fetch_plan [$];
  request_t  piece_plan [$];
  request_t  host_plan [$];
  request_t  host_sent [$];
  request_t  host_limbo [$];
  response_t fetch_expected [$];
  response_t piece_expected [$];
  response_t host_expected [$];

  // Accepted requests by cycle, for the two-cycle path to the pins
  typedef struct {
    bit          valid;
    bit          write;
    logic [19:0] addr;
    logic [31:0] data;
  } access_t;

  access_t fetch_accepted [16];
  access_t piece_accepted [16];
  bit      write_grant [16];
  bit      fetch_valid_at [16];
  bit      fetch_taken_at [16];
  bit      piece_valid_at [16];
  bit      piece_write_at [16];
  bit      piece_taken_at [16];
  bit      reset_at [16];
  logic [35:0] write_due_data [16];
  logic [19:0] write_due_addr [16];
  bit      write_due [16];
  bit      read_due [16];

  // Records for the host write and fetch sweep
  int unsigned host_write_grant [int];
  int unsigned fetch_present_cycle;
  int unsigned fetch_accept_cycle;

  // Client drivers (sram_clk)
  bit          fetch_random = 1'b0;
  bit          piece_random = 1'b0;
  int          random_rate = 60;
  int          piece_write_rate = 50;
  bit          pool_small = 1'b1;
  int unsigned fetch_presented_at = 0;

  function automatic logic [19:0] random_address(input bit table_only);
    int pick;
    pick = $urandom_range(0, 99);
    if (pool_small && pick < 70) return 20'(32'h00100 + $urandom_range(0, 23));
    if (table_only) return 20'($urandom_range(0, 131071));
    return 20'($urandom_range(0, 1048575));
  endfunction

  always @(posedge sram_clk) begin
    // Fetch client
    if (fetch_req_valid && fetch_req_ready) begin
      fetch_req_valid <= 1'b0;
      fetch_accept_cycle = cycle;
    end
    if ((!fetch_req_valid || fetch_req_ready) && fetch_plan.size() != 0 && cycle + 1 >= fetch_plan[0].at) begin
      request_t request;
      request = fetch_plan.pop_front();
      fetch_req_valid <= 1'b1;
      fetch_req_addr <= request.addr;
      fetch_present_cycle = cycle + 1;
    end
    if (fetch_random && fetch_plan.size() == 0 && $urandom_range(0, 99) < random_rate)
      fetch_plan.push_back('{0, random_address(1'b1), 0, 0});

    // Piece client
    if (piece_req_valid && piece_req_ready) piece_req_valid <= 1'b0;
    if ((!piece_req_valid || piece_req_ready) && piece_plan.size() != 0 && cycle + 1 >= piece_plan[0].at) begin
      request_t request;
      request = piece_plan.pop_front();
      piece_req_valid <= 1'b1;
      piece_req_write <= request.write;
      piece_req_addr <= request.addr;
      piece_req_data <= request.data;
    end
    if (piece_random && piece_plan.size() == 0 && $urandom_range(0, 99) < random_rate)
      piece_plan.push_back('{$urandom_range(0, 99) < piece_write_rate, random_address(1'b0), $urandom, 0});
  end

  // The controller's reset as the host side sees it, after the synchronizer allowance
  logic [3:0] sram_reset_in_sys = '0;
  logic       sram_reset_seen_by_sys;
  always @(posedge sys_clk) sram_reset_in_sys <= {sram_reset_in_sys[2:0], sram_reset};
  assign sram_reset_seen_by_sys = &sram_reset_in_sys;

  // Host driver (sys_clk), one request at a time, writes and read-backs in one order
  bit host_random = 1'b0;
  bit host_reads = 1'b1;
  bit host_hold = 1'b0;
  int host_outstanding = 0;

  always @(posedge sys_clk) begin
    bit taken;
    taken = (tblw_valid && tblw_ready) || (tblr_valid && tblr_ready);
    if (taken) begin
      host_sent.push_back('{tblw_valid, tblw_valid ? tblw_addr : tblr_addr, tblw_data, 0});
      if (trace) $display("%t host %s %05h taken, sram_reset %b, in sys %b", $realtime, tblw_valid ? "write" : "read",
                          tblw_valid ? tblw_addr : tblr_addr, sram_reset, sram_reset_in_sys);
      if (tblr_valid) host_outstanding++;
      check(!(sys_reset || inject == "host_reset" && fire("host_reset")), "host port in reset",
            "transfer accepted while sys_reset is high");
      check(!sram_reset_seen_by_sys, "host port in reset", "transfer accepted while the controller is in reset");
      tblw_valid <= 1'b0;
      tblr_valid <= 1'b0;
    end
    if (tblr_rsp_valid) host_outstanding--;
    if (inject == "read_backs_out" && host_outstanding > 0 && fire("read_backs_out")) host_outstanding += 16;
    check(host_outstanding <= 16, "read-backs out", $sformatf("%0d read-backs out", host_outstanding));

    if (inject == "drain" && host_plan.size() != 0 && fire("drain")) host_hold = 1'b1;
    if (sys_reset || host_hold) begin
      tblw_valid <= 1'b0;
      tblr_valid <= 1'b0;
    end else if ((!(tblw_valid || tblr_valid) || taken) && host_plan.size() != 0) begin
      request_t request;
      request = host_plan.pop_front();
      tblw_valid <= request.write;
      tblr_valid <= !request.write;
      tblw_addr <= request.addr;
      tblw_data <= request.data;
      tblr_addr <= request.addr;
    end
    if (host_random && host_plan.size() == 0 && $urandom_range(0, 99) < 40)
      host_plan.push_back('{!host_reads || $urandom_range(0, 1), random_address(1'b1), $urandom, 0});
  end

  // Host read-back responses (sys_clk)
  int host_stale_delivered = 0;
  always @(posedge sys_clk) begin
    if (sys_reset) begin
      host_expected.delete();
    end else if (tblr_rsp_valid) begin
      logic [31:0] data;
      data = tblr_rsp_data;
      if (inject == "host_data" && fire("host_data")) data[7] = !data[7];
      if (inject == "host_order" && fire("host_order")) host_expected.delete();
      if (inject == "host_stale" && host_expected.size() != 0 && fire("host_stale")) host_expected[0].stale = 1'b1;
      while (host_expected.size() > 1 && host_expected[0].stale &&
             !(host_expected[0].known && data == host_expected[0].word[31:0] &&
               data != host_expected[1].word[31:0]))
        void'(host_expected.pop_front());
      if (host_expected.size() == 0) begin
        check(1'b0, "host read-back order", "read-back response with none expected");
      end else begin
        response_t expected;
        expected = host_expected.pop_front();
        check(!expected.stale, "host read-back stale", "read-back issued before a sys reset answered after it");
        if (expected.known) begin
          check(data == expected.word[31:0], "host read-back data",
                $sformatf("got %h, expected %h", data, expected.word[31:0]));
          check((tblr_rsp_perr ^ (inject == "host_parity" && fire("host_parity"))) == (expected.word[35:32] != byte_parity(expected.word[31:0])),
                "host read-back parity", $sformatf("perr %b for word %h", tblr_rsp_perr, expected.word));
        end
      end
    end
  end

  // Pins, ports and responses (sram_clk)
  int perr_seen_fetch = 0;
  int perr_seen_piece = 0;
  int perr_seen_host = 0;
  int unsigned reset_end_cycle = 0;
  logic        delayed_fetch = 1'b0;
  bit          reset_accept_pending = 1'b0;

  function automatic void retire_response(
      input string client, inout response_t expected [$], input bit valid,
      input logic [31:0] data, input bit perr, input int unsigned now);
    if (valid) begin
      if (expected.size() == 0) begin
        check(1'b0, "response order", $sformatf("%s response with none expected", client));
        return;
      end
      begin
        response_t head;
        head = expected.pop_front();
        check(now == head.due, "read latency",
              $sformatf("%s response in cycle %0d, due in %0d", client, now, head.due));
        if (head.known) begin
          check(data == head.word[31:0], "read data",
                $sformatf("%s got %h, expected %h", client, data, head.word[31:0]));
          check(perr == (head.word[35:32] != byte_parity(head.word[31:0])), "parity flag",
                $sformatf("%s perr %b for stored word %h", client, perr, head.word));
        end
      end
    end else if (expected.size() != 0 && expected[0].due <= now) begin
      check(1'b0, "read latency", $sformatf("%s response due in cycle %0d missing", client, expected[0].due));
      void'(expected.pop_front());
    end
  endfunction

  function automatic void host_pin_access(input bit write, input logic [19:0] address, input int unsigned now);
    // Requests from before a reset may land or may be lost, but never out of order
    for (int i = 0; i < host_limbo.size(); i++) begin
      if (host_limbo[i].write == write && host_limbo[i].addr == address) begin
        request_t request;
        request = host_limbo[i];
        for (int j = 0; j <= i; j++) void'(host_limbo.pop_front());
        if (write) begin
          shadow[address] = with_parity(request.data);
          unknown.delete(address);
          write_due[(now + 2) % 16] = 1'b1;
          write_due_data[(now + 2) % 16] = with_parity(request.data);
          write_due_addr[(now + 2) % 16] = address;
        end else begin
          host_expected.push_back('{0, shadow_word(address), !unknown.exists(address), 1'b1});
        end
        return;
      end
    end
    host_limbo.delete();
    begin
      request_t request;
      int found;
      found = -1;
      foreach (host_sent[i]) begin
        if (found < 0 && host_sent[i].write == write && host_sent[i].addr == address) found = i;
      end
      if (found < 0) begin
        check(1'b0, "pin order", $sformatf("host %s of %05h on the pins with no request behind it",
                                           write ? "write" : "read", address));
        return;
      end
      // Requests skipped on the way were lost
      for (int i = 0; i < found; i++) begin
        request = host_sent.pop_front();
        check(1'b0, "pin order", $sformatf("host %s of %05h accepted and never reached the pins",
                                           request.write ? "write" : "read", request.addr));
        if (request.write) unknown[int'(request.addr)] = 1'b1;
      end
      request = host_sent.pop_front();
      if (write) begin
        shadow[address] = with_parity(request.data);
        unknown.delete(address);
        write_due[(now + 2) % 16] = 1'b1;
        write_due_data[(now + 2) % 16] = with_parity(request.data);
        write_due_addr[(now + 2) % 16] = address;
        host_write_grant[int'(address)] = now - 2;
      end else begin
        host_expected.push_back('{0, shadow_word(address), !unknown.exists(address), 1'b0});
      end
    end
  endfunction

  always @(posedge sram_clk) begin
    int unsigned now;
    bit          load;
    bit          write;
    logic [19:0] address;
    logic        fetch_valid_view;
    logic        fetch_rsp_view;
    logic [31:0] piece_data_view;
    logic        fetch_perr_view;
    logic        busy_view;
    logic [35:0] dq_view;
    logic        adv_ld_view;

    now = cycle;

    // Views of the outputs, where a planted fault may change one value
    fetch_valid_view = fetch_req_valid;
    if (inject == "priority" && piece_req_valid && piece_req_ready && !piece_req_write && !fetch_req_valid &&
        fire("priority"))
      fetch_valid_view = 1'b1;
    fetch_rsp_view = fetch_rsp_valid;
    piece_data_view = piece_rsp_data;
    if (piece_rsp_valid && inject == "read_data" && fire("read_data")) piece_data_view[3] = !piece_data_view[3];
    fetch_perr_view = fetch_rsp_perr;
    if (fetch_rsp_valid && fetch_rsp_perr && inject == "parity_flag" && fire("parity_flag")) fetch_perr_view = 1'b0;
    busy_view = piece_write_busy;
    if (piece_write_busy && inject == "write_busy" && fire("write_busy")) busy_view = 1'b0;
    dq_view = sram_dq_o;
    adv_ld_view = sram_adv_ld;
    address = sram_a;
    write = !sram_we_n;
    load = !sram_ce_n && !sram_cke_n && !sram_adv_ld && now > 3;
    if (load && inject == "pin_order" && fire("pin_order")) address[0] = !address[0];

    reset_at[now % 16] = sram_reset;

    // Accepted requests
    fetch_accepted[now % 16] = '{fetch_req_valid && fetch_req_ready, 1'b0, fetch_req_addr, 32'h0};
    piece_accepted[now % 16] = '{piece_req_valid && piece_req_ready, piece_req_write, piece_req_addr, piece_req_data};
    fetch_valid_at[now % 16] = fetch_valid_view;
    fetch_taken_at[now % 16] = fetch_req_valid && fetch_req_ready;
    piece_valid_at[now % 16] = piece_req_valid;
    piece_write_at[now % 16] = piece_req_write;
    piece_taken_at[now % 16] = piece_req_valid && piece_req_ready;
    check(!(sram_reset && (fetch_req_valid && (fetch_req_ready || inject == "port_in_reset" && fire("port_in_reset")) ||
                           piece_req_valid && piece_req_ready)),
          "port in reset", "request accepted while sram_reset is high");
    check(!(fetch_req_valid && fetch_req_ready &&
            (piece_req_valid && piece_req_ready || inject == "one_grant" && fire("one_grant"))), "one grant",
          "fetch and piece accepted in one cycle");

    // After a reset the first request must still be served
    if (reset_accept_pending && fetch_req_valid && fetch_req_ready && !(inject == "after_reset" && fire("after_reset")) &&
        !(inject == "after_reset" && injected))
      reset_accept_pending = 1'b0;
    if (reset_accept_pending && now > reset_end_cycle + 64) begin
      check(1'b0, "access after reset", "request presented after the reset not accepted in 64 cycles");
      reset_accept_pending = 1'b0;
    end

    // Pin controls outside reset
    if (!reset_at[now % 16] && !reset_at[(now + 15) % 16] && !reset_at[(now + 14) % 16] && now > 8) begin
      check(sram_cke_n == 1'b0 && sram_oe_n == 1'b0, "pin controls", "cke_n or oe_n high outside reset");
      if (inject == "pin_controls" && fire("pin_controls")) adv_ld_view = 1'b1;
      check(adv_ld_view == 1'b0, "pin controls", "adv_ld high");
    end
    if (reset_at[now % 16] && reset_at[(now + 15) % 16])
      check(sram_ce_n == 1'b1 || sram_cke_n == 1'b1, "pin controls", "access on the pins during reset");

    // Write data and output enable
    if (inject == "write_data" && write_due[now % 16] && fire("write_data")) dq_view[33] = !dq_view[33];
    if (write_due[now % 16] && (reset_at[now % 16] || reset_at[(now + 15) % 16] || reset_at[(now + 14) % 16])) begin
      unknown[int'(write_due_addr[now % 16])] = 1'b1;
    end else if (write_due[now % 16]) begin
      check(sram_dq_oe == '1, "write data", "output enable not set in a write data cycle");
      check(dq_view == write_due_data[now % 16], "write data",
            $sformatf("pins carry %h, expected %h", dq_view, write_due_data[now % 16]));
    end else if (read_due[now % 16]) begin
      check(sram_dq_oe == '0, "write data", "output enable set in a read data cycle");
    end
    write_due[now % 16] = 1'b0;
    read_due[now % 16] = 1'b0;
    rogue_on <= read_due[(now + 1) % 16] && inject == "contention" && fire("contention");
    rogue_data <= 36'h5_A5A5_A5A5;

    // Accesses on the pins
    write_grant[(now + 14) % 16] = load && write;
    if (trace && (fetch_req_valid || piece_req_valid))
      $display("port %0d: reset %b fetch %b%b %05h piece %b%b %s %05h", now, sram_reset, fetch_req_valid,
               fetch_req_ready, fetch_req_addr, piece_req_valid, piece_req_ready, piece_req_write ? "w" : "r",
               piece_req_addr);
    if (trace && load) $display("pins %0d: %s %05h", now, write ? "write" : "read", address);
    if (trace && (fetch_rsp_valid || piece_rsp_valid))
      $display("rsp %0d: fetch %b %h piece %b %h", now, fetch_rsp_valid, fetch_rsp_data, piece_rsp_valid, piece_rsp_data);
    if (load) begin
      access_t fetch_source;
      access_t piece_source;
      fetch_source = fetch_accepted[(now + 14) % 16];
      piece_source = piece_accepted[(now + 14) % 16];
      if (!write && inject == "read_hold" && fire("read_hold")) write_grant[(now + 13) % 16] = 1'b1;
      if (!write) begin
        check(!write_grant[(now + 13) % 16] && !write_grant[(now + 12) % 16], "read hold",
              $sformatf("read of %05h one or two cycles after a write", address));
        read_due[(now + 2) % 16] = 1'b1;
      end
      if (fetch_source.valid) begin
        check(!write && address == fetch_source.addr, "pin order",
              $sformatf("fetch of %05h appears as %s %05h", fetch_source.addr, write ? "write" : "read", address));
        fetch_expected.push_back('{now + 5, shadow_word(address), !unknown.exists(address), 1'b0});
      end else if (piece_source.valid) begin
        check(write == piece_source.write && address == piece_source.addr, "pin order",
              $sformatf("piece %s of %05h appears as %s %05h", piece_source.write ? "write" : "read",
                        piece_source.addr, write ? "write" : "read", address));
        if (write) begin
          shadow[address] = with_parity(piece_source.data);
          unknown.delete(address);
          write_due[(now + 2) % 16] = 1'b1;
          write_due_data[(now + 2) % 16] = with_parity(piece_source.data);
          write_due_addr[(now + 2) % 16] = address;
        end else begin
          piece_expected.push_back('{now + 5, shadow_word(address), !unknown.exists(address), 1'b0});
        end
      end else begin
        host_pin_access(write, address, now);
      end
    end else begin
      bit reset_near;
      reset_near = reset_at[(now + 15) % 16] || reset_at[(now + 14) % 16] || reset_at[now % 16];
      check(reset_near || !fetch_accepted[(now + 14) % 16].valid && !piece_accepted[(now + 14) % 16].valid,
            "pin order", "accepted request missing from the pins two cycles later");
    end

    // Priority and the read hold at the ports, judged one cycle late so that
    // every write grant before the cycle is known from the pins
    begin
      int unsigned judged;
      bit fetch_eligible;
      bit held;
      bit quiet;
      judged = now - 1;
      held = write_grant[(judged + 15) % 16] || write_grant[(judged + 14) % 16];
      quiet = !reset_at[judged % 16] && !reset_at[(judged + 15) % 16] && !reset_at[(judged + 14) % 16] &&
              !reset_at[(judged + 1) % 16] && now > 8;
      fetch_eligible = fetch_valid_at[judged % 16] && !held;
      if (quiet) begin
        check(!fetch_eligible || fetch_taken_at[judged % 16], "priority", "fetch not granted while eligible");
        check(!(piece_taken_at[judged % 16] && fetch_eligible), "priority", "piece granted over an eligible fetch");
        check(!(piece_valid_at[judged % 16] && (piece_write_at[judged % 16] || !held) && !fetch_eligible &&
                !piece_taken_at[judged % 16]), "priority", "eligible piece request not granted");
        check(!(held && (fetch_taken_at[judged % 16] || piece_taken_at[judged % 16] && !piece_write_at[judged % 16])),
              "read hold", "read accepted one or two cycles after a write grant");
      end
    end

    // A piece write is busy from its grant until its data is on the pins
    for (int back = 1; back <= 3; back++) begin
      access_t source;
      source = piece_accepted[(now + 16 - back) % 16];
      if (source.valid && source.write && !reset_at[(now + 16 - back) % 16] && !reset_at[(now + 15) % 16] &&
          !reset_at[(now + 14) % 16] && !reset_at[now % 16])
        check(busy_view, "write busy", $sformatf("piece_write_busy low %0d cycles after a piece write grant", back));
    end

    // Responses
    if (fetch_rsp_valid && inject == "latency" && fire("latency")) begin
      fetch_rsp_view = 1'b0;
      delayed_fetch = 1'b1;
    end else if (delayed_fetch) begin
      fetch_rsp_view = 1'b1;
      delayed_fetch = 1'b0;
    end
    if (inject == "response_missing" && piece_rsp_valid && fire("response_missing")) begin
      piece_expected.delete();
    end
    retire_response("fetch", fetch_expected, fetch_rsp_view, fetch_rsp_data, fetch_perr_view, now);
    retire_response("piece", piece_expected, piece_rsp_valid, piece_data_view, piece_rsp_perr, now);
    if (fetch_rsp_valid && fetch_rsp_perr) perr_seen_fetch++;
    if (piece_rsp_valid && piece_rsp_perr) perr_seen_piece++;

    // A reset loses what is in flight
    if (sram_reset) begin
      fetch_expected.delete();
      piece_expected.delete();
      for (int i = 0; i < 16; i++) begin
        if (write_due[i]) unknown[int'(write_due_addr[i])] = 1'b1;
      end
      // Both sides of the host crossing are flushed, so nothing from before may land
      foreach (host_sent[i]) begin
        if (host_sent[i].write) unknown[int'(host_sent[i].addr)] = 1'b1;
      end
      host_sent.delete();
      host_limbo.delete();
    end

    cycle <= cycle + 1;
  end

  // Illegal control planted at the board: ADV high from cycle 4000 on, at
  // the first edge with no burst open, which is illegal whatever the
  // controller drives. A fixed cycle can fall inside a burst, where ADV high
  // is a legal burst continue.
  assign adv_ld_to_board = sram_adv_ld || (inject == "illegal_control" && cycle >= 4000 &&
                                           board.part.illegal_controls == 0 && !board.part.burst_open);

  always @(posedge sram_clk)
    if (inject == "illegal_control" && board.part.illegal_controls != 0) void'(fire("illegal_control"));

  // Host read-back perr count
  always @(posedge sys_clk) if (tblr_rsp_valid && tblr_rsp_perr) perr_seen_host++;

  // Helpers for the phases
  task automatic sram_cycles(input int count);
    repeat (count) @(posedge sram_clk);
  endtask

  function automatic int live_host_responses();
    int count;
    count = 0;
    foreach (host_expected[i]) if (!host_expected[i].stale) count++;
    return count;
  endfunction

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while ((fetch_plan.size() != 0 || piece_plan.size() != 0 || host_plan.size() != 0 || host_sent.size() != 0 ||
            fetch_req_valid || piece_req_valid || tblw_valid || tblr_valid || fetch_expected.size() != 0 ||
            piece_expected.size() != 0 || live_host_responses() != 0) && waited < limit) begin
      @(posedge sram_clk);
      waited++;
    end
    sram_cycles(40);
    check(waited < limit, "drain", "traffic did not drain");
  endtask

  task automatic random_traffic(input int cycles, input bit reads_by_host);
    fetch_random = 1'b1;
    piece_random = 1'b1;
    host_random = 1'b1;
    host_reads = reads_by_host;
    sram_cycles(cycles);
    fetch_random = 1'b0;
    piece_random = 1'b0;
    host_random = 1'b0;
  endtask

  task automatic host_write(input logic [19:0] address, input logic [31:0] data);
    host_plan.push_back('{1'b1, address, data, 0});
  endtask

  // Phases
  task automatic phase_random();
    $display("phase: random traffic on every client");
    pool_small = 1'b1;
    random_traffic(12000, 1'b1);
    drain();
    pool_small = 1'b0;
    random_traffic(4000, 1'b1);
    drain();
  endtask

  task automatic phase_read_after_write();
    $display("phase: read after write");
    for (int i = 0; i < 40; i++) begin
      logic [19:0] address;
      address = 20'(32'h20000 + i);
      piece_plan.push_back('{1'b1, address, $urandom, 0});
      piece_plan.push_back('{1'b0, address, 0, 0});
      if (i % 4 == 0) begin
        piece_plan.push_back('{1'b1, address, $urandom, 0});
        fetch_plan.push_back('{0, address, 0, cycle + 8 + 3 * i});
      end
    end
    drain();
  endtask

  task automatic phase_parity();
    int before_fetch;
    int before_piece;
    int before_host;
    $display("phase: parity generation and checking");
    for (int i = 0; i < 8; i++) host_write(20'(32'h00300 + i), 32'h1234_5670 + i);
    drain();
    flip(32'h00301, 5);
    flip(32'h00303, 33);
    flip(32'h00305, 31);
    flip(32'h00306, 35);
    before_fetch = perr_seen_fetch;
    before_piece = perr_seen_piece;
    before_host = perr_seen_host;
    for (int i = 0; i < 8; i++) begin
      fetch_plan.push_back('{0, 20'(32'h00300 + i), 0, 0});
      piece_plan.push_back('{0, 20'(32'h00300 + i), 0, 0});
      host_plan.push_back('{0, 20'(32'h00300 + i), 0, 0});
    end
    drain();
    check(perr_seen_fetch - before_fetch == 4 && perr_seen_piece - before_piece == 4 &&
          perr_seen_host - before_host == 4, "parity flag",
          $sformatf("parity errors seen: fetch %0d, piece %0d, host %0d, expected 4 each",
                    perr_seen_fetch - before_fetch, perr_seen_piece - before_piece, perr_seen_host - before_host));

    // A rewrite clears the error
    for (int i = 0; i < 8; i++) host_write(20'(32'h00300 + i), 32'h0BAD_F00D ^ i);
    drain();
    before_fetch = perr_seen_fetch;
    for (int i = 0; i < 8; i++) fetch_plan.push_back('{0, 20'(32'h00300 + i), 0, 0});
    drain();
    check(perr_seen_fetch == before_fetch, "parity flag", "parity error after the words were rewritten");
  endtask

  // Host write and fetch of one word, the fetch presented around the write grant
  task automatic phase_write_fetch();
    int seen_one = 0;
    int seen_two = 0;
    int seen_before = 0;
    $display("phase: host write and table fetch of one word");
    for (int trial = 0; trial < 160; trial++) begin
      logic [19:0] address;
      logic [31:0] old_word;
      logic [31:0] new_word;
      int unsigned handshake;
      int unsigned grant;
      int offset;
      logic [31:0] returned;
      address = 20'(32'h10000 + trial * 16);
      old_word = 32'hAAAA_0000 + trial;
      new_word = 32'h5555_0000 + trial;
      host_write(address, old_word);
      drain();
      host_write(address, new_word);
      wait (tblw_valid && tblw_ready);
      @(posedge sys_clk);
      handshake = cycle;
      if (inject != "sweep") fetch_plan.push_back('{0, address, 0, handshake + (trial % 20)});
      fork
        begin
          wait (fetch_rsp_valid);
          returned = fetch_rsp_data;
        end
        sram_cycles(200);
      join_any
      disable fork;
      drain();
      if (inject == "write_fetch" && fire("write_fetch")) returned = ~returned;
      if (!host_write_grant.exists(int'(address))) continue;
      grant = host_write_grant[int'(address)];
      offset = int'(fetch_present_cycle) - int'(grant);
      if (offset == 1) seen_one++;
      if (offset == 2) seen_two++;
      if (fetch_accept_cycle + 1 == grant) seen_before++;
      if (fetch_accept_cycle < grant) begin
        check(returned == old_word, "write and fetch",
              $sformatf("fetch granted before the write returned %h, expected the old %h", returned, old_word));
      end else begin
        check(returned == new_word, "write and fetch",
              $sformatf("fetch presented %0d cycles after the write grant returned %h, expected %h",
                        offset, returned, new_word));
        check(fetch_accept_cycle >= grant + 3, "read hold", "fetch granted within two cycles of the write");
      end
    end
    $display("write and fetch: presented 1 after %0d times, 2 after %0d times, granted just before %0d times",
             seen_one, seen_two, seen_before);
    check(seen_one > 0 && seen_two > 0 && seen_before > 0, "write and fetch coverage",
          "a fetch one cycle after, two cycles after or just before the host write grant was never reached");
  endtask

  task automatic phase_sram_reset();
    $display("phase: sram_clk reset alone in mid-traffic");
    pool_small = 1'b1;
    fetch_random = 1'b1;
    piece_random = 1'b1;
    host_random = 1'b1;
    host_reads = 1'b0;
    random_rate = 90;
    sram_cycles(1500);
    @(posedge sram_clk);
    sram_reset_request = 1'b1;
    sram_cycles(24);
    // Requests stand at the ports as the reset ends
    fetch_plan.push_front('{0, 20'h00102, 0, 0});
    piece_plan.push_front('{1'b1, 20'h00104, 32'hFEED_0001, 0});
    sram_cycles(2);
    sram_reset_request = 1'b0;
    reset_end_cycle = cycle + 2;
    reset_accept_pending = 1'b1;
    sram_cycles(1500);
    fetch_random = 1'b0;
    piece_random = 1'b0;
    host_random = 1'b0;
    random_rate = 60;
    drain();
    host_reads = 1'b1;
    random_traffic(1500, 1'b1);
    drain();
  endtask

  task automatic phase_sys_reset();
    $display("phase: sys_clk reset alone in mid-traffic");
    pool_small = 1'b1;
    fetch_random = 1'b1;
    piece_random = 1'b1;
    host_random = 1'b1;
    host_reads = 1'b1;
    sram_cycles(1500);
    @(posedge sys_clk);
    sys_reset_request = 1'b1;
    host_random = 1'b0;
    repeat (20) @(posedge sys_clk);
    host_plan.delete();
    host_plan.push_back('{0, 20'h00300, 0, 0});
    host_plan.push_back('{1'b1, 20'h00201, 32'hC0FF_EE01, 0});
    host_plan.push_back('{0, 20'h00201, 0, 0});
    sys_reset_request = 1'b0;
    // Requests from before the reset may still land, so they become optional
    foreach (host_sent[i]) begin
      host_limbo.push_back(host_sent[i]);
      if (host_sent[i].write) unknown[int'(host_sent[i].addr)] = 1'b1;
    end
    host_sent.delete();
    host_outstanding = 0;
    sram_cycles(1500);
    fetch_random = 1'b0;
    piece_random = 1'b0;
    drain();
  endtask

  // Final image and the model's own checks
  task automatic final_checks();
    int compared;
    int differing;
    compared = 0;
    differing = 0;
    if (inject == "array" && fire("array")) board.part.flip_bit(32'h00300, 0);
    foreach (shadow[address]) begin
      if (unknown.exists(address)) continue;
      compared++;
      if (board.part.peek(address) !== shadow[address]) begin
        differing++;
        if (differing <= 4)
          $display("array word %05h holds %h, expected %h", address, board.part.peek(address), shadow[address]);
      end
    end
    check(differing == 0, "array contents", $sformatf("%0d of %0d words differ", differing, compared));
    check(board.part.contentions == 0, "model counters", $sformatf("%0d contentions", board.part.contentions));
    check(board.part.illegal_controls == 0, "model counters",
          $sformatf("%0d illegal controls", board.part.illegal_controls));
    check(board.part.unknown_write_data == 0, "model counters",
          $sformatf("%0d writes of unknown data", board.part.unknown_write_data));
    $display("model: %0d reads, %0d writes, %0d words compared", board.part.reads, board.part.writes, compared);
  endtask

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  initial begin
    repeat (6) @(posedge sys_clk);
    sys_reset_request = 1'b0;
    sram_cycles(4);
    sram_reset_request = 1'b0;
    sram_cycles(20);

    fork
      begin
        phase_random();
        phase_read_after_write();
        phase_parity();
        phase_write_fetch();
        phase_sram_reset();
        phase_sys_reset();
      end
      begin
        int limit_us;
        limit_us = 20000;
        if ($value$plusargs("timeout_us=%d", limit_us)) $display("planted fault: time limit of %0d us", limit_us);
        #(limit_us * 1us);
        check(1'b0, "time-out", "phases did not finish");
      end
    join_any
    disable fork;

    final_checks();
    check(inject == "" || injected, "planted fault", $sformatf("fault %s was never planted", inject));
    foreach (failures_of_kind[kind]) $display("failures of kind %s: %0d", kind, failures_of_kind[kind]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_zbt failed");
    $finish;
  end

endmodule
