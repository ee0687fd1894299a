set core_period 50.0
set dec_period 50.0
set scan_core_budget 20.0
set scan_dec_budget 20.0
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROLS
# Test mode stays high in shift, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# SCAN ENABLE
# The tester drives scan_en low for each capture and high again for the next load and unload, so it is timed here with
# the scan ports' budget; the paths with it low are the capture paths at the shift clocks. Shift times the two clocks
# together, in phase at their pins, so the one budget against clk_core times the clk_dec registers too
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports scan_en]
set_input_delay {*}$core_clock -max $scan_core_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
