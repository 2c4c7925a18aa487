Holzminden-PCC plan
===================

Holzminden-PCC takes the 4,096-bit probe bus of one quadrant of the
emulation array at 1.5 GHz, keeps ``GROUPS`` groups of 8 nets in each of four
lanes, and turns every pair of accepted samples into a compressed record.
Records are packed into 512-bit words, buffered in SRAM FIFOs at the top and
merged onto one 512-bit valid/ready egress at 375 MHz. When a lane's buffers
fill past a threshold the block asks the array to stall. The block is built
on ASAP7 and closed at the slow corner (SS, 0.63 V, 100 C) in two levels: the
lane partition ``pcc_lane``, hardened once and placed four times, and the top
``pcc``.

This document is the specification. What is seen at the ports and registers
is in the interface document (Holzminden-PCC interface), which the testbench
and the reference model follow; this one derives the sizes, margins, clocks,
resets and the floorplan behind it.

Lane pipeline
-------------

Each lane sees 1,024 probe nets, 128 groups of 8. The crossbar picks
``GROUPS`` of them by static 7-bit selects, the change stage marks the groups
that differ from the previous accepted sample, and the window stage pairs
accepted samples. From there on the lane runs on its own pclk2 and handles
one window per pclk2 cycle: the packer counts toggles and folds idle windows
into a run count, the compaction network moves the toggled bytes to the
front, and the aligner appends the record to the byte stream and completes
words into the output queue.

The table gives each stage's latency in pclk cycles, counted from the
cycle in which a window's second sample is on the lane's ``probe_data``
port (cycle 0) to the pclk edge at which the stage's register takes it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Clock
     - Latency (pclk)
   * - input register
     - ``pcc_lane``
     - pclk
     - 1
   * - crossbar stage 1 (16:1 in each block of 16 groups)
     - ``pcc_xbar``
     - pclk
     - 2
   * - crossbar stage 2 (8:1 over the blocks)
     - ``pcc_xbar``
     - pclk
     - 3
   * - change, with valid, flush and step number
     - ``pcc_change``
     - pclk
     - 4
   * - window, held sample and slot registers
     - ``pcc_window``
     - pclk
     - 5
   * - window hand-off
     - ``pcc_window``
     - pclk2
     - 5 or 6
   * - packer
     - ``pcc_packer``
     - pclk2
     - 7 or 8
   * - compaction
     - ``pcc_compact``
     - pclk2
     - 9 or 10
   * - aligner, completed words
     - ``pcc_align``
     - pclk2
     - 11 or 12
   * - queue entry
     - ``pcc_lane_queue``
     - pclk2
     - 13 or 14
   * - ``fifo_valid``, ``fifo_data``
     - ``pcc_lane_queue``
     - pclk2
     - 15 or 16
   * - SRAM write at the top
     - ``pcc_fifo``
     - pclk2
     - 17 or 18

The lane's ``probe_valid``, ``probe_flush`` and ``stamp_value`` lag
``probe_data`` by two cycles at the port and are registered at the lane's
pins, so they meet the data in the change stage. The closing sample is in
the change register during cycle 4. If that cycle ends on a pclk2 edge, the
hand-off register takes the window at edge 5. Otherwise the window waits one
cycle in the window's registers and is taken at edge 6. Every later stage is
therefore 5 or 6 plus a multiple of 2, by pclk2 phase.

Note that in RTL simulation the divided clocks come from flops and so rise
a delta cycle after pclk. A pclk register feeding a pclk2 register then
passes its new value on a shared edge, and in the phase where edge 5 is not
a pclk2 edge the window reaches the queue two cycles early (queue entry at
12, SRAM write at 16). The records are the same in both cases; the table
gives the timing with real clock trees, as static timing sees it.
The figures hold with an empty queue and ``fifo_ready`` high. A flush that
completes a third word in one aligner cycle sends that word one pclk2 cycle
later.

The write latency ``W``, from the pin cycle of a window's second sample to
the SRAM write of the word that the window completes, is therefore 17 pclk
when edge 5 is a pclk2 edge and 18 otherwise, with no contention. The pin
to queue latency is ``L = 14`` at most.

At the top, the step number and the valid and flush bits travel to each lane
through two pclk registers, the read side adds the two-word prefetch and two
merger levels, and a word written to an idle FIFO is offered at the egress
14 to 16 pclk cycles (four pclk4 edges) after its SRAM write.

One round-robin order over the four lanes decides every grant of the
merger. A pointer holds the lane granted last, and it stands at lane 3
after reset, so lane 0 comes first. In each pclk4 cycle the first level takes
the next lane after the pointer, in the order 0, 1, 2, 3, 0, ..., whose
prefetch head holds a word, and loads that word into the pair register of
the lane's pair (lanes 0 and 1, or lanes 2 and 3) if the register is empty
or is being emptied in the same cycle. If it is full and is not being
emptied, that lane waits and no lane is granted in the cycle, which keeps
the order. The
spine, the second level, takes the two pair registers in the order in which
they were filled, older word first, so words leave at the egress in the
order of their grants. A skid register catches the word that the spine takes
in a cycle in which the egress holds, and the spine takes nothing while the
skid is full. No grant therefore depends on ``egress_ready``, and with words
waiting and ``egress_ready`` high the merger still moves one word per pclk4
cycle.

Records and sizes
-----------------

The record formats are given in the interface document. With
``M = ceil(GROUPS/4)`` map bytes, the largest data record is
``R = M + 4 + 2 GROUPS`` bytes, a run record ``M + 4`` and a marker
``M + 5``. The lane writes one 64-byte word per pclk2 cycle and makes at
most one window per pclk2 cycle, so a lane whose densest record is longer
than a word can run ahead of its write port. The output queue absorbs the
difference.

.. list-table::
   :header-rows: 1

   * - ``GROUPS``
     - M
     - R (bytes)
     - R/64
     - growth per dense window (bytes)
     - windows in a 128-word burst
     - queue growth in the burst (words)
   * - 16
     - 4
     - 40
     - 0.63
     - 0
     - 205
     - 0
   * - 26
     - 7
     - 63
     - 0.98
     - 0
     - 131
     - 0
   * - 28
     - 7
     - 67
     - 1.05
     - 3
     - 123
     - 6
   * - 30
     - 8
     - 72
     - 1.13
     - 8
     - 114
     - 15
   * - 31
     - 8
     - 74
     - 1.16
     - 10
     - 111
     - 18
   * - 32
     - 8
     - 76
     - 1.19
     - 12
     - 108
     - 21
   * - 34
     - 9
     - 81
     - 1.27
     - 17
     - 102
     - 28

A run record needs an idle window ahead of it, which makes no bytes, so a
run record never raises the sustained rate above one dense record per
window. Markers come only with an apply or a flush.

Output queue
~~~~~~~~~~~~

The queue's depth and its own stall level are derived in the package from
``GROUPS``:

* ``BURST_GROWTH``, the queue growth of a 128-word burst of the densest
  windows, is ``ceil(ceil(8192/R) (R - 64) / 64)`` words (18 at 31).
* ``QUEUE_STALL = BURST_GROWTH + 3`` (21 at 31). In a burst the queue holds
  up to ``BURST_GROWTH + 2`` words after a pclk2 cycle in which the aligner
  completes two words, and the queue stall must not rise there. Below 27
  groups, for example, a flush or an apply with two markers can complete
  two words into an empty queue.
* ``QUEUE_WORDS = QUEUE_STALL + INFLIGHT_GROWTH + 2`` (26 at 31), where
  ``INFLIGHT_GROWTH = ceil(16 (R - 64) / 64)`` is the growth of 16 dense
  windows still in flight after the queue stall rises, and 2 words are
  slack.

Up to 26 groups R is at most 64 bytes. ``R - 64`` then counts as 0, as
``EXCESS_BYTES`` does in the package, so both growth terms are 0,
``QUEUE_STALL`` is 3 and ``QUEUE_WORDS`` is 5. The table in the next section
gives the figures for every ``GROUPS``.

The queue stall answers a case that the FIFO threshold alone misses. With
only lane 0 active, every group toggling and the egress draining, the lane
makes 1.16 words per pclk2 at 31 groups and writes one, so the queue grows
by 0.16 word per pclk2. The merger gives the lone lane every pclk4 slot, so
the FIFO grows by only 0.5 word per pclk2. The FIFO threshold would be
reached after some 180 pclk2 cycles, with 29 words in the queue, which is
more than it holds. The queue stall rises after about 135 pclk2 cycles
instead.

Stall threshold
~~~~~~~~~~~~~~~

A lane's fill is its queue occupancy plus the FIFO words not yet read into
the prefetch buffer. ``stall`` rises when any lane's fill reaches
``THRESHOLD`` or its queue reaches ``QUEUE_STALL``. ``THRESHOLD`` must meet
two inequalities.

The first keeps a 128-word burst from stalling. A burst from one lane, with
the other three lanes busy, is written at one word per pclk2 while the merger
serves the lane once every four pclk4 cycles, that is once every 8 pclk2.
The prefetch takes the first two words at once. The lane may already hold
two words when the burst starts. The burst takes ``ceil(8192/R)`` windows, 111
at ``GROUPS`` = 31, so the fill peaks at

    128 + 2 - 2 - floor(111 / 8) = 115 words,

and ``THRESHOLD`` must be at least 116, in general
``129 - floor(ceil(8192/R) / 8)``.

The second keeps every word once the stall has risen, with the egress
blocked. After the crossing the lane still takes the samples in its
pipeline, those that arrive while the stall reaches its port (4 pclk), and
those of the array's reaction (2 pclk). With ``L`` pclk cycles from the
probe pins to queue entry, that is ``N = L + 6`` pclk cycles, or ``N/2``
windows of at most R bytes after the window that crossed.

The ring does not wait for the stall, so a flush and an apply of the lane
can act after it too. Each can close a held sample as a single-sample
record behind a 0x03 marker. That record is ``M + 4 + GROUPS`` bytes, which
is ``(M + 4)/2`` more than the half window at which the sample is already
counted. The apply also puts a 0x01 marker ahead of the next window, and the
flush ends with a pad marker, so the two add at most four markers and two
such records:

    E = 4 (M + 5) + (M + 4) = 5 M + 24 bytes.

A run record that a flush sends stands for idle windows, which are counted
at R bytes and make none, so it needs no room of its own. The pad then fills
the word in progress with zeros. That word held at most 63 bytes when the
window that crossed came, so counting that window, the ``N/2`` windows after
it and ``E``, the lane completes at most

    I = ceil((63 + (N + 2) R / 2 + E) / 64) words

from the point at which its fill was last below ``THRESHOLD``. Because the
FIFO holds the lane's queue back with ``fifo_ready``, the lane can store
128 + ``QUEUE_WORDS`` words, so

    THRESHOLD - 1 + I <= 128 + QUEUE_WORDS.

The bound covers one flush and one apply of each lane after the stall
rises. Once the samples in flight have arrived, further flushes and applies
add nothing, because no sample is held and the stream already ends on a
word boundary. A second flush or apply of a lane that acts while samples in
flight are still arriving can add as much again, and the bound does not
cover it.

At ``GROUPS`` = 31 (M = 8, R = 74 bytes, ``QUEUE_WORDS`` = 26) and L = 14,
N is 20 pclk cycles and E is 64 bytes, so I = 15 words and ``THRESHOLD`` may
be at most 140. The reset value of ``THRESHOLD`` is 120, which leaves 4
words against the burst and 20 against loss, and the hysteresis is 8. The
table gives the sizes and the range of ``THRESHOLD`` for every ``GROUPS``
from 16 to 34, with L = 14 throughout. The reset value lies inside every
range. It has least room at 25 and 26 groups, where ``THRESHOLD`` may be at
most 121, and at 34, where it must be at least 117.

.. table::

   ======  ===  ===  ============  ===========  ===========  ===  ==========
   GROUPS  M    R    BURST_GROWTH  QUEUE_STALL  QUEUE_WORDS  I    THRESHOLD
   ======  ===  ===  ============  ===========  ===========  ===  ==========
   16      4    40   0             3            5            9    104 to 125
   17      5    43   0             3            5            10   106 to 124
   18      5    45   0             3            5            10   107 to 124
   19      5    47   0             3            5            10   108 to 124
   20      5    49   0             3            5            11   108 to 123
   21      6    52   0             3            5            11   110 to 123
   22      6    54   0             3            5            12   110 to 122
   23      6    56   0             3            5            12   111 to 122
   24      6    58   0             3            5            12   112 to 122
   25      7    61   0             3            5            13   113 to 121
   26      7    63   0             3            5            13   113 to 121
   27      7    65   2             5            8            14   114 to 123
   28      7    67   6             9            12           14   114 to 127
   29      8    70   12            15           19           15   115 to 133
   30      8    72   15            18           22           15   115 to 136
   31      8    74   18            21           26           15   116 to 140
   32      8    76   21            24           29           16   116 to 142
   33      9    79   25            28           34           16   116 to 147
   34      9    81   28            31           38           16   117 to 151
   ======  ===  ===  ============  ===========  ===========  ===  ==========

The stall register follows the fill in three pclk stages. The fill is
registered on the top's pclk2 from the lane's queue count, the FIFO write
pointer and the word being written, then differenced with the read pointer
(pclk), compared (pclk) and ORed into the stall register (pclk). Because the
fill counts a word from its entry into the lane's queue, two pclk2 cycles
before its FIFO write, most of these stages overlap the word's way to the
FIFO. The testbench measures the latency (``FIGURE stall_latency_pclk``) as
the stall's first high cycle at the port less the FIFO write cycle ``W`` of
the crossing word, and the specification's limit is 4. The stall run
measured 1 pclk cycle (``make bench`` at ``GROUPS`` = 31) in the phase that
simulates as the hardware runs, and -1 in the other, which the simulation
advances by two cycles as noted above.

Clocks and dividers
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Runs
   * - ``pclk``
     - north-edge pin
     - 666.6
     - input, crossbar, change detectors, window, timestamp, stall
   * - ``pclk2``
     - divided by 2 in each lane and at the top
     - 1,333.2
     - packer, compaction, aligner, queue, FIFO writes
   * - ``pclk4``
     - divided by 4 at the top
     - 2,666.4
     - FIFO reads, merger, egress
   * - ``rclk``
     - west-edge pin, asynchronous
     - 4,000
     - configuration ring and registers
   * - ``sclk``
     - west-edge pin
     - 10,000
     - scan shift only

pclk, pclk2 and pclk4 are one synchronous family. Each of the six dividers
(one pclk2 flop in each lane, the top's 2-bit counter whose low bit is pclk2
and whose high bit is pclk4) runs while the pclk-family reset is asserted
and is held at zero for ``DIVIDER_HOLD`` cycles as it rises. The reset
reaches every divider flop through the same number of registers from its
synchronizer, so all six start on the same pclk edge, and every pclk2 in the
block is in phase. The lane's ``prst_n`` port is
that pipelined reset, so the phase crosses the boundary with it. The
constraints define a generated clock at each divider flop.

Inside a lane, the lane's pclk2 ports are timed against its own generated
pclk2. At the top, the lane's timing view expresses them against its pclk
pin, so the lane-to-top pclk2 paths get a multicycle of 2. Its reason is the
divider phase check, which shows in simulation from random start states that
every divider leaves reset in the same phase. Flat timing across the
hierarchy, with every divider's generated clock, is the reference for these
paths.

The FIFO write crossing (lane pclk2 launch to the SRAM's ``wclk``) closes on
hold only if the skew is one-sided, because the SRAM's write hold is about
55 ps after its 10% derate. The top's SRAM write clocks therefore arrive 0 to
120 ps before the lanes' launch registers, never after. Every other
top-to-lane crossing stays within 120 ps either way, and inside a lane within
60 ps, between pclk and pclk2 too.

Clock trees
~~~~~~~~~~~

Each lane builds its own trees from its pins, of SLVT buffers, with the
clock selects and the divider moved under the pclk pin. pclk's registers
are padded to the pclk2 registers behind the divider and the clock gates,
so both reach their flops some 440 to 470 ps after the lane's pin. The ring
tree is half as deep, and a chain of buffers at its root delays it to
within 10 ps of pclk's mean.

In shift mode sclk reaches every register through these trees, but it
enters each select directly, so the registers behind the divider and the
ring's select would be clocked 80 to 100 ps ahead of pclk's and paths
between them would miss hold. After the trees are built, a session in shift
mode pads each select's sclk pins with the trees' own SLVT buffers until
every select's registers are within 10 ps of the latest, at both levels.
The top still carries sclk to the lanes as a buffered chain, so the lanes'
registers and the top's are not balanced with each other in shift mode.

The top's tree follows from the lane's. Its registers are clocked at or a
little after the lanes' registers, within the 120 ps allowed at crossings.
Every pclk input of a lane must see its data change no earlier than 40 ps
after the lane's own mean clock arrival (the lane's input budgets count on
it), which the top meets by that clocking and by hold buffers on its side
of the boundary, where the lane's timing view carries the lane's hold. The
SRAMs' write clocks arrive 0 to 120 ps before the lanes' launch registers,
never after (R9). With some 450 ps inside a lane and at most 650 ps from
the pin to any pclk flop, the top has about 160 ps from its pclk pin to the
lanes' pclk pins.

Resets
------

Both resets are asynchronous active-low inputs on the west edge. Each is
synchronized by two flops on its own clock, and every register behind it is
reset synchronously. ASAP7's scan flops have no asynchronous reset, so this
keeps every register a scan register.

The pclk-family reset passes a two-flop synchronizer on pclk, then a
pipeline that reaches the lanes' ``prst_n`` ports after two more registers
and each divider after one register more, at the top and in every lane. The
dividers run while the reset is asserted, so the pclk2 and pclk4 logic
sees its synchronous reset on running edges. The dividers have no reset of
their own. A divider is loaded as in the hold while its run flag is still
unknown after power-up, so in a four-state simulation the dividers count
from a known value from about the fifth pclk cycle of reset, and every
control output is known after about 11 (``make four-state``). As the
reset rises, each divider is held at zero for 4 pclk cycles
(``DIVIDER_HOLD``) and then starts on the same pclk edge everywhere. The logic resets release 16 pclk cycles
(``RESET_STRETCH``) after the pipeline's first tap, about 11 cycles after the
dividers start, so every pclk2 register has seen its reset on at least four
running pclk2 edges and every pclk4 register on two pclk4 edges.

The minimum lengths in the interface document follow from this. Asserted,
``prst_n`` reaches the logic of every domain after the synchronizer (2 pclk),
the pipeline (3 pclk) and one edge of the slowest clock (pclk4, 4 pclk), so
about 9 pclk cycles suffice; we specify 32 to leave room for the 12 pclk
that ``egress_valid`` needs and for a handshake in flight to settle. The
ring reset needs its synchronizer (2 rclk), the lane's own reset register
(1 rclk) and one node stage, so we specify 8 rclk cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Figure
   * - ``stall`` high after ``prst_n`` falls
     - within 4 pclk
   * - ``egress_valid`` low after ``prst_n`` falls
     - within 12 pclk
   * - ``stall`` low after ``prst_n`` rises, with no traffic
     - 22 pclk
   * - ``ring_in_ready`` high after ``rrst_n`` rises
     - 4 rclk

After a reset rises, the edges of its clock are counted from the first edge
that samples the reset input high, which is edge 1. ``stall`` thus falls on
the 22nd pclk edge and ``ring_in_ready`` rises on the 4th rclk edge.

Each reset alone leaves the other domain running. The apply and flush
handshakes cross between rclk and pclk, and each side returns to idle on
its own reset without raising a request, so a reset of one side in the
middle of a handshake completes it or drops it, never repeats it. The
shadow selects are not reset, which keeps them stable while the pclk side
copies them.

Modes
-----

Two modes are timed. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, and ``sclk`` reaches every register through a clock
select at each clock root (pclk and rclk, and after every divider). Every
register is a scan register. Each lane has 8 chains and the top has 8, 40 in
all, and no chain ends on a synchronizer's first stage.

Chain check
~~~~~~~~~~~

The chains are shifted in the simulator on the flow's netlists of both
levels, with ``scan_mode`` and ``scan_en`` held at 1 and ``sclk`` as the only
clock, and the top's run takes the four lanes as their netlists. Every flop
starts unknown, so a chain's length is the cycle at which its ``scan_out``
first shows a known bit, and from then on it must give back the chain's own
pattern (0011 repeated, with a one at a cycle that no other chain uses),
either upright or inverted throughout. The length must equal the count that
the stitching reported, and both the length and the inversion must agree
with a trace of the netlist.

Floorplan
---------

The outline is a rectangle of 2.5:1, long side north, because the array and
the trace controller both abut the north edge. The four lanes stand in a row
along the north edge in R0, none mirrored, so each lane's probe pins sit
straight above its own input registers in the array's column order. Lanes 0
and 1 are west of a central spine and lanes 2 and 3 east of it. The spine
holds the pclk pin and clock root, the egress, ``stall`` and
``egress_phase`` pins, the dividers, the second merger level, the step
counter and the stall OR. A band along the south edge holds each lane's
eight SRAMs under that lane, in pairs facing a shared pin channel (one of
each pair mirrored), with the FIFO control and prefetch beside them and the
first merger level under each lane pair. A strip of cell rows above the
lanes carries the spine's nets to the lanes' north-edge control pins.

Utilization is measured by our own floorplan check. For a lane it is the
cell area over the lane's core. For the top it is the top's cell and SRAM
area over the die's core less the lane footprints and the plain channels.

Sizes
~~~~~

The lane's floorplan holds 14,172 um2 of cells at ``GROUPS`` = 31, scan
flops included, so at 60% its core is 23,620 um2 (``make place-lane`` on
d236c98). Its outline is chosen so that the die comes out at 2.5:1: four
lanes of width ``w`` with the spine, the plain channels and the margins
give a die ``4w + 57`` um wide, and the lane's height plus the band, the
north strip and the margins (66.4 um) give its height, as the run record
Outline for a 2.5:1 die derives. That put the lane at 137.59 x 176.58 um
(24,296 um2) and the die at 606.96 x 243.00 um with the band of 58.8 um.
The band is now 54.2 um (below), and the lane keeps that shape: the die
is 606.96 x 238.41 um (144,705 um2, 2.55:1). A lane reshaped by the same
equation for the lower band gives 2.50:1 but no smaller die (144,795
um2), and its routed cells packed 70.4%, over the utilization check's band
(the run record Top outline: attempts at a lower band, attempts 6 and 7).

The requirements' 320,000 cells are placed cells. After placement at
``GROUPS`` = 31 a lane holds 83,192 cells and the top 32,380 cells and 36
macros, taps left out, which makes 365,000 in all (``make place-lane`` on the
flow of 5f25b7b, ``make place-top`` on that of c4f9f66). The top's estimate
of 34,000 is thus within 5% of its placed count. Synthesis gives 71,774
cells a lane and 15,110 at the top, and the limits plan 144,000 and 30,200
as the settings of the size check, which allows 1.5 times the setting.

The spine must carry some 520 north pins on every second M5 and M7 track,
which needs 31.1 um. The channels between lanes 0 and 1 and between lanes 2
and 3 are 5.8 um, under the 12 um limit.

ASAP7's horizontal layers are M2, M4, M6 and M8. Over the lanes the top has
only vertical M7, and over the SRAMs (blocked to M4) only M6 runs east to
west, so every horizontal top wire runs in the band. At placement, 837
nets cross the band's worst east-west cut on the placement of release 1.2
(read data, head and pair words of lanes 2 and 3, the write data and ties
of the SRAMs there, and the lanes' ring and scan pins), against 662 in the
first estimate. The SRAMs leave 394 M6 tracks, and each um of cell rows
above them adds about 22 tracks. The band was first sized for 900 nets,
which made it 58.8 um high. Trial global routes of the placed top
overflowed by 615 tracks with a 48 um band, by 72 with 51.9 um, by 10 with
54.2 um and by 8 with 58.8 um. The band is now sized for 800 nets, which
makes it 54.2 um high; its placement crosses 826 nets at the worst cut
against 850 tracks, and with the lanes of release 1.2 the top routes and
closes on it, with a taller region for the spine's output registers and
continued detailed routing (the run record Top outline: attempts at a
lower band, attempt 7).

The outline that the starting utilizations give is smaller than the one the
band allows. A lane at 60% is 24,930 um2 (139.27 x 179.01 um), over the
lane's die-area goal of 24,400 um2, which a lane of 14,172 um2 of cells
met; the figures below are those of that lane. The top's
cells and SRAMs take 13,690 um2 after placement (4,701 and 8,989 um2), which
need 22,080 um2 at 62%. With the four lanes, the four plain channels of
5.8 um and the margins, that makes a die of about 124,600 um2, which is the
die-area goal. At 2.5:1 the die is then 558 x 223 um. Its lanes, of
24,296 um2 each and ``(558 - 57) / 4 = 125`` um wide, are 194 um high, which
leaves 29 um for the band, the 5.4 um north strip and the margins, so a band
of about 22 um. A south band of SRAMs needs their 33.6 um and a halo on each
side, so it can't reach that outline, whatever the wires.

No outline at 2.5:1 reaches the goal under these layers and SRAMs. With
the SRAMs in a band and not a single row for a wire, the top still needs
43.4 um of height (margins, the north strip, 33.6 um of SRAMs and their
halos) and 57 um of width beside four lanes of 24,296 um2. The smallest die
with both is then 576 x 231 um, or 132,800 um2, and 129,600 um2 with egress
pins on every track of the spine. Columns of SRAMs in the spine or in the
lane pairs' channels cost more width than the band costs height (about
135,000 and 142,300 um2). The die-area goal thus follows from the starting
utilizations alone, and the record of the attempts gives these figures in
full.

The top's cells
(about 3,200 um2 after synthesis) and SRAMs (8,989 um2) would fit in a band
of 17 um at 62%, which is less than the SRAMs' own 33.6 um height. The
band is therefore sized from its wire count, and the top's starting
utilization is 29.3% at the floorplan and 32.9% placed against the
specification's 62%. Both misses are listed as open in the sign-off
pending list.

Layers
~~~~~~

The lane routes signals on M2 to M6 and the top on M2 to M7. The lane's
grid uses M1 and M2 rails with M5 and M6 straps, and its supply pins are
the M6 straps. The top keeps M8 and M9 for its grid.

RTL freeze
----------

The RTL was frozen at commit 8902160. Until 43a4ece, listed below, every
change was to the bench, the constraints and the flow. The
outline that goes with it is the one that the utilization check gives on
the routed layouts: a die of 606.96 x 243.00 um (2.50:1) and a lane of
137.59 x 176.58 um, at 68.5% in the lane and 38.2% at the top by our own
metric. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 43a4ece
     - ``egress_phase`` reads a run flag and count of its own, on the
       ordinary pclk tree, instead of the divider's registers (the clock
       unit, ``pcc_clk``)
     - the top's first whole sign-off, check clocks: ``egress_phase``'s
       register stood 109 ps from the mean of the port registers against
       a limit of 33 ps, because it read registers clocked at the root of
       the tree
   * - 35100ea
     - The merger order and queue stall change. One round-robin order over
       the four lanes decides every grant of the merger, and the spine takes
       the older pair word first (``pcc_merge``). ``QUEUE_STALL`` is
       ``BURST_GROWTH + 3``, one word higher (``pcc_pkg``)
     - The merger's tree of 2:1 arbiters gave a lane alone in its pair every
       second word, not the round robin over four lanes that
       Holzminden-PCC interface, section Egress, gives. Below 27 groups a
       flush, or an apply with two markers, that completed two words into an
       empty queue reached ``QUEUE_STALL`` (then 2) and raised the stall with
       the block nearly empty
   * - d236c98
     - ``QUEUE_WORDS`` is ``QUEUE_STALL + INFLIGHT_GROWTH + 2``, 26 words at
       31 groups and 5 below 27 (``pcc_pkg``)
     - Two words of slack above the in-flight growth are all that the
       queue's sizing asks; a third word costs each lane 512 scan flops and
       took the lane's outline over its die-area goal

Power and IR drop
-----------------

The static drop limit of 3% per rail is shared out between the levels, since
their drops add: 1.0% inside a lane and 2.0% at the top. The drop is judged at
the typical corner (0.7 V), which leaves 7 mV to the lane and 14 mV to the
top. Each SRAM is taken at 4 mW, and each lane at the power of its own
workload run, which the sign-off measured at 28.2 mW. The grids are sized
for the 81 mW that the routed lane drew with the power analysis's default
activity (116 mA at 0.7 V), which covers a busier workload. At that power
the four lanes and the 32 SRAMs (128 mW) draw most of the top's current,
about 0.7 A with the top's own cells.

Lane grid
~~~~~~~~~

The lane's cells sit on M1 and M2 rails along the rows. M5 straps of 0.12 um
run north to south, a VDD and a VSS strap every 2.7 um (10 rows), and M6
straps of 0.288 um run east to west every 5.4 um. The M6 straps are the
lane's supply pins: the top lands on them all over the lane, and the lane's
own check feeds it there.

Most of the lane's drop is between the cells and M5, in the rails and in the
via stacks from M2 up to M5, which have two or three cuts a level. With the
M5 straps every 5.4 um the routed lane dropped 0.75%, in the rows under the
north edge. Every 2.7 um each stack serves half as much rail, and the drop
fell to 0.39% (VDD) and 0.27% (VSS). At the workload's power the sign-off
read 0.62% and 0.48% on the earlier grid and 0.31% and 0.23% on this one. The straps take 8% of M5's tracks from
the router, and the global route still used only 37% of those left.

Bumps
~~~~~

The top is fed from an area array of micro-bumps at 40 um pitch with 20 um
pads, VDD and VSS in a checkerboard, centred on the die, with as many rows
and columns as fit with every pad inside the die: 15 columns by 6 rows, 45
bumps a net. The die takes its probe bus from the array beside it and is
only 607 x 238 um, so it is packaged as a fine-pitch flip-chip die on
an interposer or in a stack, where copper micro-bumps of 40 to 55 um pitch
are the usual choice. A C4 array at 150 um would put only four bumps on the
die. We take the finest common pitch because ASAP7's M9 is thin (about
0.4 ohm per square) and the drop grows with the distance between a net's
bumps. At 50 um only four rows fit on the die, the lowest 46 um above its
south edge, and the band under it dropped 2.9%. Counting only rows that
have a full pitch of the die's height left the die of 238.41 um with five
rows at 40 um, the lowest 39.2 um above the south edge, and the sign-off's
IR check read 2.41% on VSS at an SRAM in the band; the six rows that fit
read 1.65% (the run record Top outline, attempt 7).

The check's sources are the points where the pads land on the M9 straps of
their net. The script ``scripts/bumps.py`` places the array from the pitch
and pad that the grid script sets, and puts a point every 2.5 um along each
strap under a pad, since a pad holds the strap at its voltage over its whole
width.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Purpose
   * - M9
     - 4 um, VDD and VSS alternately 5 um apart
     - under the bumps, north to south over the die
   * - M8
     - 1.6 um, VSS and VDD 1.0 um apart, a pair every 8 um, one pair
       inside the north strip
     - east to west over the die
   * - M7
     - 0.544 um, a pair every 10.8 um over each lane
     - from M8 down to the lanes' M6 pins
   * - M5 over the SRAMs
     - 0.312 um, a pair every 1.92 um
     - from M8 down to the SRAMs' M4 stripes
   * - M5 in the band and strip
     - 0.12 um, a pair every 10.8 um
     - from M8 down to the top cells' M1 and M2 rails

The M9 pairs repeat four times a bump pitch and are placed so that every pad
covers two straps of its own net, 2.5 and 7.5 um from its centre. Counting
only the metal of one net, M9 then spreads current north to south like a
sheet of 1.0 ohm per square, and M8 east to west like one of 2.0.

The north strip's cells reach the grid only where an M8 strap crosses the
strip's M5 straps, so the M8 pairs are placed from the strip and not from
the core's edge: one pair is centred in the strip's 16 rows (4.32 um) and
the others repeat every 8 um from it, whatever height the lanes have. A
pair of 1.6 um straps 1.0 um apart (M8's spacing for straps of 1 um and
wider) takes 4.2 um of the strip; two 2 um straps, which M8 allows, would
need 5 um. The power grid stage stops if either net lacks a whole strap
over the strip, and the floorplan check's item north strip straps checks
the placed layout again. A grid placed from the core's edge left the strip
of release 1.4 with a VDD strap only, and its cells dropped 14.9% on VSS.

The SRAMs take their 4 mW through the M5 straps over them alone, so these
are 0.312 um wide: with 0.12 um straps the SRAMs dropped 1.2%, and with
0.312 um 0.8%. Every stack from M5 to M8 has at most four rows of cuts,
because its pads on M6 close some six M6 tracks. Over the SRAMs, whose straps stand 1.92 um apart, each
M8 row with its stacks closes those tracks across the whole band, where M6 is
the only layer that runs east to west. M8 therefore repeats every 8 um and
not every 6, which cut the trial global route's overflow from 14 to 5 (3 with
the earlier grid) for about 0.1% more drop at the SRAMs.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Our session
     - Sign-off
     - Limit
     - Worst place
   * - lane, VDD
     - 0.39%
     - 0.31%
     - 1.0%
     - clock buffers under the north edge
   * - lane, VSS
     - 0.27%
     - 0.23%
     - 1.0%
     - the same
   * - top, VDD
     - 1.52%
     - 1.81%
     - 2.0%
     - the band's lowest rows, beside the SRAMs
   * - top, VSS
     - 1.62%
     - 1.79%
     - 2.0%
     - the same

Our sessions took the routed lane at 81 mW, and the placed top with lanes at
80 mW, SRAMs at 4 mW and clock trees built for the analysis. The sign-off
took the final layouts at the workload's power: 28.15 mW for the lane, and
351.5 mW for the top, with each SRAM at 7.16 mW, since the check adds the
4 mW to the 3.16 mW of the SRAM's Liberty. In our sessions the SRAMs reach
1.1% and the lanes' pins 0.5%, and with the lanes at 120 mW, or at 28.2 mW,
the top's worst drop stays at 1.6%, since it lies in the band. The runs are
recorded in IR drop of both levels. The whole runs of release 1.5, with
the M8 straps at 1.6 um and a pair inside the north strip, read 0.32%
(VDD) and 0.24% (VSS) in the lane and 1.68% and 1.82% at the top, both at
SRAMs in the band (run records Lane, whole sign-off, thirteenth run, and
Top, whole sign-off, thirteenth run); the top's fourteenth run, of release
1.6, read the same.
