Routed tile
===========

The tile was taken from placement to GDS in the project's own OpenROAD stages:
clock tree, repair at the slow and fast corners, global route, antenna repair,
fill, detailed route and the final database, DEF and parasitics, and was then
streamed with KLayout. Its views for the top (abstract LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF and SDC) come from the routed database,
one corner a session, from the constraints without their driving cells.

The tree runs through the 24 counter-group clock gates with leaf clusters of
eight sinks, the kit's fanout limit, and a buffer every 100 um on the trunk. It
reaches the registers at 1.20 ns (slow corner) with 0.27 ns of skew. Global
routing with adjustments of 0.65 on Metal2 and 0.15 on Metal3 and Metal4 left
no overflow (Metal2 at 71% of its reduced capacity). Detailed routing ended
with no violation, and check_antennas with none after the diodes were placed.

First sign-off run
------------------

The first full run (``tile-a6-routed-first``) failed three checks::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 16 ports meet logic with no buffer or pad between: candidate_angle[0], ...
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1: BENCH FAIL, after: ERROR 3.8 ns: cycle 0: decision for event number f7 ...
   ERROR record       runs/signoff.csv has no row for hough_tile

Every candidate output is driven by its output register, whose Q also feeds
the next scan flop's SCD, so the port net had other loads. Each output port now
gets a buffer of its own in the placement stage (``buffer_ports -outputs``),
and the tile was rebuilt from placement (``tile-a6-routed``).

The gate-level runs failed in the first clock cycle, in the top's RTL around
the tile: from a random start the reset synchronizers came up released, and
``decision_valid`` rose before the bench's first reset edge. With the bench now
starting its resets high, all 24 gate-level runs of the second run passed.

The second run failed only on its own pending row for gatesim, which no longer
had anything under it. With the row removed, the third run ended SIGNOFF PASS
(``tile-a6-routed``), with 27 checks passed and the figures recorded in
runs/signoff.csv.

Six bit-slice registers were resized by the repair after global routing. They
kept their scripted places but lost their fixed status, which the final stage
now restores. Every bit-slice register lies at its scripted location in the
routed tile.

Figures
-------

======================  ==========  ==========  ==========  ========  =====  ==========  ===========
Run                     Setup (ns)  TNS (ns)    Hold (ns)   Overflow  DRC    Die (um2)   Utilization
======================  ==========  ==========  ==========  ========  =====  ==========  ===========
tile-a6-stitched        +0.868      0.000       +0.049      n/a       n/a    481,692     n/a
tile-a6-routed-first    +0.406      0.000       +0.094      0         0      481,692     64.8%
tile-a6-routed          +0.359      0.000       +0.092      0         0      481,692     64.9%
======================  ==========  ==========  ==========  ========  =====  ==========  ===========

Setup is sign-off's worst slack over both modes at the slow corner (1.08 V,
125 C), hold its worst at the fast corner (1.32 V, -40 C), both from parasitics
that sign-off extracted itself. The placed row has ideal clocks. The kit's
extraction rules hold one nominal model, so the SPEF handed to the top is the
same for all three corners.
