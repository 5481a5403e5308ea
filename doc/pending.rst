Pending-fragment manager and SRAM controller
============================================

Pieces that a lane forwards to a later subfield wait in the pending-fragment
manager (``pending``, loop_clk and sram_clk) until their owner reads them.
Right pieces stay on chip in the source lane's direct queue. Top pieces and
the last column's right pieces go to rings in the ZBT SRAM, which the SRAM
controller (``zbt_ctrl``, sram_clk and sys_clk) shares with the table fetches
and the host, and both rings are read back into on-chip buffers well before
their readers ask for them. The queue rules and the reasons for them are in
the pending-queue protocol page.

Manager
-------

The manager keeps one direct queue per lane, one next-row ring per column and
one next-stripe ring. Every forwarded piece first lands in a port register.
From there a direct piece goes straight into its lane's on-chip queue, a top
piece goes straight into its column's on-chip buffer when nothing of that
column is waiting in the SRAM, and everything else waits for the SRAM request
slot. One SRAM operation per cycle gets the slot: a piece write or a piece
read. The choice is made from registered flags only, the counters of the
chosen operation change one cycle later (stage 2), and the next-row ring
offsets, which live in distributed RAM, are read and written one cycle after
that (stage 3). Stage 3 then hands the request to the crossing FIFO in the
order of choice, so a read always follows every write chosen before it.

The reader side is built so that a lane sees nearly the ideal stream: the
first piece of a segment is valid three cycles after the request, pieces
follow at one per cycle, and the last piece carries ``last``. A segment with
no pieces is one beat with ``last`` and ``empty`` set.

Port registers
~~~~~~~~~~~~~~

Each lane has a right and a top port register. ``fwd_ready`` is the inverted
full flag of its register, so it comes straight from a flip-flop. A piece
that goes on chip leaves its register in the next cycle, so a port takes at
most one piece every two cycles. A piece for the SRAM leaves when stage 2
takes it, so a port takes at most one piece every three cycles, and the
eight ports share one slot per cycle. The lane's 512-entry forward FIFOs
absorb the bursts.

Direct queue
~~~~~~~~~~~~

Each lane's direct queue is an on-chip FIFO of 2,048 entries of 54 bits in
six EBRs, followed by a head queue of three entries in flip-flops. The EBR's
output is too late in the cycle for the stream logic, and the stream must see
the entry behind the head to mark the last piece. An entry is a piece (x, y,
w, h and poison) or a marker. At ``own_done`` of a subfield left of the last
column the lane's right port register takes a marker, and the subfield's tag
(stripe, row, column) goes into a four-entry generation FIFO in flip-flops,
kept as a ring so that a pop moves a pointer. The marker ends the subfield's
part of the queue, so no piece count is kept.

The chip path is open when the lane's spill ring is empty, no refill read is
in flight and the queue (FIFO and head queue, counted by the manager itself)
held at most 2,044 entries in the previous cycle. These three conditions are
combined into one register from their values of the next cycle. The manager
counts an entry that leaves the head queue one cycle late, which only makes
the room flags more conservative. Otherwise the piece (or
marker) is written to the lane's spill ring in the SRAM. While the spill ring
holds pieces, the oldest is read back whenever the queue's entries plus the
refills in flight were at most 2,044 in the previous cycle. Markers travel
through the spill ring like pieces, with bit 85 of the SRAM piece set.

Every cycle each lane's tag is compared with the oldest generation of every
queue (sixteen comparators, registered). After a ``seg3_req(dest j, source
i)`` lane j starts its stream in the cycle after the oldest tag of queue i is
j's left neighbor and no other lane reads queue i. The stream sends one piece
per cycle and puts ``last`` on the piece that has the marker behind it, and
the piece and the marker leave the head queue together. A queue that holds
only the marker gives the empty last beat. Each head queue keeps three
registered flags that are worked out from its count and markers of the next
cycle (a take is possible, the head is a marker, the entry behind it is a
marker), so a take reads one flag of its queue and never the entries. The
flags are worked out for a take and for no take side by side, and the take
only picks one of the two at the flag registers, so the take of a piece and
the flags of the next head are not in series. Column
0 has no left neighbor, so
its empty segment-3 beat is loaded in the cycle of the lane's ``own_done``
without waiting for the ``seg3_req``. Pieces leave with the destination's row
and stripe filled in.

The segment-3 request buffer carries the destination lane one-hot as well,
so each lane finds its own request without a decoder. The take of a queue reads registers only, so that it stays short although
the lanes and the queues are spread over the die. Each lane keeps a mask of
the queue that it streams and a mask of the queue that its ``seg3_req``
names while no other lane streams that queue, both registered from the next
values of its state and request, and a flag for S_WAIT3 outside the first
column. A queue is taken when its head flag is set and a lane that may read
it has room in its segment-3 output, so the segment-3 start is no longer a
term in front of the take. The request mask uses the queue's busy flag a
cycle old. This costs no cycle, because a lane starts only on a generation
match, which lags the generation pop by a cycle as well, and it admits no
second reader, because no lane matches the generation that another lane has
just started on. An assertion in the RTL checks in every simulation that
each start and take equals the one that the state, the request and the busy
flag give. The generation FIFO moves its read pointer and count a cycle
after the pop, and the level that the comparators read adds the pending
pop, so the match sees the queue as it is after the take. The head tag is a
register of its own, loaded with the tag that the head will hold in the next
cycle. Both candidates (the head staying, or the entry behind it, each
bypassed by a push to its place) are picked before the pop, which only
selects between them, so the comparators start from a flip-flop.

Example: the neighbor is stalled and the lane sends 2,300 right pieces. The
first 2,045 go on chip, the next ones spill. When the neighbor starts
reading, the manager refills the spilled pieces in order, and a piece that
arrives while the spill ring is not empty or a refill is in flight also
spills. The marker from ``own_done`` spills behind them.

Next-row rings and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column has a ring in the SRAM and a buffer on chip. The buffers live in
four EBR banks of 1,024 pieces of 85 bits (poison, the destination tag and
the shape), column c in bank ``c mod 4``. Up to four columns a column has a
whole bank. From five to eight columns two columns share a bank, 512 pieces
each, and from nine to sixteen four columns share one, 256 pieces each.

A top piece goes straight into its column's buffer when the column's ring
holds nothing that has not been read ahead, no read of the ring is in
flight and the buffer has room, one piece per cycle and never in the cycle in
which an SRAM answer is written into the same bank. An answer waits one cycle
in a register of its own before its bank, so that this check reads a
register. The piece is written into the bank a cycle after it is chosen,
and its data is taken in that cycle from the port register, which still
holds it because an emptied port register loads only at the end of the
cycle. Otherwise the piece is written
to the ring, and the ring is read ahead into the buffer whenever the buffer
has room, at the SRAM's rate. The two paths cannot overtake each other,
because the direct path opens only once the ring and its reads have drained.
In the nominal mix a run fits its buffer, so next-row pieces never pass
through the SRAM at all.

At ``closed`` of a subfield that wrote top pieces, the manager queues a run
(the tag stripe and row + 1, and the number of pieces) for its column, two
runs per column at most. The runs are kept in two distributed-RAM tables, one per place of the
column's FIFO, so that the request's column addresses both and the column's
head bit only picks between them. When the subfield above takes its ``seg1_req``, the
column's oldest run gives the number of pieces in the same cycle, and the lane
claims the column's bank when the bank is free and holds the column. The first
piece follows in the next cycle. A claim made in the request cycle marks the
bank as held through a register of its own, and the bank's busy flag follows
a cycle later, so the request never reaches that flag. Each lane also keeps
its own copy of its hold on the bank, so its takes read one flip-flop instead
of the bank's reader. A lane that finds its bank busy or on another column
claims it later from its next-row part, and such a late claim waits in any
cycle in which a ``seg1_req`` names the same bank and column. In a legal
sequence that never happens, because one column has one reader at a time.
The run's tag is compared a cycle later, and
every piece's own tag is compared as it is loaded. The bank keeps its
reader's tag from the claim, and each slot of its head queue is compared with
it before the head is picked. A piece with another tag is sent poisoned and
pulses ``F_ROW_TAG``, and so does a run with another tag.

The slot compare is split so that no 32-bit compare lies in the take. Each
slot's tag is compared with the reader's tag of the next cycle two bits at a
time into 16 registers, and the take only ANDs them. A slot loaded from the
bank in the cycle before cannot use these, because the EBR's output arrives
about 4.3 ns into the cycle. The bank's output is therefore compared in its
own 16 registers in the cycle in which it loads a slot, one LUT behind the
EBR, and a flag marks the slot as fresh for one cycle so that the take uses
those instead. The reader's tag of the next cycle is the claim's tag while
the bank is free and the held tag otherwise. An assertion checks in every
simulation that each slot's registered result equals the direct compare.

A bank's write address is kept per column in a register, worked out from
the column's write pointer and the column count of the next cycle. The
writer's one-hot column (``row_answer_hot`` or ``direct_hot``) gathers it,
so no 16-way multiplexer and no column-count decode lie between the column
register and the EBR's address. A read and a write never meet on one bank
address, because a read only fetches pieces already written and the room
flag never lets the writes wrap onto them. The bank memories carry
``no_rw_check``, which keeps synthesis from adding its read-first bypass
after the EBR's output, and assertions check both the address and that no
read and write meet.

Each bank streams one column at a time through a head queue of three entries,
kept as a ring of three slots so that a take moves a pointer and not the
entries.
Above four columns the bank's head queue moves to the column that will read
it next (the column four to the right, or the lowest column of the bank after
the last one) as soon as its reader has finished, so that the next reader
also finds its first piece waiting. A move is decided a cycle ahead into a
register, and no move follows a claim or another move directly, because the
bank's column was still changing when it was decided. Up to four columns a
bank never moves.

The ring offsets are kept in distributed RAM, one write and one read offset
per column, in words, stepping by three. Each offset is stored with a flag
that it is the ring's last piece, set when the step leaves the last piece
but one, so that the step after the table read selects on a stored bit
instead of comparing the offset that it has just read. The ring size and base come from
the column count (section Memory map), and the fullness is counted in
stage 2, where a piece for a full ring is dropped with ``F_QUEUE_OVERFLOW``.

Next-stripe ring
~~~~~~~~~~~~~~~~

The next-stripe ring is read ahead into a 1,024-entry FIFO in EBR whenever
it holds pieces and the read-ahead has room, followed by a head queue of three
entries. The room is counted by a counter of its own, which goes up when a
read is chosen and down when the reader takes or drops a piece, so it equals
the FIFO's level plus the head queue and the reads in flight without adding
them. As each piece is
read back, it is marked as the first of a destination row when its tag
differs from the tag of the piece before it. The column-0 reader takes the
head while its tag is the reader's own. Each slot of the head queue is
compared with the reader's tag into a register, and a new reader's tag is
compared straight from its ``seg1_req``, so its first piece is not delayed.
A slot loaded in the cycle before has no result yet, and a head that has just
arrived waits one cycle, which happens only when the head queue had run
empty. The head is the last piece of the
row when the entry behind it is marked first, or when nothing is left behind
it: no piece in the FIFO, in flight or in the ring, and no next-stripe piece
in any right port register. A head with an older tag is dropped with
``F_ROW_TAG``, and a head with a newer tag, or nothing at all, ends the
reader's part.

The live occupancy counts every next-stripe piece from its write until a
reader takes or drops it, so the pieces read ahead on chip still count
against the 250,000-piece limit (``STRIPE_LIMIT``). A piece that reaches
stage 2 at the limit is dropped and pulses ``F_RING_OVERFLOW``, and
``stripe_high_water`` reports the largest live occupancy since the last job
start.

Counters
~~~~~~~~

Every count that can move up and down in one cycle (the direct queue, spill,
refill, next-row ring, buffer, next-stripe and read counts) steps through one
adder. Its step is looked up first from the one-bit causes (and from the
bank's head queue size for a buffer count whose bank moves away), so that no
count passes two adders in series.

Choice of the slot
~~~~~~~~~~~~~~~~~~

Writes go round robin over the eight ports. Reads go in fixed priority:
refill (lowest lane first), next-row read-ahead (lowest column first),
next-stripe read-ahead. A read is chosen only while at most 11 are
outstanding, and any operation only while the request FIFO holds at most 11
entries, both seen a cycle late. The request, response and tag FIFOs hold 16
entries. Every grant is found one-hot and goes into one selection register
per port, lane or column. Stage 2 gathers the chosen piece, base and offset
from the selection registers with ORs, because at most one of them is set.

The slot belongs to one side in each cycle, writes or reads, and a register
(``write_turn``) decides that a cycle ahead, so that neither side's grant
waits for the other side's want. The rule, from the wants of the current
cycle:

====================== ==========================================
Wants in this cycle    Side of the next cycle
====================== ==========================================
writes and reads       the side that does not hold the slot now
writes only            writes
reads only             reads
neither                unchanged
====================== ==========================================

When both sides want, they take turns exactly as before. A side that starts
to want while the other side holds the slot and wants nothing waits one
cycle with the slot empty. For example, a next-row read in cycle t followed by
a lone right-port write in cycle t+1 gives the write the slot in t+2, where
the turns of the earlier version gave it t+1. While the request FIFO is too
full for any operation, the side is kept.

Because the counters change a cycle after the choice, the choice skips the
lane or column of the operation chosen in the cycle before. The room flags
of the direct queues are a cycle old and carry a margin of four entries,
which covers the operations not yet counted. The ring and buffer flags are
registered from the counters' next values, so they are exact.

Acknowledge
~~~~~~~~~~~

``closed_ack`` is sent in the cycle after ``closed``. No write of the
subfield has to reach the SRAM first: a read of the ring is chosen only for
pieces whose writes were chosen before it, a reader of a next-row run waits
for its pieces in the buffer, and the next-stripe reader treats a piece still
in a port register as not yet drained. The run is queued through a register
in the two cycles after ``closed``, and a ``seg1_req`` is not taken from its
buffer while a run waits to be queued, so a reader never looks up its column
before its run is there. Several lanes closing together are acknowledged one per cycle,
lowest lane first.

Job start and resets
~~~~~~~~~~~~~~~~~~~~

``job_start`` empties every port register, queue, buffer, ring pointer,
generation, run, acknowledgement and stream of the manager. Answers to reads
issued before it are dropped, and so are the table words of every fetch
accepted before it. Writes already in the request FIFO still land, in space
that is now free. ``loop_reset`` does the same and also empties the crossing
FIFOs. ``sram_reset`` empties the crossing FIFOs, the next-request and word
registers and the response assembly, and the loop side sees it through a
synchronizer and clears its queues and its count of reads in flight too. The
state is cleared from a registered copy of the reset and ``job_start``, one
cycle after they are seen, and the ready outputs are low in both cycles, so
no port of the manager accepts a transfer while it is being cleared. The
synchronized SRAM reset reaches the ready outputs only through that copy, one
cycle after the synchronizer, which is the same as a synchronizer of one more
stage. It keeps the synchronizer's output off the request paths. The ready
outputs take a second registered copy of their own, kept active low so that
synthesis cannot merge it with the clear register, whose net reaches every
queue of the manager. A loop or
SRAM domain reset loses every piece in the manager, and the control unit
latches ``F_LOOP_RESET`` or ``F_SRAM_RESET`` for it.

When requests meet
~~~~~~~~~~~~~~~~~~

- Several ports want the slot: writes go round robin, reads in fixed
  priority, and a write and a read that meet take turns, the side being
  decided a cycle ahead (section Choice of the slot).
- A direct piece and a refill answer for the same lane never meet at the
  chip FIFO, because the chip path is closed while a refill is in flight.
- A top piece and a read-ahead answer for the same column never meet,
  because the direct path is closed while a read of the ring is in flight.
  An answer and a top piece for another column of the same bank meet at the
  bank's write port, and the top piece waits a cycle.
- A write and a read of one ring are applied in choice order, one per cycle,
  so a read chosen after a write reads the written piece.
- Several lanes close in one cycle: each gets its ``closed_ack``, one per
  cycle, lowest lane first.
- A ``seg3_req`` whose source queue is being read by another lane waits until
  that lane reaches its marker, and two lanes never read one queue at once.
- ``seg1_req`` for a lane that has not closed, ``seg1_req`` while a run waits
  to be queued, and ``seg3_req`` for a lane that already has one, wait at the
  head of their request buffer, and the requests behind them wait too.
- Above four columns two lanes want one bank: the lowest lane gets it, the
  other waits until the first has streamed its run.
- ``job_start`` with a fetch in flight: its words, and those of every fetch
  accepted before the job start, are dropped. A fetch accepted after it is
  answered in full.

Latencies and rates
~~~~~~~~~~~~~~~~~~~

Cycles are loop_clk cycles, measured by the smoke test on an idle manager
with the SRAM model and every ready high.

=============================================== =========
From, to                                        Cycles
=============================================== =========
``seg1_req`` taken, empty last beat              3
``seg1_req`` taken, first next-row piece         3
``seg3_req`` taken, first direct piece           3
``closed``, ``closed_ack_valid``                 1
``tbl_req`` taken, first ``tbl_rsp`` word        11
=============================================== =========

Each request waits in a two-entry head buffer of its own before the streams act
on it, and ``seg1_req_ready`` and ``seg3_req_ready`` are the buffers' room,
low while the ports are held. The dispatcher's request registers are placed
far from the manager, and in Release run 1 the manager's reset and slot
state reached the dispatcher's request logic and came back in one cycle
(12.43 ns against 10.67 ns on seed 1). The segment outputs go through head
buffers in the same way. Each output register is the port, and a spare
entry takes the next piece while the lane holds the port, so a lane's ready
ends in the buffer and the manager's choices see only the registered room
of the spare entry. Unlike a skid buffer, this adds no cycle to a segment:
with skid buffers the loop-level rate fell to 89.2 M shots/s at 4 columns of
22 shots, and with head buffers it is 90.9 M (run_loop.py on commit
5732c4b). A first piece in the cycle after the request, as the stand-in of
the loop testbench gives it, made the request paths miss loop_clk. Both segments stream one piece per cycle
from chip (the smoke test measured 400 next-row pieces in 399 cycles after the
first). A run longer than its buffer streams the rest at the rate at which the
SRAM reads it ahead, about 0.5 pieces per cycle with no other client, and so
does a spilled direct queue once its 2,048 on-chip entries are out.

Manager ports
~~~~~~~~~~~~~

Lane and dispatcher ports are those of the units page, per lane where
indexed, and no port changed with the read-ahead. ``fwd_ready``,
``seg1_req_ready`` and every segment output come from flip-flops (the readies
are also forced low while the manager is cleared). A segment piece carries
the reader's own row and stripe. The additions and the SRAM side are:

===================== === ======== ==============================================
Port                  Dir Width    Meaning
===================== === ======== ==============================================
job_start             in  1        loop_clk pulse, empties every queue
seg1_loop_reset       in  1        copy of ``loop_reset`` for the segment-1 request
                                   ready alone; must equal ``loop_reset`` every cycle
seg1_job_start        in  1        copy of ``job_start`` for the same ready; must
                                   equal ``job_start`` every cycle
cfg                   in  cfg_t    configuration, of which only ``columns`` is used
seg1_empty            out per lane this beat carries no piece; it is the last beat
                                   of a segment without pieces
seg3_empty            out per lane the same for segment 3
seg3_req_dest_lane    in  2        ``seg3_req`` destination lane
seg3_req_source_lane  in  2        ``seg3_req`` source lane (left neighbor)
tbl_rsp_ready         in  1        the dispatcher takes a table word
fault_pulse           out 24       ``F_PIECE_PARITY``, ``F_ROW_TAG``,
                                   ``F_RING_OVERFLOW``, ``F_QUEUE_OVERFLOW``
stripe_high_water     out 18       largest live occupancy of the next-stripe
                                   ring since the last job start, pieces
piece_req_*           out          piece client of ``zbt_ctrl`` (sram_clk)
piece_rsp_*           in           its responses
piece_write_busy      in  1        not used any more, kept on the port list
fetch_req_*           out          table fetch client of ``zbt_ctrl``
fetch_rsp_*           in           its responses
===================== === ======== ==============================================

``tbl_rsp`` is a valid/ready stream of 16 words per ``tbl_req`` in word
order, ``last`` on the sixteenth, with the parity result of each word.
Fetches are answered in request order. ``tbl_req_ready`` is low while any
word of an earlier fetch is still owed to the dispatcher, so one fetch is
outstanding at a time and the 16-word response FIFO never needs a level
check on the SRAM side.

The three words of a piece leave the manager through a two-entry head
buffer, whose head register drives ``piece_req_*``. It adds no cycle and
keeps the order of the words, and the controller's grant reaches only the
buffer, not the wide enable of the manager's word registers. A register
flags the third word, so the step to the next piece does not decode the word
index. The response FIFO's full flag is a register (``READY_STAGE`` of
``async_fifo``), because its Gray compare in front of the write enable of 22
distributed-RAM cells missed sram_clk. Its read pointer is seen a cycle later
for that, which never refuses a write. The read credits allow at most 16
tagged reads out (11 counted and five chosen before the count shows them),
the loop side takes every response as it appears, and the write side saw
at most 3 entries in the runs of the manager testbench.

Faults
~~~~~~

Every pulse is one loop_clk cycle long and comes two cycles after the event
named below, because each cause is registered on its own before the causes
of one bit are combined.

================= ================================================ =================
Bit               Pulsed when                                      Event
================= ================================================ =================
F_PIECE_PARITY    a piece read back from the SRAM has a parity     answer register
                  error on any of its three words; the piece goes
                  on, poisoned
F_ROW_TAG         a next-row piece is loaded for a reader with     output register,
                  another tag (sent poisoned), a run has another   run compare,
                  tag than its reader, or the next-stripe head     next-stripe head
                  holds an older tag than its reader (dropped)
F_RING_OVERFLOW   a piece reaches stage 2 while 250,000            stage 2
                  next-stripe pieces are live; the piece is
                  dropped
F_QUEUE_OVERFLOW  a piece reaches stage 2 with a full spill ring   stage 2,
                  or a full next-row ring, or a generation (four   ``own_done``,
                  per lane) or run (two per column) finds its      ``closed``
                  table full; the piece or record is dropped
================= ================================================ =================

A dropped piece is counted in its run or generation all the same, so after an
overflow the reader waits for a piece that never comes. The latched fault has
blanked the beam by then, and only a job start clears the manager.

Memory map
----------

Word addresses, three words per piece, word ``k`` of a piece at its first
address plus ``k``. The region after the next-stripe ring (167,504 words)
holds the next-row rings, 93,776 words shared by the columns, and one spill
ring per lane, 18,432 words each.

===================== ============ ============ ===============================
Region                First word   Words        Contents
===================== ============ ============ ===============================
Tables                0            131,072      two banks of 4,096 entries of
                                                16 words, bank at bit 16
Next-stripe ring      131,072      750,000      250,000 pieces
Next-row rings        881,072      93,776       one ring per column, sized by
                                                the column count (below)
Spill ring of lane i  974,848      18,432 each  6,144 pieces, at
                      + 18,432 i                974,848 + 18,432 i
===================== ============ ============ ===============================

================ ================= ================ ======================
Columns          Rings             Pieces per ring  Ring of column c at
================ ================= ================ ======================
2                2                 15,629           881,072 + 46,887 c
3 and 4          4                 7,814            881,072 + 23,442 c
5 to 8           8                 3,907            881,072 + 11,721 c
9 to 16          16                1,953            881,072 + 5,859 c
================ ================= ================ ======================

The sizes are derived in the specification (section Memories).

SRAM controller
---------------

``zbt_ctrl`` serves one 32-bit word per cycle. It adds the four byte-parity
bits on write and checks them on read. Each cycle it grants at most one
client in fixed priority: table fetch, then pieces, then host. A read is never
granted in the two cycles after a write grant. The first cycle keeps the SRAM
off the data bus while the write data is still on it, and the second lets the
late write data land before a read of the same word samples the array. Writes
are never held.

Shares in the worst case, counted in sram_clk cycles:

========== ================================================================
Client     Worst-case share
========== ================================================================
fetch      at most 16 grants in 25 cycles (64%). The manager runs one
           fetch at a time and starts the next only when the last word of
           the previous one has returned.
pieces     every cycle that a fetch does not take, so at least 36% with
           fetches back to back, less the read holds after writes.
host       no guaranteed share. The host gets the cycles that neither
           fetches nor pieces take. The manager can ask for more than the
           SRAM gives (three words per loop_clk cycle), so a host access
           waits while the manager is saturated. At the budgeted load the
           pieces and fetches take under half of the cycles.
========== ================================================================

Outcomes when requests meet:

- Requests of one client are served in order, and responses return in order.
- A host write and a table fetch of one word in the same cycle: the fetch is
  granted first and returns the old word, and the write lands after it. A
  fetch presented one or two cycles after the write grant waits and returns
  the new word. In every case a fetch returns the word of the last write
  granted before it. This is safe because the host writes only the inactive
  bank and names the first stripe that uses it, and every fetch picks its bank
  from the stripe of the subfield it fetches for, so a fetch and a host write
  of one word mean the host broke that rule.
- Host writes and read-backs share one FIFO, so a read-back returns the word
  of every write the host made before it.
- A piece read issued after a piece write of the same word returns the new
  word (same client, in order, and the two-cycle hold).

Budget. A pending piece costs three words in each direction. A tenth of 90 M
shots per second written and read is 54 M words per second, and table fetches
add at most 7 M. The hold after a write costs two cycles at each change from
writing to reading, so alternating three-word writes and reads reach 6 words
in 8 cycles, 75% efficiency, or 112 M words per second. With the
specification's 14.4 M words per second of fetches for 16-word entries the
load is 68.4 M, 61% of that and 65% of the architecture's usable 105 M.

Controller ports
~~~~~~~~~~~~~~~~

================== === ===== =================================================
Port               Dir Width Meaning
================== === ===== =================================================
sram_clk           in  1     150 MHz
sram_reset         in  1     synchronous to sram_clk
sram_rd_clk        in  1     not used, tied low at the top level
sys_clk, sys_reset in  1     host side
fetch_req_valid    in  1     table word read
fetch_req_ready    out 1
fetch_req_addr     in  20
fetch_rsp_valid    out 1     read data in request order, no ready
fetch_rsp_data     out 32
fetch_rsp_perr     out 1     parity error on this word
piece_req_valid    in  1     piece word access
piece_req_ready    out 1
piece_req_write    in  1
piece_req_addr     in  20
piece_req_data     in  32
piece_rsp_*        out       as for fetch
piece_write_busy   out 1     a piece write is granted and its data is not yet
                             on the pins
tblw_*, tblr_*     in        host write and read-back requests of the units
                             page, in sys_clk, at most 16 read-backs out
tblr_rsp_*         out       read-back responses, in sys_clk
sram_a             out 20    address pins
sram_dq_o          out 36    data to the pins
sram_dq_oe         out 36    per-bit output enable, high while writing
sram_dq_i          in  36    data from the pins
sram_ce_n          out 1     low for a granted access
sram_cke_n         out 1     low outside reset
sram_we_n          out 1     low for a write
sram_adv_ld        out 1     low, a new address every access
sram_oe_n          out 1     low outside reset; the part turns its outputs
                             off by itself for writes
================== === ===== =================================================

The top level connects ``sram_dq_o``, ``sram_dq_oe`` and ``sram_dq_i`` to
BB pad cells and forwards the SRAM clock itself through an ``ODDRX1F`` with
D0 low and D1 high. That clock rises in the middle of each sram_clk cycle,
half a period after the address and data flops launch. Address and control
leave from flops that carry ``syn_useioff``, and write data and the data
pins' tristate control from OFS1P3IX and OFS1P3JX cells, so nextpnr places
all of them in the output and tristate registers of the I/O cells. The
tristate flops are instantiated because synthesis merges 36 inferred flops
with one input into one, which nextpnr cannot place in 36 I/O cells. The
read data is captured in the same cells' input registers, also on sram_clk
and reset by the port reset, because an ECP5 I/O cell has one clock and one
set/reset net for its three registers. Out of context there are no pads, so
the attribute is removed, the OFS cells are read as their behavioural
models, and all these flops are timed as fabric flops.

Latency. A request accepted in cycle t (valid and ready high) is in the grant
register in cycle t+1 and on the pins in cycle t+2. The SRAM takes the
address at the clock edge in the middle of t+2. Write data is on the pins in
cycle t+4, two SRAM clocks after the address. Read data is driven by the SRAM
from the middle of t+3 into t+4, captured in the input registers at the edge
that starts t+5, taken into a fabric register at the start of t+6, checked,
and ``rsp_valid`` is high in cycle t+7. The host ports add the crossing FIFOs.

Read capture budget
~~~~~~~~~~~~~~~~~~~

The SRAM and board figures and the read capture budget are in *I/O timing
budgets*, section SRAM. With the capture in the input registers on
sram_clk, at the edge that starts t+5, the budget holds with 0.30 ns of
setup and 1.07 ns of hold margin on assumed figures, and
``flow/sram_capture.py`` checks every routed seed for the capture it
assumes.

Verification
------------

``make pending-smoke`` (in ``make test``) runs ``tests/pending_smoke`` under
Verilator: the manager and the controller with the ZBT SRAM model of
``tests/tb/models`` and the board delays of the loop testbench. The testbench
plays the lanes and the dispatcher and checks every segment beat against the
pieces it forwarded, including that ``last`` comes on the last piece and an
empty beat only for a segment without pieces. Its scenarios are a direct
queue of 2,300 pieces that spills and refills, with top pieces and
next-stripe pieces; two readers of one direct queue in the wrong order (the
queue model's counterexample); a parity error flipped into a spilled piece
in the SRAM model, which must arrive poisoned with one ``F_PIECE_PARITY``; a
400-piece next-row run for the segment-1 rate, then a 1,500-piece run that
overflows its buffer into the ring while its reader writes the next run (the
pipeline model's counterexample); ``job_start`` in mid-traffic with a table
fetch waiting, after which every queue must be empty and no old table word
may appear; and the latencies above. It also checks the manager's own count
of each direct queue against the FIFO in every cycle.

Assertions in the RTL run in every simulation of the manager and stop it
when a registered stand-in differs from the value it replaces: the slot tag
equalities against the direct compare, the generation head tag against the
tag ring, each bank write address against the column's pointer, the
one-hot segment-3 lane, the third-word flag and the response FIFO's full
flag. Another stops it when a bank is read and written at one address in
one cycle. Each was seen to fail once on a fault planted in a scratch copy.
The bank write address fails only on a column written in two consecutive
cycles, which the run ``row_refill`` makes, and the response FIFO's flag
only at full, which the manager never reaches and ``tb-common`` does
(*Verification plan*, section Assertions reached by directed runs).
The third-word flag, the write places, the one-hot lanes and the split run
table are also proven against the values they copy, on the reduced manager
and together with the equivalence of the release 2.1 manager and release
1.0's (*Verification plan*, section Equivalence of retimed units).

The loop-level testbench (``tests/tb/loop``) runs the manager with the
dispatcher, the lanes and the reorder unit, and compares every word with the
reference model. *Loop rates* gives its rates against the testbench's
stand-in manager. The short cases, of a few thousand shots each, so that the
start and end of each case count (this manager from *Loop-level rate runs,
run 10*):

================= ============= =============
Case              Stand-in      This manager
================= ============= =============
rate_nominal      96.5 M/s      96.5 M/s
rate_corner       98.4 M/s      98.4 M/s
rate_small_2col   93.5 M/s      92.1 M/s
rate_small_3col   88.5 M/s      87.4 M/s
rate_small_4col   85.6 M/s      82.5 M/s
================= ============= =============

Not covered by the smoke test: ring and spill overflow, an orphan run or a
wrong ring tag, the next-stripe ring at its 250,000-piece limit, more than
four columns (bank sharing and the moves of a bank's head queue are covered
only by the loop testbench at sixteen columns), a loop or SRAM domain reset
in mid-traffic, and host traffic competing with the pieces.

Resources and known problems
----------------------------

The architecture budgets 4,500 LUTs and 14 EBRs for the manager and the
controller together. Out of context, after routing, seed 1 of ``make
pending-ooc`` (run W4 of the out-of-context run record):

======== ======== ====== ====== ===== ==========================================
Unit     LUTs     FFs    RAMW   EBR   Clocks against their targets plus a third
======== ======== ====== ====== ===== ==========================================
zbt_ctrl 424      498    23     0     sram_clk 258.9 MHz, sys_clk 206.0 MHz,
                                      met
pending  18,358   9,509  98     49    loop_clk 130.5 MHz, met;
                                      sram_clk 239.1 MHz, met
======== ======== ====== ====== ===== ==========================================

LUTs are nextpnr's TRELLIS_COMB cells, which include the four LUTs of every
distributed RAM cell, and RAMW counts the distributed RAM write cells. The
EBRs hold the four direct queues (24), the four next-row banks (20) and the
next-stripe read-ahead (5). On seed 2 the manager gave loop_clk 130.2 MHz and
sram_clk 228.8 MHz, and the controller 263.2 and 207.2 MHz.

The manager meets loop_clk plus a third on both seeds, by 0.33 ns on seed 1
and 0.32 ns on seed 2. The worst paths are the chip FIFO's write pointer
into the EBR's read enable (seed 1) and a bank move into the next-row
buffer count (seed 2), and more than two thirds of each is routing. The
manager uses about 4.5 times the LUTs that the budget leaves it after the
controller. The largest parts are the per-column counters and flags of the
sixteen next-row rings and buffers, the sixteen generation comparators, the
per-slot tag comparators of the head queues, the head queues of the banks,
the direct queues and the read-ahead, and the piece multiplexers into the
output registers.

The run record of the out-of-context timing has the paths of every step.
Not checked out of context: the I/O cell placement of the SRAM flops (there
are no pads, so ``syn_useioff`` is removed).
