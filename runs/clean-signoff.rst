Sign-off from a clean checkout
==============================

Run ``clean-signoff``: ``make signoff THREADS=4`` in a new checkout of commit
c19275f, with build/ an empty folder, on 2026-12-23 from 19:17 to 21:10
(1 hour 53 minutes). It rebuilt both levels from the RTL to GDS with the
committed flow, ran the sign-off command in full on both levels and then the
project's own checks (``make checks`` on the routed files). Log kept outside
the checkout; the excerpts below are copied from it.

Times
-----

====================================================  ==============
Step                                                  Ended at
====================================================  ==============
ORFS synthesis of both levels                         19:17
tile stages to ``13_droute`` and ``final``            19:28
tile views, one corner a session (slow, typ, fast)    19:29
top stages to ``12_fill``                             19:32
top ``13_droute``                                     19:51
top ECO rounds ``14_eco``, ``15_eco2``, ``16_eco3``   20:07
top clock balancing ``17_skew``, ``18_skew2``         20:19
top ``final`` and both GDS                            20:20
``signoff run signoff/hough_tile.toml -j 4``          20:30
``signoff run signoff/pasni_cvt.toml -j 4``           20:46
own checks                                            21:10
====================================================  ==============

Flow
----

The routed figures equal those of the recorded runs to the digits printed::

   hough_tile final: setup_wns_slow_ns 0.374 hold_wns_fast_ns 0.101 cell_area_um2 302063 core_area_um2 519517
   pasni_cvt final:  setup_wns_slow_ns 0.349 hold_wns_slow_ns 0.156 hold_wns_fast_ns 0.042 cell_area_um2 338832 core_area_um2 5467789

The earlier build folder no longer existed, so the files themselves were not
compared with those of ``tile-buf8`` and ``top-skew``; a clean
rebuild earlier the same day had given identical databases stage by stage
up to the top's detailed routing.

Sign-off
--------

::

   SIGNOFF PASS hough_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   figures: synth_cells=18835 cell_area_um2=3.0206e+05 power_mw=13.434 setup_slack_ns=0.37354 hold_slack_ns=0.10092
   PASS  drc          3 of 3 items passed, 520 s
           note: density was not checked

   SIGNOFF PASS pasni_cvt: 31 passed; not applicable: frozen, rebuilt, faults
   figures: synth_cells=13838 cell_area_um2=3.3883e+05 power_mw=69.594 setup_slack_ns=0.293 hold_slack_ns=0.042155
   PASS  drc          3 of 3 items passed, 829 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught; control: 18 of 20 caught (survivors 24, 102, 109)
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed

Both runs compare their figures with runs/signoff.csv (``record``) and
match. The top's run counts 31 checks where ``top-skew`` counted 30: here the
tile's report stood in the same build folder, so ``levels`` and ``goals`` ran
and ``record`` was not left out.

Own checks
----------

``make checks`` with the routed files ended ``checks passed``:

- scan shift: 2 chains of the tile and 12 of the top flushed over 1,344 shift
  cycles, every chain at its planned length;
- four-state reset: 2,060 output samples to 3,198.8 ns, 0 unknown, in the RTL
  and the netlist;
- grid location: 1,716 of 1,716 registers at 0.00 um in the tile and in each
  of the four instances;
- clocks and utilization: tile 58.1%, skew 0.246 ns slow and 0.079 ns fast;
  top 52.2%, core-clock skew 0.249 ns slow (registers 2.357 to 2.593 ns, SRAM
  pins 2.380 to 2.434 ns, tiles 2.348 to 2.597 ns) and 0.108 ns fast, ring
  clock 0.160 ns slow;
- flat timing: worst setup +0.130 ns (functional, slow), worst hold +0.042 ns
  (functional, fast), across the tile boundary at least +1.225 ns of setup
  and +0.244 ns of hold;
- strict antenna deck: 0 markers on both levels; on its bad input 6 markers
  where the kit's deck gives 0;
- mutant 24 proof: proved, and both bad inputs fail at an output.

The floorplan check, which ``make checks`` does not run, passed on both final
databases right after (``LEVEL=... DATABASE=build/LEVEL/final.odb openroad
-exit tests/check_floorplan.tcl``).

Later on the same layouts
-------------------------

- ``make check-formal`` at commit 51b93db adds the proof for mutant 102; CI
  ran it from an empty clone (commit 8b72f3e) and it passed.
- The flat-timing check of commit 51b93db counts the unannotated drivers
  without a net (967 a run, the tree's dummy clock loads) and fails on a name
  that is neither a pin nor a net; on these layouts it passes with the paths
  above.
- ``make drc-extra`` (``signoff run signoff/pasni_cvt.toml -D decks=extra
  --only drc -j 3``), started at 20:28 on this GDS, ran the kit's main and
  extra DRC rules on the top and ended at 23:10::

     PASS  drc          3 of 3 items passed, 9561 s
             note: black boxes, not checked inside: hough_tile (passed in build/signoff/hough_tile/report.json)
             note: density was not checked
     SIGNOFF PARTIAL pasni_cvt (not signed off): 1 passed; not run: lock, design, ... (every other check)

  Each part of the deck, from its log (markers in its report):

  ======  =======  =======
  Part    Markers  Minutes
  ======  =======  =======
  front   0        5
  back    0        4
  wells   0        10
  extra0  0        78
  extra1  0        27
  extra2  0        7
  extra3  0        9
  extra4  0        156
  extra5  0        4
  ======  =======  =======

  extra4 holds the latch-up rules (LU.c and LU.c1, 0 errors each), run flat
  on one thread; on ``top-trunk`` it had been stopped after 5 hours without
  an end.
