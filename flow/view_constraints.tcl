source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Each mode's constraints are flattened in a session of their own, with the flow's corners and the routed wires,
# so that the port budgets take the same reference registers as in the flow.
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_OUT)
read_db $out_dir/final.odb
read_corners
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $views_dir/$design.$mode.sdc

# READ BACK
# The written file is read into a mode of its own and written once more; anything that it fails to carry over,
# such as a name that no longer matches, shows up as a difference.
read_sdc -mode readback $views_dir/$design.$mode.sdc
write_sdc -mode readback -digits 4 $views_dir/$design.$mode.readback.sdc
proc constraint_lines {file} {
  set handle [open $file]
  set lines [lsearch -all -inline -not -glob [split [read $handle] \n] "#*"]
  close $handle
  return $lines
}
set written [constraint_lines $views_dir/$design.$mode.sdc]
set again [constraint_lines $views_dir/$design.$mode.readback.sdc]
if {$written ne $again} {
  error "$mode: the written constraints do not read back the same"
}
file delete $views_dir/$design.$mode.readback.sdc
puts "views: $mode constraints, [llength $written] lines, read back unchanged"
