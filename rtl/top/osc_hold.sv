// Power-up hold of one group of osc_clk logic
//
// A short counter on the oscillator clock holds the group after
// configuration, because the reset synchronizers themselves start released.
// Every copy counts the same cycles from configuration, so all copies agree
// in every cycle, and a group with its own copy needs no osc_clk path from
// the others.
module osc_hold (
  input  logic osc_clk,
  input  logic board_reset_n,
  output logic started,
  output logic board_hold
);

  // Configuration loads these initial values. The hold rises one oscillator
  // cycle after configuration, so every reset synchronizer sees a real
  // edge on its asynchronous input even while its own clock is stopped.
  /* verilator lint_off PROCASSINIT */
  logic       power_started = 1'b0;
  logic [5:0] power_count   = '0;
  logic       power_done    = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Kept, or synthesis merges the identical copies back into one
  (* keep *) always_ff @(posedge osc_clk) begin
    power_started <= 1'b1;
    if (power_started && !power_done) begin
      power_count <= power_count + 1'b1;
      power_done  <= &power_count;
    end
  end

  assign started    = power_started;
  assign board_hold = power_started && (!board_reset_n || !power_done);

endmodule
