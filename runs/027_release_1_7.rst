Unit clock gates, release 1.7
=============================

Release 1.7 is the block's fourth base spin. It folds release 1.6's function
into the RTL (``CULL_MODE`` resets to 0, ``ID`` reads 0x54530002) and stops
the clock of every unit that holds no work. The reasons for the RTL change
are ``make power``'s idle figure of release 1.5 (14.6% of full load against
the specification's 15%, about 0.1 mW of headroom at 833 ps) and release
1.6's specification change, which the fold makes in the mainline (commit
ab07395, the cases written again by the changed model).

Idle power by unit before the change
------------------------------------

``scripts/power/hierarchy.tcl`` was written first and run on release 1.5's
routed block with its own activity (``make signoff`` at 0aaa69f), without a
new simulation. At 833 ps, idle (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers (clocked)
     - Register clock pins
     - Tree below
     - Total
   * - shared tree
     - --
     - --
     - 0.733
     - 0.733
   * - ``u_counters``
     - 520 (520)
     - 0.417
     - 0.161
     - 0.579
   * - ``u_attr_buffer`` (write and read control)
     - 464 (201)
     - 0.310
     - 0.051
     - 0.360
   * - SRAM clock buffers
     - --
     - --
     - 0.335
     - 0.335
   * - ``u_setup.u_edge``
     - 3,766 (0)
     - 0.011
     - 0.245
     - 0.291
   * - ``u_setup.u_depth``
     - 2,596 (0)
     - 0.011
     - 0.211
     - 0.260
   * - ``u_admit`` with binding and in-flight queues
     - 373 (97)
     - 0.150
     - 0.009
     - 0.160
   * - result queue, survivor queue and both read ports
     - 1,615 (83)
     - 0.132
     - 0.073
     - 0.212
   * - ``u_setup.u_live_chain``, ``u_snap``, ``u_frame_hold``
     - 677 (38)
     - 0.060
     - 0.050
     - 0.118
   * - ``u_ingress``
     - 136 (8)
     - 0.017
     - 0.033
     - 0.053
   * - total
     - 11,648 (1,242)
     - 1.156
     - 1.952
     - 3.260

The groups were fixed from this table. The counters, the edge and depth
trees and the shared tree above the leaf gates are most of the idle power and
every one of them can stop. Admission and the attribute write side take a
group's first beat in any idle cycle (design review finding 45), so they stay
on the ungated tree with the ingress port registers. The SRAM clock buffers
stay too, because each SRAM is clocked from a tap of the ungated tree chosen
for its lead over its port registers.

The RTL
-------

Seven unit gates (``tsu_clock_gate``) were added: ``u_setup.u_front_unit_gate``
(live chain and snap), ``u_setup.u_frame_unit_gate`` (frame hold, edge and
bounds, cull), ``u_setup.u_depth_unit_gate``, ``u_setup.u_result_unit_gate``,
``u_attr_buffer.u_read_unit_gate``, ``u_result_queue.u_queue_unit_gate`` and
``u_counter_unit_gate`` (counters with the core link's configuration and
snapshot gates). Every enable is the synchronized reset or'ed with register
outputs. The deep units share ``setup_live``, a new register that holds the
OR of the live bits one cycle late and so covers every live bit from cycle 2
on. The front adds ``launch_possible``, ``beat_valid`` and the snap's
``shift_valid``, since its live chain takes a launch at the next edge. The
bench passed its twelve runs unchanged at the first build, and the four-state
reset check passed.

To show finding 45, a copy of the RTL put the attribute write side behind a
gate enabled by a registered ``attr_valid``. Nine of the twelve runs failed,
streams among them::

    streams   ERROR: positions first: hang, still waiting for the position beat 428 of 600 after 8000 cycles
    stalls    ERROR: attribute beat 0 of triangle 3 (mixed line 3, tag 0x76458803): expected last 0 data 0xcf2a95d6..., got last 0 data 0x38af1a57...
    quarter   ERROR: quarter: hang, 43 of 250 triangles launched after 7000 cycles

The first beat after an idle gap is taken while the gate is still closed, so
it is never written and the next beat starts a new group. The copy was not
kept.

The tree
--------

The first build stopped at the tree stage with 1,032 buffers, over the plan's
1,000. The builder had balanced the branches behind the gates (every branch
mean within 5 ps of the mean at SS), but its leaves may not mix sinks of two
gates, and the unit gates added 212 buffers below them. The stage was then
run alone on that placement with each change below, judged on its buffer
count and its clock power estimate at SS:

.. list-table::
   :header-rows: 1

   * - Tree stage trial
     - Buffers
     - Clock estimate
   * - builder's own leaves (aim 33 ps)
     - 1,032
     - 5.30 mW
   * - slew aim 38, 44 or 50 ps
     - 1,450, 1,290, 1,268
     - 5.24 mW at 50 ps
   * - BUFx12f leaves, own aim or 44 ps
     - 1,213, 1,013
     - 7.15, 6.09 mW
   * - leaf span 80 or 120 um
     - 1,565
     - --
   * - one gate for frame and depth, or for front, frame and depth (RTL)
     - 1,613 each
     - --
   * - copies of every gate, aim 40, 44 or 48 ps
     - 896, 886, 631
     - 5.87, 5.73, 5.08 mW
   * - copies of the unit gates only, aim 48 ps
     - 811
     - 4.53 mW

Every option on the builder's leaves turned it to its deep tree. With copies
of every gate (1,190 gates cloned from 172) the routed block took 2.14 mW in
its clock gates at full load against 0.75 mW, so full load read 23.71 mW at
833 ps against the 23.4 mW target, and sign-off's ``power_mw`` 83.771 mW
against 83.5. The tree stage now holds the leaf gates while the builder
runs, so that only the unit gates are copied (two copies), and aims at
48 ps at the registers.

The first build of that tree asked 1,956 hold cells, 301 of them at the
queue SRAMs' data pins. The short trunk above the unit gates left the queue
SRAMs only 10 to 27 ps ahead of their earliest drivers from taps below the
root. The taps may now reach the root's output (through a copy of the root
buffer), which clocks the queue SRAMs 55 to 67 ps ahead and leaves no hold
cell at their pins. q0's lead of 67.2 ps lies 4 ps above the 63 ps that the
plan names, with setup at SS still met at every SRAM pin.

The stage's branch table of the release build (mean arrival in ps):

::

    branch                                   registers  mean_ss_ps  offset_ss_ps  mean_ff_ps  offset_ff_ps
    all                                      10828      279.8       +0.0          161.9       +0.0
    always on                                972        286.0       +6.2          167.0       +5.1
    clone_1_u_counter_unit_gate_u_icg        121        285.5       +5.6          167.4       +5.5
    clone_1_u_setup_u_depth_unit_gate_u_icg  1134       280.0       +0.2          161.9       -0.0
    u_attr_buffer.u_read_unit_gate           837        281.5       +1.7          167.1       +5.2
    u_counter_unit_gate                      542        279.7       -0.2          164.6       +2.7
    u_result_queue.u_queue_unit_gate         801        281.2       +1.3          164.2       +2.3
    u_setup.u_depth_unit_gate                1462       278.5       -1.4          161.0       -0.9
    u_setup.u_frame_unit_gate                4036       278.0       -1.9          158.8       -3.1
    u_setup.u_front_unit_gate                411        277.9       -1.9          160.7       -1.2
    u_setup.u_result_unit_gate               512        281.8       +2.0          163.9       +2.0

The stop was seen to fire on a window of 2 ps (``cts: branch means lie more
than 2 ps from the mean of all registers at SS: always on +3.4 ps, ...``).
The enable paths to the unit gates at SS, from the flow's report on the
routed block: the gates see the clock 71 to 127 ps after the port and the
launching registers at 277 to 284 ps, so with the 27 ps uncertainty and the
gates' 83 to 98 ps setup an enable has 513 to 575 ps from its register's
clock. The worst, the queue gate's reset term from ``u_core_reset``, uses
453 ps of it through the reset's buffer tree; sign-off reads 123 ps of
gating slack there and 143 to 310 ps at the other gates.

Idle power by unit after the change
-----------------------------------

At 833 ps, idle (mW), release build:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers (clocked)
     - Total
     - Release 1.5
   * - shared tree
     - --
     - 0.315
     - 0.733
   * - ``u_attr_buffer`` control registers and its port gate
     - 464 (178)
     - 0.380
     - 0.387
   * - SRAM clock buffers
     - --
     - 0.315
     - 0.335
   * - ``u_admit`` with binding and in-flight queues
     - 373 (97)
     - 0.180
     - 0.160
   * - ``u_ingress``
     - 136 (8)
     - 0.054
     - 0.053
   * - ``u_counters`` and its unit gate
     - 520 (520)
     - 0.053
     - 0.579
   * - ``u_setup``, every unit and its gates
     - 7,556 (1)
     - 0.046
     - 0.677
   * - result queue, survivor queue, both read ports and their gates
     - 1,615 (0)
     - 0.015
     - 0.212
   * - ring, resets, core link, logic and leakage
     - --
     - 0.120
     - 0.125
   * - total
     - 11,649 (1,095)
     - 1.479
     - 3.260

The attribute buffer's control registers are those of the write side, which
stays clocked, and the read side's few counters, which stop.
The counters' registers count as clocked because their gate opens 84 times
in the idle run (each opening passes a few edges), and they draw 0.035 mW.

Results
-------

``make signoff`` from a clean checkout at b51fee6 took 49 minutes. Both
``utiel_tsu`` and ``utiel_tsu_1100mhz`` gave SIGNOFF PASS with ``--record``
(29 checks each), and every project script passed: the floorplan and scan
check (53.22% at the start with the spare cells, chains of 721 and 722 flops
on ``clk`` and 821 on ``ring_clk``), the four-state reset check, scan shift
through all 16 chains of the routed netlist (11,649 flops), the SLVT share
(4.3%), power at both periods, hold cells by class, worst paths and unit
slacks. One unbroken ``make release`` on that build then passed the release bars of both configurations (30 each, 22 minutes). The build's ``final.def`` is byte for byte the one of
the trial runs above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.7
   * - sign-off setup at SS, 833 / 909 ps
     - +12.8 / +88.8 ps
     - +11.1 / +87.1 ps
   * - sign-off hold at FF
     - +6.4 ps
     - +6.6 ps
   * - ``power_mw``, 833 / 909 ps
     - 82.805 / 76.955 mW
     - 82.091 / 76.302 mW
   * - full load, 833 / 909 ps
     - 22.41 / 20.55 mW
     - 21.83 / 20.01 mW
   * - idle share, 833 / 909 ps
     - 14.6 / 14.6%
     - 6.8 / 6.8%
   * - quarter share, 833 / 909 ps
     - 36.2 / 36.3%
     - 33.5 / 33.6%
   * - clock power at full load, 833 ps
     - 4.59 mW
     - 4.20 mW
   * - tree buffers, clock gates
     - 839, 159
     - 812, 174
   * - mean insertion at SS / FF
     - 280.8 / 166.4 ps
     - 258.7 / 150.4 ps
   * - port skew at SS / FF
     - 9.9 / 8.7 ps
     - 14.0 / 10.5 ps
   * - hold repair cells (flop D, scan SI, SRAM data)
     - 1,577 (1,088, 429, 56)
     - 1,627 (1,248, 379, 0)
   * - cell area, placed cells
     - 7,930.6 um2, 51,513
     - 7,910.3 um2, 51,902
   * - SLVT share
     - 4.6%
     - 4.3%
   * - coverage, mutants
     - 100 / 100%, 29 of 30 and 20 of 20
     - 100 / 100%, 29 of 30 and 19 of 20

Sign-off's report lines at 833 ps::

    slack setup/func/SS | 0.011127 ns (at least 0), u_setup.u_depth.u_recip.quotient_sum[0]$_DFF_P_/QN to u_setup.u_depth.u_reciprocal_hold.g_stage[0].value[27]$_DFF_P_/D
    slack hold/func/FF | 0.006606 ns (at least 0), u_setup.u_edge.u_box_hold.g_stage[3].value[2]$_DFF_P_/QN to u_setup.u_edge.u_box_hold.g_stage[4].value[8]$_DFF_P_/SI
    clocks port_skew/func/SS/clk | 0.013957 ns (at most 0.04165), u_attr_buffer.write_data[182]$_DFF_P_/CLK at 0.2727, mean 0.2587
    mutants control | 95 % (at least 70), 19 of 20 caught; survivor 103: u_setup.setup_live stuck at 1

Enable activity
---------------

``make gate-activity`` over the bench's twelve runs (133,226 cycles):

.. list-table::
   :header-rows: 1

   * - Gate
     - Rises
     - Falls
     - Closed
     - Shortest closed
     - Quarter run, closed
   * - ``u_setup.u_front_unit_gate``
     - 1,333
     - 1,344
     - 53.1%
     - 1 cycle
     - 11.9%
   * - ``u_setup.u_frame_unit_gate``
     - 459
     - 470
     - 54.9%
     - 1 cycle
     - 12.0%
   * - ``u_setup.u_depth_unit_gate``
     - 459
     - 470
     - 54.9%
     - 1 cycle
     - 12.0%
   * - ``u_setup.u_result_unit_gate``
     - 7,433
     - 7,445
     - 93.3%
     - 3 cycles
     - 93.8%
   * - ``u_attr_buffer.u_read_unit_gate``
     - 643
     - 655
     - 54.0%
     - 1 cycle
     - 11.9%
   * - ``u_result_queue.u_queue_unit_gate``
     - 2,077
     - 2,089
     - 72.9%
     - 1 cycle
     - 72.1%
   * - ``u_counter_unit_gate``
     - 14,778
     - 14,789
     - 80.2%
     - 1 cycle
     - 85.7%

In the quarter run the front, frame, depth and read-side gates open once, at
the first triangle, and close after the last, since two or three triangles
are always in flight (finding 48); the result hold and queue gates close 250
times. The deep units wake after a gap at each run's first triangle after
configuration or a reset (core_reset 60 rises of the frame gate, ring_reset
20, both_resets 26), in the configuration run's drains and racer sweep (152)
and for the settings written while idle in the edges run (6). Falls exceed
rises by one in most runs, because every gate is open in reset.

Mutants: sign-off drew two mutants that close a unit gate early, the queue
gate's enable with ``rst || result_valid`` inverted (caught by fpspecial) and
the counters' with ``rst || counting`` inverted (caught), and one that holds
gates open, ``setup_live`` stuck at 1, which changes no output and survives.

Failed or unchecked
-------------------

* The first sign-off trial ran on a block whose files the next flow run
  overwrote halfway, so only its RTL checks (bench, coverage, mutants) were
  read from it.
* The bench does not hold a mutant of each enable term; no mutants of the
  project's own were run.
* The SRAMs stay on the ungated tree. Their view power does not change at
  idle (52.7 mW at 833 ps), because the view charges every clock edge.
* ``make gate-activity`` is not part of ``make signoff``; its table comes
  from the bench build of commit 538a6e8, whose RTL the release keeps.
* q0's SRAM clock leads its drivers by 67.2 ps at FF, above the 63 ps that
  the plan names.
