# CORNERS
# Slow and fast corners in one session, each with its own libraries; the macros' typical view serves both.
proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# WIRES
proc set_parasitic_layers {} {
  global platform signal_layers clock_layers dont_use_cells
  source $platform/setRC.tcl

  # Unit wire values measured against the sign-off extraction of a routed layout; the platform's give M1 no
  # capacitance and M2 to M7 too little.
  global layer_rc via_rc
  dict for {layer values} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  dict for {via ohms} $via_rc {
    set_layer_rc -via $via -resistance $ohms
  }

  # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# MODES
# The test muxes are built of plain gates, through which the timer passes either clock whatever test_mode holds, so each
# mode also holds the clocks that it does not use.
proc hold_mode {mode} {
  global functional_clocks
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports $functional_clocks]
  } else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]
  }
}

proc release_mode {mode} {
  global functional_clocks
  unset_case_analysis [get_ports test_mode]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $functional_clocks]
  } else {
    unset_case_analysis [get_ports scan_clk]
  }
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# TREE LATENCY
# Arrival at every register and macro clock pin, grouped by the functional clock that reaches it, in func (test_mode
# low) and in shift (test_mode high, scan_clk through the test muxes).
proc tree_arrivals {mode} {
  set block [ord::get_db_block]
  hold_mode $mode
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst getName]/clk
    } elseif {[regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
      set pin [$inst getName]/CLK
    } else {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival < -1e20 || $arrival > 1e20} {
      continue
    }
    switch -regexp -- [$master getName] {
      {^ICG} {set kind gate}
      {^DLL} {set kind latch}
      {^(SDF|DFF)} {set kind register}
      default {set kind macro}
    }
    dict lappend result [$inst getName] $kind $arrival
  }
  release_mode $mode
  return $result
}

proc tree_domains {} {
  if {[info exists ::tree_domain]} {
    return $::tree_domain
  }
  set block [ord::get_db_block]
  hold_mode func
  set ::tree_domain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst getName]/clk
    } elseif {[regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
      set pin [$inst getName]/CLK
    } else {
      continue
    }
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] == 1} {
      dict set ::tree_domain [$inst getName] [get_name [lindex $clocks 0]]
    }
  }
  release_mode func
  return $::tree_domain
}

proc tree_summary {mode} {
  set domains [tree_domains]
  set sums {}
  foreach {name entry} [tree_arrivals $mode] {
    lassign $entry kind arrival
    if {![dict exists $domains $name]} {
      continue
    }
    set key "[dict get $domains $name] $kind"
    if {![dict exists $sums $key]} {
      dict set sums $key [list 0 0.0 1e30 -1e30]
    }
    lassign [dict get $sums $key] count total low high
    dict set sums $key [list [incr count] [expr {$total + $arrival}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  set result {}
  foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] count total low high
    dict set result $key [list $count [expr {$total / $count}] $low $high]
  }
  return $result
}

proc report_tree_latency {file} {
  set report [open $file w]
  puts $report [format "%-6s %-10s %-9s %7s %9s %9s %9s %9s" mode tree kind pins mean_ps min_ps max_ps spread_ps]
  foreach mode {func shift} {
    foreach {key entry} [tree_summary $mode] {
      lassign $key domain kind
      lassign $entry count mean low high
      puts $report [format "%-6s %-10s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $mode $domain $kind $count $mean $low $high [expr {$high - $low}]]
    }
  }
  close $report
}

# SHIFT BALANCE
proc shift_means {} {
  set means {}
  foreach {key entry} [tree_summary shift] {
    lassign $key domain kind
    if {$kind eq "register"} {
      dict set means $domain [lindex $entry 1]
    }
  }
  return $means
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] drives no cell"
}

# estimate: placement, or global_routing once the design is routed globally, where each round is routed again
proc balance_shift_trees {{estimate placement} {prefix shift_balance}} {
  global functional_clocks delay_cells shift_balance_tolerance shift_balance_fine_cell shift_balance_fine_tolerance
  set block [ord::get_db_block]
  set scan_net [[$block findBTerm scan_clk] getNet]
  set step_cell [lindex $delay_cells 0]
  unset_dont_use $step_cell
  set added 0
  set scan_pins {}
  set fine 0
  for {set round 0} {$round < 40} {incr round} {
    set means [shift_means]
    puts "shift balance, round $round: $means"
    # The fine step aims at the longest tree as it stood after the delay cells, and never delays that tree.
    if {!$fine} {
      set longest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set moved 0
    if {$estimate eq "global_routing"} {
      global_route -start_incremental
    }
    foreach clock $functional_clocks {
      set gap [expr {$longest - [dict get $means $clock]}]
      if {$gap < ($fine ? $shift_balance_fine_tolerance : $shift_balance_tolerance)} {
        continue
      }
      if {$fine && [dict exists $scan_pins fine_$clock]} {
        continue
      }

      # The test mux is the first cell past the functional clock port's buffer. Its scan_clk side is the other net
      # that reaches two of its inputs, and takes the next delay cell.
      set port_net [[$block findBTerm $clock] getNet]
      set mux [first_load $port_net]
      while {[regexp {^BUF} [[$mux getMaster] getName]]} {
        set port_net [[$mux findITerm Y] getNet]
        set mux [first_load $port_net]
      }
      if {![dict exists $scan_pins $clock]} {
        set sides {}
        foreach iterm [$mux getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $port_net} {
            dict lappend sides [$net getName] [[$iterm getMTerm] getName]
          }
        }
        set pins {}
        dict for {net names} $sides {
          if {[llength $names] >= 2} {
            set pins $names
          }
        }
        if {![llength $pins]} {
          error "shift balance: no scan_clk side found on the test mux [$mux getName] of $clock"
        }
        dict set scan_pins $clock $pins
      }
      set loads {}
      foreach pin [dict get $scan_pins $clock] {
        lappend loads [$mux getName]/$pin
      }
      lassign [[$mux findITerm [lindex [dict get $scan_pins $clock] 0]] getAvgXY] found x y
      insert_buffer -buffer_cell [expr {$fine ? $shift_balance_fine_cell : $step_cell}] -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${prefix}_${clock}_$round -net_name ${prefix}_${clock}_$round
      if {$fine} {
        dict set scan_pins fine_$clock 1
      }
      incr added
      set moved 1
    }
    if {$estimate eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    if {!$moved && $fine} {
      break
    }
    if {!$moved} {
      set fine 1
    }
    estimate_parasitics -$estimate
  }
  set_dont_use $step_cell
  puts "cts: $added delay cells balance the trees in shift"
  return $added
}

# HOLD REPAIR
# The cells that hold repair adds are listed by name, so that the hold-buffer budget can count them.
proc repair_hold {record args} {
  global delay_cells hold_margin
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$args
  set_dont_use $delay_cells
  set list [open $record w]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $list "[$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  close $list
  puts "hold repair: $added cells"
}

# STAGE SUMMARY
proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr masters $vt
  }
  set summary [open $report_dir/$stage.txt w]
  puts $summary [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "total_negative_setup_slack_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
  puts $summary [format "total_negative_hold_slack_ps %.1f" [sta::total_negative_slack -min]]
  puts $summary "standard_cells $cells"
  puts $summary [format "standard_cell_area_um2 %.1f" $area]
  foreach vt [lsort [dict keys $masters]] {
    puts $summary "cells_$vt [dict get $masters $vt]"
  }
  close $summary
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold.txt
  report_clock_skew -digits 1 > $report_dir/${stage}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
