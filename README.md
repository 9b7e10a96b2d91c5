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
| Sign-off verdict | SIGNOFF PASS (`tile-buf8`) | no verdict yet: the full run on `top-trunk` (with --record) passed every check that had ended, left electrical open (in signoff/pending), and was still inside DRC when this README was written |
| Setup at 1.08 V, 125 C with 5% OCV, 0.2 ns uncertainty | +0.374 ns | met: the sign-off slack check passes at every corner in both modes; +0.040 ns in the flow's own timing on the extracted parasitics |
| Hold at 1.32 V, -40 C, 50 ps uncertainty | +0.101 ns | met in sign-off; +0.064 ns fast and +0.110 ns slow in the flow's own timing |
| Port budgets (hits 3.4 ns, clusters 4.1 ns, decision 3.0 ns, ring and scan 40%) | tile budgets derived from the channel, met; port skew 0.152 ns | met in both modes; the sign-off clock checks (port skew, clock skew, clock slew) pass |
| Utilization 58% tile, 52% top, within 2 points | 58.1% | 52.1%, tiles and SRAMs included |
| Outline: top about 2:1, tiles near square | 733.92 x 733.92 um | 3330.17 x 1675.09 um |
| Channels between tiles at most 30 um | n/a | 29.76 um between the columns, 29.64 um between the rows |
| Links west, decisions east, ring and scan south | all tile pins north (floorplan check) | floorplan check passes on the routed top |
| Routing layers: tile Metal1-4, grid Metal5; top Metal1-5, grid Metal5, TopMetal1-2 | routing check passes | routing check passes, 0 router violations |
| Static IR drop, 2.0% tile share, 1.0% top share | 0.071%, fed at the points where the top's straps cross the tile | IR check passes |
| DRC and LVS (IHP decks, no waiver) | 0 DRC markers, LVS passes | LVS passes; DRC not finished (see the verdict row) |
| Clock: tile insertion and skew (slow corner) | 1.39 ns mean, 0.234 ns skew, 52 ps slew | registers 2.00 to 2.40 ns, mean 2.23 ns; SRAM pins 2.14 to 2.26 ns; tiles' registers 2.17 to 2.40 ns (`make check-clocks`) |
| 192-hit events in 200 cycles | `bench_event_cycles` 200 (bench run `test=workload`) | same bench |
| Latency at most 90 cycles | `bench_latency_cycles` 76 | same bench |
| Gate-level netlists bit-exact on the workload | gatesim passes (synthesized and final netlists) | gatesim passes, 24 of 24 |
| Every scripted register within one site row after routing | 1,716 of 1,716 at 0.00 um (`make check-grid`) | 1,716 of 1,716 at 0.00 um in each of the four instances (`make check-grid`) |
| Cells (planned 18,800 tile, about 12,000 top) | 17,497 logic cells, 2,175 flops | 13,847 synthesized cells; 331,847 um2 of routed standard cells |
| Coverage, 90% of lines and branches | 100% and 100% | passes |
| Mutants (26 of 30, 14 of 20 in control) | 30 of 30 and 20 of 20 | 29 of 30 and 18 of 20; the three survivors change no defined behaviour (below) |

## Project's own checks on the routed layouts

Run with `make checks` on the final databases, netlists and parasitics of
both levels (the files that `make signoff` passes), on the layouts of the
table above; logs under build/checks/.

| Check | Result |
| --- | --- |
| Scan shift simulation (Icarus, every chain of both levels, the tiles' chains through the top) | passes: 12 chains of the top (the tiles' eight through it) flushed over 1,344 shift cycles, and both chains of the tile |
| Four-state reset simulation (Icarus, no control output unknown after reset) | passes |
| Scripted registers within one site row, tile and all four tile instances | passes: 1,716 of 1,716 at 0.00 um in the tile and in each of the four instances |
| Utilization, clock skew and insertion delay, each level and corner | tile passes (58.1%; skew 0.234 ns slow, 0.083 ns fast); top 52.1%, **skew 0.399 ns at the slow corner against the check's 0.30 ns** (registers 2.00 to 2.40 ns, mean 2.23 ns; tiles' registers 2.17 to 2.40 ns), 0.169 ns fast; ring clock 0.021 ns |
| Flat timing across the hierarchy (top and tile netlists and parasitics, both modes, slow and fast) | **misses setup by 0.039 ns** at the slow corner in functional mode (cluster_valid to cluster_ready); fast corner and shift mode pass; worst paths across the tile boundary +1.71 ns setup and +0.31 ns hold (fast) |
| Floorplan check on the routed databases (edges, macros, keep-outs, scan chains through hold repair's delay cells) | passes on both levels |
| Antenna deck without the credit for diodes that only a higher metal reaches | 0 markers in the tile and in the top (both levels' diodes at the tiles' pins); **not yet seen to fail on a bad input**, since no layout at hand breaks it |

## What is open

The design is not signed off. Each miss of the sign-off command stands in
signoff/pending with its figure and cause; the project's own misses are listed
here.

1. Top electrical (`pasni_cvt:electrical`). Nets cross the tile block's
   plain horizontal channel, 1.5 mm from the west region to the east mouth,
   and load their drivers with up to 665 fF at the slow corner against a limit
   of 600 fF. No repeater can stand in the channel and a larger driver does not
   lower the load. Rows under a soft blockage in the whole channel overflowed
   global routing (runs/top-trunk.rst); an island of rows of about 80 um in the
   channel's middle, crossed by a TopMetal1 strap, would take one repeater a
   net. The merger's broadcast_x[7] flop drives 353.5 fF (limit 300 fF), and
   the hit FIFO's B_REN and B_MEN pins see 0.642 ns of slew (limit 0.595 ns);
   the ECO's own check on the extracted parasitics reported neither, and a
   third round would need a check that reads the sign-off limits per pin.
2. Own clock check: the top's core clock reaches its sinks within 0.399 ns at
   the slow corner (2.00 to 2.40 ns), against the check's own bound of 0.30 ns
   (0.169 ns at the fast corner). The regions' register trees spread by up to
   0.35 ns each; the sign-off clock checks (skew, port skew, slew) pass.
3. Own flat timing: the flat top with the tiles' netlists misses setup by
   0.039 ns at the slow corner on the cluster_valid input path, whose budget
   counts from the mean clock arrival; flat, that mean includes the tiles'
   registers. The same path passes in sign-off and in the flow (+0.040 ns).
   Every other corner and mode passes, and the worst paths across the tile
   boundary hold 1.71 ns of setup and 0.31 ns of hold.
4. `make signoff` has not run end to end from a clean checkout: the levels
   were built stage by stage with the same make targets, in the same build
   folder, and both sign-off runs and the checks ran on the results.
5. Three mutants of the top survive; with `scan_mode` low, none of them
   changes a behaviour that the specification defines. Mutant 24 takes the
   reset off the ring-reset synchronizer in the bridge's core half, so the
   bridge leaves a core reset two cycles earlier; the request synchronizer,
   cleared by the same reset, holds every request off for three cycles, so
   nothing starts in those two. Mutant 102 takes the reset off the top four's
   `sorted_last`; the synchronized core reset lasts at least two edges, and at
   the first of them `sorted_last` loads `records_complete`, which the reset
   holds low. Mutant 109 takes the reset off one tile counter, which then
   keeps a count from an event cut by a core reset until the next scan clears
   it; that scan belongs to the first event after the release, whose decision
   the specification leaves undefined.
6. The kit's RC rules are nominal only, so the three corners' SPEF files of
   the tile are the same extraction, and sign-off scales it by 1.12 and 0.88.
7. The tile's power sources in its sign-off configuration are the crossings of
   the tile that the top's straps cross least often (u_tile0); the other three
   tiles are crossed at other x positions.
8. The top's clock carries 44 balancing delay buffers (sg13g2_buf_4) and a
   trunk of nine sg13g2_buf_16, for a mean register insertion delay of
   2.23 ns at the slow corner (`make check-clocks`), which the 5% derate counts against setup.
9. The strict antenna deck (tests/antenna/) found no marker on either level,
   and has not been seen to fail on a bad input.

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
check. From an empty clone with an empty HOME it passed in 19 min 15 s on 4
threads (commit 3c5c9d1). `make signoff` rebuilds both levels to GDS, runs the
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
