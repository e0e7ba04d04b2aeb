# Writes every supply shape of GRID_DB to GRID_CSV: wires with their layer, vias with their cut layer and cut count,
# and the outlines of macros, pads and bond pads, in microns.
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(GRID_CSV) w]
puts $out "net,kind,layer,x0,y0,x1,y1,cuts"

proc microns {box} {
  global dbu
  return [format "%.4f,%.4f,%.4f,%.4f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set cuts 0
        set cut_layer ""
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
            set cut_layer [[$box getTechLayer] getName]
          }
        }
        if {$cuts == 0} {
          error "via [$via getName] on $name has no cut"
        }
        puts $out "$name,via,$cut_layer,[microns $sbox],$cuts"
      } else {
        puts $out "$name,wire,[[$sbox getTechLayer] getName],[microns $sbox],0"
      }
      incr shapes
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "$name,wire,[[$box getTechLayer] getName],[microns $box],0"
        incr shapes
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    puts $out "[$inst getName],macro,,[microns [$inst getBBox]],0"
  }
}
close $out
puts "supply shapes: $shapes"
if {$shapes == 0} {
  error "no supply shapes in $::env(GRID_DB)"
}
