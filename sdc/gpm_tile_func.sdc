create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is 0 in functional mode, so every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

# boundary
# A timing model of the tile leaves its clock pin undriven, because the level above drives
# that pin through its own tree. The final views are written with no driving cell at all: the
# data inputs get the slew that the view is characterized at (timing_model_slew), since the
# model's setup and hold values are scalars taken at one input slew, whatever drives the pin.
if {[info exists ::timing_model_slew]} {
    set_input_transition $::timing_model_slew [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
if {![info exists ::timing_model]} { set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk] }
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# broadcast in
set_input_delay {*}$core -max 680 [get_ports bc_*]
set_input_delay {*}$core -min 0 [get_ports bc_*]

# control from the top
# rst_n leaves a register of the top and is synchronous, so it gets the broadcast budget.
# tile_id is tied to a constant at the top. It is timed as an ordinary input with the same
# budget, because case analysis would fix one value in a block that is built once for all
# eight, and a false path would make it an asynchronous input.
set_input_delay {*}$core -max 680 [get_ports {rst_n tile_id}]
set_input_delay {*}$core -min 0 [get_ports {rst_n tile_id}]

# survivors out
set_output_delay {*}$core -max 650 [get_ports sv_*]
set_output_delay {*}$core -min 0 [get_ports sv_*]

# pass-through
set_input_delay {*}$core -max 560 [get_ports ref_in_*]
set_input_delay {*}$core -min 0 [get_ports ref_in_*]
set_output_delay {*}$core -max 560 [get_ports ref_out_*]
set_output_delay {*}$core -min 0 [get_ports ref_out_*]

# scan chain ends
# The chains carry no data while scan_en is 0, but their wires to the neighbouring tiles are
# still timing paths on clk, so they get half the period on each side.
set_input_delay {*}$core -max 471 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 471 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
