source $::env(CHIP_DIR)/setup.tcl
read_db $build/1_floorplan.odb

# CHANNEL ROWS
# Rows stay only in the channel around the partition, for the antenna diodes.
# The ring lies inside the core area, 3 um from the pads and 4 um from the
# partition. pdngen's straps stopped short of a ring 2 um from the partition.
# A row must lie within the span of the inner (VSS) ring's west and east
# segments, which its rails reach by via stacks.
set ring_width 24.0
set ring_space 5.0
set ring_gap 3.0
set ring_depth [expr {$ring_gap + 2 * $ring_width + $ring_space}]

cut_rows -halo_width_x 1.44 -halo_width_y 3.78

set core_area [[ord::get_db_block] getCoreArea]
set inner_ring [expr {$ring_gap + $ring_width + $ring_space + 1.0}]
set row_min [expr {[$core_area yMin] + [ord::microns_to_dbu $inner_ring]}]
set row_max [expr {[$core_area yMax] - [ord::microns_to_dbu $inner_ring]}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_min || [$box yMax] > $row_max} {
    odb::dbRow_destroy $row
  }
}

# GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE

add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_space \
  -core_offsets -$ring_depth

add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid chip -layer TopMetal2 -width 20.0 -spacing 30.0 -pitch 100.0 \
  -offset 90.0 -extend_to_core_ring

# The rails feed only the antenna diodes. A stack across the whole ring would
# carry ring current through its 0.62 um Metal4 and Metal5 landings, so
# each one is cut down to two columns of cuts.
add_pdn_connect -grid chip -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# The partition's TopMetal1 straps are joined only by vias from the TopMetal2 straps above.
define_pdn_grid -macro -name partition -instances u_core -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# STRAP NECKS
# A VDD strap crosses the VSS ring on its way to the outer ring, and the VSS
# ring's second layer must stop short of it. Between the outer ring and the
# partition each VDD strap is narrowed to 10 um, which carries its current
# (about 20 mA on the middle strap at 150 mW) and leaves the VSS ring most of
# its length on both layers.
set neck_width 10000
set block [ord::get_db_block]
set core_box [[core_instance] getBBox]
set outer_sides {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > 1000000} {
      lappend outer_sides [list [$box xMin] [$box xMax]]
    }
  }
}
lassign [lsort -integer -index 0 $outer_sides] west_side east_side
set necks [list [lindex $west_side 1] [$core_box xMin] [$core_box xMax] [lindex $east_side 0]]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box xMin] <= [lindex $necks 0]
        && [$box xMax] >= [lindex $necks 3] && [$box yMin] > [$core_box yMin] && [$box yMax] < [$core_box yMax]} {
      lappend straps [list $swire $box]
    }
  }
}
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach strap $straps {
  lassign $strap swire box
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set n0 [expr {$middle - $neck_width / 2}]
  set n1 [expr {$middle + $neck_width / 2}]
  lassign $necks w0 w1 e0 e1
  odb::dbSBox_destroy $box
  foreach {left right bottom top} [list $x0 $w0 $y0 $y1  $w0 $w1 $n0 $n1  $w1 $e0 $y0 $y1  $e0 $e1 $n0 $n1  $e1 $x1 $y0 $y1] {
    odb::dbSBox_create $swire $tm2 $left $bottom $right $top STRIPE
  }
}
utl::report "[llength $straps] VDD straps narrowed across the VSS ring"

# PAD AND PARTITION STRAPS
# The core supply pads are joined to the ring by hand. Their vdd pin is reached
# on TopMetal2 and their vss pin only on TopMetal1, and pdngen finds neither
# because neither pin lies on the pad edge that faces the core.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tv2 [[ord::get_db_tech] findLayer TopVia2]
set die [$block getDieArea]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set drawn {}

# The ring's north or south segment is the outermost long TopMetal2 shape of the net.
proc ring_segment {net side} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < 1000000} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$found eq "" || ($side eq "north" && [$box yMin] > [lindex $found 1])
          || ($side eq "south" && [$box yMin] < [lindex $found 1])} {
        set found $rect
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 2 "no $side ring segment on $net"
  }
  return $found
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# True when no shape of the other supply net on this layer lies within 5 um.
proc clear_of_other {net layer rect} {
  foreach other {VDD VSS} {
    if {$other eq $net} {
      continue
    }
    foreach swire [[[ord::get_db_block] findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer
            && [overlaps $rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 5000]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc add_strap {net layer rect} {
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $swire $layer {*}$rect STRIPE
  lappend ::drawn [list $net [$layer getName] $rect]
  return $swire
}

# TopVia2 array of 0.9 um cuts at the minimum 1.06 um space, 0.5 um inside both metals.
# The centre is moved down onto the 5 nm manufacturing grid, so the array leaves
# 10 nm of its rect spare.
proc add_via_array {swire rect} {
  lassign $rect x0 y0 x1 y1
  set cut 900
  set space 1060
  set enclosure 500
  set columns [expr {($x1 - $x0 - 2 * $enclosure - 10 + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - 10 + $space) / ($cut + $space)}]
  set params [odb::dbViaParams]
  $params setBottomLayer $::tm1
  $params setCutLayer $::tv2
  $params setTopLayer $::tm2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
    $params set$side $enclosure
  }
  set name "tv2_${columns}x${rows}"
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2 / 5 * 5}] [expr {($y0 + $y1) / 2 / 5 * 5}] STRIPE
}

# Intervals along one axis (0 for x, 1 for y) that remain of span once the
# blocked intervals are taken out, at least min_length long.
proc free_intervals {span blocked min_length} {
  lassign $span low high
  set free {}
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval from to
    set from [expr {min($from, $high)}]
    if {$from - $low >= $min_length} {
      lappend free [list $low $from]
    }
    set low [expr {max($low, $to)}]
  }
  if {$high - $low >= $min_length} {
    lappend free [list $low $high]
  }
  return $free
}

proc along {rect axis from to} {
  lassign $rect x0 y0 x1 y1
  if {$axis == 0} {
    return [list $from $y0 $to $y1]
  }
  return [list $x0 $from $x1 $to]
}

# TopVia2 arrays over rect, kept 1.5 um from the net's TopVia2 vias already
# there and 1.1 um from each other, in lengths of at most 100 um along axis.
proc add_clear_vias {net swire rect axis} {
  set span [list [lindex $rect $axis] [lindex $rect [expr {$axis + 2}]]]
  set vias {}
  foreach other [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[$box getBlockVia] getTopLayer] ne $::tm2} {
        continue
      }
      set bbox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlaps $rect $bbox 1500]} {
        lappend vias [list [expr {[lindex $bbox $axis] - 1500}] [expr {[lindex $bbox [expr {$axis + 2}]] + 1500}]]
      }
    }
  }
  foreach gap [free_intervals $span $vias 2000] {
    lassign $gap from to
    set count [expr {int(ceil(($to - $from) / 100000.0))}]
    set length [expr {($to - $from - ($count - 1) * 1100) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$from + $index * ($length + 1100)}]
      add_via_array $swire [along $rect $axis $start [expr {$start + $length}]]
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box yMin] > $center_y ? "north" : "south"}]
  if {[$box getDX] > [$box getDY]} {
    utl::error FLW 3 "core supply pad [$inst getName] is not on the north or south row"
  }
  if {$master eq "sg13g2_IOPadVdd"} {
    set net VDD
    set layer $tm2
    set pin_y {141500 156500}
    set pin_x {7500 72500}
  } else {
    set net VSS
    set layer $tm1
    set pin_y {160000 178000}
    set pin_x {5000 75000}
  }

  # Pad rows face the core with their local y = 180 um edge. Two 28 um straps
  # at the ends of the pin stay under the 30 um width that needs slits.
  lassign [ring_segment $net $side] rx0 ry0 rx1 ry1
  set x0 [expr {[$box xMin] + [lindex $pin_x 0]}]
  set x1 [expr {[$box xMin] + [lindex $pin_x 1]}]
  # A strap that comes within 5 um of the other net's ring side, near a corner,
  # is narrowed from its outer edge, and left out below 10 um.
  foreach {left right outer} [list $x0 [expr {$x0 + 28000}] left [expr {$x1 - 28000}] $x1 right] {
    while {$right - $left >= 10000} {
      if {$side eq "north"} {
        set rect [list $left $ry0 $right [expr {[$box yMax] - [lindex $pin_y 0]}]]
      } else {
        set rect [list $left [expr {[$box yMin] + [lindex $pin_y 0]}] $right $ry1]
      }
      if {[clear_of_other $net $layer $rect]} {
        break
      }
      if {$outer eq "left"} {
        incr left 1000
      } else {
        incr right -1000
      }
    }
    if {$right - $left < 10000} {
      utl::warn FLW 5 "[$inst getName]: strap at [expr {$left / 1000.0}] um left out, too close to the other supply"
      continue
    }
    set swire [add_strap $net $layer $rect]
    if {$layer eq $tm1} {
      add_clear_vias $net $swire [list $left $ry0 $right $ry1] 0
    }
  }
}

# The partition's TopMetal1 straps are carried on to the ring at both ends.
set core [core_instance]
set core_box [$core getBBox]
if {[$core getOrient] ne "R0"} {
  utl::error FLW 4 "the partition must stay in R0"
}
lassign [$core getOrigin] origin_x origin_y
set pad_straps $drawn
foreach mterm [[$core getMaster] getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set reaches(north) [expr {$origin_y + [$geometry yMax] == [$core_box yMax]}]
      set reaches(south) [expr {$origin_y + [$geometry yMin] == [$core_box yMin]}]
      set pin [list [expr {$origin_x + [$geometry xMin]}] [expr {$origin_x + [$geometry xMax]}]]
      foreach side {north south} {
        if {!$reaches($side)} {
          continue
        }
        lassign [ring_segment $net $side] rx0 ry0 rx1 ry1
        if {$side eq "north"} {
          set rect [list [lindex $pin 0] [$core_box yMax] [lindex $pin 1] $ry1]
        } else {
          set rect [list [lindex $pin 0] $ry0 [lindex $pin 1] [$core_box yMin]]
        }
        # A strap end that overlaps a pad strap of its own net joins it on
        # TopMetal1 and takes no vias, so that the two via arrays never meet.
        # One that comes within 5 um of any other pad strap is left out.
        set blocked 0
        set joined 0
        foreach strap $pad_straps {
          lassign $strap other layer other_rect
          if {$layer ne "TopMetal1"} {
            continue
          }
          if {$other eq $net && [overlaps $rect $other_rect 0]} {
            set joined 1
          } elseif {[overlaps $rect $other_rect 5000]} {
            set blocked 1
          }
        }
        if {$blocked || ![clear_of_other $net $tm1 $rect]} {
          continue
        }
        set swire [add_strap $net $tm1 $rect]
        if {!$joined} {
          add_clear_vias $net $swire [list [lindex $pin 0] $ry0 [lindex $pin 1] $ry1] 1
        }
      }
    }
  }
}
utl::report "[llength $drawn] straps added to the pads and the partition"

# RING SIDES ON BOTH TOP LAYERS
# pdngen draws the west and east ring sides on TopMetal1 and the north and
# south sides on TopMetal2, so all current from the pads passed the corner
# vias and a single TopMetal1 side. Each side is drawn again on the other top
# layer wherever it stays clear of the other net, and the two layers are joined
# by TopVia2 arrays in the gaps between pdngen's own vias.
proc ring_sides {net} {
  set core_box [[core_instance] getBBox]
  set sides {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "TopMetal1" && [$box getDY] > 1000000} {
        lappend sides [list TopMetal2 1 $rect]
      } elseif {$layer eq "TopMetal2" && [$box getDX] > 1000000
                && ([$box yMin] > [$core_box yMax] || [$box yMax] < [$core_box yMin])} {
        lappend sides [list TopMetal1 0 $rect]
      }
    }
  }
  return $sides
}

set doubled 0
foreach net {VDD VSS} {
  foreach side [ring_sides $net] {
    lassign $side layer_name axis rect
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set span [list [lindex $rect $axis] [lindex $rect [expr {$axis + 2}]]]

    # Metal of the other net on the new layer. A piece ends 2 um short of a
    # shape that enters the side, since its end edge is only as long as the
    # ring is wide. It keeps 5 um from a shape beside it over more than 50 um
    # (TM2.bR), and 2 um from any other.
    set across [expr {1 - $axis}]
    set blocked {}
    foreach other {VDD VSS} {
      if {$other eq $net} {
        continue
      }
      foreach swire [[$block findNet $other] getSWires] {
        foreach box [$swire getWires] {
          set bbox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![overlaps $rect $bbox 5000]} {
            continue
          }
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} {
              continue
            }
          } elseif {[$box getTechLayer] ne $layer} {
            continue
          }
          set gap [expr {max([lindex $bbox $across] - [lindex $rect [expr {$across + 2}]],
                             [lindex $rect $across] - [lindex $bbox [expr {$across + 2}]])}]
          set run [expr {[lindex $bbox [expr {$axis + 2}]] - [lindex $bbox $axis]}]
          if {$gap < 2000} {
            set clear 2000
          } elseif {$gap < 5000 && $run > 50000} {
            set clear 5000
          } else {
            continue
          }
          lappend blocked [list [expr {[lindex $bbox $axis] - $clear}] [expr {[lindex $bbox [expr {$axis + 2}]] + $clear}]]
        }
      }
    }

    foreach piece [free_intervals $span $blocked 10000] {
      set swire [add_strap $net $layer [along $rect $axis {*}$piece]]
      incr doubled

      add_clear_vias $net $swire [along $rect $axis {*}$piece] $axis
    }
  }
}
utl::report "$doubled ring pieces added on the second top layer"

foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}

write_db $build/2_pdn.odb
