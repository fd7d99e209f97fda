# Scan flops, timing-driven global placement and scan stitching
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/2_4_power.odb
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins
set_wire_models
set_cell_limits

set block [ord::get_db_block]

# Scan flops
# The tck flops form the IJTAG network, which the BIST test covers.
replace_scan_flops tck

# global placement
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Scan chains by location
# Flops are split into four chains by x, and each chain runs north in
# its western half and back south in its eastern half, so it starts and
# ends near its pins on the south edge.
set chain_count 4
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [concat $north $south]

    # A chain must not end on a synchroniser's first stage, whose output
    # would then reach the scan output port.
    set last [lindex $order end 0]
    if {[regexp {stage1} [$last getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $order {
        set flop [lindex $member 0]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties the scan outputs low until the chains exist.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [llength $order] flops"
}

# Legalised here so that the rails reach every cell, and the placer's
# repair buffers, which come without supply connections, are connected.
detailed_placement
global_connect

write_db $build_dir/3_1_global.odb

estimate_parasitics -placement
sta::redirect_file_begin $report_dir/global_setup.txt
report_checks -path_delay max -group_path_count 5 -digits 3
sta::redirect_file_end
sta::redirect_file_begin $report_dir/global_summary.txt
report_wns
report_tns
report_design_area
sta::redirect_file_end
