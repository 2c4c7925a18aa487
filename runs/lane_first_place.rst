Lane's first placement
======================

Run: ef73f3d, ``make place-lane``, on the first synthesized lane at
``GROUPS`` = 32, with a scratch SDC (the clocks and uncertainties only)
before the committed constraints existed.

What we ran
-----------

The floorplan swapped every flop for its scan twin, set the width from the
north pins and the height from 60% utilization. The 1,059 north pins
alternate between M5 and M3, one every 0.216 um on each layer, so the die
came out 114.48 um wide, and the 15,124 um2 of cells then needed a core of
112.32 x 225.45 um. Placement was timing driven, the eight chains were
stitched by location, and setup was repaired.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core area
     - 25,322.5 um2
   * - Cell area after repair
     - 15,859.3 um2 (63.0%)
   * - pclk, pclk2 worst slack
     - +57 ps, +36 ps
   * - Worst hold slack (ideal clocks)
     - -7.3 ps, at a probe input register

The whole placement took 23 s of wall time on 8 threads, so every later
change was tried at full size.

What it decided
---------------

The lane fits at 60% and meets setup comfortably before the clock tree, so
the north pin count, not the logic, set its shape. The resulting 114 x 227 um
lane gave a top die of 1.73:1 against the specification's 2.5:1, which the
outline change in `outline.rst <outline.rst>`_ later corrected. The hold
misses at the probe registers come from the zero minimum input delay and
are left to the hold repair after the clock tree.

Not kept: the rclk slack and the full timing report of this run, whose log
was overwritten by later runs.
