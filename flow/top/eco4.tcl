# Fourth ECO round, on the third round's routed top
# It acts only on what the third round left for sign-off:
# - nets still shorted against a partition's edge strip are routed again
#   with M7 blocked along the whole edge on the fault's side
#   (eco_edge_landing.tcl);
# - two-pin nets whose load slew is over the kit's 320 ps limit take a
#   repeater at the middle of their wire, detour or not
#   (eco_path_repeaters.tcl);
# - leaf clock buffers that drive register clock pins at 57 ps or more at
#   SS move towards their registers (eco_clock_leaves.tcl). Sign-off's limit
#   is 60 ps at TT, and SS slews run about 8% above TT;
# - tms takes three BUFx2 behind its port. Flat timing of route 14 read
#   hold at SS 18.5 ps short on tms into the TAP's state flops, which sit
#   123 ps further down the tck tree than the mean tck register that the
#   port budget is referred to. A BUFx2 adds about 11 ps at FF and 20 ps at
#   SS; the tms budget leaves over 11 ns for setup.
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
}
source $project_root/flow/eco_edge_landing.tcl
source $project_root/flow/eco_path_repeaters.tcl
source $project_root/flow/eco_clock_leaves.tcl
read_db $build_dir/5_eco3.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_eco3.spef
}
read_constraints $project_root/flow/top/flow.sdc
relax_test_pins
source $project_root/flow/top/exceptions.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $project_root/flow/top/layers.tcl
global_route_layers
# The blockages are in place before the global router reads its grid
set faults [edge_landing_faults $block $report_dir/eco3_drc.rpt]
puts "edge-landing faults: [llength $faults]"
set landing_nets [block_edge_landings $block $faults edge]
global_route -start_incremental

puts "wire repeaters: [path_repeaters 320 0 0]"
set moved [move_slow_clock_leaves 57]
puts "clock leaves moved: [llength $moved]"
set tms_loads [get_pins -of_objects [get_nets tms] -filter "direction == input"]
if {[llength $tms_loads] != 1} {
    error "tms: expected one load behind the port, found [llength $tms_loads]"
}
set tms_location [lrange [[sta::sta_to_db_pin $tms_loads] getAvgXY] 1 2]
set tms_location [list [expr {[lindex $tms_location 0] / 1000.0}] [expr {[lindex $tms_location 1] / 1000.0}]]
for {set i 0} {$i < 3} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets tms] -buffer_name tms_delay \
        -net_name tms_leg -location $tms_location
}

# Only new and moved cells move in legalisation, each with a site clear on
# either side (eco.tcl gives the reasons).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        dpl::set_padding_inst $inst 1 1
        puts "placed in this round: $name [[$inst getMaster] getName]"
    }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new or moved cells, and the edge-landing nets, are routed again
set touched {}
foreach net $landing_nets {
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "routed again: $name"
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/eco4_congestion.rpt

# Timing of the changed cells on placement estimates for their new nets
estimate_parasitics -placement
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -from [get_ports tms] -format end
}
write_db $build_dir/5_8_eco4_repair.odb
