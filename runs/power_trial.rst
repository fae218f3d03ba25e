Power of the trial netlists at three loads
==========================================

The standard-cell power of the placed trial netlists for K = 3 and K = 4 was
measured at full, quarter and idle load, because the power targets bound K
(specification, section Choice of K). Both netlists were built with
``make place K=3`` and ``make place K=4`` in a clean export of commit
``f65e810`` and measured there with ``make power K=3`` and ``make power K=4``.

Method
------

Each load is one testbench run (``+test=workload``, ``+test=quarter``,
``+test=idle``) on the placed netlist with scan flops, in four-state simulation
with the kit's cell models and no timing. The run must pass first. A second run
stops at the end of the load window and writes the activity of every net from
the start of the window. The window opens 64 cycles after the first launch,
when the pipeline and both east streams are full, and closes at the last
launch. Glitches are not counted.

The analysis reads the typical-corner Liberty (LVT, SLVT and RVT), the
functional constraints and the placed DEF, with parasitics estimated from
placement. Each net's toggle rate and duty are set on all of its pins, so
gated clocks count. The SRAMs are left out of every figure, since their power
is the fixed figure per macro.

============================  ============  ============
Netlist                       K = 3         K = 4
============================  ============  ============
placed cells (without taps)   52,715        48,017
cell area (um2)               10,754        9,904
SLVT share                    0.2%          2.6%
worst setup slack at SS (ps)  24.7          14.8
pins with activity            207,909 of    190,452 of
                              207,913       190,456
============================  ============  ============

Results
-------

All figures are in mW at TT. Internal, switching and leakage add up to the
total, and the clock network is part of the total.

===  ========  ===========  =====  ========  =========  =======  =====  =============
K    Load      Window (ns)  Total  Internal  Switching  Leakage  Clock  Share of full
===  ========  ===========  =====  ========  =========  =======  =====  =============
3    full      2,666.1      24.58  14.56     9.95       0.068    1.96   100%
3    quarter   3,563.3      5.73   3.77      1.89       0.070    0.44   23.3%
3    idle      2,214.0      1.19   1.09      0.008      0.086    0.07   4.8%
4    full      3,574.2      18.25  10.66     7.52       0.073    1.40   100%
4    quarter   3,563.3      5.54   3.57      1.89       0.073    0.40   30.4%
4    idle      2,214.0      1.18   1.08      0.010      0.088    0.06   6.5%
===  ========  ===========  =====  ========  =========  =======  =====  =============

===  ==========  ===========  =============  ==========================  =============
K    Idle share  Idle limit   Quarter share  Estimate i + (K/16)(1 - i)  Quarter limit
===  ==========  ===========  =============  ==========================  =============
3    4.8%        15%          23.3%          22.7%                       40%
4    6.5%        15%          30.4%          29.9%                       40%
===  ==========  ===========  =============  ==========================  =============

Both values of K meet both targets on these netlists, so the power targets
allow K = 3 and K = 4. The energy per triangle above idle is 63.8 pJ at K = 3
and 62.1 pJ at K = 4, which bears out the estimate's assumption that a
triangle costs about the same energy whatever K is. The measured quarter share
lies 0.5 to 0.6 points above the estimate.

Idle power is almost all clock power in the ungated registers (valid bits,
counters, state machines and the ring node) and the clock gates. In the idle
window 2,562 nets stay unknown, which are the SRAM read data, the east data
outputs and the logic between them. Idle never loads them, so they count no
toggles, as in silicon.

Start state
-----------

The first idle run started every flop from X. On an earlier K = 4 trial
netlist, 39,861 of 50,983 nets then stayed unknown for the whole run and
counted no toggles, because the data registers have no reset and the idle
load never clocks them. Their fanout would toggle in silicon wherever it sees
the phase counter or the operand selects. The runs now start every flop from
one fixed random state, which left 1,024 nets unknown in the same run. The
SRAM models still start unknown.

Not measured
------------

* The netlists have no clock tree. The tree up to the clock gates runs at
  every load and adds about the same power to each. The idle limit holds while
  that power stays below 2.9 mW at K = 3 and 1.8 mW at K = 4, and the quarter
  limit while it stays below 6.8 mW and 2.9 mW. The margin at K = 4 must be
  checked after clock tree synthesis.
* Parasitics are estimated from placement, not extracted, and hold repair
  after the clock tree will add cells.
* Only the typical corner was analysed. Leakage is under 0.1 mW at TT and
  about seven times that at SS, so it does not move the shares much.
* The SRAMs' own power is the fixed figure per macro and is not part of any
  figure here.
* One random start state and one data set (the workload vectors) were used.
  Real vertex data can toggle the datapath differently.
