set_thread_count $::env(THREADS)

# slow corner, LVT first so that it gives the units and the flops; SLVT where slack needs it
foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
    }
}

# macros last: their Liberty is in ns and pF
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, and the scan swap needs DFFHQN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage > $::env(OUT_DIR)/synth_cells.rpt
report_estimate > $::env(OUT_DIR)/synth_estimate.rpt
write_netlist $::env(OUT_DIR)/1_synth.v
