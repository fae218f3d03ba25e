Handed-over constraints against sign-off
========================================

The handed-over SDC files of each speed grade were timed on the routed block
and compared, endpoint by endpoint, with sign-off's own constraints. The block
is the 833 ps build in ``build/flow/k4``, and the files are those that
``flow/views.tcl`` wrote beside it (``utiel_tsu_func_SS.sdc`` and
``utiel_tsu_func_FF.sdc`` for 1.2 GHz, ``utiel_tsu_1100mhz_func_SS.sdc`` and
``utiel_tsu_1100mhz_func_FF.sdc`` for 1.1 GHz). No layout stage was rerun.
The block is that of run record 017 (the flow of commit 6cc3d23), and the
scripts are those of commit 2cc96c7.

Sign-off timed the block for each grade, and its per-endpoint slacks are the
reference. OpenROAD then timed ``final.def`` with each handed-over file and
the SPEF of the same sign-off run, setup at SS and hold at FF, and
``scripts/compare_slacks.sh`` joined the two tables by endpoint:

.. code-block:: sh

   signoff run signoff/utiel_tsu.toml --only timing --out build/so-833 -j 4
   signoff run signoff/utiel_tsu_1100mhz.toml --only timing --out build/so-909 -j 4

   CLK_PERIOD_PS=833 SLACKS_MODE=func SLACKS_SIDE=max SLACKS_DEF=build/flow/k4/final.def \
     SLACKS_PARASITICS=build/so-833/parasitics/SS.spef SLACKS_LIMIT=100000 \
     SLACKS_SDC=build/flow/k4/views/utiel_tsu_func_SS.sdc SLACKS_OUT=build/compare/handed-833-setup.tsv \
     openroad -exit -no_splash -threads 2 scripts/hold_slacks.tcl
   scripts/compare_slacks.sh build/so-833/timing/func/SS/sta.tsv max build/compare/handed-833-setup.tsv

The hold run and the 909 ps runs differ only in side, corner, file and
folder. Both sign-off runs passed their eight timing groups (``SIGNOFF
PARTIAL``, since nothing else ran):

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.026435 hold_slack_ns=0.006714 timed_endpoints=48972 ...
   figures: period_ns=0.909 setup_slack_ns=0.10243 hold_slack_ns=0.006714 timed_endpoints=48972 ...

Every endpoint of sign-off's functional tables (24,486 at SS setup, 24,071
at FF hold) was found in the handed-over timing, and none was extra. Hold at
FF is 7.00 ps in sign-off's tables. The 6.7 ps of the summary line is hold
at SS, which was not compared.

Results
-------

Differences are the handed-over slack less sign-off's, in ps. Input ports are
taken by the startpoint of an endpoint's worst path and output ports by the
endpoint. ``rst_n`` and ``ring_rst_n`` carry only a maximum delay and are
left out of the input range (-0.01 and 0.00 ps).

.. list-table:: 1.2 GHz grade, 833 ps
   :header-rows: 1

   * - Figure
     - Setup, SS
     - Hold, FF
   * - worst slack, sign-off
     - 26.43 (``u_setup.u_depth.g_fadd[1].u_fp_add.magnitude[17]``)
     - 7.00 (``u_setup.u_result_hold.g_stage[0].value[444]``)
   * - worst slack, handed-over
     - 26.43 (same endpoint)
     - 7.01 (same endpoint)
   * - worst input port, sign-off / handed-over
     - 37.46 / 48.42 (``aout_ready``)
     - 12.13 / 14.27 (``ring_in_addr``)
   * - worst output port, sign-off / handed-over
     - 167.14 / 115.38 (``res_valid``)
     - 37.37 / 13.68 (``res_data``)
   * - difference, input ports
     - +0.62 (``ring_in_data[27]``) to +10.97 (``aout_ready``)
     - +0.11 (``aout_ready``) to +2.15 (``ring_in_data[30]``)
   * - difference, output ports
     - -51.77 (``aout_data[17]``) to -24.32 (``ring_out_data[18]``)
     - -23.70 (``aout_data[20]``) to -15.54 (``ring_out_hop[1]``)
   * - difference, register endpoints
     - -0.01 to +0.01 (22,885 endpoints)
     - -0.01 to +0.01 (22,772 endpoints)

.. list-table:: 1.1 GHz grade, 909 ps
   :header-rows: 1

   * - Figure
     - Setup, SS
     - Hold, FF
   * - worst slack, sign-off
     - 102.44 (``u_setup.u_depth.g_fadd[1].u_fp_add.magnitude[17]``)
     - 7.00 (``u_setup.u_result_hold.g_stage[0].value[444]``)
   * - worst slack, handed-over
     - 102.43 (same endpoint)
     - 7.01 (same endpoint)
   * - worst input port, sign-off / handed-over
     - 113.46 / 124.42 (``aout_ready``)
     - 12.13 / 14.27 (``ring_in_addr``)
   * - worst output port, sign-off / handed-over
     - 222.59 / 170.83 (``scan_out``)
     - 37.37 / 13.68 (``res_data``)
   * - difference, input ports
     - +0.62 (``ring_in_data[27]``) to +10.97 (``attr_data[65]``)
     - +0.11 (``aout_ready``) to +2.15 (``ring_in_data[30]``)
   * - difference, output ports
     - -51.77 (``aout_data[17]``) to -24.32 (``ring_out_data[18]``)
     - -23.70 (``aout_data[20]``) to -15.54 (``ring_out_hop[1]``)
   * - difference, register endpoints
     - -0.01 to +0.01 (22,885 endpoints)
     - -0.01 to +0.01 (22,772 endpoints)

The hold tables of the two grades are equal in every difference, as they
should be on one build. Between the register endpoints both sets agree to
0.01 ps, so the clocks, derates and exceptions of the handed-over files match
sign-off's. Each file also has the same number of each command as sign-off's
effective constraints, and its own grade's period in ``create_clock`` and in
all five ``set_max_delay`` bounds.

The worst slack is unchanged, as on release 1.0. At the ports the picture is
not that of 1.0. Input setup is now higher than sign-off's, output setup is
24 to 52 ps lower instead of 0.5 to 10 ps, and output hold is 15.5 to 23.7 ps
lower instead of 4 to 13 ps.

Cause
-----

Within one clock the difference is the same at every port to 0.01 ps (from
the port groups of ``compare_slacks.sh``):

=====================  =============  =============  =============  =============
Clock                  input setup    output setup   input hold     output hold
=====================  =============  =============  =============  =============
``clk``                +10.96         -51.76         +0.69          -23.69
``ring_clk``           +0.63          -24.33         +2.14          -15.54
=====================  =============  =============  =============  =============

The exceptions are six endpoints (two at setup, four at hold) whose worst path
starts at a register under the handed-over files. They give +10.70 at setup
(``aout_ready``) and +0.11, +0.35, +0.65 and +0.75 at hold (``aout_ready``,
``pos_valid``, ``attr_valid``, ``ring_in_addr[1]``). A constant difference
means that no credit for a shared clock path enters either set, so the
explanation given for 1.0 does not hold on this block. The differences follow
from the arrivals of the two reference registers alone. The handed-over
arrivals are read back from the files' delays (for example 719.5 ps less the
410 ps budget), and sign-off's are those of its ``reference`` rows in
``sta.tsv``, timed in OpenROAD with sign-off's SPEF:

.. list-table:: Reference arrivals, late / early (ps)
   :header-rows: 1

   * - Clock and corner
     - Handed-over files
     - Sign-off's reference register
   * - ``clk``, SS
     - 309.5 / 268.7
     - 320.46 / 276.62 (``u_setup.u_result_hold.g_stage[0].value[275]``)
   * - ``ring_clk``, SS
     - 164.1 / 140.4
     - 164.73 / 139.53 (``u_ring.u_regs.g_staging[4].value[117]``)
   * - ``clk``, FF
     - 186.5 / 163.5
     - 185.79 / 162.81 (``u_result_queue.second_data[179]``)

Input setup differs by the two late arrivals (320.46 - 309.5 = 10.96) and
input hold by the two early ones (163.5 - 162.81 = 0.69), as the integration
notes expect. Output setup differs by the handed-over early arrival less
sign-off's late one (268.7 - 320.46 = -51.76), and output hold by sign-off's
early arrival less the handed-over late one (162.81 - 186.5 = -23.69). The
timer counts a reference pin's late arrival into a maximum output delay and
its early arrival into a minimum one, with no reconvergence credit, while
``flow/views.tcl`` takes the opposite arrival for outputs. OpenROAD shows it
on ``res_valid`` at SS with the functional constraints read after sign-off's
SPEF (``report_checks -to [get_ports res_valid] -format
full_clock_expanded``), which gives sign-off's 167.14 ps at setup. The setup
path's required time comes first, then the hold path's:

.. code-block:: text

       0.17 1153.46 ^ u_setup.u_result_hold.g_stage[0].value[275]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -27.00 1126.46   clock uncertainty
       0.00 1126.46   clock reconvergence pessimism
    -455.00  671.46   output external delay

       0.13  276.62 ^ u_setup.u_result_hold.g_stage[0].value[275]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.00  284.62   clock uncertainty
       0.00  284.62   clock reconvergence pessimism
       0.00  284.62   output external delay

The views' choice costs the outputs the reference register's spread between
late and early arrival, 43.8 ps at SS and 23.0 ps at FF on ``clk``. The
``ring_clk`` figures at FF were not timed, but both of its hold differences
give the same sign-off early arrival, 80.8 ps.

The rest comes from the reference register itself. Sign-off's register is
``u_setup.u_result_hold.g_stage[0].value[275]`` for ``clk`` at SS. The
handed-over delays come from another register, whose late arrival on the
flow's extraction is 11.0 ps below that of sign-off's register on its own.
``flow/views.tcl`` reads the constraints before its SPEF, so the register
nearest the mean is picked on unannotated wires. OpenROAD shows the
effect of that order on the final DEF: with the constraints read first it
picks ``u_setup.u_snap.g_vertex[0].vertex_y[0]`` and
``u_ring.u_node.out_data[10]``, and with sign-off's SPEF read first it picks
sign-off's two registers. On the flow's SPEF those two registers arrive at
308.72 / 268.60 ps and 164.18 / 140.38 ps, within 0.8 ps and 0.1 ps of the
handed-over figures. The views step runs in the router's session on its own
database, and the register it used is likely but not confirmed.

Verdict
-------

The handed-over files are not what the integration notes say on one point.
Their delays are not moved from the register nearest the mean arrival in
sign-off's timing, but from another register, on the flow's extraction. With
these files a chip sees the macro's inputs up to 11.0 ps better at setup and
2.15 ps better at hold than sign-off does, and its outputs 51.8 ps worse at
setup and 23.7 ps worse at hold. Every port still has positive slack under
both sets, and the periods, clocks and exceptions are right for each grade.
``flow/views.tcl`` and the constraints were not changed. Reading the SPEF
before the constraints in the views step, and taking the late arrival for a
maximum output delay and the early one for a minimum, would be expected to
close both gaps. This was not tried in this run. Both changes were then made
in the views step (commit f08f5cc) and in ``scripts/hold_slacks.tcl`` (commit
c158053), and run record 022 repeats the comparison on the release block.

``scripts/hold_slacks.tcl`` also reads the constraints before the SPEF. With
the project's own functional constraints it gave port slacks up to 7.3 ps
away from sign-off's at SS and 3.1 ps at FF (register endpoints within
0.01 ps), so its port figures are not sign-off's.

``scripts/hold_slacks.tcl`` stopped as it should on a missing ``SLACKS_SDC``
file, and ``scripts/compare_slacks.sh`` on a missing table, a line with a
non-numeric slack and a truncated sign-off row:

.. code-block:: text

   Error: hold_slacks.tcl, 43 hold_slacks: no constraints file build/flow/k4/views/no_such.sdc
   compare_slacks: cannot read build/compare/none.tsv
   compare_slacks: unparsed line 101 of build/compare/bad.tsv: u_ingress.pos_ready$_DFF_P_/D	n/a
   compare_slacks: unparsed line 6 of build/compare/bad_sta.tsv: slack	max	setup	0	0.1

Not checked
-----------

The shift-mode files were not compared. Neither were hold at SS and setup at
FF. The handed-over files were timed on the DEF with sign-off's SPEF, not on
the netlist alone as a chip would time them. The views were not rewritten for
this run, and the Liberty models were not compared. Release 1.1 was not
compared.
