Release 1.2
===========

Run ``release-1.2``: a new clone of commit db6cb79 beside the project's
checkout, with build/ a link to an empty folder, built with ``make all
handoff THREADS=8`` on 2026-12-25 from 09:26 to 10:20. The clone was then
fast-forwarded to commit 2a42e21, which adds the testbench's latency, ready
and GEOMETRY_HIGH checks, the documents and the top's sign-off record and
changes no input of the flow, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` passed in full (10:47 to 11:53). Because the top's
core came out 0.48 um narrower, its straps cross the tiles 0.48 um further
east than the tile's power sources said. These were rewritten from the
routed top (``make tile-power-sources``), the clone was fast-forwarded to
commit d327f78 (tag ``v1.2``), and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran again on the same build. The figures below are
from that second run, whose verdicts and checks equal the first one's. The
hand-off manifests name commit db6cb79, at which they were built.

Release 1.2 is release 1.1.1 with one change to the RTL. GEOMETRY_HIGH, the
staging register of a geometry entry's bits 47:32, was cleared by a core
reset together with the thresholds, while the ring master that owns it runs
on through a core reset. A GEOMETRY write that followed a core reset was then
answered ``done`` and stored bits 47:32 as zero. The register now has no
reset, like the table that it feeds (16 flops whose ``RESET_B`` is tied
high). The tile's RTL is unchanged, and so is its GDS.

Cause and test
--------------

With the testbench of release 1.1.1, the reset sweep of ``test=write_reset``
accepted an entry stored with GEOMETRY_HIGH cleared after a core reset. The
sweep now fails on it, and a new step of the same run writes GEOMETRY_HIGH,
applies a core reset for 200 ns with no request in flight, writes the
GEOMETRY entry 30 core cycles later and reads both back. On the RTL of
release 1.1.1 (``make check-bench-bad``, patch geometry_high_reset) the run
fails with:

::

   geometry entry 7f reads 00008f1d7042 after a core reset between GEOMETRY_HIGH cf8b
     and the write of 8f1d7042, expected cf8b8f1d7042
   geometry entry reads 00007f0f3caf after a reset 0.0 ns into a write of 05617f0f3caf
     over 5f3b70000093, stored with GEOMETRY_HIGH cleared

On the new RTL the run printed, in the bench step of the top's release
sign-off:

::

   note: GEOMETRY_HIGH cf8b kept through a core reset, entry 7f stored cf8b8f1d7042
   note: 304 reset points checked, geometry table read back
   note: core reset, 45 writes lost, 115 carried out, 0 stored with GEOMETRY_HIGH cleared
   note: ring reset, 34 writes lost, 62 carried out, 0 stored with GEOMETRY_HIGH cleared
   note: both reset, 33 writes lost, 15 carried out, 0 stored with GEOMETRY_HIGH cleared

The other state that a ring write uses was read in rtl/cvt_registers.sv and
rtl/cvt_bridge_core.sv. The held address and data and the staged high half
already had no reset, and the write strobes are cleared synchronously, so a
strobe set before the reset's first edge completes with the held data. The
thresholds and the status counters are reset by definition. The formal
check of mutant 24 ties the two copies' GEOMETRY_HIGH at power-up, as it
ties the other flops without a reset, and still passes.

The same release brings the testbench's judgement of latency and ready in
``test=back_to_back``, ``test=cluster_lag`` (with the new case of
48-cluster event pairs) and ``test=late_clusters``, and its bad inputs (the
verification notes, sections Testbench and Testbench faults). The workload
run's stimulus and printed output are unchanged.

Times
-----

==================================================  ========
Step                                                Ended at
==================================================  ========
ORFS synthesis of both levels                       09:27
tile stages to ``final`` and its views              09:35
top placement (``9_placed``)                        09:36
top ``13_droute``                                   09:51
top ECO rounds and clock balancing to ``19_eco4``   10:15
both GDS files, top views and hand-off folders      10:20
first ``make signoff --release``, commit 2a42e21    11:53
second run: tile sign-off, tag ``v1.2``             11:58
second run: top sign-off                            12:16
second run: own checks, ``signoff passed``          12:53
==================================================  ========

The top's sign-off record (runs/signoff.csv) was written by a run of the same
build with ``--record`` (10:30 to 10:46, SIGNOFF PASS, 30 passed). The tile's
record is release 1.1.1's, which the tile's release run matched.

::

   6933c1ca15533696e81a4aa25fa8a66c4b2ddac8381b497b6c91b17ab04a6302  hough_tile.gds
   3b77a1bb937fedfa5aa182a918d3e43b69f4525e92623362cf0f2fdea5b508ed  pasni_cvt.gds

The tile's GDS has release 1.1.1's sha256.

Verdicts
--------

::

   SIGNOFF PASS hough_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: power_mw=9.0028 setup_slack_ns=0.41657 hold_slack_ns=0.10509 die_area_um2=5.1777e+05

   SIGNOFF PASS pasni_cvt: 31 passed; not applicable: frozen, rebuilt, faults
   figures: power_mw=47.781 setup_slack_ns=0.75083 hold_slack_ns=0.052056 die_area_um2=5.4158e+06

Both reports say ``"release": true``, and the lock and record checks passed on
both levels. The top's coverage is 99.8% of lines and 99.2% of branches, and
29 of 30 mutants and 18 of 20 control mutants are caught. The survivors are
24, 102 and 109, as in release 1.1.1.

The own checks then ran (``make checks``) and all passed, so ``make
signoff`` ended ``signoff passed``. The lines of the second run:

::

   check_floorplan: passed (both levels)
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
   check-bench-bad: every bad input failed its runs, as it must
   checks passed
   signoff passed

The flat path skew is 0.291 ns at the slow corner and 0.102 ns at the fast
one, against the project's limit of 0.30 ns. The tile clock pins measured
0.122 to 0.134 ns at the slow corner against the views' 0.138 ns, so the
west and east tiles now differ by 0.012 ns (release 1.1.1: 0.031 ns). The
utilizations are 57.7% (tile) and 51.9% (top). The four-state check passes
with GEOMETRY_HIGH unknown after power-up. The register feeds only the
geometry SRAM's write data and the ring's read data, and the check judges
control outputs.

No ECO script or metal change was written for this release. The top's ECO
rounds (stages ``14_eco`` to ``19_eco4``) are stages of every build and ran
as scripted.

Before and after
----------------

Release 1.1.1's figures are from runs/release-1.1.1.rst. Cell counts are by
role in the final databases (flow/tree_report.tcl on final.odb), the other
figures from the power and clock checks of each sign-off run.

==============================  ==============  ==========  ==========
Figure                          Tile 1.1.1/1.2  Top 1.1.1   Top 1.2
==============================  ==============  ==========  ==========
``power_mw``                    9.003           48.231      47.781
``clock_power_mw``              2.207           5.627       5.175
``sequential_power_mw``         6.125           5.851       5.861
Clock buffers                   295             733         778
Clock delay buffers             0               313         159
Dummy loads                     0               0           0
Hold delay cells                24              532         415
Insertion delay (slow mean)     1.239 ns        2.261 ns    2.172 ns
Skew (``clock_skew_ns``)        0.248 ns        0.355 ns    0.262 ns
Port skew (``port_skew_ns``)    0.135 ns        0.150 ns    0.109 ns
Setup slack                     +0.417 ns       +0.481 ns   +0.751 ns
Hold slack                      +0.105 ns       +0.052 ns   +0.052 ns
Die area (um2)                  517,767         5,416,303   5,415,842
Utilization                     57.7%           51.9%       51.9%
==============================  ==============  ==========  ==========

The top was placed and routed again from a netlist that differs in 16 flops,
and its placement, tree and repairs came out differently. The window
balancing of the top's tree needed 159 delay buffers instead of 313, and hold
repair 415 cells instead of 532, so its own clock network draws 0.45 mW less.
The die is 461 um2 smaller, because the top's core is sized from the
synthesized area. The worst hold is +0.052 ns at the fast corner, now at
hit FIFO 0's address pin ``A_ADDR[6]`` (release 1.1.1: a data input of
cluster buffer 0), and the worst setup +0.751 ns at the slow corner.

The kit's extra DRC rules
-------------------------

``make drc-extra THREADS=4`` ran on an exact copy of the release build, whose
top GDS has the sha256 above, from 10:30 to 13:24:

::

   PASS  drc          3 of 3 items passed, 10447 s
           note: black boxes, not checked inside: hough_tile (passed in build/signoff/hough_tile/report.json)
           note: density was not checked

Every table (front, back, wells) and every part of the maximum rule set
(extra0 to extra5, the latch-up rules LU.c and LU.c1 in extra4) has 0
markers. The tile's own sign-off runs the extra parts on the tile.
