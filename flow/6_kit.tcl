# KIT LIBERTY ROUND
# The last ECO round also times setup with the kit's standard-cell Liberty (revision 0.1.4), in which the XOR and
# XNOR cells of the CRC trees are slower than in the platform's 0.1.3, which the other stages and sign-off read.
# Delay cells that hold repair put on paths that miss the margin in that corner become plain buffers, setup is
# repaired in all three corners, and hold repair runs again with the kit corner in view, so that it places its delay
# cells where setup in both revisions allows. Fill and filler cells are taken out first and put back at the end.

# LIBRARIES
# setup.tcl, which every stage shares, defines the corners slow and fast. This round adds a third, kit: the kit's
# slow Liberty with the maximum-RC extraction, as sign-off times the slow corner.
rename define_corners define_platform_corners
proc define_corners {args} {
  define_platform_corners {*}$args kit
}
source [file join [file dirname [info script]] setup.tcl]
rename define_corners {}
rename define_platform_corners define_corners
read_liberty -corner kit $::env(KIT_LIBERTY)
foreach sram $srams {
  read_liberty -corner kit $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
source [file join [file dirname [info script]] reports.tcl]

set input $run_dir/$::env(ECO_INPUT)
set output $run_dir/$::env(ECO_OUTPUT)
read_db $input.odb
set ::clock_tree_built 1
read_constraints
set reports $run_dir/reports
set label [file tail $output]
set block [ord::get_db_block]
set margin $::env(KIT_SETUP_MARGIN)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] antenna_repair.tcl]

read_spef -corner slow ${input}_slow.spef
read_spef -corner fast $input.spef
read_spef -corner kit ${input}_slow.spef
set summary [slack_summary "$::env(ECO_INPUT), extracted, before the kit round"]
lappend summary "  [slack_line setup kit] (kit Liberty)"

# PLACEMENT AND CONNECTIONS BEFORE
# A cell counts as changed when its master, its place or the net of any pin changes.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# DELAY CELLS ON SETUP PATHS
# Every path under the margin in the kit corner is searched, not only each endpoint's worst, since a CRC bit is
# reached from many parser bits. Such a delay cell becomes a plain buffer in place: taking it out of the netlist
# broke the incremental global route of this session (GRT-0703, and RSZ-0074 on a net nearby).
set delay_cells {}
foreach path [find_timing_paths -path_delay max -scenes kit -group_path_count 100000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint -slack_max $margin] {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] \
          && [string match sg13g2_dlygate4sd* [[[$iterm getInst] getMaster] getName]]} {
      dict set delay_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# REPAIR
# Setup is repaired to the round's margin in all three corners, by sizing alone, before
# hold repair, which keeps back any delay cell that would take the worst setup slack under the margin.
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental
set plain_buffer [[ord::get_db] findMaster sg13g2_buf_1]
if {$plain_buffer eq "NULL"} {
  error "no master sg13g2_buf_1"
}
foreach inst [dict values $delay_cells] {
  $inst swapMaster $plain_buffer
}
lappend summary "Kit round: [dict size $delay_cells] delay cells on paths under $margin ns in the kit corner made\
  plain buffers ([join [dict keys $delay_cells] {, }])"
lappend summary "  [slack_line setup kit] (kit Liberty, delay cells replaced)"
puts [join [lrange $summary end-1 end] \n]
# Sizing alone: after pin swaps this session read the kit corner 0.2 ns better than the routed result did (one
# trial: +0.079 against -0.121 ns), gate cloning stopped on RSZ-0074, and buffer removal is the step above.
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd3_1]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach {check scene} {setup slow setup fast setup kit hold fast} {
  lappend summary "  after repair: [slack_line $check $scene]"
}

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
  } elseif {[dict get $before $name] eq [cell_state $inst]} {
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
lappend summary "Kit round: $added cells added, $changed resized, moved or reconnected, [dict size $touched] nets routed again"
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
lappend summary "Kit round detailed route: $drc_count DRC violations, $antenna_nets nets over the antenna limit"
lappend summary [area_line]

# METAL FILL
source [file join [file dirname [info script]] metal_fill.tcl]

set summary_file [open $reports/${label}_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file

# write_def comes before any extraction, which drops the router's patches. The extraction runs in a session of its
# own (6_extract.tcl).
write_db $output.odb
write_def $output.def
