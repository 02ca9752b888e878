source [file join [file dirname [info script]] route_settings.tcl]

# Each sign-off mode's constraints are read on the routed layout in a session of their own, and check_setup lists
# what they leave untimed.
set mode $::env(CHECK_MODE)
read_db $out_dir/final.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_dir/constraints_$mode.txt
