source flow/lib/common.tcl
set out [stage_dir eco]
set phase $::env(PHASE)
# a hold phase lists the cells that it slows afresh (ECO_MODE=swap)
if {$phase ne "setup"} { file delete -force $out/swapped_$phase.txt }

# Last repairs on the routed database: hold at the fast and then at the slow corner, then
# setup and the electrical limits at the slow one, each in a session of its own that reads the
# one before, on the parasitics that flow/eco_extract.tcl wrote from the round's database. The
# nets that a phase touches are listed for flow/eco_route.tcl, which routes them once at the end.
# Nets that an earlier phase changed have no parasitics in a later one and count without wire.
set corner [dict get {hold FF hold_slow SS setup SS} $phase]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set round_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/route/route.odb"}]
set input [dict get [list hold $round_input hold_slow $out/eco_hold.odb \
    setup $out/eco_hold_slow.odb] $phase]
read_libraries $corner $place_vts
read_db $input
source $rc_script
set_dont_use $dont_use

# The constraints are read after the parasitics, as sign-off reads them: the reference register
# of the port budgets is the one nearest the mean arrival with the parasitics loaded at that time.
read_spef $out/round.spef
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
report_worst_slack -max
report_worst_slack -min
# slew, capacitance and fanout misses, counted with the constraints' case analysis in place, as
# sign-off counts them
proc electrical_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all {VIOLATED} [utl::teeStringEnd]]
}
proc write_touched {names} {
    global out phase
    set channel [open $out/touched_$phase.txt w]
    foreach name $names { puts $channel $name }
    close $channel
}
set check [expr {$phase eq "setup" ? "max" : "min"}]
if {![info exists eco_setup_margin]} { set eco_setup_margin 0 }
if {![info exists eco_hold_margin]} { set eco_hold_margin [dict create hold $hold_margin hold_slow $hold_margin] }
# A phase repairs whenever its worst slack lies below the margin that its repair aims at.
set margin [expr {$phase eq "setup" ? $eco_setup_margin : [dict get $eco_hold_margin $phase]}]
# Electrical misses are counted in every phase, each at its own corner, and repaired in the setup
# phase: the rebuilt tile's sign-off read 0.3242 ns of slew at FF (limit 0.32) at 8 pins of one
# 89-load net that met the limit at SS, where alone the ECO had counted them.
set electrical [electrical_violations]
set channel [open $out/electrical_$phase.txt w]
puts $channel $electrical
close $channel
utl::report "ECO $phase: $electrical electrical violations at $corner"
if {$phase eq "setup"} {
    foreach earlier {hold} {
        if {![file exists $out/electrical_$earlier.txt]} { fail "ECO setup: no electrical count of phase $earlier" }
        set channel [open $out/electrical_$earlier.txt]
        set count [string trim [read $channel]]
        close $channel
        if {![string is integer -strict $count]} { fail "ECO setup: unreadable electrical count '$count' of phase $earlier" }
        incr electrical $count
    }
    utl::report "ECO setup: $electrical electrical violations at SS and FF"
} else {
    set electrical 0
}
if {[sta::worst_slack_cmd $check] >= [sta::time_ui_sta $margin] && $electrical == 0} {
    utl::report "ECO $phase: nothing to repair"
    write_touched {}
    write_db $out/eco_$phase.odb
    exit
}
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "repair"}]
if {$eco_mode ni {repair report swap}} { fail "ECO_MODE must be repair, report or swap, not '$eco_mode'" }
if {$eco_mode eq "report"} {
    utl::report "ECO $phase: NOT REPAIRED, ECO_MODE=report passes the database on with the slack above"
    write_touched {}
    write_db $out/eco_$phase.odb
    exit
}

# Hold is mended on the extracted parasitics: a delay cell goes in front of each pin that is
# short, a round at a time, and the new nets count without wire, which errs towards more cells.
# repair_timing -hold, run on extracted parasitics, reported +5.0 ps after its changes, and the
# extraction after routing read -35.9 ps again at the same port and scan-in pins, so its own
# figures are not trusted here.
set hold_mend_cell BUFx2_ASAP7_75t_R
proc mend_hold {margin} {
    global hold_mend_cell phase eco_round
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
                -buffer_name eco${eco_round}_${phase}_${round}_$index -net_name eco${eco_round}_${phase}_${round}_${index}_net
            incr index
        }
    }
    report_worst_slack -min
}

# Threshold swaps keep a cell's outline and pins (the kit's flavours differ only in their
# implant layers), so the routed wires stay as they are and the round's parasitics stay valid:
# the timing that this session reads after the swaps is that of the routed database. Every cell
# on a path below the margin moves one flavour faster, a pass at a time, until no path is below
# it or no cell on them has a faster flavour.
set vt_order {R L SL}
proc vt_variant {master step} {
    global vt_order
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
    set index [expr {[lsearch $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} { return "" }
    return $base[lindex $vt_order $index]
}
proc same_outline {old new} {
    return [expr {[regsub {_(R|L|SL)$} $old {}] eq [regsub {_(R|L|SL)$} $new {}]}]
}
# ECO_MODE=swap repairs by threshold swaps alone in every phase, for a level whose new route
# would not finish in the time at hand: hold phases move every cell on a path below the hold
# margin one flavour slower (the registers and blocks keep theirs), and the setup phase leaves
# those cells alone. The cells that a hold phase slowed are listed in swapped_PHASE.txt.
proc vt_swap_hold {margin} {
    global out phase
    set slowed {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        set insts {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [$pin instance]
                if {![$inst is_leaf]} continue
                # registers, latches and clock gates keep their flavour
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $inst ref_name]]} continue
                dict set insts [get_full_name $inst] $inst
            }
        }
        set count 0
        dict for {name inst} $insts {
            set slower [vt_variant [get_property $inst ref_name] -1]
            if {$slower eq "" || [get_lib_cells -quiet */$slower] eq ""} continue
            replace_cell $inst [lindex [get_lib_cells */$slower] 0]
            dict set slowed $name 1
            incr count
        }
        utl::report "threshold swap (hold) pass $pass: [dict size $insts] cells on paths below $margin ps, $count slowed"
        report_worst_slack -min
        if {$count == 0} break
    }
    set channel [open $out/swapped_$phase.txt w]
    foreach name [dict keys $slowed] { puts $channel $name }
    close $channel
    utl::report "threshold swaps (hold): [dict size $slowed] cells slowed"
}
proc vt_swap_setup {margin} {
    global out eco_mode
    set held {}
    if {$eco_mode eq "swap"} {
        foreach hold_phase {hold hold_slow} {
            if {![file exists $out/swapped_$hold_phase.txt]} continue
            set channel [open $out/swapped_$hold_phase.txt]
            foreach name [split [string trim [read $channel]] \n] { if {$name ne ""} { dict set held $name 1 } }
            close $channel
        }
    }
    set swapped 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set insts {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [$pin instance]
                # registers, latches and clock gates keep their flavour: each register also launches
                # its chain neighbour's scan input on a path without logic, whose hold the faster
                # flavour would take off after the hold phases have checked it (the rebuilt tile's
                # sign-off read -0.9 ps at FF so), and a clock gate's flavour moves its clock
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $inst ref_name]]} continue
                dict set insts [get_full_name $inst] $inst
            }
        }
        set count 0
        dict for {name inst} $insts {
            if {[dict exists $held $name]} continue
            set master [get_property $inst ref_name]
            set faster [vt_variant $master 1]
            if {$faster eq "" || [get_lib_cells -quiet */$faster] eq ""} continue
            replace_cell $inst [lindex [get_lib_cells */$faster] 0]
            incr count
        }
        utl::report "threshold swap pass $pass: [dict size $insts] cells on paths below $margin ps, $count swapped"
        incr swapped $count
        report_worst_slack -max
        if {$count == 0} break
    }
    utl::report "threshold swaps: $swapped"
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Once the block is routed globally in the session, the resizer drops the extracted parasitics
# for wire-load models (EST-0027) unless it is given the global route's. On the tile's first
# round the wire-load models read -54.5 ps of setup as +13.5 ps, the global route's as +13.7 ps,
# so the tile swaps thresholds from its first round (eco_vt_round), on the extraction.
proc global_parasitics {} {
    global signal_layers clock_layers fastroute_script
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
    set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
    set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
    source $fastroute_script
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
}

# The routed cells stay where they are: they are locked while the new cells are legalized. A
# round of threshold swaps alone moves nothing, and keeps the fillers.
set vt_only [expr {$eco_mode eq "swap" || ($phase eq "setup" && [info exists eco_vt_round] && $eco_round >= $eco_vt_round)}]
set legalize [expr {!$vt_only}]
if {!$vt_only} { remove_fillers }
switch $phase {
    hold - hold_slow {
        if {$vt_only} {
            vt_swap_hold [dict get $eco_hold_margin $phase]
        } else {
            mend_hold [dict get $eco_hold_margin $phase]
        }
    }
    setup {
        # Nets that the repair changes lose their extracted parasitics and count without wire,
        # so it aims eco_setup_margin above zero, at every failing endpoint. With extracted
        # parasitics read, the resizer keeps the global router up to date as it changes cells,
        # and crashed (signal 11) where this session had not routed globally: the block is
        # routed globally first. Rebuffering crashed there as well, so the repair sizes cells
        # and swaps thresholds, and adds no buffers.
        if {![info exists eco_setup_margin]} { set eco_setup_margin 0 }
        if {$vt_only} {
            vt_swap_setup $eco_setup_margin
        } elseif {[sta::worst_slack_cmd max] < [sta::time_ui_sta $eco_setup_margin]} {
            global_parasitics
            repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
                -skip_buffer_removal -skip_gate_cloning -skip_buffering
        }
        # The resizer leaves nets under case analysis alone, and sign-off counts their slew too
        # (scan_en reached clock gates' test enables at 1.6 ns on the routed top), so the held
        # ports are released for the electrical repair. Nets that the repair changes have no
        # extracted parasitics here, hence the margins.
        if {$electrical && $eco_mode eq "swap"} {
            utl::report "ECO setup: $electrical electrical violations NOT REPAIRED, ECO_MODE=swap adds no cell"
        } elseif {$electrical} {
            # new buffers need legal sites, also in a round of swaps
            if {$vt_only} {
                remove_fillers
                set legalize 1
            }
            # repair_design on the global route's parasitics stopped in RSZ-0074 (a tree from
            # the global routes that missed a pin), so it runs on the extraction, unrouted
            dict for {port value} [held_ports] { unset_case_analysis [get_ports $port] }
            repair_design -slew_margin 20 -cap_margin 20
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![same_outline [lindex [dict get $before $name] 1] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {$legalize} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
report_worst_slack -max
report_worst_slack -min

# the nets of every cell that is new, moved or resized lose their wires
set changed 0
set swapped_in_place 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    # a threshold swap in place keeps the wires
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
        && [same_outline [lindex [dict get $before $name] 1] [[$inst getMaster] getName]]} {
        incr swapped_in_place
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set cells 0
foreach inst [$block getInsts] { if {![string match FILLER_* [$inst getName]]} { incr cells } }
utl::report "ECO $phase: [expr {$cells - [dict size $before]}] cells added, $changed cells new, moved or resized, $swapped_in_place swapped in place, [dict size $touched] nets to route again"

write_touched [dict keys $touched]
write_db $out/eco_$phase.odb
