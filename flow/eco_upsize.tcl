# Drivers sized up where their own output is over the slew limit
# Route 9's third round left two row-slice inverters (INVx1, each driving a
# partition's frame_in_data pin) at 331 and 323 ps at SS on their extracted
# wires. The resizer's repair_design counted both as violations and
# changed neither (RSZ-0034 with no cell resized), on extracted wires and
# on estimates alike. Here each standard cell whose output pin is within
# the margin of the limit on the extracted wires takes the next drive
# strength of its own family and Vt, whose pins are the same.
#
# upsize_slow_drivers LIMIT_PS MARGIN_PCT returns the number of cells sized
# up. It needs extracted parasitics and the constraints loaded.
proc next_drive {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)([a-z]?)(_ASAP7_75t_[A-Z]+)$} $master -> family size suffix flavour]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells -quiet */${family}x*${flavour}] {
        set name [get_name $cell]
        if {![regexp "^${family}x(\[0-9\]+)(\[a-z\]?)${flavour}\$" $name -> other other_suffix] ||
            $other <= $size || [get_property $cell dont_use]} {
            continue
        }
        if {$best eq "" || $other < $best_size || ($other == $best_size && $other_suffix eq "")} {
            set best $name
            set best_size $other
        }
    }
    return $best
}

proc upsize_slow_drivers {limit margin_pct} {
    set threshold [expr {(1.0 - $margin_pct / 100.0) * $limit}]
    set sized 0
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $threshold} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set bigger [next_drive $master]
        if {$bigger eq ""} {
            puts "[get_full_name $pin]: $master has no larger drive in its family"
            continue
        }
        replace_cell $cell $bigger
        puts [format "sized up %s: %s to %s, %.1f ps to %.1f ps" [get_full_name $cell] $master $bigger \
            $slew [get_property $pin slew_max]]
        incr sized
    }
    return $sized
}
