# Equivalence run 2: the answer room (8d50948)

The whole `make equiv-retimed` on 8d50948, whose harness differs from
bbb4e7a in comments only, and before it scratch runs of the harness and
`make equiv-property-pending_answer_room` on its first form (a bound of
four held answers, group 4 at depth 2). Yosys 0.69, SymbiYosys and yices
ran on a 15-core machine shared with other work. The manager is the
reduced release 2.1 manager (f9b4e0f) in the harness of *Equivalence run
1*, whose answer room was left open there.

## Cause

`pending_answer_room` says that no answer is written into the response
FIFO while its registered full flag, or the older compare, reads full. It
holds, but not inductively. Whether the FIFO can fill depends on how many
answers can still arrive, and that is a count spread over the selection,
stage and request registers, the tag FIFO, the request FIFO, the SRAM side
and the response FIFO. `abc pdr` did not find that count in 25 minutes in
*Equivalence run 1*. A first k-induction here, with the first lemmas
asserted together with the property at depth 8, was still solving its
induction step after 30 minutes and was stopped.

## Fix

The count is written into the harness as lemmas in three groups, with the
answer room as group 4, and each group is proven in a run of its own with
the groups below it assumed (`PROPERTY_STEP`). The lemmas are those listed
in doc/verification.rst, section *The answer room*. The first inductions
failed on states that cannot be reached, and each counterexample to
induction gave a lemma:

- A write request counted as a read, because a request register's kind
  and tag were not tied.
- A request FIFO read past its write pointer in a state just after a
  crossing reset, whose pointers the lemmas had not yet set to zero.
- The word index at 3, from a third-word flag out of step with it.

Group 3 was still slow as one 16-way range count over the request FIFO
(over 3 minutes at depth 1 without an answer). A harness register that
marks the live entries of the request FIFO, tied to the pointers in group
1, brought it to 90 s in its first run.

From the whole `make equiv-retimed` below:

```
property pending_answer_room: step1 proven on f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 (Elapsed clock time [H:MM:SS (secs)]: 0:00:26 (26))
property pending_answer_room: step2 proven on f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 (Elapsed clock time [H:MM:SS (secs)]: 0:00:25 (25))
property pending_answer_room: step3 proven on f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 (Elapsed clock time [H:MM:SS (secs)]: 0:01:48 (108))
property pending_answer_room: step4 proven on f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 (Elapsed clock time [H:MM:SS (secs)]: 0:00:29 (29))
property pending_answer_room: proven on f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 in 109 s (every assertion of pending_answer_room)
```

## Results

| Check | Run 1 | Run 2 |
|---|---|---|
| pending_answer_room | open after 25 min (`abc pdr`), bounded check clean to step 83 | proven, four k-induction runs, 109 s side by side |
| planted fault (flag cleared by reset) | failed at step 21 of a bounded check, 20 s | failed at step 21 of a bounded check, 23 s |
| `make equiv-retimed` | not run end to end, fails on the open property | see the table below |

Depths: groups 1 to 3 are 1-inductive. In scratch runs group 4 failed
induction at depth 2 with the bound of two held answers and passed at
depth 4, and a bound of one was not inductive at depth 4 and was not looked
at further.

The whole `make equiv-retimed` on a machine that other builds shared:

| Proof | Result | Time |
|---|---|---|
| apply, shot_link_parse, capture, control_registers | 1,218, 320, 2,699 and 485 pairs proven | 1 to 3 s each |
| pending (segment-1 copies) | 27,653 proven | 155 s |
| ifm_predict, zbt_ctrl | 1,239 and 2,207 proven | 0 and 2 s |
| pending_places, pending_lanes | 26,805 and 27,370 proven | 193 and 197 s |
| pending_counts, pending_runs | 27,653 proven each | 174 and 159 s |
| pending_release (9e9a6b3 to f9b4e0f) | 26,807 proven | 206 s |
| dispatch_tracker, dispatch_fetch, dispatch_fetch_poison | every output equal | 8, 159 and 157 s |
| pending_answer_room | every lemma and the answer room proven | 109 s |

Every planted fault of `tests/cases/equiv_plants.txt` failed its proof as
it must: 2, 4, 12, 8, 1, 1, 36, 1, 8, 192, 46 and 32 unproven pairs for
apply, shot_link_parse, capture, control_registers, pending, ifm_predict,
zbt_ctrl, pending_places, pending_lanes, pending_counts, pending_runs and
pending_release, failed assertions at steps 5, 4 and 5 for the three pairs,
and a failed assertion at step 21 of the bounded check for
pending_answer_room. The whole target exited 0 after 67 minutes:

```
equiv pending_release: proven against 9e9a6b3a5e1bd80457b5b09e41220b3d4e1201d5 in 206 s, Of those cells 26807 are proven and 0 are unproven.
property pending_answer_room: proven on f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6 in 109 s (every assertion of pending_answer_room)
equiv-planted-pending_answer_room: fails on s/not_full     <= 1'b1;/not_full     <= 1'b0;/, as it must
	Elapsed (wall clock) time (h:mm:ss or m:ss): 1:07:00
	Exit status: 0
```

Beside the whole run, side runs of the later plants (`make
equiv-planted-UNIT` into a separate build folder) gave the same results,
except that the tracker's plant failed at step 4 there. One of them was
stopped by the kernel for lack of memory (about 6 GB per manager proof
beside other builds) and passed when rerun.

## Found on the way

A cover run of the harness, outside the target, reached an answer in the
response FIFO with `reads_out` at zero in 25 cycles: a loop reset alone
clears the loop side and both crossing FIFOs while a read waits in the
SRAM side, and its answer comes back after the FIFO leaves reset. The next
job start does not drop it, because `drop_count` is loaded from
`reads_out`, so it would be taken against the tag of a later read.
`fsc_top` asserts the loop and SRAM resets together from the PLL hold, so
the design never meets this. The proof allows it, and group 3 is where it
is counted.

## Unchecked

Everything here is of the reduced manager on one clock. The real loop_clk
and sram_clk differ, and the lags of the crossings in the proof are counted
in cycles of the one clock. The SRAM answers come seven cycles after each
grant, as the harness gives them, and not from `zbt_ctrl` itself. That the
flag sees at most 11 entries follows from the lemmas and was not proven on
its own.
