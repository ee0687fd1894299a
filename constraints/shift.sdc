set core_period 50.0
set dec_period 50.0
set scan_core_budget 20.0
set scan_dec_budget 20.0
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROLS
# Shift holds the scan enable high through the whole load and unload
set_case_analysis 1 [get_ports scan_en]
# Test mode stays high in shift, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
