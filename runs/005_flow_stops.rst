Stops of the flow on bad inputs
===============================

Each check that the flow adds was run once on a damaged copy of the project
and its build, and each stopped make with an error.

=================================  ==========================================  ====================================================
Damage                             Stage                                       Message
=================================  ==========================================  ====================================================
a false path to a missing pin      global placement                            ``constraints: [WARNING STA-0363] pin 'u_core_link.no_such_register*/D' not found.``
no output delay on ``res_*``       scan stitching                              ``constraints: check_setup -unconstrained_endpoints`` (258 endpoints)
attribute channel of -4 um         floorplan                                   ``[ERROR MPL-0041] Couldn't place u_attr_buffer.u_sram_a2.u_macro. Found overlap``
a VDD pin disconnected             floorplan                                   ``supplies: _046618_/VDD is not on VDD``
=================================  ==========================================  ====================================================

The floorplan check was also run on a copy of the placed DEF with
``pos_data[5]`` moved to the top of the west edge and ``u_sram_q0`` mirrored
to face its neighbour. It printed ``FAIL pins position`` and ``FAIL macro
u_sram_q0`` and exited 1. A macro placed off the manufacturing grid, outside
the core or turned by 90 degrees stops the floorplan stage through its own
macro check, which was not run on such a copy.
