Release 1.1
===========

``make signoff`` ran from a clean checkout at commit 575fed0 in 21 minutes 43
seconds. It rebuilt the block from synthesis to GDS and the hand-off views with
the flow of run record 015 (SRAM taps, hold repair on global routes and in the
ECO round, chains from late to early clock), ran the whole sign-off with
``--record``, and then the project's own checks. ``make release`` then ran the
release bars on the same build. The RTL, outline, pins, port budgets, locked
limits and testbench are those of release 1.0.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS utiel_tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

   cells        44054 cells (at most 75000), buffers and ties aside; 50000 planned
   goals        4 cycles per triangle (at most 4), latency 38 (at most 44), die 18605 um2 (at most 18605),
                cell area 8022.4 um2 (at most 8360.1)
   slack        setup/func/SS 0.026431 ns, hold/func/FF 0.006667 ns, hold/func/SS 0.022507 ns
   clocks       port_skew/func/SS/clk 0.018975 ns (at most 0.04545), slew 30.5 ps (at most 60)
   ir           VDD 2.2934 % at u_result_queue.u_sram_q2, VSS 1.3107 % at u_result_queue.u_sram_q1 (at most 3)
   mutants      29 of 30 caught (1 others proved equivalent), control 20 of 20
                survivor 27: clock inverted at pin wclk of u_attr_buffer.u_sram_a3.u_macro
   rebuilt      views/utiel_tsu.lef equals the rebuilt view, 0 entries of either Liberty model differ

The record check is not applicable in a run with ``--record``, which wrote the
figures into ``runs/signoff.csv``. The DRC deck ran on 39 of the die's 192
windows, drawn at random by the sign-off command.

Own checks
----------

.. code-block:: text

   VIEWS PASS
   PASS utilization            53.10% of the fixed core at the start
   PASS aspect                 die 155.20 x 119.88 um (1.295), core 1.300
   FLOORPLAN CHECK PASS
   XCHECK PASS: no unknown control output after reset in 599 core and 108 ring cycles
   scan_shift: PASS on build/flow/k4/final.v, 11644 flops in 16 chains
   vt: PASS, SLVT 2.5% of 49493 cells (limit 28%)
   load      total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  share_pct  sram_view_mw
   workload  21.479    12.552       8.852         0.074       4.245     100.0      48.491
   quarter   7.717     4.524        3.117         0.076       2.515     35.9       48.408
   idle      3.040     1.757        1.191         0.093       1.919     14.2       48.380
   leakage_ff_mw 0.052, leakage_ss_mw 0.841, idle_target met, quarter_target met

Worst paths, from ``build/worst_paths.txt`` (``scripts/worst_paths.sh``):

.. code-block:: text

   setup, func, SS, worst endpoint of each of the five worst units
   26.4  u_setup.u_depth  u_setup.u_depth.u_recip.seed[6]/QN                    -> u_recip.error[26]/D
   31.1  u_setup.u_edge   u_setup.u_edge.u_vertex_hold.g_stage[0].value[155]/QN -> u_box_hold.g_stage[0].value[56]/D
   56.0  u_counters       u_counters.counts[64]/QN                              -> u_counters.counts[95]/D
   61.1  u_result_queue   res_ready                                             -> u_result_queue.stored[6]/D
   76.9  u_ingress        pos_valid                                             -> u_ingress.pos_ready/D
   setup, shift, SS, worst endpoint
   749.5 u_ring.u_regs    u_counters.snapshot[171]/QN                           -> u_ring.u_regs.snapshot[171]/D
   hold, func, FF, five worst endpoints
   6.7   u_setup.u_snap   u_setup.u_snap.shift_z[21]/QN                         -> g_vertex[0].vertex_z[21]/D
   6.8   u_setup.u_edge   u_constant_hold.g_stage[2].value[29]/QN               -> g_stage[3].value[29]/D
   6.9   u_result_queue   u_setup.u_result_hold.g_stage[0].value[265]/QN        -> u_result_queue.second_data[9]/D
   7.0   u_setup.u_snap   u_setup.u_snap.shift_z[12]/QN                         -> g_vertex[0].vertex_z[12]/D
   7.0   u_setup.u_snap   u_setup.u_snap.shift_z[17]/QN                         -> g_vertex[0].vertex_z[17]/D

The worst setup path is now in the reciprocal of ``u_setup.u_depth``, 7.6 ps
better than 1.0's worst, the first stage of a floating-point adder in the same
unit. The worst hold paths are functional D pins whose flops sit under different
stage gates, at the 6 ps reserve that the ECO round keeps for flat timing; no
scan input is among them, where 1.0's five worst were all scan links between
leaves.

Release bars
------------

``make release`` (``signoff run --release``) on the same build, in 11 minutes
19 seconds:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS utiel_tsu: 30 passed; not applicable: frozen, antenna, levels, faults

The release run drew its DRC windows anew, 39 of 192. Nothing was waived, and
``tb/pending`` is empty.

Both were repeated from a clean checkout at commit 0057317, which adds only
records to the build inputs of 575fed0 (release 1.1 is its parent, 6237e40):
``make signoff`` in 19 minutes 53 seconds gave SIGNOFF PASS (29 checks) with
every own check passing, the same power figures and the same worst paths, and
``--record`` left ``runs/signoff.csv`` unchanged; ``make release`` gave SIGNOFF
PASS (30 checks, record 19 of 19). The CI steps (``.ci/run``, with an empty
HOME) passed 9 of 9 on a clean clone of the same commit.

Release 1.0 against 1.1
------------------------

Repair cells are counted by ``scripts/hold_cells.tcl`` on the finished DEF with
extracted parasitics at FF; power comes from ``make power`` (TT, extracted,
the testbench's workload, quarter and idle runs); the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (b87fdb3)
     - 1.1 (575fed0)
   * - repair cells, SRAM write data
     - 1,523
     - 0
   * - repair cells, SRAM addresses and enables
     - 141
     - 0
   * - repair cells, clock-gate enables
     - 8
     - 1
   * - repair cells, flop D pins
     - 3,988
     - 1,360 (598 of them on input ports)
   * - repair cells, scan SI only
     - 783
     - 118
   * - repair cells, all (HB delay cells / buffers)
     - 6,443 (5,406 / 1,037)
     - 1,479 (1,466 / 13)
   * - routed cells
     - 54,411
     - 49,493
   * - cell area
     - 8,360.2 um2
     - 8,022.4 um2
   * - full load, cells (clock share)
     - 21.82 mW (4.22 mW, 19.3%)
     - 21.48 mW (4.25 mW, 19.8%)
   * - quarter load (share of full, clock)
     - 7.77 mW (35.6%, 2.49 mW)
     - 7.72 mW (35.9%, 2.52 mW)
   * - idle (share of full, clock)
     - 3.00 mW (13.8%, 1.89 mW)
     - 3.04 mW (14.2%, 1.92 mW)
   * - leakage TT / FF / SS
     - 0.068 / 0.047 / 0.809 mW
     - 0.074 / 0.052 / 0.841 mW
   * - worst setup, SS
     - +18.8 ps
     - +26.4 ps
   * - worst hold, FF / SS
     - +6.7 / +25.6 ps
     - +6.7 / +22.5 ps
   * - mean insertion of ``clk``, SS / FF
     - 241 / 139 ps
     - 257 / 147 ps
   * - port-register spread of ``clk``, SS / FF
     - 22.3 / 12.5 ps
     - 19.0 / 12.3 ps
   * - widest register skew of ``clk`` / clock slew
     - 30 / 27.4 ps
     - 38 / 30.5 ps
   * - SLVT share of cells
     - 0.5%
     - 2.5%
   * - wire length
     - 293,118 um
     - 308,316 um
   * - static drop VDD / VSS
     - 2.29% / 1.31%
     - 2.29% / 1.31%

The repair cells fell by 77%, the routed cells by 9% and the cell area by 4.0%.
Full-load power fell by only 0.34 mW (1.6%); how the saving splits over the
cells was not traced. The clock column rose by 0.03 mW at every load, and the
SLVT share rose from 0.5% to 2.5%, with leakage up 9% (the cause not traced).
Idle power rose by 0.04 mW, so the idle share went from 13.8% to 14.2%, within
its 15% limit. The SRAM taps put the SRAMs' clock pins 60 to 80 ps before the
mean arrival at SS (175 to 197 ps, against 337 ps in 1.0), and the stubs that
they add to the tree's upper nets moved the mean insertion 16 ps later at SS.
The cause of the 5% longer wire was not traced.

Targets of the job
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - 1.1
     - Met
   * - hold repair cells
     - at most 3,220
     - 1,479
     - yes
   * - cell area (sign-off ``cell_area_um2``, a ``[[goal]]``)
     - below 8,360.2 um2
     - 8,022.4 um2
     - yes
   * - full-load standard-cell power
     - below 21.82 mW
     - 21.48 mW
     - yes
   * - idle share of the new full load
     - at most 15%
     - 14.2%
     - yes
   * - quarter-load share of the new full load
     - at most 40%
     - 35.9%
     - yes
   * - every limit of 1.0
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, and every own check
     - yes

Nothing stands in ``tb/pending``.
