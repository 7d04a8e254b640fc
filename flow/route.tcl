source flow/lib/common.tcl
set out [stage_dir route]

# Setup only, at the slow corner. Hold was repaired at the fast corner after the tree, and what
# routing changes there is left to the ECO on the routed database.
read_libraries SS $place_vts
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
source $rc_script
set_dont_use $dont_use

# the kit's layer adjustment, on this block's layers
set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
source $fastroute_script

# A level may add options of its own to the global route (route_global_options).
if {![info exists route_global_options]} { set route_global_options {} }
global_route -guide_file $out/route.guide -congestion_iterations 30 \
    -congestion_report_file $out/congestion.rpt {*}$route_global_options
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $repair_tns_percent -skip_buffer_removal
# A level may repair slew and capacitance here on the global route's parasitics, with the held
# ports released (route_repair_design), since the resizer leaves nets under case analysis alone
# and sign-off counts their slew too. Timing in this session is read before the release; the
# route stage's report after it leaves gated registers without arrivals and is not used.
if {[info exists route_repair_design] && $route_repair_design} {
    report_worst_slack -max
    dict for {port value} [held_ports] { unset_case_analysis [get_ports $port] }
    repair_design
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/routed_unfilled.odb

# The kit's technology file states no antenna rule and the kit has no diode cell, so there is
# nothing to repair. The check stays to show it.
check_antennas -report_file $out/antenna.rpt
filler_placement $fill_cells
connect_supplies
check_placement -verbose

report_stage route
check_supplies
write_db $out/route.odb
