Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix, and the
test or run that covers it. Severity is high where exposure can be wrong,
lost, doubled or stale, and medium where a rate, budget or later change
fails. A row's status is covered only once its test exists and passes on the
current design; until then it is open, and the covered-by column says which
parts already pass.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two columns. The last shot of (r-1, 0) crosses the top edge while
       (r-1, 1) is empty, so (r, 0) reads ring 0 before the upper piece is
       written, and (r+1, 0) later exposes it one pitch too high. The same
       at three columns, in one-row stripes and behind a long segment 3.
     - high
     - Segment 1 starts only after every feeding subfield has closed and
       its last write is acknowledged. Lanes close in any order the
       dependencies allow.
     - The queue protocol model, the dispatcher testbench's dependency
       checks and the top-level cases top_r1_two_columns,
       top_r1_three_columns and top_r1_long_segment3 pass.
     - covered
   * - R2
     - A shot-domain reset with the FIFO write pointer at 1,500 and the read
       pointer at 1,480. The write pointer jumps to 0 and the read side
       reads the previous lap's shots.
     - high
     - Both sides of every crossing FIFO reset together, the read side stays
       empty until the write side has left reset, hold is asserted during
       the reset, and every shot-domain reset latches a fault.
     - tb_common resets each side of async_fifo alone in mid-traffic with
       an access in the first cycle after, and the top-level cases
       top_reset_shot, top_reset_ifm, top_reset_loop, top_reset_sram,
       top_reset_dac, top_reset_sys and top_reset_rgmii pass.
     - covered
   * - R3
     - A bad bit in record 0 of a 64-record packet reaches the DAC pins
       before the CRC verdict.
     - high
     - Store and forward per packet. The FIFO write pointer is published
       only after the CRC record checks, and a bad packet is dropped whole.
     - links-smoke (CRC error in record 0) and the top-level case
       top_r3_crc_first_record pass.
     - covered
   * - R4
     - The reference clock stops, every PLL output stops, and the DAC pins
       freeze on the last word with the beam on.
     - high
     - Beam enable is a toggling pattern from the DAC serializer. A
       watchdog on the on-chip oscillator stops it when sys_clk, dac_sclk or
       PLL lock is lost.
     - tb_supervisor measures the watchdog (127 ns from a stopped sys_clk
       to beam_kill), and the top-level cases top_r4_ref_stop and
       top_r4_lock_drop pass. A DAC domain reset alone no longer cuts a
       word (dac-smoke, top_reset_dac). A stopped link clock still freezes
       a word in the serializer, and the DAC receiver must drop it (*Reorder,
       stage-error apply and DAC link*, section Cut words). The testbench
       accepts such a word only where those rules drop it and the pattern
       has stopped.
     - covered
   * - R5
     - One bit of a table entry's y offset flips in the SRAM. About 100
       shots are exposed one grid unit off with the beam on.
     - medium
     - Any parity error latches a fault at once, and a bad table read
       poisons every piece of its subfield.
     - tb_pending's parity_poison run, the dispatcher testbench's table
       parity scenario and the top-level case top_r5_table_parity pass.
     - covered
   * - R6
     - The previous stripe leaves 250,000 edge pieces and the current stripe
       adds one, so the ring needs 250,001. Two full stripes would need more
       than the whole SRAM.
     - high
     - 250,000 is the live ring occupancy across both stripes, a limit the
       pattern data path keeps. An overflow latches a fault, and the manager
       reports the high-water mark.
     - top_r6_ring_limit (16 live pieces at a limit of 16) and
       top_r6_ring_over (one piece over) run on a testbench built with
       STRIPE_LIMIT 16 (``make tb-top-ring``), and tb_pending's ring runs at
       a limit of 64 (``make tb-pending-ring``). The manager counts a piece
       from its write until a reader takes it, read-ahead included, so the
       high-water mark reads the live count and the piece over the limit
       latches F_RING_OVERFLOW and is blanked. At the full 250,000 the long
       set (``make long-runs``) fills the ring to a high-water mark of
       250,000 and latches the overflow one piece over (*Top-level long
       runs, run 2*).
     - covered
   * - R7
     - Stripe s has 2,000 rows and s+1 has 1,500. Pieces for rows 1,500 to
       1,999 are never read and every later ring read is shifted.
     - medium
     - Ring entries carry their destination row and stripe, and a mismatch
       is a fault. The right edge is soft for rows the next stripe lacks.
     - The model's shorter-next-stripe unit test and the top-level case
       top_r7_stripe_lengths pass.
     - covered
   * - R8
     - The host loads bank 1 during stripe s, and the entry for (0, 0) of
       stripe s+1 is prefetched from bank 0.
     - high
     - Each fetch picks its bank from the stripe of the subfield fetched.
     - The dispatcher testbench's bank switch scenarios and the top-level
       case top_r8_bank_switch pass.
     - covered
   * - R9
     - A stripe of 16 by 257 subfields with an entry each needs 4,112
       entries, more than a bank.
     - medium
     - Entries are indexed by the header's table index, the subfield's
       position in the deflection field. An index beyond the loaded range is
       a format fault.
     - The dispatcher testbench's header faults scenario (an index beyond
       TABLE_COUNT is poisoned and never fetched) passes.
     - covered
   * - R10
     - Ten-shot subfields at 90 M shots per second need more table words
       than the SRAM gives, and the segment-3 chain needs more cycles than
       such a subfield gives.
     - medium
     - The dispatcher caches entries, segment 3 starts when the left
       neighbor's own shots are done, and the specification derives the
       smallest mean subfield size.
     - rate-runs (*Loop-level rate runs, run 7* and *run 8*) with the real
       manager hold 90 M shots per second from 22 shots per subfield at four
       and sixteen columns, 30 at three and 66 at two. The specification's
       smallest sizes were re-derived with the acknowledge cycle, the empty
       beats and the measured dispatcher and lane-coupling waits, and the
       runs agree with them. The ideal manager holds 64 and 29 at two and
       three columns, because the real one starts a segment two cycles after
       its request.
     - covered
   * - R11
     - 20,000-shot subfields fill the next lane's 2,048-word output buffer and
       the rate falls to about 85 M shots per second.
     - medium
     - The specification derives the largest mean subfield size from the
       real buffer depths. Beyond it the hold throttles without loss.
     - rate-runs (*Loop-level rate runs, run 7* and *run 8*): with the real
       manager 4,000-shot subfields give 96.0 to 97.0 M shots per second at
       two, three, four and sixteen columns, and 10,000 shots at four
       columns 91.0 M with no overflow. dense_4col_15000 gives 86.7 M (87.7
       with the ideal manager), beyond the derived largest size, where the
       hold throttles without loss.
     - covered
   * - R12
     - The DAC's 250 MHz clock on CLKOS2 cannot reach the bank-3 edge clock.
     - medium
     - CLKOP is 250 MHz with feedback, CLKOS 93.75, CLKOS2 125 and CLKOS3
       150 MHz, all from a 750 MHz VCO.
     - Every full-size run shows the DAC edge clock routed from CLKOP on
       its dedicated route (*Full-size run 1* to *5*).
     - covered
   * - R13
     - Two 18x18 products per lane for the trapezoid terms and no room in an
       8-word table entry.
     - medium
     - 16-word entries with the next-row region cut to 167,504 words. The
       trapezoid products are short and built in LUTs, so the lane keeps its
       multiplier count. Row T3 changes the second part: one product goes on
       an added multiplier and the other in the fabric.
     - The lane resource table of release 2.0, against the release 1.1 lane
       with the same synthesis settings (*Lane trapezoid terms*): 19
       multipliers, 10 EBRs and 8.9% more logic cells.
     - covered
   * - R14
     - A corner shot whose neighbors' corrections differ by 3 grid units
       gives five pieces, and column 0 closes early, so lanes do not close
       in order.
     - medium
     - Five pieces, and dependencies instead of a closing order.
     - The model's five-piece corner unit test and the lane testbench's
       corner case pass.
     - covered

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Bank 0 entry 7 stays cached through a stripe on bank 1 while the host
       rewrites bank 0 and names a later stripe for it. That stripe hits the
       stale entry, with no SRAM read to catch it.
     - high
     - A table switch to a bank drops every cached entry of that bank, and an
       entry read with a parity error is never cached.
     - The dispatcher testbench's bank switch and invalidation scenario
       passes, and its planted fault that leaves stale entries is caught.
     - covered
   * - S2
     - A sys_clk reset, or a short loss of PLL lock, clears the fault latch
       while pieces were lost, and exposure resumes with no fault shown.
     - high
     - The fault latch comes out of every reset, power-up included, in the
       faulted state.
     - tb_supervisor (a sys_clk reset with a latched fault, each domain's
       reset alone) and the top-level cases top_reset_sys and
       top_r4_lock_drop pass.
     - covered
   * - S3
     - A shot-domain reset between subfields flushes complete, accepted
       subfields from the shot FIFO without a fault.
     - high
     - Every shot-domain reset latches a fault, wherever it lands.
     - links-smoke resets the shot domain between packets and checks
       F_SHOT_RESET (passes).
     - covered
   * - S4
     - A corrected position of 32,700 plus a stage term of 100 wraps in a
       16-bit field and is exposed at the opposite side of the field.
     - high
     - The final sum is computed with guard bits, and a sum outside
       DEFL_MIN to DEFL_MAX is blanked and latches a fault.
     - dac-smoke plants a word past DEFL_MAX and one below DEFL_MIN,
       whose 18-bit sum would wrap, and checks that both leave blank with
       F_RANGE in the cycle after their handshake. The model's stage-range
       unit test passes.
     - covered
   * - S5
     - After a fault the host clears it and starts a new mask, and the old
       mask's ring pieces for row 0 are exposed on the new one.
     - high
     - A job start empties every FIFO, lane and queue while the beam is
       blanked, and is required after a fault before exposure resumes.
     - tb_supervisor (clear refused before a job start), tb_ethernet (job
       start refused while the beam request is in force), tb_lane, dac-
       smoke, the dispatcher testbench (job start in mid-traffic) and
       dispatch-fifo (job start with committed records and a packet half
       written in the shot FIFO) pass.
       The top-level case top_s5_fault_new_mask passes: a CRC fault in
       stripe 1 with 4 pieces in the next-stripe ring and 2 in the
       next-row rings, then job start, fault clear and a new mask, whose
       stream must match the model exactly.
     - covered
   * - S6
     - Rounding the corrected origin and size separately leaves a one-unit
       gap between two pieces whose maps meet exactly.
     - high
     - Each corrected edge is rounded on its own and the size is their
       difference, in the RTL and the model.
     - The model's seam unit test and the lane testbench's seam case pass.
     - covered

Trapezoid change review
-----------------------

The trapezoid change was reviewed alone in the same way. Row T2 concerns the
golden image and is fixed in release 1.1. Rows T1, T3 and T4 belong to
release 2.0, whose limits are derived in *Field stitching corrector
specification*, section Trapezoid terms.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - ``L = 4,095``, two neighbors with the same table, unit gains and
       ``txy = 8 / 4,095^2`` (``T = 128``). The shot (4,000, 1,000, 200,
       2,000) is cut at 4,095. The staying piece's right edge is exact at its
       bottom and reaches only design x 4,091.15 at its top, while the
       neighbor's left edge has no skew. A wedge up to 3.86 units wide and
       2,000 tall is not exposed (exposed twice for a negative ``txy``). The
       plan's bound ``|t| w h`` gives 0.09.
     - high
     - The bound is ``|txy| (|x| + w) h`` on x and ``|tyx| (|y| + h) w`` on
       y. The specification states it as the stitching error, sets a
       tolerance of a quarter grid unit per edge and derives from it the
       largest coefficient for each shot size (``|T| H <= 2^26 / (L + m)``,
       4 for the largest shot at ``L = 4,095``), which the host's tables
       must keep. Evaluating the gains at the piece's middle would halve the
       error, and release 2.0 keeps the origin.
     - The model's unit test seam_bound, which checks the seam error against
       the bound at the largest ``L``, coefficient and shot, and the
       top-level case top_trap_t1_worst at that limit (``|T| = 4`` of both
       signs, shots of 4,062, seam, corner and stripe-edge shots). Both pass
       (``make refmodel-test`` and ``make tb-top`` on c858bf2, with the
       release 2.0 lane and fetch).
     - covered
   * - T2
     - The update region holds a release with trapezoid terms, its rewrite
       fails and the board boots the golden image. A golden image that
       ignores words 10 and 11 runs the same tables, and every shot is
       exposed without its trapezoid terms, with no fault. Release 1.0 also
       ignores the check word's upper bits, so no flag there would stop it.
     - high
     - Release 1.0 never goes into the golden region. Release 1.1, the
       first golden image, treats any nonzero bit of words 10 to 14, or of
       the check word above index and bank, as a table fault
       (F_TABLE_RESERVED) that blanks the subfield. The host reads VERSION
       after every configuration and reloads its tables, since
       ``TABLE_COUNT`` is zero then.
     - The top-level cases top_table_reserved_word (a nonzero trapezoid
       word) and top_table_reserved_check (a reserved check-word bit), each
       a table fault with the subfield blanked, and the planted fault
       table_reserved_check, which removes the check and must make both
       fail. Both cases pass in CI and the plant is caught (``make test``
       on 8a8ab34).
     - covered
   * - T3
     - Narrowing the cut's reciprocal to s2.16 to free a multiplier. With
       ``L = 4,095`` and ``rgxx = 0x3FEDFF`` release 1.x cuts at 4,091
       (4,090.5001 rounds up) and the narrowed product at 4,090 (4,090.4386).
       The shot (4,000, y, 200, h) with zero terms then splits into pieces 90
       and 110 wide instead of 91 and 109, so the release with zero terms no
       longer matches the one before.
     - medium
     - The cut product stays exact. One trapezoid product goes on one added
       multiplier (19 of the 19.8 that a tenth allows) and the other in the
       fabric. With both terms zero, release 2.0 must give the output of
       release 1.1 word for word.
     - Every top-level and model case of release 1.1, unchanged, on the
       release 2.0 image, and the lane resource table of release 2.0 against
       the release 1.1 lane. ``make test`` passes 49 of 49 on the release 2.0
       line with every case of release 1.1 unchanged (the reserved-word case
       now sets its words with ``FAULT WORD``, since 2.0 accepts a
       sign-extended term), the model gives identical output for every
       release 1.1 case without terms, and the lane keeps 19 multipliers, 10
       EBRs and 8.9% more logic cells (*Lane trapezoid terms*). In *Release
       run 5* (1e1ba43) every rate mix and long run of release 1.1 passes
       word for word against the model beside its trapezoid variant, except
       the listed 15,000-shot rate case, which misses its rate as in release
       1.1.
     - covered
   * - T4
     - ``L = 4,095``, ``m = 16``, identity base map, the last stripe's last
       column, where the right edge has no later neighbor and stays soft. The
       shot (4,094, 4,000, 17, 10) ends at ``L + m``, which release 1.x
       accepts. With ``t = 15 / L^2`` (``T = 240``), inside the plan's range,
       ``X1 = 4,126 > 4,111``, a table fault that blanks a job release 1.x
       would write.
     - medium
     - One margin budget in the specification: the data's use of the margin
       at edges with no later neighbor, the correction's displacement there,
       the cut's offset and the rounding, together at most ``m``. The
       coefficient range follows from what remains (``|T|`` up to 251 at
       ``L = 4,095`` and ``m = 16`` with nothing else in the margin). A table
       beyond it gives table faults (F_TILE), never a wrong exposure.
     - The top-level cases top_trap_margin_inside (at the budget's limit,
       exposed), top_trap_margin_over_right and top_trap_margin_over_top
       (over it on each soft edge with no later neighbor, a table fault).
       All three pass (``make tb-top`` on c858bf2, with the release 2.0 lane
       and fetch), and each over case fails on a copy of the lane whose
       tile check accepts one unit more.
     - covered

Release 2.1 review
------------------

Release 2.1 was reviewed in the same way: closure on every seed without
changing seeds or clocks, the reset of the DDR cells and the registers that
feed them, and release 2.1 as the golden image. Release 2.1 was made from
f9b4e0f (*Release run 8*), and the status of each row is that of the
current line.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - PLL_LR loses lock with the beam on. The start-up resets the ODDRX2F
       cells and the pins go low, but the dac_sclk registers that feed D0
       to D3 stop with the clock and keep the last beat (beam pattern
       1100). When lock returns about 50 µs later, RST is released and the
       first dac_sclk edge loads the held beat, which puts 8 ns of
       beam-enable pattern on the pair at a position the stage has left,
       before the DAC domain reset can act. The data pairs send the rest of
       the cut word the same way. A reset per bank would also miss the
       beam-enable serializer in bank 2, which has no CLKDIVF of its own.
     - high
     - The beam pattern and data beat registers take the start-up's reset
       as an asynchronous clear, asserted while the edge clock is stopped
       and released before it starts. Every cell on dac_eclk takes the DAC
       start-up's reset, bank 2 included.
     - Top-level lock-drop cases at each bit position of a beat and at
       several points of the link frame: no rising edge on
       ``beam_enable_p`` from the stop until training ends, and zeros first
       on the data pairs after the restart. Each must fail with RST tied
       low and with the feeding registers not cleared. The cases
       top_u1_lock_drop_bit0 to 3 (PLL outputs running) and
       top_u1_pll_drop_bit0 to 3 (outputs stopped) pass in CI, and
       ``planted-serializer_rst_low``, ``planted-serializer_feed_kept`` and
       ``planted-serializer_restart_hold_off`` fail them. The stopped cases
       first showed that the clear alone was not enough, because the
       gearbox's registered reset copy saw no edge before the stop, and
       the gearbox now holds its reset from the cell reset until that copy
       arrives (*Verification*, section Stopped clocks). ``synth-check``
       finds every cell's RST on its start-up.
     - covered
   * - U2
     - Bank 7 holds the shot link and the interferometer, each on its own
       edge clock and divider. With one reset per bank, a stop of the shot
       link's forwarded clock also resets the four interferometer
       IDDRX2F cells, which are released while ifm_eclk runs without a
       divider reset and can come up in the other 2:1 phase. Every sample
       then fails its CRC, the stage term ages past 2 µs and the stripe is
       blanked.
     - medium
     - Each DDR cell takes the reset of the start-up that owns its edge
       clock and divider, never a bank's.
     - A top-level case that stops and restarts the shot link clock in
       mid-job while the interferometer runs: no interferometer sample is
       lost and no stage-age fault latches. top_u2_shot_clock_stop passes
       in CI (2,700 samples for 2,700 frames, no interferometer or
       stage-age fault), and a copy with the interferometer cells on the
       shot link's reset loses 23 samples in it. That copy was run by hand
       and is not in CI. ``flow/ddr_resets.py`` in ``synth-check`` fails
       on any cell whose RST is not its own start-up's.
     - covered
   * - U3
     - A closure fix registers a manager handshake, such as a segment-1
       ready or a closed acknowledge. Lane 0 closes (r-1, 1) at cycle t
       and takes (r+1, 0) at t+1 while (r, 0) is still open in lane 1. A
       ready registered at t lets (r+1, 0) start segment 1 on an empty
       next-row ring, and its pieces later fail the destination-row check.
       The pipeline model was only checked with the release 2.0 stages.
     - medium
     - Every retimed protocol signal is proven equal to the logic it
       replaces by sequential equivalence, or the pipeline model takes the
       new stages and is checked again before the change is kept.
     - ``make equiv-retimed`` on each retimed manager signal (or the
       pipeline model rerun, with its state count), and a top-level case of
       the close-and-reassign sequence. ``make equiv-retimed`` proves the
       manager with its segment-1 copies equal to the manager before them
       (queues cut to 8 and 16 entries, copies tied to their originals),
       and the dispatch tracker and fetch side by side with theirs, the
       tracker under one assumption on its inputs. top_close_reassign
       counts six close-and-reassign sequences and checks every segment-1
       start against the closed acknowledge below. The dispatcher frees a
       lane only after that acknowledge, so the one-cycle form of the case
       never occurs (8 cycles at the least). The manager rework of release
       1.1 is proven commit by commit and as a whole on the release 2.1
       manager (row V1), on the reduced manager.
     - covered
   * - U4
     - At a later release the golden region is rebuilt from the release
       2.1 commit. Another tool version, or another netlist order, places
       the same seed differently. Two of four seeds of release 2.0 missed
       loop_clk, so the rebuilt golden image may not meet timing, and it
       goes into a region that is never rewritten.
     - medium
     - The release records the tool versions and the SHA-256 of its
       bitstream (``make release`` writes them beside the bitstream). Once
       ``flow/flash/golden.txt`` names the golden commit, ``make flash``
       rebuilds the golden bitstream and refuses it, before any image is
       written, unless its SHA-256 matches, and names every tool whose
       version differs from the record.
     - The golden checksum check, ``golden-record-check-test`` in CI: a
       bitstream-sized stand-in with one byte changed is refused, the
       matching one passes, and ``make flash`` writes no image on a
       mismatch. It passes on this line and failed on a copy of the check
       that never compares. *Release run 8* wrote the record of release
       2.1 (f9b4e0f), which ``flow/flash/golden.txt`` now holds, and
       *Golden rebuild 1* (``make flash`` from a clean clone of 2e40467)
       rebuilt the golden bitstream from f9b4e0f with seed 1, and its
       SHA-256 matched the record.
     - covered
   * - U5
     - A later release keeps the 13-bit trapezoid width but changes its
       scale (a 2^-30 step). Its tables pass every reserved-bit check of
       release 2.1, so after a failed update the golden image applies the
       terms four times too large, with the beam on.
     - medium
     - The check word's bits above index and bank are the table format
       number, zero for releases 2.0 and 2.1. A later format that changes
       the meaning or scale of any table word must carry a nonzero number,
       which release 2.1 refuses as a reserved bit (F_TABLE_RESERVED).
     - The rule in *Field stitching corrector specification* (section
       Reserved table bits), *Interface specification* and *Record formats
       and arithmetic*, and the top-level case top_table_reserved_check,
       whose entries carry format numbers 1, 2^9 and 2^18 and must each
       give F_TABLE_RESERVED with the subfield blanked. The case passes on
       this line (``make test``).
     - covered

Release 2.2 review
------------------

Release 2.2 was reviewed in the same way: the link state readable over the
register bus, the boot confirm of the first image that goes only into the
update region, and the proof of the manager's release 1.1 retiming on the
golden image.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - The manager retiming of release 1.1 is part of release 2.1, whose
       checksum is the golden record, and its proof was planned only for
       release 2.2. Suppose one register copy does not keep its relation,
       for example a closed acknowledge copy that comes a cycle early, so
       that segment 1 reads a ring slot before it is written. The fix would
       then reach only the update region, and every failed update would
       boot an image that can lose or double pieces. The plan had no way to
       a corrected golden image.
     - high
     - The proof runs on the release 2.1 manager. No board has been made,
       so if the proof fails, the corrected release becomes the golden
       image and the golden record moves, with the reason given in the
       specification and the README.
     - ``make equiv-retimed`` (*Equivalence run 1*): each commit of the
       rework (a9453a6, 4751b9a, b59b6f1, 085f649) and the release 2.1
       manager against release 1.0's (9e9a6b3) are proven on the reduced
       manager, each register copy paired with a wire that states what it
       copies, and each proof fails on its planted fault. The release 2.1
       proof and the one of 4751b9a rest on ``pending_answer_room`` (no
       SRAM answer meets the response FIFO's late full flag), proven by
       k-induction with its lemmas in *Equivalence run 2*. No proof found
       a fault, so the golden record stays. A loop reset alone
       was found by reasoning to hand the next job a stale SRAM answer
       (``tb-pending-stale``), which the board cannot apply, since its loop
       and SRAM resets come together.
     - covered
   * - V2
     - Release 2.2 loads with a good CRC, but its register bus does not
       answer on the board, because of RGMII timing in the new placement
       or a decoder that locks up. The device falls back to the golden
       image only when a load fails, so the update stays loaded through
       every power cycle, and the host can neither rewrite it nor request
       a reconfiguration. Without cable access the board is lost.
     - high
     - The update image holds a boot confirm. It takes no job start until
       the host writes the confirm key, which the host does after reading
       VERSION and reading back a flash page. If no confirm arrives within
       a time on osc_clk that the specification derives, the image asserts
       the reconfiguration request, and the boot address in the update
       image names the golden slot. The golden image has no confirm.
     - ``tb-top-boot`` in ``make test``: top_boot_silent (``reconfig_n``
       falls at osc_clk edge T to T+3 of a time-out shortened to 2^17
       cycles and stays low, no job start or clear taken), top_boot_confirm
       (``reconfig_n`` high past the time-out, the job runs),
       top_boot_key_before_version, top_boot_key_before_read and
       top_boot_sys_reset. Seven plants (``planted-boot_*``, also in
       ``make test``) each make one of them fail. They pass in ``make test`` on 3e9467a.
     - covered
   * - V3
     - The interferometer clock stops while the sample in use is 550 ns
       old, and the start-up resets the link 100 ns later. An age kept as
       link state would read 0, and its maximum, which would have shown the
       excursion, would be cleared by the restart that the excursion
       caused. Field service would read a healthy 0 ns for a dead
       interferometer.
     - medium
     - STAGE_AGE and STAGE_AGE_MAX come from the predictor's own age on
       dac_sclk, the value that blanks stale terms. An interferometer reset
       does not clear them, the age saturates at full scale, and the
       maximum is cleared only as a counter is.
     - top_v3_ifm_age (``tb-top-link`` in ``make test``): an
       interferometer reset alone in mid-stripe, after which the host reads
       a STAGE_AGE above 2,000 ns and a STAGE_AGE_MAX that holds it, and
       the first word past the limit is blank. ``planted-link_age_reset``
       (age read as zero in the reset) fails it in *Release run 9*. The blank word is
       also blanked by F_IFM_RESET, so the case cannot tell the age check
       from the fault on that word.
     - covered
   * - V4
     - A CRC error count crosses by toggle. After an odd count the source
       toggle is 1. The shot clock stops, the link reset clears the toggle,
       and sys_clk counts an error that did not happen. A COUNTER_CLEAR sent
       into a stopped ifm_sclk takes effect when the clock returns and
       erases events counted before it, and a Gray count that jumps from 5
       to 0 can be read as 6. A slipped alignment gives an error in every
       shot_sclk cycle, faster than a toggle synchronizer passes them.
     - medium
     - Link-side counts run free from configuration, and every link-side
       register of a crossing is set only at configuration. The sys_clk
       side keeps a base, loaded by COUNTER_CLEAR and by a sys_clk reset,
       and reads the count less the base, saturating. Counts that can burst
       cross as Gray codes.
     - top_link_shot, top_link_ifm and top_link_dac (``tb-top-link`` in
       ``make test``): each link stopped and retrained twice in mid-job,
       with CRC, framing and alignment errors injected, and every register
       read over RGMII against the testbench's own counts. A clear written
       while the link clock is stopped reads zero at once. The plants
       ``planted-link_count_reset`` (counts reset with the link),
       ``planted-link_base_unloaded`` and ``planted-link_crc_dropped`` each
       fail ``top_link_shot`` in *Release run 9*.
     - covered
   * - V5
     - An update fails and release 2.1 boots. A host written for release
       2.2 polls the new age and error registers. What release 2.1 answers
       at an address it lacks was not stated, and the checksum now freezes
       it. A zero reads as a healthy link, and an aliased decode would
       return another register or let a write of release 2.2 land on a
       register of release 2.1.
     - medium
     - The host reads VERSION first after every configuration and uses no
       register newer than the running image. The specification states,
       from the release 2.1 RTL, what the golden image answers to a read or
       write at every address that release 2.2 adds, and the register table
       gives each register's first release.
     - ``make tb-golden-registers``: the release 2.1 control unit taken
       from f9b4e0f and driven over RGMII reads zero at every address from
       0x080 to 0x0FC and ignores writes there, singly and as one block, and
       no release 2.1 register, page buffer word or outgoing strobe moves.
       ``planted-golden_register_alias`` (the decode widened to 0x0FC)
       fails it. Both ran in *Release run 9*. The bench needs the repository's
       history, so it is not in ``make test``.
     - covered
