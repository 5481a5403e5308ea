# Control and capture, out-of-context timing

Both units are synthesized with `read_slang` and `synth_ecp5` and placed and
routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static`, seeds 1, 2 and 3 side by side
(`make control-ooc`). Every clock is constrained a third above nominal by
`tests/control/ooc_clocks.py`: sys_clk, rgmii_rxc and dac_sclk at 166.7 MHz,
osc_clk at 206.7 MHz, and the fault sources at theirs (sram_clk 200 MHz,
loop_clk 125 MHz). nextpnr places IOLOGIC only beside a pad, so the DDR cells
are fabric models in this build (`tests/control/io_cells.sv`) and the TXC
DELAYG is left out. `tests/control/check_timing.py` reads the JSON reports
and passes when seed 1, the committed seed, and at least one other seed meet
every clock.

## Results

sys_clk and rgmii_rxc of the control unit, MHz, seeds 1 / 2 / 3. Every other
clock met its target on every seed of every run except where noted.

| Run | Change | sys_clk | rgmii_rxc |
|---|---|---|---|
| 1 | baseline, with the earlier page-buffer and admission registers | 116.5 / 119.8 / 122.0 | 139.9 / 145.7 / 142.8 |
| 2 | RAM outputs registered, checks and checksum pipelined, header mux, admission level | 128.0 / 122.7 / 132.8 | 172.2 / 195.3 / 197.4 |
| 3 | transmit FIFO fill counted in the unit | 135.1 / 134.8 / 137.5 | 183.3 / 199.3 / 204.1 |
| 4 | byte-position flags, FAULT_FIRST a cycle later, registered fault events | 145.2 / 145.7 / 143.3 | 199.2 / 192.6 / 196.6 |
| 5 | read mux a cycle later, registered fault crossing outputs | 160.8 / 152.2 / 157.7 | 194.4 / 200.8 / 200.6 |
| 6 | write decode registered, opcode flags, trailer sequence flag | 167.7 / 163.7 / 167.6 | 222.0 / 219.1 / 205.0 |
| 7 | second register on the request RAM, crossing source without the OR | 154.5 / 156.0 / 164.6 | 201.9 / 205.9 / 196.4 |
| 8 | header sent from 8-byte groups, field-capture flags | 174.7 / 167.8 / 172.4 | 223.9 / 215.0 / 212.2 |
| 9 | position flags compare the current index | 170.9 / 168.9 / 173.3 | 202.2 / 182.9 / 218.7 |
| 10 | one-hot engine state, reply lengths from request_ok | 162.3 / 172.0 / 163.9 | 194.4 / 191.7 / 215.1 |
| 11 | binary state again, supervisor OR and empty tests from registered terms | 180.0 / 181.0 / 176.4 | 216.6 / 222.3 / 219.9 |

Run 6 seed 2 also missed sram_clk (199.4 MHz against 200.0 MHz) in the
source side of the fault crossing, which run 7 fixed. Run 7 lost ground
because two paths that had been hidden behind worse ones (the field-capture
decode and the 54:1 header mux) became the worst on new placements.

Runs 9, 10 and 11 were also placed on seeds 4, 5 and 6
(`make control-ooc CONTROL_SEEDS="1 2 3 4 5 6"` for runs 10 and 11):

| Run | sys_clk, seeds 4 / 5 / 6 | rgmii_rxc, seeds 4 / 5 / 6 |
|---|---|---|
| 9 | 169.8 / 164.5 / 165.9 | 204.6 / 197.2 / 215.5 |
| 10 | 161.0 / 153.4 / 166.0 | 206.7 / 215.2 / 193.2 |
| 11 | 180.8 / 180.8 / 178.3 | 219.2 / 223.6 / 222.4 |

Run 10 tried a one-hot encoding of the engine state (an `fsm_encoding`
attribute, since yosys judged recoding not worth it). It added 15
flip-flops and about 50 LUTs and was worse on four of six seeds, so run 11
went back to the binary encoding. Run 10 showed the supervisor's latch logic
as the worst path on three seeds, which run 11 fixed. Run 11 meets every
clock on all six seeds:

```
ok   control_seed1.log: sys_clk 180.0 MHz, target 166.7 MHz
ok   control_seed2.log: sys_clk 181.0 MHz, target 166.7 MHz
ok   control_seed3.log: sys_clk 176.4 MHz, target 166.7 MHz
ok   control_seed4.log: sys_clk 180.8 MHz, target 166.7 MHz
ok   control_seed5.log: sys_clk 180.8 MHz, target 166.7 MHz
ok   control_seed6.log: sys_clk 178.3 MHz, target 166.7 MHz
ok   control: committed seed 1 meets every target, 5 of 5 other seeds meet every target
ok   capture: committed seed 1 meets every target, 5 of 5 other seeds meet every target
```

The final tree was synthesized again from scratch and placed on seeds 1, 2
and 3 (`make control-ooc`) and gave the run 11 figures exactly.

The capture unit met its targets on every seed of every run (sys_clk 182.6
to 189.0 MHz, dac_sclk 265.6 to 275.3 MHz). Its worst sys_clk path is the
window RAM output into its second register (4.26 ns clock to output, about
5.4 ns in all). We changed nothing in it.

## Causes and fixes

An ECP5 block RAM takes 4.26 ns from clock to data, about 70% of a cycle at
166.7 MHz. Run 1 failed on two such paths, the receive FIFO into the engine
state and the transmit FIFO into the FCS. We now register every RAM output
once before any logic: a one-entry stage in front of the parser and another
in front of the transmitter, a plain register after the page buffer, and in
run 7 a second register after the request RAM, which synthesis maps with a
mux LUT behind its output.

The admission test of the receiver still had the FIFO's Gray-to-binary
conversion and subtraction in series with the compare. The level is now
registered before the compare, so the test sees a level two cycles old,
which is safe because nothing is written in the gap and preamble before an
SFD.

The transmit FIFO's level and ready each pass two carry chains (pointer
difference, then the output register) before the engine's room test and
every byte strobe. We count the fill in the unit from the engine's pushes
and the transmitter's reads, and hand the engine a registered guard in place
of the FIFO's ready. A reply is queued only when all of it fits, so every
push is accepted.

The rest were logic depth in sys_clk: the frame checks and request decode
(now two registered steps), the reply checksum (one addition per cycle), the
byte position and field-capture decodes (now flags registered a byte ahead),
the register read and write decodes (now registered, so a read answers three
cycles after its strobe and a write lands one cycle after it), the 54:1
header byte mux (now a group register reloaded every eight bytes), and the
supervisor's lowest-bit pick and OR tree (FAULT_FIRST now follows the latch
a cycle later, and each fault crossing ends in a register). None of these
changes the documented register or packet behaviour.

| Fix | Worst path before (run, seed) | After |
|---|---|---|
| Receive stage | `rx_fifo.memory DOB0` (4.26) to `engine.state CE`, 8.59 ns (1, 1) | no RAM output path in the engine (2) |
| Transmit stage | `tx_fifo.memory DOB0` (4.26) to `transmitter.crc DI`, 8.35 ns (1, 2) | gone (2) |
| Admission level register | `rx_fifo.rd_gray_stable` to `receiver.room`, 7.15 ns, rgmii_rxc (1, 1) | rgmii_rxc 172 to 197 MHz (2) |
| Fill count | `tx_fifo.read_pointer` to `engine.state CE`, 7.82 ns (2, 1), `tx_fifo.write_pointer` to `engine.ip_id CE`, 7.53 ns (2, 3) | gone (3) |
| Position flags | `engine.state` to `engine.data_words LSR`, 7.27 ns (3, 3) | gone (4) |
| FAULT_FIRST a cycle later | `cross_dac.settle` to `fault_supervisor.first`, 7.42 ns (3, 2) | gone (4) |
| Read mux a cycle later | `engine.bus_address` to `registers.read_q`, 6.89 ns (4, 1) | gone (5) |
| Crossing output register | `cross_loop.settle` to `fault_supervisor.emptied LSR`, 6.86 ns (4, 2) | gone (5) |
| Write decode register | `engine.bus_address` to `registers.cfg CE`, 6.22 ns (5, 1) | gone (6) |
| Opcode and sequence flags | `engine.byte_count` to `engine.last_sequence CE`, 6.57 ns (5, 2) | gone (6) |
| Request RAM second register | `engine.data_ram DOB7` (4.26) to `engine.bus_wdata`, 6.11 ns (6, 2) | gone (7) |
| Crossing source without the OR | `cross_sram.pending` to `cross_sram.pending LSR`, 5.01 ns, sram_clk (6, 2) | sram_clk 233 to 248 MHz (7) |
| Field-capture flags | `engine.state` to `engine.ip_source CE`, 6.47 ns (7, 1) | gone (8) |
| Header groups | `engine.header_index` to `engine.tx_data`, 6.08 ns (7, 3) | gone (8) |
| Flags from the current index | `engine.index` to `engine.sum_byte`, 5.96 ns (8, 2) | gone (9) |
| Reply lengths from request_ok | `engine.status` to `engine.reply_ip_total`, 6.08 ns (9, 5) | gone (10) |
| Registered OR of each crossing, empty latch test | `cross_dac.event_q` to `fault_supervisor.next_empty_q`, 6.52 ns (10, 5), `cross_sram.event_q` to `emptied LSR`, 6.10 ns (10, 3) | gone (11) |

The worst sys_clk paths of run 11 are between 5.5 and 5.7 ns and have no
single cause. Two are block RAM outputs straight into a register (the page
buffer and the request RAM, 4.26 ns clock to output, 5.53 ns), two are the
engine state into its next state and into the reply word register (5.56 and
5.53 ns), and two are inside the common `sync_fifo`, pointer difference into
the RAM read enable (5.67 and 5.61 ns), which this unit does not own.

## Run 12: engine receive and capture reads for the complete design

Release run 2 missed sys_clk on two paths that cross the die. On seed 1 the
engine's state reached the far receive buffer's pop and count through
`rx_pop_ready` (8.14 ns, 3.36 ns of it routing), and on seed 4 the engine's
`bus_address` ran through the capture unit's nine-LUT read mux (8.66 ns).

The engine now takes its bytes through a `head_buffer`, whose ready is a
register, and `rx_engine_stage` is gone. The engine reads a registered
`tx_room` flag instead of the 12-bit fill, the pop is counted a cycle late,
and the engine has its own kept copy of the unit reset. The capture unit
registers its read address and strobe before the mux and answers on the
second cycle after the strobe, which the engine's three-cycle wait covers.

| Unit, sys_clk | Release run 2 | Run 12, seeds 1 / 2 / 3 |
|---|---|---|
| control | 177.0 and 176.6 on two of three seeds | 181.5 / 179.8 / 179.4 |
| capture | not recorded there | 172.3 / 173.6 / 170.8 |

Every other clock of both units met its target on every seed. Control is
3,762 LUT4 and 3,424 flip-flops, capture 1,764 LUT4 and 1,592 flip-flops.
One full-size seed of the same tree (seed 1) gives sys_clk 126.29 MHz, and
its worst sys_clk path is now the write side of the capture window:

```
control_unit.engine.bus_address_TRELLIS_FF_Q_7.Q   (29,88)
capture_unit.clear_..._LUT4_Z_C[3]    routing 1.42  (33,86) -> (57,86)
capture_unit.arm_TRELLIS_FF_Q.LSR     setup 0.29    7.92 ns
```

The capture write decode still uses the engine's address directly, seven
LUTs in all. Registering it like the read side is the next step. Hold and the
routed crossing check were not run on this seed.

## Area

| Unit | LUT4 | CCU2C | Flip-flops | DP16KD | nextpnr TRELLIS_COMB | Estimate |
|---|---|---|---|---|---|---|
| control, run 1 | 3,231 | 394 | 2,655 | 5 | 4,241 | 4,500 LUTs, 8 RAMs |
| control, run 9 | 3,096 | 380 | 3,163 | 5 | 4,078 | 4,500 LUTs, 8 RAMs |
| control, run 11 | 3,326 | 380 | 3,168 | 5 | 4,308 | 4,500 LUTs, 8 RAMs |
| capture, run 11 | 1,701 | 330 | 1,551 | 8 | 2,511 | 2,000 LUTs, 16 RAMs |

By run 9 the control unit had lost about 160 LUTs, because the 54:1 header
mux and the shift-by-index ARP and header selects were larger than the group
register, and gained about 500 flip-flops for the pipeline stages. Run 11
came out 230 LUT4 larger than run 9 for changes that add five registered
ORs and remove one compare, which looks like a different mapping by
synthesis rather than new logic. We did not chase it. At 4,086 (LUT4 plus two per CCU2C) the unit is
within its 4,500.

The capture unit is about 360 LUTs over its estimate (1,701 LUT4 plus two
per CCU2C, 2,361 in all, against 2,313 in run 1 before `pulse_sync` changed).
We grouped its LUTs by the name of the net each one drives in the run 11
netlist, so the split is approximate:

| Function | LUTs |
|---|---|
| register read mux (24 fault counts, four lane marks, nine words) | about 1,000 |
| 24 saturating 16-bit fault counters | 576 |
| Gray-to-binary of the three counts and four lane levels | about 230 |
| three counter baselines and differences | 192 |
| four lane high-water compares | 137 |
| word and blank counts with Gray encoders, dac_sclk | 128 |
| output rate | 58 |

The 144 synchronizer bits are flip-flops only. The counters and the read mux
are what the register map asks for, so nothing was cut. The read mux is the
one place with room: its fault-counter part could come from a 32-entry
index on `reg_address[6:2]` instead of the subtract-and-compare decode, but
we have not tried it.

## Not checked

- Hold time is not reported by nextpnr for these runs, and cross-domain paths
  are reported but not constrained, so neither was checked here.
- The out-of-context build uses fabric models of IDDRX1F and ODDRX1F and no
  DELAYG, so the RGMII pad timing is not covered here. It belongs to the top
  level with the real I/O cells.
- `rtl/common/pulse_sync.sv` and `rtl/common/fsc_pkg.sv` changed in the tree
  between run 4 and run 5 (other units' work), so runs 5 to 11 include those
  versions. The capture unit went from 2,313 to 2,361 LUTs over that change
  with no change to its own source.
- The full image has not been placed and routed with these changes, so the
  paths that cross from this unit into others (SRAM host port, capture
  counters) are only covered by the registers added at this unit's outputs.

## Capture read address copies

On d4b44d7 the capture unit reached sys_clk 165.62 MHz on seed 3 against
166.67. The path runs from the read address register through the
subtract-and-compare of the fault block into the read mux and ends on
``reg_rdata``:

```
Info:   clk-to-q  0.40  0.40 Source read_address_TRELLIS_FF_Q_3.Q
Info:    routing  1.12  1.52 Net fault_offset[3] (63,35) -> (63,41)
...
Info:    routing  1.18  5.49 Net read_value_PFUMX_Z_2_C0[4] (62,35) -> (66,40)
Info:    routing  0.35  6.04 Net read_value[14] (66,40) -> (66,40)
Info:                          Sink reg_rdata_TRELLIS_FF_Q_14.M
Info: 1.96 ns logic, 4.08 ns routing
```

Seeds 1 and 2 limit on the same mux from the same register (5.68 and
5.84 ns). One 8-bit address register selects the whole mux of about 1,000
LUTs (26 fault counts, four lane marks, nine words), so two thirds of the
path is routing out of that register and across the mux. The logic depth
is the same seven or eight cells on every seed.

Each byte of the answer now has its own kept copy of the address register
and its own copy of the decode, and synthesis prunes each copy's mux to its
byte. The copies load from ``reg_address`` on ``reg_read`` like the old
register, so the answer comes on the same cycle. A yosys equivalence check
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``, with
``DEPTH_LOG2`` set to 4 so that the window RAM maps to flops) proved the new
unit equal to the old one, and failed with 12 unproven cells on a scratch
copy whose lane range was one word short. That script is not committed.

We also tried the table decode suggested above (the lane and fault ranges
as 64-entry tables on the word address, the index by flipping one bit), on
its own and with the copies. Neither was kept.

| Seed | before | table decode | copies and table | copies (kept) |
|---|---|---|---|---|
| 1 | 175.99 | 161.60 | 173.25 | 183.99 |
| 2 | 171.12 | 161.84 | 174.46 | 179.15 |
| 3 | 165.62, fail | 167.50 | 164.12, fail | 172.62 |

The figures are sys_clk in MHz from ``make control-ooc`` or from its seed
rules (``make build/control/ooc/capture_seedN.log``). dac_sclk passes on
every run (231.37, 233.15 and 267.24 MHz with the copies). LUT4s went from
2,429 to 2,456 and DFFs from 1,628 to 1,652. The worst path after the change
is still the fault decode into the mux, now from one copy (5.79 ns on
seed 3).

``make control-ooc`` on this change fails, but on the control unit, which
the change does not touch: control seed 1 reaches sys_clk 162.0 MHz against
166.7, from ``registers.read_slot`` into ``registers.read_q`` with 4.86 ns
of routing. Release run 4 had 170.8 to 176.0 MHz on that clock. Since then
the unit's sources changed only in the VERSION constant and in a lane
type of the common package, so this looks like a different mapping of the
same register mux. Seeds 2 and 3 of the control unit pass at 173.0 and
172.2 MHz.

## Register read slot copies

The control unit's miss is the same kind of path as the capture unit's: one
5-bit ``read_slot`` register selects the 23-entry register mux for all 32
bits of ``read_q``. The slot register now has four kept copies, one per
byte of the answer, each loading from ``bus_address`` on ``bus_read`` as
before, so the answer comes on the same cycle. ``make control-test``
(tb_ethernet 519 checks, tb_mdio 13) and ``make control-lint`` pass.
``make -j6 control-ooc`` after the change:

| Unit, sys_clk, MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| control, before | 162.0, fail | 173.0 | 172.2 |
| control, slot copies | 181.2 | 176.9 | 177.8 |
| capture, address copies | 184.0 | 179.1 | 172.6 |

Every other clock of both units meets its target on every seed, and the
target passes. Control is 3,779 LUT4 and 3,439 flip-flops. The copies were
not proven equal to the single register, since each is the same register
with the same load.

## MDIO start register

In seed 1 of *Release run 5* sys_clk met by only 2.7%, on the route from the
MDIO start bit of the command register at (24,78) into the MDIO master at
the top of the die, where the start pulse enables the frame shifter's
registers. The master now registers the start pulse once more and loads the
frame from that copy, so only one flip-flop-to-flip-flop route is left
across the die. Its busy output is the OR of the running flag and the copy,
so MDIO_STATUS[16] and the command interlock see busy in the same cycle as
before. The frame and its pins start one sys_clk cycle later. A simulation
check in the master fails when busy is low in the cycle after a start. With
busy taken from the running flag alone it fired five times in ``tb_mdio``
(a scratch copy). ``make control-test`` now also fails on any ``ERROR`` line
of a testbench log, which it did not before.

``make control-ooc CONTROL_SEEDS="1 2 3 4 5 6"`` on the commit before
(741bc8f, in an exported copy with its own build folder) and after (585fbf9),
MHz:

| Seed | sys_clk before | sys_clk after | sram_clk before | sram_clk after |
|---|---|---|---|---|
| 1 | 181.2 | 174.1 | 228.9 | 209.1 |
| 2 | 176.9 | 170.6 | 217.5 | 207.9 |
| 3 | 177.8 | 181.2 | 230.8 | 193.8, fail |
| 4 | 183.4 | 177.2 | 235.6 | 223.4 |
| 5 | 178.3 | 166.8 | 238.4 | 224.0 |
| 6 | 180.0 | 176.9 | 242.9 | 245.5 |

The check passes (committed seed 1 and four of five other seeds meet every
clock), but the unit lost ground on five of six seeds, and seed 3 misses
sram_clk. None of the worst paths passes through the MDIO master: on seed
1 it is the register read slot into ``read_q``, on seeds 2, 4, 5 and 6 the
transmitter's ``length`` into its state, and on seed 3 the request RAM's
output into ``data_word``. The sram_clk miss of seed 3 is the source side
of the SRAM fault crossing (``cross_sram.pending`` through the 26-bit OR of
waiting faults into the hold counter, 5.16 ns with 3.40 ns of routing),
which the change does not touch. Capture, unchanged, gives the same figures
before and after. The change adds one flip-flop and one LUT, so we read the
loss as a different placement of the same unit by the static placer, not as
a slower path, but that is not shown. The out-of-context build cannot see
the route across the die that the change shortens, and no full-size seed
was run.

## Run 13: link state unit (release 2.2 line)

`make control-ooc` now places a third unit, `link_status`, beside control and
capture. The link state unit and the capture unit were placed on ec02946's
parent f3f61ae, whose two units are the same as ec02946's. Control was
placed again on ec02946, whose register file takes the fourth read source
only in the cycle its answer is ready. Every clock of every unit met its
target on every seed.

| Unit | sys_clk, seeds 1 / 2 / 3 | other clocks, lowest of three seeds |
|---|---|---|
| control | 177.9 / 181.1 / 176.9 | rgmii_rxc 215.9, osc_clk 253.5, dac_sclk 229.5 |
| capture | 184.0 / 179.1 / 172.6 | dac_sclk 231.4 |
| link_status | 214.9 / 225.5 / 227.9 | dac_sclk 235.6, shot_sclk 350.4, ifm_sclk 350.9 |

Control is within a few MHz of run 12 (181.5 / 179.8 / 179.4) with the
fourth source in its read path. The link state unit's worst sys_clk path on
seed 1 is its own read multiplexer, from a byte's copy of the slot register
through three LUTs and a PFUMX:

```
Info:   clk-to-q  0.40  0.40 Source read_slot_TRELLIS_FF_Q_19.Q
Info:    routing  1.23  1.62 Net read_slot[15] (66,45) -> (61,49)
Info:    routing  1.10  3.84 Net read_value_PFUMX_Z_1_C0[2] (60,48) -> (66,48)
```

| Unit | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| control, run 13 | 3,787 | 385 | 3,478 |
| link_status, run 13 | 1,880 | 368 | 3,435 |

Of the link state unit's flip-flops, 704 are the eleven link-side counters
and their Gray copies, 704 the synchronizers and 1,056 the three decode
registers. The 32-bit subtractions and the link-side increments are the 368
CCU2C. In the full-design netlist that `make synth-check` synthesized on
ec02946, counted from flop to flop with a carry chain as one level, every
link state register has at most three LUT levels in front of it, except the
age compare (four, the 16-bit carry chain among them) and the clear and read
strobes (four and five), which come from the engine's address as the capture
unit's do. Synthesis still builds each decode step as a chain of up to three
two-input XORs within a nibble, which costs no extra LUT and stays at three
levels. Before the decode was split at the nibbles, the byte-wide decode ran
seven LUTs deep (same counting, on 26593dd).
