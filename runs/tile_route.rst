Tile clock tree and routing
===========================

The tile is built by ``make tile`` from the committed files. Timing in this record is at SS for setup and at FF for hold, with the specification's uncertainty and 5% derates, and each repair runs in a session with a single corner loaded.

Clock tree
----------

The first tree (last run of the trial netlist) clocked every register from one tree of the tree builder. With 5% derates on about 375 ps of insertion at SS and 195 ps at FF, a register at the mean arrival needs about 30 ps of hold delay at FF on the zero-hold input budget. Hold buffers are three to four times slower at SS, so on the 560 ps and 680 ps input budgets the repair both ran out of buffers (8,139) and broke setup. Two further faults showed up in the same runs:

* the clock gate of the broadcast registers took ``bc_valid`` as its enable and missed its own setup by 182 ps, because the gate is clocked ahead of its registers (design review S8, fixed in the RTL);
* with both corners loaded in one session, the SDC's single reference register sat 28 ps from the FF mean, so hold repair chased input paths that a single-corner session passes.

The tree is now built in two parts by flow/gpm_tile/clock.tcl. The tree builder clocks the core registers. The registers at the ports, 787 in ``bcast_in``, 510 in ``ref_pipe`` and 6 others, hang on branches of their own, built by halving each group down to leaf clusters of 16 and set ahead of the mean at FF by moving the branch root down the core tree and adding delay buffers. Three pass-through registers placed at the far edge stay on the core tree. Setup is then repaired at SS, hold at FF, and setup again at SS without removing hold buffers, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - offset from the mean at SS (ps)
     - offset from the mean at FF (ps)
   * - ``bcast_in``
     - 787
     - -24.2 (-26.9 to -17.0)
     - -18.5 (-19.9 to -15.0)
   * - ``ref_pipe``
     - 510
     - -29.9 (-30.7 to -27.5)
     - -15.0 (-15.6 to -13.7)
   * - others
     - 6
     - -26.2
     - -13.6

The sign-off holds port registers within 5% of the period (47 ps) of the mean at every corner.

.. list-table::
   :header-rows: 1

   * - tree
     - hold endpoints repaired
     - hold buffers
     - setup after the tree (ps)
     - hold after the tree (ps)
     - utilization
   * - first tree, one session with both corners
     - 3,122 left failing
     - 8,139, stopped at the limit
     - not reached
     - -135
     - not reached
   * - one branch built by the tree builder
     - 3,290
     - 6,659
     - -155.7
     - -9.1
     - 67%
   * - port branches, repairs one corner a session
     - 2,077
     - 3,043
     - +0.14
     - +4.8 (FF), +8.5 (SS)
     - 64%

Routing
-------

Global routing finished without overflow, and setup repair at global route took the worst slack from -46.2 ps to +0.5 ps (31 buffers, 98 cells resized). Detailed routing converged in seven iterations (19,643, 4,175, 3,308, 111, 1, 1 and 0 violations) on M2 to M6. The kit states no antenna rule, and ``check_antennas`` found no violation. The first attempt stopped in filler placement, which had been given fillers of the RVT implant only; the stage now takes fillers of all three flavours and writes its database before fill. The routed database (``build/gpm_tile/route/route.odb``, 64% utilization) gives +0.49 ps of setup and +1.89 ps of hold at SS on global-route parasitics.

.. image:: gpm_tile_route.png

The picture is the routed tile, cells coloured by unit as in the legend beside it (``gpm_tile_route.legend``).

ECO
---

The routed tile, extracted by the flow, misses hold at FF (worst -20.2 ps) and meets setup at SS (+122.6 ps). The previous landing's figures for the same database (-35.9 ps at FF, -60.1 ps at SS) were read on wires that an earlier extraction in the same session had reordered (see below).

**Extraction reorders the wires.** ``extract_parasitics`` reorders every net's wire in memory, and a database written after it carries routing that the router's own check and the GDS read as broken. Reading the routing stage's database, extracting, writing it and checking the window 100-125 x 60-80 um with ``drt::check_drc`` gave 38,220 markers (shorts to the VDD rails on M2, minimum area, rectangle-only) where the same window of the database as routed holds 54. The ECO and the final stage had both written their databases after extraction, which caused the previous landing's routing, drc and lvs misses at both levels. Now no stage writes a database after it extracts: ``flow/eco_extract.tcl`` writes the ECO's SPEF in a session of its own, and ``flow/final.tcl`` writes the database, DEF, netlist, LEF and GDS before it extracts. The same window of the new final database holds 46 markers.

The tile's routing stage is the previous landing's (its scripts did not change). The first ECO round and the final stage below ran with the scripts of commit ``6b38c65``: the phases under ``make tile-eco``, the route by hand after the incremental route had stopped, the final stage under ``make tile-final``. The second round's code came in commit ``ee87b23``.

**The ECO stage** (``make tile-eco``) works in rounds. Each round extracts its input once, then repairs in three sessions on that SPEF without routing, hold at FF, hold at SS, then setup and the electrical limits at SS (with the held ports released for the electrical repair), and lists the nets that each phase touched; ``flow/eco_route.tcl`` then routes once. An incremental route of the touched nets only (``global_route -start_incremental`` and ``-end_incremental``) gave every net guides, and the detailed router routed the whole block again and stopped in its third iteration on a pin without access point (DRT-1231) of an untouched net. So the ECO's route removes every wire and routes the block from a new global route, as the routing stage does. A second round repairs what the first left, on the first round's extracted route, and a round that changes nothing ends the stage.

.. list-table::
   :header-rows: 1

   * - round, phase
     - on the round's SPEF before
     - repair
     - after, by the phase's own timing
   * - 1, hold at FF
     - hold -20.17 ps
     - BUFx2 in front of each pin below +10 ps, four rounds (1,422, 72, 4, 0 pins), 1,498 cells
     - hold +10.01 ps
   * - 1, hold at SS
     - hold +17.44 ps, setup -54.50 ps
     - none needed
     - 
   * - 1, setup and electrical at SS
     - setup -54.50 ps, 35 electrical misses
     - ``repair_timing`` to 0 ps on 10% of the endpoints, ``repair_design`` with held ports released; 31 cells added, 57 changed
     - setup +0.93 ps
   * - 1, route
     - 3,028 touched nets
     - whole-block route, 0 violations after 20 iterations (22,533, 5,024, 3,990, 474 and down to 1, held for nine, then 0)
     - 
   * - 2, hold at FF and SS
     - FF hold +4.38 ps, SS setup -51.84 ps
     - none needed
     - 
   * - 2, setup at SS (first attempt)
     - setup -51.84 ps, 174 endpoints below +15 ps
     - ``repair_timing`` to +15 ps on every endpoint, sizing and thresholds only: 11 cells sized up, 207 swapped
     - setup +15.08 ps
   * - 2, route (first attempt)
     - 507 touched nets
     - whole-block route: 22,139, 5,348, 4,487, 624 and down to 1 violation by the 17th iteration, held at 1 for 25 more; stopped by hand; not used
     - not judged
   * - 2, setup at SS (threshold swaps)
     - setup -51.84 ps, hold at SS +14.07 ps
     - every cell on a path below +15 ps one flavour faster, a pass at a time: 847 cells in the first pass (+4.85 ps), 8 in the second, none left in the third; 855 swaps, no cell added, moved or resized
     - setup +15.11 ps, hold at SS +7.18 ps
   * - 2, route (threshold swaps)
     - 0 touched nets
     - none: a swap keeps the cell's outline and pins, so the first round's wires stand
     - 

The first round's setup repair read +0.93 ps, and the extracted result -51.8 ps at ``ref_out_data[18]``: the nets that a repair changes lose their extracted parasitics and count without wire, so the second round aims 15 ps above zero (``eco_setup_margin``). In the second round's first attempt, ``repair_timing`` crashed twice (signal 11): once in rebuffering, which asked the global router for pin positions, and once when the global router was told of a changed cell, since the session had not routed globally. The phase routes globally before it repairs and adds no buffers. Its sizing moved cells, so the whole block had to be routed again, and that route did not converge.

From the second round on, the setup phase therefore swaps thresholds in place and nothing else (``eco_vt_round`` in flow/gpm_tile/setup.tcl, ``vt_swap_setup`` in flow/eco.tcl). The kit's RVT, LVT and SLVT flavours of a cell differ only in their implant layers, so a swap needs no new route, and the round's extracted parasitics stay valid: the phase's own timing is that of the routed database. The second round was run with the committed scripts of commit ``3c9d2db`` (its hold and setup phases and its route, the commands of the Makefile's ECO loop) on the first round's database and that round's extraction.

Final database and sign-off
---------------------------

**First round.** ``make tile-final`` on the first round's database wrote the final database, DEF, netlist, SPEF, abstract LEF, GDS and the Liberty views at SS, TT and FF, each corner in a session of its own. ``signoff run signoff/gpm_tile.toml -j 4 --record`` on it ended in SIGNOFF FAIL on slack alone: output setup at SS -51.8 ps (15 of 551 endpoints, ``ref_out_data``) and setup at SS -41.0 ps (35 of 14,176, ``bc_data`` inputs), hold +4.4 ps. The output path that failed worst started at a ``ref_pipe`` register 31 ps before the mean arrival and spent 438 ps to the port against 355 ps of budget: clock to output 130 ps, then a long wire on M2 to M6 (36 fF) behind a BUFx3 and a BUFx2 (139 ps). The flow read the same figure from the final SPEF at SS alone (-51.84 ps).

**Second round (threshold swaps), the tile's final database.** The final stage's commands (flow/final.tcl, then flow/views.tcl once for each corner) on the second round's database. The flow's report on the final SPEF: setup at SS +15.25 ps, hold at FF +0.06 ps, no electrical miss. The abstract LEF is identical to the first round's (same outline, pins and obstructions), since a swap changes no outline. The tile has 44,010 standard cells besides fill, 289 of them SLVT (0.7%, ``make check-slvt-tile``).

``signoff run signoff/gpm_tile.toml -j 4 --record``: **SIGNOFF PASS gpm_tile**, 26 checks passed, none failed (lock, frozen, macros, antenna, rebuilt, levels, goals and record not applicable). Figures (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS +15.3 ps, hold +0.9 ps (worst over the corners), 29,454 endpoints timed; 30 of 30 items
   * - power
     - 14.55 mW
   * - drc
     - passes; the deck ran on 36 of the die's 117 windows, and 16,372 markers in 12 rules that stock blocks break too are not judged (the command's own rule)
   * - mutants
     - pass; 93.3% of all and 95.0% of control mutants caught by the tile's own bench alone
   * - passed
     - placement, size, grid, structure, design, equiv, lvs (metal and vias traced to the cells' pins; the kit has no LVS deck), parasitics, electrical, slack, corners, power, routing, crossings, coverage, exceptions, clocks, constrained, sdc, bench (775 cycles for a 64x64 CU), ir, rtl, gatesim, drc, mutants, faults

Hold has +0.9 ps to spare: the swaps also sped up paths that hold binds. The project's flat timing check reads hold inside each tile too, on the same tile.

The project's own checks on this final database (``make checks-tile TILE_CHECK_DB=build/gpm_tile/final/final.odb``) pass: four-state reset simulation, every floorplan and scan target (outline 3:2, utilization 52.0%, pins on their edges and layers, 7,055 scan flops on four chains of 1,763 to 1,764), SLVT share 0.7%, and every chain shifts its pattern through (3,544 shift cycles).

Rebuild from an empty build folder
----------------------------------

The build machine was replaced, and the tile was built again by make from an empty build folder (``make tile``, 8 threads). Synthesis, floorplan, scan, placement, tree and route gave the same figures as the records above: 36,025 cells after synthesis, +0.49 ps of setup and +1.89 ps of hold at global route, and the detailed router's 19,643, 4,175, 3,308, 111, 1, 1 and 0 violations. The route stage took 2,956 s.

The ECO's first round then departed from the record. Its hold phases added the same 1,498 delay cells, but the setup phase, as committed since ``ee87b23``, routed the block globally before ``repair_timing``, and the resizer then dropped the extracted parasitics for wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.

The phase read -54.50 ps on the extraction and +13.5 ps after the global route, resized one cell, and left all 35 slew misses. The earlier first round, which had repaired to +0.93 ps, had run without the global route, so the signed-off tile above could not be rebuilt from the committed scripts. With ``estimate_parasitics -global_routing`` added, the repair read +13.7 ps, and ``repair_design`` stopped in RSZ-0074 (a tree from the global routes that missed a pin). The tile now swaps thresholds for setup from its first round (``eco_vt_round 1``), on the extraction, and the slew repair runs on the extraction without a global route; its new buffers are legalized also in a round of swaps. The rebuild with commit ``a2c9452``:

.. list-table::
   :header-rows: 1

   * - round, phase
     - on the round's SPEF before
     - repair
     - after, by the phase's own timing
   * - 1, hold at FF
     - hold -20.17 ps
     - 1,498 delay cells, as before
     - hold +10.01 ps
   * - 1, setup and electrical at SS
     - setup -54.50 ps, 35 electrical misses
     - 498 threshold swaps in one pass; ``repair_design``: 30 buffers on 22 nets, 3 cells resized
     - setup +15.14 ps, hold at SS +9.30 ps
   * - 1, route
     - 2,923 touched nets
     - whole-block route, 0 violations after 15 iterations (22,216, 4,814, 4,205, 421 and down to 0)
     - 
   * - 2, hold at FF and SS
     - FF hold +2.80 ps, SS setup -34.11 ps
     - none needed
     - 
   * - 2, setup at SS
     - setup -34.11 ps
     - 457 swaps in two passes (445 cells), no cell added or moved
     - setup +15.04 ps, hold at SS +10.47 ps
   * - 2, route
     - 0 touched nets
     - none
     - 

The ECO stage took 3,557 s. The final stage's report on the final SPEF: setup at SS +14.38 ps, hold at FF +0.11 ps. The tile has 44,009 standard cells besides fill, 293 of them SLVT (0.7%).

``signoff run signoff/gpm_tile.toml -j 4 --record`` on it: **SIGNOFF FAIL gpm_tile**, 25 checks passed, slack and electrical failed (frozen, macros, antenna, rebuilt, levels, goals and record not applicable). Setup at SS +14.9 ps, power 14.57 mW. The two misses are at FF:

* hold -0.88 ps at one endpoint, ``u_survivor_rank.low_carry[2]`` QN straight into the scan input of ``g_lane[0].u_coarse_lane.g_sum[3].middle_sum[0]``. The launching flip-flop is SDFHx1 in LVT: the second round's setup swaps took it there after the round's hold phases had checked hold (+2.80 ps at FF). A flip-flop also launches its chain neighbour's scan input on a path with no logic, so a swapped flip-flop takes its clock-to-output gain straight off that hold path.
* slew 0.3242 ns at 8 pins (at most 0.32 ns), 7 of them C1 inputs of OA222 cells and one a placement buffer's input. The ECO counts electrical misses at SS alone, where none remained.

Both misses stand in signoff/pending (``gpm_tile:slack``, ``gpm_tile:electrical``). The fix that follows from them is in the ECO: setup swaps that leave flip-flops alone, and an electrical count at FF with a swap of each over-slew driver to a faster flavour. Each changes the first round too. The fix and its run follow below.

The project's own checks on it pass: ``make checks-tile`` (four-state reset, 18 floorplan and scan targets passed with routed wires not inspected, SLVT 0.7%, every chain shifts its pattern through in 3,544 cycles) and ``make check-tile-bench`` (six runs, coarse end to survivors ready in 32 cycles).

ECO with registers left alone and slew counted at FF
----------------------------------------------------

Commit ``da9f441`` changes the ECO in two ways. Setup swaps leave registers, latches and clock gates in their flavour, since each register also launches its chain neighbour's scan input on a path without logic. Electrical misses are counted in every phase at its own corner, and the FF count joins the SS count in the setup phase, where ``repair_design`` runs with its 20% margins. ``make tile THREADS=8`` ran the ECO and final stages again on the unchanged route stage:

.. list-table::
   :header-rows: 1

   * - round, phase
     - on the round's SPEF before
     - repair
     - after, by the phase's own timing
   * - 1, hold at FF
     - hold -20.17 ps, 13 electrical misses at FF
     - 1,498 delay cells, as before
     - hold +10.01 ps
   * - 1, setup and electrical at SS
     - setup -54.50 ps, 35 electrical misses at SS
     - 393 threshold swaps in two passes, no register among them; ``repair_design``: 30 buffers on 22 nets, 3 cells resized
     - setup +15.14 ps
   * - 1, route
     - 2,978 touched nets
     - whole-block route, 0 violations after 15 iterations (22,216, 4,814, 4,205, 421 and down to 0)
     - 
   * - 2, hold at FF and SS
     - FF hold +4.47 ps, 8 electrical misses at FF; SS none
     - none needed
     - 
   * - 2, setup and electrical at SS
     - setup -34.11 ps, 8 electrical misses (FF)
     - 393 swaps in two passes; ``repair_design``: 14 buffers on 14 nets
     - setup +15.02 ps, hold at SS +7.68 ps
   * - 2, route
     - 26 touched nets
     - whole-block route, 0 violations after 13 iterations (22,441, 5,137, 4,499 and down to 0)
     - 

The ECO stage took 7,795 s, with two whole-block routes. The final stage's report on the final SPEF: setup at SS +5.74 ps, hold at FF +0.44 ps. The tile has 44,023 standard cells besides fill, 304 of them SLVT (0.7%). Its abstract is identical to that of the ``a2c9452`` build; the timing views differ.

The first ``signoff run signoff/gpm_tile.toml -j 4 --record`` on it passed every timing and electrical item and failed slack and electrical only because their rows in signoff/pending had nothing left under them: setup at SS +6.0 ps, hold +2.55 ps (29,454 endpoints timed), power 14.54 mW. The rows were removed, and the second run, ``signoff run signoff/gpm_tile.toml -j 4 --record``, gave **SIGNOFF PASS gpm_tile**, 27 checks passed (frozen, macros, antenna, rebuilt, levels, goals and record not applicable), with the same figures (runs/signoff.csv).

The project's own checks on the final database pass: ``make checks-tile TILE_CHECK_DB=build/gpm_tile/final/final.odb`` (four-state reset, every floorplan and scan target with routed wires not inspected, SLVT 0.7%, every chain shifts its pattern through in 3,544 cycles) and ``make check-tile-bench`` (coarse end to survivors ready in 32 cycles).

.. image:: gpm_tile_final.png

The rebuilt final tile, cells coloured by unit as in ``gpm_tile_final.legend``; the delay cells of the ECO are among the unnamed logic.

Rebuild on a new build machine
------------------------------

The build folder did not survive a change of build machine, so the tile was built again from a clean ``build/`` with ``make tile THREADS=8`` on the scripts of commit ``1a03130`` (the tile's inputs are those of ``ec973a0``). Stage times (``make times``): synthesis 31 s, floorplan 21 s, scan 21 s, placement 177 s, tree 171 s, route 3,364 s, ECO 9,715 s and final 83 s; the route and the ECO ran beside the top's layout (seven or eight threads of its own on the same 15 cores), hence longer than before. ``signoff run signoff/gpm_tile.toml -j 4 --record`` on the rebuilt tile gave **SIGNOFF PASS gpm_tile** again, 27 checks passed, with every figure as before: setup at SS +6.0 ps (0.006001 ns), hold +2.55 ps, 29,454 endpoints timed, 14.543 mW, wire length 344,020 um. runs/signoff.csv is unchanged by that run's record, so the tile's build repeats exactly at eight threads.

Views at two input slews, and a second rebuild
----------------------------------------------

The tile's Liberty views come from OpenSTA's ``write_timing_model``, whose setup and hold values at each data input are scalars taken at the slew that the constraints put on the input. Until commit ``3c442b9`` that was the slew of the constraints' driving cell (``BUFx2``), whatever the top brings: flat timing of the top of ``3db6d1c`` read one broadcast input at 119 ps of slew and that path 36.5 ps worse than sign-off on the view (runs/checks.rst). ``flow/views.tcl`` now writes each corner's model twice, in the corner's own session and with no driving cell on the data inputs (``timing_model_slew`` in ``sdc/gpm_tile_func.sdc``): at 0 ps of input slew for the hold values and at 150 ps (``view_setup_slew``, tile setup) for the setup values. It merges the two, failing where they differ outside their timing groups (seen to fail on a model with one line changed, in a scratch run), and gives each data input a ``max_transition`` of 150 ps, so that the top's repair and sign-off's electrical check hold the top to the slew at which the setup values were taken.

The build folder was lost again with a change of build machine, and the tile was built from a clean ``build/`` with ``make tile THREADS=8`` on commit ``3c442b9``, whose tile inputs differ from ``ec973a0`` in the constraints' new branch (used only by the views) and the views script. Every stage gave the figures of the records above: the detailed router's 3,308 violations after its second iteration, and the final stage's report on the final SPEF, setup at SS +5.74 ps and hold at FF +0.44 ps. Stage times: route 3,749 s and ECO 9,361 s (partly beside a CI run of four threads), final 98 s. Each corner's view took 1,308 setup groups from the 150 ps model and put ``max_transition`` on 1,309 data inputs (``views_CORNER.log``).

Against views written the former way from the same final database (scratch sessions with the constraints of commit ``7303848``, not committed), the larger of each input's rise and fall values moved as follows:

.. list-table::
   :header-rows: 1

   * - corner
     - setup values, 1,308 inputs
     - hold values, 1,308 inputs
   * - SS
     - +24.9 ps on average (-9.3 to +32.8)
     - +10.0 ps on average (+5.1 to +27.0)
   * - FF
     - +16.3 ps on average (+3.7 to +23.6)
     - +4.7 ps on average (+2.4 to +11.9)

Both values rose, so the former views were optimistic for setup wherever the top drives a tile input at more than the driving cell's slew, and for hold at every input. The top is placed and balanced on the new views from its placement on.

``signoff run signoff/gpm_tile.toml -j 4 --record`` on the rebuilt tile gave **SIGNOFF PASS gpm_tile**, 27 checks passed, with every figure as before (setup at SS +6.0 ps, hold +2.55 ps, 29,454 endpoints timed, 14.543 mW, 344,020 um of wire); runs/signoff.csv is unchanged by its record. Sign-off times the tile on its own netlist and parasitics, not on its views, so the change of views does not reach these figures; the top's sign-off reads the views.

ECO hold phases at their own margins
------------------------------------

The ECO decided whether a hold phase repaired anything against half the clock-tree stage's margin (``hold_margin`` / 2, 2.5 ps at the tile), while its repair aims at the phase's own ``eco_hold_margin`` (10 ps at FF, 5 ps at SS). The second round of the previous build read +4.47 ps at FF and passed the database on unrepaired. Since commit ``c5024f4`` a hold phase repairs whenever its worst slack lies below its own ``eco_hold_margin``; at the top both figures are 5 ps, so its ECO decides as before.

The build machine was replaced again, and the tile was built from an empty ``build/`` with ``make tile THREADS=8`` on commit ``c5024f4``. Synthesis, placement, tree and route gave the figures of the records above (the detailed router's 19,643 and 4,175 violations, +0.49 ps of setup and +1.89 ps of hold at global route), and the first ECO round repeated exactly (1,498 delay cells for +10.01 ps at FF, 393 swaps, 30 buffers). The second round now repairs:

.. list-table::
   :header-rows: 1

   * - round, phase
     - on the round's SPEF before
     - repair
     - after, by the phase's own timing
   * - 2, hold at FF
     - hold +4.47 ps, 8 electrical misses at FF
     - 199 delay cells in three mend rounds (194, 5, 0 pins below 10 ps)
     - hold +10.00 ps
   * - 2, hold at SS
     - hold +19.22 ps
     - none needed
     - 
   * - 2, setup and electrical at SS
     - setup -34.11 ps, 8 electrical misses (FF)
     - 381 swaps; ``repair_design``: 14 buffers
     - setup +15.02 ps, hold at SS +7.68 ps
   * - 2, route
     - 424 touched nets
     - whole-block route, 0 violations (21,946, 4,854 and down to 0)
     - 

Stage times: route 4,463 s, ECO 10,313 s (both beside other simulations and a CI run on the same 15 cores), final 102 s. The final stage's report (SS and FF loaded together) reads setup +4.56 ps and hold -1.18 ps at FF, on a scan-input path from a chain neighbour. The tile has 44,222 standard cells besides fill, 304 of them SLVT (0.7%).

``signoff run signoff/gpm_tile.toml -j 4 --record`` on it gave **SIGNOFF FAIL gpm_tile**, 26 checks passed, failed: electrical (frozen, macros, antenna, rebuilt, levels, goals and record not applicable). Slack passes in both modes at every corner: setup +4.4 ps at SS (+6.0 ps on the previous build) and hold +1.0 ps at FF (+2.55 ps), so the round's 199 delay cells, placed for +10.00 ps on the round's extraction, did not raise hold once the whole block was routed again, and so do parasitics, lvs, drc, gatesim, power and ir. Electrical fails: slew 0.3354 ns at SS, 0.3406 ns at TT and 0.3583 ns at FF (at most 0.32 ns) at 19, 24 and 30 pins, all loads of one net, ``net2418``, which a ``BUFx10_ASAP7_75t_SL`` placement buffer (``place2418``) drives into 71 pins, most of them C1 inputs of OA222 cells. Its driver is already the fastest flavour, so a threshold swap cannot mend it; the second round's ``repair_design`` judged the net on the round's extraction with its 20% margin, and the whole-block route after it laid the net's wire anew. The miss stands in signoff/pending (``gpm_tile:electrical``). The fix that follows from it is a split of that net, with its route, in a scripted stage on the routed tile.

Power is now counted over the refine window (runs/checks.rst, section Peak-power window): 13.96 mW, against 14.54 mW averaged over the whole sustained run on the previous build. The window that the specification names as the peak load therefore draws less in the tile than the run's average, which holds the coarse passes as well; the two builds differ by the round's 199 delay cells, and the coarse pass's own power was not measured.

On the final database, ``make checks-tile TILE_CHECK_DB=build/gpm_tile/final/final.odb`` passes (four-state reset, floorplan and scan targets, SLVT 0.7%, every chain shifts its pattern through in 3,544 cycles), ``make check-tile-bench`` passes (coarse end to survivors ready in 32 cycles), and the hand-off SDC of both modes is written and passes ``make check-handoff-sdc`` (runs/checks.rst, section Hand-off SDC).

Driver move in the final stage
------------------------------

The tile of commit ``c5024f4`` failed sign-off on the slew of one net, ``net2418``: ``place2418`` (``BUFx10_ASAP7_75t_SL``) drives ``select_a[0]`` of the first refine unit into 71 pins, mostly C1 inputs of OA222 cells. A probe on the final database, with the final stage's SPEF and again with sign-off's SS SPEF (the same figures), read 0.046 ns of slew at the driver's output and 0.335 ns at the far loads at SS, with 25.4 fF of wire and 26 to 36 fF of pins on the net: the slew grows along the wire. The driver stood at (57.1, 9.7) um and every load lay between x = 67 and 92 um and y = 1 and 10 um, so the wire ran up to 35 um from a driver outside its loads' box.

Commit ``dc39f91`` made the final stage (``flow/gpm_tile/eco.tcl``, sourced before extraction) move that buffer to the median of its load pins, legalize it with every other cell locked (to (78.084, 4.050) um, 0.7 um from the median), destroy the wires of its input and output nets and route them again beside the wires that stay, with fill removed first and placed again after the route.

Four attempts at the route ran in the final stage itself, with ``make tile THREADS=8``; none gave a layout:

.. list-table::
   :header-rows: 1

   * - guides kept on
     - detailed router
     - result
   * - every net (a whole global route)
     - ``-droute_end_iter 64``
     - 511, then 424 markers, about 14 minutes a pass; stopped by hand
   * - the two moved nets
     - two passes
     - 505, then 423 markers, 10 of them on ``net2418`` (a short to ``net4109`` and spacing on M2 and M3); the stage failed on its own check
   * - the moved nets and the 2,453 nets whose guides cross their box, (56.4, 1.1) to (92.3, 12.0) um
     - three passes
     - 513, then 424; the third pass stopped with DRT-1231 (no access point) on the scan enable pin of ``g_lane[5].u_coarse_lane.product[64]`` at (64.7, 39.4) um, outside the box
   * - the same
     - two passes (``-droute_end_iter 1``)
     - 513, then 424 markers, 11 of them on ``net2418``: the same short to ``net4109``, spacing on M2 and M3 to ``_05841_``, ``_05693_`` and VSS, and a cut spacing on V3; the stage failed on its own check

The markers that the router reports are mostly not the move's: its own check (``drt::check_drc``) on the ECO's database, before any move and with fill removed, finds 647 markers (401 end-of-line keep-out, 93 metal spacing, 64 corner spacing, 61 end-of-line spacing, 28 minimum width; 332 on M2, 281 on M3), where the ECO's router had ended at none and sign-off's drc passes. The same check on the route stage's database, also with fill removed, finds 642, where that stage's router had ended at none too, so the markers come with the check of a written database and not with the ECO; their cause was not looked into. Given every net's guides, the router tried to mend those as well. The stage therefore fails only on a marker that names a moved net or cell, and sign-off's drc judges the layout.

Keeping the crossing nets' guides changed nothing at the moved net: the same markers stood after two passes as with the moved nets' guides alone, so the router left the wires around the new route in place. The markers lie between x = 82 and 88 um, among the loads.

The driver list is therefore empty again (``set driver_moves {}``), the stage passes and writes the tile of commit ``c5024f4`` with its Liberty views and abstract byte for byte as before, and the slew miss stands in signoff/pending (``gpm_tile:electrical``). The script stays in the tree; naming ``place2418`` again makes the stage fail on the markers above. The next step is to move the driver in the ECO's last round, ahead of its whole-block route, so that the route lays the net and its neighbours together; that needs the ECO stage again (10,313 s on this machine).

The first attempt shared the machine with the top's route stage. Beside its detailed router (16 GB), the top's detailed router (31 GB) was stopped by the kernel's out-of-memory killer at 12:41 UTC, in its second pass, so the top on this machine holds its floorplan, scan, placement and tree (``make array THREADS=11``) and no route.

Driver moved ahead of the ECO's last route
------------------------------------------

The move of ``place2418`` now runs in the ECO's last round, ahead of its whole-block route (commit ``5cbabf7``). ``eco_driver_moves`` in the tile's setup names the buffer for round 2, and ``flow/eco_route.tcl`` moves it to the median of its load pins and legalizes it with every other cell locked before it destroys every wire and routes the block again, so the net and its neighbours are laid out together. The final stage no longer moves anything, and its partial route is kept outside the build (``flow/retired/gpm_tile_final_driver_move.tcl``). Round 1 is unchanged, and the database that round 2's route starts from is byte for byte that of the previous build.

The ECO's log::

    ECO route: driver move: place2418 (BUFx10_ASAP7_75t_SL) from (57.078, 9.720) um; its 71 loads span x 66.519 to 92.277 um, y 1.215 to 10.395 um
    ECO route: driver move: place2418 legalized at (78.084, 4.050) um

Round 2's route ran for 96 minutes on 8 threads and reached 0 violations after 13 passes of the detailed router (22,235, 5,169, 4,384, 488 and down to 0); the ECO stage took 11,632 s in all. The same script run on 7 threads from a copy of round 2's input database wrote a byte-identical database. The final stage's report (SS and FF loaded together) reads setup +3.09 ps and hold -0.41 ps at FF, on a scan-input path from a chain neighbour (-1.18 ps on the previous build), and its electrical report is empty. The tile keeps its 44,222 standard cells, 304 of them SLVT (0.7%).

``signoff run signoff/gpm_tile.toml -j 4 --record`` on it gave **SIGNOFF PASS gpm_tile**, 27 checks passed (frozen, macros, antenna, rebuilt, levels, goals and record not applicable), in about 36 minutes beside the top's placement:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tile of ``c5024f4``
     - driver moved (``5cbabf7``)
   * - setup at SS
     - +4.4 ps
     - +3.2 ps
   * - hold at FF
     - +1.0 ps
     - +1.8 ps
   * - slew misses at SS / TT / FF
     - 19 / 24 / 30 (0.3354 ns at SS)
     - 0 / 0 / 0
   * - power over the refine window
     - 13.96 mW
     - 13.96 mW
   * - verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 27 passed

On the final database, ``make checks-tile TILE_CHECK_DB=build/gpm_tile/final/final.odb`` passes (floorplan targets 18 passed and 1 not checked, SLVT 0.7%, every chain of 1,763 or 1,764 flip-flops shifts its pattern through), ``make check-tile-bench`` passes (coarse end to survivors ready in 32 cycles), and ``make check-handoff-sdc`` passes on the hand-off SDC of both modes written from it (34,237 figures equal within 0.01 ps in each). Hold at FF stays thin: the second round's delay cells were placed for +10.00 ps on the round's extraction, and sign-off reads +1.8 ps after the whole-block route.

Built again on a new build machine
----------------------------------

The build folder was lost with a change of build machine, and the tile was built again from an empty ``build/`` with ``make tile THREADS=8`` on the scripts of commit ``5cbabf7``. Every stage gave the figures of the section above: the route stage's global route read setup +0.49 ps and hold +1.89 ps, and its detailed router 19,643, 4,175, 3,308, 111, 1, 1 and 0 violations; the ECO's first round read hold -20.17 ps at FF and put in 1,498 delay cells in four passes, swapped 393 cells in the setup phase, and routed to 0 violations in 15 passes (22,216, 4,814, 4,205 and down); its second round read +4.47 ps at FF, put in 199 cells, moved ``place2418`` from (57.078, 9.720) to (78.084, 4.050) um, and routed to 0 violations in 13 passes (22,235, 5,169, 4,384, 488 and down). Stage times, partly beside a scratch build of the top on four threads: synthesis 57 s, floorplan 35 s, scan 34 s, placement 335 s, tree 288 s and route 4,149 s.

The ECO stage took 11,584 s and the final stage 153 s. The final stage's report (SS and FF loaded together) reads setup +3.09 ps and hold -0.41 ps at FF, and the tile keeps its 44,222 standard cells, 304 of them SLVT. On that final tile, ``make checks-tile TILE_CHECK_DB=build/gpm_tile/final/final.odb`` passes (3,544 shift cycles through the four chains), the hand-off SDC written again passes ``make check-handoff-sdc HANDOFF_SDC_LEVELS=gpm_tile`` (34,237 figures equal in each mode), and ``make runs/gpm_tile_final.png`` draws the same picture byte for byte. ``signoff run signoff/gpm_tile.toml -j 4 --record`` gives **SIGNOFF PASS gpm_tile** again, 27 checks passed, in about 53 minutes beside a CI run, with every figure as before (setup +3.2 ps, hold +1.8 ps, 13.96 mW, 29,454 endpoints, 344,760 um of wire), so runs/signoff.csv is unchanged by its record.
