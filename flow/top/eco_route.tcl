# Detailed route of the ECO's nets
# The repair and its guides are a stage of their own (eco.tcl), so that a
# router that stops is started again from them.
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
}
read_db $build_dir/5_2_eco_repair.odb
set ::clock_tree_built 1
set_wire_models
set_cell_limits
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Detailed route
# On route 3 the router stopped after an hour with DRT-1231, a pin of an
# untouched flop without an access point. The nets on that pin's cell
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
read_constraints $project_root/flow/top/flow.sdc
relax_test_pins
source $project_root/flow/top/exceptions.tcl
set_propagated_clock [all_clocks]
sta::redirect_file_begin $report_dir/eco_summary.txt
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
