set core_period 12.2
set dec_period 10.4
set scan_core_budget 4.0
set scan_dec_budget 4.0
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# TEST CONTROLS
# Timed here at 0 ns, so that their fanout trees get the whole functional period and the shift paths come into hold repair
set_input_delay {*}$core_clock 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$dec_clock 0.0 -add_delay [get_ports {scan_en test_mode}]
# The free test controls are the only paths between the clocks here. Sign-off holds test_mode in both modes and scan_en
# in func, and times scan_en in shift against clk_core, with both clocks timed together
set_clock_groups -asynchronous -group clk_core -group clk_dec

# FANOUT
# The flow alone caps fanout, so that scan_en, test_mode and the resets get buffer trees rather than chains
set_max_fanout 24 [current_design]
