Second base spin, release 1.4
=============================

Release 1.4 builds the block again from synthesis, with functional ECO 1 in
the RTL, model and testbench, spare cells for metal-only changes, and the
full-load energy brought back under 19.7 pJ per cycle at 1.2 GHz. The causes
below were traced on release 1.2's finished block (rebuilt by release 1.3's
``make signoff``), on release 1.1's block rebuilt at commit 575fed0 with its
power run at 909 ps, and on trial builds of the folded RTL, before any
setting was changed. Power figures are ``make power`` at TT on the routed
netlist with extracted parasitics; release 1.1's are taken from 909 ps to
833 ps by scaling internal and switching power with the frequency, since the
bench launches one triangle every four cycles at either period.

Power by kind of cell
---------------------

``scripts/power/classes.tcl`` sums each cell's power from the annotated
activity of the workload run, by what made the cell. The first folded build
ran release 1.2's settings unchanged.

.. list-table:: Full load at 833 ps, mW
   :header-rows: 1

   * - Cells
     - 1.1 (scaled)
     - 1.2
     - folded RTL, 1.2 settings
   * - registers
     - 10.09
     - 10.01
     - 10.03
   * - clock tree buffers
     - 3.93 (938)
     - 4.47 (1,400)
     - 3.97 (880)
   * - clock gates
     - 0.70
     - 0.63
     - 0.72
   * - logic
     - 7.16
     - 7.36
     - 7.39
   * - repair buffers
     - 0.90
     - 1.06
     - 1.00
   * - port buffers
     - 0.51
     - 0.54
     - 0.54
   * - hold repair cells
     - 0.14 (1,479)
     - 0.19 (1,901)
     - 0.25 (1,932)
   * - scan link buffers
     - none
     - 0.19 (519)
     - 0.10 (340)
   * - total
     - 23.43
     - 24.45
     - 24.00

Release 1.2's 1.02 mW over release 1.1 is 0.54 mW of clock tree, 0.20 mW of
logic, 0.16 mW of repair buffers, 0.19 mW of scan link buffers and 0.05 mW of
hold cells, less 0.08 mW of registers and gates. The registers, whose clock
pins take most of their 10 mW, are the same in all three.

The clock tree of release 1.2
-----------------------------

The tree builder reads its leaf slew aim from the libraries, not from the
period or the constraints: every tree stage of releases 1.1 and 1.2 and of
the trials below prints the same aim.

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 32.6 ps at the registers
   (the libraries' pace and -load_ratio; -max_slew sets another) and drive 64 pin(s) at most

With that one aim it builds one of two trees. A shallow tree of 6 levels
eases the aim where rows lack room near a cluster, so that leaves drive 7 to
33 sinks and the slowest register edge is about 40 ps. A deep tree of 7 to 8
levels meets the aim at every register, with leaves of 5 to 11 sinks, and
arrives 30 to 40 ps later. Release 1.2's tree was a deep one.

.. list-table:: Trees of ``clk`` as the builder reported them
   :header-rows: 1

   * - Build
     - Buffers (leaves)
     - Depth
     - Latency at SS
     - Slowest register edge
   * - release 1.1, its placement at 909 ps
     - 834 (792)
     - 6
     - 256.3 to 272.2 ps
     - 40.9 ps
   * - release 1.2, its placement at 833 ps
     - 1,299 (1,227)
     - 7 to 8
     - 304.7 to 320.3 ps
     - 32.6 ps
   * - folded RTL, release 1.2's settings
     - 762 (728)
     - 6
     - 259.1 to 274.9 ps
     - 39.3 ps
   * - the same with spare cells
     - 751 (714)
     - 6
     - 256.7 to 272.6 ps
     - 39.1 ps
   * - synthesis at 909 ps, spare cells
     - 750 (714)
     - 6 to 7
     - 255.3 to 268.7 ps
     - 39.4 ps
   * - the same placement, ``-max_skew 25`` or ``30``
     - 1,365
     - 7 to 8
     - 243.8 to 271.8 ps
     - 32.8 ps

Which tree the builder takes changed with a small change of the placement
(release 1.2 against the folded RTL, where the ECO's 12 cells are the only
difference of function) and, on one placement, with the skew limit, in a
direction that no setting explains: a looser limit gave the deep tree. The
deep tree cost 0.45 to 0.5 mW at full load (5.05 against 4.59 mW of clock in
``make power`` on the last two rows). The period does not choose it: run
record 022 had the builder make 1,299 and 1,307 buffers on release 1.2's
placement at 833 and 909 ps. The 40 ps of latency that run record 022 saw
between the periods on that placement was not traced further.

Capping the leaves does not make a smaller tree, because the cap adds to the
aim. On the folded RTL with spare cells, leaves of at most 12, 16, 20 (with
BUFx8) and 24 sinks gave 1,435, 1,069, 875 and 833 buffers, and the tree
stage's estimate of clock power (``cts_power.txt``) rose with each against
the builder's own leaves. A slew aim of its own made the builder take deep
trees too: ``-max_slew 40`` gave 1,149 buffers at the 20 ps skew limit and
852 at 30 ps, and ``-max_slew 36`` gave 1,300.

Hold cells
----------

``scripts/hold_cells.tcl`` sorts the repair cells by the first sink that
needs them and reads the worst check through each chain.

.. list-table:: Hold repair cells by class
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
     - folded RTL, 1.2 settings
     - spare cells
   * - flop D, a clock gate on each side
     - 762
     - 851
     - 833
     - 495
   * - input ports
     - 598
     - 807
     - 817
     - 850
   * - scan SI only
     - 118
     - 187
     - 156
     - 128
   * - SRAM data and others
     - 1
     - 56
     - 126
     - 0
   * - total
     - 1,479
     - 1,901
     - 1,932
     - 1,473

The flop D cells follow the tree's local skew: the worst check of each chain
splits about 4.7 levels above both flops, with 92 to 101 ps (early launch)
and 110 to 125 ps (late capture) of unshared clock path below the split at
FF, and their count moved from 833 to 495 between two placements with the
same settings.

The input cells were traced from each data input's worst hold path at FF,
timed as sign-off times it (one corner, the port delays counted from the
register nearest that corner's mean arrival, a minimum input delay of 0).
Means over the 389 inputs that have a hold check:

.. list-table:: Input hold checks at FF, means in ps
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - release 1.4 trial
   * - reference register, early clock
     - 139.7
     - 164.1
     - 128.9
   * - port register, late clock
     - 149.1
     - 182.0
     - 145.7
   * - required from the reference clock
     - 22.7
     - 30.9
     - 30.3
   * - port path without the cells
     - 14.6
     - 15.3
     - 15.3
   * - delay of the repair cells
     - 25.5
     - 36.1
     - 28.7

The requirement is the port register's late clock less the reference's
early clock, plus 8 ps of uncertainty and the library hold, with no shared
clock path credited. The port registers' spread among themselves fell from
release 1.1 to 1.2, but their late clock moved from 9.4 ps to 17.9 ps after
the reference's early clock (16.8 ps in the trial), so every input needs
about 8 ps more than in release 1.1. That is the cause of the rise from 598
to 807 cells: the port registers' clock arrives later against the register
nearest the mean of all registers, and the derates on the two unshared clock
paths widen that gap.

Sizing
------

The 833 ps closure did not upsize the data path so much as synthesize it
anew. Aimed at 833 ps, synthesis gave 45,363 cells and 8,790 um2, against
44,159 and 8,676 um2 at 909 ps in release 1.1, and the routed logic holds
more XNOR2, AO22, OAI21, OR2, OA21 and MAJ cells and fewer AO32 and FA cells
(+206 um2 of logic in all), with almost every cell still at x1 or x2. The
registers' sizes are the same in all builds. SLVT is 2.2% to 5.9% of the
cells in every build, all of it from setup repair on paths that fail without
it.

Synthesis aimed at 909 ps, with every layout stage at 833 ps, gave 44,321
cells and 8,683 um2, and placement repair met 833 ps with +31.0 ps at
placement (+22.6 ps when synthesis aimed at 833 ps). The logic's power fell
from 7.39 to 7.22 mW. Synthesis aimed at 1,000 ps gave nothing more.

Scan links
----------

The chains were ordered by leaf groups from the latest clock arrival to the
earliest (run record 015), which sends a chain back and forth across its
region: the links came to 44,592 um, 17,795 um of it in 421 links over 25 um
with their buffers. A shift link is a load on its flop's functional output
and toggles with it, so those wires draw power at every load. The groups now
fall into bins of 5 ps of arrival, latest first, and within a bin each next
group is the nearest: 25,656 um of links, 69 over 25 um, and 587 links to a
clock at most 5 ps later (32 before), whose hold the repair takes. Bins of
10 ps gave 24,465 um but more hold cells and no less power.

Tree plan
---------

The plan keeps the builder's own leaves, which on the folded RTL gave the
cheapest tree of every setting tried, and pins what it can:

* leaves: up to 64 sinks, bounded by the libraries' slew aim of 32.6 ps
  where rows have room and eased where they lack it, so 7 to 33 sinks and
  about 15 on average; no cap and no slew aim of the flow's own, since both
  led to larger trees (above);
* leaf and tree buffers BUFx4 and BUFx8 with a BUFx12f at each root; lists
  with BUFx3, BUFx5 and BUFx6f gave 952 and 1,403 buffers, a root list of
  BUFx8 and BUFx12f gave the same power, and a BUFx8 root took a deep tree;
* levels: 6, with 7 at a few gated branches; the tree stage stops when the
  two trees take more than 1,000 buffers, which only deep trees did;
* latency: 255 to 269 ps at SS on the builder's placement estimate, about
  the same as release 1.1, with the skew limit kept at 20 ps;
* slew at the registers: the libraries' aim, at most 39.4 ps where eased,
  under release 1.1's 40.9 ps; no slower aim.

Each SRAM's clock buffer now comes from BUFx8 and BUFx12f only. Release
1.2's rule picked BUFx16f for four SRAMs, which clocked them within a
picosecond of BUFx12f at twice the internal power.

Estimates before routing
------------------------

Each change was judged on the tree stage's report before routing (buffers,
levels, latency, slowest edge, and the stage's power estimate, whose
clock figure went 5.35 mW for the builder's leaves against 5.40 to 6.04 mW
for the capped ones), and then measured by ``make power`` on a routed trial,
since the estimate at placement has no activity of its own. The tree gave
0.45 mW at full load against release 1.2's deep tree, about what the plan
expected; sizing by synthesis, the chain order and the SRAM clock buffers
gave the rest:

.. list-table:: Full load at 833 ps, ``make power`` on routed trials
   :header-rows: 1

   * - Build
     - Full load
     - Clock
     - Hold cells
   * - folded RTL, release 1.2's settings
     - 24.00 mW
     - 4.68 mW
     - 1,932
   * - spare cells added
     - 24.06 mW
     - 4.60 mW
     - 1,473
   * - synthesis aimed at 909 ps
     - 23.76 mW
     - 4.59 mW
     - 1,498
   * - the same, deep tree (skew limit 25 or 30 ps)
     - 24.47 mW
     - 5.05 mW
     - 1,989
   * - SRAM clock buffers without BUFx16f
     - 23.70 mW
     -
     - 1,413
   * - chains in bins of 5 ps of arrival
     - 23.54 mW
     -
     - 1,721
   * - a second ECO round
     - 23.54 mW
     -
     - 1,725
   * - power recovery on extracted wires (release 1.4)
     - 23.45 mW
     - 4.55 mW
     - 1,727

Tried and not kept, each on the build above it: no scan link buffers (23.68
and 23.56 mW, hold at FF 6.6 ps in the flow), chain bins of 3 and 10 ps
(23.57 and 23.61 mW), placement density 0.60 and 0.72 (23.94 and 23.95 mW),
a fan-out limit of 32 (24.03 mW), clock gate copies within 36 um (23.76 mW),
synthesis aimed at 1,000 ps (24.04 mW), power recovery at the tree stage and
on extracted wires (no cell changed, or the change was taken back for its
slack), power recovery at placement without SLVT (23.77 mW), and no output
port buffers, recovery without threshold swaps and a BUFx8 root (deep trees,
stopped at the tree stage).

A last step gives the setup slack left on extracted wires back as cells: the
ECO round's first pass runs ``repair_timing -recover_power 100`` with a setup
margin of 6 ps after its setup repair (1,728 cells resized, 937 down and 647
from SLVT to LVT, SLVT 4.4% to 3.4%), which took full load from 23.54 to
23.45 mW and sign-off's worst setup at SS from +20.3 to +9.4 ps. With 3 ps it
gave the same; on global routes as well it gave nothing more (23.45 mW).

Spare cells
-----------

``flow/spare_cells.tcl`` places 20 clusters of ten cells (two INVx1, BUFx2,
NAND2x1, NOR2x1, AO21x1, OA21x2, XNOR2x1, TIEHIx1, TIELOx1; 15.75 um2) after
global placement, on a grid of 5 by 4 squares of 30.6 x 29.4 um, each at the
free row stretch nearest its square's centre, fixed and don't-touch, with
every input on its cluster's TIELO. The port register columns were found by
query as the bands that hold three quarters of the registers on data ports,
west of 20.9 um (384 registers) and east of 148.3 um (512). ``spare_17``
stands in the channel between A1 and A2, and every row point is within 25.9
um of a cluster, the farthest at the west edge beside the input registers.
The floorplan check counts them in the start, 53.23% on the release build.
The first sign-off power run failed to read the netlist, because each
cluster's tie net had its TIELO's name (``spare_00_tie_low``); the net is now
``spare_NN_tie_low_out``. Equivalence and the early sign-off check passed on
the first placement with spares.

Sign-off and release
--------------------

``make signoff`` ran from a clean checkout at commit e50ea35 in 49 minutes.
It rebuilt the block, the views and the chain table, and ran both
configurations with ``--record`` and every own check:

.. code-block:: text

   SIGNOFF FAIL utiel_tsu (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 83.705 (at most 83.7)
   SIGNOFF PASS utiel_tsu_1100mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clocks  port_skew/func/SS/clk  0.038634 ns (at most 0.04165), u_attr_buffer.group_done[14]$_DFFE_PP_/CLK at 0.2825, mean 0.2439
   ir      drop/VDD  2.4693 % (at most 3), 17.3 mV at u_result_queue.u_sram_q2.u_macro
   ir      drop/VSS  1.411 % (at most 3), 9.88 mV at u_result_queue.u_sram_q1.u_macro
   XCHECK PASS: no unknown control output after reset in 599 core and 108 ring cycles
   scan_shift: PASS on build/flow/k4/final.v, 11648 flops in 16 chains
   vt: PASS, SLVT 3.4% of 50562 cells (limit 28%)
   VIEWS PASS  (at 833 and at 909 ps)
   PASS utilization  53.23% of the fixed core at the start, 200 spare cells of 15.75 um2 included

``make release`` on that build, with the power item in ``tb/pending``, took
28 minutes:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 83.705 (at most 83.7) [open: ...]
   SIGNOFF FAIL utiel_tsu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS utiel_tsu_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars allow nothing open, so ``utiel_tsu`` fails them on that item
alone; its record check passed (20 of 20 figures within 2%).

Worst paths (``scripts/worst_paths.sh`` on the 833 ps run):

.. code-block:: text

   setup, func, SS
   9.4   u_attr_buffer     aout_ready  u_attr_buffer.tokens[5]$_DFF_P_/D
   10.6  u_setup.u_depth   g_fmul[2].u_fp_mul.partial_sum[1]  u_q2_hold.g_stage[0].value[27]
   11.2  u_setup.u_edge    u_area_hold.g_stage[0].value[43]  g_constant[0].u_constant_hold.g_stage[0].value[40]
   hold, func, FF
   6.8   u_setup.u_depth   u_dzdx_hold.g_stage[1].value[3]  u_dzdx_hold.g_stage[2].value[3]
   6.9   u_attr_buffer     attr_data[236]  u_attr_buffer.write_data[236]$_DFF_P_/D

Sign-off's ``power_mw`` averages the whole workload run, with the pipeline
filling and draining, so its cell figure (20.48 mW) weighs the clock and the
registers more than ``make power``'s full-load window. Against release 1.3's
run, by sign-off's own instance figures, the clock tree gave 0.52 mW, logic
0.17 mW, scan links 0.15 mW, repair buffers 0.03 mW and the ports and SRAM
clock buffers 0.04 mW, while the clock gates took 0.06 mW more; the shallow
tree's gates and registers drew 0.10 mW more than release 1.2's deep tree
before the recovery took 0.04 mW of the registers back. That leaves 83.705
mW against the goal of 83.7 mW at 833 ps, while the 909 ps goal is met
(77.79 against 77.8 mW). The miss is listed in ``tb/pending`` with this
cause. A whole sign-off run of ``utiel_tsu`` on the same build with that row
(without ``--record``) gave ``SIGNOFF OPEN utiel_tsu (not signed off): 29
passed; open: goals``. The attempts above
are the ones made; each further setting either moved the tree to a deep one
or gave less than the noise between placements.

Targets
-------

.. list-table:: Release 1.4 against release 1.2, ``make signoff`` at e50ea35
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.4
   * - full load, 833 / 909 ps
     - 24.45 / 22.42 mW
     - 23.45 / 21.50 mW (19.53 / 19.55 pJ per cycle)
   * - quarter load, share
     - 8.71 mW, 35.6% / 35.7%
     - 8.32 mW, 35.5% / 7.64 mW, 35.5%
   * - idle, share
     - 3.37 mW, 13.8% / 13.8%
     - 3.18 mW, 13.6% / 2.93 mW, 13.6%
   * - clock power at full, quarter and idle load, 833 ps
     - 5.10, 2.90, 2.15 mW
     - 4.55, 2.62, 1.96 mW
   * - sign-off ``power_mw``, 833 / 909 ps
     - 84.57 / 78.59 mW
     - 83.705 / 77.79 mW (goals 83.7 / 77.8)
   * - setup at SS, 833 / 909 ps
     - +18.5 / +94.5 ps
     - +9.4 / +85.4 ps
   * - hold at FF
     - +6.3 ps
     - +6.8 ps
   * - ``clk`` tree buffers (leaves), depth
     - 1,299 (1,227), 7 to 8
     - 750 (714), 6 to 7
   * - mean insertion of ``clk``, SS / FF
     - 297.5 / 174.3 ps
     - 243.9 / 140.2 ps
   * - port-register spread at SS (limit 41.65 ps)
     - 18.0 ps
     - 38.6 ps
   * - hold repair cells: flop D, input ports, scan SI, other
     - 1,901: 851, 807, 187, 56
     - 1,741: 623, 757, 360, 1
   * - synthesized cells, routed cells, cell area
     - 45,547, 52,830, 8,297.9 um2
     - 44,313, 50,562 (200 spare), 8,108.9 um2
   * - SLVT share
     - 2.9%
     - 3.4%
   * - starting utilization
     - 53.85%
     - 53.23% with the spare cells
   * - static drop VDD / VSS, 833 ps
     - 2.47% / 1.41%
     - 2.47% / 1.41%

Failed or unchecked
-------------------

* Sign-off's ``power_mw`` goal at 833 ps, 83.705 mW against 83.7 mW (above).
  ``make release`` cannot pass ``utiel_tsu`` while that item is open.
* The port-register spread, 38.6 ps, is within the 41.65 ps limit at 833 ps
  but over twice release 1.2's; the shallow tree leaves a few port registers
  on short branches (``u_admit.free_slots``, ``u_attr_buffer.group_done``).
* The tree builder's choice between the shallow and the deep tree was not
  traced inside the builder; the tree stage's stop catches a deep tree.
* The handed-over SDC files of release 1.4 were not compared with sign-off's
  constraints (run record 020's comparison); the tree moved, so their
  residual may differ from release 1.2's 2.5 ps.
* The stages in ``flow/change/`` and ``use_spare`` were not run on a change
  in this release; they are release 1.3's ECO stages with the front-face
  specifics taken out.
* The second ECO round ran its hold repair on the release build (6.8 ps at
  FF after the first round, 8.3 ps after the second in the flow's timing).
* The tree stage's stop was seen to fail at a limit of 500 on a tree of 843
  buffers and on a trial that took 1,405.
* Not run in CI: ``make signoff`` (49 minutes) and ``make release``.
