# Clock leaf buffers moved towards their registers
# On route 14 the tree builder left the leaf buffer of one gated branch of
# north-chain slice 2's frame_skid registers 55 um west of them, on an M4
# wire, and sign-off read 8 of its clock pins at up to 61.6 ps against the
# 60 ps limit at TT. Each leaf buffer that drives a register clock pin at or
# over the given slew moves to the middle of the way from the driver of
# its own input to the centre of its loads, so that neither of its two
# nets is left with the whole distance.
#
# move_slow_clock_leaves LIMIT_PS returns the moved instances. It needs
# extracted parasitics and the constraints loaded; the caller legalises.
proc move_slow_clock_leaves {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew < $limit} {
            continue
        }
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "[get_full_name $pin]: its clock net has no driving cell"
        }
        dict set leaves [[$driver getInst] getName] $net
        puts [format "clock pin %s: %.1f ps" [get_full_name $pin] $slew]
    }
    set moved {}
    dict for {name net} $leaves {
        set inst [$block findInst $name]
        set sx 0
        set sy 0
        set count 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lassign [$term getAvgXY] ok x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        if {[llength $inputs] != 1} {
            error "$name drives clock pins over the limit but is no buffer"
        }
        set input [lindex $inputs 0]
        set source [net_driver $input]
        if {$source eq ""} {
            error "$name: its input net has no driving cell"
        }
        lassign [$source getAvgXY] ok fx fy
        set x [expr {round(($fx + $sx / double($count)) / 2)}]
        set y [expr {round(($fy + $sy / double($count)) / 2)}]
        set master [$inst getMaster]
        lassign [$inst getLocation] ox oy
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        puts [format "clock leaf %s: %d loads, moved from (%.1f, %.1f) to (%.1f, %.1f)" $name $count \
            [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] \
            [expr {($x - [$master getWidth] / 2) / double($dbu)}] [expr {($y - [$master getHeight] / 2) / double($dbu)}]]
        lappend moved $inst
    }
    return $moved
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
