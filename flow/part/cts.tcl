# Clock tree, post-tree timing repair and legalisation
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/3_place.odb
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_wire_models
set_cell_limits

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# Left on the clock net, the ten SRAMs get a macro tree of their own,
# balanced against the registers only coarsely. They are taken off here
# and put back on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[$pin getNet] eq $clock_net} {
            $pin disconnect
            lappend macros $inst
        }
    }
}
puts "SRAM clock pins held back: [llength $macros]"

# Clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# Ungated clock nets, from the port through tree buffers
set ungated [list $clock_net]
set frontier [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend ungated $output
                lappend next $output
            }
        }
    }
    set frontier $next
}

# SRAMs onto the register tree
# Each SRAM takes the ungated net whose buffer stands nearest, on the
# level that feeds the clock gates.
set leaf_nets {}
foreach net $ungated {
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            lappend leaf_nets $net
            break
        }
    }
}
foreach inst $macros {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaf_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm clk] connect $best
    puts [format "%s clocked from %s, %.1f um away" [$inst getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# Post-tree constraints
# Port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock delay
# On the gate level an SRAM is clocked about 140 ps ahead of the flops,
# which its write paths (address, enable, data) pay for in setup while its
# read paths keep 400 ps and more. Buffers in front of each SRAM clock
# pin bring it to 30 ps ahead of the mean flop arrival at the slow corner.
# The remaining lead still gives the SRAM inputs some hold margin.
proc sram_clock_lead {inst mean} {
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    return [expr {($mean - $arrival) * 1e12}]
}
set target_lead 30.0
set mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    sta::worst_slack_cmd max
    foreach inst $macros {
        set lead [sram_clock_lead $inst $mean]
        if {$lead <= $target_lead + 10.0} {
            continue
        }
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[$pin getNet] getName] \
            -load_pins [list [$inst getName]/clk] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name sram_clock_delay -net_name sram_clock
        incr added
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}
sta::worst_slack_cmd max
foreach inst $macros {
    puts [format "%s clocked %.1f ps ahead of the mean flop" [$inst getName] [sram_clock_lead $inst $mean]]
}

# Setup is repaired with 20 ps in hand for global routing, which reads
# worse than placement here. The hold margin covers the few picoseconds
# that flat timing of the top finds beyond the block's own figure.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# reports
estimate_parasitics -placement
sta::redirect_file_begin $report_dir/cts_clock.txt
report_clock_skew
report_clock_latency
report_clock_min_period
sta::redirect_file_end
sta::redirect_file_begin $report_dir/cts_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/cts_hold.txt
report_checks -path_delay min -group_path_count 10 -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/cts_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
