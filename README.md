# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The picture is the final tile (125.4 x 83.4 um) from `runs/tile_route.rst`, cells coloured by unit as in `runs/gpm_tile_final.legend`: the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**The block is not signed off.** Both levels now reach final databases and GDS, and `signoff run` has judged both: the tile ends in SIGNOFF FAIL on routing, drc, lvs, slack and electrical, and the top's run had failed slack, electrical, clocks, lvs, macros and parasitics, and could not run the checks that read its netlist, when this landing was made. The figures below are from commit `085bd50` and the runs named (the tile stage by stage through commits `b047032` to `085bd50`, whose later changes leave its results as they were; the top from `085bd50`); the SRAM's view is typical only, so every SRAM-related timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%, top 100% and 99.6% | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 93.3% and 95.0% by its own bench alone | `signoff run` of each level |
| setup, 5% OCV, SS | slack at least 0 | tile -70.2 ps (58 endpoints); top -408.8 ps (4,226 endpoints) | `signoff run` of each level, runs/tile_route.rst, runs/array_route.rst |
| hold, 5% OCV | slack at least 0 | tile -8.8 ps at FF (22 endpoints); top -115.2 ps at SS (174 endpoints) | same |
| DRC and routing rules | 0 | tile: 23,821 routing markers and 5 deck rules failing, from the ECO's whole-block route; top: not judged when this landing was made | same |
| slew | at most 0.32 ns | tile 0.403 ns (18 pins); top 1.607 ns (545 pins) | same |
| power and IR | limits of the specification | tile passes (14.53 mW); top not judged (its netlist could not be read) | same |
| SLVT share of instances | at most 35% | tile 0.5% on the final database | `make check-slvt-tile` |
| scan | four equal chains a tile, every chain shifts | 1,763 to 1,764 flip-flops; every chain shifts on the final tile | `make check-targets-tile`, `make check-scan-tile` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,070 on the final database | `make tile-synth`, runs/tile_route.rst |
| top size | 28,000 cells | 30,017 after synthesis | `make array-synth` |

## State

RTL freeze is declared at commit `4e583cf`: later RTL changes need a reason from a report, a review or a failing test. Since then only flow, constraints and documents have changed.

Closed: the RTL of both levels at full size with its benches, the function sign-off with coverage and mutants at both levels (in CI), the top's RTL restructure for timing, the tile's clock tree with delay-set branches for its port registers, both levels routed to final databases, GDS and the tile's hand-off views (LEF, Liberty at SS, TT and FF each from a session of its own, netlist, SPEF), whole `signoff run`s of both levels, and the project's checks across the hierarchy, each with a planted fault.

Open, each in signoff/pending with its figure: the tile's routing rules after the ECO (the ECO's whole-block route breaks rules that the routing stage's database keeps), its setup at SS on input and output paths and its last hold misses; the top's final netlist, which yosys cannot read because its clock scripts give a buffer and its net one name; the top's timing, which was balanced against interim tile views and not repaired after routing; the hierarchy checks on the final databases (flat timing, IR per tile instance, clock window, BIST on the final netlist), scan shift of the top, and a run of `make signoff` from a clean checkout to a verdict.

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
