# SCAN PORTS (scan_clk)
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan -max 3000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 3000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs
