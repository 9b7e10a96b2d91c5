Tile outline
============

Runs ``outline-1`` to ``outline-3`` rebuilt both levels, on 8 threads, to
bring the tile to its utilization target after the smaller clock tree of
release 1.1 had left it at 55.7% against 58% within 2 points. Release 1.1 kept
release 1.0's outline because the one attempt at a smaller tile,
``clock-trees-3`` (runs/clock-trees.rst), missed setup at the top on the
cluster link.

Cause
-----

The tile's outline follows from its synthesized area times a growth factor to
the routed database. The factor was 1.12, measured with the stock clock tree.
The scripted tree has 12,500 um2 less cell area, so the routed tile fills
55.7% of the outline. With the measured factor of 1.076 the tile is 719.56 um
square instead of 733.92 um, and the top shrinks with it.

In ``clock-trees-3`` the smaller top missed setup by 0.097 ns from
``cluster_valid`` to ``cluster_ready``:

::

   Startpoint: cluster_valid (input port clocked by core_clk)
   Endpoint: u_decision.u_cluster_ingress.cluster_ready$_DFF_PN0_
        1    0.633    0.064    0.136    7.502 ^ wire9088/X (sg13g2_buf_16)
        2    0.052    0.081    0.865    8.367 ^ rebuffer8734/X (sg13g2_buf_16)
                                        -0.097   slack (VIOLATED)

The ready register and the state that it is computed from (the fill port and
the two held flags) depend only on the west port's valid and type bits and on
the registered buffer releases. The placer had put all four beside the cluster
buffers in the east region (x = 2559 to 2806 um in release 1.1), so the valid
crossed the horizontal channel to them on one wire of 1.7 mm, and ready crossed
back to its west pin. No repeater can stand in the channel.

Fix
---

A new top stage, ``6_anchor`` (flow/anchor.tcl), fixes those four registers
30 um inside the core beside the ``cluster_valid`` pin before global
placement. Only the registered releases then cross the die, with a whole
cycle. The tile's growth is 1.076 (flow/hough_tile/settings.tcl).

Runs
----

``outline-1`` (commit cecee67) routed the smaller tile (57.7%) and a top at
51.9%. Global routing estimated -0.921 ns of setup on a path from the top
four's capture registers to the match units' read pointers, which the first
ECO round repaired. The routed top ended at +0.442 ns of setup and +0.051 ns
of hold in the flow. ``make check-tile-clock-pins`` then failed:

::

   FAIL u_tile0/core_clk transition 0.119 ns at the slow corner is more than 0.02 ns from the 0.154 ns of flow/tile_clock_pin.tcl
   FAIL u_tile2/core_clk transition 0.119 ns at the slow corner is more than 0.02 ns from the 0.154 ns of flow/tile_clock_pin.tcl

The west tiles' clock pins now see 0.119 ns and the east tiles' 0.143 ns, and
the views had taken the slowest pin of the previous top. ``make
tile-clock-pin`` now writes the midpoint between the fastest and the slowest
pin, because one view serves four tiles.

Release 1.1's top had meanwhile failed the strict antenna deck of ``make
check-antenna`` with 20 markers, four gate shapes on each of five layers with a
cumulative ratio of 304 against the kit's 200. They were the inputs of one hold
delay cell beside the ``hit_y[1]`` pin in each of ``u_tile1`` and ``u_tile3``,
whose input diode the legaliser had left
18 um away, reached only through Metal4. The top's Metal3 wire to the pin was
then counted against the delay cell's gate alone. The groute stage of both
levels now moves each input diode beside the gate nearest its pin after hold
repair (28 in the tile, 114 at the top). The strict deck found 0 markers on
``outline-1``'s top, which was built before that change, so the fault
depends on where the legaliser leaves the diodes.

``outline-2`` (commit 775731a, with the midpoint figures of ``outline-1``)
ended at +0.481 ns of setup and +0.052 ns of hold. Its sign-off runs passed
every check but the record, whose figures were those of release 1.1. The
tile drew 9.003 mW and the top 48.216 mW. Its tile clock pins moved again, to
0.123 ns (west) and 0.154 ns (east) at the slow corner, and the east pins
missed the midpoint of ``outline-1`` (0.131 ns) by 0.003 ns over the
tolerance. The file was written again from ``outline-2`` (0.138, 0.093 and
0.068 ns), whose spread of 0.031 ns fits within the tolerance either way.

``outline-3`` (commit 7c85ce0) rebuilt the tile's views and the top with those
figures.

Its tile clock pins measured 0.123 to 0.154 ns at the slow corner, 0.081 to
0.105 ns typical and 0.058 to 0.078 ns fast, within 0.02 ns of the views, and
both sign-off runs passed with ``--record``:

::

   SIGNOFF PASS hough_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS pasni_cvt: 30 passed; not applicable: frozen, rebuilt, faults, record

The cluster link path now has +0.653 ns of setup at the slow corner. Its
register sits 30 um from the pin, so the path holds a hold delay cell
(0.62 ns) as well.

==========================  ===============  ===============  ===============  ===============
Figure                      Release 1.1      ``outline-1``    ``outline-2``    ``outline-3``
==========================  ===============  ===============  ===============  ===============
Tile die                    733.92 um        719.56 um        719.56 um        719.56 um
Tile utilization            55.7%            57.7%            57.7%            57.7%
Top die area                5,578,318 um2    5,416,303 um2    5,416,303 um2    5,416,303 um2
Top utilization             52.0%            51.9%            51.9%            51.9%
Top setup, flow             +0.104 ns        +0.442 ns        +0.481 ns        +0.481 ns
Top setup, sign-off         +0.073 ns        not run          +0.481 ns        +0.481 ns
Top hold, sign-off          +0.050 ns        not run          +0.052 ns        +0.052 ns
Top ``power_mw``            47.96 mW         not run          48.216 mW        48.231 mW
Tile ``power_mw``           8.964 mW         not run          9.003 mW         9.003 mW
Tile clock pins             passed           failed           failed (slow)    passed
Strict antenna, top         20 markers       0 markers        not run          0 markers
Path skew, flat, slow       0.270 ns         not run          not run          0.295 ns
==========================  ===============  ===============  ===============  ===============

The top's delay buffers rose from 220 to 313 and its hold cells from 482 to
532, so the top's own clock network draws 5.63 mW against 5.52 mW in release
1.1. The top's ``clock_skew_ns`` over its own registers is 0.355 ns (0.282 ns
in release 1.1). The path skew that the project limits, between registers that
a path joins over the whole block, is 0.295 ns at the slow corner against its
limit of 0.30 ns, so it has 5 ps to spare (``make check-flat``).
