# Floorplan and scan rules of the partition, on a placed database
#   openroad -exit -no_init scripts/check_floorplan.tcl  (DATABASE in the environment)

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
source [file join [file dirname [info script]] check_rules.tcl]

# Outline and utilisation
# The outline is sized for 54% once the tree and repair are in, so a
# database from before them reads lower. We accept 45% to 60%.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {abs($core_width - $core_height) > 0.01 * $core_width} {
    fail [format "core is %.2f x %.2f um, not square" $core_width $core_height]
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilisation [expr {$used / ($core_width * $core_height)}]
if {$utilisation < 0.45 || $utilisation > 0.60} {
    fail [format "utilisation %.1f%% is outside 45%% to 60%%" [expr {100 * $utilisation}]]
}
set flow_file [open [file join [file dirname [info script]] .. flow part floorplan.tcl]]
set flow_text [read $flow_file]
close $flow_file
if {![regexp {\nset utilisation 0\.54\n} $flow_text]} {
    fail "the floorplan stage does not size the outline for 54%"
}

# Macro columns and orientation
# The 128x64 macros (a channel buffer and half the paths each side) stand
# in two equal columns on the west and east core edges with their pins
# facing inward, and the two 256x32 macros in the middle, the partial-sum
# memory north of the codeword memory.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west 0
set east 0
set centre {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$master eq "fakeram7_128x64"} {
        if {[$box xMin] == [$core xMin] && $orient eq "MY"} {
            incr west
        } elseif {[$box xMax] == [$core xMax] && $orient eq "R0"} {
            incr east
        } else {
            fail "$name ($orient) is not on a column edge facing inward"
        }
    } elseif {$master eq "fakeram7_256x32"} {
        if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > [ord::microns_to_dbu 5]} {
            fail "$name is not in the middle"
        }
        dict set centre $name [$box yMin]
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set place [$other getBBox]
        set halo [ord::microns_to_dbu 2.16]
        if {[$place xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$place xMax] &&
            [$place yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$place yMax]} {
            fail "[$other getName] is inside the keep-out of $name"
            break
        }
    }
}
if {$west != $east || $west < 4} {
    fail "columns hold $west and $east macros, not four or five each"
}
set psum [lsearch -inline -glob [dict keys $centre] *sum_memory*]
set codeword [lsearch -inline -glob [dict keys $centre] *codeword*]
if {$psum eq "" || $codeword eq "" || [dict get $centre $psum] <= [dict get $centre $codeword]} {
    fail "the partial-sum memory is not north of the codeword memory"
}

# Pins
# Signal pins sit on the south edge, on M5 at most, and the supplies come
# out on M6 straps.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} {
                    fail "supply pin [$bterm getName] on $layer"
                }
            } elseif {[$box yMin] != [$die yMin] || $layer ni {M4 M5}} {
                fail "[$bterm getName] is not on the south edge ($layer)"
            }
        }
    }
}

# Routing layers
set top_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL"} {
    fail "the database sets no routing layers"
} elseif {[$top_layer getName] ne "M6"} {
    fail "signals may route up to [$top_layer getName]"
}

# Scan chains
# Four chains from scan_in to scan_out through every scan flop once,
# counting the port and repair buffers on the way. A chain must not end
# on a synchroniser's first stage.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$output getNet]]
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        set next ""
        foreach load [scan_loads $net] {
            if {$load eq $out} {
                set reached 1
            } elseif {[string match *dbInst* $load]} {
                set next $load
            }
        }
        if {$next eq "" || $reached} {
            break
        }
        set name [$next getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
            fail "chain $chain meets $name twice or off the scan flops"
            break
        }
        dict set flops $name 1
        incr length
        set last $name
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[regexp {stage1} $last]} {
        fail "chain $chain ends on the synchroniser stage $last"
    }
    puts "chain $chain: $length flops"
}
set missing [llength [lsearch -all [dict values $flops] 0]]
if {$missing} {
    fail "$missing scan flops are on no chain"
}

puts [format "core %.2f um square, utilisation %.1f%%" $core_width [expr {100 * $utilisation}]]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 29] {
        puts "FAIL: $failure"
    }
    error "[llength $failures] floorplan rules failed on $database"
}
puts "floorplan rules pass on $database"
