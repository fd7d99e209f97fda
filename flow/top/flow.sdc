# polar_top: constraints for implementation
#
# The functional constraints, with the scan ports timed at core speed as
# well. Scan enable and test mode are left free here, so that the flow
# builds and hold-repairs the scan paths through the top; the sign-off modes
# hold them by case analysis, and time the chains in shift at 100 MHz
# (sdc/polar_top_shift.sdc). func and mbist hold the scan outputs to the
# core clock with no outside delay, and give the scan inputs no budget.
source [file join [file dirname [file normalize [info script]]] .. .. sdc polar_top.sdc]

set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 470 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
