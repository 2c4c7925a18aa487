Shift-mode hold ECO on the routed lane
======================================

Run: ``make abstract-lane`` with the flow of 906faaf (the lane's stages are
the same in the later commits of that day), four router threads. Figures
are the router's own timer on its own extraction, at the slow and fast
corners together; no whole sign-off has judged this lane yet.

Why
---

The lane's third whole sign-off (lane of 55cb98a) missed shift-mode hold
by -58.5 ps (slow), -49.3 ps (typical) and -47.7 ps (fast) on 16, 300 and
675 endpoints. At the fast corner most of them are functional D pins
between registers on different clock selects (``u_window`` held and later
values into ``item_value``, ``u_cfg.shadow`` into ``select_active``), plus
scan inputs into the first scan flops' SI pins. The flow repaired hold in
the functional mode only.

What the stage does
-------------------

1. ``flow/critical_endpoints.tcl`` times the routed lane in the functional
   mode and lists every endpoint under 100 ps of setup at either corner
   with the pins of its worst path (2,825 endpoints in this run).
2. ``flow/shift_eco.tcl`` reads the shift-mode SDC, keeps every net on
   those paths from the repair, pads the other hold misses with a 5 ps
   margin, legalizes only the new cells and routes them incrementally.
3. The functional ECO (``flow/pcc_lane/eco.tcl``) then mends the
   functional misses on the result.

Three faults were found and mended on the way, each from the paths it
printed:

- The router's timer infers a clock-gating check where a clock select
  takes sclk beside a divider's output; it misses by about 5 ns, and hand
  padding in the first trial put four buffers on the pclk2 root, which
  moved pclk2's insertion by 108 ps and cost 91.6 ps of functional setup.
  The shift-mode ECO now drops the inferred checks (the sign-off's timer
  infers none); the shift balance keeps them, since without them the
  divider's data path reaches the registers' clock pins and stands in
  their arrival figures.
- The routed sessions read the constraints before the wires, so the port
  budgets took as reference a register nearest the mean arrival without
  wires; in shift mode that register sat 210 ps before the mean. The
  wires are now read first.
- Keeping only the nets at the critical endpoints was not enough: hold
  repair padded the probe inputs upstream, and functional setup fell to
  -81.0 ps before the functional ECO. The whole worst path of each kept
  endpoint is now kept.

Result (lane of 906faaf)
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (7_route)
     - After the shift-mode ECO
     - After the functional ECO (8_eco)
   * - shift-mode hold, worst
     - -56.3 ps, 1,752 endpoints
     - -25.2 ps, 1,026 endpoints (1,025 on kept paths)
     - not timed
   * - functional setup pclk / pclk2
     - +23.6 / +30.4 ps
     - -32.8 ps (worst of all clocks)
     - +11.0 / +5.7 ps
   * - functional hold pclk / pclk2
     - +10.5 / +8.8 ps
     - +9.3 ps (worst)
     - +10.5 / +9.3 ps
   * - cells added, moved or resized
     -
     - 3,894
     - 1,362
   * - router DRC
     - 0
     - 0
     - 0

Open: the shift-mode misses that remain lie on functional paths under
100 ps of setup, so padding them costs functional setup; the cause is
that the clock selects' trees drift apart at the fast corner after the
shift balance, which is made at the slow one. The top's flow has no such
stage: in a trial build of the top at 906faaf the same pass took the top's
functional setup from +0.2 ps to -277.6 ps on pclk before the functional
ECO, and it is left out until that is understood.

Lanes ahead of the top's sclk (release 1.4)
-------------------------------------------

Run: ``make final-top`` in trial builds of 671c089's flow and its
variants, all over the same lane (the lane of 671c089, whose final views
are the same files in every build), four router threads. Figures are the
router's own timer on its own extraction, both corners together.

With the merger order change (35100ea) the lane grew by a queue word and
every layout moved. The top's shift-mode ECO then met 4,635 endpoints
short of shift-mode hold, by up to 118.6 ps, almost all of them the
lanes' probe pins, against 1,570 and 88.2 ps on release 1.3's layouts.
Every probe pin is on a functional path with under 100 ps of setup, so the
shift-mode ECO keeps its buffers off them and the functional ECO pads each
one while its setup keeps 5 ps. That left shift-mode hold short at
hundreds of pins and functional setup at -6.5 ps. The probe pins' hold
check counts from a register near the mean sclk arrival of the top's scan
flops, and on OCV over some 900 ps of tree the lane's probe registers must
take sclk well ahead of it. After routing the lanes stood from 19 ps ahead
of that mean to 17 ps behind it, where release 1.3's stood 12 to 26 ps
ahead.

Two changes follow from that. The top's tree stage balances the lanes
40 ps ahead of its selects, and the shift-mode ECO lets each lane give back
pads while it stands later than 10 ps before the top's mean, down to 50 ps
before it. Lane 3 is the latest lane at the tree stage and has no pads to
give back, so the lead at the tree stage is what moves it.

.. list-table::
   :header-rows: 1

   * - Build
     - Lead at the tree stage
     - Lanes after give-back, against the top's mean
     - Shift-mode ECO, before
     - After (kept endpoints)
     - Routed pclk setup after both ECOs
   * - 35100ea's flow
     - 0
     - -19 to +17 ps (no rule)
     - -118.6 ps, 4,635
     - -47.0 ps, 4,097
     - -6.5 ps (probe pins)
   * - lead 20, give-back to -50
     - 20 ps
     - -36 to -12 ps
     - -109.8 ps, 4,444
     - -17.7 ps, 1,519
     - -13.8 ps (stamp to lane 3)
   * - lead 40, give-back to -50, new cells padded (the flow)
     - 40 ps
     - -52 to -21 ps
     - -112.0 ps, 1,898
     - -11.9 ps, 340
     - -3.4 ps (stamp to lane 3), 7 endpoints

The lane's own shift-mode ECO also left two endpoints on kept paths short,
the reset into ``u_clk.reset_pack_n`` at -1.4 ps and a probe register at
-0.6 ps, and its functional ECO had no step for them. It now pads each
kept endpoint at its D pin with SLVT buffers while functional setup keeps
5 ps, which gave +9.4 and +6.1 ps of hold at 46.6 and 44.5 ps of setup.

With the lanes 40 ps ahead, the shift-mode ECO's detailed route stopped
with 65 violations, and two further calls from its wires left them, all
in 12 x 10 um by the egress ports, where the egress outputs' hold buffers
for their 60 ps shift-mode margin gather (some 1,100 of them, as in the
build with a lead of 20 ps). Extraction then refused the shorts. The stage
now continues a route that leaves violations, twice at most, as the route
stage does, and at the top the new cells keep a site free on either side
while they are legalized; the next build routed clean in the first call.

The sign-off command's slack check on that build (``--only slack``) passed
with setup +0.3 ps and hold +11.7 ps over every mode and corner; on the
build with a lead of 20 ps it had failed setup at -8.9 ps on 151
endpoints, with hold at +4.3 ps. The flow's own shift-mode timing, which
loads both corners and one reference register, asks for more hold than
the sign-off does, so the functional ECO's pads at the kept probe pins
cost setup that the sign-off did not need.

The top's scan clock and the stamp's register (release 1.5)
-----------------------------------------------------------

With the lanes back at 137.592 x 176.580 um (d236c98) and the grid of
5cb6073, the top was laid out again in trial builds, each judged by the
sign-off command's slack check (``signoff run signoff/pcc.toml --only
slack``) and by the own checks on its final views. One change was made
after each build, from the path that failed:

.. list-table::
   :header-rows: 1

   * - Build (flow)
     - Sign-off slack check
     - Flat shift-mode hold, fast corner
     - What the build showed
   * - 5cb6073
     - hold/shift/FF -22.2 ps at ``u_stamp.accepted`` (TT -11.1 ps)
     - -41.8 ps, 1,298 endpoints
     - the stamp's registers over lane 1's north edge, 90 um from
       ``probe_valid``'s pin, at the far end of a pclk branch; the
       functional ECO's pads on ``probe_valid``'s path stopped at the
       setup floor (target 68.2 ps of fast hold, reached 45.1)
   * - stamp's registers in the spine's north region
     - setup/func/SS -1.0 ps (4 probe pins of lane 2), hold/shift/FF
       -2.0 ps at ``accepted``
     - -10.8 ps, 578
     - lane 2's registers took sclk 17 ps before lane 0's at the slow
       corner and 11 ps after them at the fast one; the detailed route
       needed a fourth call (20 violations over the SRAMs after three)
   * - the same, sclk trunk and repeaters every 50 um
     - not reached
     - not reached
     - the shift-mode ECO's detailed route ended with 215 faults in the
       spine's north end, where the stamp's registers had taken the room
       of the outputs' hold buffers
   * - stamp's registers in the north strip west of the spine, or in the
       spine under its outputs' region
     - not reached
     - not reached
     - the global route overflowed, over lane 1's probe pins and over the
       spine's north pins
   * - only ``accepted`` in the spine's north region (its stale congestion
       report mended, b4df88e)
     - hold/shift/FF -8.1 ps, ``u_regs.flush_ack[2]`` into its
       synchronizer
     - -22.0 ps, 594
     - one buffer at the clock selects' mean fed the select that stands
       in the band under lane 1 over 260 um of wire, 124 ps at FF, which
       the slow-corner balance did not follow
   * - the same, a buffer beside each select (b0a64a5)
     - **PASS**, 36 items, setup +5.7 ps, hold +2.6 ps
     - -18.7 ps, 108
     - the routed top: pclk setup +5.3 ps and hold +8.6 ps after the
       ECO, 0 DRC; the shift-mode ECO left no kept endpoint short

On the last build the top's registers take sclk 42 ps after the lanes'
mean at the slow corner and 33 ps after it at the fast one, as the 40 ps
lead asks, and the four selects' groups lie within 12 ps of each other at
the fast corner (597.6 to 609.0 ps, flat timing). The lanes still drift
between the corners: lane 0's registers are the latest at the slow corner
(897.7 ps against a lanes' mean of 878.3) and lane 3's at the fast one
(574.7 against 567.9), and 107 of lane 3's probe inputs miss flat
shift-mode hold by up to 4.4 ps there. ``accepted`` misses flat hold by
18.7 ps, since its hold buffers count from the top's reference register,
which stands the lead after the lanes' mean. The row
``flat-shift-fast-hold-sclk`` lists both.

The kept loop of the top's functional ECO now makes a setup-bound path's
SLVT hold buffers LVT one at a time where a whole SLVT buffer would take
its setup under 5 ps. No kept endpoint was short on the last build, so
that step did not act there.

The lanes' lead at the top (release 1.6)
----------------------------------------

Release 1.5's flat timing missed shift-mode hold at the fast corner at
``u_stamp.accepted`` (-18.7 ps) and at 105 probe inputs of lane 3. At the
chip the port budgets count from the mean sclk arrival over both levels,
which the lanes' registers set; the top's own budgets count from its own
registers, which took sclk 31 ps after that mean at the fast corner (the
lead of 40 ps of the tree stage, with the routed trim's window of 10 to
50 ps), and lane 3's registers took it 5 ps after it. So every top
register that an input feeds, ``accepted`` first, lost the top's lag from
its flat hold, while the top's outputs gained it.

Run: ``make final-top`` in trial builds over release 1.5's lane (its final
views are the same files in every build), the top's stages from the clock
tree on, four router threads; then the four sessions of flat timing
(``make own-flat-sessions``) on each build's final views, a query of the
same sessions by endpoint class (a scratch script, not kept), and for some
builds the sign-off command's slack check (``signoff run
signoff/pcc.toml --only slack``). "Lag" is the mean sclk arrival of the
top's registers after the mean over both levels at the fast corner, from
the flat session's clock arrivals. One change was made after each build,
from what failed:

.. list-table::
   :header-rows: 1

   * - Build (lead at the tree stage, the routed trim's window)
     - Lag
     - Flat shift-mode hold, fast corner
     - What else the build showed
   * - release 1.5 (40 ps, 10 to 50 ps)
     - 30.9 ps
     - -18.7 ps on 108 endpoints: ``accepted``, 105 probe inputs of
       lane 3 (-4.4 ps), two top registers (-3.6 ps)
     - lane 3's registers 5.3 ps after the mean
   * - 34 ps, 24 to 46 ps (1e24131)
     - 21.7 ps
     - -2.4 ps on 74: 73 probe inputs of lane 2, ``accepted`` -0.2 ps;
       ``egress_phase`` +15.3 ps
     - flat functional setup +9.0 ps, hold +5.1 ps (egress_phase); the
       slack check PASS, setup +13.7 ps, hold +8.6 ps; lane 2's
       registers 4.3 ps after the mean
   * - 31 ps, 21 to 43 ps
     - 15.2 ps
     - -16.5 ps at ``egress_phase``; lane 2 -0.1 ps on 3; ``accepted``
       +14.9 ps
     - flat functional hold -4.9 ps at ``egress_phase``, which had no
       hold buffer left after the functional ECO
   * - 25 ps, 15 to 37 ps
     - 7.8 ps
     - -20.7 ps at ``egress_phase``; the probe inputs +1.6 ps or better
     - the slack check FAIL, output_hold/shift/FF -8.4 ps at
       ``egress_phase``; flat functional setup -19.7 ps at ``stall``
   * - 18 ps, 8 to 30 ps
     - not reached
     - not reached
     - the functional ECO stopped: the last hold buffer on
       ``probe_valid``'s path stood before its port buffer, which is kept
       from edits; kept-path pads now go at the endpoint there
   * - 34 and 31 ps, with the earlier lanes padded (BUFx2) to the latest
       one at the fast corner
     - not reached
     - not reached
     - 2,475 and 2,350 kept probe pins short in the flow's own shift-mode
       timing; the functional ECO's pads overflowed its global route, or
       left 934 faults that extraction refused
   * - 31 ps, 21 to 43 ps, the outputs' hold buffers kept while the
       shift-mode ECO's timing of the outputs allowed
     - 15.3 ps
     - +13.9 ps at ``accepted``, -0.6 ps on 14 probe inputs of lane 2
     - the shift-mode ECO's own timing, both corners in one session, put
       the outputs 35 to 44 ps short of shift-mode hold before the output
       step took a buffer off, where builds that took them off pass the
       sign-off's check; every hold buffer stayed, and flat functional
       setup missed by 44.9 ps (``egress_phase``) and 56.9 ps
       (``stall``); not kept
   * - 34 ps, 24 to 46 ps, the latest lane at the fast corner trades its
       pad at the pin for a BUFx2 (637d3ca)
     - 22.5 ps
     - **0.0 ps** at ``accepted``, none short; lane 2 +1.7 ps,
       ``egress_phase`` +16.7 ps
     - flat functional setup +9.0 ps, hold +4.3 ps, shift-mode hold at
       the slow corner +23.3 ps; the slack check PASS, setup +14.8 ps,
       hold +8.8 ps; lane 2's registers 1.2 ps after the mean
   * - 33 ps, 23 to 45 ps, the same trade
     - 16.7 ps
     - -12.3 ps at ``egress_phase``
     - flat functional hold -5.9 ps at ``egress_phase``

Three findings shape the flow. First, the top's lag sets two margins
against each other: ``accepted``'s flat hold, whose path from
``probe_valid`` keeps only 9 ps of functional setup for hold buffers,
needs the lag small, and the outputs, whose flat hold counts from the
lanes' registers, need it large. Lags of 7.8 to 16.7 ps left
``egress_phase`` short, since the functional ECO takes the outputs' hold
buffers off by the functional mode alone; at 21.7 and 30.9 ps
``accepted`` missed, and 22.5 ps met both, ``accepted`` with no margin. Second, the lanes drift apart at the fast corner,
where the pads of a pad-heavy lane take a smaller share than the trunk's
wire: balanced at the slow corner, lane 2 stood 4.3 ps after the mean, and
the trade of one pad (12.9 ps) for a BUFx2 (9.3 ps) brought it to 1.2 ps.
Raising the earlier lanes instead made the flow's own timing ask for pads
at thousands of probe pins, which did not route. Third, the flow's
two-corner shift-mode timing reads the outputs too far from the
sign-off to steer the functional ECO, and the lane view's insertion follows the slew at a
lane's pin less than flat timing does (lane 2 at +8.7 ps in the flow's
reading, +5.9 ps flat).

The release's layout has no margin at ``accepted`` (0.0 ps flat), and its
``egress_phase`` flat hold rests on which hold buffers the functional ECO
keeps; both are listed as weaknesses in the release record.
