source flow/lib/common.tcl
set out [stage_dir eco]

# The route of a patch round (flow/gpm_array/patch.tcl). The global route is incremental: the
# nets that the round's phases touched are routed again, and every other net keeps the guides of
# the route stage. The global router marks a net for its incremental route when a pin is
# connected to it inside the incremental window, so each touched net has one pin connected anew
# there. Then every wire goes and the detailed router routes the whole top on those guides.
# A first version kept the untouched nets' wires (runs/array_route.rst, section Patch round):
# the detailed router walked the whole die in each iteration all the same (27 minutes for the
# first), and stopped in its third on a pin without access point (DRT-1231, the D input of an
# err_buffer read register beside an SRAM, on a net that no phase had touched), as on the tile
# before (flow/eco_route.tcl).
read_libraries SS $place_vts
read_db $out/patch_electrical.odb
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
source $fastroute_script

set block [ord::get_db_block]
set names {}
foreach phase {clock hold hold_slow electrical} {
    set file $out/patch_touched_$phase.txt
    if {![file exists $file]} { fail "patch route: $file is missing" }
    set channel [open $file]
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
utl::report "patch route: [llength $touched] touched nets"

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
    global_route -start_incremental
    foreach net $touched {
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set iterm [lindex $iterms 0]
        # a tree buffer may be dont_touch, which bars the new connection
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        if {$held} { $inst setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $net
        if {$held} { $inst setDoNotTouch 1 }
    }
    global_route -end_incremental -congestion_report_file $out/patch_congestion.rpt
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend nets $net }
    }
    destroy_wires $nets
    detailed_route -output_drc $out/patch_drc.rpt -droute_end_iter 64 -verbose 1
    utl::report "patch route: [drc_count $out/patch_drc.rpt] violations after the detailed router"
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies
write_db $out/patch_route.odb
