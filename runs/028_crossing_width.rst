Holding-register assertion at full width
========================================

The crossing assertion ``holding_held`` in ``tb/tsu_crossing_checks.sv``
declared its ``cfg_data`` port as [149:0], while its bind connects
``tsu_ring_regs.cfg_data``, which is 151 bits wide with the front-face select
at bit 150. The connection dropped bit 150, so a change of the front-face
select between the request and the fall of the acknowledge went unseen. The
locked copy now declares [150:0] and was copied in at 2b5aebf. The RTL loads
bit 150 with bits 149:0 in the same register under the same gate, so nothing
in the design changes.

Lint
----

Verilator 5.046 ``--lint-only`` on the RTL, the cell models and the checkers,
top ``utiel_tsu``, before and after the copy. The truncated port connection is
the only width warning that leaves::

    before: %Warning-WIDTHTRUNC: tsu_crossing_checks.sv: Input port connection 'cfg_data' expects 150 bits on the pin connection, but pin connection's VARREF 'cfg_data' generates 151 bits.
    before: %Warning-WIDTHEXPAND: tsu_crossing_checks.sv: Operator ADD expects 32 bits on the LHS, but LHS's CONST '8'h10' generates 8 bits.
    after:  %Warning-WIDTHEXPAND: tsu_crossing_checks.sv: Operator ADD expects 32 bits on the LHS, but LHS's CONST '8'h10' generates 8 bits.

The cell model ``ICGx2_ASAP7_75t_L.v`` gives one COMBDLY warning in both.

Crossing checks on the RTL
--------------------------

``make -f tb/tb.mk crossing-checks`` at 2b5aebf (build 15 minutes at four
threads) compiled the assertion with all 151 bits and passed every run:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at 2b5aebf
     - RTL copy with bit 150 following the staging copy
   * - workload, quarter, idle, stalls, streams, edges, fpspecial
     - pass
     - pass
   * - ring, config, core_reset, both_resets
     - pass
     - pass
   * - ring_reset
     - pass
     - fail, ``holding_held``

The last column is a probe on a copy of the RTL, not kept, in which
``cfg_data[150]`` loads ``staging[150]`` at every ring edge while bits 149:0
stay on the holding gate. The full-width assertion caught it in the
ring_reset run::

    BENCH FAIL: configuration holding register changed during its handshake
    Assertion failed in utiel_tsu_tb.dut.u_ring.u_regs.u_crossing_checks.holding_held: cfg_data went from 0x4f08f5c28de000000fe00000121b8000efe000 to 0x0f08f5c28de000000fe00000121b8000efe000 (2688870)

Only bit 150 changed there, when the ring reset loaded the staging copy's
reset value while a transfer was in flight. The config run, which sets and
clears ``CULL_MODE`` bit 2 and commits while triangles stream, passed with
the probe: its staging writes of bit 2 fall outside a transfer, so no bench
run writes the front-face select while a transfer is waiting or in flight.
That weakness stays open, since this change adds no test. The 150-bit file
was not run against the probe, because its port cannot carry bit 150.

Sign-off
--------

``make signoff`` from a clean checkout at 2e52975, which adds only the
document corrections to 2b5aebf, rebuilt the block and gave SIGNOFF PASS in
``utiel_tsu`` and ``utiel_tsu_1100mhz`` with ``--record`` (29 checks each),
and every project script passed, in 86 minutes beside the probe's bench
build. Its ``runs/signoff.csv`` is byte for byte release 1.7's, and ``make
power`` gave the same figures (full load 21.833 / 20.013 mW, idle 6.8%,
quarter 33.5 / 33.6%), so release 1.7's figures stand for this commit. One
unbroken ``make release`` on that build then passed the release bars of both
configurations (30 each, 34 minutes). Report lines at 833 ps::

    slack setup/func/SS | 0.011127 ns (at least 0), u_setup.u_depth.u_recip.quotient_sum[0]$_DFF_P_/QN to u_setup.u_depth.u_reciprocal_hold.g_stage[0].value[27]$_DFF_P_/D
    slack hold/func/FF | 0.006606 ns (at least 0), u_setup.u_edge.u_box_hold.g_stage[3].value[2]$_DFF_P_/QN to u_setup.u_edge.u_box_hold.g_stage[4].value[8]$_DFF_P_/SI
    clocks port_skew/func/SS/clk | 0.013957 ns (at most 0.04165), u_attr_buffer.write_data[182]$_DFF_P_/CLK at 0.2727, mean 0.2587; 0 of 1262 port registers over
    mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Failed or unchecked
-------------------

* No bench run writes ``CULL_MODE`` bit 2 while a configuration transfer is
  waiting or in flight, so the assertion sees bit 150 move only at a ring
  reset.
* The crossing checks were not run at K = 3, 5 or 6.
* The bounds that the interface document gained at 2e52975 (waits after a
  clear and at a core reset, the transfer after a reset, the queue's empty
  condition) are derived from the RTL and the handshake table, and no run
  measured them.
