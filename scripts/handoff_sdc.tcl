# usage: SIDE=source|written DESIGN=LEVEL MODE=func|shift SDC=FILE SPEF=FILE FIGURES=FILE
#   SIDE=source   openroad -exit scripts/handoff_sdc.tcl, with DATABASE; the project's constraints
#                 as sign-off reads them
#   SIDE=written  sta -exit scripts/handoff_sdc.tcl, with NETLIST; a hand-off SDC, read with the
#                 Liberty files, the netlist and its SPEF alone
#   CORNERS       default SS TT FF; BLOCK_VIEWS as for the flow
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : ""}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

proc fail {message} {
    global side design mode
    puts "FAIL hand-off SDC $design $mode ($side): $message"
    exit 1
}

proc input {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

if {$side ni {source written}} { fail "SIDE must be source or written, not '$side'" }
if {$design ni {gpm_tile gpm_array}} { fail "DESIGN must be gpm_tile or gpm_array, not '$design'" }
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
set sdc [input SDC]
set spef [input SPEF]
set figures [input FIGURES]
set corners [input CORNERS {SS TT FF}]
foreach file [list $sdc $spef] {
    if {![file exists $file]} { fail "$file is missing" }
}

# a single corner is the timer's default one, as in read_libraries
proc corner_option {corner} {
    global corners
    return [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
}

# the sign-off way: the layout, its parasitics, then the constraints after the tree
if {$side eq "source"} {
    set database [input DATABASE]
    if {![file exists $database]} { fail "$database is missing" }
    source flow/lib/common.tcl
    read_libraries $corners $place_vts
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints $sdc
}

# The hand-off SDC must be plain SDC: every command and every bracketed command is one of the
# format's own, and nothing is substituted outside a braced name.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells
    get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_max_delay set_max_time_borrow set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_propagated_clock set_case_analysis set_drive
    set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
    set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group set_units set_hierarchy_separator
}
set object_commands {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports}
if {$side eq "written"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        append command $line \n
        if {![info complete $command] || [string index $line end] eq "\\"} continue
        set words [string trim $command]
        set command ""
        if {$words eq "" || [string index $words 0] eq "#"} continue
        set bare [regsub -all {\{[^\{\}]*\}} $words {{}}]
        set name [lindex [split $bare] 0]
        if {$name eq "set"} {
            if {![regexp {^set sdc_version [0-9.]+$} $words]} { fail "line $number is not SDC: $words" }
            continue
        }
        if {$name ni $sdc_commands} { fail "line $number is not an SDC command: [string range $words 0 120]" }
        foreach {match inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$inner ni $object_commands} {
                fail "line $number calls $inner inside brackets: [string range $words 0 120]"
            }
        }
        if {[string first "\$" $bare] >= 0} { fail "line $number reads a variable: [string range $words 0 120]" }
    }
    if {$command ne ""} { fail "$sdc ends inside a command" }

    # only Liberty, the netlist and its parasitics
    set netlist [input NETLIST]
    if {![file exists $netlist]} { fail "$netlist is missing" }
    source flow/lib/platform.tcl
    source flow/$design/setup.tcl
    suppress_msg 1212 1111
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set libraries {}
        foreach vt $place_vts { lappend libraries {*}[cell_libs $corner $vt] }
        if {$design eq "gpm_array"} { lappend libraries $sram_lib }
        set views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build/gpm_tile/final"}]
        foreach block $synth_blackboxes { lappend libraries $views/${block}_$corner.lib }
        foreach library $libraries {
            if {![file exists $library]} { fail "$library is missing" }
            if {[catch { read_liberty {*}[corner_option $corner] $library } message]} { fail "cannot read $library: $message" }
        }
    }
    if {[catch { read_verilog $netlist; link_design $design } message]} { fail "cannot link $design: $message" }
    sta::redirect_string_begin
    set status [catch { read_spef $spef } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "cannot read $spef: $message" }
    if {[regexp -line {^Warning.*$} $text line]} { fail "$spef does not fit $netlist: $line" }

    # Any source command is refused, so that nothing outside the file can complete it.
    rename source ::sdc_source
    proc source {args} { error "the SDC sources [lindex $args end]" }
    sta::redirect_string_begin
    set status [catch { read_sdc $sdc } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "cannot read $sdc: $message" }
    set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $complaints]} { fail "$sdc gave [llength $complaints] warnings or errors, first: [lindex $complaints 0]" }
}

# figures, one a line: key and value
set lines {}
foreach corner $corners {
    foreach side_name {max min} {
        lappend lines "worst_${side_name} $corner [worst_slack -$side_name {*}[corner_option $corner]]"
        lappend lines "tns_${side_name} $corner [total_negative_slack -$side_name {*}[corner_option $corner]]"
    }
}

# a generated clock has its period once the timing is updated
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    set object [get_clocks $clock]
    lappend lines "clock_period $clock [get_property $object period]"
    lappend lines "clock_propagated $clock [get_property $object is_propagated]"
    lappend lines "clock_sources $clock [join [lsort [lmap pin [get_property $object sources] { get_full_name $pin }]] ,]"
}
lappend lines "endpoints all [sta::endpoint_count]"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
lappend lines "unconstrained all $unconstrained"

# worst path between each pair of clocks at each corner
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    foreach from $clocks {
        foreach to $clocks {
            foreach side_name {max min} {
                set slacks [lmap path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay $side_name {*}$scene -group_path_count 1] { sta::time_sta_ui [$path slack] }]
                set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
                lappend lines "pair_$side_name $corner/$from/$to $worst"
            }
        }
    }
}

# slack at every port and endpoint, over the corners
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    lappend lines "port_max $name [get_property $port slack_max]"
    lappend lines "port_min $name [get_property $port slack_min]"
}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    lappend lines "endpoint_max $name [get_property $pin slack_max]"
    lappend lines "endpoint_min $name [get_property $pin slack_min]"
}
set channel [open $figures w]
puts $channel [join $lines \n]
close $channel
puts "hand-off SDC $design $mode ($side): [llength $lines] figures in $figures"
