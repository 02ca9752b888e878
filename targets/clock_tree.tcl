# The settings of the stages after placement include those of placement and add the clock wire layer.
set stage_settings [file join $::env(TARGETS_ROOT) flow route_settings.tcl]
if {![file exists $stage_settings]} {
  set stage_settings [file join $::env(TARGETS_ROOT) flow settings.tcl]
}
source $stage_settings

set corner $::env(TARGETS_CORNER)
set mode $::env(TARGETS_MODE)
set result [open $::env(TARGETS_RESULT) w]

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)

# LIBRARIES OF THE CORNER
# The macro views are typical only, so every corner reads the same macro files.
foreach lib $slow_libs {
  if {[string match *fakeram* [file tail $lib]]} {
    set path $lib
  } else {
    set path [string map [list _SS_ _${corner}_] $lib]
  }
  if {![file exists $path]} {
    error "no $corner library $path"
  }
  read_liberty $path
}

# TREE PRESENCE
# A temporary clock on the clock ports finds the clock nets before the constraints are read, because the
# constraints measure port budgets from the tree only once one exists. A net with more loads than any
# leaf of a tree would drive means the sinks still hang on the root.
set largest_clock_net 0
create_clock -name tree_probe -period 1000 [get_ports {clk_core clk_pon_a clk_pon_b scan_clk}]
foreach net [sta::find_all_clk_nets] {
  set largest_clock_net [expr {max($largest_clock_net, [llength [$net getITerms]])}]
}
delete_clock [get_clocks tree_probe]
set tree [expr {$largest_clock_net <= 256}]
set ::clock_tree_built $tree

# CONSTRAINTS
read_sdc [file join $::env(TARGETS_ROOT) constraints $mode.sdc]
set_cmd_units -time ps -capacitance fF

# The tree figures are nominal, so the on-chip-variation derates of the constraints are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
# The flow estimates clock wires on its clock layer, so the estimate here does too.
source $platform/setRC.tcl
set clock_wire default
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
  set clock_wire $clock_wire_layer
}
if {$::env(TARGETS_SPEF) ne ""} {
  read_spef $::env(TARGETS_SPEF)
  set parasitics [file tail $::env(TARGETS_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement, clock wires $clock_wire"
}

puts $result "layout\t$::env(TARGETS_STAMP)"
puts $result "corner\t$corner"
puts $result "mode\t$mode"
puts $result "parasitics\t$parasitics"
puts $result "tree\t$tree\t$largest_clock_net"
foreach clock [all_clocks] {
  puts $result "clock\t[get_name $clock]"
}

# SINKS
# Register clock pins, less those of clock gates (their output carries a clock), and every clock pin of a macro.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [get_full_name [get_cells [$inst getName]]] $inst
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macros [get_full_name [$pin instance]]]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin register
  }
}
dict for {name inst} $macros {
  set found 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin macro
      set found 1
    }
  }
  if {!$found} {
    puts $result "unclocked_macro\t$name"
  }
}

# SINK LATENCIES
sta::worst_slack -max

# The latency of a sink is that of the rising source edge, at whichever transition it reaches the pin with,
# midway between the early and the late arrival.
set tree_pins {}
foreach {pin kind} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set clock ""
  set arrivals {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
      if {$path eq "NULL"} {
        continue
      }
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name edge] && $edge eq "^"} {
        set clock $name
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
    }
    if {[llength $arrivals]} {
      break
    }
  }
  if {$clock eq ""} {
    puts $result "unclocked_$kind\t[get_full_name $pin]"
    continue
  }
  set latency [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  puts $result [format "sink\t%s\t%s\t%s\t%.2f" $clock $kind [get_full_name $pin] $latency]
  dict set tree_pins $pin $clock
}

# TREE PINS
# Every pin that carries a clock from the clock port down to the sinks: buffers, gates, muxes and sink pins.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set front {}
  foreach port [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    lappend front [get_nets [$net getName]]
  }
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[dict exists $seen $pin] || ![sta::is_clock $pin]} {
          continue
        }
        dict set seen $pin 1
        puts $result [format "slew\t%s\t%s\t%.2f" $name [get_full_name $pin] [get_property $pin slew_max]]
        if {[get_property $pin direction] ne "input" || [dict exists $tree_pins $pin]} {
          continue
        }
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          if {![dict exists $seen $out] && [sta::is_clock $out]} {
            dict set seen $out 1
            puts $result [format "slew\t%s\t%s\t%.2f" $name [get_full_name $out] [get_property $out slew_max]]
            lappend next [get_nets -of_objects $out]
          }
        }
      }
    }
    set front $next
  }
}

puts $result "end"
close $result
