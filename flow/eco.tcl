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

# The fill makes room for the new cells and comes back at the end.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# CLOCK LEAVES
# A leaf that drives a dense cluster of registers can need a long route on M2 and M3, whose resistance slows the
# edge at the far registers past what the clock pins allow. Such a leaf buffer gets a copy, driven from the same net,
# beside the far half of its registers, and the leaf is routed again.
set slow_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $clock_pin_slew} {
    lappend slow_leaves [list $net $worst]
  }
}

global_route -start_incremental
foreach leaf $slow_leaves {
  lassign $leaf net worst
  set driver ""
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  set sx 0.0
  set sy 0.0
  foreach entry $far {
    lassign $entry distance x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set source [$driver getInst]
  set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_split]
  $copy setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
  $copy setPlacementStatus PLACED
  set branch [odb::dbNet_create $block [$net getName]_split]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm Y] connect $branch
  foreach entry $far {
    set iterm [$block findITerm [lindex $entry 3]]
    $iterm disconnect
    $iterm connect $branch
  }
  foreach touched [list $net [[$source findITerm A] getNet]] {
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  puts [format "eco: %s split, far register edge %.1f ps" [$net getName] $worst]
}
detailed_placement
global_route -end_incremental
if {[llength $slow_leaves]} {
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer M7 -verbose 0
}
# REPAIR ON EXTRACTED WIRES
# The router's own rounds of setup, hold and slew repair on extracted wires. Nets that the router took round a crowded
# channel are slower than their estimates, so their slew is repaired here.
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
