Closure under the outline goals
===============================

Run ``closure`` signs off both levels on the final layouts, with the locked
limits that now hold the outline goals (``die_area_um2`` at most 540,000 um2
for the tile and 5,590,000 um2 for the top). Since ``clean-signoff`` the flow
streams both GDS files without dates under a content stamp, writes antenna
areas into both levels' abstracts and writes the top's own views. The tile's
layout is unchanged, and the top was rebuilt from its floorplan because the
tile's abstract is an input of every top stage. Everything ran on 4 threads
on 2026-12-23 and 2026-12-24, in the build folders of the checkout, with the
RTL frozen at fd6894c.

Runs
----

============================================  =============  ==========================================
Step                                          Time           Result
============================================  =============  ==========================================
tile views and GDS (flow of 1c858b2)          23:49 to 23:51 LEF with antenna areas on 49 pins
``signoff run signoff/hough_tile.toml``       23:53 to 00:04 SIGNOFF PASS, 29 checks, goals 1 of 1
top rebuilt with the new tile abstract (A)    23:52 to 00:43 hold -0.017 ns after ``18_skew2`` (flow)
top ``19_eco4`` (A)                           00:44 to 00:52 setup +0.212, hold +0.039 ns (flow)
``signoff run signoff/pasni_cvt.toml`` (A)    00:52 to 01:13 SIGNOFF PASS, setup +0.157, hold +0.039 ns
tile views at the clock edge, top rebuilt (B) 23:57 to 00:54 hold -0.002 ns after ``18_skew2`` (flow)
top ``19_eco4`` (B)                           00:54 to 01:04 setup +0.209, hold +0.021 ns (flow)
``signoff run signoff/pasni_cvt.toml`` (B)    01:06 to 01:24 SIGNOFF PASS, 31 checks, goals 3 of 3
``make checks`` on the routed files (B)       01:25 to 01:52 ``checks passed``
``make drc-extra`` on the B GDS               01:25 to 04:08 drc PASS, 0 markers in every part
============================================  =============  ==========================================

B is ``closure``. Its flow is that of commit 597324c, and its top sign-off read
the tile's sign-off report of 23:53, whose GDS and database are the same files
(same sha256) in both build folders. A is kept as the record of the first
rebuild.

Antenna areas in the abstracts
------------------------------

The views stage now writes ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on
every signal pin of both abstracts (flow/antenna_lef.tcl), for example on the
tile::

   PIN hit_valid
     DIRECTION INPUT ;
     USE SIGNAL ;
     ANTENNADIFFAREA 2.0154 ;
     ANTENNAMODEL OXIDE1 ;
       ANTENNAGATEAREA 0.1092 ;

With them the top's sign-off checks the tiles' inputs. ``clean-signoff``'s top
antenna check carried the note ``not checked, for want of ANTENNAGATEAREA in
the LEF: the inputs of hough_tile``; ``closure``'s carries none and passes
(``0 nets break an antenna rule``). The top's global-route antenna repair
found 135 violations in its first round, where it had found 137 with the old
abstract, and inserted 103 diodes in all, where it had inserted 116. The
diodes beside the top's inputs (124) and beside the gates that the tiles drive
(164) stay, for the reason given in the specification (Antenna areas of the
abstracts).

The hold miss that followed
---------------------------

The top's layout diverged from the repair round on, and after the clock
balancing's second round the flow's own timing showed one hold miss at the
fast corner::

   u_hit_ingress1.u_fifo.u_macro/A_DIN[16] (RM_IHPSG13_2P_256x32_c2_bm_bist)    1.40    1.38   -0.02 (VIOLATED)

The balancing moves whole groups of clock sinks on estimated clock wires, and
its repair judged this SRAM input before the moved clock nets were routed. A
fourth ECO round (flow/eco4.tcl, stage ``19_eco4``) repairs the balanced and
routed database with its extracted parasitics, as the first three rounds do.
It changed one cell and routed two nets again, and the miss became +0.039 ns
in A and +0.021 ns in B.

The tile's clock edge
---------------------

The tile's Liberty views are written by ``write_timing_model``, whose arcs are
single values taken at the input edge that the constraints give. Without a
transition on ``core_clk`` the edge was ideal, but on the routed top each
tile's clock pin sees 0.246 to 0.268 ns at the slow corner (0.121 to 0.126 ns
fast), at the end of its channel wire. The tile's first clock buffers are then
slower, and the tile's registers arrive 0.12 ns later than the view said. The
top's tree, balanced against the view, placed its own registers 0.12 ns early
against the tiles. Measured flat (OpenSTA with the top's and the tile's
netlists and scaled parasitics, every register's rising clock arrival at the
slow corner, derates at 1.0):

=======================  ==============  ==============  =======
Layout                   Top registers   Tile registers  Spread
=======================  ==============  ==============  =======
A (ideal edge)           2.240 to 2.474  2.398 to 2.647  0.407
B (``closure``)          2.244 to 2.483  2.299 to 2.538  0.294
=======================  ==============  ==============  =======

The views are now written with 0.27, 0.18 and 0.13 ns on the tile's clock pin
at the slow, typical and fast corners, the largest figures of the four tiles
on the ``clean-signoff`` top, rounded up (flow/views.tcl). The view's clock
tree path moved from 1.138 to 1.370 ns to 1.259 to 1.494 ns at the slow corner.
Through the new views the tiles' registers come out at 2.304 to 2.545 ns
against 2.299 to 2.538 ns flat. On the ``closure`` top the pins see 0.268 to
0.271 ns slow and 0.125 to 0.140 ns fast. The figure was read with scratch
OpenSTA scripts that are not part of the repository, so the flat spread above
is not repeated by any check.

GDS that rebuild byte for byte
------------------------------

KLayout writes the time of streaming into the library header and into every
structure. flow/gds_dates.py clears those dates after the stream, and the GDS
rule is redone only when the content of the DEF, the LEFs, the merged GDS
files or the stream scripts changes. The tile's database was streamed twice
with the stamp removed in between::

   ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc  first stream
   ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc  second stream

``make check-gds`` compares the tile GDS listed in the top's GDS stamp (the
file merged into the top's stream) with the one that the tile's sign-off
report names, the one that the top's sign-off report read and the file on
disk, and the top's GDS with its sign-off report. On ``closure``:

::

   build/hough_tile/final.gds merged into the top's stream: ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc
   build/hough_tile/final.gds judged by the tile's sign-off: ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc
   build/hough_tile/final.gds read by the top's sign-off: ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc
   build/hough_tile/final.gds on disk: ce19cc274c477cc1aa34970e5ff76f037aff862b81e8e09c0bd34282b31f7bcc
   build/pasni_cvt/final.gds judged by the top's sign-off: 24429bcbdb6229be2868f33789df2bb4539f730bd463af8f436b20466a0c2409
   build/pasni_cvt/final.gds on disk: 24429bcbdb6229be2868f33789df2bb4539f730bd463af8f436b20466a0c2409
   check_gds_inputs: passed

On a copy of the stamp with the tile's checksum changed it fails
(``FAIL build/hough_tile/final.gds differs between its sources``, exit 1), and
on a stamp line that it cannot parse it stops with ``unparsed line``.

Sign-off
--------

::

   SIGNOFF PASS hough_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   figures: synth_cells=18835 die_area_um2=5.3864e+05 cell_area_um2=3.0206e+05 power_mw=13.434 setup_slack_ns=0.37354 hold_slack_ns=0.10092
   PASS  goals        1 of 1 items passed, 0 s

   SIGNOFF PASS pasni_cvt: 31 passed; not applicable: frozen, rebuilt, faults
   figures: synth_cells=13838 die_area_um2=5.5783e+06 cell_area_um2=3.3867e+05 power_mw=69.587 setup_slack_ns=0.15646 hold_slack_ns=0.020755
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

====================================  ===============  ===========  ================
Figure                                ``clean-signoff``  A          B (``closure``)
====================================  ===============  ===========  ================
top setup slack, ns                   +0.293           +0.157       +0.156
top hold slack, ns                    +0.042           +0.039       +0.021
top cell area, um2                    338,832          338,645      338,672
top power, mW                         69.594           69.593       69.587
top IR drop, VSS                      0.190%           0.187%       0.186%
top clock skew (sign-off), ns         0.249            0.233        0.239
flat register spread, slow, ns        0.410            0.407        0.294
tile, every figure                    equal            equal        equal
====================================  ===============  ===========  ================

The top's setup margin fell from +0.293 to +0.156 ns on the same worst path
(``cluster_valid`` to ``cluster_ready``), whose placement changed with the
repair rounds. Both are inside the record's 2% of the period.

Own checks
----------

``make checks`` with the routed files, 01:25 to 01:52, ended ``checks passed``::

   hough_tile (build/hough_tile/final.odb): check_floorplan: passed
   pasni_cvt (build/pasni_cvt/final.odb): check_floorplan: passed
   check_gds_inputs: passed
   pasni_cvt: 12 chains flushed over 1344 shift cycles
   netlist: 2060 output samples to 3198.8 ns, 0 unknown
   hough_tile: 1716 of 1716 bit-slice registers found, worst displacement 0.00 um, 3.78 um allowed
   core_clk slow: skew 0.251 ns over every sink, limit 0.30 ns
   func slow setup all      worst   0.089 ns  cluster_valid -> u_decision.u_cluster_ingress.cluster_ready$_DFF_PN0_/D
   func fast hold all      worst   0.021 ns  u_hit_ingress0.port_data[21]$_DFF_P_/Q -> u_hit_ingress0.u_fifo.u_macro/A_DIN[21]
   strict antenna deck: 0 markers
   diode_on_metal3: strict deck failed as it must, exit 1, 6 markers
   mutant24 passed
   mutant102 passed

The grid check found every scripted register in place in all four tile
instances. The clock check reads the tiles' registers through their new views
(0.251 ns at the top at the slow corner, 0.114 ns fast). It counts the top's
own arrivals with the 5% late derate and the tile's tree from its view
without it, so its figure is smaller than the flat spread in the table above.
Flat timing passed in both modes at both corners. Across the tile boundary its
worst setup is +1.466 ns and its worst hold +0.210 ns.

Not done
--------

``make drc-extra`` (``signoff run -D decks=extra --only drc -j 3``) on the
``closure`` GDS (sha256 24429bcb...) ran from 01:25 to 04:08 and passed, 3 of 3
items, with 0 markers in every part: front end, back end, wells and the extra
parts extra0 to extra5, the latch-up part extra4 included (2 hours 38 minutes
on one thread). The run itself ends SIGNOFF PARTIAL, as an ``--only`` run does.
Density was not judged.

Record
------

runs/signoff.csv was renewed from the ``closure`` layouts with
``signoff run signoff/pasni_cvt.toml --only placement,parasitics,slack,power,routing,goals --record``
(8 figures written: setup +0.156461 ns, hold +0.020755 ns, cell area 338,672 um2,
wire length 1,502,190 um, power 69.5866 mW, the rest unchanged). That partial
run judged its goals without the bench, so its bench goals failed for want of
figures, as the full runs above did not. The tile's recorded figures did not
change.
