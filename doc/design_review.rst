Design review
=============

The plan was reviewed against the requirement before design work, by
reviewers who had no part in it and were given only the requirement and the
plan. Each finding below was worked through as a concrete case and the plan
was changed. The last column names the test or run that covers the finding
and what it checks, or says plainly where no run judges it. Bench runs are
named by their plusargs in the top-level testbench.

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
     - ``test=workload``: 32 events, the two end-of-event words in different
       cycles, each beside a hit. ``event_cycles`` must not exceed 200, every
       event after the first must have the same latency, and the first no more.
   * - 2
     - A ring access to the geometry table took a merger cycle. Under the
       sustained workload the merger has no spare cycle, so every access
       added a cycle of latency for good, a table reload filled a FIFO, and
       a write in mid-event split the event between two table contents.
     - serious
     - Geometry accesses are served only in merger cycles without a hit (scan
       shadow or idle). A write applies from the next event's first hit.
     - ``test=workload``: a read-back loop over the loaded table and same-value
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
     - ``test=back_to_back``: the second event's first hit follows the first
       event's later end-of-event word in the next cycle. Both events are
       judged against the specification's 83 cycles.
   * - 4
     - One replay engine served both cluster buffers. Two 48-cluster events
       whose hit end markers were less than 42 cycles apart serialized, and
       the second saw 95 cycles.
     - serious
     - One match unit per event slot, each with its own candidates,
       crossings and thresholds. Decisions leave in event order.
     - ``test=cluster_lag``: the cluster end-of-event word 0 to 48 cycles ahead
       of the hit ones, then the case ``cluster_pairs``, in which two
       48-cluster events have their later hit end-of-event words 8 to 41
       cycles apart. All 150 events are judged against the specification's 83
       cycles, no word may wait on a low ready, and the decision check holds
       the decisions to the model's order.
   * - 5
     - With clusters 250 cycles late, the next event's candidates arrived
       while the previous event still waited for its clusters, and the single
       candidate set had no flow control. One event was judged against the
       other's lines, or lost.
     - serious
     - Two match units hold one event each. A unit is reserved when the
       merged end marker is committed, and the merger holds the next marker
       while both are reserved.
     - ``test=late_clusters``: clusters 250 cycles late for eight events, with
       no word waiting on a low ready, then 600 cycles late for twelve. The
       output must be exact and in order. The first four events are judged
       against the specification's 83 cycles and the other twenty against 90.
       The 600-cycle lag does not make hit ready fall, because the hit FIFOs
       absorb the held end markers.
   * - 6
     - A core reset in mid-traffic with the senders running left link 0 one
       event ahead of link 1 for good, and every later decision was wrong.
     - serious
     - All three links carry a 12-bit event number in their end-of-event
       words. Events are paired by number, and the link that is behind drops
       its words until the numbers agree. The track word carries the low
       eight bits.
     - ``test=core_reset`` (reset swept across an event boundary) and
       ``test=mismatch`` (one end-of-event word deleted, a cluster event missing or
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
     - ``test=write_reset``: a core reset at each core cycle, a ring reset at
       each half ring cycle and both resets at each ring cycle of a ring write,
       then a read-back that must give the old or the new value (for
       ``IP_CUT`` after a core reset, the reset value or the new one).
       ``test=both_reset`` reads geometry entries back after core resets in
       mid-traffic.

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
     - ``test=mismatch`` and ``test=core_reset``.
   * - 9
     - The merger held an end marker only while both match units already
       waited for clusters. From merger issue to final candidates is 24
       cycles, while empty events can be issued every 8. With late clusters
       the third and fourth events' candidates arrived with no free unit.
     - serious
     - A match unit is reserved when the merger commits the end marker and
       released when the decision leaves. The next end marker is held while
       both are reserved.
     - ``test=corners``: a run of empty events back to back with late clusters.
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
     - ``test=write_reset``.
   * - 11
     - The ring cannot wait for the geometry table. Under the sustained
       workload a write that just misses the gap waits about 192 core cycles,
       more packets arrive meanwhile, and the bridge holds one access with no
       reply, so consecutive writes were lost silently.
     - serious
     - Every request is answered with a status: done, busy, timeout (no free
       cycle within 1024 core cycles), reset or address. A master keeps one
       request outstanding.
     - ``test=workload`` (ring traffic during the sustained workload),
       ``test=ring_reset`` and ``test=corners`` (a read and a write that time
       out).

Findings of the review of the specification
-------------------------------------------

The specification, with its changes for the findings above, was reviewed
again in the same way before the RTL was integrated.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Ring packets were framed by counting bytes only. A ring reset released
       in the middle of another node's packet made the node take its fifth
       byte as a header, and every later packet was misframed by three bytes.
     - serious
     - A packet is seven bytes on consecutive valid cycles, a gap discards it,
       and after reset the node waits for an idle cycle.
     - ``test=ring_reset`` (reset in the middle of packets, then exact responses).
   * - 13
     - Every request was taken as this block's, so a request for another node
       on the ring was answered with status ``address`` and never forwarded.
     - serious
     - Header bits 3:1 carry the node, this block is node 0, and other
       requests are forwarded unchanged.
     - Every run without resets except ``test=workload`` sends a response of
       another node and a request for node 3, which must come back unchanged.
       The four reset runs do not.
   * - 14
     - The cut was formed on each record as it arrived, but the thresholds
       were sampled later, when the four candidates were final. A write of
       ``IP_CUT`` between the two decided the event against two values.
     - moderate
     - The cut is formed on the final four candidates, in the cycle in which
       every threshold is sampled.
     - ``test=corners`` (threshold writes between events).
   * - 15
     - A geometry write in an idle merger cycle in the middle of an event
       applied to that event's later hits.
     - moderate
     - Geometry accesses are granted only between events, after a merged end
       marker and before the next event's first hit.
     - ``test=corners``: a geometry write while the hit links pause in the middle
       of an event times out, and the entry reads back unchanged.
   * - 16
     - A reset cleared a toggle flop, and the change could pass its
       synchronizer one edge before the reset passed its own, so the other
       half answered ``done`` with stale data or replayed the last access.
     - moderate
     - Toggle synchronizers have three flops and the other domain's reset
       two, and the reset wins on the same edge.
     - ``test=write_reset``. Metastability is not simulated, so the ordering
       rests on the synchronizer lengths.
   * - 17
     - Events sent back to back, each 8 cycles shorter than the tiles need,
       let the wait grow by 7 cycles an event and reached 93 cycles within
       the requirement's stated assumptions.
     - moderate
     - The specification states the spacing of (hits + N\ :sub:`A`) cycles
       that the 90-cycle bound needs.
     - Not a design change. The cases are generated with the spacing checked.
   * - 18
     - A silent cluster link kept both match units reserved for ever and
       stalled the hit links.
     - moderate
     - Specified as the expected behaviour. The cluster link must deliver an
       end-of-event word for every event.
     - Not judged by a run. In ``test=late_clusters`` clusters 600 cycles late
       leave hit ready high, and hit ready falls only in ``test=corners``, where
       both hit links send in the same cycles.
   * - 19
     - The plan gave no floorplan, clock tree, power grid or IR split.
     - moderate
     - Added to the specification with the first placed results, and the
       top's clock trunk and balancing with the routed results.
     - Placement runs of both levels, and the routed runs ``tile-buf8`` and
       ``top-trunk`` (runs/).
   * - 20
     - The worst wait behind the previous scan is one cycle longer when the
       previous end-of-event word and the new first hit share a cycle.
     - minor
     - The budget counts it.
     - ``test=cluster_lag``: the second event of each pair of the first case,
       judged against the specification's 83 cycles. In ``test=workload``
       every event has it, and latency must not exceed 90.
   * - 21
     - Event numbers exactly 2048 apart were neither behind nor ahead, so every
       later event was discarded and cluster pairing stopped.
     - minor
     - Behind is 1 to 2048, and the tie at 2048 is broken (link 0, or the
       cluster event, is behind).
     - The model's own checks and ``test=mismatch`` (either hit link 2048
       ahead, and a cluster event 2048 away).
   * - 22
     - Several counter increments in one cycle, a read during an increment and
       the drop count of a lost end-of-event word were unspecified.
     - minor
     - Specified in the interface document.
     - ``test=corners`` (counter read-back).
   * - 23
     - The order in which the two match units pair was not stated, so a later
       event could drop an earlier event's cluster event.
     - minor
     - Pairing runs strictly in hit-event order.
     - ``test=cluster_lag`` and ``test=mismatch``.
   * - 24
     - The throughput statement for a match unit (clusters + 4) was wrong, and
       three ring masters could overflow the node's output queue.
     - minor
     - Corrected reservation time. The ring has one master with one request
       outstanding.
     - Specification only.
