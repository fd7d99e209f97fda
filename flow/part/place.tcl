# Port buffers, repair and detailed placement
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/3_1_global.odb
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_wire_models
set_cell_limits

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/3_place.odb

# Congestion estimate
# Global routing here only measures overflow, and its guides are not
# saved with the placed database.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt

# reports
estimate_parasitics -placement
sta::redirect_file_begin $report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/place_hold.txt
report_checks -path_delay min -group_path_count 5 -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/place_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Vt mix of the standard cells, taps and fill aside
set counts {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(?!TAPCELL).*_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set report [open $report_dir/place_vt.txt w]
puts $report [format "lvt %d slvt %d slvt_share %.3f" [dict get $counts L] [dict get $counts SL] \
    [expr {double([dict get $counts SL]) / ([dict get $counts L] + [dict get $counts SL])}]]
close $report

