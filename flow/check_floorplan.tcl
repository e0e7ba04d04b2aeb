set run_dir $::env(RUN_DIR)
set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc inst_path {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $total
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $run_dir/2_floorplan.odb
set dbu [[$floorplan getTech] getDbUnitsPerMicron]
set floorplan_block [[$floorplan getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set utilization [expr {100.0 * [area_of [$floorplan_block getInsts]] / $core_area}]
verdict [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0}] \
  [format "utilization at floorplan %.1f%% (target %s%%)" $utilization $::env(CORE_UTILIZATION)]
verdict [expr {abs([$core dx] - [$core dy]) <= $dbu}] \
  [format "core %.2f x %.2f um is square" [micron [$core dx]] [micron [$core dy]]]
odb::dbDatabase_destroy $floorplan

read_db $run_dir/4_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros placed"
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set north [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle}]
  set facing [expr {($north && $orient eq "R0") || (!$north && $orient eq "MX")}]
  verdict [expr {$orient in {R0 MX} && $facing}] "[inst_path $inst] is $orient with its pins toward the core's middle"
}

# KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "[inst_path $inst] keeps a $::env(MACRO_HALO) um halo free of rows"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft >= 2}] "$soft soft blockages over the inner rows' middle gaps"

# PIN SIDES
set expected {
  rx* left
  tx* right
  clk top rst_n top irq top lock top
  test_mode bottom scan_en bottom scan_in* bottom scan_out* bottom
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $expected {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set found no
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set found left
      } elseif {[$box xMax] >= [$die xMax]} {
        set found right
      } elseif {[$box yMax] >= [$die yMax]} {
        set found top
      } elseif {[$box yMin] <= [$die yMin]} {
        set found bottom
      }
    }
  }
  verdict [expr {$side ne "" && $found eq $side}] "pin $name found on edge $found, expected [expr {$side eq {} ? {none} : $side}]"
  foreach layer $layers {
    verdict [expr {$layer in {Metal2 Metal3 Metal4 Metal5}}] "pin $name on $layer"
  }
}

# ROUTING LAYERS
set top_signal $::env(MAX_ROUTING_LAYER)
verdict [expr {$top_signal in {Metal1 Metal2 Metal3 Metal4 Metal5}}] "signal routing ends on $top_signal"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $supply_layers $layer] < 0} {
        lappend supply_layers $layer
      }
    }
  }
}
verdict [expr {[lsearch -exact $supply_layers TopMetal2] < 0 && [lsearch -exact $supply_layers TopMetal1] >= 0}] \
  "power grid on [lsort $supply_layers], nothing on TopMetal2"
foreach name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] "supply pins of $name on TopMetal1"
}

# SCAN
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    incr flops
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops
    }
  }
}
verdict [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flip-flops are scan flip-flops"

# A chain is followed from its scan input through buffers to each SCD pin, and from that flop's Q onwards.
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[is_scan_out_gate $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# A chain leaves through its scan_out gate, whose other input must come from test_mode through buffers only.
proc is_scan_out_gate {inst} {
  return [regexp {^g_scan_out\[[0-9]+\]\.u_gate\.u_and$} [string map {\\ {} / .} [$inst getName]]]
}
proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# The last flop of a chain must take its clock from the clk port, through buffers, inverters and clock gates only,
# since the partition's timing view relates scan_out to that flop's clock pin.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$driver getMaster] getName]]} {
        continue
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      set next [$input getNet]
    }
    set net $next
  }
  return ""
}

set scan_out_gates 0
foreach inst [$block getInsts] {
  if {[is_scan_out_gate $inst]} {
    incr scan_out_gates
  }
}
verdict [expr {$scan_out_gates == $::env(SCAN_CHAINS)}] "$scan_out_gates scan_out gates found, one per chain"

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set complete 0
  set last ""
  if {$scan_in ne "NULL"} {
    set net [$scan_in getNet]
    set seen [dict create]
    while {1} {
      set flop [next_scan_input $net]
      if {$flop eq "" || [dict exists $seen [$flop getName]]} {
        break
      }
      dict set seen [$flop getName] 1
      set last $flop
      incr length
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set complete [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  }
  verdict $complete "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  set gated 0
  foreach inst [$block getInsts] {
    if {[is_scan_out_gate $inst] && [string map {\\ {} / .} [$inst getName]] eq "g_scan_out\[$chain\].u_gate.u_and"} {
      set gated [driven_by_port [[$inst findITerm B] getNet] test_mode]
    }
  }
  verdict $gated "scan_out\[$chain\] is gated by test_mode"
  set source [expr {$last eq "" ? "" : [clock_source $last]}]
  verdict [expr {$source eq "clk"}] "chain $chain ends on a flop clocked from clk ([expr {$last eq "" ? "none" : [inst_path $last]}])"
  lappend lengths $length
}
set chained [tcl::mathop::+ {*}$lengths]
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops are on a chain"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "chain lengths $lengths are balanced"

puts "$failures failures"
if {$failures > 0} {
  error "the placed design misses $failures floorplan or scan targets"
}
