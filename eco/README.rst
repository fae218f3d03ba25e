================
Functional ECO 1
================

Release 1.3 adds the front-face select (``CULL_MODE`` bit 2) and the facing
bit of the result (beat 0 bit 234), as the specification's sections Cull and
Result layout describe them. The change is made on release 1.2's finished
layout, so that its placement, clock tree and closure stay, and the RTL,
model, testbench, cases and flow scripts of release 1.2 are not edited. make
still rebuilds release 1.2 from them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - bit 2 in the ring's staging, committed and holding copies (bundle bit
       150), the core's loaded copy on the configuration clock gate, the
       face cull through one xor and bit 234 at packing
   * - ``model.patch``
     - the reference model's front-face select and bit 234, and the new
       cases that the generator writes beside the released ones
   * - ``tb.patch``
     - the testbench of release 1.3
   * - ``eco1.mk``
     - the ECO build, its checks and its views

``make eco1-src`` copies ``rtl``, ``model``, ``tb`` and ``tests`` to
``build/eco1/src``, applies the three patches there and runs the patched
model's generator. ``make eco1`` synthesizes the patched RTL with the frozen
synthesis script (the netlist that sign-off's equivalence compares the ECO
layout with) and runs the ECO's layout stages in ``build/eco1/flow``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - place
     - ``flow/eco1_place.tcl``
     - queries release 1.2's database for every object that the change
       touches, adds the new cells where fill stood with every start cell
       locked, removes the tie of bit 234, joins the clock pins to their
       gates' nearest leaves and stitches the new flops into their chains
   * - route
     - ``flow/eco1_route.tcl``
     - routes the nets whose pins changed, from their global routes
   * - repair
     - ``flow/eco1_repair.tcl``
     - the block's repair round on extracted wires, limited to the new cells
       and their nets
   * - finish
     - ``flow/eco1_finish.tcl``
     - puts the start's fill back by name where no new cell stands, and
       writes the DEF, netlist, SPEF, chain table and reports

``make eco1-views`` writes the ECO's hand-off views, ``make
eco1-release-views`` copies its abstract views to ``views/eco1``, and ``make
eco1-checks`` runs the project's own checks on the ECO build. The sign-off
configurations are ``signoff/utiel_tsu_eco1.toml`` (833 ps) and
``signoff/utiel_tsu_1100mhz_eco1.toml`` (909 ps).
