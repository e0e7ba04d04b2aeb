yosys -import

set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out_dir $::env(PLAIN_OUT)
file mkdir $out_dir

# SOURCES
read_verilog -sv -DSYNTHESIS {*}$::env(VERILOG_FILES)
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_lib_dir/${sram}_slow_1p08V_125C.lib
}
read_liberty -lib $stdcell_lib

# SYNTHESIS
# No ABC constraints file, so ABC maps for the delay target but adds no buffers.
if {$::env(PLAIN_FLATTEN)} {
  synth -top asrc_core -flatten
} else {
  synth -top asrc_core
}
dfflibmap -liberty $stdcell_lib
abc -liberty $stdcell_lib -D 8138
opt_clean

# REPORTS
tee -o $out_dir/stat.txt stat -liberty $stdcell_lib
write_verilog $out_dir/netlist.v
