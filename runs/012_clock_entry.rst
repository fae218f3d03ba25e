Clock entry point on the south edge
===================================

``clk`` enters 22.4 um from the south-west corner, as the 19th of the 133
south pins, and ``ring_clk`` beside it. The centre of the core's 11,652
registers and SRAMs lies at (78.4, 50.2) um, and the ring's registers centre
at (45.1, 15.4) um. The trial moved ``clk`` to the middle of the south edge,
under the shared arithmetic, and ``ring_clk`` between the ring's address and
data input pins, next to the ring's registers. The other south pins kept the
interface's bit order around them (scan inputs, ``scan_en``, ``ring_rst_n``,
the ring's input head, ``ring_clk``, its data and ready, ``clk``, ``rst_n``,
the ring's outputs, scan outputs), which puts ``clk`` at x = 78.7 um and
``ring_clk`` at x = 39.6 um. The south edge takes this order with no other
change.

Both layouts were built by the flow from the netlist of commit 4d94027, the
second with only the pin order changed. Figures are from the flow's reports
of the final layout, from ``make power`` on the routed netlist (TT, extracted
parasitics), and from a count of buffer levels between the clock pin and the
registers.

======================================  ===============  ===============
Figure                                  pin at 22.4 um   pin at 78.7 um
======================================  ===============  ===============
tree root (BUFx12f) location            (56.2, 51.8) um  (77.1, 58.1) um
buffer levels to the registers          6 for all        7 for 9,569, 6 for 1,273
mean port-register arrival, SS          240.3 ps         245.6 ps
mean port-register arrival, FF          138.2 ps         140.7 ps
farthest port register from mean, SS    24.6 ps          26.0 ps
clock tree buffers                      938              979
delay cells (HB)                        7,525            6,890
routed cells                            56,747           56,343
setup at SS (flow's report)             +10.6 ps         +13.9 ps
hold at FF (flow's report)              +4.9 ps          +6.4 ps
clock power at idle                     1.894 mW         2.283 mW
idle                                    3.007 mW         3.394 mW
idle share of full load                 13.7%            15.2%
full load                               21.93 mW         22.26 mW
======================================  ===============  ===============

The tree builder already puts its root near the centre of the sinks, so the
pin's position changes only the wire from the pin to the root, about 86 um
before and 58 um after. That wire is not what sets the insertion delay. With
the root moved, the builder clustered the sinks into one more level of
BUFx4 and BUFx8 for most registers, which added 5 ps of insertion and 0.39 mW
of clock power at idle, and took the idle share over its 15% limit. The
hold repair needed 635 fewer delay cells and setup gained 3 ps, but these
follow from the tree's different clustering and not from the entry point.

The change was not kept. ``clk`` and ``ring_clk`` stay where they are, and
the insertion delay is left to the tree's depth, which run record 011 set
for idle power.
