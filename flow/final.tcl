source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $out_dir/eco.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers

# EXTRACTION
# A short that the router left is counted by the router check; the timing still needs its parasitics.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# REPORTS
report_stage final
report_tree_latency $report_dir/final_latency.txt

# LAYOUT CHECKS
# Counts that continuous integration holds against the open items: macros off the die, off the grid or overlapping,
# supply pins left open, and signal nets with two or more pins but no wire.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal_macros 0
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED}
    && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set legal 0
    }
  }
  lappend macros $box
  if {!$legal} {
    puts "check: macro [$inst getName] is not placed legally"
    incr illegal_macros
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "check: net [$net getName] has no wire"
    incr unrouted
  }
}
set checks [open $report_dir/final_checks.txt w]
puts $checks "illegal_macros $illegal_macros"
puts $checks "open_supply_pins $open_supplies"
puts $checks "unrouted_nets $unrouted"
close $checks

# NETLISTS AND LAYOUT
# Taps, fill and decap carry no signal.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v
write_db $out_dir/final.odb
write_def $out_dir/final.def
