# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs carry twice the derate of the slow-corner cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# ASYNCHRONOUS RESETS
set resets [get_ports {rst_core_n rst_pon_a_n rst_pon_b_n}]

# The resets are asserted at any time and released through the two-flop reset synchronizers, so they get a wire bound of one core period instead of a clock.
set_max_delay 952 -ignore_clock_latency -from $resets

# No clock launches the resets, so there is no hold edge to meet at the reset synchronizers.
set_false_path -hold -from $resets

# Each raw reset also clears its domain's valid or ready outputs through one gate beside the pin, whatever the neighbour's clock does, so the neighbour's output budget has no edge to count from on these paths.
set_false_path -from [get_ports rst_core_n] -to [get_ports {ing_ready rsp_valid}]

# As above, for the valid outputs of ports 0-3.
set_false_path -from [get_ports rst_pon_a_n] -to [get_ports {pon0_valid pon1_valid pon2_valid pon3_valid}]

# As above, for the valid outputs of ports 4-7.
set_false_path -from [get_ports rst_pon_b_n] -to [get_ports {pon4_valid pon5_valid pon6_valid pon7_valid}]
