# polar_top: functional constraints, shared by the func and mbist modes
#
# The scan inputs carry no budget here, and the scan outputs only the core
# clock with no outside delay, since neither carries data outside shift
# (sdc/polar_top_shift.sdc). flow/top/flow.sdc adds core-speed scan budgets
# for implementation.

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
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

# LLR input and soft output streams
set core_outside [at_mean_arrival clk]
set stream_inputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast soft_tready}]
set stream_outputs [get_ports {llr_tready soft_tdata[*] soft_tvalid soft_tlast soft_tuser[*]}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# passing bus
set_input_delay {*}$core_outside -max 590 [get_ports {pass_in_data[*] pass_in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {pass_in_data[*] pass_in_valid}]
set_output_delay {*}$core_outside -max 590 [get_ports {pass_out_data[*] pass_out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_out_data[*] pass_out_valid}]

# scan outputs, idle outside shift
# The budget is zero. The reference register's clock lies within a
# picosecond of the mean arrival, so 1 ps keeps the maximum at or above
# zero against the mean.
set_output_delay {*}$core_outside -max 1 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# TAP
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Reset inputs
# Each reset is asynchronous to its clock and enters through its own
# synchroniser (trst_n acts on the TAP registers directly). We bound the
# path to the first stage by one period of the receiving clock and drop
# hold, which has no meaning for an asynchronous edge.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Register-port handshake between reg_clk and clk
# The request and acknowledge cross through two-flop synchronisers, and
# the address and data they qualify are held until the handshake ends.
# One clk period bounds every path, so the held word has settled before
# the request that qualifies it is seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# BIST clock requests from tck into clk
# Each partition's request enters the top's clock-gate enable through a
# two-flop synchroniser, bounded and without hold as above.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
