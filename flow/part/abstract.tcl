# Abstract and timing view of the partition for the top
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/$::env(FLOW_SOURCE).odb
read_constraints $project_root/sdc/polar_part.sdc
set_wire_models

# write_timing_model would count the port driver into every arc, so the
# inputs are driven ideally here.
set_drive 0 [all_inputs]
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name polar_part_$corner -cell_name polar_part \
    $build_dir/polar_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/polar_part.lef
}
