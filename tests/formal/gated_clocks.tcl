yosys -import

# GATED CLOCKS TO CLOCK ENABLES
# A register behind a latch-based gate loads at a rising edge of CLK exactly when GATE or SCE was high before
# that edge. Each such register is moved onto CLK with that term as its enable, so that the whole model runs on
# one clock and every solver step is one cycle.
opt_clean
select -write gated_clocks.lst a:gated_clock
set list [open gated_clocks.lst]
set clocks [split [string trim [read $list]] "\n"]
close $list
if {[llength $clocks] == 0} {
    error "no gated clocks found"
}

foreach clock_path $clocks {
    set clock [lindex [split $clock_path /] end]
    set gate [string range $clock 0 end-5]
    select -write gated_registers.lst w:$clock %a %co:+\[CLK\] t:\$aldff %i
    set list [open gated_registers.lst]
    set registers [split [string trim [read $list]] "\n"]
    close $list
    if {[llength $registers] == 0 || [lindex $registers 0] eq ""} {
        error "no registers behind $gate"
    }
    foreach register_path $registers {
        set register [lindex [split $register_path /] end]
        chtype -set \$aldffe $register_path
        setparam -set EN_POLARITY 1 $register_path
        connect -port $register EN $gate.enable
        connect -port $register CLK $gate.CLK
        select -assert-count 1 $register_path t:\$aldffe %i
    }
    puts "gated clock $gate: [llength $registers] registers"
}

opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$*dff* w:clk %co:+\[CLK\] %d
select -assert-none t:\$*dff* r:CLK_POLARITY=0 %i
