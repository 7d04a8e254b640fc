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

# Drivers moved to their loads ahead of the route. eco_driver_moves (the level's setup) maps a
# round to the buffers that its route takes to the median of their load pins: each is legalized
# there with every other cell locked, and since every wire is laid anew below, its nets route
# like any other. A named cell must be a buffer with one input and one output net.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set moves {}
if {[info exists eco_driver_moves] && [dict exists $eco_driver_moves $eco_round]} {
    set moves [dict get $eco_driver_moves $eco_round]
}
if {[llength $moves]} {
    set um [expr {double([$block getDbUnitsPerMicron])}]
    remove_fillers
    set moving {}
    foreach name $moves {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "ECO route: driver move: $name is not in the block" }
        set inputs 0
        set output NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                if {$output ne "NULL"} { fail "ECO route: driver move: $name has more than one output net" }
                set output $net
            } elseif {[$iterm isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs != 1 || $output eq "NULL"} { fail "ECO route: driver move: $name is not a buffer" }
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $xs]} { fail "ECO route: driver move: $name drives no pin" }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set middle [expr {[llength $xs] / 2}]
        lassign [$inst getLocation] x0 y0
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $xs $middle] - [$master getWidth] / 2}] \
            [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        utl::report [format "ECO route: driver move: %s (%s) from (%.3f, %.3f) um; its %d loads span x %.3f to %.3f um, y %.3f to %.3f um" \
            $name [$master getName] [expr {$x0 / $um}] [expr {$y0 / $um}] [llength $xs] \
            [expr {[lindex $xs 0] / $um}] [expr {[lindex $xs end] / $um}] [expr {[lindex $ys 0] / $um}] [expr {[lindex $ys end] / $um}]]
        dict set moving $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach name $moves {
        lassign [[$block findInst $name] getLocation] x y
        utl::report [format "ECO route: driver move: %s legalized at (%.3f, %.3f) um" $name [expr {$x / $um}] [expr {$y / $um}]]
    }
}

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

if {[llength $touched] || [llength $moves]} {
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
