source [file join [file dirname [info script]] common.tcl]

# PARASITICS OF THE DETAILED ROUTES, for the route_eco stage
# The extractor rewrites the router's patches in the database that it works on, after which the detailed
# router stops on them (DRT-1010, found on run 20's routes), so the parasitics come from a process of
# their own and reach route_eco as SPEF. One extraction serves every corner: the kit's extraction rules
# have one process corner.
load_stage droute
read_corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/route_eco.spef
