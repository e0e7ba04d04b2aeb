source [file join [file dirname [info script]] .. setup.tcl]

read_db $run_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final.spef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Every pattern must match, so that a renamed register stops the script instead of dropping a stage.
proc cells {args} {
  set found {}
  foreach pattern $args {
    set matched [get_cells -quiet $pattern]
    if {[llength $matched] == 0} {
      error "no cell matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Worst slack of one stage. A stage without a timed path is an error, not a pass.
proc stage_slack {delay scene arguments} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$arguments]
  if {[llength $paths] == 0} {
    error "no $delay path at the $scene corner for $arguments"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "unconstrained $delay path at the $scene corner for $arguments"
  }
  return $slack
}

proc pins {args} {
  set found {}
  foreach pattern $args {
    set matched [get_pins -quiet $pattern]
    if {[llength $matched] == 0} {
      error "no pin matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

proc macro_inputs {macro} {
  return [pins {*}[lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $macro / $pin}]]
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc centre {boxes} {
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

# STAGES
# Each memory has five stage arguments in read order. The banks share the crossbar's last stage. The coefficient
# table's phase words stand where the crossbar stands for a bank, and its tap registers where the lanes do. The
# transmit buffer's read ends in the transmit ports' word registers after four stages.
set crossbar [cells u_engine/u_crossbar/lane_word*]
set lanes [cells u_engine/g_lane*.u_lane/sample\[*]
set memories {}
foreach bank {0 1 2 3 4 5} {
  set unit u_engine/u_bank$bank
  set request [list u_engine/u_scheduler/request_valid\[$bank\]*]
  for {set bit [expr {9 * $bank}]} {$bit < 9 * $bank + 9} {incr bit} {
    lappend request u_engine/u_scheduler/request_address\[$bit\]*
  }
  lappend memories "bank $bank" $unit [list \
    [list -from [cells {*}$request] -to [cells $unit/sram_*]] \
    [list -from [cells $unit/sram_*] -to [macro_inputs $unit/u_sram/u_macro]] \
    [list -through [pins $unit/u_sram/u_macro/A_DOUT*] -to [cells $unit/read_word*]] \
    [list -from [cells $unit/read_word*] -to $crossbar] \
    [list -from $crossbar -to $lanes]]
}

set unit u_engine/u_coef
lappend memories "coefficient table" $unit [list \
  [list -from [cells $unit/request_valid* $unit/request_address*] -to [cells $unit/sram_*]] \
  [list -from [cells $unit/sram_*] -to [macro_inputs $unit/u_sram/u_macro]] \
  [list -through [pins $unit/u_sram/u_macro/A_DOUT*] -to [cells $unit/capture\[*]] \
  [list -from [cells $unit/capture\[*] -to [cells $unit/lower_next* $unit/upper_word* $unit/high_tap*]] \
  [list -from [cells $unit/lower_word* $unit/upper_word*] -to [cells $unit/low_tap* $unit/high_tap*]]]

set unit u_engine/u_txbuf
lappend memories "transmit buffer" $unit [list \
  [list -from [cells $unit/routed_*] -to [cells $unit/sram_*]] \
  [list -from [cells $unit/sram_*] -to [macro_inputs $unit/u_sram/u_macro]] \
  [list -through [pins $unit/u_sram/u_macro/A_DOUT*] -to [cells $unit/capture\[*]] \
  [list -from [cells $unit/capture\[*] -to [cells u_engine/u_tx*/next_word*]] \
  {}]

# SLACK AND PLACEMENT
set crossbar_centre [centre [lmap cell $crossbar {[sta::sta_to_db_inst $cell] getBBox}]]
foreach {label unit stages} $memories {
  set macro $unit/u_sram/u_macro
  foreach {check delay scene} {setup max slow hold min fast} {
    set row {}
    foreach stage $stages {
      lappend row [expr {$stage eq "" ? "" : [stage_slack $delay $scene $stage]}]
    }
    dict set slack $label $check $row
  }

  # The timing graph finds the macro by its path, which odb holds escaped in a flat netlist.
  set outputs {}
  foreach iterm [[sta::sta_to_db_inst [cells $macro]] getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      lappend outputs [$iterm getBBox]
    }
  }
  lassign [centre $outputs] x y
  lassign $crossbar_centre crossbar_x crossbar_y
  dict set distance $label [expr {[string match bank* $label] ? (abs($x - $crossbar_x) + abs($y - $crossbar_y)) / $dbu : ""}]

  # The capture registers are the loads of the DOUT nets.
  set capture_clocks [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [pins $macro/A_DOUT*]] -filter "direction == input"]] -filter "is_clock"]
  if {[llength $capture_clocks] == 0} {
    error "no capture register on the DOUT pins of $macro"
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set sram [get_property [pins $macro/A_CLK] $property]
    set capture [mean_arrival $capture_clocks $property]
    dict set clocks $label $corner [list $sram $capture [expr {$capture - $sram}]]
  }
}

# TABLES
set odb_time [clock format [file mtime $run_dir/6_final.odb] -format "%Y-%m-%d %H:%M"]
puts ""
puts "Database $run_dir/6_final.odb, written $odb_time"
puts "Setup at the slow corner with 6_final_slow.spef (1.17 times the capacitance), hold at the fast corner with"
puts "6_final.spef (nominal), SRAMs by their own Liberty at each corner, 5% derate, slack in ns"

set headings {"stage 1" "stage 2" "stage 3" "stage 4" "stage 5"}
foreach {check title} {setup "SETUP, SLOW CORNER" hold "HOLD, FAST CORNER"} {
  puts ""
  puts $title
  puts [format "%-18s %9s %9s %9s %9s %9s %9s" memory "DOUT um" {*}$headings]
  foreach {label unit stages} $memories {
    set far [dict get $distance $label]
    set values [list [expr {$far eq "" ? "-" : round($far)}]]
    foreach value [dict get $slack $label $check] {
      lappend values [if {$value eq ""} {string cat -} else {format %.3f $value}]
    }
    puts [format "%-18s %9s %9s %9s %9s %9s %9s" $label {*}$values]
  }
}

puts ""
puts "SRAM CLOCK LEAD"
puts [format "%-18s %9s %9s %9s %9s %9s %9s %9s %9s" memory "SRAM slow" "capture" "lead" "SRAM fast" "capture" \
  "lead" "3 setup" "2 hold"]
foreach {label unit stages} $memories {
  lassign [dict get $clocks $label slow] sram_slow capture_slow lead_slow
  lassign [dict get $clocks $label fast] sram_fast capture_fast lead_fast
  set setup_balanced [expr {[lindex [dict get $slack $label setup] 2] - $lead_slow}]
  set hold_balanced [expr {[lindex [dict get $slack $label hold] 1] - $lead_fast}]
  puts [format "%-18s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $label $sram_slow $capture_slow $lead_slow \
    $sram_fast $capture_fast $lead_fast $setup_balanced $hold_balanced]
}
puts "Clock arrivals in ns. The last two columns estimate stage 3 setup and stage 2 hold with the SRAM clocked with"
puts "its capture registers, as the slack less the lead."
