source flow/lib/common.tcl
set out [stage_dir eco]

# The top's last repairs, after the threshold swaps of flow/eco.tcl (ECO_MODE_gpm_array=swap),
# which add no cell. The routed top of commit 3db6d1c came out of those swaps with hold -15.0 ps
# at FF (46 endpoints, scan inputs and chain neighbours), 703 slew misses at SS on 210 nets (long
# nets of placement buffers with 41 to 96 loads, of stage registers and of long-wire buffers),
# and clock slew 83.2 ps at TT (at most 60) at 20 register clock pins of two leaf nets of the
# u_best_select gate, each driven from one end of a 97 um row of ten registers.
#
# A round is four sessions, each at one corner (with several corners loaded the generated clock
# reg_clk takes a latency that mixes them), on the parasitics that flow/eco_extract.tcl wrote
# from the round's database; nets that an earlier phase changed count without wire:
#   clock        SS  split each clock leaf whose register clock pins exceed patch_clock_slew
#   hold         FF  a delay cell in front of each pin below the hold margin, a round at a time
#   hold_slow    SS  the same at the slow corner
#   electrical   SS  repair_design with margins, with the held ports released
# and flow/gpm_array/patch_route.tcl then routes the top again: an incremental global route of the
# touched nets, then a whole detailed route with every wire destroyed (see that script). Each
# session keeps the cells it found where they were (locked through the legalization).
set phase $::env(PHASE)
set patch_round $::env(PATCH_ROUND)
set corner [dict get {clock SS hold FF hold_slow SS electrical SS} $phase]
set input [dict get [list clock $::env(PATCH_INPUT) hold $out/patch_clock.odb \
    hold_slow $out/patch_hold.odb electrical $out/patch_hold_slow.odb] $phase]

read_libraries $corner $place_vts
read_db $input
source $rc_script
set_dont_use $dont_use
read_spef $out/round.spef
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# new cells need free sites
remove_fillers
set extra_touched {}

# Clock leaves: the registers on the far half of a leaf net (along its longer side) move to a
# copy of the leaf buffer at their centroid, driven from the same upstream net, so that every
# register keeps the same number of buffers from the root.
proc split_clock_leaves {limit} {
    global block patch_round extra_touched
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} { lappend sinks $iterm }
        }
        if {$driver eq "" || [llength $sinks] < 4 || [llength $sinks] != [llength [$net getITerms]] - 1} continue
        set worst 0.0
        foreach iterm $sinks {
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $limit} continue
        set buffer [$driver getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            utl::warn FLW 1 "clock net [$net getName]: [format %.1f $worst] ps at its registers, driven by [[$buffer getMaster] getName], not split"
            continue
        }
        set upstream [[$buffer findITerm A] getNet]
        set xs {}
        set ys {}
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set coords [expr {$horizontal ? $xs : $ys}]
        set order [lsort -integer -indices $coords]
        set half [expr {[llength $sinks] / 2}]
        set low [lrange $order 0 [expr {$half - 1}]]
        set high [lrange $order $half end]
        # the buffer keeps the half on its side
        set location [$buffer getLocation]
        set own [lindex $location [expr {$horizontal ? 0 : 1}]]
        set median [lindex $coords [lindex $order $half]]
        set far [expr {$own < $median ? $high : $low}]
        set cx 0
        set cy 0
        foreach i $far {
            incr cx [lindex $xs $i]
            incr cy [lindex $ys $i]
        }
        set cx [expr {$cx / [llength $far]}]
        set cy [expr {$cy / [llength $far]}]
        set name clkpatch${patch_round}_$index
        set twin [odb::dbInst_create $block [$buffer getMaster] $name]
        $twin setLocation $cx $cy
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $upstream
        [$twin findITerm Y] connect $twin_net
        foreach i $far {
            set iterm [lindex $sinks $i]
            $iterm disconnect
            $iterm connect $twin_net
        }
        dict set extra_touched [$net getName] 1
        dict set extra_touched [$upstream getName] 1
        dict set extra_touched ${name}_net 1
        utl::report [format "clock net %s: %.1f ps at its registers; %d of %d registers to %s at (%.1f, %.1f)" \
            [$net getName] $worst [llength $far] [llength $sinks] $name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
        incr index
    }
    utl::report "clock leaves split: $index"
}

# Register clock arrivals at the session's corner, in ps: {clock {pin time}}, the macros left out
# (as the SDC's at_mean_arrival counts them); each pin midway between its early and late arrival.
proc register_arrivals {} {
    set result {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set result $clock [[sta::sta_to_db_pin $pin] getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
    }
    return $result
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc is_register_master {master} {
    return [regexp {^(SDF|DFF)} [$master getName]]
}

# the worst setup slack, in ps, at the outputs of the named registers
proc output_slack {pins} {
    global block
    set worst 1e9
    foreach name $pins {
        set inst [[$block findITerm $name] getInst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins [$iterm getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# A delay cell between net and the given input pins, which it then drives; placed at x y.
proc delay_in_front {net iterms x y label} {
    global block patch_hold_cell extra_touched
    set name clkshift${label}
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $patch_hold_cell] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    # a tree buffer may be dont_touch, which bars a new connection of its input
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        if {$held} { $inst setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $out
        if {$held} { $inst setDoNotTouch 1 }
    }
    dict set extra_touched [$net getName] 1
    dict set extra_touched ${name}_net 1
    return $cell
}

# reg_clk: delay cells at the root of its tree (the net below its port, or below the clock mux
# that the port feeds) until the mean of its registers lies within patch_register_offset of the
# clk registers' mean, while its registers' outputs keep patch_shift_margin of setup slack.
proc shift_register_clock {} {
    global block patch_register_offset patch_shift_margin patch_round
    set arrivals [register_arrivals]
    foreach clock {clk reg_clk} {
        if {![dict exists $arrivals $clock]} { fail "shift: no register of $clock is clocked" }
    }
    set pins [dict keys [dict get $arrivals reg_clk]]
    # climb from one register through the tree's buffers to the root net
    set net [[$block findITerm [lindex $pins 0]] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set below [registers_below $net]
    if {[llength $below] != [llength $pins]} {
        utl::warn FLW 5 "shift reg_clk: the root net [$net getName] reaches [llength $below] registers through buffers, not the clock's [llength $pins]; not moved"
        return
    }
    set sinks {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    set box [[[lindex $sinks 0] getInst] getBBox]
    set step 0
    while 1 {
        set clk_mean [mean [dict values [dict get $arrivals clk]]]
        set reg_mean [mean [dict values [dict get $arrivals reg_clk]]]
        set offset [expr {$reg_mean - $clk_mean}]
        set slack [output_slack $pins]
        utl::report [format "shift reg_clk: registers %.1f ps from the clk registers' mean (%.1f ps), outputs' setup slack %.1f ps, %d delay cells"             $offset $clk_mean $slack $step]
        if {$offset >= -$patch_register_offset || $step >= 6} break
        # the next cell must not take the outputs below the margin; a cell moves them about 15 ps
        if {$slack < 15 + $patch_shift_margin} {
            utl::warn FLW 2 [format "shift reg_clk: outputs' setup slack %.1f ps leaves no room for another delay cell" $slack]
            break
        }
        set cell [delay_in_front $net $sinks [$box xMin] [$box yMin] ${patch_round}_reg_$step]
        set sinks [list [$cell findITerm A]]
        incr step
        set arrivals [register_arrivals]
    }
}

# Port registers of clk (the ends of paths from input ports and the starts of paths to output
# ports, with the constraints' case analysis) that lie more than patch_port_early before the clk
# registers' mean: each leaf buffer that clocks one gets a delay cell at its input, where every
# register of the leaf stays within patch_port_early after the mean and keeps patch_shift_margin
# of setup slack at its outputs, in up to three rounds.
proc shift_early_port_leaves {} {
    global block patch_port_early patch_shift_margin patch_round
    set ports {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
        if {[catch {set inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]}]} continue
        if {[is_register_master [$inst getMaster]]} { dict set ports [$inst getName] 1 }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        if {[catch {set inst [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]}]} continue
        if {[is_register_master [$inst getMaster]]} { dict set ports [$inst getName] 1 }
    }
    utl::report "shift ports: [dict size $ports] port registers"
    for {set round 1} {$round <= 3} {incr round} {
        set arrivals [dict get [register_arrivals] clk]
        set clk_mean [mean [dict values $arrivals]]
        set leaves {}
        set early 0
        dict for {pin time} $arrivals {
            set iterm [$block findITerm $pin]
            if {![dict exists $ports [[$iterm getInst] getName]]} continue
            if {$time >= $clk_mean - $patch_port_early} continue
            incr early
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                utl::warn FLW 3 [format "shift ports: %s %.1f ps before the mean, not behind a buffer" $pin [expr {$clk_mean - $time}]]
                continue
            }
            dict set leaves [[$driver getInst] getName] 1
        }
        utl::report [format "shift ports round %d: %d port registers more than %.1f ps before the mean (%.1f ps), on %d leaves"             $round $early $patch_port_early $clk_mean [dict size $leaves]]
        if {![dict size $leaves]} return
        set moved 0
        foreach name [dict keys $leaves] {
            set buffer [$block findInst $name]
            set pins {}
            set latest -1e9
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {![dict exists $arrivals [$iterm getName]]} continue
                lappend pins [$iterm getName]
                set latest [expr {max($latest, [dict get $arrivals [$iterm getName]])}]
            }
            set slack [output_slack $pins]
            if {$latest + 15 > $clk_mean + $patch_port_early || $slack < 15 + $patch_shift_margin} {
                utl::warn FLW 4 [format "shift ports: leaf %s not moved (latest register %.1f ps after the mean, outputs' setup slack %.1f ps)"                     $name [expr {$latest - $clk_mean}] $slack]
                continue
            }
            lassign [$buffer getLocation] x y
            delay_in_front [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] $x $y ${patch_round}_port${round}_[incr moved]
        }
        if {!$moved} return
    }
}

# register clock pins below a net, through the tree's buffers and clock gates
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register_master [$inst getMaster]]} {
                    lappend pins [$iterm getName]
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^ICG} [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]
                        && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                    lappend next [[$inst findITerm GCLK] getNet]
                }
            }
        }
        set nets $next
    }
    return $pins
}

# Hold: a delay cell in front of each pin below the margin, a round at a time (as flow/eco.tcl's
# repair mode); the new nets count without wire, which errs towards more cells.
proc mend_hold {margin cell} {
    global phase patch_round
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
            set name patch${patch_round}_${phase}_${round}_$index
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
            incr index
        }
    }
    report_worst_slack -min
}

switch $phase {
    clock {
        shift_register_clock
        shift_early_port_leaves
        split_clock_leaves $patch_clock_slew
    }
    hold - hold_slow { mend_hold $patch_hold_margin $patch_hold_cell }
    electrical {
        proc electrical_violations {} {
            utl::teeStringBegin
            report_check_types -max_slew -max_capacitance -max_fanout -violators
            return [regexp -all {VIOLATED} [utl::teeStringEnd]]
        }
        utl::report "patch electrical: [electrical_violations] violations at SS"
        # the resizer leaves nets under case analysis alone, and sign-off counts their slew too
        dict for {port value} [held_ports] { unset_case_analysis [get_ports $port] }
        repair_design -slew_margin $patch_slew_margin -cap_margin $patch_slew_margin
        utl::report "patch electrical: [electrical_violations] violations at SS after repair_design, the held ports free"
    }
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

# the nets of every cell that is new, moved or resized are routed again
set changed 0
set touched $extra_touched
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] 1
    }
}
set cells 0
foreach inst [$block getInsts] { if {![string match FILLER_* [$inst getName]]} { incr cells } }
utl::report "patch $phase: [expr {$cells - [dict size $before]}] cells added, $changed cells new, moved or resized, [dict size $touched] nets to route again"
set channel [open $out/patch_touched_$phase.txt w]
foreach name [dict keys $touched] { puts $channel $name }
close $channel
write_db $out/patch_$phase.odb
