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
read_constraints sdc/${design}_func.sdc

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
