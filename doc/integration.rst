=====================
Integration notes
=====================

Utiel-TSU is delivered as one flat ASAP7 hard macro, ``utiel_tsu``, with
``CYCLES_PER_TRIANGLE`` = 4. The GPU carries four copies, one per raster front
end. Each copy is independent, with its own clocks, resets, ring node and
scan chains.

Views
=====

``make views`` builds every hand-off view from a clean checkout into
``build/flow/k4/views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ``final.gds``
     - layout, streamed with the platform's layer map; the SRAMs are
       references to their own cells, which the chip merge supplies
   * - ``utiel_tsu.lef``
     - abstract, with pins, obstructions and the M9 supply pins
   * - ``utiel_tsu_SS.lib``, ``utiel_tsu_FF.lib``
     - timing views at the slow and fast corners, each written from an SDC
       without driving cells, in a session with that corner alone
   * - ``final.v``
     - the routed netlist, with scan stitched
   * - ``final.spef``
     - parasitics extracted from the routed layout
   * - ``utiel_tsu_func.sdc``, ``utiel_tsu_shift.sdc``
     - the block's constraints in the functional and scan shift modes

Pins
====

Inputs land on the west edge and outputs on the east edge, in the order of
the data flow. The position port takes the southern half of the west edge and
the attribute input port its northern half. The result port takes the
southern half of the east edge and the attribute output port its northern
half. Clocks, resets, the ring ports and scan are on the south edge. West and
east pins are on M4 and M6, south pins on M5 and M7, in bit order from south
to north and from west to east. The supply pins VDD and VSS are the M9 straps.

Clocks and timing
=================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Insertion delay
   * - ``clk``
     - 909 ps
     - 10 ns
     - about 220 ps at SS
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - --

Port budgets count from the mean clock arrival at the registers. Inputs are
assumed to be driven by ``BUFx4_ASAP7_75t_L`` and outputs to see 5 fF.

.. list-table:: Port budgets on clk (functional)
   :header-rows: 1

   * - Port
     - Input delay
     - Output delay
   * - ``pos_valid``, ``pos_data``
     - 410 ps
     - --
   * - ``pos_ready``
     - --
     - 410 ps
   * - ``attr_valid``, ``attr_data``, ``attr_last``
     - 365 ps
     - --
   * - ``attr_ready``
     - --
     - 410 ps
   * - ``res_valid``, ``res_data``, ``res_last``
     - --
     - 455 ps
   * - ``res_ready``, ``aout_ready``
     - 410 ps
     - --
   * - ``aout_valid``, ``aout_data``, ``aout_last``
     - --
     - 365 ps

The ring ports have 2.5 ns each way on ``ring_clk``. The scan ports have half
the period of their clock in the functional mode and 3 ns in the shift mode.
``rst_n`` and ``ring_rst_n`` are asynchronous and may be driven by any logic
that keeps each of them low for its minimum length (interface document,
Resets). ``scan_en`` must be held low in functional operation.

Resets and start-up
===================

After both resets the ring sends the reset-value configuration to the core
and the core accepts no triangle until it has arrived, which takes a few ring
cycles. Software that needs other settings writes the staging registers and
``COMMIT`` before starting traffic. A core reset alone requires both west
sources and the rasterizer to restart at a triangle boundary.

Power
=====

The SRAMs are taken as 1.5 mW for each 128x64 and 1.0 mW for each 64x64 in
the block's static drop analysis, which reads 2.3% on the worst rail with
ideal supplies at every M9 pin, against a block limit of 3%. The chip grid's
own drop to those pins adds to it, so the chip-level budget must leave the
block's share. Standard-cell power on the testbench's full-load workload is in
the README with the run that measured it.

Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
on ``clk`` and hold 721 or 722 flops each, and chain 15 is on ``ring_clk``
with 818 flops. Every scan flop inverts, so a chain's output is its input
inverted once for each flop. ``scan_en`` also drives the test enable of every
clock gate.
