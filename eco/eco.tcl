set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
set eco_dir [file dirname [file normalize [info script]]]
source $flow_dir/route_settings.tcl
source $flow_dir/timing.tcl
source $::env(FLOW_HOOKS)

read_db $::env(ECO_START)
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers
set block [ord::get_db_block]
set db [ord::get_db]

# START
# Timing of the start on its own extraction, for the figures before the change
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/start.spef
}
report_stage eco_start

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set start_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc layout_iterm {pin} {
  global block
  set slash [string last / $pin]
  set inst [$block findInst [layout_name [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  return $iterm
}

proc location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PATCH NETLIST
# Ports and wires expand to one name per bit, and each instance keeps its connections by pin.
set patch_text [read [open $eco_dir/netlist_patch.v]]
regsub -all {//[^\n]*} $patch_text {} patch_text
set directions {}
foreach {match direction range name} [regexp -all -inline {\m(input|output|wire)\s+(\[\d+:\d+\]\s*)?(\w+)} $patch_text] {
  set bits [list $name]
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    dict set directions $bit $direction
  }
}
set patch_cells {}
foreach {match master name pins} [regexp -all -inline {\m(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(([^;]*)\)\s*;} $patch_text] {
  set connections {}
  foreach {pin_match pin signal} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
    if {![dict exists $directions $signal]} {
      error "eco: $name.$pin connects $signal, which the patch does not declare"
    }
    dict set connections $pin $signal
  }
  dict set patch_cells $name [list $master $connections]
}

# Each port is bound to a pin of the layout: an input to the net on that pin, an output to the pin itself.
set bindings {}
set binding_file [open $eco_dir/netlist_patch.pins]
while {[gets $binding_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line port pin
  if {![dict exists $directions $port]} {
    error "eco: bound port $port is not in the patch"
  }
  dict set bindings $port [layout_iterm $pin]
}
close $binding_file
foreach {signal direction} $directions {
  if {$direction ne "wire" && ![dict exists $bindings $signal]} {
    error "eco: port $signal has no pin"
  }
}

# TARGETS
# A cell aims at the mean of the pins that it joins: the bound pins' cells, and the other new cells, whose aims are
# refined over a few rounds.
set anchors {}
foreach {name entry} $patch_cells {
  lassign $entry master connections
  foreach {pin signal} $connections {
    if {[dict exists $bindings $signal] && $signal ne "core_rst"} {
      dict lappend anchors $name [location [dict get $bindings $signal]]
    }
  }
}
set die [$block getDieArea]
set targets {}
foreach {name entry} $patch_cells {
  dict set targets $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach {name entry} $patch_cells {
    lassign $entry master connections
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach {pin signal} $connections {
      if {[dict get $directions $signal] ne "wire"} {
        continue
      }
      foreach {other other_entry} $patch_cells {
        if {$other ne $name && $signal in [dict values [lindex $other_entry 1]]} {
          lappend points [dict get $targets $other]
        }
      }
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set targets $name [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
  }
}

# FREE SITES
# New cells go into runs of fill, so that no cell of the start moves. The fill under a new cell is taken out, and the
# rest of the gap is filled again at the end.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set free {}
foreach y [dict keys $fill_by_row] {
  set runs {}
  set start -1
  set end -1
  foreach piece [lsort -integer -index 0 [dict get $fill_by_row $y]] {
    lassign $piece x1 x2
    if {$x1 == $end} {
      set end $x2
    } else {
      if {$start >= 0} {
        lappend runs [list $start $end]
      }
      set start $x1
      set end $x2
    }
  }
  lappend runs [list $start $end]
  dict set free $y $runs
}
set row_dbu [[[lindex [dict values $rows] 0 0] getSite] getHeight]
set site_step [expr {round($site_width * [$db getDbuPerMicron])}]
set row_ys [lsort -integer [dict keys $free]]

proc place_in_fill {inst tx ty} {
  global free fill_by_row rows row_ys row_dbu site_step
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  foreach y $row_ys {
    set dy [expr {abs($y + $row_dbu / 2 - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach run [dict get $free $y] {
      lassign $run a b
      if {$b - $a < $width} {
        continue
      }
      set x [expr {$tx - $width / 2}]
      set x [expr {max($a, min($b - $width, $x))}]
      set x [expr {$a + (($x - $a) / $site_step) * $site_step}]
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $x $run]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best y x run
  lassign $run a b
  set runs {}
  foreach other [dict get $free $y] {
    if {$other ne $run} {
      lappend runs $other
    }
  }
  if {$x > $a} {
    lappend runs [list $a $x]
  }
  if {$x + $width < $b} {
    lappend runs [list [expr {$x + $width}] $b]
  }
  dict set free $y $runs
  set kept {}
  foreach piece [dict get $fill_by_row $y] {
    lassign $piece x1 x2 fill
    if {$x1 < $x + $width && $x < $x2} {
      odb::dbInst_destroy $fill
    } else {
      lappend kept $piece
    }
  }
  dict set fill_by_row $y $kept
  lassign [dict get $rows $y] row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {$best_cost}]
}

# EQUAL NETS
# An input may take any net of the same value in the buffer tree of its bound net: the one whose driver lies nearest.
proc equal_nets {net} {
  set found [list $net]
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [$master getName]]} {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      set next [$out getNet]
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      set flip [expr {$inverted ^ [string match INV* [$master getName]]}]
      if {!$flip} {
        lappend found $next
      }
      lappend queue [list $next $flip]
    }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location $iterm]
    }
  }
  return {}
}

global_route -start_incremental

# PATCH CELLS
set touched {}
set nets {}
foreach signal [dict keys $directions] {
  if {[dict get $directions $signal] eq "wire"} {
    set net_name eco_net_[string map {[ _ ] {}} $signal]
    set net [odb::dbNet_create $block $net_name]
    dict set nets $signal $net
  }
}
set output_pins {}
foreach {signal direction} $directions {
  if {$direction eq "output"} {
    set iterm [dict get $bindings $signal]
    set net [odb::dbNet_create $block eco_net_[string map {[ _ ] {}} $signal]]
    dict set nets $signal $net
    dict set output_pins $signal $iterm
  }
}
set report [open $report_dir/eco_patch.txt w]
foreach {name entry} $patch_cells {
  lassign $entry master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_$name]
  lassign [dict get $targets $name] tx ty
  set cost [place_in_fill $inst $tx $ty]
  lassign [$inst getLocation] x y
  puts $report [format "cell %s %s at %.3f %.3f, %.2f um from its aim" eco_$name $master_name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}]]
  foreach {pin signal} $connections {
    if {[dict exists $nets $signal]} {
      set net [dict get $nets $signal]
    } else {
      set bound [dict get $bindings $signal]
      set net [$bound getNet]
      if {[dict get $directions $signal] eq "input" && [$bound isOutputSignal]} {
        set best inf
        foreach candidate [equal_nets $net] {
          lassign [driver_location $candidate] dx dy
          set distance [expr {abs($dx - $tx) + abs($dy - $ty)}]
          if {$distance < $best} {
            set best $distance
            set net $candidate
          }
        }
      }
      dict set touched [$net getName] $net
    }
    [$inst findITerm $pin] connect $net
    puts $report "  $pin $signal [$net getName]"
  }
}
foreach {signal iterm} $output_pins {
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  $iterm disconnect
  $iterm connect [dict get $nets $signal]
  puts $report "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName] to [[dict get $nets $signal] getName]"
}

# SPARE CELLS
# A group of common gates and a flop for each 50 um square of standard-cell rows, for later changes in metal only.
# Every input is tied low by a tie cell of its own beside the gate, as the repair wants a tie for each pin, and every
# output is left open. A trial tie marks the group's place and is taken out again.
set spare_kinds {INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 DFFHQNx1}
set tile [expr {round(50.0 * [$db getDbuPerMicron])}]
set core [$block getCoreArea]
set groups 0
for {set gx 0} {[$core xMin] + $gx * $tile < [$core xMax]} {incr gx} {
  for {set gy 0} {[$core yMin] + $gy * $tile < [$core yMax]} {incr gy} {
    set x1 [expr {[$core xMin] + $gx * $tile}]
    set y1 [expr {[$core yMin] + $gy * $tile}]
    set x2 [expr {min($x1 + $tile, [$core xMax])}]
    set y2 [expr {min($y1 + $tile, [$core yMax])}]
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set group spare_${gx}_${gy}
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${group}_tie]
    place_in_fill $tie $cx $cy
    lassign [$tie getLocation] tx ty
    if {$tx < $x1 || $tx >= $x2 || $ty < $y1 || $ty >= $y2} {
      odb::dbInst_destroy $tie
      puts $report "spare group $group: no rows in its square"
      continue
    }
    odb::dbInst_destroy $tie
    foreach kind $spare_kinds {
      set name ${group}_[string tolower [regsub {x\d+$} $kind ""]]
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] $name]
      place_in_fill $inst $cx $cy
      lassign [$inst getLocation] sx sy
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie_[string tolower $pin]]
        place_in_fill $tie $sx $sy
        set low [odb::dbNet_create $block ${name}_[string tolower $pin]_low]
        [$tie findITerm L] connect $low
        $iterm connect $low
      }
    }
    incr groups
    puts $report [format "spare group %s at %.1f %.1f" $group [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]]
  }
}
puts $report "spare groups $groups"

# ROUTING
# The touched nets lose their wires and are routed again with the new ones.
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "net rerouted $name"
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer M7 -verbose 0
close $report

# TIMING AFTER THE PATCH
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out_dir/patched.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/patched.spef
}
report_stage eco_patched

# REPAIR ON EXTRACTED WIRES
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
unset_dont_use $delay_cells
routed_repair $eco_setup_margin $hold_margin $extraction_rules $route_bottom_layer M7
set_dont_use $delay_cells

# The hold cells of this stage, for the hold-buffer count; the start's records come along.
foreach record [glob -nocomplain [file dirname $::env(ECO_START)]/reports/hold_cells_*.txt] {
  file copy -force $record $report_dir/
}
set record [open $report_dir/hold_cells_functional_eco.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $before_repair [$inst getName]] && ([regexp {^hold\d+$} [$inst getName]] || [regexp {^HB\d} $master])} {
    puts $record "[$inst getName] $master"
  }
}
close $record
file copy -force [file dirname $::env(ECO_START)]/chains.txt $out_dir/chains.txt

set violations [route_markers_left]
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHANGES AGAINST THE START
set changes [open $report_dir/eco_changes.txt w]
set added 0
set resized 0
set moved 0
set seen {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    puts $changes "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts $changes "resized $name $master [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || $orient ne [$inst getOrient]} {
    incr moved
    puts $changes [format "moved %s by %.3f um" $name [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]]
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $seen $name]} {
    incr removed
    puts $changes "removed $name"
  }
}
close $changes
set summary [open $report_dir/route.txt w]
puts $summary "router_violations $violations"
close $summary
set summary [open $report_dir/eco.txt w]
puts $summary "router_violations $violations"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "spare_groups $groups"
close $summary

write_db $out_dir/eco.odb
