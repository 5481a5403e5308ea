// ARP responder and UDP register protocol engine
//
// A received frame is parsed as it streams in: header fields are picked out
// by byte position and request data words go into a small RAM. Nothing is
// acted on until the frame's last byte has passed its FCS check. A request
// then runs while its reply streams into the transmit FIFO (header, read
// data, status word last), and the transmitter starts it once it is whole.
// A repeated write request (same sequence number as the last completed one)
// is answered again without being executed, so a host retry after a lost
// reply writes nothing twice.
module udp_engine #(
  parameter logic [47:0] BOARD_MAC = 48'h02_46_53_43_00_01,
  parameter logic [31:0] BOARD_IP  = 32'hC0_A8_01_32,
  parameter logic [15:0] UDP_PORT  = 16'd7301
) (
  input  logic        sys_clk,
  input  logic        sys_reset,

  // Received frames
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [9:0]  rx_data,

  // Reply bytes
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [8:0]  tx_data,
  input  logic        tx_room,
  output logic        tx_frame_queued,

  // Register bus
  output logic        bus_write,
  output logic        bus_read,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,

  // SRAM host port
  output logic        tblw_valid,
  input  logic        tblw_ready,
  output logic [19:0] tblw_addr,
  output logic [31:0] tblw_data,
  output logic        tblr_valid,
  input  logic        tblr_ready,
  output logic [19:0] tblr_addr,
  input  logic        tblr_rsp_valid,
  input  logic [31:0] tblr_rsp_data,
  input  logic        tblr_rsp_perr,

  output logic        request_done,
  output logic        frame_rejected
);

  import control_pkg::*;

  typedef enum logic [4:0] {
    RECEIVE, CHECK_FIELDS, CHECK_REQUEST, DECIDE, ARP_WAIT, ARP_SEND, PREPARE, CHECKSUM_LENGTH,
    CHECKSUM_SOURCE_HIGH, CHECKSUM_SOURCE_LOW, REPLY_WAIT, HEADER, NEXT_WORD, READ_ISSUE,
    READ_WAIT, BUFFER_FETCH, BUFFER_WAIT, TABLE_WAIT, WORD_BYTES, WORD_DECIDE, TRAILER
  } state_t;

  // One-hot, because the binary state's decode was ten LUTs deep into its
  // own enable in the full design, the worst sys_clk path on every seed
  (* fsm_encoding = "one-hot" *) state_t state;

  // Receive stage
  // The bytes come from a buffer by the RGMII pins, across the die from the
  // host port that the engine is placed beside. A head buffer takes them, so
  // rx_ready is a register and the parser's state never reaches the far
  // buffer's count.
  logic       stage_valid;
  logic [9:0] stage_data;

  head_buffer #(.WIDTH(10)) rx_head (
    .clk(sys_clk), .reset(sys_reset),
    .in_valid(rx_valid), .in_ready(rx_ready), .in_data(rx_data),
    .out_valid(stage_valid), .out_ready(state == RECEIVE), .out_data(stage_data)
  );

  // Receive parsing
  logic [10:0] index;
  logic [47:0] recent;
  logic [7:0]  rx_byte;
  logic        rx_last;
  logic        rx_good;
  logic        rx_take;
  logic [47:0] recent_next;

  assign rx_byte     = stage_data[7:0];
  assign rx_last     = stage_data[9];
  assign rx_good     = stage_data[8];
  assign rx_take     = stage_valid && state == RECEIVE;
  assign recent_next = {recent[39:0], rx_byte};

  logic [47:0] dst_mac;
  logic [47:0] src_mac;
  logic [15:0] ethertype;
  logic [31:0] word14;
  logic [31:0] word18;
  logic [7:0]  ip_protocol;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic [31:0] ip_source;
  logic [31:0] ip_destination;
  logic [31:0] udp_ports;
  logic [31:0] word38;
  logic [31:0] sequence_number;
  logic [7:0]  opcode;
  logic [15:0] count;
  logic [31:0] address;
  logic [16:0] ip_sum;
  logic [8:0]  data_words;
  logic [10:0] frame_length;
  logic        frame_good;

  // Request data
  logic [31:0] data_ram [MAX_WORDS];
  logic [7:0]  data_read_address;
  logic [31:0] data_read;
  logic [31:0] data_word;
  logic        data_write;

  // Byte position flags
  // Each flag describes the byte at index and is registered along with
  // index, so the position compares run a byte ahead of the data they steer.
  // They compare the current index with each position minus one, which
  // keeps the increment out of their path.
  logic [10:0] index_next;
  logic        first_byte;
  logic        sum_byte;
  logic        data_byte;
  logic [14:0] field_end;

  // Last byte of each captured header field, in the order of the captures below
  localparam logic [15*11-1:0] FIELD_ENDS = {
    11'd53, 11'd49, 11'd45, 11'd41, 11'd37, 11'd33, 11'd31, 11'd29,
    11'd27, 11'd23, 11'd21, 11'd17, 11'd13, 11'd11, 11'd5
  };

  function automatic logic [14:0] field_ends_next(input logic [10:0] at);
    for (int k = 0; k < 15; k++) field_ends_next[k] = (at == FIELD_ENDS[k*11 +: 11] - 11'd1);
  endfunction

  assign index_next = rx_last ? 11'd0 : index + 1'b1;
  assign data_write = rx_take && data_byte && !data_words[8];

  // The read data gets a second register, because synthesis maps this RAM
  // with a mux LUT between the block RAM output and data_read.
  always_ff @(posedge sys_clk) begin
    if (data_write) data_ram[data_words[7:0]] <= recent_next[31:0];
    data_read <= data_ram[data_read_address];
    data_word <= data_read;
  end

  always_ff @(posedge sys_clk) begin
    if (rx_take && first_byte) data_words <= '0;
    else if (data_write)       data_words <= data_words + 1'b1;
  end

  function automatic logic [16:0] ones_add(input logic [16:0] sum, input logic [15:0] value);
    logic [16:0] total;
    total = {1'b0, sum[15:0]} + {1'b0, value} + {16'h0, sum[16]};
    return total;
  endfunction

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      index      <= '0;
      first_byte <= 1'b1;
      sum_byte   <= 1'b0;
      data_byte  <= 1'b0;
      field_end  <= '0;
    end else if (rx_take) begin
      recent     <= recent_next;
      index      <= index_next;
      first_byte <= rx_last || index == 11'h7FF;
      sum_byte   <= !rx_last && index >= 11'd14 && index <= 11'd32 && !index[0];
      data_byte  <= !rx_last && index >= 11'd56 && index[1:0] == 2'b00;
      field_end  <= rx_last ? '0 : field_ends_next(index);
      if (field_end[0])  dst_mac         <= recent_next;
      if (field_end[1])  src_mac         <= recent_next;
      if (field_end[2])  ethertype       <= recent_next[15:0];
      if (field_end[3])  word14          <= recent_next[31:0];
      if (field_end[4])  word18          <= recent_next[31:0];
      if (field_end[5])  ip_protocol     <= recent_next[7:0];
      if (field_end[6])  arp_sender_mac  <= recent_next;
      if (field_end[7])  ip_source       <= recent_next[31:0];
      if (field_end[8])  arp_sender_ip   <= recent_next[31:0];
      if (field_end[9])  ip_destination  <= recent_next[31:0];
      if (field_end[10]) udp_ports       <= recent_next[31:0];
      if (field_end[11]) word38          <= recent_next[31:0];
      if (field_end[12]) sequence_number <= recent_next[31:0];
      if (field_end[13]) {opcode, count} <= {recent_next[31:24], recent_next[15:0]};
      if (field_end[14]) address         <= recent_next[31:0];
      if (first_byte)    ip_sum <= '0;
      else if (sum_byte) ip_sum <= ones_add(ip_sum, recent_next[15:0]);
      if (rx_last) begin
        frame_length <= index + 1'b1;
        frame_good   <= rx_good;
      end
    end else if (state != RECEIVE) begin
      index      <= '0;
      first_byte <= 1'b1;
      sum_byte   <= 1'b0;
      data_byte  <= 1'b0;
      field_end  <= '0;
    end
  end

  // Frame checks
  // The checks run in two registered steps after the last byte, the field
  // compares first and their combination second, so no compare sits in
  // series with another.
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [15:0] payload_length;
  logic [15:0] data_length;
  logic [16:0] ip_sum_final;
  logic        unicast;
  logic        broadcast;
  logic        arp_fields;
  logic        ip_fields;
  logic        ip_sum_ok;
  logic        udp_length_ok;
  logic        frame_length_ok;
  logic        udp_minimum_ok;
  logic        sequence_match;
  logic        arp_request;
  logic        udp_request;

  assign ip_total     = word14[15:0];
  assign udp_length   = word38[31:16];
  assign ip_sum_final = {1'b0, ip_sum[15:0]} + {16'h0, ip_sum[16]};

  // Request decode
  logic        op_read;
  logic        op_write;
  logic        op_table;
  logic        op_known;
  logic        count_ok;
  logic        data_ok;
  logic        payload_short;
  logic [31:0] last_sequence;
  logic        last_sequence_valid;

  logic        op_register_read;
  logic        op_register_write;
  logic        op_table_read;
  logic        sequence_kept;

  assign op_known = op_register_read || op_register_write || op_table;
  assign op_read  = op_register_read || op_table_read;
  assign op_write = op_register_write || (op_table && !op_table_read);
  assign count_ok = (count != 16'd0) && (count <= MAX_WORDS[15:0]);

  always_ff @(posedge sys_clk) begin
    if (state == CHECK_FIELDS) begin
      unicast           <= (dst_mac == BOARD_MAC);
      broadcast         <= (dst_mac == 48'hFFFF_FFFF_FFFF);
      arp_fields        <= ethertype == 16'h0806 && word14 == 32'h0001_0800 &&
                           word18 == 32'h0604_0001 && word38 == BOARD_IP && frame_length >= 11'd46;
      ip_fields         <= ethertype == 16'h0800 && word14[31:24] == 8'h45 && word18[13:0] == 14'h0 &&
                           ip_protocol == 8'd17 && ip_destination == BOARD_IP &&
                           udp_ports[15:0] == UDP_PORT;
      ip_sum_ok         <= (ip_sum_final[15:0] == 16'hFFFF);
      udp_length_ok     <= (udp_length == ip_total - 16'd20);
      frame_length_ok   <= ({5'h0, frame_length} >= ip_total + 16'd18);
      udp_minimum_ok    <= (udp_length >= 16'd20);
      payload_length    <= udp_length - 16'd8;
      data_length       <= 16'd12 + {count[13:0], 2'b00};
      sequence_match    <= last_sequence_valid && last_sequence == sequence_number;
      op_register_read  <= (opcode == OP_READ);
      op_register_write <= (opcode == OP_WRITE);
      op_table          <= (opcode == OP_TABLE_WRITE) || (opcode == OP_TABLE_READ);
      op_table_read     <= (opcode == OP_TABLE_READ);
    end
    if (state == CHECK_REQUEST) begin
      arp_request   <= (unicast || broadcast) && arp_fields;
      udp_request   <= unicast && ip_fields && ip_sum_ok && udp_length_ok && frame_length_ok &&
                       udp_minimum_ok;
      payload_short <= (payload_length < 16'd12);
      data_ok       <= !op_write || (payload_length >= data_length);
    end
  end

  // Reply fields
  logic [7:0]  status;
  logic        request_ok;
  logic        repeat_flag;
  logic [15:0] reply_udp_length;
  logic [15:0] reply_ip_total;
  logic [15:0] ip_id;
  logic [16:0] header_sum;
  logic [15:0] header_checksum;
  logic [10:0] header_index;
  logic [15:0] word_index;
  logic [15:0] words_done;
  logic [31:0] word_out;
  logic [1:0]  byte_count;
  logic [15:0] wait_count;
  logic        timed_out;

  // Registered a cycle behind status, which never changes during the trailer
  always_ff @(posedge sys_clk) sequence_kept <= (status == ST_OK) && op_known;

  // The word count compare is registered, so NEXT_WORD waits one cycle for it
  // before WORD_DECIDE uses it. This keeps the 16-bit compare off the wide
  // enables of the word and byte registers.
  logic words_complete;
  always_ff @(posedge sys_clk) words_complete <= (words_done == count);

  logic [53*8+7:0] reply_header;
  logic [41*8+7:0] arp_reply;
  logic [8*56-1:0] header_line;
  logic [63:0]     header_groups [8];
  logic [63:0]     header_group;
  logic [2:0]      group_next;
  logic [5:0]      header_position;
  logic [7:0]      group_byte [8];
  logic [7:0]      arp_byte [64];
  logic [7:0]      arp_data;
  logic            arp_loaded;
  logic            arp_send;
  logic [1:0]      read_delay;

  assign reply_header = {
    src_mac, BOARD_MAC, 16'h0800,
    8'h45, 8'h00, reply_ip_total, ip_id, 16'h4000, 8'd64, 8'd17, header_checksum,
    BOARD_IP, ip_source,
    UDP_PORT, udp_ports[31:16], reply_udp_length, 16'h0000,
    sequence_number, opcode | 8'h80, 8'h00, count, address
  };

  assign arp_reply = {
    arp_sender_mac, BOARD_MAC, 16'h0806,
    16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
    BOARD_MAC, BOARD_IP, arp_sender_mac, arp_sender_ip
  };

  // Header bytes by send position
  // The reply header goes out of a 64-bit register that is reloaded with
  // the next eight bytes on the last byte of each group, so a byte passes an
  // 8:1 mux rather than a 54:1 mux. ARP byte k goes out at header_index k.
  assign header_line = {reply_header, 16'h0};

  always_comb begin
    for (int g = 0; g < 8; g++) header_groups[g] = (g < 7) ? header_line[(6 - g) * 64 +: 64] : 64'h0;
    for (int j = 0; j < 8; j++) group_byte[j] = header_group[(7 - j) * 8 +: 8];
    for (int k = 0; k < 64; k++) arp_byte[k] = (k <= 41) ? arp_reply[(41 - k) * 8 +: 8] : 8'h00;
  end

  // ARP byte register
  // The 64:1 byte mux gets a register of its own, so a byte goes out every
  // second cycle at most. arp_data is a cycle behind header_index, and
  // arp_loaded says whether it has caught up since the last byte went out.
  assign arp_send = state == ARP_SEND && tx_ready && arp_loaded;

  always_ff @(posedge sys_clk) begin
    arp_data   <= arp_byte[header_index[5:0]];
    arp_loaded <= !sys_reset && !arp_send;
  end

`ifndef SYNTHESIS
  always @(posedge sys_clk)
    if (arp_send && arp_data != arp_byte[header_index[5:0]])
      $error("ARP byte %0d sent from a stale register", header_index);
`endif

  // Bus and table requests
  logic [31:0] step_address;

  logic unused_bits;
  assign unused_bits = ^{ip_sum_final[16], recent[47:40], step_address[31:20]};

  assign step_address = address + (op_table ? {16'h0, word_index} : {14'h0, word_index, 2'b00});
  assign data_read_address = word_index[7:0];

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      state               <= RECEIVE;
      tx_valid            <= 1'b0;
      tx_data             <= '0;
      tx_frame_queued     <= 1'b0;
      bus_write           <= 1'b0;
      bus_read            <= 1'b0;
      bus_address         <= '0;
      bus_wdata           <= '0;
      request_ok          <= 1'b0;
      tblw_valid          <= 1'b0;
      tblw_addr           <= '0;
      tblw_data           <= '0;
      tblr_valid          <= 1'b0;
      tblr_addr           <= '0;
      read_delay          <= '0;
      last_sequence       <= '0;
      last_sequence_valid <= 1'b0;
      ip_id               <= '0;
      request_done        <= 1'b0;
      frame_rejected      <= 1'b0;
      status              <= ST_OK;
      repeat_flag         <= 1'b0;
      reply_udp_length    <= '0;
      reply_ip_total      <= '0;
      header_sum          <= '0;
      header_checksum     <= '0;
      header_index        <= '0;
      header_group        <= '0;
      group_next          <= '0;
      header_position     <= '0;
      word_index          <= '0;
      words_done          <= '0;
      word_out            <= '0;
      byte_count          <= '0;
      wait_count          <= '0;
      timed_out           <= 1'b0;
    end else begin
      tx_valid        <= 1'b0;
      tx_frame_queued <= 1'b0;
      bus_write       <= 1'b0;
      bus_read        <= 1'b0;
      request_done    <= 1'b0;
      frame_rejected  <= 1'b0;

      case (state)
        RECEIVE: begin
          if (rx_take && rx_last) state <= CHECK_FIELDS;
        end

        CHECK_FIELDS: begin
          state <= CHECK_REQUEST;
        end

        CHECK_REQUEST: begin
          state <= DECIDE;
        end

        DECIDE: begin
          header_index <= '0;
          word_index   <= '0;
          words_done   <= '0;
          timed_out    <= 1'b0;
          repeat_flag  <= 1'b0;
          if (!frame_good) begin
            frame_rejected <= 1'b1;
            state          <= RECEIVE;
          end else if (arp_request) begin
            state <= ARP_WAIT;
          end else if (udp_request) begin
            if (payload_short)                 status <= ST_BAD_LENGTH;
            else if (!op_known)                status <= ST_BAD_OPCODE;
            else if (!count_ok || !data_ok)    status <= ST_BAD_LENGTH;
            else                               status <= ST_OK;
            request_ok  <= !payload_short && op_known && count_ok && data_ok;
            repeat_flag <= op_write && sequence_match;
            state <= PREPARE;
          end else begin
            frame_rejected <= 1'b1;
            state          <= RECEIVE;
          end
        end

        ARP_WAIT: begin
          if (tx_room) state <= ARP_SEND;
        end

        ARP_SEND: begin
          if (arp_send) begin
            tx_valid     <= 1'b1;
            tx_data      <= {header_index == 11'd41, arp_data};
            header_index <= header_index + 1'b1;
            if (header_index == 11'd41) begin
              tx_frame_queued <= 1'b1;
              state           <= RECEIVE;
            end
          end
        end

        PREPARE: begin
          // request_ok is exactly the OK status set by DECIDE
          reply_udp_length <= 16'd24 + ((request_ok && op_read) ? {count[13:0], 2'b00} : 16'd0);
          reply_ip_total   <= 16'd44 + ((request_ok && op_read) ? {count[13:0], 2'b00} : 16'd0);
          header_sum       <= 17'h4500 + 17'h4000 + 17'h4011 + {1'b0, ip_id} +
                              {1'b0, BOARD_IP[31:16]} + {1'b0, BOARD_IP[15:0]};
          state            <= CHECKSUM_LENGTH;
        end

        // One addition per cycle, in the order of the original single-cycle sum
        CHECKSUM_LENGTH: begin
          header_sum <= ones_add(header_sum, reply_ip_total);
          state      <= CHECKSUM_SOURCE_HIGH;
        end

        CHECKSUM_SOURCE_HIGH: begin
          header_sum <= ones_add(header_sum, ip_source[31:16]);
          state      <= CHECKSUM_SOURCE_LOW;
        end

        CHECKSUM_SOURCE_LOW: begin
          header_sum <= ones_add(header_sum, ip_source[15:0]);
          state      <= REPLY_WAIT;
        end

        REPLY_WAIT: begin
          if (tx_room) state <= HEADER;
        end

        // The first cycle computes the checksum, which first goes out in group 3
        HEADER: begin
          header_checksum <= ~(header_sum[15:0] + {15'h0, header_sum[16]});
          if (header_index == 11'd0) begin
            header_group    <= header_groups[0];
            group_next      <= 3'd1;
            header_position <= '0;
            header_index    <= 11'd1;
          end else if (tx_ready) begin
            tx_valid        <= 1'b1;
            tx_data         <= {1'b0, group_byte[header_position[2:0]]};
            header_position <= header_position + 1'b1;
            if (header_position[2:0] == 3'd7) begin
              header_group <= header_groups[group_next];
              group_next   <= group_next + 1'b1;
            end
            header_index <= header_index + 1'b1;
            if (header_index == 11'd54) state <= NEXT_WORD;
          end
        end

        NEXT_WORD: begin
          wait_count <= '0;
          state      <= WORD_DECIDE;
        end

        WORD_DECIDE: begin
          if (!request_ok || words_complete || (repeat_flag && op_write)) begin
            byte_count <= '0;
            word_out   <= {status, 7'h0, repeat_flag, 16'h0};
            state      <= TRAILER;
          end else if (op_register_read) begin
            bus_read    <= 1'b1;
            bus_address <= step_address[15:0];
            read_delay  <= '0;
            state       <= READ_ISSUE;
          end else if (op_table_read) begin
            tblr_valid <= !timed_out;
            tblr_addr  <= step_address[19:0];
            if (timed_out) state <= WORD_BYTES;
            else           state <= TABLE_WAIT;
            word_out   <= '0;
            byte_count <= '0;
          end else begin
            state <= BUFFER_FETCH;
          end
        end

        BUFFER_FETCH: begin
          state <= BUFFER_WAIT;
        end

        // The register file answers three cycles after the read strobe
        READ_ISSUE: begin
          read_delay <= read_delay + 1'b1;
          if (read_delay == 2'd2) state <= READ_WAIT;
        end

        READ_WAIT: begin
          word_out   <= bus_rdata;
          byte_count <= '0;
          state      <= WORD_BYTES;
        end

        BUFFER_WAIT: begin
          if (op_register_write) begin
            bus_write   <= 1'b1;
            bus_address <= step_address[15:0];
            bus_wdata   <= data_word;
            words_done <= words_done + 1'b1;
            word_index <= word_index + 1'b1;
            state      <= NEXT_WORD;
          end else begin
            tblw_valid <= 1'b1;
            tblw_addr  <= step_address[19:0];
            tblw_data  <= data_word;
            state      <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (tblw_valid && tblw_ready) begin
            tblw_valid <= 1'b0;
            words_done <= words_done + 1'b1;
            word_index <= word_index + 1'b1;
            state      <= NEXT_WORD;
          end else if (tblr_valid && tblr_ready) begin
            tblr_valid <= 1'b0;
          end
          if (op_table_read && !tblr_valid && tblr_rsp_valid) begin
            word_out <= tblr_rsp_data;
            if (tblr_rsp_perr) status <= ST_PARITY;
            state <= WORD_BYTES;
          end
          if (wait_count == 16'hFFFF) begin
            tblw_valid <= 1'b0;
            tblr_valid <= 1'b0;
            timed_out  <= 1'b1;
            if (status == ST_OK) status <= ST_TIMEOUT;
            if (op_table_read) begin
              word_out <= '0;
              state    <= WORD_BYTES;
            end else begin
              byte_count <= '0;
              word_out   <= {ST_TIMEOUT, 7'h0, repeat_flag, 16'h0};
              state      <= TRAILER;
            end
          end
        end

        WORD_BYTES: begin
          if (tx_ready) begin
            tx_valid   <= 1'b1;
            tx_data    <= {1'b0, word_out[31:24]};
            word_out   <= {word_out[23:0], 8'h00};
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              words_done <= words_done + 1'b1;
              word_index <= word_index + 1'b1;
              state      <= NEXT_WORD;
            end
          end
        end

        default: begin
          if (tx_ready) begin
            tx_valid   <= 1'b1;
            tx_data    <= {byte_count == 2'd3, word_out[31:24]};
            word_out   <= {word_out[23:0], 8'h00};
            byte_count <= byte_count + 1'b1;
            if (byte_count == 2'd3) begin
              tx_frame_queued <= 1'b1;
              request_done    <= 1'b1;
              ip_id           <= ip_id + 1'b1;
              if (sequence_kept) begin
                last_sequence       <= sequence_number;
                last_sequence_valid <= 1'b1;
              end
              state <= RECEIVE;
            end
          end
        end
      endcase
    end
  end

endmodule
