Holzminden-PCC interface
========================

This document gives what is seen at the ports and registers of the concentrator
(`pcc`) and of its lane partition (`pcc_lane`). It is complete enough to verify
from: the testbench and the reference model are written from it and from the
plan. Sizes follow from the sizing parameter ``GROUPS`` (now 31), set in
``rtl/pcc_pkg.sv``. A byte count written as a formula holds for any ``GROUPS``
in 16 to 34.

Top ports
---------

Every port is a scalar or a packed vector. Outputs are driven straight from
registers, and no input reaches an output without passing a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pclk``
     - in
     - 1
     -
     - probe clock, 1.5 GHz
   * - ``prst_n``
     - in
     - 1
     - async
     - reset of the pclk family (pclk, pclk2, pclk4), active low
   * - ``probe_data``
     - in
     - 4096
     - pclk
     - probe bus; bits ``1024*i +: 1024`` belong to lane ``i``
   * - ``probe_valid``
     - in
     - 1
     - pclk
     - the sample on ``probe_data`` in this cycle is to be taken
   * - ``stall``
     - out
     - 1
     - pclk
     - asks the array to stop sending samples
   * - ``egress_phase``
     - out
     - 1
     - pclk
     - high in the pclk cycle that ends on a pclk4 rising edge
   * - ``egress_valid``
     - out
     - 1
     - pclk4
     - an egress word is offered
   * - ``egress_data``
     - out
     - 512
     - pclk4
     - the word; byte ``k`` of the lane's record stream at bits ``8*k +: 8``
   * - ``egress_lane``
     - out
     - 2
     - pclk4
     - the lane that made the word
   * - ``egress_ready``
     - in
     - 1
     - pclk4
     - the controller takes the word offered in this cycle
   * - ``rclk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to the pclk family
   * - ``rrst_n``
     - in
     - 1
     - async
     - reset of the ring, active low
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - 33
     - rclk
     - frame into the ring
   * - ``ring_in_ready``
     - out
     - 1
     - rclk
     - the ring takes the frame offered in this cycle
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - 33
     - rclk
     - frame out of the ring
   * - ``ring_out_ready``
     - in
     - 1
     - rclk
     - the host takes the frame offered in this cycle
   * - ``sclk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode: every register is clocked by ``sclk``
   * - ``scan_en``
     - in
     - 1
     - sclk
     - 1 while shifting
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 40 each
     - sclk
     - scan chains: 0 to 7 at the top, ``8 + 8*i`` to ``15 + 8*i`` in lane ``i``

In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. The chains are
stitched after placement.

Clocks
------

pclk2 and pclk4 are made by dividing pclk. The top has a 2-bit counter on pclk
whose low bit is the top's pclk2 and whose high bit is pclk4. Each lane has
its own pclk2 divider. Every divider is held at zero at the end of a
pclk-family reset, and all six are released on the same pclk edge. So after
reset the top's and the lanes' pclk2 are in phase, pclk2 and pclk4 rise
together on every other pclk2 edge, and pclk4 rises on the first pclk edge
after release.

``egress_phase`` is high in the pclk cycle before each pclk4 rising edge, so
a receiver on pclk can find the edges on which the egress changes.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block.
Every register is reset synchronously, so a reset acts only while its
clocks run. pclk must run whenever ``prst_n`` is asserted, and rclk whenever
``rrst_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports while in reset
   * - ``prst_n``
     - 32 pclk cycles
     - the pclk, pclk2 and pclk4 logic of the top and of every lane: dividers,
       timestamp, crossbar pipeline, window, packer, queue, FIFOs, merger,
       stall; active selects return to their defaults
     - ``stall`` is 1, ``egress_valid`` is 0; ``probe_valid`` must be held 0
   * - ``rrst_n``
     - 8 rclk cycles
     - ring nodes, top registers, the ring side of the apply and flush
       handshakes
     - ``ring_in_ready`` and ``ring_out_valid`` are 0

The outputs reach their reset values after the reset input falls, and keep
them until the logic behind them has left reset: ``stall`` within 4 pclk
cycles, ``egress_valid`` within 12 pclk cycles (three pclk4 cycles, since it
is reset on pclk4), and ``ring_in_ready`` and ``ring_out_valid`` within 4 rclk
cycles. The dividers run while the reset is asserted, so the pclk2 and
pclk4 logic is reset on running clock edges. After ``prst_n`` rises they are
held at zero for 4 pclk cycles, then start together 11 pclk cycles before the
logic leaves reset. ``stall`` falls no earlier than 8 pclk
cycles after ``prst_n`` rises, once every lane's pipeline is running, and in
this design on the 22nd pclk edge. ``ring_in_ready`` rises on the 4th rclk
edge after ``rrst_n`` rises, once every ring node has left reset, so no frame
is taken by a node in reset. Edges after a reset input falls or rises are
counted from the first edge of its clock that samples the new level, which
is edge 1.

A pclk-family reset alone leaves the ring side, the shadow selects and the
top registers unchanged. After ``prst_n`` rises, ``stall`` stays high until
the block is ready to take samples. Samples are accepted from the first
cycle in which ``stall`` is low; those presented before it are ignored. The
timestamp restarts at 0. An apply in progress when ``prst_n`` falls is
dropped: its handshake still completes, and the active selects after the
reset are the defaults. A flush that has not yet been taken when ``prst_n``
falls is dropped, and its ``FLUSH`` bit clears. So is a flush written while
the pclk family is in reset, if its logic is still in reset (below) when the
request reaches it, about four pclk cycles after the write's response.

The pclk logic is in reset from the 5th pclk edge after ``prst_n`` falls to
the 21st after it rises. The ring side sees each change through a
synchronizer on rclk, two rclk edges later, or three if the synchronizer
resolves late. While it sees the reset, top ``STATUS`` bit 0 and lane
``STATUS`` bit 1 read 1, and a write to ``APPLY`` is refused. On an otherwise
idle ring, the node that performs a request of hop h takes it h rclk cycles
after ``ring_in`` does. An ``APPLY`` for lane i taken at ``ring_in`` up to the
(20 - 6i)th pclk edge after ``prst_n`` rises is therefore refused, one taken
from the (27 - 6i)th edge on is performed, and one taken in between may be
either. For lane 1 these are the 14th and the 21st edge.

A ring reset alone leaves the pclk family running: traffic, the active
selects and the record streams are unchanged, except that the top registers
return to their reset values, ``LANE_ENABLE`` and ``THRESHOLD`` among them. The shadow selects are not
reset by ``rrst_n``. An apply whose handshake is cut by ``rrst_n`` either
completes with the shadow selects as they were or does not happen. The
active selects are never a mixture.

After both resets the shadow selects hold whatever they held before (random
after power-up), so software writes every select before its first apply.

Probe interface and stall
-------------------------

A sample is accepted in a pclk cycle where ``probe_valid`` is 1, from the
first cycle after reset in which ``stall`` is low (see Resets). Accepted samples are numbered from 0 after
reset; that number is the sample's step number, taken modulo 2^32.

``stall`` rises when any enabled lane's fill reaches the threshold register,
or its output queue holds ``QUEUE_STALL`` words or more. It falls when, for
every lane, the fill is below the threshold less the hysteresis register and
the queue holds fewer than ``QUEUE_STALL`` words. A lane's fill is the number
of words in its output queue plus the words written to its FIFO and not yet
read out of the SRAMs into the prefetch buffer. Of one lane, the read side
holds at most five words outside the fill: two in the prefetch, where an
SRAM read in flight takes one place, one in the merger's pair register of
its pair, and one each in the merger's skid and egress registers. The words
that a lane has made and that have not yet left at the egress are therefore
its fill plus at most five.

The stall is registered at three pclk stages after the FIFO write pointer, so
``stall`` is high at the port within 4 pclk cycles of the FIFO write that
crosses the threshold, with no contention. The array is expected to sample
``stall`` on the next pclk edge and to send no valid sample from the second
edge on. Samples that arrive while ``stall`` is high are still accepted: the
block never drops a sample at its pins. If the array ignores the stall and
a lane's queue is full, the words that the aligner completes are lost and the
lane's bit in ``OVERFLOW`` is set.

Record stream
-------------

Each lane turns its accepted samples into a stream of bytes, packed into
512-bit words with the first byte at bits 7:0. Records follow each other
without gaps and may straddle words. With ``G = GROUPS``:

* ``M = ceil(G/4)`` bytes of toggle map (``2G`` bits, sample 0 first, then
  zero bits up to the byte); map bit ``k`` is bit ``k mod 8`` of map byte
  ``k div 8``, and bit ``s*G + g`` is group ``g`` of sample ``s``;
* multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Record
     - Layout, first byte first
     - Bytes
   * - data
     - toggle map with at least one bit set, 32-bit tag (step number of the
       window's first sample), then the value of each group whose map bit is
       set, in map order
     - ``M + 4 + N``, N bits set
   * - run
     - all-zero map, 32-bit count of idle windows, never zero
     - ``M + 4``
   * - marker
     - all-zero map, 32-bit zero, one kind byte
     - ``M + 5``
   * - pad
     - a marker of kind 0x00, then zero bytes up to the end of the word in
       which the marker ends
     - ``M + 5`` to ``M + 68``

Marker kinds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Meaning
   * - 0x00
     - pad
     - the rest of the word is filler; the next record starts a new word
   * - 0x01
     - apply
     - new selects take effect from the first sample of the next data record
   * - 0x02
     - apply, second sample
     - new selects take effect from the second sample of the next data record
   * - 0x03
     - single sample
     - the next data record holds one sample only

A receiver reads a record's map first. A map with any bit set starts a data
record. An all-zero map is followed by a 32-bit field: a nonzero one is a
run count, and zero means a marker whose kind byte follows.

Windows
~~~~~~~

Accepted samples are paired in order into two-sample windows. A group of a
sample toggles when its value differs from that group in the previous
accepted sample. A window in which no group toggles in either sample is idle
and makes no record. The lane counts consecutive idle windows and sends the
count as a run record just ahead of the next record of any kind other than
a run. A count that reaches 2^32 - 1 is sent at once and counting restarts.

A data record's map holds the window's toggles, so it carries exactly the
group values that changed. A window may instead be forced, and then every
map bit of both samples is set and every group value is carried.

The first sample after reset is compared with an all-zero previous sample.

Apply
~~~~~

An apply copies the shadow selects into the active selects. The copy takes
effect at a sample boundary that the lane chooses, between two accepted
samples A and B, and the stream shows it as follows:

* If B is the first sample of a window, the lane sends a marker of kind 0x01
  and the window starting at B is forced.
* If B is the second sample of a window (A, B), the lane sends a marker of kind
  0x02 and the window (A, B) is forced. A is taken with the old selects, B
  with the new ones.
* If A is held as the first half of a window and no sample arrives in the
  cycle in which the apply acts, the lane closes A as a single-sample
  record: a marker of kind 0x03, then a data record whose map has every
  sample-0 bit set and every sample-1 bit clear, carrying all G groups of A
  and A's step number. The next sample then starts a window, which is
  preceded by a marker of kind 0x01 and forced. As for a flush, a sample
  that arrives in that cycle is B, and the case above applies.

Run records go before the marker. The toggle of the sample after a forced
window is taken against the last sample of that window, with its new
selects. An apply therefore never waits for samples to arrive.

Markers can meet when applies or a flush follow each other closely. Several
applies with no accepted sample between them give one marker. If the sample
that follows a 0x01 marker is closed as a single-sample record, by a flush
or by a further apply, the stream holds the 0x01 marker, then the 0x03
marker and the record. If a further apply falls inside the window that
follows a 0x01 marker, the forced window is preceded by the 0x01 and then
the 0x02 marker.

Flush
~~~~~

A flush request for a lane is a point in its sample sequence, between two
accepted samples. At that point the lane sends the pending run record, if
any; then, if a sample is held as the first half of a window and the next
accepted sample has not arrived in the same cycle, that sample as a
single-sample record (kind 0x03 marker and record as above); then a pad,
unless the stream already ends on a word boundary. If a held sample's
partner arrives in the cycle of the flush, the window is completed first and
the flush acts after it. If the sample that arrives in the cycle of the
flush starts a window, the flush waits one cycle for its partner: it acts
after the window if the partner arrives in the next cycle, and otherwise
closes that sample as a single-sample record. After a flush the lane's last
word has been written to its FIFO, and the next record starts a new word.

Lane enables
~~~~~~~~~~~~

A disabled lane accepts no samples: its step numbers still count every
sample that the top accepts. A flush or an apply of a disabled lane acts at
once, as when no samples arrive, and closes a held sample as a single-sample
record. Otherwise its held sample, run count and stream resume where they
stopped when it is enabled again. The words it has already made still drain
to the egress.

Egress
------

The egress is a valid/ready interface on pclk4. A word is transferred in a
pclk4 cycle in which ``egress_valid`` and ``egress_ready`` are both 1. While
``egress_valid`` is 1 and ``egress_ready`` is 0, ``egress_data`` and
``egress_lane`` hold.

The merger grants the lanes one word at a time in the round-robin order 0,
1, 2, 3, 0, ..., which starts at lane 0 after reset, and passes over a lane
that has nothing to send. A lane has something to send only while its
prefetch head holds a word. A word that is in the lane's FIFO but not yet in
its prefetch does not count, so another lane can be granted more than once
ahead of it. Once its head holds a word, a lane is granted before any other
lane is granted twice. Words leave at the egress in the order of their
grants, and so within a lane in the order in which they were made. Beyond
this rule the order across lanes depends on when words reach each lane's
prefetch, and is free.

Configuration ring
------------------

The ring carries 32-bit frames from ``ring_in`` through the top's node and
the nodes of lanes 0, 1, 2 and 3, in that order, to ``ring_out``. Each node
is a valid/ready register stage. Frames never overtake each other. A node's
ready is registered and is low in the cycle after it takes a frame, so a
node takes at most one frame every two rclk cycles. Both ring ports keep the
egress's hold rule: a frame, once offered, stays unchanged with its valid
high until it is taken. The host must keep a frame on ``ring_in`` until the
block takes it, and the block keeps one on ``ring_out`` until the host takes
it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - hop
     - the number of nodes still to pass; the node that sees 0 answers
   * - 28:27
     - op
     - 0 write, 1 read, 2 response, 3 reserved
   * - 26:20
     - address
     - register address within the node
   * - 19:18
     - status
     - in a response: 0 done, 1 refused, 2 busy, 3 no such register
   * - 17:16
     - reserved
     - zero
   * - 15:0
     - data
     - write data, or in a response the register's value after the access

A node that receives a request (op 0 or 1) with hop 0 performs it and sends
a response in its place: op 2, the same hop (0) and address, the status, and
the data. A request with a nonzero hop is passed on with hop decreased by
one. Responses and op 3 frames are passed on unchanged. So each request
leaves the ring as exactly one frame, in order: a response if a node took it,
else the request with hop decreased by five. Bits of a register that are not
defined read as zero, and writes to them are ignored. A write to a read-only
register (``ID``, the top's and a lane's ``STATUS``) is answered done with
the register's value and changes nothing. ``APPLY`` reads as 0, and a
response to a write of it carries 0. A response with status 3 carries data
0.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - ``ID``
     - 15:0
     - 0x50CC
     - read
   * - 0x01
     - ``THRESHOLD``
     - 8:0
     - 120
     - read, write
   * - 0x02
     - ``HYSTERESIS``
     - 8:0
     - 8
     - read, write
   * - 0x03
     - ``LANE_ENABLE``
     - 3:0
     - 0xF
     - read, write
   * - 0x04
     - ``FLUSH``
     - 3:0
     - 0
     - write 1 to request a flush of lane i; reads 1 until the lane has taken it
   * - 0x05
     - ``OVERFLOW``
     - 3:0
     - 0
     - read; write 1 to clear a bit
   * - 0x06
     - ``STATUS``
     - 0: pclk family in reset; 1: stall
     - 
     - read

``HYSTERESIS`` must be below ``THRESHOLD``. At or above ``THRESHOLD`` the
release level is 0, and the stall, once high, never falls, not even after a pclk-family
reset.

``THRESHOLD``, ``HYSTERESIS`` and ``LANE_ENABLE`` are meant to be written
while the pclk family is idle or in reset. Written in mid-traffic, the
stall compare can see a mixture of old and new settings for up to one rclk
cycle (the release level, ``THRESHOLD`` less ``HYSTERESIS``, follows one
rclk cycle after a write), which can only move the stall by that much. Each
lane enable bit is synchronized alone and acts on a sample boundary. A
``FLUSH`` bit reads 1 from the write until the lane has taken the flush and
the handshake is idle again, a few rclk cycles later, and a ``FLUSH`` bit
written while it reads 1 is ignored. A flush is taken at the pclk side about four
pclk cycles after the write's response and acts at the next sample boundary
of its lane.

Lane registers (hop 1 to 4 for lanes 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00 to G-1
     - ``SELECT[s]``
     - 6:0
     - not reset
     - read, write: the shadow select of slot s
   * - 0x40
     - ``APPLY``
     - 
     - 
     - write: start an apply
   * - 0x41
     - ``STATUS``
     - 0: apply in progress; 1: pclk family in reset
     - 
     - read

Slot ``s`` takes group ``SELECT[s]``, that is probe nets ``8*SELECT[s] +: 8``
of the lane. The default active selects are ``s``.

A write to ``APPLY`` while the pclk family is in reset is refused (status 1)
and changes nothing, whether or not an apply is in progress. A write to ``APPLY`` or to a ``SELECT`` register while
an apply is in progress is answered busy (status 2) and changes nothing. An
apply is in progress from its accepted write until both sides of the
handshake are idle again, a few rclk cycles after the copy.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring write to ``SELECT`` and an apply in progress
     - the write is answered busy; the shadow is unchanged during the copy
   * - apply and traffic
     - the copy takes effect at one sample boundary, as in Apply above
   * - apply and flush at the same boundary
     - the flush acts first, then the apply's marker starts the new word
   * - two lanes at the merger
     - granted in round-robin order, one word each (see Egress)
   * - stall rising and a sample arriving
     - the sample is accepted
   * - stall and release in one cycle (one lane asks, another releases)
     - the stall stays high while any lane asks
   * - FIFO full and a word in the lane queue
     - the word waits in the queue; nothing is lost until the queue is full

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pclk``, ``rclk``, ``sclk``
     - in
     - 1 each
     -
     - clocks
   * - ``prst_n``
     - in
     - 1
     - pclk
     - pipelined synchronous reset of the pclk family, active low; it
       releases the lane's pclk2 divider on the same edge as the top's
   * - ``rrst_n``
     - in
     - 1
     - rclk
     - synchronized ring reset, active low
   * - ``probe_data``
     - in
     - 1024
     - pclk
     - the lane's probe nets, straight from the top's pins
   * - ``probe_valid``, ``probe_flush``
     - in
     - 1 each
     - pclk
     - accepted and flush for the sample that was on ``probe_data`` two
       pclk cycles earlier
   * - ``stamp_value``
     - in
     - 32
     - pclk
     - step number of that sample
   * - ``fifo_valid``, ``fifo_data``
     - out
     - 1, 512
     - pclk2
     - one completed word, written to the top's FIFO at the next pclk2 edge
   * - ``fifo_ready``
     - in
     - 1
     - pclk2
     - the top's FIFO has room for two words
   * - ``queue_count``
     - out
     - ``QUEUE_COUNT_BITS``
     - pclk2
     - words in the output queue
   * - ``queue_overflow``
     - out
     - 1
     - pclk2
     - a completed word was lost in this pclk2 cycle
   * - ``ring_*``
     - 
     - 
     - rclk
     - as at the top
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - 
     - sclk
     - as at the top

``probe_valid`` into the lane is already gated by the lane enable and by the
pclk-family reset.
