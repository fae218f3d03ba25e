Clock tree buffers and idle power
=================================

The first whole sign-off left idle standard-cell power at 15.2% of full load,
against a limit of 15%. An instance report of the idle run (routed netlist of
commit 8bf4c3e, TT, extracted parasitics) put the cause in the ungated part of
the clock tree. Only 159 of its 600 buffers toggle at idle, but they drew
2.15 mW of the 3.39 mW, and the 486 BUFx12f in the tree alone drew 1.66 mW.
The registers themselves drew 1.05 mW and the clock gates 0.09 mW.

=====================  =========  ========  =================
Cells at idle          Instances  mW        of which switching
=====================  =========  ========  =================
clock tree, BUFx12f    486        1.664     0.936
clock tree, BUFx8      80         0.450     0.310
clock tree, others     34         0.071     0.036
SDFHx1 registers       11,508     1.051     0.002
clock gates            153        0.091     0.001
=====================  =========  ========  =================

The tree builder took the largest buffer that it was offered for most nodes.
The tree is now built from BUFx4 and BUFx8 alone, with a BUFx12f at its
root. It has more buffers, each drawing far less, and its insertion delay
grows by about 20 ps. Hold repair adds about 1,450 delay cells for the wider
spread of arrivals at FF, most of them on register-to-register paths. Both
layouts were built with ``make signoff`` (the second at commit 00f80e6), and
both runs of the sign-off command gave SIGNOFF PASS. Arrivals, port spread and
gate slack come from the flow's own reports of the final layout, and the
sign-off command's port skew after the change is 24.9 ps against its limit of
45.5 ps.

======================================  ===========  ===========
Figure                                  before       after
======================================  ===========  ===========
clock tree buffers                      600          938
delay cells (HB)                        6,077        7,525
routed cells                            54,893       56,747
mean port-register clock arrival, SS    218.9 ps     240.3 ps
farthest port register from mean, SS    18.0 ps      24.6 ps
setup at SS                             +19.1 ps     +17.5 ps
hold at FF                              +4.5 ps      +4.9 ps
worst clock-gate enable slack, SS       +71.6 ps     +40.5 ps
full load                               22.33 mW     21.93 mW
quarter load                            8.19 mW      7.80 mW
idle                                    3.39 mW      3.01 mW
idle share of full load                 15.2%        13.7%
quarter share of full load              36.7%        35.6%
======================================  ===========  ===========

.. code-block:: text

   load      total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  share_pct
   workload  21.925    12.885       8.971         0.069       4.222     100.0
   quarter   7.804     4.595        3.139         0.070       2.490     35.6
   idle      3.007     1.740        1.181         0.086       1.894     13.7
   idle_target     met
   quarter_target  met

The eight SRAM clock buffers draw 0.25 mW at every load
and were left as they are, since a smaller buffer would slow the macros'
clock against their registers.

Tree and gating checks after the change
---------------------------------------

The tree builder reports ``clk`` at 256.3 to 272.2 ps with 15.9 ps of skew
and ``ring_clk`` at 147.9 to 154.0 ps with 6.2 ps, at SS on placement
estimates. On the routed block the registers on port paths lie within 24.6 ps
of the mean arrival at SS and 13.9 ps at FF for ``clk``, and within 3.9 ps
and 2.8 ps for ``ring_clk``. All 159 clock gates meet their gating check at SS
on extracted wires (``final_gating.tsv``). The lowest are:

============================================  ==========  =========  ========
Gate                                          Slack (SS)  Registers  Farthest
============================================  ==========  =========  ========
``u_admit.u_binding.u_entries_gate``          40.5 ps     252        13.2 um
``u_attr_buffer.u_port.u_skid_gate``          52.3 ps     256        13.9 um
``u_result_queue.u_port.u_out_gate``, three   76.5 ps     256        13.9 um
``u_result_queue.u_port.u_skid_gate``, two    96.9 ps     256        12.4 um
``u_attr_buffer.u_port.u_out_gate``, two      108.9 ps    256        11.2 um
``u_ingress.u_port_gate``                     140.0 ps    64         12.3 um
============================================  ==========  =========  ========

Sign-off after the change (``make signoff``, commit 00f80e6):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   setup/func/SS  0.017486 ns (at least 0)
   hold/func/FF   0.004941 ns (at least 0)
   port_skew/func/SS/clk  0.024874 ns (at most 0.04545)
   slew/func/TT   30.084 ps (at most 60)
   SIGNOFF PASS utiel_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
