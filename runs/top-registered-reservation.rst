Top placement after the reservation and top-four fixes
=======================================================

The first placement of the top (``top-first``) missed setup at the slow corner
by 0.531 ns. Its worst path ran from ``u_hit_ingress0`` through the merger's
commit logic and about 2.4 ns of buffered wire across the die into
``u_decision.event_slot_free``, and the second group ended at the top-four list
behind the candidate capture registers::

   u_decision.event_slot_free$_DFF_PN1_/D           6.72    7.25   -0.53 (VIOLATED)
   u_decision.u_top_four.list_lower[7]$_DFF_P_/D    6.96    7.18   -0.22 (VIOLATED)

Two RTL changes followed. The merger now registers ``event_reserve``,
``event_number`` and ``event_discard`` at its output and ``event_slot_free`` at
its input, so the reservation crosses the die from register to register. A
commit is followed by at least ``ANGLES_PER_TILE`` − 1 shadow cycles, and the
merger sees the taken slot three cycles after its commit, so the stale flag is
never used. The top four now sorts the four arriving records in one stage and
merges them with the held list in the next, which cut the merge from about 22
gate levels to about 10 and added one cycle of latency (75 to 76 cycles on the
sustained workload, bench run ``test=workload``). Each tile's constant
``candidate_angle[3]`` is no longer captured, which removed the four
unconstrained capture registers.

The top was synthesized and placed again (``make pasni_cvt-timing THREADS=4``)
on the RTL of commit fd6894c with the tile views of the first routed tile.

======================  =============  =============
Figure                  top-first      this run
======================  =============  =============
Setup WNS, slow (ns)    -0.531         +0.002
Setup TNS, slow (ns)    -4.602         0.000
Setup WNS, fast (ns)    +1.941         +1.598
Synthesized cells       13,432         13,847
Placed instances        16,588         17,182
======================  =============  =============

Clocks are ideal at this stage, so hold (-0.643 ns slow, -0.265 ns fast) is not
judged here. It is judged after the clock tree, with the tile's views written
after its own tree.
