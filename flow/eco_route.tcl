source flow/lib/common.tcl
set out [stage_dir eco]

# The ECO's one route. The incremental route (the touched nets' wires removed, global_route
# -start_incremental and -end_incremental, then the detailed router) gave every net guides, and
# the detailed router routed the whole block again and stopped in its third iteration on a pin
# without access point (DRT-1231) of a net that no phase had touched. So every wire goes and the
# block is routed again from a new global route, as in the route stage, once for all phases.
read_libraries SS $place_vts
read_db $out/eco_setup.odb
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
source $fastroute_script

set block [ord::get_db_block]
set names {}
foreach phase {hold hold_slow setup} {
    set channel [open $out/touched_$phase.txt]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name ne ""} { dict set names $name 1 }
    }
    close $channel
}
set touched {}
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend touched $net }
}
utl::report "ECO route: [llength $touched] touched nets"

proc drc_count {report} {
    if {![file exists $report]} { return -1 }
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

if {[llength $touched]} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend nets $net }
    }
    destroy_wires $nets
    # With some 1,500 delay cells more, the global route of the tile at the kit's adjustment of
    # 25% ended congested (GRT-0116), and the router advised 18%.
    set_global_routing_layer_adjustment [join $signal_layers -] 0.18
    if {![info exists route_global_options]} { set route_global_options {} }
    global_route -guide_file $out/eco.guide -congestion_iterations 30 \
        -congestion_report_file $out/congestion.rpt -allow_congestion {*}$route_global_options
    detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
    utl::report "ECO route: [drc_count $out/drc.rpt] violations after the detailed router"
    filler_placement $fill_cells
}
connect_supplies
check_placement -verbose
check_supplies
write_db $out/eco.odb

# The result is timed by the final stage on its written SPEF. A report here, on an extraction in
# the session that had routed, read +49.9 ps of setup at SS where the final SPEF and sign-off
# read -51.8 ps on the same database; it was dropped, and the cause was not found.
