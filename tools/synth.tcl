lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top melospiza_dqe
set vt_flavours {RVT LVT}
if {[info exists env(SYNTH_VT)]} {
    set vt_flavours $env(SYNTH_VT)
}
file mkdir $out_dir

# LIBRARIES
# The first file sets the time unit (ps), so the fakeram views, which are in ns, come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# BARRED CELLS
# The layout swaps each DFFHQN for its SDFH twin, which has QN only; DFFHQx4 and the falling-edge flops have no twin there.
set_dont_use {DFFHQx4_* DFFLQ* SDF*}
# Delay cells count as hold buffers.
set_dont_use {HB*}
# The platform bars the weak x1p and xp cells for pin access in routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# SETTINGS
set_thread_count 8
read_rtl -top $top $rtl_files

# Registers stay one for one with the RTL, so the sign-off register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the RTL and must survive with their enables.
set_dont_touch [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# SYNTHESIS
# High effort gives about 1% less area than the default at this size, which the utilization target needs.
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt
