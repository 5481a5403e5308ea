Register map and packet format
==============================

The host reaches the registers and the SRAM tables over UDP. Every request
carries a sequence number and gets exactly one reply, so the host retries any
request whose reply does not come back. A reset of the RGMII receive domain
only loses requests in flight.

Network
-------

The board answers ARP requests for its IPv4 address and accepts IPv4 UDP
datagrams to its port. The address, MAC address and port are parameters of
the ``control`` unit (defaults 192.168.1.50, 02:46:53:43:00:01 and 7301).
Fragmented datagrams, IP options, datagrams to another UDP port, frames
addressed to another MAC address and frames with a bad FCS or IP header
checksum are dropped without a reply and counted in ``NET_REJECTS``. The UDP
checksum is not checked (the Ethernet FCS covers the frame) and replies carry
a zero UDP checksum. The link runs at 1000 Mb/s only.

Request and reply
-----------------

All fields are big-endian 32-bit words in the UDP payload.

====== =================== ==================================================
Word   Request             Meaning
====== =================== ==================================================
0      sequence            chosen by the host, echoed in the reply
1      [31:24] opcode,     opcode below, [23:16] zero, count of data words
       [15:0] count        (1 to 256)
2      address             register byte address, or SRAM word address for
                           the table opcodes
3..    data                ``count`` words for WRITE and TABLE_WRITE
====== =================== ==================================================

====== ============= ========================================================
Opcode Name          Action
====== ============= ========================================================
0x01   READ          read ``count`` registers from ``address`` upward
0x02   WRITE         write ``count`` registers from ``address`` upward
0x03   TABLE_WRITE   write ``count`` SRAM words from ``address`` upward
0x04   TABLE_READ    read ``count`` SRAM words from ``address`` upward
====== ============= ========================================================

The reply has words 0 to 2 of the request with the opcode's bit 7 set, then
``count`` data words for READ and TABLE_READ, then one status word. The
status word comes last because the reply is streamed out while the request
runs.

=========== =============================================================
Status bits Meaning
=========== =============================================================
[31:24]     0 OK, 1 unknown opcode, 2 bad count or short payload,
            3 SRAM parity error on a TABLE_READ word, 4 time-out
[16]        repeat: the request was a write with the sequence number of
            the last completed request, and it was not executed again
=========== =============================================================

A write request (WRITE or TABLE_WRITE) whose sequence number equals that of
the last request that completed with status OK is answered but not executed,
so a retry after a lost reply cannot pulse ``job_start`` or a flash command
twice. Reads always execute. The host must therefore use a new sequence
number for every new request. A table access that waits more than 65,536
cycles (524 µs) for the SRAM controller ends with status 4. This only happens
while the SRAM domain is in reset, which drops the request, so no late
response can reach a later request. Unmapped register addresses read as zero
and ignore writes.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide. Access is R
(read only), RW, W (write, reads as shown), E (write starts an event and the
bits read as zero) or W1C (write one to clear).

======= ================ ====== ============ ===================================================
Address Name             Access Reset        Meaning
======= ================ ====== ============ ===================================================
0x000   ID               R      0x46534301   "FSC" and register interface version 1
0x004   VERSION          R      0x00020003   image version, major in [31:16], minor in [15:0]
                                             (release 2.3). Earlier releases read 0x00010000
                                             (1.0), 0x00010001 (1.1), 0x00020000 (2.0),
                                             0x00020001 (2.1) and 0x00020002 (2.2)
0x008   CONTROL          E/RW   0            [0] job_start (E), [1] fault clear (E, clears every
                                             FAULT bit), [2] beam enable request (RW),
                                             [3] PHY reset (E): starts a PHY reset of 2^21
                                             sys_clk cycles that ends by itself
0x00C   STATUS           R      --           [0] a fault is latched, [1] a job start has emptied
                                             the loop since the last fault, [2] beam request
                                             sent, [3] PLL locked, [4] PHY in reset
                                             (``phy_reset_n`` low after a sys_clk reset or a
                                             write of CONTROL[3]), [5] flash updater busy
0x010   FAULT            W1C    F_POWER_UP   latched fault bits 0 to 25, positions as in
                                             ``fsc_pkg`` and the specification's fault table
0x014   FAULT_FIRST      R      F_POWER_UP   one-hot, in FAULT's bit positions: the fault that
                                             set FAULT from zero
0x018   PITCH            RW     1024         tile pitch L, grid units (64 to 4095)
0x01C   MARGIN           RW     16           soft margin m, grid units (0 to 255)
0x020   COLUMNS          RW     2            subfields per stripe row (2 to 16)
0x024   TABLE_COUNT      RW     0            loaded table entries (0 to 4096)
0x028   DEFL_MIN         RW     -131072      lower deflector limit, signed 18 bits
0x02C   DEFL_MAX         RW     131071       upper deflector limit, signed 18 bits
0x030   TABLE_SWITCH     E      0            [16] bank, [15:0] first stripe; a write sends
                                             ``tbl_switch_valid``, a read returns the last write
0x034   RING_HIGH_WATER  R      0            next-stripe ring high-water mark, pieces
0x038   NET_REQUESTS     R      0            requests answered
0x03C   NET_REJECTS      R      0            frames dropped (FCS, address, format, no room)
0x040   FLASH_ADDRESS    RW     0            flash byte address, [23:0]
0x044   FLASH_COMMAND    E      0            [3:0] command, [31:16] key for RECONFIGURE; a
                                             write starts the command, a read returns the last
                                             write
0x048   FLASH_STATUS     R      0            [0] busy, [1] refused, [2] verify error,
                                             [3] poll time-out, [4] done, [5] verified (a
                                             VERIFY has passed since the last erase, program
                                             or sys_clk reset)
0x04C   FLASH_ID         R      0            JEDEC ID from the last READ_ID
0x050   MDIO_COMMAND     E/RW   0            [31] start a frame (E), [26] write (1) or read
                                             (0), [25:21] PHY address, [20:16] register
                                             address, [15:0] write data
0x054   MDIO_STATUS      R      0            [15:0] data of the last read, [16] frame
                                             running, [17] no PHY answered the last read,
                                             [18] PHY interrupt (``phy_int_n`` low, a level)
0x100   CAPTURE_CONTROL  E/RW   0x07FF0000   [0] arm (E), [1] start at the next SUBFIELD word,
                                             [26:16] window length minus one
0x104   CAPTURE_STATUS   R      0            [0] window armed or running, [1] window done,
                                             [27:16] words captured (valid when done)
0x108   CAPTURE_INDEX    RW     0            window word to read, [10:0]
0x10C   CAPTURE_HIGH     R      --           bits [63:32] of the window word at CAPTURE_INDEX
0x110   CAPTURE_LOW      R      --           bits [31:0] of the same word
0x114   COUNTER_CLEAR    E      0            [0] clears every counter below
0x118   SHOTS_IN         R      0            shots taken by the dispatcher
0x11C   WORDS_OUT        R      0            DAC words accepted by the link
0x120   BLANKS           R      0            BLANK words among them
0x124   OUTPUT_RATE      R      0            words accepted in the last 1 ms window
0x128   LANE_HIGH_WATER0 R      0            lane 0 input FIFO high-water mark; lanes 1 to 3
                                             follow at 0x12C, 0x130 and 0x134
0x140   FAULT_COUNT0     R      0            events of fault bit 0, 16 bits, saturating; bit k
                                             is at 0x140 + 4k, up to 0x1A4
0x200   FLASH_BUFFER     RW     --           64-word page buffer up to 0x2FC; flash byte 4k
                                             is in [31:24] of word k
======= ================ ====== ============ ===================================================

Link state and boot confirm
---------------------------

Release 2.2 adds the registers below at 0x080 to 0x0E4, which release 2.1
leaves unmapped. Every other register of this page is in release 2.1 as
well. Every count is 32 bits wide, counts from the last ``COUNTER_CLEAR`` or
sys_clk reset and stops at 0xFFFFFFFF. A link state reads 0 (down) while
the link's clock is stopped or its domain is in reset, 1 (training) while
the receiver searches for its alignment or the DAC link sends its training
frames, and 2 (trained) once data flows.

======= ================= ====== ====== ===== ======================================================
Address Name              Access Reset  First Meaning
======= ================= ====== ====== ===== ======================================================
0x080   BOOT_CONFIRM      W/R    0      2.2   write [31:16] = 0xC0DE confirms the running image,
                                              taken only after a read of VERSION and a completed
                                              flash READ since configuration. Reads [0] confirmed,
                                              [1] last key write refused, [2] VERSION read seen,
                                              [3] flash READ completed, [4] time-out reached and
                                              reconfiguration requested
0x090   SHOT_STATE        R      0      2.2   [1:0] shot link state
0x094   SHOT_TRAININGS    R      0      2.2   training passes started (after a reset, after a
                                              failed pass and on each relock)
0x098   SHOT_CRC_ERRORS   R      0      2.2   packets whose CRC record did not match
0x09C   SHOT_FRAME_ERRORS R      0      2.2   sequence gaps, bad framing and bad record formats,
                                              one per bad record
0x0A0   SHOT_ALIGN_ERRORS R      0      2.2   relocks of a locked link after four bad records (a
                                              reset is not counted)
0x0A4   SHOT_PACKETS      R      0      2.2   PACKET records taken by a locked link
0x0B0   IFM_STATE         R      0      2.2   [1:0] interferometer link state, [4] word alignment
                                              found
0x0B4   IFM_TRAININGS     R      0      2.2   alignment searches started
0x0B8   IFM_CRC_ERRORS    R      0      2.2   aligned frames with a good sync byte and a bad CRC
0x0BC   IFM_FRAME_ERRORS  R      0      2.2   other dropped aligned frames (bad sync byte,
                                              sequence gap or valid bit clear)
0x0C0   IFM_ALIGN_ERRORS  R      0      2.2   losses of alignment by an aligned receiver
0x0C4   IFM_SAMPLES       R      0      2.2   good samples passed to the predictor's crossing
0x0D0   DAC_STATE         R      0      2.2   [1:0] DAC link state, [7:4] beam-enable pattern of
                                              the last beat (D0 in [7]), [8] beam request, [9]
                                              beam kill, both as synchronized into dac_sclk
0x0D4   DAC_TRAININGS     R      0      2.2   training sequences sent
0x0E0   STAGE_AGE         R      --     2.2   age of the stage sample that the apply stage takes,
                                              ns (the predictor's age on dac_sclk times 8 ns),
                                              saturating at 524,280 ns
0x0E4   STAGE_AGE_MAX     R      0      2.2   largest STAGE_AGE since the last clear or sys_clk
                                              reset
======= ================= ====== ====== ===== ======================================================

Link-side counts run free from configuration and cross into sys_clk as Gray
codes. The sys_clk side keeps a base that ``COUNTER_CLEAR`` and a sys_clk
reset load, and each register reads the count less its base, so a clear
takes effect at once whatever the link clocks do. No link-side crossing
register is reset with its link, so a link restart never clears or adds to a
count. The age and its maximum come from the predictor on dac_sclk, which an
interferometer reset does not touch, and after such a reset the age can only
grow until the next good sample. Release 2.1 reads zero at every address
from 0x080 to 0x0FF and ignores writes there (*Field stitching corrector
specification*, section Link state), so the host reads VERSION first.

Until the image is confirmed, a job start (``CONTROL[0]``) is ignored. If no
confirm arrives within the boot time-out on osc_clk, the image asserts
``reconfig_n``, and the update image's boot address sends the device to the
golden slot. Release 2.1 has no boot confirm and never reconfigures by
itself.

Start-up sequence
-----------------

Every configuration, from the golden image or the update, leaves F_POWER_UP
latched, every register at its reset value and bank 0 current.
``TABLE_COUNT`` is zero, so every subfield would be a range fault. The SRAM
may still hold tables from before, but they can be in another release's
format. Before the first job the host therefore:

1. reads ID and VERSION to learn which release runs, since a failed update
   boots the golden image,
2. on release 2.2 and later, reads back one flash page (FLASH_ADDRESS, then
   ``FLASH_COMMAND = 4`` and FLASH_STATUS until [4] done), writes
   ``BOOT_CONFIRM = 0xC0DE0000`` and reads BOOT_CONFIRM until [0] is set,
3. writes the tables in that release's format into bank 0 with TABLE_WRITE
   and reads them back (*Interface specification*, section Tables, says
   which format each release takes),
4. writes PITCH, MARGIN, COLUMNS, TABLE_COUNT, DEFL_MIN and DEFL_MAX,
5. writes ``CONTROL[0]`` (job start) and then ``CONTROL[1]`` (clear), and
   repeats both until FAULT reads zero, because the links can raise faults
   while they come up,
6. sets ``CONTROL[2]`` and starts sending shots.

Step 2 must end within the boot time-out (10 to 13.5 minutes after
configuration, *Field stitching corrector specification*, section Boot
time-out), or the update gives way to the golden image. A confirm survives
a sys_clk reset, so after a sys_clk reset alone step 2 finds
BOOT_CONFIRM[0] already set, and a repeated key changes nothing.
BOOT_CONFIRM reading [1] set with [0] clear means that a key was refused,
and [2] and [3] show which read is missing. Release 2.1 reads 0x080 as zero
and ignores the write, so a host that finds VERSION 0x00020001 skips the
step.

The host runs the sequence whenever FAULT shows F_POWER_UP, whether from a
configuration it asked for or not, because a sys_clk reset alone also
returns the registers to their reset values.

The golden image is release 2.1, which a new board carries in both flash
regions. Release 1.1 was the golden image of the flash image up to release
2.0 and is no longer. No board has been made, so no golden region holds it.
It lacks the reset of the DDR cells and their feeding registers that
release 2.1 adds, and after a failed update it would fault on every
trapezoid table, while release 2.1 runs the same tables as the update. A
failed update therefore changes step 3 only when the update used a later
table format than format 0.

Outcome rules
-------------

These are the cases where two requests meet on one register in one cycle.

* A fault that arrives in the cycle in which the host clears it stays
  latched. The clear only removes bits that were latched before that cycle,
  and a new fault also withdraws the job start that allowed the clear.
* A clear of FAULT (``CONTROL[1]`` or a write to FAULT) is ignored unless a
  job start has been written since the latest fault. STATUS[1] shows whether
  a clear will be accepted.
* A write to ``COUNTER_CLEAR`` that meets an increment keeps the increment:
  the counter reads 1 afterwards, not 0.
* A job start is ignored until BOOT_CONFIRM[0] is set. A key that meets
  the boot time-out within about 50 ns can lose to it, and then
  BOOT_CONFIRM reads [4] set with [0] and [1] clear.
* A job start is refused while the beam enable request is in force (set
  and no fault latched), because emptying the loop then would drop pieces
  with the beam on. A CONTROL write with [0] set while the beam request is
  in force withdraws the request and is not taken as a job start.
* A fault withdraws the beam enable request, and so does a job start. A beam
  enable request written while a fault is latched is dropped.
* FAULT_FIRST is updated one sys_clk cycle after FAULT, so a read in that
  cycle still returns its previous value.
* A reset of sys_clk keeps every latched fault and adds F_POWER_UP.
  Configuration, counters and the flash updater return to their reset values.
* A flash command written while the updater is busy is ignored, and the page
  buffer cannot be written while it is busy.
* RECONFIGURE is refused unless FLASH_STATUS[5] is set, even with the key.
* An MDIO_COMMAND write while a frame runs is dropped whole, so the register
  always reads as the frame in flight.
