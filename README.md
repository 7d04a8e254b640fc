# GPM search array

`gpm_array` chooses the geometric partition (GPM) of each coding unit for the inter stage of a low-power 4K60 VVC encoder. Motion compensation streams the saturated per-sample errors of up to six merge candidates into twelve 256x128 SRAMs, and eight hardened `gpm_tile` instances evaluate all 64 partition modes with every ordered candidate pair: a coarse pass on subblock sums weighted by area, then an exact per-sample refinement of each tile's survivor. The top returns the best mode, pair and cost to mode decision. The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst).

![final gpm_tile, cells coloured by unit](runs/gpm_tile_final.png)

The picture is the final tile of commit `c5024f4` (125.4 x 83.4 um) from `runs/tile_route.rst`, section ECO hold phases at their own margins, cells coloured by unit as in `runs/gpm_tile_final.legend`: the broadcast input registers (red) along the south edge, the refine unit (green) above them, the coarse lanes (orange) and the survivor ranking (cyan) across the tile, and the pass-through registers (pink) at the west edge. Unnamed logic is blue. Grey lines are the M5 and M6 straps.

**Neither level is signed off.** The tile was built again from an empty build folder at commit `c5024f4`, whose ECO repairs a hold phase whenever its worst slack lies below the phase's own margin (10 ps at FF), and its power is now counted over the refine window. `signoff run signoff/gpm_tile.toml` on it gives **SIGNOFF FAIL gpm_tile**: slack passes at every corner in both modes (setup +4.4 ps at SS, hold +1.0 ps at FF), and electrical fails on one net of 71 loads, driven by a `BUFx10` in its fastest flavour, with slew 0.3354 ns at SS against 0.32 ns (runs/tile_route.rst, section ECO hold phases at their own margins). A scripted move of that net's driver to its loads in the final stage (commit `dc39f91`) left markers of the detailed router on the net and is off, so the final stage writes the same tile (runs/tile_route.rst, section Driver move in the final stage). The tile built before that change (ECO of commit `da9f441`, from commit `ec973a0`, rebuilt at `1a03130` and `3c442b9` with the same figures) gave **SIGNOFF PASS gpm_tile** with 27 checks passed, setup +6.0 ps and hold +2.55 ps. Since commit `3c442b9` the tile's Liberty views hold their setup values at 150 ps of input slew and their hold values at 0 ps, with 150 ps as each data input's `max_transition`; against the former views, which took both at the driving cell's slew, the setup values rose by 24.9 ps on average at SS and the hold values by 10.0 ps (runs/tile_route.rst, section Views at two input slews). The top is not signed off, and it has not been built on the present build machine: the top's figures below come from the top built with the scripts of `dbd889d` on the tile of `3c442b9`, before the ECO's gate change (which leaves the top's own ECO deciding as before, since its gate and its margin are both 5 ps), before the power window moved onto the refine pass and before the hand-off SDC, and before the tile of `c5024f4`. Its RTL gained a register stage of the broadcast at the row's quarter points (commit `e28a353`), spread over the span of its tiles' pins (commit `1a03130`), and its clock trunk to the tiles has a rule of double spacing (commit `3db6d1c`). The top was built again on the tile's two-slew views: placed and taken through its tree at `a151c6f` and routed at `ea494bc` (`make array THREADS=11`). Its route stage runs without slew repair, since that repair stopped the stage with a fault of the global router (GRT-0183); its ECO then swaps thresholds and ends with a patch round that moves clock leaves, adds hold cells and repairs slew on the extraction, and routes the whole top again (commits `5b07512` to `dbd889d`). That top, routed to 0 violations with every net wired, gives SIGNOFF FAIL with 25 checks passed (failed: levels, only because its pending row had nothing left to hold; open: slack, clocks, electrical, faults): setup -72.0 ps at 126 endpoints, hold -46.1 ps at FF, 577 slew misses at SS, port skew now met (runs/array_route.rst, section Patch round routed whole; runs/signoff.csv). The round cut the slew misses from 2,610 to 577 and met the port skew, but setup and hold came out worse than on the top before it (`c9d524f`, swaps only: -42.7 ps and -9.0 ps), because it judged its moves on the extraction of the route that its own whole route then replaced. The best routed top so far remains that of `3db6d1c` on the former views: setup -4.9 ps at one endpoint, hold -15.0 ps at FF, 703 slew misses at SS. The SRAM's view is typical only, so every SRAM-related figure is an estimate. `make signoff` has not run to a verdict (see Open). Figures are from the commits named in each row; the patch round's top was built with the scripts of commit `dbd889d`, which are those of commit `280757f`, and the text describes those scripts and the records that follow them.

![final gpm_array, cells coloured by unit](runs/gpm_array_final.png)

The final top of the patch round, scripts of `dbd889d` (1,105.2 x 257.3 um, `make runs/gpm_array_final.png`, legend in `runs/gpm_array_final.legend`): the eight tiles along the north edge, the twelve SRAMs in pairs below the band with the launch registers (red) between them, the broadcast stages (green) under tiles 1 and 2 and under tiles 5 and 6, and the result selection (cyan) around the SRAMs. Fill cells count as unnamed logic, so the free area is blue.

| target | limit | measured | run |
|---|---|---|---|
| 64x64 CU, six candidates, sustained | at most 800 cycles | 775 cycles | `signoff run signoff/gpm_tile.toml` (bench), runs/signoff.csv |
| coarse-pass end to survivors ready | at most 40 cycles | 32 cycles | `make check-tile-bench` |
| result after the last refine read (interface) | at most 32 cycles | 21 cycles over 528 results | `make check-result-latency` |
| coverage, lines and branches | at least 90% each | tile 100% and 100%; top passes in CI | `signoff run signoff/NAME.toml --only coverage` (in `make ci`) |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; tile: 95.0% in control by its own bench alone | `signoff run` of each level, `make ci` |
| setup, 5% OCV, SS | slack at least 0 | tile (`c5024f4`) +4.4 ps (+6.0 ps before the ECO's gate change); top (patch round, scripts of `dbd889d`): -72.0 ps at 126 of 28,345 endpoints (TNS -2.456 ns), broadcast stage into tile 4 through a slew buffer of the round; before the round (`c9d524f`, swaps only) -42.7 ps at 9; best so far `3db6d1c`, -4.9 ps at 1 endpoint | `signoff run` of each level; ECO stage of `make array`; runs/array_route.rst |
| hold, 5% OCV | slack at least 0 | tile (`c5024f4`) +1.0 ps at FF (+2.55 ps before); top (patch round): -5.3 ps at SS (1 endpoint), -24.8 ps at TT (9) and -46.1 ps at FF (51; `clk` to `reg_clk`), -19.8 ps at FF in mode shift (33); before the round (`c9d524f`) -9.0 ps at FF | same |
| DRC and routing rules | 0 | tile passes; top (`3db6d1c`): 0 violations in the detailed router after 10 iterations; sign-off's drc deck and routing pass (drc on 578 of 2,886 windows, as the command draws them) | same |
| slew | at most 0.32 ns | tile (`c5024f4`): 19 pins over at SS, 24 at TT, 30 at FF, all on one net (worst 0.3354 ns at SS; passed before the ECO's gate change); top (patch round): 577 pins over at SS, 265 at TT, 205 at FF (worst a tile input, 0.5428 ns against the view's 0.15 ns); before the round (`c9d524f`) 2,610 at SS | same |
| clock slew, port skew | 60 ps, 5% of the period | tile passes; top (patch round): clock slew 81.8 ps at TT at 10 of 8,101 pins (`u_best_select`); port skew passes (50.0 ps against 47.15 ps before the round) | same |
| power and IR | limits of the specification | tile (`c5024f4`) 13.96 mW over the refine window, power and ir pass (14.54 mW over the whole sustained run before); the top's figures below were counted over the whole sustained run and have not been taken on the window; top (patch round): power (195.52 mW with the eight tiles), ir and grid pass in sign-off; IR drop of each tile instance at 1.25 times the peak: worst 1.887% of the supply (at most 3.00%) | same, and `make check-ir-tiles` |
| clock arrival window | 30 ps | top (patch round) on its final database: at SS the tiles -7.3 ps and the `reg_clk` registers +26.5 ps from the top's `clk` registers (38.8 ps apart), at FF +20.9 and +39.3 ps (39.3 ps apart); 4 SRAM clock pins lie after the top's registers at SS, 2 at FF; before the round (`c9d524f`) 70.4 ps apart at SS | `make check-clock-window` |
| SLVT share of instances | at most 35% | tile 0.7% (304 of 44,222); top (patch round) 5.1% (3,278 of 64,582) | `make check-slvt-tile`, `make check-slvt-array` |
| channel widths | at most 12 um | 11.124 um between tiles, 12.096 um from each die edge to the end tile | `make check-channels` |
| scan | four equal chains a tile, every chain shifts | tile: 1,763 to 1,764 flip-flops, every chain shifts on the final tile; top: every chain shifts on the final top of the patch round | `make check-scan-tile`, `make check-scan-array` |
| BIST on the final netlist | passes, detects a corrupted word | passes on the final top of the patch round (STATUS 0x60 on good SRAMs, 0x20 and BIST_RESULT 0x055a0020 for SRAM 5 word 90 bit 77 stuck at 1) | `make check-bist-gates` |
| tile size | 48,000 cells | 36,025 after synthesis, 44,222 on the final database (`c5024f4`) | `make tile-synth`, `make check-slvt-tile` |
| top size | 28,000 cells | 32,958 after synthesis with the broadcast stage (30,017 before it) | `make array-synth` |

## State

RTL freeze was declared at commit `4e583cf`. The one RTL change since is the broadcast stage (`bcast_stage`, commit `e28a353`), made for the top's global-route report above, as the plan provides. RTL freeze now stands at commit `e28a353`: later RTL changes need a reason from a report, a review or a failing test.

Closed in this landing: nothing. The final stage of the tile gained a scripted driver move (`flow/gpm_tile/eco.tcl`, commit `dc39f91`) for the one net over the slew limit; its route left markers of the detailed router on that net in four attempts, so the move is off and the tile is the one of commit `c5024f4` (runs/tile_route.rst, section Driver move in the final stage).

The landing before closed the ECO's hold gate (commit `c5024f4`: a hold phase repairs whenever its worst slack lies below its own `eco_hold_margin`; on the tile's second round it adds 199 delay cells for +10.00 ps at FF where it passed +4.47 ps on before, though sign-off after the whole-block route reads +1.0 ps), put the peak-power window on the refine pass (the sustained run takes the 256 cycles in which the tiles' `bcast_in` registers hold the sixth search's refine beats and fails when its window leaves them, `make check-result-latency` guards the four stages from the SRAM read to the tiles, and both levels' sign-off counts power over that window alone; runs/checks.rst, section Peak-power window), added the hand-off SDC (`make handoff-sdc` writes each level's constraints for modes `func` and `shift` in plain SDC beside its final views, and `make check-handoff-sdc` shows them equal to the source constraints in a plain timer; both pass on the final tile; runs/checks.rst, section Hand-off SDC), and corrected the plan, interface and integration notes (the side A rule, the built outline, the bump pattern's origin, and the timing at the ports, measured by simulation of the RTL).

The landing before that closed the patch round's route with every wire destroyed first (commit `dbd889d`, 0 violations with every net wired), the top's levels check and the port skew of the top's port registers.

Earlier landings closed the tile's sign-off on its GDS as written again by its final stage, the patch round's phases and two faults of its route (commits `5b07512` to `a0ac229`), the tile's views at two input slews (commit `3c442b9`), the slew repair of stitched scan nets before the top's tree (`a151c6f`), the trunk's clock offset (a double-spacing rule, `3db6d1c`), and passed the BIST gate check and the tile IR check on the final top of `577843c`.

Open, each in signoff/pending with its figure:
- the tile's slew: since the ECO's gate change, the second round's whole-block route leaves one 71-load net over the limit (0.3354 ns at SS; its driver stood 10 um outside its loads' box) and hold at +1.0 ps in sign-off. Moving the driver to its loads in the final stage and routing its two nets again beside the wires that stay left 11 markers of the detailed router on the net (a short to `net4109`) in two passes, and a third pass stopped with DRT-1231. Next: the move ahead of the ECO's last whole-block route
- the top on this build machine: none of the last two landings' changes has reached the top, which holds its floorplan, scan, placement and tree here (its route stage was stopped by the out-of-memory killer when it ran beside the tile's final stage), whose whole build (route stage 9,624 s and ECO with its patch round about 3.9 h on 11 threads, after the tile's own build of about 4.3 h here) is longer than a session on a new build machine; its power and IR on the refine window, `make check-ir-tiles` at 1.25 times that power, its hand-off SDC and a sign-off of both levels together wait for it
- the top's timing, slew and clocks: the patch round's top reads setup -72.0 ps at SS (126 endpoints), hold -46.1 ps at FF (51, `clk` to `reg_clk`), 577 slew misses at SS and clock slew 81.8 ps at TT. The round judged its moves on the extraction of the route before it, and its whole route then laid every wire anew: `reg_clk`, aimed 11.4 ps after the `clk` registers at SS, lies 26.5 ps after them at SS and 39.3 ps at FF, and a slew buffer of the round that was sized for a net without wire drives 43.1 fF on the worst setup path. Next: a second round on this route, a route that destroys only the touched nets' wires, and buffers sized for their nets' wire (runs/array_route.rst)
- the clock arrival window: 38.8 ps apart at SS and 39.3 ps at FF (at most 30), `reg_clk` late at both; at FF the tiles also lie 20.9 ps after the top's registers, since the trunk's delay grows less from FF to SS (1.66 times) than the register trees' (1.82 times), which a balance at one corner cannot meet at both
- flat timing across the hierarchy: mode func reads setup -60.3 ps and hold -5.3 ps at SS, and hold -46.1 ps at FF; mode shift passes at SS and reads hold -11.9 ps at FF (runs/checks.rst); placed timing of the top (-44.1 ps, the core reset's buffer tree) and the end channels (12.096 um against 12 um)
- the planted channel fault, which cannot be shown while the channel check fails on the clean top (a pending row)
- `make signoff` has not run to a verdict: a whole run takes longer than a session here

Weaknesses known and not yet addressed: the refine window that the specification names as the peak load draws 13.96 mW in the tile, less than the 14.54 mW averaged over the whole sustained run on the previous build, so the coarse passes may draw more than the window that power and IR are judged on (the coarse pass's own power was not measured); the hand-off SDC names one reference register for all three corners where sign-off picks one a corner, which moves slack by up to 1.25 ps at TT on the routed tile, and OpenSTA leaves the registers behind clock gates untimed in mode `shift`; the ECO judges each round's repairs on the extraction of the route before it and then routes the whole block again, so at the tile as at the top its hold and slew figures move after its own route; the patch round judges every move on the extraction of the route before it, while its route lays the whole top anew, so its clock, hold and slew figures do not survive its own route (see Open); its slew repair also sizes its buffers as if their nets had no wire; after its own edits in the database, the clock phase's timer reads -1,316 ps of setup where the written database, read again, reads -42.7 ps, and its `reg_clk` arrival lay 4.5 ps off, so the phase's in-session figures after an edit are a guide only; synthesis merges the two stages' `bc_valid` registers, so one register at the centre drives `bc_valid` of all eight tiles (sign-off of the top of `3db6d1c` lists no miss on it; flat timing of the top of `577843c` read -10.3 ps of hold at FF from `g_bcast_stage[1]`'s `bc_valid` into tile 3); the result latency check finds the last refine read at the SRAMs' pins and assumes that the refine pass reads every coarse word again in order; the trunk spacing check reads no shape inside a cell or macro and no corner-to-corner distance; the trunk's tap buffer `clktrunk_tap` drives nothing in the final top: the balance (`flow/gpm_array/balance.tcl`) moves the register tree's root up the trunk, one buffer at a time, while the top's registers are late against the tiles on the estimate, and on this top it moved it twice (from +117.3 to +13.8 ps at SS in the tree stage's log), past the tap onto the trunk's centre net; the tap is left as a load without output, like the dummy that mirrors it on the other half; the balance sets the SRAMs' clock lead and the top's aim against the tiles on the placement estimate, corrected by figures of one earlier extraction (`tile_lead_ps`), not on parasitics of the routed top. The tile's Liberty views (OpenSTA's `write_timing_model`) still hold scalar setup and hold values at each data input: setup at 150 ps of input slew, hold at 0 ps. They are pessimistic wherever the top's slew lies between, and they rest on the top keeping each tile input within 150 ps, which the views' `max_transition` hands to the top's repair and to sign-off's electrical check. The views' clock insertion is also a scalar, taken with the clock pin undriven.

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
