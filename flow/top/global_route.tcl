# Top global route and repair on its parasitics
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits

# Global route
# Without -allow_congestion the router stops on overflow, so a run that
# would not route cleanly ends here.
# M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M4-M7
# The 513-bit passing bus and the margins' long nets run on M4 to M7, and
# the spine offers only about 740 horizontal tracks on M2, M4 and M6
# between the partitions' keep-outs, so the upper layers keep less in
# reserve than the pin layers.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
# Repeaters on the long nets of the spine, on placement parasitics before
# global routing, added 5,176 buffers; global routing then needed 26
# rounds to clear overflow, took detours, and setup stood at -1.7 ns after
# repair (runs/top_route3.rst). The slew limit is therefore repaired here
# without a margin, once before and once after hold repair (for the hold
# buffers' own nets and the cells that legalisation moved); the gap between
# this estimate and extraction is left to the ECO on extracted parasitics.
# Hold takes a margin of 15 ps. With 10 ps, the extracted hold missed by up
# to 18 ps on 10 to 20 endpoints, left to the ECO; a margin of 30 ps found
# 9,759 endpoints to buffer here, against 1,479 at 10 ps.
#
# The port budgets count from the register whose clock arrival lies
# nearest the mean, chosen when the constraints are read. Read before any
# wire was estimated, route 5 chose a stage 1 register that global-route
# parasitics put 140 ps after the mean, and its input paths missed by
# 36.5 ps where they met with the choice made on these parasitics. The
# constraints are therefore read only now, and again on the extracted
# parasitics below.
estimate_parasitics -global_routing
read_constraints $project_root/flow/top/flow.sdc
relax_test_pins
set_propagated_clock [all_clocks]
source $project_root/flow/top/exceptions.tcl
repair_design
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
repair_design
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
sta::redirect_file_begin $report_dir/global_route_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
puts "slew violations: [sta::max_slew_violation_count]"
puts "hold violations: [sta::endpoint_violation_count min]"
sta::redirect_file_end
write_db $build_dir/5_1_global_route.odb

# Detailed routing is not started more than 50 ps from closure, because
# the router does not recover that and takes most of the run time.
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < -50e-12} {
    error [format "setup slack %.1f ps at global route: timing is not close enough to route" \
        [expr {$setup_slack * 1e12}]]
}

