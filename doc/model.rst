Reference model
===============

The reference model is a C++17 program that turns a small text description of
a job into the bit streams a testbench drives into the corrector and the DAC
words it must see coming out. It implements *Record formats and arithmetic*
bit for bit: the transform with its trapezoid terms, the cuts with their
rounding, the edge rules, the
three queues, the output order, the DAC word, the pending piece, both CRCs,
the table entry with its parity, and the stage-error prediction and apply.
The testbench never links the model. It reads the files that the command line
writes.

The model works on the bits it writes, not on the case text. It first builds
the shot link stream and the SRAM table image (with any injected fault), then
runs the link receiver, the dispatcher and the lanes over that stream. So a
mistake in the encoders shows up as a wrong expected stream rather than being
hidden by a second path.

How it runs
-----------

Subfields are handled one at a time in input order. For each one the model
fetches the table entry from the image (bank chosen by the stripe number),
emits the SUBFIELD word, and then runs the three segments:

1. pieces from the next-stripe ring (column 0 only) and then from its
   column's next-row ring, each in queue order;
2. its own shots in input order;
3. pieces from the left neighbor's direct queue, in the order produced.

Every piece goes through the owner's coefficients and may be cut again, so a
corner shot can give five pieces (see the corner example below). Right pieces
go to the direct queue, or to the next-stripe ring from the last column. Top
pieces go to the column's next-row ring. Ring entries are packed into three
36-bit words exactly as the pending piece format says and unpacked on read,
so the row tag and poison bit follow the real encoding.

The lanes in the RTL run several subfields at once, but each queue is read in
the order it was written and each subfield's output is read out in dispatch
order, so handling subfields one by one gives the same stream. The model does
not model timing. Where a result would depend on timing, it takes the
stationary case described under *Stage error*.

The table fetch checks the entry's parity, its check word and the reserved
bits of release 2.0: words 10 and 11 must be sign-extended 13-bit values,
words 12 to 14 zero and bits ``[31:13]`` of the check word zero. It takes
``txy`` and ``tyx`` from bits ``[12:0]`` of words 10 and 11, as the
dispatcher does, so even a refused entry gives the same words (poisoned) as
the lanes. Each staying piece is placed with the local gains ``GX`` and
``GY`` at its own origin (``local_gains``), while the cuts use the base
reciprocals only. With both terms zero every word is that of release 1.x.

Faults are recorded as events, each with its fault bit from ``fsc_pkg`` and
the index in the output stream of the first word it affects. The apply pass
then blanks words the way the apply stage does: a poisoned word, a sum outside
``DEFL_MIN`` to ``DEFL_MAX`` or a stale sample blanks that word, and from the
first event on every SHOT and SUBFIELD word is BLANK because the fault is
latched.

Stage error
-----------

``apply_stage(word, sample_n, sample_n_minus_1, d, limits, poisoned, latched)``
is the apply stage for one word. It extrapolates the two samples by ``d``
dac_sclk cycles (saturated at 255), adds the shift and the yaw rotation, and
returns the output word or BLANK with a fault flag and bit. The age of the
older sample is ``d`` plus the difference of the two stamps plus
``limits.latency``, and the word is stale when that reaches
``limits.age_limit``.

For the expected stream the model uses a stationary stage: both samples carry
the case's constant error, so the prediction does not depend on ``d`` and
every word gets exactly the same term. The interferometer file carries the
same constant.

Example. With ``ex = 2.5`` grid units (raw 640) the shift is
``(640 + 128) >>> 8 = 3``. A yaw of ``2^-12`` rad (raw ``0x100000``) rotates
by one grid unit (after rounding) only from 2,048 grid units off the field origin.

Case files
----------

A case is a line-oriented text file. ``#`` starts a comment. Keywords are
upper case and may come in any order, except that ``SHOT`` lines belong to
the ``SUBFIELD`` line above them. The first line is free text and, for
generated cases, holds the generating command.

Registers and sizes:

================ ============ ===============================================
Keyword          Default      Meaning
================ ============ ===============================================
``PITCH``        1024         ``L``, 64 to 4095
``MARGIN``       16           ``m``, 0 to 255
``COLUMNS``      4            2 to 16
``TABLE_COUNT``  4096         loaded entries, an index at or beyond it is a
                              range fault
``DEFL_MIN``     -131072      lower deflector limit
``DEFL_MAX``     131071       upper deflector limit
``PACKET_SIZE``  64           data records per packet, 1 to 64
``RING_LIMIT``   250000       next-stripe ring limit in pieces; only the
                              default matches the device, smaller values are
                              for overflow tests of the model
================ ============ ===============================================

Tables, banks and stage error:

.. code-block:: text

   TABLE <bank> <index> [gxx=..] [gxy=..] [gyx=..] [gyy=..] [ox=..] [oy=..]
                        [rgxx=..] [rgyy=..] [fx=..] [fy=..] [txy=..] [tyx=..]
   BANK <bank> <first stripe>
   STAGE [ex=..] [ey=..] [eyaw=..]

A value with a ``0x`` prefix (or ``-0x``) is raw fixed point in the field's
format. Any other number is a decimal in the field's unit, rounded to the
nearest step: gains and rotation terms are plain ratios, ``ox``, ``oy``,
``fx``, ``fy``, ``ex`` and ``ey`` are grid units and ``eyaw`` is radians.
Missing gains default to 1 and everything else to 0. A missing ``rgxx`` or
``rgyy`` is computed as ``round(2^44 / gxx)``, the same rule the generator
uses. Every stripe uses bank 0 unless a ``BANK`` line names a later first
stripe. Without a ``STAGE`` line the stage error is zero.

``txy`` and ``tyx`` are the exception to these rules. They take the raw
signed 13-bit coefficient ``T`` from -4096 to 4095 (weight 2^-28 per square
grid unit), decimal or hex, never a real number, for example ``txy=-37``,
and fill words 10 and 11 sign-extended to 32 bits. A word that breaks the
reserved-bit rule can only come from a ``FAULT WORD`` line (for example a
mask of ``0x1234`` on a word 10 of zero).

The job:

.. code-block:: text

   SUBFIELD <stripe> <row> <column> <table index>
   SHOT <x> <y> <w> <h> [shape]

The header flags are not written in the case. The model sets ``last_row``
from the highest row of each stripe, ``last_stripe`` on the highest stripe,
and ``next_rows`` from the row count of the following stripe. Values must fit
their record fields. A shot that breaks the format rules (size, position or
shape) is kept and becomes an ``F_SHOT_FORMAT`` event, so a case can test it.

Injected faults:

=========================================== ================================
Line                                        Effect
=========================================== ================================
``FAULT CRC <packet> <record> [bit]``       flips one bit (default 44) of
                                            data record ``record`` of packet
                                            ``packet`` after the CRC is made
``FAULT PARITY <bank> <index> <word>``      flips parity bit 32 of that
                                            table word in the image
``FAULT INDEX <subfield> <table index>``    the header of the n-th subfield
                                            (from 0) carries this index
``FAULT WORD <bank> <index> <word> <mask>`` XORs the nonzero ``mask`` into
                                            the data bits of that table word
                                            and keeps its parity good
=========================================== ================================

A small case, the corner of the specification with neighbors 3 grid units
apart:

.. code-block:: text

   PITCH 1024
   MARGIN 16
   COLUMNS 2
   TABLE_COUNT 4
   TABLE 0 0 ox=-1.5 oy=-1.5
   TABLE 0 1 oy=1.5 fx=1024
   TABLE 0 2 ox=1.5 fy=1024
   TABLE 0 3 fx=1024 fy=1024
   SUBFIELD 0 0 0 0
   SHOT 1000 1000 50 50
   SUBFIELD 0 0 1 1
   SUBFIELD 0 1 0 2
   SUBFIELD 0 1 1 3

Subfield (0,0) cuts at 1026 on both axes. The right part is cut again at 1023
by the subfield on its right, and the upper part at 1023 by the subfield
above, so the diagonal subfield gets one piece through each and the shot
ends up in five pieces.

Command line
------------

``fsc_model CASE OUTDIR`` writes these files:

================ =============================================================
File             Contents
================ =============================================================
``shots.hex``    the shot link stream, one 80-bit record per line as 20 hex
                 digits: PACKET record, data records, CRC record, packet
                 after packet, with sequence numbers from 0 and injected
                 faults applied. It holds no IDLE records and no training.
``tables.hex``   the SRAM table image, one word per line as
                 ``AAAAA DDDDDDDDD`` (20-bit address, 36-bit word with byte
                 parity in the top four bits). Only loaded entries appear.
``expected.hex`` the DAC words, one 64-bit word per line as 16 hex digits,
                 IDLE words left out, after the stationary stage term. A line
                 ``# fault <bit> at <index>`` stands before the word with that
                 index (counting words only).
``ifm.hex``      256 interferometer frames of 128 bits as 32 hex digits, with
                 sequence 0 to 255 and CRC-16, all carrying the stage error.
                 The file can be replayed in a loop without a sequence gap.
``summary.txt``  shots, pieces, split shots and fraction, pieces sent to each
                 queue, the next-stripe ring high-water mark, unconsumed
                 pieces and the fault events, one ``name value`` per line
================ =============================================================

``fsc_model --pieces CASE`` prints every staying piece in output order: the
shot number, segment, owner, the piece in the owner's frame, its rectangle in
design coordinates (column ``c`` of stripe ``s`` starts at
``(s * COLUMNS + c) * L``, row ``r`` at ``r * L``) and its DAC word.

Comparing with the RTL
~~~~~~~~~~~~~~~~~~~~~~

Without fault markers the testbench compares every word exactly. With
markers, every word before the first marker must match or be BLANK, and once
a BLANK has appeared every later SHOT or SUBFIELD word must be BLANK. Every
word from the first marker on must be BLANK. A latched fault can act before
the marked word (for example the receiver drops a bad packet while earlier
words are still in the lanes), which is why early blanking is allowed. The
number of words after the first marker depends on how the RTL handles the
faulty input, so it is not compared.

Generator
---------

``fsc_gen --seed N [options] > CASE`` writes a case whose first line is the
command itself and whose second line states the split target and how many
shots were placed across an edge. Its random numbers come from its own
generator, so the same command gives the same file on every host.

======================== ========= =========================================
Option                   Default   Meaning
======================== ========= =========================================
``--seed N``             required  random seed
``--pitch L``            1024      ``PITCH``
``--margin M``           16        ``MARGIN``, at least 12, or at least 0
                                   with ``--trapezoid``
``--columns C``          4         ``COLUMNS``
``--stripes S``          2         number of stripes
``--rows R[,R...]``      3         rows per stripe, repeated as needed, so
                                   ``4,2,3`` gives stripes of different
                                   lengths
``--mix KIND``           small     ``small`` (0 to 6 shots a subfield),
                                   ``dense`` (20 to 60) or ``mixed`` (three
                                   in ten dense)
``--shots N[,M]``                  shots a subfield drawn from N to M,
                                   in place of the mix
``--split F``            0.2       fraction of shots placed across a hard edge
``--corner F``           0.2       share of those placed across both edges
                                   where a subfield has both
``--packet N``           16        ``PACKET_SIZE``
``--positions P``        2         row positions in the deflection field, so
                                   ``TABLE_COUNT`` is ``C * P``
``--max-shot W``         ``L / 4`` largest shot side
``--stage``              off       adds a random stationary stage error
``--edge-shots T``       0         adds ``T`` shots across the right edge of
                                   the last column in every stripe that has
                                   a next stripe, spread evenly over the
                                   edge rows (earlier rows take the
                                   remainder), so they all reach the
                                   next-stripe ring
``--edge-rows A,B``      all       the rows (``A`` to ``B``) that take the
                                   ``--edge-shots`` shots
``--fault-crc P,R``                adds ``FAULT CRC P R``
``--fault-parity B,I,W``           adds ``FAULT PARITY B I W``
``--fault-index S,I``              adds ``FAULT INDEX S I``
``--trapezoid``          off       trapezoid terms on every table, within
                                   the range below
``--term-limit T``       range     largest ``|T|`` drawn, which may go past
                                   the range
``--data-margin D``      ``m / 4`` how far shots run past ``L`` at edges
                                   with no later neighbor
======================== ========= =========================================

Tables get gains within 2e-4 of one, rotation terms within 1e-4, offsets
within 1.5 grid units and reciprocal gains from the same rounding rule as the
model. At ``L = 1024`` the correction at any tile edge then stays below about
2 grid units, and neighbors can differ by about 3. The generator keeps a
guard band of 6 grid units around every hard edge: a shot meant to stay ends
at least 6 units short of it, and a shot meant to split crosses it by at
least 6 units on both sides. The number of split shots is therefore known
exactly. It is ``round(F * shots)`` unless fewer shots sit in subfields with
a hard edge. The ``--edge-shots`` shots count toward it, so ``--split`` must
be at least their share, and the rest are drawn as before. At soft edges a
shot may reach up to ``m - 6`` units past the tile, which exercises the
overlap.

With ``--trapezoid`` each table draws ``txy`` and ``tyx`` on its own, so
neighbors, and the two tables beside a corner, differ. Two draws in ten take
``+T``, two ``-T``, one zero and the rest a uniform value in ``[-T, T]``.
``T`` is the smaller of the two limits of the specification (section
Trapezoid terms) unless ``--term-limit`` sets it:

* the margin budget, ``(m - D - b - 0.25) 2^28 / (L (L + m))``, where ``D``
  is the data margin and ``b`` the base map's largest displacement of an
  edge, ``(3e-4 (L + m) + 1.5)`` scaled as below;
* the stitching tolerance, ``2^26 / ((L + m) H)`` with ``H`` the largest
  shot side.

Both are written on the third line of the case, for example ``# terms up
to 4, margin budget 143, stitching tolerance 4, data margin 4`` for ``L =
4095``, ``m = 16`` and shots up to 4,062. The base map's gains, rotation and
offsets shrink by ``m / 16`` below ``m = 16``, down to the identity at ``m =
0``, so that small margins are left to the terms. Shots at edges with no
later neighbor end at most ``D`` past the tile. The cuts do not see the
terms, so the guard band and the exact split count hold as before.

Tests
-----

=========================== ==================================================
Target                      What it does
=========================== ==================================================
``refmodel``                builds ``fsc_model`` and ``fsc_gen`` in
                            ``$(BUILD)/refmodel``
``refmodel-test``           unit tests with hand-worked values, property
                            tests over every ``tests/cases/gen_*.case``
                            and ``seam_bound``
``refmodel-cases-check``    reruns the command on the first line of every
                            generated case and fails on any difference
``refmodel-cases``          rewrites the generated cases from their first
                            lines (not part of ``make test``)
``refmodel-cli``            runs the command line on every ``gen_`` and
                            ``unit_`` case and checks that all five files
                            and the piece listing are written
=========================== ==================================================

The hand-worked tests cover an interior shot, the right and top edges, the
five-piece corner, the stripe edge, soft-edge overlap on the right and left,
the soft top of the last row, the soft right edge of the last stripe and of
rows that the next stripe does not have, the seam of the specification
(``L = 1601``, gain 1.0005, offsets 0 and 0.8005, where the left piece ends
at 1601 exactly where the right piece starts), the segment order, each
injected fault, the tile check, ring overflow and row tags, the stage term,
prediction, the age limit and both deflector limits. The arithmetic is
written beside each test. One more test reads ``gen_edge_shots.case``
(25 stripe-edge shots over rows 1 to 3 and nothing else) and checks that
column 0 of the next stripe reads 9, 8 and 8 pieces in those rows and none
elsewhere.

For every generated case the property tests check that the pieces of every
shot tile it in design coordinates (inside the shot, no overlap, areas add
up), that every corrected piece lies inside its owner's extended tile, that
subfields, segments and own shots keep their order, that no shot gives more
than five pieces, that every queued piece is consumed, and that the split
count equals the generator's plan and lies within ``0.5 / shots + 0.005`` of
the target. They also read back the written files: every packet CRC, every
table word parity and every frame CRC-16. A separate test feeds each
property check a broken piece list (a missing, a doubled or a shifted piece,
swapped shots, a piece outside its tile, an off-target split count) and
expects it to fail.

Trapezoid terms have tests of their own. The local gains are worked by hand
at both rounding halves and at the corners of the coordinate range, where
``-4096 * -8192`` rounds to exactly 2^19. A piece at (3000, 3000) with
``txy = 2048`` and ``tyx = -1024`` is placed by hand, and the case reader,
the table words and every branch of the reserved-bit rule are checked. The
case ``unit_trap_t1.case`` is review row T1: its staying piece ends at
``X1 = 4097`` and leaves a wedge of 3.85 design units at its top.

``seam_bound`` measures the stitching error of ``unit_trap_t1.case`` and of
every ``gen_trap_*.case``. Wherever two pieces of a shot meet in design
coordinates, each one's edge (from its DAC word) is compared, in real
arithmetic, with the exact image of the seam under its own subfield's map at
both ends of the shared part. The rotation term is taken at the piece's
origin, because a rectangle does not follow it in release 1.x either, so
only the terms are measured. Each edge must stay within ``|t| (|x| + w) h``
on x (``|t| (|y| + h) w`` on y) of the piece, plus a rounding allowance of
half a grid unit for the rounded edge and ``2^-23 (|x| + w)`` for the
rounded gain. The wedge, the difference of the two edges in design units,
must stay within the sum of both limits divided by the local gains. Cases
whose third line shows terms inside both limits must also hold every edge to
the quarter-unit tolerance plus the same allowance.

====================== ============ ============ =========================
Case                   Terms        Widest wedge Share of its limit
====================== ============ ============ =========================
unit_trap_t1           128          3.852        77%
gen_trap_4095          4 (range)    0.934        93%
gen_trap_4095_budget   143          8.529        93%
gen_trap_margin_255    2700         123.648      99%
gen_trap_margin_4      255 (range)  0.842        75%
gen_trap_margin_0      1000         0.149        15%
gen_trap_stripe_edge   126 (range)  0.989        91%
====================== ============ ============ =========================

The widest wedges come within 1% of the limit, so the bound is tight. Two
tests must fail. With the plan's bound before review, ``|t| w h``, the T1
wedge of 3.85 is over its limit of 1.19, and the T1 case, sixteen times the
range for its shot size, is over the tolerance. ``gen_trap_margin_0`` goes
past the margin budget (which allows no term at ``m = 0``) on purpose: at
``L = 200`` its terms move a corner by 0.15 grid unit, which the rounding
absorbs, so it has no tile fault.
