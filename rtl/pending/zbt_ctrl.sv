// Pipelined ZBT (NoBL) SRAM controller, 1M x 36, for the pending pieces and the tables
//
// Three clients share the part: table fetches, the manager's pieces and the
// host, in that fixed priority, one word per grant. Every SRAM pin is
// registered in its I/O cell on sram_clk, the read data in the data pins'
// input registers, so the whole interface runs on one clock.
module zbt_ctrl
  import fsc_pkg::*;
(
  input  logic        sram_clk,
  input  logic        sram_reset,
  input  logic        pad_reset,
  // Not used since the read capture moved to sram_clk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sram_rd_clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sys_clk,
  input  logic        sys_reset,

  // Table fetch client (sram_clk)
  input  logic        fetch_req_valid,
  output logic        fetch_req_ready,
  input  logic [19:0] fetch_req_addr,
  output logic        fetch_rsp_valid,
  output logic [31:0] fetch_rsp_data,
  output logic        fetch_rsp_perr,

  // Piece client (sram_clk)
  input  logic        piece_req_valid,
  output logic        piece_req_ready,
  input  logic        piece_req_write,
  input  logic [19:0] piece_req_addr,
  input  logic [31:0] piece_req_data,
  output logic        piece_rsp_valid,
  output logic [31:0] piece_rsp_data,
  output logic        piece_rsp_perr,
  output logic        piece_write_busy,

  // Host table writes and read-back (sys_clk)
  input  logic        tblw_valid,
  output logic        tblw_ready,
  input  logic [19:0] tblw_addr,
  input  logic [31:0] tblw_data,
  input  logic        tblr_valid,
  output logic        tblr_ready,
  input  logic [19:0] tblr_addr,
  output logic        tblr_rsp_valid,
  output logic [31:0] tblr_rsp_data,
  output logic        tblr_rsp_perr,

  // SRAM pins, all registered in the I/O cells
  output logic [19:0] sram_a,
  output logic [35:0] sram_dq_o,
  output logic [35:0] sram_dq_oe,
  input  logic [35:0] sram_dq_i,
  output logic        sram_ce_n,
  output logic        sram_cke_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n
);

  localparam logic [1:0] CLIENT_FETCH = 2'd0;
  localparam logic [1:0] CLIENT_PIECE = 2'd1;
  localparam logic [1:0] CLIENT_HOST  = 2'd2;

  // Host requests into sram_clk
  // Writes and read-backs share one FIFO so that a read-back sees every
  // write the host made before it.
  logic        host_wr_valid;
  logic        host_wr_ready;
  logic [52:0] host_wr_data;
  logic        host_read_credit;
  logic [4:0]  host_reads_out;
  logic        host_rsp_pop;

  logic        host_in_valid;
  logic        host_in_ready;
  logic [52:0] host_in_data;
  logic        host_port_reset;

  // The requests wait in a head buffer in front of the crossing FIFO, so
  // that the control unit's engine sees a registered ready rather than the
  // FIFO's full flag, which is placed beside the controller at the far end
  // of the die. An SRAM reset reaches the buffer through a synchronizer of
  // its own, like the FIFO's write side, so that the port takes nothing while
  // the controller is in reset and the buffer is emptied with the FIFO.
  reset_sync host_reset_sync (.clk(sys_clk), .arst(sys_reset | sram_reset), .reset(host_port_reset));

  assign host_read_credit = host_reads_out < 5'd16;
  assign host_in_valid    = !host_port_reset && (tblw_valid || (tblr_valid && host_read_credit));
  assign host_in_data     = tblw_valid ? {1'b1, tblw_addr, tblw_data} : {1'b0, tblr_addr, 32'd0};
  assign tblw_ready       = !host_port_reset && host_in_ready;
  assign tblr_ready       = !host_port_reset && host_in_ready && !tblw_valid && host_read_credit;

  head_buffer #(.WIDTH(53)) host_buffer (
    .clk      (sys_clk),
    .reset    (host_port_reset),
    .in_valid (host_in_valid),
    .in_ready (host_in_ready),
    .in_data  (host_in_data),
    .out_valid(host_wr_valid),
    .out_ready(host_wr_ready),
    .out_data (host_wr_data)
  );
  assign host_rsp_pop     = tblr_rsp_valid;

  always_ff @(posedge sys_clk) begin
    if (host_port_reset) host_reads_out <= '0;
    else host_reads_out <= host_reads_out + 5'(tblr_valid && tblr_ready) - 5'(host_rsp_pop);
  end

  logic        host_valid;
  logic        host_take;
  logic [52:0] host_request;

  // FIFO levels and the response FIFO's ready are not needed, the host read credit bounds it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  host_request_wr_level;
  logic [4:0]  host_request_rd_level;
  logic        host_response_wr_ready;
  logic [4:0]  host_response_wr_level;
  logic [4:0]  host_response_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // The host FIFOs take a registered copy of the reset. Their reset
  // synchronizers on the sys_clk side sit with the control unit, and on the
  // port reset they would pull its flop away from the grant logic. The copy
  // comes a cycle later, and host_take is gated by the port reset itself.
  logic host_fifo_reset;
  (* keep *) always_ff @(posedge sram_clk) host_fifo_reset <= sram_reset;

  async_fifo #(.WIDTH(53), .DEPTH_LOG2(4)) host_request_fifo (
    .wr_clk(sys_clk), .wr_reset(sys_reset),
    .wr_valid(host_wr_valid), .wr_ready(host_wr_ready), .wr_data(host_wr_data),
    .wr_level(host_request_wr_level),
    .rd_clk(sram_clk), .rd_reset(host_fifo_reset),
    .rd_valid(host_valid), .rd_ready(host_take), .rd_data(host_request),
    .rd_level(host_request_rd_level)
  );

  // Read-back responses to sys_clk; the host holds at most 16 reads out, so the FIFO never fills
  logic        host_rsp_valid;
  logic [32:0] host_rsp;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) host_response_fifo (
    .wr_clk(sram_clk), .wr_reset(host_fifo_reset),
    .wr_valid(host_rsp_valid), .wr_ready(host_response_wr_ready), .wr_data(host_rsp),
    .wr_level(host_response_wr_level),
    .rd_clk(sys_clk), .rd_reset(sys_reset),
    .rd_valid(tblr_rsp_valid), .rd_ready(1'b1), .rd_data({tblr_rsp_perr, tblr_rsp_data}),
    .rd_level(host_response_rd_level)
  );

  // Grant
  // A read is never granted in the two cycles after a write grant. The first
  // keeps the SRAM off the bus while our write data is still on it, the
  // second lets a write's late data land before a read of the same address
  // samples the array, without comparing addresses in this path.
  logic        grant_valid;
  logic        grant_write;
  logic [19:0] grant_addr;
  logic [31:0] grant_data;
  logic [1:0]  grant_client;
  logic        read_allowed;
  logic        write_next;

  logic fetch_ok;
  logic piece_ok;
  logic host_ok;

  assign fetch_ok = fetch_req_valid && read_allowed;
  assign piece_ok = piece_req_valid && (piece_req_write || read_allowed);
  assign host_ok  = host_valid && (host_request[52] || read_allowed);

  // The reset gates the ready terms only. The grant registers below are
  // cleared by it, so the wide address and data selects go without it.
  assign fetch_req_ready = !sram_reset && fetch_ok;
  assign piece_req_ready = !sram_reset && !fetch_ok && piece_ok;
  assign host_take       = !sram_reset && !fetch_ok && !piece_ok && host_ok;

  assign write_next = piece_req_ready ? piece_req_write : (host_take && host_request[52]);

  // The read hold is a register of its own, worked out a cycle ahead from
  // the next grant and the current one, which takes two inputs off every
  // ready term.
  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      grant_valid  <= 1'b0;
      grant_write  <= 1'b0;
      read_allowed <= 1'b1;
    end else begin
      grant_valid  <= fetch_req_ready || piece_req_ready || host_take;
      grant_write  <= write_next;
      read_allowed <= !((fetch_req_ready || piece_req_ready || host_take) && write_next) &&
                      !(grant_valid && grant_write);
    end
  end

  always_ff @(posedge sram_clk) begin
    if (fetch_ok) begin
      grant_addr   <= fetch_req_addr;
      grant_data   <= '0;
      grant_client <= CLIENT_FETCH;
    end else if (piece_ok) begin
      grant_addr   <= piece_req_addr;
      grant_data   <= piece_req_data;
      grant_client <= CLIENT_PIECE;
    end else begin
      grant_addr   <= host_request[51:32];
      grant_data   <= host_request[31:0];
      grant_client <= CLIENT_HOST;
    end
  end

  // Address and control pins
  (* syn_useioff *) logic [19:0] pad_a;
  (* syn_useioff *) logic        pad_ce_n;
  (* syn_useioff *) logic        pad_we_n;
  (* syn_useioff *) logic        pad_cke_n;
  (* syn_useioff *) logic        pad_adv_ld;
  (* syn_useioff *) logic        pad_oe_n;

  // The I/O-cell registers take a reset copy of their own, driven from the
  // same cycle as sram_reset. With one copy for pins on two sides of the die
  // and the grant logic, the copy sat between them, and its route into the
  // host FIFO's take logic became the critical sram_core_clk path.
  always_ff @(posedge sram_clk) begin
    if (pad_reset) begin
      pad_ce_n   <= 1'b1;
      pad_we_n   <= 1'b1;
      pad_cke_n  <= 1'b0;
      pad_adv_ld <= 1'b0;
    end else begin
      pad_ce_n   <= !grant_valid;
      pad_we_n   <= !(grant_valid && grant_write);
      pad_cke_n  <= 1'b0;
      pad_adv_ld <= 1'b0;
    end
    pad_a <= grant_addr;
  end

  // Kept, because it is a plain register of the reset like host_fifo_reset,
  // and merged with it the flop could no longer go into the I/O cell
  (* keep *) always_ff @(posedge sram_clk) pad_oe_n <= pad_reset;

  assign sram_a      = pad_a;
  assign sram_ce_n   = pad_ce_n;
  assign sram_we_n   = pad_we_n;
  assign sram_cke_n  = pad_cke_n;
  assign sram_adv_ld = pad_adv_ld;
  assign sram_oe_n   = pad_oe_n;

  // Late write data, two cycles behind its address
  logic        write_stage1;
  logic        write_stage2;
  logic [35:0] write_word1;
  logic [35:0] write_word2;
  logic [1:0]  piece_write_stages;

  // The write data and the tristate control sit in the output and tristate
  // registers of each data pin's I/O cell. The flops are instantiated
  // because synthesis merges 36 inferred flops with one input into one, and
  // nextpnr packs a flop into an I/O cell only when it drives that pad alone.
  // The tristate flop holds the pad's T input, high while the pin floats.
  logic [35:0] pad_dq_o;
  logic [35:0] pad_dq_float;

  always_ff @(posedge sram_clk) begin
    if (sram_reset) begin
      write_stage1       <= 1'b0;
      write_stage2       <= 1'b0;
      piece_write_stages <= '0;
    end else begin
      write_stage1       <= grant_valid && grant_write;
      write_stage2       <= write_stage1;
      piece_write_stages <= {piece_write_stages[0],
                             grant_valid && grant_write && grant_client == CLIENT_PIECE};
    end
    write_word1 <= {byte_parity(grant_data), grant_data};
    write_word2 <= write_word1;
  end

  for (genvar i = 0; i < 36; i++) begin : g_dq_pad
    OFS1P3IX data_flop (
      .SCLK(sram_clk), .SP(1'b1), .CD(pad_reset), .D(write_word2[i]), .Q(pad_dq_o[i])
    );

    OFS1P3JX float_flop (
      .SCLK(sram_clk), .SP(1'b1), .PD(pad_reset), .D(!write_stage2), .Q(pad_dq_float[i])
    );
  end

  // The top level inverts the enable again into the pad's T input, which
  // synthesis folds, so nothing is left between the flop and the pad.
  assign sram_dq_o  = pad_dq_o;
  assign sram_dq_oe = ~pad_dq_float;

  // A piece write is busy from its grant until its data is on the pins
  assign piece_write_busy = (grant_valid && grant_write && grant_client == CLIENT_PIECE) ||
                            (|piece_write_stages);

  // Read capture
  // Each data pin's input register takes the word on the third rising
  // sram_clk edge after its address left the pin. It is reset only because
  // an I/O cell has one set/reset net for its three registers, and nextpnr
  // will not pack a flop without pad_reset beside the output registers.
  (* syn_useioff *) logic [35:0] capture;
  logic [35:0] read_word;

  always_ff @(posedge sram_clk) begin
    if (pad_reset) capture <= '0;
    else capture <= sram_dq_i;
    read_word <= capture;
  end

  // Read marker, aligned with read_word six cycles after the grant register
  localparam int READ_DELAY = 5;

  logic [READ_DELAY-1:0] read_pending;
  logic [1:0]            read_client [READ_DELAY];

  always_ff @(posedge sram_clk) begin
    if (sram_reset) read_pending <= '0;
    else read_pending <= {read_pending[READ_DELAY-2:0], grant_valid && !grant_write};
    read_client[0] <= grant_client;
    for (int i = 1; i < READ_DELAY; i++) read_client[i] <= read_client[i-1];
  end

  // Responses, parity checked
  logic        response_valid;
  logic [1:0]  response_client;
  logic [31:0] response_data;
  logic        response_perr;

  always_ff @(posedge sram_clk) begin
    if (sram_reset) response_valid <= 1'b0;
    else response_valid <= read_pending[READ_DELAY-1];
    response_client <= read_client[READ_DELAY-1];
    response_data   <= read_word[31:0];
    response_perr   <= byte_parity(read_word[31:0]) != read_word[35:32];
  end

  assign fetch_rsp_valid = response_valid && response_client == CLIENT_FETCH;
  assign fetch_rsp_data  = response_data;
  assign fetch_rsp_perr  = response_perr;
  assign piece_rsp_valid = response_valid && response_client == CLIENT_PIECE;
  assign piece_rsp_data  = response_data;
  assign piece_rsp_perr  = response_perr;
  assign host_rsp_valid  = response_valid && response_client == CLIENT_HOST;
  assign host_rsp        = {response_perr, response_data};

endmodule
