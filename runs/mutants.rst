Surviving mutants of the lane
=============================

The lane's whole sign-off run left four mutants alive in the top's bench:
numbers 12, 18 and 20 of the draw over all modules and number 107 of the
draw in control logic. Two of them now fail a bench run. The other two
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
------------------------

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
------------------

The mutant's name gives a bit of the flattened ``probe_group`` array, in
which group 127 comes first. Bit 295 is net 735, that is bit 7 of group 91,
which sits in block 5 at low pick 11. It shows only when slot 6 of lane 0
selects group 91 while that bit is 0. The earlier select patterns (random,
and a step of 5 in the ring run) never put slot 6 on group 91.

The ring run now writes slot ``s`` of lane ``i`` with group
``(15*s + i + 1) mod 128``. A step of 15 walks down the low picks and up the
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
--------------------------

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
------------------------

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
-----------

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
-----------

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
