Lane, final placement
=====================

Run: e50cdd1, ``make place-lane abstract-lane trial-route-lane``, at
``GROUPS`` = 31.

Synthesis gave 71,774 cells (22,818 flops, 26 clock gates, 3.5% SLVT). The
floorplan swapped the flops for scan flops (14,172 um2 of cells) and derived
a core of 135.43 x 174.42 um, 646 rows of 2,508 sites, from the top's 2.5:1
die (see `outline.rst <outline.rst>`_). The ring inputs stay on the west
edge with the scan, reset and clock pins, and the ring outputs are on the
east edge. Signals route on M2 to M6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - Cells (without taps)
     - 81,855
   * - Cell area, utilization
     - 14,912.5 um2, 63.1% of 23,622.0 um2
   * - Lane die
     - 137.59 x 176.58 um (core 135.43 x 174.42 um)
   * - pclk WNS / TNS
     - +54.3 / 0 ps
   * - pclk2 WNS / TNS
     - +96.4 / 0 ps
   * - rclk WNS / TNS
     - +1,241.2 / 0 ps
   * - Worst hold (ideal clocks)
     - -9.6 ps
   * - Trial global route
     - no overflow
   * - SLVT share
     - 3.7%

Worst paths
-----------

::

   clock    slack_ps  cells  start -> end
   pclk         54.3     10  u_cfg.select_active[63]$_SDFFE_PP1P_/QN -> u_xbar.g_slot[9].block_pick[6][6]$_DFF_P_/D
   pclk         64.9      7  probe_nets[874]$_DFF_P_/QN -> u_xbar.g_slot[5].block_pick[6][2]$_DFF_P_/D
   pclk2        96.4     22  u_packer.g_part[1].part[0]$_DFF_P_/QN -> u_compact.compact_data[271]$_DFF_P_/D

The pclk paths are the crossbar's first stage: the static group select from
the ring node's active registers steers a 16:1 pick across the lane. The
pclk2 paths run from the packer's prefix sums through the compaction shift
network, 19 to 22 cells deep. Both meet with margin before the clock tree.

Views
-----

The abstract stage wrote the LEF and Liberty at the slow, typical and fast
corners, each in its own session and from the constraints without driving
cells (build/pcc_lane/pcc_lane_slow.lib, _typical.lib, _fast.lib). The top
places against the slow view. As a check of the corners, the first index of
``fifo_valid``'s rise delay reads 58.7, 41.4 and 31.5 ps.

Open
----

The 826 hold misses at placement are mostly the probe input registers, whose
minimum input delay is zero; they wait for hold repair after the clock tree.
The trial route shows 6.4% of the lane, around the crossbar, above what
detailed routing can fill, and detailed routing has not been run. Early
sign-off passes (see the top-level table).
