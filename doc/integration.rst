=================
Integration notes
=================

Utiel-TSU is delivered as one flat ASAP7 hard macro, ``utiel_tsu``, with
``CYCLES_PER_TRIANGLE`` = 4. The GPU carries four copies, one per raster front
end. Each copy is independent, with its own clocks, resets, ring node and
scan chains. The macro is 155.196 x 119.880 um and holds eight SRAMs. One
build serves two speed grades, with ``clk`` at 833 ps (1.2 GHz) or 909 ps
(1.1 GHz), and is signed off at both. Figures in these notes come from the
release build named in the README (release 1.2, run record 022), unless a
figure names another run or grade.

Views
=====

``make views`` builds every hand-off view from a clean checkout into
``build/flow/k4/views/``, and then runs ``make views-check`` on the abstract
views at both periods. The LEF and the two Liberty models of the release are committed under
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
     - the block's constraints of the 1.2 GHz grade in the functional and
       scan shift modes at each corner, with every figure written out (see
       Port budgets)
   * - ``utiel_tsu_1100mhz_func_SS.sdc`` and the three others of that name
     - the same for the 1.1 GHz grade, with ``clk`` at 909 ps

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
     - 833 ps or 909 ps
     - 10 ns
     - 297.5 ps
     - 174.3 ps
     - 18.0 / 13.0 ps from the mean
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 152.1 ps
     - 87.5 ps
     - 2.9 / 3.3 ps from the mean

The widest skew between any two of ``clk``'s registers is 36.5 ps at SS, and
the clock slew at the registers is at most 23.0 ps at TT. Each SRAM's clock
pin is clocked before the registers that write it, so that the SRAMs' hold
needs no delay cells (run record 015). The tree and its arrivals are the same
in both grades. ``clk`` arrives 40 ps later than in release 1.1, because the
tree builder delays the tree at the shorter period it was built for (run
record 022).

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
timer writes them after the tree is built and the extraction read, and each
delay is moved from the register nearest the mean arrival to the clock pin.
A delay gains (input) or loses (output) that register's late arrival for the
maximum and its early arrival for the minimum, as the timer counts a
reference pin, with no credit for a clock path shared with the port register.
The ``func`` SS file of the 1.2 GHz grade thus gives ``pos_data`` 727.4 ps
(maximum) and 273.7 ps (minimum), and ``res_data`` 137.6 ps and -273.7 ps.
Each grade's files, timed on the routed block with sign-off's extraction, give
sign-off's worst slack. At the ports they are within 2.54 ps of sign-off's
constraints at SS and 1.01 ps at FF, the difference between the flow's and
sign-off's extraction in the reference register's arrival, with input setup
and output hold on the optimistic side (run record 022). Before release 1.2
the files counted from another register and moved the output delays by the
other arrival, which made them up to 11 ps optimistic at the inputs and 52 ps
pessimistic at the outputs (run record 020).

The Liberty models count every arc from the edge at the macro's clock pin,
with the internal clock tree inside the arc, as the SDC files do, and serve
both grades. An input
meets its budget when its setup arc is at most the period less the setup
uncertainty (27 ps), the input delay and the mean arrival. An output meets its
budget when its clock-to-output arc is at most the period less the setup
uncertainty and the output delay, plus the mean arrival. The models were
written without a driving cell on the clock pin, so their mean arrival is
284.3 ps at SS, against 297.5 ps with the BUFx4 that sign-off puts there.
``make views-check`` checks the arcs against the budgets at both periods. The
table gives the 833 ps figures; at 909 ps every allowed setup arc is 76 ps
longer, and so is every allowed clock-to-output arc.

.. list-table:: Worst port arcs of the SS model at 833 ps, release 1.2 (``make views-check``)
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
     - 111.7 ps
     - 38.2 ps
     - ``pos_valid``
   * - attribute in
     - ``clk``
     - setup
     - 365 ps
     - 156.7 ps
     - 104.6 ps
     - ``attr_last``
   * - east ready in
     - ``clk``
     - setup
     - 410 ps
     - 111.7 ps
     - 55.5 ps
     - ``res_ready``
   * - west ready out
     - ``clk``
     - clock to output
     - 410 ps
     - 680.3 ps
     - 517.7 ps
     - ``pos_ready``
   * - result out
     - ``clk``
     - clock to output
     - 455 ps
     - 635.3 ps
     - 483.3 ps
     - ``res_last``
   * - attribute out
     - ``clk``
     - clock to output
     - 365 ps
     - 725.3 ps
     - 526.9 ps
     - ``aout_last``
   * - ring in
     - ``ring_clk``
     - setup
     - 2.5 ns
     - 2339.7 ps
     - 807.1 ps
     - ``ring_in_hop[1]``
   * - ring out
     - ``ring_clk``
     - clock to output
     - 2.5 ns
     - 2606.3 ps
     - 510.8 ps
     - ``ring_in_ready``

The models carry no on-chip variation derate, so their margins are larger than
sign-off's port slack, which is the binding figure: 21.3 ps at 833 ps and
97.3 ps at 909 ps, on ``res_ready`` at SS, the lowest of any port. ``rst_n``
and ``ring_rst_n`` appear in the models as setup arcs against their clocks,
although the block bounds them only to one core period into their
synchronizers. ``scan_en`` has no arc, because the
functional models hold it at 0. The Liberty ``area`` attribute (10,316.1 um2)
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
arrival to the earliest, and a link of over 25 um is driven by a buffer beside
its launching flop; a chain keeps its length and its ports, but the order
of its flops follows the layout and changes from release to release, so a
test program takes it from the release's scan chain table
(``build/flow/k4/cts_chains.tsv``). ``scan_en`` is a static input with
its own buffer tree and must be held low in functional operation.

Supplies and static drop
========================

VDD and VSS are the only supplies, both on the M9 straps. Sign-off's static
drop, with ideal supplies at every M9 pin shape and the workload's activity at
each grade's period, is 2.47% on VDD and 1.41% on VSS at 833 ps and 2.29% and
1.31% at 909 ps, against the specification's 3% per rail, all peaking at the
queue SRAMs in the south-east. The analysis takes each SRAM's power from its typical view
(48 to 59 mW for the eight, depending on the run), not the specification's
basis of 10 mW, so the drop near the SRAMs is an overestimate. The chip grid's
own drop to the M9 pins adds to the block's, so the chip's budget for a rail
must leave the block 2.5% of it in the 1.2 GHz grade and 2.3% in the 1.1 GHz
grade, or the chip must hold its grid's drop at the block's pins within the
remaining 0.5% and 0.7%.

Hold margin and flat timing
===========================

The worst hold slack inside the block is 6.3 ps at FF in both grades, on a
functional path between flops under different stage gates (the setup result
into ``u_result_queue.second_data``). The block's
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
extracted parasitics at TT, once for each grade. The activity is that of the
testbench's workload, quarter and idle runs simulated on the routed netlist at
the grade's period, over a window that opens once the pipeline and the result
streams are full, and the analysis checks that the activity's clock period is
its constraints' period. The clock column is the power of the clock tree and
clock gates, and is part of the internal and switching figures.

.. list-table:: Power at the three loads (TT, 0.7 V, 25 C)
   :header-rows: 1

   * - Load
     - Period
     - Cells
     - Internal
     - Switching
     - Leakage
     - Clock
     - Share of full load
   * - full (one triangle per 4 cycles)
     - 833 ps
     - 24.45 mW
     - 14.31 mW
     - 10.06 mW
     - 0.078 mW
     - 5.10 mW
     - 100%
   * - quarter (one per 16 cycles)
     - 833 ps
     - 8.71 mW
     - 5.09 mW
     - 3.54 mW
     - 0.080 mW
     - 2.90 mW
     - 35.6%
   * - idle (clock running)
     - 833 ps
     - 3.37 mW
     - 1.91 mW
     - 1.36 mW
     - 0.098 mW
     - 2.15 mW
     - 13.8%
   * - full
     - 909 ps
     - 22.42 mW
     - 13.12 mW
     - 9.22 mW
     - 0.078 mW
     - 4.68 mW
     - 100%
   * - quarter
     - 909 ps
     - 8.00 mW
     - 4.67 mW
     - 3.25 mW
     - 0.079 mW
     - 2.67 mW
     - 35.7%
   * - idle
     - 909 ps
     - 3.10 mW
     - 1.76 mW
     - 1.25 mW
     - 0.098 mW
     - 1.97 mW
     - 13.8%

Standard-cell leakage is 0.055 mW at FF and 0.89 mW at SS (100 C), on the idle
activity. The SRAMs are left out of these figures. The specification's basis
for them is 1.5 mW for each 128x64 and 1.0 mW for each 64x64, 10.0 mW in all
at every load. Their typical views give about five times that (52.8 mW at
833 ps and 48.5 mW at 909 ps on the workload), almost all of it as internal
power per clock edge, so both figures are estimates and the views' figure does
not follow the load.

The sign-off command's power check reports one figure on the workload run at
TT, 84.57 mW at 833 ps and 78.59 mW at 909 ps, SRAM views included. It
averages the whole run, with the pipeline filling and draining, so its cell
share is lower than the full-load figure above.

Release 1.3
===========

Release 1.3 is release 1.2's block with functional ECO 1, the front-face
select. The ECO was made on the routed block, so pins, outline, placement,
clock tree and closure are release 1.2's, and the figures of these notes hold
for it unless this section gives others (run record 023).

.. list-table:: Changes of release 1.3
   :header-rows: 1

   * - Item
     - Release 1.3
     - Up to release 1.2
   * - ``CULL_MODE`` (0x06) bit 2
     - front-face select, 0 at reset. At 1 a triangle with area2 < 0 is
       front-facing and one with area2 > 0 back-facing, and bits 0 and 1
       cull under that rule. Staged, committed and loaded with the other
       settings, and read back from the staging copy.
     - ignored on write, reads 0
   * - result beat 0 bit 234
     - back-facing under bit 2, (area2 < 0) xor bit 2
     - 0
   * - result beat 0 bit 232
     - area2 < 0 (edges negated), as before
     - the same
   * - ``CULL_FACE``
     - face culls under bit 2
     - face culls with area2 > 0 front-facing

Software that wants area2 < 0 to be the front face writes ``CULL_MODE`` with
bit 2 set and then ``COMMIT``, as for any setting. The new setting reaches the
core at a drain, so each triangle is culled and flagged under one setting.
Software written for release 1.2 never sets bit 2 and sees release 1.2's
results, except that bit 234 now equals bit 232 where it was 0. A rasterizer
that takes the facing for shading or two-sided stencil reads bit 234.

The ECO adds four scan flops. The ring's staging, committed and holding bits
join chain 15, which grows from 818 to 821 flops, and the core's loaded bit
joins chain 7, which grows from 721 to 722, so the ``clk`` chains still differ
by one flop at most. Other chains keep their length and order. The chain
table of release 1.3 is committed as ``views/eco1/scan_chains.tsv`` (written
by ``make eco1-release-views`` from the ECO's finish stage) and gives each
chain's flops from ``scan_in`` to ``scan_out``.

``make eco1-views`` writes the views of release 1.3 into
``build/eco1/flow/views/``, with the same files as release 1.2 and the SDC
named after the ECO's sign-off configurations (``utiel_tsu_eco1_*.sdc`` at
833 ps and ``utiel_tsu_1100mhz_eco1_*.sdc`` at 909 ps). The LEF equals
release 1.2's. The Liberty models are rebuilt, since the cell area and some
arcs of the ring ports moved, and both are committed under ``views/eco1/``
with the LEF. The handed-over shift-mode files of both grades were compared
with sign-off's own constraints as the functional ones were, and lie within
2.15 ps of them at every endpoint: up to 2.15 ps optimistic for input setup
and 1.91 ps for output hold, where the shift mode has over 6 ns and 39 ps,
and 1.91 ps pessimistic for input hold (run record 023).

Worst setup and hold, clocks, port budgets, static drop and power are those of
release 1.2 within the rounding of these notes: setup +18.5 ps at SS at
833 ps and +94.5 ps at 909 ps, hold +6.3 ps at FF, full load 24.45 mW at
833 ps and 22.42 mW at 909 ps, idle 13.8% and quarter load 35.6% and 35.7%
(``make signoff`` at 91b3308). The ring's port registers are 251, one more,
since the new staging flop takes ``ring_in_data[2]``; the ring's port skew
stays under 3.0 ps at SS.

Figures that rest on estimates
==============================

* Timing through the SRAMs, which have typical views only. Sign-off derates
  them by 10% at every corner, and the models' arcs through them are estimates.
* SRAM power and the static drop near the SRAMs (see above).
* Activity from simulation without cell delays, which leaves out glitch
  power.
