# Partition pins, every one on the south edge
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# Interfaces from west to east
# The frame input feeds both channel buffers, so it takes the western
# half up to the codeword memory. The clock enters near the middle, the
# result port sits beside the codeword memory, and the slow test ports
# take the east end.
set frame_input {frame_in_valid frame_in_ready frame_in_data[*] frame_in_last buffer_release}
set clock_and_reset {clk rst_n clock_request}
set result_output {result_valid result_ready result_data[*] result_last}
set test_ports {scan_en test_mode scan_in[*] scan_out[*] tck ijtag_reset ijtag_select ijtag_capture ijtag_shift ijtag_update ijtag_si ijtag_so bist_clock_request}

foreach {ports from to} [list \
    $frame_input     0.16 0.44 \
    $clock_and_reset 0.46 0.49 \
    $result_output   0.55 0.82 \
    $test_ports      0.84 0.95] {
    set names {}
    foreach port [get_ports $ports] {
        lappend names [get_name $port]
    }
    set left [expr {$from * $die_width}]
    set right [expr {$to * $die_width}]
    set_io_pin_constraint -pin_names $names -region bottom:$left-$right -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/2_3_pins.odb
