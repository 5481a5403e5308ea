Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles (x 0 to 126, y 0 to 95), with
the I/O on the outer ring and logic tiles in columns 2 to 124 and rows 2 to
93. Its 156 multipliers sit in three DSP rows at tile rows 10, 34 and 58,
with 52 in each row, and its 208 block RAMs in four EBR rows at tile rows
22, 46, 70 and 82. These seven rows hold no logic. The I/O pulls logic
toward the edges: the two links come in on the left (bank 7, rows 11 to
44), the DAC link leaves on the right (bank 3, rows 47 to 92), the SRAM
data bus is on the left at rows 65 to 92 (bank 6) with its address and
controls on the bottom at columns 96 to 121 (bank 4), and Ethernet is on
top.

Intent
------

The multipliers decide the plan, because the lanes need 72 of them and one
row holds only 52.

================= ============ ============================== ================
Unit              Multipliers  Place                          DSP row
================= ============ ============================== ================
Lanes 0 and 1     2 × 18       middle columns                 34
Lanes 2 and 3     2 × 18       middle columns                 58
Apply stage       4            right end, next to bank 3      58
Predictor         0            left, next to the receivers    none
Shot link         0            left, next to bank 7           none
SRAM controller   0            bottom, between banks 4 and 6  none
Ethernet, control 0            top                            none
================= ============ ============================== ================

Row 34 then carries 36 multipliers and row 58 carries 40, so each lane keeps
its wide products inside one DSP row and the cascade between the halves of a
product never crosses a row. The apply stage sits at the right end of row 58
because its late stage-error add is the last logic before the DAC
serializers, which is one of the two hardest timing points. The SRAM
controller registers its address and control pins in their I/O cells, and
its logic sits along the bottom so that one register stage reaches each of
the two banks. The predictor has no multipliers in this release, so it has
no DSP row of its own.

How the flow places it
----------------------

``flow/floorplan.py`` is a pre-place script for nextpnr. Cells carry the
hierarchical name of the net they drive after synthesis, so a unit is found
by the instance path at the start of each cell name. The script treats the
units in two ways.

For the lanes and the apply stage it binds every multiplier and block RAM to
a site inside the unit's window before placement and leaves the LUTs and
flip-flops free. The sites are the ones nearest an anchor tile (the window's
centre for a lane, the bank-3 end of DSP row 58 for the apply stage), and
they are handed out in cell-name order, so the two halves of one wide
product land on neighbouring sites. Bound cells are fixed for the whole
placement, and the logic gathers around them.

The shot link and the SRAM controller have few hard blocks and are already
held in place by their pins, so every one of their cells is confined to a
region. The script fails when a unit matches no cell or its window has fewer
free sites than the unit has hard blocks, so a renamed instance cannot
silently lose its place.

=============== =================== ========= ================ =====================================
Unit            Instance            Fixed     Window (x, y)    Hard blocks
=============== =================== ========= ================ =====================================
lane0           ``lanes[0]``        sites     13..55, 24..46   18 multipliers row 34, 10 RAMs row 46
lane1           ``lanes[1]``        sites     56..103, 24..46  18 multipliers row 34, 10 RAMs row 46
lane2           ``lanes[2]``        sites     13..55, 47..70   18 multipliers row 58, 10 RAMs row 70
lane3           ``lanes[3]``        sites     56..103, 47..70  18 multipliers row 58, 10 RAMs row 70
apply           ``apply.apply``     sites     104..125, 47..70 4 multipliers row 58, columns 114 to 119
shot_link       ``shot_link``       all cells 2..40, 2..45     6 RAMs in row 22
sram_controller ``sram_controller`` all cells 2..100, 71..93   none
=============== =================== ========= ================ =====================================

Each lane window holds 20 multiplier sites of its DSP row and 20 block RAMs
of its EBR row, for the lane's 18 and 10. The reorder buffers of the apply
unit (32 block RAMs) are not bound, because the right end of one EBR row has
only 8.

Why the lanes are not confined whole
------------------------------------

The first version of the script confined every cell of each lane and of the
apply stage to its window. nextpnr 0.11.1 accepted the regions, but the
static placer (the flow's) made no progress in "Strict legalising" for 9 to
13 minutes and was stopped, and the heap placer ended with "Unable to find
legal placement for cell '$nextpnr_CCU2C_906$CCU2_COMB0'". Those runs were
not repeated for *Floorplan run 1*.

The cause is in how nextpnr legalises clusters (*Floorplan run 2*). Both
strict legalisers, ``HeAPPlacer::legalise_placement_strict`` in
``common/place/placer_heap.cc`` and ``StaticPlacer::legalise_placement_strict``
in ``common/place/placer_static.cc`` (YosysHQ/nextpnr), place the largest
clusters first by a random search around each cell's spread position. A cell
may take an occupied site only from a single cell, never from a cluster, and
on the ECP5 nearly all logic is in clusters, because
``Ecp5Packer::pack_ffs`` in ``ecp5/pack.cc`` makes each flip-flop fed by a
LUT a child of that LUT and every carry chain is one cluster. A region keeps
its own cells in but keeps nothing else out. Once other logic has been
legalised onto a window's slices, a confined cluster can neither displace it
nor leave the window, and when the free slices left are too few or too
broken up for it, its search does not end.

The two placers differ mainly in how long that search runs. The heap placer
searches within half the region's size around the cell and gives up after
max(10,000, N²/8) tries for N cells, which is 120,807,968 on the small case
below, or about 56 minutes at the 27.7 µs per try that we measured. It then
stops with "Unable to find legal placement for cell". The static placer
has no limit per cell. After one pass over all cells it takes an occupied
site only on a one-in-2,000 tie-break, and its only exit is a global limit of
8 queue pops per cell of the design, checked between cells. In a crowded
window the confined and unconfined single cells keep ripping each other up.
On the small case this loop ended after 199 s with "Unable to find legal
placement for all cells, design is probably at utilisation limit". A
confined cluster that finds no room at all never returns to the global
check, so it stalls for good. We take the stalls on the complete design to
be one of these two, but we did not reproduce them there. Unlike the copy of
the source we read, the installed static placer already keeps confined cells
in their windows while spreading (its first iteration changes once regions
are added). Two multipliers confined to a window of one site therefore kept
it spreading until the 300 s limit, because their overlap never fell.

Two smaller effects add to this. The packer adds a CCU2C at each end of a
carry chain (``make_carry_feed_in`` and ``make_carry_feed_out`` in
``ecp5/pack.cc``), named ``$nextpnr_CCU2C_`` and a number, so a script that
selects cells by instance path leaves these cells unconfined (339 of the 666
chains of the complete design start or end in one). The cell at the head is
the root of the chain's cluster, and an unconfined root is not held in the
region while every other cell of the chain must be.
The annealing refinement that ends both placers (``SAPlacer::try_swap_position``
in ``common/place/placer1.cc``) checks the region of the moved cell but not
that of the cell it swaps with, so a confined cell next to free logic can end
one tile outside its window. The copies of these files that we read are a
little older than 0.11.1, whose messages differ slightly.

The small case ``tests/cases/floorplan_scale.sv`` chains 32 multiply-add
blocks (about 31,000 cells), and ``tests/cases/floorplan_scale_regions.py``
confines eight of them whole to 11 by 11 windows along DSP row 34.
``FP_CHAINS=1`` also puts the packer's carry cells into their chain's region.
With the heap placer a chain of a confined block finds no site, with or
without the carry cells, as long as the other 24 blocks are free. With those
24 confined to a region of their own away from the windows (x 2 to 124, y 47
to 93) the heap placer places the case in about 200 s with every confined
cell inside. With 8-wide windows the static placer stops with the
global-limit error while the 24 blocks are free and places the case once
they have their region. So whole lanes can be confined only if every other
unit gets a region too and no two regions overlap, which has not been tried
on the complete design. The flow binds the lanes' hard blocks to sites
instead, which needs no search at all.

Confining only the hard blocks to the same windows got through placement
(439 cells, then 38,945) but left the placement worse. The hard blocks are
legalised late in the static placer's spreading, after about 520
iterations, and moving them into their windows cost 206,606 of wirelength
against 134,775 without regions. The logic had about 25 iterations left to
follow, and annealing stood at 402,900 when the run was stopped before
routing, against 337,699 at the end without regions. Binding the sites before placement
avoids the late move, because the spreading starts from them.

What nextpnr honoured
---------------------

``flow/region_check.py`` prints, for a routed design, how many of each unit's
fixed cells and of all its cells lie inside its window, and fails when a
bound or confined cell is outside. It fails on the placement without a
floorplan, as it must.

In *Floorplan run 1* (seed 1) every bound hard block and every confined
cell is inside its window, and about three quarters of each lane followed
its hard blocks. The same netlist and seed without a floorplan is given for
comparison.

=============== ===== ============ ====================== =================
Unit            Fixed Fixed inside Unit inside, floorplan Unit inside, none
=============== ===== ============ ====================== =================
lane0           28    28           5,027 of 6,699 (75%)   1,009 (15%)
lane1           28    28           5,509 of 6,946 (79%)   3,984 (57%)
lane2           28    28           4,952 of 6,827 (73%)   2,306 (34%)
lane3           28    28           5,181 of 6,802 (76%)   2,084 (31%)
apply           4     4            543 of 1,769 (31%)     272 (15%)
shot_link       3,790 3,790        3,790 (100%)           3,725 (98%)
sram_controller 768   768          768 (100%)             763 (99%)
=============== ===== ============ ====================== =================

The apply stage has only four multipliers to hold it, so most of its logic
sits next to the reorder buffers below and above DSP row 58 rather than in
its window.

The floorplan shortened the total wirelength after annealing from 337,699 to
307,549 but made timing worse on five of the eight clocks:

============= ========== ============ ==========
Clock         Target MHz No floorplan Floorplan
============= ========== ============ ==========
loop_clk      93.75      88.97 FAIL   72.89 FAIL
sram_core_clk 150        143.78 FAIL  129.90 FAIL
shot_sclk     125        138.03       123.05 FAIL
ifm_sclk      80         107.12       82.58
dac_sclk      125        159.03       151.26
sys_clk       125        134.08       132.01
rgmii_rxc     125        160.26       163.56
osc_clk       178        213.22       227.01
============= ========== ============ ==========

The paths that limit these clocks run between units. The worst loop_clk
path goes from the loop reset through lane 1's entry room, the manager and
lane 2's segment-1 logic, and 12.06 ns of its 13.72 ns is routing. Without a
floorplan the lanes overlap in the middle of the die, so such a path stays
short. Separate windows lengthen every path that crosses the lanes, and the
floorplan can only pay once those paths are registered. The router also
took 1,939 s against 644 s, which points at congestion around the lane
windows. Binding the hard blocks alone, with the shot link and the SRAM
controller free, gave no better placement estimate and had not finished
routing after 2,610 s.

Placement as released
---------------------

Release 1.0 is placed without a floorplan (*Release run 1*, seed 1 below).
In the picture row 0 is at the top. The shot link sits at the top left
beside bank 7, and the reorder, apply and DAC link unit at the right beside
bank 3. The control unit sits mostly at the bottom left, away from the
Ethernet pins on top, so its receive FIFO and its protocol engine end up
far apart. The manager and SRAM controller, about 26,000 cells, take most
of the upper half of the die and overlap the lanes, which gather around
their multipliers in DSP rows 34 and 58. The worst loop_clk
paths run between the manager and the dispatcher or a lane.

.. image:: ../runs/release-1.png

Since the handshakes between the loop units were registered, the same free
placement meets loop_clk on every seed (95.76 to 105.16 MHz in *Full-size
runs 12* and *13*, 97.09 to 97.72 MHz in *Release run 2*). The picture
below is seed 2 of *Release run 2*, which meets every clock. The manager
and SRAM controller still spread over the upper half and down the left
side, the lanes sit in the middle around DSP rows 34 and 58, the reorder,
apply and DAC link unit at the right, and the control and capture units at
the bottom. The apply stage's age chain is the one block that the placer
puts far from its unit, beside the predictor at the top, and it limits
dac_sclk on seed 4 of that run.

.. image:: ../runs/release-2.png

Release 1.1 is placed the same way (*Release run 4*, the committed seed 1
below). The shot link sits at the top left, the manager and SRAM
controller spread over the upper half and the middle, the lanes fill the
bands around DSP rows 34 and 58, the reorder, apply and DAC link unit sits
at the right beside bank 3 with a second group at the top right, the
control unit at the bottom left and the capture unit at the bottom middle.
The apply stage's age chain again lands far from its unit and limits
dac_sclk on seed 4 of that run.

.. image:: ../runs/release-4.png

Release 2.0 keeps the pattern (*Release run 5*, the committed seed 1
below), with the lanes' four added multipliers in the same DSP rows. The
shot link and part of the manager sit at the top left, the manager fills
the top and runs down through the middle, the lanes share the middle bands
with it, the interferometer receiver and predictor sit at the right above
the reorder, apply and DAC link unit, and the control and capture units are
at the bottom left and bottom middle. The age chain no longer limits
dac_sclk on any seed. loop_clk is limited on three of the four seeds by the
manager's segment-1 request logic, whose reset term is placed beside the
reset register far from the rest of the cone.

.. image:: ../runs/release-5.png

Binding the manager's 49 block RAMs to EBR rows 70 and 82 at the left,
nearest the SRAM's data pins, made the manager compact but stretched its
handshakes with the lanes, and loop_clk fell from 80.46 to 78.52 MHz on
seed 1 (*Floorplan run 3*).

Use in the flow
---------------

The flow does not use the floorplan yet. ``TOP_FLOORPLAN`` in ``mk/top.mk``
stays empty because the floorplanned run is worse on timing, and a run with
the floorplan is made by hand:

::

    make build/top/seed-1/pnr.done TOP_FLOORPLAN=flow/floorplan.py
    python3 flow/region_check.py build/top/seed-1/routed.json

The script and the check stay in the tree. The loop_clk paths between the
dispatcher, the manager and the lanes are now registered, which was the
condition for trying the floorplan again, and it has not been tried since.
