# SRAM placement from the data flow
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/2_1_floorplan.odb

# Instance names by role
# The LLR memories and channel buffers stand in two columns along the west
# and east edges, south to north, with their pins facing the PE array in
# the middle. Channel buffer A and the lower half of the paths take the
# west column, buffer B and the upper half the east one, for any list
# size from 6 to 8.
set block [ord::get_db_block]
proc macro_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [macro_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

set path_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_path_memory\[\d+\]} [macro_name $inst]]} {
        incr path_count
    }
}
set west_column [list {g_channel_buffer\[0\]}]
set east_column [list {g_channel_buffer\[1\]}]
for {set path 0} {$path < $path_count} {incr path} {
    if {$path < $path_count / 2} {
        lappend west_column "g_path_memory\\\[$path\\\]"
    } else {
        lappend east_column "g_path_memory\\\[$path\\\]"
    }
}
set partial_sum_memory {u_sum_memory}
set codeword_memory {u_codeword_memory}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# Columns stacked from the south edge
# The pins sit on the macro's west edge, so the west column is mirrored
# about the y axis to turn them inward. A 1.08 um gap keeps neighbouring
# M4 supply pins apart.
set gap 1.08
set y $core_bottom
foreach pattern $west_column {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
    set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $gap}]
}
set y $core_bottom
foreach pattern $east_column {
    set inst [find_macro $pattern]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
    set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $gap}]
}

# Centre memories
# The partial-sum memory stands flush with the north edge beside the PE
# array. The codeword memory is lifted 8.64 um off the south edge so that
# the result port's registers fit between it and the pins.
set inst [find_macro $partial_sum_memory]
set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
set x [expr {round(($core_middle - $width / 2) / 0.054) * 0.054}]
place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height - 0.1}]] -orientation R0

set inst [find_macro $codeword_memory]
place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + 8.64}]] -orientation R0

# Keep-outs
# Rows are cut and placement is blocked 2.16 um around every macro,
# which leaves room for the pin escapes on M4 and keeps cells off the
# macro's supply connections.
set halo [ord::microns_to_dbu 2.16]
cut_rows -halo_width_x 2.16 -halo_width_y 2.16
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-40s %-16s %-3s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}

write_db $build_dir/2_2_macros.odb
