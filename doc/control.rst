Control and capture units
=========================

The control unit is the board's link to the host and its last line of
defence for the beam. It answers ARP and a small UDP register protocol
(see the register map page), holds the configuration registers, writes
host tables into the SRAM, latches every fault of the image, watches the
clocks from the on-chip oscillator, reads and sets the Ethernet PHY over
MDIO, and rewrites the update image in the configuration flash. The capture unit sits beside the DAC link and keeps a
window of output words and the image's counters for the host to read. The
link state unit counts the events of the three links and keeps their
states and the stage age for the host.

Clocks
------

===================== ============== ===================================================
Clock                 Frequency      Logic
===================== ============== ===================================================
rgmii_rx_clk          125 MHz        RGMII capture, framing, FCS check (``rgmii_rxc`` pad)
sys_clk               125 MHz        protocol engine, registers, supervisor, transmit,
                                     MDIO master, flash updater, capture readout and
                                     counters
osc_clk               132 to 178 MHz watchdog, boot confirm timer and the ``reconfig_n``
                                     flop (OSCG, instantiated by the top level)
dac_sclk              125 MHz        ``fault_latched`` output, capture window, word counts
shot_sclk, ifm_sclk,  as supplied    source side of the fault pulse crossings
loop_clk, sram_clk
===================== ============== ===================================================

Each domain's reset is synchronous and active high. The unit makes
``rgmii_rx_reset`` itself with a ``reset_sync`` from ``sys_reset`` and the PHY
reset, because the receive clock comes from the PHY and stops while it is in
reset.

Ethernet
--------

Receive uses one IDDRX1F per pin, clocked by ``rgmii_rxc``. The PHY runs
with its internal RX clock delay off, so data and control change with RXC at
the pins. RXC reaches the IDDRX1F cells through the primary clock tree, whose
insertion delays the sampling point by most of a bit, and a DELAYG of 28 taps
(``RX_DELAY_TAPS``, about 0.7 ns) on every data and control pin makes up the
rest (*I/O timing budgets*, section RGMII receive). With the PHY's delay on,
the DELAYG would have to cancel the whole insertion with about 100 taps, and
the spread of the tap size alone would then be wider than the window. The
testbenches drive data centred on RXC and have no clock insertion, so they
check the DELAYG in the path but not the pad timing. The receiver finds the preamble and SFD, checks the FCS residue and the length
(64 to 1518 bytes) and passes the frame into sys_clk through a 2,048-entry
``async_fifo``. A frame is admitted at its SFD only when the FIFO has room for
a whole maximum-length frame, since the wire cannot be held. A frame that
finds no room is dropped whole and counted. The FIFO level and the admission
compare are registered one after the other, so the test uses a level two
cycles old. Nothing is written during the gap and preamble before an SFD,
so that level is never below the real one.

Transmit runs on sys_clk. Data and TX_CTL leave through ODDRX1F cells, and
TXC through its own ODDRX1F (1 then 0) followed by a DELAYG of 80 taps. We
assume about 25 ps per tap, so TXC is shifted by about 2 ns, a quarter period
at 125 MHz, and is centred on the data at the pins. The PHY must therefore
run with its internal TX clock delay switched off. The tap size is an
assumed figure and must be measured on the first board.

The protocol engine parses a frame while it streams in and keeps request
data in a 256-word RAM. Nothing is executed before the frame's FCS has
checked. The reply is pushed into a 2,048-byte transmit FIFO while the
request runs, and the transmitter starts it only when all of it is queued,
so it never underruns. One request is handled at a time. Frames that arrive
meanwhile wait in the receive FIFO.

The receive FIFO's block RAM is placed by the RGMII pins at the top, while
the engine is pulled to the bottom edge by the SRAM host port it drives. A
registered buffer stays by the RAM and the engine takes the bytes through a
head buffer of its own, so its ready is a flop and every long net starts at
one. The engine also has its own register of the unit reset, one cycle
later than the rest, and a sim-only check fails if a byte is offered to it
while that copy is high. It waits for room in the transmit FIFO on a single
flop, ``tx_room``, which says that a reply of the largest size (1,100
bytes) fits. The fill count behind it counts a pop one cycle late, so it
can only read high, and ``tx_room`` is at most two cycles old when the
engine reads it, four cycles after its last push at the earliest. A second
flop, ``tx_open``, holds each byte while the count is above 2,044. Two
simulation checks back the argument: the count must equal the FIFO's own
level plus the pop it has not yet taken, and at the first byte of every
reply the FIFO may hold at most 948 bytes.

The engine is pipelined for the out-of-context target of 166.7 MHz. An
ECP5 block RAM takes about 4.3 ns from clock to data, so we register every
RAM output once before any logic uses it: received bytes before the parser,
reply bytes before the transmit FCS, and the page buffer word before the
register read mux. The parser sets its byte-position flags one byte ahead.
After a frame's last byte the engine spends two cycles on its checks, the
field compares (addresses, lengths, IP header checksum, sequence number) in
the first and their combination into an ARP or UDP request and its status
in the second. The reply's IP header checksum is summed one 16-bit word per
cycle. A register read returns its data three cycles after the strobe, and
a write takes effect one cycle after it. The unit counts the transmit FIFO's
fill itself, from the engine's pushes and the transmitter's reads, because
the FIFO's own level passes through two carry chains. A reply is queued
only when all of it fits (at most 1,082 bytes against 1,100 bytes of room),
so every push is accepted.

The engine's state register is one-hot, set by a synthesis attribute. In
the full design, yosys kept its binary encoding, and the state decode ran
ten LUTs deep into the register's own enable, which was the worst sys_clk
path on all four seeds of *Full-size run 21* (124.35 to 135.57 MHz). An ARP
reply byte is taken from a register that follows the 64:1 byte mux a cycle
behind, so ARP bytes go out every second cycle at most. A simulation check
stops the run if a byte leaves that register before it has caught up, and
``planted-arp_byte_unloaded`` shows it firing.

``phy_reset_n`` is held low for 2^21 sys_clk cycles (16.8 ms) after every
sys_clk reset and after every write of CONTROL with [3] set. The write
only loads the counter that a sys_clk reset loads, so the PHY reset always
ends by itself. A level held by a register bit could only be cleared
through the PHY that it keeps in reset. The PHY must come up in its
strapped mode (1000BASE-T, RGMII, RX delay off, TX delay off), because the
link has to work before the host can reach MDIO. The host can then read
and change the PHY's registers as below.

PHY management
--------------

The board has no cable access, so the host reads and sets the PHY through
an IEEE 802.3 Clause 22 management master (``mdio_master``). A write of
MDIO_COMMAND with [31] set sends one frame: 32 preamble ones, start, opcode,
PHY address, register address, turnaround and 16 data bits. MDC runs at
sys_clk / 52 (2.40 MHz, a 416 ns period) only while a frame is sent and
stays low between frames. We chose 52 rather than 50 so that the period
stays above the standard's 400 ns minimum with the reference clock up to
4% fast. MDIO changes one sys_clk cycle after the falling edge of MDC, so
the PHY sees about 200 ns of setup and hold against its 10 ns.

The command register is placed with the register bus, far from the frame
shifter, so the master registers the start pulse once more beside the
shifter before it loads the frame. A frame therefore starts two sys_clk
cycles after the write is decoded. The master's busy output covers that
register, so MDIO_STATUS[16] is set in the same cycle as before and a second
command cannot slip in between. A simulation check in the master fails if
busy is low in the cycle after a start.

In a read the master lets go of MDIO from the first turnaround bit. The
PHY drives the second turnaround bit low and then the data, each within
300 ns of a rising edge. The master samples MDIO through a two-flop
synchronizer in the last cycle of each low phase, about 24 ns before the
rising edge at the pin, which leaves about 90 ns for board delays after the
PHY's 300 ns. A second turnaround bit read as 1 means that no PHY answered,
and sets the no-response bit (the data then reads 0xFFFF through the
board's pull-up).

A sys_clk reset in the middle of a read leaves the PHY inside the frame,
and it drives its remaining bits as soon as MDC runs again. The first frame
after every reset is therefore preceded by 32 clocks with MDIO released
(that frame takes 96 MDC periods, 39.9 µs, instead of 64), so the PHY
finishes its frame and then sees a full preamble. A reset in the high phase
of MDC also cuts that pulse short of the standard's 160 ns. The PHY may or
may not count that edge, and the released clocks ahead of the next frame
bring it back into step either way. This case is not in any testbench,
because the PHY model reports the short pulse as an error.

``phy_int_n`` passes through a two-flop synchronizer into MDIO_STATUS[18],
which is 1 while the pin is low. The bit is a level, not a latch. The PHY
keeps its interrupt asserted until the host reads the PHY's own interrupt
status register, so the host polls MDIO_STATUS[18] and then reads that
register over MDIO to find and clear the cause.

A typical read of the PHY identifier at PHY address 1 is:

1. write ``MDIO_COMMAND = 0x80220000`` (start, read, PHY 1, register 2),
2. read MDIO_STATUS until [16] (busy) is 0, about 27 µs later,
3. take the identifier from [15:0] if [17] (no response) is 0.

Fault supervisor
----------------

Every unit reports faults as one-cycle pulses on ``fault_pulse`` in its own
domain. The control unit takes one vector per domain. Each bit crosses as a
toggle that may change at most once every four source cycles. A pulse
counts at once, and the pulses of the same bit in the next four source
cycles count once more together, so a fault is never lost. The toggle flops have no reset, so a reset of either
side neither fakes nor hides an edge.

Each fault crossing ends in a register, so a pulse reaches the latch one
sys_clk cycle after its toggle is seen. FAULT_FIRST follows the latch one
cycle later, which keeps the lowest-bit pick out of the latch logic, and
``fault_event`` to the capture counters is registered too.

The latch in sys_clk has no reset. Its configuration value and every sys_clk
reset set F_POWER_UP, so the beam stays blanked after power-up, a sys_clk
reset or a short loss of PLL lock until the host clears the fault. The
loop_clk, sram_clk and dac_sclk resets are sampled as levels (each lasts at
least three of its own edges) and latch F_LOOP_RESET, F_SRAM_RESET and
F_DAC_RESET for as long as they last. The watchdog's ``beam_kill`` latches
F_CLOCK the same way. These four synchronizers take no sys_clk reset. A loss
of PLL lock or a board reset resets sys_clk together with the other domains,
and the sys_clk reset can end after the SRAM reset (always) or the loop reset
(at some phases). The latch keeps sampling through the sys_clk reset, so the
domain reset latches whichever reset ends first. The synchronizers start from
their configuration values and are masked for their first three cycles,
which lie inside the power-up reset. A level that rises during a sys_clk
reset is counted when that reset ends, together with F_POWER_UP, because the
counters are cleared by the same reset.

A clear is accepted only when a job start has been written after the latest
fault. ``job_start`` empties every FIFO, lane and queue with the beam blanked,
so exposure cannot resume on pieces left over from before the fault. A
typical recovery is:

1. read FAULT and FAULT_FIRST,
2. write ``CONTROL = 0x1`` (job start),
3. write ``CONTROL = 0x2`` (clear), or write the bits back to FAULT,
4. read FAULT until it is zero, then write ``CONTROL = 0x4`` (beam enable).

``fault_latched`` reaches dac_sclk through a two-flop synchronizer that reads
as faulted while ``dac_reset`` is asserted.

Clock watchdog
--------------

sys_clk and dac_sclk each run a free two-bit counter. Its upper bit changes
every 16 ns and is sampled in osc_clk. When it has not changed for 16
osc_clk cycles, or the synchronized ``pll_locked`` is low, ``beam_kill`` is
asserted, and it stays asserted for 1,023 osc_clk cycles (6.6 µs) after the
last bad sample, so the fault latch and its crossing into dac_sclk have
caught up before the beam-enable pattern can restart.

The detection bound (review finding R4) counts from the clock's last edge:
up to 16 ns until the heartbeat's last change, up to 3 osc_clk cycles until
it is seen through the synchronizer, 16 cycles of silence and 1 cycle for the
output register. That is 20 osc_clk cycles plus 16 ns.

======================= ============ ===============
OSCG frequency          osc_clk      bound
======================= ============ ===============
155 MHz (nominal)       6.45 ns      145 ns
132 MHz (nominal -15%)  7.58 ns      168 ns
======================= ============ ===============

Loss of PLL lock is seen within 4 osc_clk cycles (31 ns at 132 MHz). The
±15% OSCG tolerance is an assumed figure. The fastest oscillator (178 MHz)
still sees a heartbeat change at least every 3 cycles, far below the limit of
16, so running clocks never trip the watchdog. ``beam_kill`` comes from an
osc_clk flop and is asynchronous to dac_sclk. The DAC link uses it to stop
the beam-enable pattern.

Flash updater
-------------

The configuration flash is 128 Mbit (16 MB, 64 KB sectors, 256-byte pages,
24-bit addresses). An uncompressed LFE5U-85F bitstream packed by ``ecppack``
measured 1,927,725 bytes, and block RAM initialisation adds at most 208 x
18 Kbit (about 0.48 MB), so every image fits a 4 MB slot with room to spare.

=================== ======================= =======================================
Range               Contents                Updater
=================== ======================= =======================================
0x000000-0x3FFFFF   update image, boots     erase and program allowed
0x400000-0x7FFFFF   golden image            refused
0x800000-0xBFFFFF   second update copy      erase and program allowed
0xC00000-0xFFFFFF   unused and jump page    refused
=================== ======================= =======================================

The jump page is the last page of the flash (0xFFFF00).
``flow/flash/assemble.sh`` builds the image with ``ecpmulti``. The device
boots from address 0. When that image fails, it reads the jump page at the
end of the flash, which names the golden slot, so a failed or half-written
update loads the golden image. The installed ``ecpmulti`` needs one image
after the golden one, so the script places a second copy of the update at
0x800000. Each image also carries a boot address for the next reconfiguration
request: the update names the golden slot, the golden names 0x800000 and the
second copy names 0. ``make control-flash-image`` runs the script on
``$(BUILD)/golden/fsc_top.bit`` and ``$(BUILD)/update/fsc_top.bit`` and stops
with an error when either is missing.

``make flash`` builds the field image from the committed seed's bitstream.
The golden slot is set by ``flow/flash/golden.txt``, which we write by hand
after the golden release. While it names no commit, as at the release 2.1
commit, the golden slot takes the checkout's own bitstream, so both slots
hold one image. It names the release 2.1 commit (f9b4e0f) since that
release was made. Once it names the golden commit, the golden bitstream is
rebuilt from that commit with its committed seed in a clone, and
``flow/flash/golden_record.py`` compares its SHA-256 with the record. A
mismatch stops the target before any image is written, and the error lists
every one of yosys, nextpnr-ecp5 and ecppack whose version differs from the
record. ``make release`` writes the same fields for its own bitstream to
``$(BUILD)/release/release_record.txt``, from which the golden record is
copied. With the same tools the rebuild has been exact so far: the release
1.1 bitstream rebuilt from its commit in *Release run 5* has the SHA-256 of
the one made in *Release run 4* (``73777018...a328f1``).
``golden-record-check-test`` (in CI) runs the check on a bitstream-sized
stand-in, which must pass, and on the same file with one byte changed and on
incomplete records, which must be refused. It also runs ``make flash`` in
both modes on two bitstreams of an empty device and requires that a
mismatch leaves no image.

The flash recipe runs ``flow/flash/write_image.sh``: the record check,
``assemble.sh`` and the image check. When the rebuilt golden bitstream and
the checkout's own are byte for byte the same, as in a checkout of the
golden design, the script passes ``--same`` to ``check_image.py``, which
otherwise refuses an identical pair as a wrong file. A failing image check
removes the image. ``golden-record-check-test`` runs the recipe on an
identical pair packed from ``tests/cases/flash_standin.cfg``, which must
pass, and on the same pair changed in one byte, which the record check
must refuse. Two planted copies of the script show that the case depends on
the comparison: one that never passes ``--same`` fails the identical pair,
and one that always passes it fails the pair of two different bitstreams
(``tests/planted/flash_same_never.plant`` and ``flash_same_always.plant``).

The fallback to the golden image is the device's own. Lattice describes it
in the technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
Boot and Multiple Boot Feature" (section Introduction): when the first
pattern is corrupted, the device switches to loading the known good (golden)
pattern. The layout rules we hold to are that the first image starts at
address 0 and that the jump table sits in the last 256 bytes of the flash
and names only the golden address, which is what the installed ``ecpmulti``
writes (its ``--golden`` and ``--goldenaddr`` options). The dual-boot section
of the "ECP5 and ECP5-5G sysCONFIG Usage Guide" was not available to us, so
its title and its rules on the golden address are not checked here.
``flow/flash/check_layout.py`` (``make control-flash-layout``, in CI) checks
that this table, the updater's refused ranges, ``assemble.sh`` and
``check_image.py`` agree with each other and with these rules: the table
covers the flash once in 64 KB sectors, the update boots from 0, the jump
page is the last page and is refused, the golden address is the same in
every file, every slot holds the largest image (2,407,213 bytes with every
block RAM initialised and ecpmulti's 256 bytes of padding), and the updater
refuses exactly the refused rows. Its ``--self-test`` plants five faults and
requires each to be reported.

``flow/flash/check_image.py`` also reads the boot address of every slot
with ``ecpunpack`` and fails unless the update names the golden slot, the
golden image names 0x800000 and the second copy names 0, as the table below
gives them. ``flow/flash/test_check_image.py`` (in ``make
control-flash-layout``) assembles an image from two empty-device
bitstreams, which must pass, and two copies with slots swapped, which hold
the same configurations under the wrong boot addresses and must fail.

Note that the device's fallback itself is not simulated. The testbenches
stop at the pins: they check what the updater writes, that the golden slot
is never touched and that ``reconfig_n`` falls only after a passing verify
or at the boot time-out, but no model loads a bitstream, checks its CRC,
reads the jump page or follows a boot address.

The host writes a new image slice by slice: erase each 64 KB sector, fill the
page buffer and program each page. Every command first reads RDSR until WIP
is clear, because a sys_clk reset can cut off a page program on a byte
boundary, which the flash then still carries out for a few milliseconds.
Every erase and program then starts with WREN and polls RDSR again until WIP
clears (polls 8 µs apart, at most 2^20 polls in each wait). A program is then
read back and compared with the buffer, and a difference sets the verify
error bit. Erase and program are refused, without any chip-select activity,
when the sector or page lies in a refused range above. Between two selects
the chip select stays high for at least 17 sys_clk cycles (136 ns), against
the 50 ns that a flash needs after a write or status command.

A reconfiguration request is refused unless a VERIFY has passed since the
last accepted erase or program and the last sys_clk reset (FLASH_STATUS[5]).
The updater cannot know which pages make up the new image, so the host must
still verify every page it wrote, and the last of those VERIFY commands arms
the request. A failing VERIFY disarms it. After a reset in the middle of an
update the request stays refused until the host has verified again. A
typical update is:

1. erase each sector of the update slot that the image uses,
2. for each page, fill FLASH_BUFFER, write FLASH_ADDRESS and PROGRAM, and
   wait until FLASH_STATUS shows done without a verify error,
3. for each page, fill FLASH_BUFFER again and VERIFY,
4. when FLASH_STATUS[5] is set, write ``FLASH_COMMAND = 0xB0070006``.

=========== ===== ==============================================
Command     Code  Action
=========== ===== ==============================================
READ_ID     1     JEDEC ID (0x9F) into FLASH_ID
ERASE       2     64 KB sector erase (0xD8) at FLASH_ADDRESS
PROGRAM     3     page program (0x02) of the buffer, then read-back
READ_PAGE   4     read (0x03) 256 bytes into the buffer
VERIFY      5     read 256 bytes and compare with the buffer
RECONFIGURE 6     with key 0xB007 in [31:16] and FLASH_STATUS[5] set,
                  drive ``reconfig_n`` low for 2^17 cycles (1.05 ms)
=========== ===== ==============================================

The shifter's ``byte_done`` is registered from the phase before the last,
which has the same bit count. The end of the data bytes and the buffer byte
that a VERIFY compares are registered from the byte index of the cycle
before, since neither the index, the byte count nor the buffer word moves
while a byte shifts. Three simulation checks compare each register with the
expression it replaces, and control mutants 8 to 10 show them firing.

The SPI clock is sys_clk / 4 (31.25 MHz) and leaves through USRMCLK, which
drives the configuration clock pin (it has no user pin, so ``fsc_top`` has no
flash clock port). The top-level testbench takes the clock from the pin net
of the USRMCLK model. MISO is
sampled at the end of the clock's high phase, 28 ns after the falling edge
that launched it. ``reconfig_n`` drives the board's reset supervisor, as in
the dual-boot scheme of "The Upgrade of the Multiwire Drift Chamber Readout
of the HADES Experiment at GSI" (section IV.B, configuration procedure).
The bank 8 SPI pins must stay user I/O after configuration, which the top
level's bitstream options set.

Boot confirm and reconfiguration
--------------------------------

``boot_confirm`` keeps the confirm of release 2.2 (*Field stitching
corrector specification*, section Boot confirm). Its sys_clk half decodes
the register bus itself: a read strobe at 0x004 sets the VERSION flag, the
updater's ``page_read`` pulse (a READ_PAGE that has ended) sets the flash
flag, and a write strobe at 0x080 is checked against the key and both
flags. A taken key sets a request level, which crosses into osc_clk. The
osc_clk half holds a 37-bit count from configuration, the confirm and the
time-out, and decides between the last two. The confirm and the time-out
cross back into sys_clk, where the confirm gates ``CONTROL[0]`` in
``control_registers`` and both are shown in ``boot_status``. The two flags,
the request, the count, the confirm and the time-out have no reset. Each
starts from its configuration value, which is how a confirm survives a
sys_clk reset and the timer runs with no PLL.

The timer's compare is registered one count ahead, so the time-out flop
takes its enable from a flop and the counter's carry chain ends in its own
register. The RECONFIGURE request of the updater, a sys_clk level held for
2^17 cycles, crosses into osc_clk beside the confirm and meets the time-out
in the osc_clk flop that drives ``reconfig_n`` through an inverter.

``reconfig_n`` drives the board's reset supervisor, which reconfigures the
device from the boot address of the running image. ``assemble.sh`` gives
each slot the next one in the flash:

=========================== ==================== ================================
Running image               Loaded from          Next reconfiguration loads
=========================== ==================== ================================
update                      0x000000             golden image at 0x400000
golden image                0x400000             second update copy at 0x800000
second update copy          0x800000             update at 0x000000
=========================== ==================== ================================

After power-on the device always loads from 0x000000, and the jump page
sends it to the golden slot only when that load fails. A time-out in the
update therefore loads the golden image. A time-out in the second copy
loads the update at 0x000000 first, which holds the same image, so an
unreachable image written to both slots falls back to the golden image
after two time-outs.

Field update
~~~~~~~~~~~~

The host writes a new release in these steps. Both update slots take the
bytes that ``make flash`` placed in them, because each slot's bytes carry
its own boot address.

1. Read VERSION. The running image is the golden one if it reads
   0x00020001 (release 2.1).
2. Erase and program the update slot (0x000000) and the second copy
   (0x800000) as in section Flash updater, and VERIFY every page of both.
3. Write ``FLASH_COMMAND = 0xB0070006`` (RECONFIGURE). From the golden image
   this loads the second copy. From an update it loads the golden image
   first, and the host then VERIFYs one page, which arms RECONFIGURE again,
   and reconfigures once more.
4. Once the board answers, read VERSION. It must name the new release.
5. Read back one flash page (``FLASH_COMMAND = 4`` and FLASH_STATUS until
   [4] done). The page at 0x000000 is a good choice, because it also shows
   that the update slot holds the new image.
6. Write ``BOOT_CONFIRM = 0xC0DE0000`` and read BOOT_CONFIRM until [0] is
   set. From then on the new release takes job starts, and the start-up
   sequence of the register map continues with the tables.

If the new release cannot be reached, the host hears nothing after step 3
until the time-out (two of them when step 3 loaded the second copy), and
then finds the golden image: VERSION reads
0x00020001, address 0x080 reads zero and ignores writes, and job starts
are taken without a confirm. The host then reports the failed update and
runs only jobs whose tables are in format 0. At the next power-on the
device loads the failed update again from 0x000000 and falls back after
one more time-out, until the host writes a working release.

Capture and counters
--------------------

The capture unit registers the strobe, address and data of every register
access before its decode and its read multiplexer, because the engine
drives them from the far edge of the die. A read answers on the second
cycle after its strobe, inside the engine's three-cycle read wait, and a
write takes effect two cycles after its strobe. The engine leaves many more
cycles than that between two accesses, and a sim-only assertion in
``control_registers`` fails if a capture access follows a capture write
within two cycles.

The capture window copies the words the DAC link accepts (``tx_valid`` and
``tx_ready`` both high) into a 2,048 x 64 block RAM, either from the cycle the
arm request arrives or from the next SUBFIELD word, until the set length is
reached. The host then reads the window through CAPTURE_INDEX.

The counters never reset across a clock crossing. Each source keeps a
free-running Gray count that is never reset and changes by at most one step
per cycle of its clock. The capture unit synchronizes it bit by bit, converts
it to binary and subtracts a baseline that COUNTER_CLEAR moves. Lane levels
are taken only when two consecutive samples agree, which drops the one sample
that can be caught while a level jumps to zero on a reset, so a high-water
mark can be one entry low. The output rate is the number of words accepted
in each window of 125,000 sys_clk cycles (1 ms), so 108,900 means 108.9 M
words per second.

Link state
----------

The link state unit (``link_status``) answers the window 0x080 to 0x0FF. It
takes the reads from ``control_registers``, which adds it as a fourth read
source beside its own registers, the capture window and the page buffer,
and it watches the capture window's writes for ``COUNTER_CLEAR``, which it
decodes with the capture unit's timing so that both sets of counters clear
in the same cycle. Like the capture unit it registers the read address.
Each link's counts and state are placed beside that link, so its read
multiplexer is split into four registered groups (boot confirm, shot link,
interferometer, DAC link with the stage age), each with its own copy of the
address and reading zero outside its own addresses. The answer register
ORs the groups on the third cycle after the strobe, and
``control_registers`` passes it to the engine without a register of its
own, so a link read still returns in the engine's three-cycle wait.

Each link gives one-cycle event pulses on its own clock (the receivers' and
the DAC link's ports). The unit registers each pulse once more on the same
clock, because the links sit at the left and right edges, and counts it in a
32-bit counter. The counter and its Gray copy take no reset at all, so
neither a link reset nor a sys_clk reset can move a count across the
crossing. The Gray copy is a register of the count and changes by one bit
per link clock at most, which a simulation assertion checks on every edge.

On the sys_clk side every Gray bit has its own ``sync_bit``. The decode runs
in three registers (within each nibble, within each half word, across the
halves), each with at most four inputs per bit. With eight inputs per bit,
synthesis shared each bit's XOR with the next and chained them seven LUTs
deep. The register then reads the decoded count less a base, which
``COUNTER_CLEAR`` and a sys_clk reset load from the decoded count. A count
steps by a few at most per sys_clk cycle, so the difference has wrapped
exactly when its top bit falls, and a sticky flag then holds the register
at 0xFFFFFFFF until the next clear. For example, a host that reads
SHOT_CRC_ERRORS as 3, writes ``COUNTER_CLEAR`` and reads again sees 0 unless
a CRC error came in between, whether or not ``shot_clk`` runs.

A link state combines the link's domain reset with its own state bits, each
through a ``sync_bit``. The reset is what shows a stopped clock, because the
link's own registers stop with it while its start-up asserts the domain
reset without the clock. The four pattern bits of DAC_STATE change
together, so they are taken only when two samples agree, as the ring
high-water mark is.

The stage age crosses as a snapshot. On dac_sclk the unit keeps the largest
age since the last snapshot, and when sys_clk has returned the toggle of the
last snapshot, it takes the current age and that largest age into the
snapshot registers, restarts the largest age and toggles again. On sys_clk
the toggle passes a ``sync_bit``, the still snapshot is loaded, the toggle
goes back through another ``sync_bit``, and the largest snapshot peak since
the last clear is kept as STAGE_AGE_MAX. None of the handshake registers
takes a reset, so no reset of either side can leave it waiting.

Ports toward other units
------------------------

``control`` (besides clocks, resets, pads and the SRAM host port of the unit
interface page):

====================== === ========== ============ ==========================================
Port                   Dir Width      Clock        Meaning
====================== === ========== ============ ==========================================
``*_fault_pulse``      in  24         own domain   one vector per domain (shot, ifm, loop,
                                                   sram, dac), OR of that domain's units
loop_reset,            in  1          own domain   domain resets, latched as faults
sram_reset, dac_reset
pll_locked             in  1          async        PLL lock
fault_latched          out 1          dac_sclk     a fault is latched, blank every word
beam_kill              out 1          osc_clk      stop the beam-enable pattern now
cfg                    out cfg_t      sys_clk      configuration, for ``cfg_sync``
job_start              out 1          sys_clk      one-cycle pulse
beam_request           out 1          sys_clk      level, low while any fault is latched
tbl_switch_valid       out 1          sys_clk      one-cycle pulse, for ``pulse_sync``
tbl_switch_bank,       out 1, 16      sys_clk      held until the next TABLE_SWITCH write
tbl_switch_stripe
ring_high_water_gray   in  18         any          from the manager, Gray-coded
capture_*              out            sys_clk      register window 0x100-0x1FF to ``capture``
capture_rdata          in  32         sys_clk      two cycles after ``capture_read``
fault_event            out 24         sys_clk      one cycle per counted fault, to ``capture``
boot_status            out 5          sys_clk      BOOT_CONFIRM bits [4:0], for the register
                                                   read path
link_read              out 1          sys_clk      a read of 0x080 to 0x0FF
link_address           out 5          sys_clk      address bits [6:2]
link_rdata             in  32         sys_clk      three cycles after ``link_read``
====================== === ========== ============ ==========================================

``capture``:

====================== === ============ ============ ========================================
Port                   Dir Width        Clock        Meaning
====================== === ============ ============ ========================================
tx_valid, tx_ready,    in  1, 1, 64     dac_sclk     tap of the reorder-to-link stream
tx_word
shots_in_gray          in  32           any          dispatcher, shots taken, Gray-coded
lane_level_gray        in  4 x 12       any          lane input FIFO levels, Gray-coded
fault_event            in  24           sys_clk      from ``control``
reg_write, reg_read,   in               sys_clk      ``capture_*`` of ``control``
reg_address, reg_wdata
reg_rdata              out 32           sys_clk      to ``capture_rdata``
====================== === ============ ============ ========================================

``link_status``:

====================== === ============ ============ ========================================
Port                   Dir Width        Clock        Meaning
====================== === ============ ============ ========================================
shot_reset, ifm_reset, in  1 each       own domain   domain resets, for the down state
dac_reset
shot_locked            in  1            shot_sclk    ``link_locked`` of the receiver
shot_events,           in  5 each       own domain   ``link_events`` of the receivers
ifm_events
ifm_aligned,           in  1 each       ifm_sclk     from the interferometer receiver
ifm_flowing
dac_running,           in  1 each       dac_sclk     from ``dac_link_tx``
dac_training_start
beam_pattern           in  4            dac_sclk     the pattern register, D0 in [3]
beam_request,          in  1 each       dac_sclk     after the gearbox's synchronizers
beam_kill
stage_age              in  16           dac_sclk     from ``ifm_predict``, cycles, saturating
boot_status            in  5            sys_clk      shown at 0x080, tied to zero as built
clear_write,           in  1, 8, 1      sys_clk      ``capture_write``, ``capture_address``
clear_address,                                       and ``capture_wdata[0]`` of ``control``
clear_data
reg_read, reg_address  in  1, 5         sys_clk      ``link_read`` and ``link_address``
reg_rdata              out 32           sys_clk      to ``link_rdata``
====================== === ============ ============ ========================================

Out-of-context timing
---------------------

``make control-ooc`` synthesizes each unit alone and places and routes it
on seeds 1, 2 and 3, three at a time, with every clock a third above its
target (166.7 MHz for sys_clk, rgmii_rxc and dac_sclk, and 237.3 MHz for
osc_clk, whose target is the fastest oscillator's 178 MHz). The check
passes when seed 1 and at least one other seed meet every clock. The DDR cells are fabric models in this build and the TXC and
receive delays are left out, so the RGMII pad timing is only checked at the
top level.

Verification
------------

``make control-test`` runs four Icarus testbenches and one Verilator testbench.
``tb_supervisor`` covers the latch from configuration, a clear refused before
a job start, faults from every domain, merged bursts, write-one-to-clear, a
fault in the very cycle of an accepted clear, a sys_clk reset, each of the
loop, SRAM and DAC resets alone with a fault in the first cycle after it, the
three together ending inside a longer sys_clk reset (latched, and counted
once after it), and the watchdog bound for a stopped sys_clk, a stopped
dac_sclk and lost lock.
``tb_flash`` runs the updater against a flash model: refusals at both edges of
the golden slot and in the top quarter with no chip select, erase and program
with read-back in both update slots, a corrupted byte caught by the read-back,
verify and read, a reset in the middle of a program with a command in the
first cycle after it, a reconfiguration refused before a passing verify and
without the key, and the request pulse. ``tb_mdio`` runs ``mdio_master``
against the PHY model of the top-level testbench (``tests/tb/top/mdio_phy.sv``,
see the verification plan): reads of both identifier registers, the first
one in the first cycle after reset with the flush clocks ahead of it, a
write and its read-back, a read at an address with no PHY, and a reset in a
low phase of MDC in the middle of a read followed at once by another read,
with no cycle in which both ends drive MDIO. ``tb_link_status`` drives
``link_status`` with link clocks that drift against sys_clk and can be
stopped: the three states of each link and a shot link that reads down with
its clock stopped, every unmapped address of the window, random events on
all eleven counts against the testbench's own count, a ``COUNTER_CLEAR``
with the shot and interferometer clocks stopped, a packet count moved to 16
below the wrap that reads 0xFFFFFFF0, then 0xFFFFFFFF, and still
0xFFFFFFFF 40 events later, a one-cycle age spike held in STAGE_AGE_MAX
until a clear, the snapshot period and lag, full-scale age, and a sys_clk
reset. Control mutants 11 to 13 (no saturation, a snapshot without its
peak, a base that ignores the count) each fail it.

``tb_ethernet`` drives the ``control`` unit at its RGMII pins, with the PHY
clock running slightly slow against sys_clk, and decodes every reply at the
transmit pins, checking its FCS, padding, IPv4 header checksum, lengths and
echoed fields. It covers an ARP request and one for another address, register
reads and writes with read-back, the repeat rule for writes and its absence
for reads, ``job_start`` and TABLE_SWITCH events, unknown opcode, bad counts
and a short write payload, frames dropped for a bad FCS, a bad IP header
checksum, another MAC, IP address or port, IP options and fragments (with
the NET_REJECTS count), the page buffer, the capture window, reads across
both ends of the link state window (from a stand-in that answers on the
third cycle, as the link state unit does), a 256-word read,
table writes and reads against an SRAM port model with a parity error and a
time-out, and three requests at the smallest gap.

The top-level cases ``top_mdio``, ``top_flash_update`` and ``top_flash_reset``
run the same paths from the pins of ``fsc_top`` (see the verification plan).

``tb_boot_confirm`` runs five ``boot_confirm`` units side by side with a
time-out of 1,000 osc_clk cycles: one confirms after every refusal (a key
before any read, before the flash READ, at another address and with a
wrong key) and then keeps its confirm through a sys_clk reset and past
twice the time-out; two stay silent, one of them with sys_clk stopped from
the start, and must assert ``reconfig_n`` at exactly the 1,001st osc_clk
edge and hold it; one sends a valid key after the time-out, which is
refused; and one sees the updater's request before the time-out. In
``tb_ethernet`` the host confirms over RGMII (a job start before it is
ignored and a key before the flash READ is refused) before its job starts.

``make control-mutants`` plants fourteen bugs and fails unless the
testbenches catch each. Four of them are in the boot confirm: the flash READ
dropped from the key's conditions, the timer's compare cut by its top bit,
the ``reconfig_n`` flop moved to sys_clk, and the job-start gate removed. The capture unit has no unit testbench. The top-level cases
``top_capture_window``, ``top_capture_restart`` and ``top_capture_full``
arm, fill and read back the window over RGMII and check it against the
words handed to the DAC link.
