# polar_part: functional constraints, test pins left free for the flow
#
# Port budgets. Every partition port is registered on both sides, so a
# port path is one register slice of the top's row chain, a short leg in
# the top's margin and the partition's own port register. At the slow
# corner the top's side of an input is the slice's clock-to-output
# (DFFHQNx2, 70 to 100 ps), one buffered leg of at most 40 um from the
# margin to the pin (about 50 ps) and the offset between the slice's clock
# and the partition's mean register arrival, which the top's tree holds
# within 100 ps. That is about 250 ps, and we give the top 400 ps to leave
# room for its derates and repair. The partition keeps 1176 - 35 - 400 =
# 741 ps from pin to register, which covers an input buffer and a port
# register anywhere within 120 um of its pin. Outputs are split the same
# way, the slice's setup (about 30 ps) taking the place of clock-to-output.
# The -min budgets are 0, so the top must not clock a slice earlier than
# the partition's registers by more than the slice's fast clock-to-output.
# The IJTAG ports run at 20 ns, and each side gets 8 ns as at the TAP.

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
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

# frame input and result output
set core_inputs [get_ports {rst_n frame_in_valid frame_in_data[*] frame_in_last result_ready}]
set core_outputs [get_ports {frame_in_ready buffer_release result_valid result_data[*] result_last clock_request}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# IJTAG segment
set tap_inputs [get_ports {ijtag_reset ijtag_select ijtag_capture ijtag_shift ijtag_update ijtag_si}]
set tap_outputs [get_ports {ijtag_so bist_clock_request}]
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max 8000 $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# BIST crossings between tck and clk
# Both ways go through two-flop synchronisers. We bound the first stage to
# one clk period so that the bits of a status word arrive together, and
# drop hold because the clocks have no phase relation.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
