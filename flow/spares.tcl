# SPARE CELLS
# A group of common gates and a flop for each 50 um square of standard-cell rows, for later changes in metal only.
# Every input is tied low by a tie cell of its own beside the gate, as the repair wants a tie for each pin, and every
# output is left open. The cells are placed here, after global placement, so that detailed placement legalizes them
# with the rest and the main route joins their ties.
set db [ord::get_db]
set spare_kinds {INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI22x1 DFFHQNx1}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tile [expr {round(50.0 * [$db getDbuPerMicron])}]

# Row pieces that a placement blockage covers are no place for a group.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_blocked {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Each group aims at the point of a row, within its square, nearest the square's centre.
proc spare_place {x1 y1 x2 y2} {
  global block
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set best {}
  set best_cost inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y < $y1 || $y >= $y2} {
      continue
    }
    set x [expr {max([$box xMin], $x1, min($cx, [$box xMax] - 1, $x2 - 1))}]
    if {$x >= [$box xMax] || $x >= $x2 || [spare_blocked $x $y]} {
      continue
    }
    set cost [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $x $y]
    }
  }
  return $best
}

set core [$block getCoreArea]
set spare_report [open $report_dir/spares.txt w]
set spare_groups 0
for {set gx 0} {[$core xMin] + $gx * $tile < [$core xMax]} {incr gx} {
  for {set gy 0} {[$core yMin] + $gy * $tile < [$core yMax]} {incr gy} {
    set x1 [expr {[$core xMin] + $gx * $tile}]
    set y1 [expr {[$core yMin] + $gy * $tile}]
    set x2 [expr {min($x1 + $tile, [$core xMax])}]
    set y2 [expr {min($y1 + $tile, [$core yMax])}]
    set group spare_${gx}_${gy}
    set aim [spare_place $x1 $y1 $x2 $y2]
    if {$aim eq ""} {
      puts $spare_report "spare group $group: no rows in its square"
      continue
    }
    lassign $aim ax ay

    foreach kind $spare_kinds {
      set name ${group}_[string tolower [regsub {x\d+$} $kind ""]]
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] $name]
      $inst setLocation $ax $ay
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [string tolower [[$iterm getMTerm] getName]]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
        $tie setLocation $ax $ay
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block ${name}_${pin}_low]
        [$tie findITerm L] connect $low
        $iterm connect $low
        # The flops stay free of dont_touch, which stops the tree builder; their ties go with them.
        if {![string match DFF* $kind]} {
          $tie setDoNotTouch 1
        }
      }
      if {![string match DFF* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    incr spare_groups
    puts $spare_report [format "spare group %s at %.1f %.1f" $group [expr {$ax / 1000.0}] [expr {$ay / 1000.0}]]
  }
}
puts $spare_report "spare groups $spare_groups"
close $spare_report
global_connect
