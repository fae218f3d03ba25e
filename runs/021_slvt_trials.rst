SLVT at its causes
==================

Run record 018 traced the SLVT cells of the 833 ps block to two stages. The
power recovery at the end of placement repair swapped 1,247 cells by threshold
as it downsized others, and the setup repair after the clock tree moved about
1,500 cells to SLVT on functional nets that also carry a long scan link, since
the late-to-early chain order of run record 015 sends those links across the
die. Each cause was tried alone and both together, each trial a whole flow to
the finished block at 833 ps from the flow of commit e387472, with hold repair
cells counted by ``scripts/hold_cells.tcl``, threshold flavours by ``make
vt-report`` and power by ``make power POWER_PERIOD_PS=833`` on the flow's
extraction.

Trials
------

1. SLVT barred for the power recovery alone (``set_dont_use`` on the SLVT
   cells ahead of ``repair_timing -recover_power``). The recovery then changed
   no cell. The tree built on that placement took 1,562 buffers against 1,400
   (BUFx8 432 to 516, BUFx4 939 to 1,028), and the clock column rose by 0.47
   mW at every load, which put idle at 15.4% of full load, over its limit.
   The placement differs only by the recovery's resized cells and their
   legalization, and why the tree builder needed 12% more buffers on it was
   not traced. Not kept, and the flow's comment on the recovery now says that
   it swaps cells to SLVT.
2. A BUFx2 beside the launching flop drives every scan link over 25 um, so
   that the functional net on ``QN`` carries the buffer's input pin and not
   the link's wire (``scan_link_length``, ``scan_link_buffer``). The reorder
   after the tree buffered 525 links. The tree stage still made 1,244 cells
   SLVT, but the setup repair on global routes now had slack to give 1,050 of
   them back, and the finished block holds 888 SLVT cells against 2,146. Kept.
3. Both together gave the fewest SLVT cells (646) with the larger tree of
   trial 1, and missed idle the same way.

.. list-table:: The finished block, flow's reports and ``make power`` at 833 ps
   :header-rows: 1

   * - Figure
     - base (run record 017)
     - 1: recovery without SLVT
     - 2: scan link buffers
     - 3: both
   * - SLVT cells (share)
     - 2,146 (4.1%)
     - 1,729 (3.3%)
     - 888 (1.7%)
     - 646 (1.2%)
   * - routed cells
     - 52,110
     - 51,741
     - 52,718
     - 52,288
   * - cell area
     - 8,267.1 um2
     - 8,258.4 um2
     - 8,315.7 um2
     - 8,304.5 um2
   * - clock tree buffers
     - 1,400
     - 1,562
     - 1,400
     - 1,562
   * - hold repair cells
     - 1,908
     - 1,363
     - 1,949
     - 1,383
   * - setup at SS, flow's extraction
     - +18.9 ps
     - +19.0 ps
     - +10.8 ps
     - +10.7 ps
   * - full load (clock)
     - 24.41 mW (5.08)
     - 24.83 mW (5.55)
     - 24.44 mW (5.10)
     - 24.90 mW (5.58)
   * - quarter load
     - 35.7%
     - 36.9%
     - 35.6%
     - 36.8%
   * - idle
     - 13.8%
     - 15.4%
     - 13.7%
     - 15.4%
   * - leakage at TT / SS
     - 0.086 / 0.942 mW
     - 0.082 / 0.914 mW
     - 0.074 / 0.858 mW
     - 0.072 / 0.846 mW

The scan link buffers cost 48.6 um2 and 0.03 mW at full load, which leaves
the 24.6 mW target 0.16 mW, and take 1,258 SLVT cells and 9% of the leakage
at SS off the block. The lower setup slack in the flow's final timing is the
routing stage's repair stopping at its margin with fewer SLVT cells in hand.
The threshold report of trial 2 by reason:

.. code-block:: text

   stage        cells      SL    SL%  new_SL   to_SL    to_L removed
   placed       49255     741    1.5     182     559       0       0
   cts          50811    1865    3.7      15    1244      83      52
   routed       52254     888    1.7       5      80    1050      12
   eco          52718     888    1.7       0       0       0       0

Not checked here: sign-off on any trial (the kept flow is signed off in the
release record), scan shift through the buffered links (``make
scan-shift`` runs in ``make signoff``), and the tree builder's sensitivity to
the placement that trial 1 showed.
