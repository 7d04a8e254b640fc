source flow/lib/common.tcl
set out [stage_dir cts]
set phase $::env(PHASE)

# Port budgets count from the registers' mean clock arrival, which the tree has just given
# them. With both corners loaded, the one reference register can't sit at the mean at both, and
# repairs would chase ports that sign-off, one corner a session, passes. Setup is therefore
# repaired at the slow corner and hold at the fast one, each in a session of its own, and setup
# again at the end without taking out the hold buffers. A second reading of the constraints in
# the tree's session leaves gated registers without arrivals, so every phase starts afresh.
# A level may repair hold at the typical and slow corners too (cts_hold_corners), each in a
# session of its own after the fast one; the phases then run hold, hold_TT and hold_SS in turn,
# each on the previous phase's database (CTS_INPUT).
set corner [expr {[regexp {^hold_(.+)$} $phase -> hold_corner] ? $hold_corner : [dict get {setup SS hold FF final SS} $phase]}]
set input $::env(CTS_INPUT)
read_libraries $corner $place_vts
read_db $input
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
source $rc_script
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

switch $phase {
    setup {
        repair_timing -setup -repair_tns $repair_tns_percent
    }
    hold {
        repair_timing -hold -hold_margin $hold_margin
    }
    hold_TT - hold_SS {
        repair_timing -hold -hold_margin $cts_hold_slow_margin
    }
    final {
        repair_timing -setup -repair_tns $repair_tns_percent -skip_buffer_removal
    }
}
detailed_placement
connect_supplies
check_placement -verbose
estimate_parasitics -placement

if {$phase ne "final"} {
    report_worst_slack -max
    report_worst_slack -min
    write_db $out/repair_$phase.odb
    exit
}

report_stage cts
report_clock_skew > $out/skew.rpt
check_constraints
check_supplies
check_macros
check_slvt_share
write_db $out/cts.odb
