Routed top
==========

The top was rebuilt from synthesis on the routed tile's views
(``tile-a6-routed``), with the merger's registered reservation and the top-four
capture of three angle bits, and taken to GDS in the same stages as the tile.
The four tiles are timed by their Liberty views, whose clock pins carry the
tile's insertion delay (0.97 to 1.21 ns at the slow corner). The SRAM clock
pins are left out of the tree builder's macro tree and each gets a buffer of
its own beside the nearest register leaf, so the memories are clocked at the
depth of the registers that they talk to.

Clock tree
----------

The first tree used the stage's buffer distance of 100 um. It reached the
registers between 3.7 and 5.3 ns at the slow corner, with the tiles' clock pins
at 2.5 ns::

   Clock core_clk
      5.33 source latency u_merger.broadcast_end$_DFF_PN0_/CLK ^
     -2.50 target latency u_tile2/core_clk ^

The tree builder puts the 25 clock gates and the four tiles on one macro tree
(7 levels) and the ungated registers on a register tree of 14 to 15 levels,
with an average sink wire of 3.5 mm across the 3.1 mm die. Registers behind
the gates therefore see their clock well before the ungated ones, and the
difference is not the same at both corners. Hold repair after global routing
inserted 394 delay cells at the fast corner, which broke setup at the slow
corner by 4.59 ns (``top-routed-first``), so that run was stopped before
detailed routing.

A buffer every 200 um on the top's trunk took the register tree to 10 or 11
levels and the latest register to 4.89 ns, with the gates at 2.97 ns
(``top-routed``). Hold repair after global routing still traded fast-corner
hold for slow-corner setup (152 delay cells, setup from -1.41 to -2.47 ns).
The run was routed to GDS to give sign-off its first look at the whole top.
Detailed routing ended with no violation, and nine antenna breaks after it
were mended with nine diodes and a second pass. The extracted top is much
better than the global-route estimate, at -0.69 ns of setup (slow) and
-0.45 ns of hold in the flow's own final report.

A look at the tree after repair showed where the time goes. The ungated
registers reach their clock between 3.29 and 4.77 ns (slow corner), the latest
ones in the cluster ingress at the far east corner (x = 2.9 mm, the root pin
being at the middle of the south edge), the gated ones between 3.47 and
4.07 ns, and the tiles' clock pins at 2.28 to 2.45 ns plus their own 1.2 ns.

Sign-off
--------

The first full run stopped four checks early, because the tile's report was
named by its folder rather than by its report.json. It also listed the
cluster word's unused bits 29:20 as unread inputs, and found that the reset
crossing entry had already taken the bridge's assertion synchronizers, so the
second reset entry matched nothing. All three are settled in the configuration.

In shift mode the raw resets were timed into the other domain's assertion
synchronizer against the 10 ns bound between the test clocks, on top of their
16 ns port budget::

   fail setup/shift/slow_1p08V_125C: -10.229 ns (at least 0), core_rst_n to
        u_ring_node.u_bridge.u_core_reset_sync.stage[0]$_DFF_PN0_/D

Those two crossings now have a bound of their own in the shift constraints,
26 ns from the port, which is its budget and a quarter of the test period, and
no hold check. A first attempt bounded every path from the reset ports, which
also caught the resets' own domain and broke recovery, and was withdrawn.

With these settled (third run), the shift-mode resets pass with 16.2 ns to
spare, and equivalence, structure, crossings, gate-level simulation, routing,
antennas, macros, grid, power, IR drop and LVS pass. The remaining misses come
from the tree and from the lack of a repair on the routed top, and stand in
the pending list:

======================================  ==================  ==========
Item                                    Worst               Limit
======================================  ==================  ==========
setup, func, slow                       -1.031 ns           0
hold, func, slow                        -0.419 ns           0
hold, func, fast                        -0.232 ns           0
recovery, func, slow                    -0.416 ns           0
port skew, func, slow                   0.969 ns            0.5 ns
clock slew, typical                     277 ps              150 ps
net slew, slow                          3.117 ns            2.507 ns
net capacitance, slow                   737 fF              600 fF
clock buffer fanout                     32                  8
======================================  ==================  ==========

Figures
-------

=====================  ==========  ==========  ==========  ==========  ========
Run, stage             Setup (ns)  TNS (ns)    Hold (ns)   Hold TNS    Overflow
=====================  ==========  ==========  ==========  ==========  ========
top-first, placed      -0.531      -4.602      -1.338      n/a         n/a
top-routed-first, GR   -4.587      -691.794    -0.424      -12.549     0
top-routed, tree       -0.338      -0.664      +0.087      0.000       n/a
top-routed, GR         -2.471      -489.859    -0.615      -32.414     0
top-routed, sign-off   -1.031      -32.440     -0.419      -11.370     0
=====================  ==========  ==========  ==========  ==========  ========

Setup is at the slow corner and hold at the worse of both corners. The flow's
rows come from its own estimates (placement, then global routes), with the scan
enable held at 0 for setup and free for hold, and the sign-off row from the
parasitics that sign-off extracted, in functional mode. The die is 3,151 by
1,585 um (4.995 mm2) at 54.0% utilization, with 20,980 placed cells and
1,535 mm of signal wire.

The routed top has had no repair on its extracted parasitics, and the
electrical misses (the tiles' candidate nets across the channel, a few long
nets and one root buffer of a gated tree) are of the kind such a repair
mends. The timing misses need a tree whose ungated registers arrive together,
with the far east corner no later than the rest, before any repair can close
setup and hold at both corners.
