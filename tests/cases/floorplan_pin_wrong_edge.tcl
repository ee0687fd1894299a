source flow/settings.tcl
dict set pin_sides east {out_data[*] out_tag}
dict set pin_sides west [concat [dict get $pin_sides west] out_valid]
