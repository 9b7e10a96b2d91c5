Top with its clock balanced on the routed layout
================================================

The routed ``top-leaves`` passed sign-off but missed the project's own clock
check: at the slow corner its registers arrived at 2.308 to 2.702 ns and the
SRAM clock pins at 2.144 to 2.291 ns, a skew of 0.559 ns against the check's
0.30 ns. The tree stage balances on parasitics estimated from placement, and
the SRAM clock buffers hang beside the leaves without their delays.

A listing of every core-clock sink on the extracted ``top-leaves`` showed the
cause in groups, not scattered sinks:

========================================================  ===============
Sinks (slow corner, scaled extraction)                    Arrival (ns)
========================================================  ===============
registers behind the cluster-ingress stage-2 gate         2.700 to 2.702
registers behind the hit-ingress queue and port gates     2.602 to 2.654
the tiles' registers (tile pin and the tile's own tree)   2.348 to 2.597
registers behind the stage-1 and broadcast gates          2.313 to 2.350
four west leaves of the tap tree                          2.308 to 2.312
SRAM clock pins                                           2.144 to 2.291
========================================================  ===============

Every clock gate had two to five delay buffers ahead of it from the tree
stage's group balancing, so a late gated group can lose one. The tiles cannot
move within themselves (0.249 ns of their own tree), so they set the window.

Change
------

Two ECO rounds, stages ``17_skew`` and ``18_skew2`` (flow/skew.tcl,
flow/skew2.tcl, flow/pasni_cvt/skew.tcl), run after ``16_eco3``. Each first
reads the arrivals at every core-clock sink from its own extraction, then
moves each group by whole delay buffers into a window of 0.26 ns centred on
the tiles' registers: registers behind a gate at the gate's clock input, an
SRAM at the input of its own clock buffer, other registers at their leaf's
input. A late group loses delay buffers that are ahead of it, an early one
gets sg13g2_buf_4 delays (0.137 ns each, the median of the tree stage's
delays on the extraction). The round then repairs, legalizes and routes as
the other ECO rounds do.

Run ``top-skew`` (flow of this commit, started from the routed ``16_eco3`` of
``top-leaves``, 4 threads):

- ``17_skew``: 21 groups moved, 18 delays added and 6 taken out (predicted
  spread 0.249 ns, from 0.559 ns); 76 cells new, resized or moved, 148 nets
  routed again. Its extraction showed one hold miss of -0.035 ns at the fast
  corner, a hit FIFO data pin whose SRAM clock had moved 0.137 ns later
  (the SRAM's hold time is 0.34 ns).
- ``18_skew2``: no group outside the window; the repair mended the hold miss
  (19 cells, 38 nets routed again, 0 router violations).

Figures
-------

=======================  ==========  ==========  ==========  ==========
Run, stage               Setup (ns)  TNS (ns)    Hold (ns)   Skew (ns)
=======================  ==========  ==========  ==========  ==========
top-leaves, ECO 3        +0.161      0.000       +0.051      0.559
top-skew, 17_skew        +0.280      0.000       -0.035      0.249
top-skew, 18_skew2       +0.349      0.000       +0.042      0.249
=======================  ==========  ==========  ==========  ==========

Setup at the slow corner, hold at the worse corner, skew from
``make check-clocks`` (slow corner, every core-clock sink, the tiles' own
tree included). Setup went from +0.161 to +0.349 ns; the paths behind that
gain were not traced. Standard-cell area went from 337,373 to 338,832 um2.

Sign-off
--------

``signoff run signoff/pasni_cvt.toml --record -j 8`` on the final layout
(16:22 to 17:05), with the kit's main DRC rules::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1933 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.293 hold_slack_ns=0.042155 power_mw=69.594 cell_area_um2=3.3883e+05 ...
   SIGNOFF PASS pasni_cvt: 30 passed; not applicable: frozen, rebuilt, faults, record

Mutants: 29 of 30 and 18 of 20, the same survivors (24, 102, 109) as on
``top-leaves``.

Own checks on the final databases (``make checks`` with the routed files,
3 threads): scan shift through every chain, four-state reset, grid location,
flat timing (both modes, both corners; worst setup +0.130 ns, worst hold
+0.042 ns), strict antenna deck 0 markers, clock check: core clock skew 0.249
ns slow and 0.108 ns fast (registers 2.357 to 2.593 ns, SRAM pins 2.380 to
2.434 ns at the slow corner, mean register insertion 2.487 ns). The floorplan
check passes on both final databases (run by hand).

The tile's GDS was streamed again by make in this checkout (the rule follows
file dates); it differed from the signed one only in its header date, and the
signed file was put back before the top's sign-off run.
