Release 1.2
===========

``make signoff`` ran from a clean checkout at commit 385c637 in 46 minutes 29
seconds. It rebuilt the block from synthesis to GDS and the hand-off views at
833 ps, with the flow of run records 019 and 021 (port delays moved to
sign-off's reference register, no input hold pad, buffered scan links), ran the
whole sign-off with ``--record`` in both configurations on that one build,
``utiel_tsu`` at 833 ps and ``utiel_tsu_1100mhz`` at 909 ps, and then the
project's own checks, with power at both periods. ``make release`` then ran
the release bars of both configurations on the same build. The RTL, outline,
pins, port budgets in ps, locked limits and testbench are those of release
1.1.

Sign-off
--------

Both configurations gave the same list of checks, 29 passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed         (4 of 4 in utiel_tsu_1100mhz)
   SIGNOFF PASS utiel_tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS utiel_tsu_1100mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

   goals (833)  4 cycles per triangle (at most 4), latency 38 (at most 44), die 18605 um2 (at most 18605),
                period 0.833 ns (at most 0.8334), 300.12 million triangles/s (at least 300),
                cell area 8297.9 um2 (at most 8825)
   slack (833)  setup/func/SS 0.018479 ns, hold/func/FF 0.006316 ns, hold/func/SS 0.010511 ns
   slack (909)  setup/func/SS 0.094479 ns, hold/func/FF 0.006316 ns, hold/func/SS 0.010511 ns
   clocks       port_skew/func/SS/clk 0.017996 ns (at most 0.04165 at 833, 0.04545 at 909), slew 23.0 ps (at most 60)
   ir (833)     VDD 2.4696 % at u_result_queue.u_sram_q2, VSS 1.411 % at u_result_queue.u_sram_q1 (at most 3)
   ir (909)     VDD 2.2937 %, VSS 1.3106 %, at the same SRAMs
   power        84.57 mW (833) and 78.59 mW (909) on test=workload at TT, clk in the workload at the mode's period
   mutants      29 of 30 caught (1 others proved equivalent), control 20 of 20
                survivor 27: clock inverted at pin wclk of u_attr_buffer.u_sram_a3.u_macro

Each configuration ran all twelve bench runs at its own period. The record
check is not applicable in a run with ``--record``, which wrote each
configuration's figures into ``runs/signoff.csv`` under its own name. The DRC
deck ran on 39 of the die's 192 windows, drawn at random by the sign-off
command.

Own checks
----------

.. code-block:: text

   VIEWS PASS                  (at 833 and at 909 ps)
   PASS utilization            53.85% of the fixed core at the start
   FLOORPLAN CHECK PASS
   XCHECK PASS: no unknown control output after reset in 599 core and 108 ring cycles
   scan_shift: PASS on build/flow/k4/final.v, 11644 flops in 16 chains
   vt: PASS, SLVT 2.9% of 52830 cells (limit 28%)

   833 ps    total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  share_pct
   workload  24.447    14.312       10.057        0.078       5.102     100.0
   quarter   8.710     5.087        3.542         0.080       2.903     35.6
   idle      3.367     1.911        1.357         0.098       2.150     13.8

   909 ps    total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  share_pct
   workload  22.418    13.121       9.219         0.078       4.680     100.0
   quarter   7.997     4.666        3.251         0.079       2.665     35.7
   idle      3.099     1.755        1.246         0.098       1.974     13.8

   leakage_ff_mw 0.055, leakage_ss_mw 0.888; activity and analysis at 833.0 / 833.0 and 908.9 / 909.0 ps

Worst paths at 833 ps, from ``build/worst_paths.txt`` and
``build/unit_slacks.txt``:

.. code-block:: text

   setup, func, SS, worst endpoint of each of the five worst units
   18.5  u_setup.u_depth    u_fp_add.b_operand[24]/QN                  -> u_fp_add.magnitude[19]/D
   21.3  u_attr_buffer      res_ready                                  -> u_attr_buffer.tokens[5]/D
   22.5  u_setup.u_edge     u_vertex_hold.g_stage[0].value[197]/QN     -> u_box_hold.g_stage[0].value[56]/D
   24.5  u_admit            attr_last                                  -> u_admit.free_slots[1]/D
   38.9  u_admit.u_binding  pos_valid                                  -> u_binding.count[2]/D
   the budget's paths
   19.4  depth reciprocal                  u_recip.seed[3]/QN -> u_recip.error[26]/D
   22.5  edge vertex to box                u_vertex_hold.g_stage[0].value[197]/QN -> u_box_hold.g_stage[0].value[56]/D
   47.7  res_ready into the result queue   res_ready -> u_result_queue.u_port.u_skid_gate
   53.4  pos_valid into pos_ready          pos_valid -> u_ingress.pos_ready/D
   86.6  counter increment                 u_counters.counts[225]/QN -> u_counters.counts[254]/D
   hold, func, FF, worst endpoints
   6.3   u_result_queue  u_setup.u_result_hold.g_stage[0].value[276]/QN -> u_result_queue.second_data[20]/D
   6.7   u_attr_buffer   attr_data[196]                                  -> u_attr_buffer.write_data[196]/D

The 909 ps configuration has the same paths 76 ps better in setup (+94.5 ps
worst) and the same hold. No endpoint failed at 0, 25 or 50 ps at 833 ps.

Release bars
------------

``make release`` (``signoff run --release`` in each configuration) on the same
build, in 24 minutes 25 seconds for both:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed         (4 of 4 in utiel_tsu_1100mhz)
   PASS  record       20 of 20 items passed       (19 of 19 in utiel_tsu_1100mhz)
   SIGNOFF PASS utiel_tsu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS utiel_tsu_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults

Each release run drew its DRC windows anew, 39 of 192. Nothing was waived,
and ``tb/pending`` is empty. The CI steps (``.ci/run``, with an empty HOME)
passed 9 of 9 on a clean clone of commit 385c637 in 337 seconds.

Both were repeated from a clean checkout at commit 7dd51fb, which adds only
records to the build inputs of 385c637 (release 1.2 is 8c38706, between the
two): ``make signoff`` in 42 minutes 24 seconds gave SIGNOFF PASS in both
configurations (29 checks each) with every own check passing, the same DEF,
the same power figures and the same worst paths, and ``--record`` left
``runs/signoff.csv`` unchanged; ``make release`` gave SIGNOFF PASS in both
(30 checks each) in 28 minutes 2 seconds. The CI steps passed 9 of 9 on a
clean clone of 7dd51fb.

Threshold flavours
------------------

``make vt-report`` on the release block, by the stage that chose each cell
(run record 018 explains the columns):

.. code-block:: text

   stage        cells      SL    SL%  new_SL   to_SL    to_L removed
   placed       49255     741    1.5     182     559       0       0
   cts          51032    1621    3.2       0     969      86       3
   routed       52365    1520    2.9      54     344     426      73
   eco          52830    1520    2.9       0       0       0       0

   unit                         L      SL    SL%    leak_L   leak_SL  (uW at TT)
   u_setup.u_depth          17322    1030    5.6    18.290     8.153
   u_setup.u_edge           14309     317    2.2    17.859     2.391
   u_attr_buffer             2464      85    3.3     2.494     0.624
   u_admit.u_binding         1262      22    1.7     1.549     0.156
   all                      51310    1520    2.9    60.393    11.795

The placement repair's power recovery makes the SLVT cells of its stage, the
tree stage's setup repair most of the rest, and the routing stage's repair
gives 426 back. The depth unit holds two thirds of the SLVT cells, on the
floating-point adders and the reciprocal that set the clock.

Handed-over constraints
-----------------------

Each grade's functional SDC files (``utiel_tsu_func_*.sdc`` at 833 ps and
``utiel_tsu_1100mhz_func_*.sdc`` at 909 ps) were timed on the routed block
with each configuration's own SPEF (``scripts/hold_slacks.tcl`` with
``SLACKS_SDC``, joined with ``scripts/compare_slacks.sh``), as run record 020
did before the views step was corrected. Both grades gave the same figures:

.. list-table:: Handed-over files less sign-off's constraints, ps
   :header-rows: 1

   * - Endpoints
     - Setup at SS, before (record 020)
     - Setup at SS, release 1.2
     - Hold at FF, before (record 020)
     - Hold at FF, release 1.2
   * - worst slack, 833 / 909 ps
     - 0.00 / -0.01
     - 0.00 / 0.00
     - +0.01
     - -0.64 (5.68 against 6.32)
   * - input ports
     - +0.62 to +10.97
     - 0.00 to +2.54
     - +0.11 to +2.15
     - -1.01 to -0.90
   * - output ports
     - -51.77 to -24.32
     - -2.54 to -1.15
     - -23.70 to -15.54
     - +0.90 to +1.01
   * - registers
     - -0.01 to +0.01
     - -0.01 to +0.01
     - -0.01 to +0.01
     - -0.92 to +0.01

The files now count from sign-off's reference registers and take the late
arrival for setup and the early one for hold at the outputs too. What is left
is the difference between the flow's extraction, which the views session reads,
and sign-off's own, in the reference register's arrival: at most 2.54 ps
optimistic for input setup and 1.01 ps for output hold, inside the 2.2 ps
correlation of run record 015 for hold. Seven hold endpoints have another worst
startpoint under the files, and their worst slack is 0.64 ps lower. The shift
files were not compared.

Release 1.1 against 1.2
-----------------------

Repair cells are counted by ``scripts/hold_cells.tcl`` on the finished DEF with
extracted parasitics at FF, threshold flavours by ``make vt-report``, power by
``make power`` (TT, extracted, the testbench's workload, quarter and idle runs
at each period), the rest by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (575fed0), 909 ps
     - 1.2 (385c637), 833 ps
     - 1.2 (385c637), 909 ps
   * - worst setup, SS, depth unit
     - +26.4 ps
     - +18.5 ps
     - +94.5 ps
   * - worst setup, SS, edge unit
     - +31.1 ps
     - +22.5 ps
     - +98.5 ps
   * - worst setup, SS, counters
     - +56.0 ps
     - +86.6 ps
     - +162.6 ps
   * - worst setup, ``res_ready`` into the result queue
     - +61.1 ps
     - +47.7 ps
     - +123.7 ps
   * - worst setup, ``pos_valid`` into ``pos_ready``
     - +76.9 ps
     - +53.4 ps
     - +129.4 ps
   * - worst hold, FF / SS
     - +6.7 / +22.5 ps
     - +6.3 / +10.5 ps
     - the same
   * - routed cells, cell area
     - 49,493, 8,022.4 um2
     - 52,830, 8,297.9 um2
     - the same
   * - hold repair cells (on input ports)
     - 1,479 (598)
     - 1,901 (807)
     - the same
   * - SLVT share of cells
     - 2.5%
     - 2.9%
     - the same
   * - full load (clock, its share)
     - 21.48 mW (4.25, 19.8%)
     - 24.45 mW (5.10, 20.9%)
     - 22.42 mW (4.68, 20.9%)
   * - quarter load (share of full, clock)
     - 7.72 mW (35.9%, 2.52)
     - 8.71 mW (35.6%, 2.90)
     - 8.00 mW (35.7%, 2.67)
   * - idle (share of full, clock)
     - 3.04 mW (14.2%, 1.92)
     - 3.37 mW (13.8%, 2.15)
     - 3.10 mW (13.8%, 1.97)
   * - leakage TT / FF / SS
     - 0.074 / 0.052 / 0.841 mW
     - 0.078 / 0.055 / 0.888 mW
     - the same
   * - static drop VDD / VSS
     - 2.29% / 1.31%
     - 2.47% / 1.41%
     - 2.29% / 1.31%
   * - mean insertion of ``clk``, SS / FF
     - 257 / 147 ps
     - 297.5 / 174.3 ps
     - the same
   * - port-register spread of ``clk``, SS / FF
     - 19.0 / 12.3 ps
     - 18.0 / 13.0 ps
     - the same
   * - clock tree buffers of ``clk`` (leaf buffers)
     - 834 (792)
     - 1,299 (1,227)
     - the same
   * - wire length
     - 308,316 um
     - 322,745 um
     - the same

The 909 ps column of slack is the same layout timed at the longer period, so
each path gains the 76 ps between the periods (``scripts/unit_slacks.sh`` on
each configuration's table). Full load at 833 ps is 24.45 mW against the
target of 24.6 mW, 20.36 pJ per cycle against release 1.1's 19.52 pJ (+4.3%).
Idle is 13.77% of full load at 833 ps and 13.82% at 909 ps. The clock, which
is most of idle, scales with the period as the rest of the load does, and
leakage, 3% of idle, does not, so the slower bin binds by 0.05 points.

The ungated control units, whose cells cost idle power as much as full load,
grew by 335 cells over release 1.1 (``make vt-report`` by unit): the
counters from 1,716 to 1,780 cells with their snapshot gate, admission with
its binding and in-flight lists from 1,866 to 1,969, ingress from 462 to 588
and the core link from 325 to 365. At 909 ps idle rose from 3.04 to 3.10 mW,
0.05 mW of it in the clock column, so these cells and their repairs cost about
0.01 mW of idle. The RTL of the counter snapshot, which loads every count
from one core edge, is unchanged, and ``test=ring`` checks its age bound,
computed from the run's period, in both configurations.

The clock tree of ``clk`` has 1,299 buffers against 834 and arrives 40 ps
later. The tree builder's clusters under each leaf buffer are smaller (most
leaves drive 5 to 11 sinks, against 8 to 18 in 1.1), and its largest slew at
a register fell from 40.9 to 32.6 ps. The tree stage was run again on the
release's own placement with the constraints at 909 ps and at 833 ps: the
builder made 1,307 and 1,299 buffers (1,226 and 1,227 leaves), with latencies
of 264.7 to 275.9 ps and 304.7 to 320.3 ps. The larger tree therefore follows
the placement of the 833 ps netlist, and the 40 ps of latency follow the
period. Why the builder delays the tree at the shorter period was not traced.
A trial that gave the builder a slew aim of 45 ps (``-max_slew 45``, flow at
commit 385c637) built 1,159 buffers with a latency of 262 to 273 ps, took 685
cells and 38 um2 off the block and left full load at 24.41 mW, but raised idle
from 3.37 to 3.59 mW (14.7%), so it was not kept.

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - 833 ps
     - 909 ps
     - Met
   * - SIGNOFF PASS
     - both configurations, one build
     - PASS, 29 checks
     - PASS, 29 checks
     - yes
   * - ``clk`` period (goal)
     - at most 0.8334 ns
     - 0.833 ns
     - --
     - yes
   * - triangles per second (goal)
     - at least 300 million
     - 300.12 million
     - 275.0 million
     - yes
   * - starting utilization
     - 53% +/- 1
     - 53.85%
     - the same build
     - yes
   * - final cell area (goal)
     - at most 8,825 um2
     - 8,297.9 um2
     - the same
     - yes
   * - hold repair cells
     - at most 3,220
     - 1,901
     - the same
     - yes
   * - full-load standard-cell power at 1.2 GHz
     - at most 24.6 mW
     - 24.45 mW
     - --
     - yes
   * - idle share of full load
     - at most 15%
     - 13.8%
     - 13.8%
     - yes
   * - quarter-load share of full load
     - at most 40%
     - 35.6%
     - 35.7%
     - yes
   * - SLVT share of cells
     - at most 28%
     - 2.9%
     - the same
     - yes
   * - scan shift through all 16 chains
     - every chain
     - PASS
     - the same netlist
     - yes

Nothing stands in ``tb/pending``. Not run: the comparison of the shift-mode
handed-over files, scan shift at a period other than the shift rate (the
chains and their netlist are the same in both grades), and the flat timing of
the block inside a parent.
