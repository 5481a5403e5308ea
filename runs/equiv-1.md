# Equivalence run 1: the manager's release line (af60eb2 and the documents after it)

`make equiv-unit-UNIT`, `make equiv-property-pending_answer_room` and
`make equiv-planted-UNIT` for the new units of `make equiv-retimed`, one or
two at a time beside other work on a 15-core machine, with yosys 0.69 and
SymbiYosys. The new sides are the commits named in mk/equiv.mk, so the
release proof compares f9b4e0f, the golden image's manager, with 9e9a6b3.

## Cause

The rework of the manager between releases 1.0 and 1.1 kept register
copies (the third-word flag, each column's bank write place, the one-hot
lane of the segment-3 requests, the split run table) whose relation to the
value they copy the induction could not find. The first scratch runs
reproduced the old figures:

```
equiv a_plain: NOT proven against 7c74f7c in 289 s
ERROR: Found 17 unproven $equiv cells in 'equiv_status -assert'.
equiv b_plain: NOT proven against a9453a6 in 621 s
ERROR: Found 239 unproven $equiv cells in 'equiv_status -assert'.
equiv d_plain: NOT proven against b59b6f1 in 319 s
ERROR: Found 46 unproven $equiv cells in 'equiv_status -assert'.
```

## Fix

Each copy is paired with a wire of the new side that states what it copies
(flow/equiv/relation_*.sv, bound into the new manager), and the pair is
proven with the rest. Three attempts did not close before the last one:

- Blacklisting the bank write addresses instead of editing the old side
  left 5,440 bank words to the induction, which ran past 15 minutes and
  was stopped.
- The first relation for the write places read the relation's array in the
  wrong element order, so its own pairs failed.
- Passing whole arrays into a relation module turned `top_column` and
  `buffer_write` into plain wires on the new side, so they lost their
  pairing and `top_direct_ok` and four more signals failed. The relation
  modules now take arrays element by element.

The response FIFO's late full flag is cut on both sides, and
`pending_answer_room` is to show that no answer meets it.

## Results

| Proof | Before | Result | Time |
|---|---|---|---|
| pending_places (a9453a6) | 17 unproven | 26,805 proven | 134 s |
| pending_lanes (4751b9a) | 239 unproven | 27,370 proven | 145 s |
| pending_counts (b59b6f1) | proven in scratch | 27,653 proven | 129 s |
| pending_runs (085f649) | 46 unproven | 27,653 proven | 141 s |
| pending_release (9e9a6b3 to f9b4e0f) | 110 unproven after 13 min | 26,807 proven | 245 s |
| zbt_ctrl (1ab4252) | not run | 2,207 proven | 1 s |
| pending (segment-1 copies, unchanged) | proven | 27,653 proven | 114 s |
| ifm_predict (5cfa235, unchanged) | proven | 1,239 proven | 1 s |

```
equiv pending_release: proven against 9e9a6b3a5e1bd80457b5b09e41220b3d4e1201d5 in 244 s, Of those cells 26807 are proven and 0 are unproven.
```

Planted faults, each run once:

| Unit | Result on the plant | Time |
|---|---|---|
| zbt_ctrl | 36 unproven (`float_flop.Q`) | 2 s |
| pending_places | 1 unproven (the `word_third` relation) | 253 s |
| pending_release | 32 unproven (the write place relations) | 389 s |
| pending_lanes | 8 unproven (the lane relations) | 320 s |
| pending_counts | 192 unproven (`buffer_has_room` and others) | 581 s |
| pending_runs | 46 unproven (`seg1_run`) | 314 s |
| pending_answer_room | see below | |

## Unchecked

`pending_answer_room` was not decided. `abc pdr` on the target's harness
(the reduced release 2.1 manager with its choice inputs cut, 190 flip-flops
in the assertion cone) was still open after 25 minutes:

```
SBY  3:47:47 [room] engine_0: 2 : 0 4 18890 ~6427      0     0     58.74 sec  T/O =  0  PRV =  0
```

A bounded check of the same harness (`smtbmc` with yices) passed steps 0
to 83 from the all-zero state in 20 minutes and was still solving step 84.
It is no proof, and `make equiv-retimed` fails on the open property until
it is decided, so `pending_lanes` and `pending_release` hold only for a
response FIFO that never drops an answer. Its planted fault (the full flag
cleared by the FIFO's reset) failed at step 21 of a bounded check in 20 s.
A first plant, answers taken only while dropping, turned out unable to fail
(the read credits stop new reads once the 16 outstanding answers are held,
and 16 fit), and a second, every answer word written as an answer, was not
found by the bounded check within 44 steps; neither is kept.

Everything here is of the reduced manager (8-entry direct and read-ahead
FIFOs, 16-entry banks), on one clock for loop_clk and sram_clk, and holds
from any state in which both sides have agreed on every pair for two
cycles. `make equiv-retimed` as a whole was not run end to end in this run;
each unit and each planted fault was run alone.
