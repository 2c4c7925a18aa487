Lane, clock trees and routing
=============================

Run: a234f3a, ``make route-lane`` (the clock tree stage from e90aaeb, whose
tree script is the same), at ``GROUPS`` = 31, from the final placement.
Stage times were 46 s for the trees and their repair, 13 s for the global
route and 56 s for the detailed route with its hold round and fill.

Clock trees
-----------

The first tree put every register at 620 to 650 ps from the pclk pin, far
over what the lane can take of the 650 ps allowed through both levels. Two
things caused it. The placer had pulled the clock selects and the divider
to the west edge, beside the scan and reset pins, so pclk ran 95 um from its
pin in the middle of the north edge before reaching them, and pclk2 started
from there. And because pclk2's registers sit behind the divider's clock to
output delay, a clock select and (for the queue's 13,312 flops) a clock gate,
the tree builder pads every pclk register to match them. That padding is
what the budget asks for (60 ps between pclk and pclk2), so the only way to
a shorter pclk tree is a shorter pclk2 tree.

We fixed it in three steps, each kept in the next run:

#. The clock tree script moves pclk's select, the divider, its toggle gate
   and pclk2's select under the pin before the tree is built.
#. The divider is now clocked some 350 ps ahead of every other pclk
   register, so its run flop, whose output reaches the divider's D input in
   one cycle, goes with it (run 2 missed setup there by 103 ps). The tree is
   built of SLVT buffers.
#. The divider becomes an SDFHx4 in SLVT, which cut its clock to output
   delay and the buffer after it.

Insertion and skew are the late arrival at the scan flops' clock pins, with
the divider and the clock gates left out. Slacks are in ps at the slow
corner on placement estimates.

.. list-table::
   :header-rows: 1

   * - Tree run
     - pclk insertion (ps)
     - pclk2 insertion (ps)
     - pclk and pclk2 skew (ps)
     - Setup WNS
     - Hold WNS
   * - 1, LVT, roots where placed
     - up to 639
     - 633 to 650
     - not kept
     - -5.6
     - -66.0
   * - 2, roots under the pin
     - 618 to 624
     - 617 to 630
     - 13.0
     - -103.4
     - +0.8
   * - 3, run flop along, SLVT tree
     - 512 to 521
     - 515 to 531
     - 19.1
     - -2.7
     - -46.1
   * - 4, SLVT SDFHx4 divider
     - 442 to 449
     - 441 to 458
     - 16.5
     - -0.5
     - -32.4

Runs 1 and 2 came from working copies before 957991a, and run 3 from
957991a itself. rclk's tree is 233 to 237 ps. The final tree has 1,462
buffers, and the repair behind it added 3,378 cells net, with 3,422 hold
buffers among them.

Global route
------------

Signals route on M2 to M6 and clocks on M4 to M6. The global route has no
overflow, and the router's own measure puts 1.0% of the lane above what
detailed routing can fill (6.4% in the trial route of the placement), with
the tightest spot at (26.2, 168.7) um among the probe input registers
under the north edge. The
picture (`pcc_lane_congestion.png <pcc_lane_congestion.png>`_) is drawn from
the router's guides, tracks used over tracks available at each 0.57 um
gcell, blue for empty and red for full. It ignores the power straps, so it
reads lower than the router (worst gcell 102%, mean 34%). The crossbar fills
the north third, the packer and the compaction network the middle, and only
the row of probe registers along the north edge is full.

Detailed route
--------------

The detailed route ends with no violations and no antenna violations, on
874,566 um of wire. Timing on the extracted wires (the platform's rules)
still missed hold by 32.7 ps at probe inputs whose port drives the register
directly, which hold repair had left alone. The route stage therefore repairs
hold once more on the extracted wires, buffers the last three such inputs by
hand at their D pins, and routes again incrementally (158 cells added, moved
or resized). A first version of the round aimed 5 ps past hold and touched
832 cells for the same slacks. From ``build/pcc_lane/7_route_worst_paths.txt``::

   clock    slack_ps  cells  start -> end
   pclk         -2.2      4  probe_data[900] -> probe_nets[900]$_DFF_P_/D
   pclk         -0.6      1  probe_data[826] -> probe_nets[826]$_DFF_P_/D
   pclk         -0.5      2  probe_data[746] -> probe_nets[746]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree (estimates)
     - Global route (estimates)
     - Routed, before hold round
     - Routed, final
   * - pclk insertion (ps)
     - 442 to 449
     - 463 to 480
     - 443 to 457
     - 443 to 457
   * - pclk2 insertion (ps)
     - 441 to 458
     - 454 to 475
     - 436 to 453
     - 436 to 453
   * - pclk and pclk2 skew (ps)
     - 16.5
     - 26.2
     - 21.8
     - 21.9
   * - rclk insertion (ps)
     - 233 to 237
     - 244 to 248
     - 224 to 228
     - 224 to 228
   * - pclk setup WNS / TNS
     - -0.5 / -1.3
     - -10.2 / -181.4
     - -2.0 / -2.0
     - -2.2 / -3.4
   * - pclk2 setup WNS
     - +25.9
     - +24.4
     - +22.3
     - +2.8
   * - rclk setup WNS
     - +1,225.6
     - +1,211.7
     - +1,225.6
     - +1,225.2
   * - Hold WNS / TNS (pclk)
     - -32.4 / -111.0
     - -35.8 / -132.7
     - -32.7 / -142.0
     - -0.9 / -1.0
   * - Hold WNS (pclk2, rclk)
     - +20.8, +62.6
     - +18.5, +52.4
     - +19.0, +33.9
     - +24.0, +34.0

The routed lane has 86,826 cells (without taps, fill and decaps) on
15,410.6 um2, 65.2% of the core, and 5.6% of its cells are SLVT.

The divider on the scan chain
-----------------------------

The chains as stitched take the divider flops as chain elements, so pclk2's
root net (the divider's QN) also drives the run flop's scan input. The tree
builder leaves that net alone and hangs no buffer on it. Because the divider
is clocked at the tree's root and the run flop at a leaf, the scan input
misses hold by about 330 ps, and hold repair fills the branch with a chain of
BUFx4 cells on the clock net (11 after the tree, 16 after the hold round).
In shift mode sclk takes the same tree, so the chain is needed there too.
We propose to keep both divider flops off the chains. They are clocked
apart from every other register by design, so any neighbour on a chain meets
that skew, and pclk2's root should drive nothing but its clock select and
the toggle gate.

Open
----

* Four probe inputs miss setup by up to 2.2 ps and one misses hold by
  0.9 ps. Their window is narrow because the input budget counts from the
  mean clock arrival, and 5% of the 450 ps insertion either way comes off
  both ends.
* The hold round resized the buffer that ``prst_n`` shares among its loads
  from BUFx3 in SLVT to BUFx2 in RVT, for hold at the other loads, and so
  took the pclk2 reset register's setup slack from 22.3 to 2.8 ps.
* The lane's 457 ps leaves the top about 190 ps of the 650 ps pclk budget.
  The next step down is a larger clock gate on the queue's branches.
* The figures are the flow's own, on OpenROAD's extraction. Sign-off's
  timing, clock and layout checks have not been run on the routed lane.
