# Hand-off views of the final top, one corner a session
source $::env(PROJECT_ROOT)/flow/setup.tcl
set corner [lindex $corners 0]
read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
read_db $build_dir/6_final.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Parasitics
# The kit has one set of extraction rules, so the final stage's extraction
# serves every corner.
read_spef $build_dir/6_final_typical.spef

# Constraints without a driver on the clock ports
# write_timing_model counts a clock port's driving cell into every arc
# (about 25 ps), which the chip's own tree already stands for, so the clock
# ports are left out of set_driving_cell as in the partition's views.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni {clk reg_clk tck}} {
            lappend ports $port
        }
    }
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_constraints $project_root/sdc/polar_top.sdc
set_propagated_clock [all_clocks]

# Views
write_timing_model -scene $corner -library_name polar_top_$corner -cell_name polar_top \
    $handoff_dir/polar_top_$corner.lib
if {$corner eq "slow"} {
    write_verilog $handoff_dir/polar_top.v
    write_abstract_lef -bloat_occupied_layers $handoff_dir/polar_top.lef
}
