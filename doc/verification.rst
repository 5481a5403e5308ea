Verification plan
=================

The corrector is verified at two levels. Every unit has its own testbench,
and the whole image is run by one self-checking top-level testbench that
drives the real pins of ``fsc_top`` and compares the DAC words at the pins
with the reference model (see *Reference model*). The reference model
judges every run, so a case file is all a test needs: ``fsc_model`` turns it
into the shot link stream, the SRAM table image, the interferometer frames
and the expected DAC words, and the testbench plays the first three into
the pins and checks the fourth.

Top-level testbench
-------------------

``tests/tb/top/tb_top.sv`` instantiates ``fsc_top`` with the ECP5 models of
``tests/sim_models`` and the board models below. A run goes as follows:

1. The SRAM model is preloaded from ``tables.hex``, the shot sender from
   ``shots.hex`` and the interferometer sender from ``ifm.hex``.
2. ``board_reset_n`` is released after 1 µs. The testbench waits for the
   sys, loop and DAC domains to leave reset, reads ID, and confirms the
   image as a host does: a VERSION read, a flash READ of the page at 0 and
   the key in BOOT_CONFIRM (through ``rgmii_host`` in the network cases).
   The build shortens the boot time-out to 2^17 osc_clk cycles (846 µs),
   and the confirm ends by 192 µs in every CI case.
3. The registers are set from the case (``PITCH``, ``MARGIN``, ``COLUMNS``,
   ``TABLE_COUNT``, ``DEFL_MIN``, ``DEFL_MAX``). The host recovery of the
   control page follows: job start, fault clear and a read of ``FAULT``,
   repeated every 5 µs until ``FAULT`` reads zero (the start-up faults of
   the clocks and links keep arriving for a few microseconds). Each ``BANK``
   line of the case becomes a ``TABLE_SWITCH`` write, and then the beam
   enable request is written.
4. Once the shot link is locked and the DAC receiver has aligned, the shot
   sender starts the packets.
5. When the sender is done and no DAC word has arrived for 20 µs, the words
   are compared and the final checks run.

Every run ends with its simulated time and one line, ``tb_top CASE: PASS,
...`` or ``tb_top CASE: FAIL, ...``, and a failing run exits non-zero through
``$fatal``. A missing or empty input file, an unparsed line of
``expected.hex``, an unknown directive and a time-out (3 ms by default) all
fail the run.

Comparison
~~~~~~~~~~

The rule is the one of the reference model page, with the spurious-blank
check added:

* Without fault markers every word must equal ``expected.hex`` and the word
  count must match exactly.
* Before the first marker a word must match or be BLANK. A BLANK is accepted
  only if the DAC domain's ``fault_latched`` was seen high before the word
  reached the receiver.
* Once a BLANK has appeared, and from the first marker on, every word must
  be BLANK. The number of words after the first marker is not compared.
* A fault that the testbench injects at the pins (a domain reset, a clock
  stop, stopped frames) counts as a marker at the time of the event plus
  1 µs, the allowance for the fault latch. For stopped interferometer
  frames the 2 µs age limit is added. A beam request withdrawn during a job
  counts from the first SHOT or SUBFIELD word handed to the link 32 ns or
  more after the sys_clk edge that takes the write, plus 120 ns (see
  ``beam_off`` below). A word is placed against this time
  by its handshake at the DAC link (``tx_valid`` and ``tx_ready``), not by
  its arrival, because a stopped clock freezes the serializer and a word
  handed over before the stop only reaches the receiver after the clock
  returns.
* A word that matches no handshake is a cut or changed word. A DAC domain
  reset alone never cuts one, but a stopped link clock freezes the
  serializer in mid-word (*Reorder, stage-error apply and DAC link*,
  section Cut words). Such a word is accepted only where the receiver rules
  of that section drop it, that is when it completes after a pause of
  ``dac_clk`` longer than 4 ns or after a kind-0 word other than IDLE, and
  before the receiver has found the training sequence again (16 IDLE words
  at its alignment, or a new alignment), and only if the beam-enable pattern
  has stopped. Every other such word fails. The run reports how many there
  were and, for a cut word, when its first bit left against the pattern's
  last rising edge.
* At the end every marker's fault bit, and the bit of an injected fault,
  must be set in ``FAULT``. The beam-enable pair must have stopped toggling
  after a fault, and must still toggle at the end of a clean run.
* The SRAM model must report no contention, illegal control or unknown
  write data, and the shot sender must not have sent more than 128 records
  under hold per hold edge.

Temporary setup paths
~~~~~~~~~~~~~~~~~~~~~

Two shortcuts stand in for the host until the Ethernet path is verified at
the top level. Both are temporary.

* Registers are written by ``backdoor_write``, which forces the register
  bus inside the control unit (``bus_write``, ``bus_address``,
  ``bus_wdata``) for one sys_clk cycle, so the register file's own write
  path and its outcome rules still apply. Reads use ``bus_read`` the same
  way. The strobes are variables of the protocol engine, and a released
  variable keeps its forced value until its driver assigns it again, so the
  strobe is forced low for one more cycle before the release. Without that
  step every register was written a second time with zero. A case with
  ``#tb network`` uses the RGMII host model instead.
* The tables are preloaded into the SRAM model instead of being written
  with ``TABLE_WRITE`` requests.

Simulation settings
~~~~~~~~~~~~~~~~~~~

``fsc_top`` has parameters for the shot link training (``SHOT_OBSERVE_BEATS``),
the DAC link training (``DAC_TRAIN_FRAMES``) and the PHY reset
(``PHY_RESET_CYCLES``), with the production values as defaults. The testbench
sets 4 observed beats, 64 training frames and 256 cycles, as the link
testbenches do, so the shot link locks after about 259 µs of simulated
time instead of 1.25 ms.

The SRAM sits behind the board timing of the capture budget. Address,
control, write data and the forwarded SRAM clock reach the part 4.35 ns
after their launch (3.75 ns clock to output and 0.6 ns of trace), and read
data takes 0.6 ns back. The delays are queued transport delays
(``transport_delay``), because our Verilator version takes the right-hand
side of an intra-assignment delay when it fires, which loses a clock whose
half period is shorter than the delay. The DELAYF and DELAYG models and
the shot sender's per-pair skew queue their edges in the same way. A DELAYF
written with an intra-assignment delay gave the bit of the next UI whenever
its delay was longer than the UI, and the skew, an intra-assignment delay on
one bit of ``shot_data``, had no effect at all (*Top-level long runs, run
4*). At the FPGA pads the read data is
driven at supply strength. The FPGA drives its own pads without a
clock-to-output delay in simulation, so a write granted right behind a read
would otherwise overwrite the read word before its capture edge. Real
contention is still counted by the SRAM model on the far side of the traces.

With ``+trace`` the Verilator build prints every handshake between the units
in ``fsc_top`` (shot FIFO, dispatcher, lanes, manager, SRAM accesses and
responses, reorder and apply, DAC link), the loop and DAC fault pulses and
the RGMII receive path, which is how the runs below were debugged.

Case file values are split into words by the testbench itself, because
``$sscanf`` in Verilator returns -1 for a line with fewer fields than its
format, and negative values are converted by hand, because ``atoi`` in
Icarus returns zero for them.

Board models
------------

All models are in ``tests/tb/models`` and use a 1 ps time unit. Settings are
variables of the model instance, written by the testbench before power-up.

============================== ===============================================
Model                          Behaviour
============================== ===============================================
``ref_clock``                  125 MHz oscillator, ``ppm`` offset plus a
                               sinusoidal wander (``wander_ppm`` over
                               ``wander_period_ps``), stopped by ``running``
``shot_link_sender``           16 data pairs and a 250 MHz forwarded clock at
                               500 Mb/s with the line mapping of the links page
                               (``line_bit``), IDLE records while idle or held,
                               whole packets only, sequence numbers running on
                               across restarts (the CRC record is patched by
                               the change, so an injected CRC fault stays),
                               per-pair skew ``skew_ps``, own drifting clock;
                               ``clock_running`` stops its clock and data
                               between two UIs
``ifm_sender``                 4 data pairs and a 160 MHz clock, frames of
                               ``ifm.hex`` replayed in a loop, data centred on
                               the clock, ``clock_running`` and
                               ``frames_running`` stop the clock or the frames
``dac_link_receiver``          15 pairs sampled half a UI after every
                               ``dac_clk`` edge, 64 alignment hypotheses (UI
                               phase of the beat and word start among 16
                               nibbles), locks on 16 IDLE words in a row and
                               relocks when another hypothesis sees 16; keeps
                               every non-IDLE word with its arrival time
``beam_monitor``               time of the last ``beam_enable`` edge;
                               ``toggling()`` is true after more than four
                               edges with no gap of 40 ns or more between
                               them, and while the last edge is less than
                               40 ns old, so a single edge after a stop does
                               not count
``serializer_restart_monitor`` watches the DAC pins after a stopped edge
                               clock (see *Stopped clocks* below): the last
                               ``dac_clk`` edge before a pause of more than
                               4 ns, the first edge after it, every rising
                               edge of ``beam_enable``, and the data pairs at
                               each ``dac_clk`` edge and at any change while
                               the clock is stopped, until the DAC domain
                               leaves reset
``zbt_sram``                   see below
``rgmii_host``                 RGMII PHY side with receive data centred on
                               both clock edges (low nibble on the rising
                               edge), UDP register requests of the register
                               map page (READ and WRITE, three tries of
                               100 µs), reply FCS and sequence checks
``transport_delay``            queued transport delay of a bus, for the SRAM
                               board traces
``mdio_phy``                   Clause 22 management side of a PHY at address 1
                               (``tests/tb/top``): BMCR, BMSR, PHYID1 and 2
                               (0x1A2B, 0x3C4D, values of the model), a plain
                               vendor register 16, interrupt enable 18 and
                               interrupt status 19 (cleared by a read);
                               ``phy_int_n`` is low while an enabled status
                               bit is set, and ``raise_interrupt`` sets one.
                               Read data follows each rising edge of MDC by
                               300 ns, with the old bit inverted until then,
                               so a station that samples early reads wrong
                               bits. It counts as errors an MDC period below
                               400 ns, a high or low phase below 160 ns and
                               station data changing within 10 ns of a rising
                               edge; the testbench counts cycles in which both
                               ends drive MDIO
``spi_flash``                  128 Mbit SPI NOR flash on the flash pins, its
                               clock taken from the USRMCLK model's pin net
                               (``tests/tb/top``): READ, RDID, RDSR, WREN,
                               sector erase (20 µs) and page program (5 µs,
                               AND into the old bytes), both acting only when
                               the select rises on a byte boundary. Untouched
                               bytes hold a pattern per region (golden slot,
                               old update, erased), and ``golden_intact()``
                               is true while no page or sector of the golden
                               slot was written or erased. It counts as errors
                               a command while busy, MOSI setup below 2 ns or
                               hold below 5 ns, a clock period below 20 ns,
                               select setup or hold below 5 ns, a deselect
                               below 50 ns and the clock high at a select edge
============================== ===============================================

The shot sender sees hold 20 UI (40 ns) after the pin, the assumed sender
synchronizer of the links page, and then finishes the packet in flight, so
it stops within 4 + 66 records of a hold edge.

ZBT SRAM model
~~~~~~~~~~~~~~

``zbt_sram`` is a 1M x 36 pipelined ZBT (NoBL) device for the SRAM
controller's unit testbench and for the top level. Byte writes are tied
active, as on the board.

============ === ===== =====================================================
Port         Dir Width Meaning
============ === ===== =====================================================
clk          in  1     SRAM clock pin
ce_n         in  1     chip enable, sampled on a load
cke_n        in  1     clock enable; high freezes the whole pipeline
we_n         in  1     low for a write, sampled on a load
adv_ld       in  1     low loads a new address, high continues a burst
oe_n         in  1     asynchronous output enable
addr         in  20    word address, sampled on a load
dq           io  36    data with the byte parity in [35:32]
============ === ===== =====================================================

An access is registered at a rising edge with ``cke_n``, ``ce_n`` and
``adv_ld`` low. Its data is on the bus at the second enabled edge after it,
for reads and writes alike. Write data is sampled at that edge. Read data is
driven from ``T_CD_PS`` (3.0 ns) after the first enabled edge until
``T_OH_PS`` (1.0 ns) after the second, while ``oe_n`` is low. A read that
follows a write to the same address returns the new data. ``adv_ld`` high
continues a linear burst of the last load in the two low address bits.

========================= ================================================
Task or counter           Use
========================= ================================================
``load(path, ok)``        preload ``AAAAA DDDDDDDDD`` lines (tables.hex)
``flip_bit(addr, bit)``   invert one stored bit (parity fault injection)
``peek(addr)``            stored word
``reads``, ``writes``     accesses so far
``contentions``           a driven read word did not read back unchanged
                          in the middle of its cycle
``illegal_controls``      unknown control or address on an enabled edge,
                          or a burst continue without an open burst
``unknown_write_data``    write data with X or Z bits
``uninitialized_reads``   reads of words never written (return zero)
========================= ================================================

Contention is certain only in a four-state simulator, where two drivers
give X. Verilator resolves the two drivers without X, so there it is seen
only when the other driver's value changes the bus.

Directives
~~~~~~~~~~

A case file may hold lines starting with ``#tb``. The reference model
reads them as comments. Settings apply before power-up. Events start when
the receiver has collected the given number of words, up to four per case.

============================================== ==============================================
Directive                                      Effect
============================================== ==============================================
``shot_ppm``, ``ifm_ppm``, ``ref_ppm`` P       period offset in ppm (positive is slower)
``shot_wander``, ``ifm_wander``,               amplitude of the slow wander in ppm
``ref_wander`` P
``skew`` S0 .. S15                             per-pair skew of the shot link in ps
``timeout_us`` T                               run time limit
``network``                                    registers over RGMII instead of the backdoor
``reset`` DOMAIN WORD CYCLES                   hold one domain's reset (shot, ifm, loop,
                                               sram, dac, sys, rgmii) for CYCLES of its
                                               clock, released after an edge, then a
                                               register read of ID in the first sys_clk
                                               cycle (a network read for rgmii), then a
                                               host recovery (configuration registers,
                                               job start, fault clear) and the whole case
                                               again, which must match exactly
``stall`` WORD US                              hold the dispatcher's ``shot_avail`` low, so it
                                               takes nothing and the shot FIFO fills
``ref_stop`` WORD, ``lock_drop`` WORD          stop ref_clk, or force PLL lock low; beam
                                               enable must stop within 168 ns (plus 32 ns
                                               for the PLL model to see a stopped input)
``ifm_stop_clock`` WORD,                       stop the interferometer clock or its frames
``ifm_stop_frames`` WORD
``sram_flip`` WORD ADDR BIT                    flip one stored SRAM bit
``pll_drop`` WORD BIT CYCLE HOLD [running]     PLL_LR loses lock in bit BIT (0 to 3) of the
                                               beat at the pins of frame cycle CYCLE (0 to 15,
                                               a beat that carries a SHOT or SUBFIELD word)
                                               or ``idle`` (after 40 cycles with no word
                                               handed over), for HOLD µs; the PLL model's own
                                               lock is dropped, so its outputs stop at once,
                                               or with ``running`` only the lock pin, so the
                                               DAC start-up stops dac_eclk; beam enable must
                                               stop within 168 ns, then host recovery and the
                                               whole case again, and the restart checks of
                                               *Stopped clocks*
``shot_stop_clock`` WORD PACKET US             stop the shot link's forwarded clock inside
                                               packet PACKET for US µs while the
                                               interferometer runs (see *Stopped clocks*)
``mdio``, ``flash_update`` PAGES,              a test of the control unit through its
``flash_reset``                                registers, started once the host setup has
                                               written the beam request and run beside the
                                               traffic; the first pass is compared after it
                                               ends (see the cases below)
``beam_off`` WORD [US]                         withdraw the beam request (``CONTROL[2]``) US
                                               µs after WORD (default 0) while the job still
                                               has words to send; beam enable must stop within
                                               48 ns of the sys_clk edge that takes the write,
                                               F_BEAM_WITHDRAWN must latch, and every word
                                               handed over more than 120 ns after the first
                                               SHOT or SUBFIELD word that the link takes from
                                               32 ns after that edge must be BLANK. With US the
                                               link must also stay quiet for 2 µs after the
                                               write
``request_again``                              2 µs after ``beam_off``, FAULT must hold
                                               F_BEAM_WITHDRAWN, and a request written then is
                                               dropped: the pattern stays stopped and
                                               ``CONTROL[2]`` reads 0
``beam_idle``                                  after the first pass, withdraw the request as
                                               ``beam_off`` does; 5 µs later FAULT and
                                               FAULT_FIRST must read 0, and a job start, a new
                                               request and the whole case again must match
                                               exactly
``recover``                                    after the first pass, recover as the host does
                                               (configuration registers, job start, fault
                                               clear, request) and run the whole case again,
                                               which must match exactly
``table_bits`` BANK INDEX WORD HEX             set the bits HEX in that word of a loaded table
                                               entry in the SRAM model and make its byte parity
                                               good again, so only the set bits are wrong
``fault_at`` BIT STRIPE ROW COLUMN             a fault marker for BIT at the SUBFIELD word of
                                               that subfield in ``expected.hex``, for a fault
                                               that the model does not raise
``exposed_before_fault``                       no word before the first marker may be BLANK,
                                               and all of them must arrive
``fault_first`` BIT                            FAULT_FIRST must read BIT at the end of the
                                               first pass
``other_faults`` [BIT ...]                     FAULT may hold only the markers' and the
                                               injected bits and the bits listed here
``fault_count`` BIT N                          FAULT_COUNT of BIT must read N
``pause_before_packet`` P US                   the shot sender holds back packet P and every
                                               later one for US µs, sending IDLE records
``high_water``                                 at the end of the first pass, read
                                               ``RING_HIGH_WATER`` over the register bus and
                                               compare it with the model's
                                               ``ring_high_water``
``stop_after_packet`` P                        send packets 0 to P only, as if the data path
                                               stopped there; only the first fault marker is
                                               kept
``next_mask`` CASE                             after the first pass, start a job, clear the
                                               fault and send CASE from the same folder; its
                                               stream must match exactly, counted from before
                                               the job start, and the rings must have held
                                               pieces of the first mask
``capture_before`` MODE LENGTH                 before the sender starts, read the unarmed
                                               capture window, clear the counters, arm the
                                               window (MODE ``now`` or ``subfield``, LENGTH
                                               1 to 2,048) and read it again 2 µs later (see
                                               *Capture window* below)
``capture_arm`` WORD MODE LENGTH               arm the window during traffic. The last arm
                                               of a case decides the window that is checked
``capture_stride`` N                           read back slots 0 to 7, the last eight and
                                               every Nth (default 1, every slot)
``stage_motion`` X Y YAW                       send a moving stage in place of ``ifm.hex``
                                               and judge the words against it (see *Moving
                                               stage* below); X and Y in grid units, YAW
                                               in 2^-32 rad
``close_reassign`` N                           count the times a lane closes (s, r-1, c) and
                                               its next context is (s, r+1, c') while
                                               (s, r, c') is open in another lane, and fail
                                               below N; every segment-1 start of the manager
                                               (``seg1_take``) must also come after the
                                               closed_ack of the subfield below it
                                               (Verilator build only)
``cut_job`` T ...                              for each time T (µs), cut the job T after its
                                               first packet and recover with one clear, then
                                               send the job again (see *Job start and reset
                                               faults* below)
``scrap_quiet`` T                              send the whole case, whose header fault stalls
                                               the loop, wait T µs, recover with one clear
                                               and send the ``next_mask`` case
``reset_faults`` KIND N                        N losses of PLL lock (KIND ``ref_stop``),
                                               losses of lock with an ``ifm_clk`` stop inside
                                               (``ref_ifm_stop``) or board resets
                                               (``board_reset``) with FAULT cleared, then
                                               the case once
============================================== ==============================================

The clock models keep the exact time of every edge as a real number and
wait until that time rounded to the picosecond. Single periods are
therefore whole picoseconds, but the rounding does not add up, and the mean
period carries the offset and wander of the settings. Every case that sets
a link or reference offset also checks it: the mean period of that clock
over the run must lie within 2 ppm plus the wander amplitude of the
setting, or the case fails.

The PLL model (``tests/sim_models/EHXPLLL.v``) follows the reference as a
loop does. Its VCO frequency comes from the mean reference period over the
last 16 periods, and a proportional term removes a sixteenth of the VCO's
phase error at every reference edge (a bandwidth of about 1 MHz), so the
outputs stay in phase with the reference and filter the picosecond rounding
of its edges. Each output edge is placed at an exact VCO phase and rounded
only when it is waited for. The device clocks therefore carry the offset
and wander of ``ref_ppm`` and ``ref_wander`` on average, and the link clocks
drift against them from both sides. The model locks after 16 reference
edges and drops lock, stopping every output, once the reference has been
quiet for four periods, as before. Note that the PLL outputs now keep a
fixed phase to one another, as on the device, so a crossing between two of
them sees the same few phase relations throughout a case. The rounded
free-running model let them slip by up to 100 ppm, and only the link clocks
slip against the device clocks now.

Every case also checks the four PLL outputs (``dac_sclk``, ``loop_clk``,
``sys_clk`` and ``sram_core_clk``) against ``ref_clk``:

* In every window of 512 reference periods (4.096 µs), each output's mean
  period must equal the reference's mean period times the output's ratio
  (1, 4/3, 1 and 5/6) to within 1 ppm. The edges that bound a window are
  rounded to the picosecond, which alone can move a window by 0.25 ppm per
  clock, and the loop lags the wander slightly. The worst window of the
  long runs was 0.49 ppm. A window
  is left out when any of these clocks had a period more than 1% off its
  nominal or no edge near its end, which removes power-up, ``ref_stop``,
  ``lock_drop`` and the DAC start-up.
* Over the windows kept, each output's mean period must show ``ref_ppm``
  within 2 ppm plus the wander amplitude, the rule of the clocks at the
  pins.

A case with no window kept fails. With ``+rates`` the testbench reports the
mean, shortest and longest period of each clock at the pins, and the offset
and worst window of each PLL output. ``top_interior`` gives, for example:

::

  clock shot_clk: 70281 periods, mean 4000.4000 ps, +100.0 ppm, shortest 4000 ps, longest 4001 ps
  clock ifm_clk: 44989 periods, mean 6249.3777 ps, -99.6 ppm, shortest 6249 ps, longest 6250 ps
  clock ref_clk: 35143 periods, mean 8000.2400 ps, +30.0 ppm, shortest 8000 ps, longest 8001 ps
  clock dac_sclk: 34304 periods in 67 windows, +30.0 ppm, worst window 0.24 ppm off ref_clk
  clock loop_clk: 25728 periods in 67 windows, +30.0 ppm, worst window 0.24 ppm off ref_clk
  clock sys_clk: 34304 periods in 67 windows, +30.0 ppm, worst window 0.06 ppm off ref_clk
  clock sram_core_clk: 41165 periods in 67 windows, +30.0 ppm, worst window 0.21 ppm off ref_clk

Capture window
~~~~~~~~~~~~~~

A case with a capture directive reads the capture unit through the pins,
with every register access a UDP request of the host model, so it must
also hold ``network``. The window is judged against the words that the DAC
link took (``tx_valid`` and ``tx_ready``), which is the stream that the
capture unit taps, and against ``expected.hex`` for every word of a clean
pass and every word before the first fault marker that is not BLANK.

The first captured word must be the earliest eligible handshake after the
sys_clk edge that takes the arm write (any word for ``now``, a SUBFIELD
word for ``subfield``) whose word is in slot 0, and it must come no later
than the first eligible handshake 64 ns after that edge. The register map
gives no bound for the arm crossing, so the 64 ns is the testbench's own
allowance (three sys_clk and five dac_sclk cycles). A run of identical
words, such as BLANK words, cannot place the start more exactly than the
run.

After the first pass the testbench reads, each as one request:

1. CAPTURE_STATUS, which must read done with the length in [27:16] when at
   least LENGTH words were handed over from the first word, and armed and
   not done otherwise,
2. for each chosen slot, a write of CAPTURE_INDEX and then one READ of
   CAPTURE_INDEX, CAPTURE_HIGH and CAPTURE_LOW, three reads back to back,
   where the index must read back and the word must match,
3. the whole window from 0x100 to 0x1FC, 64 reads back to back.

In the last read CAPTURE_CONTROL must show the written mode and length with
[0] zero, CAPTURE_STATUS and the slot must read as they did alone,
COUNTER_CLEAR, SHOTS_IN and the lane high-water marks zero (the last two as
built), 0x138, 0x13C and 0x1A8 to 0x1FC zero, WORDS_OUT the number of
handshakes since the last COUNTER_CLEAR write (or since the start) and
BLANKS the BLANK words among them. A ``fault_count`` line is checked here
too, and after ``capture_before`` every other FAULT_COUNT of a clean pass
must read zero. OUTPUT_RATE is checked only before any word has been
handed over, where it must read zero, because its 1 ms window is longer
than a case. The read of the unarmed window expects CAPTURE_CONTROL
0x07FF0000, CAPTURE_STATUS and CAPTURE_INDEX zero and the same fixed
values. The register map does not say what a slot holds before it is
written, so no slot of an unarmed or empty window is compared.

Top-level cases
~~~~~~~~~~~~~~~

The CI set is run by ``make tb-top``. Cases whose first line is an
``fsc_gen`` command were generated, and their ``#tb`` lines were appended.

=============================== =========================================================
Case                            Covers
=============================== =========================================================
top_interior                    interior shots, stage term, ±100 ppm link clocks with
                                wander, 0 to 600 ps pair skew
top_edges                       right-edge, top-edge and corner shots, soft left, bottom,
                                right and top edges within the margin
top_stripe_edge                 last-column shots into column 0 of the next stripe
top_hold_stall                  dense traffic and a 25 µs dispatcher stall, so the FIFO
                                reaches the hold threshold and the sender must stop
top_r1_two_columns              R1 at two columns, empty neighbor, top-edge last shot
top_r1_three_columns            R1 at three columns, then a one-row stripe through the
                                next-stripe ring
top_r1_long_segment3            R1 behind a 40-piece segment 3 below a short row
top_close_reassign              generated, 3 columns by 8 rows of the mixed kind: a
                                lane closes (r-1, c) and is given (r+1, c') while
                                (r, c'), which feeds it, is open in another lane, six
                                times in the run, among them lane 0 closing (0, 1, 1)
                                and given (0, 3, 0) while lane 2 holds (0, 2, 0);
                                ``close_reassign 4``
top_r3_crc_first_record         R3, CRC error in record 0 of a packet of the oldest
                                open subfield; no record of it may reach the pins
top_r4_ref_stop                 R4, ref_clk stopped in mid-traffic
top_r4_lock_drop                R4, PLL lock dropped with the clocks running
top_r5_table_parity             R5, parity error in the y offset word of an entry
top_r7_stripe_lengths           R7, stripes of 3, 2 and 3 rows
top_r8_bank_switch              R8, bank switch at stripe 1 with the prefetch across
                                the boundary
top_ifm_stop                    interferometer frames stop; words must blank within the
                                age limit
top_network                     registers written over RGMII by the host model
top_reset_shot ... _rgmii       each domain's reset alone in mid-traffic (shot, ifm, loop,
                                sram, dac, sys, rgmii) with an access in the first cycle
                                after it; every reset but the RGMII one latches a fault
                                and is followed by a recovery and a second, exact pass
top_mdio                        PHYID1, PHYID2 and BMSR read over MDIO, a vendor register
                                written and read back, a read with no PHY, a command
                                dropped while busy, MDIO_STATUS[18] following phy_int_n
top_flash_update                a one-page update erased, programmed, read back and
                                verified; RECONFIGURE refused before any verify, after the
                                program and after a failing verify; reconfig_n falls only
                                after the verify; golden slot intact
top_flash_reset                 golden-slot and top-quarter erases and programs refused
                                with no chip select; sys_clk reset in the middle of a page
                                program; READ_ID first after it, RECONFIGURE refused, golden
                                page read back unchanged, then host recovery
top_models_dense                model check below
top_beam_request                generated, 3 columns, 2 stripes of 2 rows, 204 words:
                                the beam request is withdrawn at word 60 while words
                                flow, so F_BEAM_WITHDRAWN must latch (FAULT_FIRST 25, no
                                other bit); a request written 2 µs later is dropped;
                                then host recovery and a second, exact pass
top_beam_withdrawn_job          the sender pauses before packet 5 and the request is
                                withdrawn 3 µs after the words of the first five
                                subfields are out, with the link quiet; the words after
                                the pause must latch F_BEAM_WITHDRAWN (FAULT_FIRST 25,
                                no other bit) and blank
top_beam_withdrawn_idle         the request withdrawn after every word of the job has
                                left: no fault, and after a job start and a new
                                request the job runs again exactly
top_table_reserved_word         T2, trapezoid terms in words 10 and 11 (0x1234 and
                                -0x800) and one bit in each of words 12, 13 and 14 of
                                five entries used by stripe 1, two of them twice; the
                                sender pauses before the first, whose subfield and
                                every later word must be BLANK while every earlier word
                                matches; F_TABLE_RESERVED latched with FAULT_FIRST 24,
                                no F_TABLE_CHECK, and FAULT_COUNT24 7, one per fetch, so
                                no bad entry was cached
top_table_reserved_check        T2, bank 1 check words with the right index and bank
                                and bit 13, 31 or 22 also set; the same checks with
                                FAULT_COUNT24 3
top_trap_corner                 five-piece corners with a different trapezoid term in each
                                subfield, at the column seam of both stripes and at the
                                stripe corner; four shots give five pieces each
top_trap_stripe_16col           16 columns, two stripes of two rows: shots across the last
                                column's right edge and its corner reach column 0 of
                                stripe 1 through the ring (5 pieces), with terms on both
                                sides
top_trap_bank_switch            stripe 0 on bank 0 without terms, stripes 1 and 2 on bank 1
                                with the same base maps and added terms; the fetch for
                                stripe 1 is made during stripe 0, and the stripe-edge
                                pieces are placed with the new terms
top_trap_margin_inside          T4 at the margin budget's limit: ``L = 4,095``, ``m = 16``,
                                identity base map, data 8 units past the tile and
                                ``T = 123``; pieces on the last column's right edge, the
                                last row's top edge and their corner end at ``L + m``
                                after correction and are exposed
top_trap_margin_over_right      the same with ``txy = 136`` in the entry of row 0, column 1,
                                the smallest term that takes its edge piece to 4,112:
                                one F_TILE (FAULT_FIRST 10, FAULT_COUNT10 1, no other bit
                                but F_POISON), every word before the sender's pause
                                exposed, that piece and every later word BLANK
top_trap_margin_over_top        the same with ``tyx = 136`` in the entry of row 1, column 0,
                                on the top edge
top_trap_t1_worst               T1 at the stitching tolerance: ``L = 4,095``, shots of
                                4,062 and ``|T| = 4`` on both axes, of both signs, with
                                seam, corner (five pieces) and stripe-edge shots, and one
                                shot whose far edges lie within 0.001 unit of a rounding
                                step, so the rounding of AX and AY shows
top_s5_fault_new_mask           S5, CRC fault in stripe 1 with 4 pieces in the
                                next-stripe ring and 2 in the next-row rings, data path
                                stopped after the bad packet, then job start, fault
                                clear and the new mask top_s5_next_mask, which has no
                                pieces for the destinations the old pieces were tagged
                                with
top_capture_window              capture window read unarmed, counters cleared, armed for
                                24 words from the next SUBFIELD word and read empty, then
                                all 24 slots of the 30-word stream and the whole register
                                window, every FAULT_COUNT zero
top_capture_restart             a 2,048-word window armed at word 20 and restarted at word
                                180 for 200 words from the next word; the CRC error of
                                packet 20 blanks the stream inside the window, so it holds
                                SHOT, SUBFIELD and BLANK words and BLANKS counts them
top_capture_full                a full 2,048-word window from the first SUBFIELD word
                                after word 300 of a 2,838-word stream: count 2048 in
                                CAPTURE_STATUS, slots 0 to 7, 2,040 to 2,047 and every 256th
top_r6_ring_limit               R6 at a ring limit of 16 (``make tb-top-ring``): 15
                                pieces from the top row of stripe 0 and one from row 0
                                of stripe 1, no fault, ``RING_HIGH_WATER`` 16
top_r6_ring_over                R6 one piece over (``make tb-top-ring``): the 17th
                                latches F_RING_OVERFLOW and every word from the model's
                                marker on is blank
top_u1_lock_drop_bit0 ... _bit3 U1, PLL lock pin dropped with the outputs running, in
                                bits 0 to 3 of the beat at frame cycles 8, 15, an IDLE
                                stretch behind a 10 µs stall, and 0
top_u1_pll_drop_bit0 ... _bit3  U1, the PLL model's lock dropped with its outputs stopped,
                                in bits 0 to 3 at frame cycles 0, 8, 15 and an IDLE
                                stretch (``make tb-top-serializer``, a listed miss)
top_u2_shot_clock_stop          U2, the shot link's clock stopped for 5 µs inside packet
                                5 while the interferometer runs
top_boot_silent                 V2, a host that never confirms (``make tb-top-boot``)
top_boot_confirm                V2, a confirming host watched past the time-out
top_boot_key_before_version     V2, keys refused before VERSION, wrong and in [15:0]
top_boot_key_before_read        V2, keys refused before a flash READ, wrong and in [15:0]
top_boot_sys_reset              V2, a sys_clk reset at word 5 after the confirm
top_job_start_cut               a job of 48 subfields of 0 to 12 shots at 8 columns cut
                                0.4, 0.8, 2.0, 4.1 and 6.0 µs after its first packet,
                                each followed by a job start, one clear and the job
                                again (``make tb-top-job-start``)
top_job_start_header_column,    a header fault in stripe 0 (column 3 at 3 columns, a
top_job_start_header_order,     column out of order, a skipped row), 30 µs of quiet, a
top_job_start_header_row        job start, one clear and top_job_start_next_mask
top_reset_faults_lock           ref_clk stopped six times for 2 to 20 µs with FAULT
                                cleared (``make tb-top-reset-faults``)
top_reset_faults_board          ``board_reset_n`` low for 1 µs eight times, 4 ns apart
                                in phase, with FAULT cleared
top_reset_faults_ifm_lock       ref_clk stopped four times, with ``ifm_clk`` stopped
                                for 3 µs inside each stop, with FAULT cleared
top_full_mixed, top_full_dense  long generated cases for ``make tb-top-full``
top_flash_update_pages          top_flash_update with four pages, for ``make tb-top-full``
=============================== =========================================================

Make targets
~~~~~~~~~~~~

=============================== =========================================================================
Target                          What it does
=============================== =========================================================================
``tb-top``                      model check, then builds the testbench with Verilator and runs the CI
                                set three at a time; any failing case fails the target, and every case
                                still runs (and fails) when the design does not build
``tb-top-ring``                 the R6 cases on a second build with ``-GSTRIPE_LIMIT=16``. Every case
                                states its ``RING_LIMIT`` (250,000 unless given), which must equal the
                                build's ``STRIPE_LIMIT``
``tb-top-serializer``           the U1 cases with the PLL outputs stopped, on the build of ``tb-top``
                                (see *Stopped clocks*)
``tb-top-boot``                 the boot confirm cases on the build of ``tb-top`` (see *Boot confirm*)
``tb-top-link``                 the link state cases on the build of ``tb-top`` (see *Link state
                                registers*)
``tb-top-job-start``            the job start cases on the build of ``tb-top`` (see *Job start and
                                reset faults*)
``tb-top-reset-faults``         the loss-of-lock and board reset cases on the build of ``tb-top``
``tb-top-status``               the status LED case on the build of ``tb-top`` (see *Restarts at the
                                pins*)
``tb-top-phy-reset``            the PHY reset case on the build of ``tb-top``
``tb-top-dac-training``         the DAC training cases on the build of ``tb-top``
``tb-top-models``               runs the board models against the link units alone (``tb_models``): the
                                shot sender into ``shot_link_rx`` with drift, skew and a 20 µs reader
                                stall, the interferometer sender into ``ifm_rx``, ``dac_link_tx`` into
                                the DAC receiver, and the SRAM model's data path, bit flip, contention
                                and burst checks
``tb-top-full``                 the ``top_full_*`` cases, two hours per case at most
``tb-top-x``                    Icarus four-state run of ``top_interior``: for 20 µs after the sys and
                                DAC domains leave reset, ``beam_enable``, ``shot_hold``, every SRAM
                                control pin, ``sram_clk`` and ``dac_clk`` must never be X or Z
``tb-top-coverage``             the CI set and the link cases with ``--coverage-line``; the lines of
                                ``rtl/`` must reach 90%, and the least covered files, the figure per unit
                                and every uncovered region are listed (see *Line coverage*)
``tb-top-netlist``              ``top_interior`` and ``top_trap_corner`` on the synthesized netlist (see
                                *Netlist smoke test*)
``tb-top-netlist-production``   ``top_interior`` on the netlist that the release packs, with the
                                production parameters (see *Production netlist run*)
=============================== =========================================================================

Boot confirm
~~~~~~~~~~~~

The five ``top_boot_*`` cases check the boot confirm of review row V2 at the
pins and the registers, with the testbench's time-out T of 2^17 osc_clk
cycles. The testbench counts osc_clk edges from configuration, measures
their period (6,452 ps in the OSCG model) and notes every fall of
``reconfig_n``. A case names its host with ``#tb boot MODE``.

=============================== =========================================================================
Mode                            Host and checks
=============================== =========================================================================
``silent``                      The host configures, sends job start and fault clear as its start-up
                                does (40 times, 5 µs apart), asks for the beam and sends its shots, but
                                never confirms. No job start may show in STATUS[1] or reach the loop,
                                FAULT must keep F_POWER_UP, beam enable must never rise and no SHOT or
                                SUBFIELD word may reach the pins. ``reconfig_n`` must fall at osc_clk
                                edge T to T + 3, and in time between T - 1 and T + 2 measured periods
                                after the first edge, and stay low. BOOT_CONFIRM reads 00 before and 10
                                after.
``confirm``                     The usual confirm and job. ``reconfig_n`` must stay high until 8,192
                                edges past T + 3, counted from configuration, from the confirm and from
                                the last sys_clk reset, and BOOT_CONFIRM reads 0D then.
``key_before_version``          A flash READ, then the key (refused, 0A), a job start (not taken), a
                                VERSION read, the key C0DF and the key in [15:0] (both refused, 0E), a
                                job start (not taken), and the key (0D). The job then runs.
``key_before_read``             The same with a VERSION read and a READ_ID first (refused, 06) and a
                                READ of the golden slot's first page second.
=============================== =========================================================================

``top_boot_sys_reset`` is a confirming host with a sys_clk reset of 16
cycles at word 5. The recovery pass starts its job without a new confirm,
so a confirm lost to the reset stops it, and the watch runs from the reset.

The plants of the boot confirm are placed in one copy of the whole design,
and each planted line tests for its own ``+plant=NAME``, so one build serves
all of them (``planted-boot_*`` in ``mk/planted.mk``). Each plant must fail
its case with a message from a job start, a fault clear or the pin, so it
does not rest on the BOOT_CONFIRM read. The runs raise Verilator's error
limit, because ``boot_confirm``'s own time-out assertion stops the two timer
plants first.

======================== ============================================ ===================================================
Plant                    Fault                                        Case and the message seen
======================== ============================================ ===================================================
boot_gate_removed        job start taken without the confirm          silent: STATUS showed a job start, FAULT cleared,
                                                                      2 job starts in the loop, beam enable rose
boot_timeout_early       time-out compare 8 cycles early              silent: fall at edge 131,065, before 131,072
boot_timeout_missed      compare 8 past the last count of the 17-bit  silent: reconfig_n not asserted by edge 131,075
                         counter, so no time-out
boot_version_skipped     key taken without a VERSION read             key_before_version: job start in the loop
boot_read_skipped        key taken without a flash READ               key_before_read: job start in the loop
boot_key_unchecked       any key taken                                both key cases: job start after the wrong keys
boot_timer_reset         a sys_clk reset clears the confirm and       sys_reset: recovery refused (FAULT 100000 after 40
                         restarts the timer (two plants)              clears), fall at edge 172,194, 131,073 after the
                                                                      reset
======================== ============================================ ===================================================

On this line the link-state read unit does not yet take ``boot_status``,
so BOOT_CONFIRM reads zero, and every BOOT_CONFIRM check fails while every
other check passes. ``tb-top-boot`` is therefore a listed miss. In a scratch
merge with that unit, ``boot_status`` connected to it, all five cases passed
(silent 22.7 s, confirm 25.3 s, key cases 7.6 s each, sys reset 29.4 s).
The silent host's ``reconfig_n`` fell at edge 131,073, 845.68 µs after
configuration. In the same merge every plant was caught with the message
above, and the BOOT_CONFIRM reads failed as well on every plant but the
gate and the early time-out (for example 09 in place of 0A for the key
taken without a VERSION read).

Results
~~~~~~~

``make tb-top`` runs 41 CI cases and the model check; its figures from the
merged design are given below under *Integrated run*. ``top_mdio``,
``top_flash_update`` and ``top_flash_reset`` took 16, 26 and 19 s on their
own, and ``top_flash_update_pages`` took 66 s, which is why it is in the long
set. Every flash page costs about 140 µs of simulated time (program and
read-back at 31.25 MHz), at about 20 µs of simulated time per second.
``make tb-top-ring`` took 2 min 2 s, most of it its own build. ``make
tb-top-x`` passes (20,000 checks of the control outputs). ``tb-top-full``
and ``tb-top-coverage`` were not run with these cases.

``make tb-top-ring`` failed both of its cases against the manager that
counted only the pieces still in the SRAM: ``RING_HIGH_WATER`` read 3
against 16 live pieces, and the 17th piece was kept with no F_RING_OVERFLOW.
The manager now counts a piece from its write until a reader takes it, and
both cases pass (commit d411e85).

Two words matched no handshake in these runs, and both were accepted by the
receiver rules. In ``top_r4_lock_drop`` the stopped clock cut word 32, whose
first bit left 8 ns before the last rising edge of beam enable and whose
garbled tail arrived after the clocks came back. In ``top_reset_dac`` the
receiver read one word out of the training sequence with its old alignment,
after the zeros of the reset had already marked the alignment as lost.

The loop timing change of commit 538b8d9 moved the words by a few cycles,
and in ``top_r4_lock_drop`` the lock drop now comes two cycles later in the
link frame. The clock stops after two bits of a beat, which cuts word 31
(first bit 8 ns before the last rising edge of beam enable). The serializer
models start that beat again when the clock returns, so words 32 and 33
arrive two bit times out of line, 11 and 19 ns after the clock came back and
before the zeros of the reset. The testbench used to drop only the word in
progress at a pause (18 ns of running clock), so it failed word 33. It now
takes a pause as a lost alignment, as rule 1 of the cut-word rules says, and
the case passes. On commit 49c11ab the clock stopped at the end of a beat,
the last word handed over left whole, and no word was cut.

The four cases of release 1.1 and the changed ``top_beam_request`` were run
twice, two at a time, each taking 11 to 16 s (*Golden-image cases, run 1*).
The first run was on commit 40d85f7, which defines F_TABLE_RESERVED and
F_BEAM_WITHDRAWN but raises neither. The second was on the same commit with
the dispatcher's reserved-bit check, the DAC link's F_BEAM_WITHDRAWN and the
model's reserved-bit check added, before they were committed. In the second
run the other 26 cases of the CI set passed as well.

=========================== ============================================== ===========================================
Case                        40d85f7                                        With both changes
=========================== ============================================== ===========================================
top_table_reserved_word     FAIL, word 23 (the first bad subfield's        PASS, FAULT_COUNT24 reads 7
                            SUBFIELD word) and all 30 after it not BLANK
top_table_reserved_check    FAIL, word 24 not BLANK, bit 24 not latched,   PASS, FAULT_COUNT24 reads 3
                            FAULT_FIRST and FAULT_COUNT24 read 0
top_beam_withdrawn_job      FAIL, word 28 not BLANK, bit 25 not latched    PASS, first job word 15.7 µs after the
                                                                           withdrawal
top_beam_withdrawn_idle     PASS                                           PASS
top_beam_request            FAIL, F_BEAM_WITHDRAWN not latched 2 µs after  PASS, first BLANK word handed over 72 ns
                            the withdrawal, the second request taken       after the first job word
=========================== ============================================== ===========================================

``top_beam_withdrawn_idle`` cannot fail on 40d85f7, because it checks that
nothing latches. In both runs the pattern stopped 32 ns after the
withdrawing write. The table cases place their marker with ``fault_at``,
because the model of 40d85f7 raises no F_TABLE_RESERVED. The changed model
raises it for the trapezoid terms of words 10 and 11 and blanks the
subfield's words in ``expected.hex``, so in the second run
``top_table_reserved_word`` took the model's own marker at word 23. Words 12
to 14 and the check word's upper bits are set by ``table_bits`` after the
model has run, so the model never sees them.

The three capture cases were added on commit 8a8ab34 and ``make tb-top``
then passed all 34 cases and the model check in 1 min 56 s, with the
testbench already built. The capture cases took 8 to 10 s each.

=================== ============================================================================
Case                Result
=================== ============================================================================
top_capture_window  window from handshake 0, 24 of 24 slots, WORDS_OUT 30, BLANKS 0, 248 checks
top_capture_restart window restarted by the write at 263.64 µs, first word 24 ns after it at
                    handshake 310, 40 of 400 slots, WORDS_OUT 936, BLANKS 301, 1,135 checks
top_capture_full    first word 160 ns after the write at handshake 460, count 2048, 23 of 2,048
                    slots, WORDS_OUT 2,838, BLANKS 0, 2,952 checks
=================== ============================================================================

The seven trapezoid cases were first checked with the model. Each was also
run through the model with its terms removed, and the words that change show
that the case depends on the terms. In the two cases over the margin budget
the model gives no fault with a term of 124 or 135 in place of 136, although
both are over the budget's limit of 123, because the rounding share of the
budget is still free on these pieces.

========================== ======================================================== ===============
Case                       Model                                                    Words changed
                                                                                    without terms
========================== ======================================================== ===============
top_trap_corner            26 pieces of 10 shots, four shots in five pieces, no     13 of 34
                           fault
top_trap_stripe_16col      27 pieces, 5 through the next-stripe ring, the corner    17 of 91
                           shot of the last column in four pieces, no fault
top_trap_bank_switch       22 pieces, 4 through the ring, no fault                  10 of 34
top_trap_margin_inside     13 pieces, the three edge pieces end at 4,111, no fault  8 of 17
top_trap_margin_over_right F_TILE and F_POISON at word 6, the edge piece, and no    .
                           other piece out of its tile
top_trap_margin_over_top   the same at word 11                                      .
top_trap_t1_worst          24 pieces, one shot in five, 3 through the ring, no      7 of 32
                           fault; the largest bound ``|T| (|x| + w) h`` of a piece
                           is 0.248 grid unit on each axis
========================== ======================================================== ===============

On the release 1.1 lane and fetch every case with terms failed, as the
golden-image check requires. The fetch raised F_TABLE_RESERVED on the first
subfield, so the clean cases ended with the beam stopped and the over cases
had word 0 BLANK before their marker. Their copies without terms passed. The
first lane with terms (commit e8bf764) failed 17 of the 34 earlier cases,
among them top_ifm_stop, every reset case and the capture cases. In the two
that we traced, top_ifm_stop and top_r4_ref_stop, the lanes raised F_TILE on
pieces of tables without terms. With the later lane
commits and the release 2.0 fetch merged, ``make tb-top`` on c858bf2 passed
all 41 cases and the model check in 1 min 50 s with the testbench built. The
trapezoid cases took 5.5 to 6.3 s each, and the over cases read
FAULT_COUNT10 1 with FAULT_FIRST 10.

Job start and reset faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases follow the host's recovery of the fault supervisor: job start,
one clear, FAULT read, beam request. They register over the backdoor, the
header cases over RGMII, and the clear always comes at least 1 µs after the
job start, as in the host setup.

``cut_job`` withdraws the beam request T after the sender has finished the
job's first packet, lets the sender finish the packet in flight and then
idle, and waits 2 µs. F_BEAM_WITHDRAWN must be latched and fewer job words
than the model's must have reached the link, so the loop still holds work.
``scrap_quiet`` waits for the header fault instead, which must have latched
F_HEADER. Then the host starts a job and clears once:

* STATUS[1] must read 1 and FAULT 0 right after the clear.
* For the next 20 µs, with the sender idle, no word but IDLE may be handed
  to the DAC link later than 1 µs after the sys_clk edge that took the job
  start. The interface page lets words already in the apply pipeline leave
  blanked after a job start, and these leave within about 100 ns.
* FAULT must still read 0 at the end of those 20 µs.
* The words of the cut pass are compared as in a withdrawal during a job.
* With the beam requested, the job (``cut_job``) or the next mask
  (``scrap_quiet``) must come out exactly as the model's, with FAULT 0 and
  beam enable toggling at the end.

When the clear is refused, the host clears until FAULT reads zero before
the next job, so every cut time is judged on its own.

``reset_faults`` reads FAULT 2 µs after every domain has left reset, once
per event. A loss of lock (ref_clk stopped for 2 to 20 µs, evenly spread)
must latch F_LOOP_RESET, F_SRAM_RESET, F_DAC_RESET, F_POWER_UP and F_CLOCK.
A board reset (1 µs) must latch F_LOOP_RESET, F_SRAM_RESET, F_DAC_RESET,
F_POWER_UP, F_SHOT_RESET and F_IFM_RESET. Each board reset starts at a
loop_clk edge that meets a sys_clk edge, delayed by 4 ns more than the one
before, so eight of them cover the 32 ns after which the two clocks line up
again. After each event the host clears until FAULT reads zero and asks for
the beam, and after the last one the case runs once and must match the model.

In ``ref_ifm_stop`` the interferometer domain is reset and released while
dac_sclk is stopped. With all three links up and FAULT_COUNT5 cleared,
ref_clk stops, ``ifm_clk`` stops 1 µs later and runs again 3 µs after that,
and ref_clk returns 3, 4.67, 6.33 and 8 µs after ``ifm_clk`` in the four
passes. The case checks that the interferometer domain is in reset at the
end of the ``ifm_clk`` stop and out of it before ref_clk returns, with no
dac_sclk edge in between. It then waits as the host would, until
``status_led[0]``, ``phy_reset_n`` and ``status_led[2]`` have each fallen
and risen again (they are sys_clk registers and hold their level while
ref_clk is stopped), and 2 µs later FAULT must hold F_IFM_RESET beside
F_LOOP_RESET, F_SRAM_RESET, F_DAC_RESET, F_POWER_UP and F_CLOCK, and
FAULT_COUNT5 must have counted it. On 3d7272f's parent, where the
interferometer reset reached dac_sclk through a plain synchronizer, every
pass fails with FAULT 03e0000 and FAULT_COUNT5 0. With the catch of
3d7272f every pass reads FAULT 03e0020 and FAULT_COUNT5 1.

Both targets pass on d5a5dce and took 43 s together, one after the other
with three cases at a time on the build of ``tb-top``. The longest cases are
top_job_start_cut (17 s) and top_reset_faults_board (19 s).

Stopped clocks
~~~~~~~~~~~~~~

Release 2.1 gives every DDR cell the reset of the start-up that owns its
edge clock, and clears the beat, window and beam pattern registers that feed
the DAC serializers while dac_eclk is stopped (review rows U1 and U2). The
cases below check the result at the pins.

``pll_drop`` takes PLL_LR out of lock in a chosen bit of a DAC beat. The
testbench waits for a SHOT or SUBFIELD word handed over in slot CYCLE of a
frame (slot 14 for cycle 15), counts the 32 ns from its handshake to its
first bit at the pins, and drops lock 1 ns into bit BIT of that beat. For
``idle`` it waits instead until no word has been handed over for 40 cycles,
which a stall of the dispatcher gives. In the plain form the PLL model's own
lock is forced low, so every PLL output stops at the end of its period and
no dac_sclk edge comes between the loss of lock and the stop, as when the
reference fails. With ``running`` only the lock pin is forced, the outputs
run on, and the DAC start-up stops dac_eclk 15 to 19 ns later. Lock returns
after 5 µs, and the host recovers and runs the case again, which must match
the model word for word.

``serializer_restart_monitor`` then gives two checks, judged when the host
has written its new beam request:

* ``beam_enable`` must not rise after the last ``dac_clk`` edge before the
  stop and before the sys_clk edge that takes the request.
* The data pairs must read zero at every ``dac_clk`` edge from the first edge
  after the stop until the DAC domain leaves reset, and must not change to a
  nonzero value while the clock is stopped. Fewer than 8 bit times in that
  window fail the check.

ECLKSYNCB and the PLL model both stop a clock in its low phase, so the last
edge at the pins is a falling edge of dac_eclk and the pins freeze after bit
1 or bit 3 of the beat. A drop in bit 0 or 1 cuts the beat after two bits,
a drop in bit 2 or 3 after four. The table gives the cases on the merged
release 2.1 RTL of commit fb2a5bf. Each took 9 to 10 s, three at a
time.

====================== ====== ======= ======== ========= =====================================
Case                   Bit    Cycle   Outputs  Frozen    Result
                                               after bit
====================== ====== ======= ======== ========= =====================================
top_u1_lock_drop_bit0  0      8       running  1         pass, zeros for 56 bit times
top_u1_lock_drop_bit1  1      15      running  3         pass, zeros for 56 bit times
top_u1_lock_drop_bit2  2      idle    running  3         pass, zeros for 56 bit times
top_u1_lock_drop_bit3  3      0       running  3         pass, zeros for 56 bit times
top_u1_pll_drop_bit0   0      0       stopped  1         pass (fb2a5bf: rise at +8 ns, data 655a)
top_u1_pll_drop_bit1   1      8       stopped  1         pass (fb2a5bf: rise at +8 ns, data 427e)
top_u1_pll_drop_bit2   2      15      stopped  3         pass (fb2a5bf: rise at +8 ns, data 0b1e)
top_u1_pll_drop_bit3   3      idle    stopped  3         pass (fb2a5bf: rise at +8 ns, data 655a)
====================== ====== ======= ======== ========= =====================================

On fb2a5bf the four cases with the outputs stopped failed. In
top_u1_pll_drop_bit0 lock dropped at 265.337 µs and the pins froze 1 ns
later. The cell reset cleared the serializers and the three registers
while the clock was stopped, as intended. When lock returned, dac_eclk ran
again at 270.564 µs with ``dac_reset`` high, but the gearbox took its reset
from ``dac_reset_unit[3]``, a copy that ``reset_fanout`` registers on
dac_sclk. No dac_sclk edge came between the loss of lock and the stop, so
the copy still read 0, and on the first edge the pattern register loaded
1100 and the beat register a beat of the word still held in ``current``.
``beam_enable`` rose once at 270.580 µs, and the data pairs carried 655a
at 270.581 µs. With the outputs running the copy has seen the reset before
the stop, which is why those cases passed.

The gearbox now has a restart hold, a flip-flop set asynchronously by the
cell reset and cleared when the domain reset copy is seen high. The
gearbox's own reset is the copy or the hold, so the first edges after the
restart are reset edges even when the copy never saw the stop. All eight
cases pass with it, and ``tb-top-serializer`` runs in CI.

Before the merge, on the release 2.0 RTL with RST tied low, all four cases
with the outputs stopped failed both checks (three rises of ``beam_enable``
and 17 or 18 nonzero samples each).

``planted-serializer_rst_low``, ``planted-serializer_feed_kept`` and
``planted-serializer_restart_hold_off`` (in ``make test``) build copies of
the DAC link with every ODDRX2F on dac_eclk tied to ``RST(1'b0)``, with the
three registers' sensitivity to the cell reset removed
(``tests/planted/*.plant``, whose ``matches`` line requires all three
sites), and with the gearbox's restart hold removed. Each lists the cases
with the outputs running that must fail on it and the messages they must
give, and every plant must also put a rise on ``beam_enable_p`` in each of
the four cases with the outputs stopped:

========================== =============================== ====================================
Plant                      Cases                           Result
========================== =============================== ====================================
RST tied low               the four lock_drop cases        every case fails both checks (one
                                                           rise, nonzero data)
feeding registers kept     lock_drop bit0, bit1, bit3      each fails the data check (0d10,
                                                           0006, 0006)
restart hold removed       none with the outputs running   the four pll_drop cases each fail
                                                           the beam check
========================== =============================== ====================================

With the outputs running, the domain reset clears the pattern register
before the clock stops, so the second plant never shows on
``beam_enable``, and in the IDLE stretch of top_u1_lock_drop_bit2 the
beat register holds zeros as well, so that case passes on it. With the outputs stopped each of
the three plants puts one rise on ``beam_enable_p`` in all four pll_drop
cases, which pass on the design, so the beam check is seen to fail on the
second plant as well.

``shot_stop_clock`` stops the shot link's forwarded clock inside a packet
while the interferometer runs. From the stop until 2 µs after the link has
locked again, the testbench counts the samples at the predictor
(``sample_valid``) against the frames sent, and the longest gap between two
samples must stay below 150 ns. ``link_up`` must not fall, FAULT must hold
neither F_IFM_LINK, F_IFM_RESET nor F_STALE, the receiver must lose its lock
and train again, and F_SHOT_RESET must latch and read first in FAULT_FIRST.
The first pass is then judged as for any injected fault, and the host runs
the case again. In top_u2_shot_clock_stop the clock stops for 5 µs in packet
5. The predictor takes 2,700 samples for 2,700 frames with a longest gap of
104 ns and ``stage_age`` at most 32, the link locks again 263 µs after its
clock returns, FAULT reads 0402048 (F_SHOT_RESET first, then F_HEADER,
F_ROW_TAG and F_POISON from the lost records), and the second pass is exact.
On the release 2.0 RTL an earlier form of the case, with the stop at word 30
of the DAC output, left the link locked with no fault. A scratch
copy of ``fsc_top`` that gives the interferometer's IDDRX2F cells the shot
link's cell reset (the per-bank reset of review row U2), built by hand,
fails the case: 2,677 samples for 2,700 frames, a longest gap of 504 ns. On
that copy ``link_up`` held and neither F_IFM_LINK nor F_STALE latched, so
only the sample count catches it.

With the five passing cases in the CI set, the cases of ``make tb-top``
took 2 min 34 s against 2 min 8 s without them, three at a time on a shared
machine with the testbench built, and the whole target 2 min 47 s. ``make
test`` then passed 51 targets and failed only the listed
``tb-top-serializer`` in 11 min 12 s, on a machine running other work (load
about 30) and with the two planted copies already built. Each planted copy
is a full build of the testbench, about 5 CPU minutes, and the three builds
together took 5 min side by side.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Every check added with the cases above was run once on a bad input. The
plants are plusargs of the testbench (``+plant=NAME``, given with the
simulation command) or copies of the RTL made by hand.

=============================== =============================================== ==============================================
Check                           Bad input                                       Result
=============================== =============================================== ==============================================
beam request bound              ``+plant=beam_request`` on top_beam_request,    beam enable still toggles 2 us after the
                                which writes the request set instead of         request was withdrawn
                                withdrawn
new mask exact after the job    ``+plant=next_mask`` on top_s5_fault_new_mask,  word 1 is 7fc9aff254064032, expected
start                           which loads the old mask's tables back          7fc98ff258064032
new mask against the manager    a copy of ``pending.sv`` whose state is not     time-out with 4 of 37 words of the new mask
                                cleared by a job start, built by hand
``RING_LIMIT`` against the      top_r6_ring_limit on the default build          the case needs RING_LIMIT 16 and this build
build                                                                           has STRIPE_LIMIT 250000
``RING_HIGH_WATER``             the previous manager, which counted read-ahead  RING_HIGH_WATER reads 3, the model's mark is 16
                                pieces out of the ring
word matching no handshake      the rule without the receiver exceptions, on    top_r4_lock_drop fails on words 32 and 33
                                the design as built
word kept after training again  ``+plant=late_garble`` on top_r4_lock_drop,     word 50 is c000000000000001 and matches no
                                which changes one word in the gearbox after     word handed to the link (beam off, kept by
                                the receiver has trained again                  the receiver)
F_RANGE pulse, word below       ``dac-mutants`` rows ``range_low``,             word mismatch at 1587, F_RANGE is 0 at 1393,
DEFL_MIN, whole words across a  ``range_pulse`` and ``reset_cut``               dac reset: word 149 cut or changed
DAC reset (dac-smoke)
turn select and end flags of    ``dac-mutants`` rows ``head_last_select``,      head_last mismatch in lanes 3 and 1,
the reorder unit against the    ``head_last_load``, ``turn_select_idle`` and    turn_select mismatch with turn_active 0,
values they replace (dac-smoke) ``at_end_valid``                                at_end mismatch in lane 3
no unknown control output       ``+xplant`` on the four-state run, which forces "control output unknown", in CI as
(``tb-top-x``)                  the beam pattern to X                           ``tb-top-x-check-test``
clock offsets at the pins       copies of the three clock models that round     top_interior, top_edges and top_stripe_edge
                                each delay to 1 ps, as before run 4 of the      fail on every clock, for example "shot_clk ran
                                long runs                                       at 0.0 ppm at the pins, set to -80.0 with 0.0
                                                                                of wander" and "ifm_clk ran at 320.0 ppm"
PLL outputs against the         a copy of the PLL model of release 2.0, which   every case run fails: in top_interior
reference                       measures one reference period at lock and runs  "dac_sclk ran 30.03 ppm off ref_clk in the
                                free                                            window ending at 8192247" (ps) and "sys_clk
                                                                                ran at 250.0 ppm, ref_ppm 30.0 with 0.0 of
                                                                                wander"; in top_r4_ref_stop (no offset)
                                                                                "loop_clk ran at -62.5 ppm"
the same, for the wander        a copy of the new PLL model with a 4,096-period top_stage_motion (ref_wander 10) fails with
                                window and no phase term, which finds the       "dac_sclk ran 12.45 ppm off ref_clk in the
                                offset but follows the wander late              window ending at 36.869 us" while its mean of
                                                                                +125.4 ppm passes; top_interior (no wander)
                                                                                passes
netlist smoke test              bit 0 of expected word 5 inverted               exactly one error, on word 5
                                (``--flip-expected 5:0``)
reserved table bits (blanking   the two table cases on 40d85f7, which has no    word 23 is 80c0000000410000, must be BLANK;
from ``fault_at``, FAULT,       reserved-bit check                              fault bit 24 not latched; FAULT_FIRST reads
FAULT_FIRST, FAULT_COUNT24)                                                     0000000; FAULT_COUNT24 reads 0, expected 3
the same in CI                  ``planted-table_reserved_check``: both table    both fail on the bad subfield's SUBFIELD word,
                                cases on a copy of the table fetch whose        which is not BLANK; the target passes
                                reserved-bit term is tied to zero
a plant that cannot be placed   ``planted-table_reserved_check`` on 40d85f7,    the pattern matches 0 times and the target
                                whose fetch has no such term                    fails
``exposed_before_fault``        top_table_reserved_word without its sender      word 17 is BLANK, before the fault at word 23
                                pause, on the changed RTL
``other_faults``                top_table_reserved_check with no other bit      FAULT reads 1400000, only 1000000 and any of
                                allowed, on the changed RTL                     0000000 may be set (F_POISON beside it)
``table_bits``, ``fault_at``    an entry that the case does not load, bits      not in tables.hex; changes nothing; no
                                that are already set, a column that the job     SUBFIELD word of stripe 1 row 0 column 3
                                does not have
F_BEAM_WITHDRAWN and its        top_beam_withdrawn_job and top_beam_request on  word 28 is 40c0100a2004a01e, must be BLANK;
120 ns bound, the request       40d85f7                                         F_BEAM_WITHDRAWN not latched 2 us after the
dropped while it is latched                                                     withdrawal; CONTROL reads 00000004 after a
                                                                                request written with a fault latched
quiet link at the withdrawal    top_beam_request withdrawn 1 µs after word 20   word 803feffff8800001 handed to the link 64 ns
                                (``beam_off 20 1``), with words still flowing   after the withdrawal
a job word after the            top_beam_withdrawn_job withdrawn 3 µs after     no SHOT or SUBFIELD word was handed to the
withdrawal                      its last word, without the pause                link after the withdrawal
no fault between jobs           a copy of the changed DAC link that latches     FAULT reads 2000000 after the request was
                                F_BEAM_WITHDRAWN on the falling edge of the     withdrawn between jobs
                                synchronized request, built by hand
capture window against the      copies of ``capture.sv`` built by hand: the     slot 0 not an eligible word within 64 ns of
handshakes, its first and last  window write address with bit 0 inverted        the arm (window, full); slot 1 is the word of
slot                                                                            handshake 311, not 312 (restart)
the same                        the last word of the window written to slot 0   slot 0 not an eligible word within 64 ns of
                                                                                the arm, in all three cases
back-to-back capture reads in   a read data register that returns the word of   CAPTURE_CONTROL reads 00000000 unarmed
one request                     the previous strobe                             (window); CAPTURE_INDEX reads 01900002 and
                                                                                08000002, the status, after 0 was written
trapezoid terms placed by the   a copy of ``dispatch_fetch.sv`` that hands      all seven trapezoid cases fail, for example
lane (top_trap cases)           ``txy`` and ``tyx`` to the lanes as zero        top_trap_corner word 1 is 400c7004ac050028,
                                                                                expected 400c7004a8050028
tile check at ``L + m``         a copy of ``lane_datapath.sv`` that accepts a   over_right word 6 is 420010401801c001 and
(margin cases)                  far edge at ``L + m + 1``                       over_top word 11 is 410060800400200e, both must
                                                                                be BLANK; the other five pass
the same                        a copy that accepts far edges up to             margin_inside blanked, beam enable stopped at
                                ``L + m - 1`` only                              the end of a clean run; over_right reads
                                                                                FAULT_COUNT10 3; over_top has word 3 BLANK
                                                                                before its fault
rounding of the local gains     a copy of ``lane_pkg.sv`` whose ``add_term``    all seven passed at first, so entry 4 of
(top_trap_t1_worst)             rounds AX and AY down                           top_trap_t1_worst was added; then word 30 is
                                                                                41bb706edc050028, expected 41bb706edc052029
F_REORDER on a bad turn         a copy of ``reorder_apply.sv`` whose fault      OPENS_WITH_SHOT: no F_REORDER
(dac-smoke)                     port never carries F_REORDER, the hold kept
bad word and every later word   copies of ``reorder.sv`` that miss a SHOT       word mismatch at 15941, 17284 and 18700
BLANK (dac-smoke)               opening, an end-marker opening or an IDLE       (got 4da820754112cb39, 80c0400cec000000
                                word, one that never raises F_REORDER, and one  and 4b9b8b53ab23955f, want c000000000000000)
                                of ``reorder_apply.sv`` without the hold
later turns in dispatch order   a copy of ``reorder.sv`` whose turn does not    order mismatch at 17277 (OPENS_WITH_END);
(dac-smoke)                     end at an opening end marker, and one that      order mismatch at 15941 (OPENS_WITH_SHOT)
                                drops the bad word
one link word per lane word,    a copy of ``apply.sv`` that drops a BLANK-kind  IDLE_IN_TURN: not drained, 1 words taken and
stream drained (dac-smoke)      word after taking it                            not handed over; 158 words handed to the
                                                                                link from the bad word on, 159 sent
no F_REORDER on a good opening  a copy of ``reorder.sv`` that takes a SHOT      F_REORDER in an ordered stream at 34
(dac-smoke)                     word as the good opening
the phase's own guards          copies of the testbench with a fault latched    ordered words left or a fault latched before
(dac-smoke)                     before the bad word, one expected word added,   the bad word; 1 words of the later turns not
                                and no order check in the next job              seen in order; 0 of the next job's 255 words
                                                                                checked in order
IDLE-kind word passed on as     a copy of ``reorder.sv`` that passes it on      at first not caught, because the apply stage
BLANK (dac-smoke)               unchanged                                       blanks every word that is not SHOT or
                                                                                SUBFIELD. With the check at the apply stage's
                                                                                input: "IDLE-kind word 17a11ee85fd949b9 passed
                                                                                to the apply stage at 18692" and
                                                                                "IDLE_IN_TURN: 0 BLANK words reached the apply
                                                                                stage" (DAC mutant row ``idle_passed``)
beam enable across a stopped    top_u1_pll_drop_bit0 to bit3 on the release     beam_enable_p rose 3 times after dac_clk
DAC clock (pll_drop)            2.0 RTL (RST tied low, registers not cleared)   stopped, in every case
data pairs zero after the       the same                                        data pairs carried 11fb after dac_clk
restart (pll_drop)                                                              restarted, 17 or 18 nonzero samples
all three, in CI                ``planted-serializer_rst_low``,                 see *Stopped clocks*; each plant raises
                                ``planted-serializer_feed_kept`` and            beam_enable_p in every pll_drop case
                                ``planted-serializer_restart_hold_off``
interferometer samples across   a hand-built copy of ``fsc_top`` with the       2677 samples at the predictor for 2700
a shot clock stop               interferometer cells on the shot link's cell    frames sent, longest gap 504000
                                reset, on top_u2_shot_clock_stop
F_SHOT_RESET and new training   an earlier form of top_u2_shot_clock_stop (stop the shot link kept its lock and did not
after a shot clock stop         at word 30) on the release 2.0 RTL              train again; F_SHOT_RESET not latched
close_reassign count            top_r1_three_columns with ``close_reassign 1``  0 sequences seen, 1 wanted
segment-1 start after the       top_close_reassign on a copy of                 10 segment-1 starts before the closed_ack
closed_ack below                ``dispatch_tracker.sv`` whose segment-1         below, the first (0, 2, 0); then a wrong
                                candidates, and its own reference for them,     word 79 and a time-out with 454 of 458 words
                                ignore the feeders
=============================== =============================================== ==============================================

``planted-table_reserved_check`` (in ``make test``) writes the copy with
``tests/planted/substitute.py`` from ``tests/planted/table_reserved_check.plant``,
which names the file, a regular expression and its replacement. The
expression must match exactly once and the copy must differ, or no copy is
written and the target fails. It then builds the whole testbench on the
copy and runs both table cases, and it passes only when each of them fails
with bit 24 missing from FAULT or a word of the bad subfield not blanked. The
build takes about 5 minutes on two processors (8.5 minutes of processor
time), and the two cases about 15 s.

Before these runs only ``top_r3_crc_first_record`` passed. The causes, in
the order the runs showed them, were:

================================ ============================================================
Cause                            Symptom
================================ ============================================================
Backdoor writes repeated with    configuration all zero in sys_clk and loop_clk, every
zero data                        header poisoned (F_TABLE_RANGE, F_HEADER, F_SHOT_FORMAT)
Case values not parsed           the registers kept the testbench defaults (4 columns,
(``$sscanf`` returns -1)         4,096 entries)
No SRAM board timing, SRAM clock table words returned one access late, F_TABLE_CHECK on
rising with the address launch   every fetch
(``fsc_top`` had D0 high)
FPGA pads driven without         piece read behind a write captured the write word,
clock-to-output in simulation    F_PIECE_PARITY
Stall forced ``shot_take``       records read twice, 4,991 words for 1,678 expected
Words judged by arrival after a  words handed over before ``ref_stop`` or ``lock_drop``
frozen clock, one edge counted   failed as not blanked
as toggling
Recovery without configuration   after a sys_clk reset the second pass ran on reset
                                 values and was poisoned
RGMII receive nibbles on the     no request answered, ``top_network`` killed at 900 s
wrong clock edges
================================ ============================================================

Link state registers
~~~~~~~~~~~~~~~~~~~~

``make tb-top-link`` runs four cases on the build of ``tb-top``. The host
writes ``COUNTER_CLEAR`` once the links are up and reads 0x090 to 0x0E4 in
one READ over RGMII after the clear, after every step of the case and after
the host's second pass. Each count is compared with the testbench's own
count since the clear: a training for every restart, domain reset and slip
that it causes, and every error that the senders send on request. The
senders can send a CRC record that does not match, skip a sequence number,
send an interferometer frame with a wrong sync byte under a matching CRC,
and insert one extra UI, which moves every later record or frame boundary.
Packets are the PACKET records that the shot sender sent, which it sends
only while hold is low. Samples are the frames written into the predictor's
crossing, counted between the bus strobes of the clear and of the read, and
may differ by one from the register. ``STAGE_AGE`` must lie between the time
since the newest sample reached the predictor and 1 µs more, and
``STAGE_AGE_MAX`` between the longest gap between samples since the clear
and 1 µs more, or at full scale after a DAC restart. A state is read while
its link is stopped (0) and polled after it returns until it reads 2, for
600 µs at most.

=================================== ============================================================
Directive                           Effect
=================================== ============================================================
``link_registers``                  the clear and the block reads above, with ``network``
``link_sequence`` LINK WORD HOLD    steps on one link (shot, ifm or dac), one after another:
STEP...                             ``restart`` stops the link clock for HOLD µs at a packet
                                    or frame boundary (dac_sclk by the DAC start-up's hold),
                                    ``restart_clear`` also writes the clear while it is
                                    stopped and reads that link's counts as zero at once,
                                    ``reset`` holds the DAC domain in reset with its clock
                                    running, ``crc``, ``frame`` and ``align`` send an error;
                                    then a host recovery and the case again
``ifm_age_reset`` WORD US           the ifm domain alone in reset for US µs, with the reads
                                    of ``STAGE_AGE`` described below
=================================== ============================================================

=================== ===========================================================================
Case                Steps
=================== ===========================================================================
top_link_shot       shot link: CRC error, sequence gap, restart, restart with a clear, slip
top_link_ifm        interferometer: CRC error, wrong sync byte, restart, restart with a clear,
                    slip
top_link_dac        DAC link: domain reset, restart of dac_sclk with a clear
top_v3_ifm_age      review row V3: a 12 µs interferometer reset in mid-stripe
=================== ===========================================================================

In ``top_v3_ifm_age`` the host reads ``STAGE_AGE`` once a microsecond
during the reset. Each read must not be lower than the one before, and each
read taken more than 2.2 µs after the last sample must be above 2,000 ns.
Once the link is trained again ``STAGE_AGE`` must be below 2,000 ns and
``STAGE_AGE_MAX`` at least the largest value read. The first word at the DAC
receiver after the last sample plus 2 µs must be BLANK. The reset also
latches ``F_IFM_RESET``, which blanks earlier, so the case cannot tell the
age check from the fault latch.

A slip of the shot link gives bad records of an unknown type until the
lock drops. Four drop it, and the parser can take two more from its
pipeline, so the case allows 4 to 6 frame errors per slip (6 in every run so
far). An interferometer slip gives four frames without their sync byte.

Only a loss of PLL lock stops dac_sclk in the design, and it resets sys_clk
as well. The DAC restart forces the start-up's hold instead, to put a
clear into a stopped dac_sclk with the register bus running.

The release 2.1 control unit is checked by ``make tb-golden-registers``. It
takes the control unit's sources from the release 2.1 commit (f9b4e0f) into
the build folder and drives it over RGMII with the host model. The bench
writes every writable release 2.1 register but ``CONTROL`` and
``FLASH_COMMAND``, whose writes start events, and the page buffer, reads
them all, then reads, writes (all ones, and 0xC0DE in the upper half) and reads
again every address from 0x080 to 0x0FC, singly and as one block. Every read
there must return zero with status OK, every write must be answered with
status OK, and afterwards every release 2.1 register and buffer word must
read as before, ``NET_REQUESTS`` must have grown by the number of requests,
and no capture, job start, table switch, SRAM, flash, MDIO or
reconfiguration strobe may have left the unit. The target fails when the
commit is not in the clone and runs in the full set, because CI does not
fetch the history.

Every check was seen to fail once on a plant. The link plants are copies of
``link_status.sv`` built into the whole design and run in the full set
(``planted-link_*``). Their runs raise Verilator's error limit, because the
count reset also trips the Gray step assertion of ``link_status``.

=============================== =============================================== =============================================
Plant                           Bad input                                       Result
=============================== =============================================== =============================================
``link_crc_dropped``            the shot link's CRC event kept from its count   top_link_shot: SHOT_CRC_ERRORS reads 0, the
                                                                                testbench counts 1
``link_base_unloaded``          ``COUNTER_CLEAR`` does not load the base        top_link_shot: after the first clear
                                                                                SHOT_TRAININGS reads 2, the testbench counts 0
``link_count_reset``            the shot link's counts reset with the link      top_link_shot: after the first restart
                                (review row V4)                                 SHOT_TRAININGS reads 4294967295, the
                                                                                testbench counts 1
``link_age_reset``              the age taken as zero while the ifm domain is   top_v3_ifm_age: STAGE_AGE reads 0 ns, 4160 ns
                                in reset (review row V3)                        after the last sample before the reset
``golden_register_alias``       the release 2.1 decode widened to 0x0FC         tb_golden_registers: 080 reads 46534301 (ID),
                                                                                084 reads 00020001 (VERSION), and the write
                                                                                of all ones to 088 reaches CONTROL and resets
                                                                                the PHY
=============================== =============================================== =============================================

Restarts at the pins
~~~~~~~~~~~~~~~~~~~~

Three targets run on the build of ``tb-top``: ``tb-top-status``,
``tb-top-phy-reset`` and ``tb-top-dac-training``. The first two do their
steps once both links are trained and before the sender starts, then
recover as the host does (job start, fault clear until ``FAULT`` reads
zero, beam request), and the job must then come out exactly.

=================================== ============================================================
Directive                           Effect
=================================== ============================================================
``status_clock_stop``               ``status_led`` must read 0111. shot_clk stops for 5 µs,
                                    after which ``SHOT_STATE`` must read 0 and
                                    ``status_led[1]`` low, ``[0]`` high, and ``[3]`` high if
                                    ``FAULT`` is not zero. Once the link is locked again
                                    ``[1]`` must be high. ifm_clk then stops at a frame
                                    boundary with the same checks on ``IFM_STATE`` and
                                    ``status_led[2]``, and after the recovery
                                    ``status_led`` must read 0111
``phy_reset_request`` N             with ``network``, N times: the host sends WRITE
                                    ``CONTROL`` = 0x8 once, without a retry, and then
                                    ``CONTROL`` = 0x0, which reaches the pins only if
                                    ``phy_reset_n`` is high again, because a PHY in reset
                                    passes no frame. ``phy_reset_n`` must fall within 20 µs,
                                    stay low for ``PHY_RESET_CYCLES`` of the build (256) to
                                    twice that many sys_clk cycles, and the host must then
                                    read ID and VERSION and write ``CONTROL`` = 0x0. A reset
                                    still running after 200 µs ends the run
``dac_training`` N                  after every release of ``dac_reset`` the pins are sampled
                                    1 ns after each ``dac_clk`` edge. The first UI with any
                                    pair high must come within 64 cycles and starts cycle 0
                                    (pair 1 sends IDLE nibble 1, 0xB, whose first bit is 1).
                                    From there 32 beats of 4 UIs must carry, on pair q in
                                    cycle k, nibble (q - k) mod 16 of the IDLE word, nibble 0
                                    being bits 63:60 and the first UI the top bit. The case
                                    must release ``dac_reset`` N times, power-up included
``board_reset`` WORD US             ``board_reset_n`` low for US µs, then a host recovery and
                                    the case again
=================================== ============================================================

The DAC training is checked only with the shortened training of the build
(64 frames). The first two frames do not depend on the training length,
and the production length of 1,024 frames is not run at the top level.

================================ ======================= ===============================================
Case                             Target                  Steps
================================ ======================= ===============================================
top_status_clock_stop            ``tb-top-status``       ``status_clock_stop``
top_phy_reset_request            ``tb-top-phy-reset``    two PHY resets from the host
top_dac_training_lock_drop       ``tb-top-dac-training`` power-up, then PLL lock forced low at word 4
top_dac_training_board_reset     ``tb-top-dac-training`` power-up, then ``board_reset_n`` low for 1 µs
                                                         at word 4
================================ ======================= ===============================================

The design at 11e04b4 fails all four, each on the property it checks, and
passes every other check of these cases. The runs took 11 to 34 s each with
the testbench built.

================================ ==============================================================
Case                             Result on 11e04b4
================================ ==============================================================
top_status_clock_stop            5 µs after shot_clk stopped, ``SHOT_STATE`` reads 0 and
                                 ``status_led`` reads 0111. ``status_led[2]`` falls with
                                 ifm_clk stopped and returns, as specified
top_phy_reset_request            after the first WRITE ``CONTROL`` = 0x8, ``phy_reset_n`` is
                                 still low 200 µs later (24,999 sys_clk cycles against 256),
                                 and a read of VERSION gets no reply
top_dac_training_lock_drop       after power-up and after the loss of lock, the cycles at the
                                 pins run 0 0 1 2 ... 15 0, so frame 0 is 17 cycles long
top_dac_training_board_reset     the same after power-up and after the ``board_reset_n`` pulse
================================ ==============================================================

On 6622b89, which carries the changes to the status LEDs, ``CONTROL[3]``
and the DAC gearbox, the four cases pass. Both PHY resets last 256 sys_clk
cycles and the host is answered after each, and frames 0 and 1 come out as
specified after every DAC reset, the first cycle 19 UI after the release.

Long runs
~~~~~~~~~

``make long-runs`` (in ``make full``) runs whole stripes through the pins to
show the rates at full length. Its cases hold a quarter of a million shots
each, so they are generated into ``$(BUILD)/tb_top/long/cases`` from the
``fsc_gen`` commands in ``mk/tb_top.mk``, with their ``#tb`` lines appended,
and are not committed. Two run at a time. A run fails after 20 ms (the
nominal cases) or 60 ms (the ring cases) of simulated time, set by
``timeout_us``, or after four hours of wall time. At about 45 µs of
simulated time per second a nominal case takes about a minute and a ring
case five (*Top-level long runs, run 3*). The target then runs
``long-runs-check-test`` (below).

==================================== ============================================
Case                                 Job
==================================== ============================================
top_long_nominal_16col               nominal mix at 16 columns: two stripes of 64
                                     rows, 100 shots per subfield, a fifth split
                                     across the right or top edge, packets of 64
                                     (204,800 shots)
top_long_nominal_16col_trap          the same mix with trapezoid tables (terms up
                                     to 252), a stationary stage term and
                                     drifting clocks (set A below)
top_long_nominal_16col_trap_motion   the same with another seed, drifting clocks
                                     (set B) and a moving stage (``stage_motion
                                     24 24 1048576``)
top_long_nominal_16col_trap_motion_a the same with a third seed and drift set A
top_long_ring_fill                   2 columns, two stripes of 254 rows. The last
                                     column of stripe 0 holds 250,000 shots
                                     across its right edge, 1,000 in each of rows
                                     0 to 249, and every other subfield is empty,
                                     so stripe 1 drains exactly the ring's limit,
                                     and ``RING_HIGH_WATER`` must read the
                                     model's mark (``high_water``)
top_long_ring_fill_trap              the same with trapezoid tables and drifting
                                     clocks (set A)
top_long_ring_over                   the same as the ring fill with 250,001 shots
                                     (row 0 takes 1,001), one piece over the
                                     limit, so F_RING_OVERFLOW must latch, every
                                     word from the model's marker on must be
                                     BLANK and ``RING_HIGH_WATER`` must read
                                     250,000
==================================== ============================================

The drift sets move the shot link by 250 ppm, the interferometer by 500
ppm and the reference by 125 ppm, each with wander. The device clocks follow
the reference, so the reference always goes the other way from both links.
A positive setting lengthens the period, so in set A both links run slow
against a fast device and in set B fast against a slow one. That puts 375
ppm between the shot link and the loop and 625 ppm between the
interferometer and the predictor.

===== ========================== ========================== ========================
Set   ``shot_ppm``, ``wander``   ``ifm_ppm``, ``wander``    ``ref_ppm``, ``wander``
===== ========================== ========================== ========================
A     250, 20                    500, 15                    -125, 10
B     -250, 20                   -500, 15                   125, 10
===== ========================== ========================== ========================

The last four rows of stripe 0 in the ring cases are empty on purpose. Each
of their last-column subfields waits for the one below, so they fill the
lanes behind the last writer, and the first subfield of stripe 1 gets no
lane before that writer has closed. The live occupancy therefore reaches the
whole count before any piece is read.

With ``+rates`` the testbench measures the run as follows and writes the
figures to ``rates.txt`` in the case folder. The target gathers every
``rates.txt`` with the verdicts into ``$(BUILD)/tb_top/long/summary.txt``,
and a run that leaves no ``rates.txt`` fails the target.

===================== =======================================================
Figure                How it is taken
===================== =======================================================
stripe window         from the stripe's first SUBFIELD word to its last word
                      at the DAC receiver, with the words assigned to a
                      stripe by the SUBFIELD word's stripe field
run window            from the first shot record sent to the last expected
                      word
shots per second      SHOT lines of the stripe in the case over the window
words per second      words received in the window
accesses per cycle    accesses at the ZBT model's pins (``ce_n``, ``cke_n``
                      and ``adv_ld`` low) per sram_clk cycle
bus busy              share of sram_clk cycles in which the data bus carried
                      a word, write data sampled at the SRAM clock edge and
                      read data at the falling edge after the edge that drove
                      it
requested             share of cycles with ``fetch_req_valid`` or
                      ``piece_req_valid`` high at ``zbt_ctrl``, and accesses
                      per requested cycle
hold                  share of cycles with ``shot_hold`` high
ring high water       ``RING_HIGH_WATER`` read over the register bus at the
                      end, beside the model's ``ring_high_water``
===================== =======================================================

A ZBT device needs no dead cycle between a read and a write, so every access
takes exactly one data cycle and the bus busy figure equals accesses per
cycle. It is counted from the bus itself as a cross-check. Host accesses
are not counted as requests, because the long cases load the tables
through the SRAM model and make none. ``rates.txt`` also gives the mean,
shortest and longest period of ``shot_clk``, ``ifm_clk`` and ``ref_clk`` at
the pins from power-up to the end, and the offset and worst window of each
PLL output. The results are in *Loop rates*, section
Top-level long runs.

Moving stage
~~~~~~~~~~~~

The reference model knows only a stationary stage, because which sample
pair and which ``d`` a word gets depends on timing. With ``stage_motion``
the testbench replaces the frames of ``ifm.hex`` with 4,096 frames of its
own, sequence numbers and CRC-16 as in *Record formats and arithmetic*. The
path of each axis is a slow sine over the 4,096 frames (409.6 µs) with four
fifths of the amplitude and a ripple of sixteen times the frequency with one
fifth, so the replayed loop has no step. With X = 24 the x term moves by up
to 1.5 grid units per microsecond. The case must have no ``STAGE`` line,
which makes the model's words those before the stage term. For every word
the apply stage takes (``take`` of ``apply``), the testbench keeps the word
and the terms on its ports (``stage_sx``, ``stage_sy``, ``stage_yaw``), and
before the pass is compared it checks:

1. the word taken equals the model's word of the same index,
2. the terms are the prediction of *Record formats and arithmetic*, section
   Stage-error prediction and apply, from two consecutive frames sent and
   some ``d`` from 0 to 255, where the newer frame had ended at the pins
   before the take and the older one ended less than 2 µs before the word
   reached the DAC receiver,
3. over the pass, ``stage_sx`` and ``stage_sy`` each span at least 2 grid
   units and ``stage_yaw`` changes, so that a stage that stood still cannot
   pass.

The model's word is then moved by those terms as the apply stage does (shift
and rounded yaw rotation of SHOT and SUBFIELD words), and the pass is
compared word for word with the moved words as usual. The run prints the
range of every term and the youngest and oldest age of the older sample at
the receiver. The check reads ports below the top level, so it does not run
on the netlist.

``make long-runs-check-test`` runs the short case ``top_stage_motion`` (4
columns, 2 stripes of 6 rows, 50 shots per subfield, trapezoid tables, drift
set B, 3,101 words), which must pass, and then five runs that must each fail
with their own message: expected word 40 changed (``--flip-expected 40:30``),
every frame sent 25 frames late (``+plant=motion_late``), every frame one
grid unit off in x (``+plant=motion_offset``), ``stage_motion 0 0 0`` and
the case with a ``STAGE`` line added.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make tb-top-netlist`` runs ``top_interior`` and ``top_trap_corner`` in the
same testbench on a synthesized netlist of the whole design. The second has
trapezoid terms that differ in every subfield and corner shots that split
into five pieces. ``flow/synth.tcl`` makes it as it
makes the netlist that ``synth-check`` packs, with the three top-level
parameters that the RTL runs of the testbench set too: 4 observed beats, 64
DAC training frames and a PHY reset of 256 cycles.
They reach ``read_slang`` through ``FSC_PARAMETERS``. With the production
values the RGMII receiver stays in reset for 2^21 sys_clk cycles (16.8 ms),
while the host model gives up polling after about 6 ms, so the registers
would never be set.

yosys writes the netlist out as Verilog (``write_verilog -noattr``), and
Verilator builds it with the yosys ECP5 cell models (``cells_sim.v``, read
where yosys installs it). The project's models in ``tests/sim_models`` stand
in for the PLL, oscillator, clock and DDR I/O primitives, which the yosys
library lacks, and ``tests/tb/top/netlist`` holds three models of its own:

==================== ========================================================
Model                Why
==================== ========================================================
``DP16KD``           the yosys library declares the EBR only as a blackbox,
                     so every memory read zero. The model covers what yosys
                     maps to: equal widths of 9, 18 or 36 bits, no output
                     register, byte enables, and the old word on a read in
                     the edge of a write. Any other setting stops the run.
``MULT18X18D``       the yosys library has none. Input, pipeline and output
                     registers only, and an instance with cascade or C inputs
                     stops the run.
``TRELLIS_IO_SIM``   the 36 SRAM data pads are renamed to it before the
                     build, because Verilator rejects the yosys pad model (it
                     tests T for Z) once T comes from a register
==================== ========================================================

Verilator keeps the first of two definitions of a module, so the own models
are read before ``cells_sim.v``. The MDIO tristate cell (``$_TBUF_``) comes
from the yosys generic cell library (``simcells.v``). The C++ is built with
``--output-groups 0`` and ``-O0``. Verilator 5.046 otherwise joins the files
into one per build job, and the larger of the two was still compiling at
``-Os`` after 20 minutes.

The testbench is built with ``TB_NETLIST``. Flattening keeps the design's
internal nets only as aliases under their flattened names (for example
``control_unit.bus_write``), which the testbench can read but not force.
The registers are therefore written over RGMII with the host model, any
force fails the run, and only a case without events can run.

The target runs both cases, and beside them ``top_interior`` a second time.
The cases must pass. The second run of ``top_interior`` inverts bit 0 of expected word 5, a shot word that has been through
a lane and the stage-error add, with ``run_cases.py --flip-expected 5:0``.
It must fail with exactly one error, on that word, so a run that compares
nothing and a run that fails everywhere are both caught.

The case sends its 18 records and gets its 11 words at 281 µs of simulated
time, at about 2 µs per second, so a run takes about 2.5 minutes and the
whole target about 12, most of it the Verilator build (*Netlist smoke test,
run 1*). It belongs to ``make full`` and is not in CI.

============================================ ======= ==========================
Run                                          Result  Wall time
============================================ ======= ==========================
``top_interior`` on the netlist              PASS    143.9 s
the same with bit 0 of word 5 inverted       FAIL    136.9 s, only word 5 wrong
============================================ ======= ==========================

In *Release run 5* (1e1ba43) ``top_interior`` passed in 149.5 s,
``top_trap_corner`` in 125.3 s, and the inverted run failed on word 5 alone.

Earlier runs gave no verdict. The netlist testbench had stopped building
once the testbench reached below the top level and the SRAM pads gained
their registered T, every EBR read zero, and with the production PHY reset
no register write can reach the design before the host gives up.

Not checked by this test: the netlist with the production values of the
parameters, which *Production netlist run* below covers for ``top_interior``,
unknown values (Verilator has two states), delays, any case with events, and
SRAM traffic beyond that of the two cases (``top_trap_corner`` reads the
SRAM 134 times and writes it 6 times).

Production netlist run
~~~~~~~~~~~~~~~~~~~~~~

``make tb-top-netlist-production`` runs ``top_interior`` on the netlist that
the release places and packs, ``build/top/fsc_top.json`` from
``flow/synth.tcl`` with the production parameters: 64 observed beats, 1,024
DAC training frames and a PHY reset of 2^21 sys_clk cycles. Nothing is
synthesized again. yosys writes the netlist out as Verilog as for the smoke
test, and reads the Verilog back. Its statistics must equal those of the
JSON line for line (77,615 cells, 32,339 wires), apart from the renamed SRAM
pads and the escaped name of the MDIO tristate cell, so no cell is lost on
the way. With one cell deleted before the write, the target stops on the
difference.

The testbench is built with ``TB_PRODUCTION`` beside ``TB_NETLIST``. It
changes the start-up only:

1. The RGMII receiver is held in reset until the PHY reset ends, so the
   host waits for ``phy_reset_n`` before it polls ``ID``. The testbench
   counts sys_clk cycles from the end of the sys domain reset to that edge,
   and the run fails unless the count is 2^21 to 2^21 + 4. A netlist
   synthesized with the testbench's settings cannot pass this build: in a
   scratch RTL build with the 256-cycle reset the run failed with "the PHY
   reset lasted 258 sys_clk cycles, not 2097152".
2. The case's time-out (3 ms for ``top_interior``) starts after the PHY
   reset's nominal 16.8 ms.
3. Link training runs at full length. The testbench waits for the shot link
   lock and the DAC receiver's alignment as in every run.
4. A progress line is printed every millisecond of simulated time.

Everything after the start-up is the smoke test's run: registers over
RGMII, the job start and fault clear, the 18 records and the word-for-word
compare of the 11 DAC words. A mismatch, the time-out and a crash all fail
it, and ``run_cases.py`` stops a run after four hours of wall time.

A second copy of ``top_interior`` runs beside it on the same model, with
bit 0 of expected word 5 inverted as in the smoke test. The target fails
unless that copy fails with exactly one error, on word 5, so a production
run that compares nothing cannot pass. The two runs take two cores for the
whole run. The target ends with two summary lines for the run record, the
clean run's and the planted copy's. The first looks like this::

    tb-top-netlist-production: top_interior on build/top/fsc_top.json: FAIL, 12.8 s of wall time,
    281.127 us simulated at 21.96 us per second, PHY reset released after 258 sys_clk cycles,
    shot link locked at 259.091 us

(that line came from the scratch RTL run above, not from the netlist).

The run is long because every clock of the design runs through the whole
PHY reset. At ``-O0``, as the smoke test is built, the model simulated about
2.2 µs per second at a load average of 27 to 43 on 15 cores, so the 17 ms of
the run would take over two hours. A ``perf`` profile of that run put about
half of the time in the design's clocked logic, a quarter in Verilator's
timing scheduler and triggers, and a tenth in array accesses that ``-O0``
leaves as calls. The target therefore compiles the model at ``-O1`` (the
start-up files at ``-O0``) with eight jobs, which built in about 5 minutes
after verilation and simulated about 7 µs per second.

============================================ ======= ==========================
Run                                          Result  Wall time
============================================ ======= ==========================
build at ``-O1`` (verilation and compile)    built   536 s
``top_interior`` on the production netlist   PASS    2,247.3 s, 16,827.8 µs
                                                     simulated (7.49 µs/s)
============================================ ======= ==========================

The PHY reset was released after 2,097,154 sys_clk cycles, at 16,782 µs,
and the host's first poll was answered. The links had trained by then, so
the lock wait ended at 16,806 µs, right after the job start, and the 11
words matched (*Production netlist run 1*). The whole target took 46
minutes.

It belongs to ``make full`` and ``make release``, where it starts with the
seeds, and is not in CI. The testbench-parameter netlist runs of
``tb-top-netlist`` are unchanged.

The planted copy was added after that run and has not yet run on the
production netlist. The recipe was run instead on the smoke test's model
(the netlist with the testbench's parameters, copied into another
``TB_PRODUCTION_DIR``): the clean run passed in 122.7 s and the copy failed
on word 5 alone in 117.7 s, side by side. Its failure paths were run with
stand-in simulators in place of the model, and one that always passes, one
with two errors and one with no output each failed the target.

Not checked by this run: any case other than ``top_interior``, unknown
values, delays, and a fault planted in the netlist itself.

Line coverage
~~~~~~~~~~~~~

``make tb-top-coverage`` builds the testbench with Verilator's
``--coverage-line``, runs the CI set, merges the counts of every case with
``verilator_coverage`` and gives them to ``tests/tb/top/line_coverage.py``.
A line here is a line that Verilator instruments (a statement of a block
or branch), so a file counts fewer lines than it holds. The script fails
when its input is missing, when a line of it cannot be parsed, when a case
left no counts and when no file under ``rtl/`` is in it, so a run that
measured nothing never passes. ``tb-top-coverage-check-test`` (in CI) feeds
it a good count file and a low, an unreadable, a missing and an RTL-less one
from ``tests/cases``, and only the first may pass. The release needs 90% of
the RTL's lines from the top-level testbench.

The first run on the complete design (*Line coverage run 1*: RTL of commit
46b4d0b, the 22 CI cases, Verilator 5.046, all 22 passing) reached 87.7%,
2,879 of 3,282 lines in 43 files, so the target is not met.

=========== ====== ======= ========
Unit        Lines  Covered Coverage
=========== ====== ======= ========
capture     113    89      78.8%
common      87     87      100.0%
control     834    563     67.5%
dac         239    239     100.0%
dispatch    389    384     98.7%
ifm         162    158     97.5%
lane        285    283     99.3%
pending     679    647     95.3%
shot_link   443    378     85.3%
top         51     51      100.0%
total       3,282  2,879   87.7%
=========== ====== ======= ========

*Line coverage run 2* (commit 8892325, the 27 CI cases with the MDIO,
flash, beam-request and new-mask cases, all passing, 12.5 minutes) reached
93.8%, 3,188 of 3,397 lines in 44 files, so the 90% target is met on the CI
set. The long cases were not measured.

=========== ====== ======= ========
Unit        Lines  Covered Coverage
=========== ====== ======= ========
capture     113    94      83.2%
common      87     87      100.0%
control     920    840     91.3%
dac         240    240     100.0%
dispatch    398    392     98.5%
ifm         162    158     97.5%
lane        293    291     99.3%
pending     680    648     95.3%
shot_link   452    386     85.4%
top         52     52      100.0%
total       3,397  3,188   93.8%
=========== ====== ======= ========

The flash cases took the flash updater from 0 to 96.7%. The least covered
files are ``shot_link_parse`` (66.9%: framing, sequence and format errors
other than a CRC error), ``udp_engine`` (81.2%: table requests and rejected
frames), ``rgmii_rx`` (82.0%) and ``capture`` (83.2%: the capture window).
The table of run 1 below lists these groups as they stood before.

The uncovered lines fall into these groups, and each group needs a top-level
case of its own:

============================ ===== ==============================================================
Region                       Lines What no CI case does
============================ ===== ==============================================================
``flash_updater``            174   any flash command: erase, program, read-back verify, the
                                   refusal inside the golden region, the SPI shift states
``udp_engine``, ``rgmii_rx`` 67    TABLE_WRITE and TABLE_READ requests, a bad length, a rejected
                                   frame (bad FCS, another MAC), an oversize or aborted frame
``control_registers``        30    reads of VERSION, FAULT_FIRST and the other status words, the
                                   flash registers, a write to FAULT, the capture read path
``capture``                  24    arming and filling the capture window, the rate counter
                                   clear, lane high-water marks, capture register reads
``shot_link_parse``          21    framing, sequence and format errors other than a CRC error,
                                   the discard state, relock
``shot_link_align``          10    training that fails and retrains
``pending``                  32    spill to the SRAM and refill (``spill_base``,
                                   ``spill_step``), a full next-stripe ring, full generation and
                                   fence counters
four other files             11    a table cache conflict and poison on the fetch path
                                   (``dispatch_fetch``), the grid clamp of ``ifm_predict``, a
                                   bad interferometer frame (``ifm_rx_frame``), two default
                                   branches of ``lane``
``shot_link`` functions      34    ``crc_step``, ``pair_pattern`` and ``all_patterns``, which
                                   only build constants at elaboration, so Verilator never
                                   counts them; they are not left out of the figure
============================ ===== ==============================================================

The long cases (``top_full_*``) were not measured, because each runs for up
to two hours.

Unit testbenches
----------------

=================== ==================================== =================================
Unit                Testbench                            Target
=================== ==================================== =================================
shot link receiver  tests/links_smoke/shot_link_smoke.sv ``links-smoke``
interferometer      tests/links_smoke/ifm_rx_smoke.sv    ``links-smoke``
receiver
gearing start-ups   tests/links_smoke/gearing_smoke.sv   ``links-smoke``
and DDR cell        tests/top/clock_reset_tb.sv          ``top-reset-sim``
resets
lane                tests/lane_smoke                     ``lane-smoke``,
                                                         ``lane-smoke-trapezoid``
dispatcher          tests/dispatch/tb_dispatcher.sv      ``dispatch-tb``
control, capture,   tests/control                        ``control-test``
link state
DAC link            rtl/dac/tb/dac_smoke_tb.sv           ``dac-smoke``
reference model     model/fsc_model_test.cpp             ``refmodel-test``
=================== ==================================== =================================

The testbenches above were written by the units' designers, as smoke
tests during design. ``dispatch-tb`` and ``control-test`` run under Icarus,
where a failed simulation check in the RTL only prints an ``ERROR`` line, so
both targets fail on any such line as well as on the testbench's own count.
The gearing start-ups and their checks are described
in *Clock and reset plan*, section Start-up check. ``synth-check`` also runs
``flow/ddr_resets.py`` on the synthesized netlist, which fails unless every
ODDRX2F and IDDRX2F takes ``RST`` from a flip-flop net of its own edge
clock's start-up (17 cells on dac_eclk, 16 on shot_eclk, 4 on ifm_eclk).
``timing-selftest`` runs it on the small cases ``tests/cases/ddr_resets_*``
and passes only when the case with the beam-enable serializer's ``RST``
tied low fails, as do six variants of the passing case (a shot link cell on
the interferometer's reset, an interferometer cell on its domain reset, the
reset from a LUT, a cell on an unknown edge clock, a missing cell and the
full design's counts). On the netlist of the commit before this change,
whose serializers had ``RST`` tied low and whose link gearboxes took the
domain resets, it reports all 37 cells. In the routed design each net keeps
one name, and the start-up's reset is known by the flip-flop that drives it,
``ddr_reset_q`` since the one-hot start-up. The routed check takes that name
too, and ``timing-selftest`` passes the routed case with its flops renamed
so and fails it with the shot link's and interferometer's flops swapped.
``synth-check`` also runs ``flow/clock_controls.py``,
which fails unless every ECLKSYNCB ``STOP`` and every CLKDIVF ``RST`` is
driven by the ``Q`` of a TRELLIS_FF through wires and plain buffers alone
(three of each). It also fails when it finds none of these cells, a driver
of a type it does not know, or a netlist it cannot read, and the full-size
report runs it on the routed design. ``clock-controls-check-test`` runs it
on the small cases ``tests/cases/clock_controls_*``: the passing case (one
``STOP`` through a buffer) and its routed form must pass, and a ``STOP``
decoded by a LUT4, a netlist without the cells, a cut-off file, a flip-flop
of unknown type and the routed case with TRELLIS_COMB drivers must each
fail with their own message. On the netlist of 11e04b4 it finds all six
pins driven by LUT4 decodes of the start-ups' state, and on that of 6622b89
all six driven by the start-ups' own flip-flops. The testbenches below were written from the documents
alone by an engineer who did not write the RTL under test.

Bad turns in the DAC smoke test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last phase of ``dac-smoke`` was added later, from *Reorder, stage-error
apply and DAC link*, section Protocol checks, and the fault table of the
specification, not from the reorder RTL. It drives three bad turns
into the lane inputs:

* a turn that opens with a SHOT word (lane 1),
* a turn that opens with its end marker (lane 2),
* an IDLE-kind word after the SUBFIELD word and three shots of an open turn
  (lane 3).

Each bad word is offered only once the stream has drained, and 21 good
subfields on every lane follow it. The documents require that F_REORDER
pulses, that every word before the bad one leaves corrected, and that the
bad word and every word after it leave as BLANK words until the host clears
the fault. No word is lost either, because an IDLE-kind word is passed on as
a BLANK word and the fault table gives F_REORDER's action as a blanked word,
so the link must take exactly one word for every lane word except the end
markers. The testbench's fault latch answers 16 cycles after the pulse,
later than the specification's 112 ns, so the first BLANK words come from
the unit's own hold and not from ``fault_latched``. The order check at the
apply stage's input skips the bad turn's own words and resumes with the next
turn. After each case a job start and 40 subfields must come out exact and
in order again, and F_REORDER anywhere else in an ordered stream is an error.
The three cases gave one pulse each, 10 to 11 cycles after the phase offered
its first word.

The documents leave these points open, and the phase does not check them:

* When F_REORDER pulses relative to the bad word. Words ahead of the bad one
  that are still in the apply pipeline at the pulse are blanked by the rule
  for a fault not yet seen on ``fault_latched``, while the fault table names
  only "that word and every later one". The drain before each bad word keeps
  the phase clear of this.
* How many pulses one bad turn gives.
* What the bad turn's own words look like between the reorder unit and the
  apply stage, which is an internal interface, apart from the IDLE-kind
  word. The DAC link page has it passed on as a BLANK word, and since the
  apply stage would blank it anyway, the phase checks it at the apply
  stage's input: no word of kind IDLE may arrive there, and the IDLE case
  must deliver exactly one BLANK word.
* Whether F_RANGE may pulse for an IDLE-kind word whose payload lies outside
  DEFL_MIN to DEFL_MAX. The phase keeps the payload in range.

An IDLE-kind word that opens a turn, and a bad turn while another fault is
already latched, are not driven.

=================== ============================== ================================================
Testbench           Target                         What it checks
=================== ============================== ================================================
tb_common           ``tb-common``                  ``rtl/common``: random traffic on two unrelated
                                                   clocks at both clock ratios, each side's reset
                                                   alone while full and in mid-traffic with an
                                                   access in the first cycle after, whole values
                                                   through ``cfg_sync``, reset release on the third
                                                   edge, ``sync_bit`` delay, and a FIFO with the
                                                   registered full flag of the manager's response
                                                   FIFO filled to full
tb_lane             ``tb-lane``                    ``rtl/lane``: words and right and top pieces
                                                   compared bit-exactly with the model's
                                                   arithmetic under random stalls on every output,
                                                   hand-worked and generated cases, random pieces,
                                                   bad shots, poison, tile failures, the timing of
                                                   ``own_done`` and ``closed``, reset and job
                                                   start in mid-subfield
tb_lane             ``tb-lane-trapezoid``          the same bench with trapezoid terms: the
                                                   ``unit_trap_`` and ``gen_trap_`` cases, random
                                                   subfields on their tables with terms over the
                                                   whole 13-bit range on three in ten, wild
                                                   tables with terms, and pieces at the corners of
                                                   the coordinate range with the extreme terms
                                                   (1.41 M pieces and shots, 1.47 M words)
tb_control_eth      ``tb-control-eth``             ``rtl/control`` Ethernet path: ARP, READ, WRITE,
                                                   TABLE_WRITE and TABLE_READ (with a parity
                                                   error), a repeated sequence number, bad
                                                   requests, a bad FCS, another MAC address and a
                                                   fragment, a sys_clk reset in mid-frame, a
                                                   request as the receiver leaves a sys_clk reset,
                                                   and four replies queued behind a stopped
                                                   transmitter
coverage            ``tb-unit-coverage``           line coverage per file and per unit
planted bugs        ``tb-unit-mutants``            14 bugs, each of which must raise a failure
                                                   that the unchanged design does not show
=================== ============================== ================================================

tb_zbt and tb_pending, below, check the SRAM controller and the manager.

=================== ============================== ================================================
Testbench           Target                         What it checks
=================== ============================== ================================================
tb_zbt              ``tb-zbt``                     ``zbt_ctrl`` with the ZBT model behind pad
                                                   delays: random traffic on every client against
                                                   a shadow of the array, latency and order per
                                                   client, read-after-write, write parity and a
                                                   flipped bit flagged on exactly that word, the
                                                   two-cycle read hold, a host write against a
                                                   fetch of one word, each domain's reset alone in
                                                   mid-traffic, model counters at zero
tb_pending          ``tb-pending``                 ``pending`` with ``zbt_ctrl`` and the ZBT model:
                                                   random jobs checked piece by piece on every
                                                   queue, last beats, every piece write at its
                                                   ring slot, the next-row bypass,
                                                   ``closed_ack`` timing and order, direct
                                                   generations, spill and refill, parity poison
                                                   and row tags with their fault pulses, table
                                                   fetches among the pieces, a job start, a loop
                                                   reset and an SRAM reset each in mid-traffic
                                                   with a request in the first cycle after
tb_pending          ``tb-pending-ring``            the same build: the next-stripe ring at a
                                                   limit of 64 pieces, at the limit and past it
tb_pending          ``tb-pending-bypass``          the same build: random jobs in which a top
                                                   piece must take the direct path even when
                                                   another column's top piece arrives in the
                                                   same cycle
tb_pending          ``tb-pending-stale``           the same build: a loop reset alone placed
                                                   0 to 16 cycles after a piece read or a table
                                                   fetch is accepted, then a job start and a new
                                                   job checked piece by piece, and every answer
                                                   that crosses after the reset counted against
                                                   the reads made since
tb_loop             ``tb-loop``                    dispatcher, four lanes, manager, SRAM
                                                   controller and reorder and apply at their clocks
                                                   from the model's record stream, word for word
rate runs           ``rate-runs``                  full-length mixes with measured rates, see
                                                   *Loop rates*
=================== ============================== ================================================

SRAM controller and manager testbenches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both testbenches run once per line of a run list in ``tests/cases``:
``unit_tb_pending_zbt.txt`` for ``tb-zbt``, ``unit_tb_pending_manager.txt``
for ``tb-pending``, ``unit_tb_pending_ring.txt`` for ``tb-pending-ring``,
``unit_tb_pending_bypass.txt`` for ``tb-pending-bypass`` and
``unit_tb_pending_stale.txt`` for ``tb-pending-stale``.
A line gives the run's name, the outcome it must have and its plusargs. A run
that must pass has to end with a tally and no failure. A planted run sets
``+inject``, which changes one value in the testbench's view of the design or
in its expectation, and it must fail with the check named on its line.

Resets and ``job_start`` are driven by a flop of their own clock, which takes
a request from the scenario. tb_pending sets its requests on a falling edge,
so that the one-cycle ``job_start`` pulse is never missed. A reset written by
a scenario task right at a rising edge reached some flops of that edge in
Verilator and not the combinational readies (see Results below).

tb_pending builds the manager with ``STRIPE_LIMIT`` set to 64 pieces, so that
the next-stripe ring can overflow in a short run. To keep the other scenarios
below that limit, a random job gives a last-column subfield at most ten right
pieces, and at most six such subfields (two stripes of up to three rows) hold
ring pieces at once. Before each run, twelve table entries in both banks are
written into the SRAM model, and three of their words get one flipped bit (a
data bit in a first and in a last word, a parity bit in a middle word).

The memory map, the direct queue's on-chip room and the next-row ring and
buffer sizes are taken from *Pending-fragment manager and SRAM controller*
and kept as constants at the top of the testbench. The testbench watches the
manager only at its ports and at the controller's piece port. The one
exception is the premise of ``row_refill``, which counts the cycles in which
a column's bank is written in the cycle after its last write from the
manager's own write strobes (``row_answer_hot`` and ``direct_hot``).

================= =================================================================
Scenario          What it does
================= =================================================================
random            six jobs of 2 to 4 columns and 2 or 3 stripes of 1 to 3 rows on
                  four lanes with random stalls and poison, and a table fetch every
                  few cycles whose words are taken at 70%
spill_refill      a stalled direct queue of 2,048 pieces. A piece goes on chip while
                  the queue held at most 2,044 entries in the cycle before, so D0 to
                  D2044 stay on chip and D2045 is the first to spill. A piece sent
                  while the oldest spilled piece is refilled must spill too
parity_poison     a run of 1,032 top pieces overfills the column's buffer of 1,024,
                  so its tail goes to next-row ring 0, and the piece in slot 0 gets
                  a flipped parity bit
row_tag           three top pieces stay on chip, and the second carries a wrong row
                  tag
row_refill        a run of 1,120 top pieces overfills the column's buffer, so at
                  least 96 go through next-row ring 0, and they are read back while
                  table fetches hold the SRAM, so that two ring pieces reach column
                  0's bank in consecutive cycles
direct_generation two readers of one direct queue, the first stalled on its last
                  piece
close_together    four columns whose lanes close in the same cycle
job_flush,        the queues filled in mid-traffic (a direct queue of 2,056 pieces
loop_reset,       with a spilled tail, 20 next-row and 32 next-stripe pieces, a
sram_reset        segment-1 and a segment-3 stream stalled part way, a table fetch
                  owed and a top port busy), then a job start, a loop reset of 14
                  cycles or an SRAM reset of about 29 cycles, then a new random job
                  whose first ``seg1_req`` and ``tbl_req`` stand at the ports as the
                  reset ends
ring_limit        64, 67 and 37 pieces from the last column into the next-stripe
                  ring while its reader waits for the writer's ``closed_ack``, each
                  in its own job
================= =================================================================

The checks added for these scenarios, and the run that plants a fault for
each, are as follows.

================== ==================================================== ====================
Check              Rule                                                 Planted run
================== ==================================================== ====================
queue order        every segment delivers exactly the pieces of its     queue_order
                   queues, in order
last beat          the last piece carries ``last``, and an ``empty``    last_beat
                   beat is the only beat of a segment without pieces
generation order   a second reader of a direct queue is shown its first generation_order
                   beat only after the first reader was shown its last
                   piece
ring write         every piece written to the SRAM is a piece forwarded ring_write
                   to that ring (all 96 bits, or shape and poison in a
                   spill ring), written once, in the next slot of its
                   ring, from slot 0 after a job start or loop reset
memory map         every piece write lies in a ring of the memory map   memory_map
bypass             no next-row piece goes through the SRAM in a job     bypass,
                   where its column's live pieces never came within     bypass_strict
                   four of its buffer size
ack timing         ``closed_ack_valid`` is high from the cycle after    ack_timing
                   ``closed`` until the acknowledgement is taken
ack order          lanes that close in one cycle are acknowledged       ack_order
                   lowest lane first
closed_ack         no acknowledgement without a close                   closed_ack
port in reset      no ``fwd``, ``seg1_req``, ``seg3_req`` or            loop_reset_port,
                   ``tbl_req`` transfer during a loop reset or job      sram_reset_port,
                   start, in the clear cycle after either, or during    job_start_port
                   an SRAM reset once three loop_clk samples have seen
                   it
old piece          every piece delivered after the manager was emptied  old_piece
                   was forwarded after that
old stream         a segment stream is presented only after its         old_stream
                   request, and segment 3 of column 0 only after its
                   ``seg1_req``
ring high water    ``stripe_high_water`` reads 0 after a job start or   high_water_cleared,
                   loop reset, then the number of pieces kept in the    ring_high_water
                   ring, and keeps that value as the ring drains
ring overflow      one F_RING_OVERFLOW pulse for every piece past the   ring_overflow
                   limit, and the next stripe reads exactly the pieces
                   kept, in order
table data,        every ``tbl_rsp`` word is the SRAM model's word at   table_data,
table parity,      ``bank * 65536 + index * 16 + k`` with its parity    table_parity,
table last         flag, and ``last`` is set on the sixteenth           table_last
table order        no word without a fetch owing it, every fetch        table_order
                   answered in full, and no word of a fetch accepted
                   before a job start or reset
one fetch          no ``tbl_req`` is taken while a word of the last     one_fetch
                   fetch is owed
table coverage     words with and without a parity error were both      table_coverage
                   delivered
spill              D2045 is the first spilled piece                     spill_point
spill refill       a piece sent during a refill spills                  spill_refill_check
================== ==================================================== ====================

In ``tb-pending`` the bypass check leaves out a column whose top piece was
accepted in the same cycle as another column's. The manager's page allows
one top piece per cycle on the direct path without saying whether per bank
or in all, while the specification (section Rates and budgets) sends a top
piece on chip whenever its column's ring is empty. ``tb-pending-bypass``
holds every column to that rule.

A ``setup`` check fails a scenario whose premise did not hold: queues that
were not filled, no transfer offered while the ports had to refuse it, or no
request standing in the first cycle after the reset. The manager's own fault
pulses must stay at zero across a job start or reset. F_LOOP_RESET and
F_SRAM_RESET are latched by the control unit, and the top-level reset cases
check them.

Copies of the manager with one change each were also built by hand and run on
the job_flush, loop_reset, sram_reset and random scenarios with seeds 1 and 2.
They are not part of CI.

========================================== ==================================================
Change                                     Caught by, on both seeds
========================================== ==================================================
``job_start`` left out of the ready hold   job_flush: port in reset
clear cycle left out of the ready hold     job_flush: port in reset. loop_reset, sram_reset:
                                           segment stream, queue order, F_ROW_TAG pulses
SRAM reset no longer clears the loop side  sram_reset: old piece, old stream, queue order,
                                           commit before ack (a check of the testbench
                                           before the read-ahead)
table words of earlier fetches kept at a   job_flush, random: table order
job start
========================================== ==================================================

Note that with the clear cycle left out, the loop reset is still caught only
by the data checks, because the manager's readies stay low for two more
cycles through the SRAM reset synchronizer, which restarts with the loop
reset.

Results
^^^^^^^

``make -k tb-pending tb-pending-ring tb-pending-bypass`` from an empty
manager build took 1 min 14 s on the shared machine: 40 of 40 tb_pending runs
pass, 3 of 3 ``tb-pending-ring`` runs pass, and ``tb-pending-bypass`` passes
its planted run and fails both random runs. The earlier tb_zbt figures (31
of 31 runs) were not rerun.

Three clean tb_zbt seeds used to fail with one "port in reset" failure each,
in the first cycle of the SRAM reset. A trace of clean seed 1, with the
controller's grant register added, shows the cause:

.. code-block:: text

   scenario writes sram_reset <= 1 at 236553009 ps, cycle 35486
   edge 35486: sram_reset 1 | fetch v0 r0 | piece v1 r1 | grant_valid 1 grant_client 0
   edge 35487: sram_reset 1 | fetch v1 r0 | piece v1 r0 | grant_valid 0 grant_client 1

``piece_req_ready`` is ``!sram_reset`` and further terms, so settled values
can never show a reset of 1 with a ready of 1. At edge 35486 the grant
register took the piece through its data path (``grant_client`` became 1)
while ``grant_valid`` took its reset branch, so flops of one edge saw both
values of the reset. The scenario wrote the reset with a non-blocking
assignment right after resuming on that edge, and Verilator 5.046 let some
processes of the edge see the new value. The controller is correct. With the
reset driven from a flop, all five clean seeds pass, and two hand-made copies
of ``zbt_ctrl`` fail "port in reset" on seed 1: readies not gated by the
reset (26 failures) and readies gated by a copy of the reset one cycle late
(1 failure).

Against the manager with the read-ahead, the testbench as it stood failed
16 of 35 runs. Its checks wanted an empty beat after the last piece, every
ring write in the SRAM before ``closed_ack``, every top piece in the SRAM and
the first spill at D509. They now follow the manager's page as above.
``tb-pending-ring`` passes: the high-water marks are 64, 64 and 37, and in
the over-limit job 64 pieces reach the next stripe with three
F_RING_OVERFLOW pulses.

``tb-pending-bypass`` failed as follows against the first read-ahead
manager. On random seed 1, job 0 (four columns), top piece #10 of (0,0,3)
was accepted in the same cycle as #3 of (0,0,1), with no piece of column 3
live. #3 went on chip and #10 was written to slot 0 of next-row ring 3, and
#11 followed it into the ring. Nothing was lost, but the SRAM carried
next-row pieces that the budget assumes never reach it. Since the manager's
timing rework a top piece waits for the direct path instead, and on commit
d411e85 all three runs pass, as do 40 of 40 tb_pending runs, 3 of 3
``tb-pending-ring`` runs and 31 of 31 tb_zbt runs.

Not checked: where the rings restart after an SRAM reset (the first later
write of each ring sets its slot), the row and stripe fields of a spilled
piece, and the acknowledgement order of lanes that close in different
cycles while one acknowledgement waits for its ready.

Not checked: what the dispatcher sees when an SRAM reset comes while a table
fetch is owed. The manager drops the words, the dispatcher is not reset and
its page does not say what follows, so the testbench drops its expectation.
The sys_clk reset is not applied in tb_pending, because the harness keeps the
controller's host ports idle; tb_zbt applies it.

Assertions reached by directed runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some RTL assertions (``$error`` outside synthesis, which stops a Verilator
run) guard a condition that ordinary traffic never reaches, so a fault behind
them would pass every test. The runs below reach each of them, and each
assertion was seen to fail once on a fault planted in a copy of its file.
Three of the plants are kept in ``tests/planted`` and run in ``make test`` as
targets of their own (``mk/planted.mk``), ``planted-engine_reset_stretch``,
``planted-reply_fill_ignored`` and ``planted-bank_write_place``. A fourth,
``planted-arp_byte_unloaded``, takes the engine's ARP byte register as
loaded in every cycle, and ``tb-control-eth`` must stop on "sent from a
stale register" at the first ARP reply. Each builds
its testbench on the copy and passes only when the run stops on the named
assertion. The other three plants were run by hand.

============================== =============================== ============================= ==============================
Assertion                      Reached by                      Plant                         Result on the plant
============================== =============================== ============================= ==============================
receive byte offered to the    ``tb-control-eth``: a READ sent engine reset copy stretched   stops 31 cycles after the
engine in reset (control)      as the receiver leaves a        to 64 cycles past the unit    reset, at 125.436 µs
                               sys_clk reset, first byte       reset (kept)
                               offered 30 cycles after it
reply byte pushed into a full  ``tb-control-eth``: replies     ``tx_room`` and ``tx_open``   stops at 168.476 µs, after the
FIFO (control)                 behind a stopped transmitter,   held high (kept)              reply-start check below
                               FIFO at 2,029 of 2,048 bytes
reply started without room for the same                        ``tx_room`` held high, by     "reply started with 2029 bytes
the largest reply (control)                                    hand                          in the FIFO"; ``tx_open`` then
                                                                                             holds the engine at 2,047
                                                                                             bytes and nothing is pushed
                                                                                             into a full FIFO
reply fill count against the   every cycle of every run        a pop counted whenever the    "reply fill count 3, FIFO
FIFO's level (control)                                         FIFO's output is valid, by    level 3 with 1 pop uncounted"
                                                               hand                          at 1.348 µs
next-row bank written at a     ``tb-pending`` run              ``write_place`` not stepped   stops at 26.468 µs on bank 0;
stale address (pending)        ``row_refill``: column 0        on a write (kept)             the other 40 tb-pending runs
                               written in the cycle after its                                pass with it
                               last write 11 times
registered full flag out of    ``tb-common``, the              flag kept high on a write, by stops at 377 ns; all 41
step with the pointers         ``READY_STAGE`` FIFO filled to  hand                          tb-pending runs pass with it
(async_fifo)                   full
============================== =============================== ============================= ==============================

The first byte after a sys_clk reset. The RGMII receiver is held in reset
for ``PHY_RESET_CYCLES`` after the rest of the control unit leaves it, while
the engine's own reset copy is only one cycle later than the unit's. With
the 200 cycles that the Ethernet testbenches used, no byte could reach the
engine within 64 cycles of a reset (the request below, on a copy of the
testbench with 200 cycles, reached it after 215 cycles and failed the check
that follows). ``tb-control-eth`` now sets 16 cycles and sends a frame
whose preamble meets the receiver's release, and its first byte is offered
to the engine 30 cycles after the unit reset ends. A check
fails the run if that takes 64 cycles or more, or if the request is not
answered. With the production value of 2^21 cycles (256 in ``tb-top``) the
condition cannot occur in the device, so only this testbench reaches it.

The reply FIFO. The engine never outruns the transmitter. A reply leaves at
one byte per cycle plus 24 cycles of preamble, FCS and gap, while the engine
builds the next one only after it has read the next request (at least 64
bytes, one per cycle) and then at one byte per cycle at most (four bytes in
10 cycles for a register read). The FIFO therefore holds little more than the
reply on the wire, and in ``tb-control-eth`` it peaked at 137 bytes before
the phase below. To reach the full condition, the testbench holds the
transmitter's ``frame_start`` low by force, which stands in for a
transmitter that stops. READs of 104, 104, 256 and 1 words give replies of
474, 474, 1,082 and 62 bytes. After the first two the FIFO holds 947 bytes
(the transmitter's input register holds one), just under the 948 of
``REPLY_ROOM``, so the third starts and takes the FIFO to 2,029 bytes. The
fourth must wait, and the FIFO stays at 2,029 for 2,000 cycles until the
force is released. All four replies then arrive in order.

The engine has two guards on this FIFO. It starts a reply only while
``tx_room`` is set, and it holds each byte while ``tx_open`` is low (count
above 2,044). With ``tx_room`` held high, ``tx_open`` alone held the engine
at 2,047 bytes, and ``tx_room`` alone leaves 18 bytes free (948 + 1,082 =
2,030), so the full-FIFO assertion fires only with both held high. The age
of ``tx_room``, argued in *Control and capture units*, is not proven. Two assertions check it where it
matters instead: at the first byte of every reply the FIFO's own level must
be at most ``REPLY_ROOM``, and in every cycle the count must equal the
FIFO's level plus the pop of the cycle before, which the count takes a cycle
late.

The bank write address. A column's address in its next-row bank
(``write_place``) is registered from the pointer of the next cycle, so a
missing step shows only when the same column is written again in the very
next cycle. The manager asks for one column's ring pieces every other cycle
at most, a lane's direct pieces come two cycles apart, and in the 40 earlier
runs no column was written in consecutive cycles. ``row_refill`` sends 1,120
top pieces to column 0, of which 96 or more go through next-row ring 0, and
reads them back while table fetches run. A fetch holds the SRAM for 16
words, the ring reads queue behind it and come back 20 ns apart, and in this
run 98 pieces went through the ring and 11 pairs of them reached the bank in
consecutive loop_clk cycles. A setup check fails the run if none do, and
without the table fetches none did. ``make tb-pending`` passes 41 of 41
runs with ``row_refill``.

The response FIFO's full flag. The manager's response FIFO (16 entries,
``READY_STAGE``) carries piece reads from sram_clk into loop_clk, and its
write port does not look at ``wr_ready``. The registered full flag falls
only when the write side sees 16 entries, and in use it never comes near
that:

* A read is chosen only while ``read_credit`` is set, a register of
  ``reads_out <= READ_CREDITS`` (11). A choice reaches ``reads_out`` four
  cycles later (selection, stage and request registers, then the count) and
  the credit a cycle after that, so up to five reads chosen in a row can be
  missing from the count that the credit was taken from. At most 16 tagged
  reads are outstanding. In the tb-pending runs reads are chosen every other
  cycle at most, and ``reads_out`` reached 14.
* A piece is three SRAM words, so responses are written at most once every
  three sram_clk cycles (20 ns). The loop side takes each one in the cycle it
  appears, because its tag has waited in the tag FIFO since the request. In
  the 47 runs of ``tb-pending``, ``tb-pending-ring`` and
  ``tb-pending-bypass`` the write side saw at most 3 entries and the read
  side 2.
* Even if the loop side took nothing, 16 responses would fit. The first
  moves into the output register and frees its entry, and the write side
  sees that move about 50 ns later (two loop_clk synchronizer stages and the
  fetch, then three sram_clk stages), long before the sixteenth response,
  which comes at least 45 sram_clk cycles (300 ns) after the first. The
  write side would then see 15 entries.

So the flag never falls in the manager, and a fault in it would stay hidden
there. For the reduced manager on one clock this is proven in *The answer
room* below. ``tb-common`` fills a FIFO with the same depth, ``READY_STAGE`` and
the testbench's SRAM and loop clock periods to full, which reaches the
assertion.

The new runs add little simulation time. ``row_refill`` runs in 1.0 s,
``tb-control-eth`` went from 0.15 s to 0.21 s and ``tb-common`` from 0.41 s
to 0.96 s (232,766 checks before, 318,517 after), the last two measured
while other builds ran. Each planted target builds its testbench again on
the copy, most of it Verilator time. Alone, ``planted-bank_write_place`` took
28 s, and ``planted-engine_reset_stretch`` and ``planted-reply_fill_ignored``
together 66 s on two processors. In ``make test`` from a clean clone, seven
targets at a time, they took 109 to 114 s each beside ``tb-top`` (725 s),
and the whole run passed 52 of 52 targets in 739 s.

Equivalence of retimed units
----------------------------

Several units were retimed for timing while every port kept its cycle
behaviour. ``make equiv-retimed`` proves each of them equal to its source
at the commit before the retiming. It is not part of ``make test``, because
it needs the repository's history, and it runs with ``make full`` and ``make
release``.

For each unit the target takes the old source and every package it reads
from that commit with ``git show`` into ``build/equiv``, so a changed
package is compared at its own commit. The new side is the checkout, or a
commit of its own where the proof is of a past change or of the release 2.1
manager. Yosys reads both sides with ``read_slang``, flattens them and maps
memories to flops. ``equiv_make`` pairs the ports and every internal signal
of the same name, and ``equiv_simple``, ``equiv_induct`` (both at the
``-seq`` of the table) and ``equiv_status -assert`` must prove every pair.
An unproven pair, a crash, a missing file or a commit that the clone does
not hold fails the target (a shallow clone must fetch the history first).

================= ========================== ======================================== =====================
Unit              Commit before the change   Change                                   Parameters
================= ========================== ======================================== =====================
apply             2cadf74                    soon flags loaded from early flags,      as built, ``-seq 5``,
                                             blanking copies of the range and stale   copies paired
                                             flags
shot_link_parse   d4b44d7                    record class decoded in stage 1          as built, ``-seq 5``
capture           30da48d                    one read address copy per answer byte    DEPTH_LOG2=4,
                                                                                      ``-seq 5``
control_registers 7320619                    one read slot copy per answer byte       as built, ``-seq 5``
pending           35e0102                    segment-1 request ready from its own     CHIP_LOG2=3,
                                             loop reset and job start copies          BANK_LOG2=4,
                                                                                      AHEAD_LOG2=3, copies
                                                                                      tied, ``-seq 1``
ifm_predict       8af5a83                    take-over registered from phase, accept  as built, ``-seq 1``
                                             and sample_valid of the cycle before
                                             (5cfa235)
zbt_ctrl          15c1afd                    I/O-cell registers on a reset copy of    copy tied, ``-seq 1``,
                                             their own (1ab4252), new side f9b4e0f    new side f9b4e0f
================= ========================== ======================================== =====================

The manager's rework of release 1.1 and the whole line from release 1.0 to
the release 2.1 manager are further units of the same target, described in
*The manager's release line* below.

The capture window is cut to 16 words so that it maps to flops, and the
counters keep their full width. The apply stage's multipliers are read as
the behavioural model of ``dac_mult`` instead of the MULT18X18D, which the
induction cannot look into. That model is the same on both sides, so the
DSP mapping itself is not part of the proof.

The manager is proven on a reduced build. Its direct-queue FIFOs, next-row
banks and read-ahead FIFO hold 2,048, 1,024 and 1,024 entries, which take
too long to map to flops, so the target cuts ``CHIP_LOG2``, ``BANK_LOG2`` and
``AHEAD_LOG2`` to 3, 4 and 3 with the same edit on both sides
(``EQUIV_pending_REDUCE``). The change touches none of these sizes, but what
is proven is the reduced manager. The new manager has two more inputs,
``seg1_loop_reset`` and ``seg1_job_start``. The target turns them into wires
of the new side driven by ``loop_reset`` and ``job_start``
(``EQUIV_pending_TIES``), and this is the one assumption of the proof.
``fsc_top`` takes each copy and its original from two registers of the same
net (``reset_fanout``), so they agree from the first loop_clk edge, and the
simulation check in ``pending.sv`` compares them in every run. With it, all
27,653 pairs are proven, among them ``req1_ready`` and every port of the
manager (``seg1_req_ready``, ``seg3_req_ready``, ``closed_ack_valid``,
``fwd_ready`` and the segment outputs). The change is combinational, so
``-seq 1`` is enough. The run took 346 s on a loaded machine when it was
added, and 114 s in *Equivalence run 1*.

The SRAM controller's I/O-cell registers take ``pad_reset``, a copy of
``sram_reset`` from the same ``reset_fanout`` in ``fsc_top``. The proof
ties the copy to ``sram_reset`` in the same way, and reads the two I/O-cell
primitives as their simulation models.

The apply stage's blanking copies (``soon_6_blank``, ``soon_7_blank``,
``stale_7_blank``, ``range_bad_6_blank`` and ``range_bad_7_blank``) have no
namesake on the old side. Each is paired with the old side's flag that it
copies (``EQUIV_apply_PAIRS``), so the proof shows that every copy equals
its flag in every cycle and that every word is blanked as before. Without
the pairs the copies are free in the induction and the blanking terms that
they feed stay unproven. A copy loaded one cycle off (``soon_7_blank`` from
``early_7`` on a move) leaves its pair unproven.

The proof is the usual one of these commands. Once the two units have agreed
on every paired signal for five cycles (one for the manager), they never
diverge, at a port or at a paired signal. It says nothing about the cycles
after configuration before that point, when flops without a reset hold
their initial values. Every clock of a unit steps together in the proof,
which fits these changes, since none of them touched a crossing. The
manager's loop_clk and sram_clk sides step together too, and its copies
change is in loop_clk logic away from the crossing FIFOs. Signals that exist on one
side only, or change width (the new address and slot copies), are left
unpaired and are proven only through what they drive.

Each proof was seen to fail on a fault planted in a copy of the new source.
``make equiv-retimed-check-test`` plants the faults of
``tests/cases/equiv_plants.txt`` and passes only if every proof then fails
with unproven pairs, or for a unit side by side or a property with a failed
assertion.
``make equiv-retimed`` runs it after the proofs.

====================== =============================================== ======================
Unit                   Planted fault                                   Result
====================== =============================================== ======================
apply                  early flags from ``AGE_LIMIT - 4``              2 unproven (``soon_6``,
                                                                       ``soon_7``)
shot_link_parse        END records left out of the data class          4 unproven
capture                lane range one word short                       12 unproven
                                                                       (``reg_rdata``)
control_registers      byte 2's slot copy never loaded                 8 unproven (``read_q``)
pending                segment-1 ready without its job start copy      1 unproven
                                                                       (``req1_ready``)
zbt_ctrl               tristate flops without their reset copy         36 unproven
                                                                       (``float_flop.Q``)
dispatch_tracker       a slot that closes in the feeder load cycle     assertion fails at
                       kept as a feeder                                step 4
dispatch_fetch         tag RAM address loaded during a pending sweep   assertion fails at
                                                                       step 3
dispatch_fetch_poison  context poison without the cycle of its set     assertion fails at
                       register                                        step 5
gddr_sync              ``STOP`` dropped in the last cycle of step 3    assertion fails at
                                                                       step 33
====================== =============================================== ======================

Side by side
~~~~~~~~~~~~

A unit whose registers moved by a cycle cannot be paired by name, because
its signals of one name differ in the cycle in between. Such a unit is
proven with both versions in one harness instead (``make equiv-pair-UNIT``,
``flow/equiv/pair.sh``). The old source is taken from its commit with its
module renamed, the harness in ``flow/equiv`` drives both from the same
inputs and asserts that every output is equal in every cycle, and
SymbiYosys proves the assertion with ``abc pdr`` from the state in which
every flip-flop of both is zero. The harness also states what the rest of
the design guarantees, and each such assumption is listed here.

====================== ========================== ========================================== ===============
Unit                   Commit before the change   Change                                     Time
====================== ========================== ========================================== ===============
dispatch_tracker       741bc8f                    feeder position compares registered in the 16 to 21 s
                                                  setup cycle, ``feeder_q`` and
                                                  ``setup_wait_q`` loaded a cycle later
dispatch_fetch         741bc8f                    tag RAM in distributed RAM, its read       126 s
                                                  address loaded in every idle cycle
                                                  without a pending sweep
dispatch_fetch_poison  8e06d0d                    context poison set from a register of its  138 s
                                                  own a cycle later, ORed into ``ctx`` in
                                                  that cycle
gddr_sync              970ed68                    one-hot state, control registers loaded    4 to 5 s
                                                  with the state flops' next values, in the
                                                  unwatched and the watched form
====================== ========================== ========================================== ===============

The tracker's harness (``dispatch_tracker_pair.sv``) drives ``alloc_valid``
and ``setup_valid`` from one input, and ``alloc_lane`` and ``setup_lane``
from another, as the dispatcher does with ``setup_q`` and ``job_lane_q``.
It assumes that a lane's context is never taken (``ctx_taken``) in the
cycle that sets up its slot. The fetch engine takes a job in its setup cycle
at the earliest and registers ``ctx_valid``, and a lane is only given a
subfield when it is idle, so the dispatcher keeps to this. The assumption
is needed: without it the proof fails at step 3 on a context taken in the
setup cycle, where the old tracker requests segment 1 a cycle before the
new one. Under it, the outputs (``seg1_req_*``, ``seg3_req_*``,
``slot_open`` and ``closed_ack_ready``) are equal in every cycle for every
input sequence, from the first cycle on.

The fetch harness (``dispatch_fetch_pair.sv``) has no assumption, and both
fetch pairs use it. It sets
``SET_W`` to 2 on both sides, so the cache has four sets and its two arrays
map to flops, and every output, the context and the table requests
included, is proven equal in every cycle. The tag RAM address now differs
from the old one in idle cycles, when the RAM is not read, so the pair is
put side by side rather than paired by name.

The gearing start-up's harness (``gddr_sync_pair.sv``) runs the DAC link's
unwatched form and the input links' watched form (64 cycles) with the
production step of 16 cycles, each pair from its own free reset, hold and
clock-seen inputs, and assumes nothing. Flip-flops with a configuration
value start from it on both sides (``zinit`` keeps it), the rest at zero.
The binary state's decode is gone on the new side, so only the outputs can
be compared.

The manager's release line
~~~~~~~~~~~~~~~~~~~~~~~~~~

Between releases 1.0 and 1.1 the manager was reworked for timing in four
commits after 9e9a6b3 (a9453a6, 4751b9a, b59b6f1 and 085f649). Several of
their new registers are copies of a value that the older manager works out
in the same cycle, such as the third-word flag (``word_index == 2``) or a
column's write place in its bank. Paired by name, such a copy has no
partner, and where it holds its value from one cycle to the next the
induction cannot tell that it still agrees with what it copies. For that
reason a9453a6, 4751b9a and 085f649 left 17, 239 and 46 pairs unproven in
the first scratch comparison.

We state each copy's relation to the value it copies as a wire of the new
side and pair the copy with that wire. The wires come from small relation
modules in ``flow/equiv/relation_*.sv``, which the target binds into the new
manager only (``EQUIV_<unit>_RELATIONS``), and ``equiv_add`` adds each pair
(``EQUIV_<unit>_PAIRS``). A relation pair is a proof obligation like every
other pair, so the relation is proven together with the equivalence, and
wherever the new manager reads the copy the proof reads the relation
instead. A wrong relation leaves its own pair unproven, as the planted
faults below show, so it cannot make a proof pass.

========================= ============================================ ========= ===========================
Copy (new side)           Relation                                     From      Stated in
========================= ============================================ ========= ===========================
``word_third``            ``word_index == 2``                          a9453a6   ``relation_word_third``
``write_place[c]``        ``bank_address(column_class, c / 4,          a9453a6   ``relation_write_place``
                          buffer_write[c])``
``top_column_hot[l]``     ``1 << top_column[l]``                       older     ``relation_top_column``
one-hot lane of both      ``1 << dest_lane`` of the same entry         4751b9a   ``relation_segment3_lane``
entries of
``seg3_req_buffer``
``run_first[c]``,         ``run_table[2c]`` and ``run_table[2c+1]``    085f649   pairs with the old side
``run_second[c]``         of the old side
========================= ============================================ ========= ===========================

``top_column_hot`` is older than the rework, but from a9453a6 on a bank's
write address is gathered with it, so its relation to ``top_column`` is
needed. The relation modules take arrays element by element, because a
reference to a whole array stops synthesis from keeping it as a memory,
whose words are what the proof pairs with the old side. The lane entries
of ``seg3_req_buffer`` grew from 4 to 8 bits, so their old 4 bits are paired
with the low half explicitly as well.

Three more differences are handled by the target:

* From a9453a6 on, a bank's write address is zero while the bank is not
  written, where the old manager presents the address of the direct path.
  The old address is read only by the bank's write port under its write
  enable, so the target gives the old side the same zero in that case
  (``EQUIV_ADDRESS_EDIT``, an edit of the old side only). The address is
  then paired and proven like any other signal.
* From 4751b9a on, ``slot_tag_equal`` compares the kept slot rather than
  the slot's next value. The old and new registers share a name but not a
  meaning, so they are left unpaired (``EQUIV_COMPARE_NAMES``), and the
  signals that read them (``slot_bad``, the row tag fault and the segment-1
  poison) are paired and proven.
* From 4751b9a on, the response FIFO's full flag sees the read pointer a
  cycle later, so near full it differs from the old compare. The manager
  does not look at the flag, and the FIFO drops an answer written while it
  is full. The target makes ``response_fifo.wr_ready`` an input of both
  sides (``EQUIV_ANSWER_CUT``), so a proof that carries the cut holds for
  any value of the flag. That no answer is ever written while either flag
  reads full is the separate proof ``pending_answer_room`` below.

Release 1.0 has two fault bits fewer (``FAULT_BITS`` 24). The release proof
sets it to 26 on the old side. The manager clears ``fault_pulse`` in every
cycle and sets four of its bits, so only the width of the port differs.

Every proof below uses the manager's reduction (``CHIP_LOG2=3``,
``BANK_LOG2=4``, ``AHEAD_LOG2=3``) on both sides and ``-seq 2``, and its
new side is taken from the named commit. The times are those of
*Equivalence run 1*.

=============== ======= ======= ================================================ ====== ======
Unit            Old     New     Relations and edits                              Pairs  Time
=============== ======= ======= ================================================ ====== ======
pending_places  7c74f7c a9453a6 third word, write places, top column, address    26,805 134 s
                                edit
pending_lanes   a9453a6 4751b9a segment-3 lane, compares unpaired, answer cut    27,370 145 s
pending_counts  4751b9a b59b6f1 none                                             27,653 129 s
pending_runs    b59b6f1 085f649 run tables                                       27,653 141 s
pending_release 9e9a6b3 f9b4e0f all of the above, ``FAULT_BITS`` edit, segment-1 26,807 245 s
                                copies tied
=============== ======= ======= ================================================ ====== ======

``pending_release`` is the proof of the golden manager. It compares the
release 2.1 manager (f9b4e0f) with release 1.0's manager before the rework
(9e9a6b3) in one step, and every pair is proven, so the relations above
hold together in one manager and none of the intermediate commits is
needed for it. The chain of single commits shows where each relation comes
in. Each commit that touched ``rtl/pending`` or ``fsc_pkg.sv`` between
9e9a6b3 and f9b4e0f is covered as follows:

======== ================================================== =================================
Commit   Change                                             Proven by
======== ================================================== =================================
40d85f7  fault bits 24 and 25, ``FAULT_BITS`` 26            pending_release (width edit)
e8bf764  ``coef_t`` trapezoid widths, not read by the       pending_release
         manager
a9453a6  compares, head tags, write places, third-word flag pending_places, pending_release
1ab4252  SRAM controller I/O cells on their own reset copy  zbt_ctrl
4751b9a  bank output compares, one-hot lane, late full flag pending_lanes with
                                                            pending_answer_room,
                                                            pending_release
b59b6f1  counts through one adder                           pending_counts, pending_release
085f649  run table split by FIFO place                      pending_runs, pending_release
108897d, merges; manager files as in 085f649, package as    pending_release
6c233e0  in e8bf764
461ac6d  segment-1 copies of loop reset and job start       pending, pending_release
0e092e1  simulation check moved                             pending, pending_release
======== ================================================== =================================

The answer room
^^^^^^^^^^^^^^^

``pending_answer_room`` (``make equiv-property-pending_answer_room``,
``flow/equiv/property.sh``) proves that the release 2.1 manager never writes
an answer into its response FIFO while the FIFO's flag reads full, and
never while the compare of releases 1.0 and a9453a6 (with the read pointer
of the synchronizer's second stage) would read full. Together with the cut
above this makes ``pending_lanes`` and ``pending_release`` hold for the
managers as built. The harness (``flow/equiv/pending_answer_room.sv``) runs
the reduced manager on one clock and gives it the answer timing of
``zbt_ctrl``: a piece word may be granted in any cycle outside
``sram_reset``, a read is answered seven cycles after its grant, and
``sram_reset`` drops the answers in flight. Every other input is free, and
so are the manager's choice inputs (the wants of each queue and the ring,
spill, stripe and top ring full flags, as cut points), which only adds
behaviour and leaves the request, tag, credit and answer paths to the
proof. The two resets are free of each other as well, although ``fsc_top``
asserts them together from the PLL hold. Every flip-flop starts at zero.

The property is not inductive on its own. A full FIFO can only be ruled
out by counting along the whole read path, which ``abc pdr`` did not find
in 25 minutes in *Equivalence run 1*. We state that count as
lemmas in the harness, in three groups, and the answer room is group 4. The
target proves each group in a run of its own by k-induction (SymbiYosys,
``smtbmc`` with yices), with the groups below it assumed and the groups
above it left out (``PROPERTY_STEP``). No group is assumed in the run that
proves it, so the four runs together prove every lemma and the answer room
for every input sequence from the all-zero state. The four runs go side by
side (``EQUIV_pending_answer_room_STEPS`` gives each group its depth), and
every one must end in a pass.

===== ========================================================== ===== ======
Group Lemmas                                                     Depth Time
===== ========================================================== ===== ======
1     The reset synchronizers of both crossing FIFOs agree, and  1     26 s
      the SRAM reset's synchronizer and ``lost`` come only with
      a crossing reset, which leaves every pointer at zero. Each
      copy of a crossing FIFO's pointer lags it by at most a
      step per stage and never passes it. A request FIFO entry
      holds a request exactly when it lies between the
      pointers. ``word_third`` and ``assembly_index`` stay in
      step, a stage or request register holds a read exactly
      when it carries a tag, and the registered full flag
      agrees with the pointers from the second cycle on.
2     ``reads_out`` equals the tags waiting plus ``drop_count``, 1     25 s
      and the tag FIFO never overflows. The reads counted and
      those in the selection, stage and request registers are
      at most 16, and at most 15 while ``read_credit`` is set.
3     The answers owed, in SRAM words, are at most three words   1     108 s
      per read counted plus 20.
4     At most two answers held in the response FIFO have a tag   4     29 s
      or a drop waiting for them, and the answer room itself.
===== ========================================================== ===== ======

The times are those of ``make equiv-retimed`` in *Equivalence run 2*, where
the whole target took 109 s with the four runs side by side. The answers owed in group 3 are
three words for each read in the request FIFO and the next-request
register, the words still to come from the word registers, head buffer and
SRAM, the words in the assembly, and three for the answer register and for
each entry of the response FIFO. In scratch runs group 4 failed induction
at depth 2, and a bound of one held answer was not inductive at depth 4.

The lemmas say why the FIFO keeps its room. Group 2 is the credit argument
of *Assertions reached by directed runs*: a choice reaches ``reads_out``
four cycles later, so at most five reads are missing from the count that a
credit is taken from, and at most 11 + 5 = 16 reads are out. That is the tag
FIFO's depth, so no tag is lost and every answer taken is matched with a
tag or a drop. Group 3 bounds the answers that no read counts. In normal
operation there are none, but a loop reset alone clears ``reads_out`` and
both crossing FIFOs while the SRAM side goes on, and the words that it
still holds (at most 3 in the next-request register, 3 in the word
registers, 2 in the head buffer, 7 in the SRAM, 2 in the assembly and 3 in
the answer register) come back as up to six answers without a tag. An
answer that has a tag or a drop waiting is taken a few cycles after it is
written, and answers are written at most once every three cycles, which
group 4 states as at most two such answers held. The FIFO therefore holds
at most 6 + 2 = 8 answers, and since the write side's copy of the read
pointer lags by at most three steps (group 1), its flag sees at most 11 of
the 16 entries. This figure follows from the lemmas and was not proven on
its own.

An answer left by a loop reset alone is not dropped by the next job start,
because ``drop_count`` is loaded from ``reads_out``, and it is taken
against the tag of a later read. A cover run of the harness, outside the
target, reached such an answer at the head of the FIFO with no read counted
in 25 cycles from the all-zero state. ``fsc_top`` never resets the loop
domain without the SRAM domain, since both resets come from the PLL hold,
so this does not happen in the design.

Planted faults of these proofs, each run once by ``make
equiv-planted-UNIT`` in *Equivalence run 1*. A planted fault of the answer
room is looked for with a bounded check of group 4 alone (``smtbmc`` with
yices, 80 cycles, ``PROPERTY_BOUNDED``), which finds a deep failing trace
sooner than a proof does. In *Equivalence run 2* it failed at the same step
in 23 s. In a scratch run the group 1 run of the proof failed on it too,
because the flag lemma is no longer inductive.

=================== ================================================ ===================================
Unit                Planted fault                                    Result
=================== ================================================ ===================================
pending_places      third-word flag set one word early               1 unproven (the ``word_third``
                                                                     relation)
pending_lanes       segment-3 lane shifted by one                    8 unproven (the lane relations)
pending_counts      a count step of two taken as one                 192 unproven (``buffer_has_room``
                                                                     and others)
pending_runs        first and second run table swapped               46 unproven (``seg1_run``)
pending_release     write places from the column count of this       32 unproven (the write place
                    cycle instead of the next                        relations)
pending_answer_room the response FIFO's full flag cleared by its     failed assertion at step 21 of a
                    reset instead of set                             bounded check (``wr_ready``)
=================== ================================================ ===================================

Not proven, and left out of the target:

- The interferometer predictor's registered input (2fa7815, before it
  92daa56). Its accept, phase and age registers now change one cycle later
  than the old ones, so pairing them by name fails, and without them the
  saturating ages are not tied together and the induction cannot close. A
  miter of the two predictors from a reset of three cycles, given to
  ``abc pdr`` in SymbiYosys, was still open after 15 minutes. The later
  change of the predictor, its registered take-over (5cfa235), is proven
  against 8af5a83 (``ifm_predict`` above).
- The interferometer framer (2fa7815). Its strobes and data registers lost
  their reset on purpose, so it differs from the old framer while
  ``ifm_reset`` is asserted, and the yosys proof fails on 137 pairs. An
  equality that holds only outside reset needs a miter with that
  assumption, which was not written.
- The managers at full size. Every manager proof is of the reduced manager
  (on-chip FIFOs of 8 entries, banks of 16), and the changes touch none of
  these sizes.
