Own checks on stand-in views
============================

Three runs. The first two came before the top had its final stage: one on
the placed top, one on a trial build of the top through its clock trees and
global route. The third is on both levels' final views.

Placed top
----------

Run: c0a0a5a, ``make signoff-standin STANDIN_ROOT=build/own/standin`` and
then ``make own-checks FINAL_ROOT=build/own/standin OWN_DIR=build/own/checks``.
The top had no clock tree or routing yet, so the views were the lane's final
views (``final.v``, ``final.spef`` and ``final.def`` of the main build, after
its ECO stage) and the top's placed database (``4_place.odb``) written out
with wires estimated from the placement. The whole run took 2 min 5 s. Each
flat session linked 775,399 instances and took 30 to 40 s and 2.4 GB with
four threads.

Every figure that involves the top's clocks is therefore far off. The top's
pclk2 and pclk4 reach their registers through unbuffered nets, some 3.5 ns
and 6.2 ns after the pin, and that alone decides the failing crossings, the
FIFO write and most of the top's slacks. What the run does show is that each
check reads the full design, and how the lanes behave inside it.

Flat timing
~~~~~~~~~~~

All 97,867 register clock pins were clocked in every session, by the eight
functional clocks (``pclk``, ``pclk2``, ``pclk4``, ``rclk`` and
``pclk2_lane0`` to ``pclk2_lane3``) or by sclk. The timer found 2,925
drivers without parasitics. 2,048 are tie cells at the SRAMs' pins, 80
drive the top's clock nets behind its clock gates and dividers, some 780
drive other top nets that the placement estimate left out, and 6 in each
lane are unused outputs. The 80 clock drivers would fail this run today
(the count was taken again at a7d6fbc). It warned of 42 inputs and 40 outputs without
a delay (the scan ports and the two resets, which have bounds only) and of
42 unconstrained endpoints, the first scan flops behind ``scan_in`` and the
reset synchronizers' first stages.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - ``pclk2_lane0``
     - -3,197.0
     - +30.5
     - -377.6
     - -1.0
   * - ``pclk``
     - -4,318.9
     - -65.1
     - -1,274.7
     - -93.7
   * - ``pclk2``
     - -791.9
     - -3,669.2
     - +463.7
     - -1,281.9
   * - ``pclk4``
     - -1,103.1
     - -4,070.5
     - +565.3
     - -1,482.5
   * - ``rclk``
     - -311.1
     - -113.9
     - +955.0
     - -17.0

The lanes' clocks fail setup on the paths from the top's ``fifo_ready``
register, whose pclk2 arrives 3.5 ns late (the twenty worst of each lane
clock start there). One miss lies inside each lane.
At the fast corner ``u_window.held_value[61]`` (pclk) to
``u_window.item_value[61]`` (pclk2) misses hold by 1.0 ps, the same in all
four lanes, since the flow repairs hold at the slow corner only. Shift mode
failed setup by 482.0 ps and hold by 5,186.1 ps at the slow corner, both
behind the top's unbuffered sclk.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item, functional mode
     - Slow (ps)
     - Fast (ps)
     - Limit (ps)
   * - pclk insertion, both levels
     - 501.9
     - 305.8
     - 650
   * - ``pclk2_lane*`` insertion
     - 494.8
     - 308.0
     - 765
   * - top ``pclk2`` and ``pclk4`` insertion
     - 3,484.8 and 6,177.3
     - 1,472.8 and 2,471.7
     - 765
   * - skew in each lane: pclk, pclk2, both, rclk
     - 17.4, 19.0, 26.2, 3.8
     - 11.8, 16.3, 16.3, 3.3
     - 60
   * - worst crossing (lane 0)
     - 3,004.9
     - 1,175.6
     - 120
   * - FIFO write, ``wclk`` ahead of the launch
     - -3,009.0 to -2,997.8
     - -1,179.2 to -1,168.5
     - 0 to 120

The skews inside the lanes are those of the lane's own routed summary
(``8_eco.summary``) within 0.1 ps, since the top's pclk reaches all four lanes' pins on
one net. The insertion is the lane's own 454.8 ps on pclk plus some 47 ps of
that net, which the top's tree will replace. Each lane had 168 to 244
register pairs across its pins and 520 at the FIFO write.

Utilization, SLVT, slew and dividers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final DEFs the lane's utilization was 66.9% (58 to 70% allowed) and
the top's 31.2%, which the pending list holds open. The floorplan check also
failed the lane's scan chains: 1 scan flop lies on no chain. It is the pclk2
divider, ``u_clk.divided_clock_n``, which the final netlist holds as a scan
flop whose scan input is the chain's net from ``u_clk.divider_run``. The
check takes a divider off the chains only where its scan input is its own D
input, so the final lane breaks the rule that keeps dividers off the chains.

SLVT took 6.5% of the lane's cells and 2.2% of the top's (35% allowed). No
SDC of the seven read limits slew on clock paths. Every divider that the
netlists hold (one in the lane, two at the top) carried the right generated
clock in the functional SDC of the lane, the top and the flat design, and
none in shift mode. The divider phase simulation passed at all six seeds.

``make signoff-cases`` then ran all 26 cases as expected, and the flat session
stopped on a missing SPEF. ``make signoff`` itself was run once with a
stand-in for the sign-off command (OPEN for the lane, FAIL for the top) and
with no final views: it went on past both verdicts, ran all seven own checks
and failed at the end with its table. No real sign-off run and no check on a
routed top have been made.

Top through global route
------------------------

Run: a7d6fbc, ``make own-checks FINAL_ROOT=build/own/standin_groute2``, on
the lane's final views after its latest rebuild and on a trial build of the
top through its clock trees and global route (``6_groute.odb``, from the
working scripts of edf93ea), written out by ``make signoff-standin`` with
wires estimated from the global routes. The lanes are extracted and the top
is not, so every top figure is an estimate. The flat design has 799,018
instances, and 78 drivers without parasitics, none of them on a clock net.

The first pass on this top, at 5ad664b, was wrong. The stand-in's estimate
had left out the top's clock nets, which were still ideal when it was
written, so 804 clock drivers had no parasitics and the top's tree came out
some 180 ps early: an SRAM's ``wclk`` at 364 ps in flat timing against 543
ps in the top's own session. That gave a false FIFO write miss (``wclk``
138 to 154 ps ahead of the launch). The stand-in now propagates the clocks
before it estimates, and flat timing fails any session with a clock net
left bare, as it did on that pass (804).

Two scripts needed mending on the way. The divider check found no divider
at the top, because it followed each flop only eight cells forward, and the
top's pclk2 passes 17 cells of tree and padding before its first sink. It
now traces every clock pin back to its flops. The floorplan check, which
utilization reuses, stops at six cells in the same way and counts the
top's two dividers as scan flops on no chain, so utilization now judges only
that check's utilization row.

.. list-table::
   :header-rows: 1

   * - Item, functional mode
     - Slow (ps)
     - Fast (ps)
     - Limit (ps)
   * - insertion: pclk, lanes' pclk2, top pclk2, pclk4
     - 680.0, 619.1, 641.5, 637.9
     - 425.2, 403.5, 401.9, 403.6
     - 650, 765
   * - skew in each lane: pclk, pclk2 and both, rclk
     - 16.9, 29.3, 3.3
     - 12.9, 23.6, 3.9
     - 60
   * - worst crossing, lanes 0 to 3
     - 68.2, 75.1, 77.2, 71.5
     - 45.1, 41.4, 39.3, 40.8
     - 120
   * - FIFO write, ``wclk`` ahead of the launch
     - 39.2 to 63.7
     - 19.6 to 45.2
     - 0 to 120
   * - setup WNS: pclk, lanes' pclk2, rclk
     - -91.6, +53.7, +162.5
     - +91.9, +331.4, +1,053.2
     - 0
   * - hold WNS: pclk, lanes' pclk2, rclk
     - -40.3, +21.6, +24.1
     - -39.3, +8.9, +9.2
     - 0

The misses, with the first thing to look at:

- pclk insertion: 680.0 ps at the top's ``u_stamp.lane_valid[2]``, 30 ps
  over, as the top's own tree summary has it (678.6 ps).
- pclk setup: the ``egress_phase`` and ``stall`` outputs miss their budgets
  by 91.6 and 70.2 ps at the slow corner. In flat timing the budgets count
  from the mean pclk arrival over both levels' registers, most of them in
  the lanes, where the top's own timing counts from the top's registers.
- pclk hold: some 4,100 endpoints, the lanes' probe input registers, by up
  to 40.3 ps at the slow corner and 39.3 ps at the fast one, against the
  same flat reference.
- Shift mode holds by -5.0 ns at the clock selects. Each is an OA222 where
  a divider's output and sclk meet, and with ``scan_mode`` held at 1 the
  timer still finds the divider able to gate sclk, so it infers a clock
  gating check against sclk's falling edge (lane
  ``u_clk.divided_clock_n`` into ``_071944_/C2``, top ``u_clk.divider_n[0]``
  into ``_19461_/C2``). The same cells stand in each level's own netlist.

The lane's scan chains still leave the pclk2 divider on no chain, as in the
first run. Utilization was 68.5% for the lane and 32.8% for the top (open),
the SLVT shares 6.8% and 5.6%, and the divider and slew checks passed.

Final views
-----------

Run: 33d9ef4, ``make own-checks FINAL_ROOT=build/own/final_snap``, on copies
of the main build's final views of both levels (the lane's after its ECO
stage, the top's after its detailed route; the top's ECO stage was not yet
part of its final views). The run took 2 min 12 s. The flat design has
941,222 instances, and 78 drivers without parasitics, none on a clock net.

The clock trees passed every item.

.. list-table::
   :header-rows: 1

   * - Item, functional mode
     - Slow (ps)
     - Fast (ps)
     - Limit (ps)
   * - insertion: pclk, lanes' pclk2, top pclk2, pclk4
     - 620.5, 596.5, 609.2, 612.7
     - 394.0, 384.4, 377.5, 381.4
     - 650, 765
   * - skew in each lane: pclk, pclk2 and both, rclk
     - 16.8, 29.3, 3.3
     - 12.9, 23.6, 3.9
     - 60
   * - worst crossing, lanes 0 to 3
     - 47.9, 34.6, 48.7, 43.8
     - 22.6, 20.6, 18.0, 17.5
     - 120
   * - FIFO write, ``wclk`` ahead of the launch
     - 42.5 to 60.5
     - 21.5 to 38.9
     - 0 to 120

Flat timing in functional mode missed on one endpoint at each corner and
nowhere else:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoint
   * - func, slow
     - -31.0 (pclk); lanes' pclk2 +53.7, rclk +310.2
     - +4.5 (rclk); pclk +31.9
     - ``stall`` output, setup
   * - func, fast
     - +126.9 (pclk)
     - -8.7 (pclk); lanes' pclk2 +8.9, rclk +7.3
     - ``egress_phase`` output, hold
   * - shift, slow
     - +3,526.7
     - -5,048.0, 3,871 endpoints
     - see below
   * - shift, fast
     - +4,581.9
     - -5,006.5, 4,171 endpoints
     - see below

Shift mode fails hold in two ways, neither of which the top's own timing
can see, since it takes the lanes through their functional view:

- The six clock selects behind the dividers (an OA222 in each lane,
  ``_19460_`` and ``_19461_`` at the top) miss an inferred clock gating
  check by about 5 ns. With ``scan_mode`` held at 1 the timer still finds
  each divider able to gate sclk, and checks it against sclk's falling edge.
- sclk is far from balanced across the die. In the worst paths it reaches
  lane 0's registers at 474 ps, the top's ring registers at 1,475 ps, behind
  the padding buffers that balance the functional trees, and lane 3's
  registers at 1,895 ps. Paths from a lane to the top's ring registers miss
  hold by up to 758.6 ps (``queue_overflow`` to
  ``u_regs.overflow_pending[0]``), and the probe inputs of lane 3 by up to
  719.5 ps against the mean sclk arrival.

Utilization was 68.5% for the lane and 38.2% for the top, which the
pending list holds open (its reason still gives 31.4%). The lane's scan
chains again leave its pclk2 divider on no chain, and the floorplan check
counts the top's two dividers on no chain, as on the second run. The SLVT
shares were 6.8% and 3.1%, and the divider, slew and phase checks passed.
No pending rows exist yet for the flat timing misses, so ``own-checks``
fails on them.

Final views of 5f25b7b
----------------------

Run: ``make own-checks`` on the final views that the flow of 5f25b7b builds
(the lane that signs off in its fifth whole run, and its top). Verdicts:
flat timing OPEN, clock trees PASS, utilization OPEN, SLVT PASS, clock-path
slew PASS, divider clocks PASS, divider phase PASS.

- Flat timing: functional setup misses only at two outputs, -19.5 ps at
  ``stall`` and -11.7 ps at ``egress_phase`` (their budgets count from the
  flat mean pclk arrival, which the lanes' registers set, and the top's
  output registers are clocked some 13 ps after the lanes'); the probe
  inputs meet it (+3.5 ps), and functional hold is met at both corners
  (+10.5 ps at the fast one). Shift-mode hold: 1,088 (slow) and 2,235
  (fast) endpoints; the worst, near -5 ns, are the clock-gating checks that
  the router's timer infers at the clock selects; outside them -47.9 ps
  (lane 0's probe inputs, ``egress_data`` outputs).
- Clock trees: pclk insertion at most 607.2 ps (limit 650), pclk2 600.5 ps
  and pclk4 620.9 ps (limit 765); skew in a lane at most 28.1 ps (limit 60);
  top to lane at crossings at most 51.2 ps (limit 120); FIFO write clock
  53.4 to 74.0 ps before the launch (allowed 0 to 120).
- Utilization: lane 69.6% (58 to 70), top 38.7% (listed).
- SLVT: lane 3.6%, top 6.7%.

The equivalence proofs (``make equiv``) and the scan flush (``make
scan-flush``: 8 of 8 chains in the lane, 40 of 40 at the top with its
lanes) passed on the same views.

Final views of release 1.6, after its sign-off
----------------------------------------------

Run: ``make own-checks FINAL_ROOT=<build> OWN_DIR=<build>/own_checks``
from a checkout of e08f5c2 (the flow of 637d3ca and the release's pending
rows), on
the final views of the build in which the top's fourteenth whole run ran
(``make final-lane abstract-lane final-top`` in a clean checkout of
637d3ca over release 1.5's build folder; the lane's final files kept their
sha256, and the top's final DEF and netlist are those of the trial build
of the same flow in ``runs/shift_eco.rst``). The checks ran during the
top's whole run and again after it, with the same verdicts. Verdicts: flat timing PASS, clock trees PASS,
utilization OPEN, SLVT PASS, clock-path slew PASS, divider clocks PASS,
divider phase PASS; the OPEN item is covered by its row of
``signoff/pending``.

- Flat timing: functional setup +9.0 ps at the slow corner
  (``u_stamp.accepted`` from ``probe_valid``), functional hold +4.3 ps at
  the fast corner (``egress_phase``), shift-mode hold +23.3 ps at the slow
  corner and 0.0 ps at the fast one (``u_stamp.accepted``; then probe
  inputs of lane 2 from +1.7 ps), 44 items passed and none failed
  (``runs/shift_eco.rst``, section The lanes' lead at the top).
- Clock trees: pclk insertion at most 603.7 ps (limit 650), pclk2
  609.9 ps and pclk4 618.5 ps (limit 765); skew in a lane at most 24.8 ps
  (limit 60); top to lane at crossings at most 36.6 ps (limit 120); FIFO
  write clock 60.1 to 77.6 ps before the launch (allowed 0 to 120); all
  judged at the slow corner, as the check does.
- Utilization: lane 68.9% (58 to 70), top 42.5% (listed).
- SLVT: lane 6.8% (of 98,179 cells), top 3.5% (of 80,315).

Final views of release 1.5, after its sign-off
----------------------------------------------

Run: the own checks of ``make signoff`` (``make own-checks FINAL_ROOT=build
OWN_DIR=build/own_checks``) in a clean checkout of 19975af, on the final
views that the lane's thirteenth and the top's twelfth whole runs judged,
after the top's run (183 s). The top's thirteenth run judged the same
views. The pending rows are those of 4b7d2f1. Verdicts: flat timing OPEN,
clock trees PASS, utilization OPEN, SLVT PASS, clock-path slew PASS,
divider clocks PASS, divider phase PASS; each OPEN item is covered by a
row of ``signoff/pending`` that names its figure.

- Flat timing: functional setup +6.1 ps at the slow corner (a probe input
  of lane 1), functional hold +6.9 ps at the fast corner
  (``egress_phase``), shift-mode hold +21.7 ps at the slow corner and
  -18.7 ps at the fast one on 108 endpoints: ``u_stamp.accepted`` from
  ``probe_valid`` at -18.7 ps and 107 probe inputs of lane 3 at -4.4 ps or
  better (``runs/shift_eco.rst``, section The top's scan clock and the
  stamp's register).
- Clock trees: pclk insertion at most 602.0 ps (limit 650), pclk2
  613.9 ps and pclk4 617.3 ps (limit 765); skew in a lane at most 24.8 ps
  (limit 60); top to lane at crossings at most 38.2 ps (limit 120); FIFO
  write clock 58.7 to 77.0 ps before the launch (allowed 0 to 120); all
  judged at the slow corner, as the check does.
- Utilization: lane 68.9% (58 to 70), top 42.4% (listed).
- SLVT: lane 6.8% (of 98,179 cells), top 3.4% (of 80,368).

Final views of release 1.4, after its sign-off
----------------------------------------------

Run: the own checks of ``make signoff`` (``make own-checks FINAL_ROOT=build
OWN_DIR=build/own_checks``) in the build folder of release 1.4
(``runs/release.rst``), on the final views that the lane's eleventh and the
top's eleventh whole runs judged, after the top's run at e12d181
(64 s; the same checks after the top's tenth run at 4b6d1a0 gave
the same figures). The pending rows are those of the release, in their
form with figures. Verdicts: flat timing OPEN, clock trees PASS,
utilization OPEN, SLVT PASS, clock-path slew PASS, divider clocks PASS,
divider phase PASS; each OPEN item is covered by a row of
``signoff/pending`` that names its figure.

- Flat timing: functional setup -3.4 ps at the slow corner on 14
  endpoints (``u_stamp.stamp_value[21]`` into lane 3, and 13 probe inputs
  at -2.1 ps or better), functional hold +8.4 ps at the fast corner,
  shift-mode hold +21.7 ps at the slow corner and -1.7 ps at the fast one
  at the output ``egress_phase`` (``runs/flat_closure.rst``).
- Clock trees: pclk insertion at most 608.0 ps (limit 650), pclk2
  620.2 ps and pclk4 625.4 ps (limit 765); skew in a lane at most 19.7 ps
  (limit 60); top to lane at crossings at most 31.4 ps (limit 120); FIFO
  write clock 67.1 to 83.6 ps before the launch (allowed 0 to 120); all
  judged at the slow corner, as the check does.
- Utilization: lane 69.2% (58 to 70), top 42.7% (listed).
- SLVT: lane 5.9% (of 101,991 cells), top 6.4% (of 84,347).

Final views of 8d0ce44, from ``make signoff``
---------------------------------------------

Run: the own checks of ``make signoff`` in a clean checkout of 8d0ce44
(release 1.3, ``runs/release.rst``), on the final views that the same run
built and signed. Verdicts: flat timing FAIL, clock trees PASS,
utilization OPEN, SLVT PASS, clock-path slew PASS, divider clocks PASS,
divider phase PASS. The flat timing miss has been listed in
``signoff/pending`` since, which makes the check OPEN on the same views
(``python3 scripts/flat_timing.py build/own_checks/flat``).

- Flat timing: functional setup +6.3 ps at the slow corner (lane 1's probe
  input ``probe_data[1257]``), functional hold +9.7 ps at the fast corner,
  shift-mode hold +16.0 ps at the slow corner and -2.4 ps at the fast one,
  on five probe inputs of lane 1 (``probe_data[1269]`` the worst). The
  same paths had +3.8 ps in the own checks of ``make signoff`` at 4fa2e5d,
  whose lane is the same and whose top differs by the three scan-enable
  buffers that the ECO of 8d0ce44 sizes up: the data arrival is the same
  to 0.1 ps, but the budget's reference register moved from
  ``g_lane[1].u_lane/u_compact.compact_data[770]`` to
  ``g_lane[1].u_lane/u_change.previous[236]``, whose arrival as the hold
  check takes it is 6.2 ps earlier, while the top's registers' sclk
  arrivals moved by about 0.01 ps.
- Clock trees: pclk insertion at most 597.8 ps (limit 650), pclk2 606.4 ps
  and pclk4 609.4 ps (limit 765); skew in a lane at most 24.8 ps (limit
  60); top to lane at crossings at most 31.0 ps (limit 120); FIFO write
  clock 36.6 to 55.8 ps before the launch (allowed 0 to 120); all judged
  at the slow corner, as the check does.
- Utilization: lane 68.9% (58 to 70), top 42.8% (listed).
- SLVT: lane 6.8% (6,687 of 98,179 cells), top 3.5% (2,828 of 81,677).

Final views of 7f44c6b, from ``make signoff``
---------------------------------------------

Run: the own checks of ``make signoff`` in a clean checkout of 7f44c6b
(release 1.2, ``runs/release.rst``), on the final views that the same run
built and signed. Verdicts: flat timing PASS, clock trees PASS,
utilization OPEN, SLVT PASS, clock-path slew PASS, divider clocks PASS,
divider phase PASS; the OPEN item stands in ``signoff/pending``.

- Flat timing: functional setup +6.6 ps at the slow corner (lane 2's probe
  input ``probe_data[3022]``), functional hold +9.7 ps at the fast corner,
  shift-mode hold +23.3 ps at the slow corner and +5.4 ps at the fast one
  (``runs/flat_closure.rst``); no gating check is left.
- Clock trees: pclk insertion at most 603.2 ps (limit 650), pclk2 613.6 ps
  and pclk4 609.3 ps (limit 765); skew in a lane at most 24.8 ps (limit
  60); top to lane at crossings at most 39.5 ps (limit 120); FIFO write
  clock 51.4 to 71.7 ps before the launch (allowed 0 to 120); all judged
  at the slow corner, as the check does.
- Utilization: lane 68.9% (58 to 70), top 40.7% (listed).
- SLVT: lane 6.8% (6,687 of 98,179 cells), top 14.6% (12,583 of 85,948),
  the top's share grown by the SLVT buffers that its last ECO puts on the
  paths kept for functional setup.

Final views of 200e0ef, from ``make signoff``
---------------------------------------------

Run: the own checks of ``make signoff`` in a clean checkout of 200e0ef
(release 1.1, ``runs/release.rst``), on the final views that the same run
built and signed. Verdicts: flat timing OPEN, clock trees PASS,
utilization OPEN, SLVT PASS, clock-path slew PASS, divider clocks PASS,
divider phase PASS; the two OPEN items stand in ``signoff/pending``.

- Flat timing: functional setup +0.7 ps (``stall``) at the slow corner,
  functional hold +9.1 ps at the fast corner, shift-mode hold +5.8 ps at the
  slow corner and -32.9 ps at the fast corner on 3,003 endpoints, all probe
  registers in the lanes (``runs/flat_closure.rst``); no gating check is
  left.
- Clock trees: pclk insertion at most 640.3 ps (limit 650), pclk2 605.4 ps
  and pclk4 607.3 ps (limit 765); skew in a lane at most 28.1 ps (limit
  60); top to lane at crossings at most 48.6 ps (limit 120); FIFO write
  clock 57.9 to 77.4 ps before the launch (allowed 0 to 120); all judged
  at the slow corner, as the check does.
- Utilization: lane 69.6% (58 to 70), top 38.3% (listed).
- SLVT: lane 6.7% (6,670 of 100,081 cells), top 3.8% (2,831 of 73,824).
  The check prints the lane first; the section above and the README of
  release 1.0 gave the two shares the other way round, and the lane's flow
  has not changed since 5f25b7b.
