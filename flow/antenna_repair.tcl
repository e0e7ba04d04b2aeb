set antenna_margin 5                                   ;# percent of a layer's cumulative limit
set antenna_diode sg13g2_antennanp

# MACRO PIN RATIOS
# The largest ANTENNAMAXAREACAR of each SRAM pin, the cumulative ratio of the metal inside the macro.
set macro_antenna_ratio {}
foreach sram $srams {
  set file [open $sram_dir/lef/$sram.lef]
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
      dict set macro_antenna_ratio $sram $pin 0.0
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line - ratio]} {
      dict set macro_antenna_ratio $sram $pin [expr {max([dict get $macro_antenna_ratio $sram $pin], $ratio)}]
    } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $pin} {
      set pin ""
    }
  }
  close $file
}

# GATES OVER THE LIMIT LESS THE MARGIN
# check_antennas leaves out the metal inside a macro, which its LEF states per pin, and repair_antennas applies its
# -ratio_margin to partial ratios only, while the kit limits Metal1 to Metal5 by cumulative ratio alone. A gate is
# therefore held here to the cumulative limit less the margin, with its macro's own ratio added. Rows that count a
# diffusion area are left to the tool, and so are the via layers, which the kit limits by partial ratio. The tool's
# full report runs to some 160 MB, so it is read and deleted, and the report keeps only the gates over the margin.
proc antenna_overruns {report} {
  global antenna_margin macro_antenna_ratio
  set plain_limit {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      dict set plain_limit [$layer getName] [[$layer getDefaultAntennaRule] getCAR]
    }
  }

  set full_report $report.full
  check_antennas -verbose -report_file $full_report
  set file [open $full_report]
  set overruns {}
  set net ""
  set gate {}
  set layer ""
  set cumulative 0.0
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (.*)$} $line - net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(.*)/([^/ ]+) \((\S+)\)$} $line - inst pin master]} {
      set own 0.0
      if {[dict exists $macro_antenna_ratio $master $pin]} {
        set own [dict get $macro_antenna_ratio $master $pin]
      }
      set gate [list $net $inst $pin $own]
    } elseif {[regexp {^\s*Layer: (\S+)} $line - layer]} {
      continue
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line - cumulative]} {
      continue
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line - limit]} {
      lassign $gate net_name inst pin own
      set ratio [expr {$cumulative + $own}]
      set key "$inst/$pin"
      if {$limit > 0 && $limit == [dict get $plain_limit $layer] && $ratio > $limit * (1 - $antenna_margin / 100.0)
          && (![dict exists $overruns $key] || $ratio > [lindex [dict get $overruns $key] 3])} {
        dict set overruns $key [list $net_name $inst $pin $ratio $layer]
      }
    }
  }
  close $file
  file delete $full_report

  set file [open $report w]
  puts $file "gates over the cumulative antenna limit less $antenna_margin%, with their macro's own ratio"
  foreach overrun [dict values $overruns] {
    lassign $overrun net_name inst pin ratio layer
    puts $file [format "%-10s %7.1f  %s/%s  (net %s)" $layer $ratio $inst $pin $net_name]
  }
  close $file
  return [dict values $overruns]
}

# DIODES
# Every other cell is locked while the diodes are legalized, so that no routed cell moves. Each gate's net loses
# its wires and is routed again with its diode.
proc place_antenna_diodes {overruns} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  global_route -start_incremental
  set diodes {}
  set index 0
  foreach overrun $overruns {
    lassign $overrun net_name inst_name pin ratio
    set gate_inst [$block findInst $inst_name]
    if {$gate_inst eq "NULL"} {
      error "the antenna report names $inst_name, which is not in the database"
    }
    set iterm [$gate_inst findITerm $pin]
    set net [$iterm getNet]
    while {[$block findInst "antenna_route_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "antenna_route_$index"]
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::report [format "antenna diode %s on %s beside %s/%s (ratio %.1f with the macro's own)" \
      [$diode getName] $net_name $inst_name $pin $ratio]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
}

# REPAIR ROUNDS
# Nets over the limit itself go to repair_antennas, the others to diodes of our own, and three rounds of detailed
# routing follow at most. Returns the number of nets still over either limit.
proc repair_routed_antennas {report route_options fillers} {
  global antenna_diode
  set margin_report [file rootname $report]_margin.rpt
  for {set round 0} {1} {incr round} {
    set violations [check_antennas -report_file $report]
    set file [open $report]
    set violating [regexp -all -inline -line {^Net: .*$} [read $file]]
    close $file
    set overruns {}
    foreach overrun [antenna_overruns $margin_report] {
      if {"Net: [lindex $overrun 0]" ni $violating} {
        lappend overruns $overrun
      }
    }
    set nets [llength [lsort -unique [lmap overrun $overruns {lindex $overrun 0}]]]
    utl::report "antenna round $round: $violations nets over the limit, $nets more over the limit less $::antenna_margin%"
    if {($violations == 0 && $nets == 0) || $round == 3} {
      return [expr {$violations + $nets}]
    }
    remove_fillers
    if {$violations > 0} {
      repair_antennas $antenna_diode -ratio_margin 20
    }
    if {$nets > 0} {
      place_antenna_diodes $overruns
    }
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_options
  }
}
