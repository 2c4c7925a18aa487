Surviving mutants
=================

The latest draw of the top's mutants check, made by ``make mutants``
(``signoff run signoff/pcc.toml --only mutants``) on the RTL of 156dd75,
which holds the merger order change of 35100ea, caught 27 of 30 mutants
over all modules and 19 of 20 in control logic. It left four alive, numbers
8, 19 and 23 of the draw over all modules and number 108 of the draw in
control logic. They are settled as follows:

* 8, lane 0's pclk2 divider never held, changes only timing that
  Holzminden-PCC interface leaves to the block, and is argued in Lane
  divider hold. The own divider phase check fails it.
* 19, bit 9 of the step counter's high half stuck at 0, shows only after
  2^25 samples, far beyond any bench run, and is argued in Step counter
  bit 9. The own counter limits check fails it.
* 23, a probe bit stuck at 1 in lane 3's crossbar, now fails the ring run
  (Crossbar pick of lane 3).
* 108, the first ``egress_phase`` pulse after a pclk-family reset left out,
  now fails every run through the bench's egress monitor (First egress
  phase after a reset).

The survivors of the lane's earlier whole sign-off run, 12, 18, 20 and 107,
are settled in Lane sign-off draw.

Top draw on 156dd75
-------------------

Runs: as for the lane's draw, each mutant was written by hand into a copy
of the one RTL file it touches, under ``build/h27``. The two lane mutants
are switched on by instance path in the lane that the draw names, lane 0
for 8 and lane 3 for 23, and 19 and 108 sit in top modules of one
instance. The bench was built by the simulator with the call that the
``bench-starts`` target uses, with the copy in place of the RTL file and
every register of ``pcc`` starting at one, as in the sign-off's mutant
runs. The bench of 156dd75 is the one the draw ran, and the new bench is
that of the working tree with the changes below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run
     - Bench of 156dd75, mutant
     - New bench, real RTL
     - New bench, mutant
   * - 8
     - ``divider_run`` of lane 0's ``u_clk`` stuck at 1
       (``pcc_lane_clk.sv``, line 63)
     - none
     - BENCH PASS, all 12 runs
     - BENCH PASS, all 12 runs
     - BENCH PASS, all 12 runs
   * - 19
     - bit 9 of ``step_high`` cleared on every accepted sample
       (``pcc_stamp.sv``, line 41)
     - none
     - BENCH PASS, all 12 runs
     - BENCH PASS, all 12 runs
     - BENCH PASS, all 12 runs
   * - 23
     - bit 1 of group 5 stuck at 1 where it enters slot 4's low pick in
       lane 3's ``u_xbar`` (``pcc_xbar.sv``, line 54)
     - ``+test=ring``
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL: epoch 2 lane 3: word 0 differs from byte 0
   * - 108
     - ``!phase_run`` stuck at 0 in ``egress_phase`` (``pcc_clk.sv``,
       line 70)
     - all 12
     - BENCH PASS
     - BENCH PASS, all 12 runs
     - BENCH FAIL: cycle 112: egress_phase is 0 ahead of the first pclk4
       edge after prst_n rose

The mutant runs on the bench of 156dd75 are the sign-off's own. The same
copies run by hand on that bench also passed the resets run (108) and the
ring run (23). No run was added, so the run lists in ``design.json`` and
``designs/pcc_lane.json`` are unchanged.

Lane divider hold (8)
~~~~~~~~~~~~~~~~~~~~~

The lane's ``divider_run`` takes ``!divider_hold``, which is 0 for four pclk
cycles as the lane's ``prst_n`` rises. Counting pclk edges from the first
that samples ``prst_n`` high at the top's pin (edge 1), the lane's
``prst_n`` (a tap of the top's reset pipeline) rises after edge 4,
``divider_run`` is 0 after edges 5 to 8, ``divided_clock_n`` is loaded with
1 on edges 6 to 9, and lane 0's pclk2 first rises on edge 10, with the top's
pclk2 and pclk4. The mutant's ``divider_run`` is 1 on every edge, so lane
0's divider toggles on every pclk edge from power-up and is never held.
After edge 9 it holds 1, as the RTL's does, or 0, by the parity of the
number of edges since it started. In the first case the lane runs as in the
RTL until the next reset. In the second its pclk2 rises on the odd edges,
one pclk cycle away from every other pclk2 in the block, until a later reset
happens to bring it back.

Out of phase, lane 0 still makes the same records. The window's hand-off
merges the last two pclk slots at every pclk2 edge whatever the phase, so
the stream is the same byte for byte. The crossing to the top holds too.
``fifo_valid`` is registered on the lane's pclk2 and lasts one pclk2 cycle,
so the top's pclk2 writes each word exactly once, and ``fifo_ready`` reaches
the lane one pclk cycle after the top sets it instead of two, well inside
its room for two words. The stall's fill, taken on the top's pclk2 from the
queue count, ``fifo_valid`` and the write pointer, still counts every word
once. What changes is when lane 0's words enter its queue and its FIFO, and
with that when the stall rises and when the words reach the egress.

In the runs by hand, where every register starts at one as in the
sign-off's mutant runs, lane 0 left the first reset out of phase in all
twelve runs. Counting that first one, it was out of phase after 2 of the
resets run's 4 releases and 13 of the reset_sweep run's 25. Every run
passed, with each word of lane 0 as the model has it. The stall run shows
the difference at the ports, in the trials where the completing sample's
edge 5 is a pclk2 edge of the top:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edge 5 of the completing sample
     - Stall high from cycle, RTL
     - Stall high from cycle, mutant
   * - 0, 2
     - off pclk2
     - 17
     - 17
   * - 1, 3
     - on pclk2
     - 18
     - 16

``FIGURE stall_latency_pclk`` therefore reads -1 against the RTL's 1, well
within the limit of 4. The interface bounds the stall only from above,
within 4 pclk cycles of the FIFO write that crosses the threshold, and that
write moves with the lane. It gives no latency from the probe pins to the
stall or to the egress, and leaves the order across lanes free beyond the
round-robin rule. The phase itself is stated in Holzminden-PCC interface,
section Clocks, but it can be seen only inside the block, where the bench
may not reach. A bench check that failed the mutant would have to hold the
stall to the simulation's own cycle after a sample, which Holzminden-PCC
plan, section Lane pipeline, explains as partly an effect of divided clocks
that rise a delta after pclk. The bench has no such check.

The fault is real in silicon all the same. The top times the lane-to-top
pclk2 paths with a multicycle of 2, which holds only in phase
(Holzminden-PCC plan, section Clocks and dividers). The divider phase check
among the own tests compares every divider with the top's in each cycle
after each release and fails the mutant. Its case ``divider-phase-bad-free``
forces this very change. With the copy in place of the RTL file it
reported, from seeds 1 and 2::

    ERROR: tests/divider_phase_tb.sv:65: lane 0 pclk2 is 1 where the top's is 0, 7 cycles after prst_n rose
    DIVIDER PHASE FAIL: 735 errors
    DIVIDER PHASE FAIL: 991 errors

Step counter bit 9 (19)
~~~~~~~~~~~~~~~~~~~~~~~

The step counter is split in halves, and ``step_high`` counts the carries
out of ``step_low``. The mutant clears bit 9 of ``step_high``, bit 25 of the
step number, on every accepted sample. After reset that bit is 0 until the
step number reaches 2^25, so below that the mutant's step numbers equal the
RTL's. The sample numbered 2^25 is the first that differs. Its carry takes
``step_high`` from 0x01FF to 0x0200, the mutant clears it, and the sample is
numbered 0. From then on the mutant's step number is the RTL's modulo 2^25,
which shows in the tag of every data record.

So the mutant can be seen at the egress within the interface, but only
after 33,554,432 accepted samples. At one sample per pclk cycle that is
22.4 ms of traffic, against 55 us for the longest bench run (flush, whose
idle spell takes the step number just past 2^16). At the sign-off's pace of
about 10 us of simulated time per second, one such run would take more than
half an hour, where the sign-off allows 40 s for all twelve. No register
sets the step number and the bench may not deposit one, so no bench run can
reach the mutant. The sign-off's bars allow for such survivors of long
counters.

The counter limits check among the own tests deposits the step counter at
0xFFFE_FFFC and at 0xFFFF_FFFC ahead of a few dense windows and reads every
tag at the egress. With the copy in place of ``pcc_stamp.sv`` it failed
from the second tag after the first deposit on, and with the RTL it
passed::

    ERROR: tests/counter_limits_tb.sv:68: byte 98: data record tag fdfefffe, expected fffefffe
    COUNTER LIMITS FAIL: 6 errors

Crossbar pick of lane 3 (23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for mutant 18, the mutant's name gives a bit of the flattened
``probe_group`` array, in which group 127 comes first. Bit 977 is bit 1 of
group 5, which sits in block 0 at low pick 5, and it is stuck at 1 only where
it enters slot 4's low pick in lane 3. It shows only when slot 4 of lane 3
selects group 5 while that bit is 0. The ring run put slot 4 of lane 3 on
group 64, and each random apply of the other runs has one chance in 128.

The ring run now writes slot ``s`` of lane ``i`` with group
``(15*s + 24*i + 1) mod 128``, so the lanes start three blocks apart and
lane 3 puts slot 4 on group 5. Lane 0 is unchanged, and mutant 18 still
fails the run. Each lane still uses every low pick and every block. In the
forced window after lane 3's apply marker the mutant's stream carries 0x02
for slot 4 of the window's second sample, where the model has 0x00. The run
ends one rclk cycle later than before (8,495 ns against 8,491 ns).

First egress phase after a reset (108)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``egress_phase`` takes ``divider_enable && (!phase_run || phase_n == 2)``.
``phase_run`` is the copy of the divider's run flag, 0 only while the
dividers are held, so ``divider_enable`` is 1 with ``phase_run`` at 0 only
in the cycle right after the hold, the one that ends on the 10th pclk edge
after ``prst_n`` rises. ``phase_n`` still holds 3 there. The RTL raises
``egress_phase`` in that cycle, before pclk4's first rising edge, and the
mutant does not, so its first pulse after every pclk-family reset comes four
cycles late. Every other cycle is the same.

The interface fixes that pulse. It has the dividers start 11 pclk cycles
before the logic leaves reset after the 21st edge, so pclk4 first rises on
edge 10, and ``egress_phase`` is high in the cycle before each pclk4 rising
edge. The bench's egress monitor checked the
phase pattern only from 24 cycles after ``prst_n`` rose, and so never saw
the first pulse. It now starts at the cycle that ends on edge 10 and
requires ``egress_phase`` there, after every release of ``prst_n`` in every
run. The release inside the resets run's spell in shift mode is left out,
since pclk is not counted there. The check adds no simulated time. With the
mutant, every run fails at its first release, the resets run 4 times and
the reset_sweep run 25 times.

Bench and coverage checks
~~~~~~~~~~~~~~~~~~~~~~~~~

On the working tree of 156dd75 with the two bench files changed, the
sign-off's bench check (``make bench-top``, ``make bench-lane``) passed at
both levels, and its coverage check (``make coverage``) passed with every
line and branch covered at both levels (563 lines and 210 branches at the
top, 389 and 132 in the lane). The runs were limited to four cores on a
machine shared with layout runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Bench of 156dd75
     - New bench
   * - bench, top, twelve runs
     - 19.5 s
     - 17.4 s
   * - bench, lane, twelve runs
     - not run
     - 20.1 s
   * - coverage, top and lane
     - not run
     - 100% of lines and branches

The changes add one rclk cycle of simulated time, so the spread in the
times is the machine's load. The ``bench-starts`` runs (gaps and flush from
all ones and from two random starts) passed as well, and so did the own
tests' bench runs at other sizes, the merger order at 16 and 34 groups and
the flush load at 16, 31 and 34.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The sign-off's mutants check was not run again, so the kills of 23 and 108
rest on copies written by hand from the draw's descriptions, and the
sign-off's own mutated netlist was not run. The new monitor check has not
run on the netlists (gate simulation). Crossings of one slot and one group
are still covered only where some apply picks them, 31 of the 3,968 pairs
of each lane in the ring run.

Lane sign-off draw
------------------

The lane's whole sign-off run, before the draw above, left four mutants
alive in the top's bench, numbers 12, 18 and 20 of the draw over all
modules and number 107 of the draw in control logic. Two of them now fail a bench run. The other two
change nothing that a test can see at the ports under the reset rules of
Holzminden-PCC interface, section Resets, for the reasons given below.

Runs: each mutant was written by hand into a copy of the one RTL file it
touches, under ``build/mutants``, and switched on in lane 0 alone, where the
lane's bench instance stands (``dut.g_lane[0].u_lane``). The bench was built
with Verilator from the files of the sign-off's bench check and run with
``+verilator+seed+1 +verilator+rand+reset+1``, so every register starts at
one as in the sign-off's mutant runs. The bench is that of commit 18f750f.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run
     - Real RTL
     - Mutant
   * - 12
     - ``scan_clock`` stuck at 0 in ``u_clk.u_pack_root``, the lane's pclk2
       clock select
     - ``+test=resets``
     - BENCH PASS
     - BENCH FAIL: shift mode: no word of lane 0 reached the egress
   * - 18
     - net 735 (group 91, bit 7) stuck at 1 where it enters slot 6's low
       pick in ``u_xbar``
     - ``+test=ring``
     - BENCH PASS
     - BENCH FAIL: epoch 2 lane 0: word 0 differs from byte 0
   * - 20
     - ``early_forced`` in ``u_window`` not reset
     - none
     - BENCH PASS, all 12 runs
     - BENCH PASS, all 12 runs
   * - 107
     - ``answering`` in ``u_cfg.u_node`` not reset
     - none
     - BENCH PASS, all 12 runs
     - BENCH PASS, all 12 runs

No run was added, since the bench already has the twelve that the sign-off
allows, so the run lists in ``design.json`` and ``designs/pcc_lane.json``
are unchanged.

Shift-mode clocking (12)
~~~~~~~~~~~~~~~~~~~~~~~~

The bench never raised ``scan_mode``, so the lane's clock selects were only
ever used on their functional inputs. The resets run now ends with a short
spell in shift mode with ``scan_en`` low. It enters and leaves shift mode
inside a pclk-family reset, so both clock switches happen while the logic is
held. In between it releases ``prst_n``, waits for ``stall`` to fall, sends
32 dense samples on sclk and counts the words that the egress takes, by
lane. It then reads lane 3's ``STATUS`` through the ring, driven on sclk, so
the frame passes every ring node. The RTL's scan ports are tied, so this
checks the clocking and not the chains.

Every register then runs on sclk, the pclk2 and pclk4 logic at the pclk
rate, so the records are not checked. The run asks that every lane gets a
word to the egress within 128 sclk cycles and that the read is answered
within another 128, with the response that the interface gives. It then
goes back to traffic and a drain point, so the stream after shift mode is
checked as usual.

::

    real RTL: shift mode: egress words by lane 4 5 4 5 after 33 sclk cycles
    mutant:   shift mode: egress words by lane 0 37 37 37 after 128 sclk cycles
              BENCH FAIL: shift mode: no word of lane 0 reached the egress

The ring read was checked the same way on a mutant that the draw did not
pick, ``scan_clock`` stuck at 0 in lane 0's ring clock select
(``u_clk.u_ring_root``). The words all arrived, and the run failed with
``shift mode: no ring response in 128 sclk cycles``. A copy of the bench
that expected the wrong ``STATUS`` value failed with ``shift mode: ring
request 8c100000 answered 14100000``.

The spell takes the run from 16 us to 18 us of simulated time (19 us with
the mutant), close to its old watchdog of 20 us, so the watchdog is now
30 us.

Crossbar pick (18)
~~~~~~~~~~~~~~~~~~

The mutant's name gives a bit of the flattened ``probe_group`` array, in
which group 127 comes first. Bit 295 is net 735, that is bit 7 of group 91,
which sits in block 5 at low pick 11. It shows only when slot 6 of lane 0
selects group 91 while that bit is 0. The earlier select patterns (random,
and a step of 5 in the ring run) never put slot 6 on group 91.

The ring run now writes slot ``s`` of lane ``i`` with group
``(15*s + i + 1) mod 128`` (lanes 1 to 3 have since moved, see Crossbar
pick of lane 3). A step of 15 walks down the low picks and up the
blocks, so each lane uses every low pick and every block, and lane 0 puts
slot 6 on group 91. Right after the applies the run sends two samples, the
complement of the last data and then the data itself, so every probe net
takes both levels in the forced window that follows the apply marker. The
mutant's stream then carries 0x80 for slot 6 of the window's second sample,
where the model has 0x00.

Crossings of one slot and one group are still covered only where some
apply picks them. The ring run adds 31 of the 3,968 pairs of each lane. A
full sweep needs 128 applies of 31 writes for one lane, about 48 us of ring
traffic at three rclk cycles per frame through the answering node (an
estimate, not run), against 8 us for the whole ring run today, so it was
left out.

Reset of early_forced (20)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant's ``early_forced`` takes ``slot_forced`` on every pclk edge, in
reset too. The window's first edge in reset clears ``held`` and
``apply_owed``, so ``slot_forced`` is 0 from then on until the logic leaves
reset. The mutant's register can therefore differ from the RTL's only in the
pclk cycle after that first edge, and only if ``slot_forced`` is 1 on it.
That takes a held sample, an owed or tagged apply, and a second sample that
closes the window on that very edge.

The paths from the pins decide when that second sample would have to come.
Counting pclk edges from the one on which the top's synchronizer first takes
``prst_n`` low (edge 0):

.. list-table::
   :header-rows: 1

   * - Path
     - Registers on the way
     - Edge on which the window acts
   * - ``prst_n``
     - synchronizer's second stage, two pipeline taps (the lane's ``prst_n``),
       the lane's ``reset_probe_n``
     - 5, the window's first edge in reset
   * - a sample taken on edge ``n``
     - ``lane_valid``, the lane's input register, the change stage
     - ``n + 4``

So only a sample taken on edge 1 reaches the window on its first edge in
reset. Edge 1 samples ``probe_valid`` a whole pclk cycle after edge 0 has
seen ``prst_n`` low, and the interface says that ``probe_valid`` must be
held at 0 in reset. No input within the interface can make ``slot_forced``
high on that edge, and under such input the mutant's ``early_forced`` equals
the RTL's in every cycle. The count is of edges of whatever clock drives the
pclk logic, so it holds in shift mode too. From the all-ones start of the
sign-off's mutant runs the valid registers' power-up values act like samples
taken before edge 0, so the same count applies. The mutant is equivalent at
every port for any input that keeps to the reset rules.

Runs, on the RTL of 168f5a9: copies of ``pcc_window.sv`` and
``pcc_ring_node.sv`` held both mutants behind plusargs that switch them on
in lane 0 alone, with ``$display`` monitors added, and stood in for the RTL
files in a Verilator build of the bench (the sign-off's bench files and
flags, with the kit's cell models for the clock gates) and of a small
harness of the top. Neither the copies nor the harness are kept. All twelve
bench runs, with ``+verilator+seed+1 +verilator+rand+reset+1``, passed with
the RTL and with each mutant. In none of them did a sample reach any lane's
window on or after its first edge in reset.

The harness then did what the interface forbids. With no traffic it applied
lane 0's selects, so an apply was owed, sent one sample, and sent its
partner on edge ``p`` of a pclk-family reset, for ``p`` from -2 to 3. Each
``p`` ran twice, once with the window's first edge in reset on a pclk2 edge
and once off it, and the run ended with traffic and a flush of every lane.

.. list-table::
   :header-rows: 1

   * - ``p``
     - Partner at the window on its first edge in reset
     - ``slot_forced`` there
   * - -2 to 0
     - no, it closed the window one or more edges earlier
     - 0
   * - 1
     - yes
     - 1
   * - 2, 3
     - no, the change stage was already in reset
     - 0

Even at ``p`` = 1 nothing showed. Every top port, lane 0's FIFO, queue and
ring outputs and lane 0's ``item_forced`` were traced on each of the 2,814
pclk cycles from the first apply to the end, with the words folded to 32
bits, and the traces of the RTL and the mutant were identical. The pclk2
hand-off is the only reader of ``early_forced``. In simulation the divided
clock rises a delta after pclk (Holzminden-PCC plan, section Lane pipeline),
so in one phase the hand-off took the mutant's value on the trigger edge
itself, with ``reset_pack_n`` already low, and in the other its next edge
came after the value had gone. With real clock trees, where both clocks take
values from before a shared edge, the hand-off can take the value only if
the edge after the trigger is a pclk2 edge, and then ``reset_pack_n`` has
fallen two pclk cycles earlier, with ``reset_probe_n``.

For reference, the bench of 18f750f brought traffic this close to a reset in
the resets and reset_sweep runs (a gap of 1 is a sample taken on edge 0):

.. list-table::
   :header-rows: 1

   * - Gap from the last sample to the window's first edge in reset (pclk cycles)
     - Resets
   * - 1
     - 17
   * - 2
     - 7
   * - 3
     - 2
   * - 4
     - 1

Reset of answering (107)
~~~~~~~~~~~~~~~~~~~~~~~~

A node sets ``answering`` on an edge on which it takes a request with hop 0
(``answer_next``), and the register file beside it performs the request in
the next cycle. The mutant's ``answering`` takes ``answer_next`` in reset
too. A node takes a frame only while ``in_ready`` is high, and its first
edge in reset (call it T) clears ``in_ready``, so ``answer_next`` can be 1
in reset only on T. The mutant's flag therefore differs from the RTL's only
in the rclk cycle after T, and only if the node takes a hop-0 request on T.
For lane 0 that is a request that the top's node passed on in the cycle
before.

In that cycle the lane's register file sees the access. A read changes
nothing. An ``APPLY`` is lost, because ``apply_request`` is held in reset on
the next edge. A ``SELECT`` write is performed unless an apply is in
progress. The response goes into the frame register, but ``out_valid`` is
held at 0 in reset and the next frame the node takes overwrites it, so it
never leaves the node. From T + 1 on ``in_ready`` is low and ``answer_next``
is 0, and the node's state equals the RTL's apart from that frame register.
The one lasting difference is a ``SELECT`` value written by a request that
the ring took while the reset was coming in.

The harness above set ``SELECT[5]`` of lane 0 to 0x11, then held ``rrst_n``
low for 8 rclk cycles while it offered a write of 0x22 to it at ``ring_in``,
from the ``j``-th rclk edge after the one on which the synchronizer first
took ``rrst_n`` low. After the release it read ``SELECT[5]`` back:

.. list-table::
   :header-rows: 1

   * - ``j``
     - Write taken at ``ring_in``
     - Response
     - RTL
     - Mutant
   * - 1
     - on edge 1
     - lost
     - 0x22
     - 0x22
   * - 2
     - on edge 2, then by lane 0's node on T
     - lost
     - 0x11
     - 0x22
   * - 3
     - on edge 3, the top node's first edge in reset
     - lost
     - 0x11
     - 0x11
   * - 4, 5
     - after the release
     - 0x22, done
     - 0x22
     - 0x22

The RTL itself performs the write taken on edge 1, one cycle earlier,
because that request's access falls on T, where ``answering`` still holds
its value from before the reset.

Two more sets of runs looked for another way in:

* An ``APPLY`` and the ``SELECT`` write back to back, with the ring reset
  0 to 9 rclk cycles after the ``APPLY`` was offered. At 1, lane 0's node
  took the write on T, and with both the RTL and the mutant ``SELECT[5]``
  read 0x11 and the active select was 0x11. The pclk side copies the shadow
  about 3 pclk cycles (2 ns) after the request rises, and the acknowledge is
  back two rclk edges later. The node can take its next request three rclk
  cycles after an ``APPLY`` at the earliest, so the mutant's write on T + 1
  finds the shadow copied and the apply still busy, and is refused.
* The write at ``j`` = 2 with ``rrst_n`` held low for 1 to 8 rclk cycles.
  With 1 cycle, below the interface's minimum of 8, the mutant sent the
  response ``10500022`` out of ``ring_out`` after the reset and the RTL sent
  nothing. From 2 cycles on neither answered, and only ``SELECT[5]`` differed.

So within the interface the mutant shows only in whether a write that the
ring took on the second rclk edge of a ring reset takes effect. The
interface lets ``ring_in_ready`` stay high for up to 4 rclk cycles after
``rrst_n`` falls and says that the reset clears the ring nodes. It does not
say what becomes of a write taken in that time, and the RTL performs the one
taken on edge 1 but not the one on edge 2. A check that fails the mutant
would have to expect exactly that split, which fixes the depth of the ring
reset's path to lane 0's node (two synchronizer stages and the lane's reset
register), and the interface leaves that to the block. The bench therefore
has no such check. The interface would first have to say which cut writes
take effect.

The bench reaches this corner only at the top's node. In the reset_sweep run
one request, a read of ``FLUSH``, reached the top's node on its first edge in
reset, and none reached lane 0's node in any run.

Note that the bench's register model takes a lost ``SELECT`` write as not
done. No run sends one across a ring reset today, but a run that did would
fail on the real RTL for a write taken on edge 1.

Bench check
~~~~~~~~~~~

The sign-off's bench check (``--only lock,design,bench``) passed at both
levels on an export of 18f750f, where the lock step has nothing to compare
and reads N/A. The twelve runs took 20.2 s in all at the lane level and
18.1 s at the top, against the 40 s that the check allows. The resets run
took 1.7 s and the ring run 1.1 s at the lane level.

The same check run on the working tree at that time failed at the lane
level, because the apply run gave no verdict in 10 minutes. That tree held
an uncommitted change to the hypothesis search in ``tb/pcc_check_pkg.sv``
that is not part of this work. A bench built from that tree did not finish
the apply run within 90 s, while one built from 18f750f passed all twelve
runs.

Not checked
~~~~~~~~~~~

The new parts of the resets and ring runs have not been run on the
netlists (gate simulation), nor under the sign-off's coverage and mutants
checks.

The arguments for mutants 20 and 107 count clock edges and hold in shift
mode too, apart from the apply timing in the first of 107's further runs,
which is that of the functional clocks. The harness ran in the functional
mode only. The mutants were written by hand from the
sign-off's descriptions, and the sign-off's own mutated netlist was not run
in the harness. The bench is unchanged by this analysis, so the sign-off's
mutants check was not run again.
