source flow/lib/common.tcl
set out [stage_dir eco]
set phase $::env(PHASE)

# Last repairs on the routed database, hold at the fast and then at the slow corner, and setup
# at the slow one, each in a session of its own as after the tree, on extracted parasitics. A
# phase with nothing to repair passes the database on.
set corner [dict get {hold FF hold_slow SS setup SS} $phase]
set input [dict get [list hold $build_dir/route/route.odb hold_slow $out/eco_hold.odb \
    setup $out/eco_hold_slow.odb] $phase]
read_libraries $corner $place_vts
read_db $input
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
source $fastroute_script

# The constraints are read after extraction, as sign-off reads them: the reference register of
# the port budgets is the one nearest the mean arrival with the parasitics loaded at that time.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
report_worst_slack -max
report_worst_slack -min
set check [expr {$phase eq "setup" ? "max" : "min"}]
set margin [expr {$phase eq "setup" ? 0 : $hold_margin / 2.0}]
if {[sta::worst_slack_cmd $check] >= [sta::time_ui_sta $margin]} {
    utl::report "ECO $phase: nothing to repair"
    write_db $out/eco_$phase.odb
    exit
}
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "report"} {
    utl::report "ECO $phase: NOT REPAIRED, ECO_MODE=report passes the database on with the slack above"
    write_db $out/eco_$phase.odb
    exit
}

# Hold is mended on the extracted parasitics: a delay cell goes in front of each pin that is
# short, a round at a time, and the new nets count without wire, which errs towards more cells.
# repair_timing -hold, run on extracted parasitics, reported +5.0 ps after its changes, and the
# extraction after routing read -35.9 ps again at the same port and scan-in pins, so its own
# figures are not trusted here.
set hold_mend_cell BUFx2_ASAP7_75t_R
set eco_layer_adjustment 0.18
proc mend_hold {margin} {
    global hold_mend_cell
    for {set round 1} {$round <= 8} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[string first / $pin] < 0} continue
            lappend pins $pin
        }
        utl::report "hold mend round $round: [llength $pins] pins below $margin ps"
        if {![llength $pins]} return
        set index 0
        foreach pin $pins {
            insert_buffer -buffer_cell $hold_mend_cell -load_pins [get_pins $pin] \
                -buffer_name holdmend_${round}_$index -net_name holdmend_${round}_${index}_net
            incr index
        }
    }
    report_worst_slack -min
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The routed cells stay where they are: they are locked while the new cells are legalized.
remove_fillers
switch $phase {
    hold - hold_slow { mend_hold $hold_margin }
    setup { repair_timing -setup -repair_tns $repair_tns_percent -skip_buffer_removal -skip_gate_cloning }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
report_worst_slack -max
report_worst_slack -min

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [$inst getLocation] [[$inst getMaster] getName]]} { incr changed }
}
utl::report "ECO $phase: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new, moved or resized"

# Every net is routed again from a new global route. Routing only the touched nets (incremental
# global route, then the detailed router) was tried first: the detailed router took guides for
# every net and routed all of them over the old wires (1.39 million violations at 90% of its first
# pass), so the wires go and the whole block is routed again.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# With 1,589 delay cells more, the global route at the kit's adjustment of 25% ended congested
# (GRT-0116), and the router itself advised 18%.
set_global_routing_layer_adjustment [join $signal_layers -] $eco_layer_adjustment
global_route -guide_file $out/eco_$phase.guide -congestion_iterations 30 \
    -congestion_report_file $out/congestion_$phase.rpt -allow_congestion
detailed_route -output_drc $out/drc_$phase.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
connect_supplies
check_placement -verbose

extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max
report_worst_slack -min
check_supplies
write_db $out/eco_$phase.odb
