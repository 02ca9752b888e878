source [file join $::env(HOLD_ROOT) flow route_settings.tcl]

set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set result [open $::env(HOLD_RESULT).part w]
set started [clock milliseconds]

proc lap {step} {
  global result started
  puts $result [format "time\t%s\t%.1f" $step [expr {([clock milliseconds] - $started) / 1000.0}]]
  flush $result
}

# LAYOUT AND ONE CORNER
# Only this corner's libraries are read, because a generated clock's latency mixes the corners of a session that
# holds several.
read_db $::env(HOLD_DB)
foreach lib [corner_libs $corner] {
  if {![file exists $lib]} {
    error "no $corner library $lib"
  }
  read_liberty $lib
}
lap read

# The parasitics come before the constraints, because the port budgets count from the mean clock arrival that
# the constraints measure on the tree as they are read.
source $platform/setRC.tcl
read_spef $::env(HOLD_SPEF)
lap parasitics

set ::clock_tree_built 1
read_sdc [file join $::env(HOLD_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]

puts $result "layout\t$::env(HOLD_STAMP)"
puts $result "corner\t$corner"
puts $result "mode\t$mode"
puts $result "parasitics\t$::env(HOLD_SPEF)"

# HOLD ENDPOINTS
# The worst path of every endpoint, with the masters at both ends so that the driver can sort it into a class.
proc pin_owner {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set worst [sta::worst_slack -min]
lap update
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set kind check
  if {[$end is_output_delay]} {
    set kind output
  } elseif {[$end is_gated_clock]} {
    set kind gate
  } elseif {[$end is_latch_check]} {
    set kind latch
  } elseif {[$end is_path_delay]} {
    set kind bound
  }
  puts $result [format "end\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f" [get_full_name $stop] [pin_owner $stop] \
    [get_full_name $start] [pin_owner $start] [clock_name [get_property $end startpoint_clock]] \
    [clock_name [get_property $end endpoint_clock]] $kind [get_property $end slack]]
}
puts $result [format "worst\t%.3f" $worst]
lap hold

# SETUP AT MACRO INPUTS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6} {
      puts $result [format "setup\t%s\t%.3f" [get_full_name $pin] $slack]
    }
  }
}
lap setup

# WORST SCAN HOP
# The whole path of the tightest hop shows the hold uncertainty that the mode applies to it.
if {$mode eq "shift"} {
  set hops [get_pins -quiet {*/SI scan_lockup_*/D}]
  if {[llength $hops]} {
    report_checks -path_delay min -to $hops -group_path_count 1 -format full_clock -digits 2 \
      > [file rootname $::env(HOLD_RESULT)]_scan_hop.txt
  }
}

# HOLD CELLS
# Hold repair names its buffers hold<N> and lists them in the stage records; every delay cell counts whatever
# its name. Each is followed forward along its nets to the endpoints that it serves.
set dbu [$block getDbUnitsPerMicron]
set listed {}
foreach record [glob -nocomplain [file join [file dirname $::env(HOLD_DB)] reports hold_cells_*.txt]] {
  set lines [open $record]
  foreach line [split [read $lines] \n] {
    if {[llength $line] && ![string match #* $line]} {
      dict set listed [lindex $line 0] 1
    }
  }
  close $lines
  puts $result "record\t$record"
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} [$master getName]]
}

proc endpoints_of {inst} {
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  set seen {}
  set found {}
  set visits 0
  while {[llength $front] && $visits < 4000} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        dict set found [$bterm getName] 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [is_register $master]} {
          if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return clock
          }
          dict set found "[$load getName]/[[$iterm getMTerm] getName]" 1
          continue
        }
        if {[dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        incr visits
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if {[llength $front]} {
    puts $::result "trace_cut\t[$inst getName]"
  }
  return [dict keys $found]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name] && ![dict exists $listed $name] && ![regexp {^HB\d} [$master getName]]} {
    continue
  }
  puts $result [format "hold_cell\t%s\t%s\t%.6f\t%s" $name [$master getName] $area [join [endpoints_of $inst] " "]]
}
puts $result [format "cell_area\t%.6f" $cell_area]
lap cells

# SDF
if {[info exists ::env(HOLD_SDF)] && $::env(HOLD_SDF) ne ""} {
  write_sdf -digits 4 $::env(HOLD_SDF)
  puts $result "sdf\t$::env(HOLD_SDF)"
  lap sdf
}

puts $result "end_of_result"
close $result
file rename -force $::env(HOLD_RESULT).part $::env(HOLD_RESULT)
