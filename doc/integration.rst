Integration notes
=================

``gpm_array`` is a hard block of 1,105.164 x 257.31 um in ASAP7, designed for 943 ps in the SS corner. It contains eight instances of the hardened tile ``gpm_tile`` in one row along its north edge, twelve ``fakeram_256x128`` SRAMs, and its own power grid up to M9. The chip carries one instance. Its function, ports and registers are specified in :doc:`plan` and :doc:`interface`.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - ``gpm_array`` with its tiles, SRAMs and power grid, and ``gpm_tile`` on its own
   * - LEF
     - abstract of ``gpm_array``, with its signal pins, obstructions over the whole block, and supply pins on the M9 straps under the bump pads
   * - Liberty
     - one view per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - Verilog after scan insertion and any ECO
   * - SPEF
     - one set of parasitics, because ASAP7 has a single RC corner
   * - SDC
     - one file per mode, ``gpm_array_func.sdc`` and ``gpm_array_shift.sdc`` (``make handoff-sdc``), in plain SDC 2.1 with times in ps and capacitance in fF, clocks propagated. They are the block's own constraints as read on the final layout with its SPEF, and every port budget is an input or output delay counted from the clock pin of one register (``-reference_pin``), the one whose arrival lies nearest the mean at SS, TT and FF together. The first line names the source constraints, whose comments give the reason for each exception. ``make check-handoff-sdc`` reads each file with the netlist, SPEF and Liberty views in a plain timer and compares the slack at every corner, clock pair, port and endpoint with the source constraints.

The tile's views are needed only to open the block's own database. The block uses every routing layer up to M9, so no chip net can be routed over it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - pins
     - side
     - note
   * - ``ref_in_valid``, ``ref_in_data``
     - west
     - M4 and M6, at the height of the tile row
   * - ``ref_out_valid``, ``ref_out_data``
     - east
     - M4 and M6, at the same heights as the west pins
   * - ``err_``, ``res_``, ``s_axil_``
     - south
     - near the centre of the edge
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - south
     -
   * - ``test_mode``, ``scan_clk``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     -

The pass-through is placed for a reference cache to the west of the block and interpolators to the east.

Neighbours and port budgets
---------------------------

Every port is constrained by a budget for the delay outside the block, in both directions of each interface. A budget is counted from the mean clock arrival at the block's registers, and the chip's clock tree must line that arrival up with the clock at the neighbours' registers. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R``, and every output to see a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - clock
     - budget outside the block
   * - ``err_``
     - ``clk``
     - 377 ps
   * - ``res_``
     - ``clk``
     - 424 ps
   * - ``ref_in_``, ``ref_out_``
     - ``clk``
     - 472 ps
   * - ``s_axil_``
     - ``reg_clk``
     - 943 ps of the 1,886 ps period

The resets and the test pins are asynchronous or static and have no budget.

Clocks
------

``clk`` runs at 943 ps. ``reg_clk`` must be ``clk`` divided by 2, with its rising edges on every other rising edge of ``clk``. At the block's ports a ``reg_clk`` edge must arrive between 0 and 40 ps after the ``clk`` edge that it coincides with, at every corner. This is a requirement on the divider and its wiring, and the block's constraints time the paths between the two clocks, hold included, against exactly that window. ``scan_clk`` comes from a test pin at 100 MHz, asynchronous to both, and is selected for every tree by ``test_mode``, which must be static.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. They may be asserted and released in either order. Each must be held low for at least four cycles of its own clock (``clk`` for ``rst_n``, ``reg_clk`` for ``reg_rst_n``), with that clock running, because both edges are synchronized inside. The timing of each reset at the ports and what it does on its own are specified in :doc:`interface`, section Resets.

Pass-through
------------

``ref_out_`` repeats ``ref_in_`` exactly eight ``clk`` cycles later, in every cycle. The latency is fixed and does not depend on either reset, on BIST or on the search. The pipeline has no reset. Its content is not defined for the first eight cycles after power-up, and it is flushed by holding ``ref_in_valid`` low for eight cycles.

Power
-----

The grid expects bumps on a 50 um pitch across the whole block, alternating VDD and VSS in a checkerboard, each landing on a 16 x 16 um pad over the block's M9 straps. The pattern is centred on the block, in 22 columns and 5 rows, with the south-west site centred at (27.582, 28.655) um from the block's origin. VDD lies where column plus row is even, counting from 0 at the south-west site, and VSS where it is odd. The chip's bump map must place a bump of the right rail over every site of that pattern, since those are the pads at which the block's IR analysis feeds each rail.

The static IR limit is 3% on each rail at 1.25 times the peak-load power, which is 2.4% at the peak itself. Inside the block it is split as 0.6% within each tile and 1.8% from the bumps to the tile pins and the top's cells. The analysis takes the bumps as ideal sources, so the drop in the package and the bumps themselves lies outside this budget.

Test
----

Scan shift runs in mode ``shift``, with ``test_mode`` and ``scan_en`` high and ``scan_clk`` at 100 MHz. The eight chains run from ``scan_in[n]`` to ``scan_out[n]`` as listed in :doc:`interface`, section Scan chains. Every scan cell has only an inverting output, so a chain inverts the data at every stage. Only the modes ``func`` and ``shift`` are constrained.

BIST is started by writing 1 to ``CONTROL.bist_start`` through the register port, and its outcome is read from ``STATUS`` and ``BIST_RESULT`` (:doc:`interface`, section Memory BIST). The start waits until the CUs already loaded have been searched and their results taken, so ``res_ready`` must be high for the run to begin. The length of a run is given in the same section.

Estimates
---------

The kit's SRAM model has a typical Liberty view only (0.7 V, 25 C). Its timing is derated by 10% in both corners, and its power is counted as 3 mW per SRAM. Every figure that depends on SRAM timing or power, the block's peak power and IR drop included, is therefore an estimate.
