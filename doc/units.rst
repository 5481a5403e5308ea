Units and internal interfaces
=============================

The image is split into the units below. Each unit is a module (or a small
set of modules under one folder of ``rtl/``) with the ports listed here, so
that units can be built and tested on their own. Types are those of
``fsc_pkg``. Every stream is valid/ready: a beat moves in a cycle where both
are high, data is stable while valid is high and ready is low, and valid never
waits for ready. All resets are synchronous and active high, one per clock
domain, named ``<domain>_reset``.

=================================== ========================== =================
Unit (top module)                   Folder                     Clocks
=================================== ========================== =================
Shot link receiver (shot_link_rx)   rtl/shot_link              shot_sclk, shot_eclk, loop_clk
Interferometer receiver (ifm_rx)    rtl/ifm                    ifm_sclk, ifm_eclk, dac_sclk
Stage-error predictor (ifm_predict) rtl/ifm                    dac_sclk
Dispatcher (dispatcher)             rtl/dispatch               loop_clk
Transform-and-clip lane (lane)      rtl/lane                   loop_clk
Pending-fragment manager (pending)  rtl/pending                loop_clk, sram_clk
SRAM controller (zbt_ctrl)          rtl/pending                sram_clk, loop_clk, sys_clk
Reorder and apply (reorder_apply)   rtl/dac                    loop_clk, dac_sclk
DAC link transmitter (dac_link_tx)  rtl/dac                    dac_sclk, dac_eclk
Control (control)                   rtl/control                rgmii_rx_clk, sys_clk, osc_clk
Capture and counters (capture)      rtl/capture                dac_sclk, sys_clk
Link state (link_status)            rtl/control                shot_sclk, ifm_sclk, dac_sclk,
                                                               sys_clk
Top level (fsc_top)                 rtl/top                    all
=================================== ========================== =================

Common blocks
-------------

``rtl/common`` holds the blocks that every unit uses. No unit writes its own
version of these.

================= ==========================================================
Module            Ports and behaviour
================= ==========================================================
sync_bit          ``#(STAGES=2, RESET_VALUE=0)``: clk, reset, d, q. Two-flop
                  (or more) synchronizer, ``(* async_reg *)`` on the flops
reset_sync        clk, arst (asynchronous, active high), reset (synchronous
                  release after 3 clk edges, asserted at once)
pulse_sync        src_clk, src_reset, src_pulse, dst_clk, dst_reset,
                  dst_pulse. Toggle handshake for isolated pulses
                  (at most one per 4 destination cycles)
async_fifo        ``#(WIDTH, DEPTH_LOG2)``: wr_clk, wr_reset, wr_valid,
                  wr_ready, wr_data, wr_level; rd_clk, rd_reset, rd_valid,
                  rd_ready, rd_data, rd_level. Gray pointers, two-flop
                  synchronizers. A reset on either side resets both sides (the
                  other side's reset is synchronized in), and the read side
                  shows empty until the write side has left reset
sync_fifo         ``#(WIDTH, DEPTH_LOG2)``: clk, reset, wr_valid, wr_ready,
                  wr_data, rd_valid, rd_ready, rd_data, level. Registered
                  read data (one EBR cycle), first-word fall-through
cfg_sync          ``#(WIDTH)``: src_clk, src_reset, src_data, dst_clk,
                  dst_reset, dst_data. Carries a quasi-static word with a
                  toggle handshake, so the destination sees every bit of one
                  source value together
================= ==========================================================

Shot link receiver to dispatcher
--------------------------------

The shot FIFO holds only SHOT and SUBFIELD records, and only from packets whose
CRC record has checked. Its read side is in loop_clk and two records wide.

============== === ========== ================================================
Port           Dir Width      Meaning
============== === ========== ================================================
shot_avail     out 2          bit 0: ``shot_head[0]`` valid; bit 1:
                              ``shot_head[1]`` valid (only with bit 0)
shot_head      out 2 x 80     oldest two records, ``[0]`` first
shot_take      in  2          thermometer: ``01`` pops one, ``11`` pops two;
                              never more than ``shot_avail``
============== === ========== ================================================

Dispatcher to lanes
-------------------

Per lane ``i`` (arrays indexed by lane):

============== === ============== ============================================
Port           Dir Type           Meaning
============== === ============== ============================================
ctx_valid      out sf_ctx_t       a new subfield's context, in dispatch order
ctx_ready      in                 lane has room for one context
ctx            out sf_ctx_t
entry_valid    out                own shots of the subfield, then end marker
entry_ready    in                 registered, room for two entries
entry_count    out 2 bits         1 or 2 entries in this beat
entry          out 2 x            ``[0]`` first
                   lane_entry_t
lane_idle      in                 lane holds no open subfield
============== === ============== ============================================

A lane holds at most one open subfield and one waiting context. The dispatcher
gives a subfield to the lowest-numbered lane that is idle, or, when lanes are
busy, stalls.

Lane sequence for one subfield: take the context, emit the SUBFIELD word, take
segment 1 from ``seg1_*`` until its last marker, then own shots from the input
FIFO until the end marker, then raise ``own_done`` for one cycle once every
right and top piece of segments 1 and 2 has been accepted, then take segment 3
from ``seg3_*`` until its last marker, then emit the end marker word and raise
``closed`` for one cycle once every piece has been accepted.

Pending-fragment manager and lanes
----------------------------------

Per lane ``i``:

============== === ============== ============================================
Port           Dir Type           Meaning
============== === ============== ============================================
seg1_valid     out                segment-1 stream for the lane's open subfield
seg1_ready     in
seg1_piece     out piece_t
seg1_last      out                last beat; a last beat with
                                  ``seg1_empty`` carries no piece
seg1_empty     out
seg3_*         out                same for segment 3
fwd_valid      in  2              ``[0]`` right piece, ``[1]`` top piece
fwd_ready      out 2
fwd_piece      in  2 x piece_t    in the destination's frame, with
                                  destination row and stripe set
fwd_queue      in  2 x 2          0 direct (to the right neighbor), 1 next
                                  row (column's ring), 2 next stripe
fwd_column     in  2 x 4          source column
own_done       in                 see above
closed         in                 see above
============== === ============== ============================================

Dispatcher and manager
----------------------

============== === ============================= ============================
Port           Dir Fields                        Meaning
============== === ============================= ============================
seg1_req_*     d>m lane, stripe, row, column     dependencies of segment 1 are
                                                 met; stream it to the lane
seg3_req_*     d>m dest lane, source lane        left neighbor (on source
                                                 lane) has raised own_done;
                                                 stream its direct queue
closed_ack_*   m>d lane                          the lane's subfield has
                                                 closed and every write it
                                                 made is committed
tbl_req_*      d>m bank, index                   fetch one table entry
tbl_rsp_*      m>d word (32), parity_error,      16 beats in word order;
                   last                          valid/ready, the dispatcher
                                                 holds ready high out of reset.
                                                 A job start drops every beat
                                                 of a fetch accepted before it
============== === ============================= ============================

Each ``*_req`` and ``*_ack`` is a valid/ready stream. Every lane's
``own_done`` and ``closed`` pulses go to both the dispatcher and the manager.
A column-0 subfield has no left neighbor and gets no ``seg3_req``; the
manager answers its segment 3 with one empty last beat after the lane's
``own_done``.

Row 0 of a stripe after the first starts segment 1 only once the previous
stripe's subfield in the same column and its last row has its
``closed_ack``. In the last column both write the next-stripe ring, which
must hold the older stripe's pieces first (the queue protocol model found
the fault without this rule). The dispatcher records a
subfield's segment 1 dependency met when the subfield below has its
``closed_ack`` and, for column 0 of a stripe after the first, when the previous
stripe's last-column subfield of the same row has its ``closed_ack`` (or the
previous stripe has no such row).

Manager and SRAM controller
---------------------------

The SRAM controller (sram_clk) serves three clients through dual-clock FIFOs:
the manager's piece traffic, the table fetches and the host's table writes.
Every request is one 36-bit word access. The controller adds byte parity on
write and checks it on read.

============== === ============================================================
Port           Dir Meaning
============== === ============================================================
req_valid      in  per client: one access
req_ready      out
req_write      in
req_addr       in  20 bits
req_data       in  32 bits
rsp_valid      out per client: read data in request order
rsp_data       out 32 bits
rsp_perr       out parity error on this word
============== === ============================================================

Control to SRAM controller
--------------------------

Host table writes come from the register bus in sys_clk as
``tblw_valid``, ``tblw_ready``, ``tblw_addr`` (20 bits), ``tblw_data``
(32 bits). Host read-back uses ``tblr_valid``, ``tblr_ready``, ``tblr_addr``
and returns ``tblr_rsp_valid``, ``tblr_rsp_data``, ``tblr_rsp_perr``, in
sys_clk. The SRAM controller carries both into sram_clk through dual-clock
FIFOs.

Interferometer receiver to predictor
------------------------------------

In dac_sclk: ``sample_valid`` (one cycle per good frame), ``sample_ex``,
``sample_ey`` (signed 32 bits), ``sample_eyaw`` (signed 24 bits). The predictor
stamps a sample with its dac_sclk cycle counter in the cycle it arrives. The
receiver also gives ``link_up`` (level, dac_sclk).

Lanes to reorder
----------------

Per lane: ``word_valid``, ``word_ready``, ``word`` (lane_word_t), in loop_clk.
The end marker word has ``end_mark`` set, ``poison`` equal to the context's
poison bit and a zero DAC word. A lane raises ``closed`` only once the
reorder buffer has accepted every word of the subfield, end marker
included.
The reorder unit holds one dual-clock output buffer per lane and reads them in
dispatch order, which the dispatcher sends as a lane number per subfield on
``order_valid``, ``order_ready``, ``order_lane``. The end marker of a
subfield's words ends that subfield's turn.

Reorder and apply to DAC link
-----------------------------

In dac_sclk: ``tx_valid``, ``tx_ready``, ``tx_word`` (64 bits), and
``tx_ready_next``, the value that ``tx_ready`` will have in the next cycle, from
which the apply stage registers its advance. The link takes at most 15 words
in every 16 cycles and sends IDLE words when it has none.

Predictor to apply
------------------

The predictor stamps a sample in the cycle it arrives and uses the pair
from 8 cycles later. ``stage_sx`` and ``stage_sy`` saturate at 20 bits,
which blanks exactly the words that the full-width sum would blank.
``beam_kill`` from the watchdog is asynchronous to dac_sclk and is
synchronized by the DAC link.

In dac_sclk, each cycle: ``stage_valid`` (at least two good samples since
reset), ``stage_sx``, ``stage_sy`` (signed 20 bits, grid units), ``stage_yaw``
(signed 32 bits, unit 2^-32 rad, the extrapolated value), ``stage_age``
(dac_sclk cycles since the older of the two samples was stamped, saturating,
16 bits). The apply stage compares the age with its limit.

Faults
------

Every unit reports faults as single-cycle pulses in its own domain on
``fault_pulse[k]``, with bit positions from the fault table of the
specification. A unit with two clocks names the domain of its pulses:
the shot link receiver reports in shot_sclk, the interferometer receiver
and the reorder and apply unit in dac_sclk, the manager in loop_clk and the
SRAM controller in sram_clk. The control unit synchronizes them, latches them and sends
``fault_latched`` to the apply stage in dac_sclk. Poison travels in band with
pieces and words.

Configuration
-------------

The control unit drives ``cfg`` (cfg_t) in sys_clk. Each domain receives it
through a ``cfg_sync``. The host changes it only while no job runs. A table
bank switch is an event, not configuration: ``tbl_switch_valid`` with the bank
and the first stripe that uses it, carried by a pulse handshake into loop_clk.
``job_start`` is a pulse that empties every FIFO, lane and queue of the loop
and the reorder buffers.
