source [file join [file dirname [info script]] route_settings.tcl]

# Each corner's model is written in a session that holds that corner's libraries alone, because with several corners
# loaded the fast model takes the slow clock-to-output times, which would hide hold at the top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_OUT)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $out_dir/final.odb
read_spef $views_dir/${design}_$corner.spef.gz

# The model is written without the boundary's driving cell, which would otherwise be counted into every arc.
set work_dir $out_dir/views_work
file mkdir $work_dir
set flat [open $views_dir/$design.$mode.sdc]
set derived [open $work_dir/$design.$mode.$corner.sdc w]
while {[gets $flat line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $derived $line
  }
}
close $flat
close $derived
read_sdc $work_dir/$design.$mode.$corner.sdc

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views_dir/${design}_${mode}_$corner.lib
puts "views: $mode model at $corner"
