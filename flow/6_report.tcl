source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $run_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set reports $run_dir/reports
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final.spef

# SUMMARY
set summary [slack_summary "detailed route, extracted"]
lappend summary {*}[clock_summary]
lappend summary [area_line]
sram_read_report $reports/6_sram_read.rpt
set summary_file [open $reports/6_2_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file

# PATHS
report_clock_latency -clocks clk -scenes slow > $reports/6_clock_latency.rpt
report_clock_latency -clocks clk -scenes fast >> $reports/6_clock_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/6_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/6_hold_fast.rpt

# SLEW, CAPACITANCE AND FANOUT
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
