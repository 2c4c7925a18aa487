Runs
====

Each row is a run that decided something, with the record that tells its
cause and fix. Every run is at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks and placement parasitics, scan flops and the RTL's clock gates in
place, and the functional constraints with their 5% derates and clock
uncertainties. Slacks are WNS / TNS in ps, and hold is the worst hold slack
over all clocks. Overflow is the total of a trial global route where one
was run. The routed lane differs in that its clocks are propagated through
the built trees, its slacks come from the flow's own extraction, its DRC
count is the router's and its area is taken after routing.
Area is otherwise the standard-cell area after placement, and utilization follows the
project's metric (cells over the core for the lane, cells and SRAMs over the
core less lanes and plain channels for the top). Every top figure rests on
the lane's abstract and on the SRAMs' typical-only view, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, target
     - Level, stage
     - pclk
     - pclk2
     - pclk4
     - rclk
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Util.
   * - `Lane's first placement <lane_first_place.rst>`_
     - ef73f3d, place-lane
     - lane, placed
     - +57 / 0
     - +36 / 0
     - n/a
     - not kept
     - -7.3
     - not run
     - n/a
     - 15,859
     - 63.0%
   * - `Band for 662 nets <top_band.rst>`_
     - 50ec7c8, place-top and band route
     - top, trial route
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 615
     - n/a
     - not kept
     - 38.6% at start
   * - `Band for 900 nets <top_band.rst>`_
     - bbd0120, place-top and band route
     - top, trial route
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 3
     - n/a
     - not kept
     - 30.7% at start
   * - `Divider polarity <divider_polarity.rst>`_
     - 222d3fa and earlier, early sign-off
     - both, constraints
     - stopped
     - stopped
     - stopped
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Reset net of the top <top_reset_net.rst>`_
     - ae1b8b5, place-top
     - top, placed
     - -441.8 / -13,185.5
     - +444.7 / 0
     - +443.4 / 0
     - +328.3 / 0
     - not kept
     - not run
     - n/a
     - 4,859.0
     - 34.9%
   * - `Reset net of the top <top_reset_net.rst>`_
     - 57e4505, place-top
     - top, placed
     - -3.4 / -3.4
     - +431.2 / 0
     - +430.8 / 0
     - +275.9 / 0
     - not kept
     - not run
     - n/a
     - 4,860.2
     - 34.9%
   * - `Outline for 2.5:1 <outline.rst>`_, before
     - 57e4505, place-lane
     - lane, placed
     - +33.5 / 0
     - +136.8 / 0
     - n/a
     - +1,243.5 / 0
     - not kept
     - not run
     - n/a
     - 15,894.0
     - 63.0%
   * - `Outline for 2.5:1 <outline.rst>`_, after
     - 116e31e, place-lane
     - lane, placed
     - +39.4 / 0
     - +138.7 / 0
     - n/a
     - +1,253.9 / 0
     - not kept
     - not run
     - n/a
     - 15,881.8
     - 63.0%
   * - `Outline for 2.5:1 <outline.rst>`_, after
     - 116e31e, place-top
     - top, placed
     - +76.1 / 0
     - +425.8 / 0
     - +385.9 / 0
     - +407.6 / 0
     - not kept
     - not run
     - n/a
     - 4,878.2
     - 30.4%
   * - `Lane, final placement <lane_final_place.rst>`_
     - e50cdd1, place-lane and trial-route-lane
     - lane, placed
     - +54.3 / 0
     - +96.4 / 0
     - n/a
     - +1,241.2 / 0
     - -9.6
     - 0
     - n/a
     - 14,912.5
     - 63.1%
   * - `Lane, clock trees and routing <lane_route.rst>`_
     - a234f3a, route-lane
     - lane, routed
     - -2.2 / -3.4
     - +2.8 / 0
     - n/a
     - +1,225.2 / 0
     - -0.9
     - 0
     - 0
     - 15,410.6
     - 65.2%
   * - `Top, final placement <top_final_place.rst>`_
     - e50cdd1, place-top and band-route-top
     - top, placed
     - +50.0 / 0
     - +375.6 / 0
     - +385.4 / 0
     - +178.5 / 0
     - -7.5
     - 4
     - n/a
     - 4,936.3
     - 31.4%
   * - `Lane, both corners, ECO and GDS <lane_signoff.rst>`_
     - 55cb98a, final-lane (flow's timing over both corners)
     - lane, routed
     - +23.6 / 0
     - +30.4 / 0
     - n/a
     - +1,144.9 / 0
     - +8.8
     - 0
     - 0
     - 16,078
     - 68.5%
   * - `Top, clock trees, routing, ECO and GDS <top_route.rst>`_
     - 55cb98a, final-top (flow's timing over both corners)
     - top, routed
     - +11.9 / 0
     - +221.0 / 0
     - +173.5 / 0
     - +255.8 / 0
     - +2.2
     - 0
     - 0
     - n/a
     - 38.2%
   * - `Lane, sclk balance and shift-mode ECO <sclk_tree.rst>`_
     - 5f25b7b, final-lane (flow's timing over both corners)
     - lane, routed
     - +5.1 / 0
     - +3.7 / 0
     - n/a
     - +1,145.3 / 0
     - +9.3
     - 0
     - 0
     - 16,436.8 (sign-off, fifth run)
     - 69.6%
   * - `Top, sclk distribution and shift-mode ECO <sclk_tree.rst>`_
     - 5f25b7b, final-top (flow's timing over both corners)
     - top, routed
     - +7.5 / 0
     - +172.1 / 0
     - +184.1 / 0
     - +165.8 / 0
     - +2.4
     - 0
     - 0
     - n/a
     - 38.7%
   * - `Top outline, attempts 1 to 3 at a lower band <top_outline.rst>`_
     - 42f1886 and trial builds, place-top, band-route-top
     - top, placed
     - +69.6 / 0 (free)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 (free), 77 (anchored), 6 (halves)
     - 212 and 371 left (anchored)
     - 4,699.0 (free)
     - 30.8% (free)
   * - `Top outline, attempt 4, read path regions with pair registers <top_outline.rst>`_
     - 7f44c6b trial build, place-top, band-route-top
     - top, placed
     - +50.4 / 0
     - +325.3 / 0
     - +412.8 / 0
     - +265.0 / 0
     - +30.1
     - 330
     - n/a
     - 4,915.1
     - 31.3%
   * - `Top outline, attempt 5, read path regions without pair registers <top_outline.rst>`_
     - 7f44c6b trial build, place-top, band-route-top
     - top, placed
     - +49.6 / 0
     - +274.8 / 0
     - +285.8 / 0
     - +387.0 / 0
     - +21.6
     - 593
     - n/a
     - 4,879.5
     - 31.3%
   * - `Top outline, attempt 6, band of 54.2 um on the lane of 7f44c6b <top_outline.rst>`_
     - 7f44c6b trial build, place-top, band-route-top
     - top, placed
     - +51.0 / 0
     - +409.0 / 0
     - +422.3 / 0
     - +293.7 / 0
     - +30.1
     - 10
     - n/a
     - 4,667.0
     - 32.8%
   * - `Top outline, attempt 6, band of 54.2 um, lanes reshaped <top_outline.rst>`_
     - 7f44c6b trial build, place-top, band-route-top, route-top
     - top, placed; routed with the lanes' grid halo
     - +68.9 / 0
     - +254.4 / 0
     - +441.4 / 0
     - +322.8 / 0
     - +30.6
     - 11
     - 131, then 0
     - 4,666.8
     - 33.0%
   * - `Top outline, attempt 7, band of 54.2 um on the lane of 7f44c6b, first build <top_outline.rst>`_
     - 50139f5 without its taller output region and bump rows, trial build, final-top
     - top, routed; the shift-mode ECO stopped
     - -21.0 / -58.6
     - +278.6 / 0
     - +277.6 / 0
     - +225.9 / 0
     - +0.2
     - 0
     - 29, then 0; 3,887 left in the shift-mode ECO
     - 4,677.2
     - 32.9%
   * - `Top outline, attempt 7, band of 54.2 um on the lane of 7f44c6b, second build <top_outline.rst>`_
     - 50139f5, trial build, final-top (flow's timing over both corners)
     - top, routed
     - +6.1 / 0
     - +111.5 / 0
     - +220.0 / 0
     - +230.0 / 0
     - +2.7
     - 0
     - 0
     - 4,681.9
     - 32.9% placed, 42.8% routed
   * - `Top, flat timing by class <flat_closure.rst>`_
     - 42f1886, final-top (flow's timing over both corners)
     - top, routed
     - +0.1 / 0
     - +223.2 / 0
     - +198.1 / 0
     - +228.5 / 0
     - +12.7
     - 0
     - 0
     - n/a
     - 38.3%
   * - `Top, kept path's hold buffers SLVT <top_signoff.rst>`_ (sixth run)
     - 200e0ef, final-top (flow's timing over both corners)
     - top, routed
     - +0.1 / 0
     - +223.2 / 0
     - +198.1 / 0
     - +228.5 / 0
     - +12.7
     - 0
     - 0
     - n/a
     - 38.3%

   * - `Top and lane, flat shift-mode hold closed <flat_closure.rst>`_ (release 1.2)
     - 7f44c6b, final-top (flow's timing over both corners)
     - top, routed
     - +2.7 / 0
     - +203.3 / 0
     - +259.1 / 0
     - +207.2 / 0
     - +14.9
     - 0
     - 0
     - n/a
     - 40.7%
   * - `Top, attempt 7 in the flow, scan enable's slew repaired <top_signoff.rst>`_ (release 1.3)
     - 8d0ce44, final-top in ``make signoff`` (flow's timing over both corners)
     - top, routed
     - +6.1 / 0
     - +111.5 / 0
     - +220.0 / 0
     - +230.0 / 0
     - +2.7
     - 0
     - 0
     - n/a
     - 32.9% placed, 42.8% routed
   * - `Lane with the 27-word queue, kept shift-mode misses padded <shift_eco.rst>`_ (release 1.4)
     - 4b6d1a0, final-lane (flow's timing over both corners)
     - lane, routed
     - +26.9 / 0
     - +36.5 / 0
     - n/a
     - +1,122.2 / 0
     - +8.8
     - 0
     - 0
     - n/a
     - 64.1% placed, 69.2% routed
   * - `Top, lanes 40 ps ahead of its sclk <shift_eco.rst>`_ (release 1.4)
     - 4b6d1a0, final-top (flow's timing over both corners)
     - top, routed
     - -3.4 / -7.1
     - +204.6 / 0
     - +240.3 / 0
     - +186.0 / 0
     - +11.7
     - 0
     - 0
     - n/a
     - 32.8% placed, 42.7% routed
   * - `Lane with the 26-word queue <lane_signoff.rst>`_ (release 1.5)
     - bb4f56b, final-lane (flow's timing over both corners)
     - lane, routed
     - +14.7 / 0
     - +39.5 / 0
     - n/a
     - +1,154.7 / 0
     - +9.7
     - 0
     - 0
     - n/a
     - 63.8% placed, 68.9% routed
   * - `Top with a strap of each net over the strip, a buffer beside each
       select <shift_eco.rst>`_ (release 1.5)
     - b0a64a5, final-top (flow's timing over both corners)
     - top, routed
     - +5.3 / 0
     - +236.7 / 0
     - +171.4 / 0
     - +172.5 / 0
     - +8.6
     - 0
     - 0
     - n/a
     - 33.1% placed, 42.4% routed
   * - `Top, lanes 34 ps ahead of its sclk, the latest lane at the fast
       corner trimmed <shift_eco.rst>`_ (release 1.6)
     - 637d3ca, final-top (flow's timing over both corners)
     - top, routed
     - +8.6 / 0
     - +198.3 / 0
     - +171.5 / 0
     - +291.3 / 0
     - +8.6
     - 0
     - 0
     - n/a
     - 33.1% placed, 42.5% routed

The 55cb98a routed rows come from one ``make final-top`` at 55cb98a (the
lane first), and the 5f25b7b rows from one at 5f25b7b, timed by the flow on
its own extraction at the slow and fast corners together, with clocks
propagated; hold there is the worst over both corners. The pictures are
`pcc_lane_route.png <pcc_lane_route.png>`_ and `pcc_route.png
<pcc_route.png>`_, the lane of releases 1.5 and 1.6 and the top of
release 1.6, whose sign-off runs are in `lane_signoff.rst
<lane_signoff.rst>`_, thirteenth run, and `top_signoff.rst
<top_signoff.rst>`_, fourteenth run. The release 1.5 and 1.6 rows come
from the final stages of the builds that those runs judged. The
release 1.4 rows come from trial builds of 671c089 and 5084ada whose stage
inputs were that release's (``runs/shift_eco.rst``). The lane's area is the sign-off's
cell area of its third whole run, and the utilizations are the own check's
on the final DEFs. Whole sign-off runs, IR drop, the equivalence proofs,
the scan flush, the own checks and the mutants have records of their own:
`lane_signoff.rst <lane_signoff.rst>`_, `top_signoff.rst
<top_signoff.rst>`_, `ir.rst <ir.rst>`_, `equiv.rst <equiv.rst>`_,
`scan_flush.rst <scan_flush.rst>`_, `own_checks.rst <own_checks.rst>`_ and
`mutants.rst <mutants.rst>`_, and the hand-off views for chip integration in
`handoff.rst <handoff.rst>`_.

The placements up to 0289423 are at ``GROUPS`` = 32, and those from
8928635 on at 31. The final rows were made by ``make place-lane
abstract-lane place-top band-route-top`` at e50cdd1, and the lane's
overflow by ``make trial-route-lane``. Their pictures are
`pcc_lane_place.png <pcc_lane_place.png>`_ (the lane of release 1.3) and,
for the top, `pcc_place.png <pcc_place.png>`_, which shows the placed
top of releases 1.5 and 1.6 (the same placement), with `pcc_lane_congestion.png
<pcc_lane_congestion.png>`_ for the global route of release 1.5's lane. The scripts and tools that run each step
are listed in tools/README.rst.

The choice of ``GROUPS`` from the first synthesis is recorded in
`groups.rst <groups.rst>`_.
