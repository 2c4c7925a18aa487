Band height of the top
======================

Runs: 50ec7c8 and bbd0120, ``make place-top band-route-top``, on the
synthesized top with the lane's abstract (114.5 x 227.6 um at the time).

Cause
-----

Over the lanes the top has only vertical M7, and over the SRAMs only M6
runs east to west, so every net between east and west runs in the band
under the lanes. The plan counted one 512-bit read word and about 150 other
nets across each cut, and the first floorplan sized the band for those 662
nets, 48.1 um high. The placed top then put up to 900 nets across its worst
cut against 714 tracks, and the trial global route overflowed:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              770149        124462           16.16%             2 /  0 / 131
   M4              760087        194568           25.60%             2 /  0 / 222
   M6              694175        241433           34.78%             1 /  0 / 261
   Total          6496610       1116734           17.19%             5 /  1 / 615

The merger and the lanes' west-edge pins draw more wires east and west than
the plan assumed.

Fix
---

The floorplan now sizes the band for 900 crossing nets, which gives 58.8 um.
The SRAMs stand upside down so that their read data leave at the top of the
macro, beside the cell rows, and the M5 to M8 via stacks of the grid keep to
four cut rows so that they no longer close M6 under every M8 strap. A strip
of rows above the lanes carries the lanes' north-edge nets.

.. list-table::
   :header-rows: 1

   * - Band
     - Worst cut (nets / tracks)
     - Trial route overflow
     - Starting utilization
   * - 48.1 um, 662 nets (50ec7c8)
     - about 900 / 714
     - 615
     - 38.6%
   * - 58.8 um, 900 nets (bbd0120)
     - 903 / 952
     - 3
     - 30.7%

The taller band costs top utilization, which stays below the
specification's 62% and is listed in signoff/pending. The trial route is a
global route only: detailed routing of the band has not been run.
