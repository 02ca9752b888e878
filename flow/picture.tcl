source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $out_dir/$stage.def
set picture [expr {$stage eq "place" ? "layout" : $stage}]

# PICTURES
# On a routed layout only the clock nets are drawn, so that the placement and the trees stay readable.
set routing [expr {$stage eq "place" ? "" : {gui::set_display_controls "Nets/Signal" visible false}}]

# The display controls exist only inside the viewer, so the view is drawn from a script that it runs.
set view [subst -nocommands {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  $routing
  save_image -width 1760 $report_dir/$picture.png
  save_image -width 800 $report_dir/${picture}_small.png
}]
gui::show $view false
