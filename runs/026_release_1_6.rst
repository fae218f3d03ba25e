Metal-only ECO 2, release 1.6
=============================

Release 1.6 makes ``CULL_MODE`` reset to 0x00000000 and ``ID`` read
0x54530002, as a metal-only change on release 1.5's routed block. It is the
first change made with the spare cells and the ECO stages in
``flow/change``. Release 1.5 is rebuilt unchanged by the same make (its
``final.def`` sha256 ``15abc6733eb21d6d3002...``), and the change runs on its
``final.odb``.

The change drawn on the netlist
-------------------------------

Release 1.5's routed netlist was queried for the next-state logic of bit 52
of the staging and committed copies and for the cones of read data bits 0
and 1 into the node's output register (``u_ring.u_node.out_data``). The
function of each candidate net was checked by simulating the cones
bit-parallel over 4,096 biased random states of the node's flops, ports and
the ring reset, against the RTL's expressions, with a script that is not
kept in the repository; the proof of the change is sign-off's ``equiv`` and
``rtl`` checks on the ECO build.

.. list-table:: Nets that the change reads
   :header-rows: 1

   * - Net
     - Driver
     - Function
     - Loads
   * - ``_013909_``
     - NOR2xp33 ``_048611_``
     - ``!ring_rst && head_data[0]``, the D net of staging bits 0, 26, 54, 86
       and 118
     - 5
   * - ``net1417``
     - INVxp67 ``rebuffer1417``
     - ``ring_rst``, into the NOR2 of committed bit 0
     - 17
   * - ``_000305_``
     - QN of staging bit 52
     - ``!staging[52]``
     - 3
   * - ``_013492_``
     - OR2x2 ``_048194_``
     - ``!(read && address == 0x00)``, the identity term of the read data,
       from the node's inverted read select (``net4999``) and the inverted
       address-0 decode (``_013290_``)
     - 7, the read data bits that the identity sets above bit 1
   * - ``_013307_``, ``_013318_``
     - OAI21xp5 ``_048009_``, AO32x1 ``_048020_``
     - the old next states of ``out_data[0]`` and ``out_data[1]``
     - 1 each

The staging flop's old D gate (NAND2xp33 ``_048609_``, ``ring_rst ||
data[0]``) and the committed flop's (NAND2xp33 ``_064841_``, ``ring_rst ||
staging[52]``) each fed one load. No existing net carried the committed bit's
new function or the new read data bits, so spares form them:

.. code-block:: text

   staging[52].D   = _013909_                                  (D pin moved)
   committed[52].D = NOR2(net1417, _000305_)                   spare_01_nor
   out_data[0].D   = OA21(_013307_, _013307_, _013492_)        spare_02_or_and
   out_data[1].D   = NAND2(INV(_013318_), _013492_)            spare_02_inverter_a, spare_02_nand

``eco/culling_off.tcl`` finds each object by query: the staging net as the D
net shared by staging bits 0, 26, 54, 86 and 118 (the script stops if one
differs), the ring reset as the other input of committed bit 0's NOR2, and
the identity term as the one net that reaches every read data bit that the
old identity sets above bit 1 and none that it clears, and that the other
such net (``_013290_``) feeds. Each spare comes from the cluster nearest the
mean of the pins it serves: ``spare_01`` for the NOR2 and ``spare_02`` for
the others.

Stage faults and fixes
----------------------

The stages were first run as written, with the metal-only kind added for
the fill and the repair round:

* ``use_spare`` stopped with ``ODB-0372 Attempt to disconnect iterm
  spare_01_nor/A of dont_touch net spare_01_tie_low_out``, because the spare
  cell script makes each tie net don't-touch. The tie net is now released for
  the disconnection and made don't-touch again for the spares left on it.
* With that alone, the change showed the tie-net fault of finding 40. The
  placed database kept ``spare_02_tie_low_out`` with 15 M1 landings (VIA12),
  six of them on the inputs of ``spare_02_inverter_a``, ``spare_02_nand`` and
  ``spare_02_or_and`` that were now on other nets. The change listed 12 nets
  to route again and the route stage reported 0 violations, but the detailed
  router had met the overlaps and rerouted both tie nets on its own (9
  landings after routing), and sign-off's ``frozen`` check counted 14
  rerouted nets (``nets_rerouted=14``, run ``build/signoff-eco2-tiefault``).
  ``use_spare`` now marks the tie net for routing, and the change lists 14
  nets.
* The route stage did not run again after that fix, since the placed
  database was byte for byte the same and the list of nets was no input of
  the stage's stamp. The change's lists are now inputs of the later stages,
  and the repair round writes its own cells and nets to lists of its own
  instead of appending to its inputs.
* The place stage lifted all 261,742 fill cells before the change script.
  Fill is now lifted only when the change places new cells, which a
  metal-only change never does (``new_cell`` stops it).
* The repair round ran ``repair_design``, ``repair_timing`` and
  ``repair_hold`` with the used spares free to be sized. A metal-only change
  now skips them and fails when a changed net misses its setup margin at SS,
  hold at FF or a slew, capacitance or fanout limit.

The cell path of the stages was run once after the fixes, with a trial
script that puts a BUFx2 in front of committed bit 52
(``CHANGE_KIND=cells``): 1 cell added, 261,742 fill cells lifted and all but
3 put back with one new fill cell, 2 nets routed again, 0 violations. The
GDS check failed on that trial's GDS, since gate cut, active, LIG, LISD and
SDT differ, and ``scripts/eco_report.py`` failed when given the ECO's DEF as
the base (a base with spares in use).

Bench and model
---------------

The model and bench patches were written from the changed specification,
apart from the RTL patch. The model's reset configuration has cull mode 0,
the hand-worked check of the swapped right triangle names cull mode 1, and
two checks stand beside it: the same triangle under the reset configuration
gives its result, and the reset configuration holds the register map's reset
values and culls neither face. Regenerated in the copy, three case files
change (``workload_reset.cfg``, ``select_reset_b.cfg`` and
``select_reset_b.vec``). The bench reads ``ID`` as 0x54530002, its reset
configuration has ``CULL_MODE`` at 0, and after each of the twelve ring
resets of the ``ring_reset`` sweep it sends six triangles with no write to
``CULL_MODE`` (back- and front-facing in turn in the ``select_reset_b``
steps, 18 back-facing and 54 front-facing in all), expects a result for each,
and checks that ``CULL_FACE`` reads the same before and after while
``TRI_ACCEPTED`` and ``RESULTS_SENT`` rise by six. A reset case whose
``.cfg`` does not hold the reset values stops the run. The bench keeps its
twelve runs, which take about 6 s on the patched RTL.

On release 1.5's RTL the patched bench fails four runs, ``ring``,
``core_reset``, ``ring_reset`` (``expected ... data 0x54530002, got ...
0x54530001``) and ``both_resets`` (``register 0x06 read 0x00000001, expected
0x00000000``). With the bench's identity set back to 0x54530001 in a test
copy, the new checks fail on their own: ``triangle 412 ... gave no result
under the reset values, which cull no face``, ``CULL_FACE went from 2 to 5
over 6 triangles sent with no write to CULL_MODE`` and ``TRI_ACCEPTED rose by
6 and RESULTS_SENT by 3``. The model's original checks fail
``right_triangle_swapped_culled`` on the patched model (finding 43), and the
patched checks fail on release 1.5's model.

Handed-over constraints
-----------------------

Release 1.5's handed-over SDC files were up to 3.80 ps optimistic at input
setup and 2.95 ps at output hold against sign-off (run record 025). Each
port delay counts from one reference register's clock arrival, and the files'
figure differed from sign-off's for three reasons, traced on release 1.5's
block with the sign-off runs of its release (whose SS, FF and TT parasitics
are one file):

.. list-table:: Reference arrivals (ps)
   :header-rows: 1

   * - Clock, corner, edge
     - Files' register, its arrival
     - Sign-off's register, flow / sign-off extraction
     - Extraction
     - Choice
     - Rounding
     - Offset seen
   * - ``clk`` SS late
     - ``u_edge.g_product[4]...value[82]``, 298.54
     - ``u_frame_hold.g_stage[0].value[17]``, 299.22 / 302.27
     - +3.05
     - +0.69
     - +0.04
     - 3.77 to 3.79
   * - ``ring_clk`` SS late
     - ``u_regs.snapshot[139]``, 169.03
     - ``u_regs.g_staging[1].value[37]``, 170.34 / 172.79
     - +2.45
     - +1.31
     - +0.03
     - 3.79 to 3.80
   * - ``clk`` FF early
     - ``u_port.skid_data[160]``, 150.50
     - ``u_port.skid_data[176]``, 150.22 / 153.45
     - +3.22
     - -0.27
     - 0.00
     - 2.94 to 2.95
   * - ``ring_clk`` FF early
     - ``u_regs.committed[138]``, 83.53
     - ``u_regs.snapshot[223]``, 83.74 / 85.11
     - +1.37
     - +0.21
     - +0.03
     - 1.60 to 1.61

Sign-off's extraction has 9.9% less capacitance than the flow's over the
block (41,733 against 46,340 fF) and 12.4% less on the 845 clock nets, but
more on the roots that every register sees: ``clknet_0_clk`` +1.73 fF and the
``ring_clk`` port net +1.56 fF, which alone give +2.47 and +2.64 ps on the
paths above. Both extractions use the same rules file and cut resistances, and
the timers agree within 0.05 ps on one SPEF, so the extractors themselves
differ. Run record 025 named other reference registers for the files; those
above are the ones the views session picks, whose arrivals equal the files'
figures.

With sign-off's SPEF alone, the views session in the layout tool still picked
registers up to 1.00 ps from sign-off's, since several lie within 0.1 ps of
the mean. In OpenROAD on the DEF it picks sign-off's registers, except in the
shift mode, where a clock gate with SE at 1 counts as a stopped clock and the
files came out up to 3.16 ps off; SE is now held at 0 on the 159 clock gates
while the shift constraints are read. ``make signoff-views`` writes the eight
files so after each build's sign-off runs, with two decimals, and hands over
sign-off's SPEF with them. Compared endpoint by endpoint as in run record 025
(24,497 setup endpoints at SS and 24,081 hold endpoints at FF per file, none
missing or extra):

.. list-table:: Largest difference from sign-off, release 1.5's block (ps)
   :header-rows: 1

   * - File
     - Release 1.5
     - Sign-off's SPEF, layout tool session
     - ``make signoff-views``
   * - ``utiel_tsu_func_SS.sdc``, ``utiel_tsu_shift_SS.sdc`` and both
       ``utiel_tsu_1100mhz`` SS files
     - 3.80
     - 1.00
     - 0.01
   * - ``utiel_tsu_func_FF.sdc``, ``utiel_tsu_shift_FF.sdc`` and both
       ``utiel_tsu_1100mhz`` FF files
     - 2.95
     - 0.66
     - 0.01

The worst hold under the new files is sign-off's own 6.38 ps, where the old
ones gave 4.08 ps. The shift files' first line now names the shift periods,
for example ``the shift mode at SS, clk and ring_clk at 10000 ps, reset and
crossing bounds at the functional period of 833 ps``.

Sign-off runs
-------------

``make signoff`` from a clean checkout of commit 0aaa69f rebuilt release 1.5
(``final.def`` byte for byte release 1.5's), made the change and the views of
both builds, and gave SIGNOFF PASS in ``utiel_tsu`` and ``utiel_tsu_1100mhz``
(29 checks each, the same figures as release 1.5). Both ECO configurations
failed the ``power``, ``ir`` and ``goals`` checks alone, every other check
passing (27 of 30):

.. code-block:: text

   ERROR power  power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR goals  power_mw: this run measured no figure power_mw
   SIGNOFF FAIL utiel_tsu_eco2 (not signed off): 27 passed; failed: power, ir, goals

Sign-off names a bench run after the last part of each plusargs path, and
the ECO's build configuration named the workload by its whole path. Commit
04fb324 names it ``test=workload,cases=cases`` and changes nothing else, so
the build of 0aaa69f is the build of 04fb324. Both ECO configurations were
then run again whole, with ``--record``, on that build.

Results
-------

Both ECO configurations passed their whole runs on the build of 0aaa69f
(run folders ``build/signoff-eco2-rerun`` and
``build/signoff-eco2-909-rerun``):

.. code-block:: text

   figures: ... power_mw=82.805 period_ns=0.833 setup_slack_ns=0.012828 hold_slack_ns=0.006377 ... nets_rerouted=14
   PASS  frozen  ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
   SIGNOFF PASS utiel_tsu_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS utiel_tsu_1100mhz_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 1.6 against release 1.5 (833 ps unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - cells added, removed, moved, resized
     - --
     - 0, 0, 0, 0
   * - nets routed again (sign-off)
     - --
     - 14
   * - wire length
     - 286,345 um
     - 286,405 um
   * - worst setup at SS, 833 / 909 ps
     - +12.8 / +88.8 ps
     - +12.8 / +88.8 ps
   * - worst hold at FF
     - +6.4 ps
     - +6.4 ps
   * - ring domain, worst setup at SS / hold at FF
     - +686.7 / +8.0 ps
     - +686.7 / +8.0 ps
   * - staging bit 52 D, setup / hold
     - +2,296.2 / +23.5 ps
     - +2,239.5 / +48.9 ps
   * - committed bit 52 D, setup / hold
     - +4,557.7 / +26.9 ps
     - +4,611.1 / +32.7 ps
   * - ``out_data[0]`` D, setup / hold
     - +1,709.4 / +52.2 ps
     - +1,681.1 / +62.0 ps
   * - ``out_data[1]`` D, setup / hold
     - +1,719.8 / +28.7 ps
     - +1,669.5 / +45.8 ps
   * - port skew at SS (``clk``, ``ring_clk``)
     - 9.91 / 4.96 ps
     - 9.91 / 5.02 ps
   * - ``power_mw``, 833 / 909 ps
     - 82.805 / 76.955 mW
     - 82.805 / 76.955 mW
   * - full load (``make power``), 833 / 909 ps
     - 22.41 / 20.55 mW
     - 22.41 / 20.55 mW
   * - idle, quarter share of full load, 833 / 909 ps
     - 14.6 / 14.6%, 36.2 / 36.3%
     - 14.6 / 14.6%, 36.2 / 36.3%
   * - static drop VDD / VSS
     - 2.47 / 1.41%
     - 2.47 / 1.41%
   * - coverage, mutants
     - 590/590 lines, 276/276 branches; 29 of 30, 20 of 20
     - the same on the patched RTL
   * - hold repair cells
     - 1,577
     - 1,577 (the same cells)

The project's checks on the ECO build in ``make signoff`` all passed: the
floorplan and scan check, the spare report (four in use, PASS), the chain
table equal to release 1.5's, scan shift through all 16 chains (11,648
flops), the four-state reset check on the patched RTL (``XCHECK PASS: no
unknown control output after reset in 599 core and 108 ring cycles``), SLVT
4.6%, the GDS masks (``gds_layers: PASS, only metal and via masks differ``:
M2 to M7 and V1 to V6) and power at both periods. ``make release`` at 0aaa69f passed the release bars of both base
configurations (30 each); the ECO configurations' release bars, run with the
same commands and ``-j 4`` at 04fb324 after their reruns had recorded, passed
too (31 each, the record within 2% of ``runs/signoff.csv``).

What failed or went unchecked
-----------------------------

* Both ECO configurations failed their first whole runs in ``make signoff``
  at 0aaa69f on the workload's name (above). After the fix they were run
  again whole on that build, not in a new ``make signoff``; a whole ``make
  signoff`` at 04fb324 or later was not run. The first attempt at the 833 ps
  rerun was stopped by the kernel's out-of-memory killer while three sign-off
  runs shared the machine, and was started again with ``-j 6``.
* ``make release`` ran at 0aaa69f beside ``make signoff`` and passed both
  base configurations; it was stopped before the ECO configurations, whose
  release bars were then run with the same two commands and ``-j 4`` after
  their reruns had recorded. ``make release`` and ``make signoff`` share
  ``build/signoff-failed.txt``, so the stopped release left
  ``release-eco2`` in ``make signoff``'s list of failures.
* The ECO's handed-over SDC files were written from the parasitics of its
  first runs, whose extraction does not depend on the failing checks; they
  were not compared with sign-off endpoint by endpoint, as release 1.5's
  were.

* On release 1.5's RTL the real ``ring_reset`` run stops at its error cap
  on the ``ID`` reads before the sweep's ``CULL_FACE`` check, which was seen
  to fail only in the test copy with the old identity.
* The mid-traffic ring reset of ``ring_reset`` sends only front-facing
  triangles, so a wrong reset cull mode shows there only in the staging
  read; the back-facing triangles after a reset come from the sweep.
* The bench takes each triangle's facing from bit 234 of the model's
  expected result, so it rests on the reset cases, which the ``.cfg`` check
  guards. Its messages name the triangles sent after a reset by case a's
  name, with the line numbers that the two cases share.
* The patched bench was not run at K = 5 or with the bound crossing checks.
* The change's reach of the spares left grows to 33.4 um for NAND2 and OA21
  and 30.2 um for NOR2, at the south edge; a later metal-only change there
  has farther to go.
* The two NAND2 gates that lost their loads stay with open outputs, as the
  metal-only rules ask; sign-off's structure check passes with them.
* The handed-over files now match sign-off only after ``make signoff`` has
  run, since they are written from its extraction; ``make views`` alone
  still writes them from the flow's extraction. The files are not byte for
  byte repeatable, since the timer writes the two SRAM derate groups in either
  order. No check reads the handed-over SDC files after they are written.
* Carried from release 1.5: the attribute SRAM mutant survivor (also on the
  patched RTL), the flow's output hold pessimism, the untraced choice between
  shallow and deep trees, idle at 14.6% of full load, the flow reading setup
  11 ps worse than sign-off, and the scan-input hold cells from the derate
  between leaves.
