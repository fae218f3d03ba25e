Sign-off of the routed block
============================

The whole sign-off ran on the routed block in both modes at SS, TT and FF,
from the committed configuration, with ``signoff run signoff/utiel_tsu.toml
--out build/signoff-full -j 8 --record``. Each run took about 18 minutes. The
first run failed on the static drop at the queue SRAMs, and the fixes for it
took two more runs, each of which found the next DRC rule that the supply
stacks met.

First run
---------

Every check but the static drop passed. Timing met with 25.9 ps of setup
slack and 6.1 ps of hold slack, the router's check, DRC and LVS were clean,
and equivalence with the synthesized netlist and the RTL held with
``scan_en`` at 0. The report's failing lines:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 960 s
           fail drop/VDD: 3.3343 % (at most 3), 23.3 mV at u_result_queue.u_sram_q2.u_macro (125.584, 58.272)
           fail drop/VSS: 3.5906 % (at most 3), 25.1 mV at u_result_queue.u_sram_q1.u_macro (133.976, 30.144)
   SIGNOFF FAIL utiel_tsu (not signed off): 27 passed; failed: ir

The standard cells dropped at most 9 mV. The worst nodes were the centres of
the four queue SRAMs, which draw 7.1 mW each in the analysis: the 5.9 mW of
the platform's typical view plus the 1.0 mW of the specification. Each M4
supply stripe of an SRAM carried 0.6 mA through a single stack from an M9
strap. Those stacks were two cuts wide, like the rail stacks, and held about
10 mV of the drop.

Fix
---

The SRAM stacks were first allowed to fill the strap's width. In a run of
the drop, routing and deck checks alone, the drop fell to 2.40% (16.8 mV),
but the DRC deck found the stacks' M7 landings, now 1.2 um wide:

.. code-block:: text

   fail rule/M7.W.2: 23 of 'Max. horizontal width of M7 : 640nm' at (123.58, 20.16) in utiel_tsu ...

Five cuts kept M7 under its limit, and the second full run passed the drop
at 2.72% with everything else, but the M5 landing was then exactly 480 nm:

.. code-block:: text

   fail rule/M5.W.3: 46 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   at (126.28, 25.51) in utiel_tsu, (126.28, 25.56) in utiel_tsu, (123.58, 26.28) in utiel_tsu and 43 more
   SIGNOFF FAIL utiel_tsu (not signed off): 27 passed; failed: drc

The M5 landing of an n-cut stack is (n - 1) x 114 nm + 24 nm wide, so four
cuts (366 nm) is the widest that M5 allows. From the runs with two and five
cuts, about 15 mV of the drop lies in the SRAM's own M4 stripes between the
stack and the macro's centre, and it grows with the distance from the
nearest strap of the net. The queue block stood with one strap 2.3 um from
an SRAM centre. It is now 0.8 um further west, which brings a strap of each
net within 1.5 um of all four centres.

=====================  ==============  ===========  ============  ===========================
Figure                 two cuts        strap width  five cuts     four cuts, block moved
=====================  ==============  ===========  ============  ===========================
drop on VDD            3.33%           2.40% (max)  2.51%         2.29%
drop on VSS            3.59%                        2.72%         1.31%
DRC                    pass            M7.W.2 (23)  M5.W.3 (46)   pass
setup slack (SS)       25.9 ps                      24.4 ps       19.1 ps
hold slack             6.1 ps                       4.4 ps        4.5 ps
cells (no fill, taps)  54,737          55,778       55,649        54,893
=====================  ==============  ===========  ============  ===========================

Third run
---------

The third run, on the block with four-cut SRAM stacks and the moved queue
block, passed every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=8418.7 wire_length_um=2.909e+05 power_mw=78.569
   period_ns=0.909 setup_slack_ns=0.019095 hold_slack_ns=0.004492
   SIGNOFF PASS utiel_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===================
Figure                         Third run
=============================  ===================
setup slack, worst of modes    19.1 ps
hold slack, worst of corners   4.5 ps
clock latency (mean)           221 ps
clock skew                     26.8 ps
port register skew             19.5 ps
clock pin slew                 28.8 ps
static drop                    2.29% (16.1 mV)
router markers                 0
placed cells                   54,893
cell area                      8,418.7 um2
utilization                    58.6%
wire length                    290,899 um
power at full load             78.6 mW, 58.9 in SRAMs
=============================  ===================

The hold slack of 4.5 ps is thin. Flat timing in a parent can read hold
inside the block a few picoseconds worse than the block's own run, so the
block may need a larger hold margin once the parent's timing is known.

Own checks on the final block
-----------------------------

The project's own scripts ran on the final netlist and layout after the third
run. The floorplan and scan check, the four-state reset check and the scan
shift through all 16 chains (11,644 flops) passed, and the early sign-off of
the placed block gave its usual partial verdict with every check passing.
The power of the three loads, on the final netlist with extracted
parasitics, missed the idle limit:

.. code-block:: text

   load      total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  share_pct
   workload  22.326    13.153       9.104         0.069       4.726     100.0
   quarter   8.191     4.870        3.251         0.070       2.904     36.7
   idle      3.389     2.017        1.285         0.086       2.277     15.2
   power: a load target is missed at K = 4

On the placed trial netlist idle was 6.5% of full load, with no clock tree.
The tree, the 17 copies of the port and skid gates and the SRAM clock buffers
run at every load and add about 2.2 mW at idle, over the 1.8 mW that the idle
limit left at K = 4. The miss stands in the pending list. Smaller clock
buffers in the tree and a gated clock for the SRAMs while they are idle are
the next candidates, the second one in the RTL.

Not checked
-----------

DRC runs the flow's KLayout deck on 39 of the die's 192 windows, drawn at
random, and leaves out the 19 rules that stock blocks break too. LVS traces
metal and vias to the cell pins and extracts no device. The SRAMs are black
boxes with no layout, and every figure that touches them (their timing, their
power and the drop inside them) rests on their typical-only views and is an
estimate. The drop is static, with the supply ideal at the 28 and 29 M9 pin
shapes of the two nets.
