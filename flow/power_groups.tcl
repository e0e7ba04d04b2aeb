source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DUMP_ODB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump [open $::env(DUMP_FILE) w]

# Flat synthesis with the "/" separator escapes the slashes in instance names, and the power table names them plain.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# CLASSES
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
foreach pin [all_registers -clock_pins] {
  puts $dump "REGISTER_CLOCK\t[plain [get_full_name $pin]]"
}
set clock_pins {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks]} {
    set name [plain [get_full_name $pin]]
    dict set clock_pins $name $clocks
    dict set clock_cells [plain [get_full_name [$pin instance]]] 1
    puts $dump "CLOCK_PIN\t$name\t[join $clocks ,]"
  }
}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  foreach source [$clock sources] {
    set port [plain [get_full_name $source]]
    dict set clock_pins $port [list [get_name $clock]]
    puts $dump "ROOT\t[get_name $clock]\t$port"
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set flags [expr {[dict exists $registers $name] ? "S" : ""}][expr {[dict exists $clock_cells $name] ? "C" : ""}]
  puts $dump [join [list INSTANCE $name [$master getName] [$master getType] [format %.4f $area] $flags] \t]
}

# CLOCK NETS
# Every net whose driver carries a clock is listed with its sinks, so the trees can be walked from the dump.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [plain [$bterm getName]]
    }
  }
  if {$driver ne "" && [dict exists $clock_pins $driver]} {
    puts $dump [join [list NET [plain [$net getName]] $driver {*}$sinks] \t]
  }
}

set core [$block getCoreArea]
puts $dump [format "CORE\t%.4f\t%.4f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $dump "END\t[llength [$block getInsts]]"
close $dump
