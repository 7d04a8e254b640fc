set design $::env(DESIGN)
set build_dir build/$design
source flow/lib/platform.tcl
source flow/$design/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $suppressions_script

proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}

# physical views, with every flavour so that later stages can swap thresholds
proc read_lefs {} {
    global tech_lef sram_lef vt_suffix
    read_lef $tech_lef
    foreach vt [dict keys $vt_suffix] { read_lef [cell_lef $vt] }
    if {[uses_sram]} { read_lef $sram_lef }
    foreach lef [block_views lef] { read_lef $lef }
}

# timing views of the given corners; the first corner is the one that reports use
proc read_libraries {corners vts} {
    global sram_lib
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vts {
            foreach lib [cell_libs $corner $vt] { read_liberty {*}$option $lib }
        }
        if {[uses_sram]} { read_liberty {*}$option $sram_lib }
        foreach lib [block_views lib $corner] { read_liberty {*}$option $lib }
    }
}

proc uses_sram {} {
    global design
    return [expr {$design eq "gpm_array"}]
}

# abstracts of hardened blocks, written by their own final stage; BLOCK_VIEWS names another
# folder while the block is not routed yet
proc block_view_dir {block} {
    if {[info exists ::env(BLOCK_VIEWS)]} { return $::env(BLOCK_VIEWS) }
    return build/$block/final
}

proc block_views {kind {corner SS}} {
    global synth_blackboxes
    set files {}
    foreach block $synth_blackboxes {
        switch $kind {
            lef { lappend files [block_view_dir $block]/$block.lef }
            lib { lappend files [block_view_dir $block]/${block}_$corner.lib }
            gds { lappend files build/$block/final/final.gds }
        }
    }
    return $files
}

proc fail {message} {
    utl::report "FAILED: $message"
    exit 1
}

# the constraints, refusing any name that matches nothing
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set missing [regexp -all -inline {\[WARNING STA-\d+\] [^\n]* not found\.} $text]
    if {[llength $missing]} { fail "$sdc names what the design lacks:\n[join $missing \n]" }
}

# {port value} of the inputs that the constraints hold by case analysis
proc held_ports {} {
    set held {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set value [sta::pin_case_logic_value [sta::find_pin $name]]
        if {$value in {0 1}} { dict set held $name $value }
    }
    return $held
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    if {[regexp -line {^Warning: There} $text]} { fail "check_setup is not clean" }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { utl::report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail "$open supply pins are unconnected" }
    foreach net {VDD VSS} {
        utl::teeStringBegin
        set status [catch {check_power_grid -net $net} message]
        set text [utl::teeStringEnd]
        if {$status || [regexp -nocase {unconnected} $text]} { fail "$net grid does not reach every instance: $message" }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} { fail "macro $name is not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "macro $name lies outside the core" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# instances by threshold flavour, fillers and taps aside
proc vt_counts {} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
        switch -glob $master {
            *_ASAP7_75t_R { dict incr counts RVT }
            *_ASAP7_75t_L { dict incr counts LVT }
            *_ASAP7_75t_SL { dict incr counts SLVT }
        }
    }
    return $counts
}

proc check_slvt_share {} {
    global slvt_share_max
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {double([dict get $counts SLVT]) / max($total, 1)}]
    utl::report [format "cells by flavour: %s, SLVT share %.1f%%" $counts [expr {100 * $share}]]
    if {$share > $slvt_share_max} { fail "SLVT share above [expr {100 * $slvt_share_max}]%" }
}

proc report_stage {stage} {
    set reports [stage_dir $stage]
    report_design_area
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance input_pin fanout} \
        -digits 1 > $reports/setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    utl::report "reports in $reports"
}

# Supply pins of every cell onto the grid's nets. global_connect passes over cells that are
# marked do-not-touch, such as the buffers of a hand-built clock trunk, so the mark is lifted
# for the connection and set again after it.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held { $inst setDoNotTouch 1 }
    utl::report "supplies connected, [llength $held] do-not-touch cells among them"
}
