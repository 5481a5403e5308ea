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
| `make test` | lint, unit testbenches, model tests, loop and top-level testbenches, the four-state run, planted faults, the document check, synthesis and packing |
| `make release` | every full-size result side by side from a clean checkout: the four seeds, out-of-context timing of each unit, rate runs, long top-level runs, coverage, the netlist smoke test, the four-state run, mutant runs, and the bitstream and flash image of the committed seed |
| `make full` | the same targets one after another |
| `make seeds` | full-size place and route on the committed seed and three others side by side, with the release rule |
| `make model` | the two Murphi models with rumur (Debian package `rumur`), outside CI |
| `make long-runs` | full-length top-level runs through the pins with measured rates |
| `make full-top` | bitstream of the committed seed once it meets every clock |
| `make flash` | the field flash image: the golden region from release 1.1, rebuilt from its commit with its committed seed, and the update region from this checkout, each slot compared with its source |

The full-size targets draw placement pictures with Pillow (`python3 -m pip
install pillow`), and a missing Pillow fails them.

Make `build` a link to a folder under /var/cache by hand before running;
it is not committed, and every stage reruns when the content of its inputs
changes.

## Status

Release 1.1 is commit 8d98e73, tagged ``release-1.1`` and built by `make
release` from a clean checkout into an empty build folder with an empty
HOME (*Release run 4*). Its committed seed 1 and seeds 2 and 3 meet every
clock, hold too, which is the release rule, every listed crossing is within
its bound on every seed, and every other release result passes except the
listed rate case above the specification's largest size. It is the first
image fit for a board's golden region: it refuses any table entry with a
nonzero reserved bit. Release 1.0 (8f19d14, *Release run 1*) missed
loop_clk on every seed. Every figure below names the run that made it.

What release 1.1 meets (*Release run 4* unless named otherwise):

- Every unit of the architecture exists in RTL at full width: the 16-pair
  shot link receiver, the interferometer receiver and predictor, the
  dispatcher, four lanes, the pending-fragment manager and ZBT controller,
  the reorder, apply and DAC link unit, the control unit with the MDIO
  master and flash updater, and the capture unit. The release synthesizes
  to 41,054 LUT4 counting two per CCU2C, 39,763 flip-flops, 145 of 208 EBRs
  and 76 of 156 multipliers, with one PLL and 128 I/O.
- Seeds 1 (committed), 2 and 3 meet every clock, hold too:

  | Seed | loop_clk | sram_core_clk | sys_clk | shot_sclk | dac_sclk | ifm_sclk | rgmii_rxc | osc_clk |
  |---|---|---|---|---|---|---|---|---|
  | target | 93.75 | 150 | 125 | 125 | 125 | 80 | 125 | 155 |
  | 1 | 104.85 | 177.97 | 140.59 | 152.21 | 149.99 | 96.84 | 164.61 | 282.73 |
  | 2 | 96.45 | 163.03 | 144.30 | 158.23 | 149.34 | 103.42 | 163.80 | 234.63 |
  | 3 | 94.83 | 180.38 | 143.62 | 154.80 | 146.07 | 82.62 | 157.41 | 259.40 |
  | 4 | 105.98 | 176.58 | 139.12 | 149.93 | 109.83 | 80.50 | 159.21 | 256.48 |

  Seed 4 misses dac_sclk (known issues). The DAC edge clock runs from
  CLKOP on its dedicated route.
- Every listed clock crossing (57 rows) is found and within its bound in
  the routed delays on all four seeds, and the SRAM read capture check finds
  every data pin in its I/O cell with 0.30 ns of setup and 1.07 ns of hold
  margin (assumed part figures).
- Each unit meets a third above its clocks out of context on its committed
  seed: the manager at loop_clk 130.67, 138.12 and 128.97 MHz against 125
  and sram_clk 235.79, 229.83 and 235.74 against 200 on seeds 1 to 3, the
  DAC unit at dac_sclk 188.96 to 196.73 against 166 on all four seeds, the
  lanes at 156.59 to 161.34 against 125, the dispatcher at 139.53 to
  144.32, the shot link at 176.18 on shot_sclk against 166.7, the
  interferometer receiver at 161.68 on ifm_sclk against 106.7, and the
  control unit at 170.8 to 176.0 on sys_clk against 166.7 on three seeds
  (the capture unit misses on seed 3, listed).
- The loop-level rate runs hold 90 M shots per second word for word at 2,
  3, 4 and 16 columns from the specification's smallest sizes (66, 30, 22
  and 22 shots with the manager) to 4,000 shots, and at 4 columns to 10,000
  shots (91.0 M); the nominal mix runs at 96.5 M. 102 of 104 cases pass.
- Full-length runs through the pins match the model word for word: two
  whole 16-column stripes of the nominal mix at 95.73 M shots per second,
  a stripe that fills the next-stripe ring to its 250,000 live pieces and
  the stripe that drains it, and the case one piece over, which latches
  F_RING_OVERFLOW and blanks.
- The CI cases cover 94.0% of the RTL's lines (3,629 of 3,861). The netlist
  smoke test passes top_interior on the synthesized netlist and fails on one
  changed expected word; the four-state Icarus run shows no unknown control
  output after reset. Every planted fault of the control, dispatcher and DAC
  mutant tables is caught.
- The bitstream of the committed seed packs (1,441,340 bytes) and ``make
  release`` builds the 16 MB golden and update flash image from it with
  ecpmulti. Neither file is committed.
- ``make test`` passes 47 of 47 in 548 s from a clean clone of the release
  commit with an empty HOME, beside the release's seeds (*CI time*).
- The golden-image table check: a nonzero bit in table words 10 to 14 or in
  the check word above index and bank raises F_TABLE_RESERVED and blanks
  the subfield (top_table_reserved_word, top_table_reserved_check, the
  planted fault table_reserved_check; review row T2). VERSION reads
  0x00010001.
- A beam request withdrawn while a job has words to send latches
  F_BEAM_WITHDRAWN, and one withdrawn between jobs latches nothing
  (top_beam_withdrawn_job, top_beam_withdrawn_idle).
- Every port has its pin, bank and IO type from the Trellis package
  database, checked against the device rules (``make pins-check``), and
  every external interface has a timing budget with its assumed figures
  marked (doc/io_budgets.rst, *I/O checks 1* and *2*).
- Both Murphi models pass with the manager's protocol (the queue protocol
  at 11.3 M states, the pipeline at 8.2 M states and its table variant at
  1.0 M), and every seeded fault is found (*Pending-queue protocol
  models*). They were not run again after the manager's latest rework,
  which keeps its ports cycle for cycle.

### Release 2.0 on this line

Release 2.0 is under way on this line (since the release 1.1 commit) and
is not made. VERSION reads 0x00020000. What it has, each with its run:

- The specification's section Trapezoid terms gives the transform with
  per-subfield terms ``txy`` and ``tyx`` (signed 13 bits at 2^-28 per square
  grid unit, a sixteenth of a grid unit at the corner of a 4,095-unit tile),
  the local gains formed at each piece's origin with their exact rounding,
  the stitching error |txy|·(|x| + w)·h and |tyx|·(|y| + h)·w with a
  quarter-unit tolerance and the coefficient and shot-size limits it gives,
  one margin budget at edges with no later neighbor, the cut's tolerance
  with the base reciprocals, and the host's steps after a reconfiguration.
  Review rows T1, T3 and T4 are in doc/design_review.rst.
- The bit-exact model, the case generator (``fsc_gen --trapezoid``) and
  the model test ``seam_bound``, which measures the seam error of every
  trapezoid case against the bound and fails on the review's T1 case
  against the plan's old bound. The model gives identical output to the
  release 1.1 model on every case without terms.
- The lane forms the local gains one stage ahead of the gain multipliers,
  ``txy·y`` on one added multiplier and ``tyx·x`` in carry chains in the
  fabric, with the cut product unchanged and no added latency. Against the
  release 1.1 lane with the same synthesis settings it has 8.9% more logic
  cells (2,826 against 2,594), 5.9% more flip-flops, 10 EBRs and 19
  multipliers, and meets 125 MHz out of context at 155.47 to 160.38 MHz on
  three seeds (*Lane trapezoid terms*). The lane testbench checks 1.41 M
  random pieces and shots with trapezoid tables in CI against the model.
- Seven top-level trapezoid cases in CI (corner shots with five pieces and
  differing neighbor terms, next-stripe pieces at 16 columns, a bank switch
  to a table with terms, the margin budget inside and over on both
  neighborless soft edges, and the largest coefficients at the largest
  ``L``). The self-checking top-level testbench drives the real pins
  with drifting serial senders, ZBT, PHY and SPI flash models and a serial
  DAC receiver, and its 41 CI cases pass; ``make test`` passes 49 of 49
  on commit 9f3fec5, every release 1.1 case unchanged.
- Rate runs with trapezoid tables at 2, 3, 4 and 16 columns hold as the
  release 1.1 mixes do, from the same smallest sizes (66, 30, 22 and 22
  shots), and the release 1.1 rate and long runs give identical output on
  this line (*Loop-level rate runs, run 13*). The six long runs pass word
  for word (*Top-level long runs, run 4*), among them two 16-column stripes
  with trapezoid tables at 95.92 and 95.65 M shots per second, a ring fill
  with trapezoid tables, and a run with the link clocks drifting and a
  moving stage.
- The board models now keep each clock edge's exact time, so the offsets
  of the CI cases reach the pins (top_interior measures +100.0, -99.6 and
  +30.0 ppm on its shot, interferometer and reference clocks), and a case
  fails when its clocks do not show the offset it sets. Before this, every
  CI case ran its clocks at their exact frequency except one, so the CI runs
  of release 1.1 had no effective drift; release 1.1's RTL outside the lane
  and the fetch is unchanged on this line, and every release 1.1 case passes
  here with the drift. The delay-line models also passed bits late under
  Verilator once a tap exceeded the bit period, which made the shot link
  lose lock at a 1,999 ps bit period in run 3 (*Top-level long runs, run
  4*).
- ``make flash`` builds the golden region from the release 1.1 commit with
  its committed seed in a clone of this repository, and the update region
  from this line's committed seed, and unpacks each slot to compare it with
  its source. It has not been run end to end.

Not yet done for release 2.0: full-size closure of this line on the same
pinout (no full-size run of it yet), the pin-plan diff against release
1.1, coverage, the netlist smoke test on a trapezoid case and the
four-state run on the 2.0 image, a complete ``make flash``, and ``make
release``.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

| Item | State and reason |
|---|---|
| Release rule | Met by release 1.1 (*Release run 4*): the committed seed 1 and seeds 2 and 3 meet every clock. Seed 4 misses dac_sclk at 109.83 MHz on the apply stage's age flag ``soon_7``, whose register sits with the age chain beside the predictor at (62,9) and drives the output word at (119,85) over 5.86 ns of routing; registering the flag again by the output needs the flag a cycle earlier, not done. Seed 3 meets loop_clk by 1.1 MHz (the dispatcher fetch's reset and ``job_start`` LUT placed at (35,32), far from the tag RAM) and ifm_sclk by 2.6 MHz (the framer's sync compare spread over the die); both paths are read in *Release run 3* and not cut. Release 2.0 has not been placed at full size. |
| Manager size | Manager and SRAM controller: about 17,400 LUTs and 49 EBRs against the 4,500 and 14 of the unit table, because of the on-chip next-row buffers and read-ahead. The estimates are not targets. In the placement the manager spreads over half the die. |
| Shot link out of context | ``make links-ooc LINKS_SEED=2`` gives 142.23 MHz on shot_sclk against 166.69 for the shot link receiver with unchanged RTL (runs/links-ooc.md); the target runs seed 1 only by default. Not yet read. |
| New assertions | Of the simulation assertions added with the control unit's receive buffer and the capture unit's register stages, two were seen to fail on faults planted in scratch copies: the capture answer held while the engine samples it (an answer one cycle late fails top_capture_window and top_capture_full) and the spacing of capture accesses after a write (a trigger on every write fails top_capture_window). The other two were planted too and did not fire, because no test reaches their condition: an engine reset stretched to 64 cycles offered it no byte in tb_ethernet, top_reset_sys or the capture cases, and a ``tx_room`` held high never filled the transmit FIFO. ``tx_room``'s two-cycle age is argued, not proven. |
| Reorder fault | ``make dac-smoke`` now drives three bad turns (a SHOT opening, an end-marker opening, an IDLE-kind word in a turn), and each raises F_REORDER and blanks the bad word and every later one. A reorder unit that passed an IDLE-kind word on unchanged would not be seen, because the apply stage blanks every word that is not SHOT or SUBFIELD. The new checks are not rows of the DAC mutant table. |
| Retimed logic | Retimed or rebuilt logic was compared with what it replaced in scratch simulations only, not proven equal: the interferometer predictor and framer (0 differences over 2 M and 1.5 M cycles, runs/links-ooc.md) and the reworked manager (110 runs with resets and job flushes, 0 differences, runs/pending-ooc.md). Each retimed manager signal has a simulation assertion, but the bank write-address assertion only sees its fault when one column is written in two consecutive cycles, and the response FIFO's full-flag assertion cannot fire in normal use, because the read credits keep that FIFO short of full. |
| Capture unit out of context | ``make control-ooc`` passes on its committed seed, but the capture unit reaches 165.6 MHz on sys_clk against 166.7 on seed 3 (*Release run 4*); the complete design meets sys_clk on every seed (139.1 to 144.3 MHz). Not read. |
| Drift in release 1.1's CI | The board models of release 1.1 rounded every clock period to a whole picosecond, so the offsets that its CI cases set never reached the pins, and the delay-line model passed bits late once a tap exceeded the bit period. Both were fixed after the release on this line (*Top-level long runs, run 4*), where every release 1.1 case passes with its clocks measured at the set offsets; the release 1.1 commit itself was not run with the fixed models. |
| Routing time | A seed takes 32 to 107 minutes to route with router1 on this machine (2,419 to 6,406 s in *Release run 2*); router2 did not converge on this design (*Full-size run 6*). |
| Largest size | ``rate_full_dense_4col_15000`` expects 90 M at 15,000 shots, above the specification's largest size with the manager (11,010 at four columns), and reaches 86.6 M. Listed as ``rate-runs`` in tests/known_misses.tsv. |
| Smallest sizes | The manager holds 90 M from 66 and 30 shots at two and three columns where the ideal one holds 64 and 29, because a segment's first piece comes three cycles after its request; the request buffer added for loop_clk costs up to 1.1 M shots per second at the smallest sizes (*Loop-level rate runs, run 12*), and the derivation's coupling term was measured before it (doc/specification.rst). |
| Read-to-write overlap | The SRAM's and our drivers can overlap by up to 0.27 ns when a write directly follows a read (tCHZ assumed); no data is lost. |
| Assumed I/O figures | The budgets use assumed part, board and tap figures, marked in doc/io_budgets.rst; nextpnr gives 0 ps for clock trees and pad delays and has no arc from pad to input register. |
| Floorplan | nextpnr never moves a placed cluster, and on the ECP5 every LUT with its flip-flops and every carry chain is a cluster, so a confined lane can find its window already filled by other logic and the placers search without end (*Floorplan run 2*, from the nextpnr source and a small case, which places once every block has a disjoint region). Binding the lanes' hard blocks to sites works but costs 16 MHz of loop_clk (*Floorplan run 1*), and binding the manager's RAMs costs 2 (*Floorplan run 3*), so the released flow places without a floorplan; doc/floorplan.rst shows the placement as routed. The handshakes between the loop units are now registered, which was the condition for trying the floorplan again, and it has not been tried since. |
| Netlist smoke test | The netlist is synthesized with the testbench's link training and PHY reset settings, because the production PHY reset outlasts the host model's polling; the production-parameter netlist is not simulated. The run is two-state and without delays, and only ``top_interior`` runs on it. |
| Long runs | The nominal mix leaves the SRAM almost idle with this manager, so only the ring cases load it. |
| Reference drift | The PLL model measures one reference period at lock and then runs free, so the device clocks do not follow `ref_ppm` or its wander; only the link clocks drift against them (*Top-level long runs, run 4*). |
| Protocol model size | The queue model runs at two forwarded pieces per job, and the pipeline model's host-write variant at two ring pieces, to stay under five minutes (doc/protocol.rst). |
| MDIO reset | A reset during the high phase of MDC cuts that pulse below 160 ns; documented, not tested. |
| Flash fallback | The device's own fallback to the golden image is cited from the Lattice dual-boot technical note, not from the sysCONFIG guide's section, and is not simulated. The installed ecpmulti needs an image after the golden one, so the update image is stored twice. |
| I/O bit order | The IDDRX2F and ODDRX2F bit order is taken from the project's models and partly sourced; the first board must confirm it. |
| Header fault pulse | A loop reset in the cycle after a bad header suppresses its F_HEADER pulse; the loop reset latches a fault of its own, so the beam still blanks. |
| async_fifo read data | The read register reloads whenever it is free, so it holds stale or unwritten data while ``rd_valid`` is low; every user reads it only when valid. |
| Cut word on a lock loss | A loss of PLL lock with the clocks still running stops ``dac_eclk`` 16 to 20 ns later, and can cut the word in the serializers, which the specification allows and the receiver rules drop (doc/dac_link.rst, section Cut words). Holding the stop until the DAC reset has run four cycles would make the case cut-free; not done. |
| Serializer model replay | The ODDRX2F simulation model sends the interrupted half nibble again when its clock returns, which shifts the words after a stop by two bit times and puts one 4 ns pulse on ``beam_enable_p``; the silicon's behaviour is not known. |
| DAC receiver check | The top-level testbench clears a lost alignment after 16 IDLE words at the receiver's alignment, not 16 in a row; it can fail a good run but not pass a bad one. |
| Segment-3 reader state | The manager's per-lane request mask is built from ``queue_busy`` a cycle old, which matches the original formula only because no two open subfields share a left-neighbour tag; this is argued in the RTL and checked by a simulation assertion in every run, not proven. Its ring-offset flag is computed with the column count at each step, so a change of ``cfg.columns`` within a job would step differently; a job start clears the tables. |
| Trapezoid release | Release 2.0 is not made. Its specification, model, lane, fetch, top-level cases, rate runs and long runs are on this line (Status). Not done: full-size closure on the same pinout with the pin-plan diff, coverage, the netlist smoke test on a trapezoid case and the four-state run on the 2.0 image, a complete ``make flash`` run, and ``make release``. The stitching tolerance (a quarter of a grid unit per edge) is this project's choice, and with it the terms are useful only for small shots on large tiles (|T| at most 4 for 4,062-unit shots at L = 4,095). The budget's rounding share was derived by hand, not proven. |
