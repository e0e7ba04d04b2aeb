# CORE CLOCK
create_clock -name clk -period 40.0 [get_ports clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Test mode puts every receive domain on clk through its clock mux, opens the clock gates and passes rst_n around the
# reset synchronizers. scan_en stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# The input pads' terminals are bidirectional in the netlist, so ports are named here rather than taken from all_inputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n rx*_bclk rx*_fsync rx*_sdin test_mode scan_en scan_in*}]
set_load 10.0 [get_ports {tx*_bclk tx*_fsync tx*_sdout irq lock scan_out*}]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TESTER INPUTS
# The receive BCLK pins are held low by the tester in shift, where the clock muxes pass clk instead. The partition's
# timing view comes from functional constraints and relates the receive pins to their BCLK pins, so the held pins
# are also stated as constants.
set_case_analysis 0 [get_ports rx*_bclk]
set pins [get_ports {rst_n scan_en scan_in* rx*_bclk rx*_sdin rx*_fsync}]
set_input_delay -clock clk -min 4.0 $pins
set_input_delay -clock clk -max 8.0 $pins

# TESTER OUTPUTS
set pins [get_ports {tx*_bclk tx*_fsync tx*_sdout irq lock scan_out*}]
set_output_delay -clock clk -min 0.0 $pins
set_output_delay -clock clk -max 8.0 $pins
