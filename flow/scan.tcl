source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/power.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [$master getName]]
}

# SWAP FLOPS FOR SCAN FLOPS
# ASAP7's scan flops have no pin-compatible twin, so each flop is rebuilt under its own name.
set scan_enable [port_net scan_en]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    if {[is_sequential [$inst getMaster]]} {
      dict incr unswapped $master
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, left as they are: $unswapped"

# FIRST PLACEMENT
global_placement -density $place_density

# CLOCK TREE OF EACH FLOP
# Walk forward from each functional clock port through buffers, muxes and clock gates.
set tree {}
foreach clock $functional_clocks {
  set front [list [port_net $clock]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[is_sequential [$inst getMaster]]} {
          if {[[$iterm getMTerm] getName] eq "CLK" && ![dict exists $tree [$inst getName]]} {
            dict set tree [$inst getName] $clock
          }
          continue
        }
        if {[$inst isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a flop of another tree.
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_sequential [$inst getMaster]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst getFirstInput] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc hilbert {size x y} {
  set distance 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr distance [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

set die [$block getDieArea]
set curve_size 1024
set flops {}
set first_stage {}
set missing_tree 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $tree $name]} {
    incr missing_tree
    continue
  }
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $tree $source] && [dict get $tree $source] ne [dict get $tree $name]} {
    dict set first_stage $name 1
  }
  lassign [$inst getLocation] x y
  set cx [expr {min($curve_size - 1, int($curve_size * $x / double([$die dx])))}]
  set cy [expr {min($curve_size - 1, int($curve_size * $y / double([$die dy])))}]
  lappend flops [list [lsearch $functional_clocks [dict get $tree $name]] [hilbert $curve_size $cx $cy] $inst]
}
if {$missing_tree} {
  error "scan: $missing_tree scan flops are on no functional clock tree"
}

# CHAIN ORDER
# Trees follow each other in one sequence, ordered along the curve, and the sequence is cut evenly.
set order {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $flops]] {
  lappend order [lindex $entry 2]
}
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $order $start $end]
  set tail [llength $members]
  while {$tail > 1 && [dict exists $first_stage [[lindex $members [expr {$tail - 1}]] getName]]} {
    incr tail -1
  }
  if {$tail < [llength $members]} {
    set members [concat [lrange $members 0 [expr {$tail - 2}]] [lrange $members $tail end] [lindex $members [expr {$tail - 1}]]]
  }
  # Nor does a first stage stand last before a lockup latch, which is no flop of its clock: it changes places with
  # the nearest flop before it on the same tree that is no first stage.
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set name [[lindex $members $i] getName]
    if {![dict exists $first_stage $name] || [dict get $tree $name] eq [dict get $tree [[lindex $members [expr {$i + 1}]] getName]]} {
      continue
    }
    set j [expr {$i - 1}]
    while {$j >= 0 && ([dict exists $first_stage [[lindex $members $j] getName]] ||
                       [dict get $tree [[lindex $members $j] getName]] ne [dict get $tree $name])} {
      incr j -1
    }
    if {$j < 0} {
      error "scan: chain $chain has no flop to put after the first stage $name"
    }
    set other [lindex $members $j]
    lset members $j [lindex $members $i]
    lset members $i $other
  }
  lappend chains $members
  set start [expr {$end + 1}]
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set test_mode [port_net test_mode]
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster $scan_out_gate]
set lockups 0
set record [open $out_dir/chains.txt w]
puts $record "# chain index, scan_in, scan_out, flops, lockup latches; each SDFH stage inverts (QN = !SI)"
puts $record "# element lines: position, instance, master, clock tree, and first_stage on a synchronizer's first flop"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous ""
  set lines {}
  set position 0
  foreach flop $members {
    set name [$flop getName]
    if {$previous eq ""} {
      set net [port_net scan_in\[$chain\]]
    } else {
      set net [output_net $previous QN]
      if {[dict get $tree [$previous getName]] ne [dict get $tree $name]} {
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
        [$latch findITerm Q] connect $net
        place_near $latch $flop
        lappend lines "$position scan_lockup_$lockups $lockup_cell [dict get $tree [$previous getName]]"
        incr position
        incr lockups
      }
    }
    [$flop findITerm SI] connect $net
    set mark [expr {[dict exists $first_stage $name] ? " first_stage" : ""}]
    lappend lines "$position $name [[$flop getMaster] getName] [dict get $tree $name]$mark"
    incr position
    set previous $flop
  }

  # Scan outputs stand in the netlist tied low; each gets its own net from an AND with test_mode.
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block scan_out_${chain}_gated]
  $port connect $out_net
  if {[$old getBTermCount] == 0 && [$old getITermCount] <= 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect [output_net $previous QN]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  place_near $gate $previous

  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] [expr {$position - [llength $members]}]"
  foreach line $lines {
    puts $record "  $line"
  }
}
close $record
puts "scan: $total flops in $scan_chains chains, $lockups lockup latches, [dict size $first_stage] synchronizer first stages"

# SCAN ENABLE TREE
# Loads are grouped along the curve, so that each buffer drives a compact patch, level by level up to the port.
proc curve_index {x y} {
  set die [[ord::get_db_block] getDieArea]
  set cx [expr {min(1023, int(1024 * $x / double([$die dx])))}]
  set cy [expr {min(1023, int(1024 * $y / double([$die dy])))}]
  return [hilbert 1024 $cx $cy]
}

proc buffer_level {loads master size prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set count 0
  set loads [lsort -integer -index 3 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_${count}_y]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y [curve_index $x $y]]
    incr count
  }
  return $inputs
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm $x $y [curve_index $x $y]]
}
set level 0
set loads [buffer_level $loads $scan_enable_leaf $scan_enable_leaf_loads scan_en_leaf]
while {[llength $loads] > $scan_enable_branch_loads} {
  incr level
  set loads [buffer_level $loads $scan_enable_branch $scan_enable_branch_loads scan_en_branch_$level]
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable
}
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

set report [open $report_dir/scan.txt w]
puts $report "scan_flops $total"
puts $report "chains $scan_chains"
puts $report "lockup_latches $lockups"
puts $report "synchronizer_first_stages [dict size $first_stage]"
puts $report "scan_en_levels [expr {$level + 2}]"
dict for {master count} $unswapped {
  puts $report "unswapped $master $count"
}
close $report

write_db $out_dir/scan.odb
