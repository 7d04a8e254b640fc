source flow/lib/common.tcl
set out [stage_dir final]

read_libraries {SS FF} $place_vts
read_db $build_dir/eco/eco.odb
source $rc_script

source flow/$design/eco.tcl

# The database and its views are written before extraction: extract_parasitics reorders every
# net's wire in memory, and layout written after it reads as shorts and min-area misses.
check_supplies
check_macros
check_slvt_share
write_db $out/final.odb
write_verilog $out/$design.v
write_def $out/$design.def
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# GDS
# The kit's layer file finds its LEF relative to the DEF, so the stream gets its own copy with
# absolute paths, or the signal vias would be lost.
set channel [open $klayout_tech]
set tech [read $channel]
close $channel
set lefs [concat [list $tech_lef] [lmap vt [dict keys $vt_suffix] { cell_lef $vt }] [block_views lef]]
set entries [join [lmap lef $lefs { string cat "<lef-files>" [file normalize $lef] "</lef-files>" }] ""]
regsub {<lef-files>[^<]*</lef-files>} $tech $entries tech
set channel [open $out/stream.lyt w]
puts $channel $tech
close $channel
# The kit's SRAM abstract has no layout, so its cells stay empty in the stream; the stream
# script reads that allowance from the environment only.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set gds_files [concat [lmap vt [dict keys $vt_suffix] { cell_gds $vt }] [block_views gds]]
exec klayout -zz -rd design_name=$top -rd in_def=$out/$design.def -rd in_files=[join $gds_files] \
    -rd tech_file=$out/stream.lyt -rd layer_map= -rd seal_file= -rd out_file=$out/final.gds \
    -rd allow_empty=fakeram.* -r $stream_script >@ stdout 2>@ stderr

# The constraints follow the parasitics, as in sign-off, since they pick the reference register
# of the port budgets by its arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
report_stage final
check_constraints
