# Detailed route of the partition's ECO nets
# The repair and its guides are a stage of their own (eco.tcl). A router
# that stops is started again in a new session by scripts/eco_route.sh,
# since a session in which detailed_route failed keeps none of the old
# wires: at the 54% outline a second try in the same session rerouted
# every net and stopped at 182 cut-spacing faults.
source $::env(PROJECT_ROOT)/flow/setup.tcl
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "5_2_eco_repair"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
read_db $build_dir/$eco_repair.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits
set block [ord::get_db_block]
source $project_root/flow/eco_unroute.tcl

detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -verbose 1
check_antennas -report_file $report_dir/${eco_output}_antennas.txt
global_connect

write_db $build_dir/$eco_output.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$eco_output.spef
}
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_propagated_clock [all_clocks]
sta::redirect_file_begin $report_dir/${eco_output}_summary.txt
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
