create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode is 1, so both clock muxes pass scan_clk to every tree and tile.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# clk and reg_clk reach no register while test_mode is 1. Holding them low states that in a
# form that check_setup accepts, instead of leaving inputs without a delay.
set_case_analysis 0 [get_ports {clk reg_clk}]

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
set shift [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$shift -max 5000 [get_ports scan_in]
set_input_delay {*}$shift -min 0 [get_ports scan_in]
set_output_delay {*}$shift -max 5000 [get_ports scan_out]
set_output_delay {*}$shift -min 0 [get_ports scan_out]

# functional ports
# The tester's flops at the other end of these ports run on the same scan_clk in shift, so
# they keep the chains' half-period split.
set functional_inputs [get_ports -filter "direction == input" {err_* res_* ref_in_* s_axil_*}]
set functional_outputs [get_ports -filter "direction == output" {err_* res_* ref_out_* s_axil_*}]
set_input_delay {*}$shift -max 5000 $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max 5000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs

# resets
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers, which run on scan_clk
# in shift. Each keeps a bound of one core period to its first stage, and has no hold check
# because its edge may come at any time.
# The input delay names the clock alone, as in the functional constraints, so that the bound
# holds the port's wire and buffers without the tree's insertion delay.
set_input_delay -clock scan_clk 0 [get_ports {rst_n reg_rst_n}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
