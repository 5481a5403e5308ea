# Field stitching corrector

FPGA image of the field stitching corrector of a continuous-stage VSB mask
writer, for an LFE5U-85F (grade 8, CABGA756). The corrector moves every
fractured shot by its subfield's gain, rotation and offset, cuts it where it
leaves the subfield's tile, sends every piece to the subfield that covers it,
and adds the interferometer's stage error just before the DAC serializers.
Four transform-and-clip lanes each own whole subfields, pieces bound for a
later subfield or the next stripe wait in a ZBT SRAM, and a bit-exact C++
model judges every testbench.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | geometry, order, queues, memories, rates and budgets, resets, faults |
| doc/formats.rst | record formats and the exact arithmetic |
| doc/units.rst | units and their ports |
| doc/interface.rst | what every port and register shows, and the outcome of colliding requests |
| doc/registers.rst | register map and UDP register protocol |
| doc/pins.rst, doc/clocks.rst, doc/floorplan.rst | pin and bank plan, clock and reset plan, floorplan |
| doc/links.rst, doc/dac_link.rst | shot link, interferometer and DAC link line formats |
| doc/io_budgets.rst | timing budget of every external interface |
| doc/lane.rst, doc/dispatch.rst, doc/pending.rst, doc/control.rst | unit designs |
| doc/protocol.rst | the two Murphi models of the pending-queue protocol and what they found |
| doc/model.rst | the reference model, its case format and generator |
| doc/verification.rst | every testbench and what it checks |
| doc/rates.rst | measured loop rates per pattern mix |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/release_notes.rst | earlier releases, the runs between them and the work after the latest release |

Run records are in runs/, one file per run that decided something.

## Build and test

```
make test
```

runs every CI check and ends with one `N passed, N failed` line. CI runs
`.ci/run`, which installs the Debian packages it uses and then runs this
command; yosys, nextpnr-ecp5, ecppack, Verilator and Icarus Verilog come
with the machine image, and a missing one fails the run. Targets listed in
tests/known_misses.tsv are counted as failed but do not fail the run, each
with its reason.

| Command | What it does |
|---|---|
| `make test` | lint, unit testbenches, model tests, loop and top-level testbenches, the four-state run, planted faults, the golden checksum check, the document check, synthesis and packing |
| `make release` | every full-size result side by side from a clean checkout: the four seeds, out-of-context timing of each unit, rate runs, long top-level runs, coverage, the netlist smoke test, the four-state run, mutant runs, the pin comparison with release 1.1, the bitstream of the committed seed, the field flash image, and the release record (tool versions and the bitstream's SHA-256) in build/release/release_record.txt |
| `make full` | the same targets one after another |
| `make seeds` | full-size place and route on the committed seed and three others side by side, with the release rule |
| `make model` | the two Murphi models with rumur (Debian package `rumur`), outside CI |
| `make long-runs` | full-length top-level runs through the pins with measured rates |
| `make full-top` | bitstream of the committed seed once it meets every clock |
| `make flash` | the field flash image, each slot compared with its source. While flow/flash/golden.txt names no golden commit, both regions hold this checkout's bitstream. Once it names one, the golden bitstream is rebuilt from that commit with its committed seed, and no image is written unless its SHA-256 matches the record |
| `make pins-same` | the pin plan and every pin line of the constraints against release 1.1 (needs the full history) |
| `make equiv-retimed` | yosys sequential equivalence of the retimed units against their predecessors (the manager's release line commit by commit and the release 2.1 manager against release 1.0's), the dispatch tracker and fetch side by side with their predecessors, and the manager's answer room property under SymbiYosys (needs the full history) |
| `make tb-golden-registers` | the release 2.1 control unit from f9b4e0f over RGMII at every address that release 2.2 adds (needs the full history) |

The full-size targets draw placement pictures with Pillow (`python3 -m pip
install pillow`), and a missing Pillow fails them.

Make `build` a link to a folder under /var/cache by hand before running;
it is not committed, and every stage reruns when the content of its inputs
changes.

## Releases

| Release | Commit | Run record | Tag command |
|---|---|---|---|
| 1.0 | 8f19d14 | *Release run 1* | `git tag release-1.0 8f19d14` |
| 1.1 | 8d98e73 | *Release run 4* | `git tag release-1.1 8d98e73` |
| 2.0 | 1e1ba43 | *Release run 5* | `git tag release-2.0 1e1ba43` |
| 2.1 | f9b4e0f | *Release run 8* | `git tag release-2.1 f9b4e0f` |
| 2.2 | 29d526d | *Release run 12* | `git tag release-2.2 29d526d` |
| 2.3 | 3d7272f | *Release run 13* | `git tag release-2.3 3d7272f` |

Each commit is the one that its run record names, and each run was `make
release` from a clean clone of that commit. The tags are not part of the
tracked files, so a clone whose origin carries no tags makes them with
these commands, run in the clone. `git rev-parse release-2.1` then gives
f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6, the commit that
flow/flash/golden.txt records. Release 1.0 missed loop_clk on every seed
and is never put in a golden region. How each release was reached, and the
work after release 2.3, are in doc/release_notes.rst.

## Release 2.3

Release 2.3 is 3d7272f (VERSION 0x00020003), the latest release.
*Release run 13* ran `make release` from a clean clone into an empty build
folder with an empty HOME. The committed seed 1 and seed 3 meet every
clock, hold too, which is the release rule, and seed 4 misses osc_clk.
Seed 2 was still routing when these figures were taken (17,492 arcs left
after 16,245 s), so `make release` had not reached its bitstream, flash
and record targets, and those were run by hand with its commands
(runs/release-13.md). Every figure in this section is from
*Release run 13* on 3d7272f unless it names another run.

Release 2.3 is release 2.2 with one mend. The interferometer domain reset
now sets a reset synchronizer on dac_sclk asynchronously (``reset_catch``
in rtl/ifm/ifm_rx_core.sv), which holds it until dac_sclk has run three
edges, so a reset that starts and ends while dac_sclk is stopped, as when
``ifm_clk`` stops inside a loss of PLL_LR lock, latches and counts
F_IFM_RESET beside the faults of the lock loss. Before, FAULT showed only
those faults. ``top_reset_faults_ifm_lock`` (``make tb-top-reset-faults``)
fails on the design before the mend and passes with it (doc/verification.rst).
The specification's section Resets gives the reasons why no other reset or
fault level can be lost while the clock that samples it is stopped. The
pinout is unchanged. Release 2.1 stays the golden image, and it and
release 2.2 keep the plain synchronizer, so after a fallback such a reset
shows only the faults of the lock loss.

| Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
|---|---|---|---|---|---|---|---|---|
| target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 178 |
| 1 (committed) | 96.05 | 162.76 | 134.61 | 141.88 | 148.81 | 94.74 | 166.44 | 207.81 |
| 2 | still routing | | | | | | | |
| 3 | 103.51 | 164.31 | 126.17 | 139.72 | 142.43 | 92.24 | 154.46 | 240.85 |
| 4 | 105.86 | 175.22 | 135.87 | 152.25 | 133.05 | 82.21 | 157.48 | 166.94 |

- osc_clk is met on seeds 1 and 3 (207.81 and 240.85 MHz), and seed 4
  misses it at 166.94 MHz on the boot confirm's timer enable (known issues,
  osc_clk at 178 MHz). sys_clk has 0.9% to spare on seed 3, on the link
  state read slot.
- loop_clk has 2.4% to spare on the committed seed, on the dispatcher's
  header compare into the fetch's head register, and ifm_sclk is limited by
  the framer's compares from the input cells on every finished seed (known
  issues).
- Hold has no violation on any finished seed. Every line of the routed
  crossing check passes (78 source and destination pairs of the 44 listed
  crossings), the new interferometer reset row included (4.00 to 5.07 ns
  against 8 ns), every ODDRX2F and IDDRX2F takes RST from its own start-up
  (37 cells), and every ECLKSYNCB.STOP and CLKDIVF.RST comes from a
  flip-flop (``flow/clock_controls.py --routed``), on the three finished seeds.
- The design synthesizes to 45,053 LUT4 counting two per CCU2C, 44,610
  flip-flops, 144 of 208 EBRs and 80 of 156 multipliers, with 128 I/O.
- The committed seed's bitstream packs (SHA-256 2a2527c6...38409940, with
  the tool versions in the release record), and
  ``flow/flash/write_image.sh`` puts it in the update region beside the
  golden bitstream rebuilt from f9b4e0f, which matches its record
  (``golden-image``). These three steps were run by hand with the commands
  of ``make release``, because the make target waits for seed 2.
- The netlist that the release packs passes top_interior through the PHY
  reset of 2^21 sys_clk cycles (16,909.8 µs simulated in 3,954.6 s), and
  its planted copy fails on the changed word alone. The CI cases cover
  95.4% of the RTL's lines (4,121 of 4,319). The long runs hold 95.73 M
  shots per second over two nominal stripes and fill and drain the
  250,000-piece ring. 204 of 208 rate runs pass, the four misses being the
  listed 15,000-shot cases. ``make equiv-retimed`` passes, and every
  mutant and plant of the full set is caught. Every unit meets its
  out-of-context targets; the osc_clk logic reaches 285.8 to 293.1 MHz
  against 237.3.
- ``make test`` on 8e1a255, which is 3d7272f with the new case and its
  test fixes, in an empty build folder with an empty HOME passes 74
  targets plus the listed ``tb-pending-stale`` in 20 min 21 s, beside the
  seeds of *Release run 13*. `.ci/run`
  from a clean clone of 8e1a255 with an empty HOME passes the same 74 plus
  the listed miss in 14 min 20 s on this machine, 15 processors, beside
  two seeds of *Release run 13* still routing.

## Release 2.1

Release 2.1 is f9b4e0f, the golden image, which a new board carries in
both flash regions. `make release` ran from a clean
clone into an empty build folder with an empty HOME (*Release run 8*). The
committed seed 1 and seeds 3 and 4 meet every clock, hold too, which is the
release rule, and seed 2 misses loop_clk and osc_clk (known issues).
Release 2.1 keeps the trapezoid terms and the pinout of release 2.0 and
adds the reset of the serializers and deserializers per edge clock, the
closure work of its line and the golden image record. Every figure in this
section is from *Release run 8* on f9b4e0f unless it names another run.

- Every unit of the architecture exists in RTL at full width: the 16-pair
  shot link receiver, the interferometer receiver and predictor, the
  dispatcher, four lanes with trapezoid terms, the pending-fragment manager
  and ZBT controller, the reorder, apply and DAC link unit, the control unit
  with the MDIO master and flash updater, and the capture unit. The release
  synthesizes to 42,331 LUT4 counting two per CCU2C, 40,876 flip-flops, 144
  of 208 EBRs and 80 of 156 multipliers, with one PLL and 128 I/O.
- Seeds 1 (committed), 3 and 4 meet every clock, hold too, against the
  targets of the release, which had osc_clk at 155 MHz. Against 178 MHz,
  the fastest oscillator, only seed 3 meets osc_clk, so the golden image
  does not meet it on its committed seed (174.55 MHz):

  | Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
  |---|---|---|---|---|---|---|---|---|
  | target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
  | 1 | 99.52 | 185.19 | 138.60 | 160.57 | 153.89 | 84.93 | 161.19 | 174.55 |
  | 2 | 91.47 | 166.97 | 144.72 | 157.43 | 136.24 | 96.87 | 166.47 | 152.65 |
  | 3 | 102.46 | 166.20 | 131.53 | 160.36 | 146.22 | 113.83 | 161.45 | 178.35 |
  | 4 | 102.77 | 175.41 | 126.44 | 158.43 | 131.67 | 102.09 | 158.98 | 172.98 |

  Seed 2 misses loop_clk on the dispatcher fetch's table-switch logic and
  osc_clk on the DAC start-up's hold synchronizer (known issues). The DAC
  edge clock runs from CLKOP on its dedicated route.
- Every listed clock crossing (62 rows, the DDR cell resets among them) is
  found and within its bound in the routed delays on all four seeds. The
  SRAM read capture check finds every data pin in its I/O cell with 0.30 ns
  of setup and 1.07 ns of hold margin (assumed part figures).
- Every ODDRX2F and IDDRX2F takes RST from the gearing start-up that owns
  its edge clock (review rows U1 and U2). ``flow/ddr_resets.py --routed``
  finds all 37 cells on their own start-ups in the routed design of every
  seed (17 on dac_eclk, 16 on shot_eclk, 4 on ifm_eclk), and the bitstream
  packs. The DAC start-up clears the beat, window and pattern registers
  asynchronously, and the gearbox holds its reset until the domain reset
  copy arrives. The lock-drop cases at each bit of a beat, with the PLL
  outputs running and stopped, and the shot clock stop with the
  interferometer running pass in CI, and three serializer plants fail them.
- The pin plan and every LOCATE and IOBUF line of the constraints are those
  of release 1.1 (``make pins-same``: the plan and all 256 pin lines match
  8d98e73).
- Each unit meets a third above its clocks out of context on every seed
  run. The lanes reach loop_clk 160.38, 157.48 and 155.47 MHz against 125
  with 19 multipliers and 10 EBRs each, and the dispatcher 138.89 to
  144.65. The manager reaches loop_clk 125.13, 125.13 and 125.23 and
  sram_clk 206.65 to 234.96 against 125 and 200. The DAC unit reaches
  dac_sclk 184.23 to 198.26 against 166 on four seeds, the shot link
  shot_sclk 181.95 to 187.58 against 166.7, and the interferometer receiver
  ifm_sclk 163.16 to 173.07 against 106.7. The control and capture units
  reach sys_clk 175.7 to 181.5 and 172.6 to 184.0 against 166.7. All but
  the DAC unit ran on seeds 1 to 3.
- The loop-level rate runs hold 90 M shots per second word for word at 2,
  3, 4 and 16 columns from the specification's smallest sizes (66, 30, 22
  and 22 shots with the manager) to 4,000 shots, and at 4 columns to 10,000
  shots, with and without trapezoid tables. The nominal mix runs at 96.0 M
  (runs/rate-15.md). 204 of 208 cases pass, and the four misses are the
  listed 15,000-shot case and its trapezoid variant.
- Full-length runs through the pins match the model word for word. Two
  whole 16-column stripes of the nominal mix run at 95.73 M shots per
  second, and the same stripes with trapezoid tables, and with trapezoid
  tables, drifting link and reference clocks and a moving stage, at 95.67
  to 95.70 M. A stripe fills the next-stripe ring to its 250,000 live
  pieces (also with trapezoid tables) and the next stripe drains it, and
  the case one piece over latches F_RING_OVERFLOW and blanks.
- The CI cases cover 94.8% of the RTL's lines (3,815 of 4,026). The netlist
  smoke test passes top_interior and top_trap_corner on the synthesized
  netlist with the testbench's settings and fails on one changed expected
  word. The netlist that the release packs, with its production parameters,
  passes top_interior through the PHY reset of 2^21 sys_clk cycles
  (16,824 µs simulated in 2,822 s). The four-state Icarus run shows no
  unknown control output after reset. Every planted fault of the control,
  dispatcher and DAC mutant tables is caught.
- ``make equiv-retimed`` proves the retimed units equal to the logic they
  replaced: the apply stage, the shot link parser, the capture and control
  registers, the manager's segment-1 copies (queues cut to 8 and 16
  entries, copies tied), the predictor's registered take-over, and the
  dispatch tracker and fetch side by side with their predecessors.
- The committed seed's bitstream packs (1,475,426 bytes, SHA-256
  07b9c6b9...e54ac80b). ``make flash`` put it in both regions of the 16 MB
  flash image, as a new board carries it, and compared each slot with it.
  flow/flash/golden.txt records this commit, the checksum and the tool
  versions, so every later ``make flash`` rebuilds the golden bitstream from
  f9b4e0f with seed 1 and refuses it unless the checksum matches (row U4).
  The check word's bits above index and bank are the table format number, 0
  for releases 2.0 and 2.1 (row U5). VERSION reads 0x00020001.
- ``make test`` passes 58 of 58 in 606 s from a clean clone of the release
  commit with `.ci/run` and an empty HOME (*CI time*).
- Every port has its pin, bank and IO type from the Trellis package
  database, checked against the device rules (``make pins-check``), and
  every external interface has a timing budget with its assumed figures
  marked (doc/io_budgets.rst, *I/O checks 1* and *2*).
- Both Murphi models pass with the manager's protocol (the queue protocol
  at 11.3 M states, the pipeline at 8.2 M states and its table variant at
  1.0 M), and every seeded fault is found (*Pending-queue protocol models*).
  The models describe the protocol, not the manager's latest pipeline
  registers, and were not rerun for this release.
- The trapezoid terms of release 2.0 are unchanged (review rows T1, T3 and
  T4 covered, doc/specification.rst section Trapezoid terms), and so is the
  golden-image table check. A table word 10 or 11 that is not a
  sign-extended 13-bit term, a nonzero word 12 to 14, or a nonzero table
  format number raises F_TABLE_RESERVED and blanks the subfield.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

| Item | State and reason |
|---|---|
| Release rule | Met by release 2.3 (*Release run 13*, 3d7272f: committed seed 1 and seed 3; seed 4 misses osc_clk, and seed 2 had not finished routing). Met by release 2.2 (*Release run 12*, 29d526d: committed seed 1 and seed 3), with osc_clk at 178 MHz, and by release 2.1 (*Release run 8*, f9b4e0f: seeds 1, 3 and 4) against its targets, which had osc_clk at 155 MHz. The aim of every clock on all four seeds is not reached. In *Release run 12* seed 2 misses dac_sclk at 117.37 MHz on the predictor's accept flop into the synchronous reset of its phase register (7.66 ns of routing across the die) and osc_clk at 168.61 MHz on the boot confirm (next row), and seed 4 misses ifm_sclk at 78.67 MHz on the framer (Interferometer framer row). None of these three paths is cut. Earlier attempts at all four seeds, each from the reports of the run before: the framer and manager changes (*Full-size run 19*, four of four), the dispatcher cuts and serializer reset (*Full-size run 20*, two of four), the predictor's take-over and the dispatcher's hand-off register (*Full-size run 21* and *Release run 8*, three of four each), the UDP engine and flash updater cuts (*Full-size run 23*, three of four), and the cuts of the dispatcher fetch's poison register, the reorder fault and the start-ups' reset copies (*Full-size run 25*, 4b59c68, four of four, before the link state unit and the boot confirm). On the release 2.2 line *Release run 9* (080d514) missed sys_clk on the link state read strobe, and after the read multiplexer was split per link, the apply stage's blanking took kept flag copies and the dispatcher's last-column compare moved a cycle earlier (50611f1, 3001d4e, 051b312), *Release run 10* (970ed68) met every clock but osc_clk on its finished seeds. |
| osc_clk at 178 MHz | OSCG runs from 132 to 178 MHz, and osc_clk is timed at 178 MHz since 952afcf, with every crossing into it bounded by 5.62 ns. Release 2.3 meets it under the release rule: *Release run 13* (3d7272f) gives 207.81 MHz on the committed seed 1, 240.85 on seed 3 and 166.94 on seed 4. Release 2.2 meets it under the release rule: *Release run 12* (29d526d) gives 183.76 MHz on the committed seed 1, 213.95 and 208.99 on seeds 3 and 4, and 168.61 on seed 2. The golden image, release 2.1 (f9b4e0f), does not meet it on its committed seed: *Release run 8* gives 174.55 MHz on seed 1, 152.65 and 172.98 on seeds 2 and 4, and only seed 3 meets it (178.35); its record stays, because the golden checksum fixes that bitstream. The attempts, each placed: a power-up hold and reset synchronizer per oscillator group and registered step-end flags (303e3e7, f158b6c; *Release run 10*, 154.01 to 174.06 MHz, limited in the gearing start-ups, whose control registers were loaded from a binary next state and its decode in one cycle); a one-hot start-up state with each control register loaded like the state flop it follows (0272964; *Release run 11*, 188.32 on seed 1, 173.31 and 172.41 on seeds 2 and 4 on a separate ready register placed 70 columns from the sequence); ready as the RUNNING state flop itself (73b52cc; *Release run 12*, above). Loading the controls from the state a cycle late (cdaa5b2, ccaa79f) changed the lock-drop behaviour in ``make test`` and was taken back unplaced (4ee0e73). In *Release run 12* no gearing start-up limits osc_clk; seeds 1 and 2 are limited by the boot confirm's timer enable (``!confirmed_osc && !timed_out`` in rtl/control/boot_confirm.sv), one LUT that drives the 37-bit timer and both flags' enables, placed with the timer 29 columns from the flags, so each flag's enable goes there and back (5.93 ns, 5.18 of them routing, on seed 2). The same path misses on seed 4 of *Release run 13* (166.94 MHz, 5.99 ns, 5.24 of them routing). Giving the flags an enable of their own beside them is the cut that suggests itself; it was not made or placed. |
| Interferometer framer | ifm_sclk is met on every seed of *Release run 5* (83.42 to 95.63 MHz), but seed 2 of *Full-size run 16* (de0935c) missed it at 73.67 MHz on the framer's path from the input cells through the sync compare into the frame register's synchronous reset, which synthesis had shared with the strobes placed beside the crossing at the far side of the die (11.89 ns of routing). A framer that registers the sync compares with the beat and shifts in the first beat without a zero fill reaches 172.71, 163.16 and 173.07 MHz out of context on seeds 1 to 3 (against 161.68, 155.01 and 154.37); it is not in release 2.0 and is in release 2.1. With it the full design meets ifm_sclk at 94.22 to 104.13 MHz on all four seeds of *Full-size run 17*. *Release run 12* (29d526d) misses ifm_sclk on seed 4 at 78.67 MHz, and seed 1 reaches 83.97, on the CRC compare, which runs from the input cells through the offset multiplexer and the compare into the enable of ``sequence_known`` and ``expected_sequence``: the framer is placed toward the predictor, 39 to 92 columns from the interferometer's pins in column 0, and the first hop from the input cell takes 2.97 to 4.77 ns (10.15 to 10.95 ns of routing in all). In *Release run 13* (3d7272f) ifm_sclk is met on the three finished seeds, at 94.74 MHz on seed 1, limited by the CRC compare (8.80 ns of routing), and 82.21 on seed 4, where the sync compare from an input cell into the frame register's enable takes 10.94 ns of routing. Seed 3 reaches 92.24. Registering the beat out of the input cells before the compare would shorten it; it was not made. |
| Manager size | Manager and SRAM controller: about 16,900 LUT sites and 49 EBRs against the 4,500 and 14 of the unit table (*Full-size run 16*), because of the on-chip next-row buffers and read-ahead. The estimates are not targets. In the placement the manager spreads over half the die. |
| Unit OOC seeds | ``make links-ooc``, ``make lane-ooc``, ``make dispatch-ooc``, ``make control-ooc`` and ``make pending-ooc`` place on seeds 1 to 3, and ``make dac-ooc`` on seeds 1 to 4, and every unit meets its targets on every seed in *Release run 8*. The manager's loop_clk has the least to spare, 125.13 to 125.23 MHz against 125. Seed 3 of the control unit missed sram_clk at 193.8 MHz out of context on 585fbf9 (runs/control-ooc.md) and reaches 256.1 in *Release run 8*, from a different placement of the same SRAM fault crossing. The control unit, rerun on the sources of b7590d4, reaches sys_clk 176.9, 180.3 and 181.3 MHz on seeds 1 to 3 (*Control and capture out of context, run 2*).  ``make osc-ooc`` places all osc_clk logic together on seeds 1 to 3 against 237.3 MHz and reaches 285.8, 293.1 and 291.5 MHz in *Release run 12*. Its windows keep each unit's registers together, while in the full design the boot confirm's timer enable is placed 29 columns from its flags, so it does not predict the full-size osc_clk figure. |
| New assertions | All four are reached and each fails on a plant. ``tb-control-eth`` (PHY reset of 16 cycles) offers a request's first byte to the engine 30 cycles after a sys_clk reset, and an engine reset stretched to 64 cycles fails it (``planted-engine_reset_stretch``). With the production PHY reset the condition cannot occur. The same bench fills the reply FIFO to 2,029 of 2,048 bytes behind a transmitter stopped by force. ``tx_open`` alone holds the engine short of full, so the full-FIFO assertion fires only with both flags held high (``planted-reply_fill_ignored``). ``tx_room``'s age is still not proven; two simulation checks (fill count against the FIFO's level, room for the largest reply at each reply's first byte) check its effect. |
| Reorder fault | ``make dac-smoke`` drives three bad turns (a SHOT opening, an end-marker opening, an IDLE-kind word in a turn), each of which raises F_REORDER and blanks the bad word and every later one, and checks the apply stage's input: no IDLE-kind word, and one BLANK word for the IDLE bad turn. A reorder unit that passes the IDLE word on unchanged fails it (DAC mutant row ``idle_passed``, in ``make full``). |
| Retimed logic | ``make equiv-retimed`` proves six units equal by name pairing to what they replaced, from five cycles of agreement on (one for the manager and the predictor's take-over), so the cycles right after configuration are outside the proof, and the apply stage's multipliers enter as behavioural models. The manager is proven with its on-chip queues cut to 8 and 16 entries and its segment-1 copies tied to the signals they copy. The dispatch tracker and fetch are proven side by side from the all-zero state, the tracker under one assumption on its inputs. The predictor's take-over (5cfa235) proves against 8af5a83. Not proven are the predictor's change of 2fa7815 against 92daa56, whose accept and phase load a cycle later (a miter under ``abc pdr`` was still open after 15 minutes), the framer of 2fa7815, which differs in reset by design, and, without condition, the manager's rework of release 1.1. *Equivalence run 1* proves each commit of that rework (a9453a6, 4751b9a, b59b6f1, 085f649) and the release 2.1 manager against release 1.0's (9e9a6b3, 26,807 pairs) on the reduced manager, with each register copy paired with a wire that states what it copies. Two of these proofs, the release 2.1 manager's among them, rest on the property that no SRAM answer meets the response FIFO's late full flag (``pending_answer_room``), which *Equivalence run 2* proves by k-induction with a count of the answers owed written as lemmas, on the reduced manager with both clocks stepping together and the SRAM answering seven cycles after each grant. No proof found a fault in the release 2.1 manager, so the golden record stays. The fetch's poison register (``dispatch_fetch_poison``) is proven side by side with 8e06d0d. The predictor's 2fa7815 change and the framer were compared in scratch simulations only, with 0 differences over 2 M and 1.5 M cycles for the predictor and framer (runs/links-ooc.md) and in 110 runs with resets and job flushes for the manager (runs/pending-ooc.md). The bank write-address assertion is reached by the tb-pending run ``row_refill`` and fails there with ``planted-bank_write_place``. The response FIFO's full-flag assertion cannot fire in the manager (at most 16 reads out, at most 3 entries seen, doc/verification.rst), and ``tb-common`` reaches it. The close-and-reassign case never shows a lane given the next row's subfield in the cycle after it closes, because the dispatcher frees a lane only after the manager's closed acknowledge (8 loop_clk cycles at the least in ten generated cases), so it runs the nearest sequence the design allows. |
| Drift in release 1.1's CI | The board models of release 1.1 rounded every clock period to a whole picosecond, so the offsets that its CI cases set never reached the pins, and the delay-line model passed bits late once a tap exceeded the bit period. Both were fixed for release 2.0 (*Top-level long runs, run 4*), where every release 1.1 case passes with its clocks measured at the set offsets; the release 1.1 commit itself was not run with the fixed models. |
| Routing time | A seed takes 32 to 273 minutes to route with router1 on this machine (2,419 to 6,406 s in *Release run 2*, 3,342 to 9,704 s in *Release run 12*, and 9,133 to 16,390 s on the three finished seeds of *Release run 13*, whose seed 2 was unfinished after 16,245 s, with `make test` and `.ci/run` beside it); router2 did not converge on this design (*Full-size run 6*). |
| Largest size | ``rate_full_dense_4col_15000`` and its trapezoid variant expect 90 M at 15,000 shots, above the specification's largest size with the manager (11,010 at four columns), and reach 86.6 M. Listed as ``rate-runs`` in tests/known_misses.tsv. |
| Smallest sizes | The manager holds 90 M from 66 and 30 shots at two and three columns where the ideal one holds 64 and 29, because a segment's first piece comes three cycles after its request; the request buffer added for loop_clk costs up to 1.1 M shots per second at the smallest sizes (*Loop-level rate runs, run 12*), and the derivation's coupling term was measured before it (doc/specification.rst). |
| Read-to-write overlap | The SRAM's and our drivers can overlap by up to 0.27 ns when a write directly follows a read (tCHZ assumed); no data is lost. |
| Assumed I/O figures | The budgets use assumed part, board and tap figures, marked in doc/io_budgets.rst; nextpnr gives 0 ps for clock trees and pad delays and has no arc from pad to input register. |
| Floorplan | nextpnr never moves a placed cluster, and on the ECP5 every LUT with its flip-flops and every carry chain is a cluster, so a confined lane can find its window already filled by other logic and the placers search without end (*Floorplan run 2*, from the nextpnr source and a small case, which places once every block has a disjoint region). Binding the lanes' hard blocks to sites works but costs 16 MHz of loop_clk (*Floorplan run 1*), and binding the manager's RAMs costs 2 (*Floorplan run 3*), so the released flow places without a floorplan; doc/floorplan.rst shows the placement as routed. The handshakes between the loop units are now registered, which was the condition for trying the floorplan again, and it has not been tried since. flow/floorplan.py and flow/region_check.py stay in the tree outside the build and CI; they run at c9657f8 (*Floorplan run 3*) and were not run on later netlists, whose cell names may differ. |
| Netlist smoke test | ``make tb-top-netlist`` runs ``top_interior`` and ``top_trap_corner`` on a netlist synthesized with the testbench's link training and PHY reset settings. ``make tb-top-netlist-production`` runs ``top_interior`` on the netlist the release packs, with the production settings, waits out the 2^21-cycle PHY reset and checks its length (*Release run 8*: pass, 16.8 ms simulated in 2,822 s). Only that case runs on the production netlist, beside a planted copy with one expected word changed that must fail on that word alone (it did in *Release run 9*), and its build compiles at -O1 to keep it under an hour. Both runs are two-state and without delays. |
| Long runs | The nominal mix leaves the SRAM almost idle with this manager, so only the ring cases load it. |
| Reference drift | The PLL model follows the reference with a 16-period frequency window and its own phase term (about 1 MHz). These are the project's choice, not PLL_LR's loop figures, and no jitter beyond picosecond rounding is modelled. Every case checks each PLL output against ref_clk per 4.096 µs window (1 ppm) and against ``ref_ppm`` over the run (*Top-level long runs, run 5*). The PLL outputs now hold a fixed phase to one another, so crossings between them no longer slip, and only the link clocks drift against them. The netlist runs have not been made with this check. |
| Boot confirm | The boot time-out (106.8e9 osc_clk cycles, 10.0 to 13.5 minutes over the oscillator's assumed range) rests on a host budget of 5 minutes from power-on to the confirm, which is an assumption of this design, not a customer figure. A field update reaches a new release through the golden image and the second copy, so it takes two reconfigurations, and an unreachable release loaded from the copy falls back only after two time-outs. The device following a boot address is not simulated. A key written after the time-out is not tested, and the late edge of the time-out is shown only against a counter that never expires. |
| Link state registers | The cases assume that every training pass succeeds, bound a shot slip's frame errors to 4 to 6 and STAGE_AGE to 1 µs of slack, count IFM_SAMPLES at the receiver's crossing input, and stop the DAC clock by forcing the start-up's hold. The first BLANK word after an interferometer reset is blanked by F_IFM_RESET as well, so the case cannot tell the age check from it, and the age saturating after a long stop is not simulated. A count event that meets a clear lands on one side of it, not in a fixed cycle. The link plants and the release 2.1 register bench need a whole-design build or the history and run in the full set only. |
| Loop reset alone | A reset of loop_clk alone lets answers of SRAM reads still in flight enter the manager's response FIFOs after they leave reset, so the next job takes an answer from before the reset or stops fetching tables (``tb-pending-stale``, a listed known miss). The release 2.1 manager has the same behaviour. On the board the loop reset never comes without the sram_clk reset, which empties the SRAM side, so only a testbench reaches it. Not fixed in this line. |
| PLL drop phase | A probe that loaded the gearing start-ups' ready a cycle late (not kept) moved every later event of ``top_u1_pll_drop_bit3`` by one sys_clk cycle, and the case then stalled after its recovery with 89 of 194 words: the manager's table request FIFO came out of the loss of lock with its write side out of reset while its read side still held the read pointer of before the drop (4), so the write side counted 29 entries in a 16-entry FIFO, the first table fetch of the new job never reached the SRAM and no word left. The shipped start-up passes the case, also with the lock released 0 to 15 ns later in steps of 1 ns (a scratch testbench change, which moves the relock over two or three ref_clk edges only). The manager's crossing FIFOs take registered copies of the loop and SRAM domain resets (``reset_fanout``), which cannot follow a domain reset while the PLL outputs are stopped, and that is the likely cause; it was not worked out which relock phases reach it on a board, and nothing was mended. A job start and clear do not recover from it, and the beam stays off. Found in this line's simulations, with the ``Loop reset alone`` row above as its nearest relative. |
| Unit sizes | With the link state unit, capture and link state take 4,266 LUT sites against the 2,000 of the unit table, and the control unit 4,650 against 4,500 (*Full-size run 24*, *Control and capture out of context, run 2*). The estimates are not targets. |
| Protocol model size | The queue model runs at two forwarded pieces per job, and the pipeline model's host-write variant at two ring pieces, to stay under five minutes (doc/protocol.rst). |
| MDIO writes | The host can cut itself off through MDIO, for example by setting the PHY's power-down, isolate or loopback bit. CONTROL[3] cannot undo it, because its write must come through the PHY, and only ``board_reset_n`` or a loss of lock (each followed by the 2^21-cycle PHY reset) brings the board back. The MDIO master does not guard those bits. Found by reading the design, not tested. |
| Sender after a job start | The shot FIFO's job start flush ends within 0.5 µs of the CONTROL write (181 ns measured in ``dispatch-fifo`` without metastability, plus a margin worked out by hand). The specification therefore requires the sender to be idle at the job start and to send the next job's first packet no earlier than 1 µs after the write. That rule is this design's own, and no case sends a packet inside that 1 µs. |
| Clear right after a job start | When the host clears FAULT within about 40 ns of the job start, words that the job start pushes out of the apply pipeline can leave unblanked while the beam request is withdrawn, and F_BEAM_WITHDRAWN latches again. The beam-enable pattern is off then, so nothing is exposed. The job start cases clear 1 µs after the job start, and this sequence has no case. Seen on 11e04b4 while the job start cases were written, not mended. |
| Status LEDs while sys_clk is stopped | ``status_led`` comes from sys_clk registers, so while sys_clk is stopped, as when ``ref_clk`` stops and the PLL outputs stop with it in the PLL model, all four pins keep their levels from before the stop, bit [0] (PLL_LR locked) included, and change only once sys_clk runs again. The beam-enable pattern is stopped by the watchdog on osc_clk, so nothing is exposed, but a board LED can show lock during a loss of lock. Seen while ``top_reset_faults_ifm_lock`` was written, whose host waits for each pin to fall and rise again; not mended. |
| MDIO reset | A reset during the high phase of MDC cuts that pulse below 160 ns; documented, not tested. |
| Flash fallback | The device's own fallback to the golden image is cited from the Lattice dual-boot technical note, not from the sysCONFIG guide's section, and is not simulated. The installed ecpmulti needs an image after the golden one, so the update image is stored twice. Release 2.1 is the golden image, and a new board carries it in both regions. A later ``make flash`` refuses a golden rebuild whose SHA-256 differs from flow/flash/golden.txt, which a tool upgrade can cause, and no bitstream is committed, so the recorded yosys, nextpnr-ecp5 and ecppack must stay installable. The first rebuild of the golden bitstream from f9b4e0f (*Golden rebuild 1*) gave the recorded SHA-256 with the same tools. |
| I/O bit order | The IDDRX2F and ODDRX2F bit order is taken from the project's models and partly sourced; the first board must confirm it. |
| Header fault pulse | A loop reset in the cycle after a bad header suppresses its F_HEADER pulse; the loop reset latches a fault of its own, so the beam still blanks. |
| async_fifo read data | The read register reloads whenever it is free, so it holds stale or unwritten data while ``rd_valid`` is low; every user reads it only when valid. |
| Cut word on a lock loss | A loss of PLL lock can cut the word in the serializers, which the specification allows and the receiver rules drop (doc/dac_link.rst, section Cut words). The tail of the cut word no longer leaves after the restart, because the DDR cell reset and the cleared beat register start the pairs with zeros. With the PLL outputs frozen, the pins hold their last level for up to 19 oscillator cycles (144 ns) before the cell reset drives them low. |
| Serializer model replay | The ODDRX2F and IDDRX2F models clear on RST, and every stop of an edge clock resets its DDR cells and the DAC's feeding registers before the clock restarts, so no replay reaches the pins in simulation (``gearing_smoke``, the top_u1 cases). The silicon's behaviour after a stop is not known, and the design no longer depends on it; the first board must confirm the reset behaviour. The specification cites the GDDR synchronization sequence of the ECP5 high-speed I/O technical note by its title and a description of the section, because the section heading could not be looked up here. |
| DAC receiver check | The top-level testbench clears a lost alignment after 16 IDLE words at the receiver's alignment, not 16 in a row; it can fail a good run but not pass a bad one. |
| Segment-3 reader state | The manager's per-lane request mask is built from ``queue_busy`` a cycle old, which matches the original formula only because no two open subfields share a left-neighbour tag; this is argued in the RTL and checked by a simulation assertion in every run, not proven. Its ring-offset flag is computed with the column count at each step, so a change of ``cfg.columns`` within a job would step differently; a job start clears the tables. |
| Trapezoid terms | The stitching tolerance (a quarter of a grid unit per edge) is this project's choice, and with it the terms are useful only for small shots on large tiles (\|T\| at most 4 for 4,062-unit shots at L = 4,095). The gains are evaluated at each piece's origin; evaluating them at its middle would halve the error and was not done. The budget's rounding share was derived by hand, not proven. |
