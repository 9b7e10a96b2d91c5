Release 1.0
===========

Run ``release-1.0``: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a
new clone of commit f6ce279 beside the project's checkout, with build/ a link
to an empty folder, on 2026-12-24 from 01:55 to 03:54 (1 hour 58 minutes). It rebuilt both levels
from the RTL to GDS, wrote the hand-off folders, ran the sign-off command with
``--release`` on both levels and then the project's own checks. CI ran from a
second empty clone of the same commit with an empty HOME at the same time.

Times
-----

==================================================  ========
Step                                                Ended at
==================================================  ========
ORFS synthesis of both levels                       01:56
tile stages to ``final`` and its views              02:06
top stages to ``12_fill``                           02:09
top ``13_droute``                                   02:25
top ECO rounds to ``16_eco3``                       02:39
top clock balancing ``17_skew``, ``18_skew2``       02:50
top ``19_eco4``, ``final``, both GDS                02:58
top views and hand-off folders                      02:59
``signoff run signoff/hough_tile.toml --release``   03:05
``signoff run signoff/pasni_cvt.toml --release``    03:25
own checks (``make checks``)                        03:54
==================================================  ========

Verdicts
--------

::

   SIGNOFF PASS hough_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: bench_event_cycles=200 bench_latency_cycles=76 synth_cells=18835 die_area_um2=5.3864e+05 core_area_um2=5.1952e+05 cell_area_um2=3.0206e+05 wire_length_um=9.3641e+05 power_mw=13.434 period_ns=7.5 setup_slack_ns=0.37354 hold_slack_ns=0.10092 timed_endpoints=11970 exceptions=6 excepted_endpoints=266 max_delays_ns=15

   SIGNOFF PASS pasni_cvt: 31 passed; not applicable: frozen, rebuilt, faults
   figures: bench_event_cycles=200 bench_latency_cycles=76 synth_cells=13838 die_area_um2=5.5783e+06 core_area_um2=5.4678e+06 cell_area_um2=3.3867e+05 wire_length_um=1.5022e+06 power_mw=69.587 period_ns=7.5 setup_slack_ns=0.15646 hold_slack_ns=0.020755 timed_endpoints=12029 exceptions=18 excepted_endpoints=372 max_delays_ns=43.5

The own checks then passed, and ``make signoff`` ended ``signoff passed``::

   hough_tile (build/hough_tile/final.odb): check_floorplan: passed
   pasni_cvt (build/pasni_cvt/final.odb): check_floorplan: passed
   check_gds_inputs: passed
   pasni_cvt: 12 chains flushed over 1344 shift cycles
   netlist: 2060 output samples to 3198.8 ns, 0 unknown
   check_grid: passed
   core_clk slow: skew 0.251 ns over every sink, limit 0.30 ns
   flat_timing func slow: passed
   flat_timing func fast: passed
   flat_timing shift slow: passed
   flat_timing shift fast: passed
   strict antenna deck: 0 markers
   diode_on_metal3: strict deck failed as it must, exit 1, 6 markers
   mutant24 passed
   mutant102 passed
   checks passed
   signoff passed

Both reports say ``"release": true``, and the lock check passed on both
levels.

Every figure above equals the ``closure`` run's to the digits printed, and so
do the README's targets table and runs/signoff.csv within the record check's
bounds (``record 17 of 17`` on both levels). The release runs leave out the
kit's extra DRC rules on both levels, as the command does above 10,000 cells.

The same files
--------------

The release rebuilt the same files as ``closure``. The top's routed database
(``cmp``), both GDS files and every hand-off view except the parasitics are
byte for byte equal to those of ``closure``::

   24429bcbdb6229be2868f33789df2bb4539f730bd463af8f436b20466a0c2409  pasni_cvt.gds
   ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc  hough_tile.gds

The hand-off SPEF files differ in one line, the ``*DATE`` line that the
extraction writes, so they are not reproducible byte for byte.

The kit's extra DRC rules
-------------------------

``make drc-extra`` was not run in the release checkout. It runs for about
2 hours 40 minutes, and the release's top GDS is the same file (same sha256)
as the ``closure`` GDS, on which ``make drc-extra`` started at 01:25:

::

   PASS  drc          3 of 3 items passed, 9733 s
           note: density was not checked
   SIGNOFF PARTIAL pasni_cvt (not signed off): 1 passed; not run: lock, design, ...

It ended at 04:08 with 0 markers in every part of the deck (front end, back
end, wells, extra0 to extra5, latch-up included). A run of the same deck on
the release clone's copy of the file was not made.

Hand-off
--------

``build/handoff/hough_tile/`` and ``build/handoff/pasni_cvt/`` each hold 11
files and MANIFEST.tsv, which names for each file its sha256, its source in
build/, the final database and its sha256, and commit f6ce279 without local
changes:

==========================  =====================================================
Level                       Files
==========================  =====================================================
``hough_tile``              hough_tile.gds, hough_tile.lef, hough_tile_slow.lib,
                            hough_tile_typ.lib, hough_tile_fast.lib, hough_tile.v,
                            hough_tile_slow.spef, hough_tile_typ.spef,
                            hough_tile_fast.spef, hough_tile.func.sdc,
                            hough_tile.shift.sdc
``pasni_cvt``               pasni_cvt.gds, pasni_cvt.lef, pasni_cvt_slow.lib,
                            pasni_cvt_typ.lib, pasni_cvt_fast.lib, pasni_cvt.v,
                            pasni_cvt_slow.spef, pasni_cvt_typ.spef,
                            pasni_cvt_fast.spef, pasni_cvt.func.sdc,
                            pasni_cvt.shift.sdc
==========================  =====================================================

CI
--

``.ci/run`` from an empty clone of f6ce279 with an empty HOME ended
``ci passed`` in 9 min 26 s on 4 threads. That clone lies outside the
project's folder, so its lock check had no lock to compare and reported N/A.
The release clone lies beside the project's checkout, and its lock check
passed on both levels.
