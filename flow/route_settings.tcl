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

# WIRES
# Resistance in kohm/um, capacitance in fF/um (runs/rc_correlation.rst, route-7 against whole-4)
set layer_rc {
  M1 {3.1315e-02 1.4826e-01}
  M2 {2.9683e-02 2.1917e-01}
  M3 {3.1273e-02 1.6730e-01}
  M4 {1.8030e-02 2.0800e-01}
  M5 {1.8994e-02 1.9165e-01}
  M6 {1.1876e-02 1.8907e-01}
  M7 {1.2503e-02 1.7585e-01}
}
set via_rc {V1 1.7540e-02 V2 1.7830e-02 V3 1.7713e-02 V4 1.2217e-02 V5 1.2228e-02 V6 8.5992e-03}

# CLOCK TREES
# SLVT buffers, and leaves that may drive 64 registers at a 45 ps edge at SS: with the tree builder's own aim of
# 37.5 ps the core tree took 13 levels and reached the registers 460 ps after its root, and at 70 ps the routed leaves
# broke sign-off's 60 ps at the clock pins. With leaves of 48 registers the early read's placement got a tree of 15
# levels, 416 ps at the tree stage, and missed the insertion target after routing (flow32-7); leaves of 64 gave 13
# levels and 399 ps on the same placement. BUFx4 and BUFx6f are left out, because the routed clock wires load them far
# more than the tree builder's estimate.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_slew 45.0
set clock_leaf_size 64
set clock_pin_slew 55.0                 ;# at SS in the ECO; sign-off allows 60 ps at TT on ASAP7 clock pins
set clock_wire_layer M5
set clock_max_skew 30.0
set macro_clock_pin clk
set macro_early_aim -2.0              ;# aim late: the routed layouts put the macros 10 to 14 ps earlier than aimed, against a 15 ps limit
set macro_leaf_reach 100.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set scan_clock scan_clk
# The buffer between each clock port and its test mux: it drives two or three mux inputs beside it.
set clock_port_buffer BUFx6f_ASAP7_75t_L
set macro_buffer_delay 35.0            ;# buffer and wire, first guess before the pin is timed

# HOLD
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 10.0                  ;# whole-4 read the tightest macro input 5.4 ps under the flow's final figure
set eco_setup_margin 8.0                ;# for the wires that the ECO routes again
set grt_slew_margin 15                  ;# percent of the slew limit kept at global routing: the 90th percentile of the extracted capacitance over the estimate on long nets
set shift_balance_tolerance 20.0           ;# about half the smallest delay cell at the slow corner
# A tree still more than a few picoseconds short after the delay cells takes one small buffer, because the delay cells
# slow down less than the clock buffers from the slow to the fast corner, and a short tree reads earliest at FF.
set shift_balance_fine_cell BUFx2_ASAP7_75t_R
set shift_balance_fine_tolerance 4.0

# ROUTING
# Signals are routed from M2 up, and M1 is left to the cells' pins. Where the router also ran signals on M1, it joined
# two M1-M2 vias on one pin by an M1 patch across the cell's own V0 (V0.M1.AUX.3), and its M1 wires were slow.
set route_bottom_layer M2
set signal_layers $route_bottom_layer-M7
# Global routing leaves a fifth of each layer's tracks to the detailed router, and a tenth of the upper horizontal
# layers' tracks. With a quarter, the placement of the idle frame writer's RTL overflowed the channel between queue
# state 3's and 4's macros (flow31-1), and with a fifth on M4 and M6 the early read's RTL overflowed that channel's
# horizontal tracks (flow32-4, flow32-5).
set route_adjustment 0.20
set route_adjustment_upper_horizontal 0.10
# Each threshold voltage has its own implant, so every row gap takes fill of its neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set extraction_rules $platform/rcx_patterns.rules
