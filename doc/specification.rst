=========================
Utiel-TSU specification
=========================

Utiel-TSU is the triangle setup engine of one raster front end. It sits between
primitive assembly and the rasterizer, takes three screen-space vertices per
triangle, and returns the three edge equations, the clipped bounding box and
the depth plane of every triangle that survives snapping and culling. The
attributes of each triangle pass through unchanged and leave after its setup
result. The block is one flat ASAP7 hard macro with eight two-port SRAMs. One
build serves two speed grades, with the core clock at 1.2 GHz (833 ps) or at
1.1 GHz (909 ps). Ports, registers, resets and the rules for requests that
meet are in the Utiel-TSU interface document. This document defines what the
block computes, bit for bit, and how the arithmetic is scheduled.

Overview
========

A triangle is three position beats on the west position port. Its attribute
group, one to three beats, arrives on the west attribute port independently of
the positions. The datapath launches a triangle in the cycle in which its third
position beat is accepted and produces its setup result a fixed number of cycles
later. Results wait in the result queue for the east result port, and the
attribute group of each result follows on the east attribute port.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Work
   * - Ingress
     - position port register, beat counting, frame alignment, admission
   * - Snap
     - x and y to 1/256 pixel, guard band, non-finite inputs
   * - Edge and bounds
     - edge coefficients, bounding box, scissor clip, top-left rule
   * - Cull
     - orientation, zero area, face and empty-box culls
   * - Depth plane
     - area to float, reciprocal, depth slopes, corner depth, offset
   * - Attribute buffer
     - 42 slots of three rows in four 128x64 SRAMs, attribute output
   * - Result queue
     - 32 results of two rows in four 64x64 SRAMs, result output, credits
   * - Register ring
     - ring node, configuration, counters, crossings to the core

Frame and sharing factor
========================

The arithmetic runs on a frame of K cycles, where K is the top-level parameter
``CYCLES_PER_TRIANGLE``. Legal values are 3 to 6, and the default is 4. A phase
counter runs freely from 0 to K-1 and is cleared by the core reset. The first
cycle after the core reset is a phase-0 cycle. A triangle is launched only in
phase 0, so at most one triangle enters the datapath per frame.

Time inside the datapath is counted in cycles from launch. Cycle t = 0 is the
cycle in which the third position beat is accepted (``pos_valid`` and
``pos_ready`` both high), and it is always a phase-0 cycle. Every operation of
a triangle has a fixed cycle t, the same for every K. Each shared unit has K
issue slots per frame, one per phase, and an operation issued at cycle t uses
slot t mod K. The issue cycles below are chosen so that, for every K from 3 to
6, no slot of any unit copy is used twice, with exactly ceil(N/K) copies of a
unit that carries N operations per triangle.

Number formats
==============

Positions are FP32 in pixels. After snapping they are 21-bit two's-complement
integers in units of 1/256 pixel (called X and Y below). Depth values, slopes
and the offset settings are FP32.

Floating-point rules
--------------------

Every floating-point operation of the block follows these rules, which differ
from IEEE 754 only in the handling of denormals and NaN payloads.

* Operands are flushed on use: an operand with a zero exponent field and a
  nonzero fraction is read as a zero of the same sign.
* A NaN result is always the quiet NaN 0x7FC00000. A NaN operand gives a NaN
  result, as do inf - inf and 0 x inf.
* Otherwise the exact result is rounded to 24 significant bits, to nearest with
  ties to even, with an unbounded exponent. If the rounded result is 2^128 or
  larger in magnitude it becomes an infinity of its sign. If it is below
  2^-126 in magnitude it becomes a zero of its sign.
* An exact zero sum is +0, except that (-0) + (-0) is -0. The sign of a zero
  product is the exclusive OR of the operand signs.
* Subtraction a - b is a + b with the sign of b inverted.

Integer-to-float conversions in the depth plane are exact (22-bit values) or
rounded by the same rule (the 44-bit area). An integer zero converts to +0,
which fixes the sign of the zero products that follow from it.

Snap
====

Each vertex is snapped as its beat arrives. For x (and alike for y):

1. If the exponent field is 255 (infinity or NaN), the vertex is non-finite and
   the triangle is dropped.
2. If the exponent field is 0, the value is zero (denormals flush) and X = 0.
3. Otherwise X is x times 256 rounded to the nearest integer, ties to even.
4. The vertex is inside the guard band when -2^20 <= X <= 2^20 - 1, that is
   [-4096, 4096) pixels. A triangle with any vertex outside the band is
   dropped.

The band test is made after rounding. For example x = 4095.998046875 (that is
4096 - 1/512) rounds to X = 2^20 and is outside, while x = -4096.001953125
rounds to X = -2^20 (ties to even) and is inside.

The depth value z of each vertex is flushed (a denormal becomes a zero of its
sign). A z with exponent field 255 marks the triangle as non-finite in depth
(see Depth plane). The tag of the triangle is the tag field of its first beat.

Edge and bounds
===============

Vertices are numbered 0, 1 and 2 in arrival order. The deltas are 22-bit
two's-complement values:

* dx1 = X1 - X0, dy1 = Y1 - Y0, dx2 = X2 - X0, dy2 = Y2 - Y0.

Bounding box
------------

With xmin, xmax, ymin and ymax the extremes of the snapped vertices, the
pixel box is the set of pixels whose sample point can lie inside. The sample
point of pixel (px, py) is (256 px + 128, 256 py + 128) in 1/256-pixel units.
With >>> an arithmetic shift:

* bx0 = (xmin + 127) >>> 8, bx1 = (xmax - 128) >>> 8
* by0 = (ymin + 127) >>> 8, by1 = (ymax - 128) >>> 8

The box is clipped to the scissor, whose four bounds are inclusive 13-bit
two's-complement pixel coordinates:

* cx0 = max(bx0, scissor_xmin), cx1 = min(bx1, scissor_xmax)
* cy0 = max(by0, scissor_ymin), cy1 = min(by1, scissor_ymax)

The box is empty when cx0 > cx1 or cy0 > cy1. A surviving box lies within
[-4096, 4095] on both axes and fits 13 bits.

The corner sample point is Px = 256 cx0 + 128, Py = 256 cy0 + 128.

Edge equations
--------------

Edge k is the edge opposite vertex k and runs from vertex a to vertex b:
edge 0 from 1 to 2, edge 1 from 2 to 0, edge 2 from 0 to 1.

* A_k = Ya - Yb
* B_k = Xb - Xa
* C_k = A_k (Px - Xa) + B_k (Py - Ya)

E_k(x, y) = A_k (x - Px) + B_k (y - Py) + C_k is then the edge function at any
point in 1/256-pixel units. For a triangle with positive twice-area every E_k is
positive in its interior. A_k and B_k fit 22 bits because the band keeps every
coordinate difference below 2^21 in magnitude. Px - Xa and Py - Ya fit 22 bits
for every surviving triangle, and C_k fits 46 bits.

Orientation and the top-left rule
---------------------------------

Twice the signed area is the 44-bit integer

* area2 = dx1 dy2 - dx2 dy1

which equals E_2 at vertex 2. A surviving triangle with area2 < 0 has its edge
coefficients negated (A_k, B_k and C_k all become their negatives), so that the
rasterizer always finds the interior where E_k > 0. The depth plane is computed
from the original vertices and is not affected.

After that, edge k is a left edge when A_k > 0 and a top edge when A_k = 0 and
B_k > 0. One is subtracted from C_k of every edge that is neither. The
rasterizer then covers a sample exactly when all three edge functions are
greater than or equal to zero.

Cull
====

Each launched triangle has exactly one outcome, taken in this order:

.. list-table:: Outcomes
   :header-rows: 1

   * - Outcome
     - Condition
     - Counter
   * - dropped
     - a non-finite x or y, or a vertex outside the guard band
     - ``TRI_DROPPED``
   * - zero-area cull
     - area2 = 0
     - ``CULL_ZERO_AREA``
   * - face cull
     - back-facing and cull mode bit 0, or front-facing and cull mode bit 1
     - ``CULL_FACE``
   * - empty-box cull
     - the clipped box is empty
     - ``CULL_EMPTY_BOX``
   * - result
     - none of the above
     - ``RESULTS_SENT`` once sent

Cull mode bit 2 is the front-face select, 0 at reset. With bit 2 at 0 a
triangle with area2 > 0 is front-facing and one with area2 < 0 back-facing;
with bit 2 at 1 a triangle with area2 < 0 is front-facing and one with
area2 > 0 back-facing. That is, a triangle is back-facing when (area2 < 0)
xor bit 2. The cull mode resets to 0, so no triangle is face-culled after a
ring reset until software sets bit 0 or 1 and commits. This is the graphics
API's default (face culling off), which a context restored after power gating
expects.
A zero-area triangle is culled as such before its facing is looked at.

The cull mode is loaded into the core with the other settings, only while no
triangle is in the datapath, so the face cull and the facing bit of one
triangle's result (beat 0 bit 234) always come from one setting.

Depth plane
===========

Every step below is one floating-point operation under the rules above, or an
exact conversion. Pixel distances are the integer deltas times 2^-8.

.. list-table:: Depth plane operations
   :header-rows: 1

   * - Name
     - Operation
   * - fdx1, fdy1, fdx2, fdy2
     - dx1, dy1, dx2, dy2 times 2^-8, exact
   * - dz1, dz2
     - z1 - z0, z2 - z0
   * - p1, p2, p3, p4
     - dz1 x fdy2, dz2 x fdy1, dz2 x fdx1, dz1 x fdx2
   * - nx, ny
     - p1 - p2, p3 - p4
   * - farea
     - area2 times 2^-16, rounded to FP32
   * - r
     - reciprocal of farea, below
   * - dzdx, dzdy
     - nx x r, ny x r
   * - cdx, cdy
     - (Px - X0) and (Py - Y0) times 2^-8, exact
   * - q1, q2
     - dzdx x cdx, dzdy x cdy
   * - m
     - the larger magnitude of dzdx and dzdy, below
   * - s1, s2
     - z0 + q1, s1 + q2
   * - o1
     - m x scale + bias, as a product then a sum
   * - o
     - o1 clamped, below
   * - z
     - s2 + o

The result carries z (the depth at the corner sample point with the offset
applied), dzdx and dzdy (depth change per pixel in x and in y).

Larger slope
------------

m is formed by comparing bits 30:0 of dzdx and dzdy as unsigned integers. m is
the one with the larger value, dzdx on a tie, with its sign bit cleared. A NaN
slope therefore always wins.

Offset clamp
------------

The comparisons are ordered (a NaN compares false, and -0 equals +0) and flush
their operands like every other operation, so a denormal clamp acts as zero and
clamps nothing:

* if clamp > 0 and o1 > clamp, o = clamp;
* if clamp < 0 and o1 < clamp, o = clamp;
* otherwise o = o1.

Reciprocal
----------

farea is normal and nonzero for every triangle that is not culled. Write it as
(-1)^s 2^E M / 2^23 with M the 24-bit significand (2^23 <= M < 2^24) and E the
unbiased exponent. The reciprocal uses a 1,024-entry seed table indexed by the
ten fraction bits i = M[22:13]:

* T[i] = the integer nearest to 2^24 / (2048 + 2i + 1), which lies between
  4097 and 8188 and is stored as 13 bits.

One Newton step follows in integer arithmetic:

1. P = M T (37 bits; P / 2^36 approximates M T / 2^36 = 1).
2. D = 2^37 - P.
3. Dt = D >> 10 (the low ten bits are dropped).
4. Q = T Dt (40 bits). Q / 2^39 approximates 2^23 / M.
5. Q is normalized at its leading one (bit 38, or bit 37 when Q < 2^38) and
   rounded to 24 bits, to nearest with ties to even. A carry out of the
   rounding renormalizes.

Then r = (-1)^s (Q / 2^39) 2^(-E), with Q rounded as in step 5. Over every
significand the relative error of r against 1/farea is below 2^-21 (the worst
case is 2^-21.56), which the reference model checks exhaustively. The
exponent of r stays in range for every area that fits 44 bits, and the rounding
never carries out for any table entry. Note that r is not exact even when farea
is a power of two: farea = 64 gives r = 0x3C7FFFFC, not 2^-6.

Non-finite depth
----------------

When any z of the triangle has exponent field 255, the result carries the quiet
NaN 0x7FC00000 in z, dzdx and dzdy, its non-finite flag is set, and the
triangle is counted in ``NONFINITE_Z``. Its edges and box are computed as
usual. Only a triangle that gives a result is counted there. A dropped or culled
triangle with a non-finite z is counted under its own outcome alone. An infinity or NaN that arises inside the depth arithmetic from finite
inputs (a slope that overflows, for example) follows the floating-point rules
and sets no flag.

Result layout
=============

A result is two 256-bit beats. Beat 0 is sent first, and beat 1 with
``res_last``. Fields are two's complement unless noted, bit 0 upward:

.. list-table:: Result beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - A_0
   * - 43:22
     - B_0
   * - 89:44
     - C_0
   * - 111:90
     - A_1
   * - 133:112
     - B_1
   * - 179:134
     - C_1
   * - 192:180
     - cx0
   * - 205:193
     - cx1
   * - 218:206
     - cy0
   * - 231:219
     - cy1
   * - 232
     - area2 < 0, edges negated (unchanged by cull mode bit 2)
   * - 233
     - non-finite depth
   * - 234
     - back-facing under cull mode bit 2, that is (area2 < 0) xor bit 2;
       equal to bit 232 while bit 2 is 0
   * - 255:235
     - zero

.. list-table:: Result beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - A_2
   * - 43:22
     - B_2
   * - 89:44
     - C_2
   * - 121:90
     - z (FP32)
   * - 153:122
     - dzdx (FP32)
   * - 185:154
     - dzdy (FP32)
   * - 217:186
     - tag
   * - 255:218
     - zero

Modulo schedule
===============

The shared units and their latencies are listed below. An operation issued at
cycle t has its operands selected into the unit's input register in cycle t and
its result readable from cycle t + latency.

.. list-table:: Shared units
   :header-rows: 1

   * - Unit
     - Operations per triangle
     - Latency
     - Copies at K = 3, 4, 5, 6
   * - 22x22 signed multiplier
     - 8
     - 2
     - 3, 2, 2, 2
   * - FP32 multiplier
     - 9
     - 3
     - 3, 3, 2, 2
   * - FP32 adder
     - 8
     - 3
     - 3, 2, 2, 2
   * - reciprocal
     - 1
     - 5
     - 1

.. list-table:: Issue cycles (the same for every K)
   :header-rows: 1

   * - Unit
     - Operation and issue cycle
   * - integer multiplier
     - dx1 dy2 at 4, dx2 dy1 at 5, A_0 (Px - X1) at 6, B_0 (Py - Y1) at 6,
       A_1 (Px - X2) at 7, B_1 (Py - Y2) at 7, A_2 (Px - X0) at 8,
       B_2 (Py - Y0) at 9
   * - FP multiplier
     - p1 at 6, p2 at 8, p3 at 9, p4 at 10, dzdx at 17, dzdy at 19, q1 at 21,
       q2 at 22, m x scale at 23
   * - FP adder
     - dz1 at 3, dz2 at 5, nx at 12, ny at 14, s1 at 25, m x scale + bias at
       26, s2 at 28, z at 31
   * - reciprocal
     - at 10

Within one unit kind, the operations that share a residue t mod K go to copies
0, 1 and so on, in the order of the table. The fixed steps between them are:

.. list-table:: Fixed steps
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - third position beat accepted
   * - 1, 2
     - port register, snap of vertex 2 in two stages
   * - 3
     - snapped vertices ready, deltas and box extremes
   * - 4
     - box corners and scissor clip, deltas to float
   * - 5
     - corner sample point and relative coordinates
   * - 6
     - corner distances to float
   * - 7
     - area sum (area2)
   * - 8, 9
     - area to float
   * - 8
     - outcome decided (drop and cull)
   * - 8 to 12
     - edge sums, negation and top-left rule as products arrive
   * - 22
     - larger slope (m)
   * - 29
     - offset clamp
   * - 34
     - result packing
   * - 35, 36
     - result queue write of beats 0 and 1
   * - 36, 37
     - queue read and east port register
   * - 38
     - first result beat at the east pins

Latency
-------

With an empty result queue and ``res_ready`` high, the first result beat of
every surviving triangle is at the east pins in cycle L = 38 for every K, which
meets the 44-cycle limit. The slot waits of the schedule are already inside
the issue cycles above. A dropped or culled triangle gives no result.

Flow control
============

A credit is taken at launch and returned when the second beat of its result is
accepted, or in cycle 9, the cycle after the outcome decision, for a dropped or
culled triangle. The result queue holds 32 results, and there are 32 credits,
so the datapath never stalls. The attribute buffer has 42 slots, shared by a
triangle and its group as the interface document describes. Throughput at full
load is one triangle per K cycles.

Sizes and margins
=================

.. list-table:: Derived sizes
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - X, Y
     - 21 bits
     - band [-2^20, 2^20 - 1] in 1/256 pixel
   * - A, B and deltas
     - 22 bits
     - difference of two band values, magnitude below 2^21
   * - C
     - 46 bits
     - two products below 2^42 each, plus the top-left step
   * - area2
     - 44 bits
     - two products below 2^42, difference below 2^43
   * - box
     - 13 bits
     - [-4096, 4095] pixels after the clip
   * - credits
     - 32
     - queue rows (64) over two beats; covers 38 cycles of latency at K = 3
       (13 triangles) with 19 results queued behind a stalled east port
   * - attribute slots
     - 42
     - 32 credits plus 10 groups ahead of their triangles; 42 x 3 = 126
       of 128 rows
   * - in flight in the datapath
     - ceil(35 / K)
     - 12 at K = 3, 9 at K = 4

Outline
-------

The core is 1.3 times as wide as tall and sized so that the standard-cell area
after scan replacement plus the 2,060 um2 of SRAM fills 53% of it. At RTL
freeze the scan-replaced netlist has 7,507.0 um2 of cells, so the core needs
(7,507.0 + 2,059.9) / 0.53 = 18,051 um2, or 153.19 x 117.84 um at 1.3 : 1.
The height is rounded to 436 rows of 0.27 um (117.720 um) and the width to
1.3 times that on the 0.054 um site grid (2,834 sites, 153.036 um). With a
margin of 1.08 um on every side for the pins, the die is 155.196 x 119.880 um,
or 18,604.9 um2, and the netlist fills 53.10% of the core.

The outline is part of the hand-off and is fixed in the floorplan settings as
these numbers. A later netlist is placed in the same outline, and the floorplan
check fails if its starting utilization moves more than one point from 53%.
The estimate of 148 x 114 um in the plan assumed 0.137 um2 per cell. The
frozen netlist averages 0.169 um2 per cell after scan replacement.

Floorplan
=========

The floorplan follows the data flow from west to east. The core is
153.036 x 117.720 um inside a margin of 1.08 um, and the die is
155.196 x 119.880 um.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - the attribute SRAMs A0 to A3 against the north edge, centred on the
       width, as two pairs with a 20 um channel between them (the macros of
       each pair stand back to back with their pin edges facing outward), the
       attribute input logic west of them and the attribute output logic east
       of them
   * - south-west
     - position port, snap and vertex store
   * - south-centre
     - edges and bounds, the shared multipliers and adders, the reciprocal,
       cull and the depth pipeline
   * - south-east
     - the result queue SRAMs Q0 to Q3 as a two-by-two block 16.8 um in from
       the east edge and 15.1 um up from the south edge, each pair with its pin
       edges facing outward, and the result port
   * - south edge
     - clocks, resets, the ring ports and scan

Twenty clusters of spare gates for metal-only changes stand on a grid of
about 30 um over the rows, clear of the port register columns at the west and
east edges, one of them in the channel between A1 and A2. They are added
after global placement and count in the start, 15.75 um2 or 0.09 points
(the integration notes list them).

The SRAMs are placed only in R0 and MY, with their M4 pins on routing
tracks. Channels between macros are either 20 um wide or closed, because rows
narrower than 14 um get no taps. Pins lie on M4 and M6 on the west and east
edges and on M5 and M7 on the south edge: position pins on the southern half
of the west edge and attribute pins on its northern half, result pins on the
southern half of the east edge and attribute output pins on its northern
half.

Signals route on M2 to M7. The supply rails on M1 and M2 reach a mesh of M8
and M9 straps at a 5.4 um pitch, and the supply pins are the M9 straps. Each
SRAM's supply pins join the mesh through stacks four cuts wide. The queue
block sits under straps of both nets, which keeps the static drop at its
macros within the 3% limit.

Clocking
========

``clk`` and ``ring_clk`` each enter on the south edge and drive their own
tree. The two clocks are asynchronous. Every signal that crosses between them
passes a two-stage synchronizer, or is a word held stable by a four-phase
handshake whose request and acknowledge are synchronized, as the interface
document describes. Scan shift runs both clocks at 10 ns with ``scan_en``
high.

The ``clk`` tree is gated at two levels. Each unit takes its clock through a
unit gate near the root, and the leaf gates of its data registers sit below
that gate, each enabled by the valid bit of the stage before it. A unit gate
is open in the cycles in which its unit holds work, so an idle cycle clocks
only the groups that must see the next triangle, beat or ring request
arrive, and the SRAMs. The port and skid registers load on their own
handshake through leaf gates, which are copied so that each stands within
about 17 um of its registers. Every gate is an instance of the clock gate
wrapper ``tsu_clock_gate``.

Unit clock gates
----------------

.. list-table:: Unit gates of ``clk``
   :header-rows: 1

   * - Unit gate
     - Registers below it
     - Leaf gates below it
     - Enable terms, or'ed
   * - ``u_setup.u_front_unit_gate``
     - live chain and snap (411)
     - the snap's vertex and shift gates (4)
     - ``rst``, ``launch_possible``, ``beat_valid``, ``shift_valid``,
       ``setup_live``
   * - ``u_setup.u_frame_unit_gate``
     - frame hold, edge and bounds, cull (4,036)
     - frame hold and edge stages (58)
     - ``rst``, ``setup_live``
   * - ``u_setup.u_depth_unit_gate``
     - depth plane with the reciprocal (2,596)
     - depth stages and operand registers (57)
     - ``rst``, ``setup_live``
   * - ``u_setup.u_result_unit_gate``
     - result hold (512)
     - the result hold's stage (1)
     - ``rst``, ``live[34]``
   * - ``u_attr_buffer.u_read_unit_gate``
     - survivor queue, output sequencer and attribute output port (837)
     - survivor entries, port output and skid (3)
     - ``rst``, ``decide_valid``, survivor queue not empty, ``read_issue``,
       a beat held in the port, ``res_valid``
   * - ``u_result_queue.u_queue_unit_gate``
     - queue control, second beat and result port (801)
     - second beat, port output and skid (3)
     - ``rst``, ``result_valid``, ``second_pending``, ``stored`` not zero,
       ``read_issue``, a beat held in the port
   * - ``u_counter_unit_gate``
     - counts and snapshot, the core link's loaded configuration (663)
     - ``u_snapshot_gate``, ``u_config_gate`` (2)
     - ``rst``, ``counting``, ``link_pending``

``setup_live`` is a register that holds the OR of live bits 1 to 34 one cycle
late. It is high from cycle 2 to cycle 35 of a surviving triangle and up to
cycle 9 of a dropped or culled one, whose live bits end at the outcome. The
front also needs the launch edge, so it opens while a third position beat can
be accepted (``launch_possible``), while a beat stands in the port register
(``beat_valid``) and while the snap's shift stage holds one
(``shift_valid``). On the read side ``decide_valid`` stands for a survivor's
push and ``res_valid`` for the token that a result's second beat adds. A beat
is held in a read port while its memory, output or skid register is valid.
``counting`` is the OR of the eight registered events that the counts add one
cycle later. ``link_pending`` is high while a configuration, clear or
snapshot request has passed its synchronizer and is not yet acknowledged.

The groups below stay on the ungated part of the trees. The idle figures are
those of the release 1.7 build at 833 ps (run record 027).

.. list-table:: Groups on the ungated tree
   :header-rows: 1

   * - Group
     - Registers
     - Idle power
     - Reason
   * - admission (``u_admit`` with its binding and in-flight queues)
     - 373
     - 0.180 mW
     - ``attr_ready`` stays high while a slot is free, so a group's first
       beat can be taken in any idle cycle. No registered enable opens a
       gate in time for that beat.
   * - attribute write side (``u_attr_buffer``)
     - 441
     - 0.380 mW
     - as for admission. The data and row registers of the port sit behind
       the port gate, which is enabled from the port.
   * - ingress (``u_ingress``)
     - 136
     - 0.054 mW
     - it captures the position port and runs the frame phase, and
       ``launch_possible`` and ``beat_valid`` come from its registers
   * - core reset synchronizer (``u_core_reset``)
     - 2
     - 0.011 mW
     - its output ``rst`` opens every unit gate
   * - crossing synchronizers and handshake registers (``u_core_link``)
     - 11
     - 0.018 mW
     - a request from the ring can arrive in any cycle
   * - enable registers (``setup_live`` and the counters' ``counted``)
     - 9
     - 0.002 mW
     - they form the enables. The figure is that of ``setup_live``, since
       ``counted`` is reported with the counters.
   * - clock buffers of the eight SRAMs
     - --
     - 0.315 mW
     - each SRAM is clocked from a tap of the ungated tree that is chosen for
       its lead over the registers at its ports, and a gate in that path
       would need a tap of its own with the same lead
   * - ``ring_clk`` domain
     - 821
     - 0.039 mW
     - it runs at 200 MHz and keeps its own leaf gates

Enable rules
------------

#. A unit gate's enable is high in every cycle in which the unit holds work
   and in the cycle before work enters it. No triangle, beat or count waits
   for a clock, so the latency stays at 38 cycles and nothing stalls.
#. The enable is a register output, or a short OR of register outputs placed
   next to the gate, and is not a function of any port. A unit gate sees the
   clock about 160 to 210 ps before the registers that launch its enable,
   which leaves no room for a late valid bit (see Enable timing).
#. The synchronized core reset ``rst`` is a term of every enable, so each
   unit is clocked in each cycle of a core reset and every synchronous reset
   acts over the whole reset. A reset of the minimum length given in the
   interface document (section Resets) therefore clears every unit.
#. Each term is a register with a synchronous reset, so no enable is unknown
   after reset. The four-state reset check covers the enables.
#. ``scan_en`` drives the test enable of every gate, unit gates included, so
   that every flop shifts.

An enable that stays high longer than these rules need costs power and
changes no output. One that falls while its unit holds work drops or delays a
result.

Enable timing
-------------

A unit gate stands near the root, where it sees the clock 71 to 127 ps after
the edge at SS, while the registers that launch its enable are leaves that
see it at about 277 to 284 ps. The enable therefore has one period less that
difference, less the 27 ps setup uncertainty and the gate's setup time of 83
to 98 ps, plus the pessimism removed on the shared clock path (11 to 19 ps).
At 833 ps that leaves about 510 to 575 ps from the launching register's clock
pin for its clock-to-output delay, the OR and the wire. At 909 ps each budget
is 76 ps longer. The table gives the three paths of the release build that
set the range, from the flow's report on the routed block.

.. list-table:: Enable paths at SS, 833 ps
   :header-rows: 1

   * - Unit gate
     - Launching register
     - Launch clock
     - Gate clock
     - Gate setup
     - Budget
     - Enable path
     - Slack
   * - ``u_setup.u_frame_unit_gate``
     - ``u_core_reset.second_stage``
     - 277.3 ps
     - 71.1 ps
     - 97.9 ps
     - 513.2 ps
     - 239.3 ps
     - 273.9 ps
   * - ``u_result_queue.u_queue_unit_gate``
     - ``u_core_reset.second_stage``
     - 277.3 ps
     - 108.9 ps
     - 83.2 ps
     - 565.7 ps
     - 453.4 ps
     - 112.2 ps
   * - ``u_attr_buffer.u_read_unit_gate``
     - ``u_attr_buffer.u_port.skid_valid``
     - 284.3 ps
     - 126.8 ps
     - 92.3 ps
     - 575.0 ps
     - 447.7 ps
     - 127.3 ps

The reset synchronizer's output starts the worst path at the frame and queue
gates, because ``rst`` is buffered across the block to every register with a
synchronous reset. Sign-off gives the unit gates' enables 123 to 310 ps of
setup slack at SS at 833 ps, the queue gate the worst, and at least 254 ps of
hold slack (run record 027).

Clock tree
----------

Both trees are built from BUFx4 and BUFx8 with a BUFx12f at each root. The
ungated trunk toggles at every load, and these sizes keep idle power within
its limit (run record 011). The builder copies the unit gates into their
branches and aims at a 48 ps slew at the registers, and the leaf gates are
held while it runs so that it does not copy them. Its own leaves behind the
unit gates took 1,032 to 1,500 buffers, and copies of every gate drew 2.14 mW
in the gates at full load (run record 027). The builder can also take a deep
tree that costs about 0.45 mW more at full load, so the tree stage stops on
more than 1,000 buffers over both trees and the SRAM clock buffers (run record
024).

A unit gate sees the clock about 200 ps before its registers, while the
registers on no unit gate are a few sinks on the same trunk. Left to the
builder, they would be clocked far ahead of the gated registers, which would
break the port skew and ask for about 110 ps of hold repair on the short paths
from them into the gated units (the position port register into the snap, for
one). Every branch below the trunk must therefore reach the same depth. The
tree stage stops when the mean arrival at SS of any unit gate's registers, or
of the registers on no unit gate, lies more than 10 ps from the mean of all
registers. The port skew, the distance of the farthest port register from the
mean arrival of all registers, must be at most 25 ps at SS and at FF, well
inside sign-off's limit of 5% of the period.

Each SRAM has its own clock buffer on a tap of the ungated tree, at the level
that clocks the SRAM 39 to 67 ps before the earliest register that drives its
inputs, so that the SRAM's 50 ps hold is met without delay cells (run record
015). The queue SRAMs are tapped at the root's output, through a copy of the
root buffer. From taps below it, the short trunk above the unit gates left
them only 10 to 27 ps ahead of their drivers, and 301 hold cells went to their
data pins (run record 027). Each SRAM buffer hangs on a copy of the tree
buffer that drives its level, beside it, because the SRAM wires on a trunk net
of the register tree had made the 330 registers below it 35 ps late, most of
them port registers (run record 025).

Scan chains
-----------

The 16 scan chains are cut by location after global placement, 15 on ``clk``
and one on ``ring_clk``, each running north and back south through a strip of
the core. Once the tree stands, each chain is reordered so that the flops of
one leaf buffer follow each other, because a shift path between two leaves
needs delay cells for their skew. The order by leaf continues below the unit
gates, and the enable register ``setup_live`` is a scan flop like any other.
The leaf groups after the first fall into bins of 5 ps of clock arrival, taken
from the latest to the earliest, so that a link between leaves launches later
than it captures or at most 5 ps earlier, and within a bin each next group is
the nearest. A chain keeps its flops and both ends, so its length and its
ports do not change (run records 013, 015 and 024). A link toggles with its
flop's functional output, and the order by place keeps the links short
(25,100 um in all). Following the arrival inside a bin as well would lengthen
them and remove few delay cells, since a link between two leaves needs them
for the derate on the unshared clock path whichever leaf is later (run record
025). A link of over 25 um is driven by a BUFx2 beside its launching flop, so
that the functional net on the flop's output does not carry the link's wire
(run records 018 and 021).

Power
=====

Standard-cell power is measured at TT on the routed netlist with extracted
parasitics, with the activity of the testbench's workload, quarter and idle
runs at each grade's period (release 1.7 in run record 027, release 1.5 in
run record 025). The share is that of full load at the same period.

.. list-table:: Standard-cell power by load
   :header-rows: 1

   * - Load
     - Release 1.7, 833 ps
     - Release 1.5, 833 ps
     - Release 1.7, 909 ps
     - Release 1.5, 909 ps
   * - full (one triangle per 4 cycles)
     - 21.83 mW
     - 22.41 mW
     - 20.01 mW
     - 20.55 mW
   * - quarter (one triangle per 16 cycles)
     - 7.32 mW (33.5%)
     - 8.12 mW (36.2%)
     - 6.73 mW (33.6%)
     - 7.46 mW (36.3%)
   * - idle (clock running)
     - 1.48 mW (6.8%)
     - 3.26 mW (14.6%)
     - 1.37 mW (6.8%)
     - 3.00 mW (14.6%)

At 833 ps idle falls by 1.78 mW. What remains is the trunk above the unit
gates (0.32 mW), the SRAM clock buffers (0.32 mW), the other groups on the
ungated tree with the ring domain (0.68 mW), the closed units with their gates
and the buffers above them (0.11 mW) and the leakage of the other cells (0.05
mW). Full load falls by 0.57 mW, mostly in the trunk, the counters and the
edge unit's tree.

Quarter load stays above the 30.1% that i + (K/16)(1 - i) gives for the new
idle share. At one triangle per 16 cycles two or three triangles are in
flight, since a surviving triangle holds live bits from cycle 1 to 35, so
``setup_live`` stays high and the front, frame and depth gates stay open
through the run. The read side stays open too, because a survivor waits in its
queue from its outcome until its group has left. Only the result hold, the
result queue and the counters close between triangles.

The front, frame and depth gates close only when the datapath has emptied. In
the testbench they wake for each run's first triangle after configuration or a
reset, for the drains and the racer sweep of the configuration run, for the
settings written while idle in the edges run, and after pauses of the position
stream in the streams and ring runs. At full load they are closed only before
the first triangle and after the last (12% of the run), and the result gate
opens one cycle in four. Over the bench's twelve runs (133,226 cycles) the
enables moved as follows (run record 027).

.. list-table:: Unit gate activity over the testbench's runs
   :header-rows: 1

   * - Unit gate
     - Rises
     - Falls
     - Cycles closed
     - Shortest closed interval
   * - ``u_setup.u_front_unit_gate``
     - 1,333
     - 1,344
     - 53.1%
     - 1 cycle
   * - ``u_setup.u_frame_unit_gate``
     - 459
     - 470
     - 54.9%
     - 1 cycle
   * - ``u_setup.u_depth_unit_gate``
     - 459
     - 470
     - 54.9%
     - 1 cycle
   * - ``u_setup.u_result_unit_gate``
     - 7,433
     - 7,445
     - 93.3%
     - 3 cycles
   * - ``u_attr_buffer.u_read_unit_gate``
     - 643
     - 655
     - 54.0%
     - 1 cycle
   * - ``u_result_queue.u_queue_unit_gate``
     - 2,077
     - 2,089
     - 72.9%
     - 1 cycle
   * - ``u_counter_unit_gate``
     - 14,778
     - 14,789
     - 80.2%
     - 1 cycle

An enable falls about once more per run than it rises, because every gate is
open during the reset at the start of a run.

Speed grades
============

The faster bin of the GPU runs the raster front end at 1.2 GHz, so the block
is closed with ``clk`` at 833 ps and the same build is signed off again at
909 ps. Both grades keep the cycle behaviour at every port, K = 4, the latency
of 38 cycles, the pins, the outline and the port budgets in ps. The period
reaches the functional and scan shift constraints as the variable
``CLK_PERIOD_PS``, and with it the bounds of one core period on the crossings
and resets. The sign-off configuration ``utiel_tsu`` judges the block at 833
ps and ``utiel_tsu_1100mhz`` at 909 ps, each with its own design file, whose
clock period the testbench takes for all twelve runs.

.. list-table:: Figures that follow the period
   :header-rows: 1

   * - Figure
     - 833 ps
     - 909 ps
   * - throughput at K = 4
     - 300.1 million triangles/s
     - 275.0 million triangles/s
   * - bound on crossings and resets
     - 833 ps
     - 909 ps
   * - port skew limit (5% of the period)
     - 41.65 ps
     - 45.45 ps
   * - snapshot age, latest edge before the read
     - 19.167 ns
     - 19.091 ns

The interface document states the snapshot bound of the slower grade, which
holds in both. Release 1.1 met setup at 909 ps with 26.4 ps of sign-off slack,
so moved by the 76 ps between the periods its worst endpoints would fail by up
to 50 ps: the depth reciprocal (-50 ps), the edge vertex-to-box path (-45 ps),
the counters' increment (-20 ps) and ``res_ready`` into the result queue
(-15 ps), with ``pos_valid`` into ``pos_ready`` at +1 ps. Every layout stage
aims at 833 ps, while synthesis aims at 909 ps: aimed at 833 ps it built
faster structures throughout, about 110 um2 and 0.2 mW more, where the
layout's repair takes only the paths that need it to 833 ps (run records 017
and 024). No stage of the frame had to move.

Power is judged at both periods, and the slower grade binds the idle share,
since leakage and any other power that does not scale with the clock weigh
more against a smaller full load. The GPU's budget gives each block at most
19.7 pJ per cycle at full load, 1% above release 1.1, which is 23.6 mW at
1.2 GHz and 21.6 mW at 1.1 GHz. From release 1.5 the block keeps 1% under it,
19.5 pJ or 23.4 and 21.45 mW, and sign-off's whole-workload power is held to
83.5 mW at 833 ps and 77.6 mW at 909 ps, 0.2 mW under the figures that stand
for the budget there.

Cell use
========

Synthesis maps to LVT cells of x1 drive and above, and scan replacement and
the start are measured on that netlist. From global placement on, the
inverters and the NAND, NOR, AOI, OAI, XNOR and XOR gates may take their
fractional drives (xp33, xp5 and xp67), which have fewer fins and about half
the input capacitance of x1. In release 1.5 about 18,000 cells use them, and
logic draws 6.1 mW at full load at 833 ps against 7.2 mW with x1 as the
smallest size (run record 025). The delay cells HB1xp67 to HB3xp67 are left
to hold repair, so that every one of them is a hold repair cell. SLVT is
offered from the second timing repair of each stage on, to keep it well under
28% of the cells. RVT, the x1p5 NAND2 and NOR2, DFFHQx4 (which has no scan
twin) and the negative-edge and asynchronous-reset flops are never used. The
flow's settings give the reason for each.

Choice of K
===========

The power targets bound K. Each triangle costs about the same energy whatever
K is, so with i the idle power as a share of full load, quarter load (one
triangle per 16 cycles) is i + (K/16)(1 - i) of full load. The 40% limit then
needs i at most 20% at K = 4, 12.7% at K = 5 and 4% at K = 6, and the idle
limit is 15%. K = 5 and K = 6 need the same number of unit copies.

Every K from 3 to 6 was synthesized and placed at 909 ps (run record 006,
flow at commit 8f8f94d, placement repair at SS with scan flops, 5% OCV and 27 ps of
uncertainty). K = 3 and K = 4 were then measured for standard-cell power at
the three loads on the placed netlists (commit f65e810, TT corner, placement
parasitics, activity from the testbench's workload, quarter and idle runs in
the four-state simulator, SRAM power excluded).

.. list-table:: Trial netlists
   :header-rows: 1

   * - K
     - Synthesized cells
     - Placed cells
     - Placed WNS (ps)
     - Full load (mW)
     - Idle share
     - Quarter share
   * - 3
     - 48,982
     - 52,715
     - +24.7
     - 24.58
     - 4.8%
     - 23.3%
   * - 4
     - 44,439
     - 48,017
     - +14.8
     - 18.25
     - 6.5%
     - 30.4%
   * - 5
     - 40,761
     - 44,428
     - +18.3
     - not measured
     - --
     - --
   * - 6
     - 39,790
     - 42,984
     - +17.3
     - not measured
     - --
     - --

Energy per triangle above idle was 63.8 pJ at K = 3 and 62.1 pJ at K = 4,
which bears out the estimate, and the measured quarter shares lie within 0.6
points of it. Both K = 3 and K = 4 meet both power limits, and K = 4 comes
nearest to the planned 50,000 placed cells, so K = 4 is the chosen value and
the default of ``CYCLES_PER_TRIANGLE``. The power figures have no clock tree
yet, which adds power at every load. On the routed block at K = 4, with its
tree and extracted parasitics, idle is 13.7% and quarter load 35.6% of full
load (run record 011).

RTL by release
==============

Releases 1.0 to 1.2 were built from the RTL of commit c8de15c, the RTL of the
first whole sign-off run. Commit 864c9b6 put release 1.3's front-face select
into the sources, and releases 1.4 and 1.5 build that RTL unchanged. Release
1.6 changed two constants of the ring's registers (the reset value of
``CULL_MODE`` bit 0 and the identity) in metal on release 1.5's layout.

The RTL in ``rtl/`` contains both constants of release 1.6 and, from commit
538a6e8, the unit clock gates, which were added because release 1.5 idled at
14.6% of full load against the 15% limit (run record 027). Release 1.7 is a
base spin on new masks, built from that RTL.

A metal-only change on a released layout is made with the change stages in
``flow/change``, on that release's finished database. Every change to
``rtl/`` needs a reason from a report, a review or a failing test, and each
one is recorded in ``runs/`` with that reason.

History
=======

.. list-table::
   :header-rows: 1

   * - Release
     - Function
   * - 1.0
     - the block as specified here, without the front-face select, at 1.1 GHz
   * - 1.1
     - unchanged
   * - 1.2
     - unchanged, with the 1.2 GHz speed grade
   * - 1.3
     - cull mode bit 2 (front-face select) and result beat 0 bit 234, made as
       a functional ECO on the routed block of release 1.2
   * - 1.4
     - unchanged from 1.3, with the front-face select in the RTL
   * - 1.5
     - unchanged from 1.4
   * - 1.6
     - the cull mode resets to 0 instead of 1 and the identity register reads
       0x54530002 instead of 0x54530001, made as a metal-only ECO on the
       routed block of release 1.5, on its spare cells
   * - 1.7
     - unchanged from 1.6 at the ports, with the cull mode's reset value and
       the identity in the RTL, and unit clock gates that stop the clock of
       each unit that holds no work
