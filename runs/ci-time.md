# CI time: targets side by side

CI ran every target of `make test` one after another. The last CI run took
1,940 s and a trial of `.ci/run` took over 30 minutes against the
twenty-minute aim. Both runs below are `time make test` from an empty build
folder, in a fresh clone of the worktree, on this 15-processor machine. Other
work shared the machine, and we limited ourselves to two processors
(`taskset -c 12,13`), so every figure below is for two processors.

```
rm -rf build/*; taskset -c 12,13 bash -c 'time make test'
```

## Where the time goes

Serial run at commit 46b4d0b, longest targets:

| Target | Seconds |
|---|---|
| planted-faults (P002 alone about 850) | 869 |
| tb-top | 366 |
| synth-check | 300 |
| links-smoke | 158 |
| tb-pending (known miss) | 120 |
| tb-zbt (known miss) | 115 |
| tb-loop | 104 |
| control-test | 91 |
| tb-control-eth | 78 |
| every other target, 24 in all | 286 |

The planted rows cost one target, P002. Its fault (the dispatcher never
owes the end of a subfield) leaves every scenario of `dispatch-tb` waiting
for its 60,000-cycle limit, 15 scenarios on each of three seeds in Icarus:

```
  error [two columns, pass 0] cycle 60007: subfield 0 (0/0/0) never closed: ctx 1 seg1 1 own 0 seg3 0
seed 1: 0 passed, 15 failed
seed 2: 0 passed, 15 failed
```

The other three rows took under a minute together. Every row already
copied the tracked tree and ran only its own target in the copy's own build
folder. Synthesis ran once, in `synth-check`. We found no model built twice
within one run; the ideal-manager `tb_loop` is built by `tb-loop` and used
again by `tb-loop-check-test`.

## Changes

- `tools/run_tests.py` runs the targets side by side, half as many at a time
  as the processors it may use (seven on the CI machine, two here). Files
  that several targets build (the reference model and its tests) are made
  first in one make call, a target that uses another's build waits for it
  (`TEST_ORDER`, now only `tb-loop-check-test` after `tb-loop`), and the
  longest targets start first (`TEST_FIRST`). Each target's output goes to
  `build/ci/<target>.log` and is printed whole when the target ends. The
  tally, the exit status and the known-miss rule are unchanged.
- Every planted row is its own CI target (`planted-P001` to `planted-P004`),
  so a row runs beside the other targets and a missed fault fails its own
  target. An empty or unreadable table leaves `planted-faults`, which fails.
- A row's time-out now stops the whole process group. Before, the
  simulator under make kept running after the time-out (seen in the second
  run below). The limit went from 900 s to 3,600 s, because P002 alone takes
  870 s and took over 1,800 s beside other work.
- The synthesized netlist is shared: the netlist smoke test reads the
  netlist that `synth-check` packs and is not in CI (see *Netlist smoke
  test* of the verification plan).
- `tb-top-coverage-check-test` (2 s) joined CI.

## Result

| | Before (46b4d0b, serial) | After (side by side, 2 at a time) |
|---|---|---|
| Wall time | 41 min 26 s | 48 min 32 s |
| CPU time (user) | 47 min 54 s | 35 min 58 s |
| Load average at start | 5.50, 5.20, 3.09 | 16.76, 12.98, 11.70 |
| Load average at end | not recorded | 11.99, 14.21, 16.37 |
| Tally | 31 passed, 2 failed (known misses) | 34 passed, 3 failed |
| planted-P002 | caught (within planted-faults) | time-out at 1,803 s, failed |
| tb-top | 366 s | 879 s |
| synth-check | 300 s | 772 s |
| links-smoke | 158 s | 434 s |

The second run did not meet the aim and did not pass. The load average was
about three times that of the first run, every target took two to three
times as long as in the first run (tb-top 879 s against 366 s), and P002 hit
the 1,800 s limit that plant.py had then. The 3,600 s limit came after this
run. The lower CPU time is mostly the part of P002 that the time-out cut
off. The run gives no figure for the schedule
itself, and the twenty-minute aim is not shown met on this machine.

From the serial times of the first run, seven targets at a time on an idle
15-processor machine would be bound by P002 (about 870 s) plus the 23 s
preparation. Every other target adds up to 1,618 s, and the longest of them
(tb-top, 366 s) is well short of P002. That
is an estimate from measured target times, not a measured CI run. A run of
`.ci/run` on the CI machine must confirm it, and until then the README's CI
time entry stands.

## Not checked

- No run with more than two processors, because the machine was shared.
- No second clean run after the time-out change, so `planted-P002` was not
  seen to pass under the new limit in a full `make test`.

## Subset on the landing commit

On commit 421bea9's tree (the landing's test set), 25 of the CI targets ran
through `tools/run_tests.py` seven at a time with the machine's load average
at 2 to 3: every planted row, the lints, the unit testbenches of the DAC
path, dispatcher, lane, links and common blocks, and the model tests. They
took 167 s and all passed. planted-P002 took 159 s, down from about 850 s,
because the dispatcher testbench now stops a job after 5,000 cycles without
progress. tb-top, tb-top-ring, synth-check, the manager's testbenches,
tb-loop and the control tests were run on their own on the same tree and
were not timed in this set, so the whole of `make test` was not measured.

## CI run of commit 6e54a9d

The project's CI ran `.ci/run` on commit 6e54a9d from an empty build
folder. `make test` ran seven targets at a time and took 415 s (6 min 56 s
wall, 45 min 14 s of processor time), 424 s with the installation. 42
targets passed and one failed.

```
7 targets at a time, 415 s in all; longest targets:
  tb-top                          403 s
  synth-check                     286 s
  tb-top-ring                     260 s
  planted-P002                    157 s
failed: tb-control-eth
42 passed, 1 failed
```

tb-control-eth failed to build, because `mk/tb_unit.mk` kept its own copy of
the control unit's source list and that copy lacked the MDIO master. It now
takes the list from `mk/control.mk` and passes on its own (341 checks, commit
c8a93c9). The time is well inside the twenty-minute aim. The CI machine's
load during the run is in its log, not here.

## Clean clone of commit 2cdfed0

`make test` from a fresh clone of commit 2cdfed0 into an empty build folder,
with HOME set to an empty folder, on this machine with no other run going:
46 targets passed, none failed, in 439 s (7 min 20 s wall, 46 min 47 s of
processor time). tb-top was the longest target at 394 s. The apt step of
`.ci/run` was not part of this run.

## Clean clones of commits 92daa56 and 4757016

`make test` from fresh clones into empty build folders, with HOME set to an
empty folder, on this machine while a release run was going beside it. On
92daa56, 45 of 46 targets passed in 563 s: crossing-list failed, because
the reset synchronizer added for the SRAM controller's host buffer was in
no row of the clock plan's crossing table. Commit 65d295c adds it to the
domain-resets row. On 4757016 all 46 passed in 498 s (8 min 18 s wall),
tb-top the longest at 493 s with the load. The apt step
of `.ci/run` was not part of either run.

## Clean clone of commit 108897d (release 1.1)

`make test` from a fresh clone of commit 108897d into an empty build
folder, with HOME set to an empty folder, on this machine while seed 2 of
*Release run 3* was still routing beside it: 47 targets passed, none
failed, in 264 s (4 min 24 s wall). The apt step of `.ci/run` was not part
of this run.

## Clean clone of commit 8d98e73 (release 1.1)

The same on the release commit itself, whose source differs from 108897d
only in documents and run records: 47 targets passed, none failed, in 548 s
(9 min 8 s wall), while the four seeds of *Release run 4* were placing
beside it. tb-top was the longest target. The apt step of `.ci/run` was not
part of this run.

## Clean clone of commit 1e1ba43 (release 2.0)

`make test` from a fresh clone of the release 2.0 commit into an empty
build folder, with HOME set to an empty folder, while the four seeds of
*Release run 5* and four seeds of another commit were routing beside it: 49
targets passed, none failed, in 438 s (7 min 18 s wall). tb-top was the
longest target at 423 s, then synth-check at 278 s. The apt step of
`.ci/run` was not part of this run.

## Clean clone of commit 6ed8ebc (release 2.1)

`.ci/run` from a fresh clone of the release 2.1 commit, with an empty HOME
and the apt step included, while two seeds of *Release run 6* and the
seeds of two other commits were routing beside it (load 7.2 on 15
processors at the start): 58 targets passed, none failed, in 591 s
(9 min 51 s wall).
tb-top was the longest target at 554 s, then the three serializer plants at 353 to 363 s each, each a full testbench build.

## Clean clone of commit f9b4e0f (release 2.1)

`.ci/run` from a fresh clone of the release 2.1 commit, with an empty HOME
and the apt step included, while the four seeds of *Release run 8* and four
seeds of *Full-size run 23* were routing beside it (load 11.3 on 15
processors at the start): 58 targets passed, none failed, in 606 s
(10 min 6 s wall). tb-top was the longest target at 569 s, then
planted-serializer_rst_low at 355 s and synth-check at 348 s.
