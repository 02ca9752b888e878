# INGRESS AND RESPONSE (clk_core)
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {ing_valid ing_data* ing_sop ing_eop ing_mty* ing_cfg ing_port* ing_onu* ing_pid* rsp_ready}]
set core_outputs [get_ports {ing_ready rsp_valid rsp_data* rsp_last}]
set_input_delay {*}$core -max 430 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 380 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PORTS 0-3 (clk_pon_a)
set quad_a [at_mean_arrival clk_pon_a]
set quad_a_inputs [get_ports {pon0_ready pon0_fs pon1_ready pon1_fs pon2_ready pon2_fs pon3_ready pon3_fs}]
set quad_a_outputs [get_ports {pon0_data* pon0_valid pon1_data* pon1_valid pon2_data* pon2_valid pon3_data* pon3_valid}]
set_input_delay {*}$quad_a -max 2900 $quad_a_inputs
set_input_delay {*}$quad_a -min 0 $quad_a_inputs
set_output_delay {*}$quad_a -max 2600 $quad_a_outputs
set_output_delay {*}$quad_a -min 0 $quad_a_outputs

# PORTS 4-7 (clk_pon_b)
set quad_b [at_mean_arrival clk_pon_b]
set quad_b_inputs [get_ports {pon4_ready pon4_fs pon5_ready pon5_fs pon6_ready pon6_fs pon7_ready pon7_fs}]
set quad_b_outputs [get_ports {pon4_data* pon4_valid pon5_data* pon5_valid pon6_data* pon6_valid pon7_data* pon7_valid}]
set_input_delay {*}$quad_b -max 2900 $quad_b_inputs
set_input_delay {*}$quad_b -min 0 $quad_b_inputs
set_output_delay {*}$quad_b -max 2600 $quad_b_outputs
set_output_delay {*}$quad_b -min 0 $quad_b_outputs

# CROSSINGS
# Each bound names the launching clocks, so that the same registers stay fully timed under scan_clk.
set core_clock [get_clocks clk_core]
set pon_clocks [get_clocks {clk_pon_a clk_pon_b}]
set into_pon [get_pins {*u_wptr_sync.meta*/D *u_ack_sync.meta*/D *u_core_in_pon_?.meta*/D}]
set into_core [get_pins {*u_rptr_sync.meta*/D *u_mis_sync.meta*/D *u_req_sync.meta*/D *u_seen_sync.meta*/D *u_pon_?_in_core.meta*/D}]

# Gray write pointers, restart acknowledge and core reset status enter the PON domains through two-flop synchronizers, so only the wire skew between their bits matters.
set_max_delay 952 -ignore_clock_latency -from $core_clock -to $into_pon

# The first synchronizer stage samples asynchronously, so a hold edge against clk_core means nothing.
set_false_path -hold -from $core_clock -to $into_pon

# Gray read pointers, Gray misalignment counts, restart requests and PON reset status enter clk_core through two-flop synchronizers.
set_max_delay 952 -ignore_clock_latency -from $pon_clocks -to $into_core

# The first synchronizer stage samples asynchronously, so a hold edge against the PON clocks means nothing.
set_false_path -hold -from $pon_clocks -to $into_core

# FIFO words are read only after the Gray write pointer that covers them has passed two PON flops, so they need no more than the pointer's bound.
set fifo_words [get_cells *g_word*stored*]
set_max_delay 952 -ignore_clock_latency -from $fifo_words -to $pon_clocks

# A FIFO word is never read in the PON cycle in which it is written, so it has no hold edge against the PON clocks.
set_false_path -hold -from $fifo_words -to $pon_clocks
