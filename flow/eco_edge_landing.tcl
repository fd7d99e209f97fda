# Faults where a top net lands from M7 into a partition's edge strip
#
# A partition's LEF obstructs M2 to M6 except a 1.08 um strip along each
# edge, and leaves M7 open. A net whose guide runs down M7 over the
# partition and ends at a pin in the channel beside it can come down into
# the strip only through an M6 jog from an M7 track above the obstruction,
# and the router leaves that jog as a short against the partition (route 14:
# spine_leg12780 over u_part0 and net13667 over u_part4, each through both
# ECO rounds). Around each such fault, M7 is blocked over the obstructed part
# of the partition for the next global and detailed route, so that the net's
# new guide comes down outside the partition. The blockages are removed once
# the router has run (remove_edge_landing_blockages).

# Reads a router fault report and returns {net partition box} for each
# short between a signal net and a partition instance, the box in DBU.
proc edge_landing_faults {block report} {
    set faults {}
    set source [open $report]
    set sources {}
    foreach line [split [read $source] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer]} {
            continue
        }
        set part ""
        set net ""
        foreach item $sources {
            if {[regexp {^inst:(u_part[0-9]+)$} $item -> name]} {
                set part $name
            } elseif {[regexp {^net:(.+)$} $item -> name]} {
                set net $name
            }
        }
        if {$part eq "" || $net eq "" || $net in {VDD VSS}} {
            continue
        }
        set dbu [[$block getTech] getDbUnitsPerMicron]
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend box [expr {round($value * $dbu)}]
        }
        lappend faults [list $net $part $box]
    }
    close $source
    return $faults
}

# Blocks M7 around each fault over the partition's obstructed area (its
# outline less the 1.08 um edge strips), widened by 2.16 um across the edge
# and 4.32 um along it, and returns the faults' nets. With EXTENT "edge"
# the blockage runs along the whole obstructed length of the edge nearest
# the fault, since route 14's third round left net13667 landing on the
# same M7 track 0.32 um past a 4.32 um blockage. Another net's M7 wire
# inside a blockage would be a new fault, and stops the stage.
proc block_edge_landings {block faults {extent fault}} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set strip [expr {round(1.08 * $dbu)}]
    set across [expr {round(2.16 * $dbu)}]
    set along [expr {round(4.32 * $dbu)}]
    set layer [[$block getTech] findLayer M7]
    set nets {}
    foreach fault $faults {
        lassign $fault name part box
        lassign $box x0 y0 x1 y1
        set inst [$block findInst $part]
        set outline [$inst getBBox]
        set left [expr {max($x0 - $across, [$outline xMin] + $strip)}]
        set right [expr {min($x1 + $across, [$outline xMax] - $strip)}]
        set bottom [expr {max($y0 - $along, [$outline yMin] + $strip)}]
        set top [expr {min($y1 + $along, [$outline yMax] - $strip)}]
        if {$left >= $right || $bottom >= $top} {
            error "edge landing: fault of $name at $box lies outside the obstruction of $part"
        }
        if {$extent eq "edge"} {
            lassign [edge_blockage $outline $strip $across $box] left bottom right top
            edge_blockage_clear $block $layer $name [list $left $bottom $right $top]
        }
        odb::dbObstruction_create $block $layer $left $bottom $right $top
        puts "edge landing: $name over $part, M7 blocked at $left $bottom $right $top"
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "edge landing: the fault report names no net $name"
        }
        dict set nets $name $net
    }
    return [dict values $nets]
}

# The blockage along the whole obstructed length of the edge nearest the
# fault BOX: from the obstruction's edge inward to the fault's far side
# and ACROSS beyond it.
proc edge_blockage {outline strip across box} {
    lassign $box x0 y0 x1 y1
    set left [expr {[$outline xMin] + $strip}]
    set bottom [expr {[$outline yMin] + $strip}]
    set right [expr {[$outline xMax] - $strip}]
    set top [expr {[$outline yMax] - $strip}]
    set gaps [list [list [expr {$x0 - $left}] west] [list [expr {$right - $x1}] east] \
        [list [expr {$y0 - $bottom}] south] [list [expr {$top - $y1}] north]]
    switch [lindex [lsort -integer -index 0 $gaps] 0 1] {
        west { return [list $left $bottom [expr {min($x1 + $across, $right)}] $top] }
        east { return [list [expr {max($x0 - $across, $left)}] $bottom $right $top] }
        south { return [list $left $bottom $right [expr {min($y1 + $across, $top)}]] }
        north { return [list $left [expr {max($y0 - $across, $bottom)}] $right $top] }
    }
}

# Stops when a net other than NAME has a wire segment on LAYER within 0.1
# um of BOX.
proc edge_blockage_clear {block layer name box} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set clear [expr {round(0.1 * $dbu)}]
    lassign $box left bottom right top
    set layer_name [$layer getName]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] eq $name || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set previous {}
        while 1 {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
                set previous {}
                continue
            }
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && [[$decoder getLayer] getName] eq $layer_name} {
                lassign $previous x1 y1
                lassign $point x2 y2
                if {max($x1, $x2) > $left - $clear && min($x1, $x2) < $right + $clear &&
                    max($y1, $y2) > $bottom - $clear && min($y1, $y2) < $top + $clear} {
                    error "edge landing: [$net getName] has a $layer_name wire inside the blockage $box for $name"
                }
            }
            set previous $point
        }
    }
}

proc remove_edge_landing_blockages {block} {
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    return $removed
}
