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
command, but misses the utilization target, and the top is routed with timing
and clock-tree misses that are listed in signoff/pending. RTL freeze has not
been declared.

## Targets and results

Figures come from the runs named in the table (records in runs/). Sign-off
figures are from `signoff run` (version 1.6d), the others from the project's
own scripts or the flow. The RTL of every routed run is that of commit
fd6894c, unchanged since, and the sign-off runs used the testbench and cases
of commit 46840e8 and the flow and constraints of commit c62c914.

| Target | Tile | Top |
| --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS (`tile-a6-routed`, 64.9% utilization) | no verdict: the third full run on `top-routed` passed 25 checks and left slack, clocks and electrical open (in signoff/pending), then stopped inside DRC before printing a verdict |
| Setup at 1.08 V, 125 C with 5% OCV, 0.2 ns uncertainty | +0.359 ns (`tile-a6-routed`) | **-1.032 ns**, 129 endpoints (`top-routed`) |
| Hold at 1.32 V, -40 C, 50 ps uncertainty | +0.092 ns (`tile-a6-routed`) | **-0.232 ns** fast, -0.419 ns slow (`top-routed`) |
| Port budgets (hits 3.4 ns, clusters 4.1 ns, decision 3.0 ns, ring and scan 40%) | tile budgets derived from the channel, met (`tile-a6-routed`) | constrained as specified; port skew misses (0.97 ns port-register skew against 0.5 ns) |
| Utilization 58% tile, 52% top, within 2 points | 64.9% (`tile-a6-routed`), **miss**; 58.1% in `tile-a6-growth` (not yet signed off) | 54.0% (`top-routed`), tiles and SRAMs included |
| Outline: top about 2:1, tiles near square | 694.0 x 694.0 um (733.9 in `tile-a6-growth`) | 3150.8 x 1585.4 um (`top-routed`) |
| Channels between tiles at most 30 um | n/a | 29.8 um between the columns, 27.9 um between the rows (`top-routed`) |
| Links west, decisions east, ring and scan south | all tile pins north (floorplan check) | floorplan check passes |
| Routing layers: tile Metal1-4, grid Metal5; top Metal1-5, grid Metal5, TopMetal1-2 | routing check passes | routing check passes, 0 router violations (`top-routed`) |
| Static IR drop, 2.0% tile share, 1.0% top share | 0.082% (`tile-a6-routed`) | 0.37% (`top-routed`) |
| DRC and LVS (IHP decks, no waiver) | 0 DRC markers, LVS pass (`tile-a6-routed`) | LVS passes; DRC main deck and two of six extra-rule parts with 0 markers, the rest not finished (`top-routed`) |
| 192-hit events in 200 cycles | `bench_event_cycles` 200 (bench run `test=workload`) | same bench |
| Latency at most 90 cycles | `bench_latency_cycles` 76 | same bench |
| Gate-level netlists bit-exact on the workload | gatesim passes on the synthesized and final netlists (`tile-a6-routed`) | gatesim passes, 24 of 24 (`top-routed`) |
| Every scripted register within one site row after routing | 1,716 of 1,716 at 0.00 um in the routed tile (`make check-grid`) | 1,716 of 1,716 at 0.00 um in each of the four instances of the routed top (`make check-grid` on `top-routed`) |
| Cells (planned 18,800 tile, about 12,000 top) | 17,497 logic cells, 2,175 flops | 13,847 synthesized cells (`top-registered-reservation`) |
| Coverage, 90% of lines and branches | 100% and 100% | passes (`top-routed`) |
| Mutants (26 of 30, 14 of 20 in control) | 28 of 30 and 18 of 20 | 28 of 30 and 17 of 20 |

## What is open

The design is not signed off. Each miss of the sign-off command stands in
signoff/pending with its figure and cause.

1. Top timing (`pasni_cvt:slack`). The top's clock tree reaches its registers
   between 3.3 and 4.8 ns at the slow corner, against 1.2 ns inside the tiles,
   and hold repair at the fast corner then cost setup at the slow corner. The
   tree must be rebuilt from the die centre with the gated branches balanced,
   and a repair stage added on the routed database (runs/top-routed.rst).
2. Top clocks (`pasni_cvt:clocks`). Port-register skew of 0.97 ns and a clock
   slew of 277 ps at the cluster buffers' read registers, from the same tree.
3. Top electrical (`pasni_cvt:electrical`). Slew of 3.12 ns on the tiles'
   candidate nets across the channel (the tile's output buffer is a
   sg13g2_buf_2), 24 long nets up to 737 fF, and a fanout of 32 at the root of
   the top four's gated clock. The routed top has had no repair.
4. Tile utilization. The signed-off tile (`tile-a6-routed`) is at 64.9%
   against 58%. The floorplan now allows for the measured growth of 1.12, and
   the tile routed from it (`tile-a6-growth`) is at 58.1% with +0.636 ns of
   setup slack, but the sign-off command has not run on it and the top has not
   been rebuilt around the larger tile.
5. The top's DRC with the extra rules did not finish, and the stricter
   antenna deck for the tiles' inputs ('signoff help closing') has not been
   run. The sign-off antenna check notes that the tile's abstract has no
   antenna gate area.
6. The scan shift and four-state reset simulations ran on placed netlists and
   passed. The grid check passed on the routed tile and on all four instances
   of the routed top. Flat timing and the clock and utilization check have not
   run on the routed top, and `make signoff` has not run end to end from a
   clean checkout.
7. The floorplan check does not trace scan chains through hold delay cells,
   so on a routed database it reports intact chains as broken.
8. Mutant survivors without a better test yet: in the top, a bit of the
   candidate limits, a synchronizer stage without reset (which only moves
   timing by one core cycle), the merger's round-robin order (counters do not
   depend on hit order) and a top-four flop without reset; in the tile, the
   score sum's low bit, a saturation at 6 and two saturation compares at
   single bins.
9. The bench never reaches the ring's timeout status (it would need over 1024
   cycles of hits without an end marker) and never drives event numbers
   exactly 2048 apart (the model's own checks cover that rule).
10. RTL freeze has not been declared, and coverage is judged in the full
    sign-off runs (100% of lines and branches in the tile) but not yet in CI.
11. The kit's RC rules are nominal only, so the three corners' SPEF files of
    the tile are the same extraction, and sign-off scales it by 1.12 and 0.88.

## Using the repository

| Item | Where |
| --- | --- |
| Specification, interface, design review | doc/specification.rst, doc/interface.rst, doc/design_review.rst |
| RTL (SystemVerilog, one module per file) | rtl/ |
| Reference model, tables and case generator | model/ (`python3 model/cases.py` rewrites tests/cases/, `python3 model/tables.py rtl` the generated RTL tables) |
| Top-level testbench | tb/pasni_cvt_tb.sv (twelve runs, listed in designs/pasni_cvt.json) |
| Constraints by mode and level | constraints/ |
| Flow stages (ORFS synthesis, then the project's Tcl) | flow/, Makefile |
| Project's own checks | tests/ (scan shift, four-state reset, grid, clocks and utilization, flat timing, floorplan) |
| Sign-off configuration and open items | signoff/ |
| Run table and records | runs/runs.csv, runs/*.rst |

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the tile
flow through placement, `signoff run --early` on both levels and the floorplan
check. Without mutants it took 5 min 19 s from an empty build on 4 threads; the
mutants add about 14 minutes a level. `make signoff` rebuilds both levels to
GDS and runs the sign-off command and the project's own checks. Each flow stage
saves a database under build/LEVEL/ and is redone only when the content of its
inputs changes. build/ is not committed; a link to a folder outside the
checkout keeps it between sessions.

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD, ORFS
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`).
