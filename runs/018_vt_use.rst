Threshold voltage use by unit and by reason
===========================================

The specification allows SLVT on at most 28% of the cells. Synthesis and the
first setup pass of placement repair use LVT only, and every later repair may
use SLVT. Release 1.0 routed 0.5% SLVT cells, release 1.1 routed 2.5% with 9%
more leakage at TT, and the 1.2 build at 833 ps routes 4.1%. This record takes
each release's SLVT cells back to the stage and the repair that chose them.

``make vt-report`` runs ``scripts/vt_report.tcl``, which reads every stage
database of a build (``stitched``, ``placed``, ``cts``, ``routed``, ``eco``
when make finishes it, ``final``) and tabulates the finished block's standard
cells by flavour. The reason of a cell is the first stage database that holds
it in its final flavour, whether it was new there or resized from a cell of the
stage before, and what the cell is (buffer, logic gate, register, clock cell,
hold cell). A unit is the first two levels of the instance name, as in
``scripts/unit_slacks.sh``. Most cells of synthesis and every cell that a
repair or the tree builder adds are named without hierarchy, and such a cell
takes the unit that most of its loads have. Leakage is each cell's leakage at TT, with the default
activity on every input, in the router's session on the final database. Its
sum equals the standard-cell leakage that ``report_power`` gives in the same
session (68.75 uW on the 1.1 block). On the workload's activity ``make
power`` gave 68 and 74 uW for 1.0 and 1.1, the same rise of 9%.

Runs
----

* 1.0: ``make gds THREADS=4 LAYOUT_THREADS=4`` in a clean checkout of
  37a3b11 (909 ps, no ECO round), then the script with
  ``VT_STAGES="stitched placed cts routed final"``.
* 1.1: the same at 575fed0 (909 ps, ECO round), with the default stages.
* 1.2: ``make vt-report THREADS=4 LAYOUT_THREADS=4`` at bf4ec2d (833 ps). The
  target's command line in ``tools/tools.mk`` is an input of every stage, so
  this run rebuilt the block from synthesis. It gave the same figures as
  ``make gds`` at 56cff73 before it.

The rebuilt 1.0 and 1.1 blocks have their releases' cell counts and cell
areas (54,411 cells and 8,360.2 um2, 49,493 cells and 8,022.4 um2) and
hold cell counts (6,443 and 1,479).

SLVT cells in each stage database
---------------------------------

The first columns count the stage database's cells without taps. *To SLVT*
counts the cells that the stage resized from LVT, and *to LVT* the SLVT cells
of the stage before that it resized back.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 SLVT (to SLVT / to LVT)
     - 1.1 SLVT (to SLVT / to LVT)
     - 1.2 SLVT (to SLVT / to LVT)
   * - placement repair
     - 135 of 47,514 (44 / 0)
     - 135 of 47,514 (44 / 0)
     - 741 of 49,255 (559 / 0)
   * - clock tree
     - 604 of 52,497 (533 / 74)
     - 1,214 of 48,071 (1,135 / 61)
     - 2,146 of 50,233 (1,479 / 39)
   * - routing
     - 282 of 54,411 (28 / 350)
     - 1,215 of 49,212 (1 / 0)
     - 2,146 of 51,696 (0 / 0)
   * - ECO round
     - not run
     - 1,215 of 49,493 (0 / 0)
     - 2,146 of 52,110 (0 / 0)

The finishing stage changes no cell.

Finished block by reason
------------------------

SLVT cells of the finished block by the stage that made them SLVT, with their
leakage at TT. Every hold cell is LVT.

.. list-table::
   :header-rows: 1

   * - Reason
     - 1.0
     - 1.1
     - 1.2
   * - placement repair, new cells
     - 28, 0.24 uW
     - 48, 0.42 uW
     - 126, 1.17 uW
   * - placement repair, resized
     - 19, 0.22 uW
     - 23, 0.24 uW
     - 509, 4.34 uW
   * - clock tree repair, new cells
     - 10, 0.07 uW
     - 8, 0.10 uW
     - 32, 0.29 uW
   * - clock tree repair, resized
     - 204, 1.81 uW
     - 1,135, 10.08 uW
     - 1,479, 14.37 uW
   * - repair on global routes, resized
     - 21, 0.16 uW
     - 1, 0.01 uW
     - 0
   * - SLVT, all
     - 282 (0.5%), 2.50 uW
     - 1,215 (2.5%), 10.86 uW
     - 2,146 (4.1%), 20.18 uW
   * - hold cells (LVT)
     - 6,443, 2.04 uW
     - 1,479, 0.33 uW
     - 1,908, 0.43 uW
   * - LVT, all
     - 54,129, 60.39 uW
     - 48,278, 57.90 uW
     - 49,964, 59.34 uW
   * - leakage of the cells at TT
     - 62.89 uW
     - 68.75 uW
     - 79.52 uW

Of the clock tree stage's resized SLVT cells, 1.1 has 442 buffers and
inverters, 621 logic gates and 72 registers.

Finished block by unit
----------------------

SLVT cells, the unit's share and their leakage at TT.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
     - 1.2
   * - ``u_setup.u_depth``
     - 168 (1.0%), 1.42 uW
     - 739 (4.3%), 6.63 uW
     - 1,330 (7.4%), 12.95 uW
   * - ``u_setup.u_edge``
     - 92 (0.6%), 0.93 uW
     - 343 (2.5%), 3.02 uW
     - 491 (3.4%), 4.41 uW
   * - ``u_attr_buffer``
     - 2, 0.02 uW
     - 74 (3.3%), 0.70 uW
     - 191 (7.5%), 1.42 uW
   * - ``u_admit.u_binding``
     - 3, 0.02 uW
     - 21 (1.7%), 0.18 uW
     - 34 (2.7%), 0.35 uW
   * - ``u_admit``
     - 0
     - 10 (2.2%), 0.09 uW
     - 24 (4.6%), 0.22 uW
   * - ``u_attr_buffer.u_survivors``
     - 3, 0.01 uW
     - 15 (1.2%), 0.10 uW
     - 21 (1.7%), 0.18 uW
   * - ``u_attr_buffer.u_sram_a0``
     - 10 (2.7%), 0.07 uW
     - 0
     - 0
   * - the other 33 units
     - 4, 0.03 uW
     - 13, 0.14 uW
     - 55, 0.66 uW

Cause of the rise in 1.1
------------------------

Placement repair is the same in both releases, with the same 135 SLVT cells.
The rise comes from the setup repair after the clock tree. In 1.0 it began at
-8.2 ps at SS with 2 failing endpoints, and in 1.1 at -68.3 ps with 175, both
at ``u_setup.u_depth.u_recip.error[24]``. The 1.1 repair swapped the
threshold of 2,210 cells against 484 and left 1,135 cells resized to SLVT
against 533. The clock paths to that endpoint and to its launching flops are
the same in both trees. The data path is not, because the launching flop
drives a long scan link:

.. code-block:: text

      0.2  280.2 ^ u_setup.u_depth.u_recip.significand[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    153.5  433.7 ^ u_setup.u_depth.u_recip.significand[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
          -68.3   slack (VIOLATED)

Since commit e1080a7 the scan chains take their leaf groups from the latest
clock to the earliest. Each link runs from a flop's ``QN``, which also drives
the functional path, to the next flop's ``SI``, and the new order sends more
links across the die. The tree stage was run again on copies of the placed
databases and stopped before its repair, then timed at SS on the placement
estimate:

.. list-table::
   :header-rows: 1

   * - Tree stage before its repair
     - 1.0
     - 1.1
     - 1.2 (833 ps)
   * - scan link length, all links (HPWL)
     - 74,898 um
     - 95,574 um
     - 99,133 um
   * - links over 50 um, longest
     - 39, 64.2 um
     - 198, 141.4 um
     - 264, 139.9 um
   * - failing endpoints, of them from a flop with a link over 25 um
     - 2, 0
     - 226, 226
     - 290, 281
   * - endpoints under 45 ps, of them from such a flop
     - 279, 47
     - 618, 432
     - 881, 714

Every endpoint that failed after the 1.1 tree is launched by a flop whose link
is over 25 um, 193 of them over 50 um. None is at an SRAM pin, so the earlier
SRAM clocks did not cause the repair. The 74 SLVT cells of ``u_attr_buffer``
lie on port and counter paths, for example ``aout_ready`` into
``u_ingress.pos_ready`` at +10.6 ps before the repair. The same tree stage of
1.1 with the 1.0 chain order began its repair at -8.2 ps and left 714 SLVT
cells in the stage database, against 1,214. The chain order therefore accounts
for about 500 of the 610 more SLVT cells at that stage.

The rest of the gap is from the 1.0 routing stage. Its setup repair on global
routes began at +7.5 ps (``u_result_queue.u_sram_q3`` write data) and
resized 888 cells, 361 of them by threshold. A replay of that stage that wrote
the database after the setup repair held 282 SLVT cells, against 604 before.
In 1.1 the same repair found no failing endpoint and changed no cell, so the
clock tree stage's SLVT cells all stayed.

The other changes of 1.1 add no SLVT. Hold repair on global routes and in the
ECO round inserts LVT delay cells and buffers (1,141 and 281 cells), and the
7 ps hold pad on the inputs adds hold cells only.

Cause of the leakage rise in 1.1
--------------------------------

Cell leakage at TT rose by 5.86 uW (9.3%). The 933 more SLVT cells add
8.36 uW, because an SLVT cell leaks 8.9 nW on average against 1.2 nW for an
LVT cell. The 4,964 fewer hold cells save 1.71 uW, since a delay cell leaks
only 0.2 to 0.3 nW. The other LVT cells save 0.79 uW. The cell count fell by
9%, but nearly all of the cells removed were hold cells, so it saves little
leakage.

Release 1.2
-----------

The 1.2 build has 2,146 SLVT cells (4.1%, within the specification's 28%),
which leak 20.2 uW, 25% of the cells' leakage. Placement repair now makes 635
of them, all in the power recovery at its end. A replay that wrote the
database before and after the recovery found 0 and 741 SLVT cells (60 and 135
on 1.1). The recovery resized 5,001 cells, 1,682 of them down and 1,247 by
threshold, removed 219 cells and gave back 0.6% of the cell area, and the
worst setup slack fell from +34.1 to +14.6 ps. The clock tree stage makes
1,511, on the same long scan links as 1.1 (281 of its 290 failing endpoints).
With the 1.0 chain order that stage held 1,888 SLVT cells against 2,146 and
began its repair at -56.5 ps with 85 failing endpoints, against -86.5 ps with
294. Routing and the ECO round add none. ``u_setup.u_depth`` holds 1,330 of
the SLVT cells, 7.4% of its cells.

Faults of the flow
------------------

The flow is unchanged. The trials below ran on working copies of
``flow/place_repair.tcl`` and ``flow/cts.tcl`` in a scratch folder, on the
databases of 575fed0 and of the 1.2 build, each through its own stage only.

1. The chain order puts long ``SI`` wires on functional ``QN`` nets, and the
   tree stage's setup repair mends them with SLVT cells. The 1.0 order would
   give back the scan hold cells that the current order removed (run record
   *Hold repair at its causes*, scan links between leaves), so a fix needs its
   own trial. A buffer on the ``SI`` branch of a long link, or an order that
   also weighs distance, would keep both.
2. The power recovery of placement repair runs with SLVT allowed, and on the
   1.2 build it makes every SLVT cell of that stage (741), although the flow
   means it to give them back. With SLVT barred for the recovery alone it
   changed no cell, so the stage kept 0 SLVT cells, +34.1 ps and 219 cells
   more. The later stages were not run on that trial.
3. The tree stage has no power recovery after its setup repair, as placement
   repair has. A recovery pass there turned 1.1's tree stage database from
   1,214 SLVT cells to 1,051 and its worst setup from +21.2 to +14.8 ps, and
   gave back none on the 1.2 build (2,146 cells, +19.6 ps both).

The script stops on a missing stage database and writes no report. On the 1.0
build, whose make finishes the routed database, the default stage list
stopped with::

   Error: vt_report.tcl, 20 vt_report: no build/flow/k4/eco.odb

Not checked
-----------

Leakage at SS and FF and with the simulated activity was not computed by
cell, and ``make power`` was not run on the 1.2 build. The trials did not
route, run the ECO round or count hold cells, and nothing here was run
through sign-off. A cell without hierarchy in its name counts in the unit of
its loads, which is not always the unit of the path that it was resized for.
The reason goes by a cell's final flavour, so a cell that was made SLVT and
given back counts as LVT, and cells removed before the final stage are not
counted. Hold cells are recognized by the ``HB`` masters and by the names that
the router gives its hold cells.
