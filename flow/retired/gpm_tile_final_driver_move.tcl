# Not part of the build or CI. A driver move on the routed tile in its final stage, kept for the
# record: it ran as flow/gpm_tile/eco.tcl, which flow/final.tcl sources after reading the ECO's
# database, at commit dc39f91 (make tile THREADS=8), with driver_moves {place2418}.
#
# Each buffer named in driver_moves moves to the median of its load pins and is legalized there
# with every other cell locked; its input and output nets lose their wires and are routed again
# beside the wires that stay, and fill is placed again after the route.
#   place2418 (BUFx10_ASAP7_75t_SL) drives select_a[0] of the first refine unit into 71 pins
#   between x = 67 and 92 um from (57.1, 9.7) um. Moved, its net kept 11 markers of the detailed
#   router after two passes (a short to net4109 and spacing on M2, M3 and V3), and a third pass
#   stopped with DRT-1231 (runs/tile_route.rst, section Driver move in the final stage). The
#   move now runs ahead of the ECO's last whole-block route instead (eco_driver_moves in
#   flow/gpm_tile/setup.tcl, flow/eco_route.tcl).
set driver_moves {place2418}

proc driver_move_nets {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "driver move: $name is not in the block" }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "driver move: $name is not a buffer ([llength $inputs] inputs, [llength $outputs] outputs)"
    }
    return [list $inst [lindex $inputs 0] [lindex $outputs 0]]
}

if {[llength $driver_moves]} {
    set block [ord::get_db_block]
    set um [expr {double([$block getDbUnitsPerMicron])}]
    set moved_nets {}
    set moving {}
    remove_fillers
    foreach name $driver_moves {
        lassign [driver_move_nets $block $name] inst input output
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set middle [expr {[llength $xs] / 2}]
        lassign [$inst getLocation] x0 y0
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $xs $middle] - [$master getWidth] / 2}] \
            [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        utl::report [format "driver move: %s (%s) from (%.3f, %.3f) um towards the median of %d loads" \
            $name [$master getName] [expr {$x0 / $um}] [expr {$y0 / $um}] [llength $xs]]
        lappend moved_nets $input $output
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
    foreach name $driver_moves {
        lassign [[$block findInst $name] getLocation] x y
        utl::report [format "driver move: %s legalized at (%.3f, %.3f) um" $name [expr {$x / $um}] [expr {$y / $um}]]
    }

    foreach net $moved_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
    set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
    set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
    source $fastroute_script
    # The detailed router's own check finds 647 markers on M1 to M5 in the ECO's database before any
    # move (fill removed), where the router had ended at none and sign-off's deck passes. Given every
    # net's guides, it tried to mend those too, at about 14 minutes an iteration on 8 threads (511,
    # then 424 markers); given the moved nets' guides alone, its first two passes left them with 10
    # markers of their own (a short and spacing to wires that it could not move). So the moved nets
    # and every net whose guides cross their guides' box keep their guides, the router runs two passes
    # (-droute_end_iter 1), and no marker that it leaves may name a moved net or cell. A third pass
    # stopped with DRT-1231 (a pin without access point) on a scan enable pin of a coarse lane at
    # (64.7, 39.4) um, outside that box.
    global_route -guide_file $out/moves.guide -congestion_iterations 30
    set keep {}
    foreach net $moved_nets { dict set keep [$net getName] 1 }
    set region {}
    foreach net $moved_nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![llength $region]} { set region $edges }
            set region [list [expr {min([lindex $region 0], [lindex $edges 0])}] \
                [expr {min([lindex $region 1], [lindex $edges 1])}] \
                [expr {max([lindex $region 2], [lindex $edges 2])}] \
                [expr {max([lindex $region 3], [lindex $edges 3])}]]
        }
    }
    if {![llength $region]} { fail "driver move: the global router gave the moved nets no guides" }
    lassign $region rx0 ry0 rx1 ry1
    set neighbours 0
    foreach net [$block getNets] {
        if {[dict exists $keep [$net getName]]} continue
        set crosses 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] <= $rx1 && [$box xMax] >= $rx0 && [$box yMin] <= $ry1 && [$box yMax] >= $ry0} {
                set crosses 1
                break
            }
        }
        if {$crosses} { incr neighbours } else { $net clearGuides }
    }
    utl::report [format "driver move: guides kept on %d moved nets and %d nets crossing (%.3f, %.3f) to (%.3f, %.3f) um" \
        [llength $moved_nets] $neighbours [expr {$rx0 / $um}] [expr {$ry0 / $um}] [expr {$rx1 / $um}] [expr {$ry1 / $um}]]
    detailed_route -output_drc $out/moves_drc.rpt -droute_end_iter 1 -verbose 1
    foreach net $moved_nets {
        if {[$net getWire] eq "NULL"} { fail "driver move: [$net getName] has no wire after the detailed route" }
    }
    set channel [open $out/moves_drc.rpt]
    set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $channel]]
    close $channel
    set ours 0
    foreach line $markers {
        foreach source [lrange $line 1 end] {
            regsub {^(net|inst|iterm):} $source {} object
            if {[dict exists $keep $object] || [dict exists $moving $object]} { incr ours }
        }
    }
    if {$ours} { fail "driver move: $ours markers of the detailed router name a moved net or cell (moves_drc.rpt)" }
    utl::report "driver move: [llength $moved_nets] nets routed again; the detailed router's [llength $markers] markers name none of them"
    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose
}
