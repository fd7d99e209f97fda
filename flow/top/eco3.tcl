# Third ECO round: the nets that the second round's router left shorted
# against a partition, routed again with M7 blocked where they came down
# into the partition's edge strip (eco_edge_landing.tcl). With no such
# fault the database goes on as it is.
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
}
source $project_root/flow/eco_edge_landing.tcl
read_db $build_dir/5_eco2.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits
set block [ord::get_db_block]

set faults [edge_landing_faults $block $report_dir/eco2_drc.rpt]
puts "edge-landing faults: [llength $faults]"
if {[llength $faults]} {
    source $project_root/flow/top/layers.tcl
    global_route_layers
    # The blockages are in place before the global router reads its grid
    set nets [block_edge_landings $block $faults]
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [llength $nets]"
    global_route -end_incremental -congestion_report_file $report_dir/eco3_congestion.rpt
}
write_db $build_dir/5_6_eco3_repair.odb
