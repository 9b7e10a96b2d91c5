Pasni-CVT verification
======================

The sign-off command judges the testbench on the RTL and the netlists,
coverage, mutants, equivalence, crossings, timing, the layout and its decks.
The project's own checks cover what the command does not measure. Each runs
from the Makefile on the files of one build, and ``make checks`` runs them all
after the sign-off runs of ``make signoff``, on the final databases, netlists
and parasitics of both levels. Their results for each sign-off run are kept
in runs/.

Own checks
----------

======================  ================================================  ====================================
Check                   What it does                                      Command
======================  ================================================  ====================================
Floorplan               Utilization, pin edges, macro places and          ``make check-floorplan``
                        orientation, keep-outs, scan chains and routing
                        layers of each level's database against the
                        floorplan and scan targets
GDS inputs              The tile GDS merged into the top's stream is      ``make check-gds``
                        the one that both sign-off runs read, and both
                        streams on disk are the ones judged
Scan shift              Icarus simulation of the final netlists that      ``make check-scan``
                        shifts a pattern through every chain of both
                        levels, the tiles' chains through the top
Four-state reset        Icarus simulation of the final netlists in which  ``make check-xprop``
                        no control output is unknown after reset
Bit-slice grid          Every register that the placement script places   ``make check-grid``
                        lies within one site row of its place, in the
                        tile and in each tile instance of the top
Clocks                  Skew and insertion delay of each level's          ``make check-clocks``
                        registers, SRAM clock pins and tile registers,
                        at the slow and fast corners
Flat timing             OpenSTA on the top's and the tile's netlists and  ``make check-flat``,
                        parasitics together, both modes, slow and fast    ``make check-flat-bad``
                        corners, with the clock spread over every
                        register and the skew between registers that a
                        path joins
Tile clock pins         Transition at each tile's clock pin on the        ``make check-tile-clock-pins``,
                        routed top, slow, typical and fast, against the   ``make check-tile-clock-pins-bad``
                        figures that the tile's views are written with
Strict antenna deck     The kit's antenna deck without the credit for     ``make check-antenna``,
                        diodes that only a higher metal joins, on both    ``make check-antenna-bad``
                        GDS files, and on a generated bad input
Surviving mutants       SymbiYosys proofs that mutants 24 and 102 change  ``make check-formal``
                        no output, each with bad inputs that must fail
Hand-off                Each hand-off folder read alone in OpenSTA at     ``make check-handoff``,
                        every corner and mode, and its port delays        ``make check-handoff-bad``
                        against the committed constraints at the slow
                        corner, with three bad inputs that must fail
Testbench faults        The testbench on copies of the sources with the   ``make check-bench-bad``
                        faults of tests/bench_bad, each of which must
                        fail its named runs with its message
======================  ================================================  ====================================

The clock, flat-timing and tile clock pin checks read each corner's parasitics
scaled as the sign-off command reads them (capacitance 1.12 at the slow
corner, 0.88 at the fast one). Read nominal, the flat check on ``top-trunk``
had missed setup by 0.039 ns. Read scaled, the same layout missed by 0.163 ns.

The strict antenna deck sets the diode credit to zero at every level, so its
limits for gates with a diode (Ant.e, Ant.f) can never fire. A Metal2 ratio of
25,000 with the diode on Metal2 passes it, where the kit's deck reports it.
The kit's deck in the sign-off run still judges those limits.

Testbench
---------

The testbench (tb/pasni_cvt_tb.sv) drives the three links and the ring from
the cases in tests/cases, which model/cases.py writes from the reference
model. Every decision is compared with the model's, in the model's order, so
a decision out of order fails the run. A run passes only when every event has
its decision. After a core reset, decisions are compared again from the
event after the first end-of-event word that follows the release on every
link.

========================================  ==============  ==========================================================
Run                                       Case            Stimulus and checks beyond the decisions
========================================  ==============  ==========================================================
``test=workload``                         sustained       32 events every 200 cycles with ring traffic. Ready must
                                                          stay high, latency must be equal for every event after
                                                          the first and at most 90, ``event_cycles`` at most 200.
                                                          Its activity gives the power figure.
``test=back_to_back``                     back_to_back    A 192-hit event right behind the first. Latency, ready
                                                          and the ring protocol checks.
``test=cluster_lag``                      cluster_lag,    Cluster end 0 to 48 cycles ahead of the hit ends, then
                                          cluster_pairs   68 pairs of 48-cluster events whose later hit ends are 8
                                                          to 41 cycles apart. Latency, ready and the ring protocol
                                                          checks.
``test=late_clusters``                    late_clusters   Clusters on time for 4 events, 250 cycles late for 8 and
                                                          600 cycles late for 12. Latency, ready and the ring
                                                          protocol checks.
``test=corners``                          corners         Sweeps of the Hough arithmetic, counter read-back,
                                                          threshold writes between events, geometry time-outs and
                                                          the round robin of the hit links.
``test=mismatch``                         mismatch        Missing and extra end-of-event words and cluster
                                                          events, and event numbers 2048 apart.
``test=stalls +seed=1``                   sustained       Random gaps on every link and before ring packets.
``test=stalls +case=mismatch +seed=5``    mismatch        The same on the mismatch case.
``test=core_reset +seed=2``               reset_sweep     Core resets from 16 cycles before to 16 cycles after an
                                                          end of event of hit link 0, every third one long and
                                                          with a ring read that must be answered ``reset``.
``test=ring_reset +seed=3``               reset_sweep     Eight ring resets under a random ring master whose reads
                                                          are checked against the testbench's copy of the
                                                          registers and the table.
``test=both_reset +seed=4``               reset_sweep     Five resets of both domains under the random ring
                                                          master, with random link gaps.
``test=write_reset``                      reset_sweep     Resets at each cycle of a ring write, and a GEOMETRY
                                                          write after a core reset, before the traffic.
========================================  ==============  ==========================================================

The runs without resets, except the workload, send a response of another
node, a request for node 3, requests to unmapped addresses and a request
behind a geometry read that waits for the merger.

Latency and ready
~~~~~~~~~~~~~~~~~

``test=back_to_back``, ``test=cluster_lag`` and ``test=late_clusters`` judge
the latency of each event, counted as in the specification from the
transfer of the later of the three end-of-event words to ``decision_valid``.
The bound is chosen for each event from the transfers that the testbench
sees at the ports. An event is judged against the specification's 83 cycles
when it and every earlier event of its case meet these conditions:

* no two hits are transferred in one cycle,
* at most 48 clusters,
* the cluster end-of-event word comes no later than the later hit
  end-of-event word,
* first hits are at least (hits + N\ :sub:`A`) cycles apart, counting the
  events without hits in between,
* the first cluster word (the cluster end-of-event word when there are no
  clusters) comes at least (27 + C) cycles after the later hit end-of-event
  word of the event two before, C being that event's clusters.

An event that meets the first two conditions but not all is judged against 90
cycles, and an event whose end-of-event numbers differ between the links is
not judged. Once a word has waited on a low ready, later decisions of the case
are not judged. That wait fails the run when every event with words on the
links by then meets the same conditions, except that its cluster end-of-event
word may come up to 250 cycles after the later hit end-of-event word. Each run
prints its counts, and a case in which no event is judged against 83 cycles
fails. The counts below are from the bench step of the top's sign-off in run
``release-1.2``.

===================  ===============  ==========  ==========  ===========  ============
Run                  Case             Against 83  Against 90  Not judged   Ready judged
===================  ===============  ==========  ==========  ===========  ============
``back_to_back``     back_to_back     2           0           0            2 of 2
``cluster_lag``      cluster_lag      14          0           0            14 of 14
``cluster_lag``      cluster_pairs    136         0           0            136 of 136
``late_clusters``    late_clusters    4           20          0            12 of 24
===================  ===============  ==========  ==========  ===========  ============

The latencies measured in that run are 76 and 81 cycles in back_to_back, 76
in both cases of cluster_lag, and 58 to 76 in late_clusters.

Testbench faults
~~~~~~~~~~~~~~~~

``make check-bench-bad`` applies each patch of tests/bench_bad to a copy of
the sources, runs the design and bench steps of the sign-off command on it,
and requires each run that tests/bench_bad/expected.tsv names to fail with
the message given there.

=====================  ==================================================  ==========================================
Patch                  Fault                                               Runs that must fail, check
=====================  ==================================================  ==========================================
decision_delay         Decision output 8 cycles late                       back_to_back, cluster_lag (both cases),
                                                                           late_clusters: 83-cycle bound
decision_delay_long    Decision output 40 cycles late                      late_clusters: 90-cycle bound
cluster_ready_low      ``cluster_ready`` low for 16 cycles after the       back_to_back, cluster_lag (both cases),
                       first of every 1024 cluster words                   late_clusters: ready. back_to_back: no
                                                                           event judged against 83
decisions_swapped      Each even-numbered decision leaves after the next   back_to_back, cluster_lag (second case),
                                                                           late_clusters: decision order
geometry_high_reset    ``GEOMETRY_HIGH`` reset with the thresholds         write_reset: a sweep entry stored with
                                                                           GEOMETRY_HIGH cleared, and the GEOMETRY
                                                                           write after a core reset
=====================  ==================================================  ==========================================

Clock checks
------------

Every clock figure is the late arrival of the rising edge at a register's
clock pin, with the SDC's late derate of 1.05 on every delay, as sign-off
times a setup check. ``make check-clocks`` sees each tile through its Liberty
view, so a tile register's arrival is the arrival at the tile's clock pin
plus the view's clock tree path. The view's paths are nominal, and the check scales
them by the same late derate, which sign-off also applies to the view's arcs
when it times the top. The check prints the derate that it used.

The flat check reads every register of the design, the tiles' registers
included, and gives two figures for each clock in each mode and at each
corner:

==========  ==================================================  ============
Figure      Definition                                          Limit
==========  ==================================================  ============
Spread      Latest minus earliest arrival over every register   reported
            and SRAM clock pin
Path skew   Largest difference, in either direction, between    0.30 ns
            the capture and the launch arrival of two
            registers of one clock that a timing path joins
==========  ==================================================  ============

The limit is the variable ``path_skew_limit_ns`` of tests/flat_timing.tcl.
Release 1.0 held the spread over every register to 0.30 ns instead. The
specification (section Clock trees) gives the reason for the change, and
``make check-clocks`` reports the spread of each level too, without a limit.
The pairs are found through each register's fanout along the arcs that the
mode's case analysis leaves enabled, so the shift mode pairs the scan
neighbours instead of the functional paths. The worst pair across a tile's
edge is printed as well. The spread is printed once more with the derates at
1.0, for comparison with figures measured at nominal delay.

``make check-flat-bad`` times the functional mode at the slow corner with the
top's extraction doctored by tests/bad_clock_branch.py, which puts the wire
into ``u_tile0/core_clk`` behind 600 ohm with 0.1 pF more on the pin. The
path skew of ``core_clk`` must fail.

Tile clock pins
---------------

``write_timing_model`` gives the tile's views scalar arcs, taken at the
transition that the views are written with at the tile's clock pin. Those
figures, one a corner, are held in flow/tile_clock_pin.tcl, which
flow/views.tcl reads. ``make check-tile-clock-pins`` times the routed top
with the kit's, the SRAMs' and the tile's Liberty of one corner a session and
the extraction scaled to that corner. It fails when the transition at any of
the four tile clock pins, the slower of its rising and falling edge, is more
than 0.02 ns from the file's figure, or when the net that drives the pin has
no parasitics. The tolerance follows from the view's sensitivity. On the
layouts of run ``closure``, an edge of 0.27 ns instead of an ideal one moved
the view's clock tree path at the slow corner by 0.121 ns (from 1.138 to
1.259 ns), about 0.45 ns per ns, so 0.02 ns keeps the view's registers within
10 ps of the layout.

``make tile-clock-pin`` rewrites the file from build/pasni_cvt/final.odb and
its extraction with the midpoint between the fastest and the slowest of the
four pins at each corner, after which the tile's views and the top must be
built again. One view serves four tiles, and the midpoint keeps each within
half their spread. Until run ``outline-2`` the file took the slowest pin; that
run's pins spread over 0.031 ns at the slow corner (0.123 ns on the west
tiles, 0.154 ns on the east ones), which no slowest figure covers within
0.02 ns. The committed figures are the midpoints of ``outline-2``. ``make check-tile-clock-pins-bad`` raises the slow figure by
0.05 ns and must fail at all four pins.

Hand-off constraints
--------------------

The hand-off check fails on any error or warning of the stand-alone session,
on a file that it opens outside the copied folder and the kit's Liberty (the
session is traced with strace), and on a port delay more than 1 ps from the
committed constraints' (integration notes, section Hand-off constraints).
Its bad inputs are copies of the tile's hand-off, each with one edit of the
slow functional SDC and a manifest that follows the edit: the committed SDC,
which sources the sign-off command's sdc.tcl, the late core clock arrival
raised by 2 ps, and a port name that matches nothing.

Surviving mutants
-----------------

Three mutants of the top survive the testbench. With ``scan_mode`` low, none
of them changes a behaviour that the specification defines.

Mutant 24 takes the reset off the ring-reset synchronizer in the bridge's core
half, so the bridge leaves a core reset two cycles earlier. The request
synchronizer, cleared by the same reset, holds every request off for three
cycles, so nothing starts in those two. ``make check-formal`` proves it for
``cvt_registers`` by k-induction (SymbiYosys, depth 8). With ``scan_mode`` low
and every core reset held across at least one rising edge, which the core
reset synchronizer gives, all eleven outputs of the original and the mutant
are equal after a first reset of two edges. The proof assumes that the flops
without a reset power up equal in both copies. It fails, as it must, when the
request synchronizer loses its reset too and when a later reset pulse falls
between two edges.

Mutant 102 takes the reset off the top four's ``sorted_last``. The
synchronized core reset lasts at least two edges, and at the first of them
``sorted_last`` loads ``records_complete``, which the reset holds low.
``make check-formal`` proves it for ``cvt_top_four`` by k-induction (depth 8).
With every core reset seen at a rising edge and a first reset of two edges,
all ten outputs of the original and the mutant are equal, assuming that the
gated data flops, which have no reset, power up equal in both copies. It fails
at ``list_final``, as it must, when ``list_final`` loses its reset too (that
bad input holds the candidates' data at zero to keep the search short). A
reset pulse between two edges is not run for this mutant, because on the
global clock its bounded search had reached step 11 after 28 minutes and was
stopped.

Mutant 109 takes the reset off one tile counter, which then keeps a count from
an event cut by a core reset until the next scan clears it. That scan belongs
to the first event after the release, whose decision the specification leaves
undefined. No proof is run for it.

Both mutated modules are made from the RTL as it stands, by exact text edits
(tests/formal/mutate.py, which stops when an edit's text is missing), so no
copy of an RTL module is kept.
