Holzminden-PCC timing constraints
=================================

Each level has one SDC file for each timed mode, in ``constraints/``:
``pcc_lane.func.sdc`` and ``pcc_lane.shift.sdc`` for the lane, ``pcc.func.sdc``
and ``pcc.shift.sdc`` for the top. Each starts by sourcing ``common.sdc``,
which holds the outside drivers and loads, the derates and two small
procedures for the dividers. Times are in ps and loads in fF, the units of
the ASAP7 Liberty files. Sign-off reads them from the project's root, and
synthesis and the layout steps read the functional files.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Mode
     - Level
   * - ``pclk``
     - port ``pclk``
     - 666.6
     - 20
     - 8
     - func
     - both
   * - ``pclk2``
     - output of the pclk2 divider flop, divided by 2 from ``pclk``
     - 1,333.2
     - 40
     - 8
     - func
     - both, one in each lane and one at the top
   * - ``pclk4``
     - output of the top's pclk4 divider flop, divided by 4 from ``pclk``
     - 2,666.4
     - 80
     - 8
     - func
     - top
   * - ``rclk``
     - port ``rclk``
     - 4,000
     - 120
     - 8
     - func
     - both
   * - ``sclk``
     - port ``sclk``
     - 10,000
     - 300
     - 8
     - shift
     - both

The setup uncertainty is 3% of the period, rounded up to the next ps, so
pclk gets 20 ps rather than 19.998. The generated clocks sit on the divider
flops themselves, not on the clock select after them, so their latency
includes the divider's clock-to-output delay. The flops are found by name:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register (glob on the flat netlist name)
     - RTL
   * - lane ``pclk2``
     - ``u_clk.divided_clock*``
     - ``pcc_lane_clk``
   * - top ``pclk2``
     - ``u_clk.divider*[0]*``
     - ``pcc_clk``, bit 0
   * - top ``pclk4``
     - ``u_clk.divider*[1]*``
     - ``pcc_clk``, bit 1

``divider_output`` fails unless exactly one register matches, so a renamed
divider stops the read instead of leaving a clock out. ``require_upright``
then fails if any register sees the divided clock inverted. This matters on
ASAP7, whose scan flip-flops have only an inverting output: a divider register
that holds the clock's own value reaches the clock select through an
inversion, so every pclk2 register would be clocked by the falling edge of
the clock defined at the flop. The timer would then place pclk2 half a pclk
period late against pclk4 and the other dividers, and the port budgets would
find no register to count from. The divider register must therefore hold the
complement of its clock, so that the flop's QN is the clock itself.

All generated clocks rise at time zero with ``pclk``. This is the phase that
the reset pipeline gives them, since every divider leaves reset on the same
pclk edge (plan, Clocks and dividers), and the divider phase check in
simulation shows it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Effect
   * - func
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``sclk`` = 0
     - every clock select passes its functional clock, and every scan flop
       takes its D input
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1, ``pclk`` = 0, ``rclk`` = 0
     - every clock select passes ``sclk``, every scan flop takes its scan
       input, and every clock gate is open

The clocks that a mode stops are held at 0, so that no unclocked clock pin
is left to time. Note that ``prst_n`` and ``rrst_n`` are never held: both
modes time them.

Environment
-----------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded
with 4 fF, in both modes and at both levels. Cells and nets are derated by
5% each way (early 0.95, late 1.05). The register file
``fakeregfile_128x64`` has only a typical view, so its delays are derated by
10% each way and its setup and hold times grow by 10%.

The lane's timing view for the top is written with the Tcl variable
``timing_view`` set to 1, which leaves the driving cells out. The view writer
would otherwise count the clock port's driver into every arc. The top needs
the lane's views at the slow, typical and fast corners, each written in a
session of its own. A lane with one view only is taken as typical-only and
would need the register file's 10% derate too.

Top port budgets
----------------

The budgets are the specification's. Each delay counts from the mean clock
arrival at the port registers (``at_mean_arrival``), and every minimum delay
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``probe_data``, ``probe_valid``
     - pclk
     - 300
     -
   * - ``stall``, ``egress_phase``
     - pclk
     -
     - 365
   * - ``egress_ready``
     - pclk4
     - 1,070
     -
   * - ``egress_valid``, ``egress_data``, ``egress_lane``
     - pclk4
     -
     - 1,070
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - rclk
     - 2,000
     -
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - rclk
     -
     - 2,000

Lane port budgets
-----------------

The lane's ports face the top's registers, the top's pins or a neighbouring
lane. The lane counts its delays from its own mean arrival, while the
register at the other end may be clocked up to 120 ps earlier or later, the
specification's skew between top and partition at crossing flops. Each
budget therefore starts with those 120 ps. For a path between two
registers, what is left of the period after the setup uncertainty and the
skew is split evenly between the two levels:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Derivation (ps)
     - Input or output delay (ps)
   * - ``probe_data``
     - pclk
     - 120 skew + 300 top pin budget + 20 for the top's wire to the lane
     - 440
   * - ``probe_valid``, ``probe_flush``, ``stamp_value``, ``prst_n``
     - pclk
     - 120 + (666.6 - 20 - 120) / 2
     - 383
   * - ``fifo_ready``, and out ``fifo_valid``, ``fifo_data``,
       ``queue_count``, ``queue_overflow``
     - pclk2 (the lane's own)
     - 120 + (1,333.2 - 40 - 120) / 2, rounded up
     - 707
   * - ``ring_*``, ``rrst_n``
     - rclk
     - 120 + (4,000 - 120 - 120) / 2
     - 2,000

So the lane keeps 206 ps from a probe pin to its input register, 263 ps for
the top's pclk signals and 586 ps for every pclk2 port. For example, a FIFO
word leaves a lane register, reaches the lane's south edge within 586 ps and
leaves the top 586 ps to reach the register file's pins. The ring budget
equals the top's, because each ring node both takes and drives its
neighbours through registers (``in_ready`` is registered too).

The minimum delay of every pclk input from the top is 40 ps. The top
delivers its pclk signals and the probe pins' data to a lane no earlier than
40 ps after the lane's mean clock arrival, by clocking its registers at or
after the lanes' and by hold buffers on its side, which its own hold repair
adds against the lane's timing view (see Clock trees in the plan). The lane
needs those 40 ps.
A probe input's path sees the 5% derate on some 440 ps of insertion at both
ends, about 45 ps at the slow corner and 40 ps at the fast one, and its
cells are about 2.4 times as fast at the fast corner. With a minimum of 0,
the delay that fast hold needs (about 57 ps there) is 140 ps at the slow
corner, all that setup leaves, so no buffering meets both.

``prst_n`` and ``rrst_n`` are synchronous at the lane. The top pipelines the
pclk reset and synchronizes the ring reset before they reach a lane.

The same budgets stand as ``[[timing.port]]`` entries in the lane's sign-off
configuration, which holds the SDC to them.

Shift budgets
-------------

At the top, every data port gets 4,000 ps outside the die in shift mode, the
tester's side of the pin with pad and board, which leaves 10,000 - 300 -
4,000 = 5,700 ps for the longest route across the die. A lane port is at
most 1,000 ps of top wiring further on, so every lane port counts 5,000 ps
outside and the lane keeps 4,700 ps. The functional ports get the same
delays against sclk. The tester holds them still while the chains shift, and
timing them keeps every port constrained in this mode too.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, mode
     - Reason
     - Proof or test
   * - ``set_max_delay 666.6 -ignore_clock_latency`` between ``rclk`` and the
       pclk family, each way, with ``set_false_path -hold``
     - both, func
     - Every such path ends in a two-flop synchronizer, in a register that a
       synchronized handshake enables (the apply copy of the shadow selects)
       or in a stall compare that reads a quasi-static setting (threshold and
       release level). One pclk period bounds the skew among the bits of a
       bus, so a reader sees a mixture for one pclk cycle at most.
     - The crossing check of sign-off proves the synchronizer structure of
       each ``[[crossing]]`` entry, and the testbench covers the handshakes
       and the mid-traffic writes.
   * - ``set_max_delay 666.6 -ignore_clock_latency`` from ``prst_n`` and
       ``rrst_n``, with ``set_false_path -hold``
     - top, func
     - Both resets are asynchronous pins that reach only the first stages of
       their synchronizers. One pclk period keeps the first stages of one
       reset within a cycle of each other.
     - The crossing check (scheme ``reset``).
   * - ``set_multicycle_path 2 -setup -start`` and ``1 -hold -start``
       through the lanes' ``fifo_*`` and ``queue_*`` outputs to ``pclk2``;
       ``2 -setup -end`` and ``1 -hold -end`` from ``pclk2`` to the lanes'
       ``fifo_ready``
     - top, func
     - The lane's timing view gives its pclk2 ports against its ``pclk``
       pin, because a generated clock inside the lane does not reach the
       boundary. The timer would check a word that the lane launches on
       pclk2 at 0 and the top writes on pclk2 at 1,333.2 against the pclk
       edge at 666.6. The setup check gets two pclk cycles and the hold check
       stays on the common edge, which is right only because the lanes' and
       the top's pclk2 are in phase.
     - The divider phase check in simulation (``make -f tests/Makefile
       divider-phase``), which shows all six dividers leaving every reset in
       phase from random start states, and flat timing across both levels
       with every divider's generated clock.
   * - ``set_max_delay`` from ``scan_in`` and to ``scan_out``, with
       ``set_false_path -hold``; 4,700 ps at the lane, 5,700 ps at the top
     - both, func
     - No clock runs the chains in this mode, and ``scan_en`` keeps every
       scan flop on its D input. The ports only need a bound, and we give
       them what shift mode leaves on the die. The bounds are set only once
       ``scan_in`` has loads, since the chains are stitched after placement.
     - None needed: shift mode times the same wires against ``sclk``.

The case analysis of each mode is listed under Modes, and every divided clock
under Clocks. No clock groups and no full false paths are used, so every
crossing keeps its bound.

Crossings
---------

The sign-off configurations list each crossing with its scheme.

.. list-table::
   :header-rows: 1

   * - Level
     - Scheme
     - From
     - What it is
   * - lane
     - synchroniser
     - ``u_cfg.apply_request``
     - the apply request into pclk, held until the acknowledge returns
   * - lane
     - synchroniser
     - ``u_cfg.apply_ack``, ``u_clk.reset_probe_n``
     - the apply acknowledge and the pclk logic's reset, read on the ring side
   * - lane
     - qualified
     - ``u_cfg.shadow``
     - the shadow selects, copied into ``u_cfg.select_active`` while the
       handshake holds them still
   * - top
     - reset
     - ``prst_n``, ``rrst_n``
     - the reset pins into their synchronizers, func only
   * - top
     - synchroniser
     - ``u_regs.enable_bits``, ``u_regs.flush_request``,
       ``u_regs.overflow_seen``
     - lane enables, flush requests and the overflow acknowledge into the
       pclk family
   * - top
     - synchroniser
     - ``u_regs.flush_ack``, ``u_regs.overflow_request``, ``u_stall.stall``,
       ``u_rst.reset_probe_n``
     - acknowledges and status read on the ring side
   * - top
     - static
     - ``u_regs.threshold``, ``u_regs.release_level``
     - settings written while the pclk logic is idle; a write in traffic can
       move the stall by one pclk cycle
   * - top
     - other, shift only
     - ``g_lane[*].u_lane.scan_out``
     - the lanes' chain ends, which the lanes' functional timing view leaves
       unclocked; each lane times its own chains in shift mode

The top sees the lanes through their functional timing view in shift mode
too, so the shift paths between a lane's scan pins and the top's are only
held by the lane's 5,000 ps allowance, not timed at the top.

Own checks
----------

The sign-off command times each level on its own, and the top sees each
lane through its Liberty view. What it doesn't measure we check with our own
scripts. ``make own-checks`` runs them on the final views of both levels
(``final.v``, ``final.spef`` and ``final.def`` of each), and ``make signoff``
runs them after the command. Each script prints one row per item and fails
on a miss unless the row of ``signoff/pending`` under the key given below
covers it, in which case the item is open. The row's reason starts with the
figure that it allows and a semicolon: ``worst -2.4 ps at 5 endpoints:
NAME, ...`` for slack, naming the failing endpoints as the script prints
them (or giving their count where its input names only the worst),
``worst 32.9%`` for utilization, ``worst 700.0 ps`` for a clock tree figure
and ``worst N`` for a count of faults. The row covers a miss no worse than
that figure and, for slack, on no endpoint that it doesn't name. A pending
row under which nothing fails is stale and fails too, and a row that can't
be read fails the script, as does input that it can't read. ``make
signoff-cases`` runs every script on the cases in ``tests/cases/signoff``
and expects each bad case to fail with its named row.

.. list-table::
   :header-rows: 1

   * - Check
     - What it measures
     - Limit
     - Pending key
   * - ``flat_timing.py``
     - Setup and hold of every capturing clock on the top's and the lanes'
       netlists linked flat, each level with its own SPEF, in both modes at
       the slow and the fast corner
     - no negative slack, every register clocked, no clock net without
       parasitics
     - ``flat-MODE-CORNER-setup-CLOCK`` (or ``hold``)
   * - ``clock_tree.py``
     - Insertion delay from the pin to every flop and SRAM clock pin through
       both levels
     - 650 ps on pclk, 765 ps on pclk2 and pclk4
     - ``tree-insertion-CLOCK``
   * -
     - Skew inside each lane, within each clock and over pclk and the
       lane's pclk2 together
     - 60 ps
     - ``tree-skew-laneN-CLOCK``
   * -
     - Skew between the two registers of each path across a lane's pins,
       within a clock and between pclk and its divided clocks
     - 120 ps either way
     - ``tree-crossing-laneN``
   * -
     - FIFO write: the SRAM's ``wclk`` against the lane register that
       launches its data
     - ``wclk`` 0 to 120 ps earlier, never later (Design review, R9)
     - ``tree-fifo-write-laneN``
   * - ``utilization.py`` on the final DEFs
     - Utilization by the plan's metric, as the floorplan check measures it;
       the check's other items are shown, and judged on the placed layouts
     - the specification's utilization, 2 points below to 10 above
     - ``floorplan-LEVEL-utilization``
   * - ``check_slvt.py`` on the final DEFs
     - Share of SLVT cells, fill, taps and decaps left out
     - 35%
     - none
   * - ``clock_slew.py``
     - Whether any SDC limits slew on clock paths (``set_max_transition``
       with ``-clock_path`` or on clocks), which the specification would
       then have us measure at every pin of the trees
     - no such limit is set today, so nothing is measured; a limit fails
       until its measurement is written
     - ``slew-clock-path``
   * - ``divider_clocks.py``
     - Every divider flop that the netlists hold (a flop whose output
       reaches a clock pin) against the generated clocks of each SDC as the
       timer reads it, for the lane, the top and the flat design in both
       modes
     - exactly one generated clock on the flop's clock output, master pclk,
       source the pclk port, divided by 2 (pclk4 by 4); none elsewhere, and
       none in shift mode, which stops pclk
     - ``divider-LEVEL-MODE-CLOCK``
   * - divider phase simulation (``make -C tests divider-phase``)
     - All six dividers leave reset in phase from random start states
     - every release in phase
     - none

Flat timing reads ``pcc.flat.func.sdc`` and ``pcc.flat.shift.sdc``. The
functional file sources the top's and then defines each lane's pclk2 again,
as ``pclk2_lane0`` to ``pclk2_lane3`` at the instance's divider flop, since
the lane's own definition sits on a lane port that is no port here. The
lanes' crossings between rclk and their pclk2 get the same bound as the
top's. The top's multicycles on the lanes' pclk2 ports are taken back,
because the lane registers now run on their own pclk2 and those paths get
one pclk2 cycle, as the divider phase check says they must. The shift file
only sources the top's, since pclk is stopped in that mode and every lane
register takes sclk.

Each flat session loads one corner only. With several corners loaded, a
generated clock's latency would mix them, giving slow data against a fast
strobe. The clock tree figures come from the same sessions. They are the
late arrival of the rising edge at each clock pin, derates included, so
pclk2 and pclk4 count from the pclk pin through their dividers. Divider
flops and clock gates are roots of trees, not sinks, and are left out. The
register pairs of each crossing are those of the worst paths (up to four to
an endpoint) through the lane's pins other than the probe inputs, which
start at the top's ports. Pairs between rclk and the pclk family are
asynchronous and left out, as are paths into a clock gate's enable. The
functional mode at the slow corner is held to the limits and the fast corner
is reported. Shift mode has no skew limit of its own, since the limits are
set for the functional clocks, and flat timing judges its setup and hold.
