# polar_part scan shift

# Shift holds scan enable and the test bypasses high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports, scan chains included
set core_inputs [get_ports {rst_n frame_in_valid frame_in_data[*] frame_in_last result_ready scan_in[*]}]
set core_outputs [get_ports {frame_in_ready buffer_release result_valid result_data[*] result_last clock_request scan_out[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# IJTAG segment
set tap_inputs [get_ports {ijtag_reset ijtag_select ijtag_capture ijtag_shift ijtag_update ijtag_si}]
set tap_outputs [get_ports {ijtag_so bist_clock_request}]
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 4000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max 4000 $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# BIST crossings between tck and clk
# Both clocks run at 100 MHz here but still without a phase relation, so
# the synchronisers keep a one-period bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
