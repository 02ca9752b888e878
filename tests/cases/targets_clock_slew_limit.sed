# A clock-path slew limit far below any tree's slew.
$a\
set_max_transition 5 -clock_path [all_clocks]
