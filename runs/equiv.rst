Equivalence of the last netlists with the RTL
=============================================

``make equiv`` proves the last netlist of each level equal to the RTL with
the equivalence checker (``equiv-lane`` and ``equiv-top`` run one level
each). The reference is the RTL read flat, with the scan outputs taken off,
and the netlist is a copy with the same ports taken off, because the RTL
ties them where the netlist has its chains. scan_en is held at 0, pclk, rclk
and sclk all count as clocks, and scan_mode stays free. The SRAMs and, at
the top, the four lanes are compared at their pins. Registers need not pair
one to one with the RTL's, and every power-up state of the netlist has to act
as one of the RTL's. Tap, fill and decap cells are left out, since they have
no logic. Only an exit status of 0 passes. No answer within the budget of
1800 s is a failure, as is a refused netlist or a run that could not start.

A level's last netlist is ``final.v`` of the final stage, which CI now
builds at both levels. A level without one gets a netlist written from its
last layout database (``7_route.odb`` of the lane, ``4_place.odb`` of the
top), as the top did in the runs below. The make variables
``EQUIV_NETLIST_lane`` and ``EQUIV_NETLIST_top``, or ``EQUIV_LAYOUT_lane``
and ``EQUIV_LAYOUT_top`` for a database, choose others. Each run leaves
``result.txt`` in ``<level>/equiv`` of the build root, with the netlist, its
hash, the commit, the time and the verdict.

No answer on the laid-out lane
------------------------------

The first runs took the synthesis netlists and the placed top, and all
passed: the lane's synthesis netlist in 8 s, the placed top in 69 s. The
routed lane then ended with no answer after 854 s, and so did the placed
lane and the lane after its clock trees, after some 900 s each. The checker
found no relation between the lane's registers and the RTL's, and a
simulation of its guessed pairs showed them apart with no port showing it.
The floorplan's netlist can't be checked, since its scan inputs are still
open until the chains are stitched.

Synthesis can write the design at its inner stages, from the RTL as read to
the mapped cells, with the fate of every register. We let it write these
beside its reports and give them to the checker as hints. The netlist stays
the same byte for byte (checked on the lane). With them the placed lane
proved in 27 s, and the routed lane in 30 s. The top gains too, from 69 s to
5 s.

Runs
----

All runs are in the build root ``build/equiv`` with two threads. The commit
is the one checked out; the working tree also held flow changes that were
not yet committed at the time, so a layout may not rebuild exactly from it.
Times are the whole check in seconds, reference and job included.

.. list-table::
   :header-rows: 1

   * - Commit
     - Netlist (sha256, first 16)
     - Stages as hints
     - Time (s)
     - Exit
     - Result
   * - 8902160
     - top, from the main build's ``4_place.odb`` (28f73538100261eb)
     - no
     - 69
     - 0
     - equivalent, 36 macros at their pins
   * - cb3e5fc
     - lane, ``7_route.odb`` (63f8e8651e1f7f2f)
     - no
     - 854
     - 2
     - no answer
   * - 1b4e47e
     - lane, ``4_place.odb`` (dfa461827362cf8f)
     - no
     - 916
     - 2
     - no answer
   * - 1b4e47e
     - lane, ``5_cts.odb`` (4a1a0c2d175e533f)
     - no
     - 919
     - 2
     - no answer
   * - 0de2324
     - lane, ``7_route.odb`` (777b6061e65b6dcf)
     - yes
     - 30
     - 0
     - equivalent
   * - c90d6f6
     - lane, the same with one AND2 made an OR2
     - yes
     - 164
     - 1
     - different at ``queue_count[3]``, as expected
   * - b9699a6
     - lane, ``final.v`` (7d2ab122b53e655a)
     - yes
     - 31
     - 0
     - equivalent
   * - b9699a6
     - top, ``4_place.odb`` (cad454bc04ff1903)
     - yes
     - 5
     - 0
     - equivalent, 36 macros at their pins
   * - c0a0a5a
     - lane, ``final.v`` with one AND2 made an OR2
     - yes
     - 133
     - 1
     - different at ``queue_count[3]``, as expected

The placed lane with hints (27 s of checking, equivalent) was run by hand on
the job that ``equiv-lane`` had written for ``4_place.odb``, before the
stages were part of the target.

Bad input
---------

``make equiv-cases`` takes the level's last netlist, changes one gate as a
file in ``tests/cases/equiv`` says, and passes only if the checker reports a
difference (exit 1). The case turns the first ``AND2x2_ASAP7_75t_R`` of the
lane into an ``OR2x2_ASAP7_75t_R``, and the difference showed at the
``queue_count[3]`` output in the sixth cycle. The runs with no answer above
show the other side: each failed its target.

Open points
-----------

The guard against pulses on clocks and resets is off, because the lane and
the top have several clocks, so glitches and clock crossings are not
checked. The runs in this record took the top at placement only. A final
netlist of the top, from before its ECO stage, passed later with the own
checks at 33d9ef4 (``runs/own_checks.rst``). ``make ci`` runs ``equiv`` and
``equiv-cases`` after the flow of both levels to GDS.
