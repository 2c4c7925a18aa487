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
Balancing the lanes at the fast corner as well, and a shorter path from
that select to its tree, are the two causes left to work on; neither was
tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - c4f9f66
     - this flow
   * - func, slow, setup
     - -26.1 (``egress_phase``), -2.9 (``stall``)
     - +0.7 (``stall``)
   * - func, fast, hold
     - +10.5
     - +9.1
   * - shift, slow, hold
     - -5,187.2 (gating checks); -43.6 otherwise
     - +5.9
   * - shift, fast, hold
     - -5,108.4 (gating checks); -48.0 otherwise
     - -33.0 at lane 2's probe inputs, 3,014 endpoints (-32.9, 3,003 on the views of 200e0ef)

The figures of this flow are from ``make own-flat-timing`` on the main
build of the commit that adds this record.
