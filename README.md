# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The picture is the signed-off final tile (125.4 x 83.4 um) from `runs/tile_route.rst`, cells coloured by unit as in `runs/gpm_tile_final.legend`: the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**The tile is signed off; the block is not.** The tile, built by make with the scripts of commit `da9f441` (ECO) on the stages of `a2c9452`, gives **SIGNOFF PASS gpm_tile** with 27 checks passed (runs/tile_route.rst, runs/signoff.csv, from commit `ec973a0`), and a clean rebuild on a new build machine at commit `1a03130` gave the same verdict and the same figures. The top is not signed off. Its RTL gained a register stage of the broadcast at the row's quarter points (commit `e28a353`), spread over the span of its tiles' pins (commit `1a03130`). At commit `577843c` the top was built with `make array THREADS=11` on the tile's final views from its floorplan on, and routed to 0 violations (setup +0.21 ps and hold +4.68 ps at SS in the route stage's report, on global-route parasitics). Its extraction then read setup -72.02 ps at SS and hold -51.01 ps at FF: the clock reaches the tiles' registers 124.3 ps (SS) and 97.9 ps (FF) after the top's own, where the tree stage's estimate had them 10.2 and 21.6 ps apart, because the trunk to the tiles' clock pins is about twice as slow on its long wires in the extraction as in the estimate (runs/array_route.rst, section Top on the final tile views). The top's threshold-swap ECO cannot mend that, so the build was not taken to sign-off. The last routed top that sign-off judged predates the broadcast stage (commits `e1865bb` and `ee87b23`), and its figures are kept below only where no newer one exists, marked as such. The SRAM's view is typical only, so every SRAM-related figure is an estimate. `make signoff` has not run to a verdict (see Open). Figures are from the commits named in each row; the text describes commit `577843c` and the records that follow it.

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| result after the last refine read (interface) | at most 32 cycles | 21 cycles over 528 results | `make check-result-latency` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%; top passes in CI | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 95.0% in control by its own bench alone | `signoff run` of each level, `make ci` |
| setup, 5% OCV, SS | slack at least 0 | tile +6.0 ps (29,454 endpoints timed); top on the final tile views (`577843c`): +2.15 ps after its tree, -61.1 ps on its global route and +0.21 ps after that repair, -72.02 ps on its extraction (-55.58 ps after 188 threshold swaps); last routed top judged by sign-off (before the stage) -153.2 ps | `signoff run` of each level; ECO stage of `make array`; runs/array_route.rst |
| hold, 5% OCV | slack at least 0 | tile +2.55 ps; top on the final tile views: +24.24 ps at SS after its tree (5,281 hold buffers at FF), +4.68 ps at SS in the route stage's report, -51.01 ps at FF and -36.41 ps at SS on its extraction; last routed top judged by sign-off -36.7 ps at TT | same |
| DRC and routing rules | 0 | tile passes; top on the final tile views: 0 violations in the detailed router after 28 iterations, not judged by sign-off | same |
| slew | at most 0.32 ns | tile passes; top not judged on the current RTL | same |
| clock slew, port skew | 60 ps, 5% of the period | tile passes; top not judged on the current RTL | same |
| power and IR | limits of the specification | tile passes (14.54 mW); top not judged on the current RTL; IR drop of each tile instance at 1.25 times the peak: worst 1.868% of the supply (at most 3.00%), on the last routed top and an earlier tile | same, and `make check-ir-tiles` |
| clock arrival window | 30 ps | top on the final tile views: 30.6 ps apart at SS and 21.6 ps at FF at its tree stage (balance script, placement parasitics); on its extraction 167.7 ps at SS and 120.8 ps at FF (the check's script on the routed database; the final top does not exist) | `flow/gpm_array/balance.tcl`; `scripts/clock_window.tcl` with `DATABASE` and `SPEF` set |
| SLVT share of instances | at most 35% | tile 0.7% (304 of 44,023) | `make check-slvt-tile` |
| channel widths | at most 12 um | 11.124 um between tiles, 12.096 um from each die edge to the end tile | `make check-channels` |
| scan | four equal chains a tile, every chain shifts | tile: 1,763 to 1,764 flip-flops, every chain shifts on the final tile; top: last checked on the routed top before the stage | `make check-scan-tile`, `make check-scan-array` |
| BIST on the final netlist | passes, detects a corrupted word | passes on the last routed top (before the stage) | `make check-bist-gates` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,023 on the final database | `make tile-synth`, `make check-slvt-tile` |
| top size | 28,000 cells | 32,958 after synthesis with the broadcast stage (30,017 before it); no final database on the current RTL | `make array-synth` |

## State

RTL freeze was declared at commit `4e583cf`. The one RTL change since is the broadcast stage (`bcast_stage`, commit `e28a353`), made for the top's global-route report above, as the plan provides. RTL freeze now stands at commit `e28a353`: later RTL changes need a reason from a report, a review or a failing test.

Closed in this landing:
- the cause of the routed top's scan-in hold miss (-35.34 ps at SS on the interim build): the tree stage estimated the clock wire as M5 where the global route puts most of it on M6. With the M6 estimate and a 10 ps hold margin at SS (commit `577843c`), the route stage's report on the final tile views reads hold +4.68 ps at SS
- the top built on the tile's final views: placed, clocked and routed to 0 violations (route stage 15,002 s on 11 threads), with its ECO's first round run on the extraction and its final database and GDS written; an unfinished sign-off run on it (stopped at the landing before drc, lvs, ir and routing ended) passes macros and 18 other checks and reads output setup -55.6 ps, hold -51.0 ps at FF, 631 slew misses at SS and 76.1 ps of clock slew at TT (runs/array_route.rst)

Open, each in signoff/pending with its figure:
- the top's clock trunk to the tiles: on the extraction its long wires are about twice as slow as estimated, so the tiles' registers are clocked 124.3 ps (SS) after the top's, setup reads -72.02 ps, hold -51.01 ps at FF, and 631 electrical misses stand at SS. The fix in view, not run, is a non-default rule of double width and spacing on the trunk and a balance on parasitics nearer the extraction, then a buffer ECO. The top's slack, electrical, clocks, macros, drc and levels rows are not judged by sign-off on the current RTL
- the clock arrival window and flat timing across the hierarchy, both of which need the final top, and placed timing of the top (-51.6 ps, the core reset's buffer tree)
- the end channels (12.096 um against 12 um)
- `make signoff` has not run to a verdict: a whole run takes longer than a session here

Weaknesses known and not yet addressed: synthesis merges the two stages' `bc_valid` registers, so one register at the centre drives `bc_valid` of all eight tiles (timed like the rest of the broadcast, not yet judged by sign-off on a routed top); the result latency check reaches into the search controller from a wrapper around the top bench, so it depends on that controller's state encoding and signal names.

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
