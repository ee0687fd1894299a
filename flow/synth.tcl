yosys -import
source [file join [file dirname [info script]] settings.tcl]

set slow_lib [lindex $slow_libs 0]
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
set out_dir $::env(FLOW_OUT)
set top $::env(SYNTH_TOP)

# Scan flops enter only through scan replacement, flops without a scan twin not at all, and delay cells
# are left to hold repair
set synth_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set dont_use_args {}
foreach cell [concat $dont_use_cells $synth_dont_use] {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib
read_slang -D SYNTHESIS --top $top --ignore-assertions \
  --blackboxed-module $macro_master \
  {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Macros have side effects that Yosys cannot see
setattr -set keep 1 t:$macro_master

# GENERIC SYNTHESIS
# Booth multipliers and Kogge-Stone carry chains keep the arithmetic within a 12.2 ns stage
synth -top $top -flatten -booth -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -booth -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Keep register names readable for equivalence and scan ordering
splitnets
yosys rename -wire t:*DFF*

# MAPPING
techmap -map $::env(FLOW_HOME)/platforms/sky130hd/cells_latch_hd.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constr "set_load 0.02"
close $constr
abc -liberty $slow_lib -constr $out_dir/abc.constr -D $::env(SYNTH_PERIOD_PS) {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# REPORTS
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
