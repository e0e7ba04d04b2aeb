# CORE CLOCK
create_clock -name clk -period 8.138 [get_ports clk]

# RECEIVE BIT CLOCKS
foreach port {0 1 2 3 4 5} {
    create_clock -name rx${port}_bclk -period 40.669 [get_ports rx${port}_bclk]
}

# TRANSMIT BIT CLOCKS
foreach port {0 1 2 3 4 5} {
    create_generated_clock -name tx${port}_bclk -source [get_ports clk] -edges {1 5 11} [get_ports tx${port}_bclk]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional operation holds both test pads low, so the receive clock muxes pass rx*_bclk and the scan muxes take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The input pads' terminals are bidirectional in the netlist, so ports are named here rather than taken from all_inputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n rx*_bclk rx*_fsync rx*_sdin test_mode scan_en scan_in*}]
set_load 10.0 [get_ports {tx*_bclk tx*_fsync tx*_sdout irq lock scan_out*}]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# RECEIVE PORTS
foreach port {0 1 2 3 4 5} {
    set pins [get_ports [list rx${port}_sdin rx${port}_fsync]]
    set_input_delay -clock rx${port}_bclk -clock_fall -min 2.0 $pins
    set_input_delay -clock rx${port}_bclk -clock_fall -max 12.0 $pins
}

# TRANSMIT PORTS
foreach port {0 1 2 3 4 5} {
    set pins [get_ports [list tx${port}_sdout tx${port}_fsync]]
    set_output_delay -clock tx${port}_bclk -clock_fall -min 0.0 $pins
    set_output_delay -clock tx${port}_bclk -clock_fall -max -8.0 $pins
}

# SDOUT and FSYNC leave on the clk falling edge at 20.345 ns, 4.069 ns after their own BCLK fall at 16.276 ns, and are
# judged against that same fall. The plain end-based form would pair them with the BCLK fall at -24.414 ns, so the launch
# edge moves instead.
set_multicycle_path -setup 0 -start -fall_from [get_clocks clk] -to [get_ports {tx*_sdout tx*_fsync}]
set_multicycle_path -hold -1 -start -fall_from [get_clocks clk] -to [get_ports {tx*_sdout tx*_fsync}]

# STATUS OUTPUTS
# The host reads irq and lock through its own synchronizers, so a change may take two core periods to reach the pin.
# The maximum of minus one period moves the required time to the second clk edge after launch.
set pins [get_ports {irq lock}]
set_output_delay -clock clk -min 0.0 $pins
set_output_delay -clock clk -max -8.138 $pins

# SCAN OUTPUTS
# test_mode = 0 holds each scan_out low through its gate inside the partition, which the partition's own sign-off
# shows. The partition's timing view cannot show it, so the pins are stated as constants and take no budget.
set_case_analysis 0 [get_ports scan_out*]

# SCAN INPUTS
# In functional operation the board holds scan_in low and scan_en = 0 deselects it, but the flops' scan data arcs
# are still timed. The chains open with falling-edge flops, which leaves half a core period from the pin.
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set_input_delay -clock clk -max 0.5 [get_ports scan_in*]

# RESET
# rst_n only clears the reset synchronizers, whose release is timed inside each domain, so its own path is bounded to
# one core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]
