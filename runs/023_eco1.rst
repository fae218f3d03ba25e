Functional ECO 1, release 1.3
=============================

Release 1.3 adds the front-face select (``CULL_MODE`` bit 2) and the facing
bit of the result (beat 0 bit 234) to the routed block of release 1.2, as a
scripted ECO that keeps its placement, clock tree and closure. The RTL, model
and testbench changes are patches in ``eco/`` that make applies to a copy
under ``build/eco1/src``, and the RTL, model, testbench, cases and scripts of
release 1.2 are unchanged, so make still rebuilds release 1.2 from them.
``make signoff`` ran from a clean checkout at commit 91b3308 in about 75 minutes.
It rebuilt release 1.2 to GDS, made the ECO on its finished database, built
the views of both, ran the whole sign-off with ``--record`` in all four
configurations and then the project's own checks on both builds.

The change
----------

The RTL patch adds bit 2 to the ring's staging copy (beside the two bits of
0x06, under the same clock gate), to the committed and holding copies at bit
150 of the transfer bundle, so that every other bit keeps its place, and to
the core's loaded copy on the configuration clock gate. The face cull takes
the facing through one xor, and bit 234 is formed at packing from the packed
sign of area2 and the loaded bit. The patched RTL was synthesized with the
frozen synthesis script, which gave 45,355 cells (release 1.2: 45,547) and the
four new registers under these names, which the ECO gives its flops so that
equivalence pairs them:

.. code-block:: text

   u_ring.u_regs.g_staging[2].g_front_face.front_face$_DFF_P_   behind g_staging[2].u_gate
   u_ring.u_regs.committed[150]$_DFF_P_                          behind u_committed_gate
   u_ring.u_regs.cfg_data[150]$_DFF_P_                           behind u_holding_gate
   u_core_link.cull_mode[2]$_DFF_P_                              behind u_config_gate

Objects touched
---------------

``flow/eco1_place.tcl`` queries release 1.2's finished database for every
object before it changes anything, and stops with a message if one is missing
or is not of the expected kind.

.. list-table::
   :header-rows: 1

   * - Object
     - Found as
     - Use
   * - staging D of a zero-reset bit 2
     - D net of ``g_staging[0].value[2]``, shared with ``g_staging[1].value[28]``
     - D of the new staging flop, no new gate
   * - ring reset of the committed copy
     - the NOR2 on ``committed[149]``'s D, its input other than the staging bit
       (``net3824``)
     - second input of the new NOR2 of ``committed[150]``
   * - read select of 0x06
     - the OA222 term partner of staging bits 52 and 53 (``_014051_``)
     - the new read term of bit 2
   * - read mux of bit 2
     - the AND of its address terms after the term of ``g_staging[0].value[2]``,
       and the inverter after it
     - the new term enters between them
   * - result hold flop of bit 234 and its tie
     - ``u_setup.u_result_hold.g_stage[0].value[234]``, D on a TIELO of its own
     - D moves to the new xor, the tie is removed
   * - packed sign of area2
     - D net of ``value[232]``
     - first input of the xor
   * - face cull
     - the two loads each of ``cull_mode[0]`` and ``cull_mode[1]`` outside the
       scan chain
     - moved to the swap of bits 0 and 1
   * - clock gates
     - ``g_staging[2].u_gate``, ``u_committed_gate``, ``u_holding_gate``,
       ``u_config_gate`` and the leaves of their trees
     - the new flops' clock pins

The face cull is made as a swap of cull mode bits 0 and 1 under the select,
which gives the same outcome as the RTL's xor on the facing and keeps the new
gate off the sign of area2. Equivalence proved the two the same.

Cells, fill and nets
--------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - four registers (names above)
     - SDFHx1
     - staging, committed, holding and loaded bit 2
   * - ``eco1_committed_d``
     - NOR2x1
     - committed D, staging bit cleared by the ring reset
   * - ``eco1_holding_d``, ``eco1_loaded_d``
     - INVx1
     - holding and loaded D, from the flops' inverted outputs
   * - ``eco1_read_front``
     - OA21x2
     - read term of 0x06 bit 2 in the AND of the read terms
   * - ``eco1_facing``
     - XNOR2x1
     - bit 234, the packed sign against the loaded flop's inverted output
   * - ``eco1_front_select``
     - INVx1
     - the select, true polarity
   * - ``eco1_cull_back``, ``eco1_cull_front``
     - AO22x1
     - cull mode bits 0 and 1, swapped under the select

The counts, in the project's terms (the ECO's stage logs and
``build/eco1/flow/eco1_cells.tsv``) and in sign-off's frozen figures, which
count logic cells and leave fill out:

.. list-table::
   :header-rows: 1

   * - Figure
     - The ECO's logs
     - Sign-off ``frozen``
     - Goal
   * - logic cells added
     - 12 (4 registers, 8 gates)
     - 12
     - at most 150
   * - logic cells removed
     - 1 (the tie of bit 234)
     - 1
     - at most 10
   * - start cells moved or resized
     - 0 (every start cell locked)
     - 0 moved, 0 resized
     - none moved
   * - nets routed again
     - 31 (11 new, 20 whose pins changed)
     - 33
     - at most 1,000
   * - fill cells
     - 249,960 lifted, 249,880 put back by name at their start places, 80
       left out under new cells, 6 new (``eco1_FILLER_*``)
     - not counted
     - --

The two nets that sign-off counts beyond the ECO's 31 (``_000334_`` and
``_009973_``) had no pin changed; a comparison of the routes of every net in
the start and final DEF of sign-off's frozen check shows that the detailed
router moved their wires beside the new ones. The routed block has 52,841
cells (release 1.2: 52,830) and 8,300.1 um2 of cells (8,297.9), with 1,520
SLVT cells, 2.9% (unchanged). The patched netlist was not placed again: the
frozen check found 0 changes to ports, pins, pin order, outline, placement
and clock tree beyond the one placement change (the removed tie) and the four
clock-tree sinks that its ``except`` list names under one reason.

Scan and clocks
---------------

Each clock pin joined the leaf of its own gate's tree nearest the flop, and
each flop went into its chain in front of the nearest flop on the same leaf,
so that three of the four new shift links stay inside one leaf:

.. code-block:: text

   front_face      chain 15, before g_staging[2].value[53], 1.3 um, same leaf
   committed[150]  chain 15, before committed[12], 0.6 um, same leaf
   cfg_data[150]   chain 15, before cfg_data[149], 0.6 um, same leaf
   cull_mode[2]    chain 7, before u_setup.u_edge.u_vertex_hold.g_stage[0].value[144], 12.9 um
   chain lengths   before 721 722 722 721 722 722 722 721 722 722 722 721 722 722 722 818
                   after  721 722 722 721 722 722 722 722 722 722 722 721 722 722 722 821

No 721-flop chain has a flop on a leaf of the configuration gate, so the loaded
bit takes the nearest flop of those chains, on another leaf. Its shift link
has 39.8 ps of hold at FF in the flow's timing, the worst of any path through
the flop. The ECO writes its chain table from the ports
(``build/eco1/flow/scan_chains.tsv``, committed as
``views/eco1/scan_chains.tsv``).

Repair round
------------

The repair round of the block (``repair_design``, setup repair, hold repair
at the block's 8.2 ps margin) ran on extracted wires with every start cell
and every net off the new cells marked don't-touch. It found no setup miss and
two hold endpoints within the margin, both in release 1.2's logic (7.9 ps at
FF in the flow's timing, as in release 1.2), which the marks keep it from
touching, and it added no cell. The worst slacks through each new cell in
the flow's timing:

.. list-table::
   :header-rows: 1

   * - Cell
     - Setup, SS
     - Hold, FF
   * - front_face
     - 4,733.5 ps
     - 27.2 ps
   * - committed[150], ``eco1_holding_d``
     - 4,842.1 ps
     - 15.4 ps
   * - ``eco1_committed_d``
     - 4,625.6 ps
     - 28.5 ps
   * - cfg_data[150]
     - 713.7 ps
     - 21.7 ps
   * - cull_mode[2], ``eco1_front_select``, ``eco1_cull_back``
     - 395.3 ps
     - 39.6 to 80.5 ps
   * - ``eco1_cull_front``
     - 429.2 ps
     - 37.6 ps
   * - ``eco1_facing`` (into ``value[234]``)
     - 537.0 ps
     - 37.0 ps
   * - ``eco1_read_front``
     - 1,860.3 ps
     - 73.0 ps

``eco1_loaded_d`` has no hold check, since it lies on the crossing into the
configuration copy, which the constraints bound by a maximum delay.

Sign-off
--------

One ``make signoff`` from a clean checkout at commit 91b3308 (whose build
inputs are those of 6491727; the later commit adds only the layout picture's
target) ran from 07:21 to 08:36 UTC, about 75 minutes. All four
configurations gave SIGNOFF PASS with ``--record``:

.. code-block:: text

   SIGNOFF PASS utiel_tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS utiel_tsu_1100mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS utiel_tsu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS utiel_tsu_1100mhz_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check of both ECO configurations, against release 1.2's
``final.def`` as this run rebuilt it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
         placement 0 changes, clock_tree 0 changes,
         listed: 0 frozen.except names that match no change
         note: placement: frozen.except allows 1 changes
         note: clock_tree: frozen.except allows 4 changes
   figures: cells_added 12, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 33
   goals:   cells_added 12 (at most 150), cells_removed 1 (at most 10),
            cells_moved 0 (at most 0), nets_rerouted 33 (at most 1000)

Figures of the four runs (sign-off's summary lines and its ``ir`` and
``clocks`` items):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 833 ps
     - 1.2, 909 ps
     - 1.3, 833 ps
     - 1.3, 909 ps
   * - setup, worst at SS
     - +18.479 ps
     - +94.479 ps
     - +18.479 ps
     - +94.479 ps
   * - hold, worst (FF)
     - +6.316 ps
     - +6.316 ps
     - +6.316 ps
     - +6.316 ps
   * - timed endpoints
     - 48,972
     - 48,972
     - 48,990
     - 48,990
   * - cell area
     - 8,297.9 um2
     - the same
     - 8,300.1 um2
     - the same
   * - wire length
     - 322,745 um
     - the same
     - 322,956 um
     - the same
   * - static drop VDD / VSS
     - 2.47% / 1.41%
     - 2.29% / 1.31%
     - 2.47% / 1.41%
     - 2.29% / 1.31%
   * - port skew, ``clk`` at SS
     - 18.0 ps
     - 18.0 ps
     - 18.0 ps
     - 18.0 ps
   * - equivalence with the synthesized netlist
     - 11,644 registers
     - the same
     - 11,648 registers, 566 outputs, 1,160 SRAM inputs
     - the same
   * - coverage, lines and branches
     - 100%, 100%
     - the same
     - 590 of 590, 276 of 276
     - the same
   * - mutants, all and control
     - 29 of 30 (+1 equivalent), 20 of 20
     - the same
     - 29 of 30 (+1 equivalent), 20 of 20
     - the same

The timed endpoints grow by 18, nine at each side: the D and SI pins of the
four new registers and the D pin of ``value[234]``, which its tie had left
untimed. The ring's port
registers grow from 250 to 251, since the new staging flop takes
``ring_in_data[2]``. The surviving mutant is the attribute SRAM written on
the falling edge, as in release 1.2; no sign-off mutant fell in the ECO's
logic (see What failed and what was not checked).

Worst setup per unit, before and after
--------------------------------------

``scripts/unit_slacks.sh`` on sign-off's functional SS table at 833 ps, the
worst endpoint of each unit, release 1.2 against release 1.3 of the same run
(the units within 100 ps; every other unit moved by at most 0.4 ps):

.. code-block:: text

   unit                         1.2      1.3     change
   u_setup.u_depth              18.5     18.5    +0.0
   u_attr_buffer                21.3     21.3    +0.0
   u_setup.u_edge               22.5     22.5    +0.0
   u_admit                      24.5     24.4    -0.1
   u_admit.u_binding            38.9     38.9    +0.0
   u_attr_buffer.u_port         39.9     39.9    +0.0
   u_result_queue.u_port        47.7     47.7    +0.0
   u_ingress                    53.4     53.4    +0.0
   u_attr_buffer.u_survivors    61.0     61.0    +0.0
   u_ingress.u_port_gate        63.8     63.8    +0.0
   u_result_queue               70.2     70.2    +0.0
   u_admit.u_in_flight          77.2     77.2    +0.0
   u_counters                   86.6     86.6    +0.0
   u_setup.u_snap               87.4     87.4    +0.0
   u_attr_buffer.u_port_gate    92.5     92.5    +0.0
   u_setup.u_cull              251.9    251.8    -0.1
   u_ring.u_node              1532.2   1532.6    +0.4

The budget's five paths are unchanged: depth reciprocal +19.4 ps, edge vertex
to box +22.5, ``res_ready`` into the result queue +47.7, ``pos_valid`` into
``pos_ready`` +53.4, counter increment +86.6.

Hold per unit at FF, the same way (``scripts/unit_slacks.sh`` on the FF
table, ``min``): every unit's worst endpoint is within 0.1 ps of release 1.2,
from ``u_result_queue`` at +6.3 ps (as before) upwards; no endpoint is below
0 ps. Sign-off's slacks at the new cells:

.. code-block:: text

   setup, func, SS, 833 ps
     540.5  value[234] D            from cull_mode[2]
     597.5  vertex_hold value[144] SI  from cull_mode[2] (shift link)
     717.0  cull_mode[2] D          from cfg_data[150]
    2274.4  front_face D            from ring_in_data[2]
    4631.3  committed[150] D        from the ring reset
    4844.2  cfg_data[150] D         from committed[150]
   hold, func, FF
    14.7  cfg_data[150] D           from committed[150]
    16.9  result_hold value[496] SI from value[234] (shift link, release 1.2's)
    21.8  value[234] SI             from u_attr_buffer.u_port.skid_data[13]
    21.9  cull_mode[2] SI           from vertex_hold value[145]
    24.9  front_face D              from ring_in_data[2]
    27.4  committed[150] D          from front_face
    37.0  value[234] D              from u_facing_hold.g_stage[6].value[132]

Power
-----

``make power`` on each build's routed netlist with its extracted parasitics
at TT, the activity of the workload, quarter and idle runs simulated at each
period (the ECO's with its patched bench and cases):

.. list-table::
   :header-rows: 1

   * - Load
     - 1.2, 833 ps
     - 1.3, 833 ps
     - 1.2, 909 ps
     - 1.3, 909 ps
   * - full (limit 24.6 mW at 833 ps)
     - 24.447 mW
     - 24.448 mW
     - 22.418 mW
     - 22.419 mW
   * - quarter (limit 40%)
     - 8.710 mW, 35.6%
     - 8.710 mW, 35.6%
     - 7.997 mW, 35.7%
     - 7.997 mW, 35.7%
   * - idle (limit 15%)
     - 3.367 mW, 13.8%
     - 3.367 mW, 13.8%
     - 3.099 mW, 13.8%
     - 3.099 mW, 13.8%
   * - clock, full load
     - 5.102 mW
     - 5.102 mW
     - 4.680 mW
     - 4.680 mW

Leakage is 0.055 mW at FF and 0.888 mW at SS on both builds. The ECO adds
1 uW at full load.

Project's own checks on the ECO build
-------------------------------------

``make eco1-checks`` in the same run:

.. code-block:: text

   FLOORPLAN CHECK PASS   (11648 of 11648 scan flops on 16 chains, clk chains within 1 of each other;
                           chain 7 722 flops, chain 15 821; signals M2 to M7, supply pins on M9)
   SCAN PASS              scan_shift: PASS on build/eco1/flow/final.v, 11648 flops in 16 chains
   XCHECK PASS            no unknown control output after reset in 599 core and 108 ring cycles (patched RTL)
   vt: PASS, SLVT 2.9% of 52841 cells (limit 28%)
   power 833 ps and 909 ps: idle_target met, quarter_target met
   VIEWS PASS             at 833 ps and at 909 ps (make eco1-views)

Handed-over shift-mode SDC against sign-off
-------------------------------------------

The shift-mode files of the ECO's views were compared with sign-off's own
constraints as run record 020 did for the functional ones: OpenROAD timed the
ECO's ``final.def`` with each handed-over file and the SPEF of the same
sign-off run (``scripts/hold_slacks.tcl`` with ``SLACKS_MODE=shift``, setup at
SS and hold at FF), and ``scripts/compare_slacks.sh`` joined the tables with
sign-off's shift tables:

.. code-block:: sh

   CLK_PERIOD_PS=833 SLACKS_MODE=shift SLACKS_SIDE=min SLACKS_DEF=build/eco1/flow/final.def \
     SLACKS_PARASITICS=build/signoff-eco1/parasitics/FF.spef SLACKS_LIMIT=100000 \
     SLACKS_SDC=build/eco1/flow/views/utiel_tsu_eco1_shift_FF.sdc SLACKS_OUT=build/compare/eco1-shift-833-min.tsv \
     openroad -exit -no_splash -threads 2 scripts/hold_slacks.tcl
   scripts/compare_slacks.sh build/signoff-eco1/timing/shift/FF/sta.tsv min build/compare/eco1-shift-833-min.tsv

The setup runs and the 909 ps runs (``utiel_tsu_1100mhz_eco1_shift_*.sdc``,
``build/signoff-eco1-909``) differ only in side, corner, file and folder.
Every endpoint of sign-off's shift tables (24,495 at SS, 24,079 at FF) was
found, none was extra, and 13 hold endpoints had another startpoint. The
differences, handed-over file less sign-off, were the same at both periods:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - input ports
     - 0.00 to +2.15 ps
     - -1.91 to -0.51 ps
   * - output ports
     - -2.15 to -1.15 ps
     - +0.51 to +1.91 ps
   * - registers
     - -0.01 to +0.01 ps
     - -1.83 to +0.01 ps
   * - worst slack, sign-off / handed-over
     - 689.36 / 689.36 ps at 833 ps, 765.36 / 765.36 at 909 ps
     - 6.32 / 4.78 ps

``clk``'s ports move by 1.9 to 2.15 ps and ``ring_clk``'s by 0.5 to 1.16 ps,
the difference between the two extractions' arrivals at the reference
registers, as for the functional files of release 1.2. The files are
optimistic by up to 2.15 ps for input setup and 1.91 ps for output hold, where
the shift mode has over 6 ns and 39 ps; the worst hold of the file (4.78 ps at
``attr_data[196]``) is on the safe side of sign-off's 6.68 ps there.

What failed and what was not checked
------------------------------------

* The floorplan check's layers item could not run on a routed DEF, since the
  database gives no wire shapes by layer; it now reads the routed signal
  wires from the DEF's NETS section, passes on the ECO's final DEF and was
  seen to fail on a copy with one net moved to M8.
* The repair round could not touch two endpoints of release 1.2's logic at
  7.9 ps of flow hold at FF (the block's margin is 8.2 ps), since it is held
  to the ECO's cells; sign-off reads them at +6.3 ps and above, as for
  release 1.2.
* A first sign-off of the ECO at 833 ps failed only its power and drop checks,
  since the configuration named the workload run without the cases that the
  patched bench loads; the ECO configurations now name ``test=workload,
  cases=cases``.
* The slow ECO configuration's name was first formed from a variable that the
  Makefile sets after the ECO's make include is read, so make signoff asked
  for ``_eco1.toml``; the name is now spelt out.
* No sign-off mutant fell in the ECO's logic, so sign-off's mutant score
  says nothing about the new cells. One mutant of the patched RTL made by
  hand, the front-face staging bit without its reset, failed the ring reset
  run once the bench read back through each ring reset (CULL_MODE read 0x5,
  expected 0x1); no mutant of the ECO's logic runs in any automatic step. The
  commit sweep changes bit 2 only in the two streaming commits that follow
  it; the testbench's README lists this among its known weaknesses.
* The patched bench fails 7 of its 12 runs on release 1.2's RTL (edges,
  fpspecial, ring, config, core_reset, ring_reset and both_resets; for
  example "back-facing expected 0x1 got 0x0" and "register 0x06 read
  0x00000003, expected 0x00000007") and passes all 12 on the patched RTL,
  in 5.5 s in all.
* Not run: the functional SDC files of the ECO were not compared with sign-off
  (release 1.2's were, run record 022, and the ECO moved no port register).
  ``make release`` ran on this build after ``make signoff`` (see Release bars).

Release bars
------------

``make release`` on the same build, from 08:39 to 09:29 UTC, about 50
minutes, compared every figure with the records that the sign-off runs had
just written:

.. code-block:: text

   SIGNOFF PASS utiel_tsu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS utiel_tsu_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS utiel_tsu_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS utiel_tsu_1100mhz_eco1: 31 passed; not applicable: antenna, levels, faults
   record: 20 of 20, 19 of 19, 20 of 20 and 19 of 19 items passed

The rows of release 1.2's configurations in ``runs/signoff.csv`` came out
unchanged from release 1.2's own sign-off at 385c637, and the run added the
rows of ``utiel_tsu_eco1`` and ``utiel_tsu_1100mhz_eco1``.

