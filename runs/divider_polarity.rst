Divider polarity
================

Runs: early sign-off of both levels on the synthesized netlists before
9686005, and ``make place-lane abstract-lane place-top`` at ae1b8b5 after it.

Cause
-----

The constraints define pclk2 and pclk4 at the divider flops and then check
that no register sees a divided clock inverted, since such a register would
be timed half a pclk cycle off and the port budgets would lose their
reference registers. Early sign-off stopped in the constraints of both
levels:

::

   require_upright: pclk2 reaches 19460 registers inverted; the divider flop's
   output pin must reach the clock select without an inversion
   SIGNOFF FAIL lane: failed: sdc, constrained, exceptions

and the same at the top with 105 registers. ASAP7's flops drive only QN, so a
divider that stored the clock itself reached its clock select through an
inverter.

Fix
---

The divider registers now hold the complement of the divided clock, so the
QN pin carries the clock upright into the clock select (9686005). The
divider phase check follows the new register names and still passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Top
   * - before 9686005, early sign-off
     - FAIL, 19,460 registers inverted
     - FAIL, 105 registers inverted
   * - ae1b8b5, placement
     - constraints read, pclk2 +136.8 ps
     - constraints read, pclk2 +444.7 ps
   * - e50cdd1 (lane) and f1b4103 (top), early sign-off
     - PARTIAL (sdc, constrained, exceptions and placement pass)
     - PARTIAL (the same four pass)

Only the early checks have judged the constraints so far: the whole
sign-off, with the clock tree's latencies, has not been run.
