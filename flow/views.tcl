source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_OUT)
read_db $out_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# NETLISTS
# Taps, fill and decap carry no signal and stay out of the logical netlist. The physical one keeps them, with every
# supply connection, for LVS and power analysis.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/$design.raw.lef

# Signal layers
regexp {^M(\d+)-M(\d+)$} $signal_layers -> lowest highest
set obstruction_layers {}
for {set level $lowest} {$level <= $highest} {incr level} {
  lappend obstruction_layers M$level
}

# Pin shapes by layer, in DBU
set pin_boxes {}
foreach layer [$tech getLayers] {
  dict set pin_boxes [$layer getName] {}
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The supply straps above the signal layers are the supply pins themselves, so those layers need no obstruction.
# A strap that is not part of its net's pin would be left open to the chip's router, so it stops the view.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $obstruction_layers} {
        continue
      }
      set inside 0
      foreach pin [dict get $pin_boxes $layer] {
        lassign $pin name xl yl xh yh
        if {$name eq [$net getName] && [$box xMin] >= $xl && [$box yMin] >= $yl && [$box xMax] <= $xh && [$box yMax] <= $yh} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "[$net getName] has a strap on $layer at [$box xMin] [$box yMin] outside its pins"
      }
    }
  }
}

# The writer blocks each used layer over the whole die, pins included, and a router then can't reach the pins. Each
# signal layer is obstructed instead over the die less a notch that leaves one track pitch around every pin on it.
proc die_less_notches {die notches} {
  set cuts [list [$die xMin] [$die xMax]]
  foreach notch $notches {
    lassign $notch xl yl xh yh
    lappend cuts $xl $xh
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set previous {}
  set widening {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set gaps {}
    foreach notch $notches {
      lassign $notch xl yl xh yh
      if {$xl <= $left && $xh >= $right} {
        lappend gaps [list $yl $yh]
      }
    }
    set spans {}
    set bottom [$die yMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap yl yh
      if {$yl > $bottom} {
        lappend spans [list $bottom $yl]
      }
      set bottom [expr {max($bottom, $yh)}]
    }
    if {$bottom < [$die yMax]} {
      lappend spans [list $bottom [$die yMax]]
    }

    # A slab with the same spans as the one before it widens that one's rectangles.
    if {$spans eq $previous} {
      foreach index [dict keys $widening] {
        lset rects $index 2 $right
      }
      continue
    }
    set widening {}
    foreach span $spans {
      lassign $span yl yh
      dict set widening [llength $rects] 1
      lappend rects [list $left $yl $right $yh]
    }
    set previous $spans
  }
  return $rects
}

set obstruction "  OBS\n"
foreach layer $obstruction_layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set notches {}
  foreach pin [dict get $pin_boxes $layer] {
    lassign $pin name xl yl xh yh
    lappend notches [list [expr {max($xl - $pitch, [$die xMin])}] [expr {max($yl - $pitch, [$die yMin])}] \
      [expr {min($xh + $pitch, [$die xMax])}] [expr {min($yh + $pitch, [$die yMax])}]]
  }
  append obstruction "    LAYER $layer ;\n"
  foreach rect [die_less_notches $die $notches] {
    append obstruction "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
  }
}
append obstruction "  END\n"

set raw [open $views_dir/$design.raw.lef]
set lines [split [read $raw] \n]
close $raw
set text ""
set skipping 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set skipping 1
    continue
  }
  if {$skipping} {
    if {$line eq "  END"} {
      set skipping 0
    }
    continue
  }
  if {$line eq "END $design"} {
    append text $obstruction
  }
  append text $line\n
}
set lef [open $views_dir/$design.lef w]
puts -nonewline $lef [string trimright $text \n]\n
close $lef
file delete $views_dir/$design.raw.lef
puts "views: abstract with [llength $obstruction_layers] obstructed layers"
