module gpm_array
  import gpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reg_clk,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  input  logic                   err_valid,
  output logic                   err_ready,
  input  logic [STREAM_W-1:0]    err_data,
  input  logic                   err_header,
  input  logic                   err_last,
  input  logic [1:0]             err_half_valid,
  input  logic [5:0]             err_cand,
  input  logic [15:0]            err_pos,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_W-1:0]    res_data,

  input  logic                   ref_in_valid,
  input  logic [REF_W-1:0]       ref_in_data,
  output logic                   ref_out_valid,
  output logic [REF_W-1:0]       ref_out_data,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [AXI_ADDR_W-1:0]  s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [AXI_DATA_W-1:0]  s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [AXI_ADDR_W-1:0]  s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [AXI_DATA_W-1:0]  s_axil_rdata,
  output logic [1:0]             s_axil_rresp
);

  localparam int N = NUM_SURVIVORS;

  // clocks and resets
  logic core_clk;
  logic reg_core_clk;
  logic core_rst;
  logic reg_rst;

  // register port
  logic        stream_enable;
  logic        bist_start_req;
  logic        error_clear_req;
  logic        stream_error;
  logic        loading;
  logic        search_busy;
  logic        stream_closed;
  logic [31:0] cu_count;
  logic [31:0] error_count;

  // bist
  logic                            bist_request;
  logic                            bist_grant;
  logic                            bist_active;
  logic                            bist_ce;
  logic                            bist_we;
  logic [SRAM_ADDR_W-1:0]          bist_address;
  logic                            bist_wdata_bit;
  logic [NUM_SRAMS*SUBBLOCK_W-1:0] read_data;
  logic                            bist_busy;
  logic                            bist_done;
  logic                            bist_pass;
  logic [NUM_SRAMS-1:0]            bist_fail_map;
  logic [SRAM_ADDR_W-1:0]          bist_fail_addr;
  logic [3:0]                      bist_fail_sram;

  // ingest and buffers
  logic                                  load_buffer;
  logic                                  swap;
  logic                                  load_complete;
  logic                                  ingest_idle;
  logic [NUM_CANDIDATES-1:0]             write_enable;
  logic [NUM_CANDIDATES*SRAM_ADDR_W-1:0] write_address;
  logic [NUM_CANDIDATES*SUBBLOCK_W-1:0]  write_data;
  logic [1:0]                            load_width;
  logic [1:0]                            load_height;
  logic [2:0]                            load_count;
  logic [7:0]                            load_tag;
  logic                                  load_error;
  logic [1:0]                            search_width;
  logic [1:0]                            search_height;
  logic [2:0]                            search_count;
  logic                                  slot_free;
  logic                                  results_empty;

  // search and broadcast
  logic                            read_enable;
  logic [SRAM_ADDR_W-1:0]          read_address;
  logic [BCAST_W-1:0]              search_data;
  logic                            sum_valid;
  logic [NUM_CANDIDATES*SUM_W-1:0] coarse_sums;
  logic                            launch_valid;
  logic                            launch_refine;
  logic                            launch_first;
  logic                            launch_last;
  logic [3:0]                      launch_x;
  logic [3:0]                      launch_y;
  logic [1:0]                      launch_width;
  logic [1:0]                      launch_height;
  logic [2:0]                      launch_count;

  // the broadcast as launched, and after the stage of each half of the row (0 west, 1 east)
  logic                 launch_bc_valid;
  logic                 launch_bc_refine;
  logic                 launch_bc_first;
  logic                 launch_bc_last;
  logic [3:0]           launch_bc_sb_x;
  logic [3:0]           launch_bc_sb_y;
  logic [1:0]           launch_bc_width;
  logic [1:0]           launch_bc_height;
  logic [2:0]           launch_bc_cand_count;
  logic [BCAST_W-1:0]   launch_bc_data;

  logic                 bc_valid      [2];
  logic                 bc_refine     [2];
  logic                 bc_first      [2];
  logic                 bc_last       [2];
  logic [3:0]           bc_sb_x       [2];
  logic [3:0]           bc_sb_y       [2];
  logic [1:0]           bc_width      [2];
  logic [1:0]           bc_height     [2];
  logic [2:0]           bc_cand_count [2];
  logic [BCAST_W-1:0]   bc_data       [2];

  // tile returns
  logic [NUM_TILES-1:0]            sv_coarse_done;
  logic [NUM_TILES-1:0]            sv_valid;
  logic [NUM_TILES*N*6-1:0]        sv_mode;
  logic [NUM_TILES*N*3-1:0]        sv_cand_a;
  logic [NUM_TILES*N*3-1:0]        sv_cand_b;
  logic [NUM_TILES*N*COST_W-1:0]   sv_cost;

  // tile chains
  logic [3:0]           tile_scan [NUM_TILES+1];
  logic                 tile_ref_valid [NUM_TILES+1];
  logic [REF_W-1:0]     tile_ref_data [NUM_TILES+1];

  clock_reset u_clock_reset (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .core_clk     (core_clk),
    .reg_core_clk (reg_core_clk),
    .core_rst     (core_rst),
    .reg_rst      (reg_rst)
  );

  reg_block u_reg_block (
    .clk             (reg_core_clk),
    .rst             (reg_rst),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .awvalid         (s_axil_awvalid),
    .awready         (s_axil_awready),
    .awaddr          (s_axil_awaddr),
    .wvalid          (s_axil_wvalid),
    .wready          (s_axil_wready),
    .wdata           (s_axil_wdata),
    .wstrb           (s_axil_wstrb),
    .bvalid          (s_axil_bvalid),
    .bready          (s_axil_bready),
    .bresp           (s_axil_bresp),
    .arvalid         (s_axil_arvalid),
    .arready         (s_axil_arready),
    .araddr          (s_axil_araddr),
    .rvalid          (s_axil_rvalid),
    .rready          (s_axil_rready),
    .rdata           (s_axil_rdata),
    .rresp           (s_axil_rresp),
    .stream_enable   (stream_enable),
    .bist_start_req  (bist_start_req),
    .error_clear_req (error_clear_req),
    .stream_error    (stream_error),
    .loading         (loading),
    .searching       (search_busy),
    .result_valid    (res_valid),
    .stream_closed   (stream_closed),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_map   (bist_fail_map),
    .bist_fail_addr  (bist_fail_addr),
    .bist_fail_sram  (bist_fail_sram),
    .cu_count        (cu_count),
    .error_count     (error_count)
  );

  mbist u_mbist (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .start_req      (bist_start_req),
    .request        (bist_request),
    .grant          (bist_grant),
    .active         (bist_active),
    .sram_ce        (bist_ce),
    .sram_we        (bist_we),
    .sram_addr      (bist_address),
    .sram_wdata_bit (bist_wdata_bit),
    .sram_rdata     (read_data),
    .busy           (bist_busy),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail_map       (bist_fail_map),
    .fail_addr      (bist_fail_addr),
    .fail_sram      (bist_fail_sram)
  );

  err_ingest u_err_ingest (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .err_valid       (err_valid),
    .err_ready       (err_ready),
    .err_data        (err_data),
    .err_header      (err_header),
    .err_last        (err_last),
    .err_half_valid  (err_half_valid),
    .err_cand        (err_cand),
    .err_pos         (err_pos),
    .stream_enable   (stream_enable),
    .bist_request    (bist_request),
    .error_clear_req (error_clear_req),
    .load_buffer     (load_buffer),
    .swap            (swap),
    .load_complete   (load_complete),
    .ingest_idle     (ingest_idle),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .load_width      (load_width),
    .load_height     (load_height),
    .load_count      (load_count),
    .load_tag        (load_tag),
    .load_error      (load_error),
    .search_width    (search_width),
    .search_height   (search_height),
    .search_count    (search_count),
    .loading         (loading),
    .stream_closed   (stream_closed),
    .stream_error    (stream_error)
  );

  err_buffer u_err_buffer (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .load_complete  (load_complete),
    .ingest_idle    (ingest_idle),
    .search_busy    (search_busy),
    .slot_free      (slot_free),
    .results_empty  (results_empty),
    .swap           (swap),
    .load_buffer    (load_buffer),
    .bist_grant     (bist_grant),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .search_data    (search_data),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_address   (bist_address),
    .bist_wdata_bit (bist_wdata_bit),
    .read_data      (read_data)
  );

  search_ctrl u_search_ctrl (
    .clk           (core_clk),
    .rst           (core_rst),
    .start         (swap),
    .width         (search_width),
    .height        (search_height),
    .count         (search_count),
    .coarse_done   (sv_coarse_done),
    .busy          (search_busy),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .sum_valid     (sum_valid),
    .launch_valid  (launch_valid),
    .launch_refine (launch_refine),
    .launch_first  (launch_first),
    .launch_last   (launch_last),
    .launch_x      (launch_x),
    .launch_y      (launch_y),
    .launch_width  (launch_width),
    .launch_height (launch_height),
    .launch_count  (launch_count)
  );

  subblock_sum u_subblock_sum (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .in_valid (sum_valid),
    .data     (search_data),
    .sums     (coarse_sums)
  );

  bcast_launch u_bcast_launch (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .launch_valid  (launch_valid),
    .launch_refine (launch_refine),
    .launch_first  (launch_first),
    .launch_last   (launch_last),
    .launch_x      (launch_x),
    .launch_y      (launch_y),
    .launch_width  (launch_width),
    .launch_height (launch_height),
    .launch_count  (launch_count),
    .refine_data   (search_data),
    .coarse_sums   (coarse_sums),
    .bc_valid      (launch_bc_valid),
    .bc_refine     (launch_bc_refine),
    .bc_first      (launch_bc_first),
    .bc_last       (launch_bc_last),
    .bc_sb_x       (launch_bc_sb_x),
    .bc_sb_y       (launch_bc_sb_y),
    .bc_width      (launch_bc_width),
    .bc_height     (launch_bc_height),
    .bc_cand_count (launch_bc_cand_count),
    .bc_data       (launch_bc_data)
  );

  // one broadcast stage at the quarter point of each half of the tile row
  for (genvar h = 0; h < 2; h++) begin : g_bcast_stage
    bcast_stage u_bcast_stage (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .in_valid      (launch_bc_valid),
      .in_refine     (launch_bc_refine),
      .in_first      (launch_bc_first),
      .in_last       (launch_bc_last),
      .in_sb_x       (launch_bc_sb_x),
      .in_sb_y       (launch_bc_sb_y),
      .in_width      (launch_bc_width),
      .in_height     (launch_bc_height),
      .in_cand_count (launch_bc_cand_count),
      .in_data       (launch_bc_data),
      .bc_valid      (bc_valid[h]),
      .bc_refine     (bc_refine[h]),
      .bc_first      (bc_first[h]),
      .bc_last       (bc_last[h]),
      .bc_sb_x       (bc_sb_x[h]),
      .bc_sb_y       (bc_sb_y[h]),
      .bc_width      (bc_width[h]),
      .bc_height     (bc_height[h]),
      .bc_cand_count (bc_cand_count[h]),
      .bc_data       (bc_data[h])
    );
  end

  best_select u_best_select (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sv_valid      (sv_valid),
    .sv_mode       (sv_mode),
    .sv_cand_a     (sv_cand_a),
    .sv_cand_b     (sv_cand_b),
    .sv_cost       (sv_cost),
    .start         (swap),
    .start_tag     (load_tag),
    .start_error   (load_error),
    .start_width   (load_width),
    .start_height  (load_height),
    .start_count   (load_count),
    .slot_free     (slot_free),
    .results_empty (results_empty),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .cu_count      (cu_count),
    .error_count   (error_count)
  );

  // tile row
  assign tile_scan[0] = scan_in[3:0];
  assign tile_ref_valid[0] = ref_in_valid;
  assign tile_ref_data[0] = ref_in_data;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    gpm_tile u_tile (
      .clk            (core_clk),
      .rst_n          (~core_rst),
      .tile_id        (3'(t)),
      .scan_en        (scan_en),
      .scan_in        (tile_scan[t]),
      .scan_out       (tile_scan[t+1]),
      .bc_valid       (bc_valid[t / (NUM_TILES / 2)]),
      .bc_refine      (bc_refine[t / (NUM_TILES / 2)]),
      .bc_first       (bc_first[t / (NUM_TILES / 2)]),
      .bc_last        (bc_last[t / (NUM_TILES / 2)]),
      .bc_sb_x        (bc_sb_x[t / (NUM_TILES / 2)]),
      .bc_sb_y        (bc_sb_y[t / (NUM_TILES / 2)]),
      .bc_width       (bc_width[t / (NUM_TILES / 2)]),
      .bc_height      (bc_height[t / (NUM_TILES / 2)]),
      .bc_cand_count  (bc_cand_count[t / (NUM_TILES / 2)]),
      .bc_data        (bc_data[t / (NUM_TILES / 2)]),
      .sv_coarse_done (sv_coarse_done[t]),
      .sv_valid       (sv_valid[t]),
      .sv_mode        (sv_mode[t*N*6 +: N*6]),
      .sv_cand_a      (sv_cand_a[t*N*3 +: N*3]),
      .sv_cand_b      (sv_cand_b[t*N*3 +: N*3]),
      .sv_cost        (sv_cost[t*N*COST_W +: N*COST_W]),
      .ref_in_valid   (tile_ref_valid[t]),
      .ref_in_data    (tile_ref_data[t]),
      .ref_out_valid  (tile_ref_valid[t+1]),
      .ref_out_data   (tile_ref_data[t+1])
    );
  end

  assign ref_out_valid = tile_ref_valid[NUM_TILES];
  assign ref_out_data = tile_ref_data[NUM_TILES];

  // chains 4 to 7 are stitched after synthesis
  assign scan_out = {4'b0000, tile_scan[NUM_TILES]};

endmodule
