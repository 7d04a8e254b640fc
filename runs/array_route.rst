Top clock tree and routing
==========================

The top is built by ``BLOCK_VIEWS=build/lead/views make array-final ECO_MODE=report`` from the committed files, where ``build/lead/views`` holds views of the tile written by ``flow/interim_views.tcl`` from the tile's clock-tree database (one corner a session). The tile's final views came later the same day, so the top below is balanced against and timed with the interim views, while sign-off reads the final ones. The two abstracts have the same pins and differ only in their obstruction outlines (82.373 against 82.949 um high, of a die 83.430 um high). The SRAM's view is typical only, so every SRAM-related figure here is an estimate. Timing is at SS for setup and FF for hold unless named, with the specification's uncertainty and 5% derates.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - tree 1 (previous landing's tree script)
     - 
     - the trunk and balance buffers, marked do-not-touch, had no supply connection (``global_connect`` passes over such cells); ``reg_clk`` registers 319 ps late at SS against ``clk`` registers after the six steps the script allowed; setup -15.7 ps and hold at SS -25.4 ps, on ``clk`` to ``reg_clk`` paths
   * - tree 2
     - ``connect_supplies`` lifts do-not-touch around ``global_connect`` (1,396 cells); the ``reg_clk`` copy may climb 40 steps, and three BUFx12 repeaters carry it over 302 um to its roots, where a small delay cell had driven that wire (151 ps, and 296 ps in the root behind it)
     - ``reg_clk`` registers +4.0 ps at SS and +21.5 ps at FF against ``clk`` registers; after repairs setup +0.33 ps, hold +13.0 ps at SS and +9.5 ps at FF on placement parasitics, 5,987 hold buffers for 2,302 endpoints

Arrivals after tree 2, in ps (mean, and for the top's registers and SRAMs also the earliest and latest), from ``flow/gpm_array/balance.tcl``; the tiles count at their clock pins plus the insertion delay that the interim views give:

.. list-table::
   :header-rows: 1

   * - corner
     - tile registers
     - top ``clk`` registers
     - ``reg_clk`` registers
     - SRAMs
   * - SS
     - 886.8
     - 880.0 (848.0 to 914.8)
     - 883.6 (866.7 to 888.4)
     - 883.8 (867.5 to 897.2)
   * - FF
     - 522.4
     - 491.7 (475.3 to 534.7)
     - 513.0 (505.3 to 514.9)
     - 488.6 (474.8 to 503.7)

Routing
-------

.. list-table::
   :header-rows: 1

   * - global route
     - worst setup at SS before repair
     - after repair at global route
   * - stock layer assignment
     - -428.2 ps (TNS -207.2 ns)
     - -84.5 ps, 1,190 endpoints, all at the far tiles' ``bc_data`` pins
   * - ``-resistance_aware``
     - -87.1 ps (TNS -13.7 ns)
     - -1.2 ps, 15 endpoints

The worst path of the first row ran from a broadcast launch register to tile 7's ``bc_data`` pins through ten buffers, 1,030 ps of data path. Layer assignment that weighs resistance, which is meant to put long nets on layers of lower resistance, cut that by 341 ps; the layers that each net got were not inspected. The route stage now takes it for the top (``route_global_options``). The detailed router then converged to 0 violations (25,942, 4,526 and down to 0) in 8,789 s on six threads.

ECO and final
-------------

On the flow's extraction the routed top reads hold -39.9 ps at FF and -52.7 ps at SS, and setup +41.9 ps at SS. The ECO stage was run with ``ECO_MODE=report``: it timed the database and passed it on unrepaired, because a repair routes the whole block again (about 2.5 hours here) and would not have finished in the time at hand. The first final run stopped in the GDS merge, since the stream script takes the allowance for the SRAM's empty layout from the environment only; ``flow/final.tcl`` now sets it there.

Sign-off
--------

``signoff run signoff/gpm_array.toml -j 8 --record`` was started on the final top with the tile's final views. At the time of this landing it had judged every check but routing and drc; its results so far, each in signoff/pending:

* rtl, structure, crossings, equiv, power, ir and one item of gatesim could not run: yosys stops on the final netlist because the balance script gives a delay buffer and its net the same name (``clkdelay_1``). The trunk's buffers and nets share names too, and 303 nets, the trunk's first, have no parasitics at any corner. The tile's clock script already adds a ``_net`` suffix for the same reason; the top's scripts need it, and with it the top's tree and route again.
* macros: the tile LEF that the top was built with differs from the final one in 12 obstructions.
* slack: setup at SS -408.8 ps (4,226 of 25,202 endpoints, the broadcast into the tiles) and at TT -40.4 ps; hold at SS -115.2 ps (174 endpoints, tile outputs into ``best_select``). The top was balanced and repaired against the interim tile views, whose latency and port timing differ from the final views, and its ECO was not run.
* electrical: 545 pins over the slew limit at SS, worst 1.607 ns at the test enable of a cloned clock gate; clocks: 23 register clock pins at 77.5 ps of slew at TT (at most 60).
* lvs: 9 database shapes on M2 missing from the GDS; the other six items pass.
* passed: lock, size, design, placement, bench, coverage, grid, corners, mutants, exceptions, constrained, sdc.

Not run on the final top: the project's hierarchy checks (flat timing, IR per tile instance, clock window, BIST on the final netlist) and scan shift.

.. image:: gpm_array_final.png

The final top, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py`` from ``build/gpm_array/final/final.odb`` (the rule ``make runs/gpm_array_final.png`` would first rebuild the top against the final tile views): the eight tiles in a row along the north, the twelve SRAMs below the middle, cells coloured by unit as in ``gpm_array_final.legend``.
