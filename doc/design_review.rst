Design review
=============

The plan was reviewed by reading it against the requirements alone. Each
finding below was shown with a concrete failing case; the table keeps the
case, its severity, the fix that the plan now carries (or the reason for
none) and the test or run that covers it. Rows R1 to R14 come from the first
review, rows S1 to S5 from a second one, and rows T1 to T4 from a review of
the revised limits, which added die-area goals for both levels and set the
top's planned cell count. Rows U1 to U5 come from a review of a proposed
read path in halves, which was built as a trial and not carried, since it
did not lower the band's worst cut (runs/top_outline.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - At ``GROUPS`` = 32 a dense window is 76 bytes (88 after a run record)
       against a 64-byte write port, so six dense windows filled a
       three-word aligner and stalled with an empty FIFO.
     - Output queue in the lane, sized from the densest window; its
       occupancy counts in the fill.
     - bench ``test=burst``, ``test=workload``
   * - R2
     - high
     - The threshold (113) sat below the burst's fill peak (112 to 114 with a
       late first read, two words already held, or one more pipeline stage).
     - Two-word prefetch that reads as soon as a word is written; fill is
       queue plus unread FIFO words; both inequalities written with the
       final pipeline.
     - bench ``test=burst`` (peak printed), ``test=stall``
   * - R3
     - high
     - A tag made from the live sample count less a fixed delay gave the
       same tag to every window after a stall.
     - The step number travels with each sample through a pclk pipeline of
       the lane's depth, and each window latches that of its first sample.
     - bench ``test=gaps``, ``test=stall``
   * - R4
     - high
     - With a toggling apply, a ring reset alone made the pclk side load the
       shadow's reset values, and a pclk reset gave history-dependent
       selects.
     - Four-phase apply handshake; each side idles on its own reset; ring
       reset keeps the active selects, pclk reset restores the defaults,
       an apply during the pclk reset is refused.
     - bench ``test=resets``, ``test=reset_sweep``
   * - R5
     - high
     - A select change between the two crossbar stages sent a mixture of old
       block and new index, and the change detector emitted false toggles.
     - Each stage's select travels with its data; the change is marked in
       the stream and the window after it is forced.
     - bench ``test=apply``
   * - R6
     - medium
     - A ring write in the first rclk cycle after reset reached nodes still
       in reset, and a sample on the edge after ``prst_n`` fell reached a
       register in reset.
     - Valid and ready at both ring ports, ``ring_in_ready`` low until every
       node is out of reset; ``stall`` high in reset and samples taken only
       once it has fallen.
     - bench ``test=resets``
   * - R7
     - rejected in part
     - Port budgets computed against an absolute insertion delay.
     - Rejected as stated, since budgets count from the mean clock arrival.
       The stall register takes no lane signal directly, and the probe
       inputs' hold is budgeted in the lane.
     - sign-off timing, both modes and corners
   * - R8
     - medium
     - Over the SRAMs only M6 runs east to west, and about 1,100 nets
       crossed at the spine's west face.
     - The first merger level sits under each lane pair, so about 662 nets
       cross each side, and the band is sized from that count.
     - trial global route of the placed top (overflow 4), record in runs/
   * - R9
     - medium
     - SRAM ``wclk`` late by 120 ps gave -159 ps of FIFO write hold.
     - One-sided skew, SRAM write clocks 0 to 120 ps early.
     - own skew script and flat hold at the fast corner, not run yet (no
       clock tree at the top)
   * - R10
     - medium
     - No utilization metric, and a lane area estimate that was too low.
     - Metrics defined for each level; outline derived from the first
       synthesis.
     - own floorplan check in CI
   * - R11
     - medium
     - The lane's pclk2 ports had no pclk2 at the boundary.
     - The lane's reset carries the divider phase; lane-to-top pclk2 paths
       get a multicycle of 2; flat timing is the reference.
     - divider phase test (``make tests``); flat timing not run yet
   * - R12
     - low
     - At ``GROUPS`` = 30 the tag started mid-byte.
     - Map padded to whole bytes; sizes, queue and threshold are functions
       of ``GROUPS``.
     - model self-test, bench at the chosen ``GROUPS``
   * - R13
     - low
     - A 32-bit run count wrapped after 2^32 idle windows.
     - The count saturates, is sent, and a new run starts.
     - own test ``make -C tests counter-limits`` (run count forced near
       2^32 - 1, saturated record checked at the egress)
   * - R14
     - low
     - Generated clocks on the gate after the divider.
     - Generated clocks at the divider flops.
     - early sign-off of each level's constraints
   * - S1
     - high
     - One lane alone, every group toggling, egress draining: the queue
       fills (22 words) long before the fill reaches the threshold, and
       words are lost without a stall.
     - Queue stall at ``QUEUE_STALL`` words, above the burst's queue peak;
       the queue deepened for the windows in flight; ``fifo_ready`` holds the
       queue back when the FIFO is full.
     - bench ``test=queue``
   * - S2
     - high
     - ``probe_valid`` reaches the lane only at the change stage, so the lane
       cannot put a select change on a window boundary, and a gap paired
       samples taken under different selects.
     - The first sample under new selects carries a tag; a change that lands
       mid-window is marked (kind 0x02) and that window is forced.
     - bench ``test=apply``
   * - S3
     - medium
     - Flush could not send an odd last sample or a pending idle run, and an
       apply with no samples arriving waited for ever.
     - Single-sample record (kind 0x03); flush sends the run, the half
       window and a pad; an apply closes a held half window at once.
     - bench ``test=flush``
   * - S4
     - medium
     - A ring reset during an apply cleared the shadow while the pclk side
       was copying it.
     - The shadow selects are not reset by the ring reset; a select write
       during an apply is refused.
     - bench ``test=reset_sweep``, ``test=resets``
   * - S5
     - medium
     - At 62% top utilization the south band is about 37 um high, and only
       about 650 horizontal tracks cross the SRAMs for some 662 nets.
     - Open. The band is sized from the nets that cross it (about 900 at
       placement) to 58.8 um, which a trial global route carries, and the
       top's utilization (31.4%) is listed as a miss. Splitting the read
       words into halves was not taken, since the band would still exceed
       the SRAMs' height and stay far below 62%.
     - top placement and trial global route (runs/)
   * - T1
     - high
     - The outline that the starting utilizations give is about 124,600
       um2 for the top at 2.5:1, 558 x 223 um. Lanes of 24,300 um2 each
       are then 125 x 194 um, which leaves about 22 um for the band under
       them, the north strip and the margins. A south band of SRAMs needs
       their 33.6 um height alone, so it can't reach that outline.
     - Open. The die-area goal and the 62% target stay listed as misses
       with the best figure; the band is made as low as its wires allow
       (see T2 and the plan, section Sizes). No 2.5:1 outline with these
       layers and SRAMs is under about 129,600 um2, even with no rows for
       wires in the band (the plan, section Sizes).
     - ``make place-top`` (``2_floorplan.log``, ``4_place.summary``)
   * - T2
     - medium
     - The floorplan took its band height from a fixed count of 900
       crossing nets, measured once on an early placement, so the band
       did not follow the placed design and carried no stated margin.
     - The placement writes the band's cut profile (``4_place.band``),
       counting only nets with a pin below the lanes, and the floorplan
       sizes the band from the worst cut of a named placement with about
       7% margin (900 nets for the 838 of 42f1886's placement), which the
       script states. Since attempt 7 it sizes the band for 800 nets (54.2
       um), below the 837 measured on release 1.2's placement: the margin
       is then in the tracks, 850 against 826 nets at the worst cut of the
       new placement (3%), and the top routed and closed on it with the
       lanes of release 1.2. With reshaped lanes (attempt 6) the same band
       routed but its final views missed flat timing.
     - ``make place-top`` (``4_place.band``, ``band_worst_cut_*`` in
       ``4_place.summary``); runs/top_outline.rst
   * - T3
     - low
     - The requirements' 320,000 cells could be read as synthesized cells,
       which come to about 302,000 (71,774 a lane, 15,110 at the top).
     - The plan states that they are placed cells: 83,192 a lane and
       32,380 at the top with 36 macros after placement, 365,000 in all,
       taps left out.
     - ``make place-lane``, ``make place-top`` (``4_place.summary``,
       ``4_place.def``)
   * - T4
     - low
     - The top's planned cell count in the limits (68,000) was twice the
       requirements' estimate, not the synthesized size that the size
       check compares against 1.5 times the setting.
     - The limits now plan 30,200 cells for the top, twice its
       synthesized 15,110, as a planning figure of the size check; the
       lane's stays at 144,000.
     - sign-off check size; ``make synth-top`` (``synth.counts``)
   * - U1
     - high
     - With 256-bit pair registers, a pair word that waits a pclk4 cycle
       (egress held one cycle, two pairs loaded at once, or the sustained
       four-lane run) has its lower half overwritten by its upper half, and
       the egress sends the upper half twice.
     - In the trial RTL each pair register keeps both halves and sends
       them through a phase multiplexer.
     - trial bench runs ``hold``, ``pairs`` and ``workload``, and an
       assertion that each egress word equals the word popped for it,
       which failed on a copy with 256-bit pair registers
   * - U2
     - medium
     - The proposal's gain was overstated: halving the word leaves about
       644 nets at the worst cut, so a band of about 46.5 um, not 40.
     - Judged by the placement's cut profile and a trial global route
       before adoption.
     - runs/top_outline.rst, attempt 3
   * - U3
     - medium
     - A lower band takes the die off 2.5:1 unless the lane is reshaped and
       hardened again.
     - The lane's outline follows the band by the 2.5:1 equation (runs/
       outline.rst), at the cost of a new lane closure.
     - none, since the band did not come down
   * - U4
     - low
     - The proposal counted about 256 flops more; the design adds 1,280
       (1,284 with control).
     - Counted from the trial RTL; its synthesis gave 7,850 flops against
       6,566.
     - trial synthesis of the top
   * - U5
     - medium
     - A phase register that leaves reset with the logic reset can come out
       inverted between RTL and gates, which corrupts every word.
     - In the trial RTL the phase is a pclk4 toggle compared with its
       pclk2 sample, with no reset.
     - trial divider phase test with a phase assertion, from random start
       states and after shifts, and the four-state simulation
