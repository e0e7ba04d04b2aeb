source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $run_dir/1_synth.v
link_design asrc_core
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Ties are split before the buffers go, because one tie may drive several ABC buffers.
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# SCAN REPLACEMENT
# scan_replace must run before the power grid exists on IHP, where it crashes afterwards.
scan_replace
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}
# The clock gates' SCE pins stay on test_mode, as in the RTL, so that every gate is open throughout test mode.
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    $enable_pin connect $scan_enable
    incr scan_flops
  } elseif {[string match sg13g2_slgcp* $master]} {
    set net [$enable_pin getNet]
    if {$net eq "NULL" || [$net getName] ne "test_mode"} {
      error "clock gate [$inst getName]: SCE is not on test_mode"
    }
    incr clock_gates
  } else {
    error "[$inst getName]: $master has an SCE pin and is neither a scan flip-flop nor a clock gate"
  }
}
puts "scan flops: $scan_flops, clock gates on test_mode: $clock_gates"
if {$scan_flops == 0} {
  error "no scan flip-flops after scan replacement"
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rows are 3.78 um tall and sites 0.48 um wide, so a side that is a multiple of 30.24 um makes the core exactly square.
set grid 30.24
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {round(sqrt(($cell_area + $macro_area) / $utilization) / $grid) * $grid}]
set margin $grid
set die_side [expr {$side + 2 * $margin}]
puts [format "cell area %.0f um2, macro area %.0f um2, core side %.2f um" $cell_area $macro_area $side]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [inst_path $inst]
  if {[regexp {u_bank(\d+)/} $name -> index]} {
    set key bank$index
  } elseif {[string match RM_IHPSG13_1P_512x64* [$master getName]] && [string match */u_coef/* $name]} {
    set key coef
  } elseif {[string match RM_IHPSG13_1P_256x32* [$master getName]]} {
    set key txbuf
  } else {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
  if {[dict exists $macros $key]} {
    error "macros $name and [inst_path [dict get $macros $key]] both take the place of $key"
  }
  dict set macros $key $inst
}
foreach key {bank0 bank1 bank2 bank3 bank4 bank5 coef txbuf} {
  if {![dict exists $macros $key]} {
    error "no macro found for $key"
  }
}

# Rows from north to south: row name, orientation, west macro, east macro.
if {$::env(MACRO_ROWS) eq "coef_inner"} {
  set rows {
    north_edge R0 bank0 bank1
    north_inner R0 bank2 bank3
    south_inner MX coef txbuf
    south_edge MX bank4 bank5
  }
} else {
  set rows {
    north_edge R0 bank0 bank1
    north_inner R0 bank2 bank3
    south_inner MX bank4 bank5
    south_edge MX coef txbuf
  }
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc row_height {macros west east} {
  set west_height [micron [[[dict get $macros $west] getMaster] getHeight]]
  set east_height [micron [[[dict get $macros $east] getMaster] getHeight]]
  return [expr {max($west_height, $east_height)}]
}

# UNIT AREAS
# ABC's gates in the flat netlist carry no unit in their names, so only registers are assigned by name, each to
# the unit above it. A combinational cell belongs to the registers whose inputs it computes, found by walking back
# from every D pin and macro input to the registers before them, and a cell that feeds several units is shared
# equally among them. A macro's inputs count for the unit two levels above it (u_engine/u_bank0 for
# u_engine/u_bank0/u_sram/u_macro), which holds its address, data and capture registers.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL"
    || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]}]
}

set unit_inputs [dict create]
set register_areas [dict create]
foreach inst [$block getInsts] {
  set levels [split [inst_path $inst] /]
  if {[[$inst getMaster] isBlock]} {
    set unit [join [lrange $levels 0 end-2] /]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    set unit [join [lrange $levels 0 end-1] /]
    set inputs [list [$inst findITerm D]]
    if {![dict exists $register_areas $unit]} {
      dict set register_areas $unit 0.0
    }
    dict set register_areas $unit [expr {[dict get $register_areas $unit] + [cell_area $inst]}]
  } else {
    continue
  }
  dict lappend unit_inputs $unit {*}$inputs
}

set cones [dict create]
set sharing [dict create]
dict for {unit pending} $unit_inputs {
  set seen [dict create]
  set cone [dict create]
  while {[llength $pending] > 0} {
    set net [[lindex $pending end] getNet]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [is_register $inst] || [dict exists $cone $inst]} {
        continue
      }
      dict set cone $inst 1
      dict incr sharing $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending $iterm
        }
      }
    }
  }
  dict set cones $unit [dict keys $cone]
}

set unit_areas [dict create]
dict for {key inst} $macros {
  set unit [join [lrange [split [inst_path $inst] /] 0 end-2] /]
  if {![dict exists $register_areas $unit]} {
    error "macro [inst_path $inst] has no registers in its unit $unit"
  }
  set logic_area 0.0
  foreach cell [dict get $cones $unit] {
    set logic_area [expr {$logic_area + [cell_area $cell] / [dict get $sharing $cell]}]
  }
  dict set unit_areas $key [expr {[dict get $register_areas $unit] + $logic_area}]
  puts [format "%-6s %-20s %8.0f um2 of registers, %8.0f um2 of logic" $key $unit [dict get $register_areas $unit] \
    $logic_area]
}

# CHANNELS
# An edge row's registers sit in the channel along its pin edge, so the channel is sized from its units' area.
set halo $::env(MACRO_HALO)
foreach {row orient west east} $rows {
  if {![string match *_edge $row]} {
    continue
  }
  set channel $::env(CHANNEL_MIN)
  foreach key [list $west $east] {
    set width [micron [[[dict get $macros $key] getMaster] getWidth]]
    set channel [expr {max($channel, [dict get $unit_areas $key] / ($::env(CHANNEL_FILL) * $width) + 2 * $halo)}]
  }
  dict set channels [lindex [split $row _] 0] [expr {ceil($channel / 3.78) * 3.78}]
}

set heights [dict create]
foreach {row orient west east} $rows {
  dict set heights $row [row_height $macros $west $east]
}
dict set row_bottom north_edge [expr {$core_top - [dict get $heights north_edge]}]
dict set row_bottom north_inner [expr {[dict get $row_bottom north_edge] - [dict get $channels north] - [dict get $heights north_inner]}]
dict set row_bottom south_edge $core_bottom
dict set row_bottom south_inner [expr {$core_bottom + [dict get $heights south_edge] + [dict get $channels south]}]

set band_bottom [expr {[dict get $row_bottom south_inner] + [dict get $heights south_inner]}]
set band_top [dict get $row_bottom north_inner]
puts [format "north channel %.2f um, south channel %.2f um, centre band %.2f um" \
  [dict get $channels north] [dict get $channels south] [expr {$band_top - $band_bottom}]]

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

foreach {row orient west east} $rows {
  set bottom [dict get $row_bottom $row]
  foreach key [list $west $east] side {west east} {
    set inst [dict get $macros $key]
    set master [$inst getMaster]
    set width [micron [$master getWidth]]
    set height [micron [$master getHeight]]
    if {$side eq "west"} {
      set x [snap $core_left 0.48]
    } else {
      set x [snap [expr {$core_right - $width}] 0.48]
    }
    # A macro shorter than its row keeps its pin edge on the band side of the row, or on the core edge.
    if {$row in {north_edge south_inner}} {
      set y [snap [expr {$bottom + [dict get $heights $row] - $height}] 0.42]
    } else {
      set y [expr {ceil($bottom / 0.42 - 1e-6) * 0.42}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-6s %-45s %s at (%.2f, %.2f)" $key [inst_path $inst] $orient $x $y]
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# The middle gaps of the inner rows are the mouths through which the channels' buses reach the centre band.
set bank_width [micron [[[dict get $macros bank0] getMaster] getWidth]]
set gap_left [expr {$core_left + $bank_width + $halo}]
set gap_right [expr {$core_right - $bank_width - $halo}]
foreach row {north_inner south_inner} {
  set bottom [expr {[dict get $row_bottom $row] - $halo}]
  set top [expr {[dict get $row_bottom $row] + [dict get $heights $row] + $halo}]
  create_blockage -region [list $gap_left $bottom $gap_right $top] -soft
}

# PINS
# Pins follow the pad order of their row: west and east from north to south, north and south from west to east.
set sides [dict create \
  left [list rx* $band_bottom $band_top] \
  right [list tx* $band_bottom $band_top] \
  top [list {rst_n clk irq lock} $gap_left $gap_right] \
  bottom [list {test_mode scan_en scan_in* scan_out*} $gap_left $gap_right]]
set placed_ports {}
dict for {edge spec} $sides {
  lassign $spec patterns low high
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [require "ports $pattern" [get_ports -quiet $pattern]] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  if {$edge in {left right}} {
    set names [lreverse $names]
  }
  lappend placed_ports {*}$names
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high] -group -order
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 2

report_design_area
write_db $run_dir/2_floorplan.odb
