Interface specification
=======================

The corrector is seen from outside through seven groups of pins and through
the register space that the host reaches over Ethernet. This page states
what a tester sees at each of them, and what happens wherever two requests
can meet on one address or resource. Formats, line coding and rates are
given once in the pages cited, and are not repeated here. Limits are the
specification's.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 6 12 8 40

   * - Port
     - Dir
     - Standard
     - Bank
     - Specified in
   * - ``shot_clk``, ``shot_data[15:0]``
     - in
     - LVDS
     - 7
     - *Shot link and interferometer receivers*, Shot link line format
   * - ``shot_hold``
     - out
     - LVDS
     - 7
     - the same page, Sender rules, and Shot link below
   * - ``ifm_clk``, ``ifm_data[3:0]``
     - in
     - LVDS
     - 7
     - *Shot link and interferometer receivers*, Interferometer line format
   * - ``dac_clk``, ``dac_data[14:0]``
     - out
     - LVDS
     - 3
     - *Reorder, stage-error apply and DAC link*, DAC link
   * - ``beam_enable``
     - out
     - LVDS
     - 2
     - the same page, Beam enable
   * - ``sram_clk``, ``sram_addr[19:0]``, ``sram_ce_n``, ``sram_cke_n``,
       ``sram_we_n``
     - out
     - LVCMOS25
     - 4
     - *Verification plan*, ZBT SRAM model, and SRAM below
   * - ``sram_adv_ld``, ``sram_oe_n``
     - out
     - LVCMOS25
     - 6
     - as above
   * - ``sram_dq[35:0]``
     - inout
     - LVCMOS25
     - 6
     - as above
   * - ``rgmii_rxc``, ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - LVCMOS25
     - 0
     - *Control and capture units*, Ethernet
   * - ``rgmii_txc``, ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - LVCMOS25
     - 0
     - as above
   * - ``mdc``, ``mdio``, ``phy_reset_n``, ``phy_int_n``
     - out, inout, out, in
     - LVCMOS25
     - 0
     - Ethernet and register protocol below
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - LVCMOS33
     - 8
     - *Control and capture units*, Flash updater
   * - ``reconfig_n``
     - out
     - LVCMOS25
     - 1
     - as above
   * - ``ref_clk``
     - in
     - LVDS
     - 3
     - *Clock and reset plan*
   * - ``board_reset_n``, ``status_led[3:0]``
     - in, out
     - LVCMOS25
     - 2
     - Board status and reset below

Pins, terminations and drive are in *Pin and bank plan*.

Shot link
---------

The sender drives records on the 16 pairs with its own 250 MHz clock,
following the line format, the IDLE training slices and the sender rules of
the links page. The corrector shows three things at this interface.

``shot_hold`` is high while any of the following holds:

* the shot domain is in reset (the pin follows in the same cycle),
* the receiver is training, which it does after every shot domain reset and
  after four bad records in a row,
* the shot FIFO is flushing after a reset of either of its sides,
* the FIFO level has reached 768 records and not yet fallen below 640.

The last three reach the pin one shot_sclk cycle later. Before
configuration the pin floats and the board's bias holds it asserted. When
``shot_clk`` shows no edge for 64 oscillator cycles (360 to 485 ns), the shot
domain is reset, so ``shot_hold`` rises at once. The domain leaves reset
within about 1.1 us of the clock's return, and the receiver then trains.

A record becomes visible to the loop only after the CRC record of its packet
has checked, and then within 64 shot_sclk cycles. A packet that fails any
check of the parser table is dropped whole and never reaches a lane. An END
record is a data record of a packet and closes the job's last subfield.
Nothing at the link shows the verdict on a packet. The host sees it only as
a fault bit and a fault count.

The link carries at most 100 M records per second and the dispatcher takes
at most 93.75 M shots per second, so a sender at full rate is held now and
then even with a perfect pattern.

Interferometer
--------------

The interferometer sends 128-bit frames every 100 ns, centred on its own
160 MHz clock, with no deskew in the corrector. A frame becomes a sample
only when its sync, CRC-16, sequence number and valid bit all check. The
sample is stamped 54 to 70 ns after the end of its last bit at the pins.
Dropped frames raise no fault and, as built, are counted nowhere that the
host can read. The link raises F_IFM_LINK when ``link_up`` falls, which is
128 ns after the last clock edge, 512 ns after the last sample, or at an
interferometer domain reset. A stop of ``ifm_clk`` for 64 oscillator cycles
also resets the interferometer domain (F_IFM_RESET), and once the clock is
back the receiver hunts for frames again.

DAC link and beam enable
------------------------

``dac_data`` carries frames of 16 dac_sclk cycles holding exactly 15 words,
in the bit and nibble order of the DAC link page, and ``dac_clk`` toggles
whenever dac_eclk runs. Every word is IDLE (the fixed pattern, in any slot
without data), SUBFIELD, SHOT or BLANK. The receiver can rely on these
rules:

* A reset of ``dac_sclk`` never cuts a word. The word whose first bit has
  left is completed, a word not yet started is dropped whole, and the data
  pairs are low from the fourth cycle of the reset. After it, 1,024 frames
  (131.072 us) carry only IDLE words in the training layout, and data may
  follow from the first cycle of frame 1,024.
* A stop of the link clock freezes the pairs and can cut a word, which the
  receiver must drop (*Reorder, stage-error apply and DAC link*, section
  Cut words). One start-up step after the loss of lock every pair,
  ``dac_clk`` and ``beam_enable`` go low (*Field stitching corrector
  specification*, section DDR cells and gearing start-up) and stay low
  until the clock runs again. The tail
  of the cut word never leaves. After the restart the pairs send zeros
  until the training words begin.
* Subfields leave in input order, each as a SUBFIELD word and its three
  segments (*Field stitching corrector specification*, section Output
  order).
* Every SHOT or SUBFIELD word of a stream leaves either as the corrected word
  of *Record formats and arithmetic* or as a BLANK word. Once a word has
  been blanked because a fault is latched, every later SHOT and SUBFIELD word
  is BLANK until the host has cleared the fault.
* A word's first bit leaves 32 ns after its handshake in the apply stage,
  plus the output buffer delay.

``beam_enable`` sends 1, 1, 0, 0 in every dac_sclk cycle, a 125 MHz square
wave, while the DAC domain is out of reset and past training, no fault is
latched, the beam enable request (``CONTROL[2]``) is set and the
watchdog's ``beam_kill`` is low, and is held low otherwise. After a stop of
the DAC clock it has no rising edge until training has ended and the host has
cleared the latched fault. The request
reaches the link through the same two-flop synchronizer as ``beam_kill``.
Its stop latencies are in the specification, section Faults and blanking.
A withdrawn request stops the pattern within 48 ns of the sys_clk edge that
takes the write. The first SHOT or SUBFIELD word that the link takes after
the withdrawal has reached dac_sclk latches F_BEAM_WITHDRAWN and still
leaves unchanged, and the words after it are blanked by the latch. A
withdrawal caused by a fault raises nothing of its own, because the link
drops the pulse when the latched fault reaches it within two cycles of the
request. IDLE and
BLANK words never raise the fault, so a withdrawal between jobs, with the
loop empty, latches nothing (specification, section Beam request).

SRAM
----

The SRAM pins follow the pipelined ZBT (NoBL) protocol of the SRAM model in
*Verification plan*, at 150 MHz, with byte writes tied active on the board.
Every word written carries even byte parity in ``[35:32]``, and every word
read is checked. The address map is the one of the specification, section
Memories, and a table entry lies at ``bank * 65536 + index * 16 + k``.

The controller serves three clients: the manager's piece traffic, the
dispatcher's table fetches and the host's table accesses. Each client's
responses come back in its own request order. The SRAM
controller is not written yet, so its cycle-level behaviour at these pins,
its arbitration between the clients and the order in which it serves them
are not documented. What the architecture requires of it is stated under
each meeting below.

Tables
------

The host writes table entries into the SRAM with TABLE_WRITE, one entry of
16 words at ``bank * 65536 + index * 16``. The fields are those of *Record
formats and arithmetic*, section Table entry. Releases 2.0 and 2.1 take
the trapezoid terms in words 10 and 11 as signed 13-bit integers,
sign-extended to 32 bits, with a weight of 2^-28 per square grid unit. A
fetch raises F_TABLE_RESERVED, and poisons and blanks every piece of the
subfield, when the entry has:

* a word 10 or 11 whose bits ``[31:13]`` differ from bit 12,
* a nonzero bit in words 12 to 14,
* a nonzero table format number, which is ``[31:13]`` of the check word.

The table format of releases 2.0 and 2.1 is number 0. A later release that
changes the meaning or the scale of any table word must give its entries a
nonzero format number, so that release 2.1, the golden image, refuses its
tables after a failed update rather than misreading them. Release 1.1 also
raises F_TABLE_RESERVED for any nonzero bit of words 10 and 11.

The limits on the terms that keep seams and margins (*Field stitching
corrector specification*, section Trapezoid terms) are the host's to keep.
The device checks only the margin, through the tile check, and a table that
breaks it gives F_TILE for the pieces concerned.

After any configuration the SRAM may still hold tables, but ``TABLE_COUNT``
reads zero, so the host always reloads them. It first reads VERSION:

=============== ===============================================================
VERSION         Host action
=============== ===============================================================
0x00020003      Release 2.3, the update. Load the tables of format 0 with
                their trapezoid terms, and confirm the image (BOOT_CONFIRM)
                before the first job start.
0x00020002      Release 2.2, as release 2.3. Its FAULT can miss F_IFM_RESET
                after a stop of ``ifm_clk`` inside a loss of PLL_LR lock.
0x00020001      Release 2.1, the golden image. Load the tables of format 0
                with their trapezoid terms. It has no boot confirm and no
                register at 0x080 to 0x0FF, and its FAULT can miss
                F_IFM_RESET as that of release 2.2 can.
0x00020000      Release 2.0. Load the tables of format 0 with their trapezoid
                terms.
0x00010001      Release 1.1, which is never in the golden region. Load tables
                whose words 10 and 11 are zero, if the job may be written
                without its terms, or stop. Tables with terms would have
                every subfield that uses them blanked with F_TABLE_RESERVED.
any other       Stop. Release 1.0 is never in the golden region, and no other
                release is known to this host.
=============== ===============================================================

These are the first two steps of the start-up sequence in *Register map and
packet format*.

Ethernet and register protocol
------------------------------

The PHY must come up strapped for 1000BASE-T and RGMII with both its receive
and transmit clock delays off. Receive data then changes with RXC at the
pins, and the corrector delays its own sampling and places the TXC edge with
its own delay lines (*I/O timing budgets*, section RGMII receive). ``phy_reset_n``
is low for 2^21 sys_clk cycles (16.8 ms) after every sys_clk reset. A write
of CONTROL with [3] set pulls it low for the same 2^21 cycles, two sys_clk
cycles after the one in which ``CONTROL[0]`` would pulse, and it then rises
by itself. A second such write while the PHY reset runs starts the count
again.

The reply to that write is lost with the PHY's link, and so are the replies
to requests still waiting in the receive FIFO, which are executed. The host
waits out the 16.8 ms and the PHY's own start-up and then sends the request
again with the same sequence number, which is answered with the repeat flag
and not executed, so the PHY is reset once.

``mdc`` is low except while a Clause 22 frame runs, and then toggles at
sys_clk / 52 (416 ns). ``mdio`` is driven by the corrector only during its
own bits of a frame and is otherwise released to the board's pull-up. It
changes one sys_clk cycle after a falling edge of ``mdc``. In a read it is
released from the first turnaround bit, and the PHY's bits are taken about
24 ns before each rising edge of ``mdc``. The first frame after a sys_clk
reset starts with 32 extra clocks with ``mdio`` released. ``phy_int_n`` is
shown as a level in MDIO_STATUS[18], two or three sys_clk cycles after the
pin. The frame timing and its reasons are in *Control and capture units*,
PHY management.

The board answers ARP and the UDP register protocol of *Register map and
packet format*. Every request gets exactly one reply, and one request is
handled at a time. Frames that arrive meanwhile wait in a 2,048-entry receive
FIFO, and a frame is admitted at its SFD only when the FIFO has room for a
maximum-length frame. Otherwise it is dropped whole and counted in
``NET_REJECTS``. A register write takes effect one sys_clk cycle after the
bus strobe, and a read returns its data three cycles after it.

Configuration registers reach the loop and DAC domains through their own
``cfg_sync`` crossings, each taking a few cycles of both clocks, so the two
domains do not see a change in the same cycle. The host must therefore
change configuration only while no job runs.

Flash and reconfiguration
-------------------------

The flash pins stay idle (``flash_cs_n`` high) except while the updater runs
a command of *Control and capture units*, section Flash updater. The flash
uses SPI mode 0. Its clock has no user pin: the updater drives the
configuration clock pin through USRMCLK at 31.25 MHz (16 ns high, 16 ns
low) within a byte, and ``flash_mosi`` changes 8 ns before each rising edge.
Between bytes the clock stays low for longer, by about 16 ns after an
opcode or address byte, 48 ns before the first data byte and 40 ns between
data bytes (seen at ``flash_mosi``). An erase or
program that touches the golden slot or the top quarter is refused without
any chip-select activity. A sys_clk reset raises ``flash_cs_n`` in the
cycle it arrives. A loss of PLL lock stops sys_clk, so ``flash_cs_n`` and
``mdc`` hold their level until the clock returns, and the reset acts in its
first cycle. A page program cut off inside a byte is dropped by the
flash, and one cut off between bytes writes the bytes sent so far, which
still lie in the page the updater allowed. ``reconfig_n`` is driven low for 2^17 sys_clk
cycles (1.05 ms) by a RECONFIGURE command carrying the key 0xB007, and
only when a VERIFY has passed since the last erase, program or sys_clk
reset. From release 2.2 on it is also driven low, and held, when the boot
time-out expires before the host has confirmed the image (*Field stitching
corrector specification*, section Boot confirm). The pin comes from an
osc_clk flip-flop, so it does not glitch when the two requests meet.

After any configuration, FAULT shows F_POWER_UP and ``TABLE_COUNT`` reads
zero. VERSION names the release that runs, which is the golden image's after
a failed update. Every subfield is a range fault until the host has reloaded
the tables in the format of that release (section Tables above) and the
configuration registers in the order of *Register map and packet format*,
section Start-up sequence.

Board status and reset
----------------------

``ref_clk`` is the 125 MHz board oscillator. ``board_reset_n`` low holds
every domain in reset, and its release is followed by F_POWER_UP latched.

================ ======================================================
``status_led``   High while
================ ======================================================
[0]              PLL_LR is locked
[1]              the shot link is trained and locked, and the shot
                 domain is out of reset
[2]              the interferometer ``link_up`` is high, and the DAC
                 domain is out of reset
[3]              a fault is latched
================ ======================================================

Each bit passes through a two-flop synchronizer into sys_clk and a register,
and during a sys_clk reset the pins show 1000. The lock of the shot link is
a shot_sclk register and ``link_up`` a dac_sclk register, and both keep
their last value while their clock is stopped. Bits [1] and [2] are
therefore also gated by the shot and DAC domain resets, each through a
two-flop synchronizer of its own. A stopped ``shot_clk`` takes bit [1] low
within four sys_clk cycles of the shot domain reset that its start-up
asserts, which is also what SHOT_STATE shows, and bit [2] is low from the
DAC domain reset of a loss of lock until ``link_up`` is high again. The
pins come from sys_clk registers, so while sys_clk is stopped (as when
``ref_clk`` stops and the PLL outputs stop with it) all four keep the level
they had before the stop, bit [0] included, and they change only once
sys_clk runs again.

Registers
---------

The register map, its fields and reset values are in *Register map and
packet format*. This table adds what a tester needs beyond the map: when a
write acts, what a read really shows as built, and where the value comes
from. Addresses 0x058 to 0x07F, the addresses from 0x084 to 0x0FC that the
link state section of the map does not name, and any address below 0x100
with bits [1:0] not zero, read as zero and ignore writes. Release 2.1
reads zero at every address from 0x080 to 0x0FF (specification, section
Link state).

===================== ========================================================================
Register              Seen at the register
===================== ========================================================================
ID, VERSION           constants of the image that runs
CONTROL               [0] and [1] pulse one sys_clk cycle after the write and read as 0. [2]
                      reads back the request, cleared by any latched fault and by a job start,
                      and set to 0 when written together with [0]. It gates ``beam_enable``
                      (DAC link and beam enable above). A write with [3] starts a PHY reset
                      of 2^21 sys_clk cycles (Ethernet and register protocol above), and
                      [3] reads as 0.
STATUS                sampled one cycle before the read. [1] shows whether a clear would be
                      accepted. [4] is 1 while ``phy_reset_n`` is low, so a read that
                      reaches the host after a PHY reset always shows 0.
FAULT                 the latch itself. A write of ones clears those bits under the rule of
                      the meetings below. The latch has no reset. Bits 24 (F_TABLE_RESERVED)
                      and 25 (F_BEAM_WITHDRAWN) are set by release 1.1 and later only.
FAULT_FIRST           follows the latch one cycle later, one-hot: the lowest bit of the faults that set
                      FAULT from zero, and zero once FAULT is zero
PITCH to DEFL_MAX     hold the written low bits (12, 8, 5, 13, 18 and 18) with no range check.
                      Values outside the map's ranges are not supported. DEFL_MIN and
                      DEFL_MAX read sign-extended from bit 17 (DEFL_MIN resets to 0xFFFE0000).
TABLE_SWITCH          a write sends one switch event into loop_clk. A read returns the last
                      write. Two writes must be at least one ``cfg_sync`` handshake apart.
RING_HIGH_WATER       the most live next-stripe pieces since the last job start, loop or
                      SRAM reset, counted from a piece's write until a reader takes it, the
                      manager's read-ahead included, crossed into sys_clk in Gray code, so a
                      read lags a change by a few cycles.
NET_REQUESTS,         count from the last sys_clk reset. ``COUNTER_CLEAR`` does not clear them.
NET_REJECTS
FLASH_ADDRESS         as written
FLASH_COMMAND         a write starts the command unless the updater is busy. As built a read
                      returns the last written value.
FLASH_STATUS,         from the updater. [5] is set when a VERIFY ends without a mismatch and
FLASH_ID              cleared by an accepted ERASE or PROGRAM, a failing VERIFY and a sys_clk
                      reset.
MDIO_COMMAND          a write with [31] starts a frame two sys_clk cycles later, unless a frame
                      runs, in which case the whole write is dropped. Reads return the fields
                      of the last accepted write with [31] as 0.
MDIO_STATUS           [16] is set two cycles after the write and clears after the last falling
                      edge of ``mdc``. [15:0] and [17] are valid once [16] is 0 and are kept
                      until the next read frame ends. [18] follows ``phy_int_n`` through a
                      two-flop synchronizer.
CAPTURE_CONTROL       a write with [0] arms the window, in dac_sclk after a pulse crossing.
                      Mode and length are taken at the same time.
CAPTURE_STATUS        busy and done cross with two flops. The word count is valid when done.
CAPTURE_INDEX,        the window word at the index, valid three sys_clk cycles after the index
CAPTURE_HIGH/LOW      is written
COUNTER_CLEAR         a write with [0] clears SHOTS_IN, WORDS_OUT, BLANKS, the lane high-water
                      marks and the fault counts, one cycle after the write. OUTPUT_RATE is
                      not cleared.
SHOTS_IN              as built reads 0, because no unit drives its count yet
WORDS_OUT, BLANKS     words accepted by the link, and the BLANK words among them, as counted
                      in dac_sclk and synchronized into sys_clk, a few sys_clk cycles late
OUTPUT_RATE           words accepted in the last complete window of 125,000 sys_clk cycles
LANE_HIGH_WATER0 to 3 as built read 0, because no unit drives the lane levels yet
FAULT_COUNT0 to 25    events per fault bit, 16 bits, saturating. A pulse counts at once, and
                      the pulses of the same bit in the next four source cycles count once
                      more together. A level fault counts once per rise, and a rise during a
                      sys_clk reset counts when the reset ends.
FLASH_BUFFER          the page buffer. Writes are ignored while the updater is busy.
BOOT_CONFIRM          a write of 0xC0DE in [31:16] after a VERSION read and a completed flash
                      READ since configuration sets [0] within about 50 ns. A write that is
                      not taken sets [1]. Reads give [0] confirmed, [1] key refused, [2] VERSION
                      read seen, [3] flash READ completed, [4] time-out reached (specification,
                      section Boot confirm).
SHOT_STATE,           the link's domain reset, synchronized into sys_clk, and the link's own
IFM_STATE, DAC_STATE  state bits through two flops each. A stopped clock reads down once its
                      start-up resets the domain (specification, section Link state).
                      DAC_STATE[7:4] is taken only when two samples agree.
link counts           counts less a base, a few cycles behind the link, saturating at
(0x094 to 0x0A4,      0xFFFFFFFF. Neither a link reset nor a stopped link clock changes them.
0x0B4 to 0x0C4,       ``COUNTER_CLEAR`` clears them one cycle after the write, like the
0x0D4)                capture unit's counters.
STAGE_AGE             the last snapshot of the predictor's age in ns, 4 to 9 dac_sclk cycles
                      behind it
STAGE_AGE_MAX         the largest snapshot peak since the last clear or sys_clk reset, cleared
                      one cycle after the ``COUNTER_CLEAR`` write
===================== ========================================================================

Where requests meet
-------------------

The table lists every place where two requests can meet on one address,
register or resource, and the outcome. "Free" means that either order can
occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Meeting
     - Outcome
     - Decided in
   * - A host table write to the bank being fetched
     - The host must write only the inactive bank. If it writes the bank in
       use, the fetch returns some words from before the write and some from
       after, in the order the controller serves them. The check word names
       only index and bank, so the mixed entry is used and cached without a
       fault, until a switch naming the bank or a job start clears the cache.
       The order at the SRAM port is not yet documented.
     - *Subfield dispatcher*, Table writes against fetches
   * - A ``TABLE_SWITCH`` while a fetch of that bank is in flight
     - The fetch (a cache read as well as an SRAM fetch) is poisoned, pulses
       F_TABLE_CHECK and is not cached. Contexts already handed to lanes are
       not recalled. The switch also sweeps every cached entry of the bank,
       and no lookup starts for 259 cycles.
     - *Subfield dispatcher*, Entry cache
   * - A ``TABLE_SWITCH`` before its last table write has completed
     - The write and the fetch travel through different crossings, so the
       fetch can read the old word. The host must send the switch only after
       the write has completed, for example after reading it back. Whether a
       TABLE_READ is served after an earlier TABLE_WRITE depends on the SRAM
       controller, which is not yet documented.
     - *Subfield dispatcher*, Table writes against fetches
   * - Two ``TABLE_SWITCH`` events before the first takes effect
     - The second replaces the first. Both banks are swept.
     - *Subfield dispatcher*, Table bank rule
   * - A job start against a pending ``TABLE_SWITCH``
     - Free. A job start keeps the current bank and the pending switch.
     - *Subfield dispatcher*, Table bank rule
   * - A table fetch against a spill or ring read at the SRAM port
     - The architecture requires both to be served within the SRAM budget
       of the specification, each client's responses in its own request
       order, and the fetch to run one subfield ahead of the lane. How the
       controller orders them is not yet documented.
     - SRAM controller (not documented)
   * - Two lanes sending pieces to one queue in the same cycle
     - For one destination this cannot happen, because every destination
       has one feeding subfield per queue kind and that subfield lives in one
       lane. For two destinations that share a ring it can: near a stripe
       boundary the last row of stripe ``s`` and row 0 of stripe ``s + 1``
       can both write the next-stripe ring and the next-row ring of a column,
       and the dispatcher as built does not keep them apart. The
       architecture requires that each destination reads exactly its own
       pieces in production order. The manager's outcome is not yet
       documented.
     - Pending-fragment manager (not documented)
   * - A job start while pieces are in flight
     - A job start is accepted only while the beam is blanked. In the loop
       cycle in which it arrives, the dispatcher, every lane, the reorder
       buffers and the shot FIFO's output buffer are emptied and refuse
       transfers. The shot FIFO then flushes both its sides, and every record
       of the cut job is lost without a fault: packets already committed, a
       packet still being received, one whose CRC record checks during the
       flush and any record that arrives while it lasts. Hold is asserted
       during the flush, the packet sequence number runs on, and the sender
       must send the next job no earlier than 1 µs after the job start
       write (specification, section Job start). The reorder unit's loop side
       stays in reset for 8 loop_clk cycles and its read side until three
       dac_sclk edges later, so words already in the apply pipeline still
       leave, blanked. A table fetch in flight is abandoned and the manager
       must drop its late beats. The architecture requires the manager's
       queues to be emptied too, which is not yet documented. As built the
       register file sends the job start whether or not a fault is latched.
     - *Reorder, stage-error apply and DAC link*, Resets and job start;
       *Shot link and interferometer receivers*, Resets
   * - Hold asserted while a packet is in flight
     - The sender finishes its packet and then sends IDLE records. The
       packet is accepted whole, because the FIFO has room for 114 more
       records above the threshold, which covers the 140 records that can
       still arrive. If the FIFO fills anyway (the sender ignored hold), the
       packet is dropped whole with F_SHOT_SEQUENCE. No part of a packet is
       ever visible.
     - *Shot link and interferometer receivers*, Hold threshold
   * - A beam request withdrawn while a job still has words to send
     - The job's remaining words are lost and F_BEAM_WITHDRAWN latches, as
       described under DAC link and beam enable above. A withdrawal with the
       loop empty latches nothing.
     - *Field stitching corrector specification*, Beam request
   * - A fault arriving in the cycle the host clears it
     - The new fault stays latched, also when it is a bit that the clear
       removes. The clear removes only bits latched before that cycle. The
       new fault also withdraws the job start that allowed the clear, so a
       further clear is refused until another job start. FAULT_FIRST shows
       the new fault.
     - *Register map and packet format*, Outcome rules
   * - A fault arriving in the cycle of a job start
     - The fault wins, and the job start does not count toward a clear.
     - supervisor
   * - A clear before any job start since the latest fault
     - Ignored, through ``CONTROL[1]`` or a write to FAULT alike.
     - *Register map and packet format*, Outcome rules
   * - A beam enable request while a fault is latched, or together with a
       job start
     - Dropped.
     - *Register map and packet format*, Outcome rules
   * - A ``COUNTER_CLEAR`` write racing with the counter it clears
     - The increment is kept: a counter that is incremented in the cycle of
       the clear reads 1 afterwards, not 0. A lane high-water mark restarts
       from the current level.
     - *Register map and packet format*, Outcome rules
   * - A ``COUNTER_CLEAR`` write racing with a link event
     - Free. Each event is counted before the clear or after it, never both
       and never neither, depending on whether its Gray code has reached the
       decoded count when the clear acts. A link whose clock is stopped reads
       zero after the clear.
     - *Field stitching corrector specification*, Link state
   * - A ``COUNTER_CLEAR`` write racing with a stage-age snapshot
     - STAGE_AGE_MAX can hold an age from up to two snapshot periods before
       the clear. Every age after the clear is taken.
     - *Field stitching corrector specification*, Link state
   * - A capture arm while a window is running
     - The window restarts from word 0 with the new mode and length.
     - capture
   * - A flash command or page buffer write while the updater is busy
     - Ignored.
     - *Register map and packet format*, Outcome rules
   * - A RECONFIGURE request against the state of the update
     - Refused, with FLASH_STATUS[1] set and ``reconfig_n`` high, unless a
       VERIFY has passed since the last erase, program or sys_clk reset.
     - *Control and capture units*, Flash updater
   * - A job start before the boot confirm (release 2.2 on)
     - Ignored, like one written while the beam request is in force.
     - *Register map and packet format*, Outcome rules
   * - A confirm key against the boot time-out
     - Decided in osc_clk. A key taken in sys_clk within about 50 ns of the
       time-out can lose, and BOOT_CONFIRM then reads [4] set with [0] and
       [1] clear.
     - *Field stitching corrector specification*, Boot confirm
   * - An MDIO_COMMAND write while a frame runs
     - Dropped whole. The frame in flight completes with its own fields.
     - *Register map and packet format*, Outcome rules
   * - A sys_clk reset in the middle of an MDIO frame or a flash command
     - The frame or command is cut off at once. The next MDIO frame is
       preceded by 32 released clocks. A page program cut off writes at most
       the bytes already sent, inside the allowed page. The updater returns
       idle with FLASH_STATUS zero and accepts a command in the first cycle
       after the reset.
     - *Control and capture units*, PHY management and Flash updater
   * - A write request repeated with the sequence number of the last
       completed request
     - Answered with the repeat bit and not executed. Reads always execute.
     - *Register map and packet format*, Request and reply
   * - A request that arrives while another runs
     - It waits in the receive FIFO, or is dropped whole and counted if the
       FIFO has no room for a full frame. The host retries.
     - *Control and capture units*, Ethernet
   * - A configuration write while a job runs
     - Not allowed. The loop and DAC domains would see the change in
       different cycles.
     - *Units and internal interfaces*, Configuration
   * - Segment 1 or segment 3 presented to a lane before its step
     - Held until the lane reaches that step.
     - *Transform-and-clip lane*, Sequence of one subfield
   * - An access in the first cycle after a domain reset
     - No port accepts a transfer while its logic is in reset. After a loop
       or DAC reset, ``word_ready`` rises on the third loop_clk edge and
       ``order_ready`` on the sixth, and ``shot_avail`` stays zero until the
       shot FIFO's flush has finished. A lane takes a context in the first
       cycle after the reset. A register read in the first sys_clk cycle
       after a sys_clk reset is answered from the reset values.
     - each unit's page, Reset sections

Resets seen from outside
------------------------

What a reset of each clock domain alone does is in the specification,
section Resets. At the pins it shows as follows. A shot domain reset raises
``shot_hold`` in the same cycle and keeps it up through the new training. A
DAC domain reset drives the data pairs low and stops ``beam_enable``, and
training follows. A sys_clk reset pulls ``phy_reset_n`` low for 16.8 ms,
so the host sees no reply for that time, and shows 1000 on ``status_led``.
Every reset except that of the RGMII receive domain latches a fault, so
``status_led[3]`` and ``beam_enable`` show it.
