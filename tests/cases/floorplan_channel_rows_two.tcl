source flow/settings.tcl
set channel_rows 2
