set_cmd_units -time ps -capacitance fF
set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name clk_pon_a -period 6430 [get_ports clk_pon_a]
create_clock -name clk_pon_b -period 6430 [get_ports clk_pon_b]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 29 [get_clocks clk_core]
set_clock_uncertainty -setup 190 [get_clocks {clk_pon_a clk_pon_b scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is left free here, so scan_clk and the functional clocks reach every register through the test clock muxes, but never both at once.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_pon_a clk_pon_b}]

source $constraints_dir/common.tcl
source $constraints_dir/functional.tcl
source $constraints_dir/test.tcl

# TEST MODE
set_input_delay {*}$scan -max 3000 [get_ports test_mode]
set_input_delay {*}$scan -min 0 [get_ports test_mode]

# SCAN HOPS
# Chains are stitched after placement, so this part applies only once the scan inputs exist.
set scan_hops [get_pins -quiet */SI]
if {[llength $scan_hops]} {
    # A chain hop between clock trees carries data only in shift, under scan_clk, so under the asynchronous functional clocks it has nothing to meet.
    set_false_path -from [get_clocks clk_core] -through $scan_hops -to [get_clocks {clk_pon_a clk_pon_b}]

    # As above, from the PON trees into clk_core.
    set_false_path -from [get_clocks {clk_pon_a clk_pon_b}] -through $scan_hops -to [get_clocks clk_core]

    # As above, from ports 0-3 into ports 4-7.
    set_false_path -from [get_clocks clk_pon_a] -through $scan_hops -to [get_clocks clk_pon_b]

    # As above, from ports 4-7 into ports 0-3.
    set_false_path -from [get_clocks clk_pon_b] -through $scan_hops -to [get_clocks clk_pon_a]
}
