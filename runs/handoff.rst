Hand-off views
==============

Run: ``make handoff HANDOFF_STAGES=`` at 4eaa769, on the routed build of
c4f9f66's flow (the top of the fourth whole sign-off run, around the lane
of the lane's fifth), with four router threads. ``HANDOFF_STAGES=`` leaves
out the final stages, whose databases were already built, so the run only
wrote the views. It took 203 s from an empty hand-off folder and wrote 88
views, 817.7 MB in all (``build/handoff/MANIFEST.txt`` holds each view's
size and sha256). By the files' times, the four flat timing sessions took
about 110 s of that, the eight level sessions 34 s, the divider checks
20 s, the top's LEF and Liberty 18 s and the pin tables 13 s.

Every view passed the view check and both pin tables passed the pin-order
check::

   pin table: 1669 pins of pcc_lane (34 east, 1059 north, 520 south, 56 west) written to build/handoff/pins/pcc_lane_pins.txt
   pin order: PASS, every pin on its planned edge and layer, in the order of flow/pcc_lane/pins.txt
   pin table: 4770 pins of pcc (4616 north, 154 west) written to build/handoff/pins/pcc_pins.txt
   pin order: PASS, every pin on its planned edge and layer, in the order of flow/pcc/pins.txt
   divider phase: 6 seeds, every release in phase
   divider clocks: PASS
   handoff views: PASS, 88 views, 817.7 MB, manifest build/handoff/MANIFEST.txt

``make handoff-cases`` showed both checks failing on their bad cases (16 of
16 as expected): pins out of order, on the wrong layer or edge, missing or
unplanned, an unreadable DEF, and views that are missing, empty or cut
short.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size (MB)
     - Source
   * - GDS
     - ``gds/pcc_lane.gds``, ``gds/pcc.gds``
     - 162.9, 252.9
     - copied from the final stages; the top's holds the lane's
   * - LEF
     - ``lef/pcc_lane.lef``, ``lef/pcc.lef``
     - 0.27, 0.77
     - the lane's copied, the top's written from its final database
   * - Liberty, lane
     - ``lib/pcc_lane_{slow,typical,fast,shift_slow}.lib``
     - 4.4 to 4.6 each
     - copied from the lane's abstract stage
   * - Liberty, top, functional
     - ``lib/pcc_slow.lib``, ``lib/pcc_fast.lib``
     - 13.0 each
     - one session a corner
   * - Netlists
     - ``verilog/pcc_lane.v``, ``verilog/pcc.v``; ``*.pg.v``
     - 13.6, 7.2; 22.2, 17.7
     - logic only; every cell with its supply
   * - SPEF
     - ``spef/pcc_lane.spef``, ``spef/pcc.spef``
     - 176.2, 90.0
     - copied; one extraction serves every corner
   * - SDC
     - ``sdc/*.sdc``, ``sdc/written/*.sdc``
     - 0.002 to 0.006; 0.7 to 2.4
     - as sign-off reads them; as the slow sessions wrote them back
   * - Pins, outline, bumps
     - ``pins/*``, ``power/pcc_bumps.txt``
     - 0.47 in all
     - from the final DEFs and the grid script
   * - Timing
     - ``timing/<level>/<mode>_<corner>.*``, ``timing/flat/*``
     - 23.0 in all
     - eight level sessions, and the four flat sessions of the own checks
   * - Divider
     - ``divider/*.txt``
     - 0.007
     - ``make own-divider-phase`` and ``make own-divider-clocks``

The kit has one set of extraction rules with a single model, so there is
no corner to extract apart and one SPEF a level stands for the slow and the
fast corner alike, as in the flow.

Timing
------

Worst slack by capturing clock, in ps, from each level's own session on its
final database and SPEF. In shift mode the clock-gating checks that the
router's timer infers at the clock selects are left out, as the shift-mode
ECO leaves them out; the group report (``.groups``) keeps them at about
-5 ns.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - lane, func
     - +3.7 (pclk2), +5.1 (pclk)
     - +11.4 (pclk)
     - +103.5 (pclk)
     - +9.3 (pclk2)
   * - lane, shift
     - +3,939.4
     - -6.4, 3 endpoints
     - +4,293.2
     - -5.8, 37 endpoints
   * - top, func
     - +9.9 (pclk)
     - +37.3 (pclk4)
     - +149.3 (pclk)
     - +4.4 (pclk)
   * - top, shift
     - +4,651.4
     - +37.3
     - +5,185.6
     - +7.0

The lane's shift-mode hold misses are the endpoints that the flow's ECO
leaves on paths kept for functional setup (see The top's sclk
distribution and the shift-mode ECO at both levels); the
lane's fifth whole sign-off run met shift-mode hold on the same layout.

The port tables give each bus's worst slack against its budget. At the top,
in the functional mode at the slow corner::

   egress_phase     output    1 pclk           21.6     165.1  u_clk.egress_phase$_DFF_P_/QN -> egress_phase
   probe_data       input  4096 pclk            9.9      59.2  probe_data[1338] -> g_lane[1].u_lane/probe_data[314]
   stall            output    1 pclk           44.8     150.2  u_stall.stall$_DFF_P_/QN -> stall

Flat timing across both levels (the own check's sessions) misses
functional setup at two outputs at the slow corner, because there the
output budgets count from the mean pclk arrival over both levels'
registers::

   setup pclk -26.1 u_clk.egress_phase$_DFF_P_/QN egress_phase
   setup pclk -2.9 u_stall.stall$_DFF_P_/QN stall

and shift-mode hold by up to 43.6 ps (slow) and 48.0 ps (fast) at
``egress_data[154]`` and lane 0's probe inputs, besides the inferred
clock-gating checks near -5 ns. Functional hold is
met at both corners (+9.3 ps at the fast one). The pending list still
gives the flat figures of 5f25b7b's views (-19.5 ps at ``stall``, -11.7 ps
at ``egress_phase``); these are the figures on c4f9f66's.

What was not done
-----------------

- ``make handoff`` with its final stages was not run, since they were
  built already; ``make -n handoff`` shows it calling ``abstract-lane`` and
  ``final-top`` first.
- The top's Liberty is written from the functional mode only. Its writer
  leaves out exceptions given with ``-through`` or ``-to`` (the
  multicycles through the lanes' pclk2 pins and the scan outputs' bound),
  so the view can be tighter than the top on those paths.
- The SRAM (``fakeregfile_128x64``) has a typical-only Liberty and no GDS:
  the top's GDS holds it as its LEF geometry, and every timing figure
  through it rests on the 10% derate.
- No DRC or LVS was run on the handed-off GDS by this target; the top's
  fourth whole sign-off run passed both on the layout that c4f9f66's flow
  builds.
- The flat design has no port table of its own; its worst-path lists
  (``timing/flat/*.worst``) show the ports among the worst paths.
