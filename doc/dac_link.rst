Reorder, stage-error apply and DAC link
=======================================

The last unit of the corrector takes the DAC words that the four lanes
produce in loop_clk, puts them back into dispatch order, adds the stage error
measured by the interferometer and sends them to the deflector board on 15
LVDS pairs at 500 Mb/s. The stage-error predictor, which belongs to the
interferometer unit, is described here too, because its timing and the
apply stage's age check only make sense together.

The path in dac_sclk (125 MHz) is:

1. ``reorder`` reads the lane buffers in dispatch order.
2. ``apply`` adds the stage terms from ``ifm_predict``, checks the range and
   the age, and blanks what must not be exposed.
3. ``dac_link_tx`` packs 15 words into every 16 cycles, serializes them 4:1
   with ODDRX2F cells on dac_eclk (250 MHz) and drives the beam-enable pattern.

``reorder_apply`` is the wrapper for steps 1 and 2 and ends at the link's
``tx_*`` handshake. The record formats and the arithmetic are those of
*Record formats and arithmetic*. The ports follow *Units and internal
interfaces*.

Reorder buffers
---------------

Each lane has its own buffer, written in loop_clk and read in dac_sclk. The
dispatcher sends one lane number per subfield on ``order_*``, in dispatch
order, into a 32-entry queue that crosses into dac_sclk. The read side takes
a lane number, passes that lane's words on until it reaches the lane's end
marker, drops the marker and takes the next lane number in the same cycle, so
a change of lane costs no cycle.

The decision to take the next lane number is the queue's read enable, and it
must be made within one dac_sclk cycle. We therefore keep two flops that
carry its inputs ready-made. ``turn_select`` is a one-hot copy of the lane
number of the current turn, zero between turns, and drives the handshakes,
while the binary ``turn_lane`` steers only the wide word multiplexer. Each
lane's head register pair has a flag ``head_last``, loaded together with the
entries, that is high when the head holds a word and that word is the end
marker. The end of a turn is then an AND-OR of eight flops and the output
buffer's ready. Simulation assertions in ``reorder`` check in every cycle
after the first reset that ``turn_select`` is the decoded ``turn_lane`` and
that every lane's ``head_last`` equals its head valid and end marker, and in
every cycle in which a word is taken that the selected flag equals the end
marker of the multiplexed word. Before these flops the path from
``turn_lane`` through the multiplexer's select tree and the end marker into
the queue's read pointer enables was the worst dac_sclk path out of context
(*Reorder, apply, predictor and gearbox, out-of-context timing*, run 7).

A lane buffer is two chains, one for the lane's even words and one for its
odd words. Each chain is a block RAM FIFO in loop_clk followed by a 16-entry
distributed-RAM crossing into dac_sclk. We keep the block RAM read port in
loop_clk because its clock-to-out is 4.3 ns, which does not leave enough of
the 6 ns out-of-context period at dac_sclk for routing (see the run records
in ``runs/``).

A block RAM FIFO in loop_clk gives at most one word per cycle, 93.75 M words
per second, which is less than the link's 117.19 M. With a single chain,
every subfield longer than what its lane had buffered before its turn was
read at the lane's own pace, and the nominal mix stopped at about 87 M shots
per second. The write side therefore sends the lane's word ``n`` to chain
``n mod 2``, and the read side takes the chains alternately, so one lane can
deliver 187.5 M words per second. Both selects return to the even chain on
every reset that empties the chains, so they always agree on where the
oldest word is. For example, a subfield of a SUBFIELD word, three shots and
the end marker leaves the SUBFIELD word, the second shot and the end marker
in the even chain, and the next subfield of that lane starts in the odd
chain.

Depth
~~~~~

The unit has 32 block RAMs (DP16KD, 18 Kbit each) for reorder, apply and
link, and only the lane buffers use them. A lane word is 66 bits (end marker,
poison and the 64-bit DAC word). Each chain is 1,024 words deep, which takes
four blocks in their 1,024 x 18 configuration (72 bits), so a lane takes
eight blocks and four lanes take all 32. Doubling the depth would take 64.

================================= =========
Part of one lane's buffer         Words
================================= =========
block RAM FIFOs, 2 x 1,024        2,048
their output registers            2
dac_sclk crossings and outputs    34
head register pair                2
Total                             2,086
================================= =========

The specification derives the largest mean subfield size at full rate from
this total and the lane's own word FIFO. The loop rate runs hold 90 M shots
per second up to 10,000 shots per subfield with this depth, far above the
architecture's floor of 4,000, so the spare blocks are left unused.

A full buffer deasserts the lane's ``word_ready``, so the lane stalls and no
word is lost. A full order queue deasserts ``order_ready``, which holds the
dispatcher back by at most 32 subfields.

Protocol checks
~~~~~~~~~~~~~~~

Every turn must open with a SUBFIELD word. A turn that opens with any other
word or with its end marker, and any lane word of kind IDLE, raises
F_REORDER. An IDLE-kind word is passed on as a BLANK word, because an IDLE
pattern inside the data would break the receiver's word alignment.

The reorder unit's fault register is placed with the reorder buffers, across
the die from the apply stage. It therefore feeds two registers of its own in
``reorder_apply``, one for the apply stage's hold and one for the F_REORDER
pulse, so the pulse and the hold move together and leave the unit two cycles
after the bad word is taken. The bad word is then still in the reorder
unit's output buffer, and it needs at least six more cycles to reach stage
7, where the hold blanks it. Seed 3 of *Full-size run 23* missed dac_sclk at
116.13 MHz on the direct route from the fault register into the blanking
of stage 7.

Stage terms
-----------

``ifm_predict`` evaluates the extrapolation of *Record formats and
arithmetic*, section Stage-error prediction and apply, in every cycle. A
sample is stamped in the cycle in which ``sample_valid`` is high (cycle T).
Its pair, the sample and the one before it, is in use at the ports from
cycle ``T + 8``, and in port cycle t the terms are computed with
``d = min(t - T, 255)``. ``stage_age`` is ``t - T'`` for the stamp T' of the
older sample, saturating at 65,535, and ``stage_valid`` is high once two
samples have been taken since reset.

The predictor needs no multiplier. The step ``(e_n - e_{n-1}) * 5243`` is built from
shifts and adds (5243 = 4096 + 1024 + 128 - 4 - 1) in four cycles, and an
accumulator then adds one step per cycle. The accumulator holds the newest
value at 2^-16 plus ``d`` steps, so ``q`` is its value shifted down by 16
with no further add, and ``sx`` is its value shifted down by 24 once half a
grid unit has been added at the start.

``stage_sx`` and ``stage_sy`` are 20 bits and saturate at -524,288 and
524,287. A saturated term still blanks exactly the words that the
full-width sum would blank. With ``|word.x| < 2^17`` and ``|rx| <= 2^15``
the sum then lies outside the 18-bit range, so it is outside any
``DEFL_MIN`` to ``DEFL_MAX``. ``stage_yaw`` never saturates, because ``|qyaw| < 2^30``.

The crossing FIFO's read side sits with the receiver at the left edge and
the predictor with the apply stage, so the predictor registers
``sample_valid`` (with reset) and the sample (without) on arrival and forms
the difference and the base from that register. The ports change on the
same cycles as they did without it. In the framer, ``frame_valid``,
``frame_error`` and the frame registers take no reset, because the
crossing's write side already drops both strobes during a reset and the
registers are loaded when the hunt ends. Both changes keep a far
``rd_valid`` or frame check out of a reset LUT (*Shot link and
interferometer receivers, out-of-context timing*).

A sample that arrives within 5 cycles of the one before it replaces that one
before it comes into use, so the earlier sample only ever serves as the older
of a pair. The receiver sends at most one sample per 100 ns, 12.5 cycles,
so this matters only after a stall of its crossing FIFO.

Stage-error apply
-----------------

The apply stage takes a word in the cycle in which its input handshake
completes (the apply cycle, ``apply.take`` inside ``reorder_apply``). The
stage terms on the predictor's ports in that cycle are the ones used, so the
``d`` of the formats page is the ``d`` of that cycle. The pipeline has
seven stages:

====== ===================================================================
Stage  Work
====== ===================================================================
1      word, poison and stage terms registered
2      multiplier operands, and ``word.x + sx`` and ``word.y + sy``
3      the four 18 x 18 yaw products (``qyaw`` split at bit 17)
4      ``rx`` and ``ry`` rounded, and the room from ``word.x + sx`` and
       ``word.y + sy`` to ``DEFL_MIN`` and ``DEFL_MAX``
5      ``out.x`` and ``out.y``, and the range check as the sign of each room
       less its rotation term, in 23 bits
6      range flags registered
7      blanking, into the flops that drive ``tx_word``
====== ===================================================================

The yaw product is split as ``qyaw = high * 2^17 + low`` with ``low``
unsigned. The low product's bits below 17 never carry into bit 32, so

``rx = (qyaw * word.y + 2^31) >>> 32 = (high * word.y + ((low * word.y) >>> 17) + 2^14) >>> 15``

exactly, and the same holds for ``ry`` with ``word.x``. The range check
uses 23 bits, so no value of the 18-bit word, the 20-bit term and the
18-bit rotation wraps before it. For example, ``out.x < DEFL_MIN`` is
checked as the sign of ``(word.x + sx - DEFL_MIN) - rx``, whose first part
is registered in stage 4. The compare chains then start from flops beside
the sums. Compares on the registered sums were placed far from them and
missed the out-of-context period on two seeds (*Reorder, apply, predictor
and gearbox, out-of-context timing*, run 6). ``w`` and ``h`` pass
unchanged, and for a SUBFIELD word so do the column, stripe and row bits in
``[25:0]``.

The operands of stage 2 and the products of stage 3 are the input and output
registers of four MULT18X18D cells (``dac_mult``), clocked with the same
enable as the other stages. The multiplier alone takes 3.07 ns, and with
fabric flops on both sides the routing in and out of the DSP row left too
little of the out-of-context period. Synthesis must therefore read the Yosys
ECP5 cell library ahead of the RTL, and simulation and lint see a behavioural
model of the same two registers.

The whole pipeline stalls while ``tx_ready`` is low. Every stage adds one to
its word's age in every cycle, moving or not, so the age at the link
handshake is the true age of the older sample. Stage 7 decides on the values
that the flags will have in the next cycle, so ``tx_word`` comes from flops
and the rules below still hold at the handshake itself.

All seven stages move on one enable, ``advance``, which is high when stage 7
is empty or its word is taken (``!tx_valid || tx_ready``). We keep it in a
flop and load it a cycle ahead, from the value that stage 7's valid will
take and the link's ``tx_ready_next``. The age chain is placed beside the
predictor, far from the link, and a ready that came from the gearbox through
a LUT into those enables did not fit in a dac_sclk cycle of the complete
design (*Release run 2*, seed 4). A simulation assertion in ``apply``
compares ``advance`` with ``!tx_valid || tx_ready`` in every cycle after the
first reset.

The range and stale flags of stages 6 and 7 are placed with the range
compares and the age chain, and the wire from there through the blanking
gates into ``tx_word`` missed dac_sclk (*Release run 9*, seed 4, 70 rows
from ``soon_7`` to the output word). The blanking and the hold therefore
read kept copies of these flags, loaded exactly as the flags themselves,
which the placer puts beside the output register, and the fault pulses read
the flags. Every word is blanked in the same cycle as with the flags, which
the sequential equivalence proof shows and a simulation assertion checks in
every run.

Blanking
~~~~~~~~

A SHOT or SUBFIELD word leaves as a BLANK word (kind 3, every other bit zero)
in the cases below. A word of any other kind always leaves as a BLANK word.

=================================================== ============= ==========
Condition                                           Fault pulse   Checked at
=================================================== ============= ==========
``out.x`` or ``out.y`` outside DEFL_MIN to DEFL_MAX F_RANGE       apply
word poisoned                                       F_POISON      apply
``stage_valid`` low in the apply cycle              F_STALE       apply
age of sample n-1 at the handshake of 236 or more   F_STALE       handshake
``fault_latched`` high in the cycle before          none          handshake
a fault of this unit not yet seen on                none          handshake
``fault_latched``
=================================================== ============= ==========

The fault pulses are single cycles in dac_sclk, one cycle after the
handshake of the word. F_POISON is raised for a poisoned word of any kind.
After any fault of this unit (the first four rows, F_REORDER, or the end of a
dac_sclk reset) every word leaves blanked until ``fault_latched`` has been
seen high, because the pulse needs a few cycles to come back from the
control unit as ``fault_latched`` and words must not slip through in that
time. The same rule keeps the output blanked from reset until the control
unit reports its latched F_POWER_UP or F_DAC_RESET.

Stale limit
~~~~~~~~~~~

The apply stage blanks a word when the age ``a`` of sample n-1 at the
handshake is 236 or more (parameter ``AGE_LIMIT``), the limit derived in the
specification, section Stage-error age. Without stalls the handshake is 7
cycles after the apply cycle, so a word is blanked when ``stage_age`` is 229
or more in its apply cycle.

DAC link
--------

The link has 15 data pairs (``dac_data_p[14:0]``) and a forwarded clock pair
(``dac_clk_p``) in bank 3, and the beam-enable pair (``beam_enable_p``) in
bank 2. All are LVDS outputs driven by ODDRX2F cells on dac_eclk (250 MHz)
and dac_sclk (125 MHz), so each pair carries 4 bits per dac_sclk cycle at
500 Mb/s.

Bit order on a pair
~~~~~~~~~~~~~~~~~~~

In every dac_sclk cycle a pair sends one nibble, most significant bit first.
The ODDRX2F sends D0 first and D3 last, as Lattice's *ECP5 and ECP5-5G
High-Speed I/O Interface* technical note describes the cell, so nibble bit 3
drives D0, bit 2 D1, bit 1 D2 and bit 0 D3.

Frame
~~~~~

A frame is 16 dac_sclk cycles of 15 pairs, 960 bits, and carries exactly 15
words of 64 bits. Read the frame as a stream of 240 nibbles in the order
cycle 0 pair 0, cycle 0 pair 1, ..., cycle 0 pair 14, cycle 1 pair 0, and so
on. Word j of the frame (j = 0 to 14) fills nibbles 16j to 16j + 15, most
significant nibble first. So word j starts on pair j at the first bit of
cycle j, runs to pair 14 in that cycle and ends on pairs 0 to j of cycle
j + 1. In every cycle pair q carries nibble ``(15 k + q) mod 16`` of word
``floor((15 k + q) / 16)``.

Example: word 3 of a frame has its nibbles 0 to 11 on pairs 3 to 14 in cycle
3, and nibbles 12 to 15 on pairs 0 to 3 in cycle 4. The first bit of the
word, its kind bit 63, is the first bit of pair 3 in cycle 3.

The transmitter takes word j of a frame in cycle j and none in cycle 15, so
``tx_ready`` is low in one cycle of every 16. Any slot without a word carries
the IDLE word of the formats page, ``0x2B5C_C3A5_96E1_0FF0``.

``tx_ready_next`` is the value that ``tx_ready`` will have in the next cycle.
The slot pattern is known ahead, so it comes from a flop of its own, and
only a reset in the current cycle, which clears the next ``tx_ready``, is
taken in after that flop. A simulation assertion in the gearbox checks it
against ``tx_ready`` one cycle later in every cycle after the first reset.

Training and alignment
~~~~~~~~~~~~~~~~~~~~~~

A reset never cuts a word. In the first cycle of the reset the gearbox still
sends the tail of the word whose first nibbles left in the cycle before, and
sends zeros where the next word would have started, so every word handed
over before the reset is either completed or dropped whole. Every data pair
is held low from the fourth cycle of the reset at the latest. After
the reset ends, the transmitter sends 1,024 frames (16,384 cycles,
131.072 us) of IDLE words only, with ``tx_ready`` low. Data may follow from
the first cycle of frame 1,024, counted from 0 at the first cycle after the
reset.

During training, pair q carries nibble ``(q - k) mod 16`` of the IDLE word in
cycle k, so each pair repeats a 64-bit sequence once per frame. The zeros of
the reset are followed by cycle 0 of frame 0, sent once, and then by cycles 1
to 15, so frame 0 is 16 cycles long at the pins like every other. For pair 0
the sequence, first bit first, is ``0x20FF_01E6_95A3_CC5B``, and pair q sends
the same sequence started q nibbles later. No rotation of the sequence by 1 to
63 bits equals it, so one frame on one pair fixes the bit, nibble and frame
phase of that pair. The receiver should:

1. deskew each pair against the forwarded clock and find its bit phase and
   frame cycle from the training sequence,
2. line the pairs up so that the pair q nibble of frame cycle k holds IDLE
   nibble ``(q - k) mod 16``,
3. from then on cut words at nibble 16j of each frame, and check every word
   of kind 0 against the full IDLE word. An IDLE word always starts on pair
   j at frame cycle j, so each one confirms the frame phase. A kind-0 word
   that differs from the IDLE word means the alignment is lost, and the
   receiver must then blank and wait for a new training period, which only
   a dac_sclk reset of the transmitter gives.

The load of the link is about 93% at 90 M shots per second, so IDLE words
appear about once per frame in normal running, but the transmitter does not
guarantee any.

Cut words
~~~~~~~~~

A stopped link clock does cut a word. When the reference clock stops, PLL
lock is lost or the board resets, dac_eclk stops (after a loss of lock the
gearing start-up stops it, about 20 ns later in top_r4_lock_drop) and every
serializer freezes wherever it is, ``dac_clk_p`` included. The word in the serializers has sent
its first bits, and the rest arrives garbled once the clock runs again. No
logic on the stopped clock can finish it, so the DAC receiver must:

1. time ``dac_clk_p`` with its own oscillator, and when no edge comes for
   more than two bit times (4 ns), drop the word being received and treat
   the alignment as lost,
2. after a lost alignment, from a pause or from a kind-0 word other than
   IDLE, drop every word until it has found the training sequence again,
3. apply a word only after its last bit.

The beam-enable pattern leaves through a serializer on the same clock, so it
freezes at the same moment, and it goes low with the cell reset a step
later. In the top-level case top_r4_lock_drop the cut
word's first bit left 8 ns before the pattern's last rising edge, and its
garbled tail arrived 2.2 us later with the pattern stopped. A cut word can
therefore start while the beam is still on, and only rule 1 keeps it from
the deflector.

Nothing of the cut word leaves after the restart. One step of the start-up
after the loss of lock, the DAC start-up's cell reset clears every ODDRX2F
on dac_eclk, which drives its pin low, and clears the
beat, its window and the beam-enable pattern in the gearbox. The reset is
released a step before the clock starts again, and the DAC domain is still
in reset then, so every pair and the beam-enable pin send zeros until the
training words begin. What the receiver sees of a stop is therefore the head
of the cut word, a pause with the pairs frozen and then low, and zeros
followed by training. Rule 2 drops everything up to the new training
sequence, because the alignment counts as lost from the pause itself.

We make the reset itself cut-free and leave the clock stop to the receiver,
rather than accept a cut word whenever the beam has stopped. A cut SHOT
word keeps its kind bits, which leave first, so without these rules the
receiver would apply a shot at a garbled position, and a mask writer
expects every word at the deflector to be whole and correct or not there at
all.

Forwarded clock
~~~~~~~~~~~~~~~

``dac_clk_p`` sends 1, 0, 1, 0 in every cycle, a 250 MHz clock that is high
in bit slots 0 and 2. Its edges coincide with the data transitions (an
aligned interface), so the receiver places its sampling point. It runs
whenever dac_eclk runs, resets included.

Latency
~~~~~~~

With the handshake in the cycle that starts at time S, the word is in the
gearbox register at S + 8 ns, in the serializer inputs at S + 16 ns and in
the ODDRX2F at S + 24 ns, and its first bit leaves at S + 32 ns, plus the
output buffer delay.

Beam enable
-----------

``beam_enable_p`` sends 1, 1, 0, 0 in every cycle, a 125 MHz square wave,
while all of the following hold, and is held low otherwise:

* ``dac_reset`` is low and the training period is over,
* ``fault_latched`` is low,
* ``beam_kill`` from the watchdog is low,
* ``beam_request`` is high. In ``fsc_top`` this is the host's request
  (``CONTROL[2]``), which the control unit withdraws on a fault or a job
  start.

``beam_kill`` and ``beam_request`` come from other domains and each goes
through its own two-flop synchronizer into dac_sclk.

The board's blanker passes the beam only while the pattern toggles, so a
stopped clock also blanks. After a stop of dac_eclk the pin freezes, goes low
with the DAC start-up's cell reset and stays low through the restart and the
training. The pattern starts again only after training, with no fault
latched, so after a loss of lock it waits for the host to clear the latched
fault. Neither the serializer nor the pattern register can send what they
held at the stop, because both are cleared before the clock starts.

Stop latency. If ``fault_latched`` or ``dac_reset`` is first high in the cycle
that starts at time S, the pattern flop is cleared at S + 8 ns. The
serializer takes the zeros at S + 16 ns, so its last rising edge is at
S + 16 ns, the pair is low from S + 20 ns, and both are seen at the pin
after the output buffer delay. ``beam_kill`` is asynchronous, and adds its
two synchronizer flops and up to one cycle for metastability, so the last
rising edge comes at most 40 ns after ``beam_kill`` rises, and the same
holds for a withdrawn ``beam_request``.

Withdrawn request
~~~~~~~~~~~~~~~~~

A SHOT or SUBFIELD word taken by the link (``tx_valid`` and ``tx_ready``)
while the synchronized beam request is low raises F_BEAM_WITHDRAWN on the
link's ``fault_pulse``, in the third cycle after the handshake. The word
itself leaves unchanged, since the pattern has already stopped, and the
latched fault then blanks the words after it at the apply stage as any
other fault does. BLANK words never raise it, and IDLE words are never
handed to the link, so a withdrawal between jobs, with the loop empty,
latches nothing. A withdrawal while a job still has words to send records
that its shots were lost.

A fault withdraws the request as well. The request and ``fault_latched``
reach dac_sclk through separate synchronizers, which can resolve up to two
cycles apart, so the pulse is dropped if ``fault_latched`` is high in the
second cycle after the handshake. For example, when a loop fault makes the
request low in cycle 100 and ``fault_latched`` high in cycle 102, the job
words taken in cycles 100 to 102 raise nothing and only the loop fault is
latched. A dac_sclk reset in the handshake cycle or the two after it also
drops the pulse.

Resets and job start
--------------------

========================== ===================================================
Event                      Effect
========================== ===================================================
``dac_reset``              Empties the crossings, the order queue, the
                           apply pipeline and the gearbox, and the block RAM
                           FIFOs through a reset synchronizer into loop_clk,
                           so both sides of every buffer are empty together.
                           Words not yet started at the pins are lost, so
                           F_DAC_RESET pulses in the second cycle after the
                           reset, the output stays blanked until
                           ``fault_latched`` is seen, and the link trains
                           again.
``loop_reset``             Empties both sides of every buffer, the order
                           queue and the read side's turn and head registers,
                           which are reset through a reset synchronizer into
                           dac_sclk.
``ddr_reset``              The DAC start-up's cell reset, high only while
                           dac_eclk is stopped. It clears every ODDRX2F on
                           dac_eclk and, asynchronously, the beat, its window
                           and the beam-enable pattern, so the pins are low
                           until the clock starts and the first beats after
                           it are zeros.
``job_start`` (loop_clk)   Holds the loop side in reset for 8 loop_clk cycles,
                           and the read side through the same synchronizer
                           until three dac_sclk edges after that, so buffers
                           and turn state are empty together. Words already in
                           the apply pipeline still leave, blanked, because a
                           job start is only accepted while a fault is
                           latched.
========================== ===================================================

``word_ready`` and ``order_ready`` are low while either side of their
buffers is in reset. After the last reset ends, ``word_ready`` rises on the
third loop_clk edge and ``order_ready`` on the sixth, because the order
queue has a second reset synchronizer of its own, and the first cycle with
the ready high accepts. The apply stage accepts no word and
the predictor takes no sample while ``dac_reset`` is asserted.

Ports
-----

``reorder_apply``:

=================== === ================ =======================================
Port                Dir Clock            Meaning
=================== === ================ =======================================
loop_clk            in                   lane side
loop_reset          in  loop_clk
job_start           in  loop_clk         empties the buffers
word_valid[4]       in  loop_clk         per lane, lane_word_t
word_ready[4]       out loop_clk
word[4]             in  loop_clk
order_valid         in  loop_clk         one lane number per subfield
order_ready         out loop_clk
order_lane          in  loop_clk         2 bits
dac_sclk            in
dac_reset           in  dac_sclk
cfg                 in  dac_sclk         cfg_t, only ``defl_min`` and
                                         ``defl_max`` are used
fault_latched       in  dac_sclk
stage_*             in  dac_sclk         from ``ifm_predict``
tx_valid, tx_word   out dac_sclk         64-bit word to the link
tx_ready            in  dac_sclk
tx_ready_next       in  dac_sclk         ``tx_ready`` of the next cycle
fault_pulse[26]     out dac_sclk         F_STALE, F_RANGE, F_POISON,
                                         F_REORDER, F_DAC_RESET
=================== === ================ =======================================

``dac_link_tx``:

=================== === ================ =======================================
Port                Dir Clock            Meaning
=================== === ================ =======================================
dac_sclk            in                   125 MHz from CLKDIVF
dac_eclk            in                   250 MHz from ECLKSYNCB
dac_reset           in  dac_sclk
ddr_reset           in  none             DAC start-up's cell reset, only while
                                         dac_eclk is stopped
tx_valid, tx_word   in  dac_sclk
tx_ready            out dac_sclk         low in cycle 15 of every frame and
                                         while in reset or training
tx_ready_next       out dac_sclk         ``tx_ready`` of the next cycle
fault_latched       in  dac_sclk         stops the beam-enable pattern
beam_kill           in  any              watchdog, synchronized here
beam_request        in  any              host's request, synchronized here
dac_data_p[15]      out pad              P side of the LVDS pairs
dac_clk_p           out pad
beam_enable_p       out pad
fault_pulse[26]     out dac_sclk         F_BEAM_WITHDRAWN
link_running        out dac_sclk         training has ended
training_start      out dac_sclk         one cycle, the first after a reset of
                                         the gearbox
beam_pattern[3:0]   out dac_sclk         the pattern register, D0 in [3]
beam_request_seen   out dac_sclk         the request after its synchronizer
beam_kill_seen      out dac_sclk         the kill after its synchronizer
=================== === ================ =======================================

The last five ports feed only the link state registers (DAC_STATE and
DAC_TRAININGS). ``beam_pattern`` is the register that the DAC cell reset
clears, so it reads 0000 while dac_eclk is stopped.

``ifm_predict`` has the ports of *Units and internal interfaces*, section
Interferometer receiver to predictor and section Predictor to apply.

Resources and timing
--------------------

``make dac-synth`` counts the synthesized cells against the unit table.
``make dac-ooc`` places and routes the predictor, reorder, apply and gearbox
out of context with dac_sclk at 166 MHz and loop_clk at 125 MHz, a third
above their frequencies. The serializers are left out of that run, because
nextpnr places an ODDRX2F only beside a pad. The figures and the fixes that
got there are in the run records in ``runs/``.

``make dac-smoke`` runs a directed test of the whole path with the ODDRX2F
model, on clocks that never stop, so it ties ``ddr_reset`` low. The stops of
dac_eclk are tested in ``gearing_smoke`` (*Clock and reset plan*, section
Start-up check). Random subfields on four lanes run with a poisoned word, a word past
DEFL_MAX, a word below DEFL_MIN whose 18-bit sum would wrap, and a 400-cycle
stop of the samples. F_RANGE must pulse in the cycle after the handshake of
every word outside the limits and never otherwise. Then one lane's buffer is
filled with a subfield of 1,600 shots before its lane number is sent, and the
1,400 words after the first 100 must pass the link handshake within
1,400 x 16 / 15 + 16 cycles, the link's own rate. Then a dac_sclk reset of at
least 48 cycles, a loop_clk reset and a job start each land in mid-traffic and are
followed by a job start and fresh traffic. Last, the beam request is
withdrawn between jobs, in mid-traffic, while only BLANK words leave after a
poisoned one, and two cycles before ``fault_latched`` rises. Three bad turns
follow (one opening with a SHOT word, one with its end marker, and an
IDLE-kind word inside a turn), each of which must raise F_REORDER and blank
the bad word and every later one. The test checks
the predictor's ports in every cycle against the formulas above, the
dispatch order and every
word at the handshake against the formats page and the blanking rules, that no
lane or order transfer is accepted in a reset, that F_DAC_RESET follows the
dac_sclk reset and a sample in the first cycle after it is used, that the
receiver, which keeps its frame through the reset, reads only whole words that
were handed over, the beam-enable stop latency after a fault, a reset and a
withdrawn request, and F_BEAM_WITHDRAWN in every cycle against the rule
above, and it reads the words back from the pins by the frame rules above.
The assertions on ``advance`` and ``tx_ready_next`` run in it as well.
``make dac-mutants`` plants the faults listed beside the smoke test, one at a
time, and fails unless the smoke test catches each one.
