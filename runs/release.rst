Releases
========

Release 1.6
-----------

Release 1.6 is commit 637d3ca. It is **not signed off**: the lane's run
says SIGNOFF PASS, and the top's says SIGNOFF OPEN on its die-area goal alone (144,705 against 124,600 um2), which stands in
``signoff/pending`` with its cause, as in releases 1.3 and 1.5.

It lays the top out again from its clock tree on, over release 1.5's lane,
whose final files kept their sha256. The top's sclk tree balances the
lanes 34 ps ahead of its clock selects, not 40, and the routed trim keeps
each lane between 24 and 46 ps ahead of the top's scan flops' mean
(1e24131); the latest lane at the fast corner trades its pad at the pin
for a BUFx2 (637d3ca); and a kept path's pads go at the endpoint where its
last hold buffer stands before a load kept from edits (1e24131). The top's
registers take sclk 22 ps after the lanes' mean at the fast corner, not
31, and flat timing across both levels passes in both modes at both
corners (``runs/shift_eco.rst``, section The lanes' lead at the top).

Run: in a clean checkout of 637d3ca whose build folder was a copy of
release 1.5's, ``make final-lane abstract-lane final-top`` ran the lane's
ECO stage again (its shift-mode script had changed) into the same files,
whose sha256 it kept, and the top's stages from the clock tree on; the
top's final DEF and netlist have the sha256 of the trial build of the same
flow. Then the steps of ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` for
the top: ``make check-bumps`` (PASS) and the top's fourteenth whole run
(49 minutes), with the lane's thirteenth run (bb4f56b, the same lane
files) in the build folder for the levels check. The own checks (``make
own-checks``, with the pending rows of e08f5c2) and ``make handoff``
(113 s) ran on the same views while the top's run did, and the own checks
again after it, with the same verdicts. A whole run of
the top at 1e24131 was stopped when 637d3ca replaced that layout, after 21
of its checks had passed and none had failed, before drc and mutants
ended; it is not counted.

.. code-block:: text

   pcc_lane sign-off      PASS   27 passed (thirteenth run, the same files)
   pcc sign-off           OPEN   goals (die area 144,705 um2, listed)
   own-flat-timing        PASS   shift fast hold 0.0 ps at u_stamp.accepted
   own-clock-tree         PASS
   own-utilization        OPEN   top 42.5% routed against 62% (listed)
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

Sign-off figures: lane setup +18.0 ps and hold +4.7 ps, 28.28 mW, IR
0.32% (thirteenth run); top setup +14.8 ps and hold +8.8 ps (``u_stamp.accepted`` in shift
mode at the fast corner), 352.7 mW, IR 1.68% on VDD and 1.82% on VSS
(fourteenth run). The bench in the lane's run
measured 0.972 words per pclk4 at the egress with 0.977 offered, no stall
cycle and a stall latency of 1 pclk; the top's run measured the same figures.

``make handoff`` wrote 88 views, 819.9 MB, and its own check passed
(``handoff views: PASS``). Port slacks from its timing of the top
(functional mode, slow corner): ``probe_data`` +9.6 ps, ``probe_valid``
+8.6 ps, ``stall`` +93.5 ps, ``egress_phase`` +107.1 ps, ``egress_data``
+1,092.6 ps, ``ring_out_data`` +291.1 ps.

``.ci/run`` on a clean checkout of e08f5c2 (the release's flow and pending
rows), with an empty build folder and an empty HOME, printed CI PASS in
2,732 s, and on one of 7d6c7f6 (this record's commit before this
paragraph, with the top ECO's comment of 082ccb6) in 2,889 s; in both the
top's and the lane's final DEFs have the sha256 of the release build's.

Not met, or weak: the top's die area (listed) and utilization (listed);
flat shift-mode hold at the fast corner has no margin at
``u_stamp.accepted`` (0.0 ps); the outputs' flat hold rests on which hold
buffers the functional ECO takes off by the functional mode alone, and
trial builds with the top's lag at 8 to 17 ps left ``egress_phase`` short
by 12 to 21 ps; the flow's own two-corner shift-mode timing reads the
outputs 35 to 44 ps further from hold than the sign-off does, so it can't
steer that step; the lanes are balanced at the slow corner with one pad
traded at the fast one, by a lane view whose insertion follows the slew
at the pin less than flat timing does; the bench's queue and workload
runs are sized for 31 groups, as in release 1.5.

Release 1.5
-----------

Release 1.5 is commit 2722953. It is **not signed off**: the lane's run
says SIGNOFF PASS, and the top's says SIGNOFF OPEN on its die-area goal alone (144,705 against 124,600 um2), which stands in ``signoff/pending`` with its cause, as in release 1.3.

It lays both levels out again with three mends: the output queue holds 26
words again (d236c98: two words of slack, not three), so the lane is
137.592 x 176.580 um (24,296 um2, within its goal) and the die 606.96 x
238.41 um (144,705 um2); the top's M8 pairs are placed from the north
strip, so that each supply net has a strap over it, and the floorplan
check has an item for it (5cb6073); and the top's sclk distribution has
trunk buffers and repeaters every 50 um and a buffer beside each clock
select, while the stamp's register ``accepted`` stands in the spine
(b0a64a5, ``runs/shift_eco.rst``, section The top's scan clock and the
stamp's register).

Run: the steps of ``make signoff SIGNOFF_FLAGS="-j 8 --record"``, one at a
time in one build folder. The lane's sign-off ran in a clean checkout of
bb4f56b (its twelfth run failed only record, whose figures were release
1.4's; the thirteenth, with ``--record``, 51 minutes). The top's twelfth
run, in a clean checkout of 19975af (50 minutes), passed every check but
ir, which stopped with an error on bump source points of release 1.4's
die; 2722953 writes them again, and the top's thirteenth run ran in a
clean checkout of it (52 minutes), where ``make final-top`` found
every stage up to date and ``make check-bumps`` passed. The lane's final
files kept their sha256 through both checkouts. The own checks (183 s)
and ``make handoff`` (114 s) ran after the top's twelfth run on the same
views.

.. code-block:: text

   pcc_lane sign-off      PASS   27 passed
   pcc sign-off           OPEN   goals (die area 144,705 um2, listed)
   own-flat-timing        OPEN   shift fast hold -18.7 ps on 108 endpoints (listed)
   own-clock-tree         PASS
   own-utilization        OPEN   top 42.4% routed against 62%
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

Sign-off figures: lane setup +18.0 ps and hold +4.7 ps, 28.28 mW, IR
0.32%; top setup +5.7 ps and hold +2.6 ps, 352.8 mW, IR 1.68% on VDD and 1.82% on VSS. The bench in the lane's run measured 0.972 words per
pclk4 at the egress with 0.977 offered, no stall cycle and a stall
latency of 1 pclk.

``make handoff`` wrote 88 views, 820.2 MB, and its own check passed
(``handoff views: PASS``). Port slacks from its timing of the top
(functional mode, slow corner): ``probe_data`` +4.6 ps, ``probe_valid``
+13.8 ps, ``stall`` +102.6 ps, ``egress_phase`` +114.5 ps,
``egress_data`` +1,087.4 ps, ``ring_out_data`` +172.4 ps. The CI steps
that read the layouts (the placed, routed and final checks, the floorplan
check with its new item) passed on the trial build whose layouts are the
release's. ``.ci/run`` on a clean checkout of 56b347a, which adds to the
release only records and the utilization cases' rows, with an empty build
folder and an empty HOME, printed CI PASS in 2,706 s; its top's and lane's
final DEFs have the release build's sha256. Its first try, at 43b9a3b,
stopped in the own checks' cases, whose utilization rows still read the
small top case without its north strip.

Not met, or weak: flat shift-mode hold at the fast corner is worse than
in release 1.4 (-18.7 ps on 108 endpoints against -1.7 ps on one), listed
with its cause; the bench's twelve runs are sized for 31 groups, and at
16 groups its ``queue`` and ``workload`` runs fail, so a mutant of
``QUEUE_STALL`` that only shows at 16 groups would survive the sign-off's
draw; the ECO's LVT step for setup-bound kept paths did not act on this
layout, so no run has exercised it.

Release 1.4
-----------

Release 1.4 is commit e12d181. It is **not signed off**: the lane's run
says SIGNOFF OPEN on its die-area goal and the top's says SIGNOFF FAIL on its IR check (VSS 14.9% in the north strip, listed since with its cause),
and every miss stands in ``signoff/pending`` with its figure and cause.

It brings the merger's single round-robin order over the four lanes and the
queue stall one word higher (35100ea), the bench's checks of both, pending
rows that cover only their figure and named endpoints (156dd75), and both
levels laid out again. The lane's queue took a 27th word, so the lane at
60% is 139.266 x 179.010 um and the die 613.818 x 240.840 um. The top's
tree balances the lanes 40 ps ahead of its selects and its shift-mode ECO
routes its pads clean (``runs/shift_eco.rst``, section Lanes ahead of the
top's sclk).

Run: the steps of ``make signoff SIGNOFF_FLAGS="-j 8 --record"``, one at a
time in one build folder. The lane's sign-off ran in a clean checkout of
671c089 (69 min); the checkout then moved to 4b6d1a0, whose changes since
touch only the top's flow and the pending list, and ``make final-top``
there rebuilt the lane's ECO stage into the same final files (same sha256
of the lane's DEF, netlist, SPEF, GDS, LEF and Liberty) and found every
top stage up to date. The layout stages had been built from the same
inputs in trial builds of that day (``runs/shift_eco.rst``). The top's
sign-off at 4b6d1a0 (46 min) failed its IR check with an error, since the
configuration's bump source points were still those of the narrower die
and lay on no M9 strap; every other check passed or was open on a listed
item. e12d181 regenerates the points with ``scripts/bumps.py``, and the
top's sign-off ran again there in the same build folder (47 min),
followed by the own checks (1 min) and ``make handoff`` (231 s,
run at 4b6d1a0, whose views are the same).

.. code-block:: text

   pcc_lane sign-off      OPEN   goals (die area 24,930 um2, listed)
   pcc sign-off           FAIL   ir (VSS 14.9% in the north strip, listed since); open: levels, goals (die area 147,832 um2, listed)
   own-flat-timing        OPEN   func slow setup -3.4 ps on 14 endpoints; shift fast hold -1.7 ps at egress_phase
   own-clock-tree         PASS
   own-utilization        OPEN   top 42.7% routed against 62%
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

Sign-off figures: lane setup +30.5 ps and hold +7.3 ps, 28.44 mW, IR
0.25%; top setup +0.3 ps and hold +11.7 ps, 353.8 mW, IR
1.52% on VDD and 14.9% on VSS, the latter in the north strip and listed. The bench in the lane's run measured 0.972 words per pclk4 at
the egress with 0.977 offered, no stall cycle and a stall latency of 1
pclk.

``make handoff`` wrote 88 views, 850.4 MB, and its own check passed
(``handoff views: PASS``). Port slacks from its timing of the top
(functional mode, slow corner): ``probe_data`` -2.0 ps, ``probe_valid``
+11.1 ps, ``stall`` +82.0 ps, ``egress_phase`` +95.2 ps, ``egress_data``
+1,055.1 ps, ``ring_out_data`` +186.0 ps. The miss at ``probe_data`` lies
at probe pins of lane 1 that carry shift-mode hold pads; the top's
sign-off passes setup on the same layout. The CI steps that read the
layouts (the placed, routed and final checks, the floorplan check, the
equivalence proofs and the scan flush) passed on the trial build whose
layouts are the release's, with the release's pending list, and so did
the early sign-off of both placed levels.

Not checked, or weak: the bench's twelve runs are sized for 31 groups, and
at 16 groups its ``queue`` and ``workload`` runs fail (a dense record is
shorter than a word there, so the queue never grows, and the offered rate
is 0.943); the tests at 16 groups are the merger order and flush-load runs
of ``make tests``, which the sign-off's bench does not run, so a mutant of
``QUEUE_STALL`` that only shows at 16 groups would survive the sign-off's
draw. The hand-off's timing of the top, which is not the sign-off, reads
-2.0 ps at ``probe_data``.

Release 1.3
-----------

Release 1.3 is commit 8d0ce44. It is **not signed off**: the top's run
says SIGNOFF OPEN on its die-area goal, which stands in
``signoff/pending`` with its figure and cause.

Run: in a clean checkout of 8d0ce44 with an empty build folder, ``make
signoff SIGNOFF_FLAGS="-j 8 --record"`` (both levels built from their RTL,
the sign-off command on the lane and then on the top, then our own
checks), and ``make handoff`` after it. 1 h 57 min for the first (12 min
of layout, 49 min for the lane's sign-off, which first waited for another
run to leave the machine's sign-off lock, 48 min for the top's, 3 min of
own checks) and 113 s for the second.

.. code-block:: text

   pcc_lane sign-off      PASS
   pcc sign-off           OPEN   goals (die area 144,705 um2, listed)
   own-flat-timing        FAIL   shift, fast corner: -2.4 ps at five probe inputs of lane 1
   own-clock-tree         PASS
   own-utilization        OPEN   top 42.8% routed against 62%
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

The flat timing miss was listed in ``signoff/pending`` after the run, with
its cause (``runs/flat_closure.rst``), so the check reads OPEN on the same
views; the release commit itself does not list it. Against release 1.2 the
top's band is sized for 800 nets (54.2 um) over the same lanes, which
lowers the die from 606.96 x 243.00 to 606.96 x 238.41 um (147,491 to
144,705 um2, -1.9%); the lanes' power grid keeps a halo, the route stage
makes up to two more detailed-route calls while violations remain, the
spine's output region is 30 um tall, the bump array keeps six rows, and
the top's ECO sizes up the scan enable's buffers, whose slew the
sign-off of 4fa2e5d failed (``runs/top_outline.rst``, attempt 7, and
``runs/top_signoff.rst``, eighth run). Sign-off figures: lane setup
+18.0 ps and hold +4.7 ps, top setup +11.4 ps and hold +4.8 ps; IR drop
at the top 1.51% (VDD) and 1.65% (VSS); the top's utilization is 42.8%
routed and its SLVT share 3.5%.

``make handoff`` wrote 88 views, 816.6 MB, and its own check passed
(``handoff views: PASS``). Port slacks from its timing of the top
(functional mode, slow corner): ``probe_data`` +6.2 ps, ``probe_valid``
+25.7 ps, ``stall`` +83.2 ps, ``egress_phase`` +70.3 ps, ``egress_data``
+1,125.2 ps, ``ring_out_data`` +230.0 ps. The CI steps that read the
layouts (the placed, routed and final checks, the floorplan check, the
equivalence proofs, the scan flush, the early sign-off of both levels and
the mutants) passed on a second build of 4fa2e5d, whose layouts are the
same files as its own ``make signoff`` (same sha256 of both final DEFs),
once the placement check's pending row of 8d0ce44 was in place; the routed
and final checks, the equivalence proofs and the scan flush passed again
on that build with 8d0ce44's ECO.

Release 1.2
-----------

Release 1.2 is commit 7f44c6b. It is **not signed off**: the top's run
says SIGNOFF OPEN on its die-area goal, which stands in
``signoff/pending`` with its figure and cause.

Run: in a clean checkout of 7f44c6b with an empty build folder, ``make
signoff SIGNOFF_FLAGS="-j 8 --record"`` (both levels built from their RTL,
the sign-off command on the lane and then on the top, then our own
checks), and ``make handoff`` after it. 3 h 11 min for the first (46 min
of layout, 68 min for the lane's sign-off, 73 min for the top's, 4 min of
own checks) and 152 s for the second.

.. code-block:: text

   pcc_lane sign-off      PASS
   pcc sign-off           OPEN   goals (die area 147,491 um2, listed)
   own-flat-timing        PASS
   own-clock-tree         PASS
   own-utilization        OPEN   top 40.7% routed against 62%
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

Against release 1.1 flat timing across both levels passes: shift-mode
hold at the fast corner goes from -32.9 ps on 3,003 endpoints to +5.4 ps,
at its causes (``runs/flat_closure.rst``). The lane's select control
buffers stand beside the clock selects, its probe registers' select is
balanced 20 ps ahead of the others, the top balances its lanes on the
delays of the pads it takes out, its shift-mode ECO times the lanes by
their shift-mode views at both corners, and ``stall`` and
``egress_phase`` take stronger output buffers. The clock tree stage lists
the file that holds the balance's procedures among its inputs. Sign-off
figures: lane setup +18.0 ps and hold +4.7 ps, top setup +1.1 ps and hold
+14.6 ps; the top's SLVT share grows to 14.6% and its utilization to 40.7%
routed.

``make handoff`` wrote 88 views, 825.8 MB, and its own check passed
(``handoff views: PASS``). Port slacks from its timing of the top
(functional mode, slow corner): ``probe_data`` +1.2 ps, ``probe_valid``
+11.3 ps, ``stall`` +72.3 ps, ``egress_phase`` +78.5 ps, ``egress_data``
+1,104.4 ps, ``ring_out_data`` +207.2 ps. CI (``.ci/run``) was not run on
7f44c6b before this record; its steps that read the layouts (the placed,
routed and final checks, the floorplan check, the equivalence proofs, the
scan flush and the early sign-off of both levels) passed on a trial build
whose layouts are the same files as this run's (same sha256 of both
final DEFs).

Release 1.1
-----------

Release 1.1 is commit 200e0ef. It is **not signed off**: the top's run
says SIGNOFF OPEN on its die-area goal, which stands in
``signoff/pending`` with its figure and cause.

Run: in a clean checkout of 200e0ef with an empty build folder, ``make
signoff SIGNOFF_FLAGS="-j 8 --record"`` (both levels built from their RTL,
the sign-off command on the lane and then on the top, then our own
checks), and ``make handoff`` after it. 2 h 54 min for the first (20 min
of layout, 83 min for the lane's sign-off, 66 min for the top's, 4 min of
own checks) and 150 s for the second.

.. code-block:: text

   pcc_lane sign-off      PASS
   pcc sign-off           OPEN   goals (die area 147,491 um2, listed)
   own-flat-timing        OPEN   shift, fast corner: -32.9 ps at the lanes' probe inputs, 3,003 endpoints
   own-clock-tree         PASS
   own-utilization        OPEN   top 38.3% routed against 62%
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

Against release 1.0 the top's last ECO gives the one kept path that
missed shift-mode hold SLVT hold buffers (``runs/top_signoff.rst``, sixth
run): the sign-off's shift-mode hold at the fast corner goes from -4.8 to
+9.5 ps, and functional setup stays +4.0 ps. ``make signoff`` now makes its
lock file's folder, which a machine without the build cache lacks. CI
(``.ci/run``) passed on a clean clone of 200e0ef with an empty HOME.

``make handoff`` wrote 88 views, 816.9 MB, and its own check passed
(``handoff views: PASS``). Port slacks from its timing of the top
(functional mode, slow corner): ``probe_data`` +0.6 ps, ``probe_valid``
+10.3 ps, ``stall`` +90.1 ps, ``egress_phase`` +105.5 ps, ``egress_data``
+1,118.4 ps, ``ring_out_data`` +228.6 ps.

Release 1.0
-----------

Release 1.0 is commit 9d675ff. It is **not signed off**: the top's run
failed on two items, which now stand in ``signoff/pending``.

Run: in a clean checkout of 9d675ff, ``make signoff SIGNOFF_FLAGS="-j 8
--record"`` (both levels built from their RTL, the sign-off command on the
lane and then on the top, then our own checks), and ``make handoff`` after
it. About two hours for the first and 93 s for the second.

.. code-block:: text

   pcc_lane sign-off      PASS
   pcc sign-off           FAIL   slack (hold/shift/FF -4.8 ps, 1 endpoint), goals (die area 147,491 um2)
   own-flat-timing        OPEN   shift, fast corner: -33.0 ps at lane 2's probe inputs
   own-clock-tree         PASS
   own-utilization        OPEN   top 38.3% routed against 62%
   own-slvt               PASS
   own-clock-slew         PASS
   own-divider-clocks     PASS
   own-divider-phase      PASS

The top's two failed items had no valid pending row at the time (the
die-area row lacked the level's name, and the hold miss had none); with
the rows in ``signoff/pending`` since, ``signoff run --only`` reads both as
OPEN on the same build. Their causes are in runs/top_signoff.rst (fifth
run), runs/top_outline.rst and runs/flat_closure.rst. CI (``.ci/run``)
passed on a clean clone of 9d675ff.

Hand-off
~~~~~~~~

``make handoff`` wrote 88 views, 816.9 MB, and its own check passed
(``handoff views: PASS``). Among them:

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``gds/pcc_lane.gds``, ``gds/pcc.gds`` (lanes merged in)
     - 162.9 MB, 252.5 MB
   * - ``lef/pcc_lane.lef``, ``lef/pcc.lef``
     - 0.27 MB, 0.77 MB
   * - Liberty: the lane at three corners and in shift mode, the top in
       the functional mode at the slow and fast corners
     - 4 to 13 MB each
   * - netlists with and without supplies, SPEF, both levels' SDC, the pin
       tables and the bump list
     - see ``build/handoff/MANIFEST.txt``
   * - timing of each level and of the flat design, per mode and corner,
       and the divider phase check
     - ``timing/``, ``divider/``

Port slacks from the hand-off's timing of the top (functional mode, slow
corner): ``probe_data`` +0.6 ps, ``probe_valid`` +11.3 ps, ``stall`` +90.1
ps, ``egress_phase`` +105.5 ps, ``egress_data`` +1,118.3 ps, ``ring_out_data``
+228.6 ps; the rest in doc/integration.rst.
