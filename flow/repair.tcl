source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $out_dir/cts.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers
set_wire_rc -clock -layer $clock_wire_layer

# SHIFT BALANCE
# In shift, scan_clk reaches the three trees through their test muxes, so the shorter trees get delay cells on their
# scan_clk input until their mean arrival matches the longest, which keeps hold between trees out of the chains.
estimate_parasitics -placement
balance_shift_trees

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
repair_hold $report_dir/hold_cells_repair.txt
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage repair
report_tree_latency $report_dir/repair_latency.txt

write_db $out_dir/repair.odb
write_def $out_dir/repair.def
