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

**Both levels are signed off with the kit's main DRC rules**: the sign-off
command ends SIGNOFF PASS on the tile (`tile-buf8`) and on the top
(`top-skew`), each run recorded in runs/signoff.csv. The top's configuration
leaves out the kit's extra DRC rules (maximum rule set, latch-up), as the
command allows above 10,000 cells and as its release runs do; those rules run
in a run of their own (`make drc-extra`), which passed on the top's
`clean-signoff` GDS with 0 markers in every part, the latch-up rules included,
after 2 hours 39 minutes (runs/clean-signoff.rst). The project's own checks
pass on both levels. `make signoff` from a clean checkout rebuilt both levels
to GDS and passed, both sign-off runs and the own checks, with the same
figures (`clean-signoff`, runs/clean-signoff.rst).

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
the power sources of commit 9861ec3; its sign-off run repeated with the
current bench) and the top run `top-skew` (flow of this commit's clock
balancing, runs/top-skew.rst, built on the routed `top-leaves` of
runs/top-leaves.rst), both on the frozen RTL. Run `clean-signoff` repeated
both from a clean checkout with `make signoff` and gave the same figures.

| Target | Tile | Top |
| --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS (`tile-buf8`, with the kit's extra DRC rules) | SIGNOFF PASS (`top-skew`, 30 checks, the kit's main DRC rules; `top-leaves` passed too) |
| Setup at 1.08 V, 125 C with 5% OCV, 0.2 ns uncertainty | +0.374 ns | +0.293 ns (sign-off, every mode and corner); +0.349 ns in the flow's own timing on the scaled extraction |
| Hold at 1.32 V, -40 C, 50 ps uncertainty | +0.101 ns | +0.042 ns (sign-off); +0.042 ns fast and +0.156 ns slow in the flow's own timing |
| Port budgets (hits 3.4 ns, clusters 4.1 ns, decision 3.0 ns, ring and scan 40%) | tile budgets derived from the channel, met; port skew 0.152 ns | met in both modes; the sign-off clock checks (port skew, clock skew, clock slew) pass |
| Utilization 58% tile, 52% top, within 2 points | 58.1% | 52.2%, tiles and SRAMs included |
| Outline: top about 2:1, tiles near square | 733.92 x 733.92 um | 3330.17 x 1675.09 um |
| Channels between tiles at most 30 um | n/a | 29.76 um between the columns, 29.64 um between the rows |
| Links west, decisions east, ring and scan south | all tile pins north (floorplan check) | floorplan check passes on the routed top |
| Routing layers: tile Metal1-4, grid Metal5; top Metal1-5, grid Metal5, TopMetal1-2 | routing check passes | routing check passes, 0 router violations |
| Static IR drop, 2.0% tile share, 1.0% top share | 0.071%, fed at the points where the top's straps cross the tile | IR check passes (own drop of the top 0.12% and 0.19%, one per rail, from the IR logs) |
| DRC and LVS (IHP decks, no waiver) | 0 DRC markers, LVS passes | LVS passes (13 of 13); DRC passes with the kit's main rules (front end, back end, wells) in the sign-off run, and with the extra rules too (maximum rule set, latch-up) in `make drc-extra` on the same GDS, 0 markers; density not checked |
| Clock: tile insertion and skew (slow corner) | 1.46 ns mean, 0.246 ns skew (`make check-clocks`) | registers 2.357 to 2.593 ns, mean 2.487 ns; SRAM pins 2.380 to 2.434 ns; tiles' registers 2.348 to 2.597 ns; skew 0.249 ns (`make check-clocks`); sign-off clock checks pass |
| 192-hit events in 200 cycles | `bench_event_cycles` 200 (bench run `test=workload`) | same bench |
| Latency at most 90 cycles | `bench_latency_cycles` 76 | same bench |
| Gate-level netlists bit-exact on the workload | gatesim passes (synthesized and final netlists) | gatesim passes, 24 of 24 |
| Every scripted register within one site row after routing | 1,716 of 1,716 at 0.00 um (`make check-grid`) | 1,716 of 1,716 at 0.00 um in each of the four instances (`make check-grid`) |
| Cells (planned 18,800 tile, about 12,000 top) | 17,497 logic cells, 2,175 flops | 13,847 synthesized cells; 337,373 um2 of routed standard cells |
| Coverage, 90% of lines and branches | 100% and 100% | passes |
| Mutants (26 of 30, 14 of 20 in control) | 30 of 30 and 20 of 20 (recorded run with the current bench) | 29 of 30 and 18 of 20; the survivors 24, 102 and 109 change no defined behaviour (below) |

## Project's own checks on the routed layouts

Run with `make checks` on the final databases, netlists and parasitics of
both levels (the files that `make signoff` passes), on the layouts of the
table above; logs under build/checks/.

| Check | Result |
| --- | --- |
| Scan shift simulation (Icarus, every chain of both levels, the tiles' chains through the top) | passes: 12 chains of the top (the tiles' eight through it) and both chains of the tile |
| Four-state reset simulation (Icarus, no control output unknown after reset) | passes |
| Scripted registers within one site row, tile and all four tile instances | passes: 1,716 of 1,716 at 0.00 um in the tile and in each of the four instances |
| Utilization, clock skew and insertion delay, each level and corner | tile passes (58.1%; skew 0.246 ns slow, 0.079 ns fast); top passes (52.2%; core clock skew 0.249 ns slow over registers, SRAM pins and the tiles' registers, 0.108 ns fast; ring clock 0.160 ns slow); on `top-leaves` it failed at 0.559 ns |
| Flat timing across the hierarchy (top and tile netlists and parasitics, both modes, slow and fast) | passes in both modes at both corners (967 unannotated drivers without a net, the tree's dummy clock loads, left out; none with loads); worst setup +0.130 ns (slow, functional, cluster_valid to cluster_ready), worst hold +0.042 ns (fast, an SRAM read enable); across the tile boundary at least +1.225 ns of setup and +0.244 ns of hold |
| Floorplan check on the routed databases (edges, macros, keep-outs, scan chains through hold repair's delay cells) | passes on both levels (run by hand on the final databases: `LEVEL=... DATABASE=build/LEVEL/final.odb openroad -exit tests/check_floorplan.tcl`) |
| Surviving mutants 24 and 102 against the RTL (SymbiYosys, `make check-formal`; each mutant made from the RTL as it stands by tests/formal/mutate.py) | mutant 24 proved by k-induction for `cvt_registers` (depth 8), fails on both bad inputs at an output; mutant 102 proved by k-induction for `cvt_top_four` (depth 8), fails on its bad input at an output; no reset-pulse input for mutant 102 (below) |
| Antenna deck without the credit for diodes that only a higher metal reaches | 0 markers in the tile and in the top (`top-skew`, and before it `top-leaves`); on a generated bad input (a gate whose diode only Metal3 reaches) it fails with 6 markers where the kit's deck passes, and it passes the same gate with the diode joined on Metal2 (`make check-antenna-bad`) |

The clock and flat-timing checks read each corner's parasitics scaled as
sign-off reads them (1.12 slow, 0.88 fast). Read nominal, the flat check on
`top-trunk` had missed setup by 0.039 ns; read scaled, the same layout missed
by 0.163 ns.

## What is open

No miss of the sign-off command is open in signoff/pending. These items stay
open:

1. Density rules are not judged (the command's default); the layouts have no
   metal fill.
2. The top's clock tree holds 501 delay buffers (489 from the tree stage's
   balancing, 18 added and 6 taken out by the ECO's), among 1,194 clock
   buffers and delays in all, and a mean register
   insertion delay of 2.49 ns at the slow corner, which costs clock power and
   counts against setup through the 5% derate. Sign-off's power check puts
   the top's clock network at 9.19 mW of the 69.59 mW (typical corner, the
   workload; run `clean-signoff`, where the SRAMs and the tiles take 54.0 mW).
   The tiles' own tree (0.249 ns) now sets the top's skew.
3. Three mutants of the top survive; with `scan_mode` low, none of them
   changes a behaviour that the specification defines. Mutant 24 takes the
   reset off the ring-reset synchronizer in the bridge's core half, so the
   bridge leaves a core reset two cycles earlier; the request synchronizer,
   cleared by the same reset, holds every request off for three cycles, so
   nothing starts in those two. `make check-formal` proves it for
   `cvt_registers` by k-induction (SymbiYosys, depth 8): with `scan_mode` low
   and every core reset held across at least one rising edge, which the core
   reset synchronizer gives, all eleven outputs of the original and the mutant
   are equal after a first reset of two edges. It assumes that the flops
   without a reset power up equal in both copies, and it fails, as it must,
   when the request synchronizer loses its reset too and when a later reset
   pulse falls between two edges. Mutant 102 takes the reset off the top
   four's `sorted_last`; the synchronized core reset lasts at least two edges,
   and at the first of them `sorted_last` loads `records_complete`, which the
   reset holds low. `make check-formal` proves it for `cvt_top_four` by
   k-induction (depth 8): with every core reset seen at a rising edge and a
   first reset of two edges, all ten outputs of the original and the mutant
   are equal, assuming that the gated data flops, which have no reset, power
   up equal in both copies. It fails at `list_final`, as it must, when
   `list_final` loses its reset too (that bad input holds the candidates' data
   at zero to keep the search short). A reset pulse between two edges is not
   run for this mutant: on the global clock its bounded search had reached
   step 11 after 28 minutes and was stopped. Mutant 109 takes the reset off
   one tile counter, which then keeps a count from an event cut by a core
   reset until the next scan clears it; that scan belongs to the first event
   after the release, whose decision the specification leaves undefined.
4. The kit's RC rules are nominal only; sign-off scales the one extraction by
   1.12 and 0.88, and the flow, the tile's views and the checks now read the
   same scaled copies (flow/scaled_spef.tcl).
5. The tile's power sources in its sign-off configuration are the crossings of
   the tile that the top's straps cross least often (u_tile0); the other three
   tiles are crossed at other x positions.
6. The strict antenna deck sets the diode credit to zero at every level, so
   its limits for gates with a diode (Ant.e, Ant.f) can never fire: a Metal2
   ratio of 25,000 with the diode on Metal2 passes it, where the kit's deck
   reports it. The kit's deck still judges those limits.
7. The tile's GDS is streamed again whenever its database or a file of the
   stream rule is newer (that rule follows file dates), and the
   stream carries a date, so a rebuilt GDS differs from the one that the
   tile's sign-off report names, byte for byte, with the same layout.

## Using the repository

| Item | Where |
| --- | --- |
| Specification, interface, design review | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| RTL (SystemVerilog, one module per file) | rtl/ |
| Reference model, tables and case generator | model/ (`python3 model/cases.py` rewrites tests/cases/, `python3 model/tables.py rtl` the generated RTL tables) |
| Top-level testbench | tb/pasni_cvt_tb.sv (twelve runs, listed in designs/pasni_cvt.json) |
| Constraints by mode and level | constraints/ |
| Flow stages (ORFS synthesis, then the project's Tcl) | flow/, Makefile |
| Project's own checks | tests/ (scan shift, four-state reset, grid, clocks and utilization, flat timing, floorplan, strict antenna deck, the proofs for mutants 24 and 102) |
| Sign-off configuration and open items | signoff/ |
| Run table and records | runs/runs.csv, runs/*.rst |

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
(coverage holds 90% of lines and branches at each level), the tile flow
through placement, `signoff run --early` on both levels, the floorplan
check and the formal checks of the surviving mutants (`make check-formal`).
From an empty clone with an empty HOME it passed in 11 min 14 s on 4 threads
(commit 56a0a76). `make signoff` rebuilds both levels to GDS, runs the
sign-off command on both and the project's own checks (`make checks`,
including the strict antenna deck). `make drc-extra` runs the kit's extra
DRC rules on the top in a sign-off run of their own, which takes hours. `make tile-power-sources` rewrites the
tile's [power] section from the routed top (generated by
flow/tile_power_sources.tcl). Each flow stage
saves a database under build/LEVEL/ and is redone only when the content of its
inputs changes. build/ is not committed; a link to a folder outside the
checkout keeps it between sessions.

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, ORFS
(`$FLOW_HOME`), Yosys with read_slang, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).
