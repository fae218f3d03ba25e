First pass at 833 ps
====================

The release 1.1 flow was run unchanged at 833 ps (commit 6cc3d23, ``make
gds``): synthesis, placement repair, clock tree repair, routing and the ECO
round all aimed at the new period through the constraints' mode variable
``CLK_PERIOD_PS``. Sign-off timing (``signoff run signoff/utiel_tsu.toml --only
timing``) then passed at 833 ps on that build. The budget in the specification
had expected five paths to fail, because it moved release 1.1's final slacks
by the 76 ps between the periods. The flow instead re-sized and re-buffered
those paths for 833 ps from synthesis on, and no RTL change was needed.

Placement
---------

Placement repair met 833 ps with ideal clocks and no failing endpoint. The
table comes from ``scripts/hold_slacks.tcl`` (``SLACKS_SIDE=max``,
``SLACKS_CLOCKS=ideal``, placement parasitics) on ``placed.odb`` and
``scripts/unit_slacks.sh``.

.. code-block:: text

   endpoints 36259, below 0 ps 0, below -25 ps 0, below -50 ps 0
   16.8   u_setup.u_depth    u_recip.seed[10]/QN                      -> u_recip.error[24]/D
   19.0   u_setup.u_edge     u_vertex_hold.g_stage[0].value[199]/QN   -> u_box_hold.g_stage[0].value[56]/D
   51.2   u_admit.u_binding  u_binding.read_pointer[0]/QN             -> u_binding.head_slot[4]/D
   70.1   u_ingress          pos_valid                                -> u_ingress.pos_ready/D
   76.8   u_result_queue     res_ready                                -> u_result_queue.read_pointer[5]/D
   108.7  u_counters         u_counters.counts[128]/QN                -> u_counters.counts[158]/D

.. list-table:: Synthesis and placement, release 1.1 at 909 ps against 833 ps
   :header-rows: 1

   * - Figure
     - 1.1, 909 ps
     - 1.2, 833 ps
   * - synthesized cells
     - 44,159
     - 45,555
   * - synthesized area, before scan
     - 8,676.2 um2
     - 8,810.7 um2
   * - worst slack after synthesis (ideal clocks, fan-out wires)
     - -172.8 ps
     - -132.3 ps
   * - starting utilization
     - 53.10%
     - 53.85%
   * - worst slack after placement repair (ideal clocks)
     - +17.7 ps
     - +16.8 ps
   * - SLVT share after placement repair
     - 0.3%
     - 1.5%

The start stays inside the floorplan check's band of 52% to 54%, with 0.15
points to spare. Synthesis grew the netlist by 1.6% of area, so most of the
speed was bought after placement, as the specification asks.

Sign-off timing
---------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=0.833 setup_slack_ns=0.026435 hold_slack_ns=0.006714

.. list-table:: The budget's five paths, sign-off setup slack at SS
   :header-rows: 1

   * - Path
     - 1.1 at 909 ps
     - 1.1 moved to 833 ps (budget)
     - 1.2 at 833 ps
     - Endpoint at 833 ps
   * - depth reciprocal
     - +26.4 ps
     - -50 ps
     - +27.8 ps
     - ``u_recip.error[22]``
   * - edge vertex to box
     - +31.1 ps
     - -45 ps
     - +34.6 ps
     - ``u_box_hold.g_stage[0].value[56]``
   * - counter increment
     - +56.0 ps
     - -20 ps
     - +85.8 ps
     - ``u_counters.counts[254]``
   * - ``res_ready`` into the result queue
     - +61.1 ps
     - -15 ps
     - +42.2 ps
     - ``u_result_queue.u_port.u_skid_gate``
   * - ``pos_valid`` into ``pos_ready``
     - +76.9 ps
     - +1 ps
     - +81.9 ps
     - ``u_ingress.pos_ready``

Every endpoint met setup at SS and none failed by 0, 25 or 50 ps. The worst
endpoint by unit was the depth unit (+26.4 ps, a floating-point adder's
magnitude compare), then the edge unit (+34.6 ps), the attribute output port's
skid gate (+37.5 ps, from ``aout_ready``) and the result port's skid gate
(+42.2 ps, from ``res_ready``). Hold met at +6.7 ps at FF. The closure came
from sizing and from SLVT cells that timing repair put on the failing paths
(4.1% of the routed cells, against 2.5% in release 1.1), on 3.0% more cell
area. The counters' increment gained 30 ps over release 1.1. The cells that
the repairs added to the ungated control units, and their share of idle
power, are counted on the release block in run record 022.

.. list-table:: The finished block, flow's reports and ``make power``
   :header-rows: 1

   * - Figure
     - 1.1, 909 ps
     - 1.2, 833 ps
   * - routed cells
     - 49,493
     - 52,110
   * - cell area
     - 8,022.4 um2
     - 8,267.1 um2
   * - SLVT share
     - 2.5%
     - 4.1%
   * - hold repair cells (``scripts/hold_cells.tcl``)
     - 1,479
     - 1,908
   * - full load at 833 ps / 909 ps
     - -- / 21.48 mW
     - 24.41 / 22.39 mW
   * - quarter load at 833 ps / 909 ps
     - -- / 35.9%
     - 35.7% / 35.7%
   * - idle at 833 ps / 909 ps
     - -- / 14.2%
     - 13.8% / 13.9%

Power was measured by ``make power POWER_PERIOD_PS=833`` and ``=909`` on the
routed netlist with the flow's extraction. Full load at 1.2 GHz is 24.41 mW
against the target of 24.6 mW, which leaves 0.8%. The power analysis checks
that the activity's clock period, counted from the clock's toggles in the
activity file, equals the constraints' period. Run once with the constraints
at 909 ps on activity simulated at 833 ps, it stopped:

.. code-block:: text

   power: clk period of the activity 833.0 ps, of the power analysis 909.0 ps
   power: the activity's clk period of 833.0 ps is not the constraints' 909.000000 ps

Not run here: the whole sign-off, the checks of the 909 ps configuration and
the project's own checks other than power, which follow in the release record.
