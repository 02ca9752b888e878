source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $::env(FLOW_HOOKS)

read_db $out_dir/route.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers
set block [ord::get_db_block]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage extracted

# REPAIR ON EXTRACTED WIRES
# The router's own rounds of setup, hold and slew repair on extracted wires. Nets that the router took round a crowded
# channel are slower than their estimates, so their slew is repaired here. The fill makes room first and comes back at
# the end.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $delay_cells
routed_repair $eco_setup_margin $hold_margin $extraction_rules $route_bottom_layer M7
set_dont_use $delay_cells

# The hold cells of the ECO, for the hold-buffer count
set record [open $report_dir/hold_cells_eco.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]] && ([regexp {^hold\d+$} [$inst getName]] || [regexp {^HB\d} $master])} {
    puts $record "[$inst getName] $master"
  }
}
close $record

set violations [route_markers_left]
filler_placement $fill_cells
global_connect

set summary [open $report_dir/route.txt w]
puts $summary "router_violations $violations"
close $summary

write_db $out_dir/eco.odb
