# Libraries, corners and wire models for every stage

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set project_root $::env(PROJECT_ROOT)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# The kit's Liberty files repeat these two warnings by the thousand.
suppress_message STA 1212
suppress_message STA 1140

# Setup is judged at SS and hold at FF, so the placer and the resizer see
# both. An openroad run that writes a block's timing view loads one corner
# alone, because with several loaded every view gets the slow corner's
# clock-to-output.
set corner_process {slow SS fast FF typical TT}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $corner_process $corner]
    foreach vt {LVT SLVT} {
        foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
            read_liberty -corner $corner $file
        }
    }

    # The SRAMs ship one typical view, which stands in at every corner.
    foreach macro {fakeram7_128x64 fakeram7_256x32} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

proc set_wire_models {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform prices clock wires at 51 ohm/um, but the tree is
    # routed on M5 at 19, so the clock estimate follows that layer.
    set_wire_rc -clock -layer M5
}

# The platform bars the x1p and xp variants, and DFFHQx4 has no scan twin.
proc set_cell_limits {} {
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*} {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {file} {
    utl::redirectStringBegin
    read_sdc $file
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp {not found|no valid objects} $messages]} {
        error "$file names objects that the design does not have"
    }
}

# Scan enable and test mode change only between shift and capture, on the
# 100 MHz shift clock, and the signoff modes hold them constant. The flow
# times them over eight core periods (9.4 ns) so that their 10,000-pin
# fan-out trees are not built for 850 MHz.
proc relax_test_pins {} {
    set pins [get_ports {scan_en test_mode}]
    set_multicycle_path 8 -setup -from $pins
    set_multicycle_path 7 -hold -from $pins
}

# Scan flops
# Every flop outside the given clocks becomes its scan twin of the same
# drive, with its scan enable on the scan_en port. ASAP7 has no scan flop
# with an asynchronous reset, so those flops stay as they are. odb can't
# swap to a master with more pins, so each flop is rebuilt in place under
# its own name.
proc replace_scan_flops {unscanned_clocks} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set unscanned {}
    foreach register [all_registers -clock [get_clocks $unscanned_clocks]] {
        dict set unscanned [get_full_name $register] 1
    }
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $unscanned [string map {\\ {}} $name]]} {
            continue
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect
    puts "scan flops: $swapped, left unscanned: [dict size $unscanned]"
}
