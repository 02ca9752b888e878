source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $out_dir/place.odb
read_corners
read_sdc $::env(FLOW_SDC)
set_parasitic_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers, so their clock pins
# are taken off the tree now and hung on the register tree's leaves once it stands.
set macro_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    dict set macro_roots [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# TEST MUXES BY THEIR PORTS
# Global placement puts each test mux wherever its other inputs pull it, once as far as the other end of the die,
# so every mux is moved next to its clock port and the tree grows from there.
set core [$block getCoreArea]
foreach clock $functional_clocks {
  set port [$block findBTerm $clock]
  set mux [[lindex [[$port getNet] getITerms] 0] getInst]
  set pin [$port getBBox]
  set master [$mux getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
}
detailed_placement

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr half \
  -max_slew $clock_leaf_slew -sink_clustering_size $clock_leaf_size

# BUFFERS AHEAD OF THE TEST MUXES
# The tree builder also buffers each clock port on its way to the mux inputs that it drives. With the muxes beside
# their ports that only adds insertion delay, and on scan_clk it delayed the core mux to match the far PON muxes, so
# those buffers are taken out again.
set port_buffers {}
foreach clock [concat $functional_clocks $scan_clock] {
  set front [list [[$block findBTerm $clock] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend port_buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
puts "cts: [llength $port_buffers] buffers taken out ahead of the test muxes"

# ONE BUFFER AT EACH CLOCK PORT
# Each clock port still gets one buffer of its own, beside its pin and the mux, so that no port drives logic directly.
foreach clock [concat $functional_clocks $scan_clock] {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double([$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double([$block getDbUnitsPerMicron])}]
  insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer -location [list $x $y] \
    -buffer_name ${clock}_port_buf -net_name ${clock}_port
}

# SCAN CLOCK FEED
# scan_clk's pin sits beside clk_core's, but its buffer also drove the wire to the two PON muxes further east, which
# made the core tree later in shift than in func. The PON muxes get a buffer of their own, and the core mux keeps a
# short feed.
proc first_input_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
}
set core_mux [first_input_inst [[$block findBTerm clk_core] getNet]]
if {[regexp {^BUF} [[$core_mux getMaster] getName]]} {
  set core_mux [first_input_inst [[$core_mux findITerm Y] getNet]]
}
set scan_port_buffer [first_input_inst [[$block findBTerm $scan_clock] getNet]]
set far_loads {}
foreach iterm [[[$scan_port_buffer findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $core_mux} {
    lappend far_loads [$inst getName]/[[$iterm getMTerm] getName]
  }
}
lassign [$scan_port_buffer getLocation] x y
set unit [$block getDbUnitsPerMicron]
insert_buffer -load_pins $far_loads -buffer_cell $clock_port_buffer \
  -location [list [expr {$x / double($unit) + 2.0}] [expr {$y / double($unit)}]] \
  -buffer_name ${scan_clock}_pon_buf -net_name ${scan_clock}_pon
puts "cts: $scan_clock feeds [llength $far_loads] PON mux inputs through a buffer of their own"
detailed_placement

# MACROS ON THE REGISTER TREE
# A macro's clock pin loads as much as a whole leaf, so each macro gets a buffer of its own beside the pin. It is
# driven from the tree's net, within reach, that gives the pin the arrival closest to the mean register arrival less
# a small early aim, well inside the allowed early offset.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set domains [tree_domains]
hold_mode func
set root_load [lindex [[$block findNet [lindex [dict values $macro_roots] 0]] getITerms] 0]
set macro_clock [get_name [lindex [get_property [get_pins [[$root_load getInst] getName]/[[$root_load getMTerm] getName]] clocks] 0]]
set arrivals {}
dict for {name domain} $domains {
  if {$domain eq $macro_clock && [regexp {^(SDF|DFF)} [[[$block findInst $name] getMaster] getName]]} {
    lappend arrivals [pin_arrival $name/CLK]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set aim [expr {$mean_arrival - $macro_early_aim}]
puts [format "cts: mean register arrival on %s %.1f ps, macros aimed at %.1f ps" $macro_clock $mean_arrival $aim]

# Only nets that buffers alone join to the macros' own root qualify: a net behind a clock gate would gate the macro.
set feeds {}
set roots [lsort -unique [dict values $macro_roots]]
set front {}
foreach root $roots {
  lappend front [$block findNet $root]
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set box [$inst getBBox]
      dict set feeds [$output getName] [list [$box xMin] [$box yMin] [pin_arrival [$inst getName]/Y]]
      lappend next $output
    }
  }
  set front $next
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach {macro root} $macro_roots {
  set inst [$block findInst $macro]
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clkbuf_$index]
  $buffer setLocation [expr {$x - [$macro_buffer_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clk_$index]
  incr index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set candidates {}
  foreach {name feed} $feeds {
    lassign $feed fx fy arrival
    set distance [expr {(abs($fx - $x) + abs($fy - $y)) / 1000.0}]
    if {$distance <= $macro_leaf_reach} {
      lappend candidates [list $name [expr {abs($arrival + $macro_buffer_delay - $aim) + 0.5 * $distance}]]
    }
  }
  if {![llength $candidates]} {
    error "cts: no leaf feed within $macro_leaf_reach um of $macro"
  }
  set input [$buffer findITerm A]
  set best ""
  set best_cost 1e30
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 7] {
    set name [lindex $candidate 0]
    $input connect [$block findNet $name]
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $macro/$macro_clock_pin] - $aim}]
    $input disconnect
    if {abs($offset) < $best_cost} {
      set best $name
      set best_cost [expr {abs($offset)}]
      set best_offset $offset
    }
  }
  $input connect [$block findNet $best]
  puts [format "cts: %s from %s, %+.1f ps from the aim" $macro $best $best_offset]
}
detailed_placement
release_mode func

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again once it is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree_latency $report_dir/cts_latency.txt
report_stage cts

write_db $out_dir/cts.odb
