GPM search array
================

The GPM search array chooses the geometric partition of a coding unit (CU) for the inter stage of a 4K60 VVC encoder. Motion compensation streams the per-sample errors of up to six merge candidates into the array. The array holds them in SRAM, evaluates all 64 partition modes with every ordered pair of candidates, and returns the best mode, pair and cost to mode decision. It is built in ASAP7 at 1.06 GHz as a top level, ``gpm_array``, with twelve SRAMs and eight copies of a hardened tile, ``gpm_tile``.

Ports, registers and the rules of each transfer are in :doc:`interface`.

Function
--------

Geometry
~~~~~~~~

A CU of W x H samples (W and H each 8, 16, 32 or 64) is divided into 4x4 subblocks. Sample (x, y) lies in subblock (x / 4, y / 4). The line of partition mode m follows the weighted sample prediction process for the geometric partitioning mode in ITU-T H.266 (section 8.5.7.2), whose tables are retyped here. The angle index and distance index of each ``merge_gpm_partition_idx`` m are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - m
     - (angleIdx, distanceIdx)
   * - 0 to 9
     - (0,1) (0,3) (2,0) (2,1) (2,2) (2,3) (3,0) (3,1) (3,2) (3,3)
   * - 10 to 19
     - (4,0) (4,1) (4,2) (4,3) (5,0) (5,1) (5,2) (5,3) (8,1) (8,3)
   * - 20 to 29
     - (11,0) (11,1) (11,2) (11,3) (12,0) (12,1) (12,2) (12,3) (13,0) (13,1)
   * - 30 to 39
     - (13,2) (13,3) (14,0) (14,1) (14,2) (14,3) (16,1) (16,3) (18,1) (18,2)
   * - 40 to 49
     - (18,3) (19,1) (19,2) (19,3) (20,1) (20,2) (20,3) (21,1) (21,2) (21,3)
   * - 50 to 63
     - (24,1) (24,3) (27,1) (27,2) (27,3) (28,1) (28,2) (28,3) (29,1) (29,2) (29,3) (30,1) (30,2) (30,3)

disLut, indexed by angle 0 to 31, is 8 8 8 8 4 4 2 1 0 -1 -2 -4 -4 -8 -8 -8 -8 -8 -8 -8 -4 -4 -2 -1 0 1 2 4 4 8 8 8.

For mode m of a W x H CU, with a = angleIdx and d = distanceIdx:

- dx = disLut[a] and dy = disLut[(a + 8) mod 32]
- partFlip = 0 when 13 <= a <= 27, else 1
- shiftHor = 0 when a mod 16 = 8, or when a mod 16 is not 0 and H >= W; else 1
- with shiftHor = 0: offsetX = -W / 2 and offsetY = -H / 2 + s (d H / 8); with shiftHor = 1: offsetX = -W / 2 + s (d W / 8) and offsetY = -H / 2, where s is +1 for a < 16 and -1 otherwise, and d H / 8 and d W / 8 are rounded down
- weightIdx(x, y) = (2 (x + offsetX) + 1) dx + (2 (y + offsetY) + 1) dy

Sample (x, y) lies on side A of the line when weightIdx is above 0 with partFlip = 1, or below 0 with partFlip = 0. Every other sample, those on the line included, lies on side B. Every sample that the standard weights by more than one half lies on side A, and every sample weighted below one half on side B.

Coarse cost
~~~~~~~~~~~

For each subblock, n is the number of its 16 samples on side A and wA = (n + 1) / 2, rounded down, is its area on side A in eighths (0 to 8), with wB = 8 - wA. S_c is the sum of the 16 errors of candidate c in the subblock. The coarse cost of mode m with candidate a on side A and b on side B (a and b different and both below the candidate count) is

  C(m, a, b) = sum over subblocks of (wA S_a + wB S_b)

which is in eighths of a sample error. There are 30 ordered pairs with six candidates, and c (c - 1) with c.

Survivors
~~~~~~~~~

Tile t owns modes 8t to 8t + 7. It keeps, as its survivors, the N records (m, a, b) of its modes with the lowest coarse cost, N being the survivor count of the design (1, see Units and levels). Records are ranked by cost, then by mode, then by a, then by b, lowest first, so the choice is unique.

Refined cost
~~~~~~~~~~~~

For each survivor the tile replaces the estimate of every subblock by the exact split:

  R(m, a, b) = C(m, a, b) + sum over subblocks of (8 (E_a,A + E_b,B) - (wA S_a + wB S_b))

where E_a,A is the sum of candidate a's errors on side A in the subblock and E_b,B that of b on side B. The term is zero where the line does not cross the subblock (n of 0 or 16), so R is exactly 8 times the true cost of the split, the sum over the CU of candidate a's errors on side A and candidate b's on side B.

Result
~~~~~~

Of the 8 N refined survivors the top picks the record with the lowest R, then the lowest mode, then the lowest a, then the lowest b. It returns its mode, a, b and the true cost R / 8. A CU with the error flag set returns its tag and flags, and its mode, pair and cost are not defined.

Units and levels
----------------

The top holds the error maps, reads them twice for each search, broadcasts what it reads and picks the result. Each tile evaluates its own eight modes. Every unit below is one module.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - level
     - contents
   * - ``err_ingest``
     - top
     - error stream skid buffer, CU header, stream checks with the map of written subblocks, SRAM write registers
   * - ``err_buffer``
     - top
     - the twelve ``sram_256x128`` wrappers in two buffers of six, their read registers, the port and buffer selects of each SRAM pair, buffer swap
   * - ``search_ctrl``
     - top
     - coarse and refine read sequences, wait for the survivors of all tiles
   * - ``subblock_sum``
     - top
     - six 16-input adder trees in four stages, beside the SRAM pairs
   * - ``bcast_launch``
     - top
     - broadcast registers and the repeated bus to the eight tiles
   * - ``bcast_stage`` x2
     - top
     - one register stage of the broadcast for each half of the tile row, at its quarter point
   * - ``best_select``
     - top
     - collection of the refined survivors, comparison tree with a compare stage and a select stage per level, two result slots
   * - ``reg_block``
     - top
     - AXI4-Lite slave and register file on ``reg_clk``
   * - ``mbist``
     - top
     - March C- controller for all twelve SRAMs on ``clk``
   * - ``clock_reset``
     - top
     - scan clock muxes and reset synchronizers
   * - ``bcast_in``
     - tile
     - input register of the broadcast at the south edge
   * - ``mode_geometry``
     - tile
     - line parameters of the tile's eight modes, from ``tile_id``
   * - ``coarse_lane`` x8
     - tile
     - side count, area weights and six side-A accumulators of one mode
   * - ``survivor_rank``
     - tile
     - pair costs, ranking tree and the merge loop that holds the survivors
   * - ``refine_unit`` xN
     - tile
     - exact split of every crossed subblock and refined cost of one survivor, using its lane's side test
   * - ``ref_pipe``
     - tile
     - the 512-bit pass-through register and its valid

The survivor count N is ``NUM_SURVIVORS`` in the design package. It was planned at 2 and may be set anywhere from 1 to 3 once the first synthesis gives the tile's area, choosing the value that brings the tile nearest its planned size. The first synthesis gave about 32,000 cells with one survivor, 40,000 with two and 47,000 with three (runs/synthesis.rst), all above the planned 24,000, so the design uses one survivor per tile and eight refined survivors in all. Throughput does not depend on it, because the refine units work side by side on the same broadcast. Tiles are instantiated without parameter overrides. Every difference between tiles comes from the ``tile_id`` port, which the top ties to a constant.

The tile is planned at about 24,000 instances and the top at about 14,000. Both are synthesis estimates. The top's broadcast repeaters (3,000 to 7,000) and the hold buffers on the SRAM inputs (1,700 to 8,300) come on top of its figure after placement and are counted separately. The estimate itself is corrected at the first placement only if the logic differs from it.

Search sequence
~~~~~~~~~~~~~~~

A CU is loaded into one buffer while the CU before it is searched from the other. The buffers swap when the loading buffer holds a complete CU, the searching buffer has been released by its last refine read, and a result slot is free (:doc:`interface`, section Error stream). A search then runs as follows:

1. ``search_ctrl`` reads every subblock of the CU in raster order, one subblock of all candidates per cycle. ``subblock_sum`` forms the six sums, and ``bcast_launch`` sends them, through the two ``bcast_stage`` registers, to the tiles as the coarse pass.
2. Each coarse lane accumulates its mode's area-weighted sums. After the last beat, ``survivor_rank`` forms the 30 pair costs of each mode, 2 per lane and cycle over 15 cycles. A pipelined tree picks the best of the 16 new costs in each cycle, and a one-cycle merge loop folds them into the held survivors. The tile then pulses ``sv_coarse_done``.
3. When every tile has reported, ``search_ctrl`` reads the same words again and ``bcast_launch`` sends the full subblocks of all six candidates as the refine pass.
4. Each refine unit replaces the band estimate of its survivor with the exact split wherever the survivor's line crosses a subblock, and the tile returns its refined records.
5. ``best_select`` picks the best of the 8 N records and places the result in the slot that was reserved when the search started.

The merge loop is the only single-cycle feedback in the tile. It holds two cost comparisons and a select.

Cycle budget
~~~~~~~~~~~~

For a 64x64 CU with six candidates:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - load of the next CU, which sets the period
     - 768 data beats and one header beat
   * - coarse read and broadcast
     - 256, plus about 10 of pipeline
   * - coarse end to survivors ready
     - 32, at most 40 (planned 24; the adders are split over two stages for timing)
   * - refine read and broadcast
     - 256, plus about 8 of pipeline
   * - final selection and result
     - about 12
   * - search in total, hidden behind the load
     - about 570

The load takes 769 of the 800 cycles allowed for such a CU. The buffer swap and any gap in the stream may therefore take at most 31 cycles per CU. A register stage added to the broadcast (see Timing budgets) lengthens each pass by one cycle and leaves the search well inside the load.

A CU of S subblocks and c candidates loads in S c / 2 data beats and a header. Its search takes 2 S reads plus about 54 cycles of pipeline, survivor wait and selection, whatever its size. Smaller CUs and CUs with fewer candidates are therefore limited by the search, whose bound on the result rate is given in :doc:`interface`, section Error stream:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - CU
     - load
     - search
     - bound by
   * - 64x64, six candidates
     - 769
     - about 570
     - load
   * - 64x64, four candidates
     - 513
     - about 570
     - search
   * - 32x32, six candidates
     - 193
     - about 180
     - load
   * - 16x16, six candidates
     - 49
     - about 85
     - search
   * - 8x8, six candidates
     - 13
     - about 60
     - search

A CU with four or fewer candidates is always bound by its search. None of these figures depends on the survivor count.

Memories
--------

The error maps are held in twelve single-port SRAMs, the kit's ``fakeram_256x128`` of 256 words by 128 bits. The macro measures 16.72 x 84 um and has all its signal pins on the left edge on M4, with its supply stripes on M4 as well. One word holds one 4x4 subblock of one candidate, and one SRAM holds one candidate's errors for a 64x64 CU. Buffer 0 and buffer 1 each have one SRAM per candidate, numbered as in :doc:`interface`, section Memory BIST.

The loading buffer is only written and the searching buffer is only read, so no SRAM is asked for a read and a write in the same cycle. During a BIST run ``mbist`` owns all twelve SRAMs and no CU is held in either buffer.

The kit gives only a typical Liberty view of this SRAM (0.7 V, 25 C). Every figure that depends on its timing or power is an estimate and is marked as one wherever it is reported.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 943 ps
     - search logic, SRAMs, tiles, BIST
   * - ``reg_clk``
     - port ``reg_clk``, generated from ``clk`` divided by 2
     - 1,886 ps
     - AXI4-Lite slave and register file
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - every flip-flop in mode ``shift``

``reg_clk`` is divided from the core clock outside the block and enters on its own port. Its edge arrives 0 to 40 ps after the matching ``clk`` edge at the ports, at every corner. This is a requirement on the divider (:doc:`interface`, section Register port). The constraints declare ``reg_clk`` as a clock generated from ``clk``, so paths between the two domains are timed as one synchronous domain and need no synchronizers. The window is applied as clock uncertainty between the two clocks: hold from ``clk`` to ``reg_clk`` gets 40 ps more than the 8 ps of the specification, and setup from ``reg_clk`` to ``clk`` 40 ps more than its 28 ps. A source latency on a generated clock would replace the latency that the timer measures through the tree, so it is not used. Inside the block the ``reg_clk`` tree is delayed to the same mean arrival as the ``clk`` tree.

``scan_clk`` is asynchronous to both. Two ``clock_mux`` wrappers in ``clock_reset`` select it for the ``clk`` tree and the ``reg_clk`` tree when ``test_mode`` is high. A tile's ``clk`` port carries whichever clock the top selected, and the tile's shift constraints create ``scan_clk`` on that port.

Each domain has its own active-low reset pin, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``. Both edges of each pass a ``reset_sync`` of two flip-flops in its own domain, which makes assertion synchronous as well as release. The pin must stay low for at least four cycles of a running clock. Every flip-flop behind the synchronizers has a synchronous active-high reset, because no ASAP7 scan flip-flop has an asynchronous one. The tile's ``rst_n`` port carries the top's synchronized core reset and is registered again inside the tile. What each reset does at the ports is specified in :doc:`interface`, section Resets.

Clock gates are ICGs behind the ``clock_gate`` wrapper. Every test enable is driven by ``scan_en``. Every enable includes the synchronous reset, because registers behind a gate would otherwise miss it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on both trees

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 28 ps of setup uncertainty and 8 ps of hold uncertainty. Cells and nets are derated by 5% and the SRAMs by 10%, since they have only a typical view. No path inside a clock is multicycle or false.

Pipeline stage
~~~~~~~~~~~~~~

A scan flip-flop at SS takes about 135 ps of clock-to-output and setup with RVT cells, about 100 ps and 35 ps. A stage of 700 ps of logic and wire fits with a margin that covers the clock arrival window:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - item
     - flip-flop launch
     - SRAM launch
   * - period less setup uncertainty and setup
     - 880
     - 880
   * - launch, derated (100 ps by 5%, or the SRAM's 218 ps by 10%)
     - 105
     - 240
   * - logic and wire, derated by 5%
     - 735 (700)
     - 588 (560)
   * - left for clock arrival differences
     - 40
     - 52

Every stage is therefore sized for at most about 700 ps of logic and wire at SS. After an SRAM read only about 560 ps remain, too little for the wire from the SRAM and a 16-input adder tree together. Read data is therefore registered beside each SRAM, and the trees start in the next stage.

Most stages of the top also cross up to 1 mm of wire, so their logic is held to about 450 ps. Each SRAM pair has registered copies of the port and buffer selects, so a read word is chosen within its pair and enters the first adder stage there. The adder trees reduce the 16 samples in carry-save form over two stages and add the last two terms in two halves over two more, because synthesis maps a wide adder to a ripple chain. ``best_select`` compares two records in 7-bit chunks in one stage and selects in the next. ``err_ingest`` decodes each beat into write registers ahead of the SRAMs and counts the written subblocks over three stages.

Tile partition budgets
~~~~~~~~~~~~~~~~~~~~~~

The tile's port budgets are set in its own sign-off configuration and confirmed by flat timing of the row. Each is the delay outside the tile, counted from the mean clock arrival, and the inside gets the period less the outside and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside (ps)
     - inside (ps)
   * - ``bc_`` in
     - 680
     - 235
   * - ``sv_`` out
     - 650
     - 265
   * - ``ref_in_``, ``ref_out_``
     - 560 each
     - 355 each

The pass-through must meet two flat paths. At the row ends, the top's 472 ps port budget and the wire to the tile's pin must fit in the tile's outside budget. Between tiles, one tile's output side and the next tile's input side meet across a 10 um channel. Both sums count the 30 ps by which the mean clock arrivals of two levels or two tiles may differ. With a budget of 470 ps outside, each tile keeps 445 ps inside and both paths fail:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item (ps)
     - row end, 560
     - tile to tile, 560
     - row end, 470
     - tile to tile, 470
   * - outside the top, or inside the launching tile
     - 472
     - 355
     - 472
     - 445
   * - wire to the tile's pin, or across the channel
     - 10
     - 10
     - 10
     - 10
   * - inside the capturing tile
     - 355
     - 355
     - 445
     - 445
   * - setup uncertainty
     - 28
     - 28
     - 28
     - 28
   * - clock arrival difference
     - 30
     - 30
     - 30
     - 30
   * - total, against 943
     - 895
     - 778
     - 985
     - 958

At 470 ps the row end fails even before the arrival difference is counted (955 ps).

Broadcast
~~~~~~~~~

The broadcast runs flop to flop from ``bcast_launch``, between the SRAMs at the centre of the die, to ``bcast_in`` at the south edge of each tile, through repeaters. The wire to the end tiles is about 480 to 570 um. It has the 680 ps outside budget of ``bc_`` and is checked by flat timing. If placed timing leaves this path less than 15% of the period of slack (141 ps), a register stage is added at the quarter points of the row for all tiles alike, so every tile still sees the same beat in the same cycle. Placed timing left it 0.0 ps after the top's tree and -144.1 ps at the first global route (:doc:`design_review`, row S10), so the stage is in: ``bcast_stage``, one for each half of the row, in the trunk band around the quarter point of its half. Each register sits where the mean of the four tile pins that it drives lies, 1.5 tile pitches from its pin on the first tile of its half, so a stage spans the width of the tiles' ``bc_`` pins. It is held there by four inclusive placement regions 24 um wide, evenly spaced over that span with gaps between them, each register (with the inverter on its output) in the region nearest its pins' mean. In one region 48 um wide at the quarter point, the global route overflowed at that region's edges. Synthesis merges the two stages' ``bc_valid`` registers, which have the same input, clock and reset, so one register drives ``bc_valid`` of all eight tiles; the floorplan leaves it out of the regions, and it is timed like the rest of the broadcast. ``bcast_launch`` drives the two stages, and each stage drives the ``bc_`` pins of its four tiles, at most about 1.5 tile pitches away.

Clock trunk
~~~~~~~~~~~

The top's tree drives the tiles' clock pins, its own registers and the SRAMs' clock pins. ASAP7 has one RC set, so wire delay does not change with the corner while buffer delay does, and a trunk balanced with buffers at SS drifts apart at FF. The trunk is therefore matched in wire, as a fishbone or H-tree with equal wire length to every tile's clock pin and to the top's register and SRAM groups. The mean arrival at the tiles' registers and at the top's registers must lie within a 30 ps window, checked at SS and at FF separately. The SRAM clocks sit at the early side of the window to save hold buffers on their inputs. Every port budget is counted from the mean arrival.

Floorplan
---------

Tile
~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells, planned: 24,000 instances at about 0.15 um2
     - about 3,600 um2
   * - cells, first synthesis with one survivor (38,511 instances)
     - 5,077 um2
   * - core at 52% starting utilization, planned
     - 9,765 um2
   * - core, three wide by two tall, planned
     - 121.77 x 80.19 um
   * - core of the hardened tile, 301 rows of 0.27 um
     - 123.228 x 81.27 um
   * - die of the hardened tile, with a margin of 1.08 um
     - 125.388 x 83.43 um

The utilization is low because two wide buses cross the tile. The pass-through pins (513 each way) sit on the west and east edges at the same heights, on M4 and M6, so each bit crosses a channel in a straight line. Over the tile's height they use about one M4 track in five and one M6 track in four. The broadcast, survivor, control and scan pins (about 900) sit along the south edge on M3 and M5. The broadcast input register and the refine units are placed near the south edge, the survivor ranking and the coarse lanes above them, and the pass-through register in a horizontal band across the tile between its pins. The tile routes on M1 to M6 only.

Top
~~~

The eight tiles sit in one row along the north edge, all in orientation R0, tile 0 at the west end. With the hardened tile 125.388 um wide, the channels are 11.124 um wide between tiles and 12.096 um at each end, against a limit of 12 um, so the die is 8 x 125.388 + 7 x 11.124 + 2 x 12.096 = 1,105.164 um wide. The tile origins lie on a grid of 1.728 um by 8.64 um, a common multiple of the site, the rows and the M3 to M7 track pitches, so every tile pin lands on a track of the top. Below the row, a band of about 60 um carries the broadcast trunk and its repeaters from the centre outward, the two broadcast stages at the quarter points, and the survivor returns inward. It was planned at 40 um and widened once the stages doubled the bus between each stage and the centre. Below the band the twelve SRAMs sit in one row at the centre, in pairs whose pin edges face each other across a logic channel (one SRAM of each pair mirrored), with the read data path and the broadcast launch between them. Each pair holds the two buffers of one candidate, so a candidate's read data comes from the same channel whichever buffer is searched. ``reg_block`` and ``mbist`` sit to one side of the SRAMs, and the ingest and result logic at the centre near their pins on the south edge. The tile row (83.43 um), the band (56.4 um, the tile row's origin snapped to the 8.64 um grid), the SRAM row and the logic band below it give a die 257.31 um tall.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - top-level pins
     - side
     - placement
   * - ``ref_in_``
     - west
     - M4 and M6, at the heights of tile 0's pass-through pins
   * - ``ref_out_``
     - east
     - M4 and M6, at the heights of tile 7's pass-through pins
   * - ``err_``, ``res_``, ``s_axil_``, clocks, resets, test
     - south
     - near the centre, below the ingest and result logic

The top routes signals on M1 to M7. M8 and M9 carry power only.

Power grid
----------

Bumps cover the whole die on a 50 um pitch, alternating VDD and VSS in a checkerboard. The nearest bump of the same rail is therefore about 71 um away. Each bump is modelled as a 16 x 16 um landing pad, and the IR analysis feeds each rail only at points on its own M9 straps under its own pads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - layer
     - use
   * - top
     - M9, M8
     - vertical and horizontal meshes as dense as the rules allow
   * - top
     - M7
     - straps over the tiles, landing on the tiles' M6 supply pins, and over the SRAMs
   * - top
     - M5, M6, M1, M2
     - straps and rails in the top's standard-cell rows
   * - tile
     - M5, M6
     - straps, leaving the tracks that the pass-through and broadcast need on M4 to M6
   * - tile
     - M1, M2
     - rails

Straps on M8 and M9 are at most 2 um wide with 1 um spacing, which limits the densest mesh to about two thirds of each layer.

IR budget
~~~~~~~~~

Static drop is limited to 3% on each rail at 1.25 times the peak-load power. Drop is linear in current, and the limit at the measured peak is 3% / 1.25 = 2.4%. The drops of the two levels add, and the budget is split between them:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - at the peak
     - at 1.25 times the peak
   * - inside the tile, from its M6 pins
     - 0.6%
     - 0.75%
   * - bumps to the tile pins and the top's cells
     - 1.8%
     - 2.25%
   * - total for a tile instance
     - 2.4%
     - 3.0%

A project script reports each tile instance at 1.25 times the peak power, as the top's drop at that instance's pins plus the tile's own drop, both scaled by 1.25.

Peak load
~~~~~~~~~

The peak load is the refine pass of the top bench's sustained run, on 64x64 CUs with six candidates, noise-like errors and diagonal survivors in every tile. The window is the 256 cycles in which the tiles' broadcast input registers hold the refine beats of the sixth search, while the seventh CU loads. The bench finds that pass from the reads at the SRAM pins, four register stages ahead of the tiles (the read register, ``bcast_launch``, ``bcast_stage`` and ``bcast_in``), prints the window as ``refine_start_ns`` and ``refine_end_ns``, and fails when the window leaves those beats. The pass-through carries random data with ``ref_in_valid`` high in every cycle of the window. Both levels take their power, and so the IR drop, from this window alone. Each SRAM is counted as 3 mW spread over its footprint (about 2.1 uW per um2), an estimate from the typical-only view.

Test
----

Full scan is inserted after synthesis by the project's own odb script, which swaps every flip-flop for ``SDFHx1_ASAP7_75t_R``. That cell has only a QN output, so data inverts at every stage of a chain. Chains are stitched by placement after global placement.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - chains
   * - tile
     - four chains, balanced within one flip-flop
   * - top
     - the tiles' chains in series (:doc:`interface`, section Scan chains), three chains of the top's ``clk`` flip-flops, and one chain of its ``reg_clk`` flip-flops

Reset synchronizers are left off the chains. Every clock gate's test enable is driven by ``scan_en`` to let gated registers shift. A project script simulates a shift through every chain.

``mbist`` runs March C- on all twelve SRAMs in parallel (:doc:`interface`, section Memory BIST). It is started through ``CONTROL.bist_start``. The start closes the stream at the next CU boundary, and ``mbist`` takes the SRAMs only after the loaded CUs have been searched and their results transferred. March C- makes ten accesses to each word, so the test itself takes about 2,560 cycles (2.4 us), and both buffers are empty afterwards. The bound on a whole run is given in :doc:`interface`, section Memory BIST. The start is held in the ``clk`` domain, so a reset of the register domain alone does not stop a run, while a core reset aborts it.
