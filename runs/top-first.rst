First placement of the top
==========================

The top was placed with the four tiles as blocks, each timed by the views of
the placed tile (``tile-a6-stitched``), written one corner a session. The die
is 3142.5 by 1581.3 um at 52.8% utilization, with the tiles as a 2 by 2 block
and 30 um channels, the hit FIFOs and the geometry table on the west side and
the cluster buffers on the east side.

Setup at the slow corner misses by 0.531 ns (TNS -4.602 ns) on two groups of
paths in the decision path. The first ends at the registered
``event_slot_free``, the second at the top-four list, both behind the
candidate capture registers::

   u_decision.event_slot_free$_DFF_PN1_/D           6.72    7.25   -0.53 (VIOLATED)
   u_decision.u_top_four.list_lower[7]$_DFF_P_/D    6.96    7.18   -0.22 (VIOLATED)

Hold at the fast corner misses by 1.338 ns on the paths from the tiles'
candidate outputs into ``u_decision.u_top_four.capture_*``. The tile's views
were written before its clock tree was built, so their clock-to-output has no
insertion delay, while the top's clocks are still ideal. Hold is therefore not
judged here, and it must be checked again with views of the tile after its tree.

Four capture registers (``u_decision.u_top_four.capture_angle[3]``, ``[7]``,
``[11]`` and ``[15]``) are unconstrained, because each tile's
``candidate_angle[3]`` is a constant output with no arc in its Liberty view. The
flow's timing stage therefore stops on this database.

======================  ==========  ==========  ==========
Corner                  WNS (ns)    TNS (ns)    Hold (ns)
======================  ==========  ==========  ==========
slow (1.08 V, 125 C)    -0.531      -4.602      -0.850
fast (1.32 V, -40 C)    +1.941      0.000       -1.338
======================  ==========  ==========  ==========

The run was not routed, so overflow and DRC were not measured.
