# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The picture is the final tile (125.4 x 83.4 um) from `runs/tile_route.rst`, cells coloured by unit as in `runs/gpm_tile_final.legend`: the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**The block is not signed off.** The tile rebuilt by make from an empty build folder with the scripts of commit `a2c9452` gives SIGNOFF FAIL on two near misses at FF, hold by 0.9 ps at one endpoint and slew by 4.2 ps at 8 pins, with 25 checks passed (runs/tile_route.rst, runs/signoff.csv). An earlier tile had given SIGNOFF PASS, but its first ECO round ran with scripts older than those committed, and the rebuild showed that the committed round was faulty. The top is not signed off either. Its last routed build, made with the scripts of commits `e1865bb` (tree and route) and `ee87b23` (ECO and final, by hand) on an earlier tile, fails sign-off on slack, electrical, clocks and macros, and its drc was not judged (runs/array_route.rst). A later build of the top with the scripts of commit `c84e6bf` was lost with the build machine before routing. The project's checks of the top ran at commit `6e8823a`. The SRAM's view is typical only, so every SRAM-related figure is an estimate. `make signoff` has not run to a verdict (see Open).

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%, top 100% and 99.6% | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 93.3% and 95.0% by its own bench alone | `signoff run` of each level |
| setup, 5% OCV, SS | slack at least 0 | tile +14.9 ps (29,454 endpoints timed); top -153.2 ps (786 of 25,202 endpoints, `best_select`), output setup -80.0 ps | `signoff run` of each level |
| hold, 5% OCV | slack at least 0 | tile -0.9 ps at FF (1 of 14,176 endpoints, a scan input), SS and TT pass; top -36.7 ps at TT, -23.9 ps at SS (`ref_in_data` into tile 0, 11 and 4 endpoints), FF passes | same |
| DRC and routing rules | 0 | tile passes; top routing passes, its drc was not judged | same |
| slew | at most 0.32 ns | tile 0.3242 ns at FF (8 pins), SS and TT pass; top 1.073 ns at SS (130 pins; the worst at a clone of a clock root buffer) | same |
| clock slew, port skew | 60 ps, 5% of the period | tile passes; top 78.3 ps at TT (18 pins), port skew 54.0 ps at SS (214 of 424 port registers) | same |
| power and IR | limits of the specification | tile passes (14.57 mW); top power and IR pass; IR drop of each tile instance at 1.25 times the peak: worst 1.868% of the supply (at most 3.00%), on the earlier tile | same, and `make check-ir-tiles` |
| clock arrival window | 30 ps | register means 128.4 ps apart at SS and 93.9 ps at FF, from the `reg_clk` registers to tile 5 | `make check-clock-window` |
| SLVT share of instances | at most 35% | tile 0.7% (293 of 44,009), top 3.0% | `make check-slvt-tile`, `make check-slvt-array` |
| channel widths | at most 12 um | 11.124 um between tiles, 12.096 um from each die edge to the end tile | `make check-channels` |
| scan | four equal chains a tile, every chain shifts | tile: 1,763 to 1,764 flip-flops, every chain shifts on the final tile; top: four chains of 14,104 to 14,112 flip-flops through the eight tiles, three of 2,160 to 2,161 and the `reg_clk` chain of 42, every chain shifts on the final top | `make check-scan-tile`, `make check-scan-array` |
| BIST on the final netlist | passes, detects a corrupted word | passes; a stuck bit in SRAM 5 word 90 is reported | `make check-bist-gates` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,009 on the final database | `make tile-synth`, `make check-slvt-tile` |
| top size | 28,000 cells | 30,017 after synthesis, 54,392 on the final database | `make array-synth`, `make check-slvt-array` |

## State

RTL freeze is declared at commit `4e583cf`: later RTL changes need a reason from a report, a review or a failing test. Since then only flow, constraints, scripts and documents have changed.

Closed in this landing:
- the tile rebuilt from an empty build folder by `make tile` reproduced the earlier tile's stages through routing exactly, and showed that the ECO's first round, as committed, repaired setup on wire-load parasitics (it read -54.5 ps as +13.5 ps). The ECO now swaps thresholds for setup from the first round on the extraction, and its slew repair runs on the extraction too. The rebuilt tile gives SIGNOFF FAIL on the two FF misses above (25 checks pass), and the project's tile checks pass (four-state reset, 18 floorplan and scan targets, SLVT 0.7%, scan shift of four chains, tile bench)
- `make signoff` runs the tile's sign-off and checks beside the top's layout, at fixed thread counts, and records both sign-off runs
- the top's ECO swaps thresholds by default (`ECO_MODE_gpm_array`)

Open, each in signoff/pending with its figure:
- the tile's hold at FF (-0.9 ps at one scan input, behind a flip-flop that a setup swap took to LVT after the hold check) and slew at FF (0.3242 ns at 8 pins, where the ECO counts electrical misses at SS alone); the fix is named in runs/tile_route.rst and was not run
- the top's slack, electrical, clocks and macros rows, all from the routed build of commits `e1865bb` and `ee87b23`, whose tree builder had cloned the register root and a `best_select` gate. The next build (commit `c84e6bf`) held the drivers and cloned nothing, but put the top's registers 44.3 ps behind the tiles at SS, and its global route read -88.4 ps after repair at the tiles' `bc_data` pins; it was lost before routing. Built again on the rebuilt tile's views, the tree put the register means 21.4 ps apart at SS and 11.9 ps at FF, with setup -16.9 ps after the tree's repairs; its route was running at landing (runs/array_route.rst)
- the clock arrival window, the end channels (12.096 um against 12 um), flat timing across the hierarchy (4,709 drivers without parasitics in its one case), and placed timing of the top
- the top's drc has not been judged, and its `levels` item has not been judged since the tile passed
- `make signoff` has not run to a verdict: a run from a clean clone was stopped when it found the ECO fault above, and a whole run takes longer than the time at hand (tile about 2.5 h, top about 3.5 h to final here)

## Use

Tools the project needs, as installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python module, GNU make, Python 3 and Tcl. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off of both levels with coverage and mutants, the tile's flow through placement with its checks, the early sign-off of the placed tile and of the top's synthesized netlist, and the floorplan and scan targets, and closes with a line `N passed, N failed`.

Stages are built by make, one database a stage under `build/LEVEL/STAGE/`: `make tile-synth`, `tile-floorplan`, `tile-scan`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-final`, and the same for `array-`. `make signoff` builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks. A stage runs again when the content of its inputs changes. `make checks-tile` and `make checks-array` run the project's own checks (four-state reset simulation, floorplan and scan targets, SLVT share, channel widths, scan shift), and `make pictures` draws the placed layouts and `make runs/gpm_tile_final.png` the final tile.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | reference model, top and tile testbenches, SRAM model, check benches |
| sdc/ | constraints of each level in modes `func` and `shift` |
| flow/ | Tcl flow library, stage scripts, and setup, floorplan, clock and ECO files of each level |
| scripts/ | the project's own checks, CI, and the layout picture |
| signoff/ | sign-off configurations, the locked limits, pending items, generated bump feed points |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
| tests/ | bad inputs that each own check is seen to fail on |
