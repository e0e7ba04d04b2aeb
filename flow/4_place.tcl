source [file join [file dirname [info script]] setup.tcl]

read_db $run_dir/3_pdn.odb
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $run_dir/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# CAPTURE REGISTERS
# A register fed straight from a macro's DOUT pin is moved beside that pin, because the read leaves only about
# 0.6 ns for the wire at the slow corner. Legalization then puts it in the first free row.
set row_height 3.78
set captures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set moved $captures
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set x [lindex [$iterm getAvgXY] 1]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$box yMin] - round(($::env(MACRO_HALO) + $row_height) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round($::env(MACRO_HALO) * $dbu)}]
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && ![[[$load getInst] getMaster] isBlock]} {
        [$load getInst] setLocation $x $y
        incr captures
      }
    }
  }
  if {$captures == $moved} {
    error "no capture register on the DOUT pins of [inst_path $inst]"
  }
}
puts "$captures capture registers moved to their DOUT pins"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chains.tcl]

# CONSTRAINT CHECK
# Runs once the chains are stitched, because an unstitched scan input is an endpoint without a driver.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained endpoints, unclocked registers, loops or bad generated clocks"
}

# REPAIR
# The functional SDC holds scan_en and test_mode constant, and repair_design skips constant nets, so their
# thousands of loads would stay unbuffered. The case analysis is lifted for the repair and read again after it.
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT BUFFERS
# Every signal port gets its own buffer, so that a port meets one known load and the logic behind it one known
# drive. buffer_ports skips inputs under case analysis, which is lifted here.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# MACRO LEGALITY
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
require "macros" $macros 8
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    puts "illegal macro $name: orientation [$inst getOrient]"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "illegal macro $name: status [$inst getPlacementStatus]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro $name: outside the core"
    incr illegal
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    puts "illegal macro $name: off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "illegal macro $name: overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  error "$illegal macro placement faults"
}

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $run_dir/4_place.odb

# REPORTS
report_design_area > $reports/4_area.rpt
report_design_area

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/4_setup_slow.rpt

# A path from find_timing_paths is freed by the next search, so its figures are read at once.
proc slack_summary {label} {
  set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set line [format "%s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints (slow corner, 5%% derate)" \
    $label $wns $tns [llength $failing]]
  puts $line
  return $line
}
set summary [list [slack_summary "placement parasitics"]]

# SRAM READ PATHS
set read_report [open $reports/4_sram_read.rpt w]
puts $read_report [format "%-40s %10s %10s  %s" macro "read (ns)" "write (ns)" "read capture"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  set outputs [require "DOUT pins of [inst_path $inst]" [get_pins -quiet $name/A_DOUT*]]
  set inputs [require "input pins of [inst_path $inst]" [get_pins -quiet -filter "direction == input" $name/A_*]]
  set read [lindex [require "read paths of [inst_path $inst]" [find_timing_paths -path_delay max -scenes slow \
    -through $outputs -group_path_count 1 -sort_by_slack]] 0]
  set read_slack [get_property $read slack]
  set capture [get_full_name [get_property $read endpoint]]
  set write [lindex [require "write paths of [inst_path $inst]" [find_timing_paths -path_delay max -scenes slow \
    -to $inputs -group_path_count 1 -sort_by_slack]] 0]
  set write_slack [get_property $write slack]
  puts $read_report [format "%-40s %10.3f %10.3f  %s" [inst_path $inst] $read_slack $write_slack $capture]
}
close $read_report

# CONGESTION
# This global route only estimates congestion, so it may overflow.
source [file join [file dirname [info script]] route_layers.tcl]
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/4_congestion.rpt
set route_log [utl::teeStringEnd]
write_guides $run_dir/4_place.guide
set overflow_lines [regexp -all -line -inline {^(?:Metal\d|Total) +\d.*$} $route_log]
estimate_parasitics -global_routing
lappend summary [slack_summary "global-route parasitics"]

set summary_file [open $reports/4_summary.rpt w]
puts $summary_file [join $summary \n]
puts $summary_file "congestion, resource / demand / usage / max H overflow / max V overflow / total overflow:"
puts $summary_file [join $overflow_lines \n]
close $summary_file
