source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source $::env(FLOW_HOOKS)

read_db $out_dir/repair.odb
read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_parasitic_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment M1-M7 $route_adjustment
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $route_adjustment_upper_horizontal
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt

# CLOCK TREE ON ROUTED ESTIMATES
# The placement estimates miss the detours that the routed clock nets take, by up to 16 ps a level, so the tree is
# evened out again on the global routes. With the extraction rules read, these estimates came within 4 ps (one
# standard deviation) of the extracted clock arrivals, against 12 ps without them.
estimate_from_rules $extraction_rules
estimate_parasitics -global_routing
report_tree_latency $report_dir/grt_latency_tree.txt

# LONG CLOCK BRANCHES
# The tree builder balances on placement estimates, and its branches zigzag: clknet_4_2_0 ran 290 um from the middle
# of the die west and back east to two buffers 107 and 120 um away, and on its routes took 35 and 69 ps of wire where
# its siblings took 25. Everything below it, a third of the core registers, came 30 to 60 ps late, more than the
# evening rounds or the macro feeds could take back, and a repeater on the same net gained under 2 ps. A buffer at
# the end of such a branch is fed instead from the net one level up, through a new buffer halfway, which keeps the
# level count and cuts out the zigzag. Each change is a routed trial, kept only if it narrows the spread of the core
# registers. Macro buffers are left out, because the macro step below hangs them elsewhere.
proc core_register_range {{kind register}} {
  set low 1e30
  set high -1e30
  foreach {key entry} [tree_summary func] {
    if {$key eq "clk_core $kind"} {
      lassign $entry count mean low high
    }
  }
  return [list $low $high]
}

# The evening rounds judge by the skew of every clock and pin kind together, and after the shortcuts one round made
# the core registers 9 ps later at both ends. A round of evening is kept only if the core registers end up in a
# narrower range and their latest no later.
proc even_core_tree {} {
  global clock_max_skew report_dir
  set before [core_register_range]
  begin_trial
  global_route -start_incremental
  even_clock_trees $clock_max_skew
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
  estimate_parasitics -global_routing
  set after [core_register_range]
  set kept [expr {[lindex $after 1] - [lindex $after 0] < [lindex $before 1] - [lindex $before 0] &&
    [lindex $after 1] <= [lindex $before 1]}]
  puts [format "grt: evening, registers %.1f to %.1f ps against %.1f to %.1f, %s" {*}$after {*}$before \
    [expr {$kept ? "kept" : "undone"}]]
  if {$kept} {
    end_trial -keep
  } else {
    end_trial -undo
    estimate_parasitics -global_routing
  }
}

set block [ord::get_db_block]
set branch_wire_limit 30.0
hold_mode func
set long_branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [$driver getInst]
  set upper [[$parent findITerm A] getNet]
  set grandparent [$upper getFirstOutput]
  if {$grandparent eq "NULL" || ![regexp {^BUF} [[[$grandparent getInst] getMaster] getName]]} {
    continue
  }
  set start [pin_arrival [$parent getName]/Y]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set drives_macro 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set end [pin_arrival $pin]
    if {$drives_macro || abs($start) > 1e20 || abs($end) > 1e20} {
      continue
    }
    if {$end - $start > $branch_wire_limit} {
      lassign [$grandparent getAvgXY] found gx gy
      lassign [$iterm getAvgXY] found lx ly
      lappend long_branches [list $pin [$upper getName] [expr {$end - $start}] \
        [expr {($gx + $lx) / 2000.0}] [expr {($gy + $ly) / 2000.0}]]
    }
  }
}
release_mode func

set index 0
set range [core_register_range]
foreach branch [lsort -real -decreasing -index 2 $long_branches] {
  lassign $branch pin upper wire x y
  begin_trial
  global_route -start_incremental
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  $iterm disconnect
  $iterm connect [$block findNet $upper]
  insert_buffer -load_pins [list $pin] -buffer_cell $clock_root_buffer -location [list $x $y] \
    -buffer_name clock_shortcut_$index -net_name clock_shortcut_$index
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
  estimate_parasitics -global_routing
  set trial [core_register_range]
  set kept [expr {[lindex $trial 1] - [lindex $trial 0] < [lindex $range 1] - [lindex $range 0]}]
  puts [format "grt: %s (%.1f ps of wire) fed from %s, registers %.1f to %.1f ps against %.1f to %.1f, %s" $pin $wire \
    $upper {*}$trial {*}$range [expr {$kept ? "kept" : "undone"}]]
  if {$kept} {
    end_trial -keep
    set range $trial
    incr index
  } else {
    end_trial -undo
  }
}
estimate_parasitics -global_routing
report_tree_latency $report_dir/grt_latency_shortcuts.txt

even_core_tree
report_tree_latency $report_dir/grt_latency_even.txt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
estimate_parasitics -global_routing
repair_hold $report_dir/hold_cells_grt.txt

# Only the nets that repair touched are routed again, so the repaired timing still holds.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# The rerouted nets can detour round crowded places, so setup is repaired once more on their routes.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt

# Setup repair sizes some drivers down and hangs long nets on small buffers, which breaks the libraries' slew limit
# again; those nets are buffered once more, with a margin for the extracted wires, and only they are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $grt_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
check_placement

# MACRO FEEDS ON ROUTED ESTIMATES
# The incremental routes of the repairs above reroute clock nets round crowded places too, which made the latest
# registers up to 50 ps later, so the tree is evened out once more here. Every macro buffer is then hung again on
# the tree net that brings its clock pin closest to the aim. A guess from the arrival at a net's nearest load missed
# by 10 to 30 ps, so the best few nets of each buffer are tried in turn, all buffers at once, each trial routed and
# timed. The extra wire also delays the other loads of the new net, and several macros on one net made its registers
# up to 70 ps later, so a trial counts that delay twice against its own offset, and no net takes more than one new
# buffer.
estimate_parasitics -global_routing
report_tree_latency $report_dir/grt_latency_repair.txt
even_core_tree
report_tree_latency $report_dir/grt_latency_even_again.txt

set block [ord::get_db_block]
set feed_trials 6
set feed_wire_delay 0.12              ;# ps/um, for the order of the trials only
set feed_reach 60.0

# Mean arrival at the registers or macro that each buffer drives
proc sink_arrivals {buffers} {
  set block [ord::get_db_block]
  hold_mode func
  set means {}
  foreach buffer $buffers {
    set total 0.0
    set count 0
    foreach iterm [[[[$block findInst $buffer] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set total [expr {$total + [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]}]
        incr count
      }
    }
    dict set means $buffer [expr {$total / $count}]
  }
  release_mode func
  return $means
}

proc connect_feed {buffer net} {
  set block [ord::get_db_block]
  set input [[$block findInst $buffer] findITerm A]
  $input disconnect
  $input connect [$block findNet $net]
}

# Nets that buffers alone join to the root of clk_core, with the place and arrival of each of their loads, and
# whether they drive registers or macros
proc clock_feeds {} {
  set block [ord::get_db_block]
  set mux [first_load [[$block findBTerm clk_core] getNet]]
  while {[regexp {^BUF} [[$mux getMaster] getName]]} {
    set mux [first_load [[$mux findITerm Y] getNet]]
  }
  hold_mode func
  set feeds {}
  set front [list [[$mux findITerm Y] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set loads {}
      set kind buffers
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set kind macros
          continue
        }
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$kind eq "buffers"} {
          set kind registers
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [pin_arrival $pin] $pin]
      }
      dict set feeds [$net getName] [list $kind $loads]
    }
    set front $next
  }
  release_mode func
  return $feeds
}

# aims: buffer and aim for its sinks; kinds: the kinds of feed net that the buffers may take
proc rehang_feeds {aims kinds} {
  global feed_trials feed_wire_delay feed_reach report_dir
  set block [ord::get_db_block]
  set feeds [clock_feeds]
  set arrivals [sink_arrivals [dict keys $aims]]

  # The nets to try for each buffer, ordered by the guess
  set trials {}
  set tried {}
  hold_mode func
  dict for {buffer aim} $aims {
    set input [[$block findInst $buffer] findITerm A]
    set stage [expr {[dict get $arrivals $buffer] - [pin_arrival $buffer/A]}]
    set current [[$input getNet] getName]
    set offset [expr {[dict get $arrivals $buffer] - $aim}]
    dict set tried $buffer [list [list $current $offset 0.0 [expr {abs($offset)}]]]
    lassign [$input getAvgXY] found x y
    set guesses {}
    dict for {name feed} $feeds {
      lassign $feed kind loads
      if {$name eq $current || $kind ni $kinds} {
        continue
      }
      set best 1e30
      foreach load $loads {
        lassign $load lx ly arrival
        set distance [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]
        if {$distance <= $feed_reach} {
          set best [expr {min($best, abs($arrival + $feed_wire_delay * $distance + $stage - $aim))}]
        }
      }
      if {$best < abs($offset)} {
        lappend guesses [list $name $best]
      }
    }
    dict set trials $buffer [lmap guess [lrange [lsort -real -index 1 $guesses] 0 [expr {$feed_trials - 1}]] {lindex $guess 0}]
  }
  release_mode func

  # One routed trial per rank
  for {set rank 0} {$rank < $feed_trials} {incr rank} {
    set moved {}
    global_route -start_incremental
    dict for {buffer nets} $trials {
      set net [lindex $nets $rank]
      if {$net ne ""} {
        connect_feed $buffer $net
        dict set moved $buffer $net
      }
    }
    if {![dict size $moved]} {
      global_route -end_incremental
      break
    }
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
    estimate_parasitics -global_routing
    set arrivals [sink_arrivals [dict keys $moved]]
    hold_mode func
    dict for {buffer net} $moved {
      set delay 0.0
      set loads [lindex [dict get $feeds $net] 1]
      foreach load $loads {
        set delay [expr {$delay + [pin_arrival [lindex $load 3]] - [lindex $load 2]}]
      }
      set delay [expr {$delay / max(1, [llength $loads])}]
      set offset [expr {[dict get $arrivals $buffer] - [dict get $aims $buffer]}]
      dict lappend tried $buffer [list $net $offset $delay [expr {abs($offset) + 2.0 * max(0.0, $delay)}]]
    }
    release_mode func
  }

  # Best trial of each buffer, one new buffer a net
  set taken {}
  global_route -start_incremental
  dict for {buffer results} $tried {
    set current [lindex [lindex $results 0] 0]
    foreach result [lsort -real -index 3 $results] {
      lassign $result net offset delay score
      if {$net eq $current || ![dict exists $taken $net]} {
        break
      }
    }
    if {$net ne $current} {
      dict set taken $net 1
    }
    connect_feed $buffer $net
    puts [format "grt: %s on %s, %+.1f ps off before, %+.1f ps in its trial, other loads %+.1f ps" $buffer $net \
      [lindex [lindex $results 0] 1] $offset $delay]
  }
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
  estimate_parasitics -global_routing
}

proc core_register_mean {} {
  set block [ord::get_db_block]
  hold_mode func
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"} {
        lappend arrivals [pin_arrival [$inst getName]/CLK]
      }
    }
  }
  release_mode func
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The trials' incremental routes also move other clock nets, and on this round's RTL the step made the latest core
# register 32 ps later. It is taken back where it makes the latest register more than 2 ps later while the earliest
# macro already stood within 10 ps of the mean register arrival.
set registers_before [core_register_range]
set macros_before [core_register_range macro]
set mean_before [core_register_mean]
begin_trial

# Macros, each aimed a little after the mean register arrival
set aim [expr {[core_register_mean] - $macro_early_aim}]
set aims {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set aims [[[[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput] getInst] getName] $aim
  }
}
puts [format "grt: macros aimed at %.1f ps" $aim]
rehang_feeds $aims {buffers registers}

# A few macros at the far end of the payload wall find no earlier net within reach, and take one from further away.
set far_reach 120.0
set far {}
dict for {buffer arrival} [sink_arrivals [dict keys $aims]] {
  if {$arrival - $aim > 10.0} {
    dict set far $buffer $aim
  }
}
set feed_reach $far_reach
rehang_feeds $far {buffers registers}

# The macro buffers that still miss take the threshold voltage, of the same footprint, that brings them closest.
set offsets {}
dict for {buffer arrival} [sink_arrivals [dict keys $aims]] {
  regsub {(R|L|SL)$} [[[$block findInst $buffer] getMaster] getName] "" base
  dict set offsets $buffer [list $base [expr {$arrival - $aim}]]
}
set best {}
foreach vt {R L SL} {
  dict for {buffer entry} $offsets {
    lassign $entry base offset
    [$block findInst $buffer] swapMaster [[ord::get_db] findMaster ${base}$vt]
  }
  estimate_parasitics -global_routing
  dict for {buffer arrival} [sink_arrivals [dict keys $aims]] {
    set offset [expr {abs($arrival - $aim)}]
    if {![dict exists $best $buffer] || $offset < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list $vt $offset]
    }
  }
}
dict for {buffer entry} $best {
  lassign $entry vt offset
  [$block findInst $buffer] swapMaster [[ord::get_db] findMaster [lindex [dict get $offsets $buffer] 0]$vt]
  puts [format "grt: %s in %s, %.1f ps off" $buffer $vt $offset]
}
estimate_parasitics -global_routing
set registers_after [core_register_range]
if {[lindex $registers_after 1] > [lindex $registers_before 1] + 2.0 &&
    $mean_before - [lindex $macros_before 0] < 10.0} {
  end_trial -undo
  estimate_parasitics -global_routing
  puts [format "grt: macro step undone, latest register %.1f ps against %.1f" [lindex $registers_after 1] \
    [lindex $registers_before 1]]
} else {
  end_trial -keep
}
report_tree_latency $report_dir/grt_latency_macros.txt

# SHIFT BALANCE ON ROUTED ESTIMATES
# The core tree has changed since the repair stage balanced the trees in shift, and on the routed estimates the PON
# trees stand 20 to 30 ps short of it, which makes them the earliest trees in shift at FF. The balance runs once more.
# A delay cell, 36 ps here (flow31-3), goes only into a gap of 40 ps or more, and the fine step, a BUFx2 of 18 to 31
# ps (flow31-4, flow28-3), into a gap of 10 ps or more, so that neither takes a tree far past the core tree: a fine
# step into a gap of 5 ps had taken clk_pon_a 26 ps past it (flow28-3).
# Where every tree stands within a delay cell of the others, the rounds can chase each other: on this round's RTL
# they added one cell to each tree in turn and made all of them 40 ps later. The balance is taken back where the
# latest tree ends more than 2 ps later than it began.
set shift_balance_tolerance 40.0
set shift_balance_fine_tolerance 10.0
set latest_before [tcl::mathfunc::max {*}[dict values [shift_means]]]
begin_trial
balance_shift_trees global_routing shift_balance_grt
set latest_after [tcl::mathfunc::max {*}[dict values [shift_means]]]
if {$latest_after > $latest_before + 2.0} {
  end_trial -undo
  estimate_parasitics -global_routing
  puts [format "grt: shift balance undone, latest tree %.1f ps against %.1f" $latest_after $latest_before]
} else {
  end_trial -keep
}
report_tree_latency $report_dir/grt_latency_shift.txt

# ANTENNAS
repair_antennas
check_placement

# FILL
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
report_stage grt
write_db $out_dir/grt.odb
