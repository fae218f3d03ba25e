Release 1.0
===========

``make signoff`` ran from a clean checkout at commit 37a3b11 in 18 minutes 46
seconds. It rebuilt the block from synthesis to GDS and the hand-off views,
ran the whole sign-off with ``--record``, and then the project's own checks.
``make release`` then ran the release bars on the same build. The layout is
the one of run record 013, with the scan chains reordered by leaf, and gives
the same figures as the sign-off run of commit 424f3dc.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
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
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS utiel_tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

   cells        44054 cells (at most 75000), buffers and ties aside; 50000 planned
   goals        4 cycles per triangle (at most 4), latency 38 (at most 44), die 18605 um2 (at most 18605)
   slack        setup/func/SS 0.018782 ns, hold/func/FF 0.006677 ns, hold/func/SS 0.025558 ns
   clocks       port_skew/func/SS/clk 0.022343 ns (at most 0.04545), slew 27.4 ps (at most 60)
   ir           VDD 2.2936 % at u_result_queue.u_sram_q2, VSS 1.3107 % at u_result_queue.u_sram_q1 (at most 3)
   mutants      29 of 30 caught (1 others proved equivalent), control 20 of 20
                survivor 27: clock inverted at pin wclk of u_attr_buffer.u_sram_a3.u_macro
   rebuilt      views/utiel_tsu.lef equals the rebuilt view, 0 entries of either Liberty model differ

The record check is not applicable in a run with ``--record``, which wrote the
figures into ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   VIEWS PASS
   PASS utilization            53.10% of the fixed core at the start
   PASS aspect                 die 155.20 x 119.88 um (1.295), core 1.300
   FLOORPLAN CHECK PASS
   XCHECK PASS: no unknown control output after reset in 599 core and 108 ring cycles
   scan_shift: PASS on build/flow/k4/final.v, 11644 flops in 16 chains
   vt: PASS, SLVT 0.5% of 54411 cells (limit 28%)
   load      total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  share_pct  sram_view_mw
   workload  21.823    12.797       8.958         0.068       4.215     100.0      48.491
   quarter   7.774     4.573        3.133         0.069       2.486     35.6       48.408
   idle      3.001     1.739        1.177         0.085       1.890     13.8       48.380
   leakage_ff_mw 0.047, leakage_ss_mw 0.809, idle_target met, quarter_target met

Worst paths
-----------

Written by ``scripts/worst_paths.sh`` from the sign-off run (slack in ps).

.. code-block:: text

   setup, func, SS, worst endpoint of each of the five worst units
   18.8  u_setup.u_depth    u_setup.u_depth.g_fadd[1].u_fp_add.a_operand[26]/QN  ->  g_fadd[1].u_fp_add.magnitude[19]/D
   23.4  u_result_queue     res_ready                                            ->  u_result_queue.stored[6]/D
   25.5  u_setup.u_edge     u_setup.u_edge.u_facing_hold.g_stage[0].value[132]/QN ->  g_constant[1].u_constant_hold.g_stage[0].value[40]/D
   41.9  u_admit.u_binding  pos_valid                                            ->  u_admit.u_binding.u_entries_gate.u_icg/ENA
   45.5  u_counters         u_counters.counts[0]/QN                              ->  u_counters.counts[31]/D
   setup, shift, SS, worst endpoint
   768.5 u_core_link        u_ring.u_regs.cfg_req/QN                             ->  u_core_link.u_cfg_sync.first_stage/D
   hold, func, FF, five worst endpoints
   6.7   u_setup.u_depth    u_z0_hold.g_stage[4].value[21]/QN                     ->  u_z0_hold.g_stage[3].value[4]/SI
   8.1   u_result_queue     u_port.skid_data[115]/QN                              ->  u_port.out_data[123]/SI
   8.4   u_setup.u_depth    u_q1_hold.g_stage[0].value[1]/QN                      ->  u_q2_hold.g_stage[0].value[0]/SI
   8.5   u_admit            u_in_flight.entries[16]/QN                            ->  u_in_flight.empty/SI
   8.5   u_setup.u_depth    u_corner_hold.g_stage[0].value[41]/QN                 ->  u_corner_hold.g_stage[1].value[57]/SI

The worst setup paths are in the first stage of a floating-point adder of
the depth plane, from the registered operands to the 28-bit magnitude. That
stage holds the 31-bit magnitude compare that orders the operands, the swap,
the alignment shift by the exponent difference and the add or subtract, in
one cycle. Next come the east ready input into the result queue, which has
the port's 410 ps budget, and the edge unit's constant terms. The next step on
the adder would be to compare the exponents alone for the swap, which takes
the 31-bit compare off the path, and on ``res_ready`` a register on the ready
path with a skid entry, which costs a cycle of the queue's credit loop.

Every worst hold path ends on a scan input, between flops of different leaves
that the chain reorder left adjacent (run record 013). They are timed in both
modes, because the scan flop's SI hold check does not depend on the enable.
Hold repair adds delay cells there until the slack reaches its 5 ps margin on
placement parasitics, and routing leaves 6.7 to 8.5 ps. Shift setup has
several nanoseconds to spare, so ordering the leaf groups of each chain from
late to early clock arrival would remove most of these paths.

Release bars
------------

``make release`` (``signoff run --release`` with its own output folder) on the
same build, with the ``runs/signoff.csv`` that the first run wrote:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS utiel_tsu: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs drew the DRC deck's windows at random, 39 of the die's 192 each.
Both were repeated from a clean checkout at commit b87fdb3, which adds only
these records and is release 1.0, with the same verdicts (29 and 30 checks),
the same figures and ``runs/signoff.csv`` unchanged by ``--record``. The
release is named by that commit alone: a tag made in a working copy does not
travel with the repository, and a clone has none. Nothing was waived, and the
list of open items was empty.
