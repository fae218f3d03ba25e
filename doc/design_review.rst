=====================
Design review record
=====================

The plan of Utiel-TSU was reviewed against the requirements before design
work started, by reviewers who had no part in writing it. Each finding was
shown with a concrete failing case and the plan was fixed. A second set of
cases was raised against the plan later and is listed under its own heading.
The test or run column names the testbench run (``test=NAME``) or the flow
run that covers the finding.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Launch waited for the whole attribute group. A source that sends all
       three vertices before the group deadlocks, and with beats and groups
       aligned per vertex at K = 3 the registered ``pos_ready`` halves the
       throughput.
     - serious
     - Launch never waits for attributes. A triangle and its group share a
       slot taken by whichever comes first and passed through an in-order
       binding queue. A culled triangle's slot is freed at the decision if
       its group is complete, else at the group's last beat.
     - ``test=streams`` (positions first, attributes first, aligned, groups
       lagging 1 to 41, each with a watchdog and cycles per triangle equal to
       K), also run at every K by ``make bench-k``
   * - 2
     - Choosing K by cell count alone can break the quarter-load limit:
       quarter load is i + (K/16)(1 - i) of full load, so K = 6 needs an idle
       share of 4% or less.
     - serious
     - The power targets bound K to 3 or 4, or 5 with a measured idle share
       of 12.7% or less.
     - power at full, quarter and idle load on the trial netlist of each
       candidate K, recorded in the specification (Choice of K)
   * - 3
     - A guard-band test on the input passes x = -4095.998 and +4095.998,
       which round to -2^20 and +2^20, so B = 2^21 wraps in 22 bits.
     - serious
     - The band test is made on the snapped value, in [-2^20, 2^20 - 1].
     - ``test=edges`` with the ``band`` vectors (all four sides, just inside
       and outside after rounding)
   * - 4
     - Gating the clock of the valid bits lets a stage capture one triangle K
       times, and in four-state simulation a gated valid never sees its reset.
     - serious
     - Valid bits and all control registers stay on the ungated clock; only
       data registers are gated.
     - the four-state reset simulation (``make xcheck``), and the count of
       results against triangles accepted less dropped and culled in
       ``test=stalls``
   * - 5
     - Enabling a port register from the previous stage's valid overwrites a
       stalled result beat 0 with beat 1. West port enables arrive late.
     - serious
     - Port and skid registers load on their handshake, through clock gates
       placed beside their registers.
     - ``test=stalls`` (random stalls on both east ports, also between the two
       result beats); gating slack of these gates at SS in sign-off timing;
       the idle power run
   * - 6
     - The ring had no ready signal: a request that passes during a ring
       reset is lost and the master waits for ever.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` with a one-flit skid register
       in the node; ``ring_in_ready`` is low during reset.
     - ``test=ring_reset`` (reset at its minimum length while requests of hop
       0 and above stream, one request in the first cycle after the reset)
   * - 7
     - A configuration update of several registers reaches triangles half
       applied, since each ring write started its own transfer.
     - serious
     - Writes go to a staging copy and a commit starts one transfer of the
       whole copy.
     - ``test=config`` (back-to-back scale, bias and clamp writes and a commit
       while triangles stream; each result all-old or all-new)
   * - 8
     - After a core reset alone the core cannot ask for its configuration.
     - minor
     - Each reset is synchronized into the other domain; the ring resends the
       committed configuration when the core's reset ends.
     - ``test=core_reset`` (a triangle in the first launch slot after the
       reset uses the committed configuration)
   * - 9
     - A group without ``attr_last`` spills a fourth beat into another slot.
     - minor
     - A group ends at its third beat and is counted as a protocol error.
     - ``test=streams`` (a four-beat group)
   * - 10
     - A snapshot taken before a counter clear can arrive after it, so a read
       after a clear returns the old count.
     - minor
     - The ring requests snapshots itself and takes one as fresh only if its
       request was raised after the clear ended; reads wait for a fresh one.
     - ``test=ring`` (a clear and a read in consecutive ring cycles) and
       ``test=ring_reset`` (a read in the first ring cycle after the reset)
   * - 11
     - Two result beats cannot carry three tags with every other field.
     - minor
     - The result carries the tag of vertex 0 only.
     - every run checks every field of every result against the model

Second review
=============

These cases were raised by reading the plan. Each was checked against the
design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - 12
     - A commit that waits behind a transfer picks up later staging writes,
       so the core gets settings that were never committed.
     - serious
     - A commit copies staging into a committed copy at once; the waiting
       transfer sends that copy.
     - ``test=config`` (a staging write after the commit must not reach the
       core)
   * - 13
     - A surviving triangle with negative area leaves with inverted edge
       functions and a top-left rule that moves edges outward.
     - serious
     - Edge coefficients of a surviving negative-area triangle are negated
       before the top-left rule; the depth plane keeps the original signs.
     - ``test=edges`` with the ``backface`` vectors; the hand-worked mirrored
       triangle in the model's checks
   * - 14
     - After a core reset in mid-triangle the sources resume mid-triangle and
       vertices and groups stay misaligned for good.
     - minor
     - The interface states that a core reset restarts both west sources and
       the rasterizer at a triangle boundary.
     - ``test=core_reset`` (streams restarted at a boundary)
   * - 15
     - A one-bit clear sequence fails after a reset of one side or two quick
       clears.
     - serious
     - Replaced by ring-requested snapshots that count as fresh only when
       requested after the last clear and the last reset of either side.
     - ``test=ring`` (two quick clears, a read right after a clear),
       ``test=core_reset`` and ``test=ring_reset``
   * - 16
     - A ring reset loses flits that the node has already accepted.
     - minor
     - Accepted as behaviour: the interface states that a ring reset discards
       held flits and that the master drains the ring or times out.
     - ``test=ring_reset`` (no flit duplicated, every later request answered)
   * - 17
     - A ring reset clears the holding register while the core may be loading
       it, so the core takes mixed or metastable settings.
     - serious
     - The holding register has no reset and is loaded only when a new request
       is raised.
     - ``test=ring_reset`` swept over each cycle of a transfer

Release 1.2 review
==================

The plan for the 1.2 GHz speed grade was reviewed in one round against the
requirements and the documents and run records of release 1.1, with figures
recomputed from them and no flow run. The numbers are those of that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - The 1.1 GHz bin runs the 1.2 GHz netlist, but its power is never
       measured, and it is the worse bin for the idle share. A rise of 0.22
       mW that does not scale with the clock gives 14.92% at 833 ps and
       15.02% at 909 ps.
     - serious
     - The block is signed off at both periods, the second as a
       configuration of its own on the same build. Idle and quarter shares
       are held at both, and both power tables and both SDC sets are handed
       off.
     - ``make power`` at 833 and 909 ps on the routed netlist, and sign-off
       of ``utiel_tsu_1100mhz`` on the same build (run records 017 and 022)
   * - 13
     - Extra bench runs at 909 ps would exceed the bench's limit of twelve
       runs, and the testbench is locked.
     - serious
     - No runs are added. Sign-off gives every run the period of its
       configuration's design file.
     - ``design`` and ``bench`` checks of both configurations (run record 022)
   * - 14
     - The budget named one failing unit, but release 1.1's sign-off slack
       moved to 833 ps fails four (depth -50, edge -45, counters -20,
       ``res_ready`` -15 ps) and leaves ``pos_valid`` at +1 ps. Three are
       ungated control, where added cells cost idle power.
     - serious
     - The budget lists all five from sign-off slack, control fixes are
       charged to the idle budget, and the counter snapshot keeps its
       single-edge rule.
     - worst endpoint per unit and the five paths at placement and in
       sign-off at 833 ps (run record 017), ``test=ring`` in both
       configurations
   * - 15
     - The area goal of +10% is not the binding limit. The floorplan check
       holds the start within one point of 53%, about 2% of synthesis growth,
       so a netlist 3% larger passes the goal and fails the check.
     - serious
     - Starting utilization within the band is a target of its own, and the
       cell area bound of 8,825 um2 applies after repair.
     - floorplan check on the first synthesis at 833 ps, 53.85% (run record
       017)
   * - 16
     - The power scripts read the period from the testbench's make include
       (909 ps) while the power analysis takes the clock from the 833 ps
       constraints, so every net but the clock reads about 9% low.
     - serious
     - Each bin's activity is simulated at that bin's period, passed
       explicitly, and the analysis compares the activity's clock period with
       the constraints' and names both.
     - ``make power`` at both periods, and one run with the periods apart,
       which stopped (run record 017)
   * - 17
     - The static drop rises from 2.29% to about 2.5% at 833 ps, while the
       1.1 integration notes left the chip 2.3%.
     - minor
     - The block's limit stays 3%. The notes give the drop of each bin and
       the share left to the chip.
     - sign-off ``ir`` in both configurations (run record 022)
   * - 18
     - The counter snapshot's age bound of four ring cycles less one core
       cycle, stated in ns, moves with the period, and a 909 ps part misses
       the 833 ps figure by 76 ps.
     - minor
     - The interface document gives the bound of the 909 ps grade, which
       holds in both.
     - ``test=ring`` in both configurations, which takes the bound from the
       run's period
   * - 19
     - At 833 ps the ring period is 6.0024 core periods, so the ring and
       configuration sweeps, built for a ratio of 5.5, cover fewer frame
       positions and drift 2 ps per ring cycle.
     - minor
     - The 909 ps configuration keeps the coverage of the 5.5 ratio. A run
       that fails at 833 ps stays as a listed miss with its cause.
     - ``bench`` in both configurations; all twelve runs passed at 833 ps
       (run records 017 and 022)

Release 1.3 review
==================

The plan of functional ECO 1 (front-face select, release 1.3) was reviewed
in one round against the requirements, the plan and release 1.2's documents,
RTL, constraints, flow scripts, testbench and case files, and the sign-off
command's help on its frozen, equivalence and lock checks. No flow or check
was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - The plan added a result hold register for bit 234 and rewired a tied
       SRAM pin. Synthesis keeps constant registers, so
       ``u_setup.u_result_hold.g_stage[0].value[234]`` already exists as a
       scan flop with a tie cell of its own on D, and the queue SRAM's pin of
       bit 234 is driven through the write mux from that flop. A script that
       creates the register under its synthesized name collides with it, and
       one that looks for a tie on the SRAM pin finds a mux.
     - serious
     - Four new registers (staging, committed, holding, loaded). The result
       hold flop's D moves from its tie to the new xor, the tie cell is
       removed, and the SRAM pin and its net stay. The ECO stage queries the
       1.2 database for every object it touches and stops if one is missing.
     - sign-off ``equiv`` and ``frozen`` on the ECO layout, hold at FF through
       the new cell on the result hold flop's D (run record 023)
   * - 21
     - Bit 2 would never be exercised. Every bench run loads a fixed
       configuration and the vectors that the model made for it, and no case
       has bit 2 set. Mutants on the xor or on the loaded bit would survive.
     - serious
     - The patched model writes new cases in the copy (back-face and
       front-cull with bit 2 set, a configuration-change pair that differs
       only in bit 2, a reset pair from bit 2 at 1 back to reset), which the
       existing runs load beside their own. No run is added.
     - the patched bench's edge, configuration and reset runs at both
       periods, which fail on release 1.2's RTL; the mutant draw on the
       patched RTL put no mutant in the ECO's logic, so that part stays
       open (run record 023)
   * - 22
     - "With bit 2 at 0 the block behaves exactly as release 1.2" is false.
       Bits 255:234 were zero, and bit 234 now copies bit 232, so every
       surviving back-facing triangle differs at bit 234 and the released
       bench fails on it.
     - minor
     - The specification says that bit 234 equals bit 232 while bit 2 is 0
       and that every other field is unchanged. The 1.3 configurations run
       the patched bench.
     - the patched bench's edge run, back-facing triangles with bit 2 at 0
       (run record 023)
   * - 23
     - Stitching the loaded bit into the nearest chain makes one ``clk``
       chain 723 flops long against 721, which the floorplan check's spread
       of one fails, and the scan shift simulation refuses a chain list whose
       flop count differs from the netlist's.
     - minor
     - The loaded bit joins one of the four ``clk`` chains of 721 flops and
       the ring registers join chain 15. The ECO writes its own chain table.
     - floorplan and scan check and scan shift simulation on the ECO's DEF
       and netlist (run record 023)
   * - 24
     - The frozen check reads a DEF, and release 1.2's routed DEF has fill in
       every row, so new cells can stand only where fill stood. Removed fill
       would fail the placement keep and the bound of ten removed cells, and
       the frozen table has one reason, not one per exception.
     - minor
     - The start is 1.2's ``final.def`` and the ECO's input its finished
       database. Fill is lifted only under new cells and the rest of it is put
       back by name. The bounds count logic cells, with fill counted apart,
       and one reason covers every exception.
     - a trial ``frozen`` run on the first ECO layout and the ECO's cell
       counts (run record 023)

Release 1.4 review
==================

The plan of the second base spin (energy recovery, release 1.4) was reviewed
in one round against the requirements, the plan, the run records of releases
1.1 to 1.3, the constraints, the locked limits, the floorplan check and the
sign-off command's help. No flow or check was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 25
     - The targets were looser than the budget they served: 23.6 mW at
       833 ps is 19.66 pJ per cycle, but the plan asked for release 1.1's
       19.52 pJ, and a 909 ps target of 21.7 mW and a ``power_mw`` goal of
       0.8 mW less did not match. A block at 23.55 mW met every target and
       broke the budget.
     - serious
     - The budget is 19.7 pJ per cycle, 1% above release 1.1. Targets 23.6 mW
       at 833 ps and 21.6 mW at 909 ps, and ``power_mw`` goals of 83.7 and
       77.8 mW, release 1.3's figures less the same reductions.
     - ``make power`` at both periods on the routed block and sign-off's
       goals in both configurations (run record 024)
   * - 26
     - A clock gate on an ungated control register group undoes the rule
       that control registers stay ungated so that their synchronous resets
       act. A gate whose enable omits the reset keeps stale counts through a
       core reset, which equivalence with the changed RTL's own netlist
       cannot see. The gain is about 0.01 mW of idle.
     - serious
     - No RTL change for power. The RTL is the folded RTL of commit 864c9b6,
       frozen.
     - sign-off's ``rtl`` and ``equiv`` checks against the folded RTL, the
       bench's reset runs, the four-state reset check (run record 024)
   * - 27
     - Spare cells would push the start out of the floorplan check's band:
       53.85% of 18,015.4 um2 leaves about 27 um2, and 0.5% of the cells with
       a scan flop in each cluster is about 29 um2.
     - serious
     - Twenty clusters of gates only, 15.75 um2, counted in the start.
     - the floorplan check on the placed layout with spares, in CI and in
       ``make signoff`` (53.83% on the first trial, run record 024)
   * - 28
     - Changing the lock stops releases 1.2 and 1.3 from signing off at their
       own commits: bench and case files differ or are new, and the ECO
       configurations include limits that are no longer locked.
     - serious
     - Their lock is kept and put back for any later job on those releases,
       and the README says that sign-off's lock check fails at their commits.
     - the README's releases table
   * - 29
     - Locking the folded bench byte for byte would lock its empty open-items
       list, so a missed goal could not be listed and CI's lock check would
       fail.
     - minor
     - The locked list keeps its one row ``*``; the bench's code and the
       cases are locked, the bench's README is not.
     - sign-off's ``lock`` check in CI
   * - 30
     - Spare scan flops fail the chain check, which wants every scan flop on
       a chain, and a don't-touch flop stops the tree builder.
     - minor
     - No spare flops. A change that needs a register is a base-layer ECO.
     - the floorplan and scan check (run record 024)
   * - 31
     - The tree alone can give back at most about 0.47 mW at 833 ps of the
       0.85 mW needed, and a slower leaf slew raised idle by 0.22 mW in
       release 1.2's trial, against 0.16 mW of idle headroom at 909 ps.
     - minor
     - Sizing and hold cells are named for the rest, each estimated before
       routing, and a slower leaf slew is ruled out.
     - the tree stage's estimates and the trial builds' power by kind of
       cell (run record 024)
   * - 32
     - The input hold cells rose from 598 to 807 while the port registers'
       spread fell from 19.0 to 18.0 ps, so the spread is not their cause.
     - minor
     - The cause is traced from the paths.
     - the input hold checks at FF of releases 1.1, 1.2 and 1.4 (run record
       024)
   * - 33
     - The far end of the channel between A1 and A2 is about 28 um from any
       other row, beyond the spare cells' reach if clusters keep out of
       channels.
     - minor
     - The channel gets a cluster in its own rows.
     - ``spare_17`` in the channel (integration notes, Spare cells)

Release 1.5 review
==================

The plan of the third base spin (energy margin at both grades, release 1.5)
was reviewed in one round against the requirements, the plan, the run records
of releases 1.1 to 1.4, the flow's settings, tree, repair and ECO scripts, the
constraints, the sign-off configurations and locked limits, the floorplan
check, the power scripts, the integration notes, the sign-off command's help
on timing, closing and limits, and the library's Liberty and LEF views of the
fractional-drive cells. No flow or check was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 34
     - Aligning the port registers with the reference register recovers
       about 3 of the 16.8 ps of input hold requirement at FF, since the rest
       is the 5% derates on about 136 ps of unshared clock path. Reaching
       release 1.1's 9.4 ps needs the port registers 7 ps earlier at FF and
       12 ps at SS, which takes the worst path (``aout_ready`` into
       ``u_attr_buffer.tokens``, +9.4 ps) to about -3 ps.
     - serious
     - Input hold cells are no lever of the release. No port register moves
       earlier unless its own setup slack at SS covers the move and 5 ps.
     - sign-off's setup at SS at 833 ps and the hold cells by class (run
       record 025)
   * - 35
     - Fractional-drive cells in synthesis take the start out of its band:
       53.23% of 18,015.4 um2 leaves 221 um2 to the floor, and 3,800 to 7,600
       swaps from x1 would use it up.
     - serious
     - Synthesis keeps its list, and the layout stages may use the cells
       from global placement on, after the start is measured.
     - the floorplan check on the placed layout, in CI and in ``make
       signoff`` (run record 025)
   * - 36
     - Lifting ``*xp*`` frees the delay cells HB1xp67 to HB4xp67 everywhere,
       while the hold cell count and the power classes count every ``HB``
       cell as hold repair. ``*x1p*`` bars only NAND2x1p5 and NOR2x1p5, which
       are larger than x1.
     - serious
     - The fractional-drive logic families are freed by name, the delay
       cells stay with hold repair, and x1p5 stays barred.
     - the hold cells by class and the power classes of the release build
       (run record 025)
   * - 37
     - The 25 ps target was set on the port registers' spread among
       themselves, while sign-off's port skew is the farthest port register's
       distance from the mean of all registers (``group_done[14]`` 38.6 ps
       late).
     - minor
     - The target is sign-off's figure, at most 25 ps at SS and FF.
     - sign-off's clocks check in both configurations (run record 025)
   * - 38
     - The tree plan was both kept and changed, and the 1,000-buffer stop
       catches only deep trees: capped-leaf trees of 833 and 875 buffers
       passed it and raised the tree stage's clock estimate from 5.35 to 5.40
       and 6.04 mW.
     - minor
     - The change to the late port registers' branches is stated and judged
       on the tree stage's clock estimate as well as the stop.
     - the tree stage's report of each trial (run record 025)
   * - 39
     - DFFLQ is a negative-edge flop, not a negative-level one, and the flop
       D hold cells moved between 495 and 833 on two placements with the same
       settings, so a cap at 1,741 would judge noise.
     - minor
     - The wording is fixed, the cap stays at release 1.2's 1,901, and the
       classes are reported against release 1.4's.
     - the hold cells by class (run record 025)

Release 1.6 review
==================

The plan of the metal-only ECO 2 (culling off at reset and the metal
revision, release 1.6) was reviewed in one round against the requirements,
the plan, the earlier findings, the RTL of the ring's registers, node and core
link, the ECO stages and the spare cell script, the flow's settings, the
Makefile, the bench's ring runs, the model's hand-worked checks, the interface
and integration notes, run records 023 and 025, the sign-off configurations
and the sign-off command's help on logic, block, function and layout. No build
existed, so no netlist was read and no flow or check was run for the review.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 40
     - The ECO stages as written break three metal-only rules: the place
       stage lifts every fill cell, the repair round may resize the used
       spares (listed with the change's cells and no longer don't-touch) and
       insert buffers, and ``use_spare`` takes a spare's inputs off its tie
       net without marking the net for routing, so the net's old wires stay on
       the reconnected pins.
     - serious
     - Each is changed for a metal-only change (``CHANGE_KIND=metal``), and
       the stages still serve a change that adds cells.
     - sign-off's ``frozen`` (base layers, cell figures at 0), ``routing``
       and ``lvs`` checks on the ECO build, and a trial change that adds a
       buffer (run record 026)
   * - 41
     - A check of ``CULL_FACE`` at 0 after a ring reset fails on a correct
       block, since the ring reset run culls triangles before the reset and
       the counters in the core clear only on a core reset or a counter
       clear.
     - minor
     - The run checks that ``CULL_FACE`` does not change over the triangles
       sent after the ring reset.
     - the patched bench's ring reset run in both ECO configurations
   * - 42
     - Locking the ECO's limits makes sign-off's lock check fail at release
       1.5's own commits, which lack both files, and at every landing of the
       release until the files are copied in.
     - minor
     - The release's first commit copies them in. Release 1.5's lock is
       kept and put back for any later job on it, and the README says so, as
       for releases 1.0 to 1.3.
     - ``signoff lock`` in CI and the README's releases table
   * - 43
     - The patched model fails its own hand-worked check of a swapped right
       triangle, which takes the default configuration and expects a face
       cull under the reset cull mode 1.
     - minor
     - Checks that rest on the reset value name the cull mode that they
       mean, and a check of the new reset value stands beside them.
     - the model's checks on the patched copy (``make eco2-model-check``)
   * - 44
     - The antenna hazard is empty, because ASAP7 has no antenna rules and
       the route stage's report says so.
     - minor
     - The hazard is dropped, and long wires to a far cluster are judged on
       slew and load.
     - sign-off's ``electrical`` and ``antenna`` checks on the ECO build, and
       the repair stage's limit report on the changed nets

These runs were made at release 1.6's commits (run record 026), and the ECO 2
build and its targets left the mainline when release 1.7 folded the change
into the RTL.

Release 1.7 review
==================

The plan of release 1.7 (unit clock gates over the units, release 1.6's
function in the RTL) was reviewed in one round against the RTL of release 1.6, the
specification's clocking, power and reset sections, the bench's runs, the
tree stage and run records 025 and 026. No flow or check was run for the
review.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 45
     - Admission and the attribute write side can take a group's first beat
       in any idle cycle, because ``attr_ready`` is high while a slot is
       free. A unit gate enabled by a registered ``attr_valid`` opens one
       edge late, so beat 0 is never written and beat 1 takes its row.
     - serious
     - Admission and the write side (beat index, current slot, beat counts,
       done and culled bits, write enable, free slots, candidate, binding
       queue control) stay on the ungated tree, with the port register
       behind its port gate, at 0.56 mW of idle power at 833 ps.
     - the bench's twelve runs; the registered-enable gate on a copy of the
       RTL fails nine of them, streams included (run record 027)
   * - 46
     - The attribute SRAMs have one clock for both ports. Below the read
       side's gate a group written before the read side holds work is lost,
       and below the write side's gate a read while ``attr_ready`` is low
       takes another group's data.
     - serious
     - Every SRAM stays on the ungated tree, tapped for its lead over the
       registers at its ports, at 0.32 mW of idle power in its clock
       buffers at 833 ps.
     - the bench's streams run; sign-off's hold at FF at the SRAM pins
   * - 47
     - No step of the tree gives the always-on branches the depth of a
       unit's tree, so the port registers would lead the gated registers by
       about 200 ps at SS, beyond sign-off's port skew, with about 110 ps
       of hold repair on the short paths into the snap.
     - serious
     - The builder balances the branches behind the gates, and the tree
       stage stops when the SS mean of any unit gate's registers, or of the
       always-on registers, lies more than 10 ps from the mean of all
       registers.
     - the tree stage's branch table; sign-off's clocks and hold at FF;
       hold cells by class (run record 027)
   * - 48
     - The quarter run never closes the front, frame and depth gates, since
       two or three triangles are always in flight.
     - minor
     - The deep units' wake-up cases are named, and each gate's enable
       edges and shortest closed interval are counted over the bench's
       runs.
     - ``make gate-activity`` (run record 027)
   * - 49
     - The chains cannot keep their lengths, because the enable registers
       become scan flops.
     - minor
     - The chains follow the floorplan and scan check's rule, and the new
       chain table is handed over.
     - the floorplan and scan check; ``make scan-shift``
