create_clock -name clk -period 943 [get_ports clk]
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# reg_clk is divided from clk outside the block and reaches its port 0 to 40 ps after the clk
# edge that it coincides with. The window widens the uncertainty between the two clocks: a
# late reg_clk edge makes hold from clk and setup into clk 40 ps harder. A source latency on
# the generated clock would express it too, but would replace the latency that the tree gives it.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup 28
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold 48
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup 68
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold 8

# functional mode
# test_mode is 0, so both clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0, so every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk reaches no register while test_mode is 0. Holding it low states that in a form
# that check_setup accepts, instead of leaving an input without a delay.
set_case_analysis 0 [get_ports scan_clk]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# error stream
set_input_delay {*}$core -max 377 [get_ports -filter "direction == input" err_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" err_*]
set_output_delay {*}$core -max 377 [get_ports -filter "direction == output" err_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" err_*]

# result
set_input_delay {*}$core -max 424 [get_ports -filter "direction == input" res_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" res_*]
set_output_delay {*}$core -max 424 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" res_*]

# pass-through
set_input_delay {*}$core -max 472 [get_ports ref_in_*]
set_input_delay {*}$core -min 0 [get_ports ref_in_*]
set_output_delay {*}$core -max 472 [get_ports ref_out_*]
set_output_delay {*}$core -min 0 [get_ports ref_out_*]

# register port
set_input_delay {*}$register -max 943 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$register -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$register -max 943 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register -min 0 [get_ports -filter "direction == output" s_axil_*]

# resets
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers. Each keeps a bound of
# one core period to its first stage, and has no hold check because its edge may come at any time.
# Their input delay names the clock alone, without the reference register of the port budgets:
# the bound is on the wire and buffers from the port to the first stage, and a reference pin
# would add the tree's insertion delay to it, which -ignore_clock_latency does not remove
# (-342 ps on reg_rst_n after the first tree).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan chain ends
# The chains carry no data while scan_en is 0, but their wires are still timing paths on the
# functional clocks, so each end gets half a core period. Chain 7 holds the reg_clk flops.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 471 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 471 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends
set_input_delay {*}$register -max 471 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 471 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]
