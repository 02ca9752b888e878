source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/macros.odb
suppress_message PPL 70

# PIN ORDER
set groups {}
set order [open $::env(FLOW_PIN_ORDER)]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge group pin
  dict lappend groups $group $pin
}
close $order

proc place_row {pins layer from to fixed edge} {
  set count [llength $pins]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set position $from
  foreach pin $pins {
    if {$edge eq "south"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# SOUTH EDGE
# Traffic manager on the west half, the framer's eight ports on the east half, clocks between.
set centre [expr {$die_width / 2.0}]
place_row [dict get $groups manager] $pin_layer_south $south_margin [expr {$centre - $centre_gap}] 0 south
place_row [dict get $groups centre] $pin_layer_south [expr {$centre - 0.5}] [expr {$centre + 0.5}] 0 south
place_row [dict get $groups framer] $pin_layer_south [expr {$centre + $centre_gap}] [expr {$die_width - $south_margin}] 0 south

# WEST EDGE
place_row [dict get $groups test] $pin_layer_west $west_low $west_high 0 west

# CHECK
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

write_pin_placement $out_dir/pin_placement.tcl
write_db $out_dir/pins.odb
