include = "signoff/gpm_tile.limits.toml"
design = "designs/gpm_tile.json"

[files]
synth = "build/gpm_tile/synth/synth.v"
odb = "build/gpm_tile/final/final.odb"
gds = "build/gpm_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/gpm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gpm_tile_shift.sdc"]

# partition budgets, outside the tile, counted from the mean clock arrival
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "sv_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# rst_n leaves a register of the top, and tile_id is tied at the top
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "tile_id"
modes = ["func"]
input_ns = [0.0, 0.680]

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

[[allow]]
what = "constant_output"
names = ["sv_cost[0]", "sv_cost[1]", "sv_cost[2]"]
reason = "the cost is given in eighths of the refined cost, so its three low bits are always 0"

# the tile alone, driven at its own ports; it also measures coarse end to survivors ready
[[extra_bench]]
top = "gpm_tile_tb"
files = ["tb/gpm_model_pkg.sv", "tb/gpm_tile_tb.sv"]
plusargs = ["+test=sizes", "+test=candidates", "+test=structured", "+test=ties", "+test=gaps", "+test=reset"]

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
name = "xcheck_rank_running"
patch = "tests/faults/xcheck_rank_running.patch"
command = "make check-xcheck-tile"
says = "control outputs unknown after the reset"

[[fault]]
name = "targets_pin_side"
build = "openroad -no_init -no_splash -exit tests/faults/targets_pin_side.tcl"
command = "make check-targets-tile"
says = "pins off their edge or layer"
needs = ["build/gpm_tile/place/placed.odb", "build/gpm_tile/floorplan/floorplan.odb"]

[[fault]]
name = "targets_unbalanced_chain"
build = "openroad -no_init -no_splash -exit tests/faults/targets_unbalanced_chain.tcl"
command = "make check-targets-tile"
says = "failed: balance"
needs = ["build/gpm_tile/place/placed.odb", "build/gpm_tile/floorplan/floorplan.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-slvt-tile"
says = "is above 35%"
needs = ["build/gpm_tile/place/placed.odb"]

[[fault]]
name = "scan_enable_tied"
build = "openroad -no_init -no_splash -exit tests/faults/scan_enable_tied.tcl"
command = "make check-scan-tile"
says = "chains do not shift"
needs = ["build/gpm_tile/place/placed.odb"]

[[fault]]
name = "tile_bench_late_done"
patch = "tests/faults/tile_bench_late_done.patch"
command = "make check-tile-bench"
says = "above 40"
