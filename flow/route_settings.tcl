# Settings of the stages after placement, kept apart so that a change here leaves the placed layout as it is.
source [file join [file dirname [info script]] settings.tcl]

# The macros have a typical view only, which serves every corner.
proc corner_libs {corner} {
  global platform macro_masters
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  return $libs
}
set fast_libs [corner_libs FF]

# CLOCK TREES
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30.0
set macro_clock_pin clk
set macro_early_aim 3.0               ;# the limit on the early offset is 15 ps, and routing moves macros by about 10
set macro_leaf_reach 100.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set scan_clock scan_clk
# The buffer between each clock port and its test mux: it drives two or three mux inputs beside it.
set clock_port_buffer BUFx6f_ASAP7_75t_L
set macro_buffer_delay 35.0            ;# buffer and wire, first guess before the pin is timed

# HOLD
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5.0
set eco_setup_margin 8.0                ;# for the wires that the ECO routes again
set grt_slew_margin 10                  ;# percent of the slew limit kept at global routing for the extracted wires
set shift_balance_tolerance 20.0           ;# about half the smallest delay cell at the slow corner

# ROUTING
set route_adjustment 0.25
# Each threshold voltage has its own implant, so every row gap takes fill of its neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform/rcx_patterns.rules
