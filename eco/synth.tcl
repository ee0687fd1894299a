yosys -import

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set out_dir $::env(ECO_SYNTH_OUT)

# The recipe and settings follow the base flow's synthesis, so that both
# revisions map alike and register names match between them
set dont_use_args {}
foreach cell {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
} {
  lappend dont_use_args -dont_use $cell
}

# READ
read_liberty -lib $cell_lib
read_liberty -lib $macro_lib
read_slang -D SYNTHESIS --top pcc --ignore-assertions --blackboxed-module $macro_master {*}$::env(ECO_SYNTH_FILES)
setattr -unset init
hierarchy -check -top pcc
setattr -set keep 1 t:$macro_master

# GENERIC GATES
synth -top pcc -flatten -booth -run :fine -extra-map $lcu_map
synth -top pcc -booth -run fine:check -extra-map $lcu_map
opt -purge
splitnets
yosys rename -wire t:*DFF*
write_json $out_dir/gates.json

# CELLS
techmap -map $::env(FLOW_HOME)/platforms/sky130hd/cells_latch_hd.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constr "set_load 0.02"
close $constr
abc -liberty $cell_lib -constr $out_dir/abc.constr -D 8500 {*}$dont_use_args
splitnets
opt_clean -purge

# REPORTS
tee -o $out_dir/stat.txt stat -liberty $cell_lib -liberty $macro_lib
write_json $out_dir/cells.json
write_verilog -noattr -noexpr -nohex -nodec $out_dir/cells.v
