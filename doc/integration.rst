Pasni-CVT integration notes
===========================

Pasni-CVT is the cosmic-ray veto of the global trigger. The chip places it as
one hardened macro, ``pasni_cvt``, built for IHP SG13G2 at 133 MHz. The macro
holds four instances of the hardened Hough tile (``hough_tile``) in a 2 by 2
block in its middle, five SRAMs and the top's own logic. It takes hits on two
links and clusters on a third from the west, sends its decisions east, and is
configured through a byte-wide register ring on the south edge.

The signed-off release is release 1.2 (tag ``v1.2``). Run ``release-1.2``
built both layouts from commit db6cb79. The tag adds to that commit only
changes to the testbench, its cases, the checks and the documents, the top's
sign-off records and the tile's power sources. Sign-off ended SIGNOFF PASS on both levels in that
run, with ``--release``. The tile's sign-off passed 29 checks and the top's
31, the record checks among them. The figures below come from run
``release-1.2`` and its sign-off reports wherever no other run is named.

Release 1.2 is release 1.1.1 with ``GEOMETRY_HIGH`` kept through a core
reset. Only the top's RTL changed, so the top was synthesized, placed and
routed again, and its core came out 0.48 um narrower than in release 1.1.1.
The tile's layout did not change, and its GDS has the sha256 of release 1.1.1
(6933c1ca...).

The outlines date from release 1.1.1 (run ``outline-3``), where the tile's
outline follows from the growth measured on the routed tile of release 1.1,
so the tile and the top are smaller than in releases 1.0 and 1.1. The top's
placement also fixes four registers of the cluster link (its ready register
and the state that ready is computed from) beside the ``cluster_valid`` pin
(the specification, section Outlines). Ports, registers and link protocols
are given in the interface document, and the arithmetic, floorplan and
clocking in the specification.

Outline
-------

Both outlines follow from the frozen netlists by the floorplan stage's own
arithmetic (the specification, section Outlines). The standard-cell area, with
each plain flop counted at 1.3 times its area for its scan twin, is grown by
the measured growth to the routed database and divided by the utilization
target. The tiles and SRAMs count as macros at the top. The top's core is
twice as wide as it is tall, and the core is snapped to whole rows and sites.

=============================  =====================  ======================
Item                           ``hough_tile``         ``pasni_cvt``
=============================  =====================  ======================
Die                            719.56 x 719.56 um     3281.165 x 1650.585 um
Die area                       517,767 um2            5,415,842 um2
Core                           708.96 x 706.86 um     3260.64 x 1629.18 um
Margin round the core          5 um                   10 um
Utilization target             58%                    52%, tiles and SRAMs
                                                      included
Utilization reached            57.7%                  51.9%
Growth to the routed database  1.076                  1.28
Die area goal (limits file)    at most 540,000 um2    at most 5,590,000 um2
=============================  =====================  ======================

The die sizes, areas and utilizations are those of the sign-off reports of
run ``release-1.2``, whose tile figures equal those of run ``outline-3``, and
``make check-clocks`` gives the same utilizations on its databases. The top's
core runs from (10.08, 11.34) to (3270.72, 1640.52) um in the macro's own
coordinates, origin at the lower left corner and orientation R0. The tiles
inside it are placed R0 in the south row and MX in the north row, so that all
their pins, which are on each tile's north edge, face the channel between the
rows.

Signal pins
-----------

The pins are placed by the pin stage (flow/pins.tcl), which calls
``place_level_pins`` of flow/pasni_cvt/settings.tcl. Each group is held to a
region of its edge, given as a fraction of the edge's length, and the pins are
placed at least four routing tracks apart, on Metal3 at the west and east
edges and on Metal2 at the south edge. No signal pin lies on the north edge.
Every pin is a rectangle of 0.20 by 0.72 um that touches the die edge and
reaches 0.72 um into the die. The positions below are measured on the
database of run ``release-1.2`` (build/pasni_cvt/final.odb), in um from the
lower left corner.

=================================  =====  =======  ==========  =======================
Ports                              Edge   Layer    Region      Pin centres
=================================  =====  =======  ==========  =======================
``hit0_*``, ``hit1_*``,            west   Metal3   25% to 75%  y = 747.60 to 1236.48
``cluster_*``                                      of height
``decision_*``                     east   Metal3   25% to 75%  y = 798.00 to 853.44
                                                   of height
``ring_*`` (``ring_clk`` and       south  Metal2   5% to 25%   x = 783.36 to 819.84
``ring_rst_n`` included)                           of width
``scan_*``                         south  Metal2   30% to 45%  x = 984.96 to 1476.48
                                                   of width
``core_clk``, ``core_rst_n``       south  Metal2   48% to 52%  x = 1641.60 and 1639.68
                                                   of width
=================================  =====  =======  ==========  =======================

The exact place of every bit is in the macro's LEF and in
build/pasni_cvt/final.def.

Supply
------

Supply pins
~~~~~~~~~~~

The grid of the top (flow/grid.tcl, with ``build_level_grid`` of
flow/pasni_cvt/settings.tcl) ties the Metal1 rails up to TopMetal1 straps and
those to TopMetal2 straps. Metal5 straps over the SRAMs cross their Metal4
supply pins, and the TopMetal1 straps cross the tiles' Metal5 straps, which
are the tiles' supply pins. The TopMetal2 straps are the block's supply pins
(``VDD`` and ``VSS``). The figures below are measured on the top's database
of run ``release-1.2``.

=========  ==========  =========  =====  ======  =========  ===================================
Layer      Direction   Net        Count  Width   Pitch      Centres
=========  ==========  =========  =====  ======  =========  ===================================
TopMetal2  horizontal  ``VSS``    22     2.2 um  75.6 um    y = 24.94 + 75.6 k um, k = 0 to 21
TopMetal2  horizontal  ``VDD``    21     2.2 um  75.6 um    y = 62.74 + 75.6 k um, k = 0 to 20
TopMetal1  vertical    ``VSS``    43     2.2 um  75.6 um    x = 23.68 + 75.6 k um, k = 0 to 42
TopMetal1  vertical    ``VDD``    43     2.2 um  75.6 um    x = 61.48 + 75.6 k um, k = 0 to 42
=========  ==========  =========  =====  ======  =========  ===================================

Each net's straps are 75.6 um apart, and each ``VDD`` strap lies 37.8 um
above a ``VSS`` strap. The northernmost TopMetal2 strap is a ``VSS`` strap,
so ``VSS`` has one TopMetal2 strap more than ``VDD``. Every TopMetal2 strap
runs the full width of the core, from x = 10.08 um to x = 3270.72 um, so it
stops 10.08 um short of the west die edge and 10.445 um short of the east.
The TopMetal1 straps are no pins. They are listed because they cover the
block's whole area on TopMetal1 too.

TopMetal2 is the top metal of the kit, so the chip's grid cannot reach the
straps from above. They are reached at the block's west and east ends, where
the chip's TopMetal2 continues each strap at the same height and width across
the margin to the chip's own grid. Every one of the 43 straps must be joined,
because the top's IR-drop analysis held each of them at the ideal supply over
its whole length.

Sign-off's power check in run ``release-1.2`` gives 47.78 mW for the whole
block (typical corner, functional mode, the bench run ``test=workload``), of
which the top's own clock network takes 5.18 mW and the SRAMs and tiles
36.28 mW. The tile's own sign-off gives 9.00 mW for one tile on the same
bench run. Release 1.0 drew 69.59 mW, release 1.1 47.96 mW and release 1.1.1
48.23 mW.

IR-drop shares
~~~~~~~~~~~~~~

Static IR drop is shared between the levels, whose drops add (the
specification, section Outlines). The tile's limits file
(signoff/hough_tile.limits.toml) gives it 2.0% of the supply and the top's
(signoff/pasni_cvt.limits.toml) gives the top 1.0%, together the 3% per rail
that the specification allows. The measured drops of run ``release-1.2`` are
far below their shares.

==============  =====  ==================  ==================  ==========================================
Level           Share  ``VDD`` drop        ``VSS`` drop        Supplies held ideal at
==============  =====  ==================  ==================  ==========================================
``hough_tile``  2.0%   0.0749% (0.899 mV)  0.0599% (0.719 mV)  the 153 ``VDD`` and 180 ``VSS`` points
                                                               where the top's TopMetal1 straps cross
                                                               the tile's Metal5 straps in ``u_tile0``
``pasni_cvt``   1.0%   0.196% (2.35 mV)    0.1005% (1.21 mV)   the 21 ``VDD`` and 22 ``VSS`` TopMetal2
                                                               straps
==============  =====  ==================  ==================  ==========================================

The tile's points are the ``[power]`` section of signoff/hough_tile.toml,
written by ``make tile-power-sources`` from the routed top of run
``release-1.2``. They lie 0.48 um further east than on the top of release
1.1.1, whose core was 0.48 um wider, and the tile's drops did not change.

The two shares use up the 3%, and no share is set aside for the chip. Because
the top's analysis starts at ideal TopMetal2 straps, the drop in the chip's
grid up to and along those straps is not in the figures above and must be
budgeted by the chip.

Clocks
------

Clock pins
~~~~~~~~~~

============  ==========================  ==================  ==========================
Pin           Place                       Functional mode     Shift mode
============  ==========================  ==================  ==========================
``core_clk``  south edge, Metal2,         133 MHz (7.5 ns)    40 ns
              x = 1641.60 um
``ring_clk``  south edge, Metal2,         20 MHz (50 ns),     40 ns, with no fixed phase
              x = 783.36 um               asynchronous to     to ``core_clk``
                                          ``core_clk``
============  ==========================  ==================  ==========================

Timing assumed each clock pin to be driven by an sg13g2_buf_8, with no source
latency, a setup uncertainty of 0.2 ns, a hold uncertainty of 0.05 ns and
early and late derates of 0.95 and 1.05. Inside the block ``core_clk`` runs
along a trunk of sg13g2_buf_16 repeaters on the south edge and beside the
tile block (the specification, section Outlines).

Insertion delay
~~~~~~~~~~~~~~~

The port budgets below count from the mean clock arrival at the block's own
registers, not from the clock pins, so the chip's tree must deliver the clock
to each clock pin early by the insertion delay of this table. The figures are
the late arrival of the rising edge at each clock pin of a register or SRAM,
counted from the edge at the block's clock pin, with the SDC's late derate of
1.05, as ``make check-clocks`` prints them on the databases of run
``release-1.2`` (build/pasni_cvt/final.spef scaled to the corner as in
flow/scaled_spef.tcl). The tiles' registers are seen through the tile's
Liberty view: the arrival at the tile's clock pin plus the view's clock tree
path. The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C
(the SRAMs' fast view is characterized at -55 C).

==================  ================  ======  ==============  =====  ==============  =====
Clock               Sinks             Count   Slow range      Slow   Fast range      Fast
                                                              mean                   mean
==================  ================  ======  ==============  =====  ==============  =====
``core_clk``        top's registers   2,365   2.182 to 2.457  2.281  0.911 to 1.045  0.974
``core_clk``        SRAM clock pins   7       2.183 to 2.313  2.231  0.938 to 0.994  0.958
``core_clk``        tiles' registers  8,700   2.243 to 2.509  2.376  0.923 to 1.023  0.973
``ring_clk``        registers         277     0.661 to 0.733  0.705  0.273 to 0.301  0.290
==================  ================  ======  ==============  =====  ==============  =====

All figures are in ns. Sign-off reports mean arrivals over the top's own
registers of 2.172, 1.366 and 0.928 ns for ``core_clk`` and 0.672, 0.418 and
0.277 ns for ``ring_clk`` at the slow, typical and fast corners, taken midway
between the early and the late arrival. The flat check (``make check-flat``),
which reads the tile's netlist into the four instances, places the tiles'
registers at 2.240 to 2.501 ns at the slow corner, against 2.182 to 2.457 ns
for the top's own.

The tile's Liberty views assume an edge of 0.138, 0.093 and 0.068 ns at the
tile's clock pin at the slow, typical and fast corners, as
flow/tile_clock_pin.tcl holds it. These are the midpoints between the fastest
and the slowest of the four tiles' edges on the routed top of run
``outline-2``, written by ``make tile-clock-pin``.
``make check-tile-clock-pins`` measured 0.122 to 0.134 ns at the slow corner,
0.082 to 0.091 ns at the typical and 0.060 to 0.067 ns at the fast corner on
the top of run ``release-1.2``, within its tolerance of 0.02 ns.

Sign-off's clock checks pass at every corner in run ``release-1.2``. At the
slow corner the registers on port paths lie within 0.109 ns of the
``core_clk`` mean (limit 0.5 ns).

Port budgets
------------

Each budget is the part of its clock's period that the chip may use outside
the block, given as an input or output delay against the mean clock arrival at
the block's registers. The SDC sets the reference through ``at_mean_arrival``
of /opt/signoff/sdc.tcl, which the sign-off command installs and which
picks the register nearest the mean at every corner as the reference pin.
The SDC files of the hand-off hold the same budgets with that register's
arrival written in as figures, so a chip flow reads them without the sign-off
command (section Hand-off constraints). Every minimum is
0.0 ns. The limits file (signoff/pasni_cvt.limits.toml) holds the SDC to
these budgets.

=========================================  ============  ===========  ============
Ports                                      Clock         Input delay  Output delay
                                                         (max)        (max)
=========================================  ============  ===========  ============
``hit0_valid``, ``hit0_data``,             ``core_clk``  3.4 ns
``hit1_valid``, ``hit1_data``
``hit0_ready``, ``hit1_ready``             ``core_clk``               3.4 ns
``cluster_valid``, ``cluster_data``        ``core_clk``  4.1 ns
``cluster_ready``                          ``core_clk``               4.1 ns
``decision_valid``, ``decision_veto``,     ``core_clk``               3.0 ns
``decision_track``
``ring_in_valid``, ``ring_in_data``        ``ring_clk``  20.0 ns
``ring_out_valid``, ``ring_out_data``      ``ring_clk``               20.0 ns
``scan_en``, ``scan_mode``,                ``core_clk``  3.0 ns       3.0 ns
``scan_in[10:0]``, ``scan_out[10:0]``
``scan_in[11]``, ``scan_out[11]``          ``ring_clk``  20.0 ns      20.0 ns
``core_rst_n``                             ``core_clk``  0.0 ns
``ring_rst_n``                             ``ring_clk``  0.0 ns
=========================================  ============  ===========  ============

The ring and scan budgets are 40% of their clock's period. In the shift mode
every port has 16.0 ns (40% of the 40 ns test clock), against ``ring_clk``
for the ring ports and chain 11 and against ``core_clk`` for every other
port.

Every input is assumed to be driven by an sg13g2_buf_4 and every output to
drive 20 fF, in both modes. The clock pins are driven by an sg13g2_buf_8.
With these budgets the block's worst slack over both modes and all three
corners in run ``release-1.2`` is +0.751 ns for setup (slow corner, from
``cluster_valid`` to the cluster link's ready register) and +0.052 ns for hold
(fast corner, at an address input of the hit FIFO SRAM of
``u_hit_ingress0``).

The functional SDC holds ``scan_en`` and ``scan_mode`` low, and the chip must
keep them low in functional operation. The reset pins are bounded to 7.5 ns
(``set_max_delay -ignore_clock_latency``) and have no hold check, because each
raw reset enters its own domain's synchronizer and the other domain's
assertion synchronizer. The two clocks' crossings inside the block are bounded
the same way.

Resets
------

Both resets are active low and may be asserted and released asynchronously to
either clock. Each is released in its own domain through a two-flop
synchronizer and is bypassed while ``scan_mode`` is high. What each reset
clears is given in the specification, section Clocks and resets.

==============  ============  ==============  =============================================
Pin             Domain        Minimum length  After the rising edge
==============  ============  ==============  =============================================
``core_rst_n``  ``core_clk``  200 ns, 26      the link ready outputs rise in the third
                              core cycles     ``core_clk`` cycle
``ring_rst_n``  ``ring_clk``  200 ns, 4       the first packet that the node can take
                              ring cycles     starts in the third ``ring_clk`` cycle
==============  ============  ==============  =============================================

Cycle n after a rising edge is the one that begins at the n-th rising clock
edge after it, as in the interface document, section Links. The minimum length
covers the release synchronizer, the other domain's assertion synchronizer and
the deepest handshake in flight. While ``scan_mode`` is high each reset pin
drives its flops' asynchronous clear directly, so both must be held high while
the chains shift.

Test
----

Every flop is a scan flop, and each chain holds the flops of one clock domain.
Chains 0 to 7 are the tiles' chains, passed through the top's pins. The
lengths come from build/pasni_cvt/reports/scan_chains.tsv and
build/hough_tile/reports/scan_chains.tsv of run ``release-1.2``.

=======  ======================================  ============  =====  ==============================
Chain    Pins                                    Clock         Flops  Part
=======  ======================================  ============  =====  ==============================
2t       ``scan_in[2t]``, ``scan_out[2t]``       ``core_clk``  1,088  tile t, its chain 0
2t + 1   ``scan_in[2t+1]``, ``scan_out[2t+1]``   ``core_clk``  1,087  tile t, its chain 1
8        ``scan_in[8]``, ``scan_out[8]``         ``core_clk``  789    top
9        ``scan_in[9]``, ``scan_out[9]``         ``core_clk``  789    top
10       ``scan_in[10]``, ``scan_out[10]``       ``core_clk``  787    top
11       ``scan_in[11]``, ``scan_out[11]``       ``ring_clk``  277    top, the ring node and the
                                                                      ring half of the bridge
=======  ======================================  ============  =====  ==============================

Here t is the tile's number (``u_tile0`` to ``u_tile3``). The block holds
11,342 scan flops in 12 chains, and the longest chain has 1,088 flops. For shifting, ``scan_en`` and ``scan_mode``
are high and both clocks run at 40 ns (the ``shift`` mode of
constraints/pasni_cvt.shift.sdc). ``scan_en`` is the shift enable of the
chains and the test enable of every clock gate. ``scan_mode`` bypasses both
reset synchronizers and holds every SRAM's enables low, so the memories are
neither read nor written in test mode. The project's scan shift simulation
(``make check-scan``) flushed every chain at its planned length on the
netlists written from the routed databases of run ``release-1.2``.

Sign-off times the ``func`` and ``shift`` modes only. A capture cycle with
``scan_mode`` high and ``scan_en`` low is not timed as a mode of its own, and
the repository holds no test patterns.

SRAMs
-----

The five SRAMs are the kit's macros, each instantiated through a wrapper that
registers its read data in flops under its pins. The wrappers tie the delay
and BIST pins as follows (rtl/cvt_sram_geometry.sv, rtl/cvt_sram_fifo.sv,
rtl/cvt_sram_cluster.sv).

==========================================  ==============  =====================================
Pins                                        Tied to         Note
==========================================  ==============  =====================================
``A_DLY``, ``B_DLY``                        1               the setting that the kit's SRAM
                                                            datasheets ask for
``*_BIST_EN``, ``*_BIST_CLK``,              0               BIST is not used
``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``
``*_BIST_ADDR``, ``*_BIST_DIN``,            0
``*_BIST_BM``
``A_BM``                                    all ones        every write stores the whole word
``A_REN`` of each hit FIFO                  0               port A only writes
``B_WEN``, ``B_DIN``, ``B_BM`` of each      0               port B only reads
hit FIFO
==========================================  ==============  =====================================

No BIST pin and no SRAM pin is brought out of the block, so the chip cannot
test the memories through their BIST. The geometry table is the only memory
that the chip can read and write, through the register ring.

====================================================  ===============================  ===============
Instance                                              Macro                            Use
====================================================  ===============================  ===============
``u_merger.u_geometry.u_macro``                       RM_IHPSG13_1P_256x48_c2_bm_bist  geometry table
``u_hit_ingress0.u_fifo.u_macro``,                    RM_IHPSG13_2P_256x32_c2_bm_bist  hit FIFOs
``u_hit_ingress1.u_fifo.u_macro``
``u_decision.u_cluster_ingress.u_buffer0.u_macro``,   RM_IHPSG13_1P_256x32_c2_bm_bist  cluster buffers
``u_decision.u_cluster_ingress.u_buffer1.u_macro``
====================================================  ===============================  ===============

Start-up
--------

The geometry table has no reset and no initial content, and a core reset
leaves it as it is. After power-up the chip's ring master must therefore load
every entry that a hit word can address before the first event is sent,
because events sent earlier are decided against whatever the table holds. The
entry format and the address taken from the hit word are given in the
specification, section Memories, and the registers in the interface document,
section Registers.

1. Release both resets. The first packet that the node can take starts in
   the third ``ring_clk`` cycle after ``ring_rst_n`` rises, and a request
   that reaches the core while ``core_rst_n`` is still asserted is answered
   ``reset``.
2. Write the threshold registers (``IP_CUT``, ``MIP_ENERGY_MIN``,
   ``MIP_ENERGY_MAX``, ``AZIMUTH_WINDOW``) where their reset values do not
   suit.
3. For each entry, write bits 47:32 to ``GEOMETRY_HIGH`` (0x0005) if it is
   the first entry or if they differ from the value last written, then bits
   31:0 to ``GEOMETRY`` (0x1000 plus the entry). ``GEOMETRY_HIGH`` has no
   reset value. Each write must be answered ``done`` before the next request
   is sent.
4. Start the links.

With the links idle the merger is idle, so every access finds a free merger
cycle. Accesses made later, while hits flow, are served only between events and are answered
``timeout`` if no such cycle comes within 1024 core cycles. A core reset
returns the threshold registers to their reset values but keeps the table and
``GEOMETRY_HIGH``, so after a core reset only the thresholds need to be
written again. A read of ``GEOMETRY`` loads ``GEOMETRY_HIGH``, and a read
answered ``reset`` may have loaded it, so after such a read the master writes
``GEOMETRY_HIGH`` again before the next ``GEOMETRY`` write. In run ``closure`` the
bench's workload run set up four thresholds and 96 entries in 196 requests,
and no response took longer than 35 ``ring_clk`` cycles. The time for a full
load of 256 entries was not measured.

Antenna protection
------------------

A diode (sg13g2_antennanp) is placed on the net of every signal input pin of
each level (flow/groute.tcl), because the wires outside a level reach the
gates behind its pins while the level's own antenna check cannot see them.
The diode is placed beside the pin before global routing, and after hold
repair it is moved beside the gate on the pin's net that lies nearest the
pin, so that a delay cell put there by hold repair is protected too. The
clock pins are left out, and each drives a clock buffer directly. The top
also places a diode beside each gate that a tile output drives
(``before_global_route`` of flow/pasni_cvt/settings.tcl). The router's
antenna repair adds diodes where a route needs one. The counts below are
measured on the databases of run ``release-1.2``.

======================================  ==============  =============
Diodes                                  ``hough_tile``  ``pasni_cvt``
======================================  ==============  =============
On the input pins' nets                 29              124
Beside the gates that a tile output     n/a             164
drives
Added by antenna repair                 27              158
======================================  ==============  =============

The LEF of each level, in the views and in the hand-off
(build/handoff/NAME/NAME.lef), carries antenna figures on every signal pin:
``ANTENNAGATEAREA`` where the pin's net reaches a gate inside the level, clock
pins included, and ``ANTENNADIFFAREA`` where it reaches a driver or a diode.
Each is summed over the cells on the pin's net inside the level, from the
largest figure that each cell's LEF gives: the kit's standard-cell LEF, the
SRAM LEFs and, at the top, the tile's own LEF. The views stage writes them
with flow/antenna_lef.tcl (the specification, section Antenna areas of the
abstracts). Neither figure names a layer, so a router and an antenna check
count them from the pin's layer up.

The top's sign-off in run ``release-1.2`` read the tile's LEF with these
figures, and its antenna check carries no note of unchecked pins. In run
``clean-signoff`` the tile's LEF had no antenna figures, and that check noted
the inputs of ``hough_tile`` as not checked for want of ``ANTENNAGATEAREA``.
Sign-off's antenna check found no net over a rule on either level in run
``release-1.2``. The kit's deck without credit for diodes that only a higher
metal reaches (``make check-antenna``) gave 0 markers on both levels in run
``clean-signoff``, on the layouts of run ``outline-3`` and again on the GDS
files of run ``release-1.2``.

Keep-outs, fill and density
---------------------------

The block's layout uses every metal layer from Metal1 to TopMetal2 (cells and
signals on Metal1 to Metal5, the grid on Metal5, TopMetal1 and TopMetal2), so
the chip can route nothing across it. The abstract written by the views stage covers
each layer that the layout uses with an obstruction over the extent of its
shapes. Inside the die a margin of about 10 um surrounds the core and holds no
cells. The project sets no keep-out outside the die, and the chip's halo round
the macro is for the chip's own rules to decide.

DRC and LVS ran on the block alone, with the kit's SRAMs and the tiles
(checked in the tile's own run) as black boxes. Spacing between the block's edge
shapes and the chip's is therefore checked only by the chip's DRC. Sign-off's
DRC in run ``release-1.2`` ran the kit's main rules with 0 markers on both
levels, and the tile's sign-off also ran the kit's extra rules (parts extra0
to extra5), with 0 markers.

On the top's GDS of release 1.1.1 (run ``outline-3``, the same GDS),
``make drc-extra`` passed the front, back and well tables and five of the six
parts of the maximum rule set with 0 markers. The latch-up part (extra4) had
not ended when the run record of release 1.1.1 was written, and that record
gives it no verdict.

On the top's GDS of release 1.2 (run ``release-1.2``), ``make drc-extra``
passed with 0 markers in the front, back and well tables and in every part of
the maximum rule set, the latch-up part (extra4, rules LU.c and LU.c1)
included, in 10,447 s.

The kit's extra DRC rules (maximum rule set and latch-up, ``make drc-extra``)
passed with 0 markers in every part on the top's GDS of release 1.0 (run
record Release 1.0, section The kit's extra DRC rules). On the top's GDS of
release 1.1 they also passed with 0 markers in every part, the latch-up part
(extra4, rules LU.c and LU.c1) included, which ran for 2 hours 51 minutes on
one thread.

The block holds filler cells (sg13g2_fill_1 and sg13g2_fill_2) but no metal
fill, and its sign-off does not judge density. Metal fill and the density
rules are left to the chip. Timing was signed off without fill, and the effect
of the chip's fill on the block's timing has not been measured.

Hand-off views
--------------

``make handoff`` builds build/handoff/hough_tile/ and build/handoff/pasni_cvt/
from each level's routed database, and ``make signoff`` builds them too. The
target first brings both levels' GDS and views up to date, rebuilding any
stage whose inputs changed, and then gathers the files with flow/handoff.py.
Each folder holds the files below, with NAME the level.

=======================  ===================================================
File                     Content
=======================  ===================================================
NAME.gds                 layout, with the standard cells, SRAMs and tiles
                         that it uses merged in
NAME.lef                 abstract with the antenna areas of every signal pin
NAME_slow.lib,           timing model at each corner (``write_timing_model``)
NAME_typ.lib,
NAME_fast.lib
NAME.v                   final netlist without filler cells
NAME_slow.spef,          the flow's extraction with its ``*C_UNIT`` line
NAME_typ.spef,           scaled to 1.12, 1.0 and 0.88, as sign-off reads it
NAME_fast.spef
NAME_slow.func.sdc,      the constraints of each mode at each corner,
NAME_slow.shift.sdc,     without reference to any file outside the folder
and so on for typ and    (section Hand-off constraints)
fast
MANIFEST.tsv             every file above with its sha256, the file it was
                         copied from, the database and its sha256, and the
                         commit (marked when the checkout had uncommitted
                         changes)
=======================  ===================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' views at -55 C). Each Liberty view is written
in an OpenROAD session of its own with one corner loaded, because with several
corners loaded every view got the slow clock-to-output. The model's
constraints leave out the driving cells, which the model would otherwise
count into every arc, and leave ``scan_en`` free, so the view holds the shift
paths too. The top's views read the tile's views of the same corner.

Not every view is checked in this project:

- The top's sign-off run (signoff/pasni_cvt.toml) reads the tile's LEF, its
  three Liberty views, its GDS and the tile's sign-off report, which must say
  PASS. The top's flow reads the tile's LEF and its slow and fast views, and
  ``make check-clocks`` reads the tile's slow and fast views.
- Sign-off reads each level's own GDS and database, and extracts its
  parasitics afresh. ``make check-flat`` reads build/NAME/final.v and
  build/NAME/final.spef, and ``make check-clocks`` the final databases with
  final.spef. The hand-off SPEF files are scaled copies of final.spef, and the
  hand-off netlist is written from the same database as final.v.
- ``make check-handoff`` reads each hand-off folder alone, as described
  below. Apart from that, the top's own LEF is read by no check of this
  project, and its Liberty views are only parsed and compared pin by pin with
  the netlist. They are written for the chip.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints set every port delay against a register near the
mean clock arrival, found when the SDC is read. The hand-off SDC files are
generated from them by flow/handoff_sdc.tcl when ``make handoff`` runs. For
each level, corner and mode, an OpenROAD session reads the routed database,
the corner's hand-off SPEF and the committed SDC, takes the reference
register that ``at_mean_arrival`` chose and measures the early and the late
arrival of the rising clock edge at its clock pin, with the SDC's derates.
The SDC is then written again with those two figures as Tcl variables (for
example ``core_clock_early`` and ``core_clock_late``) and every delay given
against them:

=========================  =====================================
Committed SDC              Hand-off SDC
=========================  =====================================
input delay, ``-max`` D    ``-max`` D + late arrival
input delay, ``-min`` D    ``-min`` D + early arrival
output delay, ``-max`` D   ``-max`` D - late arrival
output delay, ``-min`` D   ``-min`` D - early arrival
=========================  =====================================

This is how OpenSTA times a delay with ``-reference_pin``, so both files give
the same port delays. The clocks are set propagated. The first line of each
file names its generator and the database, SPEF and corner that its figures
came from.

The reference register and its arrival differ from corner to corner, and no
SDC command sets a delay for one corner only. The hand-off therefore holds
one file for each corner and mode, and none for a corner that it has no
Liberty or SPEF for. In a multi-mode, multi-corner flow each file is the
constraint mode of one analysis view, bound to the delay corner of the same
name. A single file that picked its figures by a corner variable would need
the variable set before it is read, and could not serve two corners in one
session. A timing run at another corner, or with other extraction, must
measure the arrival again, because the figures hold only for the layout,
SPEF and cell Liberty that they came from. The cell Liberty is the one that
the flow and sign-off read, in the flow's platform directory
(sg13g2_stdcell_slow_1p08V_125C.lib and so on, revision 0.1.3). The copy
under the PDK's libs.ref is revision 0.1.4, and its timing tables differ.

``make check-handoff`` copies each hand-off folder to an empty temporary
folder and reads it there in OpenSTA, at every corner and in both modes: the
kit's cell and SRAM Liberty, the tile's hand-off Liberty for the top, the
level's Liberty, netlist, SPEF and SDC. The session is traced, and it fails on
any error or warning, on a file opened outside the folder and the kit's
Liberty, on a port that the Liberty view lacks, on a driver with a load but
no parasitics, and on any finding of ``check_setup``. The check then times
the hand-off netlist and slow SPEF in OpenROAD twice, once with the
committed SDC and once with the hand-off SDC, and fails where an input's
arrival or an output's required time differs by more than 1 ps.

The figures below are those that ``make handoff`` wrote into the hand-off
SDC files of run ``release-1.2``. Both modes share them.

==============  ======  ============  ===============================================================  ======  ======
Level           Corner  Clock         Register (clock pin ``CLK``)                                     Early   Late
==============  ======  ============  ===============================================================  ======  ======
``hough_tile``  slow    ``core_clk``  ``row[4].u_row.column[14].u_column.count_lower[0]$_DFFE_PN0P_``  1.1769  1.3008
``hough_tile``  typ     ``core_clk``  ``row[3].u_row.column[26].u_column.count_lower[1]$_DFFE_PN0P_``  0.7272  0.8038
``hough_tile``  fast    ``core_clk``  ``row[4].u_row.column[17].u_column.count_lower[0]$_DFFE_PN0P_``  0.4667  0.5159
``pasni_cvt``   slow    ``core_clk``  ``u_decision.u_match1.bank_cut[2]$_DFF_P_``                      2.0634  2.2806
``pasni_cvt``   slow    ``ring_clk``  ``u_ring_node.slot_next[35]$_DFFE_PP_``                          0.6378  0.7049
``pasni_cvt``   typ     ``core_clk``  ``u_hit_ingress1.queue[3].data[26]$_DFF_P_``                     1.2980  1.4346
``pasni_cvt``   typ     ``ring_clk``  ``u_ring_node.packet_head[36]$_DFFE_PP_``                        0.3968  0.4385
``pasni_cvt``   fast    ``core_clk``  ``u_hit_ingress1.queue[3].data[17]$_DFF_P_``                     0.8813  0.9740
``pasni_cvt``   fast    ``ring_clk``  ``u_ring_node.slot_head[13]$_DFFE_PN0P_``                        0.2628  0.2904
==============  ======  ============  ===============================================================  ======  ======

All figures are in ns. They will change with every new clock tree, and
``make handoff`` measures them again.

Placement script and reference model
------------------------------------

The specification describes two further items that go with the layouts. The
bit-slice placement script, flow/bitslice.tcl, fixes each tile row's 64
counters and 64 one-hot bits in their bin columns, and the row's hit copy and
r registers at the row's west end, before global placement. The reference
model, model/pasni_model.py, implements the specification's arithmetic, event
pairing and decision bit-exactly, and model/tables.py, which it shares with
the RTL, generates the RTL's angle, theta and crossing tables.

===========================================  ==============================================
Command                                      Effect
===========================================  ==============================================
``make hough_tile-bitslice``                 runs the tile's flow through the placement
                                             script (stage 6_bitslice), which writes
                                             build/hough_tile/bitslice_locations.tsv
``make check-grid``                          checks that every scripted register lies
                                             within one site row of its place, in the tile
                                             and in each tile instance of the top
``python3 model/test_model.py``              runs the model's hand-worked checks
``python3 model/cases.py``                   writes the bench's cases in tests/cases/ from
                                             the model
``python3 model/tables.py rtl``              writes the generated RTL tables
===========================================  ==============================================
