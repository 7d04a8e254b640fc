source flow/lib/common.tcl
source flow/lib/scan.tcl
set out [stage_dir scan]

read_libraries SS $place_vts
read_db $build_dir/floorplan/floorplan.odb

# the swap makes new instances, so the placement groups get their flops back by name
set block [ord::get_db_block]
set members {}
foreach group [$block getGroups] { dict set members [$group getName] [lmap inst [$group getInsts] { $inst getName }] }
swap_scan_flops $scan_exclude
dict for {name names} $members {
    set group [$block findGroup $name]
    foreach inst_name $names {
        set inst [$block findInst $inst_name]
        if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
    }
    utl::report "group $name: [llength [$group getInsts]] instances"
}
connect_supplies
check_supplies
write_db $out/scan.odb
