# Slew on placement parasitics, before the tree. The placement stage's repair_design (flow/place.tcl)
# runs just after the scan chains are stitched and found 5 slew misses on the placed top of commit
# 3c442b9, where a session with estimate_parasitics -placement on the placed database reads 313 at
# SS, worst 427 ps: a register's QN on a stitched scan net to the next flop's SI up to 97 um away
# (u_best_select's records into a broadcast stage). In a scratch session on that database, with
# both corners and the constraints' case analysis as here, this repair put 298 buffers on 195 nets
# and left none. Sign-off of commit 3db6d1c read its worst slew miss (0.4421 ns) at such a scan
# input, of a broadcast stage register. The tile's placement has 10 such misses, which its later
# stages mend; its placement script is left as it is, so that the signed-off tile is built again
# unchanged.
# The margin is for the nets that the global route lays far longer than their placed span: on a
# scratch top the broadcast stages' and u_best_select's register outputs took 2.5 to 3 times it,
# and 694 register pins missed slew at global route where the estimate showed none.
estimate_parasitics -placement
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_slew_margin
# The kit estimates clock wires at 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster $cts_root_buffer]

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_buffer {name x y {master ""}} {
    global block root_master
    if {$master eq ""} { set master $root_master }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The tree builder would put the SRAMs and the tiles on one macro tree and clock the SRAMs far
# ahead of the registers beside them. Their clock pins leave the net here and join the register
# tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    [$inst findITerm clk] disconnect
    lappend srams $inst
}

# trunk
# A binary tree of equal buffers along the band, with the same wire from its centre to every
# tile's clock pin. Wire delay does not change with the corner, so the tiles stay matched at
# every corner.
set tiles {}
for {set t 0} {$t < 8} {incr t} {
    lappend tiles [[$block findInst [format {g_tile\[%d\].u_tile} $t]] findITerm clk]
}
set core_clock [[lindex $tiles 0] getNet]
set tile_bottom [[[lindex $tiles 0] getInst] getBBox]
set trunk_y [expr {[$tile_bottom yMin] - round($trunk_band / 2 * $dbu)}]

proc trunk_branch {pins name y} {
    global block trunk_y tile_bottom macro_halo dbu trunk_repeat
    set xs [lmap pin $pins { lindex [centre $pin] 0 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {[llength $pins] == 1} {
        set y [expr {[$tile_bottom yMin] - round(2 * $macro_halo * $dbu)}]
    }
    set buffer [place_buffer clktrunk_$name $x $y]
    set net [odb::dbNet_create $block clktrunk_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {[llength $pins] == 1} {
        [lindex $pins 0] disconnect
        [lindex $pins 0] connect $net
    } else {
        set half [expr {[llength $pins] / 2}]
        foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {0 1} {
            set child [trunk_branch $part ${name}_$side $trunk_y]
            set child_x [lindex [centre [$child findITerm A]] 0]
            if {abs($child_x - $x) > round($trunk_repeat * $dbu)} {
                set repeater [place_buffer clktrunk_${name}_${side}_repeat [expr {($x + $child_x) / 2}] $trunk_y]
                set repeat_net [odb::dbNet_create $block clktrunk_${name}_${side}_repeat_net]
                $repeat_net setSigType CLOCK
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $repeat_net
                [$child findITerm A] connect $repeat_net
            } else {
                [$child findITerm A] connect $net
            }
        }
    }
    return $buffer
}

set centre_buffer [trunk_branch $tiles centre $trunk_y]

# The clock mux is a small gate. It moves next to the clock port, and a source buffer beside it
# drives the trunk, so that the mux sees one short net.
set mux [[$core_clock getFirstOutput] getInst]
set port [[$block findBTerm clk] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + round(4 * $row_height * $dbu)}]
$mux setLocation $port_x $port_y
set source [place_buffer clktrunk_source $port_x [expr {$port_y + round(2 * $row_height * $dbu)}]]
set source_net [odb::dbNet_create $block clktrunk_source_net]
$source_net setSigType CLOCK
[$source findITerm Y] connect $source_net
[$centre_buffer findITerm A] connect $source_net

# The top's registers hang on the trunk through a tap at the repeater of the first-level branch
# nearest the clock port. Their own tree then stands in for the rest of the trunk and the tiles'
# internal trees, which together are of a similar delay.
set nearest ""
foreach inst [$block getInsts] {
    if {![regexp $register_tap [$inst getName]]} continue
    lassign [centre [$inst findITerm Y]] x y
    if {$nearest eq "" || abs($x - $port_x) < $best} { set nearest $inst; set best [expr {abs($x - $port_x)}] }
}
lassign [centre [$nearest findITerm Y]] x y
set tap [place_buffer clktrunk_tap $x [expr {$y - round(4 * $row_height * $dbu)}]]
[$tap findITerm A] connect [[$nearest findITerm Y] getNet]

# A buffer with no load mirrors the tap on the other half, which keeps both halves equal.
set mirror [string map {_0_repeat _1_repeat _1_repeat _0_repeat} [$nearest getName]]
set mirror [$block findInst $mirror]
lassign [centre [$mirror findITerm Y]] x y
set dummy [place_buffer clktrunk_dummy $x [expr {$y - round(4 * $row_height * $dbu)}]]
[$dummy findITerm A] connect [[$mirror findITerm Y] getNet]

# The tree builder moves and clones the driver of each net it builds on, so a second buffer stands
# between the tap and the register tree to keep that off the trunk.
set tap_net [odb::dbNet_create $block clktrunk_tap_net]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
lassign [centre [$tap findITerm Y]] x y
set register_root [place_buffer clktrunk_register $x [expr {$y - round(2 * $row_height * $dbu)}]]
[$register_root findITerm A] connect $tap_net
set register_clock [odb::dbNet_create $block clktrunk_registers_net]
$register_clock setSigType CLOCK
[$register_root findITerm Y] connect $register_clock
foreach iterm [$core_clock getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $register_clock
}
[$source findITerm A] connect $core_clock

# Ungated registers hang on roots of their own beside the clock gates, one for each patch of the
# core, so that the gates and the free registers each get a compact tree and can be delayed
# apart. One root for all of them left a few far registers on long unbuffered wires.
set free_roots {}
set free_clocks {}
set patch [expr {round($free_patch * $dbu)}]
foreach iterm [$register_clock getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    dict lappend free_sinks [expr {$sink_x / $patch}]_[expr {$sink_y / $patch}] $iterm
}
dict for {place sinks} $free_sinks {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
    }
    set name clktrunk_free_$place
    set free_root [place_buffer $name [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set free_clock [odb::dbNet_create $block ${name}_net]
    $free_clock setSigType CLOCK
    [$free_root findITerm Y] connect $free_clock
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $free_clock
    }
    [$free_root findITerm A] connect $register_clock
    lappend free_roots $free_root
    lappend free_clocks $free_clock
}

# reg_clk
# Its mux moves next to its port, and a copy of the trunk's path to the register tap, with a
# buffer beside each of the trunk's, carries it to the same place. The two clocks then see the
# same wire and the same cells up to their trees at every corner.
set reg_clock [$block findNet reg_core_clk]
set reg_mux [[$reg_clock getFirstOutput] getInst]
set reg_port [[$block findBTerm reg_clk] getBBox]
set reg_port_x [expr {([$reg_port xMin] + [$reg_port xMax]) / 2}]
$reg_mux setLocation $reg_port_x $port_y
set reg_path [list $source $centre_buffer $nearest $tap $register_root]
set reg_sinks {}
foreach iterm [$reg_clock getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend reg_sinks $iterm
    $iterm disconnect
}
set upstream $reg_clock
foreach twin $reg_path index [lsearch -all $reg_path *] {
    lassign [$twin getLocation] twin_x twin_y
    set buffer [place_buffer clkreg_$index [expr {$twin_x + round(2 * $dbu)}] $twin_y]
    set net [odb::dbNet_create $block clkreg_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    set upstream $net
}
set reg_registers $upstream

# The register port's clock gate and its free registers each hang on a buffer of their own. The
# net above them is left to this script, because the tree builder would clone its driver.
lassign [$register_root getLocation] x y
set y [expr {$y - round(2 * $row_height * $dbu)}]
set reg_free_root [place_buffer clkreg_free [expr {$x + round(2 * $dbu)}] $y]
set reg_free [odb::dbNet_create $block clkreg_free_net]
$reg_free setSigType CLOCK
[$reg_free_root findITerm A] connect $reg_registers
[$reg_free_root findITerm Y] connect $reg_free
set reg_gate_root [place_buffer clkreg_gate [expr {$x + round(4 * $dbu)}] $y]
set reg_gate [odb::dbNet_create $block clkreg_gate_net]
$reg_gate setSigType CLOCK
[$reg_gate_root findITerm A] connect $reg_registers
[$reg_gate_root findITerm Y] connect $reg_gate
foreach iterm $reg_sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
        $iterm connect $reg_gate
        lassign [[$iterm getInst] getLocation] gate_x gate_y
        $reg_gate_root setLocation $gate_x [expr {$gate_y + round(2 * $row_height * $dbu)}]
    } else {
        $iterm connect $reg_free
    }
}

# register trees
# Every net below the roots is named, the gated ones too, so the trunk keeps its own buffers.
set clock_nets [list [$register_clock getName] [$reg_free getName]]
foreach net $free_clocks { lappend clock_nets [$net getName] }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
# The clock gates come first on their trees, so their enables meet the gates' setup some 440 ps
# ahead of the registers that they gate; with the synthesized RVT gate (73 ps of setup at SS)
# the first best_select gate missed that check by 38 ps after the tree. Every gate takes the
# SLVT flavour of the same cell (same outline and pins, 35 to 41 ps of setup), before the tree
# is built and balanced, so that the balance counts its delay.
set fast_gate [[ord::get_db] findMaster $clock_gate_fast_cell]
if {$fast_gate eq "NULL"} { fail "no master $clock_gate_fast_cell" }
set swapped_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    $inst swapMaster $fast_gate
    incr swapped_gates
}
set clock_gate_cell $clock_gate_fast_cell
utl::report "clock gates swapped to $clock_gate_fast_cell: $swapped_gates"

# The tree builder clones the driver of a listed net, and every clock gate below it, where the
# net's loads lie in clusters further apart than its longest wire, and moves each copy to its
# cluster; it leaves a driver alone that is FIRM. The last build cloned the register tree's root
# and four best_select gates: the copies sat far from the tap and the test-enable nets, whose
# inputs then read up to 1.3 ns of slew, and one gated group came 100 ps late. The drivers are
# therefore FIRM while the tree is built, and free again for legalization after it.
set held_drivers {}
foreach name $clock_nets {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held_drivers $inst
    }
}
# The held drivers stay where placement put them, some far from their loads (the root of the
# reg_clk free registers read 481 ps of slew at the tree's first buffer), so the tree builder
# buffers the long wires from each root to its tree (-repair_clock_nets).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -no_insertion_delay -repair_clock_nets -clk_nets [join $clock_nets]
foreach inst $held_drivers { $inst setPlacementStatus PLACED }
set clones {}
foreach inst [$block getInsts] {
    if {[string match clone_* [$inst getName]]} { lappend clones [$inst getName] }
}
if {[llength $clones]} { fail "the tree builder cloned [llength $clones] clock drivers: [lrange $clones 0 9]" }
utl::report "clock drivers held during the tree build: [llength $held_drivers], clones: 0"
set_propagated_clock [all_clocks]

source flow/gpm_array/balance.tcl

# trunk wires
# On the last routed top (commit 577843c) the trunk's long nets ran beside the broadcast bus, and
# its extraction read 0.22 to 0.24 fF/um on them, 50 to 70% of it coupling, against the 0.176
# fF/um of the M6 estimate: their wire delays came out at about twice the estimate (42.4 against
# 23.5 ps, 48.2 against 20.8 ps), the four tiles of a half up to 45 ps apart, and the tiles 124.3 ps
# after the top's registers at SS. The trunk's nets take a rule of double spacing on the clock
# layers, which keeps the next track on either side free. The kit's width table allows no double
# width on M6 and M7 (0.032 um, then 0.16 um and up), so the width stays.
create_ndr -name $trunk_ndr -spacing "[join $clock_layers :] *2" -width {M1:M9 *1}
set trunk_nets {}
foreach net [$block getNets] {
    if {[regexp {^clktrunk_(source|centre\w*|tap)_net$} [$net getName]]} { lappend trunk_nets [$net getName] }
}
foreach name $trunk_nets { assign_ndr -ndr $trunk_ndr -net $name }
utl::report "trunk nets with $trunk_ndr: [llength $trunk_nets]"
