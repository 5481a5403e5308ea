Shot link and interferometer receivers
======================================

Both input links come in on the left side of the device (bank 7) and are
captured with the I/O cell gearboxes. The shot link receiver
(``shot_link_rx``, ``rtl/shot_link``) turns 16 LVDS pairs at 500 Mb/s into
CRC-checked SHOT and SUBFIELD records in the shot FIFO, which the dispatcher
reads two records wide in loop_clk. The interferometer receiver (``ifm_rx``,
``rtl/ifm/ifm_rx*.sv``) turns 4 pairs at 320 Mb/s into the stage-error sample
stream of the predictor in dac_sclk. The record and frame contents are those
of the record formats page. This page fixes how they are put on the wire,
so that a sender can be written from it.

The shot link receiver is split into the I/O cells (``shot_link_rx``), the
training and gearbox (``shot_link_align``), the packet parser
(``shot_link_parse``) and the shot FIFO (``shot_fifo``), with
``shot_link_core`` holding everything behind the I/O cells. The
interferometer receiver is split the same way into ``ifm_rx``,
``ifm_rx_core`` and the frame aligner ``ifm_rx_frame``.

Both links are captured with IDDRX2F, which delivers four bits per pair in
every sclk cycle. **Q0 is the first bit received and Q3 the last.** In the
same way D0 of ODDRX2F is the first bit sent and D3 the last, Q0 of IDDRX1F
is sampled on the rising edge before Q1 on the falling edge, and D0 of
ODDRX1F is driven while SCLK is high. We take this order from the Lattice
technical note "ECP5 and ECP5-5G High-Speed I/O Interface" (generic DDR X2
interfaces) and from published ECP5 memory PHYs that drive D0 with their
first phase. The simulation models in ``tests/sim_models`` follow it, and
the first board must confirm it.


Shot link line format
---------------------

The sender forwards a 250 MHz clock on its own pair and sends one bit per
clock edge on each of the 16 data pairs, so a UI is 2 ns. Records follow each
other with no gap. A record takes five UIs on all 16 pairs (80 bits), and
four records fill five shot_sclk cycles.

In UI ``k`` of a record (``k`` = 0 to 4, in time order), pair ``p`` carries
record bit::

    64 - 16*k + ((p - 2*k) mod 16)

So UI 0 carries bits 79 to 64 with bit ``64 + p`` on pair ``p``, and each
later UI carries the next lower 16 bits rotated up by two more pairs. For
example, in UI 1 pair 0 carries bit 62, pair 1 bit 63 and pair 2 bit 48. The
rotation is there because without it pairs 3, 7, 10 and 14 would see a
constant level during IDLE records and could not be trained.

Record boundaries need no fixed relation to the clock. The clock to data
phase at the pins is also free, because every pair is trained
against the receiver's own edge clock. Pair-to-pair skew at the pins must stay
below 1.4 UI (2.8 ns). The delay lines can differ by up to 1.6 UI between
pairs, and the common record phase below needs every pair within 3 UI of the
others. The forwarded clock must run continuously whenever the corrector is
powered.

During IDLE records each pair repeats a fixed five-bit slice, listed here in
UI order. The receiver trains on these slices.

==== ============ ====  ==== ============
Pair UI 0 to 4          Pair UI 0 to 4
==== ============ ====  ==== ============
0    1 0 1 1 0          8    1 1 0 0 1
1    0 1 1 1 1          9    0 1 1 0 0
2    1 1 0 0 1          10   1 1 0 1 0
3    0 1 0 0 0          11   0 0 1 1 0
4    0 0 1 0 1          12   0 1 0 1 0
5    1 0 0 0 0          13   0 0 0 1 1
6    0 0 1 0 0          14   0 0 1 1 1
7    1 0 0 0 1          15   0 1 1 1 1
==== ============ ====  ==== ============

Sender rules
~~~~~~~~~~~~

The hold pair runs the other way. It is asserted (high) while the receiver
is in reset, is training, is flushing its FIFO, or has its FIFO above the
hold threshold. The reset term reaches the pin in the same cycle as the
reset, and the others one cycle later. The sender must obey these rules:

1. After its own reset, and whenever it sees hold asserted, it sends only IDLE
   records. A packet already started is finished first. The sender must stop
   within 128 records of the first hold edge at its pins (see the derivation
   below). There is no time limit on hold.
2. It sends a packet as the PACKET record, then the N data records (SHOT or
   SUBFIELD, N from 1 to 64), then the CRC record, back to back with no IDLE
   inside.
3. The packet sequence number goes up by one per packet, across hold,
   training and job starts. The sender has no replay, so a packet dropped by the receiver is
   lost and reported as a fault.
4. Hold is not defined before the device is configured, so the board biases
   the hold pair to the asserted state.


Shot link receiver operation
----------------------------

Training
~~~~~~~~

Training starts after a shot domain reset and after loss of lock. Every
DELAYF is loaded with tap 0 and the pairs are then trained one at a time. For
each of the 128 taps (about 25 ps each, 3.2 ns in all) the receiver waits
8 shot_sclk cycles for the line to settle and watches 64 beats. Each beat
holds four bits of the pair's five-bit slice, and the receiver keeps the one
rotation (0 to 4 UI) that matched in every beat, if any. The widest run of
consecutive taps with one rotation is the eye. Its centre is loaded, and its
rotation is kept. With a 2 ns UI the 3.2 ns line always holds one complete
eye.

Once all 16 pairs are trained, the receiver picks a common record phase. The
rotations of the pairs must leave two consecutive rotations (modulo 5) unused,
and the common phase is the last used rotation before that gap. Each pair is
then delayed by 0 to 4 UI so that its record boundary falls on the common
phase. A five-beat gearbox then cuts records out of the 64-bit beats. Four
records end in every five beats.

The link is locked when 64 records in a row after the gearbox are exactly the
IDLE record. Training starts again from the beginning when a pair's eye is
narrower than 8 taps, when the rotations leave no gap of two, or when a
record of the check is not IDLE. Every start of a pass, the first one after
a reset and a relock included, gives a ``LINK_TRAINING`` event, and the
link state unit counts them (*Register map and packet format*, section Link
state and boot confirm).

At the production settings a pass takes at most 16 × (128 × 74 + 3 × 127 +
9) + 100 ≈ 158,000 shot_sclk cycles, or about 1.3 ms. The 9 includes one
cycle after the last tap, in which the run length of the closing run is
registered before it is scored.

Lock monitor
~~~~~~~~~~~~

There is no tracking of the eye once the link is locked. The receiver counts
bad records: an IDLE record with any wrong bit, a record of unknown type, a
record in the wrong place of a packet, and a CRC record that does not check.
Four bad records in a row, with no exact IDLE record and no good packet
between them, drop lock. Hold is then asserted, a packet in progress is
dropped with ``F_SHOT_SEQUENCE``, and training starts again.

Packets
~~~~~~~

The parser checks each record in the order it arrives. Its states are
*between* packets, *data* (inside a packet, data records still due), *CRC*
(the CRC record is due) and *discard* (after a dropped packet, until the
next PACKET or IDLE record). Discarding avoids a fault for every remaining
record of a packet that is already reported.

================== ================= ========================================
Record             State             Action
================== ================= ========================================
IDLE               between, discard  none, go to between
IDLE               data, CRC         drop packet, ``F_SHOT_SEQUENCE``
PACKET, N 1 to 64  any               start packet, check sequence; in data or
                                     CRC also drop the open packet with
                                     ``F_SHOT_SEQUENCE``
PACKET, N 0 or >64 any               ``F_SHOT_SEQUENCE``, discard
SHOT, SUBFIELD     data              write into the FIFO
SHOT, SUBFIELD     between, CRC      ``F_SHOT_SEQUENCE``, discard (and drop
                                     the packet in CRC)
CRC, checks        CRC               commit the packet
CRC, wrong         CRC               drop packet, ``F_SHOT_CRC``
CRC                between, data     ``F_SHOT_SEQUENCE``, discard (and drop
                                     the packet in data)
END                data              store, like SHOT and SUBFIELD
type 6 to 15       any               ``F_SHOT_FORMAT``; in data or CRC also
                                     drop the packet
================== ================= ========================================

A PACKET record whose sequence number is not the previous one plus one
raises ``F_SHOT_SEQUENCE``, but the packet itself is kept if its CRC checks.
The first packet after a shot domain reset sets the expected sequence. A
data record that finds the FIFO full (the sender ignored hold) drops the
packet with ``F_SHOT_SEQUENCE``.

The CRC-32 is computed one record per cycle. Because the update is linear,
each CRC bit is the parity of a fixed subset of the record and of the old
CRC, and the record half is computed one stage earlier. The verdict on the
CRC record is taken one cycle after it, which is safe because the record
that follows a CRC record never writes the FIFO.

Shot FIFO
~~~~~~~~~

The FIFO holds 1,024 records in two banks of 512 × 80 bits (even and odd
records), which is six DP16KD blocks against the twelve of the unit's budget. It is written in shot_sclk and read in
loop_clk.

Records of a packet are written at a private write pointer. The CRC record
commits them by moving the commit pointer up to the write pointer, and a
dropped packet moves the write pointer back to the commit pointer, so no
record of a bad packet is ever visible. The pointer that crosses to loop_clk
follows the commit pointer one step per shot_sclk cycle, because a commit
jumps by up to 64 and a Gray code only crosses safely one step at a time.
The last record of a 64-record packet therefore becomes visible 64
shot_sclk cycles after the commit, which is faster than the link delivers
records. The read pointer moves by up to two per cycle, so only its pair
count (the pointer divided by two) is sent back to shot_sclk.

The read port is the one of the unit interfaces page. ``shot_avail`` shows
how many of ``shot_head[0]`` and ``shot_head[1]`` are valid, and
``shot_take`` (01 or 11) pops one or two records. A take beyond
``shot_avail`` is ignored.

Behind the RAM, each bank has a held output stage and a two-deep queue, and
the two queues fill a four-slot output buffer. Record ``n`` (counted from
the last flush) always goes to slot ``n`` mod 4, so a slot only ever loads
from the queue of its own bank. ``shot_head`` is read out of the buffer at
the read pointer, and ``shot_avail`` is a register. The refill is planned
from the registered fill level alone, as if nothing were taken in that
cycle: up to two records move in while the buffer holds two or fewer, one
at three and none at four. A take therefore only moves the read pointer and
the fill level, and never reaches a queue or slot enable, which keeps the
dispatcher's record decision and the FIFO's refill in separate cycles.

With two records taken every cycle the buffer settles at two records after
the take and two refilled, so the dispatcher can take two records per
loop_clk cycle without a bubble. A record is offered in the cycle after it
leaves its queue, as it was when the queues fed the head registers directly.

Hold threshold
~~~~~~~~~~~~~~

Hold is asserted when the FIFO level reaches 768 records and released when
it falls below 640. The level counts uncommitted records and uses the read
pointer as last seen in shot_sclk, so it is never lower than the true
occupancy.

Records that can still arrive after the level reaches the threshold, at one
record per 10 ns:

======================================================== ========== =======
Step                                                     Time       Records
======================================================== ========== =======
compare and hold flop                                    16 ns      2
board and sender synchronizer (assumed)                  40 ns      4
sender stop latency, finishing its packet (assumed)                 128
records on the wire and in the capture pipeline          60 ns      6
Total                                                               140
======================================================== ========== =======

The FIFO stops taking records at 1,022, so the threshold must be at most
1,022 − 140 = 882. At 768 the FIFO keeps 114 records spare. The figures
marked as assumed are the sender's, and must be confirmed with its design.
Below 640 records the dispatcher, which takes one shot per loop_clk cycle
(93.75 M per second), needs 6.8 µs to empty the FIFO,
which is far longer than the sender takes to resume, so hysteresis never
starves the dispatcher. At the full link rate the threshold absorbs a 7.7 µs
dispatcher stall before the sender is throttled.

Resets
~~~~~~

A reset of either side of the FIFO, or a job start, flushes both sides with
a handshake. The write side holds its published pointer until it sees that the read side is
flushing, then clears it, and leaves its flush only after the read pointer
it sees has also gone to zero. The read side leaves its flush after it has
seen the write side flush and finish, and after the published pointer reads
zero. Neither side can see a pointer jump, and no record of the previous
lap can be read. The output buffer is emptied on the
first loop_clk edge of a flush, so ``shot_avail`` is low for the whole
flush.

============= =============================== ================================
Reset         Effect                          Faults
============= =============================== ================================
shot domain   training restarts; the packet   ``F_SHOT_RESET`` in the second
alone         in progress is lost; the FIFO   shot_sclk cycle after the
              is flushed and records not yet  receiver's reset copies leave
              read are lost; hold is asserted reset (the third after the
              during reset, flush and         domain reset), whenever the
              training                        reset happens
loop domain   the FIFO is flushed, the packet none from this unit
alone         in progress is dropped, hold is
              asserted while the write side
              flushes
job start     as a loop reset, with the       none
              output buffer emptied in the
              cycle in which the dispatcher
              takes the job start
============= =============================== ================================

A job start reaches the read side on a ``job_start`` copy of its own, which
the top level registers in the same cycle as the dispatcher's. The read side
empties its output buffer, starts its flush and holds a request level
(``job_flush``) until the write side returns it. The write side takes the
request like a loop reset and returns it only once it is flushing, and it
leaves its flush no earlier than eight shot_sclk cycles after the request
has fallen. An older flush that is still ending when the job start arrives
cannot end the new one early, because the read side counts the write side's
flush as seen only after the returned request has fallen again. The parser
treats the flush as it treats any other, as the specification's Job start
section describes.

The receiver takes the domain reset on its ``shot_reset`` port and gives
each block its own register of it, so no reset net spans the unit. The
aligner, the parser, the hold logic and the FIFO's write side each have a
copy, and the FIFO's flush request is a register of the domain reset and of
the loop reset as seen in shot_sclk. On a shot domain reset the copies and
the flush request all rise one cycle after the domain reset and fall one
cycle after it, so the blocks enter and leave reset together. Hold also takes the domain reset
directly, so it still rises in the same cycle as the reset. The loop side
uses the ``loop_reset`` copy that the top level gives the receiver.

``F_SHOT_RESET`` is also pulsed after the power-up reset, when
``F_POWER_UP`` is latched anyway. ``shot_avail`` is zero during a loop_clk
reset and stays zero until the flush handshake has finished, so nothing can be taken in the first cycle
after the reset. If the forwarded clock stops, the top level must hold the
shot domain in reset, or a flush started from loop_clk cannot finish. The
shot link's gearing start-up does so once the clock has shown no edge for 64
oscillator cycles (*Clock and reset plan*, section Edge clocks and gearing
start-up). A flush in flight at that moment was not tested.

Ports
~~~~~

=================== === ======= ==========================================
Port                Dir Clock   Meaning
=================== === ======= ==========================================
shot_eclk           in          250 MHz edge clock from the forwarded clock
shot_sclk           in          125 MHz, shot_eclk divided by 2
shot_reset          in  sclk    synchronous, active high
ddr_reset           in          the shot link start-up's cell reset, for
                                the IDDRX2F cells only
shot_data_pad[15:0] in          P sides of the data pairs (IO_TYPE=LVDS)
hold_pad            out sclk    hold, an LVDS output on an A/B pair
loop_clk            in          93.75 MHz
loop_reset          in  loop    synchronous, active high
job_start           in  loop    one-cycle pulse, flushes the FIFO
shot_avail[1:0]     out loop    see the unit interfaces page
shot_head[1:0]      out loop    2 × 80 bits, ``[0]`` first
shot_take[1:0]      in  loop    01 pops one record, 11 pops two
link_locked         out sclk    training finished and lock held
link_events[4:0]    out sclk    one-cycle events, see below
fault_pulse[23:0]   out sclk    bits ``F_SHOT_CRC``, ``F_SHOT_SEQUENCE``,
                                ``F_SHOT_FORMAT``, ``F_SHOT_RESET``
=================== === ======= ==========================================

Each bit of ``link_events`` is a registered pulse that the link state unit
counts, in the bit order of ``fsc_pkg``. The events are taken after the
receiver's reset copies, so none is given while the receiver is in reset.

============== ================================================================
Bit            Pulse
============== ================================================================
LINK_TRAINING  the aligner enters its first training step (after a reset,
               after a failed pass and on a relock)
LINK_CRC       a packet's CRC record does not match (as ``F_SHOT_CRC``)
LINK_FRAMING   a sequence gap, a framing error or an unknown record type, one
               per bad record. A packet cut by a loss of lock is not counted
               here, although it raises ``F_SHOT_SEQUENCE``
LINK_ALIGN     a locked link asks for a relock after four bad records
LINK_DATA      a PACKET record is taken while the link is locked
============== ================================================================

Parameters ``SETTLE_CYCLES`` (8), ``OBSERVE_BEATS`` (64) and
``CHECK_RECORDS`` (64) are only shortened in simulation.


Interferometer line format
--------------------------

The interferometer sends a 160 MHz clock on its own pair and one bit per
clock edge on each of 4 data pairs, so a UI is 3.125 ns. Frames of 128 bits
follow each other with no gap, one every 100 ns. In UI ``k`` of a frame
(``k`` = 0 to 31), pair ``p`` carries frame bit::

    124 - 4*k + p

So each UI carries one 4-bit symbol, most significant symbol first, and the
sync byte 0xD5 goes out as the symbols 0xD and 0x5 in UIs 0 and 1. There is
no deskew on this link, so the data must arrive centred on the clock edges at
the pins (a "centred" interface in the technical note), with pair-to-pair
skew well inside the UI. The forwarded clock reaches the IDDRX2F cells
through the ECLKSYNCB, about 1 ns after the clock pin, so each data pair
passes a DELAYG of 42 taps (about 1.05 ns) that moves it by the same amount
(*I/O timing budgets*, section Interferometer). The shot link's per-pair
training would also take out the insertion and the tap size, but the line
format has no training pattern, and the fixed delay leaves 0.38 ns each way
with the assumed figures.

Interferometer receiver operation
---------------------------------

Each ifm_sclk cycle gives four symbols. While hunting, the receiver looks for
the sync byte at each of the four symbol offsets of the last two beats, and
takes the first hit as a frame start. It then gathers eight beats with a
running CRC-16. Two good frames in a row (sync and CRC) align the link, and
a bad one during the trial sends it back to hunting. Once aligned, four bad
frames in a row send it back to hunting.

An aligned frame is delivered as a sample when its sync and CRC check, its
sequence number is one more than that of the last frame with a good CRC, and
its valid bit is set. Any other aligned frame is dropped and gives a
one-cycle ``frame_error`` pulse in dac_sclk, which no register reads. A single bad
CRC therefore drops two frames, the bad one and the next one for its
sequence gap. Dropped frames do not latch a fault, because the predictor's
age check already blanks the beam if samples stop.

Samples cross into dac_sclk through a 16-entry ``async_fifo``, read in every
cycle, so ``sample_valid`` is high for one cycle per delivered frame.

``link_up`` rises with the first sample after a reset or a loss, and falls
when any of these occur:

* no sample for 64 dac_sclk cycles (512 ns, about five frame periods),
* no ifm_sclk edge seen in dac_sclk for 16 cycles (128 ns),
* an interferometer domain reset.

Each fall of ``link_up`` pulses ``F_IFM_LINK``. An interferometer domain
reset alone flushes the crossing (both sides of ``async_fifo`` reset
together) and pulses ``F_IFM_RESET`` in dac_sclk once per reset. The reset
sets a reset synchronizer on dac_sclk (``reset_catch``) asynchronously, which
is released on the third dac_sclk edge after the reset ends, and two more
flops take its output into the edge detect. A loss of lock or the DAC
start-up can stop dac_sclk for the whole of an interferometer reset, and the
catch holds the reset until dac_sclk runs again. No DAC reset clears these
flops, because a board reset resets both domains and the interferometer can
leave its reset first. A rise seen while the DAC domain is in reset is
remembered and pulses ``F_IFM_RESET`` in the first cycle after that reset.

Latency
~~~~~~~

The latency is measured from the end of the frame's last bit at the pins to
the dac_sclk edge at which ``sample_valid`` is high (the cycle in which the
predictor stamps the sample). The smoke test sweeps the crossing phase over
200 frames and measures 6.71 to 7.71 dac_sclk cycles. The spread is the one
cycle of the asynchronous crossing. A synchronizer that resolves late can
add one more cycle, so the age check must allow **6.7 to 8.7 dac_sclk
cycles** (54 to 70 ns). The input buffer and board delays (under 2 ns) are
not included.

Ports
~~~~~

=================== === ======= ==========================================
Port                Dir Clock   Meaning
=================== === ======= ==========================================
ifm_eclk            in          160 MHz edge clock from the forwarded clock
ifm_sclk            in          80 MHz, ifm_eclk divided by 2
ifm_reset           in  ifm     synchronous, active high, and the
                                asynchronous set of ``reset_catch``
ddr_reset           in          the interferometer start-up's cell reset,
                                for the IDDRX2F cells only
ifm_data_pad[3:0]   in          P sides of the data pairs (IO_TYPE=LVDS)
ifm_aligned         out ifm     frame alignment held
ifm_flowing         out ifm     a sample has been delivered since the
                                alignment was found
link_events[4:0]    out ifm     one-cycle events, see below
dac_sclk            in          125 MHz
dac_reset           in  dac     synchronous, active high
sample_valid        out dac     one cycle per delivered frame
sample_ex           out dac     s24.8 grid units, signed 32 bits
sample_ey           out dac     s24.8 grid units, signed 32 bits
sample_eyaw         out dac     unit 2^-32 rad, signed 24 bits
link_up             out dac     see above
frame_error         out dac     one cycle per dropped aligned frame
fault_pulse[23:0]   out dac     bits ``F_IFM_LINK``, ``F_IFM_RESET``
=================== === ======= ==========================================

The events of ``link_events`` come a cycle after the frame's checks have
been registered, so the framer's compare from the input cells feeds no
new logic. A dropped aligned frame counts exactly once, as a CRC error when
its sync byte is good and only its CRC is wrong, and as a framing error
otherwise.

============== ================================================================
Bit            Pulse
============== ================================================================
LINK_TRAINING  the framer enters hunting (after a reset, after a failed trial
               frame and after a loss of alignment)
LINK_CRC       an aligned frame with a good sync byte and a bad CRC
LINK_FRAMING   any other dropped aligned frame: a bad sync byte, a sequence gap
               or a clear valid bit
LINK_ALIGN     an aligned framer goes back to hunting after four bad frames
LINK_DATA      a frame is delivered into the crossing (``frame_valid``)
============== ================================================================


Simulation models
-----------------

``tests/sim_models`` holds our own behavioral models of IDDRX2F, ODDRX2F,
IDDRX1F, ODDRX1F, DELAYF, DELAYG, ECLKSYNCB and CLKDIVF (DIV "2.0" only), with the
port names and parameters of the yosys ECP5 cell library, so the same RTL
simulates and synthesizes. The DELAYF model has 128 taps of 25 ps and counts
up on a rising MOVE edge while DIRECTION is low. LOADN low returns it to
DEL_VALUE. Both delay models queue every input edge with its due time, so a
delay longer than the UI (tap 80 and above on the shot link) still passes
every bit. The receiver only ever counts up from tap 0 with DIRECTION tied
low, so it depends on that polarity, which we take from the Lattice library
description and have not checked on hardware. The models carry a 1 ps timescale and must be compiled before the
RTL.

In the IDDRX2F and ODDRX2F models the word boundary is the ECLK rising edge
that coincides with the SCLK rising edge, and Q changes half an ECLK period
later, so logic clocked by SCLK never races the model.


Verification and timing
-----------------------

``make links-lint`` runs Verilator lint on both receivers and an Icarus
parse. ``make links-smoke`` runs three Icarus smoke tests. The first sends
random words through the ODDRX2F, DELAYF and IDDRX2F models and through
ODDRX1F and IDDRX1F, and checks that D0 leaves first and that the bit
streams come back in order. The shot link test
drives the pins with a sender that follows this page, with board skew of up
to 1.3 ns on the pairs. It checks training, clean traffic, a CRC error in
the first record of a packet (none of its records may come out), an unknown
record type, a sequence gap, a dispatcher stall that fills the FIFO until
hold throttles the sender, and a reset of each domain alone in mid-traffic
with an access in the first cycle after it. The interferometer test checks
alignment, the drop rules, clock loss, a reset of each domain, an
interferometer reset that ends inside a DAC reset (one F_IFM_RESET, after the
DAC reset) and the latency above. The three tests take about three minutes, almost all of it in
the two trainings of the shot link.

``make links-ooc`` places and routes the logic behind the I/O cells out of
context (``shot_link_core`` and ``ifm_rx_core``) on seeds 1 to 3 side by
side, with shot_sclk at 166.7 MHz, loop_clk at 125 MHz, ifm_sclk at
106.7 MHz and dac_sclk at 166.7 MHz, a third above their nominal
frequencies. Every seed must meet every clock of its unit after routing.
``make links-ooc-check-test`` shows in CI that the verdict fails on a missed
clock, a figure from before routing, a missing clock line, an unfinished
run and a missing log. nextpnr cannot place IDDRX2F and DELAYF out of
context, so the I/O cells are timed only in the full device. The results
are recorded in ``runs/links-ooc.md``.
