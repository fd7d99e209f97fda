# polar_top scan shift

# Shift holds scan enable and the test bypasses high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports, scan chains included
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast soft_tready pass_in_data[*] pass_in_valid scan_in[*]}]
set core_outputs [get_ports {llr_tready soft_tdata[*] soft_tvalid soft_tlast soft_tuser[*] pass_out_data[*] pass_out_valid scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# TAP
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 4000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Reset inputs
# The bypass hands each reset straight to its flops in this mode. They
# stay asynchronous to the clocks, so each keeps a one-period bound and
# no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# Clock crossings
# The clocks share a period here but have no phase relation, so the
# synchronised paths keep their bound and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
