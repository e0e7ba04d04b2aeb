source $::env(CHIP_DIR)/setup.tcl
source $::env(CHIP_DIR)/pads.tcl

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $io_lib/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(CORE_LEF)

read_verilog $build/asrc_chip.v
link_design asrc_chip

# DIE AND ROWS
# The die is the partition plus a 60 um channel, the 180 um pad ring and 140 um
# for bond pads and seal ring on every side.
set ring_offset 140
set pad_depth 180
set channel 60
set core_master [[core_instance] getMaster]
set core_width [ord::dbu_to_microns [$core_master getWidth]]
set core_height [ord::dbu_to_microns [$core_master getHeight]]
set margin [expr {$ring_offset + $pad_depth + $channel}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set inner [expr {$ring_offset + $pad_depth}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inner $inner [expr {$die_width - $inner}] [expr {$die_height - $inner}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITION
# The origin is snapped to the Metal2 and Metal3 track pitches so that the
# partition's own pin grid stays on the chip's tracks.
set core_x [expr {ceil(($die_width - $core_width) / 2.0 / 0.48) * 0.48}]
set core_y [expr {ceil(($die_height - $core_height) / 2.0 / 0.42) * 0.42}]
place_inst -name u_core -origin [list $core_x $core_y] -orientation R0 -status FIRM

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $ring_offset

# Pads are spread at an equal pitch along each row, so that every pair of pads
# keeps an I/O filler between them and no supply pad abuts another pad. The
# pad note lists the west and east rows from north to south.
set pad_order [read_pad_order $::env(CHIP_ROOT)/doc/pads.rst]
set row_start $inner
set row_length [expr {$die_width - 2 * $inner}]
foreach {side row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
  set rows [dict get $pad_order $side]
  set pitch [expr {$row_length / [llength $rows]}]
  set index 0
  foreach entry $rows {
    lassign $entry position signal direction cell
    set inst [find_pad $side $signal $cell]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$side in {west east}} {
      set center [expr {$row_start + $row_length - ($index + 0.5) * $pitch}]
    } else {
      set center [expr {$row_start + ($index + 0.5) * $pitch}]
    }
    place_pad -row $row -location [expr {round($center - $width / 2.0)}] [$inst getName]
    incr index
  }
  utl::report "$side: [llength $rows] pads at [format %.2f $pitch] um pitch"
}

# Every IOPad instance must have been placed from the pad note.
set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 1 "pads missing from the pad note: $unplaced"
}

place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(vdd|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(vss|VSS)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# BOND PADS
# Bond pads are moved 8 um off their pads after placement and joined by exit
# metal on Metal2 to Metal5, the signal layers that both pins carry. Abutted, the
# opening comes within 11.2 um of the pad's Activ (Pad.d1R) and has no exit
# metal (Pad.fR).
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$ring_offset / 2.0}]] $pads
remove_io_rows

set exit [ord::microns_to_dbu 8.0]
set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set to_edge [list west $x0 east [expr {[$die xMax] - $x1}] south $y0 north [expr {[$die yMax] - $y1}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0] {
    west {set move [list [expr {-$exit}] 0]; set rect [list [expr {$x1 - $exit}] $y0 $x1 $y1]}
    east {set move [list $exit 0]; set rect [list $x0 $y0 [expr {$x0 + $exit}] $y1]}
    south {set move [list 0 [expr {-$exit}]]; set rect [list $x0 [expr {$y1 - $exit}] $x1 $y1]}
    north {set move [list 0 $exit]; set rect [list $x0 $y0 $x1 [expr {$y0 + $exit}]]}
  }
  lassign $move dx dy
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM

  set net [[$inst findITerm pad] getNet]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box xMin] >= $x0 && [$pin_box xMax] <= $x1 && [$pin_box yMin] >= $y0 && [$pin_box yMax] <= $y1} {
          # The pin is drawn on Metal5, the top signal layer, which the bond pad's stack carries as well.
          set layer [[ord::get_db_tech] findLayer Metal5]
          set shifted [list [expr {[$pin_box xMin] + $dx}] [expr {[$pin_box yMin] + $dy}] \
            [expr {[$pin_box xMax] + $dx}] [expr {[$pin_box yMax] + $dy}]]
          odb::dbBPin_destroy $bpin
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer {*}$shifted
          $bpin setPlacementStatus FIRM
          break
        }
      }
    }
  }

  # The exit metal makes a signal net special, so the router leaves it alone.
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$rect STRIPE
  }
}

write_db $build/1_floorplan.odb
