module gpm_array_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gpm_model_pkg::*;

  // bench timing, in ns from the clk edge
  localparam real DRIVE_DELAY = 0.1;
  localparam real CONTROL_DELAY = 0.05;
  localparam real REG_SKEW = 0.02;
  localparam real REG_SAMPLE_LEAD = 0.01;
  localparam real WATCHDOG_NS = 150000.0;

  // a reset pin low for this many edges of its own clock has reached the ports
  localparam int CORE_RESET_SETTLE = 3;
  localparam int REG_RESET_SETTLE = 3;

  localparam int AXI_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 10;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h0C;
  localparam logic [7:0] ADDR_CU_COUNT = 8'h10;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h14;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_BIST = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR = 32'h4;

  localparam int STATUS_STREAM_ERROR = 0;
  localparam int STATUS_LOADING = 1;
  localparam int STATUS_SEARCHING = 2;
  localparam int STATUS_RESULT_VALID = 3;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_PASS = 6;
  localparam int STATUS_STREAM_CLOSED = 7;

  // error map patterns
  localparam int PATTERN_NOISE = 0;
  localparam int PATTERN_DIAGONAL = 1;
  localparam int PATTERN_LINE = 2;
  localparam int PATTERN_ZERO = 3;
  localparam int PATTERN_SAME = 4;
  localparam int PATTERN_FULL = 5;
  localparam int PATTERN_SMALL = 6;
  localparam int PATTERN_MODE = 7;
  localparam int PATTERN_NEAR = 8;
  localparam int PATTERN_HEAVY = 9;
  localparam int PATTERN_TWINS = 10;

  // beat orders
  localparam int ORDER_RASTER = 0;
  localparam int ORDER_SHUFFLED = 1;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic err_valid = 1'b0;
  logic err_ready;
  logic [255:0] err_data = '0;
  logic err_header = 1'b0;
  logic err_last = 1'b0;
  logic [1:0] err_half_valid = '0;
  logic [5:0] err_cand = '0;
  logic [15:0] err_pos = '0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;

  logic ref_in_valid = 1'b0;
  logic [511:0] ref_in_data = '0;
  logic ref_out_valid;
  logic [511:0] ref_out_data;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  gpm_array dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_data       (err_data),
    .err_header     (err_header),
    .err_last       (err_last),
    .err_half_valid (err_half_valid),
    .err_cand       (err_cand),
    .err_pos        (err_pos),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ref_in_valid   (ref_in_valid),
    .ref_in_data    (ref_in_data),
    .ref_out_valid  (ref_out_valid),
    .ref_out_data   (ref_out_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // reg_clk rises 20 ps after every other rising edge of clk
  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;
  realtime last_reg_edge = 0.0;
  logic reg_strobe = 1'b0;

  initial begin : clock_source
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(REG_SAMPLE_LEAD);
      reg_strobe = 1'b1;
      #(REG_SKEW - REG_SAMPLE_LEAD);
      reg_strobe = 1'b0;
      reg_clk = 1'b1;
      last_reg_edge = $realtime;
      #(high_ns - REG_SKEW);
      clk = 1'b0;
      #(low_ns);
      clk = 1'b1;
      #(REG_SKEW);
      reg_clk = 1'b0;
      #(high_ns - REG_SKEW);
      clk = 1'b0;
    end
  end

  // edge counts and reset windows
  longint cycle_count = 0;
  longint reg_cycle_count = 0;
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  longint core_release_cycle = -1000;
  longint reg_release_cycle = -1000;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle_count = reg_cycle_count + 1;
    if (!reg_rst_n) begin
      reg_reset_edges = reg_reset_edges + 1;
    end else begin
      reg_reset_edges = 0;
    end
  end

  function automatic bit near_core_reset();
    return !rst_n || (cycle_count - core_release_cycle < 12);
  endfunction

  // stream model types
  typedef struct {
    bit header;
    bit last;
    bit [1:0] half_valid;
    bit [5:0] cand;
    bit [15:0] pos;
    bit [255:0] data;
    int cu_id;
  } beat_t;

  typedef struct {
    int cand;
    int sb_x;
    int sb_y;
  } half_t;

  class expect_c;
    int id;
    int tag;
    int width_code;
    int height_code;
    int count;
    bit errored;
    cu_c cu;
    bit modelled;
    record_t best_record;
    longint header_cycle = -1;
  endclass

  expect_c cu_table [$];
  expect_c expected [$];
  beat_t beat_queue [$];
  beat_t current_beat;
  bit beat_driven = 1'b0;
  bit beat_taken = 1'b0;
  bit stream_hold = 1'b0;
  int gap_percent = 0;
  int res_ready_percent = 100;
  int ref_valid_percent = 50;
  int next_tag = 0;

  // stream and result accounting
  longint beats_accepted = 0;
  longint headers_accepted = 0;
  longint cus_loaded = 0;
  longint last_header_cycle = -1;
  int expected_sequence = 0;
  longint results_checked = 0;
  longint results_since_reset = 0;
  longint errored_since_reset = 0;
  longint result_cycles [$];
  realtime result_present_times [$];
  bit result_presented = 1'b0;
  realtime present_time = 0.0;
  bit result_held = 1'b0;
  logic [63:0] held_data = '0;
  longint ref_checked = 0;

  // verdict
  string test_name = "";
  int error_total = 0;
  bit finished = 1'b0;

  // verdict methods sit in a class, so that Verilator builds them once instead of inlining them at every check
  class verdict_c;

    static function void finish_run();
      if (finished) begin
        return;
      end
      finished = 1'b1;
      $display("run %s: %0d results, %0d beats, %0d pass-through cycles checked, %0d errors",
               test_name, results_checked, beats_accepted, ref_checked, error_total);
      if (error_total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    static function void fail(input string message);
      error_total++;
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle_count, message);
      if (error_total >= MAX_ERRORS) begin
        finish_run();
      end
    endfunction

  endclass

  function automatic void finish_run();
    verdict_c::finish_run();
  endfunction

  function automatic void fail(input string message);
    verdict_c::fail(message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      verdict_c::fail(message);
    end
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // core-domain drivers
  function automatic void drive_idle_stream();
    err_valid = 1'b0;
    err_header = 1'($urandom_range(1));
    err_last = 1'($urandom_range(1));
    err_half_valid = 2'($urandom_range(3));
    err_cand = 6'($urandom_range(63));
    err_pos = 16'($urandom_range(65535));
    for (int k = 0; k < 8; k++) begin
      err_data[32 * k +: 32] = $urandom();
    end
  endfunction

  function automatic void drive_beat(input beat_t beat);
    err_valid = 1'b1;
    err_header = beat.header;
    err_last = beat.last;
    err_half_valid = beat.half_valid;
    err_cand = beat.cand;
    err_pos = beat.pos;
    err_data = beat.data;
  endfunction

  function automatic void stream_flush();
    beat_queue.delete();
    beat_driven = 1'b0;
    beat_taken = 1'b0;
    drive_idle_stream();
  endfunction

  initial begin : core_driver
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (beat_taken) begin
        beat_driven = 1'b0;
        beat_taken = 1'b0;
      end
      if (!beat_driven && !stream_hold && beat_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        current_beat = beat_queue.pop_front();
        beat_driven = 1'b1;
      end
      if (beat_driven) begin
        drive_beat(current_beat);
      end else begin
        drive_idle_stream();
      end
      res_ready = ($urandom_range(99) < res_ready_percent);
      ref_in_valid = ($urandom_range(99) < ref_valid_percent);
      for (int k = 0; k < 16; k++) begin
        ref_in_data[32 * k +: 32] = $urandom();
      end
    end
  end

  // stream acceptance, at the falling edge before the transfer edge
  function automatic void stream_accepted(input beat_t beat);
    beats_accepted++;
    if (beat.header) begin
      headers_accepted++;
      last_header_cycle = cycle_count + 1;
      if (beat.cu_id >= 0) begin
        cu_table[beat.cu_id].header_cycle = cycle_count + 1;
        expected.push_back(cu_table[beat.cu_id]);
      end
    end
    if (beat.last) begin
      cus_loaded++;
    end
  endfunction

  always @(negedge clk) begin : stream_monitor
    if (checking && err_valid && err_ready) begin
      if (!beat_driven) begin
        fail("err_ready and err_valid high with no beat offered");
      end else begin
        stream_accepted(current_beat);
        beat_taken = 1'b1;
      end
    end
  end

  // results
  function automatic void check_result(input logic [63:0] data);
    expect_c item;
    string name;

    results_checked++;
    results_since_reset++;
    if (data[40]) begin
      errored_since_reset++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("result %h with no CU outstanding", data));
      return;
    end
    item = expected.pop_front();
    name = $sformatf("result of CU %0d (tag %0d)", item.id, item.tag);

    check(data[39:32] == 8'(item.tag), $sformatf("%s: tag %0d, expected %0d", name, data[39:32], item.tag));
    check(data[40] == item.errored, $sformatf("%s: error flag %0d, expected %0d", name, data[40], item.errored));
    check(data[42:41] == 2'(item.width_code),
          $sformatf("%s: width code %0d, expected %0d", name, data[42:41], item.width_code));
    check(data[44:43] == 2'(item.height_code),
          $sformatf("%s: height code %0d, expected %0d", name, data[44:43], item.height_code));
    check(data[47:45] == 3'(item.count), $sformatf("%s: count %0d, expected %0d", name, data[47:45], item.count));
    check(data[63:48] == 16'(expected_sequence),
          $sformatf("%s: sequence %0d, expected %0d", name, data[63:48], expected_sequence));
    expected_sequence = (expected_sequence + 1) % 65536;

    if (!item.errored) begin
      if (!item.modelled) begin
        item.best_record = best(item.cu);
        item.modelled = 1'b1;
      end
      if (data[5:0] != 6'(item.best_record.mode) || data[8:6] != 3'(item.best_record.cand_a)
          || data[11:9] != 3'(item.best_record.cand_b) || data[31:12] != 20'(item.best_record.cost)) begin
        fail($sformatf("%s %0dx%0d, %0d candidates: mode %0d pair (%0d, %0d) cost %0d, expected %0d (%0d, %0d) %0d",
                       name, item.cu.width, item.cu.height, item.count, data[5:0], data[8:6], data[11:9], data[31:12],
                       item.best_record.mode, item.best_record.cand_a, item.best_record.cand_b,
                       item.best_record.cost));
      end
    end
  endfunction

  bit core_reset_reported = 1'b0;
  int err_ready_reset_edges = 0;

  always @(negedge clk) begin : result_monitor
    if (checking && core_reset_edges > 0 && err_ready && core_reset_edges + 1 > err_ready_reset_edges) begin
      err_ready_reset_edges = core_reset_edges + 1;
    end
    if (core_reset_edges >= CORE_RESET_SETTLE) begin
      if ((err_ready || res_valid) && !core_reset_reported) begin
        fail($sformatf("err_ready %0d, res_valid %0d during core reset", err_ready, res_valid));
        core_reset_reported = 1'b1;
      end
    end else if (rst_n) begin
      core_reset_reported = 1'b0;
    end

    if (checking && !near_core_reset()) begin
      if (result_held) begin
        check(res_valid == 1'b1, "res_valid fell before its transfer");
        check(res_data == held_data, "res_data changed before its transfer");
      end
      if (res_valid && !result_presented) begin
        result_presented = 1'b1;
        present_time = $realtime - high_ns;
      end
      result_held = 1'b0;
      if (res_valid && res_ready) begin
        check_result(res_data);
        result_cycles.push_back(cycle_count + 1);
        result_present_times.push_back(present_time);
        result_presented = 1'b0;
      end else if (res_valid) begin
        result_held = 1'b1;
        held_data = res_data;
      end
    end else begin
      result_held = 1'b0;
      result_presented = 1'b0;
      if (checking && res_valid && res_ready) begin
        // a result leaving as the reset pin falls belongs to the CUs before it
        check_result(res_data);
      end
    end
  end

  // pass-through, eight cycles behind in every cycle
  typedef struct {
    logic valid;
    logic [511:0] data;
  } ref_beat_t;

  ref_beat_t ref_history [$];

  always @(negedge clk) begin : pass_through_monitor
    ref_beat_t now;
    ref_beat_t then_beat;
    now.valid = ref_in_valid;
    now.data = ref_in_data;
    ref_history.push_back(now);
    if (ref_history.size() > 8) begin
      then_beat = ref_history.pop_front();
      if (ref_out_valid !== then_beat.valid || ref_out_data !== then_beat.data) begin
        fail($sformatf("pass-through: ref_out_valid %0d data %h..., expected %0d %h... from eight cycles earlier",
                       ref_out_valid, ref_out_data[511:448], then_beat.valid, then_beat.data[511:448]));
      end
      ref_checked++;
    end
  end

  // register port
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);
  bit axi_reset_reported = 1'b0;
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 1'b0;
  logic [33:0] held_read = '0;

  always @(posedge reg_strobe) begin : axi_monitor
    if (checking && s_axil_awready !== s_axil_wready) begin
      fail($sformatf("awready %0d and wready %0d differ", s_axil_awready, s_axil_wready));
    end
    if (checking && (s_axil_bresp[0] !== 1'b0 || s_axil_rresp[0] !== 1'b0)) begin
      fail($sformatf("bresp %b or rresp %b has bit 0 set", s_axil_bresp, s_axil_rresp));
    end
    if (core_reset_edges >= CORE_RESET_SETTLE || reg_reset_edges >= REG_RESET_SETTLE) begin
      if ((s_axil_awready || s_axil_wready || s_axil_arready) && !axi_reset_reported) begin
        fail($sformatf("register port ready (aw %0d, w %0d, ar %0d) during a reset (core edges %0d, reg edges %0d)",
                       s_axil_awready, s_axil_wready, s_axil_arready, core_reset_edges, reg_reset_edges));
        axi_reset_reported = 1'b1;
      end
    end else begin
      axi_reset_reported = 1'b0;
    end
    if (checking && reg_rst_n && reg_cycle_count - reg_release_cycle > 8) begin
      if (held_bvalid) begin
        check(s_axil_bvalid && s_axil_bresp == held_bresp, "write response changed before bready");
      end
      if (held_rvalid) begin
        check(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == held_read, "read response changed before rready");
      end
    end
    held_bvalid = s_axil_bvalid && !s_axil_bready;
    held_bresp = s_axil_bresp;
    held_rvalid = s_axil_rvalid && !s_axil_rready;
    held_read = {s_axil_rresp, s_axil_rdata};
  end

  // waits until the drive point of the current reg_clk cycle, or of the next one once it has passed
  task automatic reg_drive_point();
    realtime since;
    since = $realtime - last_reg_edge;
    if (since >= 0.0 && since <= DRIVE_DELAY + 0.0005) begin
      if (since < DRIVE_DELAY - 0.0005) begin
        #(DRIVE_DELAY - since);
      end
    end else begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // one agent process per channel runs the handshake and the tasks only post to it, because Verilator
  // inlines a task at every call and the bench would otherwise take minutes to compile
  typedef struct {
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    longint accept_cycle;
    bit completed;
  } transfer_t;

  transfer_t write_transfer;
  transfer_t read_transfer;
  bit write_posted = 1'b0;
  bit write_served = 1'b0;
  bit read_posted = 1'b0;
  bit read_served = 1'b0;

  initial begin : write_agent
    int waited;
    forever begin
      wait (write_posted);
      write_posted = 1'b0;
      write_transfer.completed = 1'b0;
      write_transfer.response = 2'b11;
      write_transfer.accept_cycle = -1;
      reg_drive_point();
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = write_transfer.address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = write_transfer.data;
      s_axil_wstrb = write_transfer.strobe;
      waited = 0;
      // a transfer offered during a reset stays offered until it is accepted
      forever begin
        @(posedge reg_strobe);
        if (s_axil_awready && s_axil_wready) begin
          write_transfer.accept_cycle = cycle_count;
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("write to %h never accepted", write_transfer.address));
          break;
        end
      end
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_awaddr = 8'($urandom);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
      if (write_transfer.accept_cycle >= 0) begin
        waited = 0;
        forever begin
          @(posedge reg_strobe);
          if (!reg_rst_n) begin
            break;
          end
          if (s_axil_bvalid && s_axil_bready) begin
            write_transfer.response = s_axil_bresp;
            write_transfer.completed = 1'b1;
            break;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("no write response for %h", write_transfer.address));
            break;
          end
        end
      end

      // the handshake seen at the sample point completes at the next edge
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      write_served = 1'b1;
    end
  end

  initial begin : read_agent
    int waited;
    forever begin
      wait (read_posted);
      read_posted = 1'b0;
      read_transfer.completed = 1'b0;
      read_transfer.response = 2'b11;
      read_transfer.data = '1;
      read_transfer.accept_cycle = -1;
      reg_drive_point();
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_transfer.address;
      waited = 0;
      forever begin
        @(posedge reg_strobe);
        if (s_axil_arready) begin
          read_transfer.accept_cycle = cycle_count;
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("read of %h never accepted", read_transfer.address));
          break;
        end
      end
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 8'($urandom);
      if (read_transfer.accept_cycle >= 0) begin
        waited = 0;
        forever begin
          @(posedge reg_strobe);
          if (!reg_rst_n) begin
            break;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            read_transfer.response = s_axil_rresp;
            read_transfer.data = s_axil_rdata;
            read_transfer.completed = 1'b1;
            break;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("no read response for %h", read_transfer.address));
            break;
          end
        end
      end
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      read_served = 1'b1;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output longint accept_cycle, output bit completed);
    write_lock.get(1);
    write_transfer.address = address;
    write_transfer.data = data;
    write_transfer.strobe = strobe;
    write_served = 1'b0;
    write_posted = 1'b1;
    wait (write_served);
    response = write_transfer.response;
    accept_cycle = write_transfer.accept_cycle;
    completed = write_transfer.completed;
    write_lock.put(1);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint accept_cycle, output bit completed);
    read_lock.get(1);
    read_transfer.address = address;
    read_served = 1'b0;
    read_posted = 1'b1;
    wait (read_served);
    data = read_transfer.data;
    response = read_transfer.response;
    accept_cycle = read_transfer.accept_cycle;
    completed = read_transfer.completed;
    read_lock.put(1);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    longint accept_cycle;
    bit completed;
    axi_write(address, data, strobe, response, accept_cycle, completed);
    check(completed, $sformatf("write of %h to %h did not complete", data, address));
    check(!completed || response == expected_response,
          $sformatf("write of %h to %h: response %b, expected %b", data, address, response, expected_response));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    longint accept_cycle;
    bit completed;
    axi_read(address, data, response, accept_cycle, completed);
    check(completed, $sformatf("read of %h did not complete", address));
    check(!completed || response == expected_response,
          $sformatf("read of %h: response %b, expected %b", address, response, expected_response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string label);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // background reads that keep the register port busy
  bit poll_enable = 1'b0;
  bit poll_active = 1'b0;
  longint polls_completed = 0;

  initial begin : register_poller
    logic [31:0] data;
    logic [1:0] response;
    longint accept_cycle;
    bit completed;
    forever begin
      while (!poll_enable) begin
        @(posedge reg_clk);
      end
      poll_active = 1'b1;
      while (poll_enable) begin
        axi_read(($urandom_range(1) == 0) ? ADDR_STATUS : ADDR_CU_COUNT, data, response, accept_cycle, completed);
        if (completed) begin
          check(response == OKAY, "background read gave an error response");
          polls_completed++;
        end
      end
      poll_active = 1'b0;
    end
  end

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (poll_active) begin
      @(posedge reg_clk);
    end
  endtask

  // waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #(CONTROL_DELAY);
  endtask

  task automatic wait_reg_aligned();
    @(posedge reg_clk);
    #(CONTROL_DELAY - REG_SKEW);
  endtask

  function automatic bit stream_idle();
    return beat_queue.size() == 0 && !beat_driven && expected.size() == 0;
  endfunction

  task automatic wait_idle(input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (!stream_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: %0d beats queued and %0d results missing after %0d cycles",
                       label, beat_queue.size() + int'(beat_driven), expected.size(), max_cycles));
        stream_flush();
        expected.delete();
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_beats(input longint count, input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (beats_accepted < count) begin
      wait_cycles(1);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: only %0d of %0d beats accepted", label, beats_accepted, count));
        return;
      end
    end
  endtask

  task automatic wait_loaded(input longint count, input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (cus_loaded < count) begin
      wait_cycles(1);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: only %0d of %0d CUs loaded", label, cus_loaded, count));
        return;
      end
    end
  endtask

  task automatic wait_results(input longint count, input int max_cycles, input string label);
    int waited;
    waited = 0;
    while (results_checked < count) begin
      wait_cycles(1);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: only %0d of %0d results", label, results_checked, count));
        return;
      end
    end
  endtask

  // error maps and beats
  class stimulus_c;

    static function int level(input int low, input int high);
      return $urandom_range(high, low);
    endfunction

    static function cu_c make_cu(input int width_code, input int height_code, input int count, input int pattern,
                                 input int tag, input int target_mode = 0);
      cu_c cu;
      bit mode_side [64][64];
      int width;
      int height;
      int low_cand;
      int high_cand;
      int step_x;
      int step_y;
      int offset;
      bit side;
      bit main_side;
      bit anti_side;
      int anti_low;
      int anti_high;
      int order [$];
      int value;
      byte unsigned shared_map [3][64][64];

      width = 8 << width_code;
      height = 8 << height_code;
      cu = new(width, height, count, tag);
      for (int c = 0; c < count; c++) begin
        order.push_back(c);
      end
      order.shuffle();
      // the heavy split leaves candidate 0 out of the best pair, so its large pair costs must rank behind
      if (pattern == PATTERN_HEAVY) begin
        order.delete();
        for (int c = 1; c < count; c++) begin
          order.push_back(c);
        end
        order.shuffle();
        order.push_back(0);
      end
      low_cand = order[0];
      high_cand = order[1];
      anti_low = (count > 3) ? order[2] : -1;
      anti_high = (count > 3) ? order[3] : -1;
      offset = $urandom_range(width / 8) - width / 16;
      if (pattern == PATTERN_NEAR || pattern == PATTERN_TWINS) begin
        for (int k = 0; k < 3; k++) begin
          for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
              shared_map[k][y][x] = 8'(level(90, 250));
            end
          end
        end
      end
      if (pattern == PATTERN_MODE || pattern == PATTERN_HEAVY) begin
        for (int y = 0; y < height; y++) begin
          for (int x = 0; x < width; x++) begin
            mode_side[y][x] = side_a(target_mode, width, height, x, y);
          end
        end
      end
      if (pattern == PATTERN_MODE) begin
        for (int y = 0; y < height; y++) begin
          for (int x = 0; x < width; x++) begin
            shared_map[0][y][x] = 8'(mode_side[y][x] ? level(0, 8) : level(120, 255));
            shared_map[1][y][x] = 8'(mode_side[y][x] ? level(120, 255) : level(0, 8));
          end
        end
      end
      do begin
        step_x = $urandom_range(16) - 8;
        step_y = $urandom_range(16) - 8;
      end while (step_x == 0 && step_y == 0);

      for (int c = 0; c < 6; c++) begin
        for (int y = 0; y < 64; y++) begin
          for (int x = 0; x < 64; x++) begin
            value = 0;
            if (c < count && x < width && y < height) begin
              case (pattern)
                PATTERN_DIAGONAL: begin
                  // one pair of candidates splits along each diagonal, so every tile finds a slanted line
                  main_side = (x * height - y * width + offset * width) > 0;
                  anti_side = ((width - 1 - x) * height - y * width - offset * width) > 0;
                  if (c == low_cand) begin
                    value = main_side ? level(0, 40) : level(150, 255);
                  end else if (c == high_cand) begin
                    value = main_side ? level(150, 255) : level(0, 40);
                  end else if (c == anti_low) begin
                    value = anti_side ? level(0, 40) : level(150, 255);
                  end else if (c == anti_high) begin
                    value = anti_side ? level(150, 255) : level(0, 40);
                  end else begin
                    value = level(60, 230);
                  end
                end
                PATTERN_LINE: begin
                  side = ((2 * x + 1 - width) * step_x + (2 * y + 1 - height) * step_y + 4 * offset) > 0;
                  if (c == low_cand) begin
                    value = side ? level(0, 30) : level(100, 255);
                  end else if (c == high_cand) begin
                    value = side ? level(100, 255) : level(0, 30);
                  end else begin
                    value = level(20, 200);
                  end
                end
                // with four or more candidates the pair has near copies, whose pairs tie with it
                PATTERN_MODE: begin
                  if (c == low_cand) begin
                    value = int'(shared_map[0][y][x]);
                  end else if (c == high_cand) begin
                    value = int'(shared_map[1][y][x]);
                  end else if (c == anti_low) begin
                    value = int'(shared_map[0][y][x]) + level(0, 1);
                  end else if (c == anti_high) begin
                    value = (shared_map[1][y][x] == 8'd255) ? 255 : int'(shared_map[1][y][x]) + level(0, 1);
                  end else begin
                    value = level(60, 255);
                  end
                end
                PATTERN_HEAVY: begin
                  if (c == low_cand) begin
                    value = mode_side[y][x] ? level(128, 140) : level(245, 255);
                  end else if (c == high_cand) begin
                    value = mode_side[y][x] ? level(245, 255) : level(128, 140);
                  end else begin
                    value = level(200, 255);
                  end
                end
                PATTERN_NEAR: value = int'(shared_map[0][y][x]) + level(0, 2);
                PATTERN_TWINS: value = int'(shared_map[c / 2][y][x]);
                PATTERN_ZERO: value = 0;
                PATTERN_SAME: value = (x * 37 + y * 11 + tag) % 256;
                PATTERN_FULL: value = 255;
                PATTERN_SMALL: value = level(0, 2);
                default: value = level(0, 255);
              endcase
            end
            cu.err[c][y][x] = 8'(value);
          end
        end
      end
      return cu;
    endfunction

    static function logic [127:0] subblock_word(input cu_c cu, input int cand, input int sb_x, input int sb_y);
      logic [127:0] word;
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          word[8 * (4 * j + i) +: 8] = cu.err[cand][4 * sb_y + j][4 * sb_x + i];
        end
      end
      return word;
    endfunction

    static function logic [127:0] random_word();
      logic [127:0] word;
      for (int k = 0; k < 4; k++) begin
        word[32 * k +: 32] = $urandom();
      end
      return word;
    endfunction

    // a data beat with both halves empty and random contents
    static function beat_t blank_beat(input int id);
      beat_t beat;
      beat.header = 1'b0;
      beat.last = 1'b0;
      beat.half_valid = 2'b00;
      beat.cand = 6'($urandom_range(63));
      beat.pos = 16'($urandom_range(65535));
      beat.data = {random_word(), random_word()};
      beat.cu_id = id;
      return beat;
    endfunction

    static function void put_half(inout beat_t beat, input int h, input cu_c cu, input int cand, input int sb_x,
                                  input int sb_y);
      beat.half_valid[h] = 1'b1;
      beat.cand[3 * h +: 3] = 3'(cand);
      beat.pos[8 * h +: 8] = {4'(sb_y), 4'(sb_x)};
      beat.data[128 * h +: 128] = subblock_word(cu, cand, sb_x, sb_y);
    endfunction

    static function beat_t header_beat(input int id, input int width_code, input int height_code,
                                       input int raw_count, input int tag, input bit last);
      beat_t beat;
      beat = blank_beat(id);
      beat.header = 1'b1;
      beat.last = last;
      beat.half_valid = 2'($urandom_range(3));
      beat.data[15:0] = {8'(tag), 1'b0, 3'(raw_count), 2'(height_code), 2'(width_code)};
      return beat;
    endfunction

    // every half of the CU, paired so that no beat names one candidate twice
    static function void data_beats(input cu_c cu, input int id, input int order, output beat_t beats [$]);
      half_t halves [$];
      half_t half;
      int pairs [$];
      half_t first;
      half_t second;
      beat_t beat;
      int h;

      beats.delete();
      for (int sb_y = 0; sb_y < cu.height / 4; sb_y++) begin
        for (int sb_x = 0; sb_x < cu.width / 4; sb_x++) begin
          for (int c = 0; c < cu.cand_count; c++) begin
            half.cand = c;
            half.sb_x = sb_x;
            half.sb_y = sb_y;
            halves.push_back(half);
          end
        end
      end
      for (int k = 0; k < halves.size(); k += 2) begin
        pairs.push_back(k);
      end
      if (order == ORDER_SHUFFLED) begin
        pairs.shuffle();
      end
      foreach (pairs[p]) begin
        first = halves[pairs[p]];
        second = halves[pairs[p] + 1];
        if (order == ORDER_SHUFFLED && $urandom_range(99) < 15) begin
          h = $urandom_range(1);
          beat = blank_beat(id);
          put_half(beat, h, cu, first.cand, first.sb_x, first.sb_y);
          beats.push_back(beat);
          h = $urandom_range(1);
          beat = blank_beat(id);
          put_half(beat, h, cu, second.cand, second.sb_x, second.sb_y);
          beats.push_back(beat);
        end else begin
          h = (order == ORDER_SHUFFLED) ? $urandom_range(1) : 0;
          beat = blank_beat(id);
          put_half(beat, h, cu, first.cand, first.sb_x, first.sb_y);
          put_half(beat, 1 - h, cu, second.cand, second.sb_x, second.sb_y);
          beats.push_back(beat);
        end
      end
    endfunction

  endclass

  function automatic int register_cu(input cu_c cu, input int width_code, input int height_code, input int count,
                                     input bit errored);
    expect_c item;
    item = new;
    item.id = cu_table.size();
    item.tag = cu.tag;
    item.width_code = width_code;
    item.height_code = height_code;
    item.count = count;
    item.errored = errored;
    item.cu = cu;
    item.modelled = 1'b0;
    cu_table.push_back(item);
    return item.id;
  endfunction

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    return tag;
  endfunction

  // queues one well-formed CU and returns its id
  function automatic int send_cu(input int width_code, input int height_code, input int count, input int pattern,
                                 input int order, input int target_mode = 0);
    cu_c cu;
    int id;
    beat_t beats [$];
    cu = stimulus_c::make_cu(width_code, height_code, count, pattern, take_tag(), target_mode);
    id = register_cu(cu, width_code, height_code, count, 1'b0);
    stimulus_c::data_beats(cu, id, order, beats);
    beats[beats.size() - 1].last = 1'b1;
    beat_queue.push_back(stimulus_c::header_beat(id, width_code, height_code, count, cu.tag, 1'b0));
    foreach (beats[k]) begin
      beat_queue.push_back(beats[k]);
    end
    return id;
  endfunction

  // resets
  task automatic core_reset_pulse(input int low_cycles);
    stream_flush();
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(CONTROL_DELAY);
    expected.delete();
    expected_sequence = 0;
    results_since_reset = 0;
    errored_since_reset = 0;
    rst_n = 1'b1;
    core_release_cycle = cycle_count;
  endtask

  task automatic reg_reset_pulse(input int low_reg_cycles);
    wait_reg_aligned();
    reg_rst_n = 1'b0;
    repeat (low_reg_cycles) @(posedge reg_clk);
    #(CONTROL_DELAY - REG_SKEW);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle_count;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    stream_hold = 1'b0;
    repeat (16) @(posedge reg_clk);
    #(CONTROL_DELAY - REG_SKEW);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_release_cycle = cycle_count;
    reg_release_cycle = reg_cycle_count;
    checking = 1'b1;
    wait_cycles(12);
  endtask

  // final register view of the counters
  task automatic check_counters(input string label);
    expect_register(ADDR_CU_COUNT, '1, 32'(results_since_reset), {label, ": CU_COUNT"});
    expect_register(ADDR_ERROR_COUNT, '1, 32'(errored_since_reset), {label, ": ERROR_COUNT"});
  endtask

  task automatic wait_bist_done(input int max_cycles, input string label, output logic [31:0] status,
                                output longint last_busy_cycle);
    logic [31:0] data;
    logic [1:0] response;
    longint accept_cycle;
    bit completed;
    longint start;
    start = cycle_count;
    last_busy_cycle = -1;
    forever begin
      axi_read(ADDR_STATUS, data, response, accept_cycle, completed);
      check(completed && response == OKAY, {label, ": STATUS read failed"});
      if (data[STATUS_BIST_DONE]) begin
        status = data;
        return;
      end
      if (!data[STATUS_BIST_BUSY]) begin
        fail($sformatf("%s: STATUS %h shows neither bist_busy nor bist_done", label, data));
        status = data;
        return;
      end
      last_busy_cycle = accept_cycle;
      if (cycle_count - start > max_cycles) begin
        fail($sformatf("%s: BIST not done after %0d cycles", label, max_cycles));
        status = data;
        return;
      end
      wait_cycles(20);
    end
  endtask

  // search passes at the SRAM pins
  localparam int SRAMS_PER_BUFFER = 6;
  localparam int CU64_WORDS = 256;

  // A read taken by the macros at one edge reaches the tiles' bcast_in registers four edges later,
  // through the read register, bcast_launch, bcast_stage and bcast_in.
  localparam int BROADCAST_STAGES = 4;

  class read_pass_c;
    int buffer;
    realtime first_edge;
    realtime last_edge;
    int addresses [$];
  endclass

  // Every search read takes one word from all six macros of one buffer, and a pass is a run of such
  // reads on consecutive edges. The coarse and refine passes of a search read the same words of the
  // same buffer, with the survivor wait between them, so they alternate.
  function automatic void find_passes(ref read_pass_c passes [$]);
    real cycle_ns;
    int at;
    read_pass_c pass;

    cycle_ns = high_ns + low_ns;
    passes.delete();
    at = 0;
    while (at < gpm_sram_fault_pkg::reads.size()) begin
      realtime read_edge;
      int buffer;
      int address;
      bit [11:0] readers;

      read_edge = gpm_sram_fault_pkg::reads[at].edge_ns;
      buffer = gpm_sram_fault_pkg::reads[at].sram / SRAMS_PER_BUFFER;
      address = gpm_sram_fault_pkg::reads[at].address;
      readers = '0;
      while (at < gpm_sram_fault_pkg::reads.size() && gpm_sram_fault_pkg::reads[at].edge_ns - read_edge < 0.25 * cycle_ns) begin
        check(gpm_sram_fault_pkg::reads[at].sram / SRAMS_PER_BUFFER == buffer
              && gpm_sram_fault_pkg::reads[at].address == address,
              $sformatf("sustained: SRAM %0d reads word %0d at %0.3f ns, apart from SRAM %0d word %0d",
                        gpm_sram_fault_pkg::reads[at].sram, gpm_sram_fault_pkg::reads[at].address, read_edge,
                        buffer * SRAMS_PER_BUFFER, address));
        readers[gpm_sram_fault_pkg::reads[at].sram] = 1'b1;
        at++;
      end
      check(readers == 12'h03F << (buffer * SRAMS_PER_BUFFER),
            $sformatf("sustained: SRAMs %b read at %0.3f ns, not the six of one buffer", readers, read_edge));

      if (passes.size() > 0 && passes[passes.size() - 1].buffer == buffer
          && read_edge - passes[passes.size() - 1].last_edge < 1.25 * cycle_ns) begin
        pass = passes[passes.size() - 1];
      end else begin
        pass = new();
        pass.buffer = buffer;
        pass.first_edge = read_edge;
        passes.push_back(pass);
      end
      pass.last_edge = read_edge;
      pass.addresses.push_back(address);
    end
  endfunction

  // sustained
  task automatic run_sustained();
    int worst;
    int interval;
    int sample_result;
    read_pass_c passes [$];
    read_pass_c coarse;
    read_pass_c refine;
    real cycle_ns;
    realtime beats_start;
    realtime beats_end;
    realtime window_start;
    realtime window_end;

    ref_valid_percent = 100;
    res_ready_percent = 100;
    gap_percent = 0;
    gpm_sram_fault_pkg::reads.delete();
    gpm_sram_fault_pkg::read_trace = 1'b1;
    for (int n = 0; n < 8; n++) begin
      void'(send_cu(3, 3, 6, PATTERN_DIAGONAL, ORDER_RASTER));
    end
    wait_idle(12000, "sustained");
    gpm_sram_fault_pkg::read_trace = 1'b0;

    if (result_cycles.size() < 8) begin
      fail("sustained: fewer than eight results");
      return;
    end
    worst = 0;
    for (int k = 2; k < result_cycles.size(); k++) begin
      interval = int'(result_cycles[k] - result_cycles[k - 1]);
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE cu64_cycles %0d", worst);
    check(worst <= 800, $sformatf("sustained: %0d cycles between results, more than 800", worst));

    // refine pass of the sixth search, while the seventh CU loads
    sample_result = 5;
    find_passes(passes);
    if (passes.size() != 2 * result_cycles.size()) begin
      fail($sformatf("sustained: %0d search passes read at the SRAMs for %0d results", passes.size(),
                     result_cycles.size()));
      return;
    end
    coarse = passes[2 * sample_result];
    refine = passes[2 * sample_result + 1];
    check(refine.buffer == coarse.buffer && refine.addresses == coarse.addresses,
          "sustained: the refine pass does not read the coarse pass's words of its buffer again");
    check(refine.addresses.size() == CU64_WORDS,
          $sformatf("sustained: the refine pass reads %0d words, expected %0d", refine.addresses.size(), CU64_WORDS));

    // The refine beats stand in the tiles' bcast_in registers from the rising edge beats_start to the
    // one before beats_end. The window runs from the falling edge before the first beat to the
    // falling edge in the last beat's cycle, because power counts the toggles after its start and
    // up to its end.
    cycle_ns = high_ns + low_ns;
    beats_start = refine.first_edge + BROADCAST_STAGES * cycle_ns;
    beats_end = refine.last_edge + (BROADCAST_STAGES + 1) * cycle_ns;
    check(result_present_times[sample_result] > beats_end,
          "sustained: the sixth result is presented before the refine beats of its search end");
    window_start = beats_start - low_ns;
    window_end = beats_end - low_ns;

    // a window ending 32 cycles ahead of the result, which the check must refuse
    if ($test$plusargs("window_from_result")) begin
      window_end = result_present_times[sample_result] - 32.0 * cycle_ns;
      window_start = window_end - real'(CU64_WORDS) * cycle_ns;
    end

    check(window_end > window_start && window_start >= beats_start - low_ns - 0.001
          && window_end <= beats_end - low_ns + 0.001,
          $sformatf("sustained: power window %0.3f to %0.3f ns leaves the refine beats at the tiles, %0.3f to %0.3f ns",
                    window_start, window_end, beats_start, beats_end));
    $display("FIGURE refine_start_ns %0.3f", window_start);
    $display("FIGURE refine_end_ns %0.3f", window_end);
  endtask

  // two and four candidates, bound by the search
  task automatic run_candidates();
    int counts [8] = '{4, 2, 4, 4, 2, 2, 4, 2};
    int modes [$];
    ref_valid_percent = 50;
    res_ready_percent = 100;
    foreach (counts[n]) begin
      void'(send_cu(3, 3, counts[n], (n % 2 == 0) ? PATTERN_LINE : PATTERN_NOISE, n % 2));
    end
    wait_idle(12000, "candidates");

    // near ties, where every candidate copies one map with a little noise or candidates come in
    // identical pairs, so that small cost differences and the tie-break order decide the result
    for (int n = 0; n < 32; n++) begin
      void'(send_cu($urandom_range(3), $urandom_range(3), $urandom_range(6, 2),
                    (n % 4 == 3) ? PATTERN_TWINS : PATTERN_NEAR, n % 2));
    end
    wait_idle(20000, "near ties");

    // every mode as the split of two candidates with large errors, whose pair costs reach 2^22 eighths
    modes.delete();
    for (int mode = 0; mode < 64; mode++) begin
      modes.push_back(mode);
    end
    modes.shuffle();
    foreach (modes[k]) begin
      void'(send_cu(3, 3, $urandom_range(4, 3), PATTERN_HEAVY, k % 2, modes[k]));
    end
    wait_idle(60000, "heavy splits");
    check(results_checked == 104, "candidates: 104 results expected");
  endtask

  // all sixteen sizes, then 8x8 back to back
  task automatic run_mixed_sizes();
    int sizes [$];
    int modes [$];
    int pattern;
    for (int s = 0; s < 16; s++) begin
      sizes.push_back(s);
    end
    sizes.shuffle();
    gap_percent = 10;
    res_ready_percent = 80;
    foreach (sizes[k]) begin
      pattern = (k < 4) ? k + PATTERN_ZERO : $urandom_range(PATTERN_LINE, PATTERN_NOISE);
      void'(send_cu(sizes[k] % 4, sizes[k] / 4, $urandom_range(6, 2), pattern, $urandom_range(1)));
    end
    wait_idle(20000, "mixed sizes");

    gap_percent = 0;
    res_ready_percent = 100;
    for (int n = 0; n < 16; n++) begin
      void'(send_cu(0, 0, $urandom_range(6, 2), (n % 3 == 0) ? PATTERN_NOISE : PATTERN_LINE, n % 2));
    end
    wait_idle(6000, "8x8 run");

    // every partition mode as the exact split of two candidates at the four sizes of 8 and 16, whose
    // samples on the line fall on other places in the subblock than in larger CUs
    for (int mode = 0; mode < 64; mode++) begin
      for (int size = 0; size < 4; size++) begin
        void'(send_cu(size % 2, size / 2, $urandom_range(6, 2), PATTERN_MODE, size % 2, mode));
      end
      if (mode % 16 == 15) begin
        wait_idle(8000, "small CUs per mode");
      end
    end

    // every partition mode twice as the exact split of two candidates, at two random sizes
    for (int round = 0; round < 2; round++) begin
      modes.delete();
      for (int mode = 0; mode < 64; mode++) begin
        modes.push_back(mode);
      end
      modes.shuffle();
      foreach (modes[k]) begin
        void'(send_cu($urandom_range(2), $urandom_range(2), $urandom_range(6, 2), PATTERN_MODE, k % 2, modes[k]));
      end
      wait_idle(20000, "one CU per mode");
    end
    check(results_checked == 416, "mixed sizes: 416 results expected");
  endtask

  // with results held the stream stops after two searched CUs and one loaded CU
  task automatic stall_phase(input int width_code, input int count, input int cus, input int hold_cycles,
                             input string label);
    longint headers_before;
    longint results_before;
    logic [31:0] status;
    headers_before = headers_accepted;
    results_before = results_checked;
    res_ready_percent = 0;
    for (int n = 0; n < cus; n++) begin
      void'(send_cu(width_code, width_code, count, PATTERN_LINE, n % 2));
    end
    wait_cycles(hold_cycles);
    check(results_checked == results_before, {label, ": a result left with res_ready low"});
    check(headers_accepted - headers_before == 3,
          $sformatf("%s: %0d CUs accepted with results held, expected 3", label, headers_accepted - headers_before));
    check(!err_ready, {label, ": err_ready high with both result slots and the loading buffer full"});
    read_status(status);
    check(status[STATUS_RESULT_VALID] == 1'b1, {label, ": STATUS.result_valid low with a result waiting"});
    res_ready_percent = 100;
    wait_idle(8 * 1000 * (width_code + 1), label);
  endtask

  task automatic run_result_stall();
    ref_valid_percent = 50;
    stall_phase(0, 6, 8, 800, "8x8 stall");
    stall_phase(3, 6, 5, 3000, "64x64 stall");

    // One slot is freed while a long search holds the other and a loaded CU waits. The waiting CU then starts
    // on the freed slot while the long search's result is still being formed.
    for (int round = 0; round < 2; round++) begin
      res_ready_percent = 0;
      void'(send_cu(0, 0, 6, PATTERN_LINE, 1));
      void'(send_cu(3, 3, 2, PATTERN_NOISE, 0));
      void'(send_cu(0, 0, 4, PATTERN_LINE, 1));
      void'(send_cu(1, 1, 3, PATTERN_LINE, 0));
      wait_loaded(cus_loaded + 3, 2000, "slot reuse");
      wait_cycles(round == 0 ? 100 : 330);
      res_ready_percent = 100;
      wait_results(results_checked + 1, 200, "slot reuse");
      res_ready_percent = 0;
      wait_cycles(400);
      res_ready_percent = 100;
      wait_idle(3000, "slot reuse");
    end

    // sparse and bursty readies against mixed lengths of search
    res_ready_percent = 5;
    for (int n = 0; n < 12; n++) begin
      case (n % 4)
        0: void'(send_cu(0, 0, 6, PATTERN_LINE, 1));
        1: void'(send_cu(3, 3, 2, PATTERN_NOISE, 0));
        2: void'(send_cu(1, 0, 3, PATTERN_LINE, 1));
        default: void'(send_cu(0, 1, 2, PATTERN_NOISE, 1));
      endcase
    end
    for (int k = 0; k < 40 && !stream_idle(); k++) begin
      res_ready_percent = (k % 2 == 0) ? 0 : 60;
      wait_cycles($urandom_range(150, 20));
    end
    res_ready_percent = 100;
    wait_idle(10000, "random readies");
    check(results_checked == 33, "result stall: 33 results expected");
  endtask

  // core reset in mid-traffic
  task automatic run_core_reset();
    logic [31:0] status;
    longint start_beats;

    ref_valid_percent = 100;
    res_ready_percent = 100;

    // during a 64x64 load and search
    for (int n = 0; n < 3; n++) begin
      void'(send_cu(3, 3, 6, PATTERN_LINE, 0));
    end
    wait_beats(769 + 300, 3000, "core reset, first load");
    core_reset_pulse(6);
    wait_cycles(2);
    void'(send_cu(1, 1, 5, PATTERN_LINE, 1));
    void'(send_cu(3, 3, 4, PATTERN_NOISE, 0));
    void'(send_cu(0, 0, 3, PATTERN_LINE, 1));
    wait_idle(5000, "after the first core reset");
    check_counters("after the first core reset");

    // with both result slots full and a CU loaded, for the shortest allowed time
    res_ready_percent = 0;
    for (int n = 0; n < 6; n++) begin
      void'(send_cu(0, 0, 6, PATTERN_NOISE, 1));
    end
    wait_cycles(300);
    core_reset_pulse(4);
    res_ready_percent = 100;
    wait_cycles(2);
    for (int n = 0; n < 4; n++) begin
      void'(send_cu(0, 1, 2 + n, PATTERN_LINE, 1));
    end
    wait_idle(3000, "after the second core reset");
    check_counters("after the second core reset");

    // in every cycle of a short search, from the last beat to past the result
    for (int offset = 0; offset < 80; offset++) begin
      void'(send_cu(0, 0, 6, PATTERN_LINE, 0));
      wait_loaded(cus_loaded + 1, 200, "core reset sweep");
      wait_cycles(offset);
      core_reset_pulse(4);
      wait_cycles(2);
      void'(send_cu(0, 0, 4, PATTERN_LINE, 1));
      wait_idle(400, "core reset sweep");
    end
    check_counters("after the core reset sweep");

    // during a BIST run, which the reset aborts
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    wait_cycles(600);
    read_status(status);
    check(status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE], "core reset: BIST not running before the reset");
    core_reset_pulse(8);
    wait_cycles(16);
    read_status(status);
    check(status[7:0] == 8'h00, $sformatf("core reset: STATUS %h after aborting BIST, expected 0", status));
    expect_register(ADDR_BIST_RESULT, 32'h0FFF_0FFF, 32'h0, "core reset: BIST_RESULT after abort");
    start_beats = beats_accepted;
    void'(send_cu(3, 3, 6, PATTERN_DIAGONAL, 0));
    void'(send_cu(1, 2, 6, PATTERN_LINE, 1));
    wait_idle(4000, "after aborting BIST");
    check(beats_accepted > start_beats, "core reset: no traffic after the aborted BIST");
    check_counters("after aborting BIST");
    if (err_ready_reset_edges > 0) begin
      $display("core reset: err_ready low from at most %0d clk edges after the pin fell", err_ready_reset_edges);
    end
  endtask

  // BIST checks
  task automatic check_bist_run(input int max_cycles, input string label, output longint last_busy_cycle);
    logic [31:0] status;
    wait_bist_done(max_cycles, label, status, last_busy_cycle);
    check(status[STATUS_BIST_DONE] && status[STATUS_BIST_PASS] && !status[STATUS_BIST_BUSY],
          $sformatf("%s: STATUS %h at the end of BIST, expected done and pass", label, status));
    expect_register(ADDR_BIST_RESULT, 32'h0FFF_0FFF, 32'h0, {label, ": BIST_RESULT"});
  endtask

  // the first CU queued after a start opens only once March C- has had time to run
  task automatic check_held_back(input int id, input longint drained_cycle, input longint last_busy_cycle,
                                 input string label);
    longint header_cycle;
    header_cycle = cu_table[id].header_cycle;
    check(header_cycle > last_busy_cycle,
          $sformatf("%s: CU header accepted in cycle %0d while BIST was busy in cycle %0d", label, header_cycle,
                    last_busy_cycle));
    check(header_cycle - drained_cycle >= 2500,
          $sformatf("%s: stream reopened %0d cycles after the results drained, too soon for March C-", label,
                    header_cycle - drained_cycle));
  endtask

  // BIST started during a load
  task automatic run_bist_load();
    logic [31:0] status;
    longint last_busy_cycle;
    longint drained_cycle;
    int held_back;

    ref_valid_percent = 50;
    res_ready_percent = 100;
    void'(send_cu(3, 3, 6, PATTERN_LINE, 0));
    void'(send_cu(3, 3, 6, PATTERN_NOISE, 0));
    held_back = send_cu(1, 1, 4, PATTERN_LINE, 1);
    void'(send_cu(3, 3, 6, PATTERN_DIAGONAL, 0));
    void'(send_cu(0, 0, 5, PATTERN_LINE, 1));

    // start in the middle of the second CU
    wait_beats(769 + 300, 3000, "BIST during load");
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    read_status(status);
    check(status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE] && !status[STATUS_BIST_PASS],
          $sformatf("BIST during load: STATUS %h after the start, expected busy", status));
    expect_register(ADDR_BIST_RESULT, 32'h0FFF_0FFF, 32'h0, "BIST during load: BIST_RESULT after the start");

    wait_loaded(2, 2000, "BIST during load");
    wait_results(2, 3000, "BIST during load");
    drained_cycle = cycle_count;
    read_status(status);
    check(status[STATUS_STREAM_CLOSED] && status[STATUS_BIST_BUSY],
          $sformatf("BIST during load: STATUS %h after the drain, expected stream_closed and bist_busy", status));
    check_bist_run(8000, "BIST during load", last_busy_cycle);
    wait_idle(8000, "after BIST during load");
    check_held_back(held_back, drained_cycle, last_busy_cycle, "BIST during load");
    check(results_checked == 5, "BIST during load: five results expected");
    check_counters("BIST during load");
  endtask

  // BIST started during a search, also with results held
  task automatic run_bist_search();
    logic [31:0] status;
    longint last_busy_cycle;
    longint drained_cycle;
    longint headers_before;
    int held_back;

    ref_valid_percent = 50;
    res_ready_percent = 100;

    // search running, no CU open
    void'(send_cu(3, 3, 6, PATTERN_LINE, 0));
    wait_loaded(1, 2000, "BIST during search");
    wait_cycles(80);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    wait_cycles(10);
    held_back = send_cu(0, 0, 6, PATTERN_LINE, 1);
    void'(send_cu(1, 0, 3, PATTERN_NOISE, 0));
    wait_results(1, 2000, "BIST during search");
    drained_cycle = cycle_count;
    check_bist_run(8000, "BIST during search", last_busy_cycle);
    wait_idle(3000, "after BIST during search");
    check_held_back(held_back, drained_cycle, last_busy_cycle, "BIST during search");

    // two results held in their slots keep BIST waiting
    res_ready_percent = 0;
    void'(send_cu(3, 3, 4, PATTERN_LINE, 1));
    void'(send_cu(0, 0, 2, PATTERN_NOISE, 0));
    wait_loaded(5, 3000, "BIST with results held");
    wait_cycles(100);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    wait_cycles(10);
    headers_before = headers_accepted;
    held_back = send_cu(2, 1, 6, PATTERN_LINE, 0);
    wait_cycles(4000);
    read_status(status);
    check(status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE],
          $sformatf("BIST with results held: STATUS %h, expected busy and not done", status));
    check(status[STATUS_RESULT_VALID] && status[STATUS_STREAM_CLOSED],
          $sformatf("BIST with results held: STATUS %h, expected result_valid and stream_closed", status));
    check(headers_accepted == headers_before, "BIST with results held: a CU header was accepted");
    check(results_checked == 3, "BIST with results held: a result left with res_ready low");
    res_ready_percent = 100;
    wait_results(5, 2000, "BIST with results held");
    drained_cycle = cycle_count;
    check_bist_run(8000, "BIST with results held", last_busy_cycle);
    wait_idle(3000, "after BIST with results held");
    check_held_back(held_back, drained_cycle, last_busy_cycle, "BIST with results held");
    check(results_checked == 6, "BIST during search: six results expected");
    check_counters("BIST during search");
  endtask

  // stuck bits found by BIST
  task automatic fault_run(input int sram, input int address, input int bit_index, input bit value,
                           input int restart_after, output longint duration);
    logic [31:0] status;
    logic [31:0] result;
    longint last_busy_cycle;
    longint start;
    string label;

    label = $sformatf("BIST with SRAM %0d address %h bit %0d stuck at %0d", sram, address, bit_index, value);
    gpm_sram_fault_pkg::fault_sram = sram;
    gpm_sram_fault_pkg::fault_address = address;
    gpm_sram_fault_pkg::fault_bit = bit_index;
    gpm_sram_fault_pkg::fault_value = value;
    gpm_sram_fault_pkg::fault_enable = 1'b1;

    start = cycle_count;
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    if (restart_after > 0) begin
      wait_cycles(restart_after);
      reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    end
    wait_bist_done(8000, label, status, last_busy_cycle);
    duration = cycle_count - start;
    check(status[STATUS_BIST_DONE] && !status[STATUS_BIST_PASS] && !status[STATUS_BIST_BUSY],
          $sformatf("%s: STATUS %h, expected done without pass", label, status));
    reg_read(ADDR_BIST_RESULT, result);
    check(result[11:0] == 12'(1 << sram), $sformatf("%s: failing map %h", label, result[11:0]));
    check(result[23:16] == 8'(address), $sformatf("%s: first failing address %h", label, result[23:16]));
    check(result[27:24] == 4'(sram), $sformatf("%s: first failing SRAM %0d", label, result[27:24]));
    gpm_sram_fault_pkg::fault_enable = 1'b0;
  endtask

  // a stuck bit in every SRAM at once, each stuck at its bit of values, which must hold at least two
  // ones. March C- reads zeros first, so the first failure is the lowest address stuck at 1, and two
  // SRAMs stuck at 1 share that address, so that the lower index must be the one reported.
  task automatic stuck_run(input logic [11:0] values);
    logic [31:0] status;
    logic [31:0] result;
    longint last_busy_cycle;
    int first_address;
    int first_sram;
    int shared;
    string label;

    foreach (gpm_sram_fault_pkg::stuck_address[n]) begin
      gpm_sram_fault_pkg::stuck_address[n] = $urandom_range(255, 16);
      gpm_sram_fault_pkg::stuck_bit[n] = $urandom_range(127);
    end
    first_address = $urandom_range(15);
    first_sram = $urandom_range(11);
    while (!values[first_sram]) begin
      first_sram = (first_sram + 1) % 12;
    end
    shared = (first_sram + 1) % 12;
    while (!values[shared]) begin
      shared = (shared + 1) % 12;
    end
    gpm_sram_fault_pkg::stuck_address[first_sram] = first_address;
    gpm_sram_fault_pkg::stuck_address[shared] = first_address;
    if (shared < first_sram) begin
      first_sram = shared;
    end
    gpm_sram_fault_pkg::stuck_value = values;
    gpm_sram_fault_pkg::stuck_enable = '1;

    label = $sformatf("BIST with a stuck bit in every SRAM, values %h", values);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    wait_bist_done(8000, label, status, last_busy_cycle);
    check(status[STATUS_BIST_DONE] && !status[STATUS_BIST_PASS] && !status[STATUS_BIST_BUSY],
          $sformatf("%s: STATUS %h, expected done without pass", label, status));
    reg_read(ADDR_BIST_RESULT, result);
    check(result[11:0] == 12'hFFF, $sformatf("%s: failing map %h", label, result[11:0]));
    check(result[23:16] == 8'(first_address),
          $sformatf("%s: first failing address %h, expected %h", label, result[23:16], first_address));
    check(result[27:24] == 4'(first_sram),
          $sformatf("%s: first failing SRAM %0d, expected %0d", label, result[27:24], first_sram));
    gpm_sram_fault_pkg::stuck_enable = '0;
  endtask

  task automatic run_bist_fault();
    longint first_duration;
    longint duration;
    longint last_busy_cycle;
    logic [31:0] status;
    int srams [$];
    int address;
    bit value;

    ref_valid_percent = 50;
    res_ready_percent = 100;
    void'(send_cu(2, 2, 6, PATTERN_LINE, 1));
    void'(send_cu(0, 0, 4, PATTERN_NOISE, 0));
    wait_idle(2000, "before BIST faults");

    fault_run(3, 8'h5A, 77, 1'b1, 0, first_duration);
    $display("BIST run with a stuck bit took %0d cycles from the start write to done seen", first_duration);

    // a second start in mid-run must be ignored, so the run does not grow
    fault_run(10, 8'hC3, 127, 1'b0, int'(first_duration / 2), duration);
    check(duration < first_duration + 200,
          $sformatf("BIST restart while busy: run took %0d cycles against %0d", duration, first_duration));

    // the remaining SRAMs once each, half of them stuck at each value, at the ends of the address range too
    for (int n = 0; n < 12; n++) begin
      if (n != 3 && n != 10) begin
        srams.push_back(n);
      end
    end
    srams.shuffle();
    value = 1'($urandom_range(1));
    foreach (srams[k]) begin
      address = (k == 0) ? 0 : (k == 1) ? 255 : $urandom_range(255);
      fault_run(srams[k], address, $urandom_range(127), value, 0, duration);
      value = !value;
    end

    // every SRAM stuck at each value
    stuck_run(12'b0101_1010_0110);
    stuck_run(12'b1010_0101_1001);

    // a clean run clears the previous failure
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    check_bist_run(8000, "BIST without fault", last_busy_cycle);

    void'(send_cu(3, 3, 6, PATTERN_LINE, 0));
    void'(send_cu(1, 0, 5, PATTERN_NOISE, 1));
    wait_idle(3000, "after BIST faults");
    read_status(status);
    check(status[STATUS_BIST_DONE] && status[STATUS_BIST_PASS], "BIST status lost by traffic after the run");
    check(results_checked == 4, "BIST faults: four results expected");
    check_counters("BIST faults");
  endtask

  // core reset alone, then a transfer on every port in the first cycle after it
  task automatic check_first_transfers(input string label, input longint release_cycle, input bit write_done,
                                       input logic [1:0] write_response, input longint write_cycle,
                                       input bit read_done, input logic [1:0] read_response,
                                       input longint read_cycle);
    check(write_done && write_response == OKAY, {label, ": write offered at the release did not complete"});
    check(read_done && read_response == OKAY, {label, ": read offered at the release did not complete"});
    check(write_cycle >= release_cycle && read_cycle >= release_cycle,
          $sformatf("%s: a transfer was accepted before the release", label));
    check(write_cycle - release_cycle <= 18,
          $sformatf("%s: write accepted %0d cycles after the release", label, write_cycle - release_cycle));
    check(read_cycle - release_cycle <= 18,
          $sformatf("%s: read accepted %0d cycles after the release", label, read_cycle - release_cycle));
  endtask

  task automatic core_reset_with_transfers(input string label, input bit busy_port);
    logic [31:0] data;
    logic [31:0] early_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [1:0] early_write_response;
    logic [1:0] early_read_response;
    longint write_cycle;
    longint read_cycle;
    longint early_write_cycle;
    longint early_read_cycle;
    bit write_done;
    bit read_done;
    bit early_write_done;
    bit early_read_done;
    longint release_cycle;
    longint headers_before;

    wait_reg_aligned();
    if (busy_port) begin
      // a read and a write in flight as the pin falls, then a pair offered while the reset is active
      fork
        begin
          axi_read(ADDR_STATUS, early_data, early_read_response, early_read_cycle, early_read_done);
          while (core_reset_edges < CORE_RESET_SETTLE) begin
            @(posedge reg_clk);
          end
          axi_read(ADDR_CU_COUNT, data, read_response, read_cycle, read_done);
        end
        begin
          axi_write(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, early_write_response, early_write_cycle, early_write_done);
          while (core_reset_edges < CORE_RESET_SETTLE) begin
            @(posedge reg_clk);
          end
          axi_write(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, write_response, write_cycle, write_done);
        end
        begin
          @(posedge reg_clk);
          #(CONTROL_DELAY - REG_SKEW);
          stream_hold = 1'b1;
          res_ready_percent = 0;
          core_reset_pulse(16);
          release_cycle = core_release_cycle;
          headers_before = headers_accepted;
          void'(send_cu(1, 1, 6, PATTERN_LINE, 0));
          stream_hold = 1'b0;
          res_ready_percent = 100;
        end
      join
      check(early_read_done && early_write_done, {label, ": transfers in flight at the reset did not complete"});
    end else begin
      stream_hold = 1'b1;
      res_ready_percent = 0;
      core_reset_pulse(16);
      release_cycle = core_release_cycle;
      headers_before = headers_accepted;
      void'(send_cu(1, 1, 6, PATTERN_LINE, 0));
      stream_hold = 1'b0;
      res_ready_percent = 100;
      fork
        axi_write(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, write_response, write_cycle, write_done);
        axi_read(ADDR_CU_COUNT, data, read_response, read_cycle, read_done);
      join
    end
    check_first_transfers(label, release_cycle, write_done, write_response, write_cycle, read_done, read_response,
                          read_cycle);
    check(data == 32'h0, $sformatf("%s: CU_COUNT %0d after the core reset", label, data));

    // the header queued at the release is offered from the first cycle after it
    while (headers_accepted == headers_before && cycle_count - release_cycle < 40) begin
      wait_cycles(1);
    end
    check(headers_accepted > headers_before && last_header_cycle - release_cycle <= 10,
          $sformatf("%s: header offered at the release accepted %0d cycles later", label,
                    last_header_cycle - release_cycle));
  endtask

  task automatic run_core_reset_alone();
    logic [31:0] status;
    int malformed;
    cu_c cu;
    longint headers_before;

    ref_valid_percent = 50;
    res_ready_percent = 100;

    // an errored CU first, so that the counters and stream_error have something to lose
    cu = stimulus_c::make_cu(0, 0, 2, PATTERN_NOISE, take_tag());
    malformed = register_cu(cu, 0, 0, 2, 1'b1);
    beat_queue.push_back(stimulus_c::header_beat(malformed, 0, 0, 2, cu.tag, 1'b1));
    void'(send_cu(0, 0, 3, PATTERN_LINE, 1));
    wait_idle(1000, "core reset alone, errored CU");
    read_status(status);
    check(status[STATUS_STREAM_ERROR], "core reset alone: stream_error not set by a header with err_last");
    check_counters("core reset alone, before the reset");

    // register port busy, then idle, with CUs in flight
    for (int pass = 0; pass < 2; pass++) begin
      void'(send_cu(3, 3, 6, PATTERN_LINE, 0));
      void'(send_cu(0, 0, 6, PATTERN_LINE, 0));
      void'(send_cu(3, 3, 4, PATTERN_NOISE, 0));
      wait_beats(beats_accepted + 800, 2000, "core reset alone, traffic");
      if (pass == 0) begin
        poll_enable = 1'b1;
        wait_cycles(30);
        stop_polling();
      end
      core_reset_with_transfers(pass == 0 ? "core reset alone, port busy" : "core reset alone, port idle", pass == 0);
      read_status(status);
      check(!status[STATUS_STREAM_ERROR], "core reset alone: stream_error kept through the core reset");
      expect_register(ADDR_ERROR_COUNT, '1, 32'h0, "core reset alone: ERROR_COUNT after the reset");
      wait_idle(3000, "core reset alone, after the reset");
      check_counters("core reset alone, after the reset");
    end

    // CONTROL keeps a cleared stream_enable through the core reset
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(10);
    core_reset_pulse(6);
    wait_cycles(12);
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "core reset alone: CONTROL after the reset");
    headers_before = headers_accepted;
    void'(send_cu(1, 0, 2, PATTERN_LINE, 1));
    for (int k = 0; k < 60; k++) begin
      wait_cycles(1);
      check(!err_ready, "core reset alone: err_ready high with stream_enable cleared");
    end
    check(headers_accepted == headers_before, "core reset alone: header accepted with stream_enable cleared");
    read_status(status);
    check(status[STATUS_STREAM_CLOSED], "core reset alone: stream_closed low with stream_enable cleared");
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
    wait_idle(2000, "core reset alone, reopened");
    check_counters("core reset alone, reopened");
  endtask

  // register reset alone
  task automatic run_reg_reset_alone();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_cycle;
    longint read_cycle;
    bit write_done;
    bit read_done;
    longint last_busy_cycle;
    longint headers_before;
    longint release_cycle;
    int waited;

    ref_valid_percent = 50;
    res_ready_percent = 100;

    // CUs stream and the port is busy across the reset
    void'(send_cu(3, 3, 6, PATTERN_LINE, 0));
    void'(send_cu(0, 0, 6, PATTERN_NOISE, 1));
    void'(send_cu(3, 3, 5, PATTERN_LINE, 0));
    void'(send_cu(1, 2, 4, PATTERN_LINE, 1));
    poll_enable = 1'b1;
    wait_beats(700, 2000, "register reset alone, traffic");
    poll_enable = 1'b0;
    reg_reset_pulse(6);
    stop_polling();
    check(polls_completed > 0, "register reset alone: the port was never busy");
    wait_idle(6000, "register reset alone, traffic");

    // CONTROL returns to its reset value and the closed stream reopens
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(10);
    headers_before = headers_accepted;
    void'(send_cu(0, 1, 3, PATTERN_LINE, 1));
    wait_cycles(60);
    check(headers_accepted == headers_before, "register reset alone: header accepted with stream_enable cleared");
    reg_reset_pulse(5);
    release_cycle = cycle_count;

    // a masked write changes nothing, so the read shows the reset value
    fork
      axi_write(ADDR_CONTROL, 32'h0, 4'h0, write_response, write_cycle, write_done);
      axi_read(ADDR_CONTROL, data, read_response, read_cycle, read_done);
    join
    check_first_transfers("register reset alone", release_cycle, write_done, write_response, write_cycle, read_done,
                          read_response, read_cycle);
    check(data[2:0] == 3'b001, $sformatf("register reset alone: CONTROL reads %h after the reset", data));
    wait_idle(2000, "register reset alone, reopened");
    check(headers_accepted > headers_before, "register reset alone: the stream did not reopen");

    // BIST goes on through the reset
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST);
    wait_cycles(500);
    poll_enable = 1'b1;
    wait_cycles(100);
    poll_enable = 1'b0;
    reg_reset_pulse(6);
    stop_polling();
    check_bist_run(8000, "register reset alone, BIST", last_busy_cycle);

    // a write response pending at the reset is dropped
    s_axil_bready = 1'b0;
    fork
      axi_write(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, write_response, write_cycle, write_done);
      begin
        waited = 0;
        while (!s_axil_bvalid && waited < 100) begin
          @(posedge reg_strobe);
          waited++;
        end
        check(s_axil_bvalid, "register reset alone: no write response to hold");
        reg_reset_pulse(6);
      end
    join
    check(!write_done, "register reset alone: a write response was taken with bready low");
    check(!s_axil_bvalid, "register reset alone: write response survived the register reset");
    s_axil_bready = 1'b1;
    for (int k = 0; k < 8; k++) begin
      @(posedge reg_strobe);
      check(!s_axil_bvalid, "register reset alone: write response after the register reset");
    end

    // traffic after everything
    void'(send_cu(3, 3, 6, PATTERN_DIAGONAL, 0));
    void'(send_cu(0, 0, 2, PATTERN_LINE, 1));
    wait_idle(3000, "register reset alone, final traffic");
    read_status(status);
    check(status[STATUS_BIST_DONE] && status[STATUS_BIST_PASS], "register reset alone: BIST status lost");
    check(results_checked == 7, "register reset alone: seven results expected");
    check_counters("register reset alone");
  endtask

  // one malformed CU followed by good CUs
  task automatic malformed_case(input string label, input beat_t beats [$], input bit sets_error,
                                input int expected_errored);
    logic [31:0] status;
    longint errored_before;
    errored_before = errored_since_reset;
    foreach (beats[k]) begin
      beat_queue.push_back(beats[k]);
    end
    void'(send_cu(0, 0, $urandom_range(6, 2), PATTERN_LINE, 1));
    void'(send_cu(1, 0, $urandom_range(6, 2), PATTERN_NOISE, 0));
    wait_idle(3000, label);
    check(errored_since_reset - errored_before == expected_errored,
          $sformatf("%s: %0d errored results, expected %0d", label, errored_since_reset - errored_before,
                    expected_errored));
    read_status(status);
    check(status[STATUS_STREAM_ERROR] == sets_error,
          $sformatf("%s: STATUS.stream_error %0d, expected %0d", label, status[STATUS_STREAM_ERROR], sets_error));
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
    read_status(status);
    check(!status[STATUS_STREAM_ERROR], {label, ": stream_error not cleared by error_clear"});
    check_counters(label);
  endtask

  // a CU whose beats are returned for editing
  function automatic int build_cu(input int width_code, input int height_code, input int count, input int raw_count,
                                  input bit errored, output beat_t beats [$]);
    cu_c cu;
    int id;
    beat_t data [$];
    cu = stimulus_c::make_cu(width_code, height_code, count, PATTERN_LINE, take_tag());
    id = register_cu(cu, width_code, height_code, count, errored);
    stimulus_c::data_beats(cu, id, ORDER_RASTER, data);
    data[data.size() - 1].last = 1'b1;
    beats.delete();
    beats.push_back(stimulus_c::header_beat(id, width_code, height_code, raw_count, cu.tag, 1'b0));
    foreach (data[k]) begin
      beats.push_back(data[k]);
    end
    return id;
  endfunction

  task automatic run_malformed();
    beat_t beats [$];
    beat_t extra [$];
    beat_t beat;
    int id;
    int other;
    logic [31:0] status;
    logic [31:0] result;
    longint last_busy_cycle;

    ref_valid_percent = 50;
    res_ready_percent = 100;

    // each rule broken by one extra beat in an otherwise complete CU, so that no subblock is missing
    id = build_cu(0, 0, 3, 3, 1'b1, beats);
    beat = beats[2];
    beat.cand[5:3] = 3'd3;
    beats.insert(1, beat);
    malformed_case("candidate at the count", beats, 1'b1, 1);
    id = build_cu(1, 1, 4, 4, 1'b1, beats);
    beat = beats[5];
    beat.cand[2:0] = 3'd7;
    beats.insert(3, beat);
    malformed_case("candidate 7", beats, 1'b1, 1);

    id = build_cu(0, 0, 4, 4, 1'b1, beats);
    beat = beats[3];
    beat.cand[5:3] = beat.cand[2:0];
    beats.insert(5, beat);
    malformed_case("one candidate in both halves", beats, 1'b1, 1);

    id = build_cu(1, 0, 2, 2, 1'b1, beats);
    beat = beats[1];
    beat.pos[3:0] = 4'd4;
    beats.insert(2, beat);
    malformed_case("column outside the CU", beats, 1'b1, 1);
    id = build_cu(1, 0, 2, 2, 1'b1, beats);
    beat = beats[4];
    beat.pos[15:12] = 4'd2;
    beats.insert(1, beat);
    malformed_case("row outside the CU", beats, 1'b1, 1);
    id = build_cu(2, 2, 2, 2, 1'b1, beats);
    beat = beats[7];
    beat.pos[7:4] = 4'd9;
    beats.insert(7, beat);
    malformed_case("row 9 outside a 32x32 CU", beats, 1'b1, 1);
    id = build_cu(1, 1, 3, 3, 1'b1, beats);
    beat = beats[9];
    beat.pos[11:8] = 4'd13;
    beats.insert(4, beat);
    malformed_case("column 13 outside a 16x16 CU", beats, 1'b1, 1);

    // counts below 2 and above 6, clamped
    id = build_cu(0, 0, 2, 1, 1'b1, beats);
    malformed_case("count 1", beats, 1'b1, 1);
    id = build_cu(0, 1, 2, 0, 1'b1, beats);
    malformed_case("count 0", beats, 1'b1, 1);
    id = build_cu(1, 0, 6, 7, 1'b1, beats);
    malformed_case("count 7", beats, 1'b1, 1);

    // a header while a CU is open ends that CU with an error
    id = build_cu(0, 0, 5, 5, 1'b1, beats);
    beats = beats[0:6];
    other = build_cu(0, 0, 3, 3, 1'b0, extra);
    foreach (extra[k]) begin
      beats.push_back(extra[k]);
    end
    malformed_case("header while a CU is open", beats, 1'b1, 1);

    // 23 of 24 halves, and a header carrying err_last
    id = build_cu(0, 0, 6, 6, 1'b1, beats);
    beat = beats[5];
    beat.half_valid[1] = 1'b0;
    beats[5] = beat;
    malformed_case("one subblock missing", beats, 1'b1, 1);
    id = build_cu(1, 1, 2, 2, 1'b1, beats);
    beats = beats[0:0];
    beats[0].last = 1'b1;
    malformed_case("header with err_last", beats, 1'b1, 1);

    // a data beat while no CU is open gives no result
    beats.delete();
    beat = stimulus_c::blank_beat(-1);
    beat.half_valid = 2'b11;
    beat.cand = 6'b001_000;
    beat.pos = 16'h0000;
    beats.push_back(beat);
    beat = stimulus_c::blank_beat(-1);
    beat.half_valid = 2'b01;
    beat.cand = 6'b000_010;
    beat.last = 1'b1;
    beats.push_back(beat);
    malformed_case("data beat with no CU open", beats, 1'b1, 0);

    // a subblock written twice, where the later write wins without an error
    id = build_cu(0, 0, 4, 4, 1'b0, beats);
    beat = beats[6];
    beat.data = {stimulus_c::random_word(), stimulus_c::random_word()};
    extra.delete();
    extra.push_back(beat);
    beat = beats[3];
    beat.half_valid = 2'b10;
    beat.data = {stimulus_c::random_word(), stimulus_c::random_word()};
    extra.push_back(beat);
    beats.insert(1, extra[0]);
    beats.insert(2, extra[1]);
    malformed_case("subblock written twice", beats, 1'b0, 0);

    // bist_start and error_clear written together
    id = build_cu(0, 0, 3, 3, 1'b1, beats);
    beats[4].pos[7:0] = 8'hFF;
    foreach (beats[k]) begin
      beat_queue.push_back(beats[k]);
    end
    wait_idle(2000, "error before BIST");
    read_status(status);
    check(status[STATUS_STREAM_ERROR], "malformed: stream_error not set before the combined write");
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_BIST | CONTROL_CLEAR);
    read_status(status);
    check(!status[STATUS_STREAM_ERROR] && status[STATUS_BIST_BUSY],
          $sformatf("malformed: STATUS %h after bist_start with error_clear", status));
    check_bist_run(8000, "malformed, BIST", last_busy_cycle);
    void'(send_cu(2, 0, 6, PATTERN_LINE, 1));
    wait_idle(2000, "malformed, after BIST");
    check_counters("malformed");
  endtask

  // register port rules
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_cycle;
    longint read_cycle;
    bit write_done;
    bit read_done;
    logic [7:0] bad_addresses [8] = '{8'h01, 8'h02, 8'h07, 8'h0D, 8'h18, 8'h1C, 8'h80, 8'hFC};
    logic [7:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_RESULT, ADDR_CU_COUNT, ADDR_ERROR_COUNT};
    longint headers_before;
    int id;
    int waited;

    ref_valid_percent = 50;
    res_ready_percent = 100;

    // identity and reset values
    reg_read(ADDR_ID, data);
    check(data == (32'h4750_4D00 | 32'(gpm_pkg::NUM_SURVIVORS)), $sformatf("ID reads %h", data));
    check(data[7:0] >= 8'd1 && data[7:0] <= 8'd3, "ID: survivor count outside 1 to 3");
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL at reset");
    expect_register(ADDR_STATUS, 32'hFF, 32'h0, "STATUS at reset");
    expect_register(ADDR_BIST_RESULT, 32'h0FFF_0FFF, 32'h0, "BIST_RESULT at reset");
    expect_register(ADDR_CU_COUNT, '1, 32'h0, "CU_COUNT at reset");
    expect_register(ADDR_ERROR_COUNT, '1, 32'h0, "ERROR_COUNT at reset");

    // CONTROL and byte strobes
    reg_write(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL after writing 0");
    expect_register(ADDR_STATUS, 32'h80, 32'h80, "STATUS.stream_closed with stream_enable 0");
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_CLEAR);
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL after writing 5");
    expect_register(ADDR_STATUS, 32'hFF, 32'h0, "STATUS after reopening");
    reg_write(ADDR_CONTROL, CONTROL_BIST, 4'b0000);
    reg_write(ADDR_CONTROL, 32'h0, 4'b1110);
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL after writes with byte 0 masked");
    expect_register(ADDR_STATUS, 32'h10, 32'h0, "STATUS.bist_busy after a masked bist_start");
    reg_write(ADDR_CONTROL, 32'hFFFF_FF00, 4'b0001);
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL after a write of byte 0 alone");
    reg_write(ADDR_CONTROL, 32'h1);

    // misaligned and unmapped addresses
    foreach (bad_addresses[k]) begin
      reg_read(bad_addresses[k], data, SLVERR);
      check(data == 32'h0, $sformatf("read of %h returns %h, expected 0", bad_addresses[k], data));
      reg_write(bad_addresses[k], 32'h0, 4'hF, SLVERR);
    end
    reg_write(8'h05, 32'h0, 4'hF, SLVERR);
    reg_write(8'h06, 32'h0, 4'hF, SLVERR);
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL after misaligned writes");

    // read-only registers
    foreach (read_only[k]) begin
      reg_write(read_only[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_read(ADDR_ID, data);
    check(data == (32'h4750_4D00 | 32'(gpm_pkg::NUM_SURVIVORS)), "ID changed by a write");
    expect_register(ADDR_STATUS, 32'hFF, 32'h0, "STATUS after writes to read-only registers");
    expect_register(ADDR_BIST_RESULT, 32'h0FFF_0FFF, 32'h0, "BIST_RESULT after writes to read-only registers");
    expect_register(ADDR_CU_COUNT, '1, 32'h0, "CU_COUNT after writes to read-only registers");
    expect_register(ADDR_ERROR_COUNT, '1, 32'h0, "ERROR_COUNT after writes to read-only registers");

    // read and write of CONTROL together, and one cycle apart
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = (offset % 2 == 0) ? 32'h1 : 32'h0;
      new_value = 32'h1 - old_value;
      fork
        axi_write(ADDR_CONTROL, new_value, 4'hF, write_response, write_cycle, write_done);
        begin
          repeat (offset) @(posedge reg_clk);
          axi_read(ADDR_CONTROL, data, read_response, read_cycle, read_done);
        end
      join
      check(write_done && read_done, "CONTROL read with write: a transfer did not complete");
      if (read_cycle <= write_cycle) begin
        check(data[2:0] == old_value[2:0],
              $sformatf("CONTROL read %0d cycles after its write: read %h, expected old %h",
                        read_cycle - write_cycle, data, old_value));
      end else begin
        check(data[2:0] == new_value[2:0],
              $sformatf("CONTROL read after write: read %h, expected new %h", data, new_value));
      end
      if (offset == 0) begin
        check(read_cycle == write_cycle,
              $sformatf("CONTROL read and write offered together were accepted %0d cycles apart",
                        read_cycle - write_cycle));
      end
    end
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL after the read-write pairs");

    // write address and data offered apart
    reg_drive_point();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = ADDR_CONTROL;
    for (int k = 0; k < 3; k++) begin
      @(posedge reg_strobe);
      check(!s_axil_awready, "awready with wvalid low");
    end
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    waited = 0;
    do begin
      @(posedge reg_strobe);
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < 20);
    check(s_axil_awready && s_axil_wready, "write with late data not accepted");
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_strobe);
      waited++;
    end while (!s_axil_bvalid && waited < 20);
    check(s_axil_bvalid && s_axil_bresp == OKAY, "write with late data: no OKAY response");
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL after a write with late data");
    reg_write(ADDR_CONTROL, 32'h1);

    // one outstanding write and one outstanding read
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    fork
      axi_write(ADDR_CONTROL, 32'h0, 4'hF, write_response, write_cycle, write_done);
      axi_read(ADDR_ID, data, read_response, read_cycle, read_done);
      begin
        repeat (4) @(posedge reg_clk);
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_awaddr = ADDR_CONTROL;
        s_axil_wdata = 32'h1;
        s_axil_wstrb = 4'hF;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = ADDR_CU_COUNT;
        for (int k = 0; k < 6; k++) begin
          @(posedge reg_strobe);
          check(!s_axil_awready && !s_axil_arready, "a second transfer accepted with a response outstanding");
        end
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
      end
    join
    check(write_done && write_response == OKAY && read_done && read_response == OKAY,
          "responses held by bready and rready low were lost");
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL after the outstanding write");
    reg_write(ADDR_CONTROL, 32'h1);

    // status during a load, a search and a held result
    res_ready_percent = 0;
    id = send_cu(3, 3, 6, PATTERN_LINE, 0);
    wait_beats(beats_accepted + 200, 1000, "STATUS during a load");
    read_status(status);
    check(status[STATUS_LOADING], $sformatf("STATUS %h in the middle of a load, expected loading", status));
    wait_loaded(1, 1000, "STATUS during a search");
    wait_cycles(100);
    read_status(status);
    check(status[STATUS_SEARCHING] && !status[STATUS_LOADING],
          $sformatf("STATUS %h during a search, expected searching", status));
    wait_cycles(800);
    read_status(status);
    check(status[STATUS_RESULT_VALID] && !status[STATUS_SEARCHING] && res_valid,
          $sformatf("STATUS %h with a result held, expected result_valid", status));
    res_ready_percent = 100;
    wait_idle(1000, "STATUS checks");

    // stream_enable closes the stream at the next CU boundary
    void'(send_cu(2, 2, 6, PATTERN_LINE, 1));
    void'(send_cu(0, 0, 4, PATTERN_NOISE, 0));
    wait_beats(beats_accepted + 40, 1000, "closing the stream");
    headers_before = headers_accepted;
    reg_write(ADDR_CONTROL, 32'h0);
    waited = 0;
    while (cus_loaded < 2 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    check(cus_loaded == 2, "closing the stream: the open CU did not finish loading");
    wait_cycles(2);
    for (int k = 0; k < 300; k++) begin
      check(!err_ready, "err_ready high while the stream is closed and no CU is open");
      wait_cycles(1);
    end
    check(headers_accepted == headers_before, "closing the stream: a header was accepted while closed");
    read_status(status);
    check(status[STATUS_STREAM_CLOSED] && !status[STATUS_LOADING],
          $sformatf("STATUS %h with the stream closed", status));
    reg_write(ADDR_CONTROL, 32'h1);
    wait_idle(2000, "reopening the stream");

    // register readies held low by each reset
    reg_write(ADDR_CONTROL, 32'h0);
    fork
      reg_reset_pulse(8);
      begin
        wait_reg_aligned();
        repeat (REG_RESET_SETTLE) @(posedge reg_clk);
        reg_read(ADDR_ID, data);
      end
    join
    check(data[31:8] == 24'h47504D, "ID read across a register reset");
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL after a register reset");

    expect_register(ADDR_CU_COUNT, '1, 32'(results_since_reset), "CU_COUNT");
    check(results_checked == 3, "registers: three results expected");
    check_counters("registers");
  endtask

  // each test runs in a process of its own, which keeps every generated function small enough to compile quickly
  bit test_begun = 1'b0;
  bit test_ended = 1'b0;

  initial begin : sustained_test
    wait (test_begun);
    if (test_name == "sustained") begin
      run_sustained();
      test_ended = 1'b1;
    end
  end

  initial begin : candidates_test
    wait (test_begun);
    if (test_name == "candidates") begin
      run_candidates();
      test_ended = 1'b1;
    end
  end

  initial begin : mixed_sizes_test
    wait (test_begun);
    if (test_name == "mixed_sizes") begin
      run_mixed_sizes();
      test_ended = 1'b1;
    end
  end

  initial begin : result_stall_test
    wait (test_begun);
    if (test_name == "result_stall") begin
      run_result_stall();
      test_ended = 1'b1;
    end
  end

  initial begin : core_reset_test
    wait (test_begun);
    if (test_name == "core_reset") begin
      run_core_reset();
      test_ended = 1'b1;
    end
  end

  initial begin : bist_load_test
    wait (test_begun);
    if (test_name == "bist_load") begin
      run_bist_load();
      test_ended = 1'b1;
    end
  end

  initial begin : bist_search_test
    wait (test_begun);
    if (test_name == "bist_search") begin
      run_bist_search();
      test_ended = 1'b1;
    end
  end

  initial begin : bist_fault_test
    wait (test_begun);
    if (test_name == "bist_fault") begin
      run_bist_fault();
      test_ended = 1'b1;
    end
  end

  initial begin : core_reset_alone_test
    wait (test_begun);
    if (test_name == "core_reset_alone") begin
      run_core_reset_alone();
      test_ended = 1'b1;
    end
  end

  initial begin : reg_reset_alone_test
    wait (test_begun);
    if (test_name == "reg_reset_alone") begin
      run_reg_reset_alone();
      test_ended = 1'b1;
    end
  end

  initial begin : malformed_test
    wait (test_begun);
    if (test_name == "malformed") begin
      run_malformed();
      test_ended = 1'b1;
    end
  end

  initial begin : registers_test
    wait (test_begun);
    if (test_name == "registers") begin
      run_registers();
      test_ended = 1'b1;
    end
  end
  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    next_tag = $urandom_range(255);
    drive_idle_stream();
    power_up();

    if (!(test_name inside {"sustained", "candidates", "mixed_sizes", "result_stall", "core_reset", "bist_load", "bist_search", "bist_fault", "core_reset_alone", "reg_reset_alone", "malformed", "registers"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      test_ended = 1'b1;
    end
    test_begun = 1'b1;
    wait (test_ended);

    wait_idle(5000, "end of run");
    check(expected.size() == 0, "results missing at the end of the run");
    check(ref_checked > 0, "pass-through never checked");
    finish_run();
  end

endmodule
