Sizing parameter from the first synthesis
=========================================

The first synthesis of the lane at ``GROUPS`` = 32 gave 76,430 cells, 6%
over the planned 72,000. The output queue (29 words of 512 bits at 32) and
the crossbar dominate, and both shrink with ``GROUPS``, so we synthesized
the lane again at 31 and 30 with only the package's ``GROUPS`` changed
(``make synth-lane`` on copies of the tree at 9e8bf4e plus the working RTL
of that hour, 4 threads).

.. list-table::
   :header-rows: 1

   * - ``GROUPS``
     - Queue words
     - Cells
     - Flops
     - Cell area (um2)
   * - 30
     - 22
     - 68,307
     - 20,548
     - 11,616
   * - 31
     - 26
     - 71,934
     - 22,784
     - 12,517
   * - 32
     - 29
     - 76,430
     - 24,641
     - 13,371

31 is nearest 72,000, so the package now sets ``GROUPS`` = 31 (8928635). The
testbench passed all its runs at 31 before the change was made. After the
later RTL changes the lane synthesizes to 71,774 cells at 31 (``make ci`` at
22dd0ce).

The top, with the lane as a black box and the SRAMs as macros, synthesized
to 15,145 cells at 32 and 15,089 at 31 (2,705 um2), against the planned
34,000. Nothing was added to reach that size: the top holds the FIFO
control, prefetch, merger, stall, step counter, ring and clocking, and its
estimate was high. The small top is what leaves the top's utilization far
below 62% (see `the band record <top_band.rst>`_).
