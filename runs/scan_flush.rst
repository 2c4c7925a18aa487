Scan flush of both levels
=========================

Runs: ``make place-lane final-lane place-top`` and then ``make scan-flush
scan-flush-cases`` on an export of 4ebd2fb, in a build root of their own
(``BUILD_ROOT=build/scan/export``, two threads).

Netlists
--------

The lane was simulated on its final netlist (``final.v``, after routing and
the ECO stage), with 90,920 cells besides taps, fill and decaps. The top had
no routed stage then, so its netlist was written from the placed layout
(``4_place.odb``), with 34,720 cells besides taps. The top's run takes the
lane's final netlist for each of its four lanes and the project's model of
the SRAM, about 398,000 cells in all. Cell timing was off, so the run checks
the chains' connections and the scan path through every flop, not their
timing.

Every flop starts unknown, so each chain's length is read as the cycle at
which its ``scan_out`` first shows a known bit. The check then compares every
later bit with the chain's own pattern, delayed by that length.

Results
-------

Every chain gave its pattern back, with no mismatch, after exactly its
stitched count of flops. The lane's chains are as follows.

.. list-table::
   :header-rows: 1

   * - Lane chain
     - Length
     - Parity
     - Inverters on the path
     - Result
   * - 0
     - 2,852
     - upright
     - 42
     - PASS
   * - 1
     - 2,852
     - upright
     - 70
     - PASS
   * - 2
     - 2,852
     - upright
     - 4
     - PASS
   * - 3
     - 2,852
     - upright
     - 10
     - PASS
   * - 4
     - 2,852
     - upright
     - 0
     - PASS
   * - 5
     - 2,852
     - upright
     - 12
     - PASS
   * - 6
     - 2,852
     - upright
     - 4
     - PASS
   * - 7
     - 2,853
     - inverted
     - 16
     - PASS

The inverters on each path come to an even count, so the parity follows
the flop count alone, since every SDFH stage inverts.
At the top, chains 0 to 6 have 820 flops each and chain 7 has 821
(inverted), with no inverters on their paths. Chains 8 to 39 pass through
the lanes (chain ``8 + 8 * lane + n`` is lane chain ``n``) and show exactly
the lane's lengths and parities above, with no top flops added. All 40
passed. Both levels had every scan flop on exactly one chain, apart from
the dividers (one in each lane and two at the top), whose scan inputs take
their own D.

::

   pcc_lane: build/scan/export/pcc_lane/final.v, 5757 shift cycles
   chain stitched traced length parity inverters mismatches  result
       7     2853   2853   2853      1        16          0  PASS
   pcc_lane: 8 passed, 0 failed
   pcc: build/scan/export/pcc/4_place.v, 5789 shift cycles
      39     2853   2853   2853      1        16          0  PASS
   pcc: 40 passed, 0 failed

Bad cases
---------

Each case breaks a copy of the same netlists, and the check must fail on
exactly the chains that the case names and see each fault in the shifted
bits. All five failed as expected.

.. list-table::
   :header-rows: 1

   * - Case
     - What the check reported
   * - ``lane_swap_within``: two flops of chain 0 trade scan inputs
     - chain 0 length 1,952 for 2,852 stitched, 900 flops on no chain
   * - ``lane_cut``: chain 5 open at position 1,500
     - ``scan_out[5]`` never leaves X, 1,352 flops on no chain
   * - ``lane_swap_across``: chains 2 and 3 trade tails, both 2,852 long
     - 12 mismatches on each, from the walking one on
   * - ``top_swap_across``: top chains 3 and 4 trade tails, both 820 long
     - 1,044 mismatches on each, from the walking one on
   * - a dump cut short after 99 cycles
     - no end line, the simulation stopped early

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels from synthesis to the lane's final views and the top's placement
     - 519 s
   * - ``scan-flush``, both levels
     - 25 s (simulation 3 s for the lane, 5 s for the top)
   * - ``scan-flush-cases``, with the lane's flush again
     - 86 s

Not checked
-----------

Only the shift was simulated, so capture through the functional logic and
the scan enable's switch between shift and capture are untested. The run is
without cell timing, so hold on the scan paths is left to static timing in
the shift constraints. The top was checked here on its placed netlist. A
final netlist of the top, from before its ECO stage, passed later with the
own checks at 33d9ef4 (``runs/own_checks.rst``). ``make ci`` runs
``scan-flush`` and ``scan-flush-cases`` after the flow of both levels to
GDS.
