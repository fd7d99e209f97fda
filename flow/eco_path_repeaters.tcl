# Repeaters at the middle of routed detours
# On route 9 the ECO's repairs left two pins over the slew limit at the far
# ends of two-pin nets from the spine to the north chain (392 and 378 ps at
# SS). Their pins are 140 um apart, but the wires go round a partition
# through the channel at x = 307 um and are 291 and 273 um long. The
# resizer buffers along the straight line, over the partition, so its
# buffers never split the wire that the router drew. Here a two-pin net
# whose load's extracted slew is within the margin of its limit, and whose
# wire is at least 1.5 times its pins' distance, takes a BUFx6f at the
# point of its wire that lies as far from the driver as from the load,
# outside every partition.
#
# path_repeaters LIMIT_PS MARGIN_PCT ?MIN_RATIO? returns the number of
# repeaters inserted. MIN_RATIO is the least ratio of wire length to the
# pins' distance (1.5 by default); at 0 every two-pin net whose load slew
# is within the margin takes a repeater, detour or not. It needs extracted
# parasitics and the constraints loaded.
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set previous {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
            $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $previous ne $point} {
                lappend segments [list {*}$previous {*}$point]
            }
            set previous $point
        }
    }
    return $segments
}

proc path_repeaters {limit margin_pct {min_ratio 1.5}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {$dbu / 2}]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [$inst getBBox]
        }
    }
    set inserted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 ||
            [$net getBTermCount] != 0 || [$net getWire] eq "NULL"} {
            continue
        }
        set driver {}
        set load {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[$term isInputSignal]} {
                set load $term
            }
        }
        if {$driver eq "" || $load eq "" || [[[$load getInst] getMaster] isBlock] ||
            [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        set pin [get_pins -quiet [string map {\\ {}} $load_name]]
        if {[llength $pin] != 1} {
            error "[$net getName]: the timer has no pin $load_name"
        }
        set slew [get_property $pin slew_max]
        if {$slew < (1.0 - $margin_pct / 100.0) * $limit} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        lassign [$load getAvgXY] ok lx ly
        set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
        set segments [wire_segments [$net getWire]]
        set length 0
        foreach segment $segments {
            lassign $segment x1 y1 x2 y2
            set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        if {$length < $min_ratio * $distance} {
            continue
        }
        # The point of the wire as far from the driver as from the load
        set best {}
        set best_gap {}
        foreach segment $segments {
            lassign $segment x1 y1 x2 y2
            set count [expr {max(1, (abs($x2 - $x1) + abs($y2 - $y1)) / $step)}]
            for {set i 0} {$i <= $count} {incr i} {
                set x [expr {$x1 + ($x2 - $x1) * $i / $count}]
                set y [expr {$y1 + ($y2 - $y1) * $i / $count}]
                set gap [expr {abs((abs($x - $dx) + abs($y - $dy)) - (abs($x - $lx) + abs($y - $ly)))}]
                if {$best_gap eq "" || $gap < $best_gap} {
                    set best_gap $gap
                    set best [list $x $y]
                }
            }
        }
        # A point over a partition moves to the nearest of its edges, 2 um
        # outside, in the channel that the wire passes beside.
        lassign $best x y
        set clear [expr {2 * $dbu}]
        foreach box $partitions {
            if {$x > [$box xMin] - $clear && $x < [$box xMax] + $clear && $y > [$box yMin] - $clear && $y < [$box yMax] + $clear} {
                set moves [list [list [expr {$x - [$box xMin] + $clear}] [expr {[$box xMin] - $clear}] $y] \
                    [list [expr {[$box xMax] + $clear - $x}] [expr {[$box xMax] + $clear}] $y] \
                    [list [expr {$y - [$box yMin] + $clear}] $x [expr {[$box yMin] - $clear}]] \
                    [list [expr {[$box yMax] + $clear - $y}] $x [expr {[$box yMax] + $clear}]]]
                lassign [lindex [lsort -integer -index 0 $moves] 0] shift x y
            }
        }
        foreach box $partitions {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                error "[$net getName]: no place for a repeater beside its wire"
            }
        }
        puts [format "path repeater on %s: %.0f um wire for %.0f um between its pins, %.1f ps at %s, at (%.1f, %.1f)" \
            [$net getName] [expr {$length / double($dbu)}] [expr {$distance / double($dbu)}] $slew $load_name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [string map {\\ {}} [$net getName]]] \
            -load_pins $pin -buffer_name path_repeater -net_name path_leg \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr inserted
    }
    return $inserted
}
