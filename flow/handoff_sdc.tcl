foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
    }
}
foreach lib $::env(MACRO_VIEWS) {
    read_liberty $lib
}
read_db $::env(DB)

# port budgets resolve against the routed tree, so the written file names the reference register
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_sdc -digits 3 $::env(OUT)
