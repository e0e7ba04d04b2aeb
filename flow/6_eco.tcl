source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set input $run_dir/$::env(ECO_INPUT)
set output $run_dir/$::env(ECO_OUTPUT)
read_db $input.odb
set ::clock_tree_built 1

# MODE
# A round repairs one mode. The shift round repairs only hold, on the paths that test mode makes synchronous, such as
# receive registers into clk registers, which the functional SDC treats as crossings.
set eco_mode $::env(ECO_MODE)
if {$eco_mode eq "shift"} {
  set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
} elseif {$eco_mode ne "func"} {
  error "ECO_MODE must be func or shift, not $eco_mode"
}
read_constraints
set reports $run_dir/reports
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] antenna_repair.tcl]

# EXTRACTED PARASITICS
# Routed wires on long nets carry more capacitance than global routing estimated, so slews, loads and slack are
# judged again on the extraction of the routed database, with maximum RC at the slow corner, before anything is
# changed.
read_spef -corner slow ${input}_slow.spef
read_spef -corner fast $input.spef
set label [file tail $output]
set summary [slack_summary "$::env(ECO_INPUT), extracted, before the ECO round"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical_before.rpt

# PLACEMENT BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Margins of 20% keep the repaired nets inside the limits once they are routed again. Loads are judged in the round's
# own mode: case analysis holds scan_en at 0 in the functional mode, so only the shift round sees its tree, whose
# buffer fanout16915 drove 323.7 fF in signoff-12 (at most 300).
source [file join [file dirname [info script]] eco_loads.tcl]
set loaded [loaded_drivers $reports/${label}_loads.rpt $::env(ECO_LOAD_MARGIN)]
if {$eco_mode eq "func"} {
  set slow_gates [slow_clock_gates $::env(ECO_CLOCK_SLEW)]
}
remove_fillers
global_route -start_incremental
if {$eco_mode eq "func"} {
  lappend summary [buffer_slow_clock_gates $reports/${label}_clock_gates.rpt $slow_gates $::env(ECO_CLOCK_SLEW)]

  # A buffer that repair_design adds in an ECO session has no wire parasitics (EST-0027). In signoff-11 it put an
  # sg13g2_buf_1 on a 1 mm net of 15 loads, 338 fF at sign-off, which also missed setup by 0.28 ns. It therefore
  # works on placement estimates, and the extraction is read again for the nets that it did not create.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  read_spef -corner slow ${input}_slow.spef
  read_spef -corner fast $input.spef
  lappend summary [strengthen_loaded_drivers $reports/${label}_loads.rpt $::env(ECO_LOAD_MARGIN) $loaded]
  lappend summary [buffer_slow_clock_pins $reports/${label}_clock_pins.rpt $::env(ECO_CLOCK_SLEW)]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
} else {
  lappend summary [strengthen_loaded_drivers $reports/${label}_loads.rpt $::env(ECO_LOAD_MARGIN) $loaded]
}
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd3_1]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move, so the routing of the rest stays as it is.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pins changed or moved loses its wires, so that the router connects it again from its new guide.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend summary "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${label}_congestion.rpt

# DETAILED ROUTE
set route_options [list -output_drc $reports/${label}_drc.rpt -verbose 1]
detailed_route {*}$route_options
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement

set antenna_nets [repair_routed_antennas $reports/${label}_antenna.rpt $route_options $fillers]
set drc_count [regexp -all -line {^\s*violation type:} [exec cat $reports/${label}_drc.rpt]]
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
lappend summary "ECO detailed route: $drc_count DRC violations, $antenna_nets nets over the antenna limit"
lappend summary [area_line]

# METAL FILL
# The chip's 800 um density windows need 25% of Metal1 to Metal5 over the partition too. The router does not see
# fill, so only the last round adds it.
if {$::env(ECO_FILL)} {
  source [file join [file dirname [info script]] metal_fill.tcl]
}

set summary_file [open $reports/${label}_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file

# write_def comes before any extraction, which drops the router's patches. The extraction runs in a session of its
# own (6_extract.tcl).
write_db $output.odb
write_def $output.def
