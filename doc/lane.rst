Transform-and-clip lane
=======================

A lane owns one subfield at a time. It takes the subfield's context from the
dispatcher, writes the SUBFIELD word, and then passes every piece of the
subfield through the transform and cut of the record formats page (section
Transform and cut, steps 1 to 5): first the pieces of segment 1 from the
pending-fragment manager, then the subfield's own shots from its input FIFO,
then the pieces of segment 3. Each piece gives at most three results: a DAC
word for the part that stays, a right piece and a top piece, both already in
the frame of the subfield that receives them. The lane ends the subfield with
an end marker word and takes the next context.

The lane is built from a sequencer (``lane``) and a datapath
(``lane_datapath``) that accepts one entry per cycle and never stalls. Before
the sequencer issues an entry it makes sure that all three output FIFOs have
room for whatever that entry may produce, so a full FIFO only ever holds the
sequencer, and nothing inside the pipeline can be lost or written twice.

Ports
-----

All ports are in loop_clk. Types are those of ``fsc_pkg``. Every stream
follows the valid/ready rules of the unit interfaces page.

=============== === ======================= =====================================
Port            Dir Type                    Meaning
=============== === ======================= =====================================
loop_clk        in                          93.75 MHz loop clock
loop_reset      in                          synchronous reset of the loop domain
job_start       in                          one-cycle pulse, empties the lane
cfg             in  cfg_t                   ``pitch`` and ``margin`` are used
ctx_valid       in                          context from the dispatcher
ctx_ready       out                         room for one more context
ctx             in  sf_ctx_t
entry_valid     in                          own shots, each subfield closed by an
                                            end marker
entry_count     in  2                       entries in the beat, 1 or 2
entry_ready     out                         room for a beat of two, registered
entry           in  2 x lane_entry_t        ``[0]`` first, ``[1]`` only with a
                                            count of 2
lane_idle       out                         no open and no waiting context
seg1_valid      in                          segment 1 of the open subfield
seg1_ready      out
seg1_piece      in  piece_t                 ``x``, ``y``, ``w``, ``h`` and
                                            ``poison`` are used
seg1_last       in                          last beat of segment 1
seg1_empty      in                          with ``seg1_last``: the beat carries
                                            no piece
seg3_*          in                          same for segment 3
fwd_valid       out 2                       ``[0]`` right piece, ``[1]`` top piece
fwd_ready       in  2
fwd_piece       out 2 x piece_t             destination frame, row and stripe
fwd_queue       out 2 x 2                   0 direct, 1 next row, 2 next stripe
fwd_column      out 2 x 4                   column of the open subfield
own_done        out                         one-cycle pulse, see below
closed          out                         one-cycle pulse, see below
word_valid      out                         words for the reorder buffer
word_ready      in
word            out lane_word_t
fault_pulse     out ``FAULT_BITS``          one-cycle fault pulses
=============== === ======================= =====================================

Sequence of one subfield
------------------------

The lane holds two contexts: the open subfield and one waiting behind it.
``ctx_ready`` is high while the waiting slot is free, and ``lane_idle`` is high
only when both slots are empty. A context waits until the subfield before it
has closed.

For the open subfield the lane goes through these steps in order:

#. Two setup cycles, in which the datapath loads the subfield's constants.
#. The SUBFIELD word is issued.
#. Segment 1 is taken from ``seg1_*`` up to and including the beat with
   ``seg1_last``. A last beat with ``seg1_empty`` set is consumed and gives no
   piece, which is how an empty segment is sent.
#. Own shots are taken from the input FIFO up to the end marker. The end marker
   itself is consumed and gives nothing.
#. The lane waits until every entry issued so far has left the datapath and
   both forward FIFOs are empty, that is until every right and top piece of
   segments 1 and 2 has been accepted by the manager. It then pulses
   ``own_done``.
#. Segment 3 is taken from ``seg3_*`` up to the beat with ``seg3_last``, with
   the same rule for an empty segment.
#. The end marker word is issued.
#. The lane waits until the datapath and all three output FIFOs are empty. So
   every forwarded piece has been accepted by the manager and every word,
   including the end marker, by the reorder buffer. It then pulses ``closed``
   and drops the context.

``seg1_ready`` and ``seg3_ready`` are only high in their own step, so the
manager may present a segment early and it is simply held. The input FIFO holds
1,024 entries and is shared by all subfields, so the dispatcher can run ahead by
up to that many shots and end markers.

Input FIFO
----------

The dispatcher can deliver two own shots in one beat, while the sequencer
takes one entry per cycle. The input FIFO therefore writes one or two entries
per cycle and reads one. It is built from two banks of 512 entries, and entry
``p`` (counted from the last flush) is kept in bank ``p[0]`` at row ``p / 2``.
The two entries of a beat always go to different banks, so each bank sees at
most one write and one read per cycle and stays a plain dual-port EBR.

For example, after a single-entry beat the next free place is entry 1. A beat of
two then writes ``entry[0]`` to bank 1, row 0, and ``entry[1]`` to bank 0,
row 1. The read side fetches entry 0 from bank 0, entry 1 from bank 1 and so
on. Each entry passes the EBR's output register and is then copied into a head
register in flip-flops, which the sequencer sees (first-word fall-through). The
copy is there because the end marker bit steers the sequencer, and the EBR's
clock-to-output time left too little of the cycle for that logic.

A taken beat first goes into a landing register and is written into the
banks in the next cycle. The dispatcher sits far from the lanes, so its entry
registers drive only these flip-flops and never the bank write enables or the
level counter.

``entry_ready`` is a flip-flop, so the dispatcher never waits on a
combinational path through the lane's counters. It is high when the banks
hold at most 1,020 entries at the start of the cycle. That leaves room for
the beat still in the landing register and for the beat taken in this cycle,
two entries each. A full FIFO therefore holds 1,021 to 1,024 entries in its
banks and up to two more in the EBR output and head registers.
``entry_ready`` is forced low in the cycle of ``loop_reset`` or ``job_start``
and is high again in the next cycle.

A simulation assertion in the lane reports any write that would take the
banks past 1,024 entries. With the threshold at 1,022 instead of 1,020, the
dense smoke run overflows and the assertion and the smoke test's peak check
both fail.

An end marker is sent as a single-entry beat. The lane does not rely on that,
because every entry, whether first or second in its beat, is stored the same
way.

Results
-------

The DAC word of a staying part is the record formats' DAC word with kind SHOT.
Its fields are the low bits of the exact values of step 4 (``x`` and ``y`` the
low 18 bits, ``w`` and ``h`` the low 13 bits), also when the tile check fails.
A piece that is forwarded whole, or whose staying part goes up whole, gives no
word. The SUBFIELD word is built from the context as the record formats page
describes. The end marker word has ``end_mark`` set, ``poison`` equal to the
context's poison bit and every bit of ``word`` zero.

Forwarded pieces carry the destination fields below. ``reserved`` is zero.

=========== ============================ ==================== ================
Output      ``fwd_queue``                ``row``              ``stripe``
=========== ============================ ==================== ================
right ([0]) 0, or 2 when ``last_column`` subfield row         stripe, or
                                                              stripe + 1 when
                                                              ``last_column``
top ([1])   1                            row + 1              stripe
=========== ============================ ==================== ================

The lane uses ``hard_right``, ``hard_top`` and ``last_column`` from the context
as they come. It does not work out the edges itself.

Order and latency
-----------------

Each of the three output streams keeps the order in which the pieces were
taken. A piece's right and top pieces enter their FIFOs seven cycles before its
word enters the word FIFO, so on the ports the forwarded pieces of a piece
usually appear before its word. The order between the three streams is not
otherwise defined, and a testbench should compare each stream on its own.

With every ready held high and the FIFOs empty, the latencies from the cycle in
which a beat is taken on ``seg1_*``, ``seg3_*`` or the input FIFO are:

===================================== ===========
Result                                Cycles
===================================== ===========
right or top piece valid on ``fwd_*`` 16
word valid on ``word_*``              23
===================================== ===========

A shot taken on ``entry_*`` needs four more cycles before the sequencer can
take it, one in the landing register, two for the EBR read and one for the
head register.

The directed trace of the smoke test (``+trace``) shows the whole sequence for a
subfield with one piece in each segment and one shot, with every ready high. The
context is taken in cycle 0 and the segment 1 piece in cycle 4. Its right piece
is accepted in cycle 20 and the three words of the SUBFIELD, the segment 1 piece
and the shot in cycles 26 to 28. ``own_done`` follows in cycle 29 and the
segment 3 piece is taken in cycle 30. Its top piece comes in cycle 46, its word
in cycle 53, the end marker word in cycle 54 and ``closed`` in cycle 57. A
subfield thus costs about 50 cycles beyond one cycle per entry, which the rate
derivation of the specification needs.

Flow control
------------

The datapath has no enable. Every entry moves one stage per cycle, and the
multipliers run with their clock enables tied high. The sequencer instead
reserves room before it issues. It counts the occupancy of each output FIFO
from the write and read handshakes and issues only while every count is at
most 480 of the 512 entries. At most 21 entries can be in flight between the
issue register and the end of the pipeline, and the registered check lags by up
to two entries, so 32 slots cover everything in flight.

Backpressure therefore acts like this: while any output FIFO holds more than
480 entries, ``seg1_ready``, ``seg3_ready`` and the read of the input FIFO
stay low, and the SUBFIELD and end marker words wait. Entries already in the
pipeline complete and are written. The input FIFO fills, and ``entry_ready``
falls when fewer than four places are left in its banks.

``own_done`` and ``closed`` wait for the drain described above. ``own_done``
does not wait for the word FIFO, so a reorder buffer that is not reading this
lane never delays the manager's segment 3 stream to the right neighbor.

Checks, poison and faults
-------------------------

Own shots are checked as they leave the input FIFO. A shot passes when its type
is SHOT, its shape code is 0, ``0 <= x < PITCH``, ``0 <= y < PITCH``,
``1 <= w < PITCH - 2*MARGIN`` and ``1 <= h < PITCH - 2*MARGIN``. A failing shot
is dropped, gives no results and pulses ``F_SHOT_FORMAT``. Pieces of segments 1
and 3 are not checked.

The tile check of step 5 applies to every word of a staying part. A failure sets
``poison`` on that word and pulses ``F_TILE``, also when the piece was already
poisoned. The forwarded pieces of that piece are not poisoned by it, because
their own owner checks them again.

Poison is carried as follows:

* A context with ``poison`` set poisons its SUBFIELD word, its end marker word,
  every DAC word and every forwarded piece of the subfield.
* A segment 1 or segment 3 piece with ``poison`` set poisons its word and its
  forwarded pieces.

=============== ==== =========================================================
Fault bit       Bit  Pulsed when
=============== ==== =========================================================
F_SHOT_FORMAT   2    an own shot fails the check and is dropped
F_TILE          10   a staying part fails the tile check
=============== ==== =========================================================

Every other bit of ``fault_pulse`` stays zero. A pulse comes one cycle after
the event and at most one per bit per cycle.

Reset and job start
-------------------

``loop_reset`` and ``job_start`` have the same effect in the cycle they are
high. Both contexts, the input FIFO, the pipeline and the output FIFOs are
emptied, and the sequencer returns to idle. No port accepts or offers a beat in
that cycle: ``ctx_ready``, ``entry_ready``, ``seg1_ready``, ``seg3_ready``,
``word_valid`` and ``fwd_valid`` are all low. The lane takes a new context on
the first cycle after the pulse.

Datapath
--------

The datapath follows the record formats page step by step, with a few
rearrangements that keep the result exact:

* The rounding term of ``R()`` is folded into the offsets, so
  ``X0 = (PX + 2^21) >>> 22`` becomes a plain shift of a sum that already
  contains ``(ox << 14) + 2^21``.
* The cut numerators ``NX`` and ``NY`` are 21 bits wide. With ``ox`` at its
  limit and ``L = 4095`` they reach 851,968, which does not fit 20 bits.
  ``(L << 22) - (ox << 14)`` has 14 zero low bits, so below bit 14 the
  subtraction of ``gxy*y`` only borrows, exactly when a low bit of the product
  is set. The borrow enters a 25-bit subtraction as its low bit.
* In the cut product only bits 17 and up can change the result, because the
  rounding term ``2^25`` has no bits below bit 17. The low 17 bits of the
  product are dropped and the rounding term becomes 256 at that position.
* The two cuts are computed at the same time from the incoming piece, because
  ``NY`` depends on ``x`` and not on the right cut. Only the width that stays
  and the far-edge products wait for the cut decision.
* ``gxy*y`` and ``gyx*x`` are taken first, for the cuts. The local gains of
  the trapezoid terms, ``GX`` and ``GY``, are formed beside the cut stages and
  reach the products ``GX*x`` and ``GY*y`` at stage 11, so the linear parts
  ``gxy*y + (ox << 14) + 2^21`` wait in a delay line until those products
  arrive.

Each coefficient is split into a 17-bit unsigned low part and a signed high
part (7 bits for the 24-bit table coefficients, 8 bits for the 25-bit local
gains), and each product of it with an operand of up to 18 bits takes two
MULT18X18D. The cut products split the 21-bit numerator the same way and
use three MULT18X18D, with the 7 x 4 bit product of the two high parts built
in the fabric.

=============== ========== ===================================================
Products        MULT18X18D Operands
=============== ========== ===================================================
gxy*y, gyx*x    4          24-bit coefficient, 14-bit coordinate
txy*y           1          13-bit term, 14-bit coordinate
tyx*x           0          13-bit term, 14-bit coordinate, in CCU2C chains
GX*x, GY*y      4          25-bit local gain, 14-bit coordinate
NX*rgxx,        6          21-bit numerator, 24-bit reciprocal
NY*rgyy
GX*ws, GY*hs    4          25-bit local gain, 12-bit size
Total           19
=============== ========== ===================================================

Every MULT18X18D is instantiated with its input, pipeline and output registers
in use (latency 3), because ``synth_ecp5`` does not pack registers into the DSP.
The instance sits under ```ifdef SYNTHESIS``, which ``read_slang`` defines, so
synthesis must read the Yosys ECP5 cell library as a library ahead of the RTL
(``read_slang -v <datdir>/ecp5/cells_bb.v --empty-blackboxes``), as both the
out-of-context and the top-level flows do. That library has no CCU2C, so
``lane_mult.sv`` declares it as a black box under the same ``ifdef``.
Simulation and lint see behavioural models of the same latency and, for the
carry chains, of the same propagate, generate and sum.

The stages are numbered from the datapath's input register (stage 0):

======== =====================================================================
Stage    Work
======== =====================================================================
0        input register, ``x + w`` and ``y + h``
1 to 3   ``gxy*y`` and ``gyx*x`` in the DSPs
4        combine the two halves of each of these products
5        linear parts with the offsets, the numerators ``NX`` and ``NY``
5 to 10  ``tyx*x`` in the fabric, two rows per stage, from ``x`` of stages
         4 to 9
6 to 8   cut products in the DSPs
8 to 10  ``txy*y`` in the DSP, from ``y`` of stage 7
9, 10    sum the cut partial products, ``xc`` and ``yc``
11       ``GX`` and ``GY`` registered, cuts compared with the piece and every
         candidate edge formed
12       choose what stays and what goes, right and top pieces registered
12 to 14 ``GX*x`` and ``GY*y`` in the DSPs
13 to 15 far-edge products ``GX*ws`` and ``GY*hs`` in the DSPs
15       combine the halves of ``GX*x`` and ``GY*y``
16       corrected origin ``PX``, ``PY`` and the halves of the far-edge
         products
17       far-edge sums ``PX + GX*ws``, ``PY + GY*hs``
18       word fields and tile bounds
19       tile check and word registered
======== =====================================================================

Every adder sits alone in its stage, except in the ``tyx*x`` array, where two
carry chains follow each other, and no sum is wider than 40 bits. The
products are at most 43 bits, and their top bits are sign copies.

Trapezoid terms
---------------

Release 2.0 adds the terms ``txy`` and ``tyx`` of words 10 and 11 (signed 13
bits each, see the record formats page). For each piece the lane forms the
local gains at the piece's origin,

::

    GX = gxx + ((txy*y + 32) >>> 6)
    GY = gyy + ((tyx*x + 32) >>> 6)

and then runs the datapath above with ``GX`` and ``GY`` in place of ``gxx``
and ``gyy`` for the origin and both far edges. The cuts keep the base
reciprocals, so the cut stages and the time at which right and top pieces
leave do not change. ``GX`` and ``GY`` are s3.22 values of 25 bits: the term
reaches at most 2^19 in magnitude (``-4096 * -8192`` rounds to exactly 2^19),
and the table gains at most 2^23. With both terms zero the lane gives the
results of release 1.1 bit for bit.

The gains are registered at stage 11, one stage ahead of the products
``GX*x`` and ``GY*y``, and are held one more stage for the far-edge products.
The lane's latency does not grow, because the corrected origin used to wait
ten stages for the far-edge products and now waits for its own gain products
instead. Right and top pieces still leave at stage 12 and words at stage 19.

``txy*y`` runs on one added MULT18X18D. ``tyx*x`` is built in the fabric
(``lane_trap_gain``) as 13 rows ``tyx[k] * x`` added into a growing partial
sum. Each row is one run of CCU2C halves, and each half adds a bit of the
partial sum and the AND of ``x[j]`` and ``tyx[k]``, which its LUT computes in
front of the carry logic. Stage 5 adds rows 0 to 2, with rows 0 and 1 taken
as two ANDs in the same halves, and every later stage adds two rows. The two
rows of a stage share one chain, because nextpnr adds a carry-in and a
carry-out cell to every chain. A half with every input low stops the carry
between them. Row 12 carries the sign of ``tyx``. It adds ``~x`` masked by
``tyx[12]`` and a carry in of ``tyx[12]``, which together are ``-x``. The
partial sum grows by one bit per row, from 16 bits after rows 0 and 1 to the
27-bit product, so every row takes 15 halves.

The rounding and the gain take one adder per axis. ``(p + 32) >>> 6`` equals
``p[26:6] + p[5]``, and ``p[5]`` enters as the carry in of the add of the
gain. For example, with ``tyx = -37`` and ``x = 1000`` the product is
-37,000. Bits ``[26:6]`` give -579 (that is, -37,056 / 64) and bit 5 is 1,
so the term is -578, the nearest integer to -37,000 / 64 = -578.125.

The carry chains are instantiated rather than inferred, because
``synth_ecp5`` maps the ANDs of a product array to LUTs of their own and a
plain ``*`` for ``tyx*x`` took 428 logic cells. The LUT of a half holds
``g(a, b) ^ h(c, d)`` and its carry generate is the LUT with ``c = d = 0``,
so ``h(0, 0)`` must be 0. Every chain in the lane has that form.

Resources and timing
--------------------

The out-of-context run of one lane (``make lane-ooc``) reports the figures in
the lane's run record and checks them against the release 1.1 lane plus a
tenth: 3,225 logic cells and 4,788 flip-flops after packing, 11 EBRs and 19
multipliers (*Lane trapezoid terms*). The lane uses exactly 10 EBRs: 4 for
the 1,024-entry input FIFO and 2 for each 512-entry output FIFO. An input
entry has 61 bits, because the 20 reserved bits of the shot record are not
stored, so each 512-entry bank of the input FIFO fits two EBRs in their
512 x 36 mode.
