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
