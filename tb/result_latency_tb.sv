// Result latency of the top (Interface, section Result): the result of a CU is presented at
// most 32 cycles after the last refine read of its search. That read happens inside the search
// controller, so this wrapper runs the top bench and watches the controller through the
// hierarchy, while the top bench itself keeps to the ports. A latency is counted only for a search
// whose result port was free at its last refine read (no result presented or waiting), since a
// result held by res_ready delays the next one by design. scripts/result_latency.sh runs it.
module result_latency_tb;

  gpm_array_tb u_bench ();

  // encoding of the controller's REFINE state (search_ctrl, state_t)
  localparam logic [1:0] REFINE = 2'd3;

  longint cycle = 0;
  longint ends [$];
  bit free_at_end [$];
  bit previous_valid = 1'b0;
  bit previous_transfer = 1'b0;
  longint worst = -1;
  int counted = 0;

  always @(posedge u_bench.clk) begin : monitor
    bit presented;
    bit free;
    longint latency;
    cycle = cycle + 1;
    if (!u_bench.rst_n) begin
      ends.delete();
      free_at_end.delete();
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
    end else begin
      presented = u_bench.res_valid && (!previous_valid || previous_transfer);
      if (presented && ends.size() > 0) begin
        latency = cycle - ends.pop_front();
        free = free_at_end.pop_front();
        if (free) begin
          counted = counted + 1;
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
      if (u_bench.dut.u_search_ctrl.state == REFINE && u_bench.dut.u_search_ctrl.pass_end) begin
        free_at_end.push_back(!u_bench.res_valid && ends.size() == 0);
        ends.push_back(cycle);
      end
      previous_valid = u_bench.res_valid;
      previous_transfer = u_bench.res_valid && u_bench.res_ready;
    end
  end

  final begin
    $display("FIGURE result_latency_cycles %0d", worst);
    $display("FIGURE result_latency_counted %0d", counted);
  end

endmodule
