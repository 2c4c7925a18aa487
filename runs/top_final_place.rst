Top, final placement
====================

Run: e50cdd1, ``make place-top band-route-top``, with the lane's final
abstract and slow view.

The four lanes (137.59 x 176.58 um each) stand in a row under the north
edge, with plain channels of 5.76 to 5.83 um west of lane 0, between lanes 0
and 1 and lanes 2 and 3, and east of lane 3, and a 31.18 um spine between
lanes 1 and 2. The band below them is 58.8 um high for its 900 crossing
nets, and the north strip is 5.4 um. Signals route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - Die, core
     - 606.96 x 243.00 um (2.50:1), core 604.80 x 240.84 um
   * - Cells (without taps), SLVT share
     - 34,684, 1.4%
   * - Cell and SRAM area
     - 4,936.3 um2 and 8,988.7 um2
   * - Utilization
     - 31.4% of 44,369.5 um2 (pending, see below)
   * - pclk WNS / TNS
     - +50.0 / 0 ps
   * - pclk2 WNS / TNS
     - +375.6 / 0 ps
   * - pclk4 WNS / TNS
     - +385.4 / 0 ps
   * - rclk WNS / TNS
     - +178.5 / 0 ps
   * - Worst hold (ideal clocks)
     - -7.5 ps
   * - Band, worst cut
     - 844 nets on 952 tracks (0.89)
   * - Trial global route overflow
     - 4 (M2 1, M4 2, M6 1)

Worst paths
-----------

::

   clock    slack_ps  cells  start -> end
   pclk         50.0     12  u_stamp.stamp_value[0]$_DFF_P_/QN -> g_lane[3].u_lane/stamp_value[0]
   pclk         58.5     13  u_regs.threshold[2]$_DFFE_PP_/QN -> u_stall.lane_ask[1]$_DFF_P_/D
   pclk         63.0     10  u_stamp.lane_flush[3]$_DFF_P_/QN -> g_lane[3].u_lane/probe_flush
   rclk        178.5     40  g_lane[3].u_lane/ring_out_data[7] -> ring_out_data[7]
   pclk2       375.6     21  g_lane[3].u_lane/fifo_valid -> g_lane[3].u_fifo.fifo_ready$_DFF_P_/D
   pclk4       385.4      4  u_rst.reset_pipe[17]$_DFF_P_/QN -> u_rst.reset_read_n$_DFF_P_/D

The timestamp and the lane flushes leave the spine's north end for lane 3,
the farthest lane, about 220 um away in the north strip. The threshold
compare is the crossing from the ring registers under its one-period bound.
Lane 3's ring outputs return along the band to the west edge through 24 to
40 cells, well inside the rclk budget.

Open
----

The utilization is 31.4% against the specification's 62%, because the band
is sized from its wires. It stands in signoff/pending as
floorplan-pcc-utilization, and the floorplan check reports it as OPEN. The
2,290 hold misses at placement are mostly the probe pins into the lanes,
with a minimum input delay of zero, and wait for hold repair after the
clock tree. The picture shows the lanes, the SRAM pairs and the pins: at
800 px the standard cells are smaller than a pixel and are not drawn.
Every figure rests on the lane's abstract and the SRAMs' typical-only view.
