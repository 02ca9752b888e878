source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $out_dir/repair.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -congestion_report_file $report_dir/grt_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
estimate_parasitics -global_routing
repair_hold $report_dir/hold_cells_grt.txt

# Only the nets that repair touched are routed again, so the repaired timing still holds.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# The rerouted nets can detour round crowded places, so setup is repaired once more on their routes.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# Setup repair sizes some drivers down and hangs long nets on small buffers, which breaks the libraries' slew limit
# again; those nets are buffered once more, with a margin for the extracted wires, and only they are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $grt_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
check_placement

# ANTENNAS
repair_antennas
check_placement

# FILL
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
report_stage grt
write_db $out_dir/grt.odb
