# FILL RULES
# Shapes are tried largest first, their long side along the layer's direction. Metal2 and Metal3 carry most of the
# logic's wiring, so they also take 1 um squares at 0.42 um, the kit's smallest filler width and spacing, which fit
# between the wires where a 5 x 2 um shape does not. The other layers keep larger shapes and wider spacing, which
# adds less capacitance to the wires beside them. The top metals are left to the chip, whose grid runs over the
# partition on TopMetal2.
set fill_layers {
  Metal1 8  {{5 2} {2 1}}               0.6
  Metal2 10 {{5 2} {3 1} {2 1} {1 1}}   0.42
  Metal3 30 {{5 2} {3 1} {2 1} {1 1}}   0.42
  Metal4 50 {{5 2} {2 1} {1 1}}         0.6
  Metal5 67 {{5 2} {2 1}}               0.8
}

set entries {}
foreach {layer number shapes space} $fill_layers {
  set widths [join [lmap shape $shapes {lindex $shape 0}] ", "]
  set heights [join [lmap shape $shapes {lindex $shape 1}] ", "]
  lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $number $layer $widths $heights $space $space]
}
set fill_rules $run_dir/metal_fill.json
set file [open $fill_rules w]
puts $file "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
close $file

# FILL
density_fill -rules $fill_rules

# The SRAMs' obstructions on Metal2 and Metal4 leave gaps between their own shapes, so fill below Metal5 is taken off
# the macros again.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "Metal5"} {
    continue
  }
  set rect [$fill getRect]
  foreach box $macros {
    if {[$rect xMax] > [$box xMin] && [$rect xMin] < [$box xMax] && [$rect yMax] > [$box yMin] && [$rect yMin] < [$box yMax]} {
      odb::dbFill_destroy $fill
      break
    }
  }
}

set fill_area {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  dict incr fill_area [[$fill getTechLayer] getName] [expr {[$rect dx] * [$rect dy]}]
}
set core [$block getCoreArea]
set figures {}
foreach {layer number shapes space} $fill_layers {
  set area [expr {[dict exists $fill_area $layer] ? [dict get $fill_area $layer] : 0}]
  lappend figures [format "%s %.1f%%" $layer [expr {100.0 * $area / [$core dx] / [$core dy]}]]
}
lappend summary "metal fill, share of the core: [join $figures {, }]"
