Clock trees and repair at both corners
======================================

The clock tree stage builds the trees of ``clk`` and ``ring_clk`` on the
placed block, with clock wires estimated on M5 and a skew bound of 20 ps.
Before the tree, the ``scan_en`` buffer chain that placement repair left is
replaced by a tree built by location, and each port and skid clock gate is
copied until every copy lies among its own registers. The SRAM clock pins are
taken off the clock net before the tree and put back on the register tree
after it. The constraints are then read again with the tree built, and setup
is repaired at SS and hold at SS and FF with both corners loaded.

First runs
----------

The first tree run missed setup by 387 ps at the ``SE`` pins:

.. code-block:: text

   0 | -386.628 | -3261131.7 | 11808 | u_attr_buffer.u_port_gate.u_icg/SE

``scan_en`` carried the scan inputs' budget of half a period, counted from
the mean clock arrival once the tree stood, while its one-period bound ignores
the latency at the capture side. The free ``scan_en`` of the layout flow now
counts from the pin, as the resets do. Sign-off holds it by case analysis in
both modes, so its constraints there are unchanged.

The SRAM clock pins were first hung directly on the nearest leaf net. Each
pin loads 25 fF, so a leaf that took two SRAMs had a slew of 292 ps at
``wclk`` and clocked them 130 ps late. Hold at the SRAM inputs then missed by
up to 164 ps at FF, and hold repair stopped at its buffer limit with 10,208
buffers. Every SRAM now has a clock buffer of its own (``clkbuf_sram_*``)
beside its pins, fed from the parent of the nearest ungated leaf. The delay
cells (``HB*xp67``) fall under the barred ``xp`` sizes, and they are let in for
hold repair alone. They are weak, so nets that they leave over the slew limit
are repaired and mended again with buffers.

==============================  ==============  ==============  ==============
Figure                          SRAMs on leaves  own SRAM buffer  and delay cells
==============================  ==============  ==============  ==============
worst hold at FF before repair  -164 ps          -73 ps           -73 ps
hold buffers                    10,208 (limit)   8,525            5,521
area added by hold repair       8.8%             7.1%             3.8%
worst hold at FF after repair   -18.5 ps         +5.7 ps          +5.5 ps
==============================  ==============  ==============  ==============

Tree
----

The tree builder reports insertion delay and skew at SS on placement
estimates. On the routed block, from extracted wires, the registers' arrivals
and the spread of the registers on port paths around the mean arrival are:

==========  ===================  =================  ==================  ==================
Clock       Builder (SS)         Routed (SS)        Port registers, SS  Port registers, FF
==========  ===================  =================  ==================  ==================
clk         230 to 245 ps, 14.7  210 to 263, mean   1,261 within        1,261 within
            ps skew              217 ps             10.5 ps             7.4 ps
ring_clk    139 to 143 ps, 4.3   128 to 135, mean   251 within 6.0 ps   251 within 4.4 ps
            ps skew              129 ps
==========  ===================  =================  ==================  ==================

``scan_en`` drives 11,787 pins through a tree of four levels with at most 20
loads a buffer, in place of a chain 14 deep.

Gating checks
-------------

The port and skid gates were spread over up to 68 um of registers. The 8
gates became 25, each within 17 um of its farthest register. The gating slack
at SS of every clock gate is written to ``cts_gating.tsv`` after the tree and
``final_gating.tsv`` after routing. The lowest on the routed block, on
extracted wires, are:

============================================  ==============  =========  ==========
Gate                                          Slack (SS)      Registers  Farthest
============================================  ==============  =========  ==========
``u_attr_buffer.u_port.u_skid_gate``          103.2 ps        256        16.3 um
``u_admit.u_binding.u_entries_gate``          104.8 ps        252        13.1 um
``u_ingress.u_port_gate``, four copies        120.5 to 142.1  128        12.0 um
``u_result_queue.u_port.u_out_gate``, three   139.5 to 140.3  256        11.0 um
``u_result_queue.u_port.u_skid_gate``, two    144.8 to 145.4  256        12.6 um
``u_attr_buffer.u_port.u_out_gate``, two      148.4 to 148.8  256        15.1 um
============================================  ==============  =========  ==========

Every one of the 160 gates meets its gating check. The input port gate keeps
120 ps rather than the 200 ps that the plan expected, because the gate's own
setup time at SS is 94 ps and its enable arrives 178 ps after ``pos_valid``
at the pin:

.. code-block:: text

   410.00  648.34 ^ input external delay
    74.19  817.72 ^ _077646_/Y (INVx1_ASAP7_75t_L)
     8.20  825.92 ^ u_ingress.u_port_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
     3.07 1067.36 ^ u_ingress.u_port_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
   -93.99  946.37   library setup time
           120.45   slack (MET)

Not checked here
----------------

The SRAM timing rests on their typical-only views and is an estimate. The
tree figures come from the layout tool's own timer, which sign-off repeats
on its own extraction.
