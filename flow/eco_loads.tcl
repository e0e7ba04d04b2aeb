# DRIVERS NEAR THEIR LIMITS
# In an ECO session repair_design judges the nets that it changes without wire parasitics (EST-0027), so it leaves
# most of the extracted load and slew misses as they are (route-3: 63 nets found, 3 buffers added, one load left
# 0.3 fF over at sign-off). Here the extraction at the sign-off corner decides. Every driver within the margin of its
# load or slew limit takes the next drive strength of its cell, or a buffer where the cell comes in one size only.
proc limit_report {check file} {
  report_check_types $check -max_count 20000 -digits 4 -scenes slow > $file
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value]
    }
  }
  close $channel
  return $rows
}

# The report gives timing-graph names (u_engine/u_bank0/sram_data[3]$_DFFE_PNNP_/Q), which odb holds escaped, so a
# pin is looked up through the timing graph. A port has no driver cell to strengthen.
proc driver_of {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    if {[llength [get_ports -quiet $pin_name]] == 1} {
      return NULL
    }
    error "the limit report names $pin_name, which matches [llength $pins] pins"
  }
  set iterm [sta::sta_to_db_pin $pins]
  if {$iterm eq "NULL"} {
    error "no database pin for $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return NULL
}

# Cells that the flow keeps out of repair, as in its set_dont_use.
set ::eco_excluded_cells {sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc next_drive {master_name} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master_name -> stem drive]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $lib_cell]
    if {[regexp "^${stem}(\[0-9\]+)\$" $name -> size] && $size > $drive && $name ni $::eco_excluded_cells} {
      if {$best eq "" || $size < [lindex $best 0]} {
        set best [list $size $name]
      }
    }
  }
  return [lindex $best 1]
}

# The drivers are chosen on the extraction, before global_route -start_incremental, which leaves some routed nets
# with estimated loads: in signoff-11 a buffer at 338 fF was read at 23 fF there and kept its size.
proc loaded_drivers {file margin} {
  set rows [concat [limit_report -max_capacitance ${file}.cap] [limit_report -max_slew ${file}.slew]]
  set drivers {}
  foreach row $rows {
    lassign $row pin limit value
    if {$limit <= 0 || $value < (1.0 - $margin / 100.0) * $limit} {
      continue
    }
    set driver [driver_of $pin]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE"} {
      dict set drivers [[$driver getInst] getName] [[$driver getMTerm] getName]
    }
  }
  return $drivers
}

proc strengthen_loaded_drivers {file margin drivers} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sized 0
  set buffered 0
  set report [open $file w]
  dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "loaded driver $name is gone from the database"
    }
    set driver [$inst findITerm $pin_name]
    set master [[$inst getMaster] getName]
    set stronger [next_drive $master]
    if {$stronger ne ""} {
      $inst swapMaster [$db findMaster $stronger]
      puts $report "$name $master -> $stronger"
      incr sized
    } else {
      set net_name [[$driver getNet] getName]
      set net [sta::find_net $net_name]
      if {$net eq "NULL"} {
        error "net $net_name of $name not found in the timing graph"
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name eco_load_buffer_$buffered
      puts $report "$name $master: sg13g2_buf_4 on $net_name"
      incr buffered
    }
  }
  close $report
  return "drivers within ${margin}% of their load or slew limit at the slow corner: $sized sized up, $buffered nets buffered"
}

# CLOCK PINS WITH A SLOW EDGE
# The tree can leave a register on a trunk net, far from the trunk's buffer (route-4: one flop in u_config at
# 186 ps of clock slew at the typical corner, against sign-off's 150 ps). Every register clock pin whose slew at the
# slow corner exceeds the limit gets a clock buffer of its own beside it. The timing repair that follows takes up
# the shift in its clock arrival.
proc buffer_slow_clock_pins {file limit_ns} {
  set report [open $file w]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ns} {
      continue
    }
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      error "no database instance for $name"
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_clock_buffer_$count
    puts $report [format "%s %.3f ns" $name $slew]
    incr count
  }
  close $report
  return "register clock pins over $limit_ns ns of slew at the slow corner: $count given a clock buffer"
}

# CLOCK GATES WITH A SLOW OUTPUT
# sg13g2_slgcp_1 comes in one size, and the tree's first buffer can sit far from the gate. In signoff-11 the
# configuration parser's gate drove 138 fF of wire at 0.87 ns of slew, which put 20 of its registers 1.26 ns after
# the mean clock arrival in shift mode (port skew at most 1.2 ns). A clock buffer beside each such gate drives the
# wire instead. The gates are chosen on the extraction, like the loaded drivers.
proc slow_clock_gates {limit_ns} {
  set gates {}
  foreach pin [get_pins -hierarchical */GCLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ns} {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      dict set gates [[sta::sta_to_db_inst [$pin instance]] getName] [list $slew $loads]
    }
  }
  return $gates
}

proc buffer_slow_clock_gates {file gates limit_ns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report [open $file w]
  set count 0
  dict for {name found} $gates {
    lassign $found slew loads
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock gate $name is gone from the database"
    }
    if {[llength $loads] == 0} {
      error "clock gate $name drives nothing"
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_gate_buffer_$count
    puts $report [format "%s %.3f ns, %d loads" $name $slew [llength $loads]]
    incr count
  }
  close $report
  return "clock gates over $limit_ns ns of output slew at the slow corner: $count given a clock buffer"
}
