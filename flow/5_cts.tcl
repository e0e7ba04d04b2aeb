source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $run_dir/4_place.odb
read_constraints
set reports $run_dir/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# SRAM CLOCK PINS
# An SRAM holds its inputs for about 1 ns after its clock at the slow corner, and needs them about 0.9 ns before
# it. The tree builder would balance the macros with their registers, so every input would need a hold chain. The
# clock pins are taken off the net while the tree is built, and each macro is clocked early from the tree below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm A_CLK] disconnect
  }
}
require "SRAMs" $srams 8

# RECEIVE CLOCK MUXES
# In test mode each receive domain runs on clk through its mux. Left on the net, the mux's clk input becomes a leaf
# of clk's tree, and the receive tree behind it then arrives about 1.8 ns after clk's registers in shift mode. The
# input is taken off while the tree is built and joined to the branch that balances it afterwards.
set muxes {}
foreach inst [$block getInsts] {
  if {[string match u_rx_clock*/u_mux [inst_path $inst]]} {
    lappend muxes $inst
  }
}
require "receive clock muxes u_rx_clock*/u_mux" $muxes [llength [get_ports rx*_bclk]]
foreach inst $muxes {
  [$inst findITerm A1] disconnect
}

# CLOCK TREE
# The kit's Liberty limits every pin to a fanout of 8, clock nets included, so leaf clusters take 8 sinks at most.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)
detailed_placement

# CLOCK FANOUT
# On a small tree such as a receive domain's 84 registers, the builder drives 16 branches from the root buffer,
# twice the kit's fanout limit. Such a net's loads are split by position among new buffers of the driver's size.
set max_fanout 8
set split_count 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      # The buffer and its net must not share a name, or a SPEF node such as NET:12 reads as a pin of the buffer.
      set name [string map {/ _ \\ {} [ _ ] _} [$net getName]]_split_$split_count
      incr split_count
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    set changed 1
  }
}
puts "clock fanout: $split_count buffers added"
detailed_placement

# CLOCK LEAVES
# The tree builder can leave a leaf buffer at its branch point, far from the registers that it drives. In signoff-12
# the configuration parser's tree had its leaf buffers at y = 590 to 620 and their registers at y = 258 to 365, up to
# 353 um away, and 17 of those registers reached 261 ps of clock slew at the typical corner (at most 150) after the
# ECO rounds had buffered others pin by pin. Here a buffer whose loads are all sinks (registers, clock gates,
# inverters) moves to its sinks' centroid when that lies more than CTS_LEAF_DISTANCE from it, so the long wire is
# on the net that feeds it, where it loads one buffer input. Sinks on a net that also feeds buffers, and lie that far
# from its driver, are grouped by position, and each group gets a buffer of its own at its centroid.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_distance [expr {round($::env(CTS_LEAF_DISTANCE) * $dbu)}]
set moved 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
      incr buffers
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  if {$buffers == 0} {
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_distance} {
      lassign [$driver_inst getLocation] inst_x inst_y
      $driver_inst setLocation [expr {$inst_x + $x - $driver_x}] [expr {$inst_y + $y - $driver_y}]
      $driver_inst setPlacementStatus PLACED
      incr moved
    }
    continue
  }
  # Far sinks, grouped greedily: each group holds the ungrouped sinks within the distance of its first one.
  set far {}
  foreach sink $sinks {
    if {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y) > $leaf_distance} {
      lappend far $sink
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      if {abs([lindex $sink 1] - $first_x) + abs([lindex $sink 2] - $first_y) <= $leaf_distance} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name clock_leaf_$leaf_buffers
    incr leaf_buffers
    if {[$block findInst ${name}_buffer] ne "NULL" || [$block findNet $name] ne "NULL"} {
      error "the clock leaf name $name is taken"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "clock leaves: $moved leaf buffers moved to their sinks, $leaf_buffers buffers added for far sinks on trunks"
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the registers' mean clock arrival, so the SDC is read again once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM CLOCKS
# Each macro gets its own buffer beside its clock pin, fed from the branch of its capture registers' tree that
# arrives SRAM_CLOCK_LEAD earlier than they do, less the buffer's own delay.
set buffer_delay 0.15
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $srams {
  set name [$inst getName]
  set outputs [require "DOUT pins of [inst_path $inst]" [get_pins -quiet $name/A_DOUT*]]
  set clock_pins {}
  foreach load [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
    if {[get_property $load lib_pin_name] eq "D"} {
      lappend clock_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "is_clock"]
    }
  }
  require "capture registers of [inst_path $inst]" $clock_pins
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set capture [expr {$total / [llength $clock_pins]}]
  set target [expr {$capture - $::env(SRAM_CLOCK_LEAD) - $buffer_delay}]

  # Walk up from one capture register, through buffers and clock gates, to the first branch at or before the target.
  set net [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival <= $target && [llength [$net getITerms]] <= 8} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }

  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  set row_height 3.78
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[$box yMin] - round(($::env(MACRO_HALO) + $row_height) * $dbu)}]
  } else {
    set y [expr {[$box yMax] + round($::env(MACRO_HALO) * $dbu)}]
  }
  # The buffer is named after the macro's unit (u_engine_u_bank0_clock_buffer), so every macro must have its own.
  set label [string map {/ _} [file dirname [file dirname [inst_path $inst]]]]
  if {[$block findInst ${label}_clock_buffer] ne "NULL" || [$block findNet ${label}_clock] ne "NULL"} {
    error "the clock buffer name ${label}_clock_buffer of [inst_path $inst] is taken"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${label}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${label}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $clock_net
  $clock_pin connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked from %s, capture registers at %.3f ns" [inst_path $inst] [$net getName] $capture]
}

# RECEIVE CLOCK MUX TAPS
# In shift mode a receive register's clock passes the mux and the receive tree, so the mux's clk input is fed from
# the branch of clk's tree that arrives that much earlier than clk's mean, with a buffer beside the tap.
estimate_parasitics -placement
set clk_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clk_arrivals [get_property $pin arrival_max_rise]
  }
}
require "registers on clk" $clk_arrivals
set clk_mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]
foreach inst $muxes {
  set name [$inst getName]
  if {![regexp {^u_rx_clock(\d+)/} [inst_path $inst] -> port]} {
    error "no port number in [inst_path $inst]"
  }
  set mux_input [get_property [get_pins $name/A0] arrival_max_rise]
  set mux_output [get_property [get_pins $name/X] arrival_max_rise]
  set receive_arrivals {}
  foreach pin [all_registers -clock rx${port}_bclk -clock_pins] {
    lappend receive_arrivals [get_property $pin arrival_max_rise]
  }
  require "registers on rx${port}_bclk" $receive_arrivals
  set receive_mean [expr {[tcl::mathop::+ {*}$receive_arrivals] / [llength $receive_arrivals]}]
  set behind_input [expr {$receive_mean - $mux_input}]
  set target [expr {$clk_mean - $behind_input - $buffer_delay}]

  # Start from the clk register nearest the mux.
  lassign [$inst getLocation] mux_x mux_y
  set nearest ""
  set best_distance ""
  foreach register [all_registers -rise_clock clk -edge_triggered -cells] {
    set db_inst [sta::sta_to_db_inst $register]
    if {[[$db_inst getMaster] isBlock]} {
      continue
    }
    lassign [$db_inst getLocation] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest $db_inst
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival <= $target && [llength [$net getITerms]] <= 8} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] u_rx_clock${port}_test_buffer]
  set test_net [odb::dbNet_create $block u_rx_clock${port}_test_clock]
  $test_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $test_net
  [$inst findITerm A1] connect $test_net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clk input from %s at %.3f ns, receive tree %.3f ns behind the mux input, clk mean %.3f ns" \
    [inst_path $inst] [$net getName] $arrival $behind_input $clk_mean]
}

detailed_placement
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
set summary [slack_summary "after the tree"]
lappend summary {*}[clock_summary]
sram_read_report $reports/5_sram_read_tree.rpt

# SETUP REPAIR
# Without -skip_buffering the repair strung 49 buffers in series on one tracker path (-0.70 ns after hold repair).
# The misses after the tree are small enough for sizing and pin swaps.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# Delay cells are barred from synthesis and setup repair, where they would serve as slow buffers, but are the
# cheapest hold fix.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd3_1]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $run_dir/5_1_cts.odb

estimate_parasitics -placement
lappend summary {*}[slack_summary "after functional repair"]
lappend summary [area_line]
set summary_file [open $reports/5_1_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
