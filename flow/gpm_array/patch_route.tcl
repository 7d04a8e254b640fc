source flow/lib/common.tcl
set out [stage_dir eco]

# The route of a patch round (flow/gpm_array/patch.tcl): every wire goes, then a whole global
# route and a whole detailed route on its guides.
# The first version routed globally in incremental mode, marking each touched net by connecting
# one of its pins anew: in a session that had not routed globally before, the global router made
# no guide at all, and the detailed router left the 3,486 nets of the round's new cells without
# wire while it reported 0 violations (sign-off's parasitics check found them; runs/array_route.rst,
# section Patch round on the route of ea494bc). A version before that kept the untouched nets'
# wires: the detailed router walked the whole die in each iteration all the same (27 minutes for
# the first), and stopped in its third on a pin without access point (DRT-1231, the D input of an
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
    set ::clock_tree_built 1
    read_constraints sdc/${design}_func.sdc
    # The global router routes only nets without wire, so every wire goes first. With the route
    # stage's wires kept, it routed the 3,486 new nets alone (GRT-0014) in the room that the old
    # wires left, and ended with 5,343 of overflow at the kit's adjustment of 25% (in trials,
    # 5,010 at 18% and 5,030 at 12%).
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend nets $net }
    }
    destroy_wires $nets
    global_route -guide_file $out/patch_route.guide -congestion_iterations 30 \
        -congestion_report_file $out/patch_congestion.rpt {*}$route_global_options
    detailed_route -output_drc $out/patch_drc.rpt -droute_end_iter 64 -verbose 1
    utl::report "patch route: [drc_count $out/patch_drc.rpt] violations after the detailed router"
    # every net with two or more pins has wire; the database is written first, for a look
    set open 0
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$open < 10} { utl::warn FLW 6 "patch route: net [$net getName] has no wire" }
            incr open
        }
    }
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies
write_db $out/patch_route.odb
if {[info exists open] && $open} { fail "patch route: $open nets with two or more pins have no wire" }
