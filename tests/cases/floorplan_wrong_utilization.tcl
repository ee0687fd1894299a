source flow/settings.tcl
set freeze_utilization 35.81
