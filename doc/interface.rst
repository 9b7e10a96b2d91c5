Pasni-CVT interface
===================

This document gives what is seen at the ports and registers of ``pasni_cvt``
and ``hough_tile``. The arithmetic, the tables and the latency budget are in
the specification.

Top ports
---------

==================  ====  =====  ==========  =====================================
Port                Dir   Width  Edge        Function
==================  ====  =====  ==========  =====================================
core_clk            in    1      south       core clock, 133 MHz
core_rst_n          in    1      south       core reset, active low
hit0_valid          in    1      west        hit link 0 word valid
hit0_data           in    32     west        hit link 0 word
hit0_ready          out   1      west        hit link 0 ready
hit1_valid          in    1      west        hit link 1 word valid
hit1_data           in    32     west        hit link 1 word
hit1_ready          out   1      west        hit link 1 ready
cluster_valid       in    1      west        cluster word valid
cluster_data        in    32     west        cluster word
cluster_ready       out   1      west        cluster ready
decision_valid      out   1      east        one cycle per decided event
decision_veto       out   1      east        veto bit
decision_track      out   32     east        track word
ring_clk            in    1      south       ring clock, 20 MHz
ring_rst_n          in    1      south       ring reset, active low
ring_in_valid       in    1      south       ring byte valid
ring_in_data        in    8      south       ring byte
ring_out_valid      out   1      south       ring byte valid
ring_out_data       out   8      south       ring byte
scan_en             in    1      south       scan shift enable
scan_mode           in    1      south       test mode (reset bypass, SRAMs off)
scan_in             in    12     south       chain inputs
scan_out            out   12     south       chain outputs
==================  ====  =====  ==========  =====================================

Chains 2t and 2t+1 belong to tile t. Chains 8 to 10 are the top's core-clock
chains, and chain 11 is its ring-clock chain.

Tile ports
----------

All tile signal pins are on its north edge.

==================  ====  =====  ==============================================
Port                Dir   Width  Function
==================  ====  =====  ==============================================
core_clk            in    1      core clock
core_rst_n          in    1      core reset, already synchronized by the top
tile_index          in    2      static, selects the tile's angle constants
hit_valid           in    1      a hit is on hit_x and hit_y
hit_end             in    1      merged end marker
hit_x, hit_y        in    10     hit position
candidate_valid     out   1      a candidate record is on the outputs
candidate_found     out   1      the angle has a best bin
candidate_angle     out   4      local angle, 0 to N_A − 1
candidate_bin       out   5      best bin
candidate_upper     out   3      upper count of the best bin
candidate_lower     out   3      lower count of the best bin
scan_en             in    1      scan shift enable
scan_mode           in    1      test mode
scan_in             in    2      chain inputs
scan_out            out   2      chain outputs
==================  ====  =====  ==============================================

All inputs and outputs are registered next to their pins. The record timing
is given in the specification under Hough tile.

Links
-----

The three links use valid/ready. A word is transferred in a cycle in which
both valid and ready are high. Ready is driven from a register. Cycles after a
reset are counted from its rising edge: cycle n after the rise is the one that
begins at the n-th rising clock edge after it. Ready is low while the core is
in reset, and rises in the third ``core_clk`` cycle after ``core_rst_n``
rises, once the reset synchronizer has released. A word offered in that first
cycle is taken.

Hit word:

=======  =============================================================
Bits     Content
=======  =============================================================
31:30    type: 0 hit, 1 end of event, 2 and 3 reserved
29       barrel half (hit)
28:25    sector (hit)
24:22    layer (hit)
21:14    strip (hit)
11:0     event number (end of event)
=======  =============================================================

Cluster word:

=======  =============================================================
Bits     Content
=======  =============================================================
31:30    type: 0 cluster, 1 end of event, 2 and 3 reserved
19:10    energy (cluster)
9:0      azimuth (cluster)
11:0     event number (end of event)
=======  =============================================================

Bits not listed for a type are ignored. A reserved word is dropped and counted
in ``WORDS_RESERVED``, and has no other effect.

Decision
--------

``decision_valid`` is high for one cycle per decided event, in event order.
``decision_veto`` and ``decision_track`` carry the result in that cycle and are
zero otherwise. The track word is defined in the specification. There is no
ready, so the receiver must always accept.

Register ring
-------------

The ring carries byte-wide packets of seven bytes on ``ring_clk``, sent in
seven consecutive cycles with ``ring_in_valid`` high. A packet starts at the
first valid byte after a cycle with ``ring_in_valid`` low. A gap inside a packet
discards the partial packet. After its reset the node ignores input until it
has seen ``ring_in_valid`` low for one cycle, so a packet cut by a reset is
never taken in part. The ring reset is released inside the node two
``ring_clk`` edges after ``ring_rst_n`` rises, so the first packet that can be
taken starts in the third ``ring_clk`` cycle after the rise (two edges of
release, and ``ring_in_valid`` low in the second cycle). A packet that starts
earlier is ignored and gets no response. The node sends its packets on ``ring_out_valid`` and
``ring_out_data`` as seven consecutive bytes with at least one idle cycle
between packets.

======  =========================================================
Byte    Content
======  =========================================================
0       header: bit 7 response, bits 6:4 status, bits 3:1 node, bit 0 write
1, 2    register address, high byte first
3 to 6  data, high byte first
======  =========================================================

This block is node 0. A response (bit 7 set), or a request for another node
(node field not 0), is forwarded unchanged. A request with node field 0 is a
request to this block. It is answered by one
response, with bit 7 set, the status below, the request's node, address and
write bit, and the read data (for a read) or the write data exactly as sent
(for a write). A read with status other than done returns zero data. In a
request, bits 6:4 of the header and the data bytes of a read are ignored.

======  ==========  ====================================================
Status  Name        Meaning
======  ==========  ====================================================
0       done        the access was carried out
1       busy        a previous request is still in progress, nothing done
2       timeout     the geometry table found no free cycle, nothing done
3       reset       the core is in reset, or its reset cut the access
4       address     no register at this address, nothing done
======  ==========  ====================================================

The ring has one master, which keeps one request outstanding and waits for its
response before it sends the next request. The node queues at most two
packets for output. A packet that arrives while that queue is full is dropped.
A ring reset can lose a request or its response, so the master repeats a
request whose response does not arrive within its own time-out. A core reset
never does: the request is answered.

Registers
---------

Addresses count 32-bit words. Unlisted bits read as zero and ignore writes.

=============  ======================  ====  =======  ===========================================
Address        Name                    Type  Reset    Content
=============  ======================  ====  =======  ===========================================
0x0000         ID                      RO    0x43565401  block identifier
0x0001         IP_CUT                  RW    40       10:0, impact-parameter cut in cm
0x0002         MIP_ENERGY_MIN          RW    20       9:0, lowest MIP energy
0x0003         MIP_ENERGY_MAX          RW    80       9:0, highest MIP energy
0x0004         AZIMUTH_WINDOW          RW    12       9:0, match window in azimuth units
0x0005         GEOMETRY_HIGH           RW    none     15:0, bits 47:32 of a geometry entry
0x0010         EVENTS_DECIDED          RO    0        15:0, decisions sent, wrapping
0x0011         EVENTS_DROPPED          RO    0        15:0, events dropped by pairing, wrapping
0x0012         WORDS_RESERVED          RO    0        15:0, reserved words on any link, wrapping
0x0013         CLUSTERS_DROPPED        RO    0        15:0, clusters beyond 256, wrapping
0x0014         HITS_OUT_OF_RANGE       RO    0        15:0, hits with x or y out of range, wrapping
0x1000-0x10FF  GEOMETRY                RW    kept     entry (address − 0x1000)
=============  ======================  ====  =======  ===========================================

A write to GEOMETRY stores ``{GEOMETRY_HIGH, data}`` as the whole 48-bit
entry, so an entry changes at once. A read of GEOMETRY returns bits 31:0 and
loads bits 47:32 into GEOMETRY_HIGH. GEOMETRY_HIGH has no reset and, like
the table, keeps its content through a core reset, so its value after
power-up is undefined until it is written or loaded. A write to a read-only
register is answered ``done`` and has no effect.

Where requests meet
-------------------

==============================================  =======================================================
Case                                            Outcome
==============================================  =======================================================
Ring access to the geometry table while hits    The access waits for a merger cycle that issues no hit;
flow                                            hits are never delayed. A write applies from the next
                                                event's first hit.
Ring write to a threshold register in the       The event sees the old value; the next event sees the
cycle in which an event samples thresholds      new one.
Ring write to GEOMETRY_HIGH, then a request     GEOMETRY_HIGH holds the last value written or loaded;
from another master                             one master must own the staging register.
Core reset between a write to GEOMETRY_HIGH     The GEOMETRY write stores ``{GEOMETRY_HIGH, data}``
and a GEOMETRY write                            with the value written, because a core reset leaves
                                                GEOMETRY_HIGH as it is.
Core reset during a GEOMETRY read               The read is answered ``reset``, and GEOMETRY_HIGH
                                                holds either its old value or the entry's bits 47:32.
Several status pulses in one cycle              Every pulse is counted, up to three in one cycle on
                                                one counter. A read in the cycle of an increment
                                                returns the value before it.
Cluster event arrives while both buffers hold   ``cluster_ready`` falls until the older buffer is
unreplayed events                               released.
End-of-event words of the two hit links in      Popped in any cycle; the merged end marker is issued
different cycles                                once both are popped, in one slot.
Hit links' event numbers differ                 The merged event is dropped without a decision, the link
                                                that is behind drops through the other's number, and
                                                both restart at the next event.
Hit event and cluster event numbers differ      The event that is behind is dropped and counted; no
                                                decision leaves for a dropped hit event.
Both match units reserved at an end marker      The merger holds the merged end marker; hit FIFOs absorb
                                                the stall.
Request while the previous is in progress       Answered ``busy``.
Request while the core is in reset              Answered ``reset``.
Core reset during a ring access                 Answered ``reset``; a write was either carried out whole
                                                or not at all.
Ring reset during a ring access                 No response; a write was either carried out whole or not
                                                at all.
==============================================  =======================================================
