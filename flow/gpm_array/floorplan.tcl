set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc snap {value step {direction nearest}} {
    set count [expr {$value / $step}]
    switch $direction {
        up { set count [expr {ceil($count - 1e-9)}] }
        down { set count [expr {floor($count + 1e-9)}] }
        default { set count [expr {round($count)}] }
    }
    return [expr {round($count) * $step}]
}

# macro sizes
set tile_master [[ord::get_db] findMaster gpm_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Macro origins keep to a common multiple of the site, the row and the track pitches of M3 to M7,
# so that the tiles' pins lie on the top's tracks and rows end cleanly beside every macro.
set step_x 1.728
set step_y 8.64
set sram_step_y 2.16

# outline
set tile_pitch [snap [expr {$tile_width + $tile_channel}] $step_x up]
set channel [expr {$tile_pitch - $tile_width}]
set end_margin [snap $die_margin $step_x up]
set die_width [expr {8 * $tile_width + 7 * $channel + 2 * $end_margin}]
set sram_y [snap [expr {$core_margin + $south_band}] $sram_step_y up]
set tile_y [snap [expr {$sram_y + $sram_height + $trunk_band}] $step_y]
set die_height [expr {$tile_y + $tile_height + $core_margin}]
utl::report [format "tile %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $tile_width $tile_height $channel $die_width $die_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# tile row along the north edge, tile 0 at the west end
for {set t 0} {$t < 8} {incr t} {
    set x [expr {$end_margin + $t * $tile_pitch}]
    place_macro -macro_name [format {g_tile\[%d\].u_tile} $t] -location [list $x $tile_y] -orientation R0 -exact
}

# SRAM row
# Each pair holds both buffers of one candidate. The west SRAM is mirrored so that the pin edges
# of the pair face each other across the channel that holds their read registers.
set pair_width [expr {2 * $sram_width + $sram_channel}]
set row_x [snap [expr {$die_width / 2 - 3 * $pair_width}] $site_width down]
for {set candidate 0} {$candidate < 6} {incr candidate} {
    set x [expr {$row_x + $candidate * $pair_width}]
    place_macro -macro_name [format {u_err_buffer.g_sram\[%d\].u_sram.u_ram} $candidate] \
        -location [list $x $sram_y] -orientation MY -exact
    place_macro -macro_name [format {u_err_buffer.g_sram\[%d\].u_sram.u_ram} [expr {$candidate + 6}]] \
        -location [list [expr {$x + $sram_width + $sram_channel}] $sram_y] -orientation R0 -exact
}

# Rows between two tiles are a channel less two halos wide. They are dropped, because the channel
# carries the pass-through from tile to tile and would only collect stray cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width [expr {$channel - 2 * $macro_halo + $site_width}]

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $tap_script

source flow/gpm_array/pdn.tcl

# pins
source flow/lib/pins.tcl

# The pass-through ports continue the tiles' own pins in straight lines, on the same layer and at
# the same height as tile 0's inputs and tile 7's outputs.
foreach {side t pattern} {west 0 ref_in_* east 7 ref_out_*} {
    set tile [$block findInst [format {g_tile\[%d\].u_tile} $t]]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set iterm [$tile findITerm $name]
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        place_edge_pin $name [$layer getName] $side [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# The ends of chains 0 to 3 sit on the south edge straight below the chain pins of tile 0 and
# tile 7, since the half period that the chain ends have leaves no time for a wire to the centre.
foreach {t direction} {0 scan_in 7 scan_out} {
    set tile [$block findInst [format {g_tile\[%d\].u_tile} $t]]
    for {set chain 0} {$chain < 4} {incr chain} {
        set name [format {%s[%d]} $direction $chain]
        set iterm [$tile findITerm $name]
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lassign [lindex [edge_slots 1 [list [$layer getName]] x [expr {$x - 0.5}] [expr {$x + 0.5}]] 0] layer x
        place_edge_pin $name $layer south $x
    }
}

# Everything else sits on the south edge under the SRAM row, the clock in the middle, the top's
# own scan inputs at the west end, and the register port and its scan outputs at the east end.
set south [concat [bus_bits scan_in 4] \
    err_valid err_ready err_header err_last [bus_bits err_half_valid] [bus_bits err_cand] [bus_bits err_pos] \
    [bus_bits err_data] \
    rst_n test_mode scan_clk scan_en reg_rst_n reg_clk \
    res_valid res_ready [bus_bits res_data] \
    s_axil_awvalid s_axil_awready [bus_bits s_axil_awaddr] \
    s_axil_wvalid s_axil_wready [bus_bits s_axil_wdata] [bus_bits s_axil_wstrb] \
    s_axil_bvalid s_axil_bready [bus_bits s_axil_bresp] \
    s_axil_arvalid s_axil_arready [bus_bits s_axil_araddr] \
    s_axil_rvalid s_axil_rready [bus_bits s_axil_rdata] [bus_bits s_axil_rresp] \
    [bus_bits scan_out 4]]
set south [insert_at_fractions $south [list [list clk 0.5]]]
set low_x [expr {$row_x - $macro_halo}]
set high_x [expr {$row_x + 6 * $pair_width + $macro_halo}]
foreach name $south position [edge_slots [llength $south] {M3 M5} x $low_x $high_x] {
    lassign $position layer x
    place_edge_pin $name $layer south $x
}
check_pins_placed

# The broadcast stages (bcast_stage) sit at the quarter points of the tile row, one for each half,
# in the trunk band between the SRAM row and the tiles. Each bit of a stage drives the same pin
# of four tiles, so wire length alone would leave it anywhere between its first and fourth tile,
# at the end nearest the launch registers. Held in one 48 um box at the quarter point, the stage
# sent its 2,300 wires out of that box's edges, and the global route overflowed there (74% of it
# horizontal). So each bit goes instead to the box nearest the mean x of the tile pins that it
# drives, which lies 1.5 tile pitches from its pin on the first tile: the stage spreads over the
# width that its pins span, in boxes no wider than 24 um with gaps between them. The legalizer
# reaches about 27 um, so cells that are not the stage's can always leave a box for a gap; in one
# box 64 um wide it could not move 62 repair buffers out of the middle (DPL-0036). A cell of the
# stage that drives no tile pin (reset gating of a bit) follows the cells that it drives, and what
# drives neither (the clock gate) goes to the box nearest the quarter point.
set stage_boxes 4
set stage_box_width 24.0
set stage_low_y [expr {$sram_y + $sram_height + 2 * $macro_halo}]
set stage_high_y [expr {$tile_y - 2 * $macro_halo}]

# Mean x of the tile pins on the nets that an instance drives, or nothing, and the inverters and
# buffers on the way: a stage register drives its tile pins through the inverter on its QN.
proc tile_load_x {inst {depth 0}} {
    set xs {}
    set followers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {$master eq "gpm_tile"} {
                set box [$load getBBox]
                lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            } elseif {$depth < 2 && [regexp {^(INV|BUF)} $master]} {
                lassign [tile_load_x $load_inst [expr {$depth + 1}]] more more_followers
                if {[llength $more]} {
                    lappend xs {*}$more
                    lappend followers $load_inst {*}$more_followers
                }
            }
        }
    }
    return [list $xs $followers]
}

# mean target of the stage's instances on the nets that an instance drives, or nothing
proc stage_load_x {inst targets} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set name [[$load getInst] getName]
            if {![dict exists $targets $name]} continue
            set sum [expr {$sum + [dict get $targets $name]}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [expr {$sum / $count}]
}

for {set half 0} {$half < 2} {incr half} {
    set centre_x [expr {$end_margin + (4 * $half + 2) * $tile_pitch - $channel / 2}]
    set prefix [format {g_bcast_stage\[%d\].u_bcast_stage.} $half]
    set insts {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { lappend insts $inst }
    }
    if {![llength $insts]} { fail "no instance of $prefix for the broadcast stage regions" }

    # targets: tile loads first, then the stage's own loads, in passes until nothing changes
    set targets {}
    set followers {}
    set merged {}
    foreach inst $insts {
        lassign [tile_load_x $inst] xs more
        if {![llength $xs]} continue
        # A register that drives more than its half's four tiles was merged by synthesis with its
        # twin in the other stage (the same input, clock and enable); it stays out of the boxes.
        if {[llength $xs] > 4} {
            lappend merged [$inst getName]
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        dict set targets [$inst getName] $x
        foreach follower $more {
            if {[string first $prefix [$follower getName]] == 0} continue
            if {[$follower getGroup] ne "NULL" || [dict exists $followers [$follower getName]]} continue
            dict set followers [$follower getName] $follower
            dict set targets [$follower getName] $x
        }
    }
    lappend insts {*}[dict values $followers]
    set pin_count [expr {[dict size $targets] - [dict size $followers]}]
    if {$pin_count == 0} { fail "no instance of $prefix drives a tile pin" }
    set low [tcl::mathfunc::min {*}[dict values $targets]]
    set high [tcl::mathfunc::max {*}[dict values $targets]]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $insts {
            if {[dict exists $targets [$inst getName]] || [$inst getName] in $merged} continue
            set x [stage_load_x $inst $targets]
            if {$x ne {}} { dict set targets [$inst getName] $x; set changed 1 }
        }
    }

    # boxes evenly over the span of the targets
    set width [expr {min($stage_box_width, ($high - $low) / $stage_boxes)}]
    set box_pitch [expr {($high - $low - $width) / ($stage_boxes - 1)}]
    set centres {}
    set groups {}
    for {set k 0} {$k < $stage_boxes} {incr k} {
        set box_x [expr {$low + $width / 2 + $k * $box_pitch}]
        lappend centres $box_x
        set name bcast_stage_${half}_$k
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region \
            [expr {round(($box_x - $width / 2) * $dbu)}] [expr {round($stage_low_y * $dbu)}] \
            [expr {round(($box_x + $width / 2) * $dbu)}] [expr {round($stage_high_y * $dbu)}]
        lappend groups [odb::dbGroup_create $region $name]
    }
    set counts [lrepeat $stage_boxes 0]
    set untargeted 0
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $merged} continue
        if {[dict exists $targets $name]} {
            set x [dict get $targets $name]
        } else {
            set x $centre_x
            incr untargeted
        }
        set best 0
        for {set k 1} {$k < $stage_boxes} {incr k} {
            if {abs([lindex $centres $k] - $x) < abs([lindex $centres $best] - $x)} { set best $k }
        }
        [lindex $groups $best] addInst $inst
        lset counts $best [expr {[lindex $counts $best] + 1}]
    }
    utl::report [format "broadcast stage %d: %d instances (%d drive tile pins, %d inverters or buffers\
        on the way, %d without a target, left out as merged: %s), boxes %.1f um wide at x %s um, %s instances, y %.1f to %.1f um" $half [llength $insts] $pin_count \
        [dict size $followers] $untargeted [expr {[llength $merged] ? [join $merged] : "none"}] $width [join [lmap c $centres { format %.1f $c }] /] [join $counts /] $stage_low_y $stage_high_y]
}
