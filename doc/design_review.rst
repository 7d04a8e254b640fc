Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case. Every finding was fixed in the plan. Rows R1 to R14 come from the review of the first plan, rows S1 to S5 from a second review of the revised plan, and rows S6 to S10 from faults found later, during implementation.

Bench runs are those of the top-level testbench, and ``gpm_tile_tb`` is the tile testbench. Timing, crossings, power and IR are checks of the sign-off, and the flat timing, clock-arrival, IR-per-tile and four-state reset checks are the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The buffers swapped as soon as a load ended. A 64x64 CU with four candidates loads in 512 beats but searches for about 560 cycles, and the next load overwrote the buffer still being refined. Runs of small CUs and CUs with two candidates failed the same way.
     - serious
     - The swap waits until the loading buffer is complete and the other buffer has been released by its last refine read. The header is kept per buffer, and such CUs are search-bound.
     - bench runs ``candidates`` and ``mixed_sizes``
   * - R2
     - ``res_ready`` had no path back to the search. With it low for three CUs, the third CU's refined survivors had nowhere to go, and later results were paired with the wrong CU.
     - serious
     - A search starts only when a result slot is free, so ``err_ready`` falls after two held results. Every result carries its CU tag.
     - bench run ``result_stall``
   * - R3
     - The pass-through was in the core reset domain. A core reset of 16 cycles in mid-traffic lost about 27 reference beats and broke the fixed latency.
     - serious
     - ``ref_pipe`` has no reset and is flushed by eight cycles of ``ref_in_valid`` low. A core reset does not touch it.
     - bench run ``core_reset``, four-state reset simulation with ``ref_in_valid`` low
   * - R4
     - A BIST start written during a sustained stream wrote SRAMs that the stream and the search were using in the same cycle.
     - serious
     - The start closes the stream at the next CU boundary, lets the searches and results drain, and only then gives ``mbist`` all twelve SRAMs. Both buffers are empty afterwards.
     - bench runs ``bist_load`` and ``bist_search``
   * - R5
     - The register port accepted a BIST start while only the core was in reset, and the start was lost in the reset ``mbist``.
     - serious
     - The register port holds its readies low while either reset is active. A reset of the register domain alone lets a search or BIST run finish.
     - bench runs ``core_reset_alone`` and ``reg_reset_alone``
   * - R6
     - Stream faults had no outcome. Two halves naming one candidate meant two writes to one single-port SRAM in a cycle, a candidate index of 6 or 7 had no SRAM, and a CU cut short misframed every later CU.
     - serious
     - ``err_ingest`` checks every half and frames each CU by its header and last flag. An errored CU returns its result in order with the error flag, sets the sticky error bit, and ingest resynchronizes at the next header.
     - bench run ``malformed``
   * - R7
     - Stages planned with 800 ps of logic missed setup. With about 135 ps for the scan flip-flop, 1.05 x (100 + 800) = 945 ps arrived against 880 ps required, and the miss after an SRAM read was about 200 ps.
     - serious
     - Stages hold at most about 700 ps of logic and wire, and SRAM read data is registered beside each SRAM (about 560 ps left after the read).
     - timing sign-off at SS of both levels, placed and routed with scan flip-flops, clock gates, OCV and uncertainty
   * - R8
     - A pass-through budget of 470 ps outside the tile left 445 ps inside. The row-end path came to about 955 ps against 943 ps, and the path between tiles failed as well.
     - serious
     - 560 ps outside on each side, 355 ps inside.
     - timing sign-off of the tile with these budgets, flat timing script at SS and FF
   * - R9
     - A clock trunk balanced with buffers at SS was about 50 ps off at FF between the end tiles and the central registers, because ASAP7 wire delay does not scale with the corner. Every port budget counts from the mean arrival.
     - serious
     - A trunk matched in wire to every tile clock pin and to the top's register and SRAM groups, with the 30 ps window checked at SS and FF separately.
     - clock-arrival script on the routed top, flat timing script at SS and FF
   * - R10
     - The broadcast repeaters (3,000 to 7,000) and SRAM hold buffers (1,700 to 8,300) alone came close to the top's estimate of 14,000 instances.
     - serious
     - The 14,000 stays the synthesized estimate. Repeaters and hold buffers are counted separately at the first placement, the SRAM clocks sit early in the arrival window, and the estimate is corrected only if the logic differs.
     - instance counts by class in the run record of the first top placement
   * - R11
     - The refine step could be built as a count-weighted estimate or in mixed units, and survivors from different tiles would then not compare.
     - minor
     - The refined cost is the coarse cost less the band estimates plus eight times the exact band sums, exactly eight times the true cost.
     - ``gpm_tile_tb``, refined cost of every survivor against the model
   * - R12
     - The broadcast to the end tiles is about 480 to 570 um rather than 450 um, and 600 ps outside for ``bc_`` was marginal.
     - minor
     - 680 ps outside for ``bc_``, with ``bcast_in`` at the tile's south edge.
     - flat timing script on the broadcast paths
   * - R13
     - Straps on M8 and M9 are at most 2 um wide with 1 um spacing, so the planned near-full coverage cannot exceed about two thirds.
     - minor
     - The meshes are as dense as the rules allow.
     - IR sign-off of the top with the bump feeds, IR-per-tile script
   * - R14
     - Registers behind a clock gate whose enable left out the synchronous reset missed that reset. Fault-injection variables left uninitialized start at random in gate-level simulation.
     - minor
     - Every clock-gate enable includes the reset. The injection variables are initialized where they are declared.
     - four-state reset simulation, bench run ``bist_fault`` on the final netlist
   * - S1
     - With 8x8 CUs back to back and ``res_ready`` low, a search could start on a result slot that an unfinished search still needed, and a result was lost.
     - serious
     - A slot is reserved when a search starts and freed at the ``res_`` handshake. The tag, error flag, size and count are copied into the slot at the start.
     - bench run ``result_stall``
   * - S2
     - Resets were asserted asynchronously into logic with synchronous resets and into the other domain while it ran, which left AXI readies metastable and lost transfers.
     - serious
     - Both edges of each reset pass a two-flop synchronizer in its own domain before any use. A reset pulse lasts at least four cycles of a running clock.
     - bench runs ``core_reset_alone`` and ``reg_reset_alone``, crossings check of the sign-off
   * - S3
     - The skew between the ``clk`` and ``reg_clk`` ports was assumed to be zero, and paths from ``clk`` to ``reg_clk`` could fail hold in silicon.
     - serious
     - The register clock arrives 0 to 40 ps after ``clk`` at the ports, at every corner. The interface states this as a requirement on the divider, and the constraints apply it as clock uncertainty between the two clocks (40 ps more hold from ``clk`` to ``reg_clk`` and 40 ps more setup from ``reg_clk`` to ``clk``).
     - timing sign-off at SS and FF with that uncertainty
   * - S4
     - The peak-load run did not require traffic on the pass-through, and IR drop could have been signed off low.
     - serious
     - The sustained run drives ``ref_in_valid`` high with random data in every cycle and checks every beat. The power window lies inside that traffic.
     - bench run ``sustained``, power and IR sign-off
   * - S5
     - A CU with missing subblocks passed every check and was searched with stale data.
     - serious
     - The last flag always ends the CU. A map of written subblocks flags any required one that is missing, with the error flag and the sticky bit.
     - bench run ``malformed``
   * - S6
     - The specification's partFlip was the inverse of the standard's (1 for angle indices 13 to 27), so side A named the candidate that the standard weights below one half, and every result reported its two candidates swapped against the bitstream's order. Found while writing the reference model.
     - serious
     - partFlip is 0 for angle indices 13 to 27 and 1 otherwise, as in the weighted sample prediction process of H.266, and the RTL and the reference model follow it.
     - tile bench runs ``structured`` and ``sizes`` against the reference model; the model itself is not independent of this reading, so the rule rests on the standard's text alone
   * - S7
     - The tile's area estimate of 24,000 instances at about 0.15 um2 did not hold: synthesis gave 32,000 to 47,000 cells for one to three survivors, and 5,100 um2 with one, so the planned 102 x 68 um outline was too small.
     - serious
     - One survivor per tile, the count nearest the plan, and an outline derived from the synthesized area at 52% (about 124 x 82 um). The die widens to match.
     - the first synthesis record in runs/, and the floorplan targets check on the placed tile
   * - S8
     - ``bcast_in`` gated its beat registers with ``bc_valid``. The enable arrives 680 ps after the mean clock, plus the input buffer and the gate's OR, while the clock gate itself is clocked about 100 ps ahead of the registers it drives, so its setup check failed by 182 ps at SS after the first tree.
     - serious
     - The beat registers take the bus in every cycle, and only ``beat_valid`` qualifies them. The beat is loaded in nearly every cycle of a search, so the gate saved little.
     - tile bench and top bench, and the tile's setup after the tree (runs/tile_route.rst)
   * - S9
     - With 5% derates on a tree of about 375 ps (SS) and 195 ps (FF), an input register clocked at the mean arrival needs about 30 ps of hold delay at FF on a zero-hold budget. Hold buffers are three to four times slower at SS, and on the 560 ps and 680 ps input budgets the repair then broke setup (3,122 endpoints, 8,139 buffers in the first tree).
     - serious
     - The broadcast and pass-through registers hang on branches of their own that are set 13 to 20 ps ahead of the mean at FF, which stays inside the port-register window of 47 ps at both corners. Setup and hold are repaired one corner a session.
     - the tile's hold and setup after the tree and after routing (runs/tile_route.rst), and the port-register window in the sign-off's clocks check
   * - S10
     - The flop-to-flop broadcast from ``bcast_launch`` to the tiles left less than the plan's 15% of the period once placed: 0.0 ps of setup slack at SS after the top's tree, on placement parasitics, with the broadcast registers clocked about 110 ps after the tiles' registers, and -144.1 ps at the first global route (1,708 endpoints, all at tiles' ``bc_`` pins).
     - serious
     - The plan's fallback: ``bcast_stage``, one register stage for each half of the row, held by a placement region at the quarter point of its half, so that every tile still sees each beat in the same cycle, one cycle later than before. A result leaves one cycle later; the sustained 64x64 run takes 775 cycles between results against 773 before.
     - top bench (all runs), the top's setup at global route and at sign-off (runs/array_route.rst)

The review found that the following hold as planned: the pin room on every tile edge next to the straps, the channels of 10 um between tiles, the budget of 800 cycles for a 64x64 CU with six candidates, the 40 cycles allowed for the survivors (32 are used), and the IR split of 0.6% and 1.8%.
