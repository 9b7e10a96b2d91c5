Top on scaled parasitics, with balanced clock leaves
====================================================

Sign-off of ``top-trunk`` found four drivers over their capacitance limit and
two hit FIFO pins over their slew limit, which the ECO's own check had passed.
The cause was the parasitics, not the channel. The kit's extraction rules are
nominal, and the sign-off command reads the same extraction with its
capacitance scaled on the SPEF's C_UNIT line::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow read that extraction unscaled at every corner. The 1.5 mm net of
``place4806`` came to 595 fF there and to 665 fF in sign-off, and its
sg13g2_buf_2 (600 fF) was never sized up, though a sg13g2_buf_4 takes
1.2 pF. flow/scaled_spef.tcl now writes each corner's copy with the sign-off's
scale, and the ECO rounds, the final report, the tile's views and the
project's clock and flat-timing checks read those copies.

Tile views
----------

Read nominal, the tile's slow view put the clock-to-output 40 ps early and the
fast view 17 ps late (for example 1.845 against 1.884 ns, and 0.806 against
0.789 ns, at the smallest load). The views are now written from their corner's
scaled copy, one corner a session, and the top was rebuilt from its floorplan
on them.

Runs
----

``top-eco-scaled`` repeated only the ECO on the routed database of
``top-trunk``. Read scaled, that database had 28 drivers over a limit, and the
ECO sized them up or buffered them, but repair could not close the input path
``cluster_valid`` to ``cluster_ready`` (-0.072 ns, RSZ-0075 on every
rebuffering) and the hit FIFO's B_REN and B_MEN kept 0.66 ns of slew behind a
stronger driver 0.6 mm away. The ECO now puts a buffer beside an SRAM pin that
is over its slew limit. The run was stopped after its second round.

``top-views`` rebuilt the top on the new views with the same clock tree as
``top-trunk``. Its sign-off run passed electrical (19 of 20 items, the
twentieth being the stale pending row, which failed as unused) and every other
check that ended: slack, clocks, IR, LVS, mutants and all DRC parts but two.

``cluster_valid`` failed in the flow because its capture register sits on a
leaf 0.5 ns earlier than the mean arrival that the port budget counts from.
Within each tap's tree the tree builder left the registers 0.31 to 0.35 ns
apart, latest at the regions' north and south ends. ``top-leaves`` balances
the leaves before the groups (flow/pasni_cvt/cts.tcl): a leaf earlier than its
group's latest by more than 0.07 ns gets sg13g2_buf_4 delays ahead of it, or
ahead of its registers where its buffer also drives a subtree. A first version
counted the tree builder's dummy loads (``clkload*``, outputs open) as
subtrees, treated 1,350 registers as leaves of their own and placed 1,204
delays. It was stopped at the tree stage. With the dummy loads left out, three
rounds placed 446 leaf delays.

=========================  ============  ============  ==========
Placed top, slow corner    top-views     top-leaves    change
=========================  ============  ============  ==========
West registers (ns)        2.324-2.642   2.697-2.825
East registers (ns)        2.360-2.620   2.663-2.790
Balancing delays           43            489           +446
Group target (ns)          2.508         2.746         +0.238
=========================  ============  ============  ==========

Figures
-------

The flow's own figures, on the scaled extraction from the routed stage on
(setup at the slow corner, hold at the worse corner):

=======================  ==========  ==========  ==========  ========
Run, stage               Setup (ns)  TNS (ns)    Hold (ns)   Overflow
=======================  ==========  ==========  ==========  ========
top-eco-scaled, routed   -0.071      -0.071      -0.065      0
top-eco-scaled, ECO 1    -0.072      -0.072      +0.051      0
top-views, tree          +0.026      0.000       +0.095      n/a
top-views, GR            +0.039      0.000       +0.100      0
top-views, routed        +0.163      0.000       -0.064      0
top-views, ECO 2         +0.013      0.000       +0.060      0
top-leaves, tree         +0.116      0.000       +0.092      n/a
top-leaves, GR           -0.102      -0.698      +0.096      0
top-leaves, routed       -0.095      -0.665      +0.030      0
top-leaves, ECO 2        +0.161      0.000       +0.051      0
top-leaves, ECO 3        +0.161      0.000       +0.051      0
=======================  ==========  ==========  ==========  ========

The setup misses of ``top-leaves`` at global route and after routing were
eight hit FIFO queue registers behind weak gates (a sg13g2_nand2_1 driving
177 fF at 1.64 ns of slew), which the ECO's first round sized up. The routed
``top-leaves`` has 337,341 um2 of standard cells (332,890 in ``top-views``),
52% utilization with the tiles and SRAMs, and no router or antenna violation
after its ECO.

Sign-off
--------

The first sign-off run of ``top-leaves`` (after two ECO rounds) failed
electrical on one pin::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_merger.broadcast_y[6]$_DFF_P_/Q 316.3 fF (at most 300)

The second round's own report showed it too, since that round's rerouting
made it. A third round (flow/eco3.tcl) gave the flop a buffer, and the run was
started again with --record on that layout. Lock, design, size, structure,
equivalence, bench, crossings, placement, parasitics, electrical (19 of 19),
antenna, slack (42 of 42), coverage, corners, clocks, constraints, exceptions,
SDC, grid, gate-level simulation, power, routing, macros, RTL, IR drop,
mutants (29 of 30 and 18 of 20, survivors 24, 102 and 109) and LVS (13 of 13)
passed.

The DRC of the top is most of a run. In ``top-trunk`` the maximum rule set
took 3.6 hours and the latch-up part (run flat on one thread) was stopped
after 5 hours without an end; every DRC part that ended reported 0 markers in both
``top-trunk`` and ``top-views``. The DRC of ``top-leaves`` with the kit's extra
rules was stopped unfinished at the end of a session.

The top's configuration now leaves the kit's extra rules out of its sign-off
run (``decks.extra_rules = false``, which the command allows above 10,000
cells and which a release run applies), and runs them in a run of their own
(``-D decks=extra --only drc``). The sign-off run on ``top-leaves``
(``signoff run signoff/pasni_cvt.toml --record -j 8``, 15:18 to 16:05) ended
``SIGNOFF PASS``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2632 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.29211 hold_slack_ns=0.051212 power_mw=69.517 ...
   SIGNOFF PASS pasni_cvt: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are in runs/signoff.csv. The main rules took 17 minutes of the
DRC (front end, back end and wells). The tile's sign-off was run again with
the current bench (``--record``, own output folder) and ended ``SIGNOFF PASS``
on the same GDS. Density is not judged (the command's default; the layout has
no metal fill).

The project's own clock check on the routed ``top-leaves`` reads the
registers at 2.308 to 2.702 ns and the SRAM clock pins at 2.144 to 2.291 ns
(slow corner), a skew of 0.559 ns against the check's 0.30 ns. The leaf
balancing held on the placed estimate only, and the SRAM buffers, siblings of
the leaves, did not follow their leaves' delays. Flat timing passes in both
modes at both corners (worst setup +0.132 ns, worst hold +0.051 ns).
