Hold repair at its causes
=========================

Release 1.0 routed 54,411 cells, 6,443 of them (5,406 HB delay cells and
1,037 buffers) only for hold repair (run record 013). This record takes each
cause in turn, on the same RTL, outline, pins, constraints and testbench, and
keeps a change only where its figures are better. Every trial ran the whole
flow from synthesis to the finished database (``make finish``, about two
minutes) in a build folder of its own; the repair cells are counted by
``scripts/hold_cells.tcl`` on the finished DEF with extracted parasitics at FF,
and the timing figures are the flow's own reports on extracted wires
(``route_slack.txt``) unless sign-off is named. The base row is the flow of
commit f0358bc (release 1.0) rebuilt for this work, which gave 1.0's figures
exactly.

Correlation of the flow's timer with sign-off
----------------------------------------------

``scripts/hold_slacks.tcl`` wrote the FF hold slack of every endpoint under
40 ps on the 1.0 block three ways: in the flow's session on the global-routed
database with its own estimate, in the flow's session on the routed database
with its extraction, and from the final DEF with the SPEF that ``signoff run
--only slack`` extracted, one mode and one corner as sign-off times it (D pins
and SRAM pins from the functional mode, SI pins from the shift mode). The
difference is sign-off's slack less the flow's, for the 10,911 endpoints
under 20 ps at sign-off:

.. list-table:: Sign-off less flow, FF hold slack (ps), 1.0 block
   :header-rows: 1

   * - Flow's parasitics
     - Endpoints
     - Mean
     - SD
     - Lowest 1%
     - Lowest
   * - placement estimate (the 1.0 repair)
     - 10,911
     - -0.32
     - 1.50
     - -3.56
     - -13.05
   * - global routes
     - 10,911
     - -0.43
     - 0.75
     - -3.16
     - -7.58
   * - extraction after detailed routing
     - 10,911
     - -0.40
     - 0.33
     - -1.52
     - -4.58

The shortfall grows with the data path: the worst cases had 20 to 25 ps of
slack on global routes and long chains of repair cells. A repair leaves its
endpoints just above its margin, so the margin follows the endpoints that sat
within 15 ps: on global routes their lowest difference was -3.76 ps (1,106
endpoints), and on extracted wires -2.18 ps (1,004 endpoints). The flow
therefore repairs hold in bulk once, on global routes, at a margin of 3.8 ps.
The ECO round then repairs on extracted wires at 2.2 ps plus a reserve of 6.0
ps that stays inside the block for a parent that times it flat, where hold
inside a block has read 4 to 6 ps worse than in the block's own run (the
sign-off command's notes on closing, ASAP7 at 20,000 cells and more): 8.2 ps
in all. The placement estimate, on
which 1.0 made its bulk repair, has twice the spread of the global routes.

The input ports correlate worse. Their minimum delay counts from the register
nearest the mean arrival, and the flow's timer and sign-off pick different
registers, whose early arrivals lay 5.5 ps apart at FF on the trial block of
commit e1080a7. On that block sign-off failed hold at 25 input endpoints at FF
(worst -5.2 ps, ``attr_data[254]`` into ``u_attr_buffer.write_data[254]``) and
at 2 at SS (worst -5.1 ps, ``scan_in[9]`` into the first flop of its chain),
where the flow had read at least +0.7 ps at FF and +5.6 ps at SS: the flow was
up to 5.9 ps and 10.7 ps better than sign-off. No other endpoint failed. The
flow now asks every input for 7.0 ps more hold than its budget (setting
``input_hold_extra``), which with the 3.8 ps margin covers the 10.7 ps; the
constraints that sign-off reads are unchanged.

Trials
------

.. list-table:: Repair cells by class and the block's figures, flow's reports
   :header-rows: 1

   * - Trial
     - SRAM data
     - flop D
     - scan SI only
     - other
     - all
     - cell area um2
     - setup SS ps
     - insertion SS ps
   * - base, 1.0
     - 1,523
     - 3,988
     - 783
     - 149
     - 6,443
     - 8,360.2
     - +12.4
     - 239.7
   * - 1: chains late to early
     - 1,480
     - 4,006
     - 449
     - 163
     - 6,098
     - 8,311.6
     - +12.8
     - 243.6
   * - 2a: SRAM taps up to the root
     - 21
     - 3,814
     - 797
     - 4
     - 4,636
     - 8,234.9
     - +15.4
     - 282.2
   * - 2b: SRAM taps below the root
     - 1
     - 3,571
     - 818
     - 99
     - 4,489
     - 8,222.0
     - +14.1
     - 251.2
   * - 3: repair on global routes
     - 1,568
     - 1,282
     - 244
     - 111
     - 3,205
     - 8,177.6
     - +8.2
     - 239.6
   * - 1 + 2b + 3
     - 0
     - 1,064
     - 40
     - 0
     - 1,104
     - 7,995.0
     - +19.4
     - 254.1
   * - 1 + 2b + 3, gate copies
     - 0
     - 802
     - 54
     - 0
     - 856
     - 8,048.6
     - +19.2
     - 249.5
   * - 1 + 2b + 3, input gate taps
     - 0
     - 1,018
     - 40
     - 0
     - 1,058
     - 7,992.6
     - +16.5
     - 254.7
   * - 1 + 2b + 3, input hold extra
     - 0
     - 1,125
     - 45
     - 1
     - 1,171
     - 8,006.2
     - +18.8
     - 254.4

Insertion is the mean clock arrival at the port registers at SS. The
trials with hold repair on global routes and the 1.0 SRAM clocks (3) missed
hold after routing by 6.2 ps at three SRAM write pins, whose long repair
chains the global routes underestimate; with the SRAM taps those chains are
gone.

1. SRAM write data. Each SRAM's clock buffer had been a sibling of the
   ungated leaf nearest to it, and a BUFx8 driving both 25 fF clock pins
   clocked the SRAM about 50 ps after the registers that write it, against
   the SRAM's 50 ps hold (55 ps with its check derate). The buffer is now fed
   from the level of the ungated tree, the place (beside the SRAM or beside
   the tap's driver) and the cell (BUFx8, BUFx12f, BUFx16f) that clock the
   SRAM at least 37 ps before the earliest register behind any of its inputs,
   or as early as the candidates allow; each candidate is timed on the
   placement estimate. The first version (2a) could tap the root's output and
   the port net: its long stubs slowed the root buffer from 25 to 44 ps at FF
   and delayed every register by about 25 ps at FF and 43 ps at SS. The kept
   version (2b) stops below the root: the attribute SRAMs are clocked 32 to 35
   ps and the queue SRAMs 38 to 46 ps before their earliest writers, the
   SRAM data cells fall from 1,523 to 1, and the mean insertion rises by 14
   ps at SS. Kept.
2. Repair on placement parasitics. Hold is no longer repaired at the clock
   tree stage, only on global routes at the 3.8 ps margin above, with
   ``-hold_missed_only`` so that the router pads no endpoint that already
   meets it (1.0's route stage had padded 2,279 and 1,162 such endpoints, 1,912
   cells). Alone it gave 3,205 cells; with the other changes, 1,104. Kept.
3. Scan links between leaves. The chains had been regrouped by leaf after the
   tree (run record 013), with the groups in the order in which each chain
   first reached them, so 627 of 1,249 links between leaves ran to a later
   clock. The groups after the first now follow from the latest clock arrival
   to the earliest; each chain keeps its flops, its two ends and its length,
   and 32 links to a later clock are left (the first group's and the last
   flop's). SI-only cells fell from 783 to 449 on 1.0's other settings, and to
   40 with the rest. Kept.
4. Flop D pins under different stage gates. The tree builder clusters the
   clock gates by place as sinks of the ungated tree and hangs one leaf level
   below each gate (BUFx8 leaves, or the gate itself for up to about 30
   registers). On the trial with input gate taps, 634 of the 975 flop D chains
   joined registers under two different gates; their worst checks split 4.7
   levels above the launching register and 4.8 above the capturing one, with
   98 ps (early) and 123 ps (late) of unshared clock path below the split at
   FF. The 5% derates on those paths, the builder's own skew between gated
   branches, 8 ps of uncertainty and the library hold set the repair; a gate
   placed apart from its neighbours moves the split towards the root. The
   tree can share more by copying the gates beside their registers
   (``-clone_clock_gates``): 159 gates became 509 and the tree 783 buffers
   instead of 834, flop D cells fell from 1,064 to 802 and all cells from
   1,104 to 856, but cell area rose by 53.6 um2 (the copies outweigh the
   delay cells that they save) and hold failed after routing by 1.5 ps at FF
   and 3.7 ps at SS. Not kept (setting ``clone_clock_gates``, 0): the job's
   aim is area and power.
5. Input ports. On the finished trial block the data input registers
   (``u_ingress.beat_data``, ``u_attr_buffer.write_data``) are clocked before
   the reference register at FF by their early arrival, 123.9 to 130.8 ps
   against the mean, so the tree does not make them late. Their checks still
   need about 20 ps of path: the capture clock's late arrival against the
   reference's early one, with no shared path to credit, the 8 ps uncertainty
   and the library hold, against about 15 ps through the port buffer. Feeding
   the gates of these registers one level higher in the tree (setting
   ``input_gate_taps``) moved six gates, cut the input chains' cells from 452
   to 368 and all cells from 1,104 to 1,058, but the port skew at SS rose from
   18.7 to 43.8 ps, against sign-off's 45.5 ps, and hold failed after routing
   by 3.4 ps at FF. Not kept (setting 0). The budget stays; the flow's extra
   7.0 ps on the inputs, from the correlation above, costs 67 cells (1,171
   against 1,104).

On the last trial the ECO round at 2.2 ps added 3 cells and sign-off then
passed ``slack`` with +0.0 ps of hold at FF (``u_setup.u_depth.u_z_hold`` into
``u_corner_hold``) and +9.7 ps at SS, setup +26.4 ps at SS; the flat-timing
reserve, with the round at 8.2 ps, added 281 cells at 294 endpoints (8,022.4
um2 of cells) and left +8.2 ps at FF on the flow's extraction, with no routing
violation.

The trials ran on working copies: 1, 2b, 3 and the last four rows from the
flow of commits e1080a7 and its successor with the settings named (1.0's
choices restored by settings where a row keeps them), 2a and the input gate
taps from drafts of the same code. The kept flow is the last row with the ECO
round; its figures at sign-off are in run record 016.

SRAM paths at SS
----------------

Clocking the SRAMs earlier costs their input paths setup and gives it to their
read data. Worst setup slack at SS on extracted wires (flow's report), 1.0
block against the last trial after its ECO round:

.. list-table::
   :header-rows: 1

   * - Pins
     - 1.0
     - with the SRAM taps
   * - write data
     - +145.2 ps
     - +142.5 ps
   * - write address
     - +378.7 ps
     - +277.5 ps
   * - write enable
     - +427.3 ps
     - +385.6 ps
   * - read address
     - +461.3 ps
     - +509.2 ps
   * - read enable
     - +538.4 ps
     - +419.7 ps
   * - read data, from the SRAMs
     - +432.8 ps
     - +592.7 ps

The write data lost no slack in spite of the earlier clock, because their
repair cells are gone. The typical-only SRAM view keeps its 10% derate on
every figure here.

The database readings run in the router's own session, as the flow's stages
do, and the DEF readings in OpenROAD; each names its inputs by setting (the
script's opening lines list them).

``scripts/hold_slacks.tcl`` stops on a missing parasitics file (seen on a
wrong SPEF path) and on an empty endpoint list.
