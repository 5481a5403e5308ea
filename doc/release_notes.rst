Release notes
=============

A release is a commit from which ``make release`` ran in a clean clone into
an empty build folder and met the release rule: the committed seed and at
least one of the three other seeds meet every clock, hold too. The golden
region of the flash is written once, when a board is made, so only a
release that refuses tables it cannot run may go there. Release 1.1 was the
first such image, and release 2.1 took its place before any board was made.
Each section names its run records, and every figure comes from the run
named beside it. The figures of release 2.3, the latest, and of release 2.1,
the golden image, are in the README.

Clock figures are the maximum frequencies that nextpnr reports, in MHz,
against these targets. Releases 1.0 to 2.1 were judged with osc_clk at its
nominal 155 MHz. It is now timed at the fastest oscillator, 178 MHz, and by
that figure release 2.1 misses osc_clk on its committed seed (174.55 MHz in
*Release run 8*). Release 2.2 is the first release judged at 178 MHz.

========= ============= ======= ========= ======== ======== ========= =======
loop_clk  sram_core_clk sys_clk shot_sclk dac_sclk ifm_sclk rgmii_rxc osc_clk
========= ============= ======= ========= ======== ======== ========= =======
93.75     150           125     125       125      80       125       178
========= ============= ======= ========= ======== ======== ========= =======

Release 1.0
-----------

Release 1.0 is 8f19d14 (*Release run 1*, 1 h 54 min). Every unit of the
architecture was in RTL at full width, and the design packed into 45,366
logic cells (54%), 38,931 flip-flops, 145 EBRs, 76 multipliers, one PLL and
128 I/O. loop_clk was missed on every seed. Four full-size runs, each
with a different fix, had missed it, so the release went on with the
target listed as not met.

==== ======== ============= ======= ========= ======== ======== ========= =======
Seed loop_clk sram_core_clk sys_clk shot_sclk dac_sclk ifm_sclk rgmii_rxc osc_clk
==== ======== ============= ======= ========= ======== ======== ========= =======
1    80.46    153.26        135.81  178.54    143.58   90.41    149.28    258.40
2    92.06    155.40        131.39  134.73    131.18   98.83    159.13    237.42
3    92.51    178.19        118.95  170.82    143.80   101.69   166.22    233.97
4    90.71    183.52        114.82  171.61    141.12   106.75   169.84    247.10
==== ======== ============= ======= ========= ======== ======== ========= =======

Seed 2 met every clock but loop_clk, and seeds 3 and 4 also missed sys_clk.
No seed had a hold violation, all 56 crossing rows were within their bounds
on every seed, and the SRAM read capture check gave 0.30 ns of setup and
1.07 ns of hold margin with the assumed part figures. The worst loop_clk
paths crossed unit boundaries on combinational handshakes, with 8 to 10 ns
of routing each: the manager's segment-1 slot state through the
dispatcher's request pick and back, a lane's job start into the manager,
and the loop copy of the configuration into the dispatcher.

========================== ==================================================
Result                     Release 1.0 (*Release run 1*)
========================== ==================================================
Line coverage              93.7% (3,446 of 3,677 lines) from the 27 CI cases
Netlist smoke test         top_interior passes, and fails on one changed
                           expected word
Four-state run             no unknown control output after reset (20,000
                           checks)
Rate runs                  102 of 104 cases, dense_4col_15000 missing on both
                           builds (listed)
Long runs                  95.73 M shots per second over two 16-column
                           stripes, ring filled to 250,000 pieces
Out of context             every unit a third above its clocks but the
                           manager (loop_clk 121.51 MHz against 125, listed)
Mutants                    dac-mutants caught 16 of 17, because the
                           beam_fault row named a line that had changed. The
                           row was fixed in 2eaf849, and all 17 were caught
Bitstream                  1,436,094 bytes, seed 1, which misses loop_clk
========================== ==================================================

Release 1.0 ignores table words 10 to 14 and the check word's upper bits,
and it misses loop_clk, so it is never put in a golden region (review row
T2).

Release 1.1
-----------

Between releases 1.0 and 1.1 the handshakes between the loop units were
registered. Two release runs failed before release 1.1 was made, each on
one crossing path that the clock plan did not list.

=================== ======= =====================================================
Run                 Commit  Outcome
=================== ======= =====================================================
*Full-size run 12*  5732c4b loop_clk met on every seed (95.76 to 104.73 MHz), the
                            committed seed missing three other clocks
*Full-size run 13*  5aef8eb the release rule met for the first time (seeds 1 and
                            2), with the manager's request buffers turned into
                            head buffers
*Release run 2*     1d771c9 committed seed 1 missed sys_clk at 122.84 MHz
                            (0.14 ns short), and an unlisted sram_clk to sys_clk
                            path into the SRAM controller's host buffer reset
                            failed the crossing check. The row came in 311944a
*Full-size run 14*  8a8ab34 dac_sclk met on all four seeds (131.0 to 142.7 MHz)
                            with the apply stage's registered ``advance``
*Full-size run 15*  3da0082 sys_clk and ifm_sclk met on all four seeds (134.6
                            to 140.0 and 88.5 to 100.9 MHz), seed 3 missing
                            sram_core_clk at 145.73 MHz
*Release run 3*     108897d every clock met on seeds 1 to 3, and the
                            reorder's loop_clk to dac_sclk reset synchronizer,
                            named after the head buffer it resets, failed the
                            crossing check. 8d98e73 added the name to its row
=================== ======= =====================================================

Release 1.1 is 8d98e73 (*Release run 4*, 1 h 44 min). The commit differs
from that of *Release run 3* only in documents and run records, synthesis
gives the same netlist, and the bitstream is identical byte for byte. Over
release 1.0 it adds the golden-image table check (any nonzero bit of table
words 10 to 14, or of the check word above index and bank, raises
F_TABLE_RESERVED and blanks the subfield), the F_BEAM_WITHDRAWN fault and
VERSION 1.1.

==== ======== ============= ======= ========= ======== ======== ========= =======
Seed loop_clk sram_core_clk sys_clk shot_sclk dac_sclk ifm_sclk rgmii_rxc osc_clk
==== ======== ============= ======= ========= ======== ======== ========= =======
1    104.85   177.97        140.59  152.21    149.99   96.84    164.61    282.73
2    96.45    163.03        144.30  158.23    149.34   103.42   163.80    234.63
3    94.83    180.38        143.62  154.80    146.07   82.62    157.41    259.40
4    105.98   176.58        139.12  149.93    109.83   80.50    159.21    256.48
==== ======== ============= ======= ========= ======== ======== ========= =======

Seed 4 missed dac_sclk on the apply stage's age flag ``soon_7``, placed
beside the predictor at (62,9) and loading the output word at (119,85)
over 5.86 ns of routing.

========================== ==================================================
Result                     Release 1.1 (*Release run 4*)
========================== ==================================================
Synthesis                  41,054 LUT4 counting two per CCU2C, 39,763
                           flip-flops, 145 EBRs, 76 multipliers
Crossings                  57 rows within their bounds on every seed
Line coverage              94.0% (3,629 of 3,861 lines)
Rate runs                  102 of 104 cases, the listed 15,000-shot case
                           missing
Out of context             every unit a third above its clocks on its
                           committed seed, the capture unit at 165.6 MHz
                           against 166.7 on seed 3 (listed)
Bitstream                  1,441,340 bytes
``make test``              47 of 47 in 548 s from a clean clone (*CI time*)
========================== ==================================================

The top-level cases of release 1.1 ran with board models that rounded each
clock period to a whole picosecond, so the offsets they set did not reach
the pins. The models were fixed on the release 2.0 line (*Top-level long
runs, run 4*).

Release 2.0
-----------

Release 2.0 adds per-subfield trapezoid terms to the lane transform
(*Field stitching corrector specification*, section Trapezoid terms) and
closes again on the pinout of release 1.1. The lane forms its local gains
one stage ahead of the gain multipliers, with ``txy·y`` on one added
multiplier and ``tyx·x`` in carry chains. Against the release 1.1 lane with
the same synthesis settings it has 8.9% more logic cells (2,826 against
2,594), 5.9% more flip-flops, 10 EBRs and 19 multipliers (*Lane trapezoid
terms*). The first full-size run of the line (*Full-size run 16*, de0935c)
missed ifm_sclk on seed 2 at 73.67 MHz in the framer.

Release 2.0 is 1e1ba43 (*Release run 5*, 2 h 1 min).

==== ======== ============= ======= ========= ======== ======== ========= =======
Seed loop_clk sram_core_clk sys_clk shot_sclk dac_sclk ifm_sclk rgmii_rxc osc_clk
==== ======== ============= ======= ========= ======== ======== ========= =======
1    98.17    172.38        128.40  159.57    143.16   95.63    173.04    254.19
2    93.28    183.89        144.05  149.90    135.65   83.42    163.16    238.32
3    95.07    195.01        135.63  145.79    143.00   93.90    170.91    271.08
4    89.40    183.69        140.35  140.10    137.61   93.61    149.19    255.69
==== ======== ============= ======= ========= ======== ======== ========= =======

Seeds 2 and 4 missed loop_clk. On seeds 1, 3 and 4 loop_clk was limited by
the manager's segment-1 ready cone (its loop reset copy and ``seg1_open``
through each lane's ``seg1_start``, 8.5 to 8.9 ns of routing), and seed 2
missed by 0.48 MHz on the dispatcher fetch's table-switch term into the tag
RAM address.

========================== ==================================================
Result                     Release 2.0 (*Release run 5*)
========================== ==================================================
Synthesis                  42,082 LUT4 counting two per CCU2C, 40,966
                           flip-flops, 145 EBRs, 80 multipliers
Crossings                  57 rows within their bounds on every seed
Pinout                     the pin plan and all 256 pin lines match 8d98e73
Flash image                release 1.1 rebuilt from 8d98e73 (1,441,340
                           bytes) in the golden region and release 2.0 in the
                           update region, each slot compared with its source
Line coverage              94.6% (3,705 of 3,917 lines)
Netlist smoke test         top_interior and top_trap_corner pass
Rate runs                  204 of 208 cases (runs/rate-14.md), the 15,000-shot
                           case and its trapezoid variant missing
Long runs                  95.71 M shots per second over two nominal stripes,
                           95.69 M with trapezoid tables
Bitstream                  1,473,059 bytes
``make test``              49 of 49 in 438 s from a clean clone (*CI time*)
Equivalence                apply stage, shot link parser, capture and control
                           registers proven on ebd54f3, whose RTL is that of
                           the release
========================== ==================================================

Release 2.1
-----------

Release 2.0 met the release rule with two of four seeds, and a board in the
field takes fixes only through the update region. The release 2.1 line
therefore aimed at every clock on all four seeds, by cutting the cones that
the seeds share rather than by changing seeds or clocks. The closure
commits were the framer's registered sync compares (5203d6f), the manager's
own segment-1 reset and job start copies (461ac6d), the dispatch tracker's
registered feeder compares (4531664), the dispatcher fetch's tag RAM in
distributed RAM (6e338de), the MDIO start register (585fbf9), the
predictor's registered take-over (5cfa235), and the dispatcher's hand-off
register with a local copy of the oscillator reset in each gearing start-up
(f10cd01). The full-size runs of the line are *Full-size runs 17 to 22*.

Release 2.1 also resets every ODDRX2F and IDDRX2F from the gearing start-up
that owns its edge clock, and clears the registers that feed the DAC
serializers while the edge clock is stopped (review rows U1 and U2). It
records its bitstream's SHA-256 and tool versions as the golden record (row
U4), and it reserves the check word's bits above index and bank as the
table format number (row U5). Release 1.1 is no longer the golden image,
because it lacks the serializer reset and would fault on every trapezoid
table after a failed update.

Verification added on the line:

- The PLL model follows the reference clock's offset and wander, every case
  checks each PLL output against the reference, and the long runs drift the
  reference and the link clocks in opposite directions (*Top-level long
  runs, run 5*).
- The engine reset, full reply FIFO and bank write-address assertions are
  reached and fail on their plants.
- The close-and-reassign case (top_close_reassign) runs in CI.
- The netlist that the release packs is simulated with its production
  parameters (``make tb-top-netlist-production``).

=================== ======= =====================================================
Run                 Commit  Outcome
=================== ======= =====================================================
*Full-size run 19*  741bc8f every clock, hold too, on all four seeds, loop_clk
                            102.3 to 106.5 MHz, every worst loop_clk path from
                            the dispatcher's job context
*Full-size run 20*  afa5168 seeds 1 and 3 met every clock. Seed 2 missed
                            loop_clk at 93.3 MHz on the dispatcher's order
                            register and seed 4 dac_sclk at 119.8 on the
                            predictor's take-over
*Release run 6*     6ed8ebc committed seed 1 missed loop_clk at 93.73 and
                            dac_sclk at 121.1 MHz. Every seed failed the
                            crossing check on 148 routed DDR cell paths, which
                            the table lists since. The production netlist run
                            passed in 2,510 s
*Full-size run 21*  5cfa235 seeds 1 to 3 met every clock, seed 4 missed
                            sys_clk at 124.35 MHz on the UDP engine
*Release run 7*     480973a stopped after 40 minutes when the build
                            machine's disk filled. Dispatcher mutant 14 still
                            searched for the text that f10cd01 had changed,
                            which f9b4e0f fixes
*Release run 8*     f9b4e0f release rule met by seeds 1, 3 and 4
=================== ======= =====================================================

Release 2.1 is f9b4e0f (*Release run 8*, 2 h 19 min), and its figures are
in the README. It is the golden image, which a new board carries in both
flash regions.

After release 2.1
-----------------

2e40467 puts the golden record of release 2.1 into flow/flash/golden.txt.
``make flash`` from a clean clone of that commit rebuilt the golden
bitstream from f9b4e0f with seed 1, bit-identical to the release bitstream
(*Golden rebuild 1*). The image check then refused the pair, because the
checkout's own bitstream was the golden one. ``make flash`` now passes
``--same`` to the check when the two bitstreams are identical, after the
golden one has been checked against the record, and the image was then
written and compared. No CI case covers an identical pair.

b7590d4 gives the UDP engine one-hot state and a register of its own for
the ARP bytes, and registers the flash updater's ``byte_done``, last data
byte and byte to verify. Each new register has a simulation check against
the expression it replaces, which fails on ``planted-arp_byte_unloaded``
(in ``make test``) and on control mutants 8 to 10. *Full-size run 23*
placed it:

==== ======== ============= ======= ========= ======== ======== ========= =======
Seed loop_clk sram_core_clk sys_clk shot_sclk dac_sclk ifm_sclk rgmii_rxc osc_clk
==== ======== ============= ======= ========= ======== ======== ========= =======
1    102.35   187.86        137.06  166.11    142.78   111.10   169.61    170.74
2    103.83   199.56        144.03  151.54    139.86   99.44    153.54    177.43
3    94.15    169.15        140.65  148.46    116.13   99.31    179.99    200.72
4    99.20    184.64        145.26  153.42    143.20   106.32   173.01    174.25
==== ======== ============= ======= ========= ======== ======== ========= =======

sys_clk rose on every seed, from 124.35 to 135.57 MHz in *Full-size run 21*
to 137.06 to 145.26 MHz. The committed seed 1 and seeds 2 and 4 met every
clock, hold and all 62 crossing rows. Seed 3 missed dac_sclk at 116.13 MHz
on the reorder unit's fault register, placed across the die from the apply
stage, a path that the change does not touch. ``make control-ooc`` was not
rerun on the change, and no release carries it yet. ``make test`` passed
59 of 59 on 19f4de6, the merge of that change (8 min 45 s beside the golden
rebuild).

Release 2.2
-----------

The register map of release 2.2 (link state, counts, stage age and the boot
confirm at 0x080 to 0x0E4) was fixed in *Register map and packet format*
before its RTL. The line then added these, each with its own run:

- The link state unit (``link_status``). Every link counts its events on
  its own clock in counters that only configuration sets, the counts cross
  as Gray codes, and the sys_clk side reads them less a base. The stage
  age crosses as a snapshot with the largest age since the one before.
  *Full-size run 24* placed it alone: seed 2 met every clock, and the
  committed seed missed dac_sclk at 122.38 MHz on the reorder fault path.
- The boot confirm (``boot_confirm``), with a time-out of 106.8e9 osc_clk
  cycles derived in the specification, and VERSION 0x00020002.
- The closure cuts of the dispatcher fetch's poison register, the reorder
  fault into the apply stage and the start-ups' reset copies. *Full-size
  run 25* placed them alone, and all four seeds met every clock.
- The manager proofs. *Equivalence run 1* proves the rework of release 1.1
  commit by commit and the release 2.1 manager against release 1.0's, and
  *Equivalence run 2* proves the answer room they rest on.
- osc_clk timed at 178 MHz, the fastest oscillator, with crossings into it
  bounded by 5.62 ns. Each start-up and the watchdog have their own power-up
  hold and oscillator reset, and the start-ups read registered step-end
  flags. ``make osc-ooc`` meets 237.3 MHz on all three seeds
  (*Oscillator logic out of context, run 1*). *Release run 10* placed it
  and still missed 178 MHz (below).

*Release run 9* on 080d514, the first combined commit, passed every
full-size target except the seeds. The committed seed missed sys_clk on
the link state read strobe, so 080d514 is not a release, and the cuts that
followed are listed in the README.

After it came three closure cuts (the link state read multiplexer in
registered groups per link, kept copies of the apply stage's range and stale
flags beside its output word, the dispatcher's last-column compare a cycle
earlier) and these mends, each with a case that fails before it:

- A job start empties the shot FIFO as well, so nothing of a cut job reaches
  the loop after it and the first clear is taken.
- The supervisor samples the loop, SRAM and DAC domain resets through
  synchronizers that the sys_clk reset does not clear, so a loss of lock or
  a board reset latches F_LOOP_RESET and F_SRAM_RESET whatever the order in
  which the resets end. The interferometer reset is sampled on dac_sclk the
  same way.
- ``status_led[1]`` and ``[2]`` are low while the shot or DAC domain is in
  reset.
- ``CONTROL[3]`` starts a PHY reset of 2^21 sys_clk cycles that ends by
  itself and reads as 0, so the host always reaches the board again.
- The DAC gearbox's word register resets to zeros, so training cycle 0
  leaves once after a DAC reset and frame 0 is 16 cycles long at the pins.
- Each gearing start-up drives ``STOP``, the divider reset and ready from
  flops of their own, as it did the cell reset, so no decode of its binary
  state reaches an asynchronous control (``flow/clock_controls.py`` checks
  the netlist).

*Release run 10* on 970ed68 placed all of them, with osc_clk at 178 MHz.
Every clock but osc_clk is met on the finished seeds, and osc_clk misses
in the gearing start-ups (154.01 MHz on the committed seed), so 970ed68 is
not a release either. Two ways of loading the start-up controls from the
state a cycle late were tried after it and taken back unplaced, because
they changed the lock-drop behaviour that the serializer cases and plants
check.

*Release run 11* on 0272964 coded the start-up state one-hot, each control
register loaded with the same next value as the state flop it follows. The
committed seed met every clock (osc_clk 188.32 MHz), and seeds 2 and 4
missed osc_clk (173.31, 172.41) on a separate ready register that the placer
put 70 columns from the sequence. 73b52cc makes ready the RUNNING state flop
itself, and d9df89f lets the routed DDR reset check take the flop name
``ddr_reset_q``.

Release 2.2 is 29d526d (*Release run 12*, 3 h 22 min), whose RTL,
constraints and flow are those of 73b52cc and d9df89f. The committed seed 1
and seed 3 meet every clock, hold too, osc_clk at 178 MHz included (183.76
and 213.95 MHz). Seed 2 misses dac_sclk (117.37) on the predictor's accept
and osc_clk (168.61) on the boot confirm's timer enable, and seed 4 misses
ifm_sclk (78.67) on the framer's CRC compare from the input cells. No
gearing start-up limits osc_clk on any seed. Release 2.1 stays the golden
image.

==== ======== ============= ======= ========= ======== ======== ========= =======
Seed loop_clk sram_core_clk sys_clk shot_sclk dac_sclk ifm_sclk rgmii_rxc osc_clk
==== ======== ============= ======= ========= ======== ======== ========= =======
1    100.11   175.56        135.03  137.84    148.57   83.97    172.21    183.76
2    105.83   165.10        136.37  146.61    117.37   92.10    164.99    168.61
3    104.12   194.82        147.47  147.06    139.57   94.43    153.89    213.95
4    102.60   169.64        125.79  145.24    152.77   78.67    186.39    208.99
==== ======== ============= ======= ========= ======== ======== ========= =======

Hold had no violation and all 76 crossing rows were within their bounds on
every seed. The golden rebuild matched its record, the production netlist
run passed top_interior (2,967.5 s), the CI cases covered 95.4% of the
RTL's lines, and the long runs held 95.73 M shots per second. 204 of 208
rate runs passed, the four misses being the listed 15,000-shot cases. The
committed seed's bitstream has the SHA-256 cfbfd833...55e35120.

Release 2.3
-----------

Release 2.3 is release 2.2 with one mend and VERSION 0x00020003. The
interferometer domain reset reached dac_sclk through a plain two-flop
synchronizer, and a loss of PLL_LR lock or the DAC start-up stops
dac_sclk, so an interferometer reset that started and ended inside such a
stop (an ``ifm_clk`` stop inside a loss of lock) was never seen, and
F_IFM_RESET was neither latched nor counted. The reset now sets a reset
synchronizer on dac_sclk asynchronously, whose output the old synchronizer
samples. ``top_reset_faults_ifm_lock`` failed in all four of its passes
before the mend and passes in all four with it. The specification's
section Resets states why no other reset or fault level can be lost that
way. Releases 2.1 and 2.2 keep the plain synchronizer.

Release 2.3 is 3d7272f (*Release run 13*). The committed seed 1 and seed
3 meet every clock, hold too, seed 4 misses osc_clk (166.94 MHz) on the
boot confirm's timer enable, and seed 2 had not finished routing when the
release was recorded. The README has its figures.
