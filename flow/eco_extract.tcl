source flow/lib/common.tcl
set out [stage_dir eco]

# The ECO's parasitics, extracted once a round from the round's database in a session of their own:
# extract_parasitics reorders every net's wire in memory, and a database written after it reads
# as thousands of shorts and min-area misses in the detailed router's check and in the GDS (54
# markers in a 25 x 20 um window of the routed tile before, 38,220 after). No database is
# written here.
read_libraries SS $place_vts
# ECO_INPUT: the database of the round, the routed one in the first
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/route/route.odb"}]
read_db $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/round.spef
