source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $run_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $run_dir/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# GLOBAL ROUTE
# Overflow ends the stage here, before any detailed routing, with the congestion report left for review.
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] antenna_repair.tcl]
pin_access
utl::teeStringBegin
set failed [catch {global_route -congestion_report_file $reports/6_congestion.rpt -verbose} message]
set route_log [utl::teeStringEnd]
set overflow_lines [regexp -all -line -inline {^(?:Metal\d|Total) +\d.*$} $route_log]
set summary [list "congestion, resource / demand / usage / max H overflow / max V overflow / total overflow:" \
  {*}$overflow_lines]
if {$failed} {
  write_db $run_dir/6_global_route_failed.odb
  error "global route failed: $message"
}

estimate_parasitics -global_routing
lappend summary {*}[slack_summary "global route"]

# A setup miss this large is not closed by repair at this stage, so the placement is reworked instead.
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
if {$worst_setup < $::env(ROUTE_SLACK_LIMIT)} {
  set summary_file [open $reports/6_1_summary.rpt w]
  puts $summary_file [join $summary \n]
  close $summary_file
  error [format "setup WNS %.3f ns at global route is below the limit of %s ns" $worst_setup $::env(ROUTE_SLACK_LIMIT)]
}

# TIMING REPAIR
# Routed wires carry more load than their global-route estimate (route-2 before its ECO: a nor2_1 driving
# 0.18 pF with 2.3 ns of slew on the lock level path), so slew and load are repaired with a margin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd3_1]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
# The incremental router reroutes only the nets that the repair touched. In signoff-14's first attempt it stopped here
# with GRT-0116 (congestion), where the full route of the same placement had needed five extra iterations to remove
# its overflow. So every net is then routed again from scratch, and overflow still ends the stage.
global_route -end_incremental -allow_congestion
utl::teeStringBegin
set failed [catch {global_route -congestion_report_file $reports/6_congestion_repair.rpt -verbose} message]
set route_log [utl::teeStringEnd]
lappend summary "congestion after repair:" {*}[regexp -all -line -inline {^(?:Metal\d|Total) +\d.*$} $route_log]
if {$failed} {
  write_db $run_dir/6_global_route_failed.odb
  error "global route after repair failed: $message"
}
estimate_parasitics -global_routing
lappend summary {*}[slack_summary "global route, after repair"]

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# FILL
# Plain fill only, placed before detailed routing. Decap cells break Metal1 spacing in the kit's deck.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement

write_db $run_dir/6_1_global_route.odb

# DETAILED ROUTE
# The router takes its layers from route_layers.tcl, so no signal runs above MAX_ROUTING_LAYER.
set route_options [list -output_drc $reports/6_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Diodes need free sites, so the fill is taken out for each further round and put back after it.
set antenna_nets [repair_routed_antennas $reports/6_antenna.rpt $route_options $fillers]
set drc_count [regexp -all -line {^\s*violation type:} [exec cat $reports/6_route_drc.rpt]]
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
lappend summary "detailed route: $drc_count DRC violations, $antenna_nets nets over the antenna limit"
lappend summary [area_line]
set summary_file [open $reports/6_1_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file

write_db $run_dir/6_1_route.odb

# EXTRACTION
# Extraction drops the router's patches, so it comes after write_db and its database is not routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/6_1_route.spef
