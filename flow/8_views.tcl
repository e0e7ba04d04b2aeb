set_thread_count $::env(NUM_CORES)
set run_dir $::env(RUN_DIR)
set corner $::env(VIEW_CORNER)

# LIBRARIES
# Only one corner is loaded. With several, the fast view gets the slow corner's clock-to-output, which hides hold
# misses at the chip.
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${sram}_[dict get $sram_corners $corner].lib
}

read_db $run_dir/6_final.odb
# The slow view is timed with maximum RC, as sign-off times the slow corner.
read_spef [expr {$corner eq "slow" ? "$run_dir/6_final_slow.spef" : "$run_dir/6_final.spef"}]

# CONSTRAINTS
# write_timing_model would count the clock port's driving cell into every arc, so the inputs get an ideal drive.
# The tx*_bclk clocks are deleted so that their arcs count from clk, where the chip creates its own.
# The chip derates the view's arcs itself, so the view is written without one.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_drive 0 [all_inputs]
delete_generated_clock [get_clocks tx*_bclk]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name asrc_core_$corner -cell_name asrc_core $run_dir/asrc_core_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/asrc_core.lef

  # ANTENNA FIGURES
  # write_abstract_lef gives the pins no antenna figures, so the chip's check_antennas would see no gate behind our
  # inputs. The script reads the pin models through odb, which only the Python interface returns.
  puts [exec openroad -no_splash -no_init -python -exit [file join [file dirname [info script]] antenna_lef.py] \
    $run_dir/6_final.odb $run_dir/asrc_core.lef 2>@1]
}
