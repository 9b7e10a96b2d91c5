Pasni-CVT specification
=======================

Pasni-CVT is the cosmic-ray veto of the global trigger. It receives barrel muon
hits on two links, converts each hit to x and y, accumulates the hits of an
event in a Hough transform over straight lines, and matches the four best lines
against minimum-ionizing calorimeter clusters received on a third link. For
every event it returns one veto bit and one 32-bit track word. The block runs
at 133 MHz on IHP SG13G2 and is built in two levels: the Hough tile
(``hough_tile``), hardened once and placed four times, and the top
(``pasni_cvt``).

The requirement of the block is binding where this document and it differ.
Register-level and port-level behaviour is given in the interface document.

Names
-----

=====================================  ==============================================
Item                                   Name
=====================================  ==============================================
Top level and its module               ``pasni_cvt``
Tile level and its module              ``hough_tile``
Core clock, 133 MHz (7.5 ns)           ``core_clk``
Register ring clock, 20 MHz (50 ns)    ``ring_clk``, asynchronous to ``core_clk``
Resets, active low                     ``core_rst_n``, ``ring_rst_n``
Modes                                  ``func`` (core 7.5 ns, ring 50 ns) and
                                       ``shift`` (scan shift, both clocks 40 ns)
Angles per tile                        ``ANGLES_PER_TILE`` (N\ :sub:`A`), set to 6
=====================================  ==============================================

Number formats
--------------

==========================  ===============================================================
Quantity                    Format
==========================  ===============================================================
x, y                        10-bit two's complement, 1 cm per LSB, range -512 to 511
x0, y0 (geometry)           10-bit two's complement, 1 cm
dx, dy (geometry)           14-bit two's complement, 1/256 cm per strip
strip                       8-bit unsigned
cos θ, sin θ                11-bit two's complement, 512 = 1.0 (Q1.9)
r                           11-bit two's complement, 1 cm
bin                         5-bit unsigned, 0 to 31, 20 cm wide
counter, upper, lower       3-bit unsigned, saturating at 7
score                       upper + lower, 4-bit, 2 to 14
azimuth                     10-bit unsigned, 1024 per turn
energy                      10-bit unsigned
event number                12-bit unsigned, compared modulo 4096
==========================  ===============================================================

Arithmetic
----------

Every division below is a floor division (an arithmetic shift for powers of
two), and every rounding of a constant is to the nearest integer, halves away
from zero.

Hit position. For a hit at geometry entry e and strip s::

   x = x0[e] + floor(s * dx[e] / 256)
   y = y0[e] + floor(s * dy[e] / 256)

The sums are formed without overflow. A hit whose x or y lies outside -512 to
511 is out of range. It still takes its broadcast slot, but is broadcast with
``hit_valid`` low and counted in ``HITS_OUT_OF_RANGE``.

Angles. The block covers 4·N\ :sub:`A` = 24 angles. Global angle a is
θ\ :sub:`a` = a · 180° / 24 = 7.5° · a, and tile t holds a = t·N\ :sub:`A` + i for local
angle i. The constants are c[a] = round(512 cos θ\ :sub:`a`) and
s[a] = round(512 sin θ\ :sub:`a`).

Radius and bin::

   r   = floor(x * c[a] / 512) + floor(y * s[a] / 512)
   bin = floor((r + 320) / 20)

A hit is counted at angle a only when 0 <= bin <= 31, which is
-320 <= r <= 319. |r| never exceeds 725, so 11 bits hold it.

Hemisphere. A hit is in the upper hemisphere when y >= 0, else in the lower.

Counters. Each angle has 32 upper and 32 lower counters. A counted hit
increments the counter of its bin and hemisphere, which stays at 7 once there.

Best bin. For each angle the best bin is, among bins whose upper and lower
counters are both at least 1, the one with the highest score u + l, and the
lowest bin number on a tie. An angle with no such bin has no candidate
(``found`` is 0, and bin, upper and lower are reported as 0).

Top four. Of the 24 angles' candidates with ``found`` set, the top keeps up to
four, ordered by score, highest first, then by lower global angle. Rank 0 is
the best.

Impact parameter and crossings. A candidate's radius is its bin centre,
r\ :sub:`c` = 20·bin − 310 cm. It passes the cut when |r\ :sub:`c`| >=
``IP_CUT``. It crosses the calorimeter, of radius R\ :sub:`cal` = 150 cm,
when |r\ :sub:`c`| < 150, which holds for bins 9 to 22. Its crossing azimuths
are::

   phi_plus  = (theta[a] + alpha[bin]) mod 1024
   phi_minus = (theta[a] - alpha[bin]) mod 1024

with theta[a] = round(a · 512 / 24) and
alpha[bin] = round(arccos(r\ :sub:`c` / 150) · 1024 / 2π).

Clusters. A cluster is a MIP when ``MIP_ENERGY_MIN`` <= energy <=
``MIP_ENERGY_MAX``. It matches a crossing when the circular distance
min(|φ − φ\ :sub:`c`|, 1024 − |φ − φ\ :sub:`c`|) is at most
``AZIMUTH_WINDOW``.

Veto. A candidate vetoes when it passes the cut, crosses the calorimeter, and
each of its two crossings is matched by some MIP cluster of the event (one
cluster may match both). The event's veto is the OR over its candidates. The
track word describes the first vetoing candidate in rank order, else the rank-0
candidate, else no candidate.

The threshold registers (``IP_CUT``, ``MIP_ENERGY_MIN``, ``MIP_ENERGY_MAX``,
``AZIMUTH_WINDOW``) are sampled once per event, in the cycle in which its four
candidates are final. The cut and the window bounds are formed on the final
four in that same cycle, so every threshold of an event comes from one cycle. A
ring write that lands in the sampling cycle is seen from the next event on.

The reference model in model/ implements these rules bit-exactly and
generates the angle, theta and crossing tables of the RTL.

Data path
---------

Ingress
~~~~~~~

Each hit link is registered at its west port and written into its own hit
FIFO (a 256x32 two-port SRAM). ``hitN_ready`` is driven from a register and
falls when the FIFO has fewer than four free entries, so the FIFO never
overflows.

The merger sees the head words of both FIFOs. In each cycle it issues at most
one hit, choosing round robin between links whose head is a hit of the
current event. A link whose head is an end-of-event word pops it in any cycle
(the word's number is kept), so an end-of-event word never costs a slot. When
both links have popped the current event's end-of-event words, the merger
issues the merged end marker, which takes one broadcast slot. It then issues
no hit for N\ :sub:`A` − 1 further cycles (the scan shadow), while the tiles
scan.

For each hit the merger reads the geometry table at the hit's address, forms x
and y, and broadcasts ``{valid, end, x, y}`` to the four tiles from one register
at the west mouth of the central channel.

Event pairing
~~~~~~~~~~~~~

End-of-event words on all three links carry a 12-bit event number. Numbers are
compared modulo 4096. Number m is behind n when (n − m) mod 4096 lies in 1
to 2048. At a difference of exactly 2048 each number is behind the other. The
hit links then treat link 0 as behind, and cluster pairing treats the cluster
event as behind.

When the two hit links' numbers agree, the merged end marker starts the event's
decision. When they differ, the hits already broadcast belong to two events.
The merged end marker is then issued with the event marked as discarded: the
tiles scan and clear as usual, but its candidates are dropped and no decision
leaves. The link that is behind then drops its words through its end-of-event
word whose number equals the other link's (or is not behind it), because that
event's hits on the other link are spent. Both links then start together at
the following event. Each discarded event counts once in ``EVENTS_DROPPED``.
Events that the behind link drops through are not counted, and a discarded
event never takes a cluster event. Words that a link drops through are not
broadcast, and their out-of-range hits are not counted. Hits of a discarded event are broadcast, so
its out-of-range hits are counted.

On the cluster side, pairing runs strictly in hit-event order. The oldest
reserved event of the hit links (number n) is paired with the oldest complete
cluster event (number m). If m equals n, the clusters are
replayed against the event. If m is behind n, the cluster event is dropped and
counted, and the next one is tried. If m is ahead of n, the hit event has no
clusters and is dropped without a decision, and counted. Clusters beyond 256
are counted in every cluster event, including one dropped later.

Geometry table access
~~~~~~~~~~~~~~~~~~~~~

The geometry table is read and written from the ring only between events: in
a merger cycle that issues no hit, after a merged end marker (or reset) and
before the next event's first hit is issued. That is the scan shadow, or an
idle merger between events. The cycles in which a ready end marker
waits for a free match unit count too, because all of that event's hits have
been issued. A ring access therefore never delays a hit, and a write takes
effect from the first hit of the next event. A merger that stops
in the middle of an event, because a link stops sending, serves no access. An access that finds no such cycle within 1024 core
cycles is abandoned, and answered on the ring with the status ``timeout``.

Hough tile
~~~~~~~~~~

A tile holds N\ :sub:`A` rows, one per local angle. A row holds its own copy
of the broadcast hit, two multipliers, the r register, the bin decode, a
one-hot bin register (32 bins by two hemispheres) and 64 three-bit saturating
counters. The counter's read, increment and write stay inside its bin column.
The angle constants come from a table selected by the static input
``tile_index``, because the hardened tile is placed without parameter
overrides.

When the merged end marker reaches the counters, the tile scans one row per
cycle, in angle order, and returns one candidate record per angle. All
counters are cleared in the cycle of the last scan read, so the next event's
first hit reaches the counters in the following cycle.

Tile port timing, counted from the cycle in which a word is on the tile's
input pins:

* the candidate of local angle i leaves the tile's output registers in cycle
  9 + i after the end marker was on the pins, with ``candidate_valid`` high,
  so the N\ :sub:`A` records leave on consecutive cycles;
* the next event's first hit may be on the pins N\ :sub:`A` cycles after the
  end marker;
* ``hit_valid`` and ``hit_end`` are never high in the same cycle.

Decision
~~~~~~~~

The candidate streams of the four tiles are collected at the east mouth of the
channel. The top keeps the four best candidates of the event. For each record
on arrival, in parallel with the selection, it forms the crossing azimuths.

Two match units each hold one event: its four candidates, their crossings and
the sampled thresholds. A match unit is reserved when the merger issues the
event's merged end marker and released when the event's decision leaves (or
when the event is dropped). While both match units are reserved the merger
holds the next merged end marker, so no candidates arrive without a place to
go. The hit FIFOs absorb that stall, and hit ready falls only when they fill.

The cluster link is registered at its west port and carried east along the
north margin by pipeline registers. Cluster events are written alternately
into the two cluster buffers (256x32 single-port SRAMs). A third cluster event
waits, by backpressure on ``cluster_ready``, until the older buffer is
released. Clusters beyond 256 in one event are dropped and counted in
``CLUSTERS_DROPPED``.

A paired event's clusters are replayed from its buffer, one per cycle. The
first read is issued early, so that the first cluster reaches the compare stage
in the cycle in which the four candidates are final. The two match units can
replay at the same time. Decisions leave in event order.

Decision output. ``decision_valid`` is high for one cycle per decided event.
``decision_veto`` and ``decision_track`` are valid in that cycle and zero in
every other cycle.

===========  =====================================================================
Track bits   Content
===========  =====================================================================
31:24        event number, low 8 bits
23           a candidate is described
22:18        global angle
17:13        bin
12:10        upper count
9:7          lower count
6            passes the impact-parameter cut
5            crosses the calorimeter
4            a MIP cluster matches phi_plus
3            a MIP cluster matches phi_minus
2            vetoes
1:0          rank
===========  =====================================================================

With no candidate, bits 23 to 0 are zero. Bits 4 and 3 are zero for a candidate
that does not cross the calorimeter.

Throughput and latency
----------------------

A tile is busy for (hits + N\ :sub:`A`) cycles per event, because the end
marker's cycle is the first scan cycle and the clear shares the last. A
192-hit event therefore takes 198 cycles at N\ :sub:`A` = 6 and would take
200 at 8, which is why N\ :sub:`A` cannot exceed 8. The merger adds no bubble, because end-of-event
words and ring accesses take no hit slot.

Latency is counted from the later of the three end-of-event words at its link
input register to ``decision_valid``. The budget below includes one scan
shadow, for an event whose first hit directly follows the previous event's
end-of-event word.

===================================================  ======
Stage                                                Cycles
===================================================  ======
Input register, FIFO, merger head                    3
Wait behind the previous event's scan                6
Geometry read, x and y, broadcast register           5
Channel and tile input register                      1
r pipeline and bin decode to the counters            4
Scan of 6 angles                                     6
Best-bin selection and candidate register            3
Channel and top capture                              1
Top four complete, cut and crossings                 3
Replay of 48 clusters, first read issued early       48
Compare and accumulate after the last cluster        1
Decision and output register                         2
Total                                                83
===================================================  ======

Latency is measured from the cycle in which the word is transferred at its
port. The wait behind the previous scan is N\ :sub:`A` − 1 = 5 cycles when the
previous event's later end-of-event word came in an earlier cycle than the new
event's first hit, and 6 when both come in the same cycle on different links,
which the table counts, so the worst total is 83.

The bound of 90 cycles holds with at most one hit per cycle across both
links, at most 48 clusters, the cluster end-of-event word no later than the
later hit end-of-event word, events spaced at least (hits + N\ :sub:`A`)
cycles apart, counted from one event's first hit to the next event's first
hit, and each event's first cluster word (its cluster end-of-event word when it
has no clusters) at least (27 + C) cycles after the later hit end-of-event word
of the event two before it, C being that earlier event's number of clusters.
Under these conditions no word offered on a link waits on a low ready, so
there is no backpressure (``cluster_ready`` may still be low while nothing is
offered). Events that arrive faster than the tiles, the match units or the
cluster buffers can take them build a backlog: the wait of each event grows
by the shortfall of the one before, and latency past 90 is then expected. A match unit is reserved for
about (26 + clusters) cycles from its end marker's commit, and a cluster buffer is
held for about (27 + 2 · clusters) cycles. The sustained workload (200 cycles,
192 hits, 48 clusters) leaves no backlog on either side.

The cluster link must deliver an end-of-event word for every event. While
cluster events are missing, both match units stay reserved, the merger holds
the next end marker, and the hit links are backpressured once their FIFOs
fill.

Memories
--------

==================  =================================  ======================================
Instance            Macro                              Use
==================  =================================  ======================================
Geometry table      RM_IHPSG13_1P_256x48_c2_bm_bist    {x0, y0, dx, dy} per entry, ring access
Hit FIFO 0 and 1    RM_IHPSG13_2P_256x32_c2_bm_bist    port A writes, port B reads
Cluster buffer 0/1  RM_IHPSG13_1P_256x32_c2_bm_bist    ping-pong by event
==================  =================================  ======================================

Geometry entry bits: 47:38 x0, 37:28 y0, 27:14 dx, 13:0 dy. The entry address
is the hit word's bits 29:22 (barrel half, sector, layer).

Read access at the slow corner is about 5.3 ns, so every SRAM output is
registered by flops under its pins before any logic. Each SRAM is instantiated
through a wrapper that ties A_DLY and B_DLY to 1, ties the BIST inputs off, and
holds the memory enables low while ``scan_mode`` is high.

Clocks and resets
-----------------

``core_clk`` clocks the tiles, the SRAMs and all top logic except the ring
node and the ring half of the bridge, which run on ``ring_clk``. The bridge
carries one access at a time with a request toggle and an acknowledge toggle,
each through a three-flop synchronizer. The other domain's reset reaches each
half through a two-flop synchronizer, one flop shorter than the toggle's, and
takes priority on the same edge. A toggle that changes because its own domain
was reset is therefore never seen before that reset. Address, write data and read data are
held in registers that have no reset, and are stable while a toggle is in
flight.

Each reset is asserted asynchronously and released synchronously in its own
domain, and is bypassed while ``scan_mode`` is high. Both bridge halves are
reset by either reset. The other domain's reset enters each half through a
synchronizer for its assertion as well as its release, so it acts only at a
clock edge of that half. Flops that drive SRAM enables and register write
strobes are cleared synchronously. Flops that hold an SRAM's address, data and
mask, or a register write's address and data, have no reset, so a reset never
changes them while an access is in progress.

The minimum length of each reset is 200 ns, which is 4 ring cycles and 26
core cycles. It covers the two-flop release synchronizer, the other domain's
two-flop assertion synchronizer and the deepest handshake in flight.

=============================  ===================================================
Reset                          Effect
=============================  ===================================================
``core_rst_n`` alone           All core logic returns to idle. Link ready outputs
                               and ``decision_valid`` are low while it is asserted.
                               The FIFOs, tiles and match units are emptied. The
                               geometry table and ``GEOMETRY_HIGH`` keep their
                               content, and the other registers return to their
                               reset values. A ring access in flight is answered
                               with the status ``reset``.
``ring_rst_n`` alone           The ring node and both bridge halves return to
                               idle. The node forwards nothing and
                               ``ring_out_valid`` is low. A ring write in flight
                               either completes or has no effect. Core traffic
                               continues undisturbed.
Both                           Both of the above.
=============================  ===================================================

After a core reset in mid-traffic the senders continue where they stopped.
The first event whose end-of-event words follow the release may be incomplete,
and its decision is not defined. Every event whose words on all three links
follow the first end-of-event word after the release, on every link, is
decided exactly as the reference model decides it.

Floorplan
---------

Tile. The tile is square, with every signal pin on its north edge: the hit
pins at the west end, the candidate pins at the east end and the clock, reset,
index and scan pins between them. The bit-slice array is one row per angle and
one column per bin. The placement script puts each row's 64 counters and 64
one-hot bits in their bin columns, and the row's hit copy and r registers at
the row's west end, as fixed instances before global placement. The placer
fills the rest around them. Signals route on Metal1 to Metal4. The grid is
Metal1 rails, Metal4 straps of 1.0 um at a 40 um pitch that tie the rails up,
and Metal5 straps of 4.0 um at a 40 um pitch, which are the tile's supply pins.

The core is sized from the synthesized cell area, the growth to the routed
database (scan flops, tie cells, the clock tree and repair) and the 58% target.
The first pass grew by a factor of 1.46 from the netlist that the floorplan
reads to the routed database, against 1.3 allowed for, and routed at 64.8% in
a 683.5 by 680.4 um core. The floorplan now multiplies its estimate by that
growth (1.12), and the tile routed from it (run ``tile-a6-growth``) is at 58.1%
in a 723.4 by 718.2 um core, 733.9 um square with its margin.

Top. The core is twice as wide as tall. The four tiles form a 2 by 2 block in
the middle with 30 um channels. The south tiles are placed R0 and the north
tiles MX, so every tile's pins face the horizontal channel between the rows.
Hits run east along that channel from the merger, and candidates run east to
the decision logic. The west region holds the link inputs, both hit FIFOs (on
the north and south edges, pins facing the logic between them), the geometry
table above the channel mouth, the merger and the ring node near the south
edge. The east region holds the candidate collection, the top four, the
crossing logic, the match units and the output registers, with the cluster
buffers on the north and south edges. SRAM pins face the logic that reads
them. Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
straps over the SRAMs that cross their Metal4 supply pins, TopMetal1 straps
that also cross the tiles' Metal5 pins, and TopMetal2 straps, which are the
block's supply pins.

Utilization counts standard cells and macros (tiles and SRAMs at the top)
over the core. At 52% with the 0.36 mm2 of SRAM and four tiles, the first
placed top was 3142.5 by 1581.3 um. Counting the top's own cells alone against
the area left by the tiles cannot reach 52%, because a 2:1 outline with square
tiles leaves a region about as large as the tiles themselves.

Outlines
~~~~~~~~

Both outlines follow from the synthesized netlists by the floorplan stage's
own arithmetic, and are what the floorplans of the routed runs use. The tile's
netlist is that of the RTL freeze (commit fd6894c), and the top's that of
release 1.2, in which GEOMETRY_HIGH has no reset. The standard-cell area counts each plain flop at 1.3
times its area, for the scan flop that replaces it. The growth factor is the
measured ratio of routed cell area to that estimate, and the core is snapped
to whole rows and sites.

====================================  ====================  =======================
Item                                  Tile                  Top
====================================  ====================  =======================
Synthesized cells, scan flops         271,390 um2           259,162 um2
Growth to the routed database         1.076                 1.28
Macros                                none                  2,433,427 um2 (four
                                                            tiles 2,071,066, five
                                                            SRAMs 362,360)
Utilization target                    58%                   52%
Core area from the target             503,478 um2           5,317,605 um2
Core shape                            square                2:1, at least the two
                                                            tile rows, channel and
                                                            80 um high
Core, snapped                         708.96 x 706.86 um    3260.64 x 1629.18 um
Margin round the core                 5 um                  10 um
Die                                   719.56 x 719.56 um    3281.17 x 1650.59 um
Die area                              517,767 um2           5,415,842 um2
====================================  ====================  =======================

The top's growth (1.28) was measured at global route on the top with its own
clock trunk and balancing delays. The tile's growth was 1.12 on the first
routed tile, with the stock clock tree. The scripted tree of release 1.1 is
smaller, and with release 1.0's outline the tile routed at 289,527 um2, 55.7%
of its core. Its growth is now the ratio measured on that tile (289,527 against
269,035 um2 at its floorplan, 1.076), which gives the outline above and 57.7%
in run ``outline-2``; the top is then at 51.9%. The first top built around
the smaller tiles (``clock-trees-3``) missed setup by 0.097 ns on the cluster
link, which the anchored registers below remove.

Anchored registers. The cluster link's ready register and the state that it is
computed from (the fill port and the two held flags) take only the west port's
valid and type bits and the registered buffer releases. Left to the placer,
they went east beside the cluster buffers, so that the valid crossed the
horizontal channel to ready on one 1.7 mm wire and ready crossed back to its
west pin. The top's placement fixes these four registers beside the
``cluster_valid`` pin, 30 um inside the core, before global placement
(flow/anchor.tcl); only the registered releases then cross the die, with a
whole cycle.

Static IR drop is shared between the levels, whose drops add: 2.0% of the
supply in the tile and 1.0% at the top, within the 3% per rail.

Clock trees
~~~~~~~~~~~

Most of the block's power is clock power. In the workload the counter-group
gates open in 2.3% of the cycles, so the 1,152 gated counter flops of a tile
draw almost nothing, while the other 1,023 flops of the tile and the 2,642 of
the top are clocked in every cycle. The trees are therefore built to keep the
free-running part small: full leaves, the smallest leaf buffer that meets the
slew target, few levels, and no dummy loads.

The tile's tree is built by flow/hough_tile/cts.tcl, not by the tree builder.

=============================  ==================================================
Level                          Content
=============================  ==================================================
Leaves                         8 sinks each (the kit's fanout limit). On the
                               bit-slice grid a leaf takes four neighbouring bins
                               of one row and two flops of each bin's column: the
                               two one-hot flops, or two of the six counter flops.
                               The 639 other free flops are cut into groups of 8
                               by recursive bisection of their placed positions.
Leaf buffer                    sg13g2_buf_2, or sg13g2_buf_4 where the sinks'
                               slew at the slow corner would pass 0.18 ns
Counter-group gates            Each gate drives the 6 leaves of its group
                               directly and is placed in the middle of them. It
                               takes the place of the first branch level, so
                               gated and free flops are at the same depth.
First branch level             8 free leaves per buffer, sg13g2_buf_2 or
                               sg13g2_buf_4, whichever brings its flops' mean
                               arrival nearest the gated flops' mean, because the
                               gate is slower than a branch buffer
Upper levels                   sg13g2_buf_8 branches over the gates and first
                               branches, a sg13g2_buf_16 at their centre, and a
                               sg13g2_buf_16 beside the clock pin
=============================  ==================================================

The slew target of 0.18 ns at the slow corner keeps the clock pins under the
0.15 ns that sign-off allows at the typical corner, where slews are about two
thirds of the slow corner's. A flop's clock-pin energy hardly depends on that
slew: with the workload's activity, the tile's flops drew 6.26 mW behind
sg13g2_buf_8 leaves and 6.13 mW behind sg13g2_buf_2 leaves, while the leaves
themselves drew 2.2 mW less.

The top's tree keeps its own trunk (sg13g2_buf_16 repeaters at most 400 um
apart from the clock pin along the south edge and up beside the tile block to
the mouths of the horizontal channel), a tap for each region's registers and
clock gates there, and a sg13g2_buf_8 for each pair of tiles. The tree builder
builds a tree under each tap and under each clock gate, without dummy loads.
Its leaves are then resized as the tile's are, from sg13g2_buf_2 up. The SRAM
clock pins hang beside the nearest register leaf. Every group of sinks is then
brought by sg13g2_buf_4 delay buffers into one window of 0.26 ns at the slow
corner: the registers behind a gate move at the gate's clock pin, an SRAM at
its own buffer, the other registers at their leaf's input, and each pair of
tiles at its buffer. The window is centred on the tiles' registers, or later
where the latest group needs it, and a group is moved only as far as the
window's early edge. Release 1.0 instead brought every leaf within 0.07 ns of
the latest leaf of its group and every group within 0.07 ns of the latest
group, which took 487 delay buffers at the tree stage. On the routed top, two
ECO rounds move each group by whole delay buffers into the same window on the
extracted parasitics.

The tile's views are written with the edge that the top's channel wire gives
each tile's clock pin, because their arcs are single values. The figures are
in flow/tile_clock_pin.tcl, written by ``make tile-clock-pin`` from the routed
top, and ``make check-tile-clock-pins`` fails when a tile's pin is more than
0.02 ns from them.

Skew is limited to 0.30 ns between registers that a timing path joins, over
the whole block with the tiles' registers (``make check-flat``), at the slow
and fast corners. Release 1.0 held 0.30 ns over every register instead. That
spread counts pairs of registers that no path joins, such as a tile's counters
and the top's cluster buffers, whose skew no setup or hold check sees, and it
sets a window that costs delay buffers at full clock activity. The spread over
every register is still reported, and sign-off's setup and hold checks judge
every path with its own skew.

Antenna areas of the abstracts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A diode (sg13g2_antennanp) is placed beside every input pin of each level
except the clock pins before global routing, because the wires outside a level
reach the gates behind its pins. The abstract that the views stage writes for
each level gives every signal pin, clock pins included, one or both of two
figures taken from the routed database, leaving out a figure that is zero:

- ``ANTENNAGATEAREA`` is the sum of the gate areas of the cell inputs on the
  pin's net inside the level.
- ``ANTENNADIFFAREA`` is the sum of the diffusion areas of the drivers and
  diodes on that net.

Each cell's figure is the largest that its LEF gives for the pin: the kit's
standard-cell LEF, the SRAM LEFs, and at the top the tile's own abstract.
Neither figure names a layer, so a router and an antenna check count them from
the pin's layer up. The script is flow/antenna_lef.tcl, and it stops on a
signal pin that reaches no gate, driver or diode.

The top still places a diode beside each gate that a tile output drives. The
tile's driver joins such a net only at the tile's pin, on Metal2, so the lower
pieces of a top-level route to the gate are protected by the diode beside the
gate alone.

Size
----

The tile was synthesized at each accepted angle count with the project's
synthesis settings (ORFS Yosys with ``ABC_AREA``, kit Liberty, flattened).

==============  ===========  ======================================
N\ :sub:`A`     Tile cells   Note
==============  ===========  ======================================
8               24,142       2,797 flops, of which 1,536 counters
7               21,624
6               18,769       chosen
==============  ===========  ======================================

Six angles per tile come nearest the planned 16,000 cells, so
``ANGLES_PER_TILE`` is 6. From the differences, a row (64 counters, their
decode and two multipliers) costs about 2,700 cells and the rest of the tile
about 2,650. The planned tile size is corrected to 18,800 cells. The top's own
logic synthesized to 13,847 cells (run ``top-registered-reservation``), so the
block holds about 4 × 18,800 + 13,800 = 89,000 synthesized cells, against the
plan's 76,000.

Test
----

Every flop is a scan flop. Chains hold one clock domain each and at most about
1,400 flops. Each tile brings two chains to its pins, and the top brings the
eight tile chains and its own four (three core, one ring) to ``scan_in`` and
``scan_out``. Clock gates are instantiated through a wrapper around
sg13g2_slgcp_1 with its test enable on ``scan_en``, for counter groups in the
tiles and for the FIFO, pipeline and register banks at the top.
