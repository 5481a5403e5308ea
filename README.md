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
| `make full-top`, `make flash` | bitstream of the committed seed once it meets every clock, and the golden and update flash image from it |

The full-size targets draw placement pictures with Pillow (`python3 -m pip
install pillow`), and a missing Pillow fails them.

Make `build` a link to a folder under /var/cache by hand before running;
it is not committed, and every stage reruns when the content of its inputs
changes.

## Status

Release 1.0 is commit 8f19d14, tagged ``release-1.0`` and built by `make
release` from a clean checkout (*Release run 1*); it missed loop_clk on
every seed. Since then the handshakes between the loop units are
registered, and *Full-size run 13* (commit 5aef8eb, `make seeds`) met
every clock on the committed seed and on seed 2, hold too, which is the
release rule. *Release run 2* (`make release` from a clean checkout of
1d771c9, with the fixes that runs 12 and 13 pointed at) meets every clock
on seeds 2 and 3 and misses dac_sclk and sys_clk on seed 4, and its committed seed 1 misses
sys_clk at 122.84 MHz, 0.14 ns short. Its
routed crossing check also found a path that the clock plan did not list,
so it did not make a release (the row was added in 311944a, and the same
routed seeds pass the check with it). Release 1.1 is not made yet. Since
1d771c9 the apply stage's ``advance`` is registered a cycle ahead, the
fetch refuses tables with nonzero reserved bits (the golden-image check),
VERSION reads 1.1, and a beam request withdrawn in a job latches
F_BEAM_WITHDRAWN. *Full-size run 14* (commit 8a8ab34, `make seeds`) meets
dac_sclk on all four seeds and every clock on seed 3, while sys_clk misses
on seeds 1, 2 and 4 and ifm_sclk on seed 4 (known issues below). Every
figure below names the run that made it.

What is met:

- Every unit of the architecture exists in RTL at full width: the 16-pair
  shot link receiver, the interferometer receiver and predictor, the
  dispatcher, four lanes, the pending-fragment manager and ZBT controller,
  the reorder, apply and DAC link unit, the control unit with the MDIO
  master and flash updater, and the capture unit. Commit 1d771c9 synthesizes
  to 41,146 LUT4 counting two per CCU2C, 39,701 flip-flops, 145 of 208 EBRs
  and 76 of 156 multipliers, with one PLL and 128 I/O (*Release run 2*).
- loop_clk is met on every seed of every run since the handshakes between
  the loop units were registered: 95.76 to 105.16 MHz on the eight seeds of
  *Full-size runs 12* and *13*, and 97.09 to 106.85 MHz on the four seeds of
  *Release run 2*, against 93.75.
- Every clock is met, hold too, on seeds 2 and 3 of *Release run 2*:
  sram_core_clk 168.66 and 171.56, sys_clk 132.87 and 130.01, shot_sclk
  164.55 and 181.95, dac_sclk 139.12 and 142.05 (edge clock on its
  dedicated route), ifm_sclk 91.55 and 87.01, rgmii_rxc 157.01 and 156.76,
  osc_clk 277.70 and 213.04 MHz.
- The committed seed 1 of *Full-size run 13* (commit 5aef8eb) and its seed 2
  meet every clock, hold too, which is the release rule: loop_clk 102.1 and
  99.0, sram_core_clk 162.1 and 151.5, sys_clk 136.1 and 127.1, dac_sclk
  141.0 and 128.5 MHz.
- Every listed clock crossing is found and within its bound in the routed
  delays on every seed of runs 12 and 13 (56 rows), and on every seed of
  *Release run 2* with the row that 311944a adds. The SRAM read capture
  check finds every data pin in its I/O cell with 0.30 ns of setup and 1.07
  ns of hold margin (*Full-size run 13*, *Release run 2*).
- Each unit meets a third above its clocks out of context on the release
  commit except the manager and the DAC unit on seed 1 (listed below): shot
  link 173.04 MHz on shot_sclk against 166.7, interferometer receiver
  159.74 on ifm_sclk against 106.7, dispatcher 133.1 to 140.5, lanes 144.0
  to 153.4, and the DAC unit 145.8 to 152.8 on loop_clk against 125, control
  177.0 and 176.6 on sys_clk against 166.7 on two of three seeds
  (*Release run 2*).
- The manager meets both clocks out of context on seeds 1 to 3 (``make
  pending-ooc``, run 1 of runs/pending-ooc.md): loop_clk 130.67, 138.12 and
  128.97 MHz against 125, and sram_clk 235.79, 229.83 and 235.74 against
  200. Seed 3 has less than 4 MHz of margin, while netlist changes elsewhere
  in the unit have moved a seed by up to 10 MHz, and the reworked manager
  has not been placed in the complete design yet.
- sys_clk and ifm_sclk are met on all four seeds of *Full-size run 15*
  (commit 3da0082, ``make seeds``): sys_clk 134.6 to 140.0 and ifm_sclk 88.5
  to 100.9 MHz, after the UDP engine's receive head buffer, the capture
  unit's registered access and the interferometer's reset changes. Its
  committed seed 1 and seeds 2 and 4 meet every clock, hold too; seed 3
  missed sram_core_clk at 145.73 MHz on the SRAM controller's reset copy,
  which 1ab4252 splits.
- Every port has its pin, bank and IO type from the Trellis package
  database, checked against the device rules (``make pins-check``), and the
  DAC edge clock runs from CLKOP on its dedicated route.
- Every external interface has a timing budget with its assumed figures
  marked (doc/io_budgets.rst). The SRAM read data is captured on sram_clk
  in the data pins' own input registers (*I/O check 2*); the SRAM write,
  RGMII, interferometer, shot link, DAC link and SPI flash budgets hold
  with their assumed figures (*I/O check 1*).
- The loop-level rate runs hold 90 M shots per second word for word at 2,
  3, 4 and 16 columns from the specification's smallest sizes (66, 30, 22
  and 22 shots with the manager, 64 and 29 with the ideal one at 2 and 3
  columns) to 4,000 shots, and at 4 columns to 10,000 shots (91.0 M); the
  nominal mix runs at 96.0 M (*Loop-level rate runs, run 12*, the release).
- Full-length runs through the pins match the model word for word: two whole
  16-column stripes of the nominal mix at 95.73 M shots per second, a stripe
  that fills the next-stripe ring to its 250,000 live pieces and the stripe
  that drains it at 0.94 SRAM accesses per cycle, and the case one piece
  over, which latches F_RING_OVERFLOW and blanks (*Release run 2*).
- Both Murphi models pass with the manager's protocol as released (the queue
  protocol at 11.3 M states, the pipeline at 8.2 M states and its table
  variant at 1.0 M), and every seeded fault is found (*Pending-queue
  protocol models*; ``make model`` was run again after the manager's last
  rework and passed).
- The golden-image table check: a nonzero bit in table words 10 to 14 or in
  the check word above index and bank raises F_TABLE_RESERVED and blanks
  the subfield. The top-level cases top_table_reserved_word and
  top_table_reserved_check pass and the planted fault that removes the
  check is caught (``make test`` on 8a8ab34, review row T2).
- A beam request withdrawn while a job has words to send latches
  F_BEAM_WITHDRAWN, and one withdrawn between jobs latches nothing
  (top_beam_withdrawn_job, top_beam_withdrawn_idle, ``make test`` on
  8a8ab34).
- dac_sclk is met on all four seeds of *Full-size run 14* (131.0 to 142.7
  MHz), and the DAC unit meets 166 MHz out of context on all four seeds
  (166.17 to 183.72, *DAC unit out of context, run 6*, on the source of
  8a8ab34).
- The self-checking top-level testbench drives the real pins with drifting
  serial senders, a ZBT model, a PHY model, a SPI flash model and a serial
  DAC receiver. Its 34 CI cases pass (``make test`` on cde6416), among them every domain's reset alone,
  MDIO, the flash update and its cut by a reset, the beam request withdrawn
  and a new mask after a fault; the ring-limit cases pass on a
  STRIPE_LIMIT 16 build; the four-state Icarus run shows no unknown control
  output after reset and fails when the beam pattern is forced unknown.
- The CI cases cover 93.8% of the RTL's lines, every unit above 83%
  (*Release run 2*, ``make tb-top-coverage``).
- The netlist smoke test passes: the synthesized netlist of the whole design
  runs ``top_interior`` in the same testbench and matches the model, and the
  same run fails on one changed expected word (*Release run 2*). It is
  synthesized with the testbench's shortened link training and PHY reset.
- Nineteen of the twenty review rows are covered by passing tests
  (doc/design_review.rst); R13 belongs to the release after 1.0.
- ``make test`` passed 46 of 46 in 498 s from a clean clone of commit
  4757016 with an empty HOME, inside the twenty-minute aim (runs/ci-time.md).
- The committed seed of *Release run 1* packs with ecppack and ``make
  release`` builds the 16 MB golden and update flash image from it with
  ecpmulti, and so does *Release run 2* from its seed 1 (1,453,605 bytes),
  although neither seed meets every clock. Neither file is committed.

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

| Item | State and reason |
|---|---|
| Release rule | Met by *Full-size run 13* on commit 5aef8eb, not since: *Release run 2* (1d771c9) and *Full-size run 14* (8a8ab34) miss sys_clk on the committed seed 1 (122.84 and 122.31 MHz). Run 14 meets every clock on seed 3 only. Release 1.1 is not made; the next is `make release` from a clean checkout once the sys_clk and ifm_sclk rows below are fixed. |
| Manager size | Manager and SRAM controller: about 17,400 LUTs and 49 EBRs against the 4,500 and 14 of the unit table, because of the on-chip next-row buffers and read-ahead. The estimates are not targets. In the placement the manager spreads over half the die. |
| Shot link out of context | ``make links-ooc LINKS_SEED=2`` gives 142.23 MHz on shot_sclk against 166.69 for the shot link receiver with unchanged RTL (runs/links-ooc.md); the target runs seed 1 only by default. Not yet read. |
| New assertions | Of the simulation assertions added with the control unit's receive buffer and the capture unit's register stages, two were seen to fail on faults planted in scratch copies: the capture answer held while the engine samples it (an answer one cycle late fails top_capture_window and top_capture_full) and the spacing of capture accesses after a write (a trigger on every write fails top_capture_window). The other two were planted too and did not fire, because no test reaches their condition: an engine reset stretched to 64 cycles offered it no byte in tb_ethernet, top_reset_sys or the capture cases, and a ``tx_room`` held high never filled the transmit FIFO. ``tx_room``'s two-cycle age is argued, not proven. |
| Reorder fault | ``make dac-smoke`` now drives three bad turns (a SHOT opening, an end-marker opening, an IDLE-kind word in a turn), and each raises F_REORDER and blanks the bad word and every later one. A reorder unit that passed an IDLE-kind word on unchanged would not be seen, because the apply stage blanks every word that is not SHOT or SUBFIELD. The new checks are not rows of the DAC mutant table. |
| Retimed logic | Retimed or rebuilt logic was compared with what it replaced in scratch simulations only, not proven equal: the interferometer predictor and framer (0 differences over 2 M and 1.5 M cycles, runs/links-ooc.md) and the reworked manager (110 runs with resets and job flushes, 0 differences, runs/pending-ooc.md). Each retimed manager signal has a simulation assertion, but the bank write-address assertion only sees its fault when one column is written in two consecutive cycles, and the response FIFO's full-flag assertion cannot fire in normal use, because the read credits keep that FIFO short of full. |
| Routing time | A seed takes 40 to 107 minutes to route with router1 on this machine (2,419 to 6,406 s in *Release run 2*); router2 did not converge on this design (*Full-size run 6*). |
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
| Trapezoid release | Release 2.0 is not made and its work is not on this line. The specification, model, lane and dispatcher of release 2.0 exist on a separate branch (lane +8.2% logic cells, 19 multipliers, 10 EBRs; lane out of context 156.47 to 161.66 MHz on three seeds), and are merged once release 1.1 is tagged. Both trapezoid products sit on multipliers, which departs from the plan's one product in the fabric (the fabric product needed 428 cells of the 293 allowed). |
