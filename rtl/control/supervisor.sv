// Fault latch and its clear rules
//
// Faults from every domain are latched here in sys_clk. The latch has no
// reset: a sys_clk reset adds F_POWER_UP instead, so the beam stays blanked
// through any reset until the host clears it. A clear is accepted only once
// a job start has emptied the loop after the latest fault, and a fault that
// arrives in the cycle of a clear stays latched.
// Flops without a reset start from their configuration value, given as an
// initial value.
/* verilator lint_off PROCASSINIT */
module supervisor
  import fsc_pkg::*;
(
  input  logic                  sys_clk,
  input  logic                  sys_reset,

  // Fault sources
  input  logic                  shot_sclk,
  input  logic [FAULT_BITS-1:0] shot_fault_pulse,
  input  logic [FAULT_BITS-1:0] ifm_fault_pulse,
  input  logic                  loop_clk,
  input  logic [FAULT_BITS-1:0] loop_fault_pulse,
  input  logic                  sram_clk,
  input  logic [FAULT_BITS-1:0] sram_fault_pulse,
  input  logic                  dac_sclk,
  input  logic [FAULT_BITS-1:0] dac_fault_pulse,
  input  logic                  loop_reset,
  input  logic                  sram_reset,
  input  logic                  dac_reset,
  input  logic                  clock_fault,

  // Host commands
  input  logic                  job_start,
  input  logic                  clear_all,
  input  logic                  clear_write,
  input  logic [FAULT_BITS-1:0] clear_mask,

  output logic [FAULT_BITS-1:0] fault,
  output logic [FAULT_BITS-1:0] fault_first,
  output logic                  flushed,
  output logic [FAULT_BITS-1:0] fault_event
);

  // Pulse crossings
  logic [FAULT_BITS-1:0] shot_event;
  logic [FAULT_BITS-1:0] ifm_event;
  logic [FAULT_BITS-1:0] loop_event;
  logic [FAULT_BITS-1:0] sram_event;
  logic [FAULT_BITS-1:0] dac_event;
  logic                  shot_any;
  logic                  ifm_any;
  logic                  loop_any;
  logic                  sram_any;
  logic                  dac_any;

  fault_crossing #(.WIDTH(FAULT_BITS)) cross_shot (
    .src_clk(shot_sclk), .src_pulse(shot_fault_pulse), .sys_clk(sys_clk), .sys_event(shot_event),
    .sys_any(shot_any)
  );
  // The interferometer's link monitor runs on dac_sclk, so its faults do too
  fault_crossing #(.WIDTH(FAULT_BITS)) cross_ifm (
    .src_clk(dac_sclk), .src_pulse(ifm_fault_pulse), .sys_clk(sys_clk), .sys_event(ifm_event),
    .sys_any(ifm_any)
  );
  fault_crossing #(.WIDTH(FAULT_BITS)) cross_loop (
    .src_clk(loop_clk), .src_pulse(loop_fault_pulse), .sys_clk(sys_clk), .sys_event(loop_event),
    .sys_any(loop_any)
  );
  fault_crossing #(.WIDTH(FAULT_BITS)) cross_sram (
    .src_clk(sram_clk), .src_pulse(sram_fault_pulse), .sys_clk(sys_clk), .sys_event(sram_event),
    .sys_any(sram_any)
  );
  fault_crossing #(.WIDTH(FAULT_BITS)) cross_dac (
    .src_clk(dac_sclk), .src_pulse(dac_fault_pulse), .sys_clk(sys_clk), .sys_event(dac_event),
    .sys_any(dac_any)
  );

  // Level faults
  // The domain resets come from reset_sync blocks, which hold them for at
  // least three of their own edges, so two flops here always see them. The
  // synchronizers take no sys_clk reset, because a loss of lock or a board
  // reset resets sys_clk together with these domains and can outlast them.
  // They are masked for their first cycles after configuration instead,
  // which fall inside the power-up reset.
  logic loop_reset_sync;
  logic sram_reset_sync;
  logic dac_reset_sync;
  logic clock_fault_sync;
  logic [1:0] level_settle = '0;

  sync_bit #(.STAGES(2)) sync_loop_reset (
    .clk(sys_clk), .reset(1'b0), .d(loop_reset), .q(loop_reset_sync)
  );
  sync_bit #(.STAGES(2)) sync_sram_reset (
    .clk(sys_clk), .reset(1'b0), .d(sram_reset), .q(sram_reset_sync)
  );
  sync_bit #(.STAGES(2)) sync_dac_reset (
    .clk(sys_clk), .reset(1'b0), .d(dac_reset), .q(dac_reset_sync)
  );
  sync_bit #(.STAGES(2)) sync_clock_fault (
    .clk(sys_clk), .reset(1'b0), .d(clock_fault), .q(clock_fault_sync)
  );

  always_ff @(posedge sys_clk) if (level_settle != 2'd3) level_settle <= level_settle + 1'b1;

  logic [FAULT_BITS-1:0] level;
  logic [FAULT_BITS-1:0] level_seen = '0;

  always_comb begin
    level               = '0;
    level[F_LOOP_RESET] = loop_reset_sync && level_settle == 2'd3;
    level[F_SRAM_RESET] = sram_reset_sync && level_settle == 2'd3;
    level[F_DAC_RESET]  = dac_reset_sync && level_settle == 2'd3;
    level[F_CLOCK]      = clock_fault_sync && level_settle == 2'd3;
    level[F_POWER_UP]   = sys_reset;
  end

  always_ff @(posedge sys_clk) level_seen <= level;

  // Latch
  logic [FAULT_BITS-1:0] incoming;
  logic [FAULT_BITS-1:0] clear_bits;
  logic [FAULT_BITS-1:0] kept;
  logic [FAULT_BITS-1:0] fault_next;
  logic                  any_event;

  assign incoming   = shot_event | ifm_event | loop_event | sram_event | dac_event | level;
  assign any_event  = shot_any | ifm_any | loop_any | sram_any | dac_any | (level != '0);
  assign clear_bits = flushed ? ((clear_all ? '1 : '0) | (clear_write ? clear_mask : '0)) : '0;
  assign kept       = fault & ~clear_bits;
  assign fault_next = kept | incoming;

  // The initial values are the configuration state of the flops.
  logic [FAULT_BITS-1:0] latch = FAULT_BITS'(1) << F_POWER_UP;
  logic [FAULT_BITS-1:0] first = FAULT_BITS'(1) << F_POWER_UP;
  logic                  emptied = 1'b0;

  always_ff @(posedge sys_clk) begin
    latch <= fault_next;

    if (any_event)      emptied <= 1'b0;
    else if (job_start) emptied <= 1'b1;
  end

  // First fault
  // FAULT_FIRST follows the latch one cycle later. The priority pick of the
  // lowest bit would otherwise sit behind the whole crossing and OR tree.
  // An empty latch is an empty fault_next one cycle late, so it clears
  // FAULT_FIRST directly.
  logic [FAULT_BITS-1:0] incoming_q = '0;
  logic [FAULT_BITS-1:0] lowest;
  logic                  any_event_q = 1'b0;
  logic                  kept_empty_q = 1'b0;

  assign lowest = incoming_q & (~incoming_q + 1'b1);

  always_ff @(posedge sys_clk) begin
    incoming_q   <= incoming;
    any_event_q  <= any_event;
    kept_empty_q <= (kept == '0);

    if (latch == '0)                      first <= '0;
    else if (kept_empty_q && any_event_q) first <= lowest;
  end

  assign fault       = latch;
  assign fault_first = first;
  assign flushed     = emptied;

  // Counter events
  // Level faults count once when they rise. F_POWER_UP counts when sys_reset
  // falls, and so does a level that rose during the sys_clk reset, so that
  // the freshly reset counters keep them. The events are registered, without
  // reset, because the counters sit in another unit.
  logic [FAULT_BITS-1:0] level_rise;
  logic [FAULT_BITS-1:0] level_owed = '0;
  logic [FAULT_BITS-1:0] event_next;
  logic [FAULT_BITS-1:0] event_q = '0;

  assign level_rise = level & ~level_seen;

  always_ff @(posedge sys_clk) level_owed <= sys_reset ? (level_owed | level_rise) : '0;

  always_comb begin
    event_next = shot_event | ifm_event | loop_event | sram_event | dac_event |
                 (sys_reset ? '0 : (level_rise | level_owed));
    event_next[F_POWER_UP] = level_seen[F_POWER_UP] & ~sys_reset;
  end

  always_ff @(posedge sys_clk) event_q <= event_next;

  assign fault_event = event_q;

endmodule
