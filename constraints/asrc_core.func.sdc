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
# Functional operation holds both test inputs low, so the receive clock muxes pass rx*_bclk and the scan muxes take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.1 [all_outputs]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl

# RECEIVE PORTS
foreach port {0 1 2 3 4 5} {
    set bclk [at_mean_arrival rx${port}_bclk]
    set pins [get_ports [list rx${port}_sdin rx${port}_fsync]]
    set_input_delay {*}$bclk -clock_fall -min -0.3 $pins
    set_input_delay {*}$bclk -clock_fall -max 12.1 $pins
}

# TRANSMIT PORTS
foreach port {0 1 2 3 4 5} {
    set pins [get_ports [list tx${port}_sdout tx${port}_fsync]]
    set_output_delay -clock tx${port}_bclk -clock_fall -min -0.4 $pins
    set_output_delay -clock tx${port}_bclk -clock_fall -max -7.3 $pins
}

# The forwarded BCLK is the reference of its own port's data, so its budget against clk only keeps the clk-to-pin delay
# of each BCLK within one core period.
set_output_delay -clock clk -min 0.0 [get_ports tx*_bclk]
set_output_delay -clock clk -max 0.0 [get_ports tx*_bclk]

# SDOUT and FSYNC leave on the clk falling edge at 20.345 ns, 4.069 ns after their own BCLK fall at 16.276 ns, and are
# judged against that same fall. The plain end-based form would pair them with the BCLK fall at -24.414 ns, so the launch
# edge moves instead.
set_multicycle_path -setup 0 -start -fall_from [get_clocks clk] -to [get_ports {tx*_sdout tx*_fsync}]
set_multicycle_path -hold -1 -start -fall_from [get_clocks clk] -to [get_ports {tx*_sdout tx*_fsync}]

# STATUS OUTPUTS
# scan_out needs no budget here, since test_mode = 0 holds it low through its gate.
set core [at_mean_arrival clk]
set pins [get_ports {irq lock}]
set_output_delay {*}$core -min 0.0 $pins
set_output_delay {*}$core -max 6.0 $pins

# SCAN INPUTS
# In functional operation the board holds scan_in low and scan_en = 0 deselects it, but the flops' scan data arcs
# are still timed. The chains open with falling-edge flops, so the budget leaves half a period for the wire.
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core -max 1.0 [get_ports scan_in*]

# RESET
# rst_n only clears the reset synchronizers, whose release is timed inside each domain, so its own path is bounded to
# one core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]

# CROSSINGS
foreach port {0 1 2 3 4 5} {
    # Slot words and frame starts cross as toggles into two-flop synchronizers, and the word is held until acknowledged. The
    # word is loaded two clk edges after its toggle reaches the first stage, so 1.5 core periods leave half a period for skew.
    set_max_delay 12.207 -ignore_clock_latency -from [get_clocks rx${port}_bclk] -to [get_clocks clk]
    # The receive clocks have no phase relation to clk, so hold across the crossing means nothing.
    set_false_path -hold -from [get_clocks rx${port}_bclk] -to [get_clocks clk]
    # The acknowledge toggle and the soft reset enter the BCLK domain through its own synchronizers. One core period is far
    # below the 40.7 ns bit clock, so neither costs the port an extra BCLK edge.
    set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx${port}_bclk]
    # No phase relation in this direction either.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rx${port}_bclk]
}
