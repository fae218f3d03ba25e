Port delays against sign-off's reference register
=================================================

The port budgets count from the clock arrival at a register near the mean
arrival of each clock, which the constraints choose with ``at_mean_arrival``.
Sign-off times one corner in each session and takes the register nearest that
corner's mean. The flow's stages after the clock tree load SS and FF together,
so the same call returns one register for both corners, the one whose larger
distance from the two means is smallest. The stages also read the constraints
before any parasitics are estimated or read, so the register is chosen on the
tree without its wires and then kept for the whole stage. The clock tree
stage chose another register than the later stages for that reason. Release 1.1 covered
the difference with 7.0 ps of extra hold on every input (run record 015).
This record traces the difference on the 833 ps build and removes it in the
flow's own session. The committed constraints are unchanged.

The before block is the build of commit 56cff73 (``make gds THREADS=4
LAYOUT_THREADS=4``). Its stage reports come from the same flow rebuilt with
the reports of commit 8dc6584 added, which gave the same DEF and netlist. The
after block is the build of the flow of 56cff73 with the changes of commits
8dc6584 and 9b175ce (``make gds THREADS=2 LAYOUT_THREADS=2``), made before the
scan link buffers of commit 59b5761 joined the flow. The commits named here
were made on a branch from 56cff73 and later placed on top of 59b5761, so the
hashes are those that the repository holds. Sign-off timing ran on each (``signoff run
signoff/utiel_tsu.toml --only timing --out build/so-timing -j 4``, and
``build/so-timing-after``).

Cause
-----

Every stage writes ``<stage>_reference.tsv`` after its last parasitics. Its
columns are the constraints' register, the register nearest the mean at each
corner, and each register's early and late clock arrival. The before block
gave the following for ``clk`` (ps):

.. list-table:: ``clk`` reference register in the flow's session, before
   :header-rows: 1

   * - Stage, parasitics
     - Register chosen by the constraints
     - SS early / late
     - FF early / late
     - Mean SS / FF
   * - cts, placement estimate
     - ``u_setup.u_edge.g_constant[0].u_constant_hold.g_stage[4].value[0]``
     - 302.3 / 354.1
     - 174.8 / 203.1
     - 320.7 / 187.2
   * - route, global routes
     - ``u_setup.u_depth.u_recip.error[0]``
     - 290.6 / 340.5
     - 173.0 / 200.8
     - 321.3 / 188.7
   * - route, extraction
     - ``u_setup.u_depth.u_recip.error[0]``
     - 264.7 / 312.1
     - 156.1 / 182.4
     - 294.9 / 171.9
   * - eco and finish, extraction
     - ``u_setup.u_depth.u_recip.error[0]``
     - 264.7 / 312.1
     - 156.2 / 182.4
     - 294.9 / 171.9

On the final extraction the chosen register sits 6.5 ps before the SS mean
and 2.6 ps before the FF mean, halfway between early and late, and its clock
path spreads 47.4 ps between early and late at SS. The registers that
sign-off chose, read in the flow's session on the flow's extraction, are:

.. list-table:: Reference registers at the final block, before (ps)
   :header-rows: 1

   * - Clock, corner
     - Flow's session
     - Sign-off
     - Early / late, flow's register
     - Early / late, sign-off's register
   * - ``clk``, SS
     - ``u_recip.error[0]``
     - ``u_setup.u_result_hold.g_stage[0].value[275]``
     - 264.7 / 312.1
     - 273.8 / 317.4
   * - ``clk``, FF
     - ``u_recip.error[0]``
     - ``u_result_queue.second_data[179]``
     - 156.2 / 182.4
     - 160.1 / 182.8
   * - ``ring_clk``, SS
     - ``u_ring.u_node.out_data[10]``
     - ``u_ring.u_regs.g_staging[4].value[117]``
     - 140.4 / 164.1
     - not read
   * - ``ring_clk``, FF
     - ``u_ring.u_node.out_data[10]``
     - ``u_ring.u_regs.g_staging[3].value[81]``
     - 82.9 / 96.3
     - not read

The timer launches an input from the reference register's early arrival for
hold and its late arrival for setup, with no credit for a shared clock path.
The flow therefore read the ``clk`` inputs' hold at FF about 3.5 ps worse than
sign-off, and 10.5 ps worse with the extra 7.0 ps, and their setup at SS
5.3 ps better. The ``ring_clk`` inputs' hold at FF was read about 3 ps better.
The sign of each difference depends on the register that happens to be
chosen, so on this build it is the opposite of release 1.1's for ``clk``.

Fix
---

``read_constraints`` keeps the port delays as the constraints set them, and
``align_port_delays`` sets them again after every change of parasitics in the
clock tree, routing, ECO and finishing stages. Each delay keeps its reference
register and moves by the arrival difference between the register nearest the
mean and the reference register, at the corner that judges it. Minimum delays
use FF and maximum delays use SS. Inputs take the early arrival for minimum
and the late arrival for maximum, and outputs take the opposite. The stage log
prints the moves, for example on the after block's finishing stage:

.. code-block:: text

   align_port_delays: clk inputs +3.2 ps (min) +7.1 ps (max), outputs -4.1 ps (min) -10.6 ps (max)
   align_port_delays: ring_clk inputs -3.3 ps (min) -1.3 ps (max), outputs +2.9 ps (min) +2.5 ps (max)

The reference register itself is never replaced, because a port delay that
had a reference pin cannot be deleted safely in the timer. ``input_hold_extra``
is now 0. ``scripts/hold_slacks.tcl`` moves the delays as the stages do
(``SLACKS_ALIGN=0`` leaves them as read), and ``scripts/slack_correlation.sh``
gives sign-off's slack less the flow's for every endpoint whose worst path
starts at the same point in both. It refused a sign-off table given in place
of the flow's table.

Correlation
-----------

The flow's slacks come from ``scripts/hold_slacks.tcl`` in the router's
session on each block's ``final.odb`` with its ``final.spef`` (``SLACKS_MODE=flow``,
``SLACKS_SIDE`` min or max, ``SLACKS_LIMIT`` 40 or 2000 ps). The before block
was read three ways: as built with the 7.0 ps (the reports of commit 8dc6584), and with the
scripts of commit 9b175ce with the delays as read and no extra (``SLACKS_ALIGN=0``, the flow's
raw correlation) and with the delays moved (``SLACKS_ALIGN=1``). The tables
below come from ``scripts/slack_correlation.sh`` against each block's
``timing/func/FF/sta.tsv`` and ``timing/func/SS/sta.tsv``, split by the clock of
the input. The differences are sign-off less
flow, on input endpoints under 25 ps of FF hold at sign-off and under 150 ps
of SS setup.

.. list-table:: FF hold of the inputs, sign-off less flow (ps)
   :header-rows: 1

   * - Reading
     - Clock
     - Endpoints
     - Mean
     - SD
     - Lowest
     - Highest
   * - before, as built (extra 7.0)
     - ``clk`` / ``ring_clk``
     - 126 / 129
     - +10.50 / +3.27
     - 0.32 / 0.51
     - +9.64 / +0.72
     - +11.34 / +4.18
   * - before, as read, no extra
     - ``clk`` / ``ring_clk``
     - 126 / 129
     - +3.50 / -3.73
     - 0.32 / 0.51
     - +2.64 / -6.28
     - +4.34 / -2.82
   * - before, delays moved
     - ``clk`` / ``ring_clk``
     - 126 / 129
     - -0.17 / -0.92
     - 0.32 / 0.51
     - -1.03 / -3.46
     - +0.67 / 0.00
   * - after
     - ``clk`` / ``ring_clk``
     - 392 / 128
     - +0.18 / -0.65
     - 0.57 / 0.54
     - -1.57 / -2.82
     - +7.19 / +0.61

Within 15 ps of slack, the window from which run record 015 took its
margins, the after block's 276 input endpoints come within -1.57 to +1.29 ps
(mean +0.07, SD 0.38). The before block had only 35 input endpoints there, all
on ``ring_clk``, at -3.75 to -2.82 ps as read and -0.93 to 0.00 ps with the
delays moved. The two ``ring_clk`` endpoints beyond -2.2 ps on the after block
sit at 20 to 25 ps. As a control, the register-to-register endpoints under
25 ps gave a mean of -0.47 ps (SD 0.48, lowest -3.15) before and -0.48 ps (SD
0.52, lowest -3.80) after, which the port delays do not affect.

.. list-table:: SS setup of the ``clk`` inputs, sign-off less flow (ps)
   :header-rows: 1

   * - Reading
     - Endpoints
     - Mean
     - SD
     - Lowest
     - Highest
     - Beyond -2.2
   * - before, as read
     - 328
     - -2.62
     - 2.02
     - -10.44
     - +4.16
     - 213
   * - before, delays moved
     - 331
     - +2.69
     - 2.02
     - -5.13
     - +9.47
     - 1
   * - after
     - 324
     - +2.69
     - 2.19
     - -2.28
     - +9.04
     - 1
   * - register to register, before / after
     - 1,443 / 1,659
     - +7.40 / +7.67
     - 2.67 / 2.77
     - +2.84 / +2.50
     - +24.40 / +32.84
     -

After the fix the inputs' setup spread is that of the register paths. The
flow is about 2.7 ps pessimistic on average and 7.5 ps on register paths.
The single endpoint beyond -2.2 ps on each block is a logic path with more
than 70 ps of slack (``pos_valid`` into ``u_ingress.pos_ready``, -5.13 ps
before, and ``res_ready`` into ``u_attr_buffer.tokens[5]``, -2.28 ps after).

On global routes (``global_routed.odb``, which precedes the ECO round) the
after block's 276 input endpoints within 15 ps gave a mean of -0.24 ps (SD
1.02). Three of them lie below -3.8 ps, down to -7.26 ps
(``ring_out_ready`` into ``u_ring.u_node.out_valid_reg``). The global-route
estimate reads these three 3.5 to 7.2 ps better than the flow's extraction,
and on extraction they come within 0.4 ps of sign-off. The
register-to-register control reached -7.56 ps there, against -3.76 ps in run
record 015, because the reading precedes the ECO round and every endpoint
that the round repaired differs by its cells.

Extra hold on the inputs
------------------------

.. list-table:: Inputs within 15 ps of FF hold, sign-off less flow (ps)
   :header-rows: 1

   * - Flow's parasitics
     - Margin (run record 015)
     - Before, as read
     - After
   * - global routes
     - 3.8
     - -5.71 to -2.53
     - -7.26 to +2.73, 3 endpoints below -3.8
   * - extraction
     - 2.2
     - -3.75 to -2.82
     - -1.57 to +1.29

With the delays moved, every input within 15 ps agrees with sign-off on
extracted wires inside the 2.2 ps margin of the ECO round. The three
exceptions on global routes are repaired by the ECO round on extraction, which
keeps 8.2 ps. No extra is needed, so ``input_hold_extra`` is 0.

Block before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (56cff73)
     - After (9b175ce on 56cff73)
   * - inputs' worst FF hold, flow, ``clk`` / ``ring_clk``
     - +9.18 / +8.41 ps
     - +8.31 / +8.74 ps
   * - inputs' worst FF hold, sign-off
     - +19.97 / +12.13 ps
     - +8.20 / +8.33 ps
   * - inputs' worst SS setup, flow / sign-off
     - +39.08 / +37.46 ps
     - +38.20 / +40.95 ps
   * - inputs' worst SS hold, sign-off
     - +41.94 / +37.82 ps
     - +31.41 / +26.33 ps
   * - hold repair cells (delay cells / buffers)
     - 1,908 (1,900 / 8)
     - 1,837 (1,811 / 26)
   * - of them on input ports (chains)
     - 873 (435)
     - 811 (433)
   * - routed cells, cell area
     - 52,110, 8,267.1 um2
     - 51,919, 8,246.6 um2
   * - flow's final setup SS / hold FF
     - +18.9 / +8.2 ps
     - +14.8 / +8.1 ps
   * - sign-off setup SS / hold FF / hold SS, functional mode
     - +26.4 / +7.0 / +6.7 ps
     - +21.1 / +6.6 / +10.8 ps
   * - sign-off timing groups
     - 8 of 8 passed
     - 8 of 8 passed

Repair cells are counted by ``scripts/hold_cells.tcl`` (``HOLD_MODE=func``) on
the finished DEF with the flow's extraction at FF. The inputs now end at the
ECO round's 8.2 ps in both the flow and sign-off, where before they ended
about 11 ps above it at sign-off. That saved 62 cells, because most input
chains are one or two delay cells long. The worst setup path of both blocks is
a register path inside ``u_setup.u_depth``. It moved from +18.9 to +14.8 ps in
the flow because the repair after the tree saw different port delays, and it
has nothing to do with the ports.

Sign-off timing on the after block (``build/so-timing-after``), notes left out:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 310 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  corners      11 of 11 items passed, 312 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 890 s
   PASS  constrained  19 of 19 items passed, 890 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  sdc          21 of 21 items passed, 891 s
   figures: period_ns=0.833 setup_slack_ns=0.021136 hold_slack_ns=0.006551 timed_endpoints=48972 exceptions=22 excepted_endpoints=1668 max_delays_ns=0.833
   SIGNOFF PARTIAL utiel_tsu (not signed off): 8 passed; not run: lock, design, bench, ...

The before block gave the same eight passes with ``setup_slack_ns=0.026435
hold_slack_ns=0.006714``. A run with ``--only`` is partial by definition and
signs nothing off.

Not checked
-----------

The output ports are moved by the same rule but do not agree with sign-off,
because the two timers take a different arrival at the reference register for
an output. The flow's timer treats it as the capturing clock, so it takes the
late arrival for hold and the early one for setup, and credits the clock path
shared with the launching register. Sign-off's timer takes the same side as
the data path (early for hold, late for setup) and gives no credit. On the
after block the reference register spreads 26.0 ps between early and late at
FF, and the credit on ``res_data[212]`` is 6.8 ps, which accounts for the
19.2 ps by which the flow reads that output's hold worse than sign-off (all
outputs under 40 ps: 18.65 to 19.55 ps). At SS the spread is 47.1 ps and
sign-off read the outputs' setup 24 to 40 ps better. The flow is on the safe
side, and no output is near a repair margin (worst output hold +18.9 ps in the
flow, setup +124 ps). The outputs were left as they are. Moving them by
sign-off's sides would leave the credit, about 7 ps at FF and 12 ps at SS,
and a session of sign-off's timer would then need the other rule, which
``align_port_delays`` does not tell apart.

The hand-off views' session (``flow/views.tcl``) reads the constraints before
the SPEF as well, so the plain figures in the handed-over SDC files count
from a register chosen without wires, and it converts the outputs with the
flow's timer's sides. That was not changed or measured here.

In a session of sign-off's timer with one corner (``scripts/hold_slacks.tcl``
with ``SLACKS_DEF``, the after block's DEF and sign-off's FF SPEF, flow mode),
the moved delays gave every input endpoint under 40 ps within 0.01 ps of
sign-off, and the outputs within 0.72 ps.

The inputs' minimum delays are moved by the FF difference at SS as well. From
the arrivals in the after block's ``final_reference.tsv`` (+3.2 ps at FF
against +10.6 ps at SS) the flow should read the inputs' SS hold about 7 ps
worse than sign-off, which was not measured. Sign-off chose other registers
than the flow's nearest ones on the after block (``u_constant_hold`` at FF,
``u_result_queue.u_port.out_data[191]`` at SS), equally near the mean but
with their own early and late spread, which is part of the residual above.
Only the functional mode was compared, and only at 833 ps. The 909 ps sign-off, the shift mode,
``make signoff`` and the CI steps were not run.
