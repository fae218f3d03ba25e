=================
Integration notes
=================

Utiel-TSU is delivered as one flat ASAP7 hard macro, ``utiel_tsu``, with
``CYCLES_PER_TRIANGLE`` = 4. The GPU carries four copies, one per raster front
end. Each copy is independent, with its own clocks, resets, ring node and
scan chains. The macro is 155.196 x 119.880 um and holds eight SRAMs. One
build serves two speed grades, with ``clk`` at 833 ps (1.2 GHz) or 909 ps
(1.1 GHz), and is signed off at both. Figures in these notes come from the
release build named in the README (release 1.7, run record 027), unless a
figure names another run, release or grade.

Views
=====

``make views`` builds every hand-off view from a clean checkout into
``build/flow/k4/views/``, and then runs ``make views-check`` on the abstract
views at both periods. The LEF, the two Liberty models and the scan chain
table of the release are committed under ``views/`` (written by ``make
release-views``), and sign-off holds them equal to the ones that a fresh build
gives.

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
with a BUFx12f at each root. The arrivals are the mean over each clock's
registers and the distance of the farthest port register from that mean,
from the flow's report on the routed block.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Mean insertion, SS
     - Mean insertion, FF
     - Port registers from the mean, SS / FF
   * - ``clk``
     - 833 ps or 909 ps
     - 10 ns
     - 258.1 ps
     - 149.9 ps
     - 12.8 / 10.8 ps
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 161.2 ps
     - 93.0 ps
     - 6.1 / 3.3 ps

The farthest port register of ``clk`` is
``u_result_queue.u_port.memory_valid`` in both corners, and the
specification's limit on port skew is 25 ps. The tree and its arrivals are
the same in both grades. The port budgets count from the mean arrival, but
the parent's own clock must reach the macro's pins with the block's insertion
taken from these figures.

The trees have 812 buffers in all (``clk``, ``ring_clk`` and the SRAM clock
buffers), against 839 in release 1.5, and 174 clock gates. The netlist holds
150 of the gates: the seven unit gates, 128 leaf gates below them, four leaf
gates of the always-on groups and 11 gates of the ring domain (specification,
Unit clock gates). The tree stage adds 22 copies of port and skid gates
beside their registers, two of them in the ring domain. The tree builder
copies two unit gates, ``u_counter_unit_gate`` and
``u_setup.u_depth_unit_gate``, once each (``clone_1_u_counter_unit_gate_u_icg``
and ``clone_1_u_setup_u_depth_unit_gate_u_icg``), so that each of those units
is split over two branches.

The tree stage holds the mean arrival of each branch at SS within 10 ps of
the mean of all registers. The release build's branches, measured at the tree
stage on placement parasitics, are these:

.. list-table:: Branch means of ``clk`` at the tree stage
   :header-rows: 1

   * - Branch
     - Registers
     - Mean at SS
     - From the mean, SS
     - From the mean, FF
   * - all registers
     - 10,828
     - 279.8 ps
     - --
     - --
   * - registers on no unit gate
     - 972
     - 286.0 ps
     - +6.2 ps
     - +5.1 ps
   * - ``u_setup.u_front_unit_gate``
     - 411
     - 277.9 ps
     - -1.9 ps
     - -1.2 ps
   * - ``u_setup.u_frame_unit_gate``
     - 4,036
     - 278.0 ps
     - -1.9 ps
     - -3.1 ps
   * - ``u_setup.u_depth_unit_gate``
     - 1,462
     - 278.5 ps
     - -1.4 ps
     - -0.9 ps
   * - its copy
     - 1,134
     - 280.0 ps
     - +0.2 ps
     - 0.0 ps
   * - ``u_setup.u_result_unit_gate``
     - 512
     - 281.8 ps
     - +2.0 ps
     - +2.0 ps
   * - ``u_attr_buffer.u_read_unit_gate``
     - 837
     - 281.5 ps
     - +1.7 ps
     - +5.2 ps
   * - ``u_result_queue.u_queue_unit_gate``
     - 801
     - 281.2 ps
     - +1.3 ps
     - +2.3 ps
   * - ``u_counter_unit_gate``
     - 542
     - 279.7 ps
     - -0.2 ps
     - +2.7 ps
   * - its copy
     - 121
     - 285.5 ps
     - +5.6 ps
     - +5.5 ps

Each SRAM's clock pin is clocked before the earliest register that drives its
inputs, by 39.3 to 44.4 ps at A0 to A3 and 54.7 to 67.2 ps at Q0 to Q3, so
that the SRAMs' hold needs no delay cells. The queue SRAMs are now tapped at
the root's output, through a copy of the root buffer, where release 1.5 tapped
them below it.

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
timer writes them after the tree is built and sign-off's extraction of the
corner read (``make signoff-views``, after the sign-off runs), and each delay
is moved from the register nearest the mean arrival to the clock pin. The
handed-over SPEF is that same extraction.
A delay gains (input) or loses (output) that register's late arrival for the
maximum and its early arrival for the minimum, as the timer counts a
reference pin, with no credit for a clock path shared with the port register.
Files written this way for release 1.5's block, of both grades and both
modes, agreed with sign-off at every endpoint, ports included, to 0.01 ps
(run record 026). Release 1.5's own files were written from the flow's
extraction, which puts the clock tree 1.4 to 3.2 ps earlier than sign-off's,
and were up to 3.80 ps optimistic at input setup and 2.95 ps at output hold
(run record 025), so a parent that holds them keeps 4 ps of margin there.
Release 1.2's files were within 2.54 ps at SS and 1.01 ps at FF (run record
022), and release 1.4's were not compared. Before release 1.2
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
written without a driving cell on the clock pin, and the mean arrival that
they count from is 231.5 ps at SS on ``clk`` and 140.0 ps on ``ring_clk``.
``make views-check`` checks the arcs against the budgets at both periods. The
table gives the 833 ps figures; at 909 ps every allowed setup arc is 76 ps
longer, and so is every allowed clock-to-output arc.

.. list-table:: Worst port arcs of the SS model at 833 ps (``make views-check``)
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
     - 164.5 ps
     - 99.9 ps
     - ``pos_valid``
   * - attribute in
     - ``clk``
     - setup
     - 365 ps
     - 209.5 ps
     - 122.5 ps
     - ``attr_valid``
   * - east ready in
     - ``clk``
     - setup
     - 410 ps
     - 164.5 ps
     - 118.2 ps
     - ``aout_ready``
   * - west ready out
     - ``clk``
     - clock to output
     - 410 ps
     - 627.5 ps
     - 441.7 ps
     - ``pos_ready``
   * - result out
     - ``clk``
     - clock to output
     - 455 ps
     - 582.5 ps
     - 472.2 ps
     - ``res_valid``
   * - attribute out
     - ``clk``
     - clock to output
     - 365 ps
     - 672.5 ps
     - 437.0 ps
     - ``aout_last``
   * - ring in
     - ``ring_clk``
     - setup
     - 2.5 ns
     - 2333.0 ps
     - 734.5 ps
     - ``ring_in_hop[2]``
   * - ring out
     - ``ring_clk``
     - clock to output
     - 2.5 ns
     - 2613.0 ps
     - 606.4 ps
     - ``ring_in_ready``

The models carry no on-chip variation derate, so their margins are larger than
sign-off's port slack, which is the binding figure. Sign-off's worst setup
slack at SS at 833 ps, port paths included, is 11.1 ps. ``rst_n``
and ``ring_rst_n`` appear in the models as setup arcs against their clocks,
although the block bounds them only to one core period into their
synchronizers. ``scan_en`` has no arc, because the
functional models hold it at 0. The Liberty ``area`` attribute (9,928.3 um2)
counts cells and SRAMs only. Use the LEF for the macro's footprint.

Resets and start-up
===================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a
two-stage synchronizer in its own domain. ``rst_n`` must stay low for at least
32 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
both clocks running at their functional periods. While the core is in reset
``pos_ready``, ``attr_ready``, ``res_valid`` and ``aout_valid`` are low. After
both resets the ring sends the reset-value configuration to the core, and the
core accepts no triangle until it has arrived. The first cycle in which vertex
2 can be taken starts at most 3 ring cycles and K + 4 ``clk`` cycles after the
later reset ends (22.3 ns at 909 ps with K = 4). Software that needs other
settings writes the staging registers and ``COMMIT`` before starting traffic.
``STATUS`` bit 0 clears at most 5 ring cycles after the core has loaded them. A
core reset alone requires both west sources and the rasterizer to restart at a
triangle boundary, and a ring reset discards the flits held in the node
(interface document, Resets).

Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 and 7
     - ``clk``
     - 721
   * - 1 to 6 and 8 to 14
     - ``clk``
     - 722
   * - 15
     - ``ring_clk``
     - 821

The ``clk`` chains hold 10,828 flops, one more than in release 1.5, since
release 1.7 adds the enable register ``u_setup.setup_live``. Shift runs at 100
MHz (10 ns) on both clocks with ``scan_en`` high, and ``scan_en`` also drives
the test enable of every clock gate, the unit gates included. Every scan flop
has only an inverting output, so a bit leaves a chain of n flops inverted n
times. Each chain is cut by location and then ordered so that flops on one
leaf of the clock tree follow each other, the leaves in bins of 5 ps from the
latest clock arrival to the earliest and by place within a bin, and a link of
over 25 um is driven by a buffer beside its launching flop; a chain keeps its
length and its ports, but the order of its flops follows the layout and
changes from release to release, so a test program takes it from the release's
scan chain table (``views/scan_chains.tsv``, written from the finished
layout's ports). ``scan_en`` is a static input with its own buffer tree and
must be held low in functional operation.

Supplies and static drop
========================

VDD and VSS are the only supplies, both on the M9 straps. The sign-off
static drop of release 1.7, as of release 1.5, with ideal supplies at every M9 pin shape and the
workload's activity at each grade's period, is 2.47% on VDD and 1.41% on VSS
at 833 ps and 2.29% and 1.31% at 909 ps, against the specification's 3% per
rail, all peaking at the queue SRAMs in the south-east. The analysis takes
each SRAM's power from its typical view (48 to 59 mW for the eight, depending
on the run), not the specification's basis of 10 mW, so the drop near the
SRAMs is an overestimate. The chip grid's own drop to the M9 pins adds to the
block's, so the chip's budget for a rail must leave the block 2.5% of it in
the 1.2 GHz grade and 2.3% in the 1.1 GHz grade, or the chip must hold its
grid's drop at the block's pins within the remaining 0.5% and 0.7%.

Hold margin and flat timing
===========================

The worst hold slack inside the block is 6.6 ps at FF in sign-off. In the
flow's own report the worst hold path (7.4 ps) runs between two registers of
the depth plane whose clocks differ by 27 ps, from
``u_setup.u_depth.u_corner_hold`` into an operand register of an FP
multiplier. The block's last repair, on extracted wires, keeps 6 ps of hold
slack on purpose: a parent that times flat (the routed netlist with
``final.spef`` read with ``-path`` for each instance) should expect hold
inside the block a few picoseconds worse than in the block's own run, where
the parent's clock arrives with a different slew, and flat timing has read
hold inside blocks on this kit 4 to 6 ps worse (run record 015). The models
do not carry the block's internal paths. Paths from the parent into the block
are timed against the models' hold arcs, which include the block's insertion
delay.

The block holds 1,627 hold repair cells (1,610 delay cells and 17 buffers),
by the class of the sink that each one serves:

.. list-table:: Hold repair cells by class
   :header-rows: 1

   * - Class
     - Release 1.7
     - Release 1.5
   * - flop D pins
     - 1,248
     - 1,088
   * - scan inputs only
     - 379
     - 429
   * - SRAM data pins
     - 0
     - 56
   * - clock gate enables
     - 0
     - 4
   * - total
     - 1,627
     - 1,577

Of the flop D cells, 844 are on paths from the input ports, and 400 on paths
between registers that have a clock gate on each side of the split in their
clock paths. By the unit of the flop that they serve, they lie in the
attribute buffer (530), the setup datapath (379), ingress (257), the ring
(55), the result queue (21) and the counters (6). No hold cell stands at an
SRAM pin.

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
     - 21.83 mW
     - 12.84 mW
     - 8.92 mW
     - 0.071 mW
     - 4.20 mW
     - 100%
   * - quarter (one per 16 cycles)
     - 833 ps
     - 7.32 mW
     - 4.37 mW
     - 2.89 mW
     - 0.072 mW
     - 2.27 mW
     - 33.5%
   * - idle (clock running)
     - 833 ps
     - 1.48 mW
     - 0.84 mW
     - 0.55 mW
     - 0.088 mW
     - 0.88 mW
     - 6.8%
   * - full
     - 909 ps
     - 20.01 mW
     - 11.76 mW
     - 8.18 mW
     - 0.071 mW
     - 3.85 mW
     - 100%
   * - quarter
     - 909 ps
     - 6.73 mW
     - 4.01 mW
     - 2.65 mW
     - 0.072 mW
     - 2.09 mW
     - 33.6%
   * - idle
     - 909 ps
     - 1.37 mW
     - 0.77 mW
     - 0.51 mW
     - 0.088 mW
     - 0.81 mW
     - 6.8%

Release 1.5 drew 22.41, 8.12 and 3.26 mW at 833 ps (36.2% and 14.6%) and
20.55, 7.46 and 3.00 mW at 909 ps (36.3% and 14.6%). Full load is now
18.19 pJ per cycle at both periods, about 8% under the GPU's budget of
19.7 pJ, against 18.66 and 18.68 pJ in release 1.5. Idle fell by more than
half, because the unit gates stop the clock of each unit that holds no work
(specification, Unit clock gates). Quarter load fell less, since two or three
triangles are in flight at that rate and the front, frame, depth and
attribute read gates stay open.

The power analysis also reports each load by hierarchy. Each group takes its
registers, its leaf and unit gates and the tree buffers whose sinks it feeds,
and the trunk holds the buffers shared by more than one group. At idle and
833 ps the groups compare with release 1.5 as follows.

.. list-table:: Idle power by group at 833 ps
   :header-rows: 1

   * - Group
     - Release 1.5
     - Release 1.7
   * - setup front (live chain, snap)
     - 0.087 mW
     - 0.002 mW
   * - frame hold, edge and bounds, cull
     - 0.328 mW
     - 0.014 mW
   * - depth plane
     - 0.260 mW
     - 0.020 mW
   * - result hold
     - 0.002 mW
     - 0.008 mW
   * - attribute read side
     - 0.105 mW
     - 0.003 mW
   * - result queue and result port
     - 0.107 mW
     - 0.012 mW
   * - counters and the loaded configuration
     - 0.580 mW
     - 0.054 mW
   * - admission
     - 0.160 mW
     - 0.180 mW
   * - attribute write side
     - 0.387 mW
     - 0.380 mW
   * - ingress
     - 0.053 mW
     - 0.054 mW
   * - core reset, crossing and enable registers
     - 0.021 mW
     - 0.030 mW
   * - SRAM clock buffers
     - 0.335 mW
     - 0.315 mW
   * - trunk of the ``clk`` tree
     - 0.733 mW
     - 0.315 mW
   * - ``ring_clk`` domain
     - 0.051 mW
     - 0.039 mW
   * - other cells (logic, repair, port and hold cells)
     - 0.052 mW
     - 0.052 mW
   * - total
     - 3.260 mW
     - 1.479 mW

The rows from admission to the ring domain are on the ungated tree. The
result hold rose, since its unit gate and the buffer above it now toggle
where its leaf gate alone did before. In both releases the 23 registers of
the attribute output sequencer are counted with the write side, in whose
hierarchy they lie.

Standard-cell leakage is 0.050 mW at FF and 0.78 mW at SS (100 C), on the
idle activity. The SRAMs are left out of these figures. The specification's
basis for them is 1.5 mW for each 128x64 and 1.0 mW for each 64x64, 10.0 mW
in all at every load. Their typical views give about five times that
(52.8 mW at 833 ps and 48.5 mW at 909 ps on the workload, 52.7 and 48.4 mW
at idle), almost all of it as internal power per clock edge, so both figures
are estimates and the views' figure does not follow the load. The SRAMs'
clocks are not gated.

The sign-off command's power check reports one figure on the workload run at
TT, SRAM views included, 82.091 mW at 833 ps and 76.302 mW at 909 ps
(release 1.5: 82.805 and 76.955 mW). It
averages the whole run, with the pipeline filling and draining, so its cell
share is lower than the full-load figure above. The goals on it are 83.5 mW
at 833 ps and 77.6 mW at 909 ps, 0.2 mW under the figures that stand for the
budget.

Cell use
========

The macro uses LVT and SLVT cells of the ASAP7 7.5-track library, no RVT cell
beyond the tap cells, and SLVT for 4.3% of its 51,902 cells, which take
7,910.3 um2. Synthesis maps to x1 drive and above. The layout's repair may
then take the xp33, xp5 and xp67 drives of the inverters and the NAND, NOR,
AOI, OAI, XNOR and XOR gates, and 18,686 cells (1,251.3 um2) use them. The
delay cells HB1xp67 to HB3xp67 appear only as hold repair cells. NAND2x1p5,
NOR2x1p5, DFFHQx4 and the negative-edge and asynchronous-reset flops are not
used. The flow's settings give the reason for each family that is left out.

Spare cells
===========

Twenty clusters of spare gates stand on a grid of about 30 by 30 um over the
standard-cell rows, for metal-only changes. Each cluster is one row of ten
cells, left to right, named ``spare_NN_`` and its function.

.. list-table:: Cluster contents
   :header-rows: 1

   * - Name
     - Cell
     - Connection
   * - ``inverter_a``, ``inverter_b``
     - INVx1
     - input tied low, output open
   * - ``buffer``
     - BUFx2
     - input tied low, output open
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1
     - inputs tied low, output open
   * - ``and_or``, ``or_and``
     - AO21x1, OA21x2
     - inputs tied low, output open
   * - ``xnor``
     - XNOR2x1
     - inputs tied low, output open
   * - ``tie_high``
     - TIEHIx1
     - output open
   * - ``tie_low``
     - TIELOx1
     - drives ``spare_NN_tie_low_out``, the inputs of the cluster

A cluster is 2.92 um long and 0.79 um2, so the 200 cells take 15.75 um2, and
they count in the starting utilization, in cell area and in leakage. They are
placed after global placement, fixed and marked don't-touch, and kept out of
the bands along the west and east edges that hold most of the port registers
(west of 20.4 um, with 384 port registers, and east of 147.8 um, with 513).
Every point of the rows lies within 25.5 um of a cluster, the farthest at the
west edge beside the input port registers (27.1 um in release 1.5, where the
west band ended at 22.4 um). There are no spare flops, because every flop is
on a scan chain, so a change that needs a register is a base-layer ECO.

.. list-table:: Cluster places (lower left corner, um)
   :header-rows: 1

   * - Row of clusters
     - Clusters
   * - y = 14.31 to 15.66
     - ``spare_00`` (20.41, 15.66), ``spare_01`` (45.52, 15.66), ``spare_02``
       (76.14, 15.66), ``spare_03`` (106.70, 15.66), ``spare_04`` (137.32,
       14.31, below queue SRAM Q0)
   * - y = 45.09
     - ``spare_05`` (20.41), ``spare_06`` (45.52), ``spare_07`` (76.14),
       ``spare_08`` (106.70), ``spare_09`` (139.00, between the queue SRAMs
       and the output port registers)
   * - y = 74.52
     - ``spare_10`` (20.41), ``spare_11`` (45.52), ``spare_12`` (76.14),
       ``spare_13`` (106.70), ``spare_14`` (137.32)
   * - y = 103.95
     - ``spare_15`` (20.41), ``spare_16`` (45.52), ``spare_17`` (76.14, in the
       channel between attribute SRAMs A1 and A2), ``spare_18`` (106.70),
       ``spare_19`` (137.32)

A metal-only change is written as a change script for ``make change
CHANGE_KIND=metal`` (see ``flow/change.mk``), which runs on the finished
database. The script finds its objects by query and calls ``use_spare
FUNCTION X Y``, which returns the nearest free spare of that function, takes
its inputs off the tie net and marks the tie net for routing (``inverter``
takes either inverter), and then connects its pins. The stages route again
only the nets whose pins changed, lift no fill, and size or insert nothing:
the repair round fails when a changed net misses its setup margin, hold or a
slew, capacitance or fanout limit, and such a miss is mended in the script
with routing or a spare buffer or inverter pair. With ``CHANGE_KIND=cells``
the same stages place new cells with every start cell locked, lift the fill
around them, repair the change's cells on extracted wires and put the fill
back by name. Release 1.6 was the first metal-only change (see Metal
revision).

Front-face select
=================

Release 1.3 added the front-face select as a functional ECO on release 1.2's
routed block, and later releases build it from the RTL. Its registers, results
and software use are the same in both.

.. list-table:: Function added in release 1.3
   :header-rows: 1

   * - Item
     - From release 1.3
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
results, except that bit 234 equals bit 232 where it was 0. A rasterizer
that takes the facing for shading or two-sided stencil reads bit 234.

Metal revision
==============

Release 1.6 was a metal revision of release 1.5. It made ``CULL_MODE`` reset
with no face culled, where release 1.5 culled back-facing triangles after a
ring reset, and gave ``ID`` the new revision (the Utiel-TSU interface,
section History, gives both values by release). A restore after power gating
that writes only the registers that differ from their reset values now leaves
face culling off for a context that never enabled it. Software that relies on
back-face culling writes ``CULL_MODE`` and ``COMMIT`` after every ring reset,
as for any setting, and ``ID`` tells release 1.5 and earlier releases apart
from the later ones.

The change was made on release 1.5's routed block with four spare cells, in
clusters ``spare_01`` and ``spare_02``, and 14 nets routed again. No cell was
added, removed, moved or resized, so only the masks M2 to M7 and V1 to V6
differed from release 1.5's, and a chip built on release 1.5's wafers took
release 1.6 with new metal and via masks (run record 026). From release 1.7
both values come from the RTL on new base layers, and no spare cell is in
use.

Figures that rest on estimates
==============================

* Timing through the SRAMs, which have typical views only. Sign-off derates
  them by 10% at every corner, and the models' arcs through them are estimates.
* SRAM power and the static drop near the SRAMs (see above).
* Activity from simulation without cell delays, which leaves out glitch
  power.
