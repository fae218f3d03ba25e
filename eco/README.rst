=====================
Metal-only ECO 2
=====================

Release 1.6 makes ``CULL_MODE`` reset to 0x00000000 and gives ``ID`` the
metal revision, 0x54530002, as the specification's sections Cull and History
and the interface's register map describe. The change is made on release
1.5's finished layout with its spare cells, so that a chip built on release
1.5's base layers needs new metal and via masks only. The RTL, model,
testbench, cases and flow scripts of release 1.5 are not edited, and make
still rebuilds release 1.5 from them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the reset value of ``CULL_MODE`` bit 0 (bit 52 of the staging and
       committed copies) and the identity constant
   * - ``model.patch``
     - the reference model's reset cull mode, its hand-worked checks with
       the cull mode that each means, and a check of the new reset value
   * - ``tb.patch``
     - the testbench of release 1.6
   * - ``culling_off.tcl``
     - the change on release 1.5's routed netlist, run by the metal-only
       stages in ``flow/change``
   * - ``eco2.mk``
     - the ECO build, its checks and its views

``make eco2-src`` copies ``rtl``, ``model``, ``tb`` and ``tests`` to
``build/eco2/src``, applies the three patches there and runs the patched
model's generator over the copied cases. ``make eco2`` synthesizes the
patched RTL with the frozen synthesis script (the netlist that sign-off's
equivalence compares the ECO layout with) and runs the change stages of
``flow/change`` on release 1.5's ``final.odb`` in ``build/eco2/flow`` with
``CHANGE_KIND=metal``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - place
     - runs ``culling_off.tcl``, which finds every object by query, moves the
       D pin of the staging flop onto the shared write-data gate and forms the
       other three functions on spare cells; no cell is added or moved and
       no fill is lifted
   * - route
     - routes again the nets whose pins changed, the used spares' tie nets
       included
   * - repair
     - sizes and inserts nothing, and fails when a changed net misses its
       setup margin at SS, hold at FF or a slew, capacitance or fanout limit
   * - finish
     - writes the DEF, netlist, SPEF, chain table and reports

The change itself:

.. list-table::
   :header-rows: 1

   * - Register or bit
     - Before
     - After
     - Made by
   * - staging ``CULL_MODE`` bit 0 (bit 52)
     - ``ring_rst || data[0]``
     - ``!ring_rst && data[0]``
     - D pin moved to the gate that feeds staging bits 0, 26, 54, 86 and 118
   * - committed ``CULL_MODE`` bit 0 (bit 52)
     - ``ring_rst || staging[52]``
     - ``!ring_rst && staging[52]``
     - a spare NOR2 of the ring reset and the staging flop's QN
   * - read data bit 0 into the node's output register
     - ``next``
     - ``next && !(read && address == 0x00)``
     - a spare OA21 of the old next state and the identity term
   * - read data bit 1 into the node's output register
     - ``next``
     - ``next || (read && address == 0x00)``
     - a spare inverter and NAND2 on the old next state and the identity term

``make eco2-gds`` streams the GDS, ``make eco2-views`` writes the ECO's
hand-off views, ``make eco2-release-views`` copies its Liberty models to
``views/eco2`` (the LEF and chain table are release 1.5's and are held equal
to them), ``make eco2-picture`` draws the changed nets, and ``make
eco2-checks`` runs the project's own checks on the ECO build: the floorplan
and scan check, the spares in use by cluster and function with the reach of
those left (``scripts/eco_report.py``), the chain table against release
1.5's, scan shift, the four-state reset check on the patched RTL, the
threshold mix, the GDS masks that differ from release 1.5's
(``scripts/gds_layers.py``) and power at both periods. The sign-off
configurations are ``signoff/utiel_tsu_eco2.toml`` (833 ps) and
``signoff/utiel_tsu_1100mhz_eco2.toml`` (909 ps).
