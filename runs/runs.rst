Runs
====

One row per run that decided something. Timing is at SS with the specification's uncertainty and 5% derates. Before a clock tree the clock is ideal. Area is the placed design area with its utilization of the core. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synthesis 1 to 3
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,768 / 4,632 / 5,440 um2 of cells for 1 / 2 / 3 survivors
     - synthesis.rst
   * - tile place 0
     - tile
     - placement
     - -333.3
     - -167.5
     - +19.8
     - not routed
     - not run
     - 6,236 um2 (64%)
     - tile_place.rst
   * - tile place 5
     - tile
     - placement
     - +26.2
     - 0
     - +19.8
     - not routed
     - not run
     - 5,940 um2 (59%)
     - tile_place.rst
   * - array place 1
     - top
     - clock tree
     - -499 placed, -713 after the tree
     - -125.9 placed
     - -532 after hold repair stopped at its buffer limit
     - not routed
     - not run
     - 104,849 um2 with macros (41%)
     - array_place.rst
   * - array place 2
     - top
     - placement
     - -286.8
     - -126.8
     - +38.3
     - not routed
     - not run
     - 104,823 um2 with macros (41%)
     - array_place.rst
   * - tile cts 1
     - tile
     - clock tree, stopped in hold repair
     - -88.1 after setup repair
     - -0.09
     - -135 before repair, -27 when repair stopped at 8,139 buffers
     - not routed
     - not run
     - 
     - below
   * - array place 3
     - top
     - placement, with committed interim tile views
     - -1,469.3
     - -102.2
     - -694.5
     - not routed
     - not run
     - 107,484 um2 with macros (41%)
     - array_place.rst
   * - tile ECO round 1 and final
     - tile
     - final database, GDS, views
     - -51.8 (sign-off, SS)
     - 
     - +4.4 (sign-off)
     - none
     - 0 after the ECO's route; sign-off routing, drc and lvs pass
     - 44,010 cells
     - tile_route.rst
   * - tile ECO round 2, first attempt
     - tile
     - ECO route, stopped with 1 violation
     - +15.1 by the setup phase's own timing
     - 
     - 
     - 
     - 1 after 42 iterations
     - 
     - tile_route.rst
   * - tile ECO round 2, threshold swaps, and final
     - tile
     - final database, GDS, views; SIGNOFF PASS
     - +15.3 (sign-off, SS)
     - 0
     - +0.9 (sign-off)
     - none
     - 0; sign-off routing, drc and lvs pass
     - 44,010 cells, 0.7% SLVT
     - tile_route.rst
   * - array tree 4, route and final
     - top
     - final database and GDS, ECO in report mode
     - -153.2 (sign-off, SS)
     - 
     - -36.7 at TT (sign-off)
     - none
     - 0 after the detailed router
     - 54,392 cells besides the tiles and SRAMs
     - array_route.rst
   * - array tree 5 (drivers held), lost before routing
     - top
     - global route; databases lost with the build machine
     - -3.76 after the tree's repairs; -88.4 at global route after repair
     - 
     - -2.30 at SS after the tree's repairs
     - not read
     - not run
     - 
     - array_route.rst
   * - tile rebuild from an empty build folder, ECO by swaps from round 1
     - tile
     - final database, GDS, views; SIGNOFF FAIL (slack, electrical)
     - +14.9 (sign-off, SS)
     - 
     - -0.9 at FF (sign-off, 1 endpoint)
     - none
     - 0 after the ECO's route; sign-off routing, drc and lvs pass
     - 44,009 cells, 0.7% SLVT
     - tile_route.rst
   * - array tree 6, on the rebuilt tile's views
     - top
     - clock tree; route running at landing
     - -16.9 after the tree's repairs
     - 
     - +11.0 at SS after the tree's repairs
     - not routed
     - not run
     - 
     - array_route.rst
   * - tile ECO again, registers left in their flavour and slew counted at FF
     - tile
     - final database, GDS, views; SIGNOFF PASS
     - +6.0 (sign-off, SS)
     - 
     - +2.55 (sign-off)
     - none
     - 0 after the ECO's two routes; sign-off routing, drc and lvs pass
     - 44,023 cells, 0.7% SLVT
     - tile_route.rst
   * - array with the broadcast stage, trunk band 40 um
     - top
     - clock tree; global route stopped unconverged after 50 minutes
     - -244.8 after placement (ideal clock); +0.17 after the tree's repairs
     - 
     - +5.41 at SS after the tree's repairs
     - not converged
     - not run
     - 49,629 cells placed
     - array_route.rst
   * - array with the broadcast stage, trunk band 60 um, regions 64 um wide
     - top
     - placement, stopped in the legalizer (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - array_route.rst
   * - array with the broadcast stage, trunk band 60 um, regions 48 um wide
     - top
     - clock tree; global route congested, not routed
     - -172.4 after placement (ideal clock); +0.03 after the tree's repairs
     - 
     - +7.58 at SS after the tree's repairs
     - 23,552 (diagnostic, 3 congestion iterations), at the stage regions
     - not run
     - 
     - array_route.rst
   * - tile rebuilt on a new build machine, sign-off again
     - tile
     - final, SIGNOFF PASS
     - +6.0
     - 0
     - +2.55
     - 0
     - 0
     - 44,023 cells, figures as before
     - tile_route.rst
   * - array with each broadcast stage spread over its pins, on interim tile views
     - top
     - route, 0 violations; ECO not run
     - -19.2 after placement (ideal clock); +3.27 after the tree's repairs; -39.6 on the global route, +0.97 after its repair; +2.91 in the route stage's report (global-route parasitics)
     - 
     - +2.48 at SS after the tree's repairs; -35.34 at SS in the route stage's report
     - 0: the global route ended in about 25 minutes, and it stops with an error on overflow
     - 0 after 9 iterations of the detailed router (27,774 after the first)
     - 58,801 cells after the tree
     - array_route.rst
   * - array on the final tile views, tree estimated on M6 (``577843c``)
     - top
     - route, 0 violations; ECO round 1 (threshold swaps) on the extraction
     - -51.6 after placement (ideal clock); +2.15 after the tree's repairs; -61.1 on the global route, +0.21 after its repair; -72.02 on the extraction, -55.58 after 188 threshold swaps
     - 
     - +24.24 at SS after the tree's repairs; +4.68 at SS in the route stage's report; -51.01 at FF and -36.41 at SS on the extraction
     - 0: the global route stops with an error on overflow
     - 0 after 28 iterations of the detailed router (35,639 after the first)
     - 58,724 standard cells after the tree
     - array_route.rst
   * - array with the trunk's spacing rule (``3db6d1c``), from the tree stage
     - top
     - final; ECO round 1 (threshold swaps) on the extraction; sign-off run
     - +4.56 after the tree's repairs; -71.6 on the global route, +0.02 after its repair; -122.12 on the extraction, -4.88 after 164 threshold swaps; -4.9 in sign-off (1 endpoint)
     - 
     - +19.18 at SS after the tree's repairs; -9.03 at SS in the route stage's report; -16.81 at FF and -8.07 at SS on the extraction; sign-off -15.0 at FF, -11.3 at TT, -8.1 at SS
     - 0: the global route stops with an error on overflow
     - 0 after 10 iterations of the detailed router (36,856 after the first)
     - 4,424 hold buffers at FF after the tree
     - array_route.rst
   * - tile rebuilt from a clean build folder, views at two input slews (``3c442b9``)
     - tile
     - final, SIGNOFF PASS
     - +6.0
     - 0
     - +2.55
     - 0
     - 0
     - 44,023 cells, figures as before; views' setup values +24.9 ps on average at SS
     - tile_route.rst
   * - array on the tile's views at two input slews, slew repaired before the tree
     - top
     - clock tree; not routed
     - -44.1 after placement (ideal clock); +0.47 after the tree's repairs
     - -0.17 placed
     - +45.1 placed; -95.69 at FF before the tree's hold repair, +9.16 after it (4,070 buffers); +14.71 at the last phase
     - not routed
     - not run
     - 109,670 um2 with macros placed (39%), 110,389 after the tree
     - array_route.rst
   * - array on the two-slew views, routed without slew repair, swap-only ECO (``c9d524f``)
     - top
     - final; SIGNOFF FAIL, 25 passed
     - -15.49 on global-route parasitics; -172.97 on the extraction, -42.7 after 2,190 swaps (sign-off)
     - -0.157 (sign-off)
     - -4.7 at SS, -7.0 at TT, -9.0 at FF (sign-off)
     - 0
     - 0 after 9 iterations (32,504 after the first)
     - 110,390 um2 (39%); 2,610 slew misses at SS
     - array_route.rst
   * - array patch round on the route of ``ea494bc`` (``5b07512`` to ``a0ac229``)
     - top
     - ECO phases done; first patch route left 3,486 new nets without wire (sign-off stopped at parasitics); whole global route congested (GRT-0116), since the old wires were kept
     - -42.71 after the swaps, -39.10 after the electrical phase (extraction; new nets without wire)
     - not read
     - +5.01 at FF, +8.56 at SS after the hold phases (same parasitics)
     - 5,343 on 3,509 gcells (global route of the new nets alone, at 25%)
     - 0 in the first attempt's detailed route, with the new nets unrouted
     - 35 clock cells, 634 hold cells, 2,817 slew buffers added
     - array_route.rst
   * - array patch round routed whole, every wire destroyed first (scripts of ``dbd889d``)
     - top
     - final; SIGNOFF FAIL, 25 passed
     - -72.0 at 126 endpoints (sign-off)
     - -2.456 (sign-off)
     - -5.3 at SS, -24.8 at TT, -46.1 at FF (sign-off)
     - none left (the whole global route ended without GRT-0116)
     - 0 after 9 iterations (34,378 after the first)
     - 577 slew misses at SS (2,610 before the round); port skew passes
     - array_route.rst
   * - tile rebuilt, ECO hold phases at their own margins (``c5024f4``)
     - tile
     - final; SIGNOFF FAIL, 26 passed, failed: electrical
     - +4.4 (sign-off)
     - 0
     - +1.0 at FF (sign-off)
     - none
     - 0 after the second ECO round's whole-block route
     - 44,222 cells; slew 0.3354 ns at SS on one 71-load net (19 pins); 13.96 mW over the refine window
     - tile_route.rst
   * - tile final stage with the driver of ``net2418`` moved to its loads (``dc39f91``, four attempts)
     - tile
     - final; failed on its own check, move taken off
     - not timed
     - not timed
     - not timed
     - none (global route of the moved nets beside the kept wires)
     - 11 markers of the detailed router on the moved net after two passes (424 in all; 647 on the ECO's database before the move); DRT-1231 in a third pass
     - the final stage writes the tile of ``c5024f4`` again, views byte for byte
     - tile_route.rst
   * - tile rebuilt from its ECO, ``place2418`` moved ahead of the last round's route (``5cbabf7``)
     - tile
     - final; SIGNOFF PASS, 27 passed
     - +3.2 (sign-off)
     - 0
     - +1.8 at FF (sign-off)
     - none
     - 0 after the second round's whole-block route (13 passes)
     - 44,222 cells; no slew miss; 13.96 mW over the refine window
     - tile_route.rst
   * - tile built again from an empty folder on a new build machine (``5cbabf7``)
     - tile
     - final; SIGNOFF PASS, 27 passed
     - +3.2 (sign-off)
     - 0
     - +1.8 at FF (sign-off)
     - none
     - 0 after the second round's whole-block route (13 passes)
     - 44,222 cells; every figure as in the row above
     - tile_route.rst
   * - scratch top on interim tile views, global-route probe of its tree database: as built / margin of 30% after the tree / the same with scan flip-flops free to resize (``5cbabf7``)
     - top
     - global route (probe)
     - -36.7 / -42.5 / -46.9 before repair, +0.08 / -0.03 / +4.55 after
     - -1.857 / -2.493 / -2.718 before repair
     - not timed
     - none (the route stops on overflow)
     - not routed in detail
     - about 110,000 um2 (39%); 1,370 / 419 / 491 slew misses at SS on the global route, none on the placement estimate
     - array_route.rst
   * - scratch top on interim tile views, tree stage with ``cts_slew_margin`` 30, global-route probe
     - top
     - global route (probe)
     - -37.6 before repair, +0.27 after
     - -1.669 before repair
     - not timed
     - none (the route stops on overflow)
     - not routed in detail
     - 110,094 um2 (39%); 494 slew misses at SS on the global route (71 at register pins, 326 at long-wire repeaters)
     - array_route.rst
   * - top on the final tile views (scripts of ``5cbf586``, tile of ``5cbabf7``), placement
     - top
     - placement
     - -78.2 (ideal clock)
     - -0.261
     - +44.8
     - 
     - 
     - 109,655 um2 (39%)
     - array_route.rst
   * - the same top, tree stage with ``cts_slew_margin`` 30
     - top
     - tree
     - -0.23
     - 
     - +10.77 at SS, +9.72 at FF
     - 
     - 
     - 110,591 um2 (39%); 2,621 margin buffers, 4,093 hold buffers at FF
     - array_route.rst
   * - the same top, route stage at the kit's layer adjustment (0.25)
     - top
     - global route, stopped (GRT-0116)
     - not timed
     - 
     - 
     - ten gcell edges over by one after 30 iterations
     - not routed in detail
     - 
     - array_route.rst
   * - global-route probes of that tree database at a layer adjustment of 0.22, the second with the route stage's ``repair_timing``
     - top
     - global route (probe)
     - -59.25 before repair, +0.12 after
     - -8.203 before repair, 0 after
     - +7.16 at SS
     - 0 (12 extra iterations; 43 min 42 s beside a second probe, 32 min 37 s alone)
     - not routed in detail
     - 2,475,559 um of wire; 432 slew, capacitance or fanout misses at SS with the held ports kept
     - array_route.rst
   * - the top on the final tile views, route stage at 0.22, ECO in swap mode, final (scripts of ``e63af67``)
     - top
     - final, signed off OPEN
     - -26.0 (sign-off; -148.19 on the ECO's extraction before its swaps)
     - -0.067
     - -11.5 at FF
     - 0
     - 0 (11 iterations, 2 h 32 min); drc, routing, lvs pass
     - 110,591 um2 (39%); 1,426 swaps; 778 slew misses at SS; 237.67 mW (estimate)
     - array_route.rst

RTL freeze
----------

RTL freeze was declared at commit ``4e583cf``. The broadcast stage (``bcast_stage``, commit ``e28a353``) is the one RTL change since, made for the top's global-route report of -144.1 ps at the tiles' ``bc_`` pins (array_route.rst, section Broadcast stage), as the plan provides. The freeze stands at commit ``e28a353``.
