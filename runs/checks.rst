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
     - the top bench's sustained, candidates and mixed_sizes runs pass inside ``tb/result_latency_tb.sv``, which counts the cycles from a search's last refine read to its result on the ``res_`` port: 21 cycles, at most 32 (Interface, section Result), over 528 results whose port was free at that read (commit ``16f7c91``); results held back by ``res_ready`` are not counted. The planted fault ``result_latency_late`` (the result formed 16 cycles late) fails it at 37 cycles, in ``signoff run signoff/gpm_array.toml --only faults``

Not run: scan shift of the top (it needs the tile's final database), the floorplan targets of the top's placed database, flat timing, the clock-arrival window and IR per tile instance, whose scripts need routed databases of both levels.

Checks across the hierarchy
---------------------------

Four more checks read both levels and fail while any of their inputs is missing: flat timing in sta (``make check-flat-timing``, each mode at SS and at FF, the top's netlist with the eight tile netlists and their parasitics), IR drop of each tile instance at 1.25 times the peak power (``make check-ir-tiles``), the clock-arrival window of the tiles, the top's ``clk`` and ``reg_clk`` registers and the SRAMs (``make check-clock-window``), and BIST on the gate netlist (``make check-bist-gates``). ``make checks-hierarchy`` runs all four. Each has a planted fault under tests/faults, run once by hand and seen to fail with the message that the configuration names.

Only the BIST check has a database to pass on before the top is routed. On the synthesized top netlist and on the placed top netlist (scan flip-flops, clock gates and fill included) it passes: good SRAMs give STATUS 0x60, and a word of SRAM 5 with bit 77 stuck at 1 gives STATUS 0x20 and BIST_RESULT 0x055a0020, which names SRAM 5 and address 0x5A. The other three were exercised on placed and clock-tree databases of an older top only, to prove their mechanics, and their figures are not results. Two findings from those trial runs were acted on: the clock scripts named some nets after their buffers, which sta read as pins of the instance in a SPEF, so the tile's branch nets now carry a ``_net`` suffix; and OpenSTA drops the parasitics of nets that cross a tile pin when each level's SPEF is read with ``-path``, so the flat timing script joins each crossing net from both files into one network before timing.
