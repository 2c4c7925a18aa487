Top, whole sign-off
===================

Run: ``signoff run signoff/pcc.toml --record`` from a clean checkout of
576e65c, on the top routed by 55cb98a's flow around the lane of the same
flow (``make final-top``), with the lane's routed LEF, GDS and Liberty at
three corners. It is the top's first whole run. The lanes are read by their
timing views, so this run's slacks leave out the paths inside them; flat
timing across both levels is our own check (``runs/own_checks.rst``).

It took 38 minutes. Verdict: FAIL, 24 checks passed. Bench, coverage,
mutants, equiv, rtl, crossings, macros, grid, placement, routing, lvs,
drc, power (239.5 mW), ir, sdc, constrained, exceptions and the three goals
pass. The functional mode meets setup and hold at every corner (setup
+3.5 ps); every miss below is in shift mode, at a port register or in the
bench's checker.

.. code-block:: text

   FAIL  electrical   port_buffers: 19 ports meet logic with no buffer or pad between: egress_ready, ring_in_data[10], ...
   FAIL  slack        hold/shift/SS: -0.23275 ns, u_regs.flush_request[3] to u_regs.g_lane[3].u_flush_sync.first_stage/D; 21 of 13662 endpoints miss
   FAIL  slack        output_hold/shift/SS: -0.040715 ns, u_node.in_ready to ring_in_ready
   FAIL  clocks       port_skew/func/SS/pclk: 0.10941 ns (at most 0.03333), u_clk.egress_phase/CLK at 0.4351, mean 0.5445
   FAIL  gatesim      synth/test=gaps and final/test=gaps fail from seed2, seed3, ones
   FAIL  levels       pcc_lane: no run of its own has judged this GDS

Figures: 15,089 cells after synthesis, cell area 8,108.6 um2, wire length
730,540 um, power 239.5 mW, IR drop 1.81% (12.6 mV) against 2.0%.

Causes, not yet mended:

* Port buffers. Unlike the lane's, the top's placement buffers only some
  of its ports; the ring inputs and ``egress_ready`` reach logic directly.
* Shift-mode hold. The top balances sclk over its own selects (within
  23 ps at the slow corner), but the hold round runs in the functional
  mode only, so paths between the ring's and pclk's registers, which are
  asynchronous there, keep no hold margin once one clock drives both.
* Port skew at ``egress_phase``. Its register is clocked between the
  dividers and the other registers, 109 ps before the mean of the pclk
  port registers, for setup from the reset pipeline (``runs/top_route.rst``).
* gatesim: the bench's stream checker, fixed at 0fb181f after this run's
  checkout.
* levels: the lane's own whole runs have not passed.

Second run
----------

Run: ``signoff run signoff/pcc.toml -j 8 --record`` from a clean checkout
of f853c05, on the top of 5f25b7b's flow around the lane that signed off in
its fifth whole run. 42 minutes. Verdict: FAIL, 25 checks passed, among
them slack (36 of 36 items: functional and shift-mode setup and hold at
every corner), clocks (egress_phase's port skew is gone), gatesim, levels
(the lane's passing run) and the three goals.

.. code-block:: text

   FAIL  placement    taps: 2575 cells lie on a well with no tap cell: FILLER_817_5332 at (289.008, 221.67), ...
   FAIL  lvs          wells: 29 n-wells reach no tap (fill every row): 303.507,228.69 um, ...
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
   FAIL  ir           drop/VSS: 2.074 % (at most 2), 14.5 mV at clkbuf_leaf_30_early_wclk_root (582.066, 3.24)

Figures: setup +2.0 ps, hold +9.1 ps over every mode and corner, power
352.8 mW, 15,110 cells after synthesis, cell area 8,182.8 um2.

Causes:

* Taps and wells: the shift-mode ECO, new at the top, hands every locked
  cell back unlocked, the tap cells too, and the functional ECO's repairs
  then moved tap cells of the spine out of their rows. The top's ECO now
  keeps them locked (0be6b51).
* scan_in[8] is wired straight to lane 0's scan_in[0]; the placement's
  port buffers leave hardened blocks alone, and the sign-off counts the
  block's pin as logic. The top's ECO now buffers such ports (0be6b51).
  A trial of these two changes passed placement, electrical, lvs and slack
  under ``signoff run --only``.
* IR drop: the worst VSS pins are on the lowest row (y = 3.24 um) of the
  channel between lane 3's SRAM columns 6 and 7, 18 um below the lowest
  bumps, where two leaf buffers of the SRAMs' write clock and two
  rebuffers sit; the rows beside it read about 10 mV. The first run read
  12.5 mV at the same place. Raising the lowest 4 um of cells by 4 um in
  the ECO made it worse (2.39%, 16.7 mV at a read-clock leaf buffer of the
  same channel, trial build): the channels between SRAMs draw through the
  few M5 straps that cross them, wherever their cells stand.

Third run
---------

Run: ``signoff run signoff/pcc.toml -j 8 --record`` from a clean checkout
of 0be6b51, on the top that its flow builds (tap cells kept locked in the
ECO, ``scan_in[8]`` buffered). 41 minutes. Verdict: FAIL, 28 checks
passed; only ir failed, at the same place and figure as in the second run.

.. code-block:: text

   FAIL  ir           drop/VSS: 2.074 % (at most 2), 14.5 mV at clkbuf_leaf_30_early_wclk_root (582.066, 3.24)
   PASS  placement, electrical, lvs, slack (36 of 36), clocks, drc, gatesim, levels, goals and the rest

Figures: setup +1.8 ps, hold +8.9 ps over every mode and corner, power
352.8 mW, cell area 8,183.2 um2.

A trial build with M5 straps every 5.4 um instead of 10.8 um over the
top's cells dropped 1.49% (VDD) and 1.67% (VSS) under ``signoff run
--only power,ir``, and passed slack, clocks, electrical and placement
under ``--only``; that grid is the flow's from c4f9f66.

Fourth run
----------

Run: ``signoff run signoff/pcc.toml -j 8 --record`` from a clean checkout
of c4f9f66, on the top that its flow builds (M5 straps every 5.4 um) around
the lane of the lane's fifth run. 42 minutes. Verdict: **SIGNOFF PASS**, 29
checks passed, none failed; frozen, antenna, rebuilt, faults and record not
applicable.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +9.8 ps and hold +10.8 ps, worst
over both modes and every corner (shift-mode hold +11.0 ps at the fast
corner); power 352.7 mW; IR drop 1.50% (VDD, 10.5 mV) and 1.67% (VSS,
11.7 mV), both at SRAMs; cell area 7,993.4 um2; 731,529 um of wire. The
lanes are read by their timing views and their own runs, so paths inside
them are not in these slacks; flat timing across both levels is our own
check (``runs/own_checks.rst``), last run on the views of 5f25b7b.

Fifth run, from ``make signoff``
--------------------------------

Run: ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of
9d675ff, which built both levels from their RTL (the lane bit for bit as in
its fifth run), ran the sign-off on the lane and then on the top, and then
our own checks. The top's flow now trims the lanes' sclk pads on the routed
wires, gives its outputs 60 ps of shift-mode hold margin, makes the two
pclk output registers SLVT with fewer hold buffers, and holds the flush
stages in the spine (``runs/flat_closure.rst``). 55 minutes for the top.
Verdict: **SIGNOFF FAIL**, 27 checks passed, two failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.00481 ns (at least 0), probe_valid to u_stamp.accepted$_DFF_P_/D; 1 of 13668 endpoints miss
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 1.4749e+05 (at most 1.246e+05)
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: slack, goals

The die-area goal had a pending row under the wrong key (without the
level's name), so it counted as a failure. The shift-mode hold miss is on
the one path that the flow's shift-mode ECO keeps for functional setup
(19.2 ps at the slow corner in this run), read by the flow as -13.2 ps; the
fourth run passed the same kept path against another reference register.
Both now stand in ``signoff/pending`` under ``pcc:goals:die_area_um2`` and
``pcc:slack:hold/shift/FF``, and ``signoff run --only goals,placement,bench``
and ``--only goals,slack`` on the same build read them as OPEN. The whole
run was not repeated with the rows in place.

Figures (``runs/signoff.csv``): setup +4.0 ps and hold -4.8 ps, worst over
both modes and every corner; power 352.3 mW; IR drop 1.50% (VDD, 10.5 mV)
and 1.67% (VSS, 11.7 mV), both at SRAMs; cell area 8,021.8 um2; 733,211 um
of wire.

Sixth run, from ``make signoff``
--------------------------------

Run: ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of
200e0ef on an empty build folder, after the lane's seventh run
(``runs/lane_signoff.rst``). Since the fifth run the top's last ECO reads
the kept endpoints that the shift-mode ECO leaves short (``7_shift.kept``:
``u_stamp.accepted``, -13.2 ps as the flow times it), makes the four hold
buffers on that path SLVT and puts three SLVT buffers at the end of the
chain: functional hold at the fast corner 37.3 to 50.4 ps and setup at the
slow corner 8.4 to 7.5 ps in the flow's own timing, where both corners
share one port reference register (``build/pcc/8_eco.log``). The cause was
the delay ratio of the buffers between the corners: about 1.9 for RVT and
1.65 for SLVT at 10 ps of slew in the cells' Liberty, so an SLVT chain of
the same delay at the fast corner costs less setup at the slow one. 66
minutes for the top, and the own checks after it. Verdict: **SIGNOFF
OPEN**, 28 checks passed, none failed, one open:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.4749e+05 (at most 1.246e+05) [open: 147,491 um2 (606.96 x 243.00 um) ...]
   SIGNOFF OPEN pcc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Shift-mode hold at the fast corner is +9.5 ps, on the same path from
``probe_valid`` to ``u_stamp.accepted`` (-4.8 ps in the fifth run), and
functional setup at the slow corner +4.0 ps, from
``g_lane[0].u_fifo.read_pointer[0]`` to ``u_stall.g_lane[0].fill[4]``
(+4.0 ps before). Figures (``runs/signoff.csv``): setup +4.0 ps and hold
+9.5 ps, worst over both modes and every corner; power 352.3 mW; IR drop
1.50% (VDD) and 1.67% (VSS), both at SRAMs; cell area 8,022.0 um2;
733,235 um of wire. The own checks of the same run: flat timing open only
on shift-mode hold at the fast corner (-32.9 ps, 3,003 endpoints at the
lanes' probe inputs, ``runs/flat_closure.rst``), utilization open at the top
(38.3% routed), and clock trees, SLVT share, clock slew, divider clocks and
divider phase passed.

Seventh run, from ``make signoff``
----------------------------------

Run: ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of
7f44c6b on an empty build folder, after the lane's eighth run
(``runs/lane_signoff.rst``). Since the sixth run the top's flow keeps sclk
from the placer's repairs, balances its lanes on the delays of the pads it
takes out, times the lanes by their shift-mode views in its shift-mode ECO,
and gives ``stall`` and ``egress_phase`` stronger output buffers
(``runs/flat_closure.rst``). 73 minutes for the top. Verdict: **SIGNOFF
OPEN**, 28 checks passed, none failed, one open:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.4749e+05 (at most 1.246e+05) [open: 147,491 um2 (606.96 x 243.00 um) ...]
   SIGNOFF OPEN pcc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +1.1 ps, functional at the slow
corner, from ``probe_data[3022]`` to lane 2's pin; hold +14.6 ps at the
fast corner, in both modes, between two scan flops of ``u_merge``; power
353.9 mW; IR drop 1.50% (VDD) and 1.68% (VSS), both at SRAMs; cell area
9,060.6 um2; 757,142 um of wire. The own checks of the same run are in
``runs/own_checks.rst``.

Eighth run, from ``make signoff``
---------------------------------

Run: ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of
4fa2e5d on an empty build folder, after the lane's ninth run
(``runs/lane_signoff.rst``). Since the seventh run the top has the band of
54.2 um over release 1.2's lanes, a die of 606.96 x 238.41 um, six rows of
bumps, the spine's output region 30 um tall and a halo on the lanes' power
grid (``runs/top_outline.rst``, attempt 7). 42 minutes for the top.
Verdict: **SIGNOFF FAIL**, 27 checks passed, one failed, one open:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 43 pins over; worst rebuffer788/A 0.3589 ns (at most 0.32), rebuffer786/A 0.3589 ns (at most 0.32)
           fail slew/shift/SS: 43 pins over; worst rebuffer788/A 0.3589 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.4471e+05 (at most 1.246e+05) [open: 144,705 um2 (606.96 x 238.41 um) ...]
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The 43 pins are one net of the scan enable: a BUFx2 from the placement
stage's repair (``rebuffer713``) drives 36 SE pins of the top's FIFO
registers for lanes 0 and 1 in columns 4 and 5 (``g_lane[0].u_fifo``,
``g_lane[1].u_fifo``) and seven further buffers. The
constraints hold ``scan_en`` at a constant by case analysis in both modes,
and the router's timer then gives its nets no slew, so neither the flow's
repairs nor its reports saw it; the sign-off judges every net's slew at
each corner all the same. A session of the router on the same final
database read 367 ps there once the case analysis was lifted, and nothing
else over the limit. The top's ECO (8d0ce44) now lifts the case analysis
on ``scan_en`` and ``scan_mode``, takes each buffer or inverter in their
fan-out whose loads see more than 90% of the limit to the next stronger
cell, and sets the case analysis again: three BUFx2 became BUFx3, and
``signoff run signoff/pcc.toml --only electrical`` on a trial build of that
ECO passed (13 of 13). Other figures of this run (``runs/signoff.csv`` of
its checkout): setup +11.4 ps (functional, slow corner), hold +4.2 ps
(shift mode, fast corner), power 352.8 mW, IR drop 1.51% (VDD, at
lane 0's column-3 SRAM) and 1.65% (VSS, at lane 3's column-7 SRAM), cell
area 8,794.2 um2, 735,611 um of wire.

Ninth run, from ``make signoff``
--------------------------------

Run: ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of
8d0ce44 on an empty build folder, after the lane's tenth run
(``runs/lane_signoff.rst``). Since the eighth run the top's ECO sizes up
the drivers of the nets that case analysis holds; it took the same three
BUFx2 to BUFx3 (worst slew at those pins 245.8 ps in this run), and
otherwise the flow's figures came out the eighth run's (pclk setup
+6.1 ps, hold +2.7 ps, 0 DRC). 48 minutes for the top. Verdict:
**SIGNOFF OPEN**, 28 checks passed, none failed, one open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 1.4471e+05 (at most 1.246e+05) [open: 144,705 um2 (606.96 x 238.41 um) ...]
   SIGNOFF OPEN pcc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +11.4 ps, functional at the slow
corner, from ``probe_data[3774]`` to lane 3's pin; hold +4.8 ps at the fast
corner, functional, from ``probe_data[1269]`` to lane 1's pin (+5.3 ps in
shift mode, at ``egress_phase``); power 352.8 mW; IR drop 1.51% (VDD) and
1.65% (VSS), both at SRAMs; cell area 8,794.3 um2; 735,607 um of wire.
This is the top of release 1.3 (``runs/release.rst``). The own checks of
the same run are in ``runs/own_checks.rst``: flat shift-mode hold at the
fast corner misses by 2.4 ps at five probe inputs of lane 1, which
``signoff/pending`` lists.

Tenth run, at 4b6d1a0
---------------------

Run: the top's step of ``make signoff`` (``signoff run signoff/pcc.toml
-j 8 --record``, under the machine's sign-off lock) in a checkout of
4b6d1a0, after the lane's eleventh run in the same build folder
(``runs/lane_signoff.rst``). The top is that of release 1.4: the merger
order and queue stall change (35100ea), lanes of 139.266 x 179.010 um, a
die of 613.818 x 240.840 um, and a tree that balances the lanes 40 ps
ahead of the top's selects (``runs/shift_eco.rst``). 46 minutes. Verdict:
**FAIL**, 26 checks passed:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 716 s
           error drop/VDD: power.sources: ['M9', 30.98, 12.591] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 65.98, 9.523] lies on no wire of VSS
   PASS  slack        36 of 36 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 287 s
   PASS  drc          3 of 3 items passed, 2742 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL pcc (not signed off): 26 passed; failed: ir; open: levels, goals

The configuration's bump source points are generated from the grid by
``scripts/bumps.py`` and had not been generated again for the wider die,
so they lay off the M9 straps. Setup +0.3 ps (functional, slow corner),
hold +11.7 ps, 353.8 mW, cell area 9,000.7 um2, 765,187 um of wire. The
levels check is open because the lane's run says OPEN on its listed die
area. The mutants left 8 and 19, argued in ``runs/mutants.rst``.

Eleventh run, at e12d181 (release 1.4)
--------------------------------------

Run: the same, in the same build folder, at e12d181, which regenerates the
bump source points for the new die with ``scripts/bumps.py``. ``make
final-top`` found every stage up to date. 47 minutes. Verdict: **SIGNOFF
FAIL**, 26 checks passed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 896 s
           fail drop/VSS: 14.906 % (at most 2), 104 mV at clkbuf_leaf_15__11194_ (216.837, 236.52)
   PASS  slack        36 of 36 items passed, 283 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 2070 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL pcc (not signed off): 26 passed; failed: ir; open: levels, goals

VDD reads 1.52%. All 27,429 VSS pins over 2% lie in the north strip above
the lanes (y 234.9 to 239.8 um), across the whole width. The grid's M8
pairs repeat every 8 um from the core's south edge. With lanes 2.43 um
taller since 35100ea, the strip's M5 straps (235.4 to 239.8 um) cross the
VDD strap at 238.08 um, but the VSS strap lies at 234.08 um, over lane 1's
north edge and under the lanes' halo, so the strip's cells reach VSS only
along their M1 and M2 rails from the channels and the spine. In release
1.3 the VSS strap crossed the strip and the worst drop was 1.65% at the
SRAMs. The mend, a grid whose M8 gives each net a strap over the strip,
needs a new layout of the top and a new whole run, and is not made yet;
the miss stands in ``signoff/pending`` since this run.

Figures (``runs/signoff.csv``): setup +0.3 ps, functional at the slow
corner; hold +11.7 ps, shift mode at the fast corner (+34.6 ps at the
slow one); power 353.8 mW; cell area 9,000.7 um2; 765,187 um of wire. The
mutants left 8 and 19 (``runs/mutants.rst``). The own checks of the same
build are in ``runs/own_checks.rst``.

Twelfth run, at 19975af (release 1.5 layouts)
----------------------------------------------

Run: the top's step of ``make signoff`` (``signoff run signoff/pcc.toml -j 8
--record``, under the machine's sign-off lock) in a clean checkout of
19975af, after the lane's thirteenth run, in the build folder of that
run. ``make final-top`` there ran the lane's global route again (its
script had changed) into the same database, found every other stage up to
date, and the lane's final files kept their sha256. The layouts have the
lanes of 26 queue words (137.592 x 176.580 um), the top grid with an M8
strap of each net over the north strip (5cb6073) and the top's flow of
b0a64a5 (``runs/shift_eco.rst``, section The top's scan clock and the
stamp's register). 50 minutes. Verdict: **SIGNOFF FAIL**, 27 checks
passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2980 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 764 s
           error drop/VDD: power.sources: ['M9', 34.409, 13.806] lies on no wire of VDD
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.4471e+05 (at most 1.246e+05) [open: ...]
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: ir; open: goals

The IR check stopped with an error, as in the tenth run: the
configuration's bump source points were still those of release 1.4's die,
613.818 um wide, and lay on no M9 strap of the narrower die. 2722953
writes them again with ``scripts/bumps.py`` and adds ``make check-bumps``,
which ``make signoff`` and ``make ci`` now run before the sign-off.

Every other check passed, the levels check with the lane's thirteenth run
and the goals but the listed die area (144,705 um2). Figures: setup
+5.7 ps (functional, slow corner, a probe input of lane 0), hold +2.6 ps
(the output ``egress_phase`` in shift mode at the fast corner; +7.5 ps at
``u_stamp.accepted``), 352.8 mW, cell area 8,667.6 um2, 745,671 um of
wire. The mutants left 8 and 19 (``runs/mutants.rst``).

Thirteenth run, at 2722953 (release 1.5)
-----------------------------------------

Run: the same, in the same build folder, in a clean checkout of 2722953,
whose bump source points are those of the release's grid. ``make
final-top`` found every stage up to date, and ``make check-bumps`` passed.
52 minutes. Verdict: **SIGNOFF OPEN**, 28 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1117 s
           drop/VDD: 1.684 % (at most 2), 11.8 mV at g_lane[0].u_fifo.g_column[3].u_sram.u_macro (70.98, 17.784)
           drop/VSS: 1.822 % (at most 2), 12.8 mV at g_lane[3].u_fifo.g_column[7].u_sram.u_macro (595.38, 18.168)
   PASS  mutants      2 of 2 items passed, 2153 s
   PASS  drc          3 of 3 items passed, 3117 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.4471e+05 (at most 1.246e+05) [open: ...]
   SIGNOFF OPEN pcc (not signed off): 28 passed; open: goals

Both rails' worst drops lie at SRAMs in the band, as in release 1.3
(1.65% on VSS there), and none in the north strip, which the grid of
5cb6073 crosses with a strap of each net; the narrower M8 straps (1.6 um
for 2 um) leave the SRAMs some 0.17 points more drop than release 1.3's
grid. Figures (``runs/signoff.csv``): setup +5.7 ps, functional at the
slow corner (a probe input of lane 0); hold +2.6 ps, the output
``egress_phase`` in shift mode at the fast corner (+7.5 ps at
``u_stamp.accepted``); power 352.8 mW; cell area 8,667.6 um2; 745,671 um
of wire. The mutants left 8 and 19 (``runs/mutants.rst``). The own checks
of the same views are in ``runs/own_checks.rst``.

Fourteenth run, at 637d3ca (release 1.6)
-----------------------------------------

Run: the top's step of ``make signoff`` (``signoff run signoff/pcc.toml -j 8
--record``, under the machine's sign-off lock, after ``make
check-bumps``) in a clean checkout of 637d3ca, whose build folder was a
copy of release 1.5's. ``make final-lane abstract-lane final-top`` there
ran the lane's ECO stage again into the same files (their sha256 kept) and
the top's stages from the clock tree on, with the lanes 34 ps ahead of
the top's selects and the latest lane at the fast corner trimmed
(``runs/shift_eco.rst``, section The lanes' lead at the top). The lane's
thirteenth run, on the same lane files, was in the build folder for the
levels check. 49 minutes. Verdict: **SIGNOFF OPEN**, 28 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 194 s
   PASS  ir           2 of 2 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 2061 s
   PASS  drc          3 of 3 items passed, 2957 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.4471e+05 (at most 1.246e+05) [open: ...]
   SIGNOFF OPEN pcc (not signed off): 28 passed; open: goals

Every check passed but the goals, whose die area (144,705 um2) is listed.
Figures (``runs/signoff.csv``): setup +14.8 ps, functional at the slow
corner (``probe_data[562]`` into lane 0); hold +8.8 ps at
``u_stamp.accepted`` from ``probe_valid``, in shift mode at the fast corner,
and +16.5 ps at the output ``egress_phase`` there (release 1.5: setup
+5.7 ps, hold +2.6 ps at ``egress_phase``); power 352.7 mW; IR drop 1.684%
(VDD) and 1.822% (VSS), at the same SRAMs as in release 1.5; cell area
8,696.5 um2; 746,400 um of wire. The mutants left 8 and 19
(``runs/mutants.rst``). The own checks of the same views are in
``runs/own_checks.rst``, and flat timing passes there in both modes at both
corners.
