Record formats and arithmetic
=============================

This page fixes every record that crosses a pin or a unit boundary, and the
fixed-point arithmetic of the transform, the cut and the stage-error add. The
RTL and the C++ model both implement exactly what is written here, so the
testbench can compare the output stream word for word. The package
``rtl/common/fsc_pkg.sv`` carries the same widths and field positions.

Bit 0 is the least significant bit. A field written ``[a:b]`` holds bits a down
to b. Signed fields are two's complement. ``>>>`` is an arithmetic right shift
(a floor division by a power of two).

Geometry
--------

All coordinates are integers in design grid units. A subfield's tile is the
square ``[0, L) x [0, L)`` of its own frame, with the pitch ``L`` held in the
``PITCH`` register (64 to 4095). The soft margin ``m`` is held in ``MARGIN``
(0 to 255). A shot must satisfy ``0 <= x < L``, ``0 <= y < L``,
``1 <= w < L - 2m`` and ``1 <= h < L - 2m``, otherwise it is a format fault.

A piece is a rectangle ``(x, y, w, h)`` in the frame of the subfield that owns
it. Forwarding to the right neighbor subtracts ``L`` from ``x``, forwarding to
the subfield above subtracts ``L`` from ``y``. The neighbor to the right of the
last column is column 0 of the next stripe, same row.

Edges of a subfield ``(stripe s, row r, column c)``:

============ ==================================================================
Edge         Hard when
============ ==================================================================
right        ``c < columns - 1``, or ``c = columns - 1`` and the header's
             ``last_stripe`` flag is clear and ``r < next_rows``
top          the header's ``last_row`` flag is clear
left, bottom never (always soft)
============ ==================================================================

Shot link record (80 bits)
--------------------------

Every record starts with a 4-bit type in ``[79:76]``.

==== ============== =========================================================
Type Name           Use
==== ============== =========================================================
0x0  IDLE           link filler and training pattern, never stored
0x1  SHOT           one rectangular shot
0x2  SUBFIELD       subfield header, opens a subfield
0x3  PACKET         packet start with sequence number and length
0x4  CRC            packet end with CRC-32
0x5  END            closes the job's last subfield
else                format fault
==== ============== =========================================================

SHOT record:

========== ========= ========================================================
Bits       Field     Meaning
========== ========= ========================================================
[79:76]    type      0x1
[75:72]    shape     0 = rectangle; any other code is a format fault
[71:58]    x         origin, signed 14 bits
[57:44]    y         origin, signed 14 bits
[43:32]    w         width, unsigned 12 bits
[31:20]    h         height, unsigned 12 bits
[19:0]     reserved  ignored, sent as zero
========== ========= ========================================================

SUBFIELD record:

========== ============ =====================================================
Bits       Field        Meaning
========== ============ =====================================================
[79:76]    type         0x2
[75:64]    table_index  table entry, 0 to 4095; at or beyond ``TABLE_COUNT``
                        is a format fault
[63:60]    column       0 to ``columns - 1``
[59:44]    row          row within the stripe, from 0
[43:28]    stripe       stripe number, from 0 after each job start
[27]       last_row     set on every subfield of the stripe's last row
[26]       last_stripe  set on every subfield of the job's last stripe
[25:10]    next_rows    row count of the next stripe (0 if none)
[9:0]      reserved     ignored
========== ============ =====================================================

Subfields arrive row by row, columns in increasing order within a row, and the
records of a subfield's shots follow its header. A new header closes the
previous subfield.

PACKET record: ``[79:76] = 0x3``, ``[75:60]`` sequence number (increments by
one per packet, wraps), ``[59:52]`` data record count N (1 to 64), ``[51:0]``
zero. CRC record: ``[79:76] = 0x4``, ``[75:44]`` CRC-32 (IEEE 802.3
polynomial, initial value all ones, final inversion, no bit reflection) over
the PACKET record and the N data records, each fed most significant bit first,
``[43:0]`` zero. A packet carries only SHOT, SUBFIELD and END records. IDLE
records may only appear between packets. The sequence number runs on across
job starts. Only the first packet after a shot domain reset sets it. A packet
dropped for a bad CRC still uses up its sequence number.

END record: ``[79:76] = 0x5``, ``[75:0]`` zero. A subfield is closed by the
next SUBFIELD record, so the job's last subfield needs a record of its own
to close it. The pattern data path sends one END record after the last shot
of the job's last subfield. An END record anywhere else, or a SUBFIELD
record after the job's last subfield, is a header fault (F_HEADER).

IDLE record: type 0x0 followed by the fixed 76-bit pattern
``0x5A5_A5C3_3CA5_0FF0_96E1`` in ``[75:0]``. The line-level training,
deskew and record alignment are described in the link section of the
specification.

Table entry (16 SRAM words)
---------------------------

An entry is sixteen 32-bit words, word ``k`` at SRAM address
``bank * 65536 + index * 16 + k``. Every SRAM word carries four even byte
parity bits in ``[35:32]`` (bit ``32 + j`` is the XOR of byte ``j``).

==== ======== ============ ==================================================
Word Field    Format       Meaning
==== ======== ============ ==================================================
0    gxx      s2.22 (24)   x gain
1    gxy      s2.22 (24)   y-to-x rotation term
2    gyx      s2.22 (24)   x-to-y rotation term
3    gyy      s2.22 (24)   y gain
4    ox       s16.8 (24)   x offset, grid units
5    oy       s16.8 (24)   y offset, grid units
6    rgxx     s2.22 (24)   reciprocal of gxx, for the cut
7    rgyy     s2.22 (24)   reciprocal of gyy, for the cut
8    fx       s18 (18)     field position of the tile origin, grid units
9    fy       s18 (18)     field position of the tile origin, grid units
10   txy      s13 (13)     x trapezoid term, 2^-28 per square grid unit
11   tyx      s13 (13)     y trapezoid term, 2^-28 per square grid unit
12   .        .            reserved, zero
13   .        .            reserved, zero
14   .        .            reserved, zero
15   check    u13, u19     the entry's own index in ``[11:0]`` and bank in
                           ``[12]``, table format number in ``[31:13]``
==== ======== ============ ==================================================

Fields narrower than 32 bits sit in the low bits of the word, sign-extended to
32 bits. ``sM.F`` is signed with M integer bits (sign included) and F fraction
bits.

The trapezoid terms are integers ``T`` with a weight of 2^-28 per square
grid unit, so the term ``txy*x*y`` moves a point by ``T*x*y / 2^28`` grid
units. At the corner of a 4,095-unit tile the range of -4,096 to 4,095
reaches -255.88 to 255.81 grid units, in steps of 0.06247, just under a
sixteenth. The limits that the host must keep are derived in *Field
stitching corrector specification*, section Trapezoid terms.

The table format number of releases 2.0 and 2.1 is 0. A later release that
changes the meaning or the scale of any word of this table, or adds a field
in words 12 to 14, must set a nonzero format number in every entry, so that
release 2.1 in the golden region refuses those tables instead of misreading
them.

In releases 2.0 and 2.1 the following are table faults (F_TABLE_RESERVED):

* a word 10 or 11 whose bits ``[31:13]`` are not all equal to bit 12, that
  is, not a sign-extended 13-bit value,
* a nonzero bit in words 12 to 14,
* a nonzero table format number.

A check word that names another index or bank is a table fault too
(F_TABLE_CHECK). Release 1.1 also raises F_TABLE_RESERVED for any nonzero
bit of words 10 and 11, because it has no trapezoid terms. *Field stitching
corrector specification*, section Reserved table bits, gives the handling
and the reason.

Transform and cut
-----------------

A lane takes a piece ``(x, y, w, h)`` of subfield ``S`` with S's coefficients.
All intermediate values are exact integers (no overflow at the widths used by
the RTL, which are at least 44 bits for the sums).

0. Local gains at the piece's origin, with the trapezoid terms rounded to the
   gains' 22 fraction bits, nearest with halves up::

       AX = (txy*y + (1 << 5)) >>> 6
       AY = (tyx*x + (1 << 5)) >>> 6
       GX = gxx + AX
       GY = gyy + AY

   For ``|x|`` and ``|y|`` below 8,192, ``|AX|`` and ``|AY|`` stay below
   2^19, so GX and GY fit s3.22 (25 bits). For example ``txy = -37`` at
   ``y = 100`` gives ``AX = (-3700 + 32) >>> 6 = -58``, the nearest
   integer to -57.81.

1. Corrected origin at 22 fraction bits::

       PX = GX*x + gxy*y + (ox << 14)
       PY = gyx*x + GY*y + (oy << 14)

2. Right cut, only if the right edge is hard::

       NX = ((L << 22) - (ox << 14) - gxy*y) >>> 18        (4 fraction bits)
       xc = (NX * rgxx + (1 << 25)) >>> 26                  (nearest, half up)

   If ``xc <= x`` the whole piece goes right. If ``x < xc < x + w`` the piece
   splits into ``(x, y, xc - x, h)``, which stays, and
   ``(xc - L, y, x + w - xc, h)``, which goes right. Otherwise the whole piece
   stays.

3. Top cut, only if the top edge is hard and a part stayed after step 2. With
   ``(x, y, ws, h)`` the part that stayed::

       NY = ((L << 22) - (oy << 14) - gyx*x) >>> 18
       yc = (NY * rgyy + (1 << 25)) >>> 26

   If ``yc <= y`` the whole part goes up as ``(x, y - L, ws, h)``. If
   ``y < yc < y + h`` it splits into ``(x, y, ws, yc - y)``, which stays, and
   ``(x, yc - L, ws, y + h - yc)``, which goes up. Otherwise it stays whole.

4. The part that finally stays, ``(x, y, ws, hs)``, becomes a DAC word. Its
   corrected edges are rounded one by one, and the size is their difference,
   so two pieces that share a seam in design coordinates share it on the
   DAC grid whenever their subfields' maps agree there::

       R(v) = (v + (1 << 21)) >>> 22
       X0 = R(PX)       X1 = R(PX + GX*ws)
       Y0 = R(PY)       Y1 = R(PY + GY*hs)
       word.x = fx + X0     word.w = X1 - X0
       word.y = fy + Y0     word.h = Y1 - Y0

5. Tile check. The piece is a table fault, and its word is poisoned, unless
   ``X0 >= -m``, ``Y0 >= -m``, ``X1 <= L + m``, ``Y1 <= L + m``,
   ``0 <= word.w < 8192`` and ``0 <= word.h < 8192``, and ``word.x`` and
   ``word.y`` fit in 18 signed bits.

The cuts of steps 2 and 3 use the base reciprocals and no trapezoid term,
and their product ``NX * rgxx`` (or ``NY * rgyy``) is kept exact. The part
that stays keeps the piece's origin, so steps 1 and 4 use the GX and GY of
step 0. A piece sent to a neighbor is evaluated again at its own origin in
the neighbor's frame, with the neighbor's terms. With ``txy = tyx = 0``,
AX and AY are zero and every result is that of release 1.x.

A piece that goes right from the last column becomes a piece of column 0 of
the next stripe in the same row. A piece whose size after a cut is zero cannot
occur, because the cut is strictly inside the piece.

DAC word (64 bits)
------------------

========== ========= ========================================================
Bits       Field     Meaning
========== ========= ========================================================
[63:62]    kind      0 IDLE, 1 SHOT, 2 SUBFIELD, 3 BLANK
[61:44]    x         signed 18 bits, field position, grid units (one DAC step)
[43:26]    y         signed 18 bits
[25:13]    w         SHOT: shaper width, unsigned 13 bits
[12:0]     h         SHOT: shaper height, unsigned 13 bits
========== ========= ========================================================

A SUBFIELD word opens every subfield's output. It carries ``fx`` and ``fy`` of
the subfield's table entry in ``x`` and ``y``, the column in ``[25:22]``, and
``{stripe[5:0], row[15:0]}`` in ``[21:0]``. A BLANK word has every other bit
zero and keeps the beam off. An IDLE word is the link filler: kind 0 followed
by the fixed 62-bit pattern ``0x2B5C_C3A5_96E1_0FF0`` in ``[61:0]``; it never
carries data and the receiver aligns words on it.

Output order within a subfield: the SUBFIELD word, then segment 1 (pieces that
waited in memory, first from the previous stripe when the column is 0, then
from the row below, each in queue order), then segment 2 (the subfield's own
shots in input order, each giving its staying piece if any), then segment 3
(pieces from the left neighbor in the order they were produced). Subfields
appear in input order.

Interferometer frame (128 bits)
-------------------------------

========== ========= ========================================================
Bits       Field     Meaning
========== ========= ========================================================
[127:120]  sync      0xD5
[119:112]  sequence  increments by one per frame
[111:80]   ex        x stage error, s24.8 grid units
[79:48]    ey        y stage error, s24.8 grid units
[47:24]    eyaw      yaw error, signed 24 bits, unit 2^-32 rad
[23:16]    status    bit 0 valid; other bits zero
[15:0]     crc       CRC-16-CCITT (0x1021, initial 0xFFFF, no reflection)
                     over [127:16], most significant bit first
========== ========= ========================================================

The interferometer electronics subtract the commanded stage trajectory, so a
frame carries the stage error itself. A frame with a bad CRC, a bad sync, a
sequence gap or a clear valid bit is dropped and counted as a link error.

Stage-error prediction and apply
--------------------------------

Let samples ``n`` (newest) and ``n - 1`` hold ``(ex, ey, eyaw)``, and let ``d``
be the number of dac_sclk cycles from the moment sample ``n`` was stamped to
the cycle in which the word is applied, saturated at 255. With
``K = d * 5243`` (so that ``K / 65536`` is ``d / 12.5``, one sample period
being 12.5 cycles)::

    qx   = ex_n   + (((ex_n   - ex_{n-1})   * K) >>> 16)       s24.8
    qy   = ey_n   + (((ey_n   - ey_{n-1})   * K) >>> 16)
    qyaw = eyaw_n + (((eyaw_n - eyaw_{n-1}) * K) >>> 16)
    sx   = (qx + 128) >>> 8
    sy   = (qy + 128) >>> 8
    rx   = (qyaw * word.y + (1 << 31)) >>> 32
    ry   = (qyaw * word.x + (1 << 31)) >>> 32
    out.x = word.x + sx - rx
    out.y = word.y + sy + ry

The apply stage computes ``out.x`` and ``out.y`` with guard bits. SHOT and
SUBFIELD words are replaced by a BLANK word, and a fault is latched, when
``out.x`` or ``out.y`` lies outside ``[DEFL_MIN, DEFL_MAX]`` (registers,
default the full 18-bit range), when the word is poisoned, when sample
``n - 1`` would be 2 us old or older at the DAC pins, or when the supervisor
holds a latched fault. Fields ``w`` and ``h`` pass unchanged.

Pending piece (96 bits, three SRAM words)
-----------------------------------------

========== ========= ========================================================
Bits       Field     Meaning
========== ========= ========================================================
[13:0]     x         signed 14 bits, in the destination's frame
[27:14]    y         signed 14 bits
[39:28]    w         unsigned 12 bits
[51:40]    h         unsigned 12 bits
[67:52]    row       destination row (the ring's row tag)
[83:68]    stripe    destination stripe
[84]       poison    piece descends from a poisoned subfield
[95:85]    reserved  zero
========== ========= ========================================================

SRAM word 0 holds bits [31:0], word 1 bits [63:32] and word 2 bits [95:64],
each with its byte parity in ``[35:32]``.
