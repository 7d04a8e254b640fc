module result_latency_tb #(
  // edges from a refine read at the macros to its beat in the tiles' bcast_in registers
  parameter int BROADCAST_STAGES = 4
);

  localparam int BUFFER_SRAMS = 6;
  localparam int TILES = 8;
  localparam int PRINTED_MISMATCHES = 10;

  gpm_array_tb u_bench ();

  // macro pins, tile ports and broadcast input registers
  logic [2*BUFFER_SRAMS-1:0] sram_read;
  logic [7:0]                sram_address [2*BUFFER_SRAMS];
  logic [TILES-1:0]          coarse_done;
  logic [TILES-1:0]          tile_refine;
  logic [7:0]                tile_word [TILES];

  for (genvar n = 0; n < 2 * BUFFER_SRAMS; n++) begin : g_sram
    assign sram_read[n] = u_bench.dut.u_err_buffer.g_sram[n].u_sram.chip_enable
                          & ~u_bench.dut.u_err_buffer.g_sram[n].u_sram.write_enable;
    assign sram_address[n] = u_bench.dut.u_err_buffer.g_sram[n].u_sram.address;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign coarse_done[t] = u_bench.dut.g_tile[t].u_tile.sv_coarse_done;
    assign tile_refine[t] = u_bench.dut.g_tile[t].u_tile.beat_valid & u_bench.dut.g_tile[t].u_tile.beat_refine;
    assign tile_word[t] = {u_bench.dut.g_tile[t].u_tile.beat_sb_y, u_bench.dut.g_tile[t].u_tile.beat_sb_x};
  end

  longint cycle = 0;
  bit search_open = 1'b0;
  int search_buffer = -1;
  int last_buffer = -1;
  logic [TILES-1:0] tiles_done = '0;
  logic [7:0] coarse_words [$];
  longint ends [$];
  longint beat_due [$];
  logic [7:0] beat_words [$];
  bit free_at_end [$];
  bit previous_valid = 1'b0;
  bit previous_transfer = 1'b0;
  longint worst = -1;
  int counted = 0;
  int mismatches = 0;

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= PRINTED_MISMATCHES) begin
      $display("FAIL result latency at cycle %0d: %s", cycle, message);
    end
  endfunction

  // The top bench places its power window with its own copy of the depth, which must agree.
  initial begin
    if (u_bench.BROADCAST_STAGES != BROADCAST_STAGES) begin
      mismatch($sformatf("the top bench takes the broadcast depth as %0d edges, the check as %0d",
                         u_bench.BROADCAST_STAGES, BROADCAST_STAGES));
    end
  end

  // Pins are sampled at the falling edge, where they hold what the next rising edge takes.
  // A read is taken as a refine read only from the open search's buffer, after all eight tiles
  // have pulsed sv_coarse_done, and while coarse words are left for it to match; the read that
  // matches the last one ends the search. The next search reads the other buffer, so its coarse
  // reads cannot pass for refine reads.
  always @(negedge u_bench.clk) begin : monitor
    bit presented;
    bit free;
    longint latency;
    int buffer;
    int readers;
    logic [7:0] address;
    logic [7:0] word;
    logic [TILES-1:0] other_word;
    cycle = cycle + 1;
    if (!u_bench.rst_n) begin
      search_open = 1'b0;
      search_buffer = -1;
      last_buffer = -1;
      tiles_done = '0;
      coarse_words.delete();
      ends.delete();
      free_at_end.delete();
      beat_due.delete();
      beat_words.delete();
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
    end else begin
      // result presented
      presented = u_bench.res_valid && (!previous_valid || previous_transfer);
      if (presented) begin
        if (ends.size() == 0) begin
          mismatch("a result presented before the refine pass of its search ended");
        end else begin
          latency = cycle - ends.pop_front();
          free = free_at_end.pop_front();
          if (free) begin
            counted = counted + 1;
            if (latency > worst) begin
              worst = latency;
            end
          end
        end
      end

      // search read: all six macros of one buffer read one word
      buffer = -1;
      for (int b = 0; b < 2; b++) begin
        readers = $countones(sram_read[b*BUFFER_SRAMS +: BUFFER_SRAMS]);
        if (readers == BUFFER_SRAMS) begin
          buffer = (buffer < 0) ? b : 2;
        end else if (readers != 0) begin
          mismatch($sformatf("%0d of the six macros of buffer %0d read", readers, b));
        end
      end
      if (buffer == 2) begin
        mismatch("both buffers read in one cycle");
        buffer = -1;
      end
      if (buffer >= 0) begin
        address = sram_address[buffer*BUFFER_SRAMS];
        for (int n = 1; n < BUFFER_SRAMS; n++) begin
          if (sram_address[buffer*BUFFER_SRAMS + n] != address) begin
            mismatch($sformatf("the macros of buffer %0d read different words", buffer));
          end
        end
      end

      // coarse and refine reads
      if (buffer >= 0) begin
        if (!search_open) begin
          if (buffer == last_buffer) begin
            mismatch($sformatf("buffer %0d searched twice in a row", buffer));
          end
          search_open = 1'b1;
          search_buffer = buffer;
          tiles_done = '0;
          coarse_words.push_back(address);
        end else if (buffer != search_buffer) begin
          mismatch($sformatf("buffer %0d read before the refine pass of buffer %0d ended", buffer, search_buffer));
        end else if (tiles_done != '1) begin
          coarse_words.push_back(address);
        end else begin
          if (address != coarse_words.pop_front()) begin
            mismatch($sformatf("refine read of word %0d out of the coarse order", address));
          end
          // The read is taken at the next rising edge, and its beat is seen here one falling
          // edge after the rising edge that loads bcast_in.
          beat_due.push_back(cycle + longint'(BROADCAST_STAGES) + 1);
          beat_words.push_back(address);
          // A result held by res_ready delays the next one by design, so a latency counts
          // only when the result port is free at the last refine read.
          if (coarse_words.size() == 0) begin
            free_at_end.push_back(!u_bench.res_valid && ends.size() == 0);
            ends.push_back(cycle);
            search_open = 1'b0;
            last_buffer = search_buffer;
          end
        end
      end

      // refine beats at the tiles
      if (beat_due.size() > 0 && beat_due[0] == cycle) begin
        void'(beat_due.pop_front());
        word = beat_words.pop_front();
        if (tile_refine != '1) begin
          mismatch($sformatf("no refine beat in the bcast_in registers of tiles %b, %0d edges after the refine read of word %0d",
                             ~tile_refine, BROADCAST_STAGES, word));
        end else begin
          for (int t = 0; t < TILES; t++) begin
            other_word[t] = tile_word[t] != word;
          end
          if (other_word != '0) begin
            mismatch($sformatf("refine beats of other words than %0d in the bcast_in registers of tiles %b, %0d edges after its refine read",
                               word, other_word, BROADCAST_STAGES));
          end
        end
      end else if (tile_refine != '0) begin
        mismatch($sformatf("refine beat in the bcast_in registers of tiles %b with no refine read %0d edges before",
                           tile_refine, BROADCAST_STAGES));
      end

      // coarse done, from the next read on
      if (coarse_done != '0 && !search_open) begin
        mismatch("sv_coarse_done with no search open");
      end
      tiles_done = tiles_done | coarse_done;

      previous_valid = u_bench.res_valid;
      previous_transfer = u_bench.res_valid && u_bench.res_ready;
    end
  end

  final begin
    if (search_open || ends.size() > 0) begin
      mismatch("a search left without its result at the end of the run");
    end
    if (beat_due.size() > 0) begin
      mismatch($sformatf("%0d refine reads without their beats at the tiles at the end of the run", beat_due.size()));
    end
    $display("FIGURE result_latency_cycles %0d", worst);
    $display("FIGURE result_latency_counted %0d", counted);
    if (mismatches > 0) begin
      $display("BENCH FAIL: %0d reads, beats or results out of the search sequence", mismatches);
    end
  end

endmodule
