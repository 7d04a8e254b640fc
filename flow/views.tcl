source flow/lib/common.tcl
set corner $::env(CORNER)
set out [stage_dir final]

# One corner a session: with several loaded, every view gets the slow clock-to-output.
read_libraries $corner $place_vts
read_db $out/final.odb
read_spef $out/$design.spef
set ::clock_tree_built 1
# the constraints then leave the clock pin undriven, which the level above drives itself
set ::timing_model 1
set lib $out/${design}_$corner.lib

if {![info exists view_setup_slew]} {
    read_constraints sdc/${design}_func.sdc
    write_timing_model -library_name ${design}_$corner $lib
    exit
}

# write_timing_model gives each data input scalar setup and hold values, taken at the slew that
# the constraints put on the input. A driving cell would fix that slew (and sets aside
# set_input_transition), so the constraints take no driving cell here (timing_model_slew). The
# model is written twice: at 0 ps of input slew for its hold values and at view_setup_slew for
# its setup values, and the two are merged. The data inputs get view_setup_slew as their
# max_transition.
set ::timing_model_slew 0
read_constraints sdc/${design}_func.sdc
set data_inputs {}
foreach port [all_inputs -no_clocks] { dict set data_inputs [get_full_name $port] 1 }
write_timing_model -library_name ${design}_$corner $out/${design}_${corner}_hold.lib
set_input_transition $view_setup_slew [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_${corner}_setup.lib

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# the index of the line that closes the group opened at line $first
proc group_end {lines first} {
    set depth 0
    for {set i $first} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} { return $i }
    }
    fail "unclosed group at line [expr {$first + 1}]"
}

proc group_type {lines first last} {
    foreach line [lrange $lines $first $last] {
        if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} { return $type }
    }
    return ""
}

# The two models must differ only in the values of timing groups: any other difference fails.
set hold_lines [read_lines $out/${design}_${corner}_hold.lib]
set setup_lines [read_lines $out/${design}_${corner}_setup.lib]
if {[llength $hold_lines] != [llength $setup_lines]} {
    fail "the models at 0 and $view_setup_slew ps of input slew differ in length"
}
set merged {}
set pin ""
set taken 0
set limited 0
for {set i 0} {$i < [llength $hold_lines]} {incr i} {
    set line [lindex $hold_lines $i]
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set last [group_end $hold_lines $i]
        if {[group_end $setup_lines $i] != $last} { fail "timing groups at line [expr {$i + 1}] differ in form" }
        set type [group_type $hold_lines $i $last]
        if {[group_type $setup_lines $i $last] ne $type} { fail "timing types at line [expr {$i + 1}] differ" }
        if {[string match setup_* $type]} {
            lappend merged {*}[lrange $setup_lines $i $last]
            incr taken
        } else {
            lappend merged {*}[lrange $hold_lines $i $last]
        }
        set i $last
        continue
    }
    if {$line ne [lindex $setup_lines $i]} {
        fail "the models differ outside their timing groups at line [expr {$i + 1}]: $line"
    }
    lappend merged $line
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^(\s*)direction : input;} $line -> indent] && [regexp {^\s*pin\(} [lindex $hold_lines $i-1]]
            && [dict exists $data_inputs $pin]} {
        lappend merged "${indent}max_transition : $view_setup_slew;"
        incr limited
    }
}
if {$taken == 0 || $limited == 0} { fail "no setup group or data input found in the models" }
set channel [open $lib w]
puts -nonewline $channel [join $merged \n]
close $channel
file delete $out/${design}_${corner}_hold.lib $out/${design}_${corner}_setup.lib
puts "views: $lib holds setup values at $view_setup_slew ps of input slew in $taken groups, hold values at 0 ps; max_transition $view_setup_slew ps on $limited data inputs"
