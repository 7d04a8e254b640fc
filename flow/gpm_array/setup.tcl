set top gpm_array

# synthesis
set synth_flatten 1
set synth_blackboxes {gpm_tile}
set synth_vts {RVT}
set synth_period 943

# floorplan
set core_margin 1.08
# wide enough that rows remain beside the end tiles for the pass-through port buffers; the
# floorplan snaps it up to the macro step (1.728 um), to 12.096 um. Snapped down to 10.368 um,
# within the specification's 12 um, the top's first global route had not ended after 55 minutes
# (about 10 before), with the pass-through buffers of 513 bits in each end band.
set die_margin 12.0
set tile_channel 10.0
# The broadcast stages at the quarter points double the bus between each stage and the centre
# (launch to stage, and stage to the inner tiles), some 1,600 wires across the band with the
# survivor returns. At 40 um the first global route of the staged bus did not converge.
set trunk_band 60.0
set south_band 30.0
set sram_channel 15.12
set macro_halo 2.0
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# power grid
set bump_pitch 50.0
set bump_pad 16.0

# scan
set scan_exclude {u_clock_reset.u_core_reset_sync.* u_clock_reset.u_reg_reset_sync.*}
set scan_groups {{4 3 clk} {7 1 reg_clk}}

# placement
set place_density 0.40
set place_routability 0
set place_max_wire_um 100
set place_vts {RVT LVT SLVT}
set slvt_share_max 0.35

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set sram_clock_buffer BUFx8_ASAP7_75t_R
# The tree's wires are estimated as M6, where the global route puts most of them: on the last
# routed top (spread broadcast stage, interim tile views) the clock nets' wire lay 12.5 mm on M6,
# 5.5 mm on M7 and 11.2 mm on M2 to M5. Estimated as M5 (19 ohm/um against M6's 12), the tree
# stage read a gated register's clock 77 ps later than the route stage did and its neighbour on
# the chain only 31 ps later, so a scan-in hold of +13.7 ps at SS became -35.3 ps.
set cts_wire_layer M6
# margin in percent of the repair before the tree (clock.tcl)
set cts_slew_margin 30
# the clock gates' flavour on the tree (flow/gpm_array/clock.tcl)
set clock_gate_fast_cell ICGx1_ASAP7_75t_SL
set clock_delay_buffer BUFx2_ASAP7_75t_R
set hold_margin 10
# hold repair at TT and SS after the FF one (cts_hold_phases_gpm_array in the Makefile)
# The routed top's ECO swaps thresholds only (ECO_MODE_gpm_array), and cannot slow a path from
# one register straight to the next one's scan input: the SS margin equals the FF one.
set cts_hold_slow_margin 10
set arrival_window 30
# The top's registers aim 15 ps after the tiles' on the estimate (balance.tcl). On the last
# routed top (commit 577843c) the extraction read the top's clk registers 27 ps (SS) and 10 ps
# (FF) earlier than the tree stage's estimate had them, so they land near the tiles. The trunk to
# the tiles keeps to the estimate through its spacing rule (clock.tcl).
set tile_lead_ps -15
# the rule of the trunk's nets (clock.tcl)
set trunk_ndr CLK_TRUNK_2S
set sram_lead_ps 20
set trunk_repeat 150.0
set register_tap {^clktrunk_centre_[01]_repeat$}
set free_patch 100.0
set repair_tns_percent 10

# routing
# fillers of every flavour, since each must match the implant of the cells beside it
set fill_cells {}
foreach suffix {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$suffix }
}
# The global router's layer adjustment on the signal layers, set through the top's own script
# (flow/gpm_array/fastroute.tcl). At the kit's 0.25 the route stage on the tree database of the
# final tile views ended with GRT-0116 after 30 congestion iterations: ten gcell edges over by one
# track, horizontal, in g_bcast_stage[0]'s registers and long-wire buffers below tile 2. At 0.22,
# as the router proposed (GRT-0704), the same global route ends without overflow.
set route_layer_adjustment 0.22
set kit_fastroute_script $fastroute_script
set fastroute_script flow/gpm_array/fastroute.tcl
# The broadcast bus crosses the tile row from its launch registers to the end tiles. From the
# same tree database, the worst setup slack at SS on global-route parasitics, before repair, was
# -428.2 ps with the stock layer assignment and -87.1 ps with the one that weighs resistance.
set route_global_options {-resistance_aware}
# Slew at the test enables of cloned clock gates (scan_en, held by case analysis in the flow) and
# at long data nets is left to the ECO's patch round, which repairs it on the extraction with the
# held ports released. The same repair at global route, on the top of the new tile views, stopped
# the stage with GRT-0183 (heap underflow in the 3D maze route of a net that it had just made).
set route_repair_design 0
# eco
# In ECO_MODE=swap the extracted parasitics stay valid, so small margins serve: 5 ps for setup,
# and hold at FF and SS to 5 ps.
set eco_setup_margin 5
set eco_hold_margin [dict create hold 5 hold_slow 5]
# patch rounds after the swaps (flow/gpm_array/patch.tcl): the register clock pins' slew at SS
# that splits a clock leaf (sign-off's limit is 60 ps at TT; the worst pin read 93.1 ps at SS on
# the ECO's extraction where sign-off read 83.2 ps at TT), the hold margin and its delay cell,
# and the electrical repair's margin in percent
set patch_clock_slew 60.0
set patch_hold_margin 5
set patch_hold_cell BUFx2_ASAP7_75t_R
set patch_slew_margin 20
# The clock phase also moves two groups of registers later, by delay cells at SS on the round's
# extraction, before it splits leaves. The route of commit c9d524f put the 44 reg_clk registers
# 55.7 ps before the clk registers' mean at SS (make check-clock-window; at most 30 ps between
# any two groups, the tiles' means reaching 14.7 ps past the clk registers there), so a chain of
# delay cells at the root of reg_clk's tree brings that offset within patch_register_offset. Its
# u_err_ingest head_data registers stood 50.0 ps before the mean at SS in sign-off's port skew
# (at most 47.15 ps, 5% of the period), so a leaf whose port registers lie more than
# patch_port_early before the mean gets a delay cell in front of its buffer. Neither moves a
# register whose outputs have less setup slack than the move plus patch_shift_margin.
set patch_register_offset 14.0
set patch_port_early 43.0
set patch_shift_margin 10.0
