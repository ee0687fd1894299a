# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DECODER CLOCK
create_clock -name clk_dec -period $dec_period [get_ports clk_dec]
set_clock_uncertainty -setup 0.35 [get_clocks clk_dec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dec]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
