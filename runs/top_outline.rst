Top outline: attempts at a lower band
=====================================

Runs: attempts 1 to 3 used the top's flow at 42f1886 (``make place-top``,
``make band-route-top``, ``make final-top``) and two trial builds of it,
each on the lane of 5f25b7b and a band of 58.8 um. The trial builds used
copies of the flow under ``BUILD_ROOT``; attempt 3 also used its own RTL on
a side branch, which was not merged. Attempts 4 to 6 were trial builds of
the flow of 7f44c6b (release 1.2), started from that release's build
folder, with their own copies of the scripts named below. None of their
changes is in the flow. Attempt 7 took attempt 6's band and halo into the
flow at 50139f5, on release 1.2's lane, and was built twice on trial
before that flow went through a whole ``make signoff`` (``runs/top_signoff.rst``).
The crossing classes come from ``make band-crossings-top``.

Cause
-----

The band of SRAMs along the south edge carries every east-west wire of the
top, because over the lanes the top has only vertical M7 and over the SRAMs
only M6 runs east to west. Its height follows the nets across its worst
cut, set against the M4 and M6 tracks there, and in a 2.5:1 outline the
die's width follows its height, so every micron of band above the SRAMs is
paid for across the whole die. The die-area goal of 124,600 um2 leaves about
22 um for the band (the plan, section Sizes), less than the SRAMs' 33.6 um,
so no band of SRAMs under the lanes reaches it. The attempts aimed at the
die that the worst cut allows.

What crosses the band
---------------------

``make band-crossings-top`` classes the nets across a cut by the
registers, SRAM pins and ports at their two ends, followed through buffers
and inverters. On the placement of release 1.2 the worst cut against its
tracks lies at x = 379.0 um, under lane 2 along the read pins of its
column-3 SRAM. It carries 837 nets, and the cuts 1 um to either side carry
815 and 702.

.. list-table::
   :header-rows: 1

   * - Nets
     - From, to
   * - 246
     - pair multiplexer logic, the pair registers
   * - 176
     - SRAM read data, the prefetch registers and the head multiplexers
   * - 79
     - head multiplexer logic, the head registers
   * - 64
     - tie cells, the write mask of lane 2's column-3 SRAM
   * - 47
     - the lane's FIFO write data, SRAM write data
   * - 28
     - head registers, the next head register of the scan chain and the
       pair multiplexers
   * - 24
     - pair registers, the egress multiplexers
   * - 22
     - lane 3's ring output, the ring output port
   * - 151
     - 58 smaller classes: FIFO control, addresses, stall counters, 29
       nets of scan ports and enables, and the rest

Nets with a prefetch, head or pair register at one end take 607 of the
837: read data on the way to a prefetch register that the placer drew
toward the spine, head words on the way to the pair multiplexer, pair
words, and the scan links between those registers. The 64 tie nets end on
pins along the cut. The busiest cut, at
x = 210.0 um under lane 1, carries 924 nets against more tracks.

The placement's cut profile (``4_place.band``) now leaves out nets whose
pins all lie in the north strip, which its rows carry, so the baseline
counts 838 nets across its worst cut where c4f9f66 counted 896. The worst
cut against its tracks lies under lane 2, through an SRAM column; the cut
with the most nets (921) lies under lane 1, between two SRAM columns, where
there are more tracks.

Attempts
--------

1. Free placement, as built since bbd0120. At the worst cut under lane 2,
   lane 3's SRAM read data run west to a prefetch that the placer drew
   toward the spine, beside lane 3's head word and the pair register's
   word, the lane's write data to its SRAMs, the ring's return and the scan
   ports.
2. The read path anchored: every prefetch register placed beside the read
   data pin of its own SRAM and every pair register beside the prefetch
   register of the same bit in the inner lane of its pair, held while the
   rest was placed around them, so that no cut carries more than one read
   word. A second placement put the anchors in the rows above the SRAMs
   instead of the pin channels.
3. The read path in halves, an architecture change reviewed before its RTL
   (the design review, rows U1 to U5): read words cross the band as two
   256-bit halves on pclk2 and are joined at the egress register, which
   stays 512 bits on pclk4. The trial RTL carried the review's fixes (each
   pair register keeps both halves; the phase comes from a pclk4 toggle and
   its pclk2 sample, with no reset). Its testbench, the top's coverage
   (100% of lines and branches), the four-state simulation and the divider
   phase test passed on it, with new bench runs for a held egress and for
   two pairs at once, and an assertion that every egress word equals the
   word popped for it, seen to fail on a copy with 256-bit pair registers.
4. Read path regions: one inclusive region per SRAM pair, over the rows
   from the SRAMs' top to the band's, holding the prefetch and head
   registers and clock gates of its two columns, and the pair registers of
   the bits of those columns where the pair's inner lane stands (lane 1
   for lanes 0 and 1, lane 2 for lanes 2 and 3). An outer lane's head words
   then cross to the inner lane's columns and the pair words go on to the
   spine, one word across every cut in our estimate. Unlike attempt 2 the
   pin channels stay free.
5. The regions of attempt 4 for the prefetch and head registers alone,
   with the pair registers placed freely.
6. The band sized for the wire count that the placement measures, without
   the margin that the sizing of 900 nets kept over it: for 800 nets the
   band is 54.2 um (for 750, 51.9 um). The lanes take the shape that the
   2.5:1 equation gives with that band (135.97 x 178.74 um, at 60.0%, from
   61.8 um of the top's height in the lane's floorplan in place of 66.4),
   and the die is 601.88 x 240.57 um. This attempt was carried through the
   flow to final views, and our own checks were run on them.

Results
-------

Worst cut against its tracks at placement (north-strip nets left out),
trial global route of the placed top (``band_route.tcl``), the flow's own
global and detailed route, and utilization by our metric.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1, free
     - 2, anchored at the pins
     - 2, anchored above the SRAMs
     - 3, halves
   * - Worst cut (nets / tracks)
     - 838 / 952
     - 865 / 952
     - 953 / 952
     - 836 / 952
   * - Most nets at any cut
     - 921
     - 949
     - 991
     - 930
   * - Trial route overflow (total, M6)
     - 8, 2
     - 77, 59
     - not run
     - 6, 1
   * - Trial route demand
     - 1,187,552
     - 1,360,112
     - not run
     - 1,050,356
   * - Placed pclk slack (ps)
     - +69.6
     - +59.6
     - +92.8
     - +86.1
   * - Detailed route
     - clean
     - 212 violations left at SRAM pins
     - 371 violations left
     - not run
   * - Top utilization, placed
     - 30.8%
     - 31.3%
     - 31.2%
     - 32.0%
   * - Synthesized top cells, flops
     - 15,110, 6,566
     - same
     - same
     - 19,288, 7,850
   * - Die (um2)
     - 147,491
     - 147,491
     - 147,491
     - 147,491

Anchoring packed up to 512 registers a pin channel beside the SRAM pins,
and detailed routing could not reach the pins through them. In the rows
above the SRAMs the anchors drew the SRAMs' read data across more cuts.
The halves cut the trial route's demand by 12%, but the worst cut kept its
count: the placer spread the prefetch of lanes 2 and 3 as before, so the
cut under lane 2 carries read data, write data, the lane's half
multiplexers, the ring and the scan ports rather than whole words, and the
word crossing moved to the spine, which has tracks to spare. None of the
three lowers the worst cut below 836 nets, so the band stays at 58.8 um and
the die at 147,491 um2, and no attempt was carried further.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4, regions with pair registers
     - 5, regions without them
     - 6, band of 54.2 um, lane of 7f44c6b
     - 6, band of 54.2 um, lanes reshaped
   * - Worst cut (nets / tracks)
     - 1,096 / 952
     - 1,027 / 952
     - 826 / 850
     - 797 / 850
   * - Busiest cut (nets)
     - 1,096
     - 1,069
     - not reported
     - 900
   * - Trial route overflow (total, M6)
     - 330, 95
     - 593, 254
     - 10, 2
     - 11, 9
   * - Trial route demand
     - 1,456,125
     - 1,464,299
     - 1,178,080
     - 1,170,538
   * - Placed pclk slack (ps)
     - +50.4
     - +49.6
     - +51.0
     - +68.9
   * - Flow's global route
     - not run
     - not run
     - no overflow, pclk -68.8 ps
     - no overflow, pclk +2.1 ps
   * - Detailed route
     - not run
     - not run
     - not run
     - 131 violations left; none with the lanes' grid halo
   * - Top utilization, placed
     - 31.3%
     - 31.3%
     - 32.8%
     - 33.0%
   * - Die (um2)
     - 147,491
     - 147,491
     - 144,705 (606.96 x 238.41, 2.55:1)
     - 144,795

Attempts 4 and 5 made the band busier. Held in its pair's rows, lane 0's
512 head bits all crossed into lane 1 at the lanes' common edge (x = 151.0
um), where nets from head registers were 558 of the 1,096. Nets with a
read-path register at one end took 848 there, against 607 at the worst
cut of the free placement, and the rest stayed near its 230 (248). Our
estimate of one word a cut left out the other 290 read-path nets there:
scan links between registers of neighbouring regions, pair words and read
data. Freed pair registers (attempt 5) moved the worst cut to
the spine's west edge, with 784 read-path nets of 1,027.

Attempt 6 routed globally as well as the band of 58.8 um (a trial overflow
of 10 and 11 against 8), and the band of 51.9 um overflowed by 72. On the
lane of 7f44c6b, the flow's global route missed pclk setup by 68.8 ps from
``u_stamp.stamp_value[4]`` to lane 3's stamp pin: the register stood over
lane 1, 365 um of buffered wire from lane 3, and a clock branch of the top
with 182 ps of slew clocked it 58 ps late. Holding the step counter and the
stamp stage in the north strip over the spine took the placed pclk slack to
+99.7 ps, but the flow's global route then overflowed in 3,980 gcells and
missed pclk by 72.0 ps, so that hold was not kept. With the reshaped lanes
the flow's global route met pclk (+2.1 ps, no overflow), and the lane
itself routed clean with +4.6 ps of pclk setup after its ECO. The top's
detailed route left 131 violations: 109 M6 shorts between probe wires and
the lanes at their north edges, where the router dropped M6 vias onto the
probe pins inside the lanes' M6 blockage, and 7 M6 shorts in the band. The
top's M5 straps in the north strip reached down to 96 nm above the lanes'
top edge there, against 1.1 um on release 1.2's layout, and the pins
beside a strap had little room to leave on M5: lane 0's ``probe_data[88]``
and ``probe_data[90]`` lie 44 and 52 nm from the VSS strap at x = 19.28 um,
the first took an M6 short and the second's M5 wire broke spacing to the
strap. A halo of 1.08 um on the lanes' power grid (``define_pdn_grid
-name lane ... -halo 1.08``) kept the straps 1.1 um off the lanes' edges,
and the top then routed in detail with no violation, through its ECO to
final views. Those views miss where release 1.2's pass, so the attempt was
not taken into a sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure (own checks on the final views)
     - Release 1.2
     - Attempt 6
   * - Flat functional setup, slow corner
     - +6.6 ps
     - -11.3 ps (``egress_phase``)
   * - Flat shift-mode hold, fast corner
     - +5.4 ps
     - -29.4 ps (``probe_valid`` to ``u_stamp.accepted``), 1,947
       endpoints
   * - Top pclk setup, the flow's timing at both corners
     - +2.7 ps
     - -5.9 ps (lane 1's probe inputs)
   * - Lane utilization, routed
     - 68.9%
     - 70.4%, over the check's 70%
   * - Die (um2)
     - 147,491
     - 144,795

The top's setup miss is on probe inputs behind the hold pads that its
ECO keeps for fast-corner hold (four BUFx2 on lane 1's ``probe_data[312]``,
129 ps at the slow corner); we did not trace why they cost more than on
release 1.2. The shift-mode balance of the lanes' and the top's sclk, closed
on release 1.2 (``runs/flat_closure.rst``), would have to be closed again. The narrower
lane packed its routed cells to 70.4%. Each is a closure of its own, for a
die 1.8% smaller that still misses the goal by 16%, so we stopped there.

Attempt 7: the band of 54.2 um with the lanes of release 1.2
-------------------------------------------------------------

Runs: two builds of the top on release 1.2's lane (its stages unchanged,
so not rebuilt), by ``make final-top``: the first with the band, the halo
and a second detailed-route call, the second with the flow of 50139f5,
which adds the taller output region and the bump rows below. On the second
build's final views: the own checks (``make own-checks``),
``check-route``, ``check-final``, ``check-floorplan``, the early sign-off
of its placement, and ``signoff run signoff/pcc.toml --only ir`` with five
and with six rows of bumps.

Attempt 6 routed the band of 54.2 um once the lanes' grid had a halo, but
with the lanes reshaped for it the final views missed the lane's
utilization band and flat timing. The die that the band gives is the same
with either lane: the lanes of release 1.2 make it 606.96 x 238.41 um (144,705 um2, 2.55:1,
within the requirements' "about 2.5:1"), the reshaped lanes 601.88 x
240.57 um (144,795 um2, 2.50:1). Attempt 7 therefore keeps release 1.2's
lane, which passes its sign-off unchanged, and takes the band and the
halo into the flow, with what its builds asked for below.

First build. The flow's global route met pclk (+0.8 ps, no overflow).
Detailed route left 29 violations in one call, over
``g_lane[0].u_fifo.g_column[6].u_sram.u_macro`` and its neighbours in the
band (10 shorts, 7 cut spacing, 6 end-of-line keep-out, 3 end-of-line
spacing, 2 metal spacing, 1 minimum area). The router says that a further
call goes on from the wires; one more call cleared them, and the route
stage now makes up to two more calls while violations are left. The
routed pclk setup was -21.0 ps from ``g_lane[1].u_fifo.read_pointer[1]``
to ``u_stall.g_lane[1].fill[6]``, and the route stage's hold round touched
14,503 cells (12,167 on release 1.2). The shift-mode ECO then failed: it
found -73.5 ps of shift-mode hold on 693 endpoints, the worst at
``egress_data[246]`` with the outputs' 60 ps margin, placed 3,302 hold
buffers for 542 endpoints and found no more room in the rows, and its detailed route ended after
seven rounds with 3,887 violations, all within x = 300 to 320 um and
y = 222 to 235 um: the north end of the spine, around the 512 egress
registers. Those registers and the stall and flush registers stand in a
region of the spine 20 um tall. In the routed database 456 egress
registers stood in the spine between y = 200 and 230 um, with 201 hold
buffers and 326 other repair buffers from earlier stages, and in the
10 um under the region cells took 18 to 26% of the area, where release
1.2 had 1 to 2% under its own.

Second build: the region reaches 30 um down from the core's north edge.
The placed pclk slack fell to -39.8 ps, on the stamp's 16-bit step counter
(``u_stamp.step_high[2]`` to ``u_stamp.step_high[15]``, 15 gates on short
wires): the placement stage's setup repair began at -852 ps at the input of
``u_stall.stall`` and stopped after its first steps, and the repair after
the clock tree closed the counter (+1.9 ps). ``make check-place`` fails on
that miss unless it is listed, and ``signoff/pending`` lists it. The global
route met pclk within 1.2 ps (-1.2 ps, no overflow), the detailed route
was clean in its first call, the routed pclk setup was +3.0 ps and the hold
round touched 4,890 cells. We did not trace why the routed ``u_stall``
paths gained. The shift-mode ECO found -88.2 ps on 1,570 endpoints,
added, moved or resized 10,906 cells, left none short (+3.5 ps) and
routed clean; the functional ECO ended at setup +6.1 ps and hold +2.7 ps on
pclk, 0 DRC, 0 antenna nets.

Bumps. The top's bump array had one row for each full 40 um of the die's
height, which gave the die of 238.41 um five rows, the lowest 39.2 um from
the south edge. The sign-off's IR check then read 2.41% on VSS (limit 2%)
at ``g_lane[3].u_fifo.g_column[7].u_sram.u_macro`` and 1.89% on VDD, the
SRAMs along the south edge being the densest load. Six rows fit with every
pad inside the die (9.2 um from the edges), and with the array counted that
way, which gives release 1.2's die the same 15 x 6 array, it read 1.65% on
VSS and 1.50% on VDD.

Own checks on the second build's final views, both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Attempt 7
   * - Flat functional setup, slow corner
     - +6.6 ps
     - +6.3 ps (a probe input of lane 1)
   * - Flat functional hold, fast corner
     - +9.7 ps
     - +9.7 ps
   * - Flat shift-mode hold, slow / fast corner
     - +23.3 / +5.4 ps
     - +15.6 / +3.8 ps (``probe_data[1269]`` into lane 1)
   * - Top pclk setup / hold, the flow's timing at both corners
     - +2.7 / +17.7 ps
     - +6.1 / +2.7 ps
   * - Lane utilization, routed
     - 68.9%
     - 68.9% (the same lane)
   * - Top utilization, placed / routed
     - 30.9% / 40.7%
     - 32.9% / 42.8%
   * - Static IR drop, top, VDD / VSS
     - 1.50% / 1.68%
     - 1.50% / 1.65%
   * - Die (um2)
     - 147,491
     - 144,705

Every other own check passed (insertion, skew, SLVT, clock slew, divider
clocks and phase), as did ``check-route``, ``check-final``,
``check-floorplan`` and the early sign-off of the placed top. The flow of
50139f5 carries the attempt, and its whole sign-off is in
``runs/top_signoff.rst``.

Smallest outline
----------------

No outline at 2.5:1 under the requirements' layers and SRAMs reaches the
goal of 124,600 um2, whatever the wires, by the equation of the run record
Outline for a 2.5:1 die. Four lanes at 60% take 4 x 24,296 um2. Beside
them the top needs about 57 um of width (its margins, the four plain
channels and the 31 um spine), and with the SRAMs in a band under the
lanes at least 43.4 um of height: the margins, the 5.4 um north strip and
35.8 um of SRAMs and halos, with no row for a wire. At 2.5:1 the smallest
die that has both is 576 x 231 um, or 132,800 um2, with lanes of
129.8 x 187.2 um. With egress pins on every M5 and M7 track, which would
narrow the spine to 16.4 um with its halos, it is 129,600 um2. The SRAMs in columns
instead cost width: seven columns of five in the spine (their 10.5 um each
with halos) and a strip of rows for lanes 0 and 3's 512-bit write words
across lanes 1 and 2 (23 um at the band's track use) give about 135,000
um2, and four columns in each lane pair's channel about 142,300 um2. These
figures come from the equation alone; no layout was made of them.

What is open
------------

Attempt 7 lowered the die to 144,705 um2 (606.96 x 238.41 um, -1.9%
against release 1.2's 147,491) and is the flow's outline since 50139f5.
The die-area goal (144,705 against 124,600 um2) and the top's starting
utilization (32.9% placed against 62%; 42.8% routed) stay listed in
``signoff/pending``. The goal lies below the smallest outline that the
requirements' layers, SRAMs and lane utilization allow (129,600 um2 with
no rows for wires), so it follows from the starting utilizations alone.
A band lower than 54.2 um overflowed at global route (attempt 6, 51.9 um,
overflow 72), and the attempts that cut the crossing count (1 to 5) did
not lower the worst cut below 784 nets. The reshaped lanes of attempt 6
would give no smaller die with this band (144,795 um2). The halves RTL of
attempt 3 was not run through synthesis checks, equivalence or timing
beyond its placement.

The whole sign-off of the flow at 4fa2e5d failed the top's electrical
check on one scan-enable net, which the top's ECO mends since 8d0ce44;
the sign-off of 8d0ce44 (release 1.3) is OPEN on the die-area goal alone
(``runs/top_signoff.rst``, ninth run). Its own checks miss flat shift-mode
hold at the fast corner by 2.4 ps at five probe inputs of lane 1
(``runs/flat_closure.rst``), listed in ``signoff/pending``.
