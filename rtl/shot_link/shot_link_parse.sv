// Shot link packet parser with CRC-32, sequence check and lock monitor.
//
// Data records of a packet are written into the shot FIFO as they arrive but
// are committed only when the CRC record checks, otherwise the FIFO rolls back
// to the last commit and the packet is gone. After a dropped packet the parser
// discards records until the next PACKET or IDLE record, so one fault is
// reported per packet. Four bad records in a row, with no good IDLE record or
// good packet between them, ask the aligner to train again.
module shot_link_parse
  import fsc_pkg::*;
#(
  parameter int BAD_LIMIT = 4
) (
  input  logic        shot_sclk,
  input  logic        shot_reset,

  input  logic        locked,
  input  logic        rec_valid,
  input  logic [79:0] rec,
  output logic        relock,

  output logic        fifo_valid,
  output logic [79:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort,
  input  logic        fifo_ready,
  input  logic        fifo_flush,

  output logic        crc_event,
  output logic        framing_event,
  output logic        format_event,
  output logic        packet_event,
  output logic [FAULT_BITS-1:0] fault_pulse
);

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [79:0] IDLE_RECORD = {REC_IDLE, IDLE_PATTERN};

  // Most significant bit first, no reflection
  function automatic logic [31:0] crc_step(input logic [31:0] crc_in, input logic [79:0] data);
    logic [31:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 79; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  localparam logic [31:0] CRC_FIRST = crc_step(32'hFFFF_FFFF, 80'h0);

  // The update is linear, so each CRC bit is the parity of a fixed subset of
  // the state and of the record. The subsets are worked out here to give the
  // synthesis plain XOR trees.
  function automatic logic [79:0] record_mask(input logic [4:0] j);
    logic [79:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 80; i++) begin
      column = crc_step(32'h0, 80'(1) << i);
      mask[i] = column[j];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input logic [4:0] j);
    logic [31:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc_step(32'(1) << i, 80'h0);
      mask[i] = column[j];
    end
    return mask;
  endfunction

  logic [31:0] record_term;
  logic [31:0] state_term;
  logic [31:0] crc;

  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [79:0] RECORD_MASK = record_mask(5'(j));
    localparam logic [31:0] STATE_MASK = state_mask(5'(j));
    assign record_term[j] = ^(rec & RECORD_MASK);
    assign state_term[j] = ^(crc & STATE_MASK);
  end

  // Stage 1: decode and the data half of the CRC
  // The record class and the count check are decoded here from the incoming
  // record, so that stage 2 starts from flops. Its decode drives the FIFO's
  // write enable at the block RAMs and the relock reset.
  logic        valid_1;
  logic [79:0] rec_1;
  logic [31:0] data_term_1;

  logic idle_good;
  logic is_idle_1;
  logic is_packet_1;
  logic is_data_1;
  logic is_crc_1;
  logic is_other_1;
  logic count_ok_1;

  logic [3:0] rec_type;
  logic       accept;
  assign rec_type = rec[79:76];
  assign accept = rec_valid && locked;

  always_ff @(posedge shot_sclk) begin
    if (shot_reset) begin
      valid_1 <= 1'b0;
      is_idle_1 <= 1'b0;
      is_packet_1 <= 1'b0;
      is_data_1 <= 1'b0;
      is_crc_1 <= 1'b0;
      is_other_1 <= 1'b0;
    end else begin
      valid_1 <= accept;
      is_idle_1 <= accept && rec_type == REC_IDLE;
      is_packet_1 <= accept && rec_type == REC_PACKET;
      is_data_1 <= accept && (rec_type == REC_SHOT || rec_type == REC_SUBFIELD || rec_type == REC_END);
      is_crc_1 <= accept && rec_type == REC_CRC;
      is_other_1 <= accept && rec_type != REC_IDLE && rec_type != REC_PACKET && rec_type != REC_SHOT
                    && rec_type != REC_SUBFIELD && rec_type != REC_CRC && rec_type != REC_END;
    end
    rec_1 <= rec;
    data_term_1 <= record_term;
    idle_good <= rec == IDLE_RECORD;
    count_ok_1 <= (rec[59:52] != 8'd0) && (rec[59:52] <= 8'd64);
  end

  logic [3:0]  rtype;
  logic [15:0] rec_sequence;
  logic [7:0]  rec_count;
  logic [31:0] rec_crc;

  assign rtype = rec_1[79:76];
  assign rec_sequence = rec_1[75:60];
  assign rec_count = rec_1[59:52];
  assign rec_crc = rec_1[75:44];

`ifndef SYNTHESIS
  // Class flags and count check against a decode of the stage-1 record,
  // from the first reset on
  /* verilator lint_off PROCASSINIT */
  logic class_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [4:0] class_expected;

  always_comb begin
    class_expected = '0;
    if (valid_1) begin
      case (rtype)
        REC_IDLE: class_expected[0] = 1'b1;
        REC_PACKET: class_expected[1] = 1'b1;
        REC_SHOT, REC_SUBFIELD, REC_END: class_expected[2] = 1'b1;
        REC_CRC: class_expected[3] = 1'b1;
        default: class_expected[4] = 1'b1;
      endcase
    end
  end

  always @(posedge shot_sclk) begin
    class_checked <= class_checked || shot_reset;
    if (class_checked && {is_other_1, is_crc_1, is_data_1, is_packet_1, is_idle_1} !== class_expected)
      $error("record class flags %b, expected %b for type %h", {is_other_1, is_crc_1, is_data_1,
             is_packet_1, is_idle_1}, class_expected, rtype);
    if (class_checked && is_packet_1 && count_ok_1 !== (rec_count != 8'd0 && rec_count <= 8'd64))
      $error("count check %b for count %0d", count_ok_1, rec_count);
  end
`endif

  // Stage 2: packet state
  typedef enum logic [1:0] {P_BETWEEN, P_DATA, P_CRC, P_DISCARD} parse_t;

  parse_t      state;
  logic [6:0]  remaining;
  logic [15:0] expected_sequence;
  logic        sequence_known;
  logic [2:0]  bad_run;

  logic        crc_good;

  assign crc_good = (rec_crc == ~crc);

  logic drop_packet;
  logic framing_error;
  logic format_error;
  logic sequence_error;
  logic record_bad;
  logic record_good;
  logic start_packet;
  logic crc_check;

  always_comb begin
    drop_packet = 1'b0;
    framing_error = 1'b0;
    format_error = 1'b0;
    sequence_error = 1'b0;
    record_bad = 1'b0;
    record_good = 1'b0;
    start_packet = 1'b0;
    crc_check = 1'b0;
    fifo_valid = 1'b0;

    if (is_idle_1) begin
      record_good = idle_good;
      record_bad = !idle_good;
      if (state == P_DATA || state == P_CRC) begin
        framing_error = 1'b1;
        drop_packet = 1'b1;
      end
    end

    if (is_packet_1) begin
      if (state == P_DATA || state == P_CRC) begin
        framing_error = 1'b1;
        drop_packet = 1'b1;
      end
      if (count_ok_1) begin
        start_packet = 1'b1;
        sequence_error = sequence_known && rec_sequence != expected_sequence;
      end else begin
        framing_error = 1'b1;
        record_bad = 1'b1;
      end
    end

    if (is_data_1) begin
      if (state == P_DATA) begin
        if (fifo_ready) fifo_valid = 1'b1;
        else begin
          // The sender ignored hold, or the FIFO is flushing
          framing_error = !fifo_flush;
          drop_packet = 1'b1;
        end
      end else if (state != P_DISCARD) begin
        framing_error = 1'b1;
        drop_packet = (state == P_CRC);
        record_bad = 1'b1;
      end
    end

    // The verdict is taken in the next cycle, see crc_pending
    if (is_crc_1) begin
      if (state == P_CRC) begin
        crc_check = 1'b1;
      end else if (state != P_DISCARD) begin
        framing_error = 1'b1;
        drop_packet = (state == P_DATA);
        record_bad = 1'b1;
      end
    end

    if (is_other_1) begin
      format_error = 1'b1;
      record_bad = 1'b1;
      drop_packet = (state == P_DATA || state == P_CRC);
    end
  end

  // A packet in progress is lost if training starts again under it, or if
  // the FIFO flushes under it, even when the flush ends before the CRC record
  logic lost_lock;
  logic flushed;
  assign lost_lock = !locked && (state == P_DATA || state == P_CRC);
  assign flushed = fifo_flush && (state == P_DATA || state == P_CRC);

  // CRC verdict, one cycle after the CRC record. The record after a CRC
  // record never writes the FIFO, so the write pointer still marks the end
  // of the packet when the commit lands.
  logic crc_pending;
  logic crc_match;
  logic crc_fail;

  always_ff @(posedge shot_sclk) begin
    if (shot_reset) crc_pending <= 1'b0;
    else crc_pending <= crc_check && !lost_lock && !flushed;
    crc_match <= crc_good;
  end

  assign fifo_commit = crc_pending && crc_match && !fifo_flush;
  assign crc_fail = crc_pending && !crc_match && !fifo_flush;

  assign fifo_data = rec_1;
  assign fifo_abort = drop_packet || lost_lock || flushed || crc_fail;

  always_ff @(posedge shot_sclk) begin
    if (shot_reset) begin
      state <= P_BETWEEN;
      crc <= '0;
      remaining <= '0;
      expected_sequence <= '0;
      sequence_known <= 1'b0;
      bad_run <= '0;
      relock <= 1'b0;
    end else begin
      relock <= 1'b0;

      if (valid_1) crc <= (start_packet ? CRC_FIRST : state_term) ^ data_term_1;

      if (start_packet) begin
        expected_sequence <= rec_sequence + 16'd1;
        sequence_known <= 1'b1;
      end

      if (lost_lock || flushed) state <= P_DISCARD;
      else if (is_idle_1) state <= P_BETWEEN;
      else if (is_packet_1) begin
        remaining <= rec_count[6:0];
        if (count_ok_1) state <= P_DATA;
        else state <= P_DISCARD;
      end else if (is_data_1) begin
        if (state == P_DATA && !drop_packet) begin
          remaining <= remaining - 7'd1;
          if (remaining == 7'd1) state <= P_CRC;
        end else state <= P_DISCARD;
      end else if (is_crc_1) begin
        if (state == P_CRC) state <= P_BETWEEN;
        else state <= P_DISCARD;
      end else if (is_other_1 && state != P_BETWEEN) state <= P_DISCARD;

      if (!locked || record_good || fifo_commit) bad_run <= '0;
      else if (record_bad || crc_fail) begin
        if (bad_run == 3'(BAD_LIMIT - 1)) begin
          relock <= 1'b1;
          bad_run <= '0;
        end else bad_run <= bad_run + 3'd1;
      end
    end
  end

  // Link events
  // A loss of lock under a packet is counted by the aligner, so it is no
  // framing event here even though it raises F_SHOT_SEQUENCE. A format
  // error never meets a framing error, because each comes from its own
  // record class.
  always_ff @(posedge shot_sclk) begin
    if (shot_reset) begin
      crc_event     <= 1'b0;
      framing_event <= 1'b0;
      format_event  <= 1'b0;
      packet_event  <= 1'b0;
    end else begin
      crc_event     <= crc_fail;
      framing_event <= framing_error || sequence_error;
      format_event  <= format_error;
      packet_event  <= is_packet_1;
    end
  end

  // F_SHOT_RESET is raised in the first cycle after the reset ends
  logic reset_seen;
  always_ff @(posedge shot_sclk) reset_seen <= shot_reset;

  always_ff @(posedge shot_sclk) begin
    if (shot_reset) fault_pulse <= '0;
    else begin
      fault_pulse <= '0;
      fault_pulse[F_SHOT_CRC] <= crc_fail;
      fault_pulse[F_SHOT_SEQUENCE] <= framing_error || sequence_error || (lost_lock && !fifo_flush);
      fault_pulse[F_SHOT_FORMAT] <= format_error;
      fault_pulse[F_SHOT_RESET] <= reset_seen;
    end
  end

endmodule
