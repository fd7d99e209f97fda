# Timing and slew repair on the routed partition, up to the new guides
source $::env(PROJECT_ROOT)/flow/setup.tcl

# Rounds
# The repair estimates the nets that it changes from wire-load models, so a
# second round repairs on the first round's extracted wires: at the 54%
# outline the first round left -2.1 ps of setup at SS and -3.8 ps of hold
# at FF once its nets were routed.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "5_2_eco_repair"}]
read_db $build_dir/$eco_source.odb
set ::clock_tree_built 1
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_propagated_clock [all_clocks]
set_wire_models
set_cell_limits
foreach corner $corners {
    read_spef -corner $corner $build_dir/$eco_source.spef
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair on extracted parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

# Only new and resized cells move in legalisation, each with a site clear
# on both sides: the others are locked around it, so that no routed pin
# moves to a place without an access point.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dpl::set_padding_inst $inst 1 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/${eco_repair}_congestion.rpt

write_db $build_dir/$eco_repair.odb
