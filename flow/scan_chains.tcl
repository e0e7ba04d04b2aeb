set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# FLOPS BY CLOCK EDGE
# A falling-edge register is a rising-edge flop behind a clock inverter. These registers open the chains, so every
# edge change in a chain goes from falling to rising, which keeps half a period of setup and hold and needs no
# lockup latch, and scan_out always leaves from a rising-edge flop.
set rising {}
set falling {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set inverted 0
  foreach driver [$clock_net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverted 1
    }
  }
  lassign [$inst getLocation] x y
  if {$inverted} {
    lappend falling [list $inst $x $y]
  } else {
    lappend rising [list $inst $x $y]
  }
}
puts "scan flops: [llength $rising] rising edge, [llength $falling] falling edge"

# Synchronizers are found by the name of their first stage, which never ends a chain.
set first_stages {}
foreach flop [concat $rising $falling] {
  if {[string match *first_stage* [inst_path [lindex $flop 0]]]} {
    lappend first_stages [lindex $flop 0]
  }
}
require "synchronizer first stages among the scan flops" $first_stages

# CLOCK SOURCES
# A flop's clock is traced back through buffers, inverters and clock gates to a port, or to a clock mux.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
      return mux
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ORDER BY LOCATION
# Flops are walked in a serpentine over horizontal strips, so that each chain takes a compact region.
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
proc serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set rising_order [serpentine $rising $strip]
set falling_order [serpentine $falling $strip]

# STITCH
set total [expr {[llength $rising_order] + [llength $falling_order]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first_rising [expr {$chain * [llength $rising_order] / $chain_count}]
  set last_rising [expr {($chain + 1) * [llength $rising_order] / $chain_count - 1}]
  set first_falling [expr {$chain * [llength $falling_order] / $chain_count}]
  set last_falling [expr {($chain + 1) * [llength $falling_order] / $chain_count - 1}]
  set members [concat [lrange $falling_order $first_falling $last_falling] [lrange $rising_order $first_rising $last_rising]]

  # CHAIN END
  # The chain ends on the last member that clk clocks directly and that is no synchronizer's first stage. A chain
  # that ended on a receive register would leave scan_out clocked from an rx*_bclk pin in the partition's timing
  # view, whose functional constraints set the clock muxes, and the chip's shift mode holds those pins.
  set end [llength $members]
  while {[incr end -1] >= 0} {
    set inst [lindex $members $end]
    if {[clock_source $inst] eq "clk" && $inst ni $first_stages} {
      break
    }
  }
  if {$end < 0} {
    error "chain $chain has no flop clocked from clk to end on"
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ {} / .} [$inst getName]] eq "g_scan_out\[$chain\].u_gate.u_and"} {
      set gate $inst
    }
  }
  if {$gate eq "NULL"} {
    error "no scan output gate for chain $chain"
  }
  set previous [$scan_in getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$position]
      $output connect $previous
    }
    incr position
  }

  # The RTL ties the gate's chain input low. It moves to the last flop, and the tie goes if nothing else uses it.
  set gate_input [$gate findITerm A]
  set tie_net [$gate_input getNet]
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
    error "the scan output gate of chain $chain is not driven by a tie cell"
  }
  $gate_input disconnect
  $gate_input connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $tie_net
  }
  puts "chain $chain: [llength $members] flops"
}
