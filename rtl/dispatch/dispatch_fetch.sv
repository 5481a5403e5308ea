// Table entry fetch and cache of the dispatcher
//
// One job at a time: the context of a dispatched subfield gets its
// coefficients either from the entry cache (two EBR reads) or from a 16-beat
// table fetch through the manager, and then waits for its lane to take it.
// The cache is direct mapped on the low bits of the table index. A bank
// switch starts a sweep of the tag RAM that clears every entry of that bank
// before the next lookup. Entries with a parity error, a bad check word or a
// reserved bit set are never marked valid.
module dispatch_fetch
  import fsc_pkg::*;
#(
  parameter int SET_W = 8
)(
  input  logic                loop_clk,
  input  logic                loop_reset,
  input  logic                job_start,

  input  logic                job_valid,
  output logic                job_ready,
  input  logic [1:0]          job_lane,
  input  sf_ctx_t             job_ctx,
  input  logic                job_bank,
  input  logic                job_fetch,

  input  logic                switch_valid,
  input  logic                switch_bank,

  output logic                ctx_valid,
  input  logic                ctx_ready,
  output logic [1:0]          ctx_lane,
  output sf_ctx_t             ctx,

  output logic                tbl_req_valid,
  input  logic                tbl_req_ready,
  output logic                tbl_req_bank,
  output logic [TINDEX_W-1:0] tbl_req_index,

  input  logic                tbl_rsp_valid,
  output logic                tbl_rsp_ready,
  input  logic [31:0]         tbl_rsp_word,
  input  logic                tbl_rsp_parity_error,
  input  logic                tbl_rsp_last,

  output logic                parity_fault,
  output logic                check_fault,
  output logic                reserved_fault
);

  localparam int SETS  = 1 << SET_W;
  localparam int TAG_W = TINDEX_W - SET_W;

  typedef enum logic [2:0] {
    IDLE, SWEEP, LOOKUP, CHECK, HIT0, HIT1, REQUEST, RESPONSE
  } state_t;

  typedef struct packed {
    logic             valid;
    logic             bank;
    logic [TAG_W-1:0] tag;
  } tag_t;

  state_t state_q;
  logic   ctx_valid_q;

  sf_ctx_t     head_q;
  logic [1:0]  lane_q;
  logic        bank_q;
  logic [23:0] word_q [12];

  logic [3:0] beat_q;
  logic       parity_q;
  logic       reserved_q;
  logic       conflict_q;

  logic [1:0]       sweep_banks_q;
  logic [SET_W-1:0] tag_raddr_q;

  logic poison_set;
  logic poison_set_q;

  // Cache arrays
  // The tag RAM is kept in distributed RAM. In a block RAM synthesis folds
  // tag_raddr_q into the read port, so the job accept and the table switch
  // reach the RAM address and a write-through compare behind it.
  logic [143:0] data_ram [2 * SETS];
  (* ram_style = "distributed" *)
  tag_t         tag_ram  [SETS];

  logic [SET_W:0] ram_raddr;
  logic [143:0]   ram_rdata;
  logic           ram_we;
  logic [SET_W:0] ram_waddr;
  logic [143:0]   ram_wdata;

  logic [SET_W-1:0] set;
  logic [TAG_W-1:0] tag;
  assign set = head_q.table_index[SET_W-1:0];
  assign tag = head_q.table_index[TINDEX_W-1:SET_W];

  always_ff @(posedge loop_clk) begin
    if (ram_we)
      data_ram[ram_waddr] <= ram_wdata;
    ram_rdata <= data_ram[ram_raddr];
  end

  tag_t tag_rdata;
  // The read address is the sweep counter during a sweep and the job's set
  // otherwise, held in one register so the lookup starts from a flop
  assign tag_rdata = tag_ram[tag_raddr_q];

  // Tag writes go through a register stage for timing. A write that meets a
  // switch naming its bank lands as invalid.
  logic             tag_we_q;
  logic [SET_W-1:0] tag_waddr_q;
  tag_t             tag_wdata_q;
  always_ff @(posedge loop_clk)
    if (tag_we_q)
      tag_ram[tag_waddr_q] <= {tag_wdata_q.valid
                               && !(switch_valid && switch_bank == tag_wdata_q.bank),
                               tag_wdata_q.bank, tag_wdata_q.tag};

  logic hit;
  logic hit_q;
  assign hit = tag_rdata.valid && tag_rdata.bank == bank_q && tag_rdata.tag == tag;

  // A switch that names the bank of the job in flight means the host wrote a
  // bank in use. The entry may be half old and half new, so it is poisoned
  // and not kept.
  logic conflict;
  assign conflict = conflict_q || (switch_valid && switch_bank == bank_q);

  // Response checks on the last beat
  logic rsp_beat;
  logic rsp_end;
  logic check_bad;
  logic reserved_bad;
  logic parity_bad;
  assign rsp_beat   = state_q == RESPONSE && tbl_rsp_valid;
  assign rsp_end    = rsp_beat && (beat_q == 4'd15 || tbl_rsp_last);
  assign check_bad  = beat_q != 4'd15 || !tbl_rsp_last
                      || tbl_rsp_word[12:0] != {bank_q, head_q.table_index};
  assign parity_bad = parity_q || tbl_rsp_parity_error;

  // Words 10 to 14 are tested as they arrive and only the check word's upper
  // bits on the last beat, which keeps a wide OR off the response path. Words
  // 10 and 11 hold txy and tyx, each a 13-bit value sign-extended to 32 bits.
  logic term_bad;
  logic word_bad;
  assign term_bad = tbl_rsp_word[31:13] != {19{tbl_rsp_word[12]}};
  assign word_bad = (beat_q == 4'd10 || beat_q == 4'd11) ? term_bad
                    : beat_q >= 4'd12 && beat_q <= 4'd14 && tbl_rsp_word != '0;

  // The check word's bits above index and bank hold the table format number.
  // Only format 0 is run, so a later format is refused rather than misread.
  logic format_bad;
  assign format_bad   = tbl_rsp_word[31:13] != '0;
  assign reserved_bad = reserved_q || format_bad;

  // No job starts while a switch still has entries to clear
  assign job_ready     = state_q == IDLE && !ctx_valid_q && sweep_banks_q == '0
                         && !switch_valid && !loop_reset;
  assign tbl_rsp_ready = !loop_reset;

  // Words 0 to 5 sit in word_q[6:11] when beat 6 arrives and words 6 to 11
  // when beat 12 arrives, so both halves are written from there.
  always_comb begin
    ram_raddr = {set, state_q == HIT0};
    ram_waddr = {set, beat_q[3]};
    ram_wdata = {word_q[11], word_q[10], word_q[9], word_q[8], word_q[7], word_q[6]};
    ram_we    = rsp_beat && (beat_q == 4'd6 || beat_q == 4'd12);
  end

  // Tag updates: sweep, invalidate on a miss, fill after a clean response
  always_ff @(posedge loop_clk) begin
    tag_we_q    <= 1'b0;
    tag_waddr_q <= set;
    tag_wdata_q <= {1'b0, bank_q, tag};
    case (state_q)
      SWEEP: begin
        tag_we_q          <= 1'b1;
        tag_waddr_q       <= tag_raddr_q;
        tag_wdata_q       <= tag_rdata;
        tag_wdata_q.valid <= tag_rdata.valid && !sweep_banks_q[tag_rdata.bank]
                             && sweep_banks_q != 2'b11;
      end
      CHECK:
        tag_we_q <= !hit_q;
      RESPONSE:
        if (rsp_end && !parity_bad && !check_bad && !reserved_bad && !conflict) begin
          tag_we_q          <= 1'b1;
          tag_wdata_q.valid <= 1'b1;
        end
      default: ;
    endcase
    if (loop_reset)
      tag_we_q <= 1'b0;
  end

  // Poison of the finished context
  // The set term goes through a register of its own and reaches head_q a
  // cycle later, while ctx ORs the register in. head_q sits by the lanes,
  // and the term, which waits on the table response and the switch, drove
  // the poison flop's LSR across the die.
  assign poison_set = (state_q == HIT1 && conflict)
                      || (rsp_end && (parity_bad || check_bad || reserved_bad || conflict));

  always_ff @(posedge loop_clk) begin
    parity_fault   <= 1'b0;
    check_fault    <= 1'b0;
    reserved_fault <= 1'b0;

    poison_set_q <= poison_set;

    if (state_q != IDLE && switch_valid && switch_bank == bank_q)
      conflict_q <= 1'b1;

    if (ctx_valid_q && ctx_ready)
      ctx_valid_q <= 1'b0;

    case (state_q)
      IDLE: begin
        // The set loads whether a job is taken or not, because the tag RAM
        // is only read in LOOKUP and SWEEP. That keeps the job accept, which
        // fans out over the whole job register, off the RAM address.
        if (sweep_banks_q == '0)
          tag_raddr_q <= job_ctx.table_index[SET_W-1:0];
        if (sweep_banks_q != '0) begin
          state_q <= SWEEP;
        end else if (job_valid && job_ready) begin
          head_q      <= job_ctx;
          lane_q      <= job_lane;
          bank_q      <= job_bank;
          conflict_q  <= 1'b0;
          // Cleared for every job, because job_fetch comes late from the
          // header checks and a hit or a response overwrites all 12 words
          for (int k = 0; k < 12; k++)
            word_q[k] <= '0;
          if (job_fetch)
            state_q <= LOOKUP;
          else
            ctx_valid_q <= 1'b1;
        end
      end

      SWEEP: begin
        tag_raddr_q <= tag_raddr_q + 1'b1;
        if (tag_raddr_q == SET_W'(SETS - 1)) begin
          sweep_banks_q <= '0;
          state_q       <= IDLE;
        end
      end

      LOOKUP: begin
        hit_q   <= hit;
        state_q <= CHECK;
      end

      CHECK:
        if (hit_q)
          state_q <= HIT0;
        else
          state_q <= REQUEST;

      HIT0, HIT1: begin
        for (int k = 0; k < 6; k++) begin
          word_q[k]     <= word_q[k + 6];
          word_q[k + 6] <= ram_rdata[24*k +: 24];
        end
        if (state_q == HIT1) begin
          if (conflict)
            check_fault <= 1'b1;
          ctx_valid_q <= 1'b1;
          state_q     <= IDLE;
        end else begin
          state_q <= HIT1;
        end
      end

      REQUEST:
        if (tbl_req_valid && tbl_req_ready) begin
          beat_q     <= '0;
          parity_q   <= 1'b0;
          reserved_q <= 1'b0;
          state_q    <= RESPONSE;
        end

      RESPONSE:
        if (rsp_beat) begin
          beat_q <= beat_q + 4'd1;
          if (beat_q < 4'd12) begin
            for (int k = 0; k < 11; k++)
              word_q[k] <= word_q[k + 1];
            word_q[11] <= tbl_rsp_word[23:0];
          end
          if (tbl_rsp_parity_error)
            parity_q <= 1'b1;
          if (word_bad)
            reserved_q <= 1'b1;
          if (rsp_end) begin
            parity_fault   <= parity_bad;
            check_fault    <= !parity_bad && (check_bad || conflict);
            reserved_fault <= !parity_bad && reserved_bad;
            ctx_valid_q <= 1'b1;
            state_q     <= IDLE;
          end
        end

      default:
        state_q <= IDLE;
    endcase

    // Poison set from its register
    // It comes after the accept so that the register alone drives the
    // flop's LSR. The two never meet, because ctx_valid_q rises with it.
    if (poison_set_q)
      head_q.poison <= 1'b1;

    // A new switch restarts the sweep from set 0, because the sets already
    // passed were cleared for the earlier bank only
    if (switch_valid) begin
      sweep_banks_q[switch_bank] <= 1'b1;
      tag_raddr_q                <= '0;
    end

    if (loop_reset || job_start) begin
      state_q       <= IDLE;
      ctx_valid_q   <= 1'b0;
      sweep_banks_q <= 2'b11;
      tag_raddr_q   <= '0;
    end
  end

`ifndef SYNTHESIS
  // The lookup reads the set of the job it took, as when the set loaded
  // only with the job
  always_ff @(posedge loop_clk)
    if (!loop_reset && state_q == LOOKUP && tag_raddr_q !== set)
      $error("tag RAM read at set %0d in the lookup of set %0d", tag_raddr_q, set);

  always_ff @(posedge loop_clk)
    if (poison_set_q && job_valid && job_ready)
      $error("job accepted in the cycle of a poison set");
`endif

  assign tbl_req_valid = state_q == REQUEST;
  assign tbl_req_bank  = bank_q;
  assign tbl_req_index = head_q.table_index;

  // Context out
  assign ctx_valid = ctx_valid_q;
  assign ctx_lane  = lane_q;
  always_comb begin
    ctx            = head_q;
    ctx.poison     = head_q.poison || poison_set_q;
    ctx.coef.gxx   = word_q[0];
    ctx.coef.gxy   = word_q[1];
    ctx.coef.gyx   = word_q[2];
    ctx.coef.gyy   = word_q[3];
    ctx.coef.ox    = word_q[4];
    ctx.coef.oy    = word_q[5];
    ctx.coef.rgxx  = word_q[6];
    ctx.coef.rgyy  = word_q[7];
    ctx.coef.fx    = word_q[8][FIELD_W-1:0];
    ctx.coef.fy    = word_q[9][FIELD_W-1:0];
    ctx.coef.txy   = word_q[10][12:0];
    ctx.coef.tyx   = word_q[11][12:0];
  end

endmodule
