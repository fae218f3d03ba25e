Synthesis of the full RTL and the held-word crossings
=====================================================

The first synthesis of the complete RTL at K = 4 missed the 909 ps clock by
104 ps in the layout estimate. The latest path ran from the ring domain into
the core:

.. code-block:: text

   the clock of 909 ps is missed by 104 ps, at clk, ring_clk by 104 ps
   the latest path runs from u_ring.u_regs.cfg_data[86]$_DFF_P_/QN
   to u_core_link.offset_bias[0]$_DFF_P_/D

The configuration copy in the core loads the ring's holding register, which
stays still from request to acknowledge. Without an exception the path was
timed as if the two clocks were related. The same holds for the counter
snapshot that the ring loads from the core. Both word crossings now carry a
one-period ``set_max_delay -ignore_clock_latency`` and a hold false path, as
the single-bit crossings at the synchronizer first stages do.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
estimated slack        -104 ps      +15 ps
cells                  43,697       44,239
area                   8,628.5 um2  8,677.8 um2
=====================  ===========  ===========

The estimate uses ideal clocks and fan-out wires, so it is only a guide to
the placed timing in run 002.
