============================
Utiel-TSU interface
============================

This document gives what is seen at the ports and registers of Utiel-TSU:
the handshakes, the register ring, the counters, the resets and the outcome
wherever two requests meet on one address or resource. What the block
computes is in the Utiel-TSU specification.

Ports
=====

Every data port uses a valid/ready handshake. A beat transfers in a cycle in
which valid and ready are both high at the rising edge. A source holds valid
and its data stable until the beat transfers. Neither west source may make its
valid depend on the other west port's ready, and ``res_ready`` and
``aout_ready`` may depend on nothing that the block drives.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - --
     - south
     - core clock, 833 ps (1.2 GHz grade) or 909 ps (1.1 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - --
     - south
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``pos_valid``, ``pos_data``, ``pos_ready``
     - in, in, out
     - 1, 128, 1
     - ``clk``
     - west, south half
     - position beats
   * - ``attr_valid``, ``attr_data``, ``attr_last``, ``attr_ready``
     - in, in, in, out
     - 1, 256, 1, 1
     - ``clk``
     - west, north half
     - attribute beats
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_ready``
     - out, out, out, in
     - 1, 256, 1, 1
     - ``clk``
     - east, south half
     - setup results
   * - ``aout_valid``, ``aout_data``, ``aout_last``, ``aout_ready``
     - out, out, out, in
     - 1, 256, 1, 1
     - ``clk``
     - east, north half
     - attributes out
   * - ``ring_in_*``
     - in (ready out)
     - 47 + 1
     - ``ring_clk``
     - south
     - ring flits in
   * - ``ring_out_*``
     - out (ready in)
     - 47 + 1
     - ``ring_clk``
     - south
     - ring flits out
   * - ``scan_en``
     - in
     - 1
     - --
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk`` (chains 0-14), ``ring_clk`` (chain 15)
     - south
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Position port
=============

A beat carries FP32 x in bits 31:0, y in 63:32, z in 95:64 and a 32-bit tag in
127:96. Beats are counted from reset in threes: vertex 0, 1 and 2 of one
triangle. The tag of a triangle is that of vertex 0, and the tag fields of
vertices 1 and 2 are ignored.

``pos_ready`` is a register output. For vertices 0 and 1 it is high from the
cycle that starts at the third rising edge of ``clk`` after ``rst_n`` rises.
For vertex 2 it is high only in a phase-0 cycle and only when all of these held
in the cycle before:

* a result credit is free,
* an attribute slot is bound to this triangle or a free slot exists,
* the core configuration has been loaded since the last core reset and no
  configuration update is waiting,
* the core is out of reset.

The conditions are taken after the events of that cycle, so a credit returned
or a slot freed in it counts as free, and a slot that the attribute port took
in it does not.

Accepting vertex 2 launches the triangle. A source that offers vertex 2 early
simply waits for the next phase-0 cycle in which the conditions hold.

Attribute port
==============

An attribute group is one to three beats of 256 bits, one for each vertex, and
its last beat carries ``attr_last``. A group that reaches its third beat
without ``attr_last`` ends there, is counted in ``ATTR_PROTOCOL_ERRORS``, and
the next beat starts a new group. Group n belongs to triangle n, in order.

``attr_ready`` is a register output. It is low while the core is in reset, and
at a group's first beat when no slot is free and none is bound to that group,
both taken after the events of the cycle before, as for ``pos_ready``. Within
a group it is high.

Slots and binding
-----------------

Triangle n and group n share one slot of the attribute buffer, taken by
whichever comes first: the launch of triangle n or the first beat of group n.
The side that takes it passes the slot number to the other side through an
in-order binding queue, so neither west stream waits for the other and the
slots bound how far either can run ahead. When the launch and the first beat
of the matching group fall in the same cycle, one slot is taken for both.

A slot is freed when the last beat of its group has been accepted on the east
attribute port. For a dropped or culled triangle it is freed in cycle 9, the
cycle after the outcome decision, if its group is complete by then, or else
when the group's last beat arrives, and beats of the group that arrive after
the decision are not written. A slot freed in cycle c can be taken from
cycle c + 1. No SRAM row is read in the cycle in which it is written.

The groups lag the positions by L triangles when group n starts only after
triangle n + L has launched, and the positions lag the groups by L when
triangle n is offered only after group n + L has been taken. With the east
ports ready, one triangle per K cycles is kept for groups up to 36 triangles
behind and for positions up to 10 groups behind. At larger lags, up to 41 either
way, launches or first beats wait for slots, and every triangle still
completes. With no attribute beats at all exactly 42 triangles launch, and with
no position beats exactly 42 groups are taken.

Result port
===========

Each surviving triangle gives two beats in launch order, beat 0 then beat 1
with ``res_last`` high. The layout is in the specification. ``res_valid`` may
rise in any cycle and stays high until the beat is accepted, with ``res_data``
and ``res_last`` stable. With an empty queue and ``res_ready`` high, beat 0 of
every triangle is at the pins 38 cycles after its launch cycle, whatever K is.
The queue counts as empty for a triangle when every earlier result has left by
cycle 37 after its launch and ``res_ready`` has been high since the launch. A
result is never at the pins earlier than cycle 38.

Attribute output port
=====================

Group n is sent in full, its beats in arrival order, with ``aout_last`` on its
last beat (the beat that carried ``attr_last``, or the third). Groups leave in
triangle order, and the first beat of group n is sent only in a cycle after
beat 1 of result n has been accepted on the result port. Groups of dropped and
culled triangles are never sent. The two east ports are otherwise independent:
``res_ready`` never has to wait for ``aout_ready`` or the reverse.

Register ring
=============

The ring carries single-flit packets on ``ring_clk``.

.. list-table:: Flit fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - a flit is present
   * - resp
     - 1
     - 0 for a request, 1 for a response
   * - write
     - 1
     - 1 for a write, 0 for a read; copied into the response
   * - hop
     - 4
     - nodes still to pass before the target
   * - addr
     - 8
     - register address; copied into the response
   * - data
     - 32
     - write data, or read data in a response

The node registers every flit and has a one-flit skid register, so a flit moves
through it in one ring cycle when its output is not stalled. ``ring_in_ready``
is driven from registers and is low when the skid register is full or the ring
domain is in reset.

* A request with hop not zero is forwarded with hop decremented.
* A request with hop zero is executed here and leaves as a response with resp
  set, write, hop (zero) and addr unchanged, and data the value read, or for a
  write the flit's data, unchanged, also where the write is ignored.
* A response passes unchanged.

Flits leave in the order in which they arrived. A read of a counter waits in
the node while the counter snapshot is not fresh (see Counters), which stalls
the flits behind it. A counter read that waits is held in the skid register, so
``ring_in_ready`` is low while it waits.

At the functional clock periods a counter read that waits after a clear is
executed at most 16 ring cycles after the edge that executes the clear. By the
snapshot handshake below, the clear's request rises one ring cycle after that
edge and its handshake ends 6 ring cycles later, the next snapshot request
rises within 5 more, and the read is executed 4 ring cycles after that
request, in the cycle after the copy. A clear waiting behind another adds 6
ring cycles, so the bound is 22 after the first of two clears executed back to
back.

While the core is in reset a counter read waits until the reset has ended and
a new snapshot has arrived. The ring sees the reset and sets ``STATUS`` bit 1
at most 3 ``clk`` cycles and 2 ring cycles after ``rst_n`` falls, and the wait
applies from the second ring edge after that one, so at most 3 ``clk`` cycles
and 4 ring cycles after the fall (22.7 ns at 909 ps). A counter read executed
before then returns the last snapshot, taken before the reset and within the
snapshot-age bounds.

Registers
---------

Addresses are register numbers. An address not listed reads as zero and
ignores writes, and a write to a read-only register is ignored; both still give
a response. A write-only register reads as zero. Unused bits read as zero.

.. list-table:: Register map
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x54530002
     - block identity and version: bits 31:16 0x5453, bits 15:0 the
       revision (see History)
   * - 0x01
     - ``STATUS``
     - RO
     - 0x00000001
     - bit 0 a configuration transfer is waiting or in flight; bit 1 the core is
       in reset as seen from the ring; bit 2 the counter snapshot is fresh
   * - 0x02
     - ``COMMIT``
     - WO
     - --
     - any write commits the staging copy
   * - 0x03
     - ``COUNTER_CLEAR``
     - WO
     - --
     - any write clears every counter
   * - 0x04
     - ``SCISSOR_X``
     - RW
     - 0x0FFF1000
     - 12:0 xmin, 28:16 xmax (13-bit two's complement pixels)
   * - 0x05
     - ``SCISSOR_Y``
     - RW
     - 0x0FFF1000
     - 12:0 ymin, 28:16 ymax
   * - 0x06
     - ``CULL_MODE``
     - RW
     - 0x00000000
     - bit 0 culls back-facing, bit 1 culls front-facing, bit 2 front-face
       select: at 1 a triangle with area2 < 0 is front-facing and one with
       area2 > 0 back-facing. No face is culled after a ring reset until
       software sets bit 0 or 1 and commits
   * - 0x07
     - ``OFFSET_SCALE``
     - RW
     - 0x00000000
     - FP32 slope scale
   * - 0x08
     - ``OFFSET_BIAS``
     - RW
     - 0x00000000
     - FP32 constant bias
   * - 0x09
     - ``OFFSET_CLAMP``
     - RW
     - 0x00000000
     - FP32 clamp, 0 for none
   * - 0x10
     - ``TRI_ACCEPTED``
     - RO
     - 0
     - triangles launched
   * - 0x11
     - ``TRI_DROPPED``
     - RO
     - 0
     - triangles dropped at snap
   * - 0x12
     - ``CULL_ZERO_AREA``
     - RO
     - 0
     - zero-area culls
   * - 0x13
     - ``CULL_FACE``
     - RO
     - 0
     - face culls
   * - 0x14
     - ``CULL_EMPTY_BOX``
     - RO
     - 0
     - empty-box culls
   * - 0x15
     - ``RESULTS_SENT``
     - RO
     - 0
     - results whose beat 1 was accepted
   * - 0x16
     - ``NONFINITE_Z``
     - RO
     - 0
     - results with non-finite depth
   * - 0x17
     - ``ATTR_PROTOCOL_ERRORS``
     - RO
     - 0
     - groups ended at the third beat without ``attr_last``

Registers 0x04 to 0x09 are the staging copy. Reads return the staging copy,
not the settings in use.

``STATUS`` bit 0 is set by a commit and during either reset. It is cleared
when no transfer is waiting and the ring has seen the acknowledge of the last
one fall, so it reads 1 after a ring reset until the core has loaded the reset
values.

Configuration update
====================

A write to ``COMMIT`` copies the staging copy into the committed copy in that
ring cycle. Later staging writes never change a committed value. When no
transfer is in flight, the committed copy is loaded into the holding register
and one transfer starts. A commit during a transfer waits, and when the
transfer ends the latest committed copy is sent. Two commits during one
transfer therefore deliver only the second, whole.

The holding register has no reset and is stable from request to acknowledge of
a four-phase handshake through two-stage synchronizers. When the core sees the
request it stops launching, waits until no triangle is in the datapath, loads
all settings in one cycle and acknowledges. Every triangle therefore uses
either the old or the new settings as a whole. A triangle whose vertex 2 is
accepted in the cycle in which the core sees the request still uses the old
settings, and the load waits until it has left the datapath, so the first
triangle on the new settings launches at least 38 cycles after the last
surviving triangle on the old settings, and at least 12 cycles after a dropped
or culled one. A staging write during a drain has no effect on the transfer.
Counters, the result queue and the attribute buffer keep working during a
drain.

Counters
========

The counters are 32 bits wide, count in the core and wrap. Event and clear in
the same core cycle give zero. The ring holds a snapshot of all eight counters,
taken in one core cycle, and ring reads return the snapshot. Snapshots are
requested by the ring one after another over a four-phase handshake.

A write to ``COUNTER_CLEAR`` starts a clear transfer (a four-phase handshake)
and marks the snapshot stale. A second clear waits for the first to end. The
snapshot is fresh again once a snapshot requested after the clear ended has
arrived. A read of a counter while the snapshot is stale waits for it, so a
read after a clear never returns a count from before the clear.

Snapshot age
------------

A counter read returns the counts as they stood after one rising edge of
``clk``, its snapshot edge. Every event at or before that edge is counted and
none after it. A launch counts at the edge that accepts vertex 2, and a result
at the edge that accepts its beat 1. A drop or a cull counts at the edge that
ends cycle 9 after the launch, a result with non-finite depth in
``NONFINITE_Z`` at that same edge, before its beats leave, and a protocol error
at the edge that accepts the group's third beat. A read is executed at the
rising ``ring_clk`` edge after which its response is first offered on
``ring_out``. When the node holds no other flit and ``ring_out_ready`` is high,
this is the edge that takes the request at ``ring_in``.

For a read executed at time t, the snapshot edge lies after t - 45 ns (nine
ring cycles) and no later than t - 19.091 ns (four ring cycles less one core
cycle of the 1.1 GHz grade). The same bounds hold in both speed grades, since
at 833 ps the latest snapshot edge is t - 19.167 ns.

The bounds follow from the handshake below, which repeats every six ring
cycles. The core answers within one ring cycle, because three core cycles
(2.73 ns at 909 ps, 2.50 ns at 833 ps) are shorter than one ring cycle.

.. list-table:: Snapshot handshake, from a request raised at ring edge R
   :header-rows: 1

   * - When
     - What happens
   * - ring edge R
     - the ring raises the request
   * - first ``clk`` edge after R
     - the snapshot edge
   * - second ``clk`` edge after R
     - the request has passed the core's two-stage synchronizer
   * - third ``clk`` edge after R
     - the core loads the snapshot and raises the acknowledge
   * - R + 3 ring cycles
     - the acknowledge has passed the ring's two-stage synchronizer, and the
       ring copies the snapshot and drops the request
   * - R + 6 ring cycles
     - the fall has passed both synchronizers, and the ring raises the next
       request

The load at the third edge takes the counts after the second, and each event
is registered once before it reaches the counters, so the snapshot holds the
events up to the first edge. A read executed at t takes the newest copy made
at an earlier ring edge, 1 to 6 ring cycles before t. Its snapshot edge lies
after the ring edge three cycles before the copy and within one core cycle of
it. A read that has waited for a fresh snapshot is held to the same bounds
from the edge at which it is executed.

Resets
======

Both resets are active low and asynchronous at the pins, and each passes a
two-stage synchronizer in its own domain. A domain is in reset from the second
rising edge of its clock after its reset pin falls until the second rising edge
after the pin rises. The testbench checks a window inside that time, from the
third rising edge after the pin falls to the second rising edge after it rises.
In every cycle of the window the domain's ready and valid outputs are low, so no
transfer is accepted at the edges from the fourth after the fall through the
second after the rise. The window starts one edge late to allow for registered
outputs, and a ready output may rise in the cycle after it ends.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen by the other domain
   * - ``rst_n``
     - 32 ``clk`` cycles
     - triangles in flight, the result queue, the attribute buffer, credits,
       slots, the vertex count, counters, the core configuration (marked not
       loaded)
     - the ring sees the core reset through a synchronizer, withdraws any
       transfer, and when the reset ends sends the committed configuration
       again and requests a new snapshot
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the staging and committed copies (to reset values), flits held in the
       node, any transfer in flight, the snapshot (stale)
     - the core sees the request withdrawn. After the reset the ring sends the
       reset values as a new configuration, which the core loads at its next
       drain

The minimum lengths hold with both clocks at their functional periods. While
the core is in reset ``pos_ready``, ``attr_ready``, ``res_valid`` and
``aout_valid`` are low. While the ring domain is in reset ``ring_in_ready`` and
``ring_out_valid`` are low.

After a core reset, both west sources and the rasterizer restart at a
triangle boundary: the first position beat is vertex 0 of a new triangle, and
the first attribute beat starts that triangle's group. Triangles and groups in
flight when the reset began are lost. The core accepts no triangle until the
configuration has arrived again. The first cycle in which vertex 2 can be taken
starts at most 3 ring cycles and K + 4 ``clk`` cycles after the later of the
two resets ends (22.3 ns at 909 ps with K = 4). For this transfer and for a
commit's, ``STATUS`` bit 0 clears at most 5 ring cycles after the core loads
the settings, which for a commit is at the end of its drain.

A ring reset discards the flits held in the node, including any that were
already accepted. The ring master must let the ring drain before it resets a
node, or time out and resend. No flit is duplicated.

Requests that meet
==================

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - counter event and clear in the same core cycle
     - the counter is zero afterwards
   * - staging write while a transfer is waiting or in flight
     - changes only the staging copy; the transfer carries the committed copy
   * - commit while a transfer is in flight
     - the committed copy is replaced; one transfer follows the current one
   * - clear while a clear is in flight
     - waits; both take effect in order
   * - clear waiting or in flight when a core reset begins
     - made again after the core reset ends. One that the core made before its
       reset began may not be made again. Either can happen.
   * - clear waiting or in flight when a ring reset begins
     - withdrawn, unless the core has already seen the request, in which case
       the counters are cleared. Either can happen.
   * - clear written while the core is in reset
     - made after the core reset ends
   * - slot freed and slot taken in the same cycle
     - the freed slot is not taken in that cycle
   * - launch and first beat of its own group in the same cycle
     - one slot for both
   * - result queue write and read
     - a row is never read in the cycle in which it is written
   * - result beat 1 accepted and the next group's first beat
     - the group's first beat leaves at the earliest one cycle later
   * - counter read while the snapshot is stale
     - the read waits for a fresh snapshot
   * - launch in the cycle in which the core sees a configuration request
     - the triangle uses the old settings; the load waits until it has left
       the datapath

History
=======

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - ``CULL_MODE`` reset
     - Ports, registers and results
   * - 1.0 to 1.2
     - 0x54530001
     - 0x00000001
     - ``CULL_MODE`` bits 1:0 only, bit 2 ignored on write and read as 0;
       result beat 0 bit 234 zero
   * - 1.3
     - 0x54530001
     - 0x00000001
     - ``CULL_MODE`` bit 2 and result beat 0 bit 234 added
   * - 1.4
     - 0x54530001
     - 0x00000001
     - unchanged from 1.3
   * - 1.5
     - 0x54530001
     - 0x00000001
     - unchanged from 1.3
   * - 1.6
     - 0x54530002
     - 0x00000000
     - the new ``ID`` and a ``CULL_MODE`` reset value that culls no face
   * - 1.7
     - 0x54530002
     - 0x00000000
     - unchanged from 1.6
