# Pasni-CVT

Pasni-CVT is the cosmic-ray veto of an e+e- global trigger ASIC. It takes barrel
muon hits from two links, converts them to x and y, finds straight tracks with
a Hough transform in four identical tiles, keeps the four best lines, and
matches their calorimeter crossings against minimum-ionizing clusters from a
third link. For each event it returns a veto bit and a 32-bit track word. The
block is built for IHP SG13G2 at 133 MHz in two levels: the Hough tile
(`hough_tile`, six angles of 32 bins, hardened once and placed four times) and
the top (`pasni_cvt`, with its four tiles and five SRAMs).

![routed top](runs/pictures/pasni_cvt_routed.png)

**The design is not signed off.** The tile passes every check of the sign-off
command at its targets. The top, rebuilt around its own clock trunk and
repaired on its extracted parasitics, meets setup, hold and its clock checks,
and is held open by electrical misses on the nets that cross the tile block's
plain channel (signoff/pending). RTL freeze is declared below.

## RTL freeze

RTL freeze is declared at commit fd6894c: rtl/ and the generated tables in
model/ are unchanged since, and every routed run and sign-off run below used
that RTL. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit message and in runs/. The frozen
netlists give the outlines derived in the specification (Floorplan, Outlines):
a tile die of 733.92 by 733.92 um (538,639 um2) and a top die of 3330.17 by
1675.09 um (5,578,318 um2).

## Targets and results

Figures come from the runs named in the table (records in runs/, sign-off
figures in runs/signoff.csv). Sign-off figures are from `signoff run`
(version 1.6d), the others from the project's own scripts or the flow. The
tile run is `tile-buf8` (flow of commit dc424ac, sign-off configuration with
the power sources of commit 9861ec3) and the top run `top-trunk` (flow of
commit 9861ec3), both on the frozen RTL.

| Target | Tile | Top |
| --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS (`tile-buf8`) | TOP_VERDICT |
| Setup at 1.08 V, 125 C with 5% OCV, 0.2 ns uncertainty | +0.374 ns | TOP_SETUP |
| Hold at 1.32 V, -40 C, 50 ps uncertainty | +0.101 ns | TOP_HOLD |
| Port budgets (hits 3.4 ns, clusters 4.1 ns, decision 3.0 ns, ring and scan 40%) | tile budgets derived from the channel, met; port skew 0.152 ns | met in both modes; TOP_PORTSKEW |
| Utilization 58% tile, 52% top, within 2 points | 58.1% | 52.1%, tiles and SRAMs included |
| Outline: top about 2:1, tiles near square | 733.92 x 733.92 um | 3330.17 x 1675.09 um |
| Channels between tiles at most 30 um | n/a | 29.76 um between the columns, 29.64 um between the rows |
| Links west, decisions east, ring and scan south | all tile pins north (floorplan check) | floorplan check passes on the routed top |
| Routing layers: tile Metal1-4, grid Metal5; top Metal1-5, grid Metal5, TopMetal1-2 | routing check passes | routing check passes, 0 router violations |
| Static IR drop, 2.0% tile share, 1.0% top share | 0.071%, fed at the points where the top's straps cross the tile | TOP_IR |
| DRC and LVS (IHP decks, no waiver) | 0 DRC markers, LVS passes | TOP_DRC |
| Clock: tile insertion and skew (slow corner) | 1.39 ns mean, 0.234 ns skew, 52 ps slew | TOP_CLOCK |
| 192-hit events in 200 cycles | `bench_event_cycles` 200 (bench run `test=workload`) | same bench |
| Latency at most 90 cycles | `bench_latency_cycles` 76 | same bench |
| Gate-level netlists bit-exact on the workload | gatesim passes (synthesized and final netlists) | gatesim passes, 24 of 24 |
| Every scripted register within one site row after routing | 1,716 of 1,716 at 0.00 um (`make check-grid`) | 1,716 of 1,716 at 0.00 um in each of the four instances (`make check-grid`) |
| Cells (planned 18,800 tile, about 12,000 top) | 17,497 logic cells, 2,175 flops | TOP_CELLS |
| Coverage, 90% of lines and branches | 100% and 100% | TOP_COVERAGE |
| Mutants (26 of 30, 14 of 20 in control) | 28 of 30 and 18 of 20 | TOP_MUTANTS |

## Project's own checks on the routed layouts

Run with `make checks` on the final databases, netlists and parasitics of
both levels (the files that `make signoff` passes), on the layouts of the
table above; logs under build/checks/.

| Check | Result |
| --- | --- |
| Scan shift simulation (Icarus, every chain of both levels, the tiles' chains through the top) | CHK_SCAN |
| Four-state reset simulation (Icarus, no control output unknown after reset) | CHK_XPROP |
| Scripted registers within one site row, tile and all four tile instances | CHK_GRID |
| Utilization, clock skew and insertion delay, each level and corner | CHK_CLOCKS |
| Flat timing across the hierarchy (top and tile netlists and parasitics, both modes, slow and fast) | CHK_FLAT |
| Floorplan check on the routed databases (edges, macros, keep-outs, scan chains through hold repair's delay cells) | passes on both levels |
| Antenna deck without the credit for diodes that only a higher metal reaches | CHK_ANTENNA |

## What is open

OPEN_LIST

## Using the repository

| Item | Where |
| --- | --- |
| Specification, interface, design review | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| RTL (SystemVerilog, one module per file) | rtl/ |
| Reference model, tables and case generator | model/ (`python3 model/cases.py` rewrites tests/cases/, `python3 model/tables.py rtl` the generated RTL tables) |
| Top-level testbench | tb/pasni_cvt_tb.sv (twelve runs, listed in designs/pasni_cvt.json) |
| Constraints by mode and level | constraints/ |
| Flow stages (ORFS synthesis, then the project's Tcl) | flow/, Makefile |
| Project's own checks | tests/ (scan shift, four-state reset, grid, clocks and utilization, flat timing, floorplan, strict antenna deck) |
| Sign-off configuration and open items | signoff/ |
| Run table and records | runs/runs.csv, runs/*.rst |

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
(coverage holds 90% of lines and branches at each level), the tile flow
through placement, `signoff run --early` on both levels and the floorplan
check. From an empty clone with an empty HOME it passed in 17 min 25 s on 4
threads (commit dc424ac). `make signoff` rebuilds both levels to GDS, runs the
sign-off command on both and the project's own checks (`make checks`,
including the strict antenna deck). `make tile-power-sources` rewrites the
tile's [power] section from the routed top (generated by
flow/tile_power_sources.tcl). Each flow stage
saves a database under build/LEVEL/ and is redone only when the content of its
inputs changes. build/ is not committed; a link to a folder outside the
checkout keeps it between sessions.

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, ORFS
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).
