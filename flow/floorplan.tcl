source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# NETLIST
read_verilog $::env(FLOW_NETLIST)
link_design $design

# OUTLINE
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# TRACKS
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# UTILIZATION AT SYNTHESIS
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / 1e6}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set routed_core [expr {($area_growth * $cell_area + $macro_area) / $target_utilization}]
puts $report [format "routed_utilization_pct %.2f" [expr {100.0 * ($area_growth * $cell_area + $macro_area) / $core_area}]]
puts $report [format "outline_for_target_um %.1f %.1f" [expr {sqrt($routed_core * 2.5) + 2 * $core_margin}] \
  [expr {sqrt($routed_core / 2.5) + 2 * $core_margin}]]
close $report

write_db $out_dir/floorplan.odb
