ECO round on the routed block
=============================

The ECO stage reads the routed database, times it on its own extraction read
back through SPEF, and repairs setup and then hold at both corners. Every net
on a new, resized or moved cell loses its wires, global routing is updated
incrementally, and detailed routing routes those nets again. It always
starts from the routed database, so it can run again after any change.

The routed block met timing, so the sign-off runs finish the routed database
as it is (``ECO=0``). The stage was tried once on a copy of the flow with the
hold margin raised from 5 ps to 12 ps, to see it repair and route a real
change:

==============================  ==========  ==========
Figure                          routed      after ECO
==============================  ==========  ==========
hold at FF                      +6.2 ps     +12.0 ps
hold at SS                      +22.7 ps    +28.7 ps
setup at SS                     +17.4 ps    +17.4 ps
hold buffers added              none        3,599
nets routed again               none        7,314
router markers                  0           0
wall time of the stage          none        21 s
==============================  ==========  ==========

.. code-block:: text

   [INFO RSZ-0032] Inserted 2719 hold buffers.
   [INFO RSZ-0032] Inserted 880 hold buffers.
   eco: 7314 nets to route again
   eco: 0 violations after detailed routing

The router did not stop with ``DRT-1231`` on this change. The copy's
database was not streamed or signed off.
