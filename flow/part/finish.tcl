# Fill and the final database for streaming
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/5_eco2.odb

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the signal wires on M1. The placer matches the filler's Vt
# to its neighbours, so both flavours are offered. Taps stay where the
# floorplan put them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Every site of every row must hold a cell, or the wells break.
set block [ord::get_db_block]
set site_area 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_area [expr {$site_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set micron [$block getDbUnitsPerMicron]
if {$cell_area != $site_area} {
    error [format "rows hold %.1f um2 of cells for %.1f um2 of sites" \
        [expr {double($cell_area) / $micron / $micron}] [expr {double($site_area) / $micron / $micron}]]
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
