set_cmd_units -time ps -capacitance fF
set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name clk_pon_a -period 6430 [get_ports clk_pon_a]
create_clock -name clk_pon_b -period 6430 [get_ports clk_pon_b]
set_clock_uncertainty -setup 29 [get_clocks clk_core]
set_clock_uncertainty -setup 190 [get_clocks {clk_pon_a clk_pon_b}]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Functional mode: the test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops and clock gates see no test enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: scan_clk is shut out at the test clock muxes, and holding it still asks no timing of a port that clocks nothing here.
set_case_analysis 0 [get_ports scan_clk]

# Functional mode: scan_in reaches only scan inputs whose enable is held at 0, so its value never matters here.
set_case_analysis 0 [get_ports scan_in*]

source $constraints_dir/common.tcl
source $constraints_dir/functional.tcl

# SCAN HOPS
# Chains are stitched in the layout, so this part applies only once the lockup latches exist.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set hops [get_pins */SI]

    # A lockup latch hands its chain from one clock tree to a flop of another, and with scan_en held at 0 that scan input is never selected, so the hop between the asynchronous trees keeps only the crossings' wire bound.
    set_max_delay 952 -ignore_clock_latency -from $lockups -through $hops

    # As above, the unselected scan input has no hold edge to meet against the other tree's clock.
    set_false_path -hold -from $lockups -through $hops
}
