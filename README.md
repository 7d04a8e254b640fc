# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The picture is the signed-off final tile (125.4 x 83.4 um) from `runs/tile_route.rst`, cells coloured by unit as in `runs/gpm_tile_final.legend`: the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**The tile is signed off; the block is not.** The tile, built by make with the scripts of commit `da9f441` (ECO) on the stages of `a2c9452`, gives **SIGNOFF PASS gpm_tile** with 27 checks passed (runs/tile_route.rst, runs/signoff.csv, from commit `ec973a0`), and a clean rebuild on a new build machine at commit `1a03130` gave the same verdict and the same figures. The top is not signed off. Its RTL gained a register stage of the broadcast at the row's quarter points (commit `e28a353`), the plan's fallback once the top's global route read -144.1 ps at the tiles' `bc_` pins. With each stage in one 48 um region the top's global route ended congested at the regions' edges; with each stage spread over the span of its tiles' pins (commit `1a03130`) it ended in about 25 minutes, and setup after its repair read +0.97 ps. That build used interim tile views from the tile's tree stage, which differ from the final views by up to 54 ps at the tiles' pins, and was routed to 0 violations (setup +2.91 ps and hold -35.34 ps at SS in the route stage's report, on global-route parasitics) but not taken through its ECO, so the top must be built again on the final views (runs/array_route.rst). The last routed top that sign-off judged predates the stage (commits `e1865bb` and `ee87b23`), and its figures are kept below only where no newer one exists, marked as such. The SRAM's view is typical only, so every SRAM-related figure is an estimate. `make signoff` has not run to a verdict (see Open). Figures are from the commits named in each row; the text describes commit `1a03130` and the records that follow it.

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| result after the last refine read (interface) | at most 32 cycles | 21 cycles over 528 results | `make check-result-latency` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%; top passes in CI | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 95.0% in control by its own bench alone | `signoff run` of each level, `make ci` |
| setup, 5% OCV, SS | slack at least 0 | tile +6.0 ps (29,454 endpoints timed); top with the spread stage (`1a03130`, interim tile views) +3.27 ps after its tree, -39.6 ps on its global route and +0.97 ps after that repair, +2.91 ps in the route stage's report; last routed top (before the stage) -153.2 ps | `signoff run` of each level; runs/array_route.rst |
| hold, 5% OCV | slack at least 0 | tile +2.55 ps; top with the spread stage +2.48 ps at SS after its tree (5,415 hold buffers at FF), -35.34 ps at SS in the route stage's report; last routed top -36.7 ps at TT | same |
| DRC and routing rules | 0 | tile passes; top with the spread stage: 0 violations in the detailed router (interim tile views), not judged by sign-off | same |
| slew | at most 0.32 ns | tile passes; top not judged on the current RTL | same |
| clock slew, port skew | 60 ps, 5% of the period | tile passes; top not judged on the current RTL | same |
| power and IR | limits of the specification | tile passes (14.54 mW); top not judged on the current RTL; IR drop of each tile instance at 1.25 times the peak: worst 1.868% of the supply (at most 3.00%), on the last routed top and an earlier tile | same, and `make check-ir-tiles` |
| clock arrival window | 30 ps | top with the spread stage at its tree stage: register means 17.3 ps apart at SS and 23.0 ps at FF (balance script, placement parasitics, interim tile views); `make check-clock-window` needs the final top | `flow/gpm_array/balance.tcl` in `make array-cts` |
| SLVT share of instances | at most 35% | tile 0.7% (304 of 44,023) | `make check-slvt-tile` |
| channel widths | at most 12 um | 11.124 um between tiles, 12.096 um from each die edge to the end tile | `make check-channels` |
| scan | four equal chains a tile, every chain shifts | tile: 1,763 to 1,764 flip-flops, every chain shifts on the final tile; top: last checked on the routed top before the stage | `make check-scan-tile`, `make check-scan-array` |
| BIST on the final netlist | passes, detects a corrupted word | passes on the last routed top (before the stage) | `make check-bist-gates` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,023 on the final database | `make tile-synth`, `make check-slvt-tile` |
| top size | 28,000 cells | 32,958 after synthesis with the broadcast stage (30,017 before it); no final database on the current RTL | `make array-synth` |

## State

RTL freeze was declared at commit `4e583cf`. The one RTL change since is the broadcast stage (`bcast_stage`, commit `e28a353`), made for the top's global-route report above, as the plan provides. RTL freeze now stands at commit `e28a353`: later RTL changes need a reason from a report, a review or a failing test.

Closed in this landing:
- the broadcast stages spread over the span of their tiles' pins in four 24 um regions each: the top now routes to 0 violations, and its global route ends (in about 25 minutes, where one 48 um region a stage had not ended in 50), placed setup went from -172.4 ps to -19.2 ps, and setup after the global route's repair is +0.97 ps, on interim tile views
- a check of the interface's result latency (`make check-result-latency`, 21 cycles against 32 over 528 results), seen to fail on a result formed 16 cycles late, and run in CI and in `make signoff`
- the tile rebuilt from a clean build folder: SIGNOFF PASS gpm_tile again with the same figures

Open, each in signoff/pending with its figure:
- the top with the broadcast stage: its ECO, final database and sign-off. The last build was placed, clocked and routed (0 violations, hold -35.34 ps at SS on global-route parasitics) on interim tile views and must start again on the final views. The top's slack, electrical, clocks, macros, drc and levels rows are not judged on the current RTL
- the clock arrival window and flat timing across the hierarchy, both of which need the final top, and placed timing of the top (-19.2 ps)
- the end channels (12.096 um against 12 um)
- `make signoff` has not run to a verdict: a whole run takes longer than a session here

Weaknesses known and not yet addressed: synthesis merges the two stages' `bc_valid` registers, so one register at the centre drives `bc_valid` of all eight tiles (timed like the rest of the broadcast, not yet on a routed top); the result latency check reaches into the search controller from a wrapper around the top bench, so it depends on that controller's state encoding and signal names.

## Use

Tools the project needs, as installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python module, GNU make, Python 3 and Tcl. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off of both levels with coverage and mutants, the top's result latency, the tile's flow through placement with its checks, the early sign-off of the placed tile and of the top's synthesized netlist, and the floorplan and scan targets, and closes with a line `N passed, N failed`.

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
