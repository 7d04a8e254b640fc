set top gpm_tile

# synthesis
set synth_flatten 1
set synth_blackboxes {}
set synth_vts {RVT}
set synth_period 943
# Kogge-Stone carries, mapped by a single liberty round of ABC over the fine gates. At
# synthesis this halved the worst slack of ripple carries through two rounds, for 7% more area.
set synth_options {-extra-map +/choices/kogge-stone.v -noabc}

# floorplan
set core_utilization 0.52
set die_aspect [expr {3.0 / 2.0}]
set core_margin 1.08
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# scan
set scan_chains 4
set scan_exclude {}
set scan_groups {{0 4 clk}}

# placement
set place_density 0.62
set place_routability 1
set place_max_wire_um 0
set place_vts {RVT LVT SLVT}
set slvt_share_max 0.35

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_wire_layer M5
set port_leaf_buffer BUFx8_ASAP7_75t_R
set port_group_reach_um 70
set port_leaf_load 16
set port_branch_fanout 4
set port_delay_buffer BUFx2_ASAP7_75t_R
set port_delay_step_ps 12
set port_lead_ps 20
set port_window_ps 46
set hold_margin 5
set repair_tns_percent 10

# routing
# fillers of every flavour, since each must match the implant of the cells beside it
set fill_cells {}
foreach suffix {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$suffix }
}
set route_layer_adjustment 0.25
# eco
# The ECO mends hold at the fast corner to 10 ps: at 5 ps, the block routed again read -5.8 ps
# on the flow's extraction and -8.8 ps in sign-off, at scan-in pins.
set eco_hold_margin [dict create hold 10 hold_slow 5]
# The ECO's setup repair aims 15 ps above zero: on the first round's parasitics it read +0.9 ps,
# and the extracted result -51.8 ps at ref_out, where a net that it changed counted without wire.
set eco_setup_margin 15
# Setup is repaired by threshold swaps in place alone, on the extracted parasitics. Sizing in a
# second round (+15.1 ps by its own timing) needed the whole block routed again, and that route
# held one violation for 25 iterations; swaps keep the round's clean wires. Sizing in the first
# round ran on a global route's parasitics, which read +13.7 ps where the extraction read -54.5.
set eco_vt_round 1
# Buffers that the route of a round moves to the median of their loads (flow/eco_route.tcl).
# place2418 (BUFx10_ASAP7_75t_SL, the fastest flavour) drives select_a[0] of the first refine
# unit into 71 pins between x = 67 and 92 um from (57.1, 9.7) um, where placement left it; after
# the second round's route, sign-off read 0.3354 ns of slew at SS at its far loads (at most
# 0.32 ns) where the driver's own pin read 0.046 ns. It moves in the last round's route, whose
# wires the final stage keeps.
set eco_driver_moves [dict create 2 {place2418}]

# final
# The timing views' setup and hold values are scalars, taken at one slew at each data input
# (flow/views.tcl): hold at 0 ps, the fastest that the level above can bring, and setup at this
# slew, which the views also set as the data inputs' max_transition, so that the level above
# repairs any input that it drives more slowly. On the top of commit 3db6d1c, flat timing read the
# slowest broadcast input at 119 ps of slew at SS.
set view_setup_slew 150.0
