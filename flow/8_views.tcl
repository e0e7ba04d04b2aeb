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
set transmit_clocks [get_clocks -quiet tx*_bclk]
if {[llength $transmit_clocks] != [llength [get_ports tx*_bclk]]} {
  error "[llength $transmit_clocks] clocks tx*_bclk for [llength [get_ports tx*_bclk]] ports"
}
delete_generated_clock $transmit_clocks
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# SCAN OUTPUT ARCS
# test_mode = 0 would leave scan_out without arcs, and the chip's shift mode could not time the chains' last stage.
# The constant is therefore placed on every load of the test_mode tree except the scan_out gates, with its polarity
# behind the tree's inverters, so that the clock muxes and reset bypasses keep their functional setting.
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} {
  error "no net test_mode"
}
set front [list [list $test_mode 0]]
set gate_pins 0
while {[llength $front] > 0} {
  lassign [lindex $front 0] net value
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $value : $value}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] $next]
        }
      }
    } elseif {[string match {g_scan_out*u_gate/u_and} [string map {\\ {}} [$inst getName]]]} {
      incr gate_pins
    } else {
      set_case_analysis $value [get_pins $pin_name]
    }
  }
}
if {$gate_pins != 4} {
  error "test_mode reaches $gate_pins scan_out gates, not 4"
}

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
