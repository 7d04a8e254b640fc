# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The final tile of the scripts of commit `5cbabf7` (125.4 x 83.4 um, `make runs/gpm_tile_final.png`, legend in `runs/gpm_tile_final.legend`): the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**The tile is signed off and the top is not.** The tile, built with the scripts of commit `5cbabf7` (`make tile THREADS=8`), gives **SIGNOFF PASS gpm_tile** with 27 checks passed (`signoff run signoff/gpm_tile.toml -j 4 --record`; runs/tile_route.rst, section Driver moved ahead of the ECO's last route). Tile figures below come from that run. The build folder was lost with a change of build machine, and the tile was built again from an empty folder with the same command, repeating the figures of every stage and SIGNOFF PASS gpm_tile with the same figures (runs/tile_route.rst, section Built again on a new build machine). The top, built on that tile with the scripts of commit `e63af67` (`make array THREADS=11 eco_patch_gpm_array=`, the ECO in swap mode without its patch round, at commit `38e4933`, whose changes since `e63af67` are records only), is routed to its final database and GDS with 0 violations and gives **SIGNOFF OPEN gpm_array** (not signed off) with 26 checks passed and slack, clocks, electrical and faults open (`signoff run signoff/gpm_array.toml -j 10 --record`; runs/array_route.rst, section Top on the final tile views, routed): setup -26.0 ps at SS, hold -11.5 ps at FF, 778 slew misses at SS and clock slew 88.1 ps at TT. Top figures below, marked `e63af67`, come from that run and from the project's checks on the same databases. The SRAM's view is typical only, so every SRAM-related figure is an estimate. The text describes the scripts of the commit that carries this README; since `e63af67` only the records and the trunk spacing check (which now reads the platform's settings before the top's setup) have changed, and nothing that the flow builds.

![final gpm_array, cells coloured by unit](runs/gpm_array_final.png)

The final top of the scripts of `e63af67` (1,105.2 x 257.3 um, `make runs/gpm_array_final.png`, legend in `runs/gpm_array_final.legend`): the eight tiles along the north edge, the twelve SRAMs in pairs below the band with the launch registers (red) between them, the broadcast stages (green) under tiles 1 and 2 and under tiles 5 and 6, and the result selection (cyan) around the SRAMs. Fill cells count as unnamed logic, so the free area is blue.

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| result after the last refine read (interface) | at most 32 cycles | 21 cycles over 528 results | `make check-result-latency` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%; top passes in CI | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 95.0% in control by its own bench alone | `signoff run` of each level, `make ci` |
| setup, 5% OCV, SS | slack at least 0 | tile +3.2 ps; top (`e63af67`) -26.0 ps at 7 of 28,345 endpoints (TNS -66.5 ps), the broadcast stage's scan flip-flop into tile 3 | `signoff run` of each level |
| hold, 5% OCV | slack at least 0 | tile +1.8 ps at FF; top (`e63af67`) -2.0 ps at SS, -5.6 ps at TT and -11.5 ps at FF (154 endpoints inside the top, near the SRAMs: estimates), -11.5 ps at FF in mode shift | same |
| DRC and routing rules | 0 | tile passes; top (`e63af67`) 0 violations in the detailed router, sign-off's drc, routing and lvs pass | same |
| slew | at most 0.32 ns | tile passes at every corner; top (`e63af67`) 778 pins over at SS, 247 at TT, 214 at FF (worst a tile input, 0.3849 ns against the view's 0.15 ns; scan inputs up to 0.5526 ns) | same |
| clock slew, port skew | 60 ps, 5% of the period | tile passes; top (`e63af67`) clock slew 88.1 ps at TT at 20 of 8,101 pins (`u_best_select`), port skew passes | same |
| power and IR | limits of the specification | tile 13.96 mW over the refine window, power and ir pass; top (`e63af67`) 237.67 mW over the refine window with the eight tiles (an estimate: the SRAMs count at the specification's 3 mW each), ir and grid pass, IR drop of each tile instance at 1.25 times that power at most 1.936% of the supply (limit 3.00%) | same, and `make check-ir-tiles` |
| clock arrival window | 30 ps | top (`e63af67`) 34.6 ps apart at SS (the tiles and `reg_clk` early), 17.0 ps at FF; SRAM clock pins after the top's registers at both | `make check-clock-window` |
| SLVT share of instances | at most 35% | tile 0.7% (304 of 44,222); top (`e63af67`) 3.5% (2,221 of 63,529) | `make check-slvt-tile`, `make check-slvt-array` |
| channel widths | at most 12 um | 11.124 um between tiles, 12.096 um from each die edge to the end tile | `make check-channels` |
| scan | four equal chains a tile, every chain shifts | tile 1,763 to 1,764 flip-flops a chain, every chain shifts on the final tile; top (`e63af67`) every chain shifts | `make check-scan-tile`, `make check-scan-array` |
| BIST on the final netlist | passes, detects a corrupted word | passes on the final top of `e63af67` (STATUS 0x60 on good SRAMs, 0x20 and BIST_RESULT 0x055a0020 for SRAM 5 word 90 bit 77 stuck at 1) | `make check-bist-gates` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,222 on the final database | `make tile-synth`, `make check-slvt-tile` |
| top size | 28,000 cells | 32,958 after synthesis | `make array-synth` |

## State

RTL freeze stands at commit `e28a353`, the broadcast stage (`bcast_stage`), the one RTL change since the freeze declared at `4e583cf`. Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- the tile's sign-off: SIGNOFF PASS gpm_tile on the tile of the scripts of `5cbabf7`, whose ECO moves the buffer of one 71-load net to the median of its loads ahead of its last whole-block route (runs/tile_route.rst, section Driver moved ahead of the ECO's last route)
- the ECO's hold gate: a hold phase repairs whenever its worst slack lies below its own `eco_hold_margin` (10 ps at FF and 5 ps at SS in the tile, 5 ps in the top)
- the peak-power window: the sustained run takes the 256 cycles in which the tiles' `bcast_in` registers hold the sixth search's refine beats, fails when its window leaves them, and both levels' sign-off counts power over that window (runs/checks.rst, section Peak-power window)
- the hand-off SDC: `make handoff-sdc` writes each level's constraints for modes `func` and `shift` in plain SDC beside its final views, and `make check-handoff-sdc` shows them equal to the source constraints in a plain timer; both pass on the final tile and on the final top (runs/checks.rst, section Hand-off SDC)
- the top's power and IR over the refine window: sign-off's power (237.67 mW, an estimate), ir and grid pass on the final top, and `make check-ir-tiles` passes at 1.25 times that power (worst 1.936%, VDD at tile 5)
- on the top of the scripts of `e63af67`: the route with every net wired (0 violations after 11 iterations of the detailed router at the top's layer adjustment of 0.22), drc, routing, lvs, the levels check, the port skew of the top's port registers, `make check-trunk-spacing`, `make check-bist-gates`, `make check-scan-array` and `make check-slvt-array`

Open, each in signoff/pending with its figure:
- the top's timing, slew and clocks (top of `e63af67`): setup -26.0 ps at SS (7 endpoints, `g_bcast_stage[0]`'s `SDFHx1` stage register driving the tile row), hold -11.5 ps at FF (154, inside the top), 778 slew misses at SS and clock slew 88.1 ps at TT. Swap mode adds no cell, and the patch round, which adds hold cells and slew buffers and then routes the whole top again (about four hours on 11 threads), has not run on this route; on the last top that it ran on (`dbd889d`, tile of `3c442b9`) its whole route moved the figures that it had judged (runs/array_route.rst, section Patch round routed whole)
- the clock arrival window: 34.6 ps apart at SS (at most 30), the tiles 22.5 ps and `reg_clk` 24.8 ps before the `clk` registers; SRAM clock pins after the top's registers at SS (8) and FF (3)
- flat timing across the hierarchy: mode func reads setup -8.8 ps and hold -2.0 ps at SS and hold -11.5 ps at FF, with hold -5.5 ps from the port `ref_in_data` into tile 0 at FF; mode shift reads hold -2.3 ps at SS and -17.4 ps at FF, both from the port `ref_in_data` into tile 0, a path that sign-off times against the port budget and the tile's view and does not show (runs/checks.rst)
- placed timing of the top (-78.2 ps with an ideal clock, the core reset's buffer tree into tile 0's `rst_n`) and the end channels (12.096 um against 12 um), so the planted channel fault cannot be shown
- `make signoff` has not run to a verdict, since a whole run takes longer than a session here

Not part of the build: `flow/retired/gpm_tile_final_driver_move.tcl`, a driver move with a partial route in the tile's final stage, which ran at commit `dc39f91` and left markers of the detailed router on the moved net.

Weaknesses known and not yet addressed:
- the refine window draws less power in the tile than the whole sustained run (13.96 mW against 14.54 mW on earlier builds), so the coarse passes may draw more than the window that power and IR are judged on; the coarse pass's own power was not measured
- the hand-off SDC names one reference register for all three corners where sign-off picks one a corner, which moves slack by up to 1.25 ps at TT on the routed tile, and OpenSTA leaves the registers behind clock gates untimed in mode `shift`
- the ECO judges each round's repairs on the extraction of the route before it and then routes the whole block again, so its hold and slew figures move after its own route, at the tile (+10.00 ps of hold at FF aimed, +1.8 ps in sign-off) as at the top; the tile's driver move is a list of named cells, not a search for drivers far from their loads
- the patch round's slew repair sizes its buffers as if their nets had no wire, and after its own edits the clock phase's timer reads -1,316 ps of setup where the written database, read again, reads -42.7 ps, so its in-session figures are a guide only
- synthesis merges the two broadcast stages' `bc_valid` registers, so one register at the centre drives `bc_valid` of all eight tiles (flat timing of the top of `577843c` read -10.3 ps of hold at FF from it into tile 3)
- the result latency check finds the last refine read at the SRAMs' pins and assumes that the refine pass reads every coarse word again in order
- the top's long-wire repeaters (`BUFx16f`, one every 100 um of the broadcast) drive nets that the global route lays at about three times their placed span, so their inputs miss the slew limit there while the placement estimate shows nothing; the tree stage's slew margin does not reach them (267 of 419 misses at global route in a scratch top on interim tile views, runs/array_route.rst, section Slew margin before the tree)
- the top's global route takes a layer adjustment of 0.22 where the kit takes 0.25, which leaves the detailed router less room on every signal layer; on the present top it converged to 0 violations in 2 h 32 min, within the times of earlier routes at 0.25, but a denser ECO route may not
- the trunk spacing check reads no shape inside a cell or macro and no corner-to-corner distance
- the ECO stage's input hash names the patch round's scripts whenever the round is on, so a target that reads the top's final database (`make handoff-sdc`, a picture) run without the `eco_patch_gpm_array=` of the build starts the top's ECO stage again, with its patch round
- the trunk's tap buffer `clktrunk_tap` drives nothing in the final top, since the balance (`flow/gpm_array/balance.tcl`) moved the register tree's root past it onto the trunk's centre net; the balance sets the SRAMs' clock lead and the top's aim against the tiles on the placement estimate, corrected by one earlier extraction (`tile_lead_ps`)
- the tile's Liberty views hold scalar setup values at 150 ps of input slew and hold values at 0 ps, pessimistic wherever the top's slew lies between, and rest on the top keeping each tile input within 150 ps (the views' `max_transition`). Their clock insertion is a scalar taken with the clock pin undriven
- the detailed router's own check (`drt::check_drc`) finds 642 to 647 markers in the tile's routed databases, although each route ended with none and sign-off's drc passes; the cause was not looked into
- the top testbench runs at zero delay, so a value launched by a `clk` register reaches a `reg_clk` register at the same edge, and the bench sees each `STATUS` bit one edge earlier than the timed block does (a run of the bench read `searching` = 1 at the sixth edge after the last beat, and a run with a 30 ps delay on the `STATUS` paths into the `reg_clk` registers, as the timed block has, read it from the seventh)

## Use

Tools the project needs, as installed on the build machine: `signoff` (the project's sign-off; only its SIGNOFF PASS counts as signed off), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python module, GNU make, Python 3 and Tcl. The ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function sign-off of both levels with coverage and mutants, the top's result latency, the tile's flow through placement with its checks, the early sign-off of the placed tile and of the top's synthesized netlist, and the floorplan and scan targets, and closes with a line `N passed, N failed`.

Stages are built by make, one database a stage under `build/LEVEL/STAGE/`: `make tile-synth`, `tile-floorplan`, `tile-scan`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-final`, and the same for `array-`. `make signoff` builds both levels from a clean checkout to GDS, runs `signoff run` on each and then the project's own checks. A stage runs again when the content of its inputs changes. `make checks-tile` and `make checks-array` run the project's own checks (four-state reset simulation, floorplan and scan targets, SLVT share, channel widths, scan shift), and `make checks-hierarchy` those across both levels (flat timing, IR of each tile instance, clock arrival window, trunk spacing, BIST on the gate netlist), and `make pictures` draws the placed layouts and `make runs/gpm_tile_final.png` the final tile. `make handoff-sdc` writes the hand-off constraints of both levels beside their final views (`build/LEVEL/final/LEVEL_func.sdc` and `LEVEL_shift.sdc`), and `make check-handoff-sdc` compares them with the source constraints.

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
