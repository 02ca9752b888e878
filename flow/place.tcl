source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

# WIRES AND DERATES
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# PORT BUFFERS
# Every data port that switches meets a buffer first, beside its pin, so that the outside sees one known load and
# drive. Clock ports get theirs after the tree, and constant ports none.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The scan outputs' gates are kept untouched, so buffer_ports passes them by; each gets its buffer here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / $units}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / $units}]
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
      -buffer_name ${name}port_buf -net_name ${name}port
    $driver setDoNotTouch $kept
  }
}

# Setup repair would otherwise take port buffers out or turn them into pairs of inverters.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

source [file join [file dirname [info script]] spares.tcl]

# REPAIR AND LEGALIZATION
# Global placement leaves cells in the macro halos and between rows, so the cells are put on their sites here.
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# The slack before repair is kept in the summary, so that a path which only repair closes still shows.
estimate_parasitics -placement
set worst_before_repair [sta::worst_slack -max]
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
global_connect

# PLACED TIMING
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# SCAN ENABLE TREE
set front [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set tree_cells 0
set tree_levels 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(CK)?(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr tree_cells
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $next]} {
    incr tree_levels
  }
  set front $next
}

# GRID
# An early drop figure, from the default switching activity and the analysis's own feed points.
set drops {}
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -voltage_file $report_dir/ir_$net.csv
  set voltages [open $report_dir/ir_$net.csv]
  gets $voltages
  set low 1.0
  set high 0.0
  while {[gets $voltages line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set low [expr {min($low, $voltage)}]
    set high [expr {max($high, $voltage)}]
  }
  close $voltages
  dict set drops $net [expr {$net eq "VDD" ? $supply_volts - $low : $high}]
}

# UTILIZATION
# Standard cells with taps, and macros, over the core; fill and decap do not count.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]

set summary [open $report_dir/place.txt w]
puts $summary [format "worst_slack_before_repair_ps %.1f" $worst_before_repair]
puts $summary [format "worst_slack_ps %.1f" $worst]
puts $summary [format "total_negative_slack_ps %.1f" $tns]
puts $summary [format "slack_floor_ps %.1f" $slack_floor]
puts $summary "timing_within_5pct [expr {$worst >= $slack_floor ? "yes" : "no"}]"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" $utilization]
puts $summary "scan_en_tree_cells $tree_cells"
puts $summary "scan_en_tree_levels $tree_levels"
puts $summary "spare_groups $spare_groups"
dict for {net drop} $drops {
  puts $summary [format "early_ir_drop_%s_pct %.2f" $net [expr {100.0 * $drop / $supply_volts}]]
}
close $summary

write_db $out_dir/place.odb
write_def $out_dir/place.def

# DENSITY MAP
# Cell area over the free area of each 10-um bin, macros taken out.
set bin 10.0
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / 1000.0 / $bin))}]
set rows [expr {int(ceil([$die dy] / 1000.0 / $bin))}]
set used {}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set column 0} {$column < $columns} {incr column} {
      set bx0 [expr {$column * $bin * 1000}]
      set dx [expr {min($x1, $bx0 + $bin * 1000) - max($x0, $bx0)}]
      if {$dx <= 0} {
        continue
      }
      for {set row 0} {$row < $rows} {incr row} {
        set by0 [expr {$row * $bin * 1000}]
        set dy [expr {min($y1, $by0 + $bin * 1000) - max($y0, $by0)}]
        if {$dy > 0} {
          dict incr blocked "$column $row" [expr {int($dx * $dy / 1e6)}]
        }
      }
    }
    continue
  }
  set column [expr {min($columns - 1, int(([$box xMin] + [$box xMax]) / 2000.0 / $bin))}]
  set row [expr {min($rows - 1, int(([$box yMin] + [$box yMax]) / 2000.0 / $bin))}]
  dict incr used "$column $row" [expr {int([$box dx] * [$box dy] / 1e3)}]
}
set density_map [open $report_dir/density_map.csv w]
puts $density_map "x_um,y_um,density"
set peak 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {$bin * $bin - [expr {[dict exists $blocked "$column $row"] ? [dict get $blocked "$column $row"] : 0}]}]
    set area [expr {[expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0}] / 1e3}]
    set density [expr {$free > 5.0 ? $area / $free : 0.0}]
    set peak [expr {max($peak, $density)}]
    puts $density_map [format "%.0f,%.0f,%.3f" [expr {$column * $bin}] [expr {$row * $bin}] $density]
  }
}
close $density_map

# CONGESTION MAP
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set demand {}
set supply {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set column [expr {min($columns - 1, int([lindex $grid_x $i] / 1000.0 / $bin))}]
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set row [expr {min($rows - 1, int([lindex $grid_y $j] / 1000.0 / $bin))}]
    foreach layer $layers {
      set key "$column $row [$layer getDirection]"
      dict set demand $key [expr {[expr {[dict exists $demand $key] ? [dict get $demand $key] : 0.0}] + [$grid getUsage $layer $i $j]}]
      dict set supply $key [expr {[expr {[dict exists $supply $key] ? [dict get $supply $key] : 0.0}] + [$grid getCapacity $layer $i $j]}]
    }
  }
}
set congestion_map [open $report_dir/congestion_map.csv w]
puts $congestion_map "x_um,y_um,horizontal,vertical"
set worst_bin 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set ratios {}
    foreach direction {HORIZONTAL VERTICAL} {
      set key "$column $row $direction"
      set capacity [expr {[dict exists $supply $key] ? [dict get $supply $key] : 0.0}]
      set ratio [expr {$capacity > 0 ? [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0.0}] / $capacity : 0.0}]
      set worst_bin [expr {max($worst_bin, $ratio)}]
      lappend ratios [format %.3f $ratio]
    }
    puts $congestion_map [format "%.0f,%.0f,%s" [expr {$column * $bin}] [expr {$row * $bin}] [join $ratios ,]]
  }
}
close $congestion_map

set overflow {Horizontal 0 Vertical 0}
set hot_gcells {Horizontal 0 Vertical 0}
if {[file exists $report_dir/congestion.rpt]} {
  set congestion [open $report_dir/congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
      dict incr hot_gcells $direction
    } elseif {[regexp {congestion:(\d+)} $line -> excess]} {
      dict incr overflow $direction $excess
    }
  }
  close $congestion
}

set summary [open $report_dir/place.txt a]
puts $summary "overflow_horizontal [dict get $overflow Horizontal] in [dict get $hot_gcells Horizontal] gcells"
puts $summary "overflow_vertical [dict get $overflow Vertical] in [dict get $hot_gcells Vertical] gcells"
puts $summary [format "peak_bin_density %.3f" $peak]
puts $summary [format "peak_bin_routing_demand %.3f" $worst_bin]
close $summary
