set_cmd_units -time ps -capacitance fF
set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 190 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode: the test clock muxes pass scan_clk to every register, and scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the functional clocks are shut out at the test clock muxes, and holding them still asks no timing of ports that clock nothing here.
set_case_analysis 0 [get_ports {clk_core clk_pon_a clk_pon_b}]

source $constraints_dir/common.tcl
source $constraints_dir/test.tcl

# FUNCTIONAL PORTS (scan_clk)
# Capture is timed in shift too, and the neighbours run on scan_clk then, so the functional ports carry the test budget.
set functional_inputs [get_ports {ing_valid ing_data* ing_sop ing_eop ing_mty* ing_cfg ing_port* ing_onu* ing_pid* rsp_ready pon*_ready pon*_fs}]
set functional_outputs [get_ports {ing_ready rsp_valid rsp_data* rsp_last pon*_data* pon*_valid}]
set_input_delay {*}$scan -max 3000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 3000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
