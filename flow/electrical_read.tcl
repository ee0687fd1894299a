# Reads a slew and capacitance report (report_check_types -max_slew -max_capacitance -violators) as the
# route_final stage and the ECO layout do (closure_read_electrical in flow/closure.tcl), and prints the
# count of pins over a limit; ELECTRICAL_REPORT names the file. A line of a violator that does not parse
# stops it. The flow's self-test gives it a report with such a line (tests/cases/electrical_unparsed.rpt).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure.tcl]
set faults [closure_read_electrical $::env(ELECTRICAL_REPORT)]
puts "electrical: [dict size $faults] pins over the slew or capacitance limit"
