# Nets split on a pin at a routing-cell edge lose their wires ahead of an
# ECO's detailed route
#
# The detailed router works in windows whose edges lie on the global-routing
# cell lines, and it cuts each wire where it crosses a window's edge. A
# routed database read in a new session keeps those cut points. Where a cut
# point lies on a pin (the M2 stub of a flop's D or SI pin, for example)
# and the pin's access points lie on the other side of that line, a window
# edged there finds the pin through the wire's end but none of its access
# points inside, and the router stops with DRT-1231. Route 9's ECO stopped
# so in its iteration 2, whose window edges lie on every seventh line, at
# the D and SI pins of two untouched flops; both were cut points on such a
# line. Every net with an M1 or M2 wire point or a V1 or V2 via exactly on a
# cell line, inside the box of one of its pins, therefore loses its wires
# and is routed again from new guides.
#
# Needs $block. The nets get new guides by an incremental global route.
proc eco_pin_split_nets {block} {
    set grid [$block getGCellGrid]
    set on_x [dict create]
    set on_y [dict create]
    foreach x [$grid getGridX] { dict set on_x $x 1 }
    foreach y [$grid getGridY] { dict set on_y $y 1 }
    set low_layers {M1 M2}
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last {}
        set points {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set last [lrange [$decoder getPoint] 0 1]
                lappend points [concat $last [list $layer]]
            } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                if {$op == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                if {[llength $last]} {
                    lappend points [concat $last [list [[$via getBottomLayer] getName]]]
                }
                set layer [[$decoder getLayer] getName]
            }
        }
        rename $decoder ""
        set cut {}
        foreach point $points {
            lassign $point x y layer
            if {$layer in $low_layers && ([dict exists $on_x $x] || [dict exists $on_y $y])} {
                lappend cut [list $x $y]
            }
        }
        if {![llength $cut]} {
            continue
        }
        foreach term [$net getITerms] {
            set box [$term getBBox]
            foreach point $cut {
                lassign $point x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    lappend nets $net
                    break
                }
            }
            if {[lindex $nets end] eq $net} {
                break
            }
        }
    }
    return $nets
}

set pin_split_nets [eco_pin_split_nets $block]
puts "nets cut on a pin at a routing-cell line: [llength $pin_split_nets]"
foreach net $pin_split_nets {
    puts "  [$net getName]"
}
if {[llength $pin_split_nets]} {
    global_route -start_incremental
    foreach net $pin_split_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
}
