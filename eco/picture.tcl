source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out_dir/final.def

# The spare groups and the patch's cells are drawn alone over the macros.
set view [subst -nocommands {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  select -type Inst -name "spare_*" -highlight 0
  select -type Inst -name "eco_*" -highlight 1
  save_image -width 1760 $report_dir/eco.png
}]
gui::show $view false
