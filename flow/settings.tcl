# PATHS
set design melospiza_dqe
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# KIT
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# Standard cells come first, because the first library sets the time unit (ps).
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}

# FLOORPLAN
# The outline gives about 62% on the routed layout: 25,400 um2 of placed standard cells (LANES = 4, with
# scan flops, taps and placement repair) and 31,250 um2 of macros fill 59% of the core at placement, and
# the clock trees and hold buffers add about three points.
set die_width 492.0
set die_height 196.8
set area_growth 1.34
set target_utilization 0.62
set core_margin 1.08                  ;# four rows, twenty sites
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set signal_layers M1-M7
set clock_layers M4-M7

# MACROS
set payload_pattern {bank\D*(\d+)}    ;# bank index in the payload macro's name
set payload_half_pattern {_(lo|hi)(?:w|gh)?\M}
set desc_pattern {(?:desc|bank)\D*(\d+)}
set qstate_pattern {(?:qstate|port)\D*(\d+)}
set qstate_half_pattern {_(a|b)\M}
set macro_halo 1.5
set macro_y_grid 0.048                ;# M4 pitch, keeps the macro pins on track
set band_gap 0.72                     ;# between the wall and the middle band
set bank_pitch 50.0
set bank_channel 13.0
set wall_x [expr {($die_width - 8 * $bank_pitch) / 2.0}]
set desc_x 4.0
set desc_pitch 40.0
set desc_channel 13.0
set qstate_x 160.0
set qstate_pitch [expr {($die_width - $qstate_x) / 8.0}]
set qstate_offset [expr {$qstate_pitch - 18.5}]   ;# macro's west edge within its column
set qstate_gap 2.16                   ;# between the two halves, so the pins at the seam can be entered

# PINS
set pin_layer_south M5
set pin_layer_west M4
set south_margin 4.0
set centre_gap 2.0
set west_low 4.0
set west_high [expr {$die_height - 4.0}]

# POWER
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 2.0
set supply_pin_layers {M8 M9}
set supply_volts 0.63                 ;# slow corner

# SCAN
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set functional_clocks {clk_core clk_pon_a clk_pon_b}
set scan_enable_leaf BUFx4f_ASAP7_75t_R
set scan_enable_leaf_loads 32
set scan_enable_branch BUFx12f_ASAP7_75t_R
set scan_enable_branch_loads 24

# PLACEMENT
set place_density 0.66
set port_buffer BUFx3_ASAP7_75t_SL     ;# the buffer at each data port
set derate_late 1.05
set derate_early 0.95
set target_period 952.0
set slack_floor -48.0                 ;# within 5% of the period
