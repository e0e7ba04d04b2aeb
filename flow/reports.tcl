# SLACK
# A path from find_timing_paths is freed by the next search, so its figures are read at once.
proc slack_line {check scene} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "no $check paths at the $scene corner"
  }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [format "%-5s %-4s  WNS %8.3f ns  TNS %10.3f ns  %5d failing endpoints" \
    $check $scene $wns $tns [llength $failing]]
}

proc slack_summary {label} {
  set lines [list "$label (5% derate):"]
  foreach {check scene} {setup slow setup fast hold slow hold fast} {
    lappend lines "  [slack_line $check $scene]"
  }
  puts [join $lines \n]
  return $lines
}

# CORE CLOCK
# Registers behind the clock inverters are left out, since their arrivals count from the falling edge, and so are
# the receive registers, whose arrival properties carry their BCLK. The SRAMs are clocked early on purpose and
# stand in the SRAM report instead.
proc clock_summary {} {
  set receive {}
  foreach register [all_registers -clock [require "clocks rx*_bclk" [get_clocks -quiet rx*_bclk]]] {
    dict set receive [get_full_name $register] 1
  }
  set pins {}
  foreach register [all_registers -edge_triggered -rise_clock clk] {
    if {![dict exists $receive [get_full_name $register]] && ![string match RM_* [get_property $register ref_name]]} {
      lappend pins {*}[get_pins -of_objects $register -filter "is_clock"]
    }
  }
  require "register clock pins on clk" $pins
  set lines {}
  foreach {scene property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      if {![string match -nocase *inf* $arrival]} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    lappend lines [format "clk at %d registers, %s corner: insertion %.3f to %.3f ns, skew %.3f ns" \
      [llength $arrivals] $scene $earliest $latest [expr {$latest - $earliest}]]
  }
  puts [join $lines \n]
  return $lines
}

# AREA
proc area_line {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set line [format "%d standard cells, %.0f um2, utilization %.1f%% with the macros" \
    $cells $area [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $line
  return $line
}

# SRAM READS
# Read slack from DOUT to its capture register, and the clock arrival at the macro against that register, both at
# the slow corner. The macro must be clocked no later than its capture registers.
proc sram_read_report {file} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  require "macros" $macros 8
  set report [open $file w]
  puts $report [format "%-34s %9s %9s %9s %9s  %s" macro "read" "write" "macro clk" "capture" "capture register"]
  foreach name [lsort $macros] {
    set path [string map {\\ {}} $name]
    set outputs [require "DOUT pins of $path" [get_pins -quiet $name/A_DOUT*]]
    set inputs [require "input pins of $path" [get_pins -quiet -filter "direction == input" $name/A_*]]
    set read [lindex [require "read paths of $path" [find_timing_paths -path_delay max -scenes slow \
      -through $outputs -group_path_count 1 -sort_by_slack]] 0]
    set read_slack [get_property $read slack]
    set capture_pin [get_property $read endpoint_clock_pin]
    set capture [get_full_name $capture_pin]
    set capture_arrival [get_property $capture_pin arrival_max_rise]
    set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set write [lindex [require "write paths of $path" [find_timing_paths -path_delay max -scenes slow \
      -to $inputs -group_path_count 1 -sort_by_slack]] 0]
    set write_slack [get_property $write slack]
    puts $report [format "%-34s %9.3f %9.3f %9.3f %9.3f  %s" [string map {/u_sram/u_macro ""} $path] \
      $read_slack $write_slack $macro_arrival $capture_arrival $capture]
  }
  puts $report "slack and clock arrival in ns, slow corner"
  close $report
  puts [exec cat $file]
}
