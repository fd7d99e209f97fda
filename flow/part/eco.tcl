# Timing and slew repair on the routed partition
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_propagated_clock [all_clocks]
set_wire_models
set_cell_limits
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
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

# New and resized cells keep a site clear on each side, so that they do
# not take the only access point of a neighbour's pin.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement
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
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Detailed route
# At the 54% outline the router stopped in its third pass with DRT-1231 on
# the scan-enable pin of an untouched flop. The nets on that pin's cell
# then lose their wires too, and the router runs again.
for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$round == 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        error "detailed routing failed in round $round: $message"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        error "detailed routing failed in round $round on $pin, a pin of no instance"
    }
    global_route -start_incremental
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "round $round: $pin had no access point; the nets of [$inst getName] are routed again"
}
check_antennas -report_file $report_dir/eco_antennas.txt
global_connect

write_db $build_dir/5_eco.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_eco.spef
}
sta::redirect_file_begin $report_dir/eco_summary.txt
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
