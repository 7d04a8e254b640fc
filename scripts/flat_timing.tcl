# usage: CORNER=SS|FF [MODE=func|shift] sta -no_init -exit scripts/flat_timing.tcl
#   ARRAY_NETLIST, ARRAY_SPEF  default build/gpm_array/final/gpm_array.v and .spef
#   TILE_NETLIST, TILE_SPEF    default build/gpm_tile/final/gpm_tile.v and .spef
#   a SPEF variable set to an empty string times that level without parasitics
#   UNANNOTATED    drivers allowed without parasitics, default 0 (an estimated SPEF leaves a few out)
#   OUT            folder of the joined boundary parasitics, default build/checks2/flat_timing
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

proc fail {message} {
    global corner mode
    puts "FAIL flat timing $mode $corner: $message"
    exit 1
}

proc input {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

if {$corner ni {SS FF}} { fail "CORNER must be SS or FF, not '$corner'" }
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
set array_netlist [input ARRAY_NETLIST build/gpm_array/final/gpm_array.v]
set array_spef [input ARRAY_SPEF build/gpm_array/final/gpm_array.spef]
set tile_netlist [input TILE_NETLIST build/gpm_tile/final/gpm_tile.v]
set tile_spef [input TILE_SPEF build/gpm_tile/final/gpm_tile.spef]
set array_sdc sdc/gpm_array_$mode.sdc
set tile_sdc sdc/gpm_tile_$mode.sdc
foreach file [list flow/lib/platform.tcl $array_netlist $tile_netlist $array_sdc $tile_sdc $array_spef $tile_spef] {
    if {$file ne "" && ![file exists $file]} { fail "$file is missing" }
}
source flow/lib/platform.tcl

# one corner a session, the SRAM by its typical view
suppress_msg 1212
set libraries {}
foreach vt [dict keys $vt_suffix] { lappend libraries {*}[cell_libs $corner $vt] }
lappend libraries $sram_lib
foreach library $libraries {
    if {![file exists $library]} { fail "$library is missing" }
    if {[catch { read_liberty $library } message]} { fail "cannot read $library: $message" }
}

# flat netlist
foreach netlist [list $tile_netlist $array_netlist] {
    if {[catch { read_verilog $netlist } message]} { fail "cannot read $netlist: $message" }
}
if {[catch { link_design gpm_array } message]} { fail "cannot link gpm_array: $message" }
set tiles {}
for {set t 0} {$t < 8} {incr t} {
    set tile [get_cells -quiet "g_tile\\\[$t\\\].u_tile"]
    if {![llength $tile]} { fail "no instance g_tile\[$t\].u_tile in $array_netlist" }
    if {[get_property $tile ref_name] ne "gpm_tile" || ![get_property $tile is_hierarchical]} {
        fail "g_tile\[$t\].u_tile is not a gpm_tile from $tile_netlist"
    }
    lappend tiles [get_full_name $tile]
}

# registers by level: the top, or the tile they lie in
proc level_of {name} {
    if {[regexp {^g_tile\[(\d)\]\.u_tile/} $name -> t]} { return "tile $t" }
    return top
}
set register_counts [dict create]
foreach pin [all_registers -clock_pins] { dict incr register_counts [level_of [get_full_name $pin]] }
set counts {}
foreach level [lsort [dict keys $register_counts]] { lappend counts "$level [dict get $register_counts $level]" }
puts "flat timing $mode $corner: registers by level: [join $counts {, }]"
for {set t 0} {$t < 8} {incr t} {
    if {![dict exists $register_counts "tile $t"]} { fail "tile $t holds no register, so its netlist did not link" }
}

# parasitics, each tile copy with its own
proc read_parasitics {spef args} {
    if {$spef eq ""} {
        puts "note: [expr {[llength $args] ? [lindex $args end] : {the top}}] is timed without parasitics"
        return
    }
    sta::redirect_string_begin
    set status [catch { read_spef {*}$args $spef } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "cannot read $spef: $message" }
    if {[regexp -line {^Warning( \d+)?: .* not found\.$} $text line]} { fail "$spef does not fit the netlist: $line" }
}

# header, name map and *D_NET blocks of a SPEF file
proc spef_blocks {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set first [string first "\n*D_NET" $text]
    if {$first < 0} { fail "$file holds no *D_NET" }
    set head [string range $text 0 $first]
    foreach {key value} {DIVIDER / DELIMITER :} {
        if {![regexp -line "^\\*$key\\s+(\\S+)" $head -> found] || $found ne $value} { fail "$file does not use $value as its $key" }
    }
    set map [dict create]
    set start [string first "*NAME_MAP" $head]
    if {$start >= 0} {
        foreach line [split [string range $head $start end] \n] {
            if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} { dict set map $key $name }
        }
    }
    set blocks {}
    set position $first
    while {[set begin [string first "\n*D_NET" $text $position]] >= 0} {
        set end [string first "\n*END" $text $begin]
        if {$end < 0} { fail "$file ends inside a *D_NET" }
        lappend blocks [string range $text [expr {$begin + 1}] [expr {$end - 1}]]
        set position [expr {$end + 5}]
    }
    return [list $head $map $blocks]
}

# a name with its name-map index replaced
proc unmapped {token map} {
    if {[regexp {^(\*\d+)(.*)$} $token -> key rest] && [dict exists $map $key]} { return "[dict get $map $key]$rest" }
    return $token
}

# {name total conn cap res} of a block, names unmapped
proc spef_net {block map} {
    set conn {}
    set cap {}
    set res {}
    set section ""
    foreach line [split $block \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
            set name [unmapped $name $map]
            continue
        }
        if {[regexp {^\*(CONN|CAP|RES|INDUC)$} $line -> section]} continue
        set fields [lmap field [split [regsub -all {\s+} $line " "]] { unmapped $field $map }]
        switch $section {
            CONN { lappend conn $fields }
            CAP { lappend cap $fields }
            RES { lappend res $fields }
        }
    }
    return [list $name $total $conn $cap $res]
}

# a node of one part of a joined net: the junction at a tile pin, an internal node numbered
# afresh, or a pin, which inside a tile takes the instance's path
proc joined_node {node fixed part_net prefix name nodes_name next_name} {
    upvar $nodes_name nodes $next_name next
    if {[dict exists $fixed $node]} { return [dict get $fixed $node] }
    if {[string first "$part_net:" $node] == 0} {
        if {![dict exists $nodes $node]} { dict set nodes $node "$name:[incr next]" }
        return [dict get $nodes $node]
    }
    return "$prefix$node"
}

# A net that crosses a tile boundary has its top part in the top's SPEF and its part inside
# each tile in that tile's. The timer would take the top's part alone, whose driver or loads
# are the tile pins rather than the cells behind them, and time the net by pin capacitance
# only. Such nets are therefore joined into one network at each tile pin and read last.
# Coupling capacitance on them is grounded.
proc stitch_boundary {array_spef tile_spef out} {
    lassign [spef_blocks $tile_spef] tile_head tile_map tile_blocks
    set port_nets [dict create]
    foreach block $tile_blocks {
        if {[string first "\n*P " $block] < 0} continue
        set net [spef_net $block $tile_map]
        foreach entry [lindex $net 2] {
            if {[lindex $entry 0] eq "*P"} { dict set port_nets [lindex $entry 1] $net }
        }
    }
    lassign [spef_blocks $array_spef] head map blocks
    foreach unit {T_UNIT C_UNIT R_UNIT} {
        regexp -line "^\\*$unit\\s+(.*)$" $head -> top_unit
        regexp -line "^\\*$unit\\s+(.*)$" $tile_head -> tile_unit
        if {[string trim $top_unit] ne [string trim $tile_unit]} { fail "the SPEF files differ in $unit" }
    }
    set keys {g_tile}
    dict for {key name} $map {
        if {[string match {g_tile*} $name]} { lappend keys "$key:" }
    }
    set channel [open $out w]
    puts -nonewline $channel [regsub {\*NAME_MAP.*$} $head ""]
    set joined 0
    set grounded 0
    set missing {}
    foreach block $blocks {
        set found 0
        foreach key $keys {
            if {[string first $key $block] >= 0} { set found 1; break }
        }
        if {!$found} continue
        lassign [spef_net $block $map] name total conn cap res
        # OpenROAD's SPEF writes the instance g_tile[N].u_tile as g_tile\[N\]\.u_tile, with the dot
        # escaped too (final top); the escape before the dot is optional here.
        set tile_pins {}
        foreach entry $conn {
            if {[lindex $entry 0] eq "*I" && [regexp {^(g_tile\\\[\d\\\]\\?\.u_tile):(\S+)$} [lindex $entry 1] -> tile port]} {
                lappend tile_pins [list $tile $port]
            }
        }
        if {![llength $tile_pins]} continue

        # nodes of the joined net: its own and the tiles' internal ones numbered afresh
        set next 0
        set top_nodes [dict create]
        foreach pin $tile_pins {
            dict set top_nodes [join $pin :] "$name:[incr next]"
        }
        set lines_conn {}
        foreach entry $conn {
            if {![dict exists $top_nodes [lindex $entry 1]]} { lappend lines_conn [join $entry] }
        }
        set parts [list [list $top_nodes $cap $res $name ""]]
        foreach pin $tile_pins {
            lassign $pin tile port
            if {![dict exists $port_nets $port]} {
                lappend missing "$tile/$port"
                continue
            }
            lassign [dict get $port_nets $port] tile_net tile_total tile_conn tile_cap tile_res
            set total [expr {$total + $tile_total}]
            foreach entry $tile_conn {
                if {[lindex $entry 0] eq "*I"} { lappend lines_conn [join [lreplace $entry 1 1 "$tile/[lindex $entry 1]"]] }
            }
            lappend parts [list [dict create $port [dict get $top_nodes [join $pin :]]] $tile_cap $tile_res $tile_net "$tile/"]
        }
        set lines_cap {}
        set lines_res {}
        foreach part $parts {
            lassign $part fixed part_cap part_res part_net prefix
            set nodes [dict create]
            foreach entry $part_cap {
                set node [lindex $entry 1]
                if {[llength $entry] == 4} {
                    incr grounded
                    set other [lindex $entry 2]
                    if {![dict exists $fixed $node] && [string first "$part_net:" $node] != 0
                            && ([dict exists $fixed $other] || [string first "$part_net:" $other] == 0)} {
                        set node $other
                    }
                }
                set node [joined_node $node $fixed $part_net $prefix $name nodes next]
                lappend lines_cap "[expr {[llength $lines_cap] + 1}] $node [lindex $entry end]"
            }
            foreach entry $part_res {
                set ends [lmap node [lrange $entry 1 2] { joined_node $node $fixed $part_net $prefix $name nodes next }]
                lappend lines_res "[expr {[llength $lines_res] + 1}] [join $ends] [lindex $entry 3]"
            }
        }
        puts $channel "*D_NET $name $total"
        puts $channel "*CONN"
        puts $channel [join $lines_conn \n]
        if {[llength $lines_cap]} { puts $channel "*CAP\n[join $lines_cap \n]" }
        if {[llength $lines_res]} { puts $channel "*RES\n[join $lines_res \n]" }
        puts $channel "*END\n"
        incr joined
    }
    close $channel
    puts "boundary parasitics: $joined nets joined across tile pins[expr {$grounded ? ", $grounded coupling capacitances grounded" : ""}]"
    if {[llength $missing]} { fail "[llength $missing] tile pins have no net in $tile_spef, first [lindex $missing 0]" }
}

foreach tile $tiles { read_parasitics $tile_spef -path $tile }
read_parasitics $array_spef
if {$tile_spef ne "" && $array_spef ne ""} {
    set out [input OUT build/checks2/flat_timing]
    file mkdir $out
    stitch_boundary $array_spef $tile_spef $out/boundary_${mode}_$corner.spef
    read_parasitics $out/boundary_${mode}_$corner.spef
}
# Drivers without parasitics are counted only where their net has a load: the tree builder's
# dummy loads, unread inputs and tile outputs that the top leaves open drive no wire, and
# their timing is not needed. Every listed name must be found.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set allowed [input UNANNOTATED 0]
set unannotated 0
set dangling 0
set sections 0
set first_loaded ""
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr sections
        set listing [expr {$partial eq "" ? "full" : "partial"}]
        continue
    }
    if {$sections == 0} { fail "unparsed line in the parasitic annotation report: $line" }
    # a partial driver's unannotated loads, listed below it
    if {[string match "  *" $line]} {
        if {$listing ne "partial"} { fail "unparsed line in the parasitic annotation report: $line" }
        continue
    }
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $port] != 1} { fail "the parasitic annotation report names '$name', which the netlist lacks" }
        set pin [sta::get_port_pin $port]
    }
    # Loads are counted on the whole connected net, since a pin's own net stops at the tile
    # boundary and a top port has none; either would pass a loaded driver as dangling.
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} { if {[[$iterator next] is_load]} { incr loads } }
    $iterator finish
    # a partially annotated driver always counts
    if {$loads == 0 && $listing eq "full"} {
        incr dangling
    } else {
        incr unannotated
        if {$first_loaded eq ""} { set first_loaded $name }
    }
}
if {$sections != 2} { fail "the parasitic annotation report has $sections of its two counts" }
puts "parasitics: $dangling drivers without a load and without parasitics, $unannotated with loads"
if {$tile_spef ne "" && $array_spef ne ""} {
    if {$unannotated > $allowed} { fail "$unannotated drivers with loads lack all or part of their parasitics (at most $allowed allowed), first $first_loaded" }
    if {$unannotated} { puts "note: $unannotated drivers lack all or part of their parasitics" }
}

# The tree is built at both levels, so the SDC's mean arrival counts propagated clocks.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch { read_sdc $array_sdc } message]
set text [sta::redirect_string_end]
if {$status} { fail "cannot read $array_sdc: $message" }
set missing [regexp -all -inline -line {^Warning( \d+)?: .* not found\.$} $text]
if {[llength $missing]} { fail "$array_sdc names what the flat netlist lacks: [lindex $missing 0]" }
set_propagated_clock [all_clocks]

# whole design
set wns_setup [worst_slack -max]
set wns_hold [worst_slack -min]
set tns_setup [total_negative_slack -max]
set tns_hold [total_negative_slack -min]
if {[llength [all_clocks]] == 0 || $wns_setup eq "" || $wns_hold eq ""} { fail "no timed path" }
puts [format "setup WNS %.1f ps, TNS %.1f ps" $wns_setup $tns_setup]
puts [format "hold  WNS %.1f ps, TNS %.1f ps" $wns_hold $tns_hold]

# register pins by level
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict lappend clock_pins [level_of [get_full_name $pin]] $pin }
set data_pins [dict create]
foreach pin [all_registers -data_pins] { dict lappend data_pins [level_of [get_full_name $pin]] $pin }
set tile_clock_pins [concat {*}[dict values [dict remove $clock_pins top]]]
set tile_data_pins [concat {*}[dict values [dict remove $data_pins top]]]
set boundary_out {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[get_property $pin direction] eq "output"} { lappend boundary_out $pin }
    }
}

# paths across a tile boundary, the worst of each kind
set kinds [list \
    "port to tile" [list -from [all_inputs] -to $tile_data_pins] \
    "top to tile" [list -from [dict get $clock_pins top] -to $tile_data_pins] \
    "tile to tile" [list -from $tile_clock_pins -through $boundary_out -to $tile_data_pins] \
    "tile to top" [list -from $tile_clock_pins -to [dict get $data_pins top]] \
    "tile to port" [list -from $tile_clock_pins -to [all_outputs]]]
set crossing_negative 0
foreach {side label} {max setup min hold} {
    foreach {kind selection} $kinds {
        set path_end [lindex [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] 0]
        if {$path_end eq ""} {
            puts [format "%-5s %-12s no path" $label $kind]
            continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < 0} { incr crossing_negative }
        puts [format "%-5s %-12s %8.1f ps  %s -> %s" $label $kind $slack \
            [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
}

# hold inside each tile, flat, for the comparison with the tile alone below
set inside [dict create]
for {set t 0} {$t < 8} {incr t} {
    set path_end [lindex [find_timing_paths -path_delay min -from [dict get $clock_pins "tile $t"] \
        -to [dict get $data_pins "tile $t"] -group_path_count 1] 0]
    if {$path_end eq ""} { fail "no hold path inside tile $t" }
    set prefix "g_tile\[$t\].u_tile/"
    set start [get_full_name [[[[$path_end path] start_path] pin] instance]]
    dict set inside $t [list [sta::time_sta_ui [$path_end slack]] \
        [string range $start [string length $prefix] end] \
        [string range [get_full_name [$path_end pin]] [string length $prefix] end]]
}

# the tile alone, with its own constraints, on the same paths
# the reader keeps no module once the top is linked, so the tile's netlist is read again
if {[catch { read_verilog $tile_netlist; link_design gpm_tile } message]} { fail "cannot link gpm_tile alone: $message" }
read_parasitics $tile_spef
sta::redirect_string_begin
set status [catch { read_sdc $tile_sdc } message]
sta::redirect_string_end
if {$status} { fail "cannot read $tile_sdc: $message" }
set_propagated_clock [all_clocks]
set differences {}
dict for {t path} $inside {
    lassign $path flat from to
    set start [sta::find_instance $from]
    set end [sta::find_pin $to]
    if {$start eq "NULL" || $end eq "NULL"} { fail "the tile alone has no $from or no $to" }
    set path_end [lindex [find_timing_paths -path_delay min -from [list $start] -to [list $end]] 0]
    if {$path_end eq ""} { fail "no hold path from $from to $to in the tile alone" }
    set alone [sta::time_sta_ui [$path_end slack]]
    lappend differences [expr {$alone - $flat}]
    puts [format "hold inside tile %d: %.1f ps flat, %.1f ps alone, %.1f ps worse flat  %s -> %s" \
        $t $flat $alone [expr {$alone - $flat}] $from $to]
}
puts [format "hold inside a tile, flat against alone: %.1f to %.1f ps worse flat" \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]

puts "not checked: recovery, removal and pulse width, slew and capacitance limits"
set failures {}
if {$wns_setup < 0} { lappend failures [format "setup WNS %.1f ps" $wns_setup] }
if {$wns_hold < 0} { lappend failures [format "hold WNS %.1f ps" $wns_hold] }
if {$crossing_negative} { lappend failures "$crossing_negative kinds of boundary path with negative slack" }
if {[llength $failures]} { fail [join $failures {, }] }
puts "PASS flat timing $mode $corner"
