Clock and reset plan
====================

The core runs from one board oscillator. ``ref_clk`` (125 MHz, LVDS) enters
on the dedicated input of PLL_LR, the PLL in the lower-right corner, and that
PLL makes the DAC edge clock and the three core clocks. The shot link and the
interferometer bring their own forwarded clocks, the PHY brings the RGMII
receive clock, and the on-chip oscillator runs the watchdog and the start-up
logic. Every clock pair is treated as asynchronous, related PLL outputs
included, so data crosses only through the synchronizers listed below.

Clocks
------

============== ========= =================================== ========================================
Clock          MHz       Source                              Used by
============== ========= =================================== ========================================
ref_clk        125       board oscillator, pin AD32          PLL_LR
dac_eclk       250       PLL_LR CLKOP, right ECLKSYNCB       DAC and beam-enable ODDRX2F
dac_sclk       125       CLKDIVF (DIV 2.0) of dac_eclk       DAC link, apply, predictor, capture
loop_clk       93.75     PLL_LR CLKOS                        dispatcher, lanes, manager
sys_clk        125       PLL_LR CLKOS2                       control, register bus, RGMII transmit
sram_clk       150       PLL_LR CLKOS3                       SRAM controller and its pin registers
shot_eclk      250       shot_clk (PCLKT7_1), ECLKSYNCB      shot link IDDRX2F
shot_sclk      125       CLKDIVF of shot_eclk                shot link receiver
ifm_eclk       160       ifm_clk (PCLKT7_0), ECLKSYNCB       interferometer IDDRX2F
ifm_sclk       80        CLKDIVF of ifm_eclk                 interferometer receiver
rgmii_rx_clk   125       rgmii_rxc (PCLKT0_0)                MAC receive
osc_clk        178       OSCG, DIV 2 (155 nominal)           watchdog, power-up hold, gearing start
============== ========= =================================== ========================================

Inside ``fsc_top`` the 150 MHz core clock is the net ``sram_core_clk``,
because the port ``sram_clk`` is the clock pin of the SRAM itself.

OSCG runs from 132 to 178 MHz over its assumed tolerance (155 MHz nominal).
Its logic must work at the fastest of these, so the table gives osc_clk at
178 MHz, and that figure is both its timing constraint and the period
(5.62 ns) that bounds every crossing into it.

PLL_LR
------

The 250 MHz output is the feedback, so the VCO runs at
125 MHz × CLKFB_DIV × CLKOP_DIV / CLKI_DIV = 125 × 2 × 3 / 1 = 750 MHz, inside
the 400 to 800 MHz range of the ECP5 PLL. The other outputs divide the VCO.

========= ===== ========= ======== =======================================
Output    DIV   MHz       CPHASE   Clock
========= ===== ========= ======== =======================================
CLKOP     3     250       2        dac_eclk, feedback
CLKOS     8     93.75     7        loop_clk
CLKOS2    6     125       5        sys_clk
CLKOS3    5     150       4        sram_clk
========= ===== ========= ======== =======================================

The right-side edge clocks take only CLKOP or CLKOS of a corner PLL on their
dedicated route, so the 250 MHz clock must stay on CLKOP. Moving it to
another output would force the edge clock onto fabric routing, which nextpnr
refuses without ``--allow-fabric-eclk``. nextpnr puts the ECLKSYNCB on the
bank 2 site, which drives the edge clocks of bank 2 (beam enable) and bank 3
(DAC link) through its neighbour connection. Every run record shows the route
from CLKOP to the ECLKSYNCB input, which uses only the dedicated wire
``G_JLRCPLL0CLKOP``.

SRAM clock
----------

``sram_clk`` clocks every register of the SRAM interface, the data pins'
input registers included, and an ODDRX1F on it forwards the SRAM clock. The
read data is therefore captured at a fixed point of the ``sram_clk`` cycle
and has no clock or phase setting of its own (*I/O timing budgets*, section
SRAM). An ECP5 I/O cell has one clock net for its input, output and
tristate registers, and only its polarity can be chosen per side, so a
capture clock apart from ``sram_clk`` would take the data pins' write
registers out of their I/O cells.

The ODDRX1F that forwards the SRAM clock keeps its RST tied low. It is not
geared: it runs on ``sram_core_clk`` alone, with no edge clock and no
divider that could come up in another phase, and its two inputs are the
constants 0 and 1, so it holds no data that could leave after a stop. When
``sram_core_clk`` stops with PLL lock, the SRAM clock pin stops with it, and
it toggles again from the first edge after the PLL relocks, while the
controller is still held in ``sram_reset``.

Edge clocks and gearing start-up
--------------------------------

Each 4:1 geared interface has an ECLKSYNCB and a CLKDIVF with DIV 2.0. The
device has two CLKDIVF blocks per side, so the left side is full (shot link
and interferometer) and the right side has one spare.

A CLKDIVF and the IDDRX2F or ODDRX2F cells it serves must start on the same
edge clock cycle, or the 4-bit words come out rotated. ``gddr_sync`` runs the
GDDR synchronization sequence of the specification (section DDR cells and
gearing start-up) on ``osc_clk`` for each interface, 16 oscillator cycles
(about 100 ns) per step:

1. Stop the edge clock (``STOP`` high).
2. Hold the divider and every DDR cell on the edge clock in reset
   (``*_ddr_reset``).
3. Release both while the edge clock is still stopped.
4. Start the edge clock.
5. Report ready, which releases the interface's ``*_sclk`` domain reset.

The sequence stays in step 2 while its hold is asserted, so the cells are
held in reset for as long as the clock is away. ``STOP``, the divider reset,
the cell reset and ready are each a register of their own in ``gddr_sync``,
because every one of them acts asynchronously (ready through the domain's
reset synchronizer), and a decode of a state could glitch. The state is
one-hot, one flip-flop per step, and each control register is loaded with
the same next value as the state flops it follows. So the controls change in
the same oscillator cycle as the state, ``STOP`` is high in steps 1 to 3,
and the divider and cell resets are high exactly in step 2, a whole step
after the clock has stopped and a whole step before it starts. Each next
value is a function of a few flops, two or three LUTs deep, which leaves the
control registers room to sit near their cells at 178 MHz. The step-2 flop
and the resets loaded with it are kept apart in synthesis for that reason.
Ready is the step-5 flop itself. It feeds the far reset synchronizer of its
domain, and *Release run 11* showed that a separate ready register, loaded
like the others, is placed anywhere on the way there, with up to 3.5 ns of
routing on its load path (osc_clk 172.41 and 173.31 MHz on seeds 4 and 2).
As a state flop it has its loads in the sequence and stays with them. In
*Release run 12* no start-up limits osc_clk on any of the four seeds.

Each start-up owns one edge clock, and the rule is per edge clock, not per
bank:

============== ============== ================================================ ==================
Start-up       Edge clock     Cells it resets                                  Restarts on
============== ============== ================================================ ==================
dac_gearing    dac_eclk       15 data and 1 clock ODDRX2F (bank 3), the        PLL_LR unlocked,
                              beam-enable ODDRX2F (bank 2), dac_divider        board_hold
shot_gearing   shot_eclk      16 IDDRX2F, shot_divider                         shot_clk quiet,
                                                                               board_hold
ifm_gearing    ifm_eclk       4 IDDRX2F, ifm_divider                           ifm_clk quiet,
                                                                               board_hold
============== ============== ================================================ ==================

The start-ups sit beside their clock cells at opposite edges of the die,
126 columns apart. A single flop-to-flop hop across the die took 6.75 ns on
seed 3 of *Release run 9* (5.22 ns of it routing), more than the fastest
oscillator's period of 5.62 ns, so no osc_clk path may run between the
groups of oscillator logic. Each
start-up, and the control unit's watchdog, has a power-up hold
(``osc_hold``) and oscillator reset synchronizer of its own, which the
board reset reaches from its pin (section Resets). Inside the start-up the
reset also passes a register copy of its own, so the sequence takes it one
cycle late.

The DAC start-up synchronizes the PLL_LR lock alone, where it used to take
``pll_hold``. The LUT of ``pll_hold`` drives the reset synchronizers of the
PLL domains as well, and the packer puts the first synchronizer flop into
that LUT's slice, on the far side of the die from the start-up. The board
hold still reaches the start-up through its oscillator reset, which sets
its synchronizer from the second oscillator cycle on, so its hold is the
same in every cycle. A simulation check in ``fsc_clocking`` compares it
with a synchronizer of ``pll_hold``.

The beam-enable cell in bank 2 has no divider of its own. It runs on
dac_eclk and dac_sclk like the DAC pairs, so it takes the DAC start-up's
reset. A stop of one link never touches the other link's cells or divider,
though both sit in bank 7.

The DAC start-up also clears the dac_sclk registers that feed D0 to D3 (the
beat, its window and the beam-enable pattern in ``dac_link_gearbox``)
through their asynchronous clear. Without that, the first dac_sclk edge
after a restart would load what those registers held when the clock
stopped. The clear is asserted while the edge clock is stopped and released
before it starts, so no dac_sclk edge comes near either transition and no
recovery or removal check applies to it. nextpnr does not time it, and it
needs no entry among the clock crossings.

The clear alone is not enough when the PLL outputs stop at the loss of lock.
The gearbox's domain reset is a copy registered on dac_sclk, and with no
edge between the loss and the stop that copy still reads 0 on the first
edge after the restart, so the gearbox would load the pattern and a beat of
the held word again. The gearbox therefore also has a restart hold, set
asynchronously by the cell reset and cleared once the copy is seen high,
and it runs on the copy or the hold. The hold is released on a dac_sclk
edge long after the clock has started, inside the domain reset.

The link start-ups also watch their own divided clocks, because the
forwarded clocks come from the far end and can stop and return at any time.
``clock_activity`` toggles a flop on ``shot_sclk`` (or ``ifm_sclk``) and
brings the toggle into ``osc_clk``. When no change has been seen for 64
oscillator cycles (360 to 485 ns over the oscillator's range), the start-up
stops the edge clock, resets the cells and the divider and drops ready,
which resets the link domain. A stopped clock can only be seen through its
own edge clock, so the start-up then probes: it runs the sequence and opens
the edge clock for 64 cycles, and repeats while nothing arrives. When the
clock is seen again, the start-up runs the whole sequence once more with the
clock present and only then reports ready. From the clock's return the
domain leaves reset within about 1.1 us at the slowest oscillator, and the
receiver then trains as after any reset. The DAC start-up does not watch
its clock, because PLL lock already covers it.

Timing constraints
------------------

nextpnr 0.11 takes the four board clocks from ``FREQUENCY PORT`` lines of the
LPF (``ref_clk``, ``shot_clk``, ``ifm_clk``, ``rgmii_rxc``) and ``osc_clk``
from a ``FREQUENCY NET`` line, because OSCG carries no frequency that nextpnr
reads. The oscillator is constrained at 178 MHz, the top of its range, and
``flow/report.py`` judges it against the same figure. Every PLL output, edge
clock and divided clock is then derived by nextpnr from the primitive
parameters, which its log states as "Derived frequency constraint" for each
net. No Python constraint script is needed.
nextpnr's ``set_false_path`` has no effect, and it reports paths between
clocks without constraining them. Its report keeps only the worst path of
each clock pair, and for many pairs that path is a reset assertion, so
``flow/report.py`` shows the pairs for reference and the crossings are
checked one by one in the routed delays (section Clock crossings).

Resets
------

Each domain has one synchronous, active-high reset from ``reset_sync``,
which asserts at once and releases on the third edge of its own clock.
After configuration every flip-flop starts at zero, which would leave the
synchronizers released, so a 64-cycle counter on ``osc_clk`` holds all
domains for about 0.4 µs first (``board_hold``). Its initial values come from
the bitstream.

================ =============== ============================================
Reset            Clock           Asserted while
================ =============== ============================================
loop_reset       loop_clk        board_hold, or PLL_LR unlocked
sram_reset       sram_core_clk   board_hold, or PLL_LR unlocked
dac_reset        dac_sclk        board_hold, PLL_LR unlocked, or DAC gearing
                                 not started
sys_reset        sys_clk         board_hold, or PLL_LR unlocked
shot_reset       shot_sclk       board_hold, or shot gearing not started
                                 (shot_clk quiet or restarting)
ifm_reset        ifm_sclk        board_hold, or interferometer gearing not
                                 started (ifm_clk quiet or restarting)
osc_reset and    osc_clk         board_hold (each group's own copy)
its copies
rgmii_rx_reset   rgmii_rx_clk    sys_reset or PHY reset (inside the control
                                 unit)
dac_ddr_reset    none            DAC gearing in step 2 (asynchronous)
shot_ddr_reset   none            shot gearing in step 2 (asynchronous)
ifm_ddr_reset    none            interferometer gearing in step 2
                                 (asynchronous)
================ =============== ============================================

The three DDR cell resets come from ``osc_clk`` registers but act only while
their edge clock is stopped, so they belong to no clock domain.

``board_hold`` is the power-up counter or a low ``board_reset_n``. A loss of
PLL lock therefore resets the loop, SRAM, DAC and sys domains together, as
the specification requires, and the fault latch comes out of that reset in
the faulted state.

The osc_clk logic has five copies of the power-up counter and its hold: one
for the domain resets in ``fsc_resets``, one for each start-up and one for
the watchdog (``osc_reset``). Each copy feeds its own ``reset_sync``, and
the copies are kept in synthesis, which would otherwise merge them into
one. They count the same oscillator cycles from configuration, so their
holds agree in every cycle, which a simulation check in ``fsc_clocking``
compares. The board reset pin reaches every copy directly. It is
asynchronous, so the copies' synchronizers can leave reset one oscillator
cycle apart after a board reset, which none of the groups can tell from a
longer reset because no signal passes between them in osc_clk.

The hold rises one oscillator cycle after configuration rather than being
high from the start. Every reset synchronizer then sees a rising edge on its
asynchronous input and asserts, even in a domain whose clock has not started
yet. Without that edge a synchronizer whose clock is stopped would keep its
configuration value (released) until its clock arrived.

Synthesis folds synchronous resets into the LUT logic, so a domain reset is
an ordinary net with thousands of loads. To keep it local, ``reset_fanout``
gives every unit of the loop, DAC, sys and SRAM domains its own register copy
of the domain reset, which the placer puts beside the unit. A copy follows
the domain reset one cycle later in both directions, which no unit can tell
from a longer reset. The glue logic in ``fsc_top`` uses the domain reset
directly. The ``job_start`` pulse out of its handshake into loop_clk gets the
same treatment, one copy each for the dispatcher, the four lanes, the manager,
the reorder unit and the read side of the shot FIFO, because every one of them
gates its ready outputs with it in the cycle of the pulse. The dispatcher's
copy and the shot FIFO's come from the same edge, so the dispatcher refuses
records in the cycle in which the FIFO empties its output buffer and finds it
empty afterwards. The manager takes a second copy of both, used
only in its segment-1 request ready, because with one copy the LUT that
gates that ready was placed beside the manager's reset register and its
output crossed the die into the request logic (*Release run 5*). The
control unit takes two sys_clk copies, one
for the flash updater, which is placed beside the configuration pins at the
bottom edge, and one for the rest of the unit at the top. The capture unit
and the link state unit take one each. Inside the unit
the UDP engine, which sits by the SRAM host port at the bottom, takes one
more register of its copy (see the control page). With a single copy,
seed 4 of full-size run 12 missed sys_clk by 0.73 ns on a path from the copy
at the top through the updater's state logic.

The shot link receiver takes ``shot_reset`` itself and makes one register
copy per block (aligner, parser, FIFO write side and hold), as described on
the links page. Apart from the copies, only the hold output sees the domain
reset directly. The I/O cell gearboxes take ``shot_ddr_reset`` instead.

The SRAM controller is the exception to local copies inside a unit. Its pin
registers must go idle in the cycle after its ``sram_reset`` port rises, so
the grant, the pin registers, the read pipeline and the ready terms all use
the port reset, which is the controller's own copy from ``reset_fanout``.
The two host crossing FIFOs take a further register of it, because their
sys_clk-side synchronizers sit with the control unit and would otherwise pull
the copy away from the grant logic. ``host_take`` is gated by the port reset,
so the later FIFO reset opens nothing early. The host's requests wait in a
head buffer in front of the request FIFO, so the control unit's engine sees
a registered ready rather than the FIFO's full flag at the bottom of the die.
The buffer and the host port readies take the SRAM reset through a
``reset_sync`` of their own in sys_clk, like the FIFO's write side, so the
port takes nothing while the controller is in reset and the buffer is
emptied together with the FIFO.

In both units no reset reaches a wide enable through a long net. In the shot
FIFO the flush request is a register of the domain reset, of the loop
reset seen in shot_sclk and of the job start's flush request, and the grant's address and data registers in the
SRAM controller are loaded without the reset term, since ``grant_valid`` is
cleared by it. The manager's words reach the controller through a head
buffer, so ``piece_req_ready``, which carries the controller's reset, ends
in the buffer's head, and the manager's word registers take their enable
from the buffer's registered room. Seeds 1 of full-size run 12 and 4 of
full-size run 13 missed sram_core_clk (146.37 and 147.65 MHz) on the path
from the word registers through the grant back into their enable. Every crossing FIFO builds its side resets from its own
``reset_sync`` blocks, which are kept in synthesis. Otherwise the
synchronizers of FIFOs with the same two resets (the four crossings of the
pending manager, for example) are merged into one flop whose output spans
all of them.

Start-up check
--------------

``make top-reset-sim`` runs ``fsc_clocking`` in Icarus (four-state) on the
primitive models of ``tests/sim_models``. It checks that every domain reset
is asserted and known from the first oscillator cycle while the board holds
reset, that all domains leave reset and every clock toggles, that stopping
``ref_clk`` resets exactly the PLL_LR domains and holds the DAC cells in
reset, that they come back after the PLL relocks, that a stop of
``shot_clk`` resets the shot link's cells and domain while the
interferometer's cell reset and domain reset stay low and its clocks run,
the same the other way round, that each link leaves reset once its clock is
back, and that ``board_reset_n`` resets every domain. In every cycle it
checks that each DDR cell reset falls only with its ``STOP`` high, at least
20 ns after its edge clock's last edge, and that the edge clock starts again
only after both have fallen. A second run with the board reset stuck must
fail, and does. The check was seen to fail on a scratch ``gddr_sync`` that
kept the cell reset high into step 4 (50 failures) and on a scratch
``fsc_clocking`` that gave the interferometer start-up the shot link's
activity (3 failures).

Two simulation checks in the RTL run wherever the start-ups are simulated.
``fsc_clocking`` compares every copy of the power-up hold with the domain
resets' one in every cycle. ``gddr_sync`` reads the ends of its steps from
two registered flags (``at_last`` and ``at_quiet``) instead of comparing
its count in the sequence, and checks in every cycle that each flag equals
its compare. That check was seen to fail (at count 14) with the ``at_last``
term off by one. It also checks in every cycle that exactly one state flop is
set, which was seen to fail in ``gearing_smoke`` on a scratch ``gddr_sync``
that kept step 1 set after it ended.

``make equiv-retimed`` proves the one-hot ``gddr_sync`` equal at all four
outputs, in every cycle from configuration on, to the binary-coded one of
970ed68 that *Release run 10* placed, in the unwatched form of the DAC link
and the watched form of the input links (``flow/equiv/gddr_sync_pair.sv``,
abc pdr). Its planted fault, ``STOP`` dropped for the last cycle of step 3,
fails the proof.

``make links-smoke`` runs ``gearing_smoke``, which puts the DAC start-up,
``dac_link_tx`` and the cell models together, and stops the DAC clock at each
of the four bit positions of a beat, once with the PLL output frozen (a
reference stop) and once with it running on (a loss of lock). It checks that
``beam_enable_p`` has no rising edge from the stop (40 ns after it when the
PLL output runs on) until training has ended, that every pin is low while
the start-up holds, and that every pair and the beam-enable pin send only
zeros for the first 40 ns after the clock restarts. It also stops a link's
forwarded clock and checks that the IDDRX2F word is clear while the cell
reset is high and that the start-up is ready again once the clock is back.

Oscillator logic out of context
-------------------------------

``make osc-ooc`` synthesizes every unit on osc_clk together (the reset
block, the activity detectors, the three start-ups, the watchdog and the
boot confirm, wired as in ``fsc_clocking`` and the control unit by
``rtl/top/ooc/osc_ooc_top.sv``) and places and routes it on seeds 1 to 3
with osc_clk at 237.3 MHz, a third above 178 MHz. An out-of-context run has
no pads, so its pre-pack script (``flow/ooc/osc_ooc.py``) confines the
flip-flops of the link start-ups to a window beside the left ECLKSYNCB and
CLKDIVF sites (X0/Y46), those of the DAC start-up beside the right ones
(X126/Y46), and the watchdog's to the right edge where the full design
places it. Paths between the edges are then as long as at full size. The
check passes when seed 1 and at least one other seed meet every clock.
The boot confirm is not confined. At full size its timer enable is one LUT
placed with the 37-bit timer, up to 29 columns from the two flags whose
enables it also drives, and that limits osc_clk on seeds 1 and 2 of
*Release run 12* (183.76 and 168.61 MHz), a path the out-of-context run
does not show.

Clock crossings
---------------

Every crossing uses a block from ``rtl/common``, the fault crossing of the
supervisor, or a Gray-coded count with a two-flop synchronizer per bit. The
table lists each one with the netlist names of its first flops in the
destination domain (or, for a flop that synthesis names after another net,
of its launch flop) and the bound that its routed delay must meet.
The manager's response FIFO registers its full flag (``READY_STAGE``), so
its read pointer passes a third plain flop on the sram_clk side after the
two synchronizer stages. The flag is worked out from the second stage, and
the crossing and its first flops are those of every other ``async_fifo``.

============================== ==================== ==================== ============================ ====================================================== ==============
Signal                         From                 To                   Synchronizer                 First flops                                            Bound
============================== ==================== ==================== ============================ ====================================================== ==============
shot FIFO commit pointer       shot_sclk            loop_clk             sync_bit per Gray bit        ``shot_link.core.fifo.g_published_sync*``              skew
shot FIFO read pointer         loop_clk             shot_sclk            sync_bit per Gray bit        ``shot_link.core.fifo.g_read_sync*``                   skew
shot FIFO flush and reset      shot_sclk, loop_clk  loop_clk, shot_sclk  sync_bit                     ``shot_link.core.fifo.wr_flush_sync*``                 period
                                                                                                      ``shot_link.core.fifo.rd_flush_sync*``
                                                                                                      ``shot_link.core.fifo.loop_reset_sync*``
shot FIFO job flush            loop_clk, shot_sclk  shot_sclk, loop_clk  sync_bit                     ``shot_link.core.fifo.job_flush_sync*``                period
                                                                                                      ``shot_link.core.fifo.job_flush_ack_sync*``
interferometer samples         ifm_sclk, dac_sclk   dac_sclk, ifm_sclk   async_fifo                   ``ifm_receiver.core.crossing.*``                       skew
frame error                    ifm_sclk             dac_sclk             pulse_sync                   ``ifm_receiver.core.error_sync.*``                     unused
link toggle                    ifm_sclk             dac_sclk             sync_bit                     ``ifm_receiver.core.toggle_sync.*``                    period
interferometer reset           ifm_sclk             dac_sclk             reset_sync then sync_bit     ``ifm_receiver.core.reset_catch.*``                    period
                                                                                                      ``ifm_receiver.core.reset_sync_in_dac.*``
lane words                     loop_clk, dac_sclk   dac_sclk, loop_clk   async_fifo per lane          ``apply.reorder.g_lane*.crossing.*``                   skew
dispatch order                 loop_clk, dac_sclk   dac_sclk, loop_clk   async_fifo                   ``apply.reorder.order_queue.*``                        skew
reorder resets                 loop_clk, dac_sclk   dac_sclk, loop_clk   reset_sync                   ``apply.reorder.loop_reset_to_dac.*``                  period
                                                                                                      ``apply.reorder.dac_reset_to_loop.*``
                                                                                                      ``apply.reorder.order_head.*``
beam kill and request          osc_clk, sys_clk     dac_sclk             sync_bit                     ``dac_link.gearbox.kill_sync.*``                       period
                                                                                                      ``dac_link.gearbox.request_sync.*``
configuration to the loop      sys_clk, loop_clk    loop_clk, sys_clk    cfg_sync                     ``cfg_to_loop.*``                                      period
configuration to the DAC side  sys_clk, dac_sclk    dac_sclk, sys_clk    cfg_sync                     ``cfg_to_dac.*``                                       period
job start                      sys_clk              loop_clk             pulse_sync                   ``job_start_to_loop.*``                                period
table switch                   sys_clk, loop_clk    loop_clk, sys_clk    cfg_sync                     ``switch_to_loop.*``                                   period
board status                   shot_sclk, dac_sclk  sys_clk              sync_bit                     ``status_shot.*`` ``status_ifm.*`` ``status_fault.*``  period
                                                                                                      ``status_shot_down.*`` ``status_dac_down.*``
RGMII frames                   rgmii_rx_clk,        sys_clk,             async_fifo                   ``control_unit.rx_fifo.*``                             skew
                               sys_clk              rgmii_rx_clk
dropped frame                  rgmii_rx_clk         sys_clk              pulse_sync                   ``control_unit.drop_sync.*``                           period
fault pulses                   shot_sclk, loop_clk, sys_clk              fault_crossing               ``control_unit.fault_supervisor.cross_*``              period
                               sram_clk, dac_sclk
domain reset flags             loop_clk, sram_clk,  sys_clk              sync_bit                     ``control_unit.fault_supervisor.sync_*_reset.*``       period
                               dac_sclk
clock fault                    osc_clk              sys_clk              sync_bit                     ``control_unit.fault_supervisor.sync_clock_fault.*``   period
link clock activity            shot_sclk, ifm_sclk  osc_clk              sync_bit                     ``clock_reset.shot_activity.sync_toggle.*``            period
                                                                                                      ``clock_reset.ifm_activity.sync_toggle.*``
DDR cell resets                osc_clk              dac_sclk, dac_eclk,  none (changes only           ``dac_link.gearbox.*``                                 period
                                                    shot_sclk,           while the clock is           ``dac_link.g_pair*`` ``dac_link.clock_forward*``
                                                    shot_eclk,           stopped)                     ``dac_link.beam_serializer*``
                                                    ifm_sclk, ifm_eclk                                ``shot_link.g_pair*`` ``ifm_receiver.g_pair*``
                                                                                                      ``dac_data*$tr_io$IOL`` ``dac_clk$tr_io$IOL``
                                                                                                      ``beam_enable$tr_io$IOL`` ``shot_data*$tr_io$IOL``
                                                                                                      ``ifm_data*$tr_io$IOL``
                                                                                                      ``link_state.g_pattern_sync*sync_pattern.d_TRELLIS*``
fault latched                  sys_clk              dac_sclk             sync_bit                     ``control_unit.fault_to_dac.*``                        period
watchdog beats                 sys_clk, dac_sclk    osc_clk              sync_bit                     ``control_unit.clock_watchdog.sync_sys_beat.*``        period
                                                                                                      ``control_unit.clock_watchdog.sync_dac_beat.*``
boot confirm request           sys_clk              osc_clk              sync_bit                     ``control_unit.boot.sync_confirm.*``                   period
updater reconfiguration        sys_clk              osc_clk              sync_bit                     ``control_unit.boot.sync_reconfigure.*``               period
boot confirmed and time-out    osc_clk              sys_clk              sync_bit                     ``control_unit.boot.sync_confirmed.*``                 period
                                                                                                      ``control_unit.boot.sync_timed_out.*``
ring high-water mark           loop_clk             sys_clk              sync_bit per Gray bit        ``control_unit.g_ring_sync*``                          skew
capture arm                    sys_clk              dac_sclk             pulse_sync                   ``capture_unit.arm_sync.*``                            period
capture mode and length        sys_clk              dac_sclk             static while the arm crosses ``capture_unit.window_state*``                         period
                                                                                                      ``capture_unit.window_done*``
                                                                                                      ``capture_unit.captured*``
capture busy and done          dac_sclk             sys_clk              sync_bit                     ``capture_unit.sync_busy.*``                           period
                                                                                                      ``capture_unit.sync_done.*``
capture count read-back        dac_sclk             sys_clk              static after done            ``capture_unit.reg_rdata*``                            period
output counters                dac_sclk             sys_clk              sync_bit per Gray bit        ``capture_unit.g_gray_sync*``                          skew
link event counts              shot_sclk, ifm_sclk, sys_clk              sync_bit per Gray bit        ``link_state.g_count*``                                skew
                               dac_sclk
link states and domain resets  shot_sclk, ifm_sclk, sys_clk              sync_bit                     ``link_state.sync_*_down.*``                           period
                               dac_sclk                                                               ``link_state.sync_shot_locked.*``
                                                                                                      ``link_state.sync_ifm_aligned.*``
                                                                                                      ``link_state.sync_ifm_flowing.*``
                                                                                                      ``link_state.sync_dac_running.*``
                                                                                                      ``link_state.sync_beam_*``
                                                                                                      ``link_state.g_pattern_sync*``
stage age toggle               dac_sclk             sys_clk              sync_bit                     ``link_state.sync_snapshot.*``                         period
stage age acknowledge          sys_clk              dac_sclk             sync_bit                     ``link_state.sync_snapshot_taken.*``                   period
stage age snapshot             dac_sclk             sys_clk              static while the toggle      ``link_state.age_taken*``                              period
                                                                         crosses                      ``link_state.peak_taken*``
SRAM requests and responses    loop_clk, sram_clk   sram_clk, loop_clk   async_fifo (four)            ``manager.request_fifo.*`` ``manager.response_fifo.*`` skew
                                                                                                      ``manager.table_request_fifo.*``
                                                                                                      ``manager.table_response_fifo.*``
SRAM domain reset              sram_clk             loop_clk             sync_bit                     ``manager.sram_reset_sync.*``                          period
host table writes, read-back   sys_clk, sram_clk    sram_clk, sys_clk    async_fifo (two)             ``sram_controller.host_request_fifo.*``                skew
                                                                                                      ``sram_controller.host_response_fifo.*``
domain resets                  any                  loop_clk, sram_clk,  reset_sync                   ``clock_reset.*`` ``control_unit.rgmii_reset_sync.*``  period
                                                    dac_sclk, sys_clk,                                ``control_unit.phy_count*``
                                                                                                      ``sram_controller.host_reset_sync.*``
                                                                                                      ``sram_controller.host_buffer.*``
                                                                                                      ``sram_controller.host_reads_out*``
                                                                                                      ``control_unit.drop_sync.src_reset*``
                                                    shot_sclk, ifm_sclk,
                                                    rgmii_rx_clk
============================== ==================== ==================== ============================ ====================================================== ==============

The DDR cell resets are no synchronizer. Each comes from a register of its
start-up in osc_clk and reaches the asynchronous clear of the DAC gearbox's
beat, window and pattern flops and the ``RST`` of the DDR cells, and it
changes only while the destination clocks are stopped. Its real bound is one
start-up step (16 cycles of the fastest oscillator, 90 ns), and the row
holds it to the stricter period rule like the other asynchronous resets.
Synthesis names the window flops after the gearbox's rotation logic, so the
row names the whole gearbox. In the routed design nextpnr packs each DDR cell
into the I/O logic of its pin and names it after the pin (``dac_data[3]$tr_io$IOL``),
so the row also lists those names. Without them every seed of *Full-size run
20* failed the crossing check on 148 such paths. Synthesis can also name the gearbox's
pattern register after the net it drives, the input of a link state
synchronizer (``link_state.g_pattern_sync[2].sync_pattern.d`` on seed 1 of
*Full-size run 24*), so the row lists that name as well. The kill and request synchronizers of the
gearbox match their own row first.

The link state unit adds four rows. Its Gray counts come from three clocks,
and each count is its own bus under the skew rule, so the bound is the
shorter of the link's period and sys_clk's (8.00 ns for the shot link and
the DAC link, against 12.50 ns of ifm_sclk). The link states, the domain
resets and the stage-age toggle and acknowledge are single bits under the
period rule. The stage-age snapshot is a word that stays still from the
toggle that announces it until sys_clk has returned that toggle, and the
sys_clk side loads it only after the toggle has passed two flops, so like
the capture count read-back it only needs the period rule.

Synthesis can name a synchronizer's last flop after the logic it drives,
so a row can list a pattern outside the synchronizer. The last stage of
``loop_reset_to_dac`` is named ``apply.reorder.order_head.reset_*`` after
the head buffer of the dispatch order, and *Release run 3* found its
asynchronous set under that name. In the same way the last stage of
``control_unit.rgmii_reset_sync`` can be named
``control_unit.drop_sync.src_reset*`` after the pulse synchronizer that it
resets (seed 2 of *Full-size run 18*).

The bounds are these, and ``make seeds`` and ``make full-top`` check each
routed path against its bound on every seed they route
(``flow/crossings.py``). The check fails on a listed crossing that it cannot
find, on a crossing that no row lists or that arrives from or into another
clock than its row gives, and on any missing input. ``make timing-selftest``
(in ``make test``) runs it on the small cases ``tests/cases/timing_*``, which
hold an unlisted crossing, a Gray bit beyond its skew bound, an SRAM read
capture left on a second clock and a listed crossing that is missing, and
passes only when each of them fails.

============== ==============================================================================
Bound          Rule
============== ==============================================================================
skew           Within one Gray-coded bus, the latest bit arrives less than the shorter of the
               two clock periods after the earliest, and every path is shorter than one
               destination period. The other flops of a FIFO (its side resets) take the
               period rule.
period         Every path into the first flop is shorter than one destination period.
unused         Synthesis removes the synchronizer because its output drives nothing, so no
               routed path may exist.
============== ==============================================================================

The skew rule is what keeps a Gray pointer safe. One bit changes per source
cycle, so while the bits arrive within one source period the destination
never sees two changes in flight and reads either the old or the new value.
We take the shorter of the two periods because the source is sometimes the
faster clock (shot_sclk at 125 MHz into loop_clk at 93.75 MHz).
The period rule is looser than it need be for a two-flop synchronizer, whose
first flop only has to resolve, but it keeps every crossing path short
enough that a level or toggle arrives within one destination cycle, which
the handshakes of ``cfg_sync`` and ``pulse_sync`` count on. For the
quasi-static words (capture mode, length and count) it also holds the word
stable long before the pulse or status bit that announces it has passed its
two flops.

The delays come from nextpnr's own model of the routed design, written as an
SDF file (``--sdf``) from the routed netlist. That model has no insertion
delay for the global and edge clock trees (every clock pin has 0 ps), so a
path's delay runs from the launching flop's clock pin to the capturing flop's
data pin. Hold is not checked, because a synchronizer does not need it.

A few inputs of the synchronizers come from no flop at all, so no routed
path exists to bound. They are listed here so that every synchronizer of the
RTL appears once.

============================ ============== ========================================================================================
Input                        To             Synchronizers
============================ ============== ========================================================================================
PLL_LR lock                  sys_clk,       ``status_pll`` ``sync_pll_locked`` ``sync_locked``
                             osc_clk
PLL lock, gearing ready      each domain    ``loop_sync`` ``sram_sync`` ``dac_sync`` ``sys_sync`` ``shot_sync`` ``ifm_sync`` (``fsc_resets``)
board reset, power-up hold   osc_clk        ``dac_osc_sync`` ``shot_osc_sync`` ``ifm_osc_sync`` ``control_osc_sync`` (``fsc_clocking``)
gearing hold                 osc_clk        ``sync_hold`` (``gddr_sync``)
PHY interrupt pin            sys_clk        ``sync_phy_int`` (``control``)
MDIO read data pin           sys_clk        ``sync_mdio`` (``mdio_master``)
============================ ============== ========================================================================================

The table switch carries its bank and first stripe in the same ``cfg_sync``
word as a toggle bit, so the loop side sees the event and its fields in one
cycle. Two switches must be at least one ``cfg_sync`` handshake apart (a few
sys_clk and loop_clk cycles), which the host's register writes always are.
After a reset of the loop domain alone, the last switch is delivered once
more, so the dispatcher comes out of reset with the bank rule it had.

Routed results
~~~~~~~~~~~~~~

Full-size run 7 (commit d8c81d1) was checked on all four seeds. Every listed
crossing is found and within its bound except one. The fault crossing of
the interferometer (``cross_ifm`` in the supervisor) ran its source side on
ifm_sclk, but the interferometer raises its faults in dac_sclk (the link
monitor of ``ifm_rx_core``), so the two fault pulse flops in dac_sclk fed 9
inputs of ifm_sclk flops with no synchronizer (2.62 ns worst on seed 1). A
fault pulse of one dac_sclk cycle could be missed there, and with the
interferometer clock stopped, the link fault that reports it waited in a
crossing whose clock had stopped. The crossing now runs its source side on
dac_sclk, which the next full-size run must confirm.

==== ================= ============================ ============================ ==============
Seed Largest Gray skew Longest crossing path        Smallest margin to a bound   SRAM read data
==== ================= ============================ ============================ ==============
1    0.69 ns (RGMII    5.51 ns (dispatch order      1.89 ns (domain reset into   1.38 ns
     frames)           into dac_sclk)               sram_clk)
2    0.67 ns (lane     5.88 ns (interferometer      2.12 ns (interferometer      1.38 ns
     words)            samples into dac_sclk)       samples into dac_sclk)
3    0.76 ns (lane     6.70 ns (dispatch order      1.30 ns (dispatch order      1.38 ns
     words)            into dac_sclk)               into dac_sclk)
4    0.63 ns (dispatch 7.36 ns (dispatch order      0.64 ns (dispatch order      1.38 ns
     order)            into dac_sclk)               into dac_sclk)
==== ================= ============================ ============================ ==============

Run 7 still captured the SRAM read data on a second PLL's clock, and its
column is that transfer into sram_clk against a bound of 6.17 ns. The
capture is now on sram_clk, so that crossing no longer exists. The longest
path of every seed is the assertion of a FIFO's read-side reset, from the other
domain's reset through the FIFO's reset OR into its ``reset_sync`` in
dac_sclk (the dispatch order FIFO on seeds 1, 3 and 4, the interferometer
FIFO on seed 2). An asynchronous assertion needs no bound to work, but it is
held to the period rule like the rest, and on seed 4 it leaves 0.64 ns.

The check also showed that nextpnr times every MULT18X18D against its CLK0
pin, while the packer shares the four clock pins between neighbouring
multipliers. In run 7 the apply stage's multipliers (dac_sclk, on CLK2) sit
beside lane multipliers whose CLK0 is loop_clk, so nextpnr reports their
paths as loop_clk and dac_sclk crossings and leaves them out of both
clocks' Fmax. ``flow/crossings.py`` times each multiplier register on the
clock that its ``REG_*_CLK`` parameter names, and finds no crossing there.

``make crossing-list`` (in ``make test``) reads the RTL for every instance of
``async_fifo``, ``sync_bit``, ``pulse_sync``, ``cfg_sync``,
``fault_crossing`` and ``reset_sync`` outside the blocks that contain them,
and fails when one is named in neither table or when a synchronizer row
names no instance.
