include = ["signoff/gpm_array.limits.toml", "signoff/gpm_array_bumps.toml"]
design = "designs/gpm_array.json"

[files]
synth = "build/gpm_array/synth/synth.v"
odb = "build/gpm_array/final/final.odb"
gds = "build/gpm_array/final/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/gpm_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gpm_array_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "gpm_tile"
lef = "build/gpm_tile/final/gpm_tile.lef"
gds = "build/gpm_tile/final/final.gds"
lib = { SS = "build/gpm_tile/final/gpm_tile_SS.lib", TT = "build/gpm_tile/final/gpm_tile_TT.lib", FF = "build/gpm_tile/final/gpm_tile_FF.lib" }

# chain ends carry no data in func, half a period on each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# shift runs at 10 ns, so every port gets half of it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata", "s_axil_wstrb"]
reason = "CONTROL is the only writable register and has fields in bits 2:0 alone, so the other data bits and strobes have nothing to write"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.u_sync.stage1"]
reason = "rst_n is asynchronous and enters a two-flop synchroniser on the core clock, whose output is registered once more before it fans out"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock_reset.u_reg_reset_sync.u_sync.stage1"]
reason = "reg_rst_n is asynchronous and enters a two-flop synchroniser on the register clock, whose output is registered once more before it fans out"

[[coverage.exclude]]
module = "coarse_lane"
text = ["5'sd1, -5'sd1"]
reason = "no partition mode has an x or y step of 1, because H.266 uses none of the angle indices 7, 9, 23 and 25"

# peak load, the cycles in which the tiles hold the refine beats of the sustained run's sixth search
[power]
workload = "test=sustained"
from_ns = "refine_start_ns"
to_ns = "refine_end_ns"

# own checks, each shown failing on a planted bad input
[[fault]]
name = "xcheck_pending_reset"
patch = "tests/faults/xcheck_pending_reset.patch"
command = "make check-xcheck-array"
says = "control outputs unknown after the reset"

[[fault]]
name = "result_latency_late"
patch = "tests/faults/result_latency_late.patch"
command = "make check-result-latency"
says = "above 32"

[[fault]]
name = "targets_tile_order"
build = "openroad -no_init -no_splash -exit tests/faults/targets_tile_order.tcl"
command = "make check-targets-array"
says = "failed: tile row"
needs = ["build/gpm_array/place/placed.odb", "build/gpm_array/floorplan/floorplan.odb"]

[[fault]]
name = "slvt_swap_array"
build = "DATABASE=build/gpm_array/place/placed.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-slvt-array"
says = "is above 35%"
needs = ["build/gpm_array/place/placed.odb"]

[[fault]]
name = "channels_wide"
build = "openroad -no_init -no_splash -exit tests/faults/channels_wide.tcl"
command = "make check-channels"
says = "wider than 12.0 um or closed"
needs = ["build/gpm_array/floorplan/floorplan.odb"]

# The checks across the hierarchy read both levels' final views, so their faults wait for routing.
[[fault]]
name = "flat_loaded_passthrough"
build = "tclsh tests/faults/flat_loaded_passthrough.tcl"
command = "make check-flat-timing"
says = "boundary path with negative slack"
release = true
needs = ["build/gpm_array/final/gpm_array.v", "build/gpm_array/final/gpm_array.spef", "build/gpm_tile/final/gpm_tile.v", "build/gpm_tile/final/gpm_tile.spef"]

[[fault]]
name = "ir_tile_pins"
build = "openroad -no_init -no_splash -exit tests/faults/ir_tile_pins.tcl"
command = "make check-ir-tiles"
says = "tile supplies over their limit"
release = true
needs = ["build/gpm_array/final/final.odb", "build/gpm_tile/final/final.odb", "build/signoff/gpm_array/power/instances.tsv", "build/signoff/gpm_tile/power/instances.tsv"]

[[fault]]
name = "clock_window_late_tile"
build = "tclsh tests/faults/clock_window_late_tile.tcl"
command = "make check-clock-window"
says = "apart (at most 30)"
release = true
needs = ["build/gpm_array/final/final.odb", "build/gpm_array/final/gpm_array.spef", "build/gpm_tile/final/gpm_tile_SS.lib", "build/gpm_tile/final/gpm_tile_FF.lib"]

[[fault]]
name = "bist_swapped_read"
build = "tclsh tests/faults/bist_swapped_read.tcl"
command = "make check-bist-gates"
says = "does not pass good SRAMs and report the corrupted word"
release = true
needs = ["build/gpm_array/final/gpm_array.v"]
