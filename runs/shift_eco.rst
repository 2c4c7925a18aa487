Shift-mode hold ECO on the routed lane
======================================

Run: ``make abstract-lane`` with the flow of 906faaf (the lane's stages are
the same in the later commits of that day), four router threads. Figures
are the router's own timer on its own extraction, at the slow and fast
corners together; no whole sign-off has judged this lane yet.

Why
---

The lane's third whole sign-off (lane of 55cb98a) missed shift-mode hold
by -58.5 ps (slow), -49.3 ps (typical) and -47.7 ps (fast) on 16, 300 and
675 endpoints. At the fast corner most of them are functional D pins
between registers on different clock selects (``u_window`` held and later
values into ``item_value``, ``u_cfg.shadow`` into ``select_active``), plus
scan inputs into the first scan flops' SI pins. The flow repaired hold in
the functional mode only.

What the stage does
-------------------

1. ``flow/critical_endpoints.tcl`` times the routed lane in the functional
   mode and lists every endpoint under 100 ps of setup at either corner
   with the pins of its worst path (2,825 endpoints in this run).
2. ``flow/shift_eco.tcl`` reads the shift-mode SDC, keeps every net on
   those paths from the repair, pads the other hold misses with a 5 ps
   margin, legalizes only the new cells and routes them incrementally.
3. The functional ECO (``flow/pcc_lane/eco.tcl``) then mends the
   functional misses on the result.

Three faults were found and mended on the way, each from the paths it
printed:

- The router's timer infers a clock-gating check where a clock select
  takes sclk beside a divider's output; it misses by about 5 ns, and hand
  padding in the first trial put four buffers on the pclk2 root, which
  moved pclk2's insertion by 108 ps and cost 91.6 ps of functional setup.
  The shift-mode ECO now drops the inferred checks (the sign-off's timer
  infers none); the shift balance keeps them, since without them the
  divider's data path reaches the registers' clock pins and stands in
  their arrival figures.
- The routed sessions read the constraints before the wires, so the port
  budgets took as reference a register nearest the mean arrival without
  wires; in shift mode that register sat 210 ps before the mean. The
  wires are now read first.
- Keeping only the nets at the critical endpoints was not enough: hold
  repair padded the probe inputs upstream, and functional setup fell to
  -81.0 ps before the functional ECO. The whole worst path of each kept
  endpoint is now kept.

Result (lane of 906faaf)
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (7_route)
     - After the shift-mode ECO
     - After the functional ECO (8_eco)
   * - shift-mode hold, worst
     - -56.3 ps, 1,752 endpoints
     - -25.2 ps, 1,026 endpoints (1,025 on kept paths)
     - not timed
   * - functional setup pclk / pclk2
     - +23.6 / +30.4 ps
     - -32.8 ps (worst of all clocks)
     - +11.0 / +5.7 ps
   * - functional hold pclk / pclk2
     - +10.5 / +8.8 ps
     - +9.3 ps (worst)
     - +10.5 / +9.3 ps
   * - cells added, moved or resized
     -
     - 3,894
     - 1,362
   * - router DRC
     - 0
     - 0
     - 0

Open: the shift-mode misses that remain lie on functional paths under
100 ps of setup, so padding them costs functional setup; the cause is
that the clock selects' trees drift apart at the fast corner after the
shift balance, which is made at the slow one. The top's flow has no such
stage: in a trial build of the top at 906faaf the same pass took the top's
functional setup from +0.2 ps to -277.6 ps on pclk before the functional
ECO, and it is left out until that is understood.
