set core_period 12.2
set dec_period 10.4
set scan_core_budget 4.0
set scan_dec_budget 4.0
source [file join [file dirname [info script]] clocks.sdc]

# TEST CONTROLS
# Functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test mode low, so resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
