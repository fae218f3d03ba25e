Hold delay cells by endpoint
============================

The routed block of run record 011 carried 7,525 delay cells (HB1xp67 to
HB3xp67) and 1,160 buffers from hold repair, 8,685 cells or 15% of its 56,747.
``scripts/hold_cells.tcl`` finds every cell that hold repair left (each
``holdN`` instance and every HB cell, which only hold repair may use), follows
its chain to the pins that it protects, and classes it by the first of SRAM
input, clock-gate enable, output port, flop D pin and scan SI pin alone. It
reads the routed DEF and extracted parasitics at FF in the functional mode.
Run on the block of commit a7992db, it gave the split below (before), with
one typical path of each large class.

.. list-table:: Repair cells by the endpoints that they protect
   :header-rows: 1

   * - Class
     - Before
     - After
     - Largest units, after
   * - SRAM write data
     - 1,526 (17.6%)
     - 1,523 (23.6%)
     - ``u_result_queue`` 856, ``u_attr_buffer`` 667
   * - SRAM address and enables
     - 113
     - 141
     - ``u_attr_buffer`` 96
   * - clock-gate enable
     - 7
     - 8
     -
   * - flop D pin
     - 3,258 (37.5%)
     - 3,988 (61.9%)
     - ``u_setup`` 2,203, ``u_attr_buffer`` 789, ``u_result_queue`` 449, ``u_ingress`` 375
   * - scan SI pin alone
     - 3,781 (43.5%)
     - 783 (12.2%)
     - ``u_setup`` 632
   * - all
     - 8,685
     - 6,443
     -

.. list-table:: Typical paths at FF, before (ps)
   :header-rows: 1

   * - Class
     - Launch / capture clock
     - Clock to output
     - Requirement
     - Data path without / with cells
     - Slack without / with
   * - SRAM data, ``u_result_hold`` to ``u_sram_q2`` ``wdata_in[28]``
     - 128.1 / 178.1
     - 30.3
     - 59.3 (SRAM hold 55.0)
     - 46.7 / 140.8
     - -62.6 / +31.5
   * - flop D, ``u_dzdy_hold`` stage 1 to stage 2
     - 125.3 / 148.7
     - 34.9
     - 10.6 (library hold 6.3)
     - 41.2 / 53.0
     - +7.3 / +19.1
   * - SI alone, ``u_dz1_hold`` to ``u_product_hold``
     - 129.4 / 145.6
     - 31.8
     - 7.0 (library hold 5.5)
     - 32.0 / 45.9
     - +8.9 / +22.8

The requirement counts the library hold, 8 ps of hold uncertainty and the
pessimism removed on the shared clock path. The flop paths have almost no
logic, so their data arrive one clock-to-output (30 to 35 ps) after the launch
clock. Their two flops sit under different clock gates, so launch and capture
share the tree only down to its second or third level, and the 5% early and
late derates on the 90 ps below that open about 14 ps between them. With the
library hold, the uncertainty and the flow's 5 ps hold margin, that needs
about 30 ps, and a single HB1 more than closes it. The SRAM paths need more:
the SRAMs' typical view gives 50 ps of hold (55 ps with the 10% check
derate), and each SRAM's own clock buffer clocks it about 50 ps after the
registers that write it.

The scan chains had been cut and ordered by location before the tree was
built, so 3,027 shift links joined flops under different clock gates, and
every repaired SI link was one of them. No link between two flops of one leaf
or one gate needed repair. The chains are now reordered once the tree stands
(commit 5490478), so that the flops of one leaf follow each other, with each
chain keeping its flops and ends. The links between leaves fell from 6,974 to
1,249, and the SI-only cells from 3,781 to 783.

.. list-table:: Block before and after the reorder (flow's reports, and sign-off of commit 424f3dc after)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - delay cells (HB)
     - 7,525
     - 5,406
   * - hold repair cells
     - 8,685
     - 6,443
   * - routed cells
     - 56,747
     - 54,411
   * - cell area
     - 8,505.1 um2
     - 8,360.2 um2
   * - setup at SS (sign-off)
     - +17.5 ps
     - +18.8 ps
   * - hold at FF (sign-off)
     - +4.9 ps
     - +6.7 ps
   * - idle share of full load
     - 13.7%
     - 13.8%

Functional D pins now hold most of the repair cells. Their requirement is set
by the derated clock path below the stage gates and by the input ports, whose
minimum input delay of 0 counts from the register nearest the mean arrival,
while the port registers are clocked up to about 20 ps later. Moving ``clk`` to the middle of the south edge
(run record 012) changed the tree's clustering and not this requirement. Two
causes remain for a later round. The repair at the clock tree stage works on
placement parasitics and leaves 1,419 of the 2,363 flop chains with cells that
they would not need after routing (RSZ-9495 in the routing log records a
further pass on endpoints that already met hold). The SRAMs could be clocked
from an earlier tap, which would take most of the 1,523 SRAM data cells, at a
cost to the read paths' setup.

The script runs in about two minutes a mode. It was seen to fail on a DEF
without repair cells (the placed layout) and on a missing DEF.

.. code-block:: sh

   STAGE_DIR=build/flow/k4 HOLD_MODE=func openroad -exit -no_splash -threads 4 scripts/hold_cells.tcl
