# Supply stacks trimmed after the last ECO round's detailed route
# TRIM_SOURCE names the routed database and TRIM_REPORT its router's
# violation report. The stacks that the router left against signal wires
# are removed (eco_supply_trim.tcl), and the router's checker must then
# find no fault around any of them. The checker is run in a session of
# its own, since one that has loaded the design keeps the shapes that it
# loaded.
source $::env(PROJECT_ROOT)/flow/setup.tcl
source $project_root/flow/eco_supply_trim.tcl
read_db $build_dir/$::env(TRIM_SOURCE).odb
set trimmed [trim_supply_stacks $report_dir/$::env(TRIM_REPORT) $report_dir/trim.txt]
puts "supply stacks removed: [llength $trimmed]"
if {[llength $trimmed]} {
    check_trimmed_stacks $trimmed $report_dir/trim_check.txt
    puts "router's checker: no fault within 2 um of the [llength $trimmed] stacks"
} else {
    file delete -force $report_dir/trim_check.txt
}
write_db $build_dir/5_trim.odb
