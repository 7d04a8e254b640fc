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
# at the end nearest the launch registers; an inclusive region holds it at the quarter point,
# 1.5 tile pitches from the farthest of its tiles' centres. The legalizer keeps other cells out
# of the region and reaches about 27 um, so the region is no wider than 54 um: at 64 um it could
# not move 62 repair buffers out of the middle (DPL-0036).
set stage_width 48.0
set stage_low_y [expr {$sram_y + $sram_height + 2 * $macro_halo}]
set stage_high_y [expr {$tile_y - 2 * $macro_halo}]
for {set half 0} {$half < 2} {incr half} {
    set centre_x [expr {$end_margin + (4 * $half + 2) * $tile_pitch - $channel / 2}]
    set region [odb::dbRegion_create $block bcast_stage_$half]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round(($centre_x - $stage_width / 2) * $dbu)}] [expr {round($stage_low_y * $dbu)}] \
        [expr {round(($centre_x + $stage_width / 2) * $dbu)}] [expr {round($stage_high_y * $dbu)}]
    set group [odb::dbGroup_create $region bcast_stage_$half]
    set prefix [format {g_bcast_stage\[%d\].u_bcast_stage.} $half]
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        $group addInst $inst
        incr count
    }
    if {$count == 0} { fail "no instance of $prefix for the broadcast stage region" }
    utl::report [format "broadcast stage %d: %d instances in %.1f to %.1f um by %.1f to %.1f um" $half $count \
        [expr {$centre_x - $stage_width / 2}] [expr {$centre_x + $stage_width / 2}] $stage_low_y $stage_high_y]
}
