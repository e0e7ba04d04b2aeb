# Flat timing of asrc_chip with asrc_core's own netlist and parasitics in place of its timing views.
# Environment: CHIP_OUT and CORE_OUT are the sign-off output folders of the two levels, MODE is func or shift,
# CORNER is slow or fast.
set chip_out $::env(CHIP_OUT)
set core_out $::env(CORE_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# LIBRARIES
# The flow and sign-off read the standard cells and the 512x64 SRAM from the flow's platform, whose copies differ
# from the kit's (cell library revision 0.1.3 against the kit's 0.1.4), so flat timing reads the same files.
# FLAT_LIBRARY=kit reads the kit's own copies instead, as a margin check against the newer revision.
array set std {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set io {slow sg13g2_io_slow_1p08V_3p0V_125C fast sg13g2_io_fast_1p32V_3p6V_m40C}
array set sram {slow slow_1p08V_125C fast fast_1p32V_m55C}
set library platform
if {[info exists ::env(FLAT_LIBRARY)]} {
    set library $::env(FLAT_LIBRARY)
}
switch $library {
    platform { set std_dir $platform; set sram_dirs [list $platform $kit/sg13g2_sram/lib] }
    kit { set std_dir $kit/sg13g2_stdcell/lib; set sram_dirs [list $kit/sg13g2_sram/lib] }
    default { puts "FLAT FAIL: FLAT_LIBRARY is platform or kit, not $library"; exit 1 }
}
read_liberty $std_dir/$std($corner).lib
read_liberty $kit/sg13g2_io/lib/$io($corner).lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    set file ""
    foreach dir $sram_dirs {
        if {$file eq "" && [file exists $dir/${macro}_$sram($corner).lib]} {
            set file $dir/${macro}_$sram($corner).lib
        }
    }
    if {$file eq ""} {
        puts "FLAT FAIL: no $sram($corner) Liberty for $macro"
        exit 1
    }
    read_liberty $file
}
puts "FLAT library $library: $std_dir/$std($corner).lib"

# NETLISTS AND PARASITICS
foreach file [list $core_out/layout/final.v $chip_out/layout/final.v] {
    if {![file exists $file]} {
        puts "FLAT FAIL: missing $file"
        exit 1
    }
}
read_verilog $core_out/layout/final.v
read_verilog $chip_out/layout/final.v
link_design asrc_chip
set rc [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
foreach {file path} [list $chip_out/parasitics/$rc.spef "" $core_out/parasitics/$rc.spef u_core] {
    if {![file exists $file]} {
        puts "FLAT FAIL: missing $file"
        exit 1
    }
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/asrc_chip.$mode.sdc

# CROSSINGS
# The chip's SDC times asrc_core by its views, where the receive crossings are not visible, so flat timing takes the
# core's own bounds on them (the same figures and reasons as the core's functional SDC).
if {$mode eq "func"} {
    foreach port {0 1 2 3 4 5} {
        set_max_delay 12.207 -ignore_clock_latency -from [get_clocks rx${port}_bclk] -to [get_clocks clk]
        set_false_path -hold -from [get_clocks rx${port}_bclk] -to [get_clocks clk]
        set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx${port}_bclk]
        set_false_path -hold -from [get_clocks clk] -to [get_clocks rx${port}_bclk]
    }
}

# RESULTS
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 5 -sort_by_slack] {
        puts [format "FLAT %s path %.3f %s -> %s" $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts [format "FLAT %s %s %s setup %.3f hold %.3f" $library $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL"
    exit 1
}
puts "FLAT PASS"
