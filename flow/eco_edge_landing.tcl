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
# and 4.32 um along it, and returns the faults' nets.
proc block_edge_landings {block faults} {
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
