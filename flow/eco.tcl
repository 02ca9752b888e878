source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $out_dir/route.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers
set block [ord::get_db_block]

# EXTRACTED TIMING
# A short that the router left is counted by the router check; the timing still needs its parasitics.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage extracted

# REPAIR
# Cells are repaired on the extracted wires; the fill makes room first and comes back at the end.
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] "$x $y [[$inst getMaster] getName]"
  }
  return $cells
}

remove_fillers
set before [placed_cells]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
# On routed wires only the ends that miss the margin get delay cells; padding the rest added about 6,000 cells
# and as many nets for the router to take again.
repair_hold $report_dir/hold_cells_eco.txt -hold_missed_only
detailed_placement

# Every net on a new, moved or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq "$x $y [[$inst getMaster] getName]"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

proc route_markers {file} {
  set count 0
  if {[file exists $file]} {
    set drc [open $file]
    while {[gets $drc line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $drc
  }
  return $count
}

# A second pass of the router clears what the first left where the new cells crowd a pin.
file delete -force $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
set violations [route_markers $report_dir/eco_drc.rpt]
if {$violations > 0} {
  file delete -force $report_dir/eco_drc.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  set violations [route_markers $report_dir/eco_drc.rpt]
}

filler_placement $fill_cells
global_connect

set summary [open $report_dir/route.txt w]
puts $summary "router_violations $violations"
puts $summary "eco_nets [dict size $touched]"
close $summary

write_db $out_dir/eco.odb
