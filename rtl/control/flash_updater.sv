// SPI flash updater for the configuration flash
//
// The host fills a 256-byte page buffer and starts one command at a time
// through FLASH_COMMAND. Every command first reads the status register until
// WIP is clear, because a reset of ours can cut off a page program that the
// flash then still carries out. Erase and program begin with WREN, poll WIP
// again afterwards, and a program is then read back and compared with the
// buffer. Any erase or program whose sector or page lies
// in the golden region is refused before the chip select ever falls, and a
// reconfiguration request is refused unless a VERIFY has passed since the
// last erase, program or reset. The SPI clock is sys_clk / 4 and leaves
// through USRMCLK. MISO is sampled at the end of the high phase, half a bit
// after the flash drove it, which covers the clock-to-output time plus the
// round trip through the pins.
module flash_updater (
  input  logic        sys_clk,
  input  logic        sys_reset,

  // Commands
  input  logic        command_write,
  input  logic [31:0] command,
  input  logic [23:0] flash_address,

  // Page buffer port (register bus)
  input  logic        buffer_write,
  input  logic [5:0]  buffer_address,
  input  logic [31:0] buffer_wdata,
  output logic [31:0] buffer_rdata,

  output logic        busy,
  output logic        refused,
  output logic        verify_error,
  output logic        timed_out,
  output logic        done,
  output logic        verified,
  output logic [23:0] jedec_id,
  output logic        page_read,
  output logic        reconfigure,

  // Flash pins
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam logic [3:0] CMD_READ_ID     = 4'd1;
  localparam logic [3:0] CMD_ERASE       = 4'd2;
  localparam logic [3:0] CMD_PROGRAM     = 4'd3;
  localparam logic [3:0] CMD_READ_PAGE   = 4'd4;
  localparam logic [3:0] CMD_VERIFY_PAGE = 4'd5;
  localparam logic [3:0] CMD_RECONFIGURE = 4'd6;
  localparam logic [15:0] RECONFIGURE_KEY = 16'hB007;

  localparam logic [7:0] SPI_WREN   = 8'h06;
  localparam logic [7:0] SPI_RDSR   = 8'h05;
  localparam logic [7:0] SPI_SE     = 8'hD8;
  localparam logic [7:0] SPI_PP     = 8'h02;
  localparam logic [7:0] SPI_READ   = 8'h03;
  localparam logic [7:0] SPI_RDID   = 8'h9F;

  localparam int POLL_GAP      = 1024;
  localparam int POLL_LIMIT    = 1 << 20;
  localparam int RECONFIG_HOLD = 1 << 17;

  // Golden region: the golden slot and the top quarter, which holds the
  // jump page at the end of the flash.
  function automatic logic in_golden(input logic [23:0] address);
    return (address >= 24'h40_0000 && address < 24'h80_0000) || (address >= 24'hC0_0000);
  endfunction

  // Page buffer
  logic [31:0] buffer [64];
  logic [5:0]  spi_buffer_address;
  logic        spi_buffer_write;
  logic [31:0] spi_buffer_wdata;
  logic [31:0] buffer_q;
  logic [31:0] buffer_word;
  logic [5:0]  port_address;

  assign port_address = busy ? spi_buffer_address : buffer_address;

  always_ff @(posedge sys_clk) begin
    if (busy ? spi_buffer_write : buffer_write)
      buffer[port_address] <= busy ? spi_buffer_wdata : buffer_wdata;
    buffer_q    <= buffer[port_address];
    buffer_word <= buffer_q;
  end

  assign buffer_rdata = buffer_q;


  // Byte shifter
  logic [7:0] shift_out;
  logic [7:0] shift_in;
  logic [2:0] bit_count;
  logic [1:0] phase;
  logic       shifting;
  logic       byte_done;
  logic       sclk;
  logic       start_byte;

  // byte_done is registered from the phase before, which holds the same
  // bit count, so the sequencer's enables start at a flip-flop
  always_ff @(posedge sys_clk)
    byte_done <= !sys_reset && shifting && phase == 2'd2 && bit_count == 3'd7;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      shifting   <= 1'b0;
      phase      <= '0;
      bit_count  <= '0;
      sclk       <= 1'b0;
      flash_mosi <= 1'b0;
      shift_in   <= '0;
    end else if (shifting) begin
      phase <= phase + 1'b1;
      case (phase)
        2'd0: flash_mosi <= shift_out[7 - bit_count];
        2'd1: sclk <= 1'b1;
        2'd2: ;
        default: begin
          sclk      <= 1'b0;
          shift_in  <= {shift_in[6:0], flash_miso};
          bit_count <= bit_count + 1'b1;
          if (bit_count == 3'd7) shifting <= 1'b0;
        end
      endcase
    end else if (start_byte) begin
      shifting  <= 1'b1;
      phase     <= '0;
      bit_count <= '0;
    end
  end

  USRMCLK spi_clock (.USRMCLKI(sclk), .USRMCLKTS(1'b0));

  // Sequencer
  typedef enum logic [3:0] {
    IDLE, WREN_SELECT, WREN_END, COMMAND, FETCH, FETCH_WAIT, FETCH_HOLD, DATA, END_SELECT,
    POLL_GAP_WAIT, POLL, DESELECT, RECONFIGURE
  } state_t;

  state_t      state;
  logic [3:0]  operation;
  logic [23:0] address;
  logic [2:0]  header_bytes;
  logic [8:0]  data_bytes;
  logic [8:0]  byte_index;
  logic        polling;
  logic        checking;
  logic        reading;
  logic [7:0]  next_byte;
  logic [31:0] read_word;
  logic [17:0] hold_count;
  logic [20:0] poll_count;
  logic [7:0]  opcode_byte;
  logic        last_data_byte;
  logic [7:0]  sent_byte;

  logic unused_bits;
  assign unused_bits = ^{command[15:4], shift_in[7], read_word[31:24]};

  always_comb begin
    case (byte_index[1:0])
      2'd0:    next_byte = buffer_word[31:24];
      2'd1:    next_byte = buffer_word[23:16];
      2'd2:    next_byte = buffer_word[15:8];
      default: next_byte = buffer_word[7:0];
    endcase
  end

  always_comb begin
    case (operation)
      CMD_READ_ID:  opcode_byte = SPI_RDID;
      CMD_ERASE:    opcode_byte = SPI_SE;
      CMD_PROGRAM:  opcode_byte = polling ? SPI_READ : SPI_PP;
      default:      opcode_byte = SPI_READ;
    endcase
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      state              <= IDLE;
      busy               <= 1'b0;
      refused            <= 1'b0;
      verify_error       <= 1'b0;
      timed_out          <= 1'b0;
      done               <= 1'b0;
      verified           <= 1'b0;
      jedec_id           <= '0;
      page_read          <= 1'b0;
      flash_cs_n         <= 1'b1;
      reconfigure        <= 1'b0;
      start_byte         <= 1'b0;
      shift_out          <= '0;
      operation          <= '0;
      address            <= '0;
      header_bytes       <= '0;
      data_bytes         <= '0;
      byte_index         <= '0;
      polling            <= 1'b0;
      checking           <= 1'b0;
      reading            <= 1'b0;
      read_word          <= '0;
      hold_count         <= '0;
      poll_count         <= '0;
      spi_buffer_address <= '0;
      spi_buffer_write   <= 1'b0;
      spi_buffer_wdata   <= '0;
    end else begin
      start_byte       <= 1'b0;
      spi_buffer_write <= 1'b0;
      page_read        <= 1'b0;

      case (state)
        IDLE: begin
          flash_cs_n <= 1'b1;
          if (command_write) begin
            operation    <= command[3:0];
            address      <= flash_address;
            checking     <= 1'b1;
            poll_count   <= '0;
            // 17 cycles deselected before the status read, however soon
            // after the last command this one comes
            hold_count   <= POLL_GAP[17:0] - 18'd17;
            refused      <= 1'b0;
            verify_error <= 1'b0;
            timed_out    <= 1'b0;
            done         <= 1'b0;
            polling      <= 1'b0;
            byte_index   <= '0;
            case (command[3:0])
              CMD_READ_ID: begin
                busy         <= 1'b1;
                header_bytes <= 3'd1;
                data_bytes   <= 9'd3;
                reading      <= 1'b1;
                state        <= POLL_GAP_WAIT;
              end
              CMD_ERASE, CMD_PROGRAM: begin
                if (in_golden({flash_address[23:16], 16'h0}) ||
                    in_golden({flash_address[23:8], 8'h0})) begin
                  refused <= 1'b1;
                end else begin
                  busy         <= 1'b1;
                  verified     <= 1'b0;
                  address      <= (command[3:0] == CMD_ERASE) ? {flash_address[23:16], 16'h0}
                                                             : {flash_address[23:8], 8'h0};
                  header_bytes <= 3'd4;
                  data_bytes   <= (command[3:0] == CMD_ERASE) ? 9'd0 : 9'd256;
                  reading      <= 1'b0;
                  state        <= POLL_GAP_WAIT;
                end
              end
              CMD_READ_PAGE, CMD_VERIFY_PAGE: begin
                busy         <= 1'b1;
                address      <= {flash_address[23:8], 8'h0};
                header_bytes <= 3'd4;
                data_bytes   <= 9'd256;
                reading      <= 1'b1;
                state        <= POLL_GAP_WAIT;
              end
              CMD_RECONFIGURE: begin
                if (command[31:16] == RECONFIGURE_KEY && verified) begin
                  busy        <= 1'b1;
                  reconfigure <= 1'b1;
                  hold_count  <= RECONFIG_HOLD[17:0];
                  state      <= RECONFIGURE;
                end else begin
                  refused <= 1'b1;
                end
              end
              default: refused <= 1'b1;
            endcase
          end
        end

        // Write enable, its own chip-select cycle
        WREN_SELECT: begin
          if (!shifting && !start_byte && byte_index == 9'd0) begin
            start_byte <= 1'b1;
            byte_index <= 9'd1;
          end else if (byte_done) begin
            state      <= WREN_END;
            byte_index <= '0;
          end
        end

        WREN_END: begin
          flash_cs_n <= 1'b1;
          hold_count <= hold_count + 1'b1;
          if (hold_count[4]) begin
            hold_count <= '0;
            state      <= COMMAND;
          end
        end

        // Opcode and address bytes
        COMMAND: begin
          flash_cs_n <= 1'b0;
          if (!shifting && !start_byte) begin
            if (byte_index == {6'h0, header_bytes}) begin
              byte_index <= '0;
              if (data_bytes == 9'd0) state <= END_SELECT;
              else                    state <= FETCH;
            end else begin
              case (byte_index[1:0])
                2'd0:    shift_out <= opcode_byte;
                2'd1:    shift_out <= address[23:16];
                2'd2:    shift_out <= address[15:8];
                default: shift_out <= address[7:0];
              endcase
              start_byte <= 1'b1;
              byte_index <= byte_index + 1'b1;
            end
          end
        end

        // Page buffer word for the next byte
        FETCH: begin
          spi_buffer_address <= byte_index[7:2];
          state              <= FETCH_WAIT;
        end

        FETCH_WAIT: begin
          state <= FETCH_HOLD;
        end

        FETCH_HOLD: begin
          state <= DATA;
        end

        DATA: begin
          if (!shifting && !start_byte && !byte_done) begin
            shift_out  <= reading ? 8'h00 : next_byte;
            start_byte <= 1'b1;
          end
          if (byte_done) begin
            if (reading) begin
              read_word <= {read_word[23:0], shift_in[6:0], flash_miso};
              if (operation == CMD_READ_ID) begin
                jedec_id <= {jedec_id[15:0], shift_in[6:0], flash_miso};
              end else if (operation == CMD_READ_PAGE) begin
                if (byte_index[1:0] == 2'd3) begin
                  spi_buffer_write <= 1'b1;
                  spi_buffer_wdata <= {read_word[23:0], shift_in[6:0], flash_miso};
                end
              end else if ({shift_in[6:0], flash_miso} != sent_byte) begin
                verify_error <= 1'b1;
              end
            end
            byte_index <= byte_index + 1'b1;
            if (last_data_byte) state <= END_SELECT;
            else                state <= FETCH;
          end
        end

        END_SELECT: begin
          flash_cs_n <= 1'b1;
          hold_count <= hold_count + 1'b1;
          if (hold_count[4]) begin
            hold_count <= '0;
            if (operation == CMD_ERASE || (operation == CMD_PROGRAM && !polling)) begin
              poll_count <= '0;
              state      <= POLL_GAP_WAIT;
            end else begin
              busy      <= 1'b0;
              done      <= 1'b1;
              page_read <= operation == CMD_READ_PAGE;
              state     <= IDLE;
              if (operation == CMD_VERIFY_PAGE) verified <= !verify_error;
            end
          end
        end

        // Status polling until WIP clears
        POLL_GAP_WAIT: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == POLL_GAP[17:0]) begin
            hold_count <= '0;
            flash_cs_n <= 1'b0;
            shift_out  <= SPI_RDSR;
            start_byte <= 1'b1;
            byte_index <= '0;
            state      <= POLL;
          end
        end

        POLL: begin
          if (byte_done && byte_index == 9'd0) begin
            byte_index <= 9'd1;
            shift_out  <= 8'h00;
            start_byte <= 1'b1;
          end else if (byte_done) begin
            flash_cs_n <= 1'b1;
            poll_count <= poll_count + 1'b1;
            if (!flash_miso) begin
              if (checking) begin
                checking <= 1'b0;
                state    <= DESELECT;
              end else if (operation == CMD_PROGRAM) begin
                polling      <= 1'b1;
                reading      <= 1'b1;
                header_bytes <= 3'd4;
                state        <= DESELECT;
              end else begin
                busy  <= 1'b0;
                done  <= 1'b1;
                state <= IDLE;
              end
            end else if (poll_count == POLL_LIMIT[20:0] - 1'b1) begin
              timed_out <= 1'b1;
              busy      <= 1'b0;
              state     <= IDLE;
            end else begin
              state <= POLL_GAP_WAIT;
            end
          end
        end

        // The flash needs 50 ns deselected after a status read
        DESELECT: begin
          flash_cs_n <= 1'b1;
          hold_count <= hold_count + 1'b1;
          if (hold_count[4]) begin
            hold_count <= '0;
            byte_index <= '0;
            if (!polling && (operation == CMD_ERASE || operation == CMD_PROGRAM)) begin
              shift_out  <= SPI_WREN;
              flash_cs_n <= 1'b0;
              state      <= WREN_SELECT;
            end else begin
              state <= COMMAND;
            end
          end
        end

        default: begin
          hold_count <= hold_count - 1'b1;
          if (hold_count == 18'd0) begin
            reconfigure <= 1'b0;
            busy        <= 1'b0;
            done        <= 1'b1;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // The data bytes' end and the byte to verify, from the byte index of the
  // cycle before. Neither byte_index, data_bytes nor the buffer word moves
  // while a byte shifts, and byte_done comes 32 cycles after the byte starts.
  always_ff @(posedge sys_clk) begin
    last_data_byte <= byte_index + 1'b1 == data_bytes;
    sent_byte      <= next_byte;
  end

`ifndef SYNTHESIS
  always @(posedge sys_clk) begin
    if (byte_done != (shifting && phase == 2'd3 && bit_count == 3'd7))
      $error("byte_done differs from the shifter's last phase");
    if (byte_done && state == DATA && last_data_byte != (byte_index + 1'b1 == data_bytes))
      $error("last data byte flag stale at byte %0d of %0d", byte_index, data_bytes);
    if (byte_done && state == DATA && sent_byte != next_byte)
      $error("verify byte %0d compared with a stale buffer byte", byte_index);
  end
`endif

endmodule
