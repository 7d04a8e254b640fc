# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The picture is the final tile (125.4 x 83.4 um) from `runs/tile_route.rst`, cells coloured by unit as in `runs/gpm_tile_final.legend`: the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**The block is not signed off.** Both levels reach final databases and GDS, and `signoff run` has judged both (runs/signoff.csv, runs/tile_route.rst, runs/array_route.rst). The tile now fails on slack alone, at its port paths at SS; every other check passes on it. The top fails on slack, electrical, clocks and macros, whose cause is named under State. The figures below come from the runs named, made with the scripts of commit `6b38c65` for the tile and of commits `e1865bb` (tree and route) and `ee87b23` (ECO and final, by hand) for the top; the project's checks ran at commit `6e8823a`; the SRAM's view is typical only, so every SRAM-related figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%, top 100% and 99.6% | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 93.3% and 95.0% by its own bench alone | `signoff run` of each level |
| setup, 5% OCV, SS | slack at least 0 | tile -51.8 ps (output setup, 15 of 551 `ref_out_data` endpoints) and -41.0 ps (35 of 14,176, `bc_data` inputs); top -153.2 ps (786 of 25,202 endpoints, `best_select`), output setup -80.0 ps | `signoff run` of each level |
| hold, 5% OCV | slack at least 0 | tile passes (worst +4.4 ps); top -36.7 ps at TT, -23.9 ps at SS (`ref_in_data` into tile 0, 11 and 4 endpoints), FF passes | same |
| DRC and routing rules | 0 | tile passes; top routing passes, drc was still being judged when this landing was made | same |
| slew | at most 0.32 ns | tile passes; top 1.073 ns at SS (130 pins; the worst at a clone of a clock root buffer) | same |
| clock slew, port skew | 60 ps, 5% of the period | tile passes; top 78.3 ps at TT (18 pins), port skew 54.0 ps at SS (214 of 424 port registers) | same |
| power and IR | limits of the specification | tile passes (14.53 mW); top power and IR pass; IR drop of each tile instance at 1.25 times the peak: worst 1.868% of the supply (at most 3.00%), `make check-ir-tiles` | same |
| clock arrival window | 30 ps | register means 128.4 ps apart at SS (814.3 to 942.7 ps) and 93.9 ps at FF (462.0 to 555.8 ps), from the `reg_clk` registers to tile 5 | `make check-clock-window` |
| SLVT share of instances | at most 35% | tile 0.6%, top 3.0%, final databases | `make check-slvt-tile`, `make check-slvt-array` |
| channel widths | at most 12 um | 11.124 um between tiles, 12.096 um from each die edge to the end tile | `make check-channels` |
| scan | four equal chains a tile, every chain shifts | tile: 1,763 to 1,764 flip-flops, every chain shifts on the final tile; top: four chains of 14,104 to 14,112 flip-flops through the eight tiles, three of 2,160 to 2,161 and the `reg_clk` chain of 42, every chain shifts on the final top | `make check-scan-tile`, `make check-scan-array` |
| BIST on the final netlist | passes, detects a corrupted word | passes; a stuck bit in SRAM 5 word 90 is reported | `make check-bist-gates` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,010 on the final database | `make tile-synth`, runs/tile_route.rst |
| top size | 28,000 cells | 30,017 after synthesis, 54,392 on the final database | `make array-synth`, `make check-slvt-array` |

## State

RTL freeze is declared at commit `4e583cf`: later RTL changes need a reason from a report, a review or a failing test. Since then only flow, constraints, scripts and documents have changed.

Closed in this landing: no stage writes a database after extraction any more (extraction reorders the wires in memory, which had broken the routing, drc and lvs of both levels' final databases); the ECO extracts once a round, repairs hold at FF and SS and setup and slew at SS without routing, and routes once; the tile's hold misses; the top's clock nets have names of their own, so its final netlist reads, and structure, crossings, equiv, rtl, gatesim, parasitics and power pass on it; the top's `reg_clk` balance (the copy's length is searched: -0.7 ps at SS, +13.3 ps at FF against `clk` at the tree); BIST on the final netlist.

Open, each in signoff/pending with its figure:
- the tile's port paths at SS: setup on `bc_data` inputs and output setup on `ref_out`, where the port registers' clock offsets and long wires on the `ref_out` side leave too little of the budget; a second ECO round that sized 218 cells on the first round's extraction (+15.1 ps by its own timing) was stopped in its route with one violation left
- the top's clock tree: the tree builder cloned the root buffer of the top's register tree (`clone_1_clktrunk_register`, 1.07 ns of slew at its input) and the first-level clock gate of `best_select`, whose clone `clone_1` puts 10 registers 100 ps late; read from the tree stage's report (which already showed it) and the failing paths, this is the likely cause of the top's setup miss in `best_select`, its clock slew and its worst slew miss, not yet proven by a rebuilt tree
- the top was placed, balanced and routed against the previous landing's tile views; the tile's new abstract differs in its implant outlines (`macros`) and its new timing views move the tiles' clock arrival (clock window 93.9 ps at FF); the top's ECO ran in report mode, so its extracted hold misses stand
- the channel from each die edge to the end tile is 12.096 um, over the 12 um limit
- the project's flat timing across the hierarchy: its SPEF join left 4,709 drivers without parasitics in the one case run (func at SS), so it fails without a timing figure; the other three cases were stopped to give sign-off the memory
- `make signoff` has not run from a clean checkout to a verdict: this landing ran the stages and the sign-off command level by level, and a clean run takes longer than the time at hand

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
