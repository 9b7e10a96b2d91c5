Tile placement with a static tile index
=======================================

The first placed tile (eight angles, ``tile-a8-first``) missed setup at the
slow corner by 2.38 ns. Every failing endpoint was a ``cosine_term`` or
``sine_term`` register, and the worst path started at ``tile_index``, went
through the angle table and the whole multiplier, and carried the 3.0 ns input
budget of a channel port::

   3.000    3.000 ^ input external delay
   0.006    3.006 ^ tile_index[0] (in)
   ...
   0.064    9.288 v row[1].u_row.cosine_term[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -2.380   slack (VIOLATED)

``tile_index`` is tied to the tile's number at the top and never changes, so it
has no channel budget. It now has an input delay of 0, a bound of two core
periods (``set_max_delay 15.0 -ignore_clock_latency``) and no hold check, and
the tile's configuration lists it as a static crossing. With the bound at one
period the same path still missed by 0.158 ns (``tile-a6-index-bound``), which
a static select does not need to meet.

The same run showed that synthesis had merged the eight rows' copies of the
broadcast hit into one register that fed all multipliers. The copies are now
kept apart by a ``keep`` attribute that the tile's synthesis hook sets on the
``hit_valid_copy``, ``hit_x_copy`` and ``hit_y_copy`` registers, so each row's
copy can stand at the row's west end.

=====================  ==========  ==========  ==========
Run                    WNS (ns)    TNS (ns)    Hold (ns)
=====================  ==========  ==========  ==========
tile-a8-first          -2.380      -277.834    0.049
tile-a6-index-bound    -0.158      -0.309      0.049
tile-a6-static-index   +0.909      0.000       0.049
=====================  ==========  ==========  ==========

Slack is at placement, with ideal clocks, scan flops, clock gates, 5% derates
and 0.2 ns of setup uncertainty. Hold is at the fast corner before the clock
tree, so it was not judged. The angle count changed from eight to six between
the first and the second run.
