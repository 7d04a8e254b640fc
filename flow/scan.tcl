source flow/lib/common.tcl
source flow/lib/scan.tcl
set out [stage_dir scan]

read_libraries SS $place_vts
read_db $build_dir/floorplan/floorplan.odb

swap_scan_flops $scan_exclude
connect_supplies
check_supplies
write_db $out/scan.odb
