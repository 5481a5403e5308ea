Field stitching corrector specification
=======================================

The corrector takes fractured shots from the pattern data path, moves each
shot by the gain, rotation and offset of its subfield, cuts it where the
corrected shot leaves the subfield's tile, and sends every piece to the
deflector and shaper DACs in the subfield that covers it. The stage error
measured by the interferometer is added to every word just before the DAC
serializers. The image runs on an LFE5U-85F, grade 8, CABGA756, and must
correct 90 M shots per second with no lost or doubled exposure.

This page holds the rules that tie the units together and derives the main
figures from the sizes that the unit pages and the RTL actually have. What
is seen at each pin and register is in *Interface specification*.

Geometry and ownership
----------------------

A job is a sequence of stripes. A stripe is ``COLUMNS`` subfields wide (2 to
16) and any number of rows long. Rows are exposed in order while the stage
moves along y, columns go in increasing x within a row, and stripes step in
+x, always in the same stage direction. Every subfield has a square tile of
pitch ``L`` (register ``PITCH``) in its own frame.

The right and top edges of a tile are hard, because the subfields beyond them
come later. The left and bottom edges are soft, because the subfields beyond
them have already been exposed, so a subfield may also expose up to ``m``
grid units (register ``MARGIN``) past them. Edges with no later neighbor are
soft as well. These are the top of a stripe's last row, the right side of the
job's last stripe, and the right side of any row that the next stripe does
not have. Where extended tiles overlap, the later subfield owns the overlap.

A lane moves a piece through its owner's coefficients and cuts it at the hard
right edge, then cuts what stayed at the hard top edge. Cuts are made at
integer design coordinates, so the pieces of a shot tile it exactly by
construction, and every cut piece moves to a strictly later subfield, so the
loop always ends. The transformed image only decides where to cut and who
owns each piece. Each edge of a staying piece is rounded on its own and the
size is the difference of the rounded edges, so two pieces that share a seam
in design coordinates also share it on the DAC grid wherever their
subfields' maps agree.

Example. Take ``L = 1601`` with one DAC step per grid unit, two neighbors of
gain 1.0005 and x offsets 0 and 0.8005, so their maps meet exactly at the
seam. A shot at ``x = 800`` with width 1000 is cut at
``1601 / 1.0005 = 1600.2``, which rounds to 1600. The left piece has the
corrected edges 800.4 and 1600.8, sent as 800 and 1601, so its width is 801.
The right piece starts at ``-1`` in the neighbor's frame, which corrects to
``-0.2`` and is sent as 0, that is 1601 in the first frame. The seam is
exposed once. Rounding the origin and the size separately would have sent a
width of 800 and left the strip from 1600 to 1601 unexposed.

A corner shot gives at most five pieces: one in its own subfield, one in the
right neighbor, one in the subfield above, and two in the diagonal
subfield, which receives one piece through the right neighbor and one
through the subfield above when their corrections differ. The two diagonal
pieces are disjoint in design coordinates, because one lies right of the
first cut and the other left of it.

A corrected piece outside its owner's extended tile is a table fault. Its
word is poisoned and blanked at the apply stage.

The coefficients are a gain, rotation and offset per axis and, from release
2.0, a trapezoid term per axis (section Trapezoid terms). The cuts use the
base map alone, so the tiling, the forward-only rule and the five-piece
bound above hold whatever the terms are.

Output order
------------

Subfields leave in input order. Within a subfield the output is one
SUBFIELD word followed by three segments:

1. pieces that waited in memory, first from the previous stripe (column 0
   only), then from the row below, each in queue order;
2. the subfield's own shots in input order;
3. pieces from the left neighbor in the order the neighbor produced them.

The reference model implements the same rule, so the testbench compares the
whole stream word for word. The job's last subfield is closed by the END
record of *Record formats and arithmetic*.

Dependencies and lanes
----------------------

Lanes own whole subfields. The dispatcher gives each new subfield to the
lowest-numbered lane that is idle and whose previous subfield the manager has
acknowledged, and sends the lane number to the reorder unit, which reads the
lanes' output buffers in that order.

A subfield starts segment 1 only after every subfield that feeds its memory
queues has closed and the manager has acknowledged that subfield's last
write. The feeders are the subfield below, and for column 0 of every stripe
after the first also the previous stripe's last-column subfield in the same
row. A subfield starts segment 3 once its left neighbor has finished
segment 2, because a segment-3 piece is narrower than a shot and its origin
lies at the left edge of the tile, so it can never cross the hard right edge
again. Lanes close in whatever order these rules allow. The oldest open
subfield always has its dependencies met (its feeders are older and closed)
and its output drained (the reorder unit is reading it), so the loop cannot
deadlock.

These rules give each destination subfield exactly one writer per queue, but
they do not stop two subfields of different stripes from writing one ring at
the same time. Near a stripe boundary the last-row subfields of stripe ``s``
and the row-0 subfields of stripe ``s + 1`` can be open together, and both
write the next-stripe ring from the last column and the next-row ring of
their column. The rule is that every destination reads exactly its own
pieces, in the order they were produced, whatever the interleaving of the
writers. Either the manager keeps the two stripes' entries apart or row 0 of
a stripe must also wait for the previous stripe's last row in its column.
The dispatcher as built has no such dependency, so the manager must do it.

Queues
------

The pending-fragment manager keeps three kinds of queue.

============== ================ =====================================================
Queue          Where            Carries
============== ================ =====================================================
direct         on chip, spill   right pieces to the next column of the same row
               to SRAM
next row       SRAM ring per    top pieces to the subfield above
               column
next stripe    one SRAM ring    right pieces from the last column to column 0 of the
                                next stripe, same row
============== ================ =====================================================

The next-stripe ring works as a ring because stripes are written in one
direction, so the previous stripe produces its pieces in the order that the
next one consumes them. Every ring entry carries its destination row and
stripe, and a mismatch on read is a fault (F_ROW_TAG). Consecutive stripes of
different lengths cannot leave stale entries, because the right edge is soft
for rows that the next stripe does not have.

The live occupancy of the next-stripe ring is limited to 250,000 pieces,
counted across the stripe that drains the ring and the stripe that fills it.
The ring drains only as the stripe advances, so holding the input cannot free
it. The pattern data path must keep within this limit. The manager reports
the high-water mark, and an overflow latches F_RING_OVERFLOW and blanks.

Memories
--------

The SRAM is a 36 Mbit ZBT part (1M words of 36 bits) at 150 MHz. Each word
holds 32 data bits and four even byte-parity bits.

================================ =========== ==================================
Region                           Words       Contents
================================ =========== ==================================
Tables                           131,072     2 banks of 4,096 entries of 16 words
Next-stripe ring                 750,000     250,000 pieces of 3 words
Next-row rings and direct spill  167,504     55,834 pieces of 3 words
Total                            1,048,576
================================ =========== ==================================

Next-row rings and spill
~~~~~~~~~~~~~~~~~~~~~~~~

The last region holds one next-row ring per column and one spill ring per
direct queue. We size both so that no subfield inside the size limits of
section Subfield size limits overflows (up to 15,000 shots per subfield), even
when every split shot goes to the one edge that loads the queue most. A
subfield of ``S`` shots then forwards up to ``0.2 S`` pieces into one queue,
3,000 at 15,000 shots.

* Spill. A lane's direct queue holds the right pieces of at most two of its
  subfields, because a lane takes its next subfield only after its previous
  one has closed, and a subfield closes only after it has read its own left
  neighbor's pieces. Two subfields of 15,000 shots give 6,000 pieces, of which
  2,048 stay on chip, so each lane needs 3,952 pieces in the SRAM. We give
  each lane 6,144 pieces (18,432 words), 73,728 words for the four lanes,
  which holds two subfields of up to 20,480 shots.
* Next-row rings. A column's ring and its on-chip buffer hold at most two
  runs, the one that the subfield above is reading and the one that the
  same subfield writes for the row after it. The remaining 93,776 words
  (31,258 pieces) are split evenly over the next power of two at or above the
  column count: 15,629 pieces per column at two columns, 7,814 at three and
  four, 3,907 at five to eight and 1,953 at nine to sixteen. With the buffer
  of 1,024, 512 or 256 pieces, two runs of ``0.2 S`` fit up to ``S`` =
  41,630 at two columns, 22,095 at three and four, 11,045 at five to eight
  and 5,522 at nine to sixteen, and twice that with the nominal tenth per
  edge.

Above nine columns the worst split overflows a ring from 5,522 shots per
subfield, which is above the largest size at full rate there (3,540 in the
worst split, section Subfield size limits). Any overflow latches
F_QUEUE_OVERFLOW and drops the piece.

Table entries are indexed by the table index of the subfield header, which
names the subfield's position in the deflection field, so many subfields
share an entry. An index at or beyond ``TABLE_COUNT`` is a format fault
(F_TABLE_RANGE).

Table banks
~~~~~~~~~~~

The host writes tables into the inactive bank and then writes
``TABLE_SWITCH`` with that bank and the first stripe that uses it. Each fetch
picks its bank from the stripe number of the subfield being fetched, so a
prefetch across a stripe boundary reads the right bank. The dispatcher keeps
recently used entries on chip. A ``TABLE_SWITCH`` to bank B drops every
cached entry of bank B, because the host has just rewritten it, and an entry
read with a parity error is never cached. A switch that names the bank of a
fetch in flight poisons that subfield (F_TABLE_CHECK), because its entry may
be half old and half new.

Example. Stripes 1 to 4 use bank 0 and the cache holds bank 0 entry 7.
Stripe 5 uses bank 1 and has no subfield with index 7. The host rewrites
bank 0 and names stripe 6 as its first user. The switch drops bank 0 entry 7
from the cache, so the first subfield of stripe 6 with index 7 fetches the new
entry from the SRAM.

Any parity error latches a fault at once. A bad piece is marked poisoned and
the mark travels with it to the apply stage. A bad table word poisons every
piece of its subfield.

Reserved table bits
~~~~~~~~~~~~~~~~~~~

A table entry with a reserved bit set (*Record formats and arithmetic*,
section Table entry) is a table fault, F_TABLE_RESERVED, and is handled as
a check-word mismatch is. The entry is never cached, every piece of the
subfield is poisoned and blanked at the apply stage, and the fault latches.
If the check word also names another index or bank, F_TABLE_CHECK is raised
as well. A parity error in the entry hides both, as it hides a check-word
mismatch alone. In releases 2.0 and 2.1 the reserved bits are words 12 to
14, the check word above index and bank, and the bits of words 10 and 11
above a sign-extended 13-bit term.

The rule protects the golden image. When an update fails, the board boots
the golden image and the host may load the tables it had loaded for the
update. An image that misread those tables would expose every shot with the
wrong correction and latch nothing. Release 1.0 ignores words 10 to 14 and
compares only the low 13 bits of the check word, so it never goes into the
golden region. Release 2.1, the golden image, runs the trapezoid terms of
words 10 and 11 as release 2.0 does and refuses any other nonzero reserved
bit.

The check word's bits ``[31:13]`` are the table format number. The format
of releases 2.0 and 2.1 is number 0. Any later release that changes the
meaning or the scale of any table word, including a release that puts a new
field into words 12 to 14, must give its entries a nonzero format number.
Release 2.1 treats a nonzero number as a reserved bit, so every subfield
whose entry carries one is blanked and the host sees F_TABLE_RESERVED. The
number is needed because not every change shows in the reserved bits. For
example, a format that keeps ``txy`` in 13 bits but weighs it at 2^-30 per
square grid unit passes every other check of release 2.1, which would then
apply each term four times too large (review row U5). With format number 1
in its check words, the same tables are refused instead.

Trapezoid terms
---------------

Release 2.0 adds a trapezoid term to each axis of the transform, in the
subfield's own frame::

    x' = gxx x + gxy y + txy x y + ox
    y' = gyx x + gyy y + tyx x y + oy

The lane folds each term into a local gain at the piece's origin,
``GX = gxx + txy y`` and ``GY = gyy + tyx x``, and then runs the transform of
release 1.x with GX and GY in place of gxx and gyy, for the origin and both
edges (*Record formats and arithmetic*, section Transform and cut, step 0).
Every piece of a shot is evaluated at its own origin, so a trapezoid is
followed from piece to piece, but each piece is still sent as a rectangle.
The cuts keep the base reciprocals ``rgxx`` and ``rgyy``.

Two limits decide which terms a job may use: the stitching tolerance, which
depends on the shot size, and the margin budget, which depends on ``L`` and
``m``. The host must keep both in its tables and its pattern data. The
hardware checks only the second, through the tile check.

Coefficient format
~~~~~~~~~~~~~~~~~~

The term at the corner of the largest tile sets the format. At
``x = y = 4,095`` the product ``x y`` is 16,769,025. With a weight of 2^-28
per square grid unit, one step of the coefficient moves that corner by
16,769,025 / 2^28 = 0.06247 grid unit, just under a sixteenth, and the 13
bits from -4,096 to 4,095 reach -255.88 to 255.81 grid units. The s2.22
format that release 1.0 reserved for these words has a step of 2^-22, which
is 3.998 grid units at the same corner, far coarser than the DAC grid.

The lane rounds ``txy y`` to the gains' 22 fraction bits. This moves a point
by at most ``2^-23 |x|``, 0.0005 grid unit at ``x = 4,111``, and the model
does the same rounding bit for bit.

On a large tile only a small part of the range is usable, as the limits below
show. The full range is there for small tiles, where the same corner term
needs a larger coefficient.

Stitching error
~~~~~~~~~~~~~~~

A rectangle cannot follow the skew of the map. The right edge of a staying
piece ``(x, y, w, h)`` is placed where the map puts it at the piece's bottom,
and at its top the map would put it further out by ``txy (x + w) h``. In
the same way the top edge is exact at its left end and off by
``tyx (y + h) w`` at its right end. The stitching error of a piece, measured
against the image of its design edges under its owner's map and beyond the
rounding to the DAC grid, is therefore at most:

* ``|txy| (|x| + w) h`` on x,
* ``|tyx| (|y| + h) w`` on y.

The left and bottom edges are off by less. Where two edges meet in design
coordinates, their errors add. At a hard right edge the neighbor's piece
starts near its own ``x = 0``, where its term is almost zero, so the staying
piece's error opens a wedge between the two pieces when ``txy`` is positive
and makes them overlap when it is negative.

Example (review row T1). Take ``L = 4,095``, two neighbors with the same
table, unit gains and ``txy = 8 / 4,095^2`` (``T = 128``). The shot
(4,000, 1,000, 200, 2,000) is cut at 4,095, and the staying piece
(4,000, 1,000, 95, 2,000) gets ``GX = 1 + 2,000 x 2^-22`` and is sent with
``X0 = 4,002`` and ``X1 = 4,097``.
The map takes the design edge ``x = 4,095`` to 4,096.95 at ``y = 1,000`` but
to 4,100.86 at ``y = 3,000``, so at its top the word reaches only design
``x = 4,091.15``. The neighbor's piece starts at 4,095 over its whole
height. A wedge 3.86 grid units wide at the top and 2,000 tall is not
exposed (for a negative ``txy`` it would be exposed twice). The bound gives
128 x 4,095 x 2,000 / 2^28 = 3.91, and the rounding of ``X1`` takes the
rest. A bound built from the piece's own width, ``|txy| w h``, would give
0.09.

Evaluating the gains at the middle of the piece instead of its origin would
halve the error. Release 2.0 evaluates them at the origin.

Stitching tolerance
~~~~~~~~~~~~~~~~~~~

We set the stitching tolerance at a quarter of a grid unit per edge, so a
seam opens or overlaps by at most half a grid unit, which is what the
rounding of one edge to the DAC grid already allows. A staying piece that
keeps to the margin budget below has ``|x| + w`` and ``|y| + h`` of at most
``L + m``. With ``H`` the largest shot size of the job (height for the x
term, width for the y term), every edge keeps the tolerance when::

    |T| (L + m) H / 2^28 <= 1/4,   that is   |T| H <= 2^26 / (L + m)

At ``L = 4,095`` and ``m = 16`` this is ``|T| H <= 16,324``. The largest
coefficient for a given shot size follows, and the same pairs read backwards
give the largest shot size for a given coefficient (``m = 16``):

=================== ============ ============ ============
Largest shot size   L = 1,024    L = 2,048    L = 4,095
=================== ============ ============ ============
64                  1,008        508          255
128                 504          254          127
256                 252          127          63
512                 126          63           31
1,024               .            31           15
2,048               .            .            7
largest allowed     65 (991)     16 (2,015)   4 (4,062)
=================== ============ ============ ============

The table of the example in section Stitching error is about 16 times
over the tolerance, which allows ``|T|`` up to 8 for its 2,000-unit shot.

The host keeps the tolerance, through its tables and the shot sizes of its
pattern data. The hardware does not check it: a piece past the tolerance
still lies inside its extended tile and is exposed as computed.

Margin budget
~~~~~~~~~~~~~

The soft margin ``m`` is shared by everything that can move a piece's edge
outward, and the tile check allows exactly ``m`` (``-m <= X0`` and
``X1 <= L + m``, the same on y). We keep one budget for every edge:

========= ======================================================================
Share     What it is
========= ======================================================================
``u``     how far the pattern data runs past ``L`` at an edge with no later
          neighbor, where shots are not cut (release 1.x allows up to ``m``)
``D``     how far the base map (gains, rotation and offset) moves such an edge
          outward, and at a seam how far the two neighbors' base maps disagree
``tau``   the trapezoid term inside the extended tile,
          ``|T| L (L + m) / 2^28``. It moves a soft edge outward, and at a hard
          edge it is the cut's offset (section Cut tolerance)
``r``     0.25 grid unit for rounding: the cut's half unit beyond the DAC
          grid's for gains above 1, its 4-bit numerator, the reciprocal's last
          bit and the neighbor's term over the few units between the cut and
          the seam, for any gain below 1.2
========= ======================================================================

The budget holds when ``u + D + tau + r <= m``. For a given ``L`` and ``m`` it
permits::

    |T| <= (m - u - D - 0.25) 2^28 / (L (L + m))

=========== ============== ============ ============ ============
L, m        Steps per unit u + D = 0    u + D = 4    u + D = 8
=========== ============== ============ ============ ============
4,095, 16   15.95          251          187          123
4,095, 32   15.88          504          440          377
2,048, 16   63.50          1,000        746          492
1,024, 16   252.06         3,969        2,961        1,953
=========== ============== ============ ============ ============

A job uses the smaller of this limit and that of the stitching tolerance. At
``L = 4,095`` and ``m = 16`` with shots up to 256 grid units, the tolerance
allows 63 and the budget 251 with ``u + D = 0``, so the job may use up
to 63.

Example (review row T4). Take ``L = 4,095``, ``m = 16``, the identity as base
map, and the last column of the job's last stripe, whose right edge has no
later neighbor and stays soft. The shot (4,094, 4,000, 17, 10) ends at
``x + w = 4,111 = L + m``, which release 1.x accepts, so ``u = 16`` and
nothing is left for a term. With ``txy = 15 / L^2`` (``T = 240``, well inside
the format's range), ``GX = 1 + 15,000 x 2^-22`` and ``X1 = 4,126``, beyond
4,111. The piece is a table fault, and a job that release 1.x would write is
blanked. The same table with ``u + D = 0`` keeps the budget, since 240 is
below 251.

A table beyond the budget gives table faults, never a wrong exposure. A
piece whose corrected edges leave the extended tile fails the tile check, so
it raises F_TILE and its word is poisoned and blanked. Ownership is decided
in design coordinates by the base map, so no piece moves to another subfield
or is exposed twice because of a term.

Cut tolerance
~~~~~~~~~~~~~

The cuts use the base reciprocals, so a cut lands where the base map meets
the hard edge, while the full map meets it elsewhere. The distance is at
most the term at the tile corner divided by the gain, ``|t| L^2 / g`` design
units, plus the rounding of release 1.x (half a design unit and the 4-bit
numerator). At ``L = 4,095`` and ``T = 251`` that is 15.68 design units. In
corrected coordinates the staying piece then ends up to ``tau`` past the hard
edge, or, where the host has set the neighbor's offset to follow the term,
the forwarded piece starts up to ``tau`` inside the neighbor's soft margin.
The margin budget keeps both within the ``m`` that the tile check allows.
The budget's rounding share was derived by hand, not proven. The top-level
cases top_trap_margin_inside, top_trap_margin_over_right and
top_trap_margin_over_top test it at the limit on both neighborless soft
edges, and the model's generated trapezoid cases (``fsc_gen --trapezoid``)
keep every piece of a table within the budget inside the tile check.

Because the cuts do not see the terms, the split decisions, the five-piece
bound, the segment-3 argument and the split fraction are those of release
1.x.

Release 1.x compatibility
~~~~~~~~~~~~~~~~~~~~~~~~~

With both terms zero, ``AX`` and ``AY`` are zero and release 2.0 gives word
for word the output of release 1.x on every case. This needs the cut product
``NX * rgxx`` to stay exact. Narrowing the reciprocal to s2.16 to save a
multiplier would move cuts on tables without terms (review row T3). With
``L = 4,095``, zero offset and rotation and ``rgxx = 0x3FEDFF``, ``NX`` is
65,520 and release 1.x computes 4,090.5001, which rounds to a cut at 4,091.
The narrowed reciprocal 0xFFB7 gives 4,090.4386 and a cut at 4,090, so the
shot (4,000, y, 200, h) would split into pieces 90 and 110 wide instead of
91 and 109.

After a reconfiguration
~~~~~~~~~~~~~~~~~~~~~~~

A failed update boots the golden image, release 2.1, which takes the
tables of format 0 with their trapezoid terms. ``TABLE_COUNT`` is zero after
any configuration, so the host always reloads its tables, and it reads
VERSION first to choose their format. A job whose tables need a later format
cannot run on the golden image, and the host stops and reports the failed
update. The steps are in *Interface specification*, section Tables.

Rates and budgets
-----------------

Shot link. 16 pairs at 500 Mb/s carry 8.0 Gb/s, which is 100 M records of 80
bits per second. A packet of 64 data records adds a PACKET and a CRC record,
and a subfield adds one header, so a mean subfield of ``S`` shots needs
``(1 + 1/S) x 66/64`` records per shot. At ``S = 100`` and 90 M shots per
second that is 90 x 1.01 x 1.031 = 93.7 M records per second, 94% of the
link, and the 3.7 M overhead records per second take 3.7% of it, within the
architecture's 10%. The link fits 90 M shots per second while
``(1 + 1/S) x 1.031 <= 100 / 90``, that is for ``S >= 12.9``.

Dispatcher. It moves up to two shots per loop_clk cycle into a lane,
187.5 M shots per second, and a header shares its beat with the shot before
it (*Subfield dispatcher*, section Normal operation). Its rate scenario
measured 1.35, 1.91 and 1.98 shots per cycle for subfields of 8, 40 and 200
shots with cached entries. A lane still takes one shot per cycle, so while
one lane holds the oldest subfield the dispatcher gains only through the
other lanes, and the limits below still compare the cycles that hold the
dispatcher with ``S / 24`` per subfield of ``S`` shots (one lane's 93.75 M
passes against 90 M shots).

Lanes. Four lanes at 93.75 MHz give 375 M passes per second. With a fifth of
shots split into two pieces the loop needs 90 x 1.2 = 108 M passes per
second. One lane alone carries 93.75 M passes, or 93.75 / 1.2 = 78.1 M shots
per second.

DAC link. 15 pairs at 500 Mb/s carry 7.5 Gb/s. The 64-to-60 gearbox sends 15
words in every 16 cycles of dac_sclk, 117.19 M words per second. At 90 M
shots per second, a fifth split into two pieces and one SUBFIELD word per
100 shots, the output is 90 x (0.8 + 0.2 x 2) + 0.9 = 108.9 M words per
second, 93% of the link. The link is full when split shots average ``p``
pieces with 90 x (0.8 + 0.2 p) + 0.9 = 117.19, that is ``p = 2.46``. Beyond
that the shot link's hold throttles the input and no shot is lost. Both
external figures (90 M shots per second and the DAC link rate) are kept. The
link also needs ``1.2 + 1/S <= 117.19 / 90``, that is ``S >= 9.8``.

SRAM. At 70% efficiency the SRAM gives 150 x 0.7 = 105 M accesses per
second. A tenth of the shots passing through the SRAM, written and read at 3
words each, costs 9 x 2 x 3 = 54 M. This is an upper bound, because the
manager sends a top piece straight to its column's on-chip buffer whenever
the column's ring is empty, and in the nominal mix most next-row pieces
never reach the SRAM. A table fetch costs 16 words for every
subfield that misses the cache, at most 0.9 x 16 = 14.4 M at 100 shots per
subfield. The total is at most 68.4 M, 65% of the usable rate. The
architecture's 7 M for table fetches dates from 8-word entries. With the
16-word entries that the trapezoid change needs, the figure doubles and still
fits. If every subfield missed, the 51 M left after the pieces would need
``90 x 16 / S <= 51``, that is ``S >= 28.2``. Right-edge pieces stay on chip,
because also sending them through the SRAM would exceed the budget. How the
controller shares the port between pieces, fetches and host accesses is not
documented yet.

Shot FIFO and hold
~~~~~~~~~~~~~~~~~~

The shot FIFO holds 1,024 records, and its write side takes records up to a
level of 1,022, keeping two entries spare for its registered ready. Hold is
asserted at a level of 768 and released below 640. After the level reaches
the threshold, at most 140 more records arrive (2 for the compare and hold
flop, 4 for the board and the sender's synchronizer, 128 for the sender to
finish its packet and 6 on the wire and in capture, with the 4 and the 128
assumed from the sender). The threshold must therefore be at most
1,022 - 140 = 882, and 768 leaves 114 records spare. At the full link rate
the FIFO absorbs a dispatcher stall of 768 / 100 M = 7.7 us before the sender
is held. Below 640 records the dispatcher needs 640 / 93.75 M = 6.8 us to
empty the FIFO, far longer than the sender takes to resume, so the
hysteresis never starves the dispatcher.

Table cache
~~~~~~~~~~~

The cache is direct mapped with 256 sets on ``table_index[7:0]``. A job whose
indices differ in their low 8 bits misses only on the first use of each
index after a job start or a ``TABLE_SWITCH`` naming the bank, because both
sweep the tags. A sweep holds lookups for 259 cycles (2.76 us). During it the
link adds at most 276 records to the shot FIFO, far below the hold
threshold, and the dispatcher's margin of 3.75 M shots per second clears them
in 276 / 3.75 M = 74 us. A switch once per stripe therefore costs no rate as
long as a stripe lasts longer than that (6,660 shots at 90 M per second).

Subfield size limits
~~~~~~~~~~~~~~~~~~~~

One subfield runs in one lane, so the sustained rate depends on the mean
subfield size ``S``. The figures below assume:

* a fifth of shots split in two, with the pieces half across the right edge
  and half across the top edge, so a subfield takes ``n1 = 0.1 S`` pieces in
  segment 1 and ``n3 = 0.1 S`` in segment 3 (the nominal mix),
* cache hits for every lookup, unless stated,
* the manager as built (*Pending-fragment manager and SRAM controller*): it
  acknowledges ``closed`` in the next cycle, holds each request in a buffer
  and sends the first piece of a segment three cycles after it, and streams one piece
  per cycle from chip with ``last`` on the last piece. Segment 1 streams
  from chip for up to ``B`` next-row pieces (``B`` = 1,024 up to four
  columns, 512 from five to eight and 256 from nine to sixteen) and 1,024
  next-stripe pieces, and segment 3 for up to 2,048 pieces. Beyond that a
  segment runs at the SRAM's read-ahead rate, about 0.5 pieces per cycle,
* one DAC word per lane pass.

The lane costs come from the smoke trace of *Transform-and-clip lane*
(section Order and latency). With one entry in each segment the context is
taken in cycle 0 and ``closed`` pulses in cycle 57, so a lane spends 54
cycles per subfield beyond one cycle per entry. Of these, 4 come before the
first segment-1 beat, 24 lie between the last own shot and ``own_done``, and
27 between the last segment-3 beat and ``closed``. The dispatcher adds 6
cycles from the header to the context on a hit and 1 cycle from
``closed_ack`` to the next dispatch (*Subfield dispatcher*, section
Latencies), and the manager 1 cycle from ``closed`` to ``closed_ack``.

A segment without pieces still costs its lane one cycle for its empty last
beat. Column 0 has no left neighbor and sends one in segment 3 for every
subfield, and in the nominal mix a segment of the other columns is empty
with probability ``0.9^S``. At ``C`` columns a subfield therefore carries
``e = 1/C + 2 (C - 1)/C x 0.9^S`` empty beats on average, 0.42 at four
columns and 21 shots.

Smallest mean size. Three limits apply besides the links and the SRAM.

* Lanes. Each lane is held for ``1.2 S + 63 + e + d`` cycles per subfield:
  the passes, 54 in the lane, 7 in the dispatcher, 1 for ``closed_ack``, 1
  for the manager, the empty beats, and ``d``, the cycles for which a free
  lane waits because the dispatcher is still moving the previous subfield's
  shots into another lane. The manager's cycle comes from its request
  buffer. The lane is ready for segment 1 four cycles after its context,
  ``seg1_req`` comes two cycles after the context, and the first segment-1
  piece three cycles after that, one cycle later than the lane could take it.
  ``d`` depends on how the lanes' closes fall and is measured, not derived:
  0.2 to 1.4 cycles per subfield at 21 and 22 shots (*Loop rates*, run 7).
  Four lanes need ``4 S / (1.2 S + 63 + e + d) >= 0.96`` shots per cycle,
  which gives ``S`` from 21.4 to 21.8 over that range of ``d``, at four and
  at sixteen columns alike. ``d`` was measured before the request buffers
  were added (run 7) and has not been measured again.
* Columns. A subfield's segment 1 waits for the subfield below to close.
  From that close to its own it takes ``1.2 S + 56`` cycles plus its empty
  beats: 1 to ``closed_ack``, 2 to ``seg1_req``, 3 to the first segment-1
  beat, the passes, 24 from the last own shot to ``own_done``, 1 to the first
  segment-3 beat and 27 from the last segment-3 beat to ``closed``, with the
  first beat of each segment counted in its step. Column 0 has its empty
  segment-3 beat in every subfield, and every other column needs column 0's
  ``own_done`` for its segment 3, so column 0 sets the pace at
  ``C S / (1.2 S + 57 + g)`` shots per cycle. ``g`` is the lanes' coupling of
  the columns: the next column-0 subfield is dispatched only when a lane
  closes, and at two columns that is often the column-1 subfield of the row
  before, too late for a context 8 cycles later. Measured with the manager
  as built, column 0 spends 56.7 cycles beyond its beats per subfield at 66
  shots and two columns and 55.7 at 30 shots and three columns (run 7), so
  ``g`` is 1.7 and 0.7. At 0.96 shots per cycle this needs
  ``S >= 0.96 (57 + g) / (C - 1.152)``, which is 66.4 at two columns, 30.0 at
  three and 19.2 at four. ``g`` comes from run 7, before the request buffers
  added their cycle, and has not been measured again. Loop-level rate run 12
  holds 90.5 M shots per second at 66 shots and two columns and 89.9 M at
  65, so the bound is taken as 66 from the runs.
* Dispatcher. Measured at full rate down to 8 shots per subfield.

=============== ============= =============== ==========================
Columns         Bound         Smallest size   Set by
=============== ============= =============== ==========================
2               66.4          66              column chain, lane coupling
3               30.0          30              column chain
4 to 16         21.4 to 21.8  22              lanes
=============== ============= =============== ==========================

The first version of this derivation gave 20.6, 28.1 and 61.1. It left out
the cycle from ``closed`` to ``closed_ack``, the empty beats, the
dispatcher's wait ``d`` and the coupling ``g``, and the rate runs at 21 shots
(four columns) and 62 (two columns) missed 90 M shots per second with the
stand-in manager by just that much. With the stand-in, which sends the first
piece one cycle after the request, the same bounds are 64.0 at two columns
and 28.9 at three, and the runs hold from 64 and 29. The manager as built
holds the request in a buffer to meet loop_clk and sends the first piece
three cycles after it, which costs two shots at two columns and one at
three.

If every subfield missed the cache, the SRAM would set a floor of 28.2 at
any column count. The shot link (12.9) and the DAC link (9.8) are below all
of these. Every cycle that the manager adds to a subfield raises the
smallest size by 1.13 shots at two columns, 0.52 at three and 0.34 at four
or more.

Largest mean size. While subfield ``k`` runs in lane a, the dispatcher can
only push its shots as fast as lane a takes them, with the lane's input FIFO
(``F = 1,024`` entries) as the only slack. The reorder unit reads one lane at
up to two words per loop_clk cycle, so a lane's turn runs at the lane's pace
or the DAC link's, whichever is slower. Lane a takes no own shot during
its start (``L = 10`` cycles from dispatch to the first segment-1 beat) and
segment 1, so the dispatcher is held for ``L + t1 - F`` cycles when that is
positive, where ``t1`` is the time segment 1 takes: ``n1`` cycles while it
streams from chip, and two cycles for every piece beyond the on-chip buffer.
Once the last shot of ``k`` is in the FIFO, the dispatcher moves on to
``k + 1`` in lane b, while lane a still needs ``R = F + n3 + 51`` cycles for
its backlog, segment 3 and the two drains. Lane b's words are not read until
``k`` has closed, so lane b stops after ``W`` words and holds the dispatcher
for a further ``R - L - W`` cycles when that is positive. ``W = 2,566``: the
lane's word FIFO, which the sequencer fills to 480 of its 512 entries, and
the 2,086 words of one reorder buffer (*Reorder, stage-error apply and DAC
link*, section Depth). Full rate needs the sum ``X`` of the two holds to stay
at most ``S / 24``.

* Nominal mix. With both holds positive, ``X = n1 + n3 + 51 - W =
  0.2 S - 2,515``, and ``X <= S / 24`` gives ``S <= 15,880``. The last
  column's right pieces go into segment 1 of column 0 of the next stripe,
  so with ``C`` columns one subfield per row has ``n1 = 0.2 S`` and
  ``n3 = 0``. Summing the holds over a row, ``C (L - F) + 0.1 (C + 1) S``
  plus ``C - 1`` terms of ``max(0, 0.1 S - 1,501)``, plus the time beyond the
  buffers (``C`` terms of ``max(0, 0.1 S - B)`` for the next-row parts and
  one of ``max(0, 0.1 S - 1,024)`` for the next-stripe part), must stay
  within ``C S / 24``. That gives 9,360 shots at two columns, 10,570 at
  three, 11,010 at four, 8,930 at eight and 7,710 at sixteen. With segment 1
  from chip throughout, the same sum gives 9,360, 11,060, 12,170, 14,320 and
  15,290, so the buffers cost nothing at two columns and up to half the
  range at sixteen. At four columns the sum predicts 91.6 and 88.7 M shots
  per second at 10,000 and 15,000 shots, against 91.0 and 87.7 M measured
  (*Loop rates*).
* Every piece in segment 1 (``n1 = 0.2 S``, ``n3 = 0``). Lane b never stops,
  because ``R = 1,076`` is below ``L + W``, and ``X = L + t1 - F`` gives
  ``S <= 5,680`` with a buffer of 1,024 pieces (up to four columns), 4,250
  with 512 and 3,540 with 256 (nine to sixteen columns). Were segment 1
  always on chip, it would be 6,400.
* Every piece in segment 3. As in the nominal mix, ``S <= 15,770``, since
  2,048 pieces stay on chip.

The largest mean size at full rate is therefore 9,360 to 11,010 shots in
the nominal mix up to four columns and 7,710 at sixteen, and 5,680 in the
worst split up to four columns, all above the 4,000 below which the reorder
buffers would have to grow into spare EBRs. From nine to sixteen columns the
worst split gives 3,540, below the 4,000, because each column then has only
256 pieces of buffer. As a check, the review's case of 20,000-shot subfields
at four columns gives 85.8 M shots per second, against 85.2 M measured with
the ideal manager, which is the 85 M of finding R11. As ``S`` grows the rate
tends to one lane's 78.1 M.

Outside these limits the dispatcher slows, the shot FIFO fills to the hold
threshold, hold throttles the sender and no shot is lost. Every rate run
names its pattern mix.

Measured limits. *Loop rates* measures the loop with the real units at their
clocks, with the manager as built and with a stand-in that answers at once.
Run 7 gives the sizes that hold 90 M shots per second for each.

Stage-error age
~~~~~~~~~~~~~~~

A stage term must use samples less than 2 us old, measured from the end of
the older sample's frame at the interferometer pins to the word's first bit
at the DAC pins. The age has three parts.

=========================================== ============== ======================
Part                                        Bound          Source
=========================================== ============== ======================
frame end at the pins to the stamp cycle    54 to 72 ns    interferometer smoke
                                                           test, 6.71 to 7.71
                                                           cycles measured plus
                                                           one for a late
                                                           synchronizer, and
                                                           2 ns for the input
                                                           buffer and board
stamp cycle to the link handshake           8 ns x ``a``   ``a`` = ``stage_age``
                                                           at the handshake
handshake to the first bit at the DAC pins  40 ns          32 ns in the ODDRX2F
                                                           model, 8 ns allowed
                                                           for the buffer
=========================================== ============== ======================

The rule is ``72 + 8 a + 40 < 2,000`` ns, that is ``a <= 235``. The apply
stage therefore blanks every SHOT or SUBFIELD word whose ``a`` at the
handshake is 236 or more (F_STALE, parameter ``AGE_LIMIT``). The oldest word
that can leave is 72 + 8 x 235 + 40 = 1,992 ns old.

In normal running the two samples in use are 12.5 cycles apart (one every
100 ns), a pair comes into use 8 cycles after its newer stamp, and a word
reaches the handshake 6 cycles after its apply cycle, plus one for the link's
empty slot. So ``a`` runs from about 25 to 40, and a term is 54 + 200 + 32 =
286 ns to 72 + 320 + 40 = 432 ns old at the pins.

If the interferometer clock or frames stop, ``link_up`` falls 128 ns (no
clock) or 512 ns (no sample) after the last sample, F_IFM_LINK latches and
every word is blanked within about 0.65 us. The age check alone would blank
from 236 - 12.5 = 223.5 cycles (1.79 us) after the last stamp, so no stale
word can leave either way.

Resets
------

Each clock domain has its own synchronized reset. Both sides of a crossing
FIFO reset together, and the read side stays empty until the write side has
left reset. No port accepts a transfer while the logic behind it is in reset.

On the board the domains do not reset alone. ``board_reset_n`` resets every
domain, and a loss of PLL_LR lock resets the loop, SRAM, DAC and sys domains
together, with the fault latch in the faulted state when the sys domain
leaves reset. The supervisor samples the loop, SRAM and DAC domain resets
while sys_clk is in reset too, so both events latch F_LOOP_RESET,
F_SRAM_RESET and F_DAC_RESET besides F_POWER_UP, whichever domain leaves
reset first.

A reset that starts and ends while the clock sampling it is stopped must
still be seen. The interferometer reset is the one case where that can
happen, because a loss of lock or the DAC start-up can stop dac_sclk for the
whole of it (a stop of ``ifm_clk`` inside a loss of lock, for example). It
therefore sets a reset synchronizer on dac_sclk asynchronously, which holds
it until dac_sclk has run three edges, and F_IFM_RESET is latched beside the
faults of the lock loss. The other levels cannot be missed that way. The
loop and SRAM resets are released by clocks of the same PLL as sys_clk, and
each lasts at least two of its own cycles once the PLL runs again. The DAC
reset lasts until the DAC start-up has run after the relock, and the clock
fault for 1,023 oscillator cycles after the clocks return. A shot start-up
that stops shot_sclk holds the shot domain in reset, which flushes the write
side of the shot FIFO whether or not the loop reset was seen there. Fault
pulses cross into sys_clk as toggles, whose level waits out any stop.

A reset of one domain alone is what the testbench applies, and its effect as
built is this.

================ ================================================================
Domain           A reset of this domain alone
================ ================================================================
shot_sclk        Flushes both sides of the shot FIFO by handshake, so the packet
                 in progress and every record not yet read are lost. Hold is
                 asserted during the reset, the flush and the new training (up
                 to 1.3 ms). F_SHOT_RESET pulses in the third shot_sclk cycle
                 after the domain reset, wherever the reset lands. The dispatcher keeps its open subfield, and the
                 first packet after training sets the expected sequence number.
ifm_sclk         Flushes both sides of the sample crossing and pulses
                 F_IFM_RESET and F_IFM_LINK. A rise of the reset seen while
                 the DAC domain is in reset, or while dac_sclk is stopped,
                 pulses F_IFM_RESET when the DAC reset ends. The receiver
                 hunts again and delivers samples after two good frames. The
                 predictor keeps its last pair, so the age check blanks if
                 the latch has not.
loop_clk         Empties the dispatcher (bank back to 0, pending switch dropped,
                 cache swept), every lane, both sides of every reorder buffer
                 and of the shot FIFO (hold asserted during the flush, no shot
                 fault). F_LOOP_RESET is latched while the reset lasts. A job
                 start or table switch written during the reset is lost, and
                 the last switch is delivered again only after an odd number of
                 switches, so the host must write ``TABLE_SWITCH`` again. The
                 manager's SRAM side keeps running, and an answer still in
                 flight there enters the response FIFOs after their write
                 sides leave reset. The next job then takes an answer from
                 before the reset, or stops fetching tables (``tb-pending-stale``
                 fails). In this design the loop reset never comes without
                 the sram_clk reset, which empties that side, so the fault
                 is found only by a testbench that resets loop_clk alone.
sram_clk         Latches F_SRAM_RESET while the reset lasts. A host table access
                 waiting for the controller ends with status 4 after 65,536
                 sys_clk cycles. What the controller and the manager lose is
                 not documented yet.
dac_sclk         Empties the reorder crossings and block RAM FIFOs, the order
                 queue, the apply pipeline and the gearbox, and resets the
                 predictor. The word whose first bit has left is completed,
                 so the reset never cuts a word, and the data pairs are held
                 low from the fourth cycle. The beam-enable pattern stops,
                 F_DAC_RESET pulses and is latched, and the link sends 1,024
                 frames of training (131 us) after the reset. Words stay
                 blanked until ``fault_latched`` has been seen.
sys_clk          Keeps every latched fault and adds F_POWER_UP. Registers,
                 counter baselines, capture control and the flash updater
                 return to reset values, and the loop and DAC domains receive
                 the reset configuration through their ``cfg_sync``. After an
                 odd number of ``TABLE_SWITCH`` writes the loop also receives a
                 switch to bank 0 from stripe 0. The PHY is held in reset for
                 16.8 ms.
rgmii_rx_clk     Loses the frame being received. The host retries. This domain
                 is reset only with sys_clk or the PHY.
================ ================================================================

A stop of a link's forwarded clock resets that link's domain as in the table,
about 0.4 us after the clock's last edge (section DDR cells and gearing
start-up). The reset takes effect on the stopped clock at once, because the
domain resets assert asynchronously, and it ends once the clock is back. A
stop of ``ifm_clk`` latches F_IFM_LINK first, 128 ns after the last edge, as
before, and F_IFM_RESET when the domain reset follows. A stop of
``shot_clk`` pulses F_SHOT_RESET when the shot domain leaves that reset.

DDR cells and gearing start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 4:1 geared interface (the DAC link, the shot link and the
interferometer) has one start-up, which owns its edge clock, its divider
and every IDDRX2F or ODDRX2F on that edge clock. It follows the GDDR
synchronization sequence that Lattice's *ECP5 and ECP5-5G High-Speed I/O
Interface* technical note gives in its section on the generic high-speed
DDR interfaces: the edge clock is stopped (ECLKSYNCB ``STOP``), the divider
(CLKDIVF ``RST``) and the DDR cells (``RST``) are reset and released while
it is stopped, and then the edge clock is started, so that divider and cells
begin on the same edge clock cycle.

The rules are these:

* Every DDR cell takes its ``RST`` from the start-up of its own edge clock,
  never from a domain reset or from another start-up. The rule is per edge
  clock, not per bank. The DAC start-up resets the 15 data and the clock
  ODDRX2F in bank 3 and the beam-enable ODDRX2F in bank 2, the shot link
  start-up the 16 IDDRX2F of the shot link and the interferometer start-up
  its 4 IDDRX2F, though both links sit in bank 7.
* The cell reset is asserted only while the edge clock is stopped and
  released at least one step (16 oscillator cycles) before it starts.
* ``STOP``, the divider and cell resets and the ready that releases the
  domain reset are each a flip-flop of the start-up, never a decode of its
  state, because all of them act asynchronously. A glitch would restart the
  divider at another edge clock phase against its cells or drop edge clock
  pulses.
* The dac_sclk registers that feed D0 to D3 (the beat, its window and the
  beam-enable pattern) take the DAC cell reset as an asynchronous clear.
  Because that reset changes only while dac_eclk and dac_sclk are stopped,
  no recovery or removal check applies.
* The DAC start-up runs while PLL_LR is unlocked or the board holds reset.
  A link start-up runs when the board holds reset and when its own divided
  clock has shown no edge for 64 oscillator cycles (360 to 485 ns over the
  oscillator's range). It then probes until the clock is back, runs the
  whole sequence again with the clock present, and only then releases the
  link domain, within about 1.1 us of the clock's return.
* A stop of one link's clock never touches the other link's cells,
  divider or domain.

After a stop of dac_eclk the pins freeze. The cell reset then drives every
DAC pair, ``dac_clk`` and the beam-enable pair low within 19 oscillator
cycles of the loss of PLL lock or of the board's reset (the hold
synchronizer and one step, at most 144 ns at the slowest oscillator). Nothing that the
serializers or their feeding registers held at the stop leaves after the
restart. The pairs send zeros until the training words begin, and
``beam_enable`` stays low from the stop until training has ended and the
host has cleared the latched fault. A word cut by the stop keeps its head at
the pins and loses its tail.

The two statements on the table switch come from a scratch simulation of the
top level's switch crossing (the real ``cfg_sync`` with the switch logic of
``fsc_top``): a loop reset after one switch delivered it again, after two it
delivered nothing, and a sys reset after three delivered bank 0, stripe 0.

Faults and blanking
-------------------

Every fault latches in the supervisor and blanks the beam until the host
clears it. Clearing is accepted only after a job start has emptied the loop,
so a new mask starts with empty queues. A fault in a word itself (poison,
range, age) blanks that word in band at the apply stage, and the apply stage
then blanks every later word until it sees ``fault_latched``. Every other
fault blanks through the latch.

The latch path adds up as follows, counted from the register stages of
``fault_crossing``, ``supervisor`` and the apply stage. No unit page gives
this bound. A pulse in source cycle ``T`` toggles at the end of that cycle,
or up to 4 cycles later if another fault of the same domain pulsed in the 4
cycles before. The sys_clk side takes at most 40 ns (two synchronizer flops,
one more for a metastable first flop, the event register and the latch), the
synchronizer into dac_sclk at most 24 ns, and the apply stage's register of
``fault_latched`` 8 ns. The first blanked handshake therefore comes at most
``5 T + 72`` ns after the pulse, and the word reaches the pins 40 ns later.
The beam-enable pattern's last rising edge comes 8 ns after the first
blanked handshake.

============= ========== ==========
Pulse domain  Period     Bound
============= ========== ==========
shot_sclk     8.0 ns     112 ns
ifm_sclk      12.5 ns    135 ns
loop_clk      10.67 ns   126 ns
sram_clk      6.67 ns    106 ns
dac_sclk      8.0 ns     112 ns
============= ========== ==========

A scratch simulation of ``supervisor`` with the dac_sclk synchronizer and
the apply register, 200 random phases per domain without metastability or
a running hold, measured at most 66.5 ns from a loop_clk pulse and 64.0 ns
from a dac_sclk pulse to the first blanked handshake. Level faults (the
domain resets and F_CLOCK) skip the toggle and reach the latch through two
flops, within 32 ns. A sys_clk reset sets F_POWER_UP directly, within one
sys_clk cycle.

The table gives each fault its action on the data and its blanking path. The
time from the event to the pulse is given where a unit page states it. For
the pending-fragment manager and the SRAM controller neither the action as
built nor the pulse timing is documented yet, so their rows give what the
architecture requires.

================= === ===================================== =====================================
Fault             Bit Action on the data                    Blanking and its bound
================= === ===================================== =====================================
F_SHOT_CRC        0   Packet dropped whole, no record of it latch, 112 ns after the pulse, which
                      reaches a lane                        comes one cycle after the CRC record
F_SHOT_SEQUENCE   1   Packet dropped (a sequence gap alone  latch, 112 ns
                      keeps a packet whose CRC checks)
F_SHOT_FORMAT     2   Packet dropped by the parser, or shot latch, 112 ns (parser) or 126 ns
                      dropped by the lane check             (lane, pulse one cycle after the check)
F_SHOT_RESET      3   Records not yet read lost (also after latch, 112 ns after the pulse in the
                      a stop of ``shot_clk``)               third cycle after the reset
F_IFM_LINK        4   None, samples stop                    latch, 112 ns after ``link_up`` falls,
                                                            and the age check, see above
F_IFM_RESET       5   Sample crossing flushed (also after   latch, 112 ns
                      a stop of ``ifm_clk``)
F_HEADER          6   Subfield poisoned, or record dropped  in band for the subfield's words, then
                                                            latch, 126 ns after the pulse, which
                                                            comes two cycles after the header
F_TABLE_RANGE     7   Subfield poisoned, zero coefficients  in band, then latch, 126 ns after the
                                                            pulse, as F_HEADER
F_TABLE_PARITY    8   Subfield poisoned, entry not cached   in band, then latch, 126 ns after pulse
                                                            on the last response beat
F_TABLE_CHECK     9   Subfield poisoned, entry not cached   in band, then latch, 126 ns
F_TILE            10  Word poisoned                         in band, then latch, 126 ns
F_PIECE_PARITY    11  Piece poisoned (required)             in band, then latch, 126 ns (loop_clk)
                                                            or 106 ns (sram_clk) after the pulse,
                                                            whose timing is not documented
F_RING_OVERFLOW   12  No wrong word may leave (required)    latch once pulsed (action and pulse
                                                            timing not documented)
F_ROW_TAG         13  No wrong word may leave (required)    as F_RING_OVERFLOW
F_QUEUE_OVERFLOW  14  No wrong word may leave (required)    as F_RING_OVERFLOW
F_STALE           15  Word blanked                          in band, that word and every later one
F_RANGE           16  Word blanked                          in band, that word and every later one
F_LOOP_RESET      17  Pieces and words in the loop lost     latch as a level, first blanked word
                                                            64 ns after the supervisor's reset
                                                            copy rises
F_SRAM_RESET      18  Pieces and table words in flight lost as F_LOOP_RESET
F_DAC_RESET       19  Words in flight lost                  in band from the reset, data pairs low
                                                            from its fourth cycle, pattern's last
                                                            rising edge 16 ns after it
F_POWER_UP        20  Configuration back to reset values    latch within one sys_clk cycle, first
                                                            blanked word 32 ns later
                                                            (``fault_latched`` also reads
                                                            faulted during a DAC reset)
F_CLOCK           21  None                                  ``beam_kill`` stops the pattern
                                                            directly: at most 168 ns from a
                                                            clock's last edge at the slowest
                                                            oscillator, 31 ns from loss of lock,
                                                            then 40 ns to the last rising edge
F_POISON          22  Word blanked                          in band, that word and every later one
F_REORDER         23  Word blanked                          in band, that word and every later one
F_TABLE_RESERVED  24  Subfield poisoned, entry not cached   in band, then latch, 126 ns
F_BEAM_WITHDRAWN  25  None. The word leaves as it is and    latch, 112 ns after the pulse
                      is not exposed, because the pattern
                      has stopped
================= === ===================================== =====================================

The beam-enable pair carries a toggling pattern from the DAC serializer, and
the board's blanker passes the beam only while it toggles. A frozen clock,
an unconfigured device, a reset of the DAC domain, a latched fault, the
watchdog and a withdrawn beam request all stop the pattern.

A frozen clock also freezes the data pairs wherever they are, so a stop of
the reference clock, a loss of PLL lock or a board reset can cut the word
in the serializer. Its first bits can leave a few nanoseconds before the
pattern's last rising edge (8 ns in the top-level case top_r4_lock_drop).
The rest of it never leaves, because the DAC start-up clears the serializers
and the registers that feed them before the clock starts again (section DDR
cells and gearing start-up). The DAC receiver must drop the head by the
rules of *Reorder, stage-error apply and DAC link*, section Cut words. A
reset of the DAC domain alone never cuts a word.

Beam request
~~~~~~~~~~~~

The host's beam request (``CONTROL[2]``) gates the pattern in the same way
as the watchdog's ``beam_kill``, and a fault or a job start withdraws it.
The bound from a withdrawing write to the pattern's last rising edge adds up
as follows.

=================================================== ==========
Step                                                Bound
=================================================== ==========
sys_clk edge that takes the strobe to the register  8 ns
change, which ``fsc_top`` presents as ``beam_kill``
two synchronizer flops in dac_sclk, one more cycle  24 ns
for a metastable first flop
pattern flop and serializer to the last rising edge 16 ns
Total                                               48 ns
=================================================== ==========

The last two rows are the 40 ns of ``beam_kill`` in *Reorder, stage-error
apply and DAC link*, section Beam enable. The top-level case
top_beam_request measured 32 ns.

Once the pattern has stopped, the shots of any word that still leaves are
not exposed. The DAC link therefore latches F_BEAM_WITHDRAWN when it takes a
SHOT or SUBFIELD word (``tx_valid`` and ``tx_ready``) while the request, as
synchronized into dac_sclk, is withdrawn. IDLE and BLANK words never raise
it. A withdrawal while a job still has words to send latches the fault and
so records that its shots were lost, and a withdrawal between jobs, with the
loop empty, latches nothing. The word that raises the fault leaves as it is,
because the stopped pattern has already blanked the beam, and the latched
fault blanks the words after it in the usual way. The pulse comes from a
register, in the third dac_sclk cycle after the handshake.

A latched fault also withdraws the request. The request and the latched
fault reach dac_sclk through separate synchronizers, which can resolve up to
two cycles apart, so the DAC link drops the pulse when the latched fault is
seen in the second cycle after the handshake. A fault in mid-job is
therefore not followed by F_BEAM_WITHDRAWN, and FAULT_FIRST shows the fault
itself. A reset of the DAC domain within the same three cycles also drops
the pulse.

Job start
---------

A job start empties every FIFO, lane, queue and reorder buffer of the loop
and restarts stripe numbering at 0. It is accepted only while the beam is
blanked. After any fault a job start is required before the fault can be
cleared and exposure resumed, so fragments of a scrapped mask never reach a
new one. A fault that arrives in the same sys_clk cycle as the job start
withdraws it.

The shot FIFO is emptied as well. The job start reaches the FIFO's read side
in the same loop_clk cycle as the dispatcher, so no record that the FIFO
holds at that moment is taken afterwards, and the write side then flushes by
the handshake of a loop reset. What is on the link at that moment is lost without a fault:

* every packet committed before the flush, read or not,
* a packet still being received, whose CRC record has not yet checked, and
  the rest of it, which the parser discards up to the next PACKET or IDLE
  record,
* a packet whose CRC record checks during the flush, and every record that
  arrives while the write side flushes.

Hold is asserted while the write side flushes. No shot fault is raised by
the flush, so a clear written after the job start is accepted (STATUS[1])
unless another fault arrives. The packet sequence number is not reset by a
job start. A dropped packet still counts, and the sender goes on numbering
across the job start. Only the first packet after a shot domain reset sets
the expected number.

The flush ends at most 0.5 µs after the job start write has reached the
register file. The sender must therefore be idle when the job start is
written, and must send the first packet of the next job no earlier than
1 µs after the write. A packet sent earlier can be dropped whole, and the
next job then faults on its first header.

Link state
----------

The board has no cable access, so the registers at 0x080 to 0x0E4 are what
field service sees of the three links (release 2.2). Their map is in
*Register map and packet format*, section Link state and boot confirm, and
the unit is described in *Control and capture units*, section Link state.

Counts
~~~~~~

Each link counts its events on its own clock, in 32-bit counters that only
configuration sets. No reset touches a counter or any other link-side
register of a crossing (its event register, its Gray copy, the stage-age
snapshot and its toggle), so a link restart never clears a count and never
adds one. The counts cross into sys_clk as Gray codes. The sys_clk side
keeps a base per count, which ``COUNTER_CLEAR`` and a sys_clk reset load,
and each register reads the count less its base.

The rules that a test can check are these:

* A clear acts in one sys_clk cycle whatever the link clocks do. A read
  whose strobe comes two or more sys_clk cycles after the strobe of the
  ``COUNTER_CLEAR`` write shows only the events that reached the sys_clk
  side after the clear, and zero with the link's clock stopped.
* An event reaches its register within 3 link clock cycles and 8 sys_clk
  cycles of its pulse (the event register, the counter and its Gray copy,
  then a cycle of phase, two synchronizer flops and one more for a
  metastable first flop, three decode registers and the value register).
* Once the true count since the clear exceeds 0xFFFFFFFF, the register
  reads 0xFFFFFFFF until the next clear or sys_clk reset. It never wraps to
  a small value.
* The count since configuration is never reset, so a register read after a
  link reset shows the events before the reset as well.

Which event each count takes is given with the receivers' ports
(*Shot link and interferometer receivers*, the two Ports sections). A
reset of a link is no alignment error, a dropped aligned interferometer
frame counts once (as a CRC error when its sync byte is good, as a framing
error otherwise), and a shot packet cut by a loss of lock counts as an
alignment error only.

States
~~~~~~

A link state reads 0 (down) while the link's domain is in reset, 1 while it
trains and 2 once data flows. A stopped link clock freezes the link's own
registers, so the state is taken from the domain reset synchronized into
sys_clk, which the gearing start-up asserts without the clock. After the
last edge of ``shot_clk`` or ``ifm_clk`` the state reads 0 within 0.55 us
(the activity synchronizer and the start-up's watch, 68 cycles of the
oscillator at its slowest, and three sys_clk cycles). The DAC link is down
while dac_sclk is in reset, which a loss of PLL lock asserts. The
interferometer reads 2 only when it is aligned and has delivered a sample
since, and ``IFM_STATE[4]`` shows the alignment alone. Once at 2 it stays
there while its frames stay aligned with their valid bit clear, even though
``link_up`` falls and F_IFM_LINK latches.

Stage age
~~~~~~~~~

``STAGE_AGE`` is the predictor's ``stage_age``, the age of the older sample
of the pair in use, which the apply stage checks against its limit (section
Stage-error age). It is counted in dac_sclk cycles and read in ns (cycles
times 8), saturating at 0xFFFF cycles, which reads as 524,280 ns. An
interferometer reset does not touch the predictor, so after one the age
only grows until a new pair is in use.

The age crosses as a snapshot of the current age and of the largest age
since the snapshot before, under a toggle and its acknowledge. The dac_sclk
side takes every cycle's age into exactly one snapshot, so
``STAGE_AGE_MAX``, the largest snapshot peak since the last clear or sys_clk
reset, never misses a peak, even one of a single cycle. ``tb_link_status``
measures the handshake: a snapshot every 5 dac_sclk cycles, and
``STAGE_AGE`` 4 to 9 cycles behind the predictor's age. A late
synchronizer on either side can add a cycle. The first snapshot after a
clear also covers the cycles since the snapshot before, so the maximum can
hold an age from up to two snapshot periods before the clear. It can read
too old by that, never too young.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

================ ================================================================
Domain           Effect on the link state registers
================ ================================================================
shot_sclk        SHOT_STATE reads 0 from three sys_clk cycles after the reset
                 asserts until it ends, then 1 until the link locks.
                 SHOT_TRAININGS grows by one when the reset ends, and by one
                 more for every pass that fails. No other count changes,
                 because the receiver is idle in reset and hold keeps the
                 sender between packets.
ifm_sclk         IFM_STATE reads 0 during the reset and [4] is clear.
                 IFM_TRAININGS grows by one when the reset ends and by one for
                 every trial frame that fails. IFM_SAMPLES stops until two good
                 frames align the link. STAGE_AGE grows by 8 ns per cycle from
                 the last sample and STAGE_AGE_MAX holds the largest value it
                 reaches.
dac_sclk         DAC_STATE reads 0 during the reset with [8] clear and [9] set
                 (the reset values of the gearbox's synchronizers), 1 during
                 the 1,024 training frames, then 2. DAC_TRAININGS grows by one
                 when the reset ends. The predictor restarts at full age, so
                 STAGE_AGE reads 524,280 ns until a new pair is in use and
                 STAGE_AGE_MAX reads 524,280 ns until the next clear.
loop_clk         no effect
sram_clk         no effect
sys_clk          Every count and STAGE_AGE_MAX read 0 after the reset, and the
                 states read 0 until three cycles after it. Events during the
                 reset go into the base, so they are not shown. The link-side
                 counters and the snapshot handshake keep running.
                 STAGE_AGE keeps its last snapshot.
rgmii_rx_clk     no effect
================ ================================================================

Release 2.1 at these addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failed update boots the golden image, release 2.1, which has none of these
registers. Its answer was read from its RTL (commit f9b4e0f, and not
simulated): the register file decodes a write only when address bits
[15:7] are zero, its read multiplexer answers zero for every other address
outside the capture window (0x100 to 0x1FF) and the page buffer (0x200 to
0x2FF), and neither window covers 0x080 to 0x0FF. So every read of 0x080 to
0x0FF returns zero with status OK, and every write there is answered with
status OK and changes no register. Zero reads as a link that is down, with
no events, so the host reads VERSION after every configuration and uses
these registers only when it shows release 2.2 or later.

Boot and update
---------------

The SPI flash holds a golden image, which the updater never writes, and an
update image written over the register bus. The flash image is assembled
with ecpmulti so that a failed update loads the golden image. The updater
refuses any erase or program inside the golden region and verifies the update
by reading it back. The ``reconfig_n`` pin drives the reconfiguration request,
as in the dual-boot scheme of the HADES MDC readout paper (section IV.B).

The golden region is written once, when a board is made, and never in the
field. Release 2.1 is the golden image, and a new board carries it in both
regions. Up to release 2.0 the flash image carried release 1.1 in the
golden region, and it no longer does, for three reasons. No board has been
made, so no golden region holds release 1.1 yet. Release 1.1 lacks the
reset of the DDR cells and of the registers that feed them (review row U1),
so when PLL lock returns after a loss it can send the held beat of the
beam-enable pattern again. And after a failed update it would fault on
every trapezoid table, while release 2.1 runs the same tables as the
update.

The bitstream of the golden image must be the one that was released. The
release records the SHA-256 of its bitstream and the versions of yosys,
nextpnr-ecp5 and ecppack that made it. Every later release rebuilds the
golden bitstream from the release 2.1 commit with its committed seed and
puts it into the flash image only if its SHA-256 matches the record (review
row U4), because another tool version can place the same seed differently
and miss timing in a region that is never rewritten.

The golden image can be an older release than the update, so after every
configuration the host reads VERSION first to learn which release runs. It
then loads the tables in that release's format and writes ``TABLE_COUNT``
again, because ``TABLE_COUNT`` is zero after configuration and every
subfield would otherwise be a range fault. The order of these steps is in
*Register map and packet format*, section Start-up sequence, and the choice
of table format in *Interface specification*, section Tables. A table that
the host has left in a later release's format is refused under the rule of
section Reserved table bits, never exposed.

Boot confirm
~~~~~~~~~~~~

The device falls back to the golden image only when the update fails to
load. An update that loads with a good CRC but cannot be reached, because
its RGMII timing fails on this board or its register decoder locks up,
would stay loaded across every power cycle, and without cable access the
board would be lost (review row V2). From release 2.2 on, the update
therefore has to be confirmed by the host. Until it is, no job start is
accepted, and if no confirm arrives in time the image requests a
reconfiguration, whose boot address in the update names the golden slot.
The golden image, release 2.1, has no confirm and never reconfigures by
itself.

The host confirms by writing 0xC0DE into ``BOOT_CONFIRM[31:16]`` (address
0x080). The key is taken only when two things have happened since
configuration: a register read of VERSION (a READ whose range covers
0x004), and a flash READ_PAGE that has completed. Together they show that
the host can read and write registers and that the flash path works, which
is what a later update needs. The rules are these.

* Any write to 0x080 that is not taken sets ``BOOT_CONFIRM[1]`` (a wrong
  key, a missing read, or a time-out already seen in sys_clk). A taken key
  clears it.
* ``BOOT_CONFIRM[0]`` is set within about 50 ns of the key's write (one
  sys_clk cycle to decode it, then three osc_clk and three sys_clk cycles),
  and from then on ``CONTROL[0]`` starts jobs. Before that a job start is
  ignored, just as one written while the beam request is in force.
* Only configuration returns BOOT_CONFIRM to zero. A sys_clk reset, a
  loss of PLL lock and ``board_reset_n`` leave the confirm and the timer
  as they are. For three sys_clk cycles after a sys_clk reset, bits [0] and
  [4] read zero.
* The timer runs on osc_clk from configuration, so it expires even when
  the PLL never locks. Once the image is confirmed it never asserts
  ``reconfig_n``.
* The confirm and the time-out are decided on osc_clk. A key that is taken
  in sys_clk within about 50 ns of the time-out can lose to it. Then
  ``BOOT_CONFIRM`` reads [0] and [1] clear and [4] set, and the image
  reconfigures.

Counting the first osc_clk edge after configuration as edge 1, the time-out
drives ``reconfig_n`` low on edge ``BOOT_TIMEOUT_CYCLES + 1``, never
earlier, and holds it low until the device reconfigures. A
RECONFIGURE command of the flash updater drives the same pin (2^17 sys_clk
cycles, three osc_clk cycles after the command). Both requests meet in one
osc_clk flip-flop, so the pin does not glitch when one ends as the other
starts.

Boot time-out
~~~~~~~~~~~~~

The board and its host are powered with the column cabinet, so the time-out
must cover a host that boots from cold. We assume as a condition of the
design that the host writes the confirm within 5 minutes of power-on. That
covers its own start, its network, the VERSION read, one flash page read
(about 80 µs) and the key. We double it, so the time-out must last at least
10 minutes on the fastest oscillator. OSCG runs from 132 to 178 MHz over
its assumed tolerance, so the count (``BOOT_TIMEOUT_CYCLES``) is 600 s ×
178 MHz = 106,800,000,000 osc_clk cycles, which a 37-bit counter holds.

========= ============ ================
OSCG      osc_clk      time-out
========= ============ ================
178 MHz   fastest      600 s (10.0 min)
155 MHz   nominal      689 s (11.5 min)
132 MHz   slowest      809 s (13.5 min)
========= ============ ================

The cost of the margin is the time an unreachable update holds the board.
That is at most 13.5 minutes before the golden image loads. During that
time the beam stays blanked, because F_POWER_UP can only be cleared after a
job start. ``fsc_top`` takes the count as a parameter, which only
simulation shortens (2^17 in the top-level testbench).
