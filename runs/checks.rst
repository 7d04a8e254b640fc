Project checks
==============

The project's own checks cover what the sign-off command does not measure. Each was seen to fail once on the bad input kept under tests/faults. The results below were taken on the databases of tile placement run 5 and top placement run 3.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - floorplan and scan targets, tile
     - ``make check-targets-tile``
     - 18 passed, 0 failed, 1 not checked (routed wires, since nothing is routed): outline 1.505 to 1, starting utilization 52.0%, 513 pass-through bits aligned west to east on M4 and M6, 838 south pins on M3 and M5, 7,055 scan flip-flops in four chains of 1,763 to 1,764
   * - four-state reset simulation
     - ``make check-xcheck-tile``, ``make check-xcheck-array``
     - both pass on the RTL as elaborated by yosys: no control output is unknown after the resets (scan outputs, data outputs and the cycles inside the reset are not checked)
   * - scan shift, tile
     - ``make check-scan-tile``
     - every chain shifts its pattern through (capture, SRAM contents and timing are not checked)
   * - SLVT share
     - ``make check-slvt-tile``, ``make check-slvt-array``
     - 0.0% at both levels (13 SLVT cells at the top)
   * - channel widths
     - ``make check-channels``
     - channels along the tile row of 10.368 to 11.394 um, at most 12 (top run 3, whose tile abstract is 1.2 um wider than the tile)
   * - tile bench and survivor latency
     - ``make check-tile-bench``
     - six runs pass; coarse end to survivors ready 32 cycles, at most 40
   * - result latency of the top
     - ``make check-result-latency``
     - the top bench's sustained, candidates and mixed_sizes runs pass inside ``tb/result_latency_tb.sv``, which counts the cycles from a search's last refine read to its result on the ``res_`` port: 21 cycles, at most 32 (Interface, section Result), over 528 results whose port was free at that read (commit ``16f7c91``; the same figures with the wrapper that watches only the macro pins and tile ports, ``make check-result-latency`` on the commit that brought it); results held back by ``res_ready`` are not counted. The wrapper finds the last refine read at the twelve SRAMs' pins and the tiles' ``sv_coarse_done`` ports, not inside the search controller: a search reads one buffer's six macros at one address a cycle, its coarse words until every tile has reported, and then the same words again in the same order, the last of which ends it. Any read outside that sequence fails the run. With ``RESULT_LATENCY_LIMIT=20`` the check fails on the design as it is (21 cycles, above 20). It assumes that SRAMs 0 to 5 form buffer 0 and that the refine pass reads every coarse word again in order, and it cannot wrap a BIST run, whose reads reach all twelve macros. The planted fault ``result_latency_late`` (the result formed 16 cycles late) fails it at 37 cycles, in ``signoff run signoff/gpm_array.toml --only faults``

Not run: scan shift of the top (it needs the tile's final database), the floorplan targets of the top's placed database, flat timing, the clock-arrival window and IR per tile instance, whose scripts need routed databases of both levels.

Checks across the hierarchy
---------------------------

Four more checks read both levels and fail while any of their inputs is missing: flat timing in sta (``make check-flat-timing``, each mode at SS and at FF, the top's netlist with the eight tile netlists and their parasitics), IR drop of each tile instance at 1.25 times the peak power (``make check-ir-tiles``), the clock-arrival window of the tiles, the top's ``clk`` and ``reg_clk`` registers and the SRAMs (``make check-clock-window``), and BIST on the gate netlist (``make check-bist-gates``). ``make checks-hierarchy`` runs all four. Each has a planted fault under tests/faults, run once by hand and seen to fail with the message that the configuration names.

Only the BIST check has a database to pass on before the top is routed. On the synthesized top netlist and on the placed top netlist (scan flip-flops, clock gates and fill included) it passes: good SRAMs give STATUS 0x60, and a word of SRAM 5 with bit 77 stuck at 1 gives STATUS 0x20 and BIST_RESULT 0x055a0020, which names SRAM 5 and address 0x5A. The other three were exercised on placed and clock-tree databases of an older top only, to prove their mechanics, and their figures are not results. Two findings from those trial runs were acted on: the clock scripts named some nets after their buffers, which sta read as pins of the instance in a SPEF, so the tile's branch nets now carry a ``_net`` suffix; and OpenSTA drops the parasitics of nets that cross a tile pin when each level's SPEF is read with ``-path``, so the flat timing script joins each crossing net from both files into one network before timing.

On the final top of commit 577843c
----------------------------------

The top built on the tile's final views at commit ``577843c`` (``runs/array_route.rst``, section Top on the final tile views) has a final database, netlist and extraction, though it misses timing. The checks across the hierarchy were run on it with the tile's final database, each by hand with its defaults:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-bist-gates``
     - first failed: ``no model of ICGx1_ASAP7_75t_SL``, the SLVT clock gate that the top's tree stage puts in. With models of that flavour and the LVT one added to ``tb/cell_models.v`` (commit ``5b10ba2``) it passes: good SRAMs give STATUS 0x60, and SRAM 5 word 90 bit 77 stuck at 1 gives STATUS 0x20 and BIST_RESULT 0x055a0020
   * - ``scripts/ir_tiles.tcl`` (as ``make check-ir-tiles``), with the top's instance power from the sign-off run of the same database
     - passes: top 194.8 mW at the peak; worst tile instance 1.888% of the supply (VSS of tile 6: 1.380% at the top plus 0.508% in the tile), at most 3.00%; the best 0.869% (VDD of tile 3)
   * - ``scripts/flat_timing.tcl``, mode func, SS
     - fails: setup WNS -98.7 ps (TNS -827.9 ps), hold WNS -3.1 ps (TNS -5.8 ps). The worst path of each boundary class passes at SS (setup: port to tile +52.8, top to tile +30.0, tile to tile +235.9, tile to top +19.3, tile to port +69.4 ps; hold: port to tile +47.3, top to tile +58.5, tile to tile +132.3, tile to top +116.9, tile to port +206.3 ps), so the misses lie in paths that the script does not list by class; the worst path was not printed. Hold inside each tile reads the same flat as alone (26.2 ps). 4,856 drivers without load have no parasitics, none with loads
   * - ``scripts/flat_timing.tcl``, mode func, FF
     - fails: setup WNS +134.2 ps, hold WNS -14.3 ps (TNS -509.1 ps); one boundary class misses, top to tile at -10.3 ps (``g_bcast_stage[1].u_bcast_stage.bc_valid`` to ``beat_valid`` of tile 3); port to tile +11.0, tile to tile +41.0, tile to top +76.7, tile to port +97.2 ps
   * - flat timing in mode shift, and the clock window on the final database
     - not run on this database; the clock window was run on its routed database with the ECO's extraction (runs/array_route.rst)

The flat script times the top against the constraints' own port delays, while sign-off times the ports against its port budgets and the tile against its Liberty view, so their port figures differ (``scan_in[3]`` into tile 0: +47.3 ps of hold flat at the tile's register, -36.4 ps at the tile's pin in sign-off). This top is superseded by the build of commit ``3db6d1c``.

On the final top of commit 3db6d1c
----------------------------------

``scripts/flat_timing.tcl`` in mode func, at SS and at FF, each with its own ``OUT`` folder, on the final top of ``3db6d1c`` and the tile's final database (11,296 nets joined across tile pins; 4,856 drivers without load have no parasitics, none with loads):

.. list-table::
   :header-rows: 1

   * - corner
     - result
   * - SS
     - fails: setup WNS -41.4 ps (TNS -522.8 ps), hold WNS -8.1 ps (TNS -15.9 ps). One boundary class misses, setup top to tile: ``g_bcast_stage[0].u_bcast_stage.bc_data[160]`` into ``u_bcast_in.beat_data[160]`` of tile 3, the path that sign-off, timing the tile by its Liberty view, reads at -4.9 ps at the tile's pin. Setup port to tile +61.9, tile to tile +239.0, tile to top +77.2, tile to port +69.2 ps; hold port to tile +29.6, top to tile +189.6, tile to tile +165.3, tile to top +9.6, tile to port +191.2 ps. Hold inside a tile reads the same flat as alone
   * - FF
     - fails: setup WNS +194.0 ps, hold WNS -15.0 ps (TNS -186.6 ps); one boundary class misses, hold port to tile -0.3 ps (``ref_in_data[117]`` into tile 0's ``u_ref_pipe.ref_out_data[117]``); top to tile +73.1, tile to tile +67.9, tile to top +11.6, tile to port +87.7 ps

In mode shift, on the same databases (each corner with its own ``OUT`` folder):

.. list-table::
   :header-rows: 1

   * - corner
     - result
   * - SS
     - fails: setup WNS +901.0 ps, hold WNS -8.1 ps (TNS -8.1 ps); hold inside a tile reads 7.7 to 7.8 ps worse flat than alone
   * - FF
     - fails: setup WNS +923.6 ps, hold WNS -15.0 ps (TNS -1,597.3 ps), one boundary class with negative slack; hold inside a tile reads the same flat as alone

Cause of the gap on ``bc_data[160]``. The flat setup figure of that path is 36.5 ps worse than sign-off's on the tile's view. The flat path (a ``report_checks`` through the tile pin, SS) reaches the pin with 119 ps of slew, after a stage register (``SDFHx1``, 378 ps of slew on its 24 fF output) and two long-wire buffers; inside the tile the first cell, a hold buffer, takes 97.5 ps from the driver before the pin to its output. The tile's Liberty views come from OpenSTA's ``write_timing_model``, and their setup and hold values are scalars, not tables by input slew: they hold the slew of the constraints' driving cell (``BUFx2``) at each data input, whatever slew the top brings. Written again by hand from the final tile at SS (scratch sessions, not committed), the setup value of ``bc_data[160]`` (falling) reads -166.4 ps with the driving cell, as in the committed view; without the driving cell it reads -176.5 ps at 0 ps of input slew and -142.8 ps at 119 ps. So about 24 ps of the gap is the view's input slew; the rest was not taken apart. Over all 768 ``bc_data`` inputs, the same scratch views put the setup values 20.7 ps (at most 26.0 ps) above the committed view's at 119 ps of input slew and 26.3 ps (at most 32.2 ps) above at 150 ps, and the hold values 8.5 ps (at most 27.0 ps) above at 0 ps of slew, so the committed view is optimistic for hold as well where the top drives a tile input faster than the driving cell does. The views are optimistic for setup at any tile input that the top drives slowly, and pessimistic for hold there. A view written from the slow end of the slews that the top brings (for setup) and the fast end (for hold) would need the tile's final stage and then the whole top again, and was not run; flat timing is the check that covers it meanwhile.

Trunk spacing
-------------

The top's clock trunk nets carry a non-default rule of double spacing on the clock layers (``trunk_ndr``, from commit ``3db6d1c``). Sign-off's routing check holds every net to the LEF's spacing only, so ``make check-trunk-spacing`` (``scripts/trunk_spacing.py``, KLayout's DEF reader) measures the routed trunk on the final DEF: for each layer on which a net with the rule has wire, the smallest projected distance from its wires and vias to another net's wire, via or die pin or to a strap, against the rule's spacing from the DEF's NONDEFAULTRULES section. Pins and obstructions inside cells and macros are not read, since a trunk wire that ends on a buffer's or a tile's pin cannot keep the rule's spacing from that master's other pins. Corner-to-corner distances are not measured, and neither are layers on which the rule sets no spacing.

On the two cases under tests/cases (``TILE_LEF=`` empty), the passing case reads 0.072 um on M4 and M5 against 0.048 um and passes; in the failing one a data wire on the next M4 track lies 0.024 um from the trunk, the LEF's spacing and half the rule's, and the check fails with ``1 place closer than the rule on M4``. On the final tile's DEF, which has no net with the rule, it fails as it must (4.5 s, 78 MB). With the tile tree's own rules (``RULE='CTS_NDR_*'``, 141 nets) it measured M3 to M6 within the rule and failed on M1 and M2 where the clock nets reach cell pins beside the rails, which shows the measurement on full-size routing; that rule is not the trunk's and is not a target.

On the final top of commit ``c9d524f`` (section Route on the new tile views in runs/array_route.rst) the check first stopped with ``no wire of net clktrunk_tap_net``: that trunk net carries the rule but only its driver, the tap buffer ``clktrunk_tap``, since the register tree's root buffer hangs on the trunk's centre net in the final database. A net with the rule and a single pin is now listed as not measured. The check then passes: 18 nets with the rule, worst 0.050 um on M4 and M5 against 0.048 um, 0.066 um on M6 and 0.074 um on M7 against 0.064 um, none closer (20 s). KLayout warns that the tile's macro is not found in the LEFs and makes a dummy of it; no shape inside a macro is read in any case.

On the final top of commit c9d524f
----------------------------------

``scripts/flat_timing.tcl`` in mode func, each corner with its own ``OUT`` folder, on the final top of ``c9d524f`` (routed without the route stage's slew repair, swap-only ECO; runs/array_route.rst, section Route on the new tile views) and the tile's final database (11,297 nets joined across tile pins; 4,847 drivers without load have no parasitics, none with loads):

.. list-table::
   :header-rows: 1

   * - corner
     - result
   * - SS
     - fails: setup WNS -23.8 ps (TNS -192.6 ps), hold WNS -4.7 ps (TNS -6.4 ps). One boundary class misses, setup top to tile: ``g_bcast_stage[0].u_bcast_stage.bc_data[285]`` into tile 3's ``beat_data[285]``. Setup port to tile +75.2, tile to tile +266.1, tile to top +100.6, tile to port +72.8 ps; hold port to tile +45.2, top to tile +159.9, tile to tile +165.8, tile to top +38.0, tile to port +187.1 ps. Hold inside a tile reads the same flat as alone (26.2 ps)
   * - FF
     - fails: setup WNS +175.7 ps, hold WNS -9.0 ps (TNS -102.9 ps), inside the top; every boundary class passes (hold port to tile +2.9, tile to tile +69.3, tile to top +35.6, tile to port +86.2 ps). Hold inside a tile reads up to 2.6 ps worse flat than alone

Sign-off, timing the tile by its view, reads setup -42.7 ps on that top; the flat figure is 18.9 ps better. The view takes each data input's setup value at 150 ps of input slew, and sign-off's worst path reaches tile 0's ``bc_data[661]`` at 21.6 ps (final stage report), so the view is pessimistic there; the two figures come from different paths, and the gap was not taken apart path by path. Mode shift was not run on this top.

``make check-bist-gates`` on the final netlist of the same top passes: good SRAMs give STATUS 0x60 after 2,658 cycles, and SRAM 5 word 90 bit 77 stuck at 1 gives STATUS 0x20 and BIST_RESULT 0x055a0020.

On the patch round's first final top
------------------------------------

The final database of the patch round's first complete route (runs/array_route.rst, section Patch round on the route of ea494bc) has 3,486 nets without wire, those of the round's new cells, so no timing, clock or IR check was run on it. Two checks that read no parasitics were: ``make check-slvt-array ARRAY_CHECK_DB=build/gpm_array/final/final.odb`` passes with 5.1% (3,278 SLVT of 64,582 standard cells; 3.8% on the top of ``c9d524f`` before the round), and ``make check-trunk-spacing`` passes on the trunk as the round's detailed route made it again, with the same worst figures as on the top of ``c9d524f`` (18 nets, 0.050 um against 0.048 um on M4 and M5, 0.066 and 0.074 um against 0.064 um on M6 and M7).

The patch route's own check, that every net of two or more pins has wire after the detailed route (``flow/gpm_array/patch_route.tcl``, commit ``a0ac229``), reads 3,486 nets without wire on that database, ``clkshift1_reg_0_net`` first.

On the patch round's top routed whole
-------------------------------------

On the final top of the patch round routed whole (runs/array_route.rst, section Patch round routed whole), beside its sign-off run:

- ``make check-clock-window`` fails. At SS the tiles' registers lie 7.3 ps before the top's ``clk`` registers (830.4 ps) and the 44 ``reg_clk`` registers 26.5 ps after them: means 38.8 ps apart (at most 30); 4 SRAM clock pins lie after the top's registers. At FF the tiles lie 20.9 ps after and ``reg_clk`` 39.3 ps after (39.3 ps apart); 2 SRAM clock pins lie after. Before the round (``c9d524f``) the means lay 70.4 ps apart at SS and 42.5 ps at FF.
- ``make check-flat-timing`` fails. Mode func: at SS setup WNS -60.3 ps (TNS -1,487.1 ps; top to tile, ``g_bcast_stage[0]`` ``bc_data[255]`` into tile 3) and hold WNS -5.3 ps; at FF setup +209.7 ps and hold WNS -46.1 ps (TNS -450.3 ps, a path inside the top, as in sign-off). Mode shift: SS passes, FF reads hold -11.9 ps. In mode func every kind of path across a tile's boundary meets hold at both corners (worst 21.8 ps at FF, port to tile), and setup at SS fails only from the top to the tiles.
- ``make check-ir-tiles`` passes: worst 1.887% of the supply (VSS at tile 6: 1.379% at the top, 0.508% inside the tile), at most 3.00%.
- ``make check-trunk-spacing`` passes: 18 nets with the rule, worst 0.050 um on M4 against 0.048 um, none closer.
- ``make check-bist-gates`` passes: STATUS 0x60 on good SRAMs; 0x20 and BIST_RESULT 0x055a0020 for SRAM 5 word 90 bit 77 stuck at 1.
- ``make check-scan-array ARRAY_SCAN_DB=build/gpm_array/final/final.odb`` passes: every chain shifts its pattern through.
- ``make check-slvt-array ARRAY_CHECK_DB=build/gpm_array/final/final.odb`` passes: 5.1% (3,278 SLVT of 64,582 standard cells).

On the final top of the tile's final views
------------------------------------------

On the final top of the scripts of commit ``e63af67`` on the tile of ``5cbabf7`` (runs/array_route.rst, section Top on the final tile views, routed), beside and after its sign-off run, each with ``eco_patch_gpm_array=`` on make's command line as in the build:

- ``make check-clock-window`` fails. At SS the register means lie from 806.4 ps (tile 6) to 841.0 ps (the top's ``clk`` registers), 34.6 ps apart (at most 30): the tiles' registers 22.5 ps and the 44 ``reg_clk`` registers 24.8 ps before the ``clk`` registers; 8 SRAM clock pins lie after the top's registers. At FF the means lie 17.0 ps apart, within the window, and 3 SRAM clock pins lie after the top's registers.
- ``make check-flat-timing`` fails. Mode func: at SS setup WNS -8.8 ps (TNS -21.7 ps; top to tile, ``g_bcast_stage[0]`` ``bc_data[256]`` into tile 3) and hold -2.0 ps; at FF setup +209.7 ps and hold -11.5 ps (TNS -816.9 ps, inside the top, as in sign-off), with -5.5 ps from the port ``ref_in_data[290]`` into tile 0. Mode shift: hold -2.3 ps at SS and -17.4 ps at FF (TNS -4,924.7 ps), the worst from ``ref_in_data`` into tile 0. Hold inside each tile reads the same flat as alone. Sign-off reads setup -26.0 ps on the tile's view at 150 ps of input slew, and no miss at the ``ref_in_data`` pins, which it times against its port budgets.
- ``make check-ir-tiles`` passes at 1.25 times the power of the refine window: worst 1.936% of the supply (VDD at tile 5: 1.382% at the top, 0.553% inside the tile), at most 3.00%.
- ``make check-trunk-spacing`` passes: 18 nets with the rule, worst 0.050 um on M4 against 0.048 um, none closer. It first stopped on reading the top's setup, which now reads the platform's global-route script; it now sources the platform's settings first.
- ``make check-bist-gates`` passes: STATUS 0x60 on good SRAMs; 0x20 and BIST_RESULT 0x055a0020 for SRAM 5 word 90 bit 77 stuck at 1.
- ``make check-scan-array ARRAY_CHECK_DB=build/gpm_array/final/final.odb`` passes: 8 chains, 28,240 shift cycles, every chain shifts its pattern through.
- ``make check-slvt-array ARRAY_CHECK_DB=build/gpm_array/final/final.odb`` passes: 3.5% (2,221 SLVT of 63,529 standard cells).

Peak-power window
-----------------

The sustained run of the top bench sets the peak-power window on the refine pass. The SRAM model records its reads, the bench finds the sixth search's refine pass among them (the second unbroken run of reads of that search, 256 words, the coarse pass's words of the same buffer again), and shifts it by the four register stages from the SRAM read to the tiles' ``bcast_in`` registers. The window runs from the falling edge before the first refine beat to the falling edge in the last beat's cycle: 4,709.342 to 4,950.750 ns in the RTL run, 256 cycles. The run fails when the window leaves those beats. With ``+window_from_result``, which places the window the former way (ending 32 cycles before the sixth result), it fails:

.. code-block:: text

   ERROR at 6431.782 ns, cycle 6821: sustained: power window 4693.783 to 4935.191 ns leaves the refine beats at the tiles, 4709.814 to 4951.222 ns
   BENCH FAIL

The former window therefore began 16.5 cycles before the first refine beat reached a tile. Sign-off counted neither window: the configurations set no ``[power]`` window, so both levels' power was the average over the whole sustained run. Both now name ``refine_start_ns`` and ``refine_end_ns``. ``signoff run`` of each level with ``--only lock,design,bench,coverage,mutants`` passes on the RTL: 12 bench runs, lines 100% at both levels, branches 99.6% (top) and 100% (tile), mutants 30 of 30 at both, 18 of 20 (top) and 20 of 20 (tile) in control.

On the final layouts, sign-off counts the tile at 13.96 mW over this window (4,709.34 to 4,950.75 ns) and the top with its eight tiles at 237.67 mW (an estimate: the SRAMs count at the specification's 3 mW each), and ``make check-ir-tiles`` takes 1.25 times the top's figure: worst 1.936% of the supply in a tile instance (section On the final top of the tile's final views).

The bench may not look inside the design, so the four stages are a constant there. ``make check-result-latency`` guards it: its bench looks inside each tile and requires every refine read at the SRAM pins to stand as a refine beat of the same word in all eight tiles' ``bcast_in`` registers exactly four edges later, and no refine beat at any other time. It matches 2,048, 20,104 and 5,764 refine reads in the runs sustained, candidates and mixed_sizes, with the result latency unchanged at 21 cycles. Built with the depth set to 3 (``-GBROADCAST_STAGES=3``) every run fails, the first message being ``no refine beat in the bcast_in registers of tiles 11111111, 3 edges after the refine read of word 0``; with 5 it fails as well.

Hand-off SDC
------------

``make handoff-sdc`` writes each level's constraints for modes ``func`` and ``shift`` beside its final views, and ``make check-handoff-sdc`` reads each file with the level's netlist, SPEF and Liberty views in a plain ``sta`` that never sources the sign-off command's SDC procedures, and compares it with the source constraints read the sign-off way: worst slack and TNS per corner, clocks, endpoint counts, worst slack per clock pair and the slack at every port and endpoint, within 0.01 ps. Before the final tile existed, both were run by hand on the routed tile extracted as the final stage does (both modes equal, 34,237 figures; func setup -55.12, +73.45 and +125.02 ps at SS, TT and FF on that unrepaired database) and on a top placed in a scratch folder on the tile's interim views (both modes equal, 60,980 and 60,959 figures). The check fails on the tile's func file with one port's budget raised by 10 ps (``tests/cases/handoff_sdc_budget.sed``: ``differs: port_max bc_data[5] 35.17 against 25.17``) and on the shift file with a ``source`` line added (``tests/cases/handoff_sdc_source.sed``: ``line 4 is not an SDC command``).

On the final tile of this build (runs/tile_route.rst, section ECO hold phases at their own margins), ``make build/gpm_tile/final/gpm_tile_func.sdc build/gpm_tile/final/gpm_tile_shift.sdc`` wrote both files and ``make check-handoff-sdc HANDOFF_SDC_LEVELS=gpm_tile`` passed: 34,237 figures equal in each mode (func: setup +4.56, +84.45 and +123.23 ps and hold +15.54, +8.14 and -1.18 ps at SS, TT and FF in the three-corner session, 15,243 endpoints). On the final top of the scripts of commit ``e63af67`` (section On the final top of the tile's final views), ``make handoff-sdc eco_patch_gpm_array=`` wrote ``gpm_array_func.sdc`` and ``gpm_array_shift.sdc`` (152 s), and ``make check-handoff-sdc HANDOFF_SDC_LEVELS=gpm_array eco_patch_gpm_array=`` passed: 62,312 figures equal in mode func and 62,291 in mode shift.

Each file names one reference register for every corner, the one nearest the mean arrival at SS, TT and FF together, while sign-off picks the register afresh in each one-corner session. On the routed tile the two differ by up to 0.64 ps at SS and FF and 1.25 ps at TT, so the check compares three-corner sessions on both sides. In mode ``shift`` OpenSTA leaves the registers behind clock gates untimed (8,930 tile endpoints), as noted in the flow's check script; another timer will time them.
