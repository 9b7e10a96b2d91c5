Design review
=============

The plan was reviewed against the requirement before design work, by
reviewers who had no part in it and were given only the requirement and the
plan. Each finding below was worked through as a concrete case, the plan was
changed, and the test or run named in the last column covers it. Bench runs
are named by their plusargs in the top-level testbench.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The merger took one word per cycle, yet an end-of-event word also had
       to share a cycle with a hit. Each event then cost 201 merger cycles
       against 200 at the links, so latency grew by one cycle per event and
       reached 91 at the seventh.
     - serious
     - At most one hit per cycle. An end-of-event word is popped beside a hit
       of the other link or with the merged end marker, at no cost.
     - RUN_WORKLOAD: 24 events, the two end-of-event words in different
       cycles, each beside a hit. ``event_cycles`` is 200 and latency is the
       same for every event.
   * - 2
     - A ring access to the geometry table took a merger cycle. Under the
       sustained workload the merger has no spare cycle, so every access
       added a cycle of latency for good, a table reload filled a FIFO, and
       a write in mid-event split the event between two table contents.
     - serious
     - Geometry accesses are served only in merger cycles without a hit (scan
       shadow or idle). A write applies from the next event's first hit.
     - RUN_WORKLOAD: a read-back loop over the loaded table and same-value
       rewrites in the second half. Latency equal in both halves, ready
       never low, decisions bit-exact.
   * - 3
     - An event whose first hit directly follows the previous event's
       end-of-event word waits 7 cycles behind that event's scan. The budget
       of 84 had no row for it, so such an event saw 91 to 92 cycles.
     - serious
     - The scan shadow (N\ :sub:`A` − 1 = 7) is budgeted. Cut and crossings
       are formed per candidate record on arrival, and the first replay read
       is issued early. New total 86.
     - RUN_BACK_TO_BACK: ``latency_cycles`` at most 90.
   * - 4
     - One replay engine served both cluster buffers. Two 48-cluster events
       whose hit end markers were less than 42 cycles apart serialized, and
       the second saw 95 cycles.
     - serious
     - One match unit per event slot, each with its own candidates,
       crossings and thresholds. Decisions leave in event order.
     - RUN_CLUSTER_LAG: lag swept from 0 to 48 cycles, latency at most 90,
       decisions in order.
   * - 5
     - With clusters 250 cycles late, the next event's candidates arrived
       while the previous event still waited for its clusters, and the single
       candidate set had no flow control. One event was judged against the
       other's lines, or lost.
     - serious
     - Two match units hold one event each. A unit is reserved when the
       merged end marker is committed, and the merger holds the next marker
       while both are reserved.
     - RUN_LATE_CLUSTERS: 250-cycle lag with ready never low, then a
       600-cycle lag with hit ready falling, output exact and in order.
   * - 6
     - A core reset in mid-traffic with the senders running left link 0 one
       event ahead of link 1 for good, and every later decision was wrong.
     - serious
     - All three links carry a 12-bit event number in their end-of-event
       words. Events are paired by number, and the link that is behind drops
       its words until the numbers agree. The track word carries the low
       eight bits.
     - RUN_CORE_RESET (reset swept across an event boundary) and
       RUN_MISMATCH (one end-of-event word deleted, a cluster event missing or
       extra).
   * - 7
     - The other domain's reset cleared bridge registers asynchronously at any
       phase. A ring reset inside the setup window of a configuration write
       could leave a mixed value, and a core reset could cut an SRAM write
       inside the macro's enable window.
     - serious
     - The other domain's reset enters each bridge half through a
       synchronizer for assertion and release. SRAM enables and write strobes
       are cleared synchronously.
     - RUN_WRITE_RESET: each reset at each cycle of a ring write, then
       read-back of only the old or the new value, and the geometry table
       intact after a core reset in mid-traffic.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - Hits are broadcast before the end-of-event numbers can be compared.
       After a core reset, link 0 resumes in event 5 and link 1 starts at
       event 6. Both sets of hits reach the same counters, and the decision
       for event 6 includes hits of event 5.
     - serious
     - On a mismatch the merged event is discarded without a decision (the
       tiles scan and clear as usual). The link that is behind drops through
       the other's number, and both links restart at the next event.
     - RUN_MISMATCH and RUN_CORE_RESET.
   * - 9
     - The merger held an end marker only while both match units already
       waited for clusters. From merger issue to final candidates is 24
       cycles, while empty events can be issued every 8. With late clusters
       the third and fourth events' candidates arrived with no free unit.
     - serious
     - A match unit is reserved when the merger commits the end marker and
       released when the decision leaves. The next end marker is held while
       both are reserved.
     - RUN_CORNERS: a run of empty events back to back with late clusters.
   * - 10
     - Only SRAM enables and write strobes were cleared synchronously. A core
       reset just before an edge cleared the address and data flops while
       the enable was still high, so a write could land in the wrong entry.
       A ring reset cleared the bridge's held address and data before the
       core half saw it, so a pending write could store zero at entry 0.
     - serious
     - Flops that hold an SRAM's address, data and mask, or a register
       write's address and data, have no reset. Enables and strobes keep
       their synchronous clear.
     - RUN_WRITE_RESET.
   * - 11
     - The ring cannot wait for the geometry table. Under the sustained
       workload a write that just misses the gap waits about 192 core cycles,
       more packets arrive meanwhile, and the bridge holds one access with no
       reply, so consecutive writes were lost silently.
     - serious
     - Every request is answered with a status: done, busy, timeout (no free
       cycle within 1024 core cycles), reset or address. A master keeps one
       request outstanding.
     - RUN_WORKLOAD (ring traffic during the sustained workload) and
       RUN_RING_RESET.
