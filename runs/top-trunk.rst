Top with its own clock trunk
============================

The routed top of run ``top-routed`` missed setup by 1.03 ns and hold by
0.42 ns, because the tree builder's single register tree spanned the 3 mm die
from the clock pin at the middle of the south edge: the ungated registers
reached their clock between 3.3 and 4.8 ns at the slow corner, and hold repair
at the fast corner then cost setup at the slow corner. This run rebuilds the
top's clock tree, on the tile whose core allows for its routed growth and whose
outputs leave through a sg13g2_buf_8 (run ``tile-buf8``).

Clock trunk and balancing
-------------------------

The tree stage (flow/pasni_cvt/cts.tcl) builds a trunk of sg13g2_buf_16
repeaters, at most 400 um apart, from the clock pin along the south edge under
the tiles and up beside the tile block to the mouths of the horizontal channel.
At each mouth a tap takes that region's registers and clock gates, and a
sg13g2_buf_8 the pair of tiles on that side, whose clock pins lie about 370 um
into the plain channel. The tree builder then builds a tree under each tap,
under each of the 25 clock gates and under the ring clock, and nothing else.

Measured on the placed top (slow corner, parasitics estimated from placement),
the ungated registers of each region then arrive within 2.33 to 2.68 ns. The
tree builder puts the gates on a short tree of their own, so the registers
behind them came 0.2 to 0.9 ns earlier than the ungated ones, and the tiles'
registers (pin arrival plus the tile's own tree, 1.11 to 1.33 ns in its slow
view) 0.1 ns earlier. Delay buffers (sg13g2_buf_4) ahead of the early taps,
gates and tile buffers bring every group's mean within 0.07 ns of the latest
group's. The first attempt balanced all groups at once and oscillated, since a
delay at a tap moves every gate behind it; the taps and tile buffers are now
balanced first and the gates after them, and a group that overshoots loses a
buffer again. The run's tree stage placed 44 delays and left the worst group
mean 0.071 ns from the target of 2.505 ns.

A first trial put rows under a soft blockage in the horizontal channel, so that
repeaters and the tiles' clock buffers could stand beside the tiles' pins. The
placer and repair put 120 cells there and the tiles' antenna diodes another
278, and global routing overflowed 467 times at the channels' crossing and
mouths. The channels are plain again, and the tiles' clock buffers stand at the
mouths.

Figures
-------

====================  ==========  ==========  ==========  ==========  ========
Run, stage            Setup (ns)  TNS (ns)    Hold (ns)   Hold TNS    Overflow
====================  ==========  ==========  ==========  ==========  ========
top-routed, GR        -2.471      -489.859    -0.615      -32.414     0
top-trunk-trial, GR   -0.151      -0.151      +0.101      0.000       0
top-trunk, tree       +0.011      0.000       +0.097      0.000       n/a
top-trunk, GR         -0.049      -0.049      +0.095      0.000       0
====================  ==========  ==========  ==========  ==========  ========

Setup is at the slow corner and hold at the worse of both corners, from the
flow's own estimates. ``top-trunk-trial`` was the same trunk on the 694 um tile
with the single-phase balancing.

Routing and the ECO
-------------------

Detailed routing ended with no violation; three rounds of antenna repair left
one net (``head_data[38]``) over the router's own antenna rule, which the
sign-off antenna check passes. Extracted, the routed top met setup (+0.051 ns
at the slow corner) and missed hold by 0.070 ns (slow) and 0.030 ns (fast).

The ECO stage (flow/eco.tcl) repairs the routed database with the parasitics
extracted from its wires, each extraction in a session of its own (extraction
reorders the wires of the database that it reads, and the router then stopped
on a slanted segment, DRT-1010). Cells that the repair leaves alone stay
locked; new and resized cells are legalized around them and only the nets that
they touch are routed again. A first version, tried on the database of
``top-routed``, fixed hold but lost 1 ns of setup, because repair put a
sg13g2_buf_1 on a reset net that drove 315 fF once routed: the ECO now takes no
sg13g2_buf_1.

The first sign-off run of the ECO's result (below) found 21 input ports that
met logic without a buffer and nine drivers over 600 fF, which the stage now
mends first: a buffer beside every input port that meets logic (110 ports),
and each driver over its limit on the extracted parasitics sized up or given a
buffer (13 drivers). A second round (flow/eco2.tcl) repairs the first round's
extracted result: it found one flop output over its limit at the typical
corner and gave it a buffer.

====================  ==========  ==========  ==========  ==========  ========
Run, stage            Setup (ns)  TNS (ns)    Hold (ns)   Hold TNS    Overflow
====================  ==========  ==========  ==========  ==========  ========
top-trunk, routed     +0.051      0.000       -0.070      -0.159      0
top-trunk, ECO 1      +0.040      0.000       +0.064      0.000       0
top-trunk, ECO 2      +0.040      0.000       +0.064      0.000       0
====================  ==========  ==========  ==========  ==========  ========

These rows are the flow's own figures on extracted parasitics (slow corner for
setup, the worse corner for hold). The final top has 666,048 instances with
fill, 331,847 um2 of standard cells and 52.1% utilization with the tiles and
SRAMs, on a die of 3330.17 by 1675.09 um.

Sign-off runs
-------------

The first full run (on the routed top before the ECO's port and electrical
mending) passed lock, design, size, equivalence, structure, crossings, bench,
coverage, placement, parasitics, antenna, slack, corners, grid, gate-level
simulation, clocks, constraints, exceptions, SDC, RTL, routing, power, macros,
IR drop, mutants and LVS, and found electrical misses (nine drivers over
600 fF, 21 input ports without a buffer). Its slack and clocks pending rows,
kept from ``top-routed``, matched nothing any more and failed as such. It was
stopped inside DRC once the ECO had changed the layout.

A second run on the first ECO's result failed power, IR, DRC, LVS and levels
for want of the tile's report, which a tile sign-off run started beside it had
emptied; its other checks passed, apart from electrical. The tile's run of
that time failed IR drop, since the generated power sources then took one
column of the top's straps beyond the end of the tile's Metal5 straps; the
generator now keeps to the straps' extent.

The recorded run (``signoff run signoff/pasni_cvt.toml --record``, after the
tile's recorded run with the corrected sources) ran on the second ECO round's
layout. Lock, size, design, structure, crossings, equivalence, bench,
placement, antenna, coverage, parasitics, grid, slack, gate-level simulation,
corners, power, constraints, clocks, exceptions, SDC, RTL, macros, routing, IR
drop, mutants and LVS passed. Electrical stays open, as listed in
signoff/pending::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place4806/X
        665.3 fF (at most 600), u_merger.broadcast_x[7]$_DFF_P_/Q 353.5 fF
        (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
        u_merger.broadcast_x[7]$_DFF_P_/Q 320.3 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_hit_ingress0.u_fifo.u_macro/B_REN 0.6419 ns (at most 0.5952)

The same misses appear in shift mode. When this record was written the run was
still inside DRC (the main deck and four of six extra-rule parts running, one
part ended), so the top has no verdict yet.
