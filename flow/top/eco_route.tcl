# Detailed route of the ECO's nets
# The repair and its guides are a stage of their own (eco.tcl), so that a
# router that stops is started again from them.
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
}
# ECO_ROUND=2 routes the second round's repair (eco.tcl), ECO_ROUND=3 the
# third round's (eco3.tcl) and ECO_ROUND=4 the fourth round's (eco4.tcl).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch $eco_round {
    1 { lassign {5_2_eco_repair 5_eco eco} eco_repair eco_output eco_report }
    2 { lassign {5_4_eco2_repair 5_eco2 eco2} eco_repair eco_output eco_report }
    3 { lassign {5_6_eco3_repair 5_eco3 eco3} eco_repair eco_output eco_report }
    4 { lassign {5_8_eco4_repair 5_eco4 eco4} eco_repair eco_output eco_report }
    default { error "ECO_ROUND $eco_round: no such round" }
}
read_db $build_dir/$eco_repair.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits
source $project_root/flow/top/layers.tcl
global_route_layers
set block [ord::get_db_block]

# The third round routes only where eco3.tcl found faults and set up
# blockages: with none, its database is the second round's, and the second
# round's fault report stands.
set route [expr {$eco_round != 3 || [llength [$block getObstructions]] > 0}]

# Nets cut on a pin at a routing-cell line, the cause of DRT-1231 on
# routes 3, 6, 7 and 9, are routed again from new guides.
if {$route} {
    source $project_root/flow/eco_pin_splits.tcl
    source $project_root/flow/eco_unroute.tcl
}

# Detailed route
detailed_route_layers
# Should the router still stop with DRT-1231, scripts/eco_route.sh starts
# this stage again with that instance's nets unrouted, in a new session,
# since a session in which detailed_route failed keeps none of the old
# wires.
if {$route} {
    detailed_route -output_drc $report_dir/${eco_report}_drc.rpt -verbose 1
} else {
    file copy -force $report_dir/eco2_drc.rpt $report_dir/${eco_report}_drc.rpt
    puts "third round: nothing to route"
}
check_antennas -report_file $report_dir/${eco_report}_antennas.txt
global_connect
if {$eco_round >= 3} {
    source $project_root/flow/eco_edge_landing.tcl
    puts "edge-landing blockages removed: [remove_edge_landing_blockages $block]"
}

write_db $build_dir/$eco_output.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$eco_output.spef
}
read_constraints $project_root/flow/top/flow.sdc
relax_test_pins
source $project_root/flow/top/exceptions.tcl
set_propagated_clock [all_clocks]
sta::redirect_file_begin $report_dir/${eco_report}_summary.txt
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
