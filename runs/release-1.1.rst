Release 1.1
===========

Run ``release-1.1``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
new clone of commit 0a6041f (tag ``v1.1``) beside the project's checkout,
with build/ a link to an empty folder, on 2026-12-24 from 17:59 to
19:09 for the sign-off runs and the first own checks; the strict antenna deck, the formal checks and the hand-off check were still running when this record was written. It rebuilt both levels from the RTL to GDS, wrote the hand-off
folders, ran the sign-off command with ``--release`` on both levels and then
the project's own checks.

Release 1.1 changes the clock trees of both levels (the specification, section
Clock trees), the tile's outline that follows from its smaller tree, and the
project's own checks. The RTL, the testbench, its cases and the limits are
those of release 1.0.

Times
-----

==================================================  ========
Step                                                Ended at
==================================================  ========
ORFS synthesis of both levels                       17:59
tile stages to ``final`` and its views              18:07
top ``13_droute``                                   18:18
top ECO rounds and clock balancing to ``19_eco4``   18:34
both GDS files, top views and hand-off folders      18:37
``signoff run signoff/hough_tile.toml --release``   18:41
``signoff run signoff/pasni_cvt.toml --release``    18:57
own checks (``make checks``)                        not ended at 19:09
==================================================  ========

Verdicts
--------

::

   SIGNOFF PASS hough_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: power_mw=8.9638 clock_power_mw=2.1686 sequential_power_mw=6.1298 setup_slack_ns=0.26438 hold_slack_ns=0.12817

   SIGNOFF PASS pasni_cvt: 31 passed; not applicable: frozen, rebuilt, faults
   figures: power_mw=47.96 clock_power_mw=5.5195 sequential_power_mw=5.8501 macro_power_mw=36.126 setup_slack_ns=0.072784 hold_slack_ns=0.050147

Both reports say ``"release": true``, and the lock check passed on both
levels. The own checks then ran (``make checks``):

::

   hough_tile (build/hough_tile/final.odb): check_floorplan: passed
   pasni_cvt (build/pasni_cvt/final.odb): check_floorplan: passed
   check_gds_inputs: passed
   check-scan: passed
   check-xprop: passed
   check_grid: passed
   FAIL utilization 55.7% is more than 2 points from 58%
   core_clk slow: spread 0.311 ns over every sink, not judged (late derate 1.05 on every arrival, tiles' trees included)
   check_clocks pasni_cvt slow: passed
   check_clocks pasni_cvt fast: passed
   func slow core_clk: path skew 0.270 ns, limit 0.30 ns
   flat_timing func slow: passed
   flat_timing func fast: passed
   flat_timing shift slow: passed
   flat_timing shift fast: passed
   check-flat-bad: the slow clock wire into u_tile0 failed the path skew, as it must
   tile_clock_pins slow: passed
   tile_clock_pins typ: passed
   tile_clock_pins fast: passed
   check-tile-clock-pins-bad: the doctored slow figure failed at all four pins, as it must

The tile's utilization (55.7%, from ``make check-clocks``) misses the 58%
target by more than 2 points, so ``make checks`` fails and ``make signoff``
cannot end ``signoff passed``. Every other own check that had ended passed.
The strict antenna deck, the hand-off check and the formal checks of the
surviving mutants had not ended when this record was written, and their
results on the release are not recorded here. On ``clock-trees-2``, the same
layouts, the hand-off check and its bad inputs passed as they must. The cause and the attempt to mend it
are in runs/clock-trees.rst.

The release's layouts are those of run ``clock-trees-2``: both GDS files have
the sha256 of that run's, which the sign-off runs with ``--record`` judged.

::

   443591767bf70ec33c894c556337987239fcb4ac004045e8862327277d07b365  hough_tile.gds
   e1d4d719f07948a0a807690b1d276f93e5ca15b06860d33f02f82e7ef7b98199  pasni_cvt.gds

Before and after
----------------

Release 1.0's figures are from its record (runs/release-1.0.rst) and, for the
clock figures, from ``signoff run --only clocks,power`` on a rebuild of commit
9d6ddb1 whose GDS files have the release's sha256. Cell counts are by
instance name in the final netlists: clock buffers are the trees' buffers,
trunk, taps and tiles' buffers included; delay buffers are ``clkdelay_*``;
dummy loads are the tree builder's buffers with no load; hold delay cells are
``hold*``.

==============================  ==========  ==========  ==========  ==========
Figure                          Tile 1.0    Tile 1.1    Top 1.0     Top 1.1
==============================  ==========  ==========  ==========  ==========
``power_mw``                    13.434      8.964       69.587      47.960
``clock_power_mw``              6.503       2.169       9.183       5.520
``sequential_power_mw``         6.265       6.130       5.933       5.850
Clock buffers                   577         295         746         749
Clock delay buffers             0           0           498         220
Dummy loads                     161         0           323         0
Hold delay cells                28          24          457         482
Insertion delay (slow mean)     1.386 ns    1.216 ns    2.377 ns    2.186 ns
Skew (``clock_skew_ns``)        0.234 ns    0.219 ns    0.239 ns    0.282 ns
Setup slack                     +0.374 ns   +0.264 ns   +0.156 ns   +0.073 ns
Hold slack                      +0.101 ns   +0.128 ns   +0.021 ns   +0.050 ns
==============================  ==========  ==========  ==========  ==========

The top's ``power_mw`` holds its four tiles at their own run's power and the
SRAMs (``macro_power_mw`` 36.126 mW in 1.1), and its ``clock_power_mw`` and
``sequential_power_mw`` count the top's own cells. The target of at most
56.0 mW is met with 8.0 mW to spare.

The tile's insertion delay falls by 0.17 ns and the top's by 0.19 ns. The
top's skew over its own registers rises from 0.239 to 0.282 ns, because its
groups now sit anywhere in a 0.26 ns window instead of within 0.07 ns of the
latest one. The skew that matters, between registers that a path joins, is
0.270 ns over the whole block at the slow corner (``make check-flat``).

Hold at the SRAM inputs
-----------------------

Release 1.0 held +0.021 ns at a data input of hit FIFO 0 at the fast corner.
Release 1.1's worst hold in sign-off is +0.050 ns at the fast corner, and
the flat check's worst hold at the fast corner is at an SRAM input too
(+0.050 ns, ``u_registers.u_bridge.access_data[16]`` into the geometry table's ``A_DIN[16]``). The margin rose, so no change was made for it.

Checks finished after this record
---------------------------------

The own checks that had not ended, and ``make drc-extra``, were run later on
the same clone and build (run ``release-1.1-rest``), with the routed files of
the release:

::

   Ant.b_Metal3: 4 markers
   Ant.b_Metal4: 4 markers
   Ant.b_Metal5: 4 markers
   Ant.b_TopMetal1: 4 markers
   Ant.b_TopMetal2: 4 markers
   strict antenna deck: 20 markers
   check-antenna failed: pasni_cvt
   diode_on_metal3: strict deck failed as it must, exit 1, 6 markers
   mutant24 passed
   mutant102 passed
   check-handoff pasni_cvt: pass
   outside_source: the check failed as it must

The strict antenna deck fails release 1.1's top. The markers are the gate
shapes of one hold delay cell beside the ``hit_y[1]`` pin in each of
``u_tile1`` and ``u_tile3``, with a cumulative ratio of 304 against the kit's
200. The tile's input diode on that net had been left 18 um from the pin,
reached only through Metal4, so the top's Metal3 wire to the pin counted
against the delay cell's gate alone. The tile's strict deck alone found 0
markers, because it cannot see the top's wire. Release 1.1.1 mends it
(runs/outline.rst).

``make drc-extra`` on the release 1.1 GDS passed (``PASS  drc  3 of 3 items
passed, 10495 s``), with 0 errors in every part of the maximum rule set. The
latch-up part alone took 2 hours 51 minutes on one core.
