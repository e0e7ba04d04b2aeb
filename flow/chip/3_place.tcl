source $::env(CHIP_DIR)/setup.tcl
read_db $build/2_pdn.odb

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# ANTENNA DIODES
# The partition's abstract and the pads carry no antenna figures for these
# pins, so the router cannot see a long chip-level wire on a gate. One diode
# is placed beside every partition input and beside every pad c2p pin that
# the partition drives.
set gates {}
foreach iterm [[core_instance] getITerms] {
  if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
    lappend gates $iterm
  }
}
foreach inst [$block getInsts] {
  set c2p [$inst findITerm c2p]
  if {$c2p ne "NULL" && [$c2p getNet] ne "NULL"} {
    lappend gates $c2p
  }
}

set count 0
foreach iterm $gates {
  set net [$iterm getNet]
  set name "antenna_[incr count]"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  set box [$iterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
utl::report "$count antenna diodes inserted"

global_connect

# Diodes start on their pin and are legalised into the nearest channel row. A
# pad's c2p pin can lie 60 um from the first row inside the ring.
detailed_placement -max_displacement {120 120}
check_placement -verbose

write_db $build/3_place.odb
