source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# FIND THE MACROS
set payload {}
set desc {}
set qstate {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram_256x128 {
      if {![regexp $payload_pattern $name -> bank] || ![regexp $payload_half_pattern $name -> half]} {
        error "payload macro $name: no bank or half in its name"
      }
      dict set payload $bank $half $name
    }
    fakeram7_256x34 {
      if {![regexp $desc_pattern $name -> bank]} {
        error "descriptor macro $name: no bank in its name"
      }
      dict set desc $bank $name
    }
    fakeram7_128x64 {
      if {![regexp $qstate_pattern $name -> port] || ![regexp $qstate_half_pattern $name -> half]} {
        error "queue-state macro $name: no port or half in its name"
      }
      dict set qstate $port $half $name
    }
  }
}
foreach {kind found wanted} [list payload [dict size $payload] 8 descriptor [dict size $desc] 8 queue-state [dict size $qstate] 8] {
  if {$found != $wanted} {
    error "found $found $kind groups, expected $wanted"
  }
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# NORTH BAND: PAYLOAD WALL
# The low macro of each bank is mirrored so that both macros face the bank's channel.
set payload_width 16.72
set payload_height 84.0
set payload_y [snap_down [expr {$core_top - $payload_height}] $macro_y_grid]
set tile_margin [expr {($bank_pitch - 2 * $payload_width - $bank_channel) / 2.0}]
for {set bank 0} {$bank < 8} {incr bank} {
  set tile_x [expr {$wall_x + $bank * $bank_pitch}]
  set lo_x [snap [expr {$tile_x + $tile_margin}] $core_x $site_width]
  set hi_x [snap [expr {$tile_x + $tile_margin + $payload_width + $bank_channel}] $core_x $site_width]
  place_macro -macro_name [dict get $payload $bank lo] -location [list $lo_x $payload_y] -orientation MY
  place_macro -macro_name [dict get $payload $bank hi] -location [list $hi_x $payload_y] -orientation R0
}

# MIDDLE BAND WEST: DESCRIPTORS IN FACING PAIRS
set middle_top [expr {$payload_y - $band_gap}]
set desc_width 8.93
set desc_y [snap_down [expr {$middle_top - 42.0}] $macro_y_grid]
for {set bank 0} {$bank < 8} {incr bank} {
  set pair_x [expr {$desc_x + ($bank / 2) * $desc_pitch}]
  if {$bank % 2 == 0} {
    place_macro -macro_name [dict get $desc $bank] -location [list [snap $pair_x $core_x $site_width] $desc_y] -orientation MY
  } else {
    set x [snap [expr {$pair_x + $desc_width + $desc_channel}] $core_x $site_width]
    place_macro -macro_name [dict get $desc $bank] -location [list $x $desc_y] -orientation R0
  }
}

# MIDDLE BAND EAST: QUEUE-STATE COLUMNS
set qstate_height 21.6
set a_y [snap_down [expr {$middle_top - $qstate_height}] $macro_y_grid]
set b_y [snap_down [expr {$a_y - $qstate_height - $qstate_gap}] $macro_y_grid]
for {set port 0} {$port < 8} {incr port} {
  set x [snap [expr {$qstate_x + $port * $qstate_pitch + $qstate_offset}] $core_x $site_width]
  place_macro -macro_name [dict get $qstate $port a] -location [list $x $a_y] -orientation R0
  place_macro -macro_name [dict get $qstate $port b] -location [list $x $b_y] -orientation R0
}

# HALOS
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
  }
}

# BLOCKAGES
# The backs of neighbouring bank tiles leave strips too narrow for a tapped row.
for {set bank 0} {$bank < 7} {incr bank} {
  set x0 [expr {$wall_x + $bank * $bank_pitch + $bank_pitch - $tile_margin}]
  set x1 [expr {$x0 + 2 * $tile_margin}]
  create_blockage -region [list [expr {$x0 - $macro_halo}] $payload_y [expr {$x1 + $macro_halo}] $core_top]
}

# REPORT
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lines [format "%-44s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
}
set report [open $report_dir/macros.txt w]
puts $report [join [lsort $lines] \n]
close $report

write_db $out_dir/macros.odb
