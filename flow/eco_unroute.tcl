# Nets unrouted ahead of an ECO's router
# ECO_UNROUTE is a file of instance names, one a line, whose pins stopped
# an earlier try with DRT-1231; their nets lose their wires. With
# ECO_UNROUTE_ALL every signal net does, and is routed again on new guides.
set unrouted {}
if {[info exists ::env(ECO_UNROUTE_ALL)]} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend unrouted $net
        }
    }
} elseif {[info exists ::env(ECO_UNROUTE)] && [file exists $::env(ECO_UNROUTE)]} {
    set list [open $::env(ECO_UNROUTE)]
    foreach name [split [string trim [read $list]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO_UNROUTE names no instance $name"
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend unrouted $net
            }
        }
    }
    close $list
}
if {[llength $unrouted]} {
    global_route -start_incremental
    foreach net $unrouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "nets unrouted ahead of detailed routing: [llength $unrouted]"
}
