set_thread_count $::env(NUM_CORES)

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set run_dir $::env(RUN_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# INSTANCE NAMES
# The flat netlist keeps the hierarchy in its instance names, which odb stores escaped
# (u_engine\/u_bank0\/u_sram\/u_macro). Names are compared with the escapes removed, which gives the same path as
# the hierarchical netlist did.
proc inst_path {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# A query that finds nothing, or fewer objects than the design holds, stops the stage. Otherwise a renamed instance
# would drop a step of the flow without a word.
proc require {what objects {expected 0}} {
  set found [llength $objects]
  if {$found == 0 || ($expected > 0 && $found != $expected)} {
    error "$what: $found found[expr {$expected > 0 ? ", $expected expected" : ""}]"
  }
  return $objects
}

# A constraint that matches nothing is only a warning in OpenSTA, so the log of read_sdc is searched and the stage stops.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc failed: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $log]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraints in $::env(SDC_FILE) match nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
