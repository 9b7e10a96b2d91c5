Release 1.1.1
=============

Run ``release-1.1.1``: a new clone of commit 8af5f86 beside the project's
checkout, with build/ a link to an empty folder, built with ``make all
handoff THREADS=8`` on 2026-12-24 from 23:00 to 23:55. The clone was then
fast-forwarded to commit 81d2633 (tag ``v1.1.1``), which adds only the
sign-off records of run ``outline-3`` (runs/signoff.csv) and changes no input
of the flow, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran the
sign-off command with ``--release`` on both levels and then the project's own
checks. The hand-off manifests name commit 8af5f86, at which they were built.

Release 1.1.1 is release 1.1 with the tile's outline from the growth of its
scripted clock tree, the cluster link's ready register and its state fixed
beside their pin, the input diodes moved beside the gate nearest their pin
after hold repair, and the tile's views written at the midpoint of the four
tile clock pins' edges (runs/outline.rst). The RTL, the testbench, its cases
and the limits are those of release 1.0.

Times
-----

==================================================  ========
Step                                                Ended at
==================================================  ========
ORFS synthesis of both levels                       23:01
tile stages to ``final`` and its views              23:10
top ``13_droute``                                   23:30
top ECO rounds and clock balancing to ``19_eco4``   23:51
both GDS files, top views and hand-off folders      23:55
``signoff run signoff/hough_tile.toml --release``   00:01
``signoff run signoff/pasni_cvt.toml --release``    00:19
==================================================  ========

Both GDS files have the sha256 of run ``outline-3``, whose sign-off runs with
``--record`` wrote the records that the release compares:

::

   6933c1ca15533696e81a4aa25fa8a66c4b2ddac8381b497b6c91b17ab04a6302  hough_tile.gds
   32696f81c318e63f06b414159c5f63827824b50bbcf55b137f1526e80763871b  pasni_cvt.gds

Verdicts
--------

::

   SIGNOFF PASS hough_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: power_mw=9.0028 setup_slack_ns=0.41657 hold_slack_ns=0.10509 die_area_um2=5.1777e+05

   SIGNOFF PASS pasni_cvt: 31 passed; not applicable: frozen, rebuilt, faults
   figures: power_mw=48.231 setup_slack_ns=0.48092 hold_slack_ns=0.052227 die_area_um2=5.4163e+06

Both reports say ``"release": true``, and the lock and record checks passed on
both levels.

The own checks then ran (``make checks``) and all passed, so ``make
signoff`` ended ``signoff passed`` at 00:54:

::

   check_gds_inputs: passed
   check-scan: passed
   check-xprop: passed
   check_grid: passed
   check_clocks hough_tile slow: passed
   check_clocks pasni_cvt slow: passed
   flat_timing func slow: passed
   flat_timing shift slow: passed
   check-flat-bad: the slow clock wire into u_tile0 failed the path skew, as it must
   tile_clock_pins slow: passed
   check-tile-clock-pins-bad: the doctored slow figure failed at all four pins, as it must
   strict antenna deck: 0 markers
   strict antenna deck: 0 markers
   bad_input passed
   mutant24 passed
   mutant102 passed
   check-handoff pasni_cvt: pass
   unmatched_name: the check failed as it must
   checks passed
   signoff passed

The tile's utilization is 57.7% and the top's 51.9% (``make check-clocks``).
The flat path skew is 0.295 ns at the slow corner and 0.113 ns at the fast
one, against the project's limit of 0.30 ns. The tile clock pins measured
0.123 to 0.154 ns at the slow corner against the views' 0.138 ns.

Before and after
----------------

Release 1.0's and 1.1's figures are from their records (runs/release-1.1.rst).
Cell counts are by role in the final databases (flow/tree_report.tcl on
final.odb), the other figures from the power and clock checks of each
sign-off run.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          Tile 1.0    Tile 1.1    Tile 1.1.1  Top 1.0     Top 1.1     Top 1.1.1
==============================  ==========  ==========  ==========  ==========  ==========  ==========
``power_mw``                    13.434      8.964       9.003       69.587      47.960      48.231
``clock_power_mw``              6.503       2.169       2.207       9.183       5.520       5.627
``sequential_power_mw``         6.265       6.130       6.125       5.933       5.850       5.851
Clock buffers                   577         295         295         746         749         733
Clock delay buffers             0           0           0           498         220         313
Dummy loads                     161         0           0           323         0           0
Hold delay cells                28          24          24          457         482         532
Insertion delay (slow mean)     1.386 ns    1.216 ns    1.239 ns    2.377 ns    2.186 ns    2.261 ns
Skew (``clock_skew_ns``)        0.234 ns    0.219 ns    0.248 ns    0.239 ns    0.282 ns    0.355 ns
Setup slack                     +0.374 ns   +0.264 ns   +0.417 ns   +0.156 ns   +0.073 ns   +0.481 ns
Hold slack                      +0.101 ns   +0.128 ns   +0.105 ns   +0.021 ns   +0.050 ns   +0.052 ns
Die area                        538,639     538,639     517,767     5,578,318   5,578,318   5,416,303
Tile utilization                58.1%       55.7%       57.7%
==============================  ==========  ==========  ==========  ==========  ==========  ==========

The power target of at most 56.0 mW is met with 7.8 mW to spare. Against
release 1.1 the top's own clock network draws 0.11 mW more, because the
smaller tiles gave the window balancing 93 more delay buffers. Hold at the
SRAM inputs is +0.052 ns at the fast corner, at a data input of cluster
buffer 0 (release 1.0: +0.021 ns at hit FIFO 0, release 1.1: +0.050 ns).

The kit's extra DRC rules
-------------------------

``make drc-extra THREADS=4`` ran on the GDS of run ``outline-3``, which has
the release's sha256, from 23:09. By 00:44 the front, back and well tables
and parts extra0, extra1, extra2, extra3 and extra5 of the maximum rule set
had ended with 0 errors. The latch-up part extra4 (rules LU.c and LU.c1),
which took 2 hours 51 minutes on release 1.1's GDS, had not ended when this
record was written, so the run has no verdict. It was not run in the
release's own clone.
