# Pasni-CVT

Pasni-CVT is the cosmic-ray veto of an e+e- global trigger ASIC. It takes barrel
muon hits from two links, converts them to x and y, finds straight tracks with
a Hough transform in four identical tiles, keeps the four best lines, and
matches their calorimeter crossings against minimum-ionizing clusters from a
third link. For each event it returns a veto bit and a 32-bit track word. The
block is built for IHP SG13G2 at 133 MHz in two levels: the Hough tile
(`hough_tile`, six angles of 32 bins, hardened once and placed four times) and
the top (`pasni_cvt`, with its four tiles and five SRAMs).

![routed top, with the core clock tree in cyan and the ring clock tree in magenta](runs/pictures/pasni_cvt_routed.png)

**Release 1.2 is signed off at both levels** (run `release-1.2`,
runs/release-1.2.rst, tag `v1.2`). It is release 1.1.1 with one change to the
RTL: the staging register GEOMETRY_HIGH keeps its content through a core
reset, as the geometry table does, so a GEOMETRY write after a core reset
stores the bits 47:32 that the ring master wrote. The top was laid out again
from its new netlist, and the tile, whose RTL did not change, came out with
release 1.1.1's GDS. Release 1.2 also judges latency and ready in three more
testbench runs. A clean clone with an empty build/ built both levels at
commit db6cb79, was fast-forwarded to the tag (which changes no input of the
flow), and `make signoff THREADS=8 SIGNOFF_FLAGS=--release` ended
`SIGNOFF PASS hough_tile: 29 passed` and `SIGNOFF PASS pasni_cvt: 31 passed`,
both with `"release": true`, and the kit's extra DRC rules (`make
drc-extra`) passed on its top GDS with 0 markers in every part. The block
draws 47.78 mW. No ECO script or metal change was needed, because the top's
ECO rounds (stages `14_eco` to `19_eco4`) are stages of every build.

Release 1.1 (tag `v1.1`) rebuilt the clock trees of both levels and took the
block's power from 69.59 mW to 47.96 mW. Release 1.1.1 (tag `v1.1.1`)
brought the tile's outline to its utilization target (runs/outline.rst).

## Targets and results

Sign-off figures are from `signoff run` (version 1.6d) in run `release-1.2`
(runs/release-1.2.rst, runs/signoff.csv) at tag `v1.2`. The tile's figures
are those of release 1.1.1, whose tile GDS the run rebuilt byte for byte. The
other figures name their run.

| Target | Tile | Top |
| --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS, 29 checks (run `release-1.2`) | SIGNOFF PASS, 31 checks (run `release-1.2`) |
| Setup at 1.08 V, 125 C, with 5% OCV and 0.2 ns uncertainty, every mode and corner | +0.417 ns | +0.751 ns |
| Hold at 1.32 V, -40 C, with 50 ps uncertainty | +0.105 ns | +0.052 ns |
| Outline goal on die area | 517,767 of at most 540,000 um2 | 5,415,842 of at most 5,590,000 um2 |
| Utilization 58% tile, 52% top, within 2 points | 57.7% (`make check-clocks`) | 51.9%, tiles and SRAMs included |
| Port budgets (hits 3.4 ns, clusters 4.1 ns, decision 3.0 ns, ring and scan 40%) | tile budgets from the channel, met; port skew 0.135 ns | met in both modes; port skew 0.109 ns |
| Static IR drop, 2.0% tile share, 1.0% top share | passes (doc/integration.rst) | passes (doc/integration.rst) |
| DRC and LVS (IHP decks, no waiver) | 0 markers, LVS passes | 0 markers with the main rules, LVS 13 of 13; the extra rules (maximum rule set, latch-up) 0 markers (`make drc-extra`) |
| Routing layers, router violations | Metal1 to Metal4, 0 | Metal1 to Metal5, 0 |
| Clock skew between registers that a path joins, whole block flat (own limit 0.30 ns) | inside the top's figure | 0.291 ns slow, 0.102 ns fast (`make check-flat`) |
| Clock slew at the typical corner (150 ps) | 123 ps | 98 ps |
| 192-hit events in 200 cycles | 200 cycles (bench run `test=workload`) | same bench |
| Latency at most 90 cycles | 76 cycles | same bench; 58 to 81 cycles in the three more runs that judge it (doc/verification.rst) |
| Power, typical corner, workload | 9.00 mW | 47.78 mW, target at most 56.0 mW |
| Coverage, 90% of lines and branches | 100% and 100% | 99.8% and 99.2% |
| Mutants, 85% of all and 70% of control | 30 of 30 and 20 of 20 | 29 of 30 and 18 of 20 (doc/verification.rst) |
| Gate-level netlists bit-exact on the workload | passes | 24 of 24 |
| Own checks (`make checks`, doc/verification.rst) | pass (runs/release-1.2.rst) | pass (runs/release-1.2.rst) |

## Releases 1.0 to 1.2

Release 1.1 changed the clock trees of both levels, and nothing of the RTL,
the testbench or the floorplan. Release 1.1.1 changed the tile's outline and
the top's placement and diodes. Release 1.2 changed the top's RTL in one
register, so the top was laid out again, while the tile is that of release
1.1.1. Power is sign-off's power check on the bench run `test=workload`, in
the functional mode at the typical corner. The top's figure holds its four
tiles, each at its own run's power.

| Figure | Tile 1.0 | Tile 1.1 | Tile 1.1.1 and 1.2 | Top 1.0 | Top 1.1 | Top 1.1.1 | Top 1.2 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `power_mw` | 13.43 | 8.96 | 9.00 | 69.59 | 47.96 | 48.23 | 47.78 |
| `clock_power_mw` (the level's own cells) | 6.50 | 2.17 | 2.21 | 9.18 | 5.52 | 5.63 | 5.18 |
| `sequential_power_mw` | 6.27 | 6.13 | 6.12 | 5.93 | 5.85 | 5.85 | 5.86 |
| Clock buffers | 577 | 295 | 295 | 746 | 749 | 733 | 778 |
| Clock delay buffers | 0 | 0 | 0 | 498 | 220 | 313 | 159 |
| Dummy loads | 161 | 0 | 0 | 323 | 0 | 0 | 0 |
| Hold delay cells | 28 | 24 | 24 | 457 | 482 | 532 | 415 |
| Insertion delay, slow corner (sign-off's mean) | 1.386 ns | 1.216 ns | 1.239 ns | 2.377 ns | 2.186 ns | 2.261 ns | 2.172 ns |
| Skew, slow corner (sign-off's `clock_skew_ns`) | 0.234 ns | 0.219 ns | 0.248 ns | 0.239 ns | 0.282 ns | 0.355 ns | 0.262 ns |
| Setup | +0.374 ns | +0.264 ns | +0.417 ns | +0.156 ns | +0.073 ns | +0.481 ns | +0.751 ns |
| Hold | +0.101 ns | +0.128 ns | +0.105 ns | +0.021 ns | +0.050 ns | +0.052 ns | +0.052 ns |

Release 1.0's figures are from its own record and from sign-off runs of a
rebuild of commit 9d6ddb1, whose GDS files have the release's sha256
(runs/release-1.1.rst). The cell counts of releases 1.1.1 and 1.2 are by role
in the final databases (flow/tree_report.tcl on final.odb).

The tile's tree is built by script from the bit-slice grid, with full leaves
on the smallest buffer that meets the slew target and the counter-group gates
beside their groups. The top's tree keeps its trunk, has no dummy loads, takes
the smallest leaf buffers, and brings its groups into a window around the
tiles' registers instead of aligning each to the latest. The specification
(section Clock trees) gives the plan, and runs/release-1.1.rst the figures of
each level. In release 1.1.1 the tile is 719.56 um square instead of 733.92
um, and the top places the cluster link's ready register and its state beside
the `cluster_valid` pin (the specification, section Outlines).

## What is open

1. The top's flat path skew is 0.291 ns at the slow corner against the
   project's own limit of 0.30 ns (release 1.1.1: 0.295 ns), so a later
   layout of the top can cross it without any change to the tree's script.
2. The tiles' clock pins see different edges on the west and east tiles
   (0.122 and 0.134 ns at the slow corner in run `release-1.2`), and the
   tile's views take 0.138 ns, the midpoint measured on release 1.1.1's top.
   `make check-tile-clock-pins` fails when a pin moves more than 0.02 ns
   from it, and the figure is then measured again with `make tile-clock-pin`,
   which needs one more build of the top.
3. The input diodes now stand beside the gate nearest their pin, but nothing
   checks in the tile alone that the router joins each on Metal2 or below.
   Only the strict antenna deck on the top's GDS sees a miss.
4. Density rules are not judged (the command's default), and the layouts have
   no metal fill. Both are left to the chip (doc/integration.rst).
5. Flat timing counts the top's port budgets from the mean arrival over every
   register, the tiles' included, while sign-off counts them from the top's own
   registers, so the two differ on port paths by the difference of the means.
6. Mutants 24, 102 and 109 of the top survive. 24 and 102 are proved harmless
   by `make check-formal`, 102 without a reset pulse between two edges, and
   109 is argued only (doc/verification.rst).
7. The kit's RC rules are nominal only. Sign-off scales the one extraction by
   1.12 and 0.88, and the flow, the views and the checks read the same scaled
   copies (flow/scaled_spef.tcl).
8. The tile's power sources in its sign-off configuration are the points where
   the top's straps cross `u_tile0`. The other three tiles are crossed at
   other x positions.
9. The strict antenna deck of `make check-antenna` sets the diode credit to
   zero, so its limits for gates with a diode (Ant.e, Ant.f) can never fire.
   The kit's deck in the sign-off run judges them.
10. The hand-off SPEF files carry the extraction's `*DATE` line, so two builds
    of the same database give them different bytes in that line only. The
    hand-off check compares the stand-alone constraints' port delays with the
    committed ones at the slow corner only.
11. The testbench judges latency against the specification's 83 cycles or
    the required 90 only in `test=back_to_back`, `test=cluster_lag` and
    `test=late_clusters`, besides the workload's own bound. In those runs only
    the cluster timing ever takes an event out of the 83-cycle conditions.
    The other conditions (two hits in one cycle, more than 48 clusters,
    differing numbers, spacing, the (27 + C) rule) were seen to act only in a
    scratch copy of the testbench with the judgement switched on for the
    other runs, which is not in the repository. In `test=late_clusters` the
    events judged against 90 measure 58 cycles, so a fault must add more than
    32 cycles there to be caught. The allowance of 250 cycles for a late
    cluster end before ready is no longer judged comes from the design
    review, not from the specification.
12. No run shows a silent cluster link stalling the hit links (design review,
    row 18): in `test=late_clusters` the hit FIFOs absorb a 600-cycle lag, and
    hit ready falls only in `test=corners`, for another reason.
13. On the RTL of release 1.1.1 the reset sweep of `test=write_reset` stores
    GEOMETRY_HIGH cleared at only 2 of its points, because later wrong stores
    read like the old value. The step with a core reset between the two
    writes catches the fault every time. It was not measured whether any
    same-value rewrite of `test=both_reset` falls across a core reset.
14. The extra DRC rules have no verdict on the release 1.1.1 GDS, because
    the run was stopped before its latch-up part ended. Release 1.2 replaces
    that release.

## Building and testing

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs on every landing: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement, `signoff run --early` on both levels, the floorplan check and the formal checks of the surviving mutants; from an empty clone with an empty HOME it passed in 13 min 46 s on 4 threads (commit d327f78, beside a release run) |
| `make signoff` | rebuilds both levels from the RTL to GDS, writes the hand-off folders, runs the sign-off command on both levels and then the project's own checks (`make checks`); `SIGNOFF_FLAGS=--release` passes `--release` to both sign-off runs |
| `make drc-extra` | the kit's extra DRC rules (maximum rule set, latch-up) on the top, in a sign-off run of their own of about three hours |
| `make handoff` | build/handoff/LEVEL/ with each level's GDS, LEF, Liberty at three corners, netlist, parasitics, constraints and a manifest |
| `make worst-paths`, `make LEVEL-review-picture`, `make pasni_cvt-congestion-picture` | the worst-path tables and review pictures in runs/ |
| `make tile-power-sources` | rewrites the tile's [power] section from the routed top (generated by flow/tile_power_sources.tcl) |
| `make tile-clock-pin` | rewrites flow/tile_clock_pin.tcl, the clock edge at the tile's pin that the tile's views are written with, from the routed top |
| `make tree-report` | clock cells by role, insertion delay, spread and clock power of each level's tree stage (reports/clock_tree.rpt) |

Each flow stage saves a database under build/LEVEL/ and is redone only when
the content of its inputs changes. build/ is not committed, and a link to a
folder outside the checkout keeps it between sessions. The layouts repeat
byte for byte at a fixed thread count: releases 1.1, 1.1.1 and 1.2 are built
with `THREADS=8`, release 1.0 with `THREADS=4`.

A release is rebuilt from its tag in a clone of its own, with build/ empty:

    git clone --branch v1.0 REPOSITORY pasni-cvt-1.0
    cd pasni-cvt-1.0
    make signoff THREADS=4 SIGNOFF_FLAGS=--release

and likewise `v1.1`, `v1.1.1` and `v1.2` with `THREADS=8`. `.ci/run` on a checkout of `v1.0` beside
this one, with an empty HOME, passed in 10 min 30 s on 2026-12-24, its lock
check included.

| Item | Where |
| --- | --- |
| Specification, interface, integration notes, verification, design review | doc/ |
| RTL (SystemVerilog, one module per file) | rtl/ |
| Reference model, tables and case generator | model/ |
| Top-level testbench | tb/pasni_cvt_tb.sv (twelve runs, listed in designs/pasni_cvt.json) |
| Constraints by level and mode | constraints/ |
| Flow stages (ORFS synthesis, then the project's Tcl) | flow/, Makefile |
| Own checks | tests/, described in doc/verification.rst |
| Sign-off configuration and limits | signoff/ |
| Run table, records, worst paths, pictures | runs/ (runs.csv, *.rst, worst-paths.rst, pictures/) |

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, ORFS
(`$FLOW_HOME`), Yosys with read_slang, SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).
