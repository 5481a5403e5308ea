Subfield dispatcher
===================

The dispatcher (``rtl/dispatch``, loop_clk) turns the shot FIFO into work for
the four lanes. It reads SUBFIELD headers and SHOT records, gives every new
subfield to a free lane, fetches the subfield's table entry while its shots
flow into the lane's input FIFO, and tells the manager when each lane may
start segment 1 and segment 3. It has three parts:

* the parser in ``dispatcher``, which checks headers, picks lanes, applies
  the bank rule and drives the entry, order and fault outputs,
* the fetch engine in ``dispatch_fetch``, which builds each context from the
  entry cache or from a table fetch,
* the tracker in ``dispatch_tracker``, which holds one slot per lane and
  issues ``seg1_req`` and ``seg3_req`` as dependencies close.

Normal operation
----------------

Records are read from the two-record head of the shot FIFO. When both head
records are shots, they belong to the open subfield and go together into the
entry register of its lane as a beat of two (``entry_count`` 2). A shot followed
by anything else goes alone as a beat of one. When the record behind a shot is
a header and the header can be dispatched, both are taken in the same cycle.
The end marker of the old subfield goes out in the next cycle, as a beat of
one, at the same time as the first shots of the new one, because they go to
different lanes. Shots therefore move at up to two per cycle (187.5 M/s), and
a subfield costs about one cycle more than its pairs of shots.

For example, take the records ``H1 s s s s s H2 s s``, with every lane ready:

===== ================ ==================================================
Cycle Head             Action
===== ================ ==================================================
0     ``H1 s``         ``H1`` dispatched to lane 0
1     ``s s``          beat of two to lane 0
2     ``s s``          beat of two to lane 0
3     ``s H2``         beat of one to lane 0, ``H2`` dispatched to lane 1
4     ``s s``          end marker to lane 0, beat of two to lane 1
===== ================ ==================================================

Each lane has an entry register, which drives its ``entry_*`` ports, and a
skid register behind it. A beat goes into the entry register when that is
empty or the lane takes its beat in the same cycle, and into the skid
register otherwise. The next time the lane takes a beat, the skid beat moves
into the entry register. A lane counts as having room while its skid
register is empty, so the decision to push a beat uses only registers of the
dispatcher. While the lane takes a beat every cycle the skid register stays
empty and shots still move at two per cycle.

The lanes are placed around the DSP rows, far from the dispatcher, and in
full-size run 6 the worst loop_clk path ran from a lane's ``entry_ready``
through the record decision into the tracker (12.66 ns). Now ``entry_ready``
only moves the entry and skid registers, and ``lane_idle`` is copied into a
register before the lane choice uses it. The copy lags by one cycle but never
delays a dispatch. A lane is idle from the cycle after its ``closed`` pulse,
so the copy is high two cycles after it, and the tracker frees the slot no
sooner, because the manager answers ``closed`` with ``closed_ack`` one cycle
later at the earliest.

The two head records come from flip-flops in the shot FIFO, so the record
decode starts from a register rather than from the FIFO's block RAM.
``shot_take`` is worked out from the record types and the parser's own
registers, and it only steers the FIFO's head registers, never a RAM
address. For the same reason a header waits until the order register is
empty instead of looking at ``order_ready``, whose full flag comes from the
reorder unit's crossing FIFO. That costs one cycle only when the reorder
unit has not yet taken the previous lane number.

A header is dispatched when three things hold: a lane is free (its slot in the
tracker is closed, the copy of ``lane_idle`` is high and no end marker is owed
to it), the job register in front of the fetch engine is empty, and the order
register is empty. The lowest free lane is taken. In that cycle the lane
number is loaded for the reorder unit (``order_valid`` rises in the next
cycle) and the header is copied into the job register and a header register.
In the next cycle the header checks, the bank and the edge flags are worked
out from these registers (see *Header checks*), and the tracker slot is
opened and set up, so neither the checks nor the age matrix wait for the
shot FIFO's head or the lane choice. The one exception is ``last_column``,
which is compared in the dispatch cycle from the incoming header into a
register of its own. Compared from the header register, it ran across the
die to the tracker and the fetch and limited loop_clk (*Full-size run 26*,
8.09 ns of routing). The local copy of ``columns - 1`` passes two registers,
and the early compare takes the first, so it sees the value that the checks
see a cycle later. A simulation assertion compares the flag with the
header register in every check cycle. The next header can be dispatched two cycles later at the
earliest, because the job and order registers are full in between, and by
then the slot is open and the checks are done. Entries of a subfield can
reach the lane before its context does, which is fine because the lane reads
its context first.

The edge flags follow the edge table of the record formats:

=============== ==================================================================
Flag            Value
=============== ==================================================================
``hard_right``  ``column < columns - 1``, or the last column with ``last_stripe``
                clear and ``row < next_rows``
``hard_top``    ``last_row`` clear
``last_column`` ``column = columns - 1``
=============== ==================================================================

The job's final subfield (``last_stripe`` and ``last_row`` set, last column)
has no following header to close it, so the pattern data path sends an END
record after its last shot. A SUBFIELD record in that place closes the
subfield as well but is not dispatched and raises F_HEADER.

Header checks
-------------

Each dispatched header is compared with the one before it. The expected
successor of ``(stripe, row, column)`` is the next column, then column 0 of
the next row, then row 0 of the next stripe, and stripe 0 row 0 column 0
after ``job_start``. After a fault the expectation follows the header that
was received, so one bad header gives one pulse.

The checks run in the cycle after dispatch, from the header register, and
write the expected successor at the end of that cycle. They still see the
state from before the dispatch, because no other header can be dispatched in
that cycle. The testbench asserts this on every cycle. The fetch engine can
take the job in the same cycle, so the poison bit, the edge flags, the bank
and the fetch flag reach it straight from the checks then, and from the job
register later. F_HEADER and F_TABLE_RANGE therefore pulse two cycles after
the header is taken. The subfield's words are poisoned in band all the same,
because its context is poisoned before any lane can take it.

The checks used to sit in the dispatch cycle, right behind the shot FIFO's
output buffer, where they limited loop_clk to 88 to 90 MHz (*Full-size run
10*).

An END record right behind the job's last header waits one cycle, until the
parser has moved to the trailer phase. Any other record that is dropped waits
in the same way, which costs nothing in a good stream.

=============================================================== =================
Case                                                            Result
=============================================================== =================
``column >= columns``                                           F_HEADER, poison
stripe, row or column not the expected successor                F_HEADER, poison
``next_rows`` or ``last_stripe`` differs within a stripe        F_HEADER, poison
``last_row`` differs within a row                               F_HEADER, poison
row at or beyond the previous stripe's ``next_rows``, or        F_HEADER, poison
``last_row`` not set on its last row
``last_stripe`` set with ``next_rows`` not 0, or clear with 0   F_HEADER, poison
header after the job's trailer record                           F_HEADER, poison
``table_index >= TABLE_COUNT``                                  F_TABLE_RANGE,
                                                                poison, no fetch
SHOT before the first header, or after the trailer              F_HEADER, dropped
record of another type                                          F_HEADER, dropped
=============================================================== =================

A poisoned subfield is dispatched like any other, so that the pieces that
pass through it and the reorder sequence stay whole. A range fault gives a
context with zero coefficients.

Table bank rule
---------------

The dispatcher keeps a current bank (0 after reset) and at most one pending
switch. A ``tbl_switch`` event names a bank ``B`` and the first stripe ``S``
that uses it, and becomes the pending switch. Every dispatched header picks
its bank from its own stripe: the pending bank if ``stripe >= S``, else the
current bank. The first header that takes the pending bank makes it current.
The bank is chosen from the pending switch as it stood when the header was
read, not when the fetch runs, so a fetch made ahead of the lane still reads
the bank of its own stripe. The choice itself is made in the cycle after, with
the header checks. A switch that arrives in the dispatch cycle becomes the
pending one after the promotion.

For example, stripes 0 to 9 run from bank 0 while the host loads bank 1 and
sends the event (bank 1, stripe 10). The last subfield of stripe 9 is still
streaming into lane 2 when the header of stripe 10 column 0 arrives. That
header has ``stripe >= 10``, so its entry is fetched from bank 1 while lane 2
is still working on bank 0 coefficients.

The event must arrive before the first header of stripe ``S`` is read. A
late event takes effect from the next header read. A second event before the
first has taken effect replaces it. ``job_start`` keeps the current bank and
the pending switch, so the host can name stripe 0 of the next job before or
after it.

Entry cache
-----------

The cache is direct mapped with 256 sets on ``table_index[7:0]``. The tag is
the bank and ``table_index[11:8]`` with a valid bit, kept in a 256 x 6 tag
RAM in distributed RAM. The tag RAM is read asynchronously from
``tag_raddr_q``. In a block RAM, synthesis would fold that register into the
read port, so the RAM address would be the register's next-state logic (the
job accept, the table switch, the sweep count) followed by a write-through
compare against the registered tag write. In the release 2.0 image that cone
crossed the die and limited loop_clk. ``tag_raddr_q`` also loads the job's
set in every idle cycle without a pending sweep, not only when a job is
taken, since the tag RAM is only read in LOOKUP and SWEEP. The job accept,
which enables the whole job register, then stays off the RAM address.
Words 0 to 11 of an entry are kept at 24 bits each (``fx`` and ``fy``
sign extended), as two 144-bit halves in four EBRs (512 x 144). Words 10 and
11 hold the trapezoid terms ``txy`` and ``tyx``. A cached entry only ever
holds sign-extended 13-bit values there, so their 24-bit slots carry the 26
bits of the terms with no change to the RAM, and the context takes bits
``[12:0]`` of each. Words 12 to 14 and the check word are only checked and
not stored.

On a hit the two halves are read in two cycles. On a miss the set is first
marked invalid, then ``tbl_req`` is sent and the 16 beats of ``tbl_rsp`` are
shifted in. The first half is written into the EBR when beat 6 arrives and
the second half when beat 12 arrives. The tag is marked valid after beat 15
only when no beat had ``parity_error``, word 15 holds the entry's own index
and bank with table format number 0 in ``[31:13]`` (``format_bad`` low),
words 10 and 11 are sign-extended 13-bit values, words 12 to 14 are zero,
``last`` came on beat 15, and no switch named the bank during the fetch. Any
other outcome leaves the set invalid, so a bad entry is fetched again the
next time it is needed.

Words 10 to 14 are tested as they arrive, into a flag that each request
clears, and the check word's upper bits on beat 15 next to the index
compare. The last beat therefore sees one flag and 19 bits rather than 179
bits. Since the tag RAM moved into distributed RAM, the worst loop_clk paths
of the unit are the header checks, the dispatch decision and the segment-1
pick (*Dispatcher out of context*, runs 11 and 12).

=================================================== =========================
Response                                            Result
=================================================== =========================
parity error on any beat                            F_TABLE_PARITY, poison,
                                                    not cached
word 15 mismatch, or ``last`` not on beat 15        F_TABLE_CHECK, poison,
                                                    not cached
word 10 or 11 with [31:13] unlike its bit 12, or a  F_TABLE_RESERVED, poison,
nonzero bit in words 12 to 14, or a nonzero table   not cached
format number (word 15 [31:13])
switch names the bank of the fetch in flight        F_TABLE_CHECK, poison,
                                                    not cached
=================================================== =========================

A parity error hides any check mismatch or reserved bit of the same entry,
so only F_TABLE_PARITY is pulsed for it. An entry with both a wrong index or
bank and a reserved bit pulses F_TABLE_CHECK and F_TABLE_RESERVED together.

The poison of a bad entry is decided on the last beat (or in the second hit
cycle for a switch against a hit) and goes into a register of its own,
``poison_set_q``. That register sets the context register's poison bit a
cycle later, and ``ctx`` ORs it in for that one cycle, so the lanes see the
same context in every cycle as before. The context register sits by the
lanes, and on seed 2 of *Release run 8* the poison decision, which waits on
the table response and the switch, drove the poison bit's set input across
the die (loop_clk 91.47 MHz). No job is accepted in the cycle of the
register, because ``ctx_valid`` rises with it, and a simulation check in
``dispatch_fetch`` stops the run if one is.

Invalidation
------------

A ``tbl_switch`` event that names bank ``B`` means that the host has
rewritten ``B``. The event starts a sweep of the tag RAM that clears every
valid entry of bank ``B``, one set per cycle (256 cycles, 2.7 us). No lookup
starts while a sweep is pending, and a second event restarts the sweep with
both banks marked. Reset and ``job_start`` sweep every entry, because the host
may reload tables between jobs without an event. The sweep costs one delay of
2.7 us per event, and events come at most once per stripe.

Table writes against fetches
----------------------------

The host must write only the inactive bank, which is a bank that no header
read since the last event has used and that no pending switch names. Table
writes reach the SRAM controller from sys_clk and never pass through the
dispatcher, so the hardware cannot see a write to a bank in use. What it does
in each case is as follows.

* A fetch from the bank while the host writes it returns some words from
  before the write and some from after, in the order the controller serves
  them. The check word names only the index and bank, so such an entry is not
  detected and is used and cached.
* If the host then sends an event naming that bank, every cached entry of
  the bank is cleared, and the fetch in flight at that moment (if it reads
  the bank) is poisoned with F_TABLE_CHECK and not cached. Contexts already
  handed to lanes are not recalled.
* If the host writes a bank in use and sends no event, stale cached entries
  stay in use until the next event that names the bank, or until
  ``job_start``.

The host must also send the event only after its last table write has
completed (for example after reading it back), because the write and the
later fetch travel through different crossings.

Dependencies
------------

Every lane has a slot in the tracker that holds its subfield from the cycle
after dispatch until the manager's ``closed_ack`` for that lane. A subfield
may start segment 1 when both of these have their ``closed_ack``:

* the subfield below it in the same column (``row - 1``), when ``row > 0``,
* for column 0 of a stripe after the first, the previous stripe's last-column
  subfield in the same row, when the previous stripe has that row;
* for row 0 of a stripe after the first, every open subfield of the
  previous stripe in the same column. In the last column both write the
  next-stripe ring, which must hold the previous stripe's pieces ahead of
  this stripe's. This is the rule that the queue protocol model checked.

It may start segment 3 when its left neighbor (``column - 1``) has raised
``own_done``. Both rules are tracked per slot. When a slot is set up, one
cycle after dispatch, it records which other open slots hold one of its
feeders (a feeder that is not open any more has closed already, because every
feeder comes earlier in dispatch order). The position compares and the list
of open slots are registered in the setup cycle, and the feeder mask and the
end of the slot's setup wait are written in the next cycle, with the
``closed_ack`` of that cycle already applied. The slot cannot ask for
segment 1 in that cycle anyway, because its context cannot have been taken
yet, so the requests come in the same cycles as with the mask written at
setup. A simulation check in the tracker keeps the mask as it would be
written at setup and compares the segment-1 candidates in every cycle. Each ``closed_ack`` clears its lane
from every slot's feeder mask. The left neighbor is the previously dispatched
subfield. If it is still open without ``own_done``, the slot waits for
``own_done`` from that lane (or for its ``closed_ack``).

``seg1_req`` for a slot is sent once its feeders have closed and its lane
has taken the context. Sending it earlier could leave the manager streaming
segment 1 into a lane that is still waiting for a table fetch that itself
needs the manager. ``seg3_req`` is sent after the manager's request buffer
has taken the slot's ``seg1_req`` and once the left neighbor's ``own_done``
has been seen. The manager can therefore take a ``seg3_req`` before the
``seg1_req`` of the same subfield. That order is safe, because a slot is
only set up after the lane's previous subfield has closed, and the manager
starts segment 3 only from the state that segment 1 leaves behind. The
queue protocol model sends the two requests independently and covers
either order.
The source lane is the left neighbor's lane, which can be the destination
lane itself when the neighbor closed before the subfield was dispatched.

Column 0 has no segment 3. Its ``seg3_req`` is still sent, with
``seg3_req_empty`` set, and the manager answers it with one empty last beat
on ``seg3_*``. That keeps the lane's sequence the same for every column.

When several slots are ready, requests go oldest first, using an age matrix
that is updated at every dispatch. No deadlock can occur. Every dependency
points at an earlier subfield, so the oldest open subfield has all its
feeders closed and its left neighbor past ``own_done``, and its requests are
issued as soon as its context is taken. Its shots and end marker have left
the parser already, because only the newest subfield can still be streaming.

Latencies
---------

Cycles are loop_clk cycles, counted from the cycle in which the event is
seen at the dispatcher's ports.

====================================================== ===================
From, to                                               Cycles
====================================================== ===================
header taken, ``order_valid``                          1
header taken, F_HEADER or F_TABLE_RANGE pulse          2
header taken, first shot on ``entry_valid``            2
header taken, ``tbl_req_valid`` (miss, engine free)    4
header taken, ``ctx_valid`` (hit, engine free)         6
last ``tbl_rsp`` beat, ``ctx_valid``                   1
last ``tbl_rsp`` beat, pulse of a response fault       2
context taken, ``seg1_req_valid`` (feeders closed)     2
``closed_ack``, ``seg1_req_valid`` of a waiting slot   2
``closed_ack``, the lane can be dispatched again       1
``own_done``, ``seg3_req_valid`` of its right neighbor  2
``tbl_switch``, next lookup                            259 or more
====================================================== ===================

The fetch engine holds one job and the job register a second, so the fetch
runs one subfield ahead of the lane being filled. The hit latency was
measured in the testbench, and the others follow from the register stages.

Reset and job start
-------------------

``loop_reset`` and ``job_start`` empty the parser, the job register, the
entry, order and request registers and the tracker slots, restart the
expected order at stripe 0, and sweep the whole cache. ``loop_reset`` also
returns the bank to 0 and drops a pending switch. While ``loop_reset`` is
asserted ``shot_take``, ``closed_ack_ready`` and ``tbl_rsp_ready`` are low.
A table fetch in flight at ``job_start`` is abandoned, so the manager must
drop any response beat of a request accepted before ``job_start``.
``shot_take`` is low in the cycle of ``job_start`` as well. The shot FIFO
takes its own copy of the pulse from the same edge and empties its output
buffer with it, so the first record offered after a job start is one that
the shot link received after the FIFO's flush.

Ports
-----

Types are those of ``fsc_pkg``. Per-lane ports are packed arrays indexed by
lane.

========================= === ================ ==============================
Port                      Dir Width or type    Meaning
========================= === ================ ==============================
``loop_clk``              in  1
``loop_reset``            in  1                synchronous, active high
``cfg``                   in  cfg_t            ``columns`` and ``table_count``
                                               are used, through a register
                                               of their own
``job_start``             in  1                one-cycle pulse
``tbl_switch_valid``      in  1                one-cycle pulse
``tbl_switch_bank``       in  1
``tbl_switch_stripe``     in  16
``shot_avail``            in  2
``shot_head``             in  2 x 80
``shot_take``             out 2
``ctx_valid``             out 4
``ctx_ready``             in  4
``ctx``                   out 4 x sf_ctx_t     the same value on every lane
``entry_valid``           out 4
``entry_count``           out 4 x 2            entries in the beat, 1 or 2
``entry_ready``           in  4                room for a beat of two
``entry``                 out 4 x 2 x          ``[0]`` first, end markers go
                              lane_entry_t     alone
``lane_idle``             in  4
``own_done``              in  4                the lanes' ``own_done`` pulses
``seg1_req_valid``        out 1
``seg1_req_ready``        in  1
``seg1_req_lane``         out 2
``seg1_req_stripe``       out 16
``seg1_req_row``          out 16
``seg1_req_column``       out 4
``seg3_req_valid``        out 1
``seg3_req_ready``        in  1
``seg3_req_dest_lane``    out 2
``seg3_req_source_lane``  out 2
``seg3_req_empty``        out 1                column 0, answer with an
                                               empty last beat
``closed_ack_valid``      in  1
``closed_ack_ready``      out 1                high out of reset
``closed_ack_lane``       in  2
``tbl_req_valid``         out 1
``tbl_req_ready``         in  1
``tbl_req_bank``          out 1
``tbl_req_index``         out 12
``tbl_rsp_valid``         in  1
``tbl_rsp_ready``         out 1                high out of reset
``tbl_rsp_word``          in  32
``tbl_rsp_parity_error``  in  1
``tbl_rsp_last``          in  1
``order_valid``           out 1
``order_ready``           in  1
``order_lane``            out 2
``fault_pulse``           out 26               F_HEADER, F_TABLE_RANGE,
                                               F_TABLE_PARITY, F_TABLE_CHECK,
                                               F_TABLE_RESERVED
========================= === ================ ==============================

Resources
---------

The unit has a budget of 3,000 LUTs and 8 EBRs. The out-of-context build uses
4 EBRs for the entry data, and the tag RAM takes 32 distributed RAM cells
(``TRELLIS_DPR16X4``) and its read multiplexer. The four entry
registers and the four skid registers toward the lanes hold two records each,
about 1,300 of the unit's 2,625 flip-flops. The LUT count and the timing of
each run are kept in the run record of the out-of-context builds.

Each unit alone sees its ports unconstrained, so ``make dispatch-lanes-ooc``
(outside CI) also places the dispatcher and four lanes in one netlist
(``rtl/dispatch/ooc``) on three seeds, to time the paths between them. It
judges the result against 125 MHz and the unit table's budget for the five
units (23,000 LUTs, 48 EBRs).

Verification
------------

``make dispatch-tb`` runs the directed testbench ``tests/dispatch`` under
Icarus with three seeds. It models the lanes, the manager and the table
memory, and checks every request against the dependency rules when the manager
accepts it, every context against the table contents of the bank that the rule
gives, every entry stream against the input, and the fault pulses and fetch
counts of each scenario. A job that makes no progress for 5,000 cycles fails
at once instead of running to its cycle limit. The scenarios are two, three
and sixteen columns with random delays, stripes of different lengths, cache
hits, a bank switch with a prefetch across the stripe boundary followed by a
rewrite of the first bank, table parity and check errors, header faults, a
wrong stripe number, a switch against a fetch in flight, ``job_start`` in
mid-traffic, and the input rate. The lane models take every beat of one or two
entries and check each entry in order, and the testbench rejects any other
``entry_count`` and an end marker inside a beat of two. The rate scenario
measures the shots taken from the ninth subfield on, with cached entries and
ready lanes:

============= ================ ==============
Shots per     Shots per cycle  Required
subfield
============= ================ ==============
8             1.345            1.3
40            1.907            1.9
200           1.981            1.9
============= ================ ==============

``make dispatch-mutants`` plants fifteen faults one at a time in a copy of
the RTL (the dependency rules, the empty marker, invalidation, caching of a
bad entry, the check word, the bank rule, the edge flags, the order check, a
header sent as the second entry of a beat, a lost second entry, a beat lost
in the skid register and a dispatch in the cycle of the header checks) and
fails unless the testbench fails on every one. The last one lets a header
through while the job and order registers are being emptied, and the first
error that the testbench reports for it is the assertion on the header
checks.

The testbench's shot FIFO is a model that offers new records at once. The
real FIFO's head registers are checked by ``make dispatch-fifo``
(``tests/dispatch/tb_shot_fifo.sv``), which commits a backlog of 1,000 records
and requires them to leave in order at two per cycle, then sends packets of
random length against random takes. It then gives a job start with 300
committed records waiting and a packet half written, and requires that none
of them is offered afterwards, that the write side flushes, that the read
side is ready again within 400 ns of the loop-side pulse (181 ns as built)
and that the next packet is read from its first record. ``make links-smoke`` checks the same head
registers behind the real link, with resets of either side.

Not covered here are the interaction with the real lane and manager RTL, a
reset in mid-traffic with an access in the first cycle after it (only
``job_start`` is tested in mid-traffic), a full-rate run with table
misses, and an entry with a reserved bit set. The testbench's tables keep
words 10 to 14 and the check word's upper bits zero, so the scenarios show
that clean entries are neither poisoned nor kept out of the cache, but none
checks the fault itself.
