source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $out_dir/grt.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers

# DETAILED ROUTE
file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer M7 -verbose 1
check_antennas -report_file $report_dir/route_antenna.txt

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc [open $report_dir/route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
set summary [open $report_dir/route.txt w]
puts $summary "router_violations $violations"
close $summary

write_db $out_dir/route.odb
write_def $out_dir/route.def
