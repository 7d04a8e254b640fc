Interface
=========

This chapter specifies what is seen at the ports and registers of ``gpm_array`` and of the hardened tile ``gpm_tile``. The function that relates results to the error maps is specified in the plan (:doc:`plan`, section Function). Every port is sampled and driven on the rising edge of its clock. Valid/ready ports follow the usual rule: a transfer happens in a cycle where both are high, and once valid is high it stays high, with stable payload, until the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 943 ps
   * - ``reg_clk``
     - in
     -
     - register clock, ``clk`` divided by 2 outside the block (see Register clock)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - async
     - register-domain reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every clock tree
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - scan chains (see Scan chains)
   * - ``err_valid``, ``err_ready``
     - in, out
     - ``clk``
     - error stream handshake
   * - ``err_data[255:0]``
     - in
     - ``clk``
     - header fields, or two subblocks of errors (half 0 in bits 127:0)
   * - ``err_header``
     - in
     - ``clk``
     - the beat is a CU header
   * - ``err_last``
     - in
     - ``clk``
     - the beat is the last of its CU
   * - ``err_half_valid[1:0]``
     - in
     - ``clk``
     - bit h marks half h as carrying a subblock
   * - ``err_cand[5:0]``
     - in
     - ``clk``
     - candidate index of half 0 (bits 2:0) and half 1 (bits 5:3)
   * - ``err_pos[15:0]``
     - in
     - ``clk``
     - subblock position of half 0 (bits 7:0) and half 1 (bits 15:8), each {row, column} of 4 bits
   * - ``res_valid``, ``res_ready``
     - out, in
     - ``clk``
     - result handshake
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - result record
   * - ``ref_in_valid``, ``ref_in_data[511:0]``
     - in
     - ``clk``
     - reference-sample bus from the reference cache
   * - ``ref_out_valid``, ``ref_out_data[511:0]``
     - out
     - ``clk``
     - the same bus, eight cycles later
   * - ``s_axil_*``
     - 
     - ``reg_clk``
     - AXI4-Lite slave, 8-bit address, 32-bit data: ``awvalid``, ``awready``, ``awaddr[7:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[7:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``

Error stream
------------

A CU is sent as one header beat, then data beats, the last of which has ``err_last`` set. A header beat may carry ``err_last`` itself, which ends the CU at once.

Header beat (``err_header`` = 1). ``err_half_valid``, ``err_cand`` and ``err_pos`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``err_data``
     - field
   * - 1:0
     - width code: 0, 1, 2, 3 for W = 8, 16, 32, 64
   * - 3:2
     - height code, the same for H
   * - 6:4
     - candidate count, 2 to 6
   * - 15:8
     - CU tag, returned with the result
   * - 7 and 255:16
     - ignored

Data beat (``err_header`` = 0). Half h (bits 128h+127 to 128h) with ``err_half_valid[h]`` set carries the errors of subblock ``err_pos[8h+7:8h]`` of candidate ``err_cand[3h+2:3h]``. Position bits 7:4 are the subblock row (y / 4) and bits 3:0 the column (x / 4). Sample (i, j) of the subblock, column i and row j from 0 to 3, is in bits 8k+7 to 8k of the half, with k = 4j + i. A sample is an unsigned saturated error from 0 to 255. The halves of a beat and the beats of a CU may come in any order.

Checks and their outcomes. Every CU that was opened by a header is searched and returns exactly one result, in arrival order. A CU that breaks any rule below returns its result with the error flag set, and sets the sticky bit ``STATUS.stream_error``. Mode, pair and cost of a result with the error flag are not defined.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - candidate index at or above the header's count
     - that half is not written; CU errored
   * - both halves valid and naming one candidate
     - half 0 is written, half 1 is not; CU errored
   * - subblock outside the CU (column at or above W / 4, or row at or above H / 4)
     - that half is not written; CU errored
   * - header count below 2 or above 6
     - the count is taken as 2 or 6; CU errored
   * - a header while a CU is open
     - the open CU ends there, errored; the header opens the next CU
   * - ``err_last`` with a required subblock missing (any candidate below the count, any subblock inside the CU, never written since the header)
     - CU errored
   * - a data beat while no CU is open
     - the beat is dropped; ``STATUS.stream_error`` is set, and no result is produced
   * - the same subblock of one candidate written twice
     - the later write wins; no error

Flow control. ``err_ready`` is low during a core reset, while the loading buffer holds a complete CU that has not yet moved to search, and while the stream is closed. The stream closes at the next CU boundary (no header is accepted) when ``CONTROL.stream_enable`` is 0 or a BIST run has been requested, and no beat at all is accepted while it is closed and no CU is open. A header that ends an open CU is accepted while the stream is closing, and the stream closes at the end of the CU that it opens. The request takes hold with a lag. With no CU open, a header is still accepted at the next ``clk`` edge after the edge that accepts a write of ``stream_enable`` = 0 and none from the second, and at the next two edges after the edge that accepts a ``bist_start`` and none from the third. A CU moves from loading to search when the other buffer has been released by the last refine read of its own search and a result slot is free. Two result slots exist. A slot is taken when a search starts and freed when its result is transferred on the ``res_`` port, so with ``res_ready`` held low the stream stops after two CUs have been searched and a third has loaded, and no CU is lost or reordered.

Throughput. With ``err_valid`` always high and ``res_ready`` always high, a run of 64x64 CUs with six candidates returns one result every 800 cycles or fewer in the steady state (768 data beats and one header beat per CU). CUs whose search is longer than their load (fewer candidates, smaller CUs) are limited by the search and return one result every 2 S + 54 cycles or fewer, where S is the CU's number of subblocks.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``res_data``
     - field
   * - 5:0
     - partition mode, ``merge_gpm_partition_idx`` 0 to 63
   * - 8:6
     - candidate of side A
   * - 11:9
     - candidate of side B
   * - 31:12
     - cost, the sum of the absolute errors of the chosen split
   * - 39:32
     - CU tag from the header
   * - 40
     - error flag
   * - 42:41
     - width code of the CU
   * - 44:43
     - height code of the CU
   * - 47:45
     - candidate count as searched (after clamping)
   * - 63:48
     - result sequence number, 0 for the first result after a core reset, incremented by one for each result

The result of a CU is presented at most 32 cycles after the last refine read of its search. Results leave in the order in which their CUs' headers arrived.

Pass-through
------------

``ref_out_valid`` and ``ref_out_data`` equal ``ref_in_valid`` and ``ref_in_data`` exactly eight ``clk`` cycles earlier, in every cycle and whatever the state of either reset. The pipeline has no reset, so its content is not defined for the first eight cycles after power-up. It is flushed by holding ``ref_in_valid`` low for eight cycles.

Register port
-------------

Register clock. ``reg_clk`` is ``clk`` divided by 2, and its rising edges coincide with every other rising edge of ``clk``. At the ports a ``reg_clk`` edge arrives between 0 and 40 ps after the ``clk`` edge that it coincides with, at every corner. This is a requirement on the clock divider outside the block, and the constraints time both clocks against it.

Transfers. The slave accepts a write when ``awvalid`` and ``wvalid`` are both high and no write response is outstanding, with ``awready`` and ``wready`` high together for one cycle. It accepts a read when ``arvalid`` is high and no read response is outstanding. At most one write and one read are outstanding. With no response outstanding, a request is accepted at the second ``reg_clk`` edge at which it is presented, and ``bvalid`` or ``rvalid`` rises at that edge, so the response can complete at the next one. A write takes effect at the edge that accepts it, and the core acts on it from the next ``clk`` edge (for the stream, see Error stream). A read accepted in the same cycle as a write to the same register returns the value from before the write. Byte lanes whose ``wstrb`` bit is 0 are not written. An address whose bits 1:0 are not zero, an address not in the map, and a write to a read-only register give ``SLVERR`` (2'b10) and have no effect, and such a read returns 0. Every other access gives ``OKAY``.

All of ``awready``, ``wready`` and ``arready`` are low while either reset is active, because the registers start and observe core logic (see Resets for when they fall and rise). A write accepted while a core reset takes hold still changes ``CONTROL``, and a BIST start in it is discarded by the reset. Only ``OKAY`` and ``SLVERR`` are ever returned, so bit 0 of ``bresp`` and ``rresp`` is always 0, and only bits 2:0 of ``wdata`` and bit 0 of ``wstrb`` are used.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - register
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x47504D00 plus the survivor count per tile in bits 7:0
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 ``stream_enable`` (reset 1); bit 1 ``bist_start``, write 1 to start a BIST run, reads 0; bit 2 ``error_clear``, write 1 to clear ``STATUS.stream_error``, reads 0
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0 ``stream_error`` (sticky); bit 1 ``loading``, a CU is open; bit 2 ``searching``, set from the CU's move into search to its last refine read, so 0 while its result is selected; bit 3 ``result_valid`` (``res_valid``); bit 4 ``bist_busy``; bit 5 ``bist_done``; bit 6 ``bist_pass``; bit 7 ``stream_closed``, set from the CU boundary at which the stream closes, so 0 while a CU is open
   * - 0x0C
     - ``BIST_RESULT``
     - RO
     - bits 11:0 failing SRAMs, one bit per SRAM; bits 23:16 first failing address; bits 27:24 first failing SRAM
   * - 0x10
     - ``CU_COUNT``
     - RO
     - results transferred since the last core reset
   * - 0x14
     - ``ERROR_COUNT``
     - RO
     - results transferred with the error flag since the last core reset

A read returns each register as it stands at the edge that accepts it. Every ``STATUS`` bit and counter except ``searching`` follows the port event behind it within six ``clk`` cycles, so a read accepted at the sixth ``clk`` edge after the event or later sees it. ``searching`` is set six edges after the last beat of a CU that can move into search at once, so a read sees it from the seventh ``clk`` edge. The slowest of the others is ``stream_error``, set five edges after an ``err_last`` that leaves a subblock missing. ``STATUS.stream_error`` set by the stream and cleared by ``error_clear`` in the same cycle stays set. ``bist_start`` and ``error_clear`` written together act together.

Memory BIST
-----------

SRAM n, for n from 0 to 11, holds candidate n mod 6 of buffer n / 6. Writing ``CONTROL.bist_start`` sets ``STATUS.bist_busy`` and clears ``bist_done``, ``bist_pass`` and ``BIST_RESULT``. The stream closes at the next CU boundary, the CUs already loaded are searched, and their results are transferred on the ``res_`` port. Only then does the March C- test run on all twelve SRAMs in parallel: up (write 0); up (read 0, write 1); up (read 1, write 0); down (read 0, write 1); down (read 1, write 0); up (read 0), with whole words of zeros or ones. A mismatch sets the SRAM's bit in ``BIST_RESULT``. The first mismatch in time records its address, and the lowest failing SRAM at that read. At the end ``bist_busy`` falls, ``bist_done`` rises, ``bist_pass`` is set when no SRAM failed, both buffers are empty and the stream reopens. The run ends (``bist_done`` set, stream open again) 2,560 to 2,570 ``clk`` cycles after the start is accepted or after the last result ahead of it is transferred, whichever is later. A start while ``bist_busy`` is set is ignored. A core reset aborts a run and clears its status and ``BIST_RESULT``. A reset of the register domain alone does not stop it.

Resets
------

Each reset is synchronised in its own domain, on both edges, by two flip-flops, and is registered once more before it fans out. It must be held low for at least four cycles of its running clock. Counted in edges of that clock, a port behind the reset makes its last transfer at the third edge after the pin falls, the top's registers are in reset from the fourth edge until the fourth edge after the pin rises (most registers inside the tiles one edge later), and a transfer offered at the release is accepted at the fifth edge after the pin rises. The register port follows ``rst_n`` on its own ``reg_clk`` edges instead. Its readies fall within five ``clk`` cycles after ``rst_n`` falls, and a request offered at the release of ``rst_n`` is accepted at the sixth or seventh ``clk`` edge after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every CU, search, result, BIST run and status bit of the core is discarded. ``err_ready`` and ``res_valid`` are low, and the register port's readies are low. ``CONTROL`` keeps its value. ``CU_COUNT``, ``ERROR_COUNT``, the sequence number and ``STATUS`` restart from zero. The pass-through is not affected.
   * - ``reg_rst_n`` alone
     - ``CONTROL`` returns to its reset value and any register transfer in progress is abandoned without a response. The register port's readies are low. Loading, searching, results and BIST go on.

Scan chains
-----------

In mode ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every flip-flop but the reset synchronisers shifts on ``scan_clk``. Chains 0 to 3 run through the eight tiles in series, from tile 0 to tile 7, each tile holding four balanced chains. Chains 4 to 6 hold the top's ``clk`` flip-flops and chain 7 its ``reg_clk`` flip-flops. The SRAMs' contents are not on a chain.

Tile ports
----------

``gpm_tile`` is placed eight times. The top drives every tile with the same broadcast and ties ``tile_id`` to the tile's index. ``sv_`` ports have no back-pressure, and the top accepts every record.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the top's synchronised core reset (active low, synchronous)
   * - ``tile_id[2:0]``
     - in
     - tile index t, constant; the tile owns modes 8t to 8t+7
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan
   * - ``bc_valid``
     - in
     - a broadcast beat
   * - ``bc_refine``
     - in
     - 0 in the coarse pass, 1 in the refine pass
   * - ``bc_first``, ``bc_last``
     - in
     - first and last beat of the pass
   * - ``bc_sb_x[3:0]``, ``bc_sb_y[3:0]``
     - in
     - subblock column and row
   * - ``bc_width[1:0]``, ``bc_height[1:0]``, ``bc_cand_count[2:0]``
     - in
     - the CU's size codes and candidate count (2 to 6), constant through a search
   * - ``bc_data[767:0]``
     - in
     - coarse pass: sum of candidate c's 16 samples in bits 12c+11 to 12c, zero above bit 71; refine pass: candidate c's subblock in bits 128c+127 to 128c, samples as in the error stream
   * - ``sv_coarse_done``
     - out
     - one-cycle pulse, survivors chosen
   * - ``sv_valid``
     - out
     - one-cycle pulse, refined records on ``sv_mode``, ``sv_cand_a``, ``sv_cand_b``, ``sv_cost``
   * - ``sv_mode[6N-1:0]``, ``sv_cand_a[3N-1:0]``, ``sv_cand_b[3N-1:0]``, ``sv_cost[23N-1:0]``
     - out
     - record r in the r-th field, in the survivors' coarse ranking order (record 0 ranked best); cost in eighths (8 times the true refined cost); N is the survivor count
   * - ``ref_in_valid``, ``ref_in_data[511:0]``, ``ref_out_valid``, ``ref_out_data[511:0]``
     - in, out
     - pass-through, one register stage, no reset

A search is a coarse pass followed by a refine pass. Each pass sends every subblock of the CU once, in raster order (row by row, column within row), with ``bc_first`` on the first beat and ``bc_last`` on the last. Beats of a pass may have idle cycles between them, and ``bc_refine``, ``bc_first``, ``bc_last``, ``bc_sb_x``, ``bc_sb_y`` and ``bc_data`` are ignored while ``bc_valid`` is low. ``sv_coarse_done`` pulses at most 40 cycles after the cycle in which the coarse pass's last beat is at the tile's ports. The refine pass starts only after ``sv_coarse_done``. ``sv_valid`` pulses at most 16 cycles after the refine pass's last beat, and the records hold their value until the next ``sv_coarse_done``. The next coarse pass may start in the cycle after the refine pass's last beat. ``sv_coarse_done`` and ``sv_valid`` are low during reset, and a reset abandons the search in progress. A beat may come in the first cycle after ``rst_n`` rises.
