Routing to a clean router check
===============================

The routing stage routes the tree-built block globally on M2 to M7, repairs
setup and hold on the global routes at both corners, and starts detailed
routing only when global routing ends without overflow and setup at SS is no
worse than -15 ps. Four runs decided the floorplan that the router needs.
Global routing had no overflow in every one of them, so each fault lay in the
floorplan's own shapes and was mended there.

Port pins off their tracks
--------------------------

The first detailed route hung at about 1,900 markers after 19 passes, all of
the same kind and all at the die edge:

.. code-block:: text

   violation type: Same Net
       srcs: net:scan_in[0] net:scan_in[0]
       bbox = (1.6200, 0.0000) - (1.6440, 0.4000) on Layer M5

The pin placer snapped each pin to the layer's LEF offset, which is 0 on M5
and M7, while the tracks start at 12 nm and 16 nm. Every pin lay a quarter
pitch off its track, and the router's jog into it broke same-net spacing. The
pins now take the offset and pitch of the block's own track grid.

SRAM pins without an access point
---------------------------------

The next run stopped at the start of detailed routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_attr_buffer.u_sram_a1.u_macro/rdata_out[0]
   (fakeregfile_128x64). 888 pins have none

The SRAM pins are 24 nm stubs on M4 at the pin edge, and the router found a
way into them only where that edge lay on an M5 track. That held for
``u_sram_a0`` and ``u_sram_a2`` alone. With the edges moved onto M5 tracks the
next run reached every pin, but hung at 2,369 markers, most of them same-net
spacing at the queue SRAM pins, because the pins lay between M4 tracks. Each
SRAM is now moved east and south onto the next place that meets both, by less
than one pitch. The stacked queue SRAMs are then kept 0.1 um apart, since the
M4 pitch would otherwise leave a 32 nm gap between their pins, under the
end-of-line spacing (2 markers in the run before the last). The floorplan
check counts a gap narrower than two halos as closed, because no row fits in
it.

Supply via stacks
-----------------

With the pins mended the router reached 546 markers in four passes and then
found the supply grid:

.. code-block:: text

   [WARNING DRT-9910] 4308 violations are left after 5 rounds; this layout does not close.
   4272 violation type: Cut Spacing ... on Layer V8

Each M8 strap lies over a rail of its own net, and where a rail or SRAM stack
rises to M9 under such a strap, its two V8 cuts stood 17 nm from the strap's
own V8 array. The floorplan now removes those 1,085 stack cuts after the grid
is built. The stack's M8 landing lies on the strap, which the array joins to
M9 at the same place, so every rail and SRAM pin stays connected.

======================  ========  ===============  =============  =========
Run                     Overflow  Router markers   Stopped by     Wall time
======================  ========  ===============  =============  =========
port pins off track     0         1,919 (pass 18)  hand, hung     2.4 min
SRAM pin edges          0         none routed      DRT-0073       12 s
SRAM pins off M4        0         2,369            hand, hung     1.5 min
V8 stack cuts           0         4,308            DRT-9910       32 s
queue SRAM gap          0         2                end of route   26 s
final                   0         0                clean          21 s
======================  ========  ===============  =============  =========

Result
------

The block routes clean in 13 s of detailed routing on eight threads. On
extracted wires, read back through SPEF, setup at SS has +17.4 ps and hold at
FF +6.2 ps. Setup at FF and hold at SS have +239 ps and +22.7 ps. Repair on
the global routes added 1,930 hold buffers to the 4,604 of the tree stage.

ASAP7 has no antenna rules, so the antenna check has nothing to find and
reports no violation.

The layout tool's extraction does not reach its timer without the SPEF. An
early version of the stage reported the global-route estimates after
detailed routing, and a fresh session without the SPEF saw no wire at all and
showed hold at FF at -19.6 ps.
