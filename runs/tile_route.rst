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

Extracted, the routed tile misses hold at 1,408 endpoints at FF (worst -35.88 ps) and 73 at SS (worst -60.14 ps). The misses come from the clock as routed, read with ``::clock_arrival::latencies`` at both corners: the port branches sit nearer the mean than the tree stage's estimate gave (at FF ``bcast_in`` -3.4, ``ref_pipe`` -7.0 and the others -14.6 ps, against -18.5, -15.0 and -13.6 at the tree), the three pass-through registers left on the core tree sit +18.6 ps after the mean, and the free registers' tree, which the tree builder delayed by a chain of five buffers to match the gated trees, arrives up to 50 ps after some gated groups, so scan-in pins between them miss hold.

The first ECO attempt (previous landing) stopped in its incremental global route. This landing ran the ECO stage three more ways, each from the same routed database:

.. list-table::
   :header-rows: 1

   * - attempt
     - what it did
     - outcome
   * - incremental, locked cells
     - ``repair_timing -hold`` at FF on extracted parasitics (735 cells), the routed cells locked while the new ones legalized, an incremental global route of the 1,470 touched nets, then the detailed router
     - stopped by hand: the detailed router took guides for every net and routed all of them over the old wires (1.39 million violations at 90% of its first pass)
   * - repair, then a whole new route
     - ``repair_timing -hold`` plus delay cells in front of each pin it left short (888 cells, +5.0 ps by its own figure), every wire removed, global and detailed routing of the whole block
     - routed clean, but extraction read the same -35.88 ps at FF on the same port pins: ``repair_timing``'s own figure after its changes did not follow the extraction, so its buffers went elsewhere
   * - delay cells only, then a whole new route
     - no ``repair_timing``: a BUFx2 in front of each pin below +5 ps on extracted parasitics, a round at a time (1,408, 169, 9 and 3 pins in four rounds, 1,589 cells); global route with the layer adjustment at 18%, as the router advised after congesting at 25% (GRT-0116)
     - 0 DRC violations after the detailed router's iterations; hold at FF -5.84 ps (from -35.88), at SS +15.94 ps (from -60.14); setup at SS +49.89 ps, so the slow hold and setup phases had nothing to repair

The residual hold misses at FF (-5.84 ps) come from the delay cells' nets, which the mend counts without wire and which the new route then laid out differently. A wider mend margin, or a second fast-corner round after the slow phases, is the next step; neither was run.

Final database and sign-off
---------------------------

``make tile-final`` wrote the final database, DEF, netlist, SPEF, abstract LEF, GDS and the Liberty views at SS, TT and FF, each corner in a session of its own. The final tile has 44,070 standard cells besides fill (RVT 41,619, LVT 2,252, SLVT 199, an SLVT share of 0.5%).

``signoff run signoff/gpm_tile.toml -j 6 --record`` (figures in runs/signoff.csv) ended in SIGNOFF FAIL: 22 checks passed, and routing, drc, lvs, slack and electrical failed. Each failure stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -70.2 ps (58 of 14,176 endpoints, at ``bc_data`` inputs), output setup at SS -53.1 ps (24 of 551, at ``ref_out``), hold at FF -8.8 ps (22 endpoints, scan-in pins); TT and the other items pass
   * - electrical
     - 18 pins over the 0.32 ns slew limit at SS, worst 0.403 ns
   * - routing
     - 23,821 rule markers, mostly minimum area on M2 (13,654) and corner spacing on M2 to M5
   * - drc
     - V1.M2.EN.2 11,124, M3.S.6 1,280, M2.S.6 314, V1.S.3 8, M2.S.2 1; 10 database shapes missing from the GDS
   * - lvs
     - the same 10 shapes missing from the GDS (gds/wires); the other six items pass
   * - passed
     - lock, placement, size, structure, design, crossings, parasitics, corners, grid, equiv, rtl, gatesim, bench (775 cycles for a 64x64 CU), coverage, mutants, power (14.53 mW), ir, exceptions, clocks, constrained, sdc, faults

Two findings come from reading these against the flow's own figures:

* The routing and drc markers belong to the ECO's whole-block route. The detailed router reported 0 violations after its last iteration, but ``drt::check_drc`` on the window 100-125 x 60-80 um finds 54 markers on the routing stage's database and 38,220 on the ECO's, among them shorts between signal wires and the VDD rails on M2. The routing stage's database was not put through sign-off.
* The flow extracts with one RC model (the rules file's first), on which the ECO read +49.9 ps of setup at SS; sign-off times the slow corner with the maximum RC and reads -70.2 ps, at input paths where the ECO put delay cells. That the RC model accounts for the difference is a reading of the two reports, not yet checked by extracting at the maximum RC in the flow.

The project's own checks on the final database: ``make check-targets-tile`` 18 passed, 0 failed, 1 not checked (the layers of routed wires); ``make check-slvt-tile`` 0.5%; ``make check-scan-tile`` every one of the four chains shifts its pattern through (3,544 shift cycles).

.. image:: gpm_tile_final.png

The final tile, cells coloured by unit as in ``gpm_tile_final.legend``; the delay cells of the ECO are among the unnamed logic.
