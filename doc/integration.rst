Holzminden-PCC integration
==========================

Holzminden-PCC is placed in the chip as one hard block, ``pcc``, with its
four lanes (``pcc_lane``) and 32 SRAMs inside it. It takes the probe bus of
one quadrant of the emulation array on its north edge, sends compressed
words to the trace controller on the same edge, and takes its ring, scan
and reset pins on the west edge. Everything the chip needs from it is
built by ``make handoff`` into ``build/handoff/``.

The figures below come from the hand-off run of release 1.0 (``make
handoff`` after ``make signoff`` in a clean checkout of 9d675ff, recorded in
runs/release.rst) unless another run is named. Release 1.1 (200e0ef)
changed the top's last ECO on one path, from ``probe_valid`` to
``u_stamp.accepted``. Release 1.3 (8d0ce44) lowered the band along the
south edge and with it the die. Release 1.5 has the lanes of 26 queue
words (137.592 x 176.580 um) and the die of 606.96 x 238.41 um again;
the outline, the pin table's heading and the grid below are from the
hand-off run of release 1.5, recorded in the same file. Release 1.6 keeps
that lane, outline and grid and lays the top out again from its clock
tree on; the port slacks below are from its hand-off run, recorded in the
same file. Sizes and pin
positions should be taken from ``pins/pcc_outline.txt`` and
``pins/pcc_pins.txt`` of the latest hand-off, which the target writes from
the final DEF, and not from this document.

Outline and orientation
-----------------------

The block is a rectangle of about 2.5:1 with its long side north. It must
be placed in R0, because both the array and the trace controller abut the
north edge and the probe pins follow the array's column order from west to
east. In the hand-off run the outline file read:

.. code-block:: text

   die 0.000 0.000 606.960 238.410 (606.96 x 238.41, 2.55:1)
   lane0 g_lane\[0\].u_lane R0 6.912 55.296 144.504 231.876
   lane1 g_lane\[1\].u_lane R0 150.336 55.296 287.928 231.876
   lane2 g_lane\[2\].u_lane R0 319.104 55.296 456.696 231.876
   lane3 g_lane\[3\].u_lane R0 462.528 55.296 600.120 231.876
   srams 32 within 7.488 1.128 599.560 34.728
   spine 287.928 to 319.104 (31.176 wide)
   north strip 231.876 to 238.410 (6.534 high)
   band 0.000 to 55.296 (55.296 high, SRAM tops at 34.728)

The four lanes stand in a row under the north edge, lanes 0 and 1 west of
the spine and lanes 2 and 3 east of it. The SRAMs and the FIFO logic fill
the band along the south edge. The block's origin is its south-west
corner.

Pins
----

Every signal pin is on the north or the west edge. There are no pins on
the south or east edge, and the supply pins are the M9 straps (see Power).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Contents, in order
   * - north
     - 4,616
     - M5, M7
     - ``probe_data`` of lanes 0 and 1, the spine, ``probe_data`` of lanes
       2 and 3
   * - west
     - 154
     - M4, M6
     - scan pins and ``sclk``, then the resets, ``rclk`` and ``ring_in``,
       then ``ring_out``, from south to north

The spine holds, from west to east, ``egress_data[0:255]``,
``probe_valid``, ``stall``, ``egress_phase``, ``pclk``, ``egress_valid``,
``egress_lane[0:1]``, ``egress_ready`` and ``egress_data[256:511]``. Each
of lane ``i``'s probe pins stands straight above the lane's own pin, so
``probe_data[1024*i]`` is the westmost pin of its lane and
``probe_data[1024*i+1023]`` the eastmost. The pin shapes are 0.024 x 0.084 um
on M5, 0.032 x 0.070 um on M7, 0.084 x 0.024 um on M4 and 0.070 x 0.032 um
on M6, each touching the die edge.

``pins/pcc_pins.txt`` lists every pin in the order of the block's pin-order
file, that is ``probe_data`` in the array's column order and
``egress_data`` in the controller's bit order. Each row gives the index,
the pin, its direction, edge, region, layer and the centre of its shape in
um. The comment lines at the top give the die and, for each line of the
pin-order file, its edge, pin count, layers and span along the edge:

.. code-block:: text

   #   north lane0   1024  M5,M7      8.076 to   143.340  probe_data[0] .. probe_data[1023]
   #   north spine    520  M5,M7    289.020 to   318.012  egress_data[0] .. egress_data[511]
   #   west  band      83  M4,M6     35.856 to    45.708  scan_in[0] .. scan_en
       1  probe_data[0]      input  north lane0  M5        8.076   238.368

The hand-off fails if any pin is missing, unplanned, on another edge or
layer than planned, or out of order along its edge. The lane's own table,
``pins/pcc_lane_pins.txt``, is checked the same way.

North edge
~~~~~~~~~~

The array and the trace controller both abut the north edge
(Holzminden-PCC plan, section Floorplan). The probe bus enters over the
lanes, and ``probe_valid``, ``pclk``, ``stall``, ``egress_phase`` and the
egress pins enter at the spine. The pins reach at most 0.084 um into the
block, and nothing of the chip may be placed or routed over the block (see
Layers and keep-outs), so the abutting blocks meet the pins at the edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Notes
   * - ``pclk``
     - north pin, spine
     - 666.6
     - probe side and stall; must run while ``prst_n`` is asserted
   * - ``pclk2``
     - divided by 2 from ``pclk`` at the top and in each lane
     - 1,333.2
     - inside the block only
   * - ``pclk4``
     - divided by 4 from ``pclk`` at the top
     - 2,666.4
     - egress
   * - ``rclk``
     - west pin
     - 4,000
     - ring, asynchronous to the pclk family; must run while ``rrst_n``
       is asserted
   * - ``sclk``
     - west pin
     - 10,000
     - shift mode only

The dividers run from ``pclk`` and are phased by the pclk-family reset:
all six leave reset on the same pclk edge, and pclk4 rises on the first
pclk edge after release. The constraints define a generated clock on each
divider flop, which the hand-off lists in ``divider/generated_clocks.txt``
as the timer reads them, the top's two and then the lane's:

.. code-block:: text

   create_generated_clock -name pclk2 -source [get_ports {pclk}] -divide_by 2 [get_pins {u_clk.divider_n[0]$_DFF_P_/QN}]
   create_generated_clock -name pclk4 -source [get_ports {pclk}] -divide_by 4 [get_pins {u_clk.divider_n[1]$_DFF_P_/QN}]
   create_generated_clock -name pclk2 -source [get_ports {pclk}] -divide_by 2 [get_pins {u_clk.divided_clock_n$_DFF_P_/QN}]

Shift mode stops ``pclk``, so it has no generated clock. The divider phase
check simulates the RTL from six random start states with 12 resets each,
and every release was in phase (``divider/phase.txt``).

The egress is timed on pclk4, which the chip does not see. A receiver on
``pclk`` finds the edges at which the egress changes by ``egress_phase``,
which is high in the pclk cycle before each pclk4 rising edge
(Holzminden-PCC interface, section Clocks). pclk4 rises with the pclk edge
that ends such a cycle, so the egress budgets below count from that pclk
edge.

Modes
-----

Two modes are timed. In ``func``, ``scan_mode``, ``scan_en`` and ``sclk``
are 0. In ``shift``, ``scan_mode`` and ``scan_en`` are 1, ``pclk`` and
``rclk`` are 0, and ``sclk`` clocks every register through a clock select
at each clock root and after each divider. There are 40 scan chains,
``scan_in[k]`` to ``scan_out[k]``: 0 to 7 at the top and ``8 + 8*i`` to
``15 + 8*i`` in lane ``i``.

Neither the plan nor the interface document gives a sequence for entering
and leaving shift mode. The clock selects are plain multiplexers on
``scan_mode`` (``rtl/pcc_clock_mux.sv``), so we change ``scan_mode`` only
while ``pclk``, ``rclk`` and ``sclk`` are all held low, as the case
analysis of both modes holds them:

1. Stop ``pclk`` and ``rclk`` low, and hold ``sclk`` low.
2. Raise ``scan_mode`` and then ``scan_en``, and shift with ``sclk``.
3. To leave, stop ``sclk`` low, drop ``scan_en`` and ``scan_mode``, start
   ``pclk`` and ``rclk``, and apply both resets (below). The registers and
   the dividers then hold whatever the shift left in them, and only
   ``prst_n`` puts the dividers back in phase.

Resets
------

Both resets are asynchronous, active low and synchronized inside the
block, and every register behind them is reset synchronously, so each
reset acts only while its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock that must run
     - After release
   * - ``prst_n``
     - 32 pclk cycles
     - ``pclk``
     - ``stall`` falls no earlier than 8 pclk cycles later, once every
       lane runs, on the 22nd pclk edge with no traffic
   * - ``rrst_n``
     - 8 rclk cycles
     - ``rclk``
     - ``ring_in_ready`` rises on the 4th rclk edge

Edges are counted from the first edge of the reset's clock that samples the
reset input high, which is edge 1.

Neither reset needs the other, and either can be applied alone. After
power-up both are applied, and software writes every lane select before
the first apply, since the shadow selects are not reset. Samples are
accepted from the first cycle in which ``stall`` is low. The constraints
bound each reset pin to its synchronizer's first stage within one pclk
period. What each reset clears and the outputs while in reset are in
Holzminden-PCC interface, section Resets.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's own port
registers, so it is the time outside the block, and every minimum delay is
0. The budgets are set in Holzminden-PCC timing constraints, section Top
port budgets. The slack is the worst of each bus in the hand-off run, in
the functional mode at the slow corner, at the top (the lanes by their
timing views) and across both levels flat, from the hand-off run of
release 1.6. Every budget is met at the top and flat. In shift mode, flat
timing meets hold at the fast corner with no margin on ``probe_valid``
into ``u_stamp.accepted`` (0.0 ps), against the mean sclk arrival over
both levels; the top's sign-off, which counts the shift-mode budgets from
the top's own registers, gives that path more. The top's registers take
sclk 22 ps after the lanes' mean in shift mode at the fast corner, so a
chip that times shift mode flat should keep ``probe_valid``'s hold as
these views give it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
     - Slack, top (ps)
     - Slack, flat (ps)
   * - ``probe_data``, ``probe_valid`` in
     - pclk
     - 300
     - +9.6, +8.6
     - +10.1, +9.0
   * - ``stall``, ``egress_phase`` out
     - pclk
     - 365
     - +93.5, +107.1
     - met
   * - ``egress_ready`` in
     - pclk4
     - 1,070
     - +995.0
     - met
   * - ``egress_valid``, ``egress_data``, ``egress_lane`` out
     - pclk4
     - 1,070
     - +1,168.2, +1,092.6, +1,144.0
     - met
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready`` in
     - rclk
     - 2,000
     - +747.4, +1,163.8, +413.2
     - met
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data`` out
     - rclk
     - 2,000
     - +1,472.0, +752.9, +291.1
     - met

Flat, the output budgets count from the mean pclk arrival over both levels'
registers, which the lanes set, so the two pclk outputs keep less margin
there than at the top alone. In shift mode every data pin is given 4,000 ps
outside the block against ``sclk``.

The Liberty views carry these ports as arcs from the clock pins, with the
clock insertion inside the block, so the chip can time against them
directly. The SDC copies in ``sdc/`` source ``common.sdc``, which in turn
sources the sign-off installation's own SDC procedures for the budgets'
reference registers. Those are not handed off, so the SDC in
``sdc/written/``, which the router wrote back with each budget tied to its
reference register pin, reads without them. It was written at the slow
corner, whose reference registers can differ from the fast corner's.

Stall
-----

``stall`` is high at the pin within 4 pclk cycles of the FIFO write that
crosses a lane's threshold. The array is expected to sample it on the next
pclk edge and to send no valid sample from the second edge on. The block
still accepts every sample that arrives while ``stall`` is high, and the
threshold leaves room for them and for one flush and one apply of each lane
(Holzminden-PCC plan, section Stall threshold). The bench measured 1 pclk
cycle against the limit of 4 (``make bench``, ``test=stall``). The rules are
in Holzminden-PCC interface, section Probe interface and stall.

Egress and ring
---------------

The egress is a valid/ready interface on pclk4: a word moves in a pclk4
cycle in which ``egress_valid`` and ``egress_ready`` are both 1, and the
word holds while ``egress_ready`` is 0. The ring carries 32-bit frames
(``ring_in_data`` with ``ring_in_valid`` and ``ring_in_ready``, and
``ring_out_data`` with ``ring_out_valid`` and ``ring_out_ready``) through
five registered valid/ready nodes on rclk, the top's and one in each lane. Both
are specified in Holzminden-PCC interface, sections Egress and
Configuration ring.

Power
-----

The block is fed from an area array of micro-bumps at 40 um pitch with
20 um pads, VDD and VSS in a checkerboard, 15 columns by 6 rows centred on
the die, 45 bumps a net. ``power/pcc_bumps.txt`` lists each pad's net and
centre, from the pad at (23.48, 19.205) um in the south-west to the one at
(583.48, 219.205) um (release 1.3). The sign-off's IR drop check is fed under the same
pads.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M9
     - 4 um, VDD and VSS alternately 5 um apart, north to south under the
       bumps; these are the supply pins in the LEF
   * - M8
     - 1.6 um, a pair every 8 um, east to west, one pair inside the north
       strip above the lanes
   * - M7
     - 0.544 um, a pair every 10.8 um over each lane, down to the lanes'
       M6 supply pins
   * - M5
     - 0.312 um, a pair every 1.92 um over the SRAMs, and 0.12 um, a pair
       every 5.4 um elsewhere, down to the SRAMs and the cell rails

The whole sign-off of the top measured 352.7 mW at the workload (fourteenth
whole run, release 1.6), about 0.50 A at 0.7 V. The grid is sized for about 0.7 A
(Holzminden-PCC plan, section Power and IR drop). The static drop limit
is 3% per rail from the pads to the cells, judged at the typical corner:
1.0% inside a lane and 2.0% at the top. In release 1.6 the lane's
thirteenth whole run read 0.32% (VDD) and 0.24% (VSS), and the top's
fourteenth 1.68% (VDD) and 1.82% (VSS), both at SRAMs in the band, as in
release 1.5; one M8
pair of the grid lies inside the north strip above the lanes, so the
strip's cells reach both rails through it. The drop in the
package and in the chip's distribution up to the pads is not in these
figures.

Layers and keep-outs
--------------------

The top routes signals on M2 to M7 and keeps M8 and M9 for its grid. The
top's LEF blocks M1 to M9 over the whole outline, so the chip may place
nothing inside the block and route nothing over it, on any layer. Signals
connect only at the edge pins (M4 to M7) and supply only at the M9 straps.

Hand-off
--------

``make handoff`` builds the final stages of both levels and then every view
below, and fails if a view is missing, empty or cut short. A build whose
final stages are already done is handed off with ``make handoff
HANDOFF_STAGES=``, and each view has a target of its own.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/``
     - Target
   * - GDS, the top's with the lanes merged
     - ``gds/pcc.gds``, ``gds/pcc_lane.gds``
     - ``handoff-gds``
   * - LEF
     - ``lef/pcc.lef``, ``lef/pcc_lane.lef``
     - ``handoff-lef``
   * - Liberty, functional; the top at the slow and fast corners, the lane
       also at the typical corner and in shift mode
     - ``lib/pcc_{slow,fast}.lib``, ``lib/pcc_lane_*.lib``
     - ``handoff-lib``
   * - Netlists, logic only and with every cell and its supply
     - ``verilog/pcc.v``, ``verilog/pcc.pg.v``, and the lane's
     - ``handoff-netlists``
   * - SPEF, one for every corner
     - ``spef/pcc.spef``, ``spef/pcc_lane.spef``
     - ``handoff-spef``
   * - SDC of both modes
     - ``sdc/<level>.<mode>.sdc`` with ``common.sdc``, ``sdc/written/``
     - ``handoff-sdc``
   * - Pin tables and outline
     - ``pins/pcc_pins.txt``, ``pins/pcc_lane_pins.txt``,
       ``pins/pcc_outline.txt``
     - ``handoff-pins``
   * - Bumps
     - ``power/pcc_bumps.txt``
     - ``handoff-bumps``
   * - Timing per level, mode and corner: slack by clock and group, worst
       paths, port budgets
     - ``timing/<level>/<mode>_<corner>.*``
     - ``handoff-timing``
   * - Flat timing across both levels
     - ``timing/flat/*``
     - ``handoff-flat``
   * - Divider phase and generated clocks
     - ``divider/*.txt``
     - ``handoff-divider``

``MANIFEST.txt`` gives the size and sha256 of every view.

What is not covered
-------------------

- The SRAM has a typical-only Liberty view and no GDS. Every timing figure
  through it rests on a 10% derate of that view, its power on that view's
  figure plus 4 mW, and the top's GDS holds it as its LEF geometry only.
- The kit has one set of extraction rules, so the SPEF is the same at
  every corner.
- The top's Liberty is functional only, and its writer leaves out the
  exceptions given with ``-through`` or ``-to`` (the multicycles through
  the lanes' pclk2 pins and the scan outputs' bound), so it can be tighter
  than the block on those paths.
- Flat timing in release 1.6 passes in both modes at both corners, with
  0.0 ps of shift-mode hold at the fast corner at ``u_stamp.accepted``
  (runs/own_checks.rst). In release 1.5 it missed shift-mode hold at the
  fast corner by 18.7 ps there and by up to 4.4 ps at 107 probe inputs of
  lane 3. It passes in both modes at both corners in release 1.2; in release 1.3 it misses shift-mode hold at the
  fast corner by 2.4 ps at five probe inputs of lane 1, against a
  reference register that a small change of the top moved
  (runs/flat_closure.rst); in release 1.1 it missed shift-mode hold at the
  fast corner by 32.9 ps at the lanes' probe inputs (runs/flat_closure.rst).
- The top's sign-off times shift mode through the lanes' functional views,
  which give sclk no arcs, so in that run the paths between the top's pins
  and a lane's pins in shift mode are held only by the lane's own budgets
  (5,000 ps for setup, 40 ps after the lane's mean arrival for hold at the
  probe inputs). The top's flow times them with the lane's shift-mode views
  at both corners, and flat timing checks them. Chip-level timing of shift
  mode should read the lanes flat, as the hand-off's flat sessions do, or by
  their shift-mode views.
- The hand-off target runs no DRC or LVS. The sign-off runs of releases
  1.0, 1.1, 1.2, 1.3, 1.5 and 1.6 passed both at both levels (release
  1.6's lane by its thirteenth run, on the same files as release 1.5's).
