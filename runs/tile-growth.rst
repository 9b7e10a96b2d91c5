Tile core sized for the routed cell area
========================================

The routed tile of ``tile-a6-routed`` passed every check of the sign-off
command, but its utilization was 64.9% against the specification's 58% (the
project's own utilization check)::

   utilisation_pct 64.87983770287141      (sign-off figure, tile-a6-routed)

The floorplan stage sized the core from the synthesized cells, with the scan
flops at their scan size, at 58%. The routed database holds 301,735 um2 of
cells in a 465,067 um2 core, so cell area grew by a factor of 1.12 from the
floorplan's estimate (269,700 um2) to routing. The growth is 591 tie cells
for flops without a reset, the output port buffers, the clock tree and the
repair buffers.

The tile's settings now carry that measured growth (``routed_growth 1.12``),
and the core is sized from the estimate times the growth. The run below was
made from the flow as committed with that change, in a separate build folder,
with ``make hough_tile-final THREADS=4``.

======================  ================  ================
Figure                  tile-a6-routed    tile-a6-growth
======================  ================  ================
Die (um)                694.0 x 694.0     733.9 x 733.9
Core area (um2)         465,067           519,517
Routed cell area (um2)  301,735           301,802
Utilization             64.9%             58.1%
Setup WNS, slow (ns)    +0.359 (sign-off) +0.636 (flow)
Hold WNS, fast (ns)     +0.092 (sign-off) +0.099 (flow)
======================  ================  ================

The ``tile-a6-growth`` figures are the flow's own final report, from its
extracted parasitics. The sign-off command has not been run on this tile yet,
and the top was routed on the smaller tile of ``tile-a6-routed``, so the top
must be rebuilt around the 733.9 um tile.
