source $::env(CHIP_DIR)/setup.tcl
read_db $build/3_place.odb

# GLOBAL ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20

# FILL
# The diodes stand one or two sites apart, and their n-wells would then be closer than NW.b allows. Plain fill
# closes the gaps, placed before detailed routing like the partition's.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/antenna.rpt

write_db $build/4_route.odb
write_def $build/4_route.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/4_route.v
