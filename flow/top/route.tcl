# Top detailed route and extraction, from the global-route database
# Global routing and the repair on its parasitics form a stage of their own
# (global_route.tcl), so that a detailed route that stops is started again
# from the saved guides.
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
}
read_db $build_dir/5_1_global_route.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits
source $project_root/flow/top/layers.tcl
detailed_route_layers

# Antennas
# The technology LEF carries no antenna rules, so there is nothing to
# repair. The check still runs after detailed routing.

# Detailed route
# The router writes its faults after every iteration (route_drc.rpt-N), so a
# run that is stopped still shows what it had left.
# It ends after iteration 20 (21 iterations). Uncapped, the router had 28
# faults after iteration 6 and took 54 more iterations (over an hour) to
# reach 16, and with the cap it held 14 from iteration 13 to 20, so later
# passes no longer converge. The first ECO round (eco.tcl) removes the wires
# of every net that a fault left here names and routes them again from new
# guides.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter 20
check_antennas -report_file $report_dir/route_antennas.txt
global_connect

write_db $build_dir/5_route.odb

# Timing on extracted parasitics
# Each corner gets the SPEF on its own, so that the fast corner is not
# timed with parasitics read for the slow one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
read_constraints $project_root/flow/top/flow.sdc
relax_test_pins
set_propagated_clock [all_clocks]
source $project_root/flow/top/exceptions.tcl

sta::redirect_file_begin $report_dir/route_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/route_hold.txt
report_checks -path_delay min -group_path_count 10 -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/route_summary.txt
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
