Top clock tree and routing
==========================

This record is of the top built in this landing: ``make array-route ECO_MODE_gpm_array=report`` with ``-o build/gpm_tile/final/final.odb``, from the floorplan of the previous landing (whose inputs are unchanged but for the tile LEF's outline of implant layers) and placement, tree and route redone. The tile's views that it was placed, balanced and routed with are the previous landing's final views; the tile was finished again while the top routed (runs/tile_route.rst), and its new views differ from those in the obstruction outline of the implant layers (83.057 against 82.949 um high) and in port timing. The top's ECO and final stages were run by hand from the committed scripts, since make would have started the top again at placement for the new tile views. Sign-off reads the tile's newest views. The SRAM's view is typical only, so every SRAM-related figure here is an estimate. Timing is at SS for setup and FF for hold unless named, with the specification's uncertainty and 5% derates.

Clock tree
----------

The top's clock and balance scripts now name their nets with a ``_net`` suffix, so that no buffer and net share a name.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - tree 3 (previous landing's balance script, new placement)
     - 
     - the model register's clock path had 19 buffers; with the whole copy ``reg_clk``'s registers were +474.3 ps late at SS, and climbing the copy a buffer at a time left long trunk wires undriven past the middle: +100.8, then +151.1, +262.6 and +806.5 ps at SS. Stopped after the tree's repairs.
   * - tree 4
     - the copy's length is searched: each length from the whole path down is built anew with its repeaters and measured, and the best takes delay cells for what remains
     - 6 copied buffers, 3 repeaters and 4 delay cells: ``reg_clk`` registers -0.7 ps at SS and +13.3 ps at FF against ``clk`` registers; after the repairs setup -16.7 ps (``g_tile[7]`` to ``ref_out_data``), hold +14.7 ps at SS and +9.8 ps at FF on placement parasitics

Arrivals after tree 4, in ps (mean, and for the top's registers also the earliest and latest), from ``flow/gpm_array/balance.tcl``; the tiles count at their clock pins plus the insertion delay that the views give:

.. list-table::
   :header-rows: 1

   * - corner
     - tile registers
     - top ``clk`` registers
     - ``reg_clk`` registers
     - SRAMs
   * - SS
     - 883.5
     - 873.2 (830.5 to 991.2)
     - 872.0 (849.0 to 878.8)
     - 864.0 (857.5 to 872.9)
   * - FF
     - 520.9
     - 498.8 (467.8 to 666.1)
     - 511.9 (499.3 to 515.4)
     - 485.5 (478.2 to 492.4)

Routing
-------

The route stage takes the resistance-aware layer assignment (``route_global_options``). At global route, setup repair took the worst slack from -93.6 ps to -28.6 ps (128 buffers, 1,582 cells resized, most to a faster threshold), with 408 endpoints still failing, all at tiles' ``bc_data`` pins; ``repair_timing`` repairs 10% of the failing endpoints. The top now also repairs slew at global route with its held ports released (``route_repair_design``): 65 nets, 162 buffers. The detailed router converged to 0 violations (26,926, 4,406, 3,107, 71, 18, 18, 0) in 1:15 h on 11 threads; the stage took 6,391 s.

ECO and final
-------------

The ECO (``flow/eco_extract.tcl``, ``flow/eco.tcl`` in ``ECO_MODE=report``, ``flow/eco_route.tcl``) timed the routed top on its extraction with the tile's newest views and passed it on unrepaired: setup -153.17 ps at SS, hold -44.07 ps at FF and -23.89 ps at SS, 130 electrical misses. A repair would route the whole top again (the route stage's detailed routing took 1:15 h on 11 threads), which did not fit the time at hand. ``flow/final.tcl`` then wrote the final database, DEF, netlist, SPEF, LEF and GDS, the database before extraction.

Sign-off
--------

The first ``signoff run signoff/gpm_array.toml -j 8 --record`` was killed by the kernel for memory at 25.8 GB of its own, while the tile's second ECO round and two of the project's checks ran beside it, after it had judged 22 checks. It was started again alone with ``-j 12`` and had judged every check but drc when this landing was made (routing passes on the top, with nothing under its stale row; levels fails because the tile's report says FAIL): grid, corners, mutants, exceptions, constrained, sdc, lock, size, design, bench, placement and coverage pass; structure, crossings, equiv, rtl, gatesim, power, parasitics, lvs and ir have nothing failing under them and are reported as failing only for their stale pending rows, now removed; slack, electrical, clocks and macros stay open with the figures below.

The findings of the first run, which the second repeats where it got that far:

* structure, crossings, equiv, rtl, gatesim, parasitics and power now pass on the final top; they fail in the run only because their rows in signoff/pending, written for the unreadable netlist, had nothing left under them, and the rows are removed.
* slack: setup at SS -153.2 ps (786 of 25,202 endpoints, ``best_select``), output setup at SS -80.0 ps (32 of 626, tile 7's ``ref_out_data`` to the top's ports), hold at SS -23.9 ps and at TT -36.7 ps (4 and 11 endpoints, ``ref_in_data`` into tile 0).
* electrical: 130 pins over the slew limit at SS, the worst 1.073 ns at the input of ``clone_1_clktrunk_register``; clocks: clock slew 78.3 ps at TT at 18 register pins of ``best_select`` (at most 60), port skew 54.0 ps at SS (at most 47.15; 214 of 424 port registers).
* macros: the tile's new LEF differs from the one that the top was built with in 12 obstructions, the outlines of the implant layers.

**Likely cause of the setup, slew and clock misses** (a reading of the reports, not proven by a rebuilt tree). The tree builder, building the register tree below ``clktrunk_register``, cloned that root buffer and the first-level clock gate of ``best_select`` (``clone_1`` to ``clone_3``). The clone of the root buffer hangs on the tap net with a long wire and reads 1.07 ns of slew at its input; the ten registers behind ``clone_1_u_best_select.g_level[0].u_stage_gate.u_icg`` arrive at 977.8 ps at SS against a mean of 873.2 ps. The tree stage's own report (``build/gpm_array/cts/electrical.rpt``) already showed the 0.95 ns slew; it was not read before the top was routed. The previous landing's tree had the clock gate clones too, and the landing before that the slew at their test enables.

The project's checks on the final top: ``make checks-array`` four-state reset, targets (24 passed, 1 not checked), SLVT share 3.0% pass and channels fails (12.096 um from each die edge to the end tile); ``make check-scan-array`` passes: all eight chains shift their patterns through the final top and the first round's final tile (28,240 shift cycles); ``make check-bist-gates`` passes on the final netlist; ``make check-clock-window`` fails at both corners: register means 128.4 ps apart at SS (``reg_clk`` registers 814.3 ps, the top's ``clk`` registers 855.0 ps, tile 5 942.7 ps) and 93.9 ps at FF (462.0, 476.1 and 555.8 ps), with the tiles' insertion taken from the tile's newest views (172.2 ps at FF), against the balance script's 4.2 ps at SS at the tree stage on the previous views and placement parasitics; ``make check-flat-timing`` fails: after the fix for the escaped instance names, 11,285 nets were joined across tile pins, but 4,709 drivers still lacked all or part of their parasitics in the flat read (func at SS, the one case run to its end; the other three were stopped to leave sign-off the memory); ``make check-ir-tiles`` passes: at 1.25 times the peak power (top 185.0 mW with eight tiles of 14.5 mW and twelve SRAMs counted at 3.0 mW), the worst tile instance drops 1.868% of the supply (VSS of tile 6: 1.360% at the top and 0.509% in the tile), against 3.00% in all.

.. image:: gpm_array_final.png

The final top, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py`` from ``build/gpm_array/final/final.odb``: the eight tiles in a row along the north, the twelve SRAMs below the middle, cells coloured by unit as in ``gpm_array_final.legend``.

Next build of the top (commit ``c84e6bf``), lost before routing
----------------------------------------------------------------

After the records above, the top was built again with ``make array-final BLOCK_VIEWS=<folder> ECO_MODE_gpm_array=swap THREADS=11`` and the scripts of commit ``c84e6bf``, from the floorplan on, with copies of the signed-off tile's LEF, Liberty views and GDS in the folder. The build machine was replaced while this build was in its route stage, and its databases and logs were lost with it. The figures below were read from its floorplan and clock-tree stages before that; nothing of it was routed, extracted or signed off, so the rows of signoff/pending still describe the build above. The SRAM's view is typical only, so every SRAM-related figure is an estimate.

End channels
~~~~~~~~~~~~

The end margin from each die edge to the end tile is snapped up to the 1.728 um step that keeps the tiles' pins on the top's tracks: 12.096 um, over the specification's 12 um channel limit (``channel_widths`` in signoff/pending). Snapped down instead, to 10.368 um, the top was built to the route stage, whose first global route had not ended after 55 minutes (the previous landing's took about 10). A global route of that tree database by hand, with the route stage's layers and options and three congestion iterations, ended with a total overflow of 136,708, in the end bands and over the end tiles, where the nets of the 513 pass-through bits on each side were pushed out of the narrower band. The floorplan went back to 12.096 um, and the top was built again from the floorplan.

Clock tree
~~~~~~~~~~

Three changes to ``flow/gpm_array/clock.tcl``, each from a report of the previous build:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - result
   * - the drivers of every net given to the tree builder are FIRM while it runs
     - the tree builder clones a listed net's driver and every clock gate below it where the loads lie in clusters further apart than its longest wire, and moves each copy to its cluster; it leaves a FIRM driver alone. The previous tree had clones of the register root and four ``best_select`` gates, with 1.07 ns of slew at the root clone's input and one gated group 100 ps late
     - 61 drivers held, no clone (the script now fails on a clone)
   * - ``-repair_clock_nets``
     - a held root stays where placement put it; the root of the ``reg_clk`` free registers then read 481 ps of slew at its tree's first buffer
     - 11 buffers on 8 long root wires; no clock pin left over the slew limit after the tree
   * - clock gates in their SLVT flavour (``ICGx1_ASAP7_75t_SL``, 49 gates), before the tree is built and balanced
     - a gate comes first on its tree, some 440 ps ahead of the registers it gates, so its enable has the shortest time; the first ``best_select`` gate missed its 73 ps setup (RVT, SS) by 38 ps after the tree
     - the same cell's outline and pins with 35 to 41 ps of setup

Hold after the tree is now repaired at TT and SS too, each in a session of its own after the FF repair (``cts_hold_phases_gpm_array`` in the Makefile), since the previous top's sign-off read hold misses at TT and SS on the tile inputs that the FF repair had passed. After the tree's repairs, on placement parasitics: setup -3.76 ps (TNS -4.95 ps), hold -2.30 ps at SS in the last (setup) phase's session; 87 data pins over the slew limit, left to the route stage's repair. Hold buffers: 5,463 at FF, 141 at TT, 1 at SS.

Arrivals after the tree, in ps (mean, and for the top's registers also the earliest and latest), from ``flow/gpm_array/balance.tcl``; the tiles count at their clock pins plus the insertion delay that their views give:

.. list-table::
   :header-rows: 1

   * - corner
     - tile registers
     - top ``clk`` registers
     - ``reg_clk`` registers
     - SRAMs
   * - SS
     - 889.9
     - 934.1 (842.0 to 983.5)
     - 896.9 (869.6 to 905.2)
     - 937.7 (928.5 to 943.6)
   * - FF
     - 525.6
     - 532.7 (482.2 to 581.4)
     - 545.1 (521.3 to 552.6)
     - 527.1 (517.9 to 537.9)

The top's registers are 44.3 ps later than the tiles' at SS: the balance climbs the register root up the trunk while the registers are late, and had reached the top of the trunk at +58.8 ps (less the 15 ps lead). Every group of the top is delayed to its latest one, the first ``best_select`` gate's, whose registers lie far apart and whose tree is deep. The SRAMs stand 3.6 ps after the top's registers at SS, not on the early side.

In the build above (tree 4, before the drivers were held and the gates swapped) the top's registers sat 10.3 ps ahead of the tiles at SS and 22.1 ps ahead at FF. In this build they sat 44.3 ps behind the tiles at SS. Between the two builds the drivers were held, the gates swapped and the tile's views renewed, and which of these moved the registers was not separated. The broadcast registers that launch ``bc_data`` into the tiles are top ``clk`` registers. The global route of this build read -131.0 ps of setup before repair and -88.4 ps after it (1,723 endpoints, at the tiles' ``bc_data`` pins and the enable of the first ``best_select`` gate). Delaying the tiles' clock pins to meet the top's registers would take the same time from the pass-through paths at the ports (tile 0's ``ref_in`` inputs, which missed hold above, and tile 7's ``ref_out`` outputs, which missed setup), so the balance of the top's own groups has to change instead. That is open.

Tree on the rebuilt tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was started again with ``make array THREADS=11`` at commit ``a2c9452``, on the views of the tile rebuilt in runs/tile_route.rst. Its tree stage held 62 drivers and cloned none. The register root climbed the trunk four times (+306.6, +279.2, +171.1, +85.3 and then +36.1 ps at SS against the tiles less the 15 ps lead), and ``reg_clk`` took 4 copied buffers and 8 delay cells. Arrivals from ``flow/gpm_array/balance.tcl``, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - tile registers
     - top ``clk`` registers
     - ``reg_clk`` registers
     - SRAMs
   * - SS
     - 890.4
     - 911.8 (858.9 to 949.8)
     - 893.0 (880.0 to 934.2)
     - 912.8 (902.3 to 918.8)
   * - FF
     - 525.8
     - 524.8 (503.7 to 566.1)
     - 536.7 (526.7 to 567.8)
     - 516.9 (509.5 to 523.4)

The register means lie 21.4 ps apart at SS and 11.9 ps at FF, within the 30 ps window at the tree stage, on placement parasitics; ``make check-clock-window`` reads the final database and has not run on this build. The SRAMs stand 1.0 ps after the top's registers at SS and 7.9 ps ahead at FF. After the tree's repairs (setup at SS, hold at FF with 6,095 buffers, at TT with none, at SS with one, then setup again): setup -16.92 ps and hold +11.03 ps at SS. The route stage was running when this landing was made.

Broadcast stage
---------------

The route stage of the build above (commit ``a2c9452``) stopped in its global route's timing repair with GRT-0183 (heap underflow on a net of the repair). Before the repair, the global route read -144.1 ps of setup at SS, with 1,708 failing endpoints, all at tiles' ``bc_`` pins:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -144.092 | -114195.6 | -87048.6 | 1708 | g_tile\[0\].u_tile/bc_data[251]

After the tree the same path had met with 0.0 ps to spare, on placement parasitics and after the tree's repairs, with the broadcast registers clocked at 1,004 ps against the tiles' mean of 890 ps at SS. The plan adds a register stage at the row's quarter points when placed timing leaves the flop-to-flop broadcast less than 15% of the period (141 ps), and that condition held. The RTL now has ``bcast_stage`` (commit ``e28a353``), one for each half of the row. This is an RTL change after the freeze, made for the report above. The top bench passes all 17 runs (``signoff run signoff/gpm_array.toml --only bench,rtl``), and the sustained 64x64 run takes 775 cycles between results, against 773 before. In the bench's sustained run, a monitor that was added for one run and not committed read 21 cycles from the last refine read to the result, against the 32 that the interface allows.

Each stage is held at its quarter point by an inclusive placement region. In the first placement the regions held only the stages' clock gates, because the scan swap makes new flip-flop instances. Placement then spread the stage registers over 302 to 674 um. The swap now gives each group its flip-flops back by name (commit ``c8e2644``), and the registers lie in their regions (260 to 302 um and 802 to 840 um).

.. list-table::
   :header-rows: 1

   * - build
     - after placement (ideal clock)
     - after the tree's repairs
     - global route
   * - trunk band 40 um, regions 48 um wide
     - -244.8 ps, ``core_rst`` into the stages' synchronous reset; 49,629 cells placed
     - setup +0.17 ps, hold +5.41 ps at SS; 6,023 hold buffers at FF
     - not converged: its congestion iterations ran for over 50 minutes, and the stage was stopped
   * - trunk band 60 um, regions 64 um wide
     - stopped in detailed placement (DPL-0036, 62 repair buffers in the middle of a region)
     -
     -
   * - trunk band 60 um, regions 48 um wide
     - -172.4 ps, ``core_rst`` into the stages' synchronous reset
     - setup +0.03 ps, hold +7.58 ps at SS; 7,729 hold buffers at FF (-2.15 ps left at FF in that session)
     - a diagnostic global route (3 congestion iterations, the route stage's options) ends with 23,552 of overflow; the route stage's own (30 iterations) had not ended after 40 minutes and was stopped

Arrivals after the first build's tree, in ps, from ``flow/gpm_array/balance.tcl``: tile registers 884.3 at SS and 522.8 at FF, the top's ``clk`` registers 882.2 and 498.0, ``reg_clk`` registers 867.0 and 505.0, SRAMs 872.7 and 486.7, so the register means lay 17.3 ps apart at SS and 24.8 ps at FF on placement parasitics. The stage groups came at 890.2 and 886.9 ps at SS, and the launch registers at 877.7 ps.

A stage away from the launch registers doubles the bus between itself and the centre: the launch-to-stage wires run beside the stage-to-tile wires of the two inner tiles of its half. With the survivor returns, that is some 1,600 wires across a band of 40 um, whose horizontal layers (M2, M4 and M6, after the global router's derating) hold about 42 tracks a micron. A diagnostic global route of the first build's tree database with two congestion iterations and without the resistance-aware option did not end either. The trunk band is now 60 um (commit ``6a8049f``), the die 257.3 um tall instead of 240.0 um, and the bump feed points were generated again for the new grid.

In the build with the 60 um band, the tree put the register means at 896.3 ps for the tiles, 889.8 ps for the top's ``clk`` registers and 874.8 ps for ``reg_clk`` at SS (21.5 ps apart), and at 532.8, 505.6 and 522.1 ps at FF (27.2 ps apart), within the 30 ps window on placement parasitics. The SRAMs came at 881.4 ps at SS and 493.8 ps at FF, ahead of the registers.

The diagnostic global route of this tree database (``global_route -congestion_iterations 3 -allow_congestion -resistance_aware``, 13 minutes) ended congested:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             5070438       1117363           22.04%            13 /  2 / 11953
   M3             6385145       1005827           15.75%             2 /  7 / 5338
   M4             4897477        987091           20.16%             9 /  1 / 3479
   M6             3281031        578907           17.64%             7 /  1 / 1815
   Total         27826563       4232473           15.21%            33 / 17 / 23552

Binned by 50 um of x from the congestion report, all but 13 of the overflow lies within about 50 um of the two regions (x 250 to 350 um and 750 to 850 um), in the band and along the tiles' bottom edge, and 74% of it is horizontal. The band between the regions and the centre, where the bus runs twice, carries almost none. So the bound is each region itself: some 2,300 stage wires leave a 48 by 48 um box, three quarters of them through its side towards the centre, among the stage registers and their repair buffers. The next step is to spread each stage over about a tile pitch in several boxes no wider than the legalizer's reach, so that each bit's register sits near the middle of its own four tile pins; that build has not been run.


Stage spread over its pins
--------------------------

Each stage now spreads over the span of its tiles' ``bc_`` pins (commit ``1a03130``): four inclusive regions 24 um wide, 33 um apart, over the 48.4 um of the band's height, and each stage register, with the inverter on its output, in the region nearest the mean x of the four tile pins that it drives. The floorplan reports 786 registers and 786 inverters a stage, 384, 421, 384 and 384 instances in the four regions, at x 230.0 to 329.1 um and 776.0 to 875.1 um. Synthesis had merged the two stages' ``bc_valid`` registers (same input, clock and reset), so one register drives ``bc_valid`` of all eight tiles; it stays out of the regions.

The build machine was replaced before this build, and the build folder with it. So the top was built on interim views of the tile, written from the tile's tree database (``flow/interim_views.tcl``, one corner a session, SS, TT and FF) while the tile was routed, with ``BLOCK_VIEWS`` pointing at them: ``make array`` with seven threads from floorplan to tree, and eight from the route stage on.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement (ideal clock)
     - setup -19.2 ps at SS, ``u_best_select.read_pointer`` to ``res_data[42]``; ``core_rst`` into the stages +4.1 ps (it was the worst path at -172.4 ps with one 48 um region); 47,817 cells legalized, largest move 23.3 um
   * - tree, register means at SS
     - tiles 898.2 ps, the top's ``clk`` registers 901.7 ps, ``reg_clk`` registers 884.4 ps: 17.3 ps apart (at most 30); SRAMs 905.6 ps; the stage groups 899.9 and 911.6 ps
   * - tree, register means at FF
     - tiles 531.9 ps, ``clk`` registers 508.9 ps, ``reg_clk`` registers 520.2 ps: 23.0 ps apart; SRAMs 505.8 ps
   * - tree's repairs
     - hold at FF 5,415 buffers, at TT 2, at SS none; then setup +3.27 ps and hold +2.48 ps at SS; 58,801 cells, 176 SLVT (0.3%)
   * - global route (route stage, 30 congestion iterations, resistance-aware)
     - ended after about 25 minutes, where the 48 um regions had not ended in 50; setup on its parasitics -39.6 ps at 130 endpoints (the worst endpoint a ``bc_data`` register of ``g_bcast_stage[0]``, the last tiles' ``bc_data`` pins among the rest), +0.97 ps after ``repair_timing`` (88 cells resized, 2 buffers)
   * - slew repair on the global route's parasitics
     - about 35 minutes, single-threaded: each repeater re-runs the global router on the nets it touches
   * - detailed route, eight threads
     - 0 violations after 9 iterations (27,774 in 48 minutes, 7,033 in 62, 5,819 in 25, 439, 52, then 16, 15, 15 and 0), 2 h 41 min, peak memory 30.9 GB; 2,396,962 um of wire, 1,005,889 vias; no antenna violation (the kit states no antenna rule); the whole route stage took 14,027 s
   * - route stage's report (SS, global-route parasitics)
     - setup +2.91 ps; hold -35.34 ps, ``u_err_ingest.write_second[4]`` to ``u_err_buffer.g_sram[3].read_issued``, the next misses -25.9 and -17.9 ps from ``u_err_ingest`` write address registers; no slew, capacitance or fanout violator

The route stage's log does not print the global route's overflow table, and its congestion report file was not written. ``global_route`` stops with an error while overflow remains unless it is given ``-allow_congestion``, which the route stage does not give, so this global route ended without overflow.

.. image:: gpm_array_place.png

The placed top of this build (``make runs/gpm_array_place.png``, cells coloured by unit as in ``gpm_array_place.legend``): the tile row along the north edge, the SRAM row below the band, and the stage registers (green) in their four regions a stage under tiles 1 and 2 and under tiles 5 and 6, packed towards the tiles' pins at the top of each region. The launch registers (red) sit between the SRAM pairs. Unnamed logic, the repeaters among it, is blue.

.. image:: gpm_array_route.png

The routed top of this build (``make runs/gpm_array_route.png``, legend in ``gpm_array_route.legend``). The fill cells count as unnamed logic, so the free area is blue; the stage regions (green) and the logic between the SRAM pairs stand out as in the placed picture above.

Interim against final tile views
--------------------------------

The tile's final views came once this top was in detailed route. Against the interim views that the top was placed, clocked and routed on, the final SS view asks up to 53.9 ps more setup at a ``bc_data`` pin (13.1 ps more on the mean of 768), up to 21.3 ps more hold (12.7 ps less on the mean), and gives ``ref_out_data`` between 56.6 ps earlier and 51.9 ps later; at FF the differences are about half. The abstract differs too: the final LEF obstructs M1 to M6 up to 83.057 um of the tile's 83.43 um height, the interim one up to 82.373 um. A top balanced and repaired on the interim views can meet sign-off's final views with misses up to that size at the tiles' pins, as ``signoff help closing`` warns for abstracts taken from the tree stage. This build therefore shows that the spread stage places, clocks and routes to 0 violations; it is not the top to sign off. Its ECO stage was not run: it was stopped at the landing. The next step is ``make array`` without ``BLOCK_VIEWS``, which starts the top again from its floorplan on the tile's final views (about 4.5 h to the routed database at this build's pace, before the ECO and the final stage).

Top on the final tile views
---------------------------

``make array THREADS=11`` (the thread count that ``make signoff`` gives the top), without ``BLOCK_VIEWS``, at commit ``577843c``: floorplan, scan, placement, tree and route on the tile's final LEF and Liberty views, from the floorplan on. Before the tree stage, two settings of the top changed (``flow/gpm_array/setup.tcl``), both from the route stage's hold report of the build above:

- The tree's wires are estimated on M6 (``cts_wire_layer``), not M5. On the routed top above, the clock nets' wire lay 12.5 mm on M6, 5.5 mm on M7 and 11.2 mm on M2 to M5 (read from its routed database by a probe script, not committed). With the M5 estimate (19 ohm/um against M6's 12), the tree stage put the launching register of the -35.34 ps path, ``u_err_ingest.write_second[4]`` behind the write clock gate, at 873.6 ps and its chain neighbour ``u_err_buffer.g_sram[3].read_issued`` at 992.8 ps; the route stage put them at 796.3 and 961.5 ps. The launch path's heavily loaded stages lost 77 ps and the capture path, with seven delay cells, 31 ps, so a scan-in hold of +13.7 ps at SS became -35.34 ps.
- The hold margin at SS after the tree is 10 ps, as at FF (it was 5), since the top's ECO swaps thresholds only and cannot slow a path from one register straight to the next one's scan input.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan, scan
     - 548 s for the floorplan; tiles at the same places (x 12.096 to 1093.068 um, y 172.8 um)
   * - placement (ideal clock)
     - 828 s; setup -51.6 ps at SS, ``u_clock_reset.core_rst`` through its synchronous-reset buffer tree (six buffers, 65 loads on the last) to ``u_best_select.g_capture[1].g_record[0].record_r[31]``; 51,009 standard cells without taps, 26 of them SLVT
   * - tree, register means at SS
     - tiles 840.9 ps, the top's ``clk`` registers 830.7 ps, ``reg_clk`` registers 810.3 ps: 30.6 ps apart (at most 30); SRAMs 831.2 ps
   * - tree, register means at FF
     - tiles 478.4 ps, ``clk`` registers 456.8 ps, ``reg_clk`` registers 471.3 ps: 21.6 ps apart; SRAMs 452.0 ps
   * - tree's repairs
     - setup -0.93 ps after the first setup repair; hold at FF 5,281 buffers, at TT and SS none needed (SS hold +24.24 ps); then setup +2.15 ps at SS; 58,724 standard cells without taps, 244 SLVT (0.4%); the tree stage took 286 s
   * - global route (route stage)
     - setup on its parasitics -61.1 ps at 265 endpoints (the worst a ``bc_data`` register of ``g_bcast_stage[0]``, then ``bc_data`` pins of tile 7), +0.21 ps after ``repair_timing`` (178 cells resized, 172 of them threshold swaps)
   * - detailed route, eleven threads
     - 0 violations after 28 iterations (35,639, 8,168, 6,461, 1,231, 763, then down to 10 by the 19th and 3 from the 22nd to the 27th), 2 h 59 min, peak memory 32.5 GB; 2,401,688 um of wire, 1,009,952 vias; the route stage took 15,002 s
   * - route stage's report (SS, global-route parasitics)
     - setup +0.21 ps, hold +4.68 ps (the build above: +2.91 and -35.34 ps)

The reg_clk registers' mean at SS lies 30.6 ps from the tiles' at the tree stage, just outside the 30 ps window, on placement parasitics. The balance script sets reg_clk against the top's ``clk`` registers alone (-20.0 ps at SS, +14.7 ps at FF), not against the tiles; ``make check-clock-window`` on the final top will judge the window on extracted parasitics.

The route stage's figures are on global-route parasitics. The ECO stage (``ECO_MODE_gpm_array=swap``) then extracted the routed top (``flow/eco_extract.tcl``) and timed it with the tile's final views, one corner a session:

.. list-table::
   :header-rows: 1

   * - phase of ECO round 1 (extraction)
     - result
   * - hold at FF
     - -51.01 ps, ``ref_in_data[227]`` into ``g_tile[0].u_tile`` (the tile view's hold time 117.3 ps at the tile's clock pin, which the clock reaches at 382.4 ps, against the port budget's reference register at 417.9 ps); 133 electrical misses at FF; 6 cells slowed by threshold swaps, which left -51.01 ps
   * - hold at SS
     - -36.41 ps; 631 electrical misses at SS; no cell could be slowed
   * - setup at SS
     - -72.02 ps before and -55.58 ps after 188 threshold swaps; 764 electrical misses counted over the phases, not repaired (swap mode adds no cell)

``scripts/clock_window.tcl`` (the check behind ``make check-clock-window``) was run on the routed database with this extraction (``DATABASE`` and ``SPEF`` set to them, not the final database):

- SS: the tiles' registers at 927.9 ps, the top's ``clk`` registers at 803.6 ps (+124.3 ps), ``reg_clk`` registers 14.9 ps before those; means from 788.7 to 956.4 ps, 167.7 ps apart (at most 30). At the tree stage, on placement parasitics, the balance script had them at 840.9 and 830.7 ps.
- FF: tiles 544.5 ps, ``clk`` registers 446.7 ps (+97.9 ps), 120.8 ps apart; at the tree stage 478.4 and 456.8 ps.

So the extraction puts the tiles' clock 87 ps later at SS than the tree stage's estimate did, and the top's own registers 27 ps earlier. The trunk to the tiles' clock pins (17 ``clktrunk_centre`` nets) lies 1.54 mm on M6, 0.17 mm on M7 and 0.13 mm on M3 to M5, so the layer of the estimate is not the cause: on M6 as estimated, each long trunk stage is slower in the extraction (at FF, 78.8 ps for the repeater after ``clktrunk_centre`` and 92.6 ps for ``clktrunk_centre_0``). The port budgets and the tile pins' hold follow from that offset: the hold misses at the tiles' inputs and the setup misses are the size of it. The earlier routed top (``e1865bb``, M5 estimate) had its means 128.4 ps apart at SS and 93.9 ps at FF, the same fault. A probe script (not committed) read the trunk's arrivals at SS on the routed database twice, first with the tree stage's estimate (placement parasitics, clock wire as M6) and then with the extraction:

.. list-table::
   :header-rows: 1

   * - trunk net (driver to its farthest load)
     - estimate (ps)
     - extraction (ps)
   * - ``clktrunk_centre_net``
     - 185.2 to 208.7
     - 172.8 to 215.1
   * - ``clktrunk_centre_0_repeat_net``
     - 282.4 to 303.2
     - 295.9 to 344.1
   * - ``clktrunk_centre_0_net``
     - 381.8 to 405.3
     - 439.1 to 490.5
   * - ``clktrunk_centre_0_1_net``
     - 480.0 to 495.9
     - 585.6 to 609.0
   * - clock pins of tiles 0, 3 and 7
     - 555.9, 555.5, 554.4
     - 633.6, 670.4, 636.7

On each long trunk net the wire's own delay is about twice the estimate (42.4 against 23.5 ps on the first, 48.2 against 20.8 ps on the repeater's, 51.4 against 23.5 ps on the next), and the drivers slow under the larger load; the tiles' clock pins, within 1.5 ps of each other in the estimate, lie 36.8 ps apart in the extraction. The trunk nets carry no non-default rule, so they are routed at the minimum width and spacing of M6 through the broadcast band; coupling to the signal wires beside them is a likely cause, which was not measured apart. The fix that follows is a non-default rule of double width and spacing on the trunk nets, and a balance that reads the trunk on parasitics close to the extraction; neither has been run.

This build is therefore not taken to sign-off; the next step is the trunk's non-default rule and a balance of the top's registers against the tiles on parasitics nearer the extraction than the placement estimate, then to repair the remaining hold with buffers, which in this flow costs a whole detailed route of the top (about three hours).

After the ECO's one round, the final stage wrote the top's final database, GDS and views (699 s). ``signoff run signoff/gpm_array.toml -j 10 --record`` was started on them and stopped at the landing after 1,032 s, before drc, lvs, ir and routing had ended, so it recorded nothing. Its judged checks: lock, size, structure, design, crossings, equiv, bench, placement, coverage, rtl, gatesim, grid, parasitics, corners, power, mutants, constrained, exceptions and sdc pass; macros passes (its pending row, which predates the final views, was removed); slack reads output setup -55.6 ps at SS (``ref_out_data`` of tile 7, 72 of 626 endpoints) and hold -36.4 ps at SS, -42.9 ps at TT and -51.0 ps at FF (``ref_in_data`` and ``scan_in`` into tile 0, 571 of 28,343 endpoints at FF); electrical 631 pins over the slew limit at SS (worst 0.4109 ns), 134 at TT and 133 at FF; clocks 76.1 ps of clock slew at TT at 21 pins (at most 60).

Trunk on a spacing rule
-----------------------

``scripts/clock_trunk.tcl`` (a report, committed after the build above) times the clock trunk buffer by buffer, once on the tree stage's estimate (placement parasitics, clock wire as M6) and once on an extraction, and prints each trunk net's wire capacitance from both. On the routed top of ``577843c`` with its ECO round's extraction, at SS (the same arrivals as the probe's table above):

.. list-table::
   :header-rows: 1

   * - trunk net
     - wire capacitance, estimate (fF)
     - wire capacitance, extraction (fF)
   * - ``clktrunk_centre_net``
     - 48.14
     - 66.18
   * - ``clktrunk_centre_0_repeat_net``
     - 24.34
     - 36.32
   * - ``clktrunk_centre_0_net``
     - 48.14
     - 59.56
   * - ``clktrunk_centre_0_1_net``
     - 28.66
     - 39.26
   * - ``clktrunk_centre_1_net``
     - 48.09
     - 63.75
   * - ``clktrunk_source_net`` (on M7)
     - 24.82
     - 18.77

Read from the extraction's own net records (``*D_NET``, not committed), 50 to 70% of the long trunk nets' capacitance is coupling (35.7 of 59.6 fF on ``clktrunk_centre_0_net``, 27.6 of 36.3 fF on the repeater's net), and their resistance is 12.9 to 13.7 ohm/um against the estimate's 11.9. The trunk runs through the band beside the broadcast bus, whose wires fill the tracks next to it. The register trunk's net, which runs on M7 away from the bus, reads less than its estimate, and the mean of the top's ``clk`` registers lies 30.0 ps earlier on the extraction (886.9 against 856.9 ps). The tiles' clock pins come 75.4 to 120.3 ps later than estimated, tiles 2 and 3 the latest (through ``clktrunk_centre_0_1``, whose input is 85.4 ps late).

Two settings follow (commit ``3db6d1c``):

- The trunk's 19 nets (``clktrunk_source``, ``clktrunk_centre*`` and ``clktrunk_tap``) take a non-default rule of double spacing on M4 to M7 (``CLK_TRUNK_2S``, ``flow/gpm_array/clock.tcl``), which keeps the next track on either side free. Double width, planned first, is not legal: the kit's width table for M6 and M7 allows 0.032 um and then 0.16 um and up. The rule aims at the coupling; the resistance stays. The trunk's nets then have about the estimate's capacitance per micron if coupling falls by half, which the next extraction is to show.
- The top's registers aim 15 ps after the tiles on the estimate (``tile_lead_ps`` -15, was +15), since the extraction read the top's register tree 27 ps (SS) and 10 ps (FF) faster than the estimate. The old reason for +15, tile views from the tile's tree stage, lapsed with the tile's final views.

.. list-table::
   :header-rows: 1

   * - step (``make array THREADS=11`` from the tree stage, commit ``3db6d1c``)
     - result
   * - tree, register means at SS (placement parasitics)
     - tiles 840.3 ps, the top's ``clk`` registers 878.1 ps (+37.8, aimed at +15 less a delay step), ``reg_clk`` registers 858.5 ps, SRAMs 878.6 ps
   * - tree, register means at FF
     - tiles 478.1 ps, ``clk`` registers 480.8 ps, ``reg_clk`` registers 495.5 ps, SRAMs 476.1 ps
   * - tree's repairs
     - hold at FF 4,424 buffers (5,281 on ``577843c``); setup +4.56 ps and hold +19.18 ps at SS after them
   * - global route (route stage)
     - setup on its parasitics -71.6 ps at 487 endpoints (the worst a ``bc_data`` register of ``g_bcast_stage[0]``), +0.02 ps after ``repair_timing`` (198 cells resized, 191 of them threshold swaps, 6 buffers); the rule's nets routed without a message from the global router
   * - detailed route, eleven threads
     - 0 violations after 10 iterations (36,856, 8,294, 6,343, 579, 143, 105, 73, 6, 6, 0), 1 h 57 min, peak memory 32.05 GB; 2,397,915 um of wire, 1,012,451 vias; the route stage took 10,774 s (15,002 s on ``577843c``, 28 iterations)
   * - route stage's report (SS, global-route parasitics)
     - setup +0.33 ps; hold -9.03 ps, the input port ``err_last`` into ``u_err_ingest.head_last``

ECO round 1 on the extraction (``ECO_MODE_gpm_array=swap``):

.. list-table::
   :header-rows: 1

   * - phase
     - result (``577843c`` in brackets)
   * - hold at FF
     - -16.81 ps, -15.04 ps after 19 threshold swaps (-51.01 ps); 181 electrical misses at FF (133)
   * - hold at SS
     - -8.07 ps, no cell could be slowed (-36.41 ps); 706 electrical misses at SS (631)
   * - setup at SS
     - -122.12 ps before the swaps, -40.02 ps after the first pass (162 cells) and -4.88 ps after the second (2 more) (-72.02 and -55.58 ps); 887 electrical misses over SS and FF, not repaired (swap mode adds no cell)

``scripts/clock_window.tcl`` on the routed database with this extraction (``DATABASE`` and ``SPEF`` set):

- SS: register means from 822.6 ps (tile 7) to 850.6 ps (the top's ``clk`` registers), 28.0 ps apart (at most 30; 167.7 ps on ``577843c``); tiles 829.2 ps, ``reg_clk`` registers 24.1 ps before the ``clk`` registers; the tiles from 822.6 to 840.3 ps. It fails on the SRAMs: 10 of their clock pins lie later than the top's registers (849.8 to 882.3 ps against 850.6).
- FF: from 469.5 ps (``clk`` registers) to 490.4 ps (tile 2), 21.0 ps apart (120.8 ps); tiles 481.6 ps, ``reg_clk`` 11.9 ps after the ``clk`` registers. 6 SRAM clock pins lie later than the top's registers (463.2 to 479.0 ps against 469.5).

``scripts/clock_trunk.tcl`` on the same pair at SS: every tile's clock pin lies 0.5 to 17.8 ps earlier on the extraction than on the estimate (75.4 to 120.3 ps later on ``577843c``), and the trunk's long nets read 19.3 to 45.2 fF of wire capacitance against the estimate's 24.1 to 48.1 fF. The mean of the top's ``clk`` registers lies 31.6 ps earlier on the extraction, as on ``577843c`` (30.0 ps), which the aim of ``tile_lead_ps`` took in.

So the spacing rule brought the trunk onto its estimate, and the register means into the window at both corners. What remains on this build: setup -4.88 ps at SS after the swaps, hold -15.04 ps at FF and -8.07 ps at SS, 706 slew misses at SS (on long data and reset nets that the route stage's repair on global-route parasitics passed), and the SRAMs' clock pins, which the balance sets 20 ps ahead of the registers on the estimate (``sram_lead_ps``) and which the extraction puts up to 31.7 ps after them at SS. The hold misses and the slew misses need cells added, which the top's ECO in swap mode does not do (repair mode reroutes the whole top, about 2 h of detailed route at this build's pace).

After the ECO's one round, the final stage wrote the top's final database, GDS and views (746 s; its report: setup -4.88 ps, hold -16.47 ps). ``make check-clock-window`` on the final database gives the figures above (28.0 and 21.0 ps apart; fails on 10 SRAM clock pins at SS and 6 at FF). ``signoff run signoff/gpm_array.toml -j 12 --record`` on it:

- pass: lock, size, design, structure, equiv, crossings, placement, bench, coverage, grid, gatesim, rtl, power, macros, parasitics, corners, mutants, exceptions, constrained, sdc, ir, lvs; antenna, frozen and rebuilt not applicable
- slack: setup -4.9 ps at SS at 1 of 28,345 endpoints (``g_bcast_stage[0].u_bcast_stage.bc_data[160]`` to ``bc_data[160]`` of tile 3); hold -8.1 ps at SS (3 endpoints), -11.3 ps at TT (1) and -15.0 ps at FF (46, by 186 ps in all), the worst from ``u_err_buffer.g_pair[4].bist_copy`` to the scan input of ``u_err_buffer.g_sram[4].read_issued``; no port path misses (the build before: output setup -55.6 ps, hold -51.0 ps at FF at the tiles' inputs)
- electrical: 703 pins over the 0.32 ns slew limit at SS (worst 0.4421 ns, the scan input of ``g_bcast_stage[1].u_bcast_stage.bc_data[733]``), 175 at TT and 181 at FF
- clocks: clock slew 83.2 ps at TT at 20 of 8,101 pins (at most 60; ``u_best_select.g_node[4].same[0]`` the worst); the other 11 items pass
- drc: the deck passes on the 578 windows that it draws of the die's 2,886; the check fails only on its pending row, which predates this run and is now removed
- routing passes (the check notes that it holds nets with a non-default rule to the LEF's spacing, not to the rule's own, so the trunk's double spacing is not checked by it); levels fails only on its pending row, which predates this run and is now removed
- faults: an error on ``channels_wide``, whose command ``make check-channels`` fails on the clean top already (the 12.096 um end channels), so the planted fault cannot be shown; the other four pass. A pending row now states it.

The verdict is SIGNOFF FAIL gpm_array (24 passed; failed: drc, levels, faults; open: slack, clocks, electrical), 16 figures written to runs/signoff.csv (among them setup -0.004885 ns, hold -0.015039 ns, 194.42 mW, 2,397,920 um of wire). Of the failures, drc and levels fail only on stale pending rows, and faults on the channel miss. The run took about 55 minutes on 12 cores.

Patch round
-----------

The threshold-swap ECO adds no cell, so the hold misses, the slew misses and the clock slew of the top of ``3db6d1c`` stayed. The ECO stage of the top now ends with a patch round of its own (``flow/gpm_array/patch.tcl`` and ``patch_route.tcl``, ``eco_patch_gpm_array`` in the Makefile): an extraction of the swapped database, then four sessions, each at one corner, and a route. Before writing it, the misses were read on the final database with sign-off's SS parasitics (a scratch probe, not committed): the 703 slew misses lie on 210 nets, 128 of them driven straight by a register (``SDFHx1``, the broadcast stages' and ``u_best_select``'s records), 38 by long-wire buffers (``BUFx16f``) and a few by placement buffers with 41 to 96 loads (59 misses on one net); the clock slew lies on two leaf nets of ``u_best_select.g_level[0].u_stage_gate``, each with ten registers over 97 um and its buffer at one end (93.1 and 80.1 ps at SS on the ECO's extraction; sign-off read 83.2 ps at TT on the first).

.. list-table::
   :header-rows: 1

   * - phase (corner)
     - what it does
   * - clock (SS)
     - splits each clock leaf net whose register clock pins exceed ``patch_clock_slew`` (60 ps at SS): the registers of the half away from the leaf buffer move to a copy of that buffer at their centroid, driven from the same upstream net, so every register keeps its number of buffers from the root
   * - hold (FF), hold_slow (SS)
     - a ``BUFx2`` in front of each pin below 5 ps of hold, a round at a time, as the repair mode of ``flow/eco.tcl`` does
   * - electrical (SS)
     - ``repair_design`` with 20% margins, with the held ports released
   * - route
     - incremental global route of the touched nets (each marked by one pin connected anew inside the incremental window), then the detailed router

First try, from the swapped database of ``3db6d1c`` (``make array-eco THREADS=11``, scripts not committed in that form): the clock phase split the two leaf nets (hold at SS then read -20.59 ps, since the new nets count without wire); at FF the hold phase met -49.17 ps and put in 149 buffers over six rounds, after which hold read +5.01 ps at FF and +9.83 ps at SS, where the slow phase found nothing; the electrical phase counted 703 misses at SS, and ``repair_design`` put in 889 buffers on 1,023 nets and resized 10 cells (setup then -6.85 ps on this session's mixed parasitics); 1,801 nets were to be routed again. That version kept the wires of every other net. The global route ended in about a minute, but the detailed router walked the whole die in each iteration all the same: 27.5 minutes for the first (5,274 violations), 29 for the second (1,262), and in its third it stopped:

::

   [ERROR DRT-1231] Pin u_err_buffer.g_sram\[2\].read_register\[102\]$_DFF_P_/D does not have access point

The pin's net, the SRAM's read data, was touched by no phase, and no new or moved cell lies beside the register. The tile's first repair-mode ECO had stopped in the same way (``flow/eco_route.tcl``). The route of the patch round now destroys every wire after the incremental global route and routes the whole top in detail on the guides: the untouched nets keep the route stage's guides, and the time is that of a whole detailed route (1 h 57 min in the route stage), which the kept wires had not saved.
