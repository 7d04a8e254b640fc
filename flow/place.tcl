source flow/lib/common.tcl
source flow/lib/scan.tcl
set out [stage_dir place]

read_libraries SS $place_vts
read_db $build_dir/scan/scan.odb
read_constraints sdc/${design}_func.sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the top's cells fill a few percent of its core, so it places without the routability loop
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -density $place_density -timing_driven {*}$routability

# chains by clock: the top keeps its reg_clk flops on a chain of their own
foreach group $scan_groups {
    lassign $group first count clock
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] eq $scan_flop} { lappend flops $inst }
    }
    stitch_scan_chains $first $count $flops
}

# The resizer leaves nets under case analysis alone, so the ports that the constraints hold,
# scan_en above all, are released while ports are buffered and nets repaired. Timing is then
# judged in fresh sessions, because OpenSTA leaves gated registers without arrivals once the
# case analysis has changed.
dict for {port value} [held_ports] { unset_case_analysis [get_ports $port] }
buffer_ports -buffer_cell [lindex $port_buffer 0]
# long nets, the broadcast above all, get repeaters every max_wire_um
set wire_limit [expr {$place_max_wire_um > 0 ? [list -max_wire_length $place_max_wire_um] : {}}]
repair_design {*}$wire_limit
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
check_placement -verbose
connect_supplies

check_supplies
check_macros
check_slvt_share
write_db $out/placed.odb
