Outline for a 2.5:1 die
=======================

Runs: 57e4505 (before) and 116e31e (after), ``make place-lane abstract-lane
place-top``, and the same at e50cdd1 once ``GROUPS`` went to 31.

Cause
-----

The lane took its width from its north pins (114.5 um) and its height from
60% utilization (227 um). Four such lanes in a row, with the top's channels,
spine, band and north strip, gave a die of 509.0 x 293.2 um, 1.74:1 against
the specification's 2.5:1 with the long side north.

Derivation
----------

Beside the four lanes the top adds about 57 um of width: 2.2 um of margins,
four plain channels of about 5.8 um (west of lane 0, between each pair, and
a new one east of lane 3, where lane 3's ring outputs turn south) and the
31 um spine. Above and below them it adds about 66 um: 2.2 um of margins,
the 58.8 um band that its wire count needs, and the 5.4 um north strip. A
lane die of w x h therefore gives a top die of (4w + 57) x (h + 66), and
2.5:1 asks for w = 0.625 h + 27.3. The lane's margins are 1.08 um, so its
core width is 0.625 times its core height plus 26.4 um, and the core area is
the cell area (scan flops included) over 0.6. For example, at ``GROUPS`` =
31 the floorplan holds 14,172 um2 of cells, so the core needs 23,620 um2:

.. math::

   0.625\,H^2 + 26.4\,H = 23{,}620 \quad\Rightarrow\quad H = 174.4\ \mathrm{um},\ W = 135.4\ \mathrm{um}

which is 646 rows of 2,508 sites. The lane is then 137.6 x 176.6 um and the
top die 607.0 x 243.0 um. The width still gives each of the 1,059 north pins
its two tracks, which need 114.5 um. The lane's floorplan script solves the
same equation from its own cell area, so the outline follows the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 57e4505, before
     - 116e31e, after
     - e50cdd1, 31 groups
   * - Lane die (um)
     - 114.48 x 226.80
     - 141.53 x 183.06
     - 137.59 x 176.58
   * - Top die (um)
     - 509.0 x 293.2
     - 623.0 x 249.5
     - 607.0 x 243.0
   * - Aspect
     - 1.74
     - 2.50
     - 2.50
   * - Lane pclk slack
     - +33.5 ps
     - +39.4 ps
     - +54.3 ps
   * - Top pclk slack
     - -3.4 ps
     - +76.1 ps
     - +50.0 ps
   * - Top utilization
     - 34.9%
     - 30.4%
     - 31.4%

The wider lane also eases the crossbar, whose 2,048 nets between its stages
run across the lane. At 31 groups we placed the lane once more with the old
rule (114.48 x 212.49 um, the floorplan script of 57e4505 on 181c565) and
routed both globally with ``make trial-route-lane``: neither overflows, but
with the old outline 16.2% of the lane was above what detailed routing can
fill, against 6.4% with the new one, and pclk had +35.5 ps against +54.3 ps.

The wider die lowers the top's utilization further below 62%, because the
band's height follows its wires and not its cells. Detailed routing of
either outline has not been run.
