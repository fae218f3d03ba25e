=================
Integration notes
=================

Utiel-TSU is delivered as one flat ASAP7 hard macro, ``utiel_tsu``, with
``CYCLES_PER_TRIANGLE`` = 4. The GPU carries four copies, one per raster front
end. Each copy is independent, with its own clocks, resets, ring node and
scan chains. The macro is 155.196 x 119.880 um and holds eight SRAMs. Figures
in these notes come from the release build named in the README, unless a
figure names another run.

Views
=====

``make views`` builds every hand-off view from a clean checkout into
``build/flow/k4/views/``, and then runs ``make views-check`` on the abstract
views. The LEF and the two Liberty models of the release are committed under
``views/`` (written by ``make release-views``), and sign-off holds them equal
to the ones that a fresh build gives.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ``final.gds``
     - layout, streamed with the platform's layer map. The SRAMs are empty
       cells of their own names, which the chip merge fills.
   * - ``utiel_tsu.lef``
     - abstract with pins, supply pins and obstructions
   * - ``utiel_tsu_SS.lib``, ``utiel_tsu_FF.lib``
     - timing models at SS and FF, each written in a session with that corner
       alone and without driving cells on the inputs
   * - ``final.v``
     - routed netlist, scan stitched
   * - ``final.spef``
     - parasitics extracted from the routed layout
   * - ``utiel_tsu_func_SS.sdc``, ``utiel_tsu_func_FF.sdc``,
       ``utiel_tsu_shift_SS.sdc``, ``utiel_tsu_shift_FF.sdc``
     - the block's constraints in the functional and scan shift modes at each
       corner, with every figure written out (see Port budgets)

``make views-check`` reads the LEF and each Liberty model into a parent that
holds one instance of the macro. It checks that the pins equal the RTL's
ports by name and direction, that each pin lies on its side, that the macro's
size equals the die, and that every synchronous port has its setup and hold
arcs (inputs) or clock-to-output arc (outputs) against the right clock at both
corners. It writes the table of worst arcs given under Port budgets.

Pins
====

Inputs land on the west edge and outputs on the east edge, in the order of
the data flow, and everything else is on the south edge. Pins alternate
between two layers along each edge, each on a routing track of its layer, and
are 0.4 um deep.

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Layers
     - Order
     - Pitch
   * - west, southern half
     - M4, M6
     - ``pos_valid``, ``pos_data[0]`` to ``[127]``, ``pos_ready``, south to
       north
     - 0.45 um
   * - west, northern half
     - M4, M6
     - ``attr_valid``, ``attr_last``, ``attr_data[0]`` to ``[255]``,
       ``attr_ready``, south to north
     - 0.23 um
   * - east, southern half
     - M4, M6
     - ``res_ready``, ``res_valid``, ``res_last``, ``res_data[0]`` to
       ``[255]``, south to north
     - 0.23 um
   * - east, northern half
     - M4, M6
     - ``aout_ready``, ``aout_valid``, ``aout_last``, ``aout_data[0]`` to
       ``[255]``, south to north
     - 0.23 um
   * - south
     - M5, M7
     - ``scan_in[0]`` to ``[15]``, ``scan_en``, ``rst_n``, ``clk``,
       ``ring_clk``, ``ring_rst_n``, the ring inputs (``valid``, ``resp``,
       ``write``, ``hop``, ``addr``, ``data``, then ``ring_in_ready``), the
       ring outputs in the same order, ``scan_out[0]`` to ``[15]``, west to
       east
     - 1.15 um

``clk`` enters at x = 22.4 um and ``ring_clk`` at x = 23.5 um. A trial with
``clk`` at the middle of the edge gave a deeper tree and more idle power, so
the pins stay there (run record 012).

The supply pins VDD and VSS are the M9 straps, 1.2 um wide at a 5.4 um pitch
for each net, running south to north over the whole core. The LEF obstructs
M1 to M8 over the whole macro, so the chip routes no signal over it, and the
chip grid joins the block on M9.

Clocks
======

Both clocks have their own tree inside the macro, built from BUFx4 and BUFx8
with a BUFx12f at the root. Arrivals are the mean over the block's registers
and the spread over the port registers, from the sign-off run.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Mean insertion, SS
     - Mean insertion, FF
     - Port-register spread, SS / FF
   * - ``clk``
     - 909 ps
     - 10 ns
     - 257 ps
     - 147 ps
     - 19.0 / 12.3 ps from the mean
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 140 ps
     - 81 ps
     - 3.7 / 3.1 ps from the mean

The widest skew between any two of ``clk``'s registers is 38 ps at SS, and the
clock slew at the registers is at most 30.5 ps at TT. The SRAMs' clock pins
arrive at 175 to 197 ps at SS, before the registers that write them, so that
the SRAMs' hold needs no delay cells (run record 015). The figures are those
of release 1.1 (run record 016).

Port budgets
============

Each port budget counts from the mean clock arrival at the block's registers,
so a chip that clocks its neighbouring registers at that arrival sees the
specification's delays. Inputs are assumed to be driven by
``BUFx4_ASAP7_75t_L`` and outputs to see 5 fF.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pos_valid``, ``pos_data``
     - ``clk``
     - 410 ps
     - --
   * - ``pos_ready``
     - ``clk``
     - --
     - 410 ps
   * - ``attr_valid``, ``attr_data``, ``attr_last``
     - ``clk``
     - 365 ps
     - --
   * - ``attr_ready``
     - ``clk``
     - --
     - 410 ps
   * - ``res_valid``, ``res_data``, ``res_last``
     - ``clk``
     - --
     - 455 ps
   * - ``res_ready``, ``aout_ready``
     - ``clk``
     - 410 ps
     - --
   * - ``aout_valid``, ``aout_data``, ``aout_last``
     - ``clk``
     - --
     - 365 ps
   * - ring inputs and outputs
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``clk``
     - half the period
     - half the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - half the period
     - half the period

In the shift mode every port has 30% of the 10 ns period each way. The
minimum delays are 0 in both modes.

The handed-over SDC files state every port delay as a plain figure from the
clock edge at the macro's clock pin, so that they need only the netlist. The
timer writes them after the tree is built, and each delay is moved from the
register nearest the mean arrival to the clock pin: an input delay gains that
register's late arrival (maximum) or early arrival (minimum), and an output
delay loses its early arrival (maximum) or late arrival (minimum). The
``func`` SS file of release 1.1 thus gives ``pos_data`` 695.8 ps (maximum)
and 243.4 ps (minimum), and ``res_data`` 211.6 ps and -285.8 ps. On the routed
block of release 1.0 these files gave the same worst slack as sign-off's own
constraints; at the ports their setup slack was 0.5 to 10 ps lower and their
hold slack at the outputs 4 to 13 ps lower, because they take no credit for
the clock path that a port register shares with the reference register, while
hold slack at the inputs was up to 2.3 ps higher. That comparison was not
repeated on release 1.1.

The Liberty models count every arc from the edge at the macro's clock pin,
with the internal clock tree inside the arc, as the SDC files do. An input
meets its budget when its setup arc is at most the period less the setup
uncertainty (27 ps), the input delay and the mean arrival. An output meets its
budget when its clock-to-output arc is at most the period less the setup
uncertainty and the output delay, plus the mean arrival. The models were
written without a driving cell on the clock pin, so their mean arrival is
229.8 ps at SS, against 257 ps with the BUFx4 that sign-off puts there.

.. list-table:: Worst port arcs of the SS model, release 1.1 (``make views-check``)
   :header-rows: 1

   * - Group
     - Clock
     - Arc
     - Budget
     - Allowed arc
     - Worst arc
     - Worst port
   * - position in
     - ``clk``
     - setup
     - 410 ps
     - 242.2 ps
     - 137.6 ps
     - ``pos_valid``
   * - attribute in
     - ``clk``
     - setup
     - 365 ps
     - 287.2 ps
     - 143.1 ps
     - ``attr_valid``
   * - east ready in
     - ``clk``
     - setup
     - 410 ps
     - 242.2 ps
     - 151.5 ps
     - ``res_ready``
   * - west ready out
     - ``clk``
     - clock to output
     - 410 ps
     - 701.8 ps
     - 432.4 ps
     - ``attr_ready``
   * - result out
     - ``clk``
     - clock to output
     - 455 ps
     - 656.8 ps
     - 423.6 ps
     - ``res_valid``
   * - attribute out
     - ``clk``
     - clock to output
     - 365 ps
     - 746.8 ps
     - 500.6 ps
     - ``aout_valid``
   * - ring in
     - ``ring_clk``
     - setup
     - 2.5 ns
     - 2346.2 ps
     - 610.3 ps
     - ``ring_in_hop[0]``
   * - ring out
     - ``ring_clk``
     - clock to output
     - 2.5 ns
     - 2599.8 ps
     - 525.9 ps
     - ``ring_in_ready``

The models carry no on-chip variation derate, so their margins are larger than
sign-off's port slack, which is the binding figure (61 ps on ``res_ready`` at
SS, the lowest of any port). ``rst_n`` and ``ring_rst_n`` appear in the models
as setup arcs against their clocks, although the block bounds them only to one
core period into their synchronizers. ``scan_en`` has no arc, because the
functional models hold it at 0. The Liberty ``area`` attribute (10,040.5 um2)
counts cells and SRAMs only. Use the LEF for the macro's footprint.

Resets and start-up
===================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a
two-stage synchronizer in its own domain. ``rst_n`` must stay low for at least
32 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
both clocks running at their functional periods. While the core is in reset
``pos_ready``, ``attr_ready``, ``res_valid`` and ``aout_valid`` are low. After
both resets the ring sends the reset-value configuration to the core, and the
core accepts no triangle until it has arrived, which takes a few ring cycles.
Software that needs other settings writes the staging registers and ``COMMIT``
before starting traffic. A core reset alone requires both west sources and the
rasterizer to restart at a triangle boundary, and a ring reset discards the
flits held in the node (interface document, Resets).

Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
on ``clk`` and hold 721 or 722 flops each, and chain 15 is on ``ring_clk`` with
818 flops. Shift runs at 100 MHz (10 ns) on both clocks with ``scan_en`` high,
and ``scan_en`` also drives the test enable of every clock gate. Every scan
flop has only an inverting output, so a bit leaves a chain of n flops inverted
n times. Each chain is cut by location and then ordered so that flops on one
leaf of the clock tree follow each other, the leaves from the latest clock
arrival to the earliest; a chain keeps its length and its ports, but the order
of its flops follows the layout and changes from release to release, so a
test program takes it from the release's scan chain table
(``build/flow/k4/cts_chains.tsv``). ``scan_en`` is a static input with
its own buffer tree and must be held low in functional operation.

Supplies and static drop
========================

VDD and VSS are the only supplies, both on the M9 straps. Sign-off's static
drop, with ideal supplies at every M9 pin shape, is 2.29% on VDD and 1.31% on
VSS against the specification's 3% per rail, both peaking at the queue SRAMs
in the south-east. The analysis takes each SRAM's power from its typical view
(48 to 59 mW for the eight, depending on the run), not the specification's
basis of 10 mW, so the drop near the SRAMs is an overestimate. The chip grid's
own drop to the M9 pins adds to the block's, so the chip's budget for a rail
must leave the block 2.3% of it, or the chip must hold its grid's drop at the
block's pins within the remaining 0.7%.

Hold margin and flat timing
===========================

The worst hold slack inside the block is 6.7 ps at FF, on a functional path
between flops under different stage gates (``u_setup.u_snap``). The block's
last repair, on extracted wires, keeps 6 ps of that on purpose: a parent that
times flat (the routed netlist with ``final.spef`` read with ``-path`` for each
instance) should expect hold inside the block a few picoseconds worse than in
the block's own run, where the parent's clock arrives with a different slew,
and flat timing has read hold inside blocks on this kit 4 to 6 ps worse (run
record 015). The models do not carry the block's internal paths.
Paths from the parent into the block are timed against the models' hold arcs,
which include the block's insertion delay.

Power
=====

Standard-cell power comes from ``make power`` on the routed netlist with
extracted parasitics at TT. The activity is that of the testbench's workload,
quarter and idle runs simulated on the routed netlist, over a window that
opens once the pipeline and the result streams are full. The clock column is
the power of the clock tree and clock gates, and is part of the internal and
switching figures.

.. list-table:: Power at the three loads (TT, 0.7 V, 25 C)
   :header-rows: 1

   * - Load
     - Cells
     - Internal
     - Switching
     - Leakage
     - Clock
     - Share of full load
     - SRAMs, specification basis (estimate)
     - SRAMs, typical views (estimate)
   * - full (one triangle per 4 cycles)
     - 21.48 mW
     - 12.55 mW
     - 8.85 mW
     - 0.074 mW
     - 4.25 mW
     - 100%
     - 10.0 mW
     - 48.5 mW
   * - quarter (one per 16 cycles)
     - 7.72 mW
     - 4.52 mW
     - 3.12 mW
     - 0.076 mW
     - 2.52 mW
     - 35.9%
     - 10.0 mW
     - 48.4 mW
   * - idle (clock running)
     - 3.04 mW
     - 1.76 mW
     - 1.19 mW
     - 0.093 mW
     - 1.92 mW
     - 14.2%
     - 10.0 mW
     - 48.4 mW

Standard-cell leakage is 0.052 mW at FF and 0.84 mW at SS (100 C), on the idle
activity. The specification's basis for the SRAMs is 1.5 mW for each 128x64
and 1.0 mW for each 64x64, at every load. Their typical views give about five
times that, almost all of it as internal power per clock edge, so both SRAM
columns are estimates and the views' figure does not follow the load.

The sign-off command's power check reports one figure, 77.77 mW, on the
workload run at TT. Of it, 58.86 mW is in the SRAMs' typical views and
18.91 mW in the cells. The cells' share is lower than the full-load figure
above because the check averages the whole run (4,189 ns, with the pipeline
filling and draining), and the SRAMs' share differs from ``make power``'s for
the same reason.

Figures that rest on estimates
==============================

* Timing through the SRAMs, which have typical views only. Sign-off derates
  them by 10% at every corner, and the models' arcs through them are estimates.
* SRAM power and the static drop near the SRAMs (see above).
* Activity from simulation without cell delays, which leaves out glitch
  power.
