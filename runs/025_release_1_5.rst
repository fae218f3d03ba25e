Third base spin, release 1.5
============================

Release 1.5 builds the block again from synthesis on the frozen RTL of
release 1.4, with the same lock, outline, pins, spare clusters and synthesis, and
takes the standard-cell energy 1% under its budget of 19.7 pJ per cycle in
both of its measures: ``make power`` at full load, and sign-off's
whole-workload ``power_mw``, which release 1.4 missed by 5 uW at 833 ps. It
also brings the port registers into a 25 ps window of the mean clock arrival.
Power figures are ``make power`` at TT on the routed netlist with extracted
parasitics. Release 1.4's figures come from its release build (commit
e50ea35), rebuilt unchanged for the traces below.

Cell list
---------

The flow barred every fractional-drive cell, the platform's list, with no
reason of its own beyond the hold repair's use of the delay cells. From
placement on, the inverters and the NAND, NOR, AOI, OAI, XNOR and XOR gates
may now take their xp33, xp5 and xp67 sizes. Synthesis keeps its list, since
the start is measured on the scan-replaced netlist. The list is set once for
every layout stage, so the timing-driven global placer, whose repair keeps the
sizes it picks, already took 14,741 of them, before placement repair, design
repair, timing repair and the power recovery took the count to 17,980. The
start is measured before global placement and did not move (53.23%). The
changed global placement also moved the west band of port registers by 1.5 um,
and with it ``spare_00``; the spare cells' reach is now 27.1 um (25.9 um in
release 1.4). The delay cells stay with hold repair, and NAND2x1p5 and
NOR2x1p5, which lie between x1 and x2, stay barred, as do RVT, DFFHQx4 and the
negative-edge and asynchronous-reset flops; the reasons stand beside each
family in ``flow/settings.tcl``.

The change was judged at placement first. The power figure is
``report_power`` on the placed database with every input at an activity of
0.1, which only compares the two placements:

.. list-table:: Placement, before and after the freed cells
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5 trial
   * - worst setup at SS, ideal clocks
     - +31.0 ps
     - +35.8 ps
   * - design area, SRAMs included
     - 9,973 um2
     - 9,798 um2
   * - estimated power, logic / total
     - 85.1 / 165 mW
     - 60.7 / 136 mW
   * - buffers of design repair (slew, capacitance, fan-out)
     - 628
     - 579
   * - buffers of timing repair
     - 809
     - 777
   * - SLVT share
     - 3.5%
     - 5.6%

The hazards that the plan named did not appear. Repair bought no buffers back
for slew or capacitance, and the routed trial had no detailed-route violation
and an empty antenna report, so the pin access of the densest cells held. The
repair's restructuring took more inverting gates with the new sizes (12,646
inverters against 11,966, 843 NAND2 against 574), so the block has about
1,100 more cells and less area.

.. list-table:: Cells by family and size, routed block
   :header-rows: 1

   * - Family
     - 1.4
     - 1.5
   * - INV
     - x1 11,285, x2 and larger 426
     - xp33 9,787, xp67 892, x1 1,073, x2 and larger 401
   * - NAND2, NAND3
     - x1 592, x2 1
     - xp33 777, xp5 147, x1 20
   * - NOR2, NOR3
     - x1 750, x2 1
     - xp33 1,000, xp67 6, x1 29
   * - AOI, OAI
     - x1 1,119
     - xp33 1,516, xp5 470, x1 105
   * - XNOR2
     - x1 253, x2 924
     - xp5 1,331, x1 23, x2 2
   * - XOR2
     - x1 621, x2 1,495
     - xp5 2,054, x1 11, x2 20
   * - fractional-drive cells
     - 0
     - 17,980 (1,187 um2)

Port registers
--------------

Sign-off's port skew is the distance of the farthest port register from the
mean clock arrival of all registers. In release 1.4 it was 38.6 ps at SS,
with 313 of the 1,262 port registers more than 25 ps late. All of them sat
below one trunk buffer, ``clkbuf_3_3_0_clk``, through ``clkbuf_4_4__f_clk``.
The SRAM clock step had hung six of the eight SRAM clock buffers (BUFx12f,
beside their SRAMs, 60 to 95 um from it) on that trunk's output net, after the
builder had balanced the tree without them. The trunk and its child were
slowed at SS:

.. code-block:: text

   buffer              drives                         input    output   (ps at SS, release 1.4)
   clkbuf_0_clk        6 trunk buffers                 20.2     49.0
   clkbuf_3_2_0_clk    1 buffer                        53.2     82.7
   clkbuf_3_3_0_clk    clkbuf_4_4__f_clk, 6 SRAM bufs  53.1     93.6
   clkbuf_4_0__f_clk   8 buffers                       81.5    115.7
   clkbuf_4_4__f_clk   8 buffers                      100.1    147.9

The 330 registers below ``clkbuf_4_4__f_clk`` (mostly ``group_done``,
``culled``, ``beat_count`` and ``tokens`` of the attribute buffer and
``free_slots`` and the binding pointers of admission) reached 276 to 282 ps
against a mean of 243 ps. They are not behind clock gates; the gates in their
names are the repair's enable flops. On the first trial with the freed cells
the tree was built differently but the step again hung five SRAM buffers on
one trunk net, and the farthest port register was 28.6 ps off at SS.

Three changes to the SRAM taps were tried on that placement. The rule that
chooses a level and a cell for each SRAM (the latest that clocks the SRAM at
least 37 ps ahead of the earliest register behind its inputs) stayed in each.

.. list-table:: SRAM clock taps, routed trials (flow timing, 833 ps)
   :header-rows: 1

   * - Trial
     - port skew SS / FF
     - mean arrival SS / FF
     - hold cells (SRAM class)
     - tree estimate
   * - taps on tree nets, as in 1.4
     - 28.6 / 18.9 ps
     - 285.8 / 167.0 ps
     - 1,557 (59)
     - 5.07 mW
   * - SRAM buffers on the root's output net
     - 9.9 / 7.1 ps
     - 339.5 / 214.8 ps
     - 2,230 (0)
     - 5.14 mW
   * - an SRAM root of their own on the clock port's net
     - 8.6 / 6.0 ps
     - 278.3 / 163.3 ps
     - 2,113 (576)
     - 5.17 mW
   * - taps on copies of the tapped tree buffers (kept)
     - 9.5 / 8.3 ps
     - 276.6 / 163.3 ps
     - 1,577 (56)
     - 5.16 mW

On the root's output net the eight long SRAM wires slowed every register by
54 ps, so the derates on the longer clock paths added 670 hold cells. On a
root of their own the SRAMs could not be clocked late enough: the 100 um
wires from the root region made the SRAM buffers' arrival 160 ps at FF after
routing against 96 ps estimated, and 576 cells went to the SRAM inputs and
outputs. The kept rule leaves the level and cell choice as it was and hangs
each chosen SRAM buffer on a copy of the tree buffer that drives that level,
placed beside it (four copies in the release build). The registers below the
tree buffer no longer carry the SRAM wires, and the SRAMs keep their 37 ps
lead. The tree estimate is the tree stage's ``report_power`` at SS with
inputs at an activity of 0.1, for comparing trees only; the builder made 733
buffers for clk in each trial (839 with ring_clk, under the stop at 1,000).

No port register was given a tap of its own. The late port registers came
back to within 10 ps of the mean, about 30 ps earlier against it than in
release 1.4, and they held the block's worst input path of release 1.4 (``aout_ready``
into ``u_attr_buffer.tokens``, +9.4 ps at 833 ps). Every input path into a
port register keeps at least +22.5 ps at SS on the release build
(``aout_ready`` into ``u_attr_buffer.u_survivors.empty``), and the worst path
into ``tokens`` is +35.6 ps, so each move was covered with more than 5 ps to
spare.

Scan links
----------

The chains follow their groups of flops on one leaf from the latest bin of
clock arrival (5 ps wide) to the earliest, and by place within a bin. A trial
on the build with an SRAM root of its own (above) counted a link to a later
clock inside a bin 10 um longer when choosing the next group, with nothing
else changed:

.. list-table:: Link order inside a bin, routed trial
   :header-rows: 1

   * - Figure
     - by place
     - later clock 10 um longer
   * - links between leaves / to a later clock
     - 1,196 / 602
     - 1,196 / 428
   * - links, total length
     - 24,560 um
     - 26,156 um
   * - repair cells on scan inputs alone
     - 442
     - 422

It removed 20 cells for 1,600 um more of links, so it was not kept. The cause
is not the order. On the release build every link between two leaves was
timed at FF, launch and capture at their early arrival:

.. list-table:: Links between leaves by capture less launch, release build
   :header-rows: 1

   * - capture less launch
     - links
     - with repair cells
   * - -5 to -2 ps
     - 69
     - 20
   * - -2 to 0 ps
     - 516
     - 156
   * - 0 to 2 ps
     - 523
     - 182
   * - 2 to 5 ps
     - 75
     - 47
   * - elsewhere
     - 13
     - 1

Links to a clock 2 ps earlier need a cell about as often as links to one 2 ps
later (30% and 35%). The requirement is the derate on the unshared clock path
between two leaves, which no order within a bin removes; links within one
leaf (10,436) need none.

Power
-----

.. list-table:: Full load at 833 ps by kind of cell, mW (cells)
   :header-rows: 1

   * - Cells
     - 1.4
     - 1.5
   * - registers
     - 10.00
     - 9.89
   * - clock tree buffers
     - 3.85 (851)
     - 3.83 (851)
   * - clock gates
     - 0.70
     - 0.75
   * - logic
     - 7.17 (33,205)
     - 6.11 (34,093)
   * - repair buffers
     - 1.02 (1,082)
     - 1.05 (1,274)
   * - port buffers
     - 0.51
     - 0.53
   * - hold repair cells
     - 0.17 (1,741)
     - 0.21 (1,577)
   * - scan link buffers
     - 0.02
     - 0.02
   * - total
     - 23.45
     - 22.41

Handed-over constraints against sign-off
----------------------------------------

The eight handed-over SDC files of release 1.5, both speed grades in the
functional and the shift mode, were timed on the routed block and compared
endpoint by endpoint with sign-off's own constraints, as run record 020 did
for the functional files and run record 023 for the shift files. The block is
a trial build of commit cb6cbfc's flow whose ``final.def`` is byte for byte
the release build's (sha256 ``15abc6733eb21d6d3002...``); ``make views``
wrote the files beside it and reran no layout stage. The scripts and
constraints are those of release 1.5.

.. list-table:: Handed-over files
   :header-rows: 1

   * - File
     - sha256
   * - ``utiel_tsu_func_SS.sdc``
     - ``822f679d581532ea8d3e6b6e358427c240bfd1e40ffe30bb3641f5680de0c267``
   * - ``utiel_tsu_func_FF.sdc``
     - ``3c0fdad2fcc83568112b9c2ac9d26309b0b476d78fc68d7cdd97ef40041659c6``
   * - ``utiel_tsu_shift_SS.sdc``
     - ``7b93699586aea6f6ad713ee087f8151951e4c96bd9c571f1f6249a8b3fa8d303``
   * - ``utiel_tsu_shift_FF.sdc``
     - ``e9b84e2ddb8dadbbf2f9fd98b7396654a1e4494932a121ff6abcb479982b4a88``
   * - ``utiel_tsu_1100mhz_func_SS.sdc``
     - ``7bdb48ecc4dddbd0c10fbed12fe259f506e3c1dc536469b680856229ccf4aebc``
   * - ``utiel_tsu_1100mhz_func_FF.sdc``
     - ``6ad0debf7efffe606badc8e0f359b271a016e241b9a0b112aa02a91608a3a691``
   * - ``utiel_tsu_1100mhz_shift_SS.sdc``
     - ``d26d97060dd81faf672d3ba8f91d901dca4d49a9d77e4b8e975c42ab7a2c492c``
   * - ``utiel_tsu_1100mhz_shift_FF.sdc``
     - ``afc6407f6fec9b5d4175cb943bc8f4883fc0ecd1a5af0f3bae09313975ab3b62``

Sign-off timed the block for each grade with its timing checks alone, and its
per-endpoint slacks are the reference. OpenROAD then timed ``final.def`` with
each handed-over file and the SPEF of the same sign-off run, setup at SS and
hold at FF, and ``scripts/compare_slacks.sh`` joined the two tables by
endpoint:

.. code-block:: sh

   make views
   signoff run signoff/utiel_tsu.toml --only timing,clocks --out build/signoff-t4b
   signoff run signoff/utiel_tsu_1100mhz.toml --only timing --out build/signoff-cmp909 -j 4

   CLK_PERIOD_PS=833 SLACKS_MODE=func SLACKS_SIDE=max SLACKS_DEF=build/flow/k4/final.def \
     SLACKS_PARASITICS=build/signoff-t4b/parasitics/SS.spef SLACKS_LIMIT=100000 \
     SLACKS_SDC=build/flow/k4/views/utiel_tsu_func_SS.sdc SLACKS_OUT=build/compare/handed-833-func-setup.tsv \
     openroad -exit -no_splash -threads 2 scripts/hold_slacks.tcl
   scripts/compare_slacks.sh build/signoff-t4b/timing/func/SS/sta.tsv max build/compare/handed-833-func-setup.tsv \
     > build/compare/handed-833-func-setup.txt

The other seven runs change only the period, mode, side (``min`` with the FF
file and ``FF.spef`` for hold), file, sign-off folder (``build/signoff-cmp909``
at 909 ps) and output names. Both sign-off runs passed their eight
checks:

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.012827 hold_slack_ns=0.006377 timed_endpoints=48994 exceptions=22 ...
   SIGNOFF PARTIAL utiel_tsu (not signed off): 8 passed; not run: lock, design, bench, ...
   figures: period_ns=0.909 setup_slack_ns=0.088827 hold_slack_ns=0.006377 timed_endpoints=48994 exceptions=22 ...
   SIGNOFF PARTIAL utiel_tsu_1100mhz (not signed off): 8 passed; not run: lock, design, bench, ...

All eight comparisons ran. Every endpoint of sign-off's tables (24,497 at SS
setup and 24,081 at FF hold in each mode) was found in the handed-over timing,
none was extra, and no line was left unparsed.

Results
~~~~~~~

Differences are the handed-over slack less sign-off's, in ps, so a positive
difference is optimistic. Input ports are taken by the startpoint of an
endpoint's worst path in sign-off's table and output ports by the endpoint.
``rst_n`` and ``ring_rst_n`` carry only a maximum delay and are left out of the
input figures (0.00 and +0.01 ps). Where several ports share a figure to
0.01 ps, one of them is named.

.. list-table:: 1.2 GHz grade, 833 ps
   :header-rows: 1

   * - Figure
     - Functional, setup at SS
     - Functional, hold at FF
     - Shift, setup at SS
     - Shift, hold at FF
   * - endpoints found, missing, extra
     - 24,497, 0, 0
     - 24,081, 0, 0
     - 24,497, 0, 0
     - 24,081, 0, 0
   * - endpoints with another worst startpoint
     - 11
     - 17
     - 0
     - 17
   * - worst slack, sign-off
     - 12.83 (``u_setup.u_edge.g_constant[1].u_constant_hold.g_stage[0].value[10]``)
     - 6.38 (``u_setup.u_snap.shift_tag[27]``)
     - 684.06 (``u_core_link.offset_bias[27]``)
     - 6.38 (``u_setup.u_snap.shift_tag[27]``)
   * - worst slack, handed-over
     - 12.83 (same endpoint)
     - 4.08 (``u_counters.counts[81]`` SI, from ``scan_in[7]``)
     - 684.06 (same endpoint)
     - 4.08 (``u_counters.counts[81]`` SI, from ``scan_in[7]``)
   * - worst input port, sign-off / handed-over
     - 22.53 / 26.31 (``aout_ready``)
     - 7.03 / 4.08 (``scan_in[7]``)
     - 6037.28 / 6041.08 (``ring_in_hop[2]``)
     - 7.03 / 4.08 (``scan_in[7]``)
   * - worst output port, sign-off / handed-over
     - 172.31 / 168.54 (``scan_out[0]``)
     - 41.18 / 44.12 (``scan_out[13]``)
     - 6542.80 / 6539.01 (``ring_in_ready``)
     - 41.18 / 44.12 (``scan_out[13]``)
   * - difference, input ports
     - +0.26 (``attr_valid``) to +3.80 (``ring_in_hop[1]``)
     - -2.95 (``pos_valid``) to -1.60 (``ring_in_data[14]``)
     - +3.77 (``pos_valid``) to +3.80 (``ring_in_hop[1]``)
     - -2.95 (``pos_valid``) to -1.60 (``ring_in_data[14]``)
   * - difference, output ports
     - -3.80 (``ring_out_addr[2]``) to -3.77 (``scan_out[9]``)
     - +1.60 (``ring_out_addr[1]``) to +2.95 (``scan_out[6]``)
     - -3.80 (``ring_out_addr[2]``) to -3.77 (``scan_out[9]``)
     - +1.60 (``ring_out_addr[1]``) to +2.95 (``scan_out[6]``)
   * - difference, register endpoints
     - -0.01 to +0.01 (22,899 endpoints)
     - -2.84 to +0.01 (22,752 endpoints)
     - -0.01 to +0.01 (22,891 endpoints)
     - -2.84 to +0.01 (22,752 endpoints)

.. list-table:: 1.1 GHz grade, 909 ps
   :header-rows: 1

   * - Figure
     - Functional, setup at SS
     - Functional, hold at FF
     - Shift, setup at SS
     - Shift, hold at FF
   * - endpoints found, missing, extra
     - 24,497, 0, 0
     - 24,081, 0, 0
     - 24,497, 0, 0
     - 24,081, 0, 0
   * - endpoints with another worst startpoint
     - 11
     - 17
     - 0
     - 17
   * - worst slack, sign-off
     - 88.83 (``u_setup.u_edge.g_constant[1].u_constant_hold.g_stage[0].value[10]``)
     - 6.38 (``u_setup.u_snap.shift_tag[27]``)
     - 760.06 (``u_core_link.offset_bias[27]``)
     - 6.38 (``u_setup.u_snap.shift_tag[27]``)
   * - worst slack, handed-over
     - 88.83 (same endpoint)
     - 4.08 (``u_counters.counts[81]`` SI, from ``scan_in[7]``)
     - 760.06 (same endpoint)
     - 4.08 (``u_counters.counts[81]`` SI, from ``scan_in[7]``)
   * - worst input port, sign-off / handed-over
     - 98.53 / 102.31 (``aout_ready``)
     - 7.03 / 4.08 (``scan_in[7]``)
     - 6037.28 / 6041.08 (``ring_in_hop[2]``)
     - 7.03 / 4.08 (``scan_in[7]``)
   * - worst output port, sign-off / handed-over
     - 210.31 / 206.54 (``scan_out[0]``)
     - 41.18 / 44.12 (``scan_out[13]``)
     - 6542.80 / 6539.01 (``ring_in_ready``)
     - 41.18 / 44.12 (``scan_out[13]``)
   * - difference, input ports
     - +0.26 (``attr_valid``) to +3.80 (``ring_in_hop[1]``)
     - -2.95 (``pos_valid``) to -1.60 (``ring_in_data[14]``)
     - +3.77 (``pos_valid``) to +3.80 (``ring_in_hop[1]``)
     - -2.95 (``pos_valid``) to -1.60 (``ring_in_data[14]``)
   * - difference, output ports
     - -3.80 (``ring_out_addr[2]``) to -3.77 (``scan_out[9]``)
     - +1.60 (``ring_out_addr[1]``) to +2.95 (``scan_out[6]``)
     - -3.80 (``ring_out_addr[2]``) to -3.77 (``scan_out[9]``)
     - +1.60 (``ring_out_addr[1]``) to +2.95 (``scan_out[6]``)
   * - difference, register endpoints
     - -0.01 to +0.01 (22,899 endpoints)
     - -2.84 to +0.01 (22,752 endpoints)
     - -0.01 to +0.01 (22,891 endpoints)
     - -2.84 to +0.01 (22,752 endpoints)

The differences are the same at both grades and in both modes. The hold
tables of the two grades are identical, as they should be on one build. The
endpoints of the largest differences, from the joined tables in
``build/compare/``:

.. list-table:: Largest differences and their endpoints (both grades)
   :header-rows: 1

   * - Class and side
     - Highest difference (most optimistic)
     - Lowest difference (most pessimistic)
   * - input ports, setup
     - +3.80, ``ring_in_hop[1]`` into ``u_ring.u_regs.u_committed_gate.u_icg`` ENA
     - +0.26, ``attr_valid`` into ``u_admit.free_slots[8]``
   * - output ports, setup
     - -3.77, ``scan_out[9]``
     - -3.80, ``ring_out_addr[2]``
   * - registers, setup
     - +0.01, for example ``u_setup.u_snap.whole[3]``
     - -0.01, for example ``u_admit.free_slots[16]`` SI
   * - input ports, hold
     - -1.60, ``ring_in_data[14]`` into ``u_ring.u_regs.g_staging[5].value[132]``
     - -2.95, ``pos_valid`` into ``u_admit.bind_for_groups``
   * - output ports, hold
     - +2.95, ``scan_out[6]``
     - +1.60, ``ring_out_addr[1]``
   * - registers, hold
     - +0.01, for example ``u_setup.u_snap.whole[41]``
     - -2.84, ``u_attr_buffer.group_done[31]``, from ``attr_valid`` under the file

What the differences mean
~~~~~~~~~~~~~~~~~~~~~~~~~

At every register endpoint whose worst path keeps its startpoint, the two sets
agree to 0.01 ps in both modes and on both sides, so the clocks, derates,
case analysis and exceptions of the handed-over files match sign-off's. Each
file also has the same number of each command as sign-off's effective
constraints of its mode, the mode's period in ``create_clock`` (the grade's
period in the functional files, 10 ns in the shift files) and its grade's
period in all five ``set_max_delay`` bounds.

At the ports the difference is constant within one clock wherever the worst
path keeps its startpoint. Inputs on ``clk``
gain 3.77 to 3.79 ps at setup and lose 2.94 to 2.95 ps at hold, and inputs on
``ring_clk`` gain 3.79 to 3.80 ps and lose 1.60 to 1.61 ps. The outputs move
by the same amounts the other way. A parent that times the macro with these
files therefore sees input setup and output hold up to 3.80 ps and 2.95 ps
better than sign-off does, and output setup and input hold up to 3.80 ps and
2.95 ps worse. Every port keeps positive slack under both sets. The smallest
port slacks on the optimistic side are 22.53 ps of input setup at 833 ps
(``aout_ready``) and 41.18 ps of output hold (``scan_out[13]``). The optimistic
error is larger than release 1.2's 2.54 ps at setup and 1.01 ps at hold (run
record 022).

The endpoints with another worst startpoint follow from the same shift. At
setup, 11 endpoints whose worst path in sign-off's table starts at
``aout_ready``, ``attr_valid`` or ``pos_valid`` take a register path under the
files, because the port path gained 3.8 ps, and their difference is +0.26 to
+3.28 ps. At hold, 17 register endpoints take a path from a port under the
files (``attr_valid``, ``attr_last``, ``aout_ready``, ``pos_valid``,
``res_ready``, ``ring_in_addr[1]``) and read -2.84 to -0.02 ps. The -2.84 ps in
the register row is thus a port effect and not a register one. The worst hold
under the files, 4.08 ps at the SI pin of ``u_counters.counts[81]`` from
``scan_in[7]``, is on the safe side of sign-off's 7.03 ps there, and sign-off's
own worst hold (6.38 ps) is unchanged.

Cause
~~~~~

The views step reads the flow's ``final.spef``, picks the register nearest the
mean clock arrival, and moves every port delay to count from the clock port by
that register's late arrival for a maximum delay and its early one for a
minimum delay. Sign-off extracts its own SPEF and picks its register on it.
The files' arrivals are read back from their delays (for example 663.5 ps less
the 365 ps attribute budget). The other figures were timed in OpenROAD on
``final.def`` with sign-off's effective constraints. Reading the functional
constraints after the flow's SPEF picked the registers named in the first
column, whose arrivals there lie within 0.25 ps of the files' figures.

.. list-table:: Reference arrivals, late / early (ps)
   :header-rows: 1

   * - Clock and corner
     - Handed-over files
     - Sign-off's register, sign-off's SPEF
     - The files' register, sign-off's SPEF
   * - ``clk``, SS
     - 298.5 / 254.7 (``u_attr_buffer.u_survivors.entries[54]``)
     - 302.27 / 259.30 (``u_setup.u_frame_hold.g_stage[0].value[17]``)
     - 302.41 / 258.26
   * - ``ring_clk``, SS
     - 169.0 / 144.7 (``u_ring.u_regs.snapshot[186]``)
     - 172.79 / 146.30 (``u_ring.u_regs.g_staging[1].value[37]``)
     - 171.89 / 147.33
   * - ``clk``, FF
     - 176.2 / 150.5 (``u_result_queue.u_port.out_data[198]``)
     - 179.39 / 153.45 (``u_result_queue.u_port.skid_data[176]``)
     - 179.86 / 153.45
   * - ``ring_clk``, FF
     - 97.5 / 83.5 (``u_ring.u_regs.committed[138]``)
     - 98.58 / 85.11 (``u_ring.u_regs.snapshot[223]``)
     - 98.71 / 84.58

Input setup differs by the two late arrivals at SS (302.27 - 298.5 = 3.77 on
``clk`` and 172.79 - 169.0 = 3.79 on ``ring_clk``) and hold by the two early
arrivals at FF (153.45 - 150.5 = 2.95 and 85.11 - 83.5 = 1.61). Most of it is
the extraction. On sign-off's SPEF the files' own ``clk`` registers come
within 0.14 ps of sign-off's register in late arrival at SS and equal it in
early arrival at FF, and the ``ring_clk`` registers within 0.90 ps and 0.53 ps.
The flow's extraction puts the whole tree a few ps earlier than sign-off's
does. The mean ``clk`` arrival is 276.6 ps at SS and 163.3 ps at FF in the
files' headers, against 280.8 ps and 166.4 ps in sign-off's figures. The
choice of register adds at most 0.9 ps, on ``ring_clk`` at SS. Read after
sign-off's SPEF, the functional constraints pick sign-off's four registers, so
the views step would be expected to match sign-off at the ports if it read that
extraction. This was not tried, and ``flow/views.tcl`` was not changed.

The first line of each shift file gives ``clk at 10000.000000 ps in the
functional mode``, since the views step prints the period of the mode that it
read. The constraints below that line are those of the shift mode, as the
command counts and periods above show.

Not compared
~~~~~~~~~~~~

Hold at SS, setup at FF and the typical corner were not compared. The files
were timed on the DEF with sign-off's SPEF, not on the netlist alone as a
parent would time them. The register that the views step used was found again
on ``final.def`` by reading the constraints after the flow's SPEF, not read
from the views session, which names none. The Liberty models and the LEF were
not compared. The error paths of ``scripts/hold_slacks.tcl`` and
``scripts/compare_slacks.sh`` were not tried again in this run (run record 020
tried them).

Sign-off and release
--------------------

``make signoff`` ran from a clean checkout at commit d908ba8 in 51 minutes.
It rebuilt the block, the views and the chain table, ran both configurations
with ``--record`` and then every own check, and none failed:

.. code-block:: text

   SIGNOFF PASS utiel_tsu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=7930.6 wire_length_um=2.8635e+05 power_mw=82.805 period_ns=0.833 setup_slack_ns=0.012827 hold_slack_ns=0.006377 ...
   SIGNOFF PASS utiel_tsu_1100mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... power_mw=76.955 period_ns=0.909 setup_slack_ns=0.088827 hold_slack_ns=0.006377 ...
   clocks  port_skew/func/SS/clk  0.0099117 ns (at most 0.04165), u_attr_buffer.out_beat[0]$_DFFE_PP_/CLK at 0.2907, mean 0.2808
   clocks  port_skew/func/FF/clk  0.0086819 ns (at most 0.04165), u_attr_buffer.out_beat[0]$_DFFE_PP_/CLK at 0.1751, mean 0.1664
   ir      drop/VDD  2.4691 % (at most 3), 17.3 mV at u_result_queue.u_sram_q2.u_macro
   ir      drop/VSS  1.411 % (at most 3), 9.88 mV at u_result_queue.u_sram_q1.u_macro
   FLOORPLAN CHECK PASS
   PASS utilization  53.23% of the fixed core at the start, 200 spare cells of 15.75 um2 included
   XCHECK PASS: no unknown control output after reset in 599 core and 108 ring cycles
   scan_shift: PASS on build/flow/k4/final.v, 11648 flops in 16 chains
   vt: PASS, SLVT 4.6% of 51513 cells (limit 28%)
   VIEWS PASS  (at 833 and at 909 ps)

``make release`` on that build took 29 minutes, and both configurations passed
the release bars, which allow nothing open:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS utiel_tsu: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS utiel_tsu_1100mhz: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``) on a clean clone of d908ba8 with an empty ``HOME`` passed
all nine steps in 5 minutes 58 seconds. Commit 3bed122 changes a comment of
the flow's settings after d908ba8; the block rebuilt from it gives the same
``final.def`` and ``final.v``, byte for byte.

Worst paths (``scripts/worst_paths.sh`` on the 833 ps run):

.. code-block:: text

   setup, func, SS
   12.8  u_setup.u_edge            u_facing_hold.g_stage[0].value[132]  g_constant[1].u_constant_hold.g_stage[0].value[10]
   13.5  u_setup.u_depth           g_fadd[1].u_fp_add.a_operand[28]  g_fadd[1].u_fp_add.magnitude[22]
   22.5  u_attr_buffer.u_survivors aout_ready  u_attr_buffer.u_survivors.empty$_DFFE_PP_/D
   hold, func, FF
   6.4   u_setup.u_snap            u_ingress.beat_data[123]  u_setup.u_snap.shift_tag[27]
   6.6   u_setup.u_snap            u_ingress.beat_data[121]  u_setup.u_snap.shift_tag[25]

Sign-off's ``power_mw`` fell by 0.90 mW at 833 ps (83.705 to 82.805 mW) and
by 0.83 mW at 909 ps (77.79 to 76.955 mW), against 1.04 and 0.95 mW of full
load in ``make power``; its whole-workload average weighs the clock and
registers more, which changed little. The row that release 1.4 kept in
``tb/pending`` for this goal was taken out before the run, and the file is
empty.

Targets
-------

.. list-table:: Release 1.5 against release 1.4, ``make signoff`` at d908ba8
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - full load, 833 / 909 ps
     - 23.45 / 21.50 mW (19.53 / 19.55 pJ)
     - 22.41 / 20.55 mW (18.66 / 18.68 pJ)
   * - quarter load, share 833 / 909 ps
     - 35.5% / 35.5%
     - 36.2% (8.12 mW) / 36.3% (7.46 mW)
   * - idle, share 833 / 909 ps
     - 13.6% / 13.6%
     - 14.6% (3.26 mW) / 14.6% (3.00 mW)
   * - clock power, full / quarter / idle at 833 ps
     - 4.55 / 2.62 / 1.96 mW
     - 4.59 / 2.70 / 2.05 mW
   * - sign-off ``power_mw``, 833 / 909 ps
     - 83.705 / 77.79 mW
     - 82.805 / 76.955 mW (goals 83.5 / 77.6)
   * - setup at SS, 833 / 909 ps
     - +9.4 / +85.4 ps
     - +12.8 / +88.8 ps
   * - hold at FF
     - +6.8 ps
     - +6.4 ps
   * - port skew at SS / FF
     - 38.6 / 22.2 ps
     - 9.9 / 8.7 ps
   * - mean insertion of ``clk`` at SS / FF
     - 243.9 / 140.2 ps
     - 280.8 / 166.4 ps
   * - ``clk`` tree buffers (leaves)
     - 750 (714)
     - 733 (699), and 4 copies for the SRAM buffers
   * - hold repair cells
     - 1,741: flop D 1,380, scan inputs 360, clock gate enable 1
     - 1,577: flop D 1,088, scan inputs 429, SRAM data 56, clock gate
       enable 4
   * - repair buffers (class of the power report)
     - 1,082
     - 1,274
   * - cells, routed (spare cells included)
     - 50,562
     - 51,513
   * - cell area
     - 8,108.9 um2
     - 7,930.6 um2
   * - SLVT share
     - 3.4%
     - 4.6%
   * - static drop, 833 / 909 ps
     - 2.47 / 2.29% VDD, 1.41 / 1.31% VSS
     - the same
   * - start, with the spare cells
     - 53.23%
     - 53.23%

Every target of the release is met: ``power_mw`` at most 83.5 and 77.6 mW,
full load at most 23.4 and 21.45 mW, idle at most 15% and quarter at most
40% at both periods, setup at least +5 ps at SS at 833 ps, hold at least
+6 ps at FF, at most 1,901 hold repair cells, port skew at most 25 ps at SS
and FF, the start in its band, SLVT at most 28%, the static drop at most 3%
per rail, and coverage (590 of 590 lines, 276 of 276 branches) and mutants
(29 of 30 with one more proved equivalent, 20 of 20 in control) at the locked
thresholds, with the bench's twelve runs passing at both periods.

Failed or unchecked
-------------------

* Idle rose to 14.6% of full load at both periods, against 15% allowed, since
  full load fell by 1.0 mW and idle (clock tree, gates, registers) did not.
  A later change that adds clock power has about 0.1 mW of idle headroom at
  833 ps.
* The flow reads setup at SS 11 ps worse than sign-off on this build (1.9
  against 12.8 ps), against 4 to 5 ps before, so the ECO round's power
  recovery stopped short of what sign-off would allow. It was left as it is.
* The handed-over SDC files are up to 3.80 ps optimistic at input setup and
  2.95 ps at output hold, more than release 1.2's, because the views step
  reads the flow's extraction. Reading sign-off's was not tried.
* The shift-mode SDC files print the functional period in their first line,
  a slip of the views step's header that leaves the constraints right.
* Scan inputs carry 429 repair cells (360 in release 1.4). Their cause, the
  derate between leaves, is traced above; no order was found that removes
  them without longer links.
* The tap copies were judged on the tree stage's estimate and the stop, but
  the stop counts the builder's buffers alone and not the copies.
* Carried from release 1.4: the attribute SRAM mutant survivor, the flow's
  output hold pessimism, the untraced choice between shallow and deep trees
  inside the builder, and ``flow/change/`` not yet run on a change.
