Flat timing across both levels, by class
=========================================

Runs: ``make own-checks`` (flat timing, one mode and corner a session, both
levels' final netlists and extractions) on c4f9f66's layouts and on trial
and main builds of the top's flow at this commit, each with the lane of
5f25b7b, which the flow still builds bit for bit. Figures are the flat
timing's worst slack in ps.

Shift-mode gating checks at the clock selects
---------------------------------------------

::

   shift slow  hold  sclk  -5187.2  g_lane[0].u_lane/u_clk.divided_clock_n$_DFF_P_/QN -> g_lane[0].u_lane/_071944_/C2

Each clock select is a mux that synthesis maps to an OA222 with its
consensus term, (sclk or the divider's output). With ``scan_mode`` at 1 the
select's output is sclk whatever the divider does, since sclk and (sclk or
divider) is sclk, but the timer sees a divider's output meet sclk in one
gate and infers a gating check, which misses by half a shift cycle. The
flat shift constraints now disable the inferred check on exactly the six
selects' divider inputs, found by query and counted, with that reason. The
level constraints are unchanged, since the sign-off's timer does not infer
these checks.

Shift-mode hold at lane 0's probe inputs and the egress outputs
---------------------------------------------------------------

Mean sclk arrival of each group at the slow corner, flat:

.. list-table::
   :header-rows: 1

   * - Group
     - c4f9f66
     - this flow
   * - lane 0 / 1 / 2 / 3
     - 978.5 / 927.6 / 907.0 / 869.6
     - 909.1 / 912.0 / 918.5 / 886.6
   * - top
     - 863.8
     - 890.1

The top's tree stage balances sclk on placement estimates, and the routed
trunk ran faster than its estimate, so the pads that the stage gave the
western lanes came out too long: lane 0's registers took sclk 109 ps after
lane 3's. The top's shift-mode ECO now times the groups on the routed
wires (a lane by its pin and its shift-mode view, a select by its
registers' mean) and takes pads back from a lane that comes more than 8 ps
after the latest select, one at a time (four on this flow). A first try
that also added pads to the early groups pushed every group later round by
round, because each pad on a kept net reads without parasitics, and was
dropped.

The outputs still missed shift-mode hold once the groups agreed
(``egress_data[376]`` -58.2 ps at the slow corner): their reference in
flat timing is a lane register, which shares only the top's trunk with the
egress registers, so the derate acts on nearly 900 ps of tree on each side.
The top's shift constraints give every output 60 ps of hold margin, which
the shift-mode ECO pads, and the flat constraints take the budget as it is.

Functional setup at ``stall`` and ``egress_phase``
--------------------------------------------------

::

   func slow  setup  pclk  -26.1  u_clk.egress_phase$_DFF_P_/QN -> egress_phase   (c4f9f66)

The path carried three hold buffers from the global route's repair and its
register was LVT. Against the flat reference, a lane register, it loses
some 77 ps of setup and 57 ps of hold compared with the top's own timing
(+51.0 and +87.4 ps in the top's fourth whole run). The top's ECO now makes
both output registers SLVT and takes hold buffers off their paths while the
port keeps 60 ps of hold at the fast corner in the top. A floor of 55 ps
took all four buffers off ``egress_phase``, including those that the
shift-mode ECO had put there for the new output margin, and flat shift
timing then missed that port by 4.4 ps; 60 ps keeps one.

Placed pclk setup at the top
----------------------------

``u_stamp.flush_taken[3]`` sat at the west end of the band and
``u_stamp.lane_flush[3]`` in the north strip above lane 0, 178 um apart over
the lanes, where no buffer can stand (516 ps of slew, -5.8 ps). Both flush
stages now join the spine's output registers in the north end of the spine,
and placed pclk setup is +69.6 ps.

Shift-mode hold at the lanes' probe inputs, fast corner (open)
---------------------------------------------------------------

::

   shift fast  hold  sclk  -32.9  probe_data[2790] -> g_lane[2].u_lane/probe_nets[742]$_DFF_P_/D

The routed balance is made at the slow corner. At the fast corner pads and
wires scale apart, and lane 2's registers take sclk 12.8 ps after the
flat mean on average (lane 0's 10.9 ps before it, table below), while the
reference register lies in another lane. A trial that replaced the lane's 40 ps hold credit on its
probe inputs in shift mode by a 10 ps margin left 1,063 endpoints 57 ps
short in the lane's own flow, all on probe paths that the shift-mode ECO
keeps for functional setup: the probe inputs keep only 25 ps of setup at
the slow corner in the lane. It was taken back. The miss is listed in
``signoff/pending``.

Diagnosis on the views of 200e0ef
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs: three one-off timing sessions on the final views of both levels from
the clean ``make signoff`` of 200e0ef, not committed as checks: the flat
shift-mode session at the fast corner, set up as the own check sets it up,
listing every failing endpoint with the top's cells on its path; the flat
functional session at the slow corner, timing setup to the same
endpoints; and the top's own functional session at the slow corner (the
lanes by their timing views), timing setup at the lane pin that each of
those paths enters.

.. list-table::
   :header-rows: 1

   * - Lane
     - Failing endpoints
     - Worst hold (ps)
     - Mean sclk arrival, fast corner, against the flat mean (ps)
     - Least flat setup, slow corner (ps)
     - Least setup at the lane pin, top's own timing (ps)
   * - 0
     - 67
     - -5.9
     - -10.9
     - 50.0
     - 23.0
   * - 1
     - 898
     - -19.7
     - -2.5
     - 27.6
     - 0.6
   * - 2
     - 1,024
     - -32.9
     - +12.8
     - 28.3
     - 1.2
   * - 3
     - 1,014
     - -18.8
     - -0.3
     - 27.9
     - 0.9

All 3,003 failing endpoints are probe registers (``probe_nets``), reached
from a ``probe_data`` port through two to six of the top's hold buffers
(12,124 in all, 9,623 of them RVT), then the lane's input buffer and one
or two of the lane's hold buffers. On the worst path the reference register,
``g_lane[3].u_lane/u_queue.g_entry[25].word[489]``, takes sclk at 518.0 ps
(early, derated 0.95) and the capturing register at 613.5 ps (late,
derated 1.05), and the two clock paths part after the top's fourth trunk
buffer with no reconvergence credit, since the reference register only
sets the port's budget. Of those 95.5 ps some 57 ps are the derates on
two clock paths of about 550 ps; the rest is skew. With 8 ps of
uncertainty and 7.9 ps of hold time the data needs 111 ps and takes
78.6 ps, of which 43.8 ps are in the top.

Why padding cannot close it: at the slow corner an SLVT buffer takes
about 1.65 times its delay at the fast one (more for the RVT hold
buffers here), and the pads would sit on paths that the top's own timing holds at
13.3 ps of setup in the median and 0.6 ps at worst. Only 471 of the 3,003
endpoints could take their miss and 3 ps in SLVT pads and keep 3 ps of
setup both in the flat timing and in the top's own. Lane 2's branch of the
top's sclk tree carries four SLVT delay buffers that the routed balance
gave it at the slow corner, and the capturing tree in each lane starts at
the main clock select, whose OA222 takes 125.8 ps at the fast corner to
drive the root of a twelve-level tree (the reference's select, 13.8 ps).
The next section finds why.

Causes found on the views of 200e0ef, and a trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs: one-off timing sessions, not committed as checks, on the final
views of both levels of the release build of 200e0ef (the same layouts as
its clean ``make signoff``): the lane alone in shift mode at each corner,
with its placement read for the select's input net; the top alone in shift
mode with the lane's shift-mode view at the slow corner (the flow's) and at
the fast corner (written for this, by the lane's view script in a session
of its own at that corner); and a trial build, described below.

The 125.8 ps of the pclk select are its input's slew, not its load. The
select drives 1.6 fF, its tree's root buffer and the divider's clock pin.
Its sclk pins hang on a net of 180.5 um that ``select_control15009``
drives from (1.62, 63.45) um, beside the sclk port's buffer by the west
edge, while the select stands at (66.69, 171.18) um under pclk's pin. At
the fast corner the wire takes 64.3 ps and the pins see a slew of 193.5 ps,
so the select takes 61.5 ps late and 15.3 ps early, where its two sclk
pins switch together: its output comes 105.9 ps early and 163.6 ps late,
a spread of 57.7 ps that the reference's select, with a sharp input, does
not have. The lane's clock tree stage means that buffer to stand beside
the selects, but inserted on the whole net it stands beside the net's
driver; so do the other two select control buffers, on ``scan_mode`` and
its inverse, which case analysis holds. At the slow corner the same
select takes 152.6 ps late.

The top's own timing cannot see the miss. Its flow and its sign-off time
shift mode with the lanes' functional views, which give sclk no arcs, so
no check of the top's holds a lane's pins in shift mode, and the top's
shift-mode ECO pads nothing there. Timed with the lane's shift-mode views,
the same top misses shift-mode hold at 3,906 lane pins by up to 41.7 ps at
the fast corner (``g_lane[2].u_lane/probe_data[742]``, from
``probe_data[2790]``) and at 37 by up to 16.6 ps at the slow one. The
sign-off takes one view of a block for each corner, whatever the mode.

Trial, not carried on: a build of both levels from the lane's clock tree
stage, with each select control buffer driving only the moved cells' pins
on its net and beside them, and, at the top, sclk kept from the placer's
and later repairs (with the trial's lane view, whose sclk pin takes
1.06 fF rather than 0.64 fF, the placer's timing-driven repair buffered
the net, which the top's tree stage refuses).

.. list-table::
   :header-rows: 1

   * - Figure
     - 200e0ef
     - trial
   * - lane, shift-mode ECO, hold before
     - -56.3 ps, 1,752 endpoints
     - -59.4 ps, 241 endpoints
   * - lane, shift-mode ECO, hold after (all on kept probe registers)
     - -7.0 ps, 20 endpoints
     - -16.1 ps, 138 endpoints
   * - lane, sign-off timing (``--only timing``), shift-mode hold, slow
     - pass (whole run: +7.6 ps)
     - -9.6 ps, 7 endpoints
   * - top, global route, setup
     - +0.5 ps
     - -22.8 ps, ``u_stamp.stamp_value[22]`` into lane 3
   * - flat, shift, fast, hold
     - -32.9 ps, 3,003 endpoints
     - -38.7 ps, 2,212 endpoints
   * - flat, shift, slow, hold
     - +5.8 ps
     - -38.7 ps, 25 endpoints
   * - flat, func, slow, setup
     - +0.7 ps
     - -15.7 ps (``stall``)
   * - flat, func, fast, hold
     - +9.1 ps
     - -5.7 ps, 7 endpoints

The trial's top was routed past the route stage's limit on setup, for
these figures only. Its worst flat misses are lane 1's probe inputs in
every mode, which its top did not pad; the select itself now takes 36.4 ps
at the slow corner. The lane got worse at its own probe inputs because
the routed balance matches each select's mean late arrival: the likely
reason, not tested apart, is that the release's pclk select, with its wide
spread, had its registers' midway arrival below the other selects', and
the probe inputs' shift-mode hold, counted from a register at the mean,
rested on that. These probe registers keep 13.5 ps of functional setup at
the slow corner in the lane, so the shift-mode ECO leaves them.

A second trial added to the first a lead for the probe registers: the
lane's routed balance counted their select 20 ps later than it was, so
the other selects were padded some 28 ps past it at the slow corner. The
clock tree stage's balance did not take the lead, since that stage's
inputs lack the file that holds it (the flow now lists it). Figures, on
the same one-off sessions:

.. list-table::
   :header-rows: 1

   * - Figure
     - 200e0ef
     - second trial
   * - lane, shift-mode ECO, hold after
     - -7.0 ps, 20 endpoints
     - -1.2 ps, 1 endpoint
   * - top, global route, setup
     - +0.5 ps
     - +0.1 ps
   * - flat, shift, fast, hold
     - -32.9 ps, 3,003 endpoints
     - -14.7 ps, 1,025 endpoints, all lane 2's probe inputs
   * - flat, shift, slow, hold
     - +5.8 ps
     - -3.0 ps, 2 endpoints (lane 1's probe inputs)
   * - flat, func, slow, setup
     - +0.7 ps (``stall``)
     - -29.4 ps (``stall``)
   * - flat, func, fast, hold
     - +9.1 ps
     - +4.4 ps
   * - top's own setup at ``stall``, slow
     - +90.1 ps
     - +83.8 ps

Neither level's sign-off was run on it. At the fast corner the probe
registers now take sclk within 0.4 ps of their lane's mean, and what is
left is the lanes' balance at the top: lanes 0 to 3 at 525.9, 529.8, 551.9
and 529.4 ps against a flat mean of 534.2 ps. The flow's own measure of a
lane, the arrival at its pin and the latest register of its shift-mode
view, read on the final views, agrees with the flat means: against lane 1,
+5.2, +14.9 and -27.6 ps at the slow corner for lanes 0, 2 and 3 (flat
+5.6, +13.0 and -27.1) and -4.8, +24.3 and +0.6 ps at the fast one (flat
-3.9, +22.1 and -0.4). The top's routed balance had read lanes 0 to 2
within 2 ps of each other (901.0, 902.6 and 900.6 ps) after taking pads
from lanes 0 and 1, and those lanes came out 10 to 17 ps earlier once the
edited nets were routed and extracted. ``stall`` loses some 90 ps of its
own setup in flat timing in both builds, its reference there being a lane
register and its register being clocked late on the top's tree; the
second trial's top left it 6 ps less.

What closing needed, from these runs: the select buffers beside the
selects; the probe registers' select leading the others, in both balance
stages; the top's lane balance judged again after its edits are routed;
the top's shift-mode ECO timing the lanes by their shift-mode views at both
corners; and setup room at ``stall`` for its flat reference.

The fix, in three more trial builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial built both levels from the stage that its change touched, and
was judged by the four flat sessions, one-off, on its final views.

Third trial. The clock tree stage now lists the file that holds the lead,
so both of the lane's balance stages take it: the selects came out at
607.5, 616.1 and 603.8 ps as counted (pclk's with its 20 ps), the routed
balance added no pad (spread 2.0 ps), and the lane's shift-mode ECO left no
miss (+5.4 ps). The lane's sign-off timing (``signoff run --only timing``)
passed, 30 of 30. At the top the routed balance reads the lanes once and
counts each pad it takes out off its lane by the delay that pad had, and
it also trims the latest lane while it comes more than 8 ps after the next
latest: lane 0 gave back three pads (38.3, 21.9 and 22.0 ps), lane 1 one
(34.6 ps) and lane 2 one (22.6 ps), which left lanes 0 to 2 at 854.4,
851.7 and 853.9 ps as counted. ``stall`` and ``egress_phase`` take SLVT
BUFx4 for the weaker buffers on their setup paths while they keep 60 ps of
hold at the fast corner. The top's sign-off timing passed, 36 of 36. Flat:
shift-mode hold -1.6 ps at the fast corner on 58 endpoints, lane 2's probe
inputs; +15.8 ps at the slow one; functional setup +16.8 ps and hold
+9.7 ps. Mean sclk arrival at the fast corner, lanes 0 to 3: 513.4, 517.3,
520.5 and 512.0 ps, the top's registers 520.7 ps, flat mean 516.1 ps.

Fourth trial. The top's shift-mode ECO times the lanes by their shift-mode
views at both corners, a view at the fast corner being written for it, so
the lanes' pins are timed in shift mode and the kept paths' misses reach
the functional ECO's kept-path section: before the ECO -65.3 ps on 3,624
endpoints, after it -20.6 ps on 1,243, all kept; the functional ECO then
made 4,701 hold buffers on those paths SLVT and added 3,699 SLVT buffers
within their setup. Flat: shift-mode hold -0.7 ps at ``egress_phase`` at
the fast corner, every other class passing; the hold-buffer floor of 60 ps
on that port's path had let a second buffer go.

Fifth trial, the flow of c67d861: the floor is 65 ps. Flat: shift-mode
hold +5.4 ps at the fast corner and +23.3 ps at the slow one, functional
setup +6.6 ps and hold +9.7 ps. The top's sign-off timing passed, 36 of
36; the flow's own figures after the ECO, setup +2.7 ps and hold +17.7 ps.
The lane is the third trial's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - c4f9f66
     - 200e0ef (release 1.1)
     - 7f44c6b (release 1.2)
     - 8d0ce44 (release 1.3)
     - e12d181 (release 1.4)
   * - func, slow, setup
     - -26.1 (``egress_phase``), -2.9 (``stall``)
     - +0.7 (``stall``)
     - +6.6 (a probe input of lane 2)
     - +6.3 (a probe input of lane 1)
     - -3.4 (the stamp into lane 3), 14 endpoints, listed
   * - func, fast, hold
     - +10.5
     - +9.1
     - +9.7
     - +9.7
     - +8.4
   * - shift, slow, hold
     - -5,187.2 (gating checks); -43.6 otherwise
     - +5.8
     - +23.3
     - +16.0
     - +21.7
   * - shift, fast, hold
     - -5,108.4 (gating checks); -48.0 otherwise
     - -32.9 at the lanes' probe inputs, 3,003 endpoints
     - +5.4
     - -2.4 at five probe inputs of lane 1, listed
     - -1.7 at the output ``egress_phase``, listed

The figures of c4f9f66 are from ``make own-flat-timing`` on its layouts;
those of the three releases from the own checks of their clean ``make
signoff`` (``runs/own_checks.rst``). Release 1.3 keeps release 1.2's lane
and its balance of sclk, under the top of attempt 7
(``runs/top_outline.rst``). Its shift-mode miss at the fast corner follows
the budget's reference register, not the paths: the own checks of the
same flow before its ECO sized up three scan-enable buffers (4fa2e5d)
read +3.8 ps on the same paths with the same data arrival, and the
reference register then lay 6.2 ps later at that corner
(``runs/own_checks.rst``). A flat session at the slow corner on the same
views gives the five endpoints 70.2 to 80.9 ps of functional setup (the
probe inputs' worst, +6.3 ps, is at ``probe_data[1257]``), so one hold pad
each would close them. The top's shift-mode ECO does not see them as
short: it times the lanes' pins in shift mode against its own reference
register. A trial build (a copy of the release's build folder, the top
rebuilt from its shift-mode ECO with the hold margin there raised from 5
to 12 ps for the top alone) added no pad on these paths; ``make
own-flat-timing`` on its views then passed shift-mode hold at the fast
corner (+1.9 ps at ``probe_data[1269]``) only because the reference moved
again, to ``g_lane[3].u_lane/u_queue.g_entry[2].word[126]``, 4.3 ps later
than the release's, with the data arrival unchanged. That change was not
kept. A lasting fix times the lanes' probe pins in the top's ECO against
the flat reference, or pads the probe inputs whose flat hold at the fast
corner lies within that reference's spread of some 6 ps, and needs a new
whole run; the miss stays listed in
``signoff/pending``.

Release 1.4 has the merger order and queue stall change (35100ea), a lane
grown by a queue word, and a top whose tree balances the lanes 40 ps ahead
of its own selects, so that the lanes' probe pins meet shift-mode hold in
the top's own timing within their functional setup
(``runs/shift_eco.rst``, section Lanes ahead of the top's sclk). Flat
timing now misses in two places, both listed. Functional setup at the slow
corner misses by 3.4 ps from ``u_stamp.stamp_value[21]`` to lane 3, over
20 cells of buffered wire from the west of the north strip, and by 2.1 ps
or less at 13 probe inputs, which carry the functional ECO's pads for
shift-mode hold; the top's sign-off, which times the lanes by their views,
passes setup on the same layouts. Shift-mode hold at the fast corner misses
by 1.7 ps at the output ``egress_phase``: the flat budget counts from a
register at the mean sclk arrival, which the lanes set, and the top's
registers now take sclk some 40 ps after the lanes. The probe inputs,
which missed in release 1.3, keep +6.7 ps or more there.
