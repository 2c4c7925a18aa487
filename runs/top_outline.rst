Top outline: three attempts at a lower band
============================================

Runs: the top's flow at this commit (``make place-top``, ``make
band-route-top``, ``make final-top``) and two trial builds of it, one per
attempt, each on the lane of 5f25b7b and a band of 58.8 um. The trial
builds used copies of the flow under ``BUILD_ROOT``; attempt 3 also used
its own RTL on a side branch, which was not merged.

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

What is open
------------

The die-area goal (147,491 against 124,600 um2) and the top's starting
utilization (30.8% against 62%) stay listed in ``signoff/pending``, after
three attempts. A lower band needs the read data, the write data and the
half multiplexers of each column kept at its SRAM without crowding its pins,
for example by a region per column with room left for the pins' wires; that
was not tried. The halves RTL was not run through synthesis checks,
equivalence or timing beyond this placement.
